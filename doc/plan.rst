==============
Pingo-GSE plan
==============

Pingo-GSE is the mesh gather-scatter walker of a finite-element acoustics
accelerator. It takes element records from the connectivity channel, reads
each element's eight node values from eight node slices and hands them to the
element kernel array in lane order. The kernel array's results come back on
the scatter stream and are added into per-node FP32 accumulators. Between
sweeps a load stream fills the idle gather buffer and a drain stream empties
the accumulators. The peak rate is one element gathered and one scattered per
cycle at 1.0 GHz.

The block is closed on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as a top
level with eight copies of one hardened partition, about 200,000 placed cells
and 64 SRAMs in all. What the ports and registers do is specified in the
interface specification. This document gives the structure, the floorplan,
the clocking and the verification plan.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - name
   * - top level, module and sign-off name
     - ``pingo_gse``
   * - hardened partition, eight instances
     - ``pingo_slice``, instances ``u_slice_0`` to ``u_slice_7``
   * - core clock, 1.0 GHz
     - ``clk``
   * - APB clock, 100 MHz, asynchronous to ``clk``
     - ``pclk``
   * - resets, active low
     - ``rst_n`` (core), ``presetn`` (APB)
   * - modes
     - ``func``, ``shift`` (scan shift at 100 MHz on both clocks)
   * - test ports
     - ``scan_en``, ``test_mode``, ``scan_in[37:0]``, ``scan_out[37:0]``
   * - scatter queue depth, parameter of ``pingo_slice``
     - ``SCATTER_QUEUE_DEPTH``, 8 (2 to 8 accepted)

These names are used by the locked sign-off limits and do not change. Node
index bits 2:0 select the slice and bits 10:3 the local address, and local
address bit 7 selects one of two accumulator banks of 128 nodes.

Operation
=========

A sweep is one pass over the mesh. The host loads node data into the idle
gather buffer, writes the element count and then START over APB. START swaps
the gather buffers in every slice, copies the count into the core and opens
the record and scatter streams. The scheduler issues records to the slices,
the return crossbar puts the values in lane order on the gather output, and
the scatter beats that come back are added into the accumulators. When the
counted elements have been gathered and their results written, the drain
reads, sends and clears all 2,048 accumulators, and STATUS shows done. After
``rst_n`` the accumulators are cleared before any sweep, because SRAM
contents are random at power-up. The phases, the outcome of every request and
the FP32 rules are in the interface specification.

Units and pipeline
==================

Top
---

The top's own logic synthesizes to 37,153 to 38,032 cells, of which the
output FIFO takes about 13,600, the scatter port and broadcast 8,800, the
window and scheduler 6,500 and the return crossbar 5,800. The planned size
is corrected to this count from the first estimate of 18,000. The locked
sign-off figure is 36,000 cells, and synthesis is held to 1.5 times that
(54,000 cells), which the top meets. Placement adds port buffers and
repeaters, and the placed count is recorded from each layout run. The FIFO
is sized by the credit loop. A conflict-free record holds its credit from
its issue edge to its gather transfer six edges later, and the credit can be
taken again only at the edge after that, so each credit serves one record
every 7 cycles and one record per cycle needs 7 credits. The FIFO has 8
entries, which leaves one spare. The top holds:

* The record window and scheduler. The window holds 8 records. Each cycle the
  scheduler issues the oldest record of the current color, in rounds when it
  has a bank conflict, and the current color follows the oldest record's
  color when no record of the current color is left. Each record has its own
  pass counter, and the oldest record, once passed over 8 times, issues next
  (the interface specification, Gather). Elements of one color share no
  node, so a run of one color gives the scatter side no read-modify-write
  hazard.
* Gather issue, a register that broadcasts ``gi_valid``, ``gi_lanes`` and
  ``gi_index`` to all slices.
* The return crossbar. It registers each slice's 96 return bits (clocked only
  when ``ret_valid`` is 1), selects for lane *p* the slice named by that
  lane's index (8:1 of 96 bits) and writes the lanes of each round into the
  output FIFO.
* The output FIFO, 8 entries of 896 bits (values, index list, color and tag):
  two head registers, A and B, and 6 stored entries. Each lane and the label
  of an entry is behind its own clock gate, and the head registers load
  through enable multiplexers, so that their load enables have no gate setup
  to meet (review C7). A select register
  shows A or B on ``gat_*`` through a 2:1 multiplexer, and the drain reads the
  same shown register. A free head register is loaded at the next edge from
  the oldest complete stored entry, or, when no entry is stored, from a
  single-round record as it arrives; when both are free, the shown one is
  loaded first, so a record that reaches an empty FIFO is shown at the next
  edge. The lanes of each round of a multi-round record are written straight
  into the tail entry, which is complete after the last round and reaches a
  head register one cycle later. A pop (a gather transfer or the drain's pop)
  clears the shown register's valid bit and turns the select at that edge,
  and the register freed then is loaded at the next edge while the other is
  shown, so the port still delivers one record a cycle. The scheduler and the
  drain sequencer issue against 8 credits, one per register or entry (the
  interface specification, Gather), so every round in flight has an entry and
  the slices never stall. The FIFO's control state (write and read slots,
  stored count, the select and each head register's gather and drain valid
  bits) is kept in nine copies, one for each lane and one for the label, with
  the same reset and next state. Each copy forms its lane's load enables from
  registered state and the return path's registers alone, and drives its
  lane's 107 multiplexer selects, so ``gat_ready`` and the drain's pop reach
  only the select and valid bits of the nine copies and the credit counter,
  never a head data register. The select and valid bits are formed for a pop
  and for none, so that the pin drives only their final select, and the
  drain's output register is built the same way around ``drn_ready``. The
  label's copy gives ``gat_valid`` (its select over the two gather valid
  bits), the head's tag and color and the pop that returns a credit. The
  copies are kept apart in synthesis, and immediate assertions beside them
  check in every bench run that they agree and that no more than 6 entries
  are stored, as do those of the ``sca_ready`` copies.
* The scatter port register, a skid register of 856 bits and a broadcast
  register that holds each beat until all eight slices have taken it, with
  one ``sc_valid`` per slice. The port register loads at every edge at which
  the ``sca_ready`` register is 1, never on the ``sca_valid`` pin, and its
  valid bit takes ``sca_valid`` at that edge. While ``sca_ready`` is 0 the
  valid bit is cleared at the edge at which its beat moves on. When the
  broadcast register is free it takes the skid register's beat ahead of the
  port register's, and the port register's beat then moves to the skid
  register. When it is not free, the port register's beat moves to an empty
  skid register or waits. ``sca_ready`` is 1 only while the skid register is
  empty, so a beat in the port register always has a place to go when it is
  overwritten, ``sca_ready`` can be a register, and the top still takes one
  beat per cycle (the interface specification, Scatter). The ``sca_ready``
  register has a copy for each lane, with the same reset and next state,
  which loads that lane's 107 port register bits, so that no single
  register loads all 856 across the die. Each lane also keeps a copy of the
  eight slice valid bits and forms its own broadcast handshake from the
  slices' ``sc_ready`` pins, and the lane's ``sca_ready`` copy is formed
  from that handshake too, so that the handshake crosses the spine once,
  from a slice to the lane, in its cycle.
