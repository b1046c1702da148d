Brocket-MCE design review
=========================

Each row below is a case that the plan failed as first written, worked through
step by step, with its severity, the change that the design now carries or the
reason for none, and the test or run that holds it. Rows O1 to B5 were found
on the plan before design work began. Rows R1 to R4 came later, when the
architecture changed. Row R5 was found by
the reference model. The result column gives what the named logs show.
Testbench logs are those of the top's sign-off run r18 (``make signoff`` of
commit b2c175f), ``build/signoff/mce_top/bench/run.test=NAME,seed=K.log``,
all from one build of the 24-bank RTL of commit 628eb74, which is unchanged
since. A row whose test has not been run says so.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - O1
     - With one head per bank, refilled only once empty, a bank issues a
       column command every 6 core cycles (select, SRAM address register, SRAM
       read, head write, ready vector, next column edge). A channel streaming
       one open row gets 1/6 request per cycle against its share of 1/4, and
       the block settles near 1.33 requests per cycle.
     - serious
     - Each bank holds a head and a next entry, and the next is refilled as
       soon as it is promoted. A bank then issues on average one column
       command every 4 core cycles (a single gap can be 2 to 6).
     - Workload variant with every channel in one open row of one bank and
       both streams busy on every edge. Rate at least 2.0, and column spacing
       within the bank checked.
     - passes in the testbench run test=one_bank (``run.test=one_bank``):
       2.0000 requests per cycle in three windows clear of refresh, and every
       column gap in the bank 4 cycles
   * - O2
     - A refresh stops a channel for about 300 cycles. Under uniform random
       traffic about 75 requests arrive meanwhile, and a bank that draws more
       than its places fills the staging FIFO and stalls both streams. Over a
       window that contains refreshes the rate falls near 1.87.
     - serious
     - Partly adopted. The queue depth per bank follows from the SRAM and
       stays (five entries at the 24 banks built). Refresh is staggered over
       the channels. The specification
       defines the sustained workload, spread over channels and banks with
       its row-hit share, tREFI and tRFC stated, and a window of three tREFI.
       Random traffic is measured and reported beside it.
     - Testbench run test=workload over three tREFI with a rate of at least
       2.0. The run test=random reports its own rate.
     - passes in the testbench run test=workload (``run.test=workload``):
       2.0000 requests per cycle over edges 2438 to 7118, 24 REFs in the
       window, no stream stalled. The run test=random reports 1.1943
       (``run.test=random``).
   * - O3
     - Bank 0 holds A (stamp 40) and then B (41), and bank 1 holds C (42), all
       row hits. A issues while B is still being read from the SRAM, and C
       issues before B although B arrived first.
     - serious
     - FCFS is defined over eligible heads, and the interface states when a
       promoted entry becomes eligible. With the head and next entry of O1,
       B is promoted on A's edge and issues next. The model, the testbench and
       the RTL use the same rule.
     - Directed case ``fcfs_next_entry`` in the testbench run test=directed,
       held by the order check.
     - passes in the testbench run test=directed (``run.test=directed``):
       W, A, B and C at edges 723, 739, 741 and 743
   * - O4
     - The refill picks bank 0 on three edges in a row while its first read is
       in flight. Later reads overwrite earlier ones, and requests are lost
       although their credits come back.
     - minor
     - A refill-in-flight bit per bank blocks a second pick until the data has
       landed.
     - Requests to one bank (directed case ``four_same_bank``), with every
       column command seen with its tag.
     - passes in the testbench run test=directed (``run.test=directed``),
       case ``four_same_bank``
   * - O5
     - The grant for row slot ``r`` lands at ``r - 1``, the edge on which the
       ready vector for the request aimed at ``r + 4`` is registered. That
       request does not see the ACT at ``r``, so a second ACT can leave inside
       tRRD or a fifth inside tFAW.
     - minor
     - A raised ``act_req`` counts as an ACT in the bank and channel timers
       from ``r - 4`` and is taken out on denial.
     - Back-to-back ACT demand with tRRD of 5 cycles and bursts of four ACTs,
       checked at ``row_cmd`` (testbench run test=budget).
     - passes in the testbench run test=budget (``run.test=budget``)
   * - E1
     - The dividers are held at phase zero in reset. Registers on
       ``clk_col`` and ``clk_row`` then get no edge and cannot take a
       synchronous reset. The command ports are unknown after reset, and a command loaded
       before the reset is sent again after it.
     - serious
     - The dividers run through reset, and the reset lasts at least 8 core
       cycles (two row periods), so every divided register loads NOP. Clock
       gate enables are forced on in reset. The realignment at release that
       was first added here was removed again by R1.
     - Four-state Icarus run from X at both levels, with no control output
       unknown after reset. Testbench reset with an ACT and a RD in the output
       registers, after which the bond-side model sees nothing until a new
       request.
     - ``make xcheck`` (in CI) fails with ``+no_sync`` as it must (664
       samples, 15,912 unknown) and then passes on the RTL (662 samples, none
       unknown, ``build/bench/xcheck/xcheck.log``). The four-state script is
       not run on the netlists. Sign-off's gate-level simulation passes on the
       synthesized and routed netlists of the top in run r19 and of the
       partition in run r18, from random and all-ones starts. The reset with an ACT and a RD in the output
       registers passes in the testbench run test=reset (``run.test=reset``).
   * - E2
     - A ``div_sync`` pulse moves the next row edge from 104 to 106 while an
       ACT is loaded for 104. The ACT leaves late or is lost, tRCD counted
       from 104 is broken, and a column command loaded for a moved
       ``clk_col`` edge fares the same.
     - serious
     - The sync pipeline gives every partition a notice at ``t + 3``, seven
       cycles before the realigned edge, and the partition acts on it from
       ``t + 4``. From then to that edge no ACT is requested, no grant is
       made or charged, and no command register loads. Timers count from the
       edges on which commands really left.
     - Testbench run that pulses ``div_sync`` at each of the four row phases
       and both column phases, with every loop stage and a column command in
       flight.
     - passes in the testbench run test=sync (``run.test=sync``): 18
       realignments, no divider mismatch
   * - E3
     - Our reset does not reach the DRAM die. An ACT to bank 3 leaves, a
       one-cycle reset follows, and an access to bank 3 in the first cycle
       after release sends a second ACT to the open bank inside tRC. The
       arbiter, with its window cleared, grants a second full budget inside
       one window.
     - serious
     - After release each partition waits and then sends PREA before its
       first ACT (the wait was lengthened by R2). The arbiter takes its window
       as full and grants nothing for 16 row slots.
     - One-cycle reset right after an ACT and an access to the same bank in
       the first cycle after release, with the testbench's DRAM and budget
       checkers not reset.
     - passes in the testbench run test=reset (``run.test=reset``)
   * - E4
     - Stamps sized only for the in-flight count wrap around. With the budget
       used up, a row-miss head waits while 128 younger requests are stamped,
       and a younger head read later compares as older. FCFS inverts.
     - serious
     - Stamps have 9 bits, one more than the 172 requests in flight at 24
       banks need, and stamping for a channel stalls while a request of the
       open epoch trails the count by 224 or more (signal added by R3). A
       stall that lasts ``HOLD_LIMIT`` (1024) cycles closes the epoch: every
       queued request keeps its 5-bit arrival epoch, written into its SRAM
       entry by the mapper, and requests compare by epoch before stamp. The
       stamps within an epoch lie at most 233 apart.
     - Budget lowered to 0 by configuration packet, one row-miss head, row
       hits to the other banks until stamping stalls, then the budget
       restored on the other stream. Issue order checked (testbench run
       test=stamp). Cases of the same run: ``starved_miss`` (300 hits on
       both streams past the starved miss, then the budget restored on each
       stream behind them) and ``trailing_order`` (a second request to the
       miss's bank and a younger miss to another bank, with the budget
       restored before and after the stall runs out).
     - passes in the testbench run test=stamp (``run.test=stamp``), see R3;
       ``starved_miss`` takes all 300 hits and both packets, and
       ``trailing_order`` issues the three requests in arrival order in both
       passes (commit c576763)
   * - E5 / B1
     - At the top each partition is a ``write_timing_model`` view, whose
       clocked arcs start only at clock definition pins that are ports.
       ``row_cmd``, ``col_cmd`` and ``col_tag`` are launched by clocks
       generated inside the partition and get no arcs. Related to
       ``clk_core`` instead, timing would pair a 3.75 ns launch with the
       5.0 ns row edge and fail by about 0.9 ns.
     - serious
     - The command budgets are timed with real clocks in the partition's own
       run, whose configuration carries the block's budgets less the top's
       feedthrough delay, and at the top by the flat timing script against
       1.0 and 2.0 ns. The top defines ``clk_col_N`` and ``clk_row_N`` on the
       forwarded clock pins. What the top run cannot time through the views
       is listed as a 'tool:' row only where that is true, with flat timing
       standing in.
     - The partition view searched for arcs on ``row_cmd``. ``report_checks``
       to ``row_cmd_0[0]`` in the flat run shows a 5.0 ns relation with
       positive slack.
     - passes on routed data (run r19 on the r18 partition, ``make
       flat-timing`` on both levels' sign-off extraction): column commands setup +1,285.6 ps and hold +48.3 ps at FF, row commands
       setup +2,825.4 ps and hold +48.1 ps, shift mode +5,785.0 ps. The top's own
       run keeps the 'tool:' rows for these ports. Flat timing of r10 had
       found a 24.2 ps hold miss from the top into the partitions, because
       the views carried no wire delay; r11 and r13 were built on corrected
       views
   * - B2
     - Cell limits of 50,000 and 30,000 let synthesis pass at up to 75,000 and
       45,000 cells, three times the plan.
     - serious as raised
     - Not adopted. The counts are estimates, and the limit is set at twice
       the plan because synthesis settings alone move them by half. The plan is
       held by ``BANKS`` at first synthesis and by the project's report of the
       count against 25,000 and 15,000, as the comment in the limits says.
     - First-synthesis cell count of both levels against the plan, in the
       README.
     - partition 24,426 cells at 24 banks in the flow's synthesis (98% of
       plan). Top 23,056 cells (154% of the first plan of 15,000). The top's
       plan is now 23,500, from the per-unit counts of a hierarchical
       synthesis (``scripts/unit_counts.py``, specification section "Size
       of the top"), which found 13 redundant flops a mapper lane; they were
       removed (commit 628eb74).
   * - B3
     - Without a setting, sign-off takes SRAM power from the Liberty, about
       1.2 mW each on the workload, instead of the required 1.5 mW.
     - minor
     - The top's limits add 1.5 mW to each ``fakeregfile_128x64``.
       Sign-off adds it to the Liberty's own figure, so power and IR drop
       are judged at about 2.66 mW a SRAM, above the requirement. The
       block's power is also given with the SRAMs at 1.5 mW each.
     - Top run with power and IR, where ``power/instances.tsv`` shows at
       least 1.5 mW per SRAM.
     - passes (top sign-off runs r10 and r11, and r21): ``power/instances.tsv``
       gives 1.16 mW per SRAM from its Liberty, and the block total holds
       12.0 mW beyond the instances and partitions, the 1.5 mW that the
       limits add to each of the eight SRAMs, so each SRAM is counted at
       2.66 mW. In r21 the block reads 57.24 mW, and 47.96 mW with the
       SRAMs at 1.5 mW. Estimate, since the SRAM view is typical only
   * - B4
     - ``clk_core`` lands near 550 ps, and a divided tree built up to its
       715 ps limit leaves 165 ps against the 80 ps skew in a partition. The
       divider flops would have to lead the core leaves by about 230 ps, and
       any path from divider state into core logic would need about 240 ps of
       hold padding at FF.
     - minor
     - Divided insertion is budgeted as ``clk_core`` insertion within 80 ps.
       The divider flops are clock-generation cells for the skew script, and
       core logic takes the phase from a core-domain counter, never from the
       dividers.
     - Skew script at SS and FF, ``clk_core`` against the divided clocks at
       every command register in all eight partitions.
     - partition tree built (run record r05): divided leaves at 318 to 322 ps
       against clk_core leaves at 299 to 366 ps at SS, from placement
       parasitics (estimates). On routed data (``make clock-report``) run
       r11 with the r07 partition passed: command registers -15.4 to +10.4
       ps from their clk_core neighbours at SS. Run r13 with the r12
       partition fails: the crossings stay within 80 ps (-31.7 to +62.5 ps
       at SS), but the column clock lands about 50 ps after the clk_core
       mean, each partition's skew is 88.0 ps at SS and the block's 152.5
       ps (open, run record r13). In the r15 partition the mean arrivals at
       SS are 301.8 ps (clk_core), 286.2 ps (clk_col) and 283.9 ps
       (clk_row). On the block of run r15 the clock report passes: skew
       60.0 ps in each partition and 89.3 ps across the block at SS, and the
       command registers -23.8 to +0.3 ps from their clk_core neighbours
       (``runs/r15_block_reports.txt``). With r17's partitions, whose
       wide leaves are split, under r15's top it passes with up to 75.3 ps
       in a partition and 95.6 ps across the block, and the command
       registers -25.0 to -9.3 ps from their neighbours
       (``runs/r17_block_reports.txt``). The clean run r18 fails it on
       the block: 103.1 ps at SS, the partitions' latest leaves 37.8 ps
       after the top's latest flop (record r18). With the top's final
       stage balancing the partitions' H-tree on the routed wires (run
       r19) it passes: 75.3 ps in a partition and 80.5 ps across the block
       at SS, 58.6 and 74.1 ps at FF, the command registers -25.0 to -9.4
       ps from their neighbours (``runs/r19_block_reports.txt``).
   * - B5
     - The partition has no ``clk_shift`` port, so shift constraints that name
       the clock after port ``clk_core`` leave the limits' ``clk_shift`` entry
       matching nothing.
     - minor
     - The partition's shift clock is created on port ``clk_core`` under the
       name ``clk_shift``.
     - Partition run with ``--only timing`` in shift mode.
     - passes: the partition's sign-off run r18 times shift mode against
       ``clk_shift`` on port ``clk_core`` (setup +4.43 ns at SS, hold
       +5.1 ps at FF, port skew 20.2 ps at SS against 500 ps). The
       early run of the 32-bank partition had passed its shift-mode
       constraint checks before.
   * - R1
     - The DRAM die is not reset and its dividers run on. A reset that
       realigns our dividers to phase zero moves our divided edges against
       the die's, and commands are then sampled on the wrong edge or lost.
     - serious
     - Reset no longer touches the dividers, the phase counter or the sync
       pipeline. ``div_sync`` must be pulsed during the power-up reset, at
       least ``SYNC_LAT + 2`` cycles before release.
     - Testbench reset run with the bond-side divider model not restarted,
       every divided edge checked against it.
     - passes in the testbench run test=reset (``run.test=reset``): eight
       resets after power-up, no divider mismatch
   * - R2
     - A reset falls just after a REF. The post-reset wait of tRAS and tRC
       ends long before tRFC has run out, and the PREA reaches the die while
       it is still refreshing.
     - serious
     - The post-reset wait is ``RESET_WAIT``, 480 cycles, the slowest legal
       tRFC. It also covers the slowest tRAS, tRC, tWR and tRTP.
     - Reset run with the reset right after a REF and the DRAM checker not
       reset.
     - passes in the testbench run test=reset (``run.test=reset``)
   * - R3
     - The stamp-wrap stall of E4 depends on a condition known only in the
       partition, and no signal carried it to the mapper.
     - serious
     - ``seq_hold``, a registered partition output, stops the mapper writing
       the channel's SRAM and reaches it within 8 cycles.
     - The testbench run test=stamp (the E4 sequence in every channel), with
       the issue order checked.
     - passes in the testbench run test=stamp (``run.test=stamp``): channels
       1 to 7 stalled after 234 requests and channel 0's banks after 232 to
       234, and each miss issued once its ACT was granted
   * - R4
     - A promotion in one bank and a refill in another write two heads on the
       same edge. Each new age-matrix row is computed against the heads as
       they stood, so the order between the two new heads comes from the
       entries they replace and can be wrong.
     - serious
     - The order between two heads written on one edge is taken from their
       own two stamps.
     - Directed case ``crossed_stamps`` in the testbench run test=directed,
       which sweeps a refill across a promotion, and the Murphi issue model
       ``mce_issue``.
     - passes in the testbench run test=directed (``run.test=directed``),
       case ``crossed_stamps`` with 24 offsets, none out of order. The Murphi
       run ``mce_issue`` passes and its variant ``two_heads_stale_order``
       fails as it must (``make model`` at commit 9f4bbe9, specification
       section "Model checking").
   * - R5
     - The first refresh of each channel was placed at a fixed offset from
       reset, using the tREFI of that moment, and every later REF followed
       the channel's own previous REF by tREFI. The reset tREFI of 6240 set
       the channels 780 cycles apart. Once tREFI was set to 1560 by
       configuration, the offsets folded into two groups of four channels
       that refreshed within about 80 cycles of each other. The reference
       model showed this in the sustained workload.
     - serious
     - Every partition runs a refresh counter from reset release that wraps
       at the tREFI in force, and each channel is due at its own eighth of
       that count (*Brocket-MCE interface*, section "Refresh"). The counters
       run in step and see a change of tREFI on the same edge, so the stagger
       follows any tREFI.
     - The testbench's refresh checks (REF spacing per channel and an eighth
       of tREFI between neighbouring channels) in the run test=workload.
     - passes in the testbench run test=workload (``run.test=workload``)

