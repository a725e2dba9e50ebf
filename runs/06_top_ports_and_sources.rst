Top: pad ports on Metal5 and power sources at the pads
======================================================

The routing check stopped on the first read of the layout, and the grid check found two supply nets with no
way in::

   error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm clk
   fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 1023.000 65.000 um, ...
   fail fed/ts_avdd_sensor: has no block pin (define_pdn_grid -pins) and no power.sources

Cause. The floorplan made each port with ``place_io_terminals */pad``, whose pattern matches both the I/O
cell's ``pad`` pin and the bond pad's, so every port got two terminals, both on the top layer of those pins
(TopMetal2). The router reads one terminal a port, and the limits allow no signal net, ports included, above
Metal5.

Fix. The I/O cell's ``pad`` pin strip and the bond pad both carry Metal2 to TopMetal2 over their whole area,
so the floorplan now redraws each signal port as one Metal5 shape over the bond pad and the 3 um strip of
the cell's pin that it abuts. The port adds no metal and joins both pins. Supply ports keep their
TopMetal2 terminals at the bond pads (TopMetal2 is the supply limit).

Power sources. ``[power] sources`` now lists every supply net:

- VDD and VSS at the points where the core ring's TopMetal2 straps meet the pad ring on the west and east
  edges (10 and 12 points). The I/O cells join every pad's core supply bus by abutment, so these are the
  places where the core supply pads' current enters the grid.
- IOVDD and IOVSS at the bond pads of their six pads each.
- ``ts_avdd_sensor`` and ``ts_avss_sensor`` on the Metal2 wire where it leaves each analog pad's ``padres``
  pin.

Note that ``add_pdn_ring -connect_to_pads`` draws no strap on the north and south edges and none at the
east and west core supply pads themselves, so those four VDD and four VSS pads reach the core ring only
through the pad ring. The ``ir`` check, not run here, will show whether that matters.

=============================  ==========================  =====================
item                           before                      after
=============================  ==========================  =====================
routing                        error (DRT-0302), 44 nets   6 of 6 items pass
                               above Metal5
grid                           2 nets not fed              all items pass
terminals per signal port      2 (TopMetal2)               1 (Metal5, 70 x 73 um)
=============================  ==========================  =====================

Run: ``signoff run signoff/patina.toml -D build=... --only slack,electrical,clocks,placement,macros,grid,routing,antenna``.
Placement, macros, antenna, clocks and electrical passed as before, and their pending rows were removed. Not
checked here: ir, drc and lvs.
