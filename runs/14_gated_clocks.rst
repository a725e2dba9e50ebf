Divided clocks timed through their gates
========================================

``out_clk`` and ``ts_clk`` were created on the outputs of their AND gates
(``u_output_port.u_out_clk_gate.u_and/X`` and ``u_sensor_if.u_ts_clk_hold.u_and/X``), so no clock reached
the gate inputs and the timer had nothing to check the burst enable against. Its phase rested on the
assertion ``burst_enable_phase`` alone.

We now create each divided clock on its divider register once the tree is built: ``out_clk_div`` on
``div_q[2]`` (``u_output_port.position_q[2]``) and ``ts_clk_div`` on ``u_sensor_if.divider_q[5]``.
``out_clk`` and ``ts_clk`` keep their names and their pins as combinational copies at the gate outputs,
and ``out_clk_pin`` still forwards ``out_clk``. Before the tree, the constraints keep the old definitions.
A trial with the divider clocks present from the start gave a worse tree:

====================================  ==================  =====================
clock tree of ``clk``                 old definitions     divider clocks early
====================================  ==================  =====================
sinks                                 4,171               4,174
buffers                               804                 810
skew at the tree step                 81.6 ps             113.4 ps
trees behind the two gates            built               none
====================================  ==================  =====================

Sign-off's timer infers a gating check only where the gated clock goes on to a register. ``out_clk``
goes only to its pad, so no gating check appears there, and ``set_clock_gating_check`` does not add
one. The enable is therefore checked by two data checks at the gate: ``u_and/B`` against the rise of
``u_and/A`` for setup and against its fall for hold. A setup multicycle of one cycle moves the setup
check from the rising edge itself to the ``clk`` edge before it. Hold keeps the data check's default,
one ``clk`` cycle after the fall. Both relations are proved by ``burst_enable_phase``. The layout flow's
timer does infer a gating check on this gate, with hold taken against the fall after each launch (-39.2
ns on the release layout), so that inference is turned off for ``u_and`` and the flow repairs against
the same checks as sign-off. The sensor's gate has no enable besides ``test_mode``, which case analysis
holds, so it needs no check.

The checks were seen to fail on a bad layout. With 12 ns put on the enable net, setup read -3.470 ns.
With 12 ns on the divider's net into the gate, hold read -2.949 ns.

What ran
--------

The top was rebuilt from the tree step through routing, extraction and the GDS with the new
constraints, from the release build's scan database and with the committed routing and finish
scripts. A rerun with the old constraints reproduced the release netlist exactly, so every difference
below comes from the constraints through timing repair. Synthesis with either version of the
constraints gives the same netlist. Sign-off ran its timing group, crossings and sdc checks on the new
layout. Its slack tables give the enable checks as::

   slack  max  data check setup  9.144872  u_output_port.u_out_clk_gate.u_and/B  (slow_1p08V_125C)
   slack  min  data check hold   9.689160  u_output_port.u_out_clk_gate.u_and/B  (slow_1p08V_125C)
   slack  max  data check setup  9.373318  u_output_port.u_out_clk_gate.u_and/B  (fast_1p32V_m40C)
   slack  min  data check hold   9.659856  u_output_port.u_out_clk_gate.u_and/B  (fast_1p32V_m40C)

The figures before are from the whole sign-off run of ``12_two_lane_signoff.rst``.

=========================================  ===================  ===================
sign-off figure                            before               after
=========================================  ===================  ===================
setup, func, slow / typical / fast         +0.031 / +0.855 /    +0.084 / +0.886 /
                                           +1.328 ns            +1.352 ns
hold, func, slow / typical / fast          +0.232 / +0.133 /    +0.223 / +0.131 /
                                           +0.076 ns            +0.075 ns
setup, shift, slow                         +1.954 ns            +2.104 ns
hold, shift, fast                          +0.063 ns            +0.060 ns
burst enable setup, slow / fast            not timed            +9.145 / +9.373 ns
burst enable hold, slow / fast             not timed            +9.689 / +9.660 ns
``out_data`` setup, slow                   +6.930 ns            +6.609 ns
clock skew                                 0.313 ns             0.322 ns
timed endpoints                            25,639               25,640
exceptions                                 21                   23
``sdc`` check                              pass                 fail (see below)
=========================================  ===================  ===================

The ``out_clk_pin`` capture latency is unchanged (114.82 and 114.81 ns at the slow corner). The
``out_data`` loss comes from repair, which this time left eight of the sixteen output registers at
drive 1. The sensor paths moved by less than 30 ps. Detailed routing ended with no violations.

Open items
----------

- ``sdc`` fails on ``period/func``, because the limits give no period for the two new clocks, which
  are then held to their master's 9.766 ns. ``out_clk_div`` needs an entry of 78.125 ns and
  ``ts_clk_div`` one of 625 ns.
- The flat timing check reads the constraints without marking the tree as built, so it times the old
  definitions and leaves out the enable checks. With the tree marked, it passed on this layout with
  the enable checks in its reports (func +0.070 / +0.051 ns, shift +1.442 / +0.042 ns, slow setup /
  fast hold).
- The hold relation rests on ``burst_enable_phase``. On the release layout, an enable launched on the
  same edge as the fall would miss by about 0.1 ns at the fast corner.
- DRC, LVS, the benches, the gate-level simulations and the whole sign-off run were not repeated on
  this layout.
