DCU integration notes
=====================

The DCU is the dynamic-capacity release and access-check unit of the four-headed CXL memory expander. The four head controllers abut its west edge and the media scheduler its east edge, and clocks, resets, APB and scan come in on the south edge. It is one flat ASAP7 block, 227.26 um square, clocked at 900 MHz, with 63,075 placed cells and 16 SRAM macros. We hand over release 1.2: the layout of release 1.1 (layout run 15, RTL of 1a3eaf9) with a functional ECO on its routed database, after which a grant or release no longer waits for the zero engine's map scan and a map bank's pending updates drain oldest first. The ECO keeps the outline, the pins and their order, the power grid, the clock tree's buffers and every cell's place. It adds 929 cells and 48 scan flops, which hang on clock leaves of their own map banks and join the scan chains, and removes 426 cells, in the sequencer's and the map banks' logic. The scan chains are therefore longer by up to the flops that joined them, and a test program must be generated from the ECO's netlist. Figures here come from layout run 15 unless the ECO is named, and the ECO's sign-off figures are in the run record Release 1.2 ECO.

What changes at the ports is the command timing of the interface (section Commands against zero fill and each other). Firmware that polled ``STATUS.cmd_busy`` across a zero-fill scan now sees each command end within a few hundred cycles. The effect and result of every command, and every other rule of the interface, are as in release 1.1.

Release 1.1 stays buildable from the frozen sources, and ``make signoff`` signs off both releases (run record Release 1.1 for its own release run).

Release 1.8.2
-------------

Release 1.8.2 changes no design and no view. Our four-state reset check is stricter and runs in CI, and all
five configurations were signed off again in one run at commit 3f9ba94 on layouts built again from their
sources, with the figures of release 1.8.1.

Release 1.8.1
-------------

Release 1.8.1 changes no design and no view: it signs off release 1.2 (E22) and the tall part (T8) on release 1.8's
layouts, and names the cause of the tall part's FF model gap at ``media1_req_valid`` (section Known weaknesses).
The views of all five are release 1.8's.

Release 1.8
-----------

Release 1.8 changes no RTL. Release 1.1's layout is built again with ``clk``'s tree aimed at 320 ps in place of
330 ps (layout run 18), release 1.2's ECO runs on it (E22), and the tall part's routed layout gets a repair
against neighbours clocked at 350 ps (T8). The grade (G7) and revision 0x01 (M5) are unchanged. For an
integrator these change:

- Release 1.1's and release 1.2's Liberty models, written constraints, netlists and SPEF are new, and so are
  their scan chains, so test programs are generated again from the new netlists. Their LEF abstracts,
  outlines, pins and their order, and the feed points are unchanged.
- The tall part's Liberty models are new. Its output port buffers that the repair swapped for hold buffers
  give slower output transitions into large loads than T7's BUFx2 did, and its model holds them.
- The tall part's FF model reads ``media1_req_valid`` about 2 ps (1%) earlier than flat timing at 46 fF and
  more at higher loads (section Known weaknesses).

Release 1.7
-----------

Release 1.7 changes the APB side of every configuration. A CMD write or RESULT read that ``rst_n`` meets after its decode keeps the outcome of its decode, whether or not the master sees ``apb_slverr``: a CMD write starts its command, which ends aborted with ``cmd_done``, and a RESULT read returns RESULT (interface, section Core reset alone). Every layout was built again from the mended sources: release 1.1's as layout run 17, release 1.2's ECO on it as E19, the grade as G6 and, with its 550 spare cells, G7, revision 0x01 on G7 as M5, and the tall part as T7. For an integrator these change:

- Firmware clears ``cmd_done`` before each CMD write, since a CMD write that ends with ``apb_slverr`` during a core reset can still end aborted with ``cmd_done`` (section Rules for the parent).
- An access whose completing edge is the one at which a falling ``presetn`` resets the APB side can complete at the master and is lost; firmware takes an access in flight at an APB reset as lost.
- ``rst_n`` has no arc to ``apb_rdata`` in the Liberty models. The models and written constraints of all five are new; the LEF abstracts, outlines, pins and their order, and the feed points of both power grids are unchanged.
- Scan chains differ from release 1.6's in every layout, so test programs are generated again from the new netlists. Revision 0x01 uses the same 19 spares of G7.
- In the tall part the core reset synchronizer stands next to the ``rst_n`` pin.

Release 1.6.1
-------------

Release 1.6.1 builds revision 0x01 again on G5 as M3, with the same metal but its tapped nets spliced without doubled wire, so that sign-off extracts each of them whole. Its GDS is new; its netlist, the flow's SPEF, Liberty models, written constraints and LEF abstract equal M2's.

Release 1.6
-----------

