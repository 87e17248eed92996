Routing to a clean layout
=========================

Runs 4 to 8 took the design from the tree to a routed, extracted layout with no router violation, on
M1 to M7 for signals. 8 threads, pinned.

Run 4: SRAM pins off the tracks
-------------------------------

Global route stopped at pin access (DRT-0073): 1,592 pins of the north-row SRAMs, turned R180 or MX, lay
on no M4 track. The floorplan had set each origin with ``setLocation``, which keeps the pins on track only
for R0 and MY. The SRAMs are now placed with ``place_macro``, which puts a turned macro's pins on their
tracks, and the floorplan check gained "every signal pin on an M4 track". It fails the old placed DEF with
8 misses, 139 or 267 pins off track on each north-row SRAM.

Run 5: map stacks abutting
--------------------------

Global route converged to no overflow after three extra iterations (6,039 tracks over, then 84, 8, 0) at
16.7% of the tracks. Detailed route left 4 M4 spacing violations (DRT-9910) where the two map SRAMs of a
stack abut, one's end pin against the other's obstruction. The two SRAMs of a stack now stand ten M4
pitches (0.48 um) apart.

Run 6 and 7: clean
------------------

No router violation, setup +97.6 ps and hold +23.6 ps at SS (+8.5 ps at FF) on the flow's extraction.
The first sign-off try stopped in its own extraction: net names of the SRAM clock buffers carried escaped
characters from the instance names, which its SPEF reader refused (STA-1670). The names now keep only
letters, digits and underscores. Sign-off's electrical check then failed on two ports without a buffer,
``media0_req_ready`` (a rebuilt cone had taken its buffer) and ``scan_in[7]`` (the stitch wired it straight
to the first flop). A hook after the restitch now puts a buffer at every port that meets anything else and
holds the port buffers against later repair.

Run 8: new RTL, port buffers kept
---------------------------------

The RTL of 07:23 (the APB side's view of the core reset) restarted the flow from synthesis.

============================== ============== ==============
figure                         run 6/7        run 8
============================== ============== ==============
global route overflow          0              0
track usage                    16.7%          16.9%
detailed route violations      0              0
setup WNS, SS func (flow)      +97.6 ps       +24.7 ps
setup WNS, SS shift            +166.6 ps      +79.7 ps
worst hold SS / FF             +23.6 / +8.5   +27.3 / +5.6
standard cells (no fill, taps) 65,201         64,775
standard-cell area             11,189 um²     11,147 um²
Vt L / R / SL                  33.6/63.7/2.7% 34.4/63.3/2.3%
============================== ============== ==============

The worst setup path of run 8 runs inside a tag bank, from ``compare_hit_entry[4]`` through 20 levels to
``write_word[89]``: 1,037 ps of logic depth, not wire (the largest net delay is 58 ps).
