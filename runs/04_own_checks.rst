Own checks and their bad inputs
===============================

Each of our own scripts was run on the first routed build (runs 5 and 6) and
on a bad input made for it. A check passes only on exit 0, and a missing file
or an unread line fails.

========================  ===============================================  =================================================
check                     first routed build                               bad input and what it printed
========================  ===============================================  =================================================
IR drop over the levels   lane 0.37 mV inside (0.031%); no top figure,     top drop of 22.8 mV to ``u_lane2`` plus a lane
                          because the top's power workload failed          pin 16.8 mV down: ``FAIL VDD u_lane2 ... 39.60
                          (run 6), so the check failed on the missing      mV, 3.300% (at most 3.0%)``
                          file
DC current density        lane passes: worst 0.107 mA/um on Metal1         one lane Metal5 segment at 5 mA: ``FAIL VDD
                          (limit 1.0), 0.0071 mA per TopVia1 cut           Metal5: 2.5000 mA/um ... (at most 2.0)``
                          (limit 1.4); top fails on the missing file
TopMetal2 spacing         top: 289 polygons, 0 violations                  a 6 um strap 4 um from a line over 60 um: ``FAIL
                                                                           ... (1 violations, closest 4.00 um)``; a 50 um
                                                                           run passes and a 51 um run fails
Utilization and aspect    52.59%: 861,526 um2 of cells and 2,295,200 um2   core rows stretched: 47.94% against 52 +- 1
                          of SRAMs and sensor over a 6,002,108 um2 core;
                          die 3,090 um square, aspect 1.000
Sensor keep-out           no cell within 25 um; FAIL on the kit's metal    a cell moved 14 um from the sensor
                          fill over the sensor on Metal1 to Metal5
                          (about 10,000 um2 a layer); the GDS before
                          fill is clean
Sensor supply             passes: the analog nets hold only the analog     a TopMetal2 stripe across the core ring, and the
                          pads, their bond pads and the sensor's pins      north VSS pad pin tied to the sensor's ground:
                                                                           ``FAIL VDD: no shape meets the sensor supply``
Scan shift simulation     all 14 chains (2 of 335 in the lane, 12 of 570   one scan input tied low: ``FAIL patina chain 5
                          or 571 at the top) deliver 176 walking and       ... first known bit after 470 edges``; two scan
                          random bits after exactly their length           inputs swapped: 10 chains fail
Four-state reset          no X on any control output from two cycles       a lost reset on ``u_spi_target.miso_q``: 270
                          after reset; ``out_data`` zero; SPI reads ID     unknown samples on ``spi_miso``
Flat timing               func slow setup -1.062 (``spi_mosi``), func      ``clk`` tightened to 8.5 ns: func fast setup
                          hold -0.086 (``in_data``), shift slow setup      -1.436
                          -3.357 (``rst_n`` bound), shift hold -1.179;
                          paths inside the lanes +0.629 setup, +0.134
                          hold
Lanes in the chip's GDS   release 1.0's build: ``FAIL bf_lane: layer       one Metal2 path of the lane moved by 0.05 um:
                          235/4 in the chip is missing from the lane``;    ``FAIL bf_lane: 10/0 differs in 1 places``
                          release 1.1: 65 layers, 0 differences (check
                          added at release 1.1)
========================  ===============================================  =================================================

The clock-path slew script that the requirements ask for where the SDC limits
clock-path slew was not written, because no constraint file sets
``set_max_transition``.

Two findings came from these runs. The kit's fill script does not leave the
sensor's outline empty, and the top's power workload failed because run 6 was
made on RTL from before the output gate fix. Both are fixed in the next top
run.
