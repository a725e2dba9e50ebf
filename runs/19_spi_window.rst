SPI input window
================

The top's worst setup in release 1.0 was ``spi_mosi`` into the SPI input shift
register, at the slow corner of ``func``::

   slack  max  setup  0.033975  u_spi_target.shift_q[0]$_DFFE_PN0P_/D  spi_mosi   (func, slow)
   slack  min  hold   0.469530  u_spi_target.held_data_q[0]$_DFFE_PN0P_/D  spi_mosi   (func, slow)
   slack  min  hold   0.161855  u_spi_target.held_data_q[0]$_DFFE_PN0P_/D  spi_mosi   (shift, fast)

Cause
-----

The functional constraints gave ``spi_mosi`` a minimum delay of 0 ns against
the rising ``spi_sclk`` edge that samples it, and the shift constraints gave it
the tester's minimum of 0 ns against the rising ``clk`` edge, where the SPI
registers are clocked through the whole core tree and the clock mux (about
2.2 ns at the slow corner). Hold repair therefore put seven cells on the branch
to ``shift_q[0]`` (three buffers and four delay gates, 2.64 ns at the slow corner)
and four delay gates on the branch to the held address and data. To fit them
into the 2.5 ns that the board leaves, the flow also put two
``sg13g2_dlygate4sd3_1`` in front of the functional input of
``u_spi_clk_mux``, which moved ``spi_sclk`` at the SPI registers from about
1.0 ns to 2.10 ns (record *Top: repair in both modes, and the SPI input
window*).

In mode 0 the host changes ``spi_mosi`` only after a falling edge, and the
board's share already counts from that edge, so the rising-edge minimum asked
for a hold time that no host needs.

Fix
---

- The functional constraints give ``spi_mosi`` the same falling-edge minimum
  (0 ns) as ``spi_cs_n``, so both are held half a period past the sampling edge.
- In scan shift, ``spi_mosi`` carries no scan data, and the tester drives it
  from the falling ``clk`` edge with the same 45% budget. The other inputs keep
  the rising edge.
- The two clock delay cells are gone from the top's settings.
- The interface and integration notes state the host's and the tester's edges.

What ran
--------

Two layouts of the top, each timed by sign-off's timing group alone, whose 8
checks passed on both (``SIGNOFF PARTIAL``):

- Release 1.0's scan database, rebuilt through the tree, routing and finish
  with the new settings. Synthesis was not rerun, so the new functional
  constraints were copied into the build as synthesis would copy them. Only the
  SPI change separates this layout from the release, so the figures below are
  from it.
- The top from synthesis on the release build's lane. The working tree then
  also held other changes in progress (the synthesis Liberty and the pad ring's
  offset), so this layout is only a check that the result holds after
  resynthesis. Its SPI figures are within 0.25 ns of the first.

Every slack is sign-off's own but the hold of ``spi_mosi`` after the change.
That one is from ``report_checks -from`` on sign-off's database and parasitics
with the committed constraints, because sign-off's slack table now names a
register as the worst start at those endpoints. The same session gave the
setup figures of sign-off's table exactly.

====================================  ==================  ==================
slack, slow / fast (ns)               release 1.0         after
====================================  ==================  ==================
``spi_mosi`` setup, func              +0.034 / +1.329     +1.518 / +1.929
``spi_mosi`` hold, func               +0.470 / +0.175     +24.526 / +24.779
``spi_cs_n`` recovery, func           +2.106 / +2.180     +1.034 / +1.714
``spi_cs_n`` removal, func            +24.332 / +24.679   +25.520 / +25.198
``spi_mosi`` setup, shift             +19.638 / +20.841   +2.192 / +1.906
``spi_mosi`` hold, shift              +0.355 / +0.162     +18.229 / +19.252
``spi_miso`` output setup, func       +19.072 / +23.811   +20.244 / +24.323
``spi_miso`` output hold, func        +6.776 / +2.595     +5.712 / +2.132
worst setup, all modes                +0.034 / +1.329     +1.034 / +1.714
worst hold, all modes                 +0.285 / +0.082     +0.258 / +0.084
worst ``clk`` setup, func             +2.264 / +6.562     +2.269 / +6.563
hold cells on ``spi_mosi``            11                  0
delay cells on ``spi_sclk``           2                   0
``spi_sclk`` at ``shift_q[0]``        2.100 / 0.883       1.021 / 0.415
====================================  ==================  ==================

The layout from synthesis gave +1.538 and +1.941 ns of ``spi_mosi`` setup,
+1.279 and +1.824 ns of ``spi_cs_n`` recovery, and no hold or delay cell on
``spi_mosi`` or ``spi_sclk`` either.

The worst setup of the top is still an SPI input, now the recovery of
``spi_cs_n`` at +1.03 ns, since the 1.06 ns that the delay cells added to the
clock had widened its window too. Its path runs through six buffers and a gate
from the pad to 53 reset pins in the SPI target. The chip's narrowest input margin is now the
hold of ``in_data`` at the fast corner (+0.729 ns in ``func``, +0.317 ns in
``shift``).

Not run
-------

- No whole sign-off run, so the bench, gate-level simulation, crossings, DRC,
  LVS and the release bars were not run on either layout.
- ``make scan-sim``, ``make flat-timing`` and ``make clock-tree`` were not
  rerun. The clock-tree table of the integration notes still gives the
  release's ``spi_sclk`` insertion.
- Neither layout has a GDS. The rebuilt release layout stopped at the finish
  stage, and the metal fill of the layout from synthesis was stopped.
- The typical corner was timed by sign-off but is not reported here.
