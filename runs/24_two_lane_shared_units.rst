Two-lane chip with the shared units
===================================

The four-lane derivative shares every unit with the two-lane chip, each with one source sized from its
product's package. Two whole ``make signoff`` runs show that the released chip did not change. Both ran at
eight threads (six sign-off jobs) from clean checkouts into empty build folders.

- Run A, commit ``e4c6736``: release 1.1's design files with the derivative's limits copied into
  ``signoff/``, which the ``lock`` check needs. Every step passed, and ``record`` compared every figure with
  ``runs/signoff.csv``.
- Run B, commit ``97c047a``: the package, lane unit, weight generator, output port, register file and
  history source shared with the derivative, the lane bench's ``scan_out`` check moved into reset and
  ``make lane-gate-sim`` added. Every step passed, with ``record`` comparing.
- Run C, commit ``c7c587f``, in run B's build folder: the derivative's flow changes to the clock tree and
  routing stages (regions removed before the tree, no lane diode on an untouchable net), a corrected
  comment in the top's functional constraints, and an assertion in ``history`` that now waits two cycles
  after the channel 63 tag. The top's layout was rebuilt from the floorplan at the same eight threads,
  and the lane's from the clock tree. Every step passed, with ``record`` comparing. A run at ``edd2d4a``
  between B and C also passed.

Verdict lines of run C::

  SIGNOFF PASS bf_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS patina: 32 passed; not applicable: frozen, faults
  PASS  signoff-bf_lane, signoff-patina, checks, scan-sim, xprop-sim, lane-gate-sim, flat-timing
  7 passed, 0 failed

Equivalence with release 1.1
----------------------------

The top's synthesized netlist of runs B and C is byte for byte that of run A, and so is its final DEF. The lane's
synthesized netlist differs in two lines. Banks 2 and 3 exist only with four banks, so they sit in
generate blocks, and their macros are named ``u_bank2.u_sram.u_macro`` and ``u_bank3.u_sram.u_macro``
where release 1.1 has ``u_bank2.u_macro`` and ``u_bank3.u_macro``. With those two names changed back, the
lane's netlist and its final DEF equal release 1.1's line for line, tie cells and placement included, so
the netlists are the same circuit. Run C gave the same two files again. Sign-off's ``rtl`` and
``equiv`` checks passed in runs B and C as well. Every
figure that ``record`` holds is unchanged:

======================  ==============  ==============
figure                  bf_lane         patina
======================  ==============  ==============
setup slack, slow       +1.498 ns       +1.280 ns
hold slack, fast        +0.059 ns       +0.079 ns
synthesized cells       5,475           19,933
cell area               105,790 um2     452,281 um2
wire length             406,003 um      1,440,094 um
power, typical          11.80 mW        38.56 mW
======================  ==============  ==============

The change moved sign-off's mutant draw in the lane. The whole runs still pass with the lane's own bench,
but the top's bench alone now catches 25 of the lane's 30 drawn mutants, where a release needs 26. The new
survivor, lane mutant 33, reads bank 2 in quarter 3 as well, which changes no port
(*PATINA-BF verification*, section Mutants). The next release of the two-lane chip must settle it.

Flow timing against sign-off
----------------------------

``flow/timing_gap.py`` takes the worst slack of each path group from the finish stage's reports and from
the whole run's reports, setup at the slow corner and hold at the fast one, in mode ``func``. The figures
are from run A, whose layouts run B repeats. The flow prints slack to 10 ps, so a gap is known to 5 ps.

Top::

  check   group               sign-off        flow  flow - sign-off
  setup   asynchronous          +1.280      +1.280           -0.000
  setup   clk                   +2.058      +1.960           -0.098  over tolerance
  setup   in_clk                +7.273      +7.260           -0.013
  setup   out_clk_div           +9.525      +9.520           -0.005
  setup   out_clk_pin           +6.671      +6.710           +0.039  over tolerance
  setup   path delay            +3.974      +3.970           -0.004
  setup   spi_sclk              +1.573      +1.580           +0.007
  setup   ts_clk              +272.665    +272.670           +0.005
  hold    (every group)                                 within -0.013 and +0.004

Lane::

  setup   asynchronous          +1.939      +1.890           -0.049  over tolerance
  setup   clk                   +1.498      +1.380           -0.118  over tolerance
  hold    asynchronous          +0.089      +0.100           +0.011
  hold    clk                   +0.059      +0.070           +0.011

The top's two groups outside 30 ps are those of release 1.0 (74 ps pessimistic in ``clk`` and 42 ps
optimistic in ``out_clk_pin`` then), now 98 and 39 ps. The lane's setup is 118 ps pessimistic in the flow.
Every gap outside the tolerance but ``out_clk_pin`` is pessimistic, so the flow repairs more than sign-off
needs. ``out_clk_pin`` has 6.7 ns of slack. We did not trace the lane's gap path by path.
