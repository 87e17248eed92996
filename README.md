# DCU

The DCU is the dynamic-capacity release and access-check unit of a four-headed CXL memory expander. Every host request from the four head controllers passes through it. The unit checks the request's page against the allocation map, looks up the line-cache tags, and forwards the request to the media scheduler with hit and way, or returns a denial to the head. Device firmware grants and releases pages over APB, and a released page is drained, swept from the tags and zero-filled before it is freed. The block is one flat level in ASAP7 with 16 SRAM macros, taken from RTL to GDS, with 55,077 cells after synthesis in release 1.2's configuration (`runs/signoff.csv`). This is release 1.8.3. It holds release 1.2 at 900 MHz, the layout of release 1.1 with a functional ECO after which a firmware command no longer waits for the zero engine's map scan; a 1 GHz grade of release 1.2 in the same outline and pins (with 550 spare cells); metal revision 0x01 of the grade, which uses 19 of those spares to add the `zero_done` interrupt and the revision in `ID[7:0]`; and the tall part `dcu_tall`, revision 0x01's function laid out in a slot 160.70 um wide and 321.40 um tall, with 704 spare cells. Release 1.8 changed no RTL: release 1.1's bench takes the locked copy that expects the interface's outcome of a late CMD write, release 1.1's clock tree is aimed at 320 ps, and the tall part's routed layout is repaired against neighbours clocked at 350 ps. Release 1.8.1 changes no design: it signs off release 1.2 and the tall part on release 1.8's layouts, and names the cause of the tall part's one open own check (section Status). Release 1.8.2 changes no design either. A tag bank's compare valid without its reset passes every bench run that the sign-off and CI make, since they start every register at zero, so our four-state reset check now requires the heads to be ready within 512 cycles of each core reset's end and runs in CI, and all five configurations are signed off again in one run at commit 3f9ba94 (run record Compare valid without reset). Release 1.8.3 changes documents alone: they now say that the bench fails on that fault from random starting values at some seeds.

![Routed layout of the tall part (layout run T8, built in the release run of 8ae3c62)](runs/pictures/tall_routed_small.png)

## Targets and results

The figures come from one run of `make signoff SIGNOFF_FLAGS=--record` at commit 3f9ba94 beside the folder of the specification's locked limits, on layouts that were built again from their sources that day in a build folder that was empty at its start (run record Compare valid without reset, section What was run). That run signed off all five configurations, and its record left `runs/signoff.csv` unchanged, so every figure equals those of release 1.8's release run and release 1.8.1's sign-offs. Our own scripts' figures (the port check, the SLVT share, the spare distance) come from the own checks of the same run, and the insertion delays from our clock report on the same layouts. Release 1.2's column is its ECO E22 on layout run 18, the grade's is layout run G7 (G6 with 550 spares), revision 0x01's is M5 on G7, and the tall part's is T8. Timing is at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, and hold is also checked at FF. Release 1.1's figures (run 18) are in `runs/signoff.csv`.