Release 1.6 changes the APB side of every configuration. A core reset that falls during a firmware command ends it once, aborted, at every phase of ``pclk``, and the command handshake reads the reset only through a two-flop synchronizer (interface, section Core reset alone). Every layout was built again from the mended sources with the scripts of release 1.5: release 1.1's as layout run 16, release 1.2's ECO on it as E18, the grade as G4 and, with its 550 spare cells, G5, revision 0x01 on G5 as M2, and the tall part as T3. For an integrator these change:

- The outcome of a core reset during a command, as above. Every other rule of the interface is as before.
- Each reset port must stay low for at least 200 ps (section Rules for the parent).
- The Liberty models and the written constraints of all five are new. The LEF abstracts, outlines, pins and their order, and the feed points of both power grids are unchanged.
- Release 1.2's ECO on run 16 adds 986 cells, 48 of them scan flops, and removes 455. Scan chains differ from those of run 15 and of the earlier layouts, so test programs are generated again from the new netlists.
- Revision 0x01 uses 19 of G5's 550 spares, one more than on G3, for the same change.

The sections below give figures of the runs that they name (run 15, E17, G2, G3, M1 and T2). The sign-off figures of the mended layouts are in ``runs/signoff.csv`` and the README, and their record is the run record Core reset during a firmware command.

1 GHz grade
-----------

Release 1.3 adds a faster grade of release 1.2, ``dcu_1ghz``, with ``clk`` at 1000 ps, signed off in release 1.3.1. It has release 1.2's function and registers and is laid out afresh (layout run G2) in the same outline, pin places and pin order and on the same power grid, so it takes release 1.2's slot. For an integrator only these change:

- Liberty. The grade's models are ``grade/views/dcu_SS.lib``, ``dcu_TT.lib`` and ``dcu_FF.lib``, written from its own routed layout as the section Port timing model describes. Every arc differs from release 1.2's, since the cells and the tree are new.
- Constraints. ``grade/views/dcu_func.sdc`` and ``dcu_shift.sdc`` give ``clk`` 1000 ps in ``func`` mode, and bound the resets and the clock crossings to 1000 ps in place of 1111. The port budgets keep their values in ps, so the parent has the same time outside the block and the block less inside it. ``shift`` mode is unchanged at 10 ns.
- Netlist and scan. The grade is a new netlist with new scan chains (8 chains, 16,465 scan flops), so a test program must be generated from its own netlist.

The abstract ``grade/views/dcu.lef`` is release 1.2's: the grade's own check compares every pin's direction, layer and shape and the size with release 1.2's abstract and finds them equal, and the committed files are equal byte for byte. The GDS, netlist and SPEF are the grade's own, built by ``make grade-layout``.

Figures of the grade, from the release runs of commits bf2ec29 and f921f91, which gave the same layout figures, and our own checks on layout run G2 in them (run record 1 GHz grade):

=========================================== =================================== ==================================
item                                        release 1.2 at 1111 ps              1 GHz grade at 1000 ps
=========================================== =================================== ==================================
setup, ``func`` at SS                       +53.6 ps                            +39.7 ps
hold at FF                                  +6.3 ps                             +5.5 ps
``clk`` sinks, nominal late at SS           294.2 to 336.4 ps                   296.2 to 344.0 ps
``pclk`` registers                          327.3 to 330.5 ps                   323.7 to 328.7 ps
clock skew, sign-off                        24.7 ps                             30.1 ps
media ready in, setup at SS (own check)     39.5 ps (run 15)                    29.8 ps
worst output hold at FF (own check)         16.8 ps (run 15, zero-fill)         11.2 ps (head denials)
power, ``workload`` run, SS                 119.2 mW                            125.4 mW
static IR drop                              0.98%                               1.03%
lookup latency, every bank                  7 cycles                            7 cycles
=========================================== =================================== ==================================

The port check's table for the grade, as in section Port budgets, with the neighbour's registers at 350 ps (212.2 ps at FF):

================================== ======== ========== ========= =========
ports                              budget   setup SS   hold SS   hold FF
================================== ======== ========== ========= =========
head requests in                   400 ps   106.3 ps   94.3 ps   42.8 ps
head ready and denials out         450 ps   163.4 ps   42.2 ps   11.2 ps
media ready and completions in     500 ps   29.8 ps    118.7 ps  48.7 ps
media requests out                 550 ps   137.8 ps   52.0 ps   17.6 ps
zero-fill ready and completions in 500 ps   143.2 ps   129.3 ps  54.5 ps
zero-fill commands out             550 ps   147.9 ps   39.9 ps   12.1 ps
APB in                             4 ns     5080.9 ps  89.5 ps   36.8 ps
APB out                            4 ns     5440.9 ps  62.7 ps   20.4 ps
================================== ======== ========== ========= =========

What was checked on the grade, and what was not:

