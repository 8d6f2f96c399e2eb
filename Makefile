LEVEL ?= iqc_lane
LANE   = iqc_lane
TOP    = iqc_top

include tools/tools.mk
include flow/platform.mk

# Settings that only the top has start empty, so that a lane run from
# within a top run never takes them from the environment.
LANE_MASTER =
BANK_MASTER =
QUEUE_MASTER =
LANE_PORTS =
STRIP_WIDTH =
LANE_CHANNEL =
MACRO_HALO =
BANK_OFFSET =
BANK_CHANNEL =
BANK_GAP =
QUEUE_OFFSET =
EGRESS_WIDTH =
STRIP_CELLS =
NORTH_WEST_CELLS =
PDN_M7_PITCH =
CTS_MACRO_CLOCK_PINS =
CTS_ARGS =
CTS_LOCAL_CELLS =
CORE_SIZE =
CTS_BALANCE_CLOCKS =
CTS_SHORT_BRANCHES =
CTS_BRANCH_BUFFER =
CTS_BRANCH_GATE =
CTS_LEAF_BALANCE =
CTS_LEAF_SPREAD =
CTS_SLEW_SIZES =
CTS_MAX_SLEW =
CTS_BRANCH_SPLIT =
CTS_UNIT_BALANCE =
CTS_UNIT_REGISTERS =
SCAN_MUX_PINS =
SPARE_CELLS =
SPARE_TIE =
SPARE_GRID =

include flow/$(LEVEL)/settings.mk

RTL_DIR ?= rtl
BUILD   ?= build/$(LEVEL)
REPORTS  = $(BUILD)/reports
LOGS     = $(BUILD)/logs
LANE_DIR ?= build/$(LANE)

.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: run eco synth floorplan pdn scan taps place stitch report picture abstract checks \
        ci ci-flow ci-place equivalence early signoff clean-level FORCE
.PHONY: cts groute route final

# SOURCES AND VIEWS
# The top reads the lane and the memories as macros: their views come from
# the lane's own placed abstract and from the kit.
ifeq ($(LEVEL),$(TOP))
RTL_STOP        = $(LANE)
MACRO_LEFS      = $(MEMORY_LEFS) $(LANE_DIR)/$(LANE).lef
MACRO_LIB_FILES = $(LANE_DIR)/$(LANE)_slow.lib $(MEMORY_LIBS)
MACRO_VIEWS     = $(LANE_DIR)/$(LANE).lef $(LANE_DIR)/$(LANE)_slow.lib
MACRO_LIB_FILES_FF = $(LANE_DIR)/$(LANE)_fast.lib $(MEMORY_LIBS)
# The kit has no layout for its memories, so their cells stay empty.
MACRO_GDS       = $(LANE_DIR)/final.gds
GDS_ALLOW_EMPTY = $(MEMORY_MASTERS)
else
RTL_STOP        =
MACRO_LEFS      =
MACRO_LIB_FILES =
MACRO_VIEWS     =
MACRO_LIB_FILES_FF =
MACRO_GDS       =
GDS_ALLOW_EMPTY =
endif

# Mode files source shared parts, so every constraint file of the level counts.
SDC_DEPS   = $(wildcard constraints/$(DESIGN_NAME)_*.sdc)

# Files of RTL_SWAP stand in for their namesakes in RTL_DIR, so that a
# released layout can be built again from the files it was made of.
RTL_SWAP ?=
RTL_FILES := $(strip $(foreach file,\
  $(shell python3 scripts/rtl_files.py $(DESIGN_NAME) --rtl $(RTL_DIR) --stop $(RTL_STOP) $(MEMORY_MASTERS)),\
  $(or $(filter %/$(notdir $(file)),$(RTL_SWAP)),$(file))))
LIB_FILES  = $(LIB_FILES_SS)

