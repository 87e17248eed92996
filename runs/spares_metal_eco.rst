Spare cells and metal revision 0x01
===================================

Release 1.4 adds spare cells to the 1 GHz grade's routed layout (layout run G3) and proves them with one
metal-only change, metal revision 0x01 (``dcu_1ghz_meco``), which adds the ``zero_done`` interrupt and sets
``ID[7:0]`` to 0x01 (design plan, section Spare cells and metal revisions). Both were built on 23 December
with ``make grade-layout`` and ``make meco-handoff meco-synth`` on CPUs 4 to 7 with 4 threads, and signed off
in the working tree. Times are in ps.

Layout run G3
-------------

``flow/spares.tcl`` reads G2's final database and places 25 clusters of 22 cells on a grid of 44.6 um, in
filler and decap sites only. Sixteen grid points over a macro or its halo moved sideways to the nearest rows,
by at most 3.9 um. The first attempt at routing the ties failed: two pins of one spare could not be reached,
since held M2 wiring of other nets covered them. The script now keeps spares off fillers that lie under other
nets' M1 and M2 wiring or their first two via levels, so the clusters in the centre band spread wider (c11 is
12 by 10 um). The 25 tie nets are then routed on M2 and M3 in a session of their own with every other net
held as special wiring (``flow/route_held.tcl``), in 8 s with no violation left, and spliced into the DEF::

   added 550        removed 515 fillers and decaps        refilled 604 fillers
   spare flops skipped: 50                                every scan flop lies on a chain (16465 of 16465)
   worst 40.99 um at site centre 225.207 92.475           mean 16.32 um       (2,033,978 sites)

The whole step takes 27 s. Reading the DEF back into a database first put the supply pins ahead of the signal
pins, so the abstract listed VDD and VSS first and no longer equalled release 1.2's. ``flow/load_routed.tcl``
now makes the two supply pins again at the end, and G3's LEF equals release 1.2's byte for byte.

Sign-off of G3 in the working tree (commit 0931a0e) gave ``SIGNOFF PASS dcu_1ghz: 32 passed``. Its frozen
table compares G3 with G2's final DEF::

   PASS  frozen       19 of 19 items passed
         note: clock_tree: frozen.except allows 50 changes
   figures: cells_added=525 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

The 50 changes are the spare flops, which sign-off counts as sinks of the tree although their clock pins are
tied. Sign-off counts 525 cells added against the 550 spares placed; the difference of 25 is one cell a
cluster. The 25 cells are most likely the clusters' tie-high cells ``spare_cNN_tiehi_1``: they are the only
spares with no net at all. In G3's final DEF each of the 25 is a component on no net, and G3's final
netlist lists each as ``TIEHIx1_ASAP7_75t_R spare_cNN_tiehi_1 ();``, while every other spare, the tie-low
cells among them, has at least one connection. This was read from the DEF and the netlist of the layout
that ``make grade`` builds (23 December, the same sources as the release run of 6c92560); no sign-off
report states the rule by which a cell with no connection is left out of the count, so it is an inference.
The tall part's spares have the same make-up.

================================= =================== =================== ==========
figure (sign-off)                 G2                  G3                  change
================================= =================== =================== ==========
setup, ``func`` at SS             +39.7 ps            +39.7 ps            0
hold at FF                        +5.5 ps             +5.5 ps             0
setup, ``shift`` at SS            +192.7 ps           +192.7 ps           0
clock skew                        30.1 ps             30.1 ps             0
clock latency (sign-off)          319.8 ps            319.8 ps            0
static IR drop                    1.03%               1.03%               0
power                             125.35 mW           125.35 mW           0.00%
leakage                           2.789 mW            2.791 mW            +0.05%
placed cells                      62,761              63,311              +0.88%
cell area                         10,786.8 um2        10,850.6 um2        +0.59%
utilization                       55.97%              56.10%              +0.23%
wire length                       547,469 um          547,855 um          +0.07%
bench, simulation of all runs     28.1 s              29.3 s              +3.9%
================================= =================== =================== ==========

