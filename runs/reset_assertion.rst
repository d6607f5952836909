Reset assertion: one flop behind each synchronizer, and the layout run that follows
===================================================================================

Every reset synchronizer's output falls at any point in a clock cycle. Four of them entered logic directly, or
the synchronous reset of registers that must agree, so wire delay could split one decision across two edges:
``core_rst_n`` into the 39 distribution flops and the sweep controller, ``apb_rst_n`` into the APB block,
``core_alive`` (``rst_n`` in the ``pclk`` domain) into the START decode and ``apb_alive`` (``presetn`` in the
``clk`` domain) into the START take. Held for one edge in simulation, on the RTL of ``8cb1f0d``, this split a
START (a sweep of 0 with ``COUNT`` at 1000), left ``apb_pready`` high on an idle bus, and let slice 5 write a
load into the gather buffer that ``rst_n`` keeps (review rows A1 to A3).

RTL change
----------

``76536dd`` takes each of the four by a single flop of its clock (``core_reset_q``, ``apb_reset_q``,
``core_alive_q``, ``apb_alive_q``), and only that flop's output enters logic. The sweep controller has its own
distribution flop, 40 in all, so it and the slices reset at the same edge. The done hazard that had kept the sweep
controller on the synchronizer's output is covered in the APB block instead, which reads ``STATUS.ready`` and
``STATUS.done`` as 0 while its copy of ``rst_n`` is asserted. Because the units now reset one edge later, the load
port has one more register stage, so a load taken internally after ``ld_ready`` is gated reaches the slices only
after their reset. The testbench's late passes then showed a zero-width pulse on ``apb_irq`` (done and its new
mask switching in opposite directions at one edge), and ``ee642be`` registers ``apb_irq`` (row A4).

.. list-table::
   :header-rows: 1

   * - figure (interface specification, Resets and APB registers)
     - before (``8cb1f0d``)
     - after (``ee642be``)
   * - control registers reset after ``rst_n`` falls
     - second ``clk`` edge, third for a far flop
     - third ``clk`` edge, fourth when the fall just misses the first
   * - APB registers reset after ``presetn`` falls
     - first ``pclk`` edge
     - second ``pclk`` edge, third when the fall just misses the first
   * - ``STATUS.ready`` forced to 0 after ``rst_n`` falls
     - at once
     - in accesses decoded from the second ``pclk`` edge (``STATUS.done`` too)
   * - held START ended by ``rst_n``
     - within 3 ``pclk`` edges
     - within 4 ``pclk`` edges
   * - ``ld_ready`` after ``rst_n`` rises
     - fourth or fifth ``clk`` edge
     - fifth or sixth ``clk`` edge
   * - APB side leaves reset after ``presetn`` rises
     - second or third ``pclk`` edge
     - third or fourth ``pclk`` edge
   * - ``apb_irq``
     - ``irq_enable`` and ``STATUS.done``
     - the same, one ``pclk`` edge later
   * - clock ratio
     - any
     - ``clk`` at least three times ``pclk``

Tests
-----

The bench may not reach into the design, so ``tb/reset_arrival.sv`` holds one of the four sampling flops across
the first edge after the fall, the only register that can still see it late, and ``make bench-arrival`` (now in
``make ci``) runs the reset and APB runs with it. On the RTL of ``8cb1f0d`` with the sampling points of
``tests/cases/reset_arrival_premend.sv`` the three new tests fail::

    drain output after 0 of 1000 scatter beats (in presetn 2.00 ns from the first clk edge after the pclk edge that decodes a START, sampled late)
    COUNT read after a START write met rst_n: read 00000000 from 004, expected 00000123 (in rst_n 0.0 ns from the pclk edge that decodes a START, sampled late)
    element 7 lane 0 node 29 (bank 1): gathered d82aabc6…, expected cfbda20a… (in rst_n 1.00 clk cycles after the edge that accepts load C, sampled late)

