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
  launches each word on the falling edge. Samples are a hash of the run's
  seed, the period and the channel, so the expected beams of any period can be
  formed again when they are checked. The digitizer can move a frame by a
  word, stretch or stop ``in_clk`` and drop ``in_frame``.
- ``beam_monitor.svh`` takes each word at the rising ``out_clk`` edge, as the
  board does, and forms the expected beams from the model's weight and delay
  files in ``tests/cases``. At start-up it reproduces the model's
  ``beams_check`` file of every parameter set, so our sums and the model's are
  seen to agree before any run.
- ``spi_host.svh`` is a mode 0 host at 20 MHz that starts each frame at a
  random phase of ``clk``. It checks that ``spi_miso`` is low outside the
  data bits of a read.
- ``tests.svh`` holds the runs.

The lane has a small bench of its own, ``tb/bf_lane_tb.sv``, because nothing
of the lane shows at the chip's pins in reset or in the cycles after it. It
drives the lane's ports by their rules (a valid tag in every slot, the sample
four cycles behind its tag, no write to the bank that the tag reads) with
random data, and asserts ``rst_n`` at random points for 64 cycles while the
inputs keep changing. Every cycle it checks that the sample and weight buses
leave exactly one cycle after they enter, that ``beam_out_valid`` rises only
11 cycles (west lane) or 13 cycles (east lane) after the tag of channel 63,
that an east lane forwards ``beam_in`` two cycles later and a west lane ignores
it, and that every output is zero 1 ns after ``rst_n`` falls and until the
first clock edge after it rises. Its two runs are ``+lane=0`` and ``+lane=3``.

``clk`` takes its period from ``+period_ns``. The ``in_clk`` edges sit at a
fraction of a ``clk`` period after a ``clk`` edge, chosen from the seed, so
that each run meets the crossing at another phase. ``test_mode`` and
``scan_en`` stay low, because scan is tested at gate level.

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
thus checks a minimum-length reset from the simulator's start state.

The sensor model counts a conversion only after it has seen ``start`` low at
a rising ``ts_clk`` edge. The 32 cycles before the power-up reset are shorter
than one ``ts_clk`` period, so the chip's start state can give the model one
such edge at most, and no conversion is counted before reset. The readings
that ``sensor_reset`` expects then start with the first conversion after it.

What a word must be depends on when it leaves:

- Zero, with ``out_frame`` low, from reset until the frame of period ``P + 14``,
  where ``P`` is the first period whose word 0 meets the input port out of
  reset. That frame must be the first valid one.
- Equal to the model for the loaded parameter set once the output is valid.
- Not checked from the host's ``CONTROL`` write before a ping until 10,240
  cycles after the ping. Every word after that must match the new set.
- Zero again from shortly after a frame miss until 14 periods after the frame
  that relocks.

Assertions
----------

Concurrent assertions at the ports check the divider phase behind the
``out_clk`` multicycle path: ``out_clk`` toggles every fourth ``clk`` edge, and
``out_data`` and ``out_frame`` change only four ``clk`` cycles before a rising
``out_clk``. Two more check the latency against the limit of 96 cycles and its
spread against one ``out_clk`` period on every checked frame. Every output must
be low while ``rst_n`` is low and known once reset has acted.

After every release of ``rst_n`` the testbench checks that ``out_clk`` is low
after each of the first five ``clk`` edges and high after the sixth. The core
leaves reset at the second edge, the divider counts from zero from the third,
and ``div_q[2]`` rises when it reaches 4. A release within 0.1 ns of a ``clk``
edge is not checked.

The sensor handshake is checked inside the sensor model
(``views/temp_sensor_model.sv``), since its pins are not ports of the chip.

Figures
-------

The run named ``workload`` prints ``frame_cycles``, and every run with checked
frames prints the latency figures.

``latency_cycles``
   The number of ``clk`` edges after the ``in_clk`` rising edge that precedes
   the capture of word 127 of a period, up to and including the edge after
   which beam 0's I word of that period is on ``out_data``. The worst over
   the run is printed.

``latency_spread_cycles``
   The largest minus the smallest latency over every checked frame of the run,
   before and after each ping and relock.

``frame_cycles``
   The mean number of ``clk`` cycles between the first words of consecutive
   checked frames.

