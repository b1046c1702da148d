r10: the top from its clock tree, with legal netlist names
=========================================================

The sign-off run on r08 stopped in eight checks at the top netlist, where a
test_mode column buffer and its output net shared a name. ``flow/top/cts_pre.tcl``
now names the buffers ``test_mode_column_N_buffer``, and the top flow repairs
slew 15% inside Liberty's limit (``SLEW_MARGIN``), since 12 pins of r08 read
up to 354 ps at SS after extraction. ``make final-top`` ran from the clock
tree with the partition views of r07, at 8 threads (``TOP_CORES``).

Global route repaired 7 slew nets with the margin (8 buffers) and 151 hold
endpoints. Detailed routing reached 0 violations in 21 iterations. The
flow's own reports (``flow/top/layout_report.tcl``, one session a corner):

==============================  ============  ============  ============
Figure                          CTS           global route  final
==============================  ============  ============  ============
Setup WNS at SS (ps)            +186.6        +165.9        +170.2
Hold WNS at SS (ps)             +39.6         +39.9         +39.1
Hold WNS at FF (ps)             +14.9         +15.0         +12.9
clk_core insertion at SS (ps)   387.9         406.0         379.4
Skew at SS (ps)                 35.4          36.9          37.3
Skew at FF (ps)                 26.4          21.1          23.5
==============================  ============  ============  ============

Cells 26,395 (taps and fill left out), die 193.21 x 326.70 um, overflow 0.

Sign-off
--------

``signoff run signoff/mce_top.toml -j 8 --record`` now reads the netlist in
every check. Electrical passes (the slew margin held), as do slack (setup
and hold on the partition views), clocks, parasitics, equiv, rtl, power, ir,
lvs, routing, macros, grid, placement, sdc, exceptions, bench and coverage.
New findings:

- structure: 32 unread inputs, ``req0_data[47:32]`` and ``req1_data[47:32]``,
  which both packet formats ignore. They are now listed under ``[[allow]]``
  with that reason.
- crossings: 400 crossings from the partitions' command outputs to the top's
  command ports, read as asynchronous because the partition view has no
  clock arc to them. They are now listed as scheme ``other`` with the reason
  (source-synchronous outputs beside their forwarded clock); flat timing
  times them. A run with ``--only structure,crossings`` passes both.
- gatesim: ``test=shift`` fails from every start, with a partition assertion
  (``bank_head.sv:144``) about 40 cycles after reset is released::

     %Error: bank_head.sv:144: Assertion failed in mce_top_tb.dut.u_u_channel_1.u_bank_head.gen_bank[0]: 'assert' failed.

  The partition's own gatesim of the same test passes. It is open, with its
  diagnosis in ``signoff/pending``.

Flat timing
-----------

``make flat-timing`` on this run's extraction (the top with eight copies of
the r07 partition netlist and SPEF) met setup everywhere (+12.2 ps at SS in
func) and failed hold at FF by 24.2 ps::

   Startpoint: u_address_mapper.g_lane[0].u_lane.push_index_q[2]$_DFFE_PP_
   Endpoint: u_channel_0/u_queue_refill.push_bank_in_q[2]$_DFF_P_
                           189.55  189.55   clock network delay (propagated)
                           311.06  311.06   clock network delay (propagated)
                                    -24.18   slack (VIOLATED)

The partitions' flops sit 121 ps behind the top's at FF, where the tree was
balanced to the view's clock latency of 104 ps. The partition's own run puts
its flops 161 ps behind its clock pin. ``flow/channel/abstract.tcl`` called
extract_parasitics but never read the result back, so the views of r06 to
r08 and r10 carry no wire delay: latency 104.2 ps at FF and 182.7 ps at SS.
With the SPEF read back the same database gives 160.4 ps and 266.8 ps. The
views are written again that way, and the top is built again from synthesis
(run r11). Sign-off's own top slack, which reads the same views, could not
see this.
