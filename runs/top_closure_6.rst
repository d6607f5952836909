Top closure, sixth round: flat timing against the sign-off references, a slice view at the top's slew limit
=============================================================================================================

Trial D (runs/Top closure, fifth round) signed off OPEN with one setup endpoint at -1.2 ps, and flat timing
failed by -31.7 ps at func SS and -5.3 ps of hold at FF. This round read why flat timing and sign-off disagree,
corrected the flat script where it timed a different constraint, corrected the slice's timing view where the
view was optimistic, and started the release candidate build on the corrected flow. Slack is in ps at SS with 5%
OCV and 30 ps setup uncertainty unless a corner is named.

Port delays in flat timing
--------------------------

Every port budget counts from the mean clock arrival of the registers, which ``at_mean_arrival`` of the sign-off
installation resolves to the register nearest that mean. In the top's sign-off the slices are Liberty cells and
only the top's own registers count. In the flat netlist the same procedure counted the slices' registers as well,
which arrive earlier, and picked ``u_slice_2/u_beat_buffer.data_first[240]/CLK`` at 704.9 ps (early) against the
sign-off's ``u_output_fifo.g_entry[0].g_lane[2].value[32]/CLK`` at 738.7 ps. The worst gather output of trial D
read::

    sign-off:  gat_index[41]   data required 1258.7   arrival 1256.6   slack   2.2 (MET)
    flat:      gat_index[41]   data required 1224.9   arrival 1256.6   slack -31.7 (VIOLATED)

The 78 gather outputs that failed flat timing failed on that difference alone. ``scripts/flat_sdc.tcl`` (commit
``1bfb1a8``) now writes each mode's constraints for each corner on the routed top with the slices' abstracts, as
sign-off reads them, and ``flat_timing.tcl`` times the flat netlist with that file and fails on a reference inside
a slice (``tests/cases/flat_timing_reference_bad.sdc``). Both read the sign-off run's netlists and its extraction
of each corner, where they had read the flow's single extraction.

The slice's timing view against flat timing
-------------------------------------------

With the references corrected, trial D's flat timing fails on 29 paths between a top register and a slice
register at func SS, worst -9.3 ps, and on one slice-to-top hold path at FF (-0.7 ps,
``u_slice_6/ret_data_reg[51]`` into ``u_return.g_input[6].value[51]``). The worst setup path, from scatter lane 1
into ``u_slice_7``'s ``sc_data[96]``, reads +54.9 ps in the top's sign-off. Flat timing shows where the 64 ps go:
the top drives the pin at 249 ps, which slows the slice's first hold buffer (``hold6333``, ``BUFx2_ASAP7_75t_R``)
to 129.4 ps with its wire, and the slice's capture clock takes the early derate over 209.4 ps inside the slice.
The view has neither. ``write_timing_model`` writes one scalar check for each input, at the input slew of its
session (0 ps, since the SDC has no driving cell), and leaves the derates out::

    sc_data[96] setup, SS view:  input slew 0 ps  -99.6 ps    250 ps  -48.4 ps    0 ps without derates  -99.6 ps

On trial D's routed top, 1,472 of the 8,912 slice input pins were over 150 ps (mean 113.8 ps, worst 292.9 ps).
The flow's 50 ps of extra setup uncertainty on the slices' clock pins, at global route and in the ECO, had stood
for this error since pd-top-25 (-107.8 ps flat against -55.0 ps in sign-off); it covered most pins and missed the
slowest.

``37a3be3`` writes each corner's view from two models. The setup checks come from one written with every data
input at a slew limit and the hold checks from one at 0 ps, both with ``clk`` at 25 ps, the slew of the top's
slice clock buffers. ``flow/pingo_slice/abstract_merge.py`` joins them and moves each check by the derate on the
slice's paths behind it, 0.05 (2 *L* + *S*) for a setup check *S* and 0.05 (2 *L* - *H*) for a hold check *H*,
with *L* the slice's latest register insertion in the view. Each data input gets the slew limit as its
``max_transition``, which the top's repair and sign-off then hold it to::

    abstract_merge: 1112 inputs, max_transition 150 ps, insertion 261.6 ps, margins up to 36.6 ps setup and 22.6 ps hold
    abstract_merge: 1112 inputs, max_transition 150 ps, insertion 190.3 ps, margins up to 26.4 ps setup and 15.8 ps hold
    abstract_merge: 1112 inputs, max_transition 150 ps, insertion 151.2 ps, margins up to 20.7 ps setup and 12.1 ps hold

