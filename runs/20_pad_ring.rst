Bond pads clear of the seal ring
================================

Release 1.0 left every bond pad opening 7.7 um from the seal ring's Activ,
where the kit recommends 25 um for wedge bonding (Pad.dR, 64 markers in the
extra-rule run). The die and the core stay as fixed at the RTL freeze, so the
17.3 um had to come from the pad ring and the core ring.

Geometry
--------

We measured the kit's views rather than take the plan's round figures:

- The seal ring's Activ reaches 36.4 um in from the die edge.
- The passivation opening of ``bondpad_70x70`` starts 2.135 um inside the pad.
- The bond pad abuts the pad pin strip (3 um deep) at the outer edge of its
  I/O cell. It cannot move onto the cell, since the cell's Activ starts 6 um
  in and the kit asks for 11.2 um from an opening to Activ (Pad.d1R). At the
  present abutment that distance is already 8.1 um, and those markers are
  inside the kit's cells, which sign-off does not count.
- The I/O cells' TopMetal1 ends 2 um short of their inner edge, and their
  TopMetal2 ends 47.5 um short of it.
- TopMetal1 needs 1.64 um of space. TopMetal2 needs 5 um between lines wider
  than 5 um that run side by side for over 50 um (TM2.bR).

The I/O cells must therefore start at least 36.4 + 25 + 67.865 = 129.27 um
in, and ``io_offset`` is now 130 um (112 before). The pad rows snap to whole
microns from the die's origin, so the east cells start 130.8 um and the north
cells 130.24 um in, and the gap between the core and the east cells is
21.36 um. The specification's floorplan section gives the arithmetic.

Three core rings were tried, each through detailed routing:

==========================  ============================================================
rings (width, space, off)   result
==========================  ============================================================
7.5, 5, 2 um (22 um)        the router left one TopMetal1 spacing violation between the
                            VDD ring and the east cells' ``vss`` rail (1.36 um)
7.2, 5, 2 um (21.4 um)      clean, but the ring overlapped the east cells' outline by
                            0.04 um, and the power-source script then took six false
                            feed points on TopMetal1 at the ring's edge
7.0, 5, 2 um (21 um)        clean, 0.36 um outside the east cells and 2.36 um from
                            their TopMetal1
==========================  ============================================================

Activ density
-------------

The first whole run of the new layout failed one rule::

  FAIL  drc          3 of 4 items passed, 1892 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1526.40, 1527.12) in patina

Our Activ fill stayed inside the I/O ring, and the band there narrowed by
18 um a side, so the density fell from 36.13% to 34.96%. The band between the
seal ring and the I/O cells, which grew by the same amount, now takes the same
fill, 5.6 um inside the seal ring's metal and 10 um clear of every bond pad.
The fill script placed 432,355 um2 of Activ fill (153,740 before), and the DRC
check alone then read 37.95%. It also found the fill too close to the seal
ring's stepped corners, which reach past the 42 um that the band keeps::

  AFil.c   7 markers, at (46.8, 42.6), (3010.0, 46.5), (3010.0, 3009.5) and nearby
  GFil.d   2 markers, at (44.8, 3005.2) and (3010.5, 3005.2)

The fill now also keeps clear of the front-end shapes of every cell between
the die edge and the I/O cells, which leaves 431,622 um2 of Activ fill.

Measurements
------------

The "after" column is the layout with the 7 um rings, from the top's whole run
of that layout (run 22) and ``make checks`` after it. The fill change adds no
metal to the grid, and the whole runs of release 1.1 (run 26) gave the same
drop and current figures.

============================================  ======================  ======================
figure                                        release 1.0             after
============================================  ======================  ======================
bond pad opening to seal ring Activ           7.7 um                  25.7 um (west, south),
                                                                      26.0 (north), 26.5 (east)
Pad.dR markers (extra rules, drc alone)       64                      0 (run 23)
core ring                                     2 x 10 um, 6 apart,     2 x 7 um, 5 apart,
                                              4 um off the core       2 um off the core
TM2.bR violations (own check)                 0                       0
static IR drop, top VDD / VSS                 0.321% / n/a            0.567% / 0.221%
IR drop summed over the levels (worst)        0.350%                  0.579% (VDD, ``u_lane0``)
DC current, TopMetal1 (limit 15 mA/um)        1.52 mA/um              1.02 mA/um
DC current, TopMetal2 (limit 16 mA/um)        0.70 mA/um              0.92 mA/um
DC current, TopVia2 (limit 10 mA a cut)       0.28 mA                 0.62 mA
Activ density (limit 35% to 55%)              36.13%                  37.94% (run 25)
============================================  ======================  ======================

The drop rose by a quarter of a point with the narrower ring, and its worst
point moved to the east half of the core, far inside the top's 2% share. The
worst current densities are in the short connections from the rings to the
supply pads, not in the rings.

The extra-rule run (run 23, the DRC check alone with the extra rules, three
jobs, 48 minutes) on the layout before the fill change found 0 Pad.dR markers
and no other extra-rule marker outside the lanes. It failed AFil.g as the whole
run did. Its other counts are as in release 1.0:
841 markers where a bond pad meets its I/O cell (Pad.fR_*), and 641 Metal2 to
Metal5 minimum-area markers and ten Metal2 width and space markers inside
sign-off's view of the lanes, none of them counted.

Pictures
--------

The south-west corner of the die at release 1.0 and now (``make
corner-picture``: seal ring, Activ, Metal1, passivation openings, TopMetal1 and
TopMetal2):

.. image:: images/corner_release_1.0.png
   :width: 300

.. image:: images/corner_release_1.1.png
   :width: 300

Not checked
-----------

The 7.5 um and 7.2 um layouts were not signed off. The bonding process of the
package is still to be confirmed against the 25 um that the kit recommends.
