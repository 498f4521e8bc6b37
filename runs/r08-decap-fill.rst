==========================================
r08: decap fill and the constraint audit
==========================================

1. Run
======

Run r08 took the RTL of commit fc18cf9, the flow of commit bd02e44 and the testbench of commit
4fec6f0. The layout is that of run r07 up to the ECO stage, so the placement, the clock tree,
the routing and the ECO are unchanged. Only the final stage ran again, with the new fill. It
then ran the whole sign-off, ``signoff run signoff/dsmem.toml -j 12 --record``, and the
project's own checks. It answers the four groups of run r07 that ended with no verdict, when
the constraint audit ran past its time-out.

2. Cause and fix
================

The sign-off lets a tool run on the layout start only while its memory estimate fits the
machine, and the estimate follows the size of the database. The database of run r07 was
432 MB, 174 MB of it from 943,737 one- and two-site fillers, so the estimate allowed one
timing session at a time. The whole run of r07 then took 5 hours 15 minutes, and both
constraint audits, each on one thread, ran one after the other.

The final stage now fills with the kit's decap cells (22, 14, 10, 6 and 4 sites wide) ahead
of the fillers, in each threshold flavour. Decaps have no signal pin, and signal routing starts
at M2, so no routed wire meets their M1. The table below compares the two fills.

==========================  ============  ============
Figure                      r07           r08
==========================  ============  ============
Fill instances              943,737       261,844
Decap cells among them      0             125,497
Sign-off database           432 MB        282 MB
Timing sessions at a time   1             3
==========================  ============  ============

The audit searches from each of the 5,203 port bits, once before and once after the path
exceptions, on one thread. The searches took about 1.1 s each in the functional mode and 0.9 s
in the shift mode, so each audit runs for over three hours against a default time-out of one
hour. The configuration's patience is 10.

3. Layout
=========

The project's checks on the final database gave the results below. The clock figures come from
the parasitics of the views stage, which the final stage's new fill made anew.

=================================  ==========  ================================================
Check                              Verdict     Figures
=================================  ==========  ================================================
Floorplan and scan                 PASS        31 of 31; 44 chains of 162 to 893 flops
Manufacturing (requirement 8)      PASS        0 of 312,338 signal and clock shapes, 0 of
                                               392,772 supply shapes and 0 of 1,947 pin shapes
                                               on the 630 M6 and 944 M7 reserved tracks; 169
                                               trunk nets on M6 and M7 only; 184,024 padding
                                               sites, none holding a logic cell, all filled
Insertion delay, ``clk``           PASS        333.2 ps, limit 350 ps
Skew, ``clk``                      PASS        63.3 ps (269.9 to 333.2 ps), limit 80 ps
Insertion and skew, ``pclk``       PASS        326.7 ps and 1.3 ps
SLVT share                         PASS        7.9% (12,579 of 159,355 cells), limit 32%
Utilization after routing          INFO        52.7% of the core (46.1% at the floorplan)
Scan shift, final netlist          PASS        44 chains, 38,544 flops, 2,727 shift cycles
Four-state reset, RTL and final    PASS        control outputs known at 626 ``clk`` and 59
netlist                                        ``pclk`` edges
=================================  ==========  ================================================

4. Sign-off
===========

The groups of the whole run are listed below in the order in which they ended, with the time
since the start of the run.

=============  ==========  ===========  ====================================================
Group          Verdict     Ended after  Items and figures
=============  ==========  ===========  ====================================================
lock           PASS        0 s          2 of 2
design         PASS        85 s         14 of 14
size           PASS        105 s        2 of 2
coverage       PASS        145 s        3 of 3
bench          PASS        146 s        16 of 16
structure      PASS        215 s        7 of 7
placement      PASS        276 s        4 of 4
mutants        PASS        489 s        2 of 2, 30 of 30 and 20 of 20 caught
crossings      PASS        592 s        6 of 6
equiv          PASS        600 s        6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl            PASS        853 s        6 of 6
gatesim        PASS        1,468 s      24 of 24
lvs            PASS        1,528 s      7 of 7; metal and vias traced to the cell pins,
                                        the macros taken as their LEF pins
grid           PASS        1,839 s      7 of 7
drc            PASS        2,158 s      3 of 3, on 131 of the die's 651 windows; 73,972
                                        markers in 16 rules that stock blocks break too
macros         PASS        2,314 s      11 of 11
parasitics     PASS        2,543 s      3 of 3
electrical     PASS        2,543 s      13 of 13
slack          PASS        2,555 s      39 of 39
corners        PASS        2,556 s      11 of 11
power          PASS        2,911 s      4 of 4
ir             PASS        3,329 s      2 of 2
exceptions     PASS        16,361 s     3 of 3
constrained    PASS        16,364 s     19 of 19
clocks         PASS        16,364 s     16 of 16
sdc            PASS        16,374 s     21 of 21
routing        PASS        16,808 s     5 of 5
goals          PASS        0 s          6 of 6
levels         N/A                      no hardened block
faults         N/A                      no fault is listed
record         N/A                      21 figures written to ``runs/signoff.csv``
antenna        N/A                      the kit has no antenna rules
rebuilt        N/A                      no view is listed
frozen         N/A                      the configuration freezes nothing
=============  ==========  ===========  ====================================================

Setup and hold at each corner are listed below, from the sign-off's own extraction with 5%
derates. They equal those of run r07, since the fill changed no signal wire.

=========  ==================  ==================  ==================  ==================
Corner     Setup, functional   Hold, functional    Setup, shift        Hold, shift
=========  ==================  ==================  ==================  ==================
SS         +29.8 ps            +30.5 ps            +5,123 ps           +32.6 ps
TT         +150.7 ps           +18.1 ps            +5,409 ps           +19.6 ps
FF         +213.5 ps           +11.8 ps            +5,565 ps           +10.4 ps
=========  ==================  ==================  ==================  ==================

The sign-off's other figures are listed below.

=================================  ======================================================
Figure                             Result
=================================  ======================================================
Static IR drop, VDD                1.998% (14.0 mV at ``u_core[5].u_reqtab.u_table.u_macro``)
Static IR drop, VSS                1.953% (13.7 mV at ``u_core[3].u_reqtab.u_table.u_macro``)
Worst slew, SS                     303.4 ps at ``rebuffer142/A``, limit 320 ps
Clock latency and skew             302.4 ps and 56.8 ps at SS
Clock-pin slew, TT                 31.8 ps, limit 60 ps
Port register skew, ``clk``        36.6 ps at SS, limit 50 ps
Power, workload at TT              252.9 mW
Timed endpoints, exceptions        167,781 endpoints, 14 exceptions over 140 endpoints
=================================  ======================================================

The run ended after 4 hours 40 minutes with the line below.

.. code-block:: text

   SIGNOFF PASS dsmem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The constraint audit took 3 hours 48 minutes in the functional mode and 3 hours 23 minutes in
the shift mode, side by side, and the other groups ran beside it. It found the same as the
early sign-off of the placed DEF: the constraints name nothing that is missing, every endpoint
is constrained, and each exception has its comment and matches paths.

5. What was not checked
=======================

The run was started from the build folder, after ``make views`` had rebuilt the final stage
and the views, and not by ``make signoff`` from a clean checkout. The final stage's script
then differed from commit bd02e44 only in its comment on the fill. DRC ran on 131 of the die's
651 windows, as the sign-off draws them. The static IR drop on VDD is 0.002 points under its
limit, at the six-micron supply stripes of the 32x46 register files, so any change that adds
current there needs more stack columns on those stripes first. The register-file figures of
power, IR drop and timing rest on typical-only views and are estimates.
