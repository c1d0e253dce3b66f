==========================================
ECO 1 and release 1.2: run release-3
==========================================

1 Run
=====

``release-3`` is a fresh clone of the repository placed beside the locked
limits, so that the lock is compared, with ``build/`` a link to an empty
folder, at twelve threads (``FLOW_THREADS=12``), the count at which
``rebuild-1`` and ``isolation-1`` built their layouts. It ran in this order:

=============================================================  =======  ====================================
step                                                           minutes  result
=============================================================  =======  ====================================
``make lane-views top-finish top-handoff`` at ``2e4f296``           80  tile and top of release 1.1
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 make signoff``, first       52  stopped: the ECO's detailed routing
try, at ``96904fc``                                                     ended on DRT-1231 (section 3.3)
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 make signoff`` at          193  ECO built; SIGNOFF PASS on both
``4b55e62``                                                             levels; ECO sign-off failed on stale
                                                                        pending rows only; own checks pass
``signoff run signoff/veranda_dfe_eco1.toml --record -j 6``,        36  SIGNOFF PASS, 31 checks
at ``357d6cb``, beside the own checks
``signoff run signoff/veranda_dfe_eco1.toml --release -j 8``        24  SIGNOFF PASS, 32 checks
``make handoff``, then ``make check-handoff-sdc``                   12  20 views; hand-off SDC PASS
=============================================================  =======  ====================================

Between the first step and the first try the clone took the commits that
change only ``eco/`` and the documents, so no stage of the tile or the
top was made again: their stamps hash the inputs' content. Between the
first and the second try it took ``4b55e62``, which makes detailed routing
a stage of its own; the patch stage ran again and reported the same
figures, and the plan was not made again.

2 Release 1.1 in this run
=========================

The tile and the top come out as release 1.1: ``eco1-release-match``
runs after ``make signoff``'s sign-off runs and passes: the rebuilt top's
netlist and the tile's netlist, LEF and Liberty carry release 1.1's
``MANIFEST`` checksums (run ``release-2``), and the GDS and SPEF of both
levels equal release 1.1's without their dates::

    PASS  veranda_dfe.v: ea4bcf93df6a9dd2
    PASS  dfe_lane.v: 8ce9779584d3bae0
    PASS  dfe_lane.lef: 2116c683de71e96f
    PASS  dfe_lane_SS.lib: 0fe80e8076b63444
    PASS  dfe_lane_TT.lib: 52939b86751eda9e
    PASS  dfe_lane_FF.lib: 9dcdf59faceeca6b
    PASS  veranda_dfe.gds: 27065ce0f584ab67
    PASS  veranda_dfe.spef: 1af23125a09dcb4c
    PASS  dfe_lane.gds: 8fa59ccb30b64422
    PASS  dfe_lane.spef: a64258fd2c325993

The sign-off runs of the two levels in ``make signoff`` give SIGNOFF PASS,
27 checks for ``dfe_lane`` and 30 for ``veranda_dfe``, as in ``release-2``.

3 ECO 1
=======

3.1 Plan
--------

``eco/scripts/eco_plan.py`` compared the final netlist of release 1.1 with
the patched synthesis (11,039 cells, 2,835 flops).

=========================================  ======
plan                                       figure
=========================================  ======
endpoints compared                         5,318
endpoints changed                          151
new flops                                  8
register renamed by synthesis              1
start gates kept in changed cones          32
inputs moved                               171
cells added by the plan                    607
start cells removed                        390
input ports tapped without their buffer    0 (9 in ``eco1-1``)
endpoints proved equal by Z3               5,246 of 5,246
=========================================  ======

The plan now takes the net behind an input port's buffer where that net
carries the function that a copied cone needs, and the port's own net only
where no driven net does. In ``eco1-1`` nine ``haddr`` ports met the copied
decode with no buffer between, which sign-off's ``port_buffers`` failed.

3.2 Placement and repair
------------------------

``eco/scripts/eco_patch.py`` (``1_patch.odb``), in the order of the
specification, section 8.3:

=========================================  =====================
patch stage                                figure
=========================================  =====================
new flops stitched into chains 64 to 70    8, at (131 to 137,
                                           99 to 105) um
new nets reaching loads over 120 um away   21
repeaters placed on them                   8
repeaters left out (no site within 20 um)  15
repair: buffers added, cells resized       189, 37 (one pass)
start cells that repair sized, restored    7
pins of new nets over their limits         0 (180 ps slew)
hold buffers at FF                         2
new nets at double spacing                 121
nets whose pins changed                    1,550
filler taken out under new cells           2,702
cells of the top after the patch           15,493
=========================================  =====================

