1 GHz grade
===========

The grade ``dcu_1ghz`` is release 1.2's function laid out afresh with ``clk`` at 1000 ps, in layout run 15's
outline, macro places, pins and power grid (design plan, section 1 GHz grade). This record covers run 15
timed again at 1000 ps, the grade's two layout runs G1 and G2, and the sign-off of G2 in the working tree,
all on 22 December on CPUs 0 to 7 with 8 threads. Times are in ps, at SS with 5% derate (10% on the SRAMs)
unless FF is named. Path figures come from ``make path-report`` and ``scripts/report_path_groups.tcl`` on
each routed DEF and the flow's SPEF, with ``DCU_CLK_PERIOD=1000``.

Run 15 at 1000 ps
-----------------

Release 1.1's layout was rebuilt from the frozen sources (``make finish``; the flow's report gives +43.5 ps
setup at SS and +8.2 ps hold at FF, as in its record) and timed again at 1000 ps. It misses by 61.8 ps::

   worst setup slack -0.0618 ns, worst hold slack 0.0299 ns          (SS)
   1  g_tag[4].tag_bank.compare_hit_entry[1]  g_tag[4].tag_bank.write_word[118]  23 levels  917.3 cell  11.1 wire  -61.8
   2  media2_req_ready                        rsp_xbar.g_head[2].count[2]          10 levels  418.7 cell   5.8 wire  -59.1
   3  g_tag[7].tag_bank.compare_hit_entry[0]  g_tag[7].tag_bank.write_word[93]   19 levels  864.7 cell  12.7 wire  -57.7

The map merge (``g_map[1]`` ``write_valid`` to ``write_word[28]``, 18 levels, 905.9 ps of cells) misses by
47.7 ps, and the reset bound to ``media0_req_valid`` by 2.3 ps. Hold does not change with the period: +8.6 ps
at FF, on the scan link ``g_tag[0].tag_bank.write_word[54]`` to ``write_word[24]``. Wire is 6 to 13 ps of
each failing path, so the cure lies in the cones, not in their placement.

Layout runs G1 and G2
---------------------

G1 took release 1.2's patched sources through synthesis and layout at 1000 ps with run 15's settings and
scripts unchanged (``make grade-layout``, 3 minutes to GDS). Synthesis for 1000 ps estimated 55,032 cells and
a miss of 8 ps. After the tree and repair the estimate read +32.1 ps, and global routing ended with no
overflow (16.3% of the tracks used, the tightest tile at 95% in the centre band) and +15.1 ps after repair,
so the run went on to detailed routing. The router left no violation, and the ECO stage found nothing to
repair::

   setup  SS  worst     18.6 ps        hold   SS  worst     27.6 ps
   setup  FF  worst    222.2 ps        hold   FF  worst      4.0 ps

Sign-off of G1 passed every layout and timing check, and every own check passed but the exception report,
which could not read the constraints' new variable for the core bound (fixed in commit 5c5fdc4). G1 had 19
FF hold ends under 10 ps, the worst +5.4 ps on ``head3_req_addr[17]``.

G2 repairs hold to 10 ps in place of 5 (``flow/config_1ghz.mk``), since flat timing at the top reads hold
inside a block a few ps worse than the block alone. It added 47 hold buffers (1,795 against 1,748). The
stages before the tree are G1's, byte for byte. Global routing again ended with no overflow (+18.8 ps after
repair), and the router left no violation::

   setup  SS  worst     25.6 ps        hold   SS  worst     31.8 ps
   setup  FF  worst    233.1 ps        hold   FF  worst      6.7 ps

G2 is the grade's layout. A trial of the same settings in a folder of its own gave the same figures.

Before and after
----------------

================================ =================== =================== =================== ===================
figure                           run 15 at 1111 ps   run 15 at 1000 ps   G1                  G2
================================ =================== =================== =================== ===================
worst setup, SS (path report)    +49.2 ps            -61.8 ps            +22.0 ps            +31.5 ps
worst setup, SS (sign-off)       +50.9 ps            not run             passed              +39.7 ps
tag compare to write-back        917 ps, 23 levels   -61.8 ps            825 ps, 19 levels   790 ps, 21 levels
media ready to credit count      419 ps, 10 levels   -59.1 ps            338 ps, 9 levels    341 ps, 11 levels
map read-modify-write            906 ps, 18 levels   -47.7 ps            825 ps, 16 levels   720 ps, 17 levels
worst hold, FF (path report)     +8.6 ps             +8.6 ps             +5.4 ps             +6.4 ps
worst hold, FF (sign-off)        +7.9 ps             not run             passed              +5.5 ps
FF hold ends under 10 ps, func   not counted         not counted         19                  12
SLVT share                       0.5%                0.5%                2.0%                3.3%
cells after synthesis            54,429              54,429              55,032              55,016 (sign-off)
cell area                        10,736 um²          10,736 um²          10,718 um²          10,787 um²
overflow, router violations      0, 0                                    0, 0                0, 0
================================ =================== =================== =================== ===================