* The load port register, a stage register and the load broadcast register
  (see the reset bullets below for the stage).
* The drain sequencer, which issues reads of local addresses 0 to 255
  through the return path, and the serializer, which sends one node per
  cycle. The drain's pop moves the whole shown head (768 bits) into a drain
  buffer, and the serializer reads the buffer's lowest node while the buffer
  shifts down by one node at each take, so that no path runs from a lane's
  select through its head multiplexers across the spine to the drain's
  registers, and no select reaches the buffer's bits. The next head moves
  in at the edge that takes the buffer's eighth node, so the drain keeps one
  node a cycle; its first node leaves one cycle later than without the
  buffer.
* The sweep controller (CLEAR, IDLE, SWAP, SWEEP, DRAIN, timed as in the
  interface specification, Sweep) and the ``CYCLES`` counter.
* The APB register file in the ``pclk`` domain and the crossings. START
  crosses by a four-phase request and acknowledge with two-flop
  synchronizers, and ``COUNT`` is held stable while the request is high
  because the START write holds the bus. The status levels cross through
  two-flop synchronizers without reset, and ``CYCLES`` is captured when the
  synchronized done rises. The core takes a request level only once, and
  ignores a request that is still high when either side leaves reset until it
  has seen the request low.
* Reset synchronizers (asynchronous assertion, two-stage release) for each
  reset in each domain. A synchronizer's output falls at any point in a
  cycle, so wherever one enters logic a single flop of its clock takes it
  first, and every register behind that flop sees the fall at the same
  edge. The flop has most of a cycle to settle before its loads sample it.
  There are four: the core reset, the APB reset, ``rst_n`` in the APB
  domain and ``presetn`` in the core domain.
* One register stage that carries the core reset from its flop to its
  loads. The stage has one flop for each slice, for each lane of the output
  FIFO and of the scatter port, for each slice input of the return
  crossbar, and for the scheduler, the drain, the return control, the FIFO's
  credit counter, the FIFO label, the scatter control, the load port and the
  sweep controller, 40 flops in all, each placed by its loads and kept apart
  in synthesis. The control registers of the top and of the slices are
  therefore all reset at the third ``clk`` edge after ``rst_n`` falls (the
  fourth when it falls just before the first), and leave reset two edges
  after the synchronizer releases. The ready and valid ports are gated by
  two more synchronizers of ``rst_n`` beside their pins, one at the centre
  group and one at the east end, so they still fall as soon as ``rst_n``
  falls, after their gate and wire delay. Each releases within an edge of
  the core's, before any unit leaves reset, so every ready register is still
  0. A transfer that a unit takes internally after the ports are gated is
  cleared by the reset. The load port has three register stages before the
  slices, one more than its data path needs, so that a load taken that way
  reaches a slice only after the slice's reset and is never written.
* The APB block takes ``STATUS.ready`` and ``STATUS.done`` as 0 while its
  copy of ``rst_n`` is asserted, so that a done that the sweep controller
  sets in the cycles before its reset never reaches ``STATUS``, ``CYCLES``
  or ``apb_irq``.

Slice
-----

The slice synthesizes to 13,314 cells at the chosen scatter queue depth of 8,
against a first estimate of 23,000. Every slice input is registered once
inside the slice before use, except the clock, the scan ports, ``slice_id``
and ``rst_n``, which is used directly as a synchronous reset. Every output
comes from a flop, with at most one gate level after it for ``sc_ready`` and
``idle``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - port
     - dir
     - width
     - notes
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous, from the top's distribution register
   * - ``slice_id``
     - in
     - 3
     - tied at the top, ``u_slice_s`` gets *s*
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``scan_out`` is tied to 0 in RTL and connected by scan insertion
   * - ``bank_sel``
     - in
     - 1
     - active gather bank
   * - ``gi_valid``, ``gi_lanes``, ``gi_index``
     - in
     - 1, 8, 88
     - gather round, its lanes (at most one per slice) and the record's index
       list
   * - ``dr_valid``, ``dr_addr``
     - in
     - 1, 8
     - drain read of one local address
   * - ``ret_valid``, ``ret_data``
     - out
     - 1, 96
     - gather or drain result, ``{z, y, x}``, 0 when the slice has no lane in
       the round
   * - ``sc_valid``, ``sc_ready``
     - in, out
     - 1
     - per-slice handshake of the broadcast beat
   * - ``sc_index``, ``sc_data``
     - in
     - 88, 768
     - broadcast beat
   * - ``ld_valid``, ``ld_index``, ``ld_data``
     - in
     - 1, 11, 128
     - broadcast load
   * - ``idle``
     - out
     - 1
     - registered, no clear, beat, queue entry or pipeline write left (see
       below)

The slice holds:

* The gather path. In the cycle after the input register it serves lane *p*
  if ``gi_lanes[p]`` is set and ``gi_index[11p+2:11p]`` equals
  ``slice_id``, and reads local address ``gi_index[11p+10:11p+3]`` from both
  macros of the active bank. The boundary mask is applied and the result goes
  to ``ret_data``. ``ret_valid`` is 1 for every issued round. A drain read
  takes the same path and timing from the accumulators. The edge that loads
  the drained value into the ``ret`` register also loads W with +0 for that
  address, and the RAM takes the write one edge later.
* Two beat registers of 856 bits, each behind its own clock gate. A beat is
  taken into the free one when ``sc_valid`` and ``sc_ready`` are both 1.
  ``sc_ready`` is 1 while either register is free and the clear has ended,
  one gate over the slice's own flops, so the slice can take one beat per
  cycle although it learns how many of its lanes a beat holds only in the
  cycle after taking it. A lane mover moves the own lanes of the older beat
  into the scatter queue, one per cycle in ascending lane order, and then
  those of the younger. A beat with no lane for the slice is released in the
  cycle after it is taken.
* The scatter queue, ``SCATTER_QUEUE_DEPTH`` entries of an 8-bit local
  address and 96 bits, kept in age order. Each cycle it issues its oldest
  entry whose node is not in stages I, M or F. Entries of one node share that
  test, so the oldest entry that passes it has no older entry of its own node,
  and the order of updates to one node is kept without comparing entries with
  each other. An update can pass one that waits for a different node. A lane
  may enter at an edge at which an entry issues, even when the queue was full
  before it. Records arrive in mesh order, where neighbouring elements share
  four nodes, and an in-order queue would hold the rate near 2/(A + 1) for an
  adder depth A.
