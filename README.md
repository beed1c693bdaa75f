# Hatchery-PBR

Hatchery-PBR is the port-based routing and binding lookup engine of a 16-port
CXL fabric switch, in ASAP7 at 1.0 GHz. It gives every CXL.mem and CXL.io
request from eight host ports an egress port, a DPID and a logical device, at
four lookups per cycle, and rebinds batches of bindings atomically while
traffic runs. It is built as four lookup slices (`pbr_slice`), one rebind
controller (`pbr_rebind`) and a top (`pbr_top`) with the AXI4-Lite register
block, the spine and the port registers.

![Routed top level](runs/pictures/pbr_top_layout.png)

Every level has been taken through clock trees, routing, an ECO stage,
fill and GDS, and through a whole `signoff run` (runs R1 to R15 in
[runs/README.rst](runs/README.rst); the latest in
[runs/closure.rst](runs/closure.rst)). In R15, every level built from the
RTL with the flow of commit 7aa0360, the slice and the rebind controller
end with SIGNOFF PASS. The top ends with SIGNOFF OPEN and is not signed off:
every check passes but the IR drop, whose row in `signoff/pending` is a
`tool:` item (the sign-off solver puts each partition's current at the
middle of its supply stripes); the project's own IR check stands in for it
and passes. Three own checks miss at the top and the controller (open items
below). The RTL is frozen.

## Targets and results

