# DCU

The DCU is the dynamic-capacity release and access-check unit of a four-headed CXL memory expander. Every host request from the four head controllers passes through it. The unit checks the request's page against the allocation map, looks up the line-cache tags, and forwards the request to the media scheduler with hit and way, or returns a denial to the head. Device firmware grants and releases pages over APB, and a released page is drained, swept from the tags and zero-filled before it is freed. The block is one flat level in ASAP7 at 900 MHz, with 54,700 cells and 16 SRAM macros, taken from RTL to GDS. This is release 1.2: the signed-off layout of release 1.1 with a functional ECO, after which a firmware command no longer waits for the zero engine's map scan.

![Routed layout of the DCU, release 1.2 (the ECO on layout run 15)](runs/pictures/eco_routed_small.png)

## Targets and results

Release 1.2 is layout run 15, the layout of release 1.1 (RTL frozen at 1a3eaf9), with the functional ECO of `eco/` on its routed database. The figures below come from the ECO's sign-off (`signoff/dcu_eco.toml`) in the release run, in a fresh clone with an empty build folder and 8 pinned threads: `make signoff` of commit 9d449bf with `--record` rebuilt run 15 and signed off release 1.1, and `make signoff-eco` of commit 2839069 in the same clone applied the ECO and signed it off. The run and the ECO are recorded in `runs/release_1_2_eco.rst`, release 1.1's own figures stand beside them there and in `runs/release_1_1.rst`, and the figures of both are in `runs/signoff.csv`. Timing is at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, and hold is also checked at FF.

| target | required | release 1.2 (ECO) | release 1.1 (run 15) | source |
|---|---|---|---|---|
| core clock `clk` | 1111 ps, setup uncertainty 35 ps | setup slack +51.3 ps (func), +116.7 ps (shift) | +50.9 ps, +110.7 ps | sign-off `slack` |
| hold, uncertainty 10 ps | no negative slack at SS and FF | +29.0 ps SS, +7.6 ps FF | +29.0 ps, +7.9 ps | sign-off `slack` |
| APB clock `pclk`, scan shift | 10 ns | met in both modes | met | sign-off `slack` |
| clock insertion delay, every flop and SRAM clock pin | at most 350 ps (our window 270 to 350 ps) | run 15's tree, unchanged (`[frozen]` clock tree): `clk` 294.7 to 335.7 ps, `pclk` 327.1 to 330.3 ps, routed | `clk` 294.0 to 335.4 ps, `pclk` 327.1 to 330.3 ps | `make final-report`, sign-off `frozen` |
| clock skew | within 80 ps | 24.8 ps (sign-off); 41.0 ps `clk` (own script, routed) | 24.6 ps; 41.3 ps | sign-off `clocks`, `make final-report` |
| port budgets: head 400/450 ps, media and zero 500/550 ps, APB 4 ns | met from the mean clock arrival | met | met | sign-off `sdc`, `slack`, `clocks` |
| ports against neighbours clocked at 350 ps | met at SS and FF | met | met | `make check-ports` |
| command during zero fill (interface) | one-page grant at most 101 cycles, release 418 | 90 and 387 cycles | up to 14,109 and 14,712 | bench `scan_command`, ECO goal |
| ECO size | at most 400 cells added | 317 added, 208 removed, 15 resized, 0 moved | | sign-off `frozen`, ECO goal |
| cells | about 50,000, at most 100,000 | 54,745 after synthesis, 62,681 placed | 54,429, 62,572 | sign-off `size`, `placement` |
| outline | near-square, 52% starting utilization | unchanged: die 227.26 um square, fixed at the first freeze | 51.5% at the start | sign-off `frozen`, limit `die_area_um2` |
| routing layers | signals M1 to M7, M8 and M9 power only | met; no router violation | met | sign-off `routing` |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS passes | same | sign-off `drc`, `lvs` |
| static IR drop | within 3% a rail | 0.98% | VDD 0.98%, VSS 0.96% | sign-off `ir` |
| SLVT share | at most 25% of cells | 0.5% | 0.5% | `make check-vt` |
| lookups a cycle, conflict-free workload | at least 3.99 | 4.000 | 4.000 | bench `workload` |
| lookup latency, every bank | at most 7 cycles | 7 at each of the 16 banks | 7 | bench `latency`, `make check-latency` |
| coverage | 90% of lines and branches | 99.0% lines, 98.2% branches | 99.0%, 98.0% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 at the default draw; at least 29 of 30 and 19 of 20 at seeds 2 to 5 | 28 of 30, 19 of 20 | sign-off `mutants`, `runs/mutants.rst` |

## Status

Release 1.2 takes away the wait of a grant or release for the zero engine's map scan, as a functional ECO on the signed-off layout of release 1.1. The rule, its bounds and its review are in the interface (section Commands against zero fill and each other), the design plan (sections Map command bus and RTL freeze and outline) and the design review (section Release 1.2), and the ECO is recorded in `runs/release_1_2_eco.rst`. Release 1.1 stays tagged `v1.1` on commit a8200df, and the same `make signoff` still builds and signs off its layout from the frozen sources.

