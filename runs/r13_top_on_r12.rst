r13: the top on the r12 partition, a narrower band
==================================================

The top was built from synthesis (``make final-top``, 12 threads) with the
views of the r12 partition, the mapper lane of commit 628eb74 (23,056 cells
synthesized against 23,461 in r11), the chains stitched again by clock leaf
after the tree, and a logic band sized from r11's measured growth at 65% of
its rows.

Band
----

Run r11 had sized the band for the synthesized area grown by 30% at 60%
density. It grew by 19% (2,993.6 um2 synthesized, 3,574.8 um2 routed), its
rows were 55% used, and global routing used 19% of the tracks with no
overflow. ``flow/top/floorplan_top.py`` now takes 19% at 65%: the band
comes down from 28.08 to 22.14 um and the die from 193.21 by 326.70 um to
193.21 by 320.76 um (61,975 um2). Global routing on it: no overflow.

Clock tree and repair
---------------------

=====================================  ============  ============
Figure                                 r11           r13
=====================================  ============  ============
chain links on one clock leaf          --            3,520 of 3,785
hold endpoints repaired at the tree    1,152         617
hold buffers at the tree               1,799         1,139
hold buffers at global route           107           89
cells (taps and fill left out)         26,337        25,246
=====================================  ============  ============

Unlike the partition, the top's hold buffers are mostly not on scan links:
a trial tree on r11's placement with the restitch still took 1,691, most of
them ahead of the SRAM write pins (50 ps of hold at every corner) and the
partitions' inputs.

The flow's reports (one session a corner, partitions read through their
views):

==============================  ============  ============  ============
Figure                          CTS           global route  final
==============================  ============  ============  ============
Setup WNS at SS (ps)            +150.6        +128.8        +144.3
Hold WNS at SS (ps)             +23.2         +18.3         +30.0
Hold WNS at FF (ps)             +14.9         +12.9         +7.3
clk_core insertion at SS (ps)   537.2         559.9         530.5
Skew at FF (ps)                 67.4          68.8          75.7
==============================  ============  ============  ============

Detailed routing reached 0 violations after 23 iterations (about 45
minutes).

Slew ECO
--------

The first sign-off run of the routed top failed one item: ``place3456/Y``, a
BUFx3 on the configuration bus across the die, read 323 ps at SS against
320, although global routing had repaired slew 15% inside the limit. The
final stage now extracts the routed top and gives each driver within 5% of
the limit the SLVT cell of the same footprint (``flow/top/eco_vt.tcl``).
Its extraction read that pin at 323.0 ps, as sign-off did. Three buffers
were swapped (``place3456``, ``place3461``, ``place3485``), with no change to
placement or wires.

The same run listed eight new crossings: each partition's ``scan_out[3]``
now leaves a row command register, which the restitch put at the end of
chain 3 and which the partition view leaves without a clock arc. They are
listed in ``signoff/mce_top.toml`` with their reason, and the 'tool:' rows
of ``constrained`` now count those eight ports. A restitch that ends every
chain on a clk_core flop would remove them; it needs a new partition run.

Sign-off
--------

``signoff run signoff/mce_top.toml -j 7 --record`` on the top after the
ECO: ``SIGNOFF OPEN mce_top: 28 passed; open: constrained``, which holds
only the two 'tool:' rows. The levels check reads the partition's PASS.

=====================================  ==============  ==============
Figure (sign-off, extracted)           r11             r13
=====================================  ==============  ==============
setup WNS at SS, func (ps)             +177.6          +137.8
setup WNS at SS, shift (ps)            +1,204          +1,191.5
hold WNS at FF, both modes (ps)        +12.5           +12.7
hold WNS at SS, both modes (ps)        +27.6           +30.0
clock-pin slew at TT, worst (ps)       22.3            31.2
data slew at SS, worst (ns)            0.298           0.301
IR drop, VDD / VSS (estimate)          0.44% / 0.36%   1.40% / 0.41%
power on the workload (mW, estimate)   57.95           55.36
DRC, LVS                               0, clean        0, clean
mutants                                30/30, 18/20    30/30, 19/20
coverage, lines and branches           100%, 98.6%     100%, 98.7%
gate-level simulation                  21 of 22        22 of 22
die (um)                               193.21 x 326.7  193.21 x 320.76
=====================================  ==============  ==============

