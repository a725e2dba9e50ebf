PATINA-BF integration notes
===========================

PATINA-BF is one IHP SG13G2 die of 3,052.80 x 3,054.24 um with 64 pads, for a
64-pin QFN that keeps the previous part's board pinout. Samples enter on the
west edge, beams leave on the east edge, the host reaches the registers over
SPI on the north edge, and the core clock, reset, test controls and ``ping``
come in on the south edge. These notes are for chip integration, the board
team and the test team. The ports, registers and their timing are specified in
*PATINA-BF interface*, and clocks, resets and scan in *PATINA-BF
specification*. We repeat only what an integrator needs to find and where each
figure was measured.

Hand-off views
--------------

``make views`` copies the views into ``build/handoff``. It rebuilds nothing, so
it runs after ``make signoff`` and stops if either level's whole sign-off run
is missing or is not of the GDS in the build folder. ``make views-x4`` does the
same for the four-lane derivative after ``make signoff-x4``, into
``build/handoff_x4``, with ``patina_x4`` and ``bf_lane_x4`` in place of the
level names below. Each folder holds one product's views only.

==================================  ======================================================
file                                content
==================================  ======================================================
``patina.gds``                      the chip, with seal ring and fill
``bf_lane.gds``                     the hardened lane, already merged into the chip's GDS
``bf_lane.lef``                     the lane's abstract
``bf_lane_<corner>.lib``            the lane's timing model at ``slow``, ``typ`` and
                                    ``fast``
``patina.v``, ``bf_lane.v``         the final netlists, without supply pins
``<level>_<mode>.sdc``              the committed constraints of ``func`` and ``shift``
``<level>_<mode>_effective.sdc``    the same constraints as sign-off's timer wrote them
``<level>_<corner>.spef``           the parasitics of each level's whole sign-off run
``temp_sensor.lef``, ``.lib``       the sensor's views, which we wrote by hand
``temp_sensor_model.sv``            the sensor's behavioural model
``patina_pads.csv``                 the pad list
==================================  ======================================================

Sign-off extracts each corner with that corner's RC, and the SPEF files are
those extractions, one per corner and level. Each corner's lane Liberty comes
from a session that loaded only that corner's libraries. The sensor's views are
committed sources and are copied as they are.

The committed lane constraints source the sign-off command's SDC helper. The
``_effective`` files stand alone. They were written at the slow corner, so
their two derate lines for the analog pad name the slow I/O library. They give
times in ns and capacitance in fF (``set_load -pin_load 10000`` for the 10 pF
board load), with no unit line, while the kit's Liberty files count in pF. A
timer must therefore read them with its command units in fF (in OpenSTA,
``set_cmd_units -capacitance fF`` before ``read_sdc``), or every output sees
10,000 pF. Read so, the derivative's top gives sign-off's worst slacks at both
corners (run record *Derivative hand-off, extra rules and die corner*).

Pinout and pad list
-------------------

The pad list (``views/patina_pads.csv``) is written by ``make pad-list`` from
the top's final DEF. It finds the pads by their LEF class and each bond pad as
the cover cell nearest to its pad, so no name list is involved. Each row gives
the side, the order along it (west and east from south to north, north and
south from west to east), the pad instance, the bond pad centre in um from the
die's lower left corner, the cell, the net and the supply domain. The script
checks the list against the pinout in *PATINA-BF interface*, section Pads
(signal, edge, order, cell and the pad counts of each edge), and writes nothing
if they disagree. The top's sign-off run holds the committed copy equal to the
one just built.

Each bond pad opening lies 25.7 um (west and south edges), 26.0 um (north)
or 26.5 um (east) inside the seal ring's Activ, where the kit recommends 25 um
for wedge-wedge wire bonding. The bond pads are 70 um square at an 80 um pitch
or more, with their centres 95 um from the die edge on the west and south
edges, 95.8 um on the east edge and 95.24 um on the north edge.