- Sign-off passed every layout, timing, electrical, power, drop, DRC, LVS, equivalence and crossing check on G2, and every own check passed: floorplan, LEF pins against release 1.2, Vt mix (3.3% SLVT), scan trace and shift in two and four states, latency by bank, ports at SS and FF, the port models at SS and FF, and the four-state reset.
- The testbench is release 1.2's with the lead of its timed command writes taken from time (release 1.3.1). All its runs, the netlist simulations, coverage (99.1% of lines, 98.3% of branches) and mutants (29 of 30 and 19 of 20 at the default draw, every draw at seeds 2 to 5 above the bars) pass at 1000 ps, and the longest one-page command during the zero engine's work is 390 cycles against 418.
- The interface's command bounds are derived for 10 ``clk`` cycles a ``pclk`` cycle as well (interface, section Command bounds at each clock period). At 1000 ps a one-page grant may take up to 104 cycles during the engine's work, where release 1.2 gives 101, and firmware that times its commands should allow for it.
- The grade is signed off: the release run of commit f921f91 gave SIGNOFF PASS for it, as for releases 1.1 and 1.2, and every own check passed on its layout.

Spare cells and metal revision 0x01
-----------------------------------

Release 1.4 puts 550 spare cells into the grade's layout (layout run G3) and uses 18 of them for the grade's
first metal-only change, metal revision 0x01 (``dcu_1ghz_meco``). G3 is G2 with spares in its filler sites:
the same cells in the same places, the same clock tree, ports, pins, pin order and outline, and the same
wiring on V3 and above, so every figure of the grade above holds for it. Metal revision 0x01 changes M1 to M3
and V1 and V2 only. Both keep release 1.2's abstract, byte for byte, and the grid and its feed points. The
release run of commit 6c92560 signed off both, with setup +39.7 ps at SS and hold +5.5 ps (G3) and +5.4 ps
(revision 0x01) at FF (run record Spare cells and metal revision 0x01).

For an integrator these change:

- ``zero_done``, IRQ bit 2, on metal revision 0x01 only. It is set once after every release, when every page
  that the release made ZEROING is FREE, and after an initialisation that wrote ZEROING, when the engine has
  filled every page. Writing 1 clears it, and ``apb_irq`` covers it like the other IRQ bits. Firmware can
  wait for it where it had to poll ``STATUS.zero_busy``. The interface gives the cases where it meets
  commands and resets (section Registers).
- ``ID[7:0]`` is the metal revision: 0x00 on G3 and every earlier layout, 0x01 on metal revision 0x01, which
  reads 0x0DC0_0101. Software that compares the whole ID must mask bits 7 to 0.
- Views. G3's are ``grade/views/`` and revision 0x01's ``meco/views/``, each written from its own layout and
  checked against flat timing at SS and FF. Both gain the spares' area (63.8 um2), and G3's arcs differ from
  G2's by at most 0.68 ps (SS). The constraints are the grade's.
- Netlist and scan. Both are new netlists. G3 has the same 8 chains as G2, with the spare flops off them.
  Revision 0x01's chain 7 runs through its two new flops and is 150 flops long, so a test program must be
  generated from its own netlist.

The next metal-only change is made the same way:

1. Write the change as an RTL patch over the grade's sources and a bench patch over its bench, and a list of
   spare gates, each with its type and the nets on its pins, in the form of ``meco/zero_done.tcl``. A gate
   takes the free spare of its type nearest to the registers that the change names.
2. Name the base layers' nets by their layout names and give each one's function of registers and ports, as
   ``meco/zero_done_nets.txt`` does; the change's make step checks them on G3's netlist first.
3. Keep nets that must be routed again whole to those whose wiring lies on M1 to M3. A net that only gains
   pins keeps its wiring and is joined at one of its vias, whatever layers it uses.
4. Give the change a sign-off configuration of its own, with ``[frozen]`` on the last revision's DEF, the
   base layers kept and V3 to M9 held, equivalence against its resynthesized RTL, and the goals of no cell
   added, removed, resized or moved.

Of the 550 spares, 532 are free. The APB registers have clusters c04 and c09 among them, c14 above and c05
and c10 to the east, with 92 free spares among them.

Tall part
---------

Release 1.5 adds a tall part, ``dcu_tall``, for the slot that the next controller's floorplan gives the DCU between its column of head controllers and its media scheduler. It has metal revision 0x01's function, ``zero_done`` included, with the part named in ``ID[15:8]``, and it is laid out afresh with ``clk`` at 1000 ps. Ports, port names, clocks, modes, resets and port budgets are the 1 GHz grade's, so for an integrator it differs from revision 0x01 of the grade in its outline, pin places, ID and views. The figures below come from layout run T2, the tall part's layout. Its sign-off passes in the release run of release 1.5 (commit 296309f), with setup +36.8 ps at SS and hold +5.4 ps at FF.