* The read-modify-write pipeline below, with three ``fp32_add`` units whose
  three register stages are S2, S3 and O. The adder has no reset and no
  enable, because the pipeline never stalls and valid bits run beside it, and
  its bit-exact reference is the ``fp32_add`` function of the reference
  model. The 4:1 forwarding select ahead of F compares the 8-bit local address
  against O, W and L, so the loop from O back to F is one cycle of an 8-bit
  compare, a 4:1 select of 96 bits and the wire to F.
* The accumulator clear, which after reset writes +0 through W to all 128
  addresses of both banks in parallel (128 cycles).
* The load write. A load and ``bank_sel`` pass the same input register. At
  the next edge the slice that ``ld_index[2:0]`` names writes the whole
  128-bit word at local address ``ld_index[10:3]`` of the bank opposite the
  ``bank_sel`` value registered with the load.

``idle`` is a register. It is 1 after an edge exactly when, after that edge,
the clear is over, no beat is held, the queue is empty, none of the stages I,
M, F, S2, S3, O and W holds an update, a clear write or a drain write, and
the drain read stage holds no read. L never holds it low, and neither does a
drain read that is still in the slice's input register. For an update issued
at edge *t*, ``idle`` is therefore 0 after edges *t* to *t* + 6, while the
update is in I to W, and can rise at *t* + 7, the edge at which the RAM takes
the write from W. The top ends a sweep, and stops the ``CYCLES`` counter, on
this level.

The queue depth is 8. The depth is set from the first synthesis to the
accepted value (2 to 8) that comes nearest the planned slice size. The first
synthesis gave 11,272 cells per slice at depth 4 and 13,314 at depth 8, both
well below the estimate of 23,000, so depth 8 was chosen. It buys no rate on
the benchmark. With the two beat registers and the entry reuse that the slice
has, the rate model gives 0.976 elements per cycle at depth 4 and 0.976 at
depth 8, while depth 8 costs about 2,000 cells per slice. At depth 4 with a
single beat register and no entry reuse at the issue edge it gives 0.917. The
larger queue leaves room to reorder meshes whose updates of one node come
closer together than the benchmark's.

Gather latency
--------------

The table follows a record without bank conflict through an empty window
with ``gat_ready`` high. Edge 1 accepts the record and edge 8 completes its
gather transfer, so the latency is 7 cycles against the specification's
bound of 8.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - edge
     - register loaded
     - work in the cycle before the edge
   * - 1
     - record window
     - record from the north pins (500 ps budget) down to the spine
   * - 2
     - issue register
     - scheduler pick (color, aging, credit, lanes of the first round)
   * - 3
     - slice input register
     - broadcast across the spine into the slice
   * - 4
     - SRAM address sampled
     - lane select, ``slice_id`` compare, address to both macros of the
       active bank
   * - 5
     - slice return register
     - SRAM read (218 ps), bank select, boundary mask
   * - 6
     - crossbar input register
     - return from the slice across the spine
   * - 7
     - head register
     - 8:1 lane select of 96 bits, into the shown head register when the FIFO
       is empty
   * - 8
     - gather transfer
     - head register through the lane's 2:1 select to the north pins (450 ps
       budget)

The spare cycle of the bound is kept, and any bank mux or retiming must fit
inside the table as it stands. The rebank adds no read mux beyond the bank
select (see Memories), and the north strip holds no pipeline register.

Scatter pipeline
----------------

The table follows one update from the edge *s* that accepts its beat on the
scatter port, assuming the slice's queue issues it at once. *t* = *s* + 4 is
its issue edge, and the adder depth, counted from the RAM read edge to the
sum in O, is A = 4.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - edge
     - register
     - work
   * - *s*
     - port register
     - beat from the north pins (450 ps budget)
   * - *s* + 1
     - broadcast register
     - ``sc_valid`` to every slice, the skid register stays empty
   * - *s* + 2
     - slice beat register
     - whole beat, 856 bits
   * - *s* + 3
     - scatter queue
     - the slice's lowest lane written, later lanes one per cycle
   * - *t* = *s* + 4
     - I (issue)
     - queue entry selected
   * - *t* + 1
     - M
     - accumulator RAM read address sampled, bank from address bit 7
   * - *t* + 2
     - F
     - RAM data, 2:1 bank select and 4:1 forwarding select give the old
       value, adder inputs registered
   * - *t* + 3
     - S2
     - adder stage
   * - *t* + 4
     - S3
     - adder stage
   * - *t* + 5
     - O
     - adder output
   * - *t* + 6
     - W
     - write register, drives the RAM write port
   * - *t* + 7 = *s* + 11
     - L
     - RAM write sampled, L holds the address and sum written at this edge

A later update of the same node is held in the queue while the earlier one is
in I, M or F, and takes its old value from O, W, L or the RAM by distance
(the interface specification, Scatter).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 10 42

   * - macro
     - size (um)
     - per slice
     - total
     - use
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 4
     - 32
     - gather buffers, single-port
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 4
     - 32
     - accumulators, two-port with write mask

Each gather bank is 256 nodes of 128 bits, built from two ``fakeram_256x64``
side by side (bits 63:0 hold ``{y, x}`` and bits 127:64 ``{boundary, z}``).
The rebank is a width split, so a gather read needs no mux beyond the 2:1
bank select, and a load writes both halves at once. ``bank_sel`` names the
active bank, which gathers read, and loads write the other.

Each accumulator bank (local address bit 7) has one ``fakeregfile_128x64``
for ``{y, x}`` and one for z in its low 32 bits. A write mask bit of 1 writes
its bit. Every accumulator write uses the full mask, and the z macros are
written with zeros in their high 32 bits, so every word is defined after the
clear. The single-port 256x128 of the earlier release is withdrawn and
appears in no netlist.

Every macro sits behind a wrapper (``gather_ram`` and ``accum_ram``), as do
the clock gates (``clock_gate``) and synchronizers (``sync_2ff`` and
``reset_sync``). The team's behavioural models have the kit's pin names and
start with X contents. The ``fakeram_256x64`` model returns the old data on a
read of the address it writes and holds its output while ``ce_in`` is low. The
``fakeregfile_128x64`` model applies the write mask and returns X for a read
of an address written at the same edge.

The macro views give a clock-to-output of 218 ps and 50 ps setup and hold on
every input. They are typical views only, with no GDS, so every timing, power
and IR figure that rests on them is an estimate.

Floorplan
=========

Slice floorplan
---------------

All slice signal pins are on the north edge, 1,218 of them on M5, every
second track within a group (44% of the 2,793 tracks between 1 um end
margins). They run west to east in the order in which the top's spine buses
pass them: lanes 0 to 3, the load broadcast, the clock, reset, slice number
and scan pins, the issue and drain controls, the return word and lanes 4 to
7. ``clk`` is then at the middle of the edge (x = 67.98 um). The top's slice
pin step writes the pin places as DEF for the slice outline, and the slice
floorplan reads that DEF and stops if it was written for another outline.

