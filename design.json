{
  "top": "dsmem",
  "files": [
    "rtl/dsmem_pkg.sv",
    "rtl/dsmem_sync.sv",
    "rtl/dsmem_reset_sync.sv",
    "rtl/dsmem_clock_gate.sv",
    "rtl/dsmem_ram_64x64.sv",
    "rtl/dsmem_ram_32x46.sv",
    "rtl/dsmem_rr_arbiter.sv",
    "rtl/dsmem_xbar.sv",
    "rtl/dsmem_req_in.sv",
    "rtl/dsmem_reqtab.sv",
    "rtl/dsmem_rob.sv",
    "rtl/dsmem_atomic_alu.sv",
    "rtl/dsmem_target.sv",
    "rtl/dsmem_barrier.sv",
    "rtl/dsmem_error_log.sv",
    "rtl/dsmem_cdc_handshake.sv",
    "rtl/dsmem_apb_regs.sv",
    "rtl/dsmem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsmem_tb",
    "files": [
      "model/dsmem_ref.sv",
      "tb/dsmem_tb_pkg.sv",
      "tb/dsmem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=atomics",
      "+test=errors",
      "+test=apb",
      "+test=barrier",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reuse",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsmem_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dsmem_func.sdc",
      "constraints/dsmem_shift.sdc"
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
