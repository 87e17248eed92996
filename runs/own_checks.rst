Own checks and their failures on bad inputs
===========================================

Each of the project's own checks prints a PASS or MISS line an item and exits non-zero on any miss, and a
missing input, a crash or a line it cannot read fails it too. On layout run 14 all of them pass, as
``signoff_final.rst`` records.

Each check is also seen to fail on a bad input, and the bad inputs are kept in ``tests/cases``. A bad input
is either a patch of a source or a script that damages one built file of layout run 14. Each one is a
``[[fault]]`` in the FAULTS section of the sign-off configuration, so the sign-off's faults check plants it
in a copy of the project and its build, runs the check there, and requires it to fail and print the text that
the entry gives. The same check must pass on a clean copy first. A damage script rewrites its file inside
the copy, so no layout is rebuilt, and it refuses to run where ``build`` is a link, as in a working
tree. Each entry lists the built files it needs, since the copies leave out large files otherwise.

We ran the set with

::

   OWNCHECK_CPUS=12-14 OWNCHECK_THREADS=1 CPUS=12-14 THREADS=1 taskset -c 12-14 \
     signoff run signoff/dcu.toml --only faults -j 3 --out build/signoff/faults-dev

It took 22 minutes and ended ``PASS faults 17 of 17 items passed, 1332 s``: every check passed on its
clean copy and failed with the listed text on each bad input. The scan faults take longest, 4 to 5 minutes
each, because every copy builds the Verilator model of its netlist again, and the place check's take about
3 minutes each.

The checks take their cores from ``OWNCHECK_CPUS`` and ``CPUS`` in the environment, so a run without
them uses the makefiles' defaults. The place check of CI runs placement again first, so its faults call
``make check-place``, which runs the same script on the placed DEF that is already there.

Kept bad inputs
---------------

The text is what the check printed in that run.

====================== ======================================== ============================================ =====================================================
check                  fault, file in tests/cases               bad input                                    what it printed
====================== ======================================== ============================================ =====================================================
floorplan and scan,    ``turned_tag_sram``,                     ``g_tag[0]``'s SRAM turned from R180 to R0   five misses: 267 pins off track, orientation,
placed DEF             ``turned_tag_sram.sh``                                                                clock-pin end, no facing column, and ``g_tag[1]``
                                                                                                             facing it across 25.97 um
floorplan and scan     ``wide_die``,                            the die widened to 230 um                    2 misses: the die, and ports such as
                       ``wide_die.sh``                                                                       ``media0_cpl_epoch`` on the north edge
floorplan and scan     ``sram_off_track``,                      ``g_map[1]``'s SRAM half an M4 pitch up      ``g_map[1]``: 139 pins off their M4 tracks
                       ``sram_off_track.sh``
place check (CI)       ``sdc_misnamed_port``,                   the functional SDC naming ``test_mod``       STA-0366 ``port 'test_mod' not found``, and
                       ``sdc_misnamed_port.patch``                                                           ``test_mode`` without an input delay
place check (CI)       ``sdc_apb_outputs_free``,                the APB output delays removed                35 output ports without an output delay
                       ``sdc_apb_outputs_free.patch``
place check (CI)       ``cell_off_supply``,                     one flop's VDD pin joined to VSS             1 of 135,876 supply pins off its net, and
                       ``cell_off_supply.sh``                                                                PSM-0039 for that pin on the VSS grid
place check (CI)       ``overlapping_srams``,                   ``g_tag[1]``'s SRAM moved onto ``g_tag[0]``  macros overlap, DPL-0005 (168) and DPL-0033
                       ``overlapping_srams.sh``
clock window and skew  ``clock_without_tree``,                  the clock tree database replaced by the      five misses, among them ``clk`` latest
                       ``clock_without_tree.sh``                placed one                                   20,110.2 ps and skew 11,514.9 ps
Vt mix                 ``vt_mix_broken``,                       16,259 RVT INVx1 and OA332x1 made SLVT, one  three misses: SLVT 28.0%, the flop, the buffer
                       ``vt_mix_broken.sh``                     flop and one clock buffer made RVT
