# DCU

The DCU is the dynamic-capacity release and access-check unit of a four-headed CXL memory expander. Every host request from the four head controllers passes through it. The unit checks the request's page against the allocation map, looks up the line-cache tags, and forwards the request to the media scheduler with hit and way, or returns a denial to the head. Device firmware grants and releases pages over APB, and a released page is drained, swept from the tags and zero-filled before it is freed. The block is one flat level in ASAP7 with 16 SRAM macros, taken from RTL to GDS, with 55,100 cells after synthesis in release 1.2's release run (`runs/signoff.csv`). This is release 1.5. It holds release 1.2 at 900 MHz, the signed-off layout of release 1.1 with a functional ECO after which a firmware command no longer waits for the zero engine's map scan; a 1 GHz grade of release 1.2 in the same outline and pins (layout run G3, with 550 spare cells); metal revision 0x01 of the grade, which uses 18 of those spares to add the `zero_done` interrupt and the revision in `ID[7:0]`; and, new in release 1.5, the tall part `dcu_tall`, revision 0x01's function laid out afresh in a slot 160.70 um wide and 321.40 um tall, with 704 spare cells designed in from the start. All five are signed off (section Status).

![Routed layout of the tall part (layout run T2, rebuilt byte-identical in the release run of 296309f)](runs/pictures/tall_routed_small.png)

## Targets and results

Every column comes from the release run of release 1.5: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 296309f beside the folder of the specification's locked limits, with an empty build folder, which rebuilt every configuration from its sources and signed off all five (`runs/signoff.csv`; run record Tall part, section Release run). Our own scripts' figures (clock insertion delay, our skew, the port check, the SLVT share) were read on the same layouts in the working tree, the tall part's on T2 on 23 December and the others' in their own releases, since the release run rebuilt each byte-identical. Release 1.2's column is its ECO E17 on layout run 15; its figures equal those of its own release run of a432343. The grade's layouts G2 and G3, revision 0x01 and the ECO rebuilt byte-identical to release 1.4's release run of 6c92560, and their figures are unchanged. The tall part's column is layout run T2, which the release run rebuilt byte-identical to the working tree's. Timing is at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, and hold is also checked at FF. Release 1.1's figures are in `runs/signoff.csv` and `runs/release_1_1.rst`.

