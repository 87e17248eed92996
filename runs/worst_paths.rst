Worst paths of layout run 14
============================

These are the worst setup and hold paths of layout run 14, the signed-off layout, whose database was built
from commit 16cf267. We read them with our own script (``make path-report``, ``scripts/report_paths.tcl``) on
that database: the routed DEF with the kit's LEFs, the flow's extracted SPEF, one corner a session, mode
``func``, propagated clocks, 5% derate early and late (10% on the SRAMs) and the mode's case analysis, as the
constraints set them. All figures below come from that script. Times are in ps.

Logic levels count the cells between the start and the end, input buffers and hold cells included. Cell
and wire delay are the sums of the path's cell arcs and net arcs. The start time is when the data leaves
the start: the clock latency and clock to output of the launching register, or at a port the reference
register's latency, the port budget and the driving cell that the constraints give the port.

Agreement with sign-off
-----------------------

============================ ============ ============== ===========================================================
item                         sign-off     our script     note
============================ ============ ============== ===========================================================
setup, ``func``, SS          +94.7 ps     +95.3 ps       same path, +0.6 ps
hold, ``func``, FF           +7.8 ps      +9.4 ps        +1.6 ps, sign-off's worst is a port path, ours a scan link
hold, ``func``, SS           +31.7 ps     +32.3 ps       +0.6 ps
============================ ============ ============== ===========================================================

Sign-off extracts the parasitics afresh, where we read the flow's SPEF, and so it picks another register
as the reference for the port delays (``g_map[5].map_bank.g_entry[1].stored_word[29]`` at 350.5 ps late at
SS, where ours is ``rsp_xbar.join_reason[0][0]`` at 344.5 ps). Three more of sign-off's five setup paths are
among ours and differ by -5.1 to +2.1 ps. Sign-off's worst hold path at FF (``head3_req_addr[24]`` to
``g_ingress[3].ingress.g_entry[0].stored[52]``) is not among our five, which all lie within 0.6 ps of each
other.

Setup at SS
-----------

=== ============================================== ============================================================ ====== ===== ===== ===== =====
#   startpoint                                     endpoint                                                     levels cell  wire  start slack
=== ============================================== ============================================================ ====== ===== ===== ===== =====
1   ``media1_req_ready``                           ``rsp_xbar.g_head[1].count[2]$_DFF_P_/D``                    10     400.8 6.3   847.9 95.3
2   ``g_tag[0].tag_bank.compare_hit_entry[4]``     ``g_tag[0].tag_bank.write_word[26]$_DFF_P_/D``               22     835.6 23.7  425.4 97.6
3   ``media3_req_ready``                           ``rsp_xbar.g_head[3].count[2]$_DFF_P_/D``                    9      376.1 6.7   858.7 104.8
4   ``media3_req_ready``                           ``rsp_xbar.g_head[3].g_entry[4].entry_gate.gate/ENA``        6      221.8 14.0  858.7 105.5
5   ``g_ingress[2].ingress.head_entry[29]``        ``g_ingress[0].ingress.g_entry[1].entry_gate.gate/ENA``      20     681.9 15.3  451.3 105.7
=== ============================================== ============================================================ ====== ===== ===== ===== =====

Wire is under 6% of each path, so none of the five is a long wire across the centre band. Paths 1 and 3
run from the east edge about 40 and 73 um in, and path 4 reaches its entry gate 124 um in. Three of the
five start at a media ready input, whose 500 ps budget counts from the reference register's late arrival
(344.5 ps). With the driving cell the data enters at 847.9 ps, or at 858.7 ps on ``media3_req_ready``,
whose port net is heavier, and about 490 to 500 ps are left before the required time. The capturing count
register is clocked about 16 ps ahead of the reference register at nominal delay, which the derates widen
to 47.6 ps, and this port path gets no credit for the tree's common part. Inside, the media queue's count
takes three full adders in a ripple (about 165 ps) behind an inverter that drives 24 loads at 65 ps of
slew. Path 4 ends at a clock gate, which sits a few stages up the tree, so its clock arrives 164 ps before
the reference register's and its enable has the shortest window of all. Paths 2 and 5 are logic depth.
The tag bank's compare to its write word runs 22 levels inside tag 0's channel, with one inverter driving
42 loads at 86 ps of slew, and the ingress path runs 20 levels from queue 2's head to queue 0's entry gate,
30 um away.

Next we would try, in this order:

- a later leaf for the count registers (useful skew by a buffer on their leaf net after the tree), worth
  up to the 16 ps by which they lead the mean arrival, and the head 3 entry gates moved down the tree, nearer
  their flops