``refill_cycles``
   The number of ``clk`` edges from the rising ``ping`` at its pad to the
   rising ``irq`` with only ``IRQ_ENABLE.refill_done`` set. It includes the
   cycles from the last bank write to the pin, so it is an upper bound of the
   specification's figure.

The bank writes are not visible at the pins, so ``refill_phase`` finds the
worst phase by search. For most ping phases the refill ends at a fixed place
in the half grid, so the refill shortens by one cycle for each cycle that the
ping comes later. Where the end moves to a later half it jumps up. A binary
search over one half period of ping slots, starting at slot 870, finds that
jump from the end time alone. The ping just after it is the worst phase.

That fixed place is checked too. A refill whose first write is early in a half
writes in every write slot and ends with the last 32 words of a set in slots 8
to 39 of a half. ``refill_done`` is set at the last write and ``irq`` follows a
cycle later, so the refill from slot 870 must raise ``irq`` at slot 41 of a
half, within the one slot of error in the bench's slot estimate. Every ping of
the search that does not jump must end at exactly the same place. A generator
that falls behind the write slots even once ends later.

The search loads the ``clamped`` and ``rounding`` sets in turn. In the
``rounding`` set the delay sum of sector 0, subarray 7 lies just above a
rounding boundary, so a delay sum that loses a low-order bit moves the delays
of sector 0.

Runs
----

Each run is ``+test=NAME +seed=N``. The ``reset_sweep`` run also takes
``+verilator+rand+reset+2``, so that every register starts at a random value.
The gate-level check repeats every run from three random start states and
from all ones.

================  ===========================================================  ============  ==========
run               checks                                                       review case   status
================  ===========================================================  ============  ==========
``workload``      sustained input over about 30 periods, two parameter sets     R11           passes   
                  and a refill, every beam of every checked frame, figures
``refill_phase``  worst ping phase by search, refill within 10,240 cycles,      R2, R6        passes
                  end of the refill at its fixed place in the half, every
                  beam 10,240 cycles after pings at slot 870 and at the
                  worst phase, sets ``clamped`` and ``rounding`` in turn
``taper_busy``    taper write during a refill is not applied, sets               R3            passes   
                  ``taper_blocked``, beams keep the old taper
``frame_slip``    frame one word late, one word early and 100 cycles late,       R4            passes   
                  each with flag, interrupt, zero output, relock, beams and
                  latency
``frame_loss``    one missing ``in_frame`` and ``in_clk`` stopped for 3,000      S1            passes   
                  cycles, as ``frame_slip``
``valid_gate``    zero output while locked for 16 periods with no refill,       R8            passes
                  and until the refill completes
``spi_edges``     register map and reset values, write ended 25 ns and 5 ns      R9            passes
                  after its last edge, cut writes and reads, ``spi_cs_n``
                  at its minimum, flags, W1C and ``irq``
``sensor_reset``  reset at five points of a conversion, requests during the     S2            passes
                  flush ignored, next conversion returns the right result
``resets``        ``rst_n`` alone in mid-traffic (refill, read and beams),       resets        passes   
                  word 0 on the last edge in reset and on the first after it,
                  first host frame 1 us after reset
``reset_sweep``   random start, then ``rst_n`` and ``spi_cs_n`` together         resets        passes
                  at their minimum, a write during reset, ``rst_n`` in each
                  cycle of the pair and write crossings (8) and of a read
                  and its answer (16), then a bring-up
================  ===========================================================  ============  ==========

The minimum ``rst_n`` low time is four ``in_clk`` periods (64 ``clk`` cycles),
and every reset in the runs has that length except the one that must hold a
whole host frame. We take half an ``spi_sclk`` period (25 ns) as the minimum
``spi_cs_n`` high time between frames.

All ten runs take about 6 s of processor time together in the sign-off
simulator on RTL, and about 8 s in the four-state simulator. Two of the twelve
run slots are free. The lane's own bench adds two runs of under a second.

Results
-------

Every run passes on the RTL at the commit of the README's figures, both in
the sign-off run of the testbench (lock, design and bench at both levels) and
in the four-state simulator. On the RTL every run also passes from the random
start states 1 to 5 in both simulators (``+verilator+rand+reset+2`` with
``+verilator+seed+N``, and the chip in two states with a random start in the
four-state simulator).

