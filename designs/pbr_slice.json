{
  "top": "pbr_slice",
  "files": [
    "rtl/pbr_pkg.sv",
    "rtl/pbr_secded_encode.sv",
    "rtl/pbr_secded_decode.sv",
    "rtl/pbr_sram_sp.sv",
    "rtl/pbr_regfile_2p.sv",
    "rtl/pbr_clock_gate.sv",
    "rtl/pbr_slice_decision_queue.sv",
    "rtl/pbr_slice_decoders.sv",
    "rtl/pbr_slice_request_queue.sv",
    "rtl/pbr_slice_residue.sv",
    "rtl/pbr_slice_way.sv",
    "rtl/pbr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pbr_tb",
    "files": [
      "rtl/pbr_rebind_counter.sv",
      "rtl/pbr_rebind_merge.sv",
      "rtl/pbr_rebind_popcount.sv",
      "rtl/pbr_rebind_reports.sv",
      "rtl/pbr_rebind_sequencer.sv",
      "rtl/pbr_rebind.sv",
      "rtl/pbr_top_axil.sv",
      "rtl/pbr_top_decode.sv",
      "rtl/pbr_top_port_reg.sv",
      "rtl/pbr_top_reset.sv",
      "rtl/pbr_top_router.sv",
      "rtl/pbr_top_spine.sv",
      "rtl/pbr_top.sv",
      "tb/pbr_ref_pkg.sv",
      "tb/pbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rebind",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=ecc",
      "+test=errors",
      "+test=interleave",
      "+test=config_load",
      "+test=scenarios",
      "+test=outstanding",
      "+test=drain_backlog"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/pbr_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pbr_slice.mk",
    "sdc": [
      "constraints/pbr_slice.func.sdc"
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
