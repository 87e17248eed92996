DCU design review
=================

The plan was reviewed before any design work. Each finding below came with a concrete case worked through the plan step by step, and the plan was fixed. The fixes changed the architecture, so the changed plan was reviewed again in the same way, which gave five more cases. The model checking and the RTL work added the cases of the third table, and the change of release 1.1 was reviewed again, which gave the cases of the last.

Bench runs are named by their plusarg. Each run checks the cases named beside it, and a run's own result is in its log. The two Murphi models are run by ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Head 1 has no access to page P and READs into a full set whose victim is head 0's dirty line. The tag bank queued the fill before the verdict was known, so the dirty line was lost without a write-back and head 0 later hit the wrong data.
     - high
     - The map SRAM takes its row straight from the issue register, and the verdict reaches the tag bank in the compare cycle. Only an allowed lookup commits a tag update. The latency stays at 7.
     - ``+test=denial``, the map pipeline model
   * - R2
     - Head 0's WRITE hits way 2 of set S and waits in its media queue under backpressure. Head 1's READ then misses in S with way 2 as its dirty victim and leaves first, so head 0's write lands in head 1's line.
     - high
     - A head is held while another head's request to the same set is open, from issue until the media side takes its last beat or it is denied. The media side serves one set's requests in the order of acceptance.
     - ``+test=order``, the protocol model
   * - R3
     - After reset every tag is invalid. A conflict-free workload of misses needs 1.5 SRAM cycles a lookup in each tag bank, which gives 2.67 lookups a cycle against the goal of 3.99.
     - high
     - A tag entry holds the merged word and drains with one write, and updates that change nothing are skipped. The peak is defined for lookups that change no tag on a warmed cache, and the rate with misses is measured and written down.
     - ``+test=workload``, ``+test=miss``
   * - R4
     - One head reads one line every cycle and keeps its banks busy. A grant's map reads or a release's sweep never get an SRAM cycle, and with one command at a time every later command hangs.
     - high
     - Background work that has waited 64 cycles raises the bank's hold for one slot.
     - ``+test=starve``, the map pipeline model
   * - R5
     - Head 2's miss evicts head 0's dirty line X of page P and waits in its media queue. The release of P drains only head 0, P is zero-filled and granted to head 3, and the write-back of X then lands in it.
     - high
     - After the sweep all four epochs flip, and every head's older requests drain before any page leaves RELEASING.
     - ``+test=release``, the protocol model
   * - R6
     - Heads 0 and 1 hold P and both write line L. Head 1 becomes the single owner, its release drops L, and head 0 reads data older than its own acknowledged write.
     - high
     - Each way keeps a 4-bit writer mask. The sweep invalidates a way only when the released head is its only writer, and otherwise clears that head's bit.
     - ``+test=release``, the protocol model
   * - R7
     - A release over a range that holds a ZEROING page queues it for zeroing twice, and the second pass zeroes it after it has been freed and granted again.
     - high
     - A release marks only ALLOCATED pages with the head's access bit. The zero engine scans the map for ZEROING pages instead of keeping a queue, and frees a page only if it is still ZEROING.
     - ``+test=denial``
   * - R8
     - ``rst_n`` alone, with APB live, re-initialised every page FREE, so a half-zeroed page could be granted to another head. Completions of requests from before the reset then underflowed the counts and hung the next release.
     - high
     - Initialisation writes ZEROING unless the APB-domain media-clean bit is set. ``rst_n`` also resets the media scheduler's channels, and the counts saturate at 0 with a sticky error bit.
     - ``+test=core_reset``, ``+test=apb``
   * - R9
     - Heads 0 to 3 want (map 0, tag 0), (map 0, tag 1), (map 1, tag 1) and (map 1, tag 0). Per-bank pointers give each head one bank, so none issues, and the pointers never move.
     - high
     - One rotating head order serves all 16 banks, and a head takes both of its banks or neither.
     - ``+test=order``
   * - R10
     - ``rst_n`` falls between edges. At the next edge ready is still 1 with valid high, so the head sees its request taken while the queue is reset, and the request is lost.
     - high
     - Every ready and valid output is its register gated by its domain's asynchronously asserted reset. The APB side has its own synchronizer of ``rst_n``, so CMD and RESULT answer with ``apb_slverr`` and ``STATUS.core_ready`` reads 0 from the first ``pclk`` edge of a core reset.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=apb``
   * - R11
     - Sign-off adds the limits' 3 mW and 5 mW to each SRAM view's own power of about 2.5 mW, so the sixteen SRAMs draw about 105 mW, not 64.
     - medium
     - No change to the limits, since adding the figures in full errs high. The grid is budgeted for about 5.5 mW and 7.5 mW an SRAM, about 140 mW in all, with denser straps over the macro rows.
     - the IR-drop check of the first full sign-off run
   * - R12
     - One step of ``INGRESS_DEPTH`` moves about 400 cells, so depths 4 to 12 move the count only about 3% either way.
     - low
     - No change to the limits, whose cell ceiling is twice the plan because synthesis settings alone move the count by half. The plan has a cell budget for each unit. The first synthesis came out about 12% over 50,000 at depth 4, so the planned size was corrected to about 56,000 cells.
     - the cell count by unit of the first synthesis (plan, section Cell budget)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Dirty victim address. Head 0's READ misses in set S and evicts head 1's dirty line Y. The media request carried only the new line's address and the way, and the media side, which holds no tags, could not tell where to write Y back.
     - high
     - A dirty miss is followed on the same channel, in the next transfer, by a VICTIM beat (op 4) with the victim's line address, the same way and the request's tag and epoch. Both beats sit in one media-queue entry under one credit and are never split.
     - ``+test=miss``, ``+test=denial``, ``+test=release``
   * - 2
     - Core reset and the media-clean bit. Firmware sets the bit at power-up and it stays set. A later core reset alone re-initialises every page FREE without zeroing, which is R8 again.
     - high
     - The bit is single-use. The APB side clears it when it sees initialisation end (``core_ready`` rising), and accepts commands only from that cycle on.
     - ``+test=apb``, ``+test=core_reset``
   * - 3
     - Same-set hold starvation. Head 0 streams requests to set S. Its own open requests never hold it, so S stays open, and head 1, held on S, never issues.
     - high
     - A held head reserves the set. No other head may issue a new request to a set that a held head has reserved and has waited on longer, and held heads are served oldest first.
     - ``+test=order``
   * - 4
     - Clock tree window against the neighbours. A tree of 150 ps meets the plan's bound of 350 ps and the port budgets, which count from the mean arrival. Against neighbours clocked at 350 ps, head inputs then arrive 200 ps later than budgeted, and the media outputs reach the neighbour's registers 200 ps sooner than its hold check assumes.
     - medium
     - Every flop and SRAM clock pin, of ``clk`` and of ``pclk``, has an insertion delay between 270 and 350 ps at SS. Our own scripts check that window for each clock and time every port path against the neighbours' 350 ps latency, scaled for each corner. The check first found the APB outputs short of hold by 115 ps, with a ``pclk`` tree of 130 ps, and ``pclk`` was brought into the window (layout run 13).
     - ``make clock-report``, ``make check-ports``
   * - 5
     - Late victim write-back against zero fill. Head 2's miss evicts head 0's dirty line X of page P, and the media side completes the request as soon as it takes it. The release's final drain ends, P is zero-filled, and the write-back of X, still queued in the media controller, lands afterwards.
     - high
     - The media side completes a dirty miss only once the victim's write-back is ordered ahead of every later zero-fill command. The integration notes state this, and the testbench's media model obeys it.
     - ``+test=release``

