Run r31: make signoff of commit ca46d6b (clean checkout)
=========================================================

``make signoff NUM_CORES=15 RECORD=1`` on a fresh clone of commit ca46d6b
in an empty build folder, the lock beside it, both levels from RTL to GDS,
then the sign-off command of each level and the project's own checks.
Commit ca46d6b is r28's flow with the clock gate clones of run r30 (80 um),
three ``BUFx2`` at the divided-clock registers' D inputs, the divided-clock
collapse that also removes delay buffers, and the top's tree buffers of run
r29 trial b (``BUFx4f``, ``BUFx8``, ``BUFx12``).

Script summary::

   PASS  channel-gds  (10289 s)
   PASS  channel-views  (122 s)
   PASS  top-gds  (5775 s)
   PASS  scan-channel  (13 s)
   PASS  signoff-channel  (561 s)
   FAIL  signoff-top  (1185 s)
   FAIL  clock-report  (270 s)
   PASS  flat-timing  (491 s)
   PASS  four-state  (5 s)
   FAIL  layout-figures  (2 s)
   PASS  scan-top  (387 s)
   SIGNOFF SCRIPT: 3 of 11 steps failed

The run took 5 h 4 min. ``signoff-top`` counts as failed in the script
because the top ends OPEN, not PASS; ``layout-figures`` is ``make
measure``. ``make divider-phase`` ran after it in the same clone: PASS on
RTL and on the final netlists of both levels (1,411 core cycles, 16,896
edges of 16 clocks, 0 mismatches), and the drop-sync fault failed as it
must (``runs/divider_phase.txt``).

Partition
---------

::

   SIGNOFF PASS mce_channel: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Tree stage: 43 gates cloned into 57 copies (``FLW-0979``), 410 hold buffers
at the tree and 19 at global route; detailed routing 1 h 20 min; the hold
round found 503 endpoints under its 16 ps margin and inserted 474 hold
buffers (r28: 262), then routed again to 0 violations.

=======================================  ===========================  ===========================
Figure                                   r28 (3f51afb)                r31 (ca46d6b)
=======================================  ===========================  ===========================
power, workload                          2.3338 mW                    2.4097 mW
clock, sequential, combinational, leak   0.9731, 0.7327, 0.6280,      1.0420, 0.7328, 0.6348,
                                         0.0518 mW                    0.0519 mW
setup at SS, func / shift                +83.7 / +4,475.0 ps          +35.8 / +4,483.8 ps, TNS 0
hold func SS, TT, FF                     +22.0, +12.7, +5.2 ps        +23.5, +11.0, +3.9 ps
hold shift SS, TT, FF                    +15.8, +4.6, -2.1 ps         +23.5, +11.1, +4.1 ps
clock-pin slew at TT, port skew at SS    44.3 ps, 36.1 ps             32.3 ps, 29.1 ps
view latency (clock_latency)             314.1 ps                     307.1 ps
leaf spread at SS, partition port        91.8 ps                      60.3 ps
IR drop                                  0.19% VDD                    0.20% VDD, 0.19% VSS
cells synthesized, placed                24,476, 25,143               24,476, 25,629
cell area                                3,565.8 um2                  3,615.4 um2
utilization (sign-off)                   63.5%                        64.4%
gated flops (final netlist)              3,551 of 3,863 (91.9%)       3,551 of 3,863 (91.9%)
=======================================  ===========================  ===========================

The leaf spread row comes from ``scripts/clock_leaf_groups.tcl`` and
``clock_leaf_tree.py`` on each run's ``6_final.odb`` with sign-off's SS
extraction, from the partition's clock port with the divider flops left
out::

   r28: 132 gates; CLK 198.3 to 262.0 ps; gate delay 24.2 to 32.4;
        GCLK to latest register 52.9 to 123.9 (median 62.2);
        free 293.3 to 334.7; gated 292.7 to 384.5; spread 91.8 ps
   r31: 189 gates; CLK 207.0 to 252.3 ps; gate delay 24.2 to 35.7;
        GCLK to latest register 52.9 to 88.3 (median 67.5);
        free 293.1 to 332.2; gated 289.2 to 349.5; spread 60.3 ps

The gates' clock pins sit 207 to 252 ps after the partition's clock port,
each gate adds 24 to 36 ps, and its subtree 53 to 88 ps more; the copies
took the deepest subtrees (up to 124 ps in r28) out. The worst setup path
now ends at a copy's enable
(``u_issue_select.column_ready_q[0]`` to
``u_bank_head.gen_bank[19].u_head_gate.u_icg_clone2/ENA``, +35.8 ps): the
copies sit with their registers, further from the enable logic than the
gate they copy. The thinnest hold, +3.9 ps func and +4.1 ps shift at FF, is
the scan input ``scan_in[3]`` into the first flop of chain 3
(``u_queue_refill.occupancy_q[63]``), whose input delay the constraints set
at the mean clock arrival; its flop's leaf is later than the mean. It is
1.8 and 1.0 ps thinner than 1.0's +5.7 (func) and +5.1 ps (shift), and the path is a port
path that the top drives from the chain before it (flat timing below).

The clock gate copies, their hold buffers and the hold round's 474 buffers
took utilization from 63.5% to 64.4%, over the 62 +/- 2% window of ``make
measure``.

Top
---

::

   SIGNOFF OPEN mce_top (not signed off): 28 passed; open: constrained;
   not applicable: frozen, antenna, rebuilt, faults, record
   constrained: the two command-port 'tool:' rows (400 ports func, 416 shift)

