===================
Pingo-GSE interface
===================

Pingo-GSE (module ``pingo_gse``) is seen by its neighbours as five valid/ready
streams on the north edge, an APB slave on the west edge, two clocks, two
resets and the scan ports. This document specifies everything that can be
observed at those ports, so that the walker can be verified from it together
with the plan (the floorplan, pipeline and verification plan) and the
integration notes.

Conventions
===========

Every stream uses the same handshake. A transfer happens at a rising ``clk``
edge at which valid and ready are both 1. Once a valid is raised it stays high,
with its data unchanged, until the transfer. The walker keeps this rule on its
outputs and requires it on its inputs. While ``rst_n`` is low, a source may
drop its valid. Every stream output comes from a
register, or from a 2:1 select of two registers by a third (the gather port),
so no ready output depends on a valid input within a cycle.

A node index is 11 bits. Bits 2:0 name the slice and bits 10:3 the local
address in that slice, so slice *s* owns nodes *s*, *s* + 8, *s* + 16 and so
on. Lane *p* (0 to 7) is element position *p*. Node values are three FP32
components packed as ``{z, y, x}`` with x in the low 32 bits.

The budget of an interface is the part of the clock period used outside the
walker: the input delay for an input pin and the output delay for an output
pin. It applies to every pin of the interface, including a ready that flows
against the data. In the ``shift`` mode every timed port, the scan ports
included, has half of the 10 ns period.

Ports
=====

All streams are on ``clk``. The north pins run west to east in lane order, as
listed in the north pin order that comes with the hand-off.

Records in (north edge, budget 500 ps):

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - port
     - dir
     - width
     - fields
   * - ``rec_data``
     - in
     - 128
     - lane *p* node index at bits 11\ *p*\ +10:11\ *p* (87:0), color at
       95:88, element tag at 127:96
   * - ``rec_valid``
     - in
     - 1
     -
   * - ``rec_ready``
     - out
     - 1
     - registered, see Gather

Gather out (north edge, budget 450 ps):

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - port
     - dir
     - width
     - fields
   * - ``gat_data``
     - out
     - 768
     - lane *p* at bits 96\ *p*\ +95:96\ *p*, ``{z, y, x}``
   * - ``gat_index``
     - out
     - 88
     - the record's index list, as received
   * - ``gat_color``
     - out
     - 8
     - the record's color, as received
   * - ``gat_tag``
     - out
     - 32
     - the record's tag, as received
   * - ``gat_valid``
     - out
     - 1
     -
   * - ``gat_ready``
     - in
     - 1
     -

Scatter in (north edge, budget 450 ps):

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - port
     - dir
     - width
     - fields
   * - ``sca_data``
     - in
     - 768
     - lane *p* update at bits 96\ *p*\ +95:96\ *p*, ``{z, y, x}``
   * - ``sca_index``
     - in
     - 88
     - lane *p* node index at bits 11\ *p*\ +10:11\ *p*
   * - ``sca_valid``
     - in
     - 1
     -
   * - ``sca_ready``
     - out
     - 1
     - registered, see Scatter

Load in (north edge, budget 400 ps):

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - port
     - dir
     - width
     - fields
   * - ``ld_index``
     - in
     - 11
     - node index
   * - ``ld_data``
     - in
     - 128
     - x at 31:0, y at 63:32, z at 95:64, boundary word at 127:96
   * - ``ld_valid``
     - in
     - 1
     -
   * - ``ld_ready``
     - out
     - 1
     -

Drain out (north edge, budget 400 ps):

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - port
     - dir
     - width
     - fields
   * - ``drn_index``
     - out
     - 11
     - node index
   * - ``drn_data``
     - out
     - 96
     - the node's sums, ``{z, y, x}``
   * - ``drn_valid``
     - out
     - 1
     -
   * - ``drn_ready``
     - in
     - 1
     -

