DCU release 1.8.3
=================

Release 1.8.3 changes documents alone. Release 1.8.2's documents said that no two-state bench run can
show a tag bank's compare valid without its reset. Our bench runs pass it because they start every
register at zero, but from random starting values (``+verilator+rand+reset+2``) release 1.1's bench fails
on it in 19 of 192 runs, at 3 of 16 seeds, through the victim way after the power-up reset, and passes
every run without the fault (run record Compare valid without reset, section Bench runs from random
starting values). The README, the plan, the mutant record, a comment in the Makefile and one in release 1.1's
sign-off configuration, and release 1.8.2's notes below now say so. Every figure is that of release
1.8.2, from the sign-off run of 3f9ba94, and no sign-off was run again. ``.ci/run`` passed 10 of 10
steps in a fresh clone of 56e12b2 with an empty HOME, in 20.5 min on CPUs 0 to 2 of an otherwise idle
machine.

Known weaknesses of release 1.8.3
---------------------------------

- Neither the sign-off nor CI runs the bench from random starting values, so a draw of the compare valid's
  lost reset by the sign-off's mutant check would survive. The weaknesses of release 1.8.2 stand.

DCU release 1.8.2
=================

Release 1.8.2 changes no RTL, layout or view. A tag bank's compare-stage lookup valid without its reset
passes every bench run of the sign-off and CI. Those runs start every register at zero and read the tag
SRAM's unknown output as zero, so the fault's lasting effect, a step of the round-robin pointer, never
happens there. From random starting values the bench fails on it at some seeds. Our four-state reset
check now catches it, and CI runs that check (run record Compare valid without reset). All five configurations were signed off again in one run of ``make signoff`` at
commit 3f9ba94.

Changes in release 1.8.2
------------------------

- The four-state reset check (``make check-reset-x``) fails when the heads are not ready within 512 cycles
  of a core reset's end (interface, section Resets), and its mid-traffic core reset falls while lookups are
  in their tag compare cycle.
- ``make check-reset-x-rtl`` runs its RTL half alone. CI's new step ``reset-x`` runs it on the RTL of
  release 1.1, release 1.2, metal revision 0x01 and the tall part, then ``make reset-x-fault``.
- New bad input ``tests/cases/compare_lookup_without_reset.patch``, a fault of release 1.1's sign-off and of
  ``make reset-x-fault``.

Figures of release 1.8.2
------------------------

From ``make signoff SIGNOFF_FLAGS=--record`` at commit 3f9ba94 (run record Compare valid without reset,
section What was run). Every layout was built again from its sources in that session, and every sign-off
figure equals release 1.8.1's: the record left ``runs/signoff.csv`` unchanged.

Known weaknesses of release 1.8.2
---------------------------------

- The bench runs of the sign-off and CI start every register at zero, so they pass the lost reset of the
  tag banks' compare valid, and a draw of that mutant by the sign-off's mutant check would survive. The
  four-state check stands for them.
- Our comparison of the tall part's FF model with flat timing still misses three ``rst_n`` arcs to
  ``media1_req_valid`` at 46.08 fF by at most 0.13 ps (``signoff/pending``), as in release 1.8.1.
- The weaknesses of release 1.8.1 stand, but the one on three sign-off runs.

DCU release 1.8.1
=================

Release 1.8.1 changes no RTL, layout or view. It signs off release 1.2 (E22) and the tall part (T8) on the
layouts that the release run of release 1.8 rebuilt, each in one run of the sign-off command at commit
688de4b (``SIGNOFF PASS dcu_eco: 31 passed``, ``SIGNOFF PASS dcu_tall: 30 passed``), and names the cause of
the tall part's one open own check, the FF model's gap at ``media1_req_valid`` (run record Release 1.8.1).
Release 1.1 (run 18), the grade (G7) and revision 0x01 (M5) stand on the release run of 8ae3c62.

Changes in release 1.8.1
------------------------

- A report of output ports' drivers against the port load (``make port-load-report``, ``make
  tall-port-load-report``): the reduced port net and the effective capacitance and delay that the timer
  gives the driver at loads from 4 to 92.16 fF at FF.
- The pending row of the tall part's FF model gives the cause: a step in the flat timer where the port net's
  near capacitance falls under a thousandth of its far capacitance.

Figures of release 1.8.1
------------------------

From the sign-offs of commit 688de4b on the release run's build (run record Release 1.8.1). Setup is in
``func`` at SS, hold the worse of both modes.

=============================== ============== ==============
item                            E22            T8
=============================== ============== ==============
setup (``func``, SS)            +70.8 ps       +29.5 ps
hold at SS / FF                 +18.9/+6.9     +28.1/+6.8
skew (sign-off)                 27.3 ps        37.1 ps
static IR drop                  0.98%          0.99%
cells after synthesis           55,077         55,529
placed cells                    62,841         65,632
sign-off verdict                PASS (31)      PASS (30)
=============================== ============== ==============

Known weaknesses of release 1.8.1
---------------------------------

- Our comparison of the tall part's FF model with flat timing misses three ``rst_n`` arcs to
  ``media1_req_valid`` at 46.08 fF by at most 0.13 ps (``signoff/pending``). The flat timer gives that port's
  buffer the whole load from about 41 fF on, and the model's writer an effective load; at 4 fF the FF model
  is within 0.3 ps of flat timing on every arc to that port.
- The five layouts are signed off in three runs of the sign-off command on one build, not in one release
  run of one commit.
- The weaknesses of release 1.8 stand, but those on release 1.2's and the tall part's sign-offs.

DCU release 1.8
===============

Release 1.8 changes no RTL. It takes the locked copy of release 1.1's bench, which now expects the
interface's outcome of a CMD write that a core reset meets after its decode, aims release 1.1's ``clk`` tree at
320 ps (layout run 18, with release 1.2's ECO on it as E22), and repairs the tall part's routed layout against
neighbours clocked at 350 ps (T8). The grade (G7) and revision 0x01 (M5) are built again unchanged. The release
run of commit 8ae3c62 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the locked limits, with an
empty build folder) gave SIGNOFF PASS for ``dcu``, ``dcu_1ghz`` and ``dcu_1ghz_meco``, and for ``dcu_eco`` failed only the frozen check, on a list of changed cells that still named run 17's cells. The list was written again from E22's record, and the frozen check passes at b7c06a7 on the same build. The tall part's sign-off had not ended when this release landed, so the tall part is not signed off (run record Release 1.8).

Changes in release 1.8
----------------------

- Bench of release 1.1: the locked copy, in which runs ``apb`` and ``core_reset`` expect ``cmd_busy`` 1 after
  the late CMD write, then RESULT 0x0002_0000 and ``cmd_done``. Release 1.2's bench patch is made again
  against it, and the patched bench is unchanged.
