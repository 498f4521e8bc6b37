==========================================
Dosso-DSMEM specification
==========================================

1. Design
=========

1.1 Function
------------

``dsmem`` is the distributed shared-memory fabric of one GPU processing cluster. It links eight
cores so that the thread blocks of the cluster can read, write and run 32-bit atomics on each
other's shared memory. The block is implemented flat, as one hardened level, on ASAP7 at
1.0 GHz. The GPU carries sixteen of these blocks, two per processing cluster.

Each core has a request port, a response port and a shared-memory port. A core sends an
operation on its request port. The fabric checks it, records it in the core's request table,
reserves a slot in the core's reorder buffer (ROB) and sends it through the request crossbar to
the target core. There the target unit performs it on the target's shared-memory port, through
the atomic ALU for atomics, and its response returns through the response crossbar to the
requester's ROB, which delivers responses in request order. A barrier unit combines arrivals
for 16 cluster barriers, and an APB register file on its own clock sets the cluster membership
and reports errors.

Every request and every response is a single flit that carries its header, transaction ID,
address and data in one beat, as the network messages of the 2GRVI Phalanx do (2GRVI Phalanx
WIP Report, section IV). The cluster follows the shared-memory cluster of GRVI Phalanx, in
which eight processing elements reach a shared cluster memory through a crossbar (GRVI Phalanx
Update, slide "GRVI Cluster: 8 PEs, Shared RAM, More"). Both documents are listed in
section 13.

The main figures of the block are listed below.

=====================================  ====================================================
Item                                   Figure
=====================================  ====================================================
Cores                                  8, each a requester and a target
Request and response flits             170 and 135 bits (138 with the destination)
Throughput without contention          One request and one response per core per cycle,
                                       128 bytes a cycle each way over the eight cores
Request to shared-memory port          At most 5 cycles, missed by a WRITE behind write-backs
                                       of atomics, which takes up to 9 (section 2.3)
Read data to response                  At most 7 cycles
Atomic after atomic on one word        1 cycle
Atomic lanes per target                ``ATOMIC_LANES``, 1, 2 or 4, 1 by default
Request table per core                 32 entries in one 32x46 register file
ROB per core                           64 slots of 128 bits in two 64x64 register files
Barriers                               16, with phase bits
Cells, flops, macros (estimates)       About 56,000 cells, 23,000 flops and 24 macros
Clocks                                 ``clk`` 1.0 GHz, ``pclk`` 100 MHz, asynchronous
=====================================  ====================================================

1.2 Documents
-------------

What is seen at the ports and registers is specified in the interface specification, which is
the reference for the testbench and the reference model. The internal unit interfaces and the
pipeline are in the microarchitecture document. The units are described in the unit documents
Core path units, Target unit and Fabric units. The review of the architecture and the tests
that cover its findings are kept in the design review. This document specifies the units,
clocking, floorplan, clock tree, power grid, targets and protocol models of the block.

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below with the cell and flop estimates of the architecture, per copy.
Eight copies exist of each per-core unit.

======================  ===============================  ========================  ==========
Unit                    Module                           Job                       Cells
                                                                                   (flops)
======================  ===============================  ========================  ==========
Request stage           ``dsmem_req_in``                 Port buffer, checks,      1,100
                                                         allocation, fence hold,   (400)
                                                         crossbar input flit
Request table           ``dsmem_reqtab``                 32 entries, free list,    400 (60)
                                                         count of outstanding
                                                         writes and atomics
Reorder buffer          ``dsmem_rob``                    64 slots, slot state,     1,600
                                                         bypass, response port     (850)
Target unit             ``dsmem_target``                 Target queue, hazard      1,900
                                                         table, shared-memory      (1,100)
                                                         port, response slots
Atomic ALU              ``dsmem_atomic_alu``             ``ATOMIC_LANES`` lanes,   800 (100)
                                                         forwarding loop
Request crossbar        ``dsmem_xbar``                   8x8, 170 bits, credits    4,900
                                                                                   (1,400)
Response crossbar       ``dsmem_xbar``                   8x8, 135 bits             4,000
                                                                                   (1,100)
Barrier unit            ``dsmem_barrier``                16 barriers               500 (150)
APB and crossings       ``dsmem_apb_regs``,              Registers, error log,     600 (250)
                        ``dsmem_error_log``,             both crossings
                        ``dsmem_cdc_handshake``
======================  ===============================  ========================  ==========

The total is about 56,000 cells with 23,000 flops at two atomic lanes, and each lane adds about
3,500 cells over the eight targets. Every synchronizer, clock gate and SRAM stands behind its
wrapper (``dsmem_sync``, ``dsmem_reset_sync``, ``dsmem_clock_gate``, ``dsmem_ram_64x64`` and
``dsmem_ram_32x46``). The trial syntheses of single units add up to about 114,000 cells and
33,600 flops, twice these estimates (Core path units and Fabric units, sections Sizes, and
Target unit, section Flops and cells). The first synthesis of the block is therefore expected
to change the outline and the scan chain count derived below.

The kit's simulation models of the two register files do not match their LEF, so the project
models each macro itself (``model/macros``), with the LEF's pins, a masked write that replaces
the selected bits, and the old data returned by a read of an entry written in the same cycle.
The macros have a typical timing view only, so every figure that rests on their timing is an
estimate.

2.2 Pipeline
------------

The stages are given in the microarchitecture document, section Pipeline, and refined in the
unit documents. The latency bounds without contention, which the design may beat and never
exceed, are listed below with the stages that make them up.

==================================  =======  =============================================
Path                                Bound    Stages
==================================  =======  =============================================
Request transfer to ``rd_valid``    5        Port buffer, allocation and flit, crossbar
or ``wr_valid`` at the target                output, target queue head, read or write
                                             register
``rvalid`` to response transfer     7        Read data in its response slot and two
                                             cycles of response age, crossbar output,
                                             table lookup, ROB write or bypass, response
                                             register
Atomic to atomic on one word        1        Forwarding from the write data register
==================================  =======  =============================================

The crossbar grant returns to the input in the cycle of the request, from arbiters that sit
together at the die centre, and the select travels to the output multiplexer in the output's
slice. This grant path is the longest single-cycle path of the block and is budgeted at 800 ps
at the slow corner with derates and uncertainty. Its registers form their own timing group
(grant) in placed and routed timing.

2.3 Flow control and sizing
---------------------------

The request crossbar sends a flit only with a credit of the target queue, so a granted flit is
never refused. The target queue holds four flits and returns a credit for each one that leaves.
A credit comes back three cycles after its grant, which four credits cover at one flit a cycle.

