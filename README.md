# Pingo-GSE

Pingo-GSE is the mesh gather-scatter walker of a finite-element acoustics accelerator. It takes element records
(eight 11-bit node indices, a color and a tag) from the connectivity channel, gathers each element's eight node
values from eight node slices and hands them to the element kernel array in lane order, then adds the kernel
array's results back into per-node FP32 accumulators by read-modify-write. The top level `pingo_gse` holds the
record window and scheduler, the return crossbar and output FIFO, the scatter, load and drain paths, the sweep
controller and an APB register file. Eight hardened `pingo_slice` partitions each own 256 nodes in two gather
banks (two `fakeram_256x64` each) and two accumulator banks (two `fakeregfile_128x64` each), 64 SRAMs in all. The
target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) under the memory release that withdraws `fakeram_256x128`.

![Routed top level (trial D, pd-top-26 with two ECO rounds): upper slice row mirrored, spine, lower row](runs/pictures/pingo_gse_final_26_eco_d.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); review findings
and the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and run records in [runs/](runs/index.rst).

## Targets and measured results

**`pingo_slice` is signed off; `pingo_gse` is not.** The slice's whole sign-off run ends in `SIGNOFF PASS
pingo_slice: 28 passed` (signoff-slice-6, the RTL of f0a2a46, layout of signoff-slice-5). The top's best layout is
trial D: pd-top-26's routed database (layout stages of f0a2a46 at 12 threads) with two ECO rounds, Vt swaps on
extracted parasitics and 120 rerouted nets (runs/Top closure, fifth round). Its sign-off run ends in `SIGNOFF OPEN
pingo_gse (not signed off): 26 passed; open: drc, slack, electrical`, with no check failed: setup misses by 1.2 ps
on one input path at SS, four pins of hand-placed `test_mode` buffers exceed the slew limit, and drc has only the
`tool:` row's markers. Flat timing of trial D, now counted from the sign-off run's references, fails by 9.3 ps on
paths into the slices, which the slice's timing view read as met.

Since then the slice's timing view holds its checks at the top's slew limit and with the derates inside the slice,
and the top's global route stage times on wire estimates scaled to the route (runs/Top closure, sixth round).
`make signoff` in a clean clone at 12 threads (pd-top-29: started at c2e9504, checkout moved to a3e5e6f before its
ECO stage, the two differing in `eco.tcl` alone) is the release candidate. Its global route met setup by 17.0 ps
with no overflow, and its detailed route ended with 6 violations and setup at -44.9 ps on the flow's timer
(pd-top-26: -91.3 ps); its ECO rounds, sign-off runs and own scripts had not ended when these figures were
written. The table below gives trial D's
figures until that build ends.

| target | value | measured | run, commit |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS | setup +12.3 ps (func SS), hold +2.4 ps (func and shift FF), both modes and all corners met | signoff-slice-5, fecfdbc |
| clock, top | 1.0 GHz at SS | setup -1.2 ps at func SS (1 endpoint, `ld_data[45]` into `u_load.port_data[45]`), +96.6 ps at TT, +141.1 ps at FF; output setup met; hold met: +20.0 ps at SS, +10.8 ps at TT, +3.5 ps at FF; shift met | trial D sign-off, 6d8c629 scripts (layout stages of f0a2a46) |
| clock, top, global route | 1.0 GHz at SS | flow timer: -5.0 ps at SS after setup repair to a 40 ps margin (90 ps into the slices), hold met, overflow 0 | pd-top-26, f0a2a46; the same figures from the clean build of 15e3731 |
| clock, top, ECO | 1.0 GHz at SS | flow timer on the extraction: -91.3 ps routed; -62.6 ps after round 1's route and +0.2 ps after its 169 Vt swaps; +0.3 ps after round 2 (final stage) | trial D, 6d8c629 scripts on pd-top-26 |
| flat timing, both levels (own script) | met in both modes at SS and FF | func SS setup -9.3 ps (29 paths between top and slice registers), func FF hold -0.7 ps (1), shift SS met, shift FF hold -0.7 ps | trial D with the script of 1bfb1a8 |
| clock insertion, top | planned 0.60 ns mean register arrival at SS (the plan, Clocking) | mean register arrival 0.694 ns at SS, 0.528 ns at TT, 0.434 ns at FF (sign-off) | trial D sign-off |
| port skew, top | 50 ps | 43.9 ps at SS, 31.0 ps at TT, 23.7 ps at FF over 4,121 port registers (pass) | trial D sign-off |
| clock slew, top | 60 ps at TT | 48.8 ps, no pin over (pass) | trial D sign-off |
| sustained rate, benchmark mesh | at least 0.8 elements/cycle | 0.9764 at depth 8; 0.9764 at 4 and 0.7374 at 2 with `make bench-depth` | sign-off bench of both levels, fecfdbc; `make bench-depth` at 774161a |
| gather latency | at most 8 cycles | 7 | sign-off bench of both levels, fecfdbc |
| slice size | about 23,000 cells | 13,438 at synthesis, 20,997 routed (`check_vt`) | signoff-slice-5, fecfdbc |
| top size | about 18,000 cells (36,000 in the limits, held to 1.5 times at synthesis) | 46,162 at synthesis, 79,835 routed (open, review P1) | trial D sign-off |
| SLVT share | at most 28% of cells | slice 2.9% of 20,997 cells; top with its eight slices 2.4% of 247,811 cells, routed (`check_vt`) | signoff-slice-5; trial D |
| slice starting utilization | 54% | 53.7% | floorplan of pd-slice-2 |
| plain channels | at most 12 um | 8 um (slice macro channels), 4.32 um (between slices) | floorplans of pd-slice-2 and pd-top-24 |
| die | at most 146,480 um2 (outline at RTL freeze) | slice 136.08 x 90.18 um, top 561.60 x 260.82 um (146,477 um2) | floorplans of pd-slice-2 and pd-top-24 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.341% VDD, 0.432% VSS; top 1.38% VDD, 1.35% VSS (both estimates: typical-only macro views) | signoff-slice-5; trial D sign-off |
| withdrawn macro | 0 instances | 0 in every netlist under build/ and in the four hand-off netlists (`make views`, 15 of 15 view checks pass) | trial D |
| DRC, LVS | no error beyond a stock block's | slice: pass; top: LVS pass, routing pass (0 violations), 4,647 M4.W.3 markers, all on the slices' SRAMs (a fault of the sign-off command, listed; `check_nested_macros.py` finds 4,647 of 4,647 inside the slices' macros) | signoff-slice-5; trial D sign-off |
| coverage | 90% of lines and branches | slice 100% and 100%; top 99.7% of 643 lines and 99.7% of 302 branches, one exclusion (two lines of `gse_sweep.v` not reached) | sign-off runs of both levels, fecfdbc |

Figures that rest on the SRAMs' typical-only views (SRAM timing, macro power, IR) are estimates. `make signoff`
pins 12 threads (`SIGNOFF_THREADS`); every layout stage above ran at that count.

Closed: the slice (SIGNOFF PASS); the top's routing, LVS, clocks (tree, clock slew, port skew), power grid, IR,
equivalence, gate-level simulation, bench, coverage and placement checks and its output setup and hold at every
corner; the withdrawn-macro, Vt, floorplan, copy, scan shift and four-state checks on trial D; the hand-off views
of trial D with all 15 view checks; the routed ECO stage, which routes its change to 0 violations.

Open items:

- The top's setup: -1.2 ps at func SS on one input path (`ld_data[45]` into `u_load.port_data[45]`) in trial D's
  sign-off, which the flow's extraction read at +0.3 ps. The ECO's last Vt swaps now work to 5 ps.
- Electrical: 4 pins over the slew limit in trial D, the inputs of its four hand-placed `test_mode` column
  buffers (up to 1.73 ns), whose feed from the port buffer crosses the die. The committed ECO repairs `test_mode`'s
  net with its case analysis lifted instead; on trial D's database that fixed the 4 pins with 3 buffers on the
  flow's timer, not yet routed or signed off.
- Flat timing (own script) on trial D fails on paths between the top's registers and the slices' registers:
  func SS setup -9.3 ps on 29 endpoints and func FF hold -0.7 ps on 1 (`u_slice_6/ret_data_reg[51]` into
  `u_return`); shift SS passes. The worst path, a scatter lane register into `u_slice_7` pin `sc_data[96]`, reads
  +54.9 ps at sign-off, because the slice's Liberty abstract holds scalar checks written at an ideal input slew
  and without the on-chip variation inside the slice: its setup on `sc_data[96]` is -99.6 ps at 0 ps of input
  slew and -48.4 ps at 250 ps, and the top drives that pin at 249 ps. The script's earlier figures (setup
  -31.7 ps on 78 gather outputs) came from counting port delays from the mean over the slices' registers as well;
  it now counts them from the register that the sign-off run picks, and reads the sign-off run's netlists and
  extraction. The slice view now takes its setup checks at the top's 250 ps slew limit and its hold checks at
  0 ps, each with the derates inside the slice (502eca7); the build of the top on it (pd-top-28) is the release
  candidate, see below.
- DRT-1231 in the ECO route: the same two output FIFO flops (`value[4]` of entry 0 lane 2 and `value[30]` of entry 1
  lane 5) stop the router's first iteration in every ECO route, although `pin_access` finds an access point on
  each pin; each stop costs one more route session of 10 to 30 minutes. The second round now starts with the
  first round's list of such instances.
- drc at the top: 4,647 M4.W.3 markers lie on the SRAMs inside the slices, whose metal the command (1.6d, tried
  again on trials C2 and D) leaves out at the top, a `tool:` row in `signoff/pending`;
  `scripts/check_nested_macros.py` stands in and finds all of them inside the slices' macros.
- The integration notes give trial C2's figures (pd-top-26's route with the ECO of 533d38c); `doc/north_pins.csv`
  was generated from pd-top-25, whose north pin order trials C2 and D keep (`make north-pins-check` passes on
  both). On C2's hand-off views, `make interface-slack` reads setup misses at SS on the record (-3.9 ps),
  scatter (-5.0 ps) and load (-18.1 ps) inputs and the gather outputs (-33.4 ps); it was not run on trial D.
- Release 1.0 is not marked, because the top is not signed off; the release candidate build at a3e5e6f (pd-top-29)
  had not finished.

## Building and testing

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off). `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutation and coverage checks at both levels, the slice flow through placement with its own checks, `signoff --early` on both levels, the floorplan, Vt, withdrawn-macro and four-state checks, the FP32 unit test, the rate model and every own check on its cases |
| `make signoff` | outside CI: both levels to GDS from a clean checkout at 12 threads (`signoff-build`), `signoff run --record` on the slice and the top, then the own scripts (`signoff-own`); the top's two ECO rounds run unless `ECO_SKIP=1` |
| `make kit` | the run-time copy of the ASAP7 platform under `build/kit`, without `fakeram_256x128` |
| `make slice-final slice-abstract` | the slice to GDS and its abstract, one Liberty file a corner, each in a session of its own |
| `make top-cts`, `make top-route`, `make top-final` | the top through its clock tree, routing and GDS with the slices merged |
| `make top-eco`, `make top-eco2` | the two ECO rounds on the routed top: repair with Vt swaps on the extracted parasitics, the change routed in sessions of its own and extracted, then Vt swaps on that extraction |
| `make views` | the hand-off views of both levels from their routed databases into `build/views`, each checked in a fresh tool session (`views-check`); `make north-pins-check` compares `doc/north_pins.csv` with the routed top |
| `make interface-slack` | the worst slack of each interface at SS and FF, from the hand-off views in plain OpenSTA (for the integration notes) |
| `make slice-rc-correlation`, `make top-rc-correlation` | the global route's parasitics estimate against the extraction on the routed slice or top (a measurement for the run records) |
| `make power-sources` | the IR source points of both levels, from their floorplans, into `signoff/*.power.toml` |
| `make flat-timing` | after the sign-off runs: flat timing of both levels' sign-off netlists in OpenSTA, each slice copy's SPEF by `read_spef -path`, SS and FF in both modes, with the port delays counted from the sign-off run's references |
| `make scan-shift` | a shift through every scan chain of the routed netlists in Icarus |
| `make four-state` | the RTL from an all-X start in Icarus: no control output unknown after both resets |
| `make bench` | every testbench run on the RTL |
| `make bench-depth` | the `workload` and `distance` runs with every slice's scatter queue depth at 2 and 4 as well as the built 8, and the rate at each |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs any missing Debian package, runs with an empty HOME and calls `make ci`. `build/` holds every
generated file; point it at a cache folder with a symbolic link if it should outlive the checkout.