- Views. ``tall/views/`` holds the abstract ``dcu.lef``, the Liberty models ``dcu_SS.lib``, ``dcu_TT.lib`` and ``dcu_FF.lib``, and the constraints ``dcu_func.sdc`` and ``dcu_shift.sdc``, written from the routed layout by ``make tall-views`` as for the square part (section Views). The GDS, netlist and SPEF are built by ``make tall-handoff``.
- Outline. The abstract is 160.70 um wide and 321.40 um tall (51,648.98 um²), with its origin at the lower-left corner and the core about 2 um inside on every side. Like the square part's, it obstructs M1 to M9 over the whole outline, leaves the Pad layer free and asks for no halo, so the parent meets the block only at its edge pins and its M9 supply pins.
- ID. ``ID`` reads 0x0DC0_0200, with part 0x02 in bits 15 to 8 and metal revision 0x00 in bits 7 to 0 (interface, section Registers). Software that tells the parts apart reads ``ID[15:8]``.
- Netlist and scan. The tall part is a new netlist with 8 chains, 2,331 flops on each ``clk`` chain and 150 on the ``pclk`` chain, so a test program must be generated from its own netlist. The spare flops stay off the chains.

Pins of the tall part
~~~~~~~~~~~~~~~~~~~~~

The heads abut the west edge, head 0 northmost, the media scheduler and the zero-fill channel the east edge, and APB, ``pclk``, ``presetn`` and scan the south edge. Pins are 0.4 um deep and alternate between the two layers of their edge, with the widths of the square part. Within a head, media or zero-fill group the ports follow the dictionary order of their names from north to south, so ``head0_deny_info[0]`` is the northmost pin of the west edge. On the south edge ``scan_en`` and ``test_mode`` come first, then ``scan_in`` and ``scan_out``, and ``pclk`` and ``presetn`` stand ahead of the APB ports. Spans and pitches are those of the pin centres.

