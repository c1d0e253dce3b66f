==========================================
Veranda-DFE integration guide
==========================================

1 Design
========

``veranda_dfe`` is a hard block on ASAP7. It holds eight lane tiles
``dfe_lane`` (``u_lane0`` to ``u_lane7``) in one row, one SRAM macro
``fakeregfile_64x64`` per lane in the output strip above the row, and the
top's own logic. The core clock ``rx_clk`` runs at 903 ps and the fabric
clock ``hclk`` at 2.5 ns. The chip places the block as one macro and
connects its signal ports, its clocks and resets, its scan chains and its
M9 supply straps. Function, ports and registers are given in the
specification and the interface specification.

Every measured figure in this guide names the run that gave it, in a run
column or in parentheses, so that it can be brought up to date after a new
run. The runs are listed below. Values given without a run are settings of
the flow or limits of the specification, which change only with the design.

===============  ==============================================================
run              content
===============  ==============================================================
``release-2``    release 1.1: ``make signoff`` in a fresh clone at commit
                 ``e93d9be`` at the default thread count, then ``signoff run
                 --release`` on both levels and ``make handoff``: the tile's
                 layout and hand-off views, the top's layout, the tile's
                 sign-off (SIGNOFF PASS, 27 checks; release run 28), the
                 top's sign-off (SIGNOFF PASS, 30 checks; release run 31)
                 and the project's own checks (``check-clocks``,
                 ``check-flat-timing``, ``check-view-match``,
                 ``check-model-match`` and the others), all passing
``isolation-1``  the top of the same commit built at twelve threads on the
                 tile of ``release-1``; ``release-2`` repeats its databases
                 byte for byte. Two more DRC draws of the top
``release-1``    release 1.0 at commit ``07e3dab``; its tile is that of
                 ``release-2`` byte for byte
``closure-1``    the build that ``release-1`` repeats, with two more DRC
                 draws of each level
``rebuild-1``    release 1.1 rebuilt by ``make`` at twelve threads; its
                 netlists, LEF and Liberty carry the checksums of
                 ``release-2``
``eco1-1``       ECO 1 on the top of ``rebuild-1``, not signed off (run
                 record *ECO 1, forced lane erasure*)
``release-3``    release 1.2: ``make signoff`` in a fresh clone at twelve
                 threads, which builds release 1.1 and ECO 1 on its routed
                 top, then ``signoff run --release`` on ECO 1 and ``make
                 handoff`` (run record *ECO 1 and release 1.2: run
                 release-3*); section 1.2
``spares-1``     the spares stage on copies of release 1.1's placed tile and
                 top, followed by the clock tree stage of each level; a trial
                 of the stage, not a release (section 11)
``release-4``    revision B at ``c60f56c``: the tile signed off, the top not
                 (run record *Revision B and release 2.0: run release-4*)
``release-5``    release 2.0: ``make signoff`` in a fresh clone at ``03dbb40``
                 at twelve threads, both levels SIGNOFF PASS and every own
                 check passing, then the release runs and ``make handoff``
                 (run record *Release 2.0: run release-5*); section 1.3
``release-10``   release 2.3: ``make signoff`` in a fresh clone at ``e233a71``
                 at twelve threads, both levels SIGNOFF PASS and every own
                 check passing, then the release runs and ``make handoff``
                 (run record *Revision E: release 2.3*); section 1.5
===============  ==============================================================

The runs are described in the run records *Release 1.1: run release-2*,
*Release 1.0: run release-1* and *Closure: clocks, SRAM lead and timing
views*. The hand-off views of release 1.1 are those that ``make handoff``
wrote in ``release-2``.

1.2 Release 1.2
---------------

Release 1.2 is release 1.1 with ECO 1, the ``LANEERASE`` register at 0x820
(interface specification, sections 2.3 and 2.4), made on release 1.1's
routed top. The tile and its views are those of release 1.1: their netlist,
LEF and Liberty carry release 1.1's checksums, and their GDS and SPEF equal
release 1.1's without dates (``eco1-release-match``, ``release-3``). Of the
top, ECO 1's sign-off keeps the ports, the pins and their order, the
outline, the placement of every start cell and the clock tree (``frozen``,
``release-3``): 807 cells were added, 391 removed and none moved. Sections
2, 3, 6, 7 and 9 therefore hold for release 1.2 as they stand, with their
``release-2`` figures, and so does section 8 but for the lengths of chains
64 to 70, which took one ``LANEERASE`` flop each at most. The figures of the top that the ECO changes are
listed below; its hand-off, built at tag ``release-1.2``, holds ECO 1's
netlist, GDS, SPEF and SDC files.

==================================  ====================  ====================
figure                              ``release-2``         ``release-3`` (1.2)
==================================  ====================  ====================
top cells placed                    15,693                16,109
top cell area                       2,225.2 um2           2,268.9 um2
setup, worst of modes and corners   +0.3 ps (SS)          +2.3 ps (SS)
hold, worst of modes and corners    +2.5 ps (FF)          +3.9 ps (FF)
clock pin slew at TT                48.7 ps               49.4 ps
port register skew, SS / TT / FF    10.1 / 7.6 / 10.2 ps  10.9 / 7.4 / 10.1 ps
root to any sink at SS              564.0 ps              564.3 ps
skew over ``rx_clk`` at SS          91.2 ps               92.5 ps
total power at TT                   230.8 mW              230.8 mW
static IR drop, VSS                 1.68%                 1.68%
==================================  ====================  ====================

The power and drop figures rest on the typical-only SRAM model and are
estimates. Port timing (section 5) is read anew by ``make
check-handoff-sdc`` on the SDC files that ``make handoff`` writes for
release 1.2.

1.3 Release 2.0
---------------

