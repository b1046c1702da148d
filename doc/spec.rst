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

The block is built in ASAP7 for 800 MHz. It has about 215,000 placed cells and
eight ``fakeregfile_128x64`` SRAMs (128 words of 64 bits, separate read and
write clocks, one read and one write port). It sustains two requests per core
cycle over its eight channels. A channel issues at most one column command
every two core cycles and one row command every four.

Ports, packet formats, the orders that the block keeps and the DRAM timing
rules are defined in *Brocket-MCE interface* and are not repeated here. A
section named in quotes below is a section of that document unless another
title is given.

Levels and partitions
---------------------

We build the block in two levels. The channel partition is hardened once and
placed eight times. The top holds everything that the channels share.

=========  ===============  =============================  ==============  ========  ==========================
Level      Module           Instances                      Planned cells   Layers    Sign-off configuration
=========  ===============  =============================  ==============  ========  ==========================
partition  ``mce_channel``  ``u_channel_0`` to ``_7``      25,000 each     M1 to M6  ``signoff/mce_channel.toml``
top        ``mce_top``      one                            15,000 own      M1 to M7  ``signoff/mce_top.toml``
=========  ===============  =============================  ==============  ========  ==========================

The limits of each level are in ``signoff/mce_channel.limits.toml`` and
``signoff/mce_top.limits.toml``. Their cell settings are twice the planned
counts because synthesis settings alone move a count by half. The planned
counts are held by ``BANKS`` and by the project's own report of the
first-synthesis count.

``BANKS`` is the sizing parameter. It is 32 by default and may be set anywhere
from 16 to 48 after trial synthesis, without any change to the command rate.
Each bank owns ``floor(128 / BANKS)`` queue entries, four at 32 banks, and
never fewer than two.

Top units, all on ``clk_core``:

========================  ====================================================
Unit                      Function
========================  ====================================================
``stream_port`` (two)     input register and skid buffer, ``reqK_ready`` from a
                          register, requests told apart from configuration
                          packets by bit 63
``address_mapper``        channel and bank decode, arrival stamps, per-bank
                          credit counters (8 x ``BANKS``), a four-entry staging
                          FIFO per channel, SRAM writes and push notices
``queue_sram`` (eight)    wrapper around ``fakeregfile_128x64``, with the read
                          and write clocks behind their own clock gates
``power_arbiter``         activate requests of all eight channels, rotating
                          priority, rolling-window count against the activate
                          budget, registered grants
``config_unit``           timing parameters and the activate budget, sent to the
                          partitions on a registered broadcast bus
``clock_reset``           test clock mux at the ``clk_core`` root, reset
                          synchronizer and release pipeline, ``div_sync``
                          pipeline with equal latency to all partitions
========================  ====================================================

Partition units, on ``clk_core`` unless noted:

====================  =====================================================
Unit                  Function
====================  =====================================================
``queue_refill``      per-bank occupancy from push notices, refill pick,
                      SRAM read, pop credits back to the mapper
``bank_head``         head and next entry of every bank, and the age matrix
``bank_fsm`` (BANKS)  bank state, open row, tRCD, tRP, tRAS, tRC, tWR and
                      tRTP counters, registered row-hit bit
``channel_timer``     tCCD, tRRD, tWTR, the four-activate window, refresh
``issue_select``      registered ready vectors and the oldest-ready select
``act_request``       activate request and grant, aligned to row edges
``clock_divider``     divide-by-2 and divide-by-4 registers, phase counter,
                      test muxes, forwarded clocks
``command_out``       column command and tag registers on ``clk_col``, row
                      command register on ``clk_row``
``config_regs``       copy of the timing parameters from the broadcast bus
====================  =====================================================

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
constraints to find. Every clock carries 30 ps of setup and 10 ps of hold uncertainty.
Setup is timed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.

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
``config_unit``, and requests go to the mapper. The mapper takes the channel
and bank from the packet and checks the bank's credit. It stamps the request
with the channel's 9-bit sequence number in arrival order (stream 0 before
stream 1 on the same edge) and places it in the channel's staging FIFO. The
FIFO has four places because both streams can hit one channel on one edge
while an SRAM takes one write per cycle. From the FIFO the entry is written to
the SRAM, in the layout of section "Queue entries", and a registered push
notice (``q_push_valid``, ``q_push_bank``) goes to the partition.

