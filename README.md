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
fill and GDS, and through a whole `signoff run` (runs R1 to R14 in
[runs/README.rst](runs/README.rst), recorded in
[runs/first_full_pass.rst](runs/first_full_pass.rst),
[runs/second_pass.rst](runs/second_pass.rst) and
[runs/top_closure.rst](runs/top_closure.rst)). Both partitions are signed
off: the slice (R5, and R12 from a clean clone) and the rebind controller
(R7, and R12) each end with SIGNOFF PASS. The top (R14) ends with SIGNOFF
OPEN: every check passes but the IR drop, whose row in `signoff/pending`
is a `tool:` item (the sign-off solver puts each partition's current at the
middle of its supply stripes); the project's own IR check stands in for it
and passes. The open items below list the rest. The RTL is frozen.

## Targets and results

The table below gives each target of the specification against the latest
measured figure. R runs are the routed runs of the run table, at the commit
named there; sign-off figures come from `signoff run` on them, and own
figures from `make own-checks` and `make LEVEL=pbr_top flat-checks`. Figures
that rest on the SRAMs' typical-only views are estimates, as the sign-off
notes say.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup slack +21.5 ps slice (+23.1 in R12), +6.0 ps controller (+5.9); top +0.8 ps | R5, R7, R12 and R14 |
| Hold, 8 ps uncertainty, every corner | met | hold slack +8.0 ps slice (+7.9 in R12), +7.4 ps controller (+8.0); top +4.7 ps at SS | R5, R7, R12 and R14 |
| Throughput | 4 lookups per cycle | 4.000 (completions 4.001) | R7, bench workload |
| Throughput during a drain | at least 3.9375 | 3.966 | R7, bench workload |
| Decision latency | at most 12 cycles | 9 | R7, bench workload |
| Cells per slice | 22,000 | 22,078 at synthesis, 25,255 placed with the tree, spares and repair, `DECODERS_PER_PORT` = 18 | R5 |
| Cells of the controller | 18,000 | 24,262 at synthesis (1.35 times, within the 1.5 of the size check), 26,759 placed | R7 |
| Cells of the top's own logic | 10,000 | 7,452 at synthesis, 14,525 placed with the tree's 454 own buffers, spares and repair | R8 |
| SLVT share | at most 25% | 2.6% slice, 4.2% controller, 1.2% top | R5, R7, R8 |
| Insertion delay | 350 ps partition, 595 ps top | 191.6 to 238.9 ps slice, 219.6 to 242.8 ps controller alone; 429.5 to 520.8 ps flat from the top's pin | own clock-tree script, R5, R7, R14 |
| Clock skew | 80 ps partition, 100 ps block | 47.3 ps slice, 23.2 ps controller alone; flat 91.3 ps at SS and 51.1 ps at FF | own clock-tree script, R5, R7, R14 |
| Port skew | 50 ps (sign-off's bar at 1 GHz on ASAP7) | slice 22.2 ps, controller 10.7 ps; top 30.0 ps at SS (R11: 56.2 ps) | R5, R7, R14 |
| Static IR drop | 0.75% partition, 1.75% top | slice 0.196%, controller 0.623% VDD and 0.577% VSS over their M6 pins; top 0.647% VDD and 1.016% VSS from the M9 bumps by the own check `ir-partitions`; sign-off reads 4.34% and 3.74% with each partition's current at the middle of its M6 stripes (`tool:` row) | R5, R7, R14 |
| Power at TT, workload activity | reported | slice 40.7 mW, controller 75.3 mW, block 245.2 mW with each partition at its own run's power | R5, R7, R14 |
| Spare cells | 2% of instances, each kind within 15 um | 594 slice (2.35%), 657 controller (2.46%), 1,332 top (9.17%), 9 kinds each, every logic cell within 15 um of each kind | `check-spares`, R5, R7, R8 |
| Scan | full scan, chains within one clock | shift simulation passes through every chain: 4 x 1,234 or 1,233 slice, 4 x 729 controller, 5 chains of 25,437 flops at the top | `scan-shift`, R5, R7, R8 |
| Coverage | 90% of lines and branches | 100% lines and branches at every level, in CI | R5, R7, R9 and CI |
| Mutants | 85% of 30, 70% of 20 in control | slice 30 of 30 and 19 of 20, controller 29 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | R5, R7, R9 and CI |
| Global-route overflow | none | 0 at every level | R5, R7, R13 |
| DRC, LVS | clean | LVS and the DRC deck's judged rules pass at every level, on the windows the deck drew (36 of 144 slice, 36 of 121 controller, 200 of 999 top); no router marker left | R5, R7, R12 and R14 |
| Outline | near square | slice 113.5 x 113.7 um, controller 105.9 x 106.1 um, top 366.1 x 262.4 um | R5, R7, R9 and R11 |
| Plain channels | at most 10 um | 2.03 um slice, 2.02 um controller, none at the top | `check-physical` |
| Sign-off | SIGNOFF PASS | slice and controller SIGNOFF PASS (R5, R7 and the clean R12); top SIGNOFF OPEN, IR drop on a `tool:` row | R5, R7, R12 and R14 |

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
planted fault, and `signoff run --early` at every level. A clean clone at commit bd777e7 ran `.ci/run` in 15 minutes on this machine (HOME empty, CI=true).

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

The top is not signed off: `signoff run` on R14 ends with SIGNOFF OPEN, and
`signoff/pending` lists what is open, with its figure and cause; the own
checks that miss stand there too, under keys without a colon.

- IR drop at the top, a `tool:` item: the solver that the ir check runs
  puts a hardened partition's current on one node of each of its supply pin
  shapes, at the partition's centre line, so the current runs along the
  partition's own M6 stripes to their middles, and the check reads 4.34% on
  VDD and 3.74% on VSS against 1.75% (R14). In the partition the current
  enters along the stripes, and its own run covers that drop. The own check
  `make LEVEL=pbr_top ir-partitions` (`scripts/ir_partitions.tcl`) stands in
  for it: the same bumps, powers and resistances, with each stripe cut into
  5.4 um pieces of its own; it passes with 0.647% and 1.016% (R14), and it
  failed on R11's sparser mesh (1.97% and 1.99%).
- SRAM clock pins land after the latest flop of their leaf, at both
  partitions and so flat at the top (own clock-tree check: 9 of 41 within
  range at SS): their leaf buffers are not sized to their leaf's mean
  arrival.
- Flat timing across the hierarchy leaves 1,611 drivers only partly
  annotated by the partitions' SPEF; its figures (setup -18.6 ps, hold
  -24.9 ps in R14) are not trusted yet, while the top on its partitions'
  views passes.

