{
  "top": "iecc",
  "files": [
    "rtl/bch_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/axi_slave.sv",
    "rtl/berlekamp_massey.sv",
    "rtl/check_buffer.sv",
    "rtl/chien.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/decoder.sv",
    "rtl/dfi_port.sv",
    "rtl/dfi_sequencer.sv",
    "rtl/encoder.sv",
    "rtl/error_log.sv",
    "rtl/partial_write.sv",
    "rtl/read_buffer.sv",
    "rtl/register_bank.sv",
    "rtl/request_queue.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/syndrome.sv",
    "rtl/write_buffer.sv",
    "rtl/iecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "aclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "arst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iecc_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/iecc_bench_pkg.sv",
      "tb/scoreboard.sv",
      "tb/sdram_model.sv",
      "tb/axi_master.sv",
      "tb/axi_checker.sv",
      "tb/ring_master.sv",
      "tb/iecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=partial",
      "+test=order",
      "+test=reset_m",
      "+test=reset_a",
      "+test=reset_all",
      "+test=ring",
      "+test=modes",
      "+test=reset_m +seed=2 +phy_latency=4",
      "+test=reset_a +seed=2 +phy_latency=1",
      "+test=reset_all +seed=2 +phy_latency=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bch.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/constraints/iecc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_cycles_per_8_words",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}