By the placement estimate, the worst setup slack at SS after repair was
-83.8 ps (``eco1-1``: -106.1 ps), and hold at FF +6.5 ps. The hold paths
of ``eco1-1``'s misses, ``haddr[6]`` to ``request_address[4]_reg``, now
run through the port's input buffer; in a trial of the same stage on
``rebuild-1``'s top they read +19.3 ps at FF by the estimate.

3.3 Routing
-----------

The first try routed in the patch stage's own session. After the router's
second pass it stopped with DRT-1231 on ``u_out3.u_erasure/marks[31]_reg``
pin ``SE``, a pin of a net (``net1092``, scan enable) that the patch had
not touched. Detailed routing is now a stage of its own
(``eco/scripts/eco_route.py``) on the guides that the database keeps, and
make runs it again with that net's wire taken out too. In the second try
the first attempt stopped at the same pin, and the second attempt routed
clean:

=========================================  =====================
routing                                    figure
=========================================  =====================
attempts                                   2 (the first stopped on
                                           DRT-1231)
nets routed again                          1,551
router violations after the last pass      0
time of the completed attempt              42 minutes
=========================================  =====================

3.4 Timing stages
-----------------

The top's ``eco`` stage read the extracted layout and swapped threshold
flavours; the clock stage read every register clock pin at TT.

=========================================  ==============  ==============
flow figure                                ``eco1-1``      ``release-3``
=========================================  ==============  ==============
setup WNS at SS, extracted, before swaps   -205.0 ps       -24.7 ps
setup TNS at SS, extracted, before swaps   (not noted)     -38.6 ps
threshold swaps                            111             21
setup WNS at SS after the swaps            +2.7 ps         +2.3 ps
hold at SS / FF                            +3.2 / -8.0 ps  +31.3 / +2.9 ps
worst clock pin slew at TT                 61.2 ps         49.4 ps
clock drivers swapped                      1 (a data pin)  0
=========================================  ==============  ==============

The clock pin that failed in ``eco1-1`` (``request_address[1]_reg/CLK``,
on the ``hclk`` leaf net above lane 0) reads 49.4 ps; in release 1.1 it
read 48.7 ps. In ``eco1-1`` two new nets ran beside that leaf wire on the
next M2 track for about 40 um and added 3.7 fF of coupling; the new nets
now route at double spacing.

3.5 Sign-off of the ECO
-----------------------

``signoff run signoff/veranda_dfe_eco1.toml`` in ``make signoff`` passed
every check of the layout and the design, and failed only on the four rows
that ``signoff/pending`` still held from ``eco1-1``: the tool asks for a
row to go when nothing fails under it. The rows were removed
(``357d6cb``), and the run was made again alone with ``--record``
(section 4). The lines of ``frozen`` and ``equiv``::

    PASS  equiv        6 of 6 items passed
          outputs:   387 of 387 outputs proved equal to the synthesised netlist
          registers: 2835 of 2835 registers' next states proved equal to the synthesised netlist
          clocks:    2835 of 2835 registers' clocks and edges proved equal to the synthesised netlist
          resets:    2835 of 2835 registers' resets and sets proved equal to the synthesised netlist
          macros:    2040 of 2040 macro inputs proved equal to the synthesised netlist
          note: compared only with scan_en = 0, test_mode = 0
    PASS  frozen       7 of 7 items passed
          ports, pins, pin_order, outline, placement, clock_tree: 0 changes
          listed: 0 frozen.except names that match no change
          note: placement: frozen.except allows 391 changes
          note: clock_tree: frozen.except allows 10 changes
    PASS  goals        5 of 5 items passed
          cells_moved 0 (at most 0), cells_added 807 (at most 2200),
          cells_removed 391 (at most 2500)

=========================================  ==============  ==============
sign-off figure                            ``eco1-1``      ``release-3``
=========================================  ==============  ==============
cells added                                664             807
cells removed                              391             391
cells resized                              22              17
cells moved                                0               0
nets rerouted                              1,550           1,732
pins over their slew limit at SS           8, worst        0
                                           484.2 ps
ports meeting logic without a buffer       9               0
worst clock pin slew at TT                 61.2 ps         49.4 ps
hold, worst of modes and corners           -8.0 ps (FF)    +3.9 ps (FF)
setup, worst of modes and corners          +2.7 ps         +2.3 ps
placed cells                               15,966          16,109
cell area                                  2,251.0 um2     2,268.9 um2
=========================================  ==============  ==============

Of the 807 cells added, 607 are the plan's, 189 buffers of repair, 8
repeaters, 2 hold buffers, and the renamed register, which counts as added
under its new name and removed under its old one (removed: 390 start gates
and ``request_address[3]_reg``). The 17 resized cells are start cells that
the top's ``eco`` stage swapped to a faster flavour in place. The
1,732 nets that sign-off counts as rerouted are the 1,550 whose pins
changed, the scan-enable net that DRT-1231 named, and the neighbours that
the router moved (``make eco1-rerouted`` lists them).

