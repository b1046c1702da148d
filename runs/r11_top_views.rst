r11: the top on partition views with wire delay
===============================================

The partition views were written again from the r07 partition with the
extraction read back and via resistance set (``make abstract-channel``,
``flow/channel/abstract.tcl`` of commit 002821e), and the top was built from
synthesis with them (``make final-top``, 8 threads). The views' clock
latency:

==========  ==============  ==============
Corner      views of r10    views of r11
==========  ==============  ==============
SS          182.7 ps        266.8 ps
FF          104.2 ps        160.4 ps
==========  ==============  ==============

The tree now brings the partitions' clock pins in earlier, so that their
flops land with the top's. The flow's reports (one session a corner, the
partitions' flops read as pin arrival plus view latency):

==============================  ============  ============  ============
Figure                          CTS           global route  final
==============================  ============  ============  ============
Setup WNS at SS (ps)            +204.9        +182.9        +177.6
Hold WNS at SS (ps)             +25.3         +27.4         +27.6
Hold WNS at FF (ps)             +14.9         +15.0         +12.5
clk_core insertion at SS (ps)   503.5         517.0         491.5
Skew at SS (ps)                 55.2          39.0          50.8
Skew at FF (ps)                 56.8          41.3          48.9
==============================  ============  ============  ============

Detailed routing reached 0 violations after 29 iterations (about 90 minutes
with other runs on the machine). Global-route overflow 0, 26,337 cells (taps
and fill left out), die 193.21 x 326.70 um.

Flat timing
-----------

``make flat-timing`` (the top with eight copies of the r07 partition netlist
and sign-off's SPEF of both levels) passes in all four sessions::

   mode   corner  setup_wns  setup_tns  hold_wns  unconstrained  verdict
   func   slow         11.2        0.0      10.9              0  PASS
   func   fast            -          -       0.1              0  PASS
   shift  slow       1204.0        0.0      10.9              0  PASS
   shift  fast            -          -       0.1              0  PASS

The cross-level path that missed by 24.2 ps in r10 now has margin (request
inputs hold +27.6 ps at FF). The command ports meet their budgets with room:
column commands setup +1,299 ps and hold +52.7 ps at FF, row commands setup
+2,811 ps and hold +51.2 ps. The worst hold at FF, +0.1 ps, lies inside
partition 4 on a scan path (``next_same_q`` to ``held_onehot_q[1]``/SI),
where the partition's own run reads +2.6 ps: the top's clock edge reaches
the partition slower than the ideal edge of the partition's own run.

Clock report
------------

``make clock-report`` on the same data passes at both corners:

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
clk_core leaves, block (ps)         451.3 to 534.4  264.5 to 333.9
Block skew (ps)                     83.0            69.4
Skew in each partition (ps)         43.5            32.5
Divided clocks, latest leaf (ps)    518.7           318.3
clk_core to divided, command regs   -15.4 to +10.4  -18.8 to -2.7
==================================  ==============  ==============

On r10 the block skew had been 183.0 ps at SS and 121.2 ps at FF.

Sign-off
--------

``signoff run signoff/mce_top.toml -j 12 --record``: ``SIGNOFF OPEN``, 26
checks pass, and gatesim, constrained and levels are open in
``signoff/pending``. Setup +177.6 ps at SS (shift +1,204 ps), hold +12.5 ps
at FF (at an SRAM write-data pin, an estimate on the typical-only view),
every pin inside Liberty's slew and the clock pins' 60 ps (worst 22.3 ps),
DRC 0 over 258 rules, LVS clean with the partitions traced to their pins,
IR drop 0.44% on VDD, 57.95 mW on the workload (estimate), mutants 30 of 30
and 18 of 20, coverage 100% of lines and 98.6% of branches. The four
branches missed are the post-reset guards of the assertion counters, which
no run can reach from a zero start.

``make scan-flush-top`` passes every chain of the block (34,795 flops on 34
chains; the top's own chains hold 1,954 and 1,953 flops). ``make measure``
gives the top's SLVT share as 6.6% and the block's as 11.3%, and fails the
partition's utilization (66.9%, open). ``make handoff`` wrote both levels'
GDS, LEF, Liberty for three corners, netlists, SPEF and SDC.
