==========================================
Dosso-DSMEM design review
==========================================

The architecture was reviewed before design work began, with the requirements and the
architecture as the only inputs. Concrete cases were worked through it step by step, and its
budgets were recomputed. Every fault that could be shown is listed below with its failing case,
its severity, the fix now in the specification and the test or run that covers it. Findings R11
and R12 came from the reports of the first synthesis and layout runs, R13 to R18 from a second
review of the plan after RTL freeze, R19 from a mutant that survived the mutant check, and R22
to R25 from directed cases worked through the repairs of release 1.1.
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
       most two words, so it never fills four lanes.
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
       The response slots are sized from the age at which every response leaves, seven at every
       ``ATOMIC_LANES`` (Target unit, section 4.2). The first synthesis sets the atomic lanes.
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

Release 1.1
===========

Release 1.1 recovers area and power without changing the function, the outline, the pins or a
sign-off target. Its plan was read against the requirements, the sign-off limits, the release
1.0 testbench and records, the specification, the integration datasheet and the floorplan
check, and the five findings below were fixed in the plan before work began.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 29 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R11-1
     - The floorplan check held the starting utilization at 46% plus or minus 1%, and release
       1.0 reads 46.1%. Fewer cells at the fixed outline fall below 45%, so the check fails
       although the outline is right.
     - Serious
     - The check holds the die and the core to the fixed outline and reports the utilization.
       The reason is in the specification, section 6.5.
     - Floorplan check on release 1.0's layout: pass, 46.13% reported. A copy with a changed
       die area fails.
   * - R11-2
     - The port budgets assume that the cluster clocks its port registers one mean ``clk``
       latency after the pin (300.6 ps at SS in release 1.0). A new clock tree moves it, and the
       model check compares the block only with itself.
     - Serious
     - The sign-off's mean latency stays within 10 ps of release 1.0's, the port-register
       skew within its limit, and the ten model arcs of release 1.1 are listed beside those
       of 1.0 in the integration datasheet.
     - Run r16: model arcs in the integration datasheet, section 11. The flow's mean latency
       estimate is 312.1 ps against 305.5 ps; the sign-off's figure waits for the closure run
   * - R11-3
     - A target on total power rests on the register files' estimated views, which charge
       every clock edge, and on the fixed 64 mW of the limits, so a cut of the total would come
       almost wholly from gating register-file clocks.
     - Serious
     - The target is on the standard cells' power (logic, flops, clock buffers and gates), 10%
       below release 1.0's in the same split. Register-file clocks are not gated.
     - Runs r11, r12 and r16: the power split in the run record of r12 to r16, section 4
   * - R11-4
     - Fewer cells after synthesis can be paid back in layout: shorter paths into the data pins
       ask the hold repair for buffers, and release 1.0's layout added 38,882 instances.
     - Serious
     - A second target on the final functional netlist's instances (at most 142,000), and the
       hold buffers of each attempt recorded.
     - Runs r12 to r16: hold buffers and instances of each layout in the run record, section
       3; 140,236 instances in run r16
   * - R11-5
     - The testbench is locked, so a surviving mutant of changed RTL cannot be answered with a
       new test, and a power-only enable's mutant may stay undecided.
     - Serious
     - Coverage and mutants run on every RTL change before its layout. Changes that remove
       logic are preferred to ones that add logic whose effect no output shows, and each
       survivor is recorded with the test that would catch it.
     - Bench, coverage and mutants on every RTL change; two survivors recorded with their
       tests in the run record, section 5

The changes of the microarchitecture were read against the specification as each was made,
before its layout.
The reading found the points below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Finding
     - Change
     - Test or run
   * - R11-6
     - Specification sections 3.3, 3.4 and 5.2 said that every ``clk`` flop has a synchronous
       reset and that every clock gate's enable includes the reset. Removing the resets of data
       registers contradicts both.
     - The sections list which registers have no reset and what qualifies their reads.
     - ``+test=reset_core`` and ``+test=reuse``; the four-state reset check on the RTL and the
       final netlist; gate-level runs from random starts (sign-off group gatesim)
   * - R11-7
     - The shared-memory address, mask and write data outputs of a core may be unknown after a
       reset, which the interface specification did not allow for.
     - Interface specification, section 9.1, says they are meaningful only while their
       channel's valid is high. The response tag and data keep their reset.
     - The testbench reads address and mask only at accepted transfers and data only in
       enabled bytes; ``+test=reset_core``
   * - R11-8
     - Putting the ROB's done bits on clock gates breaks the rule that valid bits are never
       gated. A done bit is read only for the head slot while the count shows it allocated,
       and one gate per slot serves both writes only because a slot is never allocated and
       completed in the same cycle.
     - The specification (section 5.2) and the core path document say so, and an assertion in
       the ROB checks that the two writes never meet in one slot.
     - Every testbench run with assertions; the survivor of ``complete_here`` stuck at 1 in
       the run record of r12 to r16, section 5
   * - R11-9
     - Registers that store the complement change the names and values that register-by-register
       equivalence pairs.
     - The RTL declares the complement, with ``_inverted`` in the name, so the netlist's
       registers still equal the RTL's. No script or constraint names the renamed registers.
     - Sign-off groups equiv and rtl; equivalence of the placed netlist with the RTL in CI

