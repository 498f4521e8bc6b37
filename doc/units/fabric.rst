==========================================
Fabric units
==========================================

The shared fabric joins the eight core slices. It holds the request and response crossbars, the
barrier unit, the error collection, the APB registers, the two clock-domain crossings and the
reset synchronizers, and the top level ``dsmem`` that connects them to the per-core units. Unit
ports are given in the Microarchitecture, section 4.

1. Crossbars
============

1.1 Structure
-------------

Both crossbars are ``dsmem_xbar``, with eight inputs and eight outputs. The two instances are
listed below.

====================  =====  =======  ==========================================
Instance              Width  Credits  Flit
====================  =====  =======  ==========================================
``u_request_xbar``    170    4        ``request_flit_t``, from ``u_req_in``
``u_response_xbar``   135    none     ``response_flit_t``, from ``u_target``
====================  =====  =======  ==========================================

The destination travels beside the flit on ``in_dest``. The response flit is 135 bits, and its
destination needs no field in the flit because the output index already names it.

Each output has one ``dsmem_rr_arbiter``, one AND-OR multiplexer and one output register. The
arbiters of all outputs are meant to sit together at the die centre. The multiplexer and the
register of an output sit in that output's slice, so only the eight select lines of an output
cross from the centre to its slice.

1.2 Request and grant path
--------------------------

In every cycle each input decodes ``in_dest`` and raises one request line to the arbiter of its
output. The arbiter grants at most one input, and the grant returns to the input in the same
cycle as ``in_grant``, the OR of that input's grants from all eight arbiters. The input takes
the grant as the transfer of its flit and may offer the next flit in the following cycle.

The grant also selects the multiplexer input, and the output register takes the selected flit
on the same edge. ``out_valid`` is a flop of its own, and the flit register is on a clock gate
whose enable is "some input granted". The flit register has no reset, since ``out_valid``
qualifies it, and the crossbar hands on the flop's inverted output (``out_flit_inverted``),
which the receivers store as it comes or invert where they decode a field.

This path is the longest single-cycle path of the block. Its logic is the destination decode
(two gate levels), the arbitration (three levels), the final AND and the grant OR (two levels).
A trial synthesis of the request crossbar alone at the slow corner, driven from its ports and
built for speed, reached ``in_grant`` 545 ps after ``in_valid`` without wires. The budget of
800 ps also has to carry the two wires between the slices and the die centre, so the margin is
small. A one-hot target register in the request stage would remove the decode from the path.

1.3 Round-robin arbiter
-----------------------

The arbiter keeps a one-hot pointer (8 flops) to the input with the highest priority. Input i
wins over input j when the pointer lies in the cyclic range from j+1 to i. These 56 priority
terms come from the pointer register alone, so they settle early in the cycle. A request is
granted when no request that wins over it is raised. After a grant the pointer moves to the
input after the one granted, so every waiting input is granted within eight grants.

An ``enable`` input gates all grants together. The request crossbar uses it for the credit of
the output. Because the enable applies to every request alike, it is taken in the last gate
rather than on each request line.

1.4 Credit loop
---------------

Each output of the request crossbar holds its credits as a 4-bit thermometer code. The code
starts full. A grant spends a credit, and each ``out_credit`` pulse returns one, on the same
edge if both happen. An output has a credit when bit 0 is set. The late grant only selects
between the shifted copies of the code.

The target queue returns a credit for each entry that it frees. An output sustains one flit per
cycle when the credit of a flit comes back at most two cycles after that flit's ``out_valid``,
which was checked with returns one and two cycles after ``out_valid``. An output that returns
no credit takes exactly four flits and then grants nothing, while other outputs run on.

The target unit registers its credit one cycle after the flit leaves the queue head. The
credit of a flit granted in cycle t then returns in cycle t+3, which is the latest return that
four credits allow at one flit per cycle. A cycle in which the target issues nothing costs the
output one cycle.

2. Barrier unit
===============

``dsmem_barrier`` implements the Interface specification, section 7. ``bar_arrive_ready`` is
``port_open`` on all eight bits, so a core holds its arrival while the port is closed.
``bar_arrive_valid`` and ``bar_arrive_id`` are registered on the way in, with the valid bits
ANDed with ``port_open``, so only an arrival that meets a high ready is taken.

In the next cycle the arrivals of members set their bits in the arrival masks of their
barriers, all eight together. A barrier completes when the membership is not empty and the
updated mask covers every member. Completion is evaluated in every cycle, so a change of
membership alone can complete a barrier. On completion the phase bit toggles and the mask
clears on the same edge. Otherwise the mask keeps only the bits of members, so the bits of a
removed core clear on the edge after the new membership is taken. ``bar_phase`` is the phase register ANDed with ``port_open``, and it
changes on the first edge after the edge that samples the completing arrival.

An arrival from a core that is not a member, or from a core whose bit is already set, changes no
mask and raises that core's bit of ``error_valid`` with ``error_id``, from the input register
and the masks, for the error collection.

