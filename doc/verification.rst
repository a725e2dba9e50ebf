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
that each run meets the crossing at another phase. ``scan_en`` stays low, and
``test_mode`` rises only at the end of ``sensor_reset``, because scan is tested
at gate level.

The lane has a small bench of its own, ``tb/bf_lane_tb.sv``. It drives the
lane's ports by their rules (a valid tag in every slot, the sample four cycles
behind its tag, no write to the bank set that the tag reads) with random
samples and random weight writes to the other three banks. It asserts
``rst_n`` for 64 cycles at six random points, three of them in cycles with a
beam on ``beam_out``. The inputs keep changing in reset, and a weight write is
requested in every cycle of it.

The bench keeps a model of the lane's four banks. A word is unknown to it until
the bench writes it, because the banks have no reset. After the first reset
the bench writes every word of all four banks once, one word a cycle, and then
runs a whole period. Each later reset is released in the last 256 slots of a
period, so that group 0 reads bank 0 from address 0 soon after the release.
Every second reset sets ``out_shift`` between 15 and 23, where one weight moves
the beam word and the sums rarely saturate. The model applies a read and a
write driven in the same cycle at the same edge, as the lane does, and drops a
write that a reset overtakes. It expects no other write, in reset or after it.

The bench checks the following:

- ``beam_out_valid`` rises exactly 11 cycles after the tag of channel 63.
- ``beam_out_i`` and ``beam_out_q`` equal the rounded and saturated sums of
  the model in every beam whose 64 weights the model knows.
- At least one beam is checked after every reset.
- Every output, ``scan_out`` included, is zero 1 ns after ``rst_n`` falls
  and until the first clock edge after it rises.

Its two runs are ``+lane=0`` and ``+lane=1``, of about 14,000 cycles each.
On the RTL each run checks between 167 and 171 beam words, depending on the
simulator and its seed. Sign-off runs this bench in the coverage and mutants
checks but not at gate level. ``make lane-gate-sim`` runs it on the lane's
final netlist, and ``make signoff`` includes that step. Out of reset the
netlist's ``scan_out`` carries the scan chain tails, which hold functional
data, so ``scan_out`` is checked only in reset, where the tail registers are
cleared. The bench's earlier check that ``scan_out`` stays zero out of reset
failed there (``scan_out xx`` from cycle 86 of ``+lane=0``). Without it both
runs pass on the release 1.1 netlist and check 167 beam words each.
A release counts only the top's testbench, which must meet the lane's mutant
bar alone.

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
The check in ``history`` is off while ``scan_en`` is high, because a shift
loads its registers with scan data. With ``test_mode`` high and ``scan_en``
low it stays on. The input port then runs from the ``clk`` pad, outside any
schedule of the specification, so a firing there would be harmless.
``sensor_reset`` holds test mode for four groups without one.
Every refill writes all 8,192 words, so it writes both lanes and all four
banks of each, across at least eight quarter boundaries. The sensor handshake
is checked inside the sensor model (``views/temp_sensor_model.sv``), since its
pins are not ports of the chip.

``output_port`` also checks the lanes' beam ports where it takes them, for
both ``u_lane0`` and ``u_lane1``:

- ``beam_out_valid`` is high exactly in the cycles at slot ``64g + 76``. The
  check waits until ``slot`` has counted on for 14 cycles, since the tags in
  the lanes' pipelines still follow the old count after a relock or reset.
- ``beam_out_i`` and ``beam_out_q`` change only in a valid cycle.
- Every lane output is zero at the first ``clk`` edge of a reset.

These checks sit in the consumer and not in the lane, because a lane mutant
replaces the lane's RTL with a netlist that has no assertions. Two faulty
copies of the lane were built outside the project to see them fail, one with
``beam_out_valid`` a cycle early and one whose I word changed a cycle after
its valid.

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
   For a refill that a lock restarts, the count starts at the lock instead
   (see Lock during a refill). The worst over the run is printed.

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
  2 cycles of the worst length, since the offset mixes the cycles before the
  first write with those after the last.

Each refill must end within 10,240 cycles, and every beam from 10,240 cycles
after each ping is checked, for at least one whole frame.

Lock during a refill
~~~~~~~~~~~~~~~~~~~~

The refill limit holds for a ping while the input is locked, so every bring-up
reads ``STATUS`` until ``locked`` is high before its first ping. A lock moves
``slot``, and a lock during a refill restarts it. ``relock_refill`` checks this
for the first lock after reset and for a relock:

- First lock. The digitizer stays idle through reset and programming, the
  host pings, and the first frame pair follows about 3,000 cycles later.
- Relock. A refill pinged at the worst phase ends with the beams of set 2,
  which wait through quarter 2 and are written from slot 3080. The frame of
  that period comes 60 words late, so the timer misses it at slot 2130 and
  relocks on the late pair at slot 3088, which sets ``slot`` to 2129, in the
  quarter that reads set 2. The bench turns the worst ping slot by whole
  quarters until the last set is the one that the relock lands in.

The bench takes the lock as 4 cycles after the ``in_clk`` edge that captures
the frame pair. For both cases it reports the refill from the ping and from
the lock, and checks the following:

- The refill ends at least 8,192 cycles after the lock, because writing every
  weight again takes one cycle a word, and within 10,240 cycles of it.
- ``FLAGS`` then holds ``refill_done``, and ``frame_miss`` after the relock,
  but never ``ping_overrun``. After the relock no flag is set again until the
  output has reopened. In both cases ``irq`` rises exactly once from the ping
  until the output is open.
- ``out_data`` is zero from 8 cycles after the expected miss until period
  ``P + 14``, where ``P`` is the period whose frame locks, since words loaded
  after the miss are zero and a word loaded before it leaves as loaded. Every
  word from that frame on matches the model of the last ping's set.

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

===================  ===========================================================  ============
run                  checks                                                       review case
===================  ===========================================================  ============
``workload``         sustained input over about 37 periods, two parameter sets,   R11, T4
                     a refill, the latest and earliest capture phase, every beam
                     of every checked frame, all four figures
``refill_phase``     pings at a quarter boundary, at a random slot and at the     R2, R6, T3
                     worst slot of the write schedule, each refill within 10,240
                     cycles and as long as the schedule gives, every beam after
                     10,240 cycles
``ping_phase``       a ping at each phase from 790 to 830 slots into a quarter    R2, R6
                     (a half in ``patina_x4``), after an earlier refill and as
                     the first ping after a reset and lock, each refill within
                     10,240 cycles, the bank model judging the start of every
                     beam but the first of each refill, every beam after the
                     last refill
``taper_busy``       a refill restarted by a second ping 100 cycles after the     R3
                     first, during the sector sines, sets ``ping_overrun``; a
                     taper write during it is not applied and sets
                     ``taper_blocked``; beams keep the old taper
