Four-lane top to GDS and its first whole run
============================================

The derivative's top ``patina_x4`` was built from RTL to GDS with ``make layout-x4`` on commit ``bc4e0f8``
(the RTL of ``95d2dd0`` and the lane's flow of branch ``flow``), and signed off whole on commit ``b2da8b2``,
which changed only the design files' bench list. The lane ``bf_lane_x4`` was built and signed off in the same
build folder. The floorplan was first worked out on the first four-lane build's RTL (``05e0391``, with the
levels renamed) in a scratch folder, and then on the RTL.

Size
----

Synthesis counts 19,489 cells at the top (4,104 registers) against the estimate of 20,500 and the ceiling
of 41,000, and 5,557 in the lane. Sign-off counts 39,719 cells over all levels. The first placement measured
845,895 um2 of standard cells over all levels and 2,295,200 um2 of SRAMs and sensor, so the core is fixed at
2,449.92 x 2,464.56 um for 52.0% on the site and row grid. With the pad ring, seal ring margin and core ring
of release 1.1 the die is 3,114.24 x 3,129.84 um (9,747,073 um2, aspect 1.005). The routed layout measures
52.43% with ``checks/utilization.py``.

Lanes across a seam
-------------------

The plan has the two lanes of a row abut. On the first trial the global router counted no track between
two abutted pins::

   [WARNING GRT-1285] 116 nets must cross the edge of the area from (1116.0, 352.8) to (2008.8, 1101.6) um,
   but at these settings the router counts 0 tracks across it, so the route can't finish.

The 116 nets are exactly the sample, weight and beam pairs of one row. The lane also has all its inputs on
its west edge, so the east lane's clock, reset, scan and control inputs faced the west lane's outline with
no way in. The lanes of a row now stand 12 um apart. Each pair still runs straight across, 12 um long, and
the east lane's other inputs are reached through the seam. The floorplan marks the 232 seam nets as
untouchable, because a repair buffer or an antenna diode on them can only stand outside the lanes: in the
trial that allowed it, hold repair put buffers on them in the north band and the seam overflowed by 13,727
tracks. The routing stage now skips such nets when it places diodes at the lane's pins.

Regions
-------

The weight generator is placed in a region in the south of the west column, the input port by the west
pads, the SPI target and register file in the north band, and the output port in the east column.
Synthesis is flat, so a logic cell joins a unit when its fan-out reaches only that unit's registers, or when
half its inputs come from the unit. The second rule puts the delay table's 64-way selector inside the
generator's region, where the first trial left it on the region's edges with 2 to 3 ns of wire delay. The
generator's region holds 16,429 cells (287,925 um2) at 50% and reaches north along the west side of the
history banks to 1,656 um, 973 um short of the sensor's keep-out.

A region keeps the tree's buffers out, and the first tree reached the generator's registers only from its
edge. The tree step now removes every region before it builds the tree:

=================================  ==============  ==============
tree of ``clk``                    regions kept    regions removed
=================================  ==============  ==============
skew reported by the tree builder  1,352.7 ps      147.0 ps
largest slew at a register         894.2 ps        294.7 ps
tree wire                          232,838 um      125,643 um
=================================  ==============  ==============

A density limit on the channel between the rows also kept the tree's buffers out of it, so the east lanes'
clock pins hung on 1.3 mm wires from the west column. The hold from a west lane into the east lane read
-0.50 ns at the tree with the regions kept and -0.13 ns without them. Without the density limit the tree's
worst hold is +0.10 ns, on another path.

Placement
---------

The host's read of the taper table starts at the SPI target's address register, runs through the taper
multiplexer inside the weight generator's region and ends at the register file's read data, in one cycle. With
the SPI target and register file confined under the SPI pads it placed at -2.63 ns. Their region now starts
at the band kept clear around the sensor (100 um from its keep-out), and the path places at -0.39 ns::

   Startpoint: u_spi_target.req_addr[3]$_DFFE_PN0P_
   Endpoint: u_reg_file.rsp_rdata[10]$_DFF_PN0_
           -0.39   slack (VIOLATED)

