{
  "top": "duxbury_fec",
  "files": [
    "rtl/trellis_code.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/bit_table_ram.sv",
    "rtl/survivor_ram.sv",
    "rtl/two_port_ram_128x64.sv",
    "rtl/deinterleave_ram.sv",
    "rtl/tone_in.sv",
    "rtl/bit_table.sv",
    "rtl/slicer.sv",
    "rtl/branch_metric.sv",
    "rtl/acs.sv",
    "rtl/trellis_front.sv",
    "rtl/survivor.sv",
    "rtl/traceback.sv",
    "rtl/received_buffer.sv",
    "rtl/reslicer.sv",
    "rtl/bit_packer.sv",
    "rtl/trellis_back.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/deinterleaver.sv",
    "rtl/gf_multiplier.sv",
    "rtl/rs_syndrome.sv",
    "rtl/kes_element.sv",
    "rtl/rs_kes.sv",
    "rtl/rs_chien_forney.sv",
    "rtl/rs_decoder.sv",
    "rtl/out_fifo.sv",
    "rtl/axis_out.sv",
    "rtl/apb_slave.sv",
    "build/eco1/rtl/config_regs.sv",
    "rtl/vec_pipe.sv",
    "rtl/duxbury_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_vec",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_pkt",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duxbury_fec_tb",
    "files": [
      "build/eco1/tb/duxbury_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=random_symbols",
      "+test=constellations",
      "+test=reset_core",
      "+test=reset_pkt",
      "+test=apb_collisions",
      "+test=rs_errors",
      "+test=backpressure",
      "+test=sustained_load",
      "+test=close_metrics",
      "+test=one_data_byte",
      "+test=hold_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/duxbury_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE 802.16 physical layer chapter, sections 3.1.2.3.2 and 3.2.2.1",
      "ITU-T VDSL2 recommendation, trellis code and interleaver",
      "ITU-T G.9701, clause 10.2.1 (the VDSL2 symbol encoder restated), as printed in 5G Basics - Core Network Aspects (2017)"
    ]
  }
}
