Lane of the four-lane derivative
================================

``bf_lane_x4`` is the two-lane chip's lane unit with two banks, registers that forward the sample and
weight-write buses to the east lane, and the beam chain. Its constraints, floorplan, grid and settings follow
the two-lane lane's, and every stage script is shared with it unchanged.

Outline
-------

Bank 0 sits at the bottom in MX and bank 1 at the top in R0, so both rows of read-data pins face the logic
channel. Up, two banks of 385.37 um with a 211.62 um channel and 4 um at each edge give 990.36 um (262 rows), as
in the two-lane lane. Across, one bank needs only 693.5 um, but the lane logic fills about 62% of the channel's
rows before the clock tree, so we kept the first four-lane build's 710.4 um core (1,480 sites). The outline is
720.00 x 997.92 um, and two lanes abut in each row of the chip.

Inputs are on the west edge and outputs on the east edge, on Metal3 at a pitch of 1.26 um, centred on the
channel. Every ``sample_out_*`` and ``weight_out_*`` takes the height of its ``*_in_*`` input, and every
``beam_in_*`` the height of its ``beam_out_*``, so that the west lane's outputs meet the east lane's inputs
straight across the abutment. The floorplan script pairs the ports by name, and ``make targets-bf_lane_x4``
holds all 116 pairs to one height. On a copy of the placed DEF with bank 1 turned to MX and
``sample_out_i[3]`` moved up by one pitch, the target script failed the bank's orientation, the capture
distance (392.8 um) and that pair's height.

Port budgets
------------

The two-lane lane's budgets stand: inputs may arrive half a cycle after the clock and outputs leave within
30% of it. The forwarded buses come from registers and reach the east lane's input registers with no wire
between, so they must leave within 20% of the cycle. With the east lane's half-cycle input budget, the top
may then clock the two lanes of a row up to 30% of the cycle apart. ``signoff/bf_lane_x4.toml`` holds the
SDC to both.

Stand-in
--------

Before the lane's RTL was written, the flow ran on the first four-lane build's lane (commit ``05e0391``), with
the module renamed and its banks named as in the lane unit, from a scratch design file. Synthesis gave 5,392
cells (670 registers). It reached GDS with no overflow and no router violation, setup +0.731 ns and hold
+0.071 ns in the finish stage, and sign-off's layout checks (``--only`` slack, clocks, electrical, parasitics,
corners, grid, routing, antenna, drc, lvs, macros, structure, placement) passed with setup +0.739 ns and hold
+0.066 ns. ``ir`` could not run without a bench and failed.

Lane RTL
--------

Synthesis of the lane's RTL gives 5,557 cells (754 registers, 5,555 cells in sign-off's count), against the
estimate of 5,500 and the limit of 11,000. The flow ran unchanged from the stand-in:

=====================  ========  ========  =========  ========  =========
stage                  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRT viol.
=====================  ========  ========  =========  ========  =========
3_place                +1.106    0         -          -         -
4_scan                 +0.910    0         -          -         -
5_cts                  +0.912    0         +0.101     -         -
6_route (global)       +0.931    0         +0.085     0         -
6_route (detailed)     +0.915    0         +0.100     0         0
7_finish (extracted)   +0.800    0         +0.078     0         0
sign-off, layout       +0.945    0         +0.077     -         0
=====================  ========  ========  =========  ========  =========

The cells fill 72% of the channel's rows after placement and 75.5% before detailed routing. Global routing
used 38% of Metal3, the busiest layer. The placement stage moves each of the 64 capture registers under its
bank's read-data pin (farthest 7.7 um). Two chains of 377 registers each are stitched. Clock latency is 0.887 ns at the slow
corner, with 124 ps of skew and 88 ps of clock slew. The layout checks named above, with equiv, rtl,
crossings, size, sdc, constrained and exceptions, all passed. ``make targets-bf_lane_x4`` (262 checks),
``make early-bf_lane_x4`` and ``make equiv-bf_lane_x4`` passed on the placed lane.

The longest paths are the lane unit's own, as in the two-lane lane:

- ``out_shift_q`` to ``rounded_im_q[34]`` (+0.945 ns at sign-off), the variable right shift with its rounding
  constant at the end of a group
- ``weight_word_q`` to ``product_iq_q[26]`` (+0.955 ns), the 12 x 16 products
- ``weight_out_data_q[13]`` to ``weight_out_data[13]`` (+0.91 ns in the finish stage), the forwarded bus against
  its 20% budget, from a register placed mid-channel between its input and output pins

The east lane of a row has its clock, reset, scan and control inputs on its west edge too, where the west
lane's outline stands. The top therefore places the lanes of a row 12 um apart and reaches those inputs
through the seam (run record *Four-lane top to GDS and its first whole run*).

Whole run
---------

``signoff run signoff/bf_lane_x4.toml -j 4`` ran on the layout above, after ``git merge main`` brought the
testbenches (commit ``374b893``), in 9 minutes::

  SIGNOFF FAIL bf_lane_x4 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record;
  not applicable: frozen, rebuilt, levels, goals, faults

Every layout and timing check passed: slack (setup +0.945 ns, hold +0.077 ns, in both modes at three
corners), clocks, electrical, sdc, constrained, exceptions, grid, routing, antenna, drc, lvs, ir (VDD 0.038%
of the lane's 1.0%), power (11.96 mW at the typical corner) and the logic checks equiv, rtl, crossings and
structure. ``make checks-bf_lane_x4`` passed (DC current density and TopMetal2 spacing). The failures are of
two kinds, and none is in the lane's layout:

- Five runs of the chip's testbench fail on the RTL and on both netlists alike. ``frame_slip``,
  ``valid_gate`` and ``sensor_reset`` stop on the history unit's assertion ``channel63_read_after_write``, and
  ``refill_phase`` and ``relock_refill`` end with ``no write schedule gives a refill of 9481 cycles from a half
  boundary``. The other six runs pass, with 2,048 cycles a frame and a latency of 53 cycles. Coverage and
  mutants need every run to pass, so they did not run.
- ``record`` has no row for ``bf_lane_x4`` in ``runs/signoff.csv``. It is written by a whole run with
  ``--record`` once the testbench passes.