``lock_parameters``  the six latched parameters written with another set          R4, T3
                     1.2 us after a ping before the first lock after reset, and
                     2 us after a ping before a relock that follows one
                     left-out ``in_frame``, each lock restarting the busy
                     refill; every beam from the opening matches the set
                     latched at the ping, with one refill interrupt
``frame_slip``       frame one word late, one word early and 100 cycles late,     R4
                     each with flag, interrupt, zero output, relock, beams and
                     latency
``frame_loss``       one missing ``in_frame``, ``in_clk`` stopped for 3,000       R4
                     cycles, and a frame that starts 64 ``in_clk`` periods early
                     in the idle half, each as ``frame_slip``
``relock_refill``    a ping before the first lock after reset, then a refill at   R4, T3
                     the worst phase whose last beam is written while the timer
                     relocks on a frame 60 words late. Each refill restarted at
                     the lock and within 10,240 cycles of it, no
                     ``ping_overrun``, one interrupt, zero output, reopening
                     with the model
``valid_gate``       zero output while locked for 16 periods with no refill,      R8, T2
                     until the refill completes, then opening at an
                     ``out_frame`` word in the first or second period after it
``spi_edges``        register map and reset values, write ended 25 ns and 5 ns    R9
                     after its last edge, cut writes and reads, ``spi_cs_n``
                     at its minimum, flags, W1C and ``irq``
``sensor_reset``     reset at five points of a conversion, requests during the    R5
                     flush ignored, next conversion returns the right result,
                     then ``test_mode`` raised inside an ``out_clk`` pulse and
                     held for four groups with ``out_clk``, ``out_frame`` and
                     ``out_data[15:12]`` low
``scan_shift``       after a bring-up that loads the weights and fills the        modes
                     history, ``test_mode`` and ``scan_en`` high from a reset of
                     minimum length, random data on the chain heads and the
                     other inputs at random as shift allows; no assertion of the
                     design or of the models fires, and the functional mode
                     returns within a reset
``resets``           ``rst_n`` alone in mid-traffic (refill, read and beams),     resets
                     word 0 on the last edge in reset and on the first after it,
                     first host frame 1 us after reset
``reset_sweep``      random start, then ``rst_n`` and ``spi_cs_n`` together       resets
                     at their minimum, a write during reset, ``rst_n`` in each
                     cycle of the pair and write crossings (8), of a read and
                     its answer (16) and of a 64-cycle group, a ping that falls
                     just before the core's first input edge and one that rises
                     just before it, then a bring-up
===================  ===========================================================  ============

The minimum ``rst_n`` low time is four ``in_clk`` periods (64 ``clk`` cycles),
and every reset in the runs has that length except the one that must hold a
whole host frame. We take half an ``spi_sclk`` period (25 ns) as the minimum
``spi_cs_n`` high time between frames.

Results
-------

The table gives each run on the RTL of commit ``8aa0aa8`` with the lock
restart in the weight generator and the lane-port checks of ``output_port``,
with its processor time in the sign-off simulator (Verilator, four runs at a
time on a shared machine) and its wall time in the four-state simulator (one
run at a time, with the compile). The four-state run of ``reset_sweep`` starts
from random state 1. Figures are from the sign-off simulator. The four-state
simulator draws other SPI phases, so a refill from a ping at once can differ
there (``frame_loss`` 8,596).

=================  ========  ==========  =================================================
run                sign-off  four-state  figures
=================  ========  ==========  =================================================
``workload``       1.10 s    0.88 s      frame 4,096.00, latency 52, spread 2, refill 9,105
``refill_phase``   0.98 s    0.71 s      latency 51, refill 9,440 (worst slot 873)
``taper_busy``     0.84 s    0.46 s      latency 51, refill 8,345
``frame_slip``     1.82 s    0.79 s      latency 51, spread 0, refill 8,438
``frame_loss``     2.23 s    0.63 s      latency 51, spread 0, refill 8,345
``relock_refill``  1.67 s    0.64 s      latency 51, spread 0, refill 9,440, 8,343 from
                                         the first lock and from the relock
``valid_gate``     0.66 s    0.48 s      latency 51, refill 9,080
``spi_edges``      0.61 s    0.39 s
``sensor_reset``   0.24 s    0.45 s
``resets``         1.08 s    0.65 s      latency 51, refill 8,952
``reset_sweep``    0.66 s    0.94 s      latency 51, refill 8,345
=================  ========  ==========  =================================================

The eleven runs took 46 s of wall time together in the sign-off run of the
testbench at the top, and 47 s at the lane, where they run again through
``u_lane0`` and ``u_lane1``. Both passed with the lock and design checks. One
of the twelve run slots is free.

In ``relock_refill`` the first lock came 3,211 cycles after the ping, and the
refill ended 11,554 cycles after the ping and 8,343 after the lock. At the
relock the ping was at slot 1897, the timer relocked at cycle 127,580 (slot
3088 of the old count), and the refill ended 17,726 cycles after its ping and
8,343 after the relock.

The run was also made against two faulty weight generators, each failing as
expected:

- Without the lock restart, the first refill ends 5,134 cycles after the lock
  (``refill ended 5134 cycles after the lock, too soon to write every weight
  again``), and ``u_lane1.bank_ports_apart`` fires at the relock.
- With ``ping_overrun`` also set by a lock restart, ``FLAGS`` reads 0006 after
  the first lock and 0007 after the relock, and the flag is still set after the
  reopening.

Waiting for the lock before the first ping moved these figures, none of them
near a limit:

=================  ====================  ==========  ==========
run                refill                before      after
=================  ====================  ==========  ==========
``workload``       reload at once        9,107       9,105
``frame_slip``     first refill          8,345       8,438
``resets``         after a reset         8,345       8,952
``reset_sweep``    first refill          8,337       8,345
=================  ====================  ==========  ==========

Latency, spread, frame cycles and the worst refill of ``refill_phase`` did not
move.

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
control logic at each level. The lane's mutants are judged by the top's
testbench and the lane's own bench together, and at a release by the top's
testbench alone. A lane mutant replaces the lane module by a netlist, so it
stands in both ``u_lane0`` and ``u_lane1``. The checks on their beam ports in
``output_port`` stay in force, but the lane's own assertions are gone.

========  =======  ===========  ===========  =====  ==========================
level     group    caught       at release   bar    survivors
========  =======  ===========  ===========  =====  ==========================
patina    all      28 of 30     28 of 30     26     6, 25
patina    control  17 of 20     17 of 20     14     93, 96, 107
bf_lane   all      26 of 30     25 of 30     26     16, 26, 27, 33
bf_lane   control  12 of 12     11 of 12     14     none
========  =======  ===========  ===========  =====  ==========================

The figures come from the sign-off runs on commit ``97c047a``, ``--only
design,bench,coverage,mutants`` at the top and ``--only mutants`` at the lane,
before release 1.2. Release 1.2's draw and survivors are in section Input
stops and the bank model, and its release runs repeat them.
A release run cannot be limited to one check, so the release column of the
lane is the share that the run reports for the top's testbench alone (83.3%
and 91.7%). The top has no other bench, so both columns agree there. The lane
missed the release bar by one mutant there, which the bank model of release
1.2 settles.

