Run r36: make signoff of commit f30f40c (clean checkout)
========================================================

``make signoff NUM_CORES=12 RECORD=1`` on a fresh clone of commit f30f40c
in an empty build folder, the lock beside it: both levels from RTL to GDS,
the sign-off command of each level, then the project's own checks. Commit
f30f40c holds every correction made after run r31 (partition RTL of
c576763, top RTL of 028636f; f30f40c itself changes only a comment of
``age_matrix.sv``) and the partition's tree stage of 3992a77 (clock gate
copies at 60 um). The partition's stages reproduce those of runs r33 and
r35, which ran the same inputs at the same thread count: the same 26,938
synthesized cells, the same 51 gates cut into 97 copies, the same
detailed-routing counts (14,375 violations after the first pass, zero
after the eighth) and the same 580 buffers in the hold round.

Script summary::

   PASS  channel-gds  (15064 s)
   PASS  channel-views  (149 s)
   PASS  scan-channel  (29 s)
   FAIL  signoff-channel  (651 s), see build/signoff_logs/signoff-channel.log

The script was stopped in its next step, ``top-gds`` (the top's detailed
routing, below), so it printed no summary; the lines above are its result
files. The partition's scan flush traced and shifted all four chains
(1,041, 1,041, 1,041 and 1,040 flops).

The partition's sign-off in the script failed on one item of its
``structure`` check: five names of the unread-input allowance,
``q_rd_data[44]`` to ``[48]``, matched no finding, because those SRAM read
bits now carry the arrival epoch and are read. Commit ac220d9 takes them
out of ``signoff/mce_channel.toml``, which is no input of the layout, and
``signoff run signoff/mce_channel.toml --record`` ran again on the same
build folder with it: SIGNOFF PASS. That second run is the partition's
sign-off of record; its figures are below and in ``runs/signoff.csv``.

Partition
---------

::

   SIGNOFF PASS mce_channel: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Stages: synthesis 26,938 cells (3,430.8 um2) with 4,163 flops; outline
47.088 x 141.21 um (6,649.3 um2). Tree stage: 51 gates cut into 97 copies
(``FLW-0979``), 121 leaf nets split with 156 leaf buffers, 496 hold
buffers; scan chains stitched again by clock leaf, 1,041, 1,041, 1,041 and
1,040 flops, 3,504 of 4,159 links within one leaf. Global route: no
overflow, 114 hold buffers. Detailed routing 1 h 48 min at 12 threads, zero
violations after the eighth iteration (14,375, 3,052, 2,547, 145, 18, 3, 3,
0). Final stage: the hold round (``flow/common/eco_hold.tcl``) read no
negative hold slack, 647 endpoints under its margin, inserted 580 hold
buffers (627 cells new or changed), removed every signal wire and routed
again: 14,622, 3,411, 2,533, 193, 48, 14, 5, 5 and 0 violations over nine
passes: the seventh and eighth held 5 (metal spacing and end-of-line
keep-out on M3 and M4), and the ninth, a stubborn-tiles pass, cleared them. The round took 2 h 5 min; the
partition's GDS stage 4 h 11 min in all.

=======================================  ===========================  ===========================
Figure                                   r31 (ca46d6b)                r36 (f30f40c)
=======================================  ===========================  ===========================
power, workload (TT)                     2.4097 mW                    2.6633 mW
clock, sequential, combinational, leak   1.0420, 0.7328, 0.6348,      1.2410, 0.7878, 0.6345,
                                         0.0519 mW                    0.0613 mW
setup at SS, func / shift                +35.8 / +4,483.8 ps          +80.4 / +4,456.2 ps
hold func SS, TT, FF                     +23.5, +11.0, +3.9 ps        +22.2, +11.9, +5.6 ps
hold shift SS, TT, FF                    +23.5, +11.1, +4.1 ps        +22.6, +11.9, +5.6 ps
clock-pin slew at TT, port skew at SS    32.3 ps, 29.1 ps             45.6 ps, 23.0 ps
clock latency (sign-off, clk_core, SS)   307.1 ps                     331.7 ps
IR drop VDD, VSS                         0.20%, 0.19%                 0.15%, 0.14%
cells synthesized                        24,476                       26,938
cell area (sign-off)                     3,615.4 um2                  3,977.9 um2
die                                      6,053.1 um2                  6,649.3 um2
utilization (``make measure``)           64.4%                        64.3%
SLVT share (``make measure``)            10.4%                        11.7%
mutants, all / control                   28 of 30, 20 of 20           26 of 30, 20 of 20
coverage, lines / branches               100%, 99.5%                  100%, 99.5%
=======================================  ===========================  ===========================