Release 2.0 is revision B of the block (specification, section 9), built
in full by ``make signoff`` in run ``release-5``. Against release 1.2 the
``LANEERASE`` register is in the sources, the core reset reaches each
region of the top one ``rx_clk`` edge later through a fan-out register of
its own (section 6), both levels hold spare cell sets (section 11), and the
layouts are new: the tile was built again with its tree 28 ps above its
views' estimate, and the top's flow assigns critical nets to layers by
resistance and holds each SRAM's clock lead near 55 ps. Ports, pins,
outline, supply straps and the register map are those of release 1.2, as
are the clock and port budgets of sections 4 and 5. Sections 2 and 3 hold
as they stand; the figures of sections 4, 5, 7 and 8 that name
``release-2`` are those of release 1.1, and those that differ in release
2.0 are listed below. The hand-off of release 2.0 is the one that ``make
handoff`` wrote in ``release-5``.

==================================  ====================  ====================
figure                              ``release-3`` (1.2)   ``release-5`` (2.0)
==================================  ====================  ====================
top cells placed                    16,109                16,923
top cell area                       2,268.9 um2           2,370.6 um2
tile cells placed                   34,342                34,763
setup, worst of modes and corners   +2.3 ps (SS)          +10.0 ps (SS)
hold, worst of modes and corners    +3.9 ps (FF)          +2.8 ps (FF)
tile clock insertion at SS          250.7 to 266.6 ps     264.9 to 280.6 ps
clock pin slew at TT                49.4 ps               27.6 ps
port register skew, SS / TT / FF    10.9 / 7.4 / 10.1 ps  18.7 / 12.4 / 13.1 ps
root to tile pin at SS              294.6 ps (1.1)        300.9 ps
root to any sink at SS              564.3 ps              582.5 ps
skew over ``rx_clk`` at SS          92.5 ps               93.1 ps
total power at TT                   230.8 mW              231.8 mW
static IR drop, VSS                 1.68%                 1.68%
scan chains 0 to 63, 64 to 70, 71   297, 396, 62 flops    300, 403, 63 flops
                                    at most               at most
==================================  ====================  ====================

The power and drop figures rest on the typical-only SRAM model and are
estimates.

1.4 Release 2.1
---------------

Release 2.1 is revision C of the block (specification, section 10), built
in full by ``make signoff`` in run ``release-6``. Each lane's erasure
configuration registers now lie in the lane's output slice, with its
marker, and every register of a lane lies in its slice. The tile, the
ports, pins, outline, supply straps, register map and interface edges are
those of release 2.0, as are the clock and port budgets of sections 4 and
5. The figures of the top that differ are listed below. The hand-off of
release 2.1 is the one that ``make handoff`` wrote in ``release-6``.

==================================  ======================  ======================
figure                              ``release-5`` (2.0)     ``release-6`` (2.1)
==================================  ======================  ======================
top cells placed                    16,923                  17,345
top cell area                       2,370.6 um2             2,418.0 um2
top routed wire length              183,387 um              207,791 um
setup, worst of modes and corners   +10.0 ps (SS)           +3.3 ps (SS)
hold, worst of modes and corners    +2.8 ps (FF)            +0.9 ps (FF)
clock pin slew at TT                27.6 ps                 45.6 ps (``hclk``)
port register skew, SS / TT / FF    18.7 / 12.4 / 13.1 ps   14.4 / 8.8 / 8.0 ps
root to tile pin at SS              300.9 ps                308.6 ps
root to any sink at SS              582.5 ps                589.9 ps
skew over ``rx_clk`` at SS          93.1 ps                 82.0 ps
total power at TT                   231.8 mW                231.8 mW
static IR drop, VSS                 1.68%                   1.84%
scan chains 0 to 63, 64 to 70, 71   300, 403, 63 flops      300, 404, 63 flops
                                    at most                 at most
spare sets at the top               30                      35
==================================  ======================  ======================

The power and drop figures rest on the typical-only SRAM model and are
estimates.

1.5 Release 2.3
---------------

Release 2.3 is revision E of the block, built in full by ``make signoff``
in run ``release-10``. The tile adapts eight level targets in place of the
seven threshold accumulators, so the lane register map gains ``LVL0`` to
``LVL7`` at indices 23 to 30 and ``THRj`` becomes read-only (interface
specification, section 3.3). Firmware that set the thresholds at bring-up
must write the targets instead. The fabric reset crossing and the shift
mode's constraints changed as sections 6 and 8 describe. Ports, pins,
outlines, supply straps and the clock and port budgets of sections 4 and 5
are those of release 2.1. The figures that differ are listed below. The
hand-off of release 2.3 is the one that ``make handoff`` wrote in
``release-10``.

==================================  ======================  ======================
figure                              ``release-6`` (2.1)     ``release-10`` (2.3)
==================================  ======================  ======================
tile cells placed                   34,763                  38,355
tile utilization                    59.5%                   64.3%
top cells placed                    17,345                  16,751
top cell area                       2,418.0 um2             2,382.9 um2
setup, worst of modes and corners   +3.3 ps (SS)            +9.9 ps (SS)
hold, worst of modes and corners    +0.9 ps (FF)            +5.2 ps (FF)
clock pin slew at TT                45.6 ps (``hclk``)      24.1 ps
port register skew, SS / TT / FF    14.4 / 8.8 / 8.0 ps     30.1 / 28.0 / 26.3 ps
root to tile pin at SS              308.6 ps                316.3 ps
root to any sink at SS              589.9 ps                598.4 ps
skew over ``rx_clk`` at SS          82.0 ps                 86.6 ps
total power at TT                   231.8 mW                239.5 mW
static IR drop, VSS                 1.84%                   1.76%
scan chains 0 to 63, 64 to 70, 71   300, 404, 63 flops      323, 404, 64 flops
                                    at most                 at most
spare sets, tile and top            29, 35                  31, 37
==================================  ======================  ======================

The port register skew rose because the FFE input registers take a clock
tap of their own, 30 ps ahead at SS (specification, section 12.2). The power
and drop figures rest on the typical-only SRAM model and are estimates.

1.6 Release 2.4
---------------