=====  ===================================================  ==========  ========  =====
edge   signal pads, in order                                core pairs  IO pairs  total
=====  ===================================================  ==========  ========  =====
west   ``in_clk``, ``in_frame``, ``in_data[0..11]``         1           2         20
east   ``out_clk``, ``out_frame``, ``out_data[0..15]``      1           2         24
north  ``ts_avdd``, ``ts_avss``, ``spi_sclk``,              1           1         11
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``
south  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,      1           1         9
       ``ping``
=====  ===================================================  ==========  ========  =====

Supplies
--------

The chip has eight core supply pads (``VDD`` and ``VSS``, one pair on each
edge) and twelve IO supply pads (``IOVDD`` and ``IOVSS``, two pairs on the west
and east edges and one on the north and south edges). The pad ring joins each
supply around the die by abutment, and the core ring on TopMetal1 and TopMetal2
takes ``VDD`` and ``VSS`` from all four edges. The core runs at 1.2 V, and the
I/O cells are timed at 3.0, 3.3 and 3.6 V of ``IOVDD`` at the three corners.

The sensor has its own 1.2 V supply on ``ts_avdd`` and ``ts_avss``, two
sg13g2_IOPadAnalog pads in the west half of the north edge. On the die they run
straight to the sensor's supply pins and stay separate nets in LVS, and our
sensor supply check confirms that they touch no core grid shape. They must
never be tied to ``VDD`` or ``VSS``, in the package or on the board, and the
board feeds them from a source of their own. The pad list marks them with the
domain ``u_temp_sensor``.

Power-up and reset
------------------

Every register resets asynchronously, so ``rst_n`` takes effect without a
clock. The board holds ``rst_n`` low while the supplies come up and then for at
least its minimum length, with ``clk`` and ``in_clk`` running, because the
release passes two-register synchronizers in both clocks.

===========================  ========================================  =========================================
reset                        what it clears                            minimum length
===========================  ========================================  =========================================
``rst_n``                    every register                            625 ns (four ``in_clk`` periods, 64
                                                                       ``clk`` cycles)
sensor flush                 the sensor handshake, after every         12.5 us, longer while done stays high
                             ``rst_n``
``spi_cs_n`` high            the SPI bit counter and shift register    *PATINA-BF interface*, section SPI
===========================  ========================================  =========================================

After ``rst_n`` rises:

- The core leaves reset at the second ``clk`` edge and accepts its first
  transfer at the third, and ``input_port`` leaves reset at the second
  ``in_clk`` edge. Input words are taken from the fourth ``in_clk`` edge
  at the latest, and the frame timer locks on the first frame pair.
- The host starts no SPI frame within 1 us.
- ``ping`` is held low across the release, and a ping is taken from two ``clk``
  cycles after it. The host sends the first ping once ``STATUS`` shows lock,
  because a lock during a refill restarts it.
- ``SENSOR`` requests are ignored until the flush ends (``STATUS.sensor_busy``
  low).
- ``out_data`` stays zero until the output opens, 15 locked periods after the
  lock and once the first refill's delays are in force.

Clocks and board budgets
------------------------

===============  ==========  ===================================================================
clock            period      at the pins
===============  ==========  ===================================================================
``clk``          9.766 ns    south pad, 102.4 MHz, and the 25 MHz shift clock in test mode
``in_clk``       156.25 ns   west pad, runs without a pause, words on the first 128 of each
                             256 periods, asynchronous to ``clk``
``out_clk``      78.125 ns   east pad, ``clk`` divided by 8, four whole pulses per 64-cycle
                             group and low in between
``spi_sclk``     50 ns       north pad, SPI mode 0, toggles only in a frame
===============  ==========  ===================================================================

``out_clk`` is gated after its divider (``u_output_port.u_out_clk_gate``), and
its enable changes only while the divided clock is low, so every pulse is whole.
It is low between bursts, during reset and in test mode. The board samples
``out_data`` and ``out_frame`` at the rising ``out_clk`` edge, and they change
four ``clk`` cycles before it.

The constraints give the board these shares of each period, at a 10 pF load on
every output. The chip meets the rest at the slow and fast corners.

=============================  =================================  =================================
ports                          reference                          board's share
=============================  =================================  =================================
``in_data``, ``in_frame``      rising ``in_clk``                  45% (70.3 ns) after the launching
                                                                  edge
