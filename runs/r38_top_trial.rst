Run r38: trial of the top with the command ports clear of the M5 straps
=======================================================================

A trial, not a run of record: the top's stages of commit 146654e from
synthesis to detailed routing, in a folder of its own, on partition views
written from the tree stage (``4_cts.odb``) of run r37's partition, with
``flow/channel/abstract.tcl`` and ``ABSTRACT_SOURCE=4_cts``, one corner a
session. Such views rest on placement parasitics and a clock latency that
the routed partition does not have, so every figure here is an estimate.
The trial's purpose was to judge the new port placement at global route
and in detailed routing while r37's partition was still being routed. The
stages up to global route ran at 3 threads beside r37, and detailed routing
at 14 threads after r37 was stopped.

Floorplan
---------

``flow/top/pin_place.tcl``, now the hook after the power grid::

   pin_place: 416 command ports, 36 moved clear of the M5 straps

The 36 are 18 on each edge, the same bits of partitions 0 to 3 (north) and
4 to 7 (south), each moved 0.048 to 0.240 um, for example
``col_tag_6[1]`` from x 137.196 to 137.292 um. ``scripts/check_port_tracks.py``
on the floorplan::

   PASS port tracks: 416 command-port pins keep the M5 spacing 0.072 um to 204 M5 power shapes

On a top floorplan with the old rule (every port on its partition pin's
track), made beforehand from the partition's placement views, an odb query
of the same kind found 42 pins within 0.072 um of an M5 strap's column,
among them the eight x positions on each edge whose 16 pins stopped run
r36's detailed routing (``col_tag_2[1]``, ``col_tag_6[1]``,
``row_cmd_0[15]``, ``row_cmd_4[15]`` and their like).

Placement, tree and global route
--------------------------------

================================  ======================  ======================
Figure (flow's reports)           r36 (routed views)      r38 (tree-stage views)
================================  ======================  ======================
hold buffers at the tree, at GRT  2,781, 68               2,083, 48
setup at SS, global route         +177.7 ps               +177.8 ps
hold at FF, global route          +15.0 ps                +14.6 ps
overflow                          0                       0
cells without taps and fill       27,728 (3,720.3 um2)    27,018 (3,659.6 um2)
================================  ======================  ======================

Global route used 25.9% of M2, 23.3% of M3, 23.2% of M4 and 10.0% of M5,
with no overflow on any layer. The worst setup path at SS ends at
``u_address_mapper.second_bank_q[0]``; the worst hold at FF at
``u_address_mapper.g_lane[0].u_lane.gen_slot[3].payload_q[33]``. At SS the
top's flops are clocked 479.5 to 550.9 ps after ``clk_core``'s port, the
SRAM clock pins 458.8 to 467.5 ps, and the partitions' clock pins at 521.2
to 523.0 ps, 92.1 ps over all three (estimate, global-route parasitics).
The tree-stage views read the partition's ``clk_core`` latency at 299.6 ps
at SS; the routed views of r36 are not at hand to compare, which is why
this trial's hold-buffer count says nothing about the record run's.

Detailed routing
----------------

Started at 14 threads; stopped at the start of its third pass, at the end
of the working period. The first two passes ended at 11,765 and 2,849
violations (r36: 11,886 and 3,004)::

   [INFO DRT-0199]   Number of violations = 11765.
   [INFO DRT-0199]   Number of violations = 2849.

The router writes its first violation report only after the fifth pass, so
this trial does not show whether any violation still lies at a command
port's pin; it shows no more than that the first two passes end at counts
like r36's.

What follows
------------

- Resume r37 from the partition's hold round; its top takes the routed
  partition's views and is the run of record for the top. Its detailed
  routing is the first to show whether the 16 violations at command-port
  pins are gone and whether the 8 others of r36 (M2 to M4 at the SRAMs'
  read-data pins) clear.
