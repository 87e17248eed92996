Worst paths of layout run 15
============================

These are the worst setup and hold paths of layout run 15, the layout of release 1.1, whose database was built
in the working tree from commit 6644286 (RTL of 1a3eaf9). The paths of release 1.0 (layout run 14) are in this
record as tagged ``v1.0``. We read them with our own script (``make path-report``,
``scripts/report_paths.tcl``) on that database: the routed DEF with the kit's LEFs, the flow's extracted SPEF,
one corner a session, mode ``func``, propagated clocks, 5% derate early and late (10% on the SRAMs) and the
mode's case analysis, as the constraints set them. All figures below come from that script unless another
source is named. Times are in ps.

Logic levels count the cells between the start and the end, input buffers and hold cells included. Cell
and wire delay are the sums of the path's cell arcs and net arcs. The start time is when the data leaves
the start: the clock latency and clock to output of the launching register, or at a port the reference
register's latency, the port budget and the driving cell that the constraints give the port.

Agreement with sign-off
-----------------------

Sign-off's figures are those of its run on the working tree (``make signoff``), from its slack check and
its timing reports.

============================ ============ ============== ===========================================================
item                         sign-off     our script     note
============================ ============ ============== ===========================================================
setup, ``func``, SS          +50.9 ps     +49.2 ps       not the same path, on sign-off's path ours is +51.9 ps
hold, ``func``, FF           +7.9 ps      +8.6 ps        not the same path, on sign-off's path ours is +8.9 ps
hold, ``func``, SS           +29.0 ps     +29.9 ps       same path
============================ ============ ============== ===========================================================

Sign-off's worst setup path runs from ``media2_req_ready`` to ``rsp_xbar.g_head[2].count[2]``, which is our
second. Our worst, from ``g_tag[4].tag_bank.compare_hit_entry[1]`` to
``g_tag[4].tag_bank.write_word[118]``, is not among sign-off's five, which times it at +63.0 ps. Three more
of sign-off's five setup paths are among ours, the tag 7 compare paths of our rows 3 to 5. Sign-off reads
them at +61.3 to +61.8 ps and we read them at +53.3 to +54.0 ps. Both time the same cells, but on the flow's
SPEF our data arrives later (1301.8 against 1297.1 ps on ``write_word[93]``) and our capture clock earlier
(1389.4 against 1392.6 ps). Sign-off extracts the parasitics afresh, where we read the flow's SPEF, and so it
also picks another register as the reference for the port delays
(``g_tag[0].tag_bank.g_entry[1].stored_word[121]`` at 340.0 ps late at SS, where ours is
``g_tag[1].tag_bank.g_entry[0].stored_word[31]`` at 337.6 ps).

Sign-off's worst hold path at FF (``apb_wdata[3]`` to ``apb_regs.page_reg[3]``) is our second. Our worst,
the scan link from ``g_tag[0].tag_bank.write_word[54]`` to ``write_word[24]``, is sign-off's third at
+8.2 ps. At FF the two take different references for the APB inputs (``apb_regs.u_status_sync.stage2[4]``
at 182.8 ps early in sign-off, ``apb_regs.u_status_sync.stage1[0]`` at 183.4 ps in ours).

Setup at SS
-----------

= ========================================== =============================================== ====== ===== ==== ===== =====
# startpoint                                 endpoint                                        levels cell  wire start slack
= ========================================== =============================================== ====== ===== ==== ===== =====
1 ``g_tag[4].tag_bank.compare_hit_entry[1]`` ``g_tag[4].tag_bank.write_word[118]$_DFF_P_/D`` 23     917.3 11.1 408.1 49.2
2 ``media2_req_ready``                       ``rsp_xbar.g_head[2].count[2]$_DFF_P_/D``       10     418.7 5.8  858.8 51.9
3 ``g_tag[7].tag_bank.compare_hit_entry[0]`` ``g_tag[7].tag_bank.write_word[93]$_DFF_P_/D``  19     864.7 12.7 424.5 53.3
4 ``g_tag[7].tag_bank.compare_hit_entry[0]`` ``g_tag[7].tag_bank.write_word[94]$_DFF_P_/D``  19     864.4 12.6 424.5 53.8
5 ``g_tag[7].tag_bank.compare_hit_entry[0]`` ``g_tag[7].tag_bank.write_word[92]$_DFF_P_/D``  19     864.2 12.7 424.5 54.0
= ========================================== =============================================== ====== ===== ==== ===== =====

