PATINA-BF interface
===================

PATINA-BF sits between the sonar array's digitizer and the survey host.
Samples arrive on the west pads, beams leave on the east pads, and the host sets
the chip up over SPI on the north pads and starts each refill with ``ping`` on
the south edge. Everything below is seen at the pins of ``patina`` or at the
ports of the hardened lane ``bf_lane``. Clocks, resets, the schedule and the
arithmetic are defined in *PATINA-BF specification*.

The four-lane derivative ``patina_x4`` has the same pins, pads, SPI frames and
registers. It runs at 50 kHz, and section Four-lane derivative gives what
differs at its pins and at the ports of its lane ``bf_lane_x4``.

Pads
----

======================  =====  ===================  =====  ============  =========================================
port                    dir    pad cell             edge   clock         function
======================  =====  ===================  =====  ============  =========================================
``in_clk``              in     sg13g2_IOPadIn       west   (clock)       digitizer's forwarded clock
``in_frame``            in     sg13g2_IOPadIn       west   ``in_clk``    high with word 0 of a period
``in_data[11:0]``       in     sg13g2_IOPadIn       west   ``in_clk``    sample words, scan chain heads in test mode
``out_clk``             out    sg13g2_IOPadOut30mA  east   (clock)       forwarded beam clock, ``clk`` divided by 8, in bursts
``out_frame``           out    sg13g2_IOPadOut16mA  east   ``out_clk``   high with beam 0's I word
``out_data[15:0]``      out    sg13g2_IOPadOut16mA  east   ``out_clk``   beam words, in test mode [11:0] scan chain
                                                                         tails and [15:12] zero
``ts_avdd``             inout  sg13g2_IOPadAnalog   north  none          sensor supply, 1.2 V, apart from the core
``ts_avss``             inout  sg13g2_IOPadAnalog   north  none          sensor ground, apart from the core
``spi_sclk``            in     sg13g2_IOPadIn       north  (clock)       SPI clock, idle low
``spi_cs_n``            in     sg13g2_IOPadIn       north  ``spi_sclk``  SPI select, active low
``spi_mosi``            in     sg13g2_IOPadIn       north  ``spi_sclk``  host to chip data
``spi_miso``            out    sg13g2_IOPadOut16mA  north  ``spi_sclk``  chip to host data, always driven
``irq``                 out    sg13g2_IOPadOut16mA  north  ``clk``       interrupt, active high level
``clk``                 in     sg13g2_IOPadIn       south  (clock)       core clock, shift clock in test mode
``rst_n``               in     sg13g2_IOPadIn       south  none          reset, active low
``test_mode``           in     sg13g2_IOPadIn       south  static        test mode (scan)
``scan_en``             in     sg13g2_IOPadIn       south  static        scan shift enable, low in ``func``
``ping``                in     sg13g2_IOPadIn       south  none          rising edge starts a refill
======================  =====  ===================  =====  ============  =========================================

The table lists each edge's signal pads in their order along the edge, from
south to north on the west and east edges and from west to east on the north
and south edges, with the bits of a bus in ascending order.

Each edge also carries one core supply pair (sg13g2_IOPadVdd and
sg13g2_IOPadVss) and IO supply pairs (sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss):

=====  ============  ==========  ========  ===========
edge   signal pads   core pairs  IO pairs  total pads
=====  ============  ==========  ========  ===========
west   14            1           2         20
east   18            1           2         24
north  7             1           1         11
south  5             1           1         9
=====  ============  ==========  ========  ===========

Pad instances are named ``u_pad_<port>`` (bus bits ``u_pad_in_data_3``) and
``u_pad_<edge>_vdd``, ``_vss``, ``_iovdd0``, ``_iovss0``, ``_iovdd1`` and
``_iovss1``. The bond pads are added by the floorplan.

Port timing
-----------

Every budget below is the board's share of the period at the pins. The chip
meets the rest at the slow and fast corners with a 10 pF load on every output.

