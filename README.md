# Hatchery-PBR

Hatchery-PBR is the port-based routing and binding lookup engine of a 16-port
CXL fabric switch, in ASAP7 at 1.0 GHz. It gives every CXL.mem and CXL.io
request from eight host ports an egress port, a DPID and a logical device, at
four lookups per cycle, and rebinds batches of bindings atomically while
traffic runs. It is built as four lookup slices (`pbr_slice`), one rebind
controller (`pbr_rebind`) and a top (`pbr_top`) with the AXI4-Lite register
block, the spine and the port registers.

![Routed top level](runs/pictures/pbr_top_layout.png)

The picture is rev A's routed top (R33), drawn from its GDS by `make
LEVEL=pbr_top layout-image`: the four slices in the corners, each with its
SRAMs (dark) along its outer edge, the rebind controller at the bottom
centre with its own SRAMs, and the top's register block, spine and port
registers in the channels between them. The die is 366.1 x 262.4 um.

Every level has been taken through clock trees, routing, an ECO stage,
fill and GDS, and through a whole `signoff run` (runs R1 to R32 in
[runs/README.rst](runs/README.rst)). R16 is `make signoff` on a clean
clone of commit a295c43, every level from the RTL in 230 minutes
([runs/clean_signoff.rst](runs/clean_signoff.rst)); it is rev A, whose
routed databases rev B is built on. R29, `make signoff` on a clean clone
of ffb20b0 on a new machine, rebuilt the same layout: the partitions'
sign-off figures are R16's to the last digit, and the top's lie within
0.1% of R16's in cell area, wire length and power (setup +14.4 ps against
+6.0 ps). In R16 and R29 the slice and the rebind controller end with
SIGNOFF PASS. The top ends with SIGNOFF OPEN and is not signed off: every
check passes but the IR drop, whose row in `signoff/pending` is a `tool:`
item (the sign-off solver puts each partition's current at the middle of
its supply stripes); the project's own IR check stands in for it and
passes. Two own checks miss (open items below). The RTL of rev A is
frozen. R28, `make signoff` on a clean clone of 6a263d7, is the one
rebuild that did not repeat R16: one run of the slice's clock-tree stage
mirrored one cell more, and the top built on that slice is another
layout. R32, on a clean clone of 8c18cfd, built the same partitions once
more and a third top layout: the detailed placer mirrored one cell fewer
in the top's place stage than in R29's, so that nine spare flops lie in
the other orientation. The placer's mirroring is not repeatable from run
to run here, and that explains R28 too (one cell more in the slice's
clock-tree stage); why it is not repeatable was not looked into. R32's
top ends with SIGNOFF OPEN on the IR row alone (setup +7.4 ps, hold +5.0
ps), but its flat timing misses hold at FF by 1.9 ps on one path from a
slice into the top (open items below).

Rev B is specified (specification, section 11; interface specification,
section 11), and its RTL and testbench changes are patches in `eco/revb/`
that make applies to a copy; the rev B testbench passes all its runs on the
patched RTL, with mutants and coverage. Rev B is a spare-cell ECO on rev
A's routed databases that leaves devices, M1 and V0 as they are: the route
runs on clones of the touched cells whose pins are shrunk by the V1
enclosure, every wire that rev A has is held FIXED for the route and
compared with rev A's after it, and the layer XOR of each rev B GDS
against rev A's shows change only from V1 up
([runs/revb_eco.rst](runs/revb_eco.rst)). With that flow (812fb8e), on
R29's rev A in the development build, the slice's rev B ends with SIGNOFF
PASS (R30: setup +36.9 ps at SS, hold +5.6 ps, R23's figures) and the
top's rev B ends with SIGNOFF OPEN on the IR `tool:` row alone (R31: 30 checks pass, setup +14.4 ps at SS, hold +4.5 ps, against R27's +0.5 and +3.0 ps on R16's top). The top's rev B registers each host's UNBOUND
transfer in a spare flop beside its ready net and reads the flag through
those registers (design review finding R21). The controller's rev B is
rev A's. In R29 itself the slice's rev B, at ffb20b0's flow, failed its
sign-off on one open net, which 812fb8e fixed. R32 built both revisions of every level on 8c18cfd, with that flow,
though not as one run (its first `make signoff` lost the top's route to
the out-of-memory killer, and the rest ran by hand with the same
targets). Its slice rev B ends with SIGNOFF PASS again (+36.9 ps, +5.6
ps). Its top rev B ends with SIGNOFF FAIL on one short on M3: the router
laid an ECO branch across a held wire of another net and reported no
violation, and no check of the ECO flow looks for shorts. It also fails
the levels check, because `make signoff` runs the slice's rev B sign-off
before the top's rev B build, which writes the slice's rev B GDS again.

## Release 1.0

Release 1.0 is not made, and no commit is named as release 1.0. R32 (8c18cfd,
[runs/clean_signoff.rst](runs/clean_signoff.rst), sections 14 to 17) is
the first build of both revisions of every level on one commit with the
rev B flow of 812fb8e. Its partitions and its slice rev B pass sign-off
and the release bars. Its top is not signed off at either revision, for
these reasons:

- Both tops are open on the IR `tool:` row. With that row open,
  `--release` fails, as it must.
- R32's rev A top misses flat hold at FF by 1.9 ps on one path, an own
  check that no pending row lists.
- R32's rev B top fails sign-off on one short (routing and lvs).
- `make signoff` did not run through as one run. Release runs beside it
  ran the machine out of memory, and a second `make signoff` on the built
  clone hit a race between two makes on one stamp, which cbab4a5 fixes.

`signoff run --release` ran on R32's layouts at every level of both
revisions, each with the partitions' release reports beside the top's:

| Level | Layout | `signoff run --release` |
|---|---|---|
| `pbr_slice` | R32 | SIGNOFF PASS, 29 checks passed |
| `pbr_rebind` | R32 | SIGNOFF PASS, 29 checks passed |
| `pbr_slice_revb` | R32 | SIGNOFF PASS, 30 checks passed |
| `pbr_top` | R32 | SIGNOFF FAIL, 29 checks passed; failed: ir, the open `tool:` row, which a release does not allow |
| `pbr_top_revb` | R32 | SIGNOFF FAIL, 27 checks passed; failed: routing and lvs (the short), levels, and ir (the open `tool:` row) |

Excerpts are in
[runs/reports/release_runs_r32.txt](runs/reports/release_runs_r32.txt),
and R29's release runs in
[runs/reports/release_runs_r29.txt](runs/reports/release_runs_r29.txt).
`runs/signoff.csv` keeps R29's rev A rows and R23's and R27's rev B rows.

Closed:

- the partitions' sign-off at both revisions;
- the rev B specification and patches;
- the ECO scripts;
- the layer XOR;
- the hand-off views.

Open:

- the IR `tool:` row at the top, at both revisions;
- the rev B top's short in R32;
- the flat hold miss of R32's rev A top;
- one `make signoff` that builds both revisions on the release commit;
- the own checks listed under open items.

## Targets and results

The table below gives each target of the specification against the
measured figures of rev A and rev B. Rev A is R16, `make signoff` on a
clean clone of a295c43, and R29, `make signoff` on a clean clone of
ffb20b0, which rebuilt R16's layout (R29's figures are given where they
differ from R16's). R32, on a clean clone of 8c18cfd (section 14 of the
run record for how it ran), built the same partitions and another top
layout, whose figures are given where they differ. Rev B's slice is R30
and its top R31, both with the
flow of 812fb8e on R29's rev A databases in the development build; R23
and R27 are the same patches on R16's databases with the flows of 439ee2c
and 911d981, whose figures R30 repeats and R31 is compared with; R32's
slice rev B repeats R30. The
controller's rev B is rev A's database. Sign-off figures come from
`signoff run`, own figures from `make own-checks` and `make
LEVEL=pbr_top flat-checks`. Figures that rest on the SRAMs' typical-only
views are estimates, as the sign-off notes say.

| Target | Specification | Rev A (R16, a295c43; R29, ffb20b0; R32, 8c18cfd) | Rev B (R30, R31, 812fb8e; R23, R27; R32, 8c18cfd) |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup slack +35.2 ps slice, +5.6 ps controller, +6.0 ps top; flat +5.6 ps (R29: top +14.4, flat +5.6; R32: top +7.4, flat +5.6) | +36.9 ps slice (R30, R23, R32); controller as rev A; top +14.4 ps (R31), +0.5 ps (R27) |
| Hold, 8 ps uncertainty, every corner | met | +5.9 ps slice, +7.0 ps controller, +7.9 ps top; flat +1.5 ps at FF (R29: top +4.5, flat +1.1; R32: top +5.0, flat -1.9 ps on one path, a miss) | +5.6 ps slice (R30, R23, R32); top +4.5 ps (R31), +3.0 ps (R27) |
| Throughput | 4 lookups per cycle | 4.000 (completions 4.001), bench workload | 4.000, rev B bench workload (R23, R27) |
| Throughput during a drain | at least 3.9375 | 3.966 | 3.966 (R23, R27) |
| Decision latency | at most 12 cycles | 9 | 9 (R23, R27) |
| Cells per slice | 22,000 | 22,078 at synthesis, 25,246 placed with the tree, spares and repair, `DECODERS_PER_PORT` = 18 | 22,081 at synthesis of the patched RTL; 25,246 placed (21 spares used, none added) |
| Cells of the controller | 24,300 (first estimate 18,000) | 24,262 at synthesis, 26,681 placed | unchanged |
| Cells of the top's own logic | 10,000 | 7,452 at synthesis, 15,102 placed with the tree, 1,269 spares and repair | 7,495 at synthesis of the patched RTL; 15,102 placed (90 spares used, none added) |
| SLVT share | at most 25% | 2.6% slice, 4.2% controller, 1.1% top | unchanged (no cell changed) |
| Insertion delay | 350 ps partition, 595 ps top | 192.5 to 244.9 ps in the slices, 215.3 to 239.2 ps in the controller, 508.0 to 589.4 ps from the top's clock pin at SS (R29: 505.1 to 589.9 ps; R32: 512.4 to 589.6 ps) | rev A's tree; flat 508.0 to 589.0 ps at SS (R27) |
| Clock skew | 80 ps partition, 100 ps block | 48.2 ps slice, 23.9 ps controller; 81.5 ps at SS and 55.3 ps at FF over the block (R29: 84.8 and 49.9 ps; R32: 77.2 and 58.8 ps) | 81.0 ps at SS and 55.9 ps at FF over the block (R27) |
| SRAM clock pins within their flops' range | every pin | 41 of 41 at SS, 39 of 41 at FF (miss, in the controller; R29 the same) | the same miss (R27) |
| Port skew | 50 ps (sign-off's bar at 1 GHz on ASAP7) | top 41.7 ps (R29: 39.1 ps; R32: 43.3 ps) | top 41.9 ps (R27) |
| Static IR drop | 0.75% partition, 1.75% top | slice 0.196% and controller 0.623% pass sign-off; top 0.725% VDD and 0.779% VSS by the own check `ir-partitions`; sign-off reads 4.34% and 3.75% (`tool:` row; R29 the same, own check 0.734% and 0.787%) | slice as rev A (R23); top 0.725% and 0.787% by `ir-partitions`, sign-off 4.34% (`tool:` row, R27) |
| Power at TT, workload activity | reported | slice 40.7 mW, controller 75.4 mW, block 245.7 mW with each partition at its own run's power | slice 40.7 mW, block 245.7 mW (R23, R27) |
| Spare cells | 2% of instances, each kind within 15 um | 594 slice (2.35%), 657 controller (2.46%), 1,269 top (8.40%, the reach rule's count); reach misses 7 to 9 repair buffers at the top | slice: 21 used, the check passes with the used list (R23); top: 90 used, 1,179 left (7.81%), reach misses around the router (pending row, R27) |
| Scan | full scan, chains within one clock | shift simulation passes through every chain: 4 chains of 4,934 flops in all in the slice, 4 x 729 controller, 5 chains of 25,430 flops at the top | passes with the used spare flops on their chains: slice (R23), top 5 chains of 25,430 flops (R27) |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | sign-off's coverage and mutants checks pass at every level; survivors: controller 103, slice 108 | pass at the slice and the top on the patched RTL; slice survivor 109, the same term ([runs/reports/revb_function_r18.txt](runs/reports/revb_function_r18.txt)) |
| Global-route overflow | none | 0 at every level | 0 in the ECO's global route of the touched nets, slice (R23) and top (R27) |
| DRC, LVS | clean | LVS and the DRC deck's judged rules pass at every level | pass at the slice and the top (R23, R27) |
| Die area (goals) | 12,900, 11,245 and 96,100 um2 | 12,896, 11,242 and 96,085 um2 | unchanged; cells added, removed, resized and moved all 0 (goals) |
| Metal-only rev B | devices, M1 and V0 identical | (rev A) | layer XOR identical below V1 at the slice, the top and the controller ([slice](runs/reports/revb_layer_xor_slice_r23.txt), [top](runs/reports/revb_layer_xor_top_r27.txt), [controller](runs/reports/revb_layer_xor_rebind_r23.txt)); R30 and R31 the same ([slice](runs/reports/revb_slice_eco_r30.txt), [top](runs/reports/revb_top_eco_r31.txt)), with every rev A wire held for the route |
| Sign-off | SIGNOFF PASS | slice and controller SIGNOFF PASS; top SIGNOFF OPEN on the IR `tool:` row (R16, R29, R32) | slice SIGNOFF PASS (R30, R23, R32); top SIGNOFF OPEN on the same IR `tool:` row (R31), SIGNOFF OPEN on the same row (R27); R29's slice rev B at ffb20b0's flow SIGNOFF FAIL on one open net; R32's top SIGNOFF FAIL on one short (routing, lvs) and on the levels check (the slice's rev B GDS written again after its sign-off) |
| Release bars (`signoff run --release`) | nothing open | R29 and R32: slice and controller SIGNOFF PASS; R29's top SIGNOFF FAIL on the open IR `tool:` row alone; R32's top SIGNOFF FAIL on the open IR `tool:` row alone (29 checks passed) | R30 and R32: slice SIGNOFF PASS, 30 checks passed; R32's top SIGNOFF FAIL on the short, the levels check and the IR row (27 checks passed) (R27: top SIGNOFF FAIL on the IR row alone) |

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
lock,design,bench,mutants,coverage`), and `signoff run --early` at every
level.

