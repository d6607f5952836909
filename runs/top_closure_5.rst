Top closure, fifth round: a routed ECO that Vt-swaps on extracted parasitics
============================================================================

pd-top-26's sign-off (runs/Top closure, fourth round) left the top routed with setup at -91.3 ps at func SS, 13
router violations at x = 333 um (3 LVS shorts, 2 ``M4.AUX.3`` markers) and 6 slew pins, and its ECO stage stopped
three times with DRT-1231 in a detailed route that restarted over the whole top each time. This round made the ECO
stage work on pd-top-26's routed database, in three steps, each read on a routed and extracted result. Slack is in
ps at SS with 5% OCV and 30 ps setup uncertainty unless a corner is named.

Every layout stage before the ECO is pd-top-26's (the layout stages of ``f0a2a46`` at 12 threads); the ECO runs
below started from its ``route.odb`` and ``route.spef`` at 12 threads, in trees of their own.

Routing the change in sessions of its own
-----------------------------------------

``15e3731`` splits the stage. ``eco.tcl`` repairs and global-routes, and saves ``eco_repaired.odb``;
``eco_route.tcl`` routes it in a session of its own, and a session that stops with DRT-1231 lists the pin's
instance and exits with status 3, so that the next session starts from the repaired database with that instance's
wires taken off too. Within one session, pd-top-26's restarts had begun from the stopped route's state. The stage
also takes the wires off every net of the abutting row clusters of the changed cells (whose access points the
router chooses together) and off the nets of the routed layout's own violations.

The first run of it (trial C1, 05:08) repaired as pd-top-26's had and left 966 nets without wires: 453 changed
nets, 498 of 436 cells in the changed cells' clusters, and 15 of the violations. The router keeps every other net
as it stands in its first iterations, and routing 966 nets among them gave 6,779 violations at 40% of the first
iteration, the start of a route of two hours or more. It was stopped at 05:33.

Vt swaps first
--------------

Of the 194 cells that pd-top-26's ECO had resized, 181 had only changed flavour. The kit's flavours of a cell
share its layout and pins (the LEFs differ only in their Vt layers), so a swap leaves every wire in place.
``533d38c`` repairs setup by ``repair_timing -sequence vt_swap`` first and counts a swap as no change to the
routing. On the same database (trial C2, 05:35), 217 swaps met setup on the repair's timer, and only 38 nets (the
slew and hold buffers' and the shift repair's), 26 nets of their row clusters and the 15 violation nets lost their
wires. Two sessions stopped on DRT-1231, on the same two output FIFO flops as pd-top-26's stage, and the third
routed::

    eco_route: stopped on u_output_fifo.g_entry\[0\].g_lane\[2\].value\[4\]/SE with no access point; ...
    eco_route: stopped on u_output_fifo.g_entry\[1\].g_lane\[5\].value\[30\]/SE with no access point; ...
    eco_route: 2 instances listed, wires of 10 of their nets taken off
    Number of violations = 2371, 201, 126, 3, 1, 1, 0      (iterations 0 to 6)
    eco_route: 0 violations after detailed routing

Both flops' nets had kept their wires, and ``pin_access`` on the repaired database found a preferred access
point on every pin, so why the router asks for these two was not found. The 13 violations at x = 333 um were
routed away with the rest.

``signoff run signoff/pingo_gse.toml -j 9 --record`` (signoff 1.6d) on the result ended in::

    SIGNOFF OPEN pingo_gse (not signed off): 26 passed; open: drc, slack, electrical

