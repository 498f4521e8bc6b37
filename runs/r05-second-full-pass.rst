==========================================
r05: second full pass and sign-off
==========================================

1. Run
======

Run r05 took the RTL of commit fc18cf9 and the flow of commit 86eea56 from synthesis to a routed,
filled GDS with ``make final views`` on 8 threads, then ran ``make signoff``: the whole sign-off
with ``signoff run signoff/dsmem.toml -j 4`` and the project's own checks. It answers three
findings of run r04 and the second plan review.

- The placed WNS of run r03, -50.1 ps, ended at ``u_core[6].u_target.alu_slot_select[4]``
  behind ``c6_smem_wr_ready``: the port's 500 ps budget, the write register's free flag, the ALU
  fire, the next operand pointer and a select of the next slot, twelve gates in all. The
  one-hot slot select now chooses between two candidates that come from registers, and the
  fire and issue decisions only pick one of them. This is the RTL change that the placement
  report asked for.
- The clock insertion delay of run r04 was 357.6 ps against 350 ps.
- The ``scan_en`` tree had 146 slew misses at SS in run r04, because both modes hold
  ``scan_en`` constant and the flow never repaired it.

The RTL changes for review findings R13 to R18 (design review) went in with the same commit:
``bar_arrive_ready``, CAS on one lane of each pair, the clearing of removed cores' arrival bits
with the PENDING bit, and the 64-cycle hold of the error crossing after ``rst_n``.

2. Synthesis and placement
==========================

Synthesis gave 121,472 cells and 38,548 flops (120,114 and 38,539 in run r02). The placement on the frozen outline is compared with run r03 below, both at
SS with ideal clocks, 5% derates and 30 ps of setup uncertainty.

============================  ===========  ===========
Figure                        r03          r05
============================  ===========  ===========
Setup WNS                     -50.1 ps     -6 ps
Setup TNS                     -0.645 ns    -0.010 ns
Hold WNS                      -11 ps       -11 ps
Grant group WNS               -8 ps        +9 ps
Route trial overflow          82 tracks    75 tracks
============================  ===========  ===========

The trial route now reports every border between the eight slices, as finding R18 asks. The
crossbars take 18% of the free tracks at the west quarter border, 26% at the vertical midline,
17% at the east quarter border and 20% at the horizontal midline. Of the 13,817 cells of the two
crossbars, 99% stand in the middle half of the die in each direction, next to the arbiters.

3. Clock tree
=============

The clock-tree stage was tried four ways on the placed database before the run, each with its
latest register arrival estimated from placement at SS.

===================================================  ==========  ==========
Clock-tree variant                                   Latest      Mean
===================================================  ==========  ==========
As in run r04 (2 trunk repeaters, tap buffers)       362.5 ps    344.8 ps
Tree builder balancing through the clock gates       396.7 ps    349.0 ps
Tap buffers removed                                  343.1 ps    327.2 ps
Tap buffers removed, one trunk repeater              335.6 ps    319.5 ps
===================================================  ==========  ==========

The path to the latest register showed the cause. Each tap buffer drove only the tree
builder's root buffer a few um away, so every path had two strong buffers back to back, and
each trunk repeater cost more buffer delay than it saved in wire. The tap buffers are now taken
out once the leaf trees are built, and the trunk has one repeater. Balancing through the gates
delayed the macros' buffers and was dropped.

4. Layout and own checks
========================

The layout figures are listed below. Timing is the flow's, with parasitics extracted from the
routed wires.

=================================  ======================================================
Item                               Figure
=================================  ======================================================
Clock trunk                        246.6 um on M6 and M7, 1 repeater, 16 taps
Clock gates                        713 in the netlist, 1,865 copies after grouping
Mean insertion delay (estimate)    305.2 ps (``clk``), 317.2 ps (``pclk``)
Setup and hold after routing       +27 ps and +2 ps (SS and FF, both modes)
Global-route overflow              95 tracks on 95 gcell edges
Router violations                  0
Slew misses before and after ECO   26 and 0, with ``scan_en`` free to switch
Cell area and instances            28,089 um2, 168,661 instances before fill
=================================  ======================================================

The project's checks on the final database gave the results below.

=================================  ==========  ================================================
Check                              Verdict     Figures
=================================  ==========  ================================================
Floorplan and scan                 PASS        31 of 31; 44 chains of 162 to 893 flops
Manufacturing (requirement 8)      PASS        0 signal or clock, 0 supply and 0 pin shapes on
                                               630 M6 and 944 M7 reserved tracks; 215 trunk
                                               nets on M6 and M7 only; 184,088 padding sites,
                                               none holding a logic cell, all filled
Insertion delay, ``clk``           PASS        329.5 ps, limit 350 ps (357.6 ps in r04)
Skew, ``clk``                      PASS        51.4 ps (278.1 to 329.5 ps), limit 80 ps
Insertion and skew, ``pclk``       PASS        322.7 ps and 1.4 ps
SLVT share                         PASS        10.9% (17,164 of 157,425 cells), limit 32%
Utilization after routing          INFO        54.5% of the core (46.0% at the floorplan)
Scan shift, final netlist          PASS        44 chains, 38,544 flops, 2,727 shift cycles
Four-state reset, RTL and final    PASS        control outputs known at 626 ``clk`` and 59
netlist                                        ``pclk`` edges
=================================  ==========  ================================================

5. Sign-off
===========