| target | required | release 1.2 at 900 MHz (ECO E17 on run 15) | 1 GHz grade, layout run G3 | metal revision 0x01 on G3 | tall part, layout run T2 (release run of 296309f) | source |
|---|---|---|---|---|---|---|
| core clock `clk`, setup uncertainty 35 ps | 1111 ps for release 1.2, 1000 ps for the grade and the tall part | setup slack +53.6 ps (func), +97.4 ps (shift) | +39.7 ps (func), +192.7 ps (shift) | +39.7 ps (func), +192.7 ps (shift) | +36.8 ps (func), +168.3 ps (shift) | sign-off `slack` |
| hold, uncertainty 10 ps | no negative slack at SS and FF | +29.0 ps SS, +6.3 ps FF | +29.4 ps SS, +5.5 ps FF | +29.7 ps SS, +5.4 ps FF | +28.0 ps SS, +5.4 ps FF | sign-off `slack` |
| APB clock `pclk`, scan shift | 10 ns | met in both modes | met in both modes | met in both modes | met in both modes | sign-off `slack` |
| clock insertion delay, every flop and SRAM clock pin | at most 350 ps (our window 270 to 350 ps) | `clk` 294.2 to 336.4 ps, `pclk` 327.3 to 330.5 ps, routed | `clk` 296.2 to 344.0 ps, `pclk` 323.7 to 328.7 ps, routed | `clk` 296.2 to 344.0 ps, `pclk` 323.8 to 331.8 ps, routed | `clk` 296.8 to 348.5 ps, `pclk` 300.5 to 314.9 ps, routed | `make final-report`, `make grade-final-report`, `make tall-final-report` |
| clock skew | within 80 ps | 24.7 ps (sign-off); 42.2 ps `clk` (own script) | 30.1 ps (sign-off); 61.3 ps `clk` (own script) | 30.1 ps (sign-off) | 30.8 ps (sign-off); 41.2 ps `clk` (own script) | sign-off `clocks`, own report |
| port budgets: head 400/450 ps, media and zero 500/550 ps, APB 4 ns | met from the mean clock arrival | met | met | met | met | sign-off `sdc`, `slack`, `clocks` |
| ports against neighbours clocked at 350 ps | met at SS and FF | met | met, worst setup 29.8 ps (media ready), worst hold 11.2 ps at FF | met | met, worst setup 32.4 ps (`media0_req_ready`), worst hold 14.8 ps at FF (`head2_deny_info[5]`) | `make check-ports` |
| command during zero fill (interface) | one-page grant at most 101 cycles at 1111 ps and 104 at 1000 ps, release 418 | 90 and 387 cycles | 90 and 390 cycles | 90 and 390 cycles | 90 and 390 cycles | bench `scan_command`, goal |
| cells | about 50,000, at most 100,000 | 55,100 after synthesis, 63,075 placed | 55,016 after synthesis, 63,311 placed with 550 spares | the same 63,311 placed cells, 18 spares used | 55,118 after synthesis, 66,139 placed with 704 spares and 8 revision ties | sign-off `size`, `placement` |
| outline, pins, pin order | fixed at the first freeze, 227.26 um square; the tall part's own limits 51,640 to 51,660 um² | kept (`[frozen]`) | kept, no G2 cell moved (`[frozen]` against G2); LEF equal to release 1.2's | kept, base layers and V3 to M9 unchanged (`[frozen]` against G3); LEF equal to release 1.2's | 160.70 x 321.40 um, 51,648.98 um²; pins by the tall pin map, `clk` and `rst_n` mid-height west | sign-off `frozen`, goals, `make grade-lef-pins`, `make tall-floorplan` |
| metal-only change | no cell added, removed, moved or resized | | | 0, 0, 0, 0; 39 nets rerouted on M1 to M3 | | sign-off `frozen`, goals |
| spare cells | every site within 42 um of a cluster (design plan) | | 550 in 25 clusters, worst 40.99 um | 532 left | 704 in 32 clusters and 8 revision ties, worst 38.34 um; 40 spare and revision nets on M1 to M3 | `make grade-spare-distance`, `make tall-owncheck` (spare distance and nets) |
| routing layers | signals M1 to M7, M8 and M9 power only | met; no router violation | met; no router violation | met; no router violation | met; no router violation in sign-off | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| static IR drop | within 3% a rail | 0.98% | 1.03% | 1.03% | 1.00% | sign-off `ir` |
| SLVT share | at most 25% of cells | 0.6% | 3.3% | 3.3% | 1.9% | `make check-vt` |
| lookups a cycle, conflict-free workload | at least 3.99 | 4.000 | 4.000 | 4.000 | 4.000 | bench `workload` |
| lookup latency, every bank | at most 7 cycles | 7 at each of the 16 banks | 7 at each of the 16 banks | 7 at each of the 16 banks | 7 at each of the 16 banks | bench `latency`, `make check-latency` |
| coverage | 90% of lines and branches | 99.1% lines, 98.3% branches | 99.1% lines, 98.3% branches | 99.1% lines, 98.3% branches | 99.1% lines, 98.3% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 at the default draw; at least 28 of 30 and 18 of 20 at seeds 2 to 5 | 29 of 30, 19 of 20 at the default draw; at least 28 of 30 and 18 of 20 at seeds 2 to 5 (working tree) | 29 of 30, 19 of 20 at the default draw; at least 28 of 30 and 18 of 20 at seeds 2 to 5 (working tree) | 29 of 30, 19 of 20 at the default draw; at least 28 of 30 and 18 of 20 at seeds 2 to 5 (working tree) | sign-off `mutants`, `runs/mutants.rst` |

## Status

