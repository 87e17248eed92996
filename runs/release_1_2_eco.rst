Release 1.2 ECO
===============

Cause
-----

In release 1.1 a command's walk over the map ended only once the map command bus had been idle for 8
cycles, and the zero engine's scan reads use the same bus. A grant or release given during a scan therefore
ended only after it. The bench run ``scan_command`` measured up to 14,712 cycles for a one-page release on
release 1.1's RTL (run record Bench run scan_command on the frozen and the patched RTL).

Fix
---

The RTL change (``eco/rtl.patch``) has two parts. In ``dcu_release_seq``:

- The walk's end waits for the sequencer's own operations only (``seq_idle``), so the engine's operation on
  the bus no longer holds it.
- While a walk runs, an engine operation waits while its bank is one of the four that the walk takes next.

The first change alone let long walks fall into step with the scan. Each walk operation asked for the bank
that the engine's read had just taken, so a grant moved 8 cycles a word instead of 2 and a 4,096-page grant
took 2,365 cycles against 1,106 on an idle unit. The bench found it, and the second change took the
4,096-page grant to 1,511 cycles, 2.73 a word. The review then found that the plan's derivation of that
rate was wrong, though the rate holds (design review, section Release 1.2).

In ``dcu_map_bank``, the drain order by age (design plan, section Holds), which the map buffer proof of the
first build of release 1.2 asked for: that build's bank let an entry wait without bound (run record Map bank
buffer: model checker proof, and run record Bench run map_drain). Each entry gets two marks, 48 flops in
all, and the bank's port schedule, hold and SRAM address and write data selects change. The patch keeps the
bank's command read, drain and drain select as named nets, so that the patched synthesis has them.

ECO on the routed database
--------------------------

``make eco-layout`` starts from layout run 15's routed database (``5_route.odb`` of the frozen flow) and
runs in ``build/eco``:

1. The patches of ``eco/`` are applied to a copy of the sources, and the copy is synthesized with the frozen
   flow's synthesis script (54,793 cells).
2. The 48 registers that the patched netlist adds stand unread, with their data tied low, in a copy of the
   frozen netlist, and the equivalence checker compares the two with registers paired by name. It names 781 changed
   points: the 85 registers of the sequencer and the zero engine that the first part changes, 168 registers
   of the map banks (the 48 new ones among them) and 528 pins of the eight map SRAMs (address, write data,
   enable and write enable).
3. ``eco/cone_patch.py`` simulates the layout's netlist and the patched netlist on drawn patterns, in
   blocks with different chances of a one so that the rare states of control logic come up. For each
   changed point it follows the layout's logic down to nets that also feed other changed points and no
   unchanged one, and finds by trying each combination the values that those nets must take. A net of the
   patched netlist with those values, or their complement, then drives the layout's net anew, and the mux
   logic behind each SRAM pin stays where it is. Where that fails, the point's own pins on a register may
   move to a new net instead, and the other points get their whole cone. A node of a new cone keeps a net
   of the layout that has its structure, or its values on two sets of patterns.
4. The patch is applied by the layout tool to a copy of the routed database, written out as a netlist, and the equivalence checker
   compares that with the patched netlist register by register. In the first round 90 points were wrong,
   the 85 of the sequencer among them, whose cones had kept layout nets by their values alone. The second
   round patches those whole and matches their cones by structure only, and the equivalence checker proves it equal: 175
   inner nets driven anew, 110 points patched whole, 1,046 new cells and 48 registers.
5. ``eco/functional_eco.tcl`` then applies the proved patch to the routed database. Each new register is
   a scan flop that takes the clock net and scan enable of a register of its own map bank and joins that
   register's scan chain right behind it. The script sweeps the gates that then drive nothing, places the
   new cells at the mean of their neighbours with every other cell locked, repairs slew, capacitance and
   setup with a margin, restores the 2 frozen cells that a resize had moved, routes the 1,987 nets that it
   touched and places the fill again.
