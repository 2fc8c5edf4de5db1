{
  "top": "dbf_chip",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_bank.sv",
    "rtl/elem_history.sv",
    "rtl/geometry.sv",
    "rtl/dem_store.sv",
    "rtl/angle_store.sv",
    "rtl/weight_store.sv",
    "rtl/combiner_lane.sv",
    "rtl/lane_sum.sv",
    "rtl/tx_serializer.sv",
    "rtl/dbf_core.sv",
    "rtl/dbf_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dbf_chip_tb",
    "files": [
      "tb/dbf_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=phase_a",
      "+test=phase_b",
      "+test=reset_each",
      "+test=reset_sweep",
      "+test=tables",
      "+test=bist",
      "+test=swaps",
      "+test=recenter",
      "+test=bist_fault +sram_fault0=g_slot[1].u_wgt:707:20:0:600000 +sram_fault1=u_dem_a1:700:30:1:600000 +sram_fault2=u_ang_a:200:5:0:600000",
      "+test=miso_enable",
      "+test=scan_en_blocked +plan=bist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}