The lane draw gives only 12 control mutants that are not equivalent, so its
control bar is 70%. The top's testbench catches ``beam_out_valid`` stuck at
1, inverted and without reset (bf_lane 90, 94 and 102) through
``lane_beam_reset``, the first two at the power-up reset and the third in the
reset sweep over a group. In the draw of release 1.1 the core reset past its
synchronizer (patina 20) was caught by the ping that falls just before the
core's first input edge.

The lane rows rest on the lane bench's bank model. With the lane bench of
release 1.0 the lane missed ``weight_valid_q`` without reset (now bf_lane 35
and 96, ``rtl/bf_lane.sv`` line 62). Such a lane loads the write request that
the lane bench drives in reset, and writes zero to address 0 of bank 0 in the
first cycle after the release. The first checked beam of group 0 after each
reset that follows the fill shows it, five times in ``lane=0,seed=1`` (first
``beam 0008/ffa0, expected fffe/ff93 from the bank model``). The top's
testbench cannot see it, because the bus register that feeds this input is
cleared by the same reset.

The lane's release run of release 1.1 (``signoff run --release`` on commit
``270aaca``) gave 26 of 30 and 11 of 12 with survivors 17, 27, 28, 33 and 96
of that draw. Its 33 and 96 were ``weight_valid_q`` without reset. The lane
unit has since been made to serve the four-lane derivative as well (bank
enables in loops over the bank count, banks 2 and 3 in generate blocks), and
that moved the draw. The new survivor is bf_lane 33, which the top's
testbench cannot catch either, as given below.

Every other survivor changes nothing that the specification lets a test see:

- patina 6 inverts the load condition of the SPI request registers
  (``rtl/spi_target.sv`` lines 94 to 99), so they load in every cycle but the
  one of a new request. The held word is written with its toggle at an
  ``spi_sclk`` edge (lines 59 to 68) and is still for the two synchronizer
  cycles before that request, so the registers already hold the same value.
  ``spi_edges`` ends writes 25 ns and 5 ns after their last edge.
- patina 25 cuts the test clock of the ``in_clk`` mux (``rtl/clock_mux.sv``
  line 9), which is selected only in test mode. There the RTL ties the scan
  tails low, so no register of ``input_port`` reaches a pin. The scan shift
  simulation through every chain covers that clock at gate level.
- patina 93 lets a sector sine raise the beam request of bank set 1
  (``rtl/weight_gen.sv`` line 470). During sector sines the selected set is
  0, except in the cycle after a ping, and no sine can start in that cycle
  because the reciprocal is not ready (``recip_ready_q``).
- patina 96 (caught in release 1.2 by the bank model, which shows the reason below wrong) lets the generator run in the cycle of a ping or lock that
  restarts a refill (``rtl/weight_gen.sv`` line 98). The registers that
  ``run`` enables are cleared by ``start`` in that cycle, which takes priority,
  except ``weight_valid``. At most one word of the abandoned beam is then
  written again to the address of the write before it, and the restarted
  refill writes every address once more. ``taper_busy`` restarts a refill 100
  cycles after its ping and ``relock_refill`` restarts two at a lock, and both
  check every beam after the refill against the model.
- patina 107 copies the sine job's target every cycle instead of at the end
  of the job (``rtl/weight_gen.sv`` line 331). The target changes only when
  the next job starts, and that waits until the result has been taken.
- bf_lane 16 holds the product valid bit high where it clears the imaginary
  sum (``rtl/bf_lane.sv`` line 330), and bf_lane 26 holds the tag valid bit
  high (line 62). In the chip both are high in every cycle out of reset
  (``history`` sets its tag valid in every cycle), and the first cycles after
  a reset carry the zero sample and tag of the reset registers, in a group
  whose beam the output holds at zero for 15 periods.
- bf_lane 27 is ``last_q`` without reset (``rtl/bf_lane.sv`` lines 179 to
  193). Its input is zero in reset, so the clock clears all nine stages within
  the first nine cycles of the 64-cycle minimum reset.
- bf_lane 33 (caught since release 1.2 by the bank model) ties ``quarter[0]`` to 0 in the read enable of bank 2
  (``rtl/bf_lane.sv`` line 136), so bank 2 is also read in quarter 3. The
  select takes bank 3 there, so no output of the lane changes. Only
  ``bank_ports_apart`` can see it, when bank set 2 is written in quarter 3,
  and the mutant's netlist has no assertions. ``relock_refill`` already makes
  such a refill, since its worst phase turned by one quarter (ping at slot
  1897) writes the last beam of set 2 from slot 3080. With the same change in
  a copy of the RTL built outside the project, ``u_lane1.bank_ports_apart``
  fired there at 1,005,883 ns. Sign-off sets aside reads that no output uses, but
  did not take this mutant.

Coverage over the eleven runs is 99.8% of lines (1,094 of 1,096) and 99.5% of
branches (396 of 398) at the top, in the run on commit ``97c047a`` above, and
100% of both in the lane (146 lines and 36 branches, ``--only coverage`` on
the same commit). The two points not reached at the top are the sensor
interface's wait for ``done`` to fall after the flush, which the sensor model
never leaves high, and the clamp of the weight generator's phase scale above
2\ :sup:`24`, which no parameter set reaches.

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
- The lock is not visible at the pins, so a refill that a lock restarts is
  measured from the bench's estimate of it, 4 cycles after the capturing
  ``in_clk`` edge, and the zero output after a miss is checked from 8 cycles
  after the expected miss. Both estimates are right within a cycle or two.
- Only one relock phase is run during a refill (slot 3088, while the last beam
  is written). A relock during the sector sines or in the middle of the writes
  is not run.
- In simulation the frame pair arrives at the same slot in every period of a
  lock. The earliest and latest capture are made by stepping ``in_clk`` a whole
  ``clk`` cycle, not by a synchronizer that resolves late.

Input stops and the bank model
------------------------------

Release 1.2 adds the run ``input_stop`` and a model of the weight banks that
checks the lanes' bank schedule at the macro pins.

Input stops
~~~~~~~~~~~

The frame timer treats a period whose channel 63 pair has not reached it by
the end of slot 51 as a miss, so no beam built from two periods can leave.
``input_stop`` stops ``in_clk`` before word 0, 63, 126 and 127 of a period
(words 0 to ``k - 1`` are sent), first with the output open and then each
during a refill, whose ping comes in the middle of the period before. The
digitizer keeps ``in_clk`` low and gives up the cut period. After the checks
below it resumes with word 0 of the next period, whose frame pair relocks.
For each stop the bench checks the following:

