Brocket-MCE interface
=====================

Brocket-MCE serves eight DRAM channels from two 64-bit request streams. Each
channel partition ``mce_channel`` drives its row and column commands from its
own divided clocks. What is seen at the ports of ``mce_top`` and
``mce_channel`` is given here cycle by cycle where it matters, with the
outcome wherever two requests or events can meet on one address or resource,
and the testbench and the reference model are written from it. Times are counted
in core cycles, where edge ``t`` is the ``t``-th rising edge of ``clk_core``.
A register "loads at edge t" when its new value appears just after edge ``t``.

Parameters
----------

=================  =======  ===============================================
Name               Value    Meaning
=================  =======  ===============================================
``CHANNELS``       8        channel partitions in the block
``BANKS``          24       banks per channel (16 to 48 allowed)
``EPB``            5        queue entries per bank, ``floor(128 / BANKS)``
``SEQ_W``          9        width of the per-channel arrival stamp
``EPOCH_W``        5        width of the per-channel arrival epoch
``SEQ_HOLD``       224      stamp distance that stalls stamping
``HOLD_LIMIT``     1024     longest stall of stamping, in core cycles
``SYNC_LAT``       10       core cycles from ``div_sync`` to the realigned edge
``RESET_WAIT``     480      length of the wait after reset release
=================  =======  ===============================================

Top-level ports
---------------

=====================  =====  ========  ==========  ===========================
Port                   Dir    Width     Clock       Meaning
=====================  =====  ========  ==========  ===========================
``clk_core``           in     1                     800 MHz core clock
``clk_shift``          in     1                     scan shift clock, 100 MHz
``rst_n``              in     1         async       reset, active low
``div_sync``           in     1         clk_core    divider realignment pulse
``test_mode``          in     1         static      1 in scan shift
``scan_enable``        in     1         clk_shift   1 while shifting
``scan_in``            in     34        clk_shift   chain inputs
``scan_out``           out    34        clk_shift   chain outputs
``req0_valid``         in     1         clk_core    stream 0 valid
``req0_ready``         out    1         clk_core    stream 0 ready
``req0_data``          in     64        clk_core    stream 0 packet
``req1_*``             --     --        clk_core    the same for stream 1
``row_cmd_N``          out    24        clk_row     row command of channel N
``col_cmd_N``          out    16        clk_col     column command of channel N
``col_tag_N``          out    10        clk_col     tag of that column command
``row_clk_N``          out    1                     forwarded clk_row of channel N
``col_clk_N``          out    1                     forwarded clk_col of channel N
=====================  =====  ========  ==========  ===========================

``N`` runs from 0 to 7. Scan chains ``4N`` to ``4N+3`` run inside partition
``N``, and chains 32 and 33 inside the top.

Request streams
---------------

A transfer takes place on every core edge at which ``reqK_valid`` and
``reqK_ready`` are both 1. ``reqK_ready`` comes straight from a register and
does not depend on ``reqK_valid`` in the same cycle. The sender holds
``reqK_data`` while ``reqK_valid`` is 1 and ``reqK_ready`` is 0. The sender
may lower ``reqK_valid`` without a transfer.

Bit 63 of the packet tells requests from configuration packets.

Request packet (bit 63 = 0):

========  ========  =======================================================
Bits      Field     Meaning
========  ========  =======================================================
63        kind      0
62        write     1 for a write, 0 for a read
61:52     tag       returned on ``col_tag_N`` with the column command
51:32     --        ignored
31:17     row       DRAM row
16:11     bank      DRAM bank, taken modulo ``BANKS``
10:8      channel   channel partition
7:0       column    DRAM column
========  ========  =======================================================

Configuration packet (bit 63 = 1):

========  ========  =======================================================
Bits      Field     Meaning
========  ========  =======================================================
63        kind      1
62:52     --        ignored
51:48     index     parameter index from the table below
47:16     --        ignored
15:0      value     new value, taken modulo the field width
========  ========  =======================================================

