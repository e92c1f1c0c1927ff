{
  "top": "quelea_chip",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_512x64.sv",
    "rtl/bank.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/well_dispatch.sv",
    "rtl/lane.sv",
    "rtl/event_queue.sv",
    "rtl/lifetime_table.sv",
    "rtl/divider_stage.sv",
    "rtl/classifier.sv",
    "rtl/event_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/quelea_core.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/quelea_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "rx_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sclk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "quelea_tb",
    "files": ["tb/quelea_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=background_step",
      "+test=framing",
      "+test=enable",
      "+test=registers",
      "+test=overflow",
      "+test=reset_core",
      "+test=reset_datapath",
      "+test=reset_all",
      "+test=random",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/quelea_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_rate_kfps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