- Release 1.1's flow: ``clk``'s tree aim is 320 ps (was 330 ps). Run 18's estimate after the tree reads the
  latest ``clk`` pin at 339.7 ps, where run 17's read 357.1 ps, so our clock window check passes.
- Release 1.2's ECO: a frozen cell that repair resized in place and that reaches into a restored frozen
  neighbour returns to its old size, and the ECO record lists it. The frozen check's list of changed cells is
  written again from E22's record.
- Post-route ECO of the tall part: a second clock for the neighbours at 350 ps (``DCU_NEIGHBOUR_LATENCY``) adds
  input setup at SS and output hold at FF to the repair. The ECO stage is made again when that setting changes.
- Own checks: each check of the list runs even when an earlier one fails.
- Views: new Liberty models, constraints, netlists and SPEF of run 18, E22 and T8.

Figures of release 1.8
----------------------

From the release run of commit 8ae3c62 (run record Release 1.8). Setup is in ``func`` at SS, hold the worse of
both modes.

=============================== ============== ============== ============== ============== ==============
item                            run 18         E22            G7             M5             T8
=============================== ============== ============== ============== ============== ==============
setup (``func``, SS)            +70.8 ps       +70.8 ps       +36.9 ps       +36.9 ps       +5.3 ps *
hold at SS / FF                 +11.3/+3.4     +18.9/+6.9     +26.4/+8.4     +26.4/+8.5     +32.1/+9.0 *
skew (sign-off)                 27.3 ps        27.3 ps        20.9 ps        20.9 ps        not read
static IR drop                  0.98%          0.98%          1.03%          1.03%          not read
cells after synthesis           54,388         55,077         55,082         55,566         55,529
placed cells                    62,281         62,841         64,131         64,131         65,632
sign-off verdict                PASS           FAIL (frozen)  PASS           PASS           not ended
=============================== ============== ============== ============== ============== ==============

E22's frozen check passes at b7c06a7 on the same build. T8's figures marked * are the flow's final report, since its sign-off had not ended.

Known weaknesses of release 1.8
-------------------------------

- The tall part is not signed off: its sign-off had not ended when the release landed, and the flow's final
  report reads T8's setup in ``func`` at SS at +5.3 ps (T7: +11.1 ps).
- The tall part's FF model reads ``media1_req_valid`` about 2 ps below flat timing at 46.08 fF, which our
  comparison's tolerance misses on three ``rst_n`` arcs by at most 0.13 ps (``signoff/pending``). Flat timing
  drives that port net's load as a lumped capacitance and a nearly equal net's as an effective one.
- Release 1.2's ECO frozen list is written by hand-run ``make eco-except`` after a change of the base layout,
  and only sign-off's frozen check finds a stale list.
- Run 18's worst hold slack in sign-off is +3.4 ps at FF (``scan_in[7]`` to a scan input in ``apb_regs``).
- An access whose completing edge is the edge at which a falling ``presetn`` resets the APB side can
  complete at the master and is lost (design review, Release 1.7, D6), and is not tested.
- The weaknesses of release 1.7 stand, but those on release 1.1's bench and clock window and on the tall
  part's port check.

DCU release 1.7
===============

Release 1.7 makes what the master sees and what the unit does agree when a core reset falls in the access
phase of a CMD write or a RESULT read, in every configuration. Up to release 1.6.1 the request flop and the
master's registers each sampled the falling level at the completing edge, so a CMD write could end without
``apb_slverr`` at the master while the unit dropped it, and a RESULT read could end without ``apb_slverr``
and with its data zeroed. Every layout was built again from the mended sources: release 1.1's as layout run
17, release 1.2's ECO on it as E19, the grade as G6 and, with its spares, G7, revision 0x01 on G7 as M5, and
the tall part as T7. The release run of commit 7714b01 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone beside the locked limits, with an empty build folder, 3 h 1 min, peak 35.3 GB) gave SIGNOFF PASS for
``dcu_eco`` and ``dcu_1ghz``. Revision 0x01 (M4) and the tall part (T6) failed one check each there; both
were mended and signed off in the working tree as M5 and T7 (run record Core reset in the access phase of a
CMD or RESULT access). Release 1.1 is not signed off (section Known weaknesses).

Changes in release 1.7
----------------------

- RTL (``dcu_apb_regs``, so every configuration): ``core_refused`` alone decides a CMD or RESULT access, at its
  decode. A CMD write that it did not refuse is taken, and a core reset that falls after the decode ends the
  command aborted with ``cmd_done`` like a running one. ``apb_rdata`` comes from registers. ``apb_slverr``
  still rises at once with the fall.
- Interface: the outcome of an access that ``rst_n`` meets after its decode, with or without ``apb_slverr``
  at the master (section Core reset alone); a CMD write that ends with ``apb_slverr`` can have started its
  command, so firmware clears ``cmd_done`` before it writes CMD again; an access completing at the edge at
  which the fall of ``presetn`` resets the APB side can complete at the master and is lost (section APB reset
  alone).
- Benches of release 1.2, the grade, revision 0x01 and the tall part: the bus model samples ``apb_slverr`` and
  ``apb_rdata`` at leads of its own, and run ``apb`` drops ``rst_n`` between the master's sample and the edge
  of a grant and of a RESULT read. Both runs that hold late CMD writes expect the new outcome. They fail on the
  RTL before the change.
- Release 1.1's locked bench expects the old outcome, so its runs ``apb`` and ``core_reset`` stand in
  ``signoff/pending`` with the netlist simulations, coverage and mutants that need them (run record Core reset
  in the access phase of a CMD or RESULT access).
- Crossings and the reset cone check: the request flop no longer reads ``core_alive`` and leaves the list of
  single deciding flops. The check fails on release 1.6.1's netlist on ``apb_regs.request``.
- Tall part flow: the clock gates stand at the centre of their registers before the tree, and the core reset
  synchronizer next to the ``rst_n`` pin (design plan, section Tall part), since T4 missed the clock window at
  356.1 ps and T5 missed a shift-mode reset path by 44.6 ps; the port's input buffer is held there, since
  repair removed it in T6.
- Revision 0x01's metal change names G7's nets, found again by their function; it uses the same 19 spares
  and cuts the scan chain at ``rdata_reg[6]``, whose scan input net lies on M1 to M3 on G7.
- Views: new Liberty models and written constraints for all five; LEF abstracts and feed points unchanged.

Figures of release 1.7
----------------------

From the release run of commit 7714b01 for run 17, E19 and G7, and from the sign-offs of M5 and T7 in the
working tree at c7df78e and 9467b7c (run record Core reset in the access phase of a CMD or RESULT access).
Setup is in ``func`` at SS, hold the worse of both modes.

