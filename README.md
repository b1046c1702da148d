# Brocket-MCE

Brocket-MCE is the eight-channel DRAM command engine that sits under one
bonded DRAM region of the inference accelerator. It takes requests from two
64-bit valid/ready streams, sorts them by channel and bank into eight queue
SRAMs (fakeregfile_128x64), and issues row and column commands to the DRAM die
on a divide-by-4 (clk_row) and a divide-by-2 (clk_col) clock made in each
channel partition from the 800 MHz clk_core. The kit is ASAP7. The block is
built in two levels: the channel partition `mce_channel`, hardened once and
placed eight times, and the top `mce_top`.

<img src="runs/mce_top_route.png" width="160" alt="mce_top routed: eight partitions (grey) above and below the spine, queue SRAMs along the spine, top logic in the band between them">

The block is **not signed off**, and release 1.0 is not tagged. The
partition is: run r17 rebuilt it from the clock tree with wide clock leaves
split (commit 77ebcfa), and `signoff run` ends SIGNOFF PASS at
`mce_channel` (44.928 x 134.73 um, 62.2% used), with the register clock
pins at 44.0 ps at TT against 60 where run r15 read 108.2. The top has not
yet been rebuilt on r17's partition views. Its last build (r15, one `make
signoff` from a clean checkout of commit aba8073) was made with r15's
partition, on which it failed only the levels check, besides the two
command-port 'tool:' rows. One `make signoff` from a clean checkout of the
current flow is the step that remains before release.

## Targets and results

Run records are in `runs/`. The partition column comes from run r17
(`signoff run --record` on the partition built with the flow of commit
77ebcfa from r15's placement, after commit fd78a80), the top and block
column from run r15 (`make signoff NUM_CORES=15 RECORD=1` on a clean
checkout of commit aba8073): `signoff run --record` on the top and, where
marked, the project's own checks that `make signoff` runs after it, on r15's
partitions, and `make divider-phase` on r15's netlists. All figures are on
extracted parasitics. The SRAM has a typical view only, so paths through it
and the power and IR figures of the top are estimates. The IR split between
the levels and the top's planned cells are the specification's own plan
(sections "Power" and "Size of the top").

| Target | Limit | Partition (r17) | Top and block (r15) |
|---|---|---|---|
| clk_core | 800 MHz | met at SS, func and shift | met at SS, func and shift |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +56.6 ps (func), +4,430.3 ps (shift), TNS 0 | top +122.7 ps (func), +1,189.2 ps (shift), TNS 0; flat +105.1 ps (func), +1,189.2 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +5.7 ps at FF, +17.5 ps at SS (func); +5.1 and +16.2 ps (shift) | top +10.3 ps at FF, +38.0 ps at SS (func), +10.3 and +37.7 ps (shift); flat +7.5 ps at FF in both modes, +27.7 ps (func) and +23.4 ps (shift) at SS |
| Command ports | 1.0 ns column, 2.0 ns row | timed in the partition's run | flat: column setup +1,287.1 ps, hold +48.2 ps at FF; row setup +2,824.5 ps, hold +48.4 ps at FF |
| Insertion delay | 600 ps core, 715 ps divided | port registers' mean 303.3 ps (clk_core), 282.6 (clk_col), 279.8 (clk_row) at SS | block clk_core 459.9 to 549.2 ps at SS, 259.7 to 329.1 ps at FF; divided up to 500.4 ps at SS (`make clock-report`) |
| Skew | 80 ps partition, 100 ps block | port registers within 20.1 ps of their mean at SS | 60.0 ps in each partition and 89.3 ps across the block at SS, 40.3 and 69.4 ps at FF; clk_core to divided at the command registers -23.8 to +0.3 ps at SS (`make clock-report`) |
| Clock-pin slew | 60 ps at TT | 44.0 ps, 0 of 3,861 pins over (r15: 108.2 ps, 11 over) | 25.1 ps |
| Slew, capacitance | Liberty's | worst 0.300 ns at SS (limit 0.32), 20.2 fF at FF (limit 23.0) | worst 0.308 ns at SS, 14.5 fF at FF |
| Utilization | 62% in partitions | 62.2% (cells and taps over the core, `make measure`) | 39.8% of the core outside macros (keep-outs and channels included) |
| Die area | 6,652 um2 partition, 68,000 um2 block | 44.928 x 134.73 um, 6,053.1 um2 | 191.43 x 318.60 um, 60,989.6 um2 |
| Channels between partitions | <= 10 um | | 2.112 um (`make measure`) |
| SLVT share | <= 25% of cells | 15.3% (`make measure`) | top 6.9%, block 14.5% (`make measure`) |
| Layers | M1-M6 partition, M1-M7 top | M6 | M7 |
| Static IR drop | 1% partition, 2% top | 0.45% (VDD), 0.30% (VSS) | 0.35% (VDD), 0.40% (VSS), estimate |
| DRC and LVS | clean | 0 and clean | 0 and clean, the partitions traced to their pins |
| Power (workload) | reported | 3.49 mW a partition | 57.0 mW for the block, estimate |
| Throughput | 2 requests per core cycle | | 2.0 (workload), 2.0 (one open row a channel) |
| Random traffic (reported) | | | 1.19 requests per cycle |
| Divider phase, 16 divided clocks | no lost or extra edge | | passes on RTL and on the final netlists of both levels (1,411 cycles, 16,896 edges, 0 mismatches); cell models carry no delay, so the clock report stands in for skew |
| Gate-level simulation | every run, 4 starts | 22 of 22 pass | 22 of 22 pass, `test=shift` included |
| Scan shift | every chain | 4 chains of 966, 966, 966, 963 flops pass | all 34 chains of the block pass (34,675 flops, top chains 1,894 and 1,893) |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 98.7% |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Planned cells | 25,000 partition, 23,500 top | 24,426 synthesized, 24,614 placed | 23,056 synthesized, 25,125 placed |

Sign-off's DRC deck ran its 258 rules on 36 of the partition's 70 windows
and 128 of the top's 640 (its default draw). Its LVS traces metal and vias
to the cells' pins without device extraction, because the kit has no LVS
deck. The kit has no antenna rules, so the antenna check does not apply.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models and the
Python reference model (`model/`), the RTL of both levels at 24 banks, frozen
at commit 27d7854 with two changes since, each with its reason in
`runs/runs.rst`; the self-checking testbench with its eleven runs, coverage
in CI and its mutant score; the four-state reset check; the divider-phase
check on RTL and on the final netlists of r15 (`make divider-phase`);
constraints for the functional and scan-shift modes; both levels from
synthesis to GDS; the partition's sign-off (r17, SIGNOFF PASS); flat timing
and the clock report, both passing on r15 and again on r17's partitions
under r15's top (`runs/r17_block_reports.txt`); `make signoff` and `make
handoff`. The divider-phase, four-state and floorplan checks each have a run
on a bad input that must fail.

Open:

- The top on r17's partition. Signed off against r17's views, r15's top
  layout passes the levels check but fails the macros check, because r17's LEF differs from the one the
  top was made with in its obstructions: the obstruction on M1 to M6 and
  the threshold-voltage layers now spans x = 0.349 to 44.201 um, against
  0.493 to 44.159 um in r15. The top is to be built again on r17's views,
  which `make signoff` does.
- One `make signoff` from a clean checkout of the current flow that passes
  at both levels, `signoff run --release` on both, the hand-off from that
  run and release 1.0. `make handoff` last ran on r12 and r13.
- Thin margins in r17's clock tree: with r15's top, the clock report reads
  up to 75.3 ps of skew in a partition against 80 and 95.6 ps across the block
  against 100 at SS (r15: 60.0 and 89.3). Read on r17's partition at SS:
  the latest registers sit on split leaves of u_bank_head's gated trees,
  whose nets above now reach further, and the earliest on a bank_fsm tree
  whose clock gate hangs on a split, lighter clk_core leaf. Hold at FF is
  +5.7 ps in the partition's run and +7.2 ps flat.
- At the top, the partition views carry no arcs to the command ports and
  forwarded clocks, which leave registers on clocks generated inside the
  partition. Those ports stand as the two 'tool:' rows of
  `signoff/pending`, which r15 read with `signoff` 1.6d as 400 ports in func
  mode and 416 in shift mode, and flat timing stands in for them.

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
the partition's views from placement, the top's synthesis, and `signoff run
--early` at both levels. It prints `CI: N passed, N failed` and fails on any
failure.

`make signoff` builds both levels from a clean checkout to GDS, writes the
partition's views from its routed database one corner a session, runs
`signoff run` on both levels, and then the project's own checks: `make
flat-timing` and `make clock-report` (the whole block in `sta` from both
levels' netlists and SPEF, both modes, SS and FF), `make measure`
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
routed clean, and `CHANNEL_ECO=1` the older full ECO round),
`make synth-top floorplan-top place-top cts-top grt-top route-top final-top`,
and `make model` (outside CI). The partition defaults to 10 threads and the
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
