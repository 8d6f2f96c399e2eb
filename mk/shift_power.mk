.PHONY: shift-power

# INPUTS
# The final netlists and layouts of both levels, with the parasitics of each
# level's sign-off run (LANE_SPEF and TOP_SPEF, as for requirement 7).
SHIFT_POWER_DIR   ?= build/shift_power
LANE_ODB          ?= build/$(LANE)/final.odb
TOP_ODB           ?= build/$(TOP)/final.odb
LANE_SHIFT_REPORT ?= $(LANE_DIR)/reports/scan_chains.rpt
# The top's chains are those of its ECO where the top is one.
TOP_SHIFT_REPORT  ?= $(if $(wildcard build/$(TOP)/reports/eco_scan_chains.rpt),build/$(TOP)/reports/eco_scan_chains.rpt,build/$(TOP)/reports/scan_chains.rpt)
LANE_TIMING_LIB   ?= $(LANE_DIR)/$(LANE)_typical.lib
SHIFT_LANE_LIMITS ?= signoff/$(LANE).limits.toml
SHIFT_TOP_LIMITS  ?= signoff/$(TOP).limits.toml
SHIFT_POWER_SEED  ?= 1

# SETTINGS
# Our memory model stands in for the kit's, as in requirement 7, so that the
# words read back are the words written. Every clock port of the lane carries
# the test clock in shift. The supply is TT's.
SHIFT_POWER_MODELS = $(CELL_MODELS) $(MEMORY_MODEL) tb/models/fakeregfile_128x64.sv
SHIFT_POWER_DUMP   = $(SHIFT_POWER_DIR)/shift.vcd
SHIFT_LANE_CLOCKS  = clk_smp clk_core clk_ring
SHIFT_SUPPLY_V     = 0.7

# POWER AND IR DROP IN SHIFT
# The top's netlist with its lanes shifts an alternating pattern through
# every chain at 100 MHz, and the nets are dumped over a window of steady
# shift. Each lane's power and drop come from its own layout with its part
# of the dump. The top's grid is then solved with each lane as a macro that
# draws the power measured for it.
shift-power: $(CELL_MODELS)
	@for file in $(LANE_NETLIST) $(TOP_NETLIST) $(LANE_ODB) $(TOP_ODB) $(LANE_SPEF) $(TOP_SPEF) \
	  $(LANE_SHIFT_REPORT) $(TOP_SHIFT_REPORT) $(LANE_TIMING_LIB); do \
	  test -f $$file || { echo "FAIL shift power: no $$file"; exit 1; }; \
	done
	@mkdir -p $(SHIFT_POWER_DIR)
	@rm -f $(SHIFT_POWER_DIR)/*.log $(SHIFT_POWER_DIR)/*.status $(SHIFT_POWER_DIR)/*.json \
	  $(SHIFT_POWER_DIR)/*.csv $(SHIFT_POWER_DUMP)
	@echo "shift power: alternating shift of $(TOP_NETLIST) with $(LANE_NETLIST)"
	@python3 scripts/scan_shift.py --top $(TOP) --netlist $(LANE_NETLIST) $(TOP_NETLIST) \
	  --models $(SHIFT_POWER_MODELS) --report $(LANE)=$(LANE_SHIFT_REPORT) $(TOP)=$(TOP_SHIFT_REPORT) \
	  --scan-in $(SCAN_IN) --scan-out $(SCAN_OUT) --clock $(SCAN_TEST_CLOCK) --hold $(SCAN_ENABLE)=1 scan_mode=1 \
	  --testbench $(SHIFT_POWER_DIR)/scan_shift_dut.sv --table $(SHIFT_POWER_DIR)/chains.rpt \
	  > $(SHIFT_POWER_DIR)/trace.log 2>&1 || { cat $(SHIFT_POWER_DIR)/trace.log; echo "FAIL shift power: chain trace"; exit 1; }
	@printf '%s\n' $(SHIFT_POWER_MODELS) $(LANE_NETLIST) $(TOP_NETLIST) $(SHIFT_POWER_DIR)/scan_shift_dut.sv \
	  tests/scan/scan_shift_tb.sv > $(SHIFT_POWER_DIR)/shift.f
	@timeout $(CHECK_TIMEOUT_S) $(call SIM_RUN,$(SHIFT_POWER_DIR)/shift.f,scan_shift_tb,$(SHIFT_POWER_SEED)) \
	  +alternate +activity=$(SHIFT_POWER_DUMP) > $(SHIFT_POWER_DIR)/shift.log 2>&1; \
	  echo $$? > $(SHIFT_POWER_DIR)/shift.log.status
	@window=$$(python3 scripts/shift_power.py window --log $(SHIFT_POWER_DIR)/shift.log \
	  --vcd $(SHIFT_POWER_DUMP)) || { echo "$$window"; exit 1; }; \
	echo "shift power: lanes, window (dump steps) $$window"; \
	SHIFT_LEVEL=lane SHIFT_LIBS="$(LIB_FILES_TT)" SHIFT_ODB=$(LANE_ODB) SHIFT_SPEF=$(LANE_SPEF) \
	SHIFT_CLOCKS="$(SHIFT_LANE_CLOCKS)" SHIFT_VCD=$(SHIFT_POWER_DUMP) SHIFT_WINDOW="$$window" \
	SHIFT_SCOPES="$(foreach lane,$(POWER_LANES),scan_shift_tb/dut/dut/$(lane))" \
	SHIFT_OUT=$(SHIFT_POWER_DIR) SHIFT_SUPPLY=$(SHIFT_SUPPLY_V) SET_RC_TCL=$(SET_RC_TCL) \
	  $(call PNR_RUN,$(SHIFT_POWER_DIR)/lane.log,flow/shift_power.tcl) > /dev/null \
	  || { tail -20 $(SHIFT_POWER_DIR)/lane.log; exit 1; }; \
	lanes=$$(python3 scripts/shift_power.py lanes --reports $(SHIFT_POWER_DIR) --instances $(POWER_LANES)) \
	  || { echo "$$lanes"; exit 1; }; \
	estimates=$$(python3 scripts/shift_power.py estimates --limits $(SHIFT_TOP_LIMITS)) \
	  || { echo "$$estimates"; exit 1; }; \
	echo "shift power: top"; \
	SHIFT_LEVEL=top SHIFT_LIBS="$(LIB_FILES_TT) $(MEMORY_LIBS) $(LANE_TIMING_LIB)" \
	SHIFT_ODB=$(TOP_ODB) SHIFT_SPEF=$(TOP_SPEF) SHIFT_CLOCKS=$(SCAN_TEST_CLOCK) SHIFT_VCD=$(SHIFT_POWER_DUMP) \
	SHIFT_WINDOW="$$window" SHIFT_SCOPES=scan_shift_tb/dut/dut SHIFT_MACRO_POWER="$$lanes" \
	SHIFT_MEMORY_ESTIMATE="$$estimates" \
	SHIFT_OUT=$(SHIFT_POWER_DIR) SHIFT_SUPPLY=$(SHIFT_SUPPLY_V) SET_RC_TCL=$(SET_RC_TCL) \
	  $(call PNR_RUN,$(SHIFT_POWER_DIR)/top.log,flow/shift_power.tcl) > /dev/null \
	  || { tail -20 $(SHIFT_POWER_DIR)/top.log; exit 1; }
	@python3 scripts/shift_power.py judge --dir $(SHIFT_POWER_DIR) --lanes $(POWER_LANES) \
	  --limits lane=$(SHIFT_LANE_LIMITS) top=$(SHIFT_TOP_LIMITS) --supply $(SHIFT_SUPPLY_V)
