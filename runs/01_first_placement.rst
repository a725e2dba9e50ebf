First synthesis and placement
=============================

We took both levels from RTL to global placement with the first complete RTL,
at 102.4 MHz from the start, with scan registers swapped in, the clock gates in
place, 5% derates and 0.3 ns of setup uncertainty. Clocks are ideal at this
stage.

Cell count
----------

============================  ============  ==============  =============
level                         cells         registers       plan
============================  ============  ==============  =============
``bf_lane`` (each)            5,459         670             4,900
``patina`` own logic          20,412        4,147           16,500
all levels                    42,248                        36,000
============================  ============  ==============  =============

Cells are counted in the synthesized netlists and include about 1,040
buffers at the top. The top's count leaves out its 64 pads, two SRAMs, the
sensor and the four lanes. The weight generator alone is 13,300 cells against
the plan's 9,000 (CORDIC pipeline about 4,300, taper multiply 2,400, delay
tables and control 4,500) and the register file 3,700, of which the taper
takes most.

The total is 42,200 cells against about 32,000 in the requirements. With
``LANES = 2`` the count would be about 31,400, nearer the figure, but that
build runs at 25 kHz of sample rate and so cannot meet the specification's
frame goal of 2,048 cycles, and its refill schedule is not built. We keep
``LANES = 4`` and correct the planned size in the specification.

Lane
----

The lane placed at +1.089 ns of setup slack with a final overflow of 0.099.
Electrical repair after placement moved it to +0.99 ns. Its worst path is the
reset's recovery into the rounding registers. The logic channel between the
banks is 211 um high and holds the cells at 64% density. Hold at the fast
corner is -0.27 ns before any clock tree or hold repair.

Top
---

Synthesis of the top first stopped on its own internal check (CHECK-005). It
drops the connections to the sensor's Liberty supply pins, which the analog
pads drive. Synthesis now reads a copy of the sensor's slow Liberty in which
``avdd`` and ``avss`` are plain inout pins, written by
``flow/liberty_plain_supply.py``.

The first placement of the top missed setup by 3.97 ns:

::

   Startpoint: u_output_port.div_q[1]$_DFF_PN0_
   Endpoint: u_output_port.out_data_q[13]$_DFFE_PN0P_
      2.31    9.83 ^ _32351_/Y (sg13g2_a221oi_1)
      2.75   12.58 v _32353_/Y (sg13g2_nand4_1)
           -3.97   slack (VIOLATED)

The output register's word select was the slot counter minus a constant,
computed where the counter sits in the west column, and the output registers
sit by the east pads. We registered the select and the drain enable a cycle
early inside the output port. After that, and with electrical repair added to
the placement stage, the path was still 0.91 ns short: the eight-word beam
buffer lies between the two lane rows, and the output registers are spread
along 2.4 mm of east pads. The word now enters a stage register by the buffer
a cycle before the output register loads, so the pads still change four cycles
before ``out_clk`` rises and the latency does not move.

=========================  ==========  ==========  ==========
top, worst setup (ns)      run 2       run 3       run 4
=========================  ==========  ==========  ==========
``clk`` paths              -3.97       -0.91       +1.59
all paths                  -3.97       -0.91       -0.85
=========================  ==========  ==========  ==========

The worst path left is the SPI chip select into the asynchronous clears of the
SPI bit counter and shift register (-0.85 ns). The host drives
``spi_cs_n`` from the falling edge of ``spi_sclk`` with 45% of the period for
the board, so with ideal clocks the chip has 2.5 ns, and the insertion delay of
``spi_sclk`` through its pad and clock multiplexer counts for the chip once the
tree exists. It is 1.7% of the SPI period. Hold was not repaired in these runs.

Checks seen to fail
-------------------

- The placement stage failed on two unconstrained endpoints (the forwarded
  ``out_clk`` port and the ping synchronizer's first register) until the
  constraints gave ``ping`` a clocked input delay and the check skipped ports
  that carry a generated clock.
- The target script failed on a copy of the lane's placement with the high
  bank turned to R180 (``FAIL  high bank fixed in R0, pins down (S)``).
- The equivalence proof of the placed lane against its RTL passed, and failed
  on a copy of the netlist with one ``sg13g2_nand2_1`` changed to
  ``sg13g2_nor2_1`` (``NOT-EQUIVALENT``).

Not run here: clock tree, routing, extraction and anything after them.