The parameters are in core cycles. The reset value of each is the slowest
legal one. A value outside the legal range gives undefined DRAM timing. No
request is lost, except that an illegal tREFI or tRFC can stop every channel
and both streams until a reset. Indexes 14 and 15 are ignored.

=====  ==============  ====  ===========  =====  =========================================
Index  Name            Bits  Legal        Reset  Rule enforced
=====  ==============  ====  ===========  =====  =========================================
0      ``tRCD``        6     4 to 32      32     ACT to RD or WR, same bank
1      ``tRP``         6     4 to 32      32     PRE to ACT, same bank, and PREA to ACT or REF
2      ``tRAS``        7     8 to 64      64     ACT to PRE, same bank
3      ``tRC``         7     12 to 96     96     ACT to ACT, same bank, and ACT to REF
4      ``tRRD``        5     4 to 16      16     ACT to ACT, any two banks
5      ``tFAW``        7     16 to 64     64     at most four ACTs in any tFAW cycles
6      ``tCCD``        4     2 to 8       8      column command to column command
7      ``tWTR``        5     2 to 16      16     WR to RD
8      ``tWR``         6     4 to 32      32     WR to PRE, same bank
9      ``tRTP``        5     2 to 16      16     RD to PRE, same bank
10     ``tREFI``       13    512 to 6240  6240   REF to REF, nominal
11     ``tRFC``        9     64 to 480    480    REF to any row command
12     ``act_budget``  7     0 to 127     8      ACTs over all channels per window
13     ``act_window``  5     1 to 16      16     window length in row slots
=====  ==============  ====  ===========  =====  =========================================

tREFI must also be at least twice the sum of tRP and tRFC, to leave time for
traffic between refreshes.

A constraint "A to B is at least T" holds between the launch edges of the two
commands at the channel's command ports. It is checked at every channel,
across resets and sync pulses, because the DRAM die keeps its state through
both. PREA counts as a PRE to every bank.

A configuration packet accepted at edge ``a`` is in force in the arbiter from
edge ``a + 6``, and in every partition for each command launched from edge
``a + 8`` on. A command launched in between may follow either value. The
timers of a command launched before ``a + 8`` run out with the value that it
followed, and every command launched from ``a + 8`` on uses the new value for
its own timers. Checking a pair of commands across a change, the smaller of
the old and the new value applies.
When both streams carry a configuration packet on one edge, stream 0's is
applied first, and stream 1's one cycle later. The order of a configuration
packet against requests already accepted is free.

Request order
-------------

Requests are ordered in a channel by the edge at which their transfer took
place, with stream 0 before stream 1 on the same edge. The mapper stamps
each request with the channel's ``SEQ_W``-bit stamp and ``EPOCH_W``-bit epoch
in that order (section "Queue entries"). Requests of one stream to different
channels keep no order between them. The orders that the block keeps are
these.

* Requests to one bank of one channel issue their column commands in arrival
  order, whatever their rows. A read after a write to the same address
  therefore reads the written data, and the reverse.
* Across banks the column scheduler picks, at each column slot, the oldest
  eligible head that is ready (first-come first-served, as in
  *Mode-Controlled Dataflow Modeling of Real-Time Memory Controllers*,
  section "Dynamically scheduled memory controller").
* Reads and writes go ahead of activates. A head that needs an ACT or a PRE
  never holds up a younger head whose row is open.
* Each request gets exactly one column command, with its own tag, bank,
  column and direction, and no other command carries its tag.

Each bank keeps two entries in its partition, the head and the next. Only the
head can issue. A request accepted at edge ``a`` into a channel that holds no
other request is written into its bank's head at edge ``a + 11``. A head
written at edge ``e`` is eligible for the column slot ``c`` when
``e <= c - 3``, and for the row slot ``r`` when ``e <= r - 6``.
When a head's column command is chosen, the next entry becomes the head on
the same edge, and is eligible for the following column slot. A head is
ready for a column command when its bank is open on its row, tRCD
has run out since the bank's ACT, and the channel's tCCD and tWTR allow the
slot.