and on ``ee642be`` they pass (``make bench`` 12 of 12, ``make bench-arrival`` 4 of 4)::

    reset_core: a START write met rst_n at 16 points, 7 of them sampled late (emulated), 2 completed without pslverr
    reset_core: rst_n met a load of node 29 at 12 points, 3 of them sampled late (emulated)
    reset_apb: a START write met presetn at 17 points, 6 of them sampled late (emulated), 9 STARTs performed

Three RTL mutants in a scratch build were each caught: the ready and done mask removed, a two-stage load port
(the late load passes put the load offered after the gating into buffer 0), and ``core_alive`` fed straight to
the APB block. The sweep-control model (``fb3ad23``) now has the four sampling flops and passes at 3 ``clk``
edges per ``pclk`` cycle (1,398,901 states, 74 s, every cover hit), and fails at 2.

Layout run pd-top-31
--------------------

The build folder was empty at the start of this run, so ``make`` rebuilt everything at 12 threads: the slice
from its unchanged RTL and the top from ``ee642be``. The slice reached the same timing as signoff-slice-5 (setup
+12.28 ps, hold +2.42 ps on its final database). The top::

    cells     46418     (synthesis; 46,162 on 794f2c4)
    place: 63420 cells
    place: ss setup wns 0.0 tns 0.0 ps
    cts: 75831 cells
    cts: ss setup wns 0.0 tns 0.0 ps
    cts: ff hold wns 0.0 tns 0.0 ps
    cts: clk mean register arrival 650.6 ps at SS
    cts: worst clock pin slew 55.3 ps at SS (u_output_fifo.g_entry[2].g_lane[3].value[89]/CLK)

Its global route had no overflow, but after repair setup missed by 127.7 ps at SS (TNS -1,056.9 ps), where
pd-top-29's had met by 17.0 ps::

    global_route_setup: ss setup wns -41.7 tns -406.9 ps
    [INFO RSZ-0032] Inserted 1273 hold buffers.
    global_route: ss setup wns -127.7 tns -1056.9 ps

The detailed route that followed was stopped after two minutes. Two groups of paths failed:

- The load inputs into ``u_load.port_index`` and ``port_data`` (six endpoints, -60.7 to -127.7 ps), after hold
  repair. ``ld_index[10]``'s path ran from the pin at y 260.3 um to a hold buffer at y 157.4 um in the spine's top
  row, back to the port buffer in the north strip, down to a second hold buffer in the spine, back to an AND gate
  in the strip, and down to the register: both hold buffers sat on nets whose driver and loads all lie in the
  strip, whose four rows the port buffers fill, so the legalizer put them 100 um away across the upper slices.
- The load broadcast into the slices (``u_load.bc_data[116]`` to ``u_slice_4`` at -41.7 ps). The broadcast
  register stood at x 494 um beside the new stage register, the farthest slice pin about 490 um away. Its net
  has eight slice loads across the die, so its half-perimeter does not depend on where the driver stands inside
  them, and the stage register's net drew it east.

A scatter lane 0 path to ``u_slice_7`` also missed, by 28.7 ps, six buffers across the die.

``route.tcl`` now holds every net that lies wholly inside the north strip through hold repair (3,008 nets), so
that the repair buffers the net that leaves the strip, and ``place.tcl`` places the 140 load broadcast flops in five
rows at the middle of the spine (``f864f7c``). The run went on from the placement with both:

.. list-table::
   :header-rows: 1

   * - stage
     - first global route (``ee642be``)
     - second (``f864f7c``)
   * - placement
     - 63,420 cells, met (worst +34.6 ps)
     - 63,665 cells, met (worst +0.5 ps)
   * - clock tree
     - 75,831 cells, met
     - 76,306 cells, met
   * - global route before repair
     - -93.8 ps, TNS -26,288.9 ps
     - -75.8 ps, TNS -6,567.6 ps
   * - after setup repair
     - -41.7 ps
     - met (0.0 reported)
   * - hold buffers
     - 1,273
     - 2,377
   * - after hold repair
     - -127.7 ps, TNS -1,056.9 ps; FF hold met
     - +17.8 ps, TNS 0; FF hold -1.3 ps (TNS -2.5 ps)

