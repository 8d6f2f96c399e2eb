{
  "top": "iqc_lane",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/iqc_sync.sv",
    "rtl/iqc_lane_reset.sv",
    "rtl/iqc_fifo.sv",
    "rtl/iqc_lane_ring.sv",
    "rtl/iqc_lane_in.sv",
    "rtl/iqc_pred.sv",
    "rtl/iqc_huff.sv",
    "rtl/iqc_pack.sv",
    "rtl/iqc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_smp",
      "period_ns": 1.017,
      "target_ns": 1.017
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "rtl/iqc_clk_gate.sv",
      "rtl/iqc_clk_mux.sv",
      "rtl/iqc_clk_unit.sv",
      "rtl/iqc_top_reset.sv",
      "rtl/iqc_smp_reg.sv",
      "rtl/iqc_bank.sv",
      "rtl/iqc_xbar.sv",
      "rtl/iqc_chunk_ctl.sv",
      "rtl/iqc_framer.sv",
      "rtl/iqc_egress_q.sv",
      "rtl/iqc_egress.sv",
      "rtl/iqc_top_ring.sv",
      "rtl/iqc_top.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/iqc_tb_ring.sv",
      "tb/iqc_tb_eth.sv",
      "tb/iqc_tb_decoder.sv",
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=workload_b",
      "+test=tables",
      "+test=lowlevel",
      "+test=switch",
      "+test=resets",
      "+test=config",
      "+test=overflow",
      "+test=framer",
      "+test=same_signal",
      "+test=resets +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/iqc_lane/settings.mk",
    "sdc": [
      "constraints/iqc_lane_mode_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
