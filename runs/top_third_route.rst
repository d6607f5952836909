Top third route: RTL retiming flops, one-hot drain select, clock balance on routed wires
======================================================================================

Run ``pd-top-5`` is the second routed top. It takes the RTL of commit ``3524725`` (two changes after the freeze, see
the plan, RTL freeze), the floorplan and placement of trial D (M5 and M6 straps in the spine, placement target 0.30,
V6 cuts 78 nm apart), the clock stage of commit ``6922166`` and the route stage of commit ``01280fd`` before its last
two fixes, and the slice views of run ``signoff-slice-4``. Slack is in ps at SS with 5% OCV and 30 ps setup
uncertainty unless a corner is named.

What the sign-off run of pd-top-4 asked for
-------------------------------------------

=====================================================  ==========================================================
report line (run pd-top-4)                              change
=====================================================  ==========================================================
equiv and rtl: 32 of 8936 macro inputs differ,          the 64 flops that retime the slice chains at the west
``u_slice_7/scan_in[0]`` and 31 more; 32 registers      scan pins are written in the top's RTL; the place stage
have no partner: ``scan_retime_in_0`` ...               takes them out before stitching the top's chains and puts
                                                        them back beside their pins
setup -531.5 ps, ``u_drain.lane[0]`` to                 the drain's node select is one-hot, so each bit gates 96
``u_drain.drn_data[14]``                                head bits in one AND-OR level
electrical: clock gates' SE pins at 1.71 ns             the clock stage repairs the ``scan_en`` tree in shift
                                                        mode after the gates are split
drc: 7,638 V6.S.1-2-3 on the spine's power vias          already in trial D's floorplan: V6 cuts 78 nm apart
drc: 5,344 M4.W.3 over the slices                       traced, see below; no change to the layout
clocks: port skew 142.6 ps; slack spread over the       the route stage balances the H-tree taps and the slice
spine                                                   chains on global-route parasitics
=====================================================  ==========================================================

The M4.W.3 markers
------------------

Every one of the 5,344 M4.W.3 markers of pd-top-4's DRC lies on an SRAM inside a slice (``check_nested_macros.py``:
5,344 inside, 0 outside). Each is the vertical edge of a VIA4_5 enclosure, 216 x 96 nm of M4, which the slice's
macro grid puts on the SRAMs' M4 power pins. At the slice level the sign-off command checks spacing and shorts
against the macros' metal and the enclosure merges with the pin, so the slice's run has no such marker. In the top's
merged GDS the slices' SRAMs are empty black boxes, so the enclosure stands alone and reads as an even multiple of
M4's minimum width. The layout is left as it is, and the row is listed with a ``tool:`` reason.

The sign-off command's help says that the kit's macros are black boxes whose metal is checked for spacing and
shorts. That is what the slice's own run does. At the top it does not happen for the macros nested in a slice, so
the row is listed with a ``tool:`` reason and ``check_nested_macros.py`` stands in for it.

Clock and repair at global route
--------------------------------

The clock stage balances the H-tree on estimated wires, and its 16 taps agreed within 18 ps there. On the global
route of trial D they were 78 ps apart, latest in the middle of the spine, where the router detours most, and all
of them arrived about 150 ps later than estimated. The route stage now reads the taps'
arrivals at SS on global-route parasitics, adds whole buffers to each tap's chain until it meets the latest tap, and
then sets each slice's chain to the new mean register arrival less the slice's insertion delay (233.6 ps). The edits
go between the router's incremental calls, and the stage repairs design, setup and hold after them.

pd-top-5's global route was made with this stage before its last two fixes. Its balancing moved the target up with
the latest tap in each round, and every repair then stopped with EST-0104::

    balance: clock_tap_3 at 758.3 ps, target 837.7 ps, +3 buffers
    ...
    route: design repair stopped: EST-0104
    route: setup repair stopped: EST-0104

The estimator keeps a list of nets edited outside the resizer, and only an estimate from placement clears it, not
one from the global route. The stage now makes a placement estimate ahead of repair, and keeps the first round's
target. Trial E ran that stage on pd-top-5's clock tree (its own build folder, 4 threads).

===============================  ==========  ==========  ==========  ==========  ===========
global route, pd-top-5 netlist   SS setup    SS hold     FF setup    FF hold     tap spread
===============================  ==========  ==========  ==========  ==========  ===========
before balancing                 -349.3      -96.2       -137.5      -99.0       79.4
pd-top-5 (balanced, no repair)   -309.8      -78.3       -110.6      -90.4       22.3
trial E, after setup repair      -304.6      -86.2       \-          \-          19.8
===============================  ==========  ==========  ==========  ==========  ===========

The tap spread is that of the last round measured. Trial E's repair inserted 721 buffers for 499 slew misses and
then worked on 2,023 setup endpoints for 20 minutes for 5 ps (``RSZ-0062 Unable to repair all setup
violations``). Its hold repair had not ended after 30 minutes and the trial was stopped, so its hold figure is the
one before hold repair. Repair at global route is therefore not where the remaining 300 ps can come from.

Where the global route's setup is lost
--------------------------------------

The worst paths of pd-top-5's global route start at ``gat_ready`` and end in the output FIFO's head index. The input
delay counts from the reference register that the constraints choose at the mean clock arrival, here a gated lane
register clocked at 1,034.7 ps with the late derate, while the capturing register is clocked at 914.1 ps with the
early one, and a port path gets no reconvergence credit::

      1024.6 ^ u_output_fifo.g_entry[4].g_lane[4].u_gate_lane.u_icg_part_6/GCLK (ICGx5_ASAP7_75t_R)
      1034.7 ^ u_output_fifo.g_entry[4].g_lane[4].value[89]/CLK (SDFHx1_ASAP7_75t_L)
      1484.7 ^ input external delay
      ...
      2169.7 ^ u_output_fifo.head_index[76]/D (SDFHx1_ASAP7_75t_L)
      1914.1 ^ u_output_fifo.head_index[76]/CLK (SDFHx1_ASAP7_75t_L)
         0.0   clock reconvergence pessimism
      -309.8   slack (VIOLATED)

