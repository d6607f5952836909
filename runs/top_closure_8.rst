Top closure, eighth round: the ECO of 0284267 and 2ae6bd6, a stage for detoured clock nets, and sign-off
=========================================================================================================

Run pd-top-30 is ``make signoff`` at 12 threads in a clean clone (``trees/R`` of the build cache) that held
pd-top-29's build folder. It was started at ``a37d35a``: every stage up to the detailed route was unchanged by
content, so it went on from the first ECO round, whose script differs from pd-top-29's by ``0284267`` and
``2ae6bd6`` (slew buffers for nets that design repair leaves over their limit, and the short signal nets around
each routed violation taken off). After the second round it was stopped ahead of the final stage, moved to
``e727c88`` (a new stage, ``eco_clock``, below) and started again; it kept both ECO rounds by content and ran
``eco_clock`` and ``final``. Its top sign-off run was stopped once more when the electrical group had failed on
its pending row alone, and the whole ``make signoff`` was started again at ``794f2c4`` (the electrical and
routing rows removed from ``signoff/pending``); that last start ran both sign-off runs and the own scripts on the
layout that ``e727c88`` built, and its figures are the ones below. Slack is in ps at SS with 5% OCV and 30 ps
setup uncertainty unless a corner is named.

The ECO rounds
--------------

Round 1 started from pd-top-29's routed database, as before. Design repair inserted 31 slew buffers in 25 nets,
no net was left over its limit for the new slew buffers, four Vt passes took setup from -44.9 to +0.2 ps, and hold
repair inserted 106 buffers; 265 nets were routed again, with 249 more in the changed cells' row clusters and, new
in this round, 115 short signal nets of the routed layout's six violations and of the 141 cells within 2 um of
them::

    eco: 0 nets over the slew limit after design repair, 0 buffered
    eco: 265 nets to route again
    eco: wires of 249 more nets of 248 cells in the changed cells' row clusters taken off
    eco: wires of 115 more nets of the routed layout's 6 violations and of 141 cells within 2 um of them taken off

Its route took five sessions (00:50 to 02:11): the first four stopped on the same scan enable pins as the first four of
pd-top-29's five (``u_output_fifo.g_entry[5].g_lane[4].value[32]/SE``, ``u_scheduler.slot_record[542]/SE``,
``u_scheduler.slot_record[972]/SE``, ``u_scatter.port_data[567]/SE``), and the fifth ended with 0 violations,
where pd-top-29's first round had ended with 1 (the M3 spacing beside the M5 VDD strap at x 333.1 um). On that
route's extraction::

    eco_vt_start: ss setup wns -98.5 tns -320.9 ps
    eco_vt_start: ff hold wns -5.5 tns -15.5 ps
    eco_vt_start: worst clock pin slew 118.6 ps at SS (u_output_fifo.g_entry[0].g_lane[5].value[83]/CLK)
    eco_vt: 8 drivers of pins over 300 ps of slew swapped to their fastest flavour
    eco_vt: pass 1 starts at -92.8 ps of setup slack at SS and swaps 130 cells
    eco_vt: 48 pins over 300 ps of slew

pd-top-29's first round had read -72.2 ps and 7 pins over 300 ps at the same point.

