Release 1.3
===========

Release 1.3 makes each product a base with spare cells and puts one metal fix
on it, the refill-restart flag (run records *Spare cells and the release 1.3
base* and *The refill-restart fix in metal*). The RTL of the base is release
1.2's.

The run
-------

We cloned commit ``b56894f`` into an empty checkout with an empty build folder
and ran ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``
once, with nothing pulled in. Both products' bases went from RTL to GDS side
by side in 14 minutes. The fixes were wired, routed and finished in the
background while the first runs went, each after its base's cell digest
matched ``eco/patina.digest`` or ``eco/patina_x4.digest`` and the fresh
synthesis of the patched RTL was proven equal to the base's netlist with the
fix's registers held. The release runs then went one at a time.

Before the run, the new rows of ``runs/signoff.csv`` were recorded from
``--only ... --record`` runs on a build of the same layout inputs from scratch
(``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``,
``constrained``, ``exceptions``, ``goals``). Those runs measured each top
without its lanes' power, because the lanes' figures count only from a whole
lane run of the same GDS. The tops' power rows therefore stay release 1.2's
and the fixes' take their bases'. The release runs compared against them and
passed: ``patina`` 39.17 mW against 38.56 recorded (+1.6%), ``patina_fix``
39.17 mW, ``patina_x4`` 67.52 mW against 67.18 (+0.5%).

The first two release runs, of ``bf_lane`` and ``patina``, began before the
checkout's parent folder held the locked limits, so their ``lock`` is not
applicable.
``signoff lock`` on the same commit passes (``0 of 4 locked files are missing
or changed``), and the later runs judged ``lock`` and passed it.

Verdicts
--------

::

  SIGNOFF PASS bf_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
  SIGNOFF FAIL patina (not signed off): 30 passed; failed: drc; not applicable: lock, frozen, faults
  SIGNOFF FAIL patina_fix (not signed off): 32 passed; failed: drc; not applicable: faults
  SIGNOFF PASS bf_lane_x4: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF FAIL patina_x4 (not signed off): 31 passed; failed: antenna; not applicable: frozen, faults
  patina_x4_fix: stopped unfinished, after lock, rebuilt, design, size, structure, equiv, parasitics,
  electrical, slack, corners, crossings, frozen, clocks, constrained, sdc, exceptions, placement and
  bench had passed and antenna had failed as at its base

