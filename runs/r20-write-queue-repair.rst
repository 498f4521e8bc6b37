=================================================
r20: the write queue repaired, and its sign-off
=================================================

1. Faults
=========

The write queue that release 1.1 added to each target (run r17) brought three faults, which
the testbench of runs r18 and r19 did not show (design review, R22, R23 and R25).

- An atomic could compute on a plain write's data. With ``wr_ready`` low, writes to W+2 and W+3
  waited in the write queue behind a write to W+1 held in the write register. An ADD on W took
  the register first when W+1 was accepted, and the queued writes loaded it after the ADD's
  write-back. A second ADD on W, behind two READs of W, issued as forwarded once the queue had
  drained, because the rule of commit 5bcf214 looked only at the queue at the issue, and it took
  the data of the write to W+3 as its old word. It returned 0x3D3C191F instead of 0x4630E1A0,
  and W ended at 0x3D3C191E instead of 0x4630E19F. A random variant of that sequence failed 36 of
  40 rounds.
- The same rule kept two atomics on one word from forwarding while a write waited in the
  queue. Behind four single-lane ADDs and a WRITE, two ADDs on W in consecutive cycles wrote back
  4 cycles apart instead of 1.
- The 4,096 data flops of the eight write queues took the 43 ``clk`` scan chains to 1,017
  flops, over the specification's 1,000.

The target-pipeline model had passed with the first fault, because its failing sequence needs
five requests and the model held four (Target unit, section 6.2).

A WRITE that meets atomic write-backs at its target's write channel also reaches ``wr_valid``
up to 9 cycles after its transfer, against the requirement of 5. The testbench now measures
``request_latency_cycles`` over every request of the workload without contention, which gives
9 where it gave 5 over reads and writes alone. This is not repaired: at one request a cycle no
order of the write channel meets 5 for every WRITE together with the read-data bound of 7 cycles
and one response a cycle (specification, section 2.3).

2. Tests and repair
===================

The testbench first gained three checks, each failing on the RTL of commit 7c3ed27: the
sequence of the first fault and its random variant (``+test=atomics``), the sequence of the
second (``+test=atomics``), and a workload part with that sequence on every core at once, whose
gaps feed ``same_word_atomic_cycles`` (4 on 7c3ed27). The model now holds five requests and
stops on the first fault under the old rule. Its two new counterexamples are steps of the cases
run.

The unit (commit dcd2889) now clears the last-atomic register when a plain write loads the
write register while no operand entry is valid, and forwards no atomic while no operand entry
is valid and a write waits in the queue. With an operand entry valid, the last atomic has not
made its last pass, and from that pass on the forwarded atomic holds the register. A queued
write keeps its word, mask and slot in the queue and its data in its response slot, which a
write's response does not use. An assertion checks that a forwarded atomic's first pass finds
the register loaded last by the ALU.

The testbench results on the RTL before and after the repair are listed below.

======================================  ================  ================
Check                                   7c3ed27           dcd2889
======================================  ================  ================
Queued writes before a forwarded        fail (second ADD  pass
atomic                                  0x3D3C191F)
Random variant, 40 rounds               36 fail           0 fail
Atomic pair behind a queued write       fail (gap 4)      pass (gap 1)
``same_word_atomic_cycles``             4                 1
``request_latency_cycles``              9                 9
``plain_request_latency_cycles``        5                 5
``target_loaded_write_clears_last``     fail              pass
Every run of the testbench              atomics,          pass
                                        workload and
                                        cases fail
======================================  ================  ================

3. Synthesis and layout
=======================

The layout was built by the flow from synthesis to the views without change to the flow. The
figures below are the flow's, after the ECO stage, against run r18. Overflow is that of the last
pass of the first global route.

=========================================  ==========  ==========
Figure                                     r18         r20
=========================================  ==========  ==========
Cells after synthesis                      117,660     114,206
Flops                                      43,860      39,764
Target unit, cells a copy                  8,829       8,502
Target unit, flops a copy                  3,355       2,843
Instances after the ECO stage              165,848     162,253
Cell area after the ECO stage (um2)        28,734      27,594
Setup worst, flow (ps)                     +23         +21
Hold worst, flow (ps)                      +12         +12
Global-route overflow (tracks)             460         240
Router violations                          0           0
Longest scan chain (flops)                 1,017       921
=========================================  ==========  ==========

The layout of r20 is shown below, drawn by ``make layout_picture`` from its final DEF.

.. image:: ../doc/pictures/dsmem_layout_r20.png
   :width: 600

4. Run
======

