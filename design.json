{
  "top": "kigoma",
  "files": [
    "rtl/kigoma_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/queue_ram.sv",
    "rtl/reorder_ram.sv",
    "rtl/config_registers.sv",
    "rtl/ingress_port.sv",
    "rtl/command_crossbar.sv",
    "rtl/command_queue.sv",
    "rtl/window.sv",
    "rtl/age_matrix.sv",
    "rtl/bank_state.sv",
    "rtl/refresh_timer.sv",
    "rtl/channel_scheduler.sv",
    "rtl/completion_unit.sv",
    "rtl/kigoma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kigoma_tb",
    "files": [
      "tb/kigoma_bench_pkg.sv",
      "tb/noc_sender.sv",
      "tb/noc_receiver.sv",
      "tb/channel_controller.sv",
      "tb/kigoma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random",
      "+test=config",
      "+test=reset",
      "+test=credits",
      "+test=queue",
      "+test=bank",
      "+test=completion",
      "+test=hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kigoma_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/clocks.sdc",
      "constraints/io.sdc",
      "constraints/scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
