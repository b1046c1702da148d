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

The design is **not signed off**. The RTL is frozen at commit 27d7854. The
partition is routed to GDS and its full `signoff run` passes 24 checks and
fails two, both on slew (run r07, `signoff/pending`). The top is routed to GDS
with the routed partition's views (run r08, the flow's own figures); its
sign-off run and the flat timing of the whole block are still open.

<img src="runs/mce_channel_route.png" width="60" alt="mce_channel routed: flops blue, clock gates red, buffers green, logic orange">

## Targets and results

Run records are in `runs/`. Partition figures come from
`signoff run signoff/mce_channel.toml --record` on run r07 (commit 27d7854's
RTL, flow of commit c353584), with extracted parasitics. Figures marked
*estimate* rest on placement or global-route parasitics, ideal clocks or the
typical-only SRAM view.

| Target (the specification's) | Limit | Partition | Top | Run |
|---|---|---|---|---|
| clk_core | 800 MHz | met at SS, func and shift | met in the flow's final report | r07, r08 |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +14.3 ps (func), +4,420 ps (shift) | +174.5 ps, flow's final report | r07, r08 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +2.6 ps at FF, +14.1 ps at SS, both modes | +39.0 ps at SS, +12.5 ps at FF, flow's final report | r07, r08 |
| Insertion delay | 600 ps core, 715 ps divided | mean leaf arrival at SS 291 ps clk_core, 295 ps clk_col, 279 ps clk_row | 378.5 ps at SS, 223.3 ps at FF, flow's final report | r07, r08 |
| Skew | 80 ps partition, 100 ps block | means within 16 ps of each other at SS, 10 ps at FF; full spread on routed data not yet measured by the clock report | 37.7 ps at SS, 24.4 ps at FF over top flops, SRAM pins and partition leaves, flow's final report | r07, r08 |
| Clock-pin slew | 60 ps at TT | 80.5 ps at 3 of 3,861 pins (open) | | r07 |
| Slew, capacitance, fanout | Liberty's | 71 pins over 0.32 ns at SS, worst 0.349 ns (open) | | r07 |
| Utilization | 62% in partitions | 66.9% routed (open); 62% needs 47.088 x 141.264 um (`doc/spec.rst`) | 89.8% of core with macros | r07, r08 |
| Channels between partitions | <= 10 um | | 2.06 to 2.26 um | r04 |
| SLVT share | <= 25% of cells | 11.9% routed | 8.7% placed | r07, r04 |
| Layers | M1-M6 partition, M1-M7 top | M6 (signoff routing) | M7 set | r07 |
| Static IR drop | 1% partition, 2% top | 0.20% | not run | r07 |
| DRC and LVS | clean | 0 and clean | not run | r07 |
| Power (workload) | reported | 3.54 mW a partition | not run | r07 |
| Throughput | 2 requests per core cycle | | 2.0 (workload), 2.0 (one open row a channel) | testbench `test=workload`, `test=one_bank` |
| Random traffic (reported) | | | 1.19 requests per cycle | testbench `test=random` |
| Divider phase, 16 divided clocks | no lost or extra edge | | passes | testbench `test=sync`, `test=reset` |
| Activate grant loop | 4 core cycles | | passes (RTL assertions and testbench) | testbench `test=budget` |
| Gate-level simulation | every run, 4 starts | passes on the synthesized and routed partition | not run | r07 |
| Scan shift | every chain | 4 chains of 966, 966, 966, 963 flops pass (routed netlist) | not run | `make scan-flush-channel` on r07 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | signoff coverage on commit 27d7854 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 19 of 20 | r07 signoff; signoff mutants on commit 44a5126 |
| Planned cells | 25,000 partition, 15,000 top | 24,329 (at 24 banks) | 23,514 synthesized (157%, over plan) | r07, r08 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models and the
Python reference model (`model/`), the RTL of both levels at 24 banks, frozen
at commit 27d7854; the self-checking testbench with its eleven runs, coverage
of 100% of lines and branches at both levels (in CI) and its mutant score;
the four-state reset check; constraints for the functional and scan-shift
modes; the partition from synthesis to GDS with its clock tree, the divided
clocks on a tap of the clk_core trunk (runs r05 to r07), and its full
sign-off run with every check passing but the two slew items; the project's
own checks (flat timing, clock report, layout figures, scan shift
simulation), each seen to fail on a bad input; `make signoff` and `make
handoff`.

Open, each in `signoff/pending`:
- the partition's slew (3 clock pins at TT, 71 data pins at SS), to be mended
  by an ECO round on the routed partition;
- the partition's utilization, 66.9% against 62%, and the outline that 62%
  needs;
- the top: routed to GDS with the routed partition's views (run r08); 12
  pins over the slew limit at SS in the flow's report; sign-off's SRAM entry
  does not yet name the flow's SRAM LEF copy; its full sign-off
  run, IR drop and power; flat timing and the clock report of the whole
  block on routed data; the scan flush through the top's chains;
- the top's size, 57% over its planned 15,000 cells;
- at the top the partition views carry no arcs to the command ports, which
  are generated-clock outputs inside the partition, so those ports are a
  'tool:' row and the flat timing script stands in.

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
check-floorplan-channel`, `make synth-top floorplan-top place-top cts-top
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
