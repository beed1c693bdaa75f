# Hatchery-PBR

Hatchery-PBR is the port-based routing and binding lookup engine of a 16-port
CXL fabric switch, in ASAP7 at 1.0 GHz. It gives every CXL.mem and CXL.io
request from eight host ports an egress port, a DPID and a logical device, at
four lookups per cycle, and rebinds batches of bindings atomically while
traffic runs. It is built as four lookup slices (`pbr_slice`), one rebind
controller (`pbr_rebind`) and a top (`pbr_top`) with the AXI4-Lite register
block, the spine and the port registers. It comes in two revisions: rev A,
and rev B, a metal-only change made from rev A's spare cells.

![Routed top level](runs/pictures/pbr_top_layout.png)

The picture is rev A's routed top of main (run R35), drawn from its GDS by
`make LEVEL=pbr_top layout-image`: the four slices in the corners, each
with its SRAMs (dark) along its outer edge, the rebind controller at the
bottom centre with its own SRAMs, and the top's register block, spine and
port registers in the channels between them. The die is 366.1 x 262.4 um.

## Main after run R37

Main changes the controller after R37: `host_stop` follows a count that
falls only when a completion counter counts a report, so a drain cannot end
with reports waiting in the queues (design review R27; bench run
`drain_backlog`); each stream takes its reports through a skid register in
front of its six entries (design review R28; bench steady cases 11 and 12);
and the controller registers its reset inside. Main's controller is not
laid out and signed off: its layout (run R39, commit 0373b8c) reached
global route at 80.3% with 0 overflow and +4.9 ps of setup, and was still
in detailed route when work stopped. Seven entries a stream (trial run
R38) did not fit the outline and were dropped. The top and rev B have not
been laid out on main's controller. The last layout through every level is
R35 at d724fa9 (below). Bench steady case 12 grows by 67 waiting reports
over the last 20,000 of 100,000 cycles on seed 4 (busiest stream offered
0.992), a listed miss (specification, section 7.5).

## Main and run R35

Main changes the RTL of the controller and the top, the top's pin order
and one own check after release 1.0:

- Each completion stream has a queue of six entries, each slice's merge
  takes one report of each stream into the row that it writes, a stream
  with at most one free entry goes first in each slice's pick, and the
  entries of a stream take turns (specification, sections 4.4 and 7.5;
  design review R22, R25 and R26). With
  every report on its decision's egress port, four lookups per cycle are
  sustained in all ten cases of the bench's `steady` run, with up to four
  streams offered 0.953 reports per cycle, five at 0.797 and the route
  table at random over eight or 16 egress ports (`make bench-steady`,
  seeds 1 to 4). The six entries and the pick order came after run R35,
  so R35's layouts hold four entries and the plain round robin, and
  main's controller, laid out in run R37, has not been signed off.
- The AXI4-Lite port's ready outputs of a core-side address are gated by
  a `clk` copy of the core ready flag, so no core-side address is taken
  once the core is in reset (specification, section 5.2; design review
  R23; bench run `core_reset`, last phase). The three ready outputs stand
  together at the middle of the north edge, beside the clocks, since that
  register reaches them through one gate.
- `make LEVEL=pbr_top flat-timing` runs every session in the functional
  and the shift mode, reports and judges setup and hold at SS and hold at
  FF, and `flat-timing-fault` plants a hold miss that it must fail on
  (design review R24).
- The controller keeps its fixed outline (105.948 x 106.110 um), starts
  at 60% utilization and has a second ECO round.

Run R35 ([runs/clean_signoff.rst](runs/clean_signoff.rst), section 23) is
`make signoff SIGNOFF_ARGS=--record` on main at d724fa9, in the development
build. It is not one run from a clean checkout: the slice's databases and
the controller's stages up to its first ECO round came from run R34 with
the same inputs, and the target was started three times, each time after
a mend of what the run before had shown. Main's controller RTL has
changed since (the pick order above), so R35 is not a layout of main. Its
verdicts are listed in the following table.

| Level | `signoff run --record` in R35 |
|---|---|
| `pbr_slice` | SIGNOFF PASS, 28 passed |
| `pbr_rebind` | SIGNOFF PASS, 28 passed |
| `pbr_slice_revb` | SIGNOFF PASS, 29 passed |
| `pbr_top` | SIGNOFF OPEN, 28 passed; open: ir (`tool:` row) |
| `pbr_top_revb` | SIGNOFF FAIL, 27 passed; failed: slack, electrical; open: ir (`tool:` row) |

