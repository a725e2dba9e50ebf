PATINA-BF verification
======================

The testbench ``patina_tb`` drives the chip top ``patina`` at its pins only,
as the digitizer, the survey host and the board would. It was written from
*PATINA-BF specification* and *PATINA-BF interface*, not from the RTL. Every
beam word that leaves the east pads in a checked window is compared with the
reference model, and the four figures of the specification's limits are
measured at the pads.

Testbench
---------

The testbench is ``tb/patina_tb.sv`` with its package ``tb/patina_tb_pkg.sv``
and four included parts:

- ``digitizer.svh`` generates ``in_clk`` at exactly 16 ``clk`` periods and
  launches each word on the falling edge. A period is 128 words followed by
  128 ``in_clk`` periods with no word, in which ``in_data`` carries noise.
  Samples are a hash of the run's seed, the period and the channel, so the
  expected beams of any period can be formed again when they are checked. The
  digitizer can move a frame by a word or into the idle half, stretch, stop or
  step ``in_clk`` and drop ``in_frame``.
- ``beam_monitor.svh`` takes each word at the rising ``out_clk`` edge, as the
  board does, and forms the expected beams from the model's weight and delay
  files in ``tests/cases``. At start-up it reproduces the model's
  ``beams_check`` file of every parameter set, so our sums and the model's are
  seen to agree before any run.
- ``spi_host.svh`` is a mode 0 host at 20 MHz that starts each frame at a
  random phase of ``clk``. It checks that ``spi_miso`` is low outside the
  data bits of a read.
- ``tests.svh`` holds the runs.

``clk`` takes its period from ``+period_ns``. The ``in_clk`` edges sit at a
fraction of a ``clk`` period after a ``clk`` edge, chosen from the seed, so
that each run meets the crossing at another phase. ``test_mode`` and
``scan_en`` stay low, because scan is tested at gate level.

The lane has a small bench of its own, ``tb/bf_lane_tb.sv``. It drives the
lane's ports by their rules (a valid tag in every slot, the sample four cycles
behind its tag, no write to the bank set that the tag reads) with random data
and random weight writes to the other three banks, and asserts ``rst_n`` for
64 cycles while the inputs keep changing, at random points and in cycles with a
beam on ``beam_out``. It checks that
``beam_out_valid`` rises exactly 11 cycles after the tag of channel 63, that
``scan_out`` is zero, and that every output is zero 1 ns after ``rst_n`` falls
and until the first clock edge after it rises. Its two runs are ``+lane=0``
and ``+lane=1``. A release counts only the top's testbench, which must meet
the lane's mutant bar alone.

Power-up
~~~~~~~~

The simulators clear a register with an asynchronous reset only when that
reset falls, whereas silicon clears it by level. At time 0 the outputs of the
reset synchronizers (``u_rst_sync_core``, ``u_rst_sync_in``) can start low,
and ``spi_cs_n`` high holds the SPI frame reset low. A reset that is already
low when the simulation starts never falls, so its registers would keep their
random start values. Every run therefore begins with a power-up sequence:

1. ``rst_n`` is held high and ``spi_cs_n`` low for 32 ``clk`` cycles. These
   contain two rising ``in_clk`` edges, so both synchronizers put out a one.
2. ``rst_n`` falls and every reset in the chip falls with it. The outputs are
   checked low 1 ns later.
3. ``spi_cs_n`` rises 25 ns later.
4. ``rst_n`` rises after its minimum length of 64 cycles, and the host waits
   1 us before its first frame.

The run's own resets follow. No output is judged before step 2, and every run
thus checks a minimum-length reset from the simulator's start state. An
assertion in the RTL that is not held off until the first reset fails in step
1 from a random or unknown start, in the sign-off simulator and in the
four-state simulator alike.

The sensor model counts a conversion only after it has seen ``start`` low at
a rising ``ts_clk`` edge. The 32 cycles before the power-up reset are shorter
than one ``ts_clk`` period, so no conversion is counted before reset.

What the output must be
~~~~~~~~~~~~~~~~~~~~~~~

What a word must be depends on when it leaves:

- Zero, with ``out_frame`` low, from reset until the frame of period
  ``P + 14``, where ``P`` is the first period whose word 0 meets the input
  port out of reset. That frame must be the first non-zero one, and from it
  every word must equal the model.
- After a ping that follows a long lock with no refill (``valid_gate``), zero
  until the output opens at an ``out_frame`` word, and the model from there
  on. The opening frame's beamforming must begin at or after the refill's
  interrupt (less 4 cycles for the path from the last bank write to ``irq``),
  and at the first or second slot 0 after it, since the last delay switch can
  wait up to one period.