Model checking and later changes
--------------------------------

The first three rows are the model counterexamples, and the last is a change of the architecture made during the RTL work. The bench tests named as planned are not in the bench yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Release head at the check. Head 0 releases its only page, and after the final drain it issues a READ that reads the page as RELEASING. The sequencer sends the last CLEAR, takes its answer and drops ``release_active`` before that READ is checked. Rule 6 then allows it, and the READ fills a line of a page that has no holder and is about to be zero-filled. Once the page is granted to head 1, head 1 hits head 0's line.
     - high
     - ``release_active`` falls only after every CLEAR has been answered and the map bus has then been idle for 8 cycles. A map bank answers in the cycle in which the CLEAR's word is staged, so every check from then on sees the CLEAR. The protocol model checks the equivalent rule of binding the release head at issue.
     - the protocol model (bound at issue), planned for ``+test=release``
   * - M2
     - Zero fill against a denied lookup. Head 1, without access to page 0, READs line 0 during a release of page 0, and the zero fill of line 0 starts while the lookup is still on its way to a denial.
     - none
     - A modelling error, since a denied lookup never reaches the media side. The model's order check now counts only allowed lookups.
     - planned for ``+test=denial``
   * - M3
     - A sweep discards another holder's write. Heads 0 and 1 hold P, head 0 fills line L, and head 1 writes L. Head 1 releases P, which leaves L with writer 0 only, and head 0's later release then discards head 1's write.
     - low
     - None. The requirements say that a released host's dirty lines are discarded, and head 1 no longer holds P. The interface document states the behaviour, also for the case in which head 1 holds P again and reads older data.
     - planned for ``+test=release``
   * - A1
     - Map buffer entries. With entries of a page mask and new values, a drain needs a read, a merge and a write, two SRAM cycles, and a lookup that reads the old word between the drain's read and its write must still find the entry at its check.
     - low
     - Each map entry holds the row's whole merged word, which the operation's own read has already merged, and a newer update of the row replaces its entry. An entry drains with one write and is freed at that write edge, which is safe because no read samples the SRAM in a drain cycle. The committed map pipeline model still describes the mask entries and is being brought to the RTL's variant.
     - ``+test=release``, ``+test=starve``, ``+test=denial``

Release 1.1
-----------

Release 1.1 takes the never-written fourth entry out of each map bank's pending-update buffer and raises the bank's hold when its three entries are full (design plan, section RTL freeze and outline). The changed plan was reviewed in the same way as the first, against the requirements and the plan only. The review found no fault in function, and these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - The map bank's new rule is unchecked. The buffer holds rows A and B, and an operation on row C is staged, so the count is 3. The bank answers and the next operation enters the slot. The hold rises, lookups already issued still take the port, and at the first free port cycle the operation finds no room and is refused while that cycle drains an entry. The map pipeline model had 3 entries with the hold at 2, and the earlier proof 4 entries with the hold at 3, so neither covers a room test that can refuse.
     - medium
     - The map pipeline model raises the hold at full, as the bank does, and runs at 2 entries to stay under five minutes. A model-checker proof of the bank at its own depth of 3 shows that the buffer never overflows, and traces in which the last entry is written and the room test refuses an operation.
     - the map pipeline model, ``make check-map-buffer``
   * - B2
     - The change comes after the RTL freeze, and the plan's figures from the four-entry RTL (the cell budget, the flop count, the chain length, the exception counts, layout runs 13 and 14) are left standing as if they were the design's.
     - medium
     - The plan states the new freeze, its reason (the proof, and the requirement that every cell serves the function) and that the outline stays. Figures of runs up to 14 are marked as those of release 1.0, and the figures that describe the release come from its own run. The mutants that rested on the unused entry stay in the mutant record.
     - design plan, section RTL freeze and outline
   * - B3
     - Two operations on one row back to back. The buffer holds X and A, and an operation on X is staged, so the count is 3 and the hold rises, although the staged word will replace X's entry and leave two entries. A drain that nobody needed then costs about three lookup slots, and a reader cannot tell from the plan whether the count includes such a word.
     - low
     - The plan now says that the count takes the staged write even when it will replace its row's entry, so the hold may rise a cycle early, which is safe.
     - design plan, section Holds
   * - B4
     - The bound on background waiting is given twice, as 68 cycles in section Holds and as the wait limit and two cycles in the map pipeline model, which is 65 or 66 at the design's limit.
     - low
     - Both hold. The model's bound, the wait limit and two cycles, is 65 at the design's limit of 63, and the model-checker proof of the bank finds at most 65 refused cycles in a row and a wait of 66 cycles for an operation's read, both within the plan's 68. The plan now gives the proven figures beside the bound.
     - ``+test=starve``, the map pipeline model, ``make check-map-buffer``
   * - B5
     - Four heads at full rate on four distinct banks during the zero engine's map scan. Each map READ takes one port cycle of its bank, so each bank loses about one lookup slot in 66, and the rate is about 3.94 lookups a cycle. The plan's conditions for the peak did not exclude background work. This was not introduced by the change.
     - medium
     - The plan's conditions for the peak now exclude background work on the banks in use. The testbench's workload starts with the media marked clean, so no zero fill follows initialisation, and its grants are answered before the measured window.
     - ``+test=workload``

