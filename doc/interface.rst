DCU interface
=============

The DCU takes requests from four head controllers on its west edge, sends them on to the media scheduler on its east edge, and takes commands from device firmware over APB on its south edge. This document gives everything that is seen at these ports and registers, and it is complete enough to write a testbench from. The design itself is described in the design plan.

Ports
-----

Budgets are the delay outside the block in ``func`` mode at SS, counted from the mean clock arrival at the block's registers. In ``shift`` mode the functional ports keep the same delays against the 10 ns clocks. Index ``h`` runs from 0 to 3, head 0 northmost.

Head ports (west edge)
~~~~~~~~~~~~~~~~~~~~~~

====================== === ===== ===== ====== ========================================================================
port                   dir width clock budget meaning
====================== === ===== ===== ====== ========================================================================
``head{h}_req_valid``  in  1     clk   400 ps request present
``head{h}_req_ready``  out 1     clk   450 ps queue can take a request, a register gated low at once by the core reset
``head{h}_req_op``     in  3     clk   400 ps READ 0, WRITE 1, READ_NOALLOC 2, others denied
``head{h}_req_addr``   in  32    clk   400 ps line address of a 64-byte line
``head{h}_req_tag``    in  12    clk   400 ps returned with a denial, forwarded with a request
``head{h}_deny_valid`` out 1     clk   450 ps one-cycle denial, no backpressure
``head{h}_deny_info``  out 14    clk   450 ps ``{reason[1:0], tag[11:0]}``
====================== === ===== ===== ====== ========================================================================

