# DCU

The DCU is the dynamic-capacity release and access-check unit of a four-headed CXL memory expander. Every host request from the four head controllers passes through it. The unit checks the request's page against the allocation map, looks up the line-cache tags, and forwards the request to the media scheduler with hit and way, or returns a denial to the head. Device firmware grants and releases pages over APB, and a released page is drained, swept from the tags and zero-filled before it is freed. The block is one flat level in ASAP7 with 16 SRAM macros, taken from RTL to GDS, with 55,122 cells after synthesis in release 1.2's configuration (`runs/signoff.csv`). This is release 1.6.1. It holds release 1.2 at 900 MHz, the layout of release 1.1 with a functional ECO after which a firmware command no longer waits for the zero engine's map scan; a 1 GHz grade of release 1.2 in the same outline and pins (with 550 spare cells); metal revision 0x01 of the grade, which uses 19 of those spares to add the `zero_done` interrupt and the revision in `ID[7:0]`; and the tall part `dcu_tall`, revision 0x01's function laid out in a slot 160.70 um wide and 321.40 um tall, with 704 spare cells. Release 1.6 mended, in all five, the APB side's handling of a core reset during a firmware command, and every layout was built again from the mended sources. Release 1.6.1 builds metal revision 0x01 again with its tapped nets' wiring spliced without doubled pieces, which sign-off's extraction had found partial (section Status).

![Routed layout of the tall part (layout run T3, rebuilt byte-identical in the release run of e07b902)](runs/pictures/tall_routed_small.png)

## Targets and results

Every column comes from the release run of release 1.6.1: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit e07b902 beside the folder of the specification's locked limits, with an empty build folder, which rebuilt every configuration from its sources (`runs/signoff.csv`; run records Core reset during a firmware command and Tapped nets of metal revision 0x01). Our own scripts' figures (clock insertion delay, our skew, the port check, the SLVT share) come from the own checks of the same run, or, for the insertion delays, from our clock report on the same layouts in the working tree, whose final DEFs equal the release run's byte for byte. Release 1.2's column is its ECO E18 on layout run 16, the grade's is layout run G5 (G4 with 550 spares), revision 0x01's is M3 on G5, and the tall part's is T3. Timing is at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, and hold is also checked at FF. Release 1.1's figures (run 16) are in `runs/signoff.csv`.

