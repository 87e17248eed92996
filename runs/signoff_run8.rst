First whole sign-off, on layout run 8
=====================================

``signoff run signoff/dcu.toml`` on the routed layout of run 8 (RTL of 07:23), both modes, SS, TT and FF,
``-j 8``, 37 minutes. Verdict SIGNOFF FAIL with 22 checks passed. The configuration then gained the
entries that this run asked for: scan ports inserted in the layout with ``scan_en`` held 0, budgets for
scan and shift-mode ports, the bump feeds, the unused APB bits and the crossing schemes.

Report lines
------------

::

   PASS  slack        setup +45.7 ps, hold +5.4 ps (FF), func and shift, SS/TT/FF
   PASS  clocks       port_skew/func/SS/clk 0.011569 ns (at most 0.05555); slew/func/TT 32.842 ps (at most 60)
   PASS  power        119.6 mW on the run test=workload, mode func, corner SS (macros 105.2 mW)
   FAIL  ir           drop/VDD 3.5722 % (at most 3), 22.5 mV at g_map[1].map_bank.sram.memory (151.704, 203.976)
   PASS  ir           drop/VSS 2.8097 % (at most 3), 17.7 mV
   FAIL  rtl          2570 of 16938 registers' next states differ from the RTL: release_seq.drained[0][0] ...
   FAIL  bench        run/test=apb: BENCH ERROR cycle 95: apb read 0x008: slverr 0, expected 1
   FAIL  bench        run/test=core_reset: BENCH ERROR cycle 5302: apb read 0x008: slverr 0, expected 1
   ERROR record       runs/signoff.csv has no row for dcu
   PASS  drc          106 of 529 windows; markers only in the 15 stock rules
   PASS  lvs, routing, grid, macros, placement, crossings, structure, equiv, electrical, sdc, goals

Diagnosis and what followed
---------------------------

- bench, gatesim, coverage and mutants all stopped on the same two runs. The bench still expected
  STATUS, CMD_PAGE and CMD_COUNT to answer with ``apb_slverr`` during a core reset. The specification
  now makes only CMD and RESULT core registers, refused from the first pclk edge of the reset, and the
  bench was brought to it.
- ir: the average drop was already 11.2 mV (1.8%), so most of the drop lies in spreading out from the
  feeds. Each bump was one 1.6 um point on a single M9 strap, and M8 and M9 are 0.4 ohm a square. The
  worst pins are the map SRAMs between two bump columns. The next run lands each bump as a 16 um pad on
  every M9 strap of its rail beneath it, and widens the M8 and M9 straps to 2.0 um at a 6.0 um pitch.
- rtl: the final netlist equals the synthesized one (equiv passes), the bench behaves the same on the
  RTL and both netlists, and the equivalence checker proves the placed netlist of the same RTL equal to the RTL (with
  registers matched freely). The registers that differ are the response crossbar's delay line and media
  queues and the sequencer's drain flags, which sign-off matches one to one against its own reading of
  the RTL.
- record: ``runs/signoff.csv`` is written by a run with ``--record`` once the figures settle.

Not run or not judged: drc read 106 of 529 windows, as the command does on a die of this size; the
SRAMs are black boxes in lvs; power and IR rest on the SRAMs' typical-only views and the specification's
added 3 and 5 mW.