Of the heads that need a row command (ACT to a closed bank, PRE to a bank
open on another row) and whose timing allows it, the oldest gets the row
slot. A bank open on the head's row is never precharged for a younger
request.

Example (directed case ``fcfs_next_entry``). Bank 0 holds A (stamp 40) then
B (stamp 41), both hits on the open row, and bank 1 holds C (stamp 42), also
a hit. With tCCD of 2 the column commands leave as A, B, C in three
consecutive column slots.

Divided clocks and div_sync
---------------------------

Each partition divides ``clk_core`` by 2 (``clk_col``) and by 4
(``clk_row``). Both rise together on every fourth core edge, and ``clk_col``
rises in between as well. The forwarded copies ``col_clk_N`` and
``row_clk_N`` leave at the outer edge of each partition.

The dividers are set by ``div_sync`` alone. When ``div_sync`` is 1 at edge
``t``, both divided clocks of all eight channels are low in core cycle
``t + 9`` and rise at edge ``t + SYNC_LAT``, and then run on from there.
Across the realignment one high or low phase of a divided clock can be as
short as one core cycle. A model of the bond-side dividers that follows the
same rule therefore sees every edge of ours, with none lost or extra.

Reset does not touch the dividers, the phase counter or the sync pipeline.
After power-up ``div_sync`` must be pulsed once while ``rst_n`` is held, at
least ``SYNC_LAT + 2`` cycles before the release. Until then the divided
clocks are undefined.

A partition's sync notice register loads at ``t + 3``, and the partition acts
on it from the next edge. From then until the realigned edge it raises no
activate request, the arbiter makes and charges no grant, and no command
register loads, so the command ports carry NOP on every divided edge from
``t + 5`` to ``t + 10``. A command staged at or before ``t + 3`` leaves at
``t + 4`` at the latest, on the old phase. The realigned edge ``t + 10``
itself carries NOP. The first row decision is made on that edge, for the row
slot ``t + 14``, and the first column command can leave at ``t + 12``. An ACT
whose grant would have been used inside the window is dropped as if denied,
and raised again after it. The DRAM
timing rules hold across the realignment, because the timers count core
cycles from the edges on which commands really left.

Command ports
-------------

A row command is launched on a rising edge of ``clk_row`` and stays for one
``clk_row`` period, and a column command likewise on ``clk_col``. The DRAM
die samples each on its next rising divided edge.

Row command, ``row_cmd_N[23:0]``:

========  ========  ======================================================
Bits      Field     Meaning
========  ========  ======================================================
23:21     op        0 NOP, 1 ACT, 2 PRE, 3 PREA, 4 REF
20:15     bank      bank for ACT and PRE, else 0
14:0      row       row for ACT, else 0
========  ========  ======================================================

Column command, ``col_cmd_N[15:0]``, with ``col_tag_N[9:0]``:

========  ========  ======================================================
Bits      Field     Meaning
========  ========  ======================================================
15:14     op        0 NOP, 1 RD, 2 WR
13:8      bank      bank
7:0       column    column
========  ========  ======================================================

With NOP every other bit of the command and the tag is 0.

Activate loop and budget
------------------------

A row slot ``r`` is a rising edge of ``clk_row``. The decision for slot ``r``
is made at core edge ``r - 4``, where an ACT raises ``act_req``. The top's
arbiter input register loads at ``r - 3`` and its grant register at
``r - 2``. The partition's ``act_grant`` register loads at ``r - 1``, and the
ACT leaves at ``r`` if it was granted. From ``r - 4`` the requested ACT
counts as an ACT at ``r`` in the bank and channel timers (tRRD, tFAW, tRC,
tRCD). On denial it is taken out again, and the same ACT is raised again at
the next decision edge ahead of any other row command, unless a refresh or a
sync has become due.

The arbiter grants at most ``act_budget`` ACTs over all eight channels in any
``act_window`` consecutive row slots. When more channels ask than the budget
allows, it grants them in rotating order, starting after the last channel
granted in the previous granting slot's scan, and at channel 0 after reset.
After reset it grants nothing for the first 16 row slots, because the
window could have been full before the reset.

