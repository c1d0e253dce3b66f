===========================
Release 1.1: run release-2
===========================

1 Change
========

Release 1.1 changes the top's placement stage and nothing else that builds
a layout. Its tile is that of release 1.0, byte for byte.

1.1 Tile input slew
-------------------

The tile's views give each data input a slew limit of 50 ps, since their
checks hold for one input slew. In ``release-1`` the worst tile input read
42.6 ps at SS (``u_lane0/smp_data[63]``). ``tools/tile_input_slew.tcl``
lists every tile data input of the sign-off layout with its SS slew, its
driver and the worst slew at the driver's inputs. On ``release-1``:

- 494 of the 864 tile data inputs are driven by an ``INVx1``;
- the worst pin's ``INVx1`` had an input slew of 132.8 ps, and those of
  the next three pins driven by an ``INVx1`` 114.9, 111.6 and 101.8 ps, in
  the order of the pins' own slews;
- each of those four inverters hangs on the QN of an ``SDFHx1`` (the scan
  flop's only output), whose net also carries the scan wire to the next
  flop's ``SI``, 27 to 51 um away.

A small inverter at a light load passes on much of its input edge, so a
tile input's slew follows the driver's input. Repair at the pin cannot
make the edge before its driver faster, and the QN net itself is within
its own limit (320 ps), so nothing repairs it. An earlier working build of the top (older code of the
tile's placement and clock stages) had left ``u_lane2/smp_data[27]`` at
67.0 ps by this path: an ``INVx1`` at 0.9 fF, whose input from an
``SDFHx1`` QN carried 17.5 fF with the 75 um scan wire, at 283.5 ps.

The top's placement stage now gives each cell that drives a tile input an
input net of its own: every other load on that net moves behind a
``BUFx2_ASAP7_75t_R`` placed beside the driver
(``flow/veranda_dfe/place.tcl``). It found 640 driving cells and isolated
543 nets. Placement timing did not change (WNS +7.1 ps at SS), and the tree
stage read the same clock figures.

=========================================  =============  =============
tile data inputs at SS                     ``release-1``  ``release-2``
=========================================  =============  =============
worst slew, any pin                        42.6 ps        40.3 ps
pins over 35 ps                            8              3
pins over 30 ps                            63             19
worst slew, pins driven by an ``INVx1``    42.6 ps        31.9 ps
worst input slew of those ``INVx1``        132.8 ps       57.1 ps
=========================================  =============  =============

The worst pin is now ``u_lane0/scan_in[6]``, driven by a port's input
buffer whose own input is at 31.1 ps. The next ones are ``scan_in`` pins
driven by repair buffers on long scan nets, which the placement stage
cannot isolate because repair adds them later.

1.2 Thread counts
-----------------

Release 1.0 named the thread counts of ``closure-1`` (eight to the tile's
global placement, twelve after) as the only ones known to give its layouts,
because the 67 ps build above had run at six threads. The stage stamps of
that build show that it ran other code: the tile's placement stage without
the split of nets above 32 loads, and another clock extraction offset. Its
thread count was not the cause.

``release-2`` ran at the default of four threads. Its tile came out byte
for byte equal to ``release-1``'s (the databases of every stage from the
power grid to the final one), and its top equals run ``isolation-1``
(section 2), which built the same commit's top at twelve threads, stage by
stage (section 3). The layouts of this flow therefore do not depend on the
thread count at four, eight and twelve threads.

2 Runs
======

``isolation-1`` took a fresh clone at commit ``e93d9be``, copied the tile
and top builds of ``release-1`` into it, and ran
``FLOW_THREADS=12 SIGNOFF_ARGS=--record make signoff``. The stamps rebuilt
the top from its placement stage on and took everything else as built.
Both levels gave SIGNOFF PASS and every own check passed.

``release-2`` is release 1.1: ``make signoff`` with
``SIGNOFF_ARGS=--record`` in a fresh clone of commit ``e93d9be`` beside the
locked limits, with ``build/`` a link to an empty folder, at the default
thread count (four), then ``signoff run --release`` on both levels, each
with its own ``--out``, and ``make handoff``.

The top's sign-off run within ``make signoff`` was killed by the kernel's
out-of-memory killer five minutes in (11.5 GB resident), while two more
DRC draws of ``isolation-1``, a CI run and the tile's release run shared
the machine's 47 GB. ``make signoff`` went on to the own checks; all but
``check-timing``, which reads the top's run, passed, and that one was
stopped. The top's run was then started again alone with ``--record``, on
the same build, followed by ``check-timing`` beside the top's release run,
and by ``make handoff``. Nothing was built again: the layouts are those
that ``make signoff`` built. The tile's release run had run beside the
first top run, after the tile's own run.

==========================================  =============  =================================
step                                        minutes        verdict
==========================================  =============  =================================
tile, synthesis to views                    61             done
top, synthesis to hand-off files            84             done
tile sign-off (``--record``)                17             SIGNOFF PASS, 27 checks
top sign-off, first                         5              killed (out of memory)
own checks but ``check-timing``             25             all pass
tile release run                            18             SIGNOFF PASS, 28 checks
top sign-off, again (``--record``)          22             SIGNOFF PASS, 30 checks
``check-timing`` beside the top's release   16             PASS
run
top release run                             43             SIGNOFF PASS, 31 checks
``make handoff``                            1              16 views and ``MANIFEST``
==========================================  =============  =================================

3 Repeat of isolation-1
=======================

Each result of ``release-2`` was compared with the same file of
``isolation-1`` (the top) and ``release-1`` (the tile):

==========================================  ==========================================
files                                       result
==========================================  ==========================================
tile: every stage database from synthesis   byte for byte equal to ``release-1``
to ``6_final.odb``, final DEF and
netlist, views (Liberty at SS, TT and FF,
netlist, LEF), every stage report
top: every stage database from placement    byte for byte equal to ``isolation-1``
to ``6_final.odb``, final DEF and netlist,
every stage report
``runs/signoff.csv`` (``--record``)         equal to that of ``isolation-1``
==========================================  ==========================================

4 Verdicts
==========

The verdict lines of the four sign-off runs of ``release-2``
(``runs/signoff/*.txt``) and of the own checks, in ``make signoff``'s form;
the top's line and ``check-timing`` come from the runs after the first top
run was killed::

    PASS  floorplan_lane
    PASS  floorplan_top
    PASS  check-cells
    PASS  scan-shift
    PASS  xstate
    PASS  check-timing       (after the second top run)
    dfe_lane     SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    veranda_dfe  SIGNOFF PASS veranda_dfe: 30              passed; not applicable: frozen, antenna, faults, record   (second run)

    signoff run signoff/dfe_lane.toml --release
    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/veranda_dfe.toml --release
    SIGNOFF PASS veranda_dfe: 31 passed; not applicable: frozen, antenna, faults

The hand-off that ``make handoff`` wrote (``build/handoff/MANIFEST``)::

    path                       bytes  sha256 (first 16)
    dfe_lane.gds             55465536  2c3cc64b26767b14
    dfe_lane.lef                34597  2116c683de71e96f
    dfe_lane.v                6494318  8ce9779584d3bae0
    dfe_lane_FF.lib            290157  9dcdf59faceeca6b
    dfe_lane_FF.spef         59227445  7bbb6f3dd6d18a32
    dfe_lane_SS.lib            291164  0fe80e8076b63444
    dfe_lane_SS.spef         59227445  7bbb6f3dd6d18a32
    dfe_lane_TT.lib            290472  52939b86751eda9e
    dfe_lane_TT.spef         59227445  7bbb6f3dd6d18a32
    veranda_dfe.gds         137530448  9c272bb22ad54296
    veranda_dfe.v             2199644  ea4bcf93df6a9dd2
    veranda_dfe_FF.spef      37273170  72b16d8ddfd9e1ff
    veranda_dfe_SS.spef      37273170  72b16d8ddfd9e1ff
    veranda_dfe_TT.spef      37273170  72b16d8ddfd9e1ff
    veranda_dfe_func.sdc        10995  461fb9ec3db21b8e
    veranda_dfe_shift.sdc       10997  a9c5743f462f0e3f

Against the hand-off of ``release-1``, the tile's netlist, LEF, Liberty and
the SDC files have the same checksums, and the tile's GDS and SPEF differ
only in their dates (GDS compared record by record without the library and
structure dates, SPEF without its ``*DATE`` line). The top's GDS equals
that of ``isolation-1`` in the same way.

5 Figures
=========

Every figure below is from ``release-2``, at SS (0.63 V, 100 C) with 5%
OCV and extracted parasitics unless a row says otherwise, beside that of
``release-1``. Tile figures are unchanged, since the tile is.

=================================  =============================  =============================  ==================
figure                             ``release-1``                  ``release-2``                  requirement
=================================  =============================  =============================  ==================
tile setup, hold                   +24.2 ps (SS), +12.6 ps (FF)   the same                       met at 903 ps
top setup, hold                    +2.6 ps (SS), +2.0 ps (FF)     +0.3 ps (SS), +2.5 ps (FF)     met at 903 ps
flat timing                        setup +2.6 ps (SS), hold       setup +0.3 ps (SS), hold       met
                                   +28.1 ps (SS), +2.3 ps (FF)    +29.8 ps (SS), +2.3 ps (FF)
tile views against extraction      within 4.3              ps                  the same                       10 ps
top on the views against flat      setup 6.8 ps, hold 6.0 ps      setup 5.3 ps, hold 6.5 ps      15 ps
timing
tile insertion from the pin        250.7 to 266.6 ps (views)      the same                       250 to 330 ps
root to tile pin                   294.8 ps (SS), 219.8 ps (FF)   294.6 ps (SS), 220.1 ps (FF)   320 ps (plan)
root to any sink                   572.0 ps (SS), 391.0 ps (FF)   564.0 ps (SS), 384.5 ps (FF)   600 ps
``rx_clk`` skew                    98.8 ps (SS), 59.5 ps (FF)     91.2 ps (SS), 54.5 ps (FF)     100 ps
port register skew                 31.2 ps (SS)                   10.1 ps (SS)                   45.2 ps
clock pin slew                     49.6 ps (TT)                   48.7 ps (TT)                   60 ps
tile input slew                    42.6 ps                        40.3 ps                        50 ps (views)
static IR drop (estimates)         top 1.29% VDD, 1.68% VSS       the same                       2% at the top
power of the block (estimate)      230.7 mW                       230.8 mW                       none
top hold buffers                   5.54% of cell area             4.68%                          8%
SLVT share, top                    0.29%                          0.33%                          25%
outline                            7,685.8 and 100,972.9 um2      the same                       7,700 and
                                                                                                 101,000 um2
scan shift                         8 of 8, 72 of 72               the same                       every chain
placed cells                       290,164                        290,429 (top 15,693)           about 224,000
=================================  =============================  =============================  ==================

The top's setup margin fell from +2.6 to +0.3 ps. Both worst paths are
the synchronous release of the core reset from ``u_reset_sync.released_reg``
to the far end of the feeder strip (``ffe_err_sign[63]_reg`` in
``release-2``): a chain of ``BUFx12f`` repeaters along the whole row, which
the ECO stage brought to +0.3 ps by threshold swaps. The isolation buffers
lie on no such path; the difference is the spread of repair on that chain.
It is the narrowest margin of the release.

6 Other changes since release 1.0
=================================

- ``make signoff`` exits 1 unless both levels give SIGNOFF PASS and every
  own check passes; it exited 0 whatever the verdicts.
  ``tests/flow/signoff_status.sh`` checks the status on stubbed tools, and
  fails on the old script.
- The vector generator writes the table of ``tests/cases/README.rst`` as
  committed, so that ``make vectors-check`` passes in CI again.
- The request-window mutant (``cfg_cdc.sv:137``) is proved to change no
  request (``tests/cdc/request_window_equiv.sh``, ``tests/cdc/README.rst``,
  section 4). Sign-off's mutant run still lists it as a survivor.

7 Not checked
=============

- The DRC windows that sign-off did not draw: ``release-2`` drew 203 of
  the top's 1,014 windows and 36 of the tile's 81. Two more draws of the
  new top (``--seed 2`` and ``3``, on ``isolation-1``, the same layout)
  found no judged marker, and the tile's extra draws of ``closure-1`` hold
  for the same tile.
- The SRAM's timing and power beyond its typical-only view, so the IR drop
  and the SRAM paths are estimates.
- Thread counts other than four, eight and twelve.
- Tile inputs driven by repair buffers on long scan nets keep a slow input
  edge (up to 184 ps at ``u_lane2/scan_in[5]``'s buffer); they read 33.6 ps
  and less.

8 Targets
=========

Every figure below comes from ``release-2``, at SS (0.63 V, 100 C) with 5%
OCV and extracted parasitics unless a row says otherwise. Sign-off figures
are those of ``runs/signoff.csv``. The tile of ``release-2`` is that of
``release-1`` byte for byte, so tile figures are those of release 1.0.

=====================================  ==========================  ====================================================  ====================
target                                 requirement                 measured                                              run
=====================================  ==========================  ====================================================  ====================
tile sign-off                          SIGNOFF PASS                SIGNOFF PASS, 27 checks                               ``release-2``
top sign-off                           SIGNOFF PASS                SIGNOFF PASS, 30 checks, both modes                   ``release-2``
core clock, tile                       903 ps                      setup +24.2 ps, hold +26.6 ps (SS) and +12.6 ps       ``release-2``
                                                                   (FF), both modes
core and fabric clock, top             903 ps, 2.5 ns              setup +0.3 ps, hold +2.5 ps (FF), +13.7 ps (TT) and   ``release-2``
                                                                   +31.4 ps (SS), both modes
throughput                             64 symbols per cycle        64                                                    bench ``workload``
bit-exact outputs                      every output, every cycle   9 of 9 bench runs pass, also on both final netlists   ``release-2``
                                                                                                                         (gatesim)
sample in to FEC symbol out            80 cycles or fewer          77 at most (asserted in every vector run)             bench
nearest floating tap                   4 cycles or fewer           4, bit-exact at position 32                           bench ``reflect``
tile clock insertion                   250 to 330 ps, skew within  SS 250.7 to 266.6 ps (skew 15.9 ps), TT 185.1 to      ``release-2`` tile
                                       100 ps                      201.1 ps, FF 147.9 to 163.6 ps, from the pin at       views
                                                                   20 ps slew
root to tile pin                       320 ps (plan)               294.6 ps at SS, 220.1 ps at FF (flat, extracted)      check-clocks,
                                                                                                                         ``release-2``
root to any flop, skew                 600 ps (585 ps aimed),      SS: 564.0 ps at                                       check-clocks,
                                       100 ps                      ``u_lane0/u_error_reliability/res_decision[7]_reg``,  ``release-2``
                                                                   skew 91.2 ps (SRAM clock pin to tile flop); FF:
                                                                   384.5 ps, skew 54.5 ps (flat, extracted)
SRAM clock lead                        60 ps at SS (plan)          54.4 to 62.8 ps at SS (clock stage)                   ``release-2``
port register skew                     5% of the period (45.2 ps)  10.1 ps at SS, 7.6 ps at TT, 10.2 ps at FF            ``release-2``
clock pin slew                         60 ps at TT                 48.7 ps                                               ``release-2``
tile utilization                       56%                         58.9% final                                           check-cells,
                                                                                                                         ``release-2``
channels between tiles                 12 um or less               7.9 um                                                check_floorplan
SLVT share                             25% or less                 0.00% (tile), 0.33% (top)                             check-cells,
                                                                                                                         ``release-2``
hold buffers                           under 8% of cell area (top  0.87% (tile), 4.68% (top)                             check-cells,
                                       aim 6%)                                                                           ``release-2``
static IR drop                         3% per rail (1.0% tile,     tile 0.34%; top 1.29% VDD, 1.68% VSS (estimates:      ``release-2``
                                       2.0% top)                   typical-only SRAM model)
routing, DRC, LVS                      clean                       0 markers, 0 judged DRC violations, 0 shorts and      ``release-2``
                                                                   opens, both levels; two more DRC window draws of
                                                                   each level clean (the top in ``isolation-1``, the
                                                                   same layout; the tile in ``closure-1``, the same
                                                                   tile)
outline                                tile 7,700 um2, top         7,685.8 um2, 100,972.9 um2                            ``release-2``
                                       101,000 um2 at most                                                               (goals)
scan chains                            8 per tile, 8 at the top    shift simulation 8 of 8 on the tile netlist and 72    scan-shift,
                                                                   of 72 on the top netlist                              ``release-2``
east and west chain pins               same layer and track        32 of 32 in the final LEF                             ``release-2`` tile
                                                                                                                         views
tile Liberty against extracted timing  10 ps per arc, SS, TT and   every arc within 4.3 ps (setup 4.3, hold 2.8, clock   check-view-match,
                                       FF                          to output 2.5 late and 1.7 early, clock tree 2.2)     ``release-2``
flat timing                            both modes, SS and FF       setup +0.3 ps (SS), hold +29.8 ps (SS) and +2.3 ps    check-flat-timing,
                                                                   (FF), both modes                                      ``release-2``
top on models against flat timing      15 ps per endpoint, setup   setup within 5.3 ps (SS) and 4.7 ps (FF), hold        check-model-match,
                                       and hold                    within 6.5 ps (SS) and 5.0 ps (FF), every endpoint,   ``release-2``
                                                                   both modes; fails on a view 20 ps off
                                                                   (``tests/timing/``)
tile input slew                        50 ps (limit of the views)  40.3 ps at ``u_lane0/scan_in[6]``; 31.9 ps at most    report-tile-slew,
                                                                   where an ``INVx1`` drives the pin                     ``release-2``
four-state reset check                 no control output unknown   pass, and fails on two planted missing resets         xstate,
                                                                                                                         ``release-2``
mutants                                85% and 70%                 96.7% (tile), 93.3% (top), controls 100%              ``release-2``
coverage                               90% of lines and branches   100% of lines, 100% of branches                       ``release-2``
planned size                           about 224,000 cells         8 x 34,342 + 15,693 = 290,429 placed                  ``release-2``
=====================================  ==========================  ====================================================  ====================

9 Closed
========

``release-2`` closed the items below.

- Tile inputs followed a slow edge before their driver: 494 of 864 are
  driven by an ``INVx1``, and the worst (42.6 ps in ``release-1``, 67 ps in an
  earlier build) hung on an ``SDFHx1`` QN net that also carried a long scan
  wire. Each such driver now has an input net of its own: 40.3 ps at worst,
  31.9 ps where an ``INVx1`` drives the pin.
- The layouts were thought to repeat only at ``release-1``'s thread counts.
  The build that suggested it ran older code; ``release-2`` at four threads
  gave ``release-1``'s tile byte for byte and ``isolation-1``'s twelve-thread
  top byte for byte.
- The request-window mutant rested on simulation; it is now proved
  equivalent under the specification's reset lengths.
- ``make signoff`` exited 0 whatever the verdicts; it now exits 1 unless both
  levels pass and every own check passes.
- CI failed at its vector check, since a document table that the vector
  generator writes had been widened by hand; the generator now writes it.
