Runs
====

One row per run that decided something. Slack is at the SS corner with 5%
OCV and hold at the FF corner. Figures up to global route use placement or
global-route parasitics, so they are estimates. Overflow is global routing's,
DRC is detailed routing's own violation count. Figures of a row whose stage
is "signoff" come from ``signoff run`` with extracted parasitics. The main
figures of the last recorded sign-off run of each level are kept in
``runs/signoff.csv``, which ``signoff run --record`` writes and ``make
signoff RECORD=1`` fills for a full run. Its partition rows are r36's, the
clean-checkout run of commit f30f40c (the corrected RTL; its second
partition sign-off, with the configuration of ac220d9), and its top rows
are still r31's (commit ca46d6b), because the top of r36 did not finish;
release 1.0's figures (r20) are in the file at tag v1.0. A count with a plus sign is the router's count at the
iteration where the run's record ends.

====  ==========  ==========================  ===================  =========  =====  =========  ========  =====  ============  ========
Run   Level       Change                      Stage reached        WNS (ps)   TNS    Hold (ps)  Overflow  DRC    Area (um2)    Record
====  ==========  ==========================  ===================  =========  =====  =========  ========  =====  ============  ========
r01   channel     BANKS 16, 24, 32            synthesis            --         --     --         --        --     2,036-4,151   r01
r02   channel     32 banks, GPL untimed       detailed placement   +48.0      0      -2.2       --        --     8,062 die     r02
r03   top         views without fwd clocks    detailed placement   +314.4     0      -8.3       --        --     78,790 die    r03
r04   channel     24 banks, reset copies      detailed placement   +98.8      0      -2.3       --        --     6,172 die     r04
r04   top         24-bank partition views     detailed placement   +316.2     0      -11.6      --        --     63,121 die    r04
r05   channel     clock tree, divider tap     clock tree           +50.0      0      +1.6       --        --     6,172 die     r05
r06   channel     first detailed route        detailed route, cut  > 0        0      >= 0       0         16     6,172 die     r06
r07   channel     frozen RTL, M2/M3 adjusted  GDS, signoff         +14.3      0      +2.6       0         0      6,172 die     r07
r08   top         tree, route, routed views   GDS                  +174.5     0      +12.5      0         0      63,121 die    r08
r09   channel     ECO round, slew             ECO route, cut       +47.7      0      -12.0      0         0      6,172 die     r09
r10   top         legal names, slew margin    GDS, signoff         +170.2     0      +12.9      0         0      63,121 die    r10
r11   top         views with wire delay       GDS, signoff, flat   +177.6     0      +12.5      0         0      63,121 die    r11
r12   channel     chains by clock leaf        GDS, signoff PASS    +41.1      0      +7.1       0         0      6,172 die     r12
r13   top         r12 views, band 22.14 um    GDS, ECO, signoff    +137.8     0      +12.7      0         0      61,975 die    r13
r14   channel     clean make signoff          GDS, signoff FAIL    --         --     -48.5      0         0      6,053 die     r14
r15   channel     clean make signoff, r14     GDS, signoff FAIL    +50.0      0      +7.5       0         0      6,053 die     r15
                  fixes
r15   top         on r15 views                GDS, signoff FAIL    +122.7     0      +10.3      0         0      60,990 die    r15
r16   channel     clock-leaf ECO on r15       ECO route, stopped   --         --     --         --        569+   6,053 die     r15
r17   channel     leaves split at 30 um,      GDS, signoff PASS    +56.6      0      +5.1       0         0      6,053 die     r17
                  on r15's placement
