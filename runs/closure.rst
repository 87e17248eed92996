Closing the layout: runs 9 to 13
================================

The first whole sign-off (layout run 8) left two real misses, the static drop and the register matching
against the RTL, and our own port check added a third. Runs 9 to 13 closed them, and run 13 also cleared
the last global-route overflow and fixed the outline. 8 threads, pinned.

Run 9: static drop
------------------

Run 8 read 3.57% on VDD (22.5 mV at ``g_map[1]``'s SRAM). The average drop was already 1.8%, so most of
it lay in spreading out from the feeds: each bump was one 1.6 um point on a single M9 strap, and M8 and M9
are 0.4 ohm a square. Each bump is now a 16 um pad that feeds every M9 strap of its rail beneath it, and
the M8 and M9 straps are 2.0 um at a 6.0 um pitch (were 1.6 um at 10.8 um). Run 9 read 0.98% on VDD and
0.96% on VSS. Both changes went in together, so their shares are not separated.

Run 10: SRAM clock pins on their aim
------------------------------------

In run 9, ``g_map[1]``'s SRAM pin came out at 327.6 ps, later than its registers, since the walk up the
tree had only two nets to choose from, 40 ps apart. The hook now also sizes each SRAM's clock buffer, and
the pins landed within 7 ps of their aim (295.9 to 317.3 ps, skew 49.6 ps).

Run 11 and 12: register matching and the frozen RTL
---------------------------------------------------

Sign-off's ``rtl`` check on run 8 found 2,570 of 16,938 registers whose next states differ from the RTL.
They were the two-dimensional unpacked arrays of the response crossbar's delay line and the sequencer's
drain counts, and all that they feed. The equivalence checker proved the placed netlist equal to the RTL with registers
matched freely, and two synthesis settings changed nothing, so the cause was register naming: sign-off's
reading of the RTL took those arrays as memories. The RTL now packs them (commit 72e6de9, the RTL freeze),
and ``rtl`` passes (5 of 52,903 points rest on 20,000 random cycles).

Run 11 first stopped in placement: timing-driven placement had put a CKINVDC pair on ``scan_en``, and the
stitch's walk of the enable tree took the second inverter for a load that sees ``scan_en`` inverted. The
walk now knows CKINVDC. The whole sign-off on run 12 then passed every check but ``record``:

::

   PASS  slack        setup +73.2 ps (func, SS), +144.5 ps (shift); hold +25.7 ps (SS), +4.2 ps (FF)
   PASS  clocks       clock_latency 0.318 ns, clock_skew 0.0239 ns, clock_slew 27.3 ps, port_skew 0.0114 ns
   PASS  ir           VDD 0.978 % (6.16 mV), VSS 0.957 %
   PASS  rtl          7 of 7
   PASS  coverage     lines 99.0 %, branches 98.0 %
   PASS  mutants      28 of 30, control 18 of 20
   PASS  drc          0 violations; 104,379 markers in stock rules, 106 of 529 windows
   ERROR record       runs/signoff.csv has no row for dcu

Run 13: the pclk tree, the channel mouth and the outline
--------------------------------------------------------

- Our port check timed the APB outputs against a neighbour clocked at 350 ps and found hold short by
  114.5 ps at SS and 88.0 ps at FF, since the ``pclk`` tree was 131 to 136 ps. The delay stages ahead of
  the root now serve ``pclk`` as well as ``clk``, and the clock report judges each clock on its own.
- Global route in run 12 ended with 8 edges one track over at the west end of the centre band, in front of
  the tag 0 and tag 1 channel, where the head requests, the request crossbar's head stages and the clock
  nets of the gated queue entries cross. That patch was 60 to 74% full of cells and the area just east of
  it 0 to 30%. A 50% partial blockage over it during global placement moved the cells east, and global route
  ends with no overflow. The first try stopped in detailed placement (DPL-0033), which treats any blockage
  as hard, so the blockage now comes off after global placement.
- The outline is fixed at the frozen RTL's: die 227.26 um square, core 2.052 to 225.234 by 2.16 to
  225.18 um. The floorplan check holds the flow's settings and the layout to it, and fails on a copy with a
  230 um die.

================================= ================== ==================
figure                            run 12             run 13
================================= ================== ==================
global route overflow, final      8                  0
setup WNS, SS func (flow)         +60.2 ps           +92.2 ps
worst hold SS / FF                +19.5 / +6.7 ps    +27.9 / +8.1 ps
``clk`` registers, SS             311.5 to 336.6 ps  316.8 to 342.6 ps
``pclk`` registers, SS            131.4 to 136.3 ps  319.7 to 326.2 ps
port check, APB output hold SS    -114.5 ps          +53.0 ps
port check, APB output hold FF    -88.0 ps           +13.7 ps
standard-cell area                11,091 um²         11,135 um²
================================= ================== ==================

The latest ``clk`` register sits 7.4 ps inside the window. Lowering the aim would centre it at the price
of as much output hold at the port check, where the head outputs have 20.4 ps at FF.
