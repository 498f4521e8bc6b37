=================================================
r17 and r18: port repairs of release 1.1
=================================================

1. Runs
=======

Two faults at the ports were found in release 1.0 and in the RTL of run r16. Under rotating
targets with mixed READs, WRITEs and single-lane atomics the request ports refused requests
although each target received at most one request a cycle, against the full rate of the
interface specification, section 10.1. After overlapping resets the ports could open with the
membership held from before the resets. The repairs went into the RTL and into a new layout.
No ECO script, patch or metal change was made for them.

Both layouts were built with ``make views`` in the project's build folder.

====  =========  =====================================================================
Run   Commit     Layout
====  =========  =====================================================================
r17   b99b85f    The crossing's request cleared by the source reset, responses at a
                 fixed age and the target's write queue
r18   5bcf214    As r17, with no forwarding of an atomic while a plain write waits in
                 the write queue
====  =========  =====================================================================

The sign-off ran on r17 without the groups that read the testbench and without the constraint
audit. On r18 every group ran, in parts side by side, as listed in section 5, and every group
that applies passed. Neither is a closure or a release run.

2. Faults and fixes
===================

2.1 Refused requests under rotating targets
-------------------------------------------

A target sent its responses in issue order, each when ready: a WRITE on its write handshake, a
READ when its data landed two cycles later, an atomic on its write-back. With core c sending to
target (c + n + 2) mod 8 at edge n, a READ when (c + n) mod 5 = 1 and otherwise a WRITE, core 6
read target 0 at edge 0 and wrote target 2 at edge 2, so both targets offered core 6 a response
at edge 8. The response crossbar has one output per requester and no buffer, and the target
that lost the grant stayed a cycle behind while it still received a request every edge. Its
seven response slots filled, it stopped issuing, and the target queue and the request-crossbar
credits backed up into the request port. With single-lane atomics in the mix a plain WRITE also
lost its issue cycle whenever an atomic's write-back held the write register.

Every response now waits until its request is five cycles past issue, the age of a single-pass
atomic at its response, so responses leave a fixed time after their transfer whatever their
kind. A plain WRITE that finds the write register taken waits in a four-entry write queue
instead of at issue. The Target unit document, sections 1.1 and 1.4, describes both.

The testbench's workload run measured its throughput on three fixed permutations, which cannot
show this. It now also runs eight rotating phases in lockstep and fails on any refused
request. The workload run gave the figures below. The release 1.0 column is the testbench of
this record run on the RTL of commit 0ebcdb4 with every error printed
(``+verilator+error+limit+100000``); the RTL of r16 gave the same rates.

====================================  ===============  ===============
Figure                                Release 1.0      r18
====================================  ===============  ===============
Request bytes per cycle, lowest       77.08            128
Response bytes per cycle, lowest      77.88            128
Rotating phase a, requests a port     0.61             1.00
and cycle
Request latency, cycles               15               5
Request latency with atomics, cycles  18               9
Read data to response, cycles         18               7
Same-word atomics, cycles             1                1
====================================  ===============  ===============

On release 1.0 the first failure was "rotating phase a, read at (c + n) mod 5 = 1: core 6 refused
its request of edge 14, 14 cycles after the first request (170 refusals, 0.61 requests a port a
cycle)". Phases b, c1, c2, e1 and e2 refused too, and d1 and d2 (READ or WRITE at random) did
not. The bound of 9 cycles for a WRITE behind write-backs of single-lane atomics is stated in the
interface specification, section 10.2.

2.2 Stale membership after overlapping resets
---------------------------------------------

The request of ``dsmem_cdc_handshake`` was cleared by a synchronous reset on the source clock.
With the core domain in reset no acknowledge returns, so the ``pclk`` side held a transfer with
its request high and the word {VALID = 1, MEMBERS = 0xFF}. When ``preset_n`` fell less than one
``pclk`` period before ``rst_n`` rose, the request stayed high until the next ``pclk`` edge, the
core domain left its reset first and captured the held word. The request now has an asynchronous
clear from the source side's reset synchronizer output, in both crossings, and the two request
flops have no scan twin.

