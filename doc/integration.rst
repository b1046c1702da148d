Brocket-MCE integration notes
=============================

Brocket-MCE is delivered as one hard block, ``mce_top``, which is placed once
under each bonded DRAM region, eight times on the chip. It contains eight
copies of the channel partition ``mce_channel`` and eight
``fakeregfile_128x64`` queue SRAMs, and it routes on M1 to M7 of ASAP7. The
design is described in *Brocket-MCE specification*, and the ports, packet
formats and behaviour at the ports in *Brocket-MCE interface*. The README
states how far each level is signed off.

Hand-off views
--------------

``make handoff`` gathers the views of both levels under ``build/handoff/``
once the sign-off runs are finished. Each level has a folder of its own, and
the flat constraints have a third. The top's timing and abstract views are
written by the same call from the top's final database. The partition's views
are the ones that the top was built and signed off with.

.. list-table::
   :header-rows: 1
   :widths: 9 36 40 15

   * - View
     - File under ``build/handoff/``
     - Written by
     - Run of record
   * - GDS
     - ``mce_top/mce_top.gds``
     - ORFS stage 6_final of the top, with the partition's GDS merged into
       the eight partition cells
     - r19
   * - GDS
     - ``mce_channel/mce_channel.gds``
     - ORFS stage 6_final of the partition
     - r18
   * - LEF
     - ``mce_top/mce_top.lef``
     - ``flow/common/block_views.tcl`` on the top's 6_final database, in its
       slow-corner session
     - r19
   * - LEF
     - ``mce_channel/mce_channel.lef``
     - ``flow/channel/abstract.tcl`` on the routed partition, in its
       slow-corner session
     - r18
   * - Liberty
     - ``mce_top/mce_top_slow.lib``, ``mce_top_typical.lib``,
       ``mce_top_fast.lib``
     - ``flow/common/block_views.tcl``, one corner a session
     - r19
   * - Liberty
     - ``mce_channel/mce_channel_slow.lib``, ``mce_channel_typical.lib``,
       ``mce_channel_fast.lib``
     - ``flow/channel/abstract.tcl``, one corner a session
     - r18
   * - netlist
     - ``mce_top/mce_top.v``
     - ORFS stage 6_final, with scan chains, clock tree and repair buffers,
       partitions and SRAMs as instances
     - r19
   * - netlist
     - ``mce_channel/mce_channel.v``
     - ORFS stage 6_final
     - r18
   * - netlist
     - ``mce_top/mce_top_synth.v``
     - ORFS synthesis (``1_2_yosys.v``), before the scan flops and chains
     - r19
   * - netlist
     - ``mce_channel/mce_channel_synth.v``
     - ORFS synthesis (``1_2_yosys.v``), before the scan flops and chains
     - r18
   * - SPEF
     - ``mce_top/mce_top_SS.spef``, ``mce_top_TT.spef``, ``mce_top_FF.spef``
     - the extraction of the top's sign-off run, one file per corner
     - r19
   * - SPEF
     - ``mce_channel/mce_channel_SS.spef``, ``mce_channel_TT.spef``,
       ``mce_channel_FF.spef``
     - the extraction of the partition's sign-off run, one file per corner
     - r18
   * - SDC
     - ``mce_top/mce_top.func.sdc``, ``mce_top.shift.sdc``
     - ``flow/top/``, the top with its partitions as Liberty views
     - r19
   * - SDC
     - ``mce_channel/mce_channel.func.sdc``, ``mce_channel.shift.sdc``
     - ``flow/channel/``
     - r18
   * - SDC
     - ``flat/mce_block.func.sdc``, ``mce_block.shift.sdc``
     - ``flow/flat/``, the top with its partitions as netlists
     - r19 with r18

Run r19 took the partition over from r18 unchanged, and its sign-off run,
which wrote the partition's SPEF files, ran again in r19 on r18's layout.
``make handoff`` ran after r19.

