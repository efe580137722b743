{
  "top": "bellis_xsch",
  "files": [
    "rtl/xsch_cg.sv",
    "rtl/xsch_reset.sv",
    "rtl/xsch_slot.sv",
    "rtl/xsch_rr_arb.sv",
    "rtl/xsch_sram_uc.sv",
    "rtl/xsch_sram_mc.sv",
    "rtl/xsch_rf_voq.sv",
    "rtl/xsch_freelist.sv",
    "rtl/xsch_group.sv",
    "rtl/xsch_enqueue.sv",
    "rtl/xsch_window.sv",
    "rtl/xsch_request.sv",
    "rtl/xsch_budget.sv",
    "rtl/xsch_match.sv",
    "rtl/xsch_grant.sv",
    "rtl/xsch_ahb.sv",
    "rtl/bellis_xsch.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.024, "target_ns": 1.024}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bellis_xsch_tb",
    "files": ["model/xsch_model.sv", "tb/bellis_xsch_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=uc_saturation +seed=2",
      "+test=mc_split +seed=3",
      "+test=window_order +seed=4",
      "+test=budget +seed=5",
      "+test=ready_mask +seed=6",
      "+test=enable_toggle +seed=7",
      "+test=drops +seed=8",
      "+test=ahb +seed=9",
      "+test=reset +seed=10",
      "+test=forwarding +seed=11",
      "+test=lead_hold +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xsch_model.sv",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/bellis_xsch_func.sdc"]},
  "goal": {"figure": "bench_slot_cycles", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}
