Mutants at five draws
=====================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and the bench
must catch 26 and 14 of them. Sign-off uses the default draw. We ran the check at the default draw and at
seeds 2 to 5, each on its own::

   signoff run signoff/dcu.toml --only mutants [--seed N] -j 3 --out build/signoff/mut-sN

on the bench of commit cf6d605 (before) and again on the bench of commit 5ee2f83 (after). The RTL and
the draws did not change between the two, so each seed drew the same mutants both times.

======= ================= ================= ================= =================
draw    all, before       control, before   all, after        control, after
======= ================= ================= ================= =================
default 28 of 30          18 of 20          28 of 30          19 of 20
2       28 of 30          19 of 20          28 of 30          20 of 20
3       25 of 30          17 of 20          29 of 30          19 of 20
4       26 of 30          16 of 20          28 of 30          19 of 20
5       27 of 30          16 of 20          28 of 30          19 of 20
======= ================= ================= ================= =================

Seed 3 was one under the bar before, and every draw now passes both bars. Each after run took 7 to 8 minutes on three cores, and in each one all twelve bench runs passed with no mutant on. Coverage stayed at 99.0% of lines and 98.0% of branches.

New checks
----------

- STATUS.count_error is compared with the bench's own record of completions that arrived with nothing
  outstanding, after every command and at the end of every run. Before, the bench read it only after
  initialisation and in the ``apb`` run.
- ``counts`` (a new run): every head, in both epochs, has 2,100 READs taken by the media side with their
  completions held back, which then arrive one a cycle while about 700 denials of the same head arrive at
  random gaps. The count must never report an error.
- ``order`` run, after its first test: a head whose media channel is stalled fills its eight slots, and the
  other heads' requests to those sets must wait. For all 12 ordered pairs of heads, a head that waits on a
  set goes ahead of a later request of the head that holds it, and of two waiting heads the one that waited
  longer goes first.
- ``core_reset`` run, after its first test: ``rst_n`` falls at 17 points, 15 to 63 cycles after a grant's
  CMD write, across the end of the grant. RESULT must read either aborted or the grant's own result, and
  both outcomes must occur.
- ``release`` run, after its first test: five fills back to back in every tag bank put an update in the
  fourth buffer entry, and reads of those lines must hit through forwarding. Then eight releases each run
  beside one tag bank that a READ stream slows to half its sweep rate, and the first READ of the released
  line in set 255 after the release must miss. In every tag bank, a set with head 0's line in way 0 and head
  1's in way 1 is swept twice, and the second release must still drop head 0's line.