``spi_mosi``, ``spi_cs_n``     falling ``spi_sclk``               45% (22.5 ns) after it
``spi_miso``                   host's next rising ``spi_sclk``    45% (22.5 ns) before it
``out_data``, ``out_frame``    rising ``out_clk`` at the pin      40% (31.25 ns) before it
=============================  =================================  =================================

The west inputs need no hold time from the board. The SPI host changes
``spi_mosi`` and ``spi_cs_n`` only after a falling ``spi_sclk`` edge (mode 0),
so both are held for half a period after the rising edge that samples them.
``ping`` is asynchronous and stays high and low for at least 40 ns each.
``test_mode`` and ``scan_en`` are static in each mode.

SPI input margin
~~~~~~~~~~~~~~~~

Between the end of the board's share and the rising edge, the SPI inputs leave
the chip 2.5 ns, plus the insertion delay of ``spi_sclk`` at the SPI registers
(about 1.2 ns at the slow corner). Hold is taken against the rising edge half a
period before the falling edge that launches them. In scan shift the tester
drives ``spi_mosi`` from the falling ``clk`` edge, as *PATINA-BF interface*,
section Port timing, gives.

==================================  ==========  ==========
slack (ns)                          slow        fast
==================================  ==========  ==========
``spi_mosi`` setup, ``func``        +1.662      +1.991
``spi_cs_n`` recovery, ``func``     +0.669      +1.553
``spi_mosi`` setup, ``shift``       see below   +1.936
==================================  ==========  ==========

The figures are sign-off's, from the top's release run in ``make signoff`` on
commit ``120afd8`` (run record *Release 1.2*). In ``shift`` at the slow corner
the worst setup is ``rst_n`` into the lanes (+2.150 ns), so the slack table
does not give the SPI input's. Release 1.1 gave +25.295 ns and +25.097 ns for
the removal of ``spi_cs_n``, which was not measured again. Sign-off's slack table names a
register as the worst start at the endpoints of ``spi_mosi`` for hold, so its
hold margin is not in it. On the layout of release 1.0 rebuilt with these
constraints, a path report gave +24.5 ns at both corners in ``func`` and
+18.2 ns or more in ``shift`` (run record *SPI input window*). The narrowest
SPI margin is the recovery of ``spi_cs_n`` at the slow corner, set by the
buffer tree from its pad to 53 reset pins in the SPI target. It fell from
+1.280 ns at release 1.1, because the SPI target was placed about 350 um
further from its pads. It is not the
chip's narrowest input margin. The hold of ``in_data`` at the fast corner is
narrower in the same run (+0.732 ns in ``func`` and +0.331 ns in ``shift``).

Test mode and scan
------------------

Two modes are timed, ``func`` with ``test_mode`` and ``scan_en`` low, and
``shift`` with both high and ``clk`` at 25 MHz. In test mode every register is
clocked from the ``clk`` pad through the clock muxes, the reset synchronizers
pass ``rst_n`` straight through, and ``out_clk`` and ``ts_clk`` are held low in
the AND cell after their dividers. The tester holds ``rst_n`` high while the
chains shift. Capture cycles (``test_mode`` high, ``scan_en`` low) run at the
shift clock.

- 12 chains, with heads on ``in_data[11:0]`` and tails on ``out_data[11:0]``,
  while ``out_data[15:12]`` are zero.
- 465 or 466 registers a chain, counted by ``make scan-sim`` in ``make
  signoff`` on commit ``120afd8``, which shifted every chain exactly.
- Each lane holds two chains, and the four lane chains lie in four different
  top chains.

Clock trees
-----------

``make clock-tree`` times each level's final database at the slow and fast
corners in ``func`` and ``shift``, one corner and mode a session, on the
parasitics of its whole sign-off run and without derates (``make
clock-tree-two-lane`` and ``make clock-tree-x4`` take one product each). It
takes a register for each clock that reaches its clock pin, lists macro pins
apart, gives the largest slew at a clock pin, and fails if a clock reaches no
register, macro, output port or other clock. The figures below are from that script on the build of
``make signoff`` on commit ``120afd8`` (run record *Release 1.2*).