=============================== ============== ============== ============== ============== ==============
item                            run 17         E19            G7             M5             T7
=============================== ============== ============== ============== ============== ==============
setup (``func``, SS)            +80.3 ps       +67.4 ps       +36.9 ps       +36.9 ps       +20.1 ps
hold at SS / FF                 +27.5/+6.2     +27.5/+6.3     +26.4/+8.4     +26.4/+8.5     +28.2/+6.8
skew (sign-off)                 25.9 ps        25.9 ps        20.9 ps        20.9 ps        37.1 ps
static IR drop                  0.98%          0.98%          1.03%          1.03%          0.99%
cells after synthesis           54,388         55,077         55,082         55,566         55,529
placed cells                    62,317         62,880         64,131         64,131         65,624
sign-off verdict                FAIL           PASS           PASS           PASS           PASS
=============================== ============== ============== ============== ============== ==============


Known weaknesses of release 1.7
-------------------------------

- The tall part is not signed off: our check of its ports against neighbours clocked at 350 ps fails at three
  ports on T7 (worst -6.0 ps of setup at SS on ``media3_req_ready``), since the clock gates' new places moved
  the east band's port registers' clock, and its FF port timing model misses three arcs of ``rst_n`` to
  ``media1_req_valid`` by at most 0.13 ps.
- Release 1.1 is not signed off: its locked bench's late CMD write expects the outcome that this release
  removes, and two of its runs stand open, and our clock window check on the estimate after the tree fails
  at 357.1 ps (routed 346.3 ps).
- An access whose completing edge is the edge at which a falling ``presetn`` resets the APB side can
  complete at the master and is lost (design review, Release 1.7, D6). It was so before this release and
  is not tested.
- The fifth-edge ``cmd_done`` for a fall just before the first edge, and a fall inside the decode edge's setup
  window, are derived and not simulated, since the simulations run without delays.
- The latest ``clk`` sinks of run 17 and E19 lie 3.7 and 3.5 ps inside 350 ps, and release 1.1's clock window
  check on the estimate after the tree fails at 357.1 ps (above).
- The weaknesses of release 1.6.1 stand, but the one on the setup window of a CMD write's completing edge.

DCU release 1.6.1
=================

Release 1.6.1 builds metal revision 0x01 again, as layout M3 on G5, so that it signs off with the other four
configurations. In release 1.6 sign-off's extraction found two of M2's tapped nets, ``_056220_`` and
``clknet_leaf_4_pclk``, in two parts. On both the router had laid the first piece of new wire along the kept
wiring of the net and placed its via in the middle of the kept wire, and the extraction left the loop open.
The splice of routed nets now trims each new piece to the part that the kept wiring does not hold, so the
metal is unchanged and every tapped net is extracted whole. No RTL, constraint or other layout changed.
The release run of commit e07b902 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the
locked limits, with an empty build folder, 2 h 58 min, peak 35.8 GB) gave SIGNOFF PASS for all five
configurations, with every own check passing on all five layouts (run record Tapped nets of metal revision
0x01).

Changes in release 1.6.1
------------------------

- Layout: ``scripts/splice_nets.py`` trims a tapped net's new wire to the part outside its kept wiring (4
  pieces in M3). G3's DEF is made again byte-identical; M3's views equal M2's.
- Sign-off: the row of revision 0x01's ``parasitics`` check is removed from ``signoff/pending``, and the
  bench's empty list of open items is removed, since sign-off reads a single list.

Known weaknesses of release 1.6.1
---------------------------------

- The trim handles straight two-point pieces of new wire, which is all that the router wrote in M2 and M3;
  a loop made by other shapes would show again only in sign-off's extraction.
- The weaknesses of release 1.6 stand but the one on revision 0x01's parasitics.

DCU release 1.6
===============

Release 1.6 mends the APB side's command handshake against a core reset during a firmware command, in every
configuration. A core reset that fell in the setup window of the handshake's flops could split them, so the
core could run the command again after initialisation and the handshake could hang until ``presetn``, or the
aborted command's ``cmd_done`` could be lost. Every layout was built again from the mended sources: release
1.1's as layout run 16, release 1.2's ECO on it as E18, the 1 GHz grade as G4 and, with its spare cells, G5,
metal revision 0x01 on G5 as M2, and the tall part as T3. The release run of commit d6a478b (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the locked limits, with an empty build folder, 3 h 9 min, peak 39.1 GB) gave SIGNOFF PASS for ``dcu``, ``dcu_eco``, ``dcu_1ghz`` and ``dcu_tall``, with every own check passing on all five layouts, and SIGNOFF FAIL for ``dcu_1ghz_meco`` on its ``parasitics`` check alone, which stands in ``signoff/pending``.

Changes in release 1.6
----------------------

- RTL (``dcu_apb_regs``, so every configuration): the handshake's state is ``request`` and ``returning``, and
  taking a CMD write changes ``request`` alone. A running command ends, aborted, on a two-flop synchronized
  copy of ``core_alive``. One flop, ``core_refused``, marks a core access refused at its decode, and the
  command fields are copied only at a write that was not refused. Only single flops and output gates read the
  level that falls at once with ``rst_n`` (design plan, section Resets).
- Interface: the outcome of a core reset at every phase of ``pclk`` (section Core reset alone), the window in
  which the master's sample of a CMD write's ``apb_slverr`` and the unit's can differ, and a minimum low time
  of 200 ps on each reset port (section Resets).
- Crossings: the one entry that passed every path from ``rst_n`` and ``presetn`` on its reason is replaced,
  in all five configurations, by entries for the ``core_alive`` synchronizer, the reset of the ``core_ready``
  synchronizer, the single deciding flops, and the registers that the synchronized resets reset.
- Own checks: ``make check-reset-cone`` walks the data input of every register back to the reset
  synchronizers and fails on any register that takes a synchronized reset as data, but the named single
  flops. It fails on release 1.5's netlist (80 registers read ``core_alive`` as data) and on its bad input
  (sign-off fault ``alive_data_read``).
- Bench: run ``apb_reset`` of revision 0x01's and the tall part's benches writes a release at the first and
  second edges after an APB reset during a long grant, and checks that it is refused and sets no
  ``zero_done`` (design review, Release 1.6, C1).
- Layout: release 1.1's flow aims ``pclk``'s tree at 305 ps (``DCU_PCLK_LATENCY``), since the repair after the
  tree moved it 30 ps above its aim of 330 ps on the first run 16. The ECO follows repair buffers and inverters
  to a register's scan successor. Revision 0x01's metal change names G5's nets, found again by their function,
  and uses 19 spares.
- Views: new Liberty models and written constraints for all five; LEF abstracts and feed points unchanged.

Figures of release 1.6
----------------------

From the release run of commit d6a478b (run record Core reset during a firmware command, section Release
run). Setup is in ``func`` at SS, hold the worse of both modes, and the sign-off verdict is the run's.