The reset_apb run now ends with 45 trials, ``preset_n`` falling 2 to 10 ``clk`` periods before a
``pclk`` edge and ``rst_n`` rising before that edge. On the RTL of r16, 26 of the 45 opened the
ports 8 ``clk`` cycles after ``rst_n`` rose ("preset_n falling 3.81 ns before a pclk edge, rst_n
rising 1.00 ns after it: ports opened 8 clk cycles after rst_n rose with no MEMBERSHIP write").
With the repair every trial keeps the ports closed. On the RTL of release 1.0 (commit 0ebcdb4)
the same 45 trials with ``rst_n`` rising 20 ``clk`` periods later, 21 to 29 periods after
``preset_n`` falls, kept the ports closed, which supports the reset order that the integration
datasheet, section 5, gives for release 1.0 (a copy of the testbench with that one call
changed, not committed). The atomics run's write-queue steps fail on release 1.0 for want of a
stall at the read that they expect, since that RTL has no write queue.

2.3 Found on r17
----------------

The four-state reset check failed on the RTL of r17 before its commit. The new assertion
``mature_count <= SLOTS`` was unknown in the 36 cycles before reset, when the check's run
starts from unknown state, and the simulator stopped on it 288 times. It is now written as an
implication on the maturing slot, like the unit's other assertions, and the netlist is the same
(compared after synthesis).

The target-pipeline model, extended with the write queue, stopped on a wrong memory word after
585,751 states. A WRITE to word A stalled in the write register, a WRITE to word B waited in the
queue, and an ADD on word C took the register first when A was accepted. A second ADD on C issued
as forwarded on the edge where the first ADD's write-back was accepted, and the queue loaded B on
the same edge, so the second ADD took B's data as its old word. A simulation of the unit alone
gave the same. An atomic is now forwarded only while the write queue is empty (r18). The atomics
run has a directed step and random rounds of that shape, which fail on r17's RTL ("case write
queue forward, hold 3, write-back stall 0, gap 4: core 5 ADD ... data ...22 expected ...01").
The model run of r18's RTL is in the Target unit document, section 6.

3. Synthesis and layout
=======================

The write queues and response ages add 5,312 flops over the eight targets. The figures of the
layouts are listed below against r16. Timing is the flow's, after the ECO stage; overflow is that
of the last global-route pass.

=========================================  ==========  ==========  ==========
Figure                                     r16         r17         r18
=========================================  ==========  ==========  ==========
Cells after synthesis                      105,665     118,276     117,660
Flops                                      38,548      43,860      43,860
Target unit, cells a copy                  7,429       8,805       8,829
Instances after the ECO stage              149,940     166,947     165,848
Functional netlist (netlist check)         140,236     n/a         156,144
Cell area after the ECO stage (um2)        25,669      28,734      28,734
Setup worst, flow (ps)                     +26         +14         +23
Hold worst, flow (ps)                      +12         +12         +12
Global-route overflow (tracks)             n/a         250         460
Router violations                          0           0           0
Longest scan chain (flops)                 893         1,017       1,017
=========================================  ==========  ==========  ==========

The router left no violation in either run despite the overflow of the last global-route pass.
The layout of r18 is shown below, drawn by ``make layout_picture`` from its final DEF. The units
stand where they stood in release 1.0, and the targets take more of each core slice.

.. image:: ../doc/pictures/dsmem_layout_r18.png
   :width: 600

The 43 ``clk`` chains that the 44 scan ports leave hold 1,016 or 1,017 flops, over the
specification's 1,000 (section 5.1). A 45th chain would change the scan ports, which release 1.0
and the scan testbench fix, so the miss stands in ``signoff/pending`` as
``floorplan_chain_length``, and the floorplan and scan check reads it as open.

4. Function
===========

The bench passed all 12 runs on r18's RTL, with coverage 100% of lines (679 of 679) and of
branches (275 of 275). The figures are those of section 2.1. The mutant group of the r18 sign-off caught 30 of 30
mutants over all modules and 18 of 20 in control logic, with the two survivors of r12 to r16
(section 5 of their record). The gate-level runs passed on the synthesized and the final
netlist from three random starts and from all ones.

The testbench is no longer locked, so both survivors got tests. The errors run now puts a local
answer (an unknown opcode or a FENCE) into every ROB slot of every core while a READ's response
is outstanding, and catches ``complete_valid`` stuck at 1 in slot 31 of core 6's ROB. The
reset_core run now holds a response in every core's response register across the fall of
``rst_n``. ``port_open`` stuck at 1 in core 1's response transfer still survives. The port
closes only through the core-domain reset, whose next edge clears the response register, so
the mutant acts only in the part of a cycle after ``rst_n`` falls and changes nothing at the
ports. This rests on reading the RTL and on a simulation with the mutant that saw the
condition once and passed; no proof was run. The cases run also gained the replays of two model
counterexamples, ``target_queued_write_hit`` (the write queue left out of the hazard check) and
``target_atomic_answer_after_write``, whose case file had no step; each fails on a copy of the
RTL with its design choice undone. With the new tests the mutant group caught 30 of
30 and 19 of 20 in the CI dry run of commit 42ab7fc, from a fresh clone with an empty home
folder, in which every step passed in 556 s wall.

4.1 Power
---------

The sign-off's power group now takes the workload run's activity from 0 to the time that the
run prints as ``power_window_end_ns`` (4,192 ns on r18), the end of its mixed traffic, because
the rotating phases follow. The traffic of that window is the workload of r16, but r16's figure
was taken over the whole run, with the idle cycles and register reads at its end. The split by
part, from the power group's instance table, is listed below.

================================  ==========  ==========  ==========
Part, mW                          r11 (1.0)   r16         r18
================================  ==========  ==========  ==========
Standard cells                    56.93       49.22       57.81
Register files, views (estimate)  132.34      132.33      132.37
Register files, limits            64.00       64.00       64.00
Total                             253.27      245.56      254.18
================================  ==========  ==========  ==========

The standard cells take 8.6 mW more than in r16, 1.5% above release 1.0. The targets are
15.3 mW of it with 71,026 cells, the clock tree 10.9 mW and the repair buffers 6.7 mW. To split the rise,
r16's layout was built again from commit 9a6ff81 in a scratch folder and its power group run
twice with its own testbench: over the whole workload run it gave 245.56 mW, as r16 did, and
over 0 to 4,420 ns of its 4,633 ns, the end of the mixed traffic on that RTL, 247.05 mW, with
50.70 mW in the standard cells. The shorter window thus gives 1.5 mW of the rise and the
repairs 7.1 mW, 14% of the standard cells' power. The release 1.1 target of 10% below release
1.0 is missed.

5. Sign-off
===========

The sign-off of r18 ran in parts from the project's build folder. The layout groups ran on 6
cores, the testbench, power and drop groups with ``--record`` on 6, and the constraint audit on
3, side by side. A fourth part ran size, placement, structure, parasitics, slack, electrical,
bench and goals again with ``--record``, so that ``runs/signoff.csv`` holds r18's figures of
those groups; all passed, goals 8 of 8. The groups of the first two parts are listed below with
the time since the start of their part.

=============  ==========  ===========  ====================================================
Group          Verdict     Ended after  Items and figures
=============  ==========  ===========  ====================================================
size           PASS        30 s         2 of 2; 117,660 cells
structure      PASS        52 s         7 of 7
placement      PASS        69 s         4 of 4
grid           PASS        161 s        7 of 7
equiv          PASS        176 s        6 of 6, with ``scan_en`` and ``test_mode`` at 0
crossings      PASS        235 s        6 of 6
rtl            PASS        254 s        6 of 6
macros         PASS        604 s        11 of 11
lvs            PASS        681 s        7 of 7, metal traced to the cell pins
electrical     PASS        1,041 s      13 of 13; worst slew 268.5 ps at SS on
                                        ``hold33750/Y``
parasitics     PASS        1,044 s      3 of 3
slack          PASS        1,049 s      42 of 42
corners        PASS        1,049 s      11 of 11
drc            PASS        1,520 s      3 of 3, on 131 of 651 windows; 71,958 markers in
                                        15 rules that stock blocks break too
routing        PASS        1,924 s      5 of 5
faults         PASS        5 s          1 of 1
lock           PASS        0 s          3 of 3
design         PASS        62 s         14 of 14
bench          PASS        78 s         16 of 16
coverage       PASS        79 s         3 of 3; 100% of lines and branches
gatesim        PASS        948 s        24 of 24
mutants        PASS        1,066 s      2 of 2; 30 of 30 and 18 of 20 caught
power          PASS        1,138 s      4 of 4; 254.2 mW at TT, activity from 0 to
                                        4,192 ns of the workload run
ir             PASS        1,538 s      2 of 2; 1.24% VDD, 1.36% VSS
goals          ERROR       0 s          6 of 7; ``die_area_um2`` is measured by the
                                        layout groups; 8 of 8 in the fourth part
=============  ==========  ===========  ====================================================

The constraint audit ran in the third part on 3 cores, the functional mode from 14:55 to
17:06 and the shift mode after it, and its four groups passed after 15,804 s: exceptions 3 of
3, clocks 16 of 16, constrained 19 of 19 and sdc 21 of 21, with 192,923 timed endpoints and 14
exceptions covering 140 endpoints. The mean ``clk`` latency at SS is 303.3 ps, the skew of the
port registers 41.5 ps (limit 50 ps), the tree's skew 68.5 ps and the worst clock-pin slew at TT
38.0 ps. This part ran without ``--record``, so ``runs/signoff.csv`` keeps r09's audit figures.

Setup and hold at each corner are listed below against r16's, from the sign-off's own
extraction with 5% derates.

=========  ==================  ==================  ==================  ==================
Corner     Setup, functional   Hold, functional    Setup, shift        Hold, shift
           r16 / r18           r16 / r18           r16 / r18           r16 / r18
=========  ==================  ==================  ==================  ==================
SS         +33.0 / +24.8 ps    +31.3 / +28.4 ps    +5,120 / +5,183 ps  +31.3 / +28.4 ps
TT         +162.9 / +148.9 ps  +18.7 / +18.6 ps    +5,412 / +5,450 ps  +18.7 / +18.6 ps
FF         +223.7 / +210.4 ps  +6.8 / +11.3 ps     +5,568 / +5,594 ps  +6.8 / +8.2 ps
=========  ==================  ==================  ==================  ==================

On r17 the layout groups (size, structure, placement, grid, equiv, crossings, rtl, macros,
lvs, electrical, parasitics, slack, corners, drc, routing and faults) passed as well, with setup
+9.3 ps at SS and hold +10.9 ps at FF.

6. Own checks of r18
====================

The project's checks ran on the final database of r18 in the project's build folder, each by
its own make target, as ``make signoff`` runs them.

=================================  ==========  ================================================
Check                              Verdict     Figures
=================================  ==========  ================================================
Floorplan and scan                 PASS        30 of 31, chain length open (section 3);
                                               starting utilization 48.72% (reported)
Manufacturing (requirement 8)      PASS        0 of 288,046 signal and clock shapes, 0 of
                                               401,220 supply shapes and 0 of 1,947 pin shapes
                                               on the reserved tracks; 189 trunk nets on M6
                                               and M7 only; 197,516 padding sites, none
                                               holding a logic cell, all filled
Insertion delay, ``clk``           PASS        348.7 ps, limit 350 ps
Skew, ``clk``                      PASS        78.5 ps (270.3 to 348.7 ps), limit 80 ps
Insertion and skew, ``pclk``       PASS        317.7 ps and 1.7 ps
SLVT share                         PASS        11.4% (17,859 of 156,003 cells), limit 32%
Scan shift, final netlist          PASS        44 chains, 43,854 flops, longest 1,017, 3,099
                                               shift cycles
Four-state reset, RTL and final    PASS        control outputs known at 626 ``clk`` and 59
netlist                                        ``pclk`` edges
Liberty models against the block   PASS        10 of 10 arcs at SS and FF within 0.8 ps,
                                               tolerance 3 ps
Reserved tracks in the abstract    PASS        630 M6 and 944 M7 tracks open, nothing else
Drop-in against release 1.0        PASS        9 of 9: outline, 5,203 signal pins, 738 VDD
                                               and 740 VSS supply shapes, reserved tracks, in
                                               the DEF and the abstract
Written constraints, 2 modes at    PASS        every port and the worst endpoints of each
3 corners                                      group equal to the project's timing, largest
                                               difference 0.000 ps
Netlists against the final DEF     PASS        physical: 285,912 instances, functional:
                                               156,144; 685,083 instance pins each, none on
                                               another net
=================================  ==========  ================================================

The floorplan and scan check failed on r17 without the pending row (chain length 161 to 1,017
flops, exit 1) and with a row for an item that passes (exit 1), and passed with the row.

7. Not run or open
==================

- The clock tree of r18 is within 1.3 ps of the insertion-delay limit and 1.5 ps of the skew
  limit, against 12.6 ps and 9.6 ps in r16. The flow's mean ``clk`` latency after the tree is
  314.5 ps.
- The release 1.1 targets of cells after synthesis (at most 103,000), of instances in the
  functional netlist (at most 142,000) and of standard-cell power (10% below release 1.0) are
  missed by 14,660 cells, 14,144 instances and 6.6 mW. The repairs take 12,000 cells and 5,312
  flops, and no area or power work was done with them.
- The longest scan chain is 1,017 flops against 1,000 (section 3).
- ``port_open`` stuck at 1 in core 1's response transfer survives the testbench (section 4).
- The sign-off of r18 ran in parts from the build folder, not as one whole run. The whole run
  with ``--record`` from a fresh clone followed as run r19 (``r19-whole-signoff.rst``); no
  release run was made.