A request whose bank has no credit left, or whose staging FIFO is full, waits
in its stream port, and that stream stops until it moves. For example, five
requests in a row on stream 0 to bank 7 of channel 3 take the bank's four
credits, and the fifth holds stream 0 until the partition reads one of the
four from the SRAM and returns a pop credit.

``config_unit`` keeps the parameters of section "Request streams" and sends
every change on the registered bus (``cfg_valid``, ``cfg_addr``,
``cfg_data``) to the eight partitions and the arbiter, in time for the edge
from which section "Request streams" puts the change in force.

Queue refill and bank heads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``queue_refill`` counts push notices per bank to know how many entries of each
bank wait in the SRAM. On each edge it can pick one bank that has an
entry waiting, a free place in its head or next entry, and no refill in
flight. It registers ``q_rd_en`` and ``q_rd_addr``, the SRAM reads on the
next edge, and ``q_rd_data`` comes straight from the SRAM pins and is written
into the bank's entry one edge later. The same read returns a pop credit
(``q_pop_valid``, ``q_pop_bank``). The refill-in-flight bit of a bank stays
set until the data lands, to avoid a second read of the same bank overwriting
the first.

Each bank holds two entries, the head and the next. Only the head can issue.
When the head's column command is chosen, the next entry becomes the head on
the same edge and a refill of the next starts at once. A bank that streams one
open row can therefore issue a column command every four core cycles or
better. Eligibility of a head, and the example of a bank with two waiting
requests, are given in section "Request order".

The age matrix holds one order bit for every pair of heads. When a head is
written, its bits are computed from its stamp against the stamps of the other
heads, and the select stage only reads the matrix. A promotion and a refill
can write two heads on the same edge. Their order against each other is then
taken from their own two stamps, not from the heads they replace (design
review row R4).

Bank state and issue
~~~~~~~~~~~~~~~~~~~~

Each ``bank_fsm`` keeps its bank's state, open row and per-bank counters. Its
row-hit bit is registered and recomputed when a head is written or a row
opens, so the column select carries no 15-bit row compare. ``channel_timer``
enforces the rules that span banks (tCCD, tRRD, tWTR, tFAW) and runs the
channel's refresh.

``issue_select`` works only from registers. A head is ready for a column
command when its bank is open on its row, tRCD has run out, and the channel's
tCCD and tWTR allow the slot. At each column slot the oldest eligible head
that is ready is chosen through the age matrix. Row commands come second. At
each row slot the oldest head that needs an ACT or a PRE gets it, if its
timing allows. This is first-come first-served for requests with reads and
writes ahead of activates, as in *Mode-Controlled Dataflow Modeling of
Real-Time Memory Controllers*, section "Dynamically scheduled memory
controller". The orders that follow from it are listed in section "Request
order".

The column select is the path we watch most closely in the partition. It is
an AND-OR reduction of the 32 ready bits against the age matrix, followed by a
32-way one-hot multiplexer of the 26 command and tag bits into the core-side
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
raised again for the next row slot. Each leg of the loop is a
register-to-register path across the spine, about 100 um from the outermost
partition to the arbiter, in one core cycle.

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
cycle in each channel. A channel has a column slot every two core cycles,
which is twice its share. The worst ordinary case is a channel whose requests
all hit one open row of one bank. That bank must then issue every four core
cycles. With a single head it could issue only every six (select, SRAM address
register, SRAM read, head write, ready vector, select on the next column
edge), and the block would settle near 1.33 requests per cycle. The next entry
removes the read from that loop.

Refresh blacks out one channel at a time, because channel ``N`` first becomes
due ``(N + 1) * floor(tREFI / 8)`` cycles after reset (section "Refresh").
While a channel refreshes, its requests keep arriving and wait in the SRAM and
the heads, and the spare column slots clear the backlog afterwards.

The rate of two requests per cycle is defined on the sustained workload below.
Both streams offer a request on every edge. Request ``n`` counts over both
streams in arrival order (``n = 2i`` on stream 0 and ``2i + 1`` on stream 1
at the ``i``-th edge).

==========  ==================================
Field       Value for request ``n``
==========  ==================================
channel     ``n mod 8``
bank        ``floor(n / 8) mod 32``
row         ``floor(n / 1024) mod 32768``
column      ``2 * (floor(n / 256) mod 128)``
write       1 when ``n mod 3`` is 2
tag         ``n mod 1024``
==========  ==================================

The two streams never meet in one channel on one edge, and every channel sees
one request every four cycles. A bank is visited every 256 requests and its row
changes on every fourth visit, which gives a row-hit share of 75%. One request
in three is a write. Before the first request, stream 0 carries configuration
packets with these values (in core cycles):

