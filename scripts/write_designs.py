#!/usr/bin/env python3
# ============================================================================
# write_designs.py : writes designs/*.json from the RTL and bench files
# ============================================================================

import argparse
import glob
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

SHARED = [
    "rtl/pbr_pkg.sv",
    "rtl/pbr_secded_encode.sv",
    "rtl/pbr_secded_decode.sv",
    "rtl/pbr_sram_sp.sv",
    "rtl/pbr_regfile_2p.sv",
    "rtl/pbr_clock_gate.sv",
]

MACROS = {
    "pbr_slice": ["fakeram7_256x32", "fakeram7_256x34", "fakeram7_64x256"],
    "pbr_rebind": ["fakeram_256x64", "fakeregfile_64x64"],
}

RUNS = [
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
]

# The rev B designs add their own run to RUNS instead, since a bench holds
# twelve runs at most.
LEVEL_RUNS = RUNS + ["+test=drain_backlog"]

INSTANCE = {"pbr_slice": "dut.u_slice0", "pbr_rebind": "dut.u_rebind"}

# Rev B is the patched copy that make revb-source writes.
REVB_SOURCE = "build/revb/src"
REVB_LEVELS = ("pbr_slice", "pbr_top")


def level_files(level):
    files = sorted(glob.glob(f"rtl/{level}_*.sv", root_dir=ROOT))
    return files + [f"rtl/{level}.sv"]


def bench_files():
    # The four-state check has a bench of its own, run by make four-state.
    files = sorted(f for f in glob.glob("tb/*.sv", root_dir=ROOT) if not f.endswith("_xcheck_tb.sv"))
    packages = [f for f in files if f.endswith("_pkg.sv")]
    return packages + [f for f in files if f not in packages]


def design(level):
    units = {name: level_files(name) for name in ("pbr_slice", "pbr_rebind", "pbr_top")}
    bench = {
        "top": "pbr_tb",
        "files": bench_files(),
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": LEVEL_RUNS,
    }
    if level == "pbr_top":
        files = SHARED + units["pbr_slice"] + units["pbr_rebind"] + units["pbr_top"]
        macros = ["pbr_slice", "pbr_rebind"] + MACROS["pbr_slice"] + MACROS["pbr_rebind"]
        clocks = [
            {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "reg_clk", "period_ns": 2.0, "target_ns": 2.0},
        ]
    else:
        files = SHARED + units[level]
        # The SRAM wrapper names every macro shape, so each level lists all.
        macros = MACROS["pbr_slice"] + MACROS["pbr_rebind"]
        others = [f for name, unit in units.items() if name != level for f in unit]
        bench["files"] = others + bench["files"]
        bench["instance"] = INSTANCE[level]
        clocks = [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}]
    result = {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/pbr_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {
            "config": f"flow/{level}.mk",
            "sdc": [f"constraints/{level}.func.sdc"],
        },
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if level == "pbr_top":
        result["more_resets"] = [{"port": "reg_rst_n", "active": "low", "sync": True}]
    return result


def revb_design(level):
    result = design(level)
    bench = result["bench"]
    result["files"] = [f"{REVB_SOURCE}/{f}" for f in result["files"]]
    bench["files"] = [f"{REVB_SOURCE}/{f}" for f in bench["files"]]
    bench["data"] = [f"{REVB_SOURCE}/{f}" for f in bench["data"]]
    bench["plusargs"] = RUNS + ["+test=revb"]
    return result


parser = argparse.ArgumentParser()
parser.add_argument("--revb", action="store_true", help="write the rev B designs on the patched copy")
args = parser.parse_args()

if args.revb:
    for level in REVB_LEVELS:
        path = ROOT / "designs" / f"{level}_revb.json"
        path.write_text(json.dumps(revb_design(level), indent=2) + "\n")
else:
    for level in ("pbr_slice", "pbr_rebind", "pbr_top"):
        path = ROOT / "designs" / f"{level}.json"
        path.write_text(json.dumps(design(level), indent=2) + "\n")
