# Pingo-GSE

Pingo-GSE is the mesh gather-scatter walker of a finite-element acoustics accelerator. It takes element records
(eight 11-bit node indices, a color and a tag) from the connectivity channel, gathers each element's eight node
values from eight node slices and hands them to the element kernel array in lane order, then adds the kernel
array's results back into per-node FP32 accumulators by read-modify-write. The top level `pingo_gse` holds the
record window and scheduler, the return crossbar and output FIFO, the scatter, load and drain paths, the sweep
controller and an APB register file. Eight hardened `pingo_slice` partitions each own 256 nodes in two gather
banks (two `fakeram_256x64` each) and two accumulator banks (two `fakeregfile_128x64` each), 64 SRAMs in all. The
target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) under the memory release that withdraws `fakeram_256x128`.

![Routed top level (run pd-top-25): upper slice row mirrored, spine, lower row](runs/pictures/pingo_gse_final_25.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); review findings
and the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and run records in [runs/](runs/index.rst).

## Targets and measured results

**`pingo_slice` is signed off; `pingo_gse` is not.** The sign-off figures below come from the rebuild of both
levels from the committed files at 12 threads (runs/Top closure, third round). pd-top-25 stays the top's best layout; the next
one, pd-top-26 (layout stages of f0a2a46 at 12 threads, ECO stage stopped, runs/Top closure, fourth round), ends its
sign-off in `SIGNOFF FAIL pingo_gse (not signed off): 23 passed; failed: routing, drc, lvs, levels; open: slack,
electrical`, on 13 router violations that its detailed route left, and has its own row below. `make signoff` at
this commit builds pd-top-26's layout; pd-top-25's is built from fecfdbc. The slice's whole sign-off run ends in
`SIGNOFF PASS pingo_slice: 28 passed` (signoff-slice-5). The top's last layout, run pd-top-25 (layout stages of
fecfdbc at 12 threads, ECO stage not applied), is routed with 0 violations and passes LVS, routing, the power grid,
IR, clocks, gate-level simulation, equivalence and levels in its sign-off run, which ends in `SIGNOFF OPEN pingo_gse
(not signed off): 26 passed; open: drc, slack, electrical`, with no check failed; see the open items.