The three lines are SS, TT and FF. Timed with the new SS view and no repair, trial D's routed top reads -6.5 ps on
58 endpoints and hold +20.0 ps, and ``sc_data[96]``'s path +1.8 ps at its 249 ps (the view assumes 150 ps). The
extra setup uncertainty on the slices' clock pins drops from 50 to 10 ps.

The first limit, 150 ps, did not route. Run pd-top-27 (``make signoff`` at ``37a3be3``, below) found 2,674 slew
violations in the last design repair of its placement, against 93 on pd-top-26, and inserted 4,219 buffers, which
took the placement from 1.71 to 2.22 m of half-perimeter wire. Its global route overflowed on 3,865 edges and the
stage stopped before detailed routing, as it is written to above 1,000::

    M2   57.95%   1223        M4   63.03%   653        M6   56.54%   1965        total 3865
    route: 3865 overflow after global route, so detailed routing is not started

``502eca7`` sets the limit to 250 ps, the slew to which the top's repair already works (``top_read_sdc``), so the
view asks for no repair of its own, and its setup checks are pessimistic for pins that the top drives faster
instead, by about 20 ps at 100 ps::

    abstract_merge: 1112 inputs, max_transition 250 ps, insertion 261.6 ps, margins up to 37.2 ps setup and 22.6 ps hold

With it the placement of pd-top-28 has 63,151 cells and setup met, as pd-top-26's (63,181).

The global route's estimate
---------------------------

The same commit scales the M2 to M7 layer resistance and capacitance by 1.185 in the global route stage and in
``make top-rc-correlation``, as measured on pd-top-26 (median estimate-to-extraction slack change -1.8 ps against
-45.8 ps), and lowers that stage's setup margin from 40 to 20 ps, which now covers the spread around the median
(worst -65.7 ps in the measurement) rather than the median itself. The clock stage keeps the kit's values, against
which its taps are balanced. The second ECO round starts with the first round's list of instances without an
access point. The scale alone does not cost routing: the first global route of pd-top-26's clock tree database
with it (3 threads, beside pd-top-28) ended with no overflow and 2.089 m of wire, against 2.109 m without it.

The release candidate build
---------------------------

Runs pd-top-27, pd-top-28 and pd-top-29 are ``make signoff`` at 12 threads in a clean clone of ``37a3be3``,
``502eca7`` and ``c2e9504``, whose ``build/`` held the slice stages of the clean build of ``15e3731`` (pd-top-r),
which have the same inputs by content. pd-top-27 built the slice's abstract and every top stage anew and stopped at
its global route (above). pd-top-28 built them again on the 250 ps view:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup SS
     - hold
     - note
   * - placement
     - 63,151
     - met
     - met
     - pd-top-26: 63,181, met
   * - clock tree
     - 75,705
     - met
     - met
     - mean register arrival 651.6 ps, north port registers 686.6 to 708.4 ps, clock pin slew 57.8 ps
   * - global route, before repair
     - 75,705
     - -72.7 ps, tns -16,725.9
     - FF -0.8 ps
     - overflow 0; on the scaled estimate (pd-top-26 read -12.8 ps unscaled); the scheduler's slot valid and the
       drain's spare valid
   * - global route, after repair
     - 80,091
     - -58.2 ps, tns -311.9
     - FF -0.7 ps
     - ``sca_data[321]`` into ``u_scatter.port_data[321]`` through four hold buffers, then ``ld_data`` paths to
       -21.7 ps and ``gat_ready`` at -17.1 ps

The stage repairs setup on the scaled global route estimate and hold on the placement estimate, whose signal wire
was not scaled, so the hold repair saw less wire delay than the global route then read. It put 250 ps of hold
buffers on ``sca_data[321]``::

    input external delay 450.0 1181.5;  hold62444 61.5, hold56539 82.1, hold62445 65.9, input559 42.9, hold62446 43.2
    data arrival 1641.6, data required 1583.4, slack -58.2 (VIOLATED)

