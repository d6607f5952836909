# Pingo-GSE

Pingo-GSE is the mesh gather-scatter walker of a finite-element acoustics accelerator. It takes element records
(eight 11-bit node indices, a color and a tag) from the connectivity channel, gathers each element's eight node
values from eight node slices and hands them to the element kernel array in lane order, then adds the kernel
array's results back into per-node FP32 accumulators by read-modify-write. The top level `pingo_gse` holds the
record window and scheduler, the return crossbar and output FIFO, the scatter, load and drain paths, the sweep
controller and an APB register file. Eight hardened `pingo_slice` partitions each own 256 nodes in two gather
banks (two `fakeram_256x64` each) and two accumulator banks (two `fakeregfile_128x64` each), 64 SRAMs in all. The
target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) under the memory release that withdraws `fakeram_256x128`.

![Routed top level at the current RTL (pd-top-31, ee642be with the flow of bc35028; its sign-off fails on slew): upper slice row mirrored, spine, lower row; M7 wires drawn](runs/pictures/pingo_gse_final_31.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); review findings
and the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and run records in [runs/](runs/index.rst).

## Targets and measured results

**The current RTL of `pingo_gse` is laid out, and its sign-off run fails on slew.** Since 76536dd every reset
synchronizer's fall is taken by one flop of its clock before it enters logic, the load port has one more register
stage and `apb_irq` is a register (ee642be), so the top's netlist differs from the one that pd-top-30 laid out.
Layout run pd-top-31 (runs/Reset assertion) built it from an empty build at ee642be, went on from placement at
f864f7c, ran its two ECO rounds at f144fcf and the detour stage at bc35028. `signoff run` on that layout, with the tree
at bc35028, ends in `SIGNOFF FAIL pingo_gse (not signed off): 27 passed; failed: electrical; open: drc`:

- Timing passes in both modes at every corner: func setup +7.0 ps at SS (`u_output_fifo.g_control[6].select_q` to
  `gat_index[70]`), +103.2 ps at TT, +140.8 ps at FF; hold +11.5, +6.9 and +3.3 ps; shift setup +370.5 ps at SS.
  Routing, clocks, LVS, IR, power, gate-level simulation, bench, coverage and mutants pass.
- electrical fails on slew alone: 39 pins over 320 ps at SS (25 at TT, 33 at FF), worst `place50158/A` at
  542.4 ps. They lie on 16 nets: 10 that the ECO rounds' routes detoured or moved to thinner layers (16 pins on
  one detoured net, `net49545`), which the detour stage left because their setup slack was 50 ps or more or
  their hold slack under 50 ps; `net50957`, a scan enable net of 49 clock gate pins (9 over, at most 329.6 ps),
  over the ECO's 300 ps limit since the detailed route, which its slew rule leaves because no load lies beyond
  60 um; and 5 nets with no namesake in the routed database.
- drc is open on its `tool:` row alone, as on pd-top-30: the same 4,647 M4.W.3 markers on the SRAMs inside the
  slices (signoff 1.6d, tried again); `check_nested_macros.py` finds all 4,647 inside the slices' macros.

The own scripts on pd-top-31 pass: flat timing of both levels in both modes at SS and FF (func setup +7.0 ps and
hold +11.5 ps at SS, hold +2.4 ps at FF), withdrawn macro, Vt (SLVT 2.3% of 247,619 cells), both floorplans, scan
shift of both levels, four-state and every own check on its cases. d3eb780 gives the ECO rounds the route stage's
layer adjustments and lets the detour stage take listed nets over the slew limit, and 11b8928 has the ECO's slew
rule buffer the farther half of a net's loads when all lie within 60 um. Their run started from the routed
database at 23:58 and had not ended when this README was written, so nothing of it is in these figures.
The slice's RTL is unchanged; pd-top-31 rebuilt it to the same timing, and its sign-off on ee642be ends in
`SIGNOFF PASS pingo_slice: 28 passed` (setup +12.3 ps, hold +2.4 ps).