G2's figures are its sign-off in the working tree of release 1.3.1, equal to the release run's. Only the
simulation time moved by more than the record's 2%, and it is the bench's run time on a loaded machine, not
a figure of the layout. Every figure of ``runs/signoff.csv`` for ``dcu_1ghz`` stayed within 2%, and the
sign-off's record check passed. The flow's own report reads +25.6 ps setup at SS and +6.5 ps hold at FF on
both layouts. The port timing models gain the spares' 63.8 um2 of area, and their arcs move by up to
0.68 ps at SS, 0.45 ps at TT and 0.32 ps at FF from the tie wires' coupling (the commit message of 80931e2
gave these as under 0.03 ps, which was wrong).

Every own check passed on G3: floorplan, LEF pins against release 1.2's, spare distance (bound 42 um), Vt,
scan trace and shift in two and four states, latency, ports at SS and FF, port timing model at SS and FF,
reset-x, path and exception reports. The grade's faults ``grade_spare_cluster_removed`` (cluster c15 taken
out, worst 62.05 um) and ``grade_flop_off_chain`` (a flop without the prefix off a chain) fail as they must.

.. image:: pictures/grade_spares.png
   :width: 500

The picture (``make grade-spare-picture`` on G3) shows the macros in grey, the rows in green and each
cluster's cells in red within its box.

Metal revision 0x01
-------------------

``make meco-layout`` first checks the 17 nets of the base layers that the change names against their
functions on G3's netlist (``17 nets, 0 missed``), then ``flow/metal_eco.tcl`` maps ``meco/zero_done.tcl``
onto the free spares nearest to ``irq_reg`` and ``rdata_reg[0]`` and ``[2]``::

   used SDFHx1_ASAP7_75t_L 2      used INVx1_ASAP7_75t_R 4      used NOR2x1_ASAP7_75t_R 5
   used NAND2x1_ASAP7_75t_R 4     used OAI21x1_ASAP7_75t_R 2    used OAI22x1_ASAP7_75t_R 1
   spares used 18 (clusters c04 and c05)
   moved rdata_reg[12]/SI, rdata_reg[0]/D, rdata_reg[2]/D, _094918_/A2
   nets routed again 24, nets tapped 15

The 24 nets routed again whole are the change's 18 new nets, the four nets that lost a pin and the two tie
nets whose spares were taken, all on M2 and M3; the 15 tapped nets keep their wiring and are joined to the
new pins at one of their vias. The change adds 1,070 um of wire, all of it on M2 and M3. Routing took 8 s and left no violation but the 253 landings
of the tapped nets' held wiring on their own old pins, which the step sets aside by rule.

Three attempts decided the method:

- Routing every changed net again whole on M2 and M3 left V3 to M7 changed, since 11 of the nets that the
  change touches had wiring on M4 and above, two of them (``_037522_`` and ``net109``) up to M7, and the old
  wiring went with them.
- Taps on the middle of a wire's M2 or M3 shape gave connected wiring, and sign-off's routing and LVS checks
  passed, but extraction found ``_037918_``'s parasitics partial, since the new path joined the old one off
  its nodes. A tap now sits on a via of the old wiring.
- Two nets that had to be routed again whole still reached V3 to M5: chain 7's scan-in of ``irq_reg`` and
  ``irq_reg``'s D. The chain is now cut at ``rdata_reg[12]``, whose scan-in net lies on M1 to M3, and
  ``zero_done`` joins ``irq_reg``'s gate at its OR input, whose net lies on M1 to M3 too.

Sign-off of revision 0x01 in the working tree (commit 43f0a56) passed every check but the record, which
had no row yet for the configuration::

   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed       16473 of 16473 registers' next states proved equal
   PASS  gatesim      24 of 24 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39

