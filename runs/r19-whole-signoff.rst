=================================================
r19: whole sign-off of the repaired layout
=================================================

1. Run
======

Run r19 is the whole sign-off of release 1.1's repaired layout. A fresh clone of main at
commit cd03996 was placed beside the project, so that the sign-off's lock check compares the
locked limits, and its build folder was empty. One command built every stage from synthesis to
the GDS and the views, ran the whole sign-off on 14 cores with ``--record``, and ran the
project's own checks:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record RUN_NAME=r19 SIGNOFF_CORES=14

The RTL, constraints and flow of commit cd03996 are those of run r18 (RTL commit 5bcf214); the
commits between the two change the testbench by additions, documents and records. The layout
came out the same as in run r18. Every view but the GDS has the SHA-256 checksum of the same
file of r18 (section 5), and the GDS has r18's size, 305,802,438 bytes.

2. Verdict
==========

The sign-off ended with the line below after 2 hours 32 minutes, and wrote its 23 main figures
to ``runs/signoff.csv``. Against the file that r18's parts had left, only the two figures of the
constraint audit and the routing changed: 192,923 timed endpoints (167,795 in run r09) and a
wire length of 1.67454e+06 um (1.67495e+06 um).

.. code-block:: text

   SIGNOFF PASS dsmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks of the same command all passed, the floorplan and scan check with one item
open (section 3), and the command ended with status 0. The record check is not applicable in a
run with ``--record``, so the figures were written and not compared.

3. Own checks
=============

The project's checks of ``make signoff`` on the final database gave the results below, the same
figures as the checks of run r18 in the build folder.

=================================  ==========  ================================================
Check                              Verdict     Figures
=================================  ==========  ================================================
Floorplan and scan                 PASS        30 of 31, chain length open: 161 to 1,017 flops
                                               against 1,000 (``signoff/pending``); starting
                                               utilization 48.72%
Manufacturing (requirement 8)      PASS        0 of 288,046 signal and clock shapes, 0 of
                                               401,220 supply shapes and 0 of 1,947 pin shapes
                                               on the reserved tracks; 0 of 197,516 padding
                                               sites hold a logic cell, all filled
Insertion delay, ``clk``           PASS        348.7 ps, limit 350 ps, 43,744 sinks
Skew, ``clk``                      PASS        78.5 ps (270.3 to 348.7 ps), limit 80 ps
Insertion and skew, ``pclk``       PASS        317.7 ps and 1.7 ps
SLVT share                         PASS        11.4% (17,859 of 156,003 cells), limit 32%
Utilization after routing          INFO        55.7% of the core
Scan shift, final netlist          PASS        44 chains, 43,854 flops, longest 1,017, 3,099
                                               shift cycles
Four-state reset, RTL and final    PASS        control outputs known at 626 ``clk`` and 59
netlist                                        ``pclk`` edges
Liberty models against the block   PASS        10 of 10 arcs at SS and FF within 0.72 ps,
                                               tolerance 3 ps
Reserved tracks in the abstract    PASS        630 M6 and 944 M7 tracks open
Drop-in against release 1.0        PASS        9 of 9: outline, 5,203 signal pins, 738 and
                                               740 supply shapes, reserved tracks
Written constraints, 2 modes at    PASS        every port and the worst endpoints of each
3 corners                                      group equal to the project's timing, largest
                                               difference 0.000 ps, tolerance 0.1 ps
Netlists against the final DEF     PASS        physical: 285,912 instances, functional:
                                               156,144; 685,083 instance pins each, none on
                                               another net
=================================  ==========  ================================================

4. Sign-off
===========

The groups are listed below in the order in which they ended, with the time since the start of
the sign-off. The constraint audit ran its two modes side by side, one thread each, from the
twentieth minute, and set the length of the run.

=============  ==========  ===========  ====================================================
Group          Verdict     Ended after  Items and figures
=============  ==========  ===========  ====================================================
lock           PASS        0 s          3 of 3
size           PASS        38 s         2 of 2; 117,660 cells
coverage       PASS        70 s         3 of 3; 100% of 679 lines and 275 branches
bench          PASS        72 s         16 of 16
structure      PASS        100 s        7 of 7
design         PASS        105 s        14 of 14
placement      PASS        120 s        4 of 4
grid           PASS        171 s        7 of 7
equiv          PASS        274 s        6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl            PASS        338 s        6 of 6
mutants        PASS        404 s        2 of 2; 30 of 30 and 19 of 20 caught
lvs            PASS        638 s        7 of 7, metal traced to the cell pins
crossings      PASS        664 s        6 of 6
gatesim        PASS        844 s        24 of 24
drc            PASS        976 s        3 of 3, on 131 of 651 windows; 71,958 markers in
                                        15 rules that stock blocks break too
macros         PASS        978 s        11 of 11
parasitics     PASS        1,178 s      3 of 3
electrical     PASS        1,179 s      13 of 13; worst slew 268.5 ps at SS on
                                        ``hold33750/Y``
