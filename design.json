{
  "top": "tsr_top",
  "files": [
    "rtl/tsr_pkg.sv",
    "rtl/tsr_tracker_pkg.sv",
    "rtl/tsr_ahb_slave.sv",
    "rtl/tsr_bank.sv",
    "rtl/tsr_bank_buffer.sv",
    "rtl/tsr_bank_input.sv",
    "rtl/tsr_bank_nco.sv",
    "rtl/tsr_bank_peak.sv",
    "rtl/tsr_bank_registers.sv",
    "rtl/tsr_bank_requantizer.sv",
    "rtl/tsr_bank_result.sv",
    "rtl/tsr_bank_rotator.sv",
    "rtl/tsr_bank_sequencer.sv",
    "rtl/tsr_bank_sine.sv",
    "rtl/tsr_broadcast.sv",
    "rtl/tsr_clock_gate.sv",
    "rtl/tsr_clock_mux.sv",
    "rtl/tsr_config_sequencer.sv",
    "rtl/tsr_control.sv",
    "rtl/tsr_crossing_side.sv",
    "rtl/tsr_fft.sv",
    "rtl/tsr_fft_butterfly.sv",
    "rtl/tsr_fft_memory_stage.sv",
    "rtl/tsr_fft_rotator.sv",
    "rtl/tsr_fft_stage.sv",
    "rtl/tsr_fft_twiddle.sv",
    "rtl/tsr_merge.sv",
    "rtl/tsr_merge_sorter.sv",
    "rtl/tsr_recorder_link.sv",
    "rtl/tsr_recorder_mem.sv",
    "rtl/tsr_recorder_write.sv",
    "rtl/tsr_register_port.sv",
    "rtl/tsr_registers_dsp.sv",
    "rtl/tsr_registers_fe.sv",
    "rtl/tsr_registers_hclk.sv",
    "rtl/tsr_registers_rp.sv",
    "rtl/tsr_replay.sv",
    "rtl/tsr_report.sv",
    "rtl/tsr_reset_control.sv",
    "rtl/tsr_reset_sync.sv",
    "rtl/tsr_sample_fifo.sv",
    "rtl/tsr_sample_input.sv",
    "rtl/tsr_sram_2p.sv",
    "rtl/tsr_sync.sv",
    "rtl/tsr_top.sv",
    "rtl/tsr_tracker.sv",
    "rtl/tsr_tracker_control.sv",
    "rtl/tsr_tracker_datapath.sv",
    "rtl/tsr_tracker_microcode.sv",
    "rtl/tsr_tracker_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_fe",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_rp",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsr_tb",
    "files": [
      "tb/tsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=recorder",
      "+test=report",
      "+test=config",
      "+test=shift",
      "+test=count",
      "+test=clip",
      "+test=fade",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsr_model.py",
  "macros": [
    "tsr_bank",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tsr_top/config.mk",
    "sdc": [
      "constraints/tsr_top.func.sdc"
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
