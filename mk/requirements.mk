.PHONY: req6 req7

# INPUTS
# Final netlists of both levels, and the parasitics of each level's sign-off
# run. Other files can be named on the command line. An empty SPEF variable
# leaves that level with pin loads alone, which the summary states.
REQUIREMENTS_DIR ?= build/requirements
LANE_NETLIST     ?= build/$(LANE)/final.v
TOP_NETLIST      ?= build/$(TOP)/final.v
LANE_SIGNOFF_OUT ?= build/signoff/$(LANE)
TOP_SIGNOFF_OUT  ?= build/signoff/$(TOP)
LANE_SPEF        ?= $(LANE_SIGNOFF_OUT)/parasitics/TT.spef
TOP_SPEF         ?= $(TOP_SIGNOFF_OUT)/parasitics/TT.spef
REQUIREMENTS_SEED ?= 1

# LIMIT
# Idle standard-cell power against mode A full load, from requirement 7.
IDLE_POWER_MAX_PCT = 15

# FILES
# The bench's own list with the clock monitor added. The monitor stays out of
# the design description, because the sign-off command refuses a bench that
# reaches inside the design. The kit's memory model ORs a write into the old
# word, so our own model stands in for it.
BENCH_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(TOP).json'))['bench']['files']))")
MONITORED_BENCH = $(BENCH_FILES) tb/iqc_tb_clk_monitor.sv
MEMORY_MODEL   = tests/netlist/fakeram_256x64.sv
REQUIREMENTS_RTL = $(KIT_CELLS) $(MEMORY_MODEL) $(call rtl_of,$(TOP)) $(MONITORED_BENCH)
# The clock units are flattened in the top's netlist, so their mux outputs
# are bound by name in a file of their own.
REQUIREMENTS_NETLIST = $(CELL_MODELS) $(MEMORY_MODEL) $(LANE_NETLIST) $(TOP_NETLIST) \
                       $(MONITORED_BENCH) tests/netlist/iqc_tb_clk_mux_bind.sv

# $(call bench_run,NAME,FILES,PLUSARGS,RUN)
# Runs the bench once and leaves NAME.log and its exit code in NAME.log.status.
# A netlist starts every cell from a random state, as a chip powers up.
define bench_run
mkdir -p $(REQUIREMENTS_DIR); \
printf '%s\n' $(2) > $(REQUIREMENTS_DIR)/$(1).f; \
timeout $(CHECK_TIMEOUT_S) $(call $(4),$(REQUIREMENTS_DIR)/$(1).f,iqc_tb,$(REQUIREMENTS_SEED)) $(3) \
  > $(REQUIREMENTS_DIR)/$(1).log 2>&1; echo $$? > $(REQUIREMENTS_DIR)/$(1).log.status
endef

# $(call need_files,REQUIREMENT,FILES)
define need_files
for file in $(2); do \
  test -f $$file || { echo "FAIL requirement $(1): no $$file"; exit 1; }; \
done
endef

need_random_start = $(if $(SIM_RUN_RANDOM),,$(error SIM_RUN_RANDOM is not defined by the simulator's include))

# RATE SWITCHING
# The switch run on the RTL and on the final netlists, with the monitor on
# each lane's clk_smp pin and on each glitch-free mux output.
req6: $(CELL_MODELS)
	$(need_random_start)
	@$(call need_files,6,$(LANE_NETLIST) $(TOP_NETLIST))
	@echo "requirement 6: switch run on the RTL"
	@$(call bench_run,req6_rtl,$(REQUIREMENTS_RTL),+test=switch,SIM_RUN)
	@echo "requirement 6: switch run on $(TOP_NETLIST) with $(LANE_NETLIST)"
	@$(call bench_run,req6_netlist,$(REQUIREMENTS_NETLIST),+test=switch,SIM_RUN_RANDOM)
	@python3 scripts/switch_report.py --run rtl=$(REQUIREMENTS_DIR)/req6_rtl.log \
	  netlist=$(REQUIREMENTS_DIR)/req6_netlist.log

# IDLE POWER
# The workload run on the final netlists dumps the nets of the top and of
# each lane. Power at TT is then taken over the bench's full-load and idle
# windows of that one dump.
POWER_LANES = u_lane0 u_lane1 u_lane2 u_lane3
POWER_DUMP  = $(REQUIREMENTS_DIR)/workload.vcd

req7: $(CELL_MODELS)
	$(need_random_start)
	@$(call need_files,7,$(LANE_NETLIST) $(TOP_NETLIST) $(LANE_SPEF) $(TOP_SPEF))
	@echo "requirement 7: workload run on $(TOP_NETLIST) with $(LANE_NETLIST)"
	@$(call bench_run,req7_workload,$(REQUIREMENTS_NETLIST) tests/netlist/iqc_tb_activity.sv,\
	  +test=workload +activity=$(POWER_DUMP),SIM_RUN_RANDOM)
	@windows=$$(python3 scripts/power_ratio.py windows --log $(REQUIREMENTS_DIR)/req7_workload.log \
	  --vcd $(POWER_DUMP)) || { echo "$$windows"; exit 1; }; \
	echo "requirement 7: power at TT over the windows (dump steps) $$windows"; \
	POWER_LIBS="$(LIB_FILES_TT) $(MEMORY_LIBS)" POWER_NETLISTS="$(LANE_NETLIST) $(TOP_NETLIST)" \
	POWER_TOP=$(TOP) POWER_LANES="$(POWER_LANES)" POWER_LANE_SPEF="$(LANE_SPEF)" POWER_TOP_SPEF="$(TOP_SPEF)" \
	POWER_VCD=$(POWER_DUMP) POWER_SCOPE=iqc_tb/dut POWER_WINDOWS="$$windows" POWER_OUT=$(REQUIREMENTS_DIR) \
	  $(call PNR_RUN,$(REQUIREMENTS_DIR)/power.log,flow/power.tcl) > /dev/null \
	  || { tail -20 $(REQUIREMENTS_DIR)/power.log; exit 1; }
	@python3 scripts/power_ratio.py judge --log $(REQUIREMENTS_DIR)/req7_workload.log \
	  --power-log $(REQUIREMENTS_DIR)/power.log --reports $(REQUIREMENTS_DIR) \
	  --parasitics "lanes $(or $(LANE_SPEF),none), top $(or $(TOP_SPEF),none)" --max-pct $(IDLE_POWER_MAX_PCT)
