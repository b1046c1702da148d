r32: make signoff of 50133a1, cut after the partition
=====================================================

Run r32 is ``make signoff NUM_CORES=12 RECORD=1`` on a fresh clone of commit
50133a1 in an empty build folder, the first layout of the stream, hold-limit
and cancel corrections. The run was stopped in the top's detailed routing, so the
top's sign-off, flat timing, the clock report, the top's scan flush, the new
``scan_enable`` and top-endpoint checks and ``make divider-phase`` did not
run. Commit 50133a1 is not the final RTL: f408691 changes one expression of
``sequence_hold.sv`` (the clear of a head's trailing mark now comes before
the marks of a head written on the same edge), so this layout is a measure
of the corrections' cost, not a hand-off. Its figures stay out of
``runs/signoff.csv``, which keeps r31's.

The partition's steps:

.. code-block:: text

   PASS  channel-gds  (14427 s)
   PASS  channel-views  (112 s)
   PASS  scan-channel  (21 s)
   PASS  signoff-channel  (523 s)
   SIGNOFF PASS mce_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The layout steps took 4.0 hours against r31's 2.9, at 12 threads in place of
15 and beside CI runs and simulations on the same machine, so the times do
not compare. The final stage's hold round found 622 endpoints under its
margin and inserted 540 buffers (r31: 474).

=========================================  ==================  ==================
Figure (sign-off unless noted)             r31 (ca46d6b)       r32 (50133a1)
=========================================  ==================  ==================
synthesized cells                          24,476              25,585
die area                                   6,053.1 um2         6,293.2 um2
utilization (``make measure``)             64.4%, fails        63.8%, passes
SLVT share (``make measure``)              10.4%               9.8%
setup, func SS                             +35.8 ps            +99.1 ps
hold, func SS / TT / FF                    +23.5 / +11.0 /     +23.0 / +12.3 /
                                           +3.9 ps             +5.5 ps
hold, shift FF                             +4.1 ps             +5.5 ps
port skew, clk_core SS                     29.1 ps             24.9 ps
clock-pin slew, TT                         32.3 ps             39.2 ps
IR drop, VDD / VSS                         0.20 / 0.19%        0.18 / 0.21%
power, workload at TT                      2.410 mW            2.614 mW
mutants, all / control                     28 of 30, 20 of 20  27 of 30, 20 of 20
coverage, lines / branches                 100%, 99.5%         100%, 99.5%
scan flush                                 pass                pass
=========================================  ==================  ==================

By cell name in sign-off's ``power/instances.tsv`` (not sign-off's own
classes), the 2.614 mW are 1.137 mW of clock buffers and gates, 0.793 mW of
flops, 0.684 mW of other logic, with 0.050 mW of leakage included. The 0.2 mW
more than r31 have not been split by unit (``make unit-power`` needs the
top). The netlist is 1,109 synthesized cells larger, with the trailing and
starved marks and hold counter of ``sequence_hold`` and the cancel-edge
readiness of ``issue_select`` on the free clock, and the group terms of
``age_matrix``. The die grew with
the synthesized count, as ``flow/floorplan.py`` sizes it, and stays under
the specification's 6,652 um2.

The worst setup path is now ``channel_id[2]`` to the refresh due point, and
the worst hold at FF is a scan path inside ``u_bank_head``
(``next_seq_q[8]`` to ``next_seq_q[7]/SI``).

The partition's mutant draw has a new survivor in unchanged code,
``config_regs.sv`` line 33, ``cfg_valid_in_q`` stuck at 1: the top's
broadcast bus holds its last packet between writes, so writing it again on
every edge changes nothing the testbench can see. It is not yet answered by
a test.

The top had passed global route and was in its third detailed-routing
iteration (1,758 violations) when the run was stopped. At global route, on
global-route parasitics (an estimate), it read setup +154.5 ps at SS and
hold +15.0 ps at FF (worst at ``u_power_arbiter.budget_q[4]/SI``), with
27,127 instances, 16 of them macros, and 97 hold buffers from the tree stage.

Not run: the top's detailed routing and final stage,
sign-off of the top, flat timing with the new ``scan_enable`` check, the
clock report, the top endpoint check on a final report, the top's scan
flush, the four-state check on the layout and ``make divider-phase``.
