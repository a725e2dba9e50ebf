PATINA-BF specification
=======================

PATINA-BF is a receive beamformer for a multibeam sonar. It takes complex
baseband samples of 64 channels at 25 kHz from the array's digitizer and
delivers 128 beams to the survey host. It is one IHP SG13G2 die in a 64-pin QFN
whose pinout follows the previous part, so samples enter on the west edge and
beams leave on the east edge.

The core clock ``clk`` runs at 102.4 MHz, which is 4,096 cycles per sample
period, and every cycle of the period does useful work. Two lanes each finish
one beam every 64 cycles, so 64 groups of two beams fill the period exactly.
Each lane reads one 32-bit weight per cycle from its own two-port banks, and the
two lanes together read 64 bits per cycle, which sets the throughput. The lane
is hardened once as ``bf_lane`` and placed twice in the chip top ``patina``.
Each lane holds the four banks that it reads, so the coefficient read never
leaves a partition.

At each ping the weight generator recomputes the steering phases and the
subarray delays from the registers that the host has written over SPI, applies
the host's channel taper and rewrites all weight banks within the transmit
blanking. A temperature sensor, delivered as a black box, sits beside the SPI
block and is read through the same registers.

A four-lane derivative, ``patina_x4``, takes the same samples at the full
50 kHz and forms the same 128 beams in a period of 2,048 cycles. It shares
every unit with the two-lane chip, and section Four-lane derivative gives what
differs.

The ports and registers, and the outcome wherever two requests meet, are
specified in *PATINA-BF interface*.

Schedule
--------

We count the period with a 12-bit counter ``slot`` in ``frame_timer``. It runs
from reset, is set by the frame lock and is then checked against every input
frame (see Frame tracking). Everything else in the period is derived from it.

======================  =====================================================
quantity                value at ``slot``
======================  =====================================================
group ``g``             ``slot[11:6]``, 0 to 63
channel ``c``           ``slot[5:0]``, 0 to 63
beam of lane ``L``      ``2g + L``
sector ``s``            ``slot[11:9]`` (groups ``8s`` to ``8s + 7``), which
                        holds beams ``16s`` to ``16s + 15``
subarray ``a``          ``slot[5:3]``, which holds channels ``8a`` to ``8a + 7``
quarter ``q``           ``slot[11:10]`` (slots ``1024q`` to ``1024q + 1023``),
                        which holds groups ``16q`` to ``16q + 15`` and
                        sectors ``2q`` and ``2q + 1``
weight bank read        bank ``q`` of each lane
======================  =====================================================

The sizes live in the package ``patina_pkg``. ``LANES`` is the sizing
parameter, and the lane takes its bank count from it, because a hardened block
is placed with no parameter override. Each product's file list names its own
package file, ``rtl/patina_pkg.sv`` for the two-lane chip and
``rtl/patina_x4_pkg.sv`` for the derivative, and both declare ``patina_pkg``.

======================  ==========  =============  ==============================================
constant                ``patina``  ``patina_x4``  meaning
======================  ==========  =============  ==============================================
``LANES``               2           4              lanes, one beam of each group per lane
``LANE_BITS``           1           2              width of a lane number
``GROUPS``              64          32             groups per period
``SLOTS``               4096        2048           slots per period
``BANKS_PER_LANE``      4           2              weight banks in each lane (``8 / LANES``)
``SET_SLOTS``           1024        1024           slots in which the lanes read one bank set
``QUARTER_SLOTS``       1024        not declared   slots per quarter
``WRITE_GUARD``         8           8              slots without bank writes at the start of each
                                                   quarter or half
``MAX_DELAY``           14          14             largest subarray delay, in sample periods
``SAMPLE_LEAD``         4           4              cycles from a tag to its sample at the lane
                                                   ports
``FRAME_SLOT``          2128        80             slot at which the frame pair reaches the timer
``RESET_PITCH_FS``      1500        3000           reset value of ``PITCH_FS``
======================  ==========  =============  ==============================================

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

``input_port`` takes words 0 to 127 after each ``in_frame`` and ignores
``in_data`` from word 128 until the next one. It pairs the I and Q words of each
channel and passes the pair into the core. ``history`` writes it into one of two single-port 512x32 banks:

- Channel ``c`` of period ``n`` lives in bank ``c mod 2`` at address
  ``16 * (c div 2) + (n mod 16)``.
- ``wr_period`` counts periods. It increments on the pair that carries the frame
  flag, and that pair is already written with the new count.
- At slot 0, ``rd_period`` takes ``wr_period``. The read for slot ``64g + c``
  returns sample ``(rd_period - d(s, a)) mod 16`` of channel ``c``.
- Bank ``c mod 2`` is read in slots of that parity, so each bank is free every
  second cycle. During the input burst a pair arrives every 32 cycles and waits
  at most one cycle for its bank.

Beamforming of period ``n`` runs while period ``n + 1`` arrives, and each
arriving sample overwrites the one taken 16 periods earlier. A delay can
therefore reach back 14 periods at most, and the generator clamps to 14. After
reset every delay is 0.

``history`` drives one sample bus, which a single register stage in the west
column passes to both lanes in the same cycle. The tag (``group``,
``channel``) of slot ``t`` leads its sample by ``SAMPLE_LEAD`` = 4 cycles, so
each lane can address its bank in time for the weight to meet the sample. Both
lanes therefore compute the two beams of a group in step, and their beams leave
in the same cycle.

Weight and delay computation
----------------------------

At a ping the generator latches ``ROLL``, ``SOUND_SPEED``, ``SWATH_START``,
``SWATH_STEP``, ``PITCH_F0`` and ``PITCH_FS``, so later host writes take effect
at the next ping. The steering follows the usual phase-shift model. Beam ``b``
looks at ``alpha_b = start + b * step - roll``, its weight for channel ``c`` is
``taper[c] * exp(-j * 2 * pi * phi)`` with the element phase
``phi = c * (pitch * f0 / v) * sin(alpha_b)`` in turns, and subarray ``a`` of
sector ``s`` is delayed by ``8a * (pitch * fs / v) * sin(alpha_s)`` samples, with
``alpha_s`` at the sector's centre and ``fs`` = 25 kHz. ``PITCH_FS`` holds
``pitch * fs`` in 1/16 m/s, so its default of 1500 stands for a 3.75 mm pitch,
half a wavelength at the 200 kHz carrier that ``PITCH_F0`` = 750 gives. The
register file takes the default from ``RESET_PITCH_FS`` in the package, so the
derivative resets it to 3000, the same pitch at 50 kHz.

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
cycle, finds the sector sines and then each beam's sine ahead of its weights.
It serves the bank sets in the order in which the pick below takes them at the
start of the next beam, so that the step of the set picked is ready when the beam
before it ends. A
pipelined CORDIC with one stage per iteration turns each accumulated phase into
cosine and sine at one weight per cycle, and the taper multiply follows.

Refill schedule
~~~~~~~~~~~~~~~