Round 2 found 10 slew violations, and after design repair four nets still over the limit, three of which got a
buffer halfway to their far loads (``net61649``, pd-top-29's worst slew net, among them); its hold repair
inserted 27 buffers. Its route took one session and ended with 0 violations; on its extraction setup and hold were
met at SS and FF (setup +5.2 ps after the Vt pass), with 2 pins over 300 ps of slew (the sign-off limit is 320 ps)
and the worst clock pin slew still at 118.3 ps::

    eco2: 4 nets over the slew limit after design repair, 3 buffered
    eco2_route: 0 violations after detailed routing
    eco2_vt: pass 1 finds 5.2 ps of setup slack at SS
    eco2_vt: 2 pins over 300 ps of slew
    eco2_vt: worst clock pin slew 118.3 ps at SS (u_output_fifo.g_entry[0].g_lane[5].value[83]/CLK)

A clock net detoured by the first round's route
-----------------------------------------------

pd-top-29's rounds had kept the worst clock pin slew at 67.3 ps at SS. In this run it rose to 118.6 ps after the
first round's route, on the 12 registers of one clock gate beside the M5 strap at x 333 um. The routed wire
lengths of round 1's database against pd-top-29's, read with odb in a scratch session, locate it: the clock
gate net ``u_output_fifo.g_entry[0].g_lane[5].lane_clock_part_3`` (an ``ICGx5_ASAP7_75t_R`` at (334.6, 136.9) um
and 12 registers within a box of 11 by 27 um) went from 48.7 to 129.6 um of wire, 91.8 um of it on M7, and four
more clock gate nets beside it from about 18 um to 60 to 83 um. Of all clock pins only that net's 12 read over
75 ps at SS; a probe at TT (the TT libraries loaded in a scratch session of the flow's timer) read 82.5 ps at
them, against sign-off's 60 ps. The change from pd-top-29's first round is the 115 short nets taken off around
the violations beside that strap; with pd-top-29's rule (the violations' own nets only) no clock net grew so. The
new rule takes off no clock net, while the row-cluster rule takes off every net of a changed cluster's cells, clock
nets included, in both runs; whether these five were taken off by it or ripped up by the router while it repaired
the first iterations' thousands of violations in that area was not read.

Routing the nets again in a third ECO round would have redone both rounds, because their stamp holds the ECO
scripts. ``e727c88`` adds a stage of its own after the second round, ``eco_clock``: ``clock_detours.py`` lists
every clock net whose wire grew by over 40 um and to over twice its length in the routed layout (the five nets
above, on round 1's database and on round 2's), and ``eco_clock.tcl`` takes their wires and guides off, gives them
new guides with the ECO's global route settings, routes them and extracts, in sessions like an ECO round's
(``route_sessions.sh``, which both now share). Before it was run, a probe on round 1's database read the worst
hold slack from those 24 registers at +23.7 ps at FF and +59.4 ps at SS, so an earlier clock on them leaves
margin; into them, an earlier capture clock helps hold and costs setup, where their worst setup slack was
+421.4 ps. The stage took one session (03:03 to 03:39) and brought the worst clock pin slew back to pd-top-29's::

    clock_detours: 5 of 2258 clock nets grew by over 40 um and to over twice their routed length
    clock_detours: u_output_fifo.g_entry\[0\].g_lane\[5\].lane_clock_part_3 48.7 -> 129.6 um
    eco_clock: wires and guides of 5 detoured clock nets taken off, and the wires of 20 nets of 4 listed instances
    eco_clock: 0 violations after detailed routing
    eco_clock: ss setup wns 0.0 tns 0.0 ps
    eco_clock: ff hold wns 0.0 tns 0.0 ps
    eco_clock: worst clock pin slew 67.3 ps at SS (u_output_fifo.g_entry[4].g_lane[3].value[71]/CLK)

The four listed instances are the first round's, carried over as into the second round.

The sign-off runs
-----------------

The final stage streamed the top with the slices merged (77,465 cells). The slice's run ended in ``SIGNOFF PASS
pingo_slice: 28 passed`` (setup +12.3 ps, hold +2.4 ps; its layout is signoff-slice-5's), and its ``signoff run
--release`` on the same files, beside the top's run, in ``SIGNOFF PASS pingo_slice: 29 passed``.

The first start of the top's run at ``e727c88`` was stopped when its electrical group had failed on its pending
row alone (``fail pending/*: nothing fails under the pending row pingo_gse:electrical: remove the row``); with
that row and the routing row removed (``794f2c4``), the whole ``make signoff`` ran again from its sign-off steps::

    PASS  electrical   13 of 13 items passed, 373 s
    PASS  slack        36 of 36 items passed, 379 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS  routing      6 of 6 items passed, 1248 s
    PASS  clocks       16 of 16 items passed, 1838 s
    OPEN  drc          3 of 4 items passed, 1990 s
            fail rule/M4.W.3: 4647 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            at (167.15, 220.22) in pingo_gse, ... [open: tool: ...]
    SIGNOFF OPEN pingo_gse (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt,
    faults, record

Every check but drc passed, and drc is open on its ``tool:`` row alone: ``check_nested_macros.py`` on this run's
markers finds ``M4.W.3: 4647 markers, 4647 inside the slices' macros, 0 outside``.

.. list-table::
   :header-rows: 1

   * - figure
     - pd-top-29
     - pd-top-30
   * - setup, func SS / TT / FF
     - +2.0 / +105.5 / +162.9 ps
     - +4.0 / +106.5 / +162.8 ps (worst at SS ``u_slice_0/sc_ready`` to a scatter clock gate's enable; outputs
       +12.2 ps, ``gat_data[431]``)
   * - hold, SS / TT / FF
     - +8.2 / +5.7 / +3.1 ps
     - +8.5 / +5.7 / +3.1 ps
   * - clock insertion (mean register arrival), SS / TT / FF
     - 0.695 / 0.529 / 0.435 ns
     - 0.695 / 0.529 / 0.435 ns
   * - port skew, SS / TT / FF (limit 50 ps)
     - 23.7 / 18.0 / 14.5 ps
     - 23.8 / 18.5 / 17.1 ps
   * - clock slew at TT (limit 60 ps)
     - 44.2 ps
     - 45.5 ps
   * - pins over the slew limit
     - 5 (scatter data nets, up to 421 ps)
     - 0 (worst 304.5 ps at TT against 320; 248.8 ps on a slice pin against 250)
   * - router violations
     - 1 (M3 spacing)
     - 0
   * - drc (M4.W.3 on the nested SRAMs, ``tool:`` row)
     - 4,647
     - 4,647, all inside the slices' macros
   * - IR drop, VDD / VSS
     - 1.26% / 1.35%
     - 1.26% / 1.35%
   * - routed cells, top / slice
     - 77,445 / 20,997
     - 77,465 / 20,997
   * - power (IR run's estimate)
     - 598.4 mW
     - 598.5 mW

The own scripts of ``make signoff`` passed, and ``make signoff`` exited 0::

    flat_timing: func ss: setup 4.2 ps, tns 0.0 ps, 0 failing; hold 8.5 ps, tns 0.0 ps, 0 failing; 0 nets unannotated
    flat_timing: func ff: setup 162.8 ps, tns 0.0 ps, 0 failing; hold 2.4 ps, tns 0.0 ps, 0 failing; 0 nets unannotated
    flat_timing: shift ss: setup 384.4 ps, tns 0.0 ps, 0 failing; hold 8.5 ps, tns 0.0 ps, 0 failing; 0 nets unannotated
    flat_timing: shift ff: setup 650.5 ps, tns 0.0 ps, 0 failing; hold 2.4 ps, tns 0.0 ps, 0 failing; 0 nets unannotated
    check_withdrawn: PASS, no fakeram_256x128 in 6 netlists
    check_vt: build/pingo_gse/final.odb (pingo_gse with 8 pingo_slice): 245441 cells, LVT 78.3%, RVT 19.3%, SLVT 2.4%
    check_floorplan: pingo_slice PASS
    check_floorplan: pingo_gse PASS
    scan_shift: pingo_slice PASS
    scan_shift: pingo_gse PASS
    four-state PASS

Views and interfaces
--------------------

``make views`` (at ``FLOW_THREADS=3``, beside the sign-off runs) built every view of both levels from this layout
and passed 15 of 15 view checks; ``make north-pins-check`` found the table generated from this layout equal to
``doc/north_pins.csv``; ``make interface-slack`` on the views::

    interface_slack: interface       inputs      outputs  (setup at SS, ps)
    interface_slack: records          40.1        217.4
    interface_slack: gather           29.6         12.3
    interface_slack: scatter          32.8        206.9
    interface_slack: load            202.0        290.1
    interface_slack: drain            33.0        164.1
    interface_slack: apb            5031.0       5256.9
    interface_slack: interface       inputs      outputs  (hold at FF, ps)
    interface_slack: records           5.0         90.9
    interface_slack: gather            8.7         83.7
    interface_slack: scatter           3.5        147.7
    interface_slack: load              7.5         88.0
    interface_slack: drain            66.2         79.1
    interface_slack: apb              22.5         53.0

The block's Liberty views give ``clk``'s clock tree paths as 0.701 / 0.387 ns at SS, 0.536 / 0.306 ns at TT and
0.446 / 0.257 ns at FF (latest / earliest).

The corrected guidance on partition views
-----------------------------------------

The sign-off command's closing notes now say that a partition's timing view must be written for each corner in a
run of its own, because with several corners loaded the fast view takes the slow corner's delays. The slice's
views already are: ``make slice-abstract`` runs ``abstract.tcl`` once for each corner in a session of its own
(``CORNER=ss``, ``tt``, ``ff``), each loading that corner's libraries alone. No view changed.

Release
-------

``signoff run --release`` on the files of this run (``-j 3`` for the slice beside the top's run, ``-j 6`` for the
top beside the own scripts)::

    SIGNOFF PASS pingo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  drc          3 of 4 items passed, 2744 s
            fail rule/M4.W.3: 4647 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            ... [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL pingo_gse (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The top's release run passes every bar but drc, which fails because a release allows no open item, and its only
open item is the ``tool:`` row. Release 1.0 is marked at ``794f2c4`` with that failing bar listed.

What was not run or read
------------------------

- The cause of DRT-1231 in the ECO route is still not found; the loop took five sessions in round 1 again.
- Why the router detoured the clock gate nets in round 1 was read from the wire lengths only, not from the
  router's iterations.
- The eco_clock stage has been run once, on this layout; it has not been seen to repair a net that a later round
  would detour again.

CI
--

``make ci`` in a fresh clone of ``e727c88`` at ``FLOW_THREADS=3``: 17 passed, 0 failed.

``make ci`` in a fresh clone of ``80ebac8`` at ``FLOW_THREADS=8``: 17 passed, 0 failed.