The reference register is 120 ps later than the capturing one, and about 90 ps of that is the derate, 5% on each
side of some 900 ps of insertion delay. The insertion is long because each tap carries five to nine buffers to wait
for the slices, whose clock pins lead their registers by 233.6 ps. The data path from ``gat_ready`` takes 685 ps at
SS, most of it in buffers that spread the signal over the FIFO's eight entries.

Gate clusters
-------------

The clock pins over the 60 ps slew limit at TT in pd-top-4's sign-off run were the output FIFO's label registers,
16 on each gate copy over about 200 um. The clock stage now also splits a cluster while its registers span more than
50 um. Trial F ran that clock stage on pd-top-5's placement: 737 gate copies against 696, clock-tree WNS -118.8 ps
against -122.0 ps, and on placement estimates with M5 clock wires at TT the worst label-gate clock pin fell from 316
to 72 ps and the pins over 60 ps from 737 to 450. The worst left is a tree leaf on the drain's output registers
(140 ps). pd-top-5 does not have this change.

Detailed route
--------------

pd-top-5's detailed route ran nine iterations (0 to 8) at 8 threads in 1 h 46 min and left 2 violations, against 2,832
after four iterations on pd-top-4::

    [INFO DRT-0199]   Number of violations = 54366.     iteration 0, 33.6 min
    [INFO DRT-0199]   Number of violations = 14670.     iteration 1, 38.4 min
    [INFO DRT-0199]   Number of violations = 12189.     iteration 2, 21.2 min
    [INFO DRT-0199]   Number of violations = 333.       iteration 3, 10.2 min
    [INFO DRT-0199]   Number of violations = 20.        iteration 4
    [INFO DRT-0199]   Number of violations = 2.         iterations 7 and 8

The two left are one short on M6 of ``net37542`` to VDD and to ``u_slice_3``'s obstruction at (556.6, 243.3) um,
at the die's east edge. The ECO stage was skipped (``ECO_SKIP=1``). A trial of it on pd-top-5's routed database
(trial G) stopped in setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_37130_/Y' and net '_23251_' ...

.. image:: pictures/pingo_gse_final_5.png

The layout of pd-top-5, with the slices' M7 straps and the top's M7 wires over them.

Sign-off
--------

The whole sign-off run on pd-top-5 (both modes at SS, TT and FF) ended::

    SIGNOFF FAIL pingo_gse (not signed off): 20 passed; failed: equiv, rtl, levels; open: routing, drc, lvs,
    slack, clocks, electrical

equiv and rtl passed every item and failed only on pending rows written for pd-top-4. levels failed because the
slice's sign-off report is older than the RTL change of this run, though that change is in top-level files only.

============  ====================================================  ======================================
check         pd-top-4                                               pd-top-5
============  ====================================================  ======================================
equiv, rtl    32 slice ``scan_in`` pins differ                       pass
routing       2,740 router violations                                2 (one short)
drc           13,329 (7,638 V6.S.1-2-3, 5,344 M4.W.3, the rest       4,647 M4.W.3, all on the slices'
              router leftovers)                                      SRAMs; nothing else
lvs           185 shorts                                             1 short
setup, SS     -531.5 ps, 3,140 endpoints                             -387.8 ps, 3,433 endpoints
hold          -99.2 ps at SS                                         -119.6 ps at SS, -122.4 ps at FF
port skew     142.6 ps at SS                                         116.8 ps at SS
clock slew    150 ps at TT on 141 pins                               353 ps at TT on 2,061 pins
electrical    1,371 slew pins, SE pins at 1.71 ns                    899 slew pins, the reset tie net at
                                                                     2.37 ns
IR drop       1.175% VDD, 1.347% VSS                                  1.538% VDD, 1.347% VSS
power         593.9 mW                                               593.3 mW
============  ====================================================  ======================================

The clock slew is worse than pd-top-4's: the label registers' clock pins reach 353 ps at TT, which trial F's
cluster limit addresses. The worst slew pins of the electrical check sit on one tie net that drives every slice's
``slice_id`` pins and the core reset synchronizer's SETN pins across the die; each load wants its own tie cell.
The rest are wire buffers' inputs on routed wires, which only a working ECO stage repairs.

Own scripts on pd-top-5: the scan shift simulation passed on the routed netlists (``scan_shift: pingo_gse PASS``);
flat timing gave func SS setup -388.8 ps and hold -166.3 ps, func FF setup -159.2 ps and hold -153.0 ps, and
hold -166.3 and -153.0 ps in shift (FAIL, as listed); ``check_nested_macros.py`` on this run's markers: 4,647 of
4,647 inside the slices' macros.

What is open after this run
---------------------------

- An ECO stage that runs: repair on the extracted wires stops with RSZ-0074 when the incremental router is started
  from the database's guides.
- One tie cell for each ``slice_id`` and SETN load: the place stage now runs ``repair_tie_fanout``. Trial H
  (pd-top-5's floorplan) placed 24 TIEHI and 20 TIELO cells, and ended at -20.4 ps at SS against pd-top-5's
  -37.1 ps. It has not been routed.
- The clock's insertion delay and the port budgets' reference register, which give most of the setup miss, and the
  gate clusters of trial F.
- The short at the east edge.
