Tangram-XBAR interface
======================

Tangram-XBAR switches 64-byte cells between eight ingress and eight egress
streams. Every cell is stored once in a shared buffer of 1,024 cells and is
read once for every output in its fanout. This document gives what you can
see at the ports of ``xbar_top`` and of its two partitions, ``xbar_slice``
and ``xbar_queue``, cycle by cycle, so that you can verify the block from it.
Sizes are those of ``rtl/xbar_pkg.sv`` with ``NUM_BANKS`` = 4.

Cycles are counted at the rising edge of ``clk``. "Cycle n" is the interval
that ends with the edge at which the value present during it is sampled.
A signal "at the pins in cycle n" is sampled at the end of cycle n.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 888.8 ps
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, shared with the port logic outside
   * - ``scan_mode``
     - in
     - 1
     - Selects ``scan_clk`` as the core clock. With ``scan_en`` at 0 the
       switch then works as usual from ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 54
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 54
     - Scan chain outputs
   * - ``ing_valid``
     - in
     - 8
     - Ingress beat valid, bit p for port p
   * - ``ing_ready``
     - out
     - 8
     - Ingress ready, driven from a register
   * - ``ing_data``
     - in
     - 512
     - Ingress beat, port p on bits 64p+63 to 64p
   * - ``egr_valid``
     - out
     - 8
     - Egress beat valid, driven from a register
   * - ``egr_ready``
     - in
     - 8
     - Egress ready
   * - ``egr_data``
     - out
     - 512
     - Egress beat, port p on bits 64p+63 to 64p, driven from a register

Scan chains are numbered by level. Bits 8k to 8k+7 serve ``u_slice<k>``,
bits 32 to 43 serve ``u_queue`` and bits 44 to 53 serve the top's own
registers. Scan outputs are driven low in the functional netlist until the
chains are stitched.

Streams and cells
-----------------

Every port is a valid/ready stream. A beat transfers at a rising edge at which
both valid and ready are 1. A source that has raised valid keeps valid and its
data unchanged until the beat transfers. The switch never waits for
``egr_ready`` before raising ``egr_valid``, and ``ing_ready`` may be 1 while
``ing_valid`` is 0.

A cell is eight beats. Beats are framed by counting transfers from reset, so
the first transfer after reset is beat 0. Beat 0 carries the fanout bitmap in
bits 7:0, in which bit o selects egress port o. The rest of beat 0 and beats 1
to 7 are payload. Every beat leaves unchanged, the bitmap in bits 7:0 of beat
0 included. A cell with one bit set is unicast and a cell with two or more bits set is multicast.

.. list-table:: Handling of a cell by its bitmap
   :header-rows: 1

   * - Bitmap
     - Port
     - Handling
   * - one or more bits set
     - any
     - Stored, then sent once on every selected egress port
   * - empty
     - 0
     - Configuration cell, answered with a reply cell on egress port 0
   * - empty
     - 1 to 7
     - Discarded at the port and counted in ``DISCARD_COUNT[p]``

Order
~~~~~

Cells of one class (unicast or multicast) from one ingress port to one egress
port leave in the order in which their beat 0 arrived. The order between
cells from different ingress ports is free. Each egress port keeps a unicast
and a multicast queue. It takes a new cell when the read of the cell it took
before has been granted and fewer than two of its cells still have beat 7 to
issue, so an output stalled from idle takes two cells from its queues. When
both queues hold a cell at that moment, it takes the queue that it did not
take last. The time from a cell's beat 7 until each of its copies is in its
queue is free: it depends on the other cells in the replication tree. Beats of one cell leave on an egress port in order and
are never interleaved with beats of another cell.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Every ingress and every egress port carries one cell every 8 cycles for any
mix of fanouts that does not send more than one cell every 8 cycles to any
output. With the switch empty, ``egr_ready`` at 1 and no other traffic, the
first beat of a cell leaves on every selected output 20 cycles after its beat
0 transferred at the ingress pins. The switch counts as empty again from the
cycle after the last beat of its previous cell has left. A later change of the
pipeline may add stages for wire length, but never beyond 22 cycles, which
keeps 2 cycles of the required 24 in reserve.

