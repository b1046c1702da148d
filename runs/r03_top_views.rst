r03: top floorplan with the partition views
===========================================

The top's floorplan step (``make place-top``) hung in ``check_setup`` for 14
minutes once the real partition Liberty views replaced the placeholders. The
views had been written with the partition's forwarded-clock definitions
(``clk_col_out`` on ``col_clk``, ``clk_row_out`` on ``row_clk``), which gave
each view an arc from ``col_clk`` to itself and from ``row_clk`` to itself.
OpenSTA's search for the top's generated clocks on those pins then looped.
Disabling the two arcs in a copy of the views let the run finish, which
confirmed the cause.

The partition SDC now leaves the forwarded clocks out when it is read for a
view (``::abstract_view``), and a typical-corner view is written beside the
slow and fast ones, each in a session of its own.

With the corrected views the top placed at 219.08 x 359.64 um, channels of
2.16 um between partitions, setup slack +315.9 ps after global placement and
+314.4 ps after detailed placement at SS (ideal clocks, placement-stage
views, so an estimate), hold -8.3 ps at FF on SRAM write pins before repair,
and 23,694 placed cells against 15,000 planned.
