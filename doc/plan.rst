DCU design plan
===============

The DCU is the dynamic-capacity release and access-check unit of the four-headed CXL memory expander. The controller has one of them. It sits between the four x4 head controllers on its west edge and the media scheduler on its east edge, and every host request passes through it. The unit checks each request's page against the allocation map and looks up the line-cache tags. It then forwards the request to the media side with hit and way, or returns a denial to the head.

The block is one flat level named ``dcu`` in ASAP7, clocked at 900 MHz (``clk``, 1111 ps), with about 56,000 cells and 16 SRAM macros (section Sizes and margins). Device firmware programs grants and releases over APB on ``pclk`` (100 MHz, asynchronous to ``clk``). A 1 GHz grade of release 1.2 has the same outline and pins (section 1 GHz grade). Release 1.5 adds a tall part with metal revision 0x01's function for the slot of another controller (section Tall part).

This document is the specification of the unit, with its floorplan and clocking. What is seen at the ports and registers is specified in the interface document, which a testbench is written from.

Normal operation
----------------

Each head sends at most one request a cycle over valid and ready. A request has 47 bits: a 3-bit opcode, a 32-bit line address and a 12-bit tag. The unit accepts it into that head's ingress queue and issues it to one map bank and one tag bank. The map bank checks the page's state and the head's access bit, and the tag bank compares the four ways of the set in the same SRAM cycle. Seven cycles after acceptance the request leaves on the east edge with hit, way, dirty and epoch (52 bits), or a 14-bit denial goes back to the head.

Peak throughput is four lookups a cycle. It holds when the four heads use distinct map banks and distinct tag banks, the media side is ready, no background work (map commands, the zero engine's scan, a sweep or initialisation) uses those banks, and no lookup changes a tag (read hits, READ_NOALLOC, and WRITE hits on lines already dirty with the head's writer bit). Every other lookup costs its tag bank one write cycle, so a bank serves at most half a lookup a cycle while every lookup updates it. The depth of the ingress queues does not change throughput.

Firmware runs one command at a time. A grant gives a head access to a range of pages. A release takes it back. The unit marks the pages, drains the head's older requests, sweeps the head's lines out of the tags and clears its access bits. Pages left with no holder are zero-filled in 4 KB commands on a fifth media channel and only then marked free.

Units
~~~~~

=================== ====== ===========================================================================================================
module              copies job
=================== ====== ===========================================================================================================
``dcu``             1      top, wiring only
``dcu_ingress``     4      queue of ``INGRESS_DEPTH`` entries, one-hot write enables behind clock gates, bank numbers decoded on write
``dcu_req_xbar``    1      issue arbiter, same-set hold and reservation, transport to the 16 bank controllers
``dcu_map_bank``    8      map SRAM port, pending-update buffer, read-modify-write, page check
``dcu_tag_bank``    8      tag SRAM port, four-way compare, victim choice, pending-update buffer, sweep
``dcu_rsp_xbar``    1      join of map and tag results, decide, media output queues and credits, denial registers
``dcu_release_seq`` 1      initialisation, grants, releases, epochs, drain counts, sweep control, map command arbiter
``dcu_zero_engine`` 1      map scan for ZEROING pages, zero-fill commands and completions, marks pages FREE
``dcu_apb_regs``    1      APB slave and registers on ``pclk``, command and status crossings
=================== ====== ===========================================================================================================

SRAMs, clock gates and synchronizers are used only behind the wrappers ``dcu_sram_256x64``, ``dcu_sram_256x128``, ``dcu_clock_gate``, ``dcu_sync`` and ``dcu_reset_sync``.

Address map
-----------

A request carries the 32-bit address of a 64-byte line, for 256 GB in all.

=============== ================================= ===============================
field           bits                              use
=============== ================================= ===============================
page            ``addr[31:18]``                   16 MB page, 16,384 pages
map bank        ``addr[23:21]`` (page[5:3])       8 banks
map row         ``addr[31:24]`` (page[13:6])      256 words a bank
page in word    ``addr[20:18]`` (page[2:0])       8 entries a word
tag bank        ``addr[2:0]``                     8 banks
tag set         ``addr[10:3]``                    256 sets a bank
tag             ``addr[31:11]``                   21 bits
=============== ================================= ===============================

The page of a tag way is ``tag[20:7]``, which lets the sweep test a way against a page range without the line's set and bank. A zero-fill command addresses a 4 KB block as ``{page[13:0], block[11:0]}``.

Memory words
------------

The map is 8 banks of 256x64 (``fakeram_256x64``) and the tags are 8 banks of 256x128 (``fakeram_256x128``). The SRAMs are single-port with no write mask, so a change of a map entry or a tag way is a read-modify-write of the whole word. The wrappers give read data in the cycle after the edge that samples the enable. The RTL writes the complete intended word at every write. The kit's simulation model ORs a write into the old word, so the testbench uses a copy of it that writes the whole word, as the sign-off command's own simulation does.

Map entry
~~~~~~~~~

Page ``p`` of a map word sits at bits ``[7p+6:7p]``. Eight entries fill bits 55:0, and bits 63:56 are written 0.

======= ========== ==========================================================================
bits    field      meaning
======= ========== ==========================================================================
[3:0]   access     bit ``h`` set when head ``h`` holds the page
[5:4]   state      FREE 0, ALLOCATED 1, RELEASING 2, ZEROING 3
[6]     parity     chosen so that the XOR of all seven bits is 0
======= ========== ==========================================================================

The unit writes correct parity into each entry. An entry with wrong parity is left alone by all operations except initialisation.

Tag way
~~~~~~~

Way ``w`` of a set sits at bits ``[32w+31:32w]`` of the 128-bit word.

======== ========== ==========================================================================
bits     field      meaning
======== ========== ==========================================================================
[20:0]   tag        ``addr[31:11]`` of the line
[21]     valid
[22]     dirty      the line in the media controller's data array is newer than media
[26:23]  writers    heads that filled or wrote the line
[31:27]             written 0
======== ========== ==========================================================================

Each tag bank keeps a 2-bit round-robin pointer for its victim choice, which the interface document gives in section Lookup outcome.

Lookup pipeline
---------------

Edges are counted from the edge ``k`` that samples valid and ready high. Stages never stall after issue, so the latency is fixed and each head's order is kept.

======= ========================================== ================================================ ======================
edge    map path                                   tag path                                         where
======= ========================================== ================================================ ======================
k       queue write, bank numbers decoded                                                           west band
k+1     issue register, epoch bound                issue register                                   west end of centre band
k+2     map SRAM samples the row from the issue    transport to the tag controller's input          bank channels
        register                                   register
k+3     page check with buffer forwarding,         tag SRAM samples the set                         bank channels
        verdict register
k+4                                                four-way compare with buffer forwarding, verdict bank channels
                                                   arrives, update committed only for an allowed
                                                   lookup, result register
k+5     join register for each head                join register for each head                      centre band
k+6     decide, denial register (west)             media output register (east)                     edges
======= ========================================== ================================================ ======================

The outside samples the result at edge k+7, which is the latency of 7 cycles to each bank (interface document, section Lookup timing). No stage can be added without removing another. The map SRAM takes its row straight from the issue register so that the verdict reaches the tag bank during the compare cycle. A denied lookup therefore changes no tag.

A lookup with a bad opcode takes its bank slots and travels the pipeline like any other, so each head's order holds. It changes nothing and is denied at the decide stage.

Issue
-----

The issue arbiter in ``dcu_req_xbar`` uses one rotating head order for all 16 banks. In that order, a head issues when all of these hold:

- it has a request at the head of its ingress queue and a media credit
- its map bank and its tag bank are both still free this cycle, and neither bank has raised its hold
- no same-set rule holds it

A head takes both of its banks or neither, so the first head that can issue always does, and a cycle of heads that each wait for a bank held by the next cannot form. The rotation pointer moves at least once in every cycle in which a head issues. Whether it moves past the issuing head or every cycle is the RTL's choice and is written down in the RTL.

The epoch bound to the lookup is the current ``epoch[h]`` of the issue cycle.

Same-set hold
~~~~~~~~~~~~~

A request is open on its tag set (tag bank and set) from issue until the media side accepts its last beat, or until it is denied. A head is held while another head has an open request on the set of its next request. A head's own open requests never hold it, because its requests leave in order on one channel.

Reservation
~~~~~~~~~~~

A head that is held on a set reserves it. No other head may issue a new request to a set that a held head has reserved and has waited on longer than that other head. Held heads are served oldest first. Without the reservation a stream of requests from other heads could keep a set open and hold one head forever.

Credits
~~~~~~~

Each head has ``MEDIA_QUEUE_DEPTH`` credits, the depth of its media output queue. A credit is taken at issue and returned when the queue entry leaves after its last beat, or when the lookup is denied. The depth covers the issue-to-return loop at one request a cycle and is at least 8.

Bank controllers
----------------

Each SRAM has one port, and host lookups have priority over background work. Background work is the map's read-modify-writes for commands, the zero engine's map scan, tag initialisation and the release sweep.

Pending-update buffers
~~~~~~~~~~~~~~~~~~~~~~

Each bank controller has a pending-update buffer, a small register array with one-hot entry enables and write-through forwarding, as in the register-array reference (Specialist Regfiles, the Register class). A map bank has three entries and a tag bank five. Each entry holds a row and its whole merged word, which the update has already read, so it drains with a single write. A newer update of a row replaces that row's entry, so a row has at most one entry and it always holds the newest word. Updates that change nothing are not queued.

A new word is first held for one cycle in a staged write register, which is the buffer's write port. A read of its row in that cycle returns the staged word, as the reference's write-through register does, and at the next edge the word enters the row's entry or the first free one. A lookup issued in the cycle after an update is issued therefore sees the new state. The row compare against the entries is done at the edge of the SRAM read, so only the merge of one matching word falls in the SRAM read cycle. This closes the map's read-modify-write loop without stalling a lookup.

An entry drains in a cycle in which the port has no read, with one write of its word, and it is freed at that write edge. If a newer word for the row arrives at the same edge, the entry stays valid and drains again later. Freeing at the write edge is safe because no lookup or command reads the SRAM in a drain cycle. A read at the edge before the drain has already matched the entry and checks against its word, and a read at any later edge finds the word in the SRAM.

- Map entries come only from the sequencer's and the zero engine's operations, never from lookups. An operation reads its row through the same SRAM slot and forwarding as a lookup, in a cycle with no lookup in the issue register, and starts only when an entry is free. Its check stage computes the new word of the whole row, and the bank answers in the cycle in which that word is staged. Entries hold bits 55:0 of the word, since bits 63:56 are always written 0.
- An earlier form of the map entry held a mask of the changed pages and their values, drained by a read, a merge and a write. Such an entry needs two port cycles to drain, and a lookup that reads the old word between the drain's read and its write must still find the entry at its check. The whole-word entry drains in one cycle with no read, since the operation's own read has already merged the row.
- A tag lookup's update and a sweep or initialisation step go through the same compare-stage forwarding and queue their words in the same way. Lookups and sweep steps on one set are therefore ordered by their SRAM slots, and a sweep never writes back a word older than a lookup's fill.

Tag updates come from allowed lookups (a fill on a READ or WRITE miss, dirty and the writer bit on a WRITE hit) and from the sweep. Map updates come from the sequencer and the zero engine only.

Holds
~~~~~

A controller sends the arbiter a registered ``hold``, and the arbiter issues no lookup to that bank in the next cycle.

- Drain. A tag bank counts as taken its entries, the staged write, the lookups and sweep steps between issue and compare, and one more lookup while its hold is down. It raises its hold when that count reaches its five entries, so an update always finds its row's entry or a free one. A map bank raises its hold while its entries and the staged write fill its three entries, which frees a port cycle for a drain. An operation reads its row only while an entry is free, counting the staged write, so when the buffer is full that port cycle drains an entry first. The count takes the staged write even when it will replace its row's entry, so the hold can rise one cycle early, which costs a few lookup slots and is safe.
- Background work. Work that has waited 64 cycles for an SRAM cycle raises the hold for one slot. Lookups already issued to the bank still pass, so a background SRAM access waits at most 68 cycles, however heavy the lookup traffic. A map bank drains its oldest entry first, and an entry that two operation reads have passed over drains before the next operation read. Each operation writes at most one entry, so the entry passed over most often is the oldest, and two flags an entry (passed over once, and twice) give the order. A drain while an operation waits leaves the wait count running, so the hold rises for a second slot and the operation reads in it, within the bound. The model-checker proof of one map bank finds at most 65 refused cycles in a row, an operation that reads its row within 68 cycles, and at most four other background accesses served while an entry waits, the two older entries and two operation reads (run record Map bank buffer: model checker proof). An entry therefore drains within 5 x 66 = 330 cycles of being written. That figure is derived from the two proved counts, and a direct proof in cycles was not decided. A drain ahead of every operation read would give a bound of two, but then an operation could read only while one entry waits, and the third entry would never be written, as release 1.0's fourth was not (section Map pipeline model).
- Release 1.2 as first built drained the lowest valid entry first, and a waiting operation's read took a free port cycle before any drain, so an entry could wait without bound while operations kept arriving and a lower entry kept refilling (a monitor saw 16,962 cycles in a directed bench run). Forwarding gave every lookup and operation the waiting word, so no result was wrong, but the entry held a place in the buffer. The drain order above is the fix, and it joins the release 1.2 patch.

Map command bus
~~~~~~~~~~~~~~~

The sequencer and the zero engine send operations to the map banks over one command bus, which ``dcu_release_seq`` arbitrates. When both wait they alternate, so neither starves. Each bank holds the operations of one side at a time, up to three of the sequencer's or one of the engine's, and answers each with an 8-bit result mask once the update is in its buffer. The bus carries one operation every two cycles.

