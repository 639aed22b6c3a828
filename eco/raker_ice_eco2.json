{
  "top": "raker_ice",
  "files": [
    "build/eco2/src/rtl/raker_sync.v",
    "build/eco2/src/rtl/raker_reset_sync.v",
    "build/eco2/src/rtl/raker_clock_gate.v",
    "build/eco2/src/rtl/raker_sram.v",
    "build/eco2/src/rtl/raker_queue.v",
    "build/eco2/src/rtl/raker_cache.v",
    "build/eco2/src/rtl/raker_scheduler.v",
    "build/eco2/src/rtl/raker_ingress.v",
    "build/eco2/src/rtl/raker_params.v",
    "build/eco2/src/rtl/raker_lane.v",
    "build/eco2/src/rtl/raker_egress.v",
    "build/eco2/src/rtl/raker_regs.v",
    "build/eco2/src/rtl/raker_ice.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "raker_ice_tb",
    "files": ["build/eco2/src/tb/raker_ice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +period_ns=0.833", "+test=stalls+llr_drops +period_ns=0.833", "+test=cache+slices +period_ns=0.833", "+test=fills+offsets +period_ns=0.833",
                 "+test=invalidate+last_cycle +period_ns=0.833", "+test=registers+shift_stream +period_ns=0.833", "+test=quantizer +period_ns=0.833",
                 "+test=core_reset+gear_resets+shift_reset +period_ns=0.833", "+test=reg_reset +period_ns=0.833", "+test=both_resets +period_ns=0.833", "+test=random +seed=1 +period_ns=0.833",
                 "+test=decoder_rules+pauses +period_ns=0.833"]
  },
  "spec": "doc/interface.rst",
  "model": "model/raker_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/raker_ice_func.sdc"]},
  "goal": {"figure": "bench_slice_cycles", "claimed": 2731},
  "lineage": {"kind": "own", "documents": []}
}
