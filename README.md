# DCU

The DCU is the dynamic-capacity release and access-check unit of a four-headed CXL memory expander. Every host request from the four head controllers passes through it. The unit checks the request's page against the allocation map, looks up the line-cache tags, and forwards the request to the media scheduler with hit and way, or returns a denial to the head. Device firmware grants and releases pages over APB, and a released page is drained, swept from the tags and zero-filled before it is freed. The block is one flat level in ASAP7 with 16 SRAM macros, taken from RTL to GDS, with 55,122 cells after synthesis in release 1.2's configuration (`runs/signoff.csv`). This is release 1.7. It holds release 1.2 at 900 MHz, the layout of release 1.1 with a functional ECO after which a firmware command no longer waits for the zero engine's map scan; a 1 GHz grade of release 1.2 in the same outline and pins (with 550 spare cells); metal revision 0x01 of the grade, which uses 19 of those spares to add the `zero_done` interrupt and the revision in `ID[7:0]`; and the tall part `dcu_tall`, revision 0x01's function laid out in a slot 160.70 um wide and 321.40 um tall, with 704 spare cells. Release 1.7 makes the APB side's outcome of a CMD write or RESULT read that a core reset meets after its decode independent of whether the master sees `apb_slverr`, in all five, and every layout was built again from the mended sources (section Status).

![Routed layout of the tall part (layout run T7, built in the working tree at 9467b7c)](runs/pictures/tall_routed_small.png)

## Targets and results

Release 1.2's and the grade's columns come from the release run of release 1.7: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 7714b01 beside the folder of the specification's locked limits, with an empty build folder, which rebuilt every configuration from its sources (`runs/signoff.csv`; run record Core reset in the access phase of a CMD or RESULT access). Revision 0x01's and the tall part's columns come from their sign-offs and own checks in the working tree at commits c7df78e and 9467b7c (`make signoff-meco-checks` and `make signoff-tall-checks`, `SIGNOFF_FLAGS=--record`), after the release run's M4 failed the frozen check and its T6 the electrical check (section Status); M5 was built there from G7, whose DEF equals the release run's byte for byte, and T7 from the tall part's sources. Our own scripts' figures (the port check, the SLVT share, the spare distance) come from the own checks of the same runs, and the insertion delays from our clock report on the same layouts in the working tree. Release 1.2's column is its ECO E19 on layout run 17, the grade's is layout run G7 (G6 with 550 spares), revision 0x01's is M5 on G7, and the tall part's is T7. Timing is at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, and hold is also checked at FF. Release 1.1's figures (run 17) are in `runs/signoff.csv`.

