..
   ============================================================================
   interface.rst : ports, registers and behaviour at the block boundary
   ============================================================================

=========================
X-engine slice: interface
=========================

1 Overview
==========

The X-engine slice ``xeng`` correlates 16 single-polarization antennas over
one 32-channel frequency slice. It takes antenna vectors on the input link,
forms the 136 baselines (120 cross products and 16 autocorrelations) with
channel merging and time integration set per baseline by a table, and returns
one 128-bit record for each finished integration bin on the visibility output.
A register port on its own clock loads the tables and reads status.

This document gives everything that is seen at the ports and registers. A
testbench written from it alone must be able to predict every record.

2 Clocks and resets
===================

The block has two clock domains. The following table lists them.

=========  =========  ==========  ===========================================
Clock      Period     Reset       Logic
=========  =========  ==========  ===========================================
``clk``    941 ps     ``rst_n``   input link, tiles, accumulator, queue,
                                  visibility output, core registers
``rclk``   8 ns       ``rrst_n``  register port, and the ``clk``-side state
                                  of the register handshake
=========  =========  ==========  ===========================================

The clocks are asynchronous to each other. ``rclk`` may stop while the
core runs, because the data path does not use it. Both resets are active low and
may be asserted and released at any time, independently of each other and
of the other clock. Each reset is synchronized inside its domain, so a reset
takes effect within three cycles of its clock after assertion and must be
held for at least four cycles of its clock. The block holds no state across
a reset of a domain other than the contents of its SRAMs.

2.1 Core reset alone
--------------------

While ``rst_n`` is asserted, and for 4 ``clk`` cycles after it is released
inside the block:

* ``in_ready`` and ``vis_valid`` are low, so no transfer takes place on the
  input link or the visibility output. Records in flight are lost.
* Every core register returns to its reset value, the counters are
  cleared, frame alignment is lost and every baseline has no open period
  (section 5.5).
* A register access that has been requested on the register port is held.
  It is carried out, and acknowledged, only after the core reset has ended.
  An access whose result was taken before the core reset took effect is
  still acknowledged, which can happen up to three ``rclk`` cycles after
  ``rst_n`` is asserted, because the core reset can be shorter than one
  ``rclk`` period.
  An access that the core reset interrupts (for example a table read whose
  reply is cleared) is carried out again from the start after the reset
  ends. Every access is therefore carried out exactly once, after the reset,
  and ``reg_ack`` never returns the result of an access that the reset
  discarded.

The tables are SRAM contents and keep their values through a core reset.

2.2 Register-port reset alone
-----------------------------

While ``rrst_n`` is asserted, ``reg_ack`` is low and no request is taken.
An access in progress when ``rrst_n`` is asserted is abandoned: a write may
or may not have been carried out, and the host must repeat it. The core
keeps running, and the data path is not disturbed.

3 Ports
=======

The block has the ports below. All inputs are sampled, and all outputs are
driven, on the rising edge of the clock named. Every input and output passes
through a flip-flop at the boundary, except ``scan_en`` and the clocks.

==================  =====  =====  ======  ====================================
Port                Dir    Width  Clock   Function
==================  =====  =====  ======  ====================================
``clk``             in     1      --      core clock
``rst_n``           in     1      async   core reset, active low
``in_valid``        in     1      clk     input vector valid
``in_ready``        out    1      clk     input vector taken when high with
                                          ``in_valid``
``in_sof``          in     1      clk     first vector of a frame
``in_data``         in     128    clk     antenna vector
``vis_valid``       out    1      clk     record valid
``vis_ready``       in     1      clk     record taken when high with
                                          ``vis_valid``
``vis_data``        out    128    clk     record
``rclk``            in     1      --      register-port clock
``rrst_n``          in     1      async   register-port reset, active low
``reg_req``         in     1      rclk    access request
``reg_we``          in     1      rclk    1 for a write, 0 for a read
``reg_addr``        in     12     rclk    word address
``reg_wdata``       in     32     rclk    write data
``reg_ack``         out    1      rclk    access done
``reg_rdata``       out    32     rclk    read data, valid while ``reg_ack``
``scan_en``         in     1      --      scan shift enable
``scan_in``         in     8      clk,    scan chain inputs
                                  rclk
``scan_out``        out    8      clk,    scan chain outputs
                                  rclk
==================  =====  =====  ======  ====================================

