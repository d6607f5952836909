=================
Integration notes
=================

Pingo-GSE is delivered as one hard block, ``pingo_gse``, closed on ASAP7 at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Inside it are eight copies of
one hardened partition, ``pingo_slice``. The chip carries eight walkers, each
beside its element kernel array and its LPDDR5X channel, so the block is
placed eight times with its north edge towards those units. The behaviour
at the ports is in the interface specification, and the structure in the
plan.

Hand-off views
==============

``make signoff-build`` builds both levels from a clean checkout and the
installed tools, and writes the views under ``build/``. The generated views
are not kept in the repository, and the kit setup script is. The top's own
LEF abstract and Liberty views are not built by the flow yet, and the top's
GDS, netlists and SPEF wait for its first detailed route.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - view
     - levels
     - notes
   * - GDS
     - ``pingo_gse``
     - The slice GDS is merged in. The memory macros have no GDS in the
       kit, so their cells are empty and must be filled at chip assembly
       from the memory release.
   * - netlist (Verilog)
     - ``pingo_gse``, ``pingo_slice``
     - after scan insertion and any ECO, with the macros and the ASAP7 ICG
       as instances
   * - LEF abstract
     - ``pingo_slice``, ``pingo_gse``
     - slice pins on M5 (north edge) and power on M6, top pins on M7 (north)
       and M4 or M6 (west) and power on M9
   * - Liberty, one per corner
     - ``pingo_slice``, ``pingo_gse``
     - SS, TT and FF, with the clock insertion delay to the port registers
   * - SPEF
     - ``pingo_gse``, ``pingo_slice``
     - extracted from the routed databases, per corner
   * - SDC
     - ``pingo_gse``, ``pingo_slice``
     - one per mode, ``func`` and ``shift``
   * - kit setup script
     - all
     - ``make kit``, see Memory release
   * - north pin order
     - ``pingo_gse``
     - every north pin from west to east with its x position and layer, for
       the kernel array owner

Building the top from the slice
===============================

The slice is hardened once and placed eight times. The flow runs in this
order: kit setup, slice synthesis, top floorplan with the slice as a block of
fixed size (this step writes the slice pin placement as DEF), slice place and
route, slice abstracts (LEF and one Liberty per corner), top place and route,
sign-off of both levels, and flat timing across both levels. The upper row
is mirrored (MX) so that its pin edge faces the spine, and the lower row is
unmirrored (R0). Each instance's ``slice_id`` is tied to its number at the
top. Slice positions are fixed on the power strap pitch (the plan, Power grid
and IR drop), so one slice abstract and one slice IR result serve every
copy.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - input
     - must be provided
     - notes
   * - ``clk``
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
     - the port budgets are referred to ``clk`` at the block's pin
   * - ``pclk``
     - 100 MHz
     - asynchronous to ``clk``, no phase relation needed
   * - ``rst_n``
     - low for at least 40 ns
     - asserted and released at any time, both clocks running
   * - ``presetn``
     - low for at least 40 ns
     - asserted and released at any time, both clocks running
   * - ``scan_en``, ``test_mode``
     - 0 in functional operation
     - 1 during scan test

Both resets are synchronized inside the block, so no timing is needed
between them or against either clock. The reasons for the minimum lengths,
and what each reset does alone, are in the interface specification, Resets.

Port budgets
============

Each north interface has a budget (500 ps for records, 450 ps for gather and
scatter, 400 ps for load and drain) and APB has 4.5 ns of the ``pclk``
period. The budget is what the integrator's logic and wire may use: from the
clock edge to the block's input pin, and from the block's output pin to the
capturing edge, including setup. A ready that flows against the data has its
interface's budget. In ``shift`` every timed port, the scan ports included,
has half of the 10 ns period. Every stream output comes from a register,
so the north edge has no combinational path from an input to an output.

Power and IR drop
=================

The block's supplies are ``VDD`` and ``VSS``. It routes signals on M1 to M7
and carries power on M8 and M9, so the chip routes nothing over it. Its IR analysis assumes a bump array in which each rail's bumps are 50 um
apart and staggered, each a 16 um pad on M9 at the block's power pins. The
chip's bump plan must be at least that dense over the block.

The specification's static drop limit of 3% per rail is measured from those
pads to the cells, and is shared as 2.5% in the top's grid and 0.5% in the
slice. The package and the chip grid above the pads are outside it. The IR
power counts 3 mW per ``fakeram_256x64`` and 4 mW per
``fakeregfile_128x64``, 28 mW of macros per slice and 224 mW per block.

Memory release
==============

The block uses 32 ``fakeram_256x64`` (gather buffers) and 32
``fakeregfile_128x64`` (accumulators), four of each per slice. The
single-port ``fakeram_256x128`` is withdrawn in this release. The kit setup
script makes a run-time copy of the installed ASAP7 platform under build/
without that macro's views, and every flow step reads the copy, so any
reference to it fails. A check of the project's own confirms that no netlist
contains an instance of it.

Estimates
=========

The memory macros have typical views only (no SS or FF Liberty and no GDS).
Every figure that rests on them is therefore an estimate: timing through the
macros at SS and FF, the macros' IR power (the specification's 3 and 4 mW),
and any check of the GDS around the macros. Until the first synthesis and the
first full pass, the sizes in the plan, Planned and measured figures, are
planned figures.
