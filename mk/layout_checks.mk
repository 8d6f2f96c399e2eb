.PHONY: layout-checks slvt outline flat-timing area-by-kind

# LIMITS
# From the Targets list of the specification. The tolerances on the
# utilization and the outline are ours, because the floorplan is sized
# exactly at freeze and the trees and timing repair add cells after it.
SLVT_MAX_PCT          = 35
LANE_UTILIZATION_PCT  = 56
LANE_ASPECT           = 2:1
# The top's outline is held from RTL freeze, where its scan-swapped netlist
# filled 52.0% of the core. The bank queues came later and bring the same
# netlist stage to 56.7% of that core.
TOP_UTILIZATION_PCT   = 56.7
TOP_ASPECT            = 1:1.3
CHANNEL_MAX_UM        = 10
INSERTION_MAX_PS      = 590
SHIFT_INSERTION_MAX_PS = 1000
SKEW_MAX_PS           = 80
CORE_SKEW_MAX_PS      = 100
UTILIZATION_TOLERANCE = 4
ASPECT_TOLERANCE_PCT  = 2

# INPUTS
# Final views of both levels, and the parasitics that each level's sign-off
# run extracted. A sign-off run of its own can be named on the command line.
LAYOUT_CHECKS_DIR ?= build/layout_checks
LANE_FINAL        ?= build/$(LANE)
TOP_FINAL         ?= build/$(TOP)
LANE_NETLIST      ?= $(LANE_FINAL)/final.v
TOP_NETLIST       ?= $(TOP_FINAL)/final.v
LANE_DEF          ?= $(LANE_FINAL)/final.def
TOP_DEF           ?= $(TOP_FINAL)/final.def
LANE_LEF          ?= $(LANE_FINAL)/$(LANE).lef
LANE_SIGNOFF_OUT  ?= build/signoff/$(LANE)
TOP_SIGNOFF_OUT   ?= build/signoff/$(TOP)

LANE_INSTANCES  = u_lane0 u_lane1 u_lane2 u_lane3
FLAT_SDC_FILES  = constraints/$(TOP)_mode_a.sdc constraints/$(TOP)_mode_b.sdc constraints/$(TOP)_shift.sdc
FLAT_CORNERS    = SS FF
FLAT_PATHS      = 10
# Shift is judged at the scan input of each flop, as only the chains move.
FLAT_SHIFT_PIN  = SI
# The lane clock units' registers are left out of the skew. The glitch-free
# mux must move its select inside a low phase, so its registers take the
# clock ahead of the mux, and the gate synchronizers sit ahead of the gate.
FLAT_EARLY_REGISTERS = u_clk_unit*
# Spare flops, whose clocks are tied low, are no registers here.
SPARE_INSTANCES  = spare_*
FLAT_SPARE_CELLS = $(SPARE_INSTANCES)
# In shift one clock drives every tree of a level, but the trees are only
# balanced within each functional domain, and no chain crosses domains. Shift
# skew is therefore printed and not judged, and shift hold is judged by slack.
# The insertion delay of shift, from the test pin, has its own budget.
FLAT_SKEW_MODES = mode_a mode_b
FLAT_SHIFT_MODES = shift
FLAT_DIR        = $(LAYOUT_CHECKS_DIR)/flat

# SLVT SHARE
slvt:
	@echo "SLVT share"
	@python3 scripts/slvt_share.py --netlist $(LANE)=$(LANE_NETLIST) $(TOP)=$(TOP_NETLIST) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(LANE_LEF) --max $(SLVT_MAX_PCT)

# UTILIZATION, OUTLINE AND CHANNELS
outline:
	@status=0; \
	echo "$(LANE): utilization and outline"; \
	python3 scripts/outline_check.py --level $(LANE) --def $(LANE_DEF) --lef $(TECH_LEF) $(SC_LEFS) \
	  --settings flow/platform.mk flow/$(LANE)/settings.mk \
	  --utilization $(LANE_UTILIZATION_PCT) --utilization-tolerance $(UTILIZATION_TOLERANCE) \
	  --aspect $(LANE_ASPECT) --aspect-tolerance $(ASPECT_TOLERANCE_PCT) || status=1; \
	echo "$(TOP): utilization, outline and channels"; \
	python3 scripts/outline_check.py --level $(TOP) --def $(TOP_DEF) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(LANE_LEF) \
	  --settings flow/platform.mk flow/$(TOP)/settings.mk \
	  --utilization $(TOP_UTILIZATION_PCT) --utilization-tolerance $(UTILIZATION_TOLERANCE) \
	  --aspect $(TOP_ASPECT) --aspect-tolerance $(ASPECT_TOLERANCE_PCT) --channel-max $(CHANNEL_MAX_UM) || status=1; \
	exit $$status