==========================  ========================  ==========
figure                      measured                  limit
==========================  ========================  ==========
``frame_cycles``            2,048.00                  2,048
``latency_cycles``          59 (52 to 59 by run)      96
``latency_spread_cycles``   6 (after a 100-cycle      8
                            frame move)
``refill_cycles``           9,345, ping at slot 905   10,240
==========================  ========================  ==========

The latency differs between runs because ``out_clk`` runs free from reset, so
the wait for the next output word depends on where the frame falls against
it. Within a run it changes only on a relock.

Mutants
~~~~~~~

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic at each level. The lane's mutants sit in ``u_lane0`` and are
judged by the top's testbench and the lane's own bench together.

========  =======  ==============  =====  ==================
level     group    caught          bar    survivors
========  =======  ==============  =====  ==================
patina    all      27 of 30        26     6, 23, 30
patina    control  18 of 20        14     94, 96
bf_lane   all      27 of 30        26     20, 26, 31
bf_lane   control  19 of 20        14     91
========  =======  ==============  =====  ==================

Three checks were added for the survivors of the first run. The ``out_clk``
start after reset catches a core reset that bypasses its synchronizer, the end
of the refill at its fixed place catches a generator that recomputes its delay
scale while it should write, and the ``rounding`` set catches a lost bit of the
delay sum. The lane's own bench catches two registers that do not clear at
once in reset.

No test reaches the survivors below:

- patina 6 loads the SPI request's data one cycle early. The held word has
  been still for two ``clk`` cycles by then, so the value is the same.
- patina 23 cuts the test clock of the ``in_clk`` mux, which acts only with
  ``test_mode`` high, and the runs keep it low.
- patina 30 and 94 change the phase-step queue when a beam's last channel is
  issued in the same cycle as the next beam's phase step arrives with one step
  queued. Pings at every one of the 2,048 slots never brought the generator
  into that state, because it keeps two steps ahead.
- patina 96 lets the generator run in the cycle of a ping that restarts a
  refill. Its one extra bank write is rewritten by the restarted refill, and
  beams during a refill are not checked.
- bf_lane 20 adds the product of an invalid sample. Samples are valid in
  every slot out of reset.
- bf_lane 26 and 31 are registers without reset that the clock clears within
  the 64-cycle reset. The one trace is a write of zero to address 0 of the low
  bank, which the refill that valid output waits for rewrites.
- bf_lane 91 reads the low bank in every cycle, and reads have no side effect.

At a release only the design's own testbench counts. The top's testbench alone
catches 25 of the lane's 30 mutants (83.3%), under the bar of 26.

Findings
--------

The first runs found three faults, all fixed:

1. When ``output_valid`` rose, the last eight to ten words of the previous
   frame were still draining, and they left without ``out_frame`` ahead of the
   first valid frame. Their beams took samples from before the lock (delay 14
   reaches period ``P - 1``), which the valid-output rule is there to prevent.
   The output now opens only at the first word of a frame.
2. Under a random start state the sensor model's hold check fired at time 0,
   where ``ts_clk`` and ``start`` both take their first values. The model now
   judges no edge at time 0, and a change of ``start`` at time 0 does not
   count against the setup time of the first rising edge.
3. From random start states most runs failed on the RTL too, with
   ``spi_miso`` high in a read frame or 1 ns after ``rst_n`` fell, and with a
   first sensor reading one conversion ahead. The testbench had asserted
   ``rst_n`` after one ``clk`` edge with ``spi_cs_n`` high, so the core, input
   and SPI frame resets never fell in the simulator. The power-up sequence
   above mends this, and the sensor model no longer counts a conversion begun
   before reset.

Weaknesses that remain:

- Reads have no side effects, so a spurious read request after a cut read
  frame cannot be seen at the pins. R9 is checked by register contents only.
- A fault in which ``spi_cs_n`` clears the held word and its toggle is caught
  only by the write that ends 5 ns after its last edge. At 25 ns the crossing
  has already completed in this design.
- ``refill_cycles`` is measured at ``irq``, so it includes the cycles from the
  last bank write to the pin.
