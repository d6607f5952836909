# Pingo-GSE

Pingo-GSE is the mesh gather-scatter walker of a finite-element acoustics accelerator. It takes element records
(eight 11-bit node indices, a color and a tag) from the connectivity channel, gathers each element's eight node
values from eight node slices and hands them to the element kernel array in lane order, then adds the kernel
array's results back into per-node FP32 accumulators by read-modify-write. The top level `pingo_gse` holds the
record window and scheduler, the return crossbar and output FIFO, the scatter, load and drain paths, the sweep
controller and an APB register file. Eight hardened `pingo_slice` partitions each own 256 nodes in two gather
banks (two `fakeram_256x64` each) and two accumulator banks (two `fakeregfile_128x64` each), 64 SRAMs in all. The
target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) under the memory release that withdraws `fakeram_256x128`.

![Routed top level (run pd-top-22): upper slice row mirrored, spine, lower row](runs/pictures/pingo_gse_final_22.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); review findings
and the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and run records in [runs/](runs/index.rst).

## Status

**`pingo_slice` is signed off; `pingo_gse` is not.** The slice's whole sign-off run, both modes at every corner,
ends in `SIGNOFF PASS pingo_slice: 27 passed` (run signoff-slice-4, layout unchanged since). The last sign-off run
of the top is run pd-top-22 (placement and clock tree of c6d3191 at 8 threads, global route stage of 8b0ac0d and
detailed route at 12 threads, ECO stage skipped; see runs/Top closure, second round). It ends in `SIGNOFF FAIL
pingo_gse (not signed off): 21 passed; failed: routing, lvs, clocks, levels; open: drc, slack, electrical`. Routing,
LVS and clocks failed only because their `signoff/pending` rows had become stale (each check's own items pass), and
those rows are removed; `levels` failed because the slice's own run was not repeated in that build. The open checks
are setup at func SS (-225.5 ps), hold (-20.6 ps at FF), 120 slew pins on the scan enable tree, and the drc `tool:`
row. On the same layout flat timing fails with setup -225.5 ps and hold -39.5 ps at func SS; the withdrawn-macro,
Vt, floorplan, scan shift (both levels, all 38 top chains) and four-state checks pass (runs/Top closure, second
round).

Since pd-top-6 the RTL and the top's flow have changed against the causes that its reports named, in two rounds
(runs/Top closure, first and second round). The first round distributed the core reset through 39 flops, copied
the FIFO control and `sca_ready` per lane, gave the ready and valid ports reset synchronizers of their own, rebuilt
the H-tree and the clock clusters and balanced every clock tree below the taps; none of its runs came near closing
at global route (best pd-top-12, -261.0 ps). The second round found that the global router left the long spine nets
on M2 to M4: with resistance-aware layer assignment the same clock tree database routed at -240.8 ps instead of
-576.2 ps before repair (trial RA). It also changed the gather head to two registers behind a select kept in the
nine FIFO control copies (review H1 to H4), placed the head registers under their lanes' pins and the centre
counters under their pins, ended the scan chains near their pins, and added setup and hold repair to the global
route stage. Run pd-top-21 then had no overflow and -21.7 ps before repair at global route, and 0.0 ps at SS after
setup repair; its hold repair stopped the stage with a fault in OpenROAD's router callback, fixed in 8b0ac0d. Run
pd-top-22 repeated it and ended its global route with setup met at SS, hold met at SS and -7.0 ps at FF on three
input port registers, and no overflow, the first global route within the rule for a detailed route. Its detailed
route ended with 0 violations, and the flow's timer read -225.5 ps at SS on the extracted parasitics (TNS
-18,093 ps, against -414.9 ps for pd-top-6), all of the worst paths on the drain's read of the head registers. Its
sign-off figures are in the table below. `make signoff` builds both levels at 12 threads, pinned (`SIGNOFF_THREADS`);
pd-top-21's placement and clock tree ran at 8 threads.