- The output matches the model up to the expected miss (end of slot 2130
  for a stop at word 0, end of slot 51 of the next count otherwise). Words
  loaded after the miss are zero in ``out_data`` and ``out_frame`` until the
  output reopens, a word loaded before it leaves as loaded, and ``out_clk``
  keeps 16 rising edges in four groups.
- ``STATUS`` shows neither ``locked`` nor ``output_valid`` after the miss,
  and ``refill_busy`` in the refill cases. ``FLAGS`` holds ``frame_miss``
  without ``ping_overrun``.
- ``STATUS.locked`` is set 300 cycles after the relocking pair, and the
  output reopens at the ``out_frame`` word of period ``P + 14``, where ``P``
  is the relocking period, with every word of the model and the latency
  checks in force.
- In the refill cases the lock restarts the refill. ``refill_done`` is set
  once, at least 8,192 and at most 10,240 cycles after the lock, and ``irq``
  rises exactly once from the ping to the reopening. Each refill loads another
  parameter set, so a reopening with old weights would show.

Any word that leaves while the latest period is cut short is reported as
stale, with the period and the word of the stop. The run takes 631,464
cycles (2.7 s in the sign-off simulator). Its latency is 51 cycles with
spread 0, and each restarted refill ended 8,343 cycles after its lock.

On the frame timer and top of commit ``9ee06c4`` (a copy of the project
built outside it, ``--only design,bench``), ``input_stop`` fails at the
stop at word 63. ``history`` asserts first, at 1,348,387 ns::

  %Error: history.sv:161: Assertion failed in patina_tb.dut.u_history.channel63_read_after_write

With that assertion removed from the copy, the bench reports the period::

  ERROR at cycle 138087: out_frame after in_clk stopped at word 63 of period 34: a stale frame of two periods leaves
  ERROR at cycle 138087: out_data f700, out_frame 1 where the output must be zero (stale word: in_clk stopped at word 63 of period 34)

Run on to the end, the same copy gives stale words after the stops at words
63, 126 and 127 in both passes and none after the stops at word 0. The
two-lane chip thus had the fault that was found in the derivative by reading
the RTL. Sign-off's gate-level check on the synthesized and final netlists of
a build of the RTL before the change gives the same two lines from all four
start states, while the other eleven runs pass there with the bank model.

Weight bank model
~~~~~~~~~~~~~~~~~

Both levels' sign-off configurations give the two-port bank macro the model
``tb/weight_bank_model.sv``, which a lane netlist keeps when a lane mutant
replaces the lane. The kit's behavioural core holds the contents, as in the
kit's own model, and the model adds these checks at the pins:

- No two banks of a lane are read at one clock edge. A lane reads one bank
  in each cycle, bank ``k`` for the tags of quarter ``k``.
- No bank is read and written at one edge.
- In a lane of the chip, no write lands within ``WRITE_GUARD`` (8) edges
  after the bank's last read. The lane bench writes any bank outside its
  quarter at any time, so this check is off there.
- In the chip, a beam's first write lands in the slot after the last write
  of the beam before, or where a guard ends (section Beam order).

A write may land just before the bank's first read of a quarter only at a
lock, which moves the quarter while writes are on their way (seen in
``relock_refill``, one edge before the read), so that rule is not checked.
A bound probe that compared every read with the bench's estimate of
``slot`` was tried first. Sign-off counts a ``bind`` as reaching inside the
design, so the checks moved into the model.

Each check was seen to fail on a copy of the project built outside it: with
bank 2 also read in quarter 3 (``banks 2 and 3 of one lane read at the same
edge`` in ``workload``) and with a write guard of 2 slots (``bank 1: written
2 edges after its last read, within the write guard`` in ``refill_phase``).
Patina mutant 96 (below) shows the second rule. These failures were seen
with a first version of the model that kept its own memory array. The kit's
core has since taken its place, with the checks unchanged, and every run
passes with it.

Mutants at release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures come from ``--only design,bench,coverage,mutants`` at both
levels on commit ``e0ce37f``.

========  =======  ===========  ==========================
level     group    caught       survivors
========  =======  ===========  ==========================
patina    all      27 of 30     6, 15, 25
patina    control  16 of 20     93, 99, 107, 108
bf_lane   all      27 of 30     16, 26, 27
bf_lane   control  12 of 12     none
========  =======  ===========  ==========================

The top's testbench alone catches 26 of the lane's 30 (86.7%) and 11 of its
12 control mutants (91.7%), so the lane meets the release bar. bf_lane 33,
bank 2 read in quarter 3 as well, is now caught by the first rule of the
bank model. bf_lane 35 and 96 (``weight_valid_q`` without reset) are caught
by the lane bench alone, as before. Patina 96, the generator running in the
cycle of a restart, is caught in ``relock_refill``: the word of the
abandoned beam lands on bank 2 of lane 1 at the edge that reads it.

The frame timer's new logic gives three survivors, each of which changes
nothing that a test can see:

- Patina 15 lets channel 63's pair count as seen after slot 50
  (``rtl/frame_timer.sv`` line 58). In a locked period that pair comes after
  slot 50 only if the period's words came late, and then the check at the
  end of slot 51 has already missed. Only a frame pair restores the lock, and
  a frame pair while unlocked clears the seen bit, so the bit that the mutant
  sets is never read.
- Patina 108 clears the seen bit at every frame pair, locked or not (line
  100). While locked, the bit is already clear at the frame pair, because it
  is set only in slots 46 to 50 and cleared at the end of slot 51.
- Patina 99 copies the sine target into the multiply target in every cycle
  (``rtl/weight_gen.sv`` line 424). The target changes only when a sine ends,
  and the next sine starts no earlier than the cycle after the multiply took
  the last result and ends 18 cycles after its start. The multiply ends 17
  cycles after its start, in the cycle that uses the target.

These reasons come from reading the RTL. The runs show only that every
run of ``input_stop`` and the others passes with each mutant. Survivors
6, 25, 93 and 107 keep their reasons above.

Coverage over the twelve runs is 99.8% of lines (1,101 of 1,103) and 99.5%
of branches (400 of 402) at the top, with the same two points not reached,
and 100% of both in the lane (146 lines, 36 branches).

Four-lane derivative
--------------------

The derivative ``patina_x4`` has a testbench of its own, ``patina_x4_tb``
(``tb/patina_x4_tb.sv`` with ``tb/patina_x4_tb_pkg.sv``, ``tests_x4.svh``,
``digitizer_x4.svh`` and ``beam_monitor_x4.svh``). It runs the same twelve
tests as the two-lane bench at 2,048 slots, with the model's vectors of
``tests/cases/x4``, and prints the same four figures. It was written from the
specification by an engineer who did not write the RTL. It adds the following:

- ``test=rate_50k``. The host writes only roll and sound speed. The bench
  derives the delays of the set ``roll_speed`` itself from the 3.75 mm pitch
  and 50 kHz, without reading ``PITCH_FS``, and checks them against the
  model's file and the beams against the model (review case X2). 39 of the 64
  delays differ from those at 25 kHz.