The Liberty views of each level are written one corner a session, because
with two corners loaded the fast view took the slow clock-to-output. Each
session extracts the routed database and reads the SPEF back before it writes
the model. The partition's session reads ``mce_channel.func.sdc`` with
``abstract_view`` set, which leaves out ``set_driving_cell`` and the
forwarded-clock definitions, and sets the source latency of ``clk_core`` to 0.
The top's session reads ``mce_top.func.sdc`` and sets the input drive to 0 in
place of the SDC's driving cell. Both remove the OCV derates, which the chip
applies itself. The views cover the functional mode only.

The three SPEF files of a level carry the same parasitics, because the kit has
one set of extraction rules. The top's SPEF holds the top's own nets, with each
partition as an instance, so timing of the whole block reads it together with
the partition's SPEF for every instance. The synthesized netlists have no scan
chains and no clock tree.

Outline and placement
---------------------

The partition's outline is derived by ``flow/floorplan.py`` from its
synthesized netlist, and the top's die by ``flow/top/floorplan_top.py`` from
the partition LEF, the SRAM LEF and the top's synthesized area. The outline of
the block is therefore the one in ``mce_top.lef`` as the flow writes it. The
die of run r19 is given in the README.

The block is placed with its west edge towards the memory NoC and its north
and south edges towards the bond interface blocks. Channels 0 to 3 leave on
the north edge and channels 4 to 7 on the south edge, each over its own
partition, with channels 0 and 4 at the west end. The bond interface block of
channel ``N`` should sit across the edge from partition ``N``, to keep the
command wires short.

The block's LEF blocks M1 to M7 over the whole outline, so chip routing over
the block must stay on M8 and above.

Ports by edge
-------------

The west edge carries 206 pins on M4, spread evenly over the height of the
spine in the order of ``WEST_PORTS`` in ``flow/top/floorplan_top.py``. The
north and south edges carry the command ports of each partition on M5, each
pin straight out from the partition's own pin, 0.576 um apart, except where
that M5 track passes within the technology's M5 spacing beside a wide wire
(0.072 um) of a power strap between the die edge and the partition: such a
port takes the nearest free M5 track that keeps the spacing, 0.048 to
0.240 um away (36 of the 416 pins, 18 on each edge, in the floorplan of
trial run r38; the rule is in
``flow/top/pin_place.tcl``, checked by ``scripts/check_port_tracks.py``).
Within a bus,
bit 0 comes first, that is northmost on the west edge and westmost on the
north and south edges.

=====  ==========================================================  =====  ======================
Edge   Ports, west edge from north to south, others west to east   Pins   Clock
=====  ==========================================================  =====  ======================
west   ``scan_in[15:0]``, ``scan_out[15:0]``                       32     ``clk_shift``
       (partitions 0 to 3)
west   ``scan_in[32]``, ``scan_out[32]``, ``test_mode``,           4      ``clk_shift``, static
       ``scan_enable``
west   ``req0_valid``, ``req0_ready``, ``req0_data[63:0]``         66     ``clk_core``
west   ``clk_core``, ``clk_shift``, ``rst_n``, ``div_sync``        4      ``div_sync`` on
                                                                          ``clk_core``
west   ``req1_valid``, ``req1_ready``, ``req1_data[63:0]``         66     ``clk_core``
west   ``scan_in[33]``, ``scan_out[33]``, ``scan_in[31:16]``,      34     ``clk_shift``
       ``scan_out[31:16]`` (partitions 4 to 7)
north  for ``N`` from 0 to 3, over partition ``N``:                208    ``clk_row_N``,
       ``row_clk_N``, ``row_cmd_N[23:0]``, ``col_clk_N``,                 ``clk_col_N``
       ``col_cmd_N[15:0]``, ``col_tag_N[9:0]``
south  the same for ``N`` from 4 to 7                              208    ``clk_row_N``,
                                                                          ``clk_col_N``
=====  ==========================================================  =====  ======================

Clocks
------

``clk_core`` runs at 800 MHz and is the only functional clock that the chip
supplies. The DRAM die divides its own sampling clocks from the same
``clk_core``. Inside the block each partition divides ``clk_core`` by 2
(``clk_col``, 400 MHz) and by 4 (``clk_row``, 200 MHz) and forwards both at
its outer edge as ``col_clk_N`` and ``row_clk_N``. Both divided clocks are
synchronous to ``clk_core`` and rise on its edges, ``clk_row`` on every fourth
and ``clk_col`` on every second. ``clk_shift`` runs at 100 MHz and is used
only in shift mode, where it replaces all three clocks.