- ``starve`` run: besides 90% of its rate over a whole release, every head beside saturated banks must take
  at least 501 lookups in every window of 512 cycles (one slot lost in 64, and three more for the map
  commands and the window's edges), as the design plan's bound on background work gives.
- ``zeroing`` run: once zero fill has ended, a grant of the filled row must take every page, since a filled
  page is FREE.

The bench has twelve runs, which is as many as sign-off allows, so the new tests of ordering, core resets and
releases run after the first test of those runs, in the same simulation. All twelve take 27.8 s on one core.

Survivors
---------

Every survivor at any draw before the new checks, with what answers it. "Caught" names the run that now
fails on it in the after run of the same draw.

===== ==== =================================== ========================================================= ================================
draw  #    place                               change                                                    now
===== ==== =================================== ========================================================= ================================
0     11   ``dcu_reset_sync.sv:13``            ``core_reset_apb.stage1`` never reset                     not observable (1)
0     29   ``dcu_map_bank.sv:321``             ``check_lookup`` stuck at 1 in map bank 2's verdict       not observable (2)
0     94   ``dcu_release_seq.sv:374``          head 2 epoch 1 ``at_zero`` inverted                       caught, ``counts``
0     98   ``dcu_map_bank.sv:147``             pending entries left out of map bank 0's background work  not observable (3)
2     5    ``dcu_map_bank.sv:408``             ``drain`` stuck at 0 in map bank 4's drain select         not observable (4)
2     21   ``dcu_map_bank.sv:409``             ``draining`` term stuck at 0 in map bank 1                not observable (4)
2     104  ``dcu_apb_regs.sv:379``             result hold of ``error`` also loads outside CORE_RUN      caught, ``core_reset``
3     2    ``dcu_tag_bank.sv:195``             tag bank 7 ``starve_count[2]`` inverted                   not observable (5)
3     16   ``dcu_req_xbar.sv:109``             set reservation term stuck at 0                           caught, ``order``
3     21   ``dcu_release_seq.sv:350``          bit 11 of head 2 epoch 1's count stuck at 0               caught, ``counts``
3     24   ``dcu_tag_bank.sv:296``             tag bank 1 forwards nothing from buffer entry 3           caught, ``release``
3     29   ``dcu_tag_bank.sv:162``             tag bank 4 reports its sweep done at once                 caught, ``release``
3     102  ``dcu_apb_regs.sv:379``             result hold condition inverted (``pages``)                caught, ``core_reset``
3     104  ``dcu_tag_bank.sv:162``             tag bank 2 ``read_sweep`` stuck at 0 in the job's end     not observable (6)
3     106  ``dcu_tag_bank.sv:200``             tag bank 2 ``job_served`` stuck at 0 in its starve count  caught, ``starve``
4     12   ``dcu_sync.sv:15``                  reset value 1 in the command request synchronizer         not observable (7)
4     14   ``dcu_map_bank.sv:197``             map bank 1 ``command_op[2]`` stuck at 0 (FREE as READ)    caught, ``zeroing``
4     17   ``dcu_tag_bank.sv:225``             tag bank 1 set address bit 7 inverted                     not observable (8)
4     29   ``dcu_tag_bank.sv:380``             tag bank 6 sweep write of head 0's writer bit inverted    caught, ``release``
4     95   ``dcu_req_xbar.sv:257``             head 0 slot 7 register enable inverted                    caught, ``order``
4     99   ``dcu_req_xbar.sv:257``             head 2 slot 5 register enable stuck at 0                  caught, ``order``
4     101  ``dcu_release_seq.sv:457``          zero scan requested again in every state                  survives (9)
4     110  ``dcu_release_seq.sv:374``          bit 3 of the count less two stuck at 0                    caught, ``counts``
5     7    ``dcu_release_seq.sv:467``          ``page_count[11]`` forced to 1 while idle                 not observable (10)
5     12   ``dcu_sync.sv:15``                  the same reset value, second stage                        not observable (7)
5     26   ``dcu_tag_bank.sv:195``             tag bank 6 ``starve_count[4]`` stuck at 1                 caught, ``starve``
5     93   ``dcu_req_xbar.sv:257``             head 2 slot 4 register enable inverted                    caught, ``order``
5     103  ``dcu_release_seq.sv:374``          head 2 epoch 0 ``at_one`` inverted                        caught, ``counts``
5     104  ``dcu_release_seq.sv:347``          head 2 epoch 0 ``at_one`` stuck at 1                      caught, ``counts``
5     109  ``dcu_tag_bank.sv:232``             tag bank 7 init write ignores a drain                     not observable (11)
===== ==== =================================== ========================================================= ================================

The mutants marked not observable are not counted as catches. The reasons:

1. ``core_alive`` on the APB side still falls at once and rises one ``pclk`` edge early. It releases the
   ready synchronizer, which then samples ``init_done`` at 0 for hundreds of cycles, gates ``core_seen``
   together with that synchronizer's output, which is 0 in that window, and sets ``core_lost``, which
   changes ``apb_slverr`` and ``apb_rdata`` only while ``apb_ready`` is low, where the interface leaves
   them free. Short ``rst_n`` pulses give the same.
2. The map verdict goes only to the tag banks, which use it only with their compare of the same lookup.
   The map check and the tag compare of one lookup run in lockstep from the same issue register, so
   ``check_lookup`` is 1 whenever the verdict is read.
3. Pending map updates no longer count as waiting background work, so bank 0 raises its hold less often
   and lookups pass more often. Every lookup still reads pending updates through forwarding, and commands
   still count, so a command still waits at most 68 cycles. The specification bounds throughput from
   below only.
4. Both change only the drain select of entry 3 of a map bank's pending-update buffer, which is never
   valid. A model-checker proof of the map bank alone, unbounded, with the arbiter's rule that no lookup
   issues in the cycle after ``hold`` as its only assumption, found that entry 3 is never written, and the
   same set-up reaches entry 2. That harness was a scratch file. A one-off run of the proof kept since
   release 1.1 (``make check-map-buffer``) proved the same on release 1.0's bank (run record Map buffer proof).
5. Inverting bit 2 only reorders the count's values within each group of eight. The count still reaches
   63 after exactly 63 steps, and ``starved`` is its only use.
6. The sweep job can end at most two cycles early, and only when its last step follows an idle cycle. That
   step's compare and write do not depend on the job flag, and the sequencer waits seven more cycles
   before it flips the epoch.
7. The synchronizer gives one command request pulse in the first cycles after a core reset, while
   ``init_done`` is 0, so no command starts. The pulse only loads the command registers, which every real
   command loads again.
8. Every access of the bank uses the same inverted set, so set s is kept in row s + 128 or s - 128
   consistently. Initialisation writes every row, and the sweep visits every set once in another order,
   which the interface leaves free.
9. Observable, but only after the zero engine's first full scan, which fills all 16,384 pages (67,108,864
   commands, at least 75 ms). The engine would then scan again and again. No short run reaches it.
