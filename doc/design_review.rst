PATINA-BF design review
=======================

Before design work the plan of PATINA-BF was reviewed by engineers who had no
part in it and had only the requirements and the plan. They worked concrete
cases through it and reported eleven faults (R1 to R11). A second review of the
corrected plan found three more (S1 to S3). The first synthesis then counted
42,248 cells against about 32,000, so the chip was changed to two lanes, and the
changed plan was reviewed once more in the same way (T1 to T4), and so was the
plan of the four-lane derivative (X1 to X8, section Four-lane derivative).
Each fault was fixed in the specification, and no target was relaxed. Where the two-lane change
replaced a fix, the row gives the fix in force. The last column names the
testbench run (``test=NAME``) or the flow step that covers the case.

.. csv-table::
   :header: "", "failing case", "severity", "fix or reason for none", "covered by"
   :widths: 4, 40, 8, 28, 20

   R1, "The die was the core plus 230 um a side, but the I/O cell (180 um) and its bond pad (70 um) alone take 250 um, so every bond pad fell outside the die.", serious, "332 um a side, derived in the specification, and I/O fillers between pads. The seal ring's share is 42 um, since the first DRC found the kit's ring over the bond pads with 30 um.", "floorplan run, CI floorplan and scan script, DRC of the whole run"
   R2, "A ping at slot 870 ended its writes 9,420 cycles later, but the delays switched at the next slot 0 (11,418 cycles), so groups 12 to 31 left after blanking with new weights and old delays.", serious, "Sectors ``2k`` and ``2k + 1`` take new delays at the first start of quarter ``k`` after the last write to bank set ``k``.", "``test=refill_phase``"
   R3, "The taper was read throughout the refill, so a host write to one channel halfway through left about 75 beams with the old value until the next ping.", serious, "A taper write during a refill is not applied and sets ``taper_blocked``.", "``test=taper_busy``"
   R4, "The frame was checked only when locking. A frame 16 cycles late made beams 0 to 3 use a sample 16 periods old with no flag, and 100 cycles broke the latency limit.", serious, "Every frame pair is checked against ``FRAME_SLOT`` within one cycle. A miss sets ``frame_miss``, zeroes the output and relocks.", "``test=frame_slip``"
   R5, "In scan shift the sensor clock came from a scanned divider and toggled on shift edges, leaving about -3 ns of setup at the sensor and -5 ns of hold on ``start``.", serious, "``test_mode`` holds ``ts_clk`` and ``out_clk`` low in the cell after each divider, and the shift constraints make them constant.", "sign-off timing in mode ``shift``, scan shift simulation"
   R6, "The refill budget left out the guard cycles. At most 1,016 writes fit a half, so the worst phase ends about 1,000 cycles later than planned.", minor, "The budget counts the writes and guard cycles at the worst phase.", "``test=refill_phase`` (``refill_cycles``)"
   R7, "A lane holds about 570 registers, more than one planned chain of about 450.", minor, "Two chains per lane, in different top chains, lengths from the first synthesis.", "scan shift simulation, CI floorplan and scan script"
   R8, "Beams left before the history held 15 periods since lock, so the longest delays read addresses not written since power-up.", minor, "``out_data`` stays zero until 15 locked periods and a completed refill.", "four-state simulation, ``test=valid_gate``"
   R9, "``spi_cs_n`` rising 25 ns after the last edge of a write, while the request crossed, could lose the write, write zero or write twice.", minor, "``spi_cs_n`` clears only the bit counter and shift register.", "``test=spi_edges``"
   R10, "The cell estimates ignored the kit's lack of a full adder. A 12x16 multiplier is about 850 cells, the lane about 4,900 and the chip about 36,000.", minor, "Estimates and cell limits raised. The first synthesis settles them.", "cell counts of the first synthesis in runs/"
   R11, "The latency table started at the capturing ``in_clk`` edge, but the limit counts from the pads, up to 16 cycles earlier.", minor, "The wait at the pads is in the budget.", "``test=workload`` (``latency_cycles``)"
   S1, "A stopped ``in_clk`` or a missing ``in_frame`` gives no frame pair at all, so no miss was seen and beams kept coming from old samples.", serious, "The end of slot ``FRAME_SLOT + 2`` without a frame pair is a miss.", "``test=frame_loss``"
   S2, "The sensor has no reset pin. After a reset during a conversion, the first request could take the old conversion's result or meet done already high.", minor, "``sensor_if`` flushes for 20 sensor clock periods and until done is low, and ignores requests meanwhile.", "``test=sensor_reset``"
   S3, "With ``LANES = 2`` a lane holds four banks, each read for a quarter period, and the half rule named no bank that a write may use.", minor, "Writes by quarter, only to bank sets that the lanes are not reading, with a guard after each boundary and its own budget.", "the lane's assertion that no bank is read and written in one cycle, in every run, with writes to all four banks of both lanes across quarter boundaries in ``test=refill_phase``"
   T1, "The plan's level table said the top is not placed in CI. The floorplan and scan target script needs the placed top for utilization, the sensor keep-out, pad sides, the turned history banks and the sensor supply, and a placed lane alone reads about 85%, which says nothing of the 52% target.", serious (plan only), "CI places both levels through global placement, the top on the lane's abstract, and runs the target script on both, as it already did with four lanes.", "CI steps ``place-bf_lane``, ``place-patina``, ``targets-bf_lane`` and ``targets-patina``"
   T2, "A count of 15 periods that follows input frames ends near slot 2,110, so the bursts after it carried groups 32 to 63 whose deepest reads took a sample from before the lock (X after reset). Beams computed before the last bank write could also leave up to about 120 cycles after it.", minor, "The output opens on the output schedule, at the first ``out_frame`` word whose beams all read samples since the lock and were computed after the last bank write and the last delay switch.", "testbench assertion that no word before the opening ``out_frame`` is non-zero, from reset and after a ping (``test=valid_gate``), and the four-state simulation"
   T3, "At the worst phase only bank set ``k`` is unfinished as quarter ``k - 1`` ends. Its beam must land before the guard, so the generator idles up to about 102 cycles before waiting through quarter ``k``, which the budget left out (9,574 cycles, not 9,472).", minor, "The budget counts that idle time, and the pick rule is stated: the unfinished set that the lanes read soonest goes first.", "``test=refill_phase`` at the worst phase, at a quarter boundary and at a random phase, each checking ``refill_cycles``"
   T4, "The plan placed group 0 twice. With channel 63 written up to 23 cycles after the last word reaches the pads, a start 45 cycles before it would read channel 63 up to 5 cycles before its write, and group 0 would take the old sample wherever its delay is 0.", minor, "``slot`` is set once, at ``FRAME_SLOT`` = 2128 for the frame pair, so that channel 63 is read 12 cycles after its latest write.", "assertion in ``history`` that channel 63's read follows its write, in runs at the frame's earliest and latest capture phase, and ``latency_cycles`` of ``test=workload``"