A target takes a response slot for every request when the request leaves the target queue and
frees it when the response crossbar takes the response. Read data, which cannot be stalled,
therefore always has a place, and the response crossbar never stalls because the request table
entry and the ROB slot of every response are waiting for it.

A target answers in issue order, and every response waits until its request is as old as a
single-pass atomic at its response, so without stalls all responses leave a fixed number of
cycles after their transfer, whatever their kind. The response crossbar has one output per
requester and no buffer. Two responses for one requester therefore never meet unless their
requests met, and no target falls behind its requests. A request takes its slot at edge 4 of
the request path, and the slot can be taken again at edge 11, so one request a cycle at one
target needs seven slots, which the target unit holds at every ``ATOMIC_LANES`` (Target unit,
section Response queue and operand buffer).

The ALU's write-backs go first on a target's write channel. A plain write that meets one waits
in a write queue of four entries, so that the target still issues one request a cycle. A queued
write keeps its data in its response slot, which a write's response does not use. At one
request a cycle a write waits for at most four write-backs, so it reaches the shared-memory port
up to 9 cycles after its transfer. This misses the bound of 5 of section 2.2, which holds for
reads, atomics and writes that meet no write-back.

No order of the write channel meets that bound at one request a cycle together with the other
bounds. Every response of a target must leave at the same age, as shown above, and a read's
response can leave at age 5 at the latest, or read data takes more than 7 cycles to reach the
requester. An atomic is answered only after its write-back is accepted (section 4.2). Its read
is accepted at age 1 and returns at age 3, so its write-back is accepted at age 5 at the
earliest, or at age 4 with the ALU on the memory's read data. A write meets the bound only if it
is presented at age 1, after its issue. A write that follows an atomic by four cycles (or three)
therefore needs the one write channel on the same edge as the atomic's write-back. If the write
went first, the atomic's response and every later response of its target would leave a cycle
late for as long as the load lasts, which misses the read-data bound and, for a requester whose
responses come from several targets, the rate of one response a cycle. The target keeps the
response rate and the read-data bound, and the write waits.

2.4 Throughput
--------------

Without contention each request port takes one request a cycle and each response port gives one
response a cycle. A target processes ``ATOMIC_LANES`` words a cycle of full-mask atomics other
than CAS, with ``ATOMIC_LANES`` at 1, 2 or 4. A single-word atomic is limited to one word a
cycle. A CAS acts on at most two words of a flit, one of each lane pair. Lane k belongs to group
k / ``ATOMIC_LANES`` and a pass takes one group, so the two words of a CAS share a pass only at
four lanes. A CAS therefore reaches two words a cycle at four lanes and one word a cycle at one
or two lanes.

3. Clocks, modes and resets
===========================

3.1 Clocks
----------

The clocks are listed below. No port runs on a divided clock.

=========  ==========  ==========================================================
Clock      Frequency   Domain
=========  ==========  ==========================================================
``clk``    1.0 GHz     Request, response, shared-memory and barrier ports, every
                       unit except the APB registers
``pclk``   100 MHz     APB port and registers, asynchronous to ``clk``
=========  ==========  ==========================================================

The membership crosses from ``pclk`` to ``clk`` and the error records from ``clk`` to ``pclk``,
each through ``dsmem_cdc_handshake``, a four-phase request and acknowledge pair of synchronized
levels with the data held while the request is high. The membership transfer repeats
continuously, so the ``clk`` copy is refreshed after a reset of either domain.

3.2 Modes
---------

The block has the two modes below. Both are timed at the slow and fast corners.

=========  ====================  =========================================================
Mode       Clocks                Held inputs
=========  ====================  =========================================================
``func``   ``clk`` 1.0 GHz,      ``scan_en`` 0, ``test_mode`` 0
           ``pclk`` 100 MHz
``shift``  ``clk`` and ``pclk``  ``scan_en`` 1, ``test_mode`` 1, ``rst_n`` and
           at 100 MHz with one   ``preset_n`` released
           waveform
=========  ====================  =========================================================

3.3 Reset of the core domain alone
----------------------------------

``rst_n`` asserts asynchronously and is released through the ``clk`` reset synchronizer after
two edges. Valid bits, pointers, counters, state machines, the error log and the response
registers have a synchronous reset from the synchronizer output. Flops that hold only data, or
the state of a slot that is written whenever the slot is allocated, have no reset (section 5.2),
and every read of them is qualified by a valid bit, a count or a pointer that the reset clears.
The held data word of a crossing has no reset either, because it must stay stable under a
capture. While ``rst_n`` is low, and until a valid membership copy has arrived from the APB domain, the block behaves as
below.

- ``cN_req_ready``, ``cN_rsp_valid``, ``cN_smem_rd_valid``, ``cN_smem_wr_valid`` and
  ``bar_phase`` are low from the first edge after ``rst_n`` falls, because each is gated by the
  synchronizer output as the last gate before its port.
- ``bar_arrive_ready`` is low as well, so barrier arrivals wait, and ``cN_smem_rvalid`` is
  ignored.
- Requests in flight, responses not yet delivered, the request tables, the ROBs, the barrier
  masks and phases and the errors not yet handed to the APB domain are lost. The memory's read
  pipeline is reset with the block, so no read data returns for a read accepted before the
  reset.

The APB domain runs on. Its membership register keeps its value, and the continuous transfer
restores the core-domain copy within 80 ``clk`` cycles after ``rst_n`` rises when VALID is set.
In the 64 ``clk`` cycles after the core-domain reset is released, two ``clk`` edges after
``rst_n`` rises, the error crossing loads no new record, so that a record cut off by the reset
has left the APB side before new data is held.
A request presented in the first cycle after ``rst_n`` rises waits for ``cN_req_ready`` and is
then handled normally.

3.4 Reset of the APB domain alone
---------------------------------

``preset_n`` asserts asynchronously and is released through the ``pclk`` reset synchronizer
after two ``pclk`` edges. While it is low and for those two edges, ``apb_pready`` is low, so no
APB transfer completes. MEMBERSHIP, ERROR_STATUS and ERROR_LOG return to zero, which clears the
membership's VALID bit. The core domain keeps its last valid membership and keeps running,
because it takes only copies whose VALID bit is set, and the errors it sees meanwhile are kept
and reported at most 13 ``pclk`` cycles after ``preset_n`` rises. An APB access started in the first ``pclk``
cycle after ``preset_n`` rises waits for ``apb_pready`` and is then performed normally.

