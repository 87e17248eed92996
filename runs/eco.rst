Post-route ECO: runs E1 to E5
=============================

The layout flow now has an ECO stage between detailed routing and the finishing stage. It reads the routed
and filled database, ``5_3_fillcell.odb``, extracts it, and times it at SS and FF in one session, with the
5% derates early and late, 10% on the SRAMs, and port delays counted from the routed tree's mean arrival.
It reads the functional constraints with ``scan_en`` left free, as the repair after the tree does, so that
shift paths are held too. Where no end misses setup or hold and no pin breaks a slew, capacitance or fanout
limit, the stage copies its input to ``5_4_eco.odb`` as it is. Otherwise it runs one incremental round:

- The fillers come out and an incremental global route is opened.
- ``repair_design`` mends slew, capacitance and fanout. ``repair_timing -setup`` runs without pin swaps,
  gate cloning and the clock-tree changes of its last pass, and ``repair_timing -hold`` aims at the flow's
  hold margin of 5 ps, so the round only sizes cells and adds buffers.
- Unchanged cells are locked around ``detailed_placement``, so only added and resized cells move. The
  stage stops if any other cell, a pin or the outline has moved.
- Every net whose pins changed, or that reaches an added, resized or moved cell, loses its wires.
- The fillers and supply connections go in again ahead of the route, as in the flow, so that the router
  sees the fillers' M1 shapes, and the global route is closed.
- ``detailed_route`` and ``check_antennas`` follow, then extraction again and the slack after.

Left to itself, the place-and-route tool's hold repair also pads ends that already meet the margin. In a
trial of E2 without the option that stops it, it put in 462 buffers and resized 43 cells for one failing
end. By its own help, its repairs also move neighbouring cells and rebuild logic. The make include passes
the options that stop this, since they are the tool's own. The macros stand FIRM, and the port buffers keep
the dont_touch that the flow gave them.

The stage writes ``reports/asap7/dcu/base/5_4_eco.txt``: the figures before, each failing end, the cells
added, resized and removed, the nets routed again, the router and antenna violations left, and the figures
after. ``5_4_eco.odb`` replaces ``5_route.odb``, which the finishing stage reads, only where the two differ,
so a stage that finds nothing leaves the finishing stage as it was. ``make eco`` runs it alone, and
``make finish`` (and with it ``all`` and ``signoff``) runs it before finishing. Its stamp holds the content
of ``flow/eco.tcl``, ``flow/wire_rc.tcl``, the constraints, the barred cells and the repair options, and it
also runs again whenever the route stage has written a newer ``5_3_fillcell.odb``.

Run E1: layout run 14
---------------------

On a copy of layout run 14 the stage found nothing to repair, in 11 s on 4 threads:

::

   before
   setup  SS  worst     92.2 ps  tns       0.0 ps
   hold   SS  worst     27.9 ps  tns       0.0 ps
   setup  FF  worst    286.9 ps  tns       0.0 ps
   hold   FF  worst      3.7 ps  tns       0.0 ps
   setup        violations 0
   hold         violations 0
   slew         violations 0
   capacitance  violations 0
   fanout       violations 0

   nothing to repair: the database is passed on unchanged

``5_4_eco.odb`` and ``5_route.odb`` are byte for byte the input. After ``make finish`` the final database,
DEF, netlist and SPEF are byte for byte those of run 14. The flow streams the GDS again at every
``make finish``, and its bytes differ from run 14's only in the time stamps. KLayout's ``LayoutDiff`` finds
cells and shapes equal. A second ``make eco`` did nothing, and a changed ``flow/eco.tcl`` ran the stage
again. After the last change to the script, the stage wrote the same ``5_route.odb`` in E1 to E3 byte for
byte as before, so the figures below stand for the script as it is.

The worst FF hold is 3.7 ps here and 8.1 ps in our final report. The gap comes from the port budgets: with
both corners in one session, the reference register for the input delays is the one nearest the mean at both
corners. The worst end in both, ``g_ingress[3].ingress.g_entry[1].stored[56]`` behind ``head3_req_addr[28]``,
loses 4.4 ps at FF that way. A session with FF alone reads 8.06 ps there, with ``scan_en`` free or held, so
the gap is not the scan enable.

Run E2: a hold buffer taken out
-------------------------------

``tests/cases/eco_hold_buffer.tcl`` takes ``hold9770`` out of a copy of run 14. That HB2xp67 pads the write
data of tag bank 6's SRAM (``wd_in[33]``) against its 50 ps hold time: at FF it gave 37.8 ps where the pin
had 18.5 ps to spare. The script joins its two nets, routes the joined net again with no router violation,
and checks that the pin now misses hold. It fails at FF by 8.7 ps, in the ECO's session and in our final
report alike.