The verdict lines of each run are in ``runs/signoff/*_release.txt``.

The two-lane chip fails one rule
--------------------------------

::

  FAIL  drc          3 of 4 items passed, 2020 s
        fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
        800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in patina

*Correction (run record Mending the release 1.3 base):* the deck's own marker
gives 24.973% for this window (159,828 um2 of 640,000, 172 um2 short), from the
full GDS. The table below is our measurement on the checked GDS, where the
lanes, SRAMs and pads are black boxes, and its 20.30% is not the deck's
figure.

We measured Metal2 and its fill in the window from (400, 400) to (1200, 1200)
um of the checked GDS, where the lanes, SRAMs and pads are black boxes:

======================  ===========  ===========
Metal2 in the window    release 1.2  release 1.3
======================  ===========  ===========
routing (10/0)          6.69%        12.75%
fill (10/22)            23.75%       7.56%
together                30.44%       20.30%
======================  ===========  ===========

The window holds history bank 0 (a black box, counted as empty) and the
weight generator's new region, which packs the south-west of the west column
at 68% density. The generator's routing doubled the Metal2 there, but left no
room for the fill's 1 um strips, which fell to a third. Release 1.2 had the
generator spread over the die and the window nearly empty. The fix inherits
the failure with the base's wiring and fill. Metal2 is not a base layer, but
the cure lies in the base's placement (the region's density, which the base's
floorplan set at 68% so that the region fits below the gap between the history
banks) or in a fill that fits between dense wires, and the base itself must
pass, so both the base and the fix must be built and signed off again. We did
not try either in this session.

Every other check of both two-lane runs passes. The fix's frozen check holds
it to the base's DEF with 0 changes in base layers, placement, clock tree,
ports, pins, pin order, outline and the top metals, and 56 nets rerouted, and
its ``equiv`` and ``rtl`` checks prove its netlist equal to the fresh
synthesis and to the patched RTL.

Before and after the fix
------------------------

From the release runs, in ns, and IR drop in percent of VDD:

==============================  =================  =================  =================  =================
figure                          ``patina``         ``patina_fix``     ``patina_x4``      ``patina_x4_fix``
==============================  =================  =================  =================  =================
setup, func, slow               +1.205             +1.188             +1.274             +1.272 (flow)
hold, func, fast                +0.029             +0.030             +0.069             +0.069 (flow)
setup, shift, slow              +2.108             +2.120             +1.864             +1.820 (flow)
hold, shift, fast               +0.030             +0.030             +0.069             +0.069 (flow)
static IR drop, top             0.594%             0.594%             1.135%             not reached
mutants, all and control        27/30, 16/20       27/30, 17/20       27/30, 17/20       not reached
==============================  =================  =================  =================  =================

Own steps
---------

::

  PASS  eco-patina, eco-patina_x4, bound-checks, eco-mutants              (early, in the background)
  PASS  signoff-bf_lane
  FAIL  signoff-patina (drc: M2Fil.h)
  PASS  cell-digests-patina, checks, scan-sim, xprop-sim, lane-gate-sim, flat-timing
  FAIL  signoff-patina_fix (drc: M2Fil.h)
  PASS  base-layers-patina, scan-sim-fix, xprop-sim-fix
  PASS  signoff-bf_lane_x4
  FAIL  signoff-patina_x4 (antenna: net16877)
  PASS  cell-digests-patina_x4, checks-x4, scan-sim-x4, xprop-sim-x4, lane-gate-sim-x4, flat-timing-x4
        signoff-patina_x4_fix stopped unfinished (antenna failed as at its base)

We ran the derivative fix's own steps by hand in the same checkout and build
folder while its release run went on (``make base-layers-patina_x4``,
``scan-sim-x4-fix`` and ``xprop-sim-x4-fix``)::

  BASE LAYERS EQUAL: 12 layers of build/patina_x4_fix/final.gds match build/patina_x4/final.gds
  PASS patina_x4_fix chain 11 in_data[11] -> out_data[11]: length 595, ...  PASS scan-sim: 0 failures
  PASS SPI read after reset: ID 5044, FLAGS 0000, IRQ_ENABLE 0000          PASS xprop-sim: 0 failures

The extra DRC rules
-------------------

The kit's extra rules ran alone on the two-lane base's GDS, on a build of the
same layout inputs whose final DEF is byte for byte the release build's
(``signoff run`` with ``extra_rules = true``, ``--only drc -j 3``). All six
extra rule sets gave 0 markers (the longest took 9,024 s, and the whole run 12,994 s), and the density
deck gave the same ``M2Fil.h`` marker as the release run. The derivative's base was not run with the extra rules in this session.
The fixed tops' GDS were not run with the extra rules in this session. Their
base layers equal their bases' (``make base-layers-patina`` and
``base-layers-patina_x4``), and only metal differs. The pad ring did not move,
so Pad.dR was not measured again.

Not run or not finished
-----------------------

- ``patina_x4_fix``'s release run was stopped unfinished to land within the
  session. Its ``drc``, ``lvs``, ``rtl``, ``mutants``, ``gatesim``, ``power``,
  ``ir``, ``coverage`` and ``record`` were not reached, so the fixed
  derivative's IR drop and mutants are not given. The flow's figures in the
  table above come from the fix's build (run record *The refill-restart fix in
  metal*), which is the same layout.
- make signoff therefore gave no verdict line for the whole repository.
- The kit's extra DRC rules on the derivative's base and on both fixed tops.
- ``make views``, ``make views-x4`` and ``make clock-tree`` were not run on
  this build, since no top passed its release run.
- The antenna failure's cause is not traced, and neither failure was mended.