| Command | Result |
|---|---|
| `make signoff` | Every level of both revisions from a clean checkout: rev A to GDS, `signoff run` at every level and the own checks below, and rev B's ECOs, sign-off and checks (`revb-layout`, `revb-checks`), each step started as soon as its inputs are there; `SIGNOFF_ARGS=--record` passes `--record` to every sign-off run, and `build/signoff_time.txt` holds each step's time |
| `make LEVEL=pbr_slice gds` | One level to GDS (stages `synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`) |
| `make LEVEL=pbr_top gds` | The top on the partitions' routed views, which are brought up to date first |
| `make LEVEL=pbr_slice own-checks` | Scan shift simulation through every chain, spare cells, SLVT share, utilization and channels |
| `make LEVEL=pbr_top flat-checks` | Flat timing and clock trees across the hierarchy, four-state simulation, IR drop with the partitions' current spread over their pins (`ir-partitions`) |
| `make LEVEL=pbr_top layout-image` | Picture of the routed layout from the final GDS |
| `make LEVEL=pbr_slice partition-latency` | A partition's mean clock latency to its flops, which the top's trunk is timed to (`PARTITION_CLOCK_PS`) |
| `make LEVEL=pbr_slice check-floorplan` | The placed level held to its floorplan and scan plan |
| `make LEVEL=pbr_slice revb-layout` | Rev B of a level from rev A's routed database: spare ECO, views, GDS, and synthesis of the patched RTL (`revb-source`, `revb-synth`) |
| `make LEVEL=pbr_slice revb-checks` | Rev B sign-off, own checks with the list of used spares, the spare check's planted miss and the layer XOR against rev A |
| `make LEVEL=pbr_slice revb-splice-fault` | The ECO's splice run with bridges that end at the tap pin's centre, where it must fail on the branches that they miss |
| `make LEVEL=pbr_slice revb-compare-fault` | The ECO's comparison run on the connected database before the route, where it must fail on the new nets without wires |
| `make LEVEL=pbr_slice layer-xor REFERENCE_GDS=...` | Layer by layer XOR of two GDS files; fails on any change below V1 (`layer-xor-fault` plants one) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level of rev A and rev B under `build/handoff/`, with a manifest for each |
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