3.6 Timing before and after
---------------------------

Sign-off's worst slack (WNS) and total negative slack (TNS) in ps, with
the number of failing endpoints in parentheses where there are any:
release 1.1's top in this run (``veranda_dfe``, SIGNOFF PASS) against ECO
1's (``veranda_dfe_eco1``). The table is written by
``eco/scripts/timing_table.py`` from the two runs' ``report.json``.

=====  ======  ============  ==========  ==========  =========  =========
mode   corner  check         WNS before  TNS before  WNS after  TNS after
=====  ======  ============  ==========  ==========  =========  =========
func   SS      setup         +0.3        0.0         +2.3       0.0
func   SS      hold          +31.4       0.0         +30.9      0.0
func   SS      output_setup  +95.1       0.0         +96.5      0.0
func   SS      output_hold   +102.7      0.0         +103.6     0.0
func   SS      recovery      +596.5      0.0         +596.5     0.0
func   TT      setup         +90.3       0.0         +91.2      0.0
func   TT      hold          +13.7       0.0         +15.2      0.0
func   TT      output_setup  +166.7      0.0         +166.0     0.0
func   TT      output_hold   +66.2       0.0         +65.8      0.0
func   TT      recovery      +670.0      0.0         +670.0     0.0
func   FF      setup         +138.1      0.0         +139.1     0.0
func   FF      hold          +2.5        0.0         +3.9       0.0
func   FF      output_setup  +206.0      0.0         +205.1     0.0
func   FF      output_hold   +40.5       0.0         +39.9      0.0
func   FF      recovery      +708.7      0.0         +708.7     0.0
shift  SS      setup         +4610.3     0.0         +4609.1    0.0
shift  SS      hold          +31.4       0.0         +30.9      0.0
shift  SS      output_setup  +4433.1     0.0         +4434.7    0.0
shift  SS      output_hold   +102.7      0.0         +103.6     0.0
shift  SS      recovery      +4621.8     0.0         +4619.9    0.0
shift  TT      setup         +4760.2     0.0         +4761.1    0.0
shift  TT      hold          +13.7       0.0         +15.2      0.0
shift  TT      output_setup  +4655.4     0.0         +4654.9    0.0
shift  TT      output_hold   +66.2       0.0         +65.8      0.0
shift  TT      recovery      +4813.3     0.0         +4813.6    0.0
shift  FF      setup         +4849.6     0.0         +4850.6    0.0
shift  FF      hold          +2.5        0.0         +3.9       0.0
shift  FF      output_setup  +4789.8     0.0         +4789.1    0.0
shift  FF      output_hold   +40.5       0.0         +39.9      0.0
shift  FF      recovery      +4917.9     0.0         +4918.4    0.0
=====  ======  ============  ==========  ==========  =========  =========

The worst setup path of the ECO is ``request_address[2]_reg`` to
``ack_data[0]_reg`` at SS (+2.3 ps), the read of ``LANEERASE`` across the
``hclk`` to ``rx_clk`` payload bound. Hold at FF is +3.9 ps at
``smp_data[66]_reg`` (a start path). The core reset release
(``recovery``) keeps +596.5 ps at SS.

4 Verdicts
==========

==============================================  ===========================================
run                                             verdict
==============================================  ===========================================
``dfe_lane``, in ``make signoff``               SIGNOFF PASS, 27 checks
``veranda_dfe``, in ``make signoff``            SIGNOFF PASS, 30 checks
``veranda_dfe_eco1``, in ``make signoff``       SIGNOFF FAIL, 28 passed; slack, clocks,
                                                electrical and record failed only on their
                                                stale ``signoff/pending`` rows
``veranda_dfe_eco1 --record``, after the rows   SIGNOFF PASS, 31 checks
were removed
own checks in ``make signoff``                  all 14 pass: floorplan of both levels,
                                                ``check-cells``, ``scan-shift``, ``scan-func``,
                                                ``xstate``, ``check-timing``, and on ECO 1
                                                release match, floorplan, cells, scan shift
                                                (72 of 72 chains), scan replay of
                                                ``laneerase``, ``xstate``, ``check-timing``
``veranda_dfe_eco1 --release``                  SIGNOFF PASS, 32 checks
``make handoff``                                20 views and ``MANIFEST``: the tile's
                                                views of release 1.1 and ECO 1's top
``make check-handoff-sdc`` on that hand-off     PASS, 8 items: each SDC stands alone, and
                                                port slacks at SS and FF in both modes equal
                                                sign-off's (worst difference 0.0000 ps)
==============================================  ===========================================

``make signoff`` as a whole exits 1 in this run, because its ECO sign-off
failed on the stale rows; it was not run again, since its builds, the two
levels' sign-off runs and the own checks do not read ``signoff/pending``,
and the ECO's run was made again alone. The sign-off logs of the ECO's
record and release runs are in ``runs/signoff/``.

