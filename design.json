{
  "top": "dpe_top",
  "files": [
    "rtl/dpe_clock_gate.v",
    "rtl/dpe_sync.v",
    "rtl/dpe_reset_sync.v",
    "rtl/dpe_sram_64x256.v",
    "rtl/dpe_rf_128x64.v",
    "rtl/dpe_slice_bist.v",
    "rtl/dpe_intake.v",
    "rtl/dpe_handle_table.v",
    "rtl/dpe_xlate_cache.v",
    "rtl/dpe_addr_split.v",
    "rtl/dpe_park_buffer.v",
    "rtl/dpe_revoke.v",
    "rtl/dpe_slice.v",
    "rtl/dpe_xbar.v",
    "rtl/dpe_late_select.v",
    "rtl/dpe_write_merge.v",
    "rtl/dpe_walk_arb.v",
    "rtl/dpe_revoke_ctrl.v",
    "rtl/dpe_csr.v",
    "rtl/dpe_bist_segment.v",
    "rtl/dpe_tap.v",
    "rtl/dpe_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "csr_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "csr_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dpe_top_tb",
    "files": ["tb/dpe_model.sv", "tb/dpe_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=mixed +seed=1", "+test=mixed,east_west +seed=2",
                 "+test=handles,read_drain,read_drain_shared", "+test=registers", "+test=revoke_queued,revoke_drain",
                 "+test=revoke_slow_walk,park_wrap", "+test=revoke_row", "+test=reset_clk,reset_traffic", "+test=reset_csr",
                 "+test=reset_tap", "+test=tap"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dpe_model.sv",
  "macros": ["dpe_slice", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dpe_top/config.mk", "sdc": ["constraints/dpe_top.sdc"]},
  "goal": {"figure": "bench_host_writes_per_1000_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
