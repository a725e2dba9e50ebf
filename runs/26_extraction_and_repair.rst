Extraction and the derivative lane's repair buffers
===================================================

Both parts were run on copies of the reference builds of the two-lane chip and the derivative, both of the
RTL before commit ``c2514da``. Only the finish stage and the lane views were run again. No layout changed.

Extraction
----------

The flow's extracted ``clk`` setup at the slow corner was 98 ps pessimistic against sign-off in the two-lane
top, 118 ps in the two-lane lane and 112 ps in the derivative's top, and ``out_clk_pin`` setup was 39 ps
optimistic in the two-lane top. We compared the flow's ``final.spef`` with sign-off's typical SPEF (factor 1)
net by net with ``flow/spef_compare.py``:

=============  ================  ================  ===============
level          nets compared     total C, flow     median net
=============  ================  ================  ===============
bf_lane        7,630             +3.35%            +6.91%
patina         23,859            +3.04%            +6.58%
bf_lane_x4     7,209             +3.43%            +8.10%
patina_x4      23,857            +1.99%            +7.48%
=============  ================  ================  ===============

The flow's extraction differed from sign-off's in four ways: no ``define_process_corner``, the option
``-allow_connection_faults``, extraction of the finish session's database after ``global_connect`` with the
pad ports taken off, and the layout tool's own extractor where sign-off runs OpenROAD. We extracted the
derivative lane's layout with sign-off's script in both tools:

- OpenROAD on ``final.def`` gave sign-off's SPEF exactly (all 7,209 nets within 0.1%).
- The layout tool on ``final.def`` gave the flow's SPEF exactly, with and without ``define_process_corner``
  and with and without the option. The rules file holds one model, so ``define_process_corner`` has
  nothing to choose.
- The layout tool on ``6_route.odb`` gave the same SPEF as on the DEF.
- Its older engine versions gave +1.19% in total and +4.37% at the median net. The reach and depth options
  at OpenROAD's values, exact pricing and high effort changed nothing.

None of the setup differences is the cause. The extractor itself is, and no setting of it matches
sign-off's. The finish stage now writes the database, DEF and netlist as before, then runs OpenROAD on
``flow/extract.tcl``. That script reads the technology and cell LEF files and ``final.def``, sets the cut
resistances, selects model 0 and extracts with the rules file alone, as sign-off does. Its log is
``logs/7_finish_extraction.log``. The pad port removal and the extraction option are gone, because OpenROAD
gives the pad port nets no parasitics, as at sign-off. The corner copies of the SPEF are made as before. A
failed extraction stops the stage. With ``OPENROAD=false`` it stopped with::

   Error: finish.tcl, 25 extraction failed, see build/bf_lane_x4/logs/7_finish_extraction.log

After the change every level's ``final.spef`` equals sign-off's typical SPEF net for net, and each corner's
copy equals sign-off's file of that corner but for the date line. The finish stage's DEF and netlist are
byte-identical to the reference builds' at all four levels, so the layouts are unchanged.

The finish stage now reports setup and hold at both corners with three decimals
(``7_finish_setup_fast.txt`` and ``7_finish_hold_slow.txt`` are new), and ``flow/timing_gap.py`` compares
all four and exits with 1 when a group is outside its tolerance (seen with ``--tolerance 0.010`` on the
derivative lane). Worst slack of each group, flow minus sign-off in ps, in the functional mode:

=============  ===========  ==========  ==========  ==========  ==========  ==========
level          group        setup slow  setup slow  setup fast  hold slow   hold fast
                            before      after       after       after       after
=============  ===========  ==========  ==========  ==========  ==========  ==========
bf_lane        clk          -118        -1          -19         +1          0
bf_lane        asynch.      -49         -12         -6          +10         +5
patina         clk          -98         -1          -1          0           0
patina         out_clk_pin  +39         0           +1          0           -1
bf_lane_x4     clk          -145        -21         -29         0           0
bf_lane_x4     asynch.      -38         +7          +6          -8          -5
patina_x4      clk          -111        -1          0           -1          0
patina_x4      out_clk_pin  +26         +1          0           0           -1
=============  ===========  ==========  ==========  ==========  ==========  ==========