==============  ====================  ===========================================  ====================================
Clock           Source                Tree starts at                               Reaches
==============  ====================  ===========================================  ====================================
``clk_core``    west port             root mux ``u_clock_reset.u_core_mux`` and    the top's flops, the SRAM clock
                                      ``clk_core_root_buffer`` beside the port     gates and the ``clk_core`` pins of
                                                                                   the eight partitions
``clk_shift``   west port             the same root mux, with ``test_mode`` at 1   every flop, through the partitions'
                                                                                   ``clk_core`` pins
``clk_col_N``   divider in            divider flop in ``u_clock_divider``, on a    the column command and tag
                partition ``N``       tap of the partition's ``clk_core`` trunk,   registers through one buffer, and
                                      then the test mux ``u_col_mux``              ``col_clk_N``
``clk_row_N``   divider in            as ``clk_col_N``, through ``u_row_mux``      the row command registers through
                partition ``N``                                                    one buffer, and ``row_clk_N``
==============  ====================  ===========================================  ====================================

The root mux (``rtl/top/clock_reset.sv``) is placed at the core edge beside
the ``clk_core`` port by ``flow/top/cts_pre.tcl``, so the port drives one short
wire. ``clk_shift`` enters the same mux. The eight partitions' ``clk_core``
pins are driven by an H-tree in the logic band (``flow/top/cts_post.tcl``):
one buffer at the middle of the band, one between each pair of partition
columns, and one in each column halfway between the column's two pins, so
that every pin sees the same wire. Delay buffers at the H-tree's root bring the
latest partition leaf (the pin plus the ``max_clock_tree_path`` of the slow
view) level with the latest top flop. Each partition builds its own tree from
its ``clk_core`` pin.

The divider flops of each partition are clocked from a tap of their own on
the ``clk_core`` trunk, at a buffer in the first 40% of the insertion delay
(``flow/channel/post_cts.tcl``). The divided clocks then start early and end
beside the ``clk_core`` leaves. A divider flop's QN drives only its inverter
and one buffer beside the flop, and that buffer carries the divider's state
logic and the next scan link. The QN net is kept out of timing repair, so no
hold buffer can slow the divided clock's source. Each divided clock is
defined at the output of its test mux (``u_clock_divider.u_col_mux.u_ao/Y`` and
``u_clock_divider.u_row_mux.u_ao/Y``). The forwarded clock's port buffer hangs
on that output directly, so ``col_clk_N`` leaves from the same point as the
clock of the column command registers.

The limits below are those of *Brocket-MCE specification*, section "Clock
insertion and skew". Skew counts ``clk_core`` leaves against divided leaves
as well.

=========================================================  =======
Limit                                                      Value
=========================================================  =======
``clk_core`` insertion, port to any leaf                   600 ps
divided-clock insertion, the divider's clock-to-output in  715 ps
skew between any two leaves of a partition                 80 ps
skew between any two leaves of the block                   100 ps
=========================================================  =======

``make clock-report`` measures these at SS and FF on the block as a whole,
and the README gives its figures. The port budgets below count from the clock
edge as it arrives at the block's registers, not at the port. The chip should
give the NoC's registers the same clock arrival, or count the difference as
its own skew.

div_sync and the bond-side dividers
-----------------------------------

The dividers in the block are set by ``div_sync`` alone (*Brocket-MCE
interface*, section "Divided clocks and div_sync"). When ``div_sync`` is 1 at
core edge ``t``, both divided clocks of all eight channels are low in core
cycle ``t + 9`` and rise at edge ``t + SYNC_LAT`` (``t + 10``), and then run
on from there. One high or low phase across the realignment can be as short
as one core cycle. Reset does not touch the dividers, because the DRAM die is
not reset and its dividers run on.

The bond-side dividers must follow the same rule from the same edge ``t``.
For example, with ``div_sync`` at 1 on edge 200, both clocks are low in cycle
209 and rise together at 210, on both sides of the bond. ``clk_row`` then
rises at 214, 218 and so on. Around the realignment the command ports carry
NOP on every divided edge from ``t + 5`` to ``t + 10``. A command staged at or
before ``t + 3`` still leaves at ``t + 4`` at the latest, on the old phase.

