Top closure, third round: a drain buffer, drn_ready at the drain, scan enable slew
=================================================================================

pd-top-22 was the first top whose global route met the rule for a detailed route, and its detailed route lost
225 ps of setup on the drain's read of the head registers, from +4.0 ps at global route to -225.5 ps in sign-off.
This round rebuilt both levels from the committed files on a new machine, whose build folder had been lost with the
old one, and changed the design and the flow against the causes that pd-top-22's reports named. Slack is in ps at
SS with 5% OCV and 30 ps setup uncertainty unless a corner is named, from the flow's own timer on estimated
parasitics (placement, clock tree), global route parasitics or the extraction of the routed layout.

The rebuild
-----------

Every stage ran again from the committed files at 12 threads (``FLOW_THREADS=12``, the count that ``make signoff``
pins). Synthesis gave 13,438 cells for the slice and 43,126 for the top at ``ac920d5``, 8 more at each level than
the figures recorded for signoff-slice-4 and pd-top-22 (13,430 and 43,118); the tools are the installed ones and
their versions were not compared with the old machine's. The slice's flow then reached the same figures as
signoff-slice-4: after detailed routing -24.2 ps at SS (106 endpoints), after its ECO stage +12.3 ps of setup and
+2.4 ps of hold at FF::

    before ss setup wns   -24.2 ps  tns   -831.6 ps  106 endpoints
    before ff hold  wns    -0.2 ps  tns     -0.5 ps  2 endpoints
    after  ss setup wns    12.3 ps  tns      0.0 ps  0 endpoints
    after  ff hold  wns     2.4 ps  tns      0.0 ps  0 endpoints

The estimate against the route on the slice
-------------------------------------------

``make slice-rc-correlation`` times the routed slice twice at SS: on parasitics estimated from a global route of
its routed placement, and on the extraction that its ECO stage starts from. The wire capacitance of the 400 longest
signal nets (50 to 140 um of bounding box) comes out 1.054 times the estimate in sum, and the setup slack of 2,736
endpoints changes by -4.6 ps in the median, -48.1 ps at worst and +33.5 ps at best::

    long nets: wire cap extracted / estimated = 1.054
    endpoints 2736: slack change extracted - estimated: min -48.1 median -4.6 max 33.5

The kit's layer RC, which the estimate uses, is therefore close to the extraction on the slice's wires, and a scale
on it would not have explained a loss of 225 ps. The loss on pd-top-22 sat on one class of paths, the drain's read
across the spine, so that read was changed rather than the estimate.

The drain's read of the head
----------------------------

