Sign-off on layout run 14
=========================

Layout run 14 is run 13 with the scan stitch connecting its new buffers' supplies at once, which CI's
placement check had found unpowered in the placed design (216 supply pins of the ``scan_en`` and
``scan_out`` buffers). The routed layout is the same as run 13's: setup +92.2 ps at SS on the flow's
extraction, hold +8.1 ps at FF, no global-route overflow and no router violation.

``signoff run signoff/dcu.toml --record -j 8`` on it, from the committed sources (RTL frozen at 72e6de9),
took 38 minutes and ended ``SIGNOFF PASS dcu: 28 passed``, with frozen, antenna, rebuilt, levels and
faults not applicable, and its figures written to ``runs/signoff.csv``.

::

   PASS  slack        setup +94.7 ps (func, SS), +153.2 ps (shift); hold +31.7 ps (SS), +7.8 ps (FF)
   PASS  clocks       clock_latency 0.324 ns, clock_skew 0.0284 ns, clock_slew 28.6 ps, port_skew 0.0129 ns
   PASS  ir           drop/VDD 0.98032 % (at most 3), 6.18 mV; drop/VSS 0.95746 %, 6.03 mV
   PASS  power        119.8 mW on the run test=workload (SRAMs 105.3 mW with the specification's additions)
   PASS  drc          0 violations; 105,772 markers in 16 stock rules, 106 of 529 windows
   PASS  routing      0 router violations, 564,700 um of signal wire, nothing above M7
   PASS  rtl          7 of 7; 5 of 52,903 points rest on 20,000 random cycles
   PASS  coverage     lines 99.0 %, branches 98.0 %
   PASS  mutants      28 of 30 caught, control 18 of 20
   PASS  goals        lookups_per_cycle 4, max lookup latency 7, die_area_um2 51,647

Our own checks on the same layout, ``make final-report clock-report check-floorplan owncheck check-reset-x
check-scan-four-state``, all passed:

====================== ==================================================================================
check                  result
====================== ==================================================================================
clock window and skew  ``clk`` 300.4 to 342.6 ps, skew 42.1 ps; ``pclk`` 319.7 to 326.2 ps, skew 6.5 ps
floorplan and scan     154 of 154
Vt mix                 SLVT 2.9%, LVT 34.1%, RVT 63.0%; every flop and clock cell LVT
scan shift             8 chains, 2,399 or 2,400 flops on ``clk`` and 148 on ``pclk``, each shifted through
port check             setup and hold met at SS and FF against neighbours at 350 ps (APB output hold +53.0 ps SS)
four-state reset       no control output unknown after reset, RTL and routed netlist
latency by bank        7 cycles at each of the 16 banks, table below
====================== ==================================================================================

Lookup latency beside the routed insertion delays (nominal late arrivals at SS):

===== ======= =============== =====================
bank  cycles  SRAM clock (ps) bank registers (ps)
===== ======= =============== =====================
map 0 7       303.8           322.4 to 335.5
map 1 7       307.3           321.5 to 341.3
map 2 7       310.9           323.5 to 339.8
map 3 7       315.6           323.2 to 340.9
map 4 7       303.8           320.1 to 336.5
map 5 7       301.1           320.1 to 336.0
map 6 7       303.6           321.9 to 336.9
map 7 7       300.4           320.8 to 335.6
tag 0 7       311.8           323.1 to 340.8
tag 1 7       311.6           324.5 to 341.4
tag 2 7       306.9           325.7 to 341.5
tag 3 7       308.4           325.5 to 337.8
tag 4 7       309.2           318.3 to 340.7
tag 5 7       307.6           318.0 to 340.6
tag 6 7       311.8           316.8 to 341.6
tag 7 7       313.1           316.8 to 341.0
===== ======= =============== =====================

Not run or not judged: ``make signoff`` from a clean checkout was not run; this sign-off read the layout
built in the working tree from the committed sources. ``make finish handoff`` in a fresh clone of commit
ab68382, on the same 8 pinned threads, gave the same synthesized netlist and final DEF byte for byte, and a
GDS that differs only in its timestamps. drc read 106 of 529 windows, as the command does on a
die of this size. The SRAMs are black boxes in lvs and drc. Timing through the SRAMs, power and IR drop rest
on their typical-only views and are estimates. With ``--seed 3`` the bench catches 25 of 30 mutants, one
short of the bar, and the default draw that sign-off uses catches 28.
