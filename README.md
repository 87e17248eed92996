# DCU

The DCU is the dynamic-capacity release and access-check unit of a four-headed CXL memory expander. Every host request from the four head controllers passes through it. The unit checks the request's page against the allocation map, looks up the line-cache tags, and forwards the request to the media scheduler with hit and way, or returns a denial to the head. Device firmware grants and releases pages over APB, and a released page is drained, swept from the tags and zero-filled before it is freed. The block is one flat level in ASAP7 with 16 SRAM macros, taken from RTL to GDS, with 55,100 cells after synthesis in release 1.2's release run (`runs/signoff.csv`). This is release 1.3. It holds release 1.2 at 900 MHz, the signed-off layout of release 1.1 with a functional ECO after which a firmware command no longer waits for the zero engine's map scan, and a 1 GHz grade of release 1.2, laid out afresh in the same outline and pins so that it takes the same slot with the same LEF abstract. The grade meets every timing, layout and drop target in its sign-off, but it is not signed off (section Status).

![Routed layout of the 1 GHz grade (layout run G2)](runs/pictures/grade_routed_small.png)

## Targets and results

Release 1.2's column comes from its release run: `make signoff THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--record` in a fresh clone of commit a432343, which rebuilt layout run 15, applied the ECO of `eco/` and signed off both (`runs/release_1_2_eco.rst`, section Release run, and `runs/signoff.csv`). The grade's column comes from layout run G2 as the release run of release 1.3 rebuilt it: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit bf2ec29, which rebuilt and signed off all three configurations, with our own checks on each layout (`runs/grade_1ghz.rst`, section Release runs). Its figures equal those of G2's sign-off in the working tree at 830d599. Timing is at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, and hold is also checked at FF. Release 1.1's figures are in `runs/signoff.csv` and `runs/release_1_1.rst`.

| target | required | release 1.2 at 900 MHz (ECO E17 on run 15, release run of a432343) | 1 GHz grade (layout run G2, release run of bf2ec29) | source |
|---|---|---|---|---|
| core clock `clk`, setup uncertainty 35 ps | 1111 ps for release 1.2, 1000 ps for the grade | setup slack +53.6 ps (func), +97.4 ps (shift) | +39.7 ps (func), +192.7 ps (shift) | sign-off `slack` |
| hold, uncertainty 10 ps | no negative slack at SS and FF | +29.0 ps SS, +6.3 ps FF | +29.2 ps SS, +5.5 ps FF | sign-off `slack` |
| APB clock `pclk`, scan shift | 10 ns | met in both modes | met in both modes | sign-off `slack` |
| clock insertion delay, every flop and SRAM clock pin | at most 350 ps (our window 270 to 350 ps) | `clk` 294.2 to 336.4 ps, `pclk` 327.3 to 330.5 ps, routed | `clk` 296.2 to 344.0 ps, `pclk` 323.7 to 328.7 ps, routed | `make final-report`, `make grade-final-report` |
| clock skew | within 80 ps | 24.7 ps (sign-off); 42.2 ps `clk` (own script) | 30.1 ps (sign-off); 61.3 ps `clk` (own script) | sign-off `clocks`, own report |
| port budgets: head 400/450 ps, media and zero 500/550 ps, APB 4 ns | met from the mean clock arrival | met | met | sign-off `sdc`, `slack`, `clocks` |
| ports against neighbours clocked at 350 ps | met at SS and FF | met | met, worst setup 29.8 ps (media ready), worst hold 11.2 ps at FF | `make check-ports` |
| command during zero fill (interface) | one-page grant at most 101 cycles, release 418 | 90 and 387 cycles | open: the bench's run fails at 1000 ps for its own write placement (390 cycles in that run) | bench `scan_command`, goal |
| cells | about 50,000, at most 100,000 | 55,100 after synthesis, 63,075 placed | 55,016 after synthesis, 62,761 placed | sign-off `size`, `placement` |
| outline, pins, pin order | fixed at the first freeze, 227.26 um square | kept (`[frozen]`) | kept (`[frozen]`); LEF equal to release 1.2's | sign-off `frozen`, `make grade-lef-pins` |
| routing layers | signals M1 to M7, M8 and M9 power only | met; no router violation | met; no router violation | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS passes | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| static IR drop | within 3% a rail | 0.98% | 1.03% | sign-off `ir` |
| SLVT share | at most 25% of cells | 0.6% | 3.3% | `make check-vt` |
| lookups a cycle, conflict-free workload | at least 3.99 | 4.000 | 4.000 | bench `workload` |
| lookup latency, every bank | at most 7 cycles | 7 at each of the 16 banks | 7 at each of the 16 banks | bench `latency`, `make check-latency` |
| coverage | 90% of lines and branches | 99.1% lines, 98.3% branches | open: needs every bench run to pass | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 at the default draw; at least 28 of 30 and 18 of 20 at seeds 2 to 5 | open: needs every bench run to pass | sign-off `mutants`, `runs/mutants.rst` |

## Status

