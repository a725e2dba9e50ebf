Release 1.5
===========

Release 1.4 left two faults, both seen at the pins. The sine engine still
ordered its phase-step requests one slot late while a beam was in flight, so
a ping about 805 to 809 cycles into a quarter left a write slot idle at
offset 960. In scan shift, with random data at the chain heads,
``bank_ports_apart`` fired in a lane that runs from RTL under the top's
netlist. Both are mended in the RTL and the weight bank model, both have a
test that fails on release 1.4, and both tops are laid out again.

The faults
----------

**The window of the next beam.** ``weight_gen`` orders the sine engine's
requests by the window that holds the next beam's last write. It counted the
beam in flight as ``CHANNELS - channel_q`` channels still to issue, but that
beam issues ``channel_q`` in the current cycle, while ``predicted_slot`` is the
write slot of a phase issued in the next. The window was thus one slot late
whenever a beam was in flight, and named the next quarter when the next beam
would start exactly at offset 960 (``LAST_START``). The set that the pick then
took had no step ready, the slot at offset 960 stayed idle, and the straddle
rule gave the turn to another set. The count is now ``CHANNELS - 1 -
channel_q``. With no beam in flight the expression was right and is
unchanged.

**Checks in shift.** In a netlist the chains carry the tester's data, so the
lanes' bank enables and addresses carry it too. ``bank_ports_apart`` and the
weight bank model judged them as the functional schedule. Every design
assertion that judges registers now rests in shift: ``bank_ports_apart``,
``beam_chain_apart``, ``beam_unbroken`` and the four-lane frame timer's two
checks by ``scan_en``, and the output port's slot, phase and burst checks by
``test_mode``. The frame timer got a ``scan_en`` input for its checks alone.
The bank model sees only its macro's pins, so the chip benches give it the
mode through a small package (``tb/chip_mode_pkg.sv``). Its checks rest while
``test_mode`` is high and arm again as after a reset. An ``always_comb`` that
set the package's flag was never run in the netlist benches, so an
``always @(test_mode)`` sets it. The specification and the interface now say
that ``test_mode`` and ``scan_en`` fall only while ``rst_n`` is low.

The tests
---------

``ping_phase`` pings at every phase from 790 to 830 slots into a quarter (a
half at ``patina_x4``), first each after the refill of the one before, then
each as the first ping after a reset and lock, with the weight bank model
judging every beam's start. The phase is the frame timer's slot at the ping's
rising edge, counted so that beam 0's I word is on ``out_data`` from slot 80.
The bench checks its own slot estimate against ``out_frame``: it runs one slot
behind that count in the two-lane bench and equals it in the derivative's.
``scan_shift`` now loads the weights and fills every history row, puts random
data on ``in_data`` (the chain heads) with ``in_frame`` low, and leaves shift
within a reset. Both tests also run in the lanes' own benches, together with
``lock_parameters``, which they lacked at release 1.4.

Before the mend, on a scratch copy of ``17eb32e``, whose RTL is release 1.4's, with the new
tests and the model's package added:

==========  ===========================  =================================================================
level       run                          first failure
==========  ===========================  =================================================================
patina      ``ping_phase``, RTL          ``bank 2: beam starts 1 slots late, 960 slots into the quarter
                                         and not where a guard ends`` (after-refill sweep, phase 808 or
                                         809); the first-ping sweep alone fails at phase 809
patina      ``scan_shift``, gate level   ``bf_lane.sv:145: Assertion failed in
                                         patina_tb.dut.u_u_lane0.bank_ports_apart`` from random starts 2
                                         and 3 and all ones; from start 1 the model's write guard
patina_x4   ``ping_phase``, RTL          passes; its refills are equally long before and after the mend
patina_x4   ``scan_shift``, gate level   not run
==========  ===========================  =================================================================

