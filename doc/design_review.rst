=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it, and each finding below (R1 to R11) was shown
with a failing case. The decisions that followed changed the architecture
(the adder depth and forwarding table, the output FIFO and credits, the START
crossing, the power straps and aging), so they were reviewed the same way,
and that second review gave cases S1 to S6. Every row is fixed in the plan
or the interface specification as they stand. A row is passed when every run
that covers it has passed: the testbench runs on the RTL at both sign-off
levels, the rate model and the Murphi models. Otherwise its status names what
is still to run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 20 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Records in mesh order give each slice two updates of one node a cycle
       apart on every second element, so an in-order scatter queue holds the
       rate at 2/(A + 1), 0.5 for a three-stage adder, against 0.8.
     - high
     - The queue issues its oldest entry whose node has no older entry
       queued and no update in I, M or F. Records stay in mesh order.
     - Python model rate run at depths 2, 4 and 8 with A = 4, ``workload``
     - passed
   * - R2
     - An update read at the edge where an earlier update of its node is
       written gets undefined data, and one cycle later no forwarding source
       holds the sum. Distance 1 had no source either.
     - high
     - A later update waits while the earlier one is in I, M or F, then
       takes O, W, L or the RAM by distance. The RAM model returns X on a
       same-edge read.
     - Murphi scatter pipeline model, ``distance``
     - passed
   * - R3
     - With ``gat_ready`` low for 8 cycles early in the benchmark, a backlog
       forms and 87% of later conflict-free elements take more than 8 cycles
       (up to 21), while a latency run from an empty window passes.
     - high
     - The 7-cycle latency holds with no older record waiting, and each
       older or overtaking round adds at most one cycle. An eligible record
       issues in the cycle after it enters.
     - ``latency`` at the start, in mid-stream, after a stall and after a
       multi-round record
     - passed
   * - R4
     - A collapsed hex names one node in two lanes of one beat. With an
       accumulator of 2\ :sup:`24` and lanes of +1.0 and -2\ :sup:`24`,
       ascending order gives 0 and descending 1.0.
     - medium
     - Lanes of one beat are taken and added in ascending lane order.
     - ``distance``
     - passed
   * - R5
     - The drain of 2,048 nodes is longer than the benchmark sweep, so sweeps
       back to back give about 0.43 elements per cycle.
     - low
     - The rate is per sweep, from the first record accepted to the last
       accumulator write, and ``CYCLES`` gives it.
     - ``workload``
     - passed
   * - R6
     - With a toggle START, ``presetn`` alone after an odd number of sweeps
       makes a START nobody wrote, ``rst_n`` alone fires one during the
       clear, and a reset inside the synchronizing window loses or doubles
       one.
     - high
     - START crosses by a four-phase request and acknowledge. Each reset
       clears its side of the handshake, and leaving reset makes no request.
     - ``reset_core``, ``reset_apb``, ``reset_both``, Murphi sweep-control
       model
     - passed
   * - R7
     - A count written during sweep k is read live, so the sweep never drains
       or drains early. A START during the drain swaps buffers under it and
       opens the scatter stream onto accumulators being cleared.
     - high
     - START copies the count, and later writes apply to the next START. A
       START while busy is refused with ``apb_pslverr`` and
       ``STATUS.error``.
     - ``apb``
     - passed
   * - R8
     - A ready flop holds 1 until the next edge after ``rst_n`` falls, so a
       neighbour completes a transfer into reset. A register behind a clock
       gate gets no reset edge and writes a random node every cycle.
     - medium
     - Ready and valid outputs, ``apb_pready`` and ``apb_irq`` are gated by
       the synchronized reset. Clock gate enables are forced on in reset.
       Minimum reset lengths are specified.
     - reset runs in mid-traffic and at the minimum length, the four-state
       Icarus check (``make four-state``), testbench on netlists from random
       starts (sign-off ``gatesim``)
     - passed: four-state check; ``gatesim`` on the routed slice and on the
       routed top (runs pd-top-5 and pd-top-6)
   * - R9
     - The APB flops sit among the spine's ``clk`` flops, which are clocked
       several hundred ps later, so a chain stitched by location loses a bit
       at each ``pclk`` to ``clk`` hop. A zero-delay shift simulation passes.
     - medium
     - The ``pclk`` flops form chain 37 alone, any other change of clock has
       a lockup latch, and the shift constraints keep hold on every hop.
     - scan shift simulation on the routed netlists (``make scan-shift``),
       CI chain check
     - passed on the routed slice and on the routed top with the routed
       slice (runs pd-top-5 and pd-top-6, 38 chains)
   * - R10
     - Each slice carries 28 mW of macros, 2.3 W/mm\ :sup:`2`. Scaled from
       the kit's 1.3% at 1.6 W/mm\ :sup:`2` with 50 um bumps this gives about 2.3% at
       the top with the logic, over a 2.0% top share.
     - high
     - The 3% is shared as 2.5% at the top and 0.5% in the slice. The top
       grid is sized for at least 3 W/mm\ :sup:`2` over the slice rows.
     - signoff ir at both levels
     - passed: slice 0.341% VDD, 0.432% VSS against 0.5%; top 1.175% VDD,
       1.347% VSS against 2.5% (sign-off ir on run pd-top-4; both estimates
       on the macros' typical-only views)
   * - R11
     - Four pin channels of 10 um make the macro row 140.3 um, and four
       slices overflow a 560 um die. With 6 um channels a gather pair's 267
       nets fill 92% of the tracks before hold buffers.
     - medium
     - 8 um macro channels (389 tracks, a 132.32 um row), slices 2.16 um
       apart, a die of about 565 x 280 um.
     - CI floorplan check, slice routing and sign-off
     - passed for the slice (routed with no violation, sign-off drc and
       routing passed); slices stand 4.32 um apart on a 561.60 x 260.82 um
       die
   * - S1
     - A START write that completes before the core has swapped lets a load
       sent right after it be written into the buffer that the swap then
       makes active.
     - high
     - The START write is held until every slice has swapped. A load sent
       after it completes goes to the new idle buffer.
     - ``load_swap``, ``apb``
     - passed
   * - S2
     - A START accepted during the 128-cycle clear after ``rst_n`` opens the
       scatter stream onto accumulators still being cleared, and a START held
       when the core enters reset waits forever.
     - high
     - START is refused unless the synchronized ``ready`` is 1. A held START
       completes with ``apb_pslverr`` when the core enters reset.
     - ``apb``, ``reset_core``
     - passed
   * - S3
     - After ``presetn`` alone a done set during the reset is lost, and a
       START is judged on a stale ``ready``.
     - medium
     - ``ready``, ``running``, ``done`` and ``bank`` are core levels
       synchronized continuously, START is refused until fresh copies show
       ready, and the outcome of each reset alone is specified.
     - ``reset_apb``, Murphi sweep-control model
     - passed
   * - S4
     - With ``gat_ready`` low, rounds already in the slices have nowhere to
       go, and a stall back to eight slices across the spine does not fit in
       one cycle.
     - high
     - Slices never stall. The top issues against credits into an 8-entry
       output FIFO that covers every round in flight. The FIFO is counted in
       the top's cells.
     - ``backpressure``, ``latency`` after a stall
     - passed
   * - S5
     - A slice whose IR run feeds its whole M6 pins never counts the M6 drop
       between the top's M7 straps, and copies at different x see the straps
       at different places.
     - medium
     - One M7 strap pitch and offset in both floorplans, slices at multiples
       of the pitch, and the slice's IR run fed only at the M7 crossings.
     - signoff ir at both levels, CI floorplan check
     - passed: slice with the M7 crossing points as sources (0.432%), top
       with the bump sources (1.347%, run pd-top-4); CI floorplan check
       passed
   * - S6
     - A record whose color is never current waits without bound while
       younger records of other colors keep arriving, so no latency bound
       holds.
     - medium
     - The oldest record, once overtaken 8 times, sets the current color and
       issues next.
     - ``aging``, ``latency``
     - passed

Review of the changed plan
==========================

The plan as changed by the first synthesis and the RTL (the queue depth of
8, the top's size, the scatter skid register and the reset outcomes) was
reviewed in the same way, from the requirements and the plan alone. Its
findings are P1 to P7.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 20 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - The top's own logic is 37,153 to 38,032 cells at synthesis against
       the specification's 36,000, and placement adds port buffers and
       repeaters, about 40,000 to 44,000 placed cells.
     - high
     - None in this version. The synthesis bar is 1.5 times the 36,000
       cells, 54,000, which holds. The output FIFO is sized by the credit
       loop, which needs 7 credits for one record per cycle and has 8. The
       planned size is corrected to the synthesis count.
     - synthesis size check, the placed count of each top layout run
     - open: 37,747 cells at synthesis and 62,304 routed in run pd-top-6
       (62,690 in pd-top-5); 46,162 at synthesis and 77,445 routed in
       pd-top-29, with the scan, lane copies and retiming registers,
       77,465 routed in pd-top-30, and 46,410 at synthesis and 79,610
       routed in pd-top-32 (the RTL of ee642be)
   * - P2
     - Queue depth 8 gives no rate over depth 4 on the benchmark (0.976 at
       both with two beat registers) and adds about 2,000 cells per slice.
     - medium
     - Kept. The depth is set from the first synthesis to the accepted value
       nearest the planned slice size, and depth 8 leaves room to reorder
       meshes whose updates of one node come closer than the benchmark's.
       The plan states the trade with both rates.
     - rate model at depths 4 and 8, slice synthesis at both depths
     - passed
   * - P3
     - Read literally, "the port register's load enable is ``sca_ready``'s
       own register" leaves the last beat of a sweep valid after
       ``sca_ready`` falls, so the beat is broadcast again or the sweep
       hangs.
     - medium
     - The specification states when the port register's valid bit is set
       and cleared, and that the broadcast register takes the skid
       register's beat ahead of the port register's.
     - drained sums of every bench sweep (a repeated beat doubles a sum, a
       stuck one hangs the sweep), ``stream_end`` with ``COUNT`` 1 and with a
       last beat waiting behind a full skid register
     - passed
   * - P4
     - An APB master holds a START write across ``presetn``, and the
       specification did not say whether the write survives the reset.
     - medium
     - ``presetn`` resets the APB interface, so the access is abandoned and
       the master begins a new one after ``presetn`` rises (AMBA APB). The
       specification states that a select held high through the reset is
       decoded as a new access, and gives the end state of both resets.
     - ``reset_apb`` and ``reset_both``, whose master abandons the access
       as the protocol requires, Murphi sweep-control model
     - passed, a select held high through the reset is not run
   * - P5
     - "The swap is undone" after ``rst_n`` in SWAP is false when the buffer
       select was 1 before the START. It stays 0, and the next START makes
       the buffer with the older data active.
     - low
     - ``rst_n`` sets the buffer select to 0 whatever it was, so the buffer
       that the next START makes active (buffer 1) must hold the sweep's
       data or be loaded again.
     - ``reset_core``, ``load_swap``
     - passed
   * - P6
     - ``CYCLES`` is undefined for a sweep that accepts scatter beats but no
       record.
     - low
     - The specification gives when the counter is cleared, starts and
       stops in every case, and 0 for any sweep without a record.
     - ``CYCLES`` check after every bench sweep, count 0 included, ``apb``
       sweep of 5 beats without records, and the sweeps without records in
       ``stream_end``
     - passed
   * - P7
     - The idle rule names stages I to O, while the write that ends a sweep
       is taken at *t* + 7, one cycle after O, so the two statements differ
       by a cycle.
     - low
     - The plan states that ``idle`` is a register that stays 0 while W
       holds a write and rises at the edge at which the RAM takes it.
     - ``CYCLES`` bounds and drained sums of every bench sweep,
       ``distance``
     - passed

The review worked the following cases through the changed plan and found
that they hold:

* pin counts (north 2,136, west 164, slice 1,218), M7 use of 24% and slice
  M5 use of 43%
* the macro figures, the die and the slice origins
* spine bus use of 64%, or 68.5% with the drain serializer and handshake
  wires, and the IR figures
* the 7-cycle gather latency for any color mix, FIFO restart, the credit loop
  (7 of 8 credits needed), the ``rec_ready`` slot rule, the aging counters
  and FIFO order with multi-round records
* forwarding at distances 4 to 7, per-node queue order, no deadlock at depth
  2, the beat registers at one beat per cycle and skid order
* SWAP timing, CLEAR to IDLE, the START handshake under each reset alone, a
  second START refused and the ``CYCLES`` capture
* the drain read and its +0 write never colliding, and the sweep end with a
  beat taken at the last edge
* the SRAM clock 60 ps early against the macro input hold

Closure changes
===============

The routed top missed setup by 415 ps at its core reset flop, 195 ps at
``gat_ready`` and 373 ps at the gather data ports, with 1.0 to 1.16 ns of
clock insertion and clock pin slews over the limit. The changes to the plan
that answer them (the core reset's distribution stage, the FIFO control
copies and the ``sca_ready`` copies, the lane regions, the faster H-tree and
the smaller clock clusters) were reviewed in the same way, from the
requirements and the changed plan alone, and gave cases C1 to C14.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 20 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - With the distribution stage the load unit first runs one edge later,
       so ``ld_ready`` rises at the fourth or fifth ``clk`` edge after
       ``rst_n`` rises, against the third or fourth that the Load section
       gave. A ready register that met the old edge would take a load while
       the load port is still in reset.
     - high
     - The Load section gives the edge (the fifth or sixth since the
       sampling flop of A1). Every ready register resets to 0, so a port is
       never ready before its unit runs.
     - ``reset_core``: five resets at the minimum length released 0.05 to
       0.95 of a period after an edge, ``ld_valid`` held across each release,
       ``ld_ready`` seen to rise at the edge that the Load section gives and
       the five nodes read back
     - passed; fails on RTL whose ready rises one or two edges early
   * - C2
     - A drain that ends in the cycle before ``rst_n`` falls lets the sweep
       controller, not yet reset, set done for one cycle. The pulse reaches
       the unreset status synchronizer in 1 of 10 ``pclk`` phases, so
       ``STATUS.done`` reads 1, ``apb_irq`` pulses and ``CYCLES`` is loaded,
       against the outcome of ``rst_n`` alone.
     - high
     - ``STATUS.ready`` and ``STATUS.done`` read 0 while the APB side's copy
       of ``rst_n`` is asserted, so the pulse reaches neither ``STATUS``,
       ``CYCLES`` nor ``apb_irq`` (the sweep controller has its own
       distribution flop since A3).
     - ``reset_core``: 30 resets in the cycle of the last drain transfer
       and one and two cycles after it, at ten ``pclk`` phases
     - passed on the RTL of this revision; fails with the mask removed (the
       ``apb_irq``, drain-end and ``STATUS`` checks)
   * - C3
     - The distribution flops have equal inputs, and the control copies
       equal next-state logic, so synthesis can merge each group into one
       register and ``gat_ready`` again reaches all 896 head selects.
       Equivalence would still pass.
     - high
     - Each flop and copy has a keep attribute (each ``sca_ready`` copy in an
       always block of its own, since one vector with a keep attribute was
       still merged into one bit). The testbench checks that the copies
       agree in every run.
     - ``check_copies`` on the synthesized netlist (40 distribution flops,
       45 control copy registers, 8 ready copies and the four flops that take
       the synchronizers' falls), immediate assertions in
       the RTL that the copies agree, in every bench run
     - passed; the check fails on a merged netlist, and the assertions on a
       copy with another reset value
   * - C4
     - The distribution flops sample a signal that falls asynchronously, and
       the far ones are 210 to 270 um from the synchronizer. When ``rst_n``
       falls within that wire delay of an edge, the centre units reset one
       edge before the far lanes, so "every register is reset from the
       second edge" is false.
     - high
     - The distribution flops sample the flop that takes the
       synchronizer's fall, a timed path, so every control register is
       reset at the same edge (A3).
     - as A3
     - as A3
   * - C5
     - The ready and valid ports fall only after their gate and wire delay,
       up to about 0.6 ns, so a load can still complete at the first edge
       after ``rst_n`` falls and is then dropped.
     - low
     - The plan states the gate delay. The Load rule that a load near the
       reset may or may not be written covers the window.
     - reasoning
     - fixed in the text
   * - C6
     - The changed plan listed 40 flops with one for the FIFO control but
       named nine copies, and did not say which copy gives ``gat_valid``,
       the credit return and the empty condition.
     - low
     - The label's copy gives ``gat_valid``, the tag and color and the pop
       that returns a credit, the FIFO's own flop resets the credit counter,
       and the sweep controller has a flop of its own, 40 flops in all.
     - netlist names
     - fixed in the text
   * - C7
     - ``gat_ready`` runs 299 to 421 um from the centre pins to the copies
       of lanes 0 and 7, 399 to 551 ps with a clock gate on the head, against
       520 ps.
     - high
     - The head registers have no clock gate (an enable multiplexer, as for
       every port register), which takes the gate's setup and clock lead off
       the path. The margin is still small and is read from each stage's
       report.
     - timing of ``gat_ready`` after the clock tree and global route
     - passed at sign-off on pd-top-32 (setup +6.1 ps at SS, gather
       outputs +9.6 ps in the hand-off views); earlier: -128.1 ps at
       pd-top-10's clock tree, through a
       chain of 14 repair buffers, and -151.6 ps at pd-top-11's; with the
       two-register head (H1 to H4) ``gat_ready`` reaches only the control
       copies, and met after repair on pd-top-22's global route; passed at
       sign-off on pd-top-29 (setup met at every corner, +2.0 ps at SS)
       and on pd-top-30 (+4.0 ps at SS; gather outputs +12.2 ps)
   * - C8
     - Port skew is not only the skew between the lanes' taps. A column's
       gated and ungated trees may differ by a buffer, and the taps are
       balanced by whole buffers, so 60 to 140 ps can add up against 50.
     - high
     - No port register is behind a clock gate. The port registers' earliest
       and latest arrival are reported at each stage, and balancing them as
       one group is left for the next run if the report needs it.
     - port register arrivals in each stage report, sign-off port skew
     - passed at sign-off on pd-top-32 (39.5 ps at SS, 28.4 ps at TT,
       26.5 ps at FF); earlier: within 29 to 66 ps
       after the clock tree (pd-top-8, pd-top-10,
       pd-top-12), 146 to 162 ps after global route before the trees were
       balanced again there (pd-top-7, pd-top-10), 64 ps after it
       (pd-top-12); 37 ps after the clock tree and 21 ps after global route
       on pd-top-22, with resistance-aware layers; passed at sign-off on
       pd-top-29: 23.7 ps at SS, 18.0 ps at TT, 14.5 ps at FF, and on
       pd-top-30: 23.8 ps at SS, 18.5 ps at TT, 17.1 ps at FF
   * - C9
     - The drain reads the head at the east end, so 96 to 672 wires from
       the lane regions cross the spine west of lane 7's region, which the
       spine table leaves out.
     - high
     - Global route shows whether the cut overflows.
     - global route congestion at that cut
     - the regions were taken out after pd-top-8's global route overflowed
       by 10,183 edges between lanes 3 and 4 (see the plan, Top floorplan)
   * - C10
     - A slice pin hung on the node directly adds about 290 um of wire to one
       buffer and lands 16 to 21 ps early.
     - low
     - Every slice pin has a chain of at least one buffer.
     - the clock step's slice balance report
     - fixed in the plan
   * - C11
     - The lane's content and area were overstated (about 1,190 flops, not
       1,300, and 630 um\ :sup:`2` at the top's density, not 900).
     - low
     - The plan restated them from the placement.
     - lane counts in the placement log
     - no longer applies, the regions were taken out
   * - C12
     - If the regions keep other cells out, the west end has only 3.7 um
       for the APB block and the scan retiming flops, and the H-tree's
       buffers stand inside lane regions.
     - low
     - The regions were made inclusive, but the global placer still kept
       other cells out of them.
     - placement and global route of pd-top-8
     - found true; the regions were taken out
   * - C13
     - The Timing section's port paths (100 to 180 um, record bits 200 to
       275 um) no longer match the region geometry.
     - low
     - The section is written again from the region geometry.
     - port budget reports
     - fixed in the plan
   * - C14
     - The 20 um cluster bound was not derived: scaling run pd-top-6's 130
       to 170 ps linearly gives 52 to 68 ps at 20 um, against 60 ps.
     - low
     - The clock step and the routed top report the worst clock pin slew
       at TT, and the bound is set from those figures.
     - clock pin slew after the clock step and routing
     - passed at sign-off on pd-top-32 (44.2 ps at TT); earlier: the worst register
       clock pin had 144.9 ps at SS after
       pd-top-11's clock tree, from registers in the north strip; with the
       strip kept free, 58.7 ps after pd-top-12's clock tree and 77.1 ps
       after its global route; 59.6 ps after pd-top-22's clock tree and
       58.8 ps after its global route; TT is measured only by sign-off,
       which read 44.2 ps at TT on pd-top-29 and 45.5 ps on pd-top-30
       (passed), after the eco_clock stage routed again the five clock gate
       nets that its first ECO round had detoured (82.5 ps at TT before, on
       a probe; runs/Top closure, eighth round)
   * - C15
     - Found by the check for C2. When ``rst_n`` falls in the cycle after
       done is set, a ``pclk`` edge can still see done, and ``CYCLES`` is
       then loaded a few ns later from the core's counter, which the reset
       has already cleared. ``CYCLES`` read 0 in 1 of 30 resets, against the
       finished sweep's count.
     - high
     - Only a START clears the core's cycle counter, as the interface
       specification, Sweep, states. ``rst_n`` stops it.
     - ``reset_core`` as for C2
     - passed; fails with the counter cleared by ``rst_n``

The review worked the following cases through the changed plan and found
that they hold: the 40 ns minimum of ``rst_n`` and ``presetn``, alone and
together; every transfer taken internally while the ports are gated, which
reset clears or CLEAR rewrites, apart from C2; the release, at which every
unit and slice first runs at the same edge; the credit loop (7 of 8 credits)
and the 7-cycle gather latency, to which the copies add no stage; the nine
copies' agreement apart from C4; the insertion arithmetic (544 um and 8
stages, 0.59 to 0.70 ns of mean register arrival); the second-level node,
reached at about 330 ps; the balance at TT and FF (slices 6 and 11 ps
early); the data port budgets with the new insertion; the strips left for
the registers that face the slices; the crossbar lane selects (538 to
650 ps); and the remaining spine area with inclusive regions.

The gather head as two registers behind a select (see the plan, Top units)
was reviewed the same way before its RTL was written, and gave cases H1 to
H4. A small cycle model of the FIFO and the credit loop, written for the
review and not kept, ran 500 random ``gat_ready`` patterns with records of
1, 2, 3 and 8 rounds, and gave the same transfer edge for every record as
the single head.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 20 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - With one valid bit for each head register, a drained group loaded
       into a free register raises ``gat_valid``. With ``gat_ready`` high
       in DRAIN the group is popped as a gather transfer, nodes 1 to 7 are
       never sent, and ``COUNT`` + 1 gather transfers take place.
     - high
     - Each register keeps a gather and a drain valid bit, in all nine
       copies. ``gat_valid`` is the select's choice of the gather bits and
       the drain reads its choice of the drain bits.
     - ``workload`` with ``gat_ready`` high through the drain; testbench
       checks that ``gat_valid`` is 0 outside SWEEP and that each sweep
       has exactly ``COUNT`` gather transfers, and none after the drain
       began
     - passed; each check fails on a forced bad transfer
   * - H2
     - With two head registers and 8 credits, at most 6 entries can ever be
       stored, so a seventh entry of 896 bits serves no function and the
       stored count 7 is unreachable.
     - low
     - 6 stored entries, 8 in all, one per credit.
     - an RTL assertion that the stored count stays at or below 6, and in
       ``backpressure`` exactly 16 records accepted beyond those gathered
       with ``gat_ready`` held low, so that 6 entries are stored
     - passed
   * - H3
     - Neither place for the select copies closes both paths by the plan's
       figures: beside the lane's pins ``gat_ready`` keeps the long wire
       (about -90 to -120 ps), and near the spine centre the select tree
       and multiplexer lengthen the gather output path (-27 to -42 ps).
     - high
     - Each copy is placed between the centre group and its lane, so that
       ``gat_ready`` to the copy and the copy through the multiplexer to
       the pins each keep part of the wire, and both paths are read at
       placement and global route before the change is routed.
     - timing of ``gat_ready`` to every copy and of ``gat_data`` and
       ``gat_index`` of lanes 0 and 7 at placement and global route, then
       the sign-off port budgets
     - passed at global route: with the copies two thirds of the way to
       their lanes, ``gat_ready`` to the copies and the selects to
       ``gat_data`` met after repair on pd-top-21's global route (at three
       quarters, -24.3 ps to lane 0's copy on pd-top-20's); the sign-off
       port budgets are read on the routed top
   * - H4
     - The interface specification (every stream output from a register,
       "its head drives ``gat_*``"), the plan's output FIFO text and gather
       latency rows, and the entry count did not describe the change, and a
       stored entry must be loaded only once complete.
     - low
     - The documents were changed with the RTL; the load takes only a
       complete entry (the stored count counts committed entries alone).
     - ``latency`` and ``distance``
     - passed

