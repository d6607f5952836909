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

The views are written from the routed databases of both levels.
``make signoff-build`` builds those from a clean checkout and the installed
tools, and ``make views`` then writes the views under ``build/views`` and
checks them (``make views-build`` and ``make views-check`` run the two
halves). The databases, the slice abstract and the top's DEF are read where
they lie and are never prerequisites of a view, so ``make views`` starts no
layout stage and stops at the first input that is missing. A view that a
tool session writes is written again only when the content of its inputs
changes. Each session on the top holds its routed database of several GB, so
the sessions run one at a time. The views are not kept in the repository. The
kit setup script and the north pin order are.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - view
     - files under ``build/views``
     - source
   * - GDS
     - ``pingo_slice/pingo_slice.gds``, ``pingo_gse/pingo_gse.gds``
     - the final stage of each level. The top's GDS has the slice GDS
       merged in. The memory macros have no GDS in the kit, so their cells
       are empty and must be filled at chip assembly from the memory
       release.
   * - LEF abstract
     - ``pingo_slice/pingo_slice.lef``, ``pingo_gse/pingo_gse.lef``
     - the slice abstract that the top places, and an abstract of the whole
       top for the chip, written by ``write_abstract_lef`` from the top's
       routed database. The slice's abstract obstructs M1 to M6 over its
       whole outline and the top's M1 to M9. The slice's signal pins are on
       M5 at its north edge, and the top's on M7 at the north edge and M6 at
       the west edge.
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib`` in each level's
       folder
     - ``write_timing_model``, one corner a session
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - the final stage of each level, without and with supply pins, after
       scan insertion and any ECO, with the macros, the ASAP7 ICG and, in
       the top, the eight slices as instances
   * - SPEF
     - ``LEVEL.spef``
     - the final stage of each level
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, written back by ``write_sdc``
   * - kit setup script
     - ``kit/setup.sh``
     - ``flow/kit/setup.sh``, see Kit setup script
   * - north pin order
     - ``pingo_gse/north_pins.csv``
     - the routed top, see North pin order

Each Liberty view is written in an OpenROAD session that loads one corner
only, because with several corners loaded ``write_timing_model`` gives every
view the slow corner's clock-to-output. The session reads the routed database
with its SPEF and the functional constraints without ``set_driving_cell``,
which would otherwise add the clock port's driver to every arc. The top's
session also reads the slice views of the same corner. The views give the
ports' setup and hold arcs, the outputs' clock-to-output and the clock
insertion delay to the port registers at SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C). The slice's views come from the flow's abstract
stage and the top's from ``make views``. Each slice view is joined from two
models of its corner, its setup checks from one written at 250 ps of input
slew and its hold checks from one written at 0 ps, with each check moved by
the 5% derate on the slice's paths behind it, because ``write_timing_model``
gives scalar checks at one slew and leaves the derates out. Every data input
of the slice carries a ``max_transition`` of 250 ps. Arcs through the SRAMs at SS and FF
rest on their typical views and are estimates (see Estimates).

The kit has one set of extraction rules, so each level has one SPEF, and it
serves every corner.

The constraints in the repository count each port budget from the mean clock
arrival of the registers, which a procedure of the sign-off installation
finds. ``make views`` reads each mode's constraints on the routed database
with its SPEF at SS and FF and the clock tree built, as sign-off does, and
writes them back with ``write_sdc``. Every port delay then names the register
clock pin that the procedure chose (``-reference_pin``), so the budgets hold
at every corner, and the file needs nothing but the netlist. The first lines
of the file give that pin for each clock with its latest clock arrival at SS
and FF, for a tool that takes a budget as a plain number. Every clock is
propagated.

Checks
------