| target | required | release 1.2 at 900 MHz (ECO E19 on run 17) | 1 GHz grade, layout run G7 | metal revision 0x01, M5 on G7 | tall part, layout run T7 | source |
|---|---|---|---|---|---|---|
| core clock `clk`, setup uncertainty 35 ps | 1111 ps for release 1.2, 1000 ps for the grade and the tall part | setup slack +67.4 ps (func), +145.4 ps (shift) | setup slack +36.9 ps (func), +99.5 ps (shift) | setup slack +36.9 ps (func), +99.5 ps (shift) | setup slack +20.1 ps (func), +144.3 ps (shift) | sign-off `slack` |
| hold, uncertainty 10 ps | no negative slack at SS and FF | +27.5 ps SS, +6.3 ps FF | +26.4 ps SS, +8.4 ps FF | +26.4 ps SS, +8.5 ps FF | +28.2 ps SS, +6.8 ps FF | sign-off `slack` |
| APB clock `pclk`, scan shift | 10 ns | met in both modes | met in both modes | met in both modes | met in both modes | sign-off `slack` |
| clock insertion delay, every flop and SRAM clock pin | at most 350 ps (our window 270 to 350 ps) | `clk` 301.9 to 346.5 ps, `pclk` 303.3 to 306.0 ps, routed | `clk` 291.2 to 339.3 ps, `pclk` 326.5 to 329.7 ps, routed | `clk` 291.2 to 339.3 ps, `pclk` 326.5 to 330.1 ps, routed | `clk` 276.2 to 330.0 ps, `pclk` 314.0 to 317.7 ps, routed | our clock report (`flow/report_clock.tcl`) on the routed layouts |
| clock skew | within 80 ps | 25.9 ps (sign-off); 44.5 ps `clk` (own report) | 20.9 ps (sign-off); 48.1 ps `clk` (own report) | 20.9 ps (sign-off); 48.1 ps `clk` (own report) | 37.1 ps (sign-off); 53.8 ps `clk` (own report) | sign-off `clocks`, own report |
| port budgets: head 400/450 ps, media and zero 500/550 ps, APB 4 ns | met from the mean clock arrival | met | met | met | met | sign-off `sdc`, `slack`, `clocks` |
| ports against neighbours clocked at 350 ps | met at SS and FF | met, worst setup 106.9 ps (`media0_req_ready`), worst hold 7.1 ps at FF (`apb_rdata[20]`) | met, worst setup 31.9 ps (`media0_req_ready`), worst hold 10.5 ps at FF (`zero_req_addr[5]`) | met, as G7 | MISS: media_in setup -6.0 ps at SS (`media3_req_ready`), media_out hold -1.7 ps and zero_out hold -0.6 ps at FF (`media3_req_addr[7]`, `zero_req_addr[3]`); every other group met | `make check-ports` |
| command during zero fill (interface) | one-page grant at most 101 cycles at 1111 ps and 104 at 1000 ps, release 418, with no lookups and a sweep that rewrites no tag set | 90 and 387 cycles | 90 and 390 cycles | 90 and 390 cycles | 90 and 390 cycles | bench `scan_command`, goal |
| cells | about 50,000, at most 100,000 | 55,077 after synthesis, 62,880 placed | 55,082 after synthesis, 64,131 placed with 550 spares | the same placed cells, 19 spares used | 55,529 after synthesis, 65,624 placed with 704 spares and 8 revision ties | sign-off `size`, `placement` |
| outline, pins, pin order | fixed at the first freeze, 227.26 um square; the tall part's own limits 51,640 to 51,660 um² | kept (`[frozen]` against run 17) | kept, no G6 cell moved (`[frozen]` against G6); LEF equal to release 1.2's | kept, base layers and V3 to M9 unchanged (`[frozen]` against G7); LEF equal to release 1.2's | 160.70 x 321.40 um, 51,648.98 um²; pins by the tall pin map, `clk` and `rst_n` mid-height west | sign-off `frozen`, goals, `make grade-lef-pins`, `make tall-floorplan` |
| metal-only change | no cell added, removed, moved or resized |  |  | 0, 0, 0, 0; 40 nets rerouted or tapped on M1 to M3 |  | sign-off `frozen`, goals |
| spare cells | every site within 42 um of a cluster (design plan) |  | 550 in 25 clusters, worst 40.99 um | 531 left | 704 in 32 clusters and 8 revision ties, worst 38.34 um; spare and revision nets on M1 to M3 | `make grade-spare-distance`, `make tall-owncheck` (spare distance and nets) |
| routing layers | signals M1 to M7, M8 and M9 power only | met; no router violation | met; no router violation | met; no router violation | met; no router violation | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes | 0 violations; LVS passes | sign-off `drc`, `lvs`, `parasitics` |
| static IR drop | within 3% a rail | 0.98% | 1.03% | 1.03% | 0.99% | sign-off `ir` |
| SLVT share | at most 25% of cells | 3.2% | 3.3% | 3.3% | 2.2% | `make check-vt` |
| lookups a cycle, conflict-free workload | at least 3.99 | 4.000 | 4.000 | 4.000 | 4.000 | bench `workload` |
| lookup latency, every bank | at most 7 cycles | 7 at each of the 16 banks | 7 at each of the 16 banks | 7 at each of the 16 banks | 7 at each of the 16 banks | bench `latency`, `make check-latency` |
| coverage | 90% of lines and branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches | 99.2% lines, 98.5% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 at the default draw | 29 of 30, 19 of 20 at the default draw | 29 of 30, 19 of 20 at the default draw | 29 of 30, 19 of 20 at the default draw | sign-off `mutants`, `runs/mutants.rst` |

