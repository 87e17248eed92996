Bench run scan_command on the frozen and the patched RTL
========================================================

The bench run ``scan_command`` gives grants and releases while the zero engine scans the map, fills
pages and marks them FREE. Since commit bb4bbc3 it checks the bounds of the DCU interface, section
Commands against zero fill and each other: a command given during the engine's work takes at most 101
cycles (one-page grant) or 418 (one-page release), plus 3 or 6 cycles for each further map word, and
less than twice the idle time of the same command measured in the same run. Each of the engine's map
commands must get the bus within 16 cycles of asking. The run checks this wherever the engine's timing
is known at the ports, at each FREE mark placed against a walk, at the mark and reads before pages of
words 2046 and 2047, and over a stream of commands.

We built the bench of commit bb4bbc3 with the simulator three times, and ran
``+test=scan_command +period_ns=1.111`` on each:

- the patched RTL of this branch (commit 6be65da), as part of the whole bench
- a scratch copy of ``rtl/`` with ``dcu_release_seq.sv`` of release 1.1 (branch main, blob 8f1c797)
- a scratch copy with ``dcu_release_seq.sv`` of release 1.2 before the patch (commit c843579)

No other RTL file differs between the three.

Release 1.1
-----------

The first one-page grant given while the scan reads words below 1700 ends only when the scan reaches
the first ZEROING page, at word 1700, and a release given as the next scan reads word 0 ends only at
that scan's first fill. The first failing lines are::

   first scan, middle words: grant head 1 first 832, 11681 cycles
   BENCH ERROR cycle 24535: first scan, middle words: grant took 11681 cycles, above the bound of 101
   BENCH ERROR cycle 24535: first scan, middle words: grant took 11681 cycles, not less than twice its idle 81
   BENCH ERROR cycle 31354: first scan, middle words: release64 took 2617 cycles, above the bound of 460
   BENCH ERROR cycle 31354: first scan, middle words: release64 took 2617 cycles, not less than twice its idle 414
   BENCH ERROR cycle 51665: FREE mark: grant64 took 135 cycles, above the bound of 122
   BENCH ERROR cycle 74529: word 0: release took 14712 cycles, above the bound of 418
   BENCH ERROR cycle 74529: word 0: release took 14712 cycles, not less than twice its idle 387
   BENCH ERROR cycle 88866: second scan, middle words: grant took 14109 cycles, above the bound of 101
   BENCH ERROR cycle 104097: second scan, middle words: release took 14425 cycles, above the bound of 418
   BENCH ERROR cycle 120001: watchdog: test scan_command still running after 120000 cycles
   BENCH FAIL

The long commands move the scan ahead of the run's plan, so the checks that depend on where the scan
is also fail (a grant of the page being filled, the page ahead of the second scan), and the run ends
at its watchdog after 120,000 cycles.

Long walks
----------

The first version of this run (commit 11aa98d) found that on release 1.2, commands of 512 and 4,096
pages fell into step with the scan. Each map command of the walk asked for the bank that the engine's
read had just taken, so the walk advanced one map word per step of the scan, about 8 cycles a word for
a grant against 2 on an idle unit. Commit 6be65da makes a zero engine command wait while its bank is
one of the four that the walk takes next, and the interface bounds were then set. On the bench of
commit bb4bbc3, release 1.2 fails the new bounds for 64, 512 and 4,096 pages (grant64 135 against
122, release64 476 against 460, grant512 585 against 290, release512 1,376 against 796, grant4096
2,365 against 1,634), and the patched RTL passes every check.

================================== ============ =============== ==============
figure (clk cycles)                idle unit    release 1.2     patched RTL
================================== ============ =============== ==============
one-page grant                     81           90              90
one-page release                   387          387             387
grant of 64 pages                  99           135             108
release of 64 pages                414          476             431
grant of 512 pages                 207          585             261
release of 512 pages               638          1,376           738
grant of 4,096 pages               1,106        2,365           1,511
grant per map word                 2.00         8.04            2.73
release per map word               3.98         16.07           5.48
FREE mark wait                                  5               5
stream delay, 347 engine commands               214             716
================================== ============ =============== ==============

The patch costs the engine more under a stream of commands (716 cycles over 347 map commands, 2.1 a
command), well within the 16 a command that the interface allows. ``FIGURE cmd_cycles_during_scan``
is the longest one-page command during the engine's work, 387 cycles on the patched RTL. The run takes
about 8 s of wall time on one core.

Checks seen to fail
-------------------

- The bounds and the twice-idle rule fail on both frozen versions, as listed above.
- The engine's bus wait was tried on a scratch mutant of the patched RTL, not committed, in which an
  engine command waits while any walk runs. The stream check alone did not catch it (2,053 cycles
  over 347 commands, within 16 each), so the run now places a 64-word walk a cycle ahead of a FREE
  mark, which on the mutant fails::

     BENCH ERROR cycle 48452: FREE mark behind a walk of 64 words: commands held the engine back by 127 cycles over 1 of its map commands, above 16 each

Not checked
-----------

- Lookups during the engine's work, so neither the 68 cycles that lookups may add for each map command
  nor the engine's bound of 500 cycles with lookups.
- The engine's map commands are seen only through the zero-fill channel, so the 16-cycle bound is
  checked for a single command only at the FREE marks. Elsewhere it is checked as a sum over the
  commands between two fills, which hides one long wait among many short ones.
- The idle times are measured, not checked. The interface gives them as figures, and for the grant of
  4,096 pages (512 map words) its 81 + 2(w - 1) gives 1,103 cycles where the run measures 1,106.
- Gate-level runs and the mutant check, which only the sign-off runs.
- The offsets that place a walk against the engine's map command are read from the RTL, not seen at
  the ports.