``scan_en`` must be low in functional operation. In test, ``scan_en``
changes only while the test clock is held, at least one shift period
(10 ns) after its last edge and before its next. Chains 0 to 6 shift on
``clk`` and chain 7 on ``rclk``. Chains 0 to 3 run through tiles 0 to 3,
chains 4 and 5 through the accumulator partition, chain 6 through the
``clk`` domain of the top level and chain 7 through its ``rclk`` domain.

3.1 Valid/ready links
---------------------

The input link and the visibility output follow one rule. A word is
transferred on a rising edge of ``clk`` at which both valid and ready are
high. The sender must hold valid high, and the word unchanged, until it is
transferred. The receiver may raise and lower ready in any cycle. Valid must
not depend on ready in the same cycle.

4 Data formats
==============

4.1 Antenna vector
------------------

An input vector holds one time sample of all 16 antennas. Antenna *k*
occupies ``in_data[8k+7:8k]``. The real part is the upper nibble and the
imaginary part the lower nibble, each a two's complement number from -8
to 7.

Vectors arrive in blocks of 32 samples of one channel. Channels 0 to 31 in
order form a frame of 1024 vectors, and ``in_sof`` is high on the first
vector of each frame (channel 0, sample 0). A base period is
``BASE_FRAMES`` frames.

4.2 Record
----------

Each record on ``vis_data`` returns one finished integration bin, in the
format below.

=============  ======  ===================================================
Bits           Field   Meaning
=============  ======  ===================================================
``[31:0]``     IM      imaginary part of the sum, two's complement
``[63:32]``    RE      real part of the sum, two's complement
``[74:64]``    BIN     accumulator bin (0 to 2047)
``[78:75]``    ANT_J   array antenna *j*
``[82:79]``    ANT_I   array antenna *i*
``[83]``       FLUSH   1 when the period was ended by a flush (5.6)
``[99:84]``    PERIOD  base period at which the closed integration period
                       began, modulo 2^16
``[127:100]``  --      zero
=============  ======  ===================================================

The value is the sum of x_i conj(x_j) over every sample of every channel
that the bin merges, over every frame of the integration period:
RE = sum(re_i re_j + im_i im_j) and IM = sum(im_i re_j - re_i im_j).

5 Operation
===========

5.1 Baselines
-------------

The array is covered by four identical tiles. Tile *t* sees the input
vector rotated by 2t antennas: tile antenna *k* is array antenna
(k + 2t) mod 16. Each tile forms the same 34 tile pairs {p, q}, numbered
by slot as in the following table, and gives them to array antennas
i = (p + 2t) mod 16 and j = (q + 2t) mod 16.

===========  ====================================================
Slot         Tile pair {p, q}
===========  ====================================================
0 to 3       {0,0}, {1,1}, {8,8}, {9,9}
4, 5         {0,8}, {1,9}
6 + 4(d-1)   {0, d}
7 + 4(d-1)   {8, (8+d) mod 16}
8 + 4(d-1)   {1, 1+d}
9 + 4(d-1)   {9, (9+d) mod 16}
===========  ====================================================

The last four rows hold for each distance d from 1 to 7, so slots 6 to 33
are {0,1}, {8,9}, {1,2}, {9,10}, {0,2}, {8,10}, and so on up to {0,7},
{8,15}, {1,8}, {9,0}. The four tiles together form each of the 136
baselines exactly once.

5.2 Baseline table
------------------

Each tile has a table of 64 words, one for each slot, written and read
through the register port (section 6.3). Slots 34 to 63 exist but have no
effect. A word holds the fields below.

=============  ========  ====================================================
Bits           Field     Meaning
=============  ========  ====================================================
``[10:0]``     BASE      pool base, the first bin of the slot
``[13:11]``    MERGE     m: 2^m adjacent channels share a bin (0 to 4)
``[17:14]``    CADENCE   D - 1: an integration period is D base periods
                         (D from 1 to 16)
``[18]``       EN        1 when the slot is in use
``[27:19]``    --        zero
=============  ========  ====================================================

A slot in use accumulates channel c into bin BASE + (c >> m), so it uses
the 32 >> m bins from BASE. A slot with EN = 0 sends no update and no
record. Bins of different slots in use must not overlap; the outcome of an
overlap is not specified.

The tables are SRAM and are undefined after power-up. Every table in use
must be written before ``ENABLE`` is set.