Release 2.4 is revision F of the block, built in full by ``make signoff``
in run ``release-11``. Every symbol now steps every level target, so the
targets settle on the levels of the signal whatever state a loss of signal
left them in (specification, section 2.4). The register map, ports, pins,
outlines, supply straps and the clock and port budgets are those of release
2.3. Firmware sees one change of behaviour: the targets assume equally
likely levels, so ``adapt_thr`` must be cleared while a pattern with
unequal levels is sent. The figures that differ are listed below. The
hand-off of release 2.4 is the one that ``make handoff`` wrote in
``release-11``.

==================================  ======================  ======================
figure                              ``release-10`` (2.3)    ``release-11`` (2.4)
==================================  ======================  ======================
tile cells placed                   38,355                  37,918
tile utilization                    64.3%                   64.1%
top cells placed                    16,751                  17,008
top cell area                       2,382.9 um2             2,405.6 um2
setup, worst of modes and corners   +9.9 ps (SS)            +10.3 ps (SS)
hold, worst of modes and corners    +5.2 ps (FF)            +9.5 ps (FF)
clock pin slew at TT                24.1 ps                 22.0 ps
port register skew at SS            30.1 ps                 28.8 ps
root to tile pin at SS              316.3 ps                311.2 ps
root to any sink at SS              598.4 ps                591.2 ps
skew over ``rx_clk`` at SS          86.6 ps                 86.3 ps
total power at TT                   239.5 mW                242.6 mW
static IR drop, VSS                 1.76%                   1.79%
spare sets, tile and top            31, 37                  31, 38
==================================  ======================  ======================

The power and drop figures rest on the typical-only SRAM model and are
estimates.

1.7 Release 2.5
---------------

Release 2.5 is revision H of the block, built in full by ``make signoff``
in run ``rel33`` at ``51aea6f``. A word adapts only when its samples spread
over 16 or more and make at least three steps of 16 or more between
neighbours, so an FFE output held at one value, held near one or wandering
slowly during a loss of signal leaves the coefficients and targets as they
were (specification, section 2.4; interface specification, section 2.4). The register map, ports, pins, outlines, supply straps and
the clock and port budgets are those of release 2.4. The tile's eco stage
now also moves single branches of its tree (flow README, eco stage). The
figures that differ are listed below. The hand-off of release 2.5 is the
one that ``make handoff`` wrote in ``rel33``.

==================================  ======================  ======================
figure                              ``release-11`` (2.4)    ``rel33`` (2.5)
==================================  ======================  ======================
tile cells placed                   37,918                  38,762
tile utilization                    64.1%                   65.4%
tile flops from the pin at SS       261.6 to 279.7 ps       251.2 to 277.1 ps
top cells placed                    17,008                  16,901
top cell area                       2,405.6 um2             2,405.7 um2
setup, worst of modes and corners   +10.3 ps (SS)           +10.2 ps (SS)
hold, worst of modes and corners    +9.5 ps (FF)            +12.1 ps (FF)
clock pin slew at TT                22.0 ps                 23.6 ps
port register skew at SS            28.8 ps                 24.1 ps
root to tile pin at SS              311.2 ps                298.3 ps
root to any sink at SS              591.2 ps                577.6 ps
skew over ``rx_clk`` at SS          86.3 ps                 93.3 ps
total power at TT                   242.6 mW                245.8 mW
static IR drop, VSS                 1.79%                   1.83%
spare sets, tile and top            31, 38                  32, 36
==================================  ======================  ======================

The power and drop figures rest on the typical-only SRAM model and are
estimates.

1.8 Revision L
--------------

Revision L changes the lock monitor of the tiles (specification, section
2.4; interface specification, section 2.4): a lane that has once opened its
eye since the last reset keeps a snapshot of its coefficients, and when its
eye then stays closed for some 5,000 words it puts the snapshot on trial,
holding its coefficients. A trial that opens the eye for 1,024 words
passes; one that does not puts the taps back, so a lane converges on a
channel that returns after a loss with another post-cursor with no reset
and no firmware action. The register map, ports, pins, outlines, supply
straps and the clock and port budgets are those of release 2.5.

Run ``rel40`` laid out revision L at ``e7302ce``. Both levels gave SIGNOFF
PASS, with the figures below, but the skew over ``rx_clk`` read 104.5 ps at
SS in flat timing, against the requirement of 100 ps, because lane 1's SRAM
is clocked 12 ps before the next one. The top's eco stage now chooses each
SRAM feed buffer's flavour on the extracted top, and no full sign-off has
run with it, so no hand-off of revision L has been made. The hand-off of
release 2.5 stands until one has.

==================================  ======================  ======================
figure                              ``rel33`` (2.5)         ``rel40``
==================================  ======================  ======================
tile cells placed                   38,762                  39,997
tile utilization                    65.4%                   67.7%
tile flops from the pin at SS       251.2 to 277.1 ps       250.9 to 269.5 ps
top cells placed                    16,901                  16,788
top cell area                       2,405.7 um2             2,382.1 um2
setup, worst of modes and corners   +10.2 ps (SS)           +10.1 ps (SS)
hold, worst of modes and corners    +12.1 ps (FF)           +10.2 ps (FF)
clock pin slew at TT                23.6 ps                 23.9 ps
port register skew at SS            24.1 ps                 24.6 ps
root to tile pin at SS              298.3 ps                309.4 ps
root to any sink at SS              577.6 ps                580.7 ps
skew over ``rx_clk`` at SS          93.3 ps                 104.5 ps
total power at TT                   245.8 mW                249.2 mW
static IR drop, VSS                 1.83%                   1.86%
spare sets, tile and top            32, 36                  33, 36
==================================  ======================  ======================

The power and drop figures rest on the typical-only SRAM model and are
estimates.

1.1 Hand-off views
------------------

``make handoff`` gathers the views of both levels in ``build/handoff/`` from
the outputs of the stages that ``make signoff`` builds, and writes
``MANIFEST`` with the size, sha256 and source of every file. A view that is
missing or empty stops the target. The views are listed below.

=========================================  ===================================
file                                       content
=========================================  ===================================
``veranda_dfe.gds``                        top layout, the eight tiles merged,
                                           each SRAM an empty cell
``veranda_dfe.v``                          top netlist with its scan chains,
                                           ``dfe_lane`` and the SRAM as macros
