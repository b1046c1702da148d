r21: release 1.0 built again, the power baseline of release 1.1
================================================================

Release 1.1 gates the clocks of both levels. Its power is measured against
release 1.0, so we built tag v1.0 (commit a0125c3) again on this machine:
``make signoff NUM_CORES=15 RECORD=1`` on a clean clone in an empty build
folder, at the lowest scheduling priority beside the 1.1 work. The final
netlists have the same SHA-256 as r19's and r20's (partition 951e78c4f959,
top 44e13a136443), and every sign-off figure equals r20's. The partition
signs off (SIGNOFF PASS, 27 passed); the top is OPEN on its two 'tool:' rows
only (28 passed, constrained open). Partition to GDS took 5,887 s and the
top 3,309 s, against 8,480 s and 6,120 s in r20 on the earlier machine.

The tables below come from the sign-off runs' ``power/instances.tsv`` and
``report.json`` (workload run, TT corner, extracted parasitics), summed by
``scripts/unit_power.py`` (``make unit-power``). Flops are the sequential
cells, gates the ``ICG`` cells, the clock tree every instance named ``clk*``
and every clock driver that the run lists in ``power/clocks.log``. Logic
cells carry no unit in their names, so they all fall under "(top)". The
gated share comes from ``scripts/gate_share.py`` (``make gate-share``) on
the final netlists, which traces each flop's clock pin back through the tree
to a gate, a port or the root clock mux.

Power by class
--------------

======================  ===========  ========================================
Figure (mW)             Partition    Top (block figure, and the top's own)
======================  ===========  ========================================
power_mw                3.4852       57.2366 (own 8.0747)
internal_power_mw       2.3017       13.9939
switching_power_mw      1.1200       2.2989
leakage_power_mw        0.0635       1.0619
clock_power_mw          1.4240       3.1599
sequential_power_mw     1.3916       3.8239
combinational_power_mw  0.6696       1.0909
macro_power_mw          0            49.1619 (partitions 27.88, SRAMs 21.28)
======================  ===========  ========================================

The top's own power is power_mw less macro_power_mw. The SRAMs' 21.28 mW
are 9.28 mW from their Liberty on the workload (1.16 mW each) and the 12.0
mW that the top's limits add (1.5 mW each). With the SRAMs at the required
1.5 mW each, and not at 2.66 mW, the block's power is 57.24 - 9.28 =
47.96 mW.

By unit
-------

Partition (sign-off run of r21, ``make unit-power``)::

   ===============  ==========  =====  ===========  ==========  =====  ===============  ===========  ==========  ===========  ==========
   Unit             Flops (mW)  Flops  uW per flop  Gates (mW)  Gates  Clock tree (mW)  Clock cells  Other (mW)  Macros (mW)  Total (mW)
   ===============  ==========  =====  ===========  ==========  =====  ===============  ===========  ==========  ===========  ==========
   gen_bank[*]          0.1544    576        0.268      0.0135     24           0.0857           72      0.0000       0.0000      0.2536
   u_act_request        0.0602     56        1.075      0.0000      0           0.0000            0      0.0000       0.0000      0.0602
   u_age_matrix         0.3085    309        0.998      0.0000      0           0.0000            0      0.0000       0.0000      0.3085
   u_bank_head          0.0992   2160        0.046      0.0149     48           0.0587          422      0.0000       0.0000      0.1728
   u_channel_timer      0.1353    120        1.128      0.0000      0           0.0000            0      0.0000       0.0000      0.1353
   u_clock_divider      0.0192     11        1.746      0.0000      0           0.0109            4      0.0000       0.0000      0.0301
   u_command_out        0.0784     98        0.800      0.0000      0           0.0000            0      0.0000       0.0000      0.0784
   u_config_regs        0.1055    105        1.004      0.0000      0           0.0000            0      0.0000       0.0000      0.1055
   u_issue_select       0.0756     74        1.021      0.0000      0           0.0000            0      0.0000       0.0000      0.0756
   u_queue_refill       0.3130    310        1.010      0.0000      0           0.0000            0      0.0000       0.0000      0.3130
   u_sequence_hold      0.0102     10        1.024      0.0000      0           0.0000            0      0.0000       0.0000      0.0102
   (top)                0.0321     32        1.004      0.0000      0           1.2403          442      0.6696       0.0000      1.9420
   ---------------  ----------  -----  -----------  ----------  -----  ---------------  -----------  ----------  -----------  ----------
   total                1.3916   3861        0.360      0.0284     72           1.3956          940      0.6696       0.0000      3.4852

Top::

   ================  ==========  =====  ===========  ==========  =====  ===============  ===========  ==========  ===========  ==========
   Unit              Flops (mW)  Flops  uW per flop  Gates (mW)  Gates  Clock tree (mW)  Clock cells  Other (mW)  Macros (mW)  Total (mW)
   ================  ==========  =====  ===========  ==========  =====  ===============  ===========  ==========  ===========  ==========
   u_address_mapper      3.2194   3234        0.995      0.0000      0           0.0000            0      0.0000       0.0000      3.2194
   u_clock_reset         0.0271     27        1.004      0.0000      0           0.0019            1      0.0000       0.0000      0.0290
   u_config_unit         0.0422     42        1.005      0.0000      0           0.0000            0      0.0000       0.0000      0.0422
   u_power_arbiter       0.1642    146        1.125      0.0000      0           0.0000            0      0.0000       0.0000      0.1642
   u_queue_sram_*        0.0000      0            -      0.0542     16           0.0000            0      0.0000       9.2800      9.3342
   u_stream_port_*       0.3206    296        1.083      0.0000      0           0.0000            0      0.0000       0.0000      0.3206
   (top)                 0.0504     42        1.200      0.0000      0           3.1038          576      1.0909       0.0000      4.2451
   ----------------  ----------  -----  -----------  ----------  -----  ---------------  -----------  ----------  -----------  ----------
   total                 3.8239   3787        1.010      0.0542     16           3.1057          577      1.0909       9.2800     17.3547

The top's mapper lanes sit inside ``u_address_mapper``. A flop clocked on
every cycle draws about 1.0 uW at TT on the workload; the gated flops of the
partition's bank heads draw 0.046 uW each. The clock tree is 1.40 mW of the
partition and 3.11 mW of the top's own 8.07 mW.

Gated share
-----------

========================  =======  =====  =====  =====
Level                     Flops    Gated  Share  Gates
========================  =======  =====  =====  =====
partition                 3,861    2,712  70.2%  72
top                       3,787    0      0%     16
========================  =======  =====  =====  =====

In the partition every ``bank_fsm`` flop and all but the 24 row-hit bits of
``u_bank_head`` are gated; ``u_queue_refill`` (310), ``u_age_matrix`` (309),
``u_channel_timer`` (120), ``u_config_regs`` (105), ``u_issue_select`` (74),
``u_act_request`` (56) and ``u_command_out`` (98, 48 of them on the divided
clocks) are not. The top's 16 gates clock only the SRAM ports, and all 3,787
flops hang on the root clock mux.

The rest of ``make signoff`` ran as in r20: ``SIGNOFF SCRIPT: 1 of 11 steps
failed``, the top's sign-off, OPEN on its 'tool:' rows only; flat timing,
the clock report, ``make measure``, the scan flush of both levels and the
four-state check passed. Their figures were not compared line by line with
r20's; the netlists they read are the same.
