Runs
====

One row per run that reached a stage worth recording. Slack is in ps at SS with 5% OCV and 30 ps setup
uncertainty; hold is the worst hold slack at the corners the stage timed. Area is the placed standard-cell and
macro area that OpenROAD reports. A dash marks a figure that the stage does not produce or whose log did not keep it.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records
-------

- `Slice first pass <slice_first_pass.rst>`_
- `Top first placement <top_first_placement.rst>`_
- `Slice sign-off, first run <slice_signoff_1.rst>`_
- `Top second placement <top_second_placement.rst>`_
- `Slice second pass: route, ECO and sign-off <slice_second_pass.rst>`_
- `Top first route attempt <top_first_route.rst>`_
- `Top second route: clock H-tree, first routed top and its sign-off <top_second_route.rst>`_
- `Top third route: RTL retiming flops, one-hot drain select, clock balance on routed wires <top_third_route.rst>`_
- `Top fourth route: a clean rebuild by make signoff, and an ECO stage on extracted parasitics <top_fourth_route.rst>`_
- `Top closure, first round: reset distribution, lane copies, a faster H-tree, and lane regions tried <top_closure_1.rst>`_
- `Top closure, second round: resistance-aware layers, the two-register gather head <top_closure_2.rst>`_
- `Top closure, third round: a drain buffer, drn_ready at the drain, scan enable slew <top_closure_3.rst>`_
- `Top closure, fourth round: a shifting drain buffer, margins for the route and for flat timing <top_closure_4.rst>`_
- `Top closure, fifth round: a routed ECO that Vt-swaps on extracted parasitics <top_closure_5.rst>`_
- `Top closure, sixth round: flat timing against the sign-off references, a slice view at the top's slew limit <top_closure_6.rst>`_
- `Top closure, seventh round: the release candidate's ECO rounds and sign-off <top_closure_7.rst>`_
- `Top closure, eighth round: the ECO of 0284267 and 2ae6bd6, a stage for detoured clock nets, and sign-off <top_closure_8.rst>`_
- `Reset assertion: one flop behind each synchronizer, and the layout run that follows <reset_assertion.rst>`_
- `Clean rebuild: the ECO stages' name lookup, and make signoff from an empty build <clean_rebuild.rst>`_
- `Repeatable layout: one top netlist from the same sources, and run pd-top-34 <repeatable_layout.rst>`_
