# Brocket-MCE

Brocket-MCE is the eight-channel DRAM command engine that sits under one
bonded DRAM region of the inference accelerator. It takes requests from two
64-bit valid/ready streams, sorts them by channel and bank into eight queue
SRAMs (fakeregfile_128x64), and issues row and column commands to the DRAM die
on a divide-by-4 (clk_row) and a divide-by-2 (clk_col) clock made in each
channel partition from the 800 MHz clk_core. The kit is ASAP7. The block is
built in two levels: the channel partition `mce_channel`, hardened once and
placed eight times, and the top `mce_top`.

<img src="runs/mce_top_place.png" width="160" alt="mce_top placed: eight partitions (grey) above and below the spine, queue SRAMs along the spine, top logic between them">

The design is **not signed off**. Both levels are placed at 800 MHz. The
clock trees, routing, GDS and the full sign-off run come next, and every
figure below rests on placement with ideal clocks.

## Targets and results

Figures come from commit 7d81d85's RTL (run r04 in `runs/`) unless a row
says otherwise. Timing is at placement, with ideal clocks and placement
parasitics, so it is an estimate.

| Target (the specification's) | Limit | Partition | Top | Run |
|---|---|---|---|---|
| clk_core | 800 MHz | met at placement | met at placement | r04 |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | +98.8 ps, TNS 0 | +316.2 ps, TNS 0 | r04 |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | -2.3 ps at FF (before repair) | -11.6 ps at FF (before repair) | r04, open |
| Insertion delay | 600 ps core, 715 ps divided | no tree yet | no tree yet | open |
| Skew | 80 ps partition, 100 ps block | no tree yet | no tree yet | open |
| Utilization | 62% in partitions | 61.5% | 89.5% of core with macros | r04 |
| Channels between partitions | <= 10 um | | 2.06 to 2.26 um | r04 |
| SLVT share | <= 25% of cells | 12.7% | 8.7% | r04 |
| Layers | M1-M6 partition, M1-M7 top | M6 set and checked | M7 set | `make check-floorplan-channel` |
| Static IR drop | 1% partition, 2% top | not run | not run | open |
| Throughput | 2 requests per core cycle | | 2.0 (workload), 2.0 (one open row a channel) | testbench `test=workload`, `test=one_bank` |
| Random traffic (reported) | | | 1.19 requests per cycle | testbench `test=random` |
| Divider phase, 16 divided clocks | no lost or extra edge | | passes | testbench `test=sync`, `test=reset` |
| Activate grant loop | 4 core cycles | | passes (RTL assertions and testbench) | testbench `test=budget` |
| Mutants | 85% of 30, 70% of 20 in control | | passes both bars | CI run of the testbench commit |
| Planned cells | 25,000 partition, 15,000 top | 24,574 (at 24 banks) | 23,886 (159%, over plan) | r01, r04 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models and the
Python reference model (`model/`), the RTL of both levels at 24 banks, the
self-checking testbench with its eleven runs and its mutant score (27 of 30
and 18 of 20 in control logic in the testbench's own trial, both bars passed in
CI), the four-state reset check,
constraints for the functional and scan-shift modes (early sign-off PARTIAL at
both levels), and both levels placed on a designed floorplan with scan chains
stitched.

Open, each with its reason in `signoff/pending` where sign-off reports it:
hold repair, clock trees, routing,
GDS, parasitic extraction and the full `signoff run` at both levels; insertion
delay, skew, IR drop, flat timing and the scan shift simulation; coverage; the
top's size, which is 59% over its planned 15,000 cells. At the top the
partition views carry no arcs to the command ports, which are generated-clock
outputs inside the partition, so those 400 ports are a 'tool:' row in early
sign-off and are timed in the partition's own run until flat timing exists.

## Using it

The project needs the machine's tools: `signoff` (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and Debian's `rumur` for
`make model`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff lock`, `signoff run --only lock,design,bench,mutants` on the
top, `--only lock,design,bench` on the partition, the partition flow through
placement with its floorplan check, the partition's views, the top's
synthesis, and `signoff run --early` at both levels. It prints
`CI: N passed, N failed` and fails on any failure. With this testbench, a
clean clone took 14 minutes 57 seconds and printed `CI: 9 passed, 0 failed`,
with design, bench and mutants passing at the top (mutants took 610 s).

Other targets: `make synth-channel floorplan-channel place-channel
abstract-channel check-floorplan-channel`, `make synth-top floorplan-top
place-top`, `make model` (outside CI), and `bash scripts/xcheck.sh` (the
four-state reset check in Icarus).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `mce_pkg.sv`, `lib/` wrappers, `channel/`, `top/`, `models/` (SRAM simulation model) |
| `tb/` | the top-level testbench and the four-state check |
| `model/` | Murphi models and the Python reference model |
| `doc/` | specification, interface, design review table, integration notes |
| `flow/` | ORFS configurations, SDC per mode, Tcl hooks and floorplan generators |
| `designs/`, `signoff/` | sign-off configurations of both levels |
| `scripts/` | CI, floorplan check, four-state check, placement picture |
| `runs/` | table of runs, run records, layout pictures |
| `tests/cases/` | directed cases and bad inputs for the project's own checks |
