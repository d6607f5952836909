Top closure, fourth round: a shifting drain buffer, margins for the route and for flat timing
==============================================================================================

pd-top-25's sign-off (runs/Top closure, third round) left three classes of timing misses on the routed top: setup
on the drain's read (-89.2 ps at SS), hold at FF on the ``sca_data`` inputs (-13.8 ps), and setup on paths into the
slices that flat timing read about 50 ps worse than the top's sign-off. This round changed the drain's RTL at the
cause of the first, and gave the global route's and the ECO stage's repairs margins against the other two. Slack is
in ps at SS with 5% OCV and 30 ps setup uncertainty unless a corner is named, from the flow's own timer on
estimated parasitics (placement, clock tree), global route parasitics or the extraction of the routed layout.

Every stage of run pd-top-26 ran at 12 threads (``FLOW_THREADS=12``, the count that ``make signoff`` pins) from
the committed files of ``f0a2a46``, in a build that held the slice of signoff-slice-5 unchanged.

The drain's read
----------------

pd-top-25's ten worst setup paths ran from the drain's one-hot lane select through its AND-OR to the drain's
output register. The select's register stood in the east half of the spine, its fan-out tree crossed the spine west
to the AND gates, which the placer put beside each lane's buffer bits, and the gated value crossed back east::

    fail setup/func/SS: -0.08917 ns (at least 0), u_drain.lane[2]/QN to u_drain.drn_data[70]/D; 319 of 38504
        endpoints miss, by 6.584 ns in all

``898f9aa`` removes the select from the read: the drain buffer shifts down by one node at each take, and the
serializer always reads its lowest node. Nodes 0 to 6 load the next node at a take and node 7 loads only at a pop,
which still comes at the edge that takes the eighth node, so the drain sends one node a cycle in the same order as
before. Every path into the buffer now runs from one node to the next or from a lane's head, and the only path to
the output stage starts at the lowest node's register. ``make bench`` passed all 12 runs with the same rate
(0.9764) and gather latency (7), and ``signoff run signoff/pingo_gse.toml --only
lock,design,bench,mutants,coverage`` passed 5 of 5 on it, with the same two equivalent mutants as before under new
numbers (30 and 106; the plan, Verification). Synthesis gave 46,170 cells and 14,278 flops, 958 cells more than
the one-hot read (45,212): the 672 shift multiplexers in place of the AND-OR.

The margins
-----------

Two misses of pd-top-25 had been met, or nearly, at global route and were lost in the route or in flat timing:

- ``sca_data[434]`` into ``u_scatter.port_data[434]`` met hold at FF to -1.8 ps at global route and missed by
  13.8 ps in sign-off and by 33.8 ps in flat timing, whose port delays count from a slice register clocked earlier
  than the top's mean. On pd-top-25's routed layout 827 core input endpoints had less than 35 ps of hold slack at
  FF (24 below 0, 229 below 15, 263 from 15 to 25, 311 from 25 to 35). ``6cdd64e`` gives the core inputs 35 ps more
  hold margin at global route, as an earlier minimum input delay during hold repair alone.
- ``u_load.bc_data[116]`` into ``u_slice_4``'s ``u_gather.load_data[116]`` missed setup by 107.8 ps in flat timing
  and by 55.0 ps at the slice's pin in the top's sign-off, on the slice's timing view. ``f0a2a46`` gives the paths
  into the slices 50 ps more setup margin during setup repair, at global route and in the ECO stage, as clock
  uncertainty on the slices' clock pins (checked on pd-top-25's routed layout: the path read -55.0 ps, -105.0 ps
  with it and -55.0 ps again after it was unset).

The ECO stage (``898f9aa``) now repairs slew to 300 ps, the sign-off limit less a margin, instead of the flow's
250 ps, and hold to a 3 ps margin instead of 15 ps: on pd-top-25 the flow's hold at FF was within 0.1 ps of the
sign-off run's (-13.7 against -13.8 ps), and the 15 ps margin had inserted 1,067 hold buffers for 24 failing
endpoints. It also runs when only slew is over its limit.

Placement, clock tree and global route
--------------------------------------

Placement met timing (0.0 ps, 63,181 cells) and the clock tree met setup and hold at SS and FF (75,853 cells)::

    cts: clk mean register arrival 652.1 ps at SS
    cts: north port registers clocked from 663.5 to 708.8 ps at SS
    cts: worst clock pin slew 60.5 ps at SS (return_rst_n[6]/CLK)