scan chain trace       ``scan_link_cut``,                       flop 1,000 of chain 3 taking its scan input  chain 3 ends after 999 flops, 15,544 of 16,945
                       ``scan_link_cut.sh``                     from a tie-low cell                          flops on a chain
scan chain trace       ``scan_links_swapped``,                  the scan inputs of flop 1,000 of chains 0    chain 0 ends at ``scan_out[1]``, chain 1 at
                       ``scan_links_swapped.sh``                and 1 swapped                                ``scan_out[0]``
scan shift             ``scan_enable_low``,                     one chain-5 flop's scan enable tied low      the trace passes, then chain 5: 67 of 128 bits
                       ``scan_enable_low.sh``                                                                wrong
scan shift in four     ``scan_enable_low_four_state``,          the same netlist                             chain 5: 128 of 128 bits wrong
states                 ``scan_enable_low.sh``
four-state reset       ``valid_without_reset``,                 ``out_valid``'s reset removed in the         ``media0..3_req_valid`` unknown from 42 ns,
                       ``valid_without_reset.patch``            response crossbar                            ``head0..3_req_ready`` from 363 ns
four-state reset, RTL  ``compare_lookup_without_reset``,        the tag banks' ``compare_lookup`` without    heads ready 0000 512 cycles after the core
                       ``compare_lookup_without_reset.patch``   its reset                                    reset at power-up ended
latency by bank        ``latency_report_bad``,                  the latency run reporting map bank 5 at 8    four misses: the garbled line, map 5 at 8 cycles,
                       ``latency_report_bad.patch``             cycles, without tag bank 2 and with tag      no latency for tag 2 and tag 6
                                                                bank 6 garbled
latency by bank        ``slow_nets_latency``,                   5 kOhm and 0.1 pF at the load of map 3's     map 3's SRAM clock pin at 781.4 ps
                       ``slow_nets.sh``                         SRAM clock net and of ``head2_req_valid``
port check             ``slow_nets_ports``,                     the same SPEF                                head input setup at SS short by 614.2 ps, from
                       ``slow_nets.sh``                                                                      ``head2_req_valid``
map buffer proof       ``map_buffer_hold_early``,               the map bank's hold raised one entry below   two misses: no trace reaches a write of the
                       ``map_buffer_hold_early.patch``          full, as in release 1.0                      last entry or a refused command read
====================== ======================================== ============================================ =====================================================

Bad inputs not kept
-------------------

These were seen once and are not kept:

- the placed DEF of P3, whose chain 7 ended on a synchronizer's first stage (``MISS chain 7 does not end on
  a synchronizer's first stage``). Keeping it would need the chain restitched in the DEF's nets.
- layout run 12, whose ``pclk`` tree was 131 ps, which failed the clock window (``MISS pclk: earliest
  insertion delay 131.4 ps``) and the port check (APB output hold short by 114.5 ps at SS, 88.0 ps at FF).
  ``clock_without_tree`` and ``slow_nets_ports`` stand for the same two checks.
- the placed netlist with one NOR2 made a NAND2, on which the equivalence check of CI reported
  ``NOT-EQUIVALENT`` at ``apb_irq``. The equivalence check is outside this set.

The Murphi models have no fault entry. ``make model-mutants`` already runs twelve copies of the models,
each without one rule of the design, and fails unless every copy reports an error. An entry would also
need ``make model`` to pass on a clean copy in every sign-off, about 6 minutes on 4 threads (17 CPU
minutes). It would add only a test of the ``model`` target's own verdict.

Release 1.2
-----------

The ECO's sign-off configuration (``signoff/dcu_eco.toml``) has two faults of its own, and both passed in
the release run of release 1.2 (``PASS faults 2 of 2 items passed, 148 s``):

- ``eco_frozen_rtl`` (``tests/cases/eco_frozen_rtl.sh``) makes the patched copy without the RTL patch, so
  the copy holds release 1.1's sequencer, and the sign-off's bench check fails on the run
  ``scan_command``.
- ``eco_no_change`` (``tests/cases/eco_no_change.sh``) drops the RTL patch, so the frozen and patched
  netlists are equal, and ``make eco-changed`` fails with ``the netlists must differ``.

