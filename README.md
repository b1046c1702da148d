# Brocket-MCE

Brocket-MCE is the eight-channel DRAM command engine that sits under one
bonded DRAM region of the inference accelerator. It takes requests from two
64-bit valid/ready streams, sorts them by channel and bank into eight queue
SRAMs (fakeregfile_128x64), and issues row and column commands to the DRAM die
on a divide-by-4 (clk_row) and a divide-by-2 (clk_col) clock made in each
channel partition from the 800 MHz clk_core. The kit is ASAP7. The block is
built in two levels: the channel partition `mce_channel`, hardened once and
placed eight times, and the top `mce_top`.

<img src="runs/mce_top_route.png" width="160" alt="mce_top routed: eight partitions (grey) above and below the spine, queue SRAMs along the spine, top logic between them">

The design is **not signed off**. The RTL is frozen at commit 27d7854. Both
levels are routed to GDS and have a complete `signoff run` in both modes. The
partition's run (r07 layout) ends OPEN: 24 checks pass and the two slew items
are open. The top's run (r11) ends OPEN: every check passes but the
command-port 'tool:' rows, the shift-mode gate simulation and the levels
check, which follows the partition's open items. Flat timing of the whole
block passes at SS and FF in both modes (r11).

<img src="runs/mce_channel_route.png" width="60" alt="mce_channel routed: flops blue, clock gates red, buffers green, logic orange">

## Targets and results

Run records are in `runs/`. Partition figures come from
`signoff run signoff/mce_channel.toml --record` on the r07 layout (commit
27d7854's RTL, flow of commit c353584, run again with the testbench and
configuration of this commit), top figures from `signoff run
signoff/mce_top.toml --record` on run r11 (flow of commit 002821e, partition
views from the r07 layout), and block figures from `make flat-timing`, `make
clock-report`, `make measure` and `make scan-flush-top` on those two sign-off
runs. All are on extracted parasitics; the SRAM has a typical view only, so
paths through it and the power and IR figures are estimates.

