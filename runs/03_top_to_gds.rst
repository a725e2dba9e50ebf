Top from placement to GDS
=========================

The top was taken from its placement on the routed lane's views through 4_scan, 5_cts, 6_route and 7_finish
to a GDS with the kit's seal ring and metal fill (no Activ fill).

Scan. Twelve chains of 570 or 571 registers run from ``in_data[11:0]`` to ``out_data[11:0]``. The eight lane
chains (335 each) go to chains 0, 2, 3, 5, 6, 8, 9 and 11, so each lane's two chains lie in different chains.
The test-mode AND gate in front of each of the twelve output pads becomes a ``sg13g2_mux2_1`` that selects the
chain in test mode. The first stitch put a ``clk`` register right behind each west pad, and its scan data pin
was timed from the ``in_clk`` input delay (70 ns) under the 9.765 ns crossing bound::

   in_data[10] -> u_reg_file.g_taper[42].word_q[7]/SCD   -62.44 (VIOLATED)

Each chain now starts on the nearest ``in_clk`` register of ``input_port``, which removed these paths
(4_scan WNS -62.44 to -0.59 ns, the rest being the ``spi_cs_n`` recovery path on ideal clocks).

Analog supply. The detailed router stopped with ``DRT-0307`` (a signal net on the sensor's supply pin
``avdd``). The route stage now makes both sensor supply nets special, names them ``ts_avdd_sensor`` and
``ts_avss_sensor``, and wires each pad's ``padres`` pin to the sensor pin on Metal2, Metal3 and Metal4. A
2 um Metal4 wire needed two cuts (two minimum-cut markers); 1 um routed clean.

Global route. One Metal2 edge beside the register file stayed one track over; its only net was a gated clock
with the tree's double-spacing rule. With that rule on the trunk alone (``-apply_ndr root_only``) and Metal2
0.55, Metal3 0.45, overflow is zero.

====================  ========  ========  =========  ========  =========
stage                 WNS (ns)  TNS (ns)  hold (ns)  overflow  DRT viol.
====================  ========  ========  =========  ========  =========
3_place (ideal)       -0.393    -3.21     -          -         -
4_scan (ideal)        -0.587    -12.89    -          -         -
5_cts                 +0.304    0         +0.100     -         -
6_route (global)      +0.262    0         +0.068     0         -
6_route (detailed)    +0.270    0         +0.100     0         0
7_finish (extracted)  -1.062    -9.27     -0.086     0         0
====================  ========  ========  =========  ========  =========

Standard cells without fill, pads and spacers: about 25,600, with 663 antenna diodes (650 at the lanes' edges).

Sign-off (``--only``) passes placement, antenna, macros, electrical and clocks, and fails:

- routing: ``DRT-0302 Unsupported multiple pins on bterm clk``, and 44 port nets above Metal5 (the pad ports
  on TopMetal2 from the floorplan's ``place_io_terminals``).
- grid: ``ts_avdd_sensor`` and ``ts_avss_sensor`` have no power sources in the configuration.
- slack: func hold -0.035 ps (one endpoint); shift setup -0.978 ns (``rst_n`` to ``u_lane0/rst_n`` under the
  9.765 ns bound); shift recovery -0.541 ns (17 endpoints); shift hold -1.085 ns slow, -0.452 ns fast
  (62 endpoints, ``in_data`` into the ``input_port`` registers, whose clock comes through the test mux).

The flow repairs the functional mode only. A try that read the shift constraints over the functional ones in
the clock tree stage for a second repair left shift input delays on functional paths (WNS -11.8 ns at that
stage), and was taken out. The flow's own extracted figure (-1.06 ns, ``spi_mosi`` to
``u_spi_target.held_data_q[0]`` behind two hold delay cells) is not seen by sign-off, whose functional setup
passes. Unchecked: drc, lvs, density and the strict antenna deck on the top.

This run was made on the RTL before the output gate fix, so its final netlist still lets words of an
unchecked period out before the first valid frame, and the power workload failed on it.