A fresh clone of main at commit 9dc9752 (the RTL of commit dcd2889, the testbench of commit
6a83fc6) was placed beside the project with an empty build folder. One command built every stage
from synthesis to the GDS and the views, ran the whole sign-off on 12 cores with ``--record``,
and ran the project's own checks:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record RUN_NAME=r20 SIGNOFF_CORES=12

The sign-off ended with the line below after 2 hours 28 minutes, and wrote its 24 main figures
to ``runs/signoff.csv``. Every project check passed, and the command ended with status 0.

.. code-block:: text

   OPEN  goals        7 of 8 items passed, 0 s
           fail bench_request_latency_cycles: 9 (at most 5) [open: ...]
   SIGNOFF OPEN dsmem (not signed off): 28 passed; open: goals; not applicable: frozen,
   antenna, rebuilt, levels, record

The only item that failed is the request latency of section 1, which ``signoff/pending`` lists,
so the verdict is OPEN and the layout is not signed off. The commits after 9dc9752 add two
steps to the cases run and change documents. ``signoff run --only lock,design,bench,coverage,
mutants`` on commit a951398 passed with the same figures, coverage and mutant results.

5. Sign-off
===========

The groups are listed below in the order in which they ended, with the time since the start of
the sign-off. The constraint audit ran its two modes side by side from the twentieth minute, and
set the length of the run.

=============  ==========  ===========  ====================================================
Group          Verdict     Ended after  Items and figures
=============  ==========  ===========  ====================================================
lock           PASS        0 s          3 of 3
size           PASS        46 s         2 of 2; 114,206 cells, 39,764 registers
design         PASS        48 s         14 of 14
bench          PASS        82 s         16 of 16
coverage       PASS        86 s         3 of 3; 100% of 684 lines and 279 branches
structure      PASS        116 s        7 of 7
placement      PASS        121 s        4 of 4
crossings      PASS        322 s        6 of 6
equiv          PASS        354 s        6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl            PASS        420 s        6 of 6
mutants        PASS        485 s        2 of 2; 30 of 30 and 19 of 20 caught
lvs            PASS        751 s        7 of 7, metal traced to the cell pins
grid           PASS        871 s        7 of 7
gatesim        PASS        1,275 s      24 of 24
drc            PASS        1,357 s      3 of 3, on 131 of 651 windows; 77,789 markers in
                                        16 rules that stock blocks break too
macros         PASS        1,366 s      11 of 11
electrical     PASS        1,638 s      13 of 13; worst slew 272.8 ps at SS on
                                        ``hold34336/Y``
parasitics     PASS        1,643 s      3 of 3
slack          PASS        1,650 s      42 of 42
corners        PASS        1,650 s      11 of 11
power          PASS        1,856 s      4 of 4; 254.1 mW at TT, 196.4 mW of it in the
                                        register files
ir             PASS        2,131 s      2 of 2; 1.35% VDD, 1.31% VSS
routing        PASS        8,835 s      5 of 5; 0 violations, 0 opens
exceptions     PASS        8,897 s      3 of 3; 14 exceptions, each with a reason
constrained    PASS        8,898 s      19 of 19
clocks         PASS        8,898 s      16 of 16; port-register skew 42.6 ps at SS
sdc            PASS        8,907 s      21 of 21
goals          OPEN        0 s          7 of 8; ``bench_request_latency_cycles`` 9
faults         PASS        4 s          1 of 1
frozen         N/A                      the configuration freezes nothing
rebuilt        N/A                      no ``[[rebuilt]]`` view is listed
antenna        N/A                      the kit has no antenna rules
levels         N/A                      no macro is a hardened block
record         N/A                      24 figures written, not compared
=============  ==========  ===========  ====================================================

Setup and hold at each corner are listed below, from the sign-off's own extraction with 5%
derates, against run r19.

=========  ====================  ====================  ====================  ====================
Corner     Setup, functional     Hold, functional      Setup, shift          Hold, shift
=========  ====================  ====================  ====================  ====================
SS         +17.0 ps (+24.8)      +28.0 ps (+28.4)      +5,167 ps (+5,183)    +28.0 ps (+28.4)
TT         +139.8 ps (+148.9)    +18.4 ps (+18.6)      +5,442 ps (+5,450)    +18.4 ps (+18.6)
FF         +207.6 ps (+210.4)    +11.4 ps (+11.3)      +5,590 ps (+5,594)    +11.2 ps (+8.2)
=========  ====================  ====================  ====================  ====================

The worst setup path at SS runs from ``c2_smem_rdata[8]`` into a response slot's data register,
whose input now also takes a queued write's data. The mean ``clk`` latency at SS is 299.3 ps, the
tree's skew 66.7 ps and the worst clock-pin slew at TT 35.5 ps (limit 60 ps).