APB (west edge, on ``pclk``, budget 4.5 ns in ``func``). The slave follows
APB3 with ``apb_pready`` and ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 57

   * - port
     - dir
     - width
     - notes
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     -
   * - ``apb_paddr``
     - in
     - 12
     - byte address, decoded in full
   * - ``apb_pwdata``
     - in
     - 32
     -
   * - ``apb_prdata``
     - out
     - 32
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     -
   * - ``apb_irq``
     - out
     - 1
     - level, ``CTRL.irq_enable`` and ``STATUS.done`` one ``pclk`` edge
       later

Clocks, resets and test (west edge):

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
     - core clock, 1.0 GHz, 100 MHz in ``shift``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, see Resets
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, see Resets
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 38
     - slice *s* chain *c* on bit 4\ *s*\ +\ *c* (31:0), top chains on 37:32,
       bit 37 is the ``pclk`` chain
   * - ``scan_out``
     - out
     - 38
     - same numbering as ``scan_in``

The north edge carries 2,136 pins and the west edge 164.

Sweep
=====

A sweep is one pass over the mesh. The core moves through the phases below,
and ``STATUS`` shows them through the ``ready`` and ``running`` bits.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - phase
     - what happens
     - ``STATUS``
     - streams open
   * - CLEAR
     - after ``rst_n``, +0 is written to all 2,048 accumulators (128 cycles)
     - ready 0, running 0
     - load
   * - IDLE
     - waits for START
     - ready 1 from the second cycle, running 0
     - load
   * - SWAP
     - 8 cycles, loads in flight finish and the gather buffers swap
     - ready 0, running 1
     - none
   * - SWEEP
     - records are gathered and results added
     - ready 0, running 1
     - records, gather, scatter, load
   * - DRAIN
     - all accumulators are sent and cleared
     - ready 0, running 1
     - drain, load

The host loads node data into the idle gather buffer, writes ``COUNT`` and
then writes ``START``. The edge at which the core takes an accepted START
copies the count, clears the done flag, lowers ``ld_ready`` and begins SWAP.
Loads accepted up to and including that edge are written to the buffer that
is about to become active. ``bank_sel`` (``STATUS.bank``) toggles at the 4th
edge of SWAP, and every slice has taken the new value before the 8th. The 8th
edge enters SWEEP, raises ``ld_ready`` again, opens the record and scatter
streams and raises the START acknowledge, which completes the held START
write (see APB registers).

Records are accepted until ``count`` records have been accepted, and scatter
beats until ``count`` beats have been accepted, after which ``rec_ready`` and
``sca_ready`` stay low until the next sweep. Records and beats are matched
only by count, so the results of a sweep are the sums of whatever beats it
accepted.

The sweep ends once ``count`` scatter beats have been accepted and taken by
every slice, every slice is idle (every update is written to its accumulator),
and the gather path is empty (no record in the window, in flight or in the
output FIFO). The core enters DRAIN at the next edge. A record accepted at
that edge keeps the core in SWEEP until its gather has left the path, and
``rec_ready`` may be low for the one cycle after that edge. When every scatter
beat follows its record's gather transfer, as the kernel array's results do,
all ``count`` records have then completed. The drain starts by itself. It
sends all 2,048 nodes in ascending node order, one per cycle while
``drn_ready`` is high, and leaves every accumulator at +0. The core sets the
done flag and returns to IDLE at the first edge after the last drain transfer
at which every slice is idle, with its last +0 written. ``STATUS.ready`` rises
one ``clk`` cycle after done, and no ``STATUS`` read after a drain shows ready
1 with done 0, so ``CYCLES`` is captured on the APB side no
later than the edge at which the next START can be accepted. With a count of 0
the sweep ends at once and the drain runs. Gather and drain never overlap.

