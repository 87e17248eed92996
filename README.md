# DCU

The DCU is the dynamic-capacity release and access-check unit of a four-headed CXL memory expander. Every host request from the four head controllers passes through it. The unit checks the request's page against the allocation map, looks up the line-cache tags, and forwards the request to the media scheduler with hit and way, or returns a denial to the head. Device firmware grants and releases pages over APB, and a released page is drained, swept from the tags and zero-filled before it is freed. The block is one flat level in ASAP7 at 900 MHz, with 16 SRAM macros and 55,100 cells after synthesis in release 1.2's release run (`runs/signoff.csv`), taken from RTL to GDS. This is release 1.2: the signed-off layout of release 1.1 with a functional ECO, after which a firmware command no longer waits for the zero engine's map scan and every entry of a map bank's update buffer drains within a bounded wait.

![Routed layout of the DCU, release 1.2 (the ECO on layout run 15)](runs/pictures/eco_routed_small.png)

## Targets and results

Release 1.2 is layout run 15, the layout of release 1.1 (RTL frozen at 1a3eaf9), with the functional ECO of `eco/` on its routed database. The figures below come from the ECO's sign-off (`signoff/dcu_eco.toml`) in the release run: `make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record` in a fresh clone of commit a432343 with an empty build folder, which rebuilt run 15, signed off release 1.1, applied the ECO and signed it off (`runs/release_1_2_eco.rst`, section Release run). Release 1.1's own figures stand beside them, and the figures of both are in `runs/signoff.csv`. Timing is at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, and hold is also checked at FF.