Weight ``(b, c)`` lives in lane ``b mod 2``, in bank ``g div 16`` of that lane
at address ``64 * (g mod 16) + c``, with ``g = b div 2``. Bank ``k`` of both
lanes together is bank set ``k``, which holds beams ``32k`` to ``32k + 31`` and
is read by the lanes in quarter ``k``. On the weight-write bus a word carries
``weight_lane`` = ``b mod 2``, ``weight_bank`` = ``k`` and ``weight_addr`` =
``{g[3:0], c}``.

The generator writes one word per cycle through port B of the banks. We count a
write's slot at the generator's output register. The rules are:

- In quarter ``q`` the generator writes only to bank sets other than ``q``, so
  a lane never reads and writes one bank in the same quarter.
- No word is written in the first ``WRITE_GUARD`` = 8 slots of a quarter. The
  guard covers the reads of the quarter before, which are still in the lane's
  pipeline, and the writes still on their way to the banks.
- A beam's 64 weights go to one bank set.
- The generator picks its next beam from the unfinished bank set that the lanes
  read soonest, among the sets that it may write now. A set may be written now
  if its reading quarter does not begin before the beam's last write lands. A
  beam whose first write falls after slot 960 of quarter ``q`` runs on past the
  guard into quarter ``q + 1``, so it never takes set ``q + 1``.
- A beam's 64 writes use consecutive write slots and pause only over a guard.

A write counted in slot ``w`` reaches its bank at the clock edge that ends
cycle ``w + 3`` (the top's bus register, the lane's input register and its
write register), and the read of slot ``s`` takes place at the edge that ends
``s + 4``. The last write before quarter ``k`` therefore lands 2 cycles before
the first read of set ``k``, and the first write after a boundary 8 cycles
after the last read of the quarter before. The rule holds as long as the read
lag exceeds the write lag by 0 to 8 cycles, and it is 1 cycle here.

``refill_busy`` is high from the synchronized ping to the last bank write, and
``refill_done`` is set at that write. The Refill budget gives its length.

The new delays are double-buffered for each sector pair. Sectors ``2k`` and
``2k + 1`` take theirs at the first start of quarter ``k`` after the last write
to bank set ``k``, once the delay table is complete. The switch is made in the
cycle of slot ``1024k - 1``, so the new delays apply from slot ``1024k``. Those sectors are computed
only in quarter ``k``, from bank set ``k``, so every beam takes its new weights
and its new delays in the same period. ``switch_pending`` is high from the ping
until every sector pair has switched. Beams computed during a refill mix old and
new values, and the host ignores them during transmit blanking. Every beam that
leaves more than the refill limit after the last ping matches the reference
model.

A lock (see Frame tracking) moves ``slot``, so during a refill the beam in
flight and the writes in the generator's pipeline would no longer match the
lanes' reads and could meet them on a bank. A rising ``locked`` while a refill
is busy therefore restarts the refill with the parameters latched at the last
ping, which clears the pipeline and writes every bank set again, but it raises
no overrun flag. This
holds for the first lock after reset as much as for a relock. The refill limit
applies to a ping while the input is locked, and a refill that a lock restarts
ends within the limit counted from that lock. The host pings once the status
register shows lock. The output is zero for 15 periods after any lock, so the
restarted refill has ended long before it reopens.

Lane pipeline
-------------

Each lane registers every input, and both lanes take the sample bus and the
weight-write bus from the same register stage. There is no forwarding from lane
to lane. The lane stages are:

1. input registers at every port
2. bank address register, loaded with ``{group[3:0], channel}`` of the tag
3. bank read on port A of all four banks
4. capture of each bank's ``DOUT`` in a register at its pins
5. weight select by quarter (``group[5:4]`` of the tag, delayed to the
   capture), which meets the sample of the same slot
6. four 12x16 products
7. complex sums
8. accumulator, loaded by channel 0 and added to by channels 1 to 63
9. shift, rounding and saturation, then the beam on ``beam_out``

For each channel the lane adds ``xI * wI - xQ * wQ`` to the real sum and
``xI * wQ + xQ * wI`` to the imaginary sum. The accumulator closes in one cycle
(a 35-bit add). After channel 63 each sum becomes
``sat16((acc + (shift > 0 ? 2**(shift - 1) : 0)) >> shift)`` with ``shift`` =
``CONTROL.out_shift``. The rounding and result registers load once per group and
have gated clocks. The beam leaves as one ``beam_out_valid`` cycle, and both
lanes' beams of group ``g`` leave in the same cycle.

Port A reads and port B writes each bank. Inside the lane a write takes as
many cycles from the input port to the bank as a read address, so a collision
on a bank shows at the lane's input ports. The rule there is that a write with
``weight_in_bank = k`` never arrives in a cycle whose valid tag has
``group[5:4] = k``. The generator's write slots, its guard and the bus
registers are chosen together to meet it, and an assertion in the lane checks
that no bank is read and written in the same cycle.

Output order and timing
-----------------------

``output_port`` takes both lanes' beams of a group and sends the four words
(beam ``2g`` I, ``2g`` Q, beam ``2g + 1`` I, ``2g + 1`` Q) as a burst of four
``out_clk`` pulses while the next group is computed. A period therefore carries
256 words in beam order, and a group's four words take 32 of its 64 cycles.

``out_clk`` comes from ``div_q[2]``, the third bit of a 6-bit position counter
that follows ``slot[5:0]``, so it is ``clk`` divided by 8, and it is gated in
the ``clock_burst`` wrapper (``u_out_clk_gate``). After a relock moves ``slot``
the counter waits in the quiet part of a group until ``slot`` comes round to
it, so ``out_clk`` never gives a short pulse. The burst enable is a register that changes only while
``div_q[2]`` is low, so every pulse that passes the gate is whole: four pulses
per group, then four periods low. The output registers load at the ``clk`` edge
at which ``div_q`` wraps to 0, four cycles before the rising edge at which the
board samples, so every rising edge carries exactly one word. ``out_frame`` is
high with beam 0's I word. The bursts keep a fixed phase to ``slot``, so the
latency stays constant from ping to ping. The edge relation at the pins is
given in *PATINA-BF interface*, section Output words.

Frame tracking and valid output
-------------------------------

The digitizer marks word 0 of each period with ``in_frame``. The pair that
carries it (the frame pair) reaches ``frame_timer`` through the toggle
synchronizer, and ``slot`` is set once, at lock, so that this cycle counts as
``FRAME_SLOT`` = 2128. That single figure places group 0. Channel 63's pair
reaches the core 126 ``in_clk`` periods (2,016 cycles) after the frame pair, at
slot 48 of the next period, and its history write waits at most for one free
bank cycle. Channel 63 is read in slot 63, so the read follows its latest write
by the 12 cycles of schedule guard in the latency budget. Group 0 then starts
about 28 cycles before the last input word reaches the pads. An assertion in
``history`` checks that the read of channel 63 never comes before its write.

- Unlocked, the next frame pair locks. ``slot`` is set so that this cycle counts
  as slot 2128.
