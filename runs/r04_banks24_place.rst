r04: both levels placed at 24 banks
===================================

This run took the RTL of commit 7d81d85 (24 banks, the wrapping refresh
counter, a registered reset copy in every unit) through ``make place-channel``,
``make abstract-channel`` and ``make place-top`` with the default thread
counts (6 for the partition, 4 for the top).

The first simulation at 24 banks failed every testbench run from cycle 569 on.
The RTL was not at fault. Verilator 5.046 drops ``push_back`` on a queue held
in an unpacked array whose size is not a power of two when the index is a
variable, and the testbench kept each bank's expected order in such an array.
A directed case also named bank 31, which aliases at 24 banks. Both were
changed in the testbench, and the same RTL then passed at 16, 24 and 32 banks.

Partition, from ``3_place_summary.txt`` and ``floorplan/mce_channel.json``:

=========================  ==============  ==============
Figure                     32 banks (r02)  24 banks
=========================  ==============  ==============
Synthesized cells          32,279          24,574
Outline (um)               51.84 x 155.52  45.36 x 136.08
Placed cells (no taps)     31,521          23,785
Utilization                62.3%           61.5%
Setup WNS at SS            +48.0 ps        +98.8 ps
Hold WNS at FF             -2.2 ps         -2.3 ps
SLVT share                 15.4%           12.7%
=========================  ==============  ==============

The worst partition paths no longer start at the reset register. They are now
the column command staging paths into ``u_command_out`` and the bank timer
loads, with 98.8 ps to spare.

Top, from ``3_5_place_dp_summary.txt``: die 193.21 x 326.70 um, channels
between partitions 2.06 to 2.26 um, setup WNS +316.2 ps, hold -11.6 ps at FF on
SRAM write pins before any hold repair, 23,886 cells (159% of the planned
15,000), SLVT 8.7%. The top's size did not fall with the bank count, because
the mapper lanes' staging FIFOs and stream ports dominate and the reset copies
were added. It stays within the 1.5 times the configured 30,000 that sign-off
allows, and is reported as over plan.

Not run: clock tree, routing, hold repair, and timing with real clocks.