6. The flow's own finishing and GDS steps write the final database, DEF, netlist, SPEF and GDS.

From the ECO's record (``reports/asap7/dcu/base/eco_functional.txt``)::

   before
   setup  SS  worst     43.5 ps  tns       0.0 ps
   hold   FF  worst      8.2 ps  tns       0.0 ps
   cells added 929
   registers added 48
   cells resized 47
   cells restored to their size and place after the repair moved them 2
   cells removed 426
   nets routed again 1987
   router violations after 0
   antenna violations after 0
   after
   setup  SS  worst     42.2 ps  tns       0.0 ps
   hold   FF  worst      7.5 ps  tns       0.0 ps
   violations setup 0 hold 0 slew 0 capacitance 0 fanout 0

Of the 1,046 new cells of the patch, 829 remain after the sweep and the repair, beside 50 repair buffers
and 2 hold buffers. The whole ECO, from the patched sources to
the GDS with the two rounds of proof, took about 4 minutes on 8 threads.

.. image:: pictures/eco_cells.png
   :width: 450

The added cells (red) lie along the map banks' control logic and in the centre band's east half, where the
sequencer's logic sat.

Getting there
-------------

Three versions of the logic patch were tried before this one, each on the same routed database:

- Matching nodes by their structure in the frozen synthesis netlist found 3,998 changed registers, since
  the SRAMs' bus connections were read as one net. With the buses split, flat synthesis of the patched RTL
  still restructured logic far from the change, and structure alone found changes at registers of every
  unit.
- Random simulation of both netlists on shared values found only one changed register. A changed next state
  of the sequencer needs its state, its wait count and 16 bits of open counts in one pattern, which random
  values reach too rarely. The equivalence checker's register-paired comparison names the changed registers exactly, and it
  has been the source since.
- Keeping a frozen net because the frozen synthesis netlist had the same structure left 4 registers
  different from the patched netlist in sign-off's equivalence. The layout's repair had remapped a gate
  feeding a kept inverter (an OR2 into a NOR2). The match now reads the structure of the layout's own
  netlist, with buffers, inverter pairs, drive strength and threshold voltage left out, and with inputs that
  a cell's function lets swap taken in any order. Without the swaps, a full-adder chain of the walk's count
  was copied and missed setup by 322 ps.

With the frozen cells held fixed during the repair, setup at SS was only +3 ps in the flow's timing.
Letting the repair resize them and then restoring the few that no longer fit their place gave +43.6 ps.

The drain fix changed the select of every map SRAM's address and write data. A first patch walked the
layout's and the patched netlist's logic down together, cell by cell, and drove anew the nets where they
parted. Synthesis had ordered the buffer's entries differently in the two netlists, so few walks went deep,
and the patch came to 2,845 new cells. The drawn-value search for nets to drive anew took it to 2,203, the
patched RTL's keep on its command read, drain and drain select to 1,951, pins moved one point at a time to
1,238, and layout nets kept by their values on drawn patterns to 749. That patch left 84 registers of the
sequencer different from the patched netlist in sign-off's equivalence, with a trace in which most
registers are zero, though no drawn pattern showed a difference. The patch is since proved by the equivalence checker
before the layout is touched, and the points that it finds wrong are patched whole with cones matched by
structure alone. That costs about 300 more cells, in the sequencer, where the first ECO's 317 came from.
A new register first took its name as the synthesis netlist writes it, with plain brackets, where the
layout's names escape them, so its DEF and netlist named it differently and sign-off's extraction found
209 nets without parasitics. The script now escapes them.

Sign-off
--------

``make signoff-eco THREADS=8 CPUS=0-7`` on the working tree at commit 8d2039e (the RTL, ECO and layout of
the release) gave 31 passed and failed only on the record, which held the first build's figures, since the
run had no ``--record``::

   PASS  frozen       7 of 7 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  slack        42 of 42 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 271 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 140 s
   FAIL  record       40 of 42 items passed, 0 s
           fail excepted_endpoints: 7634, recorded as 7442 (within 0.02)
           fail wire_length_um: 5.6706e+05, recorded as 5.5165e+05 (within 1.1e+04)

