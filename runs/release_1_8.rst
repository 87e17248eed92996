Release 1.8: release 1.1's new bench, run 18 and the tall part's ports
=====================================================================

Release 1.7 left three items open. Release 1.1's locked bench expected the old outcome of a CMD write that a
core reset meets after its decode, run 17's estimate after the tree read ``clk``'s latest pin at 357.1 ps,
and the tall part's T7 missed our port check against neighbours clocked at 350 ps at three ports. This
record covers the three mends, the release run that followed and what stays open.

Release 1.1's bench
-------------------

The locked copy of release 1.1's bench now expects the interface's outcome (section Core reset alone). In
runs ``apb`` and ``core_reset`` the CMD write whose access phase sees ``rst_n`` fall is followed by STATUS
with ``cmd_busy`` 1 under mask 3, and after initialisation RESULT reads exactly 0x0002_0000 and IRQ reads
0x1, which the bench clears. We took the locked file as it stands (c508e8f). Release 1.2's bench patch was
made again against it (414c861), and the patched bench is byte-equal to the one before. The bench passes all
16 items on release 1.1's RTL, so the pending rows of the two runs, both netlist simulations, coverage and
mutants came out.

Run 18 and release 1.2's ECO on it
----------------------------------

Release 1.1's ``clk`` aim went from 330 to 320 ps (96793ca). The estimate after the tree then read the
latest ``clk`` pin at 339.7 ps (308.2 to 339.7 ps over the registers, mean 319.2 ps, SRAM pins 290.9 to
316.1 ps), where run 17 read 357.1 ps, and our clock window check passes on it.

Release 1.2's ECO had stopped on run 18 in its legalization. It restores frozen cells that repair moved, and
both legalizations hold the restored and the kept frozen cells in place. Repair had also resized a frozen
cell in place beside one of them, and the larger cell reached into its restored neighbour::

   [WARNING DPL-0005] Overlap check failed (1).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The ECO now returns such a cell to its old size as well, and its record lists it apart. On run 18 (E22) that
is one cell, ``_059927_``, beside three restored cells. E21 was the same ECO before that record line was added,
with the same layout. The release run's record of E22::

   cells added 964
   registers added 48
   cells resized 49
   cells restored to their size and place after the repair moved them 3
   cells resized in place that took their old size again beside a restored cell 1
   cells removed 404
   nets routed again 2003
   router violations after 0

   after
   setup  SS  worst     58.1 ps  tns       0.0 ps
   hold   FF  worst      6.2 ps  tns       0.0 ps

The frozen check's list of cells that the ECO may change is written from this record (``make eco-except``),
and we had not written it again for run 18. The release run's sign-off of ``dcu_eco`` failed on it::

   FAIL  frozen       5 of 7 items passed, 515 s
           fail placement: 19 changes: _061154_ (removed), _086465_ (removed), hold9179 (removed), ...
           fail listed: 16 frozen.except names that match no change: _060368_, _060955_, ...

The names that synthesis gives are the same, but the repair's buffers of run 18 are not run 17's. The list
written from E22's record (b7c06a7) differs from the old one in exactly these 16 and 19 names.

The tall part's ports (T8)
--------------------------

With the clock gates at their registers' centre (since T5) the east band's port registers are clocked about
305 ps on the mean at SS, and T7 missed our port check at one input and two outputs. Sign-off's port
budgets, from the mean arrival, passed. The repair on the routed layout did not know the neighbours' clock.
The ECO stage now takes a setting ``DCU_NEIGHBOUR_LATENCY`` (9ccab9d), which the tall part sets to 350 ps, and
adds a second clock for each of ``clk`` and ``pclk`` with input delays against the neighbours at SS (setup)
and output delays against them at FF (hold), scaled to the FF corner by our own mean arrivals. The ECO stage is
made again when that section of the settings changes (0e9c0b8). The ECO report of T8::

   before
   setup  SS  worst     -6.0 ps  tns      -6.0 ps
   hold   FF  worst     -1.4 ps  tns      -3.1 ps
   cells added 8
   cells resized 63
   nets routed again 143
   after
   setup  SS  worst      3.6 ps  tns       0.0 ps
   hold   FF  worst     10.0 ps  tns       0.0 ps

The eight added cells are hold buffers, and most of the resized cells are output port buffers swapped to hold
buffers.

======================================= ===================== =====================
our port check                          T7                    T8
======================================= ===================== =====================
media inputs, setup at SS               -6.0 ps               +3.6 ps
media outputs, hold at FF               -1.7 ps               +9.7 ps
zero-fill outputs, hold at FF           -0.6 ps               +10.6 ps
head outputs, hold at FF                met                   +10.0 ps
======================================= ===================== =====================

The tall part's FF model
------------------------

Our comparison of the tall part's FF model with flat timing still misses three arcs of ``rst_n`` to
``media1_req_valid`` at 46.08 fF, as on T7::

   MISS  media1_req_valid rst_n combinational fall max at clock_slew 160 data_slew 80 load 46.08: model 222.97 ps, flat 225.21 ps, gap 2.24 ps over the 2.23 ps allowed
   MISS  media1_req_valid rst_n combinational fall min at clock_slew 160 data_slew 80 load 46.08: model 186.96 ps, flat 188.92 ps, gap 1.97 ps over the 1.87 ps allowed
   MISS  media1_req_valid rst_n combinational rise max at clock_slew 160 data_slew 80 load 46.08: model 216.08 ps, flat 218.38 ps, gap 2.29 ps over the 2.16 ps allowed