Release 1.2 is not signed off: the sign-off command gives SIGNOFF PASS for both configurations, but one of our own checks fails on it (first item under Open).

Closed:
- Release run: in a fresh clone with an empty build folder, `make signoff` of commit 9d449bf gave SIGNOFF PASS for release 1.1's layout (`signoff/dcu.toml`, 30 passed) with every own check passing, and stopped at the ECO's first step, whose eqcheck search listed only 26 of the 85 changed registers, which the step refuses. With the search fixed (commit 2839069), `make signoff-eco` in the same clone built the ECO, equal byte for byte to the working tree's, and gave SIGNOFF PASS for release 1.2 (`signoff/dcu_eco.toml`, 31 passed), recorded with `--record`. eqcheck proved the patched netlist equal to the patched RTL, and the sign-off's equivalence proved the ECO netlist equal to the patched netlist. Every own check on both layouts passed but one, the new map buffer property below (`runs/release_1_2_eco.rst`, section Release run).
- The ECO keeps run 15's ports, pins, pin order, outline, placement and clock tree (`[frozen]`), with the 208 removed cells as its only exceptions, and adds 317 cells against its budget of 400. No flop is added, so the scan chains are those of run 15, and the scan shift simulation passes through every chain of the ECO layout.
- The bench run `scan_command` fails on release 1.1's RTL (the sign-off fault `eco_frozen_rtl`, and `runs/scan_command_frozen.rst`) and passes on the patched copy: 90 and 387 cycles for a one-page grant and release during the zero engine's work, against bounds of 101 and 418.
- Bench, coverage and mutants pass on the patched copy at the default draw and at seeds 2 to 5, and every survivor has a better test or a written reason (`runs/mutants.rst`).
- The protocol model checks that no ZEROING page falls behind the scan, and 23 model mutants are caught: `make eco-model` on the patched copy passed both models (5,354,992 and 9,492,726 states) and caught every mutant, in 5 min 40 s on 4 threads.
- The timing views and our scripts read exactly the flow's libraries at each corner. Release 1.1's committed Liberty views and LEF did not change (`runs/ff_libraries.rst`).
- `.ci/run` passed in a fresh clone of commit a2bd98f with an empty HOME, with the function checks of both releases (6 steps, 25 minutes on 3 cores shared with the release run).

Open:
- Release 1.2's map buffer proof bounds each buffer entry's wait (`entry_bound`), and the property fails on the map bank that both releases ship: an entry can wait without bound while operations keep arriving (`runs/map_buffer_proof.rst`, `signoff/pending`). No result is wrong, since every read forwards the waiting word. The property stands in the ECO's own checks (`eco/formal.patch`), so `make signoff` fails in `make eco-owncheck` on this one check. The fix, a drain by age with a port cycle of its own, is the next work.
- Five of sign-off's worst FF hold paths fell below their release 1.1 figures, by 0.1 to 0.8 ps, all still positive: `apb_wdata[3]` to `apb_regs.page_reg[3]` (+7.9 to +7.6 ps), `head3_req_tag[8]` and `[11]` to ingress queue entry 0 of head 3 (+8.9 to +8.1 and +8.2 ps), and `apb_wdata[7]` to `page_reg[7]` and `count_reg[7]` (0.1 ps each). No cell of these paths changed; the router wired one input net again, and the extracted clock arrivals moved by a few tenths of a picosecond (`runs/release_1_2_eco.rst`).
- The other known weaknesses and what was not checked are listed in `doc/release_notes.rst`.

## Tools

`signoff`, the machine's sign-off command, is a tool the project needs: only its SIGNOFF PASS signs the block off. The flow also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and KLayout, `make model` needs Rumur, `make check-map-buffer` needs SymbiYosys with Yices and ABC, and the ECO of release 1.2 needs GNU patch and Python 3. The team's own tools for synthesis, layout, simulation and equivalence, with their versions and the steps that they run, are described in `tools/README.rst`.

## Use

- `make` builds release 1.1's netlist, layout, GDS, hand-off views and pictures in `build/`, and then release 1.2's ECO on a copy in `build/eco/`.
- `make bench` runs the testbench of release 1.1's sources and `make eco-bench` that of release 1.2's patched copy, `make model` and `make eco-model` the Murphi models, and `make signoff` rebuilds both releases and runs the sign-off and our own checks on both layouts.
- `make check-map-buffer` runs the model checker's proof of a map bank's pending-update buffer (`runs/map_buffer_proof.rst`).
- `.ci/run` is the landing check: the function sign-off with coverage and mutants of both releases, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off and the floorplan check.

The specification, interface, integration notes and design review are in `doc/`, and the record of each run that decided something is in `runs/`.