``make eco-equiv`` passed (the equivalence checker's exit 0), and every own check on the ECO layout passed, among them the
scan chain trace and the shift through all 8 chains with the 48 new flops in two and four states, and the
map buffer proof of the patched copy with all its tasks. The chain trace of the ECO layout::

   PASS  chain 0 runs from scan_in[0] to scan_out[0] through 2343 flops, parity 1
   PASS  chain 3 runs from scan_in[3] to scan_out[3] through 2324 flops, parity 0
   PASS  chain 7 runs from scan_in[7] to scan_out[7] through 148 flops, parity 0
   PASS  every scan flop lies on a chain (16465 of 16465)

Each new flop adds one stage, and one inversion, to the chain of its reference register, so the seven
``clk`` chains now hold 2,324 to 2,343 flops. The release run below gave the same figures.

=========================================== ======================== ======================== ========================
item                                        release 1.1 (run 15)     first build (E16)        release 1.2 (E17)
=========================================== ======================== ======================== ========================
setup, ``func`` at SS, sign-off             +50.9 ps                 +51.3 ps                 +53.6 ps
setup, ``shift`` at SS, sign-off            +110.7 ps                +116.7 ps                +97.4 ps
hold at SS, sign-off                        +29.0 ps                 +29.0 ps                 +29.0 ps
hold at FF, sign-off                        +7.9 ps                  +7.6 ps                  +6.3 ps
clock skew, sign-off                        24.6 ps                  24.8 ps                  24.7 ps
``clk`` insertion, routed (own script)      294.0 to 335.4 ps        294.7 to 335.7 ps        294.2 to 336.4 ps
IR drop, worse rail                         0.98%                    0.98%                    0.98%
power, ``workload``                         119.1 mW                 119.1 mW                 119.2 mW
cells after synthesis                       54,429                   54,745                   55,100
cells placed                                62,572                   62,681                   63,075
cell area                                   10,736 um²               10,746 um²               10,796 um²
SLVT share                                  0.5%                     0.5%                     0.6%
cells added, removed, resized, moved                                 317, 208, 15, 0          929 with 48 flops, 426, 47, 0
nets routed again, by the ECO / seen                                 748 / 963                1,987 / 2,431
one-page grant, release during zero fill    14,109, 14,712 cycles    90, 387 cycles           90, 387 cycles
map buffer entry wait                       unbounded                unbounded                4 other accesses
coverage, lines and branches                99.0%, 98.0%             99.0%, 98.2%             99.1%, 98.3%
mutants, default draw                       28 of 30, 19 of 20       29 of 30, 19 of 20       29 of 30, 19 of 20
=========================================== ======================== ======================== ========================

Sign-off counts more rerouted nets than the ECO touched, because the router also moves neighbours of the
nets that it routes.

FF hold of release 1.1's worst paths
------------------------------------

Sign-off's worst FF hold paths, from the hold reports (``timing/func/FF/hold.rpt``) of release 1.1's
sign-off and of the working tree's sign-off of E17. Three fell below their release 1.1 figure:

============================================ ========================================================== ========= ========= =========
startpoint                                   endpoint                                                   run 15    E16       E17
============================================ ========================================================== ========= ========= =========
``apb_wdata[3]``                             ``apb_regs.page_reg[3]``                                   +7.9 ps   +7.6 ps   +7.7 ps
``head3_req_tag[8]``                         ``g_ingress[3].ingress.g_entry[0].stored[24]``             +8.9 ps   +8.1 ps   +8.4 ps
``head3_req_tag[11]``                        ``g_ingress[3].ingress.g_entry[0].stored[27]``             +8.9 ps   +8.2 ps   +8.4 ps
``apb_wdata[7]``                             ``apb_regs.page_reg[7]``                                   +8.2 ps   +8.1 ps   +8.3 ps
``apb_wdata[7]``                             ``apb_regs.count_reg[7]``                                  +9.0 ps   +8.9 ps   above 9.1
``g_tag[0].tag_bank.write_word[54]``         ``g_tag[0].tag_bank.write_word[24]`` (scan link)           +8.2 ps   +8.2 ps   +8.2 ps
``apb_wdata[8]``                             ``apb_regs.page_reg[8]``, ``count_reg[8]``                 +8.6 ps   +8.6 ps   +8.7 ps
``rsp_xbar.g_head[2].g_entry[2].stored[27]`` ``rsp_xbar.g_head[2].g_entry[2].stored[59]`` (scan link)   +8.7 ps   +9.0 ps   +9.2 ps
============================================ ========================================================== ========= ========= =========

No cell of these paths changed, and the ECO's own hold repair saw no violation, since every path keeps more
than the flow's 5 ps margin. The three that fell move with the wiring and clock arrivals that the router
and the extraction give around the ECO's nets, as in E16, and were not repaired, since a fix would change
frozen cells or wiring on paths that the change does not touch.

The ECO's worst FF hold path is a new one at +6.3 ps, from ``g_map[0].map_bank.g_entry[1].stored_word[11]``
through the frozen mux gate of that bit and its frozen hold buffer to the write data pin of map bank 0's
SRAM, which needs 50 ps of hold. It was not among release 1.1's ten worst. The ECO drives that gate's
select net anew, and the gate's delay from its data input follows the state of its other inputs and the
new net's wiring.

Release run
-----------

In a fresh clone of commit a432343 with an empty build folder, ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_FLAGS=--record`` ran from 11:26 to 15:41 (4 h 16 min, with ``.ci/run`` on three other cores for the
first 50 minutes) and ended with exit 0. It rebuilt layout run 15 and signed off release 1.1::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record

ran every own check of the frozen layout (all passed), built the ECO and signed it off::

   PASS  frozen       7 of 7 items passed, 373 s
   PASS  equiv        6 of 6 items passed, 569 s
   PASS  slack        42 of 42 items passed, 534 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 261 s
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record

``make eco-equiv`` proved the patched netlist equal to the patched RTL (the equivalence checker's exit 0), and every own check
of the ECO layout passed: the floorplan check (154 checks, 0 missed), the routed clock window (``clk`` 294.2
to 336.4 ps, skew 42.2 ps, ``pclk`` 327.3 to 330.5 ps), the Vt mix (0.6% SLVT), the chain trace and the
shift through all 8 chains in two and four states (16,465 scan flops on chains), the latency to each bank,
the port checks and port timing models at SS and FF, the four-state reset on the patched RTL and the routed
netlist, and the map buffer proof's 12 tasks (``entry_bound`` proved in 265 s). The recorded figures are in
``runs/signoff.csv`` and equal the working tree's E17 figures above. ``make eco-picture`` then failed in the
same clone, since the picture script matched the record's escaped names to none of the 48 new flops; the
fixed script drew all 929 cells, and the pictures in ``runs/pictures`` come from that layout.

Two earlier release runs did not finish. The first, of 95da364, was stopped after release 1.1's map buffer
proof ran past its time-out of 240 s in a sign-off fault's clean copy, and commit 091c4f4 gave both
releases' proofs longer time-outs. The second, of 091c4f4, was cut off by a machine shutdown after release
1.1 had passed.

Not checked
-----------

- No test gives lookups during the zero engine's work, so the interface's allowance of 68 cycles a map
  operation and the engine's bound of 500 cycles with lookups rest on the plan's derivation.
- The ECO script was run on run 15's database only.
- The logic patch keeps some layout nets by their values on drawn patterns. Only the equivalence checker's
  proof of the patched copy of the database, and the sign-off's equivalence, make it exact, and the first
  round of that proof found such nets wrong.
- The three release 1.1 paths whose FF hold fell, and the new worst path, were not repaired.
- The new flops' scan links were timed by sign-off's shift mode and shifted in our own simulation, but no
  test pattern was run through them.
