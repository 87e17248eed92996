Sign-off of release 1.0
=======================

Release 1.0 is layout run 14, rebuilt from a clean clone and signed off there. The RTL is frozen at
72e6de9, and no layout input has changed since run 14. The release run below is the one of record. The
clean clone of 5a00b9b came first, on the bench from before the new mutant checks.

Clean clone of commit 5a00b9b
-----------------------------

We cloned commit 5a00b9b into a new folder, linked its ``build`` to a new, empty folder, and ran

::

   make signoff THREADS=8 CPUS=0-7
   signoff run signoff/dcu.toml -j 6 --release --out build/signoff/release-A

one after the other on the same build. The second run started while the first was still in its own checks.
The flow rebuilt the level from synthesis to GDS and the views in 4 minutes. The sign-off command took 67
minutes, our own checks 51, and the release run 61, with other simulations sharing the machine.

::

   SIGNOFF PASS dcu: 31 passed; not applicable: frozen, antenna, levels        (make signoff)
   SIGNOFF PASS dcu: 31 passed; not applicable: frozen, antenna, levels        (--release)
   PASS  rebuilt      6 of 6 items passed
   PASS  faults       18 of 18 items passed
   PASS  record       19 of 19 items passed

Every own check that ``make signoff`` runs passed: ``check-floorplan``, ``clock-report``, ``owncheck``
(Vt mix, scan chains and shift, ports at SS and FF, latency by bank, the port timing model at SS and FF),
``check-reset-x`` on the RTL and the routed netlist, ``check-scan-four-state``, ``path-report`` and
``exception-report``. Of 181 PASS lines in the log, none was a MISS. The figures of both runs equal those
of layout run 14 in ``runs/signoff.csv``, the committed views equal the rebuilt ones, and the worst paths,
the insertion delay percentiles and the exception counts equal those of the run records Worst paths of
layout run 14 and the design plan's Constraints section.

The ECO stage ran in this build and found nothing, so the routed database passed to the finishing stage
unchanged (from ``reports/asap7/dcu/base/5_4_eco.txt``)::

   before
   setup  SS  worst     92.2 ps  tns       0.0 ps
   hold   FF  worst      3.7 ps  tns       0.0 ps
   setup        violations 0
   hold         violations 0
   nothing to repair: the database is passed on unchanged

Worst paths of the rebuilt layout (``make path-report``), in ps:

=========== ================================================================================ =====
group       worst five slacks                                                                first
=========== ================================================================================ =====
setup, SS   95.3, 97.6, 104.8, 105.5, 105.7                                                  ``media1_req_ready`` to ``rsp_xbar.g_head[1].count[2]``
hold, FF    9.4, 9.6, 9.9, 10.0, 10.0                                                        scan link into ``g_map[5].map_bank.starve_count[3]``
hold, SS    32.3, 33.0, 33.5, 33.6, 34.2                                                     scan link into ``apb_regs.count_reg[12]``
=========== ================================================================================ =====

``clk`` insertion delay at SS over the 16,815 flop and SRAM clock pins: minimum 300.4, 1% 319.5, 5% 322.5,
median 330.4, 95% 338.6, 99% 340.4 and maximum 342.6 ps, inside the window of 270 to 350 ps.

This clone holds the bench from before the new mutant checks (run record Mutants at five draws), so its
mutant figures are 28 of 30 and 18 of 20.

Release run of commit 302d868 (v1.0)
------------------------------------

Commit 302d868 differs from 5a00b9b in the testbench, the bench's run list and the documents only. We
cloned it into a new folder with an empty ``build`` and ran

::

   make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS="--release --record"

which ended at once in ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run
of your own``, while the flow had already rebuilt the level to GDS and the views in 4 minutes and the own
checks went on. We stopped it and ran the two separately on that build, side by side:

::

   make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record
   signoff run signoff/dcu.toml -j 6 --release --out build/signoff/release

The first took 49 minutes for the sign-off command and 23 for our own checks, the second 54 minutes. Both
shared the machine, whose used memory peaked at 41.4 GB of 47 GB in their first five minutes.

::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record   (make signoff, --record)
   SIGNOFF PASS dcu: 31 passed; not applicable: frozen, antenna, levels           (--release)
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed             lines 99.0 %, branches 98.0 %
   PASS  mutants      2 of 2 items passed             28 of 30, control 19 of 20
   PASS  faults       18 of 18 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  record       19 of 19 items passed

``make signoff`` exited 0, so every own check passed, with 180 PASS lines and no MISS. The recorded figures
are those of run 14 except the power, 119.7 mW where it was 119.8 mW, because the bench's ``workload`` run
now reads STATUS at its end and its activity window grew from 5.18 to 5.24 us. ``runs/signoff.csv`` holds
the new figure. Setup +94.7 ps (SS), hold +7.8 ps (FF), skew 28.4 ps, static drop 0.98% (VDD) and 0.96% (VSS),
0 DRC violations and 56,005 cells after synthesis are unchanged.

The ECO stage again found nothing to repair, and the worst paths, the insertion delay percentiles and the
exception counts equal those above.

The landing check, ``.ci/run`` with HOME unset, passed in a fresh clone of commit 6ba76c2 with an empty
build folder in 15 minutes: ``ci: 5 passed, 0 failed`` (function sign-off with coverage and mutants, the flow
through placement with its checks, equivalence of the placed netlist, the early sign-off and the floorplan
check).