The stage found that one end and put in 11 hold buffers. ``hold11904``, an HB2xp67 like the one taken out,
now drives ``wd_in[33]``. The other ten went to ends under the 5 ps margin in the ECO's two-corner timing:
nine ingress entry registers behind the head 0 and head 3 request inputs, and
``rsp_xbar.g_head[0].out_valid``. 21 nets were routed again, and the stage took 21 s.

Against run 14's final DEF, the repaired one has one cell fewer (``hold9770``) and 11 more. 19 fillers at
the new cells changed, and every other cell stands where it stood. One net is gone, 11 are new and 10 have
new wires, which are the 21 that the stage routed. No other wire changed.

============================================ ============== ============== ==============
figure                                       run 14         damaged        after the ECO
============================================ ============== ============== ==============
hold at ``wd_in[33]``, FF, ECO session       +18.5 ps       -8.7 ps        +18.5 ps
worst hold FF, ECO session                   +3.7 ps        -8.7 ps        +5.7 ps
hold violations, ECO session                 0              1              0
worst hold FF, final report (func, shift)    +8.06 ps       -8.68 ps       +9.32 ps
worst hold SS, final report                  +27.86 ps      +27.86 ps      +32.34 ps
worst setup SS func, final report            +92.18 ps      +92.18 ps      +92.18 ps
worst setup SS shift, final report           +143.64 ps     +143.64 ps     +143.64 ps
cells added / resized / removed              n/a            0 / 0 / 1      11 / 0 / 0
nets routed again                            n/a            1              21
router violations after the route            0              0              0
antenna violations                           0              n/a            0
``drt::check_drc`` on the final database     0              n/a            0
scan chains, ``make check-scan``             pass           n/a            pass
ports against neighbours, SS and FF          pass           n/a            pass
============================================ ============== ============== ==============

The damaged column's final-report figures come from our timing report on the damaged database with the
parasitics that the case script extracted. The scan check traced 8 chains (2,399 or 2,400 flops on ``clk``
and 148 on ``pclk``, all 16,945 scan flops) in the repaired netlist and shifted 128 bits through each.

Run E3: a weak buffer on a late net
-----------------------------------

``tests/cases/eco_setup_buffer.tcl`` turns ``rebuffer3476``, a BUFx6f in SLVT with 49 loads in tag bank 4's
write path, into a BUFx2 in RVT and routes its two nets again. SS setup then fails at 34 ends, worst -48.1 ps
and TNS -379.2 ps. The stage changed that one cell to a BUFx2 in SLVT and routed its two nets again, with no
router violation. Our final report then read +19.72 ps of setup at SS in the functional mode, with hold as in
run 14 (+27.86 ps SS, +8.06 ps FF). The repair aims at zero setup slack and stops once that is met, so it
did not restore the BUFx6f.

Run E4: a hold buffer taken out of run 15
-----------------------------------------

Layout run 15 is the flow's build of release 1.1, in which each map bank's pending-update buffer has three
entries. Its cells are named differently from run 14's. ``hold9770`` is now an HB1xp67 between two
inverters that pads no SRAM pin, and ``rebuffer3476`` is gone, so both cases now choose their cell by query.
In run 15's own build the stage found nothing to repair, with 43.5 ps of setup slack at SS and 8.2 ps of hold
slack at FF in its session.

The hold case looks at every HB cell that drives the write data or address pin of an SRAM, 1,264 pins in
run 15. For each pin it takes the worst FF hold path and subtracts the buffer's delay on that path from the
pin's slack. The joined net keeps most of the wire delay, so this estimate lies below the routed result (by
10.6 ps in E2), and a buffer qualifies only at -15 ps or less. 204 did, and the case took the one with the
lowest estimate:

::

   before chosen hold9082 (HB4xp67_ASAP7_75t_R) on g_map\[2\].map_bank.sram.memory/wd_in[53], of 204 candidates on 1264 padded SRAM pins
   before FF hold slack 25.7 ps, buffer delay 54.9 ps, estimated slack without it -29.2 ps
   after FF hold at g_map\[2\].map_bank.sram.memory/wd_in[53]: -21.2 ps, worst -21.2 ps

