Release 1.1
===========

Release 1.1 changes the top's pad ring and core ring, the Activ fill outside
the I/O cells, the GDS merge, the SPI input constraints, the standard-cell
Liberty that synthesis reads and the lane's bench. The RTL changed only in the
``disable iff`` of one assertion in ``history``.

``make signoff SIGNOFF_FLAGS=--record`` ran at eight threads (six sign-off
jobs) from a clean checkout of commit ``d15ee18`` into an empty build folder:
both levels to GDS in about 20 minutes, then the whole sign-off runs, our own
checks, scan shift, the four-state reset simulation and flat timing in about
50 minutes. The layout databases equal those of the working build that the
closure runs used (same DEF hashes at both levels). ``signoff run --release``
then ran at both levels on commit ``270aaca``, which adds the recorded figures,
records and a tools note, in the same build folder. The kit's extra DRC rules
ran alone on the same GDS, beside the release runs.

Whole runs
----------

::

  SIGNOFF PASS bf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS patina: 31 passed; not applicable: frozen, faults, record
  6 passed, 0 failed

The ``record`` check wrote ``runs/signoff.csv`` in these runs and compared
nothing, so it counts only in the release runs below.

=======================================  ====================  ===================
figure                                   release 1.0           release 1.1
=======================================  ====================  ===================
top setup, slow corner                   +0.034 ns             +1.280 ns
top hold, fast corner                    +0.082 ns             +0.079 ns
lane setup / hold                        +1.558 / +0.048 ns    +1.498 / +0.059 ns
flat timing, func setup / hold           +0.034 / +0.051 ns    +1.280 / +0.064 ns
flat timing, shift setup / hold          +1.938 / +0.051 ns    +2.270 / +0.064 ns
top cells (sign-off count)               19,922                19,933
lane cells (sign-off count)              5,453                 5,475
top wire length                          1,416,400 um          1,440,100 um
top power, typical                       38.59 mW              38.56 mW
lane power, typical                      11.87 mW              11.80 mW
static IR drop, top VDD                  0.321%                0.567%
static IR drop, lane VDD                 0.030%                0.021%
IR drop summed over the levels           0.350%                0.579%
utilization                              51.90%                51.86%
Activ density (limit 35%)                36.13%                37.94%
lane mutants, whole run                  26/30, 11/12          27/30, 12/12
top mutants, all / control               28/30, 16/20          28/30, 16/20
sensor slack setup / hold (worst)        269.9 / 306.2 ns      269.8 / 306.2 ns
=======================================  ====================  ===================

The top's worst setup path is now the recovery of ``spi_cs_n`` into the SPI
target (+1.280 ns), since ``spi_mosi`` no longer carries a hold window at the
sampling edge (run record *SPI input window*). The top's own clock paths have
more: the worst ``clk`` setup is above 2 ns. The lane lost 60 ps of setup and
gained 11 ps of hold with the platform's Liberty in synthesis, which changed
both netlists (the lane from 5,453 to 5,475 cells in sign-off's count). We did
not trace the change path by path.

The IR drop rose with the narrower core ring and stays far inside the top's
2% share (run record *Bond pads clear of the seal ring*). The lane check of
``make checks`` compared 65 layers of both lanes with the lane's GDS and found
no difference::

  NOTE  bf_lane: 65 layers compared, 34249439 shapes in the chip, 34249439 in the lane, flat
  PASS  bf_lane in build/patina/final.gds equals bf_lane in build/bf_lane/final.gds (0 differences)

Release runs
------------

::

  SIGNOFF PASS bf_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina: 32 passed; not applicable: frozen, faults

Both release runs pass, in 10 and 33 minutes. The ``record`` check held every
figure of both levels to ``runs/signoff.csv`` (18 and 21 items). At a release
only the top's testbench judges the lane's mutants, and it catches 26 of 30
and 11 of 12 control mutants. The survivors are lane 17, 27, 28, 33 and 96 and
top 6, 25, 93, 96, 100 and 108, each with its reason in
``doc/verification.rst``. The lane's own bench catches 33 and 96 in the whole
runs. The top's DRC notes that the kit's extra rules were not run, as for every
release of over 10,000 cells. The verdict lines are in
``runs/signoff/bf_lane_release.txt`` and ``runs/signoff/patina_release.txt``.

Extra DRC rules
---------------

The DRC check alone with the kit's extra rules (the commands of ``make
drc-extra-patina``, three jobs, 42 minutes) on the release GDS passes::

  PASS  drc          3 of 3 items passed, 2541 s
          note: not counted: 841 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Pad.dR has no marker, and every extra rule file is empty outside the lanes.
As at release 1.0, the files also hold 641 Metal2 to Metal5 minimum-area
markers and ten Metal2 width and space markers inside sign-off's view of the
lanes, which it does not count (run record *The kit's extra DRC rules at the
top*). The verdict lines are in ``runs/signoff/patina_extra_rules.txt``.

Views and clock trees
---------------------

``make clock-tree`` measured both levels at both corners on this build
(figures in ``doc/integration.rst``). ``make views`` built the 28 hand-off
files from the same build in 5 seconds.

Not run
-------

- The flow's extracted timing was not compared with sign-off's again.
- The typical corner is timed by sign-off but not reported here.
