Brocket-MCE specification
=========================

Brocket-MCE is the DRAM command engine under one bonded DRAM region of the
inference accelerator. It serves eight DRAM channels. Requests and
configuration packets arrive on two 64-bit valid/ready streams from the memory
NoC, are sorted by channel and bank into one queue SRAM per channel, and leave
as row and column commands. The accelerator carries eight copies of the block,
one under each DRAM region, for 64 channels in all.

The DRAM die samples our commands on clocks that it divides from
``clk_core`` itself. For that reason each channel partition drives its command
ports from real divided clocks (``clk_col`` at 400 MHz and ``clk_row`` at
200 MHz), which a common sync pulse aligns with the die's own dividers. Clock
enables would not do, because the die has no way to see them.

The block is built in ASAP7 for 800 MHz. It holds eight channel partitions,
the shared top logic and eight ``fakeregfile_128x64`` SRAMs (128 words of 64
bits, separate read and write clocks, one read and one write port). It
sustains two requests per core cycle over its eight channels. A channel
issues at most one column command every two core cycles and one row command
every four.

Ports, packet formats, the orders that the block keeps and the DRAM timing
rules are defined in *Brocket-MCE interface* and are not repeated here. A
section named in quotes below is a section of that document unless another
title is given. Run records are the files in ``runs/``.

Levels and partitions
---------------------

We build the block in two levels. The channel partition is hardened once and
placed eight times. The top holds everything that the channels share.

=========  ===============  ==========================  =======  ===================  ========  ==========================
Level      Module           Instances                   Planned  Synthesized          Layers    Sign-off configuration
=========  ===============  ==========================  =======  ===================  ========  ==========================
partition  ``mce_channel``  ``u_channel_0`` to ``_7``   25,000   24,426 (24 banks)    M1 to M6  ``signoff/mce_channel.toml``
top        ``mce_top``      one                         23,500   23,056 (24 banks)    M1 to M7  ``signoff/mce_top.toml``
=========  ===============  ==========================  =======  ===================  ========  ==========================

The synthesized counts are the flow's own (``make synth-channel`` and
``make synth-top``). The top was first planned at
15,000 cells, and section "Size of the top" below shows where its cells are
and why the plan is now 23,500. The limits of each level are in
``signoff/mce_channel.limits.toml`` and ``signoff/mce_top.limits.toml``.
Their cell settings are twice the first planned counts because synthesis
settings alone move a count by half. The planned counts are held by
``BANKS`` and by the project's own report of the synthesized count.

``BANKS`` is the sizing parameter, and it is 24. A partition grows by about
1,000 cells a bank. Its first synthesis gave 15,728 cells at 16 banks, 24,144
at 24 and 32,279 at 32 (run record r01), so 24 banks come nearest the planned
25,000 and lie within the 16 to 48 that the architecture allows. The command
rate does not depend on ``BANKS``. Each bank owns ``floor(128 / 24)``, that is
five, queue entries, so 120 of the 128 SRAM entries are in use. The mapper
takes the packet's 6-bit bank field modulo 24, so a field of 30 selects
bank 6.

Top units, all on ``clk_core``:

========================  ====================================================
Unit                      Function
========================  ====================================================
``stream_port`` (two)     input register and skid buffer, ``reqK_ready`` from a
                          register, requests told apart from configuration
                          packets by bit 63
``address_mapper``        channel and bank decode, and one ``mapper_lane`` per
                          channel with a four-entry staging FIFO, per-bank
                          credits, arrival stamps, SRAM writes and push notices
``queue_sram`` (eight)    wrapper around ``fakeregfile_128x64``, with the read
                          and write clocks behind their own clock gates
``power_arbiter``         activate requests of all eight channels, rotating
                          priority, rolling-window count against the activate
                          budget, registered grants
``config_unit``           timing parameters and the activate budget, sent to the
                          partitions and the arbiter on a registered bus
``clock_reset``           test clock mux at the ``clk_core`` root, reset
                          synchronizer, stretch and release pipeline,
                          ``div_sync`` pipeline with equal latency to all
                          partitions
========================  ====================================================

Partition units, on ``clk_core`` unless noted:

=====================  =====================================================
Unit                   Function
=====================  =====================================================
``queue_refill``       per-bank occupancy from push notices, refill pick,
                       SRAM read, pop credits back to the mapper
``bank_head``          head and next entry of every bank
``age_matrix``         one order bit for every pair of heads
``sequence_hold``      stamp count from push notices, ``seq_hold`` from the
                       distance of the open epoch's oldest request to it,
                       hold limit, epoch count and freeze
``bank_fsm`` (BANKS)   bank state, open row, tRCD, tRP, tRAS, tRC, tWR and
                       tRTP counters, registered row-hit bit
``channel_timer``      tCCD, tRRD, tWTR, the four-activate window, refresh
``issue_select``       registered ready vectors and the oldest-ready select
``act_request``        activate request and grant, aligned to row edges
``clock_divider``      divide-by-2 and divide-by-4 registers, phase counter,
                       test muxes, forwarded clocks
``command_out``        column command and tag registers on ``clk_col``, row
                       command register on ``clk_row``
``config_regs``        copy of the timing parameters from the bus
=====================  =====================================================

Size of the top
~~~~~~~~~~~~~~~

The table gives the cells of each top unit from the hierarchical synthesis of
the top with the clock gates of release 1.1, made and summed by
``scripts/unit_counts.py``.
The script runs the flow's own synthesis target (``make synth-top``) in a
build folder of its own with every module kept (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``), so the Liberty files, the don't-use list and
the ABC script are those of the flow. It then adds up the Yosys ``stat``
report over the module instances. The partitions and the queue SRAMs are left
out, and the area is that of the synthesized cells, before the flops are
swapped for scan flops. To regenerate the table::

    python3 scripts/unit_counts.py --work build/unit_counts \
        --flat-stat build/top/reports/asap7/mce_top/base/synth_stat.txt

==================  =========  ======  =====  ==========  =====================================================================
Unit                Instances  Cells   Flops  Area (um2)  Contents
==================  =========  ======  =====  ==========  =====================================================================
``stream_port``             2   1,236    296       163.4  input register, two-entry skid buffer, ready
``address_mapper``          1     526     90        62.4  channel and bank decode, take decision, lane input registers
``mapper_lane``             8  18,926  3,144     2,409.6  staging FIFO, bank credits and ring pointers, stamp, SRAM write
``power_arbiter``           1   1,327    146       168.6  window history and sum, rotating grant
``config_unit``             1     162     42        22.8  broadcast bus and pending packet
``clock_reset``             1      73     27        11.0  root clock mux, reset synchronizer, stretch and copies, sync pipeline
``queue_sram``              8      56      0         7.8  two SRAM port clock gates and their enables
top level                   1       4      0         0.2  tie cells and buffers outside the units
total                          22,310  3,745     2,845.8  partitions and SRAMs left out
flat synthesis                 21,753  3,745              the flow's own (``make synth-top``)
==================  =========  ======  =====  ==========  =====================================================================

The flat row is the flow's own synthesis of the same RTL. The hierarchical
total is 557 cells (2.6%) above it with the same 3,745 flops and 282 clock
gates, so the difference is all in the logic. ABC maps each module on its own,
with no optimization across module ports, and each module gets its own tie
cells and buffers. For the same reason the eight lanes, which are identical,
differ by a few cells.

