FF cell libraries of the views and own scripts
==============================================

Cause
-----

The flow reads one list of Liberty files at each of its corners: the platform's slow or fast set for the
LVT, RVT and SLVT flavours of the flow configuration, then the two SRAM views. The view writer and our own
timing scripts took the kit's files by a name pattern instead,
``asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*``. At SS and TT the pattern finds the same 15 cell
libraries as the platform's sets. At FF it also finds ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, and
in this kit the name that the flow reads, ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, is a link to
that file. Every FF run of the scripts therefore read one library twice, as the log of the FF model shows::

   [WARNING STA-1140] .../asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz: a library named
     asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 was read before.
   [WARNING STA-9719] .../asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz: 56 cell(s) are in an earlier
     library too, first AND2x2_ASAP7_75t_R in .../asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz. Pins and
     functions come from the first one read, delays from the last.

Both reads were of one file, so the delays were still those that the flow uses. A pattern would also take
any other file that the kit adds under a matching name, at any corner.

Fix
---

``flow/libraries.tcl`` names the files of each corner one by one, in the flow's order. SS is the
platform's slow set and FF its fast set, as the flow reads them, and TT, which the flow does not run, is the
platform's typical set. Each list ends with the two SRAM views. These scripts now take their files from it:

- ``flow/write_views.tcl``, for the abstract, the written constraints and the port timing models
- ``flow/report_timing.tcl``, ``flow/report_clock.tcl`` and ``flow/report_place.tcl``
- ``scripts/report_paths.tcl``, ``scripts/count_exceptions.tcl`` and ``scripts/routed_design.tcl`` (the
  port and latency checks)
- ``scripts/check_timing_model.tcl``, and ``scripts/check_place.tcl``, whose own SS list it replaces

The scan shift's cell models in ``scripts/owncheck.mk`` name the same SS files, and the view rules in
``tools/flow.mk`` now depend on the list. The ECO stage and the ECO cases read the flow's own variables,
so they needed no change.

Files read
----------

For each flavour V and corner C the cell libraries are ``AO_V_C_nldm_211120.lib.gz``,
``INVBUF_V_C_nldm_220122.lib.gz``, ``OA_V_C_nldm_211120.lib.gz``, ``SIMPLE_V_C_nldm_211120.lib.gz`` and
``SEQ_V_C_nldm_220123.lib`` (each with the prefix ``asap7sc7p5t_``), with SEQ before SIMPLE at SS and TT,
followed by ``fakeram_256x64.lib`` and ``fakeram_256x128.lib``. The flow's lists were taken from the
``read_liberty -corner slow`` and ``-corner fast`` lines of run 15's stage logs, which are the same in all 16
logs that read Liberty. The new lists equal them file for file and in order.

====== ================================================== ===========================================
corner before (pattern)                                   after (``flow/libraries.tcl``)
====== ================================================== ===========================================
SS     the flow's 17 files, in directory order            the flow's 17 files, in its order
TT     the platform's 17 typical files, in directory      the same 17 files, in the platform's order
       order
FF     the flow's 17 files in directory order, and        the flow's 17 files, in its order
       ``SIMPLE_RVT_FF_nldm_250407`` once more (18 reads)
====== ================================================== ===========================================

Results
-------

All figures come from the database of layout run 15 (release 1.1, the layout of commit a8200df). It was
built again from commit 592c4a3, which changes no layout input since a8200df, and the views of that build
equal the committed ones byte for byte. On that database, on cores 11 and 12 with 2 threads, we wrote the
views with the scripts of 592c4a3 and again with the fix, and ran ``make path-report``, ``final-report``,
``clock-report``, ``place-report``, ``check-model``, ``check-ports``, ``check-place`` and
``exception-report`` with each. The old scripts' views at 2 threads also equal the committed ones.

=================================== ================================= ===================================
item                                before                            after
=================================== ================================= ===================================
``dcu_FF.lib``                      committed view                    same bytes, largest arc change 0 ps
``dcu_SS.lib``, ``dcu_TT.lib``      committed views                   same bytes, largest arc change 0 ps
``dcu.lef``                         committed view                    same bytes
``dcu_func.sdc``, ``dcu_shift.sdc`` committed views                   line 2 only (see below)
FF hold, five worst paths           +8.6, +8.9, +9.0, +9.4, +9.5 ps   the same paths and figures
FF setup, worst path                +305.8 ps                         +305.8 ps
routed FF ``func``, final-report    hold +8.64 ps, setup +300.84 ps   the same
model check, SS and FF              5,116 arc figures each, 0 outside the same
=================================== ================================= ===================================

Line 2 of each written constraint file is the writer's comment that lists the libraries it read. The
constraints are written at SS, so the comment holds the same 17 files as before, now in the flow's order, and
the committed ``views/dcu_func.sdc`` and ``views/dcu_shift.sdc`` were written again for that line alone.
Every other report and check gave the same figures before and after, and the path figures are those of the
run record Worst paths of layout run 15. Their outputs differ only in the order
of the files read and in the two warnings above, which no longer appear.

Not checked
-----------

- Sign-off was not run on the fix. The timing scripts that it wrote for a later run on the same database
  read, at SS, TT and FF alike, one AO, INVBUF, OA, SEQ and SIMPLE file for each flavour and the two SRAM
  views, with the 211120 SIMPLE name at FF and no 250407 file. Its SEQ files are its own copies, which
  were not read.
- ``check-latency``, ``check-vt`` and the scan shift were not run. ``check-latency`` reads the routed design
  through the same script as ``check-ports``, which ran at SS and FF. ``check-vt`` reads no Liberty. The scan
  shift's cell models were built again from the named files. 574 of their 576 modules are the same text,
  and the other two (``A2O1A1Ixp33_ASAP7_75t_L`` and ``AOI331xp33_ASAP7_75t_L``) differ in internal net
  names only and were proved equal to the old ones with a SAT miter.
- The four-state checks still take the kit's Verilog cell models by a name pattern. That pattern matches
  five RVT TT files and no second file.
