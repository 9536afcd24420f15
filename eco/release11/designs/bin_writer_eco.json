{
  "top": "bin_writer",
  "files": [
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/clock_mux.sv",
    "build/eco/rtl/common/reset_sync.sv",
    "build/eco/rtl/slice/bin_lane.sv",
    "build/eco/rtl/slice/bin_slice.sv",
    "build/eco/rtl/slice/bin_state_ram.sv",
    "build/eco/rtl/slice/bin_walker.sv",
    "build/eco/rtl/slice/free_list.sv",
    "build/eco/rtl/slice/group_drain.sv",
    "build/eco/rtl/slice/group_ram.sv",
    "build/eco/rtl/slice/prim_queue.sv",
    "build/eco/rtl/slice/slice_bist.sv",
    "build/eco/rtl/top/bin_writer.sv",
    "build/eco/rtl/top/bist_ctrl.sv",
    "build/eco/rtl/top/chunk_alloc.sv",
    "build/eco/rtl/top/ctl_regs.sv",
    "build/eco/rtl/top/drain_collect.sv",
    "build/eco/rtl/top/frame_ctrl.sv",
    "build/eco/rtl/top/prim_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_ctl",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "clk_test",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bin_writer_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/bin_writer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=forward",
      "+test=span",
      "+test=chunks",
      "+test=heap",
      "+test=frames",
      "+test=resets",
      "+test=bist +bist_stuck=bin_writer_tb.dut.u_slice3.u_lane2.u_group_ram.u_macro +bist_bit=30",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bin_model.py",
  "macros": [
    {
      "name": "bin_slice"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "rtl/models/fakeregfile_32x46.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/models/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bin_writer/func.sdc",
      "constraints/bin_writer/shift.sdc",
      "constraints/bin_writer/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
