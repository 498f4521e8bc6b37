===================================================
r12 to r16: area and power recovery for release 1.1
===================================================

1. Runs
=======

Release 1.1 is to take fewer cells and less standard-cell power than release 1.0 (run r11,
commit 0ebcdb4) at the same function, outline, pins and sign-off targets. Its three size and
power targets are listed below.

=====  ==============================================  =========================================
Id     Target                                          Release 1.0 (run r11)
=====  ==============================================  =========================================
T1     Cells after synthesis at most 103,000           121,472
T2     Instances in the final functional netlist,      160,354
       as the netlist check counts them, at most
       142,000
T3     Standard-cell power at TT on the workload at    56.9 mW
       least 10% below release 1.0's
=====  ==============================================  =========================================

Each idea was judged at synthesis first, and the RTL changes that held were laid out. The
layouts below were built with ``make views`` in build folders of their own, from the commit
named or from the stated change on top of it.

====  =========  ===================================================================
Run   Commit     Layout
====  =========  ===================================================================
r12   bd4ab7b    First layout of the area-recovered RTL (sections 2 and 3)
r13   bd4ab7b    As r12, with the hold repair allowed all four of the kit's hold
                 buffers (not committed)
r14   eb5fe4d    As r12, with the hold repair given only the two slowest hold buffers
r15   eead618    As r14, with the planned ``scan_en`` tree
r16   9a6ff81    As r15, with the slot fields as registers of each slot and the
                 register-file write masks from the reset
====  =========  ===================================================================

The sign-off ran on r12 and r16 without its constraint audit (section 6), which takes about
five hours on this block. No run of this record is a closure or a release run.

2. Synthesis (T1)
=================

Release 1.0's netlist showed where the cells went. Of its 121,472 cells, 18,899 were
``INVx1``, 12,551 of them behind a flop's inverted output: the kit's scan flops have only an
inverted output, so every register that loads a copy of another register, and every register
that drives a port, took an inverter. 9,657 flops had a two-input AND or NOR before the data
pin for a synchronous reset. The target unit alone had 62,936 cells.

The RTL changes below were made in this order, each read against the specification first
(design review, R11-6 to R11-9). The cells are those of ``make synth`` at medium and at high
effort, on the same RTL.

==  ==============================================================  =========  =========
#   Change                                                          Medium     High
==  ==============================================================  =========  =========
0   Release 1.0                                                     121,472    119,103
1   Resets removed from data registers whose reads a valid bit      118,397    115,462
    qualifies, and their gates' enables no longer include the
    reset
2   Target queue entries, operand data, write data, completion      113,156    111,860
    word and response tag and data stored as the complement
3   Crossbars hand on the output flop's inverted output             113,709    110,685
4   ROB status and done bits on a clock gate per slot, with no      n/a        106,479
    reset
5   Target slot fields, read and write addresses and last atomic    n/a        105,681
    word on gated clocks
6   Slot fields as registers of each slot, register-file masks      n/a        105,665
    from the reset (commit 9a6ff81)
==  ==============================================================  =========  =========

Change 3 alone added cells at medium effort and removed 1,175 at high effort, and high effort
was taken into the synthesis script (commit bd4ab7b). Four settings of synthesis were tried on
the RTL of the row named and not kept.

=============================================  =====  ========================================
Setting                                        RTL    Cells, high effort
=============================================  =====  ========================================
Maximum effort                                 3      110,565 (110,685 at high)
Register policy free, no same-polarity rule    3, 4   109,372 and 107,906 (110,685 and
                                                      106,479); the rule is kept for
                                                      register-by-register equivalence
Flat synthesis, no kept hierarchy              5      108,682 (105,681)
The kit's xp cells allowed                     2      117,913 at medium, estimated slack
                                                      -826 ps; with xp5 and xp67 only
                                                      123,351
=============================================  =====  ========================================

Release 1.1 has 105,665 cells after synthesis, 13% fewer than release 1.0, and **misses T1
(103,000) by 2,665 cells**. Its counts by unit are listed below, with the flops whose data pin
is driven by a two-input AND or NOR (the reset gate of a synchronous reset) and the inverters.

====================  =========  =========  ======  =========  =============  ===============
Unit, all copies      Cells 1.0  Cells 1.1  Flops   Gates 1.1  AND or NOR     Inverters 1.0 /
                                                               before data,   1.1
                                                               1.0 / 1.1
