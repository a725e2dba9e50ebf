Release 1.3, second run
=======================

Release 1.3's first run (run record *Release 1.3*) failed in both bases. The
bases were mended (run record *Mending the release 1.3 base*) and release 1.3
was run again from one commit.

The runs
--------

We cloned each commit into an empty checkout with an empty build folder and
ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with
``SIGNOFF_JOBS=10`` (the last run with 14), with nothing pulled in and the pending list
empty. The checkouts' parent folder held the locked limits, so ``lock`` was
judged in every run.

- ``8c642d2``: stopped by us after ``bf_lane`` passed, when CI's flow
  through global placement stopped on the placed lane's abstract, which has no
  antenna values (``80a4a67`` accepts it and changes nothing else).
- ``80a4a67``: stopped by us after ``patina`` failed one DRC item: 118 corners
  of Metal2 fill off the 5 nm grid (``metal2_filler_Offgrid``). Every other
  item of ``patina``, ``M2Fil.h`` among them, passed, and ``bf_lane`` passed
  (``SIGNOFF PASS``, 29 checks).
- ``334ff8f``: the release run, below. Commit ``334ff8f`` snaps the fill's
  fault boxes to the grid and changes nothing else.

The layouts of all three runs, and of our working build of the current
scripts, are the same: the final DEF of every level, the fixes included, is
byte for byte that of the working build, and the layout stages at 8 threads
gave the same DEFs at each run.

Verdicts
--------

::

  SIGNOFF PASS bf_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina: 32 passed; not applicable: frozen, faults
  SIGNOFF PASS patina_fix: 33 passed; not applicable: faults
  SIGNOFF PASS bf_lane_x4: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina_x4: 32 passed; not applicable: frozen, faults
  SIGNOFF PASS patina_x4_fix: 33 passed; not applicable: faults
  28 passed, 0 failed   (make signoff: the six runs and every own step)

The verdict lines of each run are in ``runs/signoff/*_release.txt``.

The release run of ``334ff8f`` took 3 h 14 min, from 04:59 to 08:13, with
the layouts from RTL to GDS first, the fixes, bound assertions and the fixes'
mutants in the background, and the six sign-off runs one at a time. CI
(``.ci/run`` with an empty HOME, on a clean clone of ``334ff8f``) ran beside
it: 22 passed, 0 failed, in 41 minutes.

What the mends gave
-------------------

- ``M2Fil.h`` passes at both two-lane levels; the deck's density run gives no
  marker. The grid rule passes with the fill's fault boxes on the grid.
- ``antenna`` passes at all four tops: ``net16877`` into ``u_lane1/scan_en``
  carries one jumper more and no violation.
- The two-lane top's and both lanes' DEFs equal those of the first 1.3 run,
  and so do their figures; the derivative's top differs by the one jumper,
  and its figures are those of the first run to the last digit given.

Before and after the fix
------------------------

From the release runs, in ns, IR drop in percent of VDD and power in mW:

==============================  ==============  ==============  ==============  ==============
figure                          ``patina``      ``patina_fix``  ``patina_x4``   ``patina_x4_fix``
==============================  ==============  ==============  ==============  ==============
setup, func, slow               +1.205          +1.188          +1.274          +1.272
hold, func, fast                +0.029          +0.030          +0.069          +0.069
setup, shift, slow              +2.108          +2.120          +1.864          +1.820
hold, shift, fast               +0.030          +0.030          +0.069          +0.069
static IR drop, top             0.594%          0.594%          1.135%          1.135%
power on the workload           39.171          39.174          67.524          67.528
wire, um                        1,910,303       1,922,983       2,003,944       2,020,961
mutants, all and control        27/30, 16/20    27/30, 17/20    27/30, 17/20    26/30, 16/20
==============================  ==============  ==============  ==============  ==============

The fixes' frozen checks pass (``frozen`` 11 of 11 items at both), the fix
wiring used 27 and 29 spare cells and rerouted 56 and 63 nets with 24,405 and
24,526 nets held, and ``make base-layers-patina`` and ``base-layers-patina_x4``
found the base layers of each fixed GDS equal to its base's.

Own steps
---------

::

  PASS  eco-patina, eco-patina_x4, bound-checks, eco-mutants              (early, in the background)
  PASS  signoff-bf_lane
  PASS  signoff-patina
  PASS  cell-digests-patina, checks, scan-sim, xprop-sim, lane-gate-sim, flat-timing
  PASS  signoff-patina_fix
  PASS  base-layers-patina, scan-sim-fix, xprop-sim-fix
  PASS  signoff-bf_lane_x4
  PASS  signoff-patina_x4
  PASS  cell-digests-patina_x4, checks-x4, scan-sim-x4, xprop-sim-x4, lane-gate-sim-x4, flat-timing-x4
  PASS  signoff-patina_x4_fix
  PASS  base-layers-patina_x4, scan-sim-x4-fix, xprop-sim-x4-fix
  28 passed, 0 failed

Flat timing of each base top with its lanes' netlists: two lanes setup
+1.176 ns and hold +0.029 ns, four lanes +0.868 and +0.069 ns. IR drop summed
over the levels: 0.607% (VDD, ``u_lane0``) and 1.180% (VDD, ``u_lane3``).

Record rows
-----------

After the run we renewed the tops' and fixes' power rows of
``runs/signoff.csv`` with ``signoff run ... --only power --record`` on the
release build folder, which held each level's whole run of the same GDS and
so counted the lanes' power: ``patina`` 38.5561 -> 39.1709 mW, ``patina_fix``
38.5561 -> 39.1744, ``patina_x4`` 67.1755 -> 67.5238 and ``patina_x4_fix``
67.1755 -> 67.5276. The release runs had compared against the old rows
and passed (within 2%). No other row changed.

Not run
-------

- The kit's extra DRC rules on the derivative's base and on both fixed tops.
  A run on the derivative's base, on our working build with the fill before its
  grid correction, was stopped unfinished after 1 h 50 min so that the release
  run had the machine; its results were not read.
- ``make views``, ``views-x4`` and ``clock-tree`` on this build.
- Pad.dR, since the pad ring did not move.
