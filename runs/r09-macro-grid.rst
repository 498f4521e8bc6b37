=================================================
r09: macro grid and a sign-off from a fresh clone
=================================================

1. Run
======

Run r09 is the first whole sign-off of a layout built by ``make signoff`` from a fresh clone of
main, not from the build folder. The clone of commit 64b10a7 was placed beside the project, so
that the sign-off's lock check compares the locked limits, and its build folder was empty. One
command built every stage from synthesis to the views, ran the whole sign-off with
``SIGNOFF_FLAGS=--record`` on 12 cores, and ran the project's own checks:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

A first start of the same command in a clone elsewhere was stopped after two minutes, when the
lock check found no locked limits to compare. The RTL is that of commit fc18cf9. The run answers the static IR drop of run r08, 0.002 points
under its limit at the 32x46 register files of the request tables.

2. Cause and fix
================

A 32x46 macro draws 10.7 mA through 11 supply stripes of each net, 5.9 um long, and each stripe
had 16 stack columns, as on the 64x64 macros. Specification section 8.3 derives the macro path
again. Besides the stacks, about half of the drop is the current along the one M8 strap on which
each stripe landed, out to the M9 straps about 9 um away on either side. The grid now gives the
32x46 stripes 32 columns, and lands the stacks of every macro stripe on the two nearest M8 straps
of the net in turn. The IR probe on the placed database of run r07 chose the settings (rows H to
M of section 8.3): the worst 32x46 macro fell from 9.16 to 4.72 mV on VDD in the probe.

The supply metal that the change adds on M4 to M7 is listed below, from ``make grid_usage`` on
the final databases of runs r08 and r09. Lengths are along each layer's direction. M4 carries no
macro stack metal, since the stacks start on the macros' own M4 pins.

=====  =================  =================  ==================  ==================
Layer  Supply length      Tracks touched     Length over the     Tracks touched
       (um), r08 / r09    r08 / r09          macros (um)         over the macros
                                             r08 / r09           r08 / r09
=====  =================  =================  ==================  ==================
M4     5,220 / 5,220      739 / 739          0 / 0               0 / 0
M5     6,555 / 7,890      364 / 423          1,335 / 2,668       192 / 256
M6     4,844 / 4,948      785 / 826          455 / 557           82 / 154
M7     4,844 / 4,948      364 / 423          455 / 557           192 / 256
=====  =================  =================  ==================  ==================

The results of the two layouts are compared below. Setup and hold are the sign-off's, in the
functional mode, and the clock figures are the project's own check at SS.

=================================  =================  =================
Figure                             r08                r09
=================================  =================  =================
Macro stacks, VDD / VSS            3,008 / 3,136      3,712 / 3,840
Global-route resource, M5 to M7    3,297,768 tracks   3,291,966 tracks
Global-route overflow, first and   209 and 141        247 and 221
after repair                       tracks             tracks
Router violations                  0                  0
Setup WNS, SS / FF                 +29.8 / +213.5 ps  +36.9 / +210.9 ps
Hold WNS, SS / FF                  +30.5 / +11.8 ps   +31.7 / +11.3 ps
Clock insertion delay, ``clk``     333.2 ps           336.6 ps
Clock skew, ``clk``                63.3 ps            66.5 ps
Static IR drop, VDD                13.98 mV (1.998%)  8.17 mV (1.17%)
Static IR drop, VSS                13.67 mV (1.953%)  9.15 mV (1.31%)
Worst 32x46 macro, VDD / VSS       13.98 / 13.67 mV   8.15 / 8.08 mV
Worst 64x64 macro, VDD / VSS       9.57 / 9.28 mV     7.71 / 7.50 mV
Worst standard cell, VDD / VSS     9.00 / 9.25 mV     8.17 / 9.15 mV
=================================  =================  =================

The overflow of the global route grew by about a sixth, all on gcell edges that still had free
tracks, and the router finished with no violation. Since the placement and the tree changed
with the grid, the timing figures moved by a few picoseconds. The worst setup path is again a
shared-memory ready input, now ``c5_smem_wr_ready`` into ``u_core[5].u_target.alu_slot_select[1]``
at +36.9 ps. Both rails now have over 0.6 points of margin, and the worst drop has moved from
the macros to the standard cells.