``div_sync`` enters the block at a register on ``clk_core`` at the top and is
timed as a ``clk_core`` input with the request streams' budget of 560 ps. The
chip should launch it from one ``clk_core`` register and deliver it to our
port and to the eight bond-side dividers within the same core cycle, so that
all of them take it on the same edge. Where the bond side takes it later, it
must make up the difference in latency on its own side. The skew between our
forwarded clocks and the die's own divided clocks is timed in the chip's flat
run (section "Timing the command ports flat").

The interface defines the effect of a single pulse. Two pulses 1 to 3 edges
apart keep every divided clock in phase with the bond-side model, but the
command freeze is specified for one pulse only, so the chip should space
pulses at least ``SYNC_LAT + 2`` (12) cycles apart.

``make divider-phase`` checks all sixteen divided clocks against a model of
the bond-side dividers (``scripts/divider_phase.py`` with
``tb/divider_phase_tb.sv`` in Icarus), on the RTL and on the final netlists
of both levels. It drives a power-up pulse under reset, a pulse at each of
the four phases of ``clk_row``, pairs of pulses 1, 2 and 3 edges apart, a
reset of 20 cycles in mid-traffic, and resets that fall or are released
inside a sync notice. Every forwarded clock is compared edge by edge with the
model, and the sixteen are checked as a set. The same run is then repeated
with one pulse hidden from the design, and it must fail. CI runs the RTL part
(``make divider-phase-rtl``). The record is ``runs/divider_phase.txt``.

===========================================  ==============  ============  ==================================
Run                                          Core cycles     Clock edges   Result
===========================================  ==============  ============  ==================================
RTL                                          1,411           16,896        pass, 0 mismatches
final netlists of run r19                    1,411           16,896        pass, 0 mismatches
RTL with one pulse hidden (``drop-sync``)    1,407           16,848        fails with 2,060 mismatches, as it
                                                                           must
===========================================  ==============  ============  ==================================

The netlists are those of run r19: the top's of r19 and the partition's of
r18, which r19 took over unchanged. The runs on the netlists of r18, of r15
and of r13 with r12 gave the same figures. The kit's cell models carry no delay, so the netlist run checks edges and
phase in whole core cycles only. The skew and insertion of ``make
clock-report`` stand in for the timing of the divided clocks.

Reset
-----

``rst_n`` is active low and may fall at any time, but it is sampled by a
two-flop synchronizer behind the root mux (*Brocket-MCE interface*, section
"Reset", and ``rtl/top/clock_reset.sv``). ``clk_core`` must therefore run
while ``rst_n`` is low, and ``rst_n`` must stay low across at least two rising
edges of ``clk_core``. The block stretches its internal reset to at least 8
core cycles and releases the top and all eight partitions on the same core
edge. There is one reset for the whole block, and the divided domains have no
reset of their own.

The reset takes hold three core edges after ``rst_n`` is first sampled low at
edge ``X``. Transfers at ``X + 1`` and ``X + 2`` still count as accepted
before the reset, and ``req0_ready`` and ``req1_ready`` are 0 from ``X + 3``.
A command launched more than 12 core cycles after ``X`` is NOP, and the
command ports keep NOP until the first command after the release. Requests
accepted before the reset and not yet issued are lost, and none of their
commands leaves after it.

After the release each partition waits ``RESET_WAIT`` (480) core cycles,
which cover the slowest legal tRAS, tRC, tWR, tRTP and tRFC from a command
that left just before the reset. It then sends PREA on the first row slot at
or after release + ``RESET_WAIT`` + 5 and its first ACT no earlier than tRP
after that, so DRAM traffic starts again about 650 ns after the release.
Requests accepted meanwhile wait in the queues. The arbiter grants no ACT for
the first 16 row slots.

At power-up the divided clocks are undefined until the first ``div_sync``.
The sequence is:

=====  ===============================================  ==========================================
Step   Action                                           Rule
=====  ===============================================  ==========================================
1      supplies up, ``clk_core`` running,               ``test_mode`` and ``scan_enable`` at 0
       ``rst_n`` low