10. The forced bit acts only while the sequencer is idle without a command. Every command leaves idle
    through a fresh load of the count, and the count is read only outside idle.
11. An initialisation job starts only after a core reset, which empties the buffers, and no lookup issues
    before initialisation ends, so nothing waits to drain during it.

Found on the way
----------------

- The map bank's room test for a command read is always true, and the fourth entry of each map bank's
  pending-update buffer is never written (reason 4). Its flops and clock gate, in each of the eight map
  banks, serve no function. The entry stayed in release 1.0 as a listed weakness, and release 1.1 takes it
  out (section Release 1.1).
- The tag banks' fourth and fifth entries are used, and the new ``release`` checks reach both.
- The zero-fill check of the bench treats a pending sweep as done, so a zero fill that starts before a bank
  has swept would not be flagged there. The sweep checks through lookups after each release cover this
  case in the ``release`` run.

Release 1.1
-----------

Release 1.1 changed the map bank's buffer to three entries (commit 1a3eaf9) and left the bench as it was at
5ee2f83. We ran the five draws again on that RTL, with the same commands, on three cores each:

======= ================= =================
draw    all               control
======= ================= =================
default 28 of 30          19 of 20
2       30 of 30          20 of 20
3       29 of 30          19 of 20
4       28 of 30          19 of 20
5       28 of 30          19 of 20
======= ================= =================

Every survivor is one of the table above, at the same place and with the same change, and its reason stands:
default 11, 29 and 98, seed 3 2 and 104, seed 4 12, 17 and 101, and seed 5 7, 12 and 109. Lines in
``dcu_map_bank.sv`` moved down by one. Seed 2 drew other mutants at numbers 5 and 21 on the new RTL, and the
bench caught both (``counts`` and ``workload``), so the two survivors of reason 4 have no counterpart, since
the entry that they changed is gone. The default draw's bench, coverage and mutant runs passed in the
sign-off of the working tree at 6644286.

Release 1.2
-----------