**`pingo_slice` is signed off; `pingo_gse` is not.** The table below describes the RTL of 794f2c4, before the reset
change, and comes from run pd-top-30: `make signoff` at
12 threads in a clean clone, whose sign-off runs and own scripts ran at 794f2c4 on 27 December 2026 on the layout
that e727c88 built (runs/Top closure, eighth round); its stages up to the second ECO round ran at a37d35a, whose
stage inputs are the same by content. The slice's run ends in `SIGNOFF PASS pingo_slice: 28 passed`, and its
`signoff run --release` in `SIGNOFF PASS pingo_slice: 29 passed`. The top's run ends in `SIGNOFF OPEN pingo_gse
(not signed off): 28 passed; open: drc`: every other check passes (timing in both modes at SS, TT and FF, routing,
slew, clocks, LVS, IR), and drc is open only on its `tool:` row, 4,647 M4.W.3 markers that all lie on the SRAMs
inside the slices, where the command draws no metal (`check_nested_macros.py` stands in and finds every marker
there). Only SIGNOFF PASS is signed off, so the top is not; the row is a fault of the command, which no change of the design closes.
Every own script passed on this layout, and `make signoff` exited 0: flat timing met in both modes at SS and FF,
and the scan shift, four-state, floorplan, Vt and withdrawn-macro checks passed.

| target | value | measured | run, commit |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS | setup +12.3 ps (func SS), hold +2.4 ps (func and shift FF), both modes and all corners met | pd-top-30's slice sign-off (layout of signoff-slice-5), 794f2c4 |
| clock, top | 1.0 GHz at SS | setup met: +4.0 ps at func SS (`u_slice_0/sc_ready` to a scatter clock gate's enable; outputs +12.2 ps), +106.5 ps at TT, +162.8 ps at FF; hold met: +8.5 ps at SS, +5.7 ps at TT, +3.1 ps at FF; shift met (setup +384.4 ps at SS) | pd-top-30 sign-off, 794f2c4 |
| clock, top, ECO | 1.0 GHz at SS | flow timer on the extraction: -44.9 ps routed; -98.5 ps after round 1's route and -7.1 ps after its 130 Vt swaps; +5.2 ps after round 2; met (0.0 ps reported, no negative slack) after the eco_clock stage | pd-top-30, a37d35a and e727c88 |
| flat timing, both levels (own script) | met in both modes at SS and FF | func SS setup +4.2 ps, hold +8.5 ps; func FF setup +162.8 ps, hold +2.4 ps; shift SS and FF met (setup +384.4 and +650.5 ps, hold +8.5 and +2.4 ps) | pd-top-30, 794f2c4 |
| clock insertion, top | planned 0.60 ns mean register arrival at SS (the plan, Clocking) | mean register arrival 0.695 ns at SS, 0.529 ns at TT, 0.435 ns at FF (sign-off) | pd-top-30 sign-off |
| port skew, top | 50 ps | 23.8 ps at SS, 18.5 ps at TT, 17.1 ps at FF over 4,121 port registers (pass) | pd-top-30 sign-off |
| clock slew, top | 60 ps at TT | 45.5 ps, no pin over (pass); 82.5 ps on a probe before the eco_clock stage | pd-top-30 sign-off |
| slew, top | 320 ps (cells), 250 ps (slice data pins, from the slice view) | no pin over: worst 304.5 ps at TT (`place48718/A`), 248.8 ps on `u_slice_0/sc_data[472]` at SS (pass) | pd-top-30 sign-off |
| sustained rate, benchmark mesh | at least 0.8 elements/cycle | 0.9764 at depth 8; 0.9764 at 4 and 0.7374 at 2 with `make bench-depth` | sign-off bench of both levels, 794f2c4; `make bench-depth` at 774161a |
| gather latency | at most 8 cycles | 7 | sign-off bench of both levels, 794f2c4 |
| slice size | about 23,000 cells | 13,430 at synthesis, 20,997 routed (`check_vt`) | pd-top-30 |
| top size | about 18,000 cells (36,000 in the limits, held to 1.5 times at synthesis) | 46,162 at synthesis, 77,465 routed (open, review P1) | pd-top-30 sign-off |
| SLVT share | at most 28% of cells | slice 2.9% of 20,997 cells; top with its eight slices 2.4% of 245,441 cells, routed (`check_vt`) | pd-top-30 |
| slice starting utilization | 54% | 53.7% | floorplan of pd-slice-2 |
| plain channels | at most 12 um | 8 um (slice macro channels), 4.32 um (between slices) | floorplans of pd-slice-2 and pd-top-24 |
| die | at most 146,480 um2 (outline at RTL freeze) | slice 136.08 x 90.18 um, top 561.60 x 260.82 um (146,477 um2) | floorplans of pd-slice-2 and pd-top-24 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.341% VDD, 0.432% VSS; top 1.26% VDD, 1.35% VSS (both estimates: typical-only macro views) | pd-top-30 sign-off of both levels |
| withdrawn macro | 0 instances | 0 in the six netlists under build/ and in the four hand-off netlists (`make views`, 15 of 15 view checks pass) | pd-top-30 |
| DRC, LVS | no error beyond a stock block's | slice: pass; top: LVS pass, routing pass (0 violations), 4,647 M4.W.3 markers, all on the slices' SRAMs (a fault of the sign-off command, listed; `check_nested_macros.py` finds 4,647 of 4,647 inside the slices' macros) | pd-top-30 sign-off |
| coverage | 90% of lines and branches | slice 100% and 100%; top 99.7% of 641 lines and 99.7% of 303 branches, one exclusion (two lines of `gse_sweep.v` not reached) | sign-off runs of both levels, 794f2c4 |

Figures that rest on the SRAMs' typical-only views (SRAM timing, macro power, IR) are estimates. `make signoff`
pins 12 threads (`SIGNOFF_THREADS`); every layout stage above ran at that count.

Closed: the slice (SIGNOFF PASS, and PASS with `--release`). At the current RTL (pd-top-31): every check of the
top's sign-off run but electrical (slew) and drc, and every own script. At the RTL of
794f2c4 (pd-top-30): every check of the top's sign-off run but drc: setup and hold in both modes at every corner,
routing, slew, its clocks (tree, clock slew, port skew), LVS, power grid, IR, equivalence, gate-level simulation,
bench, coverage and placement; flat timing, scan shift, four-state, floorplan, Vt and withdrawn-macro checks; the
hand-off views with all 15 view checks, the north pin check and the interface slack of every interface. No hand-off
views were written from pd-top-31.

Open items:

- The top at the current RTL (ee642be) is not signed off: pd-top-31's sign-off fails on 39 pins over the slew
  limit (above), and drc keeps its `tool:` row. Release 1.0 below is the RTL of 794f2c4, which has the reset
  faults that 76536dd mends (design review, Reset assertion, rows A1 to A4). The run of 11b8928 is to show whether
  the route stage's layer adjustments in the ECO rounds and the slew rule for nets whose loads all lie within
  60 um (`net50957`, a scan enable net of a BUFx16f) clear the slew misses.
- The ECO rounds' global route of bc35028 and earlier moved 149 signal nets from M6 and M7 to M2 and M3 on
  pd-top-31; the detour stage routed 19 of them again and left the rest by their slack, and a first pass that
  took all of them broke hold on input nets by up to 26.3 ps at FF.
- `eco_detour.tcl` repeats the access-point loop of `eco_route.tcl` (17 lines) and the global-route settings of
  `eco.tcl` (8 lines); a shared procedure would go in `top.tcl`, which every top stage hashes, so it waits for a
  run that rebuilds the top anyway.
- The core's reset and its copy of `presetn` are each taken by a single flop, which has most of a 1 ns cycle to
  settle before its loads sample it. No metastability figure was computed for them.
- `COUNT` under `presetn` relies on `clk` running at least three times as fast as `pclk` (interface
  specification, Resets); the sweep-control model fails at two.
- drc at the top: 4,647 M4.W.3 markers lie on the SRAMs inside the slices, whose metal the command (1.6d, tried
  again on pd-top-30 and pd-top-31) leaves out at the top, a `tool:` row in `signoff/pending`;
  `scripts/check_nested_macros.py` stands in and finds all 4,647 inside the slices' macros on both layouts.
- DRT-1231 in the ECO route: pd-top-30's first round stopped on four pins without an access point (scan enable
  pins of flops that the ECO did not touch), each in a later session, so that its route took five sessions
  (1 h 21 min); pd-top-31's stopped on two (`value[85]/SE`, `head_b[66]/SI`) in three sessions. The cause is not
  found; the loop takes each listed instance's wires off and carries the list into the second round and the
  detour stage, which each routed in one session.
- The ECO's rule that reroutes the short signal nets around a routed violation routed pd-top-29's last violation
  clean, but the first round's route then detoured five clock gate nets beside it (one to 82.5 ps of clock slew
  at TT on a probe). The detour stage (eco_clock at e727c88) routes such nets again after the rounds; how the
  router came to detour them was not read.
- The slice's fast timing view is written with 25 ps of clock slew, the SS value, where the top drives about
  12 ps at FF; written at 12 ps its clock-to-output is 2.65 to 3.44 ps faster. The ECO's hold repair derates the
  slices' clock-to-output by 10% instead of 5% in its place; a view for each corner at that corner's slew rebuilds
  the top.
- The top's size, 79,643 routed cells on pd-top-31 (77,465 on pd-top-30) against the plan's about 18,000 (review
  P1).
- Release 1.0 (below) is marked with its failing bar: the top's release run fails on the drc `tool:` row.

## Release 1.0

Release 1.0 is commit 794f2c4, with every figure above from run pd-top-30 (`make signoff` at 12 threads in a clean
clone, whose last start, at 794f2c4, ran both sign-off runs and the own scripts on the layout that e727c88 built;
the stages up to the second ECO round are a37d35a's, the same by content; runs/Top closure, eighth round). `signoff run --release` on the same files:

| level | release verdict | bars that fail |
|---|---|---|
| `pingo_slice` | `SIGNOFF PASS pingo_slice: 29 passed` | none |
| `pingo_gse` | `SIGNOFF FAIL pingo_gse (not signed off): 29 passed; failed: drc` | drc: a release allows nothing open, and the `tool:` row of the 4,647 M4.W.3 markers on the SRAMs nested in the slices is open (`check_nested_macros.py`: all 4,647 inside the slices' macros) |

The top is therefore released not signed off. The hand-off views of this release (`make views` after `make
signoff`) pass 15 of 15 view checks.

## Building and testing

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off). `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutation and coverage checks at both levels, the slice flow through placement with its own checks, `signoff --early` on both levels, the floorplan, Vt, withdrawn-macro and four-state checks, the late reset arrival runs, the FP32 unit test, the rate model and every own check on its cases |
| `make signoff` | outside CI: both levels to GDS from a clean checkout at 12 threads (`signoff-build`), `signoff run --record` on the slice and the top, then the own scripts (`signoff-own`); the top's two ECO rounds run unless `ECO_SKIP=1` |
| `make kit` | the run-time copy of the ASAP7 platform under `build/kit`, without `fakeram_256x128` |
| `make slice-final slice-abstract` | the slice to GDS and its abstract, one Liberty file a corner, each in a session of its own |
| `make top-cts`, `make top-route`, `make top-final` | the top through its clock tree, routing and GDS with the slices merged |
| `make top-eco`, `make top-eco2` | the two ECO rounds on the routed top: design repair, a buffer for each net still over its slew limit, Vt swaps and hold repair on the extracted parasitics; the change and the nets around the routed layout's violations routed in sessions of their own and extracted; then Vt swaps on that extraction |
| `make top-eco_detour` | after the ECO rounds: the nets whose wire the rounds' routes made over 40 um longer and over twice as long as in the routed layout, and the signal nets whose wire resistance they raised by over 200 ohm and 1.2 times, are listed; every listed clock net, and each listed signal net with at least 50 ps of hold slack and either under 50 ps of setup slack or a pin over 300 ps of slew, is routed again alone with the route stage's layer adjustments and extracted |
| `make views` | the hand-off views of both levels from their routed databases into `build/views`, each checked in a fresh tool session (`views-check`); `make north-pins-check` compares `doc/north_pins.csv` with the routed top |
| `make interface-slack` | the worst slack of each interface at SS and FF, from the hand-off views in plain OpenSTA (for the integration notes) |
| `make slice-rc-correlation`, `make top-rc-correlation` | the global route's parasitics estimate against the extraction on the routed slice or top (a measurement for the run records) |
| `make power-sources` | the IR source points of both levels, from their floorplans, into `signoff/*.power.toml` |
| `make flat-timing` | after the sign-off runs: flat timing of both levels' sign-off netlists in OpenSTA, each slice copy's SPEF by `read_spef -path`, SS and FF in both modes, with the port delays counted from the sign-off run's references |
| `make scan-shift` | a shift through every scan chain of the routed netlists in Icarus |
| `make four-state` | the RTL from an all-X start in Icarus: no control output unknown after both resets |
| `make bench` | every testbench run on the RTL |
| `make bench-arrival` | the reset runs again in a testbench that holds each flop taking a reset synchronizer's fall for one edge, as a late arrival would |
| `make bench-depth` | the `workload` and `distance` runs with every slice's scatter queue depth at 2 and 4 as well as the built 8, and the rate at each |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs any missing Debian package, runs with an empty HOME and calls `make ci`. `build/` holds every
generated file; point it at a cache folder with a symbolic link if it should outlive the checkout.
