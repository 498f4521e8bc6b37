=================================================
r11: release 1.0
=================================================

1. Run
======

Run r11 is the release run of the block. A fresh clone of main at commit 0ebcdb4, the release
commit, was placed beside the project, so that the sign-off's lock check compares the locked
limits, and its build folder was empty. One command built every stage from synthesis to the
GDS and the views, ran the whole sign-off with the release bars on 12 cores, and ran the
project's own checks:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release RUN_NAME=r11

The run had no ``--record``, so the sign-off's record check compared its main figures with
``runs/signoff.csv``, which run r09 wrote. The RTL, the constraints and the flow up to the final
stage of commit 0ebcdb4 are those of run r09 (commit 64b10a7). The commits between the two
change documents, records and report scripts, make the views stage write each mode's
constraints at TT and FF as well as at SS, and add the constraint and netlist checks of
section 3.

An earlier release run, r10, built commit 1481319 the same way. A shutdown of the machine ended
it in the sign-off, when 22 of its groups had passed, and took its build folder with it; it
has no verdict. Its synthesis netlist, the DEF of every stage from the floorplan to the final
one and all eleven views it wrote were byte-identical to those of run r09, and its final GDS
differed from r09's only in the dates of 289 library and structure headers.

The layout came out the same as in runs r09 and r10. The eleven views that run r10 wrote have
the same SHA-256 checksums in this run (section 5), and the GDS has the same size, 305,595,966
bytes. The layout picture ``doc/pictures/dsmem_layout.png``, the abstract picture
``doc/pictures/dsmem_abstract_m6m7.png`` and the pin tables of the integration datasheet, drawn
again from the final DEF and abstract of this run, are byte-identical to the committed ones.

2. Verdict
==========

The sign-off ended with the line below, with the release bars, after 5 hours 44 minutes on 12
cores. Its record check found the 21 figures of ``runs/signoff.csv`` (run r09) all measured again
and all within their tolerances: the wire length reads 1.6749e+06 um against 1.67495e+06 um
recorded, and every other figure equals its record.

.. code-block:: text

   SIGNOFF PASS dsmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check of the same command passed (section 3), and the command ended with status 0.

3. Own checks
=============

The project's checks of ``make signoff`` on the final database gave the results below, the
same figures as in run r09 for the checks that run r09 had. The clock figures come from the
parasitics of the views stage.

=================================  ==========  ================================================
Check                              Verdict     Figures
=================================  ==========  ================================================
Floorplan and scan                 PASS        31 of 31; 44 chains of 162 to 893 flops
Manufacturing (requirement 8)      PASS        0 of 312,713 signal and clock shapes, 0 of
                                               401,220 supply shapes and 0 of 1,947 pin shapes
                                               on the 630 M6 and 944 M7 reserved tracks; 166
                                               trunk nets on M6 and M7 only; 183,910 padding
                                               sites, none holding a logic cell, all filled
Insertion delay, ``clk``           PASS        336.6 ps, limit 350 ps
Skew, ``clk``                      PASS        66.5 ps (270.1 to 336.6 ps), limit 80 ps
Insertion and skew, ``pclk``       PASS        324.7 ps and 1.5 ps
SLVT share                         PASS        10.3% (16,321 of 158,822 cells), limit 32%
Utilization after routing          INFO        52.6% of the core (46.1% at the floorplan)
Scan shift, final netlist          PASS        44 chains, 38,544 flops, 2,727 shift cycles
Four-state reset, RTL and final    PASS        control outputs known at 626 ``clk`` and 59
netlist                                        ``pclk`` edges
Liberty models against the block   PASS        10 of 10 arcs at SS and FF within 0.8 ps,
                                               tolerance 3 ps
Reserved tracks in the abstract    PASS        630 M6 and 944 M7 tracks open, nothing else
Written constraints, 2 modes at    PASS        every port and the worst endpoints of each
3 corners                                      group equal to the project's timing, largest
                                               difference 0.000 ps, tolerance 0.1 ps
Netlists against the final DEF     PASS        physical: 295,969 instances (all but 135,498
                                               plain fillers), functional: 160,354; 682,325
                                               instance pins each, none on another net;
                                               supplies on VDD and VSS
=================================  ==========  ================================================

4. Sign-off
===========

The groups of the whole run are listed below in the order in which they ended, with the time
since the start of the sign-off.

=============  ==========  ===========  ====================================================
Group          Verdict     Ended after  Items and figures
=============  ==========  ===========  ====================================================
lock           PASS        0 s          2 of 2, the locked limits with the outline goal
size           PASS        92 s         2 of 2
design         PASS        94 s         14 of 14
coverage       PASS        145 s        3 of 3
bench          PASS        147 s        16 of 16
structure      PASS        183 s        7 of 7
placement      PASS        257 s        4 of 4
grid           PASS        371 s        7 of 7
mutants        PASS        456 s        2 of 2
equiv          PASS        566 s        6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl            PASS        814 s        6 of 6
gatesim        PASS        1,649 s      24 of 24
crossings      PASS        1,733 s      6 of 6
drc            PASS        2,249 s      3 of 3, on 131 of the die's 651 windows
lvs            PASS        2,324 s      7 of 7, metal and vias traced to the cell pins, the
                                        macros taken as their LEF pins