Of the 4,860 arc figures compared, only ``media1_req_valid``'s arcs at 46.08 fF and three clock arcs of
``zero_req_addr`` (bits 4, 5 and 11) read about 2 ps below flat timing, the clock arcs within their wider
tolerance. The other reset-gated outputs stay within 0.6 ps. We compared the model with flat timing at more
points, by hand with the check's own script and more load points (1 thread, in a scratch folder):

=============== ========================= =========================
load (fF)       ``media0_req_valid`` gap  ``media1_req_valid`` gap
=============== ========================= =========================
4               -0.14 to +0.22 ps         -0.09 to +0.26 ps
11.52           -0.20 to +0.14 ps         -0.17 to +0.19 ps
46.08           -0.19 to +0.16 ps         +1.74 to +2.29 ps
92.16           -0.17 to +0.18 ps         +3.72 to +4.64 ps
=============== ========================= =========================

The gap grows with the load above the constraints' 4 fF and does not depend on the input slew (the same at
40 and 80 ps). The two nets are alike: a BUFx2 within 5 um of its pin, a chain of three or five resistors
(116 and 174 ohm), 0.28 and 0.42 fF. The timer's delay calculation at the port buffer differs::

   media0_req_valid, 46.08 fF:  Pi model C2=0.13 Rpi=0.17 C1=46.37, Ceff=42.30   Delay = 61.35
   media1_req_valid, 46.08 fF:  Pi model C2=0.04 Rpi=0.12 C1=46.32, Ceff=46.32   Delay = 68.48

On ``media1_req_valid``'s net the far capacitance of the reduced wire is 0.04 fF, and the timer drives the
whole load as a lumped capacitance. On ``media0_req_valid``'s it takes an effective capacitance 9% below the
total. The model agrees with flat timing on ``media0_req_valid``, where the timer takes the effective
capacitance, and reads below it on ``media1_req_valid``, where it takes the whole load, so the gap follows
the flat timer's choice between its two ways on two nearly equal nets. We did not find which of the two the
model writer takes, since its source is not on this machine. The flat figure also moves with the load at
which the timer first reduced the port net (210.15 ps underated when first reduced at 4 fF, 214.49 ps when
the parasitics are read after the load), since the reduced wire keeps the port load of its time. Placing the
port buffer at its pin would not help, since this one already stands there.

The model reads below flat timing, which is the safe side for the FF hold checks that a parent makes with it,
and setup is checked at SS, where the model passes. The check stays as it is, and the item stays in
``signoff/pending`` with this cause.

Release run
-----------

On 25 December we cloned commit 8ae3c62 into a folder beside the one that holds the specification's locked
limits, linked an empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` on the whole machine
(two branches, CPUs 0 to 7 and 8 to 14), beside CI's run of the same commit and, later, our own runs named
below. It rebuilt every layout from the sources, and the ECO reports of E22 and T8 read the same figures as the working tree's of 24 December.

========================== ===================================================================================
configuration              release run of 8ae3c62
========================== ===================================================================================
``dcu`` (run 18)           ``SIGNOFF PASS dcu: 30 passed``, every own check passes
``dcu_eco`` (E22)          ``SIGNOFF FAIL dcu_eco (not signed off): 30 passed; failed: frozen``, every own check passes
``dcu_1ghz`` (G7)          ``SIGNOFF PASS dcu_1ghz: 31 passed``, every own check passes
``dcu_1ghz_meco`` (M5)     ``SIGNOFF PASS dcu_1ghz_meco: 31 passed``, own checks still running at landing, with the Vt, scan, latency and port checks passed and none failed
``dcu_tall`` (T8)          stopped 3 min into its sign-off (below); own checks run by hand on the same build
========================== ===================================================================================

``lock`` passed in every configuration that ran. Run 18's sign-off figures are +70.8 ps of setup in ``func``
at SS, +3.4 ps of hold at FF (``scan_in[7]`` to a scan input in ``apb_regs``), 27.3 ps of skew and 0.98% of
static IR drop, and E22's +70.8 ps, +6.9 ps, 27.3 ps and 0.98%. G7 and M5 repeat release 1.7's figures in
``runs/signoff.csv``.

Mends after the release run:

- The frozen check's list of E22's changes was written again (b7c06a7). ``signoff run signoff/dcu_eco.toml
  --only frozen`` at b7c06a7 on the release run's build passed::

     PASS  frozen       7 of 7 items passed, 224 s

  Every other check of ``dcu_eco`` passed in the release run on the same build, so release 1.2 rests on the
  two runs together. A whole sign-off of ``dcu_eco`` at b7c06a7 was not run in this session.
- The release run's last sign-off, the tall part's, started at 05:33, and with the machine loaded it would not
  have ended within the session. We had started the tall part's sign-off at 04:16 in a clone of b7c06a7 on
  the release run's build (``signoff run signoff/dcu_tall.toml -j 3``, which reads the same files as the
  release run), and stopped the release run's at 05:36. When this record was written that run had passed
  18 checks with none failed and had not ended, so the tall part is not signed off in this release.
- The tall part's own checks ran by hand on the release run's build (``make tall-owncheck``, CPUs 12 to 14):
  every one passed but the FF model (above). The port check reads +3.6 ps of setup at SS and +9.7 ps of hold
  at FF at worst, and the flow's final report reads T8's setup in ``func`` at SS at +5.3 ps (T7: +11.1 ps)
  and its hold at FF at +9.0 ps.

CI's run of 8ae3c62 in a fresh clone with an empty HOME, on CPUs 12 to 14 beside the release run, passed 9 of
9 steps in 50.5 min, with release 1.1's function run passing on the locked bench.

What was not run: a second release run of the final commit, a whole ``dcu_eco`` sign-off at b7c06a7, the end
of the tall part's sign-off, and the tall part's model with another delay calculator.