=============================== =========== =========== =========== =============== ===========
item                            run 16      E18         G5          M2              T3
=============================== =========== =========== =========== =============== ===========
setup (``func``, SS)            +62.7 ps    +33.5 ps    +42.3 ps    +42.3 ps        +41.6 ps
hold at SS / FF                 +27.6/+5.4  +28.1/+5.1  +32.7/+6.0  +32.7/+6.1      +26.6/+6.2
skew (sign-off)                 24.6 ps     25.0 ps     27.6 ps     27.6 ps         38.6 ps
static IR drop                  0.98%       0.98%       1.03%       1.03%           1.00%
cells after synthesis           54,433      55,122      55,155      55,063          55,108
ECO or metal change             none        969 added,  550 spares  0 added, 19     none
                                            448 removed added       spares used
mutants, default draw           28 / 19     29 / 19     29 / 19     29 / 19         29 / 19
sign-off                        PASS        PASS        PASS        FAIL            PASS
                                                                    (parasitics)
=============================== =========== =========== =========== =============== ===========

Known weaknesses of release 1.6
-------------------------------

- When ``rst_n`` falls within the setup and hold window of the ``pclk`` edge that completes a CMD write, the
  master's sample of ``apb_slverr`` and the unit's decision can differ. The interface states both outcomes,
  and firmware reads ``STATUS.cmd_busy`` before it waits for ``cmd_done``.
- The minimum low time of 200 ps on the reset ports is derived from the synchronizer cell's clear-to-output
  delay and is not tested: the bench and the four-state reset check run without delays.
- The reset cone check follows one level of logic: a register that reads another register which took a reset
  at a different edge is not judged.
- The ECO keeps frozen cells at their size where the repair moved them, and on the first run 16 that left a
  frozen inverter driving 18 loads, 25 pins 7 ps over the slew limit. The ECO on the run 16 of this release
  passes the limit, but the script does not buffer such a net by itself.
- Revision 0x01 is not signed off: sign-off's extraction finds two tapped nets partial (``signoff/pending``).
- On release 1.1's layout the repair after the tree moves ``pclk``'s estimate about 30 ps above the delay
  stages' aim and 18 ps above the extracted figure; the aim of 305 ps answers it for this layout alone.
- The weaknesses of releases 1.2 to 1.5 stand, with the figures of their runs.

DCU release 1.5
===============

Release 1.5 adds a derivative of the 1 GHz grade for the slot that the expander's next controller gives the
DCU between its column of head controllers and its media scheduler: the tall part, configuration
``dcu_tall``, 160.70 um wide and 321.40 um tall. It has metal revision 0x01's function, ``zero_done``
included, with the part named in ``ID[15:8]``, and it is laid out afresh from synthesis with ``clk`` at
1000 ps, with 704 spare cells designed in from the start. Releases 1.1 and 1.2, layout run G3 and revision
0x01 do not change: rebuilt with the shared scripts as changed for the tall part, their final DEFs and
netlists are byte-identical to those of release 1.4's release run, and their figures stay as recorded. The
figures below come from the release run of commit 296309f: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the locked limits, with an empty build folder, which rebuilt the five configurations in 2 h 14 min with a memory peak of 38.9 GB and gave SIGNOFF PASS for ``dcu``, ``dcu_eco``, ``dcu_1ghz``, ``dcu_1ghz_meco`` and ``dcu_tall``, with ``lock`` passing in each and every own check passing on the five layouts (run record Tall part, section Release run).

Changes in release 1.5
----------------------

- Interface: ``ID`` is 0x0DC0_ppRR, with the part in bits 15 to 8 (0x01 for the square part, 0x02 for the
  tall part) and the metal revision in bits 7 to 0 (section Registers). The tall part reads 0x0DC0_0200.
- RTL (``tall/rtl.patch`` over revision 0x01's): the ID's part byte, and the revision from eight RVT tie
  cells (``apb_regs.revision.g_bit[0..7].tie``), which a later metal change can move to a spare.
- Bench (``tall/tb.patch`` over revision 0x01's): expects 0x0DC0_0200, keeps every check, and shortens the
  waits of the ``apb`` run's tests of ``zero_done`` and the revision where the interface bounds them
  (128,038 cycles against 134,618). It fails on revision 0x01's RTL (sign-off fault ``tall_meco_rtl``).
- Floorplan (``flow/config_tall.mk``, ``flow/tall/``): three tiers of four SRAM columns, tag banks north and
  south, map pairs at mid-height; heads on the west edge, media and zero fill on the east edge, APB, scan and
  ``pclk`` on the south edge; ``clk`` and ``rst_n`` enter at mid-height on the west edge, where the clock
  trunk and the core reset synchronizer start (design review, section Release 1.5, T1).
- Clock: a trunk from the west pin to a branch buffer in the western middle channel, one branch a tier,
  the gated trees built first and kept LVT, and the tag banks' registers and gates on their tier's branch by
  rule, so the tag write-back pair shares its branch by a rule of the layout and not by chance.
- Spares: 32 clusters of the grade's 22-cell mix on a 42 um grid, placed fixed after the scan stitch and
  before the tree. Their tie nets and the revision nets are routed first on M2 and M3 alone and held during
  the main route, and every spare output keeps a free V1 access point (design review, T3). A new own check
  of the spare nets, seen to fail on a net lifted to M4 and on covered pins, passes.
- Shared scripts: the flow's scan step skips tied spare flops when ``DCU_SCAN_SKIP_SPARES`` is set, which
  only the tall part sets, and the clock latency step reads locations and skips clockless pins. CI's place
  check skips spare flops whose clock is tied by the floorplan check's rule.
- CI: the tall part's layout steps (flow through global placement at 1000 ps, place check, equivalence of
  the placed netlist, ``signoff run --early``, floorplan and scan check) take the place of the grade's,
  which stay as ``make ci-grade-*`` targets, and the tall part's bench at 1000 ps is a step of its own.
  Revision 0x01's bench step stays, since the tall part's bench does not run revision 0x01's RTL.

Figures of the tall part
------------------------

=================================== ================================ ==================================
item                                specification                    tall part, layout run T2
=================================== ================================ ==================================
die                                 51,640 to 51,660 um² (its own)   160.70 x 321.40 um, 51,648.98 um²
setup, ``func`` at SS, 1000 ps      no negative slack, 35 ps margin  +36.8 ps
setup, ``shift`` at SS              no negative slack                +168.3 ps
hold at SS                          no negative slack, 10 ps margin  +28.0 ps
hold at FF                          no negative slack, 10 ps margin  +5.4 ps
``clk`` insertion delay, routed     270 to 350 ps (our window)       296.8 to 348.5 ps nominal
``pclk`` insertion delay, routed    270 to 350 ps (our window)       300.5 to 314.9 ps nominal
clock skew, sign-off                within 80 ps                     30.8 ps (41.2 ps ``clk``, ours)
static IR drop                      within 3% a rail                 1.00%
power, workload at SS                                                126.3 mW
cells                               about 50,000, at most 100,000    55,118 synthesized, 66,139 placed
spares                              every site within 42 um          704 in 32 clusters, worst 38.34 um
SLVT share                          at most 25%                      1.9%
lookup latency, every bank          at most 7 cycles                 7
longest one-page command            at most 418 cycles               390 cycles
ports against 350 ps neighbours     met at SS and FF                 worst setup 32.4 ps, hold 14.8 ps
coverage, lines and branches        at least 90%                     99.1%, 98.3%
mutants, default draw               26 of 30, 14 of 20 in control    29 of 30, 19 of 20
bench, twelve runs together         at most 40 s (our aim 34 s)      37.2 s
=================================== ================================ ==================================

Releases 1.1 and 1.2, G3 and revision 0x01 signed off in the same run with their recorded figures, which
the run's record left unchanged.

Known weaknesses of release 1.5
-------------------------------

- The latest ``clk`` sink of the tall part is 1.5 ps inside the window's 350 ps (348.5 ps nominal, routed,
  by our clock report), less than the square grade's 6 ps.
