DCU release 1.1
===============

Release 1.1 is the DCU, the dynamic-capacity release and access-check unit of the four-headed CXL memory
expander, as one flat ASAP7 block at 900 MHz with 16 SRAM macros. It is the design of layout run 15, with the
RTL frozen at commit 1a3eaf9 and the outline of release 1.0. The figures below come from the release run of the commit
tagged ``v1.1`` (a8200df): in a fresh clone with an empty build folder, ``make signoff`` with ``--record`` and
the sign-off command's run with the release bars both ended in SIGNOFF PASS, and every own check passed (run
record Release 1.1).

Changes from release 1.0
------------------------

- Each map bank's pending-update buffer has three entries, and the bank raises its hold when the entries and
  the staged write fill them. The fourth entry of release 1.0 was never written, as a model-checker proof
  showed, so its flops and clock gate served no function. The change removes 1,576 cells.
- ``make check-map-buffer`` proves the buffer's rules on one map bank at its own depth, and its bad input, the
  hold rule of release 1.0, is a sign-off fault.
- The map pipeline model follows the new hold rule with two entries, and a model mutant checks that it fills
  its buffer.
- The hand-off views were written again. The LEF abstract is unchanged.

Contents
--------

- The RTL, one module a file, and the self-checking testbench with its reference model and 12 runs.
- The specification (design plan), the interface specification, the design review and the integration
  notes, in ``doc/``.
- The constraints of the ``func`` and ``shift`` modes, the synthesis, scan, floorplan, power grid,
  placement, clock tree, routing, ECO and finishing scripts, and the Makefile that runs them.
- The committed hand-off views in ``views/``: the LEF abstract, the Liberty port timing models at SS, TT and
  FF, and the written constraints of both modes. ``make handoff`` builds these and the routed GDS, netlist
  and SPEF, which are not committed.
- The sign-off configuration and the project's own checks, with a kept bad input for each own check.
- Two Murphi models of the release protocol and of the map update pipeline (``make model``), and a
  model-checker proof of a map bank's pending-update buffer (``make check-map-buffer``).

Figures
-------

=================================== ================================ ======================= =======================
item                                specification                    release 1.0 (run 14)    release 1.1 (run 15)
=================================== ================================ ======================= =======================
setup, ``func`` at SS               no negative slack, 35 ps margin  +94.7 ps                +50.9 ps
setup, ``shift`` at SS              no negative slack                +153.2 ps               +110.7 ps
hold at SS                          no negative slack, 10 ps margin  +31.7 ps                +29.0 ps
hold at FF                          no negative slack, 10 ps margin  +7.8 ps                 +7.9 ps
``clk`` insertion delay, routed     at most 350 ps                   300.4 to 342.6 ps       294.0 to 335.4 ps
``pclk`` insertion delay, routed    at most 350 ps                   319.7 to 326.2 ps       327.1 to 330.3 ps
clock skew, sign-off                within 80 ps                     28.4 ps                 24.6 ps
static IR drop, VDD and VSS         within 3% a rail                 0.98%, 0.96%            0.98%, 0.96%
power, ``workload`` run             none                             119.7 mW at SS          119.1 mW at SS
cells after synthesis               about 50,000                     56,005                  54,429
cells placed                        none                             64,767                  62,572
die                                 near-square, 52% start           227.26 um square        227.26 um square
SLVT share                          at most 25%                      2.9%                    0.5%
lookups a cycle                     four, without bank conflicts     4.000                   4.000
lookup latency, every bank          at most 7 cycles                 7                       7
DRC, LVS                            no error beyond a stock block's  0, passes               0, passes
coverage, lines and branches        90%                              99.0%, 98.0%            99.0%, 98.0%
mutants, default draw               26 of 30, 14 of 20 in control    28 of 30, 19 of 20      28 of 30, 19 of 20
=================================== ================================ ======================= =======================

Release 1.0's figures come from its release run (run record Sign-off of release 1.0). Release 1.1 starts at
51.5% utilization in the outline fixed at the first freeze. Its worst setup path at SS is of the same kind as release 1.0's, from a media ready input (``media2_req_ready``)
through the credit count's adder to a count register of the response crossbar, and it has 44 ps less margin
in the new layout. The data arrives 500 ps after the reference register's clock and then takes 446 ps of logic.

The mutant figures come from the run record Mutants at five draws. The SRAMs have only typical timing views and abstract layouts, so every path through them, the power and
the drop figures are estimates.

Known weaknesses
----------------

- A grant or release given while the zero engine scans the map waits for the scan to end, about 14,000
  cycles with idle banks.
- A release can discard a write that another head made while it held the page.
- Misses that all fall on one tag bank halve the throughput (2.008 lookups a cycle in the testbench's
  ``miss`` run).
- Hold margins at FF are small: 7.9 ps in sign-off, and 16.8 ps on the zero-fill outputs against a
  neighbour clocked at 350 ps.
- The VSS pads of the east column of the assumed bump grid feed no strap, so the drop analysis feeds VSS
  from 20 pads and VDD from 25.
- A map bank drains its lowest valid entry first, so a higher entry can wait while operations keep
  refilling a lower one. Its word is still forwarded to every read, so no lookup sees old data, but the
  wait was found by reading the RTL and is not bounded by any check.
- The drop check holds the block to the whole 3%, and the share left to the parent is not enforced at
  either level.

Not checked
-----------

- The SRAMs' layouts: DRC and LVS take them as black boxes, and the DRC deck ran on 106 of the die's 529
  windows.
- Our own ``shift`` mode timing times only 13,391 of the 36,029 endpoints that sign-off times, because the
  kit's clock-gate view disables the gate's clock arc with ``scan_en`` at 1. Sign-off's shift-mode timing
  is unaffected.
- The port timing model check compares the SS and FF models at the tables' own slew points. Slews between
  them, output transitions, pulse widths and the TT model are not compared.
- The ECO stage's ``repair_design`` ran only once, in a trial of the setup case on layout run 15 that broke
  a slew limit, and that trial's layout was not finished or checked (run record ECO stage). The stage times
  the functional constraints only, and a repair that leaves a violation only warns.
- The timing views and our own scripts read the FF libraries by a pattern that also matches the kit's
  second SIMPLE RVT FF library (dated 250407). Both the model writer and the model check read the same set,
  and sign-off reads its own.
- Paths at TT were not read, and no glitch power is counted.
- The map buffer proof covers one map bank alone, with the issue arbiter's rule assumed rather than proved,
  and checks no data. Forwarding and lost updates rest on the map pipeline model, at two entries, and on the
  testbench. The map pipeline model at the design's three entries ran past 600 s and is not a pass.
