{
  "top": "dpe_slice",
  "files": [
    "rtl/dpe_clock_gate.v",
    "rtl/dpe_sync.v",
    "rtl/dpe_sram_64x256.v",
    "rtl/dpe_rf_128x64.v",
    "rtl/dpe_slice_bist.v",
    "rtl/dpe_intake.v",
    "rtl/dpe_handle_table.v",
    "rtl/dpe_xlate_cache.v",
    "rtl/dpe_addr_split.v",
    "rtl/dpe_park_buffer.v",
    "rtl/dpe_revoke.v",
    "rtl/dpe_slice.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dpe_slice_tb",
    "files": ["tb/dpe_model.sv", "tb/dpe_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=hits", "+test=fills", "+test=anchor", "+test=replays", "+test=parking,busy_hits",
                 "+test=handles,park_reopen", "+test=revoke,park_groups", "+test=stale,stale_groups", "+test=reset",
                 "+test=bist", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dpe_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dpe_slice/config.mk", "sdc": ["constraints/dpe_slice.sdc"]},
  "goal": {"figure": "bench_hit_accepts_per_1000_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