2      ``div_sync`` high for one core cycle             at least ``SYNC_LAT + 2`` (12) cycles
                                                        before step 3, and taken by the bond-side
                                                        dividers on the same edge
3      ``rst_n`` released
4      ``req0_ready`` and ``req1_ready`` rise           1 from edge ``Y + 13``, where ``Y`` is
                                                        the first edge at which ``rst_n`` is
                                                        sampled high (the release is ``Y + 11``)
5      configuration packets on the streams             in force as section "Request streams" of
                                                        the interface states
6      first PREA on every channel                      on the first row edge at or after
                                                        release + ``RESET_WAIT`` + 5, that is
                                                        ``Y + 496``, first ACT tRP later
=====  ===============================================  ==========================================

================================  ===============================  =========================================
Reset                             ``div_sync``                     What it leaves
================================  ===============================  =========================================
power-up                          one pulse while ``rst_n`` is     dividers aligned with the bond side, all
                                  low, as in step 2                logic at its reset values
during operation                  none                             dividers and phase undisturbed, requests
                                                                   not yet issued lost, traffic again after
                                                                   ``RESET_WAIT``
after a scan session              one pulse, as at power-up        every flop, the dividers and the reset
                                                                   pipeline included, holds scan data until
                                                                   then
================================  ===============================  =========================================

Port budgets
------------

The budgets are those of the SDCs of each mode (``flow/top/mce_top.func.sdc``,
``flow/top/mce_top.shift.sdc`` and the flat ``flow/flat/mce_block.*.sdc``).
They take a ``BUFx2_ASAP7_75t_R`` driving every input and 3 fF on every
output. A delay counts from the mean arrival of its clock at the block's
registers (section "What the views leave out"). What remains inside the block
is derived in *Brocket-MCE specification*, section "Port budgets".

=====  ==========================================  ===============  ==========================================
Mode   Ports                                       Clock            Delay outside the block
=====  ==========================================  ===============  ==========================================
func   ``reqK_valid``, ``reqK_data``               ``clk_core``     input 560 ps, minimum 0
func   ``reqK_ready``                              ``clk_core``     output 500 ps, minimum 0
func   ``div_sync``                                ``clk_core``     input 560 ps, minimum 0
func   ``col_cmd_N``, ``col_tag_N``                ``clk_col_N``    output 1000 ps, minimum 0
func   ``row_cmd_N``                               ``clk_row_N``    output 2000 ps, minimum 0
func   ``scan_in``                                 ``clk_core``     input 560 ps, minimum 0
func   ``scan_out``                                ``clk_core``     output 500 ps, minimum 0
shift  ``scan_in``, ``scan_enable``,               ``clk_shift``    input 4000 ps, minimum 0
       ``reqK_valid``, ``reqK_data``,
       ``div_sync``
shift  every output                                ``clk_shift``    output 4000 ps, minimum 0
both   ``rst_n``                                                    at most 1250 ps to the synchronizer, no
                                                                    hold check
both   ``test_mode``                               static           0 in func, 1 in shift
func   ``scan_enable``                             static           0
=====  ==========================================  ===============  ==========================================

In functional mode nothing shifts, but the scan ports keep the request
budgets so that every port is timed. In shift mode the chip's test access
logic gets 40% of the 10 ns period on either side of the block. Sign-off's
shift mode holds ``scan_enable`` at 1, so its change between shift and
capture is timed by the flat shift constraints, which leave it free and time
it with the 4000 ps input budget from the port to the SE pin of every scan
flop and clock gate. They put the output budget on the data outputs alone,
with the forwarded clocks defined as clocks.

A command is launched on a rising divided edge and held for one divided
period, and the die samples it on its own next rising divided edge. The 1000
and 2000 ps must cover the path from our port through the bond to the die's
sampling register, together with the skew between our divided clocks and
the die's.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. The chip grid connects
from M8 to the block's M7 straps, which are its supply pins.

