# DCU

The DCU is the dynamic-capacity release and access-check unit of a four-headed CXL memory expander. Every host request from the four head controllers passes through it. The unit checks the request's page against the allocation map, looks up the line-cache tags, and forwards the request to the media scheduler with hit and way, or returns a denial to the head. Device firmware grants and releases pages over APB, and a released page is drained, swept from the tags and zero-filled before it is freed. The block is one flat level in ASAP7 with 16 SRAM macros, taken from RTL to GDS, with 55,100 cells after synthesis in release 1.2's release run (`runs/signoff.csv`). This is release 1.4. It holds release 1.2 at 900 MHz, the signed-off layout of release 1.1 with a functional ECO after which a firmware command no longer waits for the zero engine's map scan, and a 1 GHz grade of release 1.2, laid out afresh in the same outline and pins so that it takes the same slot with the same LEF abstract. The grade's layout (layout run G3) holds 550 spare cells, and its first metal-only change, metal revision 0x01, uses 18 of them to add the `zero_done` interrupt and the revision in `ID[7:0]`. All four are signed off (section Status).

![Routed layout of the 1 GHz grade (layout run G2; G3 adds spare cells in its filler sites)](runs/pictures/grade_routed_small.png)

## Targets and results

Release 1.2's column comes from its release run: `make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record` in a fresh clone of commit a432343, which rebuilt layout run 15, applied the ECO of `eco/` and signed off both (`runs/release_1_2_eco.rst`, section Release run, and `runs/signoff.csv`). The grade's columns come from the release run of release 1.4: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 6c92560, which rebuilt every configuration from its sources: layout run G2, layout run G3 (G2 with 550 spare cells), and metal revision 0x01 on G3's spares (`runs/spares_metal_eco.rst`, section Release run). G3's figures equal G2's of the release run of f921f91 but for the cells placed. Timing is at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, and hold is also checked at FF. Release 1.1's figures are in `runs/signoff.csv` and `runs/release_1_1.rst`.

| target | required | release 1.2 at 900 MHz (ECO E17 on run 15, release run of a432343) | 1 GHz grade, layout run G3 (release run of 6c92560) | metal revision 0x01 on G3 (release run of 6c92560) | source |
|---|---|---|---|---|---|
| core clock `clk`, setup uncertainty 35 ps | 1111 ps for release 1.2, 1000 ps for the grade | setup slack +53.6 ps (func), +97.4 ps (shift) | +39.7 ps (func), +192.7 ps (shift) | +39.7 ps (func), +192.7 ps (shift) | sign-off `slack` |
| hold, uncertainty 10 ps | no negative slack at SS and FF | +29.0 ps SS, +6.3 ps FF | +29.4 ps SS, +5.5 ps FF | +29.7 ps SS, +5.4 ps FF | sign-off `slack` |
| APB clock `pclk`, scan shift | 10 ns | met in both modes | met in both modes | met in both modes | sign-off `slack` |
| clock insertion delay, every flop and SRAM clock pin | at most 350 ps (our window 270 to 350 ps) | `clk` 294.2 to 336.4 ps, `pclk` 327.3 to 330.5 ps, routed | `clk` 296.2 to 344.0 ps, `pclk` 323.7 to 328.7 ps, routed | `clk` 296.2 to 344.0 ps, `pclk` 323.8 to 331.8 ps, routed | `make final-report`, `make grade-final-report` |
| clock skew | within 80 ps | 24.7 ps (sign-off); 42.2 ps `clk` (own script) | 30.1 ps (sign-off); 61.3 ps `clk` (own script) | 30.1 ps (sign-off) | sign-off `clocks`, own report |
| port budgets: head 400/450 ps, media and zero 500/550 ps, APB 4 ns | met from the mean clock arrival | met | met | met | sign-off `sdc`, `slack`, `clocks` |
| ports against neighbours clocked at 350 ps | met at SS and FF | met | met, worst setup 29.8 ps (media ready), worst hold 11.2 ps at FF | met | `make check-ports` |
| command during zero fill (interface) | one-page grant at most 101 cycles at 1111 ps and 104 at 1000 ps, release 418 | 90 and 387 cycles | 90 and 390 cycles | 90 and 390 cycles | bench `scan_command`, goal |
| cells | about 50,000, at most 100,000 | 55,100 after synthesis, 63,075 placed | 55,016 after synthesis, 63,311 placed with 550 spares | the same 63,311 placed cells, 18 spares used | sign-off `size`, `placement` |
| outline, pins, pin order | fixed at the first freeze, 227.26 um square | kept (`[frozen]`) | kept, no G2 cell moved (`[frozen]` against G2); LEF equal to release 1.2's | kept, base layers and V3 to M9 unchanged (`[frozen]` against G3); LEF equal to release 1.2's | sign-off `frozen`, `make grade-lef-pins` |
| metal-only change | no cell added, removed, moved or resized | | | 0, 0, 0, 0; 39 nets rerouted on M1 to M3 | sign-off `frozen`, goals |
| routing layers | signals M1 to M7, M8 and M9 power only | met; no router violation | met; no router violation | met; no router violation | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| static IR drop | within 3% a rail | 0.98% | 1.03% | 1.03% | sign-off `ir` |
| SLVT share | at most 25% of cells | 0.6% | 3.3% | 3.3% | `make check-vt` |
| lookups a cycle, conflict-free workload | at least 3.99 | 4.000 | 4.000 | 4.000 | bench `workload` |
| lookup latency, every bank | at most 7 cycles | 7 at each of the 16 banks | 7 at each of the 16 banks | 7 at each of the 16 banks | bench `latency`, `make check-latency` |
| coverage | 90% of lines and branches | 99.1% lines, 98.3% branches | 99.1% lines, 98.3% branches | 99.1% lines, 98.3% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 at the default draw; at least 28 of 30 and 18 of 20 at seeds 2 to 5 | 29 of 30, 19 of 20 at the default draw; at least 28 of 30 and 18 of 20 at seeds 2 to 5 (working tree) | 29 of 30, 19 of 20 at the default draw; at least 28 of 30 and 18 of 20 at seeds 2 to 5 (working tree) | sign-off `mutants`, `runs/mutants.rst` |

