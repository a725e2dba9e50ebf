Derivative hand-off, extra rules and die corner
===============================================

We built the derivative's hand-off views, measured its clock trees in both
modes, ran the kit's extra DRC rules on its top GDS and measured its bond pads
against the seal ring. Every step ran on a copy of the build that ``make
signoff-x4`` made from a clean checkout of commit ``a0d80d7`` (run record
*Four-lane derivative signed off whole*), with the whole sign-off runs of both
levels. Nothing was placed, routed or signed off again. That build predates
commit ``c2514da``, which changed the frame timer and the ``ID`` register. The
lanes' RTL is the same, and the top's netlist will differ slightly on the
release build, which the release runs will measure again.

Hand-off views
--------------

``make views-x4`` copies the derivative's views into ``build/handoff_x4``
after the same checks as ``make views``: each level's whole sign-off run must
exist, with its parasitics at all three corners, and its report must name the
hash of the level's GDS in the build folder. It wrote 28 files, as ``make
views`` does for the two-lane chip: both GDS, the lane's LEF, its Liberty and
the sensor's at three corners, both netlists, the committed and effective SDC of
both modes at both levels, six SPEF files, the sensor's LEF and model, and the
pad list.

``make views`` looped over every level of the Makefile, which has held the
derivative's levels since they were added, so it also copied the derivative's
netlists, constraints and parasitics into the two-lane hand-off and could not
finish on a build folder without them. We read this from the recipe and did not
run the old target. Both targets now call one recipe with their own top, lane
and folder. On a copy of the two-lane reference build (the shared-unit RTL
before ``c2514da``) ``make views`` wrote its 28 files again.

The checks were seen to fail on a copy of the derivative's build with a
changed top GDS, and then with one lane SPEF removed::

  views: the sign-off run in build/scratch/bad/signoff/patina_x4 is not of build/scratch/bad/patina_x4/final.gds
  views: build/scratch/bad/signoff/bf_lane_x4/parasitics/typ_1p20V_25C.spef is missing, so no whole sign-off run has been made in build/scratch/bad

To see that the views are complete, we timed the handed-off top alone in
OpenSTA, with the kit's Liberty, the lane's and sensor's Liberty, the netlist,
the SPEF of each corner and ``patina_x4_func_effective.sdc`` from
``build/handoff_x4``. The first run gave -1,749 ns of setup slack at ``irq``,
which sees a 10,000 pF load. Sign-off's timer writes the effective SDC with
capacitance in fF (``set_load -pin_load 10000``) and no unit line, and OpenSTA
takes the first Liberty file's pF. With ``set_cmd_units -capacitance fF``
before ``read_sdc`` the worst slacks are sign-off's:

===============  =================  =================
``func``         setup slack (ns)   hold slack (ns)
===============  =================  =================
slow, views      +1.085             +0.333
slow, sign-off   +1.085             +0.333
fast, views      +1.732             +0.097
fast, sign-off   +1.732             +0.097
===============  =================  =================

The fast run read the slow corner's effective SDC, whose two derate lines name
the slow I/O library, and matched all the same. The two-lane chip's effective
SDC has the same units (``set_load -pin_load 10000``). *PATINA-BF integration
notes*, section Hand-off views, now says so. The ``shift`` mode and the lane
alone were not timed this way.

``make pad-list-patina_x4`` wrote the same list as the committed
``views/patina_x4_pads.csv`` (``west 20, east 24, north 11, south 9, 64 pads,
pinout agrees``).

Clock trees
-----------

``flow/clock_tree_report.tcl`` now takes the mode (``MODE``, with the
constraints ``constraints/<level>_<mode>.sdc``) and writes
``reports/clock_tree_<mode>_<corner>.txt``. It also gives the largest slew at
any clock pin of each clock, rising or falling. ``make clock-tree-x4`` and
``make clock-tree-two-lane`` run every level of one product at both corners in
both modes, and ``make clock-tree`` runs both. The eight sessions of the
derivative took 3 s.

=============  =====  ========  =========  =======================  =====  =====
level, clock   mode   corner    registers  insertion (ns)           skew   slew
                                           min / mean / max         (ns)   (ns)
=============  =====  ========  =========  =======================  =====  =====
bf_lane_x4     both   slow      754        0.833 / 0.887 / 0.957    0.124  0.138
``clk``        both   fast      754        0.318 / 0.340 / 0.370    0.052  0.059
patina_x4      func   slow      3,969      2.816 / 2.894 / 2.973    0.157  0.145
``clk``        func   fast      3,969      1.114 / 1.171 / 1.204    0.090  0.079
               shift  slow      4,104      2.814 / 2.893 / 2.973    0.158  0.145
               shift  fast      4,104      1.114 / 1.170 / 1.204    0.090  0.079
patina_x4      func   slow      55         1.485 / 1.529 / 1.540    0.056  0.128
``in_clk``     func   fast      55         0.626 / 0.646 / 0.650    0.024  0.055
patina_x4      func   slow      80         1.173 / 1.185 / 1.192    0.019  0.129
``spi_sclk``   func   fast      80         0.476 / 0.484 / 0.489    0.013  0.055
=============  =====  ========  =========  =======================  =====  =====

In ``shift`` the ``in_clk`` and ``spi_sclk`` registers move onto ``clk``
through the test muxes (3,969 + 55 + 80 = 4,104), and ``clk`` is the only
clock, so ``out_clk`` and ``ts_clk`` are not created. The lane's own figures
are the same in both modes, because its only clock is ``clk`` in both.

Other sinks at the top, slow and fast, in ``func``:

