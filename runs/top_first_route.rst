Top first route attempt
=======================

Run ``pd-top-3``: the top of the frozen RTL (commit ``adfa272``, 38,411 cells at synthesis) through floorplan,
placement and clock tree with ``make top-cts`` at 6 threads (flow of commit ``146da49``), then the route stage at 8
(flow of commit ``f5984c2``). The slice views of the
placement and the clock tree were written from the slice's global-route database (``ABSTRACT_STAGE=global_route``,
233.6 ps of insertion in the final view against 229.6 ps there). The route stage read the views of the slice's
first ECO. Slack is at SS with 5% OCV and 30 ps setup uncertainty.

.. image:: pictures/pingo_gse_place_3.png
   :width: 80%

=======================  ========  ==========  ===========  ==========  ===========================
stage                    cells     WNS (ps)    TNS (ps)     hold (ps)   remark
=======================  ========  ==========  ===========  ==========  ===========================
placement                54,803    -24.6       -1,118       0           ideal clocks
clock tree               69,064    -145.0      -48,902      0           10,247 hold buffers
global route             69,064    -373.6      -307,209     -271.5      overflow 211,015, stopped
=======================  ========  ==========  ===========  ==========  ===========================

Detailed routing was not started, so the top has no routed database, GDS or whole sign-off run.

Clock tree
----------

The clock stage splits the 87 clock gates into 696 copies of at most 16 registers, builds the register trees,
then runs the trunk along the spine and sizes each slice's chain. The slices came within 15 ps of the register
mean (the last round: -14.8 to +11.1 ps). Because the trunk reaches the east slices late, the register tree was
first delayed by 11 buffers at its root, and the registers' mean clock arrival is 691.9 ps after the pin at SS.
The tree
builder put the clock gates on a macro tree (``Clock net "clk" for macros has 696 sinks``) and the ungated
registers on a second tree that it balanced with delay buffers, so the two trees part at the root.

Two consequences were read off the reports. A port budget counts from the mean register arrival at the late
derate while the capturing register is timed at the early one, so 5% OCV on about 700 ps of insertion takes about
70 ps of every port path. And a hop between a gated and an ungated register carries the OCV of the whole tree below
the root. Hold repair found 7,347 endpoints, the worst on scan inputs (``scan_retime_in_0/SI`` at -133.9 ps), and
added 10,247 buffers.

Paths of an earlier clock-tree run of this session (stage report -76.7 ps, TNS -40,723 ps), read in a separate
timing session on its database, and their fixes, all in this run:

=============================================  =========  ===================================================
path                                           slack      fix
=============================================  =========  ===================================================
``rec_valid`` to ``u_sweep.core_ready``        -76.7 ps   RTL: the flags are decoded from the state
``scan_in[15]`` to ``u_slice_3/scan_in[3]``    -76.3 ps   a retiming flop beside each slice chain's scan input
``slice_rst_n[0]`` to ``u_slice_4/rst_n``      -111.2 ps  RTL: eight kept reset flops instead of one merged
``u_load.bc_data`` to a slice's ``ld_data``    -83.0 ps   a 250 ps slew limit for repair (555 ps at the pin)
=============================================  =========  ===================================================

A region that held the output head and the drain registers at the centre of the spine was tried for
``gat_ready`` (-113 ps). It excluded every other cell from the centre, and placement fell to -173 ps on the record
window, so it was taken out again.

On this run the worst paths are the load broadcast, one register of 140 bits that drives all eight slices from the
east end of the spine (-135.6 ps at ``u_slice_4/ld_data[124]`` through six buffers of 80 to 140 ps each), the
gather issue to the east slices (-100.6 ps), and the record window's select tree into ``gi_index`` (-68.6 ps).

Global route
------------