The rate of a sweep is ``count`` divided by ``CYCLES``. The core's cycle
counter is cleared to 0 at the edge that takes a START. The edge that
accepts the sweep's first record sets it to 1, and it adds 1 at every later
edge up to and including the first edge after which all ``count`` beats have
been taken by every slice and every slice is idle. That edge is the one at
which the sweep's last accumulator write is taken by the RAM, and the
counter then holds. ``CYCLES`` is therefore the number of edges from the
first record transfer to the last accumulator write, both included, and the
drain is left out. A sweep whose first record is accepted after its last
accumulator write gives 1. A sweep that accepts no record gives 0, whether its count
is 0 or it accepts scatter beats only. The counter wraps after
2\ :sup:`32` cycles. ``CYCLES`` is readable once ``STATUS.done`` is 1 and
holds until the next sweep finishes.

Gather
======

The record window holds 8 records, oldest first. A record is eligible in the
cycle after the edge that accepts it. In every cycle in which the window
holds an eligible record, no multi-round record is still issuing and a credit
is free (see below), the scheduler issues the oldest record of the effective
color. The effective color is the current color, unless the window holds no
record of the current color or the oldest record has been passed over 8
times, in which case it is the color of the oldest record. The current color
takes the effective color at every edge at which the window is not empty,
also when no record issues because no credit is free.

A record with two or more nodes in one slice, including a node named twice,
issues in rounds when it is picked, so a younger conflict-free record of the
same color never passes an older conflicting one. Each round serves the
lowest-numbered unserved lane in every slice. The rounds issue on consecutive
cycles with no other record between them, and every lane returns its own
node's value. The record completes as one gather transfer after its last
round. Records leave the gather port in the order in which they issued.

Each record has a pass counter, which starts at 0 when the record enters the
window, counts up at every edge that issues the first round of a younger record and
stops at 8.
An older record has always counted at least as many passes as a younger one,
so the record whose counter reaches 8 is the oldest. Its color becomes the
effective color and it issues next. No record is therefore passed over by
more than 8 younger records.

``rec_ready`` is registered. It is high while the sweep is open, fewer than
``count`` records have been accepted, and the window has a slot that was
empty before the last edge and was not filled at it. A slot is freed at the
edge that issues its record's first round. A slot freed by an issue can
therefore take a new record two edges after that issue at the earliest.

The gather latency of a record is the number of cycles from the edge that
accepts it on ``rec_*`` to the edge of its gather transfer. With
``gat_ready`` high from that edge on, it is as follows.

* A record without bank conflict takes exactly 7 cycles, within the
  specification's bound of 8, when no older record is left in the window
  after the edge that accepts it and every older record whose gather transfer
  is still to come is a conflict-free record that takes 7 cycles itself. This
  covers a record that enters an empty walker and every record of a
  conflict-free stream offered one per cycle.
* A record issued in *N* rounds (*N* of 2 or more) under the same conditions
  takes *N* + 7 cycles. Its last round issues *N* - 1 cycles after the first,
  and the completed entry takes one more cycle through the output FIFO.
* In any other case a conflict-free record takes at most one more cycle than
  7 for each round of an older record whose gather transfer has not completed
  when it enters, and for each round of a younger record that passes it.

The gather path never stalls. The output FIFO has 8 entries: two head
registers, one of which drives ``gat_*`` through a select, and 6 stored
entries behind them. The top issues a record only while a credit is free. The
credit is taken at the edge that issues the record's first round, covers all
of its rounds, and is returned at the edge of its gather transfer, so an
issue at the next edge can use it. ``gat_ready`` only holds the head and pops
the FIFO. With ``gat_ready`` held low, at most 16 records are accepted beyond
those whose gather transfer has completed (8 holding credits and 8 in the
window). A conflict-free record holds its credit for 6 cycles, so once the
FIFO is empty the credits never hold up the scheduler while ``gat_ready``
stays high.

Gathered values come from the active gather buffer. Bits 2:0 of a node's
boundary word force its x, y and z respectively to +0 on every gather, and
bits 31:3 are stored and ignored. A node that was never loaded returns
undefined data.

Scatter
=======