Wire adds 5.8 to 12.7 ps to each of the five, so none is a long wire across the centre band. Four of the
five are logic depth inside a tag bank, from the compare to the word that the bank writes back. In tag 4
the compare register feeds two buffers that drive 35 and 33 loads at 70.9 and 72.7 ps of slew, and then a
chain of complex gates (OA332, AO221, AO332, OA331) of 23 levels in all:

::

    35   30.4   70.9   43.2  483.5 ^ rebuffer8294/Y (BUFx6f_ASAP7_75t_L)
    33   25.8   72.7   54.0  577.2 ^ rebuffer8346/Y (BUFx6f_ASAP7_75t_R)
                            1336.6   data arrival time
                      37.9 1401.8   clock reconvergence pessimism
                              49.2   slack (MET)

In tag 7 one inverter near the start drives 43 loads at 102.6 ps of slew, on paths of 19 levels. Path 2 is of
the same kind as run 14's worst. The media ready input gets its 500 ps budget from the reference register's
late arrival (337.6 ps) and enters at 858.8 ps with the driving cell. An OR2x6 behind the input buffer drives
33 loads at 75.5 ps of slew, and three full adders of the credit count follow in a ripple. Being a port path,
it gets no credit for the tree's common part:

::

                      500.0  837.6 ^ input external delay
    33   32.2   75.5   70.8 1043.6 v _079449_/Y (OR2x6_ASAP7_75t_R)
                            1283.3   data arrival time
                        0.0 1357.7   clock reconvergence pessimism
                              51.9   slack (MET)

Next we would try, in this order:

- faster cells on the high-fanout nets of the tag banks' compare (the 43-load inverter in tag 7, the 35-
  and 33-load buffers in tag 4) or splitting those nets (SLVT is at 0.5% of the cells against the plan's
  25%, by ``make check-vt`` on this layout)
- a later leaf for the count registers of the media queues (useful skew by a buffer on their leaf net after
  the tree), and faster cells on the adder ripple and on the 33-load OR2x6 behind the media ready input
- registering the media ready ahead of the count, which takes the port budget off the adders but changes
  the frozen RTL, so it needs this report as its reason

Hold at FF
----------

= ============================================== ========================================================= ====== ==== ==== ===== =====
# startpoint                                     endpoint                                                  levels cell wire start slack
= ============================================== ========================================================= ====== ==== ==== ===== =====
1 ``g_tag[0].tag_bank.write_word[54]``           ``g_tag[0].tag_bank.write_word[24]$_DFF_P_/SI``           0      0.0  0.1  198.2 8.6
2 ``apb_wdata[3]``                               ``apb_regs.page_reg[3]$_DFFE_PP_/D``                      2      39.4 1.6  193.6 8.9
3 ``rsp_xbar.g_head[2].g_entry[2].stored[27]``   ``rsp_xbar.g_head[2].g_entry[2].stored[59]$_DFF_P_/SI``   0      0.0  0.6  205.3 9.0
4 ``g_ingress[1].ingress.g_entry[1].stored[27]`` ``g_ingress[1].ingress.g_entry[1].stored[26]$_DFF_P_/SI`` 0      0.0  0.1  208.7 9.4
5 ``apb_wdata[8]``                               ``apb_regs.page_reg[8]$_DFFE_PP_/D``                      2      38.8 1.5  193.6 9.5
= ============================================== ========================================================= ====== ==== ==== ===== =====

