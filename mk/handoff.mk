.PHONY: handoff handoff-level pin-order

# HAND-OFF
# Every view of both levels goes into one folder, which is emptied first so
# that it holds this run alone. The levels' own targets run before, so a
# clean checkout is built whole.
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= unrecorded

# Modes as each level's sign-off configuration names them.
handoff_modes = $(shell python3 -c "import tomllib; \
  print(' '.join(mode['name'] for mode in tomllib.load(open('signoff/$(1).toml', 'rb'))['mode']))")

# Corners by kit name and by the name that the abstract gives its views.
HANDOFF_CORNERS = ss:slow tt:typical ff:fast
corner_kit  = $(word 1,$(subst :, ,$(1)))
corner_view = $(word 2,$(subst :, ,$(1)))

# The level's own Liberty views are written in mode_a. The top's sample
# ports are timed against clk_sa there and against clk_sb in mode_b, so the
# top also gets views of mode_b. The lane's views do not depend on the mode.
HANDOFF_LIB_MODES_$(TOP) = mode_b

# $(call handoff_files,DESIGN)
handoff_files = gds/$(1).gds netlist/$(1).v lef/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/$(1)_$(call corner_kit,$(corner)).lib \
    spef/$(1)_$(call corner_kit,$(corner)).spef \
    $(foreach mode,$(HANDOFF_LIB_MODES_$(1)),lib/$(1)_$(call corner_kit,$(corner))_$(mode).lib)) \
  $(foreach mode,$(call handoff_modes,$(1)),sdc/$(1)_$(mode).sdc) \
  scan/$(1)_chains.csv

HANDOFF_FILES = $(call handoff_files,$(LANE)) $(call handoff_files,$(TOP))

need_modes = $(if $(call handoff_modes,$(1)),,$(error no modes read from signoff/$(1).toml))

handoff:
	$(call need_modes,$(LANE))
	$(call need_modes,$(TOP))
	@$(MAKE) --no-print-directory LEVEL=$(LANE) final abstract
	@$(MAKE) --no-print-directory LEVEL=$(TOP) final abstract
	@rm -rf $(HANDOFF_DIR)
	@$(MAKE) --no-print-directory LEVEL=$(LANE) handoff-level
	@$(MAKE) --no-print-directory LEVEL=$(TOP) handoff-level
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "FAIL hand-off: $(HANDOFF_DIR)/$$file is missing or empty"; exit 1; }; \
	done
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	cd $(HANDOFF_DIR) && { \
	  echo "# run: $(HANDOFF_RUN)"; \
	  echo "# commit: $$commit"; \
	  find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | LC_ALL=C sort | xargs -r sha256sum; \
	} > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "hand-off: $$(grep -c -v '^#' $(HANDOFF_DIR)/MANIFEST) files in $(HANDOFF_DIR), $$(du -sh $(HANDOFF_DIR) | cut -f1)"
	@sed -n '1,2p' $(HANDOFF_DIR)/MANIFEST

# ONE LEVEL
# $(call handoff_copy,FILE,SOURCE)
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	@cp $$< $$@
endef

$(eval $(call handoff_copy,gds/$(DESIGN_NAME).gds,$(BUILD)/final.gds))
$(eval $(call handoff_copy,netlist/$(DESIGN_NAME).v,$(BUILD)/final.v))
$(eval $(call handoff_copy,lef/$(DESIGN_NAME).lef,$(BUILD)/$(DESIGN_NAME).lef))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,lib/$(DESIGN_NAME)_$(call corner_kit,$(corner)).lib,\
    $(BUILD)/$(DESIGN_NAME)_$(call corner_view,$(corner)).lib))\
  $(eval $(call handoff_copy,spef/$(DESIGN_NAME)_$(call corner_kit,$(corner)).spef,\
    $(BUILD)/$(DESIGN_NAME)_$(call corner_view,$(corner)).spef)))