The top is not signed off: `signoff run` on R16 ends with SIGNOFF OPEN, and
`signoff/pending` lists what is open, with its figure and cause; the own
checks that miss stand there too, under keys without a colon.

- IR drop at the top, a `tool:` item: the solver that the ir check runs
  puts a hardened partition's current on one node of each of its supply pin
  shapes, at the partition's centre line, so the current runs along the
  partition's own M6 stripes to their middles, and the check reads 4.34% on
  VDD and 3.75% on VSS against 1.75% (R15 and R16). Tried again on
  R16's top with signoff 1.6d as issued now, with the partitions' own
  sign-off runs in place: the same 4.34% and 3.75% at `u_rebind`
  ([runs/reports/top_ir_retry_r16.txt](runs/reports/top_ir_retry_r16.txt)).
  Tried again in R29 and R31 (rev B), with signoff 1.6d: 4.34% and
  3.75% at `u_rebind` once more
  ([runs/reports/make_signoff_r29.txt](runs/reports/make_signoff_r29.txt)).
  Tried again alone on R29's top (`--only ir`) and in R32 at both
  revisions, with signoff 1.6d: 4.34% and 3.75% again (run record,
  section 17).
  Without those runs the check passes with 0.60%, because it then gives the
  partitions no power at all, and says that nothing fails under the row:
  that pass is not taken. In the partition the current enters along the stripes, and
  its own run covers that drop. The own check
  `make LEVEL=pbr_top ir-partitions` (`scripts/ir_partitions.tcl`) stands in
  for it: the same bumps, powers and resistances, with each stripe cut into
  5.4 um pieces of its own; it passes with 0.725% and 0.779% (R16), and it
  failed on R11's sparser mesh (1.97% and 1.99%).
