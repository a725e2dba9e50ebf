The kit's extra DRC rules at the top
====================================

Whole runs of the top leave the kit's extra DRC rules out, as a release over
10,000 cells does. We ran the DRC check alone with them (``make
drc-extra-patina``, three jobs) on the top's GDS from the clean build of commit
``8ea7c07``, whose layout is the one signed off at commit ``e2bb36c`` (later
commits changed only the bench and documents). The run took 44 minutes. An
earlier attempt on the layout of ``cdc00e0`` was stopped after 86 minutes with
two of its six rule files unfinished, since it competed with the whole runs for
memory. Its finished files (latch-up, slits, wells, density) had no marker.

Result
------

::

  FAIL  drc          3 of 4 items passed, 2665 s
          fail rule/Pad.dR: 64 of 'Min. recommended Pad to EdgeSeal space (...) = 25.00' at (1524.00, 3013.85) in patina, ...
          note: black boxes, not checked inside: bf_lane (passed in build/signoff/bf_lane/report.json)
          note: not counted: 841 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Every rule but one passes, the fill rules among them (``AFil``, ``GFil``, the
metal fill and density rules), as do the straps, slits and latch-up rules.

=========  =======  =========================================================  =============================
rule       markers  cause                                                      state
=========  =======  =========================================================  =============================
Pad.dR     64       every bond pad opening is 7.7 um from the seal ring's      open, see below
                    Activ (44.1 um against 36.4 um from the die edge), where
                    the kit recommends 25 um for wedge-wedge wire bonding
M2.d to    753      only in the tool's flat copy of the chip, inside the       not counted by sign-off
M5.d                lanes (see below)
=========  =======  =========================================================  =============================

Pad.dR
------

The rule is a recommendation whose value the kit ties to the bonding process.
It is caused by our pad ring, which sits 112 um in from the die edge so that
the bond pads clear the seal ring's metal (36.4 um) by 5.6 um. Meeting it needs
17.3 um more on every side. The die cannot grow, since the specification's goal
holds its area to 9,330,000 um2 (the outline fixed at the RTL freeze, now
9,324,000 um2). The 40.2 um between the I/O cells and the core hold the core
ring (4 um offset, two 10 um rings 6 um apart, 30 um in all), so the space
could come only from narrower rings (for example 8 um rings 4 um apart at a
2 um offset, 22 um in all), which reopens the top's floorplan and power grid
after its whole runs. We did not make that change for this release. The
bonding process of the package must be checked against the 7.7 um before the
pad ring is accepted, or the ring moved in the next revision.

Markers inside the lanes
------------------------

The rule files, run flat on the whole chip, also report 753 areas under the
minimum on Metal2 to Metal5, all in the two lanes' logic channels. Sign-off
does not count them, because the lane is a black box that passed its own run,
and the lane's own run of the same rules on the same lane GDS finds none. One
of them, a Metal2 jog between a Via1 and a Via2 of lane 1, measures 0.1449 um2
in our GDS and 0.133 um2 in the copy that the tool checks, where the Via2
landing's Metal2 is smaller. We did not find why the copy differs.

Not checked
-----------

The extra rules were run on the top once, on one layout. The lanes' own whole
runs include them.