3. Error collection
===================

``dsmem_error_log`` registers the error outputs of the eight request stages and of the barrier
unit on the way in. The valid bits are plain flops. The kind, opcode and address are on one
clock gate, enabled when any request stage reports an error.

From these registers it keeps 24 sticky bits, laid out as ERROR_STATUS (MEMBER per requesting
core, OPCODE per requesting core, BARRIER per arriving core), and one record of the first error.
When several errors arrive in one cycle, the record takes the lowest requesting core, then the
lowest arriving core. A new record is taken only while no record is held.

Whenever there is a sticky bit and ``u_error_cdc`` is idle, the log hands the sticky bits and the
record to the crossing. On that edge the sticky bits take only the errors of the current cycle,
and the record is replaced by the first error of the current cycle, if any. No error is lost
between two transfers. The 51-bit transfer word is given below.

========  =====================================================
Bits      Field
========  =====================================================
[23:0]    Sticky bits, as ERROR_STATUS [23:0]
[40:24]   Record ADDR
[44:41]   Record OPCODE
[47:45]   Record CORE
[49:48]   Record KIND
[50]      Record VALID
========  =====================================================

4. APB registers
================

``dsmem_apb_regs`` implements the Interface specification, section 8, on ``pclk``. The read data
and ``apb_pslverr`` are registered in every cycle in which ``apb_psel`` is high, during a reset
too, when the registers read hold their reset values. ``apb_pready`` is the ``pclk`` reset
synchronizer output itself. An access therefore completes without wait cycles, the port closes
as soon as ``preset_n`` falls, and it opens two edges after ``preset_n`` rises with the read
data of a waiting access already in place. Writes take effect on the completing edge.

The registers hold the state below.

================  =====  =========================================================
Register          Flops  Behaviour
================  =====  =========================================================
MEMBERSHIP        11     MEMBERS and VALID, set by a write with ``apb_pstrb[0]``.
                         PENDING and a sent flag follow the membership transfers
                         (section 5.2)
ERROR_STATUS      24     Set from each error transfer, cleared by a write of 1 per
                         byte strobe. A set and a clear of one bit on one edge set it.
ERROR_LOG         27     Takes the record of a transfer while VALID is clear, or on
                         the edge of the write that clears VALID
================  =====  =========================================================

ID and CONFIG are constants. CONFIG carries ``ATOMIC_LANES`` from the top parameter. An unmapped
address, including any address not a multiple of four, raises ``apb_pslverr``, reads zero and
writes nothing.

5. Crossings
============

5.1 Handshake
-------------

``dsmem_cdc_handshake`` moves a word by a four-phase handshake. The source loads the word into a
holding register and raises the request, only when both the request and the synchronized
acknowledge are low. The destination synchronizes the request with ``dsmem_sync``. The
synchronized request is itself the acknowledge, which the source synchronizes in turn. On the
first destination cycle in which the synchronized request is high, the destination register
takes the held word and ``destination_valid`` is high for one cycle. The source lowers the
request when it sees the acknowledge, and the next word can be loaded once the acknowledge has
fallen.

The held word is stable from the load until the acknowledge has fallen, which is after the
capture. Its register has no reset, unlike every other register of the fabric units but the
crossbars' output flits. A source reset clears the request as it asserts, through an
asynchronous clear, but the destination can still see the request for up to two of its cycles
and capture the word. Clearing the word in that reset would change it under the capture, which
was seen in simulation in about one source reset in three during traffic. The destination takes
the word only in the first cycle in which it sees the request, so a word that was never loaded
never reaches the destination.

The request must not wait for a source edge to clear. A destination in reset holds its
synchronized request low, and one that leaves its reset before that edge would capture the word
held from before the source reset. With both resets asserted and ``rst_n`` released less than
one ``pclk`` period after ``preset_n`` falls, the core domain would take the membership of
before ``preset_n`` and open the ports.

Because the reset also clears the synchronized acknowledge, the source could load a new word
straight after its reset while the destination still captures the old one. The parameter
``RESET_HOLD`` keeps the source from loading for that many of its cycles after a reset. The
error crossing uses 64 ``clk`` cycles, more than three ``pclk`` periods, by which time the
destination has seen the request fall. The membership crossing needs no hold. Its request is
low from the assertion of ``preset_n``, a core domain out of reset finishes a capture within
three ``clk`` cycles, long before the ``pclk`` side leaves its own reset, and a core domain in
reset captures nothing. An assertion checks that a word is loaded only while the destination's
synchronized request is low.

5.2 Membership
--------------

``u_membership_cdc`` carries the APB register {VALID, MEMBERS} from ``pclk`` to ``clk``
continuously. The core-domain copy in ``dsmem`` takes a transferred word only when its VALID bit
is set, and it is cleared only by the core-domain reset. ``port_open`` is the core-domain reset
synchronizer output ANDed with the VALID bit of the copy.

