Top closure, first round: reset distribution, lane copies, a faster H-tree, and lane regions tried
==================================================================================================

Run ``pd-top-6`` missed setup by 414.9 ps at SS on the routed top. Its worst paths were read again before this
round: the core reset flop reached the clock gate enables of every ``clk`` unit through 17 buffers (799 failing
endpoints, worst -414.9 ps), ``gat_ready`` loaded about 900 head registers across the die (-195 ps), and the output
FIFO and drain missed by up to 316 ps on their own paths. Its clock insertion was 1.0 to 1.16 ns after routing,
the clock pins of the output FIFO's gated registers had 130 to 170 ps of slew at TT against 60 ps, and the north
port registers were clocked over a spread of 91 ps. This round changed the RTL and the clock and placement steps
against those causes and judged each change at placement, clock tree or global route. No detailed route was started
in it before run pd-top-10 (below). Slack is in ps at SS with 5% OCV and 30 ps setup uncertainty unless a corner is
named.

Changes
-------

The plan changes (core reset distribution, copies of the FIFO control and of ``sca_ready`` by lane, lane regions,
the H-tree at 100 um and smaller clock clusters) were reviewed from the requirements and the changed plan alone
before they landed, with cases C1 to C15 in the design review. Three of them were serious and changed the RTL again:
the sweep controller keeps the synchronizer's reset (C2), the copies are kept apart in synthesis and checked by
``check_copies.py`` and by assertions (C3), and the cycle counter is cleared only by START (C15, found by the new
``reset_core`` check).