- Twelve FF hold ends of the tall part are under 10 ps by our report (worst +6.8 ps, +5.4 ps in sign-off):
  eleven port inputs of heads 2 and 3, whose hold rests on the minimum input delay of 0 ps, and one scan
  link. None is negative, and they were not repaired after routing.
- The tall part's bench takes 37.2 s for its twelve runs together in the release run (34.9 to 36.0 s in
  the working tree) against our aim of 34 s, which was not reached without dropping checks; sign-off's
  limit is 40 s.
- The joins and decides are planned at mid-height in the east band, but no rule of the layout holds them
  there; placement put them in the north band, where they meet timing with +229.9 ps and +199.3 ps routed
  (design review, T2).
- The router's last count on the tall part shows about 900 M2 violations against the temporary guards over
  the spare outputs, which are removed before the GDS; sign-off's DRC of the GDS finds none.
- Mutant draws at seeds 2 to 5 ran in the working tree and leave release 1.2's survivors, whose reasons
  stand; a release run draws the default only.
- CI took 20.5 min in our run of 737a9bb, beside the release run on shared cores, over its 20 minutes;
  alone it took 17.6 min in our run of ba91935, and CI's own run of b555513 17.5 min.
- The grade's and revision 0x01's weaknesses of release 1.4 stand with their figures, and revision 0x01's
  bench took 36.6 s in this release run against its 40 s.

Not checked in release 1.5
--------------------------

- No metal change was made on the tall part's spares: the spare nets' layers and access points are checked,
  but no revision 0x01 of the tall part was routed.
- The tall part's joins and decides were not placed at mid-height; their timing was read on T2 as placed by
  the flow.
- The notes of release 1.4 on what was not checked hold for the tall part's function, which is revision
  0x01's.


DCU release 1.4
===============

Release 1.4 makes the 1 GHz grade ready for changes in metal alone and proves it with one. Layout run G3 is
G2's routed layout with 550 spare cells in its filler sites and their ties routed on M2 and M3, and it is
now the grade's signed-off layout. Metal revision 0x01 (``dcu_1ghz_meco``) rewires 18 of G3's spares, on M1
to M3 only, to add the interrupt bit ``zero_done`` and to set the metal revision in ``ID[7:0]``. Firmware
today has to poll ``STATUS.zero_busy`` to learn that the pages of a release have become FREE; with
``zero_done`` it can wait for an interrupt. Releases 1.1 and 1.2, their layouts, views and sign-off do not
change, and neither does the base bench. The figures below come from the release run of commit 6c92560, in
which ``make signoff`` rebuilt the four configurations and the sign-off command passed all four (run record
Spare cells and metal revision 0x01, section Release run).

Changes in release 1.4
----------------------

- Interface: IRQ bit 2 ``zero_done`` and the metal revision in ``ID[7:0]``, with the outcome of a release
  behind a running scan, back-to-back releases, each reset and a W1C at the edge of a fall (section
  Registers). From revision 0x01 the command time holds where ``cmd_done`` raises ``apb_irq``.
- Layout run G3: 25 clusters of 22 cells on a 44.6 um grid, 0.88% of the placed logic cells, every site
  within 41 um of a cluster. Sign-off shows that G3 is G2 with spares: the same ports, pins, pin order and
  outline, no G2 cell moved, removed or resized, the clock tree unchanged, and V3 and above held. Every figure
  of G2 holds, and the LEF is release 1.2's.
- The own scan and floorplan checks skip a spare flop whose clock pin is tied, and still fail on any other
  flop off a chain. Two new faults of the grade's sign-off show a missing cluster and an unprefixed flop
  failing.
- Metal revision 0x01: an RTL patch over release 1.2's sources (two ``pclk`` flops and the read and interrupt
  terms), mapped by a scripted stage onto G3's spares, with the base layers' nets named by their functions
  and checked on G3's netlist first. Nets that lose a pin are routed again whole and nets that only gain pins
  are tapped, with every other net held, and the wiring is spliced in. Its flops join chain 7, which grows to
  150 flops. Sign-off keeps the base layers and holds V3 to M9, proves the layout equal to the resynthesized
  RTL, and has no cell added, removed, resized or moved.
- Bench: release 1.2's bench with the tests of ``zero_done`` and the revision at the end of the ``apb`` run,
  which fails on G3's RTL. CI runs it at 1000 ps.

Figures of G3 and revision 0x01
-------------------------------

=================================== ================================ ======================= =======================
item                                specification                    G3                      revision 0x01
=================================== ================================ ======================= =======================
setup, ``func`` at SS               no negative slack, 35 ps margin  +39.7 ps                +39.7 ps
setup, ``shift`` at SS              no negative slack                +192.7 ps               +192.7 ps
hold at SS                          no negative slack, 10 ps margin  +29.4 ps                +29.7 ps
hold at FF                          no negative slack, 10 ps margin  +5.5 ps                 +5.4 ps
clock skew, sign-off                within 80 ps                     30.1 ps                 30.1 ps
static IR drop                      within 3% a rail                 1.03%                   1.03%
cells placed                        none                             63,311                  63,311
spares used                         none                             0 of 550                18 of 550
cells added, removed, moved         none in a metal change           525, 0, 0 against G2    0, 0, 0 against G3
layers changed                      none above M3 (design plan)      M1 to M3, V1, V2        M1 to M3, V1, V2
lookup latency, every bank          at most 7 cycles                 7                       7
longest one-page command            at most 418 cycles               390 cycles              390 cycles
coverage, lines and branches        at least 90%                     99.1%, 98.3%            99.1%, 98.3%
mutants, default draw               26 of 30, 14 of 20 in control    29 of 30, 19 of 20      29 of 30, 19 of 20
=================================== ================================ ======================= =======================

Known weaknesses of release 1.4
-------------------------------

