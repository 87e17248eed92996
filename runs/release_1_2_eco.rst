Release 1.2 ECO
===============

Cause
-----

In release 1.1 a command's walk over the map ended only once the map command bus had been idle for 8
cycles, and the zero engine's scan reads use the same bus. A grant or release given during a scan therefore
ended only after it. The bench run ``scan_command`` measured up to 14,712 cycles for a one-page release on
release 1.1's RTL (run record Bench run scan_command on release 1.1).

Fix
---

The RTL change (``eco/rtl.patch``) touches only ``dcu_release_seq``:

- The walk's end waits for the sequencer's own operations only (``seq_idle``), so the engine's operation on
  the bus no longer holds it.
- While a walk runs, an engine operation waits while its bank is one of the four that the walk takes next.

The first change alone let long walks fall into step with the scan. Each walk operation asked for the bank
that the engine's read had just taken, so a grant moved 8 cycles a word instead of 2 and a 4,096-page grant
took 2,365 cycles against 1,106 on an idle unit. The bench found it, and the second change took the
4,096-page grant to 1,511 cycles, 2.73 a word. The review then found that the plan's derivation of that
rate was wrong, though the rate holds (design review, section Release 1.2).

ECO on the routed database
--------------------------

``make eco-layout`` starts from layout run 15's routed database (``5_route.odb`` of the frozen flow) and
runs in ``build/eco``:

1. The patches of ``eco/`` are applied to a copy of the sources, and the copy is synthesized with the frozen
   flow's synthesis script (54,745 cells).