::

    route: 3008 nets inside the north strip held through hold repair
    [INFO RSZ-0032] Inserted 2377 hold buffers.
    global_route: 79250 cells
    global_route: ss setup wns 0.0 tns 0.0 ps
    global_route: ff hold wns -1.3 tns -2.5 ps
    global_route: clk mean register arrival 729.7 ps at SS
    global_route: north port registers clocked from 743.6 to 801.0 ps at SS
    route: setup slack 17.8 ps at SS after global route

pd-top-29's global route had met by 17.0 ps with 1,093 hold buffers. The clock balance on global-route parasitics
moved the mean register arrival from 675.8 to 729.7 ps at SS here, against 673.0 to 690.4 ps in the first global
route. Read from the log afterwards: ``balance_trees`` (``clock_balance.tcl``) delays every tree root on a tap's last
net to within a buffer of the latest tree's mean arrival, which was 755.5 ps, so 28 roots took one or
two BUFx12 each (44 in all; 711.2 to 740.8 ps before), and the taps were then set again to the latest tap's 574.8 ps.
The balance aligns to the latest branch, never the mean, so one late tree moves the mean register arrival; which tree was the latest was
not printed. The detailed route started from this database.

The detailed route (12 threads, 16:40 to 18:20) ended with no violation, 54,770 after iteration 0 and 36 after
iteration 6. On its extraction, in the flow's timer::

    route: 0 violations after detailed routing
    route: ss setup wns -33.0 tns -1726.3 ps
    route: ss hold wns -15.7 tns -92.1 ps
    route: ff hold wns -23.2 tns -562.9 ps
    route: clk mean register arrival 747.8 ps at SS
    route: worst clock pin slew 67.4 ps at SS (u_output_fifo.g_entry[2].g_lane[3].value[70]/CLK)

pd-top-29's routed layout had read -44.9 ps of setup, -5.9 ps of hold and 6 violations. The worst setup paths are
inside the drain (``u_drain.lane[7]`` and ``buffer_valid`` to ``u_drain.buffer``, -27.5 to -33.0 ps) and one gather
output (``u_output_fifo.g_control[6].select_q`` to ``gat_data[658]``, -32.0 ps). The ECO rounds that followed
are in the next section.

.. image:: pictures/pingo_gse_place_31.png
   :alt: pd-top-31's second placement: the upper slice row, the spine with its cells, the lower row

ECO rounds and the detour stage
------------------------------

``make FLOW_THREADS=12 top-final power-sources`` went on from the routed database (the content hashes kept every
earlier stage) at 18:47 on 27 December, flow ``f144fcf`` (the same stage scripts as ``f864f7c``). In the flow's
timer on each stage's extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS, FF
     - what ran
   * - routed (``eco_start``)
     - -33.0 ps
     - -15.7, -23.2 ps
     - 29 pins over 300 ps of slew
   * - round 1, repaired
     - met (estimate)
     - met
     - design repair, 282 hold buffers (79,549 cells); 592 nets and 543 more in the changed rows routed again
   * - round 1, routed
     - -71.2 ps
     - -6.9, -15.3 ps
     - three route sessions, 19:00 to 20:14: the first two stopped on DRT-1231 at
       ``u_output_fifo.g_entry[1].g_lane[5].value[85]/SE`` and ``u_output_fifo.g_head[5].head_b[66]/SI``
   * - round 1, Vt swaps
     - -5.7 ps
     - -6.9, -15.3 ps
     - 25 slew drivers and 218 cells to faster flavours; 78 pins over 300 ps
   * - round 2, repaired
     - +7.4 ps (estimate)
     - +3.1 ps
     - 8 buffers in design repair, 69 hold buffers (79,643 cells); 181 nets and 320 more routed again in one
       session (the two listed instances carried over)
   * - round 2, routed
     - -109.6 ps
     - met, -2.0 ps
     -
   * - round 2, Vt swaps
     - -67.6 ps (TNS -105.4 ps)
     - met, -2.0 ps
     - 21 slew drivers and 36 cells; four endpoints missed, all gather outputs behind
       ``u_output_fifo.g_control[6].select_q``