Each scatter beat carries eight lane updates. Every update is added into the
x, y and z accumulators of the node named by its lane. Updates of one node
are added in the order of the scatter stream, and lanes of one beat that name
the same node are added in ascending lane order. A beat may name any nodes.

The top holds a beat in one of three registers: the port register, the skid
register and the broadcast register, which drives every slice. ``sca_ready``
is a register, and after each edge it is 1 exactly when the sweep is open,
fewer than ``count`` beats have been accepted and the skid register is
empty.

The port register loads ``sca_data`` and ``sca_index`` at every edge at which
``sca_ready`` is 1, and its valid bit takes ``sca_valid`` at that edge. A
transfer therefore sets the valid bit, and an edge with ``sca_ready`` 1 and
``sca_valid`` 0 clears it. At an edge at which ``sca_ready`` is 0 the port
register keeps its beat, and its valid bit is cleared only if the beat moves
on at that edge. Because ``sca_ready`` is 1 only while the skid register is
empty, a valid beat in the port register always moves on at an edge that
overwrites it.

The broadcast register is free at an edge when every slice whose ``sc_valid``
is 1 takes the beat at that edge, which includes the case of no ``sc_valid``
at all. At every edge the beats move as below, so the older beat always goes
first and no beat is lost or sent twice.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - broadcast register
     - skid register
     - at the edge
   * - free
     - full
     - the skid beat moves to the broadcast register, and a valid port beat
       moves to the skid register
   * - free
     - empty
     - a valid port beat moves to the broadcast register
   * - not free
     - empty
     - a valid port beat moves to the skid register
   * - not free
     - full
     - a valid port beat stays in the port register

A slice takes a broadcast beat whenever it holds fewer than two beats, so the
top takes one beat per cycle while every slice keeps up. The last beat of a
sweep can wait in the port register behind a full skid register after
``sca_ready`` has fallen, and it moves on by the same rules.

Inside a slice each update is issued from the scatter queue into the
read-modify-write pipeline (the plan, Units and pipeline). A later update of
the same node issued *d* cycles after an earlier one takes the earlier sum
from the source below. Distances 1 to 3 never occur, because an update waits
in the queue while an older update of its node is in the first three stages.
The table covers every distance from 1 to A + 3 for the adder depth A = 4.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - distance *d*
     - source of the old value
   * - 1, 2, 3
     - none, the later update waits in the queue until *d* = 4
   * - 4
     - adder output register (O)
   * - 5
     - write register (W)
   * - 6
     - last-written register (L), because the RAM read meets the earlier
       update's write at the same edge and returns undefined data
   * - 7 or more
     - the accumulator RAM

The compare uses the 8-bit local address, and the newest matching source wins
(O over W over L over the RAM). At most one of O, W and L can match in any
cycle, so this priority never decides. In a testbench the two-port RAM model
returns X for a read of an address written at the same edge, so a wrong source
shows as an X in the drained sums.

Load
====

A load writes one node's 128-bit word (its x, y, z and boundary word) into
the idle gather buffer. ``ld_ready`` is low while ``rst_n`` is asserted and
during the swap, and high otherwise, so loads are accepted in every other
phase, CLEAR included. It falls at the edge that takes a START and rises 8
edges later, so no load is accepted in the 8 cycles of the swap. After
``rst_n`` it rises at the fifth or sixth ``clk`` edge after ``rst_n`` rises.
Of two loads into one node before a START, the later one stays.

``STATUS.bank`` names the active buffer, which gathers read. It is 0 after
``rst_n``, so loads go to buffer 1 until the first START. Each accepted START
swaps the two.

Drain
=====

The drain sends node 8\ *a* + *s* for local address *a* from 0 to 255 and
slice *s* from 0 to 7, that is every node in ascending index order, with
``drn_index`` set to the node index and ``drn_data`` to its sums. Each node's
accumulators are cleared to +0 as it is read. ``drn_ready`` may be low at any
time, and the drain waits.

FP32 addition
=============

