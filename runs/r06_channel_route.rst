r06: first detailed route of the partition
==========================================

``make final-channel`` on the r05 clock tree (commit 8fe1bcb's flow), NUM_CORES
8. Global routing had no overflow, no antenna violation and no setup
violation after repair (0 of 27,049 nets overflowed; M2 51%, M3 56%, M6 0.6%
of capacity). Detailed routing converged slowly::

   [INFO DRT-0199]   Number of violations = 11944.   (iteration 0, 13 min)
   [INFO DRT-0199]   Number of violations = 2049.    (iteration 1, 20 min)
   [INFO DRT-0199]   Number of violations = 1556.    (iteration 2, 19 min)
   [INFO DRT-0199]   Number of violations = 126.     (iteration 3, 16 min)
   [INFO DRT-0199]   Number of violations = 22.      (iteration 4)
   [INFO DRT-0199]   Number of violations = 16.      (iteration 5, 10 min)

The violations of iteration 2 were on M2 and M3 (450 eolKeepOut on M2, 300
metal spacing on M3), while M6 carried 864 um of the 160,556 um of wire. We
stopped the run in iteration 6, because gatesim had meanwhile shown that the
RTL assertions fire before reset has acted, and the fix changes the
synthesized netlist's structure (24,744 cells before, 24,329 after, same
function), so this layout could not stand for the committed RTL.

The next run (r07) carries three changes: the assertion guard in the RTL,
global-route adjustments of 0.50 on M2, 0.40 on M3 and 0.20 on M4 to M6 (in
place of 0.25 everywhere) to move long nets up, and the removal of the tree
builder's dummy loads on the two divided-clock roots.

Not checked on this run: sign-off, extraction, DRC and LVS.