| Target (the specification's) | Limit | Partition (r07) | Top and block (r11) |
|---|---|---|---|
| clk_core | 800 MHz | met at SS, func and shift | met at SS, func and shift |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +14.3 ps (func), +4,420 ps (shift) | top +177.6 ps (func), +1,204 ps (shift); flat +11.2 ps (func), +1,204 ps (shift) |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +2.6 ps at FF, +14.1 ps at SS | top +12.5 ps at FF, +27.6 ps at SS; flat +0.1 ps at FF, +10.9 ps at SS |
| Command ports | 1.0 ns column, 2.0 ns row | timed in the partition's run | flat: column setup +1,299 ps, hold +52.7 ps; row setup +2,811 ps, hold +51.2 ps |
| Insertion delay | 600 ps core, 715 ps divided | leaves at 451.3 to 534.4 ps from the block's port at SS | block clk_core 451.3 to 534.4 ps at SS, 264.5 to 333.9 ps at FF; divided up to 518.7 ps at SS |
| Skew | 80 ps partition, 100 ps block | 43.5 ps at SS, 32.5 ps at FF in each partition; clk_core to divided clocks at the command registers -15.4 to +10.4 ps | block 83.0 ps at SS, 69.4 ps at FF |
| Clock-pin slew | 60 ps at TT | 80.5 ps at 3 of 3,861 pins (open) | passes (worst 22.3 ps) |
| Slew, capacitance | Liberty's | 71 pins over 0.32 ns at SS, worst 0.349 ns (open) | passes (worst 0.298 ns) |
| Utilization | 62% in partitions | 66.9% (open); 62% needs 47.088 x 141.264 um (`doc/spec.rst`) | 36.4% of the core outside macros |
| Channels between partitions | <= 10 um | | 2.064 to 2.256 um |
| SLVT share | <= 25% of cells | 11.9% | top 6.6%, block 11.3% |
| Layers | M1-M6 partition, M1-M7 top | M6 | M7 |
| Static IR drop | 1% partition, 2% top | 0.20% | 0.44% (VDD), 0.36% (VSS), estimate |
| DRC and LVS | clean | 0 and clean | 0 (258 rules) and clean, the partitions traced to their pins |
| Power (workload) | reported | 3.54 mW a partition | 57.95 mW for the block, estimate |
| Throughput | 2 requests per core cycle | | 2.0 (workload), 2.0 (one open row a channel) |
| Random traffic (reported) | | | 1.19 requests per cycle |
| Divider phase, 16 divided clocks | no lost or extra edge | | passes (testbench `test=sync`, `test=reset`) |
| Gate-level simulation | every run, 4 starts | passes, synthesized and routed | 21 of 22 runs pass from 4 starts; `test=shift` fails (open) |
| Scan shift | every chain | 4 chains of 966, 966, 966, 963 flops pass (r07) | all 34 chains of the block pass (34,795 flops, top chains 1,954 and 1,953) |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 98.6% |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 |
| Planned cells | 25,000 partition, 15,000 top | 24,329 (at 24 banks) | 23,461 synthesized (156%, over plan) |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models and the
Python reference model (`model/`), the RTL of both levels at 24 banks, frozen
at commit 27d7854; the self-checking testbench with its eleven runs, coverage
in CI and its mutant score; the four-state reset check; constraints for the
functional and scan-shift modes; both levels from synthesis to GDS with
their clock trees and a complete sign-off run in both modes; flat timing of
the whole block at SS and FF in both modes, which passes; the project's own
checks (flat timing, clock report, layout figures, scan shift simulation),
each seen to fail on a bad input; `make signoff` and `make handoff`.

Open (the sign-off items are rows of `signoff/pending`):
- the partition's slew (3 clock pins at TT, 71 data pins at SS, run r07).
  The ECO round (`make final-channel CHANNEL_ECO=1`, run r09) clears both in
  its own extraction, but its reroute left hold at -12 ps and its hold round
  did not finish; it is not yet part of the flow of record;
- the partition's utilization, 66.9% against 62%, and the outline that 62%
  needs;
- gate-level simulation of the top in `test=shift`: the top's reset-release
  register shifts with its chain and releases the RTL partitions' reset in
  shift, where their assertions fire. The silicon shifts the partitions too,
  and with assertions off the run passes from all four starts (r10). The assertions
  are to be held off while `scan_enable` is 1 (an RTL change);
- the top's levels check, which follows the partition's open items;
- at the top the partition views carry no arcs to the command ports, which
  are generated-clock outputs inside the partition, so those ports are a
  'tool:' row and the flat timing script stands in (it passes);
- the top's size, 56% over its planned 15,000 cells;
- flat hold at FF is +0.1 ps, inside partition 4 on a scan path, thinner
  than the partition's own +2.6 ps.

## Using it

The project needs the machine's tools: `signoff` (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and Debian's `rumur` for
`make model`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, `signoff run --only lock,design,bench,mutants,coverage`
on the top and `--only lock,design,bench,coverage` on the partition (both in
the background), the partition flow through placement with its floorplan
check, the partition's views from placement, the top's synthesis, and
`signoff run --early` at both levels. It prints `CI: N passed, N failed` and
fails on any failure.

`make signoff` builds both levels from a clean checkout to GDS, writes the
partition's views from its routed database one corner a session, runs
`signoff run` on both levels, and then the project's own checks: `make
flat-timing` and `make clock-report` (the whole block in `sta` from both
levels' netlists and SPEF, both modes, SS and FF), `make measure`
(utilization, SLVT share, channel widths), `make scan-flush` (every chain in
Icarus) and `scripts/xcheck.sh` (four-state reset check). It takes hours and
runs outside CI. `make handoff` then gathers GDS, LEF, Liberty, netlists,
SPEF and SDC of both levels under `build/handoff/`.

Stage targets: `make synth-channel floorplan-channel place-channel
cts-channel grt-channel route-channel final-channel abstract-channel
check-floorplan-channel` (`final-channel CHANNEL_ECO=1` adds the ECO round), `make synth-top floorplan-top place-top cts-top
grt-top route-top final-top`, and `make model` (outside CI).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `mce_pkg.sv`, `lib/` wrappers, `channel/`, `top/`, `models/` (SRAM simulation model) |
| `tb/` | the top-level testbench and the four-state check |
| `model/` | Murphi models and the Python reference model |
| `doc/` | specification, interface, design review table, integration notes |
| `flow/` | ORFS configurations, SDC per mode, Tcl hooks and floorplan generators, flat SDCs |
| `designs/`, `signoff/` | sign-off configurations of both levels |
| `scripts/` | CI, sign-off driver, flat timing and clock report, layout figures, scan flush, four-state check, floorplan check |
| `runs/` | table of runs, run records, layout pictures |
| `tests/cases/` | directed cases and bad inputs for the project's own checks |
