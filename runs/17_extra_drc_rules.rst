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
landing's Metal2 is smaller.

The copy is sign-off's view of the lane as a black box, not our GDS. The rule
files read ``drc/checked.gds`` in the run's output folder, whose top cell
holds no lane cell. Inside the lanes that file has no front-end layers and no
cuts, and only part of the lane's metal, kept shape by shape (in lane 1,
336,365 of our 454,788 um2 of Metal2 and 144,499 of 521,451 um2 of Metal3).
Every one of the 753 markers lies on our metal, and our merged polygon at each
of them is at least 0.1449 um2, above the rule's 0.144 um2. At the jog above,
the copy keeps the Metal2 wire and the Via1 landing and leaves out the landing
of the ``VIA_Via2_YX`` cell. Sign-off checks a macro of our own that passed its
own run as a black box, for spacing and shorts to its metal, and the markers
come from that reduced view. We did not trace which shapes the view keeps.
We ruled out the causes on our side:

- the database unit is 0.001 um in the chip, the lane and the copy
- every via cell of the lane has the same shapes in the chip's GDS as in the
  lane's
- the copy holds no second copy of the lane, and in a 200 um window of lane 1
  none of its Metal1 to Metal5 lies outside our metal

Our own check, ``checks/lane_gds.py`` in ``make checks``, compares each lane
placement in the chip's GDS with the lane's GDS, flat and layer by layer. On
the clean build of release 1.0, whose top GDS is the one of this run (same
hash), it fails::

  FAIL  bf_lane: layer 235/4 in the chip is missing from the lane
  NOTE  bf_lane: 64 layers compared, 40544283 shapes in the chip, 34251552 in the lane, flat
  FAIL  bf_lane in .../patina/final.gds equals bf_lane in .../bf_lane/final.gds (1 differences)

The other 63 layers are equal. Both of the kit's SRAMs have a leaf cell named
``RSC_IHPSG13_CDLYX1``, and the single-port one carries a box on layer 235/4
that the dual-port one lacks. Our merge reads the lane's GDS after the kit's
libraries, and the reader adds a cell's shapes to the cell of the same name,
so the 72 delay cells of each lane gain that box. Layer 235/4 is in none of the
kit's layer map, DRC or LVS decks, so no rule run sees it, and a comparison of
the layers that both files hold shows nothing. The same merge stores the
shapes of 96 other shared cells twice (the standard cells, SRAM leaf cells and
via cells), which is the difference in shape counts and changes no geometry. A
throw-away merge that reads the lane's GDS with its cells renamed on a name
conflict passes::

  NOTE  bf_lane: 49 layers compared, 34251552 shapes in the chip, 34251552 in the lane, flat
  PASS  bf_lane in .../merged_renamed.gds equals bf_lane in .../bf_lane/final.gds (0 differences)

The merge script now renames a cell that an earlier file already filled, and
on the layout of release 1.1 the check passes over 65 layers with no
difference (run record *Release 1.1*). To see the check fail on a
geometry change, we moved one Metal2 path of the lane's top cell by 0.05 um in
a copy of the lane's GDS::

  FAIL  bf_lane: 10/0 differs in 1 places, first around (700.445, 433.860), 0.0100 um2

The check took 165 s on the release build with four threads.

Not checked
-----------

This record covers the run on release 1.0's layout. The runs on the layouts
of release 1.1 are in the run records *Bond pads clear of the seal ring* and
*Release 1.1*. The lanes' own whole runs include the extra rules.
