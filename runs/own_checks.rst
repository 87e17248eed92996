Own checks and their failures on bad inputs
===========================================

Each of the project's own checks prints a PASS or MISS line an item and exits non-zero on any miss, and a
missing input, a crash or a line it cannot read fails it too. Each was run once on a bad input and failed
there, as below. The bad inputs were copies made in the build folder and are not kept. On layout run 14
all of them pass, as ``signoff_final.rst`` records.

===================================== ========================================================= =====================================================
check                                 bad input                                                 what it printed
===================================== ========================================================= =====================================================
floorplan and scan, placed DEF        ``g_tag[0]``'s SRAM turned from R180 to R0                four misses: orientation, clock-pin end, facing
                                                                                                column, and ``g_tag[1]`` no longer faced
floorplan and scan                    the placed DEF of P3, whose chain 7 ends on a             ``MISS chain 7 does not end on a synchronizer's
                                      synchronizer's first stage                                first stage``
floorplan and scan                    the placed DEF of run 4, north-row SRAM pins off track    8 misses, 139 or 267 pins off track per SRAM
floorplan and scan                    a placed DEF with a 230 um die                            2 misses: the die, and the pins on its edges
place check (CI)                      an SDC naming ``test_mod``                                STA-0366 ``port 'test_mod' not found``, and
                                                                                                ``test_mode`` without an input delay
place check (CI)                      an SDC without the APB output delays                      35 output ports without an output delay
place check (CI)                      a DEF with one cell taken off VDD                         one more supply pin off its net
place check (CI)                      a DEF with ``g_tag[1]`` moved onto another SRAM           macros overlap, DPL-0005 and DPL-0033
equivalence (CI)                      the placed netlist with one NOR2 made a NAND2             ``NOT-EQUIVALENT``, first difference at ``apb_irq``
clock window and skew                 the placed database, which has no tree                    latest 19,894 ps, skew 9,265 ps
clock window and skew                 layout run 12, whose ``pclk`` tree was 131 ps             ``MISS pclk: earliest insertion delay 131.4 ps``
Vt mix                                a DEF with 16,304 cells set to SLVT, one flop and one     three misses: SLVT 27.5%, the flop, the buffer
                                      clock buffer to RVT
scan chain trace                      a netlist with one scan input cut                         chain 3 breaks after flop 1,000, 15,545 of 16,945
                                                                                                flops on a chain
scan chain trace                      two links swapped between chains                          chain 0 ends at ``scan_out[1]``, chain 1 at
                                                                                                ``scan_out[0]``
scan shift                            one flop's scan enable tied low                           chain 5: 68 of 128 bits wrong (128 in four states)
four-state reset                      the RTL with ``out_valid``'s reset removed in the         ``media0..3_req_valid`` unknown from 42 ns
                                      response crossbar
latency by bank                       a bench log with bank 5 at 8 cycles, a line removed and   five misses, among them 799.6 ps at that SRAM's
                                      one garbled, and a SPEF with 5 kOhm and 0.1 pF on map     clock pin
                                      3's SRAM clock
port check                            the same SPEF, which also slows ``head2_req_valid``       head input setup short by 580.1 ps
port check                            layout run 12, ``pclk`` tree at 131 ps                    APB output hold short by 114.5 ps (SS), 88.0 ps (FF)
Murphi models                         twelve copies, each without one rule of the design        each reports an error (``make model-mutants``)
===================================== ========================================================= =====================================================

The port check times every port again with a virtual clock for the neighbour: inputs get an input delay
of 350 ps plus the budget (and 350 ps at least), outputs an output delay of the budget less 350 ps (and
-350 ps at least). At FF the 350 ps is scaled by our own FF to SS ratio of mean arrivals, which gives
about 211 ps. Paths under a ``set_max_delay`` (resets and crossings) are left out.

Not checked: the scan shift in Verilator takes the cells' functions from Liberty, since the kit's Verilog
flops use primitives that it cannot run. The four-state run with the kit's own models covers that.