The frozen table holds the base layers and V3, M4 to M9 and V4 to V8 unchanged against G3. The ``apb`` run,
with the tests of ``zero_done`` and the revision, passes on the change's RTL, its synthesized netlist and
its layout netlist, and fails at the ID read on G3's RTL (fault ``meco_base_rtl``).

================================= =================== =================== ==========
figure (sign-off)                 G3                  revision 0x01       change
================================= =================== =================== ==========
setup, ``func`` at SS             +39.7 ps            +39.7 ps            0
setup, ``func`` at FF             +233.6 ps           +234.8 ps           +1.1 ps
hold at SS                        +29.4 ps            +29.7 ps            +0.3 ps
hold at FF                        +5.5 ps             +5.4 ps             -0.1 ps
clock skew                        30.1 ps             30.1 ps             0
clock latency (sign-off)          319.8 ps            320.2 ps            +0.4 ps
static IR drop                    1.03%               1.03%               0
power                             125.35 mW           125.35 mW           0.00%
wire length                       547,855 um          548,925 um          +0.20%
registers                         16,471              16,473              +2
bench, simulation of all runs     29.3 s              39.7 s              +36%
flow's report, hold at FF         +6.5 ps             +6.0 ps             -0.5 ps
================================= =================== =================== ==========

The simulation time grows with the ``apb`` run's new tests, about 110,000 cycles, and is just under the 40 s
that sign-off asks for (36.8 s in the release run; it noted 41 s in one run of the bench alone). The clock latency, which sign-off
takes from ``pclk``'s registers, grows by 0.4 ps with the two new flops on ``clknet_leaf_4_pclk``.

The worst paths through the nets that the change routed (``make meco-paths`` in the release run) are an APB read of IRQ,
``apb_addr[10]`` to ``rdata_reg[2]``, at +5,172.8 ps setup at SS, and the new flops' own link,
``spare_c04_sdfh_2`` to ``spare_c04_sdfh_1``, at +17.8 ps hold at FF in both modes. Every own check passed on
revision 0x01 in the release run (``make meco-owncheck``): floorplan, LEF pins against release 1.2's, Vt, scan trace and shift
in two and four states (48 spare flops skipped, chain 7 at 150 flops), latency, ports at SS and FF, the port
timing models at SS and FF, reset-x, path and exception reports, and the paths through the change.

Not checked
-----------

- No layout check of our own compares revision 0x01 with G3 beyond sign-off's frozen table and the reviewer's
  netlist diff, which found only the 18 spares and the four moved pins changed.
- The metal revision's views are compared with flat timing, not with G3's, and the test program of its
  chain 7 was not generated.
- The initialisation case of ``zero_done`` (all 16,384 pages filled) and the two interface cases that the
  reviewer probed (design review, section Release 1.4, V2 and V3) are not in the bench.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6c92560 with an empty build folder, on the
machine's 15 cores in its two branches, rebuilt every configuration from its sources and ended with exit 0
in 1 h 48 min (06:13 to 08:01, peak 33 GB)::

   SIGNOFF PASS dcu: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dcu_eco: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS dcu_1ghz: 30 passed; not applicable: lock, antenna, levels, record
   SIGNOFF PASS dcu_1ghz_meco: 30 passed; not applicable: lock, antenna, levels, record

Every own check passed on the four layouts, with 185, 192, 185 and 184 PASS lines and no MISS in the
branches' logs. The clone stood outside the folder that holds the specification's locked limits, so the
sign-off's lock check found nothing to compare and was not applicable, where the release runs before it had
compared and passed. A clone of the same commit beside that folder gave ``PASS lock`` for all four
configurations (``signoff run ... --only lock``). With ``--record`` the run wrote the metal revision's 40
figures into ``runs/signoff.csv`` and changed three of the grade's, the cell area (10,786.8 to 10,850.6 um2),
the power (125.351 to 125.352 mW) and the wire length (547,469 to 547,855 um), all from the spares; every
figure of releases 1.1 and 1.2 is unchanged. The grade's and the revision's sign-off figures equal those of
the working tree above, but the bench's simulation time.