The check at seeds 4 and 5 on the RTL of release 1.2 left a survivor in control logic at
``dcu_release_seq.sv:465``: the condition of the INIT_WAIT state inverted in the logic of ``init_done``.
Initialisation then ends about 7 cycles after the map and tag jobs start, so heads are ready while most map
words and tag sets still hold what they held before the reset. The ``core_reset`` run read only row 0
after its resets, which initialisation writes first, so none of its lookups could see this.

The run now has a third test, between its first and the resets across the end of a command. Every head is
granted the last map row (pages 16,320 to 16,383, which initialisation writes last) and map row 128, and
fills 24 lines in tag sets 244 to 255, with a WRITE on every third. A core reset follows, first with
``media_clean`` set and then without. Each head's 24 READs of its lines are valid through the reset, so
they are accepted from the first cycle of ready on. Every one must be denied with reason 1, since the
pages are FREE or ZEROING after initialisation, and none may be forwarded. The first request of each head
must be accepted in the first cycle of ready and take 7 cycles. Between the two resets the pages are
granted again, and every line must miss. The interface bounds the rise of ready from above only (within 512
cycles of the reset's end), so the test sets no lower bound and relies on the outcomes.

We inverted the condition by hand in a scratch copy of the RTL, not committed, and built the bench against
it. The ``core_reset`` run fails::

   BENCH ERROR cycle 11165: head 0 tag e55 addr ff005ff8 op 0 forwarded, expected deny1
   BENCH ERROR cycle 11165: head 0 tag e55 addr ff005ff8 op 0: hit 1 way 0 dirty 0, expected hit 0 way 0 dirty 0

In a scratch bench that runs the new test alone after start-up, the mutant forwards all 96 READs after
each of the two resets, with hits on the lines cached before them, and denies none. The patched RTL denies
all 192 with reason 1. The whole bench passes on the patched RTL, twelve runs in 62 s, and the
``core_reset`` run also passes with the simulator's seeds 1 to 8.

The hand inversion also fails the ``core_reset`` run of the bench of commit b88eaa0, at two checks that do
not aim at it: a STATUS read after a short ``rst_n`` pulse, and the resets across the end of a grant, which
all gave aborted results. The sign-off's mutant survived, so the hand inversion may differ from it. The
first of these checks is a weakness of the bench.
After a short ``rst_n`` pulse the run's loop of accesses may have a CMD write taken once initialisation has
ended, and it then expects ``STATUS.cmd_busy`` to read 0 at once, where the interface lets it read 1
until that command has ended on both sides. The loop takes that path only when initialisation ends
before it sees ``core_ready``, and the patched RTL passes the run in every case we ran. The check is left
as it is.

The five draws on release 1.2's patched copy, with the bench of the patch (the default draw in the ECO's
sign-off of the working tree at cc1959b, seeds 2 and 3 on the same bench, seeds 4 and 5 again on the bench
with the new test, each on three cores):

======= ================= ================= ==========================================
draw    all               control           survivors and their reasons
======= ================= ================= ==========================================
default 29 of 30          19 of 20          11 (1), 98 (3)
2       30 of 30          20 of 20          none
3       29 of 30          19 of 20          2 (5), 107 (6)
4       28 of 30          20 of 20          12 (7), 17 (8)
5       28 of 30          18 of 20          7 (10), 12 (7), 104 (12), 110 (11)
======= ================= ================= ==========================================

Survivor 107 of seed 3 and 110 of seed 5 are the earlier 104 and 109 of those seeds, at the same places.
Survivor 104 of seed 5 is the sign-off's own mutant at ``dcu_release_seq.sv:465``, which the new test does
not kill, since it differs from the hand inversion:

