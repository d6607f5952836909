Reset assertion: one flop behind each synchronizer, and the layout run that follows
===================================================================================

Every reset synchronizer's output falls at any point in a clock cycle. Four of them entered logic directly, or
the synchronous reset of registers that must agree, so wire delay could split one decision across two edges:
``core_rst_n`` into the 39 distribution flops and the sweep controller, ``apb_rst_n`` into the APB block,
``core_alive`` (``rst_n`` in the ``pclk`` domain) into the START decode and ``apb_alive`` (``presetn`` in the
``clk`` domain) into the START take. Held for one edge in simulation, on the RTL of ``8cb1f0d``, this split a
START (a sweep of 0 with ``COUNT`` at 1000), left ``apb_pready`` high on an idle bus, and let slice 5 write a
load into the gather buffer that ``rst_n`` keeps (review rows A1 to A3).

RTL change
----------

``76536dd`` takes each of the four by a single flop of its clock (``core_reset_q``, ``apb_reset_q``,
``core_alive_q``, ``apb_alive_q``), and only that flop's output enters logic. The sweep controller has its own
distribution flop, 40 in all, so it and the slices reset at the same edge. The done hazard that had kept the sweep
controller on the synchronizer's output is covered in the APB block instead, which reads ``STATUS.ready`` and
``STATUS.done`` as 0 while its copy of ``rst_n`` is asserted. Because the units now reset one edge later, the load
port has one more register stage, so a load taken internally after ``ld_ready`` is gated reaches the slices only
after their reset. The testbench's late passes then showed a zero-width pulse on ``apb_irq`` (done and its new
mask switching in opposite directions at one edge), and ``ee642be`` registers ``apb_irq`` (row A4).

.. list-table::
   :header-rows: 1

   * - figure (interface specification, Resets and APB registers)
     - before (``8cb1f0d``)
     - after (``ee642be``)
   * - control registers reset after ``rst_n`` falls
     - second ``clk`` edge, third for a far flop
     - third ``clk`` edge, fourth when the fall just misses the first
   * - APB registers reset after ``presetn`` falls
     - first ``pclk`` edge
     - second ``pclk`` edge, third when the fall just misses the first
   * - ``STATUS.ready`` forced to 0 after ``rst_n`` falls
     - at once
     - in accesses decoded from the second ``pclk`` edge (``STATUS.done`` too)
   * - held START ended by ``rst_n``
     - within 3 ``pclk`` edges
     - within 4 ``pclk`` edges
   * - ``ld_ready`` after ``rst_n`` rises
     - fourth or fifth ``clk`` edge
     - fifth or sixth ``clk`` edge
   * - APB side leaves reset after ``presetn`` rises
     - second or third ``pclk`` edge
     - third or fourth ``pclk`` edge
   * - ``apb_irq``
     - ``irq_enable`` and ``STATUS.done``
     - the same, one ``pclk`` edge later
   * - clock ratio
     - any
     - ``clk`` at least three times ``pclk``

Tests
-----

The bench may not reach into the design, so ``tb/reset_arrival.sv`` holds one of the four sampling flops across
the first edge after the fall, the only register that can still see it late, and ``make bench-arrival`` (now in
``make ci``) runs the reset and APB runs with it. On the RTL of ``8cb1f0d`` with the sampling points of
``tests/cases/reset_arrival_premend.sv`` the three new tests fail::

    drain output after 0 of 1000 scatter beats (in presetn 2.00 ns from the first clk edge after the pclk edge that decodes a START, sampled late)
    COUNT read after a START write met rst_n: read 00000000 from 004, expected 00000123 (in rst_n 0.0 ns from the pclk edge that decodes a START, sampled late)
    element 7 lane 0 node 29 (bank 1): gathered d82aabc6…, expected cfbda20a… (in rst_n 1.00 clk cycles after the edge that accepts load C, sampled late)

and on ``ee642be`` they pass (``make bench`` 12 of 12, ``make bench-arrival`` 4 of 4)::

    reset_core: a START write met rst_n at 16 points, 7 of them sampled late (emulated), 2 completed without pslverr
    reset_core: rst_n met a load of node 29 at 12 points, 3 of them sampled late (emulated)
    reset_apb: a START write met presetn at 17 points, 6 of them sampled late (emulated), 9 STARTs performed

Three RTL mutants in a scratch build were each caught: the ready and done mask removed, a two-stage load port
(the late load passes put the load offered after the gating into buffer 0), and ``core_alive`` fed straight to
the APB block. The sweep-control model (``fb3ad23``) now has the four sampling flops and passes at 3 ``clk``
edges per ``pclk`` cycle (1,398,901 states, 74 s, every cover hit), and fails at 2.

Layout run pd-top-31
--------------------

The build folder was empty at the start of this run, so ``make`` rebuilt everything at 12 threads: the slice
from its unchanged RTL and the top from ``ee642be``. The slice reached the same timing as signoff-slice-5 (setup
+12.28 ps, hold +2.42 ps on its final database). The top::

    cells     46418     (synthesis; 46,162 on 794f2c4)
    place: 63420 cells
    place: ss setup wns 0.0 tns 0.0 ps
    cts: 75831 cells
    cts: ss setup wns 0.0 tns 0.0 ps
    cts: ff hold wns 0.0 tns 0.0 ps
    cts: clk mean register arrival 650.6 ps at SS
    cts: worst clock pin slew 55.3 ps at SS (u_output_fifo.g_entry[2].g_lane[3].value[89]/CLK)

Its global route had no overflow, but after repair setup missed by 127.7 ps at SS (TNS -1,056.9 ps), where
pd-top-29's had met by 17.0 ps::

    global_route_setup: ss setup wns -41.7 tns -406.9 ps
    [INFO RSZ-0032] Inserted 1273 hold buffers.
    global_route: ss setup wns -127.7 tns -1056.9 ps

