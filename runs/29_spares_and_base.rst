Spare cells and the release 1.3 base
====================================

Release 1.3 builds a base that can take a fix in metal alone. The RTL is that
of release 1.2. Every level gets clusters of spare cells at the end of the
scan stage, the two-lane chip's ``weight_gen`` moves into a region in the
south of the west column, and ``spi_target`` and ``reg_file`` of both products
move into a region under the SPI pads. The figures below come from the base
build made with ``make layout`` and ``make layout-x4`` at ``THREADS=8`` on
``273dfae`` and from a second build of the same layout inputs from scratch,
whose final DEFs are byte for byte the same.

Spares
------

Each cluster holds 16 cells (247 um²), named ``spare_cNN_KIND_I``. Their
centres come from k-means over the level's register positions, with a cluster
added wherever a register lies more than 230 um from every centre, which keeps
20 um of the 250 um reach for legalization.

===============  ========  ======  ===================  ===================================
level            clusters  spares  farthest register    ``make targets-LEVEL`` (scanned DEF)
===============  ========  ======  ===================  ===================================
``bf_lane``      7         1.68%   162.1 um             156 passed, 0 failed
``patina``       30        1.56%   168.6 um             100 passed, 0 failed
``bf_lane_x4``   7         1.68%   142.5 um             270 passed, 0 failed
``patina_x4``    31        1.53%   185.2 um             105 passed, 0 failed
===============  ========  ======  ===================  ===================================

The target script was seen failing on four bad scanned DEFs of ``bf_lane``:

::

  FAIL clusters numbered without a gap from c00 (1 missing, first c03)
  FAIL 6 of 7 spare clusters complete and placed (first short: c02)
  FAIL no spare register on a scan chain (1 found)
  FAIL ... (1 wrong, first: spare_c00_reg_0/CLK not on clk)

The last case was real once. The first version hung the spare registers at
the tops on the most loaded clock net, which was the weight generator's gated
clock, so a fix register would have captured only while the generator ran.
The spares now take ``clk`` ahead of every clock gate, and the script checks
it. The scan stage took about 25 s more at a top, so CI, which builds it for
the targets, takes about a minute more.

``make scan-sim`` and ``make scan-sim-x4`` pass on the base, with chain
lengths unchanged (465 and 466 at the two-lane top, 593 and 594 at the
derivative's), since no spare is on a chain.

Netlists and routing
--------------------

The lanes' netlists are byte for byte those of release 1.2. The tops'
netlists differ (19,997 cells against 19,983 at two lanes), because the lanes'
timing views changed with their spares. ``tools/equiv_netlists.sh`` proves
both tops equal to release 1.2's register by register, and reports
``NOT-EQUIVALENT`` with one NAND2 changed to NOR2.

Both tops first left a few gcell edges one track over in global routing. At
the two-lane top the generator's region stops 20 um short of the gap between
the history banks and is drawn at 68% density, and Metal2 and Metal3 keep 60%
of their capacity. The derivative's Metal2 keeps 65%. Where the router still
stops with edges over capacity, the route stage now anneals the placement for
routing room and routes again, up to three rounds. The two-lane top took two
rounds and the derivative one, and every level then routed with no overflow
and no DRC violation.

Figures
-------

Cells and area are the standard cells of the level's own final DEF, spares
included. Setup is at the slow corner and hold at the fast corner, from the
flow's final report.

===============  =================  ===================  =======================  ===========================
level            cells              cell area um²        wire um                  setup / hold ns
===============  =================  ===================  =======================  ===========================
``bf_lane``      7,407 → 7,501      105,790 → 107,247    406,003 → 404,441        1.497/0.059 → 1.175/0.060
``patina``       24,067 → 24,960    450,668 → 466,972    1,435,568 → 1,910,303    0.668/0.087 → 1.205/0.029
``bf_lane_x4``   7,017 → 7,085      105,406 → 107,002    326,700 → 326,991        0.924/0.077 → 0.868/0.073
``patina_x4``    24,028 → 24,846    452,158 → 460,213    1,788,702 → 2,003,944    0.753/0.098 → 1.275/0.069
===============  =================  ===================  =======================  ===========================

- Cells and area grow by the spares (112, 480, 112 and 496 cells) and, at the
  tops, by the buffers of the longer routes.
- The tops' wire grows by 33% (two lanes) and 12% (four lanes). The growth is
  spread over many nets (285 nets of the two-lane top grew by more than
  1 mm), and we did not trace it net by net. Nothing else changed, so we put
  it down to the two moves. The register file's outputs and the taper port
  now run from the north band to the generator's region in the south-west,
  and at two lanes the generator's region is packed below the gap between the
  history banks.
- The lanes' setup fell by 0.32 ns (two lanes) and 0.06 ns (four lanes). The
  worst path is still the ``rst_n`` recovery, and it moved with the spare
  clusters in the channel.
- The two-lane top's hold at the fast corner fell to +0.029 ns, on the path
  from ``u_weight_gen.locked_last_q`` to the divider's ``done`` register,
  below the flow's 0.1 ns repair margin. Sign-off's timing passed with the
  same figure.

The ``spi_cs_n`` recovery and the sensor's surroundings, which the moves were
for, from ``signoff run --only timing`` on each top and from
``flow/sensor_neighbourhood.py``:

=================================================  ===============  ===============  ===============
figure                                             release 1.1      release 1.2      release 1.3 base
=================================================  ===============  ===============  ===============
``spi_cs_n`` recovery, slow corner, two lanes      +1.280 ns        +0.669 ns        +1.205 ns
``spi_cs_n`` recovery, slow corner, four lanes     n/a              +0.753 ns        +1.274 ns
signal wire near the sensor, two lanes             62,678 um        16,995 um        9,144 um
signal wire near the sensor, four lanes            n/a              7,185 um         16,347 um
=================================================  ===============  ===============  ===============

The sensor figure is the signal wire in the 100 um band around the sensor's
keep-out. Release 1.2's two figures were measured again on its release build
for this table (the 4,056 um of the derivative was its first build). At four
lanes the figure doubled, because the SPI region under the pads sits beside
the sensor in the north band. It stays a quarter of release 1.1's two-lane
figure.
