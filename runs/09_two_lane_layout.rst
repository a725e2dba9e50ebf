Two-lane layout of both levels
==============================

Both levels were rebuilt for two lanes of four banks from commit ``f710619`` (RTL ``c06be00``) with ``make
layout`` at six threads, in eight minutes. The result matched a first build of the same files in a scratch
folder to the last digit.

Lane
----

The outline comes from the banks. Two banks of 685.49 um, an 11.1 um gap and 4 um to each core edge give a
core 1,390.08 um wide (2,896 sites), and two banks of 385.37 um with a 211.62 um logic channel and 4 um at
each edge give 990.36 um (262 rows). With the outline margin the lane is 1,399.68 x 997.92 um. Banks 2 and 3
are placed in R0 over banks 0 and 1 in MX, so all 128 read-data pins face the channel, and the placement
stage moves each capture register under its pin (farthest 7.7 um).

We tried to keep the multiply-accumulate at the channel's west end, where the sample bus enters, with a fenced
region. Global routing then overflowed at the fence's edge, because the four banks' capture registers along
the whole channel feed the quarter select and the products:

=======================  ========  ================  ==========
variant                  overflow  placed WNS (ns)   kept
=======================  ========  ================  ==========
region 640 um wide       3,444     +0.17             no
region 900 um wide       15,184    n/a               no
no region                0         +1.30             yes
=======================  ========  ================  ==========

Without the region the multiply-accumulate sits mid-channel (median 734 um from the west edge). The plan's
"near the west end" is not met, and the specification now says why.

Top
---

The first placement on an estimated core of 2,390 x 2,389 um measured 2,966,348 um2 of cells and macros, so
the core was fixed at 2,388.48 x 2,388.96 um for 52%, and the die at 3,052.80 x 3,054.24 um with the pad
ring 112 um in. The routed layout measures 52.07% with ``checks/utilization.py``.

=====================  ========  ========  ========  ========  ==========
stage                  WNS (ns)  TNS (ns)  hold      overflow  DRT viol.
=====================  ========  ========  ========  ========  ==========
3_place                -0.625    -21.7     n/a       n/a       n/a
5_cts                  +0.002    0         -0.110    n/a       n/a
6_route (global)       -0.001    -0.001    +0.011    0         n/a
7_finish (extracted)   -1.362    -4.0      +0.059    0         0
sign-off, timing       +0.031    0         +0.063    n/a       n/a
=====================  ========  ========  ========  ========  ==========

The flow's extracted figure is the recovery of ``spi_cs_n`` into the SPI registers, which carries the 1.84 ns
that the flow's extraction gives a pad's port net (see ``tools/tools.mk``). Sign-off's extraction does not,
and its timing passes every item (``--only timing``). ``--only logic,layout`` passed equiv, rtl, crossings,
structure, grid, routing, macros and power on the same layout, and ir failed only on the typed power sources
of the four-lane die, which a script now writes from the layout.

Regions for the weight generator and register file
--------------------------------------------------

The routed picture shows the weight generator's and register file's wires piled up in the north-west around
the sensor, as at four lanes. We tried to give both units a region where their pins lead. Synthesis is flat,
so only registers carry their unit's name. With registers alone in a fence, 4,519 nets crossed the weight
generator's edge and global routing failed with 24,187 overflow tracks. Assigning each logic cell to the unit
of the registers that its fan-out cone reaches cut that to 1,480, and to 910 with the fan-in cone too. About
1,075 of the rest are the 1,024 taper words, which feed both the weight generator's taper read and the host's
read-back, so a cut between the two units crosses all of them.

==============================================  ========  ============  ==============  =================
variant                                         overflow  wire (um)     placed WNS      routed WNS/hold
==============================================  ========  ============  ==============  =================
none (kept)                                     0         1,493,666     -0.625          -0.001 / +0.011
weight generator and register file, inclusive   not run   n/a           -1.295          n/a
register file fenced in the north band          626       2,811,650 gr  n/a             n/a (CTS -3.34)
compact L-shaped register file fence            0         1,967,191     -1.268          +0.027 / +0.020
==============================================  ========  ============  ==============  =================

The router treats every region as a fence, also an inclusive one, and puts its own repair buffers into the
group. The last variant routes and meets timing, but it adds 32% of wire, doubles the clock tree's wire, moves
10% of the weight generator's registers into the east column and the frame timer into the lanes' channel, and
the pile-up only moves south-east of the sensor. The register file already sits where its wires lead, between
the SPI pads and the taper reader, so the top keeps no region. The open item is the taper table, whose every
word is read through two wide multiplexers.