Media ports (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

====================== === ===== ===== ====== ===========================================================
port                   dir width clock budget meaning
====================== === ===== ===== ====== ===========================================================
``media{h}_req_valid`` out 1     clk   550 ps beat present
``media{h}_req_ready`` in  1     clk   500 ps media side takes the beat
``media{h}_req_op``    out 3     clk   550 ps the accepted op (0, 1, 2), or VICTIM 4
``media{h}_req_addr``  out 32    clk   550 ps line address
``media{h}_req_tag``   out 12    clk   550 ps the request's tag
``media{h}_req_hit``   out 1     clk   550 ps line is in the cache
``media{h}_req_way``   out 2     clk   550 ps way of the hit, else the way filled
``media{h}_req_dirty`` out 1     clk   550 ps the filled way held a dirty line, and a VICTIM beat follows
``media{h}_req_epoch`` out 1     clk   550 ps head ``h``'s epoch bound at issue
``media{h}_cpl_valid`` in  1     clk   500 ps one request of head ``h`` completed
``media{h}_cpl_epoch`` in  1     clk   500 ps the epoch that the completed request carried
``zero_req_valid``     out 1     clk   550 ps zero-fill command present
``zero_req_ready``     in  1     clk   500 ps media side takes the command
``zero_req_addr``      out 26    clk   550 ps 4 KB block ``{page[13:0], block[11:0]}``
``zero_cpl_valid``     in  1     clk   500 ps one zero-fill command completed
====================== === ===== ===== ====== ===========================================================

APB, clock, reset and scan ports (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ========= ======= =============================================================================
port           dir width clock     budget  meaning
============== === ===== ========= ======= =============================================================================
``clk``        in  1                       core clock, 1111 ps (10 ns in shift mode)
``rst_n``      in  1     async     1 cycle core reset, active low, bounded to the gated outputs
``pclk``       in  1                       APB clock, 10 ns, asynchronous to ``clk``
``presetn``    in  1     async     1 cycle APB reset, active low, bounded to the gated outputs
``apb_sel``    in  1     pclk      4 ns    select
``apb_enable`` in  1     pclk      4 ns    access phase
``apb_write``  in  1     pclk      4 ns    write when 1
``apb_addr``   in  12    pclk      4 ns    byte address, bits 1:0 ignored
``apb_wdata``  in  32    pclk      4 ns    write data
``apb_rdata``  out 32    pclk      4 ns    read data, valid with ``apb_ready``
``apb_ready``  out 1     pclk      4 ns    access completes, a register gated low at once by ``presetn``
``apb_slverr`` out 1     pclk      4 ns    access failed, valid with ``apb_ready``
``apb_irq``    out 1     pclk      4 ns    interrupt, a register gated low at once by ``presetn``
``scan_en``    in  1                       shift enable, 0 in func mode and 1 in shift mode
``test_mode``  in  1                       bypasses the reset synchronizers, 0 in func mode and 1 in shift mode
``scan_in``    in  8     clk, pclk 1/5     chain inputs, bit 7 on ``pclk``, shift mode
``scan_out``   out 8     clk, pclk 1/5     chain outputs, bit 7 on ``pclk``, shift mode, 0 until the chains are stitched
============== === ===== ========= ======= =============================================================================

A reset port is bounded, from the pin through a synchronizer's asynchronous clear to each gated output and together with that output's budget, to one period of the output's clock (1,111 ps for the core's outputs, 10 ns for the APB outputs, from ``rst_n`` as well as from ``presetn``). A reset that falls at least one period before an edge has therefore closed the ports by that edge. The scan ports get a fifth of their clock's period each way, 2 ns in shift mode. This specification sets that budget, since the requirements give none.

Head protocol
-------------

A request is accepted at every rising ``clk`` edge at which ``head{h}_req_valid`` and ``head{h}_req_ready`` are both high. Ready is a register and does not depend on valid. It is low while the head's ingress queue is full, while the core is in reset, and until initialisation has ended. A head may change or withdraw a request that has not been accepted.

Each head's requests are handled in the order of acceptance. Its forwarded requests leave on its media channel in that order, and its denials appear in that order. A denial does not wait for the media side, so it can appear while an earlier forwarded request of the same head still waits in the media queue.

A denial is ``head{h}_deny_valid`` high for one cycle with ``head{h}_deny_info``. There is no backpressure, and each head gets at most one denial a cycle.

Lookup timing
~~~~~~~~~~~~~

A request accepted at edge ``k`` is uncontended when its queue holds no older request, its head has a credit, its map bank and tag bank are free and not held, no same-set rule holds it, and the media side is ready. Its result is then seen by the outside at edge ``k+7``, either ``media{h}_req_valid`` or ``head{h}_deny_valid`` high, for every bank. This is the latency of 7 cycles.

Peak throughput, four lookups a cycle, holds under the conditions given in the design plan, section Normal operation. The testbench reports the rate of its conflict-free workload as ``FIGURE lookups_per_cycle`` and the largest uncontended latency over all banks as ``FIGURE lookup_latency_cycles``.

Lookup outcome
--------------

The address fields (page, map bank and row, tag bank, set and tag) are given in the design plan, section Address map. The decide stage applies these checks in order, and the first that matches gives the outcome.

===== ======================================================================== =============================
order condition                                                                outcome
===== ======================================================================== =============================
1     ``op`` is 3 or above                                                     denied, reason 3 (bad opcode)
2     the page's map entry has a parity error                                  denied, reason 2
3     the page is FREE or ZEROING                                              denied, reason 1
4     ``access[h]`` is 0                                                       denied, reason 0
5     the page is RELEASING and ``h`` is the head of the running release       denied, reason 1
6     otherwise (ALLOCATED, or RELEASING for another head, with ``access[h]``) allowed
===== ======================================================================== =============================

A lookup with a bad opcode still takes its bank slots and keeps its place in the head's order, and it changes nothing. Reason 2 cannot arise through the ports, because initialisation writes every map word with correct parity before the first lookup. It guards against a corrupted SRAM word.

A denied lookup changes no tag. An allowed lookup changes the tags and is forwarded as follows. A hit is a valid way whose tag equals ``addr[31:11]``.

================== ================================================================================ === ======= ==========================
lookup             tag change                                                                       hit way     dirty
================== ================================================================================ === ======= ==========================
READ hit           none                                                                             1   hit way 0
WRITE hit          set dirty and ``writers[h]``, none if both are set                               1   hit way 0
READ or WRITE miss victim way becomes valid with the new tag, dirty for a WRITE, writers ``1 << h`` 0   victim  victim was valid and dirty
READ_NOALLOC hit   none                                                                             1   hit way 0
READ_NOALLOC miss  none                                                                             0   0       0
================== ================================================================================ === ======= ==========================

The victim is the lowest-numbered invalid way of the set, else the way named by the tag bank's round-robin pointer. That pointer resets to 0 and advances by one each time it chooses a victim.

``media{h}_req_op``, ``_addr`` and ``_tag`` carry the request as accepted, and ``media{h}_req_epoch`` the epoch bound at issue.

Media channels
--------------

Each head has one media channel, and the zero-fill channel is a fifth. A beat is taken at every rising ``clk`` edge at which valid and ready are both high. Once valid is high, the beat and valid stay unchanged until the beat is taken.

VICTIM beat
~~~~~~~~~~~

A forwarded miss with ``dirty`` 1 is followed on the same channel, in the next transfer, by a VICTIM beat. No other beat comes between the two.

========= ========================== =========================================================================
field     request beat               VICTIM beat
========= ========================== =========================================================================
``op``    0, 1 or 2                  4
``addr``  the request's line address the victim's line address ``{victim tag[20:0], set[7:0], tag bank[2:0]}``
``tag``   the request's tag          the request's tag
``hit``   0                          0
``way``   victim way                 victim way
``dirty`` 1                          1
``epoch`` the request's epoch        the request's epoch
========= ========================== =========================================================================

The media side writes the victim's data back from that way of the set to the victim's address before it fills the way for the request.

Completion rule
~~~~~~~~~~~~~~~

- The media side strobes ``media{h}_cpl_valid`` once for each request, with the epoch that the request carried, and never for a VICTIM beat. At most one completion a cycle arrives on each channel, in any order.
- For a dirty miss, the completion comes only once the victim's write-back is ordered ahead of every later zero-fill command.
- ``zero_cpl_valid`` is strobed once for each zero-fill command, in any order.

A completion that arrives for head ``h`` and epoch ``e`` with no request of that epoch outstanding is ignored and sets the sticky ``STATUS.count_error``.

Order kept by the media side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each channel's requests are served in the order that they were taken.
- The requests of one tag set are served in the order that they were taken, across channels. The DCU never has two heads' requests to one set open at once, so this is also their order of issue.

Zero-fill channel
~~~~~~~~~~~~~~~~~

Each ZEROING page gets 4,096 commands, blocks 0 to 4095 in order, at most one a cycle. The engine fills one page at a time and starts the next page only when all 4,096 completions of the current one have arrived and the page has been marked FREE. Within one scan of the map the pages are filled in ascending page order, and a page that becomes ZEROING behind the scan waits for the next scan. A ``zero_cpl_valid`` with no zero-fill command outstanding is ignored.

APB
---

The APB slave takes 32-bit accesses at word addresses. An access has a setup phase (``apb_sel`` high, ``apb_enable`` low) and then an access phase (both high), and it completes at the ``pclk`` edge at which ``apb_ready`` is also high. The slave decodes an access at the edge that ends its setup phase and raises ``apb_ready`` for the first cycle of the access phase, so accesses have no wait state. ``apb_rdata`` and ``apb_slverr`` are valid while ``apb_ready`` is high. A read returns the register's value at the edge that ends the setup phase, and a write takes effect at the edge that completes it.

While the APB side is in reset, ``apb_ready`` is low and no access completes. The reset ends at the second rising ``pclk`` edge after ``presetn`` rises, and an access that is waiting then is decoded at the next edge. An access whose setup phase ends at the edge that ends the reset therefore gets one wait state, and one whose setup phase ends at the edge before gets two. An access set up while ``presetn`` is still low waits for the same edge.

- An access to an unmapped address ends with ``apb_slverr``. A write is ignored, and a read returns 0.
- A write to a read-only register is ignored without an error.
- CMD and RESULT are the core registers. An access to them that is decoded after ``rst_n`` falls ends with ``apb_slverr``, reads 0 and has no effect, unless the fall lies within the setup and hold window of the decode edge (section Core reset alone). This lasts until initialisation has ended and the APB side has seen it, which ``STATUS.core_ready`` = 1 shows. An access decoded before the fall keeps the outcome of its decode when ``rst_n`` falls in its access phase (section Core reset alone).
- STATUS, CMD_PAGE and CMD_COUNT are APB-side registers, which can be read and written at any time, also during a core reset.

Registers
~~~~~~~~~

====== ========= ======== =========== ==================================================================================================
offset name      access   reset       fields
====== ========= ======== =========== ==================================================================================================
0x000  ID        RO       0x0DC0_ppRR identification, [15:8] part ``pp``, [7:0] metal revision ``RR``
0x004  CTRL      RW       0           [0] ``media_clean``, [1] ``irq_enable``
0x008  STATUS    RO                   [0] ``core_ready``, [1] ``cmd_busy``, [2] ``zero_busy``, [3] ``count_error``, [7:4] ``epoch[3:0]``
0x00C  IRQ       W1C      0           [0] ``cmd_done``, [1] ``count_error`` seen, [2] ``zero_done`` (square part from revision 0x01, tall part)
0x010  CMD_PAGE  RW       0           [13:0] first page
0x014  CMD_COUNT RW       0           [14:0] page count
0x018  CMD       WO, core             [0] op (0 GRANT, 1 RELEASE), [5:4] head, reads 0
0x01C  RESULT    RO, core 0           [14:0] pages, [16] error, [17] aborted
====== ========= ======== =========== ==================================================================================================

Bits not listed read 0 and are ignored on write.

ID
  ``ID[15:8]`` names the part, 0x01 for the square part and 0x02 for the tall part. ``ID[7:0]`` is the metal revision. It is 0x00 on the base layers of every layout and is changed only by a metal-only change, which sets it in metal. ``ID[31:16]`` never changes, and ``ID[15:8]`` never changes within a part.

  ====== ============================================================== ===========
  part   layout                                                         ID
  ====== ============================================================== ===========
  square releases 1.1 and 1.2, base layers of the 1 GHz grade           0x0DC0_0100
  square metal revision 0x01 of the 1 GHz grade (``dcu_1ghz_meco``)     0x0DC0_0101
  tall   base layers of the tall part (``dcu_tall``)                    0x0DC0_0200
  ====== ============================================================== ===========

  The tall part has ``zero_done`` in its base layers, so every rule that this document gives from metal revision 0x01 holds for it too.

CTRL
  ``media_clean`` declares that the media holds no data, so that the next initialisation writes every page FREE instead of ZEROING. Hardware clears it in the cycle in which the end of an initialisation reaches the APB side and ``STATUS.core_ready`` rises. ``irq_enable`` enables ``apb_irq``.

STATUS
  The fields are the core's levels as synchronized into ``pclk``, so they lag the core by up to three ``pclk`` cycles. ``core_ready`` is the exception when the core is reset. It reads 0 from the first ``pclk`` edge after ``rst_n`` falls, and reads 1 again only once the end of initialisation has crossed to the APB side. A ``rst_n`` pulse of at least 200 ps (section Resets), also one shorter than a ``clk`` period, cannot leave it at 1. Like every register, STATUS is read at the edge that ends the setup phase, so a read whose setup ended before ``rst_n`` fell returns the value of that edge, ``core_ready`` 1 included. ``cmd_busy`` is 1 from the cycle after a CMD write until the command has ended on both sides, and it falls at the edge that sets ``IRQ.cmd_done``. A command that the core took before an APB reset sets no ``cmd_done``, and for it ``cmd_busy`` falls once the core has finished the command and the fall of its busy level has crossed to the APB side (section APB reset alone). ``count_error`` stays set until a core reset.

IRQ
  ``cmd_done`` is set when a command ends, an aborted one included. ``count_error`` seen is set when the APB side sees ``STATUS.count_error`` rise, also the first time after an APB reset. Writing 1 clears a bit. ``apb_irq`` is ``irq_enable`` and any IRQ bit set, registered, so it follows one ``pclk`` cycle later. When a bit is set and a write of 1 clears it at the same edge, the bit stays set.

  ``zero_done`` exists from metal revision 0x01 of the square part and in the tall part, and reads 0 in the square part before that revision. It tells firmware that the pages of its releases have become FREE, which it could otherwise learn only by polling ``STATUS.zero_busy``. The APB side keeps the level ``zero_busy`` or a release in flight, where a release is in flight from the edge that completes its CMD write while ``STATUS.cmd_busy`` reads 1. ``zero_done`` is set at the edge at which the APB side sees this level fall while ``STATUS.core_ready`` is 1. Outside a grant, ``STATUS.cmd_busy`` and ``STATUS.zero_busy`` show the level, and ``zero_done`` follows them by one ``pclk`` cycle; a grant holds ``cmd_busy`` but not the level. A release with a good range raises the engine's scan before it ends, and ``zero_busy`` reaches the APB side no later than the release's end, so the level does not fall between the release and its scan. A release of a bad range changes no page and raises no scan, but it is in flight like any release, so the level falls when its end reaches the APB side, and ``zero_done`` is set one ``pclk`` edge after ``cmd_done`` unless a running scan still holds ``zero_busy``. Hence ``zero_done`` is set once after every release. For a good range that is when the scan that the release raised has ended, which is after every page that the release made ZEROING is FREE. ``zero_done`` is also set once after an initialisation that wrote ZEROING, when the engine has filled every page. A page can be FREE well before the bit, since the scan still reads the map words above it.

  Cases where zero fill and commands meet:

  - A release whose pages lie behind a running scan. The clear walk marks pages ZEROING while the engine reads the last map words of a scan that has passed them, and ``zero_busy`` falls before the release ends. The release in flight holds the level, so no ``zero_done`` is set until the scan that the release raises has filled its pages, and then exactly one.
  - Back-to-back releases. When the second CMD write comes before the level has fallen, which also holds when the first release's pages are FREE and its scan still runs, the level stays high and one ``zero_done`` is set, once the pages of both are FREE. When the first ``zero_done`` is set before the second CMD write, each release sets its own.
  - A write of 1 to bit 2 at the edge at which a fall is seen leaves ``zero_done`` set. A write at any later edge clears it.
  - A core reset alone sets no ``zero_done``, since ``STATUS.core_ready`` reads 0 from the first ``pclk`` edge after ``rst_n`` falls, before the fall of ``zero_busy`` or of the aborted release can reach the APB side. A bit already set stays set. If the initialisation after the reset writes ZEROING, ``zero_done`` is set once the engine has filled every page.
  - An APB reset alone clears ``zero_done`` and the level that the APB side last saw. The status synchronizers refill from 0 after the reset, so the refill is not a fall, and the next fall of ``zero_busy`` sets the bit. A release that the core runs across an APB reset is no longer known to the APB side, whose held command is reset to a grant, so for that release only ``zero_busy`` holds the level, and ``zero_done`` can come before the release ends, with its pages still to be filled. Firmware that resets the APB side has lost the release's result too, and reads ``STATUS.zero_busy`` to learn the state.
  - Both resets clear the bit, and it is set again only by a fall seen after both have ended and the core is ready.

CMD_PAGE, CMD_COUNT and CMD
  Firmware writes the first page and the count, then writes CMD, which copies both, starts the command and sets ``STATUS.cmd_busy`` from the next cycle. A write to CMD while ``cmd_busy`` is 1 ends with ``apb_slverr`` and is ignored. CMD_PAGE and CMD_COUNT can be written at any time, and a running command keeps the values that CMD copied. A CMD write decoded while ``STATUS.core_ready`` is 0 also ends with ``apb_slverr`` and is ignored. A CMD write that ``rst_n`` meets after its decode can end with ``apb_slverr`` and still have started its command, which then ends aborted with ``cmd_done`` (section Core reset alone), so firmware clears ``cmd_done`` before it writes CMD again.

RESULT
  Written when a command ends. For a grant, ``pages`` is the number of pages that failed, and ``error`` is set when it is not 0. For a release, ``pages`` is the number of pages marked. ``error`` is also set for a bad range, a count of 0 or a range that ends beyond page 16,383, which changes nothing, and such a command reads ``pages`` 0 with ``error`` set. ``aborted`` is set when a core reset ended the command, and an aborted command reads ``pages`` 0 and ``error`` 0. RESULT can be read only while ``STATUS.core_ready`` is 1, so an aborted result is read once initialisation has ended.

Commands
~~~~~~~~

A grant gives head ``h`` access to each page of the range that is FREE or ALLOCATED, and counts the others as failed. A release of head ``h`` takes each page of the range that is ALLOCATED with ``access[h]``, drains head ``h``, sweeps its lines out of the tags, clears its access, and sends pages left with no holder to the zero engine. The design plan gives the steps in section Commands.

- Lines in the range whose only writer is head ``h`` are dropped with their dirty data, also on pages that other heads still hold. Those heads then read the data that the media holds.
- A line in the range that other heads also wrote loses ``writers[h]`` and stays.
- A write by a head that has since released the page stays in the cache under the remaining writers' bits, so a later release by the last of them discards it even if the page still has a holder. That holder can then read older data without any write in between. For example, heads 0 and 1 hold page P, head 0 fills line L by a READ, and head 1 writes L. Head 1 releases P, is granted P again, and reads its write from L. Head 0 then releases P, and head 1's next READ of L misses and returns the media's data from before its write.
- Each release flips head ``h``'s epoch twice and the other heads' epochs once.

Where requests meet
-------------------

Lookups on one bank or set
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Two heads on one map bank or one tag bank in one cycle. One of them issues, and the other waits at least a cycle. Which one goes first is free. Neither waits forever, since one rotating order serves all 16 banks and a head takes both its banks or none.
- Two heads on one tag set. The head that issues first holds the set until the media side takes its last beat or it is denied, and the other head waits for that. The second then sees the first's tag change. Which head goes first is free when they arrive together.
- A held head reserves the set. A head that has waited less may not issue a new request to that set, and this includes the head whose open request holds it, so the held head issues next. Several held heads are served oldest first.
- One head's requests to one set never hold each other. A lookup issued the cycle after a fill in its set sees the fill, so a second access to the line hits the way that the first one filled.
- A head held on a set blocks its own later requests, because each head's requests issue in order.

Lookups against commands
~~~~~~~~~~~~~~~~~~~~~~~~

- A lookup issued in the cycle after a map update sees the new state. At the ports, every lookup accepted after the ``pclk`` edge that sets ``IRQ.cmd_done`` for a command sees all of that command's changes. Which lookups accepted while the command runs see a given page's change is free, but each lookup sees a page either wholly before or wholly after it.
- A release against head ``h``'s traffic. A head-``h`` lookup to a marked page is either allowed and forwarded with head ``h``'s epoch from before the release, or denied with reason 1. No forwarded head-``h`` request to a marked page carries the flipped epoch. A marked page that is left with no holder gets its first zero-fill command only after every forwarded request that was issued before the release's final epoch flip has completed, of all four heads and to any page, not only the requests to that page. These are the forwarded requests that carry their head's epoch from before that flip.
- A release against other heads' traffic. Other heads that hold a marked page keep their access throughout. After the release, a page with no holder is ZEROING and denied to all with reason 1.
- The sweep and lookups on one set are ordered by their SRAM slots, and each lookup sees the set wholly before or wholly after a sweep step.
- A victim write-back of head ``h``'s dirty line, sent by another head's miss before the sweep, is written back and not dropped. The request that carried it completes before the page leaves RELEASING.
- A grant against traffic. Lookups to a page being granted are denied (reason 1 while FREE, reason 0 while ALLOCATED without ``access[h]``) until the grant's change, and allowed after it.

Commands against zero fill and each other
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A grant of a page that is being zero-filled fails for that page and counts in ``RESULT.pages``. If the page turns FREE while the grant runs, whether it is granted or counted as failed is free, and ``RESULT.pages`` shows which.
- A release does not mark a page that is ZEROING.
- A release that ends while the zero engine scans makes the engine scan once more, so no ZEROING page is missed.
- A command runs beside the zero engine's work. Its walk over the map shares the map command bus with the engine's scan reads and FREE marks, and the walk ends once its own map commands have been answered. The engine has at most one map command open at a time, and while a walk runs, the engine's next command waits until the walk has passed its bank. The command's effect and result are as without the engine's work.
- The command time is counted in ``clk`` cycles from the ``pclk`` edge that completes the CMD write to the rise of ``apb_irq``, with ``irq_enable`` set and IRQ clear before the write. From metal revision 0x01 this holds when ``IRQ.cmd_done`` is the bit that raises ``apb_irq``. A command given at the last map word of a scan with no further scan pending sees the scan end, and ``zero_done`` then raises ``apb_irq`` first, so firmware that times such a command reads IRQ. The bench's run ``scan_command`` gives its commands at the last map word with a further scan pending. It includes the crossings to the core and back, so it moves in steps of a ``pclk`` cycle. With no lookups, a command given at any point of the engine's work (a scan read at the first, a middle or the last map word, a fill, or a FREE mark) ends within the bounds below. They do not depend on the length of the scan, and they are less than twice the time of the same command on an idle unit for every page count. A release's figures hold when its sweep rewrites no tag set, that is, when no tag set holds a line of the range with ``writers[h]`` set, and each set that the sweep rewrites adds up to 2 cycles (section Command bounds at each clock period).

  ===================================== ============= =========================
  command                               idle unit     during zero engine work
  ===================================== ============= =========================
  one-page grant                        81 cycles     at most 101 cycles
  one-page release                      387 cycles    at most 418 cycles
  each further map word of a grant      2 cycles      at most 3 cycles
  each further map word of a release    4 cycles      at most 6 cycles
  ===================================== ============= =========================

  A map word holds 8 pages, so a grant whose range covers ``w`` map words takes at most 101 + 3(``w`` - 1) cycles during the engine's work, against 81 + 2(``w`` - 1) on an idle unit. The table holds for ``clk`` at 1111 ps, 9 ``clk`` cycles a ``pclk`` cycle. At 1000 ps, 10 cycles a ``pclk`` cycle, a one-page grant takes 90 cycles on an idle unit and at most 104 during the engine's work, a one-page release 390 and at most 418, and the figures for each further word stay (section Command bounds at each clock period). The testbench checks each command that it gives during the engine's work against its bound, and reports the longest time of a one-page command as ``FIGURE cmd_cycles_during_scan``. Lookups to a command's map banks lengthen it, by up to 68 cycles for each map command on an idle unit and up to 136 during the engine's work, and lookups to a tag bank lengthen a release's sweep (section Command bounds at each clock period).
- The engine's own progress is bounded too. With no lookups, each of the engine's map commands gets the bus within 16 cycles of asking, however many commands firmware gives, and with lookups within 500 cycles. A stream of commands therefore holds a ZEROING page back by at most that much for each map word that the scan reads before the page, and for the page's FREE mark.
- Commands run one at a time. A CMD write while ``STATUS.cmd_busy`` is 1, such as a grant during a release, ends with ``apb_slverr`` and changes nothing.

Command bounds at each clock period
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A command's time has two parts. The sequencer's work is counted in ``clk`` cycles, while the crossings to the core and back and the interrupt register step on ``pclk`` edges, so a figure in ``clk`` cycles depends on the ratio of the two clocks. Release 1.2 runs ``clk`` at 1111 ps, 9 cycles to the ``pclk`` cycle of 10 ns, and the 1 GHz grade at 1000 ps, 10 cycles to the ``pclk`` cycle. With no lookups, and for a release whose sweep rewrites no tag set, the figures are these.

=================================== ========== ========== ================ ================
command                             idle, 9    idle, 10   during work, 9   during work, 10
=================================== ========== ========== ================ ================
one-page grant                      81         90         at most 101      at most 104
one-page release                    387        390        at most 418      at most 418
each further map word of a grant    2          2          at most 3        at most 3
each further map word of a release  4          4          at most 6        at most 6
=================================== ========== ========== ================ ================

On an idle unit we number the ``clk`` edges from the first one after the ``pclk`` edge that completes the CMD write, which follows that edge by φ (0 < φ ≤ P, with P the ``clk`` period). The command synchronizer takes ``request`` at edges 1 and 2, the core raises ``cmd_valid`` at edge 3, and the sequencer raises ``cmd_busy`` at edge 4 and asks for the map command bus from edge 8. The last operation of a walk of ``w`` words is granted at edge 8 + 2(``w`` - 1). The bank answers it three edges later, the sequencer's open count returns to 0 two edges after that, and the quiet wait of 8 cycles ends the walk. A grant then drops ``cmd_busy`` and the core raises ``ack`` at edge K = 23. A release flips the head's epoch at edge 22, starts the sweep at edge 30 after its drain wait, sees the 256 sets of every tag bank swept at edge 291, waits again, flips all epochs, and its clear walk raises ``ack`` at edge K = 325. Each further word adds 2 cycles to K for each walk.

``ack`` returns through two ``pclk`` flops. Counting the first ``pclk`` edge after ``ack`` rises as the first, ``request`` falls at the third, the core drops ``ack`` within four ``clk`` cycles, the fall reaches the APB side at the fifth, ``irq_cmd_done`` is set at the sixth and ``apb_irq`` rises at the seventh. The command therefore takes

  N = 7 + floor((φ + (K - 1) P) / 10 ns)

``pclk`` cycles, 9N or 10N ``clk`` cycles. A one-page grant gives N = 9 at both periods (81 and 90 cycles), and a one-page release N = 43 at 1111 ps and 39 at 1000 ps (387 and 390). At 10 cycles a ``pclk`` cycle the phase φ never moves the idle time, since ``ack`` rises between (K - 1) P and K P, which holds a ``pclk`` edge only when K is a multiple of 10, and K is odd for every range. At 1111 ps a ``pclk`` cycle is 9.0009 ``clk`` cycles, so a one-page release whose CMD write completes less than 36 ps before a ``clk`` edge ends one ``pclk`` cycle sooner (378 cycles).

A release whose sweep rewrites tag sets takes longer. A tag bank's SRAM has one port, so a set that the sweep changes costs a write cycle besides its read. A sweep step taken at edge i is read at i+1, and a word that it changes enters the bank's update buffer at i+3. The bank takes a step only while that buffer is empty, and it drains one entry at each edge without a read. From edge i+4 it therefore takes no step. Edge i+4 still reads the step taken at i+3, and every later edge of the pause drains one entry, so a pause lasts at most one edge more than the entries that it drains, and each rewritten set costs its bank at most 2 cycles. A rewritten set alone costs 2. A run of rewritten sets that starts a pause costs 5 cycles for every 4, since the 4 steps in flight drain in one pause, so a bank whose 256 sets are all rewritten takes 315 cycles more (the last 4 end the sweep with no pause). The 8 tag banks sweep side by side and the sequencer waits for the last, so K grows by at most 2r cycles, where r is the number of sets that the sweep rewrites in the tag bank with the most, and by at most 512. The formula for N gives the idle time from the larger K, and each bound during the engine's work grows by at most 2r cycles rounded up to whole ``pclk`` cycles, at most 520 cycles at 1000 ps and 513 at 1111 ps. At 2r = 512 a one-page release takes at most 900 cycles at 1000 ps and 891 at 1111 ps on an idle unit, and at most 938 and 931 during the engine's work.

During the zero engine's work, the engine's operations change only the moments at which a walk gets the map command bus (design plan, section Map command bus). The sequencer's idle test, the drain waits, the sweep and the crossings do not see them, so every other stage keeps its idle length. The plan allows 8 cycles for a walk's first operation, and steps of 8 and 4 cycles in place of 2 once in every 10 words. Over ``n`` further words a walk can therefore lose 6 cycles for ``n`` = 1, 8 for ``n`` = 2 to 10, and 8 more for each further 10 words. A grant has one walk and a release two. At the worst phase ``ack`` rises at K P, so N ≤ 7 + floor(K P / 10 ns). The one-page bound must also cover ranges of a few words, whose first steps take the long steps:

- At 10 cycles a ``pclk`` cycle a three-word grant reaches K = 27 + 8 + 8 = 43, or 110 cycles, which sets the grant's bound at 104 (110 = 104 + 2 x 3). A three-word release reaches K = 365, or 430 cycles, which is 418 + 2 x 6, so the release's 418 holds with no cycle to spare.
- At exactly 9 cycles a four-word grant reaches K = 45, or 108 cycles, and a four-word release K = 369, or 432 cycles, which give 99 and 414. Release 1.2's 101 and 418 hold with 2 and 4 cycles to spare, and we keep them. The figure of 101 does not hold at 10 cycles, where the three-word grant above takes 110 cycles against 101 + 6.
- No range up to 2,048 words needs more, since a long walk takes 2.8 cycles a word against the 3 of the table.

The design plan reached 101 and 418 by adding 11 cycles a walk and one whole ``pclk`` cycle to the idle time. That sum is not how the time rounds, and at 9 cycles it happens to lie above the figure derived here. In the RTL a walk's first operation waits at most 5 cycles, for an engine operation granted into the walk's bank at edge 7, before the sequencer's window rule applies. We keep the plan's allowance of 8.

Lookups to a command's map banks lengthen it. An operation in a map bank, the walk's or the engine's, reads its row within 68 cycles of entering the bank however many lookups the bank takes, and on idle banks it reads at once (design plan, section Holds). On an idle unit each map command therefore waits at most 68 cycles more. During the engine's work a bank holds the operations of one side at a time (design plan, section Map command bus), so a walk's operation can find the engine's operation open in its bank. With lookups there, the engine's read waits up to 68 cycles for its slot, and the walk's operation enters the bank only once the engine's has been answered, and then waits up to 68 cycles for its own read. When the walk has passed the engine's bank and it is the engine's turn, the bus also waits until the walk's operation in that bank has been answered, so that wait stops the whole walk, but it is part of the same operation's 68 cycles. Each map command in a bank with lookups can therefore lose up to 2 x 68 = 136 cycles during the engine's work. A long walk comes back to a bank every 8 words, and the engine's next operation can enter the bank between two visits, so every visit can lose the 136 cycles again. A command with m map commands in banks with lookups takes at most its bound without lookups plus 68m cycles on an idle unit, or 136m during the engine's work, rounded up to whole ``pclk`` cycles. For a one-page grant during the engine's work K is at most 23 + 8 + 136 = 167, which gives at most 230 cycles at 1000 ps and 225 at 1111 ps, against 104 and 101 without lookups.

Lookups to a tag bank lengthen a release as well, since each sweep step in that bank can wait up to 68 cycles for its slot, as other background work does (design plan, section Holds).

The testbench checks each command during the engine's work against the bound for the ratio that it measures, 9 or 10 within 0.02, and fails at any other ratio. Bench run ``scan_command`` gives these figures, none above its bound. The bench's clock at ``+period_ns=1.111`` resolves its half period to whole picoseconds and runs at 1112 ps, so its counts read 9N or one less.

=================================== ====== ======= ============= ======= ======= ============= =======
command                             words  idle    during work   bound   idle    during work   bound
                                           1111 ps 1111 ps       at 9    1000 ps 1000 ps       at 10
=================================== ====== ======= ============= ======= ======= ============= =======
one-page grant                      1      81      90            101     90      90            104
one-page release                    1      387     387           418     390     390           418
grant of 64 pages                   8      99      108           122     100     110           125
release of 64 pages                 8      414     431           460     420     430           460
grant of 512 pages                  64     207     261           290     210     260           293
release of 512 pages                64     638     738           796     640     750           796
grant of 4,096 pages                512    1106    1511          1634    1110    1520          1637
=================================== ====== ======= ============= ======= ======= ============= =======

Resets
------

Each reset is asserted asynchronously and released through two flops of its own clock. A reset ends at the second rising edge of its clock after the reset port rises, with ``test_mode`` 0. No port accepts a transfer while the logic behind it is in reset.

A reset port must stay low for at least 200 ps. The synchronizer flops take up to about 135 ps at SS to show their asynchronous clear at the output, and the second flop must see the first one's low output at its next edge, so a shorter pulse can clear the core's synchronizer and be missed by the APB side's, which then neither ends a running command nor clears ``core_ready``.

Core reset alone
~~~~~~~~~~~~~~~~

- ``head{h}_req_ready``, ``head{h}_deny_valid``, ``media{h}_req_valid`` and ``zero_req_valid`` fall at once. Completions are ignored while the core is in reset.
- Requests that were accepted, in the queues or in the pipeline, are dropped without a denial or a forward. So are media beats not yet taken and zero-fill commands in progress.
- Epochs, counts and ``count_error`` return to 0.
- From the first ``pclk`` edge after ``rst_n`` falls, ``STATUS.core_ready`` reads 0, and an access to CMD or RESULT decoded from that edge on answers with ``apb_slverr`` (section APB).
- A command that is running ends once, with ``RESULT.aborted``, and sets ``cmd_done``. With ``clk`` running, ``cmd_done`` is set at the fourth ``pclk`` edge after ``rst_n`` falls, or at the fifth when the fall comes so close before the first edge that the handshake's synchronizer takes it only at the second, and ``apb_irq`` rises one edge later. ``STATUS.cmd_busy`` reads 1 until then. If the APB side sees the command's normal end at the same edge as the reset, that result stands. The request has dropped long before initialisation ends, so the core never takes the command again.
- An access to CMD or RESULT that was decoded before ``rst_n`` fell and whose access phase sees the fall keeps the outcome of its decode. A CMD write starts its command, which then ends aborted as above, with ``cmd_done`` at the same edges counted from the fall, and a RESULT read returns RESULT as it was at the decode. ``apb_slverr`` rises at once with the fall, so such an access ends with ``apb_slverr`` when the fall reaches the master in time for the completing edge and without it otherwise. Either way the unit does the same, and the data of a read that ends with ``apb_slverr`` are then RESULT's, not 0. An access decoded after the fall is refused and has no effect (section APB). When the fall lies within the setup and hold window of the decode edge, the unit either refuses the access or takes it as one decoded before the fall, and the access ends with ``apb_slverr`` once the fall has reached the master.
- ``apb_ready``, ``apb_irq``, CTRL, IRQ, CMD_PAGE and CMD_COUNT are not affected, and RESULT changes only if a running command ends aborted.

In the first cycle after the core reset ends, heads are not ready, no media or zero-fill beat is valid, ``STATUS.core_ready`` reads 0, and CMD and RESULT still answer with ``apb_slverr``. Initialisation then runs, and heads become ready within 512 cycles of the reset's end. A request accepted in the first cycle of ready has the latency of Lookup timing. The end of initialisation crosses to the APB side in two ``pclk`` edges. From the next edge on, ``STATUS.core_ready`` reads 1 and CMD and RESULT answer again, and at that edge ``CTRL.media_clean`` is cleared. When ``media_clean`` was 0, the zero engine starts filling every page as soon as initialisation ends.

APB reset alone
~~~~~~~~~~~~~~~

- ``apb_ready`` and ``apb_irq`` fall at once, and no access completes while ``presetn`` is low. The APB registers reset at the first ``pclk`` edge after the fall, so an access whose completing edge that is can still complete at the master when the fall of ``apb_ready`` reaches it too late. Such an access is lost: a write is not kept and a CMD write starts nothing. Firmware takes an access in flight at an APB reset as lost.
- CTRL, IRQ, CMD_PAGE, CMD_COUNT and RESULT return to their reset values.
- The core takes a command at the third ``clk`` edge after the ``pclk`` edge that completes the CMD write, or at the fourth when its synchronizer's first flop misses the request at the first edge. The APB registers act on an APB reset at the earliest at the next ``pclk`` edge, 10 ns after that write, so at the rated ``clk`` periods of 1111 and 1000 ps every CMD write that completed before ``presetn`` fell is taken and runs to its end. Its result is lost, and it sets no ``cmd_done``.
- Only with a ``clk`` period above about a third of the ``pclk`` period can the reset come first. A command not yet taken by the core is then dropped, and the core may still take a request that was about to drop, with the reset count of 0, and end it at once as a bad range that changes nothing.
- Lookups, media beats, zero fill and the core's state go on unchanged.

An access waiting when the APB reset ends completes with one or two wait states, and an access set up in the first cycle after the reset ends has none (section APB). The status synchronizers refill after the reset. An access decoded at the first or second ``pclk`` edge after the reset ends reads 0 in every core field of STATUS, ``core_ready`` included, and CMD and RESULT answer with ``apb_slverr``. From the third edge on, STATUS shows the core's state. The rise of ``core_ready`` in that refill is not an end of initialisation, so it does not clear ``media_clean``. While the core finishes a command that it took before the reset, ``STATUS.cmd_busy`` reads 1 and a CMD write ends with ``apb_slverr``.

Environment
-----------

The head controllers, the media scheduler and the firmware keep these rules, besides those of sections Head protocol and Media channels, and a testbench's models of them must keep them too.

- ``rst_n`` also resets the media scheduler's channels, so no completion of a request from before a core reset arrives after it.
- The head controllers treat a core reset as the end of every request that they had sent, since those requests are neither forwarded nor denied.
- At power-up, firmware releases ``presetn``, sets ``CTRL.media_clean`` and only then releases ``rst_n``. Without the bit, the unit zero-fills all 256 GB, which is 67,108,864 commands and at least 75 ms at one a cycle. Firmware can watch ``CTRL.media_clean`` return to 0 to learn that initialisation has ended.
- The bit is single-use. Before a later core reset alone, firmware sets it again only if the media is known to be clean.
