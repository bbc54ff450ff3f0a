{
  "top": "efe_partition",
  "files": [
    "rtl/efe_partition.v",
    "rtl/efe_bist.v",
    "rtl/efe_clock_gate.v",
    "rtl/efe_decoder.v",
    "rtl/efe_noise.v",
    "rtl/efe_ram_64x256.v",
    "rtl/efe_rf_128x64.v",
    "rtl/efe_dec_bit_errors.v",
    "rtl/efe_dec_check_node.v",
    "rtl/efe_dec_frames.v",
    "rtl/efe_dec_posterior.v",
    "rtl/efe_dec_sequencer.v",
    "rtl/efe_dec_syndrome.v",
    "rtl/efe_noise_llr.v",
    "rtl/efe_noise_log.v",
    "rtl/efe_noise_pack.v",
    "rtl/efe_noise_sine.v",
    "rtl/efe_noise_sqrt.v",
    "rtl/efe_taus88.v",
    "rtl/efe_dec_noise_buffer.v",
    "rtl/efe_dec_shifter.v",
    "rtl/efe_dec_shift_rom.v",
    "rtl/efe_dec_rotator.v",
    "rtl/efe_noise_ln_table.v",
    "rtl/efe_noise_log_scale_table.v",
    "rtl/efe_noise_sine_table.v",
    "rtl/efe_noise_sqrt_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "efe_tb",
    "files": [
      "rtl/efe_top.v",
      "rtl/efe_axil_slave.v",
      "rtl/efe_bist_seq.v",
      "rtl/efe_clock_gen.v",
      "rtl/efe_collector.v",
      "rtl/efe_top_command.v",
      "rtl/efe_clock_mux.v",
      "rtl/efe_reset_sync.v",
      "rtl/efe_col_arbiter.v",
      "rtl/efe_col_counter.v",
      "rtl/efe_col_histogram.v",
      "rtl/efe_col_stamp_queue.v",
      "rtl/efe_error_log.v",
      "rtl/efe_stream_out.v",
      "rtl/efe_col_increment.v",
      "rtl/efe_col_older.v",
      "rtl/efe_col_less.v",
      "tb/efe_tb_pkg.sv",
      "tb/efe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.gen_partition[0].u_partition",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=idle",
      "+test=regs",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=backpressure",
      "+test=start",
      "+test=floor",
      "+test=bist",
      "+test=bist +sram_fault=sa1 +sram_fault_at=gen_partition[5] +sram_fault_at2=u_ram_b1e +sram_fault_addr=37 +sram_fault_bit=200 +bist_part=5 +bist_macro=3",
      "+test=bist +sram_fault=bridge +sram_fault_at=u_rf_min +sram_fault_bit=10 +bist_macro=7 +bist_every +bist_bridge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/run.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/efe_partition_func.sdc",
      "constraints/efe_partition_shift.sdc",
      "constraints/efe_partition_bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
