# Hatchery-PBR

Hatchery-PBR is the port-based routing and binding lookup engine of a 16-port
CXL fabric switch, in ASAP7 at 1.0 GHz. It gives every CXL.mem and CXL.io
request from eight host ports an egress port, a DPID and a logical device, at
four lookups per cycle, and rebinds batches of bindings atomically while
traffic runs. It is built as four lookup slices (`pbr_slice`), one rebind
controller (`pbr_rebind`) and a top (`pbr_top`) with the AXI4-Lite register
block, the spine and the port registers.

![Placed top level](runs/pictures/pbr_top_placement.png)

The design is at the trial-netlist stage: every level is placed at full size
on its planned floorplan. It is not routed and not signed off.

## Targets and results

The table below gives each target of the specification against the latest
measured figure. P and F runs are placement runs listed in
[runs/README.rst](runs/README.rst), at the commit named there (c4b2c4b);
B is `signoff run signoff/pbr_top.toml --only lock,design,bench` on the same
RTL. Placement timing has ideal clocks and is an estimate; the top's rests
on the partitions' placed views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | WNS +57.2 ps slice, +1.0 ps controller, +119.0 ps top (placed) | F1, F2, F3 |
| Decoder to interleave address | meets 1.0 GHz | +68.8 ps | F1 |
| Counter loop in one cycle | meets 1.0 GHz | +189.5 ps | F2 |
| Commit strobe to all slices | meets 1.0 GHz, equal stages | +565.8 ps, one spine stage to every slice | F3 |
| Throughput | 4 lookups per cycle | 4.000 (completions 4.001) | B, workload |
| Throughput during a drain | at least 3.9375 | 3.966 | B, workload |
| Decision latency | at most 12 cycles | 9 | B, workload |
| Cells per slice | 22,000 | 22,131 at synthesis, `DECODERS_PER_PORT` = 18 | [decoder study](runs/decoder_count.rst) |
| Cells of the controller | 18,000 | 21,584 at synthesis, 24,314 placed after the R2 fix | F2 |
| Cells of the top's own logic | 10,000 | 7,450 at synthesis | F3 |
| SLVT share | at most 25% | 2.2% slice, 3.8% controller, 0.6% top | F1, F2, F3 |
| Starting utilization | 53% slice, 52% controller | 52.9%, 51.9% | F1, F2 |
| Outline | near square | slice 113.6 x 113.7 um, controller 105.9 x 106.1 um, top 366.1 x 262.4 um | F1, F2, F3 |
| Centre channel | about 30 um, logic | 30.8 um, 40% of horizontal tracks | F3 |
| Plain channels | at most 10 um | 7.8 um | F3 |
| Global-route overflow | none | 0 at every level | F1, F2, F3 |
| Routing layers | M1-M6 partitions, M1-M7 top | as set, checked by `check_floorplan.py` | F1, F2, F3 |
| Insertion delay, skew | 350/595 ps, 80/100 ps | not run (no clock tree yet) | |
| Hold at FF, 8 ps | met | not run | |
| Static IR drop | 1.75% top, 0.75% partition | not run | |
| Spare cells | 2% of instances | not placed yet | |
| Sign-off | SIGNOFF PASS | not signed off | |

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan: units, pipeline, floorplan, clocking, derived sizes and margins |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan and the test or run for each |
| [doc/model_checking.rst](doc/model_checking.rst) | The Murphi models of the rebind protocol and the pipelines |
| [runs/README.rst](runs/README.rst) | Run table and records of the runs that decided something |

## Tools

The project needs the installed tools below. `signoff` is the project's
sign-off command; only its verdict SIGNOFF PASS is signed off.

| Tool | Use |
|---|---|
| `signoff` | Sign-off checks, configured in `signoff/` |
| Yosys (with `read_slang`) | Synthesis |
| OpenROAD and OpenSTA | Floorplan, power grid, placement, timing |
| Verilator | Testbench |
| KLayout | Pictures |
| Rumur | Murphi models (`make model`, outside CI) |
| Python 3 with pytest | Reference model tests |

The ASAP7 kit and its macros are read where they are installed
(`$FLOW_HOME/platforms/asap7`).

## Use

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the reference model's tests, the sign-off function checks
at every level (lock, design, bench, mutants), the slice flow through global
placement with its checks, the plan checker against a planted fault, and
`signoff run --early` at every level. A clean clone at commit 1b8a184 ran
`.ci/run` in about 14 minutes on this machine.

| Command | Result |
|---|---|
| `make LEVEL=pbr_slice place` | Synthesis through detailed placement (also `synth`, `floorplan`, `pdn`, `gpl`) |
| `make LEVEL=pbr_top place groute images` | The top on the partitions' placed views, with congestion map and pictures |
| `make LEVEL=pbr_slice check-floorplan` | The placed level held to its floorplan and scan plan |
| `make model` | Both Murphi models and their planted faults |
| `make decoder-study` | Slice cell counts against `DECODERS_PER_PORT` |
| `python3 -m pytest tests` | Reference model tests |

Runs are pinned at four threads (`THREADS`). `build/` is where every result
goes; make rebuilds each stage when the content of its inputs changes.
`designs/*.json` are written by `scripts/write_designs.py`.

## Open items

The design is not signed off. `signoff/pending` lists each check that has
been run and misses, with its figure. What has not been run yet at all, and
so is not yet in that list: clock trees, hold, routing, GDS, DRC and LVS,
parasitic extraction and sign-off timing, power and IR drop, equivalence,
gate-level simulation, coverage, spare cells and the scan shift simulation.

Known weaknesses:

- The top-level bench does not yet see a dropped completion report that is
  counted in a completion counter; a private unit run of the report and
  merge modules does (see [runs/completion_rate.rst](runs/completion_rate.rst)).
- The global router treats every layer up to M7 over a partition as full,
  so no top net can cross a partition yet.
- The controller meets placement timing by 1.0 ps only, in the completion
  merge's pick.
- Icarus Verilog 13 cannot elaborate the slice RTL (variable indexes into
  multi-dimensional packed arrays), which the four-state simulation will
  need; Verilator and Yosys read it.