``make views-check`` runs these checks, each in a tool session of its own,
and keeps their logs in ``build/views/check``. A check passes only when it
exits with 0 and prints its pass line, so a missing file, a tool error, a
crash or a time-out of 30 minutes fails it. Every check runs whatever failed
before it.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - check
     - tool
     - fails when
   * - ``library_LEVEL``
     - OpenROAD
     - reading the kit LEF, the level's LEF (the top's with the slice's) and
       its three Liberty views in one session gives a warning or an error, a
       Liberty cell's pins differ from the LEF macro's in name or direction,
       or the clock insertion of ``clk`` does not fall from SS to TT to FF
   * - ``floorplan_pingo_gse``
     - OpenROAD
     - the top's LEF and SS Liberty do not load into an empty floorplan with
       a margin of 10.8 um, a pin of the north pin order is missing from the
       abstract or lies on another layer, at another x or off the north
       edge, or VDD or VSS has no pin shape on M9, where the chip's bumps
       land
   * - ``netlist_NAME``
     - OpenROAD
     - reading one of the four netlists and linking it against the kit LEF
       and SS Liberty, with the slice views in the top, gives a warning, or
       its ports differ from the level's LEF. Tap, filler and decap cells
       have no Liberty view and pass. The SRAMs' typical Liberty views have
       no supply pins, so the link leaves out the macros' ``VDD`` and
       ``VSS``, which passes when every macro has both.
   * - ``sdc_LEVEL_MODE``
     - OpenSTA
     - a command of the SDC is not an SDC command, a bracket in it calls
       anything but an object query, reading the SS Liberty, the netlist, the
       SPEF or the SDC gives a warning, or a port is neither a clock source
       nor held constant and has neither a port delay nor a timed path
   * - ``gds_LEVEL``
     - KLayout
     - the top cell is not the level, the top does not place exactly eight
       slices or the slice cell has no shapes, or a cell is named after
       ``fakeram_256x128``
   * - ``withdrawn``
     - Python
     - any of the four netlists has an instance of ``fakeram_256x128``
   * - ``north_pins``
     - Python
     - any row of the north pin order in the repository differs from the
       routed top

In ``shift`` the scan multiplexers keep the functional data off every flop,
so many slice ports with a delay have no timed path in that mode, and the
SDC check counts them apart.

``make views-cases`` runs the checks on their cases. The good case must pass,
and each bad case must fail with the message given. The cut Liberty view and
the missing folder are made from the built views, so the cases need them.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - case
     - check
     - message
   * - ``tests/cases/views_sdc_good.sdc`` on the slice
     - SDC
     - passes
   * - ``tests/cases/views_sdc_port_bad.sdc``, without the delays of
       ``ld_valid``
     - SDC
     - ``unconstrained ports (1): ld_valid``
   * - ``constraints/pingo_slice.func.sdc``, which sources the sign-off
       procedure
     - SDC
     - ``not an SDC command: source /opt/signoff/sdc.tcl``
   * - a views folder without files
     - library
     - ``build/views/cases/missing/pingo_slice/pingo_slice.lef is missing or
       empty``
   * - the slice's TT Liberty view cut after 2,000 lines
     - library
     - ``read_liberty -corner tt ...: STA-0164`` (syntax error)
   * - ``tests/cases/flat_timing_cell_bad.v``, with a cell that the kit
       does not have, as the slice netlist
     - netlist
     - ``link_design pingo_slice: ORD-2013``
   * - the slice GDS, checked as the top
     - GDS
     - ``the top cells are ['pingo_slice'], not pingo_gse``
   * - ``tests/cases/north_pins_swapped_bad.csv``, with two pins swapped
     - north pins
     - ``2 rows of tests/cases/north_pins_swapped_bad.csv differ``

Kit setup script
----------------

The memory release withdraws the single-port ``fakeram_256x128``.
``make kit`` runs ``flow/kit/setup.sh``, which copies the installed ASAP7
platform to ``build/kit`` without any file of that macro and unpacks the
standard-cell Liberty files. It stops when ``fakeram_256x64`` or
``fakeregfile_128x64`` lacks its LEF or Liberty view. A view of the withdrawn
macro under another file name would pass the copy's filter, so the script
also searches every file name and the text of every file in the copy, and
stops if either names the macro. It then writes a manifest of the copy.
Every flow step and every view reads the kit through ``flow/kit/kit.tcl``
from this copy and never from the installed platform, so a netlist or view
that refers to the withdrawn macro fails to link. The manifest is part of
the stamp of every stage and of every view written in a session, so a change
of the kit runs them again. The script needs ``FLOW_HOME`` to name the
OpenROAD flow installation and takes the kit folder as its argument
(``build/kit`` by default).

North pin order
---------------

``doc/north_pins.csv`` lists every pin of the top's north edge from west to
east, for the kernel array owner. It is generated from the routed top's DEF
by ``make north-pins``, and its first line says so. The ``north_pins`` check
fails when it differs from the routed top in any row, so it is written again
whenever the top's pins move.