- An ``out_clk`` monitor that is on in every run (X4). Every pulse is high for
  exactly four cycles, the clock never stops while the output is open, no pulse
  starts while it is closed, and the first rising edge after a stop carries
  ``out_frame``. The relocks of ``frame_slip``, ``frame_loss`` and
  ``relock_refill`` cross it.
- The refill runs find the generator's setup and lag from the refills
  themselves, require every measured refill to fit the write schedule, and
  then ping at the worst phase exactly. Every refill writes both bank sets
  across nine half boundaries or more, where the lanes hold their bank port
  assertions (X3).
- In test mode, frame pairs at the ``clk`` rate must raise ``frame_miss``,
  which shows that the input port runs from the ``clk`` pad.

The lane bench ``bf_lane_x4_tb`` keeps a model of the lane's two banks, checks
every own beam after each reset, and checks the forwarding ports. It runs at
lane ids 0 to 3, so both west and east lanes are tested, and once more at lane
id 1 with every register and bank word that has no reset value started at
random (``+verilator+rand+reset+2``). ``sample_out_*`` and
``weight_out_*`` must equal the inputs one cycle later, a west lane's beam must
leave 12 cycles after the tag of channel 63, and an east lane must pass the
beam from ``beam_in`` one cycle after it arrives and send its own beam in the
next cycle.

Two RTL assertions changed after the derivative's first whole run. Both
failures were in the assertions and not in the design, and neither change
reaches a netlist:

- ``beam_chain_apart`` in ``bf_lane_x4`` starts 33 cycles after reset, as the
  lane unit's bank check does. From random start states it fired in the first
  clock edges, before the testbench had applied reset.
- ``channel63_read_after_write`` in ``history`` is now made two cycles after
  the channel 63 tag, and only while the lock still holds. At four lanes the
  periods follow with no idle half, so a frame one word early cuts off channel
  63 of the period before. The early frame pair reaches the frame timer one
  edge after group 0's check, which then compared two different periods. The
  miss closes the output before any word of that group leaves. The check still
  fires on a workload run with the frame slot moved from 80 to 100.

Frame one word early
~~~~~~~~~~~~~~~~~~~~

A frame one word early cuts off channel 63 of the period before. The frame
timer misses that pair at the end of slot 51, before the early frame pair
arrives, and then locks at the early pair itself. ``frame_slip`` expects the
relock there and the reopening 14 periods later, which is 15 locked periods.
The interface allows this, since the timer relocks at the latest on the next
regular frame. Before the timer's channel 63 check the early pair was itself
the miss and the lock waited for the next frame.

Incomplete input period
~~~~~~~~~~~~~~~~~~~~~~~

If ``in_clk`` stops before word 127 of a period, the frame timer misses channel
63's pair at the end of slot 51, so no beam of that period leaves. A stop at
word 0 leaves the period before whole and misses its frame pair at the end of
slot 82. ``frame_loss`` stops ``in_clk`` at words 0, 64, 126 and 127 in turn,
where a stop at word k means that words 0 to k - 1 were sent. ``in_clk`` stands
high for 3,000 cycles and resumes with a new frame. ``relock_refill`` repeats
the four stops with a ping 40 words ahead of each, so that the relock restarts
the refill, and each ping loads another parameter set.

The monitor checks the following for every stop:

- Until the output closes, every frame starts within the latency limit of the
  last word 127, so it holds a period that was delivered whole. Outside a
  refill every word also matches the model.
- The output closes at a word boundary while ``in_clk`` stands. From there
  ``out_clk``, ``out_data`` and ``out_frame`` stay low, and every ``out_clk``
  pulse before the close is four cycles high.
- ``FLAGS.frame_miss`` is set and ``STATUS.locked`` is low while ``in_clk``
  stands. The timer relocks on the first frame after the stop, and the output
  reopens at an ``out_frame`` word 14 periods after it, with every word from
  the model and the latency checks in force.
- During a refill, ``STATUS.refill_busy`` stays high, ``refill_done`` comes
  once, at least 8,192 cycles and at most the refill limit after the relock,
  ``ping_overrun`` stays clear, and every beam after the reopening is of the
  new set.

We ran the new runs on a scratch copy of the bench's commit with the frame
timer and chip top of commit ``9ee06c4``, from before the channel 63 check.
``frame_loss`` and ``relock_refill`` stopped at the history unit's assertion
``channel63_read_after_write``. With assertions off (``+verilator+noassert``)
the bench failed at words 64, 126 and 127, alone and during a refill, for
example::

  ERROR at cycle 111592 (1089802589): out_frame with no whole period behind it:
  the last period delivered whole (52) ended 2100 cycles before

Write guard
~~~~~~~~~~~

A write guard shorter than the specification's 8 slots moves the end of every
refill as a shorter setup would, so the refill runs at the pins cannot see it.
With ``WRITE_GUARD = 6`` in a scratch copy of the derivative's package, all
twelve runs of the chip's testbench passed.

The generator bench ``weight_gen_x4_tb`` therefore drives the weight generator
alone, with a free-running slot counter, the lock held and the registers at
their reset values. It pings at a half boundary, at a random slot and at the
slot before a half boundary, and at every word on the weight-write bus it
checks the following:

- The slot is at least 8 into its half, and at least eight halves of each
  refill have a write exactly at slot 8.
- Half ``h`` writes only bank set ``1 - h``, and each beam's 64 writes lie in
  one half.
- A beam follows the one before in the next slot, unless the half has no
  room for it or its set is done, and it then starts at the guard's end.
- Every address of every lane and bank is written once, 8,192 words in all,
  and the done pulse comes within the refill limit.

On the copy with the 6-slot guard it failed at the first half start::

  ERROR at cycle 2062: write in slot 6, 6 slots into the half, inside the guard of 8

The configuration lists it as an extra bench, so sign-off runs it in the
coverage and mutants checks only. It cannot catch a mutant, because the mutants
check mutates the chip top and this bench holds the generator's RTL alone.

Derivative results
~~~~~~~~~~~~~~~~~~

For release 1.2 we ran ``signoff run --only design,bench,coverage,mutants`` at
both levels on commit ``764e34c`` (RTL of ``c2514da`` with the assertions
below). Gate-level runs were not repeated.

=====================================  ==================  ==================
result                                 ``patina_x4``       ``bf_lane_x4``
=====================================  ==================  ==================
bench runs                             12 of 12 pass, and  the top's 12, and
                                       1 generator-bench   5 lane-bench runs
                                       run
frame cycles                           2,048               2,048
latency, worst (over the runs)         53 (52 to 53)       53
latency spread                         2                   2
refill, worst phase                    9,632               9,632
coverage, lines                        99.8% (1,142 of     100% (177 of 177)
                                       1,144)