| target | value | measured | run, commit |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS | setup +12.3 ps (func SS), hold +2.4 ps (func and shift FF), both modes and all corners met | signoff-slice-4, 35c05bf |
| clock, top | 1.0 GHz at SS | routed, no ECO: setup -225.5 ps at func SS (505 endpoints), met at TT (+61.2 ps) and FF (+156.3 ps); output setup -125.0 ps at SS; hold -8.7 ps at SS, -16.6 ps at TT, -20.6 ps at FF (146 endpoints) in sign-off (open) | pd-top-22, 8b0ac0d |
| clock, top, global route | 1.0 GHz at SS | flow timer: setup met at SS after repair, hold -7.0 ps at FF, overflow 0; -21.7 ps before repair | pd-top-22, 8b0ac0d |
| clock insertion, top | planned 0.60 ns mean register arrival at SS (the plan, Clocking) | 0.696 ns at SS, 0.529 ns at TT, 0.435 ns at FF routed (sign-off); 0.65 ns after the clock tree | pd-top-22, 8b0ac0d |
| port skew, top | 50 ps | 22.5 ps at SS, 18.9 ps at TT, 16.9 ps at FF over 4,121 port registers (pass) | pd-top-22, 8b0ac0d |
| clock slew, top | 60 ps at TT | 45.9 ps, no pin over (pass) | pd-top-22, 8b0ac0d |
| sustained rate, benchmark mesh | at least 0.8 elements/cycle | 0.9764 at depth 8 (0.9764 at 4, 0.7374 at 2 with `make bench-depth`) | signoff bench, 774161a; `make bench` at this commit gives the same |
| gather latency | at most 8 cycles | 7 | signoff bench, 774161a; `make bench` at this commit gives the same |
| slice size | about 23,000 cells | 13,430 at synthesis, 20,997 routed | signoff-slice-4, 35c05bf |
| top size | about 18,000 cells (36,000 in the limits, held to 1.5 times at synthesis) | 43,118 at synthesis (41,912 without buffers and ties, against 54,000), 73,951 routed (open, review P1) | pd-top-22, 8b0ac0d |
| SLVT share | at most 28% of cells | slice 2.9% routed; top with its eight slices 2.2% of 237,040 cells at the clock tree (`check_vt`) | pd-slice-2 and pd-top-3 |
| slice starting utilization | 54% | 53.7% | floorplan of pd-slice-2 |
| plain channels | at most 12 um | 8 um (slice macro channels), 4.32 um (between slices) | floorplans of pd-slice-2 and pd-top-3 |
| die | at most 146,480 um2 (outline at RTL freeze) | slice 136.08 x 90.18 um, top 561.60 x 260.82 um (146,477 um2) | floorplans of pd-slice-2 and pd-top-3 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.341% VDD, 0.432% VSS; top 0.99% VDD, 1.18% VSS (both estimates: typical-only macro views) | signoff-slice-4, 35c05bf; pd-top-22, 8b0ac0d |
| withdrawn macro | 0 instances | 0 in the four netlists under build/ (both synthesized netlists and the routed slice's two), and in the four hand-off netlists of pd-top-6 (`make views`) | `check-withdrawn`, 774161a; `views-check` on pd-top-6 |
| DRC, LVS | no error beyond a stock block's | slice: pass; top: LVS pass, 0 router violations, 4,647 M4.W.3 markers, all on the slices' SRAMs (listed as a fault of the sign-off command, tried again with 1.6d) | signoff-slice-4; pd-top-22, 8b0ac0d |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% (565 lines) and 100% (263 branches), one exclusion | signoff-slice-4; CI in a clean clone |

Figures that rest on the SRAMs' typical-only views (SRAM timing, macro power, IR) are estimates.

Open items:

- The top's timing (pd-top-22, sign-off): setup -225.5 ps at func SS and -125.0 ps on the gather outputs, both on a
  lane's select through its head multiplexers (to the drain's registers across the spine, clocked 109 ps before the
  select's copy, and to `gat_data`); met at TT and FF. These paths had met at global route, so the
  estimate-to-route gap remains for them. Hold misses by up to 20.6 ps at FF on the scatter data inputs.
- The routed ECO stage is still skipped by default and was not run on pd-top-22; it would repair the 120 slew pins
  on the scan enable tree (worst 487 ps at the SE pins of lane 3's broadcast gate copies) and the small hold misses.
- drc at the top: 4,647 M4.W.3 markers lie on the SRAMs inside the slices, whose metal the command (1.6d, tried
  again) leaves out at the top, a `tool:` row in `signoff/pending`; `scripts/check_nested_macros.py` stands in and
  finds all of them inside the slices' macros.
- The `levels` check needs the slice's own sign-off run in the same build, which a whole `make signoff` makes.
- Hand-off views: `make views` builds and checks every view; on pd-top-6's layout 14 of 15 checks pass, and the
  top abstract's check failed because VSS had no M9 pin shape. The power grid now makes every M9 strap a pin
  (flow/pingo_gse/power.tcl), which pd-top-22 has; the views were not yet built from it. Release 1.0 is not marked,
  because the top is not closed.

## Building and testing

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off). `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutation and coverage checks at both levels, the slice flow through placement with its own checks, `signoff --early` on both levels, the floorplan, Vt, withdrawn-macro and four-state checks, the FP32 unit test, the rate model and every own check on its cases |
| `make signoff` | outside CI: both levels to GDS from a clean checkout at 12 threads (`signoff-build`), `signoff run --record` on the slice and the top, then the own scripts (`signoff-own`); the top's ECO stage is skipped unless `ECO_SKIP=0` |
| `make kit` | the run-time copy of the ASAP7 platform under `build/kit`, without `fakeram_256x128` |
| `make slice-final slice-abstract` | the slice to GDS and its abstract, one Liberty file a corner, each in a session of its own |
| `make top-cts`, `make top-route`, `make top-final` | the top through its clock tree, routing and GDS with the slices merged |
| `make views` | the hand-off views of both levels from their routed databases into `build/views`, each checked in a fresh tool session (`views-check`); `make north-pins-check` compares `doc/north_pins.csv` with the routed top |
| `make interface-slack` | the worst slack of each interface at SS and FF, from the hand-off views in plain OpenSTA (for the integration notes) |
| `make slice-rc-correlation` | the global route's parasitics estimate against the extraction on the routed slice (a measurement for the run records) |
| `make power-sources` | the IR source points of both levels, from their floorplans, into `signoff/*.power.toml` |
| `make flat-timing` | flat timing of both routed netlists in OpenSTA, each slice copy's SPEF by `read_spef -path`, SS and FF in both modes |
| `make scan-shift` | a shift through every scan chain of the routed netlists in Icarus |
| `make four-state` | the RTL from an all-X start in Icarus: no control output unknown after both resets |
| `make bench` | every testbench run on the RTL |
| `make bench-depth` | the `workload` and `distance` runs with every slice's scatter queue depth at 2 and 4 as well as the built 8, and the rate at each |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs any missing Debian package, runs with an empty HOME and calls `make ci`. `build/` holds every
generated file; point it at a cache folder with a symbolic link if it should outlive the checkout.
