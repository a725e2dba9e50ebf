Taper table beside its reader
=============================

The 64 x 16 taper table moved from the register file into the weight generator. The register file now sends
the generator a write strobe (``taper_write``, still refused while ``refill_busy`` is high), the 6-bit word
address and the 16-bit data, and takes the 16-bit read-back (``taper_rdata``) from the generator in the same
cycle. ``rsp_rdata`` is therefore registered one cycle after ``req_valid`` as before, and the host's read
timing on SPI is unchanged. Each word keeps its own clock gate with ``scan_en`` on the test enable, and the
register file has no ``scan_en`` input any more.

Only the unit boundary changed. A cut between the two units' cells now crosses the 39 nets of this port,
where before it crossed the 1,024 word outputs that fed both read multiplexers (``09_two_lane_layout.rst``).

Function
--------

We ran the testbench, coverage and mutants on the changed RTL with ``--only lock,design,bench`` and then
``--only coverage,mutants``:

::

   PASS  bench        15 of 15 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 346 s

===========================  ==========================  ==========================
figure                       commit 8cc5351              table in the generator
===========================  ==========================  ==========================
lines covered                99.816% (1,087 of 1,089)    99.816% (1,087 of 1,089)
branches covered             99.49% (390 of 392)         99.49% (390 of 392)
mutants caught, all          27 of 30                    27 of 30
mutants caught, control      16 of 20                    16 of 20
===========================  ==========================  ==========================

The survivors are the same seven as at commit ``8cc5351``. The one on the input clock multiplexer now names
the net ``u_weight_gen.g_taper[0].u_taper_gate.clk`` instead of ``u_reg_file.g_taper[0].u_taper_gate.clk``.

The register file and generator were also compared as a pair. A wrapper holding both units, wired as in the
top, was synthesized from the new RTL and proved equal to the same wrapper around the old RTL by the
equivalence checker, with registers matched by behaviour and not by name. As a control, a copy whose
read-back address had bit 0 inverted failed at ``rsp_rdata[0]``. The wrapper is a scratch file and is not
kept.

Synthesis
---------

Synthesis gives the same netlist apart from register names. It counts 20,702 cells with 4,168 registers in
both builds, and the cell report is the same line for line. The table stays as 1,024 flip-flops behind 64
clock gates.

==================================  ==================  ==================
named cells                         commit 8cc5351      table in generator
==================================  ==================  ==================
``u_reg_file`` registers            1,154               130
``u_reg_file`` clock gates          64                  0
``u_weight_gen`` registers          2,370               3,394
``u_weight_gen`` clock gates        1                   65
==================================  ==================  ==================

Layout
------

The top was built in its own folder on the lane's views of the release build, with the flow scripts that
built it (the stage stamps of placement match). The baseline is the release build of commit ``8cc5351``.
We judge at global route, before the router's repair. The band is 100 um wide around the sensor's keep-out
(the sensor plus ``sensor_halo``) and is measured by ``flow/sensor_neighbourhood.py``. It has 74,760 um2 free
of macros.

========================================  ===============  ==================  ===============
figure                                    commit 8cc5351   table in generator  region variant
========================================  ===============  ==================  ===============
placed WNS / TNS (ns)                     -0.625 / -21.7   +0.084 / 0          -2.161 / -62.7
legalized HPWL (um)                       1,205,569        1,216,276           1,798,713
clock tree setup / hold (ns)              +0.002 / -0.110  +0.003 / +0.052     +0.050 / -0.468
first global routes, overflow tracks      8,171            8,107               39,157
global route, final overflow              0 (1)            0                   4,094
global route wire length (um)             2,017,497        2,017,216           3,054,016
global route setup / hold (ns)            -0.001 / +0.011  +0.026 / +0.091     n/a
detailed route wire length (um)           1,493,666        1,496,406           n/a
router violations                         0                0                   n/a
cells after routing, fill and pads aside  25,125           24,960              n/a
band cells / density, placement           970 / 28.0%      971 / 27.9%         11 / 0.1%
band cells / density, after routing       998 / 28.8%      999 / 28.6%         n/a
sign-off setup / hold (ns)                +0.031 / +0.063  +0.157 / +0.087     n/a
========================================  ===============  ==================  ===============

