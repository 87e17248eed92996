Bench run map_drain and the map entry wait monitor
==================================================

Each map bank queues the words of the sequencer's and the zero engine's operations in a pending-update
buffer of three entries, and drains an entry in a port cycle that no lookup or command read takes. Every
lookup and command reads a waiting word through forwarding, so an entry that waits too long changes no
result at the ports. Release 1.2 as shipped drains the lowest valid entry first and gives a waiting
command read the free port cycle ahead of any drain, so an entry can wait as long as commands keep
arriving at its bank (run record Map bank buffer: model checker proof, section Entry wait). The fix of
the drain order records how often command reads have passed over each entry. An entry passed over twice
drains before the next command read, and drains go oldest first. A drain while a command waits leaves the
background wait count running. With the fix an entry drains within five background slots of becoming
valid, at most 5 x 66 = 330 cycles, since background work is refused the port at most 65 cycles in a row.

Monitor
-------

The bench patch of release 1.2 binds a monitor (``dcu_tb_map_wait``) into the bench, which reads
``entry_valid`` and ``drain_select`` of each ``g_map[b].map_bank``. It counts every entry's wait from the
first cycle in which the entry is valid to its drain cycle, both included. A drain that leaves the entry
valid with a newer word of its row ends that wait, and the next wait starts a cycle later. A wait above
330 cycles fails the run with the bank, the entry and the wait, and an entry still valid at the end of the
run is judged on its wait so far. Every run prints the longest wait as ``FIGURE map_entry_wait_max``.

Only the bench's make target (``make eco-bench``) binds the monitor in. The sign-off's bench must not
reach inside the design and also runs on netlists, which have no such registers, so the monitor's file is
not in the design description's bench files.

Run map_drain
-------------

Head 2 holds page 1309 (row 20 of map bank 3) and reads four lines of it in turn, one lookup a cycle,
while the other heads are quiet. The lines lie in four tag banks, so the release's sweep is not held up
as well. Map bank 3's port is then free only when its background work has waited 64 cycles, or when its
buffer is full. Two phases follow:

- Head 3 is granted 2,048 pages, rows 64 to 95 of every bank. The grant's walk comes back to bank 3 for
  each of its 32 rows, and each GRANT there queues a word.
- Head 0 releases page 666 (row 10 of bank 3), which head 1 also holds. The CLEAR queues the page's new
  word, and the map scan that the release starts reads all 2,048 words, 256 of them in bank 3. The scan
  finds no ZEROING page.

The run checks that head 2 kept the bank busy in both phases (at least 9 lookups in 10 cycles), and then
looks up both pages and every page of rows 64 to 95 in bank 3 from all four heads. It is a thirteenth run
of the bench target. The sign-off takes twelve runs at most, so the run is not in the design
description's list, where it would also run without its monitor.

Results
-------

We built the bench with the simulator from patched copies of the sources made as ``make eco-source``
does, with this branch's bench patch, on cores 12 to 14 (``BENCH_JOBS=3``):

- the fixed RTL: ``make eco-bench`` on this branch, with the fix of ``dcu_map_bank.sv`` in ``eco/rtl.patch``
  (not yet committed when run), on top of commit a39e184
- the shipped RTL: the same copy with ``eco/rtl.patch`` of commit a39e184, which leaves the map bank as in
  release 1.1, and the bench target run in that copy

No other file differs between the two copies. On the shipped RTL three runs fail::

   release:   BENCH ERROR cycle 32544: map bank 5 entry 0 drained after waiting 1396 cycles, above the limit of 330
   release:   BENCH ERROR cycle 32545: map bank 5 entry 2 drained after waiting 1402 cycles, above the limit of 330
   starve:    BENCH ERROR cycle 20485: map bank 1 entry 1 drained after waiting 399 cycles, above the limit of 330
   map_drain: BENCH ERROR cycle 2682: map bank 3 entry 2 drained after waiting 1144 cycles, above the limit of 330
   map_drain: map_drain: grant of 2048 pages took 1475 cycles, with 1413 lookups of head 2 to map bank 3
   map_drain: BENCH ERROR cycle 20308: map bank 3 entry 0 drained after waiting 16962 cycles, above the limit of 330
   map_drain: map_drain: release and map scan took 17572 cycles, with 17312 lookups of head 2 to map bank 3

