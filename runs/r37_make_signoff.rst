Run r37: make signoff with the command ports clear of the M5 straps (under way)
===============================================================================

``make signoff NUM_CORES=12 RECORD=1`` in a fresh clone with an empty build
folder, the lock beside it. The clone was made at commit ebd7970 and moved
to commit 146654e while the partition's detailed routing ran; 146654e
changes the top's port placement (``flow/top/pin_place.tcl``, now run after
the power grid), its check (``scripts/check_port_tracks.py``), CI and the
documents, and no input of the partition's stages. The RTL is that of run
r36 (partition c576763, top 028636f).

The run was stopped once the partition's detailed routing had written
``5_route.odb``, before the partition's hold round, which on this machine
would not have ended within the working period. It resumes from the hold
round with the same command in the same clone and build folder: each stage
is redone only when the content of its inputs changes. This record gains
the rest of the run when it ends.

Partition, up to detailed routing
---------------------------------

Every stage so far repeats run r36, which ran the same inputs at the same
thread count:

=====================================  ===========================  ===========================
Figure                                 r36 (f30f40c)                r37 (146654e)
=====================================  ===========================  ===========================
cells after synthesis, area            26,938, 3,430.8 um2          26,938, 3,430.8 um2
outline                                47.088 x 141.21 um           47.088 x 141.21 um
gate copies (``FLW-0979``)             51 gates, 97 copies          51 gates, 97 copies
leaf nets split (``FLW-0937``)         121, 156 leaf buffers        121, 156 leaf buffers
hold buffers at the tree, at GRT       496, 114                     496, 114
scan chains restitched by leaf         1,041, 1,041, 1,041, 1,040   1,041, 1,041, 1,041, 1,040
=====================================  ===========================  ===========================

Detailed routing went through the same counts as r36, 14,375, 3,052,
2,547, 145, 18, 3, 3 and 0 violations over eight passes, in 4 h 28 min at 12
threads (r36: 1 h 48 min).

The router's own lines at the end of the first pass and of the last::

   [INFO DRT-0199]   Number of violations = 14375.
   [INFO DRT-0267] cpu time = 06:04:34, elapsed time = 00:40:09, memory = 9217.05 (MB), peak = 11708.46 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:04:07, elapsed time = 00:26:25, memory = 10669.37 (MB), peak = 13844.76 (MB)
   [INFO DRT-0267] cpu time = 40:41:36, elapsed time = 04:28:34, memory = 10669.42 (MB), peak = 13844.76 (MB)

Detailed routing took 2.5 times as long as in r36 for the same
iterations and the same counts: this machine runs the router slower, and
at this pace the hold round, which routes every signal net again (2 h 5 min
in r36), would have ended after the working period.

Top
---

Not run yet. The top's floorplan, placement, tree and global route with the
new port placement ran in a trial on views of this run's partition taken
from its tree stage (run record r38, estimates): no overflow, 36 of the 416
command ports moved clear of the straps, none within the M5 spacing.