``hold9082`` pads bit 53 of map bank 2's write data, which an OAI21x1 drives from entry 1's stored word.
Taken out and routed again with no router violation, it leaves the pin 21.2 ps short of hold at FF, 8.0 ps
above the estimate. The stage found that one end, put an HB3xp67 (``hold11694``) where ``hold9082`` stood and
routed 2 nets again. Run again alone on another copy of the damaged layout, it took 18 s on 3 threads and
wrote the same ``5_4_eco.odb`` byte for byte. Unlike E2, no other end got a buffer, because run 15's worst
FF hold in the stage's session is above the 5 ps margin.

Against run 15's final DEF, the repaired one has ``hold11694`` in place of ``hold9082`` and one filler
changed, and every other cell stands where it stood. One net is gone, one is new and one has new wires.

============================================ ============== ============== ==============
figure                                       run 15         damaged        after the ECO
============================================ ============== ============== ==============
hold at ``wd_in[53]``, FF, ECO session       +25.7 ps       -21.2 ps       +16.1 ps
worst hold FF, ECO session                   +8.2 ps        -21.2 ps       +8.2 ps
hold violations, ECO session                 0              1              0
worst hold FF, final report (func, shift)    +8.64 ps       -21.19 ps      +8.64 ps
worst hold SS, final report                  +29.84 ps      +25.30 ps      +29.84 ps
worst setup SS func, final report            +43.53 ps      +43.53 ps      +43.53 ps
worst setup SS shift, final report           +102.16 ps     +102.16 ps     +102.16 ps
cells added / resized / removed              n/a            0 / 0 / 1      1 / 0 / 0
nets routed again                            n/a            1              2
router violations after the route            0              0              0
antenna violations                           0              n/a            0
``drt::check_drc`` on the final database     0              n/a            0
scan chains, ``make check-scan``             not run        n/a            pass
ports against neighbours, SS and FF          not run        n/a            pass
============================================ ============== ============== ==============

The after column's ECO-session hold at the pin was read in a session set up as the stage's, on its output and
parasitics. The damaged column's final-report figures come from our timing report on the damaged database
with the parasitics that the case script extracted. The scan check traced 8 chains (2,324 or 2,325 flops on
``clk`` and 148 on ``pclk``, all 16,417 scan flops) in the repaired netlist and shifted 128 bits through each.

Run E5: a weak buffer on a late net in run 15
---------------------------------------------

The setup case looks at every buffer of BUFx6f strength or more, of any Vt, that drives at least 24 loads.
Clock buffers and the port buffers, which are dont_touch, are left out, which leaves 483 in run 15. Where the
worst SS setup path through a buffer has at most 100 ps of slack, the case swaps it to a BUFx2 in RVT in the
timer, on the routed parasitics, reads that path's slack and swaps it back. A buffer qualifies when the slack
falls to -10 ps or less and no slew or capacitance limit breaks. 29 did, and the case took the one with the
lowest slack:

::

   before chosen rebuffer3592 (BUFx6f_ASAP7_75t_R) driving 43 loads on net3592, of 29 candidates among 483 strong buffers
   before SS setup slack through it 57.2 ps, estimated -54.7 ps as BUFx2_ASAP7_75t_R
   after SS setup: worst -59.6 ps, tns -1257.7 ps, 51 ends

``rebuffer3592`` carries tag bank 6's ``compare_hit_entry[1]`` to the logic that forms ``write_word``. Swapped
and with its two nets routed again, with no router violation, it made SS setup fail at 51 ``write_word``
ends, worst -59.6 ps. The stage resized it to a BUFx3 in RVT and its driver ``rebuffer757``, a BUFx3, from
LVT to SLVT. It routed 3 nets again with no router violation, in 22 s on 3 threads, and a second run on
another copy wrote the same database byte for byte. The repair stops once the slack is above zero, so SS
setup ends at +9.8 ps, not at run 15's +43.5 ps. Against run 15's final DEF, the two resized cells and one
new filler, in the room that the smaller buffer left, are the only changed cells. ``net3592`` and
``net757`` have new wires, and the third net that the stage routed came back as it was.

============================================ ============== ============== ==============
figure                                       run 15         damaged        after the ECO
============================================ ============== ============== ==============
SS setup through the buffer, ECO session     +57.2 ps       -59.6 ps       +9.8 ps
worst setup SS, ECO session                  +43.5 ps       -59.6 ps       +9.8 ps
setup violations, ECO session                0              51             0
worst setup SS func, final report            +43.53 ps      -59.58 ps      +9.82 ps
TNS setup SS func, final report              0              -1,257.68 ps   0
worst setup SS shift, final report           +102.16 ps     +102.16 ps     +102.16 ps
worst hold SS, final report                  +29.84 ps      +29.84 ps      +29.84 ps
worst hold FF, final report (func, shift)    +8.64 ps       +8.64 ps       +8.64 ps
cells added / resized / removed              n/a            0 / 1 / 0      0 / 2 / 0
nets routed again                            n/a            2              3
router violations after the route            0              0              0
antenna violations                           0              n/a            0
``drt::check_drc`` on the final database     0              n/a            0
scan chains, ``make check-scan``             not run        n/a            pass
ports against neighbours, SS and FF          not run        n/a            pass
============================================ ============== ============== ==============