r18   channel     clean make signoff          GDS, signoff PASS    +56.6      0      +5.1       0         0      6,053 die     r18
r18   top         on r18 views                GDS, signoff OPEN    +146.1     0      +11.3      0         0      60,990 die    r18
r19   top         clock-balance ECO on r18    GDS, signoff OPEN    +146.1     0      +11.3      0         0      60,990 die    r19
r20   channel     clean checkout of a0125c3   GDS, signoff PASS    +56.6      0      +5.1       0         0      6,053 die     r20
r20   top         clean checkout of a0125c3   GDS, signoff OPEN    +146.1     0      +11.3      0         0      60,990 die    r20
r21   channel     v1.0 rebuilt, baseline      GDS, signoff PASS    +56.6      0      +5.1       0         0      6,053 die     r21
r21   top         v1.0 rebuilt, baseline      GDS, signoff OPEN    +146.1     0      +11.3      0         0      60,990 die    r21
r22   channel     1.1 gated RTL, 132 gates    GDS, signoff FAIL    -26.1      -0.03  -11.2      0         0      6,053 die     r22
r22   top         1.1 gated RTL, 282 gates    clock tree, stopped  --         --     --         --        --     60,990 die    r22
r23   channel     gate uncertainty, splits    GDS, signoff FAIL    +54.5      0      -5.1       0         0      6,053 die     r23
r23   top         SRAM branch, on r22 views   global route, cut    +184.2     0      +14.4      0         --     60,783 die    r23
r24   channel     crossing, refill, slew      GDS, signoff FAIL    +57.6      0      -17.8      0         0      6,053 die     r24
r24   top         chain trim, on r23 place    global route, cut    +161.8     0      +14.5      0         --     60,783 die    r24
r25   channel     clean checkout of 4a81873   GDS, signoff FAIL    +58.7      0      +4.9       0         0      6,053 die     r25
r25   top         clean checkout of 4a81873   detailed route, cut  +165.8     0      +15.0      0         --     60,783 die    r25
r26   channel     r25 final stage, e8992a4    GDS, record fails    +58.7      0      +4.9       0         0      6,053 die     r25
r27a  channel     sink buffer BUFx4f          global route         +11.1      0      +8.5       0         --     6,053 die     r27
r27b  channel     and no dummy loads          global route         +35.1      0      +7.9       0         --     6,053 die     r27
r27c  channel     r27a, GRT slew 20%          global route         +11.1      0      +8.2       0         --     6,053 die     r27
r27d  channel     r27b, BUFx4f tree, 25%      global route         +1.0       0      +6.4       0         --     6,053 die     r27
r27e  channel     r27b, no crossing, 25%      global route         +25.4      0      +3.2       0         --     6,053 die     r27
r28   channel     clean checkout of 3f51afb   GDS, signoff FAIL    +83.7      0      -2.1       0         0      6,053 die     r28
r28   top         clean checkout of 3f51afb   GDS, signoff FAIL    +160.4     0      +3.6       0         0      60,783 die    r28
r28d  top         1.1 top on r26 partition    GDS, signoff FAIL    +145.3     0      +6.7       0         0      60,783 die    r28
r29a  top         chain links BUFx4           global route         +170.6     0      +15.0      0         --     60,783 die    r29
r29b  top         CTS buffers BUFx4f-x12      global route         +152.9     0      +15.0      0         --     60,783 die    r29
r29c  top         r29b and links BUFx4f       global route         +163.4     0      +15.0      0         --     60,783 die    r29
r30a  channel     gate clones over 40 um      global route         +0.4       0      +8.0       0         --     6,053 die     r30
r30b  channel     gate clones over 60 um      global route         +2.8       0      +8.2       0         --     6,053 die     r30
r30c  channel     gate clones over 80 um      global route         +13.8      0      +3.2       0         --     6,053 die     r30
r31   channel     clean checkout of ca46d6b   GDS, signoff PASS    +35.8      0      +3.9       0         0      6,053 die     r31
r31   top         clean checkout of ca46d6b   GDS, signoff OPEN    +165.2     0      +11.4      0         0      60,783 die    r31
r32   channel     clean checkout of 50133a1   GDS, signoff PASS    +99.1      0      +5.5       0         0      6,293 die     r32
r32   top         clean checkout of 50133a1   detailed route, cut  +154.5     0      +15.0      0         --     --            r32
r33   channel     clean checkout of c576763   detailed route, cut  > 0        0      --         0         98+    6,649 die     r33_r34
r34   channel     r33's stages, 1489e1e       detailed route, cut  > 0        0      --         0         102+   6,649 die     r33_r34
r35   channel     gate copies at 60 um        hold round, cut      > 0        0      +8.0       0         0      6,649 die     r35
r36   channel     clean checkout of f30f40c   GDS, signoff PASS    +80.4      0      +5.6       0         0      6,649 die     r36
r36   top         clean checkout of f30f40c   detailed route, cut  +177.7     0      +15.0      0         24+    66,029 die    r36
r37   channel     ports clear of M5 straps    detailed route, cut  > 0        0      +8.0       0         0      6,649 die     r37
r38   top         trial, tree-stage views     detailed route, cut  +177.8     0      +14.6      0         2849+  66,029 die    r38
====  ==========  ==========================  ===================  =========  =====  =========  ========  =====  ============  ========