The worst path, ``select_q`` to ``gat_data[576]``, had gained 92 ps in round 2's route on one net. Its wire length
and layers in the three databases (an odb probe, not committed)::

    route net37498 115.9 um {M6: 7.0, M7: 108.0}
    eco   net37498 115.9 um {M6: 7.0, M7: 108.0}
    eco2  net37498 189.5 um {M2: 66.0, M3: 110.5, M4: 10.3, M5: 2.6}

The output's other nets (``net37586``, 100 um of M7 before round 1, 104 um of M3 after it; ``net47535``, the
select's 45-load buffer; ``net49437``) had lost their upper layers the same way. The rounds' global route
(``eco.tcl``) sets an adjustment of 0.15 on M2 to M7, where the route stage gives M7 0.0 and M2 to M6 0.10,
because over the slices M7 is the only layer; with the other nets' guides kept, a rerouted net that crosses there
finds M7 full and goes round on M2 and M3. Over all nets of the same name, 149 signal nets had gained over 200 ohm
and 1.2 times their routed wire resistance (layer lengths times the kit's resistance per um), and 17 nets, three
of them clock gate nets, had grown by over 40 um and to over twice their length.

``bc35028`` turns the eco_clock stage into ``eco_detour``, which routes such nets again alone with the route
stage's layer adjustments. Changing the rounds' own adjustment would have meant both rounds again (about 2 h 20
min); it is left as it is and listed. A first pass took all 152 listed nets: setup met at SS, but hold fell to
-24.8 ps at SS and -26.3 ps at FF, on input nets such as ``sca_data[549]``'s (``net811``, 1,989 to 6,382 ohm in the
rounds), whose hold the thinner wire had been holding up. The committed stage takes a signal net only where setup
slack through it is under 50 ps and hold slack at least 50 ps, and every clock net on the length list: 19 nets,
one route session (22:26 to 23:06, 0 violations)::

    eco_detour: net37498 taken, setup slack -67.6 ps, hold slack 86.1 ps
    eco_detour: 19 of 152 listed nets taken; 133 signal nets left as they are, with setup slack of 50.0 ps or more or hold slack under 50.0 ps
    eco_detour: 0 violations after detailed routing
    final: 79643 cells
    final: ss setup wns 0.0 tns 0.0 ps
    final: ss hold wns 0.0 tns 0.0 ps
    final: ff hold wns -1.8 tns -2.1 ps
    final: clk mean register arrival 747.9 ps at SS
    final: worst clock pin slew 67.4 ps at SS (u_output_fifo.g_entry[2].g_lane[3].value[70]/CLK)

The worst setup slack at final is +2.5 ps. FF hold misses by 1.8 ps on ``sca_data[487]`` to
``u_scatter.port_data[487]`` in the flow's timer, as after round 2.

.. image:: pictures/pingo_gse_final_31.png
   :alt: pd-top-31's final layout: the upper slice row, the spine, the lower row, with the M7 wires drawn

Sign-off of pd-top-31
---------------------

``make signoff-top SIGNOFF_JOBS=10`` on that layout, with the tree's content that ``bc35028`` committed (23:13 to
23:45)::

    FAIL  electrical   7 of 13 items passed, 423 s
            fail slew/func/SS: 39 pins over; worst place50158/A 0.5424 ns (at most 0.32), place50180/A 0.4626 ns (at most 0.32)
            fail slew/func/TT: 25 pins over; worst place50158/A 0.5224 ns (at most 0.32), place50180/A 0.4445 ns (at most 0.32)
            fail slew/func/FF: 33 pins over; worst place50158/A 0.5117 ns (at most 0.32), place50180/A 0.4347 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 428 s
    PASS  lvs          7 of 7 items passed, 525 s
    PASS  ir           2 of 2 items passed, 824 s
    PASS  routing      6 of 6 items passed, 1224 s
    PASS  clocks       16 of 16 items passed, 1803 s
    OPEN  drc          3 of 4 items passed, 1899 s
            fail rule/M4.W.3: 4647 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    SIGNOFF FAIL pingo_gse (not signed off): 27 passed; failed: electrical; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack of the sign-off reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +7.0 ps (``u_output_fifo.g_control[6].select_q`` to ``gat_index[70]``)
     - +11.5 ps
   * - func TT
     - +103.2 ps
     - +6.9 ps
   * - func FF
     - +140.8 ps
     - +3.3 ps (``u_scatter.g_lane[6].skid[105]`` to ``u_output_fifo.g_entry[1].g_lane[6].value[9]``)
   * - shift SS, TT, FF
     - +370.5, +546.0, +635.5 ps
     - +11.5, +6.9, +3.3 ps