export DESIGN_NAME RTL_FILES SDC_FILE LIB_FILES LIB_FILES_SS LIB_FILES_TT LIB_FILES_FF MACRO_LIB_FILES DONT_USE_CELLS THREADS
export TECH_LEF SC_LEFS MACRO_LEFS SITE TAP_CELL TAP_DISTANCE TIE_LOW_CELL TRACKS_TCL SET_RC_TCL RCX_RULES
export SYNTH_EFFORT SYNTH_GOAL SYNTH_SDC_DIR
export CORE_UTILIZATION CORE_ASPECT CORE_SIZE CORE_MARGIN PINS_WEST PINS_EAST PINS_NORTH PINS_SOUTH
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export PDN_PIN_LAYER PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH
export SCAN_SWAP SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_CHAIN_FIRST SCAN_MAX_LENGTH SCAN_CLOCKS SCAN_TEST_CLOCK SYNC_FIRST_STAGE
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER STRIP_CELLS NORTH_WEST_CELLS
export SPARE_CELLS SPARE_TIE SPARE_GRID
export LANE_MASTER BANK_MASTER QUEUE_MASTER LANE_PORTS STRIP_WIDTH LANE_CHANNEL MACRO_HALO BANK_OFFSET BANK_CHANNEL BANK_GAP QUEUE_OFFSET EGRESS_WIDTH

# CONTENT STAMPS
# A stage reruns when the content of its inputs or the value of its settings
# changes, never for a newer date alone. Each stamp holds one hash, and is
# rewritten only when that hash changes.
# $(call stamp,NAME,FILES,VARIABLES)
define stamp
$(BUILD)/.$(1).sum: $(2) FORCE
	@mkdir -p $$(@D) $(REPORTS) $(LOGS)
	@{ sha256sum $(2); printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON = flow/common.tcl flow/platform.mk

$(eval $(call stamp,1_synth,$(RTL_FILES) $(SDC_DEPS) $(SYNTH_SCRIPT) $(MACRO_VIEWS),\
  DESIGN_NAME RTL_FILES SYNTH_EFFORT SYNTH_GOAL DONT_USE_CELLS LIB_FILES MACRO_LIB_FILES))
$(eval $(call stamp,2_floorplan,$(BUILD)/1_synth.v flow/2_floorplan.tcl flow/macro_columns.tcl flow/macro_places.tcl \
  $(FLOW_COMMON) $(MACRO_VIEWS),\
  CORE_UTILIZATION CORE_ASPECT CORE_SIZE CORE_MARGIN PINS_WEST PINS_EAST PINS_NORTH PINS_SOUTH \
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SCAN_SWAP LANE_MASTER BANK_MASTER QUEUE_MASTER \
  LANE_PORTS STRIP_WIDTH LANE_CHANNEL MACRO_HALO BANK_OFFSET BANK_CHANNEL BANK_GAP QUEUE_OFFSET EGRESS_WIDTH \
  SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_CHAIN_FIRST MACRO_LEFS))
$(eval $(call stamp,3_pdn,$(BUILD)/2_floorplan.odb flow/3_pdn.tcl $(FLOW_COMMON),\
  PDN_PIN_LAYER PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH))
$(eval $(call stamp,4_scan,$(BUILD)/3_pdn.odb flow/4_scan_swap.tcl $(FLOW_COMMON),\
  SCAN_SWAP SCAN_ENABLE TIE_LOW_CELL))
$(eval $(call stamp,5_taps,$(BUILD)/4_scan.odb flow/5_taps.tcl $(FLOW_COMMON),\
  TAP_CELL TAP_DISTANCE MACRO_HALO))
$(eval $(call stamp,6_place,$(BUILD)/5_taps.odb $(SDC_DEPS) flow/6_place.tcl $(FLOW_COMMON),\
  LANE_CHANNEL PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER STRIP_CELLS NORTH_WEST_CELLS))
$(eval $(call stamp,7_stitch,$(BUILD)/6_place.odb flow/7_scan_stitch.tcl flow/spare_cells.tcl $(FLOW_COMMON),\
  SCAN_ENABLE SCAN_IN SCAN_OUT SCAN_CHAINS SCAN_CHAIN_FIRST SCAN_MAX_LENGTH SCAN_CLOCKS SCAN_TEST_CLOCK SYNC_FIRST_STAGE \
  SPARE_CELLS SPARE_TIE SPARE_GRID MACRO_HALO))
$(eval $(call stamp,report,$(BUILD)/7_stitch.odb $(SDC_DEPS) flow/report.tcl $(FLOW_COMMON),\
  SDC_REPORT_FILES))
$(eval $(call stamp,checks,$(BUILD)/7_stitch.odb $(SDC_DEPS) flow/checks.tcl $(FLOW_COMMON),CHECK_SDC_FILES))
$(eval $(call stamp,abstract,$(BUILD)/final.odb $(SDC_DEPS) flow/abstract.tcl $(FLOW_COMMON),\
  LIB_FILES_SS LIB_FILES_TT LIB_FILES_FF RCX_RULES))
$(eval $(call stamp,picture,$(BUILD)/7_stitch.def flow/picture.tcl,MACRO_LEFS))

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/.1_synth.sum
	@echo "$(LEVEL): synthesis"
	@RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) $(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -h -E '^(cells|registers|area)' $(REPORTS)/synth_results.rpt

$(BUILD)/%.odb: $(BUILD)/.%.sum
	@echo "$(LEVEL): $*"
	@RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) \
	  $(call PNR_RUN,$(LOGS)/$*.log,flow/$(STAGE_SCRIPT_$*)) > /dev/null \
	  || { tail -20 $(LOGS)/$*.log; exit 1; }

