r09: ECO round on the routed partition
======================================

The partition of r07 failed two sign-off items, both on slew after
extraction: 71 data pins over Liberty's 320 ps at SS (worst 349 ps at
``_35575_/B``), and three register clock pins over 60 ps at TT (worst
80.5 ps). The flow had repaired slew on global-route estimates with no
margin. The clock pins sit on two gated leaf nets of ``u_bank_head``, far
from their leaf buffer::

   clknet_2_3__leaf_u_bank_head.gen_bank[3].head_clk  BUFx8 at (23, 102) um
     head_valid_q at (21, 37) um, 95.3 ps at SS
     head_write_q at (23, 68) um, 88.6 ps at SS
     the other nine sinks within 22 um of the buffer, 66 to 68 ps

``flow/common/eco.tcl`` is an ECO round on the routed database, run as the
hook after density fill (``make final-channel CHANNEL_ECO=1``), in a copy of
the partition's build folder. It extracts the partition, gives each clock
sink over 60 ps at SS and more than 30 um from its leaf driver a local
BUFx4f, runs repair_design 12% inside the slew limit, places only new and
resized cells, and routes.

Extraction
----------

The first round read no slew violation at all. OpenRCX takes via resistance
from the technology, which the platform's LEF leaves at zero, and the timer
sees an extraction only once its SPEF is read back. With the vias set from
the platform's ``setRC.tcl`` (``flow/common/via_rc.tcl``) and the SPEF read
back, the round's own figures before any change equal sign-off's on r07:

=====================  ==========  ==========
Figure                 sign-off    ECO round
=====================  ==========  ==========
Slew violations, SS    71          71
Setup WNS (ps)         +14.3       +14.29
Hold WNS (ps)          +2.6        +1.01
=====================  ==========  ==========

The same omission had left the partition views without wire delay (run
r10).

Changes
-------

Five local clock buffers (eight sinks on five leaf nets) and 61 buffers on 31
data nets, with one cell resized: 67 new or changed cells, 106 nets.

Routing
-------

``global_route -start_incremental`` on a database read from disk guides every
net afresh. Detailed routing with the old wires left in place stood at
966,250 violations after its first pass and was stopped. With every signal
wire removed (27,071 nets) and only the placement kept, detailed routing
reached 0 violations, and slew and capacitance were clean at all three
corners. Setup went to +47.7 ps, but hold to -12.0 ps (worst over the
corners), because the new routes differ from those that hold was repaired
on. The round now repairs hold after routing, to 5 ps on its own
extraction, and routes the nets of the hold buffers again in the same
session, where the global routes are kept.

In the third attempt the hold round found 56 endpoints, inserted 56 buffers
and routed their 112 nets again. That detailed route stood at 2,180
violations after its first pass, against 10,217 for the whole partition, so
the router had not confined itself to those nets. The run was stopped there,
because the top's rebuild (r11) needed the machine. The ECO round therefore
stays opt-in (``CHANNEL_ECO``), the partition of record is still r07, and
both slew items stay open.

=======================  ============  ============  ============
Attempt                  Slew at SS    Hold (ps)     Routing
=======================  ============  ============  ============
r07 (start)              71 pins       +1.0          clean
1, old wires kept        --            --            966,250 after pass 0, stopped
2, all wires rerouted    0             -12.0         0 violations
3, with the hold round   0 (before     56 endpoints  2,180 after pass 0,
                         hold round)   repaired      stopped
=======================  ============  ============  ============

Not run: sign-off on any attempt, and the views of an ECO'd partition.
