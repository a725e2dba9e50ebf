Release 1.4
===========

Release 1.3's RTL had three defects, found at the pins of both products and
filed together: a lock during a refill restarted it with the host's newer
parameters, the two-lane generator left write slots idle in the middle of a
quarter, and three assertions fired in scan shift. Each is mended in the RTL,
each has a test that fails on release 1.3's RTL, and both products are laid
out again, so release 1.4 carries the refill-restart flag as RTL instead of as
a metal fix.

The defects
-----------

**A lock restart took the live registers.** ``weight_gen`` restarts a busy
refill at a lock, and at that restart it loaded the parameter latch, the
divider's divisor, the beam angles and the sector offsets from the register
file, which may already hold the next ping's values. The latch now loads at
the ping alone and holds the sound speed too (16 registers more), and a
restart takes the latched values. ``lock_parameters`` writes another set of
all six parameters during the refill and then locks, after reset and at a
relock.

**The sine engine and the pick disagreed.** The engine ordered its phase-step
requests by the window of a beam that would start at the request, while the
pick decides when the beam in flight has ended. A request made during a beam
thus served the sets in the wrong order near a window boundary, the picked set
had no step ready, and the straddle rule then passed the turn to another set.
The engine now counts the channels that the beam in flight has still to issue.
``ping_phase`` pings at slot 2848, at each phase from 791 to 806 slots into a
quarter and at 16 phases across it, with the bank model judging every beam's
start.

