Map bank buffer: model checker proof
====================================

Each map bank's pending-update buffer has three entries, and the bank raises its hold when the entries and
the staged write fill them. ``make check-map-buffer`` proves the buffer's control properties on one
``dcu_map_bank`` alone with SymbiYosys, and prints one PASS or MISS line a property. Release 1.2 adds the
tasks ``entry_bound`` and ``quiet_bound`` as a test change in ``eco/formal.patch``, so they run on the
patched copy of the sources (``make eco-owncheck``), while release 1.1's check keeps its six tasks.
``entry_bound`` failed on the map bank that both releases shipped at first (section Entry wait), and the
release 1.2 patch now changes the bank's drain order (section Fix), with four more tasks and a cover for the
fixed bank. A proof passes only on the job's own PASS, so an error, a time-out, an undecided proof
or an unreached cover fails it.

Harness
-------

The properties module in ``tb/formal`` is bound into ``dcu_map_bank`` and reads its registers directly.
Two wrappers are replaced for the proof:

- The entry registers run on the clocks of ``dcu_clock_gate``, which wraps a kit cell. A latch model of
  the cell's function stands in for it, and the job runs with the clock as a free input, so that the gated
  registers load only on an enabled edge. The cell's timing is not modelled.
- The SRAM wrapper is a blackbox, and its read data is a free input at every step. The properties are
  about control, and the command's merged word only decides whether an update is queued.

The assumptions are these, and every other input (commands, lookups, rows, pages, opcodes and masks) is
free:

- ``rst_n`` is low in the first cycle. It is free after that, so resets in mid-traffic are included.
- The issue arbiter sends no lookup (``lookup_valid`` low) in the cycle after the registered ``hold`` is
  high.
- ``scan_en`` is low at every step.
- For ``entry_bound`` only, INIT_ALL is accepted only as the bank's first command after reset. The
  sequencer sends it only in its INIT state, which it enters from reset alone and leaves for good once
  every bank has taken the command, and the zero engine sends only READ and FREE. Without it the harness
  could start INIT_ALL beside a waiting entry, which would then wait for 256 initialisation writes. The
  report checks that this assumption stands in that task's model and in no other.

Results
-------

Run on 22 December on cores 8 to 10 (``make check-map-buffer OWNCHECK_CPUS=8-10 FORMAL_JOBS=3``), three
tasks at a time, with PDR for the proofs and a bounded search of 40 steps for the covers. A clock cycle
takes two steps. The whole check took 112 s and failed, with ``entry_bound`` as its one miss (section
Entry wait). A task's time runs from its engine's start, since a task may wait for a free job slot first.

======================== ========================================================= ================== ======
task                     property                                                  result             time
======================== ========================================================= ================== ======
``background_bound``     background work is refused the port at most 68 cycles in  proved             62 s
                         a row
``command_bound``        a waiting command reads its row within 68 cycles          proved             109 s
``no_overflow``          a staged write finds its row's entry or a free entry      proved             6 s
``unique_rows``          no two valid entries hold the same row                    proved             7 s
``entry_bound``          at most three other background accesses are served while  **failed**         3 s
                         an entry waits
``quiet_bound``          with no command in the bank, at most two other entries    proved             12 s
                         drain while an entry waits
``last_entry_written``   entry 2 is written                                        reached at step 21 1 s
``command_read_refused`` a command waits, the port is free and there is no room    reached at step 23 2 s
======================== ========================================================= ================== ======

The six tasks of the earlier check took 55 s on cores 12 to 14 when they were first run, and 89 s on
cores 8 to 10 just before the new tasks were added. With the new tasks the whole check took 54 to 132 s
in five runs, and ``command_bound`` alone took 39 to 129 s. Its job from the earlier check, run beside
the new one on another core, also took 120 s, so the spread comes from the load on the machine and from
PDR's sensitivity to the order of the netlist, not from the new tasks. The check then stayed well inside
its time-out of 290 s. In the first release run of the fixed release 1.2 (commit 95da364), release 1.1's
``command_bound`` ran past its task time-out of 240 s in the clean copy of the sign-off fault
``map_buffer_hold_early``, while sign-off ran its other faults beside it, and the fault failed. Both
releases' checks have since had a task time-out of 600 s and a job time-out of 900 s.

The wait of 68 cycles is the design plan's (section Holds). One-off runs with lower limits, not part of
the check, found the exact figures. Background work is refused the port at most 65 cycles in a row (a
limit of 64 failed with a trace of 155 steps), and a command waits at most 66 cycles, counting its read
cycle (a limit of 65 failed). After 64 refused cycles the hold rises, and the lookup already issued for
the next cycle still passes, which makes 65.