==========  =====================================================  ==========================================
Level       Grid                                                   Supply pins
==========  =====================================================  ==========================================
top         M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch,   M7 straps, 0.544 um wide, north to south
            an M6 and M7 ring, M7 straps at a 10.8 um pitch over   at a 10.8 um pitch
            the whole die (``flow/top/pdn.tcl``)
partition   M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch    M6 straps, which the top's M7 straps
            (``flow/channel/pdn.tcl``)                             cross and join
SRAM        M6 straps over each SRAM at a 2.7 um pitch, joined     M4 pins of the SRAM
            to its M4 pins and to the top's M7 straps
==========  =====================================================  ==========================================

The static IR drop limit of the block is 3% per rail at its own supply pins.
Because the drops of the two levels add, 1% goes to a partition and 2% to the
top (*Brocket-MCE specification*, section "Power"). Any drop in the chip grid
up to the block's pins comes on top of this and belongs to the chip budget.

==========  ======  =====================================  ======
Level       Share   Static IR drop                         Run
==========  ======  =====================================  ======
partition   1%      0.45% on VDD, 0.30% on VSS             r18
top         2%      0.29% on VDD, 0.39% on VSS (estimate)  r19
==========  ======  =====================================  ======

The top's figure is an estimate, because the SRAM has only a typical view.
Sign-off adds the 1.5 mW a SRAM of the top's limits to the SRAM Liberty's
own 1.16 mW, so the drop is judged at about 2.66 mW a SRAM.

Power and clock gating
----------------------

Power is that of the workload run of sign-off at TT, with parasitics
extracted from the final layout. Release 1.0 (run r21, the same netlists
as r20) reads:

============================  ==========  =================================
Level                         Power       Of which
============================  ==========  =================================
partition (each)              3.485 mW    clock tree 1.40, flops 1.39,
                                          logic 0.67 mW
top's own logic               8.075 mW    flops 3.82, clock tree 3.11,
                                          logic 1.09 mW
SRAMs (eight)                 21.28 mW    9.28 mW from their Liberty and
                                          12.0 mW that the limits add
block                         57.24 mW    47.96 mW with the SRAMs at 1.5 mW
============================  ==========  =================================

Release 1.1, in progress, gates every register group that loads under a
shared enable (*Brocket-MCE specification*, section "Clock gating"). Gates
are ``ICGx1`` cells inside the trees of both levels: the tree builder takes
each gate as a sink of the ``clk_core`` tree and builds a subtree behind it,
so a gated flop sees one gate stage more than a free one. The tree builder
balances the gate as a sink and leaves the subtree behind it out of the
balance. At the top, the tree stage then trims the tree builder's delay
chains and lets the gates of small, late groups (122 in run r31, raised to
``ICGx2`` or ``ICGx3``) drive their flops directly; the SRAM port gates
hang on a branch of their own from the root buffer. In the partition, a
gate whose registers spread over more than 60 um gets a copy at each group
of registers (97 copies of 51 gates, 229 gates in all, in run r36), so
that no gated subtree crosses the partition; its leaves spread over 60.4
ps at SS in run r31 (at most 80), with copies at 80 um and the RTL before
the arrival epochs. No newer clock report exists. The block's leaves spread over 110.5 ps at SS in r31,
over the 100 ps limit: the top's leaves span 422.5 to 533.0 ps against the
partitions' 456.9 to 525.2, the earliest being the SRAM read clock pins;
this is open. Every gate opens in
shift mode and while reset is held, so scan and reset behave as in release
1.0. In the partition 91.5% of the flops sit behind a gate (run r36; 70.2%
in 1.0), at the top 90.2% (run r31; none in 1.0).

Run r36 (a clean-checkout run of commit f30f40c, the corrected RTL; the
partition signed off, the top not finished) reads the partition at 2.663
mW on the workload (clock tree 1.241, flops 0.788, logic 0.635, leakage
0.061 mW), 23.6% under 1.0's 3.485 mW. Run r31 (commit ca46d6b, the RTL
before the corrections; the top OPEN on the two 'tool:' rows) read the
partition at 2.410 mW, and the top's own
logic at 4.554 mW (clock 2.609, flops 0.935, logic 1.010 mW; 8.075 mW in
1.0); and the block at 45.11 mW (57.24 mW in 1.0), 35.83 mW with the SRAMs
at the required 1.5 mW each. The SRAM figures rest on the typical-only SRAM
view and the limits' added power, so the block figures are estimates. The
views of a 1.1 partition carry the gates inside their clock latency like
any other tree cell; sign-off's clock latency of the partition reads
331.7 ps in r36 (307.1 ps in r31).