Release 1.2
-----------

Release 1.2 lets a command run beside the zero engine's work and keeps the engine out of the banks just ahead of a running walk (design plan, section Map command bus). The change was reviewed by a reviewer who had no part in it and read only the requirements, the plan and the RTL patch, with the release 1.1 file that it applies to. The reviewer worked the cases below through the patched sequencer, with map banks and a zero engine modelled from the plan in a testbench of the reviewer's own, and found no fault in function. The reviewer's testbench was not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The plan derived the walk's rate during a scan from an engine operation costing the walk 2 cycles. With idle banks, when the walk has just left the engine's bank, the engine's turn comes first and the bus waits for the walk's own operation in that bank, so that step takes 8 cycles and the next 4. The figure of 2.8 cycles a word is reached only because the engine then waits for the walk to go round the banks, and a bank one cycle slower to answer would give 3.0 cycles a word, at the interface's bound. A work-conserving turn would let a walk refill the engine's bank on every lap under heavy lookups, so the turn stays.
     - low
     - The plan now derives the bound from this mechanism, gives the engine's wait as 13 cycles (bounded by 16), and states that the bound rests on the bank's answer time, which the RTL fixes.
     - ``+test=scan_command`` (the 4,096-page grant during a scan, 2.73 cycles a word against 3)
   * - C2
     - Commands at the scan's first map word, at word 2047 and between two words.
     - none
     - Work. The window compares banks modulo 8, so bank 0 is kept from a walk at banks 5 to 7 and 0, and between two words the engine has no operation waiting.
     - ``+test=scan_command``
   * - C3
     - A release that ends in mid-scan, with its page behind the scan.
     - none
     - Works. The engine's scan request is raised only once every CLEAR has been answered and the sequencer has had nothing open for 8 cycles, so the scan that follows reads the page as ZEROING. Whether a request that arrives in the very cycle in which a scan ends starts another scan could not be decided from the plan alone. The zero engine keeps a pending request in every state, and its idle state takes it in the cycle that it starts the next scan.
     - ``+test=scan_command`` (page 13600), the release protocol model's invariant
   * - C4
     - A grant of a page that the engine marks FREE during the command.
     - none
     - Works in both orders. An open FREE keeps the walk out of its bank, and the grant then sees FREE through forwarding. A FREE held back by the window lets the grant count the page as failed, and the FREE then frees it. RESULT matches the banks' answers.
     - ``+test=scan_command`` (FREE marks against walks)
   * - C5
     - A core reset in mid-command during a scan.
     - none
     - Works. Every bus, count, turn and state register resets, initialisation runs again, and the next command finds no open count.
     - ``+test=core_reset``
   * - C6
     - The engine's bound with lookups. The plan's 4 x 68 + 3 x 68 = 476 cycles leaves out a few cycles of answer and bus stages for each operation, which come to about 490 to 506 cycles. No case could be shown to break 500.
     - low
     - The plan counts the stages and states the figure as about 500. No test runs lookups during the engine's work, which the release notes list.
     - not checked

Release 1.2, map bank drain order
---------------------------------

The release 1.2 patch also changes each map bank's drain order, so that a buffer entry waits a bounded time (design plan, section Holds). A second reviewer, who had no part in the change, read only the requirements, the plan and the map bank's part of the RTL patch, with the release 1.1 file that it applies to. The reviewer worked the cases below with a model-checker harness and a random testbench of the reviewer's own, both on one bank with a data path of its own, and found no fault in function. Neither was kept.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - An entry written while two older entries wait, with commands arriving and lookups on every cycle that the hold allows.
     - none
     - Works. Each class of entry (due, passed, neither) holds one entry at most, so the drain is oldest first, and at most four other accesses are served before the entry drains. Four is reached: two older drains and two command reads.
     - ``entry_bound`` of the map buffer proof
   * - D2
     - A command that waits while a due entry is pending, with lookups on every cycle that the hold allows.
     - none
     - Works. The count last cleared by the previous read stands at 2 or more when the wait starts. The hold rises at the limit, the due entry drains without clearing the count, the hold rises again and the read follows, 65 cycles into the wait against the plan's 68.
     - ``command_bound``, ``due_entry_first``
   * - D3
     - A drain and a write of the same entry in one cycle.
     - none
     - Works. The SRAM takes the old word, the entry keeps the new one as the newest, and both marks clear.
     - ``tests/cases/map_buffer_marks_kept.patch`` shows the marks' part undecided by the proof (run record Map bank buffer: model checker proof)
   * - D4
     - The buffer full, with a due entry and a waiting command.
     - none
     - Works. The room test keeps three entries and a staged write apart, and the due entry drains before the read.
     - ``no_overflow``, ``command_read_refused``
   * - D5
     - Is the third entry still written?
     - none
     - Works. A read is allowed with two entries valid and none due, and its command writes the third.
     - ``last_entry_written``
   * - D6
     - INIT_ALL after reset, and a core reset in mid-command with entries and marks set.
     - none
     - Works. Reset clears the entries, both marks, the command state, the hold and the count, and the registers without reset are read only behind those that have it.
     - the proofs, which take resets at any cycle; ``+test=core_reset``
   * - D7
     - Forwarding against the new drain select.
     - none
     - Works. The pick is one-hot and the marks stand only on valid entries, and a row has one entry at most, so the order changes no forwarded word.
     - ``flags_held``; the bench and the map pipeline model
   * - D8
     - The plan still gave the model's port order as before the change, said that the hold rises for one slot where it now rises for a second while a command waits, and did not say that the entry's 330 cycles are derived, not proved.
     - low
     - The plan now gives the bank's new order in the model section, the hold's second slot, and the 330 cycles as derived from the two proved counts.
     - text; the map pipeline model follows the new order (``make eco-model``)