The sign-off groups of the run are listed below. Every group that fails does so on a row of
``signoff/pending`` that was written for run r04 and under which nothing failed any more,
except where the table says otherwise.

=============  ==========  ============================================================
Group          Verdict     Items and figures
=============  ==========  ============================================================
lock           PASS        2 of 2
design         PASS        14 of 14
size           PASS        2 of 2
structure      PASS        7 of 7
bench          PASS        16 of 16
coverage       PASS        3 of 3
equiv          PASS        6 of 6
rtl            PASS        6 of 6
gatesim        PASS        24 of 24
mutants        PASS        2 of 2 (29 of 30 and 20 of 20 killed)
placement      PASS        4 of 4
grid           FAIL        7 of 8, stale pending row only
lvs            FAIL        7 of 8, stale pending row only; metal and vias traced to the cell
                           pins, the macros taken as their LEF pins
drc            FAIL        3 of 4, stale pending row only; 131 of 651 windows checked,
                           52,649 markers in 14 rules that stock blocks break too
crossings      OPEN        1 of 2: 69 crossings had no entry in the configuration
macros         FAIL        11 of 12, stale pending row only
electrical     FAIL        13 of 14, stale pending row only; no slew, capacitance or
                           fanout miss, worst slew 304 ps against 320 ps at SS
parasitics     FAIL        3 of 4, stale pending row only
corners        FAIL        11 of 12, stale pending row only
slack          OPEN        37 of 39: hold at FF misses by 1.1 ps in both modes
power          FAIL        4 of 5, stale pending row only; 264.9 mW
ir             FAIL        not reached in the whole run; alone on the same layout, 5.57% on
                           VDD and 4.57% on VSS against 2%
antenna        N/A         the kit has no antenna rules
=============  ==========  ============================================================

Setup and hold at each corner are listed below, from the sign-off's own extraction with 5%
derates.

=========  ==================  ==================  ==================  ==================
Corner     Setup, functional   Hold, functional    Setup, shift        Hold, shift
=========  ==================  ==================  ==================  ==================
SS         +49.7 ps            +17.5 ps            +5,480 ps           +17.5 ps
TT         +168 ps             +6.8 ps             +5,626 ps           +6.8 ps
FF         +230 ps             -1.1 ps             +5,702 ps           -1.1 ps
=========  ==================  ==================  ==================  ==================

The one hold miss, in both modes at FF, is from ``c4_req_data[91]`` to
``u_core[4].u_req_in.g_entry[0].entry[99]``, 1 of 81,275 endpoints. The port's minimum input
delay of 0 counts from the sign-off's reference register at 197.8 ps, while the capturing
register's clock arrives at 237.6 ps, and the path through the input buffer takes 51 ps. The
flow's ECO had repaired hold to +2 ps against its own extraction, which was not enough.

The crossings were then listed in ``signoff/dsmem.toml``: the two resets, the request and
acknowledge synchronizers of both handshakes, their held words as qualified data, and the end
of the ``pclk`` scan chain at ``scan_out[43]``, which carries no data in the functional mode.
A run of the crossings group alone on the same layout then passed 6 of its 7 items, all but
the stale pending row, with the scan-chain end listed as not verified.

The power group's analysis, with the activity of the workload run on the routed netlist, gave
264.9 mW: 40 mW in the logic and its flops, 29 mW in the clock buffers and gates, 132 mW in the
register files' Liberty views and 64 mW of register-file power from the limits. It names the
register-file power and the delay-free activity as the limits of the estimate.

The IR-drop group had not started in the whole run, so the power and IR-drop groups were run
alone on the same layout (``--only power,ir``). The drop fails, as listed below.

======  ==========  ========  ===============================================================
Net     Worst drop  Limit     Place
======  ==========  ========  ===============================================================
VDD     5.57%       2%        39 mV at ``clkbuf_leaf_20_clock_trunk_h_en_en_tap_net``
                              (241.3 um, 189.3 um), near the north-east corner
VSS     4.57%       2%        32 mV at ``u_core[6].u_reqtab.u_table.u_macro`` on the south
                              edge
======  ==========  ========  ===============================================================

The power is 2.2 times the 119 mW for which the grid of the specification (section 8) was
drawn, and the drop is nearly three times the budget. The M9 pitch of 24 um and two rail stacks
under each strap are not enough.

6. What was not finished
========================

The sign-off had not finished when the session ended, about four hours after it started. The
timing groups had spent about 13 minutes a corner on one thread each, and the constraint audit
of the shift mode took an hour. The groups below had not given a verdict: routing, ir, clocks,
sdc, constrained, exceptions, levels, goals, faults and record. The IR drop was then judged in
a run of its own (section 5) and stands in ``signoff/pending`` with its figures; the others
stand there as not judged. The early sign-off of the placed DEF passed its constraint groups
(sdc 21 of 21, constrained 19 of 19) on the same constraints. The own checks of section 4 cover
the insertion delay, the skew and the requirement 8 rules in their place.

7. Next steps
=============

- Run the whole sign-off on the layout of the committed flow, with the hold margin of run r06,
  and let it finish: it needs about four hours at ``-j 4`` on this machine.
- Make the power grid denser until the static IR drop is within 2%: more rail stacks between
  the M9 straps, and a smaller pitch within the 20 to 30 um that the midline tracks allow.
- Remove the rows of ``signoff/pending`` under which nothing fails any more.
