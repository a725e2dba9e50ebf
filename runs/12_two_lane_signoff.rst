Two-lane sign-off
=================

``make signoff`` ran on a clean checkout of commit ``cdc00e0``, with the locked limits beside it, in 45
minutes at eight threads. Both levels give SIGNOFF PASS, and our own checks and the gate-level scripts pass::

   SIGNOFF PASS bf_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  lvs          27 of 27 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1683 s
   SIGNOFF PASS patina: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  checks
   PASS  scan-sim
   PASS  xprop-sim
   PASS  flat-timing
   6 passed, 0 failed

The three fixes of ``11_two_lane_whole_runs.rst`` cleared every DRC marker of the run before, and our
TopMetal2 check now finds 0 violations against 11. The layout's timing, drop and density figures are the same
as in that run, because the changes touched only the seal ring, the fill and the Metal5 straps over the
lane's banks. The kit's extra DRC rules were not run at the top (``[decks] extra_rules`` is false above 10,000
cells), and 841 Pad.fR markers inside the pad cells, a recommended rule, are not counted.

=========================================  ===============================  ===============================
figure                                     bf_lane                          patina
=========================================  ===============================  ===============================
setup, slow corner, func                   +1.553 ns                        +0.031 ns
hold, fast corner                          +0.068 ns                        +0.063 ns
static IR drop, VDD and VSS                0.030% and 0.017% (limit 1%)     0.338% and 0.288% (limit 2%)
power, typical corner, workload            11.84 mW                         38.81 mW
synthesized cells                          5,453                            20,677
cell area                                  106,424 um2                      463,022 um2
wire length                                407,868 um                       1,493,670 um
=========================================  ===============================  ===============================

=====================================================  ================================================
our own check                                          result
=====================================================  ================================================
IR drop summed over the levels                         0.351% at worst (VDD, ``u_lane0``), limit 3%
DC current density                                     every segment placed, worst TopMetal1 1.53 mA/um
TopMetal2 wide-line spacing                            0 violations at both levels
utilization                                            52.07%, die aspect 1.000
sensor keep-out and separate supply                    pass
scan shift                                             12 chains of 465 or 466, each shifts exactly
four-state reset simulation                            no control output unknown, out_data zero
flat timing, func, slow / fast                         setup +0.012 ns / hold +0.053 ns
flat timing, shift, slow / fast                        setup +1.308 ns / hold +0.046 ns
sensor interface                                       setup 269.6 ns, hold 306.5 ns
=====================================================  ================================================

The picture in the README is this build's ``build/patina/final.png``, which ``flow/picture.tcl`` draws.