At SS the worst hold is +29.9 ps and the five worst (+29.9 to +33.8 ps) are all scan links.

Three of the five at FF are scan links, where one flop's output goes straight to the next flop's scan input.
In ``func`` the scan enable is held at 0, so these checks guard no functional path, but sign-off times them in
both modes and they are the same checks in ``shift``. In path 1 the two flops of tag 0 hang on different
leaves below one buffer. The launching flop is clocked at 168.4 ps early against 195.1 ps late for the
capturing one, and the common part of the tree gives back 22.4 ps. Paths 3 and 4 link two flops behind one
entry's clock gate. The two APB paths have a minimum input delay of 0 at the reference register, and the
capturing register sits on the same leaf (183.4 ps early at the reference, 209.9 ps late at ``page_reg[3]``),
but a port path gets no credit for the common part. No hold cell sits on the APB write data inputs, which pass
an input buffer and one AO32 gate.

Next we would try one hold cell on each scan link below about 15 ps at FF, or stitch those links within a
leaf, and a hold cell on the APB write data bits. The scan links carry no functional setup path in ``func``,
so cells there cost nothing. On the APB inputs they come out of the inputs' setup margin, which the port
check (``make check-ports``) puts at 5,120.2 ps at SS.

Insertion delay
---------------

The specification's window is 270 to 350 ps at SS for every flop and SRAM clock pin. We measure it as the
clock tree review does, the nominal late arrival from the ``clk`` port. Midway between early and late the
figures are flops 299.3 to 324.1 ps and SRAMs 287.9 to 303.1 ps. The late figures lie within 0.1 ps of
those that the design plan gives for layout run 15 in section Clock tree, which the clock report read from
the routed database.

============== ===== ====== ======
sinks          pins  min    max
============== ===== ====== ======
flops          16271 306.1  335.5
clock gates    144   216.9  265.0
SRAMs          16    294.1  310.6
============== ===== ====== ======

============== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
sinks          pins  min   1%    5%    25%   50%   75%   95%   99%   max
============== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
flops, SRAMs   16287 294.1 311.2 314.0 317.6 320.2 324.6 330.4 332.5 335.5
all sinks      16431 216.9 306.5 313.6 317.5 320.2 324.5 330.4 332.5 335.5
============== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Every flop and SRAM pin lies in the window, none below 270 ps and none above 350 ps, with 41.4 ps of spread
and a mean of 321.2 ps. The clock gates sit a few stages up the tree, so all 144 of them arrive before
270 ps. The window does not bind them, since the flops behind a gate are clocked through the leaf buffers
that follow it.

::

   bin (ps)  sinks  gates
   210-220      46     46  outside  #
   220-230      59     59  outside  #
   230-240       0      0  outside
   240-250       3      3  outside  #
   250-260      32     32  outside  #
   260-270       4      4  outside  #
   270-280       0      0  inside
   280-290       0      0  inside
   290-300       8      0  inside   #
   300-310      50      0  inside   #
   310-320    7782      0  inside   ##################################################
   320-330    7440      0  inside   ################################################
   330-340    1007      0  inside   #######
   340-350       0      0  inside
   350-360       0      0  outside

Not checked
-----------

- Mode ``shift`` was not reported. In that mode our own session, on the kit's stock clock-gate view,
  holds the gate's clock arc disabled once ``scan_en`` is a constant 1, and then times only 13,346
  endpoints (``make exception-report``), where it times 34,969 in ``func``. Our own shift-mode timing needs
  another view of the gate first.
- Paths through the SRAMs rest on their typical-only views and are estimates.
- We did not read the paths at TT, nor the setup paths at FF beyond their worst (+305.8 ps, sign-off
  +305.4 ps).
- Sign-off of this working tree ended in SIGNOFF FAIL (checks faults and record), so these paths are
  those of a layout that is not signed off. Its slack check passed in every mode and corner.