slack          PASS        1,187 s      42 of 42
corners        PASS        1,187 s      11 of 11
power          PASS        1,555 s      4 of 4; 254.2 mW at TT
ir             PASS        1,781 s      2 of 2; 1.24% VDD, 1.36% VSS
routing        PASS        8,902 s      5 of 5; 0 violations, 0 opens
exceptions     PASS        9,107 s      3 of 3; 14 exceptions, each with a reason
constrained    PASS        9,108 s      19 of 19
clocks         PASS        9,109 s      16 of 16; port-register skew 41.5 ps at SS
sdc            PASS        9,112 s      21 of 21
goals          PASS        0 s          8 of 8
faults         PASS        4 s          1 of 1
frozen         N/A                      the configuration freezes nothing
rebuilt        N/A                      no ``[[rebuilt]]`` view is listed
antenna        N/A                      the kit has no antenna rules
levels         N/A                      no macro is a hardened block
record         N/A                      23 figures written, not compared
=============  ==========  ===========  ====================================================

Setup and hold at each corner are listed below, from the sign-off's own extraction with 5%
derates. They equal r18's.

=========  ==================  ==================  ==================  ==================
Corner     Setup, functional   Hold, functional    Setup, shift        Hold, shift
=========  ==================  ==================  ==================  ==================
SS         +24.8 ps            +28.4 ps            +5,183 ps           +28.4 ps
TT         +148.9 ps           +18.6 ps            +5,450 ps           +18.6 ps
FF         +210.4 ps           +11.3 ps            +5,594 ps           +8.2 ps
=========  ==================  ==================  ==================  ==================

The mean ``clk`` latency at SS is 303.3 ps, the tree's skew 68.5 ps and the worst clock-pin
slew at TT 38.0 ps (limit 60 ps).

5. Views
========

``make views`` wrote the views below, listed in ``manifest.tsv`` under the run name ``r19`` and
commit cd039964ebbcd5a3993a67996e42af5486480127. The SHA-256 checksums are cut to their first
16 digits.

===========================  ============  ================
View                                Bytes  SHA-256 (start)
===========================  ============  ================
``dsmem.gds``                 305,802,438  24e7550dcf6d3c6f
``dsmem.lef``                     983,055  9a6cb77fa1db2115
``dsmem.v``                    34,192,256  83622907bc44ea3a
``dsmem_physical.v``           47,430,943  79ee77a780afaaef
``dsmem.spef``                264,360,739  db9264b6099a7f23
``dsmem.sdc``                   2,364,834  b68b717eace59b84
``dsmem_model.sdc``                 5,565  9e172e9c101172df
``dsmem_func.sdc``              2,334,332  7ab96e94480c0678
``dsmem_shift.sdc``             2,338,906  5ae1b5e0e89cc1a4
``dsmem_func_typical.sdc``      2,354,780  93d67651d2fc3cda
``dsmem_func_fast.sdc``         2,367,724  6a574db52f2f294e
``dsmem_shift_typical.sdc``     2,359,354  51e98644749da943
``dsmem_shift_fast.sdc``        2,372,298  b2ab8a5d09557202
``dsmem_slow.lib``             13,558,104  8d66615854ddd3b9
``dsmem_typical.lib``          13,368,193  7a487cdfb20959ad
``dsmem_fast.lib``             13,498,795  8a0353679ae48932
===========================  ============  ================

6. Wall time
============

The whole command took 2 hours 43 minutes: 8 minutes from synthesis to the views, 2 hours 32
minutes of sign-off and 3 minutes of project checks. The stages took the wall times below on 8
threads (minutes and seconds, from the times of their output files).

==========  ========  ========  ========  ========  ========  ========  ========  ========
Stage       synth     floor-    place     cts       route     eco       final     views
                      plan
==========  ========  ========  ========  ========  ========  ========  ========  ========
Wall time   0:22      0:10      0:38      1:34      1:34      0:56      0:45      1:35
==========  ========  ========  ========  ========  ========  ========  ========  ========

7. Not run or open
==================

- The longest scan chain holds 1,017 flops against the specification's 1,000. The 43 ``clk``
  chains carry 43,693 flops, and the 44 scan ports of release 1.0, which the locked scan
  testbench fixes, leave no port for a 44th ``clk`` chain. The item stands in
  ``signoff/pending``, so release 1.1 is not signed off, and no release run was made.
- The release 1.1 targets of cells, functional netlist instances and standard-cell power are
  missed, as recorded for r18.
- Synthesis warns twice that a change of ``clk`` or ``test_mode`` reaches the asynchronous
  clear of the error crossing's ``request`` and, through a register, may release it after too
  short a pulse. The clear is the output of the ``clk`` reset synchronizer, which releases only
  at a ``clk`` edge and which ``test_mode`` holds released, and ``test_mode`` is static in use.
  The sign-off times the release as a recovery check (+671 ps at SS), and its crossings group
  passed. No simulation with cell delays was run on it.
- DRC ran on 131 of the die's 651 windows. The register files' timing, power and IR drop rest on
  typical-only views and the limits' macro power, and are estimates. No device-level LVS was
  run.
- ``port_open`` stuck at 1 in core 1's response transfer still survives the testbench.
