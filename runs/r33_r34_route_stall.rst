r33 and r34: the partition's detailed routing stalls at a clock gate cluster
============================================================================

Run r33 is ``make signoff NUM_CORES=12 RECORD=1`` on a fresh clone of commit
c576763, the first layout of the 5-bit arrival epochs. Run r34 is the same
command on commit 1489e1e in r33's clone and build folder. The partition's RTL,
constraints and flow files are the same in both commits, so r34 took r33's
synthesis, floorplan, placement, clock tree and global route as they stood
(the stages are redone only when their inputs' content changes) and started
again at detailed routing. The checkout was moved to 011032e during the run,
which changes only the testbench. Neither run reached the end of the
partition's detailed routing. r33 was stopped with every other job on the
machine, and r34 was stopped after its seventh iteration.

Before detailed routing the partition looked sound: 26,938 synthesized cells,
a die of 47.088 x 141.21 um (6,649.3 um2), global routing with no overflow
(M3 at 71.4% of its capacity), and the global-route timing repair closed setup
from -2.4 ps (``u_channel_timer.refresh_point_q[12]``) at SS.

Detailed routing of r34 by iteration:

========= ========== ===========
Iteration Violations Time (min)
========= ========== ===========
0         14,903     13
1         3,342      12
2         2,354      12
3         292        12
4         162        12
5         127        12
6         108        12
7         102        12
========= ========== ===========

r33 stood at about 98 violations after nearly three hours. The report after
iteration 5 (``5_route_drc.rpt-5.rpt``) puts 119 of the 127 violations in one
4 x 4 um spot at x 32 to 36 um, y 60 to 64 um, and the other eight next to it.
They are metal spacing on M3 to M5, shorts on M2 and M3, end-of-line and cut
spacing. 48 of them touch a gated clock net of ``u_bank_head``, and the rest
are signal and power wires in the same spot.

The 7 x 7 um around the spot holds 12 clock gates of ``u_bank_head``, 27 BUFx8
of their trees, a BUFx16f, two leaf buffers and 43 scan flops among the
logic. The cause is the layout of the bank heads. The head and next registers
of every bank lie in the same band, about 20 x 90 um on the partition's east
side, because they sit by bit near the compare and output logic, not by bank.
The tree stage cuts a gate whose registers span more than 80 um in two and
puts each copy at the centroid of its half (``flow/channel/pre_cts.tcl``).
Every bank's halves have nearly the same centroid, so the 48 head and next
gates put their lower copies on one point and their upper copies on another,
and the tree builder placed the root and branch BUFx8 of each copy beside
it, 528 BUFx8 on the bank head trees in all. The global router's congestion
report (``congestion.rpt``) lists overused vertical tracks over x 31 to 36 um
from y 42 to 78 um, each shared by several of these trees' root nets. With the epochs each gate has 49 or
50 registers in place of 44, and the partition has 1,353 more cells than at
r32, which routed.

Commit 3992a77 cuts these gates in four (``gate_clone_um`` 60 in place of 80).
Run r30 measured that setting on r28's placement at global route as the best
leaf spread of the four it tried (65.6 ps, 87 copies, 0.2 points more
utilization than 80 um). Each copy then has a quarter of the registers, and
the copies are spread over four points. No static figure of the placement
predicts the router's stall. On r34's clock tree stage, built again in a
scratch folder, a sliding 6 x 6 um window of cell area reads 0.84 at the
stalled spot and up to 0.99 at the upper cluster, which routed, so the change
is judged by detailed routing in the next run.

Not run in r33 or r34: everything after the partition's detailed routing.
