.PHONY: eco-start eco-netlist eco-place

# ECO OF A RELEASED LAYOUT
# The start database is the released layout, built again through the
# unchanged flow from the release's RTL into a folder of its own. The ECO
# then brings the cones of the changed registers from the new synthesis into
# it, adds spare cells, places the new cells in free space around the locked
# start cells and routes the nets that changed. Its result is the level's
# final layout.
ifneq ($(ECO_START_DIR),)
FINAL_REPORT = $(REPORTS)/14_eco_route.rpt
export ECO_PREFIX SPARE_CELLS SPARE_TIE SPARE_GRID

ECO_START    = $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.v $(ECO_START_DIR)/1_synth.v $(ECO_START_DIR)/reports/scan_chains.rpt

# The lane is brought up to date first, GDS included, because the start's own make would
# pass its build folder on to the lane's.
eco-start:
ifeq ($(LANE_REFRESH),1)
	@$(MAKE) --no-print-directory LEVEL=$(LANE) final abstract
endif
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD=$(ECO_START_DIR) RTL_SWAP="$(ECO_START_RTL)" \
	  THREADS=$(ECO_START_THREADS) ECO_START_DIR= LANE_REFRESH=0 \
	  $(ECO_START_DIR)/final.v $(ECO_START_DIR)/final.gds

$(ECO_START): eco-start
	@test -f $@

$(eval $(call stamp,12_eco_netlist,$(ECO_START) $(BUILD)/1_synth.v scripts/eco_cones.py \
  flow/12_eco_netlist.tcl $(FLOW_COMMON) $(SC_LEFS) $(MACRO_LEFS) $(LIB_FILES_SS),\
  ECO_PREFIX SCAN_SWAP SPARE_CELLS SPARE_TIE SPARE_GRID MACRO_HALO))
$(eval $(call stamp,13_eco_place,$(BUILD)/12_eco_netlist.odb flow/13_eco_place.tcl $(FLOW_COMMON),))
$(eval $(call stamp,14_eco_route,$(BUILD)/13_eco_place.odb $(SDC_DEPS) flow/14_eco_route.tcl $(ROUTE_COMMON) \
  $(MACRO_LIB_FILES_FF),\
  TIMING_SDC_FILES LIB_FILES_SS LIB_FILES_FF FILL_CELLS RCX_RULES ECO_HOLD_MARGIN CTS_MAX_SLEW \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_MIN_LAYER))

# Each stage runs at the ECO's own thread count, which its prerequisites
# do not inherit.
$(BUILD)/12_eco_netlist.odb $(BUILD)/13_eco_place.odb $(BUILD)/final.odb: private THREADS = $(ECO_THREADS)

# The cones are found in the two synthesized netlists, where registers keep
# their names, and applied to the start database.
$(BUILD)/12_eco_netlist.odb: $(BUILD)/.12_eco_netlist.sum
	@echo "$(LEVEL): 12_eco_netlist"
	@python3 scripts/eco_cones.py --old $(ECO_START_DIR)/1_synth.v --new $(BUILD)/1_synth.v --start $(ECO_START_DIR)/final.v \
	  --lef $(SC_LEFS) $(MACRO_LEFS) --liberty $(LIB_FILES_SS) --prefix $(ECO_PREFIX) \
	  --patch $(BUILD)/eco_patch.tcl --report $(REPORTS)/eco_cones.rpt > $(LOGS)/eco_cones.log 2>&1 \
	  || { tail -20 $(LOGS)/eco_cones.log; exit 1; }
	@RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) ECO_START=$(ECO_START_DIR) ECO_PATCH=$(BUILD)/eco_patch.tcl \
	  $(call PNR_RUN,$(LOGS)/12_eco_netlist.log,flow/12_eco_netlist.tcl) > /dev/null \
	  || { tail -20 $(LOGS)/12_eco_netlist.log; exit 1; }
	@cat $(REPORTS)/12_eco_netlist.rpt

$(BUILD)/13_eco_place.odb: $(BUILD)/.13_eco_place.sum
	@echo "$(LEVEL): 13_eco_place"
	@RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) \
	  $(call PNR_RUN,$(LOGS)/13_eco_place.log,flow/13_eco_place.tcl) > /dev/null \
	  || { tail -20 $(LOGS)/13_eco_place.log; exit 1; }
	@cat $(REPORTS)/13_eco_place.rpt

# Routing ends the ECO and writes the final views.
$(BUILD)/final.odb: $(BUILD)/.14_eco_route.sum
	@echo "$(LEVEL): 14_eco_route"
	@RESULTS_DIR=$(BUILD) REPORTS_DIR=$(REPORTS) \
	  $(call PNR_RUN,$(LOGS)/14_eco_route.log,flow/14_eco_route.tcl) > /dev/null \
	  || { tail -20 $(LOGS)/14_eco_route.log; exit 1; }

$(BUILD)/12_eco_netlist.def $(BUILD)/13_eco_place.def: $(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

eco-netlist: $(BUILD)/12_eco_netlist.odb
eco-place: $(BUILD)/13_eco_place.odb

# The scan shift of the final netlist and the hand-off's chain table follow
# the chains as the ECO left them.
FINAL_CHAINS_REPORT = $(REPORTS)/eco_scan_chains.rpt
ifeq ($(STITCHED_NETLIST),$(BUILD)/final.v)
STITCH_REPORT = $(FINAL_CHAINS_REPORT)
endif
endif
