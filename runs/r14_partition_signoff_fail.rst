r14: first make signoff from a clean checkout, partition fails sign-off
=======================================================================

``make signoff NUM_CORES=14 RECORD=1`` ran in a fresh clone of commit
f73a9df. Two earlier starts of the same command stopped at once and are not
runs of their own: at 6e1d14d the tree stage stopped with ODB-0372 (the
divider's QN net was made dont_touch before its loads had moved, fixed in
677795d), and the start at 9790ac9 was stopped after synthesis to size the
outline again (f73a9df).

The partition reached GDS on the new outline, 44.928 by 134.73 um
(6,053 um2), with no global-route overflow and 0 violations after detailed
routing (76 minutes at 14 threads). Its sign-off then failed three checks,
and the run was stopped before the top was built.

Hold
----

``signoff run`` read hold misses at every corner: 42 endpoints at SS and
112 at FF in func mode, worst -48.5 ps at FF from the column divider's QN to
the scan input of ``col_cmd[1]``, and -35 ps at the inner-edge inputs
(``q_push_bank``, ``sync_pulse``, ``scan_in``).

The flow had repaired almost nothing: 2 hold endpoints at the tree and 2 at
global route, against 142 on the same placement once the cause was removed.
The flow's SDC carries an exception that leaves hold into the 48 command
registers' D pins to sign-off (commit 9790ac9). It was read at the
floorplan, before the scan swap replaced the flops, and OpenSTA wrote it out
without its pins:

::

    1_synth.sdc: set_false_path -hold -from [get_clocks {clk_core}] -to [list [get_pins {u_command_out.col_cmd[0]$_DFF_P_/D}] ...
    2_floorplan.sdc: set_false_path -hold -from [get_clocks {clk_core}]

From the floorplan on, every hold path from ``clk_core`` was false in the
flow. The exception is now made only when the command flops are scan flops
(commit a33842a). Read at the synthesized netlist it is empty, read at the
tree it names the 48 D pins, and the SDC that the tree stage writes keeps
them.

Slew
----

``u_clock_divider.u_col_mux.u_ao/A1`` and the row mux's read 0.336 and
0.335 ns at SS (limit 0.32). The pin is ``test_mode``, which crosses the
partition from its inner-edge pin to the divider cluster at the outer edge.
``buffer_ports`` leaves it alone because case analysis holds it, so the
SDC's BUFx2 drove the whole wire. ``flow/channel/pre_cts.tcl`` now puts a
BUFx4 beside the port. At global route on r14's placement the two pins read
0.192 ns.

Port skew
---------

Sign-off's port-register skew read 66.0 ps at SS against 62.5: five of the
15 ``refill_row`` registers, which capture ``q_rd_data``, arrived 40 to 50 ps
after the mean port register. At the tree they had been within 17 ps of it
(placement parasitics, clock wire estimated on M5). Their leaf buffers hang
on a level-3 buffer in the middle of the partition whose net spans 89.5 um,
and one of their leaf nets spans 55 um, although the leaf clusters were set
to 20 um. Global routing reproduces the lateness, so the tree was judged
there, on r14's placement, with the trees of three settings:

================================================  ============  ============  ============
Figure at global route, SS                        clusters      distance      own
                                                  12 in 20 um   30 um added   clusters
================================================  ============  ============  ============
port registers, latest against their mean (ps)    +60.7         +41.9         +12.3
``clk_core`` leaves, mean (ps)                    382.5         348.9         361.0
worst register clock-pin slew (ps)                83.3          73.0          61.5
hold buffers at the tree                          187           150           184
================================================  ============  ============  ============

The tree builder's own clusters (10 sinks within 50 um here) win on every
line, and ``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` were taken out.
``set_routing_layers -clock M4-M6`` before global routing was tried as well
and changed nothing: the congestion report and the timing were identical to
the last digit.

Not checked
-----------

The top was not built on this partition, and the sign-off run was stopped
in its DRC check, so its report has no verdict. Figures above come from
``build/signoff_logs/mce_channel.out`` and the timing reports of that run.