With timing-driven global routing the router asked the timer for each net's slack inside maze routing, with clock
reconvergence over the whole tree, and had not finished after 45 minutes (a stack taken with gdb ended in
``grt::FastRouteCore::CalculatePartialSlack`` and ``sta::CheckCrpr::findCrpr``). With the clock nets' double
spacing rule, the router took the rule off one net at a time (``GRT-0273``) and routed again. Both are off now,
and the adjustment is 0.15. The route then ended in 12 minutes 54 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1765684        889416           50.37%             0 /  3 / 159360
    M5             1365482        741384           54.29%             0 /  4 / 39615
    M7              911004        118773           13.04%             0 /  3 / 11962
    Total          8036208       3534835           43.99%             5 / 10 / 211015

.. image:: pictures/pingo_gse_congestion_1.png
   :width: 80%

The map (``flow/lib/congestion_map.py`` on the congestion report) puts all of it on vertical edges over the upper
slice row and the north strip, spread evenly along x. The nets from the north pins cross the upper slices there,
and their guides lie on the layers that the slices obstruct: of the guide boxes wholly inside that row, 1,221 are on
M2, 876 on M3, 688 on M4, 359 on M5, 263 on M6 and 71 on M7. The router's resource table gives M7 about 29% of what
its track pitch gives over the whole die, about the share of the die outside the slices, so it sees almost no M7
capacity over a slice, where 2,136 nets need about a third of the free tracks. A second global route with every north
port buffer moved into the top rows of the spine gave the same picture. Why the router sees no M7 over the slices
was not settled in this pass.

Clock tree with the tree held, and the second route
---------------------------------------------------

The clock stage of commit ``4ade9a6`` holds every clock net while repair runs, so that no wire buffer lands between
the balanced trunk and the register tree. On the same placement, with the slice's final views, it gave
``cts: ss setup wns -110.5 tns -33283.5 ps`` (run ``pd-top-3b``) against -145.0 ps and -48,902 ps, with the slices
within 15.1 ps of the register mean. Hold repair still added 10,670 buffers (7,364 endpoints), so the scan hops
between the two trees are not settled by it.

The global router blocks the top routing layer over a macro whose obstructions reach the layer below it. The slice
obstructs M1 to M6, so with M7 as the top layer the router saw no M7 over the slices, and the nets from the north
pins went over the obstructed layers. Small test designs with one real slice showed it: M7's resources fell from
460,740 to 124,358 when the slice's M6 obstruction was present, and came back with M8 added to the range at no
capacity. The route stage now routes globally on M2 to M8 with M8's adjustment at 1.0 and goes back to M2 to M7
before detailed routing (commit ``b0b885a``). On the clock-tree database of ``pd-top-3`` that took the overflow
from 211,015 to 73 (M2 12, M4 10, M6 51), with 1,514 guide boxes over the upper slice row on M7.

The second route ran on the clock tree of ``pd-top-3b``. Global routing took 14 minutes 37 seconds and left an
overflow of 109, and setup at SS on its wires was -310.6 ps. Repair at global route was dropped from this pass,
because it called the incremental router for every buffer it placed and had not finished after 8 minutes. Detailed
routing stopped twice before it began: ``detailed_route -bottom_routing_layer`` is refused by this OpenROAD
(``DRT-0509``), and the global router had left 464 pin-access guides on M8 at the north edge (``DRT-0155``). Global
and detailed routing are now stages of their own, and the detailed stage moves those guides to M7, the pins' layer.
The detailed route then started on 12 threads. Its first iteration took about 38 minutes and ended with::

    [INFO DRT-0199]   Number of violations = 81611.

With routing iterations of that length it could not finish within this pass and was stopped in its second
iteration, so no routed database or GDS of the top exists yet. The violation count calls for a look at where they
lie before the next detailed route.

Flat timing and scan shift on the clock-tree netlist
----------------------------------------------------