coverage, branches                     99.5% (406 of 408)  100% (38 of 38)
mutants, all                           26 of 30            29 of 30
mutants, control logic                 16 of 20            19 of 20
=====================================  ==================  ==================

At the lane level the top's bench alone catches 96.7% and 75% of the lane's
mutants, above a release's bars of 26 of 30 and 70%. The figures that
sign-off records are the workload's (refill 9,297 cycles there), and the
limits hold the worst over the runs. In ``frame_loss`` and ``relock_refill`` the
last ``out_clk`` rise came 24 to 40 cycles after a stop at words 126 and 127,
1,032 cycles after a stop at word 64, at slot 52 in all three, and after the
first word of the whole period's frame (slot 84) for a stop at word 0. Every
refill restarted by a relock ended 9,401 cycles after it.

The frame timer's new logic moved no earlier survivor, and it adds two, so the
top's survivors are 6, 7, 16 and 29 of the first draw and 92, 96, 107 and 108
of the control draw. For all but 6 we found that it changes nothing the
specification lets a test see:

- 7, 92, 96 and 107 are the two-lane chip's survivors 6, 93, 96 and 107 in the
  same places (section Mutants), and the reasons given there hold at four
  lanes.
- 29 sets ``active_set_q`` to 0 in a cycle that issues no phase
  (``rtl/weight_gen.sv`` line 568). With two sets no beam crosses a half, so a
  beam once begun issues in every cycle until its last channel or a restart,
  and the set is read only while it issues. The assertion ``beam_unbroken``
  states this at four lanes and held in every run of both levels.
- 16 removes the upper bound of channel 63's window (``rtl/frame_timer.sv``
  line 58), and 108 lets every frame pair clear ``last_seen_q``, locked or not
  (line 100). A pair late for the window is a miss at slot 51, after which
  the timer is unlocked until a frame pair locks it and clears the flag, and
  a frame pair while the flag is set is itself out of its window. The
  assertions ``last_pair_in_window`` and ``last_seen_clear_at_frame`` state
  both at four lanes and held in every run. In the two-lane chip the bench
  binds both in, with test mode left out of the first (section Survivor
  conditions).
- 6 inverts ``k2_started_q`` (line 391), so the generator repeats the k2
  multiply whenever the multiplier is free. Each repeat takes the same
  operands and gives the same ``k2_q``. With the mutant on, ``refill_phase``
  measured the same four refills as without (9,481, 9,318, 8,919 and 9,608
  cycles). An imitation of the mutant in a scratch copy of the RTL gave the
  same refills in the chip's testbench (``refill_phase``, ``taper_busy`` and
  ``rate_50k``), but in the generator bench its beams began 70 cycles apart,
  not 64. The chip's beams slip as well, which the bank model's beam order
  check now catches (section Beam order).

At ``bf_lane_x4``, survivors 32 (``tag_channel_q``) and 94
(``beam_out_valid_q``) are registers without reset in the lane unit. Both are
loaded on every clock, ``tag_channel_q`` from the lane's channel input and
``beam_out_valid_q`` from a register that is reset, so they can differ from the
RTL only in reset and in the first cycle after it. The lane-bench run from
random register contents passed with each of them on, at simulator seeds 1, 2
and 3, and so did every run of both benches in the mutants check.

