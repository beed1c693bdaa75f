{
  "top": "pbr_slice",
  "files": [
    "build/revb/src/rtl/pbr_pkg.sv",
    "build/revb/src/rtl/pbr_secded_encode.sv",
    "build/revb/src/rtl/pbr_secded_decode.sv",
    "build/revb/src/rtl/pbr_sram_sp.sv",
    "build/revb/src/rtl/pbr_regfile_2p.sv",
    "build/revb/src/rtl/pbr_clock_gate.sv",
    "build/revb/src/rtl/pbr_slice_decision_queue.sv",
    "build/revb/src/rtl/pbr_slice_decoders.sv",
    "build/revb/src/rtl/pbr_slice_request_queue.sv",
    "build/revb/src/rtl/pbr_slice_residue.sv",
    "build/revb/src/rtl/pbr_slice_way.sv",
    "build/revb/src/rtl/pbr_slice.sv"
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
      "build/revb/src/rtl/pbr_rebind_counter.sv",
      "build/revb/src/rtl/pbr_rebind_merge.sv",
      "build/revb/src/rtl/pbr_rebind_popcount.sv",
      "build/revb/src/rtl/pbr_rebind_reports.sv",
      "build/revb/src/rtl/pbr_rebind_sequencer.sv",
      "build/revb/src/rtl/pbr_rebind.sv",
      "build/revb/src/rtl/pbr_top_axil.sv",
      "build/revb/src/rtl/pbr_top_decode.sv",
      "build/revb/src/rtl/pbr_top_port_reg.sv",
      "build/revb/src/rtl/pbr_top_reset.sv",
      "build/revb/src/rtl/pbr_top_router.sv",
      "build/revb/src/rtl/pbr_top_spine.sv",
      "build/revb/src/rtl/pbr_top.sv",
      "build/revb/src/tb/pbr_ref_pkg.sv",
      "build/revb/src/tb/pbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revb/src/tests/cases"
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
      "+test=revb"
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