The resets as a whole are covered by ``test=resets`` (each reset alone, in
mid-traffic, with an access in the first cycle after it) and
``test=reset_sweep`` (minimum length, from a random start state, in each cycle
of every crossing).

Four-lane derivative
--------------------

The derivative's section of the plan was reviewed in the same way, with the
requirements, the whole plan and this record. The review found eight faults,
two of them serious. It also recomputed the refill budget at every start phase
(9,766 cycles worst, 474 to spare), the refill's delay switch, the eight-word
output buffer across the period boundary, the latency, the history schedule
with the frame pair at slot 80, the macro area, the east pad count and the bus
lengths, which hold. The runs named below belong to the derivative's
testbench, model and flow, and every one of them has passed: the model's tests
in ``make model-check``, and the testbench runs, the floorplan target script,
global routing and the whole runs in the derivative's first full pass (run
record *Four-lane derivative signed off whole*). X1 holds with one change. The
two lanes of a row stand 12 um apart rather than abutting, because abutted
lanes left the router no track between them.

.. csv-table::
   :header: "", "failing case", "severity", "fix or reason for none", "covered by"
   :widths: 4, 40, 8, 28, 20

   X1, "Four lanes stacked one above another do not fit. With the two-lane lane's margins a lane one bank high is 597 um tall, so four of them with their channels take about 2,500 um of a 2,470 um core. The north band for the sensor, its keep-out, the SPI target and the register file is gone, and the SPI, ``irq`` and south control nets pass between lane abstracts.", serious, "Two rows of two lanes, each lane about 720 x 1,000 um with one bank above and one below a 210 um channel, in a core of about 2,450 x 2,470 um that leaves about 390 um for the north band. The west lane of each row passes the sample and weight-write buses to the east lane, and beams ride a chain to the output port.", "floorplan and scan target script on the placed ``patina_x4`` (utilization, keep-out, pad sides), and its global routing with no overflow and every pad net routed"
   X2, "``PITCH_FS`` reset to 1,500, the element pitch times 25 kHz. With only roll and sound speed written, at 1,500 m/s and a sector at 60 degrees, subarray 7 took 3 samples of delay where a 50 kHz part needs 6, and every delay was about half its size. The model read the same register, so the testbench would have agreed with the fault.", serious, "The reset value comes from the package, 3000 in the derivative (``RESET_PITCH_FS``), and the documents state 50 kHz.", "the model's rate test in ``make model-check``, which derives the delays from the pitch, the carrier and the sample rate without the register, and ``test=rate_50k`` with the set ``roll_speed``, in which the host writes only roll and sound speed"
   X3, "The refill text put the write guard at the end of a half and the budget at its start. A write in the last slots of a half meets the last read of the same bank on one edge.", minor, "The guard is the first 8 slots of each half, as in the two-lane chip.", "the lanes' assertion that no bank is read and written in one cycle, in every run, with both bank sets of all four lanes written across half boundaries in ``test=refill_phase``"
   X4, "With eight-word groups the output port's relock window fell in the middle of a burst, so ``out_clk`` could stay high or low for up to 24 cycles.", minor, "``out_clk`` is held low while the output is closed and after a relock until it opens again, and every pulse is whole.", "the testbench's ``out_clk`` monitor across relocks in ``test=frame_slip``, ``test=frame_loss`` and ``test=relock_refill``"
   X5, "The plan gave no slot for the frame pair at 2,048 slots, and the two-lane value of 2,128 lies beyond the count.", minor, "``FRAME_SLOT`` = 80, so that channel 63 reaches the history at about slot 48 and is read at slot 63, 12 cycles after its latest write.", "assertion in ``history`` that channel 63's read follows its write, in runs at the frame's earliest and latest capture phase, and ``latency_cycles`` of ``test=workload``"
   X6, "The plan placed the multiply-accumulate at the west end of the lane's channel, which is the fence that overflowed global routing in the two-lane chip.", minor, "The lane logic starts free in its channel, as in the two-lane chip.", "global routing of ``bf_lane_x4`` with no overflow, and the floorplan target script on the placed lane"
   X7, "The power estimate of 55 mW was below the 66.35 mW that the first four-lane build measured.", minor, "The plan gives the measured figure, and the grid and IR-drop shares of release 1.1 stay.", "sign-off's power and IR-drop figures of ``patina_x4`` on its workload"
   X8, "The level names of the derivative were not fixed. With shared units keeping their module names, a hand-off view of one product could carry a cell of the other's name with other contents.", minor, "Levels ``patina_x4`` and ``bf_lane_x4``. Shared units keep their names, and synthesis is flat below each level, so the hand-off netlists carry only the level names.", "the design check of each level's configuration, and the final netlists of the whole runs, each of which holds one module, named after its level"

