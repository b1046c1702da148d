Brocket-MCE integration notes
=============================

Brocket-MCE is delivered as one hard block, placed once under each bonded DRAM
region, eight times on the chip. It routes on M1 to M7 and contains eight
channel partitions and eight ``fakeregfile_128x64`` SRAMs. Ports, packet
formats and the behaviour at the ports are defined in *Brocket-MCE
interface*.

The top has so far been placed only with partitions of 32 banks, which gave a
die of 219.08 by 359.64 um. The block is built with 24 banks, whose smaller
partitions bring it to about 193 by 321 um by the arithmetic of *Brocket-MCE
specification*, section "Die". That figure is an estimate until the top is
placed again, and the LEF written by the flow then gives the outline.

Placement
---------

The block is placed with its west edge towards the memory NoC and its north
and south edges towards the bond interface blocks. Channels 0 to 3 leave on
the north edge and channels 4 to 7 on the south edge, each over its own
partition, one partition pitch apart (about 47.5 um at 24 banks). The bond
interface block of channel ``N`` should sit across the edge from partition
``N``, to keep the command wires short.

Chip routing over the block must stay on M8 and above. The block's power grid
ends in M7 straps, to which the chip grid connects from above. The block keeps
its static IR drop within 3% of the rail at its own supply pins. Any drop in
the chip grid up to those pins comes on top and belongs to the chip budget.

Ports by edge
-------------

=======  =====================================================  =====  ====================
Edge     Ports                                                  Pins   Clock
=======  =====================================================  =====  ====================
west     ``req0_valid``, ``req0_ready``, ``req0_data[63:0]``,   132    ``clk_core``
         and the same for ``req1``
west     ``clk_core``, ``clk_shift``                            2
west     ``rst_n``, ``div_sync``                                2      asynchronous,
                                                                       ``clk_core``
west     ``test_mode``, ``scan_enable``, ``scan_in[33:0]``,     70     static, ``clk_shift``
         ``scan_out[33:0]``
north    ``row_cmd_N[23:0]``, ``col_cmd_N[15:0]``,              208    ``clk_row_N``,
         ``col_tag_N[9:0]``, ``row_clk_N``, ``col_clk_N``,             ``clk_col_N``
         for ``N`` from 0 to 3
south    the same for ``N`` from 4 to 7                         208    ``clk_row_N``,
                                                                       ``clk_col_N``
=======  =====================================================  =====  ====================

Clocks
------

``clk_core`` runs at 800 MHz and is the only functional clock that the chip
supplies. The DRAM die divides its own sampling clocks from the same
``clk_core``. Inside the block each partition divides ``clk_core`` by 2
(``clk_col``, 400 MHz) and by 4 (``clk_row``, 200 MHz), and forwards both at
its outer edge as ``col_clk_N`` and ``row_clk_N``. Both divided clocks are
synchronous to ``clk_core`` and rise on its edges, ``clk_row`` on every fourth
and ``clk_col`` on every second.

The block takes at most 600 ps from the ``clk_core`` port to its registers,
and its divided clocks land within 80 ps of ``clk_core`` at the command
registers. The external delays below count from the clock edge as it arrives
at the block's port registers, not at the port. The chip should give the NoC's
registers the same clock arrival, or count the difference as its own skew.

=============================  ============  ======================================
Ports                          Clock         Time the chip may use, per period
=============================  ============  ======================================
``reqK_valid``, ``reqK_data``  ``clk_core``  560 ps from the edge to the data at
                                             the port
``reqK_ready``                 ``clk_core``  500 ps from the port to the NoC's
                                             register
``col_cmd_N``, ``col_tag_N``   ``clk_col``   1000 ps of the 2.5 ns period
``row_cmd_N``                  ``clk_row``   2000 ps of the 5.0 ns period
=============================  ============  ======================================

A command is launched on a rising divided edge and held for one divided
period, and the die samples it on its own next rising divided edge. The 1000
and 2000 ps must cover the path from our port through the bond to the die's
sampling register, together with the skew between our divided clocks and the
die's.

``clk_shift`` runs at 100 MHz and is used only in shift mode, where it
replaces all three clocks. In functional mode the block ignores it.

div_sync and reset
------------------

The dividers in the block are set by ``div_sync`` alone. Reset leaves them,
the phase counter and the sync pipeline alone, because the DRAM die is not
reset and its dividers run on. A ``div_sync`` pulse at core edge ``t`` makes
our divided clocks rise at edge ``t + 10`` (``SYNC_LAT``). The bond-side
dividers must follow the same rule. The chip therefore has to deliver the
pulse to both on the same core edge, or make up any difference in latency on
the bond side. ``div_sync`` is sampled by a register at the west edge and must
be timed as a ``clk_core`` input. A command staged before the partitions take
the pulse can still leave at ``t + 4``, and every command port then carries NOP on the divided
edges from ``t + 5`` up to and including the realigned edge at ``t + 10``.
The interface defines the effect of a single pulse, and pulses must be at
least ``SYNC_LAT + 2`` cycles apart.