With no routed top, ``make flat-timing`` ran on the top's clock-tree netlist, with parasitics estimated from the
placement (``estimate_parasitics -placement -spef_file``) and the routed slice's netlist and SPEF for each of the
eight copies. Before both files were written, 83 clock nets that the clock stage had named like their buffers were
renamed. Every net with a load was annotated::

    flat_timing: func ss: setup -174.4 ps, tns -27101.7 ps, 730 failing; hold -92.4 ps, tns -62804.7 ps, 1550 failing
    flat_timing: func ff: setup 38.4 ps, tns 0.0 ps, 0 failing; hold -151.6 ps, tns -218229.2 ps, 5065 failing
    flat_timing: shift ss: setup 514.3 ps, tns 0.0 ps, 0 failing; hold -92.4 ps, tns -62804.7 ps, 1550 failing
    flat_timing: shift ff: setup 700.9 ps, tns 0.0 ps, 0 failing; hold -151.6 ps, tns -218224.8 ps, 5065 failing

Of the 730 setup misses, 374 run from the top into a slice (worst ``u_load.bc_data[124]`` to
``u_slice_4/u_gather.load_data[124]``), 194 are the top's own, 85 run from a slice to the top and 77 touch a port.
No miss lies inside a slice. The hold misses are input ports and the top's own scan hops, and 88 (SS) and 698 (FF)
run from a slice to the top. The paths show the cause of the boundary misses: the top's registers are clocked at
about 866 ps and the slices' at 633 to 674 ps at SS, because repair had added three wire buffers (about 200 ps)
between the root chain and the register tree after the slices were balanced. The clock stage now holds the tree
while repair runs (commit ``4ade9a6``); the route of this pass ran on the database from before that fix.

``make scan-shift-top`` on the same netlist with the routed slice passed every chain::

    chains 0 to 31: 1,002 flops, or 1,003 and inverted for each slice's chain 3, on clk
    chains 32 to 36: 2,612 flops on clk; chain 37: 104 flops on pclk; no lockup latch
    45,236 of 45,244 flops on chains; the other 8 are the reset synchronizers' flops
    scan_shift: pingo_gse PASS

It took 1,447 s in Icarus with zero-delay cell models, so it checks order, length and polarity, and the shift hold
is the flat-timing result above.

Sign-off run of the top
-----------------------

``signoff run signoff/pingo_gse.toml -j 4`` with no final database::

    SIGNOFF FAIL pingo_gse (not signed off): 7 passed; failed: antenna, sdc, constrained, exceptions; open: gatesim,
    equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
    slack, clocks, electrical, levels, record

Passed: lock, size, design, bench, coverage, mutants, goals (``bench_elements_per_cycle`` 0.9764,
``bench_gather_latency_cycles`` 7, 38,403 cells at synthesis). The four failures are checks that need the final
database and had no pending row; they have one now. The mutation run left two survivors, both shown equivalent at
the ports:

- ``u_scheduler.oldest[1]`` inverted in the term of slot 3 of ``same_as_oldest``. It changes whether slot 3 counts
  among the records of the oldest record's color, but the oldest record stays eligible through its own term and the
  age matrix orders every pair of valid slots, so the pick is unchanged. A SymbiYosys k-induction proof (depth 2,
  scratch copy of the scheduler, with invariants on ``free_slot`` and ``older``) showed ``pick`` and ``|eligible``
  equal in every reachable state.
- ``read_high`` of ``u_slice_4.u_accumulate`` stuck at 1. It only adds reads of the high accumulator bank, whose
  output is used only one cycle after a read that the RTL makes as well, so no port shows it. A four-state random
  comparison of 600,600 cycles found no output difference; there is no proof.

What failed or was not checked
------------------------------

The top has no detailed route and no GDS, and its whole sign-off run judged only the checks above. ``signoff run --early`` on the clock-tree database passed its five checks (lock, placement taps,
exceptions, constrained, sdc, 74,930 timed endpoints). Flat timing and the scan shift simulation ran only on the
clock-tree netlist of the top with the routed slice. The 10,247 hold buffers, the 700 ps insertion and the load broadcast are left for closure.