=========  =====  ==========  =====  ================  =====
Parameter  Value  Parameter   Value  Parameter         Value
=========  =====  ==========  =====  ================  =====
tRCD       12     tRRD        4      tWR               12
tRP        12     tFAW        24     tRTP              6
tRAS       28     tCCD        2      tREFI             3120
tRC        40     tWTR        6      tRFC              280
                                     ``act_budget``    48
                                     ``act_window``    16
=========  =====  ==========  =====  ================  =====

tREFI and tRFC stand for 3.9 us and 350 ns. The rate is the number of accepted
requests per core cycle over 3 x tREFI (9,360 cycles), starting 2 x tREFI
after reset release. Three refreshes of each channel fall inside that
window. It must be at least 2.0, which means that neither stream is stalled.

The figures work out as follows. A refresh keeps a channel idle for about
330 cycles (tRFC and the PREA before it), in which about 83 requests arrive,
under three per bank against six places (four SRAM entries, head and next).
A miss needs a PRE and an ACT. At one miss every 16 cycles that is one row
command every 8 cycles, half of a channel's row slots. Over the block the ACT
demand is two per row slot, or 32 per window. The budget of 48 leaves room for
a channel that catches up after its refresh, when all 32 of its banks need an
ACT. Random traffic, with channel, bank and
row drawn uniformly, is run beside this workload and its rate is reported but
not held to 2.0, because a bank that draws more than its places stops a
stream.

Divided clocks and div_sync
---------------------------

Each partition has its own divide-by-2 and divide-by-4 registers. They are
clocked from an early tap of the partition's ``clk_core`` tree, and each is
followed by a ``clock_mux`` for shift mode, whose output is where the clock is
defined. Core logic never reads a divider output. It takes the divided phase
from a two-bit phase counter on ``clk_core`` that steps with the dividers.

The dividers, the phase counter and the sync pipeline are set by ``div_sync``
alone. The top registers ``div_sync`` and carries it to the eight partitions
with equal latency, where it is registered as ``sync_pulse``. The timing is in
section "Divided clocks and div_sync". From the notice at ``t + 3`` to the
realigned edge at ``t + 10`` no ACT is requested, the arbiter makes and
charges no grant, and no command register loads. The DRAM rules hold across the
realignment because bank and channel timers count from the edges on which
commands really left.

Example. ``div_sync`` is 1 at edge 200, and ``clk_row`` has been rising on
edges 196, 200, 204 and so on. The partitions see the notice at 203. The row
command loaded at 199 leaves at 200, and the row edges at 204 and 208 carry
NOP, as do the column edges from 204 to 208. ``clk_row`` would next rise at
212, but it is low through cycle 209 and rises at 210, so its high phase after
208 lasts one core cycle only. From then on it rises at 210, 214 and so on.
``clk_col`` keeps its edges at 208 and 210 in this case. The bond-side dividers follow the same rule and see the
same edges.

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
row periods) and releases the top and all eight partitions on the same core
edge through a register pipeline. Inside the block the reset is synchronous.
No flop uses an asynchronous reset, because ASAP7 scan flops have none. Clock
gate enables are forced on while reset is held, to let each gated register
load its reset value. There is a single reset, and the
divided domains cannot be reset apart from the core domain.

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
refresh                            channel ``N`` due after
                                   ``(N + 1) * floor(tREFI / 8)`` cycles
dividers, phase counter, sync      not touched
=================================  =========================================

Because the dividers keep running in reset, the registers on ``clk_col`` and
``clk_row`` load NOP while reset is held, and the command ports carry NOP
from the first divided edge of the reset on.

The DRAM die keeps its open rows and its timers through our reset. After
release a partition therefore waits ``RESET_WAIT`` (480) cycles, sends PREA
on the next row slot and nothing before it, and sends its first ACT no
earlier than tRP after the PREA. The wait is the slowest legal tRFC, because a
REF may have left just before the reset and the die takes no command for tRFC
after it (design review row R2). It also covers the slowest tRAS, tRC, tWR and
tRTP. For example, a reset released at edge 1000 gives a PREA on the first row
edge at or after 1480 and a first ACT no earlier than 32 cycles after that.
Requests accepted during the wait are held in the queues.

Test and scan
-------------