PENDING is set by the write. The first transfer loaded after the write carries the new word,
and a flag marks it. When the source is ready again, that transfer's acknowledge has come
back, which is after the capture in the core domain, and PENDING clears. While ``rst_n`` is
low the core side holds its synchronized request low, so no acknowledge returns and PENDING
stays set.

A transfer cycle takes six ``pclk`` cycles, and a word reaches the copy five ``clk`` cycles
after its load. A write that completes just after a load is therefore applied at most about 65
``clk`` cycles later, against the bound of 80 in the Interface specification, section 8.3. The
largest figure measured was 65 cycles.

5.3 Errors
----------

``u_error_cdc`` carries the transfer word of section 3 from ``clk`` to ``pclk``, and the APB
registers merge it on the ``pclk`` edge after ``destination_valid``. A transfer cycle takes
about four ``pclk`` cycles, so an error that just misses a transfer reaches ERROR_STATUS and
ERROR_LOG about eight ``pclk`` cycles after it is registered, against the bound of 10 after the
response. The largest figure measured from the request transfer, over six phases and three
``pclk`` periods near 10 ns, was 80.8 ns.

6. Clocks and resets
====================

6.1 Wrappers
------------

The wrappers are listed below.

=====================  ===============================================================
Module                 Structure
=====================  ===============================================================
``dsmem_sync``         Two flops per bit, with the synchronous reset of the
                       destination domain. The first stage feeds only the second.
``dsmem_reset_sync``   Two flops with asynchronous clear. The output asserts at
                       once and releases after two edges. The request flop of
                       each handshake is the only other flop with such a clear.
                       ``test_mode`` holds both the clear and the output released.
``dsmem_clock_gate``   The kit's integrated clock gate ``ICGx1_ASAP7_75t_R``
=====================  ===============================================================

The clock gate is the kit cell, instantiated so that synthesis keeps it and the gated registers
get a latch-based enable. The sign-off bench, which runs in Verilator, supplies the cell's model
itself. This was checked on a copy of the project with a small bench: the bench passed with the
cell instantiated, and failed with 132 mismatches when the gate was held open. The project's own
simulations read the kit's cell model from the platform folder.

6.2 Reset of each domain
------------------------

Every flop other than the reset synchronizers, the request and held word of the handshake and
the crossbars' output flits has a synchronous reset from its domain's synchronizer output. The
error log's clock gate includes the reset in its enable, so its details are reset too. The
effect of each reset on the fabric units is given below.

==================  ====================================  ====================================
Unit                ``rst_n``                             ``preset_n``
==================  ====================================  ====================================
Crossbars           Flits are lost, credits return to     No effect
                    four
Barrier unit        Masks and phases clear, and           No effect
                    ``bar_phase`` is low at once
Error collection    Errors not yet handed over are lost   Errors are kept and wait for the
                                                          crossing
Membership copy     Cleared, ports closed until a valid   Kept, ports stay open
                    copy arrives
APB registers       No effect, accesses go on             Cleared, and ``apb_pready`` is low
                                                          at once and for two edges after
                                                          the release
Crossings           Core side restarts, and a word in     APB side restarts, and a word in
                    flight may be captured twice. The     flight may be captured twice
                    error crossing loads no word for
                    64 cycles
==================  ====================================  ====================================

7. Top level
============

``dsmem`` maps the per-core ports onto arrays and instantiates ``u_core[N]`` with
``u_req_in``, ``u_reqtab``, ``u_rob`` and ``u_target``. Within a slice the request stage, the
request table and the ROB are connected directly. The crossbars, the barrier unit and the error
collection join the slices. ``test_enable`` of every unit with clock gates is ``scan_en``.
``scan_out`` is driven low and ``scan_in`` is not read until the chains are stitched in layout.

8. Sizes
========

The flop and cell counts of the fabric units are given below. Cell counts are estimates from a
trial synthesis of each unit alone at the slow corner, without layout.

=========================  =====  ======  ===========  =========================================
Unit                       Flops  Cells   Clock gates  Main storage
=========================  =====  ======  ===========  =========================================
``u_request_xbar``         1,464  11,211  8            Output registers 8 x 171, arbiters 64,
                                                       credits 32
``u_response_xbar``        1,152  8,991   8            Output registers 8 x 136, arbiters 64
``u_barrier``              184    944     0            Masks 128, phases 16, input 40
``u_error_log``            283    859     1            Input 232, sticky 24, record 27
``u_apb``                  92     344     0            Registers 60, bus 33
``u_membership_cdc``       25     95      0            Held word 9, destination 10, handshake 6
``u_error_cdc``            109    381     0            Held word 51, destination 52, handshake 6
Reset synchronizers, copy  13     20      0            Two stages each, membership copy 9
Total                      3,322  22,850  17
=========================  =====  ======  ===========  =========================================

The crossbars are about 2.3 times the cells of the first estimate, because each output bit needs
an 8-input AND-OR multiplexer of four to five cells. Their flops are within 5% of it.