- Locked, a frame pair is accepted at slot 2127, 2128 or 2129, the one cycle
  either side being the synchronizer's uncertainty. ``slot`` is not adjusted.
- Locked, a frame pair at any other slot is a miss. So is the end of slot 2130
  without a frame pair, which catches a stopped ``in_clk`` or a missing
  ``in_frame``.
- Locked, channel 63's pair must come in slots 46 to 50, two cycles either
  side of slot 48. The end of slot 51 without it is a miss, which catches an
  ``in_clk`` that stops or pauses within a period's words. It comes before
  channel 63 is read in slot 63 and before the period's first output word, so
  no beam built from samples of two periods leaves. The window is the frame
  pair's window moved by 2,016 cycles, with one more cycle each side for the
  synchronizer at channel 63.
- A miss pulses ``frame_miss`` and drops the lock. The pair that caused a miss
  does not lock, so a pair before slot 2127 or at slot 2130 relocks one period
  later. A pair after slot 2130 relocks at once, because the absence has
  already been flagged.

``locked_periods`` counts the slot-0 passes while locked and saturates at 15. A
miss or a relock clears it.

The output opens on the output schedule. At the start of each period's
beamforming, while the output is closed, ``frame_timer`` decides whether that
period's beams may leave. The decision is taken in slot 8, so that a last bank
write issued in slot 4095 has landed. Delays switch only at quarter starts, so
the beams of the period see no switch after slot 0. The output opens when:

- the timer is locked and ``locked_periods`` has reached 15
- a refill has completed since reset, with every bank write landed
- ``switch_pending`` is low, so every sector pair has taken its new delays

The decision is carried to that period's first output word, so the output
opens at an ``out_frame`` word. Every beam of that period
reads samples taken since the lock and was computed after the last bank write
and the last delay switch. Fifteen periods are what the deepest delay needs,
because only then does every history address that a delay can reach hold a
sample taken since the lock. Until the output opens, ``out_data`` and
``out_frame`` are held at zero.

Once open, the output stays open until a miss or a reset. A later ping does not
close it, and the completed refill stays counted until the next reset. A relock
restarts the count of 15 periods.

Clocking
--------

==============  =====================  ============  =========================================
clock           source                 period        domain
==============  =====================  ============  =========================================
``clk``         south pad              9.765625 ns   core, lanes, SRAMs
``clk``         south pad (shift)      40 ns         every register, through the test muxes
``in_clk``      west pad               156.25 ns     ``input_port`` capture, unknown phase
``spi_sclk``    north pad              50 ns         ``spi_target``, toggles only in a frame
``out_clk``     ``clk`` divided by 8   78.125 ns     forwarded on the east pads, gated between
                                                     bursts
``ts_clk``      ``clk`` divided by 64  625 ns        the sensor only
==============  =====================  ============  =========================================

``in_clk`` comes from the same board reference as ``clk``, so its frequency is
exactly one sixteenth of ``clk``, but its phase is unknown and it is timed as
asynchronous. It runs without a pause, 256 periods per sample period, and the
words of a period take the first 128 of them. ``in_clk`` and ``spi_sclk`` pass
the ``clock_mux`` wrappers (``u_in_clk_mux``, ``u_spi_clk_mux``), which select
the ``clk`` pad in test mode.

