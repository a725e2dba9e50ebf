First whole two-lane runs
=========================

``make signoff`` ran on a clean checkout of commit ``50ef3fc`` in 58 minutes at eight threads, with the
locked limits beside the checkout so that lock was judged. The lane gave SIGNOFF PASS (28 checks). The top
passed 29 checks and failed DRC, and our own TopMetal2 spacing check failed on the same shapes.

::

   SIGNOFF PASS bf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   FAIL  drc          3 of 7 items passed, 2223 s
         fail rule/M4Fil.c: 8 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um' at (590.96, 2717.91) ...
         fail rule/M5Fil.c: 8 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' at (548.00, 2717.91) ...
         fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ... 25.00' at (1600.00, 2000.00)
         fail rule/TM2.bR: 11 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...' at (464.00, 3014.20) ...
   SIGNOFF FAIL patina (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

LVS passed (27 items, 33 minutes), with the seal ring clear of the bond pads, and so did Pas.b, Activ and
GatPoly density and every other metal window.

Causes
------

- TM2.bR. The kit's seal ring script draws the width it is given along y and the height along x. On the
  3,052.80 x 3,054.24 um die its cell came out 3,054.24 um wide and 3,052.80 um tall, so the north ring's
  TopMetal2 stood 4.4 um from the bond pads and the east ring lay 1.44 um past the die edge. A square die hid
  this at four lanes. The Makefile now passes the two crossed, with the reason.
- M4Fil.c and M5Fil.c. Sign-off draws the sensor's LEF obstructions over its whole outline, and the kit's fill
  squares stood 0.18 um above its north edge, in the strip up to the core edge. The nofill mark now reaches
  1 um beyond the sensor.
- M5Fil.h. The window from (1200, 1600) to (2000, 2400), over lane 1, held 158,751 um2 of Metal5 in
  640,000 (24.8%). No fill reaches into the lane, and over its banks the only Metal5 is the grid's straps,
  2 um wide at 16 um for each net. They are 3 um wide now (37.5% over the banks).

Figures
-------

=========================================  ===============================  ===============================
figure                                     bf_lane                          patina
=========================================  ===============================  ===============================
setup, slow corner, func                   +1.553 ns                        +0.031 ns
hold, fast corner                          +0.068 ns                        +0.063 ns
static IR drop, VDD and VSS                0.030% and 0.017% (limit 1%)     0.338% and 0.288% (limit 2%)
power, typical corner, workload            11.84 mW                         38.81 mW
synthesized cells                          5,453                            20,677
cell area                                  106,424 um2                      463,022 um2
=========================================  ===============================  ===============================

Our own checks on the same build: DC current density passed at both levels with every supply segment placed
(301,342 VDD and 288,637 VSS at the top, worst TopMetal1 1.53 mA/um against 15); IR drop summed over the
levels 0.351% at worst (VDD, ``u_lane0``); utilization 52.07%; the sensor's keep-out and separate supply,
the scan shift through every chain and the four-state reset simulation passed. Flat timing with both lanes'
netlists and sign-off's parasitics passed in both modes (func slow setup +0.012 ns, fast hold +0.053 ns),
and the sensor interface has 269.6 ns of setup and 306.5 ns of hold slack at the worst corner.
