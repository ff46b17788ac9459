{
  "top": "ttc_root",
  "files": [
    "rtl/common/ttc_pkg.sv",
    "rtl/root/ttc_root_pkg.sv",
    "rtl/common/ttc_clock_gate.sv",
    "rtl/common/ttc_reset_sync.sv",
    "rtl/common/ttc_secded_correct.sv",
    "rtl/common/ttc_secded_encode.sv",
    "rtl/common/ttc_secded_syndrome.sv",
    "rtl/common/ttc_sram_64x21.sv",
    "rtl/common/ttc_sram_64x256.sv",
    "rtl/common/ttc_sync.sv",
    "rtl/root/ttc_root.sv",
    "rtl/root/ttc_root_fifo.sv",
    "rtl/root/ttc_root_fill.sv",
    "rtl/root/ttc_root_history.sv",
    "rtl/root/ttc_root_macros.sv",
    "rtl/root/ttc_root_miss.sv",
    "rtl/root/ttc_root_write_buffer.sv",
    "rtl/root/ttc_root_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ttc_tb",
    "files": [
      "rtl/bank/ttc_bank_pkg.sv",
      "rtl/common/ttc_sram_64x28.sv",
      "rtl/bank/ttc_bank.sv",
      "rtl/bank/ttc_bank_clear_queue.sv",
      "rtl/bank/ttc_bank_dram_request.sv",
      "rtl/bank/ttc_bank_ecc_events.sv",
      "rtl/bank/ttc_bank_fill_buffers.sv",
      "rtl/bank/ttc_bank_input_queue.sv",
      "rtl/bank/ttc_bank_miss_table.sv",
      "rtl/bank/ttc_bank_storage.sv",
      "rtl/bank/ttc_bank_write_buffer.sv",
      "rtl/bank/ttc_bank_writeback.sv",
      "rtl/top/ttc.sv",
      "rtl/top/ttc_crossbar.sv",
      "rtl/top/ttc_dram_port.sv",
      "rtl/top/ttc_ecc_counter.sv",
      "rtl/top/ttc_feedthrough.sv",
      "rtl/top/ttc_ingress.sv",
      "rtl/top/ttc_register_port.sv",
      "rtl/top/ttc_reset.sv",
      "rtl/top/ttc_wb_station.sv",
      "sim/fakeram7_64x256.sv",
      "sim/fakeram7_64x28.sv",
      "sim/fakeram7_64x21.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
      "tb/ttc_tb_pkg.sv",
      "model/ttc_ref_pkg.sv",
      "tb/ttc_tb.sv",
      "tb/ttc_tb_dram.sv",
      "tb/ttc_tb_feedthrough.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=dram_image +seed=2",
      "+test=random +seed=1",
      "+test=clears",
      "+test=conflict",
      "+test=fills",
      "+test=ecc",
      "+test=csr",
      "+test=enable",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both"
    ],
    "instance": "dut.u_root"
  },
  "spec": "doc/specification.rst",
  "model": "model/ttc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ttc_root/config.mk",
    "sdc": [
      "constraints/ttc_root.func.sdc"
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