The detailed route was stopped at its start. ``35b1128`` and ``c2e9504`` scale the placement estimate's signal wire
in the global route stage as well, lower the core inputs' extra hold margin there from 35 to 15 ps (the part that
covered flat timing's references is gone) and drop the ECO's extra 10 ps, which covered flat timing's references
alone. pd-top-29 takes pd-top-28's placement and clock tree, whose inputs are unchanged, and repeats the global
route stage. Its hold repair found 922 endpoints and inserted 1,093 hold buffers, and the stage ended with setup
met (+17.0 ps at SS on the scaled estimate), hold met at SS, one endpoint at -0.7 ps at FF (a slice's return
register into ``u_return``), no overflow and 77,294 cells (pd-top-28: 80,091; pd-top-26: 79,810 at -5.0 ps)::

    global_route: 77294 cells
    global_route: ss setup wns 0.0 tns 0.0 ps
    global_route: ff hold wns -0.7 tns -0.7 ps
    global_route: clk mean register arrival 688.7 ps at SS
    global_route: north port registers clocked from 712.5 to 747.9 ps at SS
    global_route: worst clock pin slew 64.1 ps at SS (u_output_fifo.g_entry[1].g_lane[2].value[73]/CLK)
    route: setup slack 17.0 ps at SS after global route

Its detailed route started at 15:29.

Its detailed route followed pd-top-26's closely and then stalled on a small cluster on M2 to M4::

    iteration        0       1       2      3      4   ...   13   14   15   16
    pd-top-29    50645   16420   13625    991    436         44   44   44   44
    pd-top-26    54420   18280   15662   1189    308    ...   (0 at the end)

    Viol/Layer   M2  V2  M3  V3  M4  V4:  Short 9 2 3 0 2 0, eolKeepOut 3 0 0 0 9 0, Metal Spacing 0 0 6 0 4 0

It ended its 20 iterations at 18:05 with 6 violations, which the ECO stage takes the wires off and routes
again. On its extraction the flow's timer reads setup -44.9 ps at SS (tns -1,978.1 ps) and hold -5.9 ps at FF,
against pd-top-26's -91.3 ps (tns -8,137.0 ps) and met, so the loss from global route to route fell from 86 to
62 ps with the scaled estimate::

    route: 6 violations after detailed routing
    route: ss setup wns -44.9 tns -1978.1 ps
    route: ff hold wns -5.9 tns -36.2 ps
    route: clk mean register arrival 696.2 ps at SS
    route: worst clock pin slew 67.3 ps at SS (u_output_fifo.g_entry[4].g_lane[3].value[71]/CLK)

The make went on to the first ECO round at 18:05; it had not ended when this round was closed. The placement of
pd-top-28, which pd-top-29 keeps:

.. image:: pictures/pingo_gse_place_28.png

Hold out of the slices
----------------------

The new FF view was read on trial D's routed top in the same way as the SS view. It meets hold (+4.0 ps worst),
but it reads the one slice-to-top path that fails flat timing at +8.7 ps, against +3.5 ps on the old view and
-0.7 ps flat. Flat timing puts ``u_slice_6/ret_data[51]`` 199 ps after the slice's clock pin at FF, and the view
205.0 ps: the view is written with the clock pin at 25 ps of slew, the SS figure, and the top drives it at about
12 ps at FF, so the slice's registers are clocked later in the view than on the top. ``a3e5e6f`` gives the
slices' clock-to-output an early derate of 0.90 during the ECO's hold repair; on trial D that puts 4 endpoints
under the 3 ps hold margin. The checkout of pd-top-29 moved from ``c2e9504`` to ``a3e5e6f`` during its detailed
route; the two differ in ``eco.tcl`` alone, which no stage before the ECO reads.

``make ci`` in fresh clones of ``1586b8f`` and ``a3e5e6f`` (3 flow threads), the latter holding every flow change
of this round, passed 17 of 17 steps each, with the flat timing cases of ``1bfb1a8``.

Not checked
-----------

- The margins that ``abstract_merge.py`` adds bound each check from the latest register's insertion, not from the
  path that sets the check, so they are larger than the derate on most pins; by how much was not measured.
- Slew limits between 150 and 250 ps for the slice pins were not tried.
- Why the two output FIFO flops have no access point in every ECO route is still not known. On trial D their nets
  are the same and keep their wires from the route to the repaired database, and neither flop is moved or swapped,
  so the stop lies in the router's pin access of the ECO session, which computed access for 4,957 pins only.
- The output arcs of the slice view are derated at the top like any cell's, which matched flat timing to 7 ps of
  setup on the one path read (``u_slice_0/u_accumulate.clearing`` into a scatter clock gate); no other was read.
- The slice views are written with the clock pin at 25 ps at every corner, the SS slew; the FF view should take
  the FF slew (about 12 ps), which makes its clock-to-output earlier. The ECO's 0.90 derate stands in for that
  until the views are written again, which rebuilds the top.