Each divided clock leaves its counter through a wrapper whose last cell is an
AND that ``test_mode`` holds low. For ``out_clk`` this is ``clock_burst``
(``u_output_port.u_out_clk_gate``), in which ``u_inv`` (sg13g2_inv_1) inverts
``test_mode`` and ``u_and`` (sg13g2_and3_1) combines ``div_q[2]``, the burst
enable and the inverted ``test_mode``. For ``ts_clk`` it is ``clock_hold``
(``u_sensor_if.u_ts_clk_hold``). Once the clock tree is built, each divided
clock is created on its divider register (``out_clk_div`` on ``div_q[2]``,
``ts_clk_div`` on the sensor divider's bit 5), and ``out_clk`` and ``ts_clk``
are combinational copies at the output of ``u_and``, so each gate has a clock
on one input. Before the tree they are created at the gate outputs, because the
tree builder otherwise takes the dividers' loads into the ``clk`` tree and
builds no tree behind the gates. The output budget of ``out_data`` counts from
the ``out_clk`` pin.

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
  ``clk`` to ``out_clk`` a four-cycle multicycle path. The burst enable changes
  only while ``div_q[2]`` is low, at an edge after which ``div_q[2]`` has
  already been low for a whole cycle and at least two cycles before it rises
  again (assertion ``burst_enable_phase``). The timer infers a gating check
  only where a gated clock reaches a register, and ``out_clk`` reaches only its
  pad, so two data checks at ``u_and`` time the enable against
  ``out_clk_div``: setup to its rising edge from the ``clk`` edge one cycle
  ahead, and hold past its falling edge. The sensor's gate needs no check,
  because its other input is ``test_mode``, which is constant in ``func``.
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

The core's registers leave reset at the second rising ``clk`` edge after
``rst_n`` rises, and they take their first input at the third. That edge is
the first at which the core accepts a transfer. Its synchronizers (``ping``,
the pair toggle from ``input_port`` and the SPI request toggle) sample their
inputs there, so a ping that is high at that edge starts a refill and one that
has fallen before it is lost. ``slot`` counts from 0 in the cycle after the
release, so the lanes' first beam leaves at slot 76 of that count.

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
and the output waits for both.

Modes and scan
--------------

Two modes are timed:

- ``func``, with ``test_mode`` and ``scan_en`` low
- ``shift``, with both high and ``clk`` at 25 MHz

In test mode every register is clocked from the ``clk`` pad through the clock
muxes, the reset synchronizers pass ``rst_n`` straight through, ``out_clk`` and
``ts_clk`` are held low in the cell after their dividers, and ``spi_cs_n``
resets nothing. ``scan_en`` drives the ``test_enable`` pin of every
``clock_gate`` (sg13g2_slgcp_1), so gated registers shift. The shift constraints
make ``out_clk`` and ``ts_clk`` constant by case analysis, because the divider
registers are scan data in that mode. Capture cycles (``test_mode`` high,
``scan_en`` low) run at the shift clock and are not a separate timed mode.
The functional mode starts from a reset, so ``test_mode`` and ``scan_en`` fall
while ``rst_n`` is low and no register keeps scan data into it. The design's
assertions and the weight bank model rest in shift, where the registers they
judge carry scan data.

The RTL has no scan logic beyond the ports. The layout flow swaps the registers
for scan registers after the floorplan and stitches 12 chains by location after
the first global placement:

- The chain heads are ``in_data[11:0]`` and the tails ``out_data[11:0]``, which
  carry ``scan_tail[11:0]`` in test mode while ``out_data[15:12]`` are zero.
- Each lane holds two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``, and the
  four lane chains lie in four different top chains.
- Chains are balanced from the register count of the synthesis.
- No chain ends on the first stage of a synchronizer.

Floorplan
---------

The floorplan follows the data from west to east. Samples enter at the west
pads, the history banks and the bus register stage feed both lanes from the
west column, the lanes send beams east, and ``output_port`` sits at the east
pads. The sensor sits in the north, below its analog supply pads.

::

                north pads: spi_*, irq, ts_avdd, ts_avss, supplies
     +---------------------------------------------------------------+
     |  sensor + 25 um keep-out    spi_target, reg_file               |
     |----------------------+-----------------------------+----------|
     |  input_port          |  lane 1                     |          |
   W |  history bank 1      |  banks 2, 3 over banks 0, 1 |  output  | E
     |  (pins east)         |-----------------------------|  _port   |
     |  history bank 0      |  lane 0                     |          |
     |  weight_gen          |  banks 2, 3 over banks 0, 1 |          |
     +---------------------------------------------------------------+
                south pads: clk, rst_n, test_mode, scan_en, ping, supplies

Die and pad ring
~~~~~~~~~~~~~~~~

Each side of the die adds about 332 um to the core. The bond pads set the
outer part. The kit recommends 25 um from a bond pad's passivation opening to
the seal ring's Activ for wedge bonding (rule Pad.dR), and the seal ring's
Activ reaches 36.4 um in from the die edge. The opening of the 70 um bond pad
starts 2.135 um inside it, and the pad abuts the pad pin strip at the outer
edge of its I/O cell. It cannot move onto the cell, because the cell's Activ
starts 6 um in and the kit wants 11.2 um between an opening and Activ inside
the chip (Pad.d1R).

=========================================================  ========
item                                                       um
=========================================================  ========
seal ring, to the inner edge of its Activ                  36.4
opening to seal ring (Pad.dR)                              25.0
bond pad beyond its opening                                67.9
**least I/O cell offset**                                  **129.3**
I/O cell offset as placed                                  130.0
I/O cell (sg13g2 pad cells and corners, 180 deep)          180.0
core ring (21.0) and its clearance                         22.2
**per side (west)**                                        **332.2**
=========================================================  ========

The pad rows snap to whole microns from the die's origin, so the east cells sit
0.8 um and the north cells 0.24 um further in than the offset gives, and the
openings lie 25.7 to 26.5 um from the seal ring. With a core of 2,390 um the
die is 3,054 um square, well within the 1.2:1 aspect limit. The pad ring runs
2,790 um per side, of which 2,430 um lie between the corner cells. The east
edge carries the most pads, 24, and needs 2,040 um for them with a 5 um I/O
filler after each 80 um pad, so every edge fits with I/O fillers closing the
rest.

The core ring fits between the core and the I/O cells, whose TopMetal1 ends
2 um short of their inner edge. The gap is narrowest on the east side,
21.36 um. Each of the VDD and VSS rings is 7 um wide on TopMetal1 and
TopMetal2, 5 um apart because TopMetal2 lines over 5 um wide need that spacing
where they run side by side, and 2 um off the core. The ring then takes 21 um,
stays outside the east cells and leaves 2.36 um to their TopMetal1, above the
1.64 um minimum. The narrower ring carries the core current of about 32 mA from eight
supply pads, far below the DC limits of the top metals. The measured drop and
current density are in *Power grid*.

Core size
~~~~~~~~~

The core is planned at about 2,390 um square until 52% utilization fixes it at
placement. The first two-lane placement measured 0.669 mm² of cells, and the
core was fixed at 2,388.48 x 2,388.96 um on the row and site grid, so the die is
3,052.80 x 3,054.24 um. Utilization counts the standard-cell area of all levels (fill, decap
and taps aside) plus the SRAMs and the sensor, over the top's core area.

The macros take 2.295 mm², of which the eight weight banks (685.49 x 385.37 um)
take 2.113 mm², the two history banks (416.64 x 191.34 um) 0.159 mm² and the
sensor (about 160 x 140 um) 0.022 mm². The core side is
``sqrt((2.295 mm² + cell area) / 0.52)``. The four-lane placement measured
0.82 mm² of cells, of which each lane's logic took about 0.095 mm². Two lanes
leave about 0.63 mm², and each lane's two further banks add capture registers
and a wider select, so we plan with about 0.67 mm², which gives 2,390 um. The
macros then fill 40.2% of the core.

Across the core, the lanes take 1,400 um, the east column about 250 um and the
channels on either side of the lanes about 20 um each, which leaves about
700 um for the west column. Down the core, the two lanes take 2,000 um with a
60 um channel between them, which leaves about 330 um for the north band. The
sensor and its keep-out take 190 um of that height, and the SPI block and
register file sit beside it.

Lanes
~~~~~

The lane's size comes from its four banks. All four face the logic channel
between them. Banks 2 and 3 sit side by side at the top in R0 with their pins
down, and banks 0 and 1 side by side at the bottom in MX with their pins up.

- Across, two banks of 685.49 um take 1,371 um. With about 10 um between them
  and 4 um to each core edge the core is about 1,390 um wide.
- Up, two banks of 385.37 um, 4 um from each bank to the core edge and a logic
  channel of at least 200 um give 978.7 um. We round the core to 990.36 um,
  which widens the channel to 211.6 um.
- The outline adds about 5 um around the core and is about 1,400 x 1,000 um.
  The layout gives a core of 1,390.08 x 990.36 um (2,896 sites, 262 rows) and
  an outline of 1,399.68 x 997.92 um.

Inputs enter on the west edge and outputs leave on the east edge. Each bank's
capture registers sit at its pins. We planned the multiply-accumulate near the
channel's west end, where the sample bus enters. A fence there made global
routing overflow at its edge, because the capture registers of all four banks
along the channel feed the quarter select, so the placer is left free and puts
the multiply-accumulate mid-channel, about 730 um from the west edge. The
channel offers about 270,000 um² of rows. We expect the lane logic to take
about 105,000 um² (94,900 um² at four lanes, and the capture registers of two
more banks), which is below 40% local density before the clock tree and
repair.

West column
~~~~~~~~~~~

The history banks are turned (R90) so that their pins face east. Each then
takes 191.34 um of width and 416.64 um of height. They stand one above the other
at the height of the channel between the lanes, so the sample bus is equally
long to both lanes. With a 10 um halo each side the banks need 211 um, and
``input_port`` needs about 80 um by the west pads. The rest of the 700 um holds
the history logic east of the bank pins, the bus register stage and
``weight_gen``, whose weight bus enters both lanes at their west edge. The
column is wider than these units need, and it is the first to shrink when
utilization fixes the core.

From release 1.3 ``weight_gen`` is placed in a region in the south of the
column, as in the derivative, so that its wiring leaves the sensor's
surroundings. The region fills the column south of history bank 0 and goes on
north along the bank's west side. It stops 20 um short of the gap between the
two history banks, because generator cells beyond the gap sent all their wires
to the lanes through it, and global routing overflowed there. To fit below the
gap the region is drawn at 68% density, against the derivative's 50%, since the
wider two-lane lanes leave a narrower column. Metal2 and Metal3 keep 60% of
their capacity at this top, because at the east end of the region, where its
wires leave for the lanes, single gcell edges stayed one track over with the
earlier settings.

North band
~~~~~~~~~~

The sensor sits at the north core edge below ``ts_avdd`` and ``ts_avss``, in the
west half and over 1 mm from the east output drivers. Its LEF blocks Metal1 to
Metal5 over the whole cell, and a 25 um placement blockage surrounds it. Metal5
straps stop at the keep-out, and TopMetal1 and TopMetal2 pass over with no via
down.

``spi_target`` and ``reg_file`` are placed in a region under the SPI pads, from
the west edge of ``spi_sclk``'s pad cell to the east edge of ``irq``'s, and as
deep as their cells need at 25% density (about 95 um). Release 1.2 placed them
about 350 um west of their pads, which lengthened the buffer tree from the
``spi_cs_n`` pad to the SPI target's reset pins. Both products use the same
region.

Spare cells
~~~~~~~~~~~

Every level carries clusters of spare cells, so that a later fix can be made in
metal alone. A fix inside a hardened lane can only use the lane's own cells, so
the lanes have clusters of their own. Each cluster holds these cells:

=========================================  =====================  =====
cell                                       master                 count
=========================================  =====================  =====
inverter                                   ``sg13g2_inv_2``       2
NAND2                                      ``sg13g2_nand2_1``     2
NOR2                                       ``sg13g2_nor2_1``      2
AOI21                                      ``sg13g2_a21oi_1``     1
OAI21                                      ``sg13g2_o21ai_1``     1
two-input multiplexer                      ``sg13g2_mux2_1``      1
XOR2                                       ``sg13g2_xor2_1``      1
scan register with asynchronous reset      ``sg13g2_sdfrbpq_1``   2
antenna diode                              ``sg13g2_antennanp``   2
tie-high and tie-low                       ``sg13g2_tiehi``,      1 each
                                           ``sg13g2_tielo``
=========================================  =====================  =====

The 16 cells of a cluster take 247 um². The register is the design's own scan
register. Cells are named ``spare_cNN_KIND_I`` (``spare_c07_nand2_1``), and each
cluster's tie nets ``spare_cNN_hi`` and ``spare_cNN_lo``. The NAND2, AOI21 and
multiplexer inputs and the registers' ``RESET_B`` are tied high, every other
input low, and all outputs are open. The registers' ``CLK`` is on ``clk`` ahead
of every clock gate (the port's net in a lane, the net that the ``clk`` pad
drives in a top), so the clock tree is built and balanced with them. The gates,
ties and tie nets are held against repair and removal. The registers are not,
because the tree builder stops at a held sink.

The clusters are added at the end of the scan stage, after the chains are
stitched and the unused ties removed, so no spare register is on a chain and no
spare gate is cleaned up. A level gets enough clusters for 1.5% of its own
standard-cell area, and their centres are placed by k-means over its register
positions, so they sit with the logic (in a lane, in the channel between the
banks). A cluster is added wherever a register lies more than 230 um from every
centre, which leaves 20 um of the 250 um reach to legalization. The floorplan
and scan target script checks each cluster, the reach and the chains on the
scanned DEF.

===============  ======================  ========  ======  ===================
level            own cells at scan       clusters  spares  farthest register
===============  ======================  ========  ======  ===================
``bf_lane``      103,120 um²             7         1.68%   162.1 um
``patina``       476,013 um²             30        1.56%   168.6 um
``bf_lane_x4``   102,818 um²             7         1.68%   142.5 um
``patina_x4``    500,820 um²             31        1.53%   185.2 um
===============  ======================  ========  ======  ===================

The figures are from the scan stage and ``make targets-LEVEL`` of the release
1.3 base build. At ``patina`` one cluster was added for reach.

SRAM read timing
~~~~~~~~~~~~~~~~

Every bank's ``DOUT`` goes straight into a register within a few microns of its
pin, and the bank's clock arrives no later than that register's. The quarter
select follows the capture registers. The slack left at the slow corner
(1.08 V, 125 C) is:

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
the last word of period ``n`` (when the digitizer may first drive it) to beam
0's I word of period ``n`` on ``out_data``, counted as the ``clk`` rising edges
after that ``in_clk`` edge, up to and including the edge that puts the word on
``out_data``. The limit is 96 ``clk`` cycles, constant from ping to ping within
one ``out_clk`` period.

===============================================================  ==============
step                                                             ``clk`` cycles
===============================================================  ==============
wait at the pads for the capturing ``in_clk`` edge               up to 16
``in_clk`` capture, toggle synchronizer, pairing                 5
history write, waiting for a free bank cycle                     2
schedule guard before channel 63 is read                         12
read, broadcast, lane input register                             4
bank capture, quarter select, product, complex sum, accumulate   4
round, lane output, output buffer                                5
wait for the next ``out_clk`` pulse, output register             9
**total planned (limit 96)**                                     **up to 57**
===============================================================  ==============

Counted from the slot, channel 63 of group 0 is read in slot 63, and both
lanes' beams of group ``g`` leave in slot ``64g + 76``. Word ``w`` of group
``g`` is loaded into the output registers at the edge into slot
``64g + 80 + 8w``, and ``out_clk`` rises four cycles later, at
``64g + 84 + 8w``. Beam 0's I word is therefore on ``out_data`` from slot 80.
The latency is 51 cycles when the frame pair reaches the timer in the lock
slot and 52 when it comes one cycle earlier, and the testbench measures 52 at
most.

The latency is fixed by ``slot`` and not by the data. It varies only with the
synchronizer's one cycle at the frame pair and with the phase of ``out_clk``
after a relock, both within the output period.

Refill budget
-------------

The refill runs from a ping at its pad to the last bank write, within the
specification's limit of 100 us (10,240 ``clk`` cycles).

=============================================================  ==============
step                                                           ``clk`` cycles
=============================================================  ==============
synchronizer and parameter latch                               4
``recip``, sector sines and 64 delays                          150
8,192 writes at one a cycle, with up to 8 guard cycles at      8,264
each of nine quarter boundaries
idle before the wait below, since a beam must land before      up to 102
the guard
wait of up to one quarter, while only the bank set that the    1,024
lanes read next is unfinished
pipeline drain                                                 30
**total planned (limit 10,240)**                               **9,574**
=============================================================  ==============

The pick rule finishes the sets in the order in which the lanes read them, so
the set read next is usually finished first. The worst phase is a ping after
which the last unwritten beams all belong to bank set ``k``, read in the next
quarter, and the last of them just misses the end of quarter ``k - 1``. The
generator then stops up to 64 + 8 cycles before that boundary (about 102 when
the beam is picked at the CORDIC input), waits through quarter ``k`` and
writes the beam in quarter ``k + 1``. The margin to the limit is about 666
cycles. The refill test pings at that phase, at a quarter boundary and at a
phase chosen at random.

Measured size
-------------

The first synthesis at full size was made with four lanes, and it decided the
lane count. Cells are counted in the synthesized netlists, the top's without
its pads, SRAMs, sensor and lanes.

=====================================  ================  ==================  ====================
figure                                 first plan        measured, 4 lanes   measured, 2 lanes
=====================================  ================  ==================  ====================
cells, ``patina`` own logic            16,500            20,412              20,633
cells, ``bf_lane``                     4,900             5,459               5,457
cells, all levels                      36,000            42,248              31,547
standard-cell area, all levels         0.83 mm² at 52%   0.82 mm² placed     0.68 mm² routed
core side at 52% utilization           about 2,450 um    2,449 um placed     2,388.48 x 2,388.96
=====================================  ================  ==================  ====================

The weight generator is the largest unit at 13,300 cells (its pipelined CORDIC
about 4,300, the taper multiply 2,400, the delay tables and control 4,500), and
the register file with its 64 taper words is 3,700, counted at the four-lane
build. The taper words have since moved into the weight generator, beside
their reader (run record *Taper table beside its reader*). At four lanes the chip was
about 32% larger than the 32,000 cells of the requirements. The requirements
accept two to four lanes at 12.5 kHz of sample rate per lane, and two lanes
come nearest that size at about 31,400 cells, so we build two lanes at a
sample rate of 25 kHz. Three lanes are excluded, because neither 128 beams nor
8 banks divide by 3. The top's own logic stays about the same, since every unit
but the lanes serves the whole chip.

The synthesis of the two-lane RTL counts 31,547 cells over all levels, within
1.5% of the requirements' estimate. The lane kept its size, because the capture
registers and select of two more banks replace the forwarding registers and
beam chain of the four-lane lane. The weight generator grew by 48 registers for
its four bank sets.

Four-lane derivative
--------------------

The derivative ``patina_x4`` is the size that the requirements plan for. Four
lanes at 12.5 kHz each give the full sample rate of 50 kHz, so a sample period
is 2,048 ``clk`` cycles and 32 groups of four beams fill it. The four lanes
read 128 bits of weights per cycle together. Both pad buses are full, with 128
input words and 256 output words in every period.

The pads, pinout, clocks, modes, port prefixes, number formats, registers and
arithmetic are those of the two-lane chip, and so is every target of the
specification except throughput, which is one frame per 2,048 cycles. This
section gives what differs. Where it says nothing, the sections above hold for
the derivative too.

The first synthesis at four lanes counted 42,248 cells (section Measured
size), so the derivative is larger than the requirements' estimate of about
32,000. We plan with about 20,500 cells for the top's own logic and 5,500 for
each lane, about 42,500 in all.

Names and products
~~~~~~~~~~~~~~~~~~

==================  ==============  ==================  ==========================
product             chip top        hardened lane       package file
==================  ==============  ==================  ==========================
two-lane chip       ``patina``      ``bf_lane``         ``rtl/patina_pkg.sv``
derivative          ``patina_x4``   ``bf_lane_x4``      ``rtl/patina_x4_pkg.sv``
==================  ==============  ==================  ==========================

The level names differ, so that no hand-off view of one product carries a cell
of the same name as the other's with other contents. Every unit below the
levels keeps one source and one module name for both products. Synthesis is
flat below each level, so the netlists carry only the level names.

The lanes are ``u_lane0`` to ``u_lane3``, and lane ``L`` computes beam
``4g + L``. They stand in two rows, row 0 with ``u_lane0`` in the west and
``u_lane1`` in the east, and row 1 with ``u_lane2`` and ``u_lane3``.

The two-lane chip stays as released. After any change to a file that both
products use, its synthesized netlists at both levels must stay equal to those
of release 1.1, byte for byte or proven equivalent.

Schedule at 2,048 slots
~~~~~~~~~~~~~~~~~~~~~~~

``slot`` has 11 bits. The weight banks are read by halves of the period.

======================  =====================================================
quantity                value at ``slot``
======================  =====================================================
group ``g``             ``slot[10:6]``, 0 to 31
channel ``c``           ``slot[5:0]``, 0 to 63
beam of lane ``L``      ``4g + L``
sector ``s``            ``slot[10:8]`` (groups ``4s`` to ``4s + 3``), which
                        holds beams ``16s`` to ``16s + 15``
subarray ``a``          ``slot[5:3]``, which holds channels ``8a`` to ``8a + 7``
half ``h``              ``slot[10]`` (slots ``1024h`` to ``1024h + 1023``),
                        which holds groups ``16h`` to ``16h + 15`` and
                        sectors ``4h`` to ``4h + 3``
weight bank read        bank ``h`` of each lane
======================  =====================================================

The history works as in the two-lane chip. A pair now arrives every 32 cycles
through the whole period, and it still waits at most one cycle for its bank.
Delays stay within 0 to 14 samples.

The delays are counted in samples of 50 kHz. The reset value of ``PITCH_FS``
is therefore 3000 (``RESET_PITCH_FS``), so a host that writes only ``ROLL`` and
``SOUND_SPEED`` gets the delays of a 50 kHz part. At 1,500 m/s, subarray 7 of a
sector centred at 60 degrees then takes 6 samples, where the two-lane chip
takes 3.

Frame pair at slot 80
~~~~~~~~~~~~~~~~~~~~~

``FRAME_SLOT`` is 80. Channel 63's pair reaches the core 2,016 cycles after the
frame pair, at slot 48 of the next period (80 + 2,016 - 2,048), and it is read
in slot 63, 12 cycles after its latest write, exactly as with 2,128 in 4,096
slots. The lock rules are those of section Frame tracking and valid output,
with these slots:

- Unlocked, the next frame pair locks, and its cycle counts as slot 80.
- Locked, a frame pair is accepted at slot 79, 80 or 81.
- A frame pair at any other slot is a miss, and so is the end of slot 82
  without one.
- A pair before slot 79 or at slot 82 relocks one period later. A pair after
  slot 82 relocks at once.
- Channel 63's pair is checked in slots 46 to 50 and missed at the end of
  slot 51, as in the two-lane chip. The derivative's periods follow without a
  gap, so a frame one word early cuts channel 63 off the period before. That
  is the miss at slot 51, and the early frame pair, which reaches the timer
  at slot 64, then locks at once.

Weights and refill
~~~~~~~~~~~~~~~~~~

Weight ``(b, c)`` lives in lane ``b mod 4``, in bank ``g div 16`` of that lane
at address ``64 * (g mod 16) + c``, with ``g = b div 4``. Bank ``k`` of the
four lanes is bank set ``k``, which holds beams ``64k`` to ``64k + 63`` and is
read by the lanes in half ``k``. On the weight-write bus a word carries
``weight_lane`` = ``b mod 4``, ``weight_bank`` = ``k`` and ``weight_addr`` =
``{g[3:0], c}``.

The refill follows the rules of section Refill schedule with halves in place of
quarters:

- In half ``h`` the generator writes only to bank set ``1 - h``.
- No word is written in the first ``WRITE_GUARD`` = 8 slots of a half. A write
  in the last slots of a half would meet the last read of the same bank on one
  edge, so the guard stays at the start of the half.
- A beam's 64 weights go to one bank set in consecutive write slots, and the
  generator starts a beam only if its 64th write lands before the half ends.
  A half therefore takes at most 15 beams (960 of its 1,016 write slots), and
  each set needs 64.
- The write and read lags at the west lanes are those of the two-lane chip.
  The east lane takes the tag and the writes one cycle later, so the same
  relation holds at its ports.

New delays are double-buffered per half. Sectors ``4k`` to ``4k + 3`` take
theirs at the first start of half ``k`` after the last write to bank set
``k``, switched in the cycle of slot ``1024k - 1`` (slot 2047 for half 0).
Those sectors are computed only in half ``k``, from bank set ``k``, so every
beam takes its new weights and delays in the same period.

=============================================================  ==============
refill step                                                    ``clk`` cycles
=============================================================  ==============
synchronizer and parameter latch                               4
``recip``, sector sines and 64 delays                          150
rest of the half in which that ends, too short for a beam      up to 102
nine whole halves, alternating sets, 15 beams each             9,216
guard and the last 4 beams of the set that finishes last       264
pipeline drain                                                 30
**total planned (limit 10,240)**                               **9,766**
=============================================================  ==============

Four halves give a set 60 beams, so every set needs a fifth half for its last
4. The worst phase is a ping whose setup ends too late in a half for a beam of
that half's set. Up to 102 cycles of that half then pass without a write,
because a beam picked at the CORDIC input must still land its 64 writes before
the half ends. Nine whole halves follow, which finish the set that is written first
and leave the other set's last 4 beams for a tenth half, where they take 8
guard slots and 256 writes. A setup that leaves one to three beams in its
first half ends at the same count, and any other ends earlier. The margin to
the limit is 474 cycles. The refill test pings at that phase, at a half
boundary and at a phase chosen at random.

Lane row
~~~~~~~~

The register stage in the west column drives the sample bus and the
weight-write bus into the west lane of each row (``u_lane0`` and ``u_lane2``)
in the same cycle. Every lane registers its inputs and passes both buses on
from those registers at its east edge (``sample_out_*`` and ``weight_out_*``).
The east lane of a row therefore takes them one cycle later and computes one
cycle behind the west lane. Its own ports see the same rules as the west
lane's, so the lane needs no notion of its place beyond ``lane_id``.

Beams ride a chain east. The west lane puts its beam on ``beam_out`` for one
valid cycle. The east lane passes that beam from ``beam_in`` to ``beam_out``
through one register and puts its own beam out in the next cycle. Row 0 thus
delivers beams ``4g`` and ``4g + 1`` in that order, and row 1 beams ``4g + 2``
and ``4g + 3``. ``output_port`` takes one chain from each row. A west lane
(``lane_id[0]`` = 0) ignores ``beam_in``, which the top ties low.

Output
~~~~~~

A group gives eight words, beam ``4g`` I, beam ``4g`` Q and so on to beam
``4g + 3`` Q. ``output_port`` collects the four beams of a group from the two
chains into an eight-word buffer, which the output registers empty one word at
a time. One word leaves in every ``out_clk`` period, so a group's eight words take
exactly its 64 cycles and ``out_clk`` runs without gaps while the output is
open. ``out_frame`` marks beam 0's I word.

``out_clk`` is ``div_q[2]`` gated in ``clock_burst``, as in the two-lane chip,
and the enable still changes only while ``div_q[2]`` is low, so every pulse is
whole. While the output is closed, after reset and after a miss until the
output opens again, ``out_clk`` is held low. A word loaded before the miss still
leaves on a whole pulse, and no further pulse follows. The two-lane chip keeps
its bursts across a relock by letting the position counter wait in the quiet
part of a group. The derivative's groups have no quiet part, so the counter
takes the new phase while ``out_clk`` is held low, and the board never sees a
short pulse. The output opens by the rule of section Frame tracking and valid
output, and the first rising ``out_clk`` edge after it opens carries the
``out_frame`` word.

Beams of group ``g`` leave the west lanes in slot ``64g + 76`` and reach
``output_port`` through the east lanes one cycle later. Word ``w`` of group
``g`` is loaded into the output registers at the edge into slot
``64g + 81 + 8w``, and ``out_clk`` rises four cycles later. Beam 0's I word is
on ``out_data`` from slot 81, one cycle later than in the two-lane chip, and
the testbench measures 53 cycles at most, counted as in section Latency budget.

===============================================================  ==============
latency step                                                     ``clk`` cycles
===============================================================  ==============
wait at the pads for the capturing ``in_clk`` edge               up to 16
``in_clk`` capture, toggle synchronizer, pairing                 5
history write, waiting for a free bank cycle                     2
schedule guard before channel 63 is read                         12
read, broadcast, lane input register                             4
bank capture, half select, product, complex sum, accumulate      4
round, lane output, output buffer                                5
beam chain through the east lane                                 1
wait for the next ``out_clk`` pulse, output register             9
**total planned (limit 96)**                                     **up to 58**
===============================================================  ==============

The latency is fixed by ``slot``. Because ``out_clk`` follows ``slot`` at every
opening, it varies only with the synchronizer's one cycle at the frame pair.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four lanes stacked one above another do not fit. With the two-lane lane's
margins a lane one bank high is 597 um tall, so four of them take 2,388 um of
a core about 2,470 um high before any channel between them, and nothing is
left for the north band. The lanes therefore stand in two rows of two, as in
the first four-lane build.

::

                north pads: spi_*, irq, ts_avdd, ts_avss, supplies
     +----------------------------------------------------------------+
     |  sensor + 25 um keep-out   spi_target, reg_file (about 390 um) |
     |----------------------+-------------------------------+---------|
     |  input_port          |  u_lane2      ->  u_lane3     |         |
   W |  history bank 1      |                               |  output | E
     |  (pins east)         |-------------------------------|  _port  |
     |  history bank 0      |  u_lane0      ->  u_lane1     |         |
     |  weight_gen (region) |                               |         |
     +----------------------------------------------------------------+
                south pads: clk, rst_n, test_mode, scan_en, ping, supplies

- Lanes. Each ``bf_lane_x4`` holds two banks. Bank 1 sits at the top in R0
  with its pins down and bank 0 at the bottom in MX with its pins up, both
  facing the logic channel between them. Across, 685.49 um of bank and
  12.5 um on each side give a core of 710.4 um. Up, two banks of 385.37 um,
  4 um from each bank to the core edge and a channel of at least 200 um give
  978.7 um, which we round to 990.36 um, so the channel is 211.6 um. The
  outline is about 720 x 1,000 um.
- Rows. Each output of the west lane sits at the height of the matching input
  of the east lane, so the 116 wires between them run straight across. The two
  lanes of a row stand 12 um apart. Abutted, they left the global router no
  track for those pairs, and the east lane's clock, reset, scan and control
  inputs, which are on its west edge as well, had no way in (run record
  *Four-lane top to GDS and its first whole run*). The wires across the seam are
  12 um long, and the flow keeps repair buffers and antenna diodes off them.
  The rows stand with a 60 um routing channel between them.
- West column (about 740 um). The history banks are turned (R90) with their
  pins east, at the height of the channel between the rows, so the sample bus
  is equally long to both west lanes. ``input_port`` sits by the west pads.
  ``weight_gen`` is placed in a region in the south of the column, away from
  the sensor.
- North band (about 390 um). The sensor, its keep-out and its supply pads are
  placed as in the two-lane chip, with ``spi_target`` and ``reg_file`` beside
  it under the SPI pads.
- East column (about 210 um). ``output_port`` sits by the east pads and takes
  the beam chains of both rows.

The lane logic is left free in its channel. In the two-lane chip a fence at
the channel's west end made global routing overflow (run record *Two-lane
layout of both levels*), and the derivative's lane starts from the same choice.
The channel offers about 150,000 um² of rows. The first four-lane build placed
94,900 um² of lane logic there, about 63% before the clock tree and repair.