===== ===================================================== ==== ====== ================ ==========
edge  group                                                 pins layers span (um)        pitch (um)
===== ===================================================== ==== ====== ================ ==========
west  ``head0_*``                                           64   M4, M6 244.62 to 318.80 1.177
west  ``head1_*``                                           64   M4, M6 165.28 to 239.44 1.177
west  ``clk``, ``rst_n``                                    2    M4, M6 160.19, 161.23
west  ``head2_*``                                           64   M4, M6 81.95 to 156.11  1.177
west  ``head3_*``                                           64   M4, M6 2.60 to 76.75    1.177
east  ``media0_*``                                          56   M4, M6 251.87 to 319.76 1.234
east  ``media1_*``                                          56   M4, M6 180.73 to 248.66 1.235
east  ``media2_*``                                          56   M4, M6 109.60 to 177.49 1.234
east  ``media3_*``                                          56   M4, M6 38.46 to 106.38  1.235
east  ``zero_*``                                            29   M4, M6 1.60 to 35.24    1.202
south ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` 18   M5, M7 7.40 to 40.78    1.964
south ``pclk``, ``presetn``, ``apb_*``                      84   M5, M7 55.26 to 155.28  1.205
===== ===================================================== ==== ====== ================ ==========

That is 613 signal pins, 258 west, 253 east and 102 south. ``clk`` (M4) and ``rst_n`` (M6) enter at the middle of the west edge, between head 1's and head 2's groups, so the parent's clock and core reset reach the block from the side of the head controllers at mid-height, not from the south. The block's clock trunk and its core reset synchronizer start there (design plan, section Tall part).

The supply pins are 26 VDD and 26 VSS straps on M9, 2.0 um wide, from y = 2.151 to 319.149 um, with VDD centred at x = 7.052 + 6k um and VSS at x = 4.052 + 6k um for k = 0 to 25. The drop analysis takes the parent's bumps on the square part's 50 um grid from 25 um, which gives 18 sites at x = 25, 75 and 125 um and y = 25 to 275 um, each with a VDD and a VSS pad as in section Power grid and IR drop. Every pad lies over straps of its rail.

Spares of the tall part
~~~~~~~~~~~~~~~~~~~~~~~

The tall part's base layers hold 704 spare cells in 32 clusters of the square grade's mix (section Spare cells and metal revision 0x01), on a 42 um grid of 4 columns by 8 rows. Clusters ``spare_c01`` to ``spare_c32`` are numbered row by row from the south-west corner. A cell is named ``spare_c07_nand2_1`` and a cluster's tie net ``spare_c07_tielo``. Eight clusters lie in each side band, two in each tier channel and two in each of the bands between the tiers. No standard-cell site lies more than 38.34 um from a cluster.

``ID[7:0]`` comes from eight RVT TIELO cells, ``apb_regs.revision.g_bit[0].tie`` to ``g_bit[7].tie``, one a bit, placed beside the ID read logic in the south band. Clusters c10 and c11 lie 17 to 25 um from them, on either side of the APB registers that placement put around them.

A later metal-only change can use any spare and any revision bit without touching the base layers above M3:

- Every tie net and revision net was routed first, on M2 and M3 alone, and held while the rest was routed, so a net that loses a pin can be routed again whole on M1 to M3.
- Every spare pin keeps a V1 access point that no other net covers. Our check of the spare and revision nets passes on T2, with the 40 nets on M1 to M3 and each of the 2,216 pins keeping a free V1 access point.
- A revision bit is set by moving its net from its TIELO to a spare TIEHI or a spare gate, and the change's bench then expects the new ``ID[7:0]``.
- The flops are off the clock tree and the scan chains, with their clock pins tied, so a change that uses them joins them to a chain in metal, as revision 0x01 of the square part did.

The change is made and signed off as the section Spare cells and metal revision 0x01 describes for the square part, with the tall part's own configuration.

Views
-----

Release 1.2's views are written from the ECO layout by ``make eco-handoff`` into ``build/eco/handoff/`` and committed in ``eco/views/`` by ``make eco-views``. Its LEF abstract and written constraints equal release 1.1's, and its Liberty models are written again from the ECO layout. The rest of this section describes the views of both releases. ``make handoff`` writes the views of the routed layout into ``build/handoff/``. ``make views`` puts the abstract, the Liberty models and the written constraints into ``views/``, where they are committed, and the sign-off's rebuilt check compares the committed views with those just built (Liberty figures within 1%). The GDS, netlist and SPEF are built and never committed.

=================== ===================================================== ========= ================================================================
view                files                                                 committed content
=================== ===================================================== ========= ================================================================
routed layout       ``dcu.gds``                                           no        pin shapes copied to the drawing datatype, SRAMs as empty cells
abstract            ``dcu.lef``                                           yes       outline, pins in our order, M9 supply pins, obstructions
port timing model   ``dcu_SS.lib``, ``dcu_TT.lib``, ``dcu_FF.lib``        yes       ``func`` mode, one corner a run, on the routed parasitics
netlist             ``dcu.v``                                             no        routed netlist with the clock tree and the stitched scan chains
parasitics          ``dcu.spef``                                          no        extraction of the routed layout
constraints         ``dcu_func.sdc``, ``dcu_shift.sdc``                   yes       each mode's constraints, written with the propagated tree
=================== ===================================================== ========= ================================================================

Pins
----

The die's origin is its lower-left corner, and the core stands about 2 um inside the die on every side. Signal pins lie on the west, east and south edges, 0.4 um deep, and the north edge has none. Neighbouring pins alternate between the two layers of their edge, and M4 and M5 pins are 0.024 um wide, M6 and M7 pins 0.032 um. Within a group the ports follow the dictionary order of their names, from north to south on the west and east edges and from west to east on the south edge, so ``head0_deny_info[0]`` is the northmost pin of the west edge and ``head0_req_valid`` the southmost of head 0. Spans and pitches are those of the pin centres.

===== ===================================================== ==== ====== ================ ==========
edge  group                                                 pins layers span (um)        pitch (um)
===== ===================================================== ==== ====== ================ ==========
west  ``head0_*``                                           64   M4, M6 172.86 to 224.85 0.825
west  ``head1_*``                                           64   M4, M6 116.03 to 168.02 0.825
west  ``head2_*``                                           64   M4, M6 59.24 to 111.25  0.825
west  ``head3_*``                                           64   M4, M6 2.41 to 54.42    0.825
east  ``media0_*``                                          56   M4, M6 178.38 to 225.81 0.862
east  ``media1_*``                                          56   M4, M6 128.08 to 175.50 0.862
east  ``media2_*``                                          56   M4, M6 77.77 to 125.20  0.862
east  ``media3_*``                                          56   M4, M6 27.47 to 74.90   0.862
east  ``zero_*``                                            29   M4, M6 1.40 to 24.64    0.830
south ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` 18   M5, M7 19.55 to 66.77   2.778
south ``clk``, ``rst_n``                                    2    M5, M7 112.48, 114.77
south ``pclk``, ``presetn``, ``apb_*``                      84   M5, M7 141.37 to 217.68 0.919
===== ===================================================== ==== ====== ================ ==========

That is 613 signal pins, 256 west, 253 east and 104 south. The ports themselves, with their widths and meaning, are in the interface document, section Ports.

Keep-outs and layers
--------------------

- Signals route on M1 to M7 inside the block. M8 and M9 carry its power mesh only, and sign-off found no signal wire above M7.
- The abstract obstructs every layer from M1 to M9 over the whole outline, since it is written with the occupied layers bloated. The parent places nothing inside the outline and routes nothing over it, M8 and M9 included, and meets the block only at the edge pins and the M9 supply pins. The abstract leaves the kit's Pad layer above M9 free, for the bump pads that feed the M9 straps.
- The abstract asks for no halo outside the outline. Inside it, the SRAMs keep a 2 um halo free of standard cells.
- The GDS holds the 16 SRAMs as the empty cells ``fakeram_256x64`` and ``fakeram_256x128``, because the kit has only their abstracts. Their layouts must be merged at the chip level.

Power grid and IR drop
----------------------