12. The mutant takes the INIT_WAIT arm of ``init_done``'s logic in every state but INIT_WAIT, so
    ``init_done`` rises one cycle late, in the first idle cycle after INIT_WAIT, where the wait has expired,
    the sequencer is idle and every tag job is done. Heads become ready 280 cycles after the core reset's
    end instead of 279, and ``STATUS.core_ready`` follows at the same or the next ``pclk`` edge. The
    interface bounds the rise of ready from above only (within 512 cycles), every lookup outcome and latency
    is unchanged, and no command can be waiting in that cycle, because CMD is refused until
    ``STATUS.core_ready`` has risen. Like reason 3, this is a timing change that the interface leaves free.
    It was found by rebuilding the sign-off's mutated model with two probes in a copy of the bench, in all
    12 runs with and without the mutant.

Release 1.2 with the drain by age
---------------------------------

The release 1.2 patch now also changes the map bank's drain order, with the flags ``entry_passed`` and
``entry_due``. We ran the five draws again on the patched copy of commit 233a3b7 (``make eco-source``),
each on three cores, with the default draw also running the bench and coverage::

   signoff run signoff/dcu_eco.toml --only bench,coverage,mutants -j 3 --out build/signoff/mut-default
   signoff run signoff/dcu_eco.toml --only mutants --seed N -j 3 --out build/signoff/mut-sN

The RTL and bench patches did not change after that commit. Every draw passes both bars:

======= ================= ================= ========================================== ========
draw    all               control           survivors and their reasons                time
======= ================= ================= ========================================== ========
default 29 of 30          19 of 20          11 (1), 98 (3)                             775 s
2       30 of 30          20 of 20          none                                       506 s
3       29 of 30          19 of 20          2 (5), 106 (6)                             478 s
4       28 of 30          20 of 20          12 (7), 18 (8)                             678 s
5       28 of 30          18 of 20          7 (10), 12 (7), 104 (12), 110 (11)         598 s
======= ================= ================= ========================================== ========

Every survivor is one of the release 1.2 table above, at the same place and with the same change.
Survivors 106 of seed 3 and 18 of seed 4 are the earlier 107 and 17. The twelve bench runs pass in 46 s,
and coverage is 99.1% of lines (1,149 of 1,160) and 98.3% of branches (393 of 400). Three drawn mutants
changed the new drain logic, and the ``zeroing`` run caught all three: the command and initialisation terms
of ``starve_reset`` inverted (default 23 and seed 2 1) and ``|entry_passed`` inverted in ``drain_pick``
(seed 4 0). No draw reached the flag registers or ``drain_due``.

Survivor 98 removes pending entries from the bank's background work, which the drain by age relies on, so
we checked its reason again. On the fixed bank it also undoes the entry's wait bound. With no command in
bank 0 and a lookup in every cycle, an entry drains only when the buffer fills, so it waits as long as the
lookups last. Forwarding still gives every lookup and command the waiting word, and a waiting command still
reads its row within 68 cycles, so reason 3 stands for the sign-off's bench. We made the same change by hand
in every map bank of a scratch copy, not committed. The entry-wait monitor of ``make eco-bench`` fails the
``release``, ``starve`` and ``map_drain`` runs on it (1,166, 829 and 342 cycles against its limit of 330),
and no other run fails. The patched bank passes all 13 runs, with 262 cycles at most. The monitor reads
registers inside the map banks, so it can't join the sign-off's bench. The map buffer proof passed on the
hand change in all eleven tasks, since its background wait is the bank's own ``background_pending`` and
``entry_bound`` counts accesses and not cycles. As a better test the proof now has ``entry_pending``, a
valid entry keeps background work pending, which is proved on the patched bank and fails on
``tests/cases/map_buffer_entry_not_pending.patch``, the same change in every bank (run record Map bank
buffer: model checker proof).

The 1 GHz grade at 1000 ps
--------------------------