| target | required | release 1.2 at 900 MHz (ECO E18 on run 16) | 1 GHz grade, layout run G5 | metal revision 0x01, M3 on G5 | tall part, layout run T3 | source |
|---|---|---|---|---|---|---|
| core clock `clk`, setup uncertainty 35 ps | 1111 ps for release 1.2, 1000 ps for the grade and the tall part | setup slack +33.5 ps (func), +126.5 ps (shift) | +42.3 ps (func), +123.1 ps (shift) | +42.3 ps (func), +123.1 ps (shift) | +41.6 ps (func), +156.1 ps (shift) | sign-off `slack` |
| hold, uncertainty 10 ps | no negative slack at SS and FF | +28.1 ps SS, +5.1 ps FF | +32.7 ps SS, +6.0 ps FF | +32.7 ps SS, +6.2 ps FF | +26.6 ps SS, +6.2 ps FF | sign-off `slack` |
| APB clock `pclk`, scan shift | 10 ns | met in both modes | met in both modes | met in both modes | met in both modes | sign-off `slack` |
| clock insertion delay, every flop and SRAM clock pin | at most 350 ps (our window 270 to 350 ps) | `clk` 296.2 to 336.3 ps, `pclk` 315.0 to 320.3 ps, routed | `clk` 290.0 to 336.3 ps, `pclk` 323.9 to 325.9 ps, routed | `clk` 290.0 to 336.3 ps, `pclk` 324.0 to 328.5 ps, routed | `clk` 296.4 to 346.0 ps, `pclk` 318.9 to 323.8 ps, routed | our clock report (`flow/report_clock.tcl`) on the routed layouts |
| clock skew | within 80 ps | 25.0 ps (sign-off); 40.1 ps `clk` (own report) | 27.6 ps (sign-off); 46.3 ps `clk` (own report) | 27.6 ps (sign-off); 46.3 ps `clk` (own report) | 38.6 ps (sign-off); 49.7 ps `clk` (own report) | sign-off `clocks`, own report |
| port budgets: head 400/450 ps, media and zero 500/550 ps, APB 4 ns | met from the mean clock arrival | met | met | met | met | sign-off `sdc`, `slack`, `clocks` |
| ports against neighbours clocked at 350 ps | met at SS and FF | met, worst setup 48.5 ps (`media3_req_ready`), worst hold 6.8 ps at FF (`apb_rdata[15]`) | met, worst setup 30.2 ps (`media1_req_ready`), worst hold 5.5 ps at FF (`head1_req_ready`) | met, as G5 | met, worst setup 34.6 ps (`media2_req_ready`), worst hold 5.4 ps at FF (`media3_req_addr[3]`) | `make check-ports` |
| command during zero fill (interface) | one-page grant at most 101 cycles at 1111 ps and 104 at 1000 ps, release 418, with no lookups and a sweep that rewrites no tag set | 90 and 387 cycles | 90 and 390 cycles | 90 and 390 cycles | 90 and 390 cycles | bench `scan_command`, goal |
| cells | about 50,000, at most 100,000 | 55,122 after synthesis, 63,215 placed | 55,155 after synthesis, 64,263 placed with 550 spares | the same placed cells, 19 spares used | 55,108 after synthesis, 66,063 placed with 704 spares and 8 revision ties | sign-off `size`, `placement` |
| outline, pins, pin order | fixed at the first freeze, 227.26 um square; the tall part's own limits 51,640 to 51,660 um² | kept (`[frozen]` against run 16) | kept, no G4 cell moved (`[frozen]` against G4); LEF equal to release 1.2's | kept, base layers and V3 to M9 unchanged (`[frozen]` against G5); LEF equal to release 1.2's | 160.70 x 321.40 um, 51,648.98 um²; pins by the tall pin map, `clk` and `rst_n` mid-height west | sign-off `frozen`, goals, `make grade-lef-pins`, `make tall-floorplan` |
| metal-only change | no cell added, removed, moved or resized | | | 0, 0, 0, 0; 40 nets rerouted on M1 to M3 | | sign-off `frozen`, goals |
| spare cells | every site within 42 um of a cluster (design plan) | | 550 in 25 clusters, worst 41.09 um | 531 left | 704 in 32 clusters and 8 revision ties, worst 38.34 um; spare and revision nets on M1 to M3 | `make grade-spare-distance`, `make tall-owncheck` (spare distance and nets) |
| routing layers | signals M1 to M7, M8 and M9 power only | met; no router violation | met; no router violation | met; no router violation | met; no router violation in sign-off | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes | sign-off `drc`, `lvs`, `parasitics` |
| static IR drop | within 3% a rail | 0.98% | 1.03% | 1.03% | 1.00% | sign-off `ir` |
| SLVT share | at most 25% of cells | 1.1% | 3.1% | 3.1% | 4.8% | `make check-vt` |
| lookups a cycle, conflict-free workload | at least 3.99 | 4.000 | 4.000 | 4.000 | 4.000 | bench `workload` |
| lookup latency, every bank | at most 7 cycles | 7 at each of the 16 banks | 7 at each of the 16 banks | 7 at each of the 16 banks | 7 at each of the 16 banks | bench `latency`, `make check-latency` |
| coverage | 90% of lines and branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 at the default draw | 29 of 30, 19 of 20 at the default draw | 29 of 30, 19 of 20 at the default draw | 29 of 30, 19 of 20 at the default draw | sign-off `mutants`, `runs/mutants.rst` |


## Status