At a release only the top's testbench counts. In the lane's release run of
release 1.2 it catches 29 of 30 and 15 of 20 control mutants (bars 85% and
70%). Besides 94, the control survivors are 96 and 104 (``sample_out``'s tag
valid and valid bits stuck at 1), 110 (``weight_out``'s valid bit without
reset) and 109 (``east_q`` stuck at 1 in the beam chain's pass condition).
In the chip the history sets its tag valid and sample valid in every cycle
out of reset, the weight-write valid bit follows a register that is reset
within the minimum reset, and a west lane's ``beam_in`` is tied low, so
``east_q`` at 1 forwards nothing there. The lane bench catches 96, 104, 109
and 110 at its forwarding ports, and the whole runs count it.

Not covered in the derivative:

- The write guard is checked by the generator bench only. At the pins a
  guard of 6 slots looks like a shorter setup.
- In test mode the bench stops the digitizer after a whole period, since
  capture in the middle of a period is outside any schedule.
- Words that go missing while ``in_clk`` runs, so that the next frame comes
  early, are run only as a frame one word early and ``in_frame`` on word 64.
  Stops are run at words 0, 64, 126 and 127 only.

Beam order and survivor conditions
----------------------------------

Release 1.3 adds a check of the beam order to the bank model, gives the
derivative's bench the bank model, and tests the reasons of the survivors
that rested on reading the RTL.

Beam order
~~~~~~~~~~

Once a refill's first beam has started, the write schedule fixes where every
later beam starts. A beam's first write comes in the slot after the last
write of the beam before, unless the quarter (the half in ``patina_x4``) has
no room for it or its set is done. The beam then starts where the guard
ends. The bank model checks this at the macro pins over the whole chip:

- Lane 0's first read of a bank marks the start of a quarter. A beam that
  does not follow in the next slot must land its first write exactly
  ``WRITE_GUARD - 1`` (7) edges after that read.
- In ``patina_x4`` the east lanes take each write one cycle later, and the
  model takes that cycle off before it compares.
- The start is judged at the beam's second write, because an east lane takes
  the last word of the beam before at the same edge as a west lane takes the
  first word of the next.

The first beam of a refill is not judged, because its start depends on the
refill's setup, which the specification gives only as a budget. The model
takes a refill to start after a reset (every bank idle), after a beam left
unfinished and after 128 beams. A refill that a ping or lock restarts between
two beams can't be told from a late beam, so a gap of 64 slots or more is not
judged either.

Survivor 6 of ``patina_x4`` inverts ``k2_started_q``, so the generator
repeats the k2 multiply whenever the multiplier is free, and a beam's phase
step can wait behind it. In the chip the refill setup grows from 88 to 105
cycles, and beams start up to 6 slots late. A half holds 15 beams in 968 of
its 1,024 slots, so the slack of the half hides most of the delay. Every
refill of ``refill_phase`` still fits the write schedule, with a setup of 105
cycles and a lag of 2, so the refill lengths alone can't tell the mutant from
a slower setup. The pins do change. The ping at slot 673 gave 9,640 cycles
with the mutant and 8,808 without, and the worst phase gave 9,649 and 9,632.

Beam starts in ``refill_phase`` of ``patina_x4`` (the four-state simulator
on the mutated top of release 1.2's mutants check, chosen by
``+signoff_mutant``, with the model's judgement printed in a scratch copy,
1,536 beam starts each):

=========================================  ===========  ===========
beam start                                 no mutant    mutant 6
=========================================  ===========  ===========
next slot after the beam before            1,412        1,328
where a guard ends                         112          113
2 to 6 slots late                          0            83
first beam of a refill (not judged)        12           12
=========================================  ===========  ===========

The new check fails on the mutant in the sign-off run, in ``taper_busy``::

  %Error: weight_bank_model.sv:196: Assertion failed in patina_x4_tb.dut.u_lane1.u_lane.u_bank1.u_macro...:
  patina_x4_tb.dut.u_lane1.u_lane. bank 1: beam starts 5 slots late, 341 slots into the quarter and not where a guard ends

In the four-state simulator it failed in 11 of the 12 runs with the mutant
and in none without it. All 24 runs of both benches pass on the RTL. The
two-lane chip's copy of this mutant (patina 5) was already caught by the
refill lengths of ``refill_phase``, and the beam order check now catches it
in ``spi_edges`` (``beam starts 5 slots late, 648 slots into the quarter``).

Bank model in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/patina_x4.toml`` now gives the two-port bank macro the model
``tb/weight_bank_model.sv`` with the kit's core, as ``signoff/patina.toml``
does. The model needs no parameter for four lanes. Its lane and bank come from
the instance path (``u_lane1.u_lane.u_bank0``), and the write guard of 8 slots
is the same in both products. Survivor 96 of ``patina_x4`` (the generator
running in the cycle of a restart) is now caught in ``relock_refill``, as in
the two-lane chip::

  %Error: weight_bank_model.sv:150: Assertion failed in patina_x4_tb.dut.u_lane0.u_lane.u_bank0.u_macro:
  patina_x4_tb.dut.u_lane0.u_lane. bank 0: read and written at the same edge

Survivor conditions
~~~~~~~~~~~~~~~~~~~

For each survivor whose reason rested on reading the RTL, the condition under
which the mutated register would differ from the RTL's where it is read is an
assertion in ``tb/survivor_checks.svh``, which binds a checker into
``frame_timer``, ``weight_gen`` and ``spi_target``, so the RTL is unchanged.
Sign-off's design check counts a bind as the bench reaching inside the design,
so the chip benches do not include the file. ``make bound-checks`` instead runs
every run of both chips' benches with every bound file of ``tb/`` added, in a
scratch copy, and judges them with sign-off's bench check alone
(``checks/bound_checks.sh``). It runs in CI and in ``make signoff``, and
``tb/refill_restart_check.svh`` holds the refill-restart flag's set term to
the generator's restart. With the set term stuck at 0 it failed. Each assertion starts 33
cycles after the first reset, as the RTL's own assertions do.

=======================================  ===============================================  =============
assertion                                condition                                        survivors
=======================================  ===============================================  =============
``last_pair_in_window``                  channel 63's pair meets a locked timer only in   patina 15,
                                         slots ``LAST_FIRST`` to ``LAST_CHECK_SLOT``,     patina_x4 16
                                         outside test mode
``last_seen_clear_at_frame``             no frame pair meets a locked timer with          patina 108,
                                         ``last_seen_q`` set, outside                     patina_x4 108
                                         ``LAST_CHECK_SLOT``
``multiply_target_is_last_sine_target``  at the end of a beam or sector multiply,         patina 99
                                         ``multiply_target_q`` equals ``sine_target_q``
                                         of the cycle before
``sine_target_still_until_taken``        at the start of a beam or sector multiply,       patina 107,
                                         ``sine_target_q`` equals ``sine_job_target_q``   patina_x4 107
                                         of the cycle before
``sector_sine_not_in_set1``              no sector sine starts while ``sine_set_q`` is 1  patina 93,
                                                                                          patina_x4 92
``held_request_still_when_taken``        the held SPI request (write bit, address,        patina 6,
                                         data) is the same in the cycle before the core   patina_x4 7
                                         takes it
=======================================  ===============================================  =============

Each mutated register is read only where its condition is made, so a run in
which the condition holds is a run in which the mutant changes nothing,
inside the chip or at the pins. ``last_pair_in_window`` leaves test mode out,
for the reason given in the next section. The derivative's frame timer makes
the first two assertions itself as well, without that exception, and both
forms hold there.

Every run of both benches passes with the six assertions: ``signoff run
signoff/patina.toml --only bench`` and the same for ``patina_x4``, 17 of 17
items each (folders ``build/signoff/patina.bench`` and
``build/signoff/patina_x4.bench``, on commit ``a34737e``). So that no
assertion holds only because its antecedent never comes, a scratch copy of
the benches counted the cycles that met each antecedent over the 12 runs of
each bench:

=======================================  =========  =========  ====================
assertion                                patina     patina_x4  runs without a match
=======================================  =========  =========  ====================
``last_pair_in_window``                  502        639        none
``last_seen_clear_at_frame``             480        634        none
``multiply_target_is_last_sine_target``  3,885      5,957      ``sensor_reset``
``sine_target_still_until_taken``        3,887      5,958      ``sensor_reset``
``sector_sine_not_in_set1``              259        388        ``sensor_reset``
``held_request_still_when_taken``        1,633      1,591      none
=======================================  =========  =========  ====================

``sensor_reset`` loads no parameter set, so the weight generator does not run
there.

A copy of the RTL with a survivor's mutant planted cannot make its assertion
fail. The mutant survived because its condition never arises in the runs,
and the assertions for 99 and 107 read the very register that the mutant
changes, so with the mutant in place they hold in every cycle. Each assertion
was therefore seen to fail on a scratch copy of the two-lane RTL, built
outside the project, that was changed so that its condition arises. Each
change failed ``workload`` and ``spi_edges`` at its assertion. The checkers
are the same in the derivative's bench:

=======================================  ============================================  ============================
assertion                                change in the copy                            first failure in ``workload``
=======================================  ============================================  ============================
``last_pair_in_window``                  the timer locks 4 slots behind                60,115 ns, pair at slot 44
                                         (``LOCK_NEXT_SLOT`` is ``FRAME_SLOT - 3``)
``last_seen_clear_at_frame``             ``last_seen_q`` is not cleared at             80,428 ns, frame pair at
                                         ``LAST_CHECK_SLOT``                           slot 2128
``multiply_target_is_last_sine_target``  ``sine_target_q`` steps by one when a         42,917 ns, target 3 at the
                                         multiply takes it                             end, sine target 4
``sine_target_still_until_taken``        ``sine_job_target_q`` steps by one in every   42,751 ns, target 3 taken
                                         cycle in which a sine result waits            after the job's moved to 4
``sector_sine_not_in_set1``              a sector sine is given set 1 as its choice    43,874 ns
``held_request_still_when_taken``        the SPI request toggle skips its              6,870 ns, request 810011
                                         synchronizer                                  moved from 000000
=======================================  ============================================  ============================

For example::

  %Error: survivor_checks.svh:58: Assertion failed in patina_tb.dut.u_frame_timer.u_frame_timer_survivor_check.last_pair_in_window:
  channel 63 pair at slot 44 while locked, window 46 to 51

These runs show the conditions in every run, not for every input. They are an
assertion over the runs and not a proof. A proof of the frame timer alone
against mutants 15 and 108 (a miter with free inputs, ``abc pdr``) had not
finished after 10 minutes and decides nothing. Since the conditions are now
checked in every run of the sign-off bench, the rows of these survivors are
no longer in ``signoff/pending``.

The frame timer in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``last_pair_in_window`` fires in ``sensor_reset`` of the two-lane chip when
it is made there, and not after a reset as we first thought. The run ends
with the test mode check, which raises ``test_mode`` for four groups while
the digitizer keeps sending. The timer had locked at a frame pair at
280,279 ns (slot 4065 of its free count, which became 2129). ``test_mode``
rose at 281,728 ns, and the input port then ran from the ``clk`` pad and
took a word in every cycle. Channel 63's pair reached the timer at
282,887 ns (about cycle 28,968) in slot 2395 and again in slot 2397. The
timer was locked, with ``frame_seen_q`` and ``last_seen_q`` low,
``locked_periods_q`` at 0 and the output closed. The window is slots 46 to
51.

The specification allows this. *PATINA-BF interface* holds ``test_mode``
static in each mode (section Port timing), and its section Incomplete periods
assumes words at the ``in_clk`` rate. In test mode every register runs from the ``clk`` pad
(*PATINA-BF specification*, section Modes and scan), which is outside any
schedule of the frame timer. The five resets during a conversion earlier in
the run do not fire it. The bound assertion therefore leaves out the
cycles in which ``test_mode`` is high, which it takes from the input of the
SPI target, because the frame timer has no ``test_mode`` input.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

We ran ``signoff run signoff/NAME.toml --only bench,mutants`` at both tops on
commit ``a4172c9`` (folders ``build/signoff/patina.fn`` and
``build/signoff/patina_x4.fn``). Both benches passed all 17 items. At
``bf_lane`` the same run on commit ``3d22755``, whose model differs only in
the wording of the beam order message, gave the draw of release 1.2 again
(27 of 30 with survivors 16, 26 and 27, and 12 of 12 control mutants, of
which the top's testbench alone catches 86.7% and 91.7%). ``bf_lane_x4`` was
not run. Its configuration gives the banks the kit's model, so neither bank
check runs in the derivative's testbench at that level.

==========  =======  ===========  =====================  ========================
level       group    caught       survivors              caught since release 1.2
==========  =======  ===========  =====================  ========================
patina      all      27 of 30     6, 15, 25
patina      control  16 of 20     93, 99, 107, 108
patina_x4   all      27 of 30     7, 16, 29              6 (``taper_busy``)
patina_x4   control  17 of 20     92, 107, 108           96 (``relock_refill``)
==========  =======  ===========  =====================  ========================

The mutants check took 195 s at ``patina`` and 252 s at ``patina_x4``, and the
bench 57 s and 93 s.

Mutants of the refill-restart flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_file`` holds bit 5 of ``FLAGS`` (``refill_restart``) and of
``IRQ_ENABLE``. Its set term is ``refill_busy & locked & ~locked_last_q``,
where ``locked_last_q`` is the lock of the cycle before. The sign-off mutants
check draws from the whole chip, so it is unlikely to land in these few
gates. We therefore keep 14 mutants of our own for this logic, one patch each
in ``checks/flag_mutants``, which applies to the tree's RTL:

================================  ===============================================
mutant                            change
================================  ===============================================
``set_stuck_0``                   set term stuck at 0
``set_stuck_1``                   set term stuck at 1
``set_without_busy``              set term without ``refill_busy``
``set_without_locked``            set term without ``locked``
``set_without_locked_last``       set term without ``~locked_last_q``
``clear_ignored``                 a W1C of bit 5 is ignored
``clear_wins``                    the clear of bit 5 wins over its event
``irq_enable_not_written``        ``IRQ_ENABLE[5]`` is never written
``irq_without_bit5``              bit 5 is left out of ``irq``
``flags_read_without_bit5``       ``FLAGS`` reads bit 5 as 0
``irq_enable_read_without_bit5``  ``IRQ_ENABLE`` reads bit 5 as 0
``flags_reset_bit5``              bit 5 of ``FLAGS`` resets to 1
``irq_enable_reset_bit5``         bit 5 of ``IRQ_ENABLE`` resets to 1
``locked_last_reset_1``           ``locked_last_q`` resets to 1
================================  ===============================================

``make flag-mutants-patina`` and ``make flag-mutants-patina_x4`` (both with
``make flag-mutants``, which ``make signoff`` runs beside the sign-off runs)
run ``checks/flag_mutants/run.sh``. It copies the tree to
``build/flag_mutants/LEVEL``, adds the bound assertion files, and runs
``signoff run --only bench`` there, which must pass without a mutant. Each
mutant is then built in the sign-off simulator with the logged build command
of that run, only ``reg_file`` being changed, and runs ``spi_edges``,
``frame_loss``, ``relock_refill``, ``resets`` and ``reset_sweep``, the runs
that read or clear bit 5. A mutant is caught when a run fails or hangs. The
target fails unless every mutant is caught except those that
``checks/flag_mutants/equivalent.txt`` lists with a reason, and also when a
patch does not apply or a mutant cannot be built or run.

``locked_last_reset_1`` is listed as equivalent. ``locked_last_q`` is 1 only
up to the first clock edge after a reset, and the frame timer's lock, which
the same reset clears, is still low there, so the set term does not change.

In the release run of ``8c1f692`` (run record *Release 1.4*), ``make
flag-mutants`` passed at both products: the reference runs passed 17 of 17
items, and every mutant but ``locked_last_reset_1`` failed ``spi_edges``, its
first run:

=======================================  ==================================================================
mutants                                  first failure in ``spi_edges`` (``patina``)
=======================================  ==================================================================
the five set term mutants                ``set_term_is_restart``, the flag's bound assertion of its set term
``clear_ignored``                        ``irq 1 after the W1C of refill_restart``
``clear_wins``                           ``W1C of refill_restart 0 cycles from the restart``, reads 0000
``flags_read_without_bit5``              ``flags after the first lock restarted a refill``, reads 0000
``flags_reset_bit5``                     ``flags after reset``, reads 0020
``irq_enable_not_written``,              ``written patterns``, ``IRQ_ENABLE`` reads 0018 for 5a38
``irq_enable_read_without_bit5``
``irq_enable_reset_bit5``                ``reset values``, ``IRQ_ENABLE`` reads 0020
``irq_without_bit5``                     ``refill_restart at the first lock: no interrupt within 128 cycles``
=======================================  ==================================================================

``locked_last_reset_1`` passed all five runs at both levels. The script's
verdict is that of its earlier form for the metal fix's patched tree, which
was seen to fail on a scratch copy whose mutant list held a mutant put back to
the fix's own line (``flags_read_without_bit5 must be caught survived``). The
form that runs on the tree's RTL has not been run on such a bad input.

These mutants test the flag's RTL in simulation only, and were not run on a
netlist.