Release 1.3 adds the 1 GHz grade (`signoff/dcu_1ghz.toml`): release 1.2's RTL and bench, laid out afresh at 1000 ps with run 15's floorplan, macro, pin, grid, clock and repair scripts, its settings in `flow/config_1ghz.mk` and its build in `build/1ghz` (design plan, section 1 GHz grade; design review, section Release 1.3; `runs/grade_1ghz.rst`). Releases 1.1 and 1.2 stay as they are: release 1.1 tagged `v1.1` on a8200df and release 1.2 tagged `v1.2` on 473717d, both signed off, and `make signoff` still builds and signs off both from the frozen sources and the ECO. The shared scripts that changed for the grade (the constraints' period, the flow's settings file, the exception report) leave release 1.1's layout, netlist and six views unchanged byte for byte, and its exception counts unchanged, as we compared them in the working tree. Release 1.3 is tagged `v1.3` on the commit that records its release run and CI. Its design sources and scripts equal those of bf2ec29, and only documents changed after it.

Closed for the grade:
- Release run: in a fresh clone of bf2ec29 with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` ended with exit 0 in 1 h 22 min, with `SIGNOFF PASS dcu: 30 passed`, `SIGNOFF PASS dcu_eco: 31 passed` and `SIGNOFF OPEN dcu_1ghz: 26 passed` (open: bench, coverage, mutants, gatesim and goals, all from the bench's run at 1000 ps), and every own check of the three layouts passed. The figures are recorded in `runs/signoff.csv`. The first release run, of bf08811, ran three sign-off runs side by side and lost the grade's to the machine's memory, and `make signoff` now runs two branches.
- Run 15 timed again at 1000 ps missed by 61.8 ps (the tag write-back cone, the media ready into the credit count and the map merge). Synthesis and repair at 1000 ps closed it without an RTL change: layout run G2 meets setup with +39.7 ps and hold with +5.5 ps at FF in sign-off, with SLVT at 3.3%.
- In the sign-off of G2 every layout, timing, electrical, power, drop, DRC, LVS, equivalence, crossing, frozen and rebuilt check passed, and every own check passed on G2: floorplan, LEF pins against release 1.2's, Vt mix, scan trace and shift in two and four states, latency by bank, ports against the neighbours at SS and FF, port models at SS and FF, four-state reset, path and exception reports.
- The grade's plan section was reviewed against the requirements, the plan and the path reports, and its five findings are fixed in the plan or listed (design review, section Release 1.3).
- CI checks the grade's placement and serves it with release 1.2's function run, within the aim of 20 minutes (section Use). `.ci/run` passed (6 passed, 0 failed) in a fresh clone of 24cfcd6, whose scripts equal the release run's, with an empty HOME on CPUs 12 to 14 in 16.1 min.
- Release 1.2's review findings: tool names are out of the README and the ECO record, and the opening's cell count is a run's figure.

Open for the grade:
- The bench's run `scan_command` places its timed command writes 30 clock cycles ahead and needs more than 30 ns, so at 1000 ps 40 of them are placed too late. The bench is not changed for the grade, so that run, its netlist simulations, coverage, mutants and the command goal stand open in `tb/pending`, and the grade is not signed off: its sign-off ends open, not in SIGNOFF PASS.
- The interface's command bounds were derived with 9 `clk` cycles a `pclk` cycle, and at 1000 ps there are 10. They have not been derived again.
- The tag write-back path meets timing only because its registers share a clock branch, which no rule of the layout holds. Twelve FF hold ends are under 10 ps (worst +5.5 ps), eleven of them port inputs.
- Release 1.2's open items stand: its FF hold paths below release 1.1's figures (worst +6.3 ps), the kept-marks fault of a drained map buffer entry that no committed check catches, and the entry wait of 330 cycles, derived rather than proved. The other known weaknesses and what was not checked are listed in `doc/release_notes.rst`.

## Tools

`signoff`, the machine's sign-off command, is a tool the project needs: only its SIGNOFF PASS signs the block off. The flow also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and KLayout, `make model` needs Rumur, `make check-map-buffer` needs SymbiYosys with Yices and ABC, and the ECO of release 1.2 needs GNU patch and Python 3. The team's own tools for synthesis, layout, simulation and equivalence, with their versions and the steps that they run, are described in `tools/README.rst`.

## Use

- `make` builds release 1.1's netlist, layout, GDS, hand-off views and pictures in `build/`, and then release 1.2's ECO on a copy in `build/eco/`. `make grade` builds the 1 GHz grade's layout, views and pictures in `build/1ghz/`, and `make grade-views` copies its views into `grade/views/`.
- `make bench` runs the testbench of release 1.1's sources and `make eco-bench` that of release 1.2's patched copy, `make model` and `make eco-model` the Murphi models, and `make signoff` rebuilds release 1.1, release 1.2 and the 1 GHz grade and runs the sign-off and our own checks on each layout, in two branches side by side: release 1.1 and then the grade on CPUs 0 to 7, release 1.2's ECO on CPUs 8 to 14 (`SIGNOFF_FLAGS=--record` records the figures; 1 h 22 min in the release run of bf2ec29).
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