Release 1.3
-----------

Release 1.3 is a 1 GHz grade of release 1.2, laid out afresh in the same outline and pins (design plan, section 1 GHz grade). Its section of the plan was reviewed by a reviewer who had no part in it and read only the requirements, the plan and the path reports: layout run 15 timed again at 1000 ps, and layout run G2 at SS and FF with its clock insertion delays and every FF hold end under 10 ps. The reviewer worked the six cases below and found no fault that stops the grade from signing off. The faults are in the section's budgets and claims. The map bank's read-modify-write loop with forwarding (G2 +49.9 ps at SS, hold at least +10.6 ps at FF), the SLVT share (3.3% against 25%) and the outputs (+130 and +155 ps) were found to work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - A media ready at its budget. The plan's port figure of 400 ps allowed 40 ps for the port register's offset from the mean arrival, but the constraints refer to one register's late arrival and the capture register is timed early, so with the 5% derate the gap is 42 to 61 ps, and the driving cell takes 21 ps more. Run 15 at 1000 ps leaves 365 ps for the path, and G2 381, not 400.
     - medium
     - The plan gives the port figures with the derated reference and the driving cell (about 365 to 380 ps for the media input, 470 to 485 for the head input) and G2's use of them.
     - sign-off ``slack`` and ``clocks`` (port skew 18.7 ps); ``make check-ports`` on G2 at SS and FF
   * - G2
     - The tag write-back cone takes 800 ps of cells and wire against the stage budget of about 730, and closes at +31.5 ps only because its two registers share the tree to the second level (32 ps of clock cost where the budget allows 95). Nothing in the plan holds the pair on one branch.
     - medium
     - The plan states the dependence and that sign-off's setup check on each layout holds the path. No RTL change is made, since the path meets with 39.7 ps in sign-off.
     - sign-off ``slack`` on every layout of the grade; the run record names the path
   * - G3
     - The plan quoted +31.5 ps from our path report, while the flow's final report read +25.6 ps for the same database, and the plan named neither sign-off's figure nor which script agrees with it.
     - low
     - The plan gives sign-off's figures (+39.7 ps setup, +5.5 ps FF hold) and why the flow's report differs (it reads the constraints before the parasitics, so the port delays refer to another register).
     - sign-off ``slack``
   * - G4
     - The command bounds of 101 and 418 cycles were derived with a ``pclk`` cycle of 9 ``clk`` cycles, and at 1000 ps it is 10. Nothing derived or ran them at 1 GHz.
     - low
     - Not derived again in release 1.3, whose bench run at 1000 ps failed for its own placement of its command writes. Release 1.3.1 derives the bounds for both ratios (interface, section Command bounds at each clock period): a one-page grant may take 104 cycles at 1000 ps, and a release 418 at both. The bench checks the bound of its ratio, and its run passes at 1000 ps with 390 cycles.
     - ``+test=scan_command`` at 1000 ps; sign-off goal ``bench_cmd_cycles_during_scan``
   * - G5
     - Hold was repaired to 10 ps, yet 12 FF hold ends of G2 are under 10 ps (worst +6.4 ps in our report), and the plan did not say why or list them.
     - low
     - The plan says that the repair runs on estimated parasitics after the tree, and that 11 of the 12 are port inputs whose hold rests on the minimum input delay of 0 ps. The run record lists all 12. They are not repaired further.
     - sign-off ``slack`` (FF hold +5.5 ps); ``make check-ports`` at FF
   * - G6
     - The insertion window and skew on the same tree plan.
     - none
     - Works. ``clk`` registers 312.1 to 344.0 ps and SRAM clock pins 296.2 to 316.6 ps, nominal at SS, so the margin to 350 ps is 6 ps (14.6 in run 15); skew 47.8 ps in the reviewer's reading of the registers.
     - ``make grade-final-report``; sign-off ``clocks`` (skew 30.1 ps)
   * - G7
     - IR drop at the higher power.
     - none
     - Works. The reviewer's scaling of run 12's 0.98% for 11% more clock gave about 1.09%. Sign-off of G2 reads 1.03%.
     - sign-off ``ir``

Release 1.3.1
-------------