The detailed route that followed was stopped after two minutes. Two groups of paths failed:

- The load inputs into ``u_load.port_index`` and ``port_data`` (six endpoints, -60.7 to -127.7 ps), after hold
  repair. ``ld_index[10]``'s path ran from the pin at y 260.3 um to a hold buffer at y 157.4 um in the spine's top
  row, back to the port buffer in the north strip, down to a second hold buffer in the spine, back to an AND gate
  in the strip, and down to the register: both hold buffers sat on nets whose driver and loads all lie in the
  strip, whose four rows the port buffers fill, so the legalizer put them 100 um away across the upper slices.
- The load broadcast into the slices (``u_load.bc_data[116]`` to ``u_slice_4`` at -41.7 ps). The broadcast
  register stood at x 494 um beside the new stage register, the farthest slice pin about 490 um away. Its net
  has eight slice loads across the die, so its half-perimeter does not depend on where the driver stands inside
  them, and the stage register's net drew it east.

A scatter lane 0 path to ``u_slice_7`` also missed, by 28.7 ps, six buffers across the die.

``route.tcl`` now holds every net that lies wholly inside the north strip through hold repair (3,008 nets), so
that the repair buffers the net that leaves the strip, and ``place.tcl`` places the 140 load broadcast flops in five
rows at the middle of the spine (``f864f7c``). The run went on from the placement with both:

.. list-table::
   :header-rows: 1

   * - stage
     - first global route (``ee642be``)
     - second (``f864f7c``)
   * - placement
     - 63,420 cells, met (worst +34.6 ps)
     - 63,665 cells, met (worst +0.5 ps)
   * - clock tree
     - 75,831 cells, met
     - 76,306 cells, met
   * - global route before repair
     - -93.8 ps, TNS -26,288.9 ps
     - -75.8 ps, TNS -6,567.6 ps
   * - after setup repair
     - -41.7 ps
     - met (0.0 reported)
   * - hold buffers
     - 1,273
     - 2,377
   * - after hold repair
     - -127.7 ps, TNS -1,056.9 ps; FF hold met
     - +17.8 ps, TNS 0; FF hold -1.3 ps (TNS -2.5 ps)

::

    route: 3008 nets inside the north strip held through hold repair
    [INFO RSZ-0032] Inserted 2377 hold buffers.
    global_route: 79250 cells
    global_route: ss setup wns 0.0 tns 0.0 ps
    global_route: ff hold wns -1.3 tns -2.5 ps
    global_route: clk mean register arrival 729.7 ps at SS
    global_route: north port registers clocked from 743.6 to 801.0 ps at SS
    route: setup slack 17.8 ps at SS after global route

pd-top-29's global route had met by 17.0 ps with 1,093 hold buffers. The clock balance on global-route parasitics
moved the mean register arrival from 675.8 to 729.7 ps at SS here, against 673.0 to 690.4 ps in the first global
route; why it added that much more was not read. The detailed route started from this database.

The detailed route (12 threads, 16:40 to 18:20) ended with no violation, 54,770 after iteration 0 and 36 after
iteration 6. On its extraction, in the flow's timer::

    route: 0 violations after detailed routing
    route: ss setup wns -33.0 tns -1726.3 ps
    route: ss hold wns -15.7 tns -92.1 ps
    route: ff hold wns -23.2 tns -562.9 ps
    route: clk mean register arrival 747.8 ps at SS
    route: worst clock pin slew 67.4 ps at SS (u_output_fifo.g_entry[2].g_lane[3].value[70]/CLK)

pd-top-29's routed layout had read -44.9 ps of setup, -5.9 ps of hold and 6 violations. The worst setup paths are
inside the drain (``u_drain.lane[7]`` and ``buffer_valid`` to ``u_drain.buffer``, -27.5 to -33.0 ps) and one gather
output (``u_output_fifo.g_control[6].select_q`` to ``gat_data[658]``, -32.0 ps). The first ECO round started at
18:25 from this database; its result, the later stages and both sign-off runs are not in this record.

.. image:: pictures/pingo_gse_place_31.png
   :alt: pd-top-31's second placement: the upper slice row, the spine with its cells, the lower row

Four-state's bad input
----------------------

``make ci`` at ``6226709`` failed in check-cases: ``make four-state`` passed on
``tests/cases/four_state_load_bad.v`` (``u_load.ready_q`` left out of the reset). The distribution flops start
unknown, an unknown reset takes the else branch, and with the sweep controller now reset from its own flop the
bad ``ready_q`` takes a known 1 before the reset ends, so no unknown reaches ``ld_ready``. The bench's release
check catches that mutant (``ld_ready high 2 edges after rst_n rose``), and check-cases now expects that
failure; four-state's own bad input is ``drn_valid_q`` left out of the reset, whose hold term keeps it unknown
(``X or Z after reset on drn_valid``), ``0c97576``.

What was not run or read
------------------------

- The top's ECO rounds, eco_clock and final stages at ``ee642be``, and both sign-off runs and the own scripts on
  that layout.
- No metastability figure was computed for the single flops that take the core reset and the core's copy of
  ``presetn`` within a 1 ns cycle.
- A late release (``R`` at the fourth ``pclk`` edge, ``ld_ready`` at the sixth ``clk`` edge) is accepted by the
  bench but not emulated.

CI
--

``make ci`` in a fresh clone of ``0c97576`` at ``FLOW_THREADS=3`` and ``CI_JOBS=3``, beside the top's detailed
route: 18 passed, 0 failed, in 2,039 s. The earlier run at ``6226709`` failed check-cases alone (17 passed), as above.