A command's step ends once its own operations have been answered and none has been open for 8 cycles. The engine's operations do not count, so a command runs beside a scan, a fill or a FREE mark (release 1.2). While a walk runs, an engine operation also waits while its bank is one of the four that the walk takes next. The engine's read is answered within about 5 cycles of idle banks, and the walk reaches a bank four places on only 8 cycles later, so the walk never waits on an open read and the two never fall into step. Without that rule, a long walk asked each time for the bank that the engine's read had just taken, and moved one word for each scan step (8 cycles instead of 2, design review section Release 1.2).

The interface's bounds on commands during the engine's work follow from this with idle banks, where a bank answers an operation 4 cycles after its grant and the sequencer sees the answer a cycle later. When the walk has passed the engine's bank, the engine's turn comes first, and the bus waits until the walk's own operation in that bank has been answered. That walk step takes up to 8 cycles, and the next one 4, in place of 2 each. The engine's next bank then lies in the window again until the walk has gone once round the banks, so in steady state the walk takes 28 cycles for every 10 words, 2.8 cycles a word. A walk's first operation can also find the engine's operation on the bus or open in its bank, which costs at most 8 cycles, and the command time moves in steps of a ``pclk`` cycle (9 ``clk`` cycles). A grant has one walk and a release two, which gives the interface's 101 and 418 cycles for one page and 3 and 6 cycles for each further word, against measured figures of 90 and 387 and 2.73 and 5.48 (bench run ``scan_command``). That sum does not follow how a command's time rounds to ``pclk`` edges. The interface derives the bounds again stage by stage (interface, section Command bounds at each clock period), which gives 99 and 414 at 9 ``clk`` cycles a ``pclk`` cycle, under the 101 and 418 that it keeps, and 104 and 418 at 10. The figure of 2.8 rests on the bank's answer time: a bank one cycle slower would give 3.0 cycles a word, at the interface's bound (design review, section Release 1.2). An engine operation waits at most while the walk passes four banks from a busy bus (7 cycles) and while the walk's operation in its bank is answered (6 cycles), 13 cycles in all, which the interface rounds to 16. With lookups a walk can stall at a full bank for up to 68 cycles an operation (section Holds), so the engine waits at most 4 x 68 cycles for the walk to pass and 3 x 68 for its bank to empty, with a few cycles of answer and bus stages for each, about 500 cycles, the interface's figure. A walk's operation in turn can find the engine's operation open in its bank, and with lookups there it waits up to 68 cycles for that read and 68 for its own, so each map command can lose up to 136 cycles during the engine's work, against 68 on an idle unit (interface, section Command bounds at each clock period). No test holds a command with lookups to these figures, and the engine's bound with lookups is not checked by a test either.

============ ==================================================================== =========================
operation    effect on the pages of the mask                                      result mask
============ ==================================================================== =========================
READ         none                                                                 pages that are ZEROING
GRANT        FREE or ALLOCATED gets ``access[h]`` and ALLOCATED                   pages that failed
MARK         ALLOCATED with ``access[h]`` becomes RELEASING                       pages that changed
CLEAR        RELEASING loses ``access[h]``, becomes ALLOCATED if holders remain,  pages that changed
             else ZEROING
FREE         ZEROING becomes FREE                                                 pages that changed
INIT_ALL     every entry of every row written FREE or ZEROING, access 0           0
============ ==================================================================== =========================

A page with wrong parity is left alone by all operations but INIT_ALL and counts as failed.

Media output queues and drain counts
------------------------------------

Each head has a media output queue at the east edge, whose output register drives ``media{h}_req_*``. A forwarded miss that evicts a dirty line occupies one entry, which also stores the victim's 21-bit tag and sends two beats, the request and then its VICTIM beat (interface document, section Media channels). One credit covers both beats.

The sequencer keeps a 16-bit count ``cnt[h][e]`` for each head ``h`` and epoch ``e``. It rises at issue and falls when the lookup is denied or when ``media{h}_cpl_valid`` arrives with ``media{h}_cpl_epoch`` equal to ``e``. A completion that finds the count at 0 leaves it at 0 and sets the sticky ``count_error``, and so does a count that would pass 65,535. The drain of ``(h, e)`` is complete when ``cnt[h][e]`` is 0, which covers lookups still in the pipeline as well as requests waiting for completion.

Commands
--------

Firmware writes a command over APB: grant or release, head, first page and page count (interface document, section APB). The sequencer runs one command at a time. A range with a count of 0, a first page above 16,383 or an end beyond page 16,383 ends the command at once with the error bit and changes nothing.

Grant
~~~~~

Each page of the range that is FREE or ALLOCATED gets ``access[h]`` and ALLOCATED. Pages that are RELEASING or ZEROING, or whose entry has wrong parity, are left alone and counted as failed. The result is the number of failed pages, with the error bit set when it is not 0.

Release
~~~~~~~

A release of head ``h`` runs seven steps.

1. Mark RELEASING each page of the range that is ALLOCATED with ``access[h]`` set, and leave the others alone. From then on, head ``h``'s lookups to those pages are denied while other holders keep their access. Since one command runs at a time, every RELEASING page belongs to the running release, and the sequencer sends its head number (``release_active``, ``release_head``) to the map banks' check. ``release_active`` rises when the command starts, before the first MARK.
2. Flip ``epoch[h]`` once every MARK has been answered and no operation of the sequencer has been open for 8 cycles. Every lookup issued before the flip carries the old epoch, and every later one sees all the marks.
3. Wait until the drain of head ``h``'s old epoch is complete.
4. Sweep all 2,048 sets, each tag bank its own 256. A valid way whose page is in the range and whose writers are only ``h`` is invalidated, and its dirty data is discarded. A way in the range with other writers loses writer bit ``h`` and stays.
5. Flip all four epochs and wait, as in step 3, until every head's old epoch has drained. A victim write-back into the range that another head's miss sent before the sweep has then reached the media side (interface document, section Completion rule).
6. Clear ``access[h]`` of each marked page. The CLEAR operations cover the whole range and change only RELEASING pages, which are exactly the marked ones. A page with holders left returns to ALLOCATED, and a page with none becomes ZEROING.
7. Tell the zero engine to scan.

The result is the number of pages marked in step 1. Each release flips ``epoch[h]`` twice and the other heads' epochs once.

The map check reads ``release_active`` and ``release_head`` live at k+3, while the page state that it checks may have been read before the last CLEAR reached the buffer. ``release_active`` therefore falls only after the last CLEAR is visible to every lookup in flight. The sequencer waits until every CLEAR has been answered and none of its operations has then been open for 8 cycles. The zero engine's operations do not hold this wait, since they change no page that the check reads as RELEASING. A bank answers in the cycle in which the CLEAR's word is staged, so every check from that cycle on sees the CLEAR. If ``release_active`` fell with the last CLEAR instead, a lookup of head ``h`` that had read the page as RELEASING would pass rule 6 and fill a line of a page that is about to be zero-filled (model counterexample 1, section Model checking). The same 8 cycles let the last responses through the three stages of the page count.

The sweep discards a line whose only writer is head ``h``, also on a page that other heads still hold. A write by a head that has since released the page stays in the cache under the remaining writer's bit, so a later release by that writer discards it. A holder can then read older data without any write in between. For example, heads 0 and 1 hold page P, head 0 fills line L by a READ, and head 1 writes L (writers 0 and 1). Head 1 releases P (writers 0) and is granted P again, and its READ of L returns its write. Head 0 then releases P, the sweep discards L, and head 1's next READ of L returns the media's data from before its write. The requirements say that the released host's dirty lines are discarded, so we accept this and state it in the interface document (model counterexample 3).

Zero fill
~~~~~~~~~

The zero engine scans all 2,048 map words when told to, after initialisation if any page was written ZEROING, after each release, and once more if told during a scan. For each ZEROING page it finds, it issues 4,096 commands on the zero-fill channel (blocks 0 to 4095 in order, one a cycle while ``zero_req_ready`` is high), counts ``zero_cpl_valid`` until all 4,096 have completed, and then marks the page FREE only if it is still ZEROING. It fills one page at a time, in ascending page order within a scan. A page that a release sends to ZEROING is cleared only after the drain of step 5, so by its first zero-fill command every request issued before the release's final flip, of any head and to any page, has been denied or has completed.

Initialisation
--------------

After the core reset, the sequencer writes every tag set 0 (all ways invalid) and every map word with all eight entries ZEROING and access 0, or FREE when the media-clean bit was 1 at the start of initialisation. The 16 SRAMs are written in parallel, one word a cycle each. The heads are not ready until initialisation is done, and ``init_done`` then enables the ingress queues and reaches the APB side as ``core_ready``. If the map was written ZEROING, the zero engine scans next and fills all 256 GB.

The media-clean bit (``CTRL.media_clean``) is in the APB domain and resets to 0. It is single-use. The APB side clears it in the cycle in which it sees ``core_ready`` rise, and accepts commands from that cycle on. Without that clear, a later core reset alone would free every page without zeroing it. The rise that the ``core_ready`` synchronizer shows when it refills after an APB reset is not an end of initialisation and clears nothing.

The core samples ``media_clean`` through a ``dcu_sync`` that the core reset clears. Initialisation therefore samples it no earlier than the third ``clk`` edge after the core reset ends, when the synchronizer holds the APB level. Sampling earlier would read 0 and zero-fill the whole media.

Resets of one domain
--------------------

Every ready and valid output is its register ANDed with its domain's synchronized reset, which falls at once with the raw reset (Clocks, resets and test). No port therefore accepts a transfer while the logic behind it is in reset. The interface document gives what is seen at the ports in section Resets.

Core reset alone (``rst_n`` low, ``presetn`` high):

- All core state resets: ingress and media queues, lookups in flight, pending-update buffers, epochs, counts, ``count_error``, a running command and the zero engine.
- ``head{h}_req_ready``, ``head{h}_deny_valid``, ``media{h}_req_valid`` and ``zero_req_valid`` fall at once. Completions are ignored while the core is in reset.
- Initialisation runs again when the reset ends, ZEROING unless ``media_clean`` was set again before it.
- The APB side sees the core reset at once through its own ``pclk`` reset synchronizer of ``rst_n``, whose output (``core_alive``) falls asynchronously. ``STATUS.core_ready`` reads 0, CMD and RESULT answer with ``apb_slverr`` until the end of initialisation has crossed to the APB side, and a command in progress ends with ``RESULT.aborted``. The same level clears the ``core_ready`` synchronizer, so a ``rst_n`` pulse shorter than a ``clk`` period cannot leave an old 1 in it.
- ``core_alive`` changes at any phase of ``pclk``, so no group of flops may take it as data, or they could split at one edge. It reaches the command handshake only through a two-flop synchronizer (``u_alive_sync``), which ends a running command. Elsewhere it is read only where one flop decides (``STATUS.core_ready``, the flop ``core_refused`` that takes or refuses a core access at its decode, and ``zero_done`` in the parts that have it), as a synchronous reset that clears both flops of the ``core_ready`` synchronizer, or by the output gate of ``apb_slverr``. The unit's outcome of a CMD or RESULT access follows ``core_refused`` alone: a CMD write that it did not refuse is taken at its completing edge, and a core reset that falls after the decode ends that command aborted like a running one. ``apb_slverr`` still rises at once, so the port refuses CMD and RESULT as soon as the fall reaches it, but the master can sample it before or after the fall, and the unit does the same either way. ``apb_rdata`` comes from registers, gated only by ``core_refused``. An own check of the netlist (``make check-reset-cone``) finds every register that reads a synchronizer's asynchronously cleared output and fails on any data reader outside this list.
- The media scheduler's channels are reset by the same ``rst_n``, so no completion of a request from before the reset arrives after it.

APB reset alone (``presetn`` low, ``rst_n`` high):

- The APB registers take their reset values, and ``apb_ready`` and ``apb_irq`` fall at once.
- The core takes a command within three or four ``clk`` edges of the CMD write, before the APB registers can act on a reset at the next ``pclk`` edge, so at the rated clocks every completed CMD write runs to its end, and its result is lost. Only with a ``clk`` period above about a third of the ``pclk`` period can a command request not yet taken by the core be dropped, or be taken with the reset count of 0, which ends at once as a bad range and changes nothing (interface, section APB reset alone). Until it ends, ``STATUS.cmd_busy`` reads 1 and a CMD write ends with ``apb_slverr``.
- Lookups, the zero engine and the core state are not affected.

Clocks, resets and test
-----------------------

Clocks and crossings
~~~~~~~~~~~~~~~~~~~~

``clk`` drives everything except the APB registers and their side of the crossings, which run on ``pclk``. The two clocks are asynchronous, and each signal that crosses passes through ``dcu_sync`` (two flops) or is held stable under a synchronized handshake.

================================================= =========== ==========================================================================================================================
signal                                            direction   crossing
================================================= =========== ==========================================================================================================================
command request                                   APB to core four-phase request and acknowledge, with op, head, page and count copied at the CMD write and held while the request is up
acknowledge                                       core to APB ``dcu_sync``, raised when the command has ended, with the result held stable while it is up
``media_clean``                                   APB to core level, ``dcu_sync``
``rst_n``                                         to APB      ``dcu_reset_sync`` on ``pclk``, asserted at once, which fails CMD and RESULT accesses and clears the ``core_ready`` synchronizer, then ``dcu_sync`` into the handshake
``core_ready``                                    core to APB level, ``dcu_sync``, reset by ``presetn`` and by the ``pclk`` synchronizer of ``rst_n``
core busy, ``zero_busy``, ``count_error``, epochs core to APB levels, ``dcu_sync`` for each bit
================================================= =========== ==========================================================================================================================

The handshake keeps three properties. A command is taken once, by the request flop alone, on the decision of ``core_refused`` at the write's decode. The APB side never misses the end of a command, however short. After an APB reset alone, the APB side never reports the end of a command it did not start, and it refuses a new command until the core has finished the one it had taken.

Each crossing path carries a ``set_max_delay -ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``, and the constraints give the reason beside it.

Resets
~~~~~~

