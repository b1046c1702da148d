r20: make signoff from a clean checkout of the release commit
=============================================================

``make signoff NUM_CORES=15 RECORD=1`` ran on a clean clone of commit
a0125c3 (release 1.0, flow of commit f6781d9) in an empty build folder,
with ``../shared`` present beside the clone, so that the lock check ran at
both levels. Every stage ran: the partition from synthesis to GDS, its
views one corner a session, the partition's sign-off and scan flush beside
the top's layout, the top from synthesis to GDS with the slew ECO and the
partition clock balance of its final stage, the top's sign-off, then the
project's own checks. The script ended ``SIGNOFF SCRIPT: 1 of 11 steps
failed``: the top's sign-off, OPEN on its two 'tool:' rows only. Summary and
block-check excerpts: ``runs/r20_block_reports.txt``.

Step times: partition to GDS 8,480 s (detailed routing 10,740, 1,977,
1,484, 32, 3, 3, 0 violations by iteration, as in r17 and r18), views 238 s,
top to GDS 6,120 s (detailed routing 0 violations after 28 iterations, as
in r18), partition sign-off 1,092 s, top sign-off 1,801 s, flat timing
972 s, clock report 515 s, scan flush of the top 754 s.

Result against r19
------------------

The final netlists of both levels have the same SHA-256 as r19's (top
44e13a136443, partition 951e78c4f959, as ``runs/divider_phase.txt``
prints them). The GDS files differ in bytes from r19's; they were not
compared further. The top's tree stage printed the same H-tree (2 delay
buffers, latest pin 274.1 ps against a target of 275.8 ps), the slew ECO
swapped the same buffer (``place3458``, 326.3 ps), and the clock balance
step the same five H-tree buffers (29.8 to 7.2 ps late, hold through the
partitions' outputs 27.2 to 21.1 ps at FF). ``runs/signoff.csv``, written
again by both record runs, is unchanged.

* ``signoff run signoff/mce_channel.toml --record``: SIGNOFF PASS
  mce_channel, 27 passed (the lock check included); figures equal r18's
  (setup +56.6 ps, hold +5.1 ps at FF, 3.49 mW, 24,426 cells synthesized,
  6,053.1 um2).
* ``signoff run signoff/mce_channel.toml --release`` (own ``--out``, 3
  threads, beside the top's layout): SIGNOFF PASS mce_channel, 28 passed.
* ``signoff run signoff/mce_top.toml --record``: SIGNOFF OPEN mce_top,
  28 passed, open: constrained (400 command ports in func, 416 ports in
  shift, the two 'tool:' rows of ``signoff/pending``, tried again here with
  ``signoff`` 1.6d); setup +146.1 ps at SS, hold +11.3 ps at FF, 57.2 mW
  (estimate), 23,056 cells synthesized, 60,990 um2, as r19.
* ``make flat-timing`` PASS (setup +106.1 / +1,191.0 ps at SS, hold +26.6
  / +23.3 ps at SS and +7.2 ps at FF in both modes), ``make clock-report``
  PASS (skew 75.3 ps in each partition and 80.5 ps across the block at SS,
  58.6 and 74.1 ps at FF), ``make measure``, scan flush of all 34 chains
  and the four-state check PASS: the same figures as r19.
* ``make divider-phase`` (after the run, on its final netlists): PASS,
  1,411 core cycles, 16,896 edges, 0 mismatches; the ``drop-sync`` fault
  failed with 2,060 mismatches as it must.

``signoff run signoff/mce_top.toml --release`` (own ``--out``, 4 threads)
was started after the top's record run: SIGNOFF FAIL mce_top, 29
passed, failed: constrained (the two 'tool:' rows alone), as on r19.