The accumulators use IEEE 754 binary32 with the following rules, which the
reference model, the testbench and the RTL implement bit for bit.

* A subnormal input (exponent field 0, fraction nonzero) is replaced by a zero
  of the same sign before the add.
* A NaN input, or +inf plus -inf, gives 0x7fc00000. Otherwise an infinite
  input gives that infinity.
* The exact sum is rounded to nearest, ties to even, to 24 significant bits
  with an unbounded exponent. A rounded magnitude of 2\ :sup:`128` or more
  gives infinity with the sum's sign. A nonzero rounded magnitude below
  2\ :sup:`-126` gives zero with the sum's sign.
* An exact zero sum is +0, except (-0) + (-0), which is -0.
* Accumulators start at +0 (0x00000000), and x, y and z are added
  independently.

APB registers
=============

Registers are 32 bits at byte offsets. Every access is decoded at the
``pclk`` edge that ends its setup phase. A write takes effect at that edge,
and a read returns the register's value at that edge. ``apb_pready`` is then
high in the access phase, so the transfer completes without wait states,
except for an accepted START write and for an access that meets the end of
``presetn`` (see Resets).

``apb_paddr`` is decoded in full, so any address other than the five below
reads 0, completes with ``apb_pslverr`` 1 and has no effect. Reserved bits
read 0 and ignore writes, and a write to a read-only field is ignored
without an error. ``apb_pslverr`` is 1 for exactly three kinds of transfer:
an access to another address, a refused START write and a held START write
ended by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - offset
     - name
     - access
     - purpose
   * - 0x000
     - ``CTRL``
     - RW
     - interrupt enable
   * - 0x004
     - ``COUNT``
     - RW
     - element count for the next START
   * - 0x008
     - ``START``
     - WO
     - starts a sweep, reads 0
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - core state and sticky error
   * - 0x010
     - ``CYCLES``
     - RO
     - cycles of the last finished sweep

.. list-table::
   :header-rows: 1
   :widths: 14 8 16 10 52

   * - register
     - bits
     - field
     - reset
     - description
   * - ``CTRL``
     - 0
     - ``irq_enable``
     - 0
     - ``apb_irq`` follows ``irq_enable`` and ``STATUS.done``
   * - ``COUNT``
     - 23:0
     - ``count``
     - 0
     - records and scatter beats of the next sweep
   * - ``START``
     - 0
     - ``start``
     - 0
     - writing 1 requests a START, writing 0 has no effect
   * - ``STATUS``
     - 0
     - ``ready``
     - 0
     - core out of reset, clear finished, phase IDLE
   * -
     - 1
     - ``running``
     - 0
     - phase SWAP, SWEEP or DRAIN
   * -
     - 2
     - ``done``
     - 0
     - the last sweep's drain has ended, cleared by the next accepted START
   * -
     - 3
     - ``error``
     - 0
     - set by a START write that completes with ``apb_pslverr`` 1, cleared
       by a ``STATUS`` write with bit 3 set
   * -
     - 4
     - ``bank``
     - 0
     - active gather buffer
   * - ``CYCLES``
     - 31:0
     - ``cycles``
     - 0
     - see Sweep

``STATUS`` bits 0, 1, 2 and 4 are the core's levels (``core_ready``,
``core_running``, ``core_done`` and ``bank_sel``) passed through two-flop
synchronizers, so they follow the core within 3 ``pclk`` edges. These
synchronizers have no reset and keep running through ``presetn``, so
``STATUS`` shows the core's levels from the first access after ``presetn``.
``STATUS.ready`` and ``STATUS.done`` are also forced to 0 while the APB
side's copy of ``rst_n`` is asserted, from the first ``pclk`` edge after
``rst_n`` falls (see Resets), so an access decoded at the second edge or
later reads them as 0. A drain that ends as ``rst_n`` falls therefore shows
no done. ``apb_irq`` is a register loaded with ``CTRL.irq_enable`` and
``STATUS.done`` at every ``pclk`` edge, so it follows them one edge later
and has no pulse when done and its mask switch at the same edge.