The scan check found the same chains as in E4 and passed, and the port check passed at SS and FF.

A first version of the case had no rule on the limits and took ``rebuffer3638``, a BUFx10 in RVT with 59
loads in tag bank 4's write path. As a BUFx2 it missed setup at 122 ends (worst -90.1 ps, TNS -5,267.7 ps)
and broke the slew limit at 60 pins (up to 360.8 ps against 320 ps). The stage then ran ``repair_design`` for the
first time. It resized the buffer to a BUFx5 in SLVT, which cleared setup as well, so ``repair_timing``
found no setup violation and the setup repair was never tried. That layout was not finished or checked
further. The case now leaves out a swap that breaks a limit, so that its damage is a setup violation alone.

Repeating the cases
-------------------

Each case runs on its own copy, and the target refuses ``build/flow``::

   mkdir -p build/flow_eco_hold && cp -a build/flow/. build/flow_eco_hold/
   make eco-case ECO_CASE=eco_hold_buffer FLOW_WORK=$PWD/build/flow_eco_hold CPUS=4-7 THREADS=4
   make finish final-report FLOW_WORK=$PWD/build/flow_eco_hold CPUS=4-7 THREADS=4

``ECO_CASE=eco_setup_buffer`` gives the setup case. Neither case names a cell, so both run on any routed
layout of the design. The hold case takes the hold buffer on an SRAM write data or address pin whose removal
leaves the largest estimated FF hold violation. The setup case takes the strong buffer with many loads whose
swap to a BUFx2 in RVT costs the most SS setup without breaking a limit. Each prints its choice and figures
in lines that begin with ``before``, which the target shows with the figures after the damage. A case stops
with an error when no cell qualifies, or when the damaged and routed layout still meets hold at the pin or
setup at SS. Each of these four errors was seen once on a copy of run 15, with a case's threshold moved out
of reach or its choice turned round, and none of those runs wrote the database. The cases are not part of
``make signoff``.

``make check-scan`` and ``make check-ports`` run on a copy with ``OWNCHECK_RESULTS`` set to its results
folder and ``OWNCHECK_DIR`` to a folder of its own.

The target first asks the flow for ``5_3_fillcell.odb``. The flow compares the dates of its scripts with
those of the copied databases, so in a checkout with newer scripts it redoes the layout from the floorplan
before the case runs. For E4 and E5 this took about 1.5 minutes on 3 threads, and every stage's database
came out byte for byte as in run 15. The synthesis stamp holds the path of each RTL file, so ``make finish``
in another checkout than the build's would synthesize again. We wrote that stamp again on both copies,
after checking that the RTL, the synthesis script and the constraints were those of run 15.

Not checked
-----------

- ``signoff run`` was not run on E2 to E5. Their figures come from our final report with its clock
  checks, the router's own check, and the scan and port checks, which passed on all four. The floorplan and
  four-state checks were not run on them. The scan and port checks were not run on run 15 itself.
- ``repair_design`` in the stage ran only with the first version of the setup case in E5, whose layout was
  not finished or checked. No case breaks a capacitance or fanout limit, and no case fails setup and hold at
  once.
- The stage judges port paths against a reference register chosen for both corners (see E1). An end that
  misses in sign-off's one-corner sessions by less than that gap would not be found, and ends that meet
  there can get hold buffers here, as ten did in E2.
- The stage times the functional constraints with ``scan_en`` free, not the shift mode, where ``test_mode``
  takes the reset synchronizers out of the reset path.
- A repair round takes out and puts back all fillers, 108,026 in run 14 and 107,741 in run 15. In E2, E4
  and E5 they came back the same away from the new cells, which is not guaranteed in general.
- The cases choose their cell from the parasitics of the layout before the damage. The routed result came
  out 8.0 ps above the estimate in E4 and 4.9 ps below it in E5, and each case checks the routed result
  itself.
- The closing page of the sign-off command's help (asap7, at 20,000 cells and more) reports a router stop
  (DRT-1231) on nets that an ECO had not touched, cured by destroying those nets' wires too. The stage has
  no such step, and no case met it.
- The flow's summary of run times finds no time in the ECO's log or a case's log and says so at every
  ``make finish``.
