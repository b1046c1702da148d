Testbench against three one-line faults
=======================================

The testbench of commit da46d50 adds a case for each of three faults, each
one line of the RTL (``doc/design_review.rst``, "One-line faults with tests
of their own").
This record shows the testbench of da46d50 on its own RTL and on three
copies of the checkout, each with one fault and nothing else changed, from
``signoff run signoff/mce_top.toml --only design,bench --out <folder>`` on
one machine, the copies run side by side. The runs and seeds are those of
``designs/mce_top.json``.

==========  ====================================================  ===================================
Copy        Change to the RTL                                     Bench
==========  ====================================================  ===================================
none        --                                                    16 of 16 items passed
fault 1     ``rtl/top/address_mapper.sv`` line 118:               15 of 16: run ``directed`` fails
            ``same_as_other[2 * k +: 1] == 2'b00`` in place of
            ``+: 2`` in ``strict_ready``
fault 2     ``rtl/top/power_arbiter.sv`` line 247:                15 of 16: run ``budget`` fails
            ``grant_q[POINTER_W'(i) - pointer_q]`` in place of
            ``+ pointer_q`` in the scan for ``last_rotated``
fault 3     ``rtl/channel/config_regs.sv`` line 64:               15 of 16: run ``config`` fails
            ``rfc_load <= 10'(RST_TRFC + 4)`` in place of
            ``+ 3``
==========  ====================================================  ===================================

Each fault fails only the run that holds its case.

RTL of da46d50
--------------

::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 289 s
           note: the runs took 56 s in all; over 40 s makes gatesim and
           mutants slow

The new cases print (run ``directed``, ``budget``, ``config``)::

   CASE paired_arrivals: reads for channel 0 accepted at 14104 on both
     streams, stream 0's issued at 14119, stream 1's at 14123
   CASE rotation: 49 ACTs from edge 6815, 47 waits checked, 2 crossed by
     refresh, first channels 4 5 6 7 0 1 2 3 4 5 6 7 0 1 2 3
   CASE config reset: channel 0 REF at 6001 and first ACT 480 cycles
     later, tRFC reset value 480

The twelve runs simulate 171 us together, against 170 us for the
testbench of 4aca97f on the same RTL (an earlier run on the same
machine, 44 s). The wall time of unchanged runs moved by up to
60% between the two (run ``stamp``: 8.1 s and 12.9 s for the same 37 us),
so the 56 s is mostly the machine's speed at the time; the new cases add
about 1% of simulated time.

Fault 1: ``address_mapper.sv`` line 118
---------------------------------------

::

   FAIL  bench        15 of 16 items passed, 295 s
     fail run/test=directed,seed=4: BENCH FAIL (2 errors)
   ERROR cycle 14119 (17649000): channel 0: tag 345 issued ahead of older
     tag 344 in bank 3
   ERROR cycle 14256 (17820000): paired_arrivals: request 1 issued at
     14119, not after request 0 at 14123

Stream 1's read leaves first. By the take rule, stream 1 leads, and the
fault lets it take that read on the edge it lands, on the same edge as
stream 0's older read, so it goes into the channel first (read from the
RTL, not traced).

Fault 2: ``power_arbiter.sv`` line 247
--------------------------------------

::

   FAIL  bench        15 of 16 items passed, 342 s
     fail run/test=budget,seed=7: BENCH FAIL (20 errors)
   ERROR cycle 7602 (9503000): rotation: channel 6 got two ACTs (the
     second at 7365) while channel 0, which asked in every slot, waited
     from 7339 to 7445
   ERROR cycle 7602 (9503000): rotation: channel 3 got two ACTs (the
     second at 7369) while channel 0, which asked in every slot, waited
     from 7339 to 7445

and 18 more of the same kind, where the run stops at the bench's limit of
20 errors. The earlier budget phases run differently under the fault, so
the case starts at edge 7339 here.

Fault 3: ``config_regs.sv`` line 64
-----------------------------------

::

   FAIL  bench        15 of 16 items passed, 344 s
     fail run/test=config,seed=8: BENCH FAIL (1 errors)
   ERROR cycle 6534 (8168000): config reset: channel 0's first ACT 484
     cycles after its REF at 6001, the reset tRFC is 480

The ACT at 484 cycles keeps every DRAM rule; only the case's exact check
reports it.
