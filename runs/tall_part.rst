Tall part
=========

The tall part ``dcu_tall`` is metal revision 0x01's function with the part named in ``ID[15:8]``, laid out
afresh in the 160.70 by 321.40 um slot (design plan, section Tall part). This record covers the layout
attempts of 23 December in ``build/tall`` that decided something, the first routed layout T1 and its
sign-off, and layout run T2, which is the tall part's layout. Times are in ps at SS with 5% derate, at
1000 ps, unless FF is named. Flow figures come from the flow's own report, clock figures from
``flow/report_clock.tcl`` (``make tall-final-report``), and path figures from
``scripts/report_tall_paths.tcl`` and ``scripts/report_path_groups.tcl`` with ``DCU_CLK_PERIOD=1000``.
Iterations ran on 4 threads in a scratch folder and the layouts of T1 and T2 on CPUs 0 to 7 with 8 threads;
T2 gave the same figures on both.

Placement
---------

The first placement of the tall floorplan ended with no overflow in a trial global route (16% of the
tracks used) but 89 ps short of the period with ideal clocks::

   -89.2  release_seq.page_count[0]            -> g_tag[0].tag_bank.job_end[13]    (adder, then 2 x 17 fF to 4 tag banks)
   -57.4  g_tag[4].tag_bank.compare_hit_entry[4] -> g_tag[4].tag_bank.write_word[92]
   -50.2  core_reset.stage2                    -> media2_req_valid
   -41.8  rst_n                                -> media2_req_valid                 (gate tree of BUFx3)

Every path was wire on a small driver, the release range to the tag banks of both outer tiers and the core
reset's gate tree to the east edge, which the square grade's repair after the tree had met. The plan asks
for placed timing within 5% of the period before routing, so the tall flow repairs setup once at placement
(``flow/tall/post_resize.tcl``). The placed design then read +25.7 ps setup and +24.7 ps hold, and after
the tree and its repair the flow read +16.5 ps before global routing.

Faults met on the way
---------------------

- The spares' tie nets leave the database as DEF for their own route on M2 and M3. The floorplan stage's
  routing layers do not travel in a DEF, so global routing of that layout took every layer to M9, and our
  floorplan check of the final DEF read ``MISS no signal wire above M7 (990 on 41 nets)``. The step that
  reads the layout back now sources the platform's routing settings (``flow/tall/hold_ties.tcl``), and
  global routing reads ``Max routing layer: M7``.
- Held as special wiring through global routing, the ties failed the flow's placement check after the
  antenna repair (``DPL-0010 Blocked layers check failed (80)``, the spare flops and XOR gates under their
  M2 wiring). They stay regular through global routing and are held from the start of detailed routing
  (``flow/tall/pre_route.tcl``), which the router then left with no violation of its own.
- The router's last check counts the M2 guards over the spare outputs against the tie wiring beside them,
  795 to 800 shorts, all on M2 at spare clusters. The guards go once routing ends, and sign-off's DRC of the
  GDS found nothing.

Clock trunk
-----------

================================================= ======================= ========== ===========================
attempt                                           clk pins, nominal (ps)  skew (ps)  cause
================================================= ======================= ========== ===========================
trunk buffers placed, tree built from the port    314.8 to 331.2 (tree)   16.5       the builder replaced the trunk
trees on the three branch nets and every gate     237.0 to 430.0          211.3      gated trees built unbalanced
gated trees first, then the branches              305.6 to 361.7          56.1       middle branch 25 ps late
bands to the outer branches                       290.6 to 347.4 (tree)   56.9       passes, T1
gated trees kept LVT, tag banks by name (T2)      296.8 to 348.5 (routed) 41.2       passes
================================================= ======================= ========== ===========================

Without a list of nets the tree builder replaced the trunk with its own tree from the port, with its
buffers moved to places of its own. With the list, it kept the trunk but built each gated tree alone, 75 to
100 ps deep, so registers behind clock gates arrived up to 190 ps after the others. Building the gated trees
first, in a run of their own, and then the branches balanced each branch against them. The middle tier
then carried 6,905 sinks against about 4,900 in each outer tier and came 25 ps late; giving the bands to
the outer branches evened the loads (2,135, 1,306 and 2,322 sinks on the branch nets themselves, by the tree log).

T1 failed our Vt check: ``MISS every clock buffer, inverter and clock gate is LVT (1062 of 1750 are not)``.
The repair after the tree took the first run's gated trees for ordinary logic and moved them to SLVT, which
also made them faster. T2 keeps them as built (``dont_touch``, set again after the tie routing), and the
latest sink moved from 344.2 to 348.5 ps. The trunk buffer beside the pin was dropped in the same run with
no effect on the window. The latest sink is 1.5 ps inside 350 ps, which leaves the tall part with less
margin than the square grade's 6 ps.

Hold at FF
----------

Every ``func`` hold end under 10 ps at FF on T2's routed layout and parasitics, by
``scripts/report_hold_under.tcl`` (``DCU_HOLD_UNDER=10 DCU_CORNER=FF``, run on 23 December). Sign-off's
worst FF hold is the first, at +5.4 ps by its own extraction::

   head2_req_addr[22]   g_ingress[2].ingress.g_entry[0].stored[50]          6.8
   head3_req_addr[28]   g_ingress[3].ingress.head_entry[56]                 7.1
   head3_req_addr[11]   g_ingress[3].ingress.head_entry[39]                 7.4
   head3_req_tag[2]     g_ingress[3].ingress.head_entry[18]                 7.8
   head2_req_addr[1]    g_ingress[2].ingress.g_entry[2].stored[29]          8.3
   head3_req_tag[7]     g_ingress[3].ingress.head_entry[23]                 9.1
   head3_req_addr[0]    g_ingress[3].ingress.g_entry[0].stored[28]          9.6
   head2_req_addr[21]   g_ingress[2].ingress.g_entry[0].stored[49]          9.7
   head2_req_addr[23]   g_ingress[2].ingress.g_entry[2].stored[51]          9.7
   head3_req_addr[26]   g_ingress[3].ingress.head_entry[54]                 9.8
   head2_req_addr[22]   g_ingress[2].ingress.g_entry[2].stored[50]          9.8
   g_ingress[2].ingress.g_entry[0].stored[5]   stored[0] (scan link)        9.9