The mapper lanes hold 85% of the top. Each lane has 393 flops: a five-bit
credit thermometer and a three-bit ring write pointer for each of its 24
banks (192), a staging FIFO of four places with 34 payload and 5 bank bits
each (156), and 45 for the FIFO pointers, the pick, the stamp and the SRAM
write registers. Scan adds no cells at this stage, because the flops are
swapped for scan flops after the floorplan. The kit has no flop with a load
enable. Behind their clock gates most register groups need no feedback
multiplexer, because the gate opens exactly when they load (section "Clock
gating"). The bank credits and the FIFO counts keep theirs, since their gates
open for more cases than those in which they change. Most of the other cells
are buffers that ABC adds for fanout, and inverters, because the kit's flops
have only an inverted output. Release 1.0, without the gates, had 3,787
flops and 23,056 cells in the flat synthesis; the gated lanes also lost a
duplicate of the pick index that synthesis had kept behind its multiplexer.

We plan the top at 23,500 cells. The first plan of 15,000 was low because
the mapper lanes alone come to 18,926 cells. They hold the credits and ring
pointers of all 192 banks of the block (1,536 flops with their update logic)
and eight staging FIFOs (1,248 flops).

Clocks and modes
----------------

=============  ==========================  ===========  ==========================  =================================================
Clock          Source                      Frequency    Relation                    Where it is defined
=============  ==========================  ===========  ==========================  =================================================
``clk_core``   top port, west edge         800 MHz      main clock                  top port ``clk_core`` and partition port
                                           (1.25 ns)                                ``clk_core``
``clk_col``    divide-by-2 register in     400 MHz      synchronous, rises on       output of the test mux after the divider, in
               each partition              (2.5 ns)     every second core edge      each partition. At the top, ``clk_col_N`` on
                                                                                    partition N's ``col_clk`` pin
``clk_row``    divide-by-4 register in     200 MHz      synchronous, rises on       as ``clk_col``, and ``clk_row_N`` on
               each partition              (5.0 ns)     every fourth core edge,     ``row_clk`` at the top
                                                        together with ``clk_col``
``clk_shift``  test port, west edge        100 MHz      shift mode only, replaces   top port ``clk_shift``. In the partition's shift
                                           (10 ns)      all three                   constraints it is created on port ``clk_core``
=============  ==========================  ===========  ==========================  =================================================

A generated clock is defined on a pin after the divider register, never on
the register's own output. The test mux is built from kit cells in the
``clock_mux`` wrapper, which gives its output pin a fixed name for the
constraints to find. Every clock carries 30 ps of setup and 10 ps of hold
uncertainty. Setup is timed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS
and FF.

=========  =============  ===============  ==================================
Mode       ``test_mode``  ``scan_enable``  Clocks
=========  =============  ===============  ==================================
``func``   0              0                ``clk_core``, ``clk_col``,
                                           ``clk_row``
``shift``  1              1                ``clk_shift`` on every flop
=========  =============  ===============  ==================================

Data flow
---------

A request is accepted by a stream port, decoded and stamped by the mapper,
staged, and written at its bank's tail in its channel's queue SRAM. The
partition then reads it into the bank's head or next entry, waits for the bank
to be open on the right row, and issues its column command in
first-come first-served order. Everything before the command registers runs on
``clk_core``.

Request path at the top
~~~~~~~~~~~~~~~~~~~~~~~

Each stream port registers the packet and holds a skid buffer behind
``reqK_ready``, which comes from a register. Configuration packets go to
``config_unit``, and requests go to the mapper. At most two requests of a
stream wait, in its input register and skid buffer. The mapper takes the
channel and bank from the packet and places the request in the channel's
staging FIFO. Arrival order (stream 0 before stream 1 on the same edge) is
kept within each channel only, so the mapper can take either of a stream's
two waiting requests. Every waiting request carries the number of the other
stream's waiting requests that are older than it (at most two), which falls
when the other stream loses one of them. A request is taken when its
channel's FIFO has room and no older request to the same channel, of its own
stream or the other, is left behind. A request that waits for a full channel
therefore holds only younger requests to that channel, and never a request
to another channel, of either stream. Each stream can give one request on
each edge. The stream that holds the oldest waiting request decides first,
and the other stream's request can go beside it to the same channel. The
FIFO has four places because both streams can hit one channel on one edge
while an SRAM takes one write per cycle. The FIFO's oldest entry leaves when
its bank has a credit and the partition does not hold stamping. It then
takes the channel's 9-bit stamp and its epoch (section "Stamp sizing") and is
written to the SRAM in the layout of section "Queue entries", and a
registered push notice (``q_push_valid``, ``q_push_bank``) goes to the
partition.

A request whose bank has no credit left waits at the head of its channel's
staging FIFO, and the requests behind it in that FIFO wait too. A stream
stops when both its waiting requests are for channels whose FIFOs are full,
or when one is and the other is for the same channel. For example, while bank
7 of channel 3 waits for its ACT, twenty requests in a row on stream 0 to
that bank are taken 13 at a time. Seven fill the bank (five SRAM entries, head
and next), the eighth waits at the head of the staging FIFO with three more
behind it, and two wait in stream 0's port. Stream 0 then stops until the bank
issues and the partition reads its next entry from the SRAM, which returns a
pop credit. Had the second of the two been for another channel, it would have
been taken past the first, and stream 0 would have gone on.

``config_unit`` keeps the parameters of section "Request streams" and sends
every change on a registered bus (``cfg_valid``, ``cfg_addr``, ``cfg_data``)
to the eight partitions and the arbiter. A packet accepted at edge ``a``
reaches the arbiter in time to govern its grants from ``a + 6``, and the
partitions in time for every command launched from ``a + 8``.

Queue refill and bank heads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``queue_refill`` counts push notices per bank to know how many entries of each
bank wait in the SRAM. On each edge it can pick one bank that has an entry
waiting, a free place in its head or next entry, and no refill in flight. It
registers ``q_rd_en`` and ``q_rd_addr``, the SRAM reads on the next edge, and
``q_rd_data`` comes straight from the SRAM pins and is written into the bank's
entry one edge later. The refill-in-flight bit of a bank stays set until the
data lands, to avoid a second read of the same bank overwriting the first.

The pop credit (``q_pop_valid``, ``q_pop_bank``) is loaded on the same edge
``e`` as ``q_rd_en``, while the SRAM reads the entry only at ``e + 1``. The
mapper must therefore not write that entry again before ``e + 2``. The
Murphi models found this hazard, as described under model checking below.

Each bank holds two entries, the head and the next. Only the head can issue.
When the head's column command is chosen, the next entry becomes the head on
the same edge and a refill of the next starts at once. A bank that streams one
open row with requests waiting therefore issues on average one column
command every four core cycles (a single gap can be two to six). The refill
decides where its data goes from the entries as they stand after the
promotion of the same edge. It fills the head when the promotion
has left the head empty, and the next entry otherwise. Had it decided from the
state before the edge, an empty head could sit behind a full next entry, and
that bank would never issue again.

The age matrix holds one order bit for every pair of heads, 276 bits at 24
banks. When a head is written, its bits are computed from its stamp against
the stamps of the other heads, and the select stage only reads the matrix. A
promotion and a refill can write two heads on the same edge. Their order
against each other is then taken from their own two stamps, not from the
heads they replace (design review row R4).

Bank state and issue
~~~~~~~~~~~~~~~~~~~~

Each ``bank_fsm`` keeps its bank's state, open row and per-bank counters. Its
row-hit bit is registered and recomputed when a head is written or a row
opens, so the column select carries no 15-bit row compare. ``channel_timer``
enforces the rules that span banks (tCCD, tRRD, tWTR, tFAW) and runs the
channel's refresh.

``issue_select`` works only from registers. On every edge it registers a
column-ready and a row-ready bit per bank, and the select in the next cycle
reads those bits and the age matrix. A head is ready for a column command when
its bank is open on its row, tRCD has run out, and the channel's tCCD and tWTR
allow the slot. At each column slot the oldest eligible head that is ready is
chosen. Row commands come second. At each row slot the oldest head that needs
an ACT or a PRE gets it, if its timing allows. This is first-come first-served
for requests with reads and writes ahead of activates, as in
*Mode-Controlled Dataflow Modeling of Real-Time Memory Controllers*, section
"Dynamically scheduled memory controller".

FCFS is defined over eligible heads, and eligibility is stated in slot terms
in section "Request order". A head must have been written a fixed number of
edges before the slot, because the choice reads a ready vector that was
registered on the edge before it, from heads and row-hit bits of the edge
before that. A rule in slot terms lets the model and the testbench predict the
order without copying our pipeline. The example there (bank 0 holding A and
B, bank 1 holding C) is the directed case ``fcfs_next_entry``.

The column select is the path we watch most closely in the partition. It is
an AND-OR reduction of the 24 ready bits against the age matrix, followed by a
24-way one-hot multiplexer of the 26 command and tag bits into the core-side
command register, all within one core cycle.

Activate grant loop
~~~~~~~~~~~~~~~~~~~

An ACT needs a grant from the power arbiter at the top. The loop from request
to command is fixed at four core edges and ends on a row edge ``r``.

===========  ============================================  ======================
Core edge    Register that loads                           Place
===========  ============================================  ======================
``r - 4``    ``act_req``                                   partition, inner edge
``r - 3``    arbiter input register                        top, spine centre
``r - 2``    arbiter grant register                        top, spine centre
``r - 1``    ``act_grant``, which loads the row command    partition, inner edge
``r``        ``clk_row`` rises and the ACT leaves          partition, outer edge
===========  ============================================  ======================

The arbiter grants at most ``act_budget`` ACTs over all channels in any
``act_window`` row slots, in rotating order. A raised ``act_req`` counts as an
ACT at ``r`` in the bank and channel timers from edge ``r - 4``, and is taken
out again on denial. The ready vector for the request aimed at ``r + 4`` is
registered on the same edge as the grant for ``r``, and without this rule it
would miss the ACT at ``r`` and could break tRRD or tFAW. A denied ACT is
raised again for the next row slot and restarts its timers from that slot, so
tRCD counts from the edge on which the ACT really leaves. It needs no other new
check, because no other ACT of the channel can leave in between. Each leg of
the loop is a register-to-register path across the spine in one core cycle.

A PREA for refresh is decided at ``r - 4`` like any row command. It must count
a column command that was staged at ``r - 5``, which the registered ready
vector does not yet show, or it could close a bank inside tRTP or tWR of that
command. A single-bank PRE cannot race a column command in this way, because
its head is a row miss and no column command is chosen for that bank.

Command outputs
~~~~~~~~~~~~~~~

``command_out`` is placed at the partition's outer edge, next to the command
pins. The core logic loads a core-side command register on the core edge just
before a divided edge and holds it. The register on ``clk_col`` or
``clk_row`` captures it on that divided edge and drives the port for one
divided period. The forwarded clocks ``col_clk`` and ``row_clk`` leave from
the same edge, which gives each command port its clock at the boundary.

Throughput
~~~~~~~~~~

Two requests per core cycle over eight channels is a quarter of a request per
cycle in each channel, one every four core cycles. A channel has a column slot
every two core cycles, but tCCD spaces its column commands. With tCCD at 4 a
channel carries exactly its share and has nothing left to catch up after a
refresh, so the block cannot reach 2.0 with that value. The workload below
therefore uses a tCCD of 2.

Within one bank the limit is the refill. A channel whose requests all hit one
open row of one bank needs that bank to issue every four core cycles. With a
single head it could issue only every six (select, SRAM address register, SRAM
read, head write, ready vector, select on the next column edge), and the block
would settle near 1.33 requests per cycle. The next entry takes the read out
of that loop.

Refresh takes one channel out at a time. Every partition runs a refresh
counter from reset release, all eight in step, and channel ``N`` becomes due
when its counter reaches ``N`` eighths of tREFI (section "Refresh"). At a
tREFI of 1560 cycles the channels refresh 195 cycles apart, channel 0 at a
count of 0 and channel 7 at 1365. Because the counters wrap at the tREFI in
force, the spacing follows any change of tREFI (design review row R5). While
a channel refreshes, its requests keep arriving and wait in the SRAM and the
heads, and the spare column slots clear the backlog afterwards.

The rate of two requests per cycle is defined on the sustained workload that
the testbench runs as ``+test=workload``. Both streams offer a request on every
edge. Request ``i`` counts over both streams, with ``i = 2m + k`` for the
``m``-th request offered on stream ``k``. For channel ``c`` and bank ``b``,
``v`` is the number of earlier requests to that channel and bank.

==========  ================================================
Field       Value for request ``i``
==========  ================================================
channel     ``c = i mod 8``
bank        ``b = floor(i / 8) mod 24``
row         ``(4096 c + 128 b + floor(v / 4)) mod 32768``
column      ``v mod 256``
write       1 when ``v mod 4`` is 1
tag         the next tag that is free in the channel
==========  ================================================

Stream 0 carries the even channels and stream 1 the odd ones, so the streams
never meet in one channel, and every channel sees one request every four
cycles. A bank is visited every 192 requests and its row changes on every
fourth visit, which gives a row-hit share of 75%. One request in four is a
write. Before the first request, stream 0 carries configuration packets with
these values (in core cycles), and eight idle cycles follow them.

=========  =====  ==========  =====  ================  =====
Parameter  Value  Parameter   Value  Parameter         Value
=========  =====  ==========  =====  ================  =====
tRCD       12     tRRD        5      tWR               12
tRP        12     tFAW        24     tRTP              6
tRAS       27     tCCD        2      tREFI             1560
tRC        39     tWTR        6      tRFC              208
                                     ``act_budget``    64
                                     ``act_window``    16
=========  =====  ==========  =====  ================  =====

tREFI and tRFC stand for 1.95 us and 260 ns. The rate is the number of
accepted requests on both streams per core cycle over 3 x tREFI (4,680
cycles), starting 2,400 cycles after reset release, by which time every
channel is past its first refresh. Three refreshes of each channel fall inside
the window. The testbench prints it as ``FIGURE requests_per_cycle``, and it
must be at least 2.0, which means that neither stream is stalled.

The figures work out as follows. A refresh keeps a channel from column
commands for about 230 cycles (the PREA, tRP and tRFC), in which about 58
requests arrive, between two and three per bank against seven places (five
SRAM entries, head and next). With tCCD at 2 the channel then issues at up to
twice its share until the backlog is gone. A miss needs a PRE and an ACT, and
at one miss every 16 cycles that is one row command every 8 cycles, half of a
channel's row slots. Over the block the ACT demand is two per row slot, or 32
per window of 16 slots. The budget of 64 leaves room for a channel that
catches up after its refresh, when all 24 of its banks need an ACT.

The reference model predicts the following for this workload and for the
testbench's one-bank and random runs (``python3 model/predict.py``, at 24
banks, with the testbench's timing sets and windows).

==========================  ==========================================  ======================
Workload                    Condition                                   Predicted requests
                                                                        per cycle
==========================  ==========================================  ======================
sustained                   tCCD 2                                      2.000
sustained                   tCCD 4                                      1.616
one bank per channel        reads only, every channel to one bank and   2.000
                            one open row, tCCD 2, tREFI 6240, tRFC
                            160, other timing values as in the
                            workload, three 380-cycle windows clear of
                            refresh, as in run ``one_bank``
random, three seeds         3,000 cycles                                1.20 to 1.23
==========================  ==========================================  ======================

Random traffic is run beside the workload (``+test=random``) and its rate is
reported but not held to 2.0. A stream repeats its last channel with a
probability of 20% and its last bank with 30%, 65% of requests hit the bank's
current row, 30% are writes, and a quarter of the requests wait 1 to 4 cycles
before they are offered. A tenth of the testbench's requests carry a bank
field above 23, to exercise the modulo. The offered load is only about 1.23
requests per cycle, and a bank that draws more than its places stops a stream.
The timing set is tRCD 10, tRP 10, tRAS 24, tRC 34, tRRD 4, tFAW 20, tCCD 2,
tWTR 5, tWR 10, tRTP 5, tREFI 1200, tRFC 160, a budget of 48 and a window of
16, measured over 3,000 cycles from 1,500 cycles after release.

Divided clocks and div_sync
---------------------------

Each partition has its own divide-by-2 and divide-by-4 registers. They are
clocked from an early tap of the partition's ``clk_core`` tree, and each is
followed by a ``clock_mux`` for shift mode, whose output is where the clock is
defined. Core logic never reads a divider output. It takes the divided phase
from a two-bit phase counter on ``clk_core`` that steps with the dividers.

The dividers, the phase counter and the sync pipeline are set by ``div_sync``
alone. The top registers ``div_sync`` and carries it to the eight partitions
with equal latency, where it is registered as ``sync_pulse`` at ``t + 3``. The
partition acts on it from ``t + 4``. From then until the realigned edge at
``t + 10`` no ACT is requested, the arbiter makes and charges no grant, and no
command register loads, so every divided edge from ``t + 5`` to ``t + 10``
carries NOP. The first row decision is made on the realigned edge, for the row
slot at ``t + 14``, and the first column command can leave at ``t + 12``. The
DRAM rules hold across the realignment because bank and channel timers count
from the edges on which commands really left.

Example. ``div_sync`` is 1 at edge 200, and ``clk_row`` has been rising on
edges 196, 200, 204 and so on. The partitions register the notice at 203 and
act on it from 204. A row command loaded at 203 still leaves at 204 on the old
phase, but the row edge at 208 and the column edges at 206 and 208 carry NOP.
``clk_row`` would next rise at 212, but it is low through cycle 209 and rises
at 210, so its high phase after 208 lasts one core cycle only. From then on it
rises at 210, 214 and so on. ``clk_col`` keeps its edges at 208 and 210 in
this case. The edge at 210 carries NOP, the row decision made at 210 is for
the slot at 214, and the first column command can leave at 212. The bond-side
dividers follow the same rule and see the same edges.

Reset does not touch the dividers, the phase counter or the sync pipeline.
The DRAM die is not reset, and its dividers run on through our reset. Had our
reset realigned our dividers, the divided edges would move against the die's
and a command could be sampled on the wrong edge or lost (design review row
R1). The price is that the dividers come up undefined, and ``div_sync`` must be
pulsed once during the power-up reset, at least ``SYNC_LAT + 2`` cycles
before ``rst_n`` is released.

A path from ``clk_core`` to a divided clock is a single core cycle by
construction. The core-side register loads on edge ``r - 1`` and holds, the
divided register captures at ``r``, and timing analysis pairs exactly those
two edges for setup and the common edge ``r`` for hold. No path runs from a
divided clock back into core logic.

Reset
-----

``rst_n`` is asserted asynchronously at the port. The top synchronizes it on
``clk_core`` with ``sync_2ff``, stretches it to at least 8 core cycles (two
row periods) and passes it down a register pipeline. Each unit of the top and
each unit of a partition takes its own registered copy from the end of that
pipeline, all at the same depth, so every unit enters and leaves reset on the
same core edge. The local copies keep the reset nets short. In the first
placement one reset register drove every synchronous reset of a partition
through about 14 buffers, and the 30 worst paths started there (run record
r02).

Because of the synchronizer the reset takes hold three edges after ``rst_n``
is first sampled low. The stream ports close one edge ahead of the logic
behind them, so no transfer is taken on an edge where that logic is in reset.
For example, with ``rst_n`` first sampled low at edge 1000, transfers at 1001
and 1002 count as accepted before the reset (and are lost if they have not
issued), and ``reqK_ready`` is 0 from 1003.

Inside the block the reset is synchronous. No flop uses an asynchronous reset,
because ASAP7 scan flops have none. Clock gate enables are forced on while
reset is held, to let each gated register load its reset value. There is a
single reset, and the divided domains cannot be reset apart from the core
domain.

=================================  =========================================
Logic                              State at release
=================================  =========================================
stream ports                       ``reqK_ready`` 0 until queues and credits
                                   are initialized
mapper                             every bank at ``EPB`` credits, stamp
                                   counters cleared, staging FIFOs empty
queue refill, heads, age matrix    empty
bank state machines                no row command but the PREA that follows
                                   ``RESET_WAIT``, all banks closed after it
configuration                      reset values of section "Request streams"
power arbiter                      window taken as full, no grant for the
                                   first 16 row slots
command registers (divided)        NOP and tag 0, loaded while reset is held
refresh counter                    0, counting from the release edge
dividers, phase counter, sync      not touched
=================================  =========================================

Because the dividers keep running in reset, the registers on ``clk_col`` and
``clk_row`` load NOP while reset is held, and the command ports carry NOP
from the first divided edge of the reset on.

The DRAM die keeps its open rows and its timers through our reset. After
release a partition therefore waits ``RESET_WAIT`` (480) cycles, sends PREA
on the first row slot at or after release + ``RESET_WAIT`` + 5 and nothing
before it, and sends its first ACT or REF no earlier than tRP after the
PREA. The five extra cycles are there because the wait must have run out
before the PREA's decision edge ``r - 4``. The wait is the slowest legal
tRFC, because a REF may have left just before the reset and the die takes no
command for tRFC after it (design review row R2). It also covers the slowest
tRAS, tRC, tWR and tRTP. For example, ``rst_n`` first sampled high at edge
989 releases the reset at edge 1000 and opens the stream ports from 1002. The
PREA leaves on the first row edge at or after 1485, and the first ACT no
earlier than 32 cycles after that.
Requests accepted during the wait are held in the queues.

Test and scan
-------------

Every flop is a scan flop on one of 34 chains. Chains stay inside their
partition, four in each (chains ``4N`` to ``4N+3`` in partition ``N``), and
two more (32 and 33) run in the top. In shift mode the top's ``clock_mux`` at
the ``clk_core`` root selects ``clk_shift``, and each partition's two
divided-clock muxes select the partition's ``clk_core`` pin, which then
carries ``clk_shift``. The partition's shift constraints create the clock on
port ``clk_core`` under the name ``clk_shift``, the specification's name for
the shift clock. Every chain ends on a flop of the ``clk_core`` tree, never on
a divider flop or a register on a divided clock, so each ``scan_out`` is
launched by ``clk_core`` (``clk_shift`` in shift mode). With 3,861 flops a
partition chain holds about 965 flops. The top's 3,745 flops form two chains
of 1,873 and 1,872.

Clock gating
------------

Every register group that loads under a shared enable sits behind a clock
gate, at both levels. Gates are ``ICGx1`` cells behind the ``clock_gate``
wrapper, written into the RTL next to the registers they clock. We chose the
wrapper over a synthesis pass (Yosys ``clockgate``) for three reasons. The
gates get stable names that the flow scripts and the records can follow, the
enable of each group is written once and read by the RTL testbench as well as
at gate level, and the flow's synthesis script has no step between flop
inference and mapping where such a pass could run without replacing it.
``ICG*`` stays on the don't-use list, so synthesis adds no gate of its own.

Every gate's SE pin follows ``scan_enable``, so shift mode clocks every flop,
and its enable is forced on while the group's reset is held, so a register
with a synchronous reset loads its reset value. Where the enable is exactly
the load condition, the register has no hold multiplexer. Where it is wider
(the bank credits of a mapper lane, the pair flops of the age matrix) the hold
logic stays and the gate only removes the idle edges.

A gate costs about as much clock power as one flop. At TT its closed clock pin
takes 0.34 fJ a cycle and presents 2.2 fF to the tree, against 1.21 fJ and
0.47 fF for a scan flop that holds its value. A group of two flops that idles
half the time therefore pays for its gate, and we gate groups of four flops or
more, which leaves room for the enable logic.

=========================  ======  =================================================================
Gated group                Gates   Enable
=========================  ======  =================================================================
``bank_fsm``                   24  bank command or timer running (one gate per bank)
``bank_head``                  48  head or next entry written (two per bank)
``queue_refill``               27  push, pick or landing refill of the bank (one per bank), pick,
                                   read request, read data
``age_matrix``                 21  refill landing or promotion at a head of the row or below (one
                                   per row, the last four rows share one), promotion
``channel_timer``               8  load or count running: tREFI changing, column gaps, ACT and
                                   REF gaps, each four-activate slot, wait after reset
``config_regs``                 1  configuration write
``act_request``                 2  row decision, decided command
``sequence_hold``               1  push notice
``mapper_lane`` (top)          32  each staging slot, each bank's credits and ring pointer, FIFO
                                   pointers, pick, write address, stamp (per lane)
``stream_port`` (top)           2  each skid slot (per port)
``config_unit`` (top)           2  broadcast data, pending packet
``power_arbiter`` (top)         4  budget, window, startup count, window history
``queue_sram`` (top)            2  SRAM read and write port (per SRAM)
=========================  ======  =================================================================

A partition has 132 gates and the top 282, counting the 16 SRAM port gates.
These registers stay on the free clock:

=======================================  ======================================================
Registers                                Reason
=======================================  ======================================================
``issue_select`` ready bits              loaded on every edge
``command_out`` staging on ``clk_core``  launch into the divided-clock registers, whose
                                         crossing is balanced against the ungated tree
command registers on ``clk_col`` and     loaded on every divided edge, and the divided trees
``clk_row``                              carry no gates
``clock_divider``, sync pipeline,        the dividers and their sync logic
``clock_reset``
reset copies and synchronizers           loaded on every edge
port input registers (``cfg_*``,         sample a port on every edge, so an enable would come
push notice, grant, stream input)        straight from the port; the stream input register
                                         also takes a packet on nearly every workload edge
refresh counter, ``refresh_due``         counts on every edge
``mapper_lane`` ``hold_q``, ``pick_q``,  loaded on every edge, or single flops
``wen_q``, pop notice
arrival count of ``address_mapper``      advances on nearly every workload edge
pipeline and stage registers of          loaded on every edge
``power_arbiter``, its 3-bit pointer
=======================================  ======================================================

Gates are part of the clock tree and count towards its insertion delay and
skew. The tree builder treats each gate as a sink of the ``clk_core`` tree and
builds a subtree behind it, so a gated flop sees one ``ICGx1`` stage more than
an ungated one, and the tree balances the two. At the top, the tree stage
raises the gates of small groups at the late end of the tree to ``ICGx2`` or
``ICGx3`` and lets them drive their flops directly (section "Clock
insertion and skew").

A gated group can spread over much of a partition, since its registers sit
with the logic they feed, and the wires below its gate are then long. In
run r28 the 44 registers of one bank's head gate spanned 18.7 x 92.9 um;
the subtrees of the bank heads' gates ended up to 124 ps after their gates'
outputs, against 53 to 66 ps under compact groups, and set the partition's
leaf spread at 92.7 ps against the 80 ps limit. Before the tree, the
partition's flow therefore gives a gate whose registers span more than
60 um (half perimeter of their box) one copy for each group of registers
within 60 um, cut at the median of the longer side and never under 8
registers a group; each copy sits at its group's centroid on the gate's
clock, enable and scan enable. On r28's placement, copies at 80 um (57 of
43 gates) took the spread on the global-route estimate from 106.9 to
66.0 ps, and copies at 60 um (87) to 65.6 ps (run r30). With the 5-bit
epochs the bank head registers share one band of about 20 x 90 um, so at
80 um the copies of the 48 head and next gates met at two points, and
detailed routing stalled at about 100 violations around one of them (runs
r33 and r34); at 60 um each of those gates is cut in four. On the current
placement this makes 97 copies of 51 gates (runs r35 and r36). Every
register keeps its enable, and the gated share is unchanged. The
routed wires below two gates can differ enough from the estimates that a
short path between the two groups (a bank's next entry copied into its
head) misses hold at FF after the flow had repaired it on its estimate, as
in run r24. The partition's final stage therefore repairs hold once more on
its own extraction of the routed layout (``flow/common/eco_hold.tcl``) and
routes it again.

Power
-----

The static IR drop limit is 3% per rail for the block. Because the drops of the
two levels add, we give 1% to a partition and 2% to the top (about 7 mV and
14 mV of a 0.7 V rail). The partition grid has M1 and M2 rails and M5 and M6 straps,
and its supply pins are on M6. The top adds M7 straps, which join the
partitions' pins through a macro grid and cross the SRAMs. The SRAMs block M1
to M4 only and have their supply pins on M4. The top's limits add 1.5 mW to
each queue SRAM (12 mW for the eight). Sign-off adds this on top of the SRAM
Liberty's own figure, about 1.16 mW each on the workload, so the top's IR drop
is judged at about 2.66 mW a SRAM, above the required 1.5 mW. The block's
power is therefore also given with the SRAMs at 1.5 mW each, which is the
reported figure less the Liberty's share. Logic power is taken from the
activity of the workload run.

Floorplan
---------

::

                ch0          ch1          ch2          ch3      north: command pins
           +----------+ +----------+ +----------+ +----------+
           |          | |          | |          | |          |
           |    R0    | |    R0    | |    R0    | |    R0    |  44.928 x 134.73 um
           |          | |          | |          | |          |
           +----------+ +----------+ +----------+ +----------+
    W       [ SRAM 0 ]   [ SRAM 1 ]   [ SRAM 2 ]   [ SRAM 3 ]   pins face the band
    req     mapper ... staging, credits ... arbiter ... staging, credits
    clk     [ SRAM 4 ]   [ SRAM 5 ]   [ SRAM 6 ]   [ SRAM 7 ]
    test   +----------+ +----------+ +----------+ +----------+
           |          | |          | |          | |          |
           |    MX    | |    MX    | |    MX    | |    MX    |  mirrored about x
           |          | |          | |          | |          |
           +----------+ +----------+ +----------+ +----------+
                ch4          ch5          ch6          ch7      south: command pins

The partitions are portrait rectangles three times as tall as they are wide.
Four sit above and four below a central spine of SRAMs and top logic. Data
flows along the long axis from the queue read at the inner edge to the command
pins at the outer edge. The upper row is placed R0 and the lower row MX. One
LEF then serves both, and the command pins of each partition face outward,
towards its bond interface block. Request, clock, reset and test ports are on
the west edge.

Nothing of the top has to pass between two partitions, so a channel between
neighbours holds no rows and is only the two 1.08 um keep-outs, about
2.16 um in all (2.112 um once the partitions are snapped to the 0.192 um
macro grid, as ``make measure`` reads it). A strip of four rows along the north and south edges holds the command
port buffers.

Each SRAM is 8.36 by 33.6 um with all its pins on one long edge. It is turned
by 90 degrees to 33.6 by 8.36 um, with its pin edge towards the spine's logic
band, and sits under its own partition's inner edge. It is slid along that
edge so that its read-data pins lie under the partition's ``q_rd_data`` pins.
Because the SRAM blocks only M1 to M4, the 64 read-data wires cross it on M5
to the partition's pins. The mapper sits at the west end near the request
ports, the arbiter at the centre, and each channel's mapper lane and SRAM
wrapper beside its SRAM.

=========================  =====  ===================================  ===========
Edge                       Pins   Placement                            Pitch (um)
=========================  =====  ===================================  ===========
partition inner edge       126    ``q_rd_data`` under the SRAM pins,   0.144 and
                                  the rest in groups by interface      0.288
partition outer edge       52     row and column groups                0.576
top west edge              206    spread over the spine, on M4         0.192
top north or south edge    208    each pin straight out from its       as the
                                  partition's pin, on M5, or on the    partition
                                  nearest M5 track clear of the
                                  power straps
=========================  =====  ===================================  ===========

The inner edge carries all ports of section "Partition ports" but the five
command ports, and 64 of its 126 pins are ``q_rd_data``. The top's west edge
carries the two streams (132 pins), the 68 scan pins and six clock, reset and
test pins. The tightest spacing is that of ``q_rd_data``, three M5 tracks
(48 nm pitch) per pin, set by the SRAM's own pin pitch.

Budgets
-------

The derivations below start from the flow's synthesis. Figures that name a
routed run come from its sign-off run with extracted parasitics. Figures from
placement rest on ideal clocks and placement parasitics, and every figure
through the SRAM rests on its typical-only view, so those are estimates.

Partition outline
~~~~~~~~~~~~~~~~~

``flow/floorplan.py`` derives the partition's outline from the synthesized
netlist. The current RTL, with its 5-bit arrival epochs, synthesizes to
26,938 cells of 3,430.8 um2 with 4,163 flops (run r36). From that we take out
the 186.8 um2 of synthesis buffers, which are removed before placement, and
add 0.073 um2 for each flop (303.5 um2), because a scan flop is five sites
wider than the flop it replaces. Port buffers and repair then add 2.6% in
placement (run r12), which gives 3,639.7 um2, and the clock tree, hold
repair and the repairs at global routing 4.5% more, which gives 3,803.5 um2
of routed cells. With 1,545 tap cells at the 62% target, a 3:1 outline whose
width is a whole number of sites and M5 tracks (steps of 0.432 um) comes to
47.088 by 141.21 um (6,649.3 um2), 61.6% expected. The core is 44.928 by
139.05 um inside a 1.08 um margin. The outline is 2.7 um2 under the 6,652
um2 that die cost allows, so it cannot grow further; a first form of the
epochs with 9-bit epochs came to 30,158 cells and would not have fitted.

The growth figures come from release 1.0's partition and leave out the
clock gates of release 1.1, their copies (97 of 51 gates in run r36) and
the hold round on the routed partition. In run r36 sign-off reads 3,977.9
um2 of cells in the routed partition, and its cells and taps
take 64.3% of the core (``make measure``), over the 62 +/- 2% window. The
growth against the estimate is the clock gates (132 gates and their 97
copies), the leaf buffers of the split clock leaves (156), and the hold
buffers: 496 at the tree, 114 at global route and 580 in the hold round
(run record r36).
The partitions of earlier RTL were 44.928 by 134.73 um (6,053.1 um2, runs
r15 to r31) and 45.36 by 136.08 um (run r12).

Die
~~~

The die follows from the partitions (``flow/top/floorplan_top.py``). Across,
it holds four partitions, three channels of 2.16 um (two 1.08 um keep-outs
and no rows), and at each side a keep-out of 1.08 um and the 1.62 um ring
margin, with the partitions snapped to the 0.192 um macro grid. Up and down,
it holds two partitions, two port strips of four rows with their keep-outs
and the spine, on the row grid. The spine holds two SRAM zones of 9.98 um
(8.36 um of SRAM and three 0.54 um keep-outs) and a logic band of 22.14 um.
With the partitions of 47.088 by 141.21 um the die is 200.124 by 329.94 um
(66,029.0 um2, run r36), inside the 68,000 um2 that die cost allows. With
the partitions of 44.928 by 134.73 um of earlier RTL it was 60,989.6 um2 in
release 1.0 (run r20) and 60,782.9 um2 in run r31.

The band is sized from the top's synthesized area (2,938 um2 for 23,056
cells in run r13), grown by 19% for scan, port buffers, the tree, repair and
taps, which is what run r11 measured (2,993.6 um2 synthesized, 3,574.8 um2
routed), at 65% of its rows, less the rows beside the SRAMs and in the
strips. In run r11 the band was sized at 60% with 30% growth. Its rows were
then 55% used and global routing used 19% of the tracks with no overflow, so
the band came down from 28.08 to 22.14 um. The core outside the macros read
only 36% used in r11, because that figure counts the keep-outs and the
channels, which hold no rows.

