r01: partition size against BANKS
=================================

The first synthesis of ``mce_channel`` (``make synth-channel``, ORFS Yosys,
flat, LVT RVT SLVT at the SS corner, ``-noabc``) gave 36,669 cells for the
first RTL and 32,279 cells for the first complete RTL, both at 32 banks. The
plan is 25,000 cells a partition. We synthesized the same RTL with ``BANKS``
set to 16 and 24 in a copy of ``rtl/mce_pkg.sv``, with the same settings.

======  =======  ===============  ========  ===========
BANKS   Cells    Cell area (um2)  Flops     BUFx2
======  =======  ===============  ========  ===========
16      15,728   2,036            2,607     387
24      24,144   3,101            3,790     635
32      32,279   4,151            5,005     861
======  =======  ===============  ========  ===========

The count grows by about 1,000 cells a bank, so 24 banks come nearest the
planned 25,000 and are within the 16 to 48 that the architects accept.
``BANKS`` is therefore 24, with ``floor(128 / 24) = 5`` queue entries a bank
(120 of the 128 SRAM entries in use) and the packet's bank field taken modulo
24. The command rate does not change.

The first simulation at 24 banks failed every testbench run from cycle 569
on (per-bank order and ACT rows), while 32 banks passed. See r04.