- Two of the controller's SRAM clock pins land up to 0.5 ps after its
  latest flop at FF (155.6 against 155.1 ps alone, R15), though each SRAM's
  leaf buffer is sized to its leaf; flat, the same two pins miss (R16).
- At the top, 7 to 9 repair buffers on long channel nets lie beyond 15 um of
  a spare cluster (R16; 80 port buffers in R15, before the ports counted).
- The top's margins are +6.0 ps setup and +7.9 ps hold (R16), and flat hold
  at FF is +1.5 ps; R15's worst paths were port-register inputs. A clean
  rebuild repeats them within the record check's 2%, but they were not
  raised.
- Rev B: the spare ECO keeps the wires of the nets that only gain loads
  and routes branches to them (R18), and routes on clones of the touched
  cells whose pins are shrunk by the V1's M1 enclosure, so that no
  enclosure reaches past a real pin (R19). Since R23 the pins of the nets
  that keep their wires are shrunk too but keep their kept V1 landings,
  after the router's repair moved such a landing past a pin's end at the
  top (R21) and, with the landings off the clones, cut three kept wires
  in the slice and one at the top (R22). The comparison below V1 and the
  layer XOR pass at every level. R21 moved the slot owner's head-valid
  terms to its last gate and its last gates beside their loads, and the
  slice's setup went from -38.0 ps (R20) to +36.9 ps. The slice's router
  ended with 51 violations of its own in R23, which the sign-off deck's
  sampled windows did not flag; with every rev A wire held FIXED for the
  route (R30) it ends with none, as the top's does.
