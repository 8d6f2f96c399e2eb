.PHONY: fifo-depth

# LANE FIFO DEPTH
# The runs on the RTL with the fill monitor bound into every lane FIFO. Runs
# inside the envelope must leave each FIFO below full, and the overflow run,
# whose last part is above it, must fill lane 0's. FIFO_DEPTH_PLUSARGS goes
# to every run, for example +bank_set=1 to move fifo_worst to another set.
# A run listed as fifo_depth:RUN in signoff/pending is an open miss, reported
# with its figures but not failed, until it passes.
# The copy monitor is bound into every lane's ring side as well. It prints an
# error for a counter copy taken too soon after the sample side's snapshot,
# which fails the run, and the counter_copy run must put it to the test.
FIFO_DEPTH_DIR    ?= build/fifo_depth
FIFO_DEPTH_LIMIT  ?= 8
FIFO_DEPTH_INSIDE ?= fifo_worst fifo_lead fifo_same fifo_same_mixed fifo_same_a counter_copy workload workload_b tables lowlevel switch resets config framer same_signal
FIFO_DEPTH_ABOVE  ?= overflow
FIFO_DEPTH_PLUSARGS ?=
FIFO_DEPTH_RTL     = $(KIT_CELLS) $(MEMORY_MODEL) $(call rtl_of,$(TOP)) $(BENCH_FILES) tb/iqc_tb_fifo_monitor.sv \
                     tb/iqc_tb_copy_monitor.sv

fifo-depth: REQUIREMENTS_DIR = $(FIFO_DEPTH_DIR)
fifo-depth:
	@rm -f $(FIFO_DEPTH_DIR)/*.log $(FIFO_DEPTH_DIR)/*.log.status
	@$(foreach run,$(FIFO_DEPTH_INSIDE) $(FIFO_DEPTH_ABOVE),echo "fifo depth: $(run) run on the RTL"; \
	  $(call bench_run,$(run),$(FIFO_DEPTH_RTL),+test=$(run) $(FIFO_DEPTH_PLUSARGS),SIM_RUN);)
	@python3 scripts/fifo_depth_report.py --limit $(FIFO_DEPTH_LIMIT) --pending signoff/pending \
	  --inside $(foreach run,$(FIFO_DEPTH_INSIDE),$(run)=$(FIFO_DEPTH_DIR)/$(run).log) \
	  --above $(foreach run,$(FIFO_DEPTH_ABOVE),$(run)=$(FIFO_DEPTH_DIR)/$(run).log)
