Map bank buffer: model checker proof
====================================

Each map bank's pending-update buffer has three entries, and the bank raises its hold when the entries and
the staged write fill them. ``make check-map-buffer`` proves the buffer's control properties on one
``dcu_map_bank`` alone with SymbiYosys, and prints one PASS or MISS line a property. A proof passes only
on the job's own PASS, so an error, a time-out, an undecided proof or an unreached cover fails it.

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

Results
-------

Run on 21 December on cores 12 to 14, three tasks at a time, with PDR for the proofs and a bounded search
of 40 steps for the covers. A clock cycle takes two steps. The whole check took 55 s. Earlier runs, whose
wait counters ran on to 127, took 88 to 153 s while other work ran on those cores. A task's time runs from
its engine's start, since a task may wait for a free job slot first.

======================== ========================================================= ================== ======
task                     property                                                  result             time
======================== ========================================================= ================== ======
``background_bound``     background work is refused the port at most 68 cycles in  proved             46 s
                         a row
``command_bound``        a waiting command reads its row within 68 cycles          proved             54 s
``no_overflow``          a staged write finds its row's entry or a free entry      proved             13 s
``unique_rows``          no two valid entries hold the same row                    proved             8 s
``last_entry_written``   entry 2 is written                                        reached at step 21 2 s
``command_read_refused`` a command waits, the port is free and there is no room    reached at step 23 2 s
======================== ========================================================= ================== ======

The wait of 68 cycles is the design plan's (section Holds). One-off runs with lower limits, not part of
the check, found the exact figures. Background work is refused the port at most 65 cycles in a row (a
limit of 64 failed with a trace of 155 steps), and a command waits at most 66 cycles, counting its read
cycle (a limit of 65 failed). After 64 refused cycles the hold rises, and the lookup already issued for
the next cycle still passes, which makes 65.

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
- The wait bounds count port slots given to background work and a command's wait. They do not bound the
  drain of one entry. The drain takes the lowest valid entry, so by reading the RTL an entry above it can
  stay undrained while commands keep refilling the lower one. Its word is still forwarded, so no check
  sees an old state. This was not run.
- With the room test forced true, ``no_overflow`` still holds (one-off run, 12 s). The hold already frees
  a port cycle for a drain before the command's word arrives, so no property here depends on the room
  test, and only ``command_read_refused`` shows that it acts.
- The check and its bad input joined ``make signoff`` and the sign-off's faults after these runs, and both
  passed in the release run of release 1.1 (run record Release 1.1).
