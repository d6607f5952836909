Clean rebuild: the ECO stages' name lookup, and make signoff from an empty build
===============================================================================

``make signoff`` from a clean checkout of ``94a0089`` stopped in the top's first ECO round with
``Error: eco.tcl, 192 invalid command name "NULL"``, before any sign-off run. The figures of the README and of
``runs/signoff.csv`` came from pd-top-32, a layout that went on from pd-top-31's routed database stage by stage,
not from one clean build.

Cause
-----

The round's slew rule (``eco.tcl``) takes the net of each pin over 300 ps from the timer's report, names it by the
timer's full name, and looked it up with ``findNet``. The timer prints brackets plain; the database keeps the
brackets of most names escaped. A probe of the slice's clock-tree database (OpenROAD 26Q2, a session of its own,
not committed) found 1,423 nets and 3,952 instances whose timer names ``findNet`` and ``findInst`` miss, and none
after escaping; ``findNet`` gives ``NULL``, and the next call on it stops the script as reported. The net that the
rule took on pd-top-32 (``net50957``) has no bracket, so that run passed the loop; a net with one stops it.

Fix
---

``11bc8c1`` adds ``top_db_name`` and ``top_find`` to ``flow/pingo_gse/top.tcl``: a name is looked up as printed,
then with its brackets escaped, and a name found in neither form is an error. The slew rule keeps the database's
name of each net. The round's reading of the router's violation report, which skipped any name that it could not
find, now finds names the same way and stops on a name that was never a net (a net that repair took out is
passed). ``eco_route.tcl`` and ``eco_detour.tcl`` look up the instances of DRT-1231 the same way. The top's port
nets are kept plain in the database (``rec_data[115]``), and are found as printed.

``e98892f`` adds ``scripts/check_names.tcl`` (``make check-names``, in CI after the top's placement and among the
own scripts of ``make signoff``). On this build's placed top::

    check_names: 65716 nets and 66963 instances of build/pingo_gse/place.odb, 20926 of them named differently by the timer
    check_names: 3 listed names of tests/cases/names_good.txt looked up
    check_names: PASS

With ``top_find`` cut back to the lookup of ``94a0089`` (the name as printed only; a scratch copy, not committed)
the same check ends ``check_names: FAIL, 20926 problems``. ``make check-cases`` runs the bad case
(``names_bad.txt``, a bit of ``rec_data`` past its width): ``top_find: rec_data[128] is not a net of pingo_gse``.

Run pd-top-33
-------------

The machine's build folder was empty, so ``make signoff`` (12 threads) rebuilt both levels from the RTL of
``ee642be``; the top's stages from placement on ran with the flow of ``11bc8c1``.

- Slice: ``make signoff-slice`` on its layout, beside the top's flow at 3 jobs, ended ``SIGNOFF PASS pingo_slice:
  28 passed``; every figure it writes to ``runs/signoff.csv`` equals the committed one (setup +12.3 ps, hold
  +2.4 ps, 70.1 mW, 13,430 cells at synthesis).
- Top, flow timer: placement 63,665 cells; clock tree mean register arrival 652.4 ps at SS; global route no
  overflow, setup +17.8 ps after repair, mean arrival 729.7 ps; detailed route 0 violations, 79,250 cells, setup
  -33.0 ps at SS (TNS -1,726.3 ps), hold -15.7 ps at SS and -23.2 ps at FF. These are pd-top-31's routed figures.
- ECO round 1: design repair, then the slew rule took one net, as on pd-top-32::

      eco: net50957: a buffer at (267.3, 134.1) um drives its 25 loads, the farther half, all within 60 um
      eco: 1 nets over the slew limit after design repair, 1 buffered

  and 594 + 548 nets were taken off for the route, whose sessions stopped on DRT-1231 at the two pins of pd-top-32
  (``u_output_fifo.g_entry\[1\].g_lane\[5\].value\[85\]/SE``, ``u_output_fifo.g_head\[5\].head_b\[66\]/SI``,
  printed by the router in the database's form) and were listed for the next session.

The first start of round 1 stopped at 22:51 with ``Error: eco.tcl, 467 invalid command name "from"`` (a file of
466 lines), after eco.tcl and top.tcl were edited and put back during the round: OpenROAD 26Q2 reads a script as
it runs it. A script of four lines edited during a three-second wait stopped the same way
(``invalid command name "stuff"``, from the middle of a comment). The round was started again from the routed
database with the files of ``11bc8c1``.

The rest of the run followed pd-top-32 figure for figure in the flow's timer: round 1 ended at -2.4 ps at SS after
its Vt swaps (79,550 cells); round 2 took the same five slew buffers (``net809`` and four more) and met setup after
its Vt swap; the detour stage took none of its 77 listed nets; the hold stage swapped 3 cells (-8.3 to +0.8 ps at
FF, 0 pins over 300 ps); final.

Sign-off and own scripts
------------------------

``make signoff`` was stopped once its build had ended (at 01:34, as its slice step started), so that the top's
sign-off could run at 12 jobs at once. That stop came after the slice step had emptied ``build/signoff/pingo_slice``,
which held the slice's passing run of this build. ``make signoff-top SIGNOFF_JOBS=12`` then ended::

    SIGNOFF FAIL pingo_gse (not signed off): 27 passed; failed: levels; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail pingo_slice: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  drc          3 of 4 items passed, 1779 s
            fail rule/M4.W.3: 4647 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    figures: ... setup_slack_ns=0.006077 hold_slack_ns=0.003228 timed_endpoints=81037 ... power_mw=38.512 ...

- levels fails because the slice's run folder was empty when the top's run read it; the slice's layout is the one
  that passed at 20:30. ``make signoff-slice SIGNOFF_JOBS=12`` then ended ``SIGNOFF PASS pingo_slice: 28 passed``
  again, and ``signoff run signoff/pingo_gse.toml --only levels`` (its own folder) after it ended ``PASS  levels
  1 of 1 items passed``. ``--only power`` (its own folder) then read ``power_mw=599.4``, pd-top-32's figure. The whole top run was not
  repeated after the slice's, so no single top run holds both.
- Power reads 38.5 mW, the top without its slices (pd-top-32: 599.4 mW, which is 38.5 mW plus 8 times the slice's
  70.1 mW), for the same reason. ``runs/signoff.csv`` keeps pd-top-32's figures, since this run's power is not the
  block's.
- Every other check passed with pd-top-32's figures: setup +6.1 ps and hold +3.2 ps (worst over the corners),
  81,037 timed endpoints, electrical, clocks, routing, LVS, IR, equivalence, gate-level simulation, bench,
  coverage and mutants; drc open on its ``tool:`` row alone, the same 4,647 M4.W.3 markers.

Own scripts at ``FLOW_THREADS=3`` beside it: ``check-withdrawn`` (6 netlists), ``check-vt`` (top with slices
247,586 cells, SLVT 2.2%; slice 20,997, 2.9%), both ``check-floorplan`` targets, ``check-names``, scan shift of both levels,
``four-state`` and ``check-cases`` (every case as expected) passed; ``make views`` passed 15 of 15 view checks;
``flat-timing`` passed in both modes at SS and FF (func SS setup +6.1 ps, hold +11.5 ps; func FF +161.0 and
+2.4 ps; shift SS +374.7 and +11.5 ps; shift FF +638.9 and +2.4 ps), pd-top-32's figures.

After the run, the commit that follows ``8b5f198`` changes two comments of ``flow/pingo_gse/top.tcl`` (the top's port
nets are kept plain) and no command; since every top stage hashes ``top.tcl``, ``make`` at that commit builds the
top's stages again.