Entry wait
----------

A map bank drains its lowest valid entry first, and the port schedule reads a waiting command ahead of
any drain whenever an entry is free. The existing bounds count port slots given to background work as a
whole, so they do not see one entry that waits while others are served. ``entry_bound`` bounds each
entry's own wait.

The wait runs from the cycle in which the entry becomes valid to its drain. A drain that leaves the entry
valid with a newer word of the same row ends the wait too, since the older word has then reached the
SRAM. The wait is counted in background accesses (command reads, drains and initialisation writes) that
the port serves to others meanwhile. We derive the limit from what can be ahead of an entry when it
becomes valid: the two other entries of the buffer and the one command that a bank holds. If the port
served background work in the order in which it arrived, the entry would drain at the latest in the
fourth background slot after it became valid, so at most three accesses may overtake it. Background work
is refused at most 65 cycles in a row (section Results), and the entry keeps background work pending, so
a slot comes at least every 66 cycles and the limit equals a wait of 4 x 66 = 264 cycles. No assumption
on the command rate is made, because the rates that the sequencer and the zero engine reach still hold an
entry for ever (below).

The property fails on the bank as it stands. PDR found this trace of 22 cycles (43 steps) in 3 s. A
command is taken in the cycle in which ``cmd_valid`` and ``cmd_ready`` are both high, and the SRAM data of
the trace makes every command except the last READ change its word.

======= ================ ============================== ==========================================
cycle   ``lookup_valid`` command taken (op, row, mask)  bank
======= ================ ============================== ==========================================
0       0                                               reset
1       1                FREE, 80, 10
2       0                                               reads row 80
4       0                GRANT, 20, 80                  stages row 80
5       0                                               reads row 20, entry 0 holds row 80
7       1                GRANT, 45, 01                  stages row 20
8       0                                               reads row 45, entry 1 holds row 20
10      0                MARK, 45, 01                   stages row 45, drains entry 0
11      0                                               reads row 45, entry 2 holds row 45
12      0                                               drains entry 1
13      0                GRANT, fb, 40                  stages row 45, drains entry 2, which stays
14      0                                               reads row fb, overtakes entry 2 (1)
16      1                GRANT, fb, 80                  stages row fb
17      0                                               reads row fb (2), entry 0 holds row fb
19      0                READ, 00, 00                   stages row fb, drains entry 0 (3), which stays
20      0                                               reads row 00 (4)
21      0                                               drains entry 0 again, assertion fails
======= ================ ============================== ==========================================

Every cycle not listed has a lookup and takes no command. Entry 2 waits from cycle
14, while three command reads and two drains of entry 0 take the port. The trace has both causes: a
command that waits takes the free port before any drain, and the lowest entry, refilled, drains ahead of
a higher one.

No limit holds. Two one-off runs, not part of the check, drove the bank with a fixed periodic pattern of
lookups and commands, at command rates that the map command bus can reach. The SRAM read every page as
FREE.

- A READ every 56 cycles, after one GRANT, the zero engine's rate while it scans the eight banks in turn
  (seven cycles a word). Lookups fill every cycle but the command read, and their rows are free. PDR
  proved in 92 s that entry 0, once written, is never drained, and a cover reached the written entry at
  step 115 (39 s).
- A GRANT every 16 cycles, the fastest that a walk returns to one bank (eight banks, one command every two
  cycles on the bus), with the port left free for the command read and for one drain a period. The second
  GRANT takes row 1 and every other one row 0. Its entry is never drained, since every drain takes entry
  0, which the next GRANT fills again. PDR did not decide the unbounded proof in 20 minutes, so we fixed
  every other input and ran the pattern as a cover to its fifth period (87 s). The bank's state at the
  starts of the fourth and fifth periods was equal in all 96 of its signals, so the run repeats for ever
  with the entry undrained.

With commands at least 17 cycles apart, changing ops only and a row that no entry holds, as a walk sends
them, PDR still failed ``entry_bound`` (404 s, an entry overtaken four times in 28 cycles).

In the unit the wait is bounded only by the length of the command stream to a bank. A monitor of every
entry's wait, bound into the bench for these runs and not committed, measured:

- in the bench's ``release`` run, 1,402 cycles for entry 2 of map bank 5, overtaken by 22 command reads
  and 3 drains while lookups used 1,376 of those cycles
