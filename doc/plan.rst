PATINA-BF specification
=======================

PATINA-BF is a receive beamformer for a multibeam sonar. It takes complex
baseband samples of 64 channels at 50 kHz from the array's digitizer and
delivers 128 beams to the survey host. It is one IHP SG13G2 die in a 64-pin QFN
whose pinout follows the previous part, so samples enter on the west edge and
beams leave on the east edge.

The core clock ``clk`` runs at 102.4 MHz, which is 2,048 cycles per sample
period, and every cycle of the period does useful work. Four lanes each finish
one beam every 64 cycles, so 32 groups of four beams fill the period exactly.
Each lane reads one 32-bit weight per cycle from its own two-port banks, and the
four lanes together read 128 bits per cycle, which sets the throughput. The lane
is hardened once as ``bf_lane`` and placed four times in the chip top
``patina``.

At each ping the weight generator recomputes the steering phases and the
subarray delays from the registers that the host has written over SPI, applies
the host's channel taper and rewrites all weight banks within the transmit
blanking. A temperature sensor, delivered as a black box, sits beside the SPI
block and is read through the same registers.

The ports and registers, and the outcome wherever two requests meet, are
specified in *PATINA-BF interface*.

Schedule
--------

We count the period with an 11-bit counter ``slot`` in ``frame_timer``. It runs
from reset, is set by the frame lock and is then checked against every input
frame (see Frame tracking). Everything else in the period is derived from it.

======================  =====================================================
quantity                value at ``slot``
======================  =====================================================
group ``g``             ``slot[10:6]``, 0 to 31
channel ``c``           ``slot[5:0]``, 0 to 63
beam of lane ``L``      ``4g + L``
sector ``s``            ``g div 4``, which holds beams ``16s`` to ``16s + 15``
subarray ``a``          ``c div 8``, which holds channels ``8a`` to ``8a + 7``
weight bank read        low for ``slot < 1024`` (sectors 0 to 3), high above
======================  =====================================================

The sizes live in the package ``patina_pkg``. ``LANES`` is the sizing parameter,
and only ``LANES = 4`` is built and tested (see The two-lane alternative).

Number formats
--------------

Every value is an integer in two's complement unless marked unsigned.

