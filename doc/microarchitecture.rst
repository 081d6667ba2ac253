..
   ============================================================================
   microarchitecture.rst : partitions, their ports and pipelines
   ============================================================================

===================================
X-engine slice: microarchitecture
===================================

1 Partitions
============

The slice is built from four instances of the cross-multiply tile
``xtile``, one accumulator partition ``xacc`` and the top level ``xeng``.
The tiles and the accumulator are hardened. All tile instances are
identical and take no parameter override, so a tile does not know its own
index. The accumulator knows each tile by the update port that it arrives
on.

Every partition port except ``clk`` and ``scan_en`` is driven by a
flip-flop and received by a flip-flop, so no combinational path passes
through a partition boundary. Each partition synchronizes nothing: its
``rst_n`` comes from a register stage in the top level, is registered once
more at the partition's port, and is used synchronously.

The sizing parameter ``LANES`` (package ``xeng_pkg``, planned 17, accepted
12 to 34) sets the lanes per tile. A block takes PASSES = ceil(34 / LANES)
passes of 32 cycles, and slot s is handled in pass s / LANES by lane
s mod LANES.

2 Partition links
=================

2.1 Credit rule
---------------

The update ports (tile to accumulator) and the record ports (accumulator to
top) are valid/ready links in which ready is registered at both ends. The
sender drives valid from a flip-flop that it loads from its registered copy
of ready, so the loop holds four flip-flops (ready out, ready in, valid out,
port register) and up to four words arrive after the receiver lowers ready.
To lose nothing, each receiver drives ready high only while at least four
of its places (its port register included) will be free after this cycle's
push and pop. The update receive queues have 8 places (4.2), and the record
receive queues at the top have 4, so their ready is high only while they
will be empty after this cycle's pop. An
assertion in the receiver fails on a write to a full queue. A bank makes at
most one record every two cycles, so its record port sends at most every
other cycle, which keeps the top's receive queues within 3 entries.

The broadcast link (top to tiles) follows the same idea: ``bc_ready`` from
a tile is high only while the tile can store at least 6 more vectors than it
has received. The top sends a vector to all four tiles at once, and only
when its registered copy of every tile's ``bc_ready`` is high.

2.2 Update word
---------------

An update word (``up_data``, 64 bits, type ``update_t``) has the fields
below.

=============  ======  =====================================================
Bits           Field   Meaning
=============  ======  =====================================================
``[13:0]``     IM      lane sum, imaginary part, two's complement
``[27:14]``    RE      lane sum, real part, two's complement
``[38:28]``    BIN     bin; [38:36] select the bank
``[39]``       FIRST   write the sum alone; the old word is the old period
``[40]``       RET     with FIRST, return the old word as a record
``[41]``       FLUSH   record's FLUSH field
``[45:42]``    ANT_J   tile antenna q
``[47:46]``    ANT_I   bits 3 and 0 of tile antenna p, which is 0, 1, 8 or 9
``[63:48]``    PERIOD  record's PERIOD field
=============  ======  =====================================================

The accumulator adds 2k (mod 16) to ANT_I and ANT_J of updates that arrive
on update port k, so records carry array antennas.

2.3 Record word
---------------

A record port carries ``rec_data`` (97 bits), which is ``vis_data[99:0]``
of the interface (section 4.2 there) without bits [74:72]. Those bits are
the bank number, which the top inserts from the number of the port.

3 Tile (``xtile``)
==================

3.1 Ports
---------

The tile has the ports in the following table. Its signal ports are placed
on the edge that faces the accumulator.

================  ====  =====  ===============================================
Port              Dir   Width  Function
================  ====  =====  ===============================================
``clk``           in    1      core clock
``rst_n``         in    1      core reset, synchronous, active low
``bc_valid``      in    1      broadcast vector valid
``bc_sof``        in    1      vector 0 of a frame
``bc_sop``        in    1      with ``bc_sof``: the frame starts a base period
``bc_data``       in    128    rotated antenna vector
``bc_ready``      out   1      room for 6 more vectors (2.1)
``up_valid``      out   1      update valid
``up_ready``      in    1      accumulator can take updates (2.1)
``up_data``       out   64     update word (2.2)
``cfg_req``       in    1      one-cycle table access request
``cfg_we``        in    1      1 for a write
``cfg_addr``      in    6      table row (slot)
``cfg_wdata``     in    28     table word
``cfg_ack``       out   1      one-cycle pulse: access done
``cfg_rdata``     out   28     read data, valid with ``cfg_ack``
``cfg_flush``     in    1      one-cycle pulse: start a flush
``idle``          out   1      nothing held (3.6)
``scan_en``       in    1      scan shift enable
``scan_in``       in    1      scan chain input
``scan_out``      out   1      scan chain output
================  ====  =====  ===============================================

3.2 Block buffer
----------------