STAGE_SCRIPT_2_floorplan = 2_floorplan.tcl
STAGE_SCRIPT_3_pdn       = 3_pdn.tcl
STAGE_SCRIPT_4_scan      = 4_scan_swap.tcl
STAGE_SCRIPT_5_taps      = 5_taps.tcl
STAGE_SCRIPT_6_place     = 6_place.tcl
STAGE_SCRIPT_7_stitch    = 7_scan_stitch.tcl

$(BUILD)/7_stitch.def: $(BUILD)/7_stitch.odb
	@test -f $@

$(REPORTS)/place.rpt: $(BUILD)/.report.sum
	@echo "$(LEVEL): reports"
	@for sdc in $(SDC_REPORT_FILES); do \
	  mode=$$(basename $$sdc .sdc); \
	  RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) REPORT_SDC=$$sdc \
	    $(call PNR_RUN,$(LOGS)/report_$$mode.log,flow/report.tcl) > /dev/null \
	    || { tail -20 $(LOGS)/report_$$mode.log; exit 1; }; \
	done
	@cat $(REPORTS)/place_*.rpt > $@
	@cat $@

# The reports stay when a check fails, and only a pass leaves the mark.
$(BUILD)/.checks.pass: $(BUILD)/.checks.sum
	@echo "$(LEVEL): checks"
	@for sdc in $(CHECK_SDC_FILES); do \
	  mode=$$(basename $$sdc .sdc); \
	  RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) CHECK_SDC=$$sdc \
	    $(call PNR_RUN,$(LOGS)/checks_$$mode.log,flow/checks.tcl) > /dev/null \
	    || { tail -3 $(LOGS)/checks_$$mode.log; exit 1; }; \
	done
	@cat $(foreach sdc,$(CHECK_SDC_FILES),$(REPORTS)/checks_$(basename $(notdir $(sdc))).rpt) > $(REPORTS)/checks.rpt
	@cat $(REPORTS)/checks.rpt
	@! grep -q '^FAIL' $(REPORTS)/checks.rpt
	@touch $@

$(BUILD)/layout.png: $(BUILD)/.picture.sum
	@echo "$(LEVEL): picture"
	@RESULTS_DIR=$(BUILD) $(call VIEWER_RUN,$(LOGS)/picture.log,flow/picture.tcl) > /dev/null \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

ABSTRACT = $(BUILD)/$(DESIGN_NAME).lef $(BUILD)/$(DESIGN_NAME)_slow.lib \
           $(BUILD)/$(DESIGN_NAME)_typical.lib $(BUILD)/$(DESIGN_NAME)_fast.lib
