# Brocket-MCE

Brocket-MCE is the eight-channel DRAM command engine that sits under one
bonded DRAM region of the inference accelerator. It takes requests from two
64-bit valid/ready streams, sorts them by channel and bank into eight queue
SRAMs (fakeregfile_128x64), and issues row and column commands to the DRAM die
on a divide-by-4 (clk_row) and a divide-by-2 (clk_col) clock made in each
channel partition from the 800 MHz clk_core. The kit is ASAP7. The block is
built in two levels: the channel partition `mce_channel`, hardened once and
placed eight times, and the top `mce_top`.

<img src="runs/mce_channel_route_r36.png" width="120" alt="mce_channel routed in run r36: 47.088 x 141.21 um, cells by kind">

## Status

The current release is **release 1.0** (tag `v1.0`, commit a0125c3). Its
figures and targets are in the README at that tag and in
`runs/r20_make_signoff.rst`. The main branch carries release 1.1, which
gates the clocks of both levels, and the corrections of five faults found
after run r31. Release 1.1 is not released and not tagged.

**Main is not signed off.** Its last finished sign-off of the partition is
run r36, `make signoff NUM_CORES=12 RECORD=1` on a clean clone of commit
f30f40c (`runs/r36_make_signoff.rst`): the partition `mce_channel` is laid
out and signed off (GDS, SIGNOFF PASS with 27 checks passed, scan flush of
its four chains). The top `mce_top` of r36 stopped in detailed routing at
24 violations, 16 of them command-port pins at the die's edges placed 12 nm
beside or under VDD straps on M5. The command ports are now placed after
the power grid, each clear of the M5 straps by the technology's spacing
(`flow/top/pin_place.tcl`, checked by `scripts/check_port_tracks.py` in the
floorplan stage and in CI). The layout run of that placement, r37 (`make
signoff NUM_CORES=12 RECORD=1`, started on a clean clone of commit
ebd7970 and moved to 146654e, which changes no input of the partition's
stages, before the top's; `runs/r37_make_signoff.rst`), has routed the partition in detail and was
stopped before the partition's hold round; it resumes from that stage with
the same command in the same build folder. A trial of the top with the
new placement, on views of r37's partition written from its tree stage
(run r38, `runs/r38_top_trial.rst`, estimates), moved 36 of the 416
command ports, reached global route with no overflow, setup +177.8 ps at
SS and hold +14.6 ps at FF, and was stopped after two passes of detailed
routing (11,765 and 2,849 violations; r36: 11,886 and 3,004). So the top has no GDS, views or
sign-off of the corrected RTL, and the block-level checks (flat timing with
its `scan_enable` check, clock report, the top's utilization and channels,
scan flush, four-state check of the layout, divider phase on the final
netlists) have not run on it. The last finished top layout is r31 of
commit ca46d6b (`runs/r31_make_signoff.rst`), which has none of the
corrections below.

Release 1.1 gates every register group that loads under a shared enable
through `ICGx1` gates (specification, "Clock gating"): in the partition of
r36, 3,810 of 4,163 flops (91.5%) sit behind 229 gates, 132 and 97 copies
of 51 gates whose registers spread over more than 60 um. CI passed all 14
steps on a clean clone of commit 146654e with an empty home.

## Corrections since run r31

Each fault is mended in the RTL of commit f30f40c (the partition's RTL is
that of c576763, the top's that of 028636f; f30f40c changes only a comment
of `age_matrix.sv`) or in the flat constraints. Each test fails on the RTL
before its mend and passes on f30f40c (`runs/bench_before_mends.rst`: the
testbench of f30f40c on the RTL of da05116, which is r31's, and of cf4abad,
which holds only the first mends; and CI's function run of f30f40c, bench
16 of 16). The design review gives each as rows C1 to C5
(`doc/design_review.rst`).

| Fault | Mend | Test: fails before, passes on f30f40c | Layout |
|---|---|---|---|
| 1. A stream stopped behind a request, of either stream, that waited for a full channel; with act_budget 0 the block hung (serious) | `rtl/top/stream_port.sv`, `rtl/top/address_mapper.sv`: either waiting request of a stream is taken when its channel has room and no older request to that channel, of either stream, is left behind (specification, "Request path at the top") | `held_stream`, `refresh_staging`, `crossed_streams` in run `directed` (all three fail on da05116, `crossed_streams` on cf4abad) | partition: r36, signed off; top: not finished |
| 2. A row miss starved by act_budget 0 stopped its channel for good, and the packet that restores the budget could not be taken (serious) | `rtl/channel/sequence_hold.sv`, `age_matrix.sv`, `queue_refill.sv`, `rtl/top/mapper_lane.sv`: a hold that reaches `HOLD_LIMIT` (1024 cycles) closes the channel's arrival epoch, each SRAM entry carries its 5-bit epoch, and requests compare by epoch before stamp (specification, "Stamp sizing"; interface, "Queue entries") | `starved_miss` in run `stamp`, `closed_epochs` in run `budget` (fail on da05116) | partition: r36, signed off; top: not finished |
| 3. Requests queued behind a head that trailed lost their first-come first-served place to younger heads | the arrival epochs of item 2 | `trailing_order` and `behind_closed` in run `stamp`, and run `behind` (fail on cf4abad; `behind_closed` also on da05116) | partition: r36, signed off; top: not finished |
| 4. An ACT denied and cancelled for a refresh stayed in its bank's timers, and its decision edge was spent | `rtl/channel/bank_fsm.sv`, `channel_timer.sv`, `issue_select.sv`, `act_request.sv`: a cancelled ACT leaves no timings, and the edge that cancels it chooses the PREA or REF that is due | `refresh_after_denial`, `refresh_after_act` in run `budget` (fail on da05116) | partition: r36, signed off; top: not finished |
| 5. `scan_enable` reached the scan flops' SE pins with no bound in any run | `flow/flat/mce_block.shift.sdc` leaves the SE pins free, and `make flat-timing` times `scan_enable` to every SE pin for setup and hold and fails on a pin without a path | the check fails on the old constraints (34,649 pins without a path, on placement-stage netlists) | not run on a routed layout: the top of r36 did not finish. Only estimates on placement-stage netlists with ideal clocks: setup +1,501.6 ps at SS, hold +24.0 ps at FF |

CI also checks that the top's unconstrained endpoints are exactly the
command ports (and forwarded clocks in shift mode) of the RTL
(`scripts/top_endpoints.py`; `tests/cases/top_endpoints/bad_extra` and
`bad_missing` must fail), and `make signoff` runs the same check on the
final report.

With act_budget 0 a channel can still fill (seven places a bank, four
staging places, or 15 closed epochs live, which no test reaches), and a
sender must then restore the budget on a stream that the full channel does
not stop (interface, "Activate loop and budget"). The Murphi models cover
both mends (`model/README.rst`: the pipeline model with the stamp mirror,
hold limit, freeze and 2-bit epochs, and `mce_take.m` for the take rule;
five runs pass and each of 44 broken variants fails on the property it
names). The arrival epochs cost area: the partition synthesizes to 26,938
cells and its outline is 6,649.3 um2, 2.7 um2 under the 6,652 um2 limit.

## Targets and results of main (run r36)

The partition's figures come from its sign-off in run r36: the same
`signoff run` on the run's build folder with the configuration of commit
ac220d9, which only takes five stale names out of an allowance (the
script's first run ended FAIL on them alone). All are on extracted
parasitics. The top and block have no figures of the corrected RTL; the
top's only ones are the flow's global-route estimates of r36. Release 1.0's
column is run r20 (README at tag `v1.0`).

| Target | Limit | Partition (r36) | 1.0 partition (r20) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | SIGNOFF PASS |
| Setup at SS, 5% OCV, 30 ps uncertainty, 800 MHz | slack >= 0 | +80.4 ps (func), +4,456.2 ps (shift), TNS 0 | +56.6 ps, +4,430.3 ps |
| Hold at SS, TT, FF, 10 ps uncertainty | slack >= 0 | +22.2, +11.9, +5.6 ps (func); +22.6, +11.9, +5.6 ps (shift) | +17.5, --, +5.7 ps; +16.2, --, +5.1 ps |
| Insertion delay | 600 ps core, 715 ps divided | clk_core port registers' mean 331.7 ps at SS | 303.3 ps |
| Port skew | 62.5 ps of the mean (sign-off's bar) | 23.0 ps clk_core, under 1 ps clk_col and clk_row | 20.1 ps |
| Clock-pin slew | 60 ps at TT | 45.6 ps, 0 of 4,163 pins over | 44.0 ps |
| Slew, capacitance | Liberty's | worst 0.3035 ns at SS (limit 0.32), 20.04 fF (limit 23.04), 0 pins over | 0.300 ns, 20.2 fF |
| Utilization | 62 +/- 2% | **64.3%, over the window** (`make measure`'s script) | 62.2% |
| Die area | 6,652 um2 | 47.088 x 141.21 um, 6,649.3 um2 | 6,053.1 um2 |
| SLVT share | <= 25% of cells | 11.7% | 15.3% |
| Layers | M1-M6 | M6 | M6 |
| Static IR drop | 1% | 0.15% VDD, 0.14% VSS | 0.45%, 0.30% |
| DRC and LVS | clean | 0 (258 rules, 36 of 75 windows) and clean | clean |
| Power, workload | <= 3.14 mW (release 1.1) | 2.663 mW (clock 1.241, sequential 0.788, combinational 0.635, leakage 0.061) | 3.485 mW |
| Gate-level simulation | every run, 4 starts | 22 of 22 | 22 of 22 |
| Scan shift | every chain | 4 chains of 1,041, 1,041, 1,041 and 1,040 flops | 966, 966, 966, 963 |
| Coverage | 90% of lines and branches | 100% and 99.5% | 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| Planned cells | 25,000 | **26,938 synthesized, 7.8% over the plan** (sign-off's size check: 24,412 without buffers and ties, at most 75,000) | 24,426 |
| Throughput (bench at the top) | 2 requests per core cycle | 2.0 (workload), 2.0 (one open row a channel); random traffic 1.22 | 2.0 |

Top of r36 at global route (flow reports, global-route parasitics,
estimates): no overflow, setup +177.7 ps at SS, hold +15.0 ps at FF, die
200.124 x 329.94 um (66,029.0 um2, at most 68,000), 27,728 cells without
taps and fill.

Misses, each a row of `signoff/pending` with its figure: the partition's
utilization (64.3%, window 62 +/- 2) and its synthesized cell count (26,938
against 25,000 planned); release 1.1's block skew miss of r31 (110.5 ps at
SS against 100), which has no newer figure; and the `scan_enable` bound,
which has no figure on a routed layout.

## What is closed and what is open

Closed on main: the specification and interface (`doc/`), the Murphi
models and the Python reference model (`model/`); the RTL of both levels
with release 1.1's clock gates and the five corrections above, each with a
test that fails before its mend; the self-checking testbench (twelve runs
at the top), with a case for each of three one-line faults, which fail
only the run that holds their case (`runs/bench_faults.rst`), coverage
and its mutant score in CI; the four-state reset
check (CI); the divider-phase check on RTL (CI); constraints for the
functional and scan-shift modes, with the flat shift-mode constraints
leaving every SE pin free for `make flat-timing`; the partition from RTL
to GDS in a clean run (r36), its sign-off (SIGNOFF PASS, 27 passed), its
scan flush (four chains) and its SLVT share; the placement of the top's
command ports clear of the power straps, with its check in CI. The
divider-phase, four-state, top-endpoint, floorplan and port-track checks
each have a run on a bad input that must fail.

Open:

- The top of the corrected RTL: r36 stopped in detailed routing at 24
  violations, 16 of them command-port pins beside VDD straps on M5; the
  ports are now placed clear of the straps, and the layout run r37 with
  that placement stands after the partition's detailed routing. The top's
  GDS, views and sign-off, `make flat-timing` (with the `scan_enable` bound
  to every SE pin, so far only an estimate on placement-stage netlists:
  setup +1,501.6 ps at SS, hold +24.0 ps at FF), `make clock-report`, the
  block's `make measure` figures, the block's scan flush and `make
  divider-phase` on final netlists all wait for it.
- Block skew: 110.5 ps at SS in r31 (at most 100); no newer figure.
- The top's sign-off is not PASS while the partition views carry no arcs to
  the command ports and forwarded clocks, which leave registers on clocks
  generated inside the partition. Those ports stand as the two 'tool:'
  rows of `signoff/pending` (400 ports in func mode, 416 in shift mode with
  `signoff` 1.6d), and flat timing stands in for them.
- Partition utilization 64.3% against 62 +/- 2 (`make measure`, r36). The
  outline cannot grow: it is 2.7 um2 under the 6,652 um2 limit. The growth
  is the gates and their 97 copies, 156 leaf buffers and 1,190 hold buffers
  (496 at the tree, 114 at global route, 580 in the hold round).
- The partition synthesizes to 26,938 cells, 7.8% over the 25,000 planned
  (the epochs); sign-off's size check counts 24,412 without buffers and ties
  and passes.
- Surviving mutants (`doc/design_review.rst`): in the partition's sign-off
  of r36, `act_request.sv` line 98, `issue_select.sv` line 96,
  `bank_head.sv` line 133 and `sequence_hold.sv` line 70 (26 of 30
  caught); in CI's function run of the top on commit 8030fcb, two of
  `queue_refill.sv` line 139, the reset value in `channel_timer.sv` line
  122 and `act_request.sv` line 98 (28 of 30, 18 of 20). None has a new
  test yet.
- The bench's twelve runs take over the 40 s that sign-off notes as its
  mark for gate-level and mutant runs: 56 s for the 171 us that the
  testbench of da46d50 simulates (`runs/bench_faults.rst`); the testbench
  before its three new cases simulates 170 us and took 44 s on the same
  machine, whose speed varied by up to 60% between runs.
- The RTL's assertions, among them the epoch window of `sequence_hold`, are
  not enabled in sign-off's bench build; a Verilator build of the bench with
  them did not finish compiling in 40 minutes.
- The Murphi models never combine a refresh with the hold limit, their
  progress check says little after the first freeze, and `mce_take.m`
  leaves out the port pipeline (`model/README.rst`).
- No tag v1.1 and no `make handoff` of main.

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
the partition's views from placement, the top's synthesis, the top's
floorplan with `make check-port-tracks-cases` (the command ports' M5 tracks
clear of the power straps, and a copy with one port moved beside a strap,
which must fail), `signoff run --early` at both levels, and `make top-endpoints-cases top-endpoints`, which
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