Valid bits, pointers and counters are never on a gated clock, and a clock gate in front of
registers with a reset has the reset in its enable, so a reset reaches every flop that needs
one. The full statement of both cases is in the interface specification, section 9.

4. Memory contract and ordering
===============================

4.1 Shared-memory contract
--------------------------

The fabric relies on the shared memory behaving as follows (interface specification,
section 5.2).

- Read data returns in the order of accepted reads, at least two cycles after the accepting
  edge, and the fabric always takes it.
- A read returns the word as it stood when the read was accepted. A write accepted on an
  earlier edge is seen, and one accepted on the same or a later edge is not.
- The fabric keeps at most eight reads outstanding at each shared-memory port.
- The memory's read pipeline is reset by ``rst_n``.

4.2 Ordering rules
------------------

The target unit performs accesses to one word in the order in which they reached the target.
Requests from one core to one target arrive in the order in which they were accepted, so one
core's accesses to one word are performed in its own order. Accesses to different words are not
ordered, except through a release fence. The rules below implement this.

- Every request holds a hazard entry for its word from the cycle it leaves the target queue
  until its last shared-memory access is accepted, that is the read for a read, the write for
  a write and the write-back for an atomic, forwarded or not. A later request to a word with an
  entry waits until the entry is retired.
- The only exception is an atomic on the word of the last atomic that issued, when no plain
  write has issued since, and after that atomic's last pass none has loaded the write data
  register or waits in the write queue to load it. It enters the ALU directly after that atomic and takes its result from the write data
  register instead of waiting (Target unit, section Forwarding rule).
- An atomic reads and writes its word with no other access to the word in between.
- A write or an atomic is answered only after the shared memory has accepted its write.
- A release fence holds the request port until the core's count of outstanding writes and
  atomics is zero, then completes into the ROB. The count falls when a response reaches the
  request table, so the fence waits for the memory to accept every earlier write and atomic.

Every case in which requests can meet on one word or resource is listed with its outcome in the
interface specification, section 6.2. The protocol models of section 12 check these rules.

5. Test and clock gating
========================

5.1 Scan
--------

The block has full scan. Every flop becomes a scan flop of the kit (``SDFHx1`` and its sizes)
except six with an asynchronous clear, which no scan flop of the kit has: the four of the two
reset synchronizers and the request flops of the two crossings. ``test_mode`` holds the reset
synchronizers released during test, and with them these clears. The chains follow the rules below.

- Each chain holds flops of one clock only. The ``pclk`` flops, about 150, have a chain of their
  own.
- A chain holds at most 1,000 flops.
- No chain ends on the first stage of a synchronizer, whose output would then reach a scan
  port straight from a flop that may be metastable.
- Chains are stitched by location after global placement, so that each runs along bands of the
  die and returns to its ports on the west edge.

The chain count follows from the flop count. At the estimate of 23,000 flops the ``clk``
domain would need 23 chains of at most 1,000, and the ``pclk`` chain would make 24. The first
synthesis gave 38,539 flops, so the block has 44 chains, 43 for ``clk`` and one for ``pclk``,
and the scan ports of the interface are 44 wide. With the targets' write queues and response
ages the ``clk`` domain has 39,597 scan flops (run r20), so its chains hold 920 or 921 flops.

``scan_en`` drives the scan enable of every flop and the test enable of every clock gate. It is
a high-fanout net and gets a planned buffer tree of its own in the clock tree stage, once the
clock-gate copies stand: a buffer at the centre of each group of at most 40 pins within 20 um,
groups of those buffers a level up, a root buffer at the port, repeaters on long branches, and
each buffer sized until its loads see at most 120 ps at the placement estimate. Repair leaves
the tree as built. The scan outputs are driven low until the
chains are stitched.

5.2 Clock gating
----------------

Clock gates are inferred from the load enables of registers that load rarely and hold
otherwise, and instantiated through ``dsmem_clock_gate``, which holds the kit's integrated clock
gate. The registers on gated clocks are listed below. Only the ROB's response register and the
error log's details have a reset, which their gates' enables include. Valid bits, pointers and
counters are not gated.

==========================  ===========================================  =================
Unit                        Registers                                    Gates per unit
==========================  ===========================================  =================
Request port (req_in)       Port buffer entries, crossbar input flit     3
Request table (reqtab)      Completion status and word                   1
ROB                         Tag of each slot, status and done of each    130
                            slot, bypass word, response register
Target                      Queue head and entries, operand buffer,      26
                            slot data, slot transaction and core,
                            read address, write register, last atomic
                            word
Crossbars                   Output flits                                 8 each
Error log                   Details of a request error                   1
==========================  ===========================================  =================

A ROB slot's status and done bits share one gate, opened when the slot is allocated or
completed. A slot is never allocated and completed in the same cycle, and a done bit is read
only for the head slot while the count shows that slot allocated. In release 1.0 every gate's
enable included the reset and only the tags and data were gated. Release 1.1 removed the resets
that no read needs, which also removed a gate before each data pin, and moved the ROB's status
and done bits and the target's slot and address fields onto gated clocks, which removed their
hold multiplexers.

6. Floorplan
============

6.1 Area and outline
--------------------

The outline is a rectangle of aspect 3:2, wider than tall, at a starting utilization of 46%,
counted as the cells after scan replacement plus the macros over the core area. Both are fixed
at RTL freeze. The area below is derived from the estimates of section 2.1, which remain
estimates until the first synthesis.

=================================  ================================================  =========
Item                               Basis                                             Area
                                                                                     (um2)
=================================  ================================================  =========
Scan flops                         23,000 x 0.3645 um2 (``SDFHx1``, 1.35 x 0.27 um)  8,384
Other cells                        33,000 x 0.0914 um2, a mix of two- and            3,016
                                   three-input gates and multiplexers
Cells after scan replacement                                                         11,400
64x64 register files               16 x 8.36 x 28.0 um                               3,745
32x46 register files               8 x 6.08 x 16.8 um                                817
Core at 46%                        (11,400 + 4,562) / 0.46                           34,700
=================================  ================================================  =========

The die is the 3:2 rectangle whose core, 1.08 um (four rows) inside it on every side, has that
area. This gives a die of about 230.9 by 153.9 um and a core of about 228.7 by 151.7 um, which
is 562 rows of 0.27 um. Padding is not counted in the utilization. It adds one site on each
side of every flop and of many multi-input cells, about 1,050 um2, so the placed density of the
standard-cell area is about 41%.

6.2 Slices and bands
--------------------

