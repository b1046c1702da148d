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

The partition passes `signoff run` (SIGNOFF PASS at mce_channel, run
r12), also under the release bars. The top (run r13, built on r12's views)
ends SIGNOFF OPEN with nothing open but the two 'tool:' rows of the command
ports, which the partition's Liberty views cannot time, and flat timing of
the whole block stands in for them and passes. The block is **not signed
off**, because the project's clock report fails on skew: 88.0 ps in each
partition and 152.5 ps across the block at SS, against 80 and 100 ps. The
figures come from the flow of commit a948aa6. They were made stage by stage
with the make targets below, not yet by one `make signoff` from a clean
checkout, so release 1.0 is not tagged.

<img src="runs/mce_channel_route.png" width="60" alt="mce_channel routed: flops blue, clock gates red, buffers green, logic orange">

## Targets and results

Run records are in `runs/`. Partition figures come from `signoff run
signoff/mce_channel.toml --record` on run r12, top figures from `signoff run
signoff/mce_top.toml --record` on run r13, and block figures from `make
flat-timing`, `make clock-report`, `make measure`, `make scan-flush-top` and
`make divider-phase` on those two sign-off runs. All are on extracted
parasitics. The SRAM has a typical view only, so paths through it and the
power and IR figures are estimates.

| Target (the specification's) | Limit | Partition (r12) | Top and block (r13) |
|---|---|---|---|
| clk_core | 800 MHz | met at SS, func and shift | met at SS, func and shift |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +41.1 ps (func), +4,420.8 ps (shift), TNS 0 | top +137.8 ps (func), +1,191.5 ps (shift), TNS 0; flat +35.7 ps (func), +1,191.5 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +7.1 ps at FF, +12.3 ps at SS (func); +7.1 and +11.2 ps (shift) | top +12.7 ps at FF, +30.0 ps at SS (both modes); flat +1.5 ps (func) and +1.3 ps (shift) at FF, +25.6 ps at SS |
| Command ports | 1.0 ns column, 2.0 ns row | timed in the partition's run | flat: column setup +1,291.8 ps, hold +51.5 ps at FF; row setup +2,818.0 ps, hold +49.1 ps at FF |
| Insertion delay | 600 ps core, 715 ps divided | | block clk_core 448.1 to 566.6 ps at SS, 267.5 to 366.6 ps at FF; divided up to 600.5 ps at SS |
| Skew | 80 ps partition, 100 ps block | port registers within 20.1 ps at SS | **fails (open)**: 88.0 ps in each partition at SS (42.5 ps at FF); block 152.5 ps at SS, 101.7 ps at FF; clk_core to divided at the command registers -31.7 to +62.5 ps |
| Clock-pin slew | 60 ps at TT | 50.4 ps | 31.2 ps |
| Slew, capacitance | Liberty's | worst 0.303 ns at SS (limit 0.32), 17.5 fF | worst 0.301 ns at SS, 11.9 fF |
| Utilization | 62% in partitions | 61.1% (cells and taps over the core) | 39.8% of the core outside macros (keep-outs and channels included) |
| Die area | 6,652 um2 partition, 68,000 um2 block | 45.36 x 136.08 um, 6,172.6 um2 | 193.21 x 320.76 um, 61,975 um2 |
| Channels between partitions | <= 10 um | | 2.064 to 2.256 um |
| SLVT share | <= 25% of cells | 15.0% | top 6.9%, block 14.1% |
| Layers | M1-M6 partition, M1-M7 top | M6 | M7 |
| Static IR drop | 1% partition, 2% top | 0.35% | 1.40% (VDD), 0.41% (VSS), estimate |
| DRC and LVS | clean | 0 (258 rules) and clean | 0 (258 rules) and clean, the partitions traced to their pins |
| Power (workload) | reported | 3.25 mW a partition | 55.36 mW for the block, estimate |
| Throughput | 2 requests per core cycle | | 2.0 (workload), 2.0 (one open row a channel) |
| Random traffic (reported) | | | 1.19 requests per cycle |
| Divider phase, 16 divided clocks | no lost or extra edge | | passes on RTL and on the final netlists of r13 and r12 (1,411 cycles, 16,896 edges, 0 mismatches); cell models carry no delay, so the clock report stands in for skew |
| Gate-level simulation | every run, 4 starts | 22 of 22 pass | 22 of 22 pass, `test=shift` included |
| Scan shift | every chain | 4 chains of 966, 966, 966, 963 flops pass | all 34 chains of the block pass (34,675 flops, top chains 1,894 and 1,893) |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 98.7% |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Planned cells | 25,000 partition, 23,500 top | 24,426 synthesized | 23,056 synthesized |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models and the
Python reference model (`model/`), the RTL of both levels at 24 banks, frozen
at commit 27d7854 with two changes since, each with its reason in
`runs/runs.rst`; the self-checking testbench with its eleven runs, coverage
in CI and its mutant score; the four-state reset check; the divider-phase
check on RTL and on the final netlists (`make divider-phase`); constraints
for the functional and scan-shift modes; both levels from synthesis to GDS;
the partition's sign-off; the project's own checks (flat timing, clock
report, layout figures, scan shift simulation, divider phase), each seen to
fail on a bad input; `make signoff` and `make handoff`.

Open:
- at the top, the partition views carry no arcs to the command ports and
  forwarded clocks, which leave registers on clocks generated inside the
  partition, so those ports are 'tool:' rows of `signoff/pending` and flat
  timing stands in (it passes). Since r12, chain 3 of each partition ends on
  a row command register, so the eight partition `scan_out[3]` ports join
  those rows and are listed as crossings; a restitch that ends every chain
  on a clk_core flop would remove them;
- the figures above were made stage by stage; one `make signoff` from a
  clean checkout, and the release tag, are still to come;
- the clock report fails (`make clock-report`, open): each partition's
  skew, clk_core leaves to divided clocks, is 88.0 ps at SS against 80, and
  the block's 152.5 ps at SS and 101.7 ps at FF against 100. In r12 the
  column clock comes about 50 ps later against clk_core than in r07, and the
  top's tree reaches the eight partitions' clock pins 46 ps apart. The
  column divider flop takes 104.4 ps from clock to output against the row
  divider's 58.5 ps: its output net carries an AND2 and, since the
  restitch gave it a scan link that hold repair padded, a hold buffer
  besides the clock inverter. The next partition run needs that net kept
  free of hold buffers and the divided trees balanced again (`runs/r13_top_on_r12.rst`);
- the flow pads the command registers' clk_core to divided-clock paths
  against hold misses of up to 173 ps that it reads with both corners
  loaded, where the divided clocks take the slow corner's latency up to the
  divider. They took 7,560 of the 7,980 ps that hold repair added at the
  tree (run r12, read before repair). A single-corner reading of those
  paths has not been made;
- flat hold at FF is +1.5 ps (func) and +1.3 ps (shift), on the scan input of
  partition 0's chain 3, against the partition's own +7.1 ps;
- the drop on VDD at the top rose from 0.44% to 1.40% with the narrower band
  (inside the 2% limit; cause not yet read).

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
check-floorplan-channel` (`final-channel` includes the clock-leaf ECO round
of `flow/channel/eco_clock.tcl`; `CHANNEL_ECO=0` leaves it out),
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
