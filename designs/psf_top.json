{
  "top": "psf_top",
  "files": [
    "rtl/psf_clock_gate.sv",
    "rtl/psf_mul_lane.sv",
    "rtl/psf_kernel_row.sv",
    "rtl/psf_acc_rf.sv",
    "rtl/psf_tile.sv",
    "rtl/psf_advance.sv",
    "rtl/psf_axi_slave.sv",
    "rtl/psf_broadcast.sv",
    "rtl/psf_clock_divider.sv",
    "rtl/psf_clock_reset.sv",
    "rtl/psf_control.sv",
    "rtl/psf_ctrl_regs.sv",
    "rtl/psf_engine_column.sv",
    "rtl/psf_issue.sv",
    "rtl/psf_kernel_loader.sv",
    "rtl/psf_kernel_window.sv",
    "rtl/psf_line_buffer.sv",
    "rtl/psf_output.sv",
    "rtl/psf_region_input.sv",
    "rtl/psf_region_unpack.sv",
    "rtl/psf_reset_sync.sv",
    "rtl/psf_sram_256x128.sv",
    "rtl/psf_sram_256x256.sv",
    "rtl/psf_status.sv",
    "rtl/psf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psf_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/psf_tb_pkg.sv",
      "tb/psf_tb_axi.sv",
      "tb/psf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=single_drops,enable_behind_plane,enable_during_padding +seed=3",
      "+test=zones,zone_behind_plane,zone_during_padding +seed=4",
      "+test=errors +seed=5",
      "+test=axi,axi_order +seed=6",
      "+test=lone_plane +seed=7",
      "+test=core_reset +seed=8",
      "+test=cfg_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=rewrite +seed=11",
      "+test=vectors +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/psf_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_256x256",
      "model": "tb/models/fakeram7_256x256.sv"
    },
    {
      "name": "psf_tile",
      "model": "rtl/psf_tile.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psf_top.mk",
    "sdc": [
      "constraints/psf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_plane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