Run 15's figures at 1111 ps are from its record (Worst paths of layout run 15). G1's sign-off ran before the
exception report was fixed, and its report was replaced by G2's, so only its verdict lines are kept here.

Worst paths of G2
-----------------

Setup at SS. Sign-off reads the same first path at +39.7 ps, and the media ready path at +41.4 ps::

   #  startpoint                               endpoint                              levels  cell   wire  launch  arrival  slack
   1  g_tag[4].tag_bank.compare_hit_entry[3]   g_tag[4].tag_bank.write_word[62]       21   790.1   10.3   413.1   1213.6   31.5
   2  g_tag[4].tag_bank.compare_hit_entry[3]   g_tag[4].tag_bank.write_word[60]       21   790.2   10.3   413.1   1213.6   31.6
   -  media2_req_ready                         rsp_xbar.g_head[2].count[2]            11   340.5    2.1   859.1   1201.7   38.1
   -  g_map[4].map_bank.lookup_hit[2]          g_map[4].map_bank.write_word[27]       17   719.5    8.5   472.9   1200.9   49.9

The tag path's hit bit drives two buffers of 25 and 22 loads, the first SLVT, then 15 levels of AO and OA
cells in RVT, LVT and SLVT. Its launch and capture registers share the tree down to ``clkbuf_2_0_0_clk``,
so the clock costs the pair 32 ps with 23 ps of reconvergence credit (design review, section Release 1.3,
case G2).

Setup at FF: +233.8 ps, ``media3_req_ready`` to ``rsp_xbar.g_head[3].count[2]``.

Hold at SS: +31.8 ps, ``g_tag[3].tag_bank.write_word[28]`` to ``g_entry[1].stored_word[28]``.

Hold at FF, every end under 10 ps in mode ``func`` (``scripts/report_hold_under.tcl``). Sign-off's worst is
the first, at +5.5 ps::

   apb_wdata[5]         apb_regs.page_reg[5]                               6.4
   apb_wdata[14]        apb_regs.count_reg[14]                             7.1
   apb_wdata[12]        apb_regs.count_reg[12]                             7.2
   head3_req_addr[24]   g_ingress[3].ingress.g_entry[0].stored[52]         7.8
   apb_wdata[12]        apb_regs.page_reg[12]                              8.1
   apb_wdata[13]        apb_regs.count_reg[13]                             8.4
   head3_req_addr[20]   g_ingress[3].ingress.g_entry[0].stored[48]         8.6
   apb_wdata[8]         apb_regs.page_reg[8]                               9.0
   head0_req_addr[16]   g_ingress[0].ingress.g_entry[1].stored[44]         9.4
   head0_req_addr[16]   g_ingress[0].ingress.g_entry[2].stored[44]         9.8
   apb_wdata[10]        apb_regs.count_reg[10]                             9.9
   g_map[0].map_bank.write_word[9]   release_seq.response_mask[9] (scan link)   9.9

In mode ``shift`` the same APB ends and the scan link are the only ones under 10 ps (8 ends). Eleven of the
12 are port inputs, whose hold rests on the minimum input delay of 0 ps from the reference register. Release
1.2's worst FF hold was +6.3 ps.

Vt mix, clock tree and IR drop
------------------------------

``make check-vt`` on G2 counts 62,761 logic cells: 36.0% LVT, 60.7% RVT and 3.3% SLVT (2,073), every flop and
every one of the 1,265 clock buffers and gates LVT.

The clock report of the routed database (``make grade-final-report``), nominal late arrivals at SS:

============================== =================================== ==============
item                           G2                                  limit
============================== =================================== ==============
``clk`` registers              312.1 to 344.0 ps, mean 324.9 ps    270 to 350 ps
``clk`` SRAM clock pins        296.2 to 316.6 ps, mean 306.1 ps    270 to 350 ps
``pclk`` registers             323.7 to 328.7 ps, mean 327.5 ps    270 to 350 ps
skew ``clk`` (all pins)        61.3 ps (sign-off: 30.1 ps)         80 ps
============================== =================================== ==============

The margin to 350 ps is 6 ps, against 14.6 ps in run 15. Sign-off reads static IR drop of 1.03% (6.5 mV) at
125.4 mW, of which 109.6 mW are the SRAMs with the specification's figures added.

Latency by bank (``make check-latency`` on G2): 7 cycles to each of the 16 banks, with the SRAM clock pins at
296.3 to 316.6 ps and each bank's registers within 312.5 to 343.9 ps.

.. image:: pictures/grade_routed.png

.. image:: pictures/grade_congestion.png

The routed picture shows signal wiring on M2 to M7 without the power straps. The congestion map is a trial
global route of the placed design: the centre band and the channels between the macro columns carry the
crossbars and the bank controllers, and no tile is over its capacity.

Sign-off of G2
--------------