The block's grid ends in a mesh on M8 and M9 that carries only power. The straps are 2.0 um wide with 1.0 um between a VDD and a VSS strap, so each rail repeats every 6.0 um. M8 runs west to east and M9 south to north. The 37 VDD and 37 VSS straps on M9 are the block's supply pins, and they run from y = 2.151 to 225.189 um. VDD straps are centred at x = 7.052 + 6k um and VSS straps at x = 4.052 + 6k um. Below the mesh, narrow M7 straps tie it down through the M6 and M5 straps to the M1 and M2 rails (design plan, section Power grid and IR drop).

The static drop analysis takes the parent's bumps as ideal supplies on the M9 straps, so its figure holds only if the parent feeds the block at least as densely as this:

- Bump sites lie on a 50 um grid that starts 25 um from the die's lower-left corner, at 25, 75, 125, 175 and 225 um in each direction.
- Each site has a VDD and a VSS pad, each 16 um square and centred on the site's y. The VDD pad covers the 16 um west of the site and the VSS pad the 16 um east of it.
- A pad connects to every strap of its rail beneath it. The analysis feeds each such strap at points 1.6 um apart under the pad, 585 points for VDD and 495 for VSS, which ``make power-sources`` writes from the routed layout into the sign-off configuration.
- The VSS pads of the east column (x = 225 um) lie beyond the last VSS strap and feed nothing, so VSS is fed from 20 pads and VDD from 25.

The specification holds static drop within 3% a rail at SS, 18.9 mV of 0.63 V. Because the drops of the levels add, the parent's drop down to these feeds must fit in what the block leaves:

==== =========================== =========== ==================
rail block, worst at             limit       left to the parent
==== =========================== =========== ==================
VDD  0.98%, 6.17 mV (map SRAM 0) 3%, 18.9 mV 2.02%, 12.7 mV
VSS  0.96%, 6.03 mV (map SRAM 1) 3%, 18.9 mV 2.04%, 12.9 mV
==== =========================== =========== ==================

The block's figures are from the sign-off drop check of layout run 15, on the workload's power of section Power.

Modes and clocks
----------------

========= ============================== =========== ======== ===================== ======================
mode      constraints                    ``clk``     ``pclk`` ``scan_en``           ``test_mode``
========= ============================== =========== ======== ===================== ======================
``func``  ``constraints/dcu_func.sdc``   1111 ps     10 ns    0                     0
``shift`` ``constraints/dcu_shift.sdc``  10 ns       10 ns    1                     1
========= ============================== =========== ======== ===================== ======================

Both modes share the port delays, the reset bounds, the crossing bounds between the asynchronous ``clk`` and ``pclk``, and the derates (5% on cells and wires, 10% on the SRAMs). In the written constraints the tree is propagated and each port delay refers to the register clock pin nearest the mean arrival, as sign-off measures it.

The tree puts every flop and SRAM clock pin between 270 and 350 ps after the edge at the clock port at SS, so the block's registers stay within 80 ps of the neighbours', whose trees were built to 350 ps. ``pclk`` has the same window, because the APB master's registers are such neighbours too. The insertion delays below are nominal late arrivals from the clock port at SS, without derates, which our clock report read from the routed database of layout run 15 and its parasitics (``make final-report``). ``make clock-report`` reads the database after clock tree synthesis, with estimated wires, and gives 300.8 to 342.6 ps (skew 41.8 ps) for ``clk`` and 337.2 to 339.6 ps (skew 2.4 ps) for ``pclk``. The means at the port registers are sign-off's, which extracts the layout again itself and so reads a few ps apart from our report.

======== ================== ======== ==========================================
clock    insertion delay    skew     mean at the port registers
======== ================== ======== ==========================================
``clk``  294.0 to 335.4 ps  41.3 ps  313.9 ps, every port register within 11.9 ps
``pclk`` 327.1 to 330.3 ps  3.2 ps   321.8 ps, every port register within 1.3 ps
======== ================== ======== ==========================================

Port budgets
------------

The budgets are the specification's time outside the block in ``func`` mode at SS (interface document, section Ports), and sign-off counts them from the mean clock arrival at the port registers. ``make check-ports`` times every port again with the neighbour's registers clocked 350 ps after the source edge. An input then arrives 350 ps plus its budget after the edge, and an output must reach the pin its budget ahead of the neighbour's edge at 350 ps. Hold is checked at FF too, with the 350 ps scaled by our own ratio of mean register arrivals at FF and SS to 211.5 ps. Paths that the constraints bound with a maximum delay (the resets and the crossings) are left out. Worst slacks on layout run 15:

================================== ======== ========== ========= =========
ports                              budget   setup SS   hold SS   hold FF
================================== ======== ========== ========= =========
head requests in                   400 ps   107.3 ps   104.7 ps  47.2 ps
head ready and denials out         450 ps   150.5 ps   62.0 ps   21.2 ps
media ready and completions in     500 ps   39.5 ps    121.3 ps  50.4 ps
media requests out                 550 ps   161.5 ps   57.1 ps   19.7 ps
zero-fill ready and completions in 500 ps   237.1 ps   149.5 ps  65.3 ps
zero-fill commands out             550 ps   182.7 ps   52.2 ps   16.8 ps
APB in                             4 ns     5120.2 ps  92.9 ps   37.0 ps
APB out                            4 ns     5515.3 ps  64.7 ps   23.1 ps
================================== ======== ========== ========= =========

