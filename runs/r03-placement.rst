===========================================
r03: first placement and global-route trial
===========================================

1. Result
=========

Run r03 (``make place route_trial``, commit 0b847fe, 8 threads) placed the full netlist on the
designed floorplan. The outline is 302.076 um by 201.420 um (aspect 1.4997) at 46.00%
starting utilization, with 44 scan chains of 160 to 893 flops. The floorplan and scan check
passed 31 of 31 items.

The slow-corner figures before the clock tree are listed below.

=========================  ==========  ==========  ===========
Group                      WNS (ps)    TNS (ns)    Endpoints
=========================  ==========  ==========  ===========
All paths                  -50.1       -0.645
Crossbar grant paths       -8.3        -0.008      2,768
=========================  ==========  ==========  ===========

The worst path starts at the shared-memory input ``c6_smem_wr_ready`` (500 ps of input delay)
and runs through 12 gates of the target unit's issue logic to ``alu_slot_select[4]``. The
worst grant path runs from ``u_core[3].u_req_in.flit_valid_q`` through the arbiter to
``u_core[7].u_req_in.ready_q`` and arrives at 948 ps, against the plan's 800 ps budget.

2. Global-route trial
=====================

The trial route (``flow/route_trial.tcl``, congestion allowed) ended with 82 tracks of overflow
on 82 gcell edges, 69 of them on M6, and 0.2% of the die above capacity. The cuts are given
below.

==================  =========================================
Cut                 Nets on free tracks
==================  =========================================
Vertical midline    M2 16%, M4 36%, M6 31%, all 26%
Horizontal midline  M3 21%, M5 21%, M7 15%, all 20%
==================  =========================================

The overflow lies at the die centre, where the arbiters sit, and at the ROB macro pin edges of
the two slices next to the vertical midline. The crossbars take about a third of the free
tracks at the vertical midline, below the half that the plan allowed.

3. Follow-up
============

The setup miss is within the 5% of the period that placement is allowed. The input-to-issue
path of the target unit and the grant path are the paths to watch after the clock tree.
