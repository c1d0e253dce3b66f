===========================
Release 1.0: run release-1
===========================

1 Run
=====

The release run ``release-1`` is ``make signoff`` in a fresh clone of the
repository at commit ``07e3dab``, placed beside the locked limits so that
the lock is compared, with ``build/`` a link to an empty folder and
``SIGNOFF_ARGS=--record``, then ``signoff run --release`` on both levels,
each with its own ``--out``, and ``make handoff``. It ran once, from start
to end, without a stop or a resume.

The thread counts are those under which ``closure-1`` built its final
layouts: the tile to global placement at eight threads
(``make lane-gplace FLOW_THREADS=8``), and every later stage of both levels
at twelve (``FLOW_THREADS=12``). Each stage's report, the tile's views and
netlist, and the hand-off's netlists and SPEF came out byte for byte equal
to those of ``closure-1`` (section 3), so ``release-1`` repeats the layouts
of ``closure-1``; only the model-match check changed between the two runs.

==========================================  =======  ===============================
step                                        minutes  verdict
==========================================  =======  ===============================
tile to global placement, eight threads           5  done
tile placement to views, twelve threads          33  done
top, synthesis to hand-off files                 57  done
tile sign-off                                    15  SIGNOFF PASS, 27 checks
top sign-off                                     44  SIGNOFF PASS, 30 checks
own checks                                       25  all pass
release runs, both levels side by side           46  SIGNOFF PASS, 28 and 31 checks
``make handoff``                                  6  16 views and ``MANIFEST``
==========================================  =======  ===============================

2 Model match
=============

``closure-1`` left ``check-model-match`` failing: at 99 tile ``cfg_in``
pins at SS and 23 at FF, the top on the tile's views read up to 32.2 ps
less setup slack than flat timing (347.6 against 379.7 ps at
``u_lane4/cfg_in[5]``).

The flat figure was wrong. A tile pin is no endpoint in flat timing, so the
check took its slack from the leaf pins on its inner side. A leaf pin's
required time comes from the worst path to each endpoint behind it, and
that path's clock reconvergence credit comes with it. The ``cfg_in`` chain
enters ``u_lane4`` from ``u_lane3``. Behind ``u_lane4/cfg_in[5]`` lies
``u_lms/threshold_acc[37]_reg``, whose worst path starts inside
``u_lane4`` and shares the tile's clock tree down to the tile's delay
buffers, 53.6 ps of credit. The path from ``u_lane3`` shares only the
top's tree, 22.7 ps. The leaf pin read 379.7 ps; the worst path through
the pin, reported whole, has 348.8 ps, and the model 347.6 ps.

The flat run now takes each tile input pin's setup and hold slack as the
worst of the paths through it (``find_timing_paths -through``), each with
its own credit. The four flat sessions run side by side, about 500 s each.
On the ``closure-1`` layouts the check then passed:

=========  =====================================  =====================================
check      before (``closure-1``)                 after (same layouts, new check)
=========  =====================================  =====================================
setup      99 of 7,483 over at SS and 23 at FF,   none over; worst 6.8 ps at SS
           worst 32.2 ps, all at ``cfg_in`` pins  (``u_lane0/smp_data[63]``), 4.4 ps
                                                  at FF
hold       none over, worst 11.4 ps               none over; worst 6.0 ps at SS, 5.2 ps
                                                  at FF
=========  =====================================  =====================================

The new measure changes only the flat side, so a check that now passes
could hide a model that is wrong. ``tests/timing/model_match_bad_view.sh``
adds 20 ps to the SS setup check of ``cfg_in[5]`` in a copy of the views
and runs the check on it: it fails at that pin in all eight tiles alone,
worst 22.3 ps (``tests/timing/model_match_bad_view.log``, on the
``closure-1`` layouts).

3 Repeat of closure-1
=====================

Each result of ``release-1`` was compared with the same file of
``closure-1``:

==========================================  ==========================================
files                                       result
==========================================  ==========================================
final databases ``6_final.odb``, both       byte for byte equal
levels
final DEF and netlists, both levels         byte for byte equal
GDS, both levels                            equal record for record apart from the
                                            library and structure dates
sign-off SPEF at SS, TT and FF, both        equal apart from the ``*DATE`` line
levels
tile views: Liberty at SS, TT and FF,       byte for byte equal
netlist, LEF
stage reports, 40 in all                    byte for byte equal; ``closure-1`` also
                                            holds a tile ``5_eco_slew.rpt`` of an
                                            earlier resume, which the ECO stage
                                            writes only when a pin is over its slew
                                            limit
``runs/signoff.csv`` (``--record``)         equal: every sign-off figure of both
                                            levels is that of ``closure-1``
==========================================  ==========================================

4 Verdicts
==========