All five configurations are signed off, the tall part new among them. In the release run of release 1.5, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 296309f beside the folder of the specification's locked limits, with an empty build folder, ended with exit 0 in 2 h 14 min, with `SIGNOFF PASS dcu: 30 passed`, `SIGNOFF PASS dcu_eco: 31 passed`, `SIGNOFF PASS dcu_1ghz: 31 passed`, `SIGNOFF PASS dcu_1ghz_meco: 31 passed` and `SIGNOFF PASS dcu_tall: 30 passed`, every check's `lock` passing, and every own check of the five layouts passing (run record Tall part, section Release run). Release 1.1 (`signoff/dcu.toml`) and release 1.2 (`signoff/dcu_eco.toml`) are unchanged since their own releases. Release 1.3 added the 1 GHz grade (`signoff/dcu_1ghz.toml`, layout run G2), release 1.3.1 signed it off, and release 1.4 signed it off on layout run G3 (G2 with 550 spare cells) and added metal revision 0x01 (`signoff/dcu_1ghz_meco.toml`). Release 1.5 adds the tall part (`signoff/dcu_tall.toml`, 160.70 by 321.40 um; design plan, section Tall part; integration notes, section Tall part; `runs/tall_part.rst`).

| release | commit | tag |
|---|---|---|
| 1.0 | 302d868 | `v1.0` |
| 1.1 | a8200df | `v1.1` |
| 1.2 | 473717d | `v1.2` |
| 1.3 | fafe4eb | `v1.3` |
| 1.3.1 | d4b2441 (release run of f921f91) | `v1.3.1` |
| 1.4 | 2e79bf7 (release run of 6c92560) | `v1.4` |
| 1.5 | the commit tagged `v1.5`, which adds this README's figures to the release run's commit 296309f | `v1.5` |

Closed in release 1.5:
- The tall part meets every target of the grade in its own outline (table above), with sign-off's goals on its die area (51,649 um², limits 51,640 to 51,660) and our floorplan check of its width and height to 0.01 um and its pin sides.
- Floorplan: three tiers of four SRAM columns, heads west with `clk` and `rst_n` at mid-height between heads 1 and 2, media and zero fill east, APB, `pclk`, `presetn` and scan south. Placed timing was within 5% of the period before routing (+25.7 ps at SS after a placement repair; -89.2 ps before it). The worst `rst_n` path to each output group is recorded (design review, Release 1.5, T1: +171.5 ps routed at worst), and so are the join and decide stages (T2: +229.9 ps and +199.3 ps routed).
- Clock: trunk from the west pin to a branch buffer in the western middle channel, one branch a tier. `clk` 296.8 to 348.5 ps nominal, routed: 26.8 ps above 270 ps at the earliest pin and 1.5 ps under 350 ps at the latest. The tag write-back pair shares its tier's branch by a rule of the layout: the tag banks' registers and gates go to their tier's branch by name.
- Spares: 704 spare cells in 32 clusters on a 42 um grid and the 8 revision tie cells, placed fixed after the scan stitch and before the tree, their 40 nets routed first on M2 and M3 alone and held; every site within 38.34 um of a cluster; a new own check of the spare nets' layers and V1 access points, seen to fail on a tie net lifted to M4 (a sign-off fault) and on covered pins.
- The shared scripts changed for the tall part rebuild run 15, the ECO, G2, G3 and revision 0x01 byte-identical (final DEFs and netlists), in the working tree and again in the release run.
- Bench: the tall part's bench patch expects 0x0DC0_0200 and fails on revision 0x01's RTL (sign-off fault `tall_meco_rtl`); coverage 99.1% and 98.3%; the five mutant draws pass with release 1.2's survivors, whose reasons stand (`runs/mutants.rst`).
- CI: the tall part's layout steps replace the grade's, which stay as `make ci-grade-*`, and its bench at 1000 ps is a step of its own (section Use). `.ci/run` passed, 9 of 9, in fresh clones of 737a9bb and ba91935 with an empty HOME, in 17.6 min alone (section Use).
- Findings of release 1.4's review: the release run stood beside the locked limits and `lock` passed for all five; the 25 of G3's 550 spares that sign-off does not count are most likely its 25 tie-high cells, the only spares on no net (`runs/spares_metal_eco.rst`; an inference, since no report states the rule); revision 0x01's bench stays as released, and `make signoff` runs it beside one other sign-off, as in release 1.4.