The eight macros stand in one row along the south edge, in facing pairs
whose pin edges (west in R0, east in MY) share an 8 um channel for pin escape
and the SRAM input buffers. A soft blockage keeps other cells out of each
channel during global placement. From west to east the pairs are gather bank
0, accumulator bank 0, accumulator bank 1 and gather bank 1, so the
accumulators sit under the scatter pipeline and each gather bank is one pair.
A gather pair puts about 267 nets into its channel, which has 389 vertical
tracks on M3 and M5. The macro row is

  4 x 16.72 + 4 x 8.36 + 4 x 8 = 132.32 um

wide. With a 0.54 um core margin at each side for the end caps it sets the
outline width of 136.08 um (2,520 placement sites), and the 2.68 um left in
the core is shared between the pairs (0.864 um each, in whole sites).

At the specification's starting utilization of 54%, the core holds the
macros (3,933 um\ :sup:`2`) and the cells with their scan flops. The
synthesis of this revision has 13,438 cells, which take 2,449
um\ :sup:`2` once its 4,001 flops are replaced by scan flops. With the
135.00 um core width and a 1.08 um core margin at the south and north edges,
the height is

  (3,933 + 2,449) / (0.54 x 135.00) + 2 x 1.08 = 89.70 um.

The flow does not compute the outline height. It is set to 90.18 um (334
rows of 0.27 um) in the shared grid settings, because the slice pin DEF and
the top floorplan are built on it. The slice floorplan reports the 54%
height beside it, and the floorplan of this revision's synthesis has a
starting utilization of 53.7% in a 135.00 x 88.02 um core. The floorplan
check holds it within one point of 54%. A synthesis that moves it further
needs a new height in the grid settings and a new top floorplan.

The gather banks (42 um high) reach 43.10 um and the accumulators (33.6 um)
34.70 um, so the logic holds the band of about 45 um above the macro row,
next to the pins, and the space over the accumulators.

Top floorplan
-------------

The die is 561.60 x 260.82 um (146,477 um\ :sup:`2`), a rectangle of 2.15:1
with its long side north. The slices stand in two rows of four and the top's
logic in a central spine. From north to south:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - band
     - height (um)
     - contents
   * - north strip
     - 10.26
     - one buffer for each north port in the four rows under the edge, no
       other logic
   * - upper slice row
     - 90.18
     - four slices mirrored (MX), pin edge facing south
   * - spine
     - 70.20
     - all of the top's logic and the horizontal buses
   * - lower slice row
     - 90.18
     - four slices (R0) on the south edge, pin edge facing north

Every slice stands on a multiple of the 10.8 um M7 strap pitch (see Power
grid and IR drop) with at least 2 um to the next, so the slice pitch is

  ceil((136.08 + 2) / 10.8) x 10.8 = 13 x 10.8 = 140.40 um

and the die is four pitches, 561.60 um, wide. The plain channel between the
slices of a row is 140.40 - 136.08 = 4.32 um, inside the specification's
12 um limit, and the same 4.32 um is left at the east edge. The slices stand
at x = 0, 140.40, 280.80 and 421.20 um in both rows, which are also whole
numbers of placement sites (0.054 um) and M5 tracks (0.048 um). The
floorplan rounds the lower edges of the spine and of the north strip up to
whole rows of 0.27 um, which changes nothing at this outline, so the die is

  90.18 + 70.20 + 90.18 + 10.26 = 260.82 um

high, with the spine from 90.18 to 160.38 um and the upper slice row from
160.38 to 250.56 um. The top's cells of this revision's synthesis, scan
flops included, take 7,370 um\ :sup:`2`, about 19% of the spine.

The north pins put the record stream and the shared handshakes at the
centre, beside the scheduler and record window, and the load and drain
streams at the east end, beside the drain serializer. Lane *p*'s crossbar,
FIFO bits and scatter port registers would belong under lane *p*'s pins,
but the placer draws them towards the spine centre (see the run records Top
second placement and Top fourth route). Regions that held each lane's
registers under its pins were tried (run pd-top-8, in the run record Top
closure, first round). The global placer keeps other cells out of a region,
so every cell outside the lanes was packed into the 47 um between lanes 3
and 4 and the strips, and the global route overflowed by 10,183 edges, 79%
of them at x = 200 to 300 um. Placement therefore sets no region. The
crossbar sends each slice's 96 bits to every lane, so lanes that are spread
along the die also need every slice's return bus along the whole spine.
The core reset
synchronizer is fixed at the middle of the spine, because its output gates
the ready and valid ports along the whole north edge.

The spine height follows from the buses that span the die horizontally.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - bus
     - wires
     - bits
   * - scatter broadcast
     - 856
     - ``sc_index``, ``sc_data``
   * - return, eight slices
     - 776
     - 8 x 97 (``ret_valid``, ``ret_data``)
   * - gather issue
     - 97
     - ``gi_valid``, ``gi_lanes``, ``gi_index``
   * - load broadcast
     - 140
     - ``ld_valid``, ``ld_index``, ``ld_data``
   * - drain read
     - 9
     - ``dr_valid``, ``dr_addr``
   * - total
     - 1,878
     -

The horizontal layers give 25.9 tracks per um on M2 (seven per 0.27 um
row), 20.8 on M4 (0.048 um pitch) and 15.6 on M6 (0.064 um pitch). M2 is the
pin-access layer of the spine's own cells, which are spread along the band,
so the buses are planned on M4 and M6. At 70% of those two layers they need

  1,878 / (0.7 x (20.8 + 15.6)) = 73.6 um,

and the 70.2 um spine puts them at 73%, inside the 75% of each layer that
the top's global route uses (a layer adjustment of 0.25), with M2 left to the
cells. Global route of the top confirms or corrects this figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - edge
     - pins
     - contents
   * - north
     - 2,136
     - records 130, gather 898, scatter 858, load 141, drain 109, on M7,
       every third track within a group (28% of the 7,536 tracks clear of
       the power straps)
   * - west
     - 164
     - clocks and resets 4, ``scan_en`` and ``test_mode`` 2, scan 76, APB 82,
       on M6 along the spine, every fifth track
   * - south, east
     - 0
     -