- Rev B of the top: R23 and R24 read the UNBOUND transfers at the pins and
  missed setup by 798.0 and 308.8 ps, since `dec_ready` leaves 0.42 ns of
  the cycle and the encoder needs more. R25 to R27 register each host's
  transfer beside its ready net and read the fields through those
  registers, with the same outcomes at the pins; R27's sign-off passes
  every check but the IR `tool:` row, and its own checks pass but two: the
  spare check, whose reach misses around the router after the patch took
  90 spares (NAND2xp5 reaches 9,954 of 13,781 logic cells), and the clock
  tree check's two SRAM pins of the controller, as in rev A. Both are
  pending rows. Setup at SS is +0.5 ps on rev A's own worst path, from
  `dec_ready[0]` to its port's clock gate, which is +6.0 ps in rev A; host
  0 reads ready through rev A's inverter on that net, since a new tap cost
  the path 9.3 ps (R26).
- No single `make signoff` from a clean checkout has yet built both
  revisions on one commit. R28 (6a263d7) rebuilt rev A as another layout than R16,
  and its slice ECO changed one M1 shape on a net that it had not
  touched. R29 (ffb20b0) rebuilt R16's layout and held every untouched
  wire FIXED for the route, but the router laid a net that keeps its
  wire for a branch anew, away from the branch's bridge, and the slice's
  rev B failed its sign-off on that open net. 812fb8e holds every rev A
  wire and fails the splice where a bridge misses its net; R30 and R31
  are that flow on R29's rev A, in the development build. R29's top rev
  B was stopped in its route to leave the machine's memory to R31. R32
  (8c18cfd) built both revisions with 812fb8e's flow, but its first `make
  signoff` lost the top's detailed route to the out-of-memory killer,
  with release runs beside it. Its second `make signoff` on the built
  clone stopped at once on a race between two makes on one stamp, which
  cbab4a5 fixes, and the top's steps then ran by hand with the same
  targets.
- R32's rev B top fails sign-off on one short on M3 between `_04625_`
  and `net3021` at (234.513, 118.767) um, in the routing and lvs checks.
  The router laid the ECO branch of `_04625_` from its tap `eco_tap_17`
  straight up M3 across `net3021`'s held rev A segment, and reported 0
  violations. The ECO flow's splice and comparison look for no shorts
  between nets. The cause, and a check that fails on it, are open.
- R32's rev A top misses flat hold at FF by 1.9 ps on one path, from
  `u_slice0/dec_dpid[9]_reg` to `g_decision[0].u_port.skid_data_q[40]_reg`.
  The top's own run on the partitions' views reads +5.0 ps there. R16's
  and R29's tops have +1.5 and +1.1 ps flat. R32's rev B top misses on
  the same path by 2.0 ps. This miss has no pending row.
- In R32 the top's rev B also fails the levels check. Building the top's
  rev B wrote the slice's rev B GDS again after the slice's rev B sign-off
  had judged it (the ordering fault below, R24), and `make signoff`
  starts the slice's rev B sign-off as soon as the slice's rev B is built.
  Its power check then counted the slices at their Liberty figure only
  (82.79 mW for the block).
- The detailed placer's mirroring is not repeatable from run to run. The
  slice's clock-tree stage mirrored one cell more in R28 than in R16 and
  R29. The top's place stage mirrored 2,571 cells in R32 against 2,572 in
  R29, and nine spare flops lie in the other orientation, on partitions
  whose figures are R16's to the last digit. From there the layouts part:
  the top's setup is +6.0, +14.4 and +7.4 ps in R16, R29 and R32. Why
  the placer is not repeatable was not looked into, and R16's top was not
  compared with R29's in this way.
- Building the top's rev B writes the slice's rev B GDS again, with the
  same content, since its stamp reads the calling make's environment; the
  top's levels check then finds a slice GDS that no run of the slice has
  judged (R24), so the slice's rev B sign-off has to follow the top's rev B
  build. In the same way the top's power-grid stamp reads
  `PDN_M5_PITCH_UM` from the calling make, so a direct `make
  LEVEL=pbr_top` in a build made by `make signoff` would redo the top from
  its power grid. Neither is fixed. The slice's rev B report also lists
  the patched source tree among its inputs, so a change to the top's rev
  B RTL makes the top's levels check fail until the slice's rev B
  sign-off is made again (R27).
- The hand-off's SDC files source the sign-off tool's `sdc.tcl` for the
  mean clock arrival. `make handoff` writes both revisions; from the
  development build it wrote rev A's 33 views and rev B's
  ([runs/reports/handoff_r27.txt](runs/reports/handoff_r27.txt)). The
  three SPEF files of a level are one extraction, since ASAP7 has one set
  of rules.

The RTL is frozen (specification, section 7.8): it is that of commit
dd4a33a, which every run from R1 to R16 was built from, and none of their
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
- Rev B's release bound after a commit was first given as 64 cycles; the
  rev B testbench measured up to 74, since at full load every poll of the
  drain needs a bubble, and the bound is now derived as 96 (specification,
  section 11.1).
- Mutant survivors: the controller's mutant 103 (a reset term whose effect
  the next sweep clears before any read) and the slice's mutant 108 (rev B's
  109, the same term; a
  configuration data register loaded every cycle, which the router's held
  data hides at the top's pins). Neither shows at the top's pins in the
  cases tried; the slice's would show at its own pins, which no bench of the
  slice alone drives.