- The grade's weaknesses stand on G3 with the same figures: the tag write-back path meets timing (+39.7 ps)
  only on a shared clock branch, twelve FF hold ends are under 10 ps (worst +5.5 ps, +5.4 ps on revision
  0x01), and the latest ``clk`` sink is 6 ps inside the window (344.0 ps).
- The bench's runs take 36.8 s together on revision 0x01 in the release run (39.7 s in the working tree),
  just under the 40 s that sign-off asks for, and one run of the bench alone took 41 s.
- The release run's clone stood outside the folder of the locked limits, so its lock check was not
  applicable; the lock was compared on a clone of the same commit beside that folder, and passed.
- Random mutant draws did not reach the change's logic; its faults were made by hand (run record Mutants).
- The metal change's net names are those of G2's netlist, checked by function before each run; a G2 laid out
  again would need them found again.
- The flow's scan scripts do not skip spares, since they run before the spares exist; only our own checks
  and the metal change's script meet them.

Not checked in release 1.4
--------------------------

- ``zero_done`` after an initialisation that writes ZEROING: a full fill is 67,108,864 commands, and the
  bench checks only that none comes while the first pages fill.
- Back-to-back releases with the second CMD write after the first release's pages are FREE but before its
  scan ends, and a release across an APB reset (design review, section Release 1.4, V2 and V3).
- No test program was generated for revision 0x01's chain 7.

Release 1.3.1
-------------

Release 1.3.1 signs off the 1 GHz grade of release 1.2. The grade, ``dcu_1ghz``, has release 1.2's function
and RTL, laid out afresh with ``clk`` at 1000 ps in release 1.2's outline, pin places and pin order, so it
takes the same slot with the same LEF abstract. In release 1.3 its sign-off stayed open because the bench's
run ``scan_command`` placed its timed command writes 30 ``clk`` cycles ahead, which at 1000 ps is too short
for the write. Release 1.3.1 changes the bench only: the design, the layout and the views of releases 1.1,
1.2 and the grade are those of release 1.3. The figures below come from the release run of commit
f921f91, in which ``make signoff`` rebuilt the three configurations and the sign-off command passed
all three (run record 1 GHz grade, section Release runs).

Changes in release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The bench places a timed CMD write by the time that the write needs, 20 ns for its stretched low phase
  and access phase, one ``pclk`` period for the edge that it starts from and a margin of 3 ns, turned into
  cycles of the ``clk`` period that it measures. At 1111 ps that is the 30 cycles of before, and the runs of
  releases 1.1 and 1.2 give the same stimulus cycle for cycle and the same figures. At 1000 ps it is 33
  cycles, and the run passes (run record Timed command writes placed by time).
- The command bounds are derived again from the RTL's stages for 9 and 10 ``clk`` cycles a ``pclk`` cycle
  (interface, section Command bounds at each clock period). At 1000 ps a one-page grant may take 104 cycles
  during the zero engine's work, since a three-word grant can take 110, and a release 418 as at 1111 ps.
  The bench checks each command against the bound of the ratio that it runs at.
- The grade's mutant check at 1000 ps found a gap that the run at 1111 ps hid: a ``zero_busy`` that falls
  for one cycle of each scan step is never sampled when a ``pclk`` cycle is exactly ten ``clk`` cycles. The
  ``zeroing`` run now ends with STATUS read through a whole scan with the phase of ``pclk`` swept, which
  catches it at both periods.
- The grade's sign-off configuration has a fault with the old lead of 30 cycles, which must fail the run
  with ``placed too late``.
- The grade's rows are gone from the bench's pending list, and CI runs the bench at 1000 ps too.

Figures of the grade
~~~~~~~~~~~~~~~~~~~~

=================================== ================================ ======================= =======================
item                                specification                    release 1.2 (1111 ps)   grade (1000 ps, G2)
=================================== ================================ ======================= =======================
setup, ``func`` at SS               no negative slack, 35 ps margin  +53.6 ps                +39.7 ps
setup, ``shift`` at SS              no negative slack                +97.4 ps                +192.7 ps
hold at SS                          no negative slack, 10 ps margin  +29.0 ps                +29.2 ps
hold at FF                          no negative slack, 10 ps margin  +6.3 ps                 +5.5 ps
clock skew, sign-off                within 80 ps                     24.7 ps                 30.1 ps
static IR drop                      within 3% a rail                 0.98%                   1.03%
power, ``workload`` run             none                             119.2 mW at SS          125.4 mW at SS
SLVT share                          at most 25%                      0.6%                    3.3%
cells after synthesis               about 50,000                     55,100                  55,016
cells placed                        none                             63,075                  62,761
lookups a cycle                     four, without bank conflicts     4.000                   4.000
lookup latency, every bank          at most 7 cycles                 7                       7
longest one-page command            at most 418 cycles               387 cycles              390 cycles
DRC, LVS                            no error beyond a stock block's  0, passes               0, passes
coverage, lines and branches        at least 90%                     99.1%, 98.3%            99.1%, 98.3%
mutants, default draw               26 of 30, 14 of 20 in control    29 of 30, 19 of 20      29 of 30, 19 of 20
=================================== ================================ ======================= =======================

Known weaknesses of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The tag write-back cone takes 800 ps against the stage budget of about 730, and meets timing (+39.7 ps in
  sign-off) only because its launch and capture registers share a clock branch down to the second level
  below the root, which no rule of the layout holds.
- Twelve FF hold ends are under 10 ps, the worst at +5.5 ps in sign-off. Eleven are port inputs, whose hold
  rests on the minimum input delay of 0 ps, and one is a scan link.
- The margin of the latest ``clk`` sink to the window's 350 ps is 6 ps (344.0 ps), against 14.6 ps in run 15.
- The one-page release's bound of 418 cycles at 1000 ps has no cycle to spare in its derivation, for a
  three-word release during the engine's work. The bench measures 430 cycles for an eight-word release,
  against a bound of 460.
- The bench's clock at ``+period_ns=1.111`` runs at 1112 ps, since the simulator resolves its half period to
  whole picoseconds. The bench's base is locked, so this stays, and the command figures at 1111 ps are
  measured at 1112 ps. There ``pclk`` drifts by 8 ps a cycle against ``clk``, and a write's start edge came
  within 10 ps of a ``clk`` edge in the review's runs.
- At 1000 ps two of the run's writes placed for a given edge find a stretch of exactly 0.0 ns, which passes
  only because their phase of 0.5 ns and the edge times are exact in binary (design review, section Release
  1.3.1, case V3).
- The new ``zeroing`` test catches its mutant only while its wait of 16,000 cycles outlasts the scan that the
  mutant leaves running, by 2,281 cycles in the review's run (case V4).

Not checked for the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

- Mutants at seeds 2 to 5 ran in the working tree, not in the release run (run record Mutants at five
  draws). The model checks and the map buffer proof run on release 1.2's sources, which the grade shares.