## Status

Release 1.5 is in progress and not released: the tall part (`signoff/dcu_tall.toml`, 160.70 by 321.40 um; design plan, section Tall part; `runs/tall_part.rst`) passed sign-off in the working tree at commit a064e2f (`SIGNOFF PASS dcu_tall: 30 passed`, layout run T2: setup +23.6 ps and hold +7.5 ps by the flow's report, `clk` 296.8 to 348.5 ps with skew 41.2 ps, worst spare distance 38.3 um), and every own check that ran on T2 passed. Not done yet: the release run of all five configurations in a clean clone beside the locked limits, `.ci/run` with the tall part's CI steps, the tag `v1.5` and release notes 1.5. Known weaknesses of the tall part: the latest `clk` sink is 1.5 ps inside 350 ps; the bench takes 34.9 to 36.0 s in sign-off against the aim of 34 s (no check dropped); mutant survivors of seeds 3 to 5 have no better test yet; the router's last count shows about 900 M2 violations against the temporary spare-output guards, which are removed before the GDS.


All four configurations are signed off. Release 1.1 (`signoff/dcu.toml`) and release 1.2 (`signoff/dcu_eco.toml`) are unchanged since their own releases, and `make signoff` still builds and signs off both from the frozen sources and the ECO. Release 1.3 added the 1 GHz grade (`signoff/dcu_1ghz.toml`), release 1.2's RTL laid out afresh at 1000 ps (layout run G2; design plan, section 1 GHz grade), and release 1.3.1 signed it off. Release 1.4 signs the grade off on layout run G3, which is G2's routed layout with 550 spare cells in its filler sites, and adds metal revision 0x01 (`signoff/dcu_1ghz_meco.toml`), which rewires 18 of them on M1 to M3 to add the `zero_done` interrupt and the revision in `ID[7:0]` (design plan, section Spare cells and metal revisions; `runs/spares_metal_eco.rst`).

| release | commit | tag |
|---|---|---|
| 1.0 | 302d868 | `v1.0` |
| 1.1 | a8200df | `v1.1` |
| 1.2 | 473717d | `v1.2` |
| 1.3 | fafe4eb | `v1.3` |
| 1.3.1 | d4b2441 (release run of f921f91) | `v1.3.1` |
| 1.4 | 2e79bf7 (release run of 6c92560) | `v1.4` |

Closed in release 1.4:
- Release run: in a fresh clone of 6c92560 with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` ended with exit 0 in 1 h 48 min, with `SIGNOFF PASS dcu: 29 passed`, `SIGNOFF PASS dcu_eco: 30 passed`, `SIGNOFF PASS dcu_1ghz: 30 passed` and `SIGNOFF PASS dcu_1ghz_meco: 30 passed`, and every own check of the four layouts passed. The clone stood outside the folder of the specification's locked limits, so the lock check had nothing to compare there (not applicable, where earlier release runs passed it); a clone of the same commit beside that folder passed it for all four configurations. The figures are recorded in `runs/signoff.csv`; those of releases 1.1 and 1.2 are unchanged.
- G3 is G2 with spares: sign-off's frozen table against G2 finds the same ports, pins, pin order and outline, no G2 cell moved, removed or resized, the clock tree unchanged but for the 50 spare flops, and V3 and every layer above unchanged. Every timing, skew, drop and power figure of G2 holds, and the LEF is release 1.2's byte for byte. Every site lies within 40.99 um of a spare cluster (mean 16.32 um).
- Our own scan and floorplan checks skip a spare flop whose clock pin is tied, and still fail on an unprefixed flop off a chain, which the grade's sign-off keeps as a fault, as it does a missing cluster.
- Metal revision 0x01 changes M1 to M3 and V1 and V2 only, with no cell added, removed, moved or resized: 18 spares used, 24 nets routed again and 15 tapped, with every other net held. Its layout is proved equal to the resynthesized RTL, and its own checks pass, with chain 7 at 150 flops. The worst path through the change is +17.8 ps hold at FF, between its two new flops.
- The bench of revision 0x01 ends its `apb` run with the tests of `zero_done` and the revision, which fail on G3's RTL and pass on the change's RTL and on its layout netlist. Coverage and the five mutant draws at 1000 ps pass with release 1.2's survivors; the draws do not reach the change, whose ten hand-made faults are listed in `runs/mutants.rst`.
- The change was reviewed against the interface, with two medium findings on the interface's text and four low ones, fixed or listed (design review, section Release 1.4).
- CI runs revision 0x01's bench at 1000 ps as a step of its own (section Use). `.ci/run` passed (8 passed, 0 failed) in a fresh clone of 5a00fba with an empty HOME on CPUs 0 to 2 in 17.0 min, while the release run's last checks used CPUs 8 to 14. An earlier run at 6c92560 beside the whole release run passed too, in 24.5 min, since both shared CPUs 12 to 14.

Open, and known weaknesses of the grade and its revision:
- The tag write-back path meets timing (+39.7 ps) only because its launch and capture registers share a clock branch, which no rule of the layout holds.
- Twelve FF hold ends are under 10 ps, the worst at +5.5 ps on G3 and +5.4 ps on revision 0x01 in sign-off. Eleven are port inputs, whose hold rests on the minimum input delay of 0 ps.
- The latest `clk` sink is 6 ps inside the window's 350 ps (344.0 ps).
- The one-page release's bound of 418 cycles has no cycle to spare at 1000 ps in its derivation, and two of the bench's timed writes at 1000 ps find a stretch of exactly 0 ns (design review, section Release 1.3.1).
- The bench's runs on revision 0x01 take 36.8 s together in the release run's sign-off (39.7 s in the working tree), just under its 40 s, and one run of the bench alone took 41 s.
- The flow's scan scripts do not skip spare flops, since they run before the spares exist and a change to them would rebuild the frozen layouts; only our own checks and the metal change's script meet spares.
- `zero_done` after a whole initialisation fill, a second release after the first release's pages are FREE but before its scan ends, and a release across an APB reset are not tested by the bench (design review, section Release 1.4).
- Release 1.2's open items stand: its FF hold paths below release 1.1's figures (worst +6.3 ps), the kept-marks fault of a drained map buffer entry that no committed check catches, and the entry wait of 330 cycles, derived rather than proved. The other known weaknesses and what was not checked are listed in `doc/release_notes.rst`.

## Tools

`signoff`, the machine's sign-off command, is a tool the project needs: only its SIGNOFF PASS signs the block off. The flow also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and KLayout, `make model` needs Rumur, `make check-map-buffer` needs SymbiYosys with Yices and ABC, and the ECO of release 1.2 needs GNU patch and Python 3. The team's own tools for synthesis, layout, simulation and equivalence, with their versions and the steps that they run, are described in `tools/README.rst`.

## Use

- `make` builds release 1.1's netlist, layout, GDS, hand-off views and pictures in `build/`, and then release 1.2's ECO on a copy in `build/eco/`. `make grade` builds the 1 GHz grade's layouts G2 and G3, G3's views and the pictures in `build/1ghz/`, and `make grade-views` copies the views into `grade/views/`. `make meco-handoff` builds metal revision 0x01 on G3's spares in `build/1ghz_meco/`, and `make meco-views` copies its views into `meco/views/`.
- `make bench` runs the testbench of release 1.1's sources and `make eco-bench` that of release 1.2's patched copy, `make model` and `make eco-model` the Murphi models, `make meco-bench` that of metal revision 0x01, and `make signoff` rebuilds release 1.1, release 1.2, the 1 GHz grade and its metal revision and runs the sign-off and our own checks on each layout, in two branches side by side: release 1.1 and then the grade on CPUs 0 to 7, release 1.2's ECO and then the metal revision on CPUs 8 to 14 (`SIGNOFF_FLAGS=--record` records the figures; 1 h 48 min in the release run of 6c92560).
- `make check-map-buffer` runs the model checker's proof of a map bank's pending-update buffer (`runs/map_buffer_proof.rst`).
- `make ci` is the landing check, and `.ci/run` installs the packages that it needs and runs it on three of the cores that it is given.

CI runs, for each configuration, the checks that a landing can break there. Release 1.1 (`signoff/dcu.toml`) gets its own function sign-off, `signoff run --only lock,design,bench,coverage,mutants` on the frozen sources, because its RTL and bench differ from release 1.2's. Release 1.2 (`signoff/dcu_eco.toml`) gets the same run on its patched copy of the sources, and that run also serves the 1 GHz grade (`signoff/dcu_1ghz.toml`), which has the same RTL and bench. Since the bench has been seen to depend on the period, CI also runs the grade's bench alone at 1000 ps, `signoff run --only lock,design,bench`, without coverage and mutants, and then metal revision 0x01's bench at 1000 ps in the same way (`signoff/dcu_1ghz_meco.toml`). No step was replaced for it: the grade's bench runs G3's RTL and the new step the change's, whose `apb` run differs. The grade is the layout that we are working on, so CI takes it through global placement with clk at 1000 ps and runs the placement check (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the floorplan and scan check. The layouts of both releases are frozen, and `make signoff` rebuilds them and signs them off, so CI does not place them. Release 1.1's placement checks stay as `make ci-place`, `ci-equiv`, `ci-early` and `ci-floorplan` for runs by hand. They took 7.0 min one after another on three cores at d3121b4, and the grade's same steps use 10.5 min of core time, so even packed into idle cores they would take CI to about 20 min, with no margin.

Release 1.2's function run, the grade's bench and the metal revision's bench take two cores while the grade's layout steps run on the third, with one thread each, and release 1.1's function run then takes all three. Every run is pinned to its cores with a fixed thread count, so that runs repeat. The times below come from fresh clones with an empty HOME on CPUs 12 to 14 (0 to 2 at 5a00fba), while other runs used the machine's other cores. The earlier CI's steps (release 1.1's placement steps in place of the grade's) were run one after another with three threads, and their total leaves out the package installation. Step times vary with the load on the other cores by about 40%, as release 1.1's function run shows.

| step | configuration | cores now | earlier CI, d3121b4 | 633ba2b (release 1.3) | 2ea97b6 | 247c216 | 5a00fba (release 1.4) |
|---|---|---|---|---|---|---|---|
| function sign-off with coverage and mutants | release 1.2, serves the grade | 2 | 6.8 min | 11.0 min | 10.5 min | 9.8 min | 9.7 min |
| bench at 1000 ps | grade | 2 | | | 62 s | 58 s | 59 s |
| bench at 1000 ps | metal revision 0x01 | 2 | | | | | 57 s |
| flow through placement and placement check | grade (earlier, release 1.1) | 1 | 2.2 min | 2.6 min | 3.0 min | 2.8 min | 2.8 min |
| equivalence of the placed netlist | grade (earlier, release 1.1) | 1 | 11 s | 21 s | 24 s | 21 s | 21 s |
| floorplan and scan check | grade (earlier, release 1.1) | 1 | 5 s | 5 s | 5 s | 5 s | 6 s |
| early sign-off on the placed DEF | grade (earlier, release 1.1) | 1 | 4.6 min | 7.7 min | 7.8 min | 7.6 min | 7.6 min |
| function sign-off with coverage and mutants | release 1.1 | 3 | 5.5 min | 7.7 min | 6.3 min | 5.8 min | 5.3 min |
| total | | 3 | 19.3 min | 18.7 min | 17.9 min | 16.7 min | 17.0 min |

The specification, interface, integration notes and design review are in `doc/`, and the record of each run that decided something is in `runs/`.
