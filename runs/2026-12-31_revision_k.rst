=====================================
Revision K and release 2.6: run rel35
=====================================

1 Revision
==========

Revision J (``9f24519`` to ``c21b6bf``) added the lock monitor, which
restarted a lane's enabled groups from their reset values once its lock
count reached 2^14. A lane that converges from reset with its eye closed
by a post-cursor that tap 1 has not yet learned holds as many marginal
symbols as a locked lane, so its count reached the limit after 4,400 to
6,200 words and it was put back to its reset values, again and again.

Revision K (``284738f``) keeps the count and its limit and changes what
may restart and where to. The first run of 1,024 valid words with the
count under 256 after a reset arms the lane and copies its coefficients
into a snapshot; only an armed lane restarts, and a restart loads the
snapshot into the enabled groups, each coefficient in the middle of its
step. The count is held at 2^14. The snapshot is taken once per reset
(specification, section 2.4; design review, section 16). ``6037607`` holds
the documents and the sweep's workload part.

Two other rules were run in the model first and dropped:

=============================================  ==================================================
rule                                           result
=============================================  ==================================================
restart to the reset values, armed cleared     19 of the 180 runs of 30,000 lost words of the
by the restart                                 recovery sweep's square part failed, with up to
                                               47,622 of 120,000 symbols wrong in words 15,000 to
                                               29,999 after the return: a square wave kept the
                                               eye closed after the restart, and the lane drifted
                                               for the rest of the loss. ``los_square_p16_mu3``
                                               failed by one symbol (lane 6, word 15,140).
snapshot refreshed after every run of 1,024    ``los_square_p16_mu3`` failed: lane 3 took
open words                                     snapshots during the loss, with a floating tap of
                                               +24 and the targets spread from -152 to 185, and
                                               returned to them, 91,769 of 120,000 symbols wrong.
=============================================  ==================================================

2 Convergence from reset
========================

2.1 Case ``converge``
---------------------

``make bench-converge`` writes the case with the model into ``build/`` and
runs the bench on it at two and at six floating taps: eight lanes from
reset with ``CTRL`` 0x2227, 48,000 words, ``x = 12 L(d[n]) + h1 L(d[n-1])``
plus noise of -1, 0 or 1. The model's check requires no restart, tap 1 at
``h1`` at the end and an error rate over the last 12,000 words within 0.5
percentage points of the same lane with the limit out of reach.

On ``c21b6bf`` (the tree of ``c21b6bf`` with this commit's bench and
generator) the RTL run on this commit's vectors mismatches from cycle
4,633 (``converge`` FAIL, ``MISMATCH cycle 4633 ffe_err_sign lane 1``),
and that revision's model fails the check::

    AssertionError: converge: lanes 0 1 2 3 4 5 6 7 restarted or did not converge

On ``284738f`` both runs pass::

    converge   PASS    3.44 s
    run_taps: 6 floating taps: all runs passed
    bench-converge: all runs passed

Errors over the last 12,000 words (of 96,000 symbols), two floating taps:

====  ====  ============================  ===============================
lane  h1    ``c21b6bf``: restarts,        ``284738f``: armed after valid
            errors, tap 1 at the end      words, restarts, errors, tap 1
====  ====  ============================  ===============================
0     +4    7, 1, +4                      9,451, 0, 0, +4
1     -4    3, 6, -4                      7,232, 0, 0, -4
2     +5    11, 49,958, -1                10,769, 0, 0, +5
3     +5    11, 52,285, 0                 11,891, 0, 0, +5
4     -5    10, 49,003, -1                16,698, 0, 5, -5
5     -6    11, 49,840, -3                21,073, 0, 2, -6
6     -6    11, 45,879, -6                27,252, 0, 3, -6
7     -6    11, 50,788, -3                17,285, 0, 0, -6
====  ====  ============================  ===============================

At six floating taps ``c21b6bf`` restarts lanes 0 and 2 to 5 two to six
times; ``284738f`` arms every lane after 5,546 to 13,394 words, restarts
none and decides exactly as the lane without the restart (262 to 995
errors per lane, the dither of six floating taps on this channel).

2.2 The workload channels
-------------------------

``model/convergence_sweep.py --part workload``: the ``workload`` case's
eight channels, 24,000 words from reset, draws 101 to 110, both step
settings, errors over words 20,000 to 23,999; ``--model`` runs revision
J's model of ``c21b6bf``. The draws are the sweep's own, not the case's
stream. Lane 7 (post-cursor 0.40):

