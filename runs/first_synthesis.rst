First synthesis and the ingress depth
=====================================

Synthesis of the full RTL of 21 December at the slow corner, with every register kept under its own name
and its own polarity, flops in LVT only and DFFHQx4 barred because it has no scan twin. We synthesized
once with the units' borders kept, to count each unit against the plan, at ``INGRESS_DEPTH`` 8 and 4, and
flat at 4, 8 and 12.

Cells by unit (borders kept, each bank with its SRAM):

=================== ====== ======= =======
unit                budget depth 8 depth 4
=================== ====== ======= =======
ingress x4          3,500  4,020   2,591
request crossbar    4,000  3,997   3,999
map banks x8        10,000 13,677  13,346
tag banks x8        16,000 25,064  25,720
response crossbar   9,000  7,380   7,411
release sequencer   3,000  3,049   3,007
zero engine         1,500  349     334
APB registers       2,500  703     702
top                 0      38      34
total               49,500 58,277  57,144
=================== ====== ======= =======

The flat netlist had 56,054 cells at depth 4, 57,661 at 8 and 59,200 at 12.

Diagnosis
---------

- The banks carry the excess. Each tag bank has about 970 flops (five 136-bit buffer entries, the compare
  and result registers) and the 128-bit merge and drain multiplexers.
- About 11,400 cells are single inverters. ASAP7's scan flop has only an inverted output, and synthesis
  keeps each register's polarity, so most flops drive an inverter.
- The zero engine and APB registers came out far below their budgets, and nothing was added to them.

Decision
--------

Depth 4 comes nearest 50,000 cells and stays about 12% over, more than the depth range can correct. We
set ``INGRESS_DEPTH`` to 4 in the RTL and corrected the planned size in the specification to the measured
56,000. No logic was added or removed to reach a size. The specification's ceiling is 100,000 cells.
The bench's workload run still gives 4.000 lookups a cycle at depth 4, since the throughput does not
depend on the depth.

Not checked: the unit counts come from a build of the RTL of about 06:28, three minutes after the
placement run 5 RTL, so they are not proved to be the same code.
