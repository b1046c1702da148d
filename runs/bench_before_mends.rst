Testbench of f30f40c on the RTL before the mends
================================================

Each case of the corrections fails on the RTL before its mend and passes on
commit f30f40c. This record shows both, from three runs on one machine:

* a worktree of f30f40c with ``rtl/`` taken from commit da05116, whose RTL
  is that of the layout of run r31 (commit ca46d6b), and
  ``signoff run signoff/mce_top.toml --only design,bench --out <folder>``;
* the same with ``rtl/`` from commit cf4abad, which holds the first mends
  (27f1de7, 50133a1, f408691) and none of the later ones;
* CI's function run of the top in the clean-clone CI run of f30f40c
  (``signoff run signoff/mce_top.toml --only lock,design,bench,mutants,coverage``).

The testbench, its runs and seeds (``designs/mce_top.json``) are those of
f30f40c in all three.

RTL of da05116 (the RTL of r31)
-------------------------------

::

   PASS  design       14 of 14 items passed, 7 s
   FAIL  bench        12 of 16 items passed, 182 s
           note: the runs took 44 s in all; over 40 s makes gatesim and
           mutants slow

Failed runs and the cases whose checks fired in them (count of ERROR lines):

================  =====================================================
Run               Cases
================  =====================================================
directed, seed 4  ``held_stream`` 6, ``crossed_streams`` 2,
                  ``refresh_staging`` 1
budget, seed 7    ``refresh_after_denial`` 4, ``refresh_after_act`` 2,
                  ``closed_epochs`` 1
stamp, seed 9     ``starved_miss`` 2, ``behind_closed`` 2
behind, seed 12   ``behind_closed`` 7
================  =====================================================

First lines of some of them::

   held_stream 1: stream 0 stalled 398 cycles with reads for channel 5,
     which had room, while stream 1 waited for channel 1 (2 of 20 taken)
   refresh_staging: stream 0 stalled 215 cycles with reads for channel 0,
     which had room, while stream 1 waited for channel 4 in refresh
   starved_miss: 0 of 2 act_budget packets taken in 2500 cycles, 236 of 300
     requests behind the starved miss taken
   closed_epochs: act_budget 127 on stream 1 behind 4 reads for channel 5
     not taken in 40 edges while stream 0 waited for channel 1
   refresh_after_denial: channel 1 REF at 9775, 156 cycles after idle
     channel 0's, an eighth of tREFI is 64
   refresh_after_act with 2 misses: REF at 13487, the first row slot that
     tRC after the ACT at 13355 and tRP after the PREA at 13399 allow is 13451
   behind_closed channel 1: stream 0 stopped at 1387 for more than
     HOLD_LIMIT + 100 edges with 235 of 523 requests taken

RTL of cf4abad (first mends only)
---------------------------------

::

   PASS  design       14 of 14 items passed, 7 s
   FAIL  bench        13 of 16 items passed, 184 s

================  =====================================================
Run               Cases
================  =====================================================
directed, seed 4  ``crossed_streams`` 2
stamp, seed 9     ``trailing_order`` 4, ``behind_closed`` 1, and 15 order
                  errors of the channel check after them
behind, seed 12   ``behind_closed`` 7
================  =====================================================

::

   crossed_streams 1, 1 then 8 reads for channel 0: stream 0 took 2 of 8
     reads for channel 0, and not the act_budget 127 packet behind them
   trailing_order 200: request 2 issued at 17087, not after request 1 at 17095
   channel 0: tag 510 overtook the oldest request, tag 30, a ready row hit
     waiting since 23305

Commit f30f40c
--------------

::

   PASS  bench        16 of 16 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  mutants      2 of 2 items passed, 876 s
     note: survivor 30 (all): rtl/channel/queue_refill.sv:139:
       u_channel_5.u_queue_refill.queued[20] stuck at 0
     note: survivor 32 (all): rtl/channel/queue_refill.sv:139:
       u_channel_1.u_queue_refill.occupancy_q[7] stuck at 0 in
       'occupancy_q[b] != '0'
     note: survivor 107 (control): rtl/channel/channel_timer.sv:122: bit 0
       of a constant inverted in 'if (in_reset) begin'

Every run of the bench passes, the cases above among them. The mutant run
caught 28 of 30 and 19 of 20 in control logic; the three survivors are
those listed in ``doc/design_review.rst``.

On cf4abad the runs ``budget`` and ``directed`` apart from
``crossed_streams`` pass, so ``starved_miss``, ``closed_epochs`` and the
refresh cases pass on the first mends; ``trailing_order``,
``crossed_streams`` and ``behind_closed`` need the later ones.
