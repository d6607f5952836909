Top second route: clock H-tree, narrow spine stacks, first routed top
=====================================================================

Runs ``pd-top-4`` (the routed layout of this pass) and the clock-tree and global-route trials that led to it, all on
the frozen RTL (commit ``adfa272``, the top's netlist of 38,411 cells at synthesis) and the slice views of run
``signoff-slice-4``. Slack is in ps at SS with 5% OCV and 30 ps setup uncertainty unless a corner is named.

Where the old clock tree lost its time
--------------------------------------

The global route of run ``pd-top-3b`` ended at -310.6 ps. Its worst paths, read in the stage report, showed two
things. The capture clock of a port path reached the gated registers 260 ps after the ungated ones, though the clock
stage had balanced them on estimated wires: the clock nets had been routed on M2 and M3 (36 to 46 ohm/um in the
kit's layer table) while the tree was built against M5 (19 ohm/um). And on slice-to-top hold paths at FF, the top's
register tree was wire-dominated (single stages of 60 to 225 ps) while a slice's clock is cell-dominated (its
chain and its own tree), so the two, balanced at SS, were 300 ps apart at FF::

      0.7  244.5 ^ u_slice_4/clk (pingo_slice)
    192.0  436.5 v u_slice_4/ret_data[27] (pingo_slice)
    ...
    132.9  495.6 ^ clkbuf_3_1_0_clk/Y (BUFx12_ASAP7_75t_L)
    ...
          -174.3   slack (VIOLATED)

Trials, each from one change, at global route (GR) with the same scripts otherwise:

==========  ====================================================  =========  ============  ==============  ==============
trial       change                                                overflow   setup WNS /   hold SS WNS /   hold FF WNS /
                                                                             TNS (ns)      TNS (ns)        TNS (ns)
==========  ====================================================  =========  ============  ==============  ==============
pd-top-3b   as recorded in the first route attempt                109        -310.6 / -375  -224.1 / -263   -261.9 / -459
b1          clock nets routed on M4 to M7 (same clock tree)       66         -351.4 / -221  -129.6 / -159   -174.3 / -303
b2          b1, and the register trees hung from the trunk at     107        -328.6 / -342  -214.8 / -195   -223.6 / -377
            the spine's middle (clock tree: -94.4 ps, 10,105
            hold buffers)
B           b1, narrow spine power stacks (new floorplan and      291        -333.7 / -395  -249.2 / -501   -272.9 / -721
            placement), the stock clock stage (10,676 hold
            buffers)
C           B's placement, the H-tree clock stage                 258        -324.5 / -200  -104.3 / -32    -95.2 / -57
            (7,252 hold buffers)
==========  ====================================================  =========  ============  ==============  ==============

b2 was dropped. Trial C is the clock tree of run ``pd-top-4``; the other changes of B and b1 are kept.

Hold misses before repair, by module
------------------------------------

The clock stage now prints, before hold repair, the hold misses grouped by the module or port at each end. On
trial B's stock tree (5,420 endpoints) the largest groups were inside the output FIFO (1,820, worst -66.8 ps),
inside the scatter path (1,807, -69.5 ps), from the return path to the output FIFO (425) and from the slices to the
return path (426, -58.8 ps). On trial C's H-tree the slice-to-return group fell to 95 (-17.1 ps) and the scan
inputs' from -112.2 to -25.5 ps, but the scatter group stayed (1,781) and the total was 4,070.

The clock arrivals of every register of trial C, read in a separate OpenROAD session, showed why: in every 35 um
column the gated registers came about 70 ps after the ungated ones at SS (857.5 against 786.0 ps on average; 546.7
against 506.2 at FF), because the tree builder puts a column's clock gates on one tree and its other registers on
another and balances the two coarsely.

The H-tree
----------

``flow/pingo_gse/clock.tcl`` (commit ``d531f03``) builds a balanced binary tree along the middle row of the spine:
from the clk pin to the middle of the die, then four splits to 16 taps, each in the middle of a column 35 um wide,
with BUFx12 buffers at most 70 um apart. Every tap has the same buffers and wire lengths behind it. Each register and
clock gate on clk moves to its column's tap, and the tree builder builds only the column trees, the gated nets' trees
and the pclk tree (``-clk_nets``). The slices hang from the four nodes of depth 2, which stand within 2 um of each
column's slice clock pins, through chains of BUFx4 whose length is set as before. Every tap got five buffers ahead
of its column tree to bring the registers to the slices' arrival; the registers' mean arrival is 740.5 ps at SS, and
all eight slices came within 9.5 ps of it on chains of two buffers.

The spine's power stacks
------------------------

Each M2 rail meets an M7 strap every 0.54 um along a strap, and pdngen had put a full-width stack there: a 0.5 um
pad on M3, M4 and M5 at every crossing (13,004 stacks), which closes each strap's column to M3 and M5 and breaks the
M4 and M6 tracks at the rails. ``add_pdn_connect -max_columns 2`` leaves two cuts a level (pads of 0.05 to 0.1 um).
Two cuts carry the current of the rail's cells between two straps, a few microamperes. The first detailed routing
iteration then ended with fewer violations (see below), but the count stayed high, so the stacks were not the main
cause.

