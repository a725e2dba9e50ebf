Four-lane derivative signed off whole
=====================================

``make signoff-x4 SIGNOFF_FLAGS=--record`` ran at eight threads (eight sign-off jobs) from a clean
checkout of commit ``a0d80d7`` into an empty build folder: both derivative levels to GDS, the sign-off
command at each level, and our own checks carried over to four lanes. The design files are those of
the first full pass (run record *Four-lane top to GDS and its first whole run*) with two assertions
corrected and the testbenches finished (*PATINA-BF verification*, section Four-lane derivative). The
final DEFs of both levels equal those of the first full pass byte for byte.

::

  SIGNOFF PASS bf_lane_x4: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS patina_x4: 31 passed; not applicable: frozen, faults, record
  PASS  signoff-bf_lane_x4, signoff-patina_x4, checks-x4, scan-sim-x4, xprop-sim-x4, flat-timing-x4
  6 passed, 0 failed

The ``record`` check wrote the levels' first rows into ``runs/signoff.csv`` and compared nothing, so it
counts only in later runs. The verdict lines are in ``runs/signoff/``.

==========================================  ==================  ==================
figure                                      ``bf_lane_x4``      ``patina_x4``
==========================================  ==================  ==================
setup slack, slow corner, func              +0.945 ns           +1.085 ns
hold slack, fast corner                     +0.077 ns           +0.097 ns
cells (sign-off's count)                    5,555               19,462
cell area                                   105,406 um2         448,828 um2
die                                         720.00 x 997.92 um  3,114.24 x 3,129.84 um
wire length                                 326,700 um          1,791,580 um
power, typical, on the workload             11.96 mW            67.18 mW
static IR drop, worst rail                  0.038%              1.131% (VDD)
coverage, lines and branches                100% and 100%       99.8% and 99.5%
mutants, all and control                    29/30 and 19/20     27/30 and 17/20
DRC and LVS                                 clean               clean
==========================================  ==================  ==================

The bench's figures at the top: 2,048 cycles per frame, latency 53 cycles (52 to 53), spread 2 cycles,
and the worst refill 9,632 cycles. Our own checks:

- Utilization 52.43% (870,451 um2 of cells of all levels and 2,295,200 um2 of SRAMs and sensor, over
  2,449.92 x 2,464.56 um of core).
- IR drop summed over the levels at most 1.166% (VDD, ``u_lane3``), against 3%.
- DC current density and TopMetal2 spacing pass at both levels. Each of the four lanes in the chip's GDS
  equals the lane's GDS (65 layers, no difference). The sensor keep-out is empty, and its supply is
  apart from the core grid.
- Twelve chains of 593 or 594 registers shift at the top, and each lane's two chains of 377.
- No control output is unknown after reset.
- Flat timing of the top with its four lanes: func +0.946 / +0.269 ns at the slow corner and
  +1.733 / +0.076 ns at the fast one, shift +2.660 / +0.269 and +2.101 / +0.076 ns. The sensor interface
  has 270.1 ns of setup and 306.5 ns of hold.

Not run: the kit's extra DRC rules at the top, the release runs and the hand-off views.
