Slice second pass: route, ECO and sign-off
==========================================

Run ``pd-slice-2``: the slice of this revision (13,430 cells at synthesis) from synthesis to GDS and abstract with
``make slice-final slice-abstract`` at 8 threads, the ECO stage at 4. The flow is that of commit ``35c05bf``; the
RTL of the slice is unchanged since ``adcd1d9``. Slack is at SS with 5% OCV and 30 ps setup uncertainty, on
placement or global-route estimates up to the route and on extracted parasitics after it.

.. image:: pictures/pingo_slice_final_2.png
   :width: 60%

==============================  ==========  ========  ==========  ============
stage                           WNS (ps)    TNS (ps)  hold (ps)   DRC markers
==============================  ==========  ========  ==========  ============
placement                       +12.0       0         +9.4        -
clock tree                      +11.8       0         +4.0        -
global route                    +5.4        0         +5.1        -
detailed route, extracted       -24.2       -832      -0.2 (FF)   0
ECO, sizing only, 20 ps margin  -12.4       -138      +0.9 (FF)   0
ECO, buffering, 50 ps margin    +12.3       0         +2.4 (FF)   0
==============================  ==========  ========  ==========  ============

The routed block has 20,997 cells (``check_vt``: LVT 77.5%, RVT 19.7%, SLVT 2.9%), a design area of 7,102 um\
:sup:`2` (60% of the core) and 208,213 um of wire. The SS view puts the slice's registers 233.6 ps after its clock
pin.

Extracted setup and the ECO
---------------------------

After detailed routing, 106 endpoints missed setup at SS, all on the scatter queue's entry registers behind
``u_beat_buffer.read_pointer``, which fans out to every entry through a select tree with one long net
(``OA211x2`` at 120 ps). The ECO stage extracts the routed block and repairs it.

Its first run stopped in the incremental global route::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage removed every signal wire ahead of the incremental route, so every net was left to it. Why that was
reported as congestion was not looked into further. The stage now runs a full global route and a full detailed route after the
repairs. With sizing only and a 20 ps margin, repair reached +20.1 ps on the extracted wires, and the new routing
gave -12.4 ps on the same paths (31 endpoints), so rerouting took 32 ps. With buffering allowed and a 50 ps margin
the ECO resized 375 cells (336 of them Vt swaps), added 357 hold buffers and ended at +12.3 ps, with hold at
+2.4 ps (FF) and +18.3 ps (SS) and no router violation.

Sign-off
--------

``signoff run signoff/pingo_slice.toml -j 8`` on the first ECO's layout failed only ``slack`` (-12.4 ps, above)
and the pending rows of checks that now passed: ``parasitics`` (the port-net naming fix of the last run holds),
``sdc``, ``power`` (70.1 mW on the workload at TT) and ``ir`` (0.341% on VDD and 0.432% on VSS against 0.5%).

``signoff run signoff/pingo_slice.toml -j 6 --record`` on the second ECO's layout passed every check that judged
anything (26) and wrote ``runs/signoff.csv``. Its verdict was FAIL only because the pending rows of ``slack`` and
``record`` still stood::

    figures: ... setup_slack_ns=0.012279 hold_slack_ns=0.002423 timed_endpoints=17318 ...
    SIGNOFF FAIL pingo_slice (not signed off): 26 passed; failed: slack, record

With the rows removed, the same run without ``--record`` (``-j 6``) gave::

    figures: ... setup_slack_ns=0.012279 hold_slack_ns=0.002423 timed_endpoints=17318 ...
    SIGNOFF PASS pingo_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It ran both modes (``func``, ``shift``) at every corner of the limits, with the ``record`` check comparing the run
with ``runs/signoff.csv``.

What failed or was not checked
------------------------------

The mutation run keeps one survivor in control logic: ``u_accumulate.rst_n`` stuck at 1 in the reset of
``drain_input_valid`` and ``drain_valid``. Both registers follow ``dr_valid``, which the top holds at 0 throughout
its reset, so they are 0 two cycles into any reset of the specified minimum length (40 cycles). No test that keeps
to the specification can tell the mutant apart. DRC ran on 36 of 140 windows, as the command draws them. The SRAM
paths and power rest on the macros' typical-only views and are estimates.
