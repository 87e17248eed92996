DCU release 1.0
===============

Release 1.0 is the DCU, the dynamic-capacity release and access-check unit of the four-headed CXL memory
expander, as one flat ASAP7 block at 900 MHz with 16 SRAM macros. It is the design of layout run 14, with the
RTL frozen at commit 72e6de9. The figures below come from the release run of the commit tagged ``v1.0``
(302d868): in a fresh clone with an empty build folder, ``make signoff`` with ``--record`` and the sign-off
command's run with the release bars both ended in SIGNOFF PASS, and every own check passed (run record
Sign-off of release 1.0).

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
- Two Murphi models of the release protocol and of the map update pipeline (``make model``).

Figures
-------

=================================== ================================ ==========================================
item                                specification                    release 1.0
=================================== ================================ ==========================================
setup, ``func`` at SS               no negative slack, 35 ps margin  +94.7 ps
setup, ``shift`` at SS              no negative slack                +153.2 ps
hold at SS and FF                   no negative slack, 10 ps margin  +31.7 ps SS, +7.8 ps FF
clock insertion delay               at most 350 ps                   ``clk`` 300.4 to 342.6 ps, ``pclk`` 319.7
                                                                     to 326.2 ps (our clock report)
clock skew                          within 80 ps                     28.4 ps (sign-off)
static IR drop                      within 3% a rail                 VDD 0.98%, VSS 0.96%
power, ``workload`` run             none                             119.7 mW at SS
cells                               about 50,000                     56,005 after synthesis, 64,767 placed
die                                 near-square, 52% start           227.26 um square, 51,647 um²
SLVT share                          at most 25%                      2.9%
lookups a cycle                     four, without bank conflicts     4.000
lookup latency, every bank          at most 7 cycles                 7
DRC, LVS                            no error beyond a stock block's  0 violations, LVS passes
coverage                            90% lines and branches           99.0% lines, 98.0% branches
mutants, default draw               26 of 30, 14 of 20 in control    28 of 30, 19 of 20
=================================== ================================ ==========================================

The mutant figures come from the run record Mutants at five draws, on the bench of the release commit. The SRAMs have only typical timing views and abstract layouts, so every path through them, the power and
the drop figures are estimates.

Known weaknesses
----------------

- A grant or release given while the zero engine scans the map waits for the scan to end, about 14,000
  cycles with idle banks.
- A release can discard a write that another head made while it held the page.
- Misses that all fall on one tag bank halve the throughput (2.008 lookups a cycle in the testbench's
  ``miss`` run).
- Hold margins at FF are small: 7.8 ps in sign-off, and 13.7 ps on the APB outputs against a neighbour
  clocked at 350 ps.
- The VSS pads of the east column of the assumed bump grid feed no strap, so the drop analysis feeds VSS
  from 20 pads and VDD from 25.
- The fourth entry of each map bank's pending-update buffer is never written, so its flops and clock gate
  serve no function. The RTL was frozen before a proof found it.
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
- The ECO stage has never run ``repair_design``, since no case broke a slew, capacitance or fanout limit,
  and it times the functional constraints only.
- The timing views and our own scripts read the FF libraries by a pattern that also matches the kit's
  second SIMPLE RVT FF library (dated 250407). Both the model writer and the model check read the same set,
  and sign-off reads its own.
- Paths at TT were not read, and no glitch power is counted.
