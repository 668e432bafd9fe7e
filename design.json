{
  "top": "vbp_top",
  "files": [
    "rtl/vbp_clock_gate.sv",
    "rtl/vbp_sync.sv",
    "rtl/vbp_reset_sync.sv",
    "rtl/vbp_sram.sv",
    "rtl/vbp_round.sv",
    "rtl/vbp_agu.sv",
    "rtl/vbp_regfile.sv",
    "rtl/vbp_cmac.sv",
    "rtl/vbp_demap.sv",
    "rtl/vbp_lane_ctrl.sv",
    "rtl/vbp_tile.sv",
    "rtl/vbp_bank.sv",
    "rtl/vbp_xbar_return.sv",
    "rtl/vbp_arbiter.sv",
    "rtl/vbp_config.sv",
    "rtl/vbp_ring.sv",
    "rtl/vbp_sample_in.sv",
    "rtl/vbp_llr_out.sv",
    "rtl/vbp_sequencer.sv",
    "rtl/vbp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vbp_tb",
    "files": ["tb/vbp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_lane",
      "+test=conflicts,lane_replay,blocked_long",
      "+test=modes,modulo_lengths,ring_gap,ring_core_reset",
      "+test=demap,qam_points,blocked_demap",
      "+test=arith,round_sticky,ring_slow_reset",
      "+test=sample",
      "+test=resets,reset_assert,ring_reset_write,test_reset",
      "+test=masks,empty_mask,llr_partial",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vbp_model.py",
  "macros": ["fakeram7_256x32", "vbp_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/vbp_top.mk", "sdc": ["constraints/vbp_top.func.sdc"]},
  "goal": {"figure": "bench_cmac_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
