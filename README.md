# Pingo-GSE

Pingo-GSE is the mesh gather-scatter walker of a finite-element acoustics accelerator. It takes element records
(eight 11-bit node indices, a color and a tag) from the connectivity channel, gathers each element's eight node
values from eight node slices and hands them to the element kernel array in lane order, then adds the kernel
array's results back into per-node FP32 accumulators by read-modify-write. The top level `pingo_gse` holds the
record window and scheduler, the return crossbar and output FIFO, the scatter, load and drain paths, the sweep
controller and an APB register file. Eight hardened `pingo_slice` partitions each own 256 nodes in two gather
banks (two `fakeram_256x64` each) and two accumulator banks (two `fakeregfile_128x64` each), 64 SRAMs in all. The
target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) under the memory release that withdraws `fakeram_256x128`.

![Routed top level at the current RTL (pd-top-32, ee642be with the flow of 1a02f72; SIGNOFF OPEN on the drc tool row): upper slice row mirrored, spine, lower row; M7 wires drawn](runs/pictures/pingo_gse_final_32.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); review findings
and the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and run records in [runs/](runs/index.rst).

## Targets and measured results

**`pingo_slice` is signed off; `pingo_gse` is not.** Since 3e4b4b0 the top's synthesis gives one netlist on any
machine, and `make signoff` lays out the top of run pd-top-34 (runs/Repeatable layout), whose sign-off run fails on one
hold path and one slew pin (open items). The top's figures below are those of pd-top-32, a layout that the flow no longer builds: its netlist came
from a synthesis whose order changed from run to run. They stay here until pd-top-34's sign-off replaces them.

The figures below come from layout run pd-top-32 (runs/Reset assertion) of the RTL of
ee642be, in which every reset synchronizer's fall is taken by one flop of its clock before it enters logic. It went
on from pd-top-31's routed database (built from an empty build at ee642be, placement at f864f7c) with the ECO rounds
of 11b8928 and the detour and hold stages of 1a02f72; at 1a02f72 every layout stage's inputs are those of the run by
content, since the last `make top-final` there kept every stage up to the second ECO round by its content hash.
`signoff run` on that layout, with the tree of 1a02f72, ends in `SIGNOFF OPEN pingo_gse (not signed off): 28
passed; open: drc`:

- Timing passes in both modes at every corner: func setup +6.1 ps at SS (`rec_data[115]` to
  `u_scheduler.slot_record[371]`), +111.6 ps at TT, +161.0 ps at FF; hold +11.5, +6.9 and +3.2 ps; shift setup
  +374.7 ps at SS. Slew, capacitance, routing, clocks, LVS, IR, power, equivalence, gate-level simulation, bench,
  coverage and mutants pass.
- drc is open on its `tool:` row alone, as on pd-top-29 to pd-top-31: 4,647 M4.W.3 markers on the SRAMs inside the
  slices, where the command draws no metal at the top (signoff 1.6d, tried again); `check_nested_macros.py` stands
  in and finds all 4,647 inside the slices' macros. Only SIGNOFF PASS is signed off, so the top is not; the row is
  a fault of the command, which no change of the design closes.