The gate-level runs used release 1.4's top netlist with the lane from the
tree's RTL, from the sign-off bench's three random starts and all ones. On
the mended tree the same runs pass from all four starts. The derivative showed
no failure of the first kind in any sweep, as at release 1.4, though it runs
the same expression. Its offsets put a chained beam's start at 960 for a ping
at phase 808, inside the sweep. A refill's first beam starts at 960 for a ping
at phase 872, which no run covers, and the bank model does not judge a
refill's first beam.

The RTL benches take 30 s (two lanes) and 36 s (four lanes) for all runs on a
loaded machine, against the bench's 40 s.

The new layout
--------------

Both tops were synthesized, placed and routed again from ``14e899e`` at
``THREADS=8`` in the working build. The lanes' netlists are unchanged, since
only their assertions changed, so their layouts are release 1.4's. The tops'
record rows were renewed from ``signoff run --only
timing,size,placement,routing,record --record`` on that build:

========================  ===================  =================  ======================  ======================
figure                    ``patina`` (1.4)     ``patina`` (new)   ``patina_x4`` (1.4)     ``patina_x4`` (new)
========================  ===================  =================  ======================  ======================
setup, worst, ns          +1.044               +1.123             +0.964                  +0.924
hold, worst, ns           +0.039               +0.038             +0.078                  +0.053
synthesized cells, top    20,057               20,009             19,547                  19,608
wire, um                  2,012,147            1,906,640          2,008,423               1,996,900
cell area, um2            476,202              467,308            461,148                 461,128
========================  ===================  =================  ======================  ======================

The phys checks of both tops (size, equivalence, RTL match, structure,
crossings, macros, grid, antenna) passed on that build. Its DRC and LVS runs
were stopped unfinished to give the release the machine, and the benches and
gate simulations of all four levels passed there with the new tests.

The release run
---------------

We cloned ``129990e`` into an empty checkout with an empty build folder and
ran ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``, with
nothing pulled in. The checkout's parent folder held the locked limits, so
``lock`` was judged in every run. It ran from 03:54 to 06:32. Every final DEF
equals the working build's byte for byte, and the lanes' DEFs equal release
1.4's. CI (``.ci/run`` with an empty HOME, on a clean clone of ``129990e``)
ran beside it: 21 passed, 0 failed, in 52 minutes.

::

  SIGNOFF PASS bf_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina: 32 passed; not applicable: frozen, faults
  SIGNOFF PASS bf_lane_x4: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina_x4: 32 passed; not applicable: frozen, faults
  16 passed, 0 failed   (make signoff: the four runs and every own step)