5.3 Bank rule
-------------

The 2048 bins are held in eight banks of 256, and bin bits [10:8] select
the bank. Each block (32 vectors of one channel) brings one update for each
slot in use. A bank can take 32 updates per block at the rated input, so
the full rate of one vector every two cycles is kept only while every bank
receives at most 20 updates from any block. The margin between 20 and 32
absorbs the bunching of updates from four tiles that run in step. A table that breaks this rule
still produces correct records, more slowly: the input link stalls, and
``UPDATE_STALLS`` counts the cycles in which an update waits. Dumps may be
bunched in any way, for example every baseline rolling over on channel 0;
the block buffers them and keeps the full rate for any table that keeps
the bank rule.

5.4 Frames, base periods and integration periods
------------------------------------------------

After a core reset, and after a flush, the block discards input vectors
(taking them from the link) until a vector with ``in_sof`` high arrives.
That vector starts frame 0 and base period 0. From then on the block counts
vectors itself: vector n (counted from 0) is sample n mod 32 of channel
(n >> 5) mod 32, and every 1024th vector starts a frame. A vector whose
``in_sof`` disagrees with this count sets ``SOF_ERR`` and is otherwise
treated as the count says.

Every ``BASE_FRAMES`` frames start a new base period, numbered from 0. For
each slot in use, an integration period is D base periods. The first begins
at base period 0, and the next at base periods D, 2D and so on. The
following rules hold when the table or ``BASE_FRAMES`` changes.

* A slot that is switched on, or whose BASE or MERGE changes, opens its
  first period at the first base period that begins with the new word in
  use. This holds also for a word written inside a base period.
* A new CADENCE applies to the period under way. That period ends at the
  first base period that begins once it has lasted the new D base periods.
* A new ``BASE_FRAMES`` applies from the frame under way. A base period
  ends with the first frame at whose end it holds at least ``BASE_FRAMES``
  frames, with the value then in force.

Changing CADENCE or ``BASE_FRAMES`` while enabled gives records whose
periods are not specified.

5.5 Updates and records
-----------------------

For each block of channel c in frame f, every slot in use adds its 32-sample
sum into bin BASE + (c >> m). The update is the first of its bin's period
when frame f is the first frame of the slot's integration period and
c mod 2^m = 0.

A first update replaces the bin's contents with its sum. Unless the period
is the slot's first, the replaced contents are returned as a record: the
finished value of the previous period, with PERIOD equal to the base period
at which that period began and FLUSH = 0. A slot starts afresh, so that a
first update of its next period returns nothing, after a core reset, after
a flush, when it is switched on and when its BASE or MERGE changes. A
period left open in bins that the slot no longer uses (because it was
switched off or moved) is not returned. A flush before the change returns
it.

Records appear on ``vis_data`` in an order that is not specified, except
that records of one bin appear in the order of their periods. Records wait
in the block's buffers, including a 128-entry output queue, while
``vis_ready`` is low. When the buffers are full the input link stalls.

5.6 Enable, disable and flush
-----------------------------

``in_ready`` is low while ``ENABLE`` is 0. Clearing ``ENABLE`` stops the
input without losing data. Vectors already taken are processed, and a later
``ENABLE`` continues the same frames and periods.

A flush returns every open integration period and starts the periods
afresh. It is started by writing 1 to ``CTRL.FLUSH`` while ``ENABLE`` is 0;
a flush request while ``ENABLE`` is 1 sets ``CFG_ERR`` and does nothing.
``STATUS.FLUSH_BUSY`` is high until every flush update has been made. A
flush does the following, in order:

1. The vectors of an incomplete block are discarded.
2. For every slot in use that has an open period, every bin of the slot is
   handled:

   * A bin that the current period has reached (its first update of the
     current period has been made) is returned with its partial sum,
     PERIOD equal to the start of the current period, and FLUSH = 1.
   * A bin that the current period has not reached still holds the previous
     period. It is returned with PERIOD equal to the start of the previous
     period and FLUSH = 0, or returns nothing if there was no previous
     period since the last core reset or flush.

3. Every slot is left with no open period, and frame alignment is lost
   (5.4). The first integration period after the flush therefore returns
   nothing, and a new stream starts with a vector with ``in_sof`` high.
   ``STATUS.ALIGNED`` falls during the flush, before ``FLUSH_BUSY``
   falls.