The path crosses the core from the north band to the south of the west column and back, so its length is the
floorplan's. We propose an RTL change: register the taper read data in the weight generator, so that the
register file takes ``rsp_rdata`` one cycle later. A read's data leaves the chip eight ``spi_sclk`` periods
after the address, so the host sees no change. The RTL was not changed here.

The worst placed path is the recovery of ``spi_cs_n`` into the SPI shift register, -1.22 ns against ideal
clocks (2.4% of the ``spi_sclk`` period), as in the two-lane chip's first placement. The insertion delay of
``spi_sclk`` counts for it once the tree exists, and it signs off at +1.09 ns.

=======================  =========  =========  ========  ========  ==========
stage                    WNS (ns)   TNS (ns)   hold      overflow  DRC
=======================  =========  =========  ========  ========  ==========
placement                -1.219     -34.091    n/a       n/a       n/a
clock tree               +0.961     0          +0.101    n/a       n/a
global route             +1.095     0          +0.086    0         n/a
detailed route           +1.088     0          +0.117    0         0 (router)
finish, extracted        +1.086     0          +0.097    n/a       n/a
sign-off, whole run      +1.085     0          +0.097    n/a       0
=======================  =========  =========  ========  ========  ==========

Scan stitched 12 chains of 593 and 594 registers, with the eight lane chains (377 registers each) in eight
different top chains (0, 2, 3, 5, 6, 8, 9 and 11). ``make targets-patina_x4`` passes 95 checks, and failed as
expected on copies of the placement with ``u_lane1`` moved 20 um east, ``u_lane3`` moved one row up, and one
generator register moved out of its region. ``make early-patina_x4`` passes.

Around the sensor
-----------------