## Status

In the release run of release 1.7, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 7714b01 beside the folder of the specification's locked limits, with an empty build folder, rebuilt all five configurations from their sources and ended with exit 2 in 3 h 1 min (peak 35.3 GB of the machine's 47 GB): `SIGNOFF FAIL dcu (not signed off): 25 passed; failed: faults; open: bench, coverage, mutants, gatesim`, `SIGNOFF PASS dcu_eco: 31 passed`, `SIGNOFF PASS dcu_1ghz: 31 passed`, `SIGNOFF FAIL dcu_1ghz_meco (not signed off): 30 passed; failed: frozen` and `SIGNOFF FAIL dcu_tall (not signed off): 29 passed; failed: electrical`, with `lock` passing in all five. Every own check passed on E19 and G7, and on run 17 all but our clock window check on the estimate after the tree. Three mends followed, each checked in the working tree on layouts equal to the release run's (run record Core reset in the access phase of a CMD or RESULT access, section Mends after the release run):
- Revision 0x01's change cut the scan chain at `rdata_reg[12]`, whose scan input net on G7 runs up to M7, so routing it again changed V3 to M6. It now cuts at `rdata_reg[6]` (M5), and `make signoff-meco-checks SIGNOFF_FLAGS=--record` at c7df78e gave `SIGNOFF PASS dcu_1ghz_meco: 31 passed`, with every own check passing.
- The tall part's repair had removed the `rst_n` port's input buffer once the core reset synchronizer stood beside the pin (T6), and our port check read -2.4 ps of hold at FF. The buffer is now held at the pin (T7), and `make signoff-tall-checks SIGNOFF_FLAGS=--record` at 9467b7c gave `SIGNOFF PASS dcu_tall: 30 passed`; every own check passed but the port check against neighbours clocked at 350 ps and the FF port timing model (below).
- The bad input of the reset cone check failed to build on run 17's netlist, which names a tie cell after the synchronizer's register. With its damage script mended, `signoff run signoff/dcu.toml --only faults` at 6a29095 passed 19 of 20 items, the last on its pending row.

Release 1.2 and the 1 GHz grade are signed off by the release run, and revision 0x01 by its sign-off and own checks in the working tree after the mend (M5), not by a release run. The tall part and release 1.1 (`dcu`) are not signed off, and `signoff/pending` holds their rows:
- The tall part (T7) passes sign-off, but our check of its ports against neighbours clocked at 350 ps fails at three ports: media_in setup -6.0 ps at SS (`media3_req_ready`), media_out hold -1.7 ps (`media3_req_addr[7]`) and zero_out hold -0.6 ps (`zero_req_addr[3]`) at FF. With the clock gates at their registers' centre the east band's port registers are clocked apart from the 350 ps that the check assumes; T6 read -2.4 ps. Their clock is the next work. Our check of the FF port timing model also fails on three arcs of `rst_n` to `media1_req_valid` by 0.01 to 0.13 ps over their tolerance; the own check list stops at the ports check's miss, so the model and reset cone checks were run by hand (the reset cone check passes).
- Release 1.1's locked bench expects the outcome that this release removes: a CMD write whose access phase sees `rst_n` fall must start nothing. The specification now has that write's command end aborted with `cmd_done`, since a master can sample `apb_slverr` before the fall reaches it, and no design meets both at every phase, so the locked bench misstates the requirements in this case. Runs `apb` and `core_reset` stand open for the bench and both netlist simulations, with coverage and mutants, which need every run to pass. Release 1.2's bench runs the same module and tests the specification's outcome.
- On release 1.1's run 17 our clock window check reads `clk`'s latest pin at 357.1 ps on the estimate after the tree, against 350 ps; the routed layout reads 300.5 to 346.3 ps, inside the specification's bound. It stands open with the clean copy of the fault `clock_without_tree`, which runs it. An aim of 320 ps (run 18) met it, but release 1.2's ECO could not legalize on run 18, so run 17 stands.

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
| 1.7 | the commit tagged `v1.7`, which adds this README's figures and the mends after it to the release run's commit 7714b01 | `v1.7` |