Release 1.3.1 changes the bench of release 1.2 only: a timed CMD write is led by the time that it needs, the one-page grant's bound follows the ratio of the clocks, and the ``zeroing`` run ends with STATUS read through a whole scan at every phase of ``pclk`` (run record Timed command writes placed by time). The change was read against the interface by a reviewer who had no part in it, with the interface's new section Command bounds at each clock period. The reviewer worked the cases below through the patched bench, built it with the simulator in a folder of the reviewer's own, and ran it with monitors and scratch copies that were not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The bench took the number of ``clk`` cycles a ``pclk`` cycle by rounding, so at 1.05 ns (9.52 cycles) the run ``scan_command`` passed against the bound of 10 cycles, where the interface says that the bench fails at any ratio without bounds.
     - low
     - The ratio must lie within 0.02 of 9 or 10 (the bench's 1112 ps gives 8.993). The interface gives the tolerance.
     - ``+test=scan_command +period_ns=1.05`` fails with ``no command bounds for 9.524 clk cycles a pclk cycle``
   * - V2
     - The new test's comment said that STATUS is read back to back until the page is FREE. The reads come once every three ``pclk`` cycles, and the loop ends at the page's last fill completion.
     - low
     - Comment corrected.
     - reading
   * - V3
     - At 1000 ps two writes placed for a given edge find a stretch of exactly 0.0 ns, since their phase of 0.5 ns and the edge times are exact in binary. They pass, but a later change of that phase, or a rounding below zero, would turn one into ``placed too late``.
     - low
     - None. The check stays as it is, and the placement is as the interface's timing gives it. Listed as a weakness in the release notes.
     - the reviewer's monitor run of ``scan_command`` at 1000 ps
   * - V4
     - The new test catches the mutant that it was written for only because its wait of 16,000 cycles outlasts the scan that the mutant leaves running (2,281 cycles to spare). A correct design passes whatever the wait.
     - low
     - None. The wait is set from a whole scan, 2,048 steps of 7 cycles (14,336), and the mutant's leftover scan is shorter than a whole one.
     - the mutant made by hand, at 1000 and 1111 ps, fails the run; with no wait it passes
   * - V5
     - A timed write at each phase of the run (0.1 to 0.9 ns), with the ``pclk`` edge that it starts from just after the earliest allowed point, at 1112 and 1000 ps.
     - none
     - Works. The smallest stretch on the lead's path is 2.35 ns at 1112 ps (30 cycles) and 2.1 ns at 1000 ps (33 cycles). With the start moved at random by 0 to 10 ns, three seeds at each period, no write was placed too late or completed after its edge. Entry right at a ``clk`` edge happened 8 times at 1000 ps, without harm.
     - ``scan_command`` at both periods
   * - V6
     - A write placed for a given ``clk`` edge, waited for from 150 cycles ahead, with two register writes before it and the lead compared.
     - none
     - Works. Such writes are entered 107 to 117 cycles ahead, against a worst need of 78 cycles at 1000 ps (two register writes and the lead, 45.1 ns). At 1111 ps every write keeps its place.
     - logs before and after compared line by line at 1111 ps
   * - V7
     - The bounds at 10 ``clk`` cycles a ``pclk`` cycle.
     - none
     - Works. The crossings take 3 ``clk`` edges to ``cmd_valid`` and 7 ``pclk`` edges from ``ack`` to ``apb_irq``, as the interface states, and its model reproduces every idle figure at both periods. Over every range of 1 to 2,048 words the model needs no more than 104, 418, 3 and 6 at 10 cycles (tight at 3 and 13 words) and has at least 2 cycles to spare at 9. Stress runs with one-page and three-word commands during scans measured at most 90, 100, 390 and 410 cycles against 104, 110, 418 and 430.
     - bench copies with the bounds lowered to 80 and 89 fail; ``scan_command`` at 1000 ps

Release 1.4
-----------

Release 1.4 adds spare cells to the grade's layout (layout run G3) and makes the ``zero_done`` interrupt and
the metal revision in ``ID[7:0]`` with them in metal alone (design plan, section Spare cells and metal
revisions). The plan's section was reviewed first, against the interface, the APB registers, the zero
engine, the sequencer and the scan scripts, and its findings S1 to S5 were fixed in the plan before any of
the work. The RTL patch, the metal change's script with its table of net functions, and the bench patch were
then read against the interface by a reviewer who had no part in them. The reviewer worked the cases below
through the RTL, evaluated the spare gates' functions on the layout's netlist, traced chain 7 in it, and ran
probes in a copy of the bench at 1000 ps, in a folder of the reviewer's own that was not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - ``zero_done`` set on the fall of ``zero_busy`` alone fires while a running release's pages are ZEROING: the clear walk marks pages behind a scan that then ends, and ``zero_busy`` rises again only when the walk ends, up to about 140 cycles later.
     - high
     - The level is ``zero_busy`` or a release in flight, seen on the APB side while ``core_ready`` is 1.
     - ``apb`` run, release behind a running scan; hand-made fault without the release term fails it
   * - S2
     - Spare flops stop the scan scripts and fail both own scan checks, which count every scan flop off a chain as a miss.
     - high
     - Spares carry the prefix ``spare_`` and go in after the stitch; the own checks skip a prefixed flop whose clock pin is tied and count it.
     - G3's own checks (50 skipped); fault ``grade_flop_off_chain``
   * - S3
     - A revision bit cannot be flipped by one via: synthesis folds the ID constant and an unloaded tie is deleted.
     - medium
     - ``ID[7:0]`` stays 0x00 in the base layers, and each metal revision sets its value with spare gates on the ID read term.
     - ``apb`` run reads 0x0DC0_0101 on revision 0x01; every run reads 0x0DC0_0100 on G3's RTL
   * - S4
     - A fresh layout for G3 puts G2's closed figures at risk: the tag write-back path closes only on a shared clock branch, and the ``clk`` window has 6 ps to spare.
     - high
     - G3 is G2's routed database with spares in filler sites and only their ties routed.
     - G3's sign-off: no G2 cell moved, every timing, skew and drop figure equal to G2's (run record Spare cells and metal revision 0x01)
   * - S5
     - A plain incremental route moves neighbouring wires and clock trunks, so held layers would change.
     - high
     - Changed nets are routed in a session of their own with every other net held as special wiring, and spliced in. Nets that only gain pins keep their wiring and are tapped at a via.
     - frozen ``layers`` V3 to M9 in both sign-offs
   * - V1
     - The command time runs to the rise of ``apb_irq``. A grant at the last map word of a scan with no rescan pending sees the scan end, and ``zero_done`` raises ``apb_irq`` 40 cycles before ``cmd_done`` would. The bench's ``scan_command`` run passes only because its last-word commands have a rescan pending, which was stated nowhere.
     - medium
     - The interface states that from revision 0x01 the bounds hold where ``cmd_done`` raises ``apb_irq``, and that ``scan_command`` gives its last-word commands with a scan pending. A bench timing such a command already fails, since ``apb_irq`` stays high once ``cmd_done`` is cleared.
     - reviewer's probe; ``scan_command`` at 1000 ps
   * - V2
     - "When the first release's pages are FREE before the second CMD write, each sets its own" is wrong: pages turn FREE long before the scan ends, and a second release in that window gives one ``zero_done`` for both.
     - medium
     - The interface says that the bit comes when the scan that the release raised has ended, and that each release sets its own only when the first bit is set before the second CMD write. No bench case puts the second write in that window; the ``apb`` run's second release comes while the first release's pages still fill.
     - reviewer's probe; listed as not tested
   * - V3
     - Across an APB reset in a release, ``zero_done`` came in the probe before the release ended, with no scan running and no page filled, where the interface said only that it could come while the last pages are ZEROING.
     - low
     - The interface says that it can come before the release ends. Not tested by the bench.
     - reviewer's probe
   * - V4
     - "Set once after an initialisation that wrote ZEROING" is not tested: a full fill is 67,108,864 commands. The bench checks only that none comes while the first pages fill.
     - low
     - None. Listed in the release notes as not tested.
     - ``apb`` run, not before
   * - V5
     - Two sentences had exceptions: a bad-range release raises no scan, and while a grant runs STATUS shows ``cmd_busy`` where the level ignores it.
     - low
     - Both sentences qualified in the interface.
     - reading
   * - V6
     - The change's comment said that the inverter that drove ``irq_reg``'s gate is left without a load; it keeps another. The nets table did not check the gate's other OR input.
     - low
     - Comment corrected; the table checks ``_056479_`` too.
     - ``make meco-nets``
   * - V7
     - The level, the seen and ``zero_done`` registers, and the read and interrupt terms, at every phase of ``pclk`` against ``clk``.
     - none
     - Works. ``zero_busy`` rises one ``clk`` cycle before ``ack``, so it reaches ``pclk`` no later, and the release term falls at least three edges after ``ack_apb``. Over 80 probes at 40 phases the margin was 4 to 5 edges, no ``zero_done`` came while the release ran, and exactly one came after. A W1C at the edge of a fall leaves the bit set, and the six spare-gate chains equal the RTL on the layout's netlist over 8,192 random vectors.
     - ``apb`` run; equivalence in sign-off
   * - V8
     - Scan shift across the two new flops.
     - none
     - Works. Chain 7 runs from ``rdata_reg[8]`` through both new flops to ``rdata_reg[12]``, 150 flops with parity unchanged, on the neighbours' clock leaf and scan enable.
     - ``make check-scan`` and ``check-scan-four-state`` on revision 0x01

Release 1.5
-----------

Release 1.5 adds the tall part, metal revision 0x01's function with the part named in ``ID[15:8]``, laid out afresh in the tall slot of the next controller (design plan, section Tall part). The plan's section on the tall part was reviewed against the requirements, the square part's floorplan, clock and reset records, and the bench's figures. Each of the findings T1 to T5 changed the plan. Layout runs T1 and T2 were made after the review, and T2 is the tall part's layout (run record Tall part). The case numbers T1 to T5 are the review's and do not name layout runs. The last column gives T2's figures and says what has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The reset paths to the gated ready and valid outputs grow with the taller die. Each such output is bounded at one period from ``rst_n``, with its own budget outside. Run 15 timed at 1000 ps had ``rst_n`` to ``media0_req_valid`` at -2.3 ps and to ``head1_req_ready`` at +13.4 ps, and the grade had to repair them. With ``rst_n`` on the south edge of a die 321 um tall, head 0's and media 0's outputs at the top lie at least 50 um further away, about 45 ps of wire.
     - high
     - ``rst_n`` enters beside ``clk`` at the middle of the west edge, the core's reset synchronizer sits at mid-height, and the reset bound of each output group is budgeted from the grade's routed path. The farthest gated output pin is then 319 um from ``rst_n``, against 338 um in the square part.
     - our report of the tall part's paths on layout run T2 in ``func`` at SS and 1000 ps: the worst ``rst_n`` path of the nine output groups is +171.5 ps routed (``head0_req_ready``) and +70.7 ps placed (``head3_req_ready``), every group listed in the design plan, section Core reset and the gated outputs; sign-off of T2 passes, with setup +36.8 ps in ``func`` at SS
   * - T2
     - A join beside each tag tier needs a second join register a head. Head 0 can send a lookup to tag bank 0 in the north tier in one cycle and to tag bank 4 in the south tier in the next, and each head has one join register for all eight tag banks.
     - medium
     - Each head's join and decide are planned once, at mid-height in the east band beside its media output queue, about 260 um from the farthest tag result and 280 um from head 0's denial register. No rule holds them there yet. In layout run T2 placement put them in the north band, with the farthest result 245 um away and the farthest decide, head 3's, 213 um long (design plan, section Joins and decides).
     - our report of the tall part's paths on T2 at SS and 1000 ps: tag results into the join registers +215.2 ps placed and +229.9 ps routed, the decide +244.6 ps placed and +199.3 ps routed; our latency check reads 7 cycles at every bank and for a denial, and the bench's ``lookup_latency_cycles`` is 7 in sign-off
   * - T3
     - Spare tie nets routed with the rest can leave M1 to M3. A metal change takes a spare's input off its tie net, which is then routed again whole, so a tie net that the main route lifted to M4 or above, or a spare pin covered by other nets' wiring, makes that spare unusable in metal alone. The nets of the revision cells have the same weakness.
     - medium
     - The clusters and the revision cells are placed fixed, and their nets are routed first on M2 and M3 alone and held during the main route. Every open spare output is guarded on M2 for the detailed route, so that each pin keeps a V1 access point. The scan step's skip of spare flops is a setting that only the tall part's flow turns on, so the frozen layouts rebuild unchanged with the shared scripts.
     - our check of the spare and revision nets, seen to fail on a copy with one tie net lifted to M4 and on one with a spare's pins covered, passes on T2 (40 nets on M1 to M3, 2,216 pins each with a free V1 access point); run 15, the ECO, G2, G3 and revision 0x01 rebuilt with the changed shared scripts give final DEFs and netlists byte-identical to those of the release run of commit 6c92560, and their sign-off was not run again
   * - T4
     - The plan said that the tall part keeps every target of the grade, but the specification asks for a near-square outline, and 160.70 x 321.40 um is 51,648.98 um², not release 1.2's 51,647.11 um².
     - medium
     - The square part keeps the specification's outline. The tall part's outline is the new slot's and is locked in its own limits at 51,640 to 51,660 um², and the plan keeps every target of the grade but the outline.
     - sign-off goal ``die_area_um2`` passes on T2 at 51,649 um² (51,640 to 51,660); our floorplan check of its width and height passes on T2 (160.70 x 321.40 um, 51,648.98 um²)
   * - T5
     - Revision 0x01's bench cannot serve the tall part as it stands. Its ``apb`` run expects ID 0x0DC0_0101, changing that would break revision 0x01's sign-off, and the interface said that the other ID bits never change. The bench already takes 36.8 s of the 40 s that sign-off allows, one run alone took 41 s, and a fifth configuration adds to the load of ``make signoff``.
     - medium
     - ``ID[15:8]`` names the part, 0x01 for the square part and 0x02 for the tall part. The tall part has a bench patch of its own over revision 0x01's, which expects 0x0DC0_0200 and shortens the waits of the ``apb`` run's new tests, keeping every check.
     - the tall part's bench passes in sign-off, its twelve runs together taking 37.2 s in the release run of commit 296309f (34.9 to 36.0 s in the working tree), so the aim of 34 s was not reached, and its ``apb`` run takes 128,038 cycles against 134,618; it is a step of CI, which passed in a fresh clone of commit 737a9bb (82 s for the step); fault ``tall_meco_rtl`` (revision 0x01's RTL) failed all 12 bench runs, ``apb`` among them, in a scratch check, and sign-off's faults check on T2 catches it in the ``apb`` run (0x0DC0_0101 read, 0x0DC0_0200 expected); revision 0x01 rebuilds byte-identical (case T3), and its bench took 36.8 s in the release run of commit 6c92560 and 36.6 s in that of 296309f