6. Own checks
=============

The project's checks of ``make signoff`` on the final database gave the results below.

=================================  ==========  ================================================
Check                              Verdict     Figures
=================================  ==========  ================================================
Floorplan and scan                 PASS        31 of 31; chains of 161 to 921 flops; starting
                                               utilization 46.99%
Manufacturing (requirement 8)      PASS        0 of 327,107 signal and clock shapes, 0 of
                                               401,220 supply shapes and 0 of 1,947 pin shapes
                                               on the reserved tracks; 0 of 191,548 padding
                                               sites hold a logic cell, all filled
Insertion delay, ``clk``           PASS        341.0 ps, limit 350 ps, 39,648 sinks
Skew, ``clk``                      PASS        74.2 ps (266.8 to 341.0 ps), limit 80 ps
Insertion and skew, ``pclk``       PASS        320.4 ps and 1.5 ps
SLVT share                         PASS        9.0% (13,735 of 152,409 cells), limit 32%
Utilization after routing          INFO        53.8% of the core
Scan shift, final netlist          PASS        44 chains, 39,758 flops, longest 921, 2,811
                                               shift cycles
Four-state reset, RTL and final    PASS        control outputs known at 626 ``clk`` and 59
netlist                                        ``pclk`` edges
Liberty models against the block   PASS        10 of 10 arcs at SS and FF within 0.35 ps,
                                               tolerance 3 ps
Reserved tracks in the abstract    PASS        630 M6 and 944 M7 tracks open
Drop-in against release 1.0        PASS        9 of 9: outline, 5,203 signal pins, 738 and
                                               740 supply shapes, reserved tracks
Written constraints, 2 modes at    PASS        every port and the worst endpoints of each
3 corners                                      group equal to the project's timing, largest
                                               difference 0.000 ps, tolerance 0.1 ps
Netlists against the final DEF     PASS        physical: 284,757 instances, functional:
                                               152,549; 691,736 instance pins each, none on
                                               another net
=================================  ==========  ================================================

7. Views and wall time
======================

``make views`` wrote the 16 views of ``manifest.tsv`` under the run name ``r20`` and commit
9dc975297edd77bf033c13ad499d31271f1de2e6. The main ones are listed below, with SHA-256
checksums cut to their first 16 digits.

===========================  ============  ================
View                                Bytes  SHA-256 (start)
===========================  ============  ================
``dsmem.gds``                 319,849,592  4c0f51f4c77141ad
``dsmem.lef``                     983,055  9a6cb77fa1db2115
``dsmem.v``                    33,552,974  590f87c999af098e
``dsmem_physical.v``           46,843,690  3005a4ec7608e834
``dsmem.spef``                278,900,083  8fb50f419d40b7b2
``dsmem.sdc``                   2,446,626  ed49f3df5dc9573e
``dsmem_slow.lib``             13,534,323  f6f3593bc706541c
``dsmem_typical.lib``          13,362,748  615cc0a3d3f0e0ed
``dsmem_fast.lib``             13,464,095  9f3629ee068d053f
===========================  ============  ================

The whole command took 2 hours 42 minutes: 10 minutes from synthesis to the views, 2 hours 28
minutes of sign-off and 4 minutes of project checks. The stages took the wall times below on 8
threads (minutes and seconds, from the times of their output files).

==========  ========  ========  ========  ========  ========  ========  ========  ========
Stage       synth     floor-    place     cts       route     eco       final     views
                      plan
==========  ========  ========  ========  ========  ========  ========  ========  ========
Wall time   0:23      0:11      0:42      2:11      2:25      1:08      0:37      2:25
==========  ========  ========  ========  ========  ========  ========  ========  ========

8. Not run or open
==================

- ``bench_request_latency_cycles`` is 9 against 5 (section 1), listed in ``signoff/pending``, so
  the layout is not signed off and no release run was made.
- The release 1.1 targets of cells (114,206 against 103,000), functional netlist instances
  (152,549 against 142,000) and standard-cell power (57.7 mW against 10% below release 1.0's
  56.9 mW) are missed.
- The new steps were run at one atomic lane in the sign-off. The atomics and workload runs also
  passed at two and four lanes on copies of the RTL with the parameter changed; the other runs
  were not repeated there.
- The forwarding rule rests on the argument of the Target unit document, section 3, on the
  model at its cut-down sizes and on simulation. It has no proof at the unit's sizes.
- ``port_open`` stuck at 1 in core 1's response transfer still survives the testbench.
- DRC ran on 131 of the die's 651 windows. The register files' timing, power and IR drop rest on
  typical-only views and the limits' macro power, and are estimates. No device-level LVS was
  run.
