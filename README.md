# Hatchery-PBR

Hatchery-PBR is the port-based routing and binding lookup engine of a 16-port
CXL fabric switch, in ASAP7 at 1.0 GHz. It gives every CXL.mem and CXL.io
request from eight host ports an egress port, a DPID and a logical device, at
four lookups per cycle, and rebinds batches of bindings atomically while
traffic runs. It is built as four lookup slices (`pbr_slice`), one rebind
controller (`pbr_rebind`) and a top (`pbr_top`) with the AXI4-Lite register
block, the spine and the port registers.

![Routed top level](runs/pictures/pbr_top_layout.png)

Every level has been taken through clock trees, routing, an ECO stage, fill
and GDS, and through a whole `signoff run` (runs R1, R3 and R4 in
[runs/README.rst](runs/README.rst), recorded in
[runs/first_full_pass.rst](runs/first_full_pass.rst)). The design is not
signed off: `signoff/pending` lists every check that misses, with its
figure, and the open items below list the rest. The RTL is not frozen yet.

## Targets and results

The table below gives each target of the specification against the latest
measured figure. R runs are the routed runs of the run table, at the commit
named there; sign-off figures come from `signoff run` on them, and own
figures from `make own-checks` and `make LEVEL=pbr_top flat-checks`. Figures
that rest on the SRAMs' typical-only views are estimates, as the sign-off
notes say.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup slack +32.8 ps slice, +6.7 ps controller, -13.6 ps top (13 completion inputs) | R1, R3, R4 |
| Hold at FF, 8 ps uncertainty | met | hold slack +6.2 ps slice, +7.7 ps controller, -24.2 ps top (67 host and completion inputs) | R1, R3, R4 |
| Throughput | 4 lookups per cycle | 4.000 (completions 4.001) | R3, bench workload |
| Throughput during a drain | at least 3.9375 | 3.966 | R3, bench workload |
| Decision latency | at most 12 cycles | 9 | R3, bench workload |
| Cells per slice | 22,000 | 22,078 at synthesis, 25,154 after the tree and repair, `DECODERS_PER_PORT` = 18 | R1 |
| Cells of the controller | 18,000 | 24,262 at synthesis (1.35 times, within the 1.5 of the size check) | R3 |
| Cells of the top's own logic | 10,000 | 7,452 at synthesis, 15,390 after the tree and repair | R4 |
| SLVT share | at most 25% | 2.6% slice, 4.2% controller, 2.2% top | R1, R3, R4 |
| Insertion delay | 350 ps partition, 595 ps top | 191.4 to 261.7 ps slice, 209.7 to 285.3 ps controller alone; 407.5 to 701.7 ps flat from the top's pin (missed) | own clock-tree script |
| Clock skew | 80 ps partition, 100 ps block | 70.4 ps slice, 75.6 ps controller alone; 294.2 ps flat (missed), the controller 80.7 ps in the flat run | own clock-tree script |
| Static IR drop | 0.75% partition, 1.75% top | controller 0.82% VDD and 0.96% VSS (missed); slice not measured, as R1's workload fails on its netlist; top 1.18% VDD and 0.67% VSS from the M9 bumps, an estimate since the partitions' views carry no power | R1, R3, R4 |
| Power at TT, workload activity | reported | controller 75.5 mW; the top's own cells 6.8 mW, as the partitions' views carry no power; slice not measured (R1's workload fails) | R1, R3, R4 |
| Spare cells | 2% of instances, each kind within 15 um | 594 slice (2.35%), 657 controller (2.45%), 1,332 top (8.50%), 9 kinds each, every logic cell within 15 um of each kind | `check-spares` |
| Scan | full scan, chains within one clock | shift simulation passes through every chain: 4 x 1,234 or 1,233 slice, 4 x 729 controller, 5 chains of 25,437 flops at the top | `scan-shift` |
| Coverage | 90% of lines and branches | 100% lines and branches at every level, in CI | R1, R3, R4 and CI |
| Mutants | 85% of 30, 70% of 20 in control | slice 30 of 30 and 19 of 20, controller 29 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | R1, R3, R4 and CI |
| Global-route overflow | none | 0 at every level | R1, R3, R4 |
| DRC, LVS | clean | LVS and the DRC deck's judged rules pass at every level, on the windows the deck drew (36 of 144 slice, 36 of 121 controller, 200 of 999 top); the slice's ECO route left 511 markers of the router's own clock spacing rule | R1, R3, R4 |
| Outline | near square | slice 113.5 x 113.7 um, controller 105.9 x 106.1 um, top 366.1 x 262.4 um | R1, R3, R4 |
| Plain channels | at most 10 um | 2.03 um slice, 2.02 um controller, none at the top | `check-physical` |
| Sign-off | SIGNOFF PASS | not signed off, see `signoff/pending` | |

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
| OpenROAD and OpenSTA | Floorplan, power grid, placement, clock tree, routing, ECO, extraction, flat timing |
| Verilator | Testbench, scan shift simulation |
| Icarus Verilog | Four-state simulation of the top RTL |
| KLayout | GDS merge and pictures |
| Rumur | Murphi models (`make model`, outside CI) |
| Python 3 with pytest | Reference model tests |

The ASAP7 kit and its macros are read where they are installed
(`$FLOW_HOME/platforms/asap7`).

## Use

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the reference model's tests, the sign-off function checks
at every level (lock, design, bench, mutants, coverage), the slice flow
through global placement with its checks, the plan checker against a
planted fault, and `signoff run --early` at every level. A clean clone at commit 2c9d202 ran `.ci/run` in 22 minutes on this machine.

| Command | Result |
|---|---|
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` at every level and the own checks below |
| `make LEVEL=pbr_slice gds` | One level to GDS (stages `synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`) |
| `make LEVEL=pbr_top gds` | The top on the partitions' routed views, which are brought up to date first |
| `make LEVEL=pbr_slice own-checks` | Scan shift simulation through every chain, spare cells, SLVT share, utilization and channels |
| `make LEVEL=pbr_top flat-checks` | Flat timing and clock trees across the hierarchy, four-state simulation |
| `make LEVEL=pbr_top layout-image` | Picture of the routed layout from the final GDS |
| `make LEVEL=pbr_slice check-floorplan` | The placed level held to its floorplan and scan plan |
| `make model` | Both Murphi models and their planted faults |
| `make decoder-study` | Slice cell counts against `DECODERS_PER_PORT` |
| `python3 -m pytest tests` | Reference model tests |

Runs are pinned at four threads (`THREADS`); the R runs used `THREADS=6`
for the partitions and `THREADS=10` for the top,
and results repeat exactly only at one thread count. `build/` is where every
result goes; make rebuilds each stage when the content of its inputs
changes. `designs/*.json` are written by `scripts/write_designs.py`.

## Open items

The design is not signed off. `signoff/pending` lists each check that has
been run and misses, with its figure and cause; the own checks that miss
stand there too, under keys without a colon. In runs R1 to R4 these are: the slice's SRAM clock
fault (equiv, rtl, gatesim, and so power and IR drop, which need its
workload), fixed in the flow but not yet rebuilt; the controller's IR drop;
the top's port-register clock skew and the setup, hold, flat insertion
delay and skew that follow from it; clock slew at a few spare flops; and
the top's tied-low controller output that reads as an unclocked crossing.

One row is the sign-off command's own limit ('tool:'): its `[[inserted]]`
table names ports only, so the top's scan chain that the flow stitches into
slice 0's scan inputs reads as 4 differing partition inputs in the equiv
and rtl checks. The scan shift simulation through all five top chains
stands in for it.

`make signoff` has not yet run from a clean checkout end to end: the R runs
used its stages in parts, so its run time is not recorded.

Known weaknesses:

- The top's clock tree is built by OpenROAD's tree builder, which balances
  the top's 2,000 or so gated port registers against the partitions' view
  latency only coarsely. An own trunk to the five partition pins and the 66
  port clock gates is the next step.
- The partitions' abstracts block M1 to M6 over their whole area, so no top
  net can cross a partition.
- The top-level bench does not yet see a dropped completion report that is
  counted in a completion counter; a private unit run of the report and
  merge modules does (see [runs/completion_rate.rst](runs/completion_rate.rst)).
- `DECODERS_PER_PORT` is 18, two more than the plan's 16, chosen so that a
  slice comes nearest the 22,000-cell estimate (see
  [runs/decoder_count.rst](runs/decoder_count.rst)).
- The slice's ECO route left 511 markers of the router's own spacing rule
  for gated clock nets, which sign-off's routing and DRC checks pass; the
  cause is not found yet.
- Flat timing across the hierarchy leaves 1,615 drivers only partly
  annotated by the partitions' SPEF, so its flat hold figure is not trusted
  yet.
- The top's scan shift simulation failed once at two threads with a
  Verilator precompiled-header error and passed at one thread.
- Mutant survivors: the controller's mutant 22 (completion fairness, which
  the specification leaves open) and 103 (a reset term that one cycle later
  has no effect), and the slice's mutant 108, which one cycle hides.
