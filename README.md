# DCU

The DCU is the dynamic-capacity release and access-check unit of a four-headed CXL memory expander. Every host request from the four head controllers passes through it. The unit checks the request's page against the allocation map, looks up the line-cache tags, and forwards the request to the media scheduler with hit and way, or returns a denial to the head. Device firmware grants and releases pages over APB, and a released page is drained, swept from the tags and zero-filled before it is freed. The block is one flat level in ASAP7 at 900 MHz, with 54,000 cells and 16 SRAM macros, taken from RTL to GDS. This is release 1.1, tagged `v1.1`.

![Routed layout of the DCU, layout run 15](runs/pictures/routed_small.png)

## Targets and results

The figures are those of layout run 15, the layout of release 1.1, in which each map bank's pending-update buffer has three entries (RTL frozen at 1a3eaf9). They come from the release run of commit a8200df, tagged `v1.1`: in a fresh clone with an empty build folder and 8 pinned threads, the flow rebuilt layout run 15, and `make signoff` with `--record` and the sign-off command's run with the release bars both ended in SIGNOFF PASS, with every own check passing. The run is recorded in `runs/release_1_1.rst`, beside release 1.0's figures, and its figures in `runs/signoff.csv`. The commits after the tag change only these records. Timing is at SS (0.63 V, 100 C) with 5% OCV and 10% on the typical-only SRAM views, and hold is also checked at FF.

| target | required | measured | source |
|---|---|---|---|
| core clock `clk` | 1111 ps, setup uncertainty 35 ps | setup slack +50.9 ps (func), +110.7 ps (shift) | sign-off `slack` |
| hold, uncertainty 10 ps | no negative slack at SS and FF | +29.0 ps SS, +7.9 ps FF | sign-off `slack` |
| APB clock `pclk`, scan shift | 10 ns | met in both modes | sign-off `slack` |
| clock insertion delay, every flop and SRAM clock pin | at most 350 ps (our window 270 to 350 ps) | `clk` 294.0 to 335.4 ps, `pclk` 327.1 to 330.3 ps, routed | `make final-report`; `make clock-report` on the tree |
| clock skew | within 80 ps | 41.3 ps `clk`, 3.2 ps `pclk` (own script, routed); 24.6 ps (sign-off) | `make final-report`, sign-off `clocks` |
| port budgets: head 400/450 ps, media and zero 500/550 ps, APB 4 ns | met from the mean clock arrival | met; port registers within 11.9 ps of the mean | sign-off `sdc`, `slack`, `clocks` |
| ports against neighbours clocked at 350 ps | met at SS and FF | met; worst hold +16.8 ps (zero-fill outputs, FF) | `make check-ports` |
| cells | about 50,000, at most 100,000 | 54,429 after synthesis, 62,572 placed | sign-off `size`, `placement` |
| outline | near-square, 52% starting utilization | die 227.26 um square, core 223.18 x 223.02 um, fixed at the first freeze; 51.5% at the start and 55.9% when routed | sign-off `placement`, limit `die_area_um2` |
| routing layers | signals M1 to M7, M8 and M9 power only | met; no router violation, no global-route overflow | sign-off `routing`, run 15 |
| DRC, LVS | no error beyond a stock block's | 0 violations; LVS passes | sign-off `drc`, `lvs` |
| static IR drop | within 3% a rail | VDD 0.98%, VSS 0.96% | sign-off `ir` |
| SLVT share | at most 25% of cells | 0.5% | `make check-vt` |
| lookups a cycle, conflict-free workload | at least 3.99 | 4.000 | bench `workload` |
| lookup latency, every bank | at most 7 cycles | 7 at each of the 16 banks | bench `latency`, `make check-latency` |
| coverage | 90% of lines and branches | 99.0% lines, 98.0% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 at the default draw; at least 28 of 30 and 19 of 20 at seeds 2 to 5 on the RTL of release 1.1 (`runs/mutants.rst`) | sign-off `mutants` |

## Status

Release 1.1 takes out the fourth entry of each map bank's pending-update buffer, which a model-checker proof showed was never written, and raises the bank's hold when its three entries are full. The change, its review and its proof are in the design plan (section RTL freeze and outline), the design review (section Release 1.1) and `runs/map_buffer_proof.rst`. Release 1.0 stays tagged `v1.0` on commit 302d868.

Release 1.1 is signed off. Closed:
- `make signoff` and the release run of the tagged commit gave SIGNOFF PASS from a fresh clone with an empty build folder, and every own check passed: the clock window and skew, floorplan and scan, Vt mix, scan shift through every chain, the port check against 350 ps neighbours, the four-state reset simulation, the latency to each bank beside its insertion delays, the port timing model against flat timing at SS and FF, and the map buffer proof (`runs/release_1_1.rst`). `.ci/run` passed in a fresh clone of the same commit.
- The outline is a limit of the specification (`die_area_um2` 51,646 to 51,648 um²), fixed at the first freeze, and the lock check passes.
- The bench catches enough mutants at the default draw and at seeds 2 to 5 on the RTL of release 1.1, and every survivor has a better test or a written reason (`runs/mutants.rst`).
- The map pipeline model follows the bank's new hold rule, and the model-checker proof (`make check-map-buffer`) shows at the bank's own depth that the buffer never overflows, that background work and a waiting command get the port within 68 cycles, and that every entry is used.
- The five worst setup and hold paths, the `clk` insertion delay spread (`runs/worst_paths.rst`), and the 13 timing exceptions with the endpoints that each covers (design plan, section Constraints).
- A scripted post-route ECO stage runs in every build. On run 15 it found nothing to repair. It was shown on two damaged copies of run 14 and, with cases that choose their cell by query, on two of run 15 (`runs/eco.rst`).
- The hand-off views are committed in `views/` and checked against each new build, and the integration notes are in `doc/integration.rst`.
- Every own check keeps a bad input on which it fails, as a sign-off fault (`runs/own_checks.rst`).
- Specification, interface and design review, two Murphi models of the release protocol and the map update pipeline (`make model`), the RTL of every unit at full size, and the self-checking testbench with its reference model, 12 runs.

Open, none of them a sign-off item:
- Commands given while the zero engine scans the map wait for the scan to end, about 14,000 cycles. The interface states it, and it is a performance weakness.
- The known weaknesses and what was not checked are listed in `doc/release_notes.rst`.

## Tools

`signoff`, the machine's sign-off command, is a tool the project needs: only its SIGNOFF PASS signs the block off. The flow also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and KLayout, `make model` needs Rumur, and `make check-map-buffer` needs SymbiYosys with Yices and ABC. The team's own tools for synthesis, layout, simulation and equivalence, with their versions and the steps that they run, are described in `tools/README.rst`.

## Use

- `make` builds the netlist, the layout to GDS, the hand-off views and the pictures in `build/`.
- `make bench` runs the testbench, `make model` the Murphi models, and `make signoff` rebuilds the level and runs the whole sign-off and our own checks.
- `make check-map-buffer` runs the model checker's proof of a map bank's pending-update buffer (`runs/map_buffer_proof.rst`).
- `.ci/run` is the landing check: the function sign-off with coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off and the floorplan check.

The specification, interface, integration notes and design review are in `doc/`, and the record of each run that decided something is in `runs/`.