| target | required | release 1.2 (ECO) | release 1.1 (run 15) | source |
|---|---|---|---|---|
| core clock `clk` | 1111 ps, setup uncertainty 35 ps | setup slack +53.6 ps (func), +97.4 ps (shift) | +50.9 ps, +110.7 ps | sign-off `slack` |
| hold, uncertainty 10 ps | no negative slack at SS and FF | +29.0 ps SS, +6.3 ps FF | +29.0 ps, +7.9 ps | sign-off `slack` |
| APB clock `pclk`, scan shift | 10 ns | met in both modes | met | sign-off `slack` |
| clock insertion delay, every flop and SRAM clock pin | at most 350 ps (our window 270 to 350 ps) | run 15's tree, with 48 new sinks on its leaves (`[frozen]` clock tree): `clk` 294.2 to 336.4 ps, `pclk` 327.3 to 330.5 ps, routed | `clk` 294.0 to 335.4 ps, `pclk` 327.1 to 330.3 ps | `make final-report`, sign-off `frozen` |
| clock skew | within 80 ps | 24.7 ps (sign-off); 42.2 ps `clk` (own script, routed) | 24.6 ps; 41.3 ps | sign-off `clocks`, `make final-report` |
| port budgets: head 400/450 ps, media and zero 500/550 ps, APB 4 ns | met from the mean clock arrival | met | met | sign-off `sdc`, `slack`, `clocks` |
| ports against neighbours clocked at 350 ps | met at SS and FF | met | met | `make check-ports` |
| command during zero fill (interface) | one-page grant at most 101 cycles, release 418 | 90 and 387 cycles | up to 14,109 and 14,712 | bench `scan_command`, ECO goal |
| map buffer entry wait (plan, section Holds) | bounded | at most 4 other accesses (proved), 262 cycles at most in the bench | unbounded (16,962 cycles in a directed run) | `make check-map-buffer` on the patched copy, `make eco-bench` |
| ECO size | at most 1,200 cells added (the plan's budget) | 929 added (48 of them flops), 426 removed, 47 resized, 0 moved | | sign-off `frozen`, ECO goal |
| cells | about 50,000, at most 100,000 | 55,100 after synthesis, 63,075 placed | 54,429, 62,572 | sign-off `size`, `placement` |
| outline | near-square, 52% starting utilization | unchanged: die 227.26 um square, fixed at the first freeze | 51.5% at the start | sign-off `frozen`, limit `die_area_um2` |
| routing layers | signals M1 to M7, M8 and M9 power only | met; no router violation | met | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS passes | same | sign-off `drc`, `lvs` |
| static IR drop | within 3% a rail | 0.98% | VDD 0.98%, VSS 0.96% | sign-off `ir` |
| SLVT share | at most 25% of cells | 0.6% | 0.5% | `make check-vt` |
| lookups a cycle, conflict-free workload | at least 3.99 | 4.000 | 4.000 | bench `workload` |
| lookup latency, every bank | at most 7 cycles | 7 at each of the 16 banks | 7 | bench `latency`, `make check-latency` |
| coverage | 90% of lines and branches | 99.1% lines, 98.3% branches | 99.0%, 98.0% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 at the default draw; at least 28 of 30 and 18 of 20 at seeds 2 to 5 | 28 of 30, 19 of 20 | sign-off `mutants`, `runs/mutants.rst` |

## Status

Release 1.2 takes away the wait of a grant or release for the zero engine's map scan, and bounds the wait of every entry in a map bank's update buffer, as a functional ECO on the signed-off layout of release 1.1. The rules, their bounds and their reviews are in the interface (section Commands against zero fill and each other), the design plan (sections Holds, Map command bus and RTL freeze and outline) and the design review (sections Release 1.2 and Release 1.2, map bank drain order), and the ECO is recorded in `runs/release_1_2_eco.rst`. Release 1.1 stays tagged `v1.1` on commit a8200df, and the same `make signoff` still builds and signs off its layout from the frozen sources. Release 1.2 is tagged `v1.2` on the commit that records its release run, whose design sources and scripts equal those of a432343 but for the ECO picture script; the tag first stood on commit a39e184, the build with the unbounded entry wait, which was not signed off.

Closed:
- Release run: in a fresh clone of a432343 with an empty build folder, `make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record` ended with exit 0 in 4 h 16 min, with `SIGNOFF PASS dcu: 30 passed` and `SIGNOFF PASS dcu_eco: 31 passed`, the equivalence checker's proof of the patched netlist against the patched RTL (exit 0), and every own check of both layouts passed, the map buffer proof's 12 tasks included. The first release run of this build (clone of 95da364) was stopped after release 1.1's map buffer proof timed out in a fault's clean copy, and the second (clone of 091c4f4) was cut off by a machine shutdown.
- The ECO keeps run 15's ports, pins, pin order, outline, placement and clock tree (`[frozen]`), with the 426 removed cells and the 48 added flops listed by name as its only exceptions, and adds 929 cells against its budget of 1,200. Each new flop is a scan flop on the clock leaf of a register of its own map bank and joins that register's chain, and the scan shift simulation passes through every chain of the ECO layout.
- The equivalence checker proves the logic patch equal to the patched netlist before the layout is touched, the sign-off's equivalence proves the ECO netlist equal to the patched netlist, and `make eco-equiv` proves the patched netlist equal to the patched RTL.
- The bench run `scan_command` fails on release 1.1's RTL (the sign-off fault `eco_frozen_rtl`, and `runs/scan_command_frozen.rst`) and passes on the patched copy: 90 and 387 cycles for a one-page grant and release during the zero engine's work, against bounds of 101 and 418.
- The map buffer proof's `entry_bound` failed on the first build's map bank, its trace became the bench run `map_drain` (`runs/map_drain_bench.rst`), and the drain fix joined the patch. The proof now passes all its tasks on the fixed bank (`runs/map_buffer_proof.rst`), the bench's entry-wait monitor passes every run (262 cycles at most against 330), and it fails three runs on the first build's bank.
- Bench, coverage and mutants pass on the patched copy at the default draw and at seeds 2 to 5, and every survivor has a better test or a written reason (`runs/mutants.rst`).
- The Murphi models follow the change: `make eco-model` passes both models (5,354,992 and 9,369,830 states) and catches all 26 model mutants, in 6 min 17 s on 4 threads (`runs/map_model_drain.rst`).
- The timing views and our scripts read exactly the flow's libraries at each corner. Release 1.1's committed Liberty views and LEF did not change (`runs/ff_libraries.rst`).
- `.ci/run`: passed (6 passed, 0 failed) in a fresh clone of a432343 with an empty HOME, in 50 min on 3 cores beside the release run. CI now checks the 1 GHz grade's placement in place of release 1.1's and shares its three cores between steps, and it passed in 16.2 min at 4e54608 and in 18.7 min at 633ba2b on 3 cores, within the aim of 20 minutes (section Use).

Open:
- FF hold of four of release 1.1's worst paths fell below their release 1.1 figures, all still positive: `apb_wdata[3]` to `apb_regs.page_reg[3]` (+7.9 to +7.7 ps) and `head3_req_tag[8]` and `[11]` to entry 0 of head 3's ingress queue (+8.9 to +8.4 ps each). The ECO's worst FF hold path is a new one, from an entry of map bank 0's buffer to its SRAM's write data through frozen cells, at +6.3 ps (`runs/release_1_2_eco.rst`).
- A drained map buffer entry that a newer word keeps valid while keeping its marks is caught by no committed check (`runs/map_buffer_proof.rst`). The entry's wait of 330 cycles is derived from two proved counts, not proved in cycles.
- The other known weaknesses and what was not checked are listed in `doc/release_notes.rst`.

## Tools

`signoff`, the machine's sign-off command, is a tool the project needs: only its SIGNOFF PASS signs the block off. The flow also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and KLayout, `make model` needs Rumur, `make check-map-buffer` needs SymbiYosys with Yices and ABC, and the ECO of release 1.2 needs GNU patch and Python 3. The team's own tools for synthesis, layout, simulation and equivalence, with their versions and the steps that they run, are described in `tools/README.rst`.

## Use

- `make` builds release 1.1's netlist, layout, GDS, hand-off views and pictures in `build/`, and then release 1.2's ECO on a copy in `build/eco/`.
- `make bench` runs the testbench of release 1.1's sources and `make eco-bench` that of release 1.2's patched copy, `make model` and `make eco-model` the Murphi models, and `make signoff` rebuilds both releases and runs the sign-off and our own checks on both layouts.
- `make check-map-buffer` runs the model checker's proof of a map bank's pending-update buffer (`runs/map_buffer_proof.rst`).
- `make ci` is the landing check, and `.ci/run` installs the packages that it needs and runs it on three of the cores that it is given.

CI runs, for each configuration, the checks that a landing can break there. Release 1.1 (`signoff/dcu.toml`) gets its own function sign-off, `signoff run --only lock,design,bench,coverage,mutants` on the frozen sources, because its RTL and bench differ from release 1.2's. Release 1.2 (`signoff/dcu_eco.toml`) gets the same run on its patched copy of the sources, and that run also serves the 1 GHz grade (`signoff/dcu_1ghz.toml`), which has the same RTL and bench. The bench is therefore not run in CI at the grade's 1000 ps clock, where its `scan_command` run places its timed writes too late (`tb/pending`). `make signoff-grade` runs it. The grade is the layout that we are working on, so CI takes it through global placement with clk at 1000 ps and runs the placement check (no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the floorplan and scan check. The layouts of both releases are frozen, and `make signoff` rebuilds them and signs them off, so CI does not place them. Release 1.1's placement checks stay as `make ci-place`, `ci-equiv`, `ci-early` and `ci-floorplan` for runs by hand. They took 7.0 min one after another on three cores at d3121b4, and the grade's same steps use 10.5 min of core time, so even packed into idle cores they would take CI to about 20 min, with no margin.

Release 1.2's function run takes two cores while the grade's layout steps run on the third, with one thread each, and release 1.1's function run then takes all three. Every run is pinned to its cores with a fixed thread count, so that runs repeat. The times below come from fresh clones with an empty HOME on CPUs 12 to 14, while other runs used the machine's other cores. The earlier CI's steps (release 1.1's placement steps in place of the grade's) were run one after another with three threads, and their total leaves out the package installation. Step times vary with the load on the other cores by about 40%, as release 1.1's function run shows.

| step | configuration | cores now | earlier CI, d3121b4 | 4e54608 | 633ba2b |
|---|---|---|---|---|---|
| function sign-off with coverage and mutants | release 1.2, serves the grade | 2 | 6.8 min | 9.7 min | 11.0 min |
| flow through placement and placement check | grade (earlier, release 1.1) | 1 | 2.2 min | 2.7 min | 2.6 min |
| equivalence of the placed netlist | grade (earlier, release 1.1) | 1 | 11 s | 23 s | 21 s |
| floorplan and scan check | grade (earlier, release 1.1) | 1 | 5 s | 6 s | 5 s |
| early sign-off on the placed DEF | grade (earlier, release 1.1) | 1 | 4.6 min | 7.6 min | 7.7 min |
| function sign-off with coverage and mutants | release 1.1 | 3 | 5.5 min | 5.4 min | 7.7 min |
| total | | 3 | 19.3 min | 16.2 min | 18.7 min |

The specification, interface, integration notes and design review are in `doc/`, and the record of each run that decided something is in `runs/`.
