{
  "top": "durban_cmb",
  "files": [
    "rtl/cmb_sync.sv",
    "rtl/cmb_reset_sync.sv",
    "rtl/cmb_clock_gate.sv",
    "rtl/cmb_clock_mux.sv",
    "rtl/cmb_fclk_mux.sv",
    "rtl/cmb_async_fifo.sv",
    "rtl/cmb_sram_256x256.sv",
    "rtl/cmb_sram_256x32.sv",
    "rtl/cmb_bank.sv",
    "rtl/cmb_tracker_slice.sv",
    "rtl/cmb_merge.sv",
    "rtl/cmb_flush.sv",
    "rtl/cmb_ingress.sv",
    "rtl/cmb_regs.sv",
    "rtl/cmb_cpl.sv",
    "rtl/cmb_axi_sub.sv",
    "rtl/durban_cmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "fclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "durban_cmb_tb",
    "files": [
      "tb/cmb_ref_model.sv",
      "tb/durban_cmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency_gen5",
      "+test=latency_gen4",
      "+test=flush_gen5",
      "+test=flush_gen4",
      "+test=rate_switch",
      "+test=reset_west",
      "+test=reset_east",
      "+test=power_fail",
      "+test=ordering",
      "+test=errors_config",
      "+test=por"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cmb_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gen5.sdc"
    ]
  },
  "goal": {
    "figure": "bench_full_beat_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PCI Express Base Specification, Transaction Layer Specification",
      "NVM Express Base Specification, Controller Memory Buffer and Persistent Memory Region",
      "AMBA AXI Protocol Specification",
      "Cui and Gong, A high-speed storage system of NVMe based on FPGA, Microelectronics and Computer, 2019"
    ]
  }
}
