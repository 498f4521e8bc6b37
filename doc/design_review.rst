==========================================
Dosso-DSMEM design review
==========================================

The architecture was reviewed before design work began, with the requirements and the
architecture as the only inputs. Concrete cases were worked through it step by step, and its
budgets were recomputed. Every fault that could be shown is listed below with its failing case,
its severity, the fix now in the specification and the test or run that covers it. Findings R11
and R12 came from the reports of the first synthesis and layout runs, R13 to R18 from a second
review of the plan after RTL freeze, and R19 from a mutant that survived the mutant check.
Testbench runs are named by their plusargs (``+test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Core 1 reads word W of core 0 and then writes W. At core 0 ``rd_ready`` is low and
       ``wr_ready`` high, so the write is accepted first and the read returns the new value,
       because reads held no hazard entry.
     - Serious
     - Every request, reads included, holds a hazard entry until its last shared-memory access
       is accepted. A read returns the word as it stood when the memory accepted it.
     - ``+test=ordering``, message and target-pipeline models
   * - R2
     - Atomics forward from a result that no longer exists: (a) an add behind a pending plain
       write to W takes the ALU result of another word, (b) add W, add X, add W without stalls
       meets the result of X, (c) a forwarded atomic holds no entry, so a later read passes its
       write-back. Counter updates are lost.
     - Serious
     - An atomic forwards only when it enters the ALU directly after an atomic on the same word.
       Any other hit waits. Every atomic, forwarded or not, holds its entry until its write-back
       is accepted.
     - ``+test=atomics`` with a running-sum check of (a), (b) and (c), target-pipeline model
   * - R3
     - The kit's simulation model of the 64x64 register file is single-port, so the netlist
       cannot bind to it, and both kit models OR write data into the array. A table entry
       reused with tag 0x01 after 0x02 reads back 0x03.
     - Serious
     - The project models each macro itself, with the pins of its LEF, a masked write that
       replaces the selected bits, and the old data returned by a read of an entry written in
       the same cycle. Sign-off uses these models.
     - ``+test=workload`` on RTL and on netlists, which reuses every table entry and ROB slot
       with changing data
   * - R4
     - Single-word atomics give one word a cycle at two lanes, a ratio of 0.5. A CAS carries at
       most two words, so three or four lanes are never reached with it.
     - Minor
     - The atomic figure is measured on full-mask atomics other than CAS. The specification
       states the rates of single-word atomics and CAS.
     - ``+test=workload`` figures ``atomic_lanes`` and ``atomic_words_per_cycle``, rate checks
       in ``+test=atomics``
   * - R5
     - With membership 0x0F and barrier 2 waiting for core 3, ``preset_n`` pulses. The
       continuous membership transfer then carries the register's reset value: 0x00 fails
       every request and completes every barrier each cycle, 0xFF admits foreign cores and
       hangs barrier 2.
     - Serious
     - The membership register has a VALID bit that ``preset_n`` clears and the first write
       sets. The core domain takes only valid copies. A barrier completes only for a non-empty
       membership.
     - ``+test=reset_apb`` in mid-traffic with a barrier half arrived, ``+test=apb`` with a
       write of membership 0
   * - R6
     - Twenty responses wait in core 4's ROB with ``rsp_ready`` low when ``rst_n`` pulses. Their
       load enables stay low, so the gated slot state keeps them present, and stale responses
       are delivered after the reset or the slots leak.
     - Serious
     - Every clock gate's enable includes the synchronous reset, and valid bits, pointers and
       counters are never on a gated clock.
     - ``+test=reset_core`` with ``rsp_ready`` low, four-state reset simulation
   * - R7
     - ``rst_n`` falls in mid-cycle while ``req_ready`` is high, so core 2 counts a transfer at
       the next edge that the port register drops. The same holds for ``smem_wr_valid`` and
       ``apb_pready``.
     - Serious
     - The handshake outputs are gated by their domain's reset synchronizer output, which
       asserts asynchronously, as the last gate before the port.
     - Assertion in ``+test=reset_core`` and ``+test=reset_apb`` that no handshake completes
       on the edge after a reset asserts
   * - R8
     - The vertical cut at mid-width carries 2,464 flit wires, while a central crossbar band
       30 um wide offers about 1,000 M4 and M6 tracks.
     - Serious
     - The crossbars are spread over the die, with each output multiplexer in its output's
       slice. The midline cut is budgeted at about half of M4 and M6, the macros stay off the
       midline and the M9 straps are few.
     - Global-route trial, with overflow and congestion at the midline
   * - R9
     - Cores 0 and 4 both send to core 3. The loser must learn of it in the same cycle from an
       arbiter about 190 um away. A registered grant halves the throughput to 64 bytes a cycle,
       and staging every output costs about 19,700 flops.
     - Serious
     - The arbiters sit at the die centre, the grant returns in the same cycle and the select
       travels to the output slice. The path is budgeted at 800 ps at the slow corner.
     - Placed timing, group grant
   * - R10
     - A read needs a response slot until the crossbar takes its response, at least four flits
       (552 flops), and the ROB slot state is 704 flops, both above the unit budgets.
     - Minor
     - The target unit is budgeted at 1,100 flops and the ROB at 850, about 56,000 cells in all.
       The response slots are sized from the read latency, five at one to three lanes and six
       at four. The first synthesis sets the atomic lanes.
     - First synthesis, with its cell count by unit, and the read rate of ``+test=workload``
   * - R11
     - Found in run r03, the first placement. The worst grant path, from
       ``u_core[3].u_req_in.flit_valid_q`` through the arbiter of output 7 to
       ``u_core[7].u_req_in.ready_q``, arrives at 948 ps against its budget of 800 ps, because
       the grant also reaches the request stage's ready and count flops.
     - Minor
     - None in the RTL yet: the path meets the clock with 56 ps to spare after the clock tree
       and routing (run r04), and the sign-off at SS passes setup. Registering a one-hot target
       in the request stage would take about three gates off it.
     - Placed and routed timing, group grant
   * - R12
     - Found in runs r01 and r02. The first synthesis gave 120,114 cells and 38,539 flops, 2.4 times the
       estimate, so 24 scan chains of at most 1,000 flops could not hold them.
     - Minor
     - The scan ports were widened to 44 chains before RTL freeze. The outline follows the
       synthesized area at the fixed 46% utilization.
     - Floorplan and scan check, scan shift simulation
   * - R13
     - Word X is 0 and two one-lane atomics each add 1. The first's read is accepted, ``rd_ready``
       is low for a cycle, and the second's read is accepted before the first's write-back. The
       plan forwards only to an atomic that enters the ALU directly after the first, so the
       second would add to the stale word and X would end at 1. A multi-pass first atomic would
       also leave only its last lanes in the result register.
     - Serious
     - None needed in the RTL. An atomic is marked forwarded at issue when the last atomic
       issued was on its word and no plain write has issued since, whatever the gap. Every
       pass writes the whole merged word into the write data register, which keeps it until the
       next ALU pass or plain write, and a forwarded atomic waits for the write-back to be
       accepted before its first pass.
     - ``+test=atomics``, back-to-back atomics with read and write stalls and gaps
   * - R14
     - All cores are members and ``rst_n`` alone is pulsed. Core 0 arrives at barrier 3 in the
       first cycles after the release, before the membership copy has arrived. The arrival is
       ignored with no sign at the port, the other seven arrive later, and the barrier never
       completes.
     - Serious
     - The barrier port has ``bar_arrive_ready``, high when the port is open like
       ``cN_req_ready``. An arrival takes place only with valid and ready high.
     - ``+test=reset_core``, arrival held across the port opening
   * - R15
     - A lock word at byte address 4 is lane 1 of its 128-bit word. CAS acted only on lanes 0
       and 2, with the compare value in the next lane, so half of the 32-bit words could not be
       the target of a compare-and-swap.
     - Serious
     - CAS acts on at most one lane of each pair (0 and 1, 2 and 3) and takes its compare value
       from the other lane of the pair. Selecting both lanes of a pair is an opcode error.
     - ``+test=atomics``, CAS on every lane and lane pair
   * - R16
     - Cores 0 and 1 are members and core 0 arrives at barrier 3. Core 0 is removed and later
       added again. Its old mask bit was kept, so core 1's arrival alone completes the barrier
       in the new job before core 0 has arrived.
     - Serious
     - The mask bits of cores outside the membership are cleared on the edge after a new
       membership is taken. MEMBERSHIP has a PENDING bit, so software can wait for the removal
       to be taken before adding the core again.
     - ``+test=barrier``, removal and re-adding with an old arrival
   * - R17
     - An error record is in the crossing to the APB domain when ``rst_n`` alone is asserted.
       The request is cleared, but the APB side may already see it synchronized high. A new
       record taken straight after the release could change the held data while the APB side
       captures it, giving a mixed record.
     - Minor
     - The held data word was already kept through the reset. After ``rst_n`` rises the error
       crossing takes no new record for 64 ``clk`` cycles, more than three ``pclk`` periods, so
       the old request has left the APB side. An assertion in the crossing checks that new data
       is held only while the destination sees no request.
     - ``+test=reset_core``, reset swept across a record in the crossing; assertion in the
       crossing

   * - R18
     - Each input bus of the plan runs to output multiplexers in all eight slices and so
       crosses seven slice borders: 17,248 crossings for 2,464 bits against about 22,800 free
       tracks on the four borders, 76% before power, clock and local wiring. The plan counted
       only the midlines and claimed about half.
     - Serious
     - The output multiplexers sit at the die centre with the arbiters, so each input bus ends
       there and one selected bus runs to each output slice. The crossbar is one flat unit, and
       placement already put 99% of its cells in the middle half of the die in both directions.
       The trial route reports every slice border.
     - Route trial of run r05: 18%, 26% and 17% of the free tracks at the three vertical
       borders, 20% at the horizontal midline

   * - R19
     - The error crossing's one-cycle edge detect on the synchronized request is all that keeps
       a record from reaching the APB registers twice. ERROR_STATUS and ERROR_LOG take a record
       on every cycle that its valid is high, so a valid held for two cycles would undo a clear
       that completes between them.
     - Minor
     - None in the frozen RTL. The edge detect is covered by a test, since the mutant check left
       it stuck at 0 undetected in runs r05 and r07.
     - ``+test=errors``, a clear completing on the first edge after the record becomes readable

The cases below were worked through and held: the request table full while responses return,
``rsp_ready`` low for 100 cycles, the membership handshake with either side reset in
mid-transfer, one target stalled behind its credits, the pin counts per slice, the 5-cycle and
7-cycle paths, the port budgets, the insertion delay from the south-west corner (310 to 325 ps in
LVT), the table and ROB sizes against 128 bytes a cycle, and static IR drop at an M9 pitch of
30 um or less.