- Flat timing at a parent, and paths at TT.

Release 1.3
-----------

Release 1.3 added the 1 GHz grade of release 1.2, laid out afresh from synthesis at 1000 ps. Its release
run, of commit bf2ec29, signed off releases 1.1 and 1.2 and met every timing, layout and drop target of the
grade, but left the grade open on the bench's run ``scan_command`` and the checks that need it, which
release 1.3.1 closes.

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

- Layout run G2 takes release 1.2's patched sources through synthesis, placement, the clock tree and
  routing at 1000 ps with run 15's floorplan, macro, pin, grid, clock and repair scripts. Its settings stand
  in ``flow/config_1ghz.mk``, which differs from run 15's in one value: hold is repaired to 10 ps in place
  of 5. Its build folder is ``build/1ghz``.
- Synthesis and repair at 1000 ps close the 111 ps with no RTL change: the tag bank's write-back cone went
  from 23 levels and 917 ps of cells to 21 levels and 790 ps, the map merge from 906 to 720 ps, and the
  media ready path from 419 to 341 ps, with SLVT at 3.3% of the cells (design plan, section 1 GHz grade).
- The constraints take the core period from ``DCU_CLK_PERIOD``, which also bounds the resets and the clock
  crossings. Release 1.1's layout and views rebuild unchanged without it.
- The grade has its own sign-off configuration, ``signoff/dcu_1ghz.toml``, with the specification's limits
  at 1000 ps, a ``[frozen]`` table from run 15's final layout that keeps the ports, pins, pin order and
  outline, release 1.2's command goal of 418 cycles, and its committed views in ``grade/views``.
- A new own check compares the grade's LEF pins and size with release 1.2's abstract, and the grade's own
  checks are those of the other layouts.
- ``make signoff`` builds release 1.1's layout and the grade's, and then runs two branches side by side on
  their own CPUs: release 1.1's sign-off followed by the grade's, and release 1.2's ECO and sign-off. It
  took 1 h 22 min in the release run.
- CI runs release 1.2's function checks once for both 1.2 and the grade, and takes the grade through
  placement, equivalence, the early sign-off and the floorplan check (README, section Use).


Release 1.2
-----------

Release 1.2 is the DCU, the dynamic-capacity release and access-check unit of the four-headed CXL memory
expander, as one flat ASAP7 block at 900 MHz with 16 SRAM macros. It is the frozen layout of release 1.1
(layout run 15, RTL frozen at commit 1a3eaf9) with a functional ECO on its routed database, so that a
grant or release no longer waits for the zero engine's map scan. The RTL, bench and model changes stand as
patches in ``eco/``, which make applies to a copy of the sources, and release 1.1 is still built and signed
off from the frozen sources by the same ``make signoff``. The figures below come from the release run
named in the run record Release 1.2 ECO, in which the sign-off command passed for both releases. Release 1.2
is signed off: the release run of commit a432343 gave SIGNOFF PASS for both releases, and every one of
our own checks passed on both layouts.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- A command's walk over the map waits only for its own map operations, not for the whole map command bus to
  fall idle. While a walk runs, a zero engine operation waits while its bank is one of the four that the
  walk takes next. A command given during the zero engine's work now ends within the interface's bounds
  (interface, section Commands against zero fill and each other), against up to 14,712 cycles in release
  1.1's bench run (run record Bench run scan_command on the frozen and the patched RTL).
- A map bank drains its pending updates oldest first, and an entry that two operation reads have passed
  over drains before the next read, so every entry drains within a bounded number of other accesses. In
  release 1.1, and in release 1.2 as first built, the lowest entry drained first and a waiting read went
  before any drain, so an entry could wait without bound (16,962 cycles in a directed bench run). No result
  was wrong, since every read forwards the waiting word. The weakness was found by reading the RTL, the map
  buffer proof's new property ``entry_bound`` failed on that bank, its trace became the bench run
  ``map_drain``, and the fix joined the release 1.2 patch. The property is now proved at four other
  accesses, and the bound of 68 cycles on an operation's read still holds (run record Map bank buffer:
  model checker proof).
- The ECO finds the changed registers and SRAM pins with the equivalence checker, drives the layout's inner
  select nets anew where that serves, copies the rest of the changed logic's cones, adds the 48 new flops
  to the scan chain and clock leaf of a register of their own bank, and proves the patch equal to the
  patched netlist before the layout is touched. It adds 929 cells, 48 of them flops, and removes 426,
  against a budget of 1,200 added cells (run record Release 1.2 ECO).
