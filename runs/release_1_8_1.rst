Release 1.8.1: release 1.2's and the tall part's sign-offs, and the tall model's gap
===================================================================================

Release 1.8 left release 1.2 (E22) signed off by two runs together, the release run's 30 checks and a frozen
check alone after the mend of its list, and the tall part (T8) not signed off, since its sign-off had not
ended. This record covers the two whole sign-offs on the release run's build, and the cause of the gap
between the tall part's FF model and flat timing. No RTL, script of the layout or layout changed.

What was run
------------

On 25 December we brought the clone of the release run of 8ae3c62 to commit 688de4b (release 1.8) and kept
its build folder, which holds the five layouts that the release run rebuilt from the sources. Between the
two commits only the frozen exceptions of ``signoff/dcu_eco.toml``, the text of a pending row, documents,
records and pictures changed. The flow's stages are made again when their inputs change in content, and
none had; sign-off's ``rebuilt`` check compared the committed views with the build's and passed in both
runs below.

- Release 1.2: ``make signoff-eco`` (sign-off with ``--record`` on CPUs 8 to 14, ``-j 7``, then our
  equivalence of the ECO and the own checks), from 07:47. The sign-off took 56 min.
- Tall part: ``make signoff-tall-checks`` (sign-off with ``--record`` on CPUs 0 to 6, ``-j 7``, then
  ``make tall-owncheck``), from 07:20. The sign-off took 62 min.

A first sign-off of release 1.2 ran at 06:49 and is not counted. We had meant to list the steps with
``make -n signoff-eco``; make still runs a recipe line that calls make, and that line also holds the
sign-off, so the sign-off ran under make's dry-run flag. Its fault runs call make in a copy of the project,
which then only printed its commands, and ``faults`` failed on both faults (the copy's build "still holds the
patched sequencer", and the other "did not print 'the netlists must differ'"); its 30 other checks passed.
The run from 07:47 was started under plain make.

Sign-off
--------

::

   SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_tall: 30 passed; not applicable: frozen, antenna, levels, record

``lock`` passed in both. The figures (``runs/signoff.csv`` takes both runs' records; E22's recorded figures
equal those of the release run):

=============================== ==================== ====================
item                            E22 (688de4b)        T8 (688de4b)
=============================== ==================== ====================
setup, ``func`` at SS           +70.8 ps             +29.5 ps
setup, ``shift`` at SS          +95.6 ps             +113.7 ps
hold at SS / FF                 +18.9 / +6.9 ps      +28.1 / +6.8 ps
skew (sign-off)                 27.3 ps              37.1 ps
static IR drop                  0.98%                0.99%
cells after synthesis           55,077               55,529
placed cells                    62,841               65,632
cell area                       10,785 um²           11,144 um²
power                           119.5 mW             126.2 mW
lines / branches covered        99.2% / 98.5%        99.2% / 98.5%
mutants caught, all / control   29 of 30 / 19 of 20  29 of 30 / 19 of 20
frozen                          pass (964 added,     not applicable
                                404 removed,
                                49 resized, 0 moved)
=============================== ==================== ====================

T8's worst setup path in sign-off is ``media3_req_ready`` to ``rsp_xbar.g_head[3].count[2]`` (+29.5 ps), and
its worst hold is ``head3_req_tag[1]`` into an ingress entry at FF (+6.8 ps). The flow's final report had
read T8's setup at +5.3 ps (release 1.8), on the output path from ``core_reset.stage2`` to
``zero_req_valid``; sign-off reads that path at +45.6 ps. The flow's report takes the capture clock at the
output at 282.9 ps there; we did not trace why its timing of that output is 40 ps tighter than sign-off's.

Own checks
----------

- E22 (``make signoff-eco`` after its sign-off): our equivalence of the ECO's netlist against the patched
  RTL passes (the checker exits 0), and every own check passes: floorplan (154 checks), Vt (SLVT 2.4%), scan
  trace and shift in two and four states, latency by bank, ports at SS and FF (worst +5.8 ps of hold at FF,
  ``apb_rdata[24]``), the port models at SS and FF, the reset cone, the four-state reset and the map buffer
  proof.
- T8 (``make tall-owncheck`` after its sign-off): every own check passes but the comparison of the FF model
  with flat timing (below): floorplan (180 checks), the flow's final report, spare distance and spare nets,
  Vt (SLVT 2.2%), scan trace and shift in two and four states, latency, ports at SS and FF (worst +3.6 ps of setup at SS
  from ``media3_req_ready``, +9.7 ps of hold at FF to ``media3_req_addr[8]``), the SS model, the reset cone
  and the four-state reset.
- M5: the release run's own checks of revision 0x01 had not ended when release 1.8 landed. They ran again
  at 688de4b on the same build (``make meco-owncheck``, one core, 08:45 to 09:51): every own check passes: floorplan (154
  checks), the flow's final report, Vt (SLVT 3.3%), scan trace and shift in two and four states, latency,
  ports at SS and FF (worst +31.9 ps of setup at SS from ``media0_req_ready``, +10.5 ps of hold at FF to
  ``zero_req_addr[5]``), the port models at SS and FF, the reset cone and the four-state reset.

The tall part's FF model
------------------------

Our comparison of T8's FF model with flat timing misses three arcs of ``rst_n`` to ``media1_req_valid`` at
46.08 fF, as in release 1.8 (worst: model 216.08 ps, flat 218.38 ps, gap 2.29 ps over the 2.16 ps allowed).
The cause is a step in the flat timer's delay calculation at the port buffer. ``make tall-port-load-report``
(``scripts/report_port_load.tcl``, in the timer with which sign-off times) reports the port net reduced to a
pi model (C2 at the driver, Rpi, C1 at the far end, with the port load in C1), and the effective capacitance
and delay that the timer gives the buffer, on T8 at FF (rising edge)::

   port                 driver         cell                      load  edge       C2      Rpi       C1     Ceff    delay
   media1_req_valid     output521      BUFx2_ASAP7_75t_L         4.00  rise    0.040    0.114    4.238    4.106   19.463
   media1_req_valid     output521      BUFx2_ASAP7_75t_L        40.50  rise    0.041    0.116   40.736   38.353   59.305
   media1_req_valid     output521      BUFx2_ASAP7_75t_L        41.00  rise    0.041    0.116   41.236   41.236   62.628
   media1_req_valid     output521      BUFx2_ASAP7_75t_L        46.08  rise    0.041    0.116   46.316   46.316   68.482
   media1_req_valid     output521      BUFx2_ASAP7_75t_L        92.16  rise    0.041    0.116   92.396   92.396  121.527
   media0_req_valid     output468      BUFx2_ASAP7_75t_L        40.50  rise    0.127    0.174   40.791   37.237   55.517
   media0_req_valid     output468      BUFx2_ASAP7_75t_L        41.00  rise    0.127    0.174   41.291   37.690   56.039
   media0_req_valid     output468      BUFx2_ASAP7_75t_L        46.08  rise    0.127    0.174   46.371   42.297   61.346

Up to 40.5 fF the timer gives ``media1_req_valid``'s buffer an effective load 6% below the whole. From
41.0 fF on it takes the whole load, and the buffer's delay steps by 3.3 ps for 0.5 fF (the falling edge
alike). The step lies where the net's near capacitance C2, 0.041 fF, falls under a thousandth of C1:
0.041/40.736 is just above it and 0.041/41.236 just below. ``media0_req_valid``'s near capacitance is
0.127 fF, so its step would lie above 127 fF, and it stays effective at every load of the model. The same
script run by hand in the place-and-route tool, which writes the models, on the same layout::

   media1_req_valid     output521      BUFx2_ASAP7_75t_L        40.50  rise    0.041    0.116   40.736   38.361   59.316
   media1_req_valid     output521      BUFx2_ASAP7_75t_L        41.00  rise    0.041    0.116   41.236   38.830   59.857
   media1_req_valid     output521      BUFx2_ASAP7_75t_L        46.08  rise    0.041    0.116   46.316   43.600   65.353
   media1_req_valid     output521      BUFx2_ASAP7_75t_L        92.16  rise    0.041    0.116   92.396   86.866  115.163

