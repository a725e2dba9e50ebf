Lane from placement to GDS
==========================

The lane was taken from its placement (3_place, +0.99 ns) through the new stages 4_scan, 5_cts, 6_route and
7_finish to a merged GDS, and its views were written again from the routed database.

Scan. Two chains of 335 registers each are stitched by location, each chain taking one half of the logic
channel and running in 20 um columns from the west ports to the east ports (5.4 and 5.2 mm of scan wire). The
first ordering sorted by height instead of column and left 48 mm of scan wire per chain, with hops of 690 um.
The functional constraints hold ``scan_en`` constant, so repair had left it on one net of 672 loads; the stage
frees the test controls and repairs with ``set_max_fanout 8``.

Bank clocks. Both banks leave the register tree and take ``clk`` through a buffer of their own. A first version
also moved the tied-off BIST clock pins, whose tie nets were taken as the clock root, so the banks lost their
clock and setup read +1.36 ns. With the tie-driven pins skipped, bank clock arrival is 0.36 ns against 0.74 to
0.77 ns at the ``*_capture_q`` registers (slow), and the read path has 1.64 ns of slack.

Ports. Sign-off's electrical check found 106 outputs and then 6 inputs with no buffer between port and logic;
``buffer_ports`` now buffers both (125 input and 118 output buffers), which cost about 0.2 ns of setup.

Global route. The common adjustments (Metal2 0.65, Metal3 0.5) left one gcell edge one track over at the bank
pin rows, also with 100 rounds; Metal2 0.6 gave two. Metal2 0.55 with Metal3 0.45 and Metal2 0.65 with Metal3
0.4 both gave none; the first kept more hold slack (0.101 against 0.090 ns) and was taken.

====================  ========  ========  =========  ========  =========
stage                 WNS (ns)  TNS (ns)  hold (ns)  overflow  DRT viol.
====================  ========  ========  =========  ========  =========
3_place               +0.992    0         -          -         -
4_scan                +0.825    0         -          -         -
5_cts                 +0.729    0         +0.101     -         -
6_route (global)      +0.742    0         +0.041     0         -
6_route (detailed)    +0.614    0         +0.100     0         0
7_finish (extracted)  +0.628    0         +0.071     0         0
sign-off              +0.897    0         +0.064     -         0
====================  ========  ========  =========  ========  =========

Cells without fill: 6,876 (670 scan registers, 87 clock buffers, 17 clock inverters, 943 repair buffers).
Antennas: 0 after detailed route. Clock tree: latency 0.70 to 0.76 ns, skew 60 ps, largest register slew 150 ps.

Sign-off with ``--only slack,electrical,clocks,placement,macros,grid,routing,antenna`` and the whole run pass
every layout check; each prints only ``nothing fails under the pending row``. The whole run leaves bench,
coverage, mutants, gatesim, power and ir open, because the top's testbench did not build (the I/O cells had no
model in the lane's configuration at the time), and record open.

This run was made on the RTL before the output gate and delay table fixes, which do not touch the lane.
