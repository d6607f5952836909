Repeatable layout: one top netlist from the same sources, and run pd-top-34
===========================================================================

A clean checkout of ``9e673a0`` on a second machine (8 cores, the same OpenROAD 26Q2 and Yosys 0.69) rebuilt the
slice with the recorded figures, but placed the top at 63,789 cells against pd-top-31's and pd-top-33's 63,665,
and its global route ended at -31.7 ps of setup at SS and -39.0 ps of hold at FF, where pd-top-33's was met. The
placement repeated on that machine, at any core count. The digests of the top's inputs and outputs up to
placement, compared with this machine's, first differed at the top's synthesized netlist
(``build/pingo_gse/synth.v``); the kit, the slice's abstract and the slice pin DEF were the same.

Cause
-----

The top's synthesis is not repeatable on one machine either. Three runs of ``flow/lib/synth.tcl`` on the top at
``9e673a0``, in three checkouts, gave three netlists, none equal to the cached one of pd-top-33; a second run in
the same checkout gave another. Each holds the same lines in another order, with the buffers that ``insbuf`` adds
numbered in another order. Writing the design after each pass of the script (a scratch copy of the script, not
committed) showed the first difference after ``splitnets``: every earlier pass wrote the same design in all
three runs. ``splitnets`` keeps the wires that it splits in a ``std::map`` keyed by the wire's address in memory
(Yosys, ``passes/cmds/splitnets.cc``), so it adds the bit wires in an order that follows the heap layout of the
run; ``opt_clean``, ``hilomap`` and ``insbuf`` then name cells and nets in that order, and OpenROAD reads the
instances in it. The slice's synthesis gave one netlist in every run, so its layout repeated; nothing in the
script made it so.

Mend
----

``3e4b4b0`` puts ``sort`` after ``splitnets`` in ``flow/lib/synth.tcl``: wires and cells are put in name order
before any later pass names anything. Three runs at once in three checkouts gave one top netlist
(``200a5734``), and the slice's netlist is byte-identical to the one before the mend (``4cb90c20``), so the slice's
layout is unchanged by it.

Check
-----

``b012c87`` adds ``scripts/check_repeat.py``, which compares each file of a digest list in stage order and names
the first that differs.