Reset assertion
===============

Every synchronizer output falls at any point in a clock cycle. Where one
went straight into logic, or into the synchronous reset of registers that
take part in one decision, wire delay could let those registers see the fall
at different edges. Cases A1 to A3 were shown on the RTL of 8cb1f0d by
holding the named registers for one edge, as a late arrival would. The fix
is the same for all of them: each synchronizer output that enters logic is
taken by one flop of its clock (the plan, Top), and the testbench's late
passes hold that flop, the only register that can still see the fall late.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 25 20 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - ``presetn`` during a START, core side. The START take used the
       core's copy of ``presetn`` directly. With the fall reaching the
       count registers' load before the edge and the sweep state after it,
       the core entered SWAP with both counts at 0 and ran a sweep of 0,
       with ``COUNT`` at 1000.
     - high
     - ``apb_alive_q``. ``COUNT`` is cleared at the second ``pclk`` edge,
       after the core has stopped taking the request, which needs ``clk``
       at least three times ``pclk``.
     - ``apb_reset_start`` in ``reset_apb``: ``presetn`` at 11 phases
       around the core's take edge, 6 of them late in
       ``make bench-arrival``; the sweep-control model
     - passed in ``make bench`` and ``make bench-arrival`` on the RTL of
       this revision; fails on the RTL of 8cb1f0d (drain output after 0 of
       1000 scatter beats)
   * - A2
     - ``rst_n`` during a START write, APB side. The START decode and the
       held START's end used the APB copy of ``rst_n`` directly. With the
       fall reaching ``apb_pready``'s register and ``apb_pslverr`` before
       the edge and the request after it, the write was both accepted and
       refused, ``apb_pready`` stayed high on the idle bus, and the next
       read of ``COUNT`` returned 0 with ``apb_pslverr`` 1.
     - high
     - ``core_alive_q``, from which ``STATUS.ready`` and ``STATUS.done``
       are masked and the held START ends.
     - ``core_reset_start`` in ``reset_core``: ``rst_n`` at 9 offsets from
       the decoding edge, 7 of them late; ``core_reset_status``
     - passed in ``make bench`` and ``make bench-arrival`` on the RTL of
       this revision; fails on the RTL of 8cb1f0d (the ``COUNT`` read
       returns 0 with ``apb_pslverr`` 1)
   * - A3
     - ``rst_n`` with a load in flight. The sweep controller took the core
       synchronizer's output while each slice is reset from its own
       distribution flop, so slice 5 could copy a buffer select of 0 and
       write a load into buffer 1, which ``rst_n`` keeps.
     - high
     - ``core_reset_q`` feeds every distribution flop, the sweep
       controller's included, so all reset at one edge. The load port has
       one more register stage, so a load taken internally after
       ``ld_ready`` is gated reaches the slices after their reset.
     - ``core_reset_load`` in ``reset_core``: rst_n 0 to 2 cycles after the
       load at three phases, 3 of them late, a load offered after the
       gating, and two later sweeps that gather node 29
     - passed in ``make bench`` and ``make bench-arrival`` on the RTL of
       this revision; fails on the RTL of 8cb1f0d (node 29 gathers C, not
       A)
   * - A4
     - Found by the late passes of A1 to A3. ``apb_irq`` was the AND of
       ``irq_enable``, the synchronized done and its new mask, and done and
       the mask can switch in opposite directions at one ``pclk`` edge, so
       the pin could show a runt pulse.
     - low
     - ``apb_irq`` is a register, so it follows ``irq_enable`` and
       ``STATUS.done`` one ``pclk`` edge later.
     - the ``apb_irq`` checks of ``apb``, ``reset_core`` and the late passes
     - passed; the checks fail on the unregistered ``apb_irq`` in ``apb``,
       ``reset_core``, ``reset_apb`` and ``reset_both``
