include tools/sim.mk

.PHONY: xcheck xcheck-netlist scan-shift

CHECKS_DIR      ?= build/checks
SIM_SEED        ?= 1
CHECK_TIMEOUT_S ?= 3600

# MODELS
# The kit models the R flavour only. The L and SL flavours have the same
# functions, so each gets a copy of the R models under its own cell names.
KIT_VERILOG   = $(PLATFORM_DIR)/verilog
KIT_CELLS     = $(sort $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*.v)) $(KIT_VERILOG)/stdcell/empty.v
CELL_MODELS   = $(KIT_CELLS) $(foreach vt,$(filter-out R,$(VT_FLAVOURS)),$(CHECKS_DIR)/cells/asap7_$(vt).v)
MEMORY_MODELS = $(KIT_VERILOG)/fakeram_256x64.v tb/models/fakeregfile_128x64.sv

$(CHECKS_DIR)/cells/asap7_%.v: $(KIT_CELLS)
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELLS) > $@

# $(call sim_check,NAME,FILES,TOP_MODULE,SUMMARY_START)
# One shell command that passes only on a zero exit and the testbench's own
# PASS line. It prints the testbench's summary.
define sim_check
mkdir -p $(CHECKS_DIR)/runs; \
printf '%s\n' $(2) > $(CHECKS_DIR)/runs/$(1).f; \
timeout $(CHECK_TIMEOUT_S) $(call SIM_RUN,$(CHECKS_DIR)/runs/$(1).f,$(3),$(SIM_SEED)) \
  > $(CHECKS_DIR)/runs/$(1).log 2>&1; status=$$?; \
sed -n '/$(4)/,$$p' $(CHECKS_DIR)/runs/$(1).log; \
if [ $$status -ne 0 ] || ! grep -q '^PASS' $(CHECKS_DIR)/runs/$(1).log; then \
  echo "FAIL $(1) (exit $$status), see $(CHECKS_DIR)/runs/$(1).log"; exit 1; fi
endef

# X CHECK AFTER RESET
# Every register starts unknown, all clocks run, the resets are held for
# their minimum length, and the control outputs are read every cycle after.
rtl_of = $(shell python3 scripts/rtl_files.py $(1) --rtl $(RTL_DIR))

xcheck:
	@status=0; \
	echo "$(LANE): X check of the RTL"; \
	( $(call sim_check,$(LANE)_rtl,$(KIT_CELLS) $(call rtl_of,$(LANE)) \
	  tests/xcheck/$(LANE)_xcheck_tb.sv,$(LANE)_xcheck_tb,^ *samples ) ) || status=1; \
	echo "$(TOP): X check of the RTL"; \
	( $(call sim_check,$(TOP)_rtl,$(KIT_CELLS) $(MEMORY_MODELS) $(call rtl_of,$(TOP)) \
	  tests/xcheck/$(TOP)_xcheck_tb.sv,$(TOP)_xcheck_tb,^ *samples ) ) || status=1; \
	exit $$status

# STITCHED NETLISTS
# The flow keeps the stitched design as a database and DEF, so its netlist
# is written here. The top reads the lane's netlist for its lane macros.
STITCHED_NETLIST      ?= $(CHECKS_DIR)/$(LEVEL)/7_stitch.v
LANE_STITCHED_NETLIST ?= $(CHECKS_DIR)/$(LANE)/7_stitch.v
STITCH_REPORT         ?= $(REPORTS)/scan_chains.rpt
LANE_STITCH_REPORT    ?= $(LANE_DIR)/reports/scan_chains.rpt

$(CHECKS_DIR)/$(LEVEL)/7_stitch.v: $(BUILD)/7_stitch.odb flow/netlist.tcl
	@mkdir -p $(@D)
	@RESULTS_DIR=$(BUILD) NETLIST_OUT=$(abspath $@) \
	  $(call PNR_RUN,$(@D)/netlist.log,flow/netlist.tcl) > /dev/null \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

ifeq ($(LEVEL),$(TOP))
$(CHECKS_DIR)/$(LANE)/7_stitch.v: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(LANE) BUILD=$(LANE_DIR) $@

LEVEL_NETLISTS = $(LANE_STITCHED_NETLIST) $(STITCHED_NETLIST)
LEVEL_MODELS   = $(CELL_MODELS) $(MEMORY_MODELS)
SHIFT_REPORTS  = $(LANE)=$(LANE_STITCH_REPORT) $(TOP)=$(STITCH_REPORT)
SHIFT_CLOCKS   = $(SCAN_TEST_CLOCK)
SHIFT_HOLDS    = $(SCAN_ENABLE)=1 scan_mode=1
else
LEVEL_NETLISTS = $(STITCHED_NETLIST)
LEVEL_MODELS   = $(CELL_MODELS)
SHIFT_REPORTS  = $(LANE)=$(STITCH_REPORT)
SHIFT_CLOCKS   = $(SCAN_CLOCKS)
SHIFT_HOLDS    = $(SCAN_ENABLE)=1
endif

xcheck-netlist: $(LEVEL_NETLISTS) $(CELL_MODELS)
	@echo "$(LEVEL): X check of the stitched netlist"
	@$(call sim_check,$(LEVEL)_netlist,$(LEVEL_MODELS) $(LEVEL_NETLISTS) \
	  tests/xcheck/$(LEVEL)_xcheck_tb.sv,$(LEVEL)_xcheck_tb,^ *samples )

# SCAN SHIFT
# Scan mode and shift enable are held, the scan clock drives every flop,
# and each chain must return its input after exactly its traced length, in
# the polarity that its flops and inverters give.
SHIFT_DIR = $(CHECKS_DIR)/$(LEVEL)/scan_shift

scan-shift: $(LEVEL_NETLISTS) $(CELL_MODELS)
	@echo "$(LEVEL): scan shift"
	@mkdir -p $(SHIFT_DIR)
	@rm -f $(SHIFT_DIR)/scan_shift_dut.sv $(SHIFT_DIR)/chains.rpt
	@python3 scripts/scan_shift.py --top $(DESIGN_NAME) --netlist $(LEVEL_NETLISTS) \
	  --models $(LEVEL_MODELS) --report $(SHIFT_REPORTS) --scan-in $(SCAN_IN) --scan-out $(SCAN_OUT) \
	  --clock $(SHIFT_CLOCKS) --hold $(SHIFT_HOLDS) \
	  --testbench $(SHIFT_DIR)/scan_shift_dut.sv --table $(SHIFT_DIR)/chains.rpt \
	  > $(SHIFT_DIR)/trace.log 2>&1; echo $$? > $(SHIFT_DIR)/trace.status; cat $(SHIFT_DIR)/trace.log
	@$(call sim_check,$(LEVEL)_scan_shift,$(LEVEL_MODELS) $(LEVEL_NETLISTS) \
	  $(SHIFT_DIR)/scan_shift_dut.sv tests/scan/scan_shift_tb.sv,scan_shift_tb,^chain )
	@test "$$(cat $(SHIFT_DIR)/trace.status)" = 0 || { echo "FAIL $(LEVEL) scan chain trace"; exit 1; }
