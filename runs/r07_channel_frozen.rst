r07: the partition on the frozen RTL, from synthesis to GDS
===========================================================

``make final-channel`` on commit 27d7854 (the frozen RTL, with the r06
global-route adjustments), NUM_CORES 6 up to global routing and 12 for
detailed routing. Detailed routing was first started at 6 threads, stopped in
its second iteration, and started again from the global route at 12;
iteration 0 gave the same 10,167 violations at both counts.

Synthesis gave 24,329 cells (24,744 for the same function before the
assertion guard changed the netlist's structure). The clock tree step placed
the divider tap as in r05::

   [INFO FLW-0934] Divider tap on clkbuf_0_clk_core, 69.8 um from the divider flops, arrival 106.8 ps, leaf mean 298.7 ps.
   [INFO FLW-0935] u_clock_divider.u_col_mux.u_ao drives 25 registers through one buffer and 1 other pins directly, 6 tree buffers and 1 dummy loads removed.

Hold repair added 2,548 buffers after the tree and 369 at global route.
Global routing had no overflow (M2 59%, M3 61%, M4 35%, M5 42%, M6 3.5% of the
adjusted capacity), no antenna violation, and setup WNS went from -23.4 ps to
+21.5 ps in its repair (estimates).

Detailed routing:

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          10,167      12
1          1,581       22
2          1,211       18
3          28          17
4, 5       2           4
6          0           1
=========  ==========  ========

Against r06 the adjustments cut the count after iteration 1 from 2,049 to
1,581 and the run reached zero. The route has 164,670 um of wire and 308,663
vias. Detailed routing took 84 minutes in all, against about 40 minutes to GDS
that the flow's guidance gives for this size, and is the longest step of the
partition.

Cells and taps without filler take 3,869 um2 of the 5,785 um2 core (66.9%,
against 62% in the specification; ``doc/spec.rst`` gives the outline that 62%
needs).

The sign-off run of this database is recorded in ``runs/signoff_channel.txt``
where it finished; the README says which checks it reached.