Open, and known weaknesses of the tall part:
- The latest `clk` sink is 1.5 ps inside the window's 350 ps (348.5 ps nominal, routed, our clock report), less than the grade's 6 ps.
- Twelve FF hold ends are under 10 ps by our report (worst +6.8 ps; sign-off's worst +5.4 ps): eleven port inputs of heads 2 and 3, whose hold rests on the minimum input delay of 0 ps, and one scan link. None is negative; they were not repaired after routing (`runs/tall_part.rst`, section Hold at FF).
- The bench's runs take 37.2 s together in the release run's sign-off against our aim of 34 s, which was not reached without dropping checks (sign-off allows 40 s).
- The joins and decides are planned at mid-height in the east band, but no rule of the layout holds them there; placement put them in the north band, where they meet timing (+229.9 ps and +199.3 ps routed).
- The router's last count shows about 900 M2 violations against the temporary guards over the spare outputs, which are removed before the GDS; sign-off's DRC of the GDS finds none.
- No metal change has been made on the tall part's spares; the nets' layers and access points are checked, but their use is not shown.
- CI took 20.5 min in our run of 737a9bb, which shared three cores with the release run, over its 20 minutes; alone it took 17.6 min at ba91935, and CI's own run of b555513 17.5 min.

Open, and known weaknesses of the grade and its revision (unchanged figures of release 1.4):
- The grade's tag write-back path meets timing (+39.7 ps) only because its launch and capture registers share a clock branch, which no rule of the grade's layout holds; the tall part holds it by rule.
- Twelve FF hold ends of G3 are under 10 ps, the worst at +5.5 ps on G3 and +5.4 ps on revision 0x01 in sign-off. Eleven are port inputs, whose hold rests on the minimum input delay of 0 ps.
- The grade's latest `clk` sink is 6 ps inside the window's 350 ps (344.0 ps).
- The one-page release's bound of 418 cycles has no cycle to spare at 1000 ps in its derivation, and two of the bench's timed writes at 1000 ps find a stretch of exactly 0 ns (design review, section Release 1.3.1).
- The bench's runs on revision 0x01 take 36.6 s together in this release run's sign-off (36.8 s in release 1.4's), under its 40 s, and one run of the bench alone took 41 s. It stays as released.
- The flow's scan step skips spare flops only in the tall part's flow (`DCU_SCAN_SKIP_SPARES`); the grade's spares go in after it, so only our own checks and the metal change's script meet them there.
- `zero_done` after a whole initialisation fill, a second release after the first release's pages are FREE but before its scan ends, and a release across an APB reset are not tested by the bench (design review, section Release 1.4).
- Release 1.2's open items stand: its FF hold paths below release 1.1's figures (worst +6.3 ps), the kept-marks fault of a drained map buffer entry that no committed check catches, and the entry wait of 330 cycles, derived rather than proved. The other known weaknesses and what was not checked are listed in `doc/release_notes.rst`.

## Tools

`signoff`, the machine's sign-off command, is a tool the project needs: only its SIGNOFF PASS signs the block off. The flow also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and KLayout, `make model` needs Rumur, `make check-map-buffer` needs SymbiYosys with Yices and ABC, and the ECO of release 1.2 needs GNU patch and Python 3. The team's own tools for synthesis, layout, simulation and equivalence, with their versions and the steps that they run, are described in `tools/README.rst`.

## Use

- `make` builds release 1.1's netlist, layout, GDS, hand-off views and pictures in `build/`, and then release 1.2's ECO on a copy in `build/eco/`. `make grade` builds the 1 GHz grade's layouts G2 and G3, G3's views and the pictures in `build/1ghz/`, and `make grade-views` copies the views into `grade/views/`. `make meco-handoff` builds metal revision 0x01 on G3's spares in `build/1ghz_meco/`, and `make meco-views` copies its views into `meco/views/`. `make tall` builds the tall part's layout, hand-off views and pictures in `build/tall/`, and `make tall-views` copies its views into `tall/views/`.
- `make bench` runs the testbench of release 1.1's sources and `make eco-bench` that of release 1.2's patched copy, `make model` and `make eco-model` the Murphi models, `make meco-bench` that of metal revision 0x01 and `make tall-bench` that of the tall part. `make signoff` rebuilds all five configurations and runs the sign-off and our own checks on each layout, in two branches side by side: release 1.1, then the grade and then the tall part on CPUs 0 to 7, and release 1.2's ECO and then the metal revision on CPUs 8 to 14 (`SIGNOFF_FLAGS=--record` records the figures; 2 h 14 min in the release run of 296309f, with a peak of 38.9 GB of the machine's 47 GB in use). No third branch was added: three sign-offs at once need more memory than the machine has.
- `make check-map-buffer` runs the model checker's proof of a map bank's pending-update buffer (`runs/map_buffer_proof.rst`).
- `make ci` is the landing check, and `.ci/run` installs the packages that it needs and runs it on three of the cores that it is given.

CI runs, for each configuration, the checks that a landing can break there. Release 1.1 (`signoff/dcu.toml`) gets its own function sign-off, `signoff run --only lock,design,bench,coverage,mutants` on the frozen sources, because its RTL and bench differ from release 1.2's. Release 1.2 (`signoff/dcu_eco.toml`) gets the same run on its patched copy of the sources, and that run also serves the 1 GHz grade (`signoff/dcu_1ghz.toml`), which has the same RTL and bench. Since the bench has been seen to depend on the period, CI also runs three benches alone at 1000 ps, `signoff run --only lock,design,bench`, without coverage and mutants: the grade's, metal revision 0x01's (`signoff/dcu_1ghz_meco.toml`) and the tall part's (`signoff/dcu_tall.toml`). The tall part's bench does not replace revision 0x01's, since it runs the tall part's RTL and never revision 0x01's, whose ID differs. The tall part is the layout that we are working on, so CI takes it through global placement with `clk` at 1000 ps and runs the placement check (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the tall part's floorplan and scan check. The grade's same steps stay as `make ci-grade-place`, `ci-grade-equiv`, `ci-grade-early` and `ci-grade-floorplan`, and release 1.1's as `make ci-place`, `ci-equiv`, `ci-early` and `ci-floorplan`, for runs by hand; `make signoff` rebuilds and signs off both layouts.

Release 1.2's function run and the three benches take two cores while the tall part's layout steps run on the third, with one thread each, and release 1.1's function run then takes all three. Every run is pinned to its cores with a fixed thread count, so that runs repeat. The run of b555513 is CI's own, as `issues ci` printed it; its place check failed on the tall part's spare flops (fixed in 9687877), after the step had run in full. The runs of 737a9bb and ba91935 are ours, in fresh clones with an empty HOME on CPUs 12 to 14, the first beside the release run, which used CPUs 8 to 14 at the same time, and the second with the machine otherwise idle; 5a00fba is release 1.4's. Step times vary with the load on the other cores by about 40%.

| step | configuration | cores | 5a00fba (release 1.4) | b555513 (CI) | 737a9bb (beside the release run) | ba91935 (alone) |
|---|---|---|---|---|---|---|
| function sign-off with coverage and mutants | release 1.2, serves the grade | 2 | 9.7 min | 9.4 min | 10.7 min | 9.5 min |
| bench at 1000 ps | grade | 2 | 59 s | 47 s | 60 s | 49 s |
| bench at 1000 ps | metal revision 0x01 | 2 | 57 s | 53 s | 80 s | 54 s |
| bench at 1000 ps | tall part | 2 | | 59 s | 82 s | 59 s |
| flow through placement and placement check | grade at 5a00fba, tall part since | 1 | 2.8 min | 2.9 min (check failed) | 3.2 min | 3.0 min |
| equivalence of the placed netlist | grade at 5a00fba, tall part since | 1 | 21 s | 23 s | 25 s | 22 s |
| floorplan and scan check | grade at 5a00fba, tall part since | 1 | 6 s | 7 s | 7 s | 7 s |
| early sign-off on the placed DEF | grade at 5a00fba, tall part since | 1 | 7.6 min | 7.1 min | 7.6 min | 7.2 min |
| function sign-off with coverage and mutants | release 1.1 | 3 | 5.3 min | 5.4 min | 6.1 min | 5.4 min |
| total | | 3 | 17.0 min | 17.5 min | 20.5 min | 17.6 min |

The specification, interface, integration notes and design review are in `doc/`, and the record of each run that decided something is in `runs/`.