| target | value | measured | run, commit |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS | setup +12.3 ps (func SS), hold +2.4 ps (func and shift FF), both modes and all corners met | signoff-slice-5, fecfdbc |
| clock, top | 1.0 GHz at SS | setup -89.2 ps at func SS (319 endpoints, the drain's lane select to its output register), met at TT and FF; output setup -22.2 ps at SS (1 endpoint); hold -3.4 ps at SS, -10.2 ps at TT, -13.8 ps at FF (24 endpoints, `sca_data` inputs) | pd-top-25 sign-off, fecfdbc |
| clock, top, global route | 1.0 GHz at SS | flow timer: +27.5 ps at SS after setup repair to a 40 ps margin, hold -1.8 ps at FF, overflow 0 | pd-top-25, fecfdbc |
| clock, top, next layout | 1.0 GHz at SS | sign-off: setup -91.3 ps at func SS (383 endpoints, the crossbar's lane select into the gather heads), +88.4 at TT, +141.4 at FF; output setup -17.9 ps (7 endpoints); hold met: +19.2 ps at SS, +8.9 at TT, +1.2 at FF; 6 slew pins; 13 router violations (3 LVS shorts); flat timing hold +0.5 ps at SS, -5.4 ps at FF (3 endpoints). Flow timer: global route -5.0 ps, overflow 0; ECO repair -0.1 ps, its reroute stopped | pd-top-26 sign-off, f0a2a46 |
| clock insertion, top | planned 0.60 ns mean register arrival at SS (the plan, Clocking) | mean register arrival 0.697 ns at SS, 0.531 ns at TT, 0.437 ns at FF (sign-off); 0.653 ns after the clock tree | pd-top-25, fecfdbc |
| port skew, top | 50 ps | 44.7 ps at SS, 31.7 ps at TT, 24.4 ps at FF over 4,121 port registers (pass) | pd-top-25 sign-off, fecfdbc |
| clock slew, top | 60 ps at TT | 45.9 ps, no pin over (pass) | pd-top-25 sign-off, fecfdbc |
| sustained rate, benchmark mesh | at least 0.8 elements/cycle | 0.9764 at depth 8; 0.9764 at 4 and 0.7374 at 2 with `make bench-depth` | sign-off bench of both levels, fecfdbc; `make bench-depth` at 774161a |
| gather latency | at most 8 cycles | 7 | sign-off bench of both levels, fecfdbc |
| slice size | about 23,000 cells | 13,438 at synthesis, 20,997 routed (`check_vt`) | signoff-slice-5, fecfdbc |
| top size | about 18,000 cells (36,000 in the limits, held to 1.5 times at synthesis) | 45,212 at synthesis (43,998 without buffers and ties, against 54,000), 77,134 routed (open, review P1) | pd-top-25, fecfdbc |
| SLVT share | at most 28% of cells | slice 2.9% of 20,997 cells; top with its eight slices 2.1% of 245,110 cells, routed (`check_vt`) | pd-top-25, fecfdbc |
| slice starting utilization | 54% | 53.7% | floorplan of pd-slice-2 |
| plain channels | at most 12 um | 8 um (slice macro channels), 4.32 um (between slices) | floorplans of pd-slice-2 and pd-top-24 |
| die | at most 146,480 um2 (outline at RTL freeze) | slice 136.08 x 90.18 um, top 561.60 x 260.82 um (146,477 um2) | floorplans of pd-slice-2 and pd-top-24 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.341% VDD, 0.432% VSS; top 1.27% VDD, 1.35% VSS (both estimates: typical-only macro views) | signoff-slice-5; pd-top-25 sign-off, fecfdbc |
| withdrawn macro | 0 instances | 0 in every netlist under build/ and in the four hand-off netlists (`make views`, 15 of 15 view checks pass) | pd-top-25, fecfdbc |
| DRC, LVS | no error beyond a stock block's | slice: pass; top: LVS pass, routing pass (0 violations), 4,233 M4.W.3 markers, all on the slices' SRAMs (a fault of the sign-off command, listed; `check_nested_macros.py` finds 4,233 of 4,233 inside the slices' macros) | signoff-slice-5; pd-top-25 sign-off, fecfdbc |
| coverage | 90% of lines and branches | slice 100% and 100%; top 99.7% of 643 lines and 99.7% of 302 branches, one exclusion (two lines of `gse_sweep.v` not reached) | sign-off runs of both levels, fecfdbc |

Figures that rest on the SRAMs' typical-only views (SRAM timing, macro power, IR) are estimates. `make signoff`
pins 12 threads (`SIGNOFF_THREADS`); every layout stage above ran at that count.

Closed: the slice (SIGNOFF PASS); the top's routing, LVS, power grid, IR, equivalence, gate-level simulation,
bench, coverage and placement checks; the withdrawn-macro, Vt, floorplan, copy and four-state checks; the hand-off
views of pd-top-25 with all 15 view checks.

Open items:

- The top's setup: -89.2 ps at func SS on 319 endpoints in pd-top-25's sign-off, all on the drain's read, whose
  one-hot lane select crossed the spine twice in its cycle (runs/Top closure, third round). Output setup misses
  by 22.2 ps on one gather output. On pd-top-26 (898f9aa) the drain buffer shifts one node a take and the
  serializer reads its lowest node, so no select reaches the buffer; the drain's output register is no longer
  among the worst routed paths, but the take's broadcast to the 768 buffer bits (-74.0 ps) and the return
  crossbar's lane select into the gather heads (-91.3 ps) lost 86 ps from global to detailed route, with the
  slew of weak wire buffers on long spine nets (runs/Top closure, fourth round).
- The top's hold: -13.8 ps at FF on 24 `sca_data` input registers in pd-top-25's sign-off, and 26 pins over the
  slew limit at SS (worst 385 ps against 320 ps). pd-top-26's global route repairs the core inputs' hold with
  35 ps more margin, and its sign-off meets hold at every corner (+1.2 ps at FF) with 6 slew pins over.
- The routed ECO stage: on pd-top-26 it repaired setup to -0.1 ps with 36 new cells and 194 resized ones (the
  slew limit at 300 ps and a 3 ps hold margin, against 1,067 hold buffers on pd-top-25), but its detailed route of
  453 nets stopped twice with DRT-1231 on a scan flop's SE pin and restarts its first iteration over the whole
  top each time; it was stopped in its fourth start. From this commit on the stage runs by default
  (`ECO_SKIP=1` skips it): it takes off the wires of the changed cells' abutting rows as well, and routes in
  sessions of its own from the repaired database (its run on pd-top-26 is in progress). pd-top-26's
  detailed route left 13 violations (M3 against the supply via stacks at x = 333 um) at its iteration limit, which
  fail its routing, LVS (3 shorts) and drc (2 `M4.AUX.3`).
- The global route's estimate on the top: `make top-rc-correlation` on pd-top-26 reads the long nets' wire
  capacitance at 1.185 times the estimate and the failing endpoints 101 ps slower than estimated, the loss from
  global to detailed route of both recent layouts.
- pd-top-26's `levels` failed because the slice's recorded sign-off run predated the drain's RTL change (the
  slice's layout is unchanged; its sign-off runs the whole RTL's bench). The slice's run on the current RTL,
  signoff-slice-6 (f0a2a46), passes 28 of 28; the top's sign-off has not run again after it.
- drc at the top: 4,233 M4.W.3 markers lie on the SRAMs inside the slices, whose metal the command (1.6d, tried
  again) leaves out at the top, a `tool:` row in `signoff/pending`; `scripts/check_nested_macros.py` stands in and
  finds all of them inside the slices' macros.
- Flat timing (own script) on pd-top-25 fails: func SS setup -107.8 ps (744 endpoints) and hold -35.9 ps (129
  endpoints), func FF hold -33.8 ps (378 endpoints). The hold misses are the `sca_data` inputs, 20 ps worse than in
  the sign-off run because flat timing's port delays count from a slice register clocked earlier than the top's
  mean; the worst setup paths are the load broadcast into the slices, 52.8 ps worse than the top's sign-off reads
  them on the slice's timing view. On pd-top-26, whose repairs carry margins for both, flat timing meets hold at
  SS (+0.5 ps) and shift SS in full, and misses hold at FF by 5.4 ps on 3 endpoints and setup at SS by 91.3 ps.
- Release 1.0 is not marked, because the top is not signed off.

## Building and testing

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off). `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutation and coverage checks at both levels, the slice flow through placement with its own checks, `signoff --early` on both levels, the floorplan, Vt, withdrawn-macro and four-state checks, the FP32 unit test, the rate model and every own check on its cases |
| `make signoff` | outside CI: both levels to GDS from a clean checkout at 12 threads (`signoff-build`), `signoff run --record` on the slice and the top, then the own scripts (`signoff-own`); the top's ECO stage runs unless `ECO_SKIP=1` |
| `make kit` | the run-time copy of the ASAP7 platform under `build/kit`, without `fakeram_256x128` |
| `make slice-final slice-abstract` | the slice to GDS and its abstract, one Liberty file a corner, each in a session of its own |
| `make top-cts`, `make top-route`, `make top-final` | the top through its clock tree, routing and GDS with the slices merged |
| `make views` | the hand-off views of both levels from their routed databases into `build/views`, each checked in a fresh tool session (`views-check`); `make north-pins-check` compares `doc/north_pins.csv` with the routed top |
| `make interface-slack` | the worst slack of each interface at SS and FF, from the hand-off views in plain OpenSTA (for the integration notes) |
| `make slice-rc-correlation`, `make top-rc-correlation` | the global route's parasitics estimate against the extraction on the routed slice or top (a measurement for the run records) |
| `make power-sources` | the IR source points of both levels, from their floorplans, into `signoff/*.power.toml` |
| `make flat-timing` | flat timing of both routed netlists in OpenSTA, each slice copy's SPEF by `read_spef -path`, SS and FF in both modes |
| `make scan-shift` | a shift through every scan chain of the routed netlists in Icarus |
| `make four-state` | the RTL from an all-X start in Icarus: no control output unknown after both resets |
| `make bench` | every testbench run on the RTL |
| `make bench-depth` | the `workload` and `distance` runs with every slice's scatter queue depth at 2 and 4 as well as the built 8, and the rate at each |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs any missing Debian package, runs with an empty HOME and calls `make ci`. `build/` holds every
generated file; point it at a cache folder with a symbolic link if it should outlive the checkout.