2. eqcheck compares the frozen and the patched netlists with registers paired by name. It finds 85
   registers whose data input changed, all in the sequencer and the zero engine (``state``, ``wait_count``,
   ``result_pages``, ``words_left``, ``walk_word``, the map command registers, ``out_valid``,
   ``turn_zero``, the engine's ``state`` and ``zmap_valid``, and others).
3. ``eco/cone_patch.py`` takes those registers' cones from the patched netlist. A node whose structure
   equals a net of the frozen layout keeps that net, so 312 of the cones' nodes became new cells and the
   rest of the logic is the layout's own.
4. ``eco/functional_eco.tcl`` creates the new cells and nets, moves each changed register's data pin to its
   new cone, and sweeps the 208 gates that then drive nothing. It places the new cells at the mean of their
   neighbours and legalizes them with every other cell locked. It repairs slew, capacitance and setup with a
   margin, and restores the 2 frozen cells that a resize had moved. Then it routes the 748 nets that it
   touched and places the fill again.
5. The flow's own finishing and GDS steps write the final database, DEF, netlist, SPEF and GDS.

From the ECO's record (``reports/asap7/dcu/base/eco_functional.txt``)::

   before
   setup  SS  worst     43.5 ps  tns       0.0 ps
   hold   FF  worst      8.2 ps  tns       0.0 ps
   cells added 317
   cells resized 15
   cells restored to their size and place after the repair moved them 2
   cells removed 208
   nets routed again 748
   router violations after 0
   antenna violations after 0
   after
   setup  SS  worst     43.6 ps  tns       0.0 ps
   hold   FF  worst      8.2 ps  tns       0.0 ps
   violations setup 0 hold 0 slew 0 capacitance 0 fanout 0

The whole ECO, from the patched sources to the GDS, took about 45 s on 8 threads. Each register keeps its
name, the ECO adds no flop, and the scan chains and clock tree are those of run 15.

.. image:: pictures/eco_cells.png
   :width: 450

The added cells (red) lie in the centre band's east half, where the sequencer's logic sat, and a few near
the zero engine south of it.

Getting there
-------------

Three versions of the logic patch were tried before this one, each on the same routed database:

- Matching nodes by their structure in the frozen synthesis netlist found 3,998 changed registers, since
  the SRAMs' bus connections were read as one net. With the buses split, flat synthesis of the patched RTL
  still restructured logic far from the change, and structure alone found changes at registers of every
  unit.
- Random simulation of both netlists on shared values found only one changed register. A changed next state
  of the sequencer needs its state, its wait count and 16 bits of open counts in one pattern, which random
  values reach too rarely. eqcheck's register-paired comparison names the changed registers exactly, and it
  has been the source since.
- Keeping a frozen net because the frozen synthesis netlist had the same structure left 4 registers
  different from the patched netlist in sign-off's equivalence. The layout's repair had remapped a gate
  feeding a kept inverter (an OR2 into a NOR2). The match now reads the structure of the layout's own
  netlist, with buffers, inverter pairs, drive strength and threshold voltage left out, and with inputs that
  a cell's function lets swap taken in any order. Without the swaps, a full-adder chain of the walk's count
  was copied and missed setup by 322 ps.

With the frozen cells held fixed during the repair, setup at SS was only +3 ps in the flow's timing.
Letting the repair resize them and then restoring the few that no longer fit their place gave +43.6 ps.

Sign-off
--------

``signoff run signoff/dcu_eco.toml`` on the working tree at commit cc1959b (the RTL and layout of the
release, with an earlier bench) gave 30 passed, and failed only on the record, which held no figures of
the ECO yet::

   PASS  frozen       7 of 7 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  slack        42 of 42 items passed, 244 s
   PASS  bench        16 of 16 items passed, 1016 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.051268 hold_slack_ns=0.007589 ...

The release's own run is in section Release run below.

======================================== ======================== ========================
item                                     release 1.1 (run 15)     release 1.2 (ECO)
======================================== ======================== ========================
setup, ``func`` at SS, sign-off          +50.9 ps                 +51.3 ps
setup, ``shift`` at SS, sign-off         +110.7 ps                +116.7 ps
hold at SS, sign-off                     +29.0 ps                 +29.0 ps
hold at FF, sign-off                     +7.9 ps                  +7.6 ps
clock skew, sign-off                     24.6 ps                  24.8 ps
IR drop, worse rail                      0.98%                    0.98%
power, ``workload``                      119.1 mW                 119.1 mW
cells after synthesis                    54,429                   54,745
cells placed                             62,572                   62,681
cell area                                10,736 um²               10,746 um²
cells added, removed, resized, moved                              317, 208, 15, 0
nets routed again, by the ECO / seen                              748 / 963
one-page grant, release during zero fill 14,109, 14,712 cycles    90, 387 cycles
coverage, lines and branches             99.0%, 98.0%             99.0%, 98.2%
mutants, default draw                    28 of 30, 19 of 20       29 of 30, 19 of 20
======================================== ======================== ========================

Sign-off counts 963 rerouted nets against the ECO's 748, because the router also moves neighbours of the
nets that it routes.

FF hold of release 1.1's worst paths
------------------------------------

Release 1.1's worst FF hold paths (run record Worst paths) on both layouts, from our own timing of the
routed DEF and SPEF at FF (``scripts/routed_design.tcl``, worst of rise and fall):

= =========================================================== ========= =========
# endpoint                                                    run 15    ECO
= =========================================================== ========= =========
1 ``g_tag[0].tag_bank.write_word[24]$_DFF_P_/SI``             +8.6 ps   +8.6 ps
2 ``apb_regs.page_reg[3]$_DFFE_PP_/D`` from ``apb_wdata[3]``  +8.7 ps   +8.4 ps
3 ``rsp_xbar.g_head[2].g_entry[2].stored[59]$_DFF_P_/SI``     +9.0 ps   +9.3 ps
4 ``g_ingress[1].ingress.g_entry[1].stored[26]$_DFF_P_/SI``   +9.4 ps   +9.4 ps
5 ``apb_regs.page_reg[8]$_DFFE_PP_/D`` from ``apb_wdata[8]``  +9.3 ps   +9.3 ps
= =========================================================== ========= =========

Path 2 fell below its release 1.1 figure, by 0.3 ps, and so it does in sign-off (+7.9 to +7.6 ps, sign-off's
worst FF hold path in both releases). The net behind the input buffer of ``apb_wdata[3]`` was routed again
beside the ECO's nets, with 4.0 fF of load against 4.2 fF, so the data arrives 0.4 ps earlier. No cell of the
path changed. The other four kept or raised their figures.

Release run
-----------

(The release run's lines are added here when it ends.)

Not checked
-----------

- No test gives lookups during the zero engine's work, so the interface's allowance of 68 cycles a map
  operation and the engine's bound of 500 cycles with lookups rest on the plan's derivation.
- The ECO script was run on run 15's database only, and its steps for flops added to the design (joining a
  scan chain, a clock leaf) were not needed and are not written.
- Path 2's loss was not repaired, since any fix would change frozen cells or wiring on a path that the
  change does not touch.