====================  =========  =========  ======  =========  =============  ===============
u_target              62,936     59,432     21,528  208        144 / 88       9,416 / 7,096
u_rob                 25,443     19,499     8,024   1,040      5,203 / 18     5,044 / 1,966
u_req_in              7,500      6,044      4,264   24         2,947 / 18     194 / 172
u_reqtab              4,360      3,276      1,400   8          1,048 / 10     553 / 605
u_request_xbar        7,987      7,149      1,464   8          24 / 8         773 / 152
u_response_xbar       5,906      5,673      1,152   8          8 / 8          44 / 149
Top level and others  7,340      4,592      716     1          283 / 278      3,512 / 945
Total                 121,472    105,665    38,548  1,297      9,657 / 430    19,536 / 11,085
====================  =========  =========  ======  =========  =============  ===============

What limits T1 is read from the cones of the netlist. The 38,548 flops (36% of the cells) are
the storage that the specification sizes: the four-flit target queue, the five operand entries
and seven response slots of each target, the ROB's 64 tags and states, and the crossbar and
port registers. Of the logic, the write-data cone of each target (the ALU, the operand and
slot selects) takes about 1,430 cells a copy, the response slots' write logic about 1,370,
the response crossbar with the targets' output selects 8,690, the request crossbar 5,480, and
the ROB's 64-to-1 tag and state reads about 400 a copy. A further cut needs a change of the
storage itself, such as fewer slot write sources in the target, which changes the cycle
behaviour that the testbench checks.

3. Layout (T2)
==============

Release 1.0's layout added 38,882 instances to its synthesis netlist. The first layout of the
area-recovered RTL, r12, added 41,663, and its functional netlist had 147,320 instances. The
added cells of r12 were 15,396 hold buffers, 17,207 repair buffers and inverters, 5,075 port
buffers, 1,984 clock-gate copies, 1,395 tie cells and the clock and ``scan_en`` trees. The
hold buffers lay on the scan paths into the SI pins (about 5,000), behind the input ports
(4,398) and before data pins. The hold repair took the smallest buffer it was given, and a
short path took a chain of them.

==============================================  =========  =========  =========  =========  =========
Figure                                          r12        r13        r14        r15        r16
==============================================  =========  =========  =========  =========  =========
Hold buffers in the final netlist               15,396     13,936     11,008     11,952     10,873
Hold cells used                                 BUFx2,     HB1 to     HB3, HB4   HB3, HB4   HB3, HB4
                                                BUFx4      HB4
Instances after the ECO stage                   157,024    156,985    153,967    153,266    149,940
Functional netlist (netlist check)              147,320    n/a        n/a        n/a        140,236
Setup worst after the ECO stage, flow (ps)      +30        +27        +19        +10        +26
Hold worst after the ECO stage, flow (ps)       +12        +11        +11        +12        +12
``scan_en`` cells                               2,065      n/a        n/a        1,165      1,159
==============================================  =========  =========  =========  =========  =========

Given all four of the kit's hold buffers (r13), the repair took HB1, which is no slower than a
BUFx3. Given only HB3 and HB4 (r14), each short path took one cell. The planned ``scan_en``
tree of r15 replaced the 2,065 buffers and inverters that placement had left on that net with
1,165 in five levels. In r16 the register-file masks come from the reset and the 1,392 tie
cells are gone; three tie cells remain.

The layout of r16 is shown below, drawn by ``make layout_picture`` from its final DEF (with
``PICTURE_DIR`` set to a folder of its own and the picture copied). The units stand where they
stood in release 1.0.

.. image:: ../doc/pictures/dsmem_layout_r16.png
   :width: 600

Run r16 meets T2 with **140,236** instances in the final functional netlist, 19,118 fewer than
release 1.0's 160,354.

4. Power (T3)
=============

The sign-off's power group splits the power at TT on the ``+test=workload`` activity as
listed below. The register files' part is their Liberty views, which charge every clock edge,
and 64 mW that the limits add; it is an estimate and is not part of the target.

================================  ==========  ==========  ==========
Part, mW                          r11 (1.0)   r12         r16
================================  ==========  ==========  ==========
Clock buffers and gates           17.17       16.17       16.23
Flops                             19.93       16.43       16.36
Logic, hold and repair buffers    19.83       18.33       16.63
Standard cells                    56.93       50.93       49.22
Register files, views (estimate)  132.34      132.33      132.33
Register files, limits            64.00       64.00       64.00
Total                             253.27      247.26      245.56
================================  ==========  ==========  ==========