The slice's RTL is unchanged; its layout (rebuilt by pd-top-31 at ee642be) ends in `SIGNOFF PASS pingo_slice: 28
passed`, and `signoff run --release` on it at 1a02f72 in `SIGNOFF PASS pingo_slice: 29 passed`. Every own script
passed on pd-top-32: flat timing of both levels in both modes at SS and FF, withdrawn macro, Vt, both floorplans,
scan shift of both levels, four-state and every own check on its cases.

| target | value | measured | run, commit |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS | setup +12.3 ps (func SS), hold +2.4 ps (func and shift FF), both modes and all corners met | slice sign-off of pd-top-31 (ee642be) and its release run at 1a02f72 |
| clock, top | 1.0 GHz at SS | setup met: +6.1 ps at func SS, +111.6 ps at TT, +161.0 ps at FF; hold met: +11.5 ps at SS, +6.9 ps at TT, +3.2 ps at FF; shift met (setup +374.7 ps at SS) | pd-top-32 sign-off, 1a02f72 |
| clock, top, ECO | 1.0 GHz at SS | flow timer on the extraction: -33.0 ps routed; -13.2 ps after round 1's route and -2.4 ps after its Vt swaps; -3.6 ps after round 2's route, +5.2 ps after its Vt swap; FF hold -8.3 ps, +0.8 ps after the hold stage's 3 swaps | pd-top-32, 11b8928 and 1a02f72 |
| flat timing, both levels (own script) | met in both modes at SS and FF | func SS setup +6.1 ps, hold +11.5 ps; func FF setup +161.0 ps, hold +2.4 ps; shift SS and FF met (setup +374.7 and +638.9 ps, hold +11.5 and +2.4 ps) | pd-top-32, 1a02f72 |
| clock insertion, top | planned 0.60 ns mean register arrival at SS (the plan, Clocking) | mean register arrival 0.748 ns at SS, 0.570 ns at TT, 0.469 ns at FF (sign-off) | pd-top-32 sign-off |
| port skew, top | 50 ps | 39.5 ps at SS, 28.4 ps at TT, 26.5 ps at FF over 4,121 port registers (pass) | pd-top-32 sign-off |
| clock slew, top | 60 ps at TT | 44.2 ps, no pin over (pass) | pd-top-32 sign-off |
| slew, top | 320 ps (cells), 250 ps (slice data pins, from the slice view) | no pin over in either mode at any corner; nearest its limit `u_slice_5/sc_data[765]` at 239.8 ps at SS (pass) | pd-top-32 sign-off |
| sustained rate, benchmark mesh | at least 0.8 elements/cycle | 0.9764 at depth 8; 0.9764 at 4 and 0.7374 at 2 with `make bench-depth` | sign-off bench of both levels, 1a02f72; `make bench-depth` at 774161a |
| gather latency | at most 8 cycles | 7 | sign-off bench of both levels, 1a02f72 |
| slice size | about 23,000 cells | 13,430 at synthesis, 20,997 routed (`check_vt`) | pd-top-31's slice |
| top size | about 18,000 cells (36,000 in the limits, held to 1.5 times at synthesis) | 46,410 at synthesis, 79,610 routed (open, review P1) | pd-top-32 sign-off |
| SLVT share | at most 28% of cells | slice 2.9% of 20,997 cells; top with its eight slices 2.2% of 247,586 cells, routed (`check_vt`) | pd-top-32 |
| slice starting utilization | 54% | 53.7% | floorplan of pd-slice-2 |
| plain channels | at most 12 um | 8 um (slice macro channels), 4.32 um (between slices) | floorplans of pd-slice-2 and pd-top-24 |
| die | at most 146,480 um2 (outline at RTL freeze) | slice 136.08 x 90.18 um, top 561.60 x 260.82 um (146,477 um2) | floorplans of pd-slice-2 and pd-top-24 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.341% VDD, 0.432% VSS; top 1.33% VDD, 1.35% VSS (both estimates: typical-only macro views) | slice release run at 1a02f72; pd-top-32 sign-off |
| withdrawn macro | 0 instances | 0 in the six netlists under build/ and in the four hand-off netlists (`make views`, 15 of 15 view checks pass) | pd-top-32 |
| DRC, LVS | no error beyond a stock block's | slice: pass; top: LVS pass, routing pass (0 violations), 4,647 M4.W.3 markers, all on the slices' SRAMs (a fault of the sign-off command, listed; `check_nested_macros.py` finds 4,647 of 4,647 inside the slices' macros) | pd-top-32 sign-off |
| coverage | 90% of lines and branches | slice 100% and 100%; top 99.7% of 654 lines and 99.7% of 303 branches, one exclusion (two lines of `gse_sweep.v` not reached) | sign-off runs of both levels, 1a02f72 |

Figures that rest on the SRAMs' typical-only views (SRAM timing, macro power, IR) are estimates. `make signoff`
pins 12 threads (`SIGNOFF_THREADS`); every layout stage above ran at that count.

Closed: the slice (SIGNOFF PASS, and PASS with `--release`). At the current RTL (pd-top-32): every check of the
top's sign-off run but drc: setup and hold in both modes at every corner, slew and capacitance, routing, its clocks
(tree, clock slew, port skew), LVS, power grid, IR, equivalence, gate-level simulation, bench, coverage, mutants and
placement; flat timing, scan shift, four-state, floorplan, Vt and withdrawn-macro checks; the
hand-off views with all 15 view checks, the north pin check and the interface slack of every interface (met at
SS and FF; the closest, gather outputs at +9.6 ps and record inputs at +7.7 ps of setup at SS).

Open items:

- The top's layout depended on the machine: its synthesis put the netlist in an order that changed from run to run
  (Yosys `splitnets`), so a clean build elsewhere laid out a top that no run had closed. 3e4b4b0 sorts the design
  after `splitnets`; `make check-repeat-standin` (in CI) and `make check-repeat` (in `make signoff`) compare each
  stage's output up to placement with recorded digests (runs/Repeatable layout). The top that `make signoff`
  now builds, pd-top-34, was laid out by `make top-final` at 12 threads to GDS with setup and hold met at SS and
  FF in the flow's timer (79,809 cells); its sign-off run (`make signoff-top`) ends `SIGNOFF FAIL pingo_gse: 26 passed; failed: slack, electrical;
  open: drc`: FF hold -4.1 ps on `sca_data[512]` to `u_scatter.port_data[512]/D`, and one pin, `place49844/A`,
  at 349.9 ps of slew against 320 ps; setup +3.6 ps. `runs/signoff.csv` holds that run's figures, while the table
  below keeps pd-top-32's. Neither miss is repaired, and no uninterrupted `make signoff` has run at this commit.
- The top is not signed off: its sign-off run keeps the drc `tool:` row (4,647 M4.W.3 markers on the SRAMs inside
  the slices, whose metal the command, 1.6d, tried again on pd-top-29 to pd-top-32, leaves out at the top; listed
  in `signoff/pending`). `scripts/check_nested_macros.py` stands in and finds all 4,647 inside the slices' macros
  on pd-top-30, pd-top-31 and pd-top-32. No change of the design closes it.
- The detour stage's route can make a net worse: in the run of 11b8928 it took net43678 from 170 to 271 um of
  M2 to M5 and its path to -201.1 ps. Since 1a02f72 it takes only nets through which setup fails or with a pin
  over the slew limit; on pd-top-32 it took none, so its route has not run under that rule. After the rounds,
  77 signal nets still have over 200 ohm and 1.2 times the resistance of the routed layout, none failing.
- The hold stage ended at +0.8 ps at FF in the flow's timer, under its 3 ps target, since no further cell on the
  path had room; sign-off reads +3.2 ps at FF on another path.
- `eco_detour.tcl` repeats the access-point loop of `eco_route.tcl` (17 lines) and the global-route settings of
  `eco.tcl` (8 lines), and `eco_hold.tcl` the session set-up of `eco_vt.tcl` (7 lines); a shared procedure would
  go in `top.tcl`, which every top stage hashes, so it waits for a run that rebuilds the top anyway.
- The core's reset and its copy of `presetn` are each taken by a single flop, which has most of a 1 ns cycle to
  settle before its loads sample it. No metastability figure was computed for them.
- `COUNT` under `presetn` relies on `clk` running at least three times as fast as `pclk` (interface
  specification, Resets); the sweep-control model fails at two.
- DRT-1231 in the ECO route: pd-top-30's first round stopped on four pins without an access point (scan enable
  pins of flops that the ECO did not touch), each in a later session, so that its route took five sessions
  (1 h 21 min); pd-top-31's and pd-top-32's stopped on the same two (`value[85]/SE`, `head_b[66]/SI`) in three
  sessions. The cause is not found; the loop takes each listed instance's wires off and carries the list into the
  second round and the detour stage, which each routed in one session.
- The ECO's rule that reroutes the short signal nets around a routed violation routed pd-top-29's last violation
  clean, but the first round's route then detoured five clock gate nets beside it (one to 82.5 ps of clock slew
  at TT on a probe). The detour stage routes such nets again after the rounds; how the router came to detour them
  was not read.
- The slice's fast timing view is written with 25 ps of clock slew, the SS value, where the top drives about
  12 ps at FF; written at 12 ps its clock-to-output is 2.65 to 3.44 ps faster. The ECO's hold repair derates the
  slices' clock-to-output by 10% instead of 5% in its place; a view for each corner at that corner's slew rebuilds
  the top.
- The top's size, 79,610 routed cells on pd-top-32 (77,465 on pd-top-30) against the plan's about 18,000 (review
  P1).
- Release 1.1 (below) is marked with its failing bar: the top's release run fails on the drc `tool:` row.

## Release 1.1

Release 1.1 is commit 1a02f72 (the RTL of ee642be), with every figure above from run pd-top-32 (runs/Reset
assertion). `signoff run --release` on the same files:

| level | release verdict | bars that fail |
|---|---|---|
| `pingo_slice` | `SIGNOFF PASS pingo_slice: 29 passed` | none |
| `pingo_gse` | `SIGNOFF FAIL pingo_gse (not signed off): 29 passed; failed: drc` | drc: a release allows nothing open, and the `tool:` row of the 4,647 M4.W.3 markers on the SRAMs nested in the slices is open (`check_nested_macros.py`: all 4,647 inside the slices' macros) |

The top is therefore released not signed off. The hand-off views of this release (`make views`) pass 15 of 15
view checks.

Release 1.0 was commit 794f2c4 (run pd-top-30, runs/Top closure, eighth round): the RTL before the reset change,
with the reset faults that the design review lists under Reset assertion (rows A1 to A4). Its slice release run
passed (`SIGNOFF PASS pingo_slice: 29 passed`) and its top release run failed on the same drc `tool:` row
(`SIGNOFF FAIL pingo_gse (not signed off): 29 passed; failed: drc`). The last ECO stage of its layout, eco_clock
(`flow/pingo_gse/eco_clock.tcl` and `make top-eco_clock` at 794f2c4), became the detour stage at bc35028, which
keeps its rule for the clock nets.

## Building and testing

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off). `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutation and coverage checks at both levels, the slice flow through placement with its own checks, `signoff --early` on both levels, the floorplan, name lookup, repeat (the stand-in build's stage digests), Vt, withdrawn-macro and four-state checks, the late reset arrival runs, the FP32 unit test, the rate model and every own check on its cases |
| `make signoff` | outside CI: both levels to GDS from a clean checkout at 12 threads (`signoff-build`), `signoff run --record` on the slice and the top, then the own scripts (`signoff-own`); the top's two ECO rounds run unless `ECO_SKIP=1` |
| `make check-repeat` | each stage output of the build up to the top's placement, and the slice's layout and abstract, against the released run's digests (`flow/pingo_gse/released.sha256`); `make repeat-digests` writes them from a build |
| `make kit` | the run-time copy of the ASAP7 platform under `build/kit`, without `fakeram_256x128` |
| `make slice-final slice-abstract` | the slice to GDS and its abstract, one Liberty file a corner, each in a session of its own |
| `make top-cts`, `make top-route`, `make top-final` | the top through its clock tree, routing and GDS with the slices merged |
| `make top-eco`, `make top-eco2` | the two ECO rounds on the routed top: design repair, a buffer for each net still over its slew limit, Vt swaps and hold repair on the extracted parasitics; the change and the nets around the routed layout's violations routed in sessions of their own and extracted; then Vt swaps on that extraction |
| `make top-eco_detour` | after the ECO rounds: the nets whose wire the rounds' routes made over 40 um longer and over twice as long as in the routed layout, and the signal nets whose wire resistance they raised by over 200 ohm and 1.2 times, are listed; every listed clock net, and each listed signal net with at least 50 ps of hold slack and either failing setup or a pin over 300 ps of slew, is routed again alone with the route stage's layer adjustments and extracted; then each hold path under 3 ps on that extraction gives its data cells with 25 ps of setup room the next slower flavour (no wire changes) |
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

OpenROAD (26Q2) reads a script as it runs it, so a flow script that is edited while a stage runs it stops that
stage with an error from the text that moved under it (the first ECO round of pd-top-33: `invalid command name
"from"` after eco.tcl and top.tcl were edited during the round); leave `flow/` as it is while a layout stage runs.

`.ci/run` installs any missing Debian package, runs with an empty HOME and calls `make ci`. `build/` holds every
generated file; point it at a cache folder with a symbolic link if it should outlive the checkout.
