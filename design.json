{
  "top": "integrity_scheduler",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/queue_sram.sv",
    "rtl/pattern_table_sram.sv",
    "rtl/demand_frontend.sv",
    "rtl/job_distributor.sv",
    "rtl/bank_group_queue.sv",
    "rtl/check_scheduler.sv",
    "rtl/scoreboard.sv",
    "rtl/delta_prefetcher.sv",
    "rtl/inflight_filter.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/control_ring.sv",
    "rtl/mbist_controller.sv",
    "rtl/integrity_scheduler.sv",
    "rtl/models/fakeram_256x64.v",
    "rtl/models/fakeregfile_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "integrity_scheduler_tb",
    "files": ["tb/integrity_scheduler_tb_pkg.sv", "tb/integrity_scheduler_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=latency",
      "+test=reservations +seed=3 +then=base_rewrite +then_seed=6",
      "+test=reservation_hold +seed=4",
      "+test=backpressure +seed=1",
      "+test=streams",
      "+test=prefetch",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=errors +seed=7",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_check_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