Setup at SS: the worst path starts at the static port ``channel_id[1]``
and ends at ``u_channel_timer.refresh_point_q[12]`` (+80.4 ps); the worst
output path ends at ``scan_out[1]`` (+296.5 ps). Hold at FF, +5.6 ps in
both modes: ``u_channel_timer.rfc_wait_q[0]`` into the scan input of
``u_age_matrix.gen_row[3].gen_pair[5].pair_q``. Hold at SS: the scan input
``scan_in[1]`` into chain 1's first flop (+22.2 ps). Output hold at FF:
``row_cmd[12]``, +39.4 ps (func). Electrical: 0 pins over, worst slew at SS
0.3035 ns at a bank head gate copy's enable
(``u_bank_head.gen_bank[17].u_head_gate.u_icg_clone1/ENA``, at most
0.32), worst capacitance 20.04 fF (at most 23.04). Port skew at SS: 23.0
ps on ``clk_core`` (at most 62.5), under 1 ps on ``clk_col`` and
``clk_row``. Gate-level simulation: 22 of 22 (synthesis and final
netlists, four starts each). DRC: 0 on the deck's 258 rules in 36 of the
75 windows; LVS clean (metal and vias traced to the cells' pins; the kit
has no LVS deck). Bench: 11 runs and 3 further items, 14 of 14.

The power is 10.5% over r31's, mostly in the clock class (+0.199 mW): the
partition has 4,163 flops in place of 3,863 (the epochs), 97 gate copies in
place of 57, and 1,190 hold buffers in all against r31's 903. It stays
under the 3.14 mW target of release 1.1.

Surviving mutants, all four in the partition's own list of 30:
``act_request.sv`` line 98 (the known grant condition, line 96 before),
``issue_select.sv`` line 96 (bank 23's ``bank_open`` stuck at 0 in
``open_kept``), ``bank_head.sv`` line 133 (bit 3 of bank 2's
``next_epoch_q`` stuck at 0) and ``sequence_hold.sv`` line 70 (the
``at_edge`` comparison of the epoch window stuck at 0). The first script
run and the second drew the same four.

``make gate-share``'s script on the partition's final netlist: 3,810 of
4,163 flops behind 229 gates (132 and 97 copies), 91.5% (r31: 3,551 of
3,863, 91.9%).

``make measure``'s script (partition only, after the partition's sign-off,
on its ``6_final.odb``): utilization 64.3% (cells and taps over the core; window
62 +/- 2, FAIL), SLVT 3,310 of 28,350 cells (11.7%, at most 25%).

Top
---

The top's stages ran from synthesis on the partition views of this run:
synthesis 23,043 cells (the eight partitions and eight SRAMs among them),
die 200.124 x 329.94 um (66,029.0 um2), 2,781 hold buffers at the tree and
68 at global route. At global route (the flow's own reports, global-route
parasitics, estimates): no overflow, setup +177.7 ps at SS
(``u_address_mapper.second_payload_q[25]``), hold +15.0 ps at FF (a scan
input of lane 7's payload), top flops at FF 295.0 to 338.4 ps, 27,728
cells without taps and fill, 3,720.3 um2.

Detailed routing did not converge. Violations by pass: 11,886, 3,004,
2,377, 876, 471, 353, 240, 184, 155, 117, 69, 35, 24, 24; the run was
stopped in the fifteenth pass, about 70 minutes in, since most of what was
left cannot be cleared by routing. Of the 24, 16 are M5 spacing between a
command port's pin and VDD: eight x positions, each at the die's bottom and
top edge (``col_tag_N`` and ``row_cmd_N`` of partitions 4 to 7 and 0 to 3;
for example ``col_tag_6[1]`` at x 137.184 to 137.208 um,
y 0 to 0.24 um, beside a VDD shape on M5 at x 137.052 to 137.172 um that
starts 0.336 um from the edge, and ``row_cmd_4[15]`` at x 18.336 to 18.36
um, under the VDD shape at x 18.252 to 18.372 um). A pin 12 nm beside or
under such a shape cannot be left upward on M5 without breaking its
spacing, so no routing pass can clear these. The pin placement
(``flow/top/pin_place.tcl``) puts each command port over its partition's
pin, and with the wider partitions of the epochs (47.088 um in place of
44.928) eight of those x positions now fall on the VDD shapes at the
edges; r31's top routed to zero. The other 8 lie on M2 to M4 and V4
(at the tenth pass, 69 marks, most were M4 spacing between SRAM read-data
nets at the SRAMs' pins).

Not run: the top's final stage, views and sign-off, ``make flat-timing``
(and with it the ``scan_enable`` figures on routed data), ``make
clock-report``, the top's part of ``make measure``, ``make scan-flush``,
the four-state check of the script, ``make divider-phase`` on final
netlists and ``make pictures`` of the top. The last finished top layout is
r31 of ca46d6b, which has none of the corrections.

What follows
------------

- Keep the top's command-port pins off the M5 supply shapes at the die's
  edges (``flow/top/pin_place.tcl``), judge the top again at global route
  and in detailed routing, then finish the run from the top's floorplan;
  the partition's stages and views of this run stand.
- Partition utilization 64.3%: the outline is at its limit, so only fewer
  hold buffers or smaller gate copies can bring it down.

Pictures: ``runs/mce_channel_route_r36.png`` and
``runs/mce_channel_gates_r36.png`` (``scripts/placement_picture.py`` on the
partition's ``6_final.odb``, the second with ``--gates``).
