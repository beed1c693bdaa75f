# Hatchery-PBR

Hatchery-PBR is the port-based routing and binding lookup engine of a 16-port
CXL fabric switch, in ASAP7 at 1.0 GHz. It gives every CXL.mem and CXL.io
request from eight host ports an egress port, a DPID and a logical device, at
four lookups per cycle, and rebinds batches of bindings atomically while
traffic runs. It is built as four lookup slices (`pbr_slice`), one rebind
controller (`pbr_rebind`) and a top (`pbr_top`) with the AXI4-Lite register
block, the spine and the port registers.

![Routed top level](runs/pictures/pbr_top_layout.png)

Every level has been taken twice through clock trees, routing, an ECO
stage, fill and GDS, and through a whole `signoff run` (runs R1 to R9 in
[runs/README.rst](runs/README.rst), recorded in
[runs/first_full_pass.rst](runs/first_full_pass.rst) and
[runs/second_pass.rst](runs/second_pass.rst)). Both partitions are signed
off: the slice (R5) and the rebind controller (R7) each end with SIGNOFF
PASS. The top (R11, the same as R9) is not: `signoff/pending` lists each of its misses, with
its figure, and the open items below list the rest. The RTL is frozen.

## Targets and results

The table below gives each target of the specification against the latest
measured figure. R runs are the routed runs of the run table, at the commit
named there; sign-off figures come from `signoff run` on them, and own
figures from `make own-checks` and `make LEVEL=pbr_top flat-checks`. Figures
that rest on the SRAMs' typical-only views are estimates, as the sign-off
notes say.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup slack +21.5 ps slice, +6.0 ps controller; top -0.8 ps (2 clock-gate enables from completion inputs), +30.5 ps in R8 | R5, R7, R9 and R11 |
| Hold, 8 ps uncertainty, every corner | met | hold slack +8.0 ps slice, +7.4 ps controller; top -1.6 ps at SS (1 host input; R8: -12.6 ps on 7) | R5, R7, R9 and R11 |
| Throughput | 4 lookups per cycle | 4.000 (completions 4.001) | R7, bench workload |
| Throughput during a drain | at least 3.9375 | 3.966 | R7, bench workload |
| Decision latency | at most 12 cycles | 9 | R7, bench workload |
| Cells per slice | 22,000 | 22,078 at synthesis, 25,255 placed with the tree, spares and repair, `DECODERS_PER_PORT` = 18 | R5 |
| Cells of the controller | 18,000 | 24,262 at synthesis (1.35 times, within the 1.5 of the size check), 26,759 placed | R7 |
| Cells of the top's own logic | 10,000 | 7,452 at synthesis, 14,525 placed with the tree's 454 own buffers, spares and repair | R8 |
| SLVT share | at most 25% | 2.6% slice, 4.2% controller, 1.2% top | R5, R7, R8 |
| Insertion delay | 350 ps partition, 595 ps top | 191.6 to 238.9 ps slice, 219.6 to 242.8 ps controller alone; 425.8 to 532.0 ps flat from the top's pin | own clock-tree script, R5, R7, R9 |
| Clock skew | 80 ps partition, 100 ps block | 47.3 ps slice, 23.2 ps controller alone; flat 106.2 ps at SS (missed) and 74.2 ps at FF | own clock-tree script, R5, R7, R9 |
| Port skew | 50 ps (sign-off's bar at 1 GHz on ASAP7) | slice 22.2 ps, controller 10.7 ps; top 56.2 ps at SS on 2 of 1,946 port registers (missed; R4: 149 ps on 1,191) | R5, R7, R9 and R11 |
| Static IR drop | 0.75% partition, 1.75% top | slice 0.196%, controller 0.623% VDD and 0.577% VSS over their M6 pins; top 8.76% VDD and 6.86% VSS from the M9 bumps (missed), with each partition's current entering the top's grid at one node | R5, R7, R9 and R11 |
| Power at TT, workload activity | reported | slice 40.7 mW, controller 75.3 mW, block 245.1 mW with each partition at its own run's power | R5, R7, R9 and R11 |
| Spare cells | 2% of instances, each kind within 15 um | 594 slice (2.35%), 657 controller (2.46%), 1,332 top (9.17%), 9 kinds each, every logic cell within 15 um of each kind | `check-spares`, R5, R7, R8 |
| Scan | full scan, chains within one clock | shift simulation passes through every chain: 4 x 1,234 or 1,233 slice, 4 x 729 controller, 5 chains of 25,437 flops at the top | `scan-shift`, R5, R7, R8 |
| Coverage | 90% of lines and branches | 100% lines and branches at every level, in CI | R5, R7, R9 and CI |
| Mutants | 85% of 30, 70% of 20 in control | slice 30 of 30 and 19 of 20, controller 29 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | R5, R7, R9 and CI |
| Global-route overflow | none | 0 at every level | R5, R7, R8 |
| DRC, LVS | clean | LVS and the DRC deck's judged rules pass at every level, on the windows the deck drew (36 of 144 slice, 36 of 121 controller, 200 of 999 top); no router marker left | R5, R7, R9 and R11 |
| Outline | near square | slice 113.5 x 113.7 um, controller 105.9 x 106.1 um, top 366.1 x 262.4 um | R5, R7, R9 and R11 |
| Plain channels | at most 10 um | 2.03 um slice, 2.02 um controller, none at the top | `check-physical` |
| Sign-off | SIGNOFF PASS | slice and controller SIGNOFF PASS; top not signed off, see `signoff/pending` | R5, R7, R9 and R11 |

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
planted fault, and `signoff run --early` at every level. A clean clone at commit abee5bb ran `.ci/run` in 12 minutes on this machine (HOME empty, CI=true).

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

Runs are pinned at four threads (`THREADS`); R1 to R4 used `THREADS=6`
for the partitions and `THREADS=10` for the top, R5 eight threads, R6 and
R7 five and six, and R8 and R9 ten, and results repeat exactly only at one
thread count. `build/` is where every
result goes; make rebuilds each stage when the content of its inputs
changes. `designs/*.json` are written by `scripts/write_designs.py`.

## Open items

The top is not signed off. `signoff/pending` lists each check that has been
run and misses, with its figure and cause; the own checks that miss stand
there too, under keys without a colon. After run R11 (the same as R9) these are, at the top:
setup -0.8 ps on 2 clock-gate enables and hold -1.6 ps on 1 host input at
SS; port skew 56.2 ps against 50 on 2 of 1,946 port registers; data slew
over 0.32 ns at 12 pins; IR drop 8.76% on VDD against 1.75%; and, flat, clock skew 106.2 ps
against 100 at SS. At both partitions the SRAM clock pins land a few ps
after the latest flop of their leaf (own clock-tree check).

The IR figure needs a closer look before anything is changed for it: since
both partitions' runs pass, each copy counts at the top with its own run's
power, and the solver's voltage file holds a single node for each partition,
at its centre, so a partition's whole current (75.3 mW for the controller)
enters the top's grid at one point. With no partition power (R4) the top's
grid dropped 1.18%.

`make signoff` has not yet run from a clean checkout end to end: the R runs
used its stages in parts, so its run time is not recorded. R5 and R7 were
built before the ECO stage read its constraints after the parasitics, and a
clean build runs the present ECO stage on them.

The RTL is frozen (specification, section 7.8): it is that of commit
dd4a33a, which every run from R1 to R11 was built from, and none of their
misses calls for an RTL change. The outlines are fixed as built.

Known weaknesses:

- The top's clock tree is finished by the flow's own balancing and trunk
  (specification, section 9.1). The balancing works on the groups under one
  clock gate or one leaf and only adds delay, so registers that one group's
  late member sets apart (the two `dec_status` registers over the port skew
  bar) are not taken back.
- The ECO stage repairs hold after slew, and its hold buffers left new slew
  misses at the top (12 pins in R9, 3 in R8).
- The SRAM clock pins' leaf buffers are not sized to their leaf's mean
  arrival, so they land 1 to 10 ps after the flops.
- The partitions' abstracts block M1 to M6 over their whole area, so no top
  net can cross a partition.
- The top-level bench does not yet see a dropped completion report that is
  counted in a completion counter; a private unit run of the report and
  merge modules does (see [runs/completion_rate.rst](runs/completion_rate.rst)).
- `DECODERS_PER_PORT` is 18, two more than the plan's 16, chosen so that a
  slice comes nearest the 22,000-cell estimate (see
  [runs/decoder_count.rst](runs/decoder_count.rst)).
- Flat timing across the hierarchy leaves 1,611 drivers only partly
  annotated by the partitions' SPEF, so its flat figures (setup -13.6 ps and
  hold -27.1 ps in R9) are not trusted yet.
- The top's scan shift simulation failed once at two threads with a
  Verilator precompiled-header error and passed at one thread.
- Mutant survivors: the controller's mutant 22 (completion fairness, which
  the specification leaves open) and 103 (a reset term that one cycle later
  has no effect), and the slice's mutant 108, which one cycle hides.