``veranda_dfe_{SS,TT,FF}.spef``            top parasitics, tiles excluded
``veranda_dfe_{func,shift}_{SS,TT,FF}``    constraints of each mode and
``.sdc``                                   corner
``dfe_lane.gds``                           tile layout
``dfe_lane.lef``                           tile abstract, M1 to M5 blocked over
                                           the whole outline
``dfe_lane_{SS,TT,FF}.lib``                tile timing views
``dfe_lane.v``                             tile netlist with its scan chains
``dfe_lane_{SS,TT,FF}.spef``               tile parasitics
=========================================  ===================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction.

Each SDC file holds the top's constraints in one mode as the timer expands
them on the final layout at one corner. ``make handoff`` reads
``constraints/veranda_dfe.sdc`` as sign-off does, in one OpenROAD session
for each mode and corner, and writes the result with OpenSTA ``write_sdc``.
The files contain SDC commands only and source no other file. Every port
delay is written with ``-reference_pin``, the clock pin of the top's
register nearest the mean arrival of its clock at that corner (section 5).
Sign-off chooses this register at each corner separately, and the choice
differs between corners, so each corner must be timed with its own file.
The file of another corner moves the port slacks by up to 6.8 ps. On-chip
variation and the recovery and removal checks are settings of the timer
rather than of the SDC, and must be turned on as in sign-off. ``make
check-handoff-sdc`` reads each file alone with ``veranda_dfe.v`` and the
SPEF, and requires the setup and hold slack of every port to match the
sign-off reading within 0.1 ps at SS and FF.

The tile's Liberty views carry checks measured with the tile's own derates,
an early twin of every clock-to-output arc (``sdf_cond`` ``early``) and a
maximum transition of 50 ps on every input and 40 ps on ``rx_clk``. A chip
that drives a tile directly must respect these slew limits. Inside
``veranda_dfe`` the tiles are driven by the block alone.

2 Outline
=========

The block is a rectangle with its origin at the lower-left corner. Its
outline and the placement of its macros are listed below, in um.

=====================  ==============================================  =================
item                   size or position                                run
=====================  ==============================================  =================
die                    777.492 x 129.870 (100,973 um2)                 ``release-2``
core                   (0.864, 1.080) to (776.628, 128.790)            ``release-2``
tile ``dfe_lane``      87.588 x 87.750                                 ``release-2``
tile ``u_lane<l>``     at (20.736 + 95.472 l, 8.640), orientation N    ``release-2``
channel between tiles  7.884                                           ``release-2``
SRAM                   8.360 x 28.000                                  ``release-2``
SRAM of lane ``l``     at (99.954 + 95.472 l, 100.752), orientation N  ``release-2``
feeder strip           7.560 high, below the tile row                  ``release-2``
output strip           32.400 high, above the tile row                 ``release-2``
west block             19.872 wide                                     ``release-2``
=====================  ==============================================  =================

The top's signals are routed on M2 to M7, and the tiles block M1 to M5 over
their whole outline. The supply mesh covers the die on M6 to M9 (section 7).
No layer is therefore left free for chip signals over the block.

3 Pins
======

3.1 Placement
-------------

Every signal pin is a rectangle that reaches 0.192 um into the die from its
edge and is 0.024 um wide. Pins on the south and north edges are on M5, and
pins on the west edge on M4. Each is centred on a track of its layer, and
two pins on one edge keep at least one free track between them. The east
edge has no pins. The pins of each edge are listed below with their centres
in um (``release-2``).

=====  =====  ========================================  =====  ==============================================
edge   layer  pins                                      count  position
=====  =====  ========================================  =====  ==============================================
south  M5     ``ffe_sample``, ``ffe_err_sign``          576    over the tile of their lane (section 3.2)
south  M5     ``ffe_err_valid``, ``ffe_valid``          2      x = 388.668 and 388.764, the edge's centre
north  M5     ``fec_symbol``, ``fec_erase``,            288    over the tile of their lane, west of its SRAM
              ``fec_valid``
west   M4     ``scan_en``, ``test_mode``                2      y = 4.860 and 4.956
west   M4     ``rx_rst_n``, ``rx_clk``                  2      y = 8.460 and 8.652
west   M4     ``scan_in[c]``, ``scan_out[c]``           144    y = 9.036 + 0.192 c and 9.132 + 0.192 c
west   M4     ``hclk``, ``hresetn``, ``hsel``,          5      y = 60.732 to 61.116 in that order, 0.096 apart
              ``hready``, ``hwrite``
west   M4     ``htrans``, ``hsize``, ``haddr``          17     y = 61.212 to 62.748 in that order, bit 0
                                                               lowest, 0.096 apart
west   M4     ``hreadyout``, ``hresp``                  2      y = 62.844 and 62.940
west   M4     ``hwdata[b]``, ``hrdata[b]``              64     y = 63.036 + 0.192 b and 63.132 + 0.192 b
=====  =====  ========================================  =====  ==============================================

In all, the south edge holds 578 pins, the north edge 288 and the west edge
236 (``release-2``).

3.2 Lane columns
----------------

The FFE pins of lane ``l`` lie under its tile. ``ffe_sample[64l+8s+k]``
is within 0.192 um of the x of the tile's ``smp_data[8s+k]`` pin
(``release-2``), and ``ffe_err_sign[8l+s]`` lies in the same column as
symbol ``s``, so symbol 0 is westmost. The FEC pins of lane ``l`` are spread
evenly from the tile's west edge to 2 um short of its SRAM, slot by slot,
each slot's ten symbol bits followed by its erase and valid bits. The x
ranges of each lane's pins are listed below, in um (``release-2``).

====  =====================  =====================
lane  south pins             north pins
====  =====================  =====================
0     23.676 to 107.244      22.812 to 95.868
1     119.148 to 202.764     118.284 to 191.340
2     214.620 to 298.188     213.756 to 286.812
3     310.284 to 393.660     309.228 to 382.284
4     405.564 to 489.132     404.700 to 477.756
5     501.036 to 584.604     500.172 to 573.228
6     596.508 to 680.076     595.644 to 668.700
7     691.980 to 775.548     691.116 to 764.172
====  =====================  =====================