The pins form eleven groups, from west to east: lanes 0 to 3, the centre
group, lanes 4 to 7, the load stream and the drain stream, with equal gaps
between the groups and at both ends. Lane *p*'s group holds its 96 bits of
``gat_data``, its ``gat_index`` field, its ``sca_index`` field and its 96
bits of ``sca_data``, in that order. The centre group holds ``rec_data``,
``rec_valid``, ``rec_ready``, ``gat_color``, ``gat_tag``, ``gat_valid``,
``gat_ready``, ``sca_valid`` and ``sca_ready``. The load group holds
``ld_index``, ``ld_data``, ``ld_valid`` and ``ld_ready``, and the drain group
``drn_index``, ``drn_data``, ``drn_valid`` and ``drn_ready``, which reaches
only the drain's output stage at the east end. Every bus
runs from bit 0 up. Every pin is on M7 at the north edge, on every third
track within its group.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - column
     - contents
   * - ``order``
     - position from the west end, from 1
   * - ``pin``
     - port bit
   * - ``direction``
     - ``input`` or ``output``
   * - ``interface``
     - ``records``, ``gather``, ``scatter``, ``load`` or ``drain``
   * - ``lane``
     - kernel array lane of a lane field (``gat_data``, ``gat_index``,
       ``sca_index``, ``sca_data`` and the node indices in ``rec_data``
       bits 87:0), empty otherwise
   * - ``bit``
     - bit within the lane's field for a lane pin, the port's bit otherwise,
       empty for a one-bit port
   * - ``layer``
     - routing layer of the pin
   * - ``x_um``
     - centre of the pin from the block's west edge, in um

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
     - the port budgets count from the mean clock arrival of the block's registers (below)
   * - ``pclk``
     - 100 MHz
     - asynchronous to ``clk``, no phase relation needed, at most a third
       of the ``clk`` frequency in ``func`` (interface specification, Resets)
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
between them or against either clock, and they may be asserted and released
in either order. Both clocks must run while either reset is low. Every ready
and valid output, ``apb_pready`` and ``apb_irq`` falls as soon as its
domain's reset falls.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_n``
     - 40 ns (the longer of 8 ``clk`` and 4 ``pclk`` cycles)
     - ends a sweep and closes the streams at once, clears the accumulators
       again and leaves the core idle with done 0 and buffer select 0; the
       gather buffers keep their contents, and the APB registers keep their
       values
   * - ``presetn``
     - 40 ns (4 ``pclk`` cycles)
     - returns ``CTRL``, ``COUNT``, ``CYCLES`` and ``STATUS.error`` to 0; a
       sweep in progress continues and finishes
   * - both
     - each its own length
     - the state after power-up: registers 0, accumulators cleared, no
       sweep and no START pending; the accumulators are cleared before any
       stream opens, because SRAM contents are random at power-up

The reasons for the minimum lengths and the exact outcome of each reset in
every phase are in the interface specification, Resets.
``rst_n`` is synchronized three times in the ``clk`` domain: once for the
core, whose output is taken by one flop and reaches every unit and slice
through a register stage from it, and once for each group of ready and valid
ports (centre and east), so the ports fall as soon as ``rst_n`` falls.
``presetn`` is synchronized for the APB block, and each reset also in the
other domain for the START handshake, each through one more flop before it
enters logic. Every control register therefore takes a reset at one edge.

``clk`` enters on the west edge at the middle of the spine and ``pclk`` next
to it. The top's clock insertion, the mean arrival of its registers, is
planned at 0.60 ns at SS (the plan, Clocking); the slices' registers are
balanced to it through each slice's clock pin. On the routed top of run
pd-top-32 (the RTL of ee642be, flow of 1a02f72) the mean register arrival is
0.748 ns at SS, 0.570 ns at TT and 0.469 ns at FF (sign-off), and the
block's Liberty views (``make views``) give the clock tree paths of
``clk`` as below. The block needs no clock latency or skew from the chip,
since every port budget counts from its own registers' mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - corner
     - latest clock tree path
     - earliest clock tree path
     - source
   * - SS (0.63 V, 100 C)
     - 0.764 ns
     - 0.433 ns
     - ``pingo_gse_ss.lib``, pd-top-32
   * - TT (0.70 V, 25 C)
     - 0.586 ns
     - 0.341 ns
     - ``pingo_gse_tt.lib``, pd-top-32
   * - FF (0.77 V, 0 C)
     - 0.489 ns
     - 0.287 ns
     - ``pingo_gse_ff.lib``, pd-top-32

Test
====

All 38 scan chains come out at the west edge as ``scan_in[37:0]`` and
``scan_out[37:0]``: slice *s* chain *c* on ``4s + c`` (chains 0 to 31, 1,000
or 1,001 flops each in the slice and a retiming flop at each end at the top),
the top's ``clk`` flops on chains 32 to 36 (2,844 to 2,850 each) and its
``pclk`` flops on chain 37 (107). ``scan_en`` selects shift and enables every clock gate, and ``test_mode`` drives no logic.
Shift runs at 100 MHz on both clocks, and every timed port then has half of
the 10 ns period. The chains invert (the ASAP7 scan flop has only an
inverted output), and a change of clock along a chain has a lockup latch.
Chain lengths are those of the routed layout of run pd-top-32
(``check_floorplan``) and change by a few flops with each synthesis; the scan
shift simulation passed on every chain of both levels on that layout.

Sign-off
========

