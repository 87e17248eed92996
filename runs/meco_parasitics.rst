Tapped nets of metal revision 0x01
==================================

In the release run of release 1.6 (commit d6a478b) revision 0x01's layout M2 failed one sign-off check, on
two of the nets that its metal change taps::

   FAIL  parasitics   ... 2 of 65631 loaded nets have no or partial parasitics (unrouted or open?):
         _056220_, clknet_leaf_4_pclk

The same result stood at SS, TT and FF. Sign-off's LVS of the GDS found both nets joined, and so did the
flow's own SPEF. This record covers the cause, the change to the splice of routed nets, and layout M3.

Cause
-----

A tapped net keeps its wiring, and only its new pins are routed, from a tap on one of the old wiring's vias.
The router treats the kept wiring as the net's own metal, so it may lay the first piece of new wire along it.
In M2 it did so on both failing nets. On ``_056220_`` the tap sits on the ``VIA12`` at (172.287, 34.209) um,
the kept M2 wire runs from there to x = 172.629 um, and the new path starts with an M2 piece from the tap to
x = 172.413 um, inside the kept one, and goes up to M3 through a ``VIA23`` placed in the middle of the kept
wire::

   kept   NEW M2 ( 172287 34209 ) ( 172629 * )
   new    NEW M2 ( 172287 34209 ) ( 172413 * )
          NEW M2 ( 172413 34209 ) VIA23

``clknet_leaf_4_pclk`` has the same shape at (170.694, 28.395) um. Sign-off extracts from the final DEF. Its
extraction orders each net's wiring into a tree, and on these two nets the loop that the doubled piece makes
ends with two groups of resistors and no resistor between them: the driver with the old pins, and the new
path with the spare pins. The other tapped nets start their new path away from the kept wire and came out
joined. Release 1.5's layout happened to have no such doubled piece.

We found this on a copy of sign-off's database with every other signal net removed, extracted with the same
rules and via resistances: both nets came out in two parts, as in sign-off. With the doubled M2 piece
deleted from the DEF, and again with the kept wire also split at the new via, both came out whole.

Change
------

``scripts/splice_nets.py`` now trims each straight piece of a tapped net's new wiring to the part that the
kept wiring on the same layer and track does not already hold, and drops a piece that it holds whole. The
metal is the same, since a trimmed piece lay inside the kept wire. On M2's routing it trims 4 pieces, the
two above and two more, on nets that had come out joined. Nets that are routed whole are spliced as before,
so G3's DEF was made again byte-identical to release 1.6's.

Layout M3
---------

M3 is revision 0x01 built again on G5 with the changed splice (``make meco-handoff``, 3 min). Its netlist, the flow's SPEF, Liberty
models, written constraints and LEF equal M2's byte for byte, and its GDS differs. Sign-off of M3 in the working tree with the
pending row still in place passed every check but ``parasitics``, whose only failing item was the row
itself, under which nothing failed any more; the row was then removed.

============================ =========== ===========
item                         M2          M3
============================ =========== ===========
nets with partial parasitics 2           0
wire capacitance, SS         84.48912 pF 84.48910 pF
setup (``func``, SS)         +42.3 ps    +42.3 ps
hold at SS / FF              +32.7/+6.1  +32.7/+6.2
skew (sign-off)              27.6 ps     27.6 ps
static IR drop               1.03%       1.03%
============================ =========== ===========

Release run
-----------

On 24 December we cloned commit e07b902 into a folder beside the one that holds the specification's locked
limits, linked its ``build`` to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` there, with a
sampler of the machine's used memory every 10 s beside it. The run started at 10:33 and ended with exit 0 at
13:31 (2 h 58 min)::

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_1ghz: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_1ghz_meco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dcu_tall: 30 passed; not applicable: frozen, antenna, levels, record

- ``lock`` passed in all five, and ``record`` wrote the figures into the clone's ``runs/signoff.csv``, which
  this release commits. Against release 1.6's run only revision 0x01's FF hold (+6.1 to +6.2 ps) and wire
  length (1 um less) changed.
- Every own check passed on all five layouts (each branch's status 0), the reset cone check among them.
- Memory: the peak was 35.8 GB of the machine's 47 GB.
- The final DEFs of run 16, E18, G5, M3 and T3 are byte-identical to those in the working tree.

What was not checked
--------------------

- The trim handles straight two-point pieces without end extensions, which is all that the router wrote in
  M2. Other shapes of new wiring are spliced unchanged, and a loop that they make would show again as a
  parasitics miss in sign-off.
- No check of our own judges a tapped net's extraction; sign-off's ``parasitics`` check does.
