==========================================
r04: first full pass to GDS and sign-off
==========================================

1. Run
======

Run r04 took the frozen RTL (commit 2aede16) and the flow of commit ed693b9 from synthesis to
a routed, filled GDS with ``make final views`` on 8 threads, then ran the whole sign-off with
``signoff run signoff/dsmem.toml -j 4`` and the project's own checks. The layout stages took
about 12 minutes together: clock tree 84 s, detailed routing 51 s at a peak of 7.9 GB.

A first attempt on the same placement stopped in the sign-off's netlist read: the clock-tree
script gave each trunk, tap and macro-clock buffer the same name as the net it drives, and the
written netlist cannot hold a cell and a wire of one name. Those nets now take the suffix
``_net``, and the stages from the clock tree on were run again.

2. Layout figures
=================

The figures of the flow's own reports are listed below. Timing is the flow's, with parasitics
estimated from the global route; the sign-off's own timing is in section 3.

=================================  ======================================================
Item                               Figure
=================================  ======================================================
Clock trunk                        246.6 um on M6 and M7, 2 repeaters, 16 taps
Clock gates                        713 in the netlist, 2,051 copies after grouping
Mean insertion delay               334.2 ps (``clk``), 342.6 ps (``pclk``)
Setup and hold after routing       +25 ps and +2 ps (SS and FF, both modes)
Global-route overflow              90 tracks over the adjusted capacity on 89 gcell
                                   edges, 78 of them on M6; 0.2% of the die above 100%
Router violations                  0
Cell area and instances            27,844 um2, 165,826 instances before fill
=================================  ======================================================

3. Own checks
=============

The project's checks on the final database are listed below.

=================================  ==========  ================================================
Check                              Verdict     Figures
=================================  ==========  ================================================
Floorplan and scan                 PASS        31 of 31; 44 chains of 160 to 893 flops
Manufacturing (requirement 8)      PASS        0 signal, supply or pin shapes on 630 M6 and
                                               944 M7 reserved tracks; 247 trunk nets on M6
                                               and M7 only; 182,598 padding sites, none
                                               holding a logic cell
Insertion delay, ``clk``           FAIL        357.6 ps, limit 350 ps
Skew, ``clk``                      PASS        49.8 ps (307.8 to 357.6 ps), limit 80 ps
Insertion and skew, ``pclk``       PASS        349.5 ps and 2.0 ps
SLVT share                         PASS        5.7% (8,852 of 154,590 cells), limit 32%
Utilization after routing          INFO        54.1% of the core (46.0% at the floorplan)
Scan shift, final netlist          PASS        44 chains, 38,535 flops, 2,727 shift cycles
Four-state reset, RTL and final    PASS        no control output unknown from the third
netlist                                        edge after reset
=================================  ==========  ================================================

4. Sign-off
===========

The sign-off groups that had finished when this record was written are listed below.

=============  ==========  ====================================================
Check          Verdict     Items
=============  ==========  ====================================================
lock           PASS        2 of 2
design         PASS        14 of 14
size           PASS        2 of 2
structure      PASS        7 of 7
bench          PASS        16 of 16
coverage       PASS        3 of 3 (648 of 648 lines, 269 of 269 branches)
equiv          PASS        6 of 6
rtl            PASS        6 of 6
gatesim        PASS        24 of 24
mutants        PASS        2 of 2 (29 of 30, 20 of 20)
antenna        N/A         the kit has no antenna rules
=============  ==========  ====================================================

The functional mode's three corners had written their reports, listed below. The shift mode,
the power, IR-drop, grid, routing, DRC and LVS checks were still running.

=========  ==========  ==========  ===============================================
Corner     Setup WNS   Hold WNS    Slew misses (limit 320 ps)
=========  ==========  ==========  ===============================================
SS         +29.6 ps    +26.5 ps    146, worst 581 ps
TT         +157 ps     +12 ps      10, worst 376 ps
FF         +225 ps     +3.4 ps     none
=========  ==========  ==========  ===============================================

In the shift mode the typical corner gave +5,626 ps of setup, +11.8 ps of hold and 14 slew
misses on the same tree; the slow and fast corners had not finished.

Nearly every slew miss lies on the ``scan_en`` tree, at the SE pins of clock-gate copies and
scan flops, for example ``u_response_xbar.g_output[2].u_flit_gate.u_cell_copy_11/SE`` at
581 ps (SS). A few lie on rebuffers beside them.

5. Diagnosis and next steps
===========================

The insertion delay misses by 7.6 ps at the far end of the ``clk`` tree, and the leaf level
sets the spread: the trunk and H-tree reach the taps in SLVT, while the 60 um leaf clusters
under the taps and the clock-gate copies add the rest. Smaller leaf clusters near the north-east
slices, where the latest sinks lie, are the first fix to try. Both modes hold ``scan_en``
constant by case analysis, so the timer gives its nets no slew and neither the placement nor the
ECO repair ever buffered the tree to the 2,051 clock-gate copies that the clock tree added. The
fix is to lift the case analysis on ``scan_en`` for one slew and load repair after the clock
tree and in each ECO round, and restore it for timing repair.