- in the ``starve`` run, at most 198 cycles
- in a directed run written for this test, 16,962 cycles for the CLEAR's entry in map bank 3, overtaken by
  the map scan's 256 reads of that bank (the scan took 16,762 cycles). Head 2 read a page of bank 3 every
  cycle while head 0 released another page of that bank. Head 1 also held that page, so the scan found
  nothing to fill.

Every run passed, since forwarding gives each lookup and command the newest word, and no check in the
unit waits for the buffer to empty. The cost is an entry held for the length of a map scan, about
256 x 66 cycles, and longer when releases follow each other and their scans run back to back. The design
plan's sentence that a background SRAM access waits at most 68 cycles (section Holds) holds for the
port's slots and for a command, but not for a drain.

What holds
~~~~~~~~~~

``quiet_bound`` counts the same accesses over cycles with no command in the bank (``command_busy`` low)
and no staged write. It is proved: at most two other entries drain first. A one-off run with a limit of
one failed in 2 s, on an entry that waited for the other two to drain, so two is the exact figure. Once a
bank's commands stop, every entry therefore drains within three background slots, at most 3 x 66 = 198
cycles.

``tests/cases/map_buffer_drain_keeps.patch`` frees a drained entry only while the buffer is full, so in a
quiet bank the lowest entry drains again and again. On a copy of the project with the patch applied the
check took 74 s. ``quiet_bound`` and ``entry_bound`` failed in 2 and 3 s, while the four older proofs and
both covers passed, so only the new properties see that drain.

Fix
~~~

The release 1.2 patch gives each entry two flags. A command read marks every valid entry as passed over,
and an entry that is passed over again becomes due. A due entry drains before the next command read,
drains go to due entries first, then passed ones, then any valid one, and a drain clears both flags, also
when a newer word keeps the entry valid. A drain while a command waits no longer starts the background wait
count again. Each command writes at most one entry, so the flags order the entries by age. Giving every
drain priority over a command read would have been simpler, but a command could then read only while one
entry waits, and the third entry would never be written.

Against the derivation above, the fixed bank lets two command reads pass an entry, the second of which
arrived after the entry was written, so the limit of ``entry_bound`` is four: the two older entries and two
command reads. A limit of three fails (one-off run, trace of 33 steps), so four is the exact figure. The counter change keeps a waiting command
within 68 cycles, since the drain of a due entry would otherwise start the count of 64 cycles again.

``command_bound`` was no longer decided: PDR ran 25 minutes on it, and a bounded search of 175 steps found
no trace. Two lemmas, each proved as a task of its own, close it as assumptions of that task alone, where
the report checks that they stand:

- ``wait_counted``: while a command waits, the background wait counter counts every cycle or stands at its
  limit, so it is never behind the command's own wait (3 s).
- ``flags_held``: only a valid entry is passed over, only a passed entry is due, and at most one entry is
  due (70 s).

With them ``command_bound`` is proved in 29 s. A third task, ``entry_pending``, proves that a valid entry
keeps the bank's background work pending, the step by which the hold's wait of 64 cycles counts for a
waiting entry. It was added for the sign-off's mutant 98, which drops that term and which every other task
passed (run record Mutants at five draws). The cover ``due_entry_first`` reaches a drain of a due entry
while a command with room waits, which shows that the new rule acts.

Run on 22 December on cores 0 and 1 (``make check-map-buffer`` on the patched copy, two tasks at a time):

======================== ========================================================= ================== ======
task                     property                                                  result             time
======================== ========================================================= ================== ======
``background_bound``     background work is refused the port at most 68 cycles in  proved             71 s
                         a row
``command_bound``        a waiting command reads its row within 68 cycles          proved             29 s
``wait_counted``         the wait counter keeps up with a waiting command          proved             3 s
``flags_held``           the flags belong to valid entries, at most one due        proved             70 s
``no_overflow``          a staged write finds its row's entry or a free entry      proved             37 s
``unique_rows``          no two valid entries hold the same row                    proved             8 s
``entry_bound``          at most four other background accesses are served while   proved             75 s
                         an entry waits
``quiet_bound``          with no command in the bank, at most two other entries    proved             2 s
                         drain while an entry waits
``last_entry_written``   entry 2 is written                                        reached at step 21 2 s
``command_read_refused`` a command waits, the port is free and there is no room    reached at step 23 1 s
``due_entry_first``      a due entry drains while a command with room waits        reached at step 23 2 s
``entry_pending``        a valid entry keeps background work pending               proved             0 s
======================== ========================================================= ================== ======