``rst_n`` is active low and may fall at any time, but it is sampled by a
two-flop synchronizer on ``clk_core``. ``clk_core`` must therefore run while
``rst_n`` is low, and ``rst_n`` must stay low across at least two rising
edges of ``clk_core``. The block stretches its internal reset to at least
8 core cycles. There is one reset for the whole block. It takes hold three
core edges after ``rst_n`` is first sampled low. Transfers on the two edges
after that sample still count as accepted before the reset, and the ready
outputs are 0 from the third.

At power-up the divided clocks are undefined until the first ``div_sync``.
The sequence is:

=====  ===============================================  ==========================================
Step   Action                                           Rule
=====  ===============================================  ==========================================
1      supplies up, ``clk_core`` running,               ``test_mode`` and ``scan_enable`` at 0
       ``rst_n`` low
2      ``div_sync`` high for one core cycle             at least ``SYNC_LAT + 2`` (12) cycles before
                                                        step 3, and seen by the bond-side
                                                        dividers on the same edge
3      ``rst_n`` released
4      ``req0_ready`` and ``req1_ready`` rise           once the queues and credits are
                                                        initialized
5      configuration packets on the streams             in force as section "Request streams" of
                                                        the interface states
6      first PREA on every channel                      ``RESET_WAIT`` (480) cycles after the
                                                        release, first ACT tRP later
=====  ===============================================  ==========================================

A later reset needs no ``div_sync``. Requests accepted before it and not yet
issued are lost, and no command of theirs leaves after it. DRAM traffic starts
again about 600 ns after the release.

Scan and test modes
-------------------

Every flop is on one of 34 scan chains. Chains ``4N`` to ``4N+3`` run inside
partition ``N``, and chains 32 and 33 inside the top. A partition chain holds
about 965 flops, from the 3,860 flops of the synthesized partition. A top
chain held about 1,925 in the 32-bank top run and will be somewhat shorter at
24 banks. The scan-inserted netlists give the exact lengths.

=========  =============  ===============  =============================================
Mode       ``test_mode``  ``scan_enable``  Clocks
=========  =============  ===============  =============================================
func       0              0                ``clk_core``, and the divided clocks from it
shift      1              1                ``clk_shift`` on every flop
=========  =============  ===============  =============================================

``scan_enable`` also drives the SE pin of each clock gate, which lets gated
flops shift. A capture cycle (``test_mode`` 1, ``scan_enable`` 0) runs on
``clk_shift`` as well, but it is not a sign-off mode of the block. While
``test_mode`` is 1 the forwarded clocks toggle with ``clk_shift`` and the
command ports carry scan data. The bond side must not act on them then.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff/``, in
one folder per module (``build/handoff/mce_top/`` and
``build/handoff/mce_channel/``).

==========  ==========================================  =======================================
View        Files                                       Notes
==========  ==========================================  =======================================
GDS         ``mce_top.gds``, ``mce_channel.gds``        partitions merged into the top's
LEF         ``mce_top.lef``, ``mce_channel.lef``        abstracts with pins and blockages
Liberty     ``<module>_slow.lib``,                      timing models of both levels at the
            ``<module>_typical.lib``,                   SS, TT and FF corners
            ``<module>_fast.lib``
netlist     ``mce_top.v``, ``mce_channel.v``            scan-inserted, partitions as
                                                        instances in ``mce_top.v``
SPEF        ``<module>_<corner>.spef``                  parasitics of each level as sign-off
                                                        extracted them, one file per corner
SDC         ``<module>.func.sdc``,                      constraints of each level, one file
            ``<module>.shift.sdc``                      per mode
==========  ==========================================  =======================================

The kit has no layout for ``fakeregfile_128x64``, only a LEF and a typical
Liberty. The GDS therefore holds each SRAM as an empty cell of that name, to
be replaced by the real macro, and all timing figures through the SRAM are
estimates.

What to time flat
-----------------

The command outputs are launched by clocks generated inside the partitions.
A Liberty view has clocked arcs only from clocks defined on its ports, so
``row_cmd_N``, ``col_cmd_N`` and ``col_tag_N`` have no arcs in the block's
view, nor in the partition views that the top is built from. The partition
views are also written without the forwarded-clock definitions. With them,
each view had an arc from ``col_clk`` to itself and from ``row_clk`` to
itself, and OpenSTA's search for the top's generated clocks on those pins
looped. Inside the block the command ports are therefore timed by a flat run
of the top from the netlists and SPEF of both levels.

The chip must time them flat in the same way, with ``clk_col_N`` and
``clk_row_N`` defined as generated clocks on each partition's forwarded clock
pins, as the block's own SDC does. The same flat run should hold:

* every command port of all eight channels against the die's sampling clocks,
  with the budgets above,
* the forwarded clocks ``row_clk_N`` and ``col_clk_N`` against the bond-side
  dividers,
* ``div_sync`` to the block and to the bond-side dividers on the same core
  edge.

The request and ready ports can be timed through the Liberty view.
