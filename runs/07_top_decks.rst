First DRC and LVS of the top
============================

The GDS of the routed top (seal ring, metal fill without Activ and GatPoly fill) was checked with
``--only drc,lvs``. LVS took 31 minutes and the density rules 20. The main and extra rules were still running
after 55 minutes.

LVS::

   fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (839.76, 1234.17)] with VSS [...] with clk [IO_BOND_u_pad_clk/pad (1023.00, 65.00)]
   fail devices: 64 devices or device layers are drawn outside the netlist's cells: diffusion or poly over a cell at (501.00, 34.30), ...
   error inside/bf_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   note: black boxes, not checked inside: temp_sensor (no transistors drawn)

Cause of the first two. The kit's seal ring (``sealring.py``) draws its metal stack from 32.2 to 36.4 um inside
the die edge, with Activ, and its passivation at 25 to 29.2 um. The floorplan puts each bond pad 30 um from the
die edge (``io_offset`` 100 less the 70 um pad), so the seal ring crosses all 64 bond pads on every metal.
Magic reports every port label shorted to every other, and the seal ring's Activ over each bond pad as 64
devices outside the netlist. The plan's 30 um for "seal ring and its margin" is short of the kit's ring.

The third needs the lane's own whole run (drc and lvs) under build/signoff before the top's, as ``make
signoff`` runs it. The sensor, an empty cell in the GDS, stops nothing. lvs takes it as a black box with no transistors
drawn and reports nothing against it.

Density (``[decks] density``)::

   Activ      Density % = 33.73%  [Min = 35.00%,  Max = 55.00%]      AFil.g
   M1Fil.h to M5Fil.h: 14 windows of 800 x 800 um under 25 %, all with x from 400 to 1200 um

The global Activ density misses because the fill leaves out Activ (a choice made for run time, since the kit's
filler takes hours with Activ on this die). The local metal windows lie over the west column, where the two
history banks and their halos take most of each window and the filler puts nothing inside a macro.

=================================  ============  =======================================
item                               result        fix
=================================  ============  =======================================
lvs shorts (all 64 ports)          fail          bond pads clear of the seal ring (open)
lvs devices (64, seal ring Activ)  fail          same
lvs inside/bf_lane                 error         lane's whole run first
lvs ports, opens, other items      25 pass       none needed
density AFil.g                     33.73 %       Activ fill (open)
density M1Fil.h to M5Fil.h         14 windows    fill around the history banks (open)
drc main and extra rules           not finished  run again in the first whole run
=================================  ============  =======================================

Proposed fix for the seal ring. Moving the pad ring 12 um inward, with the die 24 um larger each way
(3,114 um) and ``io_offset`` 112, leaves 5.6 um between the seal ring's metal and the bond pads and keeps
the core's size and the ring around it. The die size is the specification's, so the change goes with the next floorplan revision, together
with the outline that 52% utilization gives on the routed layout (see the README).