===========================  ================================  ===============================  ====================================================
ports                        launched by                       sampled at                       board's share
===========================  ================================  ===============================  ====================================================
``in_data``, ``in_frame``    digitizer, rising ``in_clk``      next rising ``in_clk``           45% of the period (70.3 ns) after the launching edge
``spi_mosi``, ``spi_cs_n``   host, falling ``spi_sclk``        next rising ``spi_sclk``         0 to 45% of the period (22.5 ns) after the falling edge
``spi_miso``                 chip, rising ``spi_sclk``         host's next rising ``spi_sclk``  45% of the period (22.5 ns) before that edge
``out_data``, ``out_frame``  chip, ``clk`` four cycles before  board's rising ``out_clk``       40% of the period (31.25 ns) before that edge
                             the rising ``out_clk`` edge
===========================  ================================  ===============================  ====================================================

The west inputs need no hold time from the board, so they may change at the
edge that samples them. The SPI host works in mode 0 and changes ``spi_mosi``
and ``spi_cs_n`` only after a falling ``spi_sclk`` edge, within the board's
share, so both stay valid for half a period after the rising edge that samples
them. A host or board that can move either input earlier than the falling edge
is outside this interface. In scan shift the tester drives ``spi_mosi`` from
the falling ``clk`` edge, within 45% of the period after it, and the other
clocked inputs from the rising edge.

``test_mode`` and ``scan_en`` are static in each mode, and fall only while
``rst_n`` is low. ``ping`` is
asynchronous and must stay high and low for at least 40 ns each. ``rst_n`` is
asynchronous, and its minimum length is given in *PATINA-BF specification*,
section Resets.

Input words
-----------

``in_clk`` runs without a pause at 6.4 MHz, 256 periods per sample period. A
period's 128 words come on 128 consecutive rising edges, in the order channel 0
I, channel 0 Q, channel 1 I and so on to channel 63 Q, and the next 128 periods
carry no word. Each word is a 12-bit two's complement value on
``in_data[11:0]``.

- ``in_frame`` is high with word 0 only. The digitizer starts a period exactly
  256 ``in_clk`` periods after the one before.
- After a word with ``in_frame`` high the chip takes words 0 to 127 and pairs
  each I word with the Q word that follows. A pair counts as the frame pair
  when ``in_frame`` was high on its I word.
- From word 128 on, ``in_data`` is ignored until the next ``in_frame``, so the
  idle half may carry any value. After reset the chip also ignores every word
  until the first ``in_frame``.
- A word with ``in_frame`` high always restarts the count at channel 0 I, also
  in the idle half or in the middle of a period. A frame that moves is a miss
  (see Requests that meet).

Output words
------------

A period carries 256 words, in the order beam 0 I, beam 0 Q, beam 1 I and so on
to beam 127 Q. Each word is a 16-bit two's complement value on
``out_data[15:0]``. ``out_frame`` is high with beam 0's I word and low with
every other word.

Group ``g`` (beams ``2g`` and ``2g + 1``) leaves as a burst of four ``out_clk``
pulses carrying beam ``2g`` I, beam ``2g`` Q, beam ``2g + 1`` I and beam
``2g + 1`` Q. Each 64-cycle group gives four pulses of 78.125 ns and then four
periods with ``out_clk`` low, so a period has 256 rising edges and every rising
edge carries exactly one word. The board samples at the rising edge.

- ``out_data`` and ``out_frame`` change four ``clk`` cycles before each rising
  ``out_clk`` edge and hold for four cycles after it. Between bursts they carry
  no word.
- ``out_clk`` is low between bursts, during reset and in test mode, and every
  pulse is whole (39.06 ns high).
- While the frame timer stays locked, every period gives exactly 256 rising
  edges, four per group, at a fixed distance from the input frame. In the
  period of a lock or relock the bursts follow the new ``slot``, and the number
  of edges in that period is not specified. The output is zero then.

While the output is closed, ``out_data`` and ``out_frame`` are zero. The output
opens at an ``out_frame`` word, the first of a period whose beams all read
samples taken since the lock and were all computed after the last bank write
and the last delay switch of a completed refill (*PATINA-BF specification*,
section Frame tracking and valid output). From then on every word matches the
reference model, except within the refill limit after a ping, until a miss or
a reset. The words of period ``n`` start within the latency budget of
*PATINA-BF specification* after the last input word of period ``n``.

Incomplete periods
------------------