# The sessions that write the views also write the extracted parasitics.
ABSTRACT_SPEF = $(BUILD)/$(DESIGN_NAME)_slow.spef $(BUILD)/$(DESIGN_NAME)_typical.spef \
                $(BUILD)/$(DESIGN_NAME)_fast.spef

$(BUILD)/$(DESIGN_NAME).lef: $(BUILD)/.abstract.sum
	@echo "$(LEVEL): abstract"
	@for corner in lef slow typical fast; do \
	  RESULTS_DIR=$(BUILD) ABSTRACT_CORNER=$$corner \
	    $(call PNR_RUN,$(LOGS)/abstract_$$corner.log,flow/abstract.tcl) > /dev/null \
	    || { tail -20 $(LOGS)/abstract_$$corner.log; exit 1; }; \
	done

$(filter-out %.lef,$(ABSTRACT)) $(ABSTRACT_SPEF): $(BUILD)/$(DESIGN_NAME).lef
	@test -f $@

# The top waits for the lane's abstract, which the lane's own stamps keep
# up to date. LANE_REFRESH=0 places the top against the abstract as it is.
LANE_REFRESH ?= 1
ifeq ($(LEVEL)$(LANE_REFRESH),$(TOP)1)
$(MACRO_VIEWS): FORCE
	@$(MAKE) --no-print-directory LEVEL=$(LANE) abstract
endif

# CLOCK TREE AND ROUTING
export TIMING_SDC_FILES CTS_BUFFERS CTS_ROOT_BUFFER CTS_DELAY_BUFFER CTS_WIRE_LAYER CTS_MIN_LAYER
export CTS_MAX_SKEW CTS_BALANCE_TOLERANCE
export SETUP_MARGIN HOLD_MARGIN FILL_CELLS MACRO_LIB_FILES_FF CTS_MACRO_CLOCK_PINS CTS_ARGS CTS_LOCAL_CELLS CTS_BALANCE_CLOCKS CTS_SHORT_BRANCHES CTS_BRANCH_BUFFER CTS_BRANCH_GATE CTS_LEAF_BALANCE CTS_LEAF_SPREAD CTS_SLEW_SIZES CTS_MAX_SLEW CTS_BRANCH_SPLIT CTS_UNIT_BALANCE CTS_UNIT_REGISTERS SCAN_MUX_PINS ECO_HOLD_MARGIN GDS_ALLOW_EMPTY

ROUTE_COMMON = $(FLOW_COMMON) flow/scenes.tcl flow/stage_report.tcl flow/clock_tree.tcl

$(eval $(call stamp,8_cts,$(BUILD)/7_stitch.odb $(SDC_DEPS) flow/8_cts.tcl $(ROUTE_COMMON) $(MACRO_LIB_FILES_FF),\
  CTS_MACRO_CLOCK_PINS CTS_ARGS CTS_LOCAL_CELLS CTS_BALANCE_CLOCKS CTS_SHORT_BRANCHES CTS_BRANCH_BUFFER CTS_BRANCH_GATE CTS_LEAF_BALANCE CTS_LEAF_SPREAD CTS_SLEW_SIZES CTS_MAX_SLEW CTS_BRANCH_SPLIT CTS_UNIT_BALANCE CTS_UNIT_REGISTERS SCAN_MUX_PINS TIMING_SDC_FILES LIB_FILES_SS LIB_FILES_FF CTS_BUFFERS CTS_ROOT_BUFFER CTS_DELAY_BUFFER CTS_WIRE_LAYER \
  CTS_MIN_LAYER CTS_MAX_SKEW CTS_BALANCE_TOLERANCE SCAN_CLOCKS SETUP_MARGIN HOLD_MARGIN DONT_USE_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER))

STAGE_SCRIPT_8_cts       = 8_cts.tcl

$(BUILD)/8_cts.def: $(BUILD)/8_cts.odb
	@test -f $@