The core is divided into eight slices, four along the north edge for cores 0 to 3 and four along
the south edge for cores 4 to 7, each about 57.2 um wide, in core order from west to east. Each
slice holds its core's port pins and port registers, request stage, request table, ROB, target
unit and the crossbar output multiplexers that feed it. The crossbar arbiters sit at the die
centre. The barrier unit and the APB registers sit at the middle of the west edge, next to their
pins. The bands of a north slice, from the edge inwards, are listed below. The south slices are
their mirror image.

=================  ========  ==================================================================
Band               Height    Contents
=================  ========  ==================================================================
Port band          10 um     Port registers, with the pins above
Macro band         30 um     The two 64x64 register files of the ROB with their pins facing
                             each other across a channel that holds the ROB control, and the
                             32x46 register file next to the request stage
Slice logic        36 um     Request stage, target unit, atomic ALU, crossbar output
                             multiplexers
=================  ========  ==================================================================

The macros stand in the middle of their slice and clear of the slice edges, with a halo of
1.08 um. No other long wire runs along the midlines, and no macro touches them. A row left
shorter than 14 um beside a macro still ends in a tap cell, so that every row piece has its
taps.

6.3 Pins
--------

Each core has 620 signal pins (request 175, response 140, shared memory 305), grouped in its
slice in the order request, shared memory, response from west to east. The north and south
edges therefore hold 2,480 pins each, one per 92 nm of edge on average. The pin sites of one
slice are counted below, at two tracks per pin.

=========  ===========  ======================================  =========
Layer      Pitch        Tracks in 57.2 um                       Pin sites
=========  ===========  ======================================  =========
M5         48 nm        1,191                                   595
M7         64 nm        893, of which 714 are not reserved      357
Total                                                           952
=========  ===========  ======================================  =========

The 620 pins take 65% of the 952 sites. The west edge holds 195 pins (APB 85, barrier 56,
scan 50, clocks and resets 4) on M4 and M6, where 151.7 um offer about 3,160 and 1,900 free
tracks. The ``clk`` pin is the lowest pin of the west edge, at the south-west corner.

6.4 Crossbar cuts
-----------------

The crossbars are the main routing load, and they are sized by their cuts rather than by cell
area. Any permutation of cores must run at full rate, so every input bus reaches every output.
If each input bus ran to output multiplexers in all eight slices, a bus would cross seven slice
borders, 17,248 crossings for the 2,464 bits against about 22,800 free tracks on the four
borders. The output multiplexers therefore sit at the die centre with the arbiters. Each input
bus ends there and one selected bus runs from the centre to each output slice, so each
midline is crossed by about 8 x 170 + 8 x 138 = 2,464 wires, counting the response destination
that travels beside its flit to the arbiters. The crossbar is one flat unit, and placement puts
its multiplexers at the centre by their connections. The tracks at each cut are listed below.

====================  ======================  ========  ======================  ========
Cut                   Layers                  Length    Tracks off the          Crossbar
                                                        reserved ones           share
====================  ======================  ========  ======================  ========
Vertical, mid-width   M4 (48 nm), M6 (64 nm)  151.7 um  3,160 + 1,896 = 5,056   49%
Horizontal,           M5 (48 nm), M7 (64 nm)  228.7 um  4,764 + 2,858 = 7,622   32%
mid-height
====================  ======================  ========  ======================  ========

At the vertical cut the crossbars take about half of M4 and M6. The rail stacks of section 8.1
stand every 2 um along the die, each on the M4 track over its rail and on an M6 track beside it,
so about one M4 track in six and one M6 track in four is broken every few microns. Long
east-west buses keep to the other tracks, and the global route places them there. M2 and M3 are
left to local wiring.
A global-route trial before RTL freeze reports the overflow and congestion at both midlines,
and the outline changes only through the utilization and the aspect.

6.5 Sizes from the first synthesis
----------------------------------

The first synthesis at full size (runs r01 and r02 in the run log) gave 120,114 cells and
38,539 flops at one atomic lane, about 2.4 times the estimate of section 2.1. The table below
gives the outline that follows from it, as the floorplan script derives it in run r03.

=================================  ================================================  =========
Item                               Basis                                             Figure
=================================  ================================================  =========
Cells after scan replacement       Synthesized cells, flops at the scan flop's area  22,927 um2
Macros                             16 x 64x64 and 8 x 32x46                          4,562 um2
Core at 46%                        (22,927 + 4,562) / 0.46, on the row and site      59,761 um2
                                   grids: 299.916 x 199.260 um
Die                                3:2, the core 1.08 um inside                      302.076 x
                                                                                     201.420 um
=================================  ================================================  =========

The die area is 60,844 um2. The RTL and this outline were frozen at commit 2aede16, and the
floorplan settings hold the outline as fixed numbers from then on. An RTL change after the
freeze needs a reason from a report, a review or a failing test, recorded in the run log or the
design review. The changes since then are at commit fc18cf9: findings R13 to R18 of the design
review, and the ALU slot select of the target unit, for the placed WNS of run r03 (run r05).

The slices are then 75.5 um wide and the pin pitch on the north and south edges about 122 nm,
so the pin sites per slice rise by a third over section 6.3. The crossbar cuts of section 6.4
grow with the die height: the trial route of run r03 used 26% of the free tracks at the
vertical midline and 20% at the horizontal one. In run r05, 99% of the crossbars' cells were
placed in the middle half of the die height and 99% between a quarter and three quarters of
its width. That trial route used 18% of the free tracks at the west quarter border, 26% at
the vertical midline, 17% at the east quarter border and 20% at the horizontal midline.

The 46% is the starting utilization from which the outline was derived, and release 1.0
started at 46.1%. Release 1.1 removes cells within the same outline, so the cluster's
floorplan does not change and the starting utilization falls below 46%. The floorplan and scan
check therefore holds the die and the core to this outline, with the die's lower left corner at
the origin, and reports the starting utilization without judging it.

7. Clock tree
=============

7.1 Structure
-------------

The ``clk`` pin is the lowest pin of the west edge, at the south-west corner, far from the
crossbar and the north ports. A trunk on M6 and M7 runs from it to the die centre, a few um
inside the west core edge and clear of the south macro band, with one repeater at its middle.
From the centre an H-tree of two levels, also on M6 and M7, feeds sixteen taps, one at the
centre of each 75 by 50 um quarter slice. Below the taps the tree builder makes the leaf trees
on lower layers, and its root buffer at each tap takes the H-tree wire directly. Every clock net that drives no register or macro clock pin is a trunk net and
is routed on M6 and M7 only. The trunk and the H-tree use strong SLVT buffers (``BUFx16f`` and
``BUFx12f``). ``pclk`` has its own small tree at the west end.