With ``act_budget`` at 0 no ACT is granted, so a channel issues only row hits,
and none after its next refresh has closed every bank. Its other requests
stay queued, and once its places are full (seven for each bank, four in the
staging FIFO) a stream stops when both its waiting requests are for that
channel, or one is and the other is for another full channel, with every
packet behind them. A channel is full in the same way while it holds
requests of 15 closed epochs and a sixteenth is due (section "Queue
entries"), which takes fifteen requests that each waited a whole hold for an
ACT. A sender that sets the budget to 0 must therefore restore it on a
stream that is not stopped in this way.

Refresh
-------

Refresh is all-bank. Every partition counts core cycles from reset release in
a refresh counter that returns to 0 after ``tREFI - 1`` (or on any edge where
it is at or above the ``tREFI`` in force, after a change). Channel ``N``
becomes due each time its counter equals ``N * floor(tREFI / 8)``. A due that
comes up to the edge on which the channel's pending REF is decided (four edges
before it leaves) is served by that REF, and a later one gets a REF of its
own. The counters of all eight partitions run in step and see every change of
tREFI on the same edge, so the eight channels stay an eighth of tREFI apart
whatever tREFI is set to. Once due, the channel raises no new ACT and
chooses no further column command. An ACT already in the loop finishes or is
denied. When its bank timings allow, the channel sends PREA if any bank is
open, then REF once tRP after the PREA and tRC after the last ACT have
passed, and resumes tRFC after the REF. Heads waiting for an ACT keep their
order through the refresh.

Normally REF follows REF within ``tREFI + 160`` cycles. Across a reset the
gap can reach twice tREFI plus the reset's length, which DDR devices allow as
postponed refresh.

Reset
-----

``rst_n`` is synchronized at the top by two flip-flops, stretched to at least
8 core cycles (two row periods) and released in all eight partitions and the
top on the same core edge. Every register on ``clk_col`` and ``clk_row``
loads its idle value (NOP, tag 0) while reset is held, because the dividers
keep running. There is one reset. The divided clock domains have no reset of
their own, and cannot be reset apart from the core domain.

While reset is held, ``req0_ready`` and ``req1_ready`` are 0. The release is
edge ``Y + 11``, where ``Y`` is the first edge at which ``rst_n`` is sampled
high, and ``reqK_ready`` is 1 from edge ``Y + 13``. A command launched more
than 12 core cycles after ``rst_n`` is first sampled low is NOP, and the ports
keep NOP until the first command after the release. A request offered in the first cycle after
``reqK_ready`` returns to 1 is accepted as in any other cycle.

The DRAM die is not reset. After the release each partition waits
``RESET_WAIT`` cycles, which cover the slowest legal tRAS, tRC, tWR, tRTP and
tRFC from a command that left just before the reset, then sends PREA on the
first row slot at or after release + ``RESET_WAIT`` + 5, and sends nothing
else before it. Its first ACT or REF follows tRP (reset value) after the
PREA. Requests accepted meanwhile wait in the queues.
A request accepted before the reset and not yet issued is lost, and none of
its commands leaves after the reset. Because ``rst_n`` passes a synchronizer,
the reset takes hold three edges after ``rst_n`` is first sampled low at edge
``X``. Transfers at ``X + 1`` and ``X + 2`` therefore count as accepted before
the reset, and ``reqK_ready`` is 0 from ``X + 3`` on.

Partition ports
---------------

All partition ports are on ``clk_core`` but the clocks, static pins and the
command outputs. Every input and output passes through a register at the
partition's edge, except clocks, static pins and ``q_rd_data``, which comes
straight from the SRAM's output pins.