Balancing each column's two trees (trial C3, after the routed run)
------------------------------------------------------------------

Commit ``0bbe330`` changes the clock stage again, after the clock tree of ``pd-top-4`` had been routed: the clock
gate copies (now ICGx5) drive their registers without a tree of their own, and the earlier of each tap's two trees
(gates and ungated registers) gets buffers ahead of its root until the two agree within a buffer (22 ps); the taps
took one or two each. On trial C's placement:

==========  ===========  =============  ==============  =========  ============  ==============  ==============
trial       hold misses  hold buffers   clock tree      GR         GR setup      GR hold SS      GR hold FF
            before                      setup WNS /     overflow   WNS / TNS     WNS / TNS       WNS / TNS
            repair                      TNS                        (ns)          (ns)            (ns)
==========  ===========  =============  ==============  =========  ============  ==============  ==============
C           4,070        7,252          -98.1 / -53.5   258        -324.5 / -200  -104.3 / -32   -95.2 / -57
C3          1,957        4,480          -62.7 / -27.7   9          -439.4 / -225  -131.3 / -57   -111.4 / -77
==========  ===========  =============  ==============  =========  ============  ==============  ==============

The cell count after the clock tree fell from 66,322 to 60,865. At global route the worst path of C3 is a drain path
from ``u_drain.lane[0]`` to ``u_drain.drn_data[37]`` through two wires of 214 and 269 ps that no repair has buffered
(repair is not run at global route, see below), launched from column 9 and captured in column 14 about 200 ps
earlier: the H-tree's branches were routed with different detours in the crowded middle of the spine, so the taps
that agree on estimated wires differ by about 110 ps on global-route wires (``clock_h_eww_1`` 72.4 ps against
``clock_h_eee_1`` 39.9 ps at SS). Holding the H-tree's few nets to straight wires on M6 and M7 is the next step
for the tree; C3 was not routed in detail in this pass.

Detailed route of pd-top-4
--------------------------

The detailed route ran on the global route of trial C (overflow 258) at 8 threads with ``ROUTE_END_ITER=3``, that is
iterations 0 to 3, so that a routed database, a GDS and a whole sign-off run exist in this pass, however
dirty. The earlier detailed route on the global route of ``pd-top-3b`` was stopped in its second iteration to make
room for it. The first iterations, against that earlier run on the old power stacks::

    pd-top-3b  [INFO DRT-0199]   Number of violations = 81611.    (iteration 0, 40 min at 8 threads)
    pd-top-4   [INFO DRT-0199]   Number of violations = 70900.    (iteration 0, 33 min)
    pd-top-4   [INFO DRT-0199]   Number of violations = 25261.    (iteration 1)

``flow/lib/drc_map.py`` on the router's report after the second iteration (24,860 entries; the router's count
differs by a few hundred):

.. image:: pictures/pingo_gse_drc_4_iter1.png
   :width: 80%

::

    drc_map:    4818 Lef58EolKeepOut on M2
    drc_map:    2660 Lef58EolKeepOut on M4
    drc_map:    2491 Short on M3
    drc_map:    2096 Lef58EolKeepOut on M3
    drc_map:    1917 Short on M2
    drc_map:     577 in the bin at x 260 um, y 130 um
    drc_map:     546 in the bin at x 270 um, y 130 um
    drc_map:     502 in the bin at x 300 um, y 130 um

Two causes are read off it. The densest bins are the middle of the spine (x 260 to 330 um), where the placement
is densest (40 to 59% in 10 um bins after the clock tree of ``pd-top-3b``, against a global 21%) and where every
bus and the H-tree's trunk cross. And 41% of the violations lie within 0.54 um of an M7 strap's centre line, a
fifth of the spine's width, so the strap columns with a stack at every rail crossing still crowd M2 to M4 after the
stacks were narrowed. The next floorplan takes the rails up through narrow M5 straps and M6 straps, as the kit's
own grid does, and the next placement spreads the middle of the spine.

The fourth iteration (iteration 3) took about ten minutes and left 2,832 violations, 2,740 in the sign-off run's
count. The whole detailed route took 1 h 53 min at 8 threads, and the stage's timing on extracted wires was::

    route: 2832 violations after detailed routing
    route: 66322 cells
    route: ss setup wns -531.5 tns -438648.7 ps
    route: ss hold wns -131.1 tns -47711.9 ps
    route: ff setup wns -149.5 tns -11131.2 ps
    route: ff hold wns -110.8 tns -67638.7 ps

.. image:: pictures/pingo_gse_drc_4_final.png
   :width: 80%