# AREA BY KIND
# A report, not a check: what the layout steps add to each level's
# scan-swapped netlist (the taps stage), by the kind of cell.
area-by-kind:
	@python3 scripts/area_by_kind.py --def $(LANE_FINAL)/5_taps.def --lef $(TECH_LEF) $(SC_LEFS) \
	  --settings flow/platform.mk flow/$(LANE)/settings.mk
	@python3 scripts/area_by_kind.py --def $(LANE_DEF) --lef $(TECH_LEF) $(SC_LEFS) \
	  --settings flow/platform.mk flow/$(LANE)/settings.mk
	@python3 scripts/area_by_kind.py --def $(TOP_FINAL)/5_taps.def --lef $(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(LANE_LEF) \
	  --settings flow/platform.mk flow/$(TOP)/settings.mk
	@python3 scripts/area_by_kind.py --def $(TOP_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(LANE_LEF) \
	  --settings flow/platform.mk flow/$(TOP)/settings.mk

# FLAT TIMING
# One session a mode and corner. Each lane instance reads the lane's own
# netlist and parasitics.
flat_mode = $(patsubst $(TOP)_%.sdc,%,$(notdir $(1)))
flat_runs = $(foreach sdc,$(FLAT_SDC_FILES),$(foreach corner,$(FLAT_CORNERS),$(call flat_mode,$(sdc))_$(corner)))
FLAT_INPUTS = $(LANE_NETLIST) $(TOP_NETLIST) $(FLAT_SDC_FILES) \
              $(foreach corner,$(FLAT_CORNERS),$(LANE_SIGNOFF_OUT)/parasitics/$(corner).spef \
                $(TOP_SIGNOFF_OUT)/parasitics/$(corner).spef)

# $(call flat_run,SDC,CORNER)
define flat_run
rm -f $(FLAT_DIR)/$(call flat_mode,$(1))_$(2).rpt; \
echo "flat timing: $(call flat_mode,$(1)) at $(2)"; \
FLAT_TOP=$(TOP) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_LANE_NETLIST=$(LANE_NETLIST) \
FLAT_LANE_INSTANCES="$(LANE_INSTANCES)" FLAT_EARLY_REGISTERS="$(FLAT_EARLY_REGISTERS)" \
FLAT_SPARE_CELLS="$(FLAT_SPARE_CELLS)" FLAT_CORNER=$(2) FLAT_SDC=$(1) \
FLAT_LIBS="$(LIB_FILES_$(2)) $(MEMORY_LIBS)" FLAT_MEMORY_CELLS="$(MEMORY_MASTERS)" \
FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$(2).spef FLAT_LANE_SPEF=$(LANE_SIGNOFF_OUT)/parasitics/$(2).spef \
FLAT_SHIFT_PIN=$(if $(filter shift%,$(call flat_mode,$(1))),$(FLAT_SHIFT_PIN)) \
FLAT_PATHS=$(FLAT_PATHS) FLAT_REPORT=$(FLAT_DIR)/$(call flat_mode,$(1))_$(2).rpt \
  $(call PNR_RUN,$(FLAT_DIR)/$(call flat_mode,$(1))_$(2).log,flow/flat_timing.tcl) > /dev/null \
  || { tail -5 $(FLAT_DIR)/$(call flat_mode,$(1))_$(2).log; echo "FAIL flat timing: the run stopped"; exit 1; };
endef

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for input in $(FLAT_INPUTS); do \
	  test -f $$input || { echo "FAIL flat timing: $$input is missing"; exit 1; }; \
	done
	@$(foreach sdc,$(FLAT_SDC_FILES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(sdc),$(corner))))
	@python3 scripts/flat_timing_report.py --reports $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run).rpt) \
	  --insertion-max $(INSERTION_MAX_PS) --skew-max $(SKEW_MAX_PS) \
	  --core-clock clk_core --core-skew-max $(CORE_SKEW_MAX_PS) --skew-modes $(FLAT_SKEW_MODES) \
	  --shift-modes $(FLAT_SHIFT_MODES) --shift-insertion-max $(SHIFT_INSERTION_MAX_PS) \
	  > $(FLAT_DIR)/summary.txt; \
	status=$$?; cat $(FLAT_DIR)/summary.txt; exit $$status

# ALL
# Every check runs, and the target fails if any of them does.
LAYOUT_CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

layout-checks:
	@status=0; \
	$(LAYOUT_CHECKS_MAKE) slvt || status=1; \
	$(LAYOUT_CHECKS_MAKE) outline || status=1; \
	$(LAYOUT_CHECKS_MAKE) flat-timing || status=1; \
	exit $$status