=========  ============  =========  =======================  =======================
level      clock         registers  insertion, slow (ns)     insertion, fast (ns)
                                    min / mean / max         min / mean / max
=========  ============  =========  =======================  =======================
bf_lane    ``clk``       707        1.091 / 1.132 / 1.181    0.426 / 0.447 / 0.476
patina     ``clk``       4,035      2.223 / 2.302 / 2.403    0.895 / 0.957 / 0.990
patina     ``in_clk``    55         1.220 / 1.237 / 1.277    0.500 / 0.517 / 0.522
patina     ``spi_sclk``  80         1.135 / 1.165 / 1.183    0.464 / 0.476 / 0.485
=========  ============  =========  =======================  =======================

The skew over each clock's registers is 0.090 ns (slow) and 0.051 ns (fast) in
the lane, and 0.181 ns and 0.095 ns for ``clk`` at the top. In ``shift`` the
test muxes put every register on the ``clk`` pad, and ``clk`` reaches 4,170
registers at the top with the insertion delays of ``func`` and a skew of
0.200 ns and 0.098 ns (run record *Release 1.2*, which also gives the derivative's trees).
``spi_sclk`` reaches
its registers about 1.1 ns earlier than at release 1.0, since the two delay
cells in front of its clock mux are gone. The lane's figures
count from its ``clk`` port with the sg13g2_buf_4 driver that its constraints
give.

The SRAMs are clocked early on purpose, so that each bank's read data meets its
capture register. The lane's banks see the clock at 0.53 to 0.57 ns (slow) and
the history banks at 0.90 ns. The sensor's ``clk`` pin sees ``ts_clk`` at
3.16 ns (slow) and 1.27 ns (fast), and the ``out_clk`` pad at 7.87 ns and
3.34 ns after the ``clk`` pad, which the output budget already counts. The
divider clocks ``out_clk_div`` and ``ts_clk_div`` reach no register. Their
sinks are the clocks created at their gates.

The top's tree treats each lane's ``clk`` pin as a sink with the insertion
delay that the lane's Liberty gives as its clock tree path. At the slow corner
the lane pins see the clock at 1.507 and 1.484 ns with a 0.13 ns slew, and the
lane's own tree adds 1.09 to 1.18 ns from its pin, so the lane's registers are
clocked about 2.6 ns after the pad against 2.41 ns on average for the top's
own. At the fast corner the pins see 0.608 and 0.587 ns and the lane adds about
0.45 ns. Sign-off's ``clocks`` check at the top and flat timing of both levels
pass with this offset.

The lane abstract
-----------------

The lane's LEF covers every layer that the lane uses, up to TopMetal1, whose
stripes are its supply pins. The top reaches them from TopMetal2 with vias
only. Inputs are on the west edge and outputs on the east edge, all on Metal3.
The top's flow does not rely on the abstract's antenna figures and places an
antenna diode beside each lane input and each gate that a lane output drives.

The lane's Liberty is a timing model of its ports. It holds no path inside the
lane, so the top's sign-off leaves those out, and ``make flat-timing`` times
the chip flat with both lanes' netlists and the parasitics of both whole runs.
Each corner's model was written from constraints without the driving cell, in
a session that loaded that corner alone, on the lane's extraction scaled to the
corner as sign-off scales it (capacitance times 1.12 at the slow corner and
0.88 at the fast one).

Hand-off note
-------------

=========================================================  ============  ==================================  =================
figure                                                     limit         measured                            run
=========================================================  ============  ==================================  =================
latency, last west word to beam 0's first word at the      96 cycles     52 cycles (51 to 52 over the runs)  ``make signoff``,
east pads                                                                                                    commit ``d15ee18``
latency spread from ping to ping                           8 cycles      2 cycles                            ``make signoff``,
                                                                                                             commit ``d15ee18``
sensor interface slack, setup, slow / fast                 >= 0 ns       269.83 ns / 272.69 ns               ``make flat-timing``,
                                                                                                             commit ``d15ee18``
sensor interface slack, hold, slow / fast                  >= 0 ns       307.24 ns / 306.20 ns               ``make flat-timing``,
                                                                                                             commit ``d15ee18``
=========================================================  ============  ==================================  =================

The latencies are the testbench's figures in the top's whole sign-off run (the
worst run, and the lowest and highest over the runs), and the slacks are
``make flat-timing`` in the ``func`` mode, both from ``make signoff`` on a clean
checkout of commit ``d15ee18``, whose design files are those of release 1.1
(run record *Release 1.1*).

Release 1.4 parts
-----------------

Release 1.4 parts carry the refill-restart flag (*PATINA-BF interface*,
section Refill restart flag), which release 1.3 parts had as a metal fix. A
lock during a refill restarts the refill with the parameters of the last ping,
and the restarted refill meets the refill limit from the lock, not from the
ping. The host should read ``FLAGS.refill_restart`` (or enable its interrupt)
after each ping and, when it is set, wait for ``refill_done`` before it opens
its receive window. Parameters written during a refill take effect at the next
ping, also when a lock restarts the refill. A part of release 1.2 or earlier
reads back 0 after a write of 1 to ``IRQ_ENABLE[5]``, and ``ID`` is the same in
every release. The pinout, pad ring, supplies and port timing do not change.

The layout of release 1.4 is new, so its scan chains differ from those of
release 1.3 (the scan chain file in the build folder gives the lengths). The
test team must use the chain lengths of the release that it tests.

Four-lane derivative
--------------------

``patina_x4`` is the four-lane derivative, at 50 kHz on a die of 3,114.24 x
3,129.84 um. Its pins, pad order, pad cells, supplies, SPI and registers are
those of ``patina``, and the sections above hold for it except where this
section says otherwise. *PATINA-BF interface*, section Four-lane derivative,
gives what differs at the pins, and *PATINA-BF specification*, section
Four-lane derivative, what differs inside.

Pads
~~~~

``make pad-list-patina_x4`` writes the derivative's pad list
(``views/patina_x4_pads.csv``) from its final DEF, and it agrees with the
pinout. It holds the 64 pads of the two-lane chip in the same order, with the
same cells, nets and domains, so the table of section Pinout and pad list holds
for both products. Only the positions differ, because the die is 61.44 um wider
and 75.60 um taller.

================================================  ================  ================
pads                                              ``patina``        ``patina_x4``
================================================  ================  ================
bond pad centre from the die edge, west / east    95 / 95.8 um      95 / 95.24 um
bond pad centre from the die edge, south / north  95 / 95.24 um     95 / 95.84 um
bond pad pitch, west / east                       119 / 100 um      123 / 103 um
bond pad pitch, south / north                     251 / 209 um      257 / 214 um
================================================  ================  ================

The pad rows snap to whole microns from the die's origin, so the east and north
rows sit a fraction of a micron further in on one product than on the other. The
distance from each bond pad opening to the seal ring is in the figures below.

Output timing
~~~~~~~~~~~~~

While the output is open, ``out_clk`` runs without gaps at 12.8 MHz (78.125
ns, 39.06 ns high), and every rising edge carries one word. The output
registers load at the ``clk`` edge at which ``out_clk`` falls, four cycles
before it rises, so at the pins a word starts near one falling ``out_clk`` edge
and ends near the next. The board samples ``out_data`` and ``out_frame`` at the
rising edge, as in the two-lane chip, and must not sample at the falling edge,
where the words change.

==================================  =================  ====================================
data edge at the pins               board's share      chip's slack
==================================  =================  ====================================
word valid before the rising edge   40% (31.25 ns)     setup, figures below
word held after the rising edge     0 ns               hold, figures below
==================================  =================  ====================================

Setup is checked from the ``clk`` edge four cycles ahead of the rising
``out_clk`` edge at the pin, and hold against the next load four cycles after
it. The assertions ``out_data_phase`` and ``out_clk_with_word`` in the output
port prove both phases, so the slacks hold for every word. With the slacks below, each word is valid at the pins from about 37 ns
before to 38 ns after its rising edge at both corners, which puts each data edge
within 2 ns of a falling ``out_clk`` edge.

``out_clk`` is not a free-running clock. It stays low from reset until the
output opens, and after a miss until the output opens again, 15 locked periods
(300 us) after the relock. A word loaded before the miss still leaves on a
whole pulse, and no further pulse follows. The first rising edge after a closed
stretch carries the ``out_frame`` word. A board that derives a clock from
``out_clk`` must therefore hold over these stretches.

Resets
~~~~~~

The resets and the order of events after ``rst_n`` rises are those of section
Power-up and reset. ``in_clk`` and ``ts_clk`` run at the same rates as in the
two-lane chip, so the minimum lengths are the same.

===================  ============================================================
reset                minimum length
===================  ============================================================
``rst_n``            625 ns (four ``in_clk`` periods, 64 ``clk`` cycles)
sensor flush         12.5 us (20 ``ts_clk`` periods), longer while done stays high
``spi_cs_n`` high    *PATINA-BF interface*, section SPI
===================  ============================================================

Two things differ at the pins after the release:

- ``out_clk`` stays low, instead of running in bursts with zero words, until
  the output opens.
- The output opens 15 locked periods after the lock, which is 300 us at 50 kHz.

Figures
~~~~~~~

These are the derivative's release figures, from the build of release 1.2
(run record *Release 1.2*).

==========================================  =========  =========================  =======================================
figure                                      limit      measured                   run
==========================================  =========  =========================  =======================================
latency, last west word to beam 0's first   96 cycles  53 cycles (52 to 53 over   testbench in the top's release run
word at the east pads                                  the runs)
latency spread from ping to ping            8 cycles   2 cycles                   as above
sensor interface slack, setup, slow / fast  >= 0 ns    270.24 ns / 272.74 ns      ``make flat-timing-x4``, ``func``
sensor interface slack, hold, slow / fast   >= 0 ns    307.12 ns / 306.44 ns      as above
``out_data``, ``out_frame`` setup slack,    >= 0 ns    +6.224 ns / +7.086 ns      the top's release run, ``func``
slow / fast
``out_data``, ``out_frame`` hold slack,     >= 0 ns    +38.183 ns / +38.377 ns    as above
slow / fast
narrowest bond pad opening to seal ring     25 um      25.73 um (west, south),    ``make pad-seal-patina_x4``
Activ                                                  25.98 um (east), 26.57 um
                                                       (north)