Holding and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

The base revision never drops a stored cell. When the buffer is full, or when
a descriptor waits for room in a full pointer queue and the root of the
replication tree has no room for more, the scheduler stops granting writes.
The two row buffers of each ingress port then fill, and ``ing_ready`` falls at
the next cell boundary. ``ing_ready[p]`` falls only at a cell boundary: while
both row buffers of port p wait for their writes, and on port 0 also while two
requests wait for their replies to leave egress port 0. Outside reset it is 1
otherwise. A sender must hold its beat while
``ing_ready`` is 0.

``egr_valid`` and ``egr_data`` are held while ``egr_ready`` is 0. Behind the
egress pin register every egress port has a store of six beats, and the slices
send a beat only when that store has room for it, so no beat is lost when
``egr_ready`` falls at any beat of a cell.

Dropping (drop revision)
~~~~~~~~~~~~~~~~~~~~~~~~

This subsection applies only to the drop revision, which reads 1 in ``ID``
bits 7:0. Each queue q has a threshold, ``DROP_THRESHOLD[q]``, counted in
pointers. When a cell is stored, each of its copies whose queue holds at least
its threshold is dropped, and the other copies are delivered as usual. The
queue of a copy follows the cell's bitmap as it arrived, so a multicast cell
that keeps a single copy still leaves through the multicast queue of that
output. A threshold of 0, the reset value, turns dropping off for its queue.
With every threshold at 0 nothing is dropped and the drop revision behaves as
the base revision.

A cell whose copies are all dropped is freed at once and is never read. Each
dropped copy is counted in ``DROP_COUNT[q]`` of its queue once it has passed
the replication tree, which can be some cycles after the cell was stored, so
you should read the counters after the traffic has settled. Holding works as
in the base revision, and a queue that reaches 384 pointers still stops the
writes.

The depth that decides a drop is a few cycles old, and copies that were already
accepted when a queue reached its threshold are still delivered. A queue can
therefore pass its threshold T, but ``QUEUE_DEPTH[q]`` never exceeds T + 10
once T has held for two cycles and the queue has held T pointers or fewer at
some cycle since. The bound is derived in the Tangram-XBAR plan, section
Revisions. A threshold written by a request applies to every cell whose beat 0
transfers after the request's beat 7. A cell that began earlier can be judged
by either value. After a threshold is lowered below the depth of its queue,
the bound holds again once the queue has drained to it.

Reset
~~~~~

The whole block is one clock domain with one synchronous reset. When ``rst_n``
is sampled low in cycle n:

* ``ing_ready`` and ``egr_valid`` are 0 from cycle n+1 on,
* every cell stored in the switch, and every cell that has transferred part of
  its beats on either side, is lost,
* a beat that transfers in cycle n, at either side, belongs to a lost cell,
* ``egr_data`` is undefined until the first beat of a cell that entered
  after reset, and only ``egr_valid`` qualifies it.

A reset of a single cycle is enough. The port logic is cleared straight from
the pin, and partition outputs are ignored until the partitions have left
reset.

When ``rst_n`` is sampled high again, first in cycle r, the framing of every
port restarts at beat 0. ``ing_ready`` rises in cycle r+2, so a
transfer that is offered in cycle r waits for it. After reset the buffer holds
no cell, every counter reads 0 and ``FREE_COUNT`` reads 1,024 once the
partitions have left reset, four cycles after r.

The outside port logic is reset by the same ``rst_n``, so it also drops a cell
that it had partly sent or received.

Buffer and bank choice
~~~~~~~~~~~~~~~~~~~~~~

The buffer has four banks of 256 rows. A bank does one read or one write a
cycle, and reads go first. A write goes to the lowest-numbered bank that no
read uses in that cycle and for which the scheduler holds a free row. A
multicast cell first tries the banks whose reference counts the less busy count
macro keeps (the even banks on one macro, the odd banks on the other). The
scheduler grants at most two writes a cycle. You can therefore put every cell
in bank 0 by sending cells one at a time, at least 30 cycles apart, while every
output is stalled, and then let all outputs read that one bank.

