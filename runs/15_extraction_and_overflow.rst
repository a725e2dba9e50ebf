Pad port extraction and the global-route overflow stop
======================================================

Both changes were run on a copy of the release build (commit ``8cc5351``, layout of ``cdc00e0``) in a build
folder of its own. The layout itself is unchanged: ``final.def`` and ``final.v`` of the top are byte for byte
the release's.

Pad port extraction
-------------------

The flow's extracted report showed the top's worst setup at -1.362 ns, with ``spi_cs_n`` 1.84 ns late at
its own port, where sign-off passes. The port net of every pad is drawn as follows:

- the pad cell's ``pad`` pin is a 70 x 3 um strip on Metal2 to TopMetal2 along the cell's outer edge,
- the 70 x 70 um bond pad abuts that strip, and its LEF gives the same square as pin and as obstruction on
  Metal2 to TopMetal2 (its GDS is one stack of plates joined by via arrays),
- the port is one Metal5 shape over the bond pad and the strip, and no wire is routed on the net.

The flow's SPEF gave each of the 44 port nets 1.64 pF of wire capacitance and no resistance. Taking parts off
one net in a scratch session showed where it comes from: 0.41 pF for the port shape and 1.23 pF for the bond
pad's pin, both booked against the bond pad's obstructions, which are the same metal. Sign-off's SPEF has no
entry for these nets, so they carry the pad cells' pin capacitance alone (233 fF on ``spi_cs_n``). Sign-off is
right to within the bond pad's own plate capacitance, which neither extraction sees. From the technology
LEF's Metal2 figures that is about 0.1 pF a pad.

The finish stage now takes the port shapes and the bond pads' pins off the port nets after the layout is
written and before extraction. ``spi_cs_n`` then has the same delays as at sign-off::

   flow       0.233 pF   0.246 ns   47.746 v spi_cs_n (in)    0.784 ns  u_pad_spi_cs_n/p2c
   sign-off   0.233 pF   0.246 ns   47.746 v spi_cs_n (in)    0.785 ns  u_pad_spi_cs_n/p2c

Worst slack of each path group in the functional mode, the flow's extraction against sign-off's
(``signoff run signoff/patina.toml -D build=BUILD --only timing -j 4``, which passed, setup +0.031 ns and
hold +0.063 ns). The flow's figures come from ``report_checks -format end`` on ``final.odb`` with the old and
the new ``final.spef``:

================  ===========  ==========  ==========  ===========  ==========  ==========
group             setup, slow  old flow    new flow    hold, fast   old flow    new flow
                  sign-off                             sign-off
================  ===========  ==========  ==========  ===========  ==========  ==========
spi_sclk          +0.031       -1.362      +0.002      +0.169       +0.117      +0.167
asynchronous      +1.512       +0.130      +1.494      +0.374       +0.378      +0.378
path delay        +3.944       +2.927      +4.001      n/a          n/a         n/a
out_clk_pin       +6.930       +6.789      +6.912      +38.047      +38.041     +38.014
in_clk            +7.077       +7.042      +7.197      +0.160       +0.156      +0.156
clk               +1.780       +1.520      +1.520      +0.076       +0.059      +0.059
ts_clk            +272.737     +272.730    +272.730    +307.326     +307.314    +307.314
================  ===========  ==========  ==========  ===========  ==========  ==========

We hold the flow to sign-off within 30 ps of worst slack per path group. The groups that the pads touch
(``spi_sclk``, asynchronous, ``out_clk_pin``) now meet that. Three groups do not, and the pads are not the
cause, because their worst paths start and end inside the core:

