{
  "top": "dcs",
  "files": [
    "rtl/dcs_pkg.sv",
    "rtl/dcs_sync.sv",
    "rtl/dcs_clock_gate.sv",
    "rtl/dcs_sram_64x256.sv",
    "rtl/dcs_sram_256x32.sv",
    "rtl/dcs_regfile_64x64.sv",
    "rtl/dcs_slice_mbist.sv",
    "rtl/dcs_decode.sv",
    "rtl/dcs_return_buffer.sv",
    "rtl/dcs_write_encoder.sv",
    "rtl/dcs_write_buffer.sv",
    "rtl/dcs_request.sv",
    "rtl/dcs_tracker.sv",
    "rtl/dcs_slice.sv",
    "rtl/dcs_codec.sv",
    "rtl/dcs_codec_link.sv",
    "rtl/dcs_config.sv",
    "rtl/dcs_tap.sv",
    "rtl/dcs_mbist.sv",
    "rtl/dcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tap_tck",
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
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcs_tb",
    "files": [
      "model/dcs_ref.sv",
      "tb/dcs_tb_slice.sv",
      "tb/dcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=config,basic,request_rate,read_stream,codec_count +limit_cycles=90000",
      "+test=collide,collide_entries,late_fill,fallback,lookup_lines",
      "+test=buffer_full,stalls,stall_latency",
      "+test=map,double,lost_dirty,poison_owner",
      "+test=cut_m3,cut_m4,cut_m5,cut_m5d,reset,reset_edges",
      "+test=mbist +macro_init=ones",
      "+test=workload",
      "+test=mbist_fault +macro_fault=u_slice_5.",
      "+test=power_up +macro_init=random",
      "+test=mbist_clear,buffer_wrap,write_order",
      "+test=held_write,cut_fallback,reset_victim,reset_poison,reset_convert",
      "+test=mbist_refused_fail +macro_fault=u_slice_5. +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcs_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "dcs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcs/config.mk",
    "sdc": [
      "constraints/dcs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