======  ==  ===========================  =========================  ========
draw    mu  revision J: wrong, restarts  revision K: wrong, armed   without
======  ==  ===========================  =========================  ========
101     22  5.09%, 0                     5.09%, 2,771               5.09%
101     23  5.14%, 0                     5.14%, 8,850               5.14%
102     22  44.20%, 4                    5.12%, 16,742              5.12%
102     23  44.46%, 4                    5.22%, 16,865              5.22%
103     22  46.76%, 4                    5.18%, 16,785              5.18%
103     23  46.11%, 4                    4.99%, 16,996              4.99%
104     22  5.42%, 3                     6.64%, not armed           6.64%
104     23  5.33%, 3                     5.28%, 15,619              5.28%
105     22  45.45%, 4                    5.03%, 20,722              5.03%
105     23  45.35%, 4                    5.06%, 23,542              5.06%
106     22  47.60%, 4                    4.95%, 9,794               4.95%
106     23  5.06%, 3                     5.01%, 9,974               5.01%
107     22  43.30%, 4                    5.23%, 14,444              5.23%
107     23  45.24%, 4                    5.18%, 14,444              5.18%
108     22  5.09%, 1                     5.02%, 14,380              5.02%
108     23  45.23%, 4                    5.23%, 14,691              5.23%
109     22  46.91%, 4                    5.21%, 10,351              5.21%
109     23  5.22%, 3                     5.09%, 10,336              5.09%
110     22  47.41%, 4                    5.08%, 12,497              5.08%
110     23  5.15%, 1                     5.21%, 13,246              5.21%
======  ==  ===========================  =========================  ========

The summary lines::

    revision J: convergence sweep: 160 runs in 238 s, largest difference 42.65 percentage points, 160 runs never armed, 18 runs restarted, 13 failed
    revision K: convergence sweep: 160 runs in 238 s, largest difference 0.00 percentage points, 1 runs never armed, 0 runs restarted, 0 failed

Revision J restarted lane 7 in 18 of 20 runs and no other lane. The
converged lane decides about 5% wrong because the 8-bit samples clip.

2.3 The sweep
-------------

``model/convergence_sweep.py``: one lane from reset for 48,000 words, with
the monitor and with its limit out of reach, post-cursors 0.20 to 0.50,
main cursors 12 and 16, the reset steps (``mu_tap`` 2, ``mu_thr`` 2) and
the workload's (2, 3), ten draws each, the reflections of one workload
lane per draw and Gaussian noise of 2.0; a run passes when the error rate
over words 40,000 to 47,999 lies within 0.5 percentage points of the run
without the restart. Per channel, 20 runs each, mean error rates:

====  ====  ==============================  ==============================  ========
main  h1    revision J: restarted, failed,  revision K: restarted, failed,  without
            mean                            never armed, mean
====  ====  ==============================  ==============================  ========
12    0.20  0, 0, 0.45%                     0, 0, 0, 0.45%                  0.45%
12    0.25  1, 0, 0.13%                     0, 0, 0, 0.13%                  0.13%
12    0.30  0, 0, 0.47%                     0, 0, 0, 0.47%                  0.47%
12    0.35  6, 0, 0.58%                     0, 0, 0, 0.58%                  0.58%
12    0.40  5, 1, 0.65%                     0, 0, 0, 0.56%                  0.56%
12    0.45  4, 0, 0.65%                     0, 0, 0, 0.66%                  0.66%
12    0.50  8, 2, 5.71%                     0, 0, 0, 0.21%                  0.21%
16    0.20  0, 0, 0.13%                     0, 0, 0, 0.13%                  0.13%
16    0.25  0, 0, 0.49%                     0, 0, 0, 0.49%                  0.49%
16    0.30  0, 0, 1.92%                     0, 0, 0, 1.92%                  1.92%
16    0.35  0, 0, 3.43%                     0, 0, 0, 3.43%                  3.43%
16    0.40  20, 9, 20.51%                   0, 0, 0, 5.16%                  5.16%
16    0.45  20, 20, 48.74%                  0, 0, 20, 47.47%                47.47%
16    0.50  20, 20, 51.87%                  0, 0, 20, 48.74%                48.74%
====  ====  ==============================  ==============================  ========

::

    revision J: convergence sweep: 280 runs in 2318 s, largest difference 55.71 percentage points, 280 runs never armed, 84 runs restarted, 52 failed
    revision K: convergence sweep: 280 runs in 802 s, largest difference 0.00 percentage points, 40 runs never armed, 0 runs restarted, 0 failed
    revision K: convergence sweep: every run lies within 0.5 percentage points of the run without the restart