``entry_pending`` joined the check after this run. The whole check with it took 109 s on cores 12 to 14.

The whole check took 166 s on cores 8 to 11 with three tasks at a time, and ``background_bound`` alone
163 s there, beside other runs, within the task time-out of 600 s that both releases' checks now have.

An entry therefore drains within 5 x 66 = 330 cycles of being written, the limit of the bench's monitor
(run record Bench run map_drain). A command's read still comes within 68 cycles, so the interface's
bounds, which rest on that figure, stand.

Bad inputs of the fixed bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these patches, applied to the patched copy after ``eco/rtl.patch``, undoes one part of the fix or
of the drain, and the check fails on it (one-off runs, two tasks at a time):

=========================================== ============================================= ==============================
patch                                       change                                        tasks that fail
=========================================== ============================================= ==============================
``map_buffer_read_before_due.patch``        a waiting command reads ahead of a due entry  ``flags_held``, ``entry_bound``, ``due_entry_first``
``map_buffer_drain_resets_wait.patch``      every drain starts the wait count again       ``wait_counted``
``map_buffer_marks_kept.patch``             a drain that a newer word follows keeps the   none decided, see below
                                            entry's flags
``map_buffer_drain_keeps.patch``            a drained entry stays valid unless the buffer ``flags_held``, ``entry_bound``, ``quiet_bound``
                                            is full
``map_buffer_entry_not_pending.patch``      waiting entries are not background work       ``entry_pending``
=========================================== ============================================= ==============================

With ``map_buffer_drain_resets_wait.patch`` the task ``command_bound`` still passes, because it assumes
``wait_counted``, which fails. The check as a whole fails, as it must.

``map_buffer_marks_kept.patch`` is not caught by a trace. Every property that was decided on it held, and
``entry_bound`` was still undecided when its time-out of 600 s ended the task, so the check fails by the
time-out alone. The change costs the kept entry one more drain, which ``command_bound`` allows. The map
pipeline model catches it only in a one-off run at three entries (run record Map pipeline model: drain by
age), so this fault is caught by no committed check, and we list it as a weakness.

Hold one entry below full
-------------------------

``tests/cases/map_buffer_hold_early.patch`` restores the hold of release 1.0, raised at one entry below
full. On a copy of the project with the patch applied, the check failed in 82 s:

::

   MISS  last_entry_written: the last entry of the buffer is written, not reached (FAIL) in 8 s
   MISS  command_read_refused: the room test refuses a command read while the port is free, not reached (FAIL) in 11 s
   check-map-buffer: FAIL, see build/formal/map_buffer.txt

The four proofs still passed. A cover that fails is only unreached within 40 steps, so both covers were
then run once as proofs of their negation. PDR proved in 20 s that entry 2 is never written, and in 29 s
that the room test never refuses a command read. On the design itself the same proof of entry 2 fails at
step 21.

Release 1.0
-----------

The same check on the map bank of commit 81478bd (four entries, hold one entry below full) failed in
242 s. ``unique_rows``, ``background_bound`` and ``command_bound`` were proved. Both covers were unreached,
and ``no_overflow`` ran into its time-out of 240 s, which counts as a miss. It was still undecided in a
one-off run of 900 s. The negated covers were proved once by hand: entry 3 is never written (27 s) and the
room test never refuses (48 s). Since an overflow needs all four entries valid, the first of these also
shows that this buffer never overflows.

Not proved
----------

- The harness holds one bank. The arbiter's rule is assumed and is not proved on ``dcu_req_xbar``.
- The data path is not checked: forwarding, the newest word and lost updates rest on the map pipeline
  model (design plan, section Map pipeline model) and on the bench.
- Scan shift, initialisation's word values and the deny reasons are outside the properties.
- ``entry_bound`` and ``quiet_bound`` count accesses, not cycles. Their figures in cycles rest on the
  refused-cycle figure of 65, which came from a one-off run, since the check proves only 68. A direct proof
  of the quiet wait in cycles, with a limit of 140, was still undecided after 20 minutes of PDR.
- With the room test forced true, ``no_overflow`` still holds (one-off run, 12 s). The hold already frees
  a port cycle for a drain before the command's word arrives, so no property here depends on the room
  test, and only ``command_read_refused`` shows that it acts.
- The check and its bad input joined ``make signoff`` and the sign-off's faults after the first runs, and
  both passed in the release run of release 1.1 (run record Release 1.1). The bad inputs of the fixed bank
  were run by hand and are not sign-off faults.