A period's 128 words must come on 128 consecutive ``in_clk`` edges, so that
every beam of the period reads samples of that period alone. If ``in_clk``
stops for good or for one period or more between words 1 and 127, channel
63's pair does not reach the frame timer in its window around slot 48. The end
of slot 51 is then a miss, before channel 63 is read and before the period's
first output word is loaded (slot 80, or 81 in ``patina_x4``):

- ``FLAGS.frame_miss`` is set and ``STATUS.locked`` falls.
- No word of the incomplete period leaves. Words loaded after the miss are
  zero; a word loaded before it leaves as loaded. In ``patina`` the period
  before has left whole by then. In ``patina_x4`` a word loaded before the miss
  still leaves on a whole pulse, and no further pulse follows. Beam 126 I,
  loaded in slot 49, leaves on the pulse at slot 53, and the last three words
  (beam 126 Q, beam 127 I and Q) are not sent.
- Once ``in_clk`` runs again, the next frame pair relocks the timer, and the
  output reopens at an ``out_frame`` word 15 locked periods later, with the
  latency of section Output words.

If ``in_clk`` stops before word 0, the frame pair is missing and the miss comes
at the end of the frame window (slot 2130, or 82 in ``patina_x4``) as given in
section Requests that meet. A stop between words 0 and 1 delays the frame pair,
which is a miss at the end of its window and relocks the timer at once. Every
sample of the period before was taken. Words loaded after the miss are zero; a
word loaded before it leaves as loaded. A stop during a refill restarts the
refill at the relock, as section Lock during a refill gives.

SPI
---

The target is SPI mode 0 (``spi_sclk`` idle low) at up to 20 MHz, with 32-bit
frames sent MSB first.

========  =============================================================
bits      content
========  =============================================================
31        1 for a write, 0 for a read
30:24     register address
23:16     turnaround, ignored by the target
15:0      write data from the host, or read data from the target
========  =============================================================

- The target samples ``spi_mosi`` on rising edges and changes ``spi_miso``
  after rising edges. The host samples ``spi_miso`` on rising edges.
- After the 8th rising edge of a read, the target sends the request to the core.
  The register's bits 15 to 0 appear on ``spi_miso`` so that the host samples
  bit 15 at the 17th rising edge and bit 0 at the 32nd. The turnaround gives
  the core eight clocks to answer, far more than the crossing needs.
- After the 32nd rising edge of a write, the target sends the write to the core.
  A write takes effect at most six ``clk`` cycles after its 32nd rising edge.
- At every other time ``spi_miso`` is 0, also during writes and while
  ``spi_cs_n`` is high.
- ``spi_cs_n`` falls at least 25 ns before the first rising edge, rises at
  least 25 ns after the 32nd, and stays high for at least 50 ns between frames.
  Rising edges after the 32nd are ignored until it rises.
- ``spi_cs_n`` high clears only the bit counter and the input shift register.
  The request on its way to the core is kept.

Registers
---------

Addresses are 7 bits and data 16 bits. Unused bits read 0, writes to them and to
read-only registers are ignored, and unmapped addresses read 0. No read has a
side effect.

=============  ===============  ======  ======  ==========================================================
address        name             access  reset   fields
=============  ===============  ======  ======  ==========================================================
0x00           ``ID``           RO      0x5042  chip identity, 0x5044 in ``patina_x4``
0x01           ``CONTROL``      RW      0x0000  [4:0] ``out_shift``, right shift of each beam sum before
                                                rounding, 0 to 31
0x02           ``STATUS``       RO      0x0008  [0] ``locked``, [1] ``output_valid``, [2] ``refill_busy``,
                                                [3] ``sensor_busy``
0x03           ``FLAGS``        R/W1C   0x0000  [0] ``frame_miss``, [1] ``refill_done``, [2] ``ping_overrun``,
                                                [3] ``taper_blocked``, [4] ``sensor_done``,
                                                [5] ``refill_restart``
