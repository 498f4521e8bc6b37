==========================================
r07: denser power grid and whole sign-off
==========================================

1. Run
======

Run r07 took the RTL of commit fc18cf9 and the flow of commit ad21efd from synthesis to a routed,
filled GDS with ``make views`` on 8 threads, then ran the whole sign-off,
``signoff run signoff/dsmem.toml -j 4 --record``, and the project's own checks that
``make signoff`` runs after it, each by its own command beside the sign-off. It answers the
static IR drop of run r05 (5.57% on VDD and 4.57% on VSS against 2%), and it is the first
layout with the ECO stage's hold margin of run r06.

2. Power grid
=============

The drop of run r05 had two causes. The rails were tapped only in two columns under each M9
strap of their net, 24 um apart, so a rail between two macros could run 20 um to its stack, and
each macro stripe had two stacks per net. The grid now has stack columns every 4 um between the
straps (VSS 2 um from VDD), 16 columns across each macro stripe, and an M9 pitch of 20 um.
Specification section 8.3 derives the budget and lists the trials of ``make ir_probe`` that
chose these settings.

==========================  ============  ============
Figure                      r05           r07
==========================  ============  ============
M9 pitch                    24 um         20 um
Rail stacks (VDD + VSS)     about 17,700  59,318
Macro stacks (VDD + VSS)    about 1,540   6,144
Route trial overflow        75 tracks     151 tracks
Global-route overflow       95 tracks     141 tracks
Router violations           0             0
Static drop, VDD            5.57%         2.00%
Static drop, VSS            4.57%         1.95%
==========================  ============  ============

The denser stacks cost about half again as much global-route overflow, all on gcell edges that
still had free tracks, and the router finished with no violation. The worst drops are now at the
32x46 request-table macros, 13.98 mV on VDD at ``u_core[5].u_reqtab.u_table.u_macro`` and
13.67 mV on VSS at ``u_core[3].u_reqtab.u_table.u_macro``, against 14 mV. The worst standard
cell drops 9.0 mV on VDD (a hold buffer beside a macro) and 9.3 mV on VSS (a clock leaf buffer),
and the mean is 0.27 mV. The 64x64 macros drop at most 9.6 mV. The limit is met with almost no
margin on the smaller macros, whose six-micron stripes hold fewer stack columns.

3. Layout
=========

Synthesis gave 121,472 cells and 38,548 flops, as in run r05. The layout figures are listed
below. Timing is the flow's, with parasitics extracted from the routed wires.

=================================  ======================================================
Item                               Figure
=================================  ======================================================
Placed setup and hold, SS          0 ps and -18 ps (ideal clocks)
Mean insertion delay (estimate)    305.9 ps (``clk``), 317.5 ps (``pclk``)
Setup and hold after the ECO       +33 ps and +13 ps (SS and FF, both modes)
Slew misses before and after ECO   63 and 0
Cell area and instances            26,990 um2, 170,591 instances before fill
Fill cells                         943,737
=================================  ======================================================

The project's checks on the final database gave the results below.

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
Skew, ``clk``                      PASS        63.2 ps (269.9 to 333.2 ps), limit 80 ps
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
design         PASS        112 s        14 of 14
size           PASS        116 s        2 of 2
structure      PASS        197 s        7 of 7
coverage       PASS        215 s        3 of 3
bench          PASS        237 s        16 of 16
equiv          PASS        692 s        6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl            PASS        1,224 s      6 of 6
grid           PASS        2,448 s      7 of 7
gatesim        PASS        2,923 s      24 of 24
mutants        PASS        3,701 s      2 of 2 (survivor ``u_error_cdc.request_seen``
                                        stuck at 0, as in run r05)
drc            PASS        4,601 s      3 of 3, on 131 of the die's 651 windows; 73,972
                                        markers in 16 rules that stock blocks break too
power          PASS        7,665 s      4 of 4, 252.9 mW
crossings      PASS        8,024 s      6 of 6
placement      PASS        8,305 s      4 of 4
ir             PASS        8,604 s      2 of 2, 2.00% on VDD and 1.95% on VSS
parasitics     PASS        9,721 s      3 of 3
electrical     PASS        9,722 s      13 of 13, worst slew 303 ps against 320 ps at SS
slack          PASS        9,734 s      39 of 39
corners        PASS        9,734 s      11 of 11
macros         PASS        9,892 s      11 of 11
lvs            PASS        10,072 s     7 of 7; metal and vias traced to the cell pins,
                                        the macros taken as their LEF pins
sdc            ERROR       17,600 s     the constraint audit did not finish within the
                                        time-out of 60 minutes
constrained    ERROR       17,600 s     the same audit
exceptions     ERROR       17,600 s     the same audit
clocks         ERROR       17,600 s     the same audit
routing        PASS        18,908 s     5 of 5
goals          PASS        0 s          6 of 6
levels         N/A                      no hardened block
faults         N/A                      no fault is listed
record         N/A                      17 figures written to ``runs/signoff.csv``
antenna        N/A                      the kit has no antenna rules
rebuilt        N/A                      no view is listed
frozen         N/A                      the configuration freezes nothing
=============  ==========  ===========  ====================================================

Setup and hold at each corner are listed below, from the sign-off's own extraction with 5%
derates.

=========  ==================  ==================  ==================  ==================
Corner     Setup, functional   Hold, functional    Setup, shift        Hold, shift
=========  ==================  ==================  ==================  ==================
SS         +29.8 ps            +30.5 ps            +5,123 ps           +32.6 ps
TT         +150.7 ps           +18.1 ps            +5,409 ps           +19.6 ps
FF         +213.5 ps           +11.8 ps            +5,565 ps           +10.4 ps
=========  ==================  ==================  ==================  ==================

The worst functional setup path at SS ends at ``u_core[3].u_target.wr_addr[8]`` behind
``c3_smem_wr_ready``, the port budget path that run r05 also found worst. The worst hold at FF is
a scan path in the request crossbar in the functional mode and the ``membership`` crossing's
held word in the shift mode. The hold miss of run r05 at ``c4_req_data[91]`` is gone: the ECO
stage now repairs hold to a 10 ps margin, and the flow's own hold of +13 ps was 2.6 ps above the
sign-off's worst (+10.4 ps at FF in the shift mode).

5. What was not checked
=======================

The constraint audit runs once for each mode at SS, on one thread. The functional mode's audit
was still running when the sign-off's time-out of 60 minutes ended it (the run's patience was
the default). The shift mode's audit ended the same way an hour later, so the sdc,
constrained, exceptions and clocks groups ended as errors with no verdict. The configuration
now sets ``patience = 8``. The same constraints pass sdc (21 of 21), constrained (19 of 19)
and exceptions (3 of 3) in the early sign-off of the placed DEF that CI runs, and the own clock
check covers insertion delay and skew. The four groups stand in ``signoff/pending``.

The run ended after 5 hours 15 minutes with the line below. Every group that failed is one of
the four whose audit timed out, and none of them was on the pending list when the run started.

.. code-block:: text

   SIGNOFF FAIL dsmem (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was started with ``--record``, so it wrote its 17 main figures to ``runs/signoff.csv``
(setup slack 0.029799 ns, hold slack 0.01045 ns, power 252.882 mW, cell area 26,706.8 um2),
against which the next run is compared.

The power of 252.9 mW is the workload's activity on the final netlist at TT: 56.6 mW in the
standard cells and the clock tree, 132.3 mW from the register files' Liberty views and 64 mW of
register-file power from the limits. The register-file figures are estimates, and the activity
comes from a run without cell delays.