The global route had no overflow. Before repair it read -12.8 ps of setup (TNS -145.4 ps) and -2.7 ps of hold at FF,
with no path of the drain's read among the worst. Design repair inserted 194 buffers on 147 slew misses, setup
repair resized 640 cells (607 of them to a faster Vt) and inserted 45 buffers, and hold repair, with the core
inputs' extra margin, found 1,750 endpoints and inserted 1,255 hold buffers::

    global_route: 79810 cells
    global_route: ss setup wns -5.0 tns -5.0 ps
    global_route: ss hold wns 0.0 tns 0.0 ps
    global_route: ff hold wns 0.0 tns 0.0 ps
    global_route: clk mean register arrival 646.1 ps at SS
    global_route: north port registers clocked from 639.4 to 702.8 ps at SS

The one endpoint that misses is ``sca_data[324]`` into ``u_scatter.port_data[324]``, behind four hold buffers that
take 215 ps at SS: the core inputs' hold margin costs their setup at the slow corner. The stage met the rule for a
detailed route (no overflow, hold repaired, setup within 20 ps), and the detailed route was started at 12 threads.

.. image:: pictures/pingo_gse_place_26.png
   :width: 100%

pd-top-26's placement.

Detailed route
--------------

The detailed route ran at 12 threads from 00:06 to 02:27 UTC (about 140 minutes) and stopped at its iteration
limit of 20 with 13 violations left (54,420 after the first iteration, 94 after the twelfth): nine M3 spacing
violations and three shorts against the VSS via stacks of the power grid at x = 333 um (and one each at 356.7 and
392.4 um), in the middle of the spine, and one recheck. pd-top-25 had reached 0 at its 19th iteration. On the
extracted parasitics the flow's timer then read::

    route: 13 violations after detailed routing
    route: 79810 cells
    route: ss setup wns -91.3 tns -8137.0 ps
    route: ss hold wns 0.0 tns 0.0 ps
    route: ff hold wns 0.0 tns 0.0 ps
    route: clk mean register arrival 693.8 ps at SS
    route: north port registers clocked from 689.5 to 763.4 ps at SS
    route: worst clock pin slew 67.7 ps at SS (u_output_fifo.g_entry[3].g_lane[3].value[55]/CLK)

Hold now meets at SS and FF on the routed layout, against -13.7 ps at FF on pd-top-25: the core inputs' margin
covered the route's shift of the port registers' clock. The drain's read no longer appears: the drain's output
register is not among the worst paths. Setup lost 86 ps from the global route, about as much as pd-top-25 lost
(117 ps from +27.5 ps), on two classes of path:

- the return crossbar's lane select into a lane's gather head (-91.3 ps from ``u_return.lane_select[1]`` to
  ``u_output_fifo.g_head[0].head_a[8]``). The select's own register drives 21.2 fF at 274.8 ps of slew, 168.3 ps
  from its clock, and three ``BUFx3`` wire buffers take 324.8 ps on the way to the head::

      750.7 ^ u_return.lane_select[1]/CLK (SDFHx1_ASAP7_75t_L)
      168.3  919.0 ^ u_return.lane_select[1]/QN (SDFHx1_ASAP7_75t_L)
      ...
       65.4 1342.2 ^ place35467/Y (BUFx3_ASAP7_75t_L)
      141.9 1484.1 ^ place35466/Y (BUFx3_ASAP7_75t_L)
       91.5 1575.6 ^ place35465/Y (BUFx3_ASAP7_75t_L)
           1709.0 v u_output_fifo.g_head[0].head_a[8]/D (SDFHx1_ASAP7_75t_L)
      -91.3   slack (VIOLATED)

- the drain buffer's take and pop, which now reach all 768 buffer bits along the spine every cycle of a drain (-74.0
  ps from ``u_drain.spare_valid`` to ``u_drain.buffer[452]``): the enable's tree of ``BUFx2`` and ``BUFx3`` cells
  drives fan-outs of 20 to 51 at 155 to 219 ps of slew. The shifting buffer moved the drain's miss from the output
  register's select to this broadcast, which starts at a register and has a whole cycle, but whose wires the route
  lengthened as it did the others.

.. image:: pictures/pingo_gse_route_26.png
   :width: 100%

pd-top-26 after its detailed route (the routed database, written out as DEF for the picture).

The estimate against the route on the top
-----------------------------------------

``make top-rc-correlation`` (``flow/pingo_gse/rc_correlation.tcl``, new in this round) times pd-top-26's routed
database twice at SS: on parasitics estimated from a global route of its routed placement, with the global route
stage's layers and adjustments, and on the extraction of its detailed route. It ran at 2 threads beside the ECO
stage. The wire capacitance of the 400 longest signal nets (up to 582 um of half perimeter, most of them the
scatter data into the slices and their wire buffers) comes out 1.185 times the estimate in sum, against 1.054 on
the slice, and the setup slack of 2,317 endpoints changes by -45.8 ps in the median, -154.6 ps at worst::

    long nets: wire cap extracted / estimated = 1.185
    endpoints 2317: slack change extracted - estimated: min -154.6 median -45.8 max 420.4

    endpoint u_output_fifo.g_head[0].head_a[8]/D      est     44.2 ext    -91.3
    endpoint u_drain.buffer[452]/D                    est     40.2 ext    -74.0
    endpoint u_output_fifo.g_entry[0].g_lane[0].value[8]/D  est 66.7 ext  -64.2