The region for ``weight_gen`` needs care. The two-lane layout tried regions for
the weight generator and the register file and dropped them, because the
router treats every region as a fence and global routing overflowed with only
the registers assigned (same run record). The taper table has since moved into
the weight generator, so a cut between the two units crosses 39 nets instead of
the 1,024 word outputs. The derivative's region takes every cell of the unit, and its
floorplan run decides whether it stays.

Core, die and power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros take the same 2.295 mm² as in the two-lane chip, and we expect
about 0.88 mm² of standard cells over all levels. The core side at 52% is
then ``sqrt((2.295 + 0.88) mm² / 0.52)``, about 2,470 um.

- Across, the west column takes 740 um, the two lanes of a row 1,440 um, the
  east column 210 um and the two channels between the columns and the lanes
  about 30 um each, which makes about 2,450 um.
- Down, the two rows take 2,060 um with the channel between them. A channel
  of about 20 um along the south edge leaves about 390 um for the north band,
  which makes about 2,470 um.

The derivative's RTL is frozen, and 52% utilization fixes its core. The first
placement of the frozen RTL measured 845,895 um² of standard cells over all
levels, with 2,295,200 um² of SRAMs and sensor, so the core is 2,449.92 x
2,464.56 um (52.0%, on the site and row grid). The pad ring, the seal ring margin
and the core ring are those of release 1.1, 332.2 um a side (section Die and pad
ring), so the die is 3,114.24 x 3,129.84 um, 9,747,073 um², with an aspect of
1.005. The east edge needs 2,040 um for its 24 pads and has about 2,510 um
between its corner cells. The die area goal, 9,750,000 um², is set from this
outline.