The block buffer is two 64x64 1R1W register files side by side, 128 bits
wide: the first holds ``bc_data[63:0]`` and the second ``bc_data[127:64]``.
Rows 0 to 31 are one half and rows 32 to 63 the other. Vector s of a block
is written to row s of the half being filled. The buffer is used as a ring
of 64 rows: a row is free once the last pass has read it, so the next block
can be written into a half that is still in its last pass. ``bc_ready`` is
high while the rows held and the port register add up to at most 58. Passes run back
to back, so a block takes exactly 64 cycles at LANES = 17 and the tile
never stalls the rated input by itself. Each half keeps the channel of its
block and whether its frame starts a base period.

3.3 Lanes
---------

Each lane has a registered 2:1 operand select by pass (antennas p and q of
its slot in that pass), a 4x4 complex multiplier in two register stages,
and a 14-bit accumulator for each part. A lane forms
x_p conj(x_q) on each of the 32 samples of the pass. At the end of the pass
its two sums move to the result buffer and the accumulator restarts.

3.4 Table, slot state and updates
---------------------------------

The 64x28 table (one single-port macro) is read once for each update. Each
slot also keeps, in flip-flops, a 4-bit phase field and its period state:
none, first period, later period, or opened. In states first period and
later period the field is the base-period phase of the integration period.
Opened is the first base period of a later period. Its phase is 0, and the
field holds L, the last phase of the period just closed. The tile counts
base periods from ``bc_sop`` (16 bits, from 0 at the first frame after
reset or flush).

When the update of slot s for channel c is made:

* A slot with EN = 0 returns to state none at phase 0.
* If c = 0 and the frame starts a base period, the phase advances. A slot
  with state none opens its first period at phase 0. Otherwise, if the
  phase has reached D - 1, the period closes, the state becomes opened and
  the field keeps the phase as L. Otherwise the phase increments, and an
  opened slot becomes later period.
* The update is FIRST when the frame starts a base period, the phase is 0
  and c mod 2^m = 0. RET = FIRST and state is opened.
* PERIOD = (base period count) - L - 1 for a first update, the start of
  the period that closes.

D is read from the table at each update. A CADENCE change therefore ends
the period under way at the first base period that begins once it has
lasted the new D, and PERIOD still gives its start. A table write that
changes EN, BASE or MERGE returns the slot to state none at phase 0, so
that it starts afresh. The table port reads the old word before it writes
the new one, and clears the state in the cycle after the write. This
orders the change after every update that read the old word and before
every update that reads the new one.

A flush first discards an incomplete block, waits until the tile has no
work, then walks slots 0 to 33 in use with a period open and each of their
bins in order, making the updates of interface section 5.6 with a zero
sum, FIRST = 1 and RET and FLUSH as that section says. A bin is reached
unless its slot is at phase 0, the current frame started a base period,
the frame is incomplete, and the bin's first channel has not been
processed. A reached bin has PERIOD = (base period count) - phase. An
unreached bin of an opened slot has PERIOD = (base period count) - L - 1,
and one of a slot in its first period is skipped. The walk then clears
every slot's state and the base-period count. The walk reads a slot's
state again in the cycle after its table read, so that a table write that
restarts the slot while the walk reads its word leaves the slot out.
``idle`` falls within 2 cycles of ``cfg_flush``.

3.5 Result buffer and update port
---------------------------------

The result buffer holds PASSES x LANES entries in groups of LANES, one group
per pass, and at least two groups. A pass that ends with no free group
stalls the lanes. Entries are issued out of order between banks and in
order within a bank: each cycle the oldest entry is sent whose bank differs
from the bank of the previous update sent, or the oldest entry if every
waiting entry is for that bank. This keeps the order of updates to any bin.
The update port sends at most one update a cycle.

3.6 Idle
--------

``idle`` is high when the tile holds no complete block, no result and no
update, and no flush is pending or running. A partial block does not count.

3.7 Table access
----------------

A ``cfg_req`` reads or writes one table row. The tile's own table reads
take priority, and ``cfg_ack`` follows in at most 70 cycles.

4 Accumulator partition (``xacc``)
==================================

4.1 Ports
---------

The accumulator partition has the ports in the following table.

===================  ====  =====  ============================================
Port                 Dir   Width  Function
===================  ====  =====  ============================================
``clk``              in    1      core clock
``rst_n``            in    1      core reset, synchronous, active low
``upK_valid``        in    1      update valid from tile K (K = 0 to 3)
``upK_ready``        out   1      update port K has room (2.1)
``upK_data``         in    64     update word (2.2)
``recB_valid``       out   1      record valid from bank B (B = 0 to 7)
``recB_ready``       in    1      top can take records from bank B (2.1)
``recB_data``        out   97     record word (2.3)
``stall``            out   1      an update waits for a bank this cycle
``idle``             out   1      no update or record held
``scan_en``          in    1      scan shift enable
``scan_in``          in    2      scan chain inputs
``scan_out``         out    2     scan chain outputs
===================  ====  =====  ============================================