**The top is not signed off.** Rev A's top ends with SIGNOFF OPEN
because of one `tool:` row alone: the sign-off IR check puts each hardened
partition's current at the middle of its supply stripes and reads 4.47% on
VDD and 3.85% on VSS against 1.75% at `u_rebind`. The project's own IR
check (`make LEVEL=pbr_top ir-partitions`), which spreads each partition's
current over its stripes, stands in for it and passes with 0.650% on VDD
and 0.687% on VSS. The slice and the controller are signed off (SIGNOFF
PASS) at both revisions. The own checks pass at every level but two at the
top, both pending rows of release 1.0: the spare check's reach (4 of
13,295 logic cells) and the flat clock-tree check, in which two of the
controller's 41 SRAM clock pins lie outside their flops' range, now at SS
as well as at FF. The flat timing sessions pass in both modes at SS and
FF.

**Rev B's top fails sign-off in R35.** Its ECO, with the patch's cell
positions chosen on release 1.0's top, misses hold by 2.2 ps at FF from
`dec_ready[7]` into host 7's new event register, and leaves two pins 0.6
and 2.5 ps over the 320 ps slew limit where two patch cells tap long nets
of the new rev A top (`signoff/pending` lists each with its figure).
The slice's rev B is signed off.

## Release 1.0

Release 1.0 is commit 7dfb958: its RTL, revision B patches, constraints,
flow and sign-off configuration. The commits after it add run records,
documents and the script that writes the report excerpts; none changes
the RTL, the patches, the constraints, the flow or the sign-off
configuration. Its layouts are those of run R33
([runs/clean_signoff.rst](runs/clean_signoff.rst), sections 18 to 21),
`make signoff SIGNOFF_ARGS=--record` on a clean clone of 2b98fc8, whose
top's first step stopped on a make setting that 7dfb958 mends. The
partitions were built at 2b98fc8, whose flow 7dfb958 leaves as it was for
them, and the top and every later step at 7dfb958, with the target's
commands, thread counts and order.

**The top is not signed off.** At both revisions it ends with SIGNOFF
OPEN, because of one `tool:` row alone: the sign-off IR check puts each
hardened partition's current at the middle of its supply stripes and
reads 4.34% on VDD and 3.75% on VSS against 1.75%. The project's own IR
check (`make LEVEL=pbr_top ir-partitions`), which spreads each
partition's current over its stripes, stands in for it and passes with
0.722% and 0.775%. With that row open, `signoff run --release` fails at
the top, as it must. The slice and the controller are signed off (SIGNOFF
PASS) at both revisions.

Verdicts of R33, `--record` runs and `--release` runs at every level of
both revisions:

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `pbr_slice` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `pbr_rebind` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `pbr_slice_revb` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `pbr_top` | SIGNOFF OPEN, 28 passed; open: ir (`tool:` row) | SIGNOFF FAIL, 29 passed; failed: ir, the open `tool:` row, which a release does not allow |
| `pbr_top_revb` | SIGNOFF OPEN, 29 passed; open: ir (`tool:` row) | SIGNOFF FAIL, 30 passed; failed: ir, the open `tool:` row alone |

The controller's rev B is rev A's database; the layer XOR shows it
identical on every layer. Excerpts are in
[runs/reports/make_signoff_r33.txt](runs/reports/make_signoff_r33.txt)
and [runs/reports/release_runs_r33.txt](runs/reports/release_runs_r33.txt),
and `runs/signoff.csv` held R33's recorded figures at the release (it
now holds R35's).

Closed items of the release:

- the rev B specification (specification and interface specification,
  section 11) and the plan faults R16 to R20 (design review);
- the rev B patches in `eco/revb/`, which make applies to a copy; the rev
  A bench passes on rev A and the rev B bench on rev B, with mutants and
  coverage;
- the ECO scripts (`flow/spare_eco.py`): spares found by query, wires of
  the touched nets taken off and routed again from M2 up, every rev A
  wire held for the route and compared with rev A's after it, the list of
  used spares written;
- rev B sign-off of the slice (SIGNOFF PASS) and the controller (rev A's
  database), and of the top (SIGNOFF OPEN on the IR `tool:` row alone),
  with every own check passing but the two pending rows below;