The table below gives each target of the specification against the latest
measured figure. R runs are the routed runs of the run table, at the commit
named there; sign-off figures come from `signoff run` on them, and own
figures from `make own-checks` and `make LEVEL=pbr_top flat-checks`. Figures
that rest on the SRAMs' typical-only views are estimates, as the sign-off
notes say.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup slack +35.2 ps slice, +5.6 ps controller, +10.0 ps top; flat +5.6 ps | R15 |
| Hold, 8 ps uncertainty, every corner | met | hold slack +5.9 ps slice, +7.0 ps controller, +2.0 ps top (SS); flat +6.0 ps at FF | R15 |
| Throughput | 4 lookups per cycle | 4.000 (completions 4.001) | R15, bench workload |
| Throughput during a drain | at least 3.9375 | 3.966 | R15, bench workload |
| Decision latency | at most 12 cycles | 9 | R15, bench workload |
| Cells per slice | 22,000 | 22,078 at synthesis, 25,246 placed with the tree, spares and repair, `DECODERS_PER_PORT` = 18 | R15 |
| Cells of the controller | 24,300 (first estimate 18,000) | 24,262 at synthesis, 26,681 placed | R15 |
| Cells of the top's own logic | 10,000 | 7,452 at synthesis, 15,065 placed with the tree, 1,251 spares and repair | R15 |
| SLVT share | at most 25% | 2.6% slice, 4.2% controller, 1.1% top | R15 |
| Insertion delay | 350 ps partition, 595 ps top | 199.4 to 247.6 ps slice, 228.3 to 252.1 ps controller alone; flat 506.2 to 595.6 ps at SS (miss) | own clock-tree script, R15 |
| Clock skew | 80 ps partition, 100 ps block | 48.2 ps slice, 23.9 ps controller alone; flat 89.4 ps at SS and 49.7 ps at FF | own clock-tree script, R15 |
| SRAM clock pins within their flops' range | every pin | slice 6 of 6 at both corners; controller 17 of 17 at SS, 15 of 17 at FF (miss); flat 41 of 41 at SS, 39 of 41 at FF | own clock-tree script, R15 |
| Port skew | 50 ps (sign-off's bar at 1 GHz on ASAP7) | top 43.6 ps at SS | R15 |
| Slew at partition input pins | the cells' 320 ps | worst 72.5 ps at the top (R14: 393 ps, not judged then) | R15 |
| Static IR drop | 0.75% partition, 1.75% top | slice and controller pass sign-off; top 0.717% VDD and 0.771% VSS by the own check `ir-partitions`; sign-off reads 4.34% and 3.75% (`tool:` row) | R15 |
| Power at TT, workload activity | reported | slice 40.7 mW, controller 75.4 mW, block 245.7 mW with each partition at its own run's power | R15 |
| Spare cells | 2% of instances, each kind within 15 um | 594 slice (2.35%), 657 controller (2.46%), 1,251 top (8.30%, the reach rule's count); reach misses 80 port buffers at the top | `check-spares`, R15 |
| Scan | full scan, chains within one clock | shift simulation passes through every chain: 4 x 1,234 or 1,233 slice, 4 x 729 controller, 5 chains of 25,428 flops at the top | `scan-shift`, R15 |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | sign-off's coverage and mutants checks pass at every level; survivors: controller 103, slice 108 | R15 |
| Global-route overflow | none | 0 at every level | R15 |
| DRC, LVS | clean | LVS and the DRC deck's judged rules pass at every level, on the windows the deck drew | R15 |
| Die area (goals) | 12,900, 11,245 and 96,100 um2 | 12,896, 11,242 and 96,085 um2 | R15 |
| Sign-off | SIGNOFF PASS | slice and controller SIGNOFF PASS; top SIGNOFF OPEN, IR drop on a `tool:` row | R15 |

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
planted fault, and `signoff run --early` at every level. A clean clone at commit ed58e25 ran `.ci/run` in 15 minutes on this machine (HOME empty, CI=true).

| Command | Result |
|---|---|
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` at every level and the own checks below |
| `make LEVEL=pbr_slice gds` | One level to GDS (stages `synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`) |
| `make LEVEL=pbr_top gds` | The top on the partitions' routed views, which are brought up to date first |
| `make LEVEL=pbr_slice own-checks` | Scan shift simulation through every chain, spare cells, SLVT share, utilization and channels |
| `make LEVEL=pbr_top flat-checks` | Flat timing and clock trees across the hierarchy, four-state simulation, IR drop with the partitions' current spread over their pins (`ir-partitions`) |
| `make LEVEL=pbr_top layout-image` | Picture of the routed layout from the final GDS |
| `make LEVEL=pbr_slice partition-latency` | A partition's mean clock latency to its flops, which the top's trunk is timed to (`PARTITION_CLOCK_PS`) |
| `make LEVEL=pbr_slice check-floorplan` | The placed level held to its floorplan and scan plan |
| `make model` | Both Murphi models and their planted faults |
| `make decoder-study` | Slice cell counts against `DECODERS_PER_PORT` |
| `python3 -m pytest tests` | Reference model tests |

Runs are pinned at a thread count (`THREADS`, four by default), and
results repeat exactly only at one count. R1 to R4 used `THREADS=6` for the
partitions and `THREADS=10` for the top, R5 eight threads, R6 and R7 five
and six, R8 and R9 ten, and R13 and R14 four; `make signoff` pins eight for
the slice, six for the controller and ten for the top (R12). `build/` is
where every result goes; make rebuilds each stage when the content of its
inputs changes. `designs/*.json` are written by `scripts/write_designs.py`.

## Open items

The top is not signed off: `signoff run` on R15 ends with SIGNOFF OPEN, and
`signoff/pending` lists what is open, with its figure and cause; the own
checks that miss stand there too, under keys without a colon.

- IR drop at the top, a `tool:` item: the solver that the ir check runs
  puts a hardened partition's current on one node of each of its supply pin
  shapes, at the partition's centre line, so the current runs along the
  partition's own M6 stripes to their middles, and the check reads 4.34% on
  VDD and 3.75% on VSS against 1.75% (R15). In the partition the current
  enters along the stripes, and its own run covers that drop. The own check
  `make LEVEL=pbr_top ir-partitions` (`scripts/ir_partitions.tcl`) stands in
  for it: the same bumps, powers and resistances, with each stripe cut into
  5.4 um pieces of its own; it passes with 0.717% and 0.771% (R15), and it
  failed on R11's sparser mesh (1.97% and 1.99%).
- The flat clock tree's insertion at SS reaches 595.6 ps against 595
  (R15). The earlier flat figures were read with partly annotated nets.
- Two of the controller's SRAM clock pins land up to 0.5 ps after its
  latest flop at FF, though each SRAM's leaf buffer is sized to its leaf.
- At the top, 80 port input buffers lie beyond 15 um of a spare cluster.
  `flow/spares.py` now counts the ports as logic, which has not been built.
- The top's hold margin at SS is +2.0 ps and its setup +10.0 ps, both on
  port inputs whose hold cells and register clocks set them.
- `make signoff` has not run on a clean clone of the present commit. R15
  was built level by level in the development build, and the flat timing
  script and `flow/spares.py` changed after it. R12 (3b7d257) is the last
  clean `make signoff`, 149 minutes.
- The rev B spare ECO has been tried only in part (record
  `runs/closure.rst`): spares of every kind lie near the slice's grant
  logic, the spare tie nets have no M1 wiring and the spare flops are on
  clock leaves, but the trial's incremental route did not finish.

The RTL is frozen (specification, section 7.8): it is that of commit
dd4a33a, which every run from R1 to R15 was built from, and none of their
misses calls for an RTL change. The outlines are fixed as built.

Known weaknesses:

- The top's clock tree is finished by the flow's own balancing and trunk
  (specification, section 9.1). The balancing works on the groups under one
  clock gate or one leaf and only adds delay, rounded to one BUFx4 step, so
  a group can stay up to half a step early.
- The ECO stage sizes up drivers that `repair_design` leaves over the slew
  limit, since with extracted wires it counts such nets repaired without a
  change.
- The partitions' abstracts block M1 to M6 over their whole area, so no top
  net can cross a partition.
- The flat session takes its port budgets from the top's registers by its
  own copy of the rule that the SDC's `at_mean_arrival` applies, since
  flat that helper would count the partitions' flops too.
- Mutant survivors: the controller's mutant 103 (a reset term whose effect
  the next sweep clears before any read) and the slice's mutant 108 (a
  configuration data register loaded every cycle, which the router's held
  data hides at the top's pins). Neither shows at the top's pins in the
  cases tried; the slice's would show at its own pins, which no bench of the
  slice alone drives.
