r23: second pass of the gated RTL
=================================

The fixes from r22 went into both flows: at the partition, 80 ps more setup
uncertainty at the gates' clock pins and 16 ps more hold uncertainty on the
core-to-divided crossings for the flow's own repair, and the wide-leaf split
on every tree net with registers; at the top, the SRAM port gates on a branch
of their own and the free-trunk step. The partition ran ``make
final-channel NUM_CORES=15`` from the clock tree on, then ``signoff run
signoff/mce_channel.toml`` with its own ``--out``. The top ran ``make
final-top`` from the clock tree on, on r22's partition views, and was
stopped in detailed routing (iteration 2, 2,108 violations) so that the
partition could finish within the session; its figures below are global-route
estimates.

Partition
---------

SIGNOFF FAIL, 25 passed; failed slack, electrical and record. The gate
enables now close (setup +54.5 ps at SS against -26.1 in r22) and every
register clock pin meets 60 ps at TT (clocks passes). Hold on the
core-to-divided crossings improved but still misses by a few picoseconds,
and a new slew item appeared on the scan-enable net, which now reaches 132
gates. Detailed routing: 12,102, 1,877, 1,611, 34, 4, 4, 0 violations by
iteration. 155 tree nets were split (224 buffers), 197 hold buffers went in
at the tree stage and 2 at global routing.

======================================  ==============  ==============  ==============
Figure                                  r21 (1.0)       r22             r23
======================================  ==============  ==============  ==============
power_mw                                3.4852          2.4984          2.5014
clock_power_mw                          1.4240          1.1528          1.1573
sequential_power_mw                     1.3916          0.7337          0.7336
combinational_power_mw                  0.6696          0.6120          0.6105
leakage_power_mw                        0.0635          0.0528          0.0531
flops behind a gate                     2,712 (70.2%)   3,551 (91.9%)   3,551 (91.9%)
setup WNS at SS, func (ps)              +56.6           -26.1           +54.5
hold WNS, worst mode and corner (ps)    +5.1            -11.2           -5.1
register clock-pin slew at TT           met             87.6 ps         met
cell area (um2)                         3,491.9         3,549.0         3,544.1
wire length (um)                        176,110         186,743         186,110
======================================  ==============  ==============  ==============

What still fails::

   hold/func/SS  -3.1 ps  tag_stage_q[9] to col_tag[9], 10 endpoints
   hold/func/FF  -3.5 ps  q_rd_data[2] to refill_column[1], 33 endpoints
   hold/shift/FF -5.1 ps  tag_stage_q[9] to col_tag[9], 45 endpoints
   slew/SS       0.3288 ns at u_bank_head.gen_bank[20].u_next_gate.u_icg/SE (limit 0.32), 3 pins

The crossing needs more than the 16 ps added for the flow's repair, and the
refill data registers, which capture the SRAM's read data from a port, now
sit behind their gate and need the same treatment as the port registers.
The scan-enable net is held by case analysis in both modes, so repair leaves
it alone, as it did ``test_mode`` before that port got a buffer of its own
(``flow/channel/pre_cts.tcl``); it needs the same. The record check fails on
power and wire length, against release 1.0's recorded figures.

Power by unit (``scripts/unit_power.py`` on the sign-off run)::

   ===============  ==========  =====  ===========  ==========  =====  ===============  ===========  ==========  ===========  ==========
   Unit             Flops (mW)  Flops  uW per flop  Gates (mW)  Gates  Clock tree (mW)  Clock cells  Other (mW)  Macros (mW)  Total (mW)
   ===============  ==========  =====  ===========  ==========  =====  ===============  ===========  ==========  ===========  ==========
   gen_bank[*]          0.1552    576        0.269      0.0135     24           0.0870           72      0.0000       0.0000      0.2557
   u_act_request        0.0220     58        0.380      0.0013      2           0.0120            9      0.0000       0.0000      0.0354
   u_age_matrix         0.0834    309        0.270      0.0138     21           0.0773           67      0.0000       0.0000      0.1745
   u_bank_head          0.0998   2160        0.046      0.0149     48           0.0667          458      0.0000       0.0000      0.1813
   u_channel_timer      0.0636    120        0.530      0.0058      8           0.0406           26      0.0000       0.0000      0.1099
   u_clock_divider      0.0162     11        1.473      0.0000      0           0.0109            4      0.0000       0.0000      0.0271
   u_command_out        0.0787     98        0.803      0.0000      0           0.0000            0      0.0000       0.0000      0.0787
   u_config_regs        0.0191    105        0.182      0.0003      1           0.0006            9      0.0000       0.0000      0.0200
   u_issue_select       0.0748     74        1.010      0.0000      0           0.0000            0      0.0000       0.0000      0.0748
   u_queue_refill       0.0844    310        0.272      0.0106     27           0.0454           91      0.0000       0.0000      0.1404
   u_sequence_hold      0.0044     10        0.442      0.0008      1           0.0032            3      0.0000       0.0000      0.0084
   (top)                0.0321     32        1.004      0.0000      0           0.7528          376      0.6105       0.0000      1.3953
   ---------------  ----------  -----  -----------  ----------  -----  ---------------  -----------  ----------  -----------  ----------