A neighbour clocked later than 350 ps takes the difference from setup at our inputs and from hold at our outputs, and one clocked earlier takes it from hold at our inputs and from setup at our outputs. The scan ports get a fifth of their clock's period each way, 2 ns in ``shift`` mode. ``rst_n`` and ``presetn`` are asynchronous and bounded to one period of the clock of each gated output, that output's budget included.

Lookup latency
--------------

A lookup without contention leaves on the east edge, or as a denial on the west edge, 7 cycles after acceptance (interface document, section Lookup timing). ``make check-latency`` measured it for each bank in the testbench's ``latency`` run and read the routed insertion delays of the bank beside it from layout run 15, as nominal late arrivals at SS. A denial also took 7 cycles.

====== ====== ============== ================ ====== ====== ============== ================
bank   cycles SRAM clock     bank registers   bank   cycles SRAM clock     bank registers
====== ====== ============== ================ ====== ====== ============== ================
map 0  7      301.7 ps       315.8 to 331.4   tag 0  7      294.8 ps       310.3 to 327.5
map 1  7      296.4 ps       307.5 to 329.9   tag 1  7      294.1 ps       307.7 to 322.8
map 2  7      302.2 ps       315.0 to 328.3   tag 2  7      297.1 ps       309.8 to 332.1
map 3  7      297.5 ps       314.6 to 330.4   tag 3  7      306.1 ps       306.1 to 333.8
map 4  7      298.0 ps       311.1 to 330.5   tag 4  7      302.8 ps       313.2 to 327.1
map 5  7      298.4 ps       314.7 to 333.4   tag 5  7      300.7 ps       312.7 to 326.5
map 6  7      310.6 ps       315.7 to 331.6   tag 6  7      306.4 ps       308.7 to 332.7
map 7  7      298.4 ps       315.2 to 332.3   tag 7  7      307.3 ps       309.6 to 331.6
====== ====== ============== ================ ====== ====== ============== ================

Each SRAM's own clock buffer is sized to clock it about 20 ps ahead of the registers of its nearest ungated leaf, which eases the SRAMs' 50 ps hold on their write data (design plan, section Clock tree). In layout run 15 no SRAM clock pin is later than the earliest register of its bank.

Power
-----

Sign-off puts the block at 119.1 mW at SS in ``func`` mode on layout run 15, with 5.24 us of activity from the testbench's ``workload`` run. After initialisation that run grants pages to the four heads and warms the cache with misses, and then all four heads issue conflict-free read hits at four lookups a cycle. The 16 SRAMs take 105.2 mW of it, their views' own power with the specification's 3 mW added to each map SRAM and 5 mW to each tag SRAM. The logic takes the rest: 7.8 mW in sequential cells, 3.0 mW in combinational cells and 3.1 mW in the clock tree. The total is about 190 mA a rail at 0.63 V. The activity comes from a simulation without cell delays, so glitch power is left out.

Port timing model
-----------------

Each Liberty view is written from the routed database and its SPEF under the ``func`` constraints, with the tree propagated, no source latency and no driving cell, one corner a run. Every arc therefore starts at the block's ``clk`` or ``pclk`` pin and holds the block's own insertion delay:

- A clock-to-output arc is the tree to the launching register, its clock-to-output and the path to the pin.
- A setup or hold arc at an input is taken at the clock pin, so the capture register's insertion delay is already subtracted from setup and added to hold.
- The ``clk`` and ``pclk`` pins carry minimum and maximum clock-tree-path arcs, which give the tree's earliest and latest insertion delay against the input slew.
- Clock-to-output, reset-to-output and clock-tree-path arcs are written without derates, while the setup and hold arcs carry the block's 5% derates. No arc holds clock uncertainty.
- ``rst_n`` has combinational arcs to the ready and valid outputs of the core, which it gates, and to ``apb_slverr``. ``presetn`` has them to ``apb_ready`` and ``apb_irq``. Their maximum delay in the constraints becomes an ordinary setup arc.

At 40 ps of clock slew the nominal rising insertion delay in the models of layout run 15 is:

====== ================ ================
corner ``clk``          ``pclk``
====== ================ ================
SS     279 to 330 ps    307 to 320 ps
TT     209 to 248 ps    233 to 242 ps
FF     168 to 202 ps    190 to 198 ps
====== ================ ================

The parent adds nothing for the block's own tree. It times with propagated clocks, so that its own tree's delay to the ``clk`` and ``pclk`` pins is added to every arc, derates the model's delay arcs once with its usual 0.95 and 1.05, and applies its own clock uncertainty. For its tree, each clock pin is a sink whose registers lie one insertion delay further on (between the minimum and maximum clock-tree-path arcs above), so the parent balances the pin with the roots of the neighbours' trees rather than with their registers, through its tree builder's macro insertion delay or by hand.