==================  ===  =====  ===========================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================
``clk_core``        in   1      core clock (clk_shift in scan shift)
``rst_n``           in   1      synchronous reset from the top, active low
``test_mode``       in   1      static, 1 in scan shift
``scan_enable``     in   1      scan shift enable
``scan_in``         in   4      chain inputs
``scan_out``        out  4      chain outputs
``channel_id``      in   3      static strap, the channel's number
``sync_pulse``      in   1      sync notice, registered at ``t + 3``
``q_push_valid``    in   1      one request was written to the queue SRAM
``q_push_bank``     in   6      its bank
``q_rd_en``         out  1      read the queue SRAM on the next edge
``q_rd_addr``       out  7      SRAM entry to read
``q_rd_data``       in   64     SRAM read data, one edge after the read
``q_pop_valid``     out  1      one SRAM entry of a bank is free again
``q_pop_bank``      out  6      its bank
``seq_hold``        out  1      stall stamping for this channel
``act_req``         out  1      activate request
``act_grant``       in   1      activate grant
``cfg_valid``       in   1      configuration write
``cfg_addr``        in   4      parameter index
``cfg_data``        in   16     parameter value
``row_cmd``         out  24     row command, on clk_row
``col_cmd``         out  16     column command, on clk_col
``col_tag``         out  10     column tag, on clk_col
``row_clk``         out  1      forwarded clk_row
``col_clk``         out  1      forwarded clk_col
==================  ===  =====  ===========================================

Queue entries
-------------

Bank ``b`` owns SRAM entries ``b * EPB`` to ``b * EPB + EPB - 1``, used as a
ring. The mapper writes at its write pointer and holds one credit per free
entry. The partition counts pushes, reads at its read pointer, and returns a
pop credit when it reads. An entry written at edge ``t`` can be read from
edge ``t + 1``. The push notice is registered, so a read of a new entry comes
at least two edges after its write. A pop credit loaded at edge ``e`` belongs
to a read at ``e + 1``, so the mapper writes that entry again at ``e + 2`` at
the earliest. The SRAM entry holds:

========  ========  =====================================================
Bits      Field     Meaning
========  ========  =====================================================
63:49     --        0
48:44     epoch     arrival epoch
43:35     seq       arrival stamp
34        write     direction
33:24     tag       tag
23:9      row       row
8:1       column    column
0         valid     1
========  ========  =====================================================

Requests of a channel are ordered by epoch and, within one epoch, by stamp.
Stamps compare modulo 512 (``2 ** SEQ_W``) and epochs modulo 32
(``2 ** EPOCH_W``). A stamp ``a`` is older than ``b`` when ``(b - a) mod
512`` lies in 1 to 255, and an epoch ``a`` is older than ``b`` when ``(b -
a) mod 32`` lies in 1 to 15. The mapper counts the writes of each channel
for the stamp. The partition counts push notices, so it knows the next
stamp, and raises ``seq_hold`` while a request of the open epoch trails that
count by ``SEQ_HOLD`` or more. The mapper then stops writing that channel's
SRAM. Up to ``EPB * BANKS + 2 * BANKS + 4`` requests can be in flight in a
channel (queue entries, heads and next entries, and staging places, 172 at
24 banks), and ``seq_hold`` reaches the mapper within 8 cycles of the push
that raised it, so two requests of the open epoch never lie more than 233
apart. While a channel is held its staging FIFO fills, and a stream whose
waiting requests are all for that channel then stalls.

A hold ends when the trailing request issues before ``HOLD_LIMIT`` (1024)
cycles of ``seq_hold``. A hold that reaches ``HOLD_LIMIT`` ends only by a
freeze: the partition's epoch count steps on the last edge of the hold,
every request then queued keeps the epoch it was written with, and the
channel takes pushes again. The freeze waits while a head holds the epoch
that the new one would alias (that is, 15 epochs are closed and live), and
for a few cycles while a bank's entries have no head. The mapper counts
``seq_hold`` the same way, one edge later, and steps its own epoch count as
a hold of at least ``HOLD_LIMIT`` cycles ends, before it writes again. Both
counts are 0 after reset. The order is exact for every request, however long
it waits.

When two heads of a partition are written on one edge (a promotion and a
refill), their mutual order comes from their own two stamps, not from the
heads they replace.
