Mending the release 1.3 base
============================

The release 1.3 run (run record *Release 1.3*) failed two checks, both in the
bases: the two-lane chip's DRC rule ``M2Fil.h`` and the derivative's antenna
check on one net. This record traces both to their causes and gives the
changes to the base's layout scripts, measured on a build of the current
scripts in the working build folder. The release run on the new base is in
run record *Release 1.3, second run*.

The derivative's antenna net
----------------------------

Sign-off failed ``net16877``, which a repair buffer drives into
``u_lane1/scan_en``, on Metal4 at a ratio of 274.13 against 200. The flow's
own antenna check, on the same wires, found nothing. Both report the same
wires; they differ in the lane's pin. The lane's abstract gives each input its
gate area with the layer where the lane's own wiring first reaches a gate::

  PIN scan_en ... ANTENNAGATEAREA 0.361400 LAYER Metal5 ;

The derivative lane's abstract has 125 inputs with their gate area on Metal3
and three (``clk``, ``rst_n``, ``scan_en``) on Metal5; the two-lane lane's has
94 and two (``clk``, ``rst_n``). The layout tool's check and repair count such
a gate only from that layer up, so the top's Metal4 on the net (98 um2, a
partial ratio of 271.65 on the gate area of 0.3614 um2) passed. Sign-off's
check counts the gate on every layer, and its report allows the pin the plain
ratio of 200 on Metal4, with no credit for the diode that the flow puts beside
each lane input. Read with a copy of the abstract whose
gate areas carry no layer, the layout tool's check of release 1.3's final DEF
found the same net (``Found 1 net violations``, against 0 with the abstract
itself).

Changes (``flow/lef_gate_area.py``, ``flow/route.tcl``, ``flow/finish.tcl``):

- The tops place and route with that copy (``build/LANE/LANE_antenna.lef``,
  made from the abstract by make). Sign-off, the GDS and the fill read the
  abstract itself. The copy script stops on a file with no macro and on a
  gate area whose layer it cannot drop (seen on a line
  ``ANTENNAGATEAREA 0.1 LAYER Metal3 EXTRA ;``), and copies a placed lane's
  abstract, which has no antenna values, as it is.
- A net that still breaks the rule after detailed routing gets diodes on the
  routed wires and is routed again, with the fill taken out and put back, up
  to three rounds; the route stage then stops. The finish stage stops on any
  antenna violation, where it only wrote a report before (its condition is
  the check's count of nets, which was 1 on release 1.3's DEF read with the
  copy).

Result: the derivative's repair before detailed routing put one jumper more
(188 on 178 nets, against 187 on 177), and the flow's check after detailed
routing found no net; no repair round after detailed routing was needed. The
setup and hold slack of the flow's finish report are unchanged (+1.275 and
+0.069 ns). The two-lane top's final DEF, both lanes' final DEFs and the cell
digests of both bases (``eco/patina.digest``, ``eco/patina_x4.digest``) are
byte for byte as before, so both fixes start from the same cells.

The two-lane chip's Metal2 coverage
-----------------------------------

The density deck's marker gives the figure itself::

  window_bbox_um    : (400.000,400.000) - (1200.000,1200.000)
  layer_area_um2    : 159828.093
  ratio_percent     : 24.973
  limit_percent     : 25.000 (min)

The release 1.3 record and README gave 20.3% for this window. That figure was
ours, measured on sign-off's flattened check GDS, where the lanes, SRAMs and
pads are black boxes, and it was wrong for the deck's count; the deck reads
the full GDS and found 24.973%, 172 um2 short. Our measurement on the full GDS
agrees with the deck (24.97%).

The weight generator's region packs the south-west of the west column, and
the fill's pattern found little room between the packed cells' Metal2. Two
causes lay in our fill script (``flow/fill.py``):

- Each pattern holds its shape a half space (0.21 um) in from its box, and the
  script also kept the full space from metal around the region it filled, so
  fill stood 0.63 um from metal where the rule asks 0.42. The clearances are
  now a half space, so each pattern keeps exactly the rule's space from metal,
  macros and TRANS.
- A pattern needs a channel of 1.84 um across and, for a strip, 4.84 um long.
  On Metal2, where wires run between every cell's pins, the channels between
  packed cells are shorter. What the patterns leave on Metal2 is now filled
  free-form: every place that holds a 1 um square with the space all round, cut
  by a 5 um grid with the space between (``M2Fil.a2``, at most 5 um). The
  script takes out any place closer than the space to another or narrower
  than 1 um, and stops if any is left after four rounds (it did not stop).

Metal fill added by our script, um2:

==========  ===============  ===============  ===============  ===============
layer       two lanes, 1.3   two lanes, now   four lanes, 1.3  four lanes, now
==========  ===============  ===============  ===============  ===============
Metal1      491,166          944,557          548,520          1,057,297
Metal2      150,142          238,213          183,874          292,327
Metal3      227,975          410,336          282,745          475,156
Metal4      277,594          638,603          315,156          688,680
Metal5      250,818          449,598          312,224          530,897
==========  ===============  ===============  ===============  ===============

Metal2 with fill (``10/0`` and ``10/22``) in the two-lane chip's 800 um
windows, measured by us on the full GDS (the deck's own figures are in the
release run):

==========================  ===========  ===========
window, um                  release 1.3  now
==========================  ===========  ===========
(400, 400) - (1200, 1200)   24.97%       29.40%
(200, 200) - (1000, 1000)   30.69%       34.56%
(600, 600) - (1400, 1400)   29.80%       32.16%
(0, 0) - (800, 800)         38.41%       40.51%
==========================  ===========  ===========

The fill takes 326 s where it took 206 s. The two-lane layout, its cells and
its wires are unchanged; only its GDS gains fill.

The first release run of these changes (commit ``80a4a67``, run record
*Release 1.3, second run*) passed ``M2Fil.h`` and every other check of
``bf_lane`` and of ``patina`` but one: the DRC deck's grid rule found 118
corners of Metal2 fill off the 5 nm grid (``metal2_filler_Offgrid``), all at
places where the free-form pass had taken out a fault. The box that takes a
fault out was the fault's bounding box enlarged by the space, and a fault's
edges end where the two shapes' projections meet, anywhere on the 1 nm
database grid. The boxes now snap outward to the 5 nm grid. A probe of the
fill's corners, run by hand on the GDS and not part of the project, counted
118 off the grid in that run's GDS and 0 in the new fill of release 1.3's
sealed GDS, whose Metal2 fill area is the same (238,213 um2).

Timing views of the lanes
-------------------------

Each lane's timing view is written in a session that has only its corner
loaded (``flow/abstract.tcl``, one run per corner), from an SDC without
``set_driving_cell``. The fast view's clock-to-output is the fast corner's:
the first table of ``bf_lane_fast.lib`` starts at 0.556 ns, the slow view's
at 1.260 ns and the typical view's at 0.814 ns.
