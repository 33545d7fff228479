{
  "top": "inverurie_vtx",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/vtx_sync.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_delay.sv",
    "rtl/vtx_prefix_adder.sv",
    "rtl/vtx_mul.sv",
    "rtl/vtx_square.sv",
    "rtl/vtx_recip.sv",
    "rtl/vtx_booth_rows.sv",
    "rtl/vtx_booth_mul.sv",
    "rtl/vtx_mul_round.sv",
    "rtl/vtx_proto_mul.sv",
    "rtl/vtx_proto_recip.sv",
    "rtl/vtx_bank.sv",
    "rtl/vtx_link_rx.sv",
    "rtl/vtx_merger.sv",
    "rtl/vtx_lane.sv",
    "rtl/vtx_reduce.sv",
    "rtl/vtx_accum.sv",
    "rtl/vtx_proto.sv",
    "rtl/vtx_seq_const.sv",
    "rtl/vtx_seq.sv",
    "rtl/vtx_out.sv",
    "rtl/vtx_apb.sv",
    "rtl/vtx_cfg_cdc.sv",
    "rtl/inverurie_vtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtx_tb",
    "files": [
      "tb/models/fakeram7_64x28.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/vtx_tb_track_link.sv",
      "tb/vtx_tb_result_link.sv",
      "tb/vtx_tb_apb.sv",
      "tb/vtx_tb_scoreboard.sv",
      "tb/vtx_tb_watchdog.sv",
      "tb/vtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sweeps32",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=sizes +verilator+rand+reset+2 +verilator+seed+97",
      "+test=dr4",
      "+test=apb",
      "+test=resets",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+68",
      "+test=review",
      "+test=waiting",
      "+test=stress"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vtx_model.py",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vtx.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