``rst_n`` resets the core and ``presetn`` the APB registers, both active low. Each ``dcu_reset_sync`` asserts asynchronously and releases through two flops. These two flops in each synchronizer are the only flops with an asynchronous reset, because ASAP7's scan flops have none. All other flops use the synchronized reset synchronously. With ``test_mode`` high the synchronizers are bypassed and the raw reset is used.

The resets are timed as asynchronous inputs. The path from each reset port through a synchronizer's asynchronous clear to the gated outputs, together with the output's own budget outside the block, is bounded at one period of the clock it ends on (1,111 ps from ``rst_n`` to the core side, 10 ns from ``rst_n`` to the APB side and from ``presetn``). A reset that falls at least one period before an edge therefore has closed the ports by that edge.

Modes
~~~~~

- ``func``: ``clk`` at 1111 ps and ``pclk`` at 10 ns, with ``scan_en`` and ``test_mode`` 0.
- ``shift``: both clocks at 10 ns, with ``scan_en`` and ``test_mode`` 1.

Scan
~~~~

Full scan has 8 chains. Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``, each shifting at 100 MHz. The routed netlist of layout run 15 has 16,417 scan flops. Each ``clk`` chain holds 2,324 or 2,325 of them, and the ``pclk`` chain 148. No chain ends on a synchronizer's first stage. After the clock tree is built, the chains are stitched again in the order of the tree's leaves, so that neighbours in a chain share a leaf and their links need few hold buffers. The scan ports get a fifth of their clock's period each way (2 ns in shift mode). ASAP7's scan flop has only an inverted output, so a chain may invert, and the scan shift simulation allows for it.

Clock gates
~~~~~~~~~~~

Clock gates are ICG cells behind ``dcu_clock_gate``, at the ingress queue entries, the pending-update buffer entries and idle banks. Their test enable is ``scan_en``, so the gated flops shift in shift mode.

Constraints
-----------

Each mode reads its own constraints file, which creates the clocks and holds the test controls, and then the common file with the port budgets, the resets, the crossings and the derates. Sign-off times both modes at SS, TT and FF with propagated clocks. The layout flow reads the ``func`` file with ``DCU_SCAN_EN_FREE`` set, which leaves ``scan_en`` free and gives it a port budget, so that shift paths get hold repair too.

====== ======================================================= =====================================================================
mode   files                                                   clocks and test controls
====== ======================================================= =====================================================================
func   ``constraints/dcu_func.sdc``, ``dcu_common.sdc``        ``clk`` 1111 ps, ``pclk`` 10 ns, ``scan_en`` 0, ``test_mode`` 0
shift  ``constraints/dcu_shift.sdc``, ``dcu_common.sdc``       ``clk`` and ``pclk`` 10 ns, ``scan_en`` 1, ``test_mode`` 1
====== ======================================================= =====================================================================

The common file gives every port its budget from the mean clock arrival at the port registers (head inputs 400 ps and outputs 450 ps, media and zero-fill inputs 500 ps and outputs 550 ps, APB 4 ns each way, scan ports a fifth of their clock's period), a BUFx2 driver on every input and 4 fF on every output. It derates cells and nets by 5% early and late, and the SRAMs' cells by 10%.

Exceptions
~~~~~~~~~~

The constraints hold 13 exceptions. No path exception cuts a setup path. Every path that a ``set_max_delay`` names keeps a bound of at most one period of the clock it ends on, counted from the pin without clock latency, and only hold checks are dropped, on the two reset inputs and between the two clocks. The four case analyses define the modes.

Endpoints are counted at SS on layout run 15 by our own script (``make exception-report``). For each exception we take every timed path, setup and hold, that starts and ends where its ``-from`` and ``-to`` say, with the hold false paths taken off while counting, and count the distinct endpoints of those paths. The counts equal sign-off's own, line by line and mode by mode. Column "bound" gives, for a ``set_max_delay``, the endpoints whose worst named path is held to that exception's own value and not to a more specific one. Line numbers are those of ``dcu_common.sdc`` unless the line names its file.

.. list-table::
   :header-rows: 1
   :widths: 8 24 28 12 28

   * - mode
     - constraint
     - reason
     - endpoints func / shift (bound)
     - proof or assertion
   * - func
     - ``dcu_func.sdc:15`` ``set_case_analysis 0 [get_ports scan_en]``
     - functional mode, no flop takes its scan input
     - none counted
     - mode setting
   * - func
     - ``dcu_func.sdc:18`` ``set_case_analysis 0 [get_ports test_mode]``
     - functional mode, the reset synchronizers stay in the reset path
     - none counted
     - mode setting
   * - shift
     - ``dcu_shift.sdc:12`` ``set_case_analysis 1 [get_ports scan_en]``
     - every scan flop takes its scan input
     - none counted
     - mode setting
   * - shift
     - ``dcu_shift.sdc:14`` ``set_case_analysis 1 [get_ports test_mode]``
     - the tester holds ``test_mode`` high, which takes the reset synchronizers out of the reset path
     - none counted
     - mode setting
   * - both
     - ``:70`` ``set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]``
     - ``rst_n`` is asserted asynchronously and released through its synchronizers, so it is timed as an asynchronous input, bounded by one ``clk`` period from the pin
     - 1,492 / 1,489 (1,375 / 1,372)
     - inside ``clk``: testbench assertion in runs ``core_reset``, ``apb`` and ``zeroing`` (below), no formal proof
   * - both
     - ``:71`` ``set_false_path -hold -from [get_ports rst_n]``
     - as line 70, without a hold check
     - 1,492 / 1,489
     - inside ``clk``: testbench assertion in runs ``core_reset``, ``apb`` and ``zeroing`` (below), no formal proof
   * - both
     - ``:73`` ``set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]``
     - ``rst_n`` has its own synchronizer in the APB domain, whose paths get the APB period
     - 117 / 117 (117 / 117)
     - crossing to ``pclk``; sign-off's crossings check finds the ``pclk`` reset synchronizer
   * - both
     - ``:75`` ``set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]``
     - as line 70 for ``presetn``, bounded by one ``pclk`` period
     - 153 / 152 (153 / 152)
     - inside ``pclk``: testbench assertion in run ``apb_reset`` (below), no formal proof
   * - both
     - ``:76`` ``set_false_path -hold -from [get_ports presetn]``
     - as line 75, without a hold check
     - 153 / 152
     - inside ``pclk``: testbench assertion in run ``apb_reset`` (below), no formal proof
   * - both
     - ``:81`` ``set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]``
     - the clocks are asynchronous, and each crossing ends in a two-flop synchronizer or carries a word that a synchronized handshake holds still, so it is bounded to one core period rather than cut
     - 125 / 125 (25 / 25)
     - crossing; sign-off's crossings check finds each synchronizer and held word (structure only)
   * - both
     - ``:82`` ``set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]``
     - as line 81
     - 34 / 34 (34 / 34)
     - crossing, as line 81
   * - both
     - ``:83`` ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
     - as line 81, without a hold check
     - 125 / 125
     - crossing, as line 81
   * - both
     - ``:84`` ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
     - as line 81, without a hold check
     - 34 / 34
     - crossing, as line 81