=========================================  ===============  ===============
sink                                       slow (ns)        fast (ns)
=========================================  ===============  ===============
history banks' ``A_CLK``                   0.923 to 0.932   0.374 to 0.381
lane ``clk`` pins (``u_lane0`` to ``3``)   2.046 to 2.083   0.822 to 0.837
sensor ``clk`` pin (``ts_clk``)            3.613            1.467
``out_clk`` pad, after the ``clk`` pad     7.834            3.297
=========================================  ===============  ===============

The lanes' own trees add 0.83 to 0.96 ns at the slow corner, so their
registers are clocked 2.88 to 3.04 ns after the pad against 2.82 to 2.97 ns for
the top's own. The largest clock pin slew, 0.145 ns at the slow corner, is at a
register of the top. The ``out_clk`` port itself shows a 1.83 ns slew into the
board's 10 pF, which is not a clock pin.

The script still stops on a clock without sinks. A copy of the lane's shift
constraints with an added clock on ``lane_id[0]`` gave::

  Error: clock_tree_report.tcl, 163 clocks without sinks: stray

On the two-lane reference build the ``func`` figures of both levels equal
the table and skews of *PATINA-BF integration notes*, section Clock trees.
In ``shift`` ``clk`` reaches 4,169 registers at ``patina`` (4,034 + 55 + 80)
with 2.290 / 2.408 / 2.473 ns and 0.182 ns of skew at the slow corner, as in
``func``, and ``bf_lane`` is unchanged.

Extra DRC rules at the top
--------------------------

``make drc-extra-patina_x4`` is the derivative's copy of ``make
drc-extra-patina``: the DRC check alone, three jobs, from a copy of
``signoff/patina_x4.toml`` with ``extra_rules = true``, into
``build/signoff/patina_x4.extra``. It ran on the reference GDS (the GDS of the
whole run above, same hash) in 38 minutes, beside the other steps of this
record. The verdict lines are in ``runs/signoff/patina_x4_extra_rules.txt``::

  PASS  drc          3 of 3 items passed, 2266 s
          note: black boxes, not checked inside: bf_lane_x4 (passed in .../signoff/bf_lane_x4/report.json)
          note: not counted: 841 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

No rule file has a marker outside the kit's cells and the lanes, and Pad.dR has
none. We counted the markers of every rule file with a throw-away script, and
placed each marker other than Pad.fR against the lanes' outlines in the final
DEF:

================================  =======  ==============================================
rule                              markers  where
================================  =======  ==============================================
Pad.fR_M2 to Pad.fR_TM2           841      where each bond pad meets its I/O cell, inside
                                           the kit's cells, not counted by sign-off
M2.d, M3.d, M4.d, M5.d (min.      701      inside the four lanes (127 to 149 of M2.d in
area)                                      each), not counted by sign-off
M2.a, M2.b (width, space)         23       inside the four lanes, not counted by sign-off
================================  =======  ==============================================

The Pad.fR count is that of the two-lane chip, whose pad ring is the same. The
lanes' markers are of the kinds that the two-lane chip's runs found in its two
lanes (641 area and ten width and space markers in run record *Bond pads clear
of the seal ring*). Run record *The kit's extra DRC rules at the top* traced
them to sign-off's reduced view of a black-box lane. The lane's own whole run
ran the same extra rule files on the same lane GDS (same hash) and has no
marker in any of its reports. We did not trace the derivative's lane markers
one by one.

Bond pads and seal ring
-----------------------

The extra rules report Pad.dR only where an opening is under 25 um, so the
margin needs a measurement of its own. ``flow/pad_seal_distance.py`` (``make
pad-seal-patina_x4``) takes the pad openings and the seal ring's Activ as the
kit's rule does (Passiv inside dfpad, and Activ inside EdgeSeal), measures each
opening's Euclidean distance to the ring and gives the narrowest on each edge.
It fails if any opening is under 25 um. It takes 47 s.

=====  ========  =======================  =======================
edge   openings  ``patina``               ``patina_x4``
=====  ========  =======================  =======================
west   20        25.73 um                 25.73 um
east   24        26.54 um                 25.98 um
north  11        25.98 um                 26.57 um
south  9         25.73 um                 25.73 um
=====  ========  =======================  =======================

The ``patina`` column, from the two-lane reference GDS, reproduces release
1.1's 25.7, 26.5 and 26.0 um (run record *Bond pads clear of the seal ring*).
On the derivative the east and north figures trade places. The pad rows snap to
whole microns from the die's origin, and the derivative's die leaves the east
row 0.56 um further out and the north row 0.60 um further in than the two-lane
die does. Every opening of the derivative is 0.73 um or more above the kit's
recommendation.

The check was seen to fail on a copy of the derivative's GDS with a Passiv and
dfpad box added at 50 um from the west die edge::

  west   20 openings, narrowest 13.60 um at 88.93, 1508.57, 1 under 25 um
  FAIL  narrowest pad opening to seal ring Activ 13.60 um, 1 under 25 um

Die corner
----------

``make corner-picture-x4`` draws the derivative's south-west corner into
``build/patina_x4/corner.png``, with the layers and window of ``make
corner-picture``. The copy in ``doc/images/patina_x4_corner.png`` is from the
reference GDS. It matches the two-lane chip's corner of release 1.1, since
both have the same pad ring, seal ring and core ring.

Not run
-------

- The release build, its whole runs and the views, clock trees, extra rules and
  pad measurement on it. Every figure here is of the layout of ``a0d80d7``.
- ``make views-x4`` and ``make clock-tree-x4`` from a clean checkout. Both ran
  on a copy of the reference build.
- ``make clock-tree-two-lane`` and ``make views`` on the two-lane chip's release
  build. Both ran on a copy of the two-lane reference build only.
- A timing run of the handed-off views in ``shift``, of the lane's views on
  their own, and of the two-lane chip's views.
