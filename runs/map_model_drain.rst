Map pipeline model: drain by age
================================

Release 1.2 changes the map bank's pending-update buffer so that an entry no longer waits without bound
(run record Map bank buffer: model checker proof, section Entry wait). Each entry records that a command
read has passed it over once (passed) and twice (due). A due entry drains before the next command read.
Drains take a due entry first, then a passed one, then any valid one, the lowest index within a class. A
drain clears both marks, also when a newer word of the row keeps the entry valid. A drain while a command
waits no longer resets the background wait counter, and the hold's toggle uses the same reset. The map
pipeline model in ``eco/model.patch`` now follows these rules cycle by cycle, and ``make eco-model`` runs
it on the patched copy of the sources.

Model changes
-------------

- Each entry has the two marks and a count of the background accesses that the port served to others
  since the entry became valid or last drained.
- The port schedule reads a waiting command only when no entry is due, and the drain takes the entry of
  the bank's order.
- The model keeps the design's counter, which stops at ``WAIT_LIMIT``, apart from the count of cycles in
  a row in which background work was refused the port. The bound on the second (R4) is unchanged.
- The command slot counts the cycles that a command waits for its read.

Two invariants are new:

======================================== ====== ===========================================================
invariant                                figure meaning
======================================== ====== ===========================================================
entry waits at most ENTRY_WAIT accesses  2      command reads and drains of other entries while an entry
                                                waits
command reads within COMMAND_WAIT cycles 5      cycles from the command's first waiting cycle to its read,
                                                counting the read
======================================== ====== ===========================================================

An entry can be passed over by two command reads before it is due, and then only drains of other due
entries go ahead of it. With a drain of each other entry this gives 4 at the design's three entries,
which is the bank's proof figure, and 3 at the model's two. The model finds 2. With two entries, the
other entry can drain ahead only while both are valid, when there is no room for a read. The hold that
the full buffer raised then keeps lookups off the next two port cycles, so the entry drains after at most
one read. The command figure is ``WAIT_LIMIT`` + 3, as before the change. The counter reaches its limit, the
hold rises a cycle later, the lookup already issued still passes, and the read follows.

One-off runs with each figure lowered by one fail at once, so both are exact. Runs with higher figures
pass with the same state count. These runs were made on cores 9 and 10 with 2 threads and are not part
of ``make eco-model``.

================= ===================================================== =========== ======
figure            result                                                states      time
================= ===================================================== =========== ======
ENTRY_WAIT 3      no error                                              9,369,830   198 s
ENTRY_WAIT 2      no error                                              9,369,830   177 s
ENTRY_WAIT 1      entry wait invariant failed                           23,122      1 s
COMMAND_WAIT 6    no error                                              9,369,830   180 s
COMMAND_WAIT 5    no error                                              9,369,830   148 s
COMMAND_WAIT 4    command wait invariant failed                         579         0 s
================= ===================================================== =========== ======

Results
-------

``make eco-model`` was run on cores 8 to 11 with 4 threads, the project's setting, and before that on
cores 9 and 10 with 2 threads. Both models passed and all 26 model mutants were caught in both runs.

==================== ================== ========================= ========== ==========
run                  before the change  states and rules fired    4 threads  2 threads
==================== ================== ========================= ========== ==========
map pipeline         9,492,726 states,  9,369,830 and 31,025,646  89 s       143 s
                     88 s
release protocol     5,354,992 states   5,354,992 and 20,319,152  133 s      178 s
``make eco-model``                                                6 min 17 s 8 min 0 s
==================== ================== ========================= ========== ==========

The figures before the change are those of the design plan (section Map pipeline model). The whole
target includes the build and the run of every mutant, and each model alone stays well inside its
time-out of five minutes.

Mutants
-------

Three mutants undo the parts of the fix:

======================= ========================================= ================================== ========= ====
mutant                  change                                    caught by                          states    time
======================= ========================================= ================================== ========= ====
drain-lowest-first      drains the lowest valid entry             entry wait invariant               167,176   2 s
read-before-due-drain   a due entry no longer holds the read      entry wait invariant               25,940    1 s
drain-resets-wait       every drain resets the counter            command wait invariant             352,706   3 s
======================= ========================================= ================================== ========= ====

The counter's rule changes no drain order, so only the command's wait shows it. The twenty-three older
mutants are caught as before.

Not checked
-----------

- A probe that leaves the marks of an entry kept valid by a newer word at its drain was not caught. It
  passed with 12,195,574 states in 195 s on 2 threads. With two entries the write that keeps
  the entry comes from a read that found it alone, and while it stays due no other entry can be written,
  so the stale mark only adds one more drain of the same row, and the full hold frees the port for it.
  The same probe at three entries failed the command invariant in 15 s (961,504 states): a GRANT's entry,
  passed over by a READ and then by a MARK of its row, drains as the MARK's word replaces it, stays due,
  and the next command waits for a second drain. The probe is not a mutant of ``make eco-model``, since the
  model at its depth cannot see it. This is a weakness of the two-entry model.
- The model at three entries did not finish. A one-off run with ``ENTRY_WAIT`` 4 had explored 16.3
  million states without error when its time-out of 300 s stopped it on 2 threads, which is not a pass.
- Initialisation writes are not modelled, so neither is their part in the counter's reset.
- Liveness was not run. Progress rests on the two bounded waits and on R4.
- The bank's own proof was not run on the fixed RTL here, and the bank's command bound in cycles after the
  fix is not derived from the model.