The north pins run west to east in groups: lanes 0 to 3, the centre group,
lanes 4 to 7, the load stream and the drain stream, with equal gaps between
the groups and at both ends. Lane *p*'s group holds its 96 bits of
``gat_data``, its ``gat_index`` and ``sca_index`` fields and its 96 bits of
``sca_data`` (214 pins). The centre group holds the record stream, the
gather color, tag and handshake and the scatter handshake (174 pins). The
drain group holds ``drn_index``, ``drn_data``, ``drn_valid`` and
``drn_ready`` (109 pins): ``drn_ready`` reaches only the drain's output
stage, which reads the drain buffer, and stands beside it. The floorplan writes this order, with each pin's position, to
``north_pins.csv`` for the kernel array owner. The pins run straight down on
M7 over the upper slices into the spine. The top owns M7 over the
partitions. The west pins run from south to north as scan and test, clocks
and resets, and APB, with ``clk`` near the middle of the spine.

Power grid and IR drop
======================

The slice has M1 and M2 rails, M5 straps and M6 straps, which are its power
pins. The M5 straps stand in VDD and VSS pairs every 2.7 um over the cells
and every 1.08 um over the macros, whose power pins are M4 stripes, because
a two-port macro draws its current from under 9 um of width. The M6 straps
are 0.544 um wide and run across the whole slice. A single M6 strap can be
no wider than 0.64 um, so each supply has a pair of straps 1.35 um apart.
The pairs repeat every 5.4 um, centred at y = 1.35 + 5.4 *n* um for VDD and
4.05 + 5.4 *n* um for VSS.

The top has M1 and M2 rails in the spine and the port buffer rows, vertical
M7 straps across the whole die and an M8 and M9 mesh. The M7 straps are
0.544 um wide with one pitch, 10.8 um, which the slice floorplan shares. In
die coordinates the VDD straps stand at x = 2.7 + 10.8 *n* um and the VSS
straps at x = 8.1 + 10.8 *n* um. Every slice origin is a multiple of the
pitch, so every slice sees the straps at the same x in its own coordinates
(MX keeps x). Each VDD strap of a slice's M6 is crossed by 13 VDD straps on
M7 and each VSS strap by 12 VSS straps, and V6 vias join them at every
crossing. No point of an M6 strap is more than 5.4 um from a crossing of its
own rail, or 9.2 um at the slice's east end.

In the spine and the north strip the rails reach the M7 straps as in the
kit's own grid: through M5 straps 0.12 um wide every 11.88 um and M6 straps
0.288 um wide every 12.0 um, with V2 to V4 stacks only where a rail meets an
M5 strap. A stack from M2 to M7 at every crossing of a rail and an M7 strap
held 41% of the detailed router's violations (run pd-top-4). The V6 arrays
between M6 and M7 have their cuts 78 nm apart, because the default array
leaves 34 nm between cuts against the rule's 45 nm.

The M8 and M9 straps are 1.6 um wide, VDD and VSS alternating, and each
rail repeats every 5.556 um, a ninth of the bump pitch, so that a strap of
the right rail lies under the centre of every bump. The IR sources of the
top are a modelled bump array in which each rail's bumps are 50 um apart in
both directions, VSS staggered by 25 um from VDD in both, each a 16 um pad on
M9. The VDD bump rows stand at y = 10, 60, 110, 160 and 210 um and the VSS
rows at 35, 85, 135, 185 and 235 um, so each slice row has two rows of each
rail over it or on its edge, and the die holds 55 bumps of each rail.

The static drop budget is 3% per rail, 18.9 mV at 0.63 V. It is shared as
2.5% (15.75 mV) at the top and 0.5% (3.15 mV) inside the slice, because the
drops add. The IR power counts 3 mW per ``fakeram_256x64`` and 4 mW per
``fakeregfile_128x64``, so the macros alone put 28 mW on each slice, 2.3
W/mm\ :sup:`2` over the slice and about 5 W/mm\ :sup:`2` over its macro row.
The top's drop grows with that density across the bump mesh, so the top
takes the larger share and its mesh is sized for 3 W/mm\ :sup:`2` over the
slice rows. Inside the slice the current flows only from the M6 pins to the
cells and macros, a short path.

The slice's IR run feeds its M6 power pins only at the points where the
top's M7 straps cross them (429 for VDD and 384 for VSS, which the slice's
power step writes), so the drop along M6 between two straps is counted in the
slice's 0.5%. Feeding the whole length of the pins would hide it.

Clocking
========

``clk`` enters on the west edge at the middle of the spine. The top's clock
step first splits every clock gate. Each gate becomes an ``ICGx5`` and is
cloned once for every cluster of at most 12 of its registers within 20 um,
found by halving the registers along the longer side of their box, and each
copy stands at its cluster and drives it alone. Clusters of 16 registers
over 50 um gave clock pin slews of 130 to 170 ps at TT on the routed top of
run pd-top-6, where the sign-off limit is 60 ps, because the leaf wire on
M2 to M4 dominates. Without the split, a gate whose
registers spread over up to 340 um of the spine gets a deep tree of its own
(up to 300 ps) that is balanced only coarsely and clocks the gate far ahead
of the launch of its enable. The register trees of ``clk`` and ``pclk`` are
then built with the slice clock pins held off the net.

The top's registers and the slices are clocked from an H-tree along the
middle row of the spine. From the ``clk`` pin a line of buffers reaches the
middle of the die, and the tree then splits four times into 16 taps, each at
the middle of a column 35 um wide, with a ``BUFx16f`` at most 100 um from
the one before it. Every tap has the same buffers and wire lengths behind
it. Each register and clock gate on ``clk`` hangs from the tap of its
column, and the tree builder makes a tree of its own from each tap, with
leaf clusters of at most 12 sinks within 20 um for the clock slew limit. A
column's gated and ungated trees are then brought within a buffer's delay
of each other by buffers ahead of the earlier one.

The insertion delay follows from the die. The pin is on the west edge, so
every tap is 280.8 um (to the middle) plus 140.4, 70.2, 35.1 and 17.55 um
of wire from it, 544 um in all, which takes 3, 2, 1, 1 and 1 buffer stages.
At about 55 ps a stage at SS that is 440 ps to a tap, and the column tree
and clock gates add about 150 ps, so the planned mean register arrival of
the top is 0.60 ns at SS, and a slice's pin is due 234 ps earlier. Run
pd-top-6 had 12 stages of ``BUFx12`` at most 70 um apart, 0.80 ns to a tap
after routing, and five to eight delay buffers at each tap for the slices,
for 0.73 ns of mean register arrival at the clock tree step and 1.0 to
1.16 ns after routing. With 5% OCV on each side of a port path, which gets
no reconvergence credit, every 100 ps of insertion costs a port path about
10 ps. The clock step, global route and the routed top report the mean and
latest register arrival at SS.

Each slice's clock pin, at the middle of its pin edge, is driven from the
node of the second level nearest to it (x = 70.2, 210.6, 351.0 and 491.4 um)
by a chain of at least one buffer on the spine row next to the pin. A slice's registers are clocked later than its pin by the
slice's insertion delay, which is the latest clock tree path of its ``clk``
pin in its SS Liberty view. The earliest path is not used, because it
belongs to the SRAM clocks, which lead the registers on purpose. The pin is
therefore due at the mean register arrival of the top less the insertion
delay. Every tap gets one buffer ahead of its column tree, and more if the
latest slice is late on a chain of one buffer, and each slice's chain is
then
lengthened or shortened by the measured delay per buffer until every slice
is within 15 ps of the top's mean register arrival.