macros         PASS        2,328 s      11 of 11
power          PASS        3,176 s      4 of 4
parasitics     PASS        3,305 s      3 of 3
electrical     PASS        3,305 s      13 of 13
slack          PASS        3,318 s      39 of 39
corners        PASS        3,318 s      11 of 11
ir             PASS        3,734 s      2 of 2
exceptions     PASS        20,418 s     3 of 3
constrained    PASS        20,420 s     19 of 19
clocks         PASS        20,421 s     16 of 16
sdc            PASS        20,429 s     21 of 21
routing        PASS        20,546 s     5 of 5
goals          PASS        0 s          8 of 8, the outline among them
record         PASS        0 s          23 of 23
frozen         N/A                      the configuration freezes nothing
rebuilt        N/A                      no [[rebuilt]] view is listed
antenna        N/A                      the kit has no antenna rules
levels         N/A                      no macro is a hardened block with a gds and no
                                        netlist
faults         N/A                      no [[fault]] is listed for this run
=============  ==========  ===========  ====================================================

The DRC group's 71,981 markers lie in 16 rules that stock blocks break too, and are not judged.
Setup and hold at each corner are listed below, from the sign-off's own extraction with 5%
derates. They are the figures of run r09.

=========  ==================  ==================  ==================  ==================
Corner     Setup, functional   Hold, functional    Setup, shift        Hold, shift
=========  ==================  ==================  ==================  ==================
SS         +36.9 ps            +31.7 ps            +5,112 ps           +31.7 ps
TT         +148.2 ps           +18.4 ps            +5,402 ps           +19.6 ps
FF         +210.9 ps           +11.3 ps            +5,562 ps           +8.6 ps
=========  ==================  ==================  ==================  ==================

The sign-off's other figures are listed below.

=================================  ======================================================
Figure                             Result
=================================  ======================================================
Static IR drop, VDD                1.17% (8.17 mV), limit 2%
Static IR drop, VSS                1.31% (9.15 mV), limit 2%
Worst slew, SS                     311.8 ps at the scan enable of a clock gate of
                                   ``u_response_xbar.g_output[7]``, limit 320 ps
Clock latency and skew             300.6 ps and 62.1 ps at SS
Clock-pin slew, TT                 31.1 ps, limit 60 ps
Port register skew, ``clk``        37.5 ps at SS, limit 50 ps
Power, workload at TT              253.3 mW
Timed endpoints, exceptions        167,795 endpoints, 14 exceptions over 140 endpoints
=================================  ======================================================

5. Views
========

``make views`` wrote the views below, listed in ``manifest.tsv`` under the run name ``r11`` and
commit 0ebcdb41df37d9f0fe65f2cb7467d1c6c5e1494f. The SHA-256 checksums are cut to their first
16 digits here. Every view but the GDS has the checksum of the same file of run r10, and the
GDS has its size; the files at TT and FF of the constraints are new in this run.

===========================  ============  ================
View                                Bytes  SHA-256 (start)
===========================  ============  ================
``dsmem.gds``                 305,595,966  67528a075092ad8a
``dsmem.lef``                     983,055  9a6cb77fa1db2115
``dsmem.v``                    32,785,289  0ee9b5ce3c6e9a62
``dsmem_physical.v``           46,531,866  88ecfde866d2ac80
``dsmem.spef``                263,284,097  a731cd962b68e935
``dsmem.sdc``                   2,365,004  35fd606cec9b9000
``dsmem_model.sdc``                 5,565  9e172e9c101172df
``dsmem_func.sdc``              2,285,252  4c00bebcc4fa3481
``dsmem_shift.sdc``             2,289,826  4c9fb2cdf4a9b830
``dsmem_func_typical.sdc``      2,354,780  1720b6ec12eebdbc
``dsmem_func_fast.sdc``         2,364,664  d66283fb8161c02b
``dsmem_shift_typical.sdc``     2,359,354  36a743673a335f52
``dsmem_shift_fast.sdc``        2,369,238  c3db81ed5f45a253
``dsmem_slow.lib``             13,236,292  ce4937a406abb4dd
``dsmem_typical.lib``          12,941,449  5aa06917778ebaeb
``dsmem_fast.lib``             13,145,136  84d476feea680420
===========================  ============  ================

6. Wall time
============

The whole command took about 6 hours 7 minutes: 17 minutes from synthesis to the views,
5 hours 44 minutes of sign-off and 6 minutes of project checks. The constraint audit of the
functional mode, on one thread, set the length of the sign-off. The stages took the wall times
below on 8 threads (minutes and seconds, from the times of their output files).

==========  ========  ========  ========  ========  ========  ========  ========  ========
Stage       synth     floor-    place     cts       route     eco       final     views
                      plan
==========  ========  ========  ========  ========  ========  ========  ========  ========
Wall time   0:37      0:38      1:23      3:56      3:40      2:07      1:22      3:28
==========  ========  ========  ========  ========  ========  ========  ========  ========

7. What was not checked
=======================

DRC ran on 131 of the die's 651 windows, as the sign-off draws them. The register-file figures
of power, IR drop and timing rest on typical-only views and on the limits' macro power, and are
estimates. No device-level LVS was run, since the flow's ``make lvs`` fails as installed; the
sign-off's LVS traces metal and vias to the cell pins and extracts no device. The kit has no
antenna rules. The netlist check compares the netlists with the final DEF, and is no LVS
either. The worst slew, 311.8 ps at SS against 320 ps, lies on the ``scan_en`` tree, and
the shift-mode hold at FF is +8.6 ps. The design is about 2.4 times the planned 50,000 cells.
The integration datasheet, section 10, lists these with the rest.