The review also worked the cases that hold. The bands of about 32 um have about 670 M4 and 500 M6 tracks each, and the side bands about 6,000 um² each against at most 1,450 um² of cells. The pins fit their edges, which in layout run T2 carry 258 on the west edge of 321 um, 253 on the east edge and 102 on the south edge of 161 um. Every stage of the 7-cycle lookup fits in about 730 ps once the joins sit at mid-height. By the review's estimates the clock's farthest sink lies about 315 um from the west pin (291 um in layout run T2), against 340 um in the square part, and IR drop scales to about 1.3% (1.0% in T2's sign-off). The port budgets hold against neighbours clocked at 350 ps, since the port registers stay beside their pins. Scan shift at 10 ns, the APB crossings and the command bounds of 104 and 418 cycles are unchanged, since the RTL and the ratio of the clocks are.

Release 1.6
-----------

Release 1.6 mends the APB side's handling of a core reset during a firmware command in every configuration: the command handshake sees the core reset only through a two-flop synchronizer of ``core_alive``, and only single flops and output gates still read the level that falls at once (design plan, section Resets). The change was reviewed by a reviewer who had no part in it and read the requirements, the plan's sections on clocks, crossings and resets, the interface's sections APB, Core reset alone and APB reset alone, and the APB register module with its synchronizers, in the square part and with ``zero_done``. The reviewer also ran zero-delay simulations of the module alone, with a simple model of the sequencer, over 162 phases and pulse widths of ``rst_n`` against ``pclk`` in a folder of the reviewer's own, and worked the cases inside a flop's setup window by hand, since a zero-delay simulation cannot show them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - A refused CMD write changed the held command fields. The first form of the change took the core-not-ready term out of the decode's error, so the fields were copied at a CMD write that ended with ``apb_slverr``. In revision 0x01 and the tall part the level of ``zero_done`` reads the held ``hold_op``, so a release written at the first or second edge after an APB reset, during a long grant, ended with ``apb_slverr`` and still set ``zero_done`` when the grant ended.
     - medium
     - The fields are copied only at a CMD write that was not refused at its decode (``core_refused`` 0).
     - bench test in revision 0x01's and the tall part's bench patches, seen to fail on the first form
   * - C2
     - A ``rst_n`` pulse of about 60 ps meets the synchronizer cell's minimum clear width but can end before the first flop's cleared output reaches the second one's input. The core's synchronizer is then cleared while the APB side's shows at most a glitch, so a running command is neither ended nor taken again correctly, and the interface claimed that a pulse of any length clears ``core_ready``.
     - low
     - No RTL change. The interface requires each reset port to stay low for at least 200 ps, from the cell's clear-to-output delay of up to about 135 ps at SS and the next flop's setup.
     - not tested: the bench and the reset check simulate without delays
   * - C3
     - The comment on the ``core_ready`` synchronizer said that its two flops cannot disagree. At the first edge after the fall either may keep its value for one cycle, so ``CTRL.media_clean`` can be cleared by an end of initialisation that ``STATUS.core_ready`` never shows. That initialisation did use the bit, so nothing is lost.
     - low
     - The comment says that both flops are 0 from the second edge.
     - reading only

The review worked the cases that hold. A core reset at any phase of ``pclk`` ends a running command once, with ``RESULT.aborted`` or with a normal result that the APB side has already seen, sets ``cmd_done`` once, and drops the request within four ``pclk`` edges, long before initialisation ends, so the core never takes the command again. A CMD write that completes at the first edge after the fall ends with ``apb_slverr`` and starts nothing, except inside that edge's setup window, where the master's sample and the unit's can differ. Release 1.7 treats that difference as a fault and mends it (section Release 1.7). CMD is accepted again once ``STATUS.core_ready`` reads 1. Every reader of ``core_alive`` is a single deciding flop, the ``core_ready`` synchronizer's reset, the first stage of its own synchronizer or an output gate. An APB reset alone, both resets together in either order, and ``zero_done`` under a core reset alone give the documented outcomes.

Release 1.7
-----------

Release 1.7 makes the unit's outcome of a CMD or RESULT access that a core reset meets after its decode independent of the master's sample. ``core_alive`` reached the request flop and, through the gates of ``apb_slverr`` and ``apb_rdata``, the master's registers at the same completing edge. The output path may take the 4 ns of the APB budget, so a fall up to about 4 ns before that edge could end a CMD write without ``apb_slverr`` at the master while the unit dropped it, or end a RESULT read without ``apb_slverr`` and with its data zeroed. Now ``core_refused`` alone decides at the decode: a CMD write that it did not refuse is taken and, if ``rst_n`` has fallen, ends aborted with ``cmd_done`` like a running command, and ``apb_rdata`` comes from registers. ``apb_slverr`` keeps its term that rises at once. The change was reviewed by a reviewer who had no part in it and read the requirements, the change, the APB register module with its synchronizers (also with ``zero_done``) and the interface's sections APB, Registers, Core reset alone and APB reset alone. The reviewer ran the locked bench on the new RTL, and zero-delay simulations of the module alone with a small model of the core: 6,972 placements and widths of ``rst_n`` and 2,744 of ``presetn`` against ``pclk``, on the new RTL, the RTL before the change and revision 0x01's. The cases inside a flop's setup window were worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The bench still expects the old outcome. ``rst_n`` falls 3.6 to 4.7 ns before the completing edge of a CMD write (runs ``apb`` and ``core_reset``). The new RTL takes the write and ends its command aborted, so STATUS reads ``cmd_busy`` 1, RESULT 0x0002_0000 and IRQ 1, where the bench expects 0, 0 and 0.
     - high
     - The benches of release 1.2, the grade, revision 0x01 and the tall part expect the interface's outcome and add the cases with the master's sample before the fall. Release 1.1's bench is locked: its two runs stand in the pending list as misses, since no design meets its expectation and the specification at every phase.
     - benches of the four configurations, seen to fail on the RTL before the change; ``signoff/pending``
   * - D2
     - Two sentences of the interface contradicted the new text. The section APB refused every access decoded at the first edge after the fall, although a fall inside that edge's setup window can be taken. Section Core reset alone said that CMD and RESULT answer with ``apb_slverr`` from the first edge after the fall, although a write whose fall comes after its decode and reaches the master too late ends without it.
     - medium
     - Both sentences now speak of accesses decoded after the fall, with the setup window named.
     - reading only
   * - D3
     - A firmware writer was misled. The CMD register's text said that a CMD write ends with ``apb_slverr`` and is ignored while ``core_ready`` is 0, and the integration notes still told firmware that the unit can refuse a write that ended without ``apb_slverr``. A firmware that retries after a failed CMD write can find the aborted command's ``cmd_done`` already set and take it for the retry's end.
     - medium
     - The CMD text says that a write that ``rst_n`` meets after its decode can end with ``apb_slverr`` and still have started its command, and firmware clears ``cmd_done`` before it writes CMD again. The integration notes state the rule.
     - reading only
   * - D4
     - The plan and the integration notes still named the request flop among the readers of ``core_alive`` and an arc from ``rst_n`` to ``apb_rdata``.
     - medium
     - Both texts follow the new RTL, and the views of all five layouts are written again.
     - sign-off ``rebuilt``
   * - D5
     - The interface said that an access whose decode edge has the fall inside its setup window ends with ``apb_slverr``. That holds only if the fall reaches the master in time, which the reset's bound of one period does not promise for a fall in the hold window.
     - low
     - The sentence says that the access ends with ``apb_slverr`` once the fall has reached the master.
     - reading only
   * - D6
     - Found while working an APB reset with the change, and present before it: ``presetn`` that falls less than the output path's delay before a completing edge leaves ``apb_ready`` high at the master while the APB registers reset at that edge, so a CMD write completes at the master and starts nothing. The interface had said that every completed CMD write is taken.
     - medium
     - No RTL change in this release. The interface says that such an access is lost and that firmware takes an access in flight at an APB reset as lost. It stays open in the README.
     - not tested

The review worked the cases that hold. A CMD write that ends without ``apb_slverr`` always started its command, and a refused write always showed ``apb_slverr``, at every placement of the fall; the RTL before the change broke this in 532 of the sweep's cases. A RESULT read without ``apb_slverr`` returned RESULT as it was. The request drops at most four ``pclk`` edges after the fall, while ``core_alive`` is still low, and the core never takes the command after ``rst_n`` rises again, for pulses of 0.2 to 300 ns at ``clk`` periods of 1.111 and 1.000 ns. ``core_alive`` is read as data only by ``core_refused``, ``rdata_reg[0]`` and ``irq_zero_done``, each deciding alone, and by the gate of ``apb_slverr``. A release taken this way never sets ``zero_done`` in revision 0x01, since ``core_ready`` reads 0 when its level falls.