3. Worst path of each class
===========================

The worst path of each class on the final layout is listed below, from ``make path_classes``:
the router's timer on the final database with the sign-off's parasitics of this run, setup in a
session of the slow corner and hold in a session of the fast corner, with the functional
constraints. Slacks differ from the sign-off's by up to a few picoseconds on port paths, since
the two sessions resolve the mean clock arrival of the port budgets at different registers
(+37.2 against +36.9 ps on the worst setup path). The crossings between ``clk`` and ``pclk``
have no hold check.

===============================  =====  ======  ==========  ================================================================  ===============================================================
Class                            Check  Corner  Slack (ps)  Startpoint                                                        Endpoint
===============================  =====  ======  ==========  ================================================================  ===============================================================
all paths                        setup  SS      +37.2       ``c5_smem_wr_ready``                                              ``u_core[5].u_target.alu_slot_select[1]$_SDFF_PP0_/D``
input to register                setup  SS      +37.2       ``c5_smem_wr_ready``                                              ``u_core[5].u_target.alu_slot_select[1]$_SDFF_PP0_/D``
register to output               setup  SS      +56.6       ``u_clk_reset.second_stage$_DFF_PP0_/QN``                         ``c2_smem_wr_valid``
register to register in a slice  setup  SS      +54.5       ``u_core[5].u_target.alu_slot_select[6]$_SDFF_PP0_/QN``           ``u_core[5].u_target.wr_data[81]$_DFF_P_/D``
into crossbar registers          setup  SS      +103.9      ``u_core[6].u_target.slot_head[2]$_SDFF_PP0_/QN``                 ``u_response_xbar.g_output[3].flit_q[54]$_DFF_P_/D``
out of crossbar registers        setup  SS      +87.7       ``u_response_xbar.g_arbiter[1].u_arbiter.first[2]$_DFFE_PP_/QN``  ``u_core[1].u_target.out_valid$_SDFF_PP0_/D``
into grant registers             setup  SS      +149.5      ``u_core[3].u_target.slot_head[2]$_SDFF_PP0_/QN``                 ``u_response_xbar.g_arbiter[4].u_arbiter.first[7]$_DFFE_PP_/D``
out of grant registers           setup  SS      +87.7       ``u_response_xbar.g_arbiter[1].u_arbiter.first[2]$_DFFE_PP_/QN``  ``u_core[1].u_target.out_valid$_SDFF_PP0_/D``
into macro pins                  setup  SS      +131.1      ``c5_rsp_ready``                                                  ``u_core[5].u_rob.u_data_low.u_macro/ren_in``
out of macro pins                setup  SS      +159.1      ``u_core[2].u_reqtab.u_table.u_macro/rdata_out[1]``               ``u_core[2].u_rob.count_q[3]$_DFF_P_/D``
pclk domain                      setup  SS      +5111.7     ``apb_paddr[7]``                                                  ``u_apb.log_opcode[2]$_DFFE_PP_/D``
clk to pclk                      setup  SS      +64.3       ``scan_in[43]``                                                   ``u_apb.log_addr[15]$_DFFE_PP_/SI``
pclk to clk                      setup  SS      +208.9      ``u_apb.apb_prdata[27]$_SDFFE_PP0P_/QN``                          ``scan_out[43]``
clk to pclk, registers           setup  SS      +766.0      ``u_membership_cdc.u_request_sync.data_out$_DFF_P_/QN``           ``u_membership_cdc.u_acknowledge_sync.first_stage$_DFF_P_/D``
pclk to clk, registers           setup  SS      +704.6      ``u_membership_cdc.held_data[7]$_DFFE_PP_/QN``                    ``u_membership_cdc.destination_data[7]$_DFFE_PP_/D``
all paths                        hold   FF      +11.2       ``c1_smem_rdata[32]``                                             ``u_core[1].u_target.g_slot[0].data[32]$_DFF_P_/D``
input to register                hold   FF      +11.2       ``c1_smem_rdata[32]``                                             ``u_core[1].u_target.g_slot[0].data[32]$_DFF_P_/D``
register to output               hold   FF      +13.8       ``u_core[4].u_reqtab.spare_q[13]$_DFF_P_/QN``                     ``scan_out[12]``
register to register in a slice  hold   FF      +11.3       ``u_core[5].u_target.g_operand[2].data[13]$_DFF_P_/QN``           ``u_core[5].u_target.g_operand[1].data[13]$_DFF_P_/SI``
into crossbar registers          hold   FF      +11.8       ``u_request_xbar.g_output[0].flit_q[124]$_DFF_P_/QN``             ``u_request_xbar.g_output[1].flit_q[4]$_DFF_P_/SI``
out of crossbar registers        hold   FF      +11.8       ``u_request_xbar.g_output[0].flit_q[124]$_DFF_P_/QN``             ``u_request_xbar.g_output[1].flit_q[4]$_DFF_P_/SI``
into grant registers             hold   FF      +12.8       ``u_request_xbar.g_arbiter[0].u_arbiter.first[4]$_DFFE_PP_/QN``   ``u_request_xbar.g_arbiter[0].u_arbiter.first[0]$_DFFE_PP_/SI``
out of grant registers           hold   FF      +12.8       ``u_request_xbar.g_arbiter[0].u_arbiter.first[4]$_DFFE_PP_/QN``   ``u_request_xbar.g_arbiter[0].u_arbiter.first[0]$_DFFE_PP_/SI``
into macro pins                  hold   FF      +11.6       ``u_core[0].u_rob.head_q[3]$_DFF_P_/QN``                          ``u_core[0].u_rob.u_data_high.u_macro/raddr_in[3]``
out of macro pins                hold   FF      +128.0      ``u_core[0].u_reqtab.u_table.u_macro/rdata_out[4]``               ``u_core[0].u_rob.u_data_high.u_macro/waddr_in[4]``
pclk domain                      hold   FF      +12.6       ``apb_pwdata[17]``                                                ``u_apb.error_status[17]$_DFF_P_/D``
clk to pclk                      hold   FF      no path
pclk to clk                      hold   FF      no path
clk to pclk, registers           hold   FF      no path
pclk to clk, registers           hold   FF      no path
===============================  =====  ======  ==========  ================================================================  ===============================================================

