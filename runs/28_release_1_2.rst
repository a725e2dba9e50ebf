Release 1.2
===========

Release 1.2 holds both products. The design changed in the frame timer alone,
which now misses a period whose channel 63 pair does not arrive in its window,
and in the ``ID`` value of each product's package. The lanes' RTL did not
change. The flow now extracts with OpenROAD as sign-off does, every layout
stage's stamp holds the views of the blocks it places, and the derivative's
top routes with Metal2 at 0.4 of its capacity.

The run
-------

We cloned commit ``120afd8`` into an empty checkout with an empty build folder
and ran ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``.
Both products went from RTL to GDS in 22 minutes. The two-lane chip's
release runs and all its own steps passed. The derivative lane's release run
failed ``gatesim`` in all 24 runs::

  fail synth/test=workload,seed=1: fails from seed2, ones: %Error: weight_gen.sv:573: Assertion failed in
    patina_x4_tb.dut.u_weight_gen.g_beam_unbroken.beam_unbroken: 'assert' failed.
  SIGNOFF FAIL bf_lane_x4 (not signed off): 28 passed; failed: gatesim

The lane's gate-level runs start the RTL top from random register values, and
``beam_unbroken``, added for a mutant's reason, fired at the first edge before
reset. We stopped the run during the derivative top's release run, whose
``levels`` check needs a passing lane. Two commits followed, and neither
touches a layout input:

- ``53b196c`` changes only the four-state reset simulation
  (``checks/gate``), which had expected the two-lane ``ID`` at both products.
  Run on the derivative's netlist before the change it failed with
  ``FAIL SPI read after reset: ID 5044``.
- ``5fea9f7`` adds ``$past(rst_n, 33)`` to the three assertions that hold
  only at four lanes, in ``weight_gen`` and ``frame_timer``, as the other
  assertions have. Synthesis drops assertions, so no netlist changed. The
  lane's ``gatesim`` then passed 24 of 24 on the same build.

Both were pulled into the same checkout, and there ``make signoff-x4`` and
then ``make signoff-two-lane``, each with ``THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release``, synthesized the tops again to the same netlists,
reran no layout stage, and made every release run and own step of both
products on ``5fea9f7``.

Verdicts
--------

::

  SIGNOFF PASS bf_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina: 32 passed; not applicable: frozen, faults
  SIGNOFF PASS bf_lane_x4: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina_x4: 32 passed; not applicable: frozen, faults