7.2 Insertion delay and skew
----------------------------

The insertion delay to the far taps is estimated below at the slow corner. A ``BUFx16f`` SLVT
stage driving 60 um of M7 and the next buffer, about 12 fF, takes about 25 ps, and the wire
about 5 ps.

=====================================  =========  =======  ==========
Segment                                Length     Stages   Delay (ps)
=====================================  =========  =======  ==========
Trunk, ``clk`` pin to die centre       190 um     3        95
First H-tree level                     95 um      2        70
Second H-tree level, to the tap        48 um      1        35
Leaf buffers below the tap             30 um      2        65
Clock gate                                        1        45
Leaf wires to the clock pins                               10
Total                                                      320
=====================================  =========  =======  ==========

Run r04 built the trunk with a repeater every 82 um and a buffer at each tap ahead of the tree
builder's own root buffer, and its latest register was reached at 357.6 ps. Both cost more
buffer delay than they saved in wire. Without the tap buffers and with one trunk repeater, the
estimated latest arrival after the clock tree fell from 362.5 to 335.6 ps in run r05, and the
routed block's own check gave 329.5 ps with 51.4 ps of skew.

The target is at most 350 ps, which leaves about 30 ps. The far north-east slices set the
figure. Skew is held within 80 ps, shared out as 15 ps between taps, which the H-tree balances
by construction, 40 ps within a leaf tree and 20 ps between gated and ungated sinks. Insertion
delay and skew are measured at the slow corner by the project's own report, and skew at the
port registers also by sign-off.

8. Power grid
=============

8.1 Structure
-------------

The standard-cell rails are M1 and M2 followpins of 18 nm. Power is carried on M8 (horizontal)
and M9 (vertical) straps only, and the block's supply pins are its M9 straps. An M8 strap of the
rail's net lies over each rail, and the M9 straps of each net cross them at a pitch of 20 um.
Via stacks rise from every rail to its M8 strap in two columns under each M9 strap of its net
and in columns every 4 um between the straps, the VSS columns 2 um from the VDD columns. Each M4
supply stripe of a 64x64 macro gets 16 columns of stacks and each of a 32x46 macro 32, the two
nets alternating, and the stacks of a stripe land in turn on the two M8 straps of its net nearest
to it. Every stack stands on an M7 track and lands on an M6 track that are not reserved, with a
short jog on M3 or M5 to reach it.

8.2 Power estimate
------------------

The power below is the estimate for which the grid was drawn. The sign-off's power analysis of
run r05, with the activity of the testbench's workload on the routed netlist, gave 264.9 mW:
40 mW in the logic and its flops, 29 mW in the clock buffers and gates, 132 mW in the register
files' Liberty views and the 64 mW of register-file power that the limits add. The register-file
figures are estimates.

==============================  =========  ===================================================
Part                            Power      Basis
==============================  =========  ===================================================
Clock network and flops         25 mW      23,000 clock pins and their tree at 1.0 GHz,
                                           partly gated
Logic                           20 mW      56,000 cells at an activity of 0.15
Crossbar wires                  10 mW      2,464 wires of about 150 um at an activity of 0.25
64x64 register files            48 mW      16 x 3 mW
32x46 register files            16 mW      8 x 2 mW
Total                           119 mW     189 mA at 0.63 V
==============================  =========  ===================================================

8.3 IR-drop budget
------------------

The static IR drop must stay within 2% per rail, 14 mV of the 0.7 V typical supply at which the
sign-off analyses power and drop, on VDD and on VSS each. The limit is this block's share. The
cluster's grid above the M9 pins has its own, because the drops of the two levels add. The
analysis adds 3 mW per 64x64 and 2 mW per 32x46 register file to the simulated power. The two
current paths are derived below for a VDD rail, and VSS is its mirror.

The standard cells draw 99 mA (69 mW in run r05) over about 55,000 um2 of rows, 1.8 uA/um2 on
average. Near the target units' flops and the clock leaf buffers three times that is assumed,
which is 2.9 uA per um of rail, since each rail feeds 0.54 um of rows. The M1 and M2 rails
together have 28 ohm/um. A 64x64 register file draws 12 mA (5.5 mW from its Liberty view and
the 3 mW of the limits) through 19 supply stripes of each net.

=================================  =========  =========  ========================================
Share                              Pitch      Stacks     Basis
                                   24 um,     every
                                   2 columns  4 um
=================================  =========  =========  ========================================
Rail between two stacks            5.8 mV     0.2 mV     j r L^2 / 8 = 2.9 uA/um x 28 ohm/um
                                                         x L^2 / 8
Rail stacks                        2.6 mV     0.9 mV     A column's share of the rail current
                                                         through one stack of about 74 ohm
                                                         (V2 to V7)
M8 to the M9 straps                0.3 mV     0.2 mV     1.5 ohm/um, half the M9 pitch
Standard-cell path                 8.7 mV     1.3 mV
Macro stacks                       12.6 mV    3.2 mV     12 mA over 19 stripes, 2 or 8 stacks of
                                                         about 40 ohm (V4 to V7) per stripe
M8 from a macro to the M9 straps   2.1 mV     1.7 mV     0.12 mA on each of 52 straps, up to
                                                         12 um or 10 um, 1.5 ohm/um
Macro path                         14.7 mV    4.9 mV
=================================  =========  =========  ========================================

The sign-off analysis of run r05, on the first grid, found 39 mV (5.57%) on VDD at a clock leaf
buffer near the north-east corner and 32 mV (4.57%) on VSS at a request table macro, which is
4.5 times the derived standard-cell path and 2.2 times the derived macro path. The layer values of
the derivation are therefore optimistic, and the grid was set with the margin that those ratios
ask for: 5.9 mV and 10.8 mV for the two paths after scaling.

The grid's settings were compared with ``make ir_probe``, a static analysis of the placed
database by the router's power-grid solver, with every M9 pin fed along its length, an activity
of 0.1 and the slow corner's power (454 mW). Its resistances differ from the sign-off's, so only
its ratios are used. The trials below ran on one placed database of run r07 with the first grid,
rebuilt for each row, and the last row is the placed database of the grid that was chosen.

=====  ========  ===========  =======  ==============  ==============  ============  ===========
Row    M9        Stacks       Macro    Worst cell pin  Mean drop       Worst macro   Rail stacks
       pitch     between      columns  VDD / VSS       VDD / VSS       pin           of VDD
                 straps                (mV)            (mV)            VDD / VSS