Faults found after run r31
--------------------------

Rows C1 to C5 are faults of the RTL of run r31 (commit ca46d6b) and of its
flat constraints, found by simulation at the block's ports and by reading
the constraints. The tests are cases of the locked testbench's runs. Each
fails on the RTL before its mend and passes on commit f30f40c, whose
partition RTL is that of c576763 and whose top RTL is that of 028636f
(``runs/bench_before_mends.rst``: the bench of f30f40c with the RTL of
da05116, which is r31's, and of cf4abad, which holds the first mends, and
CI's function run of f30f40c).

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - C1
     - A stream stops behind a request, of either stream, that waits for a
       full channel. Stream 1 fills channel 1 and its next request waits;
       stream 0 then stops behind its own older request or behind stream
       1's, with reads for an open row of a channel with room, and its
       act_budget packet is never taken. With act_budget 0 the block hangs
       until reset.
     - serious
     - The take decision keeps arrival order within a channel only: either
       waiting request of a stream is taken when its channel has room and no
       older request to that channel, of either stream, is left behind
       (``stream_port``, ``address_mapper``; specification, "Request path
       at the top").
     - Cases ``held_stream``, ``refresh_staging`` and ``crossed_streams`` in
       the testbench run test=directed, with the streams in both roles.
     - fail on the RTL of da05116 (all three) and of cf4abad
       (``crossed_streams``); pass on f30f40c
   * - C2
     - A row miss starved by act_budget 0 holds stamping for good: the
       hits behind it fill the channel's staging FIFO, both streams stop,
       and the packets that restore the budget wait behind them.
     - serious
     - A hold that reaches ``HOLD_LIMIT`` closes the channel's arrival
       epoch; every SRAM entry carries its 5-bit epoch and requests compare
       by epoch before stamp (``sequence_hold``, ``age_matrix``,
       ``queue_refill``, ``mapper_lane``; specification, "Stamp sizing").
       See E4.
     - Case ``starved_miss`` in test=stamp and ``closed_epochs`` in
       test=budget.
     - fail on the RTL of da05116; pass on f30f40c
   * - C3
     - Requests queued behind a head that trailed by ``SEQ_HOLD`` lose their
       first-come first-served place: with the first mend, a head written
       while it trailed ranked below every trailing head whatever its stamp,
       and a follower's wrapped stamp after a hold that ran out ranked it
       as young, so B (bank 1) issued before the older, ready A2 (bank 0).
     - serious
     - The arrival epochs of C2.
     - Cases ``trailing_order`` and ``behind_closed`` in test=stamp, and the
       run test=behind (``behind_closed`` in channels 1 to 7).
     - fail on the RTL of cf4abad (all) and of da05116 (``behind_closed``);
       pass on f30f40c
   * - C4
     - An ACT denied by the arbiter and cancelled for a refresh stays in
       its bank's tRC and tRAS, and the decision edge that cancels it
       chooses nothing: a REF due with every bank closed waits tRC after
       the slot of an ACT that never left.
     - moderate
     - A cancelled ACT leaves no timings, and the edge that cancels it
       chooses the PREA or REF that is due (``bank_fsm``,
       ``channel_timer``, ``issue_select``, ``act_request``).
     - Cases ``refresh_after_denial`` and ``refresh_after_act`` in
       test=budget.
     - fail on the RTL of da05116; pass on f30f40c
   * - C5
     - The flat shift-mode constraints held every scan flop's SE pin
       constant, so only the clock gates' SE pins were timed from
       ``scan_enable``, while the partition's functional constraints leave
       its setup untimed on the strength of that flat check.
     - serious
     - ``flow/flat/mce_block.shift.sdc`` leaves the SE pins free, and
       ``make flat-timing`` times ``scan_enable`` to every SE pin for setup
       and hold at SS and FF and fails on a pin without a path or with a
       negative slack.
     - ``make flat-timing`` on the routed netlists and parasitics of both
       levels.
     - not yet run on a routed layout: no top of the current RTL is laid
       out to the end (run r36 stopped in detailed routing, run r37 stands
       after the partition's detailed routing). On placement-stage netlists with ideal clocks
       (estimates) every SE pin has a path, setup +1,501.6 ps at SS and
       hold +24.0 ps at FF; on the old constraints 34,649 SE pins had no
       path and the check failed

Clock gating hazards of release 1.1
-----------------------------------

Rows G1 to G7 are the ways the clock gates of release 1.1 can break a
design that passed in release 1.0, with the run that holds each. Figures
come from run r31, ``make signoff NUM_CORES=15 RECORD=1`` on a clean
checkout of commit ca46d6b (``runs/r31_make_signoff.rst``), unless another
run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 24 20 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - G1
     - A gate's enable is timed against the gate's own clock pin, which sits
       a gated subtree ahead of its registers, and the enable comes from the
       ready bits through the column choice. In run r22 the worst enable
       missed setup by 26.1 ps at SS.
     - serious
     - The partition's tree stage repairs the gate enables against 80 ps
       more setup uncertainty at the gates' clock pins.
     - Sign-off's setup at SS, which times the ``ENA`` pins of the gates.
     - passes in run r25: setup +58.7 ps at SS, the worst path of the
       partition ending at bank 19's head gate enable (r22: -26.1 ps)
   * - G2
     - A register with a synchronous reset behind a closed gate would never
       see the edge that loads its reset value.
     - serious
     - Every gate's enable is forced on while its group's reset is held
       (``rtl/lib/clock_gate.sv`` and each group's enable).
     - The four-state reset check (``make xcheck``) and the locked
       testbench, on RTL and at gate level.
     - passes: ``make xcheck`` in the CI dry run of commit e8992a4, and
       sign-off's bench (14 of 14) and gate-level runs (22 of 22) of the
       partition in run r25
   * - G3
     - Shift mode must clock every flop; a gate closed during shift would
       drop the flops behind it from their chain.
     - serious
     - Every gate's SE pin follows ``scan_enable``.
     - Scan flush of every chain on the final netlists (``make
       scan-flush``), and the testbench run ``test=shift`` at gate level.
     - passes at both levels in run r28 (``make scan-flush-channel``:
       four chains of 966, 966, 966 and 965 flops; ``make scan-flush-top``
       on the final netlists of the block)
   * - G4
     - The SRAM write data come straight from the lanes' staging slots,
       which sit behind gates. With the SRAM port gates hung on register
       leaves, the tree builder lifted them onto the free tree's root and
       1,836 endpoints failed hold on the estimate (run r22).
     - serious
     - The SRAM port gates get a branch of their own from the root buffer,
       led 20 ps ahead of the earliest lane flop.
     - The top's hold at FF in sign-off and flat timing.
     - passes in run r28: the top's hold +3.6 ps at FF and +39.2 ps at SS
       in both modes in sign-off; flat timing in func mode +3.6 ps at FF
   * - G5
     - A gated group can spread over most of a partition, so the routed
       wires below two different gates differ from the estimate: bank 8's
       next-to-head copy paths missed hold by 17.8 ps at FF in run r24
       after the flow had repaired them. The hold into the divided-clock
       command registers, left to sign-off by the flow's constraints, missed
       by up to 6.3 ps at SS.
     - serious
     - A hold round on the routed partition's own extraction
       (``flow/common/eco_hold.tcl``); three ``BUFx2`` at the D input of
       each divided-clock register (two until run r28).
     - The partition's hold at SS, TT and FF in both modes in sign-off, and
       flat timing of the block.
     - passes in run r31: the partition's hold +23.5, +11.0, +3.9 ps at SS,
       TT, FF in func mode and +23.5, +11.1, +4.1 ps in shift mode, the
       worst at FF at the scan input ``scan_in[3]`` (r28: -2.1 ps at
       ``col_cmd[0]``'s D input behind two pads); flat timing +6.8 ps at FF
       in both modes. Thinner than 1.0's +5.7 and +5.1 ps
   * - G6
     - The tree builder balances a clock gate as a sink of its own and
       leaves the subtree behind it out of the balance, so the flops behind
       a gate land later or earlier than the free leaves.
     - serious
     - At the top, the chain trim and the small-gate collapse of the tree
       stage (specification, "Clock insertion and skew"). In the partition,
       a copy of each gate whose registers span more than 80 um, at each
       group's centroid (specification, "Clock gating"; run r30).
     - The clock report (``make clock-report``): leaf spread at most 80 ps
       in a partition and 100 ps across the block.
     - open: each partition passes with 60.4 ps at SS in run r31 (r28:
       92.7 ps); the block fails with 110.5 ps at SS (80.8 ps at FF), all of
       it the top's leaves (422.5 to 533.0 ps against the partitions'
       456.9 to 525.2), the earliest being the SRAM read clock pins, led
       20 ps ahead of one early group of lane flops. Release 1.0: 75.3 and
       80.5 ps
   * - G7
     - The delay chains that bring the gated top flops level with the
       partitions' leaves are ``BUFx12`` links toggling every cycle, placed
       close together in the spine.
     - moderate
     - The top's tree builder sizes its buffers from ``BUFx4f``, ``BUFx8``
       and ``BUFx12`` (run record r29, trial b), in place of ``BUFx12``
       alone.
     - Sign-off's IR check of the top.
     - passes in run r31: VSS drop 1.84% at ``delaybuf_142_clk_core`` (at
       most 2%; r28 2.48%), VDD 0.30%

One-line faults with tests of their own
---------------------------------------

Each fault below changes one line of the RTL. With it, the bench fails at
the ports of ``mce_top`` in the case beside it and in no other run, and the
RTL as it stands passes (``runs/bench_faults.rst``: ``signoff run
signoff/mce_top.toml --only design,bench`` on the RTL and on a copy with
each fault).

=================================  ===========================  ==========================================
Fault                              Test                         What the test shows at the ports
=================================  ===========================  ==========================================
``address_mapper.sv`` line 118:    ``paired_arrivals`` in run   The leading stream's second request, for a
``same_as_other[2 * k +: 1]``      ``directed``                 channel with room, lands on the same edge
in place of ``+: 2`` in                                         as an older one of the other stream to the
``strict_ready``                                                same bank, behind the other stream's
                                                                request for a full channel. Only the
                                                                dropped bit holds it back, and with the
                                                                fault it leaves first.
``power_arbiter.sv`` line 247:     ``rotation`` in run          All eight channels ask in every slot under
``pointer_q`` subtracted in        ``budget``                   act_budget 1 and act_window 1. With the
place of added in the scan for                                  fault the pointer moves past the wrong
``last_rotated``                                                channel after a grant made while it is not
                                                                at 0 or 4, and some channels get two ACTs
                                                                while another waits.
``config_regs.sv`` line 64:        ``config reset`` in run      Channel 0's first ACT after a reset must
``RST_TRFC + 4`` in place of       ``config``                   leave exactly the reset tRFC of 480 after
``+ 3`` in the reset load of                                    its first REF. The DRAM checker alone
``rfc_load``                                                    allows the later ACT that the fault makes.
=================================  ===========================  ==========================================

Surviving mutants of release 1.1
--------------------------------

Sign-off draws its mutants afresh on each run. The function runs of the 1.1
RTL (``signoff run ... --only lock,design,bench,coverage,mutants``, one for
each level, on the RTL of this release) caught 28 of 30 mutants and 20 of 20
control mutants in the partition, and 30 of 30 and 19 of 20 in the top. The
testbench was locked for this release, so those survivors are listed here and
not yet answered by new tests. On the RTL of commit 605d50d, CI's function
run of the top caught 29 of 30 and 19 of 20; its new survivor is the
``stream_port`` row below. The partition's sign-off of run r32 (RTL of
50133a1) caught 27 of 30 and 20 of 20, with the ``config_regs`` row below as
its new survivor. On the RTL of commit 028636f, CI's function run of the top
caught 28 of 30 and 18 of 20. Its survivors are the ``queue_refill`` rows
below, the ``sequence_hold`` mutant (``behind_q == '0`` stuck at 1 in the
load of ``behind_seq_q``, in channel 5, where no case put a request behind a
closed entry) and the ``channel_timer`` control row. The ``stream_port`` row
describes code that 028636f replaced. Run ``behind`` now runs
``behind_closed`` in channels 1 to 7, and the function run of the top on the
RTL of 028636f with that run added (``signoff run signoff/mce_top.toml
--only design,bench,coverage,mutants``) caught 28 of 30 and 19 of 20, the
``sequence_hold`` mutant among them. Its survivors are the two
``queue_refill`` mutants and the ``channel_timer`` control row. The
partition's sign-off of run r36 (RTL of c576763) caught 26 of 30 and 20 of
20; its survivors are the ``act_request`` row and the three rows marked
r36. CI's
function run of the top on commit f30f40c, whose RTL differs from that of
028636f and c576763 only in a comment, gave the same score and the same
three survivors. CI's function run of the top on commit 8030fcb (the same
RTL, and the testbench with the three cases of the section above) caught
28 of 30 and 18 of 20; its survivors are the two ``queue_refill`` rows,
the ``channel_timer`` control row and the ``act_request`` row, which the
top's control draw holds for the first time.

=====  ===========================================  ====================================================
Level  Mutant                                       Why the testbench does not see it
=====  ===========================================  ====================================================
part.  ``act_request.sv`` line 98 (96 before):      The arbiter grants only a channel that asked, and a
       ``held_valid_q & held_staged_q`` stuck at 1  channel asks only for a held, staged ACT, so inside
       in ``granted``                               the block a grant never arrives otherwise. A bench
                                                    at the partition's ports could send one.
part.  ``channel_timer.sv`` line 70:                The due point of each channel's refresh moves by
       ``refresh_point_q[0]`` inverted              one cycle. The refresh checks allow that, since
                                                    they check spacing and stagger, not the exact edge.
part.  ``config_regs.sv`` line 33:                  The top's broadcast bus holds its last packet
       ``cfg_valid_in_q`` stuck at 1                between writes, so taking it again on every edge
                                                    changes no register's value.
top    ``stream_port.sv`` line 174:                 The mutant differs only when ``count_q`` is 3,
       ``count_q[0]`` stuck at 0 in                 which the skid buffer never holds (asserted in the
       ``count_q == 2'd2`` of ``entry_valid``       same module), so no input can show it. The proof
                                                    from a start of zeros did not settle it.
top    ``queue_refill.sv`` line 139 (028636f):      ``queued`` counts only where a push joins a bank
       ``queued`` of one bank stuck at 0, and       whose head is empty while its entries wait for a
       ``occupancy_q != 0`` stuck at 0 in it        refill, after a freeze, or where a freeze would
                                                    come while a bank has entries but no head. The
                                                    cases after a freeze push into banks with a head.
                                                    No test reaches either place yet.
top    ``channel_timer.sv`` line 122 (control):     The tRRD counter leaves reset at 1 in place of 0
       reset value of ``rrd_wait_q`` bit 0          and runs out on the next edge, more than 500 cycles
       inverted                                     before the first ACT can follow the reset wait.
part.  ``issue_select.sv`` line 96 (r36):           ``open_kept`` is read only on the edge that cancels
       bank 23's ``bank_open`` stuck at 0 in        a held ACT for a refresh, so the mutant needs bank
       ``open_kept``                                23 open on such an edge. Not traced: the cases that
                                                    cancel an ACT (``refresh_after_denial``,
                                                    ``refresh_after_act``) seem not to do that.
part.  ``bank_head.sv`` line 133 (r36): bit 3 of    Not analysed in full. Bit 3 of an epoch is 1 only
       bank 2's ``next_epoch_q`` stuck at 0         from a channel's eighth closed epoch on, and the
                                                    cases that close epochs may close fewer before
                                                    bank 2 of that channel holds a next entry.
part.  ``sequence_hold.sv`` line 70 (r36):          ``at_edge`` marks a head whose epoch is the oldest
       ``at_edge`` stuck at 0                       the 5-bit window allows, which needs 15 closed
                                                    epochs live in one channel. No test reaches that
                                                    safeguard.
=====  ===========================================  ====================================================