``make signoff-grade`` ran in the working tree at commit 830d599 (sign-off on CPUs 0 to 7 with 8 threads,
own checks on CPUs 8 to 11)::

   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  bench        15 of 16 items passed
   OPEN  coverage, mutants, gatesim, goals
   SIGNOFF FAIL dcu_1ghz (not signed off): 26 passed; failed: record; open: bench, coverage, mutants, gatesim, goals

The record failed because ``runs/signoff.csv`` has no row of the grade yet, which the release run writes.
Every open item has one cause. The bench's run ``scan_command`` places each timed command write 30 clock
cycles ahead and needs 20 ns plus the wait for a ``pclk`` edge, which 30 cycles of 1111 ps always give and
30 cycles of 1000 ps do not. At 1000 ps 40 of its writes are placed too late, and the run reports no other
error. The bench is locked for the grade, so the run stands as a listed miss (``tb/pending``), and with it
the coverage and mutants, which need every run to pass, the same run on the netlists, and the command goal,
which takes its figure from a passing run only. The failing run's log gives 390 cycles against 418. The grade's
RTL and bench are release 1.2's, whose sign-off passes coverage and mutants.

Own checks on G2: the floorplan check (154 checks, 0 missed), the LEF pins against release 1.2's abstract,
the Vt mix, the chain trace and shift through all 8 chains in two and four states, the latency by bank, the
port checks at SS and FF, the port timing models at SS and FF, the four-state reset on the RTL and the
routed netlist, the path report and the exception report.

Release runs
------------

The first release run of release 1.3 cloned commit bf08811 with an empty build folder and ran ``make
signoff SIGNOFF_FLAGS=--record``, whose three branches then ran a sign-off each, side by side. Eight minutes
into the branches the machine's 47 GB ran out (45.5 GB in use, 2.7 GB free, in our minute-by-minute log),
and the kernel killed the grade's sign-off (``signoff run signoff/dcu_1ghz.toml``, 12 GB resident)::

   Out of memory: Killed process 29574 (python3) total-vm:15342196kB, anon-rss:12265304kB

We stopped that run after 20 minutes. Commit c976c83 runs two branches: release 1.1's sign-off and own
checks and then the grade's, and release 1.2's ECO, sign-off and own checks beside them, so no more than
two sign-off runs overlap.

The second release run cloned commit bf2ec29 into a new folder with an empty build folder and ran ``make
signoff SIGNOFF_FLAGS=--record`` from 21:21 to 22:43 (1 h 22 min), with exit 0. Memory in use peaked at
35.8 GB. It rebuilt layout run 15 and the grade's layout, then signed off release 1.1 and the grade on CPUs
0 to 7 and release 1.2's ECO on CPUs 8 to 14::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN dcu_1ghz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, goals;
                not applicable: antenna, levels, record

Every own check passed on each of the three layouts: the floorplan check (154 checks, 0 missed each), the
Vt mix, the chain trace and shift in two and four states, latency by bank, ports and port models at SS and
FF, the four-state reset on the RTL and the routed netlist, the path and exception reports, the map buffer
proof on both releases' sources, the equivalence checker's proof of release 1.2's patched netlist against
its RTL (exit 0), and the grade's LEF pins against release 1.2's. The recorded figures of release 1.1 and
release 1.2 equal those already in ``runs/signoff.csv``, and the grade's 17 figures were added to it. They
equal the working tree's sign-off of G2 above, and the clone's synthesized netlist, final DEF and routed
netlist of the grade equal the working tree's G2 byte for byte.

The release run of release 1.3.1 cloned commit f921f91, whose bench places its timed command writes
by time (run record Timed command writes placed by time), into a new folder with an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--record`` from 00:50 to 02:20 (1 h 29 min), with exit 0. Memory in use
peaked at 33 GB::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_1ghz: 31 passed; not applicable: antenna, levels, record

The grade's bench passed every run at 1000 ps, with its longest one-page command at 390 cycles against the
goal of 418, the netlist simulations passed in all 24 items, coverage was 99.1% of lines and 98.3% of
branches, mutants 29 of 30 and 19 of 20 at the default draw, and both of the grade's faults were caught,
the new one with ``CMD write for clk edge 510 placed too late``. Every own check passed on the three layouts
(186, 193 and 185 PASS lines, no MISS). The recorded figures of releases 1.1 and 1.2 and the grade's layout
figures equal those of release 1.3's run in ``runs/signoff.csv``, the grade's 23 bench figures were added to
it, and the clone's synthesized netlist, final DEF and routed netlist of the grade equal the working tree's
G2 byte for byte.

Not checked
-----------

- In release 1.3 the grade's bench at 1000 ps beyond the failing run, its coverage and mutants, and the
  command bounds at 10 ``clk`` cycles a ``pclk`` cycle. Release 1.3.1 runs and derives them.
- The tag write-back path's margin rests on its registers sharing a clock branch, which no rule of the
  layout holds.
- Flat timing at a top level, and the effect of the top's margin on the 12 FF hold ends under 10 ps.