The shared-memory ready inputs set the block's setup margin. Specification section 10.1 lists
how the worst of them spends the 500 ps that the block keeps. Every hold class lies within 11 to
14 ps at FF, just above the 10 ps hold margin of the ECO stage, except the macro outputs and
the crossings.

4. Layout and own checks
========================

The project's checks of ``make signoff`` on the final database gave the results below. The clock
figures come from the parasitics of the views stage.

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
=================================  ==========  ================================================

5. Sign-off
===========

The groups of the whole run are listed below in the order in which they ended, with the time
since the start of the sign-off.

=============  ==========  ===========  ====================================================
Group          Verdict     Ended after  Items and figures
=============  ==========  ===========  ====================================================
lock           PASS        0 s          2 of 2, the locked limits with the outline goal
size           PASS        61 s         2 of 2
design         PASS        102 s        14 of 14
coverage       PASS        110 s        3 of 3
bench          PASS        110 s        16 of 16
structure      PASS        145 s        7 of 7
placement      PASS        208 s        4 of 4
grid           PASS        320 s        7 of 7
mutants        PASS        424 s        2 of 2
equiv          PASS        495 s        6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl            PASS        670 s        6 of 6
gatesim        PASS        1,370 s      24 of 24
lvs            PASS        1,380 s      7 of 7; metal and vias traced to the cell pins,
                                        the macros taken as their LEF pins
crossings      PASS        1,404 s      6 of 6
macros         PASS        2,024 s      11 of 11
drc            PASS        2,072 s      3 of 3, on 131 of the die's 651 windows; 71,981
                                        markers in 16 rules that stock blocks break too