$(eval $(call stamp,9_groute,$(BUILD)/8_cts.odb $(SDC_DEPS) flow/9_groute.tcl $(ROUTE_COMMON) $(MACRO_LIB_FILES_FF),\
  TIMING_SDC_FILES LIB_FILES_SS LIB_FILES_FF CTS_WIRE_LAYER CTS_MIN_LAYER CTS_SLEW_SIZES CTS_MAX_SLEW SETUP_MARGIN HOLD_MARGIN \
  DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stamp,10_route,$(BUILD)/9_groute.odb $(SDC_DEPS) flow/10_route.tcl $(ROUTE_COMMON) $(MACRO_LIB_FILES_FF),\
  TIMING_SDC_FILES LIB_FILES_SS LIB_FILES_FF CTS_MIN_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES))
$(eval $(call stamp,10_eco,$(BUILD)/10_route.odb $(SDC_DEPS) flow/10_eco.tcl $(ROUTE_COMMON) $(MACRO_LIB_FILES_FF),\
  TIMING_SDC_FILES LIB_FILES_SS LIB_FILES_FF CTS_MIN_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES ECO_HOLD_MARGIN \
  CTS_SLEW_SIZES CTS_MAX_SLEW))
$(eval $(call stamp,11_final,$(BUILD)/10_eco.odb $(SDC_DEPS) flow/11_final.tcl $(ROUTE_COMMON) $(MACRO_LIB_FILES_FF),\
  TIMING_SDC_FILES LIB_FILES_SS LIB_FILES_FF FILL_CELLS RCX_RULES))
$(eval $(call stamp,gds,$(BUILD)/final.def flow/merge_gds.py $(SC_GDS) $(MACRO_GDS) $(KLAYOUT_TECH),\
  TECH_LEF SC_LEFS MACRO_LEFS SC_GDS MACRO_GDS GDS_ALLOW_EMPTY))

STAGE_SCRIPT_9_groute    = 9_groute.tcl
STAGE_SCRIPT_10_route    = 10_route.tcl
STAGE_SCRIPT_10_eco      = 10_eco.tcl

$(BUILD)/9_groute.def $(BUILD)/10_route.def $(BUILD)/10_eco.def: $(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

# The last stage writes the final views under their own names.
FINAL_REPORT = $(REPORTS)/11_final.rpt

$(BUILD)/final.odb: $(BUILD)/.11_final.sum
	@echo "$(LEVEL): 11_final"
	@RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) \
	  $(call PNR_RUN,$(LOGS)/11_final.log,flow/11_final.tcl) > /dev/null \
	  || { tail -20 $(LOGS)/11_final.log; exit 1; }

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb
	@test -f $@

$(BUILD)/final.gds: $(BUILD)/.gds.sum
	@echo "$(LEVEL): gds"
	@$(call GDS_RUN,$(LOGS)/gds.log,flow/merge_gds.py,$(BUILD)/final.def,$@,$(KLAYOUT_TECH),\
	  $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS),$(SC_GDS) $(MACRO_GDS)) \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }

# The routed layout's picture, from the final DEF.
$(eval $(call stamp,picture_final,$(BUILD)/final.def flow/picture.tcl,MACRO_LEFS))

$(BUILD)/layout_final.png: $(BUILD)/.picture_final.sum
	@echo "$(LEVEL): picture of the routed layout"
	@RESULTS_DIR=$(BUILD) PICTURE_STAGE=final PICTURE_FILE=$@ \
	  $(call VIEWER_RUN,$(LOGS)/picture_final.log,flow/picture.tcl) > /dev/null \
	  || { tail -20 $(LOGS)/picture_final.log; exit 1; }

cts: $(BUILD)/8_cts.odb
	@cat $(REPORTS)/8_cts.rpt

groute: $(BUILD)/9_groute.odb
	@cat $(REPORTS)/9_groute.rpt

route: $(BUILD)/10_route.odb
	@cat $(REPORTS)/10_route.rpt

eco: $(BUILD)/10_eco.odb
	@cat $(REPORTS)/10_eco.rpt

final: $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/layout_final.png
	@cat $(FINAL_REPORT)

