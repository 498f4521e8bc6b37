==========================================
Dosso-DSMEM run log
==========================================

1. Runs
=======

Each run that decided something is listed below, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty; before the clock tree the
clocks are ideal and the wires are estimated from placement. The WNS and hold of r04 to r09 are
the flow's, after routing, and those of r12 to r20 the flow's after the ECO stage, as is their
cell area. Overflow is in tracks over
all gcell edges at global routing. Area is the standard-cell area without macros.

====  ==========  ===========  ==========  =========  =========  ========  ======  ========  ==========
Run   Date        Stage        Commit      WNS (ps)   TNS (ns)   Hold      Over-   DRC       Cell area
                                                                 (ps)      flow              (um2)
====  ==========  ===========  ==========  =========  =========  ========  ======  ========  ==========
r01   2026-12-19  synthesis    (working)   +4 (est)   n/a        n/a       n/a     n/a       17,793
r02   2026-12-20  synthesis    2aede16     -1 (est)   n/a        n/a       n/a     n/a       19,883
r03   2026-12-20  placement    0b847fe     -50        -0.645     -11       82      n/a       24,774
r04   2026-12-20  GDS          ed693b9     +25        0          +2        90      0         27,844
r05   2026-12-20  GDS          fc18cf9     +27        0          +2        95      0         28,089
r06   2026-12-20  ECO          25f4958     +27        0          +12       n/a     0         28,288
r07   2026-12-20  GDS          ad21efd     +33        0          +13       141     0         26,990
r08   2026-12-20  GDS          bd02e44     +33        0          +13       141     0         26,990
r09   2026-12-21  GDS          64b10a7     +31        0          +12       221     0         26,958
r10   2026-12-21  GDS          1481319     +31        0          +12       221     0         26,958
r11   2026-12-21  GDS          0ebcdb4     +31        0          +12       221     0         26,958
r12   2026-12-21  GDS          bd4ab7b     +30        0          +12       n/a     0         26,064
r13   2026-12-21  GDS          bd4ab7b     +27        0          +11       n/a     n/a       25,752
r14   2026-12-21  GDS          eb5fe4d     +19        0          +11       n/a     n/a       25,838
r15   2026-12-21  GDS          eead618     +10        0          +12       n/a     n/a       25,890
r16   2026-12-21  GDS          9a6ff81     +26        0          +12       n/a     0         25,669
r17   2026-12-22  GDS          b99b85f     +14        0          +12       250     0         28,734
r18   2026-12-22  GDS          5bcf214     +23        0          +12       460     0         28,734
r19   2026-12-22  GDS          cd03996     +23        0          +12       460     0         28,734
r20   2026-12-23  GDS          9dc9752     +21        0          +12       240     0         27,594
====  ==========  ===========  ==========  =========  =========  ========  ======  ========  ==========

2. Records
==========

The records of the runs are in this folder, one file a run:

- ``r01-first-synthesis.rst``: the first synthesis at full size and the choice of atomic lanes.
- ``r03-placement.rst``: the first placement on the designed floorplan and the global-route
  trial.
- ``r04-first-full-pass.rst``: the first full pass to GDS, the project's own checks and the
  sign-off.
- ``r05-second-full-pass.rst``: the placed WNS fixed in the RTL, the review changes, the shorter
  clock tree, the repaired ``scan_en`` tree, and the whole sign-off.
- ``r06-hold-eco.rst``: the hold margin of the ECO stage, tried on the routed database of r05.
- ``r07-denser-grid.rst``: the power grid made denser for the static IR drop, and the whole
  sign-off of that layout.
- ``r08-decap-fill.rst``: decap fill for a smaller database, and the first whole sign-off in
  which the constraint audit finished.
- ``r09-macro-grid.rst``: more stack columns on the 32x46 macros and two M8 straps a stripe
  for the static IR drop, the worst path of each class, and the first whole sign-off of a
  layout built from a fresh clone.
- ``r11-release.rst``: the release run of release 1.0 from a fresh clone of commit 0ebcdb4, with
  the verdict, the own checks, the views and the wall time of each stage. It also notes run
  r10, a release run of commit 1481319 that a shutdown of the machine ended before its verdict.

- ``r12-area-recovery.rst``: runs r12 to r16 of release 1.1, which recover area and power. The
  synthesis attempts on the cell target, the hold cells and ``scan_en`` tree on the instance
  target, the power split, the mutants that survived, and the sign-off of r12 and r16 without
  its constraint audit.
- ``r17-port-repairs.rst``: runs r17 and r18, the repairs of refused requests under rotating
  targets and of the stale membership after overlapping resets, a forwarding fault that the
  protocol model found in the first repair, and the sign-off of r18.
- ``r19-whole-signoff.rst``: the whole sign-off with ``--record`` of a fresh clone of commit
  cd03996, which rebuilt the layout of r18 with the same views.
- ``r20-write-queue-repair.rst``: the faults of the write queue (an atomic on a queued write's
  data, lost forwarding behind a queued write, scan chains over 1,000 flops), their tests and
  repair, the request latency that misses 5, and the whole sign-off with ``--record`` of a fresh
  clone of commit 9dc9752.

``signoff.csv`` holds the main figures of the last whole sign-off, written by ``make signoff
SIGNOFF_FLAGS=--record`` in run r20. The next whole run compares its figures with it.