Derivative's first pass
-----------------------

The derivative's first full pass was read as a whole before its release, with
the same aim. The review found six faults or gaps, one of them serious. Each
row names the run that now covers it. The release runs of release 1.2 (run
record *Release 1.2*) include every run of the chips' testbenches named here,
and the generator bench of Y3 runs in the whole runs and in CI.

.. csv-table::
   :header: "", "failing case", "severity", "fix or reason for none", "covered by"
   :widths: 4, 40, 8, 28, 20

   Y1, "If ``in_clk`` stops before word 127 of a period, the miss came at the end of slot 82 (four lanes) or 2130 (two lanes), after beam 0's first word of that period had left with some samples of the period before. The two-lane chip sent such words for half a period.", serious, "Channel 63's pair must reach the frame timer in slots 46 to 50, and the end of slot 51 without it is a miss, before channel 63 is read and before the period's first output word (*PATINA-BF interface*, section Incomplete periods). Both products had the fault and both have the fix.", "``test=input_stop`` (two lanes) and ``test=frame_loss`` and ``test=relock_refill`` (four lanes), stops before words 0, 63 or 64, 126 and 127, alone and in a refill. On the frame timer before the fix all three fail with stale words."
   Y2, "``ID`` read 0x5042 in both products.", minor, "``ID`` comes from each product's package, 0x5042 with two lanes and 0x5044 with four.", "every testbench run of each product reads ``ID`` after reset, after test mode and after a write attempt"
   Y3, "The refill schedule check did not see a write guard of 6 slots, which looks like a shorter setup at the pins.", minor, "A testbench of the weight generator alone checks every write of a refill against the guard, the half and the bank set. It fails on a copy of the RTL with a 6-slot guard. It runs in coverage and mutants, not at a release, which counts only the chip's testbench.", "``weight_gen_x4_tb``, and the lanes' assertion that no bank is read and written in one cycle"
   Y4, "Mutants survived without a test or a shown reason: six at ``patina_x4``, two at ``bf_lane_x4`` and bank 2 read in quarter 3 at ``bf_lane``, where the top's testbench missed a release's bar by one.", minor, "Assertions show that ``active_set_q`` holds at four lanes and that the frame timer's new terms decide nothing there. A lane run from random register contents shows the lane's registers without reset cleared in the minimum reset. A model of the weight banks checks each lane's reads and writes at the macro pins, which catches bank 2 read in quarter 3. Survivor 6 of ``patina_x4`` stays open (*PATINA-BF verification*, section Mutants).", "sign-off's mutants check at all four levels in the release runs"
   Y5, "The flow's extracted ``clk`` setup was about 100 ps more pessimistic than sign-off's at both tops.", minor, "The flow extracts its written DEF with the same setup as sign-off, so both read the same parasitics. Every path group at every level now agrees within 30 ps.", "run record *Extraction and the derivative lane's repair buffers*, ``flow/timing_gap.py``"
   Y6, "The derivative lane holds 881 repair buffers in a channel at 75% before routing.", minor, "Counted by cause, none holds most of them (timing-driven placement 34%, ports 27%, slew and capacitance 14%, fan-out 14%, hold 11%), and fewer placement buffers freed no area in a trial, so the lane is unchanged.", "``flow/repair_buffers.py``, run record *Extraction and the derivative lane's repair buffers*"

