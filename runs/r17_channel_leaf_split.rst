r17: partition with split clock leaves, signed off
==================================================

Run r15 failed the partition on register clock-pin slew at TT: 11 of 3,861
pins on two gated leaf nets of ``u_bank_head`` read up to 108.2 ps against
60. This run rebuilds the partition from the clock tree with the change of
commit 77ebcfa and signs it off.

How it ran
----------

The build folder of run r15 was copied into a clone of commit 77ebcfa. The
stages hash the content of their inputs, so synthesis, floorplan and
placement were kept from r15 (their inputs are unchanged) and the partition
was built again from the clock tree: ``make final-channel NUM_CORES=15``,
``make abstract-channel CHANNEL_ABSTRACT_SOURCE=6_final NUM_CORES=15`` and
``signoff run signoff/mce_channel.toml --record``. That first sign-off run
failed only because the pending row of the clock-pin slew had nothing left
under it (``nothing fails under the pending row
mce_channel:clocks:slew/*: remove the row``). Commit fd78a80 removed the
row, and the second ``signoff run signoff/mce_channel.toml --record`` on the
same layout passed. It is not a clean-checkout run; ``make signoff`` from a
clean checkout of the new flow has not been run yet.

Cause
-----

Read on r15's routed partition (``6_final.def``, ``route.guide``):

- The slowest leaf, ``clknet_2_0__leaf_u_bank_head.gen_bank[13].next_clk``,
  drives 10 registers in a box of 14 by 32 um (half perimeter 46 um) from a
  BUFx8. Its route is 106.5 um long, 45 um of it on M2 and M3, and runs up the
  partition's left edge at x = 5 um from y = 62 to 90 um, outside the sinks'
  box. The global route had already taken that path (the guide holds the
  same 28 um of M3 at x = 5 um).
- M3 is used evenly at 1,100 to 1,300 guide cells a 5.7 um bin across the
  core and at about 750 along the left edge, so the global route detours
  long nets to the edge.
- The platform's clock layers (M4 to M6) are kept in the database, but the
  global router applies them to clock nets above the leaves only. Every leaf
  net takes the signal layers. Setting ``set_routing_layers -clock M4-M6``
  again before the global route gave the same guide byte for byte.
- Every leaf over 45 ps at TT spanned 36 um or more (half perimeter of the
  sinks' box). Leaves of the same span that read 36 ps ran shorter routes.

Change
------

``flow/channel/post_cts.tcl`` (commit 77ebcfa): a leaf net whose registers
span more than 30 um (half perimeter) is cut in two at the median of the
box's longer side, again until every group spans 30 um or less. Each group
gets a buffer of the leaf's size at its centroid, driven from the net that
fed the leaf, so each register keeps its number of stages, and the long
wires move to the net above, which keeps the clock layers. A first version
that cut each wide leaf once left groups of up to 43 um and a 4-register
group with an 88 um guide, so the cut repeats.

On r15's placement the change split 129 leaf nets and added 187 buffers.

=============================================  ===========  ===========
Figure                                         r15          r17
=============================================  ===========  ===========
clock nets with register clock pins            384          571
longest of them, global-route guide            108.3 um     51.3 um
longest of them, routed                        106.5 um     51.8 um
global-route wirelength                        227,969 um   224,982 um
global-route overflow                          0            0
hold buffers (tree, global route)              184, 52      193, 80
detailed-route violations by iteration         10,487 to 0  10,740, 1,977, 1,484, 32, 3, 3, 0
detailed routing at 15 threads                 131 min      153 min
routed wirelength                              174,709 um   176,112 um
cell area                                      3,456.8 um2  3,491.9 um2
placed cells (``make measure``)                24,379       24,614
utilization (``make measure``)                 61.6%        62.2%
SLVT share (``make measure``)                  15.5%        15.3%
=============================================  ===========  ===========

The placement-parasitic estimate at the tree stage put the mean register
clock arrival 5 ps later than in r15 (327.9 against 323.7 ps, flow corner)
and the worst clock-pin slew at 40.0 ps against 47.8.

Partition sign-off
------------------

``signoff run signoff/mce_channel.toml --record`` after commit fd78a80
(``build/signoff_logs/mce_channel.out``)::

    SIGNOFF PASS mce_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

=============================================  ===================  ===================
Figure (signoff)                               r15                  r17
=============================================  ===================  ===================
register clock-pin slew at TT                  108.2 ps, 11 over    44.0 ps, 0 over
setup WNS at SS, func / shift                  +50.0 / +4,425.2 ps  +56.6 / +4,430.3 ps
hold WNS at SS, func / shift                   +7.0 / +7.2 ps       +17.5 / +16.2 ps
hold WNS at FF, func / shift                   +7.5 / +7.5 ps       +5.7 / +5.1 ps
data slew, worst at SS                         0.289 ns             0.300 ns (limit 0.32)
capacitance, worst                             21.1 fF at FF        20.2 fF at FF (limit 23.0)
port registers from their mean, SS clk_core    15.6 ps              20.1 ps (limit 62.5)
mean port-register arrival at SS               301.8 / 286.2 /      303.3 / 282.6 /
(clk_core / clk_col / clk_row)                 283.9 ps             279.8 ps
static IR drop VDD / VSS                       0.45% / 0.27%        0.45% / 0.30%
power on the workload                          3.46 mW              3.49 mW
DRC, LVS                                       0, clean             0, clean
=============================================  ===================  ===================

The worst hold at FF is now an input path (``q_push_bank[5]`` to
``u_queue_refill.push_bank_in_q[5]``) at +5.7 ps, where r15's was a scan
path. Mutants 29 of 30 and 19 of 20, coverage 100% of lines and branches,
gate simulation 22 of 22 from four starts each, DRC deck of 258 rules on 36
of 70 windows. ``make scan-flush-channel`` passed on all four chains (966,
966, 966, 963 flops).

Block checks with r15's top
---------------------------

The top was not built again. r15's top layout was merged with r17's
partition GDS and signed off against r17's views, and the project's block
checks ran on r17's partition sign-off outputs with r15's top sign-off
outputs (``runs/r17_block_reports.txt``). These are interim figures on a
top built with r15's partition views, not a clean-checkout run.

- ``signoff run signoff/mce_top.toml`` (without ``--record``), on r15's top
  database with r17's partition GDS merged in::

      SIGNOFF FAIL mce_top (not signed off): 26 passed; failed: macros, record; open: constrained; not applicable: lock, frozen, antenna, rebuilt, faults

  The levels check passed (the partition's report says PASS). The macros
  check failed as it should: r17's LEF differs from the one the top was
  made with in 12 obstructions (M1 to M6 and the six threshold-voltage
  layers now span x = 0.349 to 44.201 um, against 0.493 to 44.159 um). The
  record check compared the power with the top's r13 row, which
  ``runs/signoff.csv`` still held in that checkout (57.2 against 55.4 mW);
  the file now holds r15's top row (57.0 mW). Setup +122.7 ps (func) and
  +1,189.2 ps (shift) at SS; hold +34.9 and +33.6 ps at SS, +10.3 ps at FF
  in both modes; clock pins 25.1 ps at TT; DRC 0 and LVS clean with r17's
  partition merged; IR 0.35% VDD and 0.40% VSS, 57.2 mW (estimates). The
  two command-port 'tool:' rows stay open.
- ``make flat-timing`` passed in both modes at SS and FF: setup +105.9 ps
  (func) and +1,189.2 ps (shift) at SS, hold +26.3 and +22.9 ps at SS and
  +7.2 ps at FF in both modes (the partition's own run reads +5.7 and
  +5.1 ps at FF); column commands setup +1,285.6 ps and hold +48.3 ps at FF,
  row commands +2,825.4 and +48.1 ps.
- ``make clock-report`` passed: skew up to 75.3 ps in a partition (limit
  80) and 95.6 ps across the block (limit 100) at SS, 58.6 and 79.2 ps at
  FF; clk_core insertion 459.9 to 555.5 ps at SS; divided clocks up to
  496.6 ps; command registers -25.0 to -9.3 ps from their clk_core
  neighbours at SS. r15 read 60.0 and 89.3 ps of skew. An STA session on
  r17's partition with sign-off's SS netlist and SPEF put the latest
  registers (359 to 364 ps from the partition's pin) on split leaves of
  ``u_bank_head``'s gated trees, whose nets above now reach further, and
  the earliest (289 ps) on the tree of ``gen_bank[8].u_bank_fsm``, whose
  clock gate hangs on ``clknet_leaf_16_clk_core``, a clk_core leaf that the
  cut made lighter.
- ``make measure`` passed: partition utilization 62.2%, SLVT 15.3% in the
  partition, 6.9% at the top, 14.4% for the block; channels 2.112 um.
- Scan flush passed on the partition's 4 chains and on all 34 chains of the
  block.

What stays open
---------------

- The top built again on r17's partition views, and one ``make signoff``
  from a clean checkout of the current flow.
- Skew margins: up to 75.3 ps in a partition against 80 and 95.6 ps across
  the block against 100 at SS, with r15's top.
