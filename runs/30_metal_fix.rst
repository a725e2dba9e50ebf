The refill-restart fix in metal
===============================

The first metal fix adds ``FLAGS[5]`` (``refill_restart``) and
``IRQ_ENABLE[5]`` to both tops (*PATINA-BF interface*, section Refill restart
flag). The RTL change is ``eco/rtl.patch`` on ``reg_file`` and the testbench
change ``eco/tb.patch``. ``eco/refill_restart.tcl`` wires the change from the
base's spares on a copy of the routed base, ``eco/route_fix.tcl`` routes the
changed nets with every other net held as fixed wiring, and
``eco/splice_def.py`` splices them into the base's DEF and fails unless the
nets that differ from the base are exactly the fix's list. The figures are
from ``make eco-patina`` and ``make eco-patina_x4`` on the base of run record
*Spare cells and the release 1.3 base*, and the whole runs are in run record
*Release 1.3*.

Findings on the way
-------------------

- The first wiring ran on a base whose spare registers sat behind the weight
  generator's clock gate, and it had to move them to an ungated clock leaf,
  which then showed as a changed clock tree in the frozen check and cost a
  shift-mode hold miss of -0.010 ns at the fast corner at four lanes. The base
  now clocks its spares from ``clk`` ahead of every clock gate, and the wiring
  never uses a gated spare.
- ``locked`` has no load in the register file's part of the netlist, since
  ``STATUS`` reads a copy of it, so the term ``refill_busy & locked &
  ~locked_last`` is formed by spares beside the frame timer and generator and
  crosses to the register file on one net (``eco_restart_n``, 2.55 mm at two
  lanes and 2.26 mm at four). Forming it at the flag would take three long
  nets. ``check_antennas`` finds no violation, so no cluster diode was used.
- The base's router had run wires over some spare outputs, which have no net
  and so no access point for the fix's router. The wiring lists such a spare
  and starts again with another (one round at four lanes, for
  ``spare_c20_mux2_0``).
- The reset and scan enable copy for a fix register is found through the
  tree's inverter pairs with its polarity kept. Without that, the search
  stopped below the register file's branch and took a copy 2 mm away.
- The set term's gates were checked against the patched register file at all
  131,072 input combinations (``eco/check_logic.py``), which failed on two
  changed gate tables.

Figures
-------

===========================================  ==============================  ==============================
figure                                       ``patina_fix``                  ``patina_x4_fix``
===========================================  ==============================  ==============================
spare cells used                             27 (3 registers, 24 gates)      29 (3 registers, 26 gates)
nets rerouted                                56                              63
fix wiring                                   12.7 mm                         17.0 mm
scan chains changed                          chain 9: 465 → 466,             chain 9: 593 → 594,
                                             chain 10: 466 → 468             chain 11: 593 → 595
router violations, antenna violations        0, 0                            0, 0
slew, capacitance, fanout violations         unchanged (all on pad pins)     unchanged (all on pad pins)
===========================================  ==============================  ==============================

Worst slack of the whole top from the flow's final report, setup / hold in ns:

========================  ===============  ===============  ===============  ===============
mode and corner           ``patina``       ``patina_fix``   ``patina_x4``    ``patina_x4_fix``
========================  ===============  ===============  ===============  ===============
func, slow                1.205 / 0.193    1.187 / 0.193    1.275 / 0.294    1.272 / 0.294
func, fast                1.793 / 0.029    1.797 / 0.029    1.818 / 0.069    1.817 / 0.069
shift, slow               2.107 / 0.193    2.118 / 0.193    1.864 / 0.294    1.820 / 0.294
shift, fast               2.055 / 0.029    2.055 / 0.030    2.012 / 0.069    2.012 / 0.069
========================  ===============  ===============  ===============  ===============

The fix's own paths (``reports/eco_fix_paths.txt``) have +1.187 and +1.820 ns
of setup and +0.173 and +0.147 ns of hold at worst. The scan shift
simulation passes on all 12 chains of each fix, and failed on chains 9 and 10
when given the base's chain file. The four-state reset simulation with the
patched testbench reads ``FLAGS 0000, IRQ_ENABLE 0000`` after reset on both
fixed tops.