- Not checked from the host's ``CONTROL`` write before a ping until 10,240
  cycles after the ping. Every word after that must match the new set.
- Zero again from shortly after a frame miss until 14 periods after the frame
  that relocks, which must be the first non-zero frame.

The bench finds the start of a frame's beamforming from its estimate of
``slot``, which counts from the frame pair's capture at ``FRAME_SLOT`` (2128)
and is right within one cycle.

Assertions
----------

Concurrent assertions and checks at the ports cover the output clock and the
multicycle path behind it:

- ``out_clk`` is high for exactly four ``clk`` cycles and low for at least
  four.
- ``out_data`` and ``out_frame`` change only four ``clk`` cycles before a
  rising ``out_clk``.
- While frames are checked, rising ``out_clk`` edges come 8 cycles apart in a
  burst and 40 cycles apart between bursts, each burst has four, and
  ``out_frame`` falls on the first edge of a burst. With 256 words between
  consecutive ``out_frame`` words and 4,096 cycles between their frames, this
  gives exactly 256 rising edges per period and four per 64-cycle group. Each
  edge is also timed in real time.
- The latency of every checked frame is within 96 cycles, and within one
  ``out_clk`` period (8 cycles) of every other latency of the run.
- Every output is low while ``rst_n`` is low, and known once reset has acted.

The RTL carries its own assertions, which every run exercises. ``history``
checks that channel 63 is read after its history write, ``bf_lane`` checks
that no bank is read on port A and written on port B in the same cycle, and
``output_port`` checks that the burst enable changes only while ``div_q[2]``
is low and that the output registers load four cycles before a rising edge.
Every refill writes all 8,192 words, so it writes both lanes and all four
banks of each, across at least eight quarter boundaries. The sensor handshake
is checked inside the sensor model (``views/temp_sensor_model.sv``), since its
pins are not ports of the chip.

Figures
-------

Every run with checked frames prints the latency figures and every run with a
refill prints ``refill_cycles``. The run named ``workload`` prints all four.

``frame_cycles``
   The mean number of ``clk`` cycles between the first words of consecutive
   checked frames.

``latency_cycles``
   The number of ``clk`` edges after the ``in_clk`` rising edge that precedes
   the capture of word 127 of a period, up to and including the edge after
   which beam 0's I word of that period is on ``out_data``. The worst over
   the run is printed.

``latency_spread_cycles``
   The largest minus the smallest latency over every checked frame of the run,
   before and after each ping, relock and capture step.

``refill_cycles``
   The number of ``clk`` edges from the rising ``ping`` at its pad to the
   rising ``irq`` with only ``IRQ_ENABLE.refill_done`` enabled. The bank writes
   are not visible at the pins, so the last one is seen through
   ``refill_done``, which it sets. The figure includes the cycles from that
   write to the pin, so it is an upper bound of the specification's figure.
   The worst over the run is printed.

Refill phases
~~~~~~~~~~~~~

``refill_phase`` pings at a quarter boundary (slot 2048), at a slot drawn from
the seed and at the worst phase. The bench holds its own copy of the write
schedule of the specification: one write a cycle, none in the first 8 slots
of a quarter, none into the set that the lanes read in that quarter, and each
beam from the unfinished set that the lanes read soonest among those whose
reading quarter begins after the beam's last write. The schedule gives the
cycles from the first write to the last for any first slot.

- The refill from the quarter boundary gives one offset (ping to first write,
  plus last write to ``irq``), the first that reproduces its length.
- The refill from the random slot must then take the schedule's length within
  2 cycles.
- The schedule gives the worst ping slot over one quarter of slots, where the
  last beams left all belong to the set that the lanes read next and the last
  beam of that set just misses the end of the quarter before. The bench pings
  there, moved by 2, 0, 4, -2 and 6 slots in turn until one refill is within
  8 cycles of the worst length, since the offset mixes the cycles before the
  first write with those after the last.

Each refill must end within 10,240 cycles, and every beam from 10,240 cycles
after each ping is checked, for at least one whole frame.

Capture phase
~~~~~~~~~~~~~

The frame timer accepts the frame pair one cycle either side of the slot at
which it locked. ``workload`` steps ``in_clk`` one ``clk`` cycle later after
four checked frames, so every frame pair arrives at slot 2129 (the latest
capture, with channel 63 written closest to its read), then two cycles
earlier, so it arrives at slot 2127 (the earliest), and then back. At each
step it checks two frames against the model and the latency limits, and
expects no frame miss.

Runs
----