In the release run of release 1.6.1, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit e07b902 beside the folder of the specification's locked limits, with an empty build folder, rebuilt all five configurations from their sources and ended with exit 0 in 2 h 58 min: `SIGNOFF PASS dcu: 30 passed`, `SIGNOFF PASS dcu_eco: 31 passed`, `SIGNOFF PASS dcu_1ghz: 31 passed`, `SIGNOFF PASS dcu_1ghz_meco: 31 passed` and `SIGNOFF PASS dcu_tall: 30 passed`, with `lock` passing in all five. Every own check passed on all five layouts (run record Tapped nets of metal revision 0x01, section Release run). All five configurations are signed off, and `signoff/pending` holds no row.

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
| 1.6.1 | the commit tagged `v1.6.1`, which adds this README's figures to the release run's commit e07b902 | `v1.6.1` |

Closed in release 1.6.1:
- Metal revision 0x01 signs off: its tapped nets' new wire is trimmed where the router laid it along their kept wiring, since sign-off's extraction left the loop open on `_056220_` and `clknet_leaf_4_pclk` in M2; M3 has the same metal (`runs/meco_parasitics.rst`).
- The bench's empty list of open items is removed, since sign-off 1.6d reads a single list; CI's run of 31c6424 had stopped on it.
- CI: `.ci/run` passed 9 of 9 in a fresh clone of d5f62cc with an empty HOME in 23.4 min, beside revision 0x01's layout and sign-off on other cores.

Closed in release 1.6:
- A core reset during a firmware command ends the command once, aborted, at every phase of `pclk`, and the command is never run again: the APB side's handshake reads the core reset only through a two-flop synchronizer, the request flop alone takes a CMD write, and only single flops and output gates read the level that falls at once with `rst_n` (interface, section Core reset alone; design plan, section Resets). The same module serves all five configurations, and each was laid out again from the mended sources: run 16, E18, G4 and G5, M2, T3 (`runs/core_reset_mend.rst`).
- Our reset cone check (`make check-reset-cone`) fails on release 1.5's netlist, where 80 registers took `core_alive` as data, and on its bad input (sign-off fault `alive_data_read`, caught in the release run), and passes on the five mended layouts.
- Crossings: the one entry that passed every path from `rst_n` and `presetn` on its reason is replaced by entries for the `core_alive` synchronizer, the reset of the `core_ready` synchronizer, the single deciding flops and the registers that the synchronized resets reset; sign-off's crossings check passes on its own in all five configurations in the release run.
- The change's review (design review, Release 1.6) found that its first form copied the command fields at a refused CMD write, so revision 0x01 and the tall part could set `zero_done` after a refused release; mended, and the benches of both test it.
- Release 1.1's `pclk` tree is aimed at 305 ps, since the repair after the tree moved it 30 ps above its aim of 330 ps and our clock window check failed at 362.8 ps on the first run 16; it now reads 304 to 320 ps routed.
- Release 1.2's ECO follows repair buffers and inverters to a register's scan successor; revision 0x01's metal change found G5's nets again by their function and uses 19 spares.
- CI: `.ci/run` passed 9 of 9 in a fresh clone of d2af697 with an empty HOME (section Use).