The hand-off's top files (``build/handoff/MANIFEST``)::

    veranda_dfe.gds   138292312  979d5cc6772a3f1714b1db029e8b71586b9b3c74ef23dc766a677121376fc03f
    veranda_dfe.v       2254596  dd35374cc9c66479e1b2af5e00272957184fded5b11b24478a3e32d51e408cb2
    veranda_dfe_*.spef 38508435  f97bb9d362948a77b154ab9cf653a42e0d456b4d3bf3fe97b39e42ce92f35837

The tile's files carry release 1.1's checksums (``dfe_lane.v``
``8ce97795...``, ``dfe_lane.lef`` ``2116c683...``).

``eco1-check-timing`` on the ECO's layout: flat timing at SS and FF in both
modes setup +2.3 ps and hold +31.6 ps (SS), +3.1 ps (FF); the top on the
tile's views within the model-match bounds (8 items); every tile view arc
within 4.3 ps of extraction; clock report: root to any sink 564.3 ps at
SS, skew over ``rx_clk`` 92.5 ps (release 1.1: 564.0 and 91.2 ps; an SRAM
clock net that the router moved as a neighbour arrives 0.9 ps earlier).

5 What failed on the way
========================

- Trials of the patch stage at placement, on ``rebuild-1``'s top, before
  this run: a buffer beside the driver of every long new net added a stage
  to each and read -203.0 ps of setup at SS by the estimate on the
  ``hclk`` to ``rx_clk`` path into a ``LANEERASE`` flop; with that buffer
  only beside new flops, -122.0 ps; with the new nets also held to 180 ps
  in repair, -83.8 ps, the stage as committed. The trial's detailed
  routing, at three threads, was stopped once this run had the same stage
  running at twelve.
- The first try of ``make signoff`` stopped in the ECO's detailed routing
  with DRT-1231 (section 3.3), 52 minutes in. Routing became a stage of its
  own that runs again with the named net unrouted.
- ECO 1's sign-off in ``make signoff`` failed on the ``signoff/pending``
  rows of ``eco1-1``, which had to go once their items passed.
- ``eco/scripts/timing_table.py`` stopped at first on the ``pending/*``
  item of the slack check; it now reads only the timing items and stops on
  any other name it cannot read.

6 Not checked
=============

- ``make signoff`` was not run again to one exit status 0 after the
  pending rows were removed (section 4): the ECO's sign-off passed in a
  run of its own on the same layout.
- The layouts of ECO 1 were built at twelve threads only; whether other
  thread counts give the same ECO layout was not tried.
- The power and IR figures rest on the typical-only SRAM model and are
  estimates.

7 Targets
=========

The ECO's figures of ``release-3`` come from the sign-off of
``veranda_dfe_eco1``, against the bounds of its configuration at commit
``09211b5``, which were set before the first ECO run (specification,
section 8.4). Those of the first ECO run ``eco1-1`` are given for
comparison.

======================================  ==========================  ============================================  ====================
target                                  bound                       measured                                      run
======================================  ==========================  ============================================  ====================
ECO sign-off                            SIGNOFF PASS                SIGNOFF PASS, 31 checks; release run 32       ``release-3``
                                                                    (``eco1-1``: SIGNOFF FAIL)
equivalence with the patched synthesis  proved                      ``equiv`` PASS: 387 outputs, 2,835            ``release-3``
                                                                    registers, 2,040 macro inputs
frozen start layout                     ports, pins, pin order,     0 changes beyond the listed exceptions        ``release-3``
                                        outline, placement, clock
                                        tree
cells moved                             0                           0                                             ``release-3``
cells added                             2,200                       807 (``eco1-1``: 664)                         ``release-3``
cells removed                           2,500                       391                                           ``release-3``
nets rerouted                           recorded                    1,732: 1,550 whose pins changed, one          ``release-3``
                                                                    scan-enable net named by DRT-1231, and the
                                                                    router's neighbours
setup                                   0 ps                        +2.3 ps (SS; release 1.1 +0.3 ps)             ``release-3``
hold                                    0 ps                        +3.9 ps (FF; release 1.1 +2.5 ps; ``eco1-1``  ``release-3``
                                                                    -8.0 ps)
clock pin slew                          60 ps at TT                 49.4 ps (``eco1-1``: 61.2 ps)                 ``release-3``
slew of new nets                        320 ps at SS                no pin over its limit, either mode            ``release-3``
                                                                    (``eco1-1``: 8 pins, up to 484.2 ps)
release 1.1 rebuilt by ``make``         MANIFEST checksums, GDS     all 10 files equal (``eco1-release-match``)   ``release-3``
                                        and SPEF without dates
======================================  ==========================  ============================================  ====================