Every flop is a scan flop on one of 34 chains. Chains stay inside their
partition, four in each (chains ``4N`` to ``4N+3`` in partition ``N``), and
two more (32 and 33) run in the top. In shift mode the top's ``clock_mux`` at
the ``clk_core`` root selects ``clk_shift``, and each partition's two
divided-clock muxes select the partition's ``clk_core`` pin, which then
carries ``clk_shift``. The partition's shift constraints create the clock on
port ``clk_core`` under the name ``clk_shift``, to match the clock named in
the limits. From the storage estimate below a partition chain holds about
1,500 flops, and a top chain about 1,700.

Clock gating
------------

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper. Explicit
gates are placed per bank (the ``bank_fsm`` state and counters), per head and
next entry (64 in a partition) and per SRAM port (16 at the top). Synthesis
adds gates on the remaining register enables. Every gate's SE pin follows
``scan_enable``, and its enable is forced on during reset. The command
registers on the divided clocks load on each divided edge, and the divided
trees carry no gates. Gates are part of the clock tree and count towards its
insertion delay and skew.

Power
-----

The static IR drop limit is 3% per rail for the block. Because the drops of the
two levels add, we give 1% to a partition and 2% to the top (about 7 mV and 14 mV of a
0.7 V rail). The partition grid has M1 rails and M5 and M6 straps, and its
supply pins are on M6. The top adds M7 straps, which join the partitions'
pins through a macro grid and cross the SRAMs. The SRAMs block M1 to M4 only
and have their supply pins on M4. The top's limits add 1.5 mW to each queue
SRAM (12 mW for the eight) in place of the figure from the SRAM Liberty.
Logic power is taken from the activity of the workload run.

Floorplan
---------

::

                ch0          ch1          ch2          ch3      north: command pins
           +----------+ +----------+ +----------+ +----------+
           |          | |          | |          | |          |
           |    R0    | |    R0    | |    R0    | |    R0    |  42 x 126 um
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
Four sit above and four below a central spine of SRAMs and top logic, with
channels of at most 10 um between neighbours. Data flows along the long axis
from the queue read at the inner edge to the command pins at the outer edge.
The upper row is placed R0 and the lower row MX. One LEF then serves both,
and the command pins of each partition face outward, towards its bond
interface block. Request, clock, reset and test ports are on the west edge.

Each SRAM is 8.36 by 33.6 um with all its pins on one long edge. It is turned
by 90 degrees to 33.6 by 8.36 um, with its pin edge towards the spine's logic
band, and sits under its own partition's inner edge, which is 42 um wide.
Because the SRAM blocks only M1 to M4, the 64 read-data wires cross it on M5
to the partition's pins. The mapper sits at the west end near the request
ports, the arbiter at the centre, and each channel's staging FIFO, credits and
SRAM wrapper beside its SRAM. A strip of top rows along the north and south
edges holds the command port buffers.

=========================  =====  ===========  ==========
Edge                       Pins   Length (um)  Pitch (um)
=========================  =====  ===========  ==========
partition inner edge       126    42           0.33
partition outer edge       52     42           0.81
top west edge              206    295          1.4
top north or south edge    208    205          0.99
=========================  =====  ===========  ==========

The inner edge carries all ports of section "Partition ports" but the five
command ports, and 64 of its 126 pins are ``q_rd_data``. The top's west edge
carries the two streams (132 pins), the 68 scan pins and six clock, reset and
test pins. The tightest edge, the partition's inner edge, still has seven M5
tracks (48 nm pitch) per pin.

Budgets
-------

These are planning figures. The first synthesis and the first placed run
replace them, and the run records in ``runs/`` give the measured values.

Area and outline
~~~~~~~~~~~~~~~~

A partition of 25,000 cells at about 0.13 um2 each after scan holds about
3,300 um2 of cells. At 62% utilization that needs 5,300 um2 of core. A 3:1
outline of that area is ``w x 3w`` with ``w`` the square root of
5,300 / 3, or about 42 by 126 um.

The die follows from the partitions. Across, four partitions and three
channels take 4 x 42 + 3 x 10 = 198 um, and the west and east edge strips
bring it to about 205 um. Up and down, two partitions take 2 x 126 = 252 um,
the spine about 41 um (two SRAM rows of 8.4 um and a logic band of about
24 um) and the north and south port strips about 1 um each, for a height of
about 295 um. The band and the room beside the SRAMs give about 5,300 um2 for the top's
15,000 cells (about 1,950 um2), which leaves space for the spine's long wires
and the clock trunk. First synthesis will tell whether the spine can shrink.

The 0.13 um2 average is the weakest figure here. Counting storage from the
field widths gives about 6,100 flops in a partition.