The 380 endpoints that miss on the extraction lose 101.2 ps on average against the estimate. The global router
left 1,000 or more scan pins without a route in this session (EST-0026, ``Missing route to pin ... /SI``), so the
estimate of those nets is incomplete; the endpoints above are functional ones. The top's estimate is therefore
not close to its route, unlike the slice's: the global route stage repairs on wires that come out about 18% heavier
and 100 ps slower on the failing paths, which is the loss from global to detailed route that pd-top-25 and
pd-top-26 both showed. Scaling the estimate's layer RC until the two agree on the top, or a setup margin of that
size at global route, is the next step for this class.

The ECO stage on pd-top-26
--------------------------

The ECO stage (``ECO_SKIP=0``) started from the routed database at 02:28. With the slew limit at 300 ps, the 3 ps
hold margin and the slices' 50 ps, its repair made far smaller changes than on pd-top-25::

    eco_start: 39 pins over 300 ps of slew
    eco_design: ss setup wns -91.3 tns -8071.5 ps      (17 buffers on 22 nets)
    eco_setup: ss setup wns 0.0 tns 0.0 ps             (194 cells resized, 181 of them to a faster Vt; 17 buffers)
    eco_repaired: 79846 cells                          (2 hold buffers; shift mode: 5 nets)
    eco_repaired: ss setup wns -0.1 tns -0.1 ps
    eco_repaired: ff hold wns 0.0 tns 0.0 ps

Legalizing the new and resized cells moved them by up to 49.6 um, and 453 nets were routed again, against 1,067
hold buffers, 102.4 um and 2,909 nets on pd-top-25. The detailed route of the change stopped three times with DRT-1231, a
scan flop's SE or SI pin in the output FIFO without an access point (whether repair had resized those flops was
not read)::

    eco: attempt 1 stopped on u_output_fifo.g_entry\[0\].g_lane\[2\].value\[4\]/SE with no access point, wires of 5 nets taken off
    eco: attempt 2 stopped on u_output_fifo.g_entry\[1\].g_lane\[5\].value\[30\]/SE with no access point, wires of 5 nets taken off
    eco: attempt 3 stopped on u_output_fifo.g_entry\[1\].g_lane\[2\].value\[25\]/SI with no access point, wires of 5 nets taken off

Each time the stage took the wires off the flop's five nets and started again, as it is written to, and each start
repeated the router's track assignment and iterations over the whole top: with the rest of the layout routed, the
router's first iteration still ended at 19,677 and 20,312 violations, and its second at 8,883 (third start). The
fourth start was stopped at 03:58 in its second iteration, after 90 minutes in the stage, because the iterations
that the full route had needed from that count (about 15, at 8 to 20 minutes each) and a sign-off run after them
would not have ended within the session. So on this layout, as on pd-top-25, the repair is small and closes timing
on the flow's timer, and the routing of it is a near-complete detailed route that restarts at every pin without an
access point. The stage stays skipped by default.

The final stage and the sign-off run were then made on pd-top-26 as routed (``ECO_SKIP=1``), with its 13 router
violations.

Continuous integration
----------------------

``make ci`` in a fresh clone of ``3179ef0`` (``.ci/run`` with an empty HOME, 3 flow threads, beside the detailed
route) passed 17 of 17 steps in about 21 minutes; that commit holds every RTL, constraint and flow change of this
round.

pd-top-26's sign-off run
------------------------

