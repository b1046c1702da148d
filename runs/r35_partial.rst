r35: make signoff of 3992a77, the partition routed with the gates cut in four
=============================================================================

Run r35 is ``make signoff NUM_CORES=12 RECORD=1`` on commit 3992a77 in the
clone and build folder of runs r33 and r34. Commit 3992a77 changes only the
tree stage's clock gate copies (``gate_clone_um`` 60 in place of 80, run
record r33_r34), so the run took the synthesis, floorplan and placement of
r33, whose inputs have the same content, and started at the clock tree. It
was stopped in the partition's final stage, the hold round, so nothing after
the partition's detailed routing has a figure here, and this run is not a
run of record.

Tree stage: 51 gates cut into copies, 97 copies added (``FLW-0979``; r34: 49
and 60), 121 leaf nets split with 156 leaf buffers (r34: 151 and 225). The
trees of the bank head gates hold 554 BUFx8 (r34: 528).

Global route: no overflow (M3 at 71%), no setup repair needed at SS (r34
needed one, from -2.4 ps), 114 hold buffers for 96 endpoints under the 8 ps
margin, worst hold +8.0 ps (``u_queue_refill.refill_epoch[4]``), all on
global-route parasitics.

Detailed routing reached zero violations in its eighth iteration, in
1 h 59 min at 12 threads:

========= ======================= =======================
Iteration r34 (80 um), violations r35 (60 um), violations
========= ======================= =======================
0         14,903                  14,375
1         3,342                   3,052
2         2,354                   2,547
3         292                     145
4         162                     18
5         127                     3
6         108                     3
7         102                     0
========= ======================= =======================

The three left after iteration 5 lay at x 34 to 36 um, y 61 and 84 um (one
on a bank head gate's root net), near the spot where r34 stalled. ORFS reads
the routed design at 3,970 um2 of cells, 64% of its core.

The final stage's hold round (``flow/common/eco_hold.tcl``) found no negative
hold slack on extracted parasitics, 647 endpoints under its margin, and
inserted 580 hold buffers (r32: 540), then began routing again. The run was
stopped there. The utilization that ``make measure`` will read is likely
above the 64% edge of its window: the die stays at 6,649.3 um2, 2.7 um2 under
the specification's limit, so it cannot grow with the cells.

Not run: the hold round's routing, the GDS, the partition's views and
sign-off, the top, and the project's own checks.

``runs/mce_channel_gates_r35_route.png`` is the routed partition before the
hold round (``scripts/placement_picture.py`` on ``5_route.odb`` with
``--gates``): flops coloured by their gate, the gates in black. The copies
of the bank head gates stand in four groups down the east band.