Pad.dR markers, extra DRC rules at the top  0          0                          ``make drc-extra-patina_x4``
==========================================  =========  =========================  =======================================

The slacks include sign-off's derates. The south-west corner of the die (``make
corner-picture-x4``: seal ring, Activ, Metal1, passivation openings, TopMetal1
and TopMetal2):

.. image:: images/patina_x4_corner.png
   :width: 300

Known weaknesses and open items
-------------------------------

- The bond pad openings of both products meet the kit's 25 um from the seal
  ring for wedge-wedge bonding. The package's bonding process must still be checked
  against that distance before assembly (run record *Bond pads clear of the
  seal ring*).
- A lock during a refill restarts the refill, so the host must ping only once
  ``STATUS`` shows lock. A refill cut by a lock ends within the refill limit
  counted from that lock, not from the ping.
- The weight generator's wiring is still piled up in the north-west around the
  sensor. Moving the taper table into the generator removed the wide
  multiplexers between the two units but did not move the placement, because
  synthesis is flat (run record *Taper table beside its reader*).
- The multiply-accumulate sits mid-channel in the lane and not at its west end,
  because a fence there overflowed global routing.
- ``out_clk`` reaches only its pad, so the timer infers no clock-gating check on
  the burst enable. Two data checks at the gate stand in for it
  (run record *Divided clocks timed through their gates*).
- Since release 1.2 the layout flow extracts with OpenROAD as sign-off does,
  and every path group of every level of both products agrees with
  sign-off's within 30 ps (run record *Release 1.2*).
- In scan shift the tester drives ``spi_mosi`` from the falling ``clk`` edge.
