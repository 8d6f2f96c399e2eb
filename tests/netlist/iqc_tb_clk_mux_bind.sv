// Mux output monitors of the top's netlist, in which the clock units are flattened.
bind iqc_tb iqc_tb_clk_monitor #(.NAME("mux0")) u_clk_monitor_mux0 (.clk(dut.\u_clk_unit0.u_mux.u_mux .Y), .rst_smp_n(rst_smp_n));
bind iqc_tb iqc_tb_clk_monitor #(.NAME("mux1")) u_clk_monitor_mux1 (.clk(dut.\u_clk_unit1.u_mux.u_mux .Y), .rst_smp_n(rst_smp_n));
bind iqc_tb iqc_tb_clk_monitor #(.NAME("mux2")) u_clk_monitor_mux2 (.clk(dut.\u_clk_unit2.u_mux.u_mux .Y), .rst_smp_n(rst_smp_n));
bind iqc_tb iqc_tb_clk_monitor #(.NAME("mux3")) u_clk_monitor_mux3 (.clk(dut.\u_clk_unit3.u_mux.u_mux .Y), .rst_smp_n(rst_smp_n));
