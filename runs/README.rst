Runs
====

Each row is one run of the flow from a clean build folder. Setup slack is the
worst at the slow corner and hold the worst at the fast corner, with ideal
clocks until the clock tree exists and with sign-off's own extraction in the
whole runs. Area is the standard-cell area of the level's own cells, without
macros. DRC counts the sign-off deck's markers. The records beside this file
give the paths, causes and fixes behind the rows, and ``signoff/`` holds the
verdict lines of the whole runs. ``signoff.csv`` holds the figures that
``record`` compares with. The lanes' rows are of release 1.3's runs (run
record *Release 1.3*), whose lanes releases 1.4 and 1.5 keep. The tops' rows
are of run 48, the new layout of release 1.5, except their power and bench
rows, which are release 1.3's (run 44, run record *Release 1.3, second run*).

Runs 1 to 9 are of the first four-lane build, whose size decided the change to
two lanes. From run 10 on the chip has two lanes of four banks. From run 29 on
the rows of levels ``patina_x4`` and ``bf_lane_x4`` are of the four-lane
derivative, which shares every unit with the two-lane chip.

===  =============  ===============================  ========  ========  ======  ========  ============  ========  ===========================================================
run  level          stage reached                    WNS (ns)  TNS (ns)  hold    overflow  DRC           area um2  record
===  =============  ===============================  ========  ========  ======  ========  ============  ========  ===========================================================
1    bf_lane        global placement                 +1.089    0         -0.27   0.099     n/a           94,900    ``01_first_placement.rst``
1    patina         synthesis (stopped)              n/a       n/a       n/a     n/a       n/a           n/a       ``01_first_placement.rst``
2    patina         global placement                 -3.97     -15.8     n/a     0.100     n/a           n/a       ``01_first_placement.rst``
3    patina         placement, repair                -0.91     -23.9     n/a     0.100     n/a           n/a       ``01_first_placement.rst``
4    bf_lane        placement, repair                +0.99     0         -0.27   0.099     n/a           94,900    ``01_first_placement.rst``
4    patina         placement, repair                -0.85     -20.4     -0.21   0.100     n/a           443,300   ``01_first_placement.rst``
5    bf_lane        GDS, layout checks               +0.897    0         +0.064  0         0 (router)    n/a       ``02_lane_to_gds.rst``
6    patina         GDS, layout checks               -0.978    n/a       -1.085  0         0 (router)    n/a       ``03_top_to_gds.rst``
7    patina         GDS, both modes repaired         +0.067    0         +0.091  0         0 (router)    n/a       ``05_top_both_modes.rst``, ``06_top_ports_and_sources.rst``
8    patina         GDS, first DRC and LVS           +0.067    0         +0.091  0         not finished  n/a       ``07_top_decks.rst``
9    bf_lane        whole sign-off, SIGNOFF PASS     +1.530    0         +0.070  0         0             100,462   ``08_first_whole_runs.rst``
9    patina         whole sign-off, FAIL (drc, lvs)  +0.067    0         +0.091  0         104           464,073   ``08_first_whole_runs.rst``
10   bf_lane        two lanes, GDS                   +1.156    0         +0.050  0         0 (router)    106,424   ``09_two_lane_layout.rst``
10   patina         two lanes, GDS, sign-off timing  +0.031    0         +0.063  0         0 (router)    463,022   ``09_two_lane_layout.rst``
11   patina         region variants, global route    -1.268    n/a       n/a     0 to 626  n/a           n/a       ``09_two_lane_layout.rst``
12   patina         four-lane copy, fill and margin  n/a       n/a       n/a     n/a       0 (density)   n/a       ``10_seal_ring_and_fill.rst``
13   bf_lane        whole sign-off, SIGNOFF PASS     +1.553    0         +0.068  0         0             106,424   ``11_two_lane_whole_runs.rst``
13   patina         whole sign-off, FAIL (drc)       +0.031    0         +0.063  0         28            463,022   ``11_two_lane_whole_runs.rst``
14   bf_lane        whole sign-off, SIGNOFF PASS     +1.553    0         +0.068  0         0             106,424   ``12_two_lane_signoff.rst``
14   patina         whole sign-off, SIGNOFF PASS     +0.031    0         +0.063  0         0             463,022   ``12_two_lane_signoff.rst``
15   patina         taper table moved, global route  +0.026    0         +0.091  0         n/a           n/a       ``13_taper_table.rst``
16   patina         divider clocks, tree to GDS      +0.084    0         +0.060  0         0 (router)    n/a       ``14_gated_clocks.rst``
17   patina         flow extraction, finish stage    +0.028    0         +0.066  0         n/a           n/a       ``15_extraction_and_overflow.rst``
18   patina         extra DRC rules, drc alone       n/a       n/a       n/a     n/a       64 (Pad.dR)   n/a       ``17_extra_drc_rules.rst``
19   bf_lane        whole sign-off, SIGNOFF PASS     +1.558    0         +0.048  0         0             106,650   ``18_release.rst``
19   patina         whole sign-off, SIGNOFF PASS     +0.034    0         +0.082  0         0             452,810   ``18_release.rst``
20   bf_lane        release, SIGNOFF PASS            +1.558    0         +0.048  0         0             106,650   ``18_release.rst``
20   patina         release, SIGNOFF PASS            +0.034    0         +0.082  0         0             452,810   ``18_release.rst``
21   patina         SPI window, tree to finish       +1.034    0         +0.084  0         n/a           n/a       ``19_spi_window.rst``
22   bf_lane        Liberty change, whole sign-off   +1.498    0         +0.059  0         0             105,790   ``21_release_1_1.rst``
22   patina         pad ring in, FAIL (drc, record)  +1.280    0         +0.079  0         1 (AFil.g)    452,280   ``20_pad_ring.rst``
23   patina         extra DRC rules, drc alone       n/a       n/a       n/a     n/a       1 (AFil.g)    n/a       ``20_pad_ring.rst``
24   patina         band fill, drc alone             n/a       n/a       n/a     n/a       9 (AFil.c)    n/a       ``20_pad_ring.rst``
25   patina         fill clear of corners, drc       n/a       n/a       n/a     n/a       0             n/a       ``20_pad_ring.rst``
26   bf_lane        whole sign-off, SIGNOFF PASS     +1.498    0         +0.059  0         0             105,790   ``21_release_1_1.rst``
26   patina         whole sign-off, SIGNOFF PASS     +1.280    0         +0.079  0         0             452,280   ``21_release_1_1.rst``
27   bf_lane        release, SIGNOFF PASS            +1.498    0         +0.059  0         0             105,790   ``21_release_1_1.rst``
27   patina         release, SIGNOFF PASS            +1.280    0         +0.079  0         0             452,280   ``21_release_1_1.rst``
28   patina         extra DRC rules, drc alone       n/a       n/a       n/a     n/a       0             n/a       ``21_release_1_1.rst``
29   bf_lane_x4     whole sign-off, FAIL (bench)     +0.945    0         +0.077  0         0             105,410   ``23_derivative_top.rst``
29   patina_x4      whole sign-off, FAIL (bench)     +1.085    0         +0.097  0         0             448,828   ``23_derivative_top.rst``
30   bf_lane_x4     stand-in RTL, layout checks      +0.739    0         +0.066  0         0             99,603    ``22_four_lane_lane.rst``
31   bf_lane_x4     lane RTL, layout checks          +0.945    0         +0.077  0         0             105,410   ``22_four_lane_lane.rst``
32   bf_lane_x4     whole sign-off, FAIL (bench)     +0.945    0         +0.077  0         0             105,410   ``22_four_lane_lane.rst``
33   bf_lane        shared units, whole sign-off     +1.498    0         +0.059  0         0             105,790   ``24_two_lane_shared_units.rst``
33   patina         shared units, whole sign-off     +1.280    0         +0.079  0         0             452,280   ``24_two_lane_shared_units.rst``
34   bf_lane_x4     whole sign-off, SIGNOFF PASS     +0.945    0         +0.077  0         0             105,406   ``25_derivative_signoff.rst``
34   patina_x4      whole sign-off, SIGNOFF PASS     +1.085    0         +0.097  0         0             448,828   ``25_derivative_signoff.rst``
35   patina_x4      extra DRC rules, drc alone       n/a       n/a       n/a     n/a       0             n/a       ``27_derivative_handoff.rst``
36   bf_lane        release 1.2, SIGNOFF PASS        +1.498    0         +0.059  0         0             105,790   ``28_release_1_2.rst``
36   patina         release 1.2, SIGNOFF PASS        +0.669    0         +0.086  0         0             450,668   ``28_release_1_2.rst``
36   bf_lane_x4     release 1.2, SIGNOFF PASS        +0.945    0         +0.077  0         0             105,406   ``28_release_1_2.rst``
36   patina_x4      release 1.2, SIGNOFF PASS        +0.753    0         +0.098  0         0             452,158   ``28_release_1_2.rst``
37   patina         extra DRC rules, drc alone       n/a       n/a       n/a     n/a       not finished  n/a       ``28_release_1_2.rst``
37   patina_x4      extra DRC rules, drc alone       n/a       n/a       n/a     n/a       0             n/a       ``28_release_1_2.rst``
38   bf_lane        1.3 base, spares, routed         +1.175    0         +0.060  0         0 (router)    107,247   ``29_spares_and_base.rst``
38   patina         1.3 base, spares, regions        +1.205    0         +0.029  0         0 (router)    466,972   ``29_spares_and_base.rst``
38   bf_lane_x4     1.3 base, spares, routed         +0.868    0         +0.073  0         0 (router)    107,002   ``29_spares_and_base.rst``
38   patina_x4      1.3 base, spares, SPI region     +1.275    0         +0.069  0         0 (router)    460,213   ``29_spares_and_base.rst``
39   patina         metal fix, routed                +1.187    0         +0.029  0         0 (router)    466,972   ``30_metal_fix.rst``
39   patina_x4      metal fix, routed                +1.272    0         +0.069  0         0 (router)    460,213   ``30_metal_fix.rst``
40   bf_lane        release 1.3, SIGNOFF PASS        +1.175    0         +0.060  0         0             107,247   ``31_release_1_3.rst``
40   patina         release 1.3, SIGNOFF FAIL (drc)  +1.205    0         +0.029  0         1 (M2Fil.h)   466,972   ``31_release_1_3.rst``
40   patina_fix     release 1.3, SIGNOFF FAIL (drc)  +1.188    0         +0.030  0         1 (M2Fil.h)   466,972   ``31_release_1_3.rst``
40   bf_lane_x4     release 1.3, SIGNOFF PASS        +0.868    0         +0.073  0         0             107,002   ``31_release_1_3.rst``
40   patina_x4      release 1.3, SIGNOFF FAIL (ant)  +1.274    0         +0.069  0         0             460,213   ``31_release_1_3.rst``
40   patina_x4_fix  release 1.3, stopped unfinished  +1.272    0         +0.069  0         n/a           460,213   ``31_release_1_3.rst``
41   patina         extra rules: no extra marker     n/a       n/a       n/a     n/a       1 (M2Fil.h)   n/a       ``31_release_1_3.rst``
42   patina         mends: fill only, GDS            +1.205    0         +0.029  0         0 (router)    466,972   ``32_base_mends.rst``
42   patina_x4      mends: lane antenna copy, GDS    +1.275    0         +0.069  0         0 (router)    460,213   ``32_base_mends.rst``
43   bf_lane        1.3 run of 80a4a67, PASS         +1.175    0         +0.060  0         0             107,247   ``33_release_1_3_second.rst``
43   patina         1.3 run of 80a4a67, FAIL (grid)  +1.205    0         +0.029  0         118 (grid)    466,972   ``33_release_1_3_second.rst``
44   bf_lane        release 1.3, SIGNOFF PASS        +1.175    0         +0.060  0         0             107,247   ``33_release_1_3_second.rst``
44   patina         release 1.3, SIGNOFF PASS        +1.205    0         +0.029  0         0             466,972   ``33_release_1_3_second.rst``
44   patina_fix     release 1.3, SIGNOFF PASS        +1.188    0         +0.030  0         0             466,972   ``33_release_1_3_second.rst``
44   bf_lane_x4     release 1.3, SIGNOFF PASS        +0.868    0         +0.073  0         0             107,002   ``33_release_1_3_second.rst``
44   patina_x4      release 1.3, SIGNOFF PASS        +1.274    0         +0.069  0         0             460,213   ``33_release_1_3_second.rst``
44   patina_x4_fix  release 1.3, SIGNOFF PASS        +1.272    0         +0.069  0         0             460,213   ``33_release_1_3_second.rst``
45   patina_x4      extra DRC rules, drc alone       n/a       n/a       n/a     n/a       0             n/a       ``34_extra_drc_1_3.rst``
45   patina_fix     extra DRC rules, drc alone       n/a       n/a       n/a     n/a       0             n/a       ``34_extra_drc_1_3.rst``
45   patina_x4_fix  extra DRC rules, drc alone       n/a       n/a       n/a     n/a       0             n/a       ``34_extra_drc_1_3.rst``
45   patina         extra DRC rules, drc alone       n/a       n/a       n/a     n/a       0             n/a       ``34_extra_drc_1_3.rst``
46   bf_lane        working build, SIGNOFF PASS      +1.175    0         +0.060  0         0             107,247   ``35_release_1_4.rst``
46   bf_lane_x4     working build, SIGNOFF PASS      +0.868    0         +0.073  0         0             107,002   ``35_release_1_4.rst``
46   patina         working build, SIGNOFF FAIL      +1.044    0         +0.039  0         0             476,202   ``35_release_1_4.rst``
46   patina_x4      working build, layout checks     +0.964    0         +0.078  0         n/a           461,148   ``35_release_1_4.rst``
47   bf_lane        release 1.4, SIGNOFF PASS        +1.175    0         +0.060  0         0             107,247   ``35_release_1_4.rst``
47   patina         release 1.4, SIGNOFF PASS        +1.044    0         +0.039  0         0             476,202   ``35_release_1_4.rst``
47   bf_lane_x4     release 1.4, SIGNOFF PASS        +0.868    0         +0.073  0         0             107,002   ``35_release_1_4.rst``
47   patina_x4      release 1.4, SIGNOFF PASS        +0.964    0         +0.078  0         0             461,148   ``35_release_1_4.rst``
48   patina         working build, timing, layout    +1.123    0         +0.038  0         n/a           467,308   ``36_release_1_5.rst``
48   patina_x4      working build, timing, layout    +0.924    0         +0.053  0         n/a           461,128   ``36_release_1_5.rst``
49   bf_lane        release 1.5, SIGNOFF PASS        +1.175    0         +0.060  0         0             107,247   ``36_release_1_5.rst``
49   patina         release 1.5, SIGNOFF PASS        +1.123    0         +0.038  0         0             467,308   ``36_release_1_5.rst``
49   bf_lane_x4     release 1.5, SIGNOFF PASS        +0.868    0         +0.073  0         0             107,002   ``36_release_1_5.rst``
49   patina_x4      release 1.5, SIGNOFF PASS        +0.924    0         +0.053  0         0             461,128   ``36_release_1_5.rst``
50   patina         extra DRC rules, drc only        n/a       n/a       n/a     n/a       0             n/a       ``36_release_1_5.rst``
50   patina_x4      extra DRC rules, drc only        n/a       n/a       n/a     n/a       0             n/a       ``36_release_1_5.rst``
===  =============  ===============================  ========  ========  ======  ========  ============  ========  ===========================================================

Our own checks and the bad inputs that each was seen to fail on are in
``04_own_checks.rst``. The hand-off views, pad list and clock-tree report are
in ``16_handoff_views.rst``, the derivative's in
``27_derivative_handoff.rst``, and release 1.3's views and clock trees in
``34_extra_drc_1_3.rst``.