Each run is ``+test=NAME +seed=N``. The ``reset_sweep`` run also takes
``+verilator+rand+reset+2``, so that every register starts at a random value.
The gate-level check repeats every run from three random start states and
from all ones.

================  ===========================================================  ============
run               checks                                                       review case
================  ===========================================================  ============
``workload``      sustained input over about 37 periods, two parameter sets,   R11, T4
                  a refill, the latest and earliest capture phase, every beam
                  of every checked frame, all four figures
``refill_phase``  pings at a quarter boundary, at a random slot and at the     R2, R6, T3
                  worst slot of the write schedule, each refill within 10,240
                  cycles and as long as the schedule gives, every beam after
                  10,240 cycles
``taper_busy``    a refill restarted by a second ping 100 cycles after the     R3
                  first, during the sector sines, sets ``ping_overrun``; a
                  taper write during it is not applied and sets
                  ``taper_blocked``; beams keep the old taper
``frame_slip``    frame one word late, one word early and 100 cycles late,     R4
                  each with flag, interrupt, zero output, relock, beams and
                  latency
``frame_loss``    one missing ``in_frame``, ``in_clk`` stopped for 3,000        R4
                  cycles, and a frame that starts 64 ``in_clk`` periods early
                  in the idle half, each as ``frame_slip``
``valid_gate``    zero output while locked for 16 periods with no refill,      R8, T2
                  until the refill completes, then opening at an
                  ``out_frame`` word in the first or second period after it
``spi_edges``     register map and reset values, write ended 25 ns and 5 ns     R9
                  after its last edge, cut writes and reads, ``spi_cs_n``
                  at its minimum, flags, W1C and ``irq``
``sensor_reset``  reset at five points of a conversion, requests during the    R5
                  flush ignored, next conversion returns the right result,
                  then ``test_mode`` high for four groups with ``out_clk``
                  and ``out_data`` low
``resets``        ``rst_n`` alone in mid-traffic (refill, read and beams),      resets
                  word 0 on the last edge in reset and on the first after it,
                  first host frame 1 us after reset
``reset_sweep``   random start, then ``rst_n`` and ``spi_cs_n`` together        resets
                  at their minimum, a write during reset, ``rst_n`` in each
                  cycle of the pair and write crossings (8) and of a read
                  and its answer (16), then a bring-up
================  ===========================================================  ============

The minimum ``rst_n`` low time is four ``in_clk`` periods (64 ``clk`` cycles),
and every reset in the runs has that length except the one that must hold a
whole host frame. We take half an ``spi_sclk`` period (25 ns) as the minimum
``spi_cs_n`` high time between frames.

Results
-------

The table gives each run on the two-lane RTL, with its processor time in the
sign-off simulator (Verilator) and its wall time in the four-state simulator,
each run measured alone. Every run passes in both. ``reset_sweep`` also passes
in the four-state simulator from random start states 1 to 3 of the chip.

================  ========  ==========  =================================================
run               sign-off  four-state  figures
================  ========  ==========  =================================================
``workload``      0.49 s    0.92 s      frame 4,096.00, latency 52, spread 2, refill 9,107
``refill_phase``  0.45 s    0.39 s      latency 51, refill 9,440 (worst slot 873)
``taper_busy``    0.43 s    0.77 s      latency 51, refill 8,345
``frame_slip``    1.06 s    0.86 s      latency 51, spread 0, refill 8,345
``frame_loss``    1.42 s    0.80 s      latency 51, spread 0, refill 8,345
``valid_gate``    0.46 s    0.32 s      latency 51, refill 9,080
``spi_edges``     0.39 s    0.38 s
``sensor_reset``  0.20 s    0.45 s
``resets``        0.83 s    0.62 s      latency 51, refill 8,345
``reset_sweep``   0.31 s    0.52 s      latency 51, refill 8,337
================  ========  ==========  =================================================

In the sign-off run of the testbench the ten runs took 8.3 s together at the
top, and with the lane's own bench 7.5 s at the lane. Two of the twelve run
slots are free.

==========================  ==================================  ==========
figure                      measured                            limit
==========================  ==================================  ==========
``frame_cycles``            4,096.00 (``workload``)             4,096
``latency_cycles``          52 (50 to 52 by capture phase)      96
``latency_spread_cycles``   2 (``workload``, capture steps)     8
``refill_cycles``           9,440 (``refill_phase``, slot 873)  10,240
==========================  ==================================  ==========

The latency is 51 cycles at the phase of the lock and moves by one cycle with
each capture step, because the output keeps its place in ``slot`` while the
last word moves. A relock after a moved frame returns it to 51. In
``refill_phase`` the quarter boundary gave 8,345 cycles and an offset of 90,
the random slot 1187 gave 8,345 cycles as the schedule predicts, and the
worst slot of the schedule (871) gave 9,440 at the first try, exactly the
schedule's length.