The worst setup at SS runs from ``req1_valid`` into the stream port, and the
worst hold at FF ends at an SRAM write-data pin (an estimate on the
typical-only view). The drop on VDD rose from 0.44% to 1.40%, at a clock
leaf buffer in the band, which is now 6 um narrower and holds the same
logic; it stays inside the 2% limit. We have not yet looked at whether the
band's own straps or its denser clock leaves cause it.

``signoff run --release`` on the same top fails only on the two 'tool:' rows
of ``constrained``, which the release bars do not accept; the partition
passes under the release bars (``SIGNOFF PASS mce_channel: 28 passed``).
``make scan-flush-top`` shifts the top's chains 32 (1,894 flops) and 33
(1,893 flops) and passes.

The first sign-off run after the ECO failed the routing rules at about
12,000 places (corner spacing on M2 to M7, minimum area on M2 to M5 and
end-of-line rules on M4), and was stopped: the ECO had
written the database from the session in which it extracted, and the
extraction rewrote the routed wires. The extraction now runs in a session of
its own (``flow/top/eco_extract.tcl``), and the second run passes the
routing rules.

Block figures
-------------

``make flat-timing`` (the top with eight copies of the r12 partition
netlist and sign-off's SPEF of both levels) passes in all four sessions:

==============================  ============  ============
Figure (ps)                     SS            FF
==============================  ============  ============
setup WNS, func                 +35.7         --
setup WNS, shift                +1,191.5      --
hold WNS, func                  +25.6         +1.5
hold WNS, shift                 +25.6         +1.3
column commands, setup / hold   +1,291.8      hold +51.5
row commands, setup / hold      +2,818.0      hold +49.1
==============================  ============  ============

The worst hold at FF is the scan input of partition 0's chain 3
(``gen_bank[17].head_row_q[3]``/SI), a path from the top into the partition,
where the partition's own run reads +7.1 ps on its worst internal path.

``make clock-report`` fails:

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
clk_core leaves, block (ps)         448.1 to 566.6  267.5 to 366.6
divided clocks, latest leaf (ps)    600.5           369.3
skew in each partition (ps)         88.0 (FAIL)     42.5 to 43.0
block skew (ps)                     152.5 (FAIL)    101.7 (FAIL)
clk_core to divided, command regs   -31.7 to +62.5  within 80
==================================  ==============  ==============

On r11 with the r07 partition it had passed (43.5 and 83.0 ps at SS). Two
things moved. Inside each partition the column clock now lands about 50 ps
after the clk_core mean (the partition's own sign-off run: clk_col mean
358.9 ps against clk_core 308.7 ps at SS; r07: 295.1 against 291.5). A
timing report on the partition with sign-off's SS extraction
(``build/dbg_skew``) shows why: from the divider tap the column divider flop
takes 104.4 ps from clock to QN and its inverter 28.3 ps, where the row
divider flop takes 58.5 and 13.9 ps. The column flop's QN net also carries a
hold buffer (``hold3471``) and an AND2. The restitch had put a scan link from
the column divider flop into chain 3 towards ``col_cmd[0]``, which the flow
read 248 ps short of hold with both corners loaded, and hold repair put the
first buffer of its padding on the divider's output net. Across the block, the top's tree
reaches the eight partitions' clock pins 46 ps apart at SS.

The same report shows the D paths into the column command registers padded
with 18 hold buffers (about 490 ps at SS) against the two-corner reading.

The next partition run must keep hold buffers off the divider flops' output
nets (a stronger divider flop, or the scan link taken from a buffer of its
own), end every chain on a clk_core flop, and balance the divided trees
again; the top's tree must then bring the partition pins closer.

``make measure`` passes: partition 61.1%, SLVT 15.0% (partition), 6.9% (top),
14.1% (block), channels 2.064 to 2.256 um. ``make scan-flush-top`` passes for
all 34 chains (34,675 flops).
