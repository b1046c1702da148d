Run r25: make signoff of release 1.1's candidate, clean checkout
==================================================================

``make signoff NUM_CORES=15 RECORD=1`` on a clean clone of commit 4a81873
in an empty build folder: both levels from RTL, the partition with the
divided-clock D pads and the hold round on the routed layout, the top with
the trimmed tree. The partition's stages ran alone for most of the time;
its final stage and the top's routing shared the machine with the
development run r26 and a CI dry run, so the elapsed times below are not
those of a quiet machine.

Partition
---------

::

   FLW-0978 48 divided-clock registers take two BUFx2 at their D input.
   RSZ-0032 Inserted 362 hold buffers.              (tree stage, margin 8 ps)
   detailed route violations by iteration: 12163, 1919, 1727, 73, 0
   ECO hold before: 0 endpoints with negative hold slack; worst 5.99 ps
   RSZ-0046 Found 183 endpoints with hold violations.   (under the 16 ps margin)
   ECO hold: 175 new or changed cells; 24832 signal wires removed
   detailed route of the hold round: 12353, 1921, 1694, 34, 8, 8, 0
   ECO hold after: 0 endpoints with negative hold slack; worst 14.94 ps
   PASS  channel-gds  (10604 s)

``signoff run signoff/mce_channel.toml --record`` (``build/signoff_logs/mce_channel.out``)::

   PASS  slack        30 of 30 items passed
   FAIL  lvs          fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          M2.S.6 212, M3.S.6 1096, V1.M2.EN.2 11961, ... ; stock blocks have none
   FAIL  routing      Min_Area/M2 6302, Corner_Spacing/M3 2238, ...
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL mce_channel (not signed off): 24 passed; failed: routing, drc, lvs

   setup  func SS +58.7 ps (gate enable of bank 19's head), shift SS +4,460.2 ps
   hold   func and shift: SS +22.8 ps, TT +12.5 ps, FF +4.9 ps
   power  2.5281 mW: clock 1.1667, sequential 0.7333, combinational 0.6281, leakage 0.0537
   clock-pin slew 45.1 ps at TT; port skew 32.2 ps at SS; IR 0.17% (VDD), 0.15% (VSS)
   slew   worst 0.3175 ns at SS (u_clock_divider.u_col_mux.u_ao/B1, limit 0.32)
   cells  24,476 synthesized, 25,374 placed; cell area 3,596.3 um2; die 6,053.1 um2
   gated  3,551 of 3,863 flops behind a gate (91.9%, make gate-share's script on 6_final.v)

The timing of the gated partition closes: the D pads took the divided-clock
crossings from -6.3 ps (r24) to a pass, and the hold round took bank 8's
copy paths from -17.8 ps at FF to a pass. Hold at FF is 4.9 ps, 0.2 ps
thinner than release 1.0's 5.1 ps. The hold round repairs to 16 ps on its
own view, which reads sign-off's slack less the 10 ps of uncertainty, so
about 6 ps at sign-off, and its full new route moved the worst path by a
ps or so.

The failure is the hold round's own: it wrote ``6_1_fill.odb`` after its
closing extraction, and ``extract_parasitics`` drops the router's patches
from the wires it reads, as sign-off's note says. Commit e8992a4 writes the
database first. Run r26 repeats the partition's final stage with that fix.

Top
---

On r25's partition views (written from the patch-less database; the
patches change no timing arc of the view to speak of, but the views are
not those of a signed-off partition):

::

   FLW-0976 53 gates of 428 flops in all drive their flops directly (latest flop over 549.6 ps)
   FLW-0973 Register floor 509.6 ps (natural partition pin and derated view latency less 45.0 ps); 37 of 159 chain links taken out
   FLW-0974 Top flops before 544.6 to 619.8 ps, mean 590.3, after 501.6 to 563.6 ps, mean 535.2
   FLW-0948 Partition pins by H-tree with 0 delay buffers: latest pin 228.4 ps, target 218.3 ps
   RSZ-0032 Inserted 2165 hold buffers.

Global-route report::

   slow: setup 165.8 ps, hold 33.0 ps; top flops 486.0 to 545.2 ps; partition flops 530.3 to 532.8 ps
         clk_core insertion 584.8 ps, skew 87.9 ps over flops, SRAM pins and partition flops
   overflow 0

The top's detailed routing was stopped in its third iteration (3,316
violations after the second) at 3,741 s into the top's step, so that the
partition's run r26 and a CI dry run could finish; sign-off of the top,
flat timing, the clock report, ``make measure``, the top's scan flush and
the four-state check of the run were not reached. The script's last lines::

   PASS  channel-gds  (10604 s)
   PASS  channel-views  (106 s)
   FAIL  top-gds  (3741 s)          (stopped)
   PASS  scan-channel  (15 s)
   FAIL  signoff-channel  (566 s)

Run r26: the partition's final stage with the fix
--------------------------------------------------

A clone of commit e8992a4 with r25's partition build folder copied in;
``make final-channel NUM_CORES=8`` reran only the final stage (the hold
round and the GDS), then ``signoff run signoff/mce_channel.toml --out
build/so_r26 -j 15`` (``runs/r26_signoff_channel.out.txt``). The hold
round's routing repeated r25's (12353, 1921, 1694, 34, 8, 8, 0 violations
by iteration, 175 hold buffers).

::

   PASS  lvs, routing, drc (36 of 70 windows), slack 30 of 30, clocks, electrical,
         gatesim 22 of 22, bench, coverage, mutants, power, ir
   FAIL  record  cell_area_um2 3596.3, power_mw 2.5281, wire_length_um 1.8681e+05
         against release 1.0's recorded 3491.9, 3.4852, 1.7611e+05
   SIGNOFF FAIL mce_channel (not signed off): 27 passed; failed: record

Every figure equals r25's. The record check compares with
``runs/signoff.csv``, which holds release 1.0's run r20; a run of record
with ``--record`` writes 1.1's. ``scripts/measure_layout.py`` on the final
database reads 64.1% utilization (over 62% +/- 2 by 0.1 point) and 10.9%
SLVT.
