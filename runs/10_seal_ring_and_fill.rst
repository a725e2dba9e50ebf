Seal ring margin, fill and the current density check
====================================================

The four-lane top failed DRC and LVS on its die margin and its fill (``07_top_decks.rst``). Each cause was
fixed on a copy of the four-lane layout (commit ``2f86a09``) with the die at 3,114 um and the pad ring 12 um
further in, and then taken into the two-lane floorplan. That copy took 42 minutes for ``make layout``.

Seal ring
---------

The pad offset is now 112 um: the ring's 36.4 um, 5.6 um of clearance and the 70 um bond pad. The kit's
passivation, seal ring, pad and filler rule tables gave 0 Pas.b markers on the whole GDS (87 before). The only
markers left are Pad.fR at the bond pads, a recommended rule that sign-off notes and does not count.

Fill
----

Two causes kept the 800 um windows over the west column under 25% on Metal1 to Metal5. The kit's fill places
its squares on one grid for the whole die and misses the narrow channels between routed wires, where 25 to
36% of a window could take fill and 2 to 16% got it. And the old keep-out script deleted every fill array
that touched the sensor, which reached far beyond it. The sensor outline now goes onto the nofill layers
before the kit's fill (``flow/fill_keepout.py``), and ``flow/fill.py`` adds, in about 3.5 minutes:

- Activ and GatPoly in a 5 um pattern, 1.1 um from every cell outline, 25 um from the sensor
- 1 um metal strips along each layer's direction, then 1 um squares, each polygon on its own grid origin

The larger die also took GatPoly under its 15%, so GatPoly fill was needed too. The kit's density deck
(``--density_only``) on the filled GDS:

==============================  =====================  =========
rule                            kit's fill only        with ours
==============================  =====================  =========
AFil.g, Activ (35% or more)     33.18%                 36.26%
GFil.g, GatPoly (15% or more)   14.84%                 15.62%
M1Fil.h, worst 800 um window    21.9%                  34.9%
M2Fil.h                         20.7%                  28.6%
M3Fil.h                         19.7%                  29.3%
M4Fil.h                         18.7%                  30.3%
M5Fil.h                         22.5%                  27.0%
failing windows                 14                     0
==============================  =====================  =========

The window minima with our fill come from a window script of our own, the pass from the kit's deck. The kit's
extra fill rules (AFil.a, GFil.a to j, M*Fil.a1 to d) were still running on a 600 um clip after the time we
gave them and were stopped, so they rest on the whole sign-off run.

Current density
---------------

Our check placed 287,000 of the 310,000 supply segments of the drop solution. The rest run through the metal
of via stacks (Metal2 to Metal4 between the cuts), along the pad ring's buses across abutting I/O cells, and
from a via row to a strap node up to 5 um away. The check now indexes the via stacks' metal, takes a segment
as placed when shapes of its layer cover it end to end (its width the narrowest point), and joins a via row to
the nearest via that reaches both its nodes. A segment it still cannot place fails the check.

On the test layout every one of 307,198 VDD and 307,297 VSS segments was placed (worst TopMetal1 0.83 mA/um
against 15), and on the four-lane top 32 of 32 items passed (worst 3.10 mA/um). With the LEF limits divided
by 100 it failed 25 of 32, and with one segment moved to (10, 10) it failed on that segment.

Power sources
-------------

``flow/power_sources.py`` finds the feed points in the final DEF: the core grid's wires inside the core supply
pads for VDD and VSS, the middle of the bond pads for the I/O supplies, and the sensor's supply wires where
they enter the analog pads. It writes ``signoff/patina.sources.toml``, which ``make layout`` writes again after
each top layout. On the four-lane layout it gave exactly the coordinates that had been typed before, and the
drop check passed with them (0.27% worst on the test layout).
