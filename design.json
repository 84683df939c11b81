{
  "top": "iru_chip",
  "files": [
    "rtl/iru_pkg.sv",
    "rtl/iru_sync.sv",
    "rtl/iru_reset_sync.sv",
    "rtl/iru_clock_gate.sv",
    "rtl/iru_clock_mux.sv",
    "rtl/iru_clock_delay.sv",
    "rtl/iru_fifo_ram.sv",
    "rtl/iru_async_fifo.sv",
    "rtl/iru_rx_port.sv",
    "rtl/iru_tx_port.sv",
    "rtl/iru_decode_mode_code.sv",
    "rtl/iru_decode_run_code.sv",
    "rtl/iru_decode_reference.sv",
    "rtl/iru_decoder.sv",
    "rtl/iru_expander.sv",
    "rtl/iru_bank.sv",
    "rtl/iru_store_request.sv",
    "rtl/iru_store_ctrl.sv",
    "rtl/iru_write_xbar.sv",
    "rtl/iru_read_xbar.sv",
    "rtl/iru_store.sv",
    "rtl/iru_encode_runs.sv",
    "rtl/iru_encode_codes.sv",
    "rtl/iru_encode_modes.sv",
    "rtl/iru_encode_packer.sv",
    "rtl/iru_encode_staging.sv",
    "rtl/iru_encoder.sv",
    "rtl/iru_spi_slave.sv",
    "rtl/iru_record_queue.sv",
    "rtl/iru_record_pop.sv",
    "rtl/iru_max_overhead.sv",
    "rtl/iru_regs.sv",
    "rtl/iru_core.sv",
    "rtl/iru_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "rx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iru_chip_tb",
    "files": [
      "tb/iru_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=changes",
      "+test=malformed",
      "+test=search",
      "+test=rx_stop",
      "+test=tx_stop",
      "+test=reset_mid",
      "+test=registers",
      "+test=records",
      "+test=idle",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stream.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iru_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
