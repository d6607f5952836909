# Pingo-GSE

Pingo-GSE is the mesh gather-scatter walker of a finite-element acoustics accelerator. It takes element records
(eight 11-bit node indices, a color and a tag) from the connectivity channel, gathers each element's eight node
values from eight node slices and hands them to the element kernel array in lane order, then adds the kernel
array's results back into per-node FP32 accumulators by read-modify-write. The top level `pingo_gse` holds the
record window and scheduler, the return crossbar and output FIFO, the scatter, load and drain paths, the sweep
controller and an APB register file. Eight hardened `pingo_slice` partitions each own 256 nodes in two gather
banks (two `fakeram_256x64` each) and two accumulator banks (two `fakeregfile_128x64` each), 64 SRAMs in all. The
target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) under the memory release that withdraws `fakeram_256x128`.

![Top level after placement (run pd-top-3): upper slice row mirrored, spine, lower row](runs/pictures/pingo_gse_place_3.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); review findings
and the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and run records in [runs/](runs/index.rst).

## Status

**`pingo_slice` is signed off; `pingo_gse` is not.** The slice's whole sign-off run, both modes at every corner,
ends in `SIGNOFF PASS pingo_slice: 28 passed` (run signoff-slice-4 on the layout of commit 35c05bf's flow,
recorded in commit 774161a). The top is routed and has a GDS with the slices merged (run pd-top-4, layout from the
flow of commit d531f03, four detailed-routing iterations, 2,832 router violations left); its whole sign-off run, both
modes at every corner, ended in SIGNOFF FAIL with 7 checks passed, 15 failing only on pending rows from before the
layout existed (since removed) and equiv, rtl, routing, drc, lvs, slack, clocks and electrical open (commit
ed3de56, runs/Top second route). The RTL is frozen at commit adfa272 (see the plan, RTL freeze). Figures below
name their run and commit.

| target | value | measured | run, commit |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS | setup +12.3 ps (func SS), hold +2.4 ps (func and shift FF), both modes and all corners met | signoff-slice-4, 35c05bf |
| clock, top | 1.0 GHz at SS | routed, no ECO: setup -531.5 ps (3,140 endpoints), hold -99.2 ps at SS in sign-off; flat timing hold -153.9 ps SS, -122.8 ps FF (open) | pd-top-4, d531f03 |
| sustained rate, benchmark mesh | at least 0.8 elements/cycle | 0.9764 at depth 8 (0.9764 at 4, 0.7374 at 2 with `make bench-depth`) | signoff bench, 774161a |
| gather latency | at most 8 cycles | 7 | signoff bench, 774161a |
| slice size | about 23,000 cells | 13,430 at synthesis, 20,997 routed | signoff-slice-4, 35c05bf |
| top size | about 18,000 cells (36,000 in the limits) | 38,403 at synthesis (sign-off count), 66,322 routed; 60,865 and 61,893 after the clock tree of the later trials C3 and D (open, review P1) | pd-top-4, d531f03 |
| SLVT share | at most 28% of cells | slice 2.9% routed; top with its eight slices 2.2% of 237,040 cells at the clock tree (`check_vt`) | pd-slice-2 and pd-top-3 |
| slice starting utilization | 54% | 53.7% | floorplan of pd-slice-2 |
| plain channels | at most 12 um | 8 um (slice macro channels), 4.32 um (between slices) | floorplans of pd-slice-2 and pd-top-3 |
| die | | slice 136.08 x 90.18 um, top 561.60 x 260.82 um (146,477 um2) | floorplans of pd-slice-2 and pd-top-3 |
| static IR drop | 0.5% slice, 2.5% top | slice 0.341% VDD, 0.432% VSS; top 1.175% VDD, 1.347% VSS (both estimates: typical-only macro views) | signoff-slice-4, 35c05bf; pd-top-4, d531f03 |
| withdrawn macro | 0 instances | 0 in the four netlists under build/ (both synthesized netlists and the routed slice's two) | `check-withdrawn`, 774161a |
| DRC, LVS | no error beyond a stock block's | slice: pass; top: 13,329 DRC hits and 185 shorts (open) | signoff-slice-4; pd-top-4 |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% (565 lines) and 100% (263 branches), one exclusion | signoff-slice-4; CI in a clean clone |

Figures that rest on the SRAMs' typical-only views (SRAM timing, macro power, IR) are estimates.

Open items:

- The top's timing: setup -531.5 ps at SS on the routed layout, with no ECO and no repair after global route
  (drain paths on unbuffered long wires; `u_slice_*/sc_ready` into the scatter path's clock gate enables across the
  die), hold -99.2 ps at SS, port skew 142.6 ps, clock slew 150 ps at TT, and the clock gates' SE pins at 1.71 ns
  (the scan_en net is not repaired after the clock stage splits the gates).
- The top's route and drawing: 2,740 router violations after four iterations, 13,329 DRC hits (7,638 on the spine's
  M6-to-M7 power vias, 5,344 M4.W.3 around y 220 um not yet traced), 185 LVS shorts. The flow of commit cb0c370
  (M5 and M6 straps in the spine, placement target 0.30, clock columns balanced) halved the router's violations on
  trial D (49,051 and 12,629 after the first two iterations, against 70,900 and 25,261); it has not been taken to
  a GDS.
- equiv and rtl: the slices' 32 scan_in pins come from the flow's scan retiming flops; those flops belong in the RTL.
- `make signoff` is written and its steps ran one by one; it has not run in one piece from a clean checkout (the
  top's detailed route alone takes about two hours).
- The sign-off command's own pending list is `signoff/pending`; nothing in it starts with `tool:`.

## Building and testing

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off). `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutation and coverage checks at both levels, the slice flow through placement with its own checks, `signoff --early` on both levels, the floorplan, Vt, withdrawn-macro and four-state checks, the FP32 unit test, the rate model and every own check on its cases |
| `make signoff` | outside CI: both levels to GDS from a clean checkout (`signoff-build`), `signoff run --record` on the slice and the top, then the own scripts (`signoff-own`) |
| `make kit` | the run-time copy of the ASAP7 platform under `build/kit`, without `fakeram_256x128` |
| `make slice-final slice-abstract` | the slice to GDS and its abstract, one Liberty file a corner, each in a session of its own |
| `make top-cts`, `make top-route`, `make top-final` | the top through its clock tree, routing and GDS with the slices merged |
| `make power-sources` | the IR source points of both levels, from their floorplans, into `signoff/*.power.toml` |
| `make flat-timing` | flat timing of both routed netlists in OpenSTA, each slice copy's SPEF by `read_spef -path`, SS and FF in both modes |
| `make scan-shift` | a shift through every scan chain of the routed netlists in Icarus |
| `make four-state` | the RTL from an all-X start in Icarus: no control output unknown after both resets |
| `make bench` | every testbench run on the RTL |
| `make bench-depth` | the `workload` and `distance` runs with every slice's scatter queue depth at 2 and 4 as well as the built 8, and the rate at each |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs any missing Debian package, runs with an empty HOME and calls `make ci`. `build/` holds every
generated file; point it at a cache folder with a symbolic link if it should outlive the checkout.
