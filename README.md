# Brocket-MCE

Brocket-MCE is the eight-channel DRAM command engine that sits under one
bonded DRAM region of the inference accelerator. It takes requests from two
64-bit valid/ready streams, sorts them by channel and bank into eight queue
SRAMs (fakeregfile_128x64), and issues row and column commands to the DRAM die
on a divide-by-4 (clk_row) and a divide-by-2 (clk_col) clock made in each
channel partition from the 800 MHz clk_core. The kit is ASAP7. The block is
built in two levels: the channel partition `mce_channel`, hardened once and
placed eight times, and the top `mce_top`.

<img src="runs/mce_top_route_r31.png" width="240" alt="mce_top routed: eight partitions (grey) above and below the spine, queue SRAMs along the spine, top logic in the band between them">

The current release is **release 1.0** (tag `v1.0`, commit a0125c3). The
main branch now carries the work towards release 1.1, which gates the clocks
of both levels and is not yet signed off (section "Release 1.1" below), and
the corrections of the faults found after run r31 (section "Corrections
after r31"), whose RTL has not yet been laid out and signed off in its final
form. The table of targets is release 1.0's.

In release 1.0 the partition `mce_channel` is
signed off: `signoff run` ends SIGNOFF PASS, and SIGNOFF PASS under the
release bars. The top `mce_top` is not: its sign-off is OPEN on the two
command-port 'tool:' rows of `signoff/pending`, which the release bars do
not accept, and flat timing of the whole block stands in for them and
passes. Every check of the project's own passes on the release's layout
(flat timing, clock report, utilization, channels, SLVT share, scan flush,
four-state reset, divider phase).

The figures come from run r20: `make signoff NUM_CORES=15 RECORD=1` on a
clean checkout of the release commit a0125c3 in an empty build folder, both
levels from RTL to GDS, sign-off and the block checks, then `make
divider-phase`. Its final netlists of both levels are identical (SHA-256)
to those of runs r18 and r19, from which the table's figures were first
taken, and every figure below is repeated by r20 (`runs/r20_make_signoff.rst`).
`make handoff` was last run on r19, whose netlists are the same.

## Corrections after r31 (in progress)

Seven faults were found after r31 by simulation at the block's ports and by
reading the constraints. Each is mended in the RTL of commit 028636f (the
partition's RTL is that of c576763) or in the flow and CI, with a test that
fails before the mend:

| Fault | Mend | Test |
|---|---|---|
| A stream head waiting for a full channel stopped the other stream's requests to every channel, and later a request for a channel with room still waited behind its own stream's request for a full channel, which could hang the block under act_budget 0 | `stream_port`, `address_mapper`: arrival order is kept within a channel only. Either waiting request of a stream can be taken, when its channel has room and no older request to that channel, of either stream, is left behind (specification, "Request path at the top") | `held_stream`, `refresh_staging`, `crossed_streams` in run `directed` |
| A row miss starved by act_budget 0 held stamping for good, so both streams stopped ahead of the packet that restores the budget, and later requests queued behind a trailing or starved head could lose their place | `sequence_hold`, `age_matrix`, `queue_refill`, `mapper_lane`: a hold of `HOLD_LIMIT` (1024) cycles ends by closing the channel's arrival epoch, each SRAM entry carries its 5-bit epoch, and requests compare by epoch before stamp, so the order is exact for every request (specification, "Stamp sizing"; interface, "Queue entries") | `starved_miss`, `trailing_order` and `behind_closed` (two variants each) in run `stamp`, `closed_epochs` in run `budget`; the reference model's tests |
| An ACT cancelled for a refresh kept its tRC in the bank, and its decision edge chose nothing | `bank_fsm`, `channel_timer`, `issue_select`, `act_request`: a cancelled ACT leaves no timings, and the edge that cancels it chooses the PREA or REF that is due | `refresh_after_denial`, `refresh_after_act` in run `budget` |
| `scan_enable` reached the scan flops' SE pins untimed in every run | `flow/flat/mce_block.shift.sdc` leaves the SE pins free; `make flat-timing` times `scan_enable` to all SE pins for setup and hold and fails on a pin without a path | the check fails on the old constraints (34,649 pins without a path, on placement-stage netlists) |
| CI accepted any number of unconstrained top endpoints under the 'tool:' rows | `scripts/top_endpoints.py`, CI steps `top-endpoints-cases` and `top-endpoints`, and `make signoff`: the top's unconstrained endpoints must be exactly the command ports (and forwarded clocks in shift) of the RTL | `tests/cases/top_endpoints/bad_extra` and `bad_missing` must fail |

The new testbench cases fail on commit cf4abad (`crossed_streams`,
`trailing_order`) or da05116 (the others) and pass on 028636f, with all 15
runs of `signoff run --only design,bench`. `behind_closed` and
`closed_epochs` test the epochs and were shown to fail on altered copies of
the RTL (no hold for requests behind a closed entry, a mapper that never
steps its epoch, rows chosen by bank number). Run `behind` (commit 011032e)
repeats a shortened `behind_closed` in channels 1 to 7, because a mutant of
`sequence_hold` in channel 5 survived while the case ran in channel 0 only.
The existing case `stream_order` now sends its two requests to the full
channel, because a request for a channel with room is no longer held behind
the full one. Its checks are unchanged. With act_budget 0 a channel can
still fill (seven places a bank, four staging places, or, as a safeguard that
no test reaches, 15 closed epochs live), and a sender must then restore the
budget on a stream that is not stopped by it (interface, "Activate loop and
budget").

The Murphi models cover both mends (`model/README.rst`): the pipeline model
has the stamp mirror, behind marks, hold limit, freeze and 2-bit epochs, and
`mce_take.m` checks the take rule with two streams and two channels. With
two threads all five runs pass and each of the 44 broken variants fails on
the property it names.

The arrival epochs cost area: the partition synthesizes to 26,938 cells and
3,430.8 um2 (`make floorplan-channel` on c576763), and its outline comes to
6,649.3 um2, under the 6,652 um2 limit by 2.7 um2. A first version with
9-bit epochs came to 30,158 cells and would have exceeded the limit.

CI on a clean clone with an empty home passed all 13 steps on commits
011032e and 0f0890f. Each function run of the top caught 28 of 30 mutants and 19 of 20 in
control logic. The survivors are two mutants of `queue_refill.sv` line 139,
which no test reaches yet, and the reset value of the tRRD counter
(`doc/design_review.rst`). The bench runs took 42 s together on a loaded
machine, over the 40 s that sign-off asks for.

Not yet closed: the corrected RTL has no layout of record. The partition's
detailed routing stalled at about 100 violations in runs r33 and r34, every
one in a 4 x 4 um spot where the clock gate copies of the bank heads met
(`runs/r33_r34_route_stall.rst`). Commit 3992a77 cuts those gates in four
in place of two. Run r35, `make signoff NUM_CORES=12 RECORD=1` of 3992a77 in
r33's build folder (synthesis, floorplan and placement are the same), is the
layout run for it. Its detailed routing reached zero violations in the
eighth iteration (r34 stood at 102), and it was stopped in the partition's
final stage, so it has no sign-off figures yet (`runs/r35_partial.rst`).
The partition's utilization is likely to read above the 64% edge of `make
measure`'s window, because the die cannot grow past the specification's
limit. The last partition figures are r32's (RTL
of 50133a1, `runs/r32_partial.rst`), which no longer describe the design.
Also open: the partition mutant of r32 (`config_regs.sv` line 33); the flat
run's `scan_enable` figures so far are an estimate on placement-stage
netlists with ideal clocks (setup +1,501.6 ps at SS, hold +24.0 ps at FF);
the RTL's assertions, among them the epoch window of `sequence_hold`, are
not enabled in sign-off's bench build, and a Verilator build of the bench
with them did not finish compiling in 40 minutes; and the comment of
`age_matrix.sv` says that epochs compare modulo 512, where they compare
modulo 32 (it is left for the next RTL change, because any change to the
partition's RTL files starts its layout again from synthesis).

## Release 1.1 (clock gating, in progress)

Every register group that loads under a shared enable now sits behind an
`ICGx1` gate through the `clock_gate` wrapper: 132 gates in the partition and
282 at the top, the 16 SRAM port gates included (specification, section
"Clock gating", which also lists what stays on the free clock and why). The
testbench is the released one, locked, and passes unchanged on the gated
RTL and at gate level. The baseline is run r21, release 1.0 built again from
its tag with identical netlists (`runs/r21_release_1_0_baseline.rst`).

Release 1.1 is not yet released and not tagged. The latest clean-checkout
run is r31, `make signoff NUM_CORES=15 RECORD=1` on a fresh clone of commit
ca46d6b in an empty build folder, then `make divider-phase`
(`runs/r31_make_signoff.rst`). Its partition is signed off (SIGNOFF PASS,
27 checks), its top is OPEN on nothing but the two command-port 'tool:'
rows, as in 1.0, and flat timing, scan flush, the four-state check and the
divider-phase check pass. Two of the project's own checks fail: the clock
report finds the block's leaves spread over 110.5 ps at SS (at most 100;
each partition 60.4 ps, at most 80), and `make measure` reads the
partition's utilization at 64.4% (62 +/- 2). The 1.1 column below is r31;
r28 was the run before it (`runs/r28_make_signoff.rst`), and the tree-stage
trials that led from r28 to r31 are run records r29 and r30. These figures
come from commit ca46d6b; later commits change only records and documents.

| Figure | 1.0 (r21) | 1.1 (r31) |
|---|---|---|
| Partition flops behind a gate | 2,712 of 3,861 (70.2%) | 3,551 of 3,863 (91.9%), 189 gates (132 and 57 copies) |
| Top flops behind a gate | 0 of 3,787 | 3,377 of 3,745 (90.2%), 282 gates |
| Partition power, workload (target <= 3.14 mW) | 3.485 mW | 2.410 mW, 30.9% less |
| Partition clock, sequential, combinational, leakage power | 1.424, 1.392, 0.670, 0.064 mW | 1.042, 0.733, 0.635, 0.052 mW |
| Top's own power, workload (target <= 5.2 mW) | 8.075 mW (57.237 less 49.162 of macros) | 4.554 mW (45.111 less 40.557), 43.6% less |
| Top's own power by kind | flops 3.82, clock tree 3.11, other logic 1.09 mW (by unit, r21) | clock 2.609, sequential 0.935, combinational 1.010 mW (sign-off's classes; their sum is the top's own power) |
| Block power | 57.24 mW, 47.96 mW with the SRAMs at 1.5 mW | 45.11 mW, 35.83 mW with the SRAMs at 1.5 mW (estimates: typical-only SRAM view) |
| Partition setup at SS, func / shift | +56.6 / +4,430.3 ps, TNS 0 | +35.8 / +4,483.8 ps, TNS 0 |
| Partition hold func SS, TT, FF | +17.5, --, +5.7 ps | +23.5, +11.0, +3.9 ps |
| Partition hold shift SS, TT, FF | +16.2, --, +5.1 ps | +23.5, +11.1, +4.1 ps |
| Top setup at SS, func / shift | +146.1 / +1,191.0 ps | +165.2 / +1,191.1 ps, TNS 0 |
| Top hold SS, TT, FF (both modes) | +39.6, --, +11.3 ps | +37.4, +22.4, +11.4 ps |
| Flat setup at SS, func / shift | +106.1 / +1,191.0 ps | +42.0 / +1,191.1 ps |
| Flat hold at FF, func / shift | +7.2 / +7.2 ps | +6.8 / +6.8 ps |
| Insertion at SS, clk_core / divided | 482.1-562.6 / up to 503.7 ps | 422.5-533.0 / up to 508.0 ps |
| Skew at SS, partition / block | 75.3 / 80.5 ps | 60.4 / 110.5 ps (block fails; FF 38.1 / 80.8) |
| Clock-pin slew at TT, partition / top | 44.0 / 20.8 ps | 32.3 / 32.9 ps |
| Partition port skew at SS | 20.1 ps of the mean | 29.1 ps |
| IR drop | partition 0.45% VDD, 0.30% VSS; top 0.29%, 0.39% | partition 0.20%, 0.19%; top 0.30%, 1.84% |
| Utilization, SLVT share | 62.2%; 15.3 / 6.9 / 14.3% | 64.4% (fails); partition 10.4%, top 5.8%, block 9.9% |
| Cells, die | partition 24,426 synthesized, 6,053.1 um2; top 23,056 synthesized | partition 24,476 synthesized, 25,629 placed, 6,053.1 um2; top 21,753 synthesized, 25,361 placed, 60,782.9 um2 |
| Mutants | partition 29 of 30, 19 of 20; top 30 of 30, 19 of 20 | partition 28 of 30, 20 of 20; top 30 of 30, 19 of 20 |
| Coverage, lines and branches | 100%, 100% and 100%, 98.7% | 100%, 99.5% and 100%, 98.3% |
| Throughput, workload | 2.0 | 2.0 |

Closed in 1.1: the gated RTL of both levels with its list of ungated groups
and the gate's break-even size; the baseline (r21); the partition's sign-off
(SIGNOFF PASS in r31) with its power (2.410 mW against 3.14), its leaf
spread (60.4 ps, by the clock gate copies of the tree stage, run r30) and
the divided-clock D pads (shift hold +4.1 ps at FF); the top's sign-off
OPEN on the two 'tool:' rows alone, with its own power (4.554 mW against
5.2, by the tree's three buffer sizes, run r29) and IR (1.84% VSS); both
levels routed with DRC and LVS clean; flat timing in both modes at SS and
FF; insertion delay at both levels; scan flush of every chain at both
levels; the four-state check; `make divider-phase` on RTL and the final
netlists of r31; the top's final balance step, which found nothing to do
in r31 (latest partition leaf 16.0 ps ahead of the latest top flop);
`scripts/gate_share.py`, `scripts/unit_power.py`,
`scripts/clock_leaf_groups.tcl` and `clock_leaf_tree.py`; layout pictures
of 1,000 pixels and more with the gates and their flops marked
(`runs/*_r31.png`, `make pictures`); the SRAM power sentence of the
specification; the design review's rows for the gating hazards (G1 to G7)
and the surviving mutants of the 1.1 RTL.

Open in 1.1:

- Block skew 110.5 ps at SS (at most 100; r28 103.8 ps). The earliest
  leaves are the eight SRAMs' read clock pins (about 425 to 431 ps), which
  the tree stage leads 20 ps ahead of the earliest lane flop; that flop is
  one of 8 behind a small collapsed gate at 454 ps. Without the SRAM pins
  the block spans about 79 ps (`runs/r31_make_signoff.rst`). Attempts so far:
  r28 (BUFx12 tree), r31 (three buffer sizes, partition gate copies).
- Partition utilization 64.4% against 62 +/- 2 (r28 63.5%): the 57 gate
  copies, the hold buffers the tree stage adds beside them and the hold
  round's 474 buffers (r28: 262).
- Margins thinner than 1.0's: partition hold at FF +3.9 ps func (1.0 +5.7)
  and +4.1 ps shift (1.0 +5.1), both at the scan input `scan_in[3]` into
  chain 3's first flop, whose input delay sits at the mean clock arrival;
  flat hold at FF +6.8 ps (1.0 +7.2); partition setup +35.8 ps at a gate
  copy's enable (1.0 +56.6), and flat setup +42.0 ps (1.0 +106.1).
- No tag v1.1 and no `make handoff` of 1.1, since the release needs the
  two checks above.
- The hold round's session reads setup at a gate enable 20.3 ps short where
  sign-off reads it met (r25); the round repairs hold only, and the cause of
  the difference has not been found.
- The surviving mutants of the 1.1 RTL are named in `doc/design_review.rst`;
  new tests for them wait until the testbench is opened again.

Release 1.0 stays buildable from its own commit: `git checkout v1.0` and
`make signoff NUM_CORES=15` in an empty build folder. Run r21 did exactly
that on this machine and reproduced r20's netlists bit for bit.

## Targets and results (release 1.0)

Run records are in `runs/` (`runs/r20_make_signoff.rst`, and
`runs/r18_make_signoff.rst`, `runs/r19_top_clock_balance.rst` for the runs
that first gave these figures). All figures are on extracted
parasitics. The SRAM has a typical view only, so paths through it and the
power and IR figures of the top are estimates. The IR split between the
levels and the top's planned cells are the specification's own plan
(sections "Power" and "Size of the top").

| Target | Limit | Partition (r20; r18) | Top and block (r20; r19) |
|---|---|---|---|
| clk_core | 800 MHz | met at SS, func and shift | met at SS, func and shift |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +56.6 ps (func), +4,430.3 ps (shift), TNS 0 | top +146.1 ps (func), +1,191.0 ps (shift), TNS 0; flat +106.1 ps (func), +1,191.0 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +5.7 ps at FF, +17.5 ps at SS (func); +5.1 and +16.2 ps (shift) | top +11.3 ps at FF, +39.6 ps at SS (func), +11.3 and +39.6 ps (shift); flat +7.2 ps at FF (func), +7.2 ps (shift), +26.6 and +23.3 ps at SS |
| Command ports | 1.0 ns column, 2.0 ns row | timed in the partition's run | flat: column setup +1,285.6 ps, hold +48.3 ps at FF; row setup +2,825.4 ps, hold +48.1 ps at FF |
| Insertion delay | 600 ps core, 715 ps divided | port registers' mean 303.3 ps (clk_core), 282.6 (clk_col), 279.8 (clk_row) at SS | block clk_core 482.1 to 562.6 ps at SS, 275.4 to 349.5 ps at FF; divided up to 503.7 ps at SS (`make clock-report`) |
| Skew | 80 ps partition, 100 ps block | port registers within 20.1 ps of their mean at SS | 75.3 ps in each partition and 80.5 ps across the block at SS, 58.6 and 74.1 ps at FF; clk_core to divided at the command registers -25.0 to -9.4 ps at SS (`make clock-report`) |
| Clock-pin slew | 60 ps at TT | 44.0 ps, 0 of 3,861 pins over | 20.8 ps |
| Slew, capacitance | Liberty's | worst 0.300 ns at SS (limit 0.32), 20.2 fF at FF (limit 23.0) | worst 0.294 ns at SS, 13.6 fF at FF |
| Utilization | 62% in partitions | 62.2% (cells and taps over the core, `make measure`) | no target at the top |
| Die area | 6,652 um2 partition, 68,000 um2 block | 44.928 x 134.73 um, 6,053.1 um2 | 191.43 x 318.60 um, 60,989.6 um2 |
| Channels between partitions | <= 10 um | | 2.112 um (`make measure`) |
| SLVT share | <= 25% of cells | 15.3% (`make measure`) | top 6.9%, block 14.3% (`make measure`) |
| Layers | M1-M6 partition, M1-M7 top | M6 | M7 |
| Static IR drop | 1% partition, 2% top | 0.45% (VDD), 0.30% (VSS) | 0.29% (VDD), 0.39% (VSS), estimate |
| DRC and LVS | clean | 0 and clean | 0 and clean, the partitions traced to their pins |
| Power (workload) | reported | 3.49 mW a partition | 57.2 mW for the block, estimate |
| Throughput | 2 requests per core cycle | | 2.0 (workload), 2.0 (one open row a channel) |
| Random traffic (reported) | | | 1.19 requests per cycle |
| Divider phase, 16 divided clocks | no lost or extra edge | | passes on RTL and on the final netlists of both levels (1,411 cycles, 16,896 edges, 0 mismatches); cell models carry no delay, so the clock report stands in for skew |
| Gate-level simulation | every run, 4 starts | 22 of 22 pass | 22 of 22 pass, `test=shift` included |
| Scan shift | every chain | 4 chains of 966, 966, 966, 963 flops pass | all 34 chains of the block pass (34,675 flops, top chains 1,894 and 1,893) |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 98.7% |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Planned cells | 25,000 partition, 23,500 top | 24,426 synthesized, 24,614 placed | 23,056 synthesized, 25,372 placed |
| Release bars (`--release`) | nothing open | SIGNOFF PASS, 28 passed | SIGNOFF FAIL, 29 passed, failed: constrained (the two 'tool:' rows) |

Sign-off's DRC deck ran its 258 rules on 36 of the partition's 70 windows
and 128 of the top's 640 (its default draw). Its LVS traces metal and vias
to the cells' pins without device extraction, because the kit has no LVS
deck. The kit has no antenna rules, so the antenna check does not apply.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models and the
Python reference model (`model/`), the RTL of both levels at 24 banks, frozen
at commit 27d7854 with two changes since, each with its reason in
`runs/runs.rst`; the self-checking testbench with its twelve runs, coverage
in CI and its mutant score; the four-state reset check; the divider-phase
check on RTL and on the final netlists (`make divider-phase`); constraints
for the functional and scan-shift modes; both levels from synthesis to GDS;
the partition's sign-off (SIGNOFF PASS, and PASS under the release bars);
the top's sign-off with nothing open but the two 'tool:' rows; flat timing,
the clock report, `make measure`, scan flush and the four-state check on
the release's layout; the hand-off views (`make handoff`, listed in
`doc/integration.rst`). The divider-phase, four-state and floorplan checks
each have a run on a bad input that must fail.

Open:

- The top's sign-off is not PASS. The partition views carry no arcs to the
  command ports and forwarded clocks, which leave registers on clocks
  generated inside the partition. Those ports stand as the two 'tool:'
  rows of `signoff/pending` (400 ports in func mode, 416 in shift mode with
  `signoff` 1.6d), flat timing stands in for them, and `signoff run
  --release` on the top fails on that check alone.
- In release 1.0 the clock-tree stage of the top (`flow/top/cts_post.tcl`)
  sets the partitions' H-tree on placement estimates and compares the view's
  latency without the late derate; the final stage's balance step corrects
  it on the routed wires (r19: five H-tree buffers turned to SLVT, block
  skew 103.1 to 80.5 ps at SS). The 1.1 flow applies the derate and the
  estimate bias in the tree stage, which has not yet reached a routed top.
- Thin margins: 75.3 ps of skew in each partition at SS against 80; hold at FF +5.1 ps in the partition's shift run, +7.2 ps flat and +11.3 ps in the top's run.

## Using it

The project needs the machine's tools: `signoff` (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and Debian's `rumur` for
`make model`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, the divider-phase check on RTL with one run that
must fail, the four-state reset check (`make xcheck`, which first runs it
with the dividers left unaligned and requires that run to fail), `signoff run --only lock,design,bench,mutants,coverage` on the top
and `--only lock,design,bench,coverage` on the partition (both in the
background), the partition flow through placement with its floorplan check,
the partition's views from placement, the top's synthesis, `signoff run
--early` at both levels, and `make top-endpoints-cases top-endpoints`, which
fails unless the top's unconstrained endpoints in the early report are
exactly the command ports (and forwarded clocks in shift mode) of the RTL.
It prints `CI: N passed, N failed` and fails on any failure.

`make signoff` builds both levels from a clean checkout to GDS, writes the
partition's views from its routed database one corner a session, runs
`signoff run` on both levels, and then the project's own checks: the top
endpoint check on the final report, `make flat-timing` (which in shift mode
also times `scan_enable` to every SE pin) and `make clock-report` (the whole
block in `sta` from both levels' netlists and SPEF, both modes, SS and FF), `make measure`
(utilization, SLVT share, channel widths), `make scan-flush` (every chain in
Icarus) and `scripts/xcheck.sh` (four-state reset check). It takes hours and
runs outside CI. After it, `make divider-phase` runs the divider check on
RTL and on the final netlists. `make handoff` then gathers GDS, LEF, Liberty, netlists,
SPEF and SDC of both levels under `build/handoff/` (listed in
`doc/integration.rst`).

Stage targets: `make synth-channel floorplan-channel place-channel
cts-channel grt-channel route-channel final-channel abstract-channel
check-floorplan-channel` (`final-channel CHANNEL_ECO=clock` adds the
clock-leaf ECO round of `flow/channel/eco_clock.tcl`, which has not yet
routed clean, and `CHANNEL_ECO=1` the older full ECO round of
`flow/common/eco.tcl`. Neither is used by the current layout, and both stay
in the tree outside the default flow and CI. They last ran at commits
d58f7e3 (run r16) and 8846061 (run r09)),
`make synth-top floorplan-top place-top cts-top grt-top route-top final-top`
(`final-top` ends with the slew ECO of `flow/top/eco_vt.tcl` and the
partition clock balance of `flow/top/eco_clock_balance.tcl`, both cell swaps
on the routed top that keep every wire),
`make gate-share` (flops behind a clock gate per unit, on the final
netlists), `make unit-power` (power of each unit's flops, gates and clock
tree from the sign-off runs' instance tables), `make pictures` (layout
pictures of both levels, plain and with the gates marked), and `make model`
(outside CI). The partition defaults to 10 threads and the
top to 12 (`NUM_CORES`, `TOP_CORES`). Keep the count fixed between runs that
are compared, because the detailed router's result depends on it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `mce_pkg.sv`, `lib/` wrappers, `channel/`, `top/`, `models/` (SRAM simulation model) |
| `tb/` | the top-level testbench, the divider-phase testbench and the four-state check |
| `model/` | Murphi models and the Python reference model |
| `doc/` | specification, interface, design review table, integration notes |
| `flow/` | ORFS configurations, SDC per mode, Tcl hooks and floorplan generators, flat SDCs |
| `designs/`, `signoff/` | sign-off configurations of both levels |
| `scripts/` | CI, sign-off driver, flat timing and clock report, layout figures, scan flush, divider phase, unit counts, four-state check, floorplan check |
| `runs/` | table of runs, run records, layout pictures, divider-phase record |
| `tests/cases/` | directed cases and bad inputs for the project's own checks |