The "before" column is the old comparison on the reference builds' reports, which had two decimals. Every
other group of the tops is within 6 ps at both corners (``in_clk``, ``spi_sclk``, ``path delay``,
``out_clk_div``, ``ts_clk``). No group of any level is now outside 30 ps::

   setup   slow    clk                   +0.945      +0.924           -0.021
   setup   fast    clk                   +1.383      +1.354           -0.029
   0 groups outside 30 ps

The derivative lane's remaining ``clk`` setup gap comes from the timer and not from the wires, because both
sessions read the same SPEF. The flow's worst ``clk`` endpoints are the forwarded bus outputs
(``weight_out_data[13]``, +0.924 ns), whose output delays take a register's clock pin as reference. Sign-off's
ten worst paths do not include them, and its worst is ``u_lane.rounded_im_q[34]`` at +0.945 ns.

The lane views made again from the new SPEF keep the LEF byte for byte. The Liberty views differ in their
numbers. The tops were not placed again on them.

Repair buffers in the derivative lane
-------------------------------------

The lane's finish report counts 881 timing repair buffers and 156 repair inverters. We sorted them by the
name prefix that each repair gives its cells (``flow/repair_buffers.py``, on the reference lane's DEF of each
stage). "Near ports" is within 30 um of the west or east edge, "near banks" within 15 um of the channel's
edge at a bank, and the last column is the kind of pin that most of their loads are:

=========================  =====  =======  ==========  ==========  ===========================
placed by                  cells  channel  near ports  near banks  loads
=========================  =====  =======  ==========  ==========  ===========================
timing-driven placement    296    275      9           12          logic 167, registers 104
input port buffers         125    0        125         0           registers 84, logic 41
slew and capacitance       124    104      13          7           registers 110
fan-out                    119    114      2           3           logic 91, registers 28
output port buffers        118    0        118         0           ports 118
hold                       99     67       9           23          bank pins 57, logic 33
long wires, setup splits   0      0        0           0
=========================  =====  =======  ==========  ==========  ===========================

The 154 repair inverters found by name are also the timing-driven placement's. No buffer sits beside a bank.
By stage, placement leaves 332 of the placer's buffers, 83 fan-out and 9 slew buffers. The scan stage adds the
243 port buffers, 16 fan-out buffers and 125 slew buffers. Of the 134 slew buffers then, 118 drive scan enable
pins, so they are the scan enable's tree to 754 registers. The clock tree stage takes out 36 of the placer's
buffers, 33 fan-out and 10 slew buffers and adds 92 hold buffers, and the route stage adds 53 fan-out buffers
and 7 hold buffers.

No cause holds most of the buffers. The largest group is the placer's with 34%, then the port buffers with
28%. The placer's buffers are made at a worst slack of +0.97 ns with no failing endpoint, and they replace
synthesis buffers that the timing-driven placer drops. In a scratch run of the placement stage with
``-keep_resize_below_overflow 0``, which leaves the netlist alone, the stage ended with 272 repair buffers and
no repair inverter in place of 424 and 139, but with the same cell area (628,907 um2 against 629,144 um2) and a
worst setup of +1.083 ns against +1.106 ns. The unchanged script reproduced the reference ``3_place.def`` byte
for byte in the same scratch folder. Fewer buffers would therefore not free the channel. The lane's settings
and floorplan are unchanged, and the release runs can use the lane as it is.

Not checked
-----------

- The lane's layout was not run again through global route, and ``signoff run --only`` was not run on it,
  because its layout does not change.
- The placement experiment did not go on to the clock tree or routing. It is not part of the flow.
- No whole sign-off run and no ``signoff run --only`` was made on the new finish stage, whose layout outputs
  are the reference builds'. The tops' flat timing reads sign-off's SPEF files and was not run.
- The Liberty differences of the new lane views were not measured, and no top was rebuilt on them.
- The shift mode's groups were not compared by ``flow/timing_gap.py``.
- The forwarded bus outputs of the derivative lane were not timed in sign-off's session one by one.