Configuration cells and registers
----------------------------------

A configuration cell enters on ingress port 0 with an empty bitmap. Only beat 0
is read. Every configuration cell, read or write, is answered by one reply
cell on egress port 0, in the order of the requests.

.. list-table:: Beat 0 of a configuration cell
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - 0 (empty bitmap)
   * - 8
     - 1 for a write, 0 for a read
   * - 15:9
     - Reserved, ignored
   * - 23:16
     - Register address
   * - 31:24
     - Tag, returned in the reply
   * - 63:32
     - Write data

.. list-table:: Beat 0 of a reply cell
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - 0
   * - 8
     - Copy of the request's write bit
   * - 14:9
     - 0
   * - 15
     - 1 (reply)
   * - 23:16
     - Register address
   * - 31:24
     - Tag
   * - 63:32
     - Register value after the request (0 for a reserved address)

Beats 1 to 7 of a reply are 0. A reply is sent at a cell boundary of egress
port 0. Egress port 0 picks its next cell when it issues that cell's first
beat, which it does once its pin register and store have room for the beat, up
to seven beats before the pins. A reply that is ready then goes first. A data
cell picked earlier, for example while the port is stalled, leaves before the
reply. A reply is ready 8 cycles after its request's beat 7 has transferred (5
cycles for addresses 0x08 to 0x0F), and on an idle egress port 0 its beat 0
leaves 4 cycles later. The switch answers at most two requests ahead of egress port 0, so
with egress port 0 stalled, ``ing_ready[0]`` falls after the second
unanswered request.

Registers are 32 bits wide. A write to a read-only or reserved address has no
effect, and the reply then carries the register's unchanged value.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x58420100 (base), 0x58420101 (drop)
     - Bits 31:16 0x5842, bits 15:8 version 1, bits 7:0 revision (0 base, 1 drop)
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0
     - Free for software
   * - 0x02
     - ``FREE_COUNT``
     - RO
     - 1024
     - Cells not allocated, including rows that the scheduler holds ready
   * - 0x08 + p
     - ``DISCARD_COUNT[p]``
     - RO
     - 0
     - Cells with an empty bitmap discarded on port p, 1 to 7, 16 bits, wrapping.
       0x08 reads 0.
   * - 0x10 + q
     - ``QUEUE_DEPTH[q]``
     - RO
     - 0
     - Pointers held by queue q (q = 2o for unicast, 2o+1 for multicast to output o)
   * - 0x20 + q
     - ``DROP_THRESHOLD[q]``
     - RW (drop revision)
     - 0
     - Drop threshold of queue q in pointers, in bits 9:0 (bits 31:10 read 0).
       0 turns dropping off. Reserved in the base revision, where it reads 0
       and writes are ignored
   * - 0x30 + q
     - ``DROP_COUNT[q]``
     - RO (drop revision)
     - 0
     - Copies to queue q dropped, 16 bits, wrapping. Reserved in the base
       revision, where it reads 0
   * - other
     - reserved
     - RO
     - 0
     -

Partitions
----------

The top registers every beat at the pins and sends each slice its 16-bit lane
of every port, together with the commands for its banks. All four slices get
identical commands. The queueing partition holds the free maps, the
replication tree, the pointer queues, the reference counts and the
configuration registers other than the discard counters.

Every partition input is sampled by a register near its pin, except the ingress
lanes of the slice, which are written straight into the row assembly flops,
and every partition output is driven by a register. A partition port that is
a bus of several items packs item i on the bits i*W to i*W+W-1, where W is the
item's width.

Common ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock from the top's root mux
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's reset pipeline, sampled by a register
       at the pin
   * - ``scan_en``
     - in
     - 1
     - Scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8 (slice), 12 (queue)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8 (slice), 12 (queue)
     - Scan chain outputs

Each logic column of the top is reset from its own register that samples
``rst_n`` at the pin, and one more such register starts the partitions' reset.
Two more registers carry it to every partition's ``rst_n`` pin, where a
third samples it, so every partition leaves reset two cycles after the top.