The first four-lane build measured 66.35 mW at the typical corner (run record
*First whole sign-off runs*), about 55 mA at 1.2 V from eight core supply
pads. The grid, the core ring and the shares of the IR drop (2.0% at the top
and 1.0% in the lane) are those of release 1.1. Our own scripts check current
density and TopMetal2 spacing on the derivative's layout as they do on the
two-lane chip's.

Scan uses 12 chains, as in the two-lane chip. Each lane holds two, and the
eight lane chains go into eight different top chains. The testbench prints the
same four figures, and ``frame_cycles`` must be 2,048.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The measured figures come from the derivative's release runs (run record
*Release 1.2*).

======================================  ====================  ===================
figure                                  planned               measured
======================================  ====================  ===================
cells, ``patina_x4`` own logic          about 20,500          19,498
cells, ``bf_lane_x4``                   about 5,500           5,555
standard-cell area, all levels          about 0.88 mm²        0.87 mm²
core                                    2,450 x 2,470 um      2,449.92 x 2,464.56 um
die                                     3,115 x 3,135 um      3,114.24 x 3,129.84 um
utilization                             52%                   52.48%
lane outline                            720 x 1,000 um        720.00 x 997.92 um
frame cycles                            2,048                 2,048
latency, worst                          up to 58 cycles       53 cycles
refill, worst phase                     9,766 cycles          9,632 cycles
power, typical corner                   66.35 mW (first       67.27 mW
                                        four-lane build)
