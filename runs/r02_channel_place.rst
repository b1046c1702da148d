r02: partition placement and timing-driven global placement
===========================================================

``make place-channel`` at 32 banks, NUM_CORES 6. With
``GPL_TIMING_DRIVEN = 1`` global placement stopped at its first timing
reweight, in every retry and with one corner as well::

   6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   7# sta::RequiredVisitor::visit(sta::Vertex*)
   9# sta::Search::findRequireds(int)

The abort comes from the resizer's rebuffering inside the timing-driven mode,
and is deterministic. We turned timing-driven global placement off for the
partition and removed the synthesis buffers in a pre-placement hook instead,
so that placement sees the real netlist. Placement then weighs wire length
and routability only, and timing is repaired after it.

=============================  =========  ====  ==============  ===========
Stage                          Setup WNS  TNS   Hold WNS (FF)   Utilization
=============================  =========  ====  ==============  ===========
global placement, repair       +51.9 ps   0     -2.4 ps         62.3%
detailed placement             +48.0 ps   0     -2.2 ps         62.3%
=============================  =========  ====  ==============  ===========

The 30 worst paths all started at ``rst_n_in_q``, which drove every
synchronous reset through about 14 repair buffers (560 ps). The hold misses
are input-port registers with a minimum input delay of 0, left for hold repair
after the clock tree. Not checked: the clock tree, routing, and timing-driven
placement itself.