The 39 slew pins at SS lie on 16 nets (an odb probe of the final database against the detour stage's two lists,
not committed):

- 10 listed nets that the detour stage left by its slack filter: ``net49545`` (97.0 to 251.2 um, 16 pins over,
  up to 347.3 ps), and nine nets whose resistance the rounds raised (inputs', hold buffers' and one slew
  buffer's), among them
  ``net810`` (2,509 to 9,314 ohm; ``place50158/A``, 542.4 ps) and ``net784`` (``place50180/A``, 462.6 ps).
- ``net50957``, a scan enable net from a BUFx16f to 49 clock gate pins within 60 um, the same wire (167.8 um) in
  the routed and final databases; nine of its pins read up to 329.6 ps. Round 1 found it over 300 ps and left it,
  since its rule buffers only loads beyond 60 um.
- 5 nets with no namesake in the routed database, the inputs of three of round 2's slew buffers among them.

``d3eb780`` gives the rounds' global route the route stage's adjustments, so that the rounds keep nets on their
upper layers, and lets the detour stage take a listed signal net with a pin over 300 ps where its hold slack is at
least 50 ps. ``11b8928`` has the ECO's slew rule buffer the farther half of a net's loads, at their centre, when
all its loads lie within 60 um, as ``net50957``'s do. A run of ``d3eb780`` started at 23:32 and was stopped in
round 1's route for ``11b8928``; the run of ``11b8928`` (both rounds again from the routed database) started at
23:58 and had not ended when this record was written. Round 1's route at ``d3eb780`` stopped on DRT-1231 at the
same pin as before (``value[85]/SE``). In the run of ``11b8928`` round 1's repair applied the new rule::

    eco: net50957: a buffer at (267.3, 134.1) um drives its 25 loads, the farther half, all within 60 um
    eco: 1 nets over the slew limit after design repair, 1 buffered

``check_nested_macros.py`` on this run's markers::

    check_nested_macros: M4.W.3: 4647 markers, 4647 inside the slices' macros, 0 outside
    check_nested_macros: PASS

The own scripts (``check-withdrawn``, ``check-vt``, both ``check-floorplan`` targets, ``scan-shift``,
``four-state``, ``check-cases``), at ``FLOW_THREADS=3`` beside the sign-off run, all passed::

    check_vt: build/pingo_gse/final.odb (pingo_gse with 8 pingo_slice): 247619 cells, LVT 77.9%, RVT 19.8%, SLVT 2.3% (limit 28%); ...
    scan_shift: pingo_gse PASS
    four-state PASS

``make flat-timing`` (``FLOW_THREADS=3``) after the sign-off run, on its extraction::

    flat_timing: func ss: setup 7.0 ps, tns 0.0 ps, 0 failing; hold 11.5 ps, tns 0.0 ps, 0 failing; 0 nets unannotated; 122 s; PASS (wall 175 s)
    flat_timing: func ff: setup 140.8 ps, tns 0.0 ps, 0 failing; hold 2.4 ps, tns 0.0 ps, 0 failing; 0 nets unannotated; 107 s; PASS (wall 156 s)
    flat_timing: shift ss: setup 370.5 ps, tns 0.0 ps, 0 failing; hold 11.5 ps, tns 0.0 ps, 0 failing; 0 nets unannotated; 101 s; PASS (wall 149 s)
    flat_timing: shift ff: setup 635.5 ps, tns 0.0 ps, 0 failing; hold 2.4 ps, tns 0.0 ps, 0 failing; 0 nets unannotated; 106 s; PASS (wall 153 s)

Layout run pd-top-32
--------------------

pd-top-32 goes on from pd-top-31's routed database (placement at ``f864f7c``, the same RTL, ``ee642be``) with the
ECO rounds of ``11b8928``, the detour stage and the new hold stage of ``1a02f72``. ``make FLOW_THREADS=12 top-final
power-sources`` at ``11b8928``, started at 23:58 on 27 December, was stopped in round 1's route at the end of that
session; at ``a4fd566`` (the same stage scripts) it ran again from 01:33 on 28 December, the content hashes keeping
every stage up to the routed database. In the flow's timer on each stage's extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS, FF
     - what ran
   * - routed (``eco_start``)
     - -33.0 ps
     - -15.7, -23.2 ps
     - as pd-top-31
   * - round 1, repaired
     - met (estimate)
     - met
     - 17 buffers in design repair, one on ``net50957`` by the new slew rule (25 loads), 282 hold buffers (79,550
       cells); 594 nets and 548 more in the changed rows routed again
   * - round 1, routed
     - -13.2 ps
     - -8.4, -20.0 ps
     - three route sessions, 01:42 to 03:07, the first two stopped on DRT-1231 at the same two pins as in
       pd-top-31
   * - round 1, Vt swaps
     - -2.4 ps
     - -8.4, -20.0 ps
     - 11 slew drivers and 121 cells; 11 pins over 300 ps
   * - round 2, repaired
     - met (estimate)
     - met
     - 6 buffers in design repair, 5 slew buffers (loads beyond 60 um), 41 hold buffers (79,610 cells); 112 nets
       and 145 more routed again in one session, 03:21 to 04:02, 0 violations
   * - round 2, routed
     - -3.6 ps
     - met, -8.3 ps
     -
   * - round 2, Vt swaps
     - +5.2 ps
     - met, -8.3 ps
     - 1 cell; 0 pins over 300 ps
   * - detour stage of ``11b8928``
     - -201.1 ps
     - met, -8.3 ps
     - 9 of 77 listed nets taken by setup slack under 50 ps, one session, 0 violations
   * - detour and hold stages of ``1a02f72``
     - met (worst +5.2 ps)
     - met, +0.8 ps
     - no net taken; 3 cells given a slower flavour

With the route stage's layer adjustments (``d3eb780``) the rounds kept the nets on their upper layers: round 2's
route lost 3.6 ps where pd-top-31's lost 109.6, and detours.py listed no detoured net and 77 signal nets by
resistance, against 17 and 149. The detour stage of ``11b8928`` still took the 9 listed nets with under 50 ps of
setup slack, and its route made one of them much worse (an odb probe of the three databases, not committed)::

    route      net43678 129.1 um {M3: 1.1, M4: 7.2, M5: 7.0, M6: 105.5, M7: 8.3}
    eco2       net43678 170.4 um {M2: 113.9, M3: 30.0, M4: 1.2, M5: 25.3}
    eco_detour net43678 270.8 um {M2: 72.0, M3: 87.5, M4: 42.4, M5: 67.3, M6: 1.7}

``place43678`` (BUFx5) then took 393.1 ps on that net, and ``u_scatter.g_lane[7].beat[55]`` to
``u_slice_4/sc_data[727]`` missed setup by 201.1 ps at SS. ``1a02f72`` takes a listed signal net only where setup
fails through it (a margin of 0 in place of 50 ps) or a pin is over the slew limit, so on this run the stage took
none and kept round 2's layout. Round 2's routed change left one hold miss at FF in the flow's timer,
``sca_data[476]`` to ``u_scatter.port_data[476]`` (-8.3 ps); a third round would have meant another route, so
``1a02f72`` adds ``eco_hold.tcl`` to the eco_detour target, which gives the data cells of each hold path under
3 ps the next slower flavour where setup keeps 25 ps, without touching a wire::

    eco_detour: 0 of 77 listed nets taken; 77 signal nets left as they are, with hold slack under 50.0 ps, or setup slack of 0.0 ps or more and no pin over 300.0 ps of slew
    eco_hold: pass 1 starts at -8.3 ps of hold slack, 1 endpoints under 3.0 ps, swaps 3 cells
    eco_hold: pass 2 starts at 0.8 ps of hold slack, 1 endpoints under 3.0 ps, swaps 0 cells
    eco_hold: 0 pins over 300 ps of slew (0 before the swaps)
    final: 79610 cells
    final: ss setup wns 0.0 tns 0.0 ps
    final: ff hold wns 0.0 tns 0.0 ps
    final: clk mean register arrival 747.7 ps at SS

The hold stage's pass 2 found no further cell with room on that path, so the flow's timer ends at +0.8 ps, under
the stage's 3 ps target.

.. image:: pictures/pingo_gse_final_32.png
   :alt: pd-top-32's final layout: the upper slice row, the spine, the lower row, with the M7 wires drawn

Sign-off of pd-top-32
---------------------

``make signoff-top SIGNOFF_JOBS=10`` on that layout, with the tree of ``1a02f72`` (04:58 to 05:28)::

    PASS  electrical   13 of 13 items passed, 409 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  ir           2 of 2 items passed, 762 s
    PASS  routing      6 of 6 items passed, 1161 s
    OPEN  drc          3 of 4 items passed, 1802 s
            fail rule/M4.W.3: 4647 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  clocks       16 of 16 items passed, 1818 s
    SIGNOFF OPEN pingo_gse (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack of the sign-off reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +6.1 ps (``rec_data[115]`` to ``u_scheduler.slot_record[371]``)
     - +11.5 ps (``u_scatter.port_data[310]`` to ``u_scatter.g_lane[3].beat[4]``)
   * - func TT
     - +111.6 ps
     - +6.9 ps
   * - func FF
     - +161.0 ps
     - +3.2 ps (``u_scatter.g_lane[6].skid[105]`` to ``u_output_fifo.g_entry[1].g_lane[6].value[9]``)
   * - shift SS, TT, FF
     - +374.7, +549.6, +638.9 ps
     - +11.5, +6.9, +3.2 ps

electrical has no pin over a limit in either mode at any corner; the worst is ``u_slice_5/sc_data[765]`` at
239.8 ps at SS against the slice view's 250 ps. The clocks check reads a mean register arrival of 0.748 ns at SS
(0.570 at TT, 0.469 at FF), port skew of 39.5 ps at SS over 4,121 port registers (limit 50) and a clock slew of
44.2 ps at TT (limit 60). IR: 1.33% on VDD, 1.35% on VSS (limit 2.5%). Coverage: 99.7% of 654 lines and 99.7% of
303 branches. drc keeps its ``tool:`` row alone, with the same 4,647 M4.W.3 markers::

    check_nested_macros: M4.W.3: 4647 markers, 4647 inside the slices' macros, 0 outside
    check_nested_macros: PASS

The own scripts (``check-withdrawn``, ``check-vt``, both ``check-floorplan`` targets, ``scan-shift``,
``four-state``, ``check-cases``), at ``FLOW_THREADS=3`` beside the sign-off run, all passed::

    check_vt: build/pingo_gse/final.odb (pingo_gse with 8 pingo_slice): 247586 cells, LVT 78.0%, RVT 19.8%, SLVT 2.2% (limit 28%); ...
    scan_shift: pingo_gse PASS
    four-state PASS

``make flat-timing`` (``FLOW_THREADS=3``) after the sign-off run, on its extraction::

    flat_timing: func ss: setup 6.1 ps, tns 0.0 ps, 0 failing; hold 11.5 ps, tns 0.0 ps, 0 failing; 0 nets unannotated; 111 s; PASS (wall 158 s)
    flat_timing: func ff: setup 161.0 ps, tns 0.0 ps, 0 failing; hold 2.4 ps, tns 0.0 ps, 0 failing; 0 nets unannotated; 106 s; PASS (wall 154 s)
    flat_timing: shift ss: setup 374.7 ps, tns 0.0 ps, 0 failing; hold 11.5 ps, tns 0.0 ps, 0 failing; 0 nets unannotated; 108 s; PASS (wall 165 s)
    flat_timing: shift ff: setup 638.9 ps, tns 0.0 ps, 0 failing; hold 2.4 ps, tns 0.0 ps, 0 failing; 0 nets unannotated; 107 s; PASS (wall 156 s)

``make views``, ``make north-pins-check`` and ``make interface-slack`` (``FLOW_THREADS=3``) on the same layout::

    views-check: 15 passed, 0 failed
    views-check: north_pins passed
    interface_slack: interface       inputs      outputs  (setup at SS, ps)
    interface_slack: records           7.7        180.4
    interface_slack: gather           24.5          9.6
    interface_slack: scatter          44.7        187.2
    interface_slack: load            153.9        307.8
    interface_slack: drain            29.4        230.8
    interface_slack: apb            4984.8       5268.5

Hold at SS and FF is met at every interface, at least +6.1 ps (scatter inputs at FF); the integration notes give
the whole table. The Liberty views' clock tree paths of ``clk`` (rise) are 0.764 and 0.433 ns at SS, 0.586 and
0.341 ns at TT, 0.489 and 0.287 ns at FF.

Release runs
------------

``signoff run --release`` on the files of pd-top-32 at ``1a02f72``, ``-j 3`` for the slice beside the top's
sign-off run and ``-j 6`` for the top beside the views::

    SIGNOFF PASS pingo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  drc          3 of 4 items passed, 2763 s
            fail rule/M4.W.3: 4647 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            ... [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL pingo_gse (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The top's release run passes every bar but drc, which fails because a release allows no open item, and its only
open item is the ``tool:`` row, as in release 1.0. Release 1.1 is marked at ``1a02f72`` with that failing bar
listed.

Four-state's bad input
----------------------

``make ci`` at ``6226709`` failed in check-cases: ``make four-state`` passed on
``tests/cases/four_state_load_bad.v`` (``u_load.ready_q`` left out of the reset). The distribution flops start
unknown, an unknown reset takes the else branch, and with the sweep controller now reset from its own flop the
bad ``ready_q`` takes a known 1 before the reset ends, so no unknown reaches ``ld_ready``. The bench's release
check catches that mutant (``ld_ready high 2 edges after rst_n rose``), and check-cases now expects that
failure; four-state's own bad input is ``drn_valid_q`` left out of the reset, whose hold term keeps it unknown
(``X or Z after reset on drn_valid``), ``0c97576``.

What was not run or read
------------------------

- Hand-off views of pd-top-31 and its release run (pd-top-32 has both).
- The detour stage's route under the margin of ``1a02f72``: on pd-top-32 it took no net.
- The cause of DRT-1231 in the ECO route (the same two pins in pd-top-31 and pd-top-32).
- No metastability figure was computed for the single flops that take the core reset and the core's copy of
  ``presetn`` within a 1 ns cycle.
- A late release (``R`` at the fourth ``pclk`` edge, ``ld_ready`` at the sixth ``clk`` edge) is accepted by the
  bench but not emulated.

CI
--

``.ci/run`` in a fresh clone of ``b3b333e`` at ``FLOW_THREADS=3`` and ``CI_JOBS=3``, beside the top's release run
and the views, 05:42 to 06:09: 18 passed, 0 failed. The commits after it change only the README, the flow notes,
the integration notes and this record.

``.ci/run`` in a fresh clone of ``1ca823a`` at ``FLOW_THREADS=3`` and ``CI_JOBS=3``, beside the sign-off run's
flat timing and the top's ECO round, 23:48 to 00:14: 18 passed, 0 failed.

``make ci`` in a fresh clone of ``0c97576`` at ``FLOW_THREADS=3`` and ``CI_JOBS=3``, beside the top's detailed
route: 18 passed, 0 failed, in 2,039 s. The earlier run at ``6226709`` failed check-cases alone (17 passed), as above.