======================================  ====================  ===================

Spare cells and metal fixes
---------------------------

Both products carry spare cells at every level, both tops and both lanes, since
a fix inside a hardened lane can use only the lane's own. A late fix can then be
made in metal alone, as an ECO on a top's routed database. It changes wiring and
the connections of spare cells, and leaves every cell, fill shape and base layer
where the layout put it.

Spare clusters
~~~~~~~~~~~~~~

The clusters, their cells, ties, clock and reach are given in the floorplan's
section Spare cells. A fix clears the hold against repair on each spare that it
uses. A spare register that a fix uses joins the nearest scan chain in metal,
so full scan holds after the fix. The two diodes of a cluster serve antenna
repair of the fix's nets, since the cells beside a fix net cannot be moved.

Refill restart flag
~~~~~~~~~~~~~~~~~~~

``FLAGS[5]`` (``refill_restart``) and ``IRQ_ENABLE[5]`` (*PATINA-BF interface*,
section Refill restart flag) tell the host that a lock has restarted a busy
refill. The restarted refill meets the refill limit from the lock, not from the
ping. A ping can come before the lock after reset or around a miss, since the
transmitter keeps its own schedule, and the host then opens its receive window
on banks that are still being written.

- The register file forms the set term from ``locked`` and ``refill_busy``,
  which reach it already, and a register of its own that holds the previous
  ``locked``. Because ``refill_busy`` is the generator's ``busy_q``, the term
  equals the generator's restart (``busy_q & locked & ~locked_last_q``) in
  every cycle, and no net runs from the generator's region to the register
  file.
- The flag takes three registers (the previous ``locked``, the flag and its
  enable) and the gates of the set, clear, interrupt and read-back terms, all
  in the register file.

Building a fix
~~~~~~~~~~~~~~

The scripts and patches of a fix are kept in ``eco/``, outside ``make signoff``
and CI, and run on the layout that they were written for.

- A fix starts from a copy of the top's routed database. A digest of the
  layout's cells (name, master, place and orientation) is committed with the
  fix, and the fix stops if a rebuilt layout differs from the one that it was
  written for.
- The fix's RTL and testbench changes are patches that make applies to copies.
  A fresh synthesis of the patched RTL is checked against the layout's netlist
  before the metal work, so that a different retiming shows early.
- The wiring script finds its taps by query from register and port names and
  picks the nearest free spares by name, so it does not depend on generated
  net names. The changed nets are routed with every other net held, and their
  wiring is spliced into the base's layout, so the rerouted nets are exactly
  the fix's list.
- The fix has a sign-off configuration of its own with the same limits, which
  holds it to the base with a frozen table (base layers, ports, pins and
  outline). Our own script compares the base layers of both GDS files (active,
  poly, contact, implants and wells, with their fill), which the frozen check
  does not read.
