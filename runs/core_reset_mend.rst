Core reset during a firmware command
====================================

A core reset that lands on a running firmware command could split the APB side's command handshake. This
record covers the mend of 24 December in every configuration, the own check that found the fault on the
netlist, the narrowed crossing entries, the layouts built again and their release run. Times are in ps at
SS unless FF is named.

Cause
-----

``core_alive`` is the output of the ``pclk`` reset synchronizer of ``rst_n`` (``core_reset_apb``). Its
second flop is cleared asynchronously, so it falls at any phase of ``pclk``. Up to release 1.5 the APB
register module used it as data: in the request state of the handshake, ``!core_seen`` set the next values
of both state flops ``link[1:0]``, of ``request`` and of the three result registers at one edge, and the
CMD write's acceptance set ``link``, ``request`` and the held command fields on ``!core_lost``. A fall inside
their setup window could leave ``link`` in the return state with ``request`` at 1. The return state never
clears ``request``, so after initialisation the core side took the held command again and then stayed in
its acknowledge state, and every CMD write ended with ``apb_slverr`` until ``presetn``. Other splits of the
two ``link`` bits skipped the return state, and the aborted command's ``cmd_done`` was never set.

Simulation without delays cannot show such a split, and neither the bench nor the four-state reset check
did. Sign-off's crossings check could not either, since one ``other`` entry from ``rst_n`` and ``presetn``
with no ``to`` list passed every path of both resets on its reason.

Mend
----

The state is now ``request`` and ``returning``, so taking a CMD write changes ``request`` alone. A running
command is ended, aborted, on ``core_alive_sync``, the output of a new two-flop synchronizer
(``u_alive_sync``), at the second or third ``pclk`` edge after the fall. The decode keeps one flop,
``core_refused``, in place of the core term of the access error, and the command fields are copied only at
a write that was not refused at its decode. The at-once level is still read by single flops that decide
alone (``STATUS.core_ready`` in ``rdata_reg[0]``, ``core_refused``, ``request``, and ``irq_zero_done`` where
the part has it), by the reset of the ``core_ready`` synchronizer, and by the output gates of
``apb_slverr`` and ``apb_rdata``. The same module serves every configuration, so the change reaches release
1.1's sources and, through the patches, release 1.2, the grade, revision 0x01 and the tall part.

Reset cone check
----------------

``make check-reset-cone`` (``scripts/check_reset_cone.py``) reads a routed netlist and the kit's Liberty
functions, holds ``test_mode`` and ``scan_en`` at 0, and walks the data input of every register back to the
outputs of the three reset synchronizers. A register is reset when its data input is constant while that
output is 0, and data otherwise. No register may take the core's or the APB side's synchronized reset as
data, and only the named single flops may take ``core_alive`` as data.

===================================== ============== ============== ==================================
netlist                                core reset     APB reset      ``core_alive``, reset / data
===================================== ============== ============== ==================================
release 1.5's square part (v1.5)       1,357 reset    148 reset      2 / 80: MISS, 78 not allowed
mended release 1.1 (run 16)            1,357 reset    150 reset      3 / 3: PASS
mended run 16, ``result_aborted_reg``  1,357 reset    150 reset      3 / 4: MISS, 1 not allowed
given an AND2 with ``core_alive``
===================================== ============== ============== ==================================

The 80 data readers on release 1.5 are ``link[0]``, ``link[1]``, ``request``, the held command fields, the
result registers, 26 bits of ``rdata_reg``, ``slverr_reg`` and the write strobes. On the mended layouts the
three data readers are ``request``, ``core_refused`` and ``rdata_reg[0]``, and revision 0x01 and the tall
part add their ``zero_done`` flop (the spare flop ``spare_c04_sdfh_1`` in revision 0x01). The structural
cones equal the registers that sign-off's crossing search reaches from each port on the release 1.5 netlist,
but for the synchronizers' own two flops, which the check starts behind. The bad input is the sign-off fault
``alive_data_read``.

The check follows one level of logic only: a register that reads another register which took the reset at a
different edge is not judged. A register that goes to a constant while the level is low counts as reset,
whichever polarity gates it, since it then takes that constant at the next edge at the latest.

Crossing entries
----------------

On the netlist of release 1.5 with the ``other`` entry removed, sign-off's crossings check listed 1,587
crossings without an entry: ``presetn`` to 148 ``pclk`` registers, ``rst_n`` to 1,357 ``clk`` registers and
``rst_n`` to 82 ``pclk`` registers, the handshake's among them. Each configuration now lists a synchroniser
entry for ``apb_regs.u_alive_sync.stage1``, a reset entry for both flops of the ``core_ready`` synchronizer,
an ``other`` entry for the single flops, and ``other`` entries for the core units and the APB-side registers
that the synchronized resets reset. The crossings check passed, 11 of 11, on all five mended layouts before
the release run.

Review and bench
----------------