4 Clocks
========

4.1 Entry
---------

``rx_clk`` enters on the west edge at the foot of the tile row, and ``hclk``
beside the AHB pins. From the ``rx_clk`` pin a trunk of SLVT BUFx16f
repeaters, about 130 um apart, runs along the feeder strip to the middle of
the row. A binary tree of the same buffers then reaches the eight tile pins
over equal wire. Each lane's top registers hang on taps beside its tile
pin, behind a chain of delay buffers that brings their mean arrival to the
tile's mean insertion. Each SRAM takes its clock from a branch of its own off
its lane's chain, a feed buffer beside the chain and a BUFx16f beside the
clock pins. The branch brings the SRAM clock 54 to 63 ps ahead of the lane's
registers at SS (``release-2``), which gives hold margin at the SRAM's data
pins. The registers of the west block form a group of
their own on lane 0's branch. Clock nets are routed on M6 and M7. The SDC
drives every input, the clocks included, from ``BUFx4_ASAP7_75t_R``.

4.2 Latency
-----------

The delays from the ``rx_clk`` pin are listed below. They come from the
flat clock report on the extracted layouts of both levels (``check-clocks``,
``release-2``).

======================  ==================  ==================  ======
sinks                   SS                  FF                  limit
======================  ==================  ==================  ======
tile clock pins         286.5 to 294.6 ps   213.8 to 220.1 ps   320 ps
tile flops              537.9 to 564.0 ps   361.5 to 384.5 ps
top flops               526.7 to 546.4 ps   353.8 to 377.1 ps
SRAM clock pins         472.8 to 487.2 ps   330.0 to 337.0 ps
latest sink             564.0 ps            384.5 ps            600 ps
skew over ``rx_clk``    91.2 ps             54.5 ps             100 ps
======================  ==================  ==================  ======

The latest sink at both corners is a flop of ``u_lane0``
(``u_error_reliability/res_decision[7]_reg``). The earliest sink is an SRAM
clock pin, so the SRAM clock lead sets the skew, 8.8 ps under the limit at
SS. The tile's own insertion, from its clock pin to
its flops, is listed below from the tile's views (``release-2``). The
requirement is 250 to 330 ps at SS.

======  ========  ========  ========  =======
corner  min       mean      max       skew
======  ========  ========  ========  =======
SS      250.7 ps  258.8 ps  266.6 ps  15.9 ps
TT      185.1 ps  193.4 ps  201.1 ps  15.9 ps
FF      147.9 ps  156.0 ps  163.6 ps  15.7 ps
======  ========  ========  ========  =======

Sign-off read the skew between the registers on port paths at 10.1 ps at
SS, against a limit of 45.2 ps (5% of the period), and the worst clock pin
slew at 48.7 ps at TT, against 60 ps (``release-2``). For ``hclk`` it gives
only the mean arrival at the top's registers, 79.6 ps at SS and 46.9 ps at
FF (``release-2``). No run reports the ``hclk`` tree's full latency.

5 Port timing
=============

5.1 Budgets
-----------

Each budget is the delay outside the block, counted from the mean clock
arrival at the top's registers, which the SDC measures on the clocked
layout (``at_mean_arrival``). The port registers are balanced to that
arrival, because the specification assumes that the chip clocks the FFE and
the FEC decoder from the same distributed clock (specification, section
7.2). The budgets of the ``func`` mode are listed below. Every port has a
minimum delay of 0 ps.

===================================  ===  =======  =====================  =================
ports                                dir  clock    outside                source
===================================  ===  =======  =====================  =================
``ffe_sample``, ``ffe_valid``        in   rx_clk   587 ps                 specification 7.2
``ffe_err_sign``, ``ffe_err_valid``  out  rx_clk   587 ps                 SDC
``fec_symbol``, ``fec_erase``,       out  rx_clk   400 ps                 specification 7.2
``fec_valid``
AHB inputs, ``hresetn``              in   hclk     1,250 ps               SDC
``hrdata``, ``hreadyout``,           out  hclk     1,250 ps               SDC
``hresp``
``scan_in``, ``scan_out``            in,  rx_clk,  45% of the period,     SDC
                                     out  hclk     eleven cycles for
                                                   setup
===================================  ===  =======  =====================  =================

The FFE input budget leaves 316 ps of the cycle inside, so each feeder flop
sits within a few microns of its pin, and the FEC budget leaves about
400 ps for the output register, the wire and the output buffer. Scan chains
0 to 70 are timed on ``rx_clk`` and chain 71 on ``hclk``. In the ``shift``
mode both clocks run at 10 ns, the scan ports and ``rx_rst_n`` get 4.5 ns
outside, and the other ports keep the budgets above.

The SDC also sets 27 ps of setup and 10 ps of hold uncertainty on both
clocks, derates of 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the
SRAM, a drive of ``BUFx4_ASAP7_75t_R`` on every input and 5 fF on every
output. A chip whose drivers or loads differ must time the ports again.

5.2 Results
-----------

The timing results of the block at these budgets are listed below. Setup is
judged at SS (0.63 V, 100 C) and hold at every corner, both with extracted
parasitics and in both modes.

=========================  ======================================  ===========================
figure                     value                                   run
=========================  ======================================  ===========================
setup, SS                  +0.3 ps, ``ffe_err_sign[63]_reg``       ``release-2``
                           from ``u_reset_sync.released_reg``
hold, FF                   +2.5 ps, ``scan_in[70]``                ``release-2``
hold, TT                   +13.7 ps                                ``release-2``
flat setup, SS             +0.3 ps, ``ffe_err_sign[63]_reg``       ``check-flat-timing``,
                                                                   ``release-2``
flat hold, SS              +29.8 ps                                ``check-flat-timing``,
                                                                   ``release-2``
flat hold, FF              +2.3 ps, ``scan_in[70]``                ``check-flat-timing``,
                                                                   ``release-2``
=========================  ======================================  ===========================

