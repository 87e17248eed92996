Compare valid without reset
===========================

A one-line fault in the tag bank passed every step of CI at commit d0deac0: the reset of the compare
stage's lookup valid (``compare_lookup <= 1'b0``, line 269 of ``rtl/dcu_tag_bank.sv``) removed. No bench
run failed on it. This record gives what the fault does, why our bench runs pass it, and the tests that
fail on it. No RTL changed.

What the fault does
-------------------

Without its reset, ``compare_lookup`` keeps its value through a core reset. At power-up that is an arbitrary
value, and after a core reset in mid-traffic it is 1 when a lookup was in its tag compare cycle as ``rst_n``
fell. Where it is 1, the compare stage runs once more in the first cycle after the reset ends, with what its
other registers and the tag SRAM's output hold at that time. At power-up these are arbitrary too, and after
a reset the SRAM's output is the model's unknown word, since the SRAM was not read in the reset's last cycle.

- The round-robin pointer advances if the word shows four valid ways and no hit, the op fills (a READ or a
  write that misses) and the map verdict allows it. The interface (section Lookup outcome) has the pointer
  start at 0 after a reset, so the next miss on a full set of that bank takes the next way where the
  specification gives way 0.
- The lookup's fill enters the pending-update buffer and is written to the SRAM two cycles later.
- ``result_valid`` rises for one cycle, which nothing reads: the join takes its valid from the issue delay
  line, which the reset cleared.
- The buffer's count takes the lookup for one cycle, below the level that raises the hold.

A real macro gives some word, so the fault can change the part's outputs after the power-up reset and after
a core reset in mid-traffic.

Why our bench runs pass it
--------------------------

The sign-off's bench builds with unknowns given their value at run time and runs without random values, and
our bench target uses the simulator's default, so in both every register starts at zero and the SRAM's
unknown word is zero. At power-up the stale valid is then 0. After a core reset in mid-traffic the repeated
compare sees four invalid ways: no hit, victim way 0, and no step of the pointer. Its fill is the only
trace. The fill reaches the SRAM at the third edge after the reset's end, and eight cycles later the
initialisation job writes that set again, as it writes every set. A core reset lasts at least two ``clk``
edges, since the synchronizer releases it at the second edge after ``rst_n`` rises, and the first edge
clears every request of the SRAM's port, so the SRAM is not enabled at the second.

We tried a bench test of the mid-traffic case before reaching this. On a scratch copy of the tall part's
sources at 1000 ps, the ``core_reset`` run got a test that fills one set of tag bank 5 with five READ misses,
lets rst_n fall while a sixth is in its compare cycle (timed from the edge that took it, and seen at the
compare valid with a probe of the copy), and then fills the set five times again, expecting the fifth fill
in way 0. It passed with the fault and without it. Probes of the copy showed the word at zero, the pointer
at 0, the fill's write of set 0 one cycle after the reset and the initialisation's write of set 0 eight
cycles after that. The test was not kept.

With ``test_mode`` at 1 the synchronizers are bypassed, and an ``rst_n`` pulse across one edge would let
the repeated compare read a real word. The interface defines ``test_mode`` 1 for shift mode only, so no
bench run uses it for lookups.

Bench runs from random starting values
--------------------------------------

From random starting values the bench fails on the fault, through the victim way after the power-up reset.
We built release 1.1's bench (the bench of ``design.json``) as the sign-off builds it, with the simulator's
``--x-initial unique --x-assign unique``, once on ``rtl/`` of f355d3a and once with
``tests/cases/compare_lookup_without_reset.patch`` applied, and ran each of its 12 tests at seeds 1 to 16
with one more plusarg, ``+verilator+rand+reset+2``, which gives every register without a reset, and every
unknown value such as the SRAM's word in a cycle without a read, a random value instead of zero:

::

   bench +verilator+seed+1 +verilator+rand+reset+2 +test=miss +period_ns=1.111

================================ ============= ============= ===========================================
sources                          start         runs failed   first error of a failing run
================================ ============= ============= ===========================================
``rtl/`` of f355d3a              random        0 of 192
with the fault                   random        19 of 192     a miss given way 1 where way 0 is expected
with the fault                   zero          0 of 192
================================ ============= ============= ===========================================

With the fault, the failing runs are the tests ``miss``, ``order``, ``release``, ``core_reset``,
``apb_reset`` and ``counts`` at seeds 1, 11 and 12, and ``denial`` at seed 11 (for example ``miss`` at seed
1: ``BENCH ERROR cycle 3477: head 0 tag 800 addr 5a13c000 op 0: hit 0 way 1 dirty 0, expected hit 0 way 0
dirty 0``, then more wrong ways). Each failing run's first error is one way off,
which is one step of the pointer. The other 13 seeds pass every test, and a failing seed fails in most
tests, which points to the power-up state rather than to a test's own traffic. Neither the sign-off's
bench nor our bench target passes that plusarg. The builds and runs were made in a scratch folder and are
not kept.