=====  ========  ===========  =======  ==============  ==============  ============  ===========
A      24 um     none         4        908 / 359       13.7 / 12.1     24 / 24       8,964
B      24 um     every 6 um   4        130 / 112       3.1 / 2.7       24 / 25       20,330
C      24 um     every 6 um   8        130 / 112       3.1 / 2.7       14 / 16       20,330
E      20 um     every 6 um   8        123 / 111       2.9 / 2.7       14 / 14       21,320
D      20 um     every 4 um   8        100 / 91        2.0 / 2.0       14 / 14       29,808
F      20 um     every 3 um   8        87 / 79         1.6 / 1.5       14 / 14       37,530
H      20 um     every 4 um   16       100 / 91        2.0 / 2.0       9.0 / 9.3     29,808
I      20 um     every 4 um   24       100 / 91        2.0 / 2.0       7.5 / 8.0     29,808
r07    20 um     every 4 um   16       113 / 130       2.2 / 2.2       9.2 / 9.5     29,808
=====  ========  ===========  =======  ==============  ==============  ============  ===========

Row A is the first grid. Its worst cell pins lie on rail pieces between the macros that are fed
from one column, and its worst macro pins agree with the sign-off's 32 mV within 10% once the
limits' macro power is added. Stacks between the straps cut the worst cell drop sevenfold, and
more macro columns cut the macro drop nearly in proportion. The M9 pitch moves both little once
the rails are tapped between the straps, so it is set at 20 um, the low end of its range, where
the straps cost no signal track. Stacks every 4 um and 16 macro columns were chosen over
every 3 um and 24 columns, which break more M4 to M7 tracks for a gain below 15%. Scaled by the
ratios of run r05, the chosen grid gives about 6 mV on the standard-cell path and 11 mV on the
macro path, so the macro path has the least margin.

The sign-off analysis of run r07 on this grid found 13.98 mV (2.00%) on VDD and 13.67 mV (1.95%)
on VSS, both at 32x46 request-table macros, and at most 9.3 mV at a standard cell. The 64x64
macros reached 9.6 mV. A limit met with 0.02 mV to spare can flip on the next hold fix, so the
macro path was derived again for the 32x46 macros.

A 32x46 macro draws 10.7 mA (7.5 mW in the sign-off's power of run r08, the limits' 2 mW
included) through 11 supply stripes of each net, 5.9 um long. At 16 columns, 8 stacks of a net
stand on each stripe, so the 88 stacks of a net carry 122 uA each, against 80 uA in a 64x64
macro. Every stripe's stacks land on the one M8 strap of the net nearest to it, and the 11 straps
so fed carry the macro's current to the M9 straps of the net, about 9 um away on either side.

=================================  =========  =========  ========================================
Share                              16         32         Basis
                                   columns,   columns,
                                   1 strap    2 straps
=================================  =========  =========  ========================================
Macro stacks                       4.9 mV     2.4 mV     10.7 mA over 88 or 176 stacks of about
                                                         40 ohm (V4 to V7)
M8 from the macro to the M9        6.7 mV     3.4 mV     0.97 mA or 0.49 mA on each of 11 or 22
straps                                                   straps, 9.2 um each way at 1.5 ohm/um
Macro path                         11.6 mV    5.8 mV
=================================  =========  =========  ========================================

The derived 11.6 mV is 0.83 times the 14.0 mV that the sign-off found, so the M8 share is at
least as large as the stacks' share. More columns alone halve only the stacks' share, while
landing alternate stacks on the next M8 strap of the net halves the M8 share as well. The trials
below ran ``make ir_probe`` on the placed database of run r07, as above, with the 64x64 macros at
16 columns and one strap, except in the last two rows, where they land on two straps too.

=====  ============  ======  ===================  ===================  ================
Row    Columns on    M8      Worst 32x46 macro    Worst 64x64 macro    Macro stacks
       a 32x46       straps  pin VDD / VSS (mV)   pin VDD / VSS (mV)   VDD / VSS
       stripe
=====  ============  ======  ===================  ===================  ================
H      16            1       9.16 / 9.47          5.19 / 5.14          3,008 / 3,136
J      24            1       7.75 / 8.13          5.20 / 5.13          3,360 / 3,488
K      32            1       7.03 / 7.46          5.20 / 5.12          3,712 / 3,840
L      24            2       5.48 / 6.43          4.08 / 3.94          3,360 / 3,488
M      32            2       4.72 / 5.72          4.08 / 3.93          3,712 / 3,840
=====  ============  ======  ===================  ===================  ================

Row M was chosen. Its 32 columns take 32 of the about 70 free M7 tracks across a 32x46 macro,
and the second strap lengthens half of the M5 jogs by about 0.5 um. The standard-cell figures
of the probe did not change in any row.

The sign-off analysis of run r09, on the routed layout of this grid, found 8.17 mV (1.17%) on
VDD and 9.15 mV (1.31%) on VSS, both now at standard cells. The worst 32x46 macro fell from
13.98 to 8.15 mV on VDD and from 13.67 to 8.08 mV on VSS, and the worst 64x64 macro from 9.57 to
7.71 mV and from 9.28 to 7.50 mV. The worst standard cell moved from 9.00 to 8.17 mV on VDD and
from 9.25 to 9.15 mV on VSS, so the two paths now have about the same margin.

9. Manufacturability rules
==========================

The product's yield rules are applied by script from the installed kit. The table below gives
how each rule is built and checked.

===========================  ==============================================  ====================
Rule                         Implementation                                  Check
===========================  ==============================================  ====================
Clock trunks on M6 and M7    The layer range is set on every trunk net,      Routed database
                             from the root to the last buffer level,         report
                             before routing
One site of padding beside   The cell list is built from the kit's Liberty   Routed database
flops, clock gates and       and LEF, and the padding is set before every    report (filler or
cells with four or more      legalization                                    decap only in the
signal pins                                                                  padding site)
Every fifth M6 and M7 track  Routing blockages on the reserved tracks from   Routed database
reserved for the cluster     the floorplan on, phase fixed by the track      report, and the
                             grid, power stacks kept off them                abstract shows them
                                                                             free
Signals on M1 to M7, power   Top routing layer M7 in the limits, straps on   Sign-off, routed
on M8 and M9                 M8 and M9 only                                  database report
===========================  ==============================================  ====================

The routed database report shows that no signal or power shape occupies a reserved track, that
every clock trunk lies on M6 or M7 and that every required padding is in place.

10. Timing targets and sign-off
===============================

10.1 Targets
------------

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, as derates of 0.95
and 1.05 on cell and net delays, and hold also at the fast corner (FF). The register files have
a typical view only, so their delays take derates of 0.90 and 1.10. The targets are listed
below.

