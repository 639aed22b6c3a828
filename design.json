{
  "top": "raker_ice",
  "files": [
    "rtl/raker_sync.v",
    "rtl/raker_reset_sync.v",
    "rtl/raker_clock_gate.v",
    "rtl/raker_sram.v",
    "rtl/raker_queue.v",
    "rtl/raker_cache.v",
    "rtl/raker_scheduler.v",
    "rtl/raker_ingress.v",
    "rtl/raker_params.v",
    "rtl/raker_lane.v",
    "rtl/raker_egress.v",
    "rtl/raker_regs.v",
    "rtl/raker_ice.v"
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
    "files": ["tb/raker_ice_tb.sv"],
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