=========================================  =========================================================================
change                                     cause it answers
=========================================  =========================================================================
39 reset distribution flops, by slice,     one reset flop loaded every ``clk`` unit's synchronous resets and clock
lane, slice input and unit                 gate enables (pd-top-6: -414.9 ps, 799 endpoints)
FIFO control in nine copies, each head     ``gat_ready`` and the drain's pop selected all 896 head registers
bit's next value formed for ``gat_ready``  through the shared control (pd-top-6: -195 ps); ``gat_ready`` then still
high and low                               ran six gate levels to a copy (pd-top-8's placement: -71.7 ps)
``sca_ready`` copied per lane              one register loaded the 856 scatter port registers (pd-top-7's
                                           placement: -75.4 ps)
drain output formed for ``drn_ready``      ``drn_ready`` to ``drn_data`` at -120.4 ps on pd-top-7's clock tree
high and low
H-tree of ``BUFx16f`` at 100 um            12 stages of ``BUFx12`` at 70 um to a tap, 0.80 ns after routing
clock gate and leaf clusters of 12 sinks   clusters of 16 over 50 um, 130 to 170 ps of clock pin slew at TT
within 20 um
every column tree balanced to the latest   a column without clock gates was two tree levels below its tap and one
of all taps                                with them four; the drain's registers came 161 ps before the mean arrival
                                           that the port budgets count from (pd-top-7's clock tree)
functional hold margin 15 ps at the        pd-top-6 lost 50 to 70 ps of hold from the clock step to the routed top
clock step
ready and valid ports gated by reset      ``u_reset_core.second`` reached ``ld_ready`` at the east end through
synchronizers of their own                 250 um (pd-top-7's global route: -220.0 ps)
trees below the taps balanced again        the north port registers, within 38 ps of each other after the clock
after global route                         tree, spread over 162 ps after global route (pd-top-10)
=========================================  =========================================================================

Runs
----

``pd-top-7`` (commits ``a2c2f0c`` for the flow, RTL of ``908f617``) took the first RTL and the clock changes, without
lane regions. The clock tree brought the mean register arrival at SS from 0.73 ns to 0.65 ns on estimated wires, but
the north port registers' clocks spread over 114 ps. Global route overflowed by 94 edges, and its worst paths were
``u_scatter.ready_q`` (-218.5 ps), the drain's node select (-213.8 ps) and ``gat_ready`` (-208.2 ps)::

    cts: ss setup wns -120.4 tns -77051.1 ps
    cts: clk mean register arrival 647.1 ps at SS
    global_route_unrepaired: ss setup wns -280.6 tns -169771.3 ps
    global_route_unrepaired: north port registers clocked from 720.7 to 938.2 ps at SS
    global_route: ss setup wns -218.5 tns -185886.1 ps
    global_route: ss hold wns -14.0 tns -153.9 ps
    global_route: ff hold wns -58.0 tns -11203.5 ps
    global_route: clk mean register arrival 841.0 ps at SS

Trial L placed pd-top-7's netlist with regions that held each lane's FIFO, head and scatter registers under its pins
(22,937 cells in eight regions). Its placement reached -82.2 ps, all at ``gat_ready``.

``pd-top-8`` (tree of ``de0fc49``) took the head and drain changes, the lane regions and the balance of every column
to the latest tap. Its first placement diverged with the regions set before the scan chains were ordered
(``GPL-0305``), with 10.8 um strips and again with 14.85 um, and placed once the regions were set after that first
placement. At the clock tree the north port registers were clocked within 29 ps of each other, but the global route
overflowed by 10,183 edges, 79% of them at x = 200 to 300 um, where every cell outside the regions was packed
between lanes 3 and 4. The stage stopped before repair::

    place: ss setup wns -73.1 tns -17327.6 ps
    cts: ss setup wns -39.3 tns -18590.8 ps
    cts: north port registers clocked from 680.9 to 710.1 ps at SS
    route: global route overflow 10183
    global_route: ss setup wns -445.8 tns -292993.0 ps

``pd-top-9`` (``4ebee9e`` and ``8ed3b9a``) was the same with the later RTL. With the lanes' control and ready copies
inside the regions, ``sca_valid`` reached a copy 250 um away at -260.6 ps; with them outside, ``gat_ready`` reached
the head registers of lane 0 through nine buffers at -191.7 ps, and the clock tree came to -265.2 ps. It was stopped
there, and the lane regions were taken out.

``pd-top-10`` (``3390f8b``) went back to placement without regions with every other change of this round. Its
placement had the fewest failing endpoints of the round (-88.9 ps, TNS -370 ps, all on ``sca_valid`` and
``rec_valid``), and its clock tree held the north port registers within 38 ps of each other. At the clock tree,
``sca_valid`` reached a ``sca_ready`` copy through five gate levels (-160.7 ps) and ``gat_ready`` reached the head
registers of lane 3 through 14 buffers that repair had strung in a chain (-128.1 ps). Every input path also loses
about 84 ps to OCV alone: its capture register is clocked at 0.95 of about 0.65 ns and the reference register at
1.05 of it. Global route then spread the taps of the H-tree over 90 ps (latest at the spine's middle) and the port
registers over 162 ps, before the taps were balanced again::

    place: ss setup wns -88.9 tns -370.4 ps
    cts: ss setup wns -160.7 tns -96106.0 ps
    cts: north port registers clocked from 687.2 to 724.9 ps at SS
    route: global route overflow 97
    global_route_unrepaired: ss setup wns -576.3 tns -289416.8 ps
    global_route_unrepaired: north port registers clocked from 842.4 to 1004.7 ps at SS
    global_route: ss setup wns -441.5 tns -203586.4 ps
    global_route: ss hold wns -36.3 tns -731.3 ps
    global_route: ff hold wns -49.9 tns -11742.8 ps
    global_route: clk mean register arrival 885.6 ps at SS
    global_route: north port registers clocked from 911.1 to 981.7 ps at SS

The worst path after repair is still ``sca_valid`` to a ``sca_ready`` copy (-441.5 ps, five gate levels and 600 ps
of buffered wire), then ``rec_valid`` into the record window (-225.7 ps) and the slices' outputs into the top
(-217.2 ps from ``u_slice_0``). Balancing the taps on the routed wires brought the port registers back within
71 ps, at 0.89 ns of mean register arrival. ``pd-top-11`` (``8fb1285``, global route stage from ``46aa927``) has ``sca_valid`` as the final select
of each copy, the port reset synchronizers, the trees balanced again after global route, and ``gat_ready`` buffered
once for each lane's loads. The ``sca_valid`` paths left the worst ten, but the lane buffers made ``gat_ready``
worse (placement -79.2 ps with TNS -54,215 ps, clock tree -151.6 ps) and were taken out again. Its clock step left
the worst register clock pin at 144.9 ps of slew at SS (``u_drain.drn_index[7]``)::

    place: ss setup wns -79.2 tns -54214.9 ps
    cts: ss setup wns -151.6 tns -121565.1 ps
    cts: north port registers clocked from 645.5 to 743.4 ps at SS
    cts: worst clock pin slew 144.9 ps at SS (u_drain.drn_index[7]/CLK)
    global_route_unrepaired: ss setup wns -442.9 tns -322452.8 ps
    global_route_unrepaired: north port registers clocked from 741.0 to 908.0 ps at SS
    global_route: ss setup wns -280.8 tns -238839.7 ps
    global_route: ss hold wns -71.1 tns -8140.5 ps
    global_route: ff hold wns -73.6 tns -15653.6 ps
    global_route: clk mean register arrival 862.0 ps at SS
    global_route: north port registers clocked from 890.3 to 997.1 ps at SS
    global_route: worst clock pin slew 363.5 ps at SS (u_drain.drn_index[7]/CLK)

The ``sca_valid`` and reset paths left the worst list at global route, and the trees below the taps were balanced
again there (one to three buffers ahead of 26 roots). The worst path is now the scatter broadcast's handshake: a
slice's ``sc_ready`` (464 ps from its clock pin, the slice's insertion included) runs to the AND of all eight slices
near the centre and from there to every lane's skid and broadcast clock gates, two crossings of the spine in one
cycle (-280.8 ps from ``u_slice_0`` to a gate of lane 3). The clock pin at 363.5 ps of slew belongs to a register
that the global placer had put in the north strip, 125 um above its clock leaf in the spine.

Trial R routed pd-top-11's clock tree again with the clock nets on M5 to M7 in place of M4 to M7. Before repair it
was better (taps within 74 ps against 96 ps, setup -308.8 ps against -442.9 ps); after repair it was worse (-323.5 ps
against -280.8 ps, TNS -257,512 against -238,840 ps, FF hold -79.4 against -73.6 ps). The flow took M5 to M7 in
``7642af1`` on the first figures, and the choice is to be judged again on pd-top-12's global route.

``pd-top-12`` (``c6f5f48``) adds a soft placement blockage over the north strip, so that the global placer leaves its
rows to the port buffers. Its placement and clock tree are the best of the round without regions, and the worst
register clock pin fell from 144.9 to 58.7 ps at SS::

    place: ss setup wns -14.9 tns -452.5 ps
    cts: ss setup wns -84.5 tns -50955.7 ps
    cts: clk mean register arrival 651.9 ps at SS
    cts: north port registers clocked from 659.0 to 725.0 ps at SS
    cts: worst clock pin slew 58.7 ps at SS (u_output_fifo.g_entry[2].g_lane[1].value[1]/CLK)
    route: global route overflow 326
    global_route_unrepaired: ss setup wns -337.5 tns -257731.8 ps
    global_route: ss setup wns -261.0 tns -203209.9 ps
    global_route: ss hold wns -41.0 tns -1263.0 ps
    global_route: ff hold wns -46.0 tns -8772.7 ps
    global_route: clk mean register arrival 843.8 ps at SS
    global_route: north port registers clocked from 864.1 to 928.4 ps at SS
    global_route: worst clock pin slew 77.1 ps at SS (u_return.g_input[5].value[9]/CLK)

pd-top-12's global route is the round's best on hold (-41.0 ps at SS, -46.0 ps at FF), on port register spread
(64 ps) and on clock pin slew, and second on setup. Its worst paths are the scatter broadcast's handshake from
``u_slice_0`` (-261.0 ps), ``rec_data`` into the record window (-237.3 ps) and ``gat_ready`` (-218.5 ps). Its
overflow rose to 326 edges, below the stage's limit of 500 but not zero.

.. image:: pictures/pingo_gse_place_12.png
   :width: 100%

pd-top-12's placement: the spine's logic is drawn to the middle, and the north strip holds only the port buffers.

.. image:: pictures/pingo_gse_place_8.png
   :width: 100%

pd-top-8's placement with lane regions: the eight lanes stand under their pins, and the rest of the logic is packed
between lanes 3 and 4 and in the strips.

.. image:: pictures/pingo_gse_congestion_8.png
   :width: 100%

pd-top-8's global route congestion (horizontal 9,337, vertical 665 overflow), almost all at x = 200 to 300 um.

``pd-top-13`` (``d9a4526``, at 12 threads) took the scatter lanes' own copies of the slice valid bits. The lanes'
clock gates left the worst list, but the shared handshake still reached the lanes' ``sca_ready`` copies across the
die (-171.5 ps from ``u_slice_0`` to the copy of lane 7 at placement), which ``7c23fa8`` changes in the RTL after
this run::

    place: ss setup wns -171.5 tns -906.5 ps
    cts: ss setup wns -163.3 tns -107110.3 ps
    cts: clk mean register arrival 631.4 ps at SS
    cts: north port registers clocked from 663.6 to 703.0 ps at SS
    cts: worst clock pin slew 62.0 ps at SS (u_output_fifo.g_entry[5].g_lane[1].value[15]/CLK)
    route: global route overflow 321
    global_route: ss setup wns -492.8 tns -194177.0 ps
    global_route: ss hold wns -38.8 tns -3085.7 ps
    global_route: ff hold wns -48.9 tns -7352.7 ps
    global_route: clk mean register arrival 834.9 ps at SS
    global_route: north port registers clocked from 861.6 to 917.4 ps at SS

At its global route the worst path is ``sca_valid`` to the lanes' ``sca_ready`` copies again (-492.8 ps), then
``gat_ready`` (-316.7 ps): with the copies' next state formed in their lanes, the placer drew them further from the
centre pin. Its TNS is the round's lowest and the port registers stay within 56 ps, but the ready inputs that
select registers in every lane across the die remain the top's worst paths, which the two-register head (for
``gat_ready``) and a like change for ``sca_valid`` are to address.

Summary
-------

==============  ================  ==========  =============  ============  ==========  ==================
run             stage             setup (ps)  hold SS / FF   overflow      port regs   worst clock pin
                                                             (edges)       spread (ps) slew at SS (ps)
==============  ================  ==========  =============  ============  ==========  ==================
pd-top-6        global route      -291.5      -62.2 / -67.5  82            -           -
pd-top-7        global route      -218.5      -14.0 / -58.0  94            146         -
pd-top-8        global route      -445.8      -8.6 / -30.9   10,183        117         -
                (unrepaired)
pd-top-10       global route      -441.5      -36.3 / -49.9  97            71          -
pd-top-11       global route      -280.8      -71.1 / -73.6  191           107         363.5
trial R         global route      -323.5      -57.1 / -79.4  200           125         365.3
pd-top-12       global route      -261.0      -41.0 / -46.0  326           64          77.1
pd-top-13       global route      -492.8      -38.8 / -48.9  321           56          72.1
==============  ================  ==========  =============  ============  ==========  ==================

The RTL of pd-top-7 and pd-top-10 to pd-top-12 differs (see Changes), so the rows compare flows and RTL together.
None of these global routes came within the rule for starting a detailed route (setup within about 20 ps, hold
repaired, no overflow), so none was routed in detail.

Next
----

- The scatter broadcast handshake: each lane keeps its own copy of the slice valid bits and forms its gates and,
  since ``7c23fa8``, its ``sca_ready`` copy from the slices' ``sc_ready`` pins; that last change is in no layout
  yet.
- ``gat_ready`` and ``rec_valid``/``rec_data``: the gather head as two registers with a select per lane, so that no
  data register depends on ``gat_ready`` in its cycle. The proposal was reviewed from the requirements and the plan
  alone; its two serious findings (drain entries must keep their own valid bits, and the select copies need a fixed
  place between the centre pins and their lanes, shown by placement before the RTL lands) are to be taken in first.
- The clock spread after global route and the clock layers (trial R), and the OCV share of every port path at about
  0.84 ns of insertion after global route.
- The ECO stage on a routed top whose hold was repaired ahead of routing.

The ECO stage on pd-top-6 (trial K6)
------------------------------------

The ECO stage was run again on pd-top-6's routed database with ``ECO_SKIP=0``. Setup repair on the extracted
parasitics took the worst slack from -414.9 to -128.4 ps, and hold repair then inserted about 6,400 buffers, which
cost setup (-193.7 ps) and met hold at SS and FF. The global route of the changed nets overflowed by 142,865 edges
and the detailed route stopped with ``DRT-1231`` on ``u_scatter.g_lane[6].skid[96]/SE`` at 39,621 violations. The
stage's retry, which takes the wires off the nets of such a pin's instance, could not find the instance because it
looked it up without the name's escapes; that was fixed in ``2c0912c`` but not run again. The ECO stage stays skipped
by default: hold must be met ahead of routing, so that the routed ECO makes small changes only.

Not run or not checked
----------------------

- No run of this round was routed in detail, and the sign-off command was not run on any of them: every sign-off
  figure in the README is still pd-top-6's.
- pd-top-8's global route was not repaired after its overflow, and pd-top-9 stopped at its clock tree.
- The lane regions' area and density figures were measured only on pd-top-8's synthesis.
- The clock pin slews are the flow timer's at SS; the 60 ps limit is at TT, which only sign-off measures.
- The last RTL change (``7c23fa8``, each lane's ``sca_ready`` copy from its own handshake) passed the bench, the
  four-state check and ``check_copies``, but is in no layout.
