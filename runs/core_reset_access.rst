Core reset in the access phase of a CMD or RESULT access
========================================================

A core reset whose fall reaches the APB side between the decode and the completing edge of a CMD write or a
RESULT read could leave the master and the unit with different outcomes. This record covers the mend of
release 1.7 in every configuration, the tests that fail before it, the layouts built again and the release
run. Times are in ps at SS unless FF is named.

Cause
-----

``core_alive`` falls at once with ``rst_n``. Up to release 1.6.1 the APB register module read it at the
completing edge in two places: the request flop (``request <= ~core_lost``) and, through ``apb_slverr =
slverr_reg | core_lost`` and ``apb_rdata = core_lost ? 0 : rdata_reg``, the master's registers. The output
path may take the 4 ns of the APB budget, so a fall that reached the request flop before its edge and the
master only after the master's edge split the two. A CMD write then ended without ``apb_slverr`` at the
master while no command ran, no ``cmd_done`` followed and STATUS read ``cmd_busy`` 0, and a RESULT read
whose ``apb_slverr`` and ``apb_rdata`` saw the fall at different times ended without ``apb_slverr`` and with
its data zeroed. The held command fields were also copied at a write that the completing edge refused.

Mend
----

``core_refused``, one flop that samples ``core_alive`` at the decode edge, now decides alone. A CMD write that
it did not refuse is always taken by the request flop, and a core reset that falls after the decode ends the
command aborted on ``core_alive_sync``, like any running command: ``cmd_done`` at the fourth ``pclk`` edge
after the fall (the fifth for a fall just before the first edge), ``RESULT.aborted``, ``STATUS.cmd_busy`` 1
until then. ``apb_rdata`` is gated by ``core_refused`` only. ``apb_slverr`` keeps its term that rises at once,
so the port still refuses CMD and RESULT once the fall reaches it, and the unit does the same whichever side
saw the fall first. The request flop no longer reads ``core_alive``, so the crossing entry of the single
deciding flops and the reset cone check's allowed readers drop it in all five configurations.

Tests that fail before the mend
-------------------------------

The benches of release 1.2, the grade, revision 0x01 and the tall part (their patches) take a lead before the
completing edge for the bus model's samples of ``apb_slverr`` and ``apb_rdata``. Run ``apb`` drops ``rst_n``
between the master's sample and the edge: a grant written that way must end aborted with ``cmd_done``, with
the sample 200 ps and 4 ps before the edge, and a RESULT read whose data are sampled after the fall must
return RESULT as it was. The late CMD writes of runs ``apb`` and ``core_reset`` expect the new outcome. On the
RTL before the change both runs fail in all three benches, for example at 1111 ps::

   BENCH ERROR cycle 24398: RESULT read with apb_rdata sampled after rst_n fell: slverr 0 and data 0x00000000, expected slverr 0 and RESULT 0x00010003
   BENCH ERROR cycle 25649: CMD write with apb_slverr sampled 200 ps before the edge: apb_irq rose 0 times after rst_n fell, expected once
   BENCH ERROR cycle 26549: CMD write with apb_slverr sampled 4 ps before the edge: IRQ read at pclk edge 7 after rst_n fell is 0x00000000, expected cmd_done 1, with cmd_done set at edge 4

On the mended RTL every run of the four benches passes, at 1111 ps and at 1000 ps. Run ``apb`` grows by about
4,300 cycles (revision 0x01: 134,618 to 138,889). The checks of the master's slverr 0 in the new cases and the
lookup that shows the core never took the aborted grant behave alike on both RTLs; each was seen to fail on a
hand-made fault in a scratch copy (``apb_slverr`` tied to the access, and a request kept on abort).

Our reset cone check now allows ``core_refused``, ``rdata_reg[0]`` and the ``zero_done`` flop only. On release
1.6.1's netlist of release 1.1 (the release run of e07b902) it fails::

   MISS  every register that takes core_reset_apb.stage2 as data is allowed: 1 not allowed: apb_regs.request

Release 1.1's locked bench
--------------------------

Release 1.1's bench is locked, and runs ``apb`` and ``core_reset`` expect the old outcome of a CMD write whose
access phase sees ``rst_n`` fall 3.6 to 4.7 ns before the completing edge: ``apb_slverr``, then STATUS with
``cmd_busy`` 0, and ``cmd_done`` 0 and ``RESULT.aborted`` 0 after initialisation. A master may sample
``apb_slverr`` up to the output path's delay before the edge, and only ``pclk`` edges can register a decision,
so any design in which a write that ends without ``apb_slverr`` always starts its command must take such a
write and report its abort. No design meets both. On the mended RTL the two runs fail with::

   apb:        BENCH ERROR cycle 21331: apb read 0x008: 0x000000ea, expected 0x00000000 (mask 0x00000003)
   core_reset: BENCH ERROR cycle 6125: apb read 0x008: 0x00000006, expected 0x00000000 (mask 0x00000003)