``CYCLES`` is loaded from the core at the first ``pclk`` edge at which
``STATUS.done`` would read 1 after reading 0, and at the first edge after the
APB side leaves reset if done is then 1. A ``CYCLES`` read that follows a
``STATUS`` read showing done therefore returns the finished sweep's count.

A write to ``START`` with bit 0 set is accepted when, at the edge that
decodes it, ``STATUS.ready`` is 1 and the acknowledge of the previous START,
as seen through its synchronizer, is 0. The request is raised at that edge
and the write is held with ``apb_pready`` low. At the first ``pclk`` edge at
which the synchronized acknowledge is 1, the request is dropped and
``apb_pready`` rises with ``apb_pslverr`` 0, and the transfer completes at
the next edge. The acknowledge rises when every slice has swapped its
buffers (see Sweep), so the write completes within 8 ``pclk`` cycles of its
access phase.

If the APB side's copy of ``rst_n`` is asserted while the write is held, the
request is dropped and ``apb_pready`` rises with ``apb_pslverr`` 1 at the
next ``pclk`` edge, even if the acknowledge is seen at that edge, and
``STATUS.error`` is set. The transfer completes within 4 ``pclk`` edges after
``rst_n`` falls.

Any other write to ``START`` with bit 0 set is refused. It completes without
wait states with ``apb_pslverr`` 1, ``STATUS.error`` is set at the edge that
decodes it, and nothing else changes. This covers a START in any phase other
than IDLE, while the APB side's copy of ``rst_n`` is asserted, and while the
previous acknowledge is still seen high.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one node, buffer,
register or port. The resets follow in their own section.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two lanes of one record name nodes in one slice, or one node twice
     - the record issues in rounds (see Gather), each lane returns its node's
       value
   * - two lanes of one scatter beat name one node
     - both are added, the lower lane first
   * - updates of one node in different beats, at any issue distance
     - added in stream order (see Scatter for the source at each distance)
   * - a gather and a scatter update of one node
     - independent, the gather reads the gather buffer and the update the
       accumulators
   * - a load and a gather of one node
     - independent, the load writes the idle buffer and the gather reads the
       active one
   * - a load offered during the swap
     - not accepted until the swap ends, then written to the new idle buffer
   * - a load accepted while a START write is held
     - written to the buffer that becomes active if accepted at or before
       the edge at which ``ld_ready`` falls for the swap, otherwise to the new
       idle buffer
   * - a load accepted after the START write completes
     - written to the new idle buffer
   * - a START while ``STATUS.ready`` is 0, or while the previous START's
       acknowledge is still seen high
     - refused (see APB registers)
   * - a ``COUNT`` write in any phase
     - applies to the next accepted START. A running sweep keeps the count
       copied at its START, and a read returns the value written.
   * - records or scatter beats beyond ``count``
     - not accepted in this sweep, they wait for the next START
   * - ``count`` scatter beats accepted while records of the sweep are still
       to come
     - the sweep ends once the gather path is empty as well (see Sweep), and
       the records not yet accepted wait for the next START
   * - the drain and the gather port
     - the drain starts only once the gather path is empty
   * - the drain and loads
     - loads continue into the idle buffer during the drain

Resets
======

``rst_n`` resets the core (``clk`` domain) and ``presetn`` the APB side
(``pclk`` domain). Both are asserted asynchronously and released
synchronously inside the walker, and both clocks must run while either reset
is asserted. Every ready and valid output, ``apb_pready`` and ``apb_irq`` is
forced low by its domain's reset as soon as it is asserted, so no transfer
completes at a clock edge at which the reset of that port's domain is low.