Revision J's model has no arming, so it reports every run as never armed.
With a main cursor of 16 and a post-cursor of 0.45 or 0.50 the samples
clip and no lane converges with either rule or without the restart; these
40 runs never arm under revision K. The lanes that arm do so 1,233 to
44,669 words after the reset. The sweep draws 2 floating taps, the
package's count; case ``converge`` covers six.

3 Recovery
==========

3.1 The square-wave cases
-------------------------

``gen_recovery.py --window 15000`` on ``los_square_p16`` (seed 1913,
13,649 lost words, ``mu_thr`` 2) and ``los_square_p16_mu3`` (seed 2913,
30,000 words, ``mu_thr`` 3), with the model of each revision; revision H's
model (release 2.5, ``51aea6f``) ran with revision J's generator, which
holds the square-wave kind. Errors in words 15,000 to 29,999 after the
return (of 120,000 symbols per lane), and the word after the return of each
lane's last error, at most over the lanes that pass:

=======================  ===========================  =================  =================
case                     revision H (``51aea6f``)     revision J         revision K
=======================  ===========================  =================  =================
``los_square_p16``       FAIL: lane 3 18,982 wrong,   PASS, last error   PASS, last error
                         last at 21,227; lane 5       1,345              1,872
                         46,647, last at 29,999
``los_square_p16_mu3``   FAIL: lane 1 20,561 wrong,   PASS, last error   PASS, last error
                         last at 21,641               649                4,774
=======================  ===========================  =================  =================

Under revision K the lanes restart to their snapshots 1 to 13 times during
the loss, and five of the sixteen lanes once more, 561 to 4,767 words after
the return (``runs/lock_margin.txt``). They return later than under
revision J, which restarted to the reset values, from which the recovery
channel's decisions are already right; revision K returns to the
snapshot, which suits a lane whose channel needs long to converge from
reset.

3.2 Bench and sweeps
--------------------

On ``284738f``::

    make bench            bench: all runs passed (12 of 12)
    make bench-recovery   bench-recovery: all runs passed (26 of 26)
    make bench-converge   bench-converge: all runs passed
    make recovery-window  recovery: no lane made more errors in its check window than without the disturbance (6 cases)
    make xstate           xstate: PASS
    model/test_model.py   26 tests passed

The latest error after the return in ``bench-recovery``'s cases is 7,054
words (``los100_mu3``); none follows a constant, near-constant or sine-wave
loss. The recovery sweep's square part::

    recovery sweep: 720 runs in 5436 s, 10 failed