Sign-off times the tiles by their Liberty views, and the flat check reads
every tile from its netlist and SPEF. Hold buffers take 4.68% of the top's
cell area (``check-cells``, ``release-2``).

6 Resets
========

The block has two active-low resets, listed below. The minimum lengths are
derived in the specification (section 5.3) from every pipeline and
handshake that a reset must clear.

=============  =======  ===========================  ===========================  ==================
reset          domain   assertion                    release                      minimum low time
=============  =======  ===========================  ===========================  ==================
``rx_rst_n``   rx_clk   asynchronous at              ``reset_sync`` releases on   40 ns (44
                        ``reset_sync``, at the       the second ``rx_clk`` edge,  ``rx_clk`` cycles)
                        top's logic on the second    the top runs from the
                        ``rx_clk`` edge and at the   fourth and the tiles from
                        tiles on the third           the fifth
``hresetn``    hclk     asynchronous, the request    synchronous to ``hclk``,     40 ns (16 ``hclk``
                        toggle cleared one edge      by the system                cycles)
                        after the reset status
=============  =======  ===========================  ===========================  ==================

The SDC bounds the path from the ``rx_rst_n`` pin to the two flops of
``reset_sync`` by one ``rx_clk`` period (903 ps), and leaves removal to the
two-flop release. From ``reset_sync`` the core reset reaches each region
of the top through a fan-out register of its own (each lane's feeder and
output slice, the valid feeder and the west block), whose paths are ordinary
single-cycle ``rx_clk`` paths. The release of ``hresetn`` is timed like the
AHB inputs. Its assertion may be taken by two ``hclk`` flops an edge apart,
which the configuration crossing allows for (specification, section 5.2). In
``test_mode`` the synchronizer is bypassed, and the fan-out registers follow
the pin one cycle later, which the tester drives in the ``shift`` mode. In
capture (``test_mode`` at 1, ``scan_en`` at 0) with ``rx_rst_n`` held low,
the top's ``rx_clk`` logic is cleared at the second capture edge and the
tiles at the third, as in functional use (specification, section 10.4).
``make scan-capture`` checks that on the final netlists. Either reset may be
applied alone, as the interface specification describes (section 1.3).

7 Power
=======

7.1 Supply pins and grid
------------------------

``VDD`` and ``VSS`` are the block's supply pins on M9. Their straps are
1.6 um wide and run the height of the die, from y = 1.071 to 128.799 um,
with one strap of each net every 5.4 um. The layout has 143 ``VDD`` straps
from x = 4.564 to 771.364 um and 144 ``VSS`` straps from x = 1.864 to
774.064 um (``release-2``). The layers of the grid are listed below.

=====  ==========  ==========================  ================================
layer  direction   width, pitch of each net    purpose
=====  ==========  ==========================  ================================
M1-M2  horizontal  0.018 um rails              cell rows
M5     vertical    0.12 um, 5.376 um           core straps, as in the tile
M5     vertical    0.312 um, 1.344 um          over each SRAM's M4 pins
M6     horizontal  0.544 um, 5.4 um            over the tiles' M5 supply pins
M7     vertical    0.544 um, 5.4 um            stack to M8
M8     horizontal  1.6 um, 5.4 um              mesh
M9     vertical    1.6 um, 5.4 um              mesh and supply pins
=====  ==========  ==========================  ================================

7.2 Bumps
---------

The grid is sized for bumps on a 50 um grid for each rail, in three rows at
y = 15, 65 and 115 um. Along each row ``VDD`` and ``VSS`` alternate every
25 um, starting with ``VDD`` at x = 13 um. A bump is a 16 um pad, and it
feeds every M9 strap of its net under it. The power-grid stage placed 48
``VDD`` bumps with 432 feed points and 45 ``VSS`` bumps with 396 feed points
(``release-2``), and sign-off solved the drop from those points, which
are committed in the sign-off's list of power sources. Bumps placed
elsewhere by the chip need the drop to be solved again.

7.3 IR drop and power
---------------------

The static drop limit of 3% per rail is shared as 1.0% inside the tile and
2.0% at the top, because the drops add (specification, section 7.3).
Sign-off solves the drop with ideal supplies at the feed points, so the
chip's own drop up to the bumps comes on top of these figures. The figures
are listed below.

======================  ======  ========  ==================================
figure                  limit   value     run
======================  ======  ========  ==================================
static drop, tile       1.0%    0.34%     ``release-2``
static drop, top VDD    2.0%    1.29%     ``release-2``
static drop, top VSS    2.0%    1.68%     ``release-2``
power of one tile               18.22 mW  ``release-2``
power of the block              230.8 mW  ``release-2``
======================  ======  ========  ==================================

The block's power counts every tile at 18.22 mW. Each SRAM is taken at its
Liberty power plus 3 mW (``power.macro_mw`` in the sign-off limits), about
9 mW over its 234 um2 (specification, section 6.2), because its view is
typical only. The drop and power figures are therefore estimates. The
activity comes from a simulation without cell delays, so glitch power is
left out.

8 Scan
======

The block has 72 scan chains, and chain ``c`` runs from ``scan_in[c]`` to
``scan_out[c]``. Their lengths are listed below from the stitching report
of release 2.1 (``release-6``).

=========  ======  ==================  =========================================
chains     clock   flops per chain     content
=========  ======  ==================  =========================================
0 to 63    rx_clk  300                 chain ``8l + k`` is chain ``k`` of tile
                                       ``l``, with its spare flops (296 or 297
                                       in release 1.1)
64 to 70   rx_clk  403 or 404          the top's ``rx_clk`` flops, with the
                                       ``LANEERASE`` flops, the core reset's
                                       fan-out registers and the spare flops
                                       (402 or 403 in release 2.0, 394 or 395
                                       in release 1.1)
71         hclk    63                  the top's ``hclk`` flops, with one spare
                                       flop (62 in release 1.1)
=========  ======  ==================  =========================================