Inside the walker each reset reaches its registers at one clock edge, taken
by a single flop after its synchronizer. The edges below count from the
first edge of the clock named after the reset falls, and each is one edge
later when the reset falls just before that first edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset falls
     - asserted inside the walker
   * - ``rst_n``
     - every control register on ``clk`` in the top and the slices is reset
       at the third ``clk`` edge, and the APB side's copy of ``rst_n`` is
       asserted from the first ``pclk`` edge
   * - ``presetn``
     - the APB registers are reset at the second ``pclk`` edge, and the
       core takes no START request from the second ``clk`` edge

``COUNT`` is therefore cleared only after the core has stopped taking the
request, so a START that the core takes as ``presetn`` falls copies the count
written before it. This needs ``clk`` to run at least three times as fast as
``pclk``, as it does in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 40 ns, the longer of 8 ``clk`` and 4 ``pclk`` cycles
     - covers the core's reset synchronizer, the two register stages that
       carry the reset to the slices and to the top's units (every control
       register on ``clk`` is reset from the third or fourth ``clk`` edge),
       the pipelines, and three ``pclk`` edges to clear the APB side of the
       START handshake
   * - ``presetn``
     - 40 ns, 4 ``pclk`` cycles
     - covers the APB reset synchronizer, the flop that carries its fall to
       the APB registers, and the core side of the handshake

When both are asserted together each must meet its own length.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - outcome
   * - ``rst_n`` alone
     - The sweep is lost and the streams close at once. The accumulators are
       cleared again (CLEAR), then the core is IDLE with done 0 and
       ``STATUS.bank`` 0. The gather buffers keep their contents, except that
       a load accepted in the last 3 ``clk`` cycles before ``rst_n`` falls may
       or may not be written, and a load that was not accepted is never
       written. ``STATUS.ready`` and ``STATUS.done`` read 0 while the APB
       side's copy of ``rst_n`` is asserted, and ``apb_irq`` is low from the
       next ``pclk`` edge. A held
       START write completes with ``apb_pslverr`` 1 and sets
       ``STATUS.error`` (see APB registers). ``CTRL``, ``COUNT`` and
       ``CYCLES`` keep their values.
       ``rst_n`` sets the buffer select to 0 whatever it was, so the next
       START makes buffer 1 active. Data loaded before the reset is used by
       that START only if it went into buffer 1, that is, if it was loaded
       while ``STATUS.bank`` was 0. Otherwise it must be loaded again.
   * - ``presetn`` alone
     - ``CTRL``, ``COUNT``, ``CYCLES`` and ``STATUS.error`` return to 0. A
       sweep in progress continues and finishes. ``STATUS`` shows the core's
       levels in every access after ``presetn``, including a done set during
       the reset, and ``CYCLES`` is loaded again as given in APB registers.
       ``apb_irq`` stays low until ``irq_enable`` is written again.
   * - both
     - ``CTRL``, ``COUNT``, ``CYCLES`` and the core's cycle counter are 0,
       the accumulators are cleared, the buffer select and done are 0, no
       sweep runs and no START request is pending. ``STATUS`` reads 0 until
       CLEAR ends and then shows ready alone. The gather buffers keep their
       contents as under ``rst_n`` alone. A START write held when the resets
       fall completes with ``apb_pslverr`` 1 if its transfer ends before
       ``presetn`` falls, and is otherwise abandoned. In both cases
       ``STATUS.error`` is 0 afterwards. The end state does not depend on
       which reset is released first.

A reset can meet a START write in any phase of the handshake. In every case
the core is left either having performed the START with the count written
before it, or not at all, never twice. The phase for ``rst_n`` is the one at
the ``pclk`` edge from which the APB side's copy of ``rst_n`` is asserted.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - phase when the reset falls
     - ``rst_n`` alone
     - ``presetn`` alone
   * - write in its access phase, request not yet seen by the core
     - write completes with ``apb_pslverr`` 1, no sweep
     - write abandoned, START performed or not (``STATUS`` shows which)
   * - core performing the swap
     - as above, and the buffer select returns to 0 whatever the swap had
       made it (see the outcome of ``rst_n`` alone)
     - as above
   * - acknowledge raised, ``apb_pready`` not yet raised
     - as above
     - as above
   * - ``apb_pready`` raised with ``apb_pslverr`` 0, or write completed,
       acknowledge not yet dropped
     - the sweep is lost, the next START is accepted once ``ready`` is 1
     - the START has been performed and the sweep runs

