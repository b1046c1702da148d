Run r27: partition tree-stage trials for utilization
====================================================

Flow of commit 828571b, RTL of release 1.1 unchanged since 4e05bfc.

Why
---

The routed partition of run r26 (release 1.1 flow, every sign-off check
passing but ``record``) holds 3,632.1 um2 of cells and taps in a core of
5,669.8 um2 less macros: 64.06% by ``scripts/measure_layout.py``, over the
62 +/- 2% window. Release 1.0 (run r21's tree, r20's final) held 3,527.7 um2
(62.22%). Counted by instance name and master on both final databases
(``openroad -python``, one script over ``3_place``, ``4_cts``, ``5_1_grt``
and ``6_final``), the 104.4 um2 more are:

======================================  ==============  ==============
Item                                    1.0 (r20)       1.1 (r25/r26)
======================================  ==============  ==============
placement (cells and repair)            3,359.9 um2     3,382.6 um2
clock gates ``ICGx1``                   --              132, 34.6 um2
clock-tree ``BUFx8``                    664, 116.2 um2  770, 134.7 um2
tree builder's dummy loads              261, 25.8 um2   273, 25.9 um2
hold buffers, all stages                295, 21.5 um2   655, 47.8 um2
slew buffers at global route            15, 1.9 um2     110, 15.3 um2
routed cells and taps                   3,527.7 um2     3,632.1 um2
======================================  ==============  ==============

Trials
------

Each trial is ``make grt-channel NUM_CORES=4`` in a worktree of 828571b
with run r25's partition build copied in, so that the tree stage and global
routing run again on r25's placement with one change set. The figures come
from a session of the flow on each ``5_1_grt.odb`` (its SDC, global-route
parasitics): the flow's worst setup at SS and hold at FF, which carry the
flow's extra uncertainties (110 ps setup at the gates, 30 ps hold at the
``q_rd_data`` capture registers), the clock-pin arrival of the 3,863
registers at SS, and the worst clock-pin slew.

======  ==================================  ======  ======  =====  =====  =============  =====
Trial   Change against r25                  Util    Util    Tree   GRT    Register       Pin
                                            tree    GRT     hold   slew   arrival mean   slew
                                                            bufs   bufs   / latest (ps)  (ps)
======  ==================================  ======  ======  =====  =====  =============  =====
r25     none                                63.39%  63.84%  362    110    391.5 / 446.1  52.0
r27a    sink-cluster buffer ``BUFx4f``      63.27%  63.75%  330    110    385.3 / 442.6  49.9
r27b    r27a and no dummy loads             62.84%  63.29%  344    95     386.1 / 451.2  49.1
r27c    r27a and global-route slew 20%      63.27%  63.45%  330    44     385.6 / 442.6  49.9
r27d    r27b, tree buffers ``BUFx4f``,      62.59%  62.98%  284    96     404.4 / 466.9  49.4
        slew 25%
r27e    r27b, no crossing hold              62.84%  63.19%  341    78     387.1 / 438.5  50.5
        uncertainty, slew 25%
======  ==================================  ======  ======  =====  =====  =============  =====

The flow's setup at SS reads +12.4 (r25), +11.1, +35.1, +11.1, +1.0 and
+25.4 ps; its hold at FF +5.3, +8.5, +7.9, +8.2, +6.4 and +3.2 ps (r27e's
worst is ``q_rd_data[22]`` into ``refill_row[13]``, a path that carries the
30 ps extra). The clk_core setup skew reads 30.9 ps in r25 and 30.8 ps in
r27b and r27e. The worst scan-enable ``SE`` pin reads 222.7 ps in r25 (30%
margin; 0.2795 ns routed) and 229.3 ps in r27e.

Reading
-------

- Most of the tree is H-tree buffers at the root buffer's size; the
  sink-cluster buffer option reached only 64 of 612 leaf drivers (r27a) and
  saves 0.1 point.
- The dummy loads are the largest single item that the layout does not
  need: without them (r27b) utilization falls 0.45 point, with the same
  skew and a clock-pin slew 0.8 ps lower.
- Smaller H-tree buffers (r27d) save 0.3 point more but add 18 ps of mean
  register latency; the partition's latency adds directly to the block's
  insertion, which read 584.8 ps against 600 at global route in run r25, so
  they are not taken.
- The global-route slew margin of 30% added 110 buffers, 66 more than 20%
  (r27c). 25% keeps the scan-enable pins about 0.29 ns routed at r25's
  routed-to-estimate ratio (1.25).
- The core-to-divided-clock hold uncertainty changes 3 of 344 tree-stage
  hold buffers (r27e against r27b); the paths it was meant for end at D
  pins whose hold the flow leaves to sign-off.

Change (commit 3f51afb): r27e's settings, with the tree builder's
arguments in ``flow/channel/backend.mk``. Expected routed utilization about
63.4% (r25's global route to final grew 0.22 point).