Tree stage with the three buffer sizes: 39 of 122 chain links taken out,
122 gates of 980 flops driving their flops directly, top flops on the
estimate 466.6 to 545.1 ps (512.4 to 596.3 before the trim), partition pins
with no delay buffers, SRAM branch with 7 delay buffers, 1,869 hold buffers
at the tree and 48 at global route (r28: 2,254 at the tree). Detailed
routing 1 h 22 min at 15 threads. Final stage: 3 drivers swapped to SLVT by
the slew step; the partition clock balance found the latest partition leaf
16.0 ps ahead of the latest top flop and hold through the partitions'
outputs at 17.5 ps at FF, and swapped no buffer (r28: none either; 1.0's
r19: five).

=======================================  ===========================  ===========================
Figure                                   r28 (3f51afb)                r31 (ca46d6b)
=======================================  ===========================  ===========================
block power, workload                    45.304 mW                    45.111 mW
macros (8 partitions, 8 SRAMs)           39.951 mW                    40.557 mW
top's own power                          5.353 mW                     4.554 mW
top's clock, sequential, combinational   3.384, 0.933, 1.036 mW       2.609, 0.935, 1.010 mW
setup at SS, func / shift                +160.4 / +1,187.8 ps         +165.2 / +1,191.1 ps, TNS 0
hold SS, TT, FF (both modes)             +39.2, +22.9, +3.6 ps        +37.4, +22.4, +11.4 ps
clock-pin slew at TT                     --                           32.9 ps
IR drop VDD, VSS                         VSS 2.48%, FAIL              0.30%, 1.84% (at most 2%)
cells synthesized, placed                21,753, 25,954               21,753, 25,361
SLVT share (``make measure``)            5.8%                         5.8%
gated flops (final netlist)              3,377 of 3,745 (90.2%)       3,377 of 3,745 (90.2%)
=======================================  ===========================  ===========================

The top's own power is 4.554 mW against 8.075 mW in 1.0 (-43.6%), under
the 5.2 mW target; the tree's buffers of three sizes took its clock class
from 3.384 to 2.609 mW. The drop peaks at a delay buffer of the spine's
chains again (``delaybuf_142_clk_core``), at 1.84% of VSS.

Block
-----

- Flat timing (``make flat-timing``): PASS in both modes. Setup at SS
  +42.0 ps func, +1,191.1 ps shift, TNS 0; hold +23.5 ps at SS and +6.8 ps
  at FF in both modes (1.0: +7.2 ps at FF). Command ports: column hold
  50.7 ps, row hold 49.0 ps at FF.
- Clock report (``make clock-report``): FAIL at SS on the block's spread.
  Each partition's leaves spread over 60.4 ps at SS (at most 80; r28 92.7)
  and 38.1 ps at FF. Insertion passes: clk_core 422.5 to 533.0 ps at SS
  (at most 600), divided clocks up to 508.0 ps (at most 715); core to
  divided at the command registers 16.4 to 34.7 ps. The block spreads over
  110.5 ps at SS (at most 100; 80.8 ps at FF), and all of it is the top's
  own flops: 422.5 to 533.0 ps, against the partitions' 456.9 to 525.2.
  The earliest of the top's leaves are not flops but the eight SRAMs'
  read clock pins: a session of the flow on the top's ``6_final.odb`` with
  sign-off's SS extraction and the SS corner alone (after the run, in a
  folder of its own) reads them at 425.4 to 431.4 ps, behind the read
  gates' ``ICGx4``. The tree stage leads the SRAM branch 20 ps ahead of the
  earliest lane flop (specification, "Clock insertion and skew"), and the
  earliest lane flops, the 8 registers of lane 7's bank 11 behind a gate
  raised to ``ICGx2`` that drives them directly, read 453.9 to 455.3 ps;
  the next flops read 461.0 ps. Without the SRAM pins the top's leaves
  span 453.9 to 533.0 ps and the block about 79 ps (this session against
  the clock report's flat figures, which read 2 to 3 ps apart). The SRAM lead follows
  the earliest lane flop, so that one small collapsed gate 12 ps early on
  the estimate pulled all eight SRAM pins along.
- ``make measure``: FAIL on the partition's utilization, 64.4% (window
  62 +/- 2; r28 63.5%). SLVT 10.4% partition, 5.8% top, 9.9% block;
  channels 2.112 um; rows of 4 and 4: PASS.
- Scan flush of every chain of both levels: PASS. Four-state check: PASS.
- Block power 45.11 mW (1.0: 57.24 mW); with the SRAMs at the required
  1.5 mW each in place of their Liberty's 9.28 mW and the limits' 12.0 mW,
  35.83 mW. The SRAM figures rest on the typical-only view: estimates.
- Gated flops (``make gate-share`` on the final netlists): partition 3,551
  of 3,863 (91.9%), top 3,377 of 3,745 (90.2%), unchanged by the copies.

What follows
------------

- Block skew: set the SRAM branch's lead from the lane flops' mass (or a
  floor tied to the partitions' earliest leaf) rather than from the single
  earliest lane flop, and keep collapsed gates from landing ahead of the
  floor; judge the SRAM write hold (50 ps) at FF with it.
- Partition utilization 64.4%: the hold round's 474 buffers (r28: 262)
  and the copies' own hold buffers; the hold round repairs to a 16 ps
  margin, which the worst sign-off hold (+3.9 ps at a scan input) does not
  need everywhere.

``runs/signoff.csv`` holds this run's figures (``RECORD=1``).
Pictures: ``runs/mce_channel_route_r31.png``,
``runs/mce_channel_gates_r31.png``, ``runs/mce_top_route_r31.png``,
``runs/mce_top_gates_r31.png`` (``make pictures`` in the run's clone).