``xbar_slice``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ing_valid``
     - in
     - 8
     - Lane word of ingress port p is valid
   * - ``ing_beat``
     - in
     - 8 x 3
     - Beat slot of the word
   * - ``ing_buf``
     - in
     - 8
     - Row buffer of the port (0 or 1) that takes the word
   * - ``ing_lane``
     - in
     - 8 x 16
     - Lane word of each ingress port
   * - ``cmd_valid``
     - in
     - 4
     - Bank b has an access
   * - ``cmd_write``
     - in
     - 4
     - 1 for a write, 0 for a read
   * - ``cmd_row``
     - in
     - 4 x 8
     - Row of the access
   * - ``cmd_port``
     - in
     - 4 x 3
     - Write: ingress port whose row is written
   * - ``cmd_buf``
     - in
     - 4
     - Write: row buffer of that port
   * - ``cmd_mask``
     - in
     - 4 x 8
     - Read: egress ports that take the row
   * - ``cmd_load_buf``
     - in
     - 8
     - Egress row buffer of port e that a read naming e in this cycle loads
   * - ``cmd_shift``
     - in
     - 8
     - Send one beat's lane on egress port e
   * - ``cmd_shift_buf``
     - in
     - 8
     - Egress row buffer that the beat comes from
   * - ``cmd_shift_beat``
     - in
     - 8 x 3
     - Beat slot that is sent
   * - ``egr_lane``
     - out
     - 8 x 16
     - Lane word of each egress port

Slice ``k`` carries bits 16k+15 to 16k of every beat. Each ingress port has two
row buffers of 128 bits and each egress port has two. Row bits 16i+15 to 16i
hold beat i.

* Ingress. When ``ing_valid[p]`` is 1 in cycle n, ``ing_lane[p]`` is written
  into slot ``ing_beat[p]`` of row buffer ``ing_buf[p]`` of port p at the end of
  cycle n.
* Write. A write to bank b given in cycle n stores row buffer
  (``cmd_port[b]``, ``cmd_buf[b]``) as it stands in cycle n+1 at row
  ``cmd_row[b]``. Its last word must be given no later than cycle n, and the
  next beat 0 into that buffer no earlier than cycle n+1.
* Read. A read of bank b given in cycle n reads row ``cmd_row[b]``. The data
  is written at the end of cycle n+2 into row buffer ``cmd_load_buf[e]`` of
  every egress port e with ``cmd_mask[b][e]`` at 1. At most one read in a
  cycle names any egress port.
* Shift. When ``cmd_shift[e]`` is 1 in cycle m, ``egr_lane[e]`` holds in cycle
  m+2 slot ``cmd_shift_beat[e]`` of egress row buffer ``cmd_shift_buf[e]`` as
  it stands in cycle m+1. When a read writes that buffer at the end of cycle
  m+1 (a read given in cycle m-1), the slot is taken from the read data
  instead. ``egr_lane[e]`` keeps its value in cycles after no shift.
* A read into an egress row buffer must be given no earlier than the cycle in
  which the shift of that buffer's beat 7 is given.

``xbar_queue``
~~~~~~~~~~~~~~