**Assertions in scan shift.** ``scan_en`` opens every clock gate, so the lanes'
result registers load in every cycle, and test mode holds ``ts_clk`` low.
``lane0_beam_held``, ``lane1_beam_held`` and ``capture_phase`` (which guards the
func mode's ``ts_clk`` multicycle paths) are now off while ``test_mode`` is
high. At gate level the shift moves scan data through ``ts_start``, which the
sensor model's launch-window check reported with no clock edge to sample it;
the model now judges a start at the edge that samples it.
``make sensor-model-check`` runs an on-time, a late and a held launch. With
release 1.3's model the held launch failed::

  FAIL  sensor model, held launch: fail, expected pass
  ERROR: views/temp_sensor_model.sv:122: temp_sensor: start moved 100.000 ns after the falling clock edge, outside its launch window

and with the new model all three give what they must, the late launch still
reported (``start moved 100.000 ns after the falling clock edge``).
``scan_shift`` brings the chip up, then raises ``test_mode`` and ``scan_en``
from a reset and drives the inputs as shift allows.

We ran the three new runs alone (``signoff run --only bench``, with the
bench's run list cut to them) on a scratch copy of ``8c1f692`` whose
generator, output port, sensor interface and sensor model were those of
``a0f52f9``, the tree with the flag and without these mends:

==========  ===================  ================================================================
level       run                  first failure
==========  ===================  ================================================================
patina      ``lock_parameters``  period 16 beam 0 I: ``out_data e643, expected 0055``
patina      ``ping_phase``       ``bank 0: beam starts 9 slots late, 960 slots into the quarter
                                 and not where a guard ends``
patina      ``scan_shift``       ``sensor_if.sv:68: Assertion failed ... capture_phase``
patina_x4   ``lock_parameters``  period 16 beam 0 I: ``out_data e643, expected 4674``
patina_x4   ``ping_phase``       passes, as the defect was not seen in the four-lane chip
patina_x4   ``scan_shift``       ``sensor_if.sv:68: Assertion failed ... capture_phase``
==========  ===================  ================================================================

``scan_shift`` stops at ``capture_phase`` first. With ``capture_phase`` off
(the sensor interface of ``8c1f692``) and release 1.3's output port, it
passed, so the run as released does not make ``lane0_beam_held`` or
``lane1_beam_held`` fire: it puts zeros on the chain heads, and the lanes'
results do not change. A stronger form, with the chain heads at random and
the shift started once every history row holds a sample, made
``lane0_beam_held`` fire there (``output_port.sv:144: Assertion failed in
patina_tb.dut.u_output_port.lane0_beam_held``) and passed every run of the
four levels' benches on the mended RTL. At gate level in ``patina_x4``,
from the all-ones start state, it then failed the sensor model's setup check
as shift ended (``start moved 12.000 ns before the rising clock edge``), so
it was not taken into the tree. That miss is listed in the README.

On the mended tree every run of both benches passes (17 of 17 items at each
top, in the working build and in the release run).

The new layout
--------------

The flag's patches (``eco/rtl.patch``, ``eco/tb.patch``) were applied to the
tree, and the tops were synthesized, placed and routed again. Two flow faults
showed on the first layouts of the new RTL in our working build:

- Sign-off's ``crossings`` failed at ``patina`` on ``u_input_port.i_hold_q[11]
  (in_clk) to u_lane1.scan_in[1] (clk)``. The stitch orders registers by place,
  and chain 11 starts on the ``in_clk`` register nearest its head, which then
  fed the lane's segment. The scan stage now puts a lane's segment after the
  nearest register of ``clk`` alone. The timer reaches the ``in_clk`` and
  ``spi_sclk`` registers from ``clk`` through their test-mode multiplexers
  (4,193 registers of ``clk``, of which 135 are also another clock's), so
  those are left out. One segment moved at each top, both in chain 11.
- The two-lane top's route stage then stopped after the repair on global
  routes with one gcell edge over its adjusted capacity by one track (capacity
  18, usage 19, with free tracks). The stage now anneals and routes again
  after the repair as it did after the first route; one round cleared it.

The layouts of the release run equal those of the working build (every final
DEF byte for byte).

The release run
---------------

We cloned ``8c1f692`` into an empty checkout with an empty build folder and
ran ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``, with
nothing pulled in. The checkout's parent folder held the locked limits, so
``lock`` was judged in every run. It ran from 21:32 to 00:06. The two-lane
top's worst hold is +0.039 ns at the slow corner, in both modes. CI (``.ci/run``
with an empty HOME, on a clean clone of ``8c1f692``) ran beside it: 21 passed,
0 failed, in 51 minutes.

::

  SIGNOFF PASS bf_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina: 32 passed; not applicable: frozen, faults
  SIGNOFF PASS bf_lane_x4: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina_x4: 32 passed; not applicable: frozen, faults
  16 passed, 0 failed   (make signoff: the four runs and every own step)

The verdict lines of each run are in ``runs/signoff/*_release.txt``. The
lanes' RTL is release 1.3's, and their runs gave release 1.3's figures.

From the release runs, in ns, IR drop in percent of VDD and power in mW, with
release 1.3's fixed tops (run record *Release 1.3, second run*):

========================  ====================  ================  =======================  ===================
figure                    ``patina_fix`` (1.3)  ``patina`` (1.4)  ``patina_x4_fix`` (1.3)  ``patina_x4`` (1.4)
========================  ====================  ================  =======================  ===================
setup, func, slow         +1.188                +1.132            +1.272                   +0.964
hold, func, fast          +0.030                +0.050            +0.069                   +0.078
setup, shift, slow        +2.120                +1.044            +1.820                   +2.288
static IR drop, top       0.594%                0.607%            1.135%                   1.143%
power on the workload     39.174                39.336            67.528                   67.662
wire, um                  1,922,983             2,012,147         2,020,961                2,008,423
synthesized cells, top    19,973                20,057            19,474                   19,547
mutants, all and control  27/30, 17/20          27/30, 17/20      26/30, 16/20             27/30, 17/20
========================  ====================  ================  =======================  ===================

The top's survivors are those of release 1.3 (``patina`` 6, 15 and 25 of all,
93, 107 and 108 of control), whose reasons and bound assertions stand
(*PATINA-BF verification*, sections Mutants and Survivor conditions); the
bound assertions passed in this run. ``patina_x4``'s are release 1.3's too (7, 16 and 29 of all, 92, 107 and 108 of control).

Own steps
---------

::

  PASS  bound-checks, flag-mutants                         (early, in the background)
  PASS  signoff-bf_lane
  PASS  signoff-patina
  PASS  checks, scan-sim, xprop-sim, lane-gate-sim, flat-timing
  PASS  signoff-bf_lane_x4
  PASS  signoff-patina_x4
  PASS  checks-x4, scan-sim-x4, xprop-sim-x4, lane-gate-sim-x4, flat-timing-x4
  16 passed, 0 failed

Flat timing of each top with its lanes' netlists: two lanes setup +1.132 ns
and hold +0.039 ns in func, four lanes +0.868 and +0.070 ns. IR drop summed
over the levels: 0.609% (VDD, ``u_lane0``) and 1.188% (VDD, ``u_lane3``). ``make sync-report``
on the release build gave the figures of the README's weaknesses.

Record rows
-----------

The tops' rows of ``runs/signoff.csv`` were renewed before the run from the
working build, and the release runs compared against them and passed. The
power rows stay release 1.3's, within 2% of this run's 39.336 and 67.662 mW.

Not run
-------

- The kit's extra DRC rules on release 1.4's GDS of either top (open in
  ``signoff/pending``).
- ``make views``, ``views-x4`` and ``clock-tree`` on this build.
- Pad.dR, since the pad ring did not move.

