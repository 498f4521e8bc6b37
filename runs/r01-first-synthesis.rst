==========================================
r01, r02: first synthesis and atomic lanes
==========================================

1. Result
=========

The first synthesis of the whole RTL at the slow corner gave about twice the planned size. The
count by unit of run r02 (``make synth``, commit 2aede16, ATOMIC_LANES 1) is listed below
against the plan's estimate per copy.

=============================  ======  ========  ========  ===========  ============
Unit                           Copies  Cells     Flops     Cells/copy   Plan/copy
=============================  ======  ========  ========  ===========  ============
Target unit with atomic ALU    8       62,496    21,528    7,812        2,700
Reorder buffer                 8       25,325    8,024     3,166        1,600
Request stage                  8       7,493     4,264     937          1,100
Request table                  8       4,395     1,400     549          400
Request crossbar               1       7,322     1,464     7,322        4,900
Response crossbar              1       5,801     1,152     5,801        4,000
Barrier unit                   1       631       184       631          500
APB, error log and crossings   1       1,375     510       1,375        600
Port buffers and glue          1       5,268     9         5,268        n/a
Total                                  120,114   38,539
=============================  ======  ========  ========  ===========  ============

The lane setting moves the total by little. A trial at each setting on the same RTL gave the
figures below.

==============  ========  ========
ATOMIC_LANES    Cells     Flops
==============  ========  ========
1               121,621   38,539
2               123,847   38,539
4               128,042   38,539
==============  ========  ========

2. Diagnosis
============

The target unit is the largest departure. It holds seven response slots and five operand
entries, which a single-lane atomic on one word each cycle needs, and a four-entry queue. The
reorder buffer keeps its 64 slots of state in flops. About 17% of all cells are inverters behind
flops, because the kit's only scan flop has an inverted output, and every flop with a
synchronous reset takes a gate for it.

3. Decision
===========

ATOMIC_LANES is set to 1, the setting nearest the planned 50,000 cells; it still meets the
atomic throughput goal (1 word a cycle a target at one lane). The design stays at full
function, about 2.4 times the estimate, and the scan chains were widened from 24 to 44 so that
no chain holds more than 1,000 flops. The synthesis estimate meets the 1.0 GHz clock within
1 ps.