Every flop is on a chain except the two flops of ``reset_sync``, because
ASAP7 has no scan flop with an asynchronous reset. The scan flop has only an
inverted output, so a chain inverts once for each flop, and a chain of odd
length returns its data inverted. The chains were stitched by location after
placement, and a shift simulation on the final netlist passed all 72 chains
(``scan-shift``, ``release-2``, ``release-5`` and ``release-6``).

The functional constraints give the scan ports eleven ``rx_clk`` cycles,
which holds only while scan data cannot reach a functional output. ``make
scan-func`` replays the ``adapt`` case on the final netlists with random
values at every ``scan_in`` bit in every cycle. Every output matched the
vectors in all 4,228 cycles, and a control run with ``scan_en`` raised for
cycle 1042 differed from cycle 1043 on (release 1.1 netlists of run
``rebuild-1``).

``scan_en`` and ``test_mode`` are held at 0 in functional use. For shift
both are 1 and both clocks run at 10 ns (100 MHz). The clock gates take
``scan_en`` as their test enable. The tester must change ``scan_en`` only
while the clocks run at the shift period, and ``test_mode`` only with the
clocks stopped. The ``shift`` mode times ``scan_en`` at 10 ns against both
clocks, with an input delay of 45% of the period at most and 0 at least from
the mean clock arrival, and both sign-off modes hold ``test_mode`` by case
analysis (specification, section 7.3). A
load of the longest chain takes 404 shift cycles, 4.04 us (``release-6``).

9 Registers
===========

The AHB-Lite slave on ``hclk`` accepts word transfers and decodes
``haddr[11:2]``. Its responses are given in the interface specification,
section 2.1, the address map in section 2.2, the top registers in section
2.3 and the lane registers in section 3.3. Registers are 16 bits wide in
bits 15 to 0 of the data bus.

10 Known misses and estimates
=============================

10.1 Misses
-----------

Sign-off passes (``release-2``), and so does every own check. The
specification's tighter windows leave the misses and narrow margins listed
below.

=============================  ======================================  ============  =========================
check                          figure                                  limit         run
=============================  ======================================  ============  =========================
tile insertion                 earliest flop 250.7 ps at SS            250 to        ``release-2``
                                                                       330 ps
tile insertion window          latest flop 266.6 ps at SS              250 to        ``release-2``
                                                                       265 ps
top setup                      +0.3 ps at SS, core reset release to    0 ps          ``release-2``
                               ``ffe_err_sign[63]_reg``
configuration crossing         two surviving mutants in ``cfg_cdc``,   none          ``release-2``
                               each proved to change no output
SRAM timing view               typical, read at every corner with      a view per
                               derates of 0.90 and 1.10                corner
=============================  ======================================  ============  =========================

The top on the tile's views matches flat timing within 5.3 ps in setup and
6.5 ps in hold on every endpoint (``check-model-match``, ``release-2``),
and every arc of the tile's views matches the tile's extraction within
4.3 ps at SS, TT and FF (``check-view-match``, ``release-2``). The skew
over ``rx_clk``, 91.2 ps at SS against 100 ps, is set by the SRAM clock
lead of section 4.1. The surviving mutants and their proofs are described
in ``tests/cdc/README.rst``. The tile inputs read 40.3 ps at most at SS,
against the views' limit of 50 ps (``make report-tile-slew``,
``release-2``).

10.2 Estimates and limits of the checks
---------------------------------------

The following figures are estimates, or rest on checks with known limits.

- The SRAM has a typical view only, read at every corner with a derate of
  0.90 and 1.10. Paths through the SRAM, the drop figures and the power are
  estimates.
- The SRAM has an abstract only. It stays an empty cell in
  ``veranda_dfe.gds``, and sign-off's DRC and LVS take it as a black box of
  its LEF pins. The chip must supply its layout.
- The DRC deck ran on 203 of the top's 1,014 windows and on 36 of the
  tile's 81 windows, as sign-off draws them (``release-2``). Two more draws
  of each level (``--seed 2`` and ``3``) found no judged marker: of the top
  in ``isolation-1``, whose layout ``release-2`` repeats, and of the tile in
  ``closure-1``, the same tile. Markers in rules that stock blocks break too are
  not judged, 332,360 in 19 rules at the top and 10,410 in 13 rules in the
  tile (``release-2``).
- ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device. At the top the tiles were traced to
  their pins and not checked inside.
- One set of RC rules serves every corner, so the SPEF of SS, TT and FF are
  the same extraction.
- No run reports the ``hclk`` tree's full latency, only its mean arrival
  at the top's registers.
- The hand-off holds no abstract of ``veranda_dfe``. The outline and pins of
  sections 2 and 3 and the GDS stand for it.

11 Spare cells
==============

Both levels carry sets of spare cells for metal-only changes. A set holds
the thirteen RVT cells listed below. The gates' inputs and the flop's D are
tied to the set's own tie cells, and every gate output is open.

========================  =====  =================================================
master                    count  connections
========================  =====  =================================================
``NAND2x1_ASAP7_75t_R``   2      inputs on the set's ``TIEHIx1``
``NOR2x1_ASAP7_75t_R``    2      inputs on the set's ``TIELOx1``
``INVx1_ASAP7_75t_R``     2      one input high, one low
``AOI22x1_ASAP7_75t_R``   1      inputs high
``OAI22x1_ASAP7_75t_R``   1      inputs low
``XOR2x1_ASAP7_75t_R``    1      inputs low
``BUFx2_ASAP7_75t_R``     1      input low
``SDFHx1_ASAP7_75t_R``    1      D low, clock, ``scan_en`` and chain connected
``TIELOx1_ASAP7_75t_R``   1      drives the set's low net
``TIEHIx1_ASAP7_75t_R``   1      drives the set's high net
========================  =====  =================================================

The cells are named ``spare_REGION_SET_CELL`` (for example
``spare_col3_1_nand2_0``) and the tie nets ``spare_REGION_SET_lo`` and
``_hi``. The sets are placed FIRM. The gates, the tie cells and the tie
nets are dont_touch, so no repair, hold fixing or timing ECO changes them.
The flops are not dont_touch, because the tree builder must connect their
clock pins, and the ECO stage skips every ``spare_`` instance by name.