`make signoff` ran end to end on a clean clone of 3b7d257 (R12) in 149
minutes: both partitions SIGNOFF PASS, the top with that commit's flow
failing setup by 8.0 ps, port skew (59.0 ps), one clock slew pin and the IR
drop (record `runs/top_closure.rst`). The top's flow changed after it (the
power mesh, copied clock gates for far registers, a second ECO round and
slew sizing, runs R13 and R14), and `make signoff` has not yet run on a
clean clone of the present commit. R13 and R14 were built on R5's and R7's
partitions, whose stamps were rewritten in the build folder after shared
flow files changed in ways that do nothing at a partition.

The RTL is frozen (specification, section 7.8): it is that of commit
dd4a33a, which every run from R1 to R14 was built from, and none of their
misses calls for an RTL change. The outlines are fixed as built.

Known weaknesses:

- The top's clock tree is finished by the flow's own balancing and trunk
  (specification, section 9.1). The balancing works on the groups under one
  clock gate or one leaf and only adds delay, rounded to one BUFx4 step, so
  a group can stay up to half a step early (the top's earliest flops are
  spare flops on a leaf of their own, 429.5 ps flat at SS).
- The partitions' timing views carry no slew limit, so neither sign-off nor
  the ECO stage judges slew at a partition's input pins: the top's nets
  reach them with up to 393 ps at SS, against the 320 ps that the cells'
  pins keep. The views' arcs take the input slew into the top's timing.
- The ECO stage sizes up drivers that `repair_design` leaves over the slew
  limit, since with extracted wires it counts such nets repaired without a
  change.
- The partitions' abstracts block M1 to M6 over their whole area, so no top
  net can cross a partition.
- The top-level bench does not yet see a dropped completion report that is
  counted in a completion counter; a private unit run of the report and
  merge modules does (see [runs/completion_rate.rst](runs/completion_rate.rst)).
- `DECODERS_PER_PORT` is 18, two more than the plan's 16, chosen so that a
  slice comes nearest the 22,000-cell estimate (see
  [runs/decoder_count.rst](runs/decoder_count.rst)).
- The top's scan shift simulation failed once at two threads with a
  Verilator precompiled-header error and passed at one thread.
- Mutant survivors: the controller's mutant 22 (completion fairness, which
  the specification leaves open) and 103 (a reset term that one cycle later
  has no effect), and the slice's mutant 108, which one cycle hides.