The ECO stage passed the routed database through unchanged (``ECO_SKIP=1``), since with setup 531 ps short no
metal-only repair could close it; its early end stopped with an error on a top-level ``return`` and now exits
(commit ``cb0c370``). The final stage wrote the GDS with the eight slices merged, the netlists and the SPEF. The layout, upper slices with the top's M7 wires over them, the spine
filled:

.. image:: pictures/pingo_gse_final_4.png
   :width: 80%

Whole sign-off run of the routed top
------------------------------------

``signoff run signoff/pingo_gse.toml -j 8 --record`` on this layout, both modes at every corner, took 42 minutes
(drc 2,502 s). Its verdict was ``SIGNOFF FAIL`` with 7 checks passed: most failures were pending rows from the
pass before, written when the top had no layout, under which nothing failed any more (gatesim, crossings,
placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, levels, record).
Those checks pass on this layout. What failed on the layout itself:

=============  ======================================================================================================
check          first run on the routed top
=============  ======================================================================================================
structure      8 unread inputs, ``apb_pwdata[31:24]``: COUNT holds bits 23:0 (interface specification, register
               map), so they are listed under ``[[allow]]`` with that reason
equiv, rtl     32 slice ``scan_in`` pins come from the flow's scan retiming flops, not from the ports
routing        2,740 router violations
drc            13,329 hits: 7,638 V6.S.1-2-3 on the spine's M6-to-M7 power vias (34 nm cut pitch; the floorplan of
               ``cb0c370`` sets 78 nm), 5,344 M4.W.3 around y 220 um over the upper slice row (not traced in this
               pass), the rest around the router's leftovers
lvs            185 shorts, from the router's leftovers
slack          setup -531.5 ps (func SS, ``u_drain.lane[0]`` to ``u_drain.drn_data[14]``), 3,140 endpoints; hold
               -99.2 ps (SS, ``rec_data[37]`` to ``u_scheduler.slot_record[933]``), 943 endpoints; output setup
               -169.2 ps (``u_reset_core.second`` to ``ld_ready``)
clocks         port skew 142.6 ps at SS (at most 50); clock slew 150.2 ps at TT on 141 pins (at most 60)
electrical     1,371 pins over the slew limit at SS, worst the clock gates' SE pins at 1.711 ns: the clock stage
               splits the gates after the scan_en tree was built, and its repair runs with scan_en held at 0, so
               the net is left unrepaired
=============  ======================================================================================================

Figures of the run: power 593.9 mW (the slices at 70.12 mW each from their own run), static IR drop 1.175% VDD
(8.23 mV) and 1.347% VSS (9.43 mV) against 2.5%, with the slices' currents but estimated on the macros'
typical-only views, cell area 10,538 um2, wire 1.99 m, die 146,480 um2.

The pending list was rewritten from this run and the run repeated (see the README for its verdict).

Own scripts on the routed top
-----------------------------

``make flat-timing`` (top and slice netlists, each slice copy's SPEF by ``read_spef -path``, one mode and corner a
session, about 4 minutes each)::

    flat_timing: func ss: setup -531.5 ps, tns -505135.6 ps, 4236 failing; hold -153.9 ps, tns -68060.9 ps, 1526 failing; 0 nets unannotated
    flat_timing: func ff: setup -153.5 ps, tns -8413.9 ps, 245 failing; hold -122.8 ps, tns -82905.0 ps, 2484 failing; 0 nets unannotated
    flat_timing: shift ss: setup 506.2 ps, tns 0.0 ps, 0 failing; hold -153.9 ps, tns -68060.9 ps, 1526 failing; 0 nets unannotated
    flat_timing: shift ff: setup 705.0 ps, tns 0.0 ps, 0 failing; hold -122.8 ps, tns -82904.5 ps, 2484 failing; 0 nets unannotated

``make scan-shift-top`` on the routed netlists (Icarus, zero-delay cells, 1,303 s)::

    pingo_gse: 38 chains, 2740 shift cycles of 10 ns, seed 1
    45244 flops: 45236 on chains, 0 scan flops and 8 plain flops on none
    scan_shift: pingo_gse PASS

Not run on this layout: an ECO, the full detailed-routing iteration count, and ``make signoff`` in one piece from a
clean checkout.

Trial D: detailed-routing probe
-------------------------------

Trial D (floorplan and placement of commit ``cb0c370``: M5 and M6 straps carry the spine's rails to M7, placement
target 0.30, clock stage of ``0bbe330``) was routed in detail for two iterations at 4 threads (``ROUTE_END_ITER=1``)
as a probe, in a build folder of its own::

    [INFO DRT-0199]   Number of violations = 49051.     (pd-top-4: 70900)
    [INFO DRT-0199]   Number of violations = 12629.     (pd-top-4: 25261)
    route: ss setup wns -510.3 tns -374001.6 ps
    route: ss hold wns -106.8 tns -16569.0 ps
    route: ff setup wns -133.7 tns -5672.1 ps
    route: ff hold wns -107.3 tns -31196.6 ps

It was not taken to a GDS or a sign-off run in this pass.