11.1 Regions and counts
-----------------------

The sets lie in the regions of the data flow, and every register lies
within 20 um of the farthest cell of a whole set in the tile, and within 40
um at the top. The counts come from that radius and from 1% of the level's
standard-cell area, whichever needs more. The figures below are those of
run ``release-6`` (release 2.1), whose tile is that of release 2.0. A
lane's slice runs from the middle of the channel west of its tile to the
middle of the channel east of it.

=========  ===========================================  =========  ====  ==========
level      region                                       registers  sets  clock
=========  ===========================================  =========  ====  ==========
tile       ``col0`` to ``col7``, bit columns of         2,019      24    ``rx_clk``
           symbols 0 to 7 (1, 3, 4, 3, 3, 4, 3, 3)
tile       ``acc``, LMS accumulators                    288        3     ``rx_clk``
tile       ``cfg``, configuration registers             64         2     ``rx_clk``
top        ``ahb``, AHB part of the west block          62         1     ``hclk``
top        ``west``, rest of the west block             28         1     ``rx_clk``
top        ``feed0`` to ``feed7``, feeder slices        619        16    ``rx_clk``
top        ``out0`` to ``out7``, output slices          2,144      17    ``rx_clk``
           (2 each, 3 in ``out5``)
=========  ===========================================  =========  ====  ==========

=====================================  ==================  ==================  ==================
figure                                 tile                top, release 2.0    top, release 2.1
=====================================  ==================  ==================  ==================
sets                                   29                  30                  35
spare area                             41.4 um2 (1.00%)    42.9 um2 (2.14%)    50.0 um2 (2.46%)
worst register to its nearest set      17.2 um             36.5 um             35.2 um
spare flops per chain                  3 or 4              4 or 5, 1 on 71     4 or 5, 1 on 71
=====================================  ==================  ==================  ==================

At the top the radius sets the count, since the feeder and output strips
run the width of the die. In release 2.0 lane 0's output slice held 856
registers and each other output slice about 180, because the placer drew
the erasure markers of every lane towards their configuration registers in
the west block, so one set served each of five output slices. In release
2.1 each lane's configuration registers and marker lie in its own slice
(about 270 registers each), and every output slice has two sets or more.

Each spare flop is clocked from the ungated tree of its region (``hclk``
for the AHB part, ``rx_clk`` elsewhere) and is spliced into a chain of its
own clock where it adds the least wire, so the chains of one clock stay
within one flop of each other. Chains 0 to 7 of the tile hold 300 flops
each, and chains 64 to 70 of the top 402 or 403 and chain 71 63
(``release-4``, ``release-5``).

11.2 Spare table
----------------

``make spare-tables`` writes ``dfe_lane_spares.csv`` and
``veranda_dfe_spares.csv`` from each level's final database, with a row for
every spare cell: instance, cell, location in um, orientation, region, set,
the tie cell on its inputs and, for the flop, its clock. ``make
check-spares`` compares each final database with the record that the
spares stage wrote (``reports/spare_cells.rpt``). It fails unless every set
is whole with its masters, places and orientations unchanged, every gate
input lies on its own set's tie net, every gate output is open, every spare
flop's output reaches nothing but its chain successor's scan input, and
every register lies within the radius of a whole set.

11.3 Metal-only changes
-----------------------

A change that uses spares keeps the base layers and rewires M1 to M5 with
their vias in the tile, or M1 to M7 at the top. The set nearest the logic
that changes is taken from the spare table.

To use a spare gate, its dont_touch and that of its tie net are cleared in
the change's session. Its inputs are then disconnected from the tie net and
connected to the new nets, and its output to its loads. The tie cells stay
in place on the inputs that are left. Every net whose pins changed loses its
wiring (``odb::dbWire_destroy``) and is routed again between ``global_route
-start_incremental`` and ``-end_incremental``, followed by ``detailed_route``.

A spare flop is already on its region's clock tree, on ``scan_en`` and on a
chain. Its D is moved from the low tie net to the new logic, and its QN
drives the new loads in addition to its chain successor, as every chain
flop does, so the chains and their lengths stay as reported. Hold repair
may have put a buffer between a spare flop's QN and its successor, and the
new loads then connect to QN ahead of it.

Each cell taken into use is marked ``used`` in the tie column of
``reports/spare_cells.rpt``. ``check-spares`` then still requires its set
in place but no longer counts the set as whole, so the radius must be met
by the other sets.

11.4 Release 2.2
----------------

ECO 2 (``doc/plan.rst``, section 11) uses three gates of set
``spare_west_0``, listed below. The other 34 sets are whole, and every
register lies within 40.0 um of a whole set (``chain[6]_reg``, from the
whole-set reach of ``check-spares``), against 35.2 um in release 2.1.

=========================  ======================  ===========================
cell                       master                  function in release 2.2
=========================  ======================  ===========================
``spare_west_0_nor2_0``    ``NOR2x1_ASAP7_75t_R``  neither a core address nor
                                                   ``STATUS``
``spare_west_0_inv_0``     ``INVx1_ASAP7_75t_R``   word size refused
``spare_west_0_nor2_1``    ``NOR2x1_ASAP7_75t_R``  word size of a mapped
                                                   address, to the three loads
                                                   of the old decode
=========================  ======================  ===========================

The spare table of the hand-off marks each cell ``used`` or ``spare`` in its
``use`` column. Two steps of section 11.3 needed more in practice. First,
the incremental global and detailed route reroutes neighbours and clock
trunks of a changed net, so ECO 2 routes its eight changed nets in a scratch
session where every other routed net is special wiring, and splices their
routing back (``eco/README.rst``, section 3). Second, the spare record is
left as release 2.1 wrote it, and ``check-spares`` takes the change's list
of used cells instead (``tools/check_spares.py DATABASE RECORD --used
LIST``). It then requires every set in place, the cells in use to be
exactly those of the list, released from dont_touch with every input on a
live net, and every other cell tied as before. The tie nets stay dont_touch,
and their dont_touch is cleared only while a used gate's inputs are taken
off them.