# TARGETS
synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
taps:      $(BUILD)/5_taps.odb
stitch:    $(BUILD)/7_stitch.odb
report:    $(REPORTS)/place.rpt
checks:    $(BUILD)/.checks.pass
picture:   $(BUILD)/layout.png
abstract:  $(ABSTRACT) $(ABSTRACT_SPEF)

place: $(BUILD)/7_stitch.odb $(REPORTS)/place.rpt $(BUILD)/layout.png
	@echo "$(LEVEL): floorplan and scan targets"
	@python3 scripts/check_floorplan.py --level $(LEVEL) \
	  --settings flow/platform.mk flow/$(LEVEL)/settings.mk --def $(BUILD)/7_stitch.def \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --report $(REPORTS)/floorplan_targets.rpt \
	  --utilization $(if $(filter $(TOP),$(LEVEL)),$(TOP_UTILIZATION_PCT),$(LANE_UTILIZATION_PCT)) \
	  --spare $(SPARE_INSTANCES)

# The CI path places the lane and fails on its checks.
ci-place:
	$(MAKE) --no-print-directory LEVEL=$(LANE) place checks

include tools/equivalence.mk
include mk/checks.mk
include mk/layout_checks.mk
include mk/requirements.mk
include mk/fifo_depth.mk
include mk/handoff.mk
include mk/shift_power.mk

# Both levels are judged, and the target fails if either does.
early:
	@$(MAKE) --no-print-directory LEVEL=$(LANE) stitch
	@$(MAKE) --no-print-directory LEVEL=$(TOP) stitch
	@status=0; \
	$(call SIGNOFF_EARLY,signoff/$(LANE).toml,$(LANE_DIR)/7_stitch.def) || status=1; \
	$(call SIGNOFF_EARLY,signoff/$(TOP).toml,build/$(TOP)/7_stitch.def) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The sign-off command runs its own checks of the sources and the bench, with
# coverage and mutants, on both levels side by side; meanwhile the flow
# places the lane and the top and holds them to the floorplan and scan
# targets, proves the lane equal to the RTL, and holds both levels'
# constraints to their limits before routing.
CI_SIGNOFF_ONLY = lock,design,bench,coverage,mutants
CI_SIGNOFF_JOBS ?= 4

ci:
	python3 -m unittest discover model
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-signoff-$(LANE) ci-signoff-$(TOP) ci-flow

ci-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_SIGNOFF_ONLY) -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci_$*

ci-flow:
	$(MAKE) --no-print-directory -j 1 ci-place
	$(MAKE) --no-print-directory -j 1 LEVEL=$(TOP) place
	$(MAKE) --no-print-directory -j 1 equivalence
	$(MAKE) --no-print-directory -j 1 early
	$(MAKE) --no-print-directory -j 1 xcheck
	$(MAKE) --no-print-directory -j 1 fifo-depth

# SIGN-OFF
# Both levels are built to GDS and judged whole by the sign-off command, the
# lane first, since the top's level check reads the lane's run. The
# project's own checks follow on the final netlists and layouts. Every part
# runs even where an earlier one failed, and the target fails if any did.
SIGNOFF_JOBS ?= 4
FINAL_NETLISTS = STITCHED_NETLIST=build/$(TOP)/final.v LANE_STITCHED_NETLIST=build/$(LANE)/final.v

signoff:
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=$(LANE) final abstract || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(TOP) final abstract || status=1; \
	$(SIGNOFF) run signoff/$(LANE).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(LANE) scan-shift STITCHED_NETLIST=build/$(LANE)/final.v || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(TOP) scan-shift $(FINAL_NETLISTS) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory LEVEL=$(TOP) xcheck-netlist $(FINAL_NETLISTS) || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory req6 req7 || status=1; \
	$(MAKE) --no-print-directory fifo-depth || status=1; \
	$(MAKE) --no-print-directory shift-power || status=1; \
	exit $$status

clean-level:
	rm -rf $(BUILD)

# A script of one's own with the level's settings, for a look at a stage.
run:
	RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) $(call PNR_RUN,$(LOGS)/run.log,$(SCRIPT))