Port budgets
~~~~~~~~~~~~

Port budgets are counted from the mean clock arrival at the port registers,
so insertion delay does not enter them. What is left inside the block is the
period less the external delay and the 30 ps setup uncertainty.

========================  ==========  ==========  ==========  ===========
Ports                     Clock       Period      External    Left inside
========================  ==========  ==========  ==========  ===========
request inputs            clk_core    1250 ps     560 ps      660 ps
ready outputs             clk_core    1250 ps     500 ps      720 ps
column command and tag    clk_col     2500 ps     1000 ps     1470 ps
row command               clk_row     5000 ps     2000 ps     2970 ps
========================  ==========  ==========  ==========  ===========

The request inputs get 660 ps to the stream port's input register, and the
ready outputs 720 ps from the ready register, both near the west edge. The
command budgets are generous because the command registers sit at the outer
edge, a port strip away from the pins.

At the top each partition is a Liberty view written from its placed or routed
database. The view carries no clocks of its own. With the forwarded-clock
definitions in it, each view had an arc from ``col_clk`` to itself and from
``row_clk`` to itself, and OpenSTA's search for the top's generated clocks on
those pins looped (run record r03). The command outputs, launched by clocks
generated inside the partition, therefore have no arcs in the view. We time
the command budgets in the partition's own run with its real clocks, where
the configuration carries the block's budgets less the top's feedthrough
delay, and at the top by the flat timing script against the full 1.0 and
2.0 ns. The partition's constraints allow 40 ps for the top's buffer and wire
from the outer edge to the block's port. This is an estimate, and flat timing
of the whole block times the real path. The top still defines ``clk_col_N`` and
``clk_row_N`` as generated clocks on each partition's forwarded clock pins,
with the partition's ``clk_core`` pin as their source, so that its own
constraints and the flat run name the same clocks.
Flat timing of the whole block is the reference for every path that crosses a
partition edge.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` may take at most 600 ps from the port to any leaf. We plan about
250 ps at the top (the root mux and the trunk along the spine to the
partitions' ``clk_core`` pins) and about 300 ps inside a partition, which
leaves about 50 ps. The eight pins are reached through an H-tree of equal
wires, so that they see the same arrival, and the latest partition leaf is
set level with the latest top flop. The top's own leaves are balanced to the
partitions' leaves.

The tree builder balances each clock gate as a sink of its own and leaves
the subtree behind the gate out of the balance, and it brings its register
sinks level with its latest macro sink. With the gates of release 1.1 this
put the flops behind the gates about 90 ps after the partitions' level, and
the top's tree stage corrects it in two steps. It takes delay buffers out
of the tree builder's chains, nearest the root first, while every register
below a link stays at or after a floor 45 ps ahead of the partitions' latest
leaf with the H-tree at its natural depth; the lead allows for the spread
that is left (about 65 ps) and for the placement estimate, which reads the
top's flops about 19 ps late. A gate of up to 16 flops that still lands more
than 40 ps after the floor then drives its flops itself, one size up
(``ICGx2`` for 8 flops, ``ICGx3`` for 16), in place of the two buffer levels
that the tree builder put below it. In run r24 this took the top's
insertion on the global-route estimate from 637.9 to 577.2 ps at SS. The
tree builder sizes the top's buffers from ``BUFx4f``, ``BUFx8`` and
``BUFx12``; with ``BUFx12`` alone (run r28) the tree drew 3.38 mW of the
top's own 5.35 mW on the workload, and the three sizes cut the tree's power
by 23% on the global-route estimate of run r29 for 8.5 ps more latency.

The SRAM port gates have a branch of their own from the root buffer, a
buffer in the middle of the spine and one for each group of four gates, with
delay buffers at its root until the SRAM clock pins lead the earliest
mapper-lane flop by 20 ps. The lead covers part of the SRAM's 50 ps write
hold, because the write data come straight from the lanes' staging slots,
which sit behind gates and are clocked up to 37 ps before the mean flop.

The tree stage sets the partitions' level on placement estimates, taking the
view's latency with the 5% late derate and the latest top flop 19.1 ps
earlier than the estimate reads, as the routed top of run r18 did. Once routed, the top's
final stage extracts the wires and checks the same rule again, with the
view's latency taken with the 5% late derate that the top's arrivals carry.
Where the latest partition leaf lies more than 12.5 ps after the latest top
flop, the buffers of the partitions' H-tree take the SLVT cell of the same
size, from the root down, as long as hold through the partitions' outputs
keeps 10 ps at FF. Run r18 missed the block's 100 ps by 3.1 ps without this
step, with the partitions 37.8 ps late. In run r19 the step swapped five
buffers and the block's skew read 80.5 ps at SS.

The divided clocks may take 715 ps, with the divider's own clock-to-output
counted in. Landing them anywhere near that limit would be wrong, because the
core leaves arrive near 550 ps and the skew limit in a partition is 80 ps. We
therefore budget the divided leaves as the ``clk_core`` leaves within 80 ps,
between about 470 and 630 ps, which stays 85 ps under 715. The divider flops
are fed from a tap that leads the core leaves by about 230 ps, the time taken
by the divider's clock-to-output, the test mux and the short divided tree to
the command registers. The skew script treats the divider flops as
clock-generation cells, not as leaves.

Skew may reach 80 ps between any two leaves in a partition and 100 ps across
the block, counting ``clk_core`` against the divided clocks. The 100 ps
applies to every path between the top and a partition (push notices, the
grant loop, configuration and the SRAM read).

A register's clock pin may see an edge of at most 60 ps at TT. The global
router keeps the clock layers, M4 and up, for the nets above the leaves
only, so a leaf net takes M2 to M6 like a signal and detours on the
partition's busy M3. No leaf in the partition therefore spans more than
30 um (half perimeter of its registers' box): the flow cuts a wider leaf at
the median of its longer side until each group fits, and gives each group a
buffer of the leaf's size at its centroid, fed from the net above, so that
the long wires run on the clock layers. In run r15, without the cut, the
worst leaf spanned 46 um, ran 106 um with 45 um on M2 and M3, and read
108 ps. In run r17 the cut added 187 buffers on 129 leaves, the longest
routed leaf ran 52 um and the worst clock pin read 44.0 ps.

SRAM read path
~~~~~~~~~~~~~~

``q_rd_data`` is the only partition input that is not registered at the edge.
The kit has only a typical view of the SRAM (0.7 V, 25 C), with a
clock-to-output of 218 ps. We derate it by 10% to 240 ps for the slow corner.
From the 1250 ps period we take 30 ps of uncertainty, the 240 ps and the
100 ps block skew, which leaves about 880 ps for the wires over the SRAM, the
partition's input buffers, the fan-out to the 48 entries and the setup time.
This figure rests on a typical-only model and remains an estimate after
sign-off.

Stamp sizing
~~~~~~~~~~~~

Stamps compare modulo 512, and a stamp is older when it trails the other by 1
to 255 (section "Queue entries"). The stamp must cover all requests that can
be in flight in a channel, with one more bit so that the compare window is
wider than that count.

=====================================  =======  ===============================
Item                                   Value    Basis
=====================================  =======  ===============================
requests in flight in a channel        172      5 x 24 SRAM entries, 2 x 24
                                                heads and next entries, 4
                                                staging places
stamp width (``SEQ_W``)                9 bits   8 bits give a window of 127
stamping stalls at (``SEQ_HOLD``)      224      above 172
stall latency                          8        partition to mapper
push-notice lag                        2        stamps not yet counted by the
                                                partition
widest spread within an epoch          233      223 + 8 + 2, 22 under 255
epoch width (``EPOCH_W``)              5 bits   15 closed epochs live at most
=====================================  =======  ===============================

The spread between the oldest head and the newest stamp grows beyond the
in-flight count only when younger requests issue past an old one, for example
a row miss that waits while its bank's ACT is denied. With ``SEQ_HOLD`` at 224
a channel that issues in order never stalls, and one that has let at least 52
younger requests pass its oldest head stops taking pushes until that head
issues. ``seq_hold`` is a registered partition output, and the mapper stops
writing the channel's SRAM while it is 1 (design review row R3).

A hold normally ends within a few hundred cycles, once the arbiter grants the
waiting ACT. With ``act_budget`` at 0 it never would, and the requests that
could restore the budget may sit behind the held channel's requests in the
streams. A hold that has lasted ``HOLD_LIMIT`` (1024) cycles, which is longer
than any wait for a grant under a budget of at least one (eight channels in
turn, windows of up to 64 cycles, and a refresh), therefore ends by freezing
the order. It must also be longer than the hold latency of 8 cycles, or a
push already on its way could reach the partition on the edge of the freeze
(Murphi variant ``hold_limit_too_short``). The partition's 5-bit epoch count steps, and every request then
queued, in the SRAM, a head or a next entry, belongs to a closed epoch. The
mapper counts the same holds from ``seq_hold`` and writes its epoch count
into each SRAM entry beside the stamp, so a request carries the epoch that
was open when it was written. Requests compare by epoch first and by stamp
only within one epoch. All stamps of a closed epoch lay inside the 233 of the
table when it closed and no longer move apart, so any two requests compare
exactly however long they wait. Only requests of the open epoch are watched
against ``SEQ_HOLD``. Heads are watched by their stamps. A bank is marked
when a push joins it behind a closed head (or behind entries that have no
head yet), and the mark stays until the bank's head is of the open epoch. While a bank is marked, the hold is judged
on the stamp of the first push that marked one, which is no younger than any
request behind a closed entry.

Epochs compare modulo 32, so live epochs must lie within 15 of the open one.
A freeze therefore waits while a head still holds the epoch that the new one
would alias, and the channel takes no pushes until that head issues. Each
closed epoch holds a request that waited through a whole hold for an ACT, so
the wait needs fifteen such requests queued at once under a zero budget. A
freeze takes at least 1,024 cycles of hold and about 234 pushes, and a
refresh under a zero budget closes every bank, after which the channel
issues nothing more, so at the longest tREFI (6,240 cycles) about five
epochs close between refreshes, and any grant goes first to the oldest
waiting miss. The wait is kept as a safeguard, and no test reaches it. It
would be one more way in which a zero budget fills a channel (interface,
"Activate loop and budget"). A freeze also waits while a bank's entries have
no head yet, which lasts a few cycles of refill. An assertion in
``sequence_hold`` states the epoch window of every head. The bench of
sign-off builds the RTL without assertions, so it does not check it.

For example, a row miss starved by a zero budget with 300 row hits behind it
stalls its channel at about 234 requests for 1024 cycles. The miss and every
request still queued then move to a closed epoch, the remaining hits and the
packet that restores the budget are taken, the miss gets the next ACT, and a
request queued behind the miss in its bank keeps its place among the rest.

Cells, threshold voltages and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells are used only where a path needs them, and may make up at most 25%
of the cells at each level. In run r19 the routed partition (r18's layout)
had 15.3%, the top 6.9% and the block as a whole 14.3% (``make measure``). Partitions route on M1 to M6 and the top on M1 to
M7, with its M7 straps above the partitions.

Timing exceptions
-----------------

There is no multicycle path. The paths from ``clk_core`` to the divided clocks
are single core cycles by construction, as shown in the section on divided
clocks above. The exceptions that the constraints carry are these.

* ``rst_n`` at the top reaches only the two-flop synchronizer. It gets a
  maximum delay of one core period, so that an assertion lands within a cycle,
  and no hold check, because it is asynchronous.
* In the partition's functional constraints for the flow only, setup from
  ``scan_enable`` is not timed against ``clk_core``, because the flat
  shift-mode constraints time ``scan_enable`` from the port to the SE pin of
  every scan flop and clock gate against ``clk_shift`` (10 ns), for setup
  and hold at SS and FF, and ``make flat-timing`` fails when an SE pin has
  no path or a negative slack. Its hold stays timed in the flow. On the
  current RTL that flat check has run only on placement-stage netlists
  with ideal clocks, where every SE pin has a path and positive slack; it
  has not yet run on a routed top, so this exception's reason is shown on
  estimates only.
* In the same flow-only constraints, hold into the D pins of the 48 command
  registers is left to sign-off. With both corners loaded, the flow gives the
  divided clocks the slow corner's latency up to the divider at the fast
  corner too, and would pad these ``clk_core`` to divided-clock paths that
  sign-off, one corner at a time, does not read as short. Sign-off and
  ``make flat-timing`` time their hold at FF in both modes. With the gated
  trees of release 1.1 sign-off read these paths 1 to 11 ps short (runs r22
  to r24), so the tree stage gives each of the 48 D pins a fixed pad of
  three ``BUFx2`` (about 30 ps at FF, 60 ps at SS), where the paths have a
  whole core cycle or more of setup. Two, as in run r28, left the column
  command register's D pin 2.1 ps short in shift mode at FF.

An exception that later proves necessary will come with a written reason and
a proof or a testbench assertion.

Verification
------------

The Python reference model (``model/mce_model.py``) and the self-checking
testbench (``tb/mce_top_tb.sv``) are written from this document and
*Brocket-MCE interface*. In every run the testbench checks each DRAM timing
rule per channel at the command ports, one column command per request with its
tag, the request order, the activate budget, the four-edge grant loop,
refresh spacing and stagger, and the sixteen divided clocks against a model of
the bond-side dividers. Its DRAM checker and divider model are never reset.

================  ==========================================================
Run (``+test=``)  What it drives
================  ==========================================================
``workload``      the sustained workload defined under throughput above,
                  ``FIGURE requests_per_cycle``
``random``        random traffic, ``FIGURE random_requests_per_cycle``,
                  reported only
``one_bank``      every channel reads one open row of one bank, at least 2.0
                  requests per cycle in three 380-cycle windows clear of
                  refresh, and the column spacing in the bank
``directed``      the directed cases, among them ``fcfs_next_entry``,
                  ``four_same_bank``, ``same_address``, ``crossed_stamps``
                  (promotion and refill on one edge), ``order_sweep`` and
                  ``stream_order`` (a request held behind a full channel
                  stays ahead of a younger one to its bank),
                  ``held_stream`` and ``refresh_staging`` (a stream held
                  on one channel never stops the other stream's requests
                  to another channel), and ``crossed_streams`` (a request
                  for a channel with room is taken past its own stream's
                  request for a full channel, and keeps arrival order with
                  the other stream's requests to its channel), and
                  ``paired_arrivals`` (the leading stream's second request
                  lands on the same edge as the other stream's request to
                  its bank, behind which the other stream already holds a
                  request for the full channel, and leaves second)
``reset``         resets of 1 to 20 cycles in mid-traffic, with an ACT and a
                  RD in the output registers, right after an ACT with the
                  same bank accessed first, and right after a REF. The access
                  taken in the first cycle after each reset must issue. Two
                  bursts of five requests per bank into every empty channel
                  right after a reset must not stall a stream.
``sync``          ``div_sync`` at every row phase with traffic in flight, and
                  a pulse while reset is held
``budget``        budget and window changes, back-to-back ACT demand with
                  tRRD of 5, one ACT per slot shared by all channels,
                  ``rotation`` (all eight channels ask in every slot under
                  a budget of one ACT a slot, and none gets a second ACT
                  while another waits), the
                  budget closed and reopened at each row phase, and misses
                  held through two refreshes by a closed budget, which
                  need no PREA, and ``refresh_after_denial`` and
                  ``refresh_after_act`` (a REF is not held by a cancelled
                  ACT, and waits exactly tRC after one that left), and
                  ``closed_epochs`` (five holds run out in one channel, the
                  budget packet is taken on the other stream, and the misses
                  get their ACTs in arrival order)
``config``        configuration changes in mid-traffic, on both streams on
                  one edge, and to the ignored indexes, then a reset after
                  which tRFC is back at 480: channel 0's first ACT leaves
                  exactly 480 cycles after its first REF
``stamp``         a row miss starved by a zero budget while row hits pass
                  it, in every channel, and in every bank of channel 0, and
                  ``starved_miss`` (300 hits on both streams past a miss
                  starved by a zero budget, with and without requests queued
                  behind it, then the budget restored in-band), and
                  ``trailing_order`` (a request queued behind a starved miss
                  keeps its place ahead of a younger miss, before and after
                  the hold runs out), and ``behind_closed`` (a miss queued
                  behind a closed miss of its bank, with over 600 row hits
                  after it, keeps its order)
``timing``        exact command spacing in every bank for two timing sets,
                  one with tRCD at 13
``shift``         shift mode with reset held, then traffic after it
``behind``        ``behind_closed`` shortened, in channels 1 to 7 in turn,
                  each soon after its own refresh: stamping stops again
                  ``SEQ_HOLD`` requests after a miss queued behind a closed
                  one, and the misses get their ACTs in arrival order
================  ==========================================================

Model checking
~~~~~~~~~~~~~~

The request order and the credit, push and grant messages are model-checked in
Murphi (``model/murphi/``, run by ``make model`` outside CI with the Debian
package ``rumur``). The queue and pipeline models run at the smallest size at
which requests collide: two banks, two queue entries per bank and three
requests in flight.

``mce_queue.m`` holds the messages between the top and one partition: SRAM
write and push notice, occupancy, the refill pick with its refill-in-flight
bit, SRAM read and pop credit, head and next fill and promotion, the activate
request with grant, denial and re-raise, and ``seq_hold`` as a level that
reaches the mapper late. Every message is an action of its own, so every order
of delivery is explored, and a message that the receiving state does not
expect is an error. It leaves timing to the pipeline model.

``mce_issue.m`` is the partition pipeline, one rule firing per core edge: the
refill pipeline, heads, next entries, age matrix, registered ready vectors,
column select on odd edges, row decisions on phase-0 edges, the grant loop,
refresh with PREA and REF, and a DRAM checker at the command ports. It holds
the rules of section "Stamp sizing" as well: the stamp mirror, ``seq_hold``,
the behind marks, the hold limit, the freeze with both of its waits, the
epoch of every entry, and the mapper's own count of the holds. It uses 4-bit
stamps with a hold threshold of 4 and a hold latency of 2, 2-bit epochs and
a hold limit of 4 edges, the scaled form of 9-bit stamps, 224, 8, 5-bit
epochs and 1024. It has reads only, so tWTR and tWR are out, and so are tRAS,
tRC and tFAW. The arbiter grants or denies at will, so a row miss can be
starved for good. Refresh and the hold limit together ran past ten minutes,
so the base run raises no refresh and the run ``mce_issue_refresh`` raises
refresh with the hold limit switched off. Liveness is checked in a separate
run with two requests in flight and no refresh.

Across a freeze the pipeline model checks that no column command leaves while
an older request is a ready head, that every live entry's epoch lies within
the compare window, that no request of the open epoch trails the stamp
counter by half the stamp range, and that every entry is written with the
partition's open epoch. The mapper may be held for at most 7 edges in a
row, except while the freeze waits for a head that holds the aliasing epoch.
With 2-bit epochs a single closed head is enough for that wait, and the
model reaches it.

``mce_take.m`` is the take rule of section "Request path at the top" with two
streams of two waiting places and two channels whose staging FIFOs hold two
requests and may stay full for good. It checks arrival order within each
channel against a true arrival rank, that a stream holding the oldest
waiting request for a channel with room takes a request on that edge, the
count of older requests that each waiting request carries, and, as
liveness, that every waiting request can still be taken. The port pipeline
and the ready register are left out.

No model covers the ``div_sync`` window, configuration changes, reset, tRC
before REF, or the hold limit together with refresh. The testbench's
``sync``, ``config``, ``reset``, ``budget`` and ``stamp`` runs stand in for
them.

=======================  ===========================================  ===========  ======
Run                      Properties                                   States       Time
=======================  ===========================================  ===========  ======
``mce_queue``            invariants, message errors, per-bank order,  5,120,249    134 s
                         liveness, deadlock
``mce_issue``            FCFS, per-bank order, age matrix against     11,135,657   184 s
                         arrival order, row-slot order, DRAM rules,
                         order and epoch window across freezes,
                         stamp window, mapper epoch, held edges
``mce_issue_refresh``    as above with PREA and REF, without the      10,539,353   228 s
                         hold limit
``mce_issue_liveness``   every request issues                         225,561      14 s
``mce_take``             order within a channel, no stream stops for  1,145        1 s
                         a channel with room, liveness
=======================  ===========================================  ===========  ======

The figures are from one run of ``model/murphi/run_murphi.py`` with two
threads, where all five runs passed. Its log is not kept in the repository.
The same run checks 44 broken variants of the models
(``model/murphi/variants.txt``), and each failed with the property that it
names.

The models found these rules, which this document and the interface now state.

* A pop credit may be used by the mapper only from ``e + 2``, since the SRAM
  reads the entry at ``e + 1``.
* A refill goes into the head when the promotion of the same edge has left it
  empty, and into the next entry otherwise.
* Two heads written on one edge are ordered by their own stamps.
* A PREA decided at ``r - 4`` counts the column command staged at ``r - 5``.
* A re-raised ACT restarts its timers from its new slot.

Each of these has a directed case in ``tests/cases/model_*.txt`` that the
reference model checks (``model/make_cases.py --check``). The reference model
added three findings of its own: the refresh stagger that collapsed after a
change of tREFI (design review row R5), the stall of both streams under
``seq_hold``, and the spread of 233 between two heads, one more than the first
sizing allowed.