# A view of another mode is written as the level's own views are, one
# session a corner, from that mode's constraints, under a name with the
# mode's suffix.
# $(call handoff_lib_mode,MODE,CORNER)
define handoff_lib_mode
$(HANDOFF_DIR)/lib/$(DESIGN_NAME)_$(call corner_kit,$(2))_$(1).lib: constraints/$(DESIGN_NAME)_$(1).sdc \
    $(BUILD)/final.odb $(SDC_DEPS) flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $$(@D) $(LOGS)
	@RESULTS_DIR=$(BUILD) ABSTRACT_CORNER=$(call corner_view,$(2)) ABSTRACT_SUFFIX=_$(1) SDC_FILE=$$< \
	  $(call PNR_RUN,$(LOGS)/handoff_lib_$(1)_$(call corner_view,$(2)).log,flow/abstract.tcl) > /dev/null \
	  || { tail -20 $(LOGS)/handoff_lib_$(1)_$(call corner_view,$(2)).log; exit 1; }
	@cp $(BUILD)/$(DESIGN_NAME)_$(call corner_view,$(2))_$(1).lib $$@
endef

$(foreach mode,$(HANDOFF_LIB_MODES_$(DESIGN_NAME)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_lib_mode,$(mode),$(corner)))))

# Each mode file is read on the final layout and written back by the timer,
# so the file stands alone, without the shared parts and helpers it sources.
# One session a mode, because constraints read into a session add up.
$(HANDOFF_DIR)/sdc/$(DESIGN_NAME)_%.sdc: constraints/$(DESIGN_NAME)_%.sdc $(BUILD)/final.odb \
    $(BUILD)/$(DESIGN_NAME)_slow.spef $(SDC_DEPS) flow/handoff_sdc.tcl $(FLOW_COMMON)
	@mkdir -p $(@D) $(LOGS)
	@RESULTS_DIR=$(BUILD) HANDOFF_SDC=$< HANDOFF_SPEF=$(BUILD)/$(DESIGN_NAME)_slow.spef HANDOFF_SDC_OUT=$@ \
	  $(call PNR_RUN,$(LOGS)/handoff_$*.log,flow/handoff_sdc.tcl) > /dev/null \
	  || { tail -20 $(LOGS)/handoff_$*.log; exit 1; }

# The top's chains run through the lanes, so its table reads the lane's
# netlist too, and each level's lengths are held to its stitching report.
ifeq ($(LEVEL),$(TOP))
HANDOFF_NETLISTS = $(LANE_DIR)/final.v $(BUILD)/final.v
HANDOFF_MODELS   = $(CELL_MODELS) $(MEMORY_MODELS)
HANDOFF_REPORTS  = $(LANE)=$(LANE_DIR)/reports/scan_chains.rpt $(TOP)=$(REPORTS)/scan_chains.rpt
else
HANDOFF_NETLISTS = $(BUILD)/final.v
HANDOFF_MODELS   = $(CELL_MODELS)
HANDOFF_REPORTS  = $(LANE)=$(REPORTS)/scan_chains.rpt
endif

$(HANDOFF_DIR)/scan/$(DESIGN_NAME)_chains.csv: $(HANDOFF_NETLISTS) $(HANDOFF_MODELS) \
    scripts/scan_chains.py scripts/scan_shift.py
	@mkdir -p $(@D) $(LOGS)
	@python3 scripts/scan_chains.py --top $(DESIGN_NAME) --netlist $(HANDOFF_NETLISTS) \
	  --models $(HANDOFF_MODELS) --report $(HANDOFF_REPORTS) --scan-in $(SCAN_IN) --scan-out $(SCAN_OUT) \
	  --clocks $(SCAN_CLOCKS) --test-clock $(SCAN_TEST_CLOCK) --out $@ > $(LOGS)/handoff_chains.log 2>&1 \
	  || { cat $(LOGS)/handoff_chains.log; rm -f $@; exit 1; }
	@cat $(LOGS)/handoff_chains.log

handoff-level: $(addprefix $(HANDOFF_DIR)/,$(call handoff_files,$(DESIGN_NAME)))
	@echo "$(LEVEL): hand-off views"

# PIN ORDER
# The tables in the integration notes are rewritten from both final DEFs.
PIN_ORDER_DOC  = doc/integration.rst
PIN_ORDER_DEFS = $(LANE_DIR)/final.def build/$(TOP)/final.def

pin-order:
	@$(MAKE) --no-print-directory LEVEL=$(LANE) $(LANE_DIR)/final.def
	@$(MAKE) --no-print-directory LEVEL=$(TOP) build/$(TOP)/final.def
	@python3 scripts/pin_order.py --doc $(PIN_ORDER_DOC) --def $(PIN_ORDER_DEFS)