Mutants
~~~~~~~

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic at each level. The lane's mutants sit in ``u_lane0`` and are
judged by the top's testbench and the lane's own bench together.

========  =======  ===========  =====  ======================
level     group    caught       bar    survivors
========  =======  ===========  =====  ======================
patina    all      27 of 30     26     6, 20, 25
patina    control  16 of 20     14     94, 97, 101, 110
bf_lane   all      26 of 30     26     17, 27, 28, 33
bf_lane   control  11 of 12     14     96
========  =======  ===========  =====  ======================

Coverage over the ten runs is 99.8% of lines and 99.5% of branches at the
top, and 100% of both in the lane. The two points not reached at the top are
the sensor interface's wait for ``done`` to fall after the flush, which the
sensor model never leaves high, and the clamp of the weight generator's
phase scale above 2\ :sup:`24`, which no parameter set reaches.

Two checks were added for the survivors of the first draw on the two-lane
RTL. ``sensor_reset`` now ends with ``test_mode`` high, which catches an
``out_clk`` gate that ignores it (patina 22), and the lane's own bench now
also resets in a cycle with a beam on ``beam_out``, which catches a
``beam_out_valid`` register without reset (bf_lane 102). ``taper_busy`` now
restarts its refill during the sector sines.

No test reaches the survivors below:

- patina 6 loads the SPI request's data one cycle early. The held word has
  been still for two ``clk`` cycles by then, so the value is the same.
- patina 20 takes the core reset past its synchronizer, so the core leaves
  reset one or two edges earlier. The specification places the bursts only
  near their slot, and ``slot`` counts from that release, so nothing at the
  pins moves by a fixed amount.
- patina 25 cuts the test clock of the ``in_clk`` mux, which acts only in test
  mode, where the RTL ties the scan tails low.
- patina 94 lets a sector sine raise the beam request of bank set 1. During
  sector sines the selected set is 0, except in the cycle after a ping, and no
  sine can start in that cycle because the reciprocal is not ready.
- patina 97 lets the generator run in the cycle of a ping that restarts a
  refill. Restarts 100, 1,000, 3,001 and 4,500 cycles after the first ping all
  gave beams equal to the model with this change made by hand.
- patina 101 moves the range in which ``output_port`` waits after a relock
  from burst positions 33 to 56 to 57 to 63. Both lie in the quiet part of
  the group, so every pulse stays whole, and the number of edges in the period
  of a relock is not specified while the output is zero.
- patina 110 copies the sine job's target every cycle instead of at the end
  of the job. The target changes only when the next job starts, and that waits
  until the result has been taken.
- bf_lane 17 and 27 hold the product and tag valid bits high. Samples and
  tags are valid in every slot out of reset, and the output stays zero for 15
  periods after it.
- bf_lane 28, 33 and 96 are registers without reset (``last_q``,
  ``weight_valid_q``) that the clock clears in the first cycle of the 64-cycle
  reset, while the registers they feed are held in reset.

The lane draw gave only 12 control mutants that are not equivalent. The
top's testbench alone catches 26 of the lane's 30 (86.7%) and 8 of those 12
(66.7%). The lane's own bench catches the other three: ``beam_out_valid``
stuck at 1, inverted and without reset. The first two change nothing at the
top, because ``output_port`` loads a beam word whenever the lane's valid is
high and the word itself changes only once per group. At a release, where
only the top's testbench counts, the lane's control figure is therefore
under its bar of 70%.

Not covered
-----------

- Reads have no side effects, so a spurious read request after a cut read
  frame cannot be seen at the pins. R9 is checked by register contents only.
- A fault in which ``spi_cs_n`` clears the held word and its toggle is caught
  only by the write that ends 5 ns after its last edge. At 25 ns the crossing
  has already completed in this design.
- ``refill_cycles`` is measured at ``irq``, so it includes the cycles from the
  last bank write to the pin.
- The bench cannot see which sector pair switches its delays when, so the
  opening after a ping is held to the first or second slot 0 after the
  refill's interrupt rather than to one period. A pair that switched before its
  set was complete would still show as beams that differ from the model.
- The search for the worst refill phase rests on the bench's copy of the write
  schedule. A generator that writes in another order and still meets every
  rule would fail the random-phase length check, and its own worst phase would
  not be searched.
- In simulation the frame pair arrives at the same slot in every period of a
  lock. The earliest and latest capture are made by stepping ``in_clk`` a whole
  ``clk`` cycle, not by a synchronizer that resolves late.
