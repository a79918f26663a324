{
  "top": "psf_tile",
  "files": [
    "rtl/psf_clock_gate.sv",
    "rtl/psf_mul_lane.sv",
    "rtl/psf_kernel_row.sv",
    "rtl/psf_acc_rf.sv",
    "rtl/psf_tile.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "psf_tb",
    "files": [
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
      "rtl/psf_top.sv",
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
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=single_drops +seed=3",
      "+test=zones +seed=4",
      "+test=errors +seed=5",
      "+test=axi +seed=6",
      "+test=lone_plane +seed=7",
      "+test=core_reset +seed=8",
      "+test=cfg_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=rewrite +seed=11",
      "+test=vectors +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/psf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/psf_tile.mk",
    "sdc": [
      "constraints/psf_tile.func.sdc"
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
