{
  "top": "rru",
  "files": [
    "rtl/rru_sync.sv",
    "rtl/rru_reset_sync.sv",
    "rtl/rru_clock_gate.sv",
    "rtl/rru_sram_32x46.sv",
    "rtl/rru_log.sv",
    "rtl/rru_replay_ctrl.sv",
    "rtl/rru_replay_merge.sv",
    "rtl/rru_smap.sv",
    "rtl/rru_rmap.sv",
    "rtl/rru_refcount.sv",
    "rtl/rru_regs.sv",
    "rtl/rru_ahb.sv",
    "rtl/rru_ahb_cdc.sv",
    "rtl/rru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rru_tb",
    "files": ["tb/rru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=recovery", "+test=collisions", "+test=full_log",
                 "+test=reset_core", "+test=reset_fabric", "+test=registers",
                 "+test=random_requests", "+test=random_moves", "+test=shared_tags",
                 "+test=walk_bounds"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rru_model.py",
  "macros": ["fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_full_replay_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