| target | required | release 1.2 at 900 MHz (ECO E22 on run 18) | 1 GHz grade, layout run G7 | metal revision 0x01, M5 on G7 | tall part, layout run T8 | source |
|---|---|---|---|---|---|---|
| core clock `clk`, setup uncertainty 35 ps | 1111 ps for release 1.2, 1000 ps for the grade and the tall part | setup slack +70.8 ps (func), +95.6 ps (shift) | setup slack +36.9 ps (func), +99.5 ps (shift) | setup slack +36.9 ps (func), +99.5 ps (shift) | setup slack +29.5 ps (func), +113.7 ps (shift) | sign-off `slack` |
| hold, uncertainty 10 ps | no negative slack at SS and FF | +18.9 ps SS, +6.9 ps FF | +26.4 ps SS, +8.4 ps FF | +26.4 ps SS, +8.5 ps FF | +28.1 ps SS, +6.8 ps FF | sign-off `slack` |
| APB clock `pclk`, scan shift | 10 ns | met in both modes | met in both modes | met in both modes | met in both modes | sign-off `slack` |
| clock insertion delay, every flop and SRAM clock pin | at most 350 ps (our window 270 to 350 ps) | `clk` 283.2 to 327.9 ps, `pclk` 301.7 to 303.9 ps, routed | `clk` 291.2 to 339.3 ps, `pclk` 326.5 to 329.7 ps, routed | `clk` 291.2 to 339.3 ps, `pclk` 326.5 to 330.1 ps, routed | `clk` 276.2 to 330.0 ps, `pclk` 314.0 to 317.7 ps, routed | our clock report (`flow/report_clock.tcl`) on the routed layouts |
| clock skew | within 80 ps | 27.3 ps (sign-off); 44.7 ps `clk` (own report) | 20.9 ps (sign-off); 48.1 ps `clk` (own report) | 20.9 ps (sign-off); 48.1 ps `clk` (own report) | 37.1 ps (sign-off); 53.8 ps `clk` (own report) | sign-off `clocks`, own report |
| port budgets: head 400/450 ps, media and zero 500/550 ps, APB 4 ns | met from the mean clock arrival | met | met | met | met | sign-off `sdc`, `slack`, `clocks` |
| ports against neighbours clocked at 350 ps | met at SS and FF | met, worst setup 64.3 ps (`media1_req_ready`), worst hold 5.8 ps at FF (`apb_rdata[24]`) | met, worst setup 31.9 ps (`media0_req_ready`), worst hold 10.5 ps at FF (`zero_req_addr[5]`) | met, as G7 | met, worst setup 3.6 ps (`media3_req_ready`), worst hold 9.7 ps at FF (`media3_req_addr[8]`) | `make check-ports` |
| command during zero fill (interface) | one-page grant at most 101 cycles at 1111 ps and 104 at 1000 ps, release 418, with no lookups and a sweep that rewrites no tag set | 90 and 387 cycles | 90 and 390 cycles | 90 and 390 cycles | 90 and 390 cycles | bench `scan_command`, goal |
| cells | about 50,000, at most 100,000 | 55,077 after synthesis, 62,841 placed | 55,082 after synthesis, 64,131 placed with 550 spares | the same placed cells, 19 spares used | 55,529 after synthesis, 65,632 placed with 704 spares and 8 revision ties (T7's cells and the ECO's 8 hold buffers) | sign-off `size`, `placement` |
| outline, pins, pin order | fixed at the first freeze, 227.26 um square; the tall part's own limits 51,640 to 51,660 um² | kept (`[frozen]` against run 18) | kept, no G6 cell moved (`[frozen]` against G6); LEF equal to release 1.2's | kept, base layers and V3 to M9 unchanged (`[frozen]` against G7); LEF equal to release 1.2's | 160.70 x 321.40 um, 51,648.98 um²; pins by the tall pin map, `clk` and `rst_n` mid-height west | sign-off `frozen`, goals, `make grade-lef-pins`, `make tall-floorplan` |
| metal-only change | no cell added, removed, moved or resized |  |  | 0, 0, 0, 0; 40 nets rerouted or tapped on M1 to M3 |  | sign-off `frozen`, goals |
| spare cells | every site within 42 um of a cluster (design plan) |  | 550 in 25 clusters, worst 40.99 um | 531 left | 704 in 32 clusters and 8 revision ties, worst 38.34 um; spare and revision nets on M1 to M3 | `make grade-spare-distance`, `make tall-owncheck` (spare distance and nets) |
| routing layers | signals M1 to M7, M8 and M9 power only | met; no router violation | met; no router violation | met; no router violation | met; no router violation | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes | sign-off `drc`, `lvs`, `parasitics` |
| static IR drop | within 3% a rail | 0.98% | 1.03% | 1.03% | 0.99% | sign-off `ir` |
| SLVT share | at most 25% of cells | 2.4% | 3.3% | 3.3% | 2.2% | `make check-vt` |
| lookups a cycle, conflict-free workload | at least 3.99 | 4.000 | 4.000 | 4.000 | 4.000 | bench `workload` |
| lookup latency, every bank | at most 7 cycles | 7 at each of the 16 banks | 7 at each of the 16 banks | 7 at each of the 16 banks | 7 at each of the 16 banks | bench `latency`, `make check-latency` |
| coverage | 90% of lines and branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 at the default draw | 29 of 30, 19 of 20 at the default draw | 29 of 30, 19 of 20 at the default draw | 29 of 30, 19 of 20 at the default draw | sign-off `mutants`, `runs/mutants.rst` |

