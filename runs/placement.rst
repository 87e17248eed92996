Placement on the designed floorplan
===================================

Three placements of the real RTL at ``INGRESS_DEPTH`` 4, each at the slow corner (SS, 0.63 V, 100 C) with
ideal clocks and placement parasitics: 1111 ps, 35 ps setup uncertainty, 5% derate on cells and nets and
10% on the SRAMs, scan flops swapped and stitched. 8 threads, pinned.

============================= =============== ================= =====================
figure                        P2 (RTL 05:52)  P3 (RTL 06:10)    P5 (RTL 06:25)
============================= =============== ================= =====================
cells after synthesis         57,567          56,131            56,054
WNS / TNS                     -14.2 / -18.7   0 / 0 (+82.5)     0 / 0 (+61.2)
worst hold (ideal clocks)     +12.8 ps        +24.4 ps          +15.4 ps
Vt L / R / SL                 44.2/49.5/6.2%  36.6/60.4/3.0%    39.7/54.8/5.4%
utilization after placement   56%             56%               56%
trial global route            15.9%, no ovfl  15.7%, no ovfl    15.7%, no ovfl
floorplan check               not run         134 of 134        134 of 134
============================= =============== ================= =====================

P2: a counter on a port's ready
-------------------------------

The worst path ran from ``zero_req_ready`` (500 ps outside) through an AND gate and a buffer of fanout 9
into a ripple of 11 full-adder cells to ``zero_engine.outstanding[12]``. The port qualified a 13-bit
count update in the same cycle. The RTL now counts accepts a cycle late, and the path left
P3. No flow setting was changed for it.

A fault of the flow showed here too: make's ``-o`` on the netlist, which keeps the flow from
re-synthesizing, also hid a new netlist from the layout. The flow now keeps a digest of each stage's inputs
and restarts a stage whose inputs' content changed.

P3: a scan chain ended on a synchronizer
----------------------------------------

Chain 7 ended on ``apb_regs.u_status_sync.stage1[5]``, a synchronizer's first stage, because the stitch
looked for a flop of the other clock only straight behind D, and the synchronizer has a synchronous reset
gate in front of D. The floorplan check caught it (``MISS chain 7 does not end on a synchronizer's first
stage``). Both scripts now search D's cone four gates deep, which finds 59 such flops, and chain 7 ends on
``apb_regs.hold_count[5]``.

The check was also seen to fail on a DEF with ``g_tag[0]``'s SRAM turned from R180 to R0 (four misses:
orientation, clock-pin end, no facing column, and ``g_tag[1]`` no longer faced).

P5: the core reset into the APB domain
--------------------------------------

The RTL gained ``core_reset_apb``, a pclk reset synchronizer of ``rst_n``, so that the APB side refuses
CMD and RESULT from the first pclk edge of a core reset. Placement then read WNS -3,076 ps and TNS
-101,257 ps: ``rst_n`` through the new synchronizer's clear into ``apb_rdata`` and ``apb_slverr``, held to
``rst_n``'s 1,111 ps bound against the 4 ns APB output budget. Paths from ``rst_n`` to pclk endpoints now
get the APB period, as every other reset path gets its own domain's period. After: WNS 0, worst slack
+61.2 ps (``rst_n`` to ``head3_req_ready``), then ``media0_req_ready`` into the response crossbar's credit
registers at +81 ps.

Die: 227.26 um square, core 223.2 x 223.0 um, from 25,577 um² of synthesis area (16,854 um² of it SRAM)
at 52%.
