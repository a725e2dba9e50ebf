First whole sign-off runs
=========================

Both levels were built from a clean checkout with ``make layout`` (10.5
minutes at eight threads, of which the top's metal fill took seven) and
signed off whole, the lane first, with ``--record``. The lane's run took 7
minutes and the top's 40, with the kit's extra DRC rules left out at the top
as a release over 10,000 cells does.

Lane
----

Every check passes::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bf_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Lock was not applicable only because the build folder's checkout had no copy
of the locked limits beside it. The worst setup is +1.530 ns on the rounding
path at the slow corner, hold +0.070 ns into the high bank's write data at
the fast corner, and the drop 0.044% on VDD.

Top
---

Twenty-five checks pass, among them slack (45 of 45, setup +0.067 ns on
``spi_mosi``, hold +0.091 ns), gatesim, power (66.35 mW), ir (VDD 0.82%,
VSS 0.30%), crossings, clocks, electrical and routing. Four do not::

   FAIL  equiv   fail macros: 8 of 830 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], ...
   FAIL  rtl     fail registers: 103 of 4156 registers' next states differ from the RTL: u_weight_gen.scale_set_q, ...
   OPEN  drc     rule/AFil.g 1, M1Fil.h 2, M2Fil.h 4, M3Fil.h 4, M4Fil.h 2, M5Fil.h 4, Pas.b 87
   OPEN  lvs     shorts: every port with VDD and VSS; devices: 64 outside the netlist's cells

The equivalence and RTL checks failed on the configuration, not the layout.
The stitch drives the lanes' ``scan_in`` pins, which the RTL ties low, and
synthesis moves the weight generator's taper register into the taper
multiply and the last CORDIC stages. With the lanes' scan inputs held at 0
and those registers listed as moved, both pass on the same layout::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed

DRC and LVS fail on the die margin and the fill. The kit's seal ring runs
over every bond pad (Pas.b, the LVS shorts and the 64 devices), the fill
leaves out Activ (AFil.g at 33.73%), and the 800 um windows over the west
column, which the history banks and their halos fill, hold under 25% metal.
The fix is a die of 3,114 um with the pad ring 12 um further in, Activ fill
of our own and fill around the history banks. It is not made yet.

Our own checks on the same build: IR drop over the levels 0.86% at most
(VDD, ``u_lane2``); TopMetal2 spacing, utilization (52.67%), the sensor's
keep-out and its separate supply pass; scan shift (14 chains), the reset
simulation and flat timing (setup +0.046 ns, hold +0.058 ns, sensor
interface setup 270.4 ns and hold 306.1 ns) pass. DC current density passes
at the lane and fails at the top, where about 23,000 of the 310,000 supply
segments of the drop solution, on Metal2 at the pad ring, lie on no shape of
the DEF; every segment that it placed is within its limit.
