{
  "top": "esino_iommu",
  "files": [
    "rtl/esino_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_analog.sv",
    "rtl/pad_supply.sv",
    "rtl/scan_out_mux.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_syndrome.sv",
    "rtl/secded_correct.sv",
    "rtl/sram_256.sv",
    "rtl/cdc_fifo.sv",
    "rtl/mbist.sv",
    "rtl/group_table.sv",
    "rtl/pvc.sv",
    "rtl/iotlb.sv",
    "rtl/lookup_pipe.sv",
    "rtl/miss_engine.sv",
    "rtl/scrubber.sv",
    "rtl/core_regs.sv",
    "rtl/iommu_core.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/spi_target.sv",
    "rtl/reg_bridge.sv",
    "rtl/esino_iommu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",    "period_ns": 7.142, "target_ns": 7.142},
    {"port": "link_in_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "esino_tb",
    "files": [
      "tb/fault_pkg.sv",
      "tb/ref_model.sv",
      "tb/controller.sv",
      "tb/esino_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=hit_bound",
      "+test=joins",
      "+test=flush",
      "+test=fill_ecc",
      "+test=array_ecc",
      "+test=spi",
      "+test=core_reset",
      "+test=link_reset",
      "+test=mbist",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_link_cycles_per_request", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