The grade has release 1.2's RTL and bench, run with ``clk`` at 1000 ps. Before release 1.3.1 its bench's run
``scan_command`` failed at that period for its own placement of its command writes, so its mutants were
never drawn. With the lead of a timed write taken from time (run record Timed command writes placed by
time) we ran the five draws on the grade's copy of the sources (``make grade-source``), each on three
cores::

   signoff run signoff/dcu_1ghz.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/g-mut-default
   signoff run signoff/dcu_1ghz.toml --only mutants --seed N -j 3 --out build/signoff/g-mut-sN

The first run at the default draw, on the bench with the new lead alone, caught 28 of 30. Its survivor 8
sets bit 0 of the zero engine's state to 0 in the term ``state != IDLE`` of ``zero_busy``, which release
1.2's check at 1111 ps catches in the ``starve`` run. At 1000 ps a ``pclk`` cycle is exactly ten ``clk``
cycles, so the bench's STATUS reads sample the same point of every scan step and never see the one cycle
in which ``zero_busy`` falls. The ``zeroing`` run now ends with STATUS read through a whole scan with the
phase of ``pclk`` swept against ``clk`` (the same run record, section Mutant 8 of the default draw). On the
bench of commit ec61ad7, with all five draws side by side on the machine's 15 cores, every draw passes both
bars:

======= ================= ================= ========================================== ========
draw    all               control           survivors                                  time
======= ================= ================= ========================================== ========
default 29 of 30          19 of 20          11, 98                                     475 s
2       30 of 30          20 of 20          none                                       404 s
3       29 of 30          19 of 20          2, 106                                     449 s
4       28 of 30          20 of 20          12, 18                                     448 s
5       28 of 30          18 of 20          7, 12, 104, 110                            538 s
======= ================= ================= ========================================== ========

Every draw drew the same mutants as release 1.2's, and every survivor is one of release 1.2's at the same
place and with the same change, whose reasons in the tables above stand. The sign-off's twelve bench runs
pass at 1000 ps with no mutant on, and coverage is 99.1% of lines (1,149 of 1,160) and 98.3% of branches (393 of 400), as at
1111 ps.

Metal revision 0x01 at 1000 ps
------------------------------

Metal revision 0x01 (``dcu_1ghz_meco``) has the grade's RTL with the ``zero_done`` change, and its bench is
the grade's with the tests of ``zero_done`` and the revision at the end of the ``apb`` run (run record Spare
cells and metal revision 0x01). We ran the five draws on the change's copy of the sources (``make
meco-source``) in the working tree at commit d7c253f, each on three cores::

   signoff run signoff/dcu_1ghz_meco.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/m-mut-default
   signoff run signoff/dcu_1ghz_meco.toml --only mutants --seed N -j 3 --out build/signoff/m-mut-sN

======= ================= ================= ========================================== ========
draw    all               control           survivors                                  time
======= ================= ================= ========================================== ========
default 29 of 30          19 of 20          11, 98                                     529 s
2       30 of 30          20 of 20          none                                       449 s
3       29 of 30          19 of 20          2, 106                                     514 s
4       28 of 30          20 of 20          12, 18                                     492 s
5       28 of 30          18 of 20          7, 12, 104, 110                            595 s
======= ================= ================= ========================================== ========

Every draw drew the grade's mutants, and every survivor is one of release 1.2's at the same place and with
the same change, whose reasons in the tables above stand. No draw put a mutant in the change's logic: its two
registers and few terms are a small part of the RTL, and the draw follows each expression's own text.
Coverage is 99.1% of lines and 98.3% of branches, and no line or branch of the change is left unreached.

Since the draws miss the change, the bench's own ten faults in the change were made by hand in scratch
copies of the RTL, each run against the new tests at 1000 ps while they still stood in a run of their own,
before they moved to the end of the ``apb`` run:

