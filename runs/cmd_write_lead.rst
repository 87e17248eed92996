Timed command writes placed by time
===================================

Release 1.3's sign-off of the 1 GHz grade stayed open because the bench's run ``scan_command`` placed each
timed CMD write 30 ``clk`` cycles ahead of the edge that it aims at. The write needs 20 ns for its stretched
low phase and access phase, and it may first wait up to one ``pclk`` period of 10 ns for the edge that it
starts from. Thirty cycles of 1111 ps (33.3 ns) always cover that, thirty cycles of 1000 ps do not, so 40
writes were placed too late at 1000 ps (run record 1 GHz grade). The design had no part in it.

Fix
---

The lead is now the time that the write needs, turned into cycles of the period that the bench measures:
20 ns, one ``pclk`` period and a margin of 3 ns, rounded up to whole ``clk`` cycles. The margin covers the
part of a cycle that has passed since the edge that the lead counts from, at most one ``clk`` period. This
gives 30 cycles at 1111 ps (33 / 1.111 = 29.7) and 33 at 1000 ps. The run that waits for a given edge
compares that edge with the same lead. No check of the run changed. A second change in the same patch sets
the one-page grant's bound by the period (101 cycles at 9 ``clk`` cycles a ``pclk`` cycle, 104 at 10, DCU
interface, section Command bounds at each clock period), and a third adds a test for a surviving mutant
(below).

We compared the bench before the fix (``eco/tb.patch`` of fafe4eb) and after it, each built with the
simulator from the patched copy of the sources (``make eco-source``) and run with ``+period_ns`` as below.
The runs after the fix were made on the bench as first changed, and the bench of commit ec61ad7, after the
review, gives the same logs line for line in all 13 runs at both periods.
A monitor bound into the bench for this comparison only (``tests/cases/cmd_write_probe.sv``) prints the
time and ``clk`` edge of every CMD write. The logs were compared line by line with ``diff``, leaving out the
simulator's own last lines (path, wall time).

Runs at 1111 ps
---------------

========================================== ============== ========================================================
sources and bench                          runs           result
========================================== ============== ========================================================
release 1.2, bench before and after        all 13         equal line for line in 12 runs, 288 CMD writes at the
                                                          same time and edge; ``zeroing`` equal up to its new test
release 1.2 with release 1.1's sequencer   scan_command   equal line for line, 61 CMD writes, failing as in run
                                                          record Bench run scan_command on the frozen and the
                                                          patched RTL (11,681 cycles against 101)
release 1.1, own bench                     all 12         bench files not changed by the patch; all pass
========================================== ============== ========================================================

The run ``scan_command`` gives the same figures before and after: one-page grant 81 cycles idle and 90
during the engine's work, release 387 and 387, 2.73 and 5.48 cycles a further word. The lead counts from
the bench's measured period, which is 1112 ps at ``+period_ns=1.111``, since the clock's half period of
555.5 ps is resolved to 556 ps. The lead comes out at 30 cycles for either value.

Runs at 1000 ps
---------------

All 13 runs pass after the fix, with no error. Before it, ``scan_command`` failed with 40 late placements
and nothing else. The other 12 runs give the same logs before and after. The run's figures after the fix:

=================================== =============== ====================== ==========
figure                              idle unit       during the engine's    bound
=================================== =============== ====================== ==========
one-page grant                      90 cycles       90 cycles              104
one-page release                    390 cycles      390 cycles             418
each further word, grant            1.90 cycles     2.68 cycles            3
each further word, release          3.97 cycles     5.71 cycles            6
=================================== =============== ====================== ==========

Checks seen to fail
-------------------

- Lead too short. With the margin set to 0 ns the lead is 30 cycles at 1000 ps, as before the fix. The run
  fails with the same 40 errors as the bench before the fix, the first of them::

     BENCH ERROR cycle 490: CMD write for clk edge 510 placed too late

  This is fault ``grade_cmd_lead_short`` of the grade's sign-off configuration
  (``tests/cases/grade_cmd_lead_short.sh``), which fails item ``run/test=scan_command`` of the bench check
  with that line (``signoff run signoff/dcu_1ghz.toml --only faults``, 130 s, both faults caught).
- Bound by period. With the grant's bound at 10 cycles a ``pclk`` cycle set to 89 in a scratch copy, the run
  at 1000 ps fails 19 times (``grant took 90 cycles, above the bound of 89``). At ``+period_ns=1.25`` (8
  cycles a ``pclk`` cycle) the run fails with ``no command bounds``. At ``+period_ns=1.05`` (9.52 cycles)
  the bench as first changed took the nearer ratio's bounds and passed, which the review found (design
  review, section Release 1.3.1, case V1). The ratio must now lie within 0.02 of 9 or 10, and that run
  fails with ``no command bounds for 9.524 clk cycles a pclk cycle``.

Mutant 8 of the default draw
----------------------------

The grade's mutant check at the default draw, run on the fixed bench before any other change, left
mutant 8 alive, which release 1.2's check at 1111 ps catches: bit 0 of the zero engine's ``state`` stuck at
0 in ``state != IDLE``, the term of ``zero_busy``. ``zero_busy`` then falls for the one cycle of each scan
step in READ. At 1111 ps the ``starve`` run's STATUS reads happen to sample such a cycle. At 1000 ps a
``pclk`` cycle is exactly ten ``clk`` cycles, and the same reads sample the same point of each scan step,
so they never see it. The bench before the fix could not show this, since ``scan_command`` failed first.

The better test, at the end of the ``zeroing`` run, waits until the engine is idle (16,000 cycles, longer
than a whole scan of 2,048 steps of 7 cycles), releases one page at map word 2007 and reads STATUS back to
back until the page is FREE, stretching one ``pclk`` low phase by 0.37 ns at every read, so that the reads
sweep every phase of ``pclk`` against ``clk``. ``zero_busy`` must stay set. The test makes 592 reads at
1000 ps and 659 at 1111 ps, and passes on the design. The same change made by hand in a scratch copy of the
RTL fails it at both periods (``STATUS.zero_busy clear at read 34 while page 16061 waits for zero fill``).
A first form of the test, without the wait, missed the hand change: with that mutant the bench's earlier
wait for the zero engine ends during a scan, and the release then leaves a rescan pending, which holds
``zero_busy`` through the whole test. The ``zeroing`` run now takes 92,549 cycles at 1111 ps, within its
watchdog of 120,000.