and the later errors of both runs (RESULT 0x00020000, IRQ 0x1) follow from the same abort. The two runs stand in
``signoff/pending`` for the bench and both netlist simulations, with coverage and mutants, which need every
run to pass. Release 1.2's bench runs the same module and tests the specification's outcome. A working-tree
run of ``signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants,gatesim`` was OPEN on exactly
these rows.

Layouts built again
-------------------

Every layout was built again from the mended sources, on CPUs 0 to 7 with 8 threads and the ECO on CPUs 8 to 14
with 6, as ``make signoff`` builds them. The new runs are 17 (release 1.1), E19 (release 1.2's ECO), G6 and G7
(the grade, G7 with 550 spares), M4 and M5 (revision 0x01 on G7) and T4 to T7 (the tall part).

- Revision 0x01's metal change names G7's nets, which synthesis renames. Each of its 17 nets was found again
  on G7 by its function; where several nets had it, the one with a load nearest the change's anchor was
  taken. The change again uses 19 spares of clusters c04 and c09, and ``zero_done`` again sits in
  ``spare_c04_sdfh_1``.
- The tall part failed its clock window. T4, with release 1.6's scripts, read ``clk`` up to 356.1 ps against
  350: the gated tree of ``rsp_xbar`` head 0's entry 5, whose 75 registers span 85 to 156 um in the north band,
  hung from a clock gate placed at its east end and took an extra level::

     rsp_xbar.g_head[0].g_entry[5].entry_gate.gate  x 157.36  in 216.8  out 243.7
     clkbuf_0__018017_ ... clkbuf_leaf_0__018017_    x 87.91             out 355.5

  In T5 every clock gate moves to the centre of its registers' box before the tree: ``clk`` 283.3 to 323.3 ps.
  T5 failed shift mode instead, ``rst_n`` to ``media1_req_valid`` at -44.6 ps (494.6 ps against 450): placement
  had put ``core_reset``'s synchronizer and its test multiplexer 100 um east of the pin, behind six slew
  buffers, where T3 had 277 ps on the same path. In T6 the synchronizer, its multiplexer and the port's
  inverter stand next to the ``rst_n`` pin, as the plan's tall part section has the reset synchronizer start
  there. T6 failed in the release run (below): repair had removed the port's input buffer, and the ports
  check read -2.4 ps of hold at FF on ``media3_req_addr[6]``. In T7 the buffer stays at the pin and is held.

========= ============== ============== ============== ================================================
run       setup (func)   setup (shift)  hold (FF)      ``clk`` window, nominal, routed
========= ============== ============== ============== ================================================
17        +59.9          +143.7         +7.1           300.5 to 346.3 (pclk 303.1 to 305.9)
E19       +50.1          +136.7         +6.8           301.9 to 346.5 (pclk 303.3 to 306.0)
G7        +27.1          +91.2          +9.5           291.2 to 339.3
T4        +38.7          +154.1         +3.5           294.5 to 356.1: MISS
T5        +22.6          -44.6: MISS    +8.1           283.3 to 323.3
T6        +45.3          +164.0         +8.1           270.0 to 330.8
T7        +11.1          +139.0         +8.1           276.2 to 330.0
========= ============== ============== ============== ================================================

These are the flow's own figures on its parasitics (``make final-report``); T6's earliest sink lay on our
window's lower edge of 270 ps, which the specification does not bound, and the latest ``clk`` sinks of run 17
and E19 lie 3.7 and 3.5 ps inside 350 ps (run 16: 336.3 ps).

Release run
-----------

On 24 December we cloned commit 7714b01 into a folder beside the one that holds the specification's locked
limits, linked its ``build`` to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` there, with a
sampler of the machine's used memory every 10 s beside it. It started at 19:03::

   SIGNOFF FAIL dcu (not signed off): 25 passed; failed: faults; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_1ghz: 31 passed; not applicable: antenna, levels, record
   SIGNOFF FAIL dcu_1ghz_meco (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, record
   SIGNOFF FAIL dcu_tall (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

The clone's final DEFs of run 17, E19, G6, G7, M4 and T6 equal the working tree's byte for byte. ``lock`` passed
in all five. Every own check passed on E19 and G7. The run ended with exit 2 at 22:05 (3 h 1 min, peak 35.3 GB).

- Release 1.1 (run 17): the bench, both netlist simulations, coverage and mutants are open on the locked
  bench's rows (above). ``faults`` failed on two items. The clean copy of ``clock_without_tree`` runs our
  clock report on the estimate after the tree, which read ``clk``'s latest pin at 357.1 ps against 350 (mean
  335.0 ps; run 16 read 343.9 ps), and our own clock window check failed the same way; the routed layout reads
  300.5 to 346.3 ps. The bad input ``alive_data_read`` failed to build, since its damage script found
  ``core_reset_apb.stage2`` twice, the register and a tie cell that synthesis names after it.
- Revision 0x01 (M4) failed ``frozen`` on V3 to M6: the metal change routes the cut scan input net again
  whole, and on G7 ``rdata_reg[12]``'s net ``_011795_`` runs up to M7, where G5's lay on M1 to M3::

     fail layer/V3: 1 changes: _011795_ (VIA34 gone from 170.361 9.18)

- The tall part (T6) failed ``electrical`` on one item, and our port check failed two outputs at FF::

     fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
     MISS  media_out hold at FF: worst slack -2.4 ps to media3_req_addr[6]
     MISS  zero_out hold at FF: worst slack -2.1 ps to zero_req_addr[3]

  With the synchronizer beside the pin, repair had removed the port's input buffer, and the tree's earliest
  sinks came to 270.0 ps.

Mends after the release run
---------------------------

- The damage script of ``alive_data_read`` takes the register only (56bbc1d). ``signoff run signoff/dcu.toml
  --only faults`` in the working tree at 6a29095, on run 17 equal to the release run's, passed 19 of 20
  items, the last being ``clock_without_tree`` on its pending row.
- Release 1.1's ``clk`` aim of 320 ps (run 18) brought the estimate after the tree to 290.9 to 339.7 ps and
  the routed layout to 282.1 to 327.7 ps, with setup +58.3 ps, the flow's hold +4.8 ps and the port check
  passing (worst hold 5.8 ps at FF, ``apb_rdata[24]``). Release 1.2's ECO on run 18 then stopped in its
  legalization after restoring the frozen cells that repair had resized::

     [WARNING DPL-0005] Overlap check failed (1).
     [ERROR DPL-0033] detailed placement checks failed during check placement.

  We kept run 17 and its aim of 330 ps, and the clock window check on the estimate stands in
  ``signoff/pending``; the ECO script's legalization after a restore is listed as a weakness.
- Revision 0x01 cuts the scan chain at ``rdata_reg[6]``, whose scan input net lies on M1 to M3, 2 um from
  ``rdata_reg[12]`` (c7df78e). On the rebuilt layout M5, sign-off's ``frozen``, ``routing`` and
  ``parasitics`` passed, and ``make signoff-meco-checks SIGNOFF_FLAGS=--record`` in the working tree at
  c7df78e on CPUs 8 to 14 gave::

     SIGNOFF PASS dcu_1ghz_meco: 31 passed; not applicable: antenna, levels, record

  and every own check passed, the reset cone check with ``spare_c04_sdfh_1`` among the allowed readers.
- The tall part's flow holds the ``rst_n`` port buffer at the pin (9467b7c). T7 drives ``rst_n`` into one buffer,
  and ``make signoff-tall-checks SIGNOFF_FLAGS=--record`` in the working tree at 9467b7c on CPUs 0 to 7 gave::

     SIGNOFF PASS dcu_tall: 30 passed; not applicable: frozen, antenna, levels, record

  Our port check against neighbours clocked at 350 ps failed at three ports, and it stands in
  ``signoff/pending``::

     MISS  media_in setup at SS: worst slack -6.0 ps from media3_req_ready
     MISS  media_out hold at FF: worst slack -1.7 ps to media3_req_addr[7]
     MISS  zero_out hold at FF: worst slack -0.6 ps to zero_req_addr[3]

  With the clock gates at their registers' centre, the tree of the east band's port registers moved away
  from the 350 ps that the check assumes (T6 read -2.4 ps). Sign-off's port budgets, taken from the mean
  clock arrival, pass. Holding the port registers' clock is the next work. The own check list stops at the
  ports check's miss, so we ran the model and reset cone checks by hand: the reset cone check passes, and the
  FF model misses three arcs of ``rst_n`` to ``media1_req_valid`` at 46.08 fF by 0.01 to 0.13 ps
  (``gap 2.29 ps over the 2.16 ps allowed`` at worst), which also stands in ``signoff/pending``.