As in the grade, 11 of the 12 are port inputs, here of heads 2 and 3, whose hold rests on the minimum input
delay of 0 ps from the reference register, and one is a scan link. None is negative, and they were not
repaired after routing, so that the signed-off layout stays the flow's; they are listed as a weakness of
the tall part.

Spares
------

T1's 28 clusters on a 44.6 um grid left a site in the north band 42.34 um from the nearest cluster, above
the plan's bound of 42 um. T2 places 32 clusters on a 42 um grid (4 by 8), 704 spare cells with the 8
revision ties, and its worst site is 38.34 um away (mean 16.19 um). Our check of the spare and revision nets
read on T2::

   spare cells 704 (prefix spare_), revision cells 8 (pattern apb_regs.revision.*)
   PASS  layers: 40 nets checked, every shape on M1 to M3

Sign-off
--------

T1 passed every check of ``signoff run signoff/dcu_tall.toml`` but ``record``, which asks for the tall
part's first row in ``runs/signoff.csv`` (30 passed; frozen, antenna and levels not applicable): setup
+37.9 ps, hold +6.0 ps, 126.85 mW, 55,118 synthesized cells. Its own checks failed on the Vt mix and the
spare distance, as above.

T2, the tall part's layout, passed sign-off in the working tree at commit a064e2f with ``--record``
(``SIGNOFF PASS dcu_tall: 30 passed``, faults 3 of 3; frozen, antenna, levels and record not applicable),
and every own check that ran on it passed: floorplan, spare distance, spare nets, Vt, scan trace and shift,
latency at each bank (7 cycles at all 16), ports at SS and FF, port timing models, reset-x, scan four-state,
paths and exceptions. The release run below signed it off again in a clean clone, with the same figures.

Release run
-----------

On 23 December we cloned commit 296309f into a folder beside the one that holds the specification's locked
limits, linked its ``build`` to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` there,
with a sampler of the machine's used memory every 10 s beside it. The run started at 15:30 and ended with
exit 0 at 17:44 (2 h 14 min)::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_1ghz: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_1ghz_meco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_tall: 30 passed; not applicable: frozen, antenna, levels, record

- ``lock`` passed in all five. ``record`` wrote every figure into the clone's ``runs/signoff.csv`` and is
  not applicable as a comparison; the file came out equal to the committed one, so the figures of all five,
  the tall part's T2 row among them, are unchanged.
- Every own check of the five layouts passed: branch status 0 for release 1.1, the ECO, the grade, revision
  0x01 and the tall part.
- The rebuilt final DEFs and netlists of run 15, the ECO, G3 and revision 0x01 are byte-identical to those
  of release 1.4's release run of 6c92560, and the tall part's to the working tree's T2.
- Memory: the peak was 38.9 GB of the machine's 47 GB, at 16:03, while release 1.1's and the ECO's
  sign-offs ran side by side. The sampler counts the whole machine, and from 15:38 to 15:58 our CI run of
  737a9bb used CPUs 12 to 14 beside them, so the release run alone used no more. No third branch was added.
- Bench time, all twelve runs together: 37.2 s for the tall part, which ran alone at the end of the first
  branch (34.9 to 36.0 s in the working tree), against our aim of 34 s and sign-off's 40 s; 36.6 s for
  revision 0x01 beside the grade's checks (36.8 s in release 1.4's release run).
- Tall part in sign-off: setup +36.8 ps (``func``) and +168.3 ps (``shift``) at SS, hold +28.0 ps at SS and
  +5.4 ps at FF, skew 30.8 ps, IR drop 1.00%, 126.3 mW, 55,118 cells after synthesis and 66,139 placed,
  one-page grant and release during zero fill 90 and 390 cycles, mutants 29 of 30 and 19 of 20 (survivors 11
  and 98), faults 3 of 3.

Pictures
--------

Drawn on 24 December from layout run T7, the tall part's layout of release 1.7 (run record Core reset in the
access phase of a CMD or RESULT access), in ``build/tall``. The spares picture is unchanged from T3. T3's
pictures are those of tag ``v1.6.1`` and T2's those of tag ``v1.5``. They are generated files: ``tall_routed.png`` and
``tall_routed_small.png`` by ``scripts/layout_picture.tcl`` with ``DCU_PICTURE_KIND=routed`` on the final
DEF at 0.3 and 0.6 um a pixel, ``tall_congestion.png`` by the same script with
``DCU_PICTURE_KIND=congestion`` on the placed DEF at 0.3 um a pixel, and ``tall_spares.png`` by
``scripts/spare_picture.py`` (``make tall-pictures`` draws all of them at the flow's own resolution into
``build/tall``).

.. image:: pictures/tall_routed.png

.. image:: pictures/tall_congestion.png

The congestion picture shows the busiest tiles in the tier channels, where each pair of SRAM columns has
its bank controllers, and in the two bands between the tiers, which carry the lookups and results across;
the side bands and the ingress and output queues stay light.

.. image:: pictures/tall_spares.png

The 32 clusters on their 42 um grid: eight in each side band, two in each tier channel and two in each of
the bands between the tiers.

