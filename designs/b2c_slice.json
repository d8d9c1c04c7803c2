{
  "top": "b2c_slice",
  "files": [
    "rtl/common/b2c_cdc_handshake.v",
    "rtl/common/b2c_clock_gate.v",
    "rtl/common/b2c_clock_mux.v",
    "rtl/common/b2c_reset_sync.v",
    "rtl/common/b2c_ring_node.v",
    "rtl/common/b2c_sram_256x256.v",
    "rtl/common/b2c_sram_256x64.v",
    "rtl/common/b2c_sync.v",
    "rtl/slice/b2c_beam_out.v",
    "rtl/slice/b2c_bfp_expand.v",
    "rtl/slice/b2c_cp_insert.v",
    "rtl/slice/b2c_delay_line.v",
    "rtl/slice/b2c_egress_fifo.v",
    "rtl/slice/b2c_ifft.v",
    "rtl/slice/b2c_ifft_corner.v",
    "rtl/slice/b2c_ifft_engine.v",
    "rtl/slice/b2c_ifft_sched.v",
    "rtl/slice/b2c_ingress_fifo.v",
    "rtl/slice/b2c_lane_rx.v",
    "rtl/slice/b2c_radix8.v",
    "rtl/slice/b2c_slice_regs.v",
    "rtl/slice/b2c_twiddle_mult.v",
    "rtl/slice/b2c_twiddle_rom.v",
    "rtl/slice/b2c_weight.v",
    "rtl/slice/b2c_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "lane_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "cpri_clk",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cpri_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "b2c_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/top/b2c_broadcast.v",
      "rtl/top/b2c_core_regs.v",
      "rtl/top/b2c_cpri_timing.v",
      "rtl/top/b2c_deskew.v",
      "rtl/top/b2c_release.v",
      "rtl/top/b2c_reset_stages.v",
      "rtl/top/b2c_slot_timing.v",
      "rtl/top/b2c_symbol_port.v",
      "rtl/top/b2c_weight_bank.v",
      "rtl/top/b2c_top.v",
      "tb/b2c_tb_pkg.sv",
      "tb/b2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=skew_ppm",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=ring"
    ],
    "seconds": 40
  },
  "spec": "doc/plan.rst",
  "model": "model/b2c_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/b2c_slice/settings.tcl",
    "sdc": [
      "constraints/b2c_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