- the layer XOR of rev A against rev B at every level, identical below V1;
- the hand-off views (`make handoff`, run on R33's layouts) and the
  integration notes;
- flat hold across the partitions' edges at the top, which R32 missed by
  1.9 ps and R33 passes with +9.1 ps.

Open items of the release (each a row in `signoff/pending` where it is a
check):

- the IR `tool:` row at the top, at both revisions (above);
- one `make signoff` that builds both revisions on the release commit in
  one piece: R33's target stopped at the top's first step, and its
  remaining steps ran in the clone with the target's commands;
- the spare check's reach at the top: 6 to 8 of 13,793 logic cells lie
  beyond 15 um of a spare of each kind in rev A, and after rev B's patch
  took 90 spares, NAND2xp5 and BUFx2 reach only part of the logic;
- two of the controller's 41 SRAM clock pins lie outside their flops'
  range at FF, in the controller alone and in the top's flat check.

## Targets and results

The table gives each target of the specification against the measured
figures of rev A and rev B in R35 (main at d724fa9; run record section
23). Sign-off figures come from `signoff run`, own figures from `make
own-checks`, `make LEVEL=pbr_top flat-checks` and `revb-checks`. Figures
that rest on the SRAMs' typical-only views are estimates, as the sign-off
notes say. Release 1.0's figures (R33) and earlier runs are in
[runs/README.rst](runs/README.rst).

| Target | Specification | Rev A (R35) | Rev B (R35) |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup slack +35.2 ps slice, +5.8 ps controller, +8.7 ps top; flat +5.8 ps; `core_open_reg` to `axil_wready` +50.6 ps | +36.9 ps slice; controller as rev A; top +8.6 ps; flat +5.8 ps |
| Hold, 8 ps uncertainty, every corner | met | +5.9 ps slice, +8.1 ps controller, +5.8 ps top (at FF, a completion input; +6.3 ps at SS, a host input); flat, functional mode: +6.3 ps at SS and +5.8 ps at FF (+36.6 and +13.8 ps across partitions' edges); flat, shift mode: +23.6 ps at SS and +7.8 ps at FF (+72.8 and +14.4 ps across partitions' edges) | +5.6 ps slice; top -2.2 ps at FF (fails: `dec_ready[7]` into host 7's new event register), +5.9 ps at SS; flat, functional mode: +5.9 ps at SS and -2.2 ps at FF (fails, the same path); flat, shift mode: +23.6 ps at SS and +1.5 ps at FF |
| Throughput | 4 lookups per cycle | 4.000 (completions 4.000), and 4.000 with every report on its decision's egress port over eight egress ports (busiest stream 0.637 reports per cycle), bench workload; main's RTL, after R35: 4.000 sustained over 33,000 cycles in all ten bench steady cases (up to four streams at 0.953, five at 0.797), seeds 1 to 4 | 4.000, rev B bench workload |
| Throughput during a drain | at least 3.9375 | 3.966 | 3.966 |
| Decision latency | at most 12 cycles | 9 | 9 |
| Cells per slice | 22,000 | 22,078 at synthesis, 25,246 placed with the tree, spares and repair, `DECODERS_PER_PORT` = 18 | 22,081 at synthesis of the patched RTL; 25,246 placed (21 spares used, none added) |
| Cells of the controller | 24,300 (first estimate 18,000) | 32,021 at synthesis with the four-entry completion queues, 34,591 placed; main's RTL, after R35: 41,618 at synthesis with six entries (specification, section 7.8) | unchanged |
| Cells of the top's own logic | 10,000 | 7,473 at synthesis, 14,715 placed with the tree, 1,278 spares and repair | 14,715 placed (90 spares used, none added) |
| SLVT share | at most 25% | 2.6% slice, 5.0% controller, 1.5% top | unchanged (no cell changed) |
| Insertion delay | 350 ps partition, 595 ps top | 189.8 to 239.3 ps in the slices, 205.1 to 242.6 ps in the controller, 415.8 to 482.1 ps from the top's clock pin at SS | rev A's tree |
| Clock skew | 80 ps partition, 100 ps block | 48.2 ps slice, 37.5 ps controller; 66.4 ps at SS and 55.5 ps at FF over the block | rev A's tree |
| SRAM clock pins within their flops' range | every pin | 39 of 41 at SS and at FF (the miss is in the controller; pending row) | the same miss as rev A (pending row) |
| Port skew | 50 ps (sign-off's bar at 1 GHz on ASAP7) | slice 24.5 ps, controller 22.3 ps, top 36.1 ps | top 36.0 ps |
| Static IR drop | 0.75% partition, 1.75% top | slice 0.196% and controller 0.623% pass sign-off; top 0.650% VDD and 0.687% VSS by the own check `ir-partitions`; sign-off reads 4.47% and 3.85% (`tool:` row) | slice 0.196%; top 0.650% and 0.687% by `ir-partitions`, sign-off 4.47% (`tool:` row) |
| Power at TT, workload activity | reported | slice 40.6 mW, controller 77.6 mW, block 246.4 mW with each partition at its own run's power | slice 40.6 mW, block 246.4 mW |
| Spare cells | 2% of instances, each kind within 15 um | 594 slice (2.35%), 774 controller (2.24%), 1,278 top (8.69%); reach misses 4 repair buffers at the top (pending row) | slice: 21 used, 573 left (2.27%), the check passes with the used list; top: 90 used, 1,188 left (8.07%); reach misses around the router, BUFx2 reaches 10,216 and NAND2xp5 10,424 of 13,385 logic cells (pending row) |
| Scan | full scan, chains within one clock | shift simulation passes through every chain: 4 chains of 4,934 flops in the slice, 4 chains of 3,577 in the controller, 5 chains of 26,095 flops at the top | passes with the used spare flops on their chains: slice 4,934 flops, top 5 chains of 26,095 flops |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | sign-off's coverage and mutants checks pass at every level; survivors: slice 108 (control), controller 92 and 104 (control), top 25 and 28 (the controller's merge) | pass at the slice and the top on the patched RTL |
| Global-route overflow | none | 0 at every level | 0 in the ECO's global route |
| DRC, LVS | clean | LVS and the DRC deck's judged rules pass at every level | pass at the slice and the top |
| Die area (goals) | 12,900, 11,245 and 96,100 um2 | 12,896, 11,242 and 96,085 um2 | unchanged; cells added, removed, resized and moved all 0 (goals) |
| Metal-only rev B | devices, M1 and V0 identical | (rev A) | layer XOR identical below V1 at the slice, the top and the controller ([slice](runs/reports/revb_layer_xor_slice_r35.txt), [top](runs/reports/revb_layer_xor_top_r35.txt), [controller](runs/reports/revb_layer_xor_rebind_r35.txt)) |
| Sign-off | SIGNOFF PASS | slice and controller SIGNOFF PASS; top SIGNOFF OPEN on the IR `tool:` row | slice SIGNOFF PASS; controller rev A's; top SIGNOFF FAIL, 27 passed: hold -2.2 ps at FF and two pins up to 2.5 ps over the 320 ps slew limit, with the rev B patch's cell positions of release 1.0 (pending rows) |
| Release bars (`signoff run --release`) | nothing open | not run on R35 | not run on R35 |

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | The plan: units, pipeline, floorplan, clocking, derived sizes and margins |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan and the test or run for each |
| [doc/model_checking.rst](doc/model_checking.rst) | The Murphi models of the rebind protocol and the pipelines |
| [doc/integration.rst](doc/integration.rst) | Integration notes: pins, clocks, resets, budgets, insertion delay, supplies, scan, hand-off views |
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
| KLayout (and its Python module) | GDS merge, pictures and the layer XOR of two revisions |
| GNU patch | Rev B sources, patched on a copy |
| Rumur | Murphi models (`make model`, outside CI) |
| Python 3 with pytest | Reference model tests |

The ASAP7 kit and its macros are read where they are installed
(`$FLOW_HOME/platforms/asap7`).

## Use

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the reference model's tests, the sign-off function checks
at every level (lock, design, bench, mutants, coverage), the slice flow
through global placement with its checks, the plan checker against a
planted fault, the rev B function checks on the patched copy (`signoff run
signoff/pbr_slice_revb.toml` and `pbr_top_revb.toml` with `--only
lock,design,bench,mutants,coverage`), `signoff run --early` at every
level, and the bench's steady-state cases (`make bench-steady`).

| Command | Result |
|---|---|
| `make signoff` | Every level of both revisions from a clean checkout: rev A to GDS, `signoff run` at every level and the own checks below, and rev B's ECOs, sign-off and checks (`revb-layout`, `revb-checks`), each step started as soon as its inputs are there; `SIGNOFF_ARGS=--record` passes `--record` to every sign-off run, and `build/signoff_time.txt` holds each step's time |
| `make LEVEL=pbr_slice gds` | One level to GDS (stages `synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`) |
| `make LEVEL=pbr_top gds` | The top on the partitions' routed views, which are brought up to date first |
| `make LEVEL=pbr_slice own-checks` | Scan shift simulation through every chain, spare cells, SLVT share, utilization and channels |
| `make LEVEL=pbr_top flat-checks` | Flat timing across the hierarchy in the functional and the shift mode (setup and hold at SS, hold at FF) with its planted hold miss (`flat-timing-fault`), clock trees, four-state simulation, IR drop with the partitions' current spread over their pins (`ir-partitions`) |
| `make LEVEL=pbr_top layout-image` | Picture of the routed layout from the final GDS |
| `make LEVEL=pbr_slice partition-latency` | A partition's mean clock latency to its flops, which the top's trunk is timed to (`PARTITION_CLOCK_PS`) |
| `make LEVEL=pbr_slice check-floorplan` | The placed level held to its floorplan and scan plan |
| `make LEVEL=pbr_slice revb-layout` | Rev B of a level from rev A's routed database: spare ECO, views, GDS, and synthesis of the patched RTL (`revb-source`, `revb-synth`) |
| `make LEVEL=pbr_slice revb-checks` | Rev B sign-off, own checks with the list of used spares, the spare check's planted miss and the layer XOR against rev A |
| `make LEVEL=pbr_slice revb-splice-fault` | The ECO's splice run with bridges that end at the tap pin's centre, where it must fail on the branches that they miss |
| `make LEVEL=pbr_slice revb-compare-fault` | The ECO's comparison run on the connected database before the route, where it must fail on the new nets without wires |
| `make LEVEL=pbr_slice layer-xor REFERENCE_GDS=...` | Layer by layer XOR of two GDS files; fails on any change below V1 (`layer-xor-fault` plants one) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level of rev A and rev B under `build/handoff/`, with a manifest for each |
| `scripts/run_excerpts.sh CLONE RUN` | Report excerpts of a `make signoff` run and its release runs, from the logs of the checkout that it built in, into `runs/reports/` |
| `make model` | Both Murphi models; `make -C model faults` runs their planted faults |
| `make decoder-study` | Slice cell counts against `DECODERS_PER_PORT` |
| `make bench-steady` | The bench's `steady` run, cases 1 to 10 on seeds 1 to 4 (`STEADY_CASES`, `STEADY_SEEDS`), in a Verilator build of its own under `build/bench_steady/`; fails on any run that fails, stops without a verdict or prints a line that it does not read; the runs of a listed miss (`STEADY_MISSES`, none at present) must fail on the steady rule instead |
| `python3 -m pytest tests` | Reference model tests |

Runs are pinned at a thread count (`THREADS`, four by default), and
results repeat exactly only at one count. R1 to R4 used `THREADS=6` for the
partitions and `THREADS=10` for the top, R5 eight threads, R6 and R7 five
and six, R8 and R9 ten, and R13 and R14 four; `make signoff` pins eight for
the slice, six for the controller and ten for the top (R12). `build/` is
where every result goes; make rebuilds each stage when the content of its
inputs changes. `designs/*.json` are written by `scripts/write_designs.py`.

## Open items

The first items are main's since release 1.0; the rest stand for main
and release 1.0 alike.

- No `make signoff` on main has run from a clean checkout in one piece.
  R35 ran in the development build on R34's slice and on the first ECO
  round of R34's controller, both with main's inputs, and was started
  three times (run record, section 23).
- The top's rev B ECO of R35 misses hold by 2.2 ps at FF and leaves two
  pins up to 2.5 ps over the slew limit (section "Main and run R35"). The
  cell positions in `eco/revb/pbr_top.toml` were chosen on release 1.0's
  top and have not been chosen again on R35's. Each host's event register
  now takes three delay buffers in place of two, since R35's hold miss at
  host 7 lies behind a spare flop on a leaf 49 ps later than the register
  that its input delay is referred to and its setup has 301 ps to spare
  (R35 at SS, sign-off's parasitics);
  the patch has not been run on a layout since. Release 1.0's rev B ECO
  ran with the file at 7dfb958.
- The controller's RTL after R35 (six entries a stream, pressed streams
  first) is not signed off, so main is not laid out and signed off as a
  whole. It synthesises to 41,618 cells and 7,465 um2 of cells and
  macros, 69% of its fixed core of 10,789 um2 before the tree and repair,
  where R35's four-entry controller had 6,361 um2 (59%) at synthesis.
  Trial run R36 laid out the controller of e1d5fc1, six entries before
  the fix of R26, in its fixed outline: 79.1% utilization after the tree,
  0 overflow and 0 routing violations, and the flow's own timing at +5.1
  ps of setup and +5.0 ps of hold at global route and +5.2 ps of setup
  after its second ECO round; it was not signed off (run table). Run R37
  laid out main's controller (e774505's RTL) in the same outline: 79.2%
  after the tree, 0 overflow and 0 routing violations, and `signoff run
  --record` ends with SIGNOFF FAIL on setup at SS alone, -32.7 ps from
  `rst_n` into `u_reports.fresh[14]_reg` (25 endpoints, -293.8 ps in
  all), whose clock arrives 37 ps before the mean arrival that the input
  delay is referred to; hold +8.1 ps, die 11,242 um2, 80.3 mW, every
  other check passing (run record `clean_signoff.rst`, section 24). The
  top has not been laid out on it, and `runs/signoff.csv` keeps R35's
  figures. `make bench-steady` runs rev A's bench only.
- A stream that is not pressed keeps `cpl_ready` high, but its reports
  wait for as long as a pressed stream holds a report for the same slice
  in every cycle, with no bound on that wait (specification, section
  4.4). A poll of their row merges them, and a poll takes a pick slot
  after 16 cycles at most, so a drain still ends; the bench's drains end
  within their bounds. The pipeline model does not reach the case (model
  checking, section 4).
- Mutants that survive the bench on main's RTL (`signoff run --only
  lock,design,bench,mutants,coverage` at e774505, both bars met): in the
  controller's own run number 23 (the entry mask term of slice 0's merge
  inverted) and number 105 (the counter's `b_valid` reset, control draw);
  drawn at the top, number 2 (the entry mask update of slice 1's merge
  enabled in every cycle, which differs only when a drain poll forces its
  way in) and numbers 26 and 27 (an entry's drop flag held clear in the
  byte match of slice 2's merge, which counts a dropped report that is
  merged). The outstanding run's mirror of the completion path sends no
  dropped reports and no drain polls, and starts from turns that it sets,
  so the rule that the lowest-numbered stream and entry win after reset is
  not checked by it.
- The Murphi pipeline model has two report streams and one merge
  pipeline, and the reports for other slices hold their entries for the
  whole run (model checking, section 4).

The top is not signed off: `signoff run` on R35's top ends with SIGNOFF
OPEN, as R33's did at both revisions, and `signoff/pending` lists what is
open, with its figure and cause; the own checks that miss stand there too,
under keys without a colon.

- IR drop at the top, a `tool:` item: the solver that the ir check runs
  puts a hardened partition's current on one node of each of its supply pin
  shapes, at the partition's centre line, so the current runs along the
  partition's own M6 stripes to their middles, and the check reads 4.34% on
  VDD and 3.75% on VSS against 1.75% (R15, R16, R29, R31, R32 and R33 at
  both revisions), and 4.47% and 3.85% in R35, whose controller draws
  77.6 mW against 75.4 (signoff 1.6d in R29 and after; R16's retry in
  [runs/reports/top_ir_retry_r16.txt](runs/reports/top_ir_retry_r16.txt)).
  Without the partitions' own sign-off runs the check passes with 0.60%,
  because it then gives the partitions no power at all, and says that
  nothing fails under the row: that pass is not taken. In the partition
  the current enters along the stripes, and its own run covers that drop.
  The own check `make LEVEL=pbr_top ir-partitions`
  (`scripts/ir_partitions.tcl`) stands in for it: the same bumps, powers
  and resistances, with each stripe cut into 5.4 um pieces of its own; it
  passes with 0.722% and 0.775% (R33) and 0.650% and 0.687% (R35), and
  it failed on R11's sparser mesh (1.97% and 1.99%).
- Two of the controller's SRAM clock pins land up to 0.5 ps after its
  latest flop at FF (155.6 against 155.1 ps alone, R15), though each SRAM's
  leaf buffer is sized to its leaf; flat, the same two pins miss (R16 to
  R33 at FF, R35 at SS and FF).
- At the top, 4 to 9 repair buffers on long channel nets lie beyond 15 um
  of a spare cluster (R16 to R35; 80 port buffers in R15, before the ports
  counted). After rev B's patch took 90 spares, NAND2xp5 and BUFx2 reach
  only part of the top's logic around the router (pending row).
- No single `make signoff` from a clean checkout has built both revisions
  on one commit in one piece. R33's target, on 2b98fc8, built the
  partitions and the slice's rev B, but the top's first step stopped: the
  top's make exports `PARTITION_HOLD_DERATE`, and the make that it ran
  for the slice's views took the value, changed the slice's clock-tree
  stamp and stopped on the derate's guard. 7dfb958 gives the variable an
  empty default; the top and the remaining steps then ran in the clone
  with the target's commands and order (run record, section 18). R28, R29
  and R32 ran into other faults, which are mended (run record, sections 7
  to 17).
- The detailed placer's mirroring is not repeatable from run to run. The
  slice's clock-tree stage mirrored one cell more in R28 than in R16 and
  R29, and the top's place stage one cell fewer in R32 than in R29. The
  partitions' figures have been R16's to the last digit in R29, R32 and
  R33, but a rebuild of the top can come out as another layout. Why the
  placer is not repeatable was not looked into.
- The cause of R32's rev B short was not found. In R32 the router laid an
  ECO branch of the top's rev B straight up M3 across another net's held
  rev A segment and reported 0 violations; no check of the ECO flow looks
  for shorts, and sign-off's routing and lvs checks found it. R33's rev B
  route at the top, on another layout, ended with 0 violations, and its
  routing and lvs checks pass.
- The top's power-grid stamp reads `PDN_M5_PITCH_UM` from the calling
  make, so a direct `make LEVEL=pbr_top` in a build made by `make
  signoff` redoes the top from its power grid unless the variable is
  given as `make signoff` gives it (2.7). The slice's rev B report lists
  the patched source tree among its inputs, so a change to the top's rev
  B RTL makes the top's levels check fail until the slice's rev B
  sign-off is made again (R27).
- The hand-off's SDC files source the sign-off tool's `sdc.tcl` for the
  mean clock arrival. `make handoff` writes both revisions; on R33's
  layouts it wrote each revision's views with a manifest
  ([runs/reports/handoff_r33.txt](runs/reports/handoff_r33.txt)). The
  three SPEF files of a level are one extraction, since ASAP7 has one set
  of rules.

Release 1.0's RTL is that of commit dd4a33a, which every rev A run from R1 to
R33 was built from. Main's RTL differs in the controller's completion
queues and the top's AXI4-Lite port (above). The outlines are fixed as
built (specification, section 7.8).

Known weaknesses:

- The top's hold repairs read each partition's launches at an early
  derate of 0.90, against the constraints' 0.95 that sign-off reads
  (`PARTITION_HOLD_DERATE`), because flat timing across the hierarchy
  reads hold at the partitions' outputs worse than the top's session on
  their views: by 6.9 ps on R32's worst such path, by 8.6 ps on R33's
  (+9.1 against +17.7 ps) and by 5.5 ps on R35's at FF (+13.8 against
  +19.3 ps). Why the views read better was not found.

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
- The release of a waiting port after a commit grows with the batch,
  because the controller drains the records one at a time in record order
  and commits after the last (Hatchery-PBR interface specification,
  section 11.1).
- Mutant survivors of the control draws in R35: the controller's mutant
  104 (a reset term of a counter's write-back valid, whose effect the next
  sweep clears before any read; 103 in release 1.0), the controller's
  mutant 92 (a merge's round-robin pointer moved in every cycle, which
  changes the order of picks but not the counts) and the slice's mutant
  108 (rev B's 109, the same term; a configuration data register loaded
  every cycle, which the router's held data hides at the top's pins). None
  shows at the top's pins in the cases tried; the slice's would show at
  its own pins, which no bench of the slice alone drives. The top's two
  survivors are listed above.