Scan and test modes
-------------------

Every flop is a scan flop (``SDFH``) on one of 34 chains. Chains stay inside
their level.

=========  ==============================================  ===================================
Chains     Where                                           Flops
=========  ==============================================  ===================================
0 to 31    four in each partition, ``4N`` to ``4N + 3``    1,041, 1,041, 1,041 and 1,040 in
           in partition ``N``                              each partition (run r36)
32, 33     the top                                         1,894 and 1,893 (run r19)
=========  ==============================================  ===================================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are
stitched twice. After global placement ``flow/common/scan_stitch.tcl`` cuts
each level's flops into strips of equal count by location. After the clock
tree ``flow/common/scan_restitch.tcl`` cuts them again from one list in
clock-tree order, with the flops of each clock leaf next to each other, because
a link between two leaves needs about 10 ps more hold margin than one on a
shared leaf. The chains keep their ports and their count. The chain order is
therefore only in the final netlists, not in the synthesized ones. Every
chain ends on a flop of the ``clk_core`` tree, never on a synchronizer's first
stage, a divided-clock register or a divider flop, so each ``scan_out`` is
launched by ``clk_core`` (``clk_shift`` in shift mode).

The SI pin of each flop takes the QN output of the one before, so the data
are inverted at every stage. A bit leaves ``scan_out`` inverted once for every
flop it passed, and a chain of odd length inverts.

``make scan-flush`` shifts a pattern through every chain of the final
netlists in Icarus (``scripts/scan_flush.py``), the partition alone and the
whole block. It traces each chain in the netlist for its length and polarity
and checks that the pattern comes out after exactly that many shifts and with
that polarity.

=========  =============  ===============  =============================================
Mode       ``test_mode``  ``scan_enable``  Clocks
=========  =============  ===============  =============================================
func       0              0                ``clk_core``, and the divided clocks from it
shift      1              1                ``clk_shift`` on every flop
=========  =============  ===============  =============================================

``test_mode`` is static. At 1 it selects ``clk_shift`` at the root mux, and
each partition's test muxes pass the partition's ``clk_core`` pin, which then
carries ``clk_shift``, in place of its dividers. The divided clocks and
``col_clk_N`` and ``row_clk_N`` then follow ``clk_shift``, and the command
ports carry scan data. The bond side must not act on them while ``test_mode``
is 1. ``scan_enable`` drives the SE pin of every scan flop and of every clock
gate, which lets gated flops shift. A capture cycle (``test_mode`` 1,
``scan_enable`` 0) runs on ``clk_shift`` as well, but it is not a sign-off
mode of the block.

After a scan session every flop holds scan data, the dividers, the phase
counter and the reset pipeline included. The chip must then take the block
through the power-up sequence again before functional use.

What the views leave out
------------------------

The command outputs are launched by clocks generated inside the partitions.
``write_timing_model`` gives a hardened block's Liberty view clocked arcs only
from clock pins that are ports, so ``row_cmd_N``, ``col_cmd_N`` and
``col_tag_N`` have no arcs, neither in the partition views that the top is
built from nor in the top's own view. The top's sign-off lists this in
``signoff/pending`` as 'tool:' rows, with flat timing as the stand-in.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Row of ``signoff/pending``
     - What the views do not give
     - Stand-in
   * - ``mce_top:constrained:endpoints/func``, and the same row of the early
       run
     - no clocked arc to the 400 command ports (``col_cmd``, ``col_tag`` and
       ``row_cmd`` of eight channels)
     - the partition's own run, against 1040 and 2040 ps (40 ps for the top's
       buffer and wire), and ``make flat-timing`` against 1000 and 2000 ps
   * - ``mce_top:constrained:endpoints/shift``, and the same row of the early
       run
     - the same, and no arc from ``clk_core`` to ``col_clk`` and
       ``row_clk``, so 416 ports read as unconstrained
     - the partition's own shift run, and ``make flat-timing`` against
       ``clk_shift``