The counts add up to 3,725 in ``func`` and 3,717 in ``shift``, 7,442 in all, which is sign-off's figure. An endpoint is counted once for each exception that names it and once in each mode, and each ``set_max_delay`` names the same endpoints as its ``set_false_path -hold``. The distinct endpoints under any exception are 1,563 in ``func`` and 1,559 in ``shift``. Sign-off times 69,934 endpoints in the two modes together. On layout run 16, with the mended APB handshake, ``rst_n`` reaches six ``pclk`` registers' data pins in place of 82, and sign-off counts 6,752 excepted endpoints of 69,941 (release 1.6's release run); the counts by line below were not taken again. On run 15 they are spread as follows:

- In ``shift``, ``rst_n`` reaches 1,372 endpoints on ``clk`` and 117 on ``pclk``, which line 73 bounds at 10 ns. Of the 1,489, 1,439 are data pins, 46 are outputs and 4 are asynchronous clears. Those on ``pclk`` are 82 data pins, 33 APB outputs and the two clears of its synchronizer on ``pclk``.
- Line 81 names 125 ``pclk`` endpoints, but 100 of them are reached from ``clk``'s side only through ``rst_n``, whose input delay is on ``clk``, so line 73 binds them. The crossing bound itself holds 25 endpoints, the synchronizers' first stages and the result words that the handshake holds.
- In ``func``, ``test_mode`` at 0 stops both resets at the bypass logic of their synchronizers. Four pins there, three reached from ``rst_n`` and one from ``presetn``, count as endpoints with no capture clock, and they make the difference between the modes.

The reset exceptions inside one clock rest on a structural argument and on testbench assertions, with no formal proof. Each reset is asserted through its synchronizer's asynchronous clear, so every register behind it takes the synchronized reset for at least two edges after any assertion, however short, and the edge at which a register first sees it does not matter. The release comes from the synchronizer's last stage and is an ordinary timed path, with its hold check. The testbench asserts the resets between edges and checks, in simulation without delays: every ready and valid output is low 10 ps after ``rst_n`` falls, none is high during a core reset or in the first cycles after it ends, ``STATUS.core_ready`` reads 0 until initialisation ends after ``rst_n`` pulses shorter than a ``clk`` period, ``apb_ready`` and ``apb_irq`` stay low during an APB reset, and no access completes during it. The reset four-state check (``make check-reset-x``) runs each reset alone on the RTL and on the routed netlist, also without delays, from unknown state. It fails on any unknown control output and on heads not ready within 512 cycles of a core reset's end, and its mid-traffic core reset falls while lookups are in their tag compare cycle. CI runs it on the RTL of every part, since the bench runs start every register at zero and read an SRAM's unknown output as zero, and so pass a lost reset that shows only from other starting values (run record Compare valid without reset). None of these exercises the bound or the hold check that the exceptions remove. Sign-off's crossings check verifies the synchronizers of both resets, the two-flop synchronizer of ``core_alive`` and the reset of the ``core_ready`` synchronizer. It takes the other paths of each reset into the registers behind its synchronizers on their listed reason, without verifying them, in three entries: the core registers that the synchronized core reset resets, the APB-side registers that the synchronized APB reset resets, and the single flops that decide alone on ``core_alive``. Our reset cone check (``make check-reset-cone``) stands in for the part that sign-off does not verify. It finds every register whose data input a synchronizer's output reaches, calls it reset when that input is constant while the reset is low and data otherwise, and fails on any data reader but the named single flops.

Our own session times as many endpoints as sign-off in ``func`` (34,969), but only 13,346 in ``shift``. There ``scan_en`` is a constant 1, and OpenSTA, reading the kit's stock clock-gate view, then holds the gate's clock arc disabled, so the flops behind the gates lose their clock. The exception counts are not affected, since they match sign-off's in both modes, but our own timing in ``shift`` needs another view of the gate first.

Floorplan
---------

The die is 227.26 um square (derived in Sizes and margins). The heads abut the west edge, the media scheduler the east edge, and APB, clocks, resets and scan come in on the south edge. Three risks shape the layout. The crossbars wire two edges to sixteen banks, the map's read-modify-write loop must close in one cycle, and the clock tree must reach every SRAM clock pin across the array while matching the neighbours.

::

   north +----------------------------------------------------------------+
         |       | T0 >|ch|< T1  T2 >|ch|< T3  M0/M1 >|ch|< M2/M3 |        |
   head0 | in-   |               north macro row, 84 um            | media  | media0
   head1 | gress |==== issue -> request xbar -----> join/decide ===| output | media1
   head2 | queues|      <- denials     centre band      seq        | queues | media2
   head3 |       |               south macro row, 84 um            | zero   | media3, zero
         |       | T4 >|ch|< T5  T6 >|ch|< T7  M4/M5 >|ch|< M6/M7 | APB    |
   south +------------- scan --------------- clk ----------- APB ---------+

Macros
~~~~~~

- The macros are 16.72 um wide, 42 um (map) and 84 um (tag) tall, with all pins on one long edge on M4 and the clock pin at one end.
- Two rows of eight macros lie flush with the north and south core edges. In each row the tag banks stand upright and the map banks are stacked in pairs, so each row has six columns 84 um tall.
- The two columns of each pair face each other across a channel 26 um wide that holds their bank controllers' SRAM registers, so all pins face a channel. The backs of neighbouring pairs touch.
- The two map SRAMs of a stack stand ten M4 pitches (0.48 um) apart. Abutted, the end pin of one broke the M4 spacing to the other's obstruction (layout run 5).
- Each SRAM is placed so that its pins lie on M4 tracks, also when it is turned or mirrored.
- The clock pins face the centre band, so the north row is placed MX or R180 and the south row R0 or MY.

Bands
~~~~~

- The centre band runs west to east between the rows, about 54 um tall, and carries both crossbars, the join and decide stage and the sequencer.
- The macro array is 178 um wide and centred, which leaves a band of about 22 um on each side. The ingress queues fill the west band and the media output queues the east band.
- The APB registers and the zero engine sit in the south-east corner.
- The head requests enter the centre band in front of the tag 0 and tag 1 channel, and the placer packed that patch to 60 to 74% while global route left edges one track over there (layout run 12). A 50% partial blockage over it (41.2 to 67.2 um by 96.2 to 131.1 um, found from the SRAM boxes) holds during global placement and is then taken off, since the detailed placer treats any blockage as hard.

Pins
~~~~

Pins are grouped by interface, head 0 northmost.

====== ======================================== ====== =============
edge   ports                                    pins   layers
====== ======================================== ====== =============
west   four head groups                         256    M4, M6
east   four media groups, zero-fill channel     253    M4, M6
south  clocks, resets, APB, scan                104    M5, M7
====== ======================================== ====== =============

Crossbar wiring
~~~~~~~~~~~~~~~

The centre band has about 1,100 horizontal tracks on M4 and 840 on M6. About 1,000 signals run along it: the four issue buses, the tag and map results on their way to the join, and the denials going west. A channel 26 um wide has about 950 vertical tracks on M5 and M7, less the power straps, for some 130 signals of its banks. The first routed layout (layout run 5) uses 16.7% of the tracks (M3 21.5%, M4 23.4%) with no overflow, and its fullest global-route cell is at 96%.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7, and M7 also carries the narrow straps of the power grid. M8 and M9 carry power only.

Power grid and IR drop
----------------------

- M1 and M2 rails follow the standard-cell rows.
- M5 straps (0.12 um) and M6 straps (0.288 um) run at a 5.4 um pitch over the whole core. Over each SRAM, extra M5 straps at a 2.7 um pitch connect to the SRAM's M4 supply pins.
- M6 and M8 run in the same direction, so narrow M7 straps (0.544 um at a 10.8 um pitch) tie M6 to M8. M7 otherwise carries signals.
- M8 and M9 carry power only, in straps of 2.0 um at a 6.0 um pitch, the widest that the rules allow, and the block's power pins are on M9. Straps of 1.6 um at 10.8 um gave 3.57% of static drop on VDD in the first sign-off (layout run 8).
- The feeds are modelled as the parent's bumps, a VDD and a VSS pad every 50 um. Each bump is a 16 um pad that touches every M9 strap of its rail beneath it, given to sign-off as a row of feed points 1.6 um apart along each such strap (585 for VDD, 495 for VSS), rather than the whole strap length. The static drop is then 0.98% on VDD and 0.96% on VSS (layout run 12).
- Static IR drop is held to 3% a rail at SS, which is 18.9 mV of 0.63 V. Because the feeds are the parent's bumps, this share covers the drop from the bumps down.

The specification's limits add 3 mW to each 256x64 view and 5 mW to each 256x128 view, on top of each view's own power of about 2.5 mW at 900 MHz. We budget the grid for about 5.5 mW a map SRAM and 7.5 mW a tag SRAM, 104 mW for the sixteen, and about 140 mW in all with the logic. That is about 220 mA a rail at 0.63 V. These figures are estimates until a run with the workload's activity.

Flops and clock buffers are LVT, and SLVT cells stay at or below 25% of the count.

Clock tree
----------

The tree must reach all 16 SRAM clock pins across the array and match the neighbours, whose trees were built to 350 ps.

- Insertion delay at every flop and SRAM clock pin lies between 270 ps and 350 ps at SS. The window keeps skew within 80 ps and every sink within 80 ps of the neighbours' latency.
- The SRAM clock pins hang on the register tree near their controllers, since they face the centre band.
- Port budgets count from the mean clock arrival at the port registers, as sign-off measures them. Our own port check times each port path a second time with the neighbour's registers at 350 ps latency and the same budgets, and must pass at SS with the routed tree.

Our own scripts measure the insertion delay at each flop and SRAM clock pin against the window, and the skew. The hand-off puts the testbench's measured latency to each bank beside the routed insertion delays.

The tree as built:

- The tree uses LVT buffers from BUFx4 to BUFx16f with a BUFx24 root and no inverters, and it is built for 40 ps of skew. The clock gates are swapped to LVT, and clock wires are estimated on M5, where they route.
- The tree builder has no latency target of its own, so buffer stages between each clock port and its root bring the mean insertion delay of that clock's registers to an aim as estimated after the tree. Release 1.1's aim is 320 ps. At 330 ps the estimate read the latest ``clk`` sink of layout run 17 at 357.1 ps, and at 320 ps that of run 18 at 339.7 ps (mean 319.2 ps, skew 48.8 ps), while the routed figures lie lower. ``pclk`` gets the same window as ``clk``, since the APB master's registers are neighbours clocked at 350 ps too. Its tree was about 130 ps before, and the APB outputs then missed hold by 115 ps against such a neighbour (layout run 12). In release 1.1's flow ``pclk``'s stages aim at 305 ps, because on layout run 16 the repair after the tree moved its estimate about 30 ps above the aim, to 362.8 ps at the latest pin, where ``clk``'s moved 2 ps. Its pins then read 304 to 320 ps routed.
- The SRAM clock pins are taken off before the tree is built. Each SRAM then gets its own buffer, fed from the register tree net and sized so that its pin is clocked about 20 ps ahead of the registers of the nearest ungated leaf. The SRAMs need 50 ps of hold on their write data, and clocking them slightly early cut the hold buffers after the tree from 6,168 to 3,504.
- The scan chains are stitched again along the built tree, so that neighbours in a chain share a leaf. That took the hold buffers on scan links from about 7,700 to 44.

The routed figures are nominal late arrivals from the clock port at SS, without derates, which our clock report read from the routed database of layout run 15 (release 1.1) and its parasitics (``make final-report``). Midway between early and late arrival, as sign-off takes a clock arrival, the ``clk`` register figures are 299.3 to 324.1 ps (``make path-report``).

============================== ==================================== ==============
item                           layout run 15                        limit
============================== ==================================== ==============
``clk`` registers              306.1 to 335.4 ps, mean 321.1 ps     270 to 350 ps
``clk`` SRAM clock pins        294.0 to 310.5 ps, mean 300.7 ps     270 to 350 ps
``pclk`` registers             327.1 to 330.3 ps, mean 329.0 ps     270 to 350 ps
skew ``clk``, ``pclk``         41.3 ps, 3.2 ps                      80 ps
============================== ==================================== ==============

Sizes and margins
-----------------

Die and utilization
~~~~~~~~~~~~~~~~~~~

The outline follows from 52% starting utilization of the measured synthesis area, counting the macros at their LEF area as the flow does. The figures are those of placement run 5 of 21 December (RTL of about 06:25, ``INGRESS_DEPTH`` 4).

============================= ========== ==============================================
item                          area (um²) basis
============================= ========== ==============================================
8 map SRAMs                   5,618      16.72 x 42 um each
8 tag SRAMs                   11,236     16.72 x 84 um each
standard cells                8,723      56,054 cells after synthesis, less the SRAMs
synthesis area                25,577
core at 52%                   49,187     about 222 um a side
============================= ========== ==============================================

The floorplan step reads a slightly larger instance area than synthesis reports (25,927 um² against 25,585 um² in layout run 8), and at 52% it makes a core of 223.2 x 223.0 um inside a margin of about 2 um. The die of placement run 5 is therefore 227.26 um square, and it replaces the placeholder of about 230 um that the plan kept before the first synthesis. The flow derives the outline again from each new netlist, so it moves by a fraction of a micron with the RTL until the RTL is frozen. The macro array needs 178 um of the core's width, six columns of 16.72 um and three channels of 26 um. After placement the cells and SRAMs take 27,707 um², 56% of the core, and the routed layout of layout run 6/7 is at 57%.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 72e6de9 of 21 December for release 1.0, the last change being the packed delay-line and count arrays that sign-off's register matching needed. A later RTL change needs a reason from a report, a review or a failing test, and gets the same review as the plan.

Release 1.1 changes one rule, at commit 1a3eaf9, and the RTL is frozen again there. A model-checker proof showed that the fourth entry of each map bank's pending-update buffer was never written, so its flops and clock gate served no function (section Map pipeline model). Each map bank now has three entries and raises its hold when they are full, which removes 1,560 cells. The change was reviewed against the requirements and the plan like the plan itself (design review, section Release 1.1). Figures in this plan that name layout runs up to 14 or the synthesis of 72e6de9 are those of release 1.0.

Release 1.2 is a functional ECO on the layout of release 1.1 (layout run 15), which stays frozen with its RTL and scripts. The RTL change stands as a patch in ``eco/``, which make applies to a copy of the sources, with the bench, model and proof changes that go with it. A command of release 1.1 given during a zero engine scan ended only after the scan, about 14,000 cycles with idle banks, because its walk waited for the whole map bus to fall idle. In release 1.2 the walk waits for its own operations only, and an engine operation waits while its bank lies just ahead of a running walk (section Map command bus). That part touches only ``dcu_release_seq``. The patch also changes each map bank's drain order (section Holds), which adds two flags an entry, 48 flops in all, and changes the bank's port schedule, its hold and the select of its SRAM address and write data. The patch keeps the bank's command read, drain and drain select as named nets (``keep``), so that the patched synthesis has them as nets that the ECO can take.

The ECO synthesizes the patched RTL with the same script. The equivalence checker names the changed points, the 85 registers of the sequencer and 696 registers and SRAM pins of the map banks, with the 48 new registers standing unread in a copy of the frozen netlist so that every register has its partner. For each changed point, the ECO script looks for the layout's nets below the point that feed only changed points, and drives those anew with the function that the drawn values of every point ask of them, taken from a net of the patched netlist, so that the mux logic of each SRAM port stays where it is. A point that this can't serve gets the whole fan-in cone of its register or pin. Every net of the layout that already computes a node of a new cone, by structure or by its values on two sets of drawn patterns, is kept, and the gates that drive nothing afterwards are swept. The patch is then applied to a copy of the routed database and the equivalence checker compares the result with the patched netlist. Points that it finds wrong are patched whole, with cones matched by structure alone, in a second round, and only a proved patch reaches the layout (run record Release 1.2 ECO). The 48 new registers are scan flops that take the clock net, the scan enable and the scan chain place of a register of their own map bank, and each joins that register's chain right behind it. The budget is 1,200 added cells, about 2% of the layout's: the sequencer's part took 317 cells when it was the whole ECO, the proved patch builds 1,046 cells and 48 registers, and repair adds a few buffers. The change was reviewed like the plan (design review, section Release 1.2).

The outline is fixed with the first freeze. Synthesis of the RTL of release 1.0 gives 25,577 um² (56,005 cells), of which 16,854 um² are SRAMs, and the floorplan step, which reads the cells' layout area, makes a core of 223.18 x 223.02 um at 52% inside a margin of about 2 um. The die is 227.26 um square, 51,647 um², which the specification's ``die_area_um2`` holds. Release 1.1 keeps this outline. Its synthesis gives 25,273 um² (54,445 cells), which the floorplan step reads as a utilization of 51.5%.

Stage budgets
~~~~~~~~~~~~~

Stages are budgeted at SS for 1111 ps. The SRAMs have a typical-only view, which timing derates by 10%, so an SRAM read takes about 240 ps from its clock and its setup is about 55 ps. All figures here rest on that view and are estimates.

========================================================= =========
item                                                      ps
========================================================= =========
period                                                    1111
setup uncertainty                                         35
skew                                                      80
clock derate beyond the common point (5% of about 150 ps) 15
flop clock to output                                      70
scan flop setup                                           25
left for logic and wire, after the 5% late derate         about 840
========================================================= =========

A path that starts at an SRAM has about 680 ps left, and one that ends at an SRAM about 815 ps. A port path also loses up to 40 ps because its register may sit half the skew away from the mean clock arrival. A repeated wire on M4 to M6 costs about 0.9 ps per um at SS (a BUFx4 every 60 um with the flow's layer parasitics).

============= =================================================================================== ============= ===========
stage         longest path                                                                        estimate (ps) budget (ps)
============= =================================================================================== ============= ===========
k             head input (400 ps outside) to queue write                                          150           610
k+1           queue head, rotating order, bank, credit and same-set checks, to the issue register 550           840
k+2 map       issue register to the farthest map SRAM, wire only                                  200           815
k+2 tag       issue register to the farthest tag input register                                   220           840
k+3 map       SRAM read, forwarding, page select, parity, rules                                   240           680
k+4 tag       SRAM read, forwarding, four compares, victim, update                                340           680
k+4 verdict   map verdict register to the farthest tag channel                                    300           840
k+5           result register to the join register in the centre band                             300           840
k+6           decide, and wire to the denial register at the west edge                            300           840
media output  output register to port (550 ps outside)                                            100           415
denial output denial register to port (450 ps outside)                                            100           515
media input   completion or ready (500 ps outside) to a register in the east band                 100           510
============= =================================================================================== ============= ===========

The issue stage is the tightest. If synthesis puts it over budget, the same-set compare against the open requests is made a cycle ahead, and only the requests issued in the last cycle are compared at issue.

Cell budget
~~~~~~~~~~~

The plan's budget is set against the cell count by unit, from a synthesis that keeps the units' borders (``make synth-units``) of the RTL of about 06:28, three minutes after that of placement run 5, at ``INGRESS_DEPTH`` 4 and with four entries in each map bank's update buffer, as in release 1.0. Each bank's count includes its SRAM. With its borders kept the design counts 57,144 cells, about 1,100 more than the flat netlist of placement run 5.

=================== ====== ======== ==================================================
unit                budget measured main contents
=================== ====== ======== ==================================================
``dcu_ingress``     3,500  2,591    4 queues of 4 entries of 47 bits
``dcu_req_xbar``    4,000  3,999    arbiter, open-set table, issue registers
``dcu_map_bank``    10,000 13,346   8 controllers, update buffers, page check
``dcu_tag_bank``    16,000 25,720   8 controllers, 5 entries of 128 bits, compare
``dcu_rsp_xbar``    9,000  7,411    join, decide, 4 media queues of 8 credits
``dcu_release_seq`` 3,000  3,007    sequencer, 8 counts of 16 bits
``dcu_zero_engine`` 1,500  334      scan and fill counters
``dcu_apb_regs``    2,500  702      registers and crossings
``dcu``                    34       top
total               49,500 57,144
=================== ====== ======== ==================================================

The bank controllers are larger than planned and the small units smaller. The tag banks take most of the excess. Each holds five 128-bit entries with their forwarding, the four-way compare, the victim choice and the sweep.

The specification's limit is 100,000 cells, twice the plan, because synthesis settings alone move the count by half.

Ingress depth
~~~~~~~~~~~~~

``INGRESS_DEPTH`` is set at the first synthesis, within 4 to 12, to come nearest 50,000 cells. One step of depth moves about 400 cells (flat syntheses of the RTL of about 06:28 give 57,661 cells at depth 8 and 59,200 at depth 12), so the range of 4 to 12 moves the count only about 3% either way. Depth 4 comes nearest, and the count stays about 12% over 50,000, which is more than the depth can correct.

The planned size is therefore corrected to the measured one, about 56,000 cells, and no logic was added or removed to reach it.

============================== ======= =========================================
synthesis                      cells   run
============================== ======= =========================================
RTL of about 05:52, depth 4    57,567  placement run 2
RTL of about 06:10, depth 4    56,131  placement run 3
RTL of about 06:25, depth 4    56,054  placement run 5
RTL of about 07:23, depth 4    56,097  layout run 8
============================== ======= =========================================

After the clock tree, hold repair and port buffers, the routed netlist of layout run 6/7 has 65,201 standard cells without fill, decap and tap cells.

Measured figures
~~~~~~~~~~~~~~~~

The testbench's run named ``workload`` prints ``FIGURE lookups_per_cycle`` (at least 3.99). Each run that measures latency prints ``FIGURE lookup_latency_cycles``, the largest uncontended latency that it saw over all banks, and the specification's limit holds the largest over the runs to 7. Our own scripts measure utilization, insertion delay and its window, skew, the port checks against the neighbours, the Vt mix, the scan chains and the latency to each bank.

In release 1.2 the run named ``scan_command`` prints ``FIGURE cmd_cycles_during_scan``, the longest one-page command that it gave during the zero engine's work, which the ECO's sign-off holds to the interface's 418 cycles. The ECO's sign-off also holds ``cells_added`` to the ECO's budget of 1,200 cells, and every own check runs on the ECO layout as on run 15. ``make eco-bench`` adds the run ``map_drain`` and a monitor of every map buffer entry's wait, which prints ``FIGURE map_entry_wait_max`` in every run and fails a wait over 330 cycles.

1 GHz grade
-----------

The grade ``dcu_1ghz`` is release 1.2's function laid out afresh with ``clk`` at 1000 ps. It keeps layout run 15's outline, macro places, pin places, pin order and power grid, so it fits release 1.2's slot with the same LEF abstract, and only its Liberty and SDC views differ. Every other target of the specification holds as for ``dcu``, and the port budgets keep their values in ps, so they leave less of the period.

- The sources are the ECO's patched copy. The grade adds no patch of its own (``grade/`` would hold one), so its RTL, bench and register names are release 1.2's.
- The layout runs from synthesis in its own build folder (``build/1ghz``), with its flow settings in ``flow/config_1ghz.mk`` and the floorplan, macro, pin, grid, clock and repair scripts of run 15 unchanged.
- The constraints take the period from ``DCU_CLK_PERIOD``, which the grade's make include and its sign-off configuration set to 1000. The same value bounds the resets and the clock crossings, one core period as before.

Budgets at 1000 ps
~~~~~~~~~~~~~~~~~~

The stage budget of section Stage budgets loses the whole 111 ps, since uncertainty, skew, derate, clock to output and setup stay as they are. About 730 ps are left for logic and wire after the 5% late derate, a path that starts at an SRAM has about 570 ps, and one that ends at an SRAM about 705 ps.

============= ====================================================== =========== ============
port path     budget outside                                         at 1111 ps  at 1000 ps
============= ====================================================== =========== ============
head input    400 ps input delay, to a register in the west band      about 610   about 500
denial output 450 ps output delay, from a register in the west band   about 515   about 405
media output  550 ps output delay, from a register in the east band   about 415   about 305
media input   500 ps input delay, ready and completions               about 510   about 400
============= ====================================================== =========== ============

Each port figure is the period less the outside budget, the setup uncertainty, setup or clock to output, and up to 40 ps for a port register that sits half the skew from the mean clock arrival. That last allowance is short at SS. The constraints refer the port delays to one register near the mean late arrival, and an input's capture register is timed with its early arrival, so the 5% derate widens the gap to 42 to 61 ps, and the input's driving cell takes another 21 ps. The media input then has about 365 to 380 ps and the head input about 470 to 485 ps. G2's media ready path takes 343 ps of the 381 that it has (+38.1 ps), its head request path 371 of 486, and its denial and media outputs keep 155 and 130 ps. Our own port check, which times every port against neighbours whose registers are clocked at 350 ps (a fixed latency, not derated), passes on G2 at SS and FF (run record 1 GHz grade).

Where the 111 ps come from
~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed layout run 15's routed database and parasitics again with ``clk`` at 1000 ps (``make path-report`` and ``scripts/report_path_groups.tcl`` with ``DCU_CLK_PERIOD=1000``, reports in the run record 1 GHz grade). Its worst setup slack is -61.8 ps at SS, and hold does not change with the period (+8.6 ps at FF). The paths that the plan names are these, at SS:

============================== ======================================================== ======= ======== ========
path group                     worst path at 1000 ps                                    levels  cells    slack
============================== ======================================================== ======= ======== ========
tag compare to write-back      ``g_tag[4]`` ``compare_hit_entry[1]`` to ``write_word``  23      917 ps   -61.8 ps
media ready to credit count    ``media2_req_ready`` to ``g_head[2].count[2]``           10      419 ps   -59.1 ps
map read-modify-write          ``g_map[1]`` ``write_valid`` to ``write_word[28]``       18      906 ps   -47.7 ps
media and zero outputs         ``rst_n`` to ``media0_req_valid`` (reset bound)          12      408 ps   -2.3 ps
head inputs                    ``head0_req_valid`` to ``g_ingress[0].count[2]``         11      467 ps   +8.6 ps
denial outputs                 ``rst_n`` to ``head1_req_ready`` (reset bound)           14      492 ps   +13.4 ps
============================== ======================================================== ======= ======== ========

The three register paths are one cone each. The tag bank's write-back word is chosen from the compare's hit vector, whose bits fan out to all 128 bits of the word through two buffer stages of 33 and 35 loads, and then through about 18 levels of AO and OA cells, most of them RVT. The map bank's write word merges the forwarded entries over the SRAM word under the buffer's hit and write-match selects, a cone of the same kind. The credit count's path runs from the media ready input through the queue's pop decision, whose select drives 33 loads, into the count's next value, and its start carries the 500 ps input delay. None of them is a wire problem: wire is 6 to 13 ps of each path, and the cones sit beside their banks already. The reset paths are bounded by one core period and lose the same 111 ps.

The tag write-back cone does not fit the stage budget even in G2. Its cells and wire take 800 ps against about 730, and it meets timing only because its launch and capture registers share the clock tree down to the second level below the root: the clock costs that pair 32 ps, with 23 ps of reconvergence credit, where the budget allows 95 for skew and derate. No rule of this plan holds that pair on a shared branch. Sign-off's setup check on each layout is what holds the path, and the run record names it, so that a later layout that splits the pair shows at once. The map merge takes 728 ps, at the budget.

We took the levers in order of cost, and judged each at placement and global route:

1. Vt. Synthesis and repair may use SLVT wherever slack asks for it. Run 15 used SLVT for 0.5% of its cells. Synthesized for 1000 ps, G1 uses it for 2.0% and G2 for 3.3%, against a limit of 25%. Flops and the clock tree stay LVT.
2. Sizing and splitting of the compare and select nets. Synthesis for 1000 ps maps the same RTL into slightly shallower cones (the tag write-back from 23 levels to 21, the map merge from 18 to 17), and repair sizes and splits the hit and select nets at the new target. In G2 the tag bank's hit bit drives two buffers of 25 and 22 loads, the first of them SLVT, and the cone's cells take 790 ps in place of 917.
3. Placement of the write-back cones beside their banks. Not needed: wire is a few ps of each path, and the cones already sit in their channels.
4. The clock tree's window. Kept as it is, with the registers' mean at about 330 ps and no useful skew added. The tag write-back path does rest on its registers sharing a branch (above).
5. RTL. Not changed. No path report shows depth that the levers above leave short.

One setting differs from run 15: hold is repaired to a margin of 10 ps in place of 5, since flat timing at the top reads hold inside a block a few ps worse than the block alone. The repair runs after the clock tree, at both corners, on estimated parasitics, and the routed layout ends a few ps below its margin. The first layout of the grade (G1, with run 15's margin) met every target with 19 FF hold ends under 10 ps, and G2 with the larger margin has 12, all positive with the 10 ps hold uncertainty already taken (worst +5.5 ps in sign-off). Eleven of them are port inputs (7 APB, 4 head), whose hold rests on the minimum input delay of 0 ps from the reference register, and one is a scan link. The run record lists them.

============================== ======================= ======================= =======================
figure (SS unless named)       run 15 at 1111 ps       run 15 at 1000 ps       layout run G2 at 1000 ps
============================== ======================= ======================= =======================
worst setup slack              +43.5 ps                -61.8 ps                +31.5 ps
tag compare to write-back      917 ps, 23 levels       -61.8 ps                790 ps, 21 levels, +31.5 ps
media ready to credit count    419 ps, 10 levels       -59.1 ps                341 ps, 11 levels, +38.1 ps
map read-modify-write          906 ps, 18 levels       -47.7 ps                720 ps, 17 levels, +49.9 ps
worst hold at FF               +8.6 ps                 +8.6 ps                 +6.4 ps
SLVT share                     0.5%                    0.5%                    3.3%
``clk`` registers, nominal     306.1 to 335.4 ps       same                    312.1 to 344.0 ps
============================== ======================= ======================= =======================

Figures of run 15 come from the path report of its routed database, timed again; G2's from its own routed database (run record 1 GHz grade). Sign-off of G2 reads the same worst path at +39.7 ps and hold at FF at +5.5 ps. The flow's own final report reads +25.6 ps for the same database, since it reads the constraints before the parasitics and so refers the port delays to another register. Sign-off's figures are the ones that count.

The command bounds of the interface were first derived with a ``pclk`` cycle of 9 ``clk`` cycles (section Map command bus). At 1000 ps it is 10, and release 1.3.1 derives them again from the RTL's stages for both ratios (interface, section Command bounds at each clock period). A one-page grant takes 90 cycles on an idle unit and at most 104 during the engine's work at 1000 ps, against 81 and 101 at 1111 ps, and a one-page release whose sweep rewrites no tag set 390 and at most 418 at both. The bench's run ``scan_command`` now places its command writes by time and passes at 1000 ps, with its longest one-page command at 390 cycles against the grade's goal of 418 (run record Timed command writes placed by time).

Spare cells and metal revisions
-------------------------------

Release 1.4 makes the grade ready for changes in metal alone and proves it with one. Layout run G3 is G2's routed database with spare cells added in its filler sites, and it is the grade's signed-off layout. Metal revision 0x01 (configuration ``dcu_1ghz_meco``) rewires some of G3's spares to add the ``zero_done`` interrupt and set ``ID[7:0]`` to 0x01 (interface, section Registers).

Spare clusters
~~~~~~~~~~~~~~

========================= =========== ================================================================
cell                      a cluster   use
========================= =========== ================================================================
``SDFHx1_ASAP7_75t_L``    2           the design's scan flop
``INVx1_ASAP7_75t_R``     3           inversion, polarity of a flop's QN
``BUFx2_ASAP7_75t_R``     2           delay on a hold path, a longer wire
``NAND2x1_ASAP7_75t_R``   3
``NOR2x1_ASAP7_75t_R``    3
``AOI21x1_ASAP7_75t_R``   2
``OAI21x1_ASAP7_75t_R``   2
``AOI22x1_ASAP7_75t_R``   1
``OAI22x1_ASAP7_75t_R``   1
``XOR2x1_ASAP7_75t_R``    1           a compare or a parity bit
``TIEHIx1_ASAP7_75t_R``   1           output open, for a change that needs a 1
``TIELOx1_ASAP7_75t_R``   1           ties every input of the cluster
========================= =========== ================================================================

- A cluster has 22 cells. The clusters stand on a grid of 44.6 um, 5 by 5 over the core, so there are 25 clusters and 550 spares, 0.88% of G2's 62,761 placed logic cells. A grid point over a macro or its halo moves sideways to the nearest rows, by at most 3.9 um. Every region has clusters: the west and east bands five each, of which the middle one also lies in the centre band, the centre band five, each of the six macro channels two, and the south-east corner two (c04 in the south row's third channel and c05 in the east band).
- Every spare's name starts with ``spare_`` (``spare_c07_nand2_1``), and so does each cluster's tie net (``spare_c07_tielo``).
- Every input, the flops' CLK, D, SI and SE among them, is tied to the cluster's TIELO, and outputs are open. Gates and tie cells are dont_touch. Flops are not, since a dont_touch flop would stop a later tree build, and they are off the clock tree and the scan chains.
- The spares take only filler and decap sites, away from sites that other nets' M1 and M2 wiring crosses, so that their pins can be reached later. 515 fillers and decaps make room, and 604 fillers fill what is left, so the total cell area stays 46,509.16 um2.
- ``scripts/spare_distance.py`` measures, for every one of the 2,033,978 standard-cell sites, the Manhattan distance from the site's centre to the nearest cluster's cell box. In G3 the worst is 40.99 um, at the east edge of the centre band, and the mean 16.32 um. The grade's own checks hold the worst to 42 um.

The APB registers sit in the south row's third channel, within x = 165 to 178 um and y = 8 to 92 um. Clusters c04 (y = 19 to 28 um) and c09 (y = 65 to 73 um) lie among them, c14 in the centre band about 23 um above the northernmost, and c05 and c10 in the south-east band about 27 um to the east. A change to the APB registers thus has 110 spares within 30 um of their box, reached on M2 and M3.

Base layers of G3
~~~~~~~~~~~~~~~~~

G3 is made on G2's routed database and not laid out again. No G2 cell moves, is resized or is removed, the clock tree keeps its cells and sinks, and the netlist keeps its function, so G2's closed timing, skew and window stay (design review, finding S4). The spares' 25 tie nets are routed on M2 and M3 only, in a session of their own in which every other net is held as special wiring, and their wiring is spliced into the DEF (finding S5). Sign-off compares G3 with G2: the same ports, pin shapes, pin order and outline, no G2 cell moved, and V3 and every layer above unchanged.

The spares go in after the scan stitch, so the flow's scan scripts never meet them. Our own scan and floorplan checks skip a flop named ``spare_*`` whose clock pin is tied, print how many they skipped, and still fail on any other flop off a chain (finding S2).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal revision rewires spares and changes no cell: none is added, removed, moved or resized, and sign-off holds the base layers of G3. It may change M1, V1, M2, V2 and M3 only. V3, M4 to M9 and V4 to V8 are held. M1 changes only where a V1 via lands on a cell pin.

- The change is written as a list of spare gates, each with its type and the nets on its pins (``meco/zero_done.tcl``). Each gate takes the free spare of its type nearest to the registers that the change touches. Nets of the base layers are named by their G2 names, and each named net is checked for its function on G3's netlist before the change is made (``meco/zero_done_nets.txt``).
- A net that loses a pin is routed again whole, since its old wiring still lands on that pin. A net of the base layers that only gains pins keeps its wiring, and its new pins are joined to it at a tap on the via of that wiring nearest to them. New wire that the router lays along the kept wiring is trimmed before the splice, since extraction leaves such a loop open. All other nets are held. The change therefore uses only nets whose wiring lies on M1 to M3 where a net must be routed again whole: chain 7 is cut at ``rdata_reg[12]``, whose scan input net is such a net, and ``zero_done`` joins ``irq_reg``'s gate at its OR input rather than at the flop's D, whose net reaches M5.
- The change's flops join chain 7 in metal, so full scan holds and chain 7 grows by two flops.
- Equivalence is proved against the synthesized RTL of the change.

Revision 0x01 uses 18 spares: 2 scan flops, 4 inverters, 5 NOR2, 4 NAND2, 2 OAI21 and 1 OAI22, all in clusters c04 and c05. Its run record gives the nets and timing.

Tall part
---------

Release 1.5 adds a derivative for the expander's next controller, whose floorplan gives the DCU a tall slot between the column of head controllers and the media scheduler. The tall part (configuration ``dcu_tall``) has metal revision 0x01's function with the part named in ``ID[15:8]`` (interface, section Registers), and it is laid out afresh from synthesis with ``clk`` at 1000 ps. It keeps every target of the 1 GHz grade but the outline. The square part keeps the specification's near-square outline, and the tall part's outline is the one of the new slot, locked in its own limits (design review, section Release 1.5). Releases 1.1 and 1.2, layout run G3 and revision 0x01 keep their own sources and settings, and their layouts rebuild byte-identical with the shared scripts as changed for the tall part.

The figures below come from layout run T2, the tall part's layout, and placement figures from its placed DEF. T1 was the first routed layout, and the run record Tall part gives what changed between the two. Section What was run on the tall part lists what has been checked on T2 and what has not.

Outline and core
~~~~~~~~~~~~~~~~

The outline is fixed by the slot rather than derived from the synthesis area. The core keeps the square part's margins of about 2 um, snapped to whole sites and rows.

=========================== ===================================================
item                        tall part
=========================== ===================================================
die                         160.70 x 321.40 um, 51,648.98 um²
core                        x 2.052 to 158.652 um, y 2.16 to 319.14 um
core size                   156.60 x 316.98 um, 49,639 um², 2,900 sites by 1,174 rows
SRAMs                       16,853.76 um², 34% of the core
utilization after placement 55.8% in T2, as the detailed placer reads it before the tree
=========================== ===================================================

The specification's die area of the square part is 51,647 um², so the tall part keeps about the same area and utilization. The sign-off goal ``die_area_um2`` holds it within 51,640 to 51,660 um², and our floorplan check holds the width and the height.

Macro tiers
~~~~~~~~~~~

::

             +-----------------------------------------------------------+
     head0   |      | T0 >| ch |< T1   T2 >| ch |< T3   north tier |       |  media0
             |  in- |=================== north band ================| media |
     head1   | gress|                                               | output|  media1
  clk, rst_n>| queue| M1     | ch |  M3   M5     | ch |  M7  middle   | queues|
     head2   |      | M0    >|    |< M2   M4    >|    |< M6  tier     |       |  media2
             |      |=================== south band ================| zero  |
     head3   |      | T4 >| ch |< T5   T6 >| ch |< T7   south tier |       |  media3, zero
             +----------- scan -------- pclk, presetn ------ APB -----------+

- Three tiers of four SRAM columns are centred across the core. Each tier is 118.83 um wide, four columns of 16.72 um and two channels of 25.974 um (481 sites). The tag banks T0 to T3 lie flush with the north core edge, the map pairs M0/M1 to M6/M7 are stacked at mid-height, and T4 to T7 lie flush with the south core edge.
- In each tier the columns face each other in pairs across a channel that holds their bank controllers' registers, and the two pairs stand back to back at x = 80.31 um.
- Every clock pin ends towards a band. The north tier stands R180 or MX and the south tier R0 or MY, and in each map pair the lower bank stands as the north tier and the upper one as the south tier.
- The middle tier is 84.50 um tall and centred on the core's height. Its two banks of a pair stand 0.504 um apart, ten M4 pitches and the half pitch that putting their pins on M4 tracks added.
- The side bands are 18.85 um (west) and 18.93 um (east) wide. The ingress queues fill the west band and the media output queues the east band.

=========================== =================== =================== ============== ========== ================
region                      x (um)              y (um)              size (um)      area (um²) tracks
=========================== =================== =================== ============== ========== ================
north band                  20.90 to 139.73     202.94 to 235.13    118.83 x 32.18 3,824      671 M4, 503 M6
south band                  20.90 to 139.73     86.16 to 118.44     118.83 x 32.28 3,836      673 M4, 504 M6
west band                   2.05 to 20.90       2.16 to 319.14      18.85 x 316.98 5,974      524 M3, 393 M5
east band                   139.73 to 158.65    2.16 to 319.14      18.93 x 316.98 5,999      525 M3, 394 M5
north tier channel, each    37.62 to 63.59,     235.13 to 319.14    25.97 x 84.01  2,182      722 M3, 541 M5
                            97.03 to 123.01
middle tier channel, each   as above            118.44 to 202.94    25.97 x 84.50  2,195      722 M3, 541 M5
south tier channel, each    as above            2.16 to 86.16       25.97 x 84.00  2,182      722 M3, 541 M5
=========================== =================== =================== ============== ========== ================

The places are taken from the SRAM boxes of T2's placed DEF, which are those of T1, and the core's edges. A band's tracks are the horizontal M4 and M6 tracks that cross it, counted along its height, and a channel's or side band's are the vertical M3 and M5 tracks along it, counted across its width. We counted the track positions of the DEF's TRACKS statements (M3 every 36 nm from x = 9 nm, M4 every 48 nm from y = 12 nm, M5 every 48 nm from x = 12 nm, M6 every 64 nm from y = 16 nm) that lie strictly between the region's edges. The counts take nothing off for the power straps, which cover about 8% of the M5 tracks and 15% of the M6 tracks, nor for the 2 um halo around each SRAM, where no cell stands. The eastern channels have 721 M3 tracks. A channel also has 406 vertical M7 tracks. The square part's figure of about 950 tracks a channel counts M5 and M7 together.

Each band is about 60% of the square part's centre band in height. It carries the crossbars to the tags of its own tier and to the maps, whose banks are reached from either band.

Pins of the tall part
~~~~~~~~~~~~~~~~~~~~~

Pins are grouped by interface, head 0 and media 0 northmost, and neighbouring pins alternate between the two layers of their edge. The counts are those of T2's placed DEF.

====== ============================================================================ ==== ======
edge   ports                                                                        pins layers
====== ============================================================================ ==== ======
west   four head groups of 64, ``clk`` and ``rst_n``                                258  M4, M6
east   four media groups of 56, zero-fill channel (29)                              253  M4, M6
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (18), ``pclk``,        102  M5, M7
       ``presetn``, APB (82)
====== ============================================================================ ==== ======

That is 613 signal pins, as in the square part, which has ``clk`` and ``rst_n`` on the south edge (256, 253 and 104). The west edge is 321 um long, so the head groups stand 1.18 um apart and the media groups 1.23 um.

``clk`` and ``rst_n`` enter at the middle of the west edge, at y = 160.19 um on M4 and 161.23 um on M6, in the gap of about 9 um between head 1's group (165.28 to 239.44 um) and head 2's (81.95 to 156.11 um). The clock trunk to the die's centre is then about 80 um, where a pin on the south edge would need about 160 um, and the reset paths stay short, as the next section explains.

Core reset and the gated outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ready and valid output is its register ANDed with the synchronized core reset, which falls at once with ``rst_n`` through the synchronizer's asynchronous clear (section Resets of one domain). The path from ``rst_n`` through the synchronizer and its gate tree to each output is bounded at one period with the output's own budget outside (section Resets). Run 15 timed at 1000 ps had ``rst_n`` to ``media0_req_valid`` at -2.3 ps and to ``head1_req_ready`` at +13.4 ps (section Where the 111 ps come from), and the grade had to repair them. With ``rst_n`` on the south edge of the tall die, head 0's and media 0's outputs at the top would lie at least 50 um further away, about 45 ps of wire. From the middle of the west edge the farthest gated output pin (media 0's northmost) is 319 um away in Manhattan distance, against 338 um from ``rst_n`` to the same pin in the square part.

The core reset's synchronizer sits on every one of these paths, so it belongs at mid-height too. No rule of the flow places it. In T2 placement put both stages in the western channel of the middle tier, at x = 53.4 and 55.1 um and y = 151.7 and 150.7 um, about 9 um below mid-height and 63 um from the pin.

Each group's reset bound is the period less its outside budget. The grade's routed reset path to the same group is the reference that the group's path is budgeted against.

========= ============================================== ======= ============== ============ ============
group     outputs                                        outside bound from pin placed T2    routed T2
========= ============================================== ======= ============== ============ ============
head 0    ``head0_req_ready``, ``head0_deny_valid``      450 ps  550 ps         +134.2 ps    +171.5 ps
head 1    ``head1_req_ready``, ``head1_deny_valid``      450 ps  550 ps         +166.0 ps    +175.1 ps
head 2    ``head2_req_ready``, ``head2_deny_valid``      450 ps  550 ps         +136.6 ps    +180.5 ps
head 3    ``head3_req_ready``, ``head3_deny_valid``      450 ps  550 ps         +70.7 ps     +173.1 ps
media 0   ``media0_req_valid``                           550 ps  450 ps         +141.3 ps    +190.3 ps
media 1   ``media1_req_valid``                           550 ps  450 ps         +149.3 ps    +196.6 ps
media 2   ``media2_req_valid``                           550 ps  450 ps         +143.3 ps    +200.8 ps
media 3   ``media3_req_valid``                           550 ps  450 ps         +108.6 ps    +183.6 ps
zero fill ``zero_req_valid``                             550 ps  450 ps         +119.0 ps    +197.3 ps
========= ============================================== ======= ============== ============ ============

The slacks are the worst ``rst_n`` path to each group in ``func`` at SS and 1000 ps, from our report of the tall part's paths on T2's placed database (estimated wires, ideal clocks) and on its routed database with extracted parasitics. The worst head path ends at ``head{h}_req_ready`` in every group. Every group keeps more than 170 ps after routing, against +13.4 ps for ``head1_req_ready`` in run 15.

Joins and decides
~~~~~~~~~~~~~~~~~

A lookup reaches its tag bank from the band next to its tier, and each head has one join register, which takes the results of all eight tag banks. A join beside each tag tier would need a second join register a head, since head 0 can send a lookup to tag bank 0 in one cycle and to tag bank 4 in the next. We therefore plan each head's join and decide once, at mid-height in the east band beside its media output queue. The farthest tag result then travels about 260 um into the join, and a decide about 280 um to head 0's denial register.

Both stages go from a flop to a flop in one cycle. Their budget at 1000 ps follows section Stage budgets:

========================================================= =========
item                                                      ps
========================================================= =========
period                                                    1000
setup uncertainty                                         35
skew                                                      80
clock derate beyond the common point (5% of about 150 ps) 15
flop clock to output                                      70
scan flop setup                                           25
left for logic and wire                                   775
left after the 5% late derate                             about 738
========================================================= =========

A repeated wire on M4 to M6 costs about 0.9 ps a um at SS, so 260 um take about 235 ps and 280 um about 250 ps. That leaves about 500 ps in each stage for the result select, a match of each bank's head number and an OR of eight results, and for the decide, an AND of the valid and deny bits that enables the denial register. These figures are estimates.

No rule of the flow places the join, decide or denial registers, and placement did not put the joins at mid-height in the east band. In T2's placed DEF they sit together in the eastern half of the north band and at the top of the middle tier's eastern channel, and the denial registers of heads 0, 2 and 3 went to the west band beside their heads' pins.

==== ============================== ============================ ============================= ================ ================
head join register (result fields)  denial register              media output register         farthest result  farthest decide
==== ============================== ============================ ============================= ================ ================
0    127.8, 220.2 (north band)      12.8, 243.9 (west band)      146.1, 237.1 (east band)      245 um (T5)      119 um
1    118.0, 209.4 (north band)      51.4, 215.1 (north band)     143.7, 213.6 (east band)      221 um (T5)      82 um
2    112.5, 202.6 (east channel)    17.0, 144.3 (west band)      148.7, 159.8 (east band)      211 um (T5)      149 um
3    110.1, 199.5 (east channel)    15.6, 78.6 (west band)       138.5, 93.4 (south band)      205 um (T5)      213 um
==== ============================== ============================ ============================= ================ ================

Places are the medians of each group's cell origins in um. The farthest result is the largest Manhattan distance between a tag bank's result register bit and the matching bit of the head's join register, and the farthest decide the largest between a join register bit and a denial register that it feeds. Every farthest result comes from tag bank 5 in the south tier. The farthest decide is head 3's, not head 0's, because head 3's join sits in the north band and its denial register in the lower west band. Both stages are shorter than the plan's 260 and 280 um, so we keep placement's arrangement.

Our report of the tall part's paths times both stages on T2 at SS and 1000 ps, and both meet with room to spare, so no placement region is needed.

=========================================== ========= ========= ===============================================================================
stage                                       placed T2 routed T2 worst path after routing
=========================================== ========= ========= ===============================================================================
tag results into the join registers         +215.2 ps +229.9 ps ``g_tag[4].tag_bank.result_head[1]`` to ``rsp_xbar.join_reason[3][0]``
decide, from the join registers             +244.6 ps +199.3 ps ``rsp_xbar.join_deny[3]`` to ``rsp_xbar.g_head[3].credit_q[5]``
=========================================== ========= ========= ===============================================================================

Our latency check reads 7 cycles at every map and tag bank and for a denial in the bench's latency run, and it finds every bank's SRAM clock pin and registers within 270 to 350 ps on T2's routed layout.

The ingress queues moved towards mid-height, as intended, since the head inputs have slack to pay for the wire. In T2 their cells' medians lie at y = 232, 199, 150 and 104 um for heads 0 to 3, against head groups centred at 282, 202, 119 and 40 um.

Clock tree of the tall part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay at every flop and SRAM clock pin must lie within 270 to 350 ps at SS and skew within 80 ps, as in the square part. The square grade's latest sink is 6 ps inside 350 ps, so the tall part's trunk is planned before the leaves. Before the tree is built, the flow adds four BUFx24 buffers and fixes them in place. The trunk runs from the ``clk`` pin straight to the branch buffer, with no buffer at the pin.

===================== ================================================ ============ ========================================================
buffer                drives                                           sinks in T2  place in T2 (um)
===================== ================================================ ============ ========================================================
``clk_trunk_branch``  the three branch buffers, from the pin           3            50.44, 160.65, western middle-tier channel at mid-height
``clk_branch_north``  the north tier and band, tag banks 0 to 3        2,135        80.35, 218.97, north band, on the core's centre line
``clk_branch_middle`` the middle tier                                  1,306        50.11, 163.62, beside the branch point
``clk_branch_south``  the south tier and band, tag banks 4 to 7        2,322        81.05, 102.33, south band, on the core's centre line
===================== ================================================ ============ ========================================================

The sinks are those that the flow's log line FLW-0081 counts on each branch net when the trunk is built, before the trees.

- Every sink of ``clk``, register and clock gate clock pins, moves to the branch of its tier. The middle branch takes the sinks within the middle tier's height, where the map banks' controllers and most of the crossbars' registers stand. The north branch takes the sinks above the middle tier's top edge and the south branch those below its bottom edge, so the bands go to the outer branches, which balances the three loads.
- Every register and clock gate of a tag bank goes to its own tier's branch by name, ``g_tag[0]`` to ``g_tag[3]`` to the north branch and ``g_tag[4]`` to ``g_tag[7]`` to the south branch, wherever placement put it. The tag write-back path (``compare_hit_entry`` to ``write_word``, about 800 ps of cells) then shares the trunk and its branch by this rule, not by chance as in the grade (section Where the 111 ps come from).
- The die's centre falls in the 0.5 um gap between two stacked map banks, where the backs of two map pairs meet, so the trunk branches in the western channel of the middle tier, 30 um west of the centre. The farthest register of T2 is 291 um from the pin in Manhattan distance.
- Before the trunk, each of the 144 clock gates moves to the centre of the box of the registers that it drives, and the detailed placement after the trunk makes it legal. Placement can leave a gate at one end of registers that span 70 um of a band, and its tree then takes an extra level that sets the latest sink (layout run T4, 356.1 ps).
- The core reset synchronizer, its test multiplexer and the port's inverter are placed next to the ``rst_n`` pin after global placement. In ``shift`` mode ``rst_n`` passes that multiplexer at once and gates the head and media outputs on the east edge within one ``clk`` period less their budgets, 450 ps for the media outputs, and with the synchronizer 100 um east of the pin the path took 494.6 ps (layout run T5).
- The trees behind the 144 clock gates are built first, in a tree run of their own. The repairs after the tree take only the last run's cells for the clock's, and in T1 they moved 1,062 of the 1,750 clock buffers and gates to SLVT, so the 1,048 buffers of these trees are kept as built (dont_touch), LVT like every clock buffer.
- The flow's tree run then builds a tree below each branch buffer, balanced against the gated trees, and ``pclk``'s tree from its port, and it leaves the trunk as it stands. Without a list of nets the tree builder replaces the trunk with a tree of its own from the port, so the flow names the nets that it builds trees on.
- The SRAM clock pins come off the tree and get their own buffers, as in the square part (section Clock tree).
- The tree's other settings are the grade's, so no non-default rule is applied to the trunk or the branches.

After the tree the flow puts delay stages ahead of a tree whose registers' mean arrival falls short of the aim, which is 320 ps in the tall part's settings. The flow's estimate for ``clk`` was 354.6 ps, above the aim, so no stage went ahead of ``clk``. Seven went ahead of ``pclk``, for an estimate of 317.5 ps. Our clock report on T2's routed database reads as follows at SS with nominal delays, as our window check reads it.

=========================================== ===================== ===================
item                                        ``clk`` (ps)          ``pclk`` (ps)
=========================================== ===================== ===================
register clock pins, late arrival           315.6 to 348.5        311.2 to 314.9
SRAM clock pins, late arrival               307.3 to 322.7
every pin, early and late arrival           296.8 to 348.5        300.5 to 314.9
window checked, earliest to latest          307.3 to 348.5        311.2 to 314.9
skew                                        41.2                  3.7
=========================================== ===================== ===================

The latest ``clk`` sink is 1.5 ps inside 350 ps, less margin than the square grade's 6 ps. The earliest late arrival, at map bank 5's SRAM clock pin, is 37.3 ps above 270 ps, and the earliest arrival at any pin, an SRAM clock pin's early arrival, is 26.8 ps above it.

Power grid of the tall part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the square part's, from the same script (section Power grid and IR drop), over the taller core. It has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch with more M5 straps at 2.7 um over each SRAM, narrow M7 straps at 10.8 um, and M8 and M9 straps of 2.0 um at 6.0 um. The 26 VDD and 26 VSS straps on M9 run the core's height and are the block's supply pins. The feeds are the parent's bumps as in the square part, a VDD and a VSS pad on each rail every 50 um on the grid that starts 25 um from the die's corner, which gives 18 bump sites. The feed points are written for the tall part's grid into its own sign-off configuration.

The middle tier is about 26% denser in SRAM power than a square row, since it holds eight map SRAMs at about 5.5 mW in 118.8 x 84.5 um, where a square row holds four of each kind in 178 x 84 um. Static IR drop is held within 3% a rail at SS. Sign-off's drop check of T2 reads 1.0% (6.3 mV) on VDD and 0.88% on VSS, both worst at clock buffers of the south branch near the south band.

Spares and revision ties
~~~~~~~~~~~~~~~~~~~~~~~~

The tall part has spare cells from the start. The flow places them fixed after the scan stitch, before legalisation and the tree, together with the eight cells that set ``ID[7:0]``, so that a later metal change can rewire any spare and any revision bit on M1 to M3 alone.

- The clusters have the square grade's mix of 22 cells (section Spare clusters).
- They stand on a grid centred on the core at the pitch ``DCU_SPARE_PITCH`` of the tall part's settings, 42 um, so that no site lies farther than the grade's bound of 42 um from a cluster. The grid has 4 columns (x = 17.35, 59.35, 101.35 and 143.35 um) by 8 rows (y = 13.65 to 307.65 um). That is 32 clusters and 704 spares, 1.18% of the 59,837 other placed cells of T2, taps left out. No grid point fell over a macro or its halo, so no cluster moved.
- The west and east bands have eight clusters each, every tier channel two, and the north and south bands two each (c22 and c23, c10 and c11). Clusters are numbered row by row from the south-west corner.
- Names follow the square grade. Every spare starts with ``spare_`` (``spare_c07_nand2_1``), and so does each cluster's tie net (``spare_c07_tielo``). Inputs are tied to the cluster's TIELO and outputs are open. Gates and tie cells are dont_touch, and flops stay free of it, since a dont_touch flop would stop the tree builder.
- ``ID[7:0]`` comes from eight RVT TIELO cells, one a bit (``apb_regs.revision.g_bit[i].tie``), each placed fixed beside the gate that it feeds and dont_touch. In T2 they stand at x = 76.5 to 80.4 um and y = 91.8 to 95.6 um, in the south band beside the ID read logic. A metal change sets a bit by moving its net to a spare TIEHI or a spare gate. Cluster c10 lies 17 to 22 um from them and c11 22 to 25 um.
- After the tree and before global routing, the 32 tie nets and the 8 revision nets are routed alone on M2 and M3 in a session of their own and spliced into the layout. The detailed route holds that wiring as special wiring and hands it back as regular wiring of the same shapes afterwards. A DEF keeps no dont_touch, so the step sets it again on the 640 spare gates and ties, the 8 revision ties and the 1,535 clock tree buffers.
- During the detailed route each open spare output (672 in T2) has an M2 obstruction over its pin, so that no other net covers its V1 access. The obstructions come off after the route.
- The flow's scan step skips a ``spare_*`` flop whose clock pin is tied. The skip is the setting ``DCU_SCAN_SKIP_SPARES`` of the tall part's flow, so the frozen layouts rebuild unchanged. In T2 the 64 spare flops stay off the chains. Chains 0 to 6 hold 2,331 flops each and chain 7 holds 150.

The detailed route of T2 ends with 907 violations, every one on M2 at the spare clusters between a held tie net and the obstruction over a spare output, 857 of them shorts. The obstructions are gone from the final layout, so these are not shapes of it, and sign-off's DRC of T2's GDS found no violation in the 113 of 561 windows that it ran on. The tie route does not yet keep clear of the spare outputs, so the router's own final count is not zero. Our checks on T2 pass:

======================================= =========================================================================
check                                   T2
======================================= =========================================================================
spare and revision nets, layers         40 nets, every shape on M1 to M3
spare and revision nets, V1 access      2,216 pins, each with a free V1 access point
distance from a site to a cluster       worst 38.34 um, mean 16.19 um, bound 42 um
======================================= =========================================================================

The worst site is at x = 39.7 um and y = 118.7 um, at the foot of the middle tier's western channel. T1's grid of 28 clusters at 44.6 um left a site in the north band 42.34 um from the nearest cluster and failed the distance check, which is why the pitch is 42 um.

The APB registers did not go to the south-east corner as in the square part. Placement put most of them in the south band around x = 72 to 88 um, near the revision ties, with clusters c10 and c11 on either side.

Setup repair at placement
~~~~~~~~~~~~~~~~~~~~~~~~~

The tall part's longest wires, the release range from the sequencer to the tag banks of both outer tiers and the core reset's gate tree to the east edge, leave the placed design short of setup at SS. Placement therefore gets one setup repair after its resizing and before the tree, so that the placement is within 5% of the period before routing starts and the repair after the tree starts close to its end. In T2 it took the worst slack on estimated wires from -94.6 ps (209 endpoints, worst at the release range's end register of tag bank 0) to +22.1 ps.

Ports against the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours' registers at the tall part's ports are clocked at 350 ps, while the clock gates at their registers' centre leave the east band's port registers on their own leaves, about 305 ps on the mean at SS. Sign-off times the ports from the mean arrival, and our port check times them again against the neighbours. The repair on the routed layout therefore also meets the neighbours. The tall part's settings give their latency (``DCU_NEIGHBOUR_LATENCY``, 350 ps), and the ECO stage adds a second clock for each of ``clk`` and ``pclk`` with that latency at SS and, at FF, the same latency scaled by our own mean arrival at FF over that at SS. Only the two sides that a later neighbour makes harder are added, setup at the inputs and hold at the outputs, each on top of the constraints' own port delays.

On T8 this met one input and five outputs that T7 had missed. The ECO added 8 hold buffers and resized 63 cells, most of them output port buffers swapped to hold buffers, and routed 143 nets again.

=================================== ======================== ========================
port group, corner                  before the ECO (T7)      after (T8)
=================================== ======================== ========================
media inputs, setup at SS           -6.0 ps                  +3.6 ps
media outputs, hold at FF           -1.7 ps                  +9.7 ps
zero-fill outputs, hold at FF       -0.6 ps                  +10.6 ps
head outputs, hold at FF            met                      +10.0 ps
=================================== ======================== ========================

The worst input is ``media3_req_ready`` to ``rsp_xbar``'s head 3 count. The outputs are our port check's figures at FF, the inputs its figure at SS.

What was run on the tall part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Run. T2 from synthesis through floorplan, placement, the tree, the route of the ties, the detailed route and the flow's final report, and the hand-off views.
- Sign-off of T2 passes every check (30 passed, frozen, antenna and levels not applicable) and wrote the tall part's first row of figures. Its DRC ran on 113 of the die's 561 windows.
- Our checks on T2's routed layout pass: the floorplan check (180 checks), the clock window, the check of the spare and revision nets, the distance check, the Vt check, the four-state reset check on the RTL and the routed netlist, the four-state scan trace and shift (every one of the 16,467 scan flops on a chain), the latency check, the port checks at SS and FF, and the comparison of the SS and FF Liberty models with flat timing (5,116 arcs each). The Vt check reads 1.9% SLVT, with every flop and every one of the 1,706 clock buffers and gates LVT.
- The report of the tall part's paths ran on T2's placed and routed databases (above).

=========================================== ================================ =================================
figure                                      flow's final report              sign-off
=========================================== ================================ =================================
setup, ``func`` at SS                       +23.6 ps                         +36.8 ps
hold, ``func`` at SS                        +32.0 ps                         +28.0 ps
hold, ``func`` at FF                        +7.45 ps                         +5.4 ps
power, workload at SS                                                        126.32 mW
cell area                                                                    11,239.6 um²
synthesized cells                                                            55,118
IR drop, VDD                                                                 1.0%
=========================================== ================================ =================================

The bench and the RTL were checked in the working tree with ``clk`` at 1000 ps, in T2's sign-off and in sign-off runs of the mutants alone at other draws.

=========================================== ===================================================================
item                                        result
=========================================== ===================================================================
bench, 12 runs                              every run passes, 34.9 to 36.0 s together (37.2 s in the release run), above the aim of 34 s
line and branch coverage                    99.1% and 98.3%
mutants, default draw                       29 of 30 and 19 of 20 caught, survivors 11 and 98 as in release 1.2
mutants, draw 2                             30 of 30 and 20 of 20 caught
mutants, draw 3                             29 of 30 and 19 of 20 caught, survivors 2 and 106
mutants, draw 4                             28 of 30 and 20 of 20 caught, survivors 12 and 18
mutants, draw 5                             28 of 30 and 18 of 20 caught, survivors 7, 12, 104 and 110
faults                                      ``tall_meco_rtl``, ``clk`` on the south edge and a spare tie net lifted to M4, each caught
=========================================== ===================================================================

The bench's waits that the interface bounds were shortened, which took the ``apb`` run from 134,618 to 128,038 cycles, and the 34 s aim was not reached without dropping checks. Every draw passes sign-off's limits, and every survivor is one of release 1.2's at the same place and with the same change, whose reason in the run record Mutants at five draws stands, as it does for the grade's and revision 0x01's draws, which drew the same mutants. Mutants are numbered within their draw.

- Draw 3. Survivor 2 inverts bit 2 of ``g_tag[7].tag_bank.starve_count``, and 106 holds ``read_sweep`` at 0 in the logic of ``g_tag[2].tag_bank.job_active``.
- Draw 4. Survivor 12 inverts a reset value in the first stage of ``apb_regs.u_control_sync``, and 18 inverts bit 7 of the set select of ``g_tag[1].tag_bank.read_set``.
- Draw 5. Survivor 7 holds bit 11 of ``release_seq.page_count`` at 1 where a command is taken, 12 inverts a reset value in the second stage of ``apb_regs.u_control_sync``, 104 inverts the match of ``release_seq.init_done``'s wait for every tag bank, and 110 holds ``~drain`` at 1 in the logic of ``g_tag[7].tag_bank.init_write``.

Release run. The release run of release 1.5, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 296309f beside the locked limits, signed off all five configurations and passed every own check on their layouts. It rebuilt T2 byte-identical to the working tree's, and run 15, the ECO, G3 and revision 0x01 byte-identical to the release run of commit 6c92560, and it left every recorded figure unchanged. The tall part's bench took 37.2 s there for its twelve runs together. CI with the tall part's steps passed in a fresh clone of commit 737a9bb (run record Tall part, section Release run; README, section Use).

Model checking
--------------

Two Murphi models check the release protocol and the map bank's update pipeline. ``make model`` runs both outside CI with rumur, whose C is compiled with ``-O2 -mcx16`` and run on 4 threads. Each model finishes in under five minutes, and the two together take about six. ``make model-mutants`` builds copies that each remove one rule of the design, and each copy must report an error. Release 1.1 has thirteen (four of the protocol, nine of the map bank) and all thirteen are caught.

Release 1.2 lets a command's walk end once its own operations have been answered, whatever the zero engine is doing. The protocol model already allowed this. Its sequencer and zero engine share only the map bank's one response, which stands for the bank's rule of one side at a time, no rule of either side tests the other's phase, and a walk ends at its last answer, since the model has no idle wait. A release can now end between two scan reads, so the models of release 1.2 (``make eco-model``, on the patched copy) add the invariant that every ZEROING page lies ahead of the scan or will be reached by a rescan or by the running release. Liveness alone had missed a lost rescan, because any later release starts a scan again. The copy without the rescan (``no-rescan``) is caught only by the new invariant, and nine more copies each assert that a grant, a release or the mark walk never ends while the engine scans, fills or frees, or that the engine is never answered during a command, and each fails, which shows the overlap.  The models leave out the bus turns, the window ahead of the walk, the sequencer's three open operations a bank, the two sides in different banks at once, the 8-cycle wait and every cycle bound of the interface, which rest on the bench run ``scan_command``.

In release 1.2 the map bank also drains its entries by age (section Holds). Each entry notes that a command read has passed it over once or twice, a twice-passed entry drains before the next read, and a drain while a command waits leaves the wait counter running. The map pipeline model follows this and adds two bounds. An entry waits for at most 2 background accesses served to others, and a command reads within ``WAIT_LIMIT`` + 3 cycles (5), counting the read. Runs with each figure lowered by one fail, so both are exact (run record Map pipeline model: drain by age). The design's count of two reads plus a drain of each other entry gives the bank proof's 4 at three entries. At the model's two entries another entry drains ahead only while the buffer is full, and the full hold then frees the port, so the model's figure is 2. For the same reason the model misses one fault, a drained entry kept valid by a newer word that keeps its marks. A one-off run at three entries catches it. The bank's proof does not decide it: on that copy every property that was decided held, and ``entry_bound`` was still open after 600 s, which fails the check by its time-out but shows no trace (run record Map bank buffer: model checker proof). Copies that drain lowest first, let a read pass a due entry, or reset the counter on every drain are caught, which makes 26 copies, all caught. With 4 threads the map pipeline model reaches 9,369,830 states in 89 s, the protocol model 5,354,992 states in 133 s, and ``make eco-model`` with its 26 mutants takes 6 min 17 s.

Release protocol model
~~~~~~~~~~~~~~~~~~~~~~

The model has two heads, two pages of one line each, one tag set with one way, one credit for each head and at most one accepted but uncompleted request for each head at the media side. Heads issue READ or WRITE to either line at any time, and firmware starts a grant or a release of one page for either head whenever the sequencer is idle. The sequencer runs steps 1 to 7 of a release as messages to the map, the tags and the zero engine. A lookup is issued with its epoch and map verdict, and then compared and decided in a second step, which updates the tag only when allowed. The media side takes the request beat, then the VICTIM beat, and completes with the request's epoch. A message that a state does not expect is an error.

It checks these properties:

- Every read returns the line's last write in media order, or, for a read issued before a sweep discarded the line, the value at its issue.
- A victim write-back carries the line's current value and lands only in an ALLOCATED or RELEASING page (R5).
- No holder's own write of its current tenure is discarded by another head's sweep (R6).
- Every cached line has a writer, and every writer holds the page.
- No zero-fill command is sent while its line is cached, while an allowed request to the line is open, or while a victim write-back of the line is queued.
- The counts equal the requests in flight plus those accepted and not completed.
- No two heads have open requests to the set at once.
- From every state the model can reach one with both engines idle, no ZEROING page and nothing open (rumur's liveness, no fairness), and no state is a deadlock.

It leaves out, to stay under five minutes:

- victim choice among ways, two valid lines in one set and concurrency between sets, since it has one way and one set
- READ_NOALLOC, bad opcodes, parity errors, initialisation, resets, the APB side and count saturation
- commands of more than one page, more than one credit or uncompleted request for a head, and the reservation
- the timing of the map verdict, which the map pipeline model covers, and the tag bank's own forwarding, since the compare and a sweep of the set are single steps
- a media side slower than one step a beat

With ``RANGE`` 1 (commands of one page) it reaches 5,354,992 states and fires 20,319,152 rules in 145 to 151 s without error. A run with commands of two pages reached 8,394,298 states in 271 s without error and is not part of ``make model``. Runs with two ways, more lines or credits, or READ_NOALLOC were stopped after 400 to 756 s without an error, which is not a pass.

Map pipeline model
~~~~~~~~~~~~~~~~~~

The model follows ``dcu_map_bank`` cycle by cycle: the issue register, the SRAM read at k+2, the check with forwarding at k+3, the tag transport and tag SRAM stages up to the compare at k+4, the one-command slot, the command's own read and check through the same forwarding, the staged write, buffer entries that hold whole words and are replaced by a newer update of their row, the drain by one write with the entry freed at its write edge, and the registered hold with the background wait counter. The port priority is the bank's: a lookup in the issue register, then the drain of an entry that two command reads have passed over, then a command read when there is room, then a drain (release 1.2's order, in ``make eco-model``). At every edge a lookup may be issued unless the hold is up, and a command may arrive whenever the slot is empty, which is more general than the sequencer and the zero engine.

It checks these properties:

- Every lookup's check returns a state that the page had at some point from the cycle before its issue to its check, so a lookup issued the cycle after an update sees it.
- Every command computes from the newest word.
- No update is lost: in every state the SRAM with the staged write and the entries merged over it, by the check's own merge, equals the map that the commands define.
- The buffer never overflows, and it holds at most one entry a row, since the check ORs the matching entries.
- The verdict register and the tag compare stage always hold the same lookup (R1).
- Background work refused the port waits at most the wait limit and two cycles (R4), and no state is a deadlock.

With 4 rows, one page a word, 2 entries and a wait limit of 2 it reaches 9,492,726 states and fires 32,425,214 rules in 88 s without error. The buffer is one entry smaller than the design's three, under the design's rule that the hold rises when the entries and the staged write fill it. At three entries the same run had passed 39 million states without error when it was stopped at 600 s, which is not a pass, so the design's own depth rests on the model-checker proof below. A copy that asserts that the last entry is never written fails at once (``make model-mutants``), so the model does fill its buffer. One page a word loses no interleaving, since the bank forwards, replaces and drains whole words. Runs with two pages a word passed 57 and 74 million states and were stopped at 600 s, which is not a pass. The model leaves out initialisation, parity, the deny reasons built from the page state (rule 5 included), more than one bank or head, the issue arbiter and the tag bank's buffer. The liveness property passes but takes 337 s, so progress rests on the bounded wait.

Two findings bear on the design. In release 1.0 the model raised the hold one entry below full, as the bank then did, and its room test for a command read never blocked, because the hold always freed the port for a drain first. A later unbounded model-checker proof of that release's map bank alone, with the issue arbiter's rule that no lookup issues in the cycle after ``hold`` as its only assumption, found the same at its depth of four. The room test was always true and the fourth entry was never written (run record Mutants at five draws). Release 1.1 therefore gives each map bank three entries and raises the hold when they are full (section RTL freeze and outline). The model-checker proof of the bank at three entries reaches a write of the last entry and a command read that the room test refuses (run record Map bank buffer: model checker proof). And every check returns the map as of its own check cycle, which is stronger than the rule above.

Decisions
~~~~~~~~~

The models' writer had to decide these points, which the plan left open:

- Rule 5 needs the release head at the check to be at least as new as the page state. The protocol model binds ``release_active`` and ``release_head`` at issue with the epoch. The RTL instead reads them live and keeps ``release_active`` up until the last CLEAR is visible to every lookup in flight (section Release), which the model does not check.
- A release discards the released head's dirty lines, so a line written only by that head returns to the media's copy for the other holders. A read issued before the sweep may still return the discarded value. Protection from another head's sweep covers a holder's own writes of its current tenure only (section Release).
- A denied lookup still in the pipeline during a zero fill is harmless, since it never reaches the media.
- A release that marks nothing still runs every step.
- A map update counts as issued when its word can be forwarded, and the bank answers then. The sequencer's next step waits for that answer.
- An operation reads its row through the same SRAM slot and forwarding as a lookup, queues a word only when a page changes, and starts only when an entry is free. READ queues nothing.
- The hold is registered. It rises when the entries and the staged write fill the buffer, or for one slot when background work has waited its limit and was not served in the last cycle. In release 1.2 a drain while a command waits does not end that wait, so the hold rises for a second slot, and the command reads in it.

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample and each mutant trace worth a bench test is listed below with the test that it became and the run that holds it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 38 12

   * - case
     - what it showed
     - bench test
     - run
   * - counterexample 1, release head at the check
     - ``release_active`` falling with the last CLEAR lets the released head's lookup pass rule 6 and fill a line of a page about to be zero-filled. It led to the timing rule in section Release.
     - Head 0 streams READs to its only page while that page is released, and a busy map bank delays the last CLEAR's answer. No READ of head 0 issued in the last cycles of the release is forwarded, and no line of the page is cached when its first zero-fill command is sent.
     - ``+test=release``
   * - counterexample 2, zero fill against a denied lookup
     - A modelling error, since the order check counted denied lookups.
     - A denied request to a page in the cycles around its first zero-fill command causes no media request, and no forward reaches a page while it is zero-filled.
     - ``+test=release``
   * - counterexample 3, a sweep discards another holder's write
     - The sweep may discard a line that holds a write of a head that has since released. We accept it and state it.
     - The sequence of section Release, with a third head holding the page and reading the line before and after the second release.
     - ``+test=release``
   * - mutant no-second-drain
     - Without the drain after the final flip, a head's 1-bit epoch is reused while a request of that epoch is open.
     - Two back-to-back releases with a READ of the second release's head held in its media queue across both. The second release must not sweep before that READ completes.
     - ``+test=release``
   * - map mutant free-before-write
     - An entry that leaves before its write lets a lookup read the old word after a grant was buffered.
     - Eight grants while the head reads the page every cycle, every other cycle or every third cycle. A lookup accepted more than 32 cycles after the CMD write (100 when the bank is saturated) must be allowed.
     - ``+test=latency``
   * - mutant no-rescan (release 1.2)
     - A release that ends between two scan reads, with its page already behind the scan, leaves the page ZEROING unless the engine scans once more. Liveness did not catch it, since a later release scans again.
     - A page is released behind the first scan of the run and must be filled by the second scan and then be granted as FREE.
     - ``+test=scan_command``

The other protocol mutants remove the first drain, rule 5 and the writer mask in the sweep (R6 before its fix). The map mutants drop forwarding for a command's read, let an older entry win, skip the replacement of a row's entry, lose a write into a draining entry, drop the room test with the full hold, drop a held lookup on the tag side and remove the hold. Each is caught by the check named in the model.