==================  =================================================  ======
Unit                Storage                                            Flops
==================  =================================================  ======
``bank_head``       64 entries of 44 bits (stamp, write, tag, row,     2,816
                    column, valid)
age matrix          32 x 31 order bits                                 992
``bank_fsm``        32 x 55 bits (state, open row, row hit, six        1,760
                    counters)
``queue_refill``    32 x 6 bits (count, read pointer, in flight)       192
others              timers, configuration, commands, edge registers    350
==================  =================================================  ======

As ``SDFHx1`` scan flops of 0.36 um2, these take about 2,200 um2, which
leaves about 0.057 um2 for each of the other 19,000 cells, about the size of
a ``NAND2xp33``. If the logic cells average 0.07 um2 instead, the partition
holds about 3,500 um2 of cells and grows to about 44 by 131 um, and the die
to about 212 by 305 um. The top counts about 3,400 flops, mostly the staging
FIFOs (1,600) and the per-bank credits and tail pointers (1,280).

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

At the top each partition is a ``write_timing_model`` view. Its clocked arcs
start only at clock definition pins that are ports, so the command outputs,
launched by clocks generated inside the partition, have no arcs in it. We
therefore time the command budgets in the partition's own run with its real
clocks, where the configuration carries the block's budgets less the top's
feedthrough delay, and at the top by the flat timing script against the
full 1.0 and 2.0 ns. The top defines ``clk_col_N`` and ``clk_row_N`` as
generated clocks on each partition's forwarded clock pins. Flat timing of the
whole block is the reference for every path that crosses a partition edge.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` may take at most 600 ps from the port to any leaf. We plan about
250 ps at the top (the root mux and the trunk along the spine to the
partitions' ``clk_core`` pins) and about 300 ps inside a partition, which
leaves about 50 ps. The top's own leaves, the SRAM clock pins among them, are
balanced to the partitions' leaves.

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

SRAM read path
~~~~~~~~~~~~~~

``q_rd_data`` is the only partition input that is not registered at the edge.
The kit has only a typical view of the SRAM (0.7 V, 25 C), with a
clock-to-output of 218 ps. We derate it by 10% to 240 ps for the slow corner.
From the 1250 ps period we take 30 ps of uncertainty, the 240 ps and the
100 ps block skew, which leaves about 880 ps for the wires over the SRAM, the
partition's input buffers, the fan-out to the 64 entries and the setup time.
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
requests in flight in a channel        196      128 SRAM entries, 64 heads and
                                                4 staging places
stamp width (``SEQ_W``)                9 bits   8 bits give a window of 127
stamping stalls at (``SEQ_HOLD``)      224      above 196
stall latency                          8        partition to mapper, at most
                                                one push per cycle
widest spread of two heads             232      224 + 8, 23 under 255
=====================================  =======  ===============================

The spread between the oldest head and the newest push grows beyond the
in-flight count only when younger requests issue past an old one, for example
a row miss that waits while its bank's ACT is denied. With ``SEQ_HOLD`` at 224
a channel that issues in order never stalls, and one that has let at least 28
younger requests pass its oldest head stops taking pushes until that head
issues. ``seq_hold`` is a registered partition output, and the mapper stops
writing the channel's SRAM while it is 1 (design review row R3).

Cells, threshold voltages and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells are used only where a path needs them, and may make up at most 25%
of the cells at each level. Partitions route on M1 to M6 and the top on M1 to
M7, with its M7 straps above the partitions.

Timing exceptions
-----------------

None are planned. The paths from ``clk_core`` to the divided clocks are single
core cycles by construction, as shown in the section on divided clocks
above. An exception that later proves necessary will come with a written
reason and a proof or a testbench assertion.

Verification
------------

The Python reference model and the self-checking testbench are written from
this document and *Brocket-MCE interface*. The testbench checks each DRAM
timing rule per channel at the command ports, one column command per request
with its tag, the request order, the activate budget, the four-edge grant
loop, and the divided clocks against a model of the bond-side dividers. It
resets in mid-traffic with the bond-side model and the DRAM checker left
running, and offers an access in the first cycle after each reset. Its
sustained workload run prints ``FIGURE requests_per_cycle``, the rate defined
in the throughput section above.

The request order and the credit, push and grant messages are model-checked
in Murphi before the scheduler RTL is written. One model covers the messages
and one the partition's pipeline cycle by cycle, with its tables and only the
stalls and bypasses stated here. ``make model`` runs them.