=====================================  ===================================================
Target                                 Value
=====================================  ===================================================
Clock uncertainty                      30 ps for setup, 10 ps for hold
Request, response and barrier ports    450 ps input and output delay
Shared-memory ports                    500 ps input and output delay
APB ports                              40% of the ``pclk`` period, 4.0 ns
Clock insertion delay                  At most 350 ps at the slow corner
Skew                                   Within 80 ps
SLVT cells                             At most 32% of cells
Static IR drop                         Within 2% per rail
Cells                                  At most 100,000
=====================================  ===================================================

Every port budget is counted from the mean clock arrival at the block's registers, with a
``BUFx4`` driver on each input and 5 fF on each output. In ``shift`` every port but APB gets 40%
of the 10 ns period.

The shared-memory ready inputs bound the block. ``cN_smem_rd_ready`` and ``cN_smem_wr_ready``
decide in the same cycle which target slot fires, so each fans out through the slot select to
the ALU slot and the write address and data registers of its target. The worst setup path of
run r09, ``c5_smem_wr_ready`` into ``u_core[5].u_target.alu_slot_select[1]``, spends the 500 ps
that the block keeps after the port's input delay as listed below, from the router's timing of
the final database with the sign-off's parasitics at SS. The sign-off's own slack of the path
is +36.9 ps, since it resolves the mean arrival at a register 0.3 ps later.

=====================================  =========
Part of the block's 500 ps             Time
=====================================  =========
Port to register input, 15 cells       344.5 ps
Capture clock ahead of the mean        68.3 ps
arrival (251.8 against 320.1 ps)
Setup uncertainty                      30.0 ps
Setup time of the register             19.9 ps
Left                                   37.2 ps
=====================================  =========

In run r08 the same class of path, ``c3_smem_wr_ready`` into ``u_core[3].u_target.wr_addr[8]``,
left 29.8 ps. The capture registers of these paths sit on leaves that the tree reaches 60 to 70
ps before the mean arrival from which the budget counts. A ready input that reaches its pin more
than 37 ps after its 500 ps budget fails. The worst path of every class is listed in the record
of run r09.

10.2 Timing exceptions
----------------------

Each timing exception and its reason are listed below.

=====================================  ===================================================
Exception                              Reason
=====================================  ===================================================
``rst_n`` and ``preset_n`` bounded to  They assert asynchronously and are released through
one period of their clock, with no     their synchronizers, so their release is timed
hold check                             inside the block and their assertion has no clock
Paths between ``clk`` and ``pclk``     Each crossing holds its data while a synchronized
bounded to 1.0 ns, with no hold        request passes two flops, so the data needs only to
check                                  settle within one ``clk`` period. The clocks are
                                       asynchronous, so a hold check means nothing
``scan_en`` and ``test_mode`` at 0 in  Case analysis of the mode, not an exception
``func``, at 1 in ``shift``
=====================================  ===================================================

10.3 Sign-off
-------------

The installed sign-off command judges the block against the targets of section 10.1, which are
kept in the locked limits. It checks the testbench on RTL and netlists with coverage and
mutants, equivalence, clock-domain crossings, setup and hold in both modes at both corners with
extracted parasitics, port budgets and skew at the port registers, slew, capacitance and
fanout, placement, routing, antennas, the power grid and static IR drop, and DRC and LVS.

The block is flat, a single hardened level, so its timing with extracted parasitics is already
flat timing across the whole design, and flat timing is the sign-off timing itself. The
project's own scripts cover the rest: insertion delay, skew, the SLVT share, utilization, the
scan chains with a shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, and the routed database report of section 9.

11. Testbench
=============

11.1 Runs
---------

The self-checking testbench runs against the reference model. Its runs are named by their
plusargs, as listed below.

====================  ====================================================================
Run                   Content
====================  ====================================================================
``+test=workload``    Sustained traffic on all ports, throughput and latency figures,
                      atomic rate, and the activity for power
``+test=ordering``    Requests meeting on one word with the channels stalled apart
``+test=atomics``     Every atomic, running sums under forwarding and stalls, rate checks
``+test=errors``      Every error status, the sticky bits and the error log
``+test=barrier``     Arrivals, phases, membership changes and barrier errors
``+test=apb``         Register map, strobes, unmapped addresses and membership changes
``+test=reset_core``  ``rst_n`` alone in mid-traffic, and a request in the first cycle
                      after it
``+test=reset_apb``   ``preset_n`` alone in mid-traffic, and an access in the first
                      ``pclk`` cycle after it
====================  ====================================================================

11.2 Figures
------------

The testbench prints the figures below as ``FIGURE name value`` lines, which sign-off reads as
``bench_name``. The goals are held in the limits.

================================  ========================================================  =========
Figure                            Meaning                                                   Goal
================================  ========================================================  =========
``request_bytes_per_cycle``       Request bytes accepted on all eight ports per cycle,      At least
                                  steady state, no contention, lowest over fixed            128
                                  permutations and rotating targets with mixed READs,
                                  WRITEs and single-lane atomics
``response_bytes_per_cycle``      Response bytes delivered on all eight ports per cycle,    At least
                                  same windows                                              128
``atomic_lanes``,                 Words processed per target per cycle, full-mask atomics   Ratio at
``atomic_words_per_cycle``        other than CAS on distinct words                          least 1.0
``request_latency_cycles``        Largest request latency without contention, over every    At most 5
                                  request of the workload's traffic
``plain_request_latency_cycles``  The same over READs and WRITEs alone                      None
``mixed_request_latency_cycles``  The same over the rotating phases with single-lane        None
                                  atomics
``read_return_cycles``            Largest read-data return without contention               At most 7
``same_word_atomic_cycles``       Cycles between back-to-back atomics on one word, also     At most 1
                                  behind a WRITE that waits at their target
``power_window_end_ns``           End of the traffic whose activity gives the power         None
================================  ========================================================  =========

The testbench fails the run when ``plain_request_latency_cycles`` exceeds 5 or
``mixed_request_latency_cycles`` exceeds 9. The goal of ``request_latency_cycles`` is missed by a
WRITE behind atomic write-backs (section 2.3), which ``signoff/pending`` lists.

12. Protocol models
===================

The ordering rules of section 4.2 are model-checked in Murphi by two models. ``make model``
runs both with the ``rumur`` checker, whose C output is compiled with ``-O2 -mcx16``. They run
outside CI.

12.1 Message model
------------------

