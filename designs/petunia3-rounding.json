{
  "top": "petunia",
  "files": [
    "build/rounding-src/rtl/cell_icg.v",
    "build/rounding-src/rtl/cell_clkmux.v",
    "build/rounding-src/rtl/cell_sync.v",
    "build/rounding-src/rtl/sram_1p_256x32.v",
    "build/rounding-src/rtl/sram_1p_512x64.v",
    "build/rounding-src/rtl/sram_1p_512x32.v",
    "build/rounding-src/rtl/sram_2p_256x32.v",
    "build/rounding-src/rtl/clk_rst.v",
    "build/rounding-src/rtl/conv_adc.v",
    "build/rounding-src/rtl/conv_dac.v",
    "build/rounding-src/rtl/lane.v",
    "build/rounding-src/rtl/xform.v",
    "build/rounding-src/rtl/spec.v",
    "build/rounding-src/rtl/lgm.v",
    "build/rounding-src/rtl/seq.v",
    "build/rounding-src/rtl/mbist.v",
    "build/rounding-src/rtl/spi_regs.v",
    "build/rounding-src/rtl/petunia_core.v",
    "build/rounding-src/rtl/petunia.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 109.409,
      "target_ns": 109.409
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "petunia_tb",
    "files": [
      "build/rounding-src/tb/sram_fault_pkg.sv",
      "build/rounding-src/tb/petunia_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/rounding/cases/*",
      "eco/rounding/cases/lanes3/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reflector +seed=2",
      "+test=startup +seed=3",
      "+test=stall +seed=4",
      "+test=spi_reset +seed=5",
      "+test=resets +seed=6",
      "+test=spi +seed=7",
      "+test=guard +seed=8",
      "+test=bist +seed=9",
      "+test=dcgain +seed=11",
      "+test=mute +seed=12",
      "+test=resets +seed=16"
    ],
    "defines": [
      "PETUNIA_LANES=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/petunia_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 13
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "PETUNIA_LANES=3"
  ]
}
