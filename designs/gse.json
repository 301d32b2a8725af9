{
  "top": "gse",
  "files": [
    "rtl/gse_pkg.sv",
    "rtl/common/gse_clock_gate.sv",
    "rtl/common/gse_regfile_32x46.sv",
    "rtl/common/gse_regfile_64x64.sv",
    "rtl/common/gse_sram_256x64.sv",
    "rtl/common/gse_sync.sv",
    "rtl/slice/gse_accumulate.sv",
    "rtl/slice/gse_accumulate_add.sv",
    "rtl/slice/gse_accumulate_lane.sv",
    "rtl/slice/gse_bilinear_sampler.sv",
    "rtl/slice/gse_bist_collar.sv",
    "rtl/slice/gse_drain.sv",
    "rtl/slice/gse_flow_decode.sv",
    "rtl/slice/gse_mask_blend.sv",
    "rtl/slice/gse_slice.sv",
    "rtl/slice/gse_slice_input.sv",
    "rtl/slice/gse_splat_weight.sv",
    "rtl/top/gse.sv",
    "rtl/top/gse_carry_save.sv",
    "rtl/top/gse_drain_spine.sv",
    "rtl/top/gse_egress.sv",
    "rtl/top/gse_handshake_receive.sv",
    "rtl/top/gse_handshake_send.sv",
    "rtl/top/gse_ingress.sv",
    "rtl/top/gse_mbist_ctrl.sv",
    "rtl/top/gse_norm_pixel.sv",
    "rtl/top/gse_normalizer.sv",
    "rtl/top/gse_prefix_add.sv",
    "rtl/top/gse_reciprocal.sv",
    "rtl/top/gse_reset_sync.sv",
    "rtl/top/gse_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gse_tb",
    "files": [
      "model/gse_model_pkg.sv",
      "tb/gse_tb_pkg.sv",
      "tb/gse_ring_master.sv",
      "tb/gse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=sample_sustained",
      "+test=splat_six",
      "+test=same_entry",
      "+test=backpressure",
      "+test=frame_select",
      "+test=resets",
      "+test=malformed",
      "+test=config",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=g_slice[0].u_slice.u_sb2,g_slice[2].u_slice.u_ab2,g_slice[3].u_slice.u_ab1,g_slice[5].u_slice.u_nb3",
      "+test=mixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gse_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "gse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gse/config.mk",
    "sdc": [
      "constraints/gse/flow.sdc"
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