The flops' power fell with the clock gates of the ROB state and the target fields, whose flops
were clocked every cycle, and the logic's with the reset gates and inverters. Run r12 is
10.5% below release 1.0 in standard-cell power and r16 13.5%, which meets T3.

5. Function
===========

Every RTL change above was run through the bench, coverage and mutants before its layout
(``signoff run --only design,bench,coverage,mutants``, each with its own output folder). All
passed, with the throughput and latency figures of release 1.0: 128 request and response
bytes a cycle, 1.0 atomic word a lane and cycle, a request latency of 5 cycles, read data to
response in 5 and same-word atomics in 1.

Two mutants survived on the RTL of changes 4 to 6, within the bar of the mutant group. Each is
listed with the test that would catch it. The testbench is locked in this work and was not
changed.

- ``complete_valid`` stuck at 1 in ``complete_here`` of slot 31 of core 6's ROB. The slot's
  state gate then opens every cycle and loads a done bit and the completion status, so a local
  completion allocated there (an error or a fence) would be delivered as OK, and a remote
  request whose head the ROB reaches before its completion would be delivered early. A test
  that sends a failing or fence request while 31 of core 6's responses are outstanding, or
  holds one remote read's completion back while the ROB drains to it, would catch it.
- ``port_open`` stuck at 1 in ``transfer`` of core 1's ROB. A response held in the response
  register would then leave while the port is closed. A test that clears the membership's
  VALID bit while core 1 holds a response with ``rsp_ready`` high, and checks that the
  response is delivered once VALID is set again, would catch it. This logic is release 1.0's.

The mutant group could not try the survivors for equivalence (its notes name a loop and, up to
change 5, an array it could not model).

6. Sign-off
===========

The sign-off ran on r12 and r16 without the constraint audit. The groups exceptions,
constrained and sdc were left out, and so are clocks and goals, which wait for the audit. The
lock, design, bench, coverage and mutants groups of r16 are those of section 5 and of the same
run.

The constraint groups did run on the placed DEF of the same netlist, in the early sign-off of
the CI dry run of commit 2da07d6 (``--early``, about 16 minutes): exceptions 3 of 3,
constrained 19 of 19 and sdc 21 of 21 passed.

The groups of the r16 run are listed below in the order in which they ended, with the time since
its start, on 10 cores. The crossings group failed on the entry of the ``pclk`` chain end, whose
list named units that hold no crossing; commit 2da07d6 names the APB unit alone, and the group
run alone on r16 then passed 6 of 6 (``--only crossings``).

=============  ==========  ===========  ====================================================
Group          Verdict     Ended after  Items and figures
=============  ==========  ===========  ====================================================
lock           PASS        0 s          3 of 3
size           PASS        75 s         2 of 2; 105,665 cells, 105,583 logic cells
design         PASS        103 s        14 of 14
bench          PASS        120 s        16 of 16
structure      PASS        129 s        7 of 7
placement      PASS        164 s        4 of 4
grid           PASS        234 s        7 of 7
crossings      FAIL        518 s        5 of 6, see above; 6 of 6 with commit 2da07d6
equiv          PASS        521 s        6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl            PASS        711 s        6 of 6
lvs            PASS        1,445 s      7 of 7, metal traced to the cell pins
macros         PASS        1,589 s      11 of 11
gatesim        PASS        1,640 s      24 of 24
parasitics     PASS        2,034 s      3 of 3
electrical     PASS        2,034 s      13 of 13; worst slew 278.5 ps at SS on
                                        ``hold32532/Y``
slack          PASS        2,045 s      39 of 39
corners        PASS        2,045 s      11 of 11
power          PASS        2,134 s      4 of 4; 245.6 mW
drc            PASS        2,611 s      3 of 3, on 131 of 651 windows; 73,533 markers in
                                        15 rules that stock blocks break too
ir             PASS        2,753 s      2 of 2; 1.16% VDD, 1.30% VSS
routing        PASS        4,036 s      5 of 5
faults         PASS        6 s          1 of 1, run alone (``--only faults``)
=============  ==========  ===========  ====================================================

Setup and hold at each corner are listed below against release 1.0's, from the sign-off's own
extraction with 5% derates.