In the two-lane chip the weight generator's wiring piled up around the sensor. We measured the band 100 um
wide around the keep-out with ``flow/sensor_neighbourhood.py``, which now also sums the routed signal wire in
the band from the DEF (its total over the whole derivative equals the router's, 1,791,579 um):

================================  ======================  ===============
routed layout                     release 1.1 (2 lanes)   ``patina_x4``
================================  ======================  ===============
cells in the band                 865                     44
cell density in the band          30.4%                   1.5%
signal wire in the band           62,678 um               4,056 um
================================  ======================  ===============

The two-lane figures are from the release 1.1 build's routed DEF. The wires that remain pass between the
register file and the west column.

Flow against sign-off
---------------------

Worst slack of each path group in ``func``, from the flow's extracted timing and from the whole run. Setup at
the slow corner and hold at the fast corner are the finish stage's reports (``flow/timing_gap.py``). Setup at
the fast corner and hold at the slow corner come from a session that reads the finish stage's database and
parasitics as that stage does, and it gives the finish stage's own figures at the other two.

=============  ==========  ==========  ==========  ==========  ==========  ==========
setup           slow, s/o        flow         gap   fast, s/o        flow         gap
=============  ==========  ==========  ==========  ==========  ==========  ==========
clk                +1.471      +1.359      -0.112      +6.224      +6.189      -0.035
in_clk             +6.607      +6.606      -0.001      +8.401      +8.397      -0.004
spi_sclk           +1.588      +1.591      +0.003      +1.961      +1.963      +0.002
asynchronous       +1.085      +1.086      +0.001      +1.732      +1.733      +0.001
path delay         +3.806      +3.800      -0.006      +7.308      +7.306      -0.002
out_clk_pin        +6.054      +6.080      +0.026      +7.009      +7.019      +0.010
out_clk_div        +9.438      +9.439      +0.001      +9.456      +9.456      +0.000
ts_clk           +272.814    +272.816      +0.002    +272.741    +272.741      +0.000
=============  ==========  ==========  ==========  ==========  ==========  ==========

=============  ==========  ==========  ==========  ==========  ==========  ==========
hold            slow, s/o        flow         gap   fast, s/o        flow         gap
=============  ==========  ==========  ==========  ==========  ==========  ==========
clk                +0.334      +0.339      +0.005      +0.097      +0.097      +0.000
in_clk             +0.510      +0.512      +0.002      +0.175      +0.177      +0.002
spi_sclk           +0.498      +0.501      +0.003      +0.172      +0.173      +0.001
asynchronous       +1.133      +1.142      +0.009      +0.442      +0.445      +0.003
out_clk_pin       +38.133     +38.123      -0.010     +38.368     +38.363      -0.005
out_clk_div        +9.657      +9.656      -0.001      +9.691      +9.691      +0.000
ts_clk           +307.158    +307.161      +0.003    +307.321    +307.321      +0.000
=============  ==========  ==========  ==========  ==========  ==========  ==========

Every group is within 30 ps but ``clk`` setup at the slow corner, 112 ps pessimistic (74 ps in release 1.0),
and the same endpoint (``u_weight_gen.u_taper_scale.cos_high_q[23]``) is worst in both. The flow's extraction
gives 2.0% more capacitance in total than sign-off's on the same nets, and the median net 7.5% more, which is
the cause found for the two-lane chip (record *Pad port extraction and the global-route overflow stop*).

Sign-off
--------

``signoff run signoff/patina_x4.toml -D build=build -j 4`` took 26 minutes::

   SIGNOFF FAIL patina_x4 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels,
   record; not applicable: frozen, faults
   figures: ... die_area_um2=9.7471e+06 cell_area_um2=4.4883e+05 power_mw=67.176 setup_slack_ns=1.0849
   hold_slack_ns=0.096609 ir_drop_pct=1.13 die_aspect_ratio=1.005

Every physical and timing check passed: slack, electrical, clocks, sdc, constrained, exceptions, crossings,
equiv, rtl, structure, placement, routing, antenna, grid, IR drop (1.13% at the top), power (67.18 mW on the
workload), macros, DRC (0, main rules) and LVS. The failures by class:

- Function. Five of the sixteen bench runs fail: ``refill_phase`` and ``relock_refill`` on the bench's own
  refill schedule check ("no write schedule gives a refill of 9481 cycles from a half boundary"), and
  ``frame_slip``, ``valid_gate`` and ``sensor_reset`` on the history's assertion
  ``channel63_read_after_write``. Coverage and mutants stop on the first of them. Gate-level simulation
  fails all 22 runs, from random starts on the lane's assertion ``beam_chain_apart`` and on the same bench
  runs.
- Levels. The lane's whole run in this build failed on the same bench runs (24 passed; failed: bench,
  coverage, mutants, gatesim, record), and its layout checks all passed.
- Record. ``runs/signoff.csv`` has no row for either derivative level yet.

The design files named the two-lane bench package, so the bench did not build at first. They now name the
derivative's.

Our own checks
--------------

``make checks-patina_x4`` passes every script: DC current density (32 items), TopMetal2 spacing (0
violations), each lane in the chip's GDS equal to the lane's GDS (65 layers), IR drop over both levels (worst
VDD at ``u_lane3``, 12.86 mV to the pins and 0.45 mV inside, 1.166% against 3%), utilization 52.43%, the
sensor keep-out and the sensor's separate supply. ``make scan-sim-x4`` shifts all twelve chains and both of
the lane's, and ``make xprop-sim-x4`` finds no unknown control output after reset.

``make flat-timing-x4`` times the chip with the four lanes' netlists and sign-off's parasitics of both levels:

=======  =======  ========  =======
mode     corner   setup     hold
=======  =======  ========  =======
func     slow     +0.946    +0.269
func     fast     +1.733    +0.076
shift    slow     +2.660    +0.269
shift    fast     +2.101    +0.076
=======  =======  ========  =======

The worst paths are inside the lanes. Across the seams the flat hold is +0.313 ns and setup +5.864 ns, at
the fast and slow corners. The sensor interface has 270.1 ns of setup and 306.5 ns of hold.

Not run or open
---------------

- The kit's extra DRC rules were not run (as for every whole run at the top).
- The function failures above belong to the RTL and the benches, and the whole run was not repeated.
- The floorplan departs from the specification's abutted lanes, and the specification's floorplan section
  still describes them so.
- The taper read path's RTL change is proposed, not made.