(1) One gcell edge exceeds the adjusted capacity by one track, with free tracks left.

The global-route timing reports of the two builds read::

   commit 8cc5351        worst slack max -0.001   tns max -0.001   worst slack min 0.011
   table in generator    worst slack max 0.026    tns max 0.000    worst slack min 0.091

and ``flow/sensor_neighbourhood.py`` on the routed DEF of the new build gives::

   keep-out (um)          465.08 2552.96 675.40 2721.60
   band (um)              365.08 2452.96 775.40 2721.60
   cells in band          999
   density in band        28.6%

The host read-back path (``u_spi_target.req_addr`` through the table to ``u_reg_file.rsp_rdata``) has
3.26 ns of setup after global route, against 3.37 ns before. The generator's worst path
has 1.93 ns (the taper multiply), against 1.48 ns (the serial multiplier). The worst setup path of the chip
is still ``spi_mosi`` into the SPI shift register, in both builds.

The band around the sensor is as full as before. Synthesis is flat, so the placer sees the same netlist
under other names. It puts the table where it put it before, between the SPI writes in the north band and
the generator's reader in the west column (centre of the table's cells at (706, 2422) um, against (697,
2403) um). The slack gains come from that re-placement of the same logic, not from the narrower port.

Region variant
--------------

With the table inside the generator, a region can be drawn by unit. We tried one fence for the generator in
the west column: one box west of the history banks (420 to 655 um across, up to y = 2,400 um) and one south
of history bank 0 (420 to 1,045 um, up to y = 925 um). Registers went by name, and a combinational cell
joined the generator when its fan-out reached only the generator's registers (13,462 cells) or its fan-in
came only from them (44 cells). That gave 16,965 cells of 295,856 um2, and 1,563 nets crossing the fence.

The band around the sensor emptied, but the weight bus and delay outputs had to leave the fence at the lanes'
west edge. Global routing ended with 4,094 tracks of overflow, and its tightest area, at (1051, 360) um by
the south-west corner of lane 0, needed 328% of what detailed routing can fill.

The variant is not kept.

Scan stitching on the new placement
-----------------------------------

``make`` stopped at scan stitching on the new placement, with the script's own error "the driver of
u_pad_out_data_0/c2p is not a test-mode gate after an output register".

Placement's electrical repair had put an inverter pair (``rebuffer8082``, ``rebuffer8083``) between the
test-mode gate and the pad of ``out_data[0]``, and another on ``out_data[1]``. The stitching takes the pad's
driver to be the gate itself. We stitched the new layout and the region variant with a copy of the script
that steps back through buffers and inverters to the gate, kept outside the repository. The release
placement happened to have no such pair, so the stitching must learn to step through them (or placement must leave
the pad nets alone) before this RTL can be built with ``make``.

What was run and what was not
-----------------------------

- Run: bench, coverage and mutants, and the pair's equivalence proof on the RTL. On the new layout, to
  detailed routing and the flow's finish stage: sign-off's ``structure``, ``crossings``, ``equiv`` and
  ``rtl`` (all pass, with 66 of 13,120 points of ``rtl`` resting on random cycles, in the taper multiply),
  and ``slack`` and ``electrical`` (both pass).
- Not run: GDS, fill, DRC and LVS decks, power, IR drop, gate-level simulation, scan simulation, flat timing
  and a whole sign-off run. The region variant stopped at global route.
- The after-figures come from a build that ``make`` cannot reproduce until the scan stitching is fixed.
- A later bench, with a new run ``test=relock_refill,seed=11``, fails ``bank_ports_apart`` in lane 1 at
  1,209,895 ns, with the old and the new RTL alike.

We keep the RTL change and no region. It is the same chip at its pins, and the layout figures are equal or
better. The pile-up around the sensor remains, because it is where the placer puts the table.