A cell is named by its bank and row, ``{bank, row}`` in 10 bits. Queue q is
the unicast queue of output q/2 when q is even and its multicast queue when q
is odd.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``desc_valid``
     - in
     - 2
     - Descriptor lane i holds a stored cell. The two lanes of one cycle
       carry cells of different ingress ports, so their order is free
   * - ``desc_cell``
     - in
     - 2 x 10
     - Cell of the descriptor
   * - ``desc_fanout``
     - in
     - 2 x 8
     - Fanout bitmap, never empty
   * - ``desc_credit``
     - out
     - 2
     - Each bit returns one descriptor credit
   * - ``alloc_valid``
     - out
     - 4
     - A free row of bank b is handed to the top
   * - ``alloc_row``
     - out
     - 4 x 8
     - That row
   * - ``alloc_take``
     - in
     - 4
     - The top used the oldest free row that it holds for bank b
   * - ``alloc_prefer``
     - out
     - 1
     - 1 when the count macro of the odd banks has fewer pending operations
   * - ``head_valid``
     - out
     - 16
     - Queue q is not empty
   * - ``head_cell``
     - out
     - 16 x 10
     - Cell at the head of queue q
   * - ``pop_valid``
     - in
     - 16
     - Remove the head of queue q
   * - ``rel_valid``
     - in
     - 4
     - Release of a cell read from bank b
   * - ``rel_row``
     - in
     - 4 x 8
     - Row of that cell
   * - ``rel_multi``
     - in
     - 4
     - 1 for a multicast cell
   * - ``rel_copies``
     - in
     - 4 x 4
     - Copies that the read served, 1 to 8
   * - ``cfg_valid``
     - in
     - 1
     - Register request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - Register address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rvalid``
     - out
     - 1
     - Answer to the oldest request
   * - ``cfg_rdata``
     - out
     - 32
     - Register value after the request

* Fields of a bus item other than its valid bit are defined only while that
  valid bit is 1.
* Descriptors. The top holds 6 descriptor credits after reset, spends one for
  each descriptor and gets one back for each ``desc_credit`` bit. A descriptor
  whose fanout has one bit set is pushed to that output's unicast queue. One
  with more bits gets a reference count equal to the number of bits and is
  pushed to the multicast queue of every output in it.
* Free rows. The top keeps up to 4 free rows of each bank. After reset the
  queueing partition hands over rows while the top has room, counting one
  row of room back for every ``alloc_take``.
* Heads and pops. ``head_valid[q]`` and ``head_cell[q]`` come from the queue's
  head staging row. A pop of queue q in cycle n shows at ``head_`` in cycle n+2
  at the earliest, so the top pops a queue at most once in two consecutive
  cycles and only while ``head_valid[q]`` is 1.
* Releases. A release is given in the cycle in which the read command of the
  same bank reaches the slices. A unicast release frees the cell. A multicast
  release lowers the cell's count by ``rel_copies``, and the cell is freed when
  the count reaches zero. A freed row can be handed to the top from the next
  cycle on.
* Configuration. The top sends a request only when the previous one has been
  answered. The answer comes within 4 cycles. Addresses 0x08 to 0x0F are the
  top's own and never reach the queueing partition.
* Drops (drop revision). A descriptor at the pins in cycle n drops its copy to
  queue q when the queue held at least ``DROP_THRESHOLD[q]`` pointers in cycle
  n-1, against the threshold as it stood in that cycle. A write of the
  threshold at the ``cfg_`` pins in cycle w changes it from cycle w+2 on. A
  multicast descriptor's count is the number of its surviving copies, and a
  descriptor without survivors frees its cell as a unicast release at the
  pins in cycle n would.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A cell freed and a row allocated in one cycle, in one bank
     - The freed row is not handed out in that cycle. It can be handed out
       from the next cycle on.
   * - Two releases of one cell
     - They come in different cycles, since a bank does one read a cycle.
       Releases of one cell that wait together at one count macro are merged
       into one decrement. Two releases that together exceed the count are a
       fault and are flagged by an assertion.
   * - A read and a write to one bank in one cycle
     - Never granted. A bank does one read or one write a cycle, and reads go
       first.
   * - Several egress ports reading one row in one cycle
     - One read serves them all and gives one release of that many copies.
   * - Egress ports reading different rows of one bank
     - Granted one a cycle, round-robin among the ports.
   * - A pop and a push on one queue in one cycle
     - Both take effect. A pointer pushed to an empty queue shows at
       ``head_`` no earlier than two cycles later.
   * - Two descriptors wanting one copy slot
     - The older descriptor takes it, which keeps the order of each queue.
   * - A configuration reply against a data cell on egress port 0
     - The reply goes first at the port's next pick (see Configuration cells
       and registers).
   * - A configuration write and a read of the same register
     - Requests are served one at a time, in order.
   * - An empty bitmap on port 0
     - Always a configuration cell, never stored.
