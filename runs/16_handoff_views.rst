Hand-off views
==============

We rebuilt the hand-off views from the clean build of the current main, whose
layout sources equal those of commit ``cdc00e0``, together with the whole
sign-off runs of both levels in that build. Nothing was placed or routed again.
``make -n views`` lists only the pad list script and copies.

Parasitics
----------

The old ``views`` target copied one extraction under three corner names: the
lane's nominal extraction from its view sessions, and the top's ``final.spef``.
Sign-off extracts each corner with its own RC, so the views now copy
``parasitics/<corner>.spef`` of each level's whole run, and stop if a run is
missing or names another GDS in its report::

   views: /var/cache/patina/views3/no_run/report.json is missing, so make signoff has not run on ...
   views: the sign-off run in .../signoff/bf_lane is not of .../patina/final.gds

=====================  ==============================  ==================================
view                   before                          after
=====================  ==============================  ==================================
``bf_lane_slow.spef``  nominal, ``C_UNIT 1 PF``        sign-off slow, ``C_UNIT 1.12 PF``
``bf_lane_fast.spef``  the same file as slow           sign-off fast, ``C_UNIT 0.88 PF``
``patina_slow.spef``   ``final.spef``, ``1 PF``        sign-off slow, ``C_UNIT 1.12 PF``
``patina_fast.spef``   the same file as slow           sign-off fast, ``C_UNIT 0.88 PF``
``make views``         reran ``make layout`` first     copies only, after ``make signoff``
=====================  ==============================  ==================================

The lane's view logs read one corner's libraries each (``views_fast.log``
reads only the fast cell and SRAM Liberty). The sensor's views have no
generator and are copied as committed sources.

Pad list
--------

``flow/pad_list.py`` on the top's final DEF found 64 pads and 64 bond pads.
Against the committed interface document it fails::

   MISMATCH north: signal pads in the layout are ts_avdd ts_avss spi_sclk spi_cs_n spi_mosi spi_miso irq,
   and in the pinout spi_sclk spi_cs_n spi_mosi spi_miso irq ts_avdd ts_avss

The floorplan puts the analog pair at the west end of the north edge, under the
sensor, and the Pads table lists it last on that edge. The table does not say
that its rows are in pad order, so the pinout needs its north rows reordered
and a sentence that gives the order (west and east from south to north, north
and south from west to east, bus bits ascending). With that change the script
passes::

   wrote .../patina/patina_pads.csv: west 20, east 24, north 11, south 9, 64 pads, pinout agrees

To see the check fail, we swapped the ``in_clk`` and ``in_frame`` rows in a
copy of that pinout::

   MISMATCH west: signal pads in the layout are in_clk in_frame in_data[0] ..., and in the pinout
   in_frame in_clk in_data[0] ...
   1 mismatches between .../patina/final.def and .../interface_swapped.rst; .../patina_pads.csv not written

The committed ``views/patina_pads.csv`` is the list written with the reordered
pinout. ``signoff run signoff/patina.toml --only rebuilt`` passed on it
(``1 of 1 items passed``) and failed after one coordinate of the built list was
changed (``views/patina_pads.csv: differs from .../patina/patina_pads.csv``).

Clock trees
-----------

``make clock-tree`` ran at both levels and both corners in about two seconds.
The first version took every register that ``all_registers -clock clk``
returned, which counted the ``in_clk`` registers behind the clock mux for
``clk`` too and gave 1.111 ns of skew at the top. It now counts a register only
for the clocks that reach its pin under case analysis:

===============================  =======================  =======================
``clk`` at ``patina``, slow      before                   after
===============================  =======================  =======================
registers                        4,168                    4,033
insertion min / mean / max (ns)  1.423 / 2.364 / 2.534    2.316 / 2.378 / 2.534
skew (ns)                        1.111                    0.218
===============================  =======================  =======================

``out_clk`` reaches no register, and the script then follows its source
through the pad to the ``out_clk`` port. A copy of the lane's constraints with
an added clock on ``lane_id`` failed as it should::

   Error: clock_tree_report.tcl, 120 clocks without sinks: stray

Not run
-------

- ``make signoff`` and ``make views`` from a clean checkout. The views were
  copied from the existing build and sign-off runs.
- A timing run of the handed-off netlists, SPEF and SDC on their own.
- The per-corner sensor slacks in the integration notes are read from the
  ``make flat-timing`` logs of the same build (func, slow setup 269.636 ns and
  hold 307.150 ns, fast setup 272.699 ns and hold 306.450 ns). The sign-off
  record of commit ``cdc00e0`` gives the worst of each.