The tree is balanced on estimated wires, and the global route lengthens
those in the crowded middle of the spine most (the taps 74 to 96 ps apart
and the north port registers over 107 to 162 ps on this round's global
routes). After the global route the taps' chains are therefore lengthened
to the latest tap's arrival on the routed wires, then every tree below a
tap to the latest tree's mean register arrival, and the slices' chains to
the new mean register arrival, all by whole buffers. Clock nets are routed
on M5 to M7. Flat timing across both levels checks the final balance.

Inside the slice, the SRAM clock pins are clocked 100 ps ahead of the mean
register arrival at SS, within 30 ps. Without that offset the 50 ps input
hold of the macros would need several delay buffers at each of the 872 macro
input pins of a slice. The slice's clock step holds the SRAM clock pins off
the net while the register tree is built. It then gives each macro pair one
buffer at the top of its channel, connects the buffer to the tree net whose
SS arrival gives the offset, and measures and reconnects until the offset
lands within 30 ps. The slice's hold timing checks the result.

Clock gates are the ASAP7 ICG behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. They are used only where they save power (the
label and lanes of the output FIFO entries, the crossbar input registers and
the scatter skid and broadcast registers at the top, and the two beat
registers in the slice), never on port registers, and their enables are
forced on while their domain is in reset so that gated registers are reset
too.

The only crossings are between ``clk`` and ``pclk``: the START request and
acknowledge, the status levels, the ``COUNT`` and ``CYCLES`` buses and the
two reset inputs. Each crossing path has a ``set_max_delay`` of 1.0 ns,
because every one ends in a synchronizer or is a bus held stable while a
synchronized qualifier is sampled. No other timing exception is planned.

Timing, Vt and reset
====================

Setup is checked at SS with 5% OCV, and hold at SS and FF. The setup
uncertainty is 30 ps and the hold uncertainty 8 ps. LVT is the primary
threshold, RVT may be used, and SLVT stays at or below 28% of cells.

Every port register sits in the spine. A north port runs 100 to 180 um on
M7 from its pin, across the north strip and the upper slice row, into the
spine, and further along the spine where the placer draws its register
towards the centre. The record stream and the shared handshakes come in at
the centre group beside the record window. The longest port path is
``gat_ready``, from its pin in the centre group to the select and valid
bits of the output FIFO's control copies, and from each lane's select
through its 107 multiplexers to the lane's gather pins. Lanes 0 and 7 stand
220 to 280 um from the centre group, which is about 120 to 210 ps at 55 to
75 ps per 100 um of buffered wire on M4, M6 and M7 (SS, LVT), so each copy
stands between the centre group and its lane, where both paths keep about
half of that wire. What the
budget leaves of the cycle after the setup uncertainty is 470 ps for the
records, 520 ps for ``gat_ready`` and the scatter and gather data, and
570 ps for load and drain. Whether these paths close with the port buffers,
the fanout of ``gat_ready`` and the register setup is decided by the
layout's timing report. The APB ports have 4.5 ns of the 10 ns ``pclk``
period, and in ``shift`` every timed port has half the period.

The top times each slice through its Liberty view, which ``write_timing_model``
writes with one scalar setup and hold check for each input, at the input slew
of its session and without the derates. Both would make the view optimistic
against flat timing: on trial D a pin driven at 249 ps read +54.9 ps in the
top's sign-off and -9.3 ps flat, and the setup check on that pin is
-99.6 ps at an ideal slew and -48.4 ps at 250 ps. The view is therefore
joined from two models of each corner. Its setup checks come from one written
at 250 ps on every data input, the top's own slew limit, and its hold checks
from one written at 0 ps, with ``clk`` at 25 ps (the top's slice clock
buffers drive it at about 23 ps at SS). Each check then moves by 5% of the
slice's paths behind it, which is bounded by the latest register insertion
*L* and the check *S* itself, 0.05 (2 *L* + *S*) for setup and
0.05 (2 *L* - *H*) for hold (up to 37.2 and 22.6 ps at SS, *L* = 261.6 ps).
Every data input carries a ``max_transition`` of 250 ps, the slew that the
view was written at. The setup checks are pessimistic for a pin that the top
drives faster, by about 20 ps at 100 ps of slew. A limit of 150 ps made the
top's placement insert 4,219 buffers at the slice pins and add 30% of wire,
and the global route then overflowed (pd-top-27).

Control flops (valid bits, states, counters, pointers, handshake levels and
configuration) have a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Only the reset synchronizers' own flops are
asynchronous-assert. Wide datapath registers that are always qualified by a
valid bit have no reset, and no output depends on them unless qualified.
Every ready and valid output, ``apb_pready`` and ``apb_irq`` is gated by the
synchronized reset of its domain, which falls as soon as the reset input
falls.

Test
====

Scan is inserted by the team's own script, which swaps flops to SDFH cells
and stitches chains by location. Each slice has 4 chains and the top 6, and
the top brings out all 38 as ``scan_in[37:0]`` and ``scan_out[37:0]``.
Slice *s* chain *c* is bit 4\ *s* + *c*, and the top's chains are bits 32
to 37. Each slice chain passes one flop of the top's RTL beside its west
``scan_in`` pin and one beside its ``scan_out`` pin, because the slice's own
first and last flops are up to 500 um from those pins. Both take the chain
on their data and scan inputs, so they shift in either mode and belong to no
chain of the top. Such a chain is therefore two bits longer than the slice's
own.

The ``pclk`` flops form chain 37 on their own. The APB block sits among the
spine's ``clk`` flops, whose clock arrives several hundred ps after ``pclk``,
so a mixed chain would lose a bit at the hop. Any other change of clock along
a chain gets a lockup latch. The shift constraints keep hold checks on every
hop. The reset synchronizers' flops are left out of the chains.

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1, which selects
each flop's scan input and enables every clock gate. ``test_mode`` is 1
throughout scan test.

Verification
============