Faults found after release 1.0
==============================

The two faults below are in release 1.0, which is not repaired, and are fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 29 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R20
     - Every core sends a request at every edge, core c at edge n to target (c + n + 2) mod 8,
       a READ when (c + n) mod 5 = 1 and otherwise a full-mask WRITE, with the memories ready
       and a two-cycle read latency. A target answered a read two edges later than a write and
       an atomic two edges later still, so responses for one requester from two targets met
       at the response crossbar, and the one that lost held back its target for good. At edge
       16 core 6's request port refused a request, against the full rate of interface
       specification, section 10.1. With single-lane atomics in the mix, a write also lost its
       issue cycle to an atomic's write-back.
     - Serious
     - Every response waits until its request is as old as a single-pass atomic, so responses
       leave a fixed time after their transfer. A plain write that meets a write-back waits in a
       four-entry write queue instead of at issue. Target unit, sections 1.1 and 1.4.
     - ``+test=workload``, rotating targets with mixed kinds; target-pipeline model with the
       write queue
   * - R21
     - MEMBERSHIP 0xFF has been taken. ``rst_n`` falls, ``preset_n`` falls 0.87 ns before
       ``rst_n`` rises, and nobody writes MEMBERSHIP. The handshake's request stayed high until
       the next ``pclk`` edge, the core domain left its reset first and took the held word, and
       the ports opened under 0xFF while MEMBERSHIP read zero.
     - Serious
     - The request of both crossings clears asynchronously as its source reset asserts. Fabric
       units, section 5.1.
     - ``+test=reset_apb``, ``preset_n`` falling less than one ``pclk`` period before ``rst_n``
       rises, swept over the ``pclk`` phase

Faults found in the repairs of release 1.1
==========================================

The write queue of finding R20 brought the faults below. Release 1.0, which has no write queue,
has none of them. The layouts of runs r18 and r19 carry all four, and that of run r17 carries
R22 (in the form in which the second atomic issues on the edge at which a queued write loads the
register), R24 and R25. Run r20 holds the fixes of R22, R23 and R25.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 29 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R22
     - Core 3 to target 0, ``wr_ready`` low until edge 14: WRITEs to W+1, W+2 and W+3, ADD on
       lane 2 of W, two READs of W, ADD on lane 2 of W. W+2 and W+3 waited in the write queue,
       the first ADD's write-back took the register first, and the queued WRITEs loaded it
       after it. The second ADD issued as forwarded once the queue was empty and took the data
       of the WRITE to W+3 as its old word, so it returned that data and wrote it plus its
       operand into W. The target-pipeline model passed with this fault.
     - Serious
     - A plain write that loads the write data register while no operand entry is valid
       clears the last-atomic register, and no atomic is forwarded while no operand entry is
       valid and a write waits in the queue. Target unit, section Forwarding rule.
     - ``+test=atomics``, queued writes before a forwarded atomic, directed and random;
       target-pipeline model
   * - R23
     - Core 5 to target 1: single-lane ADDs on W+1 to W+4, a WRITE to W+20, and two ADDs on
       lane 3 of W in consecutive cycles. The WRITE waited in the write queue behind the four
       write-backs, the rule against R22's first form kept the second ADD from being
       forwarded, and the write-backs of W came 4 cycles apart against 1.
     - Moderate
     - The rule of R22 replaces the one that forbade forwarding whenever a write waited in the
       queue, so the second ADD is forwarded and the write-backs are one cycle apart.
     - ``+test=atomics``, atomic pair behind a queued write; ``+test=workload``, figure
       ``same_word_atomic_cycles``
   * - R24
     - In the case of R23 the WRITE reaches ``wr_valid`` 9 cycles after its transfer, against
       the requirement of 5, and so do WRITEs in rotating traffic with single-lane atomics.
     - Moderate
     - None. At one request a cycle no order of the write channel meets 5 for every WRITE
       together with the read-data bound of 7 and the rate of one response a cycle
       (specification, section 2.3). Listed as a miss in the README and in
       ``signoff/pending``.
     - ``+test=workload``, figure ``request_latency_cycles``
   * - R25
     - The 4,096 data flops of the write queues took the ``clk`` scan chains to 1,017 flops,
       over the specification's 1,000, with the 44 scan ports of release 1.0.
     - Minor
     - A queued write keeps its data in its response slot, which a write's response does not
       use. The chains hold 920 or 921 flops.
     - Floorplan and scan check of the project