=========  ==================  ==================  ==================  ==================
Corner     Setup, functional   Hold, functional    Setup, shift        Hold, shift
           r11 / r16           r11 / r16           r11 / r16           r11 / r16
=========  ==================  ==================  ==================  ==================
SS         +36.9 / +33.0 ps    +31.7 / +31.3 ps    +5,112 / +5,120 ps  +31.7 / +31.3 ps
TT         +148.2 / +162.9 ps  +18.4 / +18.7 ps    +5,402 / +5,412 ps  +19.6 / +18.7 ps
FF         +210.9 / +223.7 ps  +11.3 / +6.8 ps     +5,562 / +5,568 ps  +8.6 / +6.8 ps
=========  ==================  ==================  ==================  ==================

On r12 the sign-off gave setup +29.7 ps at SS, hold +8.6 ps at FF in both modes, 247.3 mW, a
static drop of 1.18% and 1.33%, and a worst slew of 298.3 ps at SS on a repair buffer. Its
groups lock, size, structure, placement, grid, equiv, macros, gatesim, parasitics, electrical,
slack, corners, power, lvs, drc, ir and routing passed.

On r12 the crossings group failed: the ``pclk`` scan chain now ends on ``u_apb.log_kind[0]``,
which the crossing entry of the chain end did not name (commit 0de32ab names every ``pclk``
unit). The rtl group failed to read the RTL of change 5, whose slot fields formed arrays that
it could not model; change 6 makes them registers of each slot.

7. Own checks of r16
====================

The project's checks ran on the final database of r16 in the project's build folder, each by
its own make target, as ``make signoff`` runs them.

=================================  ==========  ================================================
Check                              Verdict     Figures
=================================  ==========  ================================================
Floorplan and scan                 PASS        31 of 31; outline as fixed, starting utilization
                                               44.29% (reported)
Manufacturing (requirement 8)      PASS        0 of 276,859 signal and clock shapes, 0 of
                                               401,220 supply shapes and 0 of 1,947 pin shapes
                                               on the reserved tracks; 180 trunk nets on M6
                                               and M7 only; 178,980 padding sites, none
                                               holding a logic cell, all filled
Insertion delay, ``clk``           PASS        337.4 ps, limit 350 ps
Skew, ``clk``                      PASS        70.4 ps (266.9 to 337.4 ps), limit 80 ps
Insertion and skew, ``pclk``       PASS        319.8 ps and 1.7 ps
SLVT share                         PASS        8.8% (12,324 of 140,097 cells), limit 32%
Scan shift, final netlist          PASS        44 chains, 38,544 flops, 2,727 shift cycles
Four-state reset, RTL and final    PASS        control outputs known at 626 ``clk`` and 59
netlist                                        ``pclk`` edges
Liberty models against the block   PASS        10 of 10 arcs at SS and FF within 0.4 ps,
                                               tolerance 3 ps
Reserved tracks in the abstract    PASS        630 M6 and 944 M7 tracks open, nothing else
Drop-in against release 1.0        PASS        9 of 9: outline, 5,203 signal pins, 738 VDD
                                               and 740 VSS supply shapes, reserved tracks, in
                                               the DEF and the abstract
Written constraints, 2 modes at    PASS        every port and the worst endpoints of each
3 corners                                      group equal to the project's timing, largest
                                               difference 0.000 ps
Netlists against the final DEF     PASS        physical: 276,644 instances, functional:
                                               140,236; 621,707 instance pins each, none on
                                               another net
=================================  ==========  ================================================

The planted fault of the drop-in check, a signal pin two tracks off its place, was run by the
sign-off's faults group on r16 (``--only faults``) and caught.

8. Not run or open
==================

- T1 is missed by 2,665 cells (section 2). The three attempts are changes 1, 2 and 3 to 5,
  with the synthesis settings of section 2.
- The constraint audit and the groups behind it did not run on any layout of this record, so
  the sign-off's mean clock latency and port-register skew are not known for release 1.1. The
  flow's estimate of the mean ``clk`` latency after the clock tree is 312.1 ps in r16 against
  305.5 ps in release 1.0, 6.6 ps later.
- Hold at FF is +6.8 ps in both modes in r16, against +11.3 and +8.6 ps in release 1.0. The
  hold cells are the slow HB3 and HB4, and the repair aims at 10 ps in the flow's extraction.
- The worst slew and the figures of this record come from runs that are not closure runs.
  Release 1.1 needs a closure run with ``--record`` and a release run, each from a fresh clone.