The specification and a Python reference model come before the RTL. The
top-level testbench is written from the specification by someone other than
the RTL's author. It is self-checking against the reference model and makes
the runs below (under 40 s together) on the design as built, whose slices have
a scatter queue depth of 8. The testbench has no depth parameter of its own.
``make bench-depth`` builds it again with every slice's
``SCATTER_QUEUE_DEPTH`` at 2 and at 4, through a configuration in
tb/slice_depth.sv that puts a wrapper with that depth in place of each slice
instance, and repeats ``workload`` and ``distance`` at each depth. Every
slice reports the depth that it elaborated, and a depth build in which fewer
than eight slices report it fails. The rate of ``workload`` must be at least
0.8 at depths 4 and 8, and is only printed at depth 2.

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - run
     - covers
     - figure
   * - ``workload``
     - the benchmark sweep, its drained sums and its rate (the interface
       specification, Benchmark workload), and at depths 2 and 4, where it
       gives 0.7374 and 0.9764 elements per cycle against 0.9764 at 8
     - ``FIGURE elements_per_cycle``
   * - ``latency``
     - conflict-free records at the start, in mid-stream, after a
       ``gat_ready`` stall and after a multi-round record once the window
       and FIFO have emptied, and the rule for older records
     - ``FIGURE gather_latency_cycles``
   * - ``distance``
     - records with two to eight nodes in one slice, a node named twice, and
       repeated nodes in one scatter beat, then same-node updates at every
       issue distance from 1 to 7, within one beat and across beats, and at
       depths 2 and 4
     -
   * - ``backpressure``
     - random valid and ready on every stream, ``gat_ready`` held low (the
       16-record bound) and ``drn_ready`` stalls
     -
   * - ``load_swap``
     - loads in every phase, during the swap, while the START write is held
       and just after it completes
     -
   * - ``apb``
     - every register and field, W1C, other addresses, ``COUNT`` writes in
       every phase, START while busy, during CLEAR and after ``presetn``,
       ``CYCLES`` after a sweep of scatter beats without records
     -
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, in each cycle of a START handshake, at
       the minimum length, from a random start, and a transfer in the first
       cycle after it
     -
   * - ``reset_apb``
     - ``presetn`` alone, with the same cases
     -
   * - ``reset_both``
     - both resets together at their minimum lengths, in both release orders
     -
   * - ``aging``
     - a record overtaken by a steady stream of younger records of another
       color, never by more than 8
     -
   * - ``stream_end``
     - sweeps of 6 beats and of 1 beat whose beats all come before the
       records, with one record offered at each edge from 5 before to 2
       after the edge that ends the sweep: the record accepted or left for
       the next START, ``CYCLES``, the drain held back until its gather, and
       ``rec_ready`` low for at most one cycle after that edge. Then sweeps
       of ``COUNT`` 1, one with a beat beyond the count that waits for the
       next START, and sweeps that end one beat before, at and one beat
       after the edge at which the skid register fills, the middle one with
       its last beat waiting in the port register behind the full skid
       register
     -

The reference model in model/ holds the bit-exact FP32 adder, a sweep model
that gives the expected gather values and drained sums for any record, load
and beat sequence, and a cycle model of the scheduler and scatter queue. Its
rate run gives the benchmark rate at queue depths 2, 4 and 8 with A = 4, and
must show at least 0.8 at depth 4 before the RTL.

Two Murphi models (``make model``, outside CI, each under five minutes)
check the parts of the design that read and write shared state:

* The scatter pipeline model has one slice with a queue of depth 2, two
  nodes and the registers I to L cycle by cycle, with the forwarding table,
  the blocking rule and a RAM that returns undefined data for a read at its
  write edge. Updates carry sequence numbers in place of FP32 values. It
  checks that every update reads its predecessor's sum, that undefined data is
  never used, that per-node order is kept and that the queue never deadlocks.
  It leaves out the values, the lanes of a beat (one update per beat), the
  second bank, the clear and the drain.
* The sweep-control model has the APB side, the core and one slice, with the
  START request and acknowledge, two-flop synchronizers that may miss a change
  once, the flop behind each reset synchronizer, ``clk`` at least three times
  as fast as ``pclk``, and either reset at any step. A message that a state does not expect
  is an error. It checks that a START is performed at most once per accepted
  write and never without one, that a write completing with ``apb_pslverr`` 0
  was performed, and that the handshake returns to idle after any reset. It
  leaves out the count value (one bit), the data path and the loads, which are
  one in-flight flag.

Every counterexample of these models becomes a case of the ``distance`` or
reset runs. The project's own scripts add a scan shift simulation through
every chain on the routed netlists, a chain check in CI (chain counts,
numbering and a change of clock without a lockup latch), a short four-state
Icarus simulation in which no control output is unknown after reset, flat
timing across both levels, and the floorplan check in CI (utilization,
channels, pin sides, macro orientation, slice positions on the strap pitch,
routing layers).

The testbench has every run of the table, with ``backpressure`` at two
seeds, twelve in all (the sign-off command's limit). On the RTL of this
revision all twelve pass, in about 4 s together, with ``bench_elements_per_cycle`` 0.9764 and
``bench_gather_latency_cycles`` 7. The rate model and both Murphi models pass, as their own notes record.

The four-state simulation (``make four-state``, Icarus) starts with every
register unknown, holds both resets for 40 ns, releases them and runs a
START with four records, their beats, 16 loads and the drain. From the
release on, none of ``rec_ready``, ``sca_ready``, ``ld_ready``,
``gat_valid``, ``drn_valid``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
and ``scan_out`` is ever X or Z, and it passes on the RTL of this revision
in under 2 s. The data buses, which a valid or ``apb_pready`` qualifies, are
not checked.

The sign-off mutation check of the top passes with two surviving mutants,
and both are equivalent, so no test can kill them. Their numbers follow the
design: 29 and 102 before the drain buffer shifted, 30 and 106 after it
(``signoff run signoff/pingo_gse.toml --only
lock,design,bench,mutants,coverage`` on ``898f9aa``, 5 of 5 passed), and
30 and 107 on the RTL of ``ee642be`` (the sign-off run of pd-top-31).

* Survivor 29 (30) inverts ``oldest[1]`` in the term of ``same_as_oldest[3]`` in
  the scheduler. Slots are filled one at a time, so exactly one ``oldest``
  bit is set, and the oldest slot's own term is not mutated, so it stays
  eligible. ``pick`` takes the oldest eligible slot, and adding or dropping
  slot 3 changes neither ``pick`` nor ``|eligible``. A k-induction proof of
  that on a copy of the scheduler with both versions side by side passed,
  and the same proof with the oldest slot's own term inverted failed at step
  5. The proof was run outside the repository.
* Survivor 102 (106, 107) holds ``read_high`` of one slice's accumulator at 1, so the
  high macros are read every cycle at the same address. ``word_high`` is
  used only by the scatter path under ``m_addr[7]`` and by the drain under
  ``drain_high``, and at each of those edges the unmutated design reads the
  high macros too, so only power changes.

All twelve runs were also made on both mutants with a hash of every output
port at each clock edge, and the hashes equal those of the unmutated RTL.

Planned and measured figures
============================

Planned figures hold until the first synthesis and the first full pass
replace them. The measured column is filled from the runs recorded in runs/,
and a figure that rests on the macros' typical views stays marked as an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - planned
     - measured
   * - slice cells
     - 23,000
     - 13,438 at this revision's synthesis, depth 8 (first synthesis
       13,314, and 11,272 at depth 4)
   * - slice cell area
     - 2,680 um\ :sup:`2`
     - 2,449 um\ :sup:`2` with scan flops, floorplan of this revision's
       synthesis
   * - slice outline
     - 136.08 x 90.18 um
     - 136.08 x 90.18 um, floorplan of this revision's synthesis
   * - slice utilization
     - 54%
     - 53.7%, floorplan of this revision's synthesis
   * - top cells, own logic with the output FIFO
     - 38,000 (first estimate 18,000)
     - 38,479 at this revision's synthesis (37,153 to 38,032 before),
       placed count from each layout run
   * - die
     - 561.60 x 260.82 um
     - 561.60 x 260.82 um, floorplan of this revision's synthesis
   * - spine bus use of M4 and M6
     - 73%
     - not measured: the top has no detailed route yet (run pd-top-3b
       routed globally with an overflow of 109)
   * - scatter queue depth
     - 4
     - 8
   * - benchmark rate at the chosen depth
     - at least 0.8 elements per cycle
     - 0.9764 (testbench ``workload``)
   * - gather latency
     - 7 cycles
     - 7 cycles (testbench ``latency``)
   * - static IR drop, top and slice
     - 2.5% and 0.5%
     - slice 0.341% on VDD and 0.432% on VSS, an estimate on the macros'
       typical views (sign-off run signoff-slice-4); top not run
   * - SLVT share
     - at most 28%
     - slice 2.9% routed (run pd-slice-2); top with its slices 2.2% at the
       clock tree (run pd-top-3)
   * - scan chain length, slice and top
     - about 750 and 2,600
     - slice 1,000 and 1,001 (routed), slice chains at the top 1,002 and
       1,003 with the retiming flops, top chains 2,612 on ``clk`` and 104 on
       ``pclk`` (scan shift simulation on the placed top)