The four-state reset check
--------------------------

Our four-state simulation from unknown state (``make check-reset-x``, RTL and routed netlist) shows the
fault at the ports. At power-up the compare valid stays unknown through the reset, so in the first cycle
after it the buffer's write is unknown, then its entry valid bits, its drain and the initialisation's
writes. The initialisation never counts a set, and heads never become ready. The check passed the fault
before: it waited up to 1000 cycles for ready without judging the wait, and judged ready only at its end,
after a later core reset had brought the heads up (806 core samples on the RTL, 4,718 with the fault).

The check now requires the heads to be ready within 512 cycles of the end of each core reset (interface,
section Resets), counted from the rise of ``rst_n`` plus the synchronizer's two edges. Its mid-traffic core
reset now falls at the fifth falling edge of ``clk`` of its traffic, while the first lookups are in their
tag compare cycle, and the wait for ready starts at the rise of ``rst_n``.

=========================================== ============================= ==========================================
input                                       check before                  check after
=========================================== ============================= ==========================================
RTL of release 1.1, 1.2, revision 0x01 and  PASS                          PASS, heads ready 278 cycles after the end
the tall part                                                             of each core reset
the fault                                   PASS                          MISS: heads ready 0000 512 cycles after
                                                                          the core reset at power-up ended
the fault with its reset kept at the first  PASS                          MISS: heads ready 0000 512 cycles after
reset only (scratch copy)                                                 the core reset in mid-traffic ended
=========================================== ============================= ==========================================

The last row shows that the mid-traffic reset catches the fault also from a known start, where the stale
valid is 1 and only the SRAM word is unknown. That copy needs a flag that RTL has no use for, and it is not
kept.

What stands where
-----------------

- ``tests/cases/compare_lookup_without_reset.patch`` is the fault as a bad input of the check. It is a fault
  of release 1.1's sign-off (``compare_lookup_without_reset``, command ``make check-reset-x-rtl``), and
  ``make reset-x-fault`` fails unless the check fails on it with the line above.
- CI's new step ``reset-x`` runs the RTL half of the check on the RTL of release 1.1, release 1.2 (which the
  grade shares), metal revision 0x01 and the tall part, then ``make reset-x-fault``. It took 1.2 s on two
  cores here. With the fault in ``rtl/``, every one of its RTL runs fails.

What was run
------------

The build folder was empty at the start of the session. From 10:11 to 10:17 on 26 December the five
layouts were built again from their sources with the settings of the release run: release 1.1 (run 18, ``make
finish handoff place-def``) and then the grade and revision 0x01 (G7 and M5) on CPUs 0 to 7 with 8 threads, and
the tall part (T8) and then release 1.2's ECO (E22, 6 threads) on CPUs 8 to 14. The working tree then held
d0deac0 with the check's changes, none of which is an input of a layout. At 10:21 ``make signoff
SIGNOFF_FLAGS=--record`` started at commit 3f9ba94 with a clean tree. It rebuilt nothing and ran every
sign-off and own check in its two branches:

::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_1ghz: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_1ghz_meco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_tall: 30 passed; not applicable: frozen, antenna, levels, record

The sign-offs took 34 min (``dcu``), 33 min (``dcu_eco``), 31 min (``dcu_1ghz``), 38 min
(``dcu_1ghz_meco``) and 29 min (``dcu_tall``), and the run ended at 12:48 with exit 2 for that one miss. Release 1.1's ``faults`` check
passed 21 of 21 items, among them ``compare_lookup_without_reset`` ("the command exited with 2 and printed
'MISS  heads ready 0000 512 cycles after the core reset at power-up ended'") and ``valid_without_reset``.
``rebuilt`` passed in each, and ``--record`` left ``runs/signoff.csv`` unchanged, so every figure equals
release 1.8.1's. Every own check passed on all five layouts, the four-state reset check on each RTL and
each routed netlist with it, but the tall part's FF model comparison, which misses the same three
``rst_n`` arcs to ``media1_req_valid`` by the same 0.01 to 0.13 ps as in release 1.8.1 (``signoff/pending``).

``.ci/run`` in a fresh clone of 3f9ba94 with an empty HOME, on CPUs 12 to 14 beside the tall part's
sign-off, passed 10 of 10 steps in 19.5 min (``reset-x``: pass, 2 s). With the fault applied to ``rtl/`` of
that clone, ``make ci-reset-x`` failed at its first run, on release 1.1's RTL.

Not done
--------

- The bench runs that the sign-off and CI make start every register at zero and read the SRAM's unknown
  word as zero, so they pass the fault. If the sign-off's mutant check drew it, it would survive for that
  reason; the sign-off's proof, which cuts the SRAM out, would not replace it. Only the runs from random
  starting values above show it, at 3 of 16 seeds.
- The four-state check catches the fault through unknown values that stay unknown in simulation. It does
  not show the pointer's step itself, which needs a known word with four valid ways in that cycle.
- The probes and the bench test above ran on scratch copies and are not kept.