## Status

All five layouts pass the sign-off command in one run of commit 3f9ba94: `make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS dcu: 30 passed`, `SIGNOFF PASS dcu_eco: 31 passed`, `SIGNOFF PASS dcu_1ghz: 31 passed`, `SIGNOFF PASS dcu_1ghz_meco: 31 passed` and `SIGNOFF PASS dcu_tall: 30 passed`, with `lock` and `rebuilt` passing in each. Every own check passes on run 18, E22, G7 and M5, and on T8 every one but one. The one own check that misses is the comparison of the tall part's FF model with flat timing at 46.08 fF, whose row stands in `signoff/pending`; its cause is a step in the flat timer (below and run record Release 1.8.1).

- Release 1.8.2's run: the build folder was empty at the start of the session. The five layouts were built again from their sources with the release run's settings (run 18, G7 and M5 on CPUs 0 to 7 with 8 threads, T8 with 8 and E22 with 6 threads on CPUs 8 to 14), in 6 min, from the sources of d0deac0 with the check's changes, none of which is an input of a layout. `make signoff` then ran at 3f9ba94 with a clean tree, rebuilt nothing, and took 2 h 27 min in its two branches, each sign-off 29 to 38 min. It was made in the working checkout, not in a fresh clone.
- Earlier runs: the release run of release 1.8 (`make signoff` in a fresh clone of 8ae3c62 with an empty build folder) signed off release 1.1, the grade and revision 0x01, and release 1.8.1 signed off release 1.2 and the tall part at 688de4b on its build (run records Release 1.8 and Release 1.8.1), with the same figures as release 1.8.2's run.

| release | commit | tag |
|---|---|---|
| 1.0 | 302d868 | `v1.0` |
| 1.1 | a8200df | `v1.1` |
| 1.2 | 473717d | `v1.2` |
| 1.3 | fafe4eb | `v1.3` |
| 1.3.1 | d4b2441 (release run of f921f91) | `v1.3.1` |
| 1.4 | 2e79bf7 (release run of 6c92560) | `v1.4` |
| 1.5 | ff01010 (release run of 296309f) | `v1.5` |
| 1.6 | 31c6424 (release run of d6a478b) | `v1.6` |
| 1.6.1 | 83f2adb (release run of e07b902) | `v1.6.1` |
| 1.7 | b54c0e1 (release run of 7714b01) | `v1.7` |
| 1.8 | 688de4b (release run of 8ae3c62) | `v1.8` |
| 1.8.1 | d0deac0 (sign-offs of 688de4b) | `v1.8.1` |
| 1.8.2 | f355d3a (sign-off run of 3f9ba94) | `v1.8.2` |
| 1.8.3 | the commit tagged `v1.8.3`, which changes documents alone; its figures are those of the sign-off run of 3f9ba94 | `v1.8.3` |

Closed in release 1.8.2:
- A tag bank's compare valid without its reset (line 269 of `rtl/dcu_tag_bank.sv`), which every bench run of the sign-off and CI passes (run record Compare valid without reset), fails our four-state reset check, which requires the heads within 512 cycles of each core reset's end and resets the core in mid-traffic while lookups are in their tag compare cycle. CI's step `reset-x` runs that check on the RTL of every part and on the fault, which is also a fault of release 1.1's sign-off.
- All five layouts are signed off in one run of one commit (3f9ba94).
- CI: `.ci/run` passed 10 of 10 in a fresh clone of 3f9ba94 with an empty HOME in 19.5 min on CPUs 12 to 14, beside the tall part's sign-off.