Open, and known weaknesses of releases 1.6 and 1.6.1:
- A loop that new wire of other shapes than straight pieces makes with a tapped net's kept wiring is not trimmed, and would show only in sign-off's extraction.
- Revision 0x01's bench runs took 53 s together in the release run beside the other branch, over the 40 s above which sign-off notes that gatesim and mutants slow down; the bench passed.
- When `rst_n` falls within the setup and hold window of the `pclk` edge that completes a CMD write, the master's sample of `apb_slverr` and the unit's decision can differ; the interface states both outcomes.
- The minimum low time of 200 ps on the reset ports (design review, Release 1.6, C2) is derived and not tested, since the bench and the four-state reset check run without delays.
- The reset cone check follows one level of logic, so a register that reads another register which took a reset at a different edge is not judged.
- E18 on the first run 16 failed sign-off's slew limit on 25 pins by 7 ps, behind a frozen inverter that the ECO's new loads joined; the ECO on the run 16 of this release passes, but the ECO script does not buffer such a net by itself.
- CI took 23.4 min at d5f62cc beside a layout and a sign-off, and 31.3 min at d2af697 beside a release run, over its 20 minutes.
- A release's extra time for the tag sets that its sweep rewrites (up to 2 cycles a set in the busiest tag bank), and a command's extra time with lookups on its map banks (up to 68 cycles a map command on an idle unit and 136 during the zero engine's work), are derived in the interface (section Command bounds at each clock period) and not checked by a test.
- Mutants were drawn at the default seed only; the draws at seeds 2 to 5 in `runs/mutants.rst` are those of release 1.5's RTL and were not run again.

Open, and known weaknesses of the tall part (T3):
- The latest `clk` sink is 4.0 ps inside the window's 350 ps (346.0 ps nominal, routed, our clock report).
- Sign-off's worst FF hold on T3 is +6.2 ps; the FF hold ends under 10 ps were not counted again on T3 (T2 had twelve).
- The joins and decides are planned at mid-height in the east band, but no rule of the layout holds them there.
- The router's last count shows violations against the temporary guards over the spare outputs, which are removed before the GDS; sign-off's DRC of the GDS finds none.
- No metal change has been made on the tall part's spares; the nets' layers and access points are checked, but their use is not shown.

Open, and known weaknesses of the grade and its revision, and of release 1.2 (figures of the runs named in `doc/release_notes.rst`, not measured again on the mended layouts but where this README's table gives them):
- The grade's tag write-back path meets timing because its launch and capture registers share a clock branch, which no rule of the grade's layout holds; the tall part holds it by rule.
- The one-page release's bound of 418 cycles has no cycle to spare at 1000 ps in its derivation (design review, section Release 1.3.1).
- The flow's scan step skips spare flops only in the tall part's flow; the grade's spares go in after it.
- `zero_done` after a whole initialisation fill, a second release after the first release's pages are FREE but before its scan ends, and a release across an APB reset are not tested by the bench (design review, section Release 1.4).
- Release 1.2's open items stand: the kept-marks fault of a drained map buffer entry that no committed check catches, and the entry wait of 330 cycles, derived rather than proved.

## Tools

`signoff`, the machine's sign-off command, is a tool the project needs: only its SIGNOFF PASS signs the block off. The flow also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and KLayout, `make model` needs Rumur, `make check-map-buffer` needs SymbiYosys with Yices and ABC, and the ECO of release 1.2 needs GNU patch and Python 3. The team's own tools for synthesis, layout, simulation and equivalence, with their versions and the steps that they run, are described in `tools/README.rst`.

## Use

- `make` builds release 1.1's netlist, layout, GDS, hand-off views and pictures in `build/`, and then release 1.2's ECO on a copy in `build/eco/`. `make grade` builds the 1 GHz grade's layouts G2 and G3, G3's views and the pictures in `build/1ghz/`, and `make grade-views` copies the views into `grade/views/`. `make meco-handoff` builds metal revision 0x01 on G3's spares in `build/1ghz_meco/`, and `make meco-views` copies its views into `meco/views/`. `make tall` builds the tall part's layout, hand-off views and pictures in `build/tall/`, and `make tall-views` copies its views into `tall/views/`.
- `make bench` runs the testbench of release 1.1's sources and `make eco-bench` that of release 1.2's patched copy, `make model` and `make eco-model` the Murphi models, `make meco-bench` that of metal revision 0x01 and `make tall-bench` that of the tall part. `make signoff` rebuilds all five configurations and runs the sign-off and our own checks on each layout, in two branches side by side: release 1.1, then the grade and then the tall part on CPUs 0 to 7, and release 1.2's ECO and then the metal revision on CPUs 8 to 14 (`SIGNOFF_FLAGS=--record` records the figures; 2 h 58 min in the release run of e07b902, with a peak of 35.8 GB of the machine's 47 GB in use). No third branch was added: three sign-offs at once need more memory than the machine has.
- `make check-map-buffer` runs the model checker's proof of a map bank's pending-update buffer (`runs/map_buffer_proof.rst`).
- `make check-reset-cone` checks a routed netlist for registers that take a synchronized reset as data (`runs/core_reset_mend.rst`); it is one of the own checks that `make signoff` runs on every layout.
- `make ci` is the landing check, and `.ci/run` installs the packages that it needs and runs it on three of the cores that it is given.

CI runs, for each configuration, the checks that a landing can break there. Release 1.1 (`signoff/dcu.toml`) gets its own function sign-off, `signoff run --only lock,design,bench,coverage,mutants` on the frozen sources, because its RTL and bench differ from release 1.2's. Release 1.2 (`signoff/dcu_eco.toml`) gets the same run on its patched copy of the sources, and that run also serves the 1 GHz grade (`signoff/dcu_1ghz.toml`), which has the same RTL and bench. Since the bench has been seen to depend on the period, CI also runs three benches alone at 1000 ps, `signoff run --only lock,design,bench`, without coverage and mutants: the grade's, metal revision 0x01's (`signoff/dcu_1ghz_meco.toml`) and the tall part's (`signoff/dcu_tall.toml`). The tall part's bench does not replace revision 0x01's, since it runs the tall part's RTL and never revision 0x01's, whose ID differs. The tall part is the layout that we are working on, so CI takes it through global placement with `clk` at 1000 ps and runs the placement check (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the tall part's floorplan and scan check. The grade's same steps stay as `make ci-grade-place`, `ci-grade-equiv`, `ci-grade-early` and `ci-grade-floorplan`, and release 1.1's as `make ci-place`, `ci-equiv`, `ci-early` and `ci-floorplan`, for runs by hand; `make signoff` rebuilds and signs off both layouts.

Release 1.2's function run and the three benches take two cores while the tall part's layout steps run on the third, with one thread each, and release 1.1's function run then takes all three. Every run is pinned to its cores with a fixed thread count, so that runs repeat. The run of b555513 is CI's own, as `issues ci` printed it; its place check failed on the tall part's spare flops (fixed in 9687877), after the step had run in full. The runs of 737a9bb, ba91935 and d2af697 are ours, in fresh clones with an empty HOME on CPUs 12 to 14: 737a9bb beside release 1.5's release run, ba91935 with the machine otherwise idle, and d2af697, release 1.6's sources before the change of release 1.1's clock aim, beside a release run whose two branches were both in sign-off; 5a00fba is release 1.4's. CI's own run of ff01010 (release 1.5) passed in 17.6 min. Step times vary with the load on the other cores by about 40%, and by more beside two sign-offs.

| step | configuration | cores | 5a00fba (release 1.4) | b555513 (CI) | 737a9bb (beside the release run) | ba91935 (alone) | d2af697 (beside the release run) |
|---|---|---|---|---|---|---|---|
| function sign-off with coverage and mutants | release 1.2, serves the grade | 2 | 9.7 min | 9.4 min | 10.7 min | 9.5 min | 13.4 min |
| bench at 1000 ps | grade | 2 | 59 s | 47 s | 60 s | 49 s | 89 s |
| bench at 1000 ps | metal revision 0x01 | 2 | 57 s | 53 s | 80 s | 54 s | 141 s |
| bench at 1000 ps | tall part | 2 | | 59 s | 82 s | 59 s | 156 s |
| flow through placement and placement check | grade at 5a00fba, tall part since | 1 | 2.8 min | 2.9 min (check failed) | 3.2 min | 3.0 min | 4.7 min |
| equivalence of the placed netlist | grade at 5a00fba, tall part since | 1 | 21 s | 23 s | 25 s | 22 s | 37 s |
| floorplan and scan check | grade at 5a00fba, tall part since | 1 | 6 s | 7 s | 7 s | 7 s | 11 s |
| early sign-off on the placed DEF | grade at 5a00fba, tall part since | 1 | 7.6 min | 7.1 min | 7.6 min | 7.2 min | 12.8 min |
| function sign-off with coverage and mutants | release 1.1 | 3 | 5.3 min | 5.4 min | 6.1 min | 5.4 min | 11.5 min |
| total | | 3 | 17.0 min | 17.5 min | 20.5 min | 17.6 min | 31.3 min |

The specification, interface, integration notes and design review are in `doc/`, and the record of each run that decided something is in `runs/`.