The change was reviewed (design review, Release 1.6). Its first form copied the command fields at a refused
CMD write, so in revision 0x01 and the tall part ``zero_done`` was set after a release refused at the first
edges after an APB reset (C1). The fields are now copied only for a write that was not refused at its
decode, and run ``apb_reset`` of both parts' benches tests it. On the first form the test failed::

   BENCH ERROR cycle 22920: release refused at pclk edge 1 after an APB reset: apb_irq high after the grant ended
   BENCH ERROR cycle 22940: release refused at pclk edge 1 after an APB reset: zero_done read at pclk edge 2294
   BENCH ERROR cycle 23740: release refused at pclk edge 2 after an APB reset: apb_irq high after the grant ended

The run grows by 1,630 cycles to 23,910. The review's C2, a ``rst_n`` pulse shorter than the synchronizer
cells can clear, is answered in the interface by a minimum low time of 200 ps and is not tested.

Layouts built again
-------------------

Every layout was built again from the mended sources with the scripts of release 1.5, on CPUs 0 to 7 with 8
threads. The flow needed two changes.

- Release 1.2's ECO on the new release 1.1 layout (run 16) stopped with ``FLW-0068
  g_map[3].map_bank.write_word[39]$_DFF_P_ has 0 scan successors``: repair had put an inverter pair on that
  scan link. ``eco/functional_eco.tcl`` now follows buffers and inverters to the successor. The ECO (E18)
  added 986 cells (budget 1,200), removed 455 and resized 59, and routed 2,120 nets again. Its frozen
  exceptions were generated again from its record.
- Revision 0x01's metal change names G3's nets, which the new synthesis renames, and its busy level now reads
  ``request`` and ``returning``. Each net was found again on the new G3 by its function, and the new G3 has
  STATUS.core_ready only inverted, so one more spare inverter makes it: 19 spares in place of 18, 25 nets
  routed again and 15 tapped.

The new runs are 16 (release 1.1), E18 (release 1.2), G4 and G5 (the grade, G5 with 550 spares), M2
(revision 0x01 on G5) and T3 (the tall part).

Release run
-----------

The first release run, of commit d2af697, failed two levels. Release 1.1's own clock window check read
``pclk`` at 362.8 ps at the latest pin after the tree, so its sign-off's faults check failed on the clean copy
of ``clock_without_tree``; the repair after the tree had moved the estimate 30 ps above the delay stages' aim
of 330 ps, where it moved 3 ps on release 1.5's layout. Release 1.2's ECO failed sign-off's slew limit on 25
pins, 0.3274 ns against 0.32 ns, behind the frozen inverter ``_060491_``, whose load the ECO had raised to 18
pins. We stopped that run before the grade, revision 0x01 and the tall part, aimed release 1.1's ``pclk`` at
305 ps (run 16 built again: 332.6 to 338.4 ps after the tree, 304.1 to 320.2 ps routed; the port check passes
at SS and FF), and built the ECO again, which then passed the slew limit.

On 24 December we cloned commit d6a478b into a folder beside the one that holds the specification's locked
limits, linked its ``build`` to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` there, with a
sampler of the machine's used memory every 10 s beside it. The run started at 05:43 and ended with exit 2 at 08:52 (3 h 9 min), the failure being revision 0x01's::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_1ghz: 31 passed; not applicable: antenna, levels, record
   SIGNOFF FAIL dcu_1ghz_meco (not signed off): 30 passed; failed: parasitics; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_tall: 30 passed; not applicable: frozen, antenna, levels, record

- ``lock`` passed in all five, and ``record`` wrote the figures into the clone's ``runs/signoff.csv``, which
  this release commits.
- Revision 0x01 (M2) failed one check, ``parasitics``: ``2 of 65631 loaded nets have no or partial
  parasitics (unrouted or open?): _056220_, clknet_leaf_4_pclk``, at SS, TT and FF. These are the busy net
  and ``pclk``'s leaf that the metal change taps to reach its new spare pins on M2 and M3. In sign-off's own
  extraction of each net the tap's branch forms a group of its own (the OAI21's input, and the two spare
  flops' clock pins), while the flow's SPEF of the same layout holds each net as one group and sign-off's
  LVS finds no open. On G3 of release 1.5 the same method passed. The cause was not found, and the item
  stands in ``signoff/pending``. Every other check of M2 passed, its ``frozen`` check among them (no cell
  added, removed, moved or resized, 40 nets rerouted).
- Own checks: every own check passed on run 16, E18, G5 and M2, the reset cone check among them (3 data
  readers of ``core_alive``, 4 in M2 with ``spare_c04_sdfh_1``), and every own check passed on T3 as well.
- Bench: the runs of revision 0x01 took 53 s in all beside the other branch's sign-off, and sign-off noted
  that over 40 s makes gatesim and mutants slow; the bench passed.
- Memory: the peak was 39.1 GB of the machine's 47 GB.
- The final DEFs of run 16, E18, G5, M2 and T3 are byte-identical to those in the working tree, on which our
  clock report gave the insertion delays in the README.