- faster cells on the adder ripple and on the two high-fanout inverters (SLVT is at 2.9% of the cells
  against the plan's 25%), and splitting the 42-load net in the tag bank
- registering the media ready ahead of the count, which takes the port budget off the adders but changes
  the frozen RTL, so it needs this report as its reason

Hold at FF
----------

=== ============================================== ============================================================ ====== ===== ===== ===== =====
#   startpoint                                     endpoint                                                     levels cell  wire  start slack
=== ============================================== ============================================================ ====== ===== ===== ===== =====
1   ``rsp_xbar.stage_addr[315]``                   ``g_map[5].map_bank.starve_count[3]$_DFFE_PP_/SI``           0      0.0   0.2   210.2 9.4
2   ``apb_regs.request``                           ``apb_regs.count_reg[12]$_DFFE_PP_/SI``                      0      0.0   0.1   208.4 9.6
3   ``head3_req_addr[28]``                         ``g_ingress[3].ingress.g_entry[1].stored[56]$_DFF_P_/D``     2      40.5  8.9   183.8 9.9
4   ``g_map[4].map_bank.check_row[0]``             ``release_seq.first_page[4]$_DFFE_PP_/SI``                   0      0.0   0.2   211.7 10.0
5   ``apb_wdata[14]``                              ``apb_regs.count_reg[14]$_DFFE_PP_/D``                       2      37.1  0.6   192.1 10.0
=== ============================================== ============================================================ ====== ===== ===== ===== =====

At SS the worst hold is +32.3 ps and the five worst (+32.3 to +34.2 ps) are all scan links.

Three of the five are scan links, where one flop's output goes straight to the next flop's scan input. In
``func`` the scan enable is held at 0, so these checks guard no functional path, but sign-off times them in
both modes and they are the same checks in ``shift``. In path 1 the chain steps from the response crossbar
into map bank 5, and the launching flop is clocked 30 ps before the capturing one (177.6 against 208.0 ps),
of which the common part of the tree gives back 23.5. The two port paths have a minimum input delay of 0 at
the reference register, while the capturing flops are clocked later: head 3's ingress entry 1 by 29 ps
behind its clock gate (211.4 against 182.7 ps), and the APB count register by 26 ps (204.0 against
178.4 ps). One 20 ps hold cell already sits on the head address input, and none on the APB one.

Next we would try one hold cell on each scan link below about 15 ps at FF, or stitch those links within a
leaf, and a hold cell on the head address and APB write data bits whose capturing flops are clocked late.
The scan links carry no functional setup path in ``func``, so cells there cost nothing; on the inputs they
come out of the inputs' setup margin, which we have not read.

Insertion delay
---------------

The specification's window is 270 to 350 ps at SS for every flop and SRAM clock pin. We measure it as the
clock tree review does, the nominal late arrival from the ``clk`` port. Midway between early and late the
figures are 7 to 8 ps lower (flops 308.5 to 335.2 ps, SRAMs 294.3 to 308.8 ps). The late figures equal those
that the design plan gives for layout run 13 in section Clock tree. Its table had called them midway between
early and late, and now names them as late arrivals.

============== ===== ====== ======
sinks          pins  min    max
============== ===== ====== ======
flops          16799 316.8  342.6
clock gates    152   190.8  273.2
SRAMs          16    300.4  315.6
============== ===== ====== ======

============== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
sinks          pins  min   1%    5%    25%   50%   75%   95%   99%   max
============== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
flops, SRAMs   16815 300.4 319.5 322.5 327.1 330.4 333.7 338.6 340.4 342.6
all sinks      16967 190.8 316.8 322.1 327.0 330.4 333.7 338.6 340.4 342.6
============== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Every flop and SRAM pin lies in the window, 30.4 ps above its floor and 7.4 ps below its ceiling, with
42.2 ps of spread and a mean of 330.4 ps. The clock gates sit a few stages up the tree, so 138 of them
arrive before 270 ps. The window does not bind them, since the flops behind a gate are clocked through the
leaf buffers that follow it.

::

   bin (ps)  sinks  gates
   190-200       5      5  outside  #
   200-210       3      3  outside  #
   210-220       0      0  outside
   220-230      43     43  outside  #
   230-240      69     69  outside  #
   240-250       0      0  outside
   250-260       0      0  outside
   260-270      18     18  outside  #
   270-280      14     14  inside   #
   280-290       0      0  inside
   290-300       0      0  inside
   300-310      10      0  inside   #
   310-320     203      0  inside   ##
   320-330    7606      0  inside   ############################################
   330-340    8746      0  inside   ##################################################
   340-350     250      0  inside   ##
   350-360       0      0  outside

Not checked
-----------

- Mode ``shift`` was not reported. In that mode our own session, on the kit's stock clock-gate view,
  holds the gate's clock arc disabled once ``scan_en`` is a constant 1, and then times only 13,391 of the
  36,029 endpoints that sign-off times, so our own shift-mode timing needs another view of the gate first.
- Paths through the SRAMs rest on their typical-only views and are estimates.
- We did not read the paths at TT.