The ``signoff`` command is the block's sign-off: its run on each level
judges function (testbench, coverage, mutants, equivalence, crossings),
timing in both modes at SS, TT and FF with 5% OCV, port budgets and skew,
slew, capacitance and fanout, placement, routing, the power grid and static
IR drop, and DRC and LVS. Flat timing across both levels, the scan shift
simulation, the four-state simulation and the floorplan, Vt, withdrawn-macro
and copy checks are the project's own scripts. Flat timing reads the sign-off
run's netlists and extraction and counts the port delays from the same
registers as the sign-off run, so it differs from the sign-off run only where
the slice's timing view differs from the slice's own netlist. One item is open against the
command itself: at the top it gives the SRAMs inside a hardened slice no
metal, so their power pin enclosures stand alone and break M4.W.3 (4,647
markers on pd-top-32); ``scripts/check_nested_macros.py`` stands in and
finds all of them inside the slices' macros. The state of every check is in
the README, and every open item in ``signoff/pending``.

On the layout of run pd-top-32 (the RTL of ee642be, flow of 1a02f72, 12
threads) the slice is signed off (``SIGNOFF PASS pingo_slice: 28 passed``,
and 29 passed with ``--release``) and the top is not: its run ends in
``SIGNOFF OPEN pingo_gse (not signed off): 28 passed; open: drc``, where
every check but drc passes and drc is open only on the ``tool:`` row above.
Setup and hold are met in both modes at SS, TT and FF (setup +6.1 ps and
hold +11.5 ps at SS, hold +3.2 ps at FF), and routing, slew and clock slew
pass. Flat timing, the project's own script, passes in both modes at SS and
FF on this layout. The block is therefore handed over as not signed off,
with the drc row listed in the README and in ``signoff/pending``. These
views and figures are release 1.1 (commit 1a02f72): ``signoff run
--release`` passes on the slice (29 passed) and fails on the top on drc
alone, since a release allows no open item.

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

The slack that closure reached at each interface is below, from
``make interface-slack`` on the hand-off views of run pd-top-32 (plain
OpenSTA with the handed-off netlist, SPEF and functional SDC): the worst path
from the interface's inputs and to its outputs, inside the block. Every figure
is met; a negative figure would be a miss of the block, not of the budget,
which the integrator keeps whole. Figures on paths through the SRAMs are
estimates. The sign-off run of the same layout reads setup at +6.1 ps at SS
and meets hold at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - interface
     - budget
     - setup at SS, inputs / outputs
     - hold at SS, inputs / outputs
     - hold at FF, inputs / outputs
     - note
   * - records
     - 500 ps
     - +7.7 / +180.4 ps
     - +25.3 / +199.9 ps
     - +10.0 / +103.3 ps
     - the inputs are the block's closest interface
   * - gather
     - 450 ps
     - +24.5 / +9.6 ps
     - +43.9 / +137.1 ps
     - +14.3 / +74.2 ps
     - the outputs are close as well
   * - scatter
     - 450 ps
     - +44.7 / +187.2 ps
     - +25.0 / +255.9 ps
     - +6.1 / +155.6 ps
     -
   * - load
     - 400 ps
     - +153.9 / +307.8 ps
     - +40.2 / +158.4 ps
     - +10.5 / +81.6 ps
     -
   * - drain
     - 400 ps
     - +29.4 / +230.8 ps
     - +139.3 / +139.5 ps
     - +80.7 / +72.9 ps
     -
   * - APB
     - 4.5 ns
     - +4,984.8 / +5,268.5 ps
     - +43.3 / +107.9 ps
     - +14.9 / +53.1 ps
     - ``pclk``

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

Measured static drop (estimates, since the macros' power rests on the
specification's figures and their typical views): the slice 0.341% on VDD and
0.432% on VSS (the slice's release run at 1a02f72) against its 0.5%, and the
top 1.33% on VDD and 1.35% on VSS (sign-off of pd-top-32) against its 2.5%. The sign-off run
counts each slice with the 70.1 mW of its own run.

Memory release
==============

The block uses 32 ``fakeram_256x64`` (gather buffers) and 32
``fakeregfile_128x64`` (accumulators), four of each per slice. The
single-port ``fakeram_256x128`` is withdrawn in this release. The kit setup
script keeps it out of every flow step and view (see Kit setup script), and
a check of the project's own confirms that no netlist contains an instance
of it.

Estimates
=========

The memory macros have typical views only (no SS or FF Liberty and no GDS).
Every figure that rests on them is therefore an estimate: timing through the
macros at SS and FF, the macros' IR power (the specification's 3 and 4 mW),
and any check of the GDS around the macros. Until the first synthesis and the
first full pass, the sizes in the plan, Planned and measured figures, are
planned figures.
