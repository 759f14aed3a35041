{
  "top": "xbar_top",
  "files": ["build/drop/src/rtl/xbar_pkg.sv", "build/drop/src/rtl/xbar_bank_scheduler.sv", "build/drop/src/rtl/xbar_clock_gate.sv", "build/drop/src/rtl/xbar_clock_mux.sv", "build/drop/src/rtl/xbar_config_decoder.sv", "build/drop/src/rtl/xbar_count_engine.sv", "build/drop/src/rtl/xbar_egress_arbiter.sv", "build/drop/src/rtl/xbar_egress_port.sv", "build/drop/src/rtl/xbar_free_map.sv", "build/drop/src/rtl/xbar_ingress_port.sv", "build/drop/src/rtl/xbar_pointer_bank.sv", "build/drop/src/rtl/xbar_queue.sv", "build/drop/src/rtl/xbar_queue_config.sv", "build/drop/src/rtl/xbar_queue_fifo.sv", "build/drop/src/rtl/xbar_queue_leaf.sv", "build/drop/src/rtl/xbar_queue_node.sv", "build/drop/src/rtl/xbar_queue_root.sv", "build/drop/src/rtl/xbar_regfile_64x64.sv", "build/drop/src/rtl/xbar_reset_pipe.sv", "build/drop/src/rtl/xbar_sched_free_rows.sv", "build/drop/src/rtl/xbar_sched_read.sv", "build/drop/src/rtl/xbar_sched_rr.sv", "build/drop/src/rtl/xbar_sched_write.sv", "build/drop/src/rtl/xbar_slice.sv", "build/drop/src/rtl/xbar_slice_egress.sv", "build/drop/src/rtl/xbar_slice_ingress.sv", "build/drop/src/rtl/xbar_sram_256x128.sv", "build/drop/src/rtl/xbar_sram_256x64.sv", "build/drop/src/rtl/xbar_top.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "xbar_tb", "files": ["build/drop/src/model/xbar_model.sv", "build/drop/src/tb/xbar_tb.sv"], "inc": [], "data": [], "seconds": 15, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload",
                         "+test=latency",
                         "+test=one_bank",
                         "+test=multicast,drop_multicast",
                         "+test=stalls,drop_burst",
                         "+test=full,drop_r8",
                         "+test=discard",
                         "+test=config,drop_threshold",
                         "+test=reset,drop_reset",
                         "+test=random,drop_random +seed=1",
                         "+test=random,drop_random +seed=2",
                         "+test=scan"]},
  "spec": "doc/interface.rst",
  "model": "build/drop/src/model/xbar_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "xbar_slice", "xbar_queue"],
  "platform": "asap7",
  "flow": {"config": "flow/xbar_top/setup.tcl", "sdc": ["constraints/xbar_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