A flush that follows the last complete block of a period, with or without
an incomplete block after it, returns that period with FLUSH = 1.
``ENABLE`` may be set while a flush is busy. No vector is then taken until
``FLUSH_BUSY`` falls, and the new stream starts at a vector with ``in_sof``
high. Records of the flush leave through the queue like any others.
``STATUS.IDLE`` is high once the last of them has been taken from
``vis_data``.

6 Register port
===============

6.1 Protocol
------------

The register port is synchronous to ``rclk`` and uses a four-phase
handshake. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them all until ``reg_ack`` is high. The block
raises ``reg_ack`` when the access is done. For a read, ``reg_rdata`` is
valid while ``reg_ack`` is high. The host then lowers ``reg_req``, and the
block lowers ``reg_ack`` in response. A new access may be requested once
``reg_ack`` is low. Every access is done exactly once. ``reg_ack`` stays low
while the core is in reset (2.1).

The latency of an access is not fixed, and the host must wait for
``reg_ack``. Writes and reads take effect in the order that they are
acknowledged.

6.2 Register map
----------------

Addresses count 32-bit words. A read of an address not listed returns 0,
and a write to it does nothing. Bits not listed read 0.

=========  ================  ====  ======  ==================================
Address    Name              Type  Reset   Content
=========  ================  ====  ======  ==================================
``0x000``  ID                RO    fixed   0x58454E31
``0x001``  CTRL              RW    0       [0] ENABLE; [1] FLUSH, write 1 to
                                           flush, reads as FLUSH_BUSY
``0x002``  STATUS            RO    --      [0] IDLE, [1] FLUSH_BUSY,
                                           [2] ALIGNED
``0x003``  ERROR             W1C   0       [0] SOF_ERR, [1] CFG_ERR
``0x004``  BASE_FRAMES       RW    1       [8:0] frames per base period,
                                           1 to 256
``0x005``  VECTORS           RO    0       vectors taken from the input link
``0x006``  RECORDS           RO    0       records sent on ``vis_data``
``0x007``  INPUT_STALLS      RO    0       cycles with ``ENABLE`` set,
                                           ``in_valid`` high and ``in_ready``
                                           low
``0x008``  UPDATE_STALLS     RO    0       cycles in which an update waits
                                           for a bank (5.3)
``0x009``  QUEUE             RO    0       [7:0] records in the output queue,
                                           leaving out up to three that wait
                                           in the output buffer, [23:16]
                                           highest count since reset
``0x100``  TABLE             RW    --      tile t = addr[7:6], slot =
 to                                        addr[5:0]; format in 5.2
``0x1FF``
=========  ================  ====  ======  ==================================

The counters are 32 bits wide, wrap, and are cleared by the core reset. A
read of QUEUE while the queue grows can show [23:16] one below [7:0].

STATUS.IDLE is high when the block holds no vector of a complete block, no
update and no record, so a read of the RECORDS counter then counts every
record that the input so far has produced. STATUS.ALIGNED is high when
frame alignment has been found (5.4).

6.3 Writes that are refused
---------------------------

The block refuses the following writes. A refused write changes nothing
but sets ``CFG_ERR``, and is acknowledged as usual:

* BASE_FRAMES whose whole 32-bit value is 0 or above 256;
* a table word with MERGE above 4, with BASE + (31 >> MERGE) above 2047,
  or with any of bits [31:19] set;
* CTRL with FLUSH = 1 while ENABLE is 1, while a flush is busy, or when
  the same write sets ENABLE.

A table word may be written while ``ENABLE`` is 1, or after ``ENABLE`` is
cleared but before ``STATUS.IDLE`` is high. Each update then uses either
the old or the new word, and which one is not specified. A change of BASE
or MERGE starts the slot afresh (5.5) from the first update that uses the
new word.

6.4 Reads and writes that meet
------------------------------

A table read or write and the tile's own table reads use one SRAM port. The
tile's reads come first, so an access can wait for up to a block. Counters
read while they change return the value before or after the change.

7 Rates
=======

The rated input is one vector every two ``clk`` cycles, sustained for any
table that keeps the bank rule (5.3). Each record takes one cycle of the
visibility output, and a flush, a reset or ``vis_ready`` low stops the
output without losing records, except as 2.1 states.

The uncontended latency of an update, from the accumulator's input port
register to the write in its bank, is 6 cycles.
