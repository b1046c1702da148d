Run r24: gated partition, third pass; top tree with trimmed chains
===================================================================

Flow of commit a6f29da, RTL of release 1.1 unchanged since 4e05bfc.

Partition
---------

``make final-channel NUM_CORES=15`` from the tree stage on r23's placement,
with the fixes that r23 called for: 45 ps of hold uncertainty on
``clk_core`` to the divided clocks (26 in r23), 30 ps on the 43 registers
that ``q_rd_data`` reaches (the gated refill registers), a hold margin of
12 ps (8), and the repair at global route working to 30% below the slew
limit (15%). Then ``signoff run signoff/mce_channel.toml --out
build/so_channel_r24``.

::

   FLW-0954 Hold uncertainty of 30 ps on 43 registers that q_rd_data reaches.
   RSZ-0032 Inserted 399 hold buffers.              (tree stage; 197 in r23)
   RSZ-0038 Inserted 145 buffers in 70 nets.        (global route, slew; 21 in r23)
   RSZ-0032 Inserted 68 hold buffers.               (global route)
   detailed route violations by iteration: 11865, 2006, 1735, 92, 4, 4, 0

   SIGNOFF FAIL mce_channel (not signed off): 26 passed; failed: slack, record
   setup/func/SS  +0.057618 ns, u_issue_select.column_ready_q[16] to u_bank_head.gen_bank[19].u_head_gate.u_icg/ENA
   hold/func/SS   -0.006342 ns, u_command_out.col_stage_q[5] to u_command_out.col_cmd[5]
   hold/func/FF   -0.017785 ns, u_bank_head.gen_bank[8].next_row_q[13] to u_bank_head.gen_bank[8].head_row_q[13]; 46 endpoints
   hold/shift/FF  -0.017785 ns, same path; 60 endpoints
   slew/func/SS   0 pins over; worst place2043/A 0.2795 ns (r23: 3 gate SE pins at 0.3288)
   power_mw       2.5076

Utilization (``scripts/measure_layout.py`` on the final database) 63.8%,
against 62% +/- 2.

The scan-enable slew is mended. Hold is not, for two reasons that more
margin in the flow does not reach:

- The command registers on ``clk_col`` and ``clk_row``. Their miss did not
  shrink from 26 to 45 ps of uncertainty, and the path at SS had no hold
  buffer at all: the staging flop's QN drives one inverter into the D pin.
  A session of the flow on ``5_1_grt.odb`` (both corners loaded, as the
  flow loads them) answers ``report_checks -path_delay min -to`` any of
  these D pins with "No paths found": the flow's own constraints leave hold
  into these 48 D pins to sign-off (``mce_channel.func.sdc``, flow only,
  specification section "Timing exceptions"), because with both corners
  loaded the flow would pad them by about 100 ps. The 16 ps of extra
  crossing uncertainty in ``flow/common/post_cts.tcl`` (26 ps in r23, 45 ps
  here) therefore acts on no path; it stays in this release's flow without
  effect.
- Bank 8's copy paths from the next entry to the head entry, behind two
  different gates. The head group's 64 flops spread from y = 34 to 129 um,
  and the branch to ``head_row_q[13]`` took 62.5 ps at FF from the gated
  root buffer to the leaf (a 60.8 fF net). The flow's repair at global
  route ended at +12.0 ps on its estimate; the same session's database read
  again after the repair's incremental routing shows -5.1 ps on that path
  without uncertainty, and sign-off -17.8 ps with its 10 ps.

Fixes (commit 7e67451): two ``BUFx2`` at the D input of each of the 48
divided-clock registers, in the tree stage, where the paths have a whole
``clk_core`` cycle or more of setup; a hold round on the routed partition
with its own extraction (``flow/common/eco_hold.tcl``, the default final
stage); the tree stage's hold margin back to 8 ps, since 12 ps did not
prevent the miss and cost 200 buffers.

A first try of the hold round on r24's routed database read the bank 8
path at -7.79 ps at FF, sign-off's -17.79 less its 10 ps of uncertainty,
with the SPEF read for each corner, and found 146 endpoints under the
16 ps margin (164 buffers, 328 nets routed again). Its divided-clock paths
are not usable in such a session: with the slow and fast corners loaded,
the fast corner's divided clock took the slow corner's delays up to the
divider (``clk_core (in)`` 52.45 ps, the divider flop's QN 73.46 ps, in a
path reported at the fast corner), which the buffers at the D inputs
therefore cover instead.

Top tree stage
--------------

The top's tree stage (``flow/top/cts_post.tcl``) on r23's placement and
r22's partition views, through global route, with the two new steps:
delay links of the tree builder's chains taken out down to a floor 45 ps
ahead of the partitions' natural leaf level, and gates of up to 16 flops at
the late end driving their flops directly, one size up.

::

   FLW-0976 54 gates of 436 flops in all drive their flops directly (latest flop over 542.7 ps)
   FLW-0973 Register floor 502.7 ps (natural partition pin and derated view latency less 45.0 ps); 42 of 153 chain links taken out
   FLW-0974 Top flops before 552.9 to 621.3 ps, mean 588.5, after 495.9 to 556.1 ps, mean 521.4
   FLW-0948 Partition pins by H-tree with 0 delay buffers: latest pin 229.9 ps, target 219.2 ps
   FLW-0934 SRAM branch with 9 delay buffers: mean SRAM pin 482.0 ps, target 475.9 ps
   RSZ-0032 Inserted 2592 hold buffers.            (2,347 in r23)

Global-route report (``5_1_grt_slow_summary.txt``, ``5_1_grt_fast_summary.txt``)::

   slow: setup 161.8 ps, hold 34.5 ps; clk_core insertion 577.2 ps, skew 84.5 ps
   fast: setup 423.6 ps, hold 14.5 ps; insertion 345.8 ps, skew 75.5 ps
   overflow 0; cells 26,304, 3,608.7 um2

Against r23 (637.9 ps and 95.7 ps at SS), insertion is back under the
600 ps limit on the estimate. The gated flops behind the collapsed gates
see their clock pins at up to 53.8 ps of slew at SS on the placement
estimate. Before the trim, the gates' clock pins spread over 440 to 545 ps
at SS: the tree builder balances each gate as a sink and leaves the two
buffer levels below it out of the balance.