The map buffer proof of release 1.2 (``eco/formal.patch``) has its bad inputs in ``tests/cases``, each
applied to the patched copy after ``eco/rtl.patch``: ``map_buffer_drain_keeps.patch`` (a drained entry is
freed only while the buffer is full), ``map_buffer_read_before_due.patch``,
``map_buffer_drain_resets_wait.patch``, ``map_buffer_entry_not_pending.patch`` and
``map_buffer_marks_kept.patch``, which each undo a part of the drain fix. All but the last fail with
traces, and the last fails only by its time-out (run record Map bank buffer: model checker proof, section
Bad inputs of the fixed bank). They were run by hand on 22 December and are not sign-off faults, since a
fault's copy would need the patched sources that make builds first. The ECO's floorplan check is read by
its summary line, which a copy of the check's report with one miss fails.

Port check
----------

The port check times every port again with a virtual clock for the neighbour: inputs get an input delay
of 350 ps plus the budget (and 350 ps at least), outputs an output delay of the budget less 350 ps (and
-350 ps at least). At FF the 350 ps is scaled by our own FF to SS ratio of mean arrivals, which gives
about 211 ps. Paths under a ``set_max_delay`` (resets and crossings) are left out.

Not checked: the scan shift in Verilator takes the cells' functions from Liberty, since the kit's Verilog
flops use primitives that it cannot run. The four-state run with the kit's own models covers that.

Release 1.5: spare flops in the place check
-------------------------------------------

The tall part places its spare cells before the clock tree, so its placed DEF holds 64 spare flops
(``spare_cNN_sdfh_1`` and ``_2``) whose clock pins are on their cluster's tie-low net. The place check of
CI listed them as unclocked register pins and failed in CI on b555513 (``MISS no unconstrained endpoint,
unclocked register or port without a delay (65 lines) There are 64 unclocked register/latch pins.``). The
check now skips and counts an unclocked ``CLK`` pin of a spare flop by the rule of the floorplan check
(a cell named ``spare_*`` whose clock pin is open or driven only by tie cells), and drops the count line
only when it counts exactly those pins. On the tall part's placed DEF it printed
``spare flops with a tied clock pin skipped: 64`` and ``20 checks, 0 missed``.

Bad input, run by hand with ``make tall-place-fault`` on 23 December: ``tests/cases/spare_clock_untied.py``
moves the clock pin of ``spare_c01_sdfh_1`` from its tie net to the net of ``scan_in[0]``. The check
printed ``spare flops with a tied clock pin skipped: 63`` and ``MISS no unconstrained endpoint, unclocked
register or port without a delay (2 lines) There are 64 unclocked register/latch pins.,
spare_c01_sdfh_1/CLK``, exit 1, as the case expects. It is not a sign-off fault of ``dcu_tall``: a fault's
copy would have to place the tall part again first.

Release 1.6: the reset cone check
---------------------------------

``make check-reset-cone`` finds every register whose data input the output of a reset synchronizer reaches
through logic, under ``test_mode`` and ``scan_en`` at 0, and calls it reset when that input is constant while
the synchronizer's output is 0, and data otherwise. No register may take the core's or the APB side's
synchronized reset as data, and only the named single flops may take ``core_alive`` as data; each named flop
must also be found as a data reader, so a stale list fails. It runs with the other own checks on all five
layouts.

On the routed netlist of release 1.5's square part (tag ``v1.5``, built again in a scratch folder on 24
December) it failed, as the mend expects::

   MISS  every register that takes core_reset_apb.stage2 as data is allowed: 78 not allowed: apb_regs.hold_count[0], ... and 58 more

Its bad input is the sign-off fault ``alive_data_read`` of ``dcu``: ``tests/cases/alive_data_read.py`` gives
``apb_regs.result_aborted_reg`` an AND2 of its old data input and the synchronizer's output in a copy of the
routed netlist. By hand on layout run 16 the check printed ``MISS every register that takes
core_reset_apb.stage2 as data is allowed: 1 not allowed: apb_regs.result_aborted_reg``, and sign-off's faults check of ``dcu`` caught it in the release run of d6a478b (21 of 21 faults).