On pd-top-22's routed layout the ten worst setup paths ran from a lane's select through its head multiplexers,
across the spine to the drain at the east end, through the drain's one-hot AND-OR to its output and spare registers
(-225.5 ps from lane 3's select), with the select's copy clocked 109 ps after the drain's registers. ``9fb2936``
gives the drain a buffer of its own: the drain's pop moves the whole shown head, 768 bits, into the buffer, and the
serializer reads the buffer. Each lane's part of the buffer loads from its own head multiplexers, so the read across
the spine now starts at a register, and the next head moves in at the edge that takes the buffer's eighth node, so
the drain still sends one node a cycle; its first node leaves one cycle later. The change adds 769 flops and 2,086
cells at synthesis (45,212 cells, 14,278 flops). ``make bench`` passed all 12 runs with the same rate (0.9764) and
gather latency (7), and the sign-off command's lock, design, bench, mutation and coverage checks passed on it
(``signoff run signoff/pingo_gse.toml --only lock,design,bench,mutants,coverage``, 5 of 5).

Four more copies of each lane's select, each for a quarter of its 107 head multiplexers, were tried against the
gather output paths (-125.0 ps on pd-top-22 from lane 3's select to ``gat_data[293]``). Synthesis merged them into
the select itself, because they share its next state and reset, and the change was dropped.

drn_ready at the drain
----------------------

The first placement with the drain buffer (pd-top-23, ``af946cd``) missed setup by 10.5 ps from ``drn_ready`` to
the drain's output registers. ``drn_ready`` stood in the centre group at x = 264.7 um, the drain's output registers
at x = 478 to 542 um beside the drain pins, and one wire buffer's net took 157 ps of the path::

    400.0  400.0 v input external delay
     32.2  433.3 v input40/Y (BUFx4_ASAP7_75t_L)
     48.7  516.4 v wire52148/Y (BUFx16f_ASAP7_75t_R)
    157.1  673.6 v wire52147/Y (BUFx16f_ASAP7_75t_R)
     ...
           951.8 ^ u_drain.drn_data[0]/D (SDFHx1_ASAP7_75t_L)
    -10.5   slack (VIOLATED)

The pin stood at the centre because it once popped the output FIFO beside ``gat_ready``; it now reaches only the
drain's output stage. ``49809fa`` moves it into the drain group at the east end, and the run was stopped and
started again from the floorplan as pd-top-24, whose placement met timing (0.0 ps, 62,598 cells) and whose clock
tree met setup and hold at SS and FF (75,183 cells)::

    place: ss setup wns 0.0 tns 0.0 ps
    cts: ss setup wns 0.0 tns 0.0 ps
    cts: ff hold wns 0.0 tns 0.0 ps
    cts: clk mean register arrival 652.5 ps at SS
    cts: north port registers clocked from 659.8 to 709.6 ps at SS
    cts: worst clock pin slew 57.7 ps at SS (u_output_fifo.g_entry[5].g_lane[5].value[54]/CLK)

.. image:: pictures/pingo_gse_place_24.png
   :width: 100%

pd-top-24's placement: the drain buffer's bits under their lanes along the spine, the drain's output stage at the
east end.

The scan enable tree's slew
---------------------------

pd-top-22's sign-off found 120 pins over the slew limit at SS, all SE pins on the ``scan_en`` tree (worst 487 ps at
lane 3's broadcast clock gate copies). The functional constraints hold ``scan_en`` at 0, so design repair passes
over that tree, and only the clock stage had repaired it under the shift constraints, on placement estimates.
``af946cd`` repeats that repair at global route and in the ECO stage, and sets the ECO's functional hold margin to
15 ps, after the 9.8 ps by which the flow's timer read hold at FF better than the sign-off run on pd-top-22 (-10.8
against -20.6 ps).

Global route, with and without a setup margin
---------------------------------------------

pd-top-24's clock tree database was routed twice at 12 threads: once by the global route stage as it stood
(``49809fa``, setup repair to 0 ps) and once with setup repair to a 40 ps margin (``fecfdbc``, run pd-top-25), the
loss that the slice's measurement and pd-top-22's gather outputs gave reason to expect. Both stages started from
the same figures: no overflow, -16.3 ps before any repair (TNS -101.1 ps), hold -3.1 ps at SS and -8.9 ps at FF.
The worst paths before repair were no longer on the drain's read: a lane's select to ``gat_data`` (-16.3 ps from
lane 2's copy to ``gat_data[275]``), the scheduler's window to its issue registers (-14.5 ps) and the scatter data
inputs' hold at FF. On lane 2's gather path the select's fan-out tree took 152 ps in three levels and the head
multiplexer, an ``OAI21x1`` driving the wire across the upper slice row, 135.9 ps at 160.9 ps of slew::

    676.6 ^ u_output_fifo.g_control[2].select_q/CLK (SDFHx1_ASAP7_75t_L)
     93.8  770.4 ^ u_output_fifo.g_control[2].select_q/QN (SDFHx1_ASAP7_75t_L)
     47.8  818.2 ^ place50452/Y (BUFx6f_ASAP7_75t_L)
     42.7  860.9 v _41152_/Y (INVx8_ASAP7_75t_R)
     62.0  922.8 v place47577/Y (BUFx10_ASAP7_75t_L)
    135.9 1058.7 ^ _45618_/Y (OAI21x1_ASAP7_75t_L)
     68.2 1126.9 ^ place39293/Y (BUFx3_ASAP7_75t_L)
     71.7 1198.6 ^ output1548/Y (BUFx4_ASAP7_75t_L)
          1200.2 ^ gat_data[275] (out)
    -16.3   slack (VIOLATED)

==========================  ======================  ======================
global route                pd-top-24, margin 0     pd-top-25, margin 40
==========================  ======================  ======================
after design repair         -12.3 ps                -12.3 ps
after setup repair          0.0 ps                  0.0 ps (+27.5 worst)
hold at SS / FF, final      0.0 / -1.8 ps           0.0 / -1.8 ps
cells, final                77,066                  77,134
worst setup slack, final    +0.2 ps                 +27.5 ps
==========================  ======================  ======================

The margin cost 68 cells and no hold, and pd-top-25 was taken to detailed routing, started at 12 threads. Both
global routes kept the clock as the clock stage left it after balancing: mean register arrival 646.5 ps at SS, the
north port registers from 636.1 to 702.4 ps, and the worst clock pin slew 59.0 ps at SS.

The slice's sign-off and the power-up reset
-------------------------------------------

The slice's sign-off run in the rebuilt tree (signoff 1.6d) passed 27 checks and failed ``gatesim`` in all 24 of its
runs, which start the design from random and all-ones states::

    fail synth/test=latency: fails from seed1, seed3, ones: %Error: gse_scatter.v:127: Assertion failed in
        pingo_gse_tb.dut.u_scatter.g_lane[0]: 'assert' failed.
    [1000] %Error: gse_output_fifo.v:128: Assertion failed in pingo_gse_tb.dut.u_output_fifo: 'assert' failed.

Those runs put the slice's netlist under the top's RTL, whose immediate assertions check that the FIFO control
copies and the scatter's copies agree whenever their reset reads high. At the first edges after power-up the reset's
synchronizer and distribution flops still hold their random state, so a copy's reset can read high before the
power-up reset has reached it, and the copies disagree. signoff-slice-4 had run before those assertions existed.
The bench (``fd6f7dc``) switches the design's assertions on at the first release of ``rst_n``, after the power-up
reset that every test starts with, and ``signoff run signoff/pingo_slice.toml --only gatesim`` then passed 24 of
24. Guarding the assertions inside the RTL was tried first and dropped: any change to those files, even lines that
synthesis never reads, changed the order of cells in the top's synthesized netlist, and with it every later stage.

The slice's whole sign-off run (signoff-slice-5, ``signoff run signoff/pingo_slice.toml -j 3 --record`` in the
tree of ``fecfdbc``, signoff 1.6d) then ended in ``SIGNOFF PASS pingo_slice: 28 passed``, with the same figures as
signoff-slice-4: setup +12.3 ps, hold +2.4 ps, 17,318 timed endpoints, 208,210 um of wire, 70.1 mW, cell area
3,111 um2 and 13,430 cells in the command's own synthesis count.

``make ci`` in a fresh clone of ``3139c9b`` (``.ci/run`` with an empty HOME, 3 flow threads) passed 17 of 17 steps.

pd-top-25's detailed route
--------------------------

The detailed route ran at 12 threads from 18:46 to 20:48 (about 120 minutes, 28 GB) and reached 0 violations at
its 19th iteration (55,877 after the first, 1,061 after the fourth). On the extracted parasitics the flow's timer
then read::

    route: ss setup wns -89.2 tns -6616.1 ps
    route: ss hold wns 0.0 tns 0.0 ps
    route: ff hold wns -13.7 tns -80.2 ps
    route: clk mean register arrival 697.0 ps at SS
    route: north port registers clocked from 692.2 to 763.2 ps at SS
    route: worst clock pin slew 69.9 ps at SS (u_output_fifo.g_entry[0].g_lane[2].value[69]/CLK)

Against pd-top-22 (-225.5 ps, TNS -18,093 ps) the route lost 117 ps from the global route's +27.5 ps instead of
229 ps. The select-to-gather-output paths, which had lost about 117 ps in pd-top-22's route, no longer appear among
the worst ten. All ten worst paths now run from the drain's one-hot lane select through its AND-OR to the drain's
output register (-89.2 ps from ``u_drain.lane[2]`` to ``u_drain.drn_data[70]``)::

    757.3 ^ u_drain.lane[2]/CLK (SDFHx1_ASAP7_75t_L)
     66.6  823.9 v u_drain.lane[2]/QN (SDFHx1_ASAP7_75t_L)
     31.5  855.4 v place50631/Y (BUFx6f_ASAP7_75t_L)
     88.1  943.5 v place50630/Y (BUFx5_ASAP7_75t_L)
    117.6 1061.1 v place50629/Y (BUFx3_ASAP7_75t_L)
     68.3 1129.3 v place50628/Y (BUFx3_ASAP7_75t_SL)
     41.3 1170.7 ^ _50402_/Y (OAI22x1_ASAP7_75t_L)
     59.6 1230.2 ^ place45453/Y (BUFx3_ASAP7_75t_L)
     95.3 1325.6 ^ place45452/Y (BUFx3_ASAP7_75t_L)
    122.6 1448.2 ^ place45451/Y (BUFx3_ASAP7_75t_L)
     97.3 1545.5 ^ _50404_/Y (OR3x1_ASAP7_75t_L)
     ...
          1701.6 ^ u_drain.drn_data[70]/D (SDFHx1_ASAP7_75t_L)
          1635.9 ^ u_drain.drn_data[70]/CLK, less 30.0 uncertainty, +33.8 reconvergence, -27.3 setup
    -89.2   slack (VIOLATED)

The cause is the placement of the read's two halves. The lane select's register stands in the east half of the
spine, its fan-out tree carries it west to the AND gates, which the placer put beside each lane's buffer bits,
and the gated value then crosses back east to the OR tree and the output register: the spine is crossed twice in
the cycle, 305 ps in the select's tree and 277 ps in three ``BUFx3`` wire buffers. The launch is also clocked
121 ps after the capture (tap 10 at 757.3 ps, the drain's output register below the east tap 15 at 635.9 ps),
about 70 ps of which is the 5% OCV on 0.7 ns of insertion. The fix for the next round is to keep the select and
the whole AND-OR beside the drain's output stage at the east end, so that only the buffer bits cross the spine,
once, from a register. The other misses are hold at FF on three ``sca_data`` inputs into
``u_scatter.port_data`` (-13.7 ps), which the ECO stage's hold repair is for.

The ECO stage on pd-top-25
--------------------------

The ECO stage (``ECO_SKIP=0``, ``fecfdbc``) ran on pd-top-25's routed database and extracted parasitics. Design
repair inserted 257 buffers on 290 slew violations, setup repair resized 103 cells (97 of them to a faster Vt) and
inserted 5 buffers, which took setup from -89.2 ps to 0.0 ps at SS on its own timer, and hold repair, at 15 ps of
margin, found 1,058 endpoints and inserted 1,067 hold buffers, after which every corner met::

    eco_start: ss setup wns -89.2 tns -6616.1 ps
    eco_start: ff hold wns -13.7 tns -80.2 ps
    eco_setup: ss setup wns 0.0 tns 0.0 ps
    eco_repaired: 78469 cells
    eco_repaired: ss setup wns 0.0 tns 0.0 ps
    eco_repaired: ff hold wns 0.0 tns 0.0 ps

Legalizing the new and resized cells moved them by up to 102.4 um, and 2,909 nets were routed again. The detailed
route's first iteration over them ended with 33,577 violations, in about 35 minutes, and the stage was stopped in
its second iteration at 21:41, because its remaining iterations and a sign-off run after them would not have
ended within the session. So the ECO stage has now shown on a routed top that its repair closes the timing on its
own timer, and that its routing of the changes does not yet converge in the time a session allows: more than a
thousand hold buffers dropped into a spine whose rows are full make the router's first pass over the changed nets
a near-complete route. Most of those hold buffers answer the 15 ps margin, not a miss: the routed layout missed
hold at FF by at most 13.7 ps (TNS -80.2 ps).

The layout that was signed off in this round is therefore pd-top-25 as routed, without the ECO (``ECO_SKIP=1``).

.. image:: pictures/pingo_gse_final_25.png
   :width: 100%

pd-top-25 routed: the north pins' nets cross the upper slice row on M7 into the spine.

pd-top-25's sign-off run
------------------------

``signoff run signoff/pingo_gse.toml -j 6 --record`` (signoff 1.6d) on pd-top-25 as routed (``ECO_SKIP=1``, the
tree of ``fecfdbc`` with the slice's signoff-slice-5 in the same build) ended in ``SIGNOFF OPEN pingo_gse (not
signed off): 26 passed; open: drc, slack, electrical``, the first top run with no failed check: ``levels`` passed
with the slice's own run in the build, and routing, LVS, clocks, IR and gate-level simulation passed. The open
checks, each under its row in ``signoff/pending``::

    fail setup/func/SS: -0.08917 ns (at least 0), u_drain.lane[2]/QN to u_drain.drn_data[70]/D; 319 of 38504
        endpoints miss, by 6.584 ns in all
    fail output_setup/func/SS: -0.022152 ns (at least 0), u_output_fifo.g_control[8].select_q/QN to gat_tag[5];
        1 of 1081 endpoints miss
    fail hold/func/FF: -0.013755 ns (at least 0), sca_data[434] to u_scatter.port_data[434]/D; 24 of 38498
        endpoints miss, by 0.0809 ns in all
    fail slew/func/SS: 26 pins over; worst output2237/A 0.3854 ns (at most 0.32), wire62970/A 0.3497 ns
    drc rule/M4.W.3 fail 4233 of 'M4 vertical width may not be an even integer multiple of its minimum width'

====================================  ===============================  ================================
item                                  pd-top-22                        pd-top-25
====================================  ===============================  ================================
setup, func SS                        -225.5 ps, 505 endpoints         -89.2 ps, 319 endpoints
setup, func TT / FF                   +61.2 / +156.3 ps                +92.4 / +153.0 ps
output setup, func SS                 -125.0 ps, 104 endpoints         -22.2 ps, 1 endpoint
hold, SS / TT / FF                    -8.7 / -16.6 / -20.6 ps          -3.4 / -10.2 / -13.8 ps
hold endpoints at FF                  146                              24
port skew, SS / TT / FF (50 ps)       22.5 / 18.9 / 16.9 ps            44.7 / 31.7 / 24.4 ps
clock slew at TT (60 ps)              45.9 ps                          45.9 ps
mean register arrival, SS / TT / FF   0.696 / 0.529 / 0.435 ns         0.697 / 0.531 / 0.437 ns
slew pins over, SS                    120 (scan enable tree)           26
router violations, LVS                0, clean                         0, clean
IR drop, VDD / VSS (2.5%)             0.99% / 1.18%                    1.27% / 1.35%
drc M4.W.3 on nested SRAMs            4,647                            4,233 (``tool:`` row)
levels                                failed (no slice run)            passed
====================================  ===============================  ================================

``check_nested_macros.py`` on this run's markers finds 4,233 of 4,233 M4.W.3 markers inside the slices' macros
and none outside. The port skew passes but stands at 44.7 ps of its 50 ps at SS, against 22.5 ps on pd-top-22.
Power is 598.3 mW on the workload at TT, 560.9 mW of it in the macros (estimates).

The own scripts of ``make signoff-own`` ran in the same tree: ``check_withdrawn`` (no ``fakeram_256x128`` in 6
netlists), ``check_vt`` (SLVT 2.9% of the slice's 20,997 cells and 2.1% of 245,110 cells with the slices), both
floorplan checks, the scan shift simulation of both levels (chains 32 to 36 of 2,815 to 2,821 flops, chain 37 of
104), the four-state run and every own check on its cases passed. Flat timing failed: func SS setup -107.8 ps (744
endpoints) and hold -35.9 ps (129 endpoints), func FF setup +137.6 ps and hold -33.8 ps (378 endpoints), shift
setup met with the same hold misses; those hold paths were not read in this round.

``make views`` on this layout built every view and passed all 15 view checks, the north pin order included, after
``make north-pins`` wrote ``doc/north_pins.csv`` again for ``drn_ready``'s new place. ``make interface-slack`` on
the views gives the slack of each interface that the integration notes list.

Summary
-------

==============  ============================  ==========  =============  ========  ==============================
run             stage                         setup (ps)  hold SS / FF   overflow  note
==============  ============================  ==========  =============  ========  ==============================
pd-top-22       routed, sign-off              -225.5      -8.7 / -20.6   -         the drain's read of the heads
pd-top-23       placement                     -10.5       0.0            -         drn_ready at the centre
pd-top-24       global route, margin 0        +0.2        0.0 / -1.8     0         drain buffer
pd-top-25       global route, margin 40 ps    +27.5       0.0 / -1.8     0         taken to detailed routing
pd-top-25       routed, sign-off              -89.2       -3.4 / -13.8   -         SIGNOFF OPEN, no check failed
pd-top-25       ECO stage                     0.0 (own)   met (own)      -         reroute stopped, not applied
==============  ============================  ==========  =============  ========  ==============================

Next
----

- Keep the drain's lane select and its whole AND-OR beside the output stage at the east end, so that only the
  buffer's bits cross the spine, once, from a register; then judge the drain's read at global route against its
  routed loss.
- The ECO stage's hold repair at a 15 ps margin added 1,067 buffers for 24 failing endpoints; a margin that covers
  the flow-to-sign-off difference of this layout (0.1 ps at FF: -13.7 against -13.8 ps) adds far fewer, and a
  reroute of a few hundred nets may converge within a session.
- The port skew at SS has 5.3 ps left of its 50 ps.

``make ci`` in a fresh clone of ``dbccd40`` (``.ci/run`` with an empty HOME, 8 flow threads) passed 17 of 17 steps.