The flops' power fell from 1.392 to 0.734 mW and the clock tree's from
1.40 to 1.10 mW. The ungated flops left are those listed in the
specification (``u_issue_select``, ``u_command_out``, the dividers, the reset
copies and the port registers), at about 1.0 uW each.

Layout pictures: ``runs/mce_channel_route_r23.png`` and
``runs/mce_channel_gates_r23.png`` (1,011 pixels high).

Top tree stage
--------------

Two tries of the tree stage with ``cts_post.tcl`` reduced to report and
write the database (no repair) showed where the hold endpoints came from.
With the SRAM gates hung on register leaves, 1,836 endpoints failed hold on
the estimate, from the lanes' staging slots to the SRAM write pins (about
400), the request ports to the stream ports' input registers (98) and the
partitions' read addresses to the SRAM read pins (42). The gates had climbed
towards their target onto the root net of the free register tree, whose 368
flops then trailed the gated ones by up to 85 ps (664.5 ps latest flop). With
the SRAM branch the latest flop came to 620.2 ps and 294 endpoints were
left, all at the stream ports and the arbiter's configuration registers, up
to -69.6 ps. The full tree stage then closed hold on the estimate with 2,347
hold buffers (1,781 endpoints repaired to the 8 ps margin).

::

   FLW-0940 Free flops 368 at 575.3 ps, gated flops 3377 at 588.4 ps, 13 delay buffers on the free trunk
   FLW-0948 Partition pins by H-tree with 2 delay buffers: latest pin 281.3 ps, target 284.5 ps
            (latest flop less 19.1 ps estimate bias and 317.8 ps derated view latency)
   FLW-0934 SRAM branch with 11 delay buffers: mean SRAM pin 528.2 ps, target 531.0 ps
            (earliest lane flop 551.0 ps less 20.0 ps)
   RSZ-0032 Inserted 2347 hold buffers.

Global-route report of the top (``5_1_grt_slow_summary.txt`` and
``5_1_grt_fast_summary.txt``)::

   slow: setup worst slack 184.2 ps, TNS 0.0 ps; hold worst slack 35.5 ps
   top flops: 3745, arrival 531.6 to 595.2 ps, mean 566.4
   SRAM clock pins: 16, arrival 499.5 to 508.8 ps, mean 504.7
   clk_core insertion 637.9 ps, skew 95.7 ps over flops, SRAM pins and partition flops
   fast: setup 423.6 ps; hold worst slack 14.4 ps; insertion 381.4 ps, skew 69.2 ps
   global route overflow: 0; cells 26,332, 3,643.3 um2; die 191.43 x 317.52 um

The insertion of 637.9 ps at SS is over the 600 ps limit on the estimate,
and the skew leaves 4.3 ps of the block's 100. The gated flops sit one gate
and a subtree below the tree builder's macro level, and the whole top tree
now runs about 60 ps deeper than in release 1.0 (mean flop 566 against
about 510 ps). This is open: the next attempt is to give the mapper lanes'
gates, which clock 90% of the top's flops, a shallower subtree (a gate for
two banks in place of one, or the tree builder's macro clustering) and to
take the free trunk's delay buffers against the partitions rather than the
gated flops.

Layout pictures at global route: ``runs/mce_top_grt_r23.png`` (cells by
kind) and ``runs/mce_top_gates_r23.png`` (each gate's flops in a colour of
their own, gates in black, free flops grey).
