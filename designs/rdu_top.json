{
  "top": "rdu_top",
  "files": [
    "rtl/rdu_pkg.sv",
    "rtl/rdu_clock_gate.sv",
    "rtl/rdu_sync.sv",
    "rtl/rdu_reset_sync.sv",
    "rtl/rdu_element.sv",
    "rtl/rdu_tile.sv",
    "rtl/rdu_plane_ram.sv",
    "rtl/rdu_plane_store.sv",
    "rtl/rdu_slot_state.sv",
    "rtl/rdu_slot_ctrl.sv",
    "rtl/rdu_plane_read.sv",
    "rtl/rdu_skew.sv",
    "rtl/rdu_flag_align.sv",
    "rtl/rdu_plane_writer.sv",
    "rtl/rdu_ahb_regs.sv",
    "rtl/rdu_fabric.sv",
    "rtl/rdu_reset_tree.sv",
    "rtl/rdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdu_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "model/rdu_model.sv",
      "tb/rdu_tb_pkg.sv",
      "tb/rdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=commands",
      "+test=stream",
      "+test=ahb",
      "+test=compute_reset",
      "+test=fabric_reset",
      "+test=clear_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rdu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "rdu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_element_updates_per_cycle",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
