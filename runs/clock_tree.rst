Clock tree and hold repair
==========================

The tree must put every flop and SRAM clock pin between 270 and 350 ps at SS, within 80 ps of skew, and
hold must close at SS and FF after it. Four runs on the RTL of 06:34, placement parasitics, 8 threads.

Preview: the stock tree
-----------------------

The stock tree (SRAMs on their own macro tree, serpentine scan chains, hold margin 20 ps) gave a mean
arrival of about 409 ps at SS, over the 350 ps limit. Setup after repair read -115.8 ps on 13 endpoints,
all ``rst_n`` to ready and valid outputs: ``rst_n``'s input delay carried the mean-arrival reference pin,
so its path started at the tree's 409 ps while its 1,111 ps bound ignores latency at the far end. The
reset pins now take a plain ``-clock``, and setup after repair read +34.5 ps.

Hold repair ran out: 21,894 endpoints below the margin, 13,782 buffers inserted before the resizer's limit
(RSZ-0508), worst +7.3 ps on a scan input. Of the loads at the end of each hold string, 7,701 were scan
inputs, so the scan links between flops on different clock leaves took most of them.

Fixes, runs 1 to 3
------------------

- The SRAM clock pins come off before the tree and hang on the register tree after it, each on its own
  buffer fed from the tree net that brings it a set lead ahead of its controller's registers.
- Clock wires are estimated on M5, where they route, with LVT buffers BUFx4 to BUFx24.
- The chains are stitched again along the built tree, depth first, so neighbours share a leaf.
- The hold margin went from 20 to 5 ps, and the HB hold cells are allowed for repair.
- Buffer stages between the ``clk`` port and the root bring the registers' mean arrival into the window.

================================ ================= ======= ======= ==========
figure                           preview           run 1   run 3   run 8 (routed)
================================ ================= ======= ======= ==========
hold cells after the tree        13,782 (limit)    6,168   2,077   1,825
worst hold after repair          +7.3 ps           +6.8    +7.0    +5.6 (FF)
worst setup after repair         +34.5 ps          +6.5    +33.4   +24.7
register insertion, SS           about 409 ps      270-295 n/a     307-335 ps
SRAM clock pin insertion, SS     on the macro tree n/a     n/a     290-308 ps
skew, all clock pins             n/a               25 ps   n/a     45.0 ps
================================ ================= ======= ======= ==========

Run 1's first SRAM hookup clocked the SRAM pins 297 to 331 ps against 298 ps at the registers, late,
which costs hold against the SRAMs' 50 ps hold time. Clocking them 20 to 30 ps ahead of their registers
took the hold cells from 6,168 to 3,504, and the HB cells to 2,077.

After run 8 the hold cells sit on flop D pins (1,180, of which 437 in the ingress queues behind the head
input buffers, whose -min 0 counts from the mean arrival while the queue entries sit behind clock gates)
and on SRAM write data (1,341, the SRAMs' 50 ps hold). Scan links take 44.

Not checked here: these figures are the flow's own report at nominal SS on the flow's extraction. The
window and skew of the final layout are in ``signoff_final.rst``, and how the check fails on a bad input in
``own_checks.rst``.
