{
  "top": "plover_spw",
  "files": [
    "rtl/spw_clock_gate.v",
    "rtl/spw_sync.v",
    "rtl/spw_reset_sync.v",
    "rtl/spw_sram_256x64.v",
    "rtl/spw_sram_256x128.v",
    "rtl/spw_rf_128x64.v",
    "rtl/spw_clk_ctrl.v",
    "rtl/spw_col_in.v",
    "rtl/spw_transpose_read.v",
    "rtl/spw_transpose_stage.v",
    "rtl/spw_transpose.v",
    "rtl/spw_row_asm.v",
    "rtl/spw_lz_compare.v",
    "rtl/spw_lz_extend.v",
    "rtl/spw_lz_select.v",
    "rtl/spw_lz.v",
    "rtl/spw_pack_emit.v",
    "rtl/spw_pack_intake.v",
    "rtl/spw_pack_litbuf.v",
    "rtl/spw_pack_seqq.v",
    "rtl/spw_pack.v",
    "rtl/spw_axi_wr_beats.v",
    "rtl/spw_axi_wr.v",
    "rtl/spw_regs.v",
    "rtl/spw_ring_node.v",
    "rtl/spw_mbist.v",
    "rtl/plover_spw.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cold_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plover_spw_tb",
    "files": [
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/spw_tb_axi_slave.sv",
      "tb/spw_tb_axi_monitor.sv",
      "tb/spw_tb_col_driver.sv",
      "tb/spw_tb_ring_master.sv",
      "tb/spw_tb_page_checker.sv",
      "tb/plover_spw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle +gate_watch",
      "+test=quarter",
      "+test=random",
      "+test=limits",
      "+test=pages",
      "+test=core_reset",
      "+test=cold_reset",
      "+test=ring_reset",
      "+test=mbist +mem_fault=u_bank0 +mem_fault_from_ns=20000",
      "+test=errors",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/spw_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func/clocks.sdc",
      "constraints/func/modes.sdc",
      "constraints/func/drive.sdc",
      "constraints/func/column.sdc",
      "constraints/func/axi.sdc",
      "constraints/func/ring.sdc",
      "constraints/func/scan.sdc",
      "constraints/func/resets.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