- ``make check-repeat-standin`` (in CI after the top's placement): a build as CI makes it, the slice to placement
  and the top to placement with the stand-in slice views, against ``flow/pingo_gse/standin.sha256``. Builds of
  ``3e4b4b0`` in two checkouts at 3 and 5 threads wrote the same eight files (placement 63,917 cells with the
  stand-in); the check passes on both. A build of ``9e673a0`` (before the mend) at 3 threads, with the same check
  script and list::

      check_repeat: DIFFERS build/pingo_gse/synth.v 5e2f20b64eb45f36 (recorded 200a57340024b603)
      check_repeat: DIFFERS build/pingo_gse/floorplan.def 392920ff7ee6af8f (recorded 7f1f4b942b10b822)
      check_repeat: DIFFERS build/pingo_gse/place.def 6270443cf47507e9 (recorded d2e7e268f82dd385)
      check_repeat: FAIL: 3 of 8 files differ from flow/pingo_gse/standin.sha256; the first is build/pingo_gse/synth.v

  (63,761 placed cells). ``make check-cases`` runs a good list and three bad ones.
- ``make check-repeat`` (among ``make signoff``'s own scripts): the released run's kit, netlists, slice pin DEF,
  slice layout and abstract, and the top's floorplan and placement, against ``flow/pingo_gse/released.sha256``.
  The top's synthesis, pin DEF, floorplan and placement built again from ``3e4b4b0`` in another checkout and build
  folder, at 4 threads, with a copy of the slice's abstract: ``check_repeat: PASS: 11 files``.
- The slice: ``make slice-final slice-abstract`` at 12 threads from ``3e4b4b0`` in that other checkout and build
  folder rebuilt the slice (the mend changes ``flow/lib/synth.tcl``, which every slice stage hashes); its netlist,
  final DEF and the three Liberty files and LEF of its abstract equal the released ones (``check_repeat: PASS: 11
  files``).
- ``.ci/run`` in a fresh clone of ``b012c87`` (``FLOW_THREADS=3 CI_JOBS=3``): ``20 passed, 0 failed``, with
  ``check-repeat-standin`` among them.

Run pd-top-34
-------------

The top's stages from ``3e4b4b0``, by ``make FLOW_THREADS=12 kit top-slice-pins`` and then ``make
FLOW_THREADS=12 top-final`` in a clean checkout, on the slice that pd-top-33 built (the build kept its stages; their
outputs equal the rebuild above). Flow timer:

- Synthesis 46,418 cells, the count of every earlier run; floorplan as before.
- Placement 63,729 cells (pd-top-33: 63,665).
- Clock tree 76,533 cells; mean register arrival 650.8 ps at SS (652.4).
- Global route, no overflow: before repair -52.5 ps at SS (pd-top-33: -75.8); after design repair -60.8 ps; after
  setup repair met; end of stage 79,265 cells (79,250), setup +7.5 ps at SS (+17.8), FF hold -2.6 ps, TNS -4.4 ps
  (-1.3 ps); mean register arrival 721.6 ps at SS (729.7).
- Detailed route (1 h 46 min), 0 violations: setup -19.3 ps at SS, TNS -183.5 ps (pd-top-33: -33.0 and -1,726.3
  ps); hold met at SS, -8.5 ps at FF (TNS -168.9 ps); mean register arrival 728.2 ps at SS; worst clock pin slew
  70.1 ps at SS.
- ECO round 1: design repair buffered one net over the slew limit (``bc_data\[92\]``), setup and hold repair met
  in the estimate; 456 + 263 nets routed again in six sessions (DRT-1231 on five pins, one new pin a session; one
  session reported two pins and the loop took only the first), 0 violations. On the extraction: setup -127.0 ps at
  SS (TNS -294.0 ps), FF hold -6.3 ps; the Vt swaps (130 cells) took setup to -50.3 ps (TNS -96.2 ps).
- ECO round 2: repair met in the estimate, 79,809 cells; 606 + 493 nets routed in one session, 0 violations; after
  its Vt swaps setup and hold met at SS and FF in the flow's timer.
- Detour stage: 3 nets detoured and 121 signal nets over 200 ohm and 1.2 times; the nets with a pin over 300 ps of
  slew were routed again (``net49179``, ``net831``, ``net826``, ``net808``, ``net800`` among them); the hold
  stage ended with setup and hold met at SS and FF, one pin over 300 ps of slew.
- Final: 79,809 cells; flow timer setup and hold met at SS and FF; mean register arrival 731.1 ps at SS. Layout
  picture ``runs/pictures/pingo_gse_final_34.png``. ``make top-final`` ended at 12:42 after 6 h 18 min.

Not run: the top's sign-off run on pd-top-34, its own scripts and views, ``make repeat-digests`` for its final
layout, and one uninterrupted ``make signoff`` at this commit (whose slice stages rebuild, since the mend changes a
file they hash). The README keeps pd-top-32's figures until that run.

Sign-off of pd-top-34
---------------------

``make signoff-top SIGNOFF_JOBS=12`` at ``033fe81`` (flow files of ``3e4b4b0``), with the slice's run folder of
pd-top-33 in place, ended::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place49844/A 0.3499 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.004073 ns (at least 0), sca_data[512] to u_scatter.port_data[512]/D; 1 of 38856 endpoints miss
    OPEN  drc          3 of 4 items passed
    SIGNOFF FAIL pingo_gse (not signed off): 26 passed; failed: slack, electrical; open: drc

The same pin and path fail in the shift mode and at every corner for slew. Setup passes (+3.6 ps); power 599.7
mW. ``runs/signoff.csv`` holds this run's figures. The pin over the slew limit is the one that the hold stage
left over 300 ps; the hold miss is on a port input at FF. Neither has been repaired; the own scripts and views
were not run on this layout.
