{
  "top": "nemesia_ecap",
  "files": [
    "rtl/ecap_sram_512x32.v",
    "rtl/ecap_clock_gate.v",
    "rtl/ecap_sync.v",
    "rtl/ecap_reset_sync.v",
    "rtl/ecap_sample_in.v",
    "rtl/ecap_delay_line.v",
    "rtl/ecap_window.v",
    "rtl/ecap_gate.v",
    "rtl/ecap_packer.v",
    "rtl/ecap_channel.v",
    "rtl/ecap_timebase.v",
    "rtl/ecap_trigger_rx.v",
    "rtl/ecap_commit.v",
    "rtl/ecap_record_buffer.v",
    "rtl/ecap_link_out.v",
    "rtl/ecap_ahb_regs.v",
    "rtl/ecap_cfg_cdc.v",
    "rtl/nemesia_ecap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nemesia_ecap_tb",
    "files": [
      "model/ecap_model.sv",
      "tb/nemesia_ecap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=resets",
      "+test=triggers",
      "+test=random +seed=1",
      "+test=depth",
      "+test=sync",
      "+test=late",
      "+test=overlap",
      "+test=backpressure +seed=1",
      "+test=envelope",
      "+test=ahb",
      "+test=reset_cdc +seed=1",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ecap_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/nemesia_ecap/setup.tcl",
    "sdc": [
      "constraints/nemesia_ecap.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_open_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