RTL freeze
==========

The RTL is frozen at commit ``adfa272``. The slice outline that the
specification's 54% starting utilization gives is 136.08 x 90.18 um (53.7%
at this revision's synthesis), and the die that follows for the top is
561.60 x 260.82 um, 146,477 um\ :sup:`2` (see Floorplan). From the freeze on,
a change to rtl/ needs a reason from a layout or sign-off report, a review
finding or a failing test, named in its commit message.

Changes after the freeze, each with the report that asked for it:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - report
     - module
   * - the flops that retime each slice chain at the west scan pins move from
       the layout flow into the RTL
     - equiv and rtl of the top's sign-off run on run pd-top-4: the 32 slice
       ``scan_in`` pins are driven by flops that the RTL does not have
     - ``pingo_gse``
   * - the drain's node select is one-hot, one AND-OR level over the head
     - worst setup path of run pd-top-4 at func SS, -531.5 ps from
       ``u_drain.lane[0]`` to ``u_drain.drn_data[14]``
     - ``gse_drain``
   * - the core reset reaches the top's units through distribution flops by
       unit, lane and slice input
     - worst setup path of run pd-top-6 at func SS, -414.9 ps from
       ``u_reset_core.second`` to the scatter lanes' clock gate enables, 799
       failing endpoints; review C1 to C6
     - ``pingo_gse``, ``gse_output_fifo``, ``gse_scatter``, ``gse_return``,
       ``gse_scheduler``, ``gse_load``
   * - the FIFO control kept in nine copies, the head and the control formed
       for ``gat_ready`` high and low
     - ``gat_ready`` to the head registers at -195 ps in run pd-top-6's
       sign-off, and to a control copy at -71.7 ps through six gate levels
       on pd-top-8's placement
     - ``gse_output_fifo``
   * - ``sca_ready`` copied per lane, with ``sca_valid`` as the final select
     - ``u_scatter.ready_q`` to ``port_data`` at -75.4 ps on pd-top-7's
       placement; ``sca_valid`` to a copy through five gate levels at
       -160.7 ps on pd-top-10's clock tree
     - ``gse_scatter``
   * - the drain reads a buffer that takes the whole head at the drain's pop,
       not the head itself
     - worst setup path of run pd-top-22's sign-off at func SS, -225.5 ps
       from lane 3's select through its head multiplexers to
       ``u_drain.drn_data``; the ten worst paths all end at the drain's output
       and spare registers
     - ``gse_drain``
   * - the drain buffer shifts down one node at each take, and the
       serializer reads its lowest node instead of a one-hot select over
       the eight nodes
     - worst setup path of run pd-top-25's sign-off at func SS, -89.2 ps
       from ``u_drain.lane[2]`` to ``u_drain.drn_data[70]``: the select's
       fan-out crossed the spine west to the AND gates beside each lane's
       buffer bits, and the gated value crossed back east
     - ``gse_drain``
   * - the drain's output register formed for ``drn_ready`` high and low
     - ``drn_ready`` to ``u_drain.drn_data`` at -120.4 ps on pd-top-7's
       clock tree
     - ``gse_drain``
   * - the core's cycle counter cleared only by START
     - ``reset_core`` failed: ``CYCLES`` read 0 after a reset in the cycle
       after done (review C15)
     - ``gse_sweep``
   * - ready and valid ports gated by reset synchronizers of their own; the
       synchronizers' flops kept in synthesis
     - ``u_reset_core.second`` to ``ld_ready`` at -220.0 ps on pd-top-7's
       global route; synthesis then merged the three synchronizers
       (pd-top-11's placement stopped on the missing instance)
     - ``pingo_gse``, ``reset_sync``
   * - assertions that the copies agree
     - review C3
     - ``gse_output_fifo``, ``gse_scatter``
   * - a copy of the slice valid bits in each scatter lane, which forms the
       lane's broadcast handshake
     - ``u_slice_0`` (``sc_ready``) to a skid clock gate of lane 3 at
       -280.8 ps on pd-top-11's global route, through the AND of all slices
       at the centre; with only the gates moved, ``u_slice_0`` to the
       ``sca_ready`` copy of lane 7 at -171.5 ps on pd-top-13's placement
     - ``gse_scatter``
   * - the gather head as two registers behind a select kept in the nine
       control copies, loaded from registered state alone; 6 stored entries
     - ``gat_ready`` to the head registers of lane 2 at -316.7 ps (854
       failing endpoints) on pd-top-13's global route; review H1 to H4
     - ``gse_output_fifo``
   * - the head registers load through enable multiplexers, not clock gates
     - ``u_return.write_valid`` to lane 0's head gate enables at -159.4 ps
       on pd-top-17's global route; review C7
     - ``gse_output_fifo``
   * - the sweep's cycle counter increments in two halves apart from its
       enable
     - ``u_sweep.counting`` to ``cycles[31]`` through 20 OR levels at
       -230.6 ps on pd-top-19's placement
     - ``gse_sweep``