Closed in release 1.7:
- A CMD write or RESULT read that `rst_n` meets after its decode keeps the outcome of its decode, whether the fall reaches the master before its sample or after: a CMD write that ends without `apb_slverr` always starts its command, which ends aborted with `cmd_done`, and a RESULT read that ends without `apb_slverr` returns RESULT (interface, section Core reset alone). The benches of release 1.2, the grade, revision 0x01 and the tall part test it with the master's samples placed before and after the fall, and fail on release 1.6.1's RTL; our reset cone check fails on release 1.6.1's netlist on `apb_regs.request`.
- The tall part's clock gates stand at their registers' centre and its core reset synchronizer at the `rst_n` pin, with the port buffer held, since T4 read `clk` at 356.1 ps, T5 missed a shift-mode reset path by 44.6 ps and T6 lost the port buffer.
- The design review of the change (design review, Release 1.7) found six faults; each is mended or listed.
- CI: `.ci/run` passed 9 of 9 in a fresh clone of 7714b01 with an empty HOME in 22.3 min on CPUs 12 to 14, beside the release run.

Open, and known weaknesses of release 1.7:
- Release 1.1 is not signed off (above).
- An access whose completing edge is the one at which a falling `presetn` resets the APB side can complete at the master and is lost (design review, Release 1.7, D6); this was so in every earlier release and is not tested.
- The fifth-edge `cmd_done` for a fall just before the first edge, a fall inside a decode edge's setup window and the 200 ps minimum reset pulse are derived and not simulated, since the simulations run without delays.
- The latest `clk` sinks of run 17 and E19 lie 3.7 and 3.5 ps inside 350 ps.
- Release 1.2's ECO script stopped in its legalization on run 18 after restoring resized frozen cells, and it does not buffer an overloaded frozen driver by itself.
- A loop that new wire of other shapes than straight pieces makes with a tapped net's kept wiring is not trimmed, and would show only in sign-off's extraction.
- The reset cone check follows one level of logic.
- A release's extra time for the tag sets that its sweep rewrites, and a command's extra time with lookups on its map banks (68 cycles on an idle unit, 136 during the zero engine's work), are derived in the interface and not tested.
- Mutants were drawn at the default seed only.
- CI took 22.3 min beside the release run, over its 20 minutes.

Open, and known weaknesses of the tall part (T7):
- Sign-off's worst FF hold on T7 is +6.8 ps; the FF hold ends under 10 ps were not counted on T7.
- T7's setup slack at SS is +20.1 ps in `func`, the smallest of the four columns.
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
- `make check-reset-cone` checks a routed netlist for registers that take a synchronized reset as data (`runs/core_reset_mend.rst`); it is one of the own checks that `make signoff` runs on every layout.
- `make ci` is the landing check, and `.ci/run` installs the packages that it needs and runs it on three of the cores that it is given.

CI runs, for each configuration, the checks that a landing can break there. Release 1.1 (`signoff/dcu.toml`) gets its own function sign-off, `signoff run --only lock,design,bench,coverage,mutants` on the frozen sources, because its RTL and bench differ from release 1.2's. Release 1.2 (`signoff/dcu_eco.toml`) gets the same run on its patched copy of the sources, and that run also serves the 1 GHz grade (`signoff/dcu_1ghz.toml`), which has the same RTL and bench. Since the bench has been seen to depend on the period, CI also runs three benches alone at 1000 ps, `signoff run --only lock,design,bench`, without coverage and mutants: the grade's, metal revision 0x01's (`signoff/dcu_1ghz_meco.toml`) and the tall part's (`signoff/dcu_tall.toml`). The tall part's bench does not replace revision 0x01's, since it runs the tall part's RTL and never revision 0x01's, whose ID differs. The tall part is the layout that we are working on, so CI takes it through global placement with `clk` at 1000 ps and runs the placement check (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the tall part's floorplan and scan check. The grade's same steps stay as `make ci-grade-place`, `ci-grade-equiv`, `ci-grade-early` and `ci-grade-floorplan`, and release 1.1's as `make ci-place`, `ci-equiv`, `ci-early` and `ci-floorplan`, for runs by hand; `make signoff` rebuilds and signs off both layouts.

Release 1.2's function run and the three benches take two cores while the tall part's layout steps run on the third, with one thread each, and release 1.1's function run then takes all three. Every run is pinned to its cores with a fixed thread count, so that runs repeat. The run of b555513 is CI's own, as `issues ci` printed it; its place check failed on the tall part's spare flops (fixed in 9687877), after the step had run in full. The runs of 737a9bb, ba91935, d2af697 and 7714b01 are ours, in fresh clones with an empty HOME on CPUs 12 to 14: 737a9bb beside release 1.5's release run, ba91935 with the machine otherwise idle, and d2af697, release 1.6's sources before the change of release 1.1's clock aim, beside a release run whose two branches were both in sign-off; 7714b01, release 1.7's release run commit, beside that release run, where release 1.1's function run is OPEN on its two pending bench runs; 5a00fba is release 1.4's. CI's own run of ff01010 (release 1.5) passed in 17.6 min. Step times vary with the load on the other cores by about 40%, and by more beside two sign-offs.

| step | configuration | cores | 5a00fba (release 1.4) | b555513 (CI) | 737a9bb (beside the release run) | ba91935 (alone) | d2af697 (beside the release run) | 7714b01 (beside the release run) |
|---|---|---|---|---|---|---|---|---|
| function sign-off with coverage and mutants | release 1.2, serves the grade | 2 | 9.7 min | 9.4 min | 10.7 min | 9.5 min | 13.4 min | 12.9 min |
| bench at 1000 ps | grade | 2 | 59 s | 47 s | 60 s | 49 s | 89 s | 109 s |
| bench at 1000 ps | metal revision 0x01 | 2 | 57 s | 53 s | 80 s | 54 s | 141 s | 138 s |
| bench at 1000 ps | tall part | 2 | | 59 s | 82 s | 59 s | 156 s | 125 s |
| flow through placement and placement check | grade at 5a00fba, tall part since | 1 | 2.8 min | 2.9 min (check failed) | 3.2 min | 3.0 min | 4.7 min | 4.4 min |
| equivalence of the placed netlist | grade at 5a00fba, tall part since | 1 | 21 s | 23 s | 25 s | 22 s | 37 s | 30 s |
| floorplan and scan check | grade at 5a00fba, tall part since | 1 | 6 s | 7 s | 7 s | 7 s | 11 s | 9 s |
| early sign-off on the placed DEF | grade at 5a00fba, tall part since | 1 | 7.6 min | 7.1 min | 7.6 min | 7.2 min | 12.8 min | 11.9 min |
| function sign-off with coverage and mutants | release 1.1 | 3 | 5.3 min | 5.4 min | 6.1 min | 5.4 min | 11.5 min | 3.1 min (two runs open on the locked bench) |
| total | | 3 | 17.0 min | 17.5 min | 20.5 min | 17.6 min | 31.3 min | 22.3 min |

The specification, interface, integration notes and design review are in `doc/`, and the record of each run that decided something is in `runs/`.