``model/rumur/messages.m`` holds two requesters and two targets and the messages between them,
and ``make -C model/rumur messages`` runs it. Each target holds one 128-bit word, of which the
model tracks one 32-bit word, or two in the two-word run. Each requester sends a fixed number of
requests, each chosen at its turn among a read, a write and an add to either target with any
non-empty mask, and a release fence. This is the smallest size at which requests of two cores
collide on one word and a fence waits on writes to two targets.

The model holds the request port with its fence hold, the request table with its count of
writes and atomics, the ROB, the crossbar input flit, the request crossbar with the credits of
the target queue, the target queue, the word's hazard entry, the read and write registers, the
ALU result, the response slots, the memory with its separate read and write acceptance and its
in-order read pipeline, the response crossbar and the table lookup. Every wait is unbounded and
may end in any order: arbitration, ``rd_ready``, ``wr_ready``, the read latency and
``rsp_ready``. Idle fields are undefined. The checks are listed below.

- A message that its receiver's state does not expect is an error: a flit for a full target
  queue, a credit beyond the queue's size, a response for a free table entry or for an entry or
  ROB slot that another request owns, an answer without a response slot, and atomic read data
  while the ALU is busy.
- Ownership and atomicity. The request's place in its requester's order travels beside each of
  its messages as its identity. The design has no such field, and the checks use it to prove
  that the transaction ID and the ROB slot name the right request. No access to a word is
  accepted between an atomic's read and its write-back.
- Data. A serial reference of each word applies every request when it reaches the target and
  records the answer the requester must see. Every response must equal it, so every read
  returns the value of one serial order of its word.
- Order. Flits of one requester reach a target in request order, responses are delivered in
  request order, a fence completes only when every earlier write and atomic of its requester
  has been accepted by the memory, and a write or atomic is answered only after that.
- Deadlock. Every state either lets some rule fire or has every request answered. Every rule
  moves a request forward, so the state graph has no cycles, and this also proves that every
  request is answered on every path.

12.2 Decisions
--------------

The decisions below were made while writing the model. Each is a constant of the model, and
each fault run of the Makefile sets one to false and must stop on the error given in
section 12.4.

- A read holds its word's hazard entry until the memory accepts it, and waits for any entry
  held by another request (``READS_HOLD_HAZARD``, ``READS_WAIT_FOR_HAZARD``).
- A write is answered only after the memory accepts it (``ANSWER_AFTER_ACCEPT``).
- A target takes a response slot when a request leaves the target queue, so that read data and
  write answers always have a place (``RESERVE_RESPONSE``).
- The request crossbar sends a flit only with a credit of the target queue
  (``CROSSBAR_CREDITS``).
- The fence counts atomics as well as writes (``FENCE_WAITS_ATOMICS``).
- A fence takes no table entry and no flit. It completes into the ROB once the count is zero,
  and the request port takes nothing while it waits.
- The count of writes and atomics falls when a response reaches the request table, not when the
  flit leaves, so the fence covers the memory's acceptance.
- A write of requester r writes r + 1 into every word of its mask, and an add adds 1 modulo 4,
  so that values from the two requesters differ.

12.3 Results
------------

Both configurations below use tables, ROBs, target queues, response slots and outstanding reads
of two entries, values modulo 4 and symmetry between the two targets. They were run with four
threads, and neither finds an error.

====================  =======  ==================  ===========  ===========  =======
Run                   Words    Requests            States       Rules fired  Time
                      per      (requester 0, 1)
                      flit
====================  =======  ==================  ===========  ===========  =======
One word              1        3, 2                9,133,816    31,480,200   62 s
Two words             2        2, 1                392,075      1,053,309    3 s
====================  =======  ==================  ===========  ===========  =======

Beside the other builds the one-word run takes up to 70 s. The whole ``messages``
target, with its eight verifier builds run four at a time and the fault runs, takes about two
and a half minutes.

12.4 Counterexamples
--------------------

Each fault run below found a counterexample, which is kept as a test case in ``tests/cases``
with its requests and expected outcome. The design's own runs found none.

=========================  ====================================  ==================================
Choice set false           Error                                 Test case
=========================  ====================================  ==================================
``READS_WAIT_FOR_HAZARD``  Read inside an atomic                 ``messages_read_inside_atomic``
``READS_HOLD_HAZARD``      Response data of no serial order      ``messages_read_overtaken``
                           (R1 with two cores)
``ANSWER_AFTER_ACCEPT``    Write answered before the memory      ``messages_write_answer``
                           accepted it
``RESERVE_RESPONSE``       Response with the response queue      ``messages_response_slot``
                           full
``CROSSBAR_CREDITS``       Flit with the target queue full       ``messages_queue_credit``
``FENCE_WAITS_ATOMICS``    Fence completes with an atomic not    ``messages_fence_atomic``
                           performed
=========================  ====================================  ==================================

12.5 What the message model leaves out
--------------------------------------

The model was cut down to finish within five minutes. It leaves out the items below.

- Six of the eight cores. Requester 0 sends three requests and requester 1 two in the one-word
  run, and two and one in the two-word run. Tables, ROBs, target queues and response slots hold
  two entries instead of 32, 64, four and five.
- More than one word per target, so the hazard table has a single entry. Accesses to different
  words of one target are covered by the target-pipeline model.
- Atomics other than add, CAS, the ALU passes and forwarding, which the target-pipeline model
  covers.
- Timing. Every wait is unbounded, so the model covers every order of events but none of the
  cycle counts, the two-cycle read latency or the one-flit-a-cycle limits.
- Error responses, which complete into the ROB at allocation like a fence that does not wait,
  and the membership, barriers, APB, resets and ``port_open``.
- The port buffer, which is merged with allocation. Responses leave a target as they become
  ready, while the target unit sends them in issue order. The requester side matches responses
  by transaction ID and does not depend on that order.

12.6 Target-pipeline model
--------------------------

``model/rumur/target_pipeline.m`` models the target unit cycle by cycle, with its target queue,
hazard table, write queue, forwarding, both channel stalls and the variable read latency, and
only the stalls and bypasses of the RTL. Its scope, results, decisions and counterexamples are given in the
target unit document, section Model of the pipeline.

13. References
==============

The outside documents cited in this specification are listed below. None is kept in the
project.

- "2GRVI Phalanx: A 1332-core RISC-V RV64I Processor Cluster Array with an HBM2 High Bandwidth
  Memory System, and an OpenCL-like Programming Model, In a Xilinx VU37P FPGA [WIP Report]",
  section IV.
- "GRVI Phalanx Update: Plowing the Cloud with Thousands of RISC-V Chickens", 7th RISC-V
  Workshop, slide "GRVI Cluster: 8 PEs, Shared RAM, More".