4.2 Crossbar and arbitration
----------------------------

Each update port registers its update at the edge and queues it in an
8-entry queue (its port register counts as the first entry) whose ready
follows the credit rule (2.1) with four entries of margin. The queue is not
first-in first-out. Each cycle a port offers its oldest entry whose bank can
grant this cycle, where only the oldest entry for each bank in the port may
be offered, so the order of updates to one bank from one port is kept. Each
bank grants the lowest-numbered of the ports that offer it an entry, and a
port receives at most one grant a cycle. The choice between ports keeps no
state from one grant to the next, so the order of a table's grants depends
only on the entries offered in each cycle and not on the traffic before it.
A port that loses waits only while a lower-numbered port offers the same
bank. The tiles take the input in step, so a tile whose updates wait stops
the input, and the other ports then run out of entries. A bank refuses a
grant one or three cycles after its previous grant, so it can grant at gaps
of 2 or of 4 and more, and an idle bank grants at once. A FIRST update
with RET can be offered only when a slot of its bank's record buffer is
free, and the slot is reserved at the grant. While no slot is free the bank still grants
updates without RET from other ports. ``stall`` is high in a cycle in which
some port queue holds an entry and receives no grant.

Taking the head of each queue only, as a first-in first-out queue would,
lets a busy bank at one head block the other banks' updates behind it. The
four tiles run in step, so in the reference model's rate model this loses
about a ninth of the rate on legal tables (2.250 cycles per vector).

4.3 Bank pipeline
-----------------

The stages of an update granted at edge 1 are fixed as follows, so the
uncontended latency from the port register to the SRAM write is 6 cycles.

=====  ========================================================
Edge   Stage
=====  ========================================================
0      update in the port register
1      crossbar output register at the crossbar (the grant)
2      bank input register beside the bank
3      SRAM read
4      read data registered
5      add or first select, write data registered
6      SRAM write
=====  ========================================================

A read at grant + 2 and a write at grant + 5 never meet on the single SRAM
port, because grants are never 3 cycles apart. An update granted 2 cycles
after another to the same row takes that update's write data in place of
the SRAM read data (the only bypass). The sum is sign-extended from 14 to 32
bits. A FIRST update writes its sum alone; with RET it also places the old
word, with the update's PERIOD, FLUSH and antennas, into its reserved
record-buffer slot.

4.4 Record buffer
-----------------

Each bank has a record buffer of 12 entries and its own record port to the
top. Records leave in the order that they were made. A rollover of every
baseline on channel 0 brings about 17 records to each bank in one block,
while the scheduler at the top takes one record a cycle from all eight
banks, so most of the burst waits here.

5 Top level (``xeng``)
======================

The top registers the input link at the west edge in a two-entry skid
buffer, discards vectors until alignment (interface 5.4), and counts
vectors to make ``bc_sof`` and ``bc_sop``. It rotates and broadcasts each
vector to the tiles through two register stages. Tile t receives the
vector rotated by 2t antennas: its ``bc_data[8k+7:8k]`` is
``in_data[8((k+2t) mod 16)+7 : 8((k+2t) mod 16)]``.

Each record port has a 4-entry receive queue. The dump merge scheduler
takes one record a cycle from the eight queues in round-robin order into the
128-entry output queue, two 128x64 1R1W register files side by side
(record bits [63:0] and [99:64]). The queue feeds a two-entry output buffer
whose first entry drives ``vis_valid`` and ``vis_data``.

The register port captures each request in the ``rclk`` domain and passes
it to the ``clk`` domain with a four-phase handshake through two-stage
synchronizers. The ``clk``-side handshake state is reset by ``rrst_n``
(synchronized to ``clk``). It starts an access only when the core has been
out of reset for 4 cycles, and it drops and repeats an access that a core
reset interrupts. Table accesses go to the tile's ``cfg_*`` port. The core
reset reaches the partitions through one register stage.

6 Wrappers
==========

SRAMs, clock gates and synchronizers are reached only through the wrapper
modules in the following table.

=========================  ==================================================
Module                     Contents
=========================  ==================================================
``xeng_ram_1r1w_64x64``    fakeregfile_64x64
``xeng_ram_1r1w_128x64``   fakeregfile_128x64
``xeng_ram_1rw_64x28``     fakeram7_64x28
``xeng_ram_1rw_256x64``    fakeram_256x64
``xeng_clock_gate``        ICGx2 cell, test enable on ``scan_en``
``xeng_sync``              two-stage synchronizer
``xeng_reset_sync``        reset synchronizer, synchronous release
=========================  ==================================================