- ``clk`` setup is 260 ps worse in the flow, before and after the change,
- ``in_clk`` setup is 120 ps better in the flow (a path from the weight generator's delay registers),
- the ``path delay`` group is 57 ps better in the flow.

The two extractions read the same rules file. Sign-off scales capacitance by 1.12 and 0.88 at the slow and fast corners,
sets its own via resistance and reads the platform's copy of the cell Liberty. The section on core paths
below separates them.

Global-route overflow
---------------------

The router goes on to detailed routing when global routing ends with overflow. The route stage now checks
the router's final congestion table after the full global route, and its congestion report after the
incremental route that follows repair. On overflow it prints the count of edges and the overflow of each
layer, and exits with status 1 before detailed routing. A route without the table also stops the stage.

The stop was seen on a scratch copy of the lane's settings with the layer adjustments raised to 0.95, 0.95,
0.9 and 0.9, run on the release's ``5_cts.odb``::

   ERROR: global route overflow after global routing: 8517 gcell edges over capacity, overflow in tracks
   Metal2 3417, Metal3 13006, Metal4 6461, Metal5 14201, listed in .../6_route_congestion.rpt.
   Detailed routing is not started.

The release top stops as well when its route stage is run again with unchanged inputs. One Metal2 edge near
(554, 2232) um is one track over its adjusted capacity after both global routes, and free tracks remain
there. The release routed it without a DRC marker::

   ERROR: global route overflow after global routing: 1 gcell edges over capacity, overflow in tracks
   Metal2 1, listed in .../6_route_congestion.rpt. Detailed routing is not started.

Core paths against sign-off
---------------------------

We timed the ``clk`` group's worst endpoint (``u_weight_gen.u_multiplier.upper_q[27]``) in both sessions
with the full clock path expanded. Clock reconvergence pessimism removal is on in both, and both read the
same 5% derates from the constraints. Sign-off credits 0.285 ns of common clock path, the flow 0.331 ns. The
data path was 0.26 ns longer in the flow, with larger pin loads on every net::

   flow       16.9 fF   0.4138 ns   last_q/Q    70.1 fF   0.4820 ns   fanout9878/X
   sign-off   16.1 fF   0.4108 ns   last_q/Q    62.0 fF   0.4441 ns   fanout9878/X

We then swapped one input at a time in the flow's own session on the same layout. With sign-off's Liberty
and sign-off's three SPEF files the flow reproduced sign-off's worst slack of every group to within 11 ps.
This left three causes:

- The flow read the kit's cell Liberty (revision 0.1.4) and sign-off reads the platform's copy (0.1.3). The
  kit's revision has larger pin capacitances and slower arcs. This alone made ``clk`` 0.30 ns worse.
- The flow's extraction was nominal at both corners. Sign-off scales capacitance by 1.12 at the slow corner and
  0.88 at the fast one.
- The technology LEF gives a resistance for ``Cont`` alone, so the flow's extractor left the other cuts at zero.
  Sign-off sets 20 ohms for Via1 to Via4, 4 ohms for TopVia1 and 2.2 ohms for TopVia2.

The corners script now reads the platform's copy of the cell Liberty, which every stage uses, and it holds
the cut resistances and the capacitance factors. The finish stage sets the cut resistances before extraction,
writes the nominal ``final.spef`` as before, and gives each corner a copy whose ``C_UNIT`` header carries the
corner's factor. The extractor has no capacitance factor of its own. Each copy is read for every scene of
its corner, the scan shift scenes included. A SPEF without a plain ``C_UNIT`` line stops the stage, which
was seen on a header without one.

Worst slack of each functional path group, setup at the slow corner and hold at the fast one. Sign-off's
figures are from the run above. The other columns come from the flow's session on the top's ``final.odb``:

================  ========  ==========  ==========  =========  ==========  ==========
group             sign-off  old flow    Liberty     + vias     + C scale   difference
================  ========  ==========  ==========  =========  ==========  ==========
setup
clk               +1.780    +1.520      +1.823      +1.813     +1.706      -0.074
in_clk            +7.077    +7.197      +7.225      +7.185     +7.077      0.000
path delay        +3.944    +4.001      +4.004      +4.000     +3.938      -0.006
asynchronous      +1.512    +1.494      +1.519      +1.519     +1.508      -0.004
spi_sclk          +0.031    +0.002      +0.021      +0.027     +0.028      -0.003
out_clk_pin       +6.930    +6.912      +6.960      +6.984     +6.972      +0.042
ts_clk            +272.737  +272.730    +272.759    +272.758   +272.741    +0.004
hold
clk               +0.076    +0.059      +0.079      +0.075     +0.078      +0.002
in_clk            +0.160    +0.156      +0.163      +0.160     +0.161      +0.001
asynchronous      +0.374    +0.378      +0.408      +0.388     +0.377      +0.003
spi_sclk          +0.169    +0.167      +0.172      +0.171     +0.170      +0.001
out_clk_pin       +38.047   +38.014     +38.031     +37.989    +38.023     -0.024
ts_clk            +307.326  +307.314    +307.330    +307.329   +307.325    -0.001
================  ========  ==========  ==========  =========  ==========  ==========

The finish stage's own reports on the same layout agree with the last column. Its worst setup is +0.028 ns
(sign-off +0.031) and its worst hold +0.066 ns, in scan shift (sign-off +0.063). The shift mode's worst
setup is +1.93 ns (sign-off +1.954).

Two groups stay outside 30 ps:

- ``clk`` setup is 74 ps pessimistic. The clock paths now agree to 3 ps, with a reconvergence credit of
  0.285 ns in both. The rest is in the data path, because the flow's extractor gives about 3% more
  capacitance than sign-off's on the same rules file (the median net is 6.5% higher, the two-pin nets 3.7%).
  No OpenROAD command of the flow's session changes this. The extractor's older engine version gives 1.4% more
  capacitance in total and leaves 54 ps here, but that setting would be a tool command and belongs in the
  tools folder.
- ``out_clk_pin`` setup is 42 ps optimistic. Of this, 11 ps comes from timing both corners in one session,
  which mixes the forwarded clock's latency across them. The same timer on sign-off's SPEF files reads
  +6.941. The other 31 ps is the extraction difference above. The older engine version gave +6.939.

Global-route overflow at (554, 2232) um
---------------------------------------

A global route of the release top's ``5_cts.odb`` with the route stage's settings and the new Liberty ends
with the same edge. The report names three nets (``_07989_``, ``_15663_``, ``_15665_``) on a gcell with a
Metal2 capacity of 2 and a demand of 3.

The spot is 320 um below the sensor's keep-out and 220 um inside the core's west edge. No macro or pad is
near it. A TopMetal1 VSS strap runs over it from x = 554.16 to 560.16 um, almost exactly over the gcell
column from 554.4 to 561.6 um. At every VSS rail, 7.56 um apart, the strap has a full via stack down to Metal1,
and each stack has a 5.5 um pad on Metal2, Metal3 and Metal4. Vertical wires on Metal2 and Metal4 can therefore
cross a rail row inside the strap's column only on the few tracks east of it. ``_07989_`` has both pins under
the strap, on either side of the rail at y = 2237.54 um.

The layer adjustments do not reach this edge, because its capacity is set by the obstructions. We tried these
global routes, each from the release's ``5_cts.odb``:

============================================  ==========  ===================  ====================
change                                        result      worst setup at GR    worst hold at GR
============================================  ==========  ===================  ====================
none (Metal2 0.55)                            overflow 1  +0.018               +0.044
Metal2 0.50                                   overflow 1
Metal2 0.45                                   overflow 1
Metal3 0.30                                   overflow 1  +0.018               +0.049
Metal4 0.05                                   overflow 1  +0.018               +0.042
300 congestion rounds                         overflow 1  +0.018               +0.044
``-critical_nets_percentage 0``               clean       +0.012               -0.112
============================================  ==========  ===================  ====================

The overflow goes away only when the router routes without timing weights, and then the global-route hold
estimate falls to -0.112 ns. We did not take that. No change to the top's routing settings is proposed.
The fix belongs in placement or in the power grid:

- a partial placement blockage under the TopMetal1 straps in the dense logic, so that fewer cells have pins
  between the rails of one strap column, or
- via stacks from TopMetal1 on every second VSS and VDD rail only, which frees half of the rail rows in
  each strap column.

Neither was tried, and both files belong to other stages. The stop is unchanged.

Not checked
-----------

- The lane's route stage was not run again.
- The GDS and the whole sign-off runs were not redone, since the layout did not change.
- The incremental route's stop was not seen on a bad input. Its report names no layer.
- The extraction option in ``tools/`` is still needed, because the port nets and the sensor's supply nets
  are still open to the extractor.
- The lane's finish stage was run on the extraction copy of its layout with the new settings. Its hold
  agrees with sign-off (+0.071 ns against +0.068), but its setup is 120 ps pessimistic (+1.433 against
  +1.553), by the same extraction difference. The lane's groups were not compared one by one.
- The route stage repairs on global-route estimates, which take the platform's nominal layer values at both
  corners. Only the Liberty change reaches them.
- Neither level was built again through all stages with the new Liberty, and no sign-off run was made on
  the new settings.
