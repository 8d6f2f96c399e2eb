# EQUIVALENCE OF THE PLACED LANE
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below. The
# scan outputs are taken off both sides and the shift enable is held low.
# golden_x stays free, so the netlist has to agree whatever value an x of the
# reference takes. A read past the end of an array in the RTL must therefore
# be masked, or the proof finds no relation between the registers.
EQUIV_DIR    = $(realpath $(LANE_DIR))/eqcheck
EQUIV_CLOCKS = clk_smp clk_core clk_ring
comma := ,
space := $(eval) $(eval)

$(LANE_DIR)/eqcheck/pass: $(LANE_DIR)/7_stitch.odb $(LANE_DIR)/1_synth.v $(RTL_FILES) tools/equivalence.mk scripts/drop_port.py
	@echo "$(LANE): equivalence of the placed netlist"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@RESULTS_DIR=$(LANE_DIR) NETLIST_OUT=$(EQUIV_DIR)/in/placed.v \
	  $(call PNR_RUN,$(EQUIV_DIR)/netlist.log,flow/netlist.tcl) > /dev/null
	@python3 scripts/drop_port.py $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/net.v --module $(LANE) --port $(SCAN_OUT)
	@$(call EQUIV_REF,$(LANE),$(EQUIV_DIR)/in/ref.v,$(SCAN_OUT),$(foreach l,$(LIB_FILES_SS),--lib $(l)) $(RTL_FILES)) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail $(EQUIV_DIR)/ref.log; exit 1; }
	@cp -r $(LANE_DIR)/1_synth_stages $(EQUIV_DIR)/in/st
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(LANE)'"; \
	   echo "verilog_design2_top: '$(LANE)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach l,$(LIB_FILES_SS),'$(l)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma)$(space),$(foreach c,$(EQUIV_CLOCKS),'$(c)'))]"; \
	   echo "control_rule: off"; \
	   echo "constants: {$(SCAN_ENABLE): 0}"; \
	   echo "hints: ['in/st']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(call EQUIV_RUN,job.yaml) > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status"; exit 1; fi
	@touch $@

equivalence:
	@$(MAKE) --no-print-directory LEVEL=$(LANE) stitch
	@$(MAKE) --no-print-directory LEVEL=$(LANE) $(LANE_DIR)/eqcheck/pass
