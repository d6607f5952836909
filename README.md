# Pingo-GSE

Pingo-GSE is the mesh gather-scatter walker of a finite-element acoustics accelerator. It takes element records
(eight 11-bit node indices, a color and a tag) from the connectivity channel, gathers each element's eight node
values from eight node slices and hands them to the element kernel array in lane order, then adds the kernel
array's results back into per-node FP32 accumulators by read-modify-write. The top level `pingo_gse` holds the
record window and scheduler, the return crossbar and output FIFO, the scatter, load and drain paths, the sweep
controller and an APB register file. Eight hardened `pingo_slice` partitions each own 256 nodes in two gather
banks (two `fakeram_256x64` each) and two accumulator banks (two `fakeregfile_128x64` each), 64 SRAMs in all. The
target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) under the memory release that withdraws `fakeram_256x128`.

![Top level after placement: upper slice row mirrored, spine, lower row](runs/pictures/pingo_gse_place_2.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); review findings
and the runs that cover them are in [doc/design_review.rst](doc/design_review.rst), integration notes in
[doc/integration.rst](doc/integration.rst), and run records in [runs/](runs/index.rst).

## Status

**Not signed off.** Both levels are synthesized at full size and placed at 1.0 GHz within the placed target
(-50 ps at SS): the slice at +11.8 ps and the top at -18.5 ps. The slice is routed with a GDS and an abstract, and
its first whole sign-off run passes 21 checks. The top's clock tree, routing and sign-off have not run yet. Figures
below are from the commits named in each row.

| target | value | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz at SS | slice: setup WNS +65.3 ps extracted, hold -22.5 ps (open) | pd-slice-1, 9d0f7ed |
| | | top: placed WNS -18.5 ps, TNS -186 ps, hold -0.3 ps (not yet routed) | pd-top-2, 9b08d81 |
| setup and hold with 5% OCV, 30/8 ps uncertainty | no negative slack | slice sign-off: setup -25.7 ps (slice_id path, fixed in adcd1d9), hold +0.4 ps | signoff-slice-1, 9d0f7ed |
| sustained rate, benchmark mesh | at least 0.8 elements/cycle | 0.9764 | signoff bench, 3ac7025 |
| gather latency | at most 8 cycles | 7 | signoff bench, 3ac7025 |
| slice size | about 23,000 cells, queue depth 2 to 8 | 13,314 cells at depth 8 (synthesis) | synth-slice-d8, 9d0f7ed |
| top size | about 18,000 cells (36,000 in the limits) | 38,381 at synthesis, 50,179 placed (open, review P1) | pd-top-2, 9b08d81 |
| SLVT share | at most 28% of cells | slice 0.8%, top with slices 1.2% | check-vt on pd-slice-1 and pd-top-1 |
| slice starting utilization | 54% | 53.6% | check-floorplan-slice, pd-slice-1 |
| plain channels | at most 12 um | 8 um (slice macro channels), 4.32 um (between slices) | floorplans of pd-slice-1 and pd-top-1 |
| static IR drop | 3% per rail (2.5% top, 0.5% slice) | top estimate 0.99% VDD, 1.89% VSS; slice not yet measured | pd-top-1 (estimate) |
| withdrawn macro | 0 instances | 0 in both synthesized netlists | check-withdrawn |
| DRC, LVS | no error beyond a stock block's | slice: pass; top: not routed | signoff-slice-1 |

Figures that rest on the SRAMs' typical-only views (SRAM timing, macro power, IR) are estimates.

Open items: the slice's extracted hold miss (the ECO stage is written, its run is not recorded yet) and its IR,
power and parasitics checks, which need the corrected SPEF port naming; the top's clock tree, routing, GDS and
sign-off; flat timing across both levels, the scan shift simulation and the four-state check on the routed
netlists; and the top's size against the specification's figure.

## Building and testing

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off (only its SIGNOFF PASS counts as signed off). `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks at both levels, the slice flow through placement with its own checks, `signoff --early` on both levels, the floorplan, Vt and withdrawn-macro checks, the FP32 unit test and the rate model |
| `make kit` | the run-time copy of the ASAP7 platform under `build/kit`, without `fakeram_256x128` |
| `make slice-final slice-abstract` | the slice to GDS and its abstract |
| `make top-place` | the top through placement |
| `make bench` | every testbench run on the RTL |
| `make bench-depth` | the `workload` and `distance` runs with every slice's scatter queue depth at 2 and 4 as well as the built 8, and the rate at each |
| `make model` | the Murphi models (outside CI) |

`.ci/run` installs any missing Debian package, runs with an empty HOME and calls `make ci`. `build/` holds every
generated file; point it at a cache folder with a symbolic link if it should outlive the checkout.