Open, and known weaknesses of release 1.8.3:
- Our comparison of the tall part's FF port timing model with flat timing misses three `rst_n` arcs to `media1_req_valid` at 46.08 fF by 0.01 to 0.13 ps over its 1% tolerance (`signoff/pending`). The flat timer, which is also the one that sign-off times with, gives that port's buffer an effective load up to 40.5 fF and the whole load from 41.0 fF on, where the net's near capacitance (0.041 fF) falls under a thousandth of its far capacitance, and the buffer's delay steps by 3.3 ps there; the place-and-route tool, which writes the model, takes an effective load at every load (run record Release 1.8.1). At the specification's 4 fF the FF model is within 0.3 ps of flat timing on every arc to `media1_req_valid`. The model's side is the safe one for hold at FF, and setup is checked at SS, where the model passes. A model written by the flat timer was tried and not taken, since it has no early arcs; no change of the layout was made to move the step.
- Our bench runs start every register at zero and read the tag SRAM's unknown output as zero, so they pass the lost reset of the tag banks' compare valid. From random starting values (`+verilator+rand+reset+2`) the bench fails on it at some seeds (3 of 16), through the victim way after the power-up reset, but neither the sign-off nor CI runs it so. A draw of that mutant by the sign-off's mutant check would therefore survive. The four-state check catches it through unknown values, not through the round-robin step.
- Release 1.8.2's sign-off run was made in the working checkout, on layouts built earlier that day from the same sources, not in a fresh clone.
- Release 1.2's list of frozen exceptions is written by `make eco-except` by hand after a change of the base layout, and only sign-off's frozen check finds a stale list.
- Run 18's worst hold in sign-off is +3.4 ps at FF (`scan_in[7]` to a scan input in `apb_regs`), and the tall part's ECO leaves its input `media3_req_ready` +3.6 ps against a neighbour clocked at 350 ps.
- An access whose completing edge is the one at which a falling `presetn` resets the APB side can complete at the master and is lost (design review, Release 1.7, D6); this was so in every earlier release and is not tested.
- The fifth-edge `cmd_done` for a fall just before the first edge, a fall inside a decode edge's setup window and the 200 ps minimum reset pulse are derived and not simulated, since the simulations run without delays.
- Release 1.2's ECO does not buffer an overloaded frozen driver by itself.
- A loop that new wire of other shapes than straight pieces makes with a tapped net's kept wiring is not trimmed, and would show only in sign-off's extraction.
- The reset cone check follows one level of logic.
- A release's extra time for the tag sets that its sweep rewrites, and a command's extra time with lookups on its map banks (68 cycles on an idle unit, 136 during the zero engine's work), are derived in the interface and not tested.
- Mutants were drawn at the default seed only.
- `make -n` on a sign-off target (`signoff`, `signoff-eco`, `signoff-tall-checks` and the like) runs the sign-off command, since each of their recipe lines also calls make, which make runs under `-n`; the sign-off then runs with make's dry-run flag, and its fault runs, which call make, fail. Use `grep` on the makefiles to read those recipes.
- CI took 19.5 min beside one sign-off (3f9ba94), near its 20 minutes, and 42.8 min beside our own checks (9dd0996) and 50.5 min beside the release run (8ae3c62); alone it took 17.6 min at ba91935.

Open, and known weaknesses of the tall part (T8):
- Sign-off's worst hold of T8 is +6.8 ps at FF (`head3_req_tag[1]` into an ingress entry).
- The joins and decides are planned at mid-height in the east band, but no rule of the layout holds them there.
- The router's last count shows violations against the temporary guards over the spare outputs, which are removed before the GDS; sign-off's DRC of the GDS finds none.
- No metal change has been made on the tall part's spares; the nets' layers and access points are checked, but their use is not shown.

Open, and known weaknesses of the grade and its revision, and of release 1.2 (figures of the runs named in `doc/release_notes.rst` where this README's table does not give them):
- The grade's tag write-back path meets timing because its launch and capture registers share a clock branch, which no rule of the grade's layout holds; the tall part holds it by rule.
- The one-page release's bound of 418 cycles has no cycle to spare at 1000 ps in its derivation (design review, section Release 1.3.1).
- The flow's scan step skips spare flops only in the tall part's flow; the grade's spares go in after it.
- A metal change that routes a cut net again whole must pick a net on M1 to M3 of the layout at hand; the script does not check it before the router runs, and sign-off's frozen check found it on M4.
- `zero_done` after a whole initialisation fill, a second release after the first release's pages are FREE but before its scan ends, and a release across an APB reset are not tested by the bench (design review, section Release 1.4).
- Release 1.2's open items stand: the kept-marks fault of a drained map buffer entry that no committed check catches, and the entry wait of 330 cycles, derived rather than proved.

## Tools

`signoff`, the machine's sign-off command, is a tool the project needs: only its SIGNOFF PASS signs the block off. The flow also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and KLayout, `make model` needs Rumur, `make check-map-buffer` needs SymbiYosys with Yices and ABC, and the ECO of release 1.2 needs GNU patch and Python 3. The team's own tools for synthesis, layout, simulation and equivalence, with their versions and the steps that they run, are described in `tools/README.rst`.

## Use

- `make` builds release 1.1's netlist, layout, GDS, hand-off views and pictures in `build/`, and then release 1.2's ECO on a copy in `build/eco/`. `make grade` builds the 1 GHz grade's layouts G2 and G3, G3's views and the pictures in `build/1ghz/`, and `make grade-views` copies the views into `grade/views/`. `make meco-handoff` builds metal revision 0x01 on G3's spares in `build/1ghz_meco/`, and `make meco-views` copies its views into `meco/views/`. `make tall` builds the tall part's layout, hand-off views and pictures in `build/tall/`, and `make tall-views` copies its views into `tall/views/`.
- `make bench` runs the testbench of release 1.1's sources and `make eco-bench` that of release 1.2's patched copy, `make model` and `make eco-model` the Murphi models, `make meco-bench` that of metal revision 0x01 and `make tall-bench` that of the tall part. `make signoff` rebuilds all five configurations and runs the sign-off and our own checks on each layout, in two branches side by side: release 1.1, then the grade and then the tall part on CPUs 0 to 7, and release 1.2's ECO and then the metal revision on CPUs 8 to 14 (`SIGNOFF_FLAGS=--record` records the figures; 3 h 1 min in the release run of 7714b01, with a peak of 35.3 GB of the machine's 47 GB in use). No third branch was added: three sign-offs at once need more memory than the machine has.
- `make check-map-buffer` runs the model checker's proof of a map bank's pending-update buffer (`runs/map_buffer_proof.rst`).
- `make check-reset-x` runs the four-state reset simulation of the RTL and the routed netlist, `make check-reset-x-rtl` its RTL half alone, and `make reset-x-fault` runs the RTL half on the bad input `tests/cases/compare_lookup_without_reset.patch`, on which it must fail.
- `make check-reset-cone` checks a routed netlist for registers that take a synchronized reset as data (`runs/core_reset_mend.rst`); it is one of the own checks that `make signoff` runs on every layout.
- `make tall-port-load-report` (and `make port-load-report` on release 1.1's layout) reports, for the media ports' drivers at FF, the reduced port net and the effective load and delay that the timer gives them at port loads from 4 to 92.16 fF (run record Release 1.8.1); it is a report, not a check.
- `make ci` is the landing check, and `.ci/run` installs the packages that it needs and runs it on three of the cores that it is given.

CI runs, for each configuration, the checks that a landing can break there. Release 1.1 (`signoff/dcu.toml`) gets its own function sign-off, `signoff run --only lock,design,bench,coverage,mutants` on the frozen sources, because its RTL and bench differ from release 1.2's. Release 1.2 (`signoff/dcu_eco.toml`) gets the same run on its patched copy of the sources, and that run also serves the 1 GHz grade (`signoff/dcu_1ghz.toml`), which has the same RTL and bench. Since the bench has been seen to depend on the period, CI also runs three benches alone at 1000 ps, `signoff run --only lock,design,bench`, without coverage and mutants: the grade's, metal revision 0x01's (`signoff/dcu_1ghz_meco.toml`) and the tall part's (`signoff/dcu_tall.toml`). The tall part's bench does not replace revision 0x01's, since it runs the tall part's RTL and never revision 0x01's, whose ID differs. CI also runs our four-state reset check on the RTL of release 1.1, release 1.2, metal revision 0x01 and the tall part, and on its bad input (step `reset-x`), since the bench runs start every register at zero and can pass a lost reset. The tall part is the layout that we are working on, so CI takes it through global placement with `clk` at 1000 ps and runs the placement check (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the tall part's floorplan and scan check. The grade's same steps stay as `make ci-grade-place`, `ci-grade-equiv`, `ci-grade-early` and `ci-grade-floorplan`, and release 1.1's as `make ci-place`, `ci-equiv`, `ci-early` and `ci-floorplan`, for runs by hand; `make signoff` rebuilds and signs off both layouts.

Release 1.2's function run, the three benches and the reset check take two cores while the tall part's layout steps run on the third, with one thread each, and release 1.1's function run then takes all three. Every run is pinned to its cores with a fixed thread count, so that runs repeat. The run of b555513 is CI's own, as `issues ci` printed it; its place check failed on the tall part's spare flops (fixed in 9687877), after the step had run in full. The runs of 737a9bb, ba91935, d2af697, 7714b01 and 8ae3c62 are ours, in fresh clones with an empty HOME on CPUs 12 to 14: 737a9bb beside release 1.5's release run, ba91935 with the machine otherwise idle, and d2af697, release 1.6's sources before the change of release 1.1's clock aim, beside a release run whose two branches were both in sign-off; 7714b01, release 1.7's release run commit, beside that release run, where release 1.1's function run is OPEN on its two pending bench runs; and 8ae3c62, release 1.8's release run commit, beside that release run while it built the layouts and ran its first two sign-offs; and 9dd0996, release 1.8.1's last commit before its documents, on CPUs 0 to 2 beside our own checks of E22 and M5 on CPUs 7 to 14; and 3f9ba94, release 1.8.2's, on CPUs 12 to 14 beside the tall part's sign-off on CPUs 0 to 7; and 56e12b2, release 1.8.3's, on CPUs 0 to 2 with the machine otherwise idle (10 of 10, 20.5 min); 5a00fba is release 1.4's. CI's own run of ff01010 (release 1.5) passed in 17.6 min. Step times vary with the load on the other cores by about 40%, and by more beside two sign-offs.

| step | configuration | cores | 5a00fba (release 1.4) | b555513 (CI) | 737a9bb (beside the release run) | ba91935 (alone) | d2af697 (beside the release run) | 7714b01 (beside the release run) | 8ae3c62 (beside the release run) | 9dd0996 (beside our own checks) | 3f9ba94 (beside a sign-off) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| function sign-off with coverage and mutants | release 1.2, serves the grade | 2 | 9.7 min | 9.4 min | 10.7 min | 9.5 min | 13.4 min | 12.9 min | 27.2 min | 22.2 min | 10.2 min |
| bench at 1000 ps | grade | 2 | 59 s | 47 s | 60 s | 49 s | 89 s | 109 s | 181 s | 151 s | 59 s |
| bench at 1000 ps | metal revision 0x01 | 2 | 57 s | 53 s | 80 s | 54 s | 141 s | 138 s | 200 s | 168 s | 66 s |
| bench at 1000 ps | tall part | 2 | | 59 s | 82 s | 59 s | 156 s | 125 s | 195 s | 168 s | 69 s |
| four-state reset check, RTL and bad input | release 1.1, 1.2, revision 0x01, tall part | 2 | | | | | | | | | 2 s |
| flow through placement and placement check | grade at 5a00fba, tall part since | 1 | 2.8 min | 2.9 min (check failed) | 3.2 min | 3.0 min | 4.7 min | 4.4 min | 9.9 min | 8.1 min | 3.9 min |
| equivalence of the placed netlist | grade at 5a00fba, tall part since | 1 | 21 s | 23 s | 25 s | 22 s | 37 s | 30 s | 86 s | 55 s | 32 s |
| floorplan and scan check | grade at 5a00fba, tall part since | 1 | 6 s | 7 s | 7 s | 7 s | 11 s | 9 s | 29 s | 17 s | 8 s |
| early sign-off on the placed DEF | grade at 5a00fba, tall part since | 1 | 7.6 min | 7.1 min | 7.6 min | 7.2 min | 12.8 min | 11.9 min | 24.0 min | 20.5 min | 8.3 min |
| function sign-off with coverage and mutants | release 1.1 | 3 | 5.3 min | 5.4 min | 6.1 min | 5.4 min | 11.5 min | 3.1 min (two runs open on the locked bench) | 13.5 min | 12.4 min | 6.0 min |
| total | | 3 | 17.0 min | 17.5 min | 20.5 min | 17.6 min | 31.3 min | 22.3 min | 50.5 min | 42.8 min | 19.5 min |

The specification, interface, integration notes and design review are in `doc/`, and the record of each run that decided something is in `runs/`.
