=================================================
Lane tile: routing, ECO and hand-off views
=================================================

1 Runs
======

``make lane-views`` took the two-tap tile through routing three times at
eight threads. The first routed database (``lane-route-r0``) showed the gaps
between the flow's estimates and extraction, the next run
(``lane-final-r1``) reached the views with repair margins and the new eco
stage, and the last (``lane-final-r2``) carries the clock-insertion fix. The
figures of the last run are the tile's final figures, and the top is built on
its views.

2 Detailed routing
==================

Global routing with adjustments of 0.5 on M2, 0.35 on M3 and 0.2 on M4 and
M5 left no overflow. The router's table is given below::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              129782         86774           66.86%             0 /  0 /  0
    M3              219589        123364           56.18%             0 /  0 /  0
    M4              204202         83720           41.00%             0 /  0 /  0
    M5              195551         29813           15.25%             0 /  0 /  0

Detailed routing converged in seven passes (5,391, 1,199, 1,014, 38, 4, 4
and 0 markers) in about 18 minutes, against 10,624 markers after the first
pass of the four-tap trial. Both runs ended with no marker.

Two attempts stopped before the routed database was written. In one, the
stage read a setting that the running make had not exported. In the other,
the stage's script was edited while OpenROAD was still reading it, which it
does command by command (STA-0341). Neither changed the layout.

3 Setup and slew after extraction
=================================

In ``lane-route-r0`` the global-route estimate read setup at -0.6 ps after
repair, and extraction read -50.4 ps and 41 slew violations on one net of
117 loads in ``u_float_taps``. The eco stage then stopped three times in the
resizer, each time on the extracted database:

- ``sta::max_fanout_violation_count`` crashed (signal 11),
- ``repair_timing`` crashed (signal 11, also with one thread),
- after rebuilding the global routes, ``repair_timing`` stopped with RSZ-0074
  on the 117-load net.

The eco stage now swaps cells on failing paths to a faster flavour of the
same footprint, which moves no pin and needs no routing. On the database of
``lane-route-r0`` it took setup from -50.4 to +0.6 ps with 458 swaps, in a
scratch run of the same script. Repair at
global route now keeps 50 ps of setup and a slew margin of 20% in hand, so
that the long net is split before routing.

4 Clock insertion
=================

The tree of ``lane-final-r1`` was built so that its earliest flop sat at 252 ps with
placement parasitics (257.7 ps after the choice of the last root buffer),
and extraction read it at 228.0 ps, below the required 250 ps. The root
delay stage now adds 30 ps to its floor. The second run's figures are given
below, from the views' reports.

======  ========  ========  ========  =======
corner  min       mean      max       skew
======  ========  ========  ========  =======
SS      263.5 ps  277.2 ps  292.6 ps  29.1 ps
TT      194.7 ps  205.2 ps  216.0 ps  21.3 ps
FF      155.7 ps  164.6 ps  173.2 ps  17.5 ps
======  ========  ========  ========  =======

The offset came out at 19.6 ps in the second run, not 30, so the tile's
latest flop is 27.6 ps later than the plan's window of 250 to 265 ps, while
it meets the required 250 to 330 ps.

5 Result
========

The runs' figures are listed below. Slack is at SS for setup, and at SS and
FF for hold, with extracted parasitics.

========================  ===============  ===============
figure                    lane-final-r1    lane-final-r2
========================  ===============  ===============
global-route setup        -0.6 ps          +8.7 ps
extracted setup           -31.1 ps         +11.0 ps
eco swaps                 48               0
final setup               +23.9 ps         +11.0 ps
hold SS, FF               +27.8, +11.2 ps  +26.6, +13.0 ps
slew violations           0                0
insertion SS              228.0-265.2 ps   263.5-292.6 ps
router markers            0                0
========================  ===============  ===============

``tools/check_cells.py`` on ``6_final.odb`` of the second run reads an SLVT
share of 0.01% of cells, 473 hold buffers (0.81% of cell area) and a
utilization of 58.6%. The flow's own report counts only the 184 hold buffers
whose names start with ``hold`` at the top of the hierarchy, so it reads
0.32%.

6 Unchecked
===========

The views' clock-to-output arcs were written with the SDC's output loads
in, which counted them twice (about 20 ps at 10 fF). The views of the second
run were written again without the loads. The views of ``lane-final-r2``
were checked against the tile's extraction by ``tools/view_match.py`` before
that fix, and the clock-to-output arcs missed by up to 21.7 ps (late) and
41.4 ps (early) at SS. The early arc is structural, since one arc serves both
the late and the early path.