===========================  ===============================================
value                        format
===========================  ===============================================
sample I and Q               12 bits
weight I and Q               16 bits, 15 fraction bits
product, sum, accumulator    28, 29 and 35 bits
beam word                    16 bits, saturated
taper                        16 bits unsigned, 16 fraction bits
angle                        16-bit binary angle, 65,536 to one turn
history word                 ``{8'b0, I[11:0], Q[11:0]}``
weight word                  ``{I[15:0], Q[15:0]}``
delay                        4 bits unsigned, 0 to 14 sample periods
===========================  ===============================================

The accumulator cannot overflow. One channel adds at most 2\ :sup:`27` in
magnitude, so 64 channels stay below 2\ :sup:`33`.

History and delays
------------------

``input_port`` pairs the I and Q words of each channel and passes the pair into
the core. ``history`` writes it into one of two single-port 512x32 banks:

- Channel ``c`` of period ``n`` lives in bank ``c mod 2`` at address
  ``16 * (c div 2) + (n mod 16)``.
- ``wr_period`` counts periods. It increments on the pair that carries the frame
  flag, and that pair is already written with the new count.
- At slot 0, ``rd_period`` takes ``wr_period``. The read for slot ``64g + c``
  returns sample ``(rd_period - d(s, a)) mod 16`` of channel ``c``.
- Bank ``c mod 2`` is read in slots of that parity, so each bank is free every
  second cycle. A pair arrives every 32 cycles and waits at most one cycle for
  its bank.

Beamforming of period ``n`` runs while period ``n + 1`` arrives, and each
arriving sample overwrites the one taken 16 periods earlier. A delay can
therefore reach back 14 periods at most, and the generator clamps to 14. After
reset every delay is 0.

``history`` drives the sample bus into lanes 0 and 2. The tag (``group``,
``channel``) of slot ``t`` leads its sample by ``SAMPLE_LEAD`` = 4 cycles, so
each lane can address its bank in time for the weight to meet the sample. The
sample of slot ``t`` reaches the lanes ``D_S`` cycles after slot ``t``, where the
history fixes ``D_S`` between 4 and 10 to meet the bank rule in Lane pipeline.

Weight and delay computation
----------------------------

At a ping the generator latches ``ROLL``, ``SOUND_SPEED``, ``SWATH_START``,
``SWATH_STEP``, ``PITCH_F0`` and ``PITCH_FS``, so later host writes take effect
at the next ping. The steering follows the usual phase-shift model. Beam ``b``
looks at ``alpha_b = start + b * step - roll``, its weight for channel ``c`` is
``taper[c] * exp(-j * 2 * pi * phi)`` with the element phase
``phi = c * (pitch * f0 / v) * sin(alpha_b)`` in turns, and subarray ``a`` of
sector ``s`` is delayed by ``8a * (pitch * fs / v) * sin(alpha_s)`` samples, with
``alpha_s`` at the sector's centre.

The integer algorithm below is the normative definition. The reference model
and the RTL both compute exactly this, and the testbench compares them word for
word. ``>>`` is an arithmetic shift, and ``sat16`` clamps to -32,768 to 32,767.

.. code-block:: python

   ATAN = [round(atan(2**-i) / (2 * pi) * 2**20) for i in range(16)]
   K = 39797                                      # CORDIC gain, Q0.16

   def cordic16(theta):                           # 16-bit angle -> (cos, sin), Q1.15
       z = theta << 4
       if z >= 2**19: z -= 2**20
       flip = False
       if z > 2**18:
           z -= 2**19
           flip = True
       elif z < -2**18:
           z += 2**19
           flip = True
       x, y = K, 0
       for i in range(16):
           if z >= 0: x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
           else:      x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
       if flip: x, y = -x, -y
       return sat16((x + 1) >> 1), sat16((y + 1) >> 1)

   # latched at the ping, with start, step and roll signed
   recip = 2**30 // max(v, 16)
   k1 = min((pitch_f0 * recip) >> 14, 2**24 - 1)  # turns per element, Q.16
   k2 = min((pitch_fs * recip) >> 18, 2**24 - 1)  # samples per element, Q.16

   alpha_b = (start + b * step - roll) % 2**16                      # b = 0..127
   alpha_s = (start + (((32 * s + 15) * step) >> 1) - roll) % 2**16  # s = 0..7
   sin_b = cordic16(alpha_b)[1]
   sin_s = cordic16(alpha_s)[1]

   raw[s][a] = (8 * a * k2 * sin_s + 2**30) >> 31                   # a = 0..7
   d[s][a] = min(raw[s][a] - min(raw[s]), 14)

   delta_b = ((k1 * sin_b) >> 7) % 2**24          # turns per element, Q.24
   phi = (c * delta_b) % 2**24
   cos_bc, sin_bc = cordic16(((phi + 128) >> 8) % 2**16)
   w_i[b][c] = sat16((cos_bc * taper[c] + 2**15) >> 16)
   w_q[b][c] = sat16((-sin_bc * taper[c] + 2**15) >> 16)

One division per ping gives ``recip``. An iterative CORDIC, one iteration per
cycle, finds the sector sines and then each beam's sine ahead of its weights. A
pipelined CORDIC with one stage per iteration turns each accumulated phase into
cosine and sine at one weight per cycle, and the taper multiply follows.

Refill schedule
~~~~~~~~~~~~~~~

Weight ``(b, c)`` lives in lane ``b mod 4``, in bank ``g div 16`` of that lane
at address ``64 * (g mod 16) + c``, with ``g = b div 4``. The generator writes
one word per cycle on the weight-write bus, only into banks that no lane is
reading:

- High banks (beams 64 to 127) are written in slots 8 to 1023 and low banks
  (beams 0 to 63) in slots 1032 to 2047, so ``WRITE_GUARD`` = 8 slots open each
  half without writes.
- The order within a bank set is free.

``refill_busy`` is high from the synchronized ping to the last bank write, and
``refill_done`` is set at that write. The Refill budget gives its length.

The new delays are double-buffered. Sectors 0 to 3 take theirs at the first
slot 0 after the last low-bank write, and sectors 4 to 7 at the first slot 1024
after the last high-bank write. No beam therefore combines new weights with old
delays once the refill has ended, and every beam that leaves more than the
refill limit after the last ping matches the reference model. Beams computed
during a refill mix old and new values, and the host ignores them during
transmit blanking.

A relock (see Frame tracking) can move ``slot`` during a refill. The writes
follow the new slot, and the output is zero for the next 15 periods, so no beam
shows the move.

Lane pipeline
-------------

Each lane registers every input. It forwards the sample bus and the weight-write
bus out of its east edge from those registers, so the east lane of a row runs
one cycle behind the west lane. Counted from the cycle in which the tag reaches
the lane's input port, the bank address register is loaded in cycle 2 and the
bank is read at its end. Registers at the bank's pins capture the word in cycle
4, the weight is selected and the sample is in its input register in cycle 5,
and the four 12x16 products, the complex sums and the accumulator follow in
cycles 6, 7 and 8. Channel 0 loads the accumulator instead of adding to it.
Rounding takes cycles 9 and 10, and the beam is on ``beam_out`` in cycle 11 in
the west lane and cycle 13 in the east lane.

For each channel the lane adds ``xI * wI - xQ * wQ`` to the real sum and
``xI * wQ + xQ * wI`` to the imaginary sum. After channel 63 each sum becomes
``sat16((acc + (shift > 0 ? 2**(shift - 1) : 0)) >> shift)`` with ``shift`` =
``CONTROL.out_shift``. The rounding and result registers load once per group and
have gated clocks.

Port A reads and port B writes each bank. Inside the lane a write takes the
same two cycles from the input port to the bank as a read address, so a
collision on a bank shows at the lane's input ports. The rule there is that a
write with ``weight_in_bank = k`` never arrives in a cycle whose valid tag has
``group[4] = k``.

The rule holds when the write issued in slot ``s`` reaches each lane no later
than the tag of slot ``s`` and at most ``WRITE_GUARD`` cycles before it. The
generator's write slots, the top register on the weight bus and the history's
``D_S`` are chosen together to meet it, and a testbench assertion checks it at
all four lanes.

Beams ride a registered chain eastward. The west lane of a row puts its beam on
``beam_out`` as one valid cycle. The east lane forwards it and sends its own
beam in a later cycle, so row 0 (lanes 0 and 1) delivers beams ``4g`` and
``4g + 1`` in that order and row 1 (lanes 2 and 3) delivers ``4g + 2`` and
``4g + 3``.

Output order and timing
-----------------------

``output_port`` collects the four beams of a group from both rows and, at a fixed
slot after the group ends, moves them into an eight-word drain buffer while the
previous group drains. Words leave one per ``out_clk`` period in the order
``4g`` I, ``4g`` Q, ``4g + 1`` I and so on to ``4g + 3`` Q, so a period carries
256 words and a group's eight words take exactly its 64 cycles.

``out_clk`` is ``clk`` divided by 8 (``div_q[2]`` of a free-running 3-bit
counter). The output registers load at the ``clk`` edge that makes ``out_clk``
fall, four cycles before the rising edge at which the board samples.
``out_frame`` is high with beam 0's I word. The edge relation at the pins is
given in *PATINA-BF interface*, section Output words.

Frame tracking and valid output
-------------------------------

The digitizer marks word 0 of each period with ``in_frame``. The pair that
carries it (the frame pair) reaches ``frame_timer`` at a fixed slot,
``FRAME_SLOT`` = 80, which leaves the schedule guard of the latency budget
between the write of channel 63 and its read in group 0.

- Unlocked, the next frame pair locks. ``slot`` is set so that this cycle counts
  as slot 80.
- Locked, a frame pair is accepted at slot 79, 80 or 81, the one cycle either
  side being the synchronizer's uncertainty. ``slot`` is not adjusted.
- Locked, a frame pair at any other slot is a miss. So is the end of slot 82
  without a frame pair, which catches a stopped ``in_clk`` or a missing
  ``in_frame``.
- A miss pulses ``frame_miss`` and drops the lock. The pair that caused a miss
  does not lock, so a pair before slot 79 or at slot 82 relocks one period
  later. A pair after slot 82 relocks at once, because the absence has already
  been flagged.

``locked_periods`` counts the slot-0 passes while locked and saturates at 15. A
miss or a relock clears it.

``output_valid`` is high when the timer is locked, ``locked_periods`` has
reached 15 and a refill has completed since reset. Until then ``out_data`` and
``out_frame`` are held at zero. Fifteen periods are what the deepest delay
needs, because only then does every history address that a delay can reach hold
a sample taken since the lock. A relock restarts the count, and the completed
refill stays counted until the next reset.

Clocking
--------

==============  =====================  ============  =========================================
clock           source                 period        domain
==============  =====================  ============  =========================================
``clk``         south pad              9.765625 ns   core, lanes, SRAMs
``clk``         south pad (shift)      40 ns         every register, through the test muxes
``in_clk``      west pad               156.25 ns     ``input_port`` capture, unknown phase
``spi_sclk``    north pad              50 ns         ``spi_target``, toggles only in a frame
``out_clk``     ``clk`` divided by 8   78.125 ns     forwarded on the east pads
``ts_clk``      ``clk`` divided by 64  625 ns        the sensor only
==============  =====================  ============  =========================================

``in_clk`` comes from the same board reference as ``clk``, so its frequency is
exactly one sixteenth of ``clk``, but its phase is unknown and it is timed as
asynchronous. ``in_clk`` and ``spi_sclk`` pass the ``clock_mux`` wrappers
(``u_in_clk_mux``, ``u_spi_clk_mux``), which select the ``clk`` pad in test
mode.

Each divided clock leaves its counter through a ``clock_hold`` wrapper, an AND
cell that ``test_mode`` holds low (``u_out_clk_hold``, ``u_ts_clk_hold``). The
generated clocks are defined at that cell's output, never on the divider
register. The output budget of ``out_data`` counts from the ``out_clk`` pin.

Every crossing is bounded as below. A ``set_max_delay`` of one ``clk`` period
bounds each asynchronous path, and a testbench assertion on the divider phase
proves each multicycle path.

- A sample pair crosses from ``in_clk`` to ``clk`` as a held word
  ``{frame, channel, I, Q}`` with a toggle, and only the toggle passes a
  two-register synchronizer. The word stays still for two ``in_clk`` periods.
- An SPI request crosses to ``clk`` as a held word with a toggle, and the
  response returns as a held word with an acknowledge toggle, well within the
  eight-clock turnaround of a read.
- ``rst_n`` and ``ping`` pass two-register synchronizers (``reset_sync``,
  ``u_ping_sync``).
- The output registers load at one ``div_q`` phase, which makes the path from
  ``clk`` to ``out_clk`` a four-cycle multicycle path.
- ``ts_clk`` rises as its 6-bit ``div_q`` goes from 31 to 32, and the ``start``
  register and the result and done capture registers load at ``div_q == 0``.
  ``start`` therefore changes 31 ``clk`` periods before the sampling edge and
  33 after it, and the result is taken 33 periods after the edge that drives
  it.

The sensor needs 20 ns of setup and 5 ns of hold on ``start`` and drives its
result and done within 40 ns. Against half a sensor period on each side, the
interface slack is about 280 ns by design, and the sign-off figure replaces it.

Resets
------

Every register has an asynchronous active-low reset. Each reset does the
following alone.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - every register, asynchronously. The core releases at the second ``clk``
       edge (``u_rst_sync_core``), ``input_port`` at the second ``in_clk`` edge
       (``u_rst_sync_in``), and the ``spi_sclk`` domain with the core.
     - four ``in_clk`` periods, 625 ns (64 ``clk`` cycles)
   * - sensor flush
     - after every ``rst_n``, ``start`` held low and done ignored for 20
       ``ts_clk`` periods and until done is low
     - 12.5 us, longer while done stays high
   * - ``spi_cs_n`` high
     - the SPI bit counter and input shift register only, unless ``test_mode``
     - *PATINA-BF interface*, section SPI

Since every register clears asynchronously, ``rst_n`` needs no clock to take
effect. Its minimum length is far above the reset tree's skew and any register's
minimum reset pulse, and spans four periods of ``in_clk``, the slowest clock it
reaches.

The ``spi_sclk`` domain is released on ``clk``, which is safe because the host
starts no frame within 1 us of ``rst_n`` rising. The held SPI word, both toggles
and the acknowledge synchronizer are reset by ``rst_n`` alone, so that
``spi_cs_n`` can end a frame at any time after its last edge without losing or
repeating a request.

The sensor has no reset pin. While ``rst_n`` is low ``ts_clk`` stays low and a
conversion freezes, and an asserting reset can cut a ``ts_clk`` high phase short
or move ``start`` inside its hold window. The flush outlasts the longest
conversion that the sensor's interface allows (16 periods) plus its done
handshake, so it covers any state the sensor is left in. The SRAMs are not
reset. The first refill and the first 15 locked periods replace their contents,
and ``output_valid`` waits for both.

Modes and scan
--------------

Two modes are timed:

- ``func``, with ``test_mode`` and ``scan_en`` low
- ``shift``, with both high and ``clk`` at 25 MHz

In test mode every register is clocked from the ``clk`` pad through the clock
muxes, the reset synchronizers pass ``rst_n`` straight through, ``out_clk`` and
``ts_clk`` are held low by their ``clock_hold`` cells, and ``spi_cs_n`` resets
nothing. ``scan_en`` drives the ``test_enable`` pin of every ``clock_gate``
(sg13g2_slgcp_1), so gated registers shift. The shift constraints make
``out_clk`` and ``ts_clk`` constant by case analysis, because the divider
registers are scan data in that mode. Capture cycles (``test_mode`` high,
``scan_en`` low) run at the shift clock and are not a separate timed mode.

The RTL has no scan logic beyond the ports. The layout flow swaps the registers
for scan registers after the floorplan and stitches 12 chains by location after
the first global placement:

- The chain heads are ``in_data[11:0]`` and the tails ``out_data[11:0]``, which
  carry ``scan_tail[11:0]`` in test mode while ``out_data[15:12]`` are zero.
- Each lane holds two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``, and the
  eight lane chains lie in eight different top chains.
- Chains are balanced from the register count of the first synthesis.
- No chain ends on the first stage of a synchronizer.

Floorplan
---------

The floorplan follows the data from west to east. Samples enter at the west
pads, the history banks broadcast them to both lane rows, the lanes pass beams
east, and ``output_port`` sits at the east pads. The sensor sits in the north,
below its analog supply pads.

::

                north pads: spi_*, irq, ts_avdd, ts_avss, supplies
     +---------------------------------------------------------------+
     |  sensor + 25 um keep-out    spi_target, reg_file, taper        |
     |----------------------+-----------------------------+----------|
     |  input_port          |  lane 2  ->  lane 3         |          |
   W |  history bank 1      |                             |  output  | E
     |  (pins east)         |-----------------------------|  _port   |
     |  history bank 0      |  lane 0  ->  lane 1         |          |
     |  weight_gen          |                             |          |
     +---------------------------------------------------------------+
                south pads: clk, rst_n, test_mode, scan_en, ping, supplies

Die and pad ring
~~~~~~~~~~~~~~~~

Each side of the die adds 320 um to the core:

===================================================  ======
item                                                 um
===================================================  ======
seal ring and its margin                             30
bond pad outside the I/O cell                        70
I/O cell (sg13g2 pad cells and corners, 180 deep)    180
core ring                                            40
**per side**                                         **320**
===================================================  ======

With a core of 2,450 um the die is 3,090 um square, well within the 1.2:1
aspect limit.

The first DRC and LVS of the top showed that 30 um is short of the kit's seal
ring, whose metal stack runs from 32.2 to 36.4 um inside the die edge, so the
ring crosses every bond pad. The margin must be 42 um, which leaves 5.6 um to
the ring, and the die grows to 3,114 um with the core unchanged. This change
is not yet in the layout and stands as an open item of the sign-off. The pad ring then runs 2,890 um per side, of which 2,530 um lie
between the corner cells. The east edge carries the most pads, 24, and needs
2,040 um for them with a 5 um I/O filler after each 80 um pad, so every edge
fits with I/O fillers closing the rest.

The 40 um core ring holds a VDD and a VSS ring of about 15 um each on TopMetal1
and TopMetal2, 5 um apart because TopMetal2 lines over 5 um wide need that
spacing, and leaves 5 um to the core rows.

Core size
~~~~~~~~~

The core is planned at about 2,450 um square until 52% utilization fixes it at
RTL freeze. Utilization counts the standard-cell area of all levels (fill, decap
and taps aside) plus the SRAMs and the sensor, over the top's core area.

The macros take 2.295 mm², of which the eight weight banks (685.49 x 385.37 um)
take 2.113 mm², the two history banks (416.64 x 191.34 um) 0.159 mm² and the
sensor (about 160 x 140 um) 0.022 mm². They fill 38.2% of a 2,450 um core, so
52% is reached with 0.83 mm² of standard cells. The core side is
``sqrt((2.295 mm² + cell area) / 0.52)``, and the first synthesis gives the cell
area.

Across the core, the west column takes 700 um, the two lanes 720 um each with a
60 um channel between them, the east column 200 um, and the channels between
the columns and the lanes 25 um each.

Down the core, the two lane rows take 2,000 um with a 60 um channel between
them, which leaves 390 um for the north band. The sensor and its keep-out take
190 um of that height, and the SPI block and register file sit beside it.

Lanes
~~~~~

The lane's size comes from its two banks. Both face the logic channel between
them, the high bank at the top in R0 with its pins down and the low bank at the
bottom in MX with its pins up.

- Across, 685.49 um of bank and 12.5 um on each side give a core 710.4 um wide.
- Up, two banks of 385.37 um, 4 um from each bank to the core edge and a logic
  channel of at least 200 um give 978.7 um. We round the core to 990.36 um,
  which widens the channel to 211.6 um.
- The outline adds about 5 um around the core and is 720 x 1,000 um.

Inputs enter on the west edge and outputs leave on the east edge, each output at
the height of its input, so the wires between the two lanes of a row run
straight. The channel offers about 140,000 um² of rows. The placed lane logic
takes 94,900 um² (670 scan registers and about 5,700 other cells), which is
about 64% local density before the clock tree and repair.

West column
~~~~~~~~~~~

The history banks are turned (R90) so that their pins face east. Each then
takes 191.34 um of width and 416.64 um of height. They stand one above the other
at the height of the channel between the lane rows, so the sample bus is equally
long to both rows. With a 10 um halo each side the banks need 211 um, and
``input_port`` needs about 80 um by the west pads. The rest of the 700 um holds
the history logic east of the bank pins and ``weight_gen``, whose weight bus
enters lanes 0 and 2 at their west edge. The column is wider than these units
need, and it is the first to shrink when utilization fixes the core.

North band
~~~~~~~~~~

The sensor sits at the north core edge below ``ts_avdd`` and ``ts_avss``, in the
west half and over 1 mm from the east output drivers. Its LEF blocks Metal1 to
Metal5 over the whole cell, and a 25 um placement blockage surrounds it. Metal5
straps stop at the keep-out, and TopMetal1 and TopMetal2 pass over with no via
down.

SRAM read timing
~~~~~~~~~~~~~~~~

Every bank's ``DOUT`` goes straight into a register within a few microns of its
pin, and the bank's clock arrives no later than that register's. The slack left
at the slow corner (1.08 V, 125 C) is:

==================================  ==================  ==================
term (ns)                           two-port 1024x32    single-port 512x32
==================================  ==================  ==================
period                              9.766               9.766
setup uncertainty                   -0.300              -0.300
read, clock to ``DOUT``             -7.41 to -7.57      -6.40
5% late derate on the read          -0.37 to -0.38      -0.32
scan register setup                 -0.30               -0.30
**left for wire and clock skew**    **1.2 to 1.4**      **2.4**
==================================  ==================  ==================

The read times come from the kit's slow-corner Liberty of each macro, a timing
model rather than a characterization of our layout, so these slacks are
estimates until routed timing replaces them.

Power grid
----------

The core grid uses Metal5, TopMetal1 and TopMetal2:

- A core ring on TopMetal1 and TopMetal2 runs inside the pad ring and takes the
  supply pads listed in *PATINA-BF interface*, section Pads.
- TopMetal2 stripes run east-west over the whole core, and TopMetal1 stripes
  north-south outside the lanes.
- In each lane, Metal5 straps cross the banks' Metal4 supply pins, and TopMetal1
  stripes form the lane's supply pins, which the top reaches from TopMetal2 with
  vias only.

The 3% static IR drop allowed per rail is shared between the levels, because
their drops add. The top takes 2.0% (pads to lane pins and top cells) and the
lane 1.0%. TopMetal2 lines keep 5 um apart wherever one is over 5 um wide and
they run side by side for over 50 um, in stripes and rings alike. Our own
scripts check that spacing and the DC current density against the technology
LEF on the final layout.

The sensor runs on its own 1.2 V supply. ``ts_avdd`` and ``ts_avss`` use
sg13g2_IOPadAnalog, whose pad terminal reaches the core side, and run straight
to the sensor's supply pins on Metal5 under the core ring. They are never joined
to the core grid and stay separate nets in LVS.

Latency budget
--------------

The latency runs from the ``in_clk`` rising edge before the one that captures
the last word of period ``n`` (when the digitizer may first drive it) to the
``clk`` cycle in which beam 0's I word of period ``n`` appears on ``out_data``.
The limit is 96 ``clk`` cycles, constant from ping to ping within one
``out_clk`` period.

===============================================================  ==========
step                                                             ``clk`` cycles
===============================================================  ==========
wait at the pads for the capturing ``in_clk`` edge               up to 16
``in_clk`` capture, toggle synchronizer, pairing                 5
history write, waiting for a free bank cycle                     2
schedule guard before channel 63 is read                         12
read, broadcast, lane input register                             4
product, complex sum, accumulate                                 3
round, beam chain through the east lane, output buffer           6
wait for the next output word, output register                   9
**total planned (limit 96)**                                     **up to 57**
===============================================================  ==========

The latency is fixed by ``slot`` and not by the data. It varies only with the
synchronizer's one cycle at the frame pair and with the phase of ``out_clk``
after a relock, both within the output period.

Refill budget
-------------

The refill runs from a ping at its pad to the last bank write, within the
specification's limit of 100 us (10,240 ``clk`` cycles).

=========================================================  ==============
step                                                       ``clk`` cycles
=========================================================  ==============
synchronizer and parameter latch                           4
``recip``, sector sines and 64 delays                      150
bank writes at the worst phase, at most 1,016 a half       9,256
pipeline drain                                             30
**total planned (limit 10,240)**                           **9,440**
=========================================================  ==============

After eight halves each set has 4,064 words written and 32 left. A first write
early in a half ends the writes 40 slots into the tenth half, 9,248 cycles after
the first. A first write in the last 32 slots of a half leaves that set's
remainder for the eleventh half and takes 9,256 cycles, which is the worst
phase. The refill test pings at that phase and at slot 870.

The two-lane alternative
------------------------

``LANES = 2`` is accepted but not built, and it has no test. Each lane then
holds four banks, the period is 4,096 cycles and the sample rate is 25 kHz.
Three lanes are excluded because neither 128 beams nor 8 banks divide by 3.

A lane reads bank ``k`` in quarter ``k`` of the period (1,024 cycles each). The
refill rule changes accordingly:

- The generator writes in every quarter, to any bank that its lane is not
  reading, with ``WRITE_GUARD`` slots open at each quarter boundary.
- Sectors ``2k`` and ``2k + 1`` take their new delays at the first start of
  quarter ``k`` after the last write to bank ``k``.

Each quarter carries 1,016 writes, so the 8,192 words need eight quarters and 64
writes of a ninth. With the 154 cycles before the first write and the drain, the
refill ends after about 8,450 cycles, within the same limit. The package's
``HALF_SLOTS`` and the generator's half test become quarter tests in that build.

Measured size
-------------

The first synthesis at full size settles the planned size, and we keep these
figures as the plan from here on. Cells are counted in the synthesized
netlists (run 4 in ``runs/``), the top's without its pads, SRAMs, sensor and
lanes.

=====================================  ==================  ====================
figure                                 first plan          measured
=====================================  ==================  ====================
cells, ``patina`` own logic            16,500              20,412
cells, ``bf_lane``                     4,900               5,459
cells, all levels                      36,000              42,248
standard-cell area, all levels         0.83 mm² at 52%     0.82 mm² placed
core side at 52% utilization           about 2,450 um      2,449 um placed
=====================================  ==================  ====================

The weight generator is the largest unit at 13,300 cells (its pipelined CORDIC
about 4,300, the taper multiply 2,400, the delay tables and control 4,500), and
the register file with its 64 taper words is 3,700. The chip is about 32%
larger than the 32,000 cells of the requirements. ``LANES = 2`` would come to
about 31,400 cells, but it halves the sample rate and cannot meet the frame
goal of 2,048 cycles, so we keep four lanes and take the measured size as the
plan. Timing, latency, refill and IR drop figures are in the README's table,
each with the run that made it.
