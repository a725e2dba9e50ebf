Release 1.0
===========

The closure changes (runs 13 to 17) were built with ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads into an empty build folder, from a
clean checkout of commit ``8ea7c07``: both levels to GDS in 10 minutes, then
the whole sign-off runs, our own checks, scan shift, the four-state reset
simulation and flat timing in 40 minutes. ``make signoff`` then ran again on a
clean checkout of commit ``e2bb36c`` in the same build folder, where no layout
input had changed, so every stage was kept and only the checks ran (40
minutes). ``signoff run --release`` then ran at both levels on commit
``4cd7668``, which adds only the recorded figures, records and documents, in
the same build folder.

A first ``make signoff`` on commit ``8ea7c07`` passed every step but the top's
``gatesim``: at the end of ``sensor_reset`` the bench required all of
``out_data`` to be zero in test mode, which only the RTL's tied-low scan tails
give. On the final netlist ``out_data[0]`` showed its chain's last register, as
the interface states. The check now covers ``out_clk``, ``out_frame`` and
``out_data[15:12]``, and raises ``test_mode`` inside an ``out_clk`` pulse
(commit ``e2bb36c``). The layout was not rebuilt, since no input of it changed.

Whole runs
----------

::

  SIGNOFF PASS bf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS patina: 31 passed; not applicable: frozen, faults, record
  6 passed, 0 failed

=======================================  ====================  ===================
figure                                   before (``cdc00e0``)  release
=======================================  ====================  ===================
top setup, slow corner                   +0.031 ns             +0.034 ns
top hold, fast corner                    +0.063 ns             +0.082 ns
lane setup / hold                        +1.553 / +0.068 ns    +1.558 / +0.048 ns
flat timing, func setup / hold           +0.012 / +0.053 ns    +0.034 / +0.051 ns
flat timing, shift setup / hold          +1.308 / +0.046 ns    +1.938 / +0.051 ns
burst enable data checks                 not timed             pass
top cells (sign-off count)               20,677                19,922
top wire length                          n/a                   1,416,400 um
top power, typical                       38.81 mW              38.59 mW
lane power, typical                      11.84 mW              11.87 mW
static IR drop, top VDD                  0.338%                0.321%
IR drop summed over the levels           0.351%                0.350%
utilization                              52.07%                51.90%
top mutants, all / control               27/30, 16/20          28/30, 16/20
lane mutants, top bench alone            26/30, 8/12           26/30, 11/12
sensor slack setup / hold (worst)        269.6 / 306.5 ns      269.9 / 306.2 ns
=======================================  ====================  ===================

The lane's own hold slack fell by 20 ps after the flow's timing moved to
sign-off's Liberty and corner capacitance (run 17), and the top's own cell
count by about 750 against the synthesis of ``cdc00e0``. Synthesis of the top
reads the RTL, its constraints and the lane's timing views, and all three
changed. We did not trace either change further.

Release runs
------------

::

  SIGNOFF PASS bf_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina: 32 passed; not applicable: frozen, faults

Both release runs pass, in 7 and 35 minutes. At a release only the top's
testbench judges the lane's mutants, and it catches 26 of 30 and 11 of 12
control mutants, against 8 of 12 before the lane-port assertions. The
survivors are those listed in ``doc/verification.rst`` (top 6, 25, 93, 96,
100, 108, lane 17, 27, 28, 33, 96). The ``record`` check holds every main
figure within 2% of ``runs/signoff.csv``. The top's DRC notes that the kit's
extra rules were not run, as for every release of over 10,000 cells. The lane
release, and the top's until its first seconds, ran with a newer
``flow/clock_tree_report.tcl`` in the working tree, which no check reads. The verdict lines are in
``runs/signoff/bf_lane_release.txt`` and ``runs/signoff/patina_release.txt``.

Views and clock trees
---------------------

``make views`` built the 28 hand-off files from the same build in 5 seconds,
and ``make clock-tree`` measured both levels at both corners (figures in
``doc/integration.rst``).

Not run
-------

The extra DRC rules of the kit were run on this layout by ``make
drc-extra-patina`` and not as part of the whole run (run 17). The release runs
leave them out at the top, as the sign-off command does for a top of over
10,000 cells.
