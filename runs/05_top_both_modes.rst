Top: repair in both modes, and the SPI input window
===================================================

The flow repaired the functional mode alone, so sign-off found scan shift open::

   fail setup/shift/slow_1p08V_125C: -0.97811 ns (at least 0), rst_n to u_lane0/rst_n
   fail recovery/shift/slow_1p08V_125C: -0.54054 ns, rst_n to u_output_port.word_q[2][7]$_DFFE_PN0P_/RESET_B; 17 of 4165 endpoints miss
   fail hold/shift/slow_1p08V_125C: -1.0854 ns, in_data[11] to u_input_port.i_hold_q[7]$_DFFE_PN0P_/SCD; 62 of 8865 endpoints miss
   fail hold/func/fast_1p32V_m40C: -3.5e-05 ns, in_data[11] to u_input_port.i_hold_q[11]$_DFFE_PN0P_/D

Reset in shift. Test mode takes ``rst_n`` past ``u_rst_sync_core`` to every reset pin, under the one-period
bound of an asynchronous input. In the functional mode the same tree starts at the synchronizer's second
register, and setup repair had strung it into chains of 25 ``load_slew`` buffers from the pad to the mux and
about 40 ``rebuffer`` cells behind it (8.9 ns from the pad to ``u_lane0/rst_n``). The constraint is right, so
the tree is repaired, not excepted.

Fix. After the clock tree, the flow reads the shift constraints into a second mode and defines a scene for it
at each corner (``define_scene -mode``), so that ``repair_design`` and ``repair_timing`` in the tree and
routing stages see both modes. The tree itself is still built for the functional clocks alone. Setup repair
then took out 783 buffers and rebuilt the reset tree, and hold repair padded the ``in_data`` chain heads.

SPI input window. That left three endpoints behind ``spi_mosi`` failing shift hold (-0.628 ns slow, -0.406
typical, -0.267 fast), with functional setup on the same pins at +0.10 ns::

   func setup  spi_mosi -> held_data_q[0]/D   clock at 51.06 ns, 2.5 ns after the board's budget   +0.10
   shift hold  spi_mosi -> shift_q[0]/D       clock 2.62 ns through clk tree and u_spi_clk_mux    -0.63

In the functional mode the host leaves 2.5 ns of the SPI period, and ``spi_sclk`` reaches the registers in
1.06 ns. In shift the tester may change ``spi_mosi`` at the clock edge, and the same registers are clocked
through the whole core tree before the clock mux (2.62 ns). Hold repair could not add the delay that shift
needs without breaking functional setup. The shift hold check on D is a library check without a scan-enable
condition, but a clocked port must keep its hold check, so the window was moved instead: two
``sg13g2_dlygate4sd3_1`` now sit in front of the mux's functional input (``clock_input_delays`` in the top's
settings), which delays ``spi_sclk`` about 1 ns at the slow corner, and repair then fits the hold cells.

============================  ===============  ==================  =====================
sign-off slack (ns)           before           both modes          with the SPI delay
============================  ===============  ==================  =====================
setup, shift, slow            -0.978 (1)       met                 +2.67
recovery, shift, slow         -0.541 (17)      met                 met
hold, shift, slow             -1.085 (62)      -0.628 (3)          +0.21
hold, shift, fast             -0.452 (63)      -0.267 (3)          +0.091
hold, func, fast              -0.000035 (1)    met                 +0.52
worst setup, all              -0.978           +0.102              +0.067
worst hold, all               -1.085           -0.628              +0.091
============================  ===============  ==================  =====================

Runs: ``--only slack,...`` on the layout with both modes, then ``--only slack`` on the layout with the SPI
delay (the same database is rebuilt byte for byte by ``make layout``). The flow's own extracted report still
shows -1.32 ns of recovery on ``spi_cs_n``, because its extraction of the port nets, which meet the bond pad
and pad pin without a wire, gives the port 1.8 ns of delay where sign-off gives 0.22 ns. Sign-off meets that
path. The lane is built by the same stages, so its layout changed too (12,187 components against 12,227,
worst flow hold +0.067 ns), and its own sign-off was not rerun.