0x04           ``IRQ_ENABLE``   RW      0x0000  [5:0], one enable for each ``FLAGS`` bit
0x05           ``ROLL``         RW      0x0000  signed binary angle, 65,536 to one turn
0x06           ``SOUND_SPEED``  RW      1500    unsigned, m/s, values below 16 act as 16
0x07           ``SWATH_START``  RW      0xD555  signed binary angle of beam 0 (-60 degrees)
0x08           ``SWATH_STEP``   RW      171     signed binary angle between beams (0.94 degrees)
0x09           ``PITCH_F0``     RW      750     element pitch times carrier frequency, unsigned, m/s
0x0A           ``PITCH_FS``     RW      1500    element pitch times sample rate, unsigned, 1/16 m/s,
                                                reset 3000 in ``patina_x4``
0x0B           ``SENSOR``       W, R    0x0000  write [0] = 1 requests a conversion, read [15] result
                                                valid and [9:0] last result
0x40 to 0x7F   ``TAPER[c]``     RW      0xFFFF  taper of channel ``c`` = address - 0x40, unsigned,
                                                16 fraction bits
=============  ===============  ======  ======  ==========================================================

``sensor_busy`` is also high during the sensor flush after reset, hence the reset
value of ``STATUS``. The sensor flush ends 20 ``ts_clk`` periods and three
``clk`` cycles after ``rst_n`` rises, later only while the sensor holds done
high. ``ID`` holds 0x50 ('P') in its high byte and 0x40 plus the number of
lanes in its low byte, so the host can tell the products apart.

- ``STATUS.locked`` is high while the frame timer is locked.
- ``STATUS.output_valid`` is high while the output is open. It rises between
  the decision at slot 8 and the opening ``out_frame`` word, and falls at a
  miss or a reset.
- ``STATUS.refill_busy`` is high from the synchronized ping to the last bank
  write, when ``FLAGS.refill_done`` is set. New delays can still wait for
  their quarter after that (up to one period), and the output of the first
  refill after reset opens only once they are in force.
- ``FLAGS`` bits are set by their events and cleared by writing 1. ``frame_miss``
  is set at each frame miss, ``ping_overrun`` by a ping during a refill,
  ``taper_blocked`` by a blocked ``TAPER`` write and ``sensor_done`` when a
  conversion's result is taken. ``FLAGS.frame_miss`` reads 1 at most four
  ``clk`` cycles after the end of the slot of the miss.
- ``ROLL``, ``SOUND_SPEED``, ``SWATH_START``, ``SWATH_STEP``, ``PITCH_F0`` and
  ``PITCH_FS`` are latched at each ping, so a write takes effect at the next
  ping. The generator reads ``TAPER`` throughout a refill, so the host writes it while no
  refill is busy, and it too takes effect at the next ping.
- A ``SENSOR`` request is taken only while ``sensor_busy`` is low. ``sensor_busy``
  then stays high until the sensor's handshake has ended, and ``sensor_done`` is
  set when the result is taken. ``sensor_done`` is set at most 19 ``ts_clk``
  periods and two ``clk`` cycles after a request that is taken. The result
  valid bit is set by the first result after reset and stays set, and the
  result field keeps the last result until the next one is taken.

The interrupt ``irq`` is high while any bit of ``FLAGS & IRQ_ENABLE`` is set. It
follows a change of either register within one ``clk`` cycle and is low during
reset.

Refill restart flag
~~~~~~~~~~~~~~~~~~~

- ``refill_restart`` is set at the clock edge at which a lock or relock
  restarts a busy refill (see Lock during a refill), and reads 1 from the next
  cycle. Its set term is ``refill_busy & locked`` in a cycle whose previous
  cycle had ``locked`` low, which is exactly the generator's restart. A ping
  never sets it, and ``ping_overrun`` and ``refill_done`` keep their meaning.
- A lock while no refill is busy sets nothing. A ping in the cycle of such a
  lock starts the refill, which is busy only from the next cycle, so the lock
  sets nothing either. A ping in the cycle of a lock that meets a busy refill
  sets both ``ping_overrun`` and ``refill_restart``.
- A write of 1 to bit 5 clears it. An event in the same cycle wins, as for the
  other flags (see Requests that meet).
- ``irq`` includes ``FLAGS[5] & IRQ_ENABLE[5]`` like the other bits.
- A host tells a part of release 1.2 or earlier, which has no bit 5, by
  writing 1 to ``IRQ_ENABLE[5]`` and reading back 0. ``ID`` is the same in
  every release.

