{
  "top": "aulla_ccs",
  "files": [
    "build/trial/src/rtl/ccs_allocator.v",
    "build/trial/src/rtl/ccs_apb.v",
    "build/trial/src/rtl/ccs_chunk_table.v",
    "build/trial/src/rtl/ccs_clock_gate.v",
    "build/trial/src/rtl/ccs_completion.v",
    "build/trial/src/rtl/ccs_config.v",
    "build/trial/src/rtl/ccs_credits.v",
    "build/trial/src/rtl/ccs_intake.v",
    "build/trial/src/rtl/ccs_ready_window.v",
    "build/trial/src/rtl/ccs_request.v",
    "build/trial/src/rtl/ccs_request_queue.v",
    "build/trial/src/rtl/ccs_reset_sync.v",
    "build/trial/src/rtl/ccs_rf_128x64.v",
    "build/trial/src/rtl/ccs_rf_64x64.v",
    "build/trial/src/rtl/ccs_rx_port.v",
    "build/trial/src/rtl/ccs_slot_pool.v",
    "build/trial/src/rtl/ccs_sram_256x128.v",
    "build/trial/src/rtl/ccs_sram_64x28.v",
    "build/trial/src/rtl/ccs_stage_buffer.v",
    "build/trial/src/rtl/ccs_step_table.v",
    "build/trial/src/rtl/ccs_sync.v",
    "build/trial/src/rtl/ccs_tx_port.v",
    "build/trial/src/rtl/aulla_ccs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.3,
      "target_ns": 1.3
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccs_tb",
    "files": [
      "build/trial/src/tb/ccs_model_pkg.sv",
      "build/trial/src/tb/ccs_bench_pkg.sv",
      "build/trial/src/tb/ccs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=answers +seed=3",
      "+test=small +seed=4",
      "+test=latency +seed=5",
      "+test=core_reset +seed=6 +random_start +verilator+rand+reset+2 +verilator+seed+6",
      "+test=apb_reset +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=barrier +seed=9",
      "+test=fault +seed=10",
      "+test=reject +seed=11",
      "+test=reserve +seed=12"
    ]
  },
  "spec": "build/trial/src/doc/interface.rst",
  "model": "build/trial/src/tb/ccs_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/aulla_ccs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}