The verdict lines of the four sign-off runs (``runs/signoff/*.txt``) and
of the own checks, as ``make signoff`` printed them::

    PASS  floorplan_lane
    PASS  floorplan_top
    PASS  check-cells
    PASS  scan-shift
    PASS  xstate
    PASS  check-timing
    dfe_lane     SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    veranda_dfe  SIGNOFF PASS veranda_dfe: 30 passed; not applicable: frozen, antenna, faults, record

    signoff run signoff/dfe_lane.toml --release
    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/veranda_dfe.toml --release
    SIGNOFF PASS veranda_dfe: 31 passed; not applicable: frozen, antenna, faults

``record`` is not applicable in the runs of ``make signoff``, which write
the figures (``--record``); the release runs then compare with them and
pass it. Nothing stands in ``signoff/pending``. The release is made: both
levels give SIGNOFF PASS, every own check passes, and the release runs
hold their bars.

The hand-off that ``make handoff`` wrote (``build/handoff/MANIFEST``)::

    path                       bytes  sha256 (first 16)
    dfe_lane.gds              55465536  e4fd9a9713d1404f
    dfe_lane.lef                 34597  2116c683de71e96f
    dfe_lane.v                 6494318  8ce9779584d3bae0
    dfe_lane_FF.lib             290157  9dcdf59faceeca6b
    dfe_lane_FF.spef          59227447  28702a9dae769e50
    dfe_lane_SS.lib             291164  0fe80e8076b63444
    dfe_lane_SS.spef          59227447  28702a9dae769e50
    dfe_lane_TT.lib             290472  52939b86751eda9e
    dfe_lane_TT.spef          59227447  28702a9dae769e50
    veranda_dfe.gds          137427844  375d2d45a2682804
    veranda_dfe.v              2139623  2d65d5fa01b18e64
    veranda_dfe_FF.spef       37090971  69a2f42f30a78346
    veranda_dfe_SS.spef       37090971  69a2f42f30a78346
    veranda_dfe_TT.spef       37090971  69a2f42f30a78346
    veranda_dfe_func.sdc         10995  461fb9ec3db21b8e
    veranda_dfe_shift.sdc        10997  a9c5743f462f0e3f

Against the hand-off of ``closure-1``, the netlists, LEF, Liberty and SDC
have the same checksums; the GDS and SPEF differ in their dates alone
(section 3).

5 Figures
=========

Every figure below is from ``release-1``, at SS (0.63 V, 100 C) with 5%
OCV and extracted parasitics unless a row says otherwise. Each equals the
figure of ``closure-1`` except model match, whose check changed.

=================================  ==========================================  ==================
figure                             ``release-1``                               requirement
=================================  ==========================================  ==================
tile setup, hold                   +24.2 ps (SS), +12.6 ps (FF)                met at 903 ps
top setup, hold                    +2.6 ps (SS), +2.0 ps (FF), both modes      met at 903 ps
flat timing                        setup +2.6 ps (SS), hold +28.1 ps (SS)      met
                                   and +2.3 ps (FF), both modes
tile views against extraction      every arc within 4.3 ps, SS, TT, FF         10 ps
top on the views against flat      setup within 6.8 ps (SS) and 4.4 ps (FF),   15 ps
timing                             hold within 6.0 ps (SS) and 5.2 ps (FF)
tile insertion from the pin        250.7 to 266.6 ps at SS (views)             250 to 330 ps
root to tile pin                   294.8 ps (SS), 219.8 ps (FF)                320 ps (plan)
root to any sink                   572.0 ps (SS), 391.0 ps (FF)                600 ps
``rx_clk`` skew                    98.8 ps (SS), 59.5 ps (FF)                  100 ps
port register skew                 31.2 ps (SS)                                45.2 ps
clock pin slew                     49.6 ps (TT)                                60 ps
static IR drop (estimates)         tile 0.34%; top 1.29% VDD, 1.68% VSS        3% per rail
power of the block                 230.7 mW                                    none
top hold buffers                   5.54% of cell area                          8%
SLVT share                         0.00% (tile), 0.29% (top)                   25%
outline                            7,685.8 um2 and 100,972.9 um2               7,700 and 101,000
                                                                               um2
scan shift                         8 of 8 (tile), 72 of 72 (top)               every chain
mutants                            96.7% (tile), 93.3% (top)                   85% and 70%
placed cells                       8 x 34,342 + 15,428 = 290,164               about 224,000
=================================  ==========================================  ==================

6 Not checked
=============

- The DRC windows that sign-off did not draw. ``release-1`` drew the same
  windows as ``closure-1``; the two more draws of each level in
  ``closure-1`` (seeds 2 and 3) read the same layouts.
- The SRAM's timing and power beyond its typical-only view, so the IR drop
  and the SRAM paths are estimates.
- Mutant ``cfg_cdc.sv:137`` by proof; it rests on simulation.
- The tile input slew against the views' 50 ps limit at other thread
  counts: a six-thread working build left one pin at 67 ps.

7 Closed
========

``release-1`` closed the items below.

- The top on the tile's models missed flat timing by up to 32.2 ps in setup
  at 99 ``cfg_in`` pins. The miss lay in the check: flat timing took a tile
  pin's slack from its inner leaf pins, whose required time carries the
  clock reconvergence credit of a path inside the tile (53.6 ps), not that
  of the path from the neighbouring tile (22.7 ps). The check now takes the
  worst path through each pin, and the models match within 6.8 ps.
- Release 1.0 is made (section 4).