parasitics     PASS        2,754 s      3 of 3
electrical     PASS        2,754 s      13 of 13
slack          PASS        2,767 s      39 of 39
power          PASS        2,770 s      4 of 4
corners        PASS        2,770 s      11 of 11
ir             PASS        3,225 s      2 of 2
exceptions     PASS        18,005 s     3 of 3
constrained    PASS        18,009 s     19 of 19
clocks         PASS        18,009 s     16 of 16
sdc            PASS        18,018 s     21 of 21
routing        PASS        18,174 s     5 of 5
goals          PASS        0 s          8 of 8, the outline among them
levels         N/A                      no hardened block
faults         N/A                      no fault is listed
record         N/A                      21 figures written to ``runs/signoff.csv``
antenna        N/A                      the kit has no antenna rules
rebuilt        N/A                      no view is listed
frozen         N/A                      the configuration freezes nothing
=============  ==========  ===========  ====================================================

Setup and hold at each corner are listed below, from the sign-off's own extraction with 5%
derates.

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
Static IR drop, VDD                1.17% (8.17 mV, at a clock buffer beside
                                   ``u_core[1].u_rob.u_data_low.u_macro``)
Static IR drop, VSS                1.31% (9.15 mV, at a register of
                                   ``u_core[7].u_target``)
Worst slew, SS                     311.8 ps at the scan enable of a clock gate of
                                   ``u_response_xbar.g_output[7]``, limit 320 ps
Clock latency and skew             300.6 ps and 62.1 ps at SS
Clock-pin slew, TT                 31.1 ps, limit 60 ps
Port register skew, ``clk``        37.5 ps at SS, limit 50 ps
Power, workload at TT              253.3 mW
Timed endpoints, exceptions        167,795 endpoints, 14 exceptions over 140 endpoints
=================================  ======================================================

The sign-off's drop analysis and slew report read as follows.

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 8.17e-03 V
   Percentage drop  : 1.17 %
   Net              : VSS
   Worstcase IR drop: 9.15e-03 V
   Percentage drop  : 1.31 %

   Pin                                        Limit        Slew       Slack
   u_response_xbar.g_output[7].u_flit_gate.u_cell_copy_6/SE    0.320000    0.311788    0.008212 (MET)

The run ended with the line below. The whole command took 5 hours 20 minutes: 13 minutes from
synthesis to the views, 5 hours 3 minutes of sign-off and 4 minutes of project checks.

.. code-block:: text

   SIGNOFF PASS dsmem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The constraint audit again set the length of the run, on one thread a mode, side by side:
about 4 hours 15 minutes in the functional mode and 3 hours 50 minutes in the shift mode.
The stages took the wall times below on 8 threads.

==========  ========  ========  ========  ========  ========  ========  ========  ========
Stage       synth     floor-    place     cts       route     eco       final     views
                      plan
==========  ========  ========  ========  ========  ========  ========  ========  ========
Wall time   0:16      0:22      1:12      3:04      2:35      1:54      1:16      about 2
==========  ========  ========  ========  ========  ========  ========  ========  ========

6. Views
========

``make views`` wrote the views below, listed with their sizes in ``manifest.tsv`` under the run
name ``local`` and commit 64b10a7. The manifest of this run does not yet list the GDS, which
later commits add.

=======================  ============
View                     Bytes
=======================  ============
``dsmem.lef``            983,055
``dsmem.v``              32,785,289
``dsmem_physical.v``     46,531,866
``dsmem.spef``           263,284,097
``dsmem.sdc``            2,365,004
``dsmem_func.sdc``       2,285,252
``dsmem_shift.sdc``      2,289,826
``dsmem_model.sdc``      5,565
``dsmem_slow.lib``       13,236,292
``dsmem_typical.lib``    12,941,449
``dsmem_fast.lib``       13,145,136
=======================  ============

7. What was not checked
=======================

DRC ran on 131 of the die's 651 windows, as the sign-off draws them. The register-file figures
of power, IR drop and timing rest on typical-only views and on the limits' macro power, and are
estimates. The worst slew, 311.8 ps at SS against 320 ps, is 8.4 ps closer to its limit than in
run r08, on the ``scan_en`` tree. The worst path of each class was timed by the router's timer
with the sign-off's parasitics, not by the sign-off. The release run, with ``--release`` from a
fresh clone of the release commit, has not been made.