RTL freeze
----------

The RTL was frozen at commit 27d7854, after the assertion guard that gatesim
called for (run record r06). From then on an RTL change needs a reason from a
report, a review or a failing test, written in its commit and here.

Changes after the freeze:

=========  ==============================================================  ==============================================
Commit     Change                                                          Reason
=========  ==============================================================  ==============================================
c7498a7    partition assertions held off while ``scan_enable`` is 1, and   the top's gate simulation in ``test=shift``
           re-armed after eight more cycles of reset. No synthesized       failed at ``bank_head.sv:144`` (runs r10, r11),
           logic changes.                                                  because the RTL partitions have no chains and
                                                                           run their functional logic in shift
628eb74    ``mapper_lane``: ``written_stamp_q``, ``pick_slot_q`` and       a hierarchical synthesis of the top
           ``written_slot_q`` removed, the stamp counts writes and the     (``scripts/unit_counts.py``) showed that they
           write slot is read from the FIFO head; 405 cells fewer          only copy other state. The testbench and the
                                                                           mutants pass on the new lane (run r13). No
                                                                           equivalence proof of old against new lane
                                                                           is kept in the repository
4e05bfc    clock gates on every register group that loads under a          release 1.1: the requirements ask for clock
           shared enable, at both levels (132 in a partition, 282 at the   gating throughout, and most registers of both
           top with the SRAM port gates), through the ``clock_gate``       levels ran on a free clock (run r21: flops
           wrapper; hold logic removed where the gate's enable equals the  1.39 mW of the partition's 3.49, 3.82 mW of the
           load condition. Testbench unchanged and passing                 top's own 8.07)
27f1de7,   ``stream_port``, ``address_mapper``: arrival order kept within  simulation at the block's ports (RTL of
50133a1    a channel only, by a count of the other stream's older          da05116): a stream held on a full channel
           requests in each waiting request. ``sequence_hold``,            stopped the other stream's requests to any
           ``age_matrix``: a stamping hold ends after ``HOLD_LIMIT``       channel; a row miss starved by act_budget 0
           cycles, and heads rank as starved, trailing or plain, so the    stopped both streams ahead of the packet that
           order stays total. ``bank_fsm``, ``channel_timer``,             restores the budget; a REF waited tRC after an
           ``issue_select``, ``act_request``: a cancelled ACT leaves no    ACT that was cancelled and never left. Each
           timings, and its decision edge chooses the PREA or REF that     has a directed case that fails on da05116
           is due                                                          (commit ea0108d)
5cfbb16,   ``stream_port``, ``address_mapper``: either waiting request of  simulation at the block's ports (RTL of
028636f    a stream is taken when its channel has room and no older        cf4abad): with the first mends a stream still
           request to that channel, of either stream, is left behind       stopped behind a request for a full channel
                                                                           (``crossed_streams``)
c576763    ``sequence_hold``, ``age_matrix``, ``queue_refill``,            ``trailing_order`` failed on cf4abad: the head
           ``mapper_lane``: every SRAM entry carries a 5-bit arrival       groups of 50133a1 lost the first-come
           epoch, and a hold that reaches ``HOLD_LIMIT`` closes the        first-served place of requests behind a
           channel's epoch; requests compare by epoch, then stamp          trailing head (run record
                                                                           ``bench_before_mends``)
f30f40c    the comment above ``entry_older`` in ``age_matrix``; no logic   the comment gave epochs modulo 512
=========  ==============================================================  ==============================================

Release bars
------------

``signoff run --release`` ran on the partition and the top of r20, the
clean-checkout run of the release commit, each with a folder of its own
beside the record runs, with the same outcome as on r18's partition and
r19's top before it. The partition passes
under the release bars (``SIGNOFF PASS mce_channel: 28 passed``). The top fails
them on one check (``SIGNOFF FAIL mce_top: 29 passed; failed:
constrained``), the two 'tool:' rows, and passes every other, the record
check against the figures of ``runs/signoff.csv`` (r20's, equal to r19's) among them. The release bars do not accept the two 'tool:' rows of the command
ports, so the top cannot pass them while the views carry no arcs to those
ports; flat timing stands in for them and passes. The top's release run on
r18 was stopped after 57 minutes, when r19 was started, with the same
check failed and 24 others passed. Runs r12 and r13 had given the same
outcome.
