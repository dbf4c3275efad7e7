{
  "top": "integrity_scheduler",
  "files": [
    "build/eco/reservation_limit/src/rtl/clock_gate.sv",
    "build/eco/reservation_limit/src/rtl/sync_2ff.sv",
    "build/eco/reservation_limit/src/rtl/reset_sync.sv",
    "build/eco/reservation_limit/src/rtl/queue_sram.sv",
    "build/eco/reservation_limit/src/rtl/pattern_table_sram.sv",
    "build/eco/reservation_limit/src/rtl/demand_frontend.sv",
    "build/eco/reservation_limit/src/rtl/job_distributor.sv",
    "build/eco/reservation_limit/src/rtl/bank_group_queue.sv",
    "build/eco/reservation_limit/src/rtl/check_scheduler.sv",
    "build/eco/reservation_limit/src/rtl/scoreboard.sv",
    "build/eco/reservation_limit/src/rtl/delta_prefetcher.sv",
    "build/eco/reservation_limit/src/rtl/inflight_filter.sv",
    "build/eco/reservation_limit/src/rtl/ring_node.sv",
    "build/eco/reservation_limit/src/rtl/register_file.sv",
    "build/eco/reservation_limit/src/rtl/control_ring.sv",
    "build/eco/reservation_limit/src/rtl/mbist_controller.sv",
    "build/eco/reservation_limit/src/rtl/integrity_scheduler.sv",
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
    "files": ["build/eco/reservation_limit/src/tb/integrity_scheduler_tb_pkg.sv", "build/eco/reservation_limit/src/tb/integrity_scheduler_tb.sv"],
    "inc": [],
    "data": ["build/eco/reservation_limit/src/tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=latency",
      "+test=reservations +seed=3",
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
  "model": "build/eco/reservation_limit/src/model/",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_check_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