The views leave out the following as well.

* In the top's view each forwarded clock port (``col_clk_N``, ``row_clk_N``)
  has an arc only from itself, from the clock that ``mce_top.func.sdc``
  defines on it, and none from ``clk_core`` (seen in the views of runs r11, r13, r18 and r19).
  With such arcs in the partition views, OpenSTA's search for generated
  clocks on those pins looped (run record r03), so the chip should define
  clocks on them only in its flat run.
* The top's typical view has no arcs for ``scan_in[31:0]`` and
  ``scan_out[31:0]``, because the top's flow loads no typical view of the
  partition. Its slow and fast views have them.
* The kit has only a LEF and a typical Liberty of ``fakeregfile_128x64``. The
  GDS holds each SRAM as an empty cell of that name, to be replaced by the
  real macro. The SDCs derate the SRAM by 10%, and every figure through it
  (the SRAM read path, hold at its write pins, power and IR drop) is an
  estimate.
* Every SDC sources the sign-off tool's Tcl library ``/opt/signoff/sdc.tcl``,
  which is not part of the hand-off, and sets each port delay with
  ``{*}[at_mean_arrival CLOCK]``.

``at_mean_arrival`` gives ``-clock CLOCK`` while clocks are ideal. Once they
are propagated it adds ``-reference_pin`` on the register whose clock arrival
is nearest the mean over all registers of that clock, at every corner, so each
budget counts from the mean clock arrival and not from the port. An
integrator replaces each call by ``-clock CLOCK`` and moves the budget by that
mean arrival, at each corner. Every input delay of section "Port budgets",
maximum and minimum, becomes the budget plus the mean arrival, and every
output delay the budget less it.

The mean arrivals are in the ``mean`` column of ``make clock-report``, in the
block's row for ``clk_core`` and in each partition's rows for ``clk_col_N``
and ``clk_row_N``. ``clk_shift`` takes the ``clk_core`` tree from the root mux
on, so the ``clk_core`` figure serves for it. That column is the late
arrival, and the library takes the middle of early and late, which is lower
by about the 5% OCV derate. For example, run r19 gives ``clk_core`` a late
mean of 520.7 ps at SS, so the request inputs' 560 ps becomes about
560 + 521 / 1.05, or 1056 ps.

The SDCs also read three Tcl settings of the flow. ``clock_tree_built`` set
to 1 propagates every clock, as sign-off does. ``SCAN_ENABLE_FREE`` in the
environment is for the flow only. It leaves ``scan_enable`` free in the
functional mode for hold repair, and leaves hold into the command registers'
D pins to sign-off (specification, section "Timing exceptions"). It must stay
unset in any other run. ``abstract_view`` in the partition's SDCs is
for the partition's views only.

Timing the command ports flat
-----------------------------

Inside the block the command ports are timed by a flat run of the top, with
the netlists of both levels and the sign-off SPEF of both levels, each
partition instance taking the partition's SPEF under its own path.
``make flat-timing`` does this in OpenSTA at SS and FF in both modes, with the
constraints of ``flow/flat/``, which the hand-off copies to
``build/handoff/flat/``. There ``clk_col_N`` and ``clk_row_N`` are generated
clocks at each partition's test mux outputs, with the
``clk_core`` port as their source, and the forwarded clocks are generated
clocks on ``col_clk_N`` and ``row_clk_N``. In shift mode the forwarded clocks
take the ``clk_shift`` port as their source, because OpenSTA's search for a
source on the mux output did not end. In shift mode the run also reports the
worst setup and hold slack from ``scan_enable`` to the SE pins, and fails
when either is negative or an SE pin has no path. The README gives the
figures.

The chip must time the command ports flat in the same way. The same flat run
should hold:

* every command port of all eight channels against the die's sampling clocks,
  with the budgets above,
* the forwarded clocks ``row_clk_N`` and ``col_clk_N`` against the bond-side
  dividers,
* ``div_sync`` to the block and to the bond-side dividers on the same core
  edge.

The request and ready ports can be timed through the Liberty view.