================================================================ ==================================
fault                                                            result
================================================================ ==================================
set on the fall of ``zero_busy`` alone, without the release term caught by the release behind a scan
no ``core_ready`` condition                                      caught by the core reset cases
a clear wins over a set at the same edge                         caught by the W1C at the set edge
``zero_done`` left out of ``apb_irq``                            caught by the ordinary release
the bit not cleared by an APB reset                              caught by the reset cases
set on the rise in place of the fall                             caught by several checks
set one edge late                                                caught by the lag behind STATUS
grants hold the level too                                        caught by the ordinary release
a write to bit 0 clears bit 2                                    caught by the write of 3
the seen level not reset by ``presetn``                          survives
================================================================ ==================================

The survivor changes nothing at the ports. After an APB reset the seen level follows the level again at the
first edge, while ``STATUS.core_ready`` reads 0 for the two edges of the synchronizers' refill, and a fall
is taken only while ``core_ready`` is 1. The first of these faults did not fail the ordinary release either,
since ``zero_busy`` rises before a release ends; only the case behind a running scan tells the two apart.
The hand-made copies were not kept.

The tall part at 1000 ps
------------------------

The tall part (``dcu_tall``) has metal revision 0x01's RTL with its own ID and revision ties, and its bench
is revision 0x01's with the ID 0x0DC0_0200 and shorter waits where the interface bounds them (run record The
tall part). Neither patch changed after commit 8413d1b. We ran the five draws on the tall part's copy of the
sources (``make tall-source``) in the working tree on 23 December, each on three cores::

   signoff run signoff/dcu_tall.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/tall-function
   signoff run signoff/dcu_tall.toml --only mutants --seed N -j 3 --out build/signoff/tall-mut-sN

======= ================= ================= ========================================== ========
draw    all               control           survivors                                  time
======= ================= ================= ========================================== ========
default 29 of 30          19 of 20          11, 98                                     464 s
2       30 of 30          20 of 20          none                                       367 s
3       29 of 30          19 of 20          2, 106                                     457 s
4       28 of 30          20 of 20          12, 18                                     426 s
5       28 of 30          18 of 20          7, 12, 104, 110                            508 s
======= ================= ================= ========================================== ========

Every draw drew the grade's and revision 0x01's mutants, and every survivor is one of release 1.2's at the
same place and with the same change (the survivor notes name the same lines and terms as the grade's draws),
whose reasons in the tables above stand. No draw put a mutant in the revision's tie cells, which are cells
and not RTL expressions, or in the ID's constant. The bench's ``apb`` run reads the ID and fails on revision
0x01's RTL (the sign-off fault ``tall_meco_rtl``). Coverage is 99.1% of lines (1,156 of 1,167) and 98.3% of
branches (397 of 404).

Not checked
-----------

- Mutants were drawn at five seeds only. Survivor 101 of seed 4 needs a run of at least 75 ms and was not
  run.
- Seeds 2 and 3 of release 1.2 ran on the bench before the new test of the ``core_reset`` run, and the
  default draw's figures come from the bench without it too. The release run's default draw ran with it.
- The proof behind reason 4 and the enumeration of the count's values behind reason 5 were run outside the
  project, and reasons 1 to 3 and 6 to 11 rest on reading the RTL.
- Seed 3's first run with the drain by age was ended from outside after 388 s, and its figures come from its
  second run.
- No mutant was drawn in ``entry_passed``, ``entry_due`` or ``drain_due``. A mutant there that only reorders
  drains would change entry waits alone, which the sign-off's bench can't see.
- The grade's draws at 1000 ps ran in the working tree on the committed bench. A release run draws the
  default only.
- The tall part's draws ran in the working tree; a release run draws the default only.
- Metal revision 0x01's draws ran in the working tree, and none reached the change's logic. Its ten faults
  were made by hand and are not part of any committed check.
- The tag banks' ``compare_lookup`` without its reset passes every bench run of the sign-off and CI, which
  start every register at zero and read the tag SRAM's unknown output as zero, so a draw of it would survive.
  From random starting values the bench fails on it at 3 of 16 seeds. The four-state reset check catches
  it, and CI runs that check (run record Compare valid without reset).