``make check-model`` compares every arc figure of the SS and FF models (5,116 each) with flat timing of the routed netlist and its parasitics at the same corner, one corner a run, at the tables' own slew points and at loads of 4 fF and 46.08 fF. A figure passes within 0.5 ps or 1% of the model's, whichever is larger, which is the sign-off's own allowance for Liberty figures, plus a bound on the error of linear interpolation between the characterised loads, (x - x0)(x1 - x)/2 times the largest second difference of the neighbouring points, at most 1.2 ps (release 1.0, run 14). The derates need no allowance, since the check applies 0.95 and 1.05 to the underated delay arcs as the parent would. On layout run 15 the largest gaps were 2.5 ps on a 486.5 ps reset-to-output arc at SS (``rst_n`` to ``apb_rdata[16]``) and 0.4 ps on setup and hold. Output transitions, pulse widths and the TT model are not compared, and slews between the tables' points are not checked.

The models are written with the place-and-route tool's joint switching of a gate's inputs that carry one signal turned off, because the sign-off's timer does not assume it, and with it on the SS model read up to 45.7 ps off flat timing (release 1.0, run 14).

Rules for the parent
--------------------

The interface document specifies what is seen at the ports, and the parts around the block must keep the rules that it puts on them:

- The head controllers follow valid and ready, and take a denial in the cycle that it is valid, with no backpressure (section Head protocol).
- The media scheduler takes beats and zero-fill commands by valid and ready (sections Media channels and Zero-fill channel). It serves each channel in order, and one tag set's requests in their order of acceptance across channels (section Order kept by the media side).
- It strobes one completion for each request with the request's epoch, none for a VICTIM beat, and completes a dirty miss only once the victim's write-back is ordered ahead of every later zero-fill command (section Completion rule).
- ``rst_n`` also resets the media scheduler's channels, and the head controllers treat a core reset as the end of their open requests (section Environment).
- At power-up, firmware sets ``CTRL.media_clean`` between the release of ``presetn`` and that of ``rst_n``, or the unit zero-fills the whole media before it frees a page (section Environment).
- Each reset port stays low for at least 200 ps, or the APB side can miss a core reset that the core has taken (section Resets).
- A CMD write that ends without ``apb_slverr`` always starts its command, so a ``cmd_done`` always follows it. A core reset that falls in the access phase of a CMD write ends that write's command aborted, and the write itself can then end with ``apb_slverr``, so a ``cmd_done`` with ``RESULT.aborted`` can also follow a failed CMD write. Firmware that clears ``cmd_done`` before each CMD write reads it as the end of that write's command (interface, section Core reset alone).

Known weaknesses
----------------

- A grant or release given while the zero engine scans the map ends only after the scan, about 14,000 cycles with idle banks (interface document, section Commands against zero fill and each other). The engine scans after initialisation with media not declared clean and after every release, so firmware will see such waits.
- A release can discard a write that another head made while it held the page, and a remaining holder can then read older data (interface document, section Commands). It follows from discarding the released head's dirty lines, and we accept it (design plan, section Release).
- When each head's misses all fall on one tag bank, each fill costs the bank a write cycle, and the testbench's ``miss`` run measured 2.008 lookups a cycle against four for misses spread over two banks a head.
- The SRAMs have only typical timing views, so their paths are timed with a 10% derate, and the power and drop figures rest on the specification's added SRAM power. All of these are estimates. DRC and LVS take the SRAMs as black boxes, and the DRC deck ran on 106 of the die's 529 windows.
- The drop check of the block holds it to the whole 3%. The share left to the parent above follows from the measured drop, and neither level's check enforces it.
- Hold margins at FF are small. The worst hold slack in sign-off is 7.9 ps, and the zero-fill command outputs keep 16.8 ps against a neighbour (``make check-ports``).
- The tall part's FF model reads ``media1_req_valid`` about 2 ps below flat timing at 46.08 fF and about 4.5 ps below at 92.16 fF, on every arc to it, and misses our comparison's tolerance of 1% on three ``rst_n`` arcs by at most 0.13 ps. The flat timer, which is the sign-off's timer too, gives that port's buffer an effective load up to 40.5 fF and the whole load from 41.0 fF on, where the port net's near capacitance (0.041 fF) falls under a thousandth of its far capacitance, and the buffer's delay steps by 3.3 ps there; the place-and-route tool, which writes the model, stays on an effective load (run record Release 1.8.1). A parent whose timer behaves alike and that loads ``media1_req_valid`` with more than about 41 fF times its buffer later flat than the model does, by 3.1 ps at 46.08 fF and 6.4 ps at 92.16 fF (rising, FF). At the specification's 4 fF the FF model is within 0.3 ps of flat timing on every arc to ``media1_req_valid``. The model's figure is the safe side for hold at FF, and setup is checked at SS, where the model passes.