The verdict lines of each run are in ``runs/signoff/*_release.txt``. Our own
steps::

  make signoff-x4         PASS signoff-bf_lane_x4, signoff-patina_x4, checks-x4, scan-sim-x4,
                          xprop-sim-x4, lane-gate-sim-x4, flat-timing-x4: 7 passed, 0 failed
  make signoff-two-lane   PASS signoff-bf_lane, signoff-patina, checks, scan-sim, xprop-sim,
                          lane-gate-sim, flat-timing: 7 passed, 0 failed

The release runs on ``120afd8`` had given the same verdicts and figures at
``bf_lane`` and ``patina``, and the two-lane steps had all passed there too.
``patina_x4`` includes the die-area goal (9,747,073 um2, at most 9,750,000)
with the bench's four goals and the aspect ratio. Flat timing of each top
with its lanes' netlists:

=========  ======  ==================  ==================
product    mode    setup, slow (ns)    hold, fast (ns)
=========  ======  ==================  ==================
patina     func    +0.668              +0.065
patina     shift   +1.352              +0.065
patina_x4  func    +0.753              +0.077
patina_x4  shift   +1.415              +0.077
=========  ======  ==================  ==================

Scan shift moved every bit through all 12 chains of each top (465/466 and
593/594 registers) and both chains of each lane. The four-state reset run read
``ID`` 0x5042 and 0x5044 after the shortest reset, with every control output
known. The lanes' own benches passed on their final netlists at lane ids 0 and
1 and 0 to 3. Utilization is 51.83% and 52.48%, and the IR drop summed over
the levels is at most 0.576% (two lanes) and 1.166% (four lanes, VDD at
``u_lane3``).

Every final DEF of this build equals that of a build from scratch of
``120afd8``'s flow made earlier on the same machine, so the layouts repeat at
eight threads. The GDS files differ only in their time stamps.

Recorded figures
----------------

``record`` compared each level's figures with ``runs/signoff.csv`` and all
passed. Before the run, that file's rows were those of release 1.1 and of the
derivative's first pass, except the figures below, which moved beyond the 2%
tolerance and were recorded again from layouts of this release's design
(``--only slack,exceptions --record``). The comparison with release 1.1's rows
came from ``signoff run --only size,placement,routing,slack,exceptions,record``
on a build from scratch of ``120afd8``'s design:

=============================  ===============  ===============  ======================================
figure                         before           release 1.2      cause
=============================  ===============  ===============  ======================================
``patina`` setup slack         +1.280 ns        +0.669 ns        ``spi_cs_n`` recovery into the SPI
                                                                 target, a longer reset tree
``patina`` hold slack          +0.079 ns        +0.086 ns        placement
``patina`` excepted endpoints  8,852            8,906            the new frame timer logic and repair
``patina_x4`` setup slack      +1.085 ns        +0.753 ns        ``spi_cs_n`` recovery, as above
``patina_x4`` hold slack       +0.097 ns        +0.098 ns        placement
=============================  ===============  ===============  ======================================

The synthesis counts grew by 30 cells at the two-lane top (19,963) and by 36
at the derivative's (19,498), which is the frame timer's check. Every other
figure of all four levels lies within 2% of its row, and the lanes' figures
equal their rows. At both tops the SPI target and the register file were
placed about 350 um further from their pads than before, which lengthens the
buffer tree from the ``spi_cs_n`` pad to the SPI target's 53 reset pins. The
top's own ``clk`` paths keep more than 2.2 ns.

The first recorded two-lane figures of this round came from a working build
whose top had been placed before the lane's views changed: from ``4cd472b`` a
stage depended on its stamp alone, and only the floorplan's stamp held the
views. ``120afd8`` puts them into every stage's stamp, and the two-lane top's
figures were recorded again from a build from scratch.

Flow against sign-off
---------------------

``flow/timing_gap.py`` on this build, ``func``, setup and hold at both
corners, finds no path group outside 30 ps at any level. The largest gaps are
29 ps and 21 ps in the derivative lane's ``clk`` setup at the fast and slow
corners, where the flow's worst path is a forwarded bus output whose delay
counts from a register's clock pin, and 19 ps in the two-lane lane's fast
``clk`` setup. Every group of both tops agrees within 4 ps. Before the
flow's extraction changed, the tops' ``clk`` setup was about 100 ps
pessimistic (run record *Extraction and the derivative lane's repair
buffers*).

Extra DRC rules and the die corner
----------------------------------

The DRC check alone with the kit's extra rules (the commands of ``make
drc-extra-patina`` and ``make drc-extra-patina_x4``, three jobs each) ran on
the release GDS files beside the release runs. On the derivative the first
attempt ended after 8,330 s when the machine ran out of memory and killed one
of its KLayout processes (``error run: klayout exited with -9``), and it was
started again with no other run beside it. It passed in 47 minutes::

  PASS  drc          3 of 3 items passed, 2803 s
          note: not counted: 841 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Pad.dR has no marker. As in the first pass, the rule files also hold 701
minimum-area markers, all inside the four lanes, which sign-off does not count
at the top. The verdict lines are in ``runs/signoff/patina_x4_extra_rules.txt``.
The two-lane top's run ended the same way (``klayout exited with -9`` after
9,418 s) and was started again at two jobs beside the derivative's.
We stopped it unfinished to close the release, so the extra rules stay open
on the two-lane top (see the pending rows).

``make pad-seal-patina_x4`` measured the derivative's release GDS: the
narrowest bond pad opening lies 25.73 um from the seal ring's Activ (west and
south), 25.98 um on the east side and 26.57 um on the north, with none under
the kit's 25 um. The two-lane release GDS gives 25.73, 26.54 and 25.98 um.
The derivative's corner is in ``doc/images/patina_x4_corner.png``.

Clock trees
-----------

``make clock-tree`` on this build, mode by mode and corner by corner, without
derates (insertion in ns, min / mean / max, then skew and the largest slew at
a clock pin):

=============  =======  ============  =========  ======================  ======  ======  ======================  ======  ======
level          mode     clock         registers  slow                    skew    slew    fast                    skew    slew
=============  =======  ============  =========  ======================  ======  ======  ======================  ======  ======
bf_lane        both     ``clk``       707        1.091 / 1.132 / 1.181   0.090   0.131   0.426 / 0.447 / 0.476   0.051   0.056
patina         func     ``clk``       4,035      2.223 / 2.302 / 2.403   0.181   0.142   0.895 / 0.957 / 0.990   0.095   0.062
patina         shift    ``clk``       4,170      2.203 / 2.301 / 2.403   0.200   0.142   0.892 / 0.956 / 0.990   0.098   0.062
patina         func     ``in_clk``    55         1.220 / 1.237 / 1.277   0.057   0.093   0.500 / 0.517 / 0.522   0.022   0.041
patina         func     ``spi_sclk``  80         1.135 / 1.165 / 1.183   0.048   0.120   0.464 / 0.476 / 0.485   0.020   0.051
bf_lane_x4     both     ``clk``       754        0.833 / 0.887 / 0.957   0.124   0.138   0.318 / 0.340 / 0.370   0.052   0.059
patina_x4      func     ``clk``       3,970      2.688 / 2.841 / 2.947   0.259   0.151   1.063 / 1.154 / 1.185   0.122   0.072
patina_x4      shift    ``clk``       4,105      2.688 / 2.839 / 2.947   0.259   0.151   1.063 / 1.154 / 1.185   0.122   0.072
patina_x4      func     ``in_clk``    55         1.512 / 1.524 / 1.575   0.063   0.058   0.629 / 0.637 / 0.661   0.032   0.026
patina_x4      func     ``spi_sclk``  80         1.084 / 1.119 / 1.124   0.040   0.065   0.444 / 0.462 / 0.465   0.021   0.027
=============  =======  ============  =========  ======================  ======  ======  ======================  ======  ======

In ``shift`` the test muxes put every register on the ``clk`` pad, which is
why ``clk`` reaches more registers there. The derivative's top ``clk`` tree
has 0.259 ns of skew at the slow corner against 0.181 ns in the two-lane top,
over a die 60 um wider and a west column that reaches the four lanes' clock
pins at 1.90 to 2.01 ns. Both pass sign-off's clock checks.

Mutants at the release
----------------------

At a release only the top's testbench judges a lane's mutants.

=============  ============  ================  ====================================================
level          all           control           survivors
=============  ============  ================  ====================================================
patina         27 of 30      16 of 20          6, 15, 25; control 93, 99, 107, 108
bf_lane        26 of 30      11 of 12          16, 26, 27, 35; control 96
patina_x4      26 of 30      16 of 20          6, 7, 16, 29; control 92, 96, 107, 108
bf_lane_x4     29 of 30      15 of 20          32; control 94, 96, 104, 109, 110
=============  ============  ================  ====================================================

The bars are 85% of all and 70% of the control mutants. The two-lane lane now
meets its bar, since the bank model catches bank 2 read in quarter 3 (33 in
the earlier draw). The reason for each survivor is in *PATINA-BF
verification*, section Mutants and the sections on the derivative. The
reasons for ``patina`` 15, 99 and 108 and ``patina_x4`` 7, 92, 96 and 107 come
from reading the RTL, and ``patina_x4`` 6 has none. These stand in
``signoff/pending`` as rows of the project's own.

Not run
-------

- The typical corner is timed by sign-off but not reported here.
- Flat timing and the gate-level scripts ran in mode ``func`` and ``shift``
  as before. The derivative's lane was not flat-timed alone.