Routing (0 violations) and LVS now pass, and drc has only the ``M4.W.3`` markers of the ``tool:`` row (4,647;
``check_nested_macros.py`` finds 4,647 of 4,647 inside the slices' macros). But setup stood at -52.4 ps, not at
the repair's +0.1 ps::

    fail setup/func/SS: -0.052397 ns (at least 0), u_return.lane_select[1]/QN to
        u_output_fifo.g_head[0].head_a[8]/D; 198 of 38512 endpoints miss, by 2.369 ns in all
    fail output_setup/func/SS: -0.032998 ns (at least 0), u_output_fifo.g_control[4].select_q/QN to gat_data[431];
        9 of 1081 endpoints miss, by 0.1423 ns in all
    fail slew/func/SS: 17 pins over; worst _63692_/A 0.39 ns (at most 0.32), _63944_/A 0.3897 ns (at most 0.32)

Repair times every net that it touches on a placement estimate from then on. Only two cells of the worst path
changed flavour, the repair's estimate of their nets (33 fF and 22 fF routed) made the path look met, and the
slew buffers that design repair put on the gather select's broadcast were judged the same way.

Swaps on extracted parasitics
-----------------------------

A swap leaves the extracted wires exact, so the stage now reads the extraction again before each pass of swaps
(``eco.tcl``). After the change is routed, ``eco_route.tcl`` extracts it and ``eco_vt.tcl`` swaps again on that
extraction, the drivers of pins over 300 ps of slew included, so that nothing after it needs routing. A second
round (stage ``eco2``) repeats the repair on the first round's extraction. It also buffers ``test_mode``, which
case analysis holds in every mode, so that no repair had touched its net from the port to the eight slices' pins
(374.5 ps of slew), and it repairs the core inputs' hold with 10 ps more margin for flat timing.

On pd-top-26's database (trial D, 06:58) the passes of the first round read::

    eco: Vt swap pass 1 starts at -91.3 ps of setup slack at SS
    eco: Vt swap pass 2 starts at -52.8 ps of setup slack at SS
    eco: Vt swap pass 3 starts at -23.7 ps of setup slack at SS
    eco: Vt swap pass 4 starts at -18.3 ps of setup slack at SS
    eco: Vt swap pass 5 starts at -7.2 ps of setup slack at SS
    eco: Vt swap pass 6 starts at -4.9 ps of setup slack at SS
    eco_repaired: ss setup wns -2.8 tns -2.9 ps

The route of the change again stopped once on the first of the two flops (the second was listed ahead of the
run) and then ended at 0 violations. On its extraction, setup read -62.6 ps on 44 endpoints, the worst at
``gat_data[431]`` behind the slew buffer that design repair had put on the gather select's broadcast. Repair's
own Vt swap could not run in that session: three sessions stopped with signal 11 in the global router's callback
(``GRouteDbCbk::instItermsDirty``, from ``dbInst::swapMaster``), without a parasitics estimate, with one, and
with the routing layers set as well, and one refused to start (EST-0104) after the slew swaps. ``eco_vt.tcl``
therefore swaps by ``replace_cell`` itself, every cell on the worst path of each failing endpoint, registers,
clock gates and macros aside::

    eco_vt_start: ss setup wns -62.6 tns -675.2 ps
    eco_vt: pass 1 starts at -62.6 ps of setup slack at SS and swaps 169 cells
    eco_vt: pass 2 finds 0.2 ps of setup slack at SS
    eco_vt: 15 pins over 300 ps of slew
    eco_vt: ff hold wns 0.0 tns 0.0 ps

The passes count the slices' 50 ps of extra setup margin and the reports do not. The session that refused had
saved the database with its 8 slew swaps, and the working session started from it.

The second round (stage ``eco2``, 08:52) started from that database and its extraction at 0.2 ps. It buffered
``test_mode`` (four column buffers and one at the port), and design repair added one more buffer for the 15 slew
pins; setup and hold needed nothing more on its timer, the core inputs' 10 ps included::

    eco2_start: 15 pins over 300 ps of slew
    eco2: test_mode buffered, 4 column buffers and one at the port
    eco2_design: 79835 cells
    eco2_repaired: ss setup wns 0.0 tns 0.0 ps
    eco2: 8 nets to route again
    eco2: wires of 9 more nets of 8 cells in the changed cells' row clusters taken off

Its route stopped once on DRT-1231 at 70% of its first iteration, on the second of the two output FIFO flops; the
session after it was started with both flops listed.

The second route session, with both flops listed, routed to 0 violations in 6 iterations (542, 87, 52, 19, 7, 0).
On its extraction one more slew driver changed flavour and setup needed no swap, and the final stage's own
extraction read every corner met::

    eco2_vt: pass 1 finds 0.2 ps of setup slack at SS
    eco2_vt: 8 pins over 300 ps of slew
    final: 79835 cells
    final: ss setup wns 0.0 tns 0.0 ps        (worst slack max 0.3 ps, min 3.5 ps)
    final: ff hold wns 0.0 tns 0.0 ps

The hand-placed ``test_mode`` buffers did not work: the port buffer drives one net across the die to the four
column buffers, whose inputs the final report reads at 1,731, 1,671, 1,133 and 552 ps of slew, and design
repair does not touch that net either, since it is constant. Every other pin is at 307 ps or less, under the
sign-off limit of 320 ps. On trial D's final database, design repair with ``test_mode``'s case analysis lifted
found those 4 pins and fixed them with 3 buffers on the flow's timer (not routed); ``d7f03a2`` repairs the net
that way in place of the hand-placed buffers.

``signoff run signoff/pingo_gse.toml -j 9 --record`` (signoff 1.6d) on trial D's final layout ended at 11:04 in::

    SIGNOFF OPEN pingo_gse (not signed off): 26 passed; open: drc, slack, electrical

    fail setup/func/SS: -0.001163 ns (at least 0), ld_data[45] to u_load.port_data[45]/D; 1 of 38512 endpoints
        miss, by 0.001163 ns in all
    fail slew/func/SS: 4 pins over; worst test_mode_column64186/A 1.731 ns (at most 0.32),
        test_mode_column64187/A 1.671 ns (at most 0.32)

Setup is met at TT (+96.6 ps) and FF (+141.1 ps) and in shift, output setup is met, and hold is met at every
corner (+20.0 ps at SS, +10.8 ps at TT, +3.5 ps at FF). The one setup miss is an input path that the flow's
extraction read at +0.3 ps; ``eco_vt.tcl`` now works to 5 ps (``89ab015``). The four slew pins are the
hand-placed ``test_mode`` buffers. Routing, LVS, clocks (port skew 43.9 ps at SS, clock slew 48.8 ps at TT), IR
(1.38% VDD, 1.35% VSS), power (598.9 mW) and levels pass, and drc has only the ``tool:`` row's 4,647 ``M4.W.3``
markers, all of them inside the slices' macros (``check_nested_macros.py``).

The own scripts (``make signoff-own``, 4 threads) passed the withdrawn-macro, Vt (SLVT 2.4% of 247,811 cells with
the slices), both floorplan, scan shift (both levels), four-state and case checks, and flat timing failed: func SS setup
-31.7 ps on 78 endpoints (the gather outputs, timed against the mean over the slices' registers as well) and func FF
hold -5.3 ps on 2 endpoints, the same two as on C2. Round 2's 10 ps of extra core-input hold margin inserted no
buffer, and why was not read. ``make views`` on trial D built every view and passed 15 of 15 view checks, and ``make
north-pins-check`` passed.

.. image:: pictures/pingo_gse_final_26_eco_c2.png
   :width: 100%

Trial C2's routed top (``make top-final``): the two slice rows, the spine between them and the north strip.

How trial D was run
-------------------

Trial D was run in its own tree from pd-top-26's ``route.odb``, at 12 threads, command by command as
``mk/top.mk`` runs the two rounds, but with scripts that changed during the run. Round 1's repair and route
sessions used ``eco.tcl`` with the Vt passes on re-read parasitics and without the later ``test_mode`` and
core-input hold changes, and ``eco_route.tcl`` of ``533d38c``, which does not extract; the extraction was made
by a separate session with the same commands that ``6d8c629``'s ``eco_route.tcl`` runs after saving. Round 1's
``eco_vt.tcl`` ran five times, as described above, before the version of ``6d8c629`` worked. Round 2, its route
sessions, its ``eco_vt.tcl`` and the final stage used the scripts of ``6d8c629``; the second flop was added to
each round's list of instances by hand ahead of a session. ``make signoff`` at ``6d8c629`` would therefore not
rebuild trial D exactly: its round 1 would also buffer ``test_mode`` and repair the core inputs' hold.

Other measurements
------------------

A clean rebuild: ``make signoff`` in a fresh clone of ``15e3731`` with an empty ``build/`` (run pd-top-r, 05:13)
rebuilt the kit copy, the slice and the top through global route at 12 threads. Its slice final report and its
top's synthesis netlist and placement, clock tree and global route reports are identical to signoff-slice-5's and
pd-top-26's, which were built in other sessions. Its detailed route was stopped at 08:25 to keep the machine's
memory for trial D, and is to be run again.

The global route's estimate against the route: ``make top-rc-correlation`` on pd-top-26 had read the long nets'
wire capacitance at 1.185 times the estimate. The same measurement with the routing layers' capacitance scaled by
1.185 moved the median slack change from estimate to extraction from -45.8 to -16.6 ps and the worst from -154.6
to -86.7 ps; with resistance scaled by 1.185 as well, to -1.8 and -65.7 ps. Those scales were measured on one
layout and are not yet in the flow.

Before and after
----------------

Sign-off figures (signoff 1.6d, ``-j 9``), func mode unless named:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - pd-top-26 as routed (f0a2a46)
     - trial C2 (ECO of 533d38c)
     - trial D (ECO of 6d8c629)
   * - verdict
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 26 passed
   * - router violations, LVS
     - 13, 3 shorts
     - 0, pass
     - 0, pass
   * - setup at SS, TT, FF
     - -91.3, +88.4, +141.4 ps
     - -52.4, +84.5, +146.3 ps
     - -1.2, +96.6, +141.1 ps
   * - failing setup endpoints at SS
     - 383
     - 198
     - 1
   * - output setup at SS
     - -17.9 ps (7)
     - -33.0 ps (9)
     - met
   * - hold at SS, TT, FF
     - +19.2, +8.9, +1.2 ps
     - +20.0, +10.8, +3.7 ps
     - +20.0, +10.8, +3.5 ps
   * - pins over the slew limit at SS
     - 6
     - 17
     - 4 (``test_mode`` buffers)
   * - drc markers besides the ``tool:`` row
     - 2 ``M4.AUX.3``
     - none
     - none
   * - routed cells
     - 79,810
     - 79,829
     - 79,835
   * - IR drop, VDD and VSS
     - 1.38%, not read
     - 1.38%, 1.35%
     - 1.38%, 1.35%
   * - flat timing: setup SS, hold FF
     - -91.3 ps, -5.4 ps (3)
     - -65.1 ps, -4.3 ps (2)
     - -31.7 ps, -5.3 ps (2)

C2's own scripts (``make signoff-own``, 4 threads) passed the withdrawn-macro, Vt (SLVT 2.3% of 247,805 cells with
the slices), both floorplan, scan shift, four-state and case checks, and failed flat timing as in the table.
``make views`` on C2 built every view and passed 15 of 15 view checks, and ``make north-pins-check`` passed.
``make ci`` in a fresh clone of ``6d8c629`` (3 flow threads) passed 17 of 17 steps, and again in a fresh clone of
``116640a``, which holds every flow change of this round.

Not checked
-----------

- Why the router asks for an access point on the two output FIFO flops was not found; the stage lists them
  after each stop, which costs one route session each time.
- Repair's own Vt swap in the ``eco_vt.tcl`` session crashed and was replaced by a swap of whole failing paths,
  which swaps more cells than needed; how many more was not measured.
- The layer RC scale is a measurement on pd-top-26 only and is not in the flow.
- The integration notes give C2's figures; they were not updated to D, and ``make interface-slack`` was not run
  on D's views.
- Round 2's extra core-input hold margin inserted no buffer; whether the minimum delay took effect was not read.
- ``d7f03a2``'s repair of ``test_mode`` (and ``89ab015``'s 5 ps margin) were not routed or signed off in this
  round. A second round with them on trial D's first round (trial E) was started at 10:33; its repair inserted 7
  cells and changed 9 nets, and its route stopped once more on DRT-1231, on a third output FIFO flop (entry 2, lane
  6, ``value[64]``, pin SI), in its second iteration. It had not ended when this round was closed.