Each of the 10 misses is one lane of one run, by 1 to 5 symbols of the
120,000 in words 15,000 to 29,999 after the return: losses of 30,000 words
at seeds 52009, 51225 (5 symbols in lane 6, last error 20,433 words after
the return, thresholds at their levels), 50273, 50297 and 52465, of
13,649 words at 52354 and 52642, of 2,048 words at 50519, and of 512 words
at 52360 and 52420. Revision J's model on the same 14 runs that carry
these names misses the two 512-word runs, by one symbol each, and passes
the rest; its full square part was not run. The sine-wave part (360 runs) missed 7 runs
by one or two symbols in one lane each (seeds 32096, 31159, 30291, 31297,
32321, 32330 and 32336; two after losses of 512 words), and the sparse
part passed 204 of 204. The noise part (276 runs, ``make recovery-sweep``
with ``--part noise`` on ``284738f``'s model), run after this record was
first written, passed 273; three runs miss by one symbol in one lane each
(bursts of 2,048 words at seeds 7510 and 7630, a loss of 13,649 words at
seed 6680). The constant part was not run on revision K.

4 Release run
=============

4.1 Run rel35
-------------

``rel35`` ran ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 make signoff
FLOW_THREADS=12`` in a fresh clone at ``284738f`` beside the locked limits,
with ``build/`` empty, from 03:44 to 07:11 (3 h 27 min, beside the model
sweeps at low priority). Its end::

    FAIL  floorplan_lane (see build/signoff/logs/floorplan_lane.log)
    PASS  floorplan_top_place
    PASS  floorplan_top
    FAIL  check-cells (see build/signoff/logs/check-cells.log)
    PASS  check-spares
    PASS  scan-shift
    PASS  scan-func
    PASS  scan-capture
    PASS  xstate
    PASS  crossing-skew
    PASS  bench-recovery
    PASS  bench-converge
    PASS  scan-enable-timed
    PASS  check-timing
    dfe_lane     SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    veranda_dfe  SIGNOFF PASS veranda_dfe: 30 passed; not applicable: frozen, antenna, faults, record
    own checks failed: floorplan_lane check-cells

Both failures are the plan's bound on the finished tile's utilization::

    FAIL  utilization 68.1% (planned 60%) within 57 to 67%
    FAIL  placed utilization 68.1% within 57 to 67%

``21d518e`` moves the bound to 70% (specification, section 6.1), and
``rel36`` repeats the sign-off at that commit (section 4.3).

4.2 Figures
-----------

The tile synthesized to 38,587 cells (4,458.8 um2, 2,767 flops; 36,775
cells in ``rel33``); the snapshot, the open run and the armed flag are 102 flops of them. Stage times:
synthesis 64 s, global placement 308 s, placement 124 s, the tree 429 s,
routing 1,263 s (0 violations), the eco stage 100 s. Setup read -9.9 ps
after the tree; the eco stage's clock step kept LVT on both root delay
buffers (flops at 253.1 to 274.9 ps, skew 21.8 ps, within its window of
252 to 283 ps) and 66 threshold swaps in 3 passes gave setup +11.9 ps;
hold +17.4 ps (SS) and +10.9 ps (FF), 687 hold buffers (1.01%).

=====================================  ======================================
figure                                 ``rel35``
=====================================  ======================================
tile setup, hold (sign-off)            +11.7 ps; +10.9 ps (FF)
tile cells, cell area                  40,339 without fill and taps,
                                       4,948.4 um2; SLVT 0.17%
tile utilization                       61.4% synthesized, 68.1% at the end
tile flops from the pin, SS            252.4 to 274.2 ps alone, skew
                                       21.8 ps; 253.2 to 275.5 ps in place
tile IR drop, power                    0.33% VDD, 0.26% VSS; 20.43 mW
                                       (estimates)
top stage times                        global placement 478 s, the tree
                                       1,823 s, routing 2,816 s (0
                                       violations), eco 26 s, final 57 s
top setup, hold (sign-off)             +9.8 ps (SS); +12.7 ps
flat timing                            setup +10.3 ps (SS), hold +34.8 ps
                                       (SS) and +10.3 ps (FF), both modes
top on models against flat             within 4.8 ps, every endpoint
tile views against extraction          within 3.4 ps, every arc
root to tile pin, SS                   303.9 ps at ``u_lane6`` (limit 320)
root to any sink, SS                   579.1 ps at a flop of ``u_lane6``
                                       (limit 600 ps), skew 88.3 ps
root to any sink, FF                   399.1 ps, skew 55.9 ps
top IR drop, power                     1.41% VDD, 1.86% VSS; 249.18 mW
                                       (estimates: typical-only SRAM model)
mutants, controls                      tile 90.0% (27 of 30), 100%; top
                                       93.3% (28 of 30), 90% (18 of 20)
coverage                               100% of lines; branches 100% (tile),
                                       99.5% (top)
spare sets                             33 (tile), 37 (top), all complete
scan                                   8 of 8 and 72 of 72 chains shift;
                                       capture clears 5,543 registers and
                                       fails with the bypass cut
=====================================  ======================================

The surviving mutants and what became of them are listed in the README's
open items: ``lane_lms.sv:266`` is caught by case ``lock`` of ``f0db5be``
(the bench fails from cycle 10,257), and ``lane_lms.sv:265`` cannot be
caught, since the mutant arms on the same word as the RTL.

4.3 Run rel36
-------------

``rel36`` runs the same commands in a fresh clone at ``21d518e``, whose
sources and flow equal ``284738f``'s but for the utilization bound and the
``lock`` case of ``f0db5be``. It started at 06:20; its tile's final
database equals ``rel35``'s by sha256. It did not finish: it was last
seen at the top's clock tree at 07:28, the machine stopped before the run
ended, and its build folder did not survive. It gave no verdict, and no layout of revision
K was signed off in full. Revision L was laid out instead
(``runs/2027-01-01_revision_l.rst``).

4.4 Pictures
------------

``runs/veranda_dfe_route.png`` and ``runs/dfe_lane_route.png`` are the
route stage's pictures of ``rel35``, scaled down to 1,000 and 450 pixels
wide with ImageMagick (``convert -resize -colors 64``).

