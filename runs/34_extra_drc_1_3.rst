The kit's extra DRC rules at release 1.3
========================================

Release 1.3 asks for the kit's extra DRC rules to run to the end on both
products' base GDS and on both fixed tops, alone and one top at a time,
because the base layers cannot be mended in metal. The release run of
``334ff8f`` (run record *Release 1.3, second run*) leaves them out, since a
``--release`` of a design over 10,000 cells does. This record gives the four
runs on that release's GDS, and the hand-off views and clock trees made from
the same build.

The runs
--------

Each run was ``signoff run`` on the level's configuration with
``extra_rules = true`` and ``--only drc -j 4``, in the clone of ``334ff8f``
whose build folder holds the release run, with its own ``--out``. This is
``make drc-extra-LEVEL``, whose four cores are now its default (it had
three). The four ran one after another, in the order of the table, from
08:50 to 11:16, and nothing else ran beside them but the 18 s of the hand-off
views and clock trees below, at the start of the ``patina_fix`` run and in
the same build folder. Each GDS is the one that the release run signed off (the
first 12 digits of its SHA-256 are those in that run's ``report.json``).

=================  ============  =====================  =======  ========  =========  =================
level              GDS           rules                  markers  time      longest    verdict of ``drc``
=================  ============  =====================  =======  ========  =========  =================
``patina_x4``      201af5122af0  863 rules and density  0        2,226 s   1,872 s    pass, 3 of 3 items
``patina_fix``     8ce536b6db20  863 rules and density  0        1,979 s   1,441 s    pass, 3 of 3 items
``patina_x4_fix``  f3fbc78294cf  863 rules and density  0        2,227 s   1,731 s    pass, 3 of 3 items
``patina``         0ec58e4fddeb  863 rules and density  0        2,074 s   1,517 s    pass, 3 of 3 items
=================  ============  =====================  =======  ========  =========  =================

The release runs ran 591 rules and density at each top; the extra rules add
272. Every run's notes are those of the release runs: the lanes are black
boxes whose own release runs passed (a lane has fewer than 10,000 cells, so its
release run includes the extra rules), the kit's cells are black boxes, and the
841 markers where the kit's bond pad meets its I/O cell (``Pad.fR``) are not
counted. The verdict lines are in ``runs/signoff/*_extra_rules.txt``, which
now hold these runs (the earlier records quote their own).

Each run has ten KLayout jobs (six extra rule sets, the density deck, wells,
front end and back end). The longest was always the first extra rule set
(``extra0``), and no job took over 3.3 GB. Alone on the machine a top takes
33 to 37 minutes. The earlier run on the two-lane base of the first 1.3 run
took 12,994 s (its first extra rule set 9,024 s and 15.7 GB): it ran beside
layout runs and then the first release run, and when it started its build
folder held no lane sign-off run, so it checked inside the lanes (its notes
name no lane among the black boxes). The lanes' own release runs ran 862
rules.

What this closes
----------------

- Both bases' GDS pass the extra rules, so no base layer needs a mend. The
  derivative's base ran after the fix had been made; since it passes, the fix
  stands as it is.
- Both fixed tops pass them, metal included. Their base layers equal their
  bases' (``make base-layers-patina`` and ``base-layers-patina_x4`` in the
  release run).
- The two-lane base's earlier run (run record *Release 1.3*) was of the GDS
  before the fill was mended; this run is of the release GDS.
- The pad ring did not move, so Pad.dR was not measured again, and no
  ``Pad.dR`` marker was reported.

Hand-off views and clock trees
------------------------------

``make views views-x4 clock-tree`` on the same build folder took 18 s. Both
pad lists agree with the pinout and are byte for byte the committed
``views/patina_pads.csv`` and ``views/patina_x4_pads.csv``, and each
hand-off folder holds 28 files, of the fixed top and its lane.

Clock trees of the four base levels, mode by mode and corner by corner, without
derates (insertion in ns, min / mean / max, then skew and the largest slew at a
clock pin); the ``shift`` rows of ``in_clk`` and ``spi_sclk`` equal ``func``'s
and are left out:

=============  =======  ============  =========  ======================  ======  ======  ======================  ======  ======
level          mode     clock         registers  slow                    skew    slew    fast                    skew    slew
=============  =======  ============  =========  ======================  ======  ======  ======================  ======  ======
bf_lane        both     ``clk``       721        1.006 / 1.031 / 1.082   0.077   0.129   0.413 / 0.427 / 0.455   0.043   0.054
patina         func     ``clk``       4,095      2.602 / 2.778 / 2.893   0.291   0.152   1.031 / 1.107 / 1.135   0.103   0.063
patina         shift    ``clk``       4,230      2.602 / 2.777 / 2.893   0.291   0.152   1.031 / 1.107 / 1.204   0.172   0.063
patina         func     ``in_clk``    55         2.210 / 2.231 / 2.260   0.050   0.077   0.979 / 0.989 / 1.009   0.029   0.034
patina         func     ``spi_sclk``  80         1.133 / 1.138 / 1.147   0.014   0.127   0.460 / 0.463 / 0.467   0.006   0.054
bf_lane_x4     both     ``clk``       768        0.786 / 0.816 / 0.852   0.066   0.135   0.311 / 0.329 / 0.349   0.038   0.057
patina_x4      func     ``clk``       4,032      2.336 / 2.458 / 2.544   0.208   0.153   0.949 / 1.022 / 1.054   0.105   0.089
patina_x4      shift    ``clk``       4,167      2.336 / 2.459 / 2.544   0.208   0.153   0.949 / 1.022 / 1.054   0.105   0.089
patina_x4      func     ``in_clk``    55         1.441 / 1.469 / 1.497   0.055   0.122   0.576 / 0.587 / 0.597   0.021   0.053
patina_x4      func     ``spi_sclk``  80         1.157 / 1.164 / 1.172   0.014   0.130   0.476 / 0.478 / 0.482   0.006   0.056
=============  =======  ============  =========  ======================  ======  ======  ======================  ======  ======

Against release 1.2 (run record *Release 1.2*): the spare registers add 14 to
each lane's ``clk`` and 60 to the two-lane top's (62 to the derivative's). The
derivative's top ``clk`` tree is shorter (mean 2.458 ns against 2.841 ns) and
its skew smaller (0.208 ns against 0.259 ns). The two-lane top's ``clk`` skew
grew from 0.181 ns to 0.291 ns at the slow corner.

The two-lane top's ``in_clk`` insertion grew from 1.237 ns to 2.231 ns at the
slow corner. We read one path of the tree with the layout tool's timer on the
release database and the slow extraction: the tree has six buffer levels after
the clock's test multiplexer for 55 registers, because the in_clk reset
synchronizer (``u_rst_sync_in``, two registers) sits at x = 2,576 to
2,586 um, y = 386 to 389 um, in the south-east of the core, while the input
port's 53 registers lie at x = 612 to 963 um, y = 1,217 to 1,399 um: 2.4 mm
(x plus y) from the nearest. At release 1.2 the synchronizer sat at
(1,266, 333) um and the port's registers at x = 577 to 626 um, y = 1,123 to
1,399 um, 1.4 mm apart. In the derivative the synchronizer sits at
x = 1,044 um, y = 1,032 to 1,115 um. Sign-off's
timing of both fixed tops passes with this tree (run record *Release 1.3,
second run*); the placement was not changed, and the cause of the move was not
traced.

Synchronizer placement
----------------------

Reading that path, we listed where each two-register synchronizer's stages
sit in both release databases (the layout tool reading ``final.odb``). The
data synchronizers' stages sit within 26 um of each other (x plus y), but
for the two-lane generator's ping synchronizer (55 and 181 um apart in x and
y), and the ``in_clk`` reset synchronizer's within 84 um.
The core reset synchronizer ``u_rst_sync_core`` has its stages far apart:
(1,152, 1,387) and (1,498, 2,627) um in the two-lane top, 1.59 mm in x plus
y, and 1.16 mm in the derivative; at release 1.2 the two-lane top's were
1.47 mm apart. The wire between them takes time from the first stage's
resolution at the release of reset. The path meets timing at both corners in
sign-off, and no figure of mean time between failures was made. The flow
does not keep a synchronizer's stages together; the bases of release 1.3 are
left as they are.

Not run
-------

- A figure of mean time between failures for the reset synchronizers.

- The extra rules on the lanes alone: each lane's release run includes them.
- Pad.dR, since the pad ring did not move.