Spare cells and a metal-only fix (release 1.3)
----------------------------------------------

The plan for release 1.3 (specification, sections Spare cells and Spare cells
and metal fixes) was reviewed in the same way, with the released interface,
register file, generator and scan script. The review found three serious and
four minor faults (E1 to E7). Rows E8 to E14 are the items that release 1.2
left open, each with the run that now covers it. Rows E15 and E16 are the two
failures of release 1.3's first run, found by sign-off and mended in the base.
Every run named here is part of ``make signoff`` unless the row says otherwise,
and run record *Release 1.3, second run* gives its result.

.. csv-table::
   :header: "", "failing case", "severity", "fix or reason for none", "covered by"
   :widths: 4, 40, 8, 28, 20

   E1, "Spares placed after global placement are in the database that the scan stage reads. The stitch would put a spare register with scan enable low on a chain, which then reads 0 after it in shift, and the clean-up removes gates whose outputs drive nothing.", serious, "Spares are added at the end of the scan stage, after the stitch and the clean-up. The target script reads the scanned DEF and checks every cluster, its reach, that spare registers are clocked by ``clk`` ahead of every clock gate and that none is on a chain.", "``make targets-LEVEL`` at all four levels (also in CI), seen failing on a DEF with cluster 3 removed, one cell removed, a spare register on a chain and one on a gated clock; ``make scan-sim`` and ``scan-sim-x4`` on the base"
   E2, "A base frozen as committed netlists breaks the rule that the tree builds the design, and a fix written as generated net names breaks when a rebuild renames a buffer. The frozen check compares with whatever the rebuild made, and seal ring and fill are only in the GDS.", serious, "The tree builds the base, and the fix is an ECO in ``eco/`` that finds its taps by register and port names. A digest of each base level's cells stops the fix if a rebuild differs, and our own script compares the base layers of both GDS files, fill included.", "``eco/cell_digest.py`` (equal at three builds from scratch, stopping on a cell moved by one site), ``make base-layers-patina`` and ``base-layers-patina_x4`` (seen failing on a moved Activ shape), the fix's sign-off runs with ``frozen``"
   E3, "The restart term lived in the generator, far from the register file, and a net of 1.2 to 2 mm through spare inverters breaks the antenna rule with no diode to add, while the router moves neighbouring wires and clock trunks.", serious, "The register file's copy of the term is built from ``locked`` and ``refill_busy`` with a register of its own in the RTL, each cluster holds two antenna diodes, and the fix routes only its own nets with every other net held, spliced into the base's DEF. In the netlist ``locked`` has no load in the register file, so the term is wired from spares beside the frame timer and generator and crosses on one net of 2.3 to 2.6 mm, which passes the antenna check with no diode.", "the testbench assertion that the flag's set term equals the generator's restart in every run at both products, ``eco/splice_def.py`` (the rerouted nets must equal the fix's list), hold at both corners in run record *Release 1.3*"
   E4, "The base moves units on purpose, so ``record`` at 2% fails against release 1.2.", minor, "The base's synthesized netlists are proven equal to release 1.2's, and the base has new rows in ``runs/signoff.csv`` with the cause of each move.", "``tools/equiv_netlists.sh`` on both tops, run record *Spare cells and the release 1.3 base*"
   E5, "A host could not tell a fixed part, since ``FLAGS[5]`` reads 0 on both.", minor, "``IRQ_ENABLE[5]`` reads back 0 on a part without the fix (*PATINA-BF interface*, section Refill restart flag).", "``test=spi_edges`` of the base benches (0x003F reads 0x001F) and of the patched benches (0x003F reads 0x003F)"
   E6, "A fresh synthesis of the patched RTL may retime the taper and CORDIC registers otherwise than the base did.", minor, "Before the metal work the fresh netlist must keep every register, clock gate and macro of the base's netlist under the same name and kind, and with the fix's three registers held at 0 it is proven equal to the base's netlist.", "``make eco-synth-patina`` and ``eco-synth-patina_x4``, seen failing on a renamed CORDIC register"
   E7, "A fault in the base layers cannot be mended in metal.", minor, "The kit's extra DRC rules run to the end on both bases' GDS before the fix.", "``make drc-extra-patina`` and ``drc-extra-patina_x4`` on both bases' release GDS: no marker (run record *The kit's extra DRC rules at release 1.3*). The two-lane base's run of the first 1.3 GDS came before the fix; the derivative's base ran after the fix had been made, and passing, needs no mend. The first release run's own DRC found a Metal2 density miss at the two-lane base, in metal and not in the base layers, mended in the fill (run record *Mending the release 1.3 base*)."
   E8, "The kit's extra DRC rules did not finish on release 1.2's two-lane top.", open item, "They run alone, one top at a time, on both bases and both fixed tops.", "``make drc-extra-LEVEL`` on the release GDS of ``patina``, ``patina_x4``, ``patina_fix`` and ``patina_x4_fix``, one at a time: no marker at any (run record *The kit's extra DRC rules at release 1.3*)"
   E9, "Four-lane survivor 6 (``k2_started_q`` inverted) delays beam starts by up to 6 slots, and no check saw it.", open item, "The bank model requires each beam's first write to follow the previous beam's last write in the next slot, or to land where a guard ends.", "sign-off's mutants at ``patina_x4`` (caught in ``test=taper_busy``) and at ``patina`` (its two-lane twin)"
   E10, "The derivative's bench had no weight bank model.", open item, "The derivative's configuration gives the banks the model that the two-lane chip's has.", "survivor 96 caught in ``test=relock_refill``"
   E11, "Survivor reasons of ``patina`` 15, 99, 108 and ``patina_x4`` 7, 92, 107 rested on reading the RTL, and a four-lane assertion fired in the two-lane chip.", open item, "Each survivor's condition is an assertion bound into both benches, held in every run. The firing came from the final test-mode check, which raises ``test_mode`` while locked, and the interface holds ``test_mode`` static (*PATINA-BF verification*, section Mutants).", "every run of both chips' testbenches"
   E12, "The two-lane chip's generator wiring crowded the sensor's surroundings.", open item, "The generator has a region in the south of the west column.", "``flow/sensor_neighbourhood.py``, run record *Spare cells and the release 1.3 base*"
   E13, "The ``spi_cs_n`` recovery fell to +0.669 ns (two lanes) and +0.753 ns (four lanes).", open item, "``spi_target`` and ``reg_file`` sit in a region under the SPI pads.", "sign-off's timing at both tops"
   E14, "Release 1.2's record came from a build of one commit with two others pulled in.", open item, "Release 1.3's record comes from one ``make signoff`` of one commit into an empty build folder.", "run record *Release 1.3, second run* (commit ``334ff8f``)"
   E15, "The first 1.3 run failed the derivative's antenna check on a Metal4 wire into ``u_lane1/scan_en`` that the flow's check passed: the lane's abstract gives the pin's gate area on Metal5, and the flow counted the gate from there up, sign-off on every layer.", serious, "The tops place and route with a copy of the abstract whose gate areas count on every layer; nets still breaking the rule after detailed routing get diodes and are routed again, and the finish stage stops on any antenna violation.", "``antenna`` in the release runs of both tops and fixes; the copy script seen failing on a gate area with a layer it cannot drop (run record *Mending the release 1.3 base*)"
   E16, "The first 1.3 run failed the two-lane chip's ``M2Fil.h`` (24.973% against 25%) beside the packed weight generator region: the fill kept 0.63 um from metal, and its patterns did not fit the short Metal2 channels between packed cells.", serious, "The fill keeps exactly the rule's space and fills what its patterns leave on Metal2 free-form, in shapes of 1 to 5 um on the 5 nm grid; the window holds 29.40%.", "``drc`` (density and grid rules) in the release runs of both tops and fixes; run record *Mending the release 1.3 base*"