The verdict lines of each run are in ``runs/signoff/*_release.txt``.

From the release runs, in ns, IR drop in percent of VDD and power in mW:

========================  ================  ================  ===================  ===================
figure                    ``patina`` (1.4)  ``patina`` (1.5)  ``patina_x4`` (1.4)  ``patina_x4`` (1.5)
========================  ================  ================  ===================  ===================
setup, func, slow         +1.132            +1.123            +0.964               +0.924
hold, func, fast          +0.050            +0.038            +0.078               +0.053
setup, shift, slow        +1.044            +2.279            +2.288               +1.691
static IR drop, top       0.607%            0.599%            1.143%               1.143%
power on the workload     39.336            39.361            67.662               67.639
wire, um                  2,012,147         1,906,640         2,008,423            1,996,899
synthesized cells, top    20,057            20,009            19,547               19,608
mutants, all and control  27/30, 17/20      27/30, 17/20      27/30, 17/20         27/30, 17/20
========================  ================  ================  ===================  ===================

The survivors are release 1.4's at both tops and both lanes, whose reasons
and bound assertions stand (*PATINA-BF verification*, sections Mutants and
Survivor conditions). The lanes gave release 1.4's figures: ``bf_lane`` setup
+1.175 ns, hold +0.060 ns, mutants 26/30 and 11/12, ``bf_lane_x4`` +0.868 ns,
+0.073 ns, 29/30 and 15/20.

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

Flat timing of each top with its lanes' netlists: two lanes setup +1.123 ns
and hold +0.037 ns in func, four lanes +0.868 and +0.053 ns. IR drop summed
over the levels: 0.608% (VDD, ``u_lane0``) and 1.188% (VDD, ``u_lane3``).
Utilization 52.17% and 52.74%. Scan chains: 12 of 466/467 and 12 of 595
bits, each shifting. ``make sync-report`` on the working build, whose DEFs
equal the release's, gave the synchronizer figures of the README's
weaknesses.

Hand-off views and clock trees
------------------------------

After the release, ``make views``, ``views-x4`` and ``make clock-tree`` ran on
the release build. Both pad lists agree with the pinout and equal the
committed ``views/*.csv``, and each chip's hand-off folder holds 28 files.
Clock trees without derates (insertion in ns, min / mean / max, then skew and
the largest slew at a clock pin):

=============  =======  ============  =========  ======================  ======  ======  ======================  ======  ======
level          mode     clock         registers  slow                    skew    slew    fast                    skew    slew
=============  =======  ============  =========  ======================  ======  ======  ======================  ======  ======
bf_lane        both     ``clk``       721        1.006 / 1.031 / 1.082   0.077   0.129   0.413 / 0.427 / 0.455   0.043   0.054
patina         func     ``clk``       4,112      2.651 / 2.827 / 3.177   0.526   0.159   1.050 / 1.144 / 1.319   0.269   0.070
patina         shift    ``clk``       4,247      2.651 / 2.832 / 3.412   0.761   0.159   1.050 / 1.146 / 1.372   0.321   0.070
patina         func     ``in_clk``    55         2.038 / 2.044 / 2.132   0.095   0.074   0.890 / 0.895 / 0.923   0.032   0.029
patina         func     ``spi_sclk``  80         1.138 / 1.146 / 1.158   0.020   0.119   0.462 / 0.465 / 0.470   0.008   0.051
bf_lane_x4     both     ``clk``       768        0.786 / 0.816 / 0.852   0.066   0.135   0.311 / 0.329 / 0.349   0.038   0.057
patina_x4      both     ``clk``       4,051      2.150 / 2.364 / 2.490   0.340   0.150   0.906 / 0.985 / 1.036   0.130   0.090
patina_x4      func     ``in_clk``    55         1.500 / 1.588 / 1.598   0.098   0.129   0.630 / 0.661 / 0.665   0.035   0.054
patina_x4      func     ``spi_sclk``  80         1.117 / 1.123 / 1.130   0.013   0.126   0.456 / 0.458 / 0.460   0.005   0.054
=============  =======  ============  =========  ======================  ======  ======  ======================  ======  ======

The derivative's shift tree has 4,186 registers and the same insertion. Against
release 1.3's trees (run record *The kit's extra DRC rules at release 1.3*;
release 1.4's were not reported), the tops' ``clk`` skew grew at the slow
corner from 0.291 to 0.526 ns (two lanes, 0.761 ns in shift) and from 0.208 to
0.340 ns (four lanes). The cause was not traced; every timing check passes
with it.

The kit's extra DRC rules
-------------------------

We ran ``signoff run`` with ``extra_rules = true --only drc -j 4`` on the two-lane
top's release GDS (the run that ``make drc-extra-patina`` makes, on the
release build, SHA-256 ``150b635c...`` as in the release report), beside the
release's last two sign-off runs. It ran 863 rules and density in 3,530 s and
found no marker; the 841 Pad.fR markers between the kit's bond pad and I/O
cell are noted by the tool and not counted (``runs/signoff/patina_extra_rules.txt``).
The derivative's run, on its release GDS after the release ended (beside
``make views`` and ``clock-tree`` for its first minutes), ran the same rules in
3,726 s and found no marker either (``runs/signoff/patina_x4_extra_rules.txt``).

Not run
-------

- ``scan_shift`` at the derivative's gate level on release 1.4's RTL, so its
  failure before the mend is shown at the two-lane chip only.
- A ping whose refill's first beam starts at offset 960.
- Pad.dR, since the pad ring did not move.