It reduces the net alike and stays effective through 41 fF and beyond (43.60 of 46.32 fF at 46.08 fF), so
its buffer delay, which the model holds, lies 3.1 ps below the flat timer's at 46.08 fF (6.4 ps at 92.16 fF), and the model about 2 ps below flat timing on the derated
``rst_n`` arcs that our check compares. At 4 fF, the load of the specification's constraints, the two tools
agree within 0.01 ps at the buffer, and the FF model is within 0.3 ps of flat timing on every arc to ``media1_req_valid``. Release 1.8's
record named C2 the far capacitance; it is the near one.

What we tried:

- A model written by the flat timer itself (``write_timing_model`` in the timer, FF, on T8's netlist and
  parasitics, by hand). It was not taken: its setup and hold checks are single figures, independent of the
  slews, and it has no early arcs, so a parent's hold checks would take late delays for early ones. Our
  check cannot read it (its cell area line ends without a semicolon), and we did not compare it further.
- Moving the port buffer to its pin: this one already stands 3.7 um from it (release 1.8).

Not tried: a stronger driver for ``media1_req_valid`` would shrink the step in ps below the tolerance
without removing it, and a longer wire near the buffer would move the step above the model's loads; both
would change the layout only to suit the flat timer's step, and neither was made. The check stays as it
is, and ``signoff/pending`` keeps the row with this cause. The model's figure is the safe side for the
parent's hold checks at FF, and setup is checked at SS, where the model passes.

CI
--

``.ci/run`` in a fresh clone of 9dd0996 (the last commit of release 1.8.1 before its documents and records)
with an empty HOME, on CPUs 0 to 2 beside our own checks of E22 (CPUs 8 to 14) and M5 (CPU 7), passed::

   ci: 9 passed, 0 failed

in 42.8 min (function run of release 1.2 22.2 min, early sign-off of the tall part's placement 20.5 min).

What was not run
----------------

A release run of 688de4b. Release 1.1 (run 18), the grade (G7) and revision 0x01 (M5) rest on the release run
of 8ae3c62, whose inputs for them did not change, and were not signed off again. No configuration was laid
out again.