After a reset is released:

* ``rst_n``: ``rec_ready``, ``sca_ready``, ``gat_valid`` and ``drn_valid``
  stay low, ``ld_ready`` rises as given in Load, and a START is refused until
  ``STATUS.ready`` is 1 at the end of CLEAR.
* ``presetn``: the APB side leaves reset at the third or fourth ``pclk`` edge
  after ``presetn`` rises (edge *R*). An access that is under way at *R* is
  decoded at *R* + 1 and completes normally at *R* + 2, so one whose setup
  phase ends at *R* gets exactly one wait state. An access whose setup phase
  ends later has none. A START decoded at *R* + 1 or later is
  judged as in APB registers, and ``STATUS.ready`` already shows the core's
  level then, so it is accepted if the core is idle.

``presetn`` resets the APB interface, so an access in progress when it falls
is abandoned, and the master begins a new access after ``presetn`` rises, as
the AMBA APB protocol requires. ``apb_pready`` stays low throughout the
reset. A master that keeps ``apb_psel`` high through the reset instead has
the bus taken at *R* + 1 as the setup phase of a new access, whatever
``apb_penable`` is, and the access completes at *R* + 2. A START write left
on the bus in this way is therefore judged again as a new START write, with
the ``COUNT`` of 0 that ``presetn`` left. It is refused while the core is
still running, including a sweep that the same write started before the
reset, and it starts a sweep of count 0 if the core is idle by *R* + 1.

Benchmark workload
==================

The benchmark sweep is the testbench's ``workload`` run, and its figure is
the one checked against the specification's rate target of 0.8 elements per
cycle. The target is set for a scatter queue depth of 4 and holds as well at
the depth of 8 that the slice is built with.

The mesh is a structured hex mesh of 16 × 16 × 8 nodes (2,048 nodes) at
grid points (*i*, *j*, *k*), and 15 × 15 × 7 = 1,575 elements. Each node
is numbered as follows.

* slice = (*i* & 1) + 2 (*j* & 1) + 4 (*k* & 1)
* local address = (*i* >> 1) + 8 (*j* >> 1) + 64 (*k* >> 1)
* node index = 8 × local address + slice

Element (*i*, *j*, *k*) has its lowest corner at node (*i*, *j*, *k*). Its
color is the parity code of that corner, (*i* & 1) + 2 (*j* & 1) +
4 (*k* & 1), and its tag is its position in the record stream,
*i* + 15 *j* + 225 *k*. Lane *p* = *dx* + 2 *dy* + 4 *dz* holds node
(*i* + *dx*, *j* + *dy*, *k* + *dz*), so lane *p* lies in slice
color XOR *p* and no element has a bank conflict. Records arrive in mesh
order with *i* fastest, then *j*, then *k*, offered one per cycle from the
end of the START write.

The testbench loads all 2,048 nodes before the START with seeded random
finite FP32 values. Nodes with *k* = 0 have boundary word 7, all others 0.
``COUNT`` is 1,575. The kernel array model keeps ``gat_ready`` high and
offers the scatter beat of each element 16 cycles after its gather transfer,
in gather order, with ``sca_index`` equal to ``gat_index`` and seeded random
finite FP32 updates. ``drn_ready`` stays high. The drained sums are compared
with the reference model, and the rate is 1,575 / ``CYCLES``, printed as
``FIGURE elements_per_cycle``.

``CYCLES`` must lie between *S* + 11 and *D* - 1, where *S* counts the edges
from the first record transfer to the last scatter transfer and *D* the edges
from the first record transfer to the first drain transfer, both inclusive.
The lower bound is the scatter pipeline's 11 edges from a beat's transfer to
its accumulator write.