In the grant, entry 2 of bank 3 waits while, by the RTL's drain order, entry 0 is drained and filled
again by each GRANT that follows (read from the RTL, not traced). The CLEAR's entry waits through the
whole scan, since each of the scan's reads of bank 3 takes the bank's background slot first. Every other check of the runs passed, as forwarding keeps every outcome right. On
the fixed RTL all thirteen runs pass.

============ =================== ================
run          shipped RTL         fixed RTL
============ =================== ================
workload     1                   1
latency      19                  19
denial       1                   1
order        1                   1
release      1,402 (fail)        199
starve       399 (fail)          262
miss         1                   1
apb          1                   1
core_reset   66                  66
apb_reset    2                   2
zeroing      1                   1
scan_command 1                   1
map_drain    16,962 (fail)       198
============ =================== ================

The table gives ``FIGURE map_entry_wait_max`` in ``clk`` cycles. The longest wait on the fixed RTL is
262 cycles, entry 1 of map bank 5 in ``starve``, which leaves 68 cycles to the limit. Every other figure
of the whole bench on the fixed RTL equals that of the same bench without the monitor (lookups, latency,
the misses and all of ``scan_command``'s command times). The sign-off's design and bench checks on the fixed
copy (``signoff run signoff/dcu_eco.toml --only design,bench``) passed its twelve runs, which build the bench
without the monitor, in 66 s.

Scan time
---------

The release and its scan take 31,493 cycles on the fixed RTL against 17,572 on the shipped RTL, while the
release itself ends at the same cycle on both, so the scan alone takes about 13,900 cycles longer. A
counter bound in for one run, not committed, counted the cycles from cycle 3,430 on in which bank 3 had the
scan's read waiting: 2,805 over 255 reads on the shipped RTL, and 16,722 on the fixed RTL. On the shipped
RTL the CLEAR's entry keeps background work pending between the scan's reads, so the bank's wait count
runs on and each read gets a slot about 11 cycles after it arrives. With the entry drained, the bank has
no background work between reads, and each read waits about 66 cycles. The fixed figure is what the
design plan's bound of 68 cycles for a background access gives (section Holds), and the shipped one
rests on the entry that never drains.

Cost
----

The monitor costs no time that we could measure. On the fixed RTL the twelve runs of the earlier bench
took 53.4 and 52.9 s with the monitor and 53.7 and 52.9 s without it, one run at a time on one core
for each build, in two passes that swapped the cores. Single runs moved by up to 10% between passes either way. ``map_drain``
itself takes 35,684 cycles and 4.1 s on the fixed RTL (21,763 cycles and 2.7 s on the shipped RTL). The
bench's build with the monitor took 1.5 minutes on three cores. The build without it was not timed alone.

Not checked
-----------

- The monitor is not in the sign-off's bench, so the gate-level runs, coverage and mutants do not see
  entry waits. Most mutants of the new drain order change no result at the ports, so the sign-off's
  mutant check will seldom catch them, and only this monitor and the proof of the map bank see them.
- The check of an entry still waiting at the end of a run has not been seen to fail. Every entry drained
  before the end of each run on both RTLs.
- The limit of 330 cycles takes the fix's proof figures (four other background accesses, 65 refused
  cycles) as given. The proof was not run again here.
- An earlier monitor, not committed, measured at most 198 cycles in ``starve`` on the shipped RTL (run
  record Map bank buffer: model checker proof). This monitor measures 399 there, while its figures for
  ``release`` (1,402) and the directed run (16,962) equal the earlier ones. The difference was not
  traced.
- Only one map bank is kept busy, by one head. Several busy banks with walks and scans at once are
  covered only by ``starve``, and a core reset while an entry waits only by ``core_reset``'s own traffic.
- ``make eco-owncheck`` builds the bench for its latency run from its own list of files, without the
  monitor.