``signoff run signoff/pingo_gse.toml -j 9 --record`` (signoff 1.6d) on pd-top-26 as routed (``ECO_SKIP=1``, the tree
of ``f0a2a46``, with signoff-slice-5's run copied into the same build) ended at 04:35 in::

    SIGNOFF FAIL pingo_gse (not signed off): 23 passed; failed: routing, drc, lvs, levels; open: slack, electrical

- routing, lvs and drc failed on the 13 violations that the detailed route left at x = 333 um: nine M3 spacing
  markers against the supply via stacks, two M2 shorts and one M4 short (``VDD`` to ``net42606``), which LVS reads
  as 3 shorts and the deck as two ``M4.AUX.3`` markers ("M4 may not bend") at (333.08, 123.94) um. pd-top-25 had
  none of them.
- drc's ``M4.W.3`` markers on the nested SRAMs stand at 4,647 on the 308 windows that this run drew; the ``tool:``
  row still covers them, and ``check_nested_macros.py`` on this run's markers finds 4,647 of 4,647 inside the
  slices' macros and none outside.
- levels failed because the slice's recorded run predates the drain's RTL change: ``build/signoff/pingo_slice/
  report.json says PASS, but changed since: rtl/gse_drain.v``. The slice's layout does not change, but its sign-off
  runs the bench and mutants on the whole RTL, so it has to run again; that run was started after this one.
- slack: setup -91.3 ps at func SS on 383 endpoints (the return crossbar's lane select into the gather heads, the
  drain's take into its buffer), +88.4 ps at TT and +141.4 ps at FF; output setup -17.9 ps on 7 gather outputs;
  hold met at every corner, +19.2 ps at SS, +8.9 ps at TT and +1.2 ps at FF, against -3.4, -10.2 and -13.8 ps on
  pd-top-25.
- electrical: 6 pins over the slew limit at SS (worst ``test_mode`` at 374.5 ps, then ``place45590/A`` at 348.2 ps),
  against 26 on pd-top-25.
- clocks, IR (1.38% VDD), power (598.8 mW), gate-level simulation and the rest passed.

The own scripts ran beside it (``make signoff-own``, 4 threads). Flat timing now meets hold at SS in both modes
(+0.5 ps, against -35.9 ps on pd-top-25) and misses it at FF by 5.4 ps on 3 endpoints (``sca_data[552]`` into
``u_scatter.port_data[552]``, a slice's ``ret_data_reg[51]`` into ``u_return.g_input[6].value[51]`` at -0.5 ps,
and one at 0.0 ps), against -33.8 ps on 378 endpoints. Its setup at func SS is -91.3 ps on 750 endpoints, the same
worst path as the top's sign-off; the load broadcast into the slices is no longer among its ten worst (one
``u_slice_4`` ``load_data`` endpoint is). Shift SS passes flat timing for the first time::

    flat_timing: func ss: setup -91.3 ps, tns -14899.9 ps, 750 failing; hold 0.5 ps, tns 0.0 ps, 0 failing
    flat_timing: func ff: setup 119.8 ps, tns 0.0 ps, 0 failing; hold -5.4 ps, tns -5.9 ps, 3 failing
    flat_timing: shift ss: setup 368.8 ps, tns 0.0 ps, 0 failing; hold 0.5 ps, tns 0.0 ps, 0 failing
    flat_timing: shift ff: setup 628.6 ps, tns 0.0 ps, 0 failing; hold -5.4 ps, tns -5.9 ps, 3 failing

The withdrawn-macro, Vt and both floorplan checks, the scan shift of both levels, four-state and every own check
on its cases passed; flat timing is the one own script that fails.

The slice's sign-off then ran again in the same build on the current RTL (``make signoff-slice``, ``-j 8``, signoff
1.6d), with its layout unchanged, and ended in ``SIGNOFF PASS pingo_slice: 28 passed``, with the figures of
signoff-slice-5 (setup +12.3 ps, hold +2.4 ps, 17,318 timed endpoints, 70.1 mW). That is the run that pd-top-26's
``levels`` lacked; the top's sign-off was not run again after it.

====================================  ===============================  ================================
item                                  pd-top-25                        pd-top-26
====================================  ===============================  ================================
verdict                               OPEN (26 passed)                 FAIL (23 passed)
setup, func SS                        -89.2 ps, 319 endpoints          -91.3 ps, 383 endpoints
worst setup path                      drain lane select to drn_data    crossbar lane select to a head
output setup, func SS                 -22.2 ps, 1 endpoint             -17.9 ps, 7 endpoints
hold, SS / TT / FF                    -3.4 / -10.2 / -13.8 ps          +19.2 / +8.9 / +1.2 ps
slew pins over, SS                    26                               6
router violations, LVS                0, clean                         13, 3 shorts
flat timing hold, SS / FF             -35.9 / -33.8 ps                 +0.5 / -5.4 ps
flat timing setup, SS                 -107.8 ps, 744 endpoints         -91.3 ps, 750 endpoints
routed cells                          77,134                           79,810
====================================  ===============================  ================================

pd-top-25 therefore stays the top's best layout and the one that the views, the README's sign-off figures and
``signoff/pending`` describe: pd-top-26 closes hold and most slew, and keeps setup where it was, but its detailed
route did not end clean.

Next
----

- Make the global route's estimate agree with the route on the top (1.185 times the long nets' wire capacitance,
  100 ps on the failing paths), so that the repairs before detailed routing see the slack that sign-off will read;
  then judge the crossbar select and the drain's take broadcast again at global route.
- Register the drain buffer's take and pop in copies along the spine, so that its 768 bits load from nearby state.
- The ECO stage's detailed route restarts at each pin without an access point and repeats a near-complete route
  every time; try the router's pin access afresh before it, or route the repair's nets alone, before it runs by
  default.
- The 13 router violations at x = 333 um, beside the supply via stacks in the middle of the spine: read the
  density there and the via stacks' spacing before the next route.
