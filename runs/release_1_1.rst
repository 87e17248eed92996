Release 1.1
===========

Cause
-----

A model-checker proof of one map bank, made for the mutant record, showed that the fourth entry of the
bank's pending-update buffer was never written (run record Mutants at five draws, reason 4). The hold rose
when the entries and the staged write reached three, one below the depth, and the port cycle that it freed
always drained an entry before the next operation's word arrived. The room test for a command read was
therefore always true, and the entry's 65 flops and its clock gate in each of the eight map banks served no
function, which the requirements rule out.

Fix
---

Commit 1a3eaf9 gives each map bank three entries and raises the hold when the entries and the staged write
fill them. The hold still rises at a count of three, so lookups are held off at the same point as before, and
the room test now decides, while the buffer is full, that the port cycle drains an entry before the next
operation reads its row. The RTL is frozen again at that commit, and the outline of the first freeze stays.

The change was checked before the layout:

- ``make model``: the map pipeline model, brought to the new hold rule with two entries, passed with
  9,492,726 states in 88 s. At the design's three entries it had passed 39 million states without error
  when it was stopped at 600 s, which is not a pass.
- ``make model-mutants``: all 13 model mutants were caught in 54 s, the new one among them, which asserts
  that the last entry is never written.
- ``make check-map-buffer``: the six properties of the new proof passed in 60 s (run record Map buffer
  proof). With the hold of release 1.0 restored, both covers fail.
- The changed plan was reviewed against the requirements and the plan only (design review, section
  Release 1.1). The review found no fault in function, and the plan was fixed for its five cases.
- The function sign-off on the working tree (``--only lock,design,bench,coverage,mutants``) passed, and the
  mutants at five draws are in the run record Mutants at five draws, section Release 1.1.

Layout run 15
-------------

``make all THREADS=8 CPUS=0-7`` took the new RTL from synthesis to GDS, the views and the pictures in 3 min
15 s, with no change to any layout script. Synthesis reports 54,429 cells without the SRAMs, and the
floorplan step reads a utilization of 51.5% in the fixed outline. Global routing ended with no overflow, and
the ECO stage found nothing to repair (``reports/asap7/dcu/base/5_4_eco.txt``)::

   setup  SS  worst     43.5 ps  tns       0.0 ps
   hold   SS  worst     29.8 ps  tns       0.0 ps
   setup  FF  worst    298.6 ps  tns       0.0 ps
   hold   FF  worst      8.2 ps  tns       0.0 ps
   nothing to repair: the database is passed on unchanged

Sign-off of the working tree
----------------------------

``make signoff THREADS=8 CPUS=0-7`` ran in the working tree at commit 6644286, with the views of run 15
committed::

   PASS  rebuilt      6 of 6 items passed, 2 s
   FAIL  faults       16 of 18 items passed, 654 s
   FAIL  record       13 of 19 items passed, 0 s
           fail synth_cells: 54429, recorded as 56005 (within 1.12e+03)
           fail timed_endpoints: 69934, recorded as 72061 (within 1.44e+03)
   SIGNOFF FAIL dcu (not signed off): 29 passed; failed: faults, record; not applicable: frozen, antenna, levels

The record held release 1.0's figures, which the release run records anew. The two faults
``slow_nets_ports`` and ``model_setup_shifted`` stopped before their check ran. The proof's make include was
merged into the working tree while the sign-off was running, and their copies, made later, had the new
Makefile but not the file that it includes (``Makefile:13: tb/formal/formal.mk: No such file or
directory``). Every other check passed, among them slack, clocks, electrical, ir, drc, lvs,
equiv, gatesim, bench, coverage and mutants. The whole target took 61 minutes on 8 threads.

Every own check that ``make signoff`` ran passed, with 179 PASS lines and no MISS: ``check-floorplan``,
``clock-report`` (on the clock tree's database, ``clk`` 300.8 to 342.6 ps and ``pclk`` 337.2 to 339.6 ps),
``owncheck`` (Vt mix, scan chains and shift, ports at SS and FF, latency by bank, the port timing model at
SS and FF), ``check-reset-x`` on the RTL and the routed netlist, ``check-scan-four-state``, ``path-report``
and ``exception-report``. The map buffer proof joined ``make signoff`` after this run had started, and it
passed on its own with six PASS lines. ``make final-report`` on the routed database gave the insertion
delays in the table below (``clk`` skew 41.3 ps, ``pclk`` 3.2 ps) and the flow's own worst slacks of the
runs table (setup +43.5 ps at SS, hold +8.6 ps at FF).

Release run
-----------

We cloned commit a8200df, tagged ``v1.1``, into a new folder, linked its ``build`` to a new, empty folder, and
ran

::

   make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record
   taskset -c 0-7,12-14 signoff run signoff/dcu.toml -j 6 --release --out build/signoff/release

one after the other on the same build. The second started once the first had written the record, while our
own checks were still running. ``make signoff`` took 84 minutes and the release run 59, with the
two sharing the machine.

::

   PASS  rebuilt      6 of 6 items passed
   PASS  faults       19 of 19 items passed
   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record     (make signoff, --record)
   SIGNOFF PASS dcu: 31 passed; not applicable: frozen, antenna, levels                      (--release)

The recorded figures equal those of the working tree's sign-off of run 15, and the committed views equal the
rebuilt ones. The clone's netlist, final DEF and path and exception reports equal the working tree's byte
for byte. Every own check that ``make signoff`` runs passed, the map buffer proof among them, with 186
PASS lines and no MISS. ``.ci/run`` passed in another fresh clone of the same commit, with an empty ``HOME``
and only ``PATH`` and ``TERM`` set, on three cores (``ci: 5 passed, 0 failed``, 16 minutes).

Figures
-------

=========================================== ==================== ====================
figure                                      release 1.0, run 14  release 1.1, run 15
=========================================== ==================== ====================
cells after synthesis (sign-off ``size``)   56,005               54,429
cells placed                                64,767               62,572
standard-cell area, sign-off                11,135 um²           10,736 um²
utilization at the start                    52.0%                51.5%
wire length                                 564,700 um           545,932 um
timed endpoints, under an exception         72,061, 7,472        69,934, 7,442
setup, ``func`` and ``shift`` at SS         +94.7 ps, +153.2 ps  +50.9 ps, +110.7 ps
hold at SS and FF                           +31.7 ps, +7.8 ps    +29.0 ps, +7.9 ps
clock skew, sign-off                        28.4 ps              24.6 ps
``clk`` insertion delay, routed             300.4 to 342.6 ps    294.0 to 335.4 ps
``pclk`` insertion delay, routed            319.7 to 326.2 ps    327.1 to 330.3 ps
power, ``workload`` run at SS               119.7 mW             119.1 mW
static IR drop, VDD and VSS                 0.98%, 0.96%         0.98%, 0.96%
SLVT share                                  2.9%                 0.5%
=========================================== ==================== ====================

Release 1.0's figures are those of its release run (run record Sign-off of release 1.0). The worst setup
path at SS is of the same kind in both, from a media ready input through the credit count's adder to a
count register of the response crossbar. In run 15 it runs from ``media2_req_ready`` and takes 446 ps of
logic after its input delay of 500 ps, and it has 44 ps less margin than run 14's.

Not checked
-----------

- ``signoff run`` was not run on the two ECO cases of layout run 15 (run record ECO stage, runs E4 and E5).
- TT timing was not read, as before.
