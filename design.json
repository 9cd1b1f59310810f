{
  "top": "seim_asr",
  "files": [
    "rtl/asr_pkg.sv",
    "rtl/asr_clock_gate.sv",
    "rtl/asr_sync.sv",
    "rtl/asr_reset_sync.sv",
    "rtl/asr_sram_way.sv",
    "rtl/asr_sram_ctx.sv",
    "rtl/asr_sram_payload.sv",
    "rtl/asr_lane.sv",
    "rtl/asr_req_xbar.sv",
    "rtl/asr_bank.sv",
    "rtl/asr_rsp_xbar.sv",
    "rtl/asr_tracker.sv",
    "rtl/asr_fetch_link.sv",
    "rtl/asr_fill_link.sv",
    "rtl/asr_cmd_unit.sv",
    "rtl/asr_cmd_cdc.sv",
    "rtl/seim_asr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "cmd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cmd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asr_tb",
    "files": [
      "tb/asr_tb_pkg.sv",
      "tb/asr_tb_tests.sv",
      "tb/asr_tb_driver.sv",
      "tb/asr_tb_sink.sv",
      "tb/asr_tb_fabric.sv",
      "tb/asr_tb_command.sv",
      "tb/asr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak,install_clear",
      "+test=latency,output_slot,stalled_lane",
      "+test=miss,fill_refetch",
      "+test=invalidate,queued_fetch,pending_retries",
      "+test=ecc,retry_window,window_parked",
      "+test=context",
      "+test=pressure,full_tracker",
      "+test=core_reset,reset_replay",
      "+test=cmd_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/asr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/seim_asr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_resolutions_per_cycle",
    "claimed": 2.4
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GB3 RISC-V: Processor Architecture and Optimizations, section 5.3.2"
    ]
  }
}