Reset at the ports
------------------

``rst_n`` low for at least its minimum length resets the whole chip. During reset
``out_data``, ``out_frame``, ``out_clk``, ``spi_miso`` and ``irq`` are low, and
input words, SPI frames and pings are ignored. After ``rst_n`` rises:

- Input words are captured from the fourth rising ``in_clk`` edge at the
  latest, and the timer locks on the first frame pair.
- The host starts no SPI frame within 1 us.
- A ping is taken once the core has left reset. The core samples it first at
  the third rising ``clk`` edge after ``rst_n`` rises, and a ping that has
  fallen before that edge is lost. The host keeps ``ping`` low across the
  release, because a ping held high then may or may not start a refill.
- ``sensor_busy`` is high during the sensor flush, and ``SENSOR`` requests are
  ignored until it ends.
- ``out_data`` stays zero until the output opens (see Output words), at the
  earliest 15 locked periods after the lock and after the first refill's
  delays are in force.

A reset in the middle of a transfer loses the following.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - transfer at reset
     - outcome
   * - input word or pair
     - lost. The timer is unlocked and locks on the first frame pair after
       release.
   * - SPI frame
     - lost, along with any request that the core has not taken. Every register
       returns to its reset value anyway. The host raises ``spi_cs_n`` and sends
       the frame again once the reset is over.
   * - refill
     - stopped. The banks keep a partial refill, the delays return to 0 and the
       output stays zero until a new refill completes.
   * - sensor conversion
     - result lost. The flush lets the sensor finish and clears its handshake.
   * - output word
     - ``out_data``, ``out_frame`` and ``out_clk`` go to zero at once, also
       in the middle of a burst.

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is as
below. "Free" means that either order can occur, and the testbench accepts
both.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - ``TAPER`` write while ``refill_busy``
     - not applied, ``taper_blocked`` set, the old value stays
   * - ``TAPER`` write within 100 ns of a ping (32nd rising edge against the
       ping's rising edge)
     - free, either applied and used by that refill or blocked with
       ``taper_blocked``
   * - ``TAPER`` write whose 32nd rising edge is within 100 ns of the last bank
       write
     - free, either applied or blocked with ``taper_blocked``
   * - ping while ``refill_busy``
     - the refill restarts with the parameters latched again, ``ping_overrun``
       is set, and the abandoned refill sets no ``refill_done``
   * - lock or relock while ``refill_busy``
     - the refill restarts with the parameters latched at the last ping and
       writes every bank set again. ``refill_restart`` is set and no
       ``ping_overrun``, the abandoned refill sets no ``refill_done``, and the
       restarted one ends within the refill limit counted from the lock (see
       Lock during a refill)
   * - ping meeting the last bank write
     - free, either ``refill_done`` and a new refill, or ``ping_overrun`` and a
       restart
   * - ping after ``refill_done`` while new delays wait for their quarter
     - free for beams that leave within the refill limit of the last ping.
       Every later beam matches that ping's parameters.
   * - ping before the output has opened
     - the output opens only after that ping's refill has completed and every
       sector pair has taken its new delays
   * - ping while the output is open
     - the output stays open. Beams that leave within the refill limit of the
       ping can mix old and new weights and delays.
   * - ping rising less than three ``clk`` cycles before the decision in slot 8
     - free, either the output opens and the ping counts as one while the
       output is open, or the output waits for that ping's refill
   * - write of a latched parameter at any time
     - stored at once and read back, used from the next ping
   * - write of a latched parameter within 100 ns of a ping
     - free, used by that refill or by the next
   * - ``CONTROL`` write
     - beams that leave within one period of the 32nd rising edge may be
       rounded with the old value, the new value or a mix of both (the rounding
       offset of one value and the shift of the other). Later beams use the new
       value.
   * - read cut short after the 8th rising edge
     - completes once in the core, no side effect, no second request
   * - read cut short before the 8th rising edge
     - no request
   * - write cut short before the 32nd rising edge
     - discarded
   * - write whose ``spi_cs_n`` rises 25 ns after the 32nd rising edge
     - exactly one write
   * - frame pair early, late or absent while locked
     - ``frame_miss`` set. Words loaded after the miss are zero; a word loaded
       before it leaves as loaded. A pair early by two cycles or more, or late
       by exactly two, relocks at the next frame. A later pair relocks at once.
       Output reopens after 15 locked periods.
   * - ``in_frame`` in the idle half, or on a word other than word 0
     - a new frame starts at word 0, and its frame pair is a miss as above.
       The timer relocks, at the latest on the next regular frame, and the
       output reopens 15 locked periods later.
   * - ``in_clk`` stopping between words 1 and 127 of a period while locked
     - a miss at the end of slot 51, and no word of that period leaves (see
       Incomplete periods). The output reopens 15 locked periods after the relock.
   * - ``in_data`` in the idle half
     - ignored, no flag
   * - W1C write meeting a ``FLAGS`` event on the same bit in one cycle
     - the bit stays set
   * - read of ``FLAGS`` or ``STATUS`` meeting an event
     - the value of the cycle in which the core takes the request, with the
       event seen at the next read
   * - ``SENSOR`` request while ``sensor_busy``
     - ignored, no flag
   * - ``rst_n`` during a conversion
     - the flush after reset (see Reset at the ports)
   * - input pair meeting a history read on one bank
     - the pair waits one cycle, with nothing seen at the pins
   * - weight write meeting a lane read on one bank
     - never happens (see the ``bf_lane`` rules below)
   * - two lanes' beams of one group
     - both leave the lanes in the same cycle, and the burst sends beam ``2g``
       (lane 0) first

Lock during a refill
~~~~~~~~~~~~~~~~~~~~

The refill limit holds for a ping while ``STATUS.locked`` is high, so the host
pings only once ``STATUS`` shows the lock, after reset as after a miss. A lock
moves ``slot``, and the chip therefore restarts a busy refill at the lock, with
the parameters latched at the last ping, and sets ``FLAGS.refill_restart``.
Parameters written since that ping wait for the next one. This holds for the
first lock after reset as much as for a relock.

After a miss during a refill the pins show the following:

- Words loaded after the miss are zero; a word loaded before it leaves as
  loaded. ``out_clk`` keeps its bursts, which follow the new ``slot`` from the
  relock on.
- ``FLAGS.frame_miss`` is set at the miss and ``STATUS.locked`` falls until the
  relock. ``STATUS.refill_busy`` stays high across the restart.
- ``FLAGS.refill_done`` is set once, by the restarted refill, within the
  refill limit of the relock. The restart sets no ``ping_overrun``.
- The output reopens at an ``out_frame`` word 15 locked periods after the
  relock, as after reset (see Output words), and every word from there on
  matches the reference model for the parameters of the last ping.

Lane ports
----------

``bf_lane`` runs on ``clk`` alone and registers every input. Inputs are on the
west edge and outputs on the east edge, and the supply pins are TopMetal1
stripes. Both lanes take their inputs from one register stage in the chip top,
in the same cycle.

=====================================================  ====  ==========  ==============================================
port                                                   dir   bits        function
=====================================================  ====  ==========  ==============================================
``clk``, ``rst_n``                                     in    1           core clock, the core's synchronized reset
``scan_en``                                            in    1           scan shift enable, drives the clock gates
``scan_in``, ``scan_out``                              both  2           two scan chains, stitched in the layout
                                                                         (``scan_out`` is 0 in RTL)
``lane_id``                                            in    1           lane number, tied at the top (``u_lane0`` 0,
                                                                         ``u_lane1`` 1)
``out_shift``                                          in    5           ``CONTROL.out_shift``
``sample_in_tag_valid``                                in    1           tag valid, high in every slot
``sample_in_group``, ``sample_in_channel``             in    6, 6        group and channel of the sample four cycles
                                                                         later
``sample_in_valid``, ``sample_in_i``, ``sample_in_q``  in    1, 12, 12   the sample
``weight_in_valid``, ``weight_in_lane``                in    1, 1        bank write, taken when the lane equals
                                                                         ``lane_id``
``weight_in_bank``, ``weight_in_addr``                 in    2, 10       bank 0 to 3 and the word address
                                                                         ``{group[3:0], channel}``
``weight_in_data``                                     in    32          ``{I[15:0], Q[15:0]}``
``beam_out_valid``, ``beam_out_i``, ``beam_out_q``     out   1, 16, 16   the group's beam, one valid cycle
=====================================================  ====  ==========  ==============================================

The rules at the lane's ports are:

- The sample of a slot arrives ``SAMPLE_LEAD`` = 4 cycles after its tag.
- The lane reads bank ``group[5:4]`` of the tag at address
  ``{group[3:0], channel}``.
- A write with ``weight_in_bank = k`` never arrives in a cycle whose valid tag
  has ``group[5:4] = k``. An assertion in the lane checks that no bank is read
  and written in the same cycle.
- The lane puts its beam on ``beam_out`` for one valid cycle, a fixed number of
  cycles after the tag of channel 63 arrives. Both lanes use the same number.
  The beam words change only in that cycle and hold until the next beam.
- ``out_shift`` may change at any time. The result of a group that is being
  rounded when it changes is not defined.

Four-lane derivative
--------------------

``patina_x4`` takes 64 channels at 50 kHz and sends 128 beams in every sample
period of 2,048 ``clk`` cycles. Its pads, port timing, SPI and register map are
those above. The following differ.

==========================================  =====================  =========================
quantity                                    ``patina``             ``patina_x4``
==========================================  =====================  =========================
sample rate and period                      25 kHz, 40 us          50 kHz, 20 us
``clk`` cycles per period                   4,096                  2,048
``in_clk`` periods per period               256, 128 of them idle  128, none idle
``out_clk`` rising edges per group          4, then 4 periods low  8, without gaps
``out_clk`` while the output is closed      bursts, words zero     held low
``PITCH_FS`` at reset                       1500                   3000
==========================================  =====================  =========================

Input words at 50 kHz
~~~~~~~~~~~~~~~~~~~~~

The digitizer starts a period exactly 128 ``in_clk`` periods after the one
before, so every rising edge carries a word and ``in_frame`` is high on every
128th. The rules of section Input words hold, but no period has an idle half.
A word with ``in_frame`` high on any word other than word 0 starts a new frame,
and its frame pair is a miss.

Output words at 50 kHz
~~~~~~~~~~~~~~~~~~~~~~

Group ``g`` holds beams ``4g`` to ``4g + 3`` and leaves as eight words, beam
``4g`` I, beam ``4g`` Q, beam ``4g + 1`` I and so on to beam ``4g + 3`` Q, one
on each rising ``out_clk`` edge. The period's order, beam 0 I to beam 127 Q, is
that of section Output words.

- While the output is open, ``out_clk`` runs without gaps at 12.8 MHz, 256
  rising edges per period at a fixed distance from the input frame, and every
  rising edge carries exactly one word.
- ``out_data`` and ``out_frame`` change four ``clk`` cycles before each rising
  ``out_clk`` edge and hold for four cycles after it, as in the two-lane chip.
- While the output is closed, ``out_clk``, ``out_data`` and ``out_frame`` are
  low. This holds from reset until the output opens, and after a miss until it
  opens again after the relock. A word loaded before the miss still leaves on a
  whole pulse, and no further pulse follows. ``out_clk`` is also low during
  reset and in test mode.
- The output opens at an ``out_frame`` word by the rule of section Output
  words. The first rising ``out_clk`` edge after a closed stretch carries
  that word.
- Every ``out_clk`` pulse is whole (39.06 ns high), also where the output
  opens or closes.

After a miss during a refill the pins show what section Lock during a refill
gives, except that ``out_clk`` is low after the miss until the output reopens.
A word loaded before the miss still leaves on a whole pulse, and no further
pulse follows.

Registers at 50 kHz
~~~~~~~~~~~~~~~~~~~

``PITCH_FS`` resets to 3000, the element pitch of 3.75 mm times 50 kHz in
1/16 m/s. A host that writes only ``ROLL`` and ``SOUND_SPEED`` gets the
subarray delays of a 50 kHz part. Every other register, field and reset value
is that of the two-lane chip, except ``ID``, which reads 0x5044. After ``refill_done`` the new
delays can still wait for their half, up to one period.

Requests that meet at 50 kHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes of section Requests that meet hold, with these changes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome in ``patina_x4``
   * - ``in_frame`` on a word other than word 0
     - a new frame starts at word 0, and its frame pair is a miss. The timer
       relocks, at the latest on the next regular frame, and the output
       reopens 15 locked periods later.
   * - ``in_frame`` or ``in_data`` in the idle half
     - does not arise, because every ``in_clk`` edge carries a word
   * - four lanes' beams of one group
     - each row's east lane passes the west lane's beam before its own, and
       the words leave in beam order, beam ``4g`` first

Lane ports of ``bf_lane_x4``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bf_lane_x4`` runs on ``clk`` alone and registers every input. Inputs are on
the west edge and outputs on the east edge, each output at the height of the
input with the same suffix, and the supply pins are TopMetal1 stripes. The west
lane of each row (``u_lane0``, ``u_lane2``) takes its inputs from one register
stage in the chip top, and the east lane (``u_lane1``, ``u_lane3``) takes them
from the west lane's outputs.

=====================================================  ====  ==========  ==============================================
port                                                   dir   bits        function
=====================================================  ====  ==========  ==============================================
``clk``, ``rst_n``                                     in    1           core clock, the core's synchronized reset
``scan_en``                                            in    1           scan shift enable, drives the clock gates
``scan_in``, ``scan_out``                              both  2           two scan chains, stitched in the layout
                                                                         (``scan_out`` is 0 in RTL)
``lane_id``                                            in    2           lane number, tied at the top (``u_lane0`` 0
                                                                         to ``u_lane3`` 3), bit 0 high in an east lane
``out_shift``                                          in    5           ``CONTROL.out_shift``
``sample_in_tag_valid``                                in    1           tag valid, high in every slot
``sample_in_group``, ``sample_in_channel``             in    5, 6        group and channel of the sample four cycles
                                                                         later
``sample_in_valid``, ``sample_in_i``, ``sample_in_q``  in    1, 12, 12   the sample
``sample_out_*``                                       out   as input    the sample bus with its tag, one cycle later
``weight_in_valid``, ``weight_in_lane``                in    1, 2        bank write, taken when the lane equals
                                                                         ``lane_id``
``weight_in_bank``, ``weight_in_addr``                 in    1, 10       bank 0 or 1 and the word address
                                                                         ``{group[3:0], channel}``
``weight_in_data``                                     in    32          ``{I[15:0], Q[15:0]}``
``weight_out_*``                                       out   as input    the weight-write bus, one cycle later
``beam_in_valid``, ``beam_in_i``, ``beam_in_q``        in    1, 16, 16   the west lane's beam, used by an east lane
``beam_out_valid``, ``beam_out_i``, ``beam_out_q``     out   1, 16, 16   beams, one valid cycle each
=====================================================  ====  ==========  ==============================================

The rules at the lane's ports are:

- The sample of a slot arrives ``SAMPLE_LEAD`` = 4 cycles after its tag.
- The lane reads bank ``group[4]`` of the tag at address
  ``{group[3:0], channel}``.
- A write with ``weight_in_bank = k`` never arrives in a cycle whose valid tag
  has ``group[4] = k``. An assertion in the lane checks that no bank is read
  and written in the same cycle.
- ``sample_out_*`` and ``weight_out_*`` carry every input of the same suffix
  one cycle after it arrives, write or not, whatever the lane number.
- A west lane (``lane_id[0]`` = 0) ignores ``beam_in`` and puts its beam on
  ``beam_out`` for one valid cycle, 12 cycles after the cycle in which the tag
  of channel 63 is on ``sample_in``. That is one cycle more than in
  ``bf_lane``, for the register that drives the chain.
- An east lane (``lane_id[0]`` = 1) puts each ``beam_in`` word on ``beam_out``
  one cycle after it arrives, and its own beam in the cycle after that. Its
  own beam is ready in the cycle that the passed beam takes, because it
  computes one cycle behind the west lane.
- The beam words change only in a valid cycle and hold until the next one.
- ``out_shift`` may change at any time. The result of a group that is being
  rounded when it changes is not defined.