- The bench has a run ``scan_command``, which gives commands at the first, a middle and the last map word of
  a scan, during a fill and at a FREE mark, and checks each against its bound. It fails on release 1.1's
  RTL. The run ``map_drain`` keeps one map bank busy with lookups while commands pass through it, and a
  monitor inside the unit fails any map buffer entry that waits over 330 cycles. Both run in ``make
  eco-bench``, with the monitor in every run. The sign-off's bench runs ``scan_command`` but not
  ``map_drain`` or the monitor, since it has room for 12 runs and looks at the ports only. The ``core_reset`` run also checks every lookup in the first cycles of ready after a core reset
  (a mutant survivor's test). The ``counts`` test moved into the ``release`` run, so the bench stays at 12
  runs.
- The release protocol model checks that no ZEROING page falls behind the zero engine's scan, which its
  liveness property alone had missed, and model mutants show that commands and the engine's work overlap.
  The map pipeline model follows the new drain order and bounds an entry's wait and an operation's read.
- The timing views and our own scripts read exactly the flow's libraries at each corner. Release 1.1's
  committed Liberty views and LEF did not change, since the second file that the old pattern matched is the
  same file under another name. The two constraint views changed in one comment line (run record FF cell libraries of the views and own scripts).
- The ECO's own sign-off configuration, ``signoff/dcu_eco.toml``, includes the same limits, starts its
  ``[frozen]`` table from run 15's final routed database and keeps the ports, pins, pin order, outline,
  placement and clock tree. Its only exceptions are the 426 removed cells and the 48 added flops, each by
  name. Its goals are the command bound and the cell budget. The hand-off views of the ECO layout are committed in ``eco/views`` and checked
  against each build.

Contents
~~~~~~~~

- The RTL of release 1.1, one module a file, the self-checking testbench with its reference model and 12
  runs, and ``eco/`` with release 1.2's patches to the RTL, the bench and the models, the ECO script, the
  logic patch's generator and the ECO's committed views.
- The specification (design plan), the interface specification, the design review and the integration
  notes, in ``doc/``.
- The constraints of the ``func`` and ``shift`` modes, the synthesis, scan, floorplan, power grid,
  placement, clock tree, routing, ECO and finishing scripts, and the Makefile that runs them.
- The committed hand-off views of release 1.1 in ``views/`` and of release 1.2 in ``eco/views/``.
- The sign-off configurations of both releases and the project's own checks, with a kept bad input for
  each own check.
- Two Murphi models (``make model``, and ``make eco-model`` on the patched copy), and a model-checker proof
  of a map bank's pending-update buffer (``make check-map-buffer``).

Figures
~~~~~~~

=================================== ================================ ======================= =======================
item                                specification                    release 1.1 (run 15)    release 1.2 (ECO)
=================================== ================================ ======================= =======================
setup, ``func`` at SS               no negative slack, 35 ps margin  +50.9 ps                +53.6 ps
setup, ``shift`` at SS              no negative slack                +110.7 ps               +97.4 ps
hold at SS                          no negative slack, 10 ps margin  +29.0 ps                +29.0 ps
hold at FF                          no negative slack, 10 ps margin  +7.9 ps                 +6.3 ps
clock skew, sign-off                within 80 ps                     24.6 ps                 24.7 ps
static IR drop, VDD and VSS         within 3% a rail                 0.98%, 0.96%            0.98%
power, ``workload`` run             none                             119.1 mW at SS          119.2 mW at SS
cells after synthesis               about 50,000                     54,429                  55,100
cells placed                        none                             62,572                  63,075
ECO cells added, removed, resized   at most 1,200 added                                      929 with 48 flops, 426, 47
nets routed again                   only the touched nets                                    1,987 touched, 2,431 seen
one-page command during zero fill   at most 101 / 418 cycles                                 90 / 387 cycles
longest one-page command            at most 418 cycles               14,712 cycles           387 cycles
map buffer entry wait               bounded                          unbounded               4 other accesses
lookups a cycle                     four, without bank conflicts     4.000                   4.000
lookup latency, every bank          at most 7 cycles                 7                       7
DRC, LVS                            no error beyond a stock block's  0, passes               0, passes
coverage, lines and branches        90%                              99.0%, 98.0%            99.1%, 98.3%
mutants, default draw               26 of 30, 14 of 20 in control    28 of 30, 19 of 20      29 of 30, 19 of 20
=================================== ================================ ======================= =======================

The one-page command figures are the bench's grant and release times during the engine's work, against the
interface's bounds, and release 1.1's longest is its bench run's one-page release at word 0 (run record
Bench run scan_command on release 1.1). The entry wait is the map buffer proof's count of other background
accesses served while an entry waits, which the plan turns into 330 cycles, and the bench's monitor saw 262
at most. "Seen" counts the nets whose wiring sign-off finds changed, which takes in the neighbours that the
router moved. The SRAMs have only typical timing views and abstract layouts, so every path through them,
the power and the drop figures are estimates.

Known weaknesses
~~~~~~~~~~~~~~~~

- FF hold of four of release 1.1's worst paths fell below their release 1.1 figures, all still positive:
  ``apb_wdata[3]`` to ``apb_regs.page_reg[3]`` (+7.9 to +7.7 ps) and ``head3_req_tag[8]`` and ``[11]`` to
  entry 0 of head 3's ingress queue (+8.9 to +8.4 ps each). The ECO's worst FF hold path is new, at +6.3 ps,
  from an entry of map bank 0's buffer through frozen cells to its SRAM's write data, whose select the ECO
  drives anew (run record Release 1.2 ECO).
- The walk's rate during a scan, 2.8 cycles a map word against the interface's 3, rests on the map bank
  answering an idle operation within 4 cycles of its grant. A bank one cycle slower would reach the bound.
- A release can discard a write that another head made while it held the page.
- Misses that all fall on one tag bank halve the throughput (2.008 lookups a cycle in the testbench's
  ``miss`` run).
- Hold margins at FF are small: 6.3 ps in sign-off, and 16.8 ps on the zero-fill outputs against a
  neighbour clocked at 350 ps.
- The VSS pads of the east column of the assumed bump grid feed no strap, so the drop analysis feeds VSS
  from 20 pads and VDD from 25.
- A drained map buffer entry that a newer word keeps valid must lose its marks. A copy that keeps them
  costs the entry one more drain, and no committed check catches it: the map buffer proof leaves it
  undecided, and the map pipeline model catches it only at three entries, which is too large to run in its
  time. The entry's wait of 330 cycles is derived from the proof's two counts, not proved in cycles.
- Beside a map bank that lookups keep busy, the zero engine's scan is slower than in the first build of
  release 1.2, since each scan read of that bank now waits for the hold's slot (about 66 cycles), where the
  undrained entry had kept the wait count running. A release with its scan took 31,493 cycles against
  17,572 in the bench run ``map_drain`` (run record Bench run map_drain). This is within the plan's bound
  of 68 cycles for each background access.
- The drop check holds the block to the whole 3%, and the share left to the parent is not enforced at
  either level.

Not checked
~~~~~~~~~~~

- No test holds a command with lookups to a bound, so the 68 cycles that lookups may add to each map
  operation of a command on an idle unit, the 136 that they may add during the zero engine's work, and the
  engine's bound of 500 cycles with lookups rest on the derivations of the plan and the interface (section
  Command bounds at each clock period), and the 500 also on the review. The bench's run ``starve``
  gives its commands beside saturated banks limits of 20,000 cycles or more.
- The engine's bound of 16 cycles an operation is checked at the ports only through fill start times, as a
  sum over the operations between two fills, apart from the FREE marks, which are checked one by one.
- The reviewers' own testbenches and harnesses for release 1.2 were not kept, and the case in which a scan
  request arrives in the very cycle in which a scan ends was decided by reading the zero engine's RTL only.
- The bench run ``map_drain`` and the entry-wait monitor run in ``make eco-bench`` only, not in the
  sign-off's bench, which looks at the ports only. The monitor keeps one bank busy from one head.
- The ECO's logic patch is matched in part by values on drawn patterns. Only the equivalence checker's
  proof of the patched database, and the sign-off's equivalence, make it exact.
- The SRAMs' layouts: DRC and LVS take them as black boxes, and the DRC deck ran on a part of the die's
  windows only.
- Our own ``shift`` mode timing times only part of the endpoints that sign-off times, because the kit's
  clock-gate view disables the gate's clock arc with ``scan_en`` at 1. Sign-off's shift-mode timing is
  unaffected.
- The port timing model check compares the SS and FF models at the tables' own slew points. Slews between
  them, output transitions, pulse widths and the TT model are not compared.
- The post-route ECO stage of the frozen flow ran its ``repair_design`` only in a trial (run record ECO
  stage). The functional ECO's repair ran on every build of release 1.2, and its record gives what it did.
- Paths at TT were not read, and no glitch power is counted.
- The map buffer proof covers one map bank alone, with the issue arbiter's rule assumed rather than proved,
  and checks no data. Its ``entry_bound`` task also assumes that INIT_ALL comes only as a bank's first
  operation after reset, which rests on reading the sequencer's RTL. The map pipeline model at the design's
  three entries ran past 600 s and is not a pass.
