================================
Revision L: runs rel39 and rel40
================================

1 Revision
==========

Revision K (``284738f`` to ``1761f44``) restarted an armed lane to the
snapshot that it took the first time its eye opened after a reset, each time
its lock count reached 2^14, and only a core reset cleared the snapshot. A
lane that armed on one channel and converges on a channel that returns after
a loss with a post-cursor of the other sign keeps its eye closed for longer
than 5,000 words while tap 1 moves, so it was put back to the old channel's
taps every few thousand words and some lanes never converged.

Revision L keeps the count, its limit, the arming and the snapshot, and
changes what the restart does (specification, section 2.4; design review,
section 17). A restart puts the snapshot on trial: the enabled tap groups
(tap 1 and the floating taps) swap their coefficients with the snapshot's,
the enabled targets take the snapshot's, and every coefficient holds while
the trial lasts. 1,024 open words in a row pass the trial, and the word that
passes it writes the held taps back into the snapshot. The first word that
is not open fails it: the same swap puts back the taps of before the trial
and the snapshot, the targets keep the snapshot's levels, and adaptation goes
on while the count climbs on from under 256. The RTL adds one flop per lane
(``trial``); the snapshot registers take the swap's write.

=============  ==================================================================
commit         change
=============  ==================================================================
``9c3d690``    RTL and model of the trial; case ``lock`` regenerated
``859e46e``    a passed trial writes the held taps back into the snapshot (the
               first form left the taps of before the trial there, design review
               L2); case ``rechannel``; case ``lock`` with trials that pass;
               ``test_lock_monitor``; ``model/rechannel_sweep.py``
``684d957``    case ``rechannel`` keeps tap 1 within one step of its value (L3)
=============  ==================================================================

Two other forms were run in the model on the two square-wave cases with the
15,000-word window (``gen_recovery.py --window 15000``) and on 56 single-lane
changes of channel (main cursor 12, tap 1 of +-3 and then -+5 or -+6, seeds
1 to 14), beside revision K. The prototypes ran from copies of the model
outside the tree and were not kept.

=============================================  ==================================================
form                                           result
=============================================  ==================================================
revision K                                     4 of 56 channel changes unconverged after 96,000
                                               words (17 to 19 restarts); both square-wave cases
                                               pass
a failed trial puts back the targets as well   0 of 56 unconverged; ``los_square_p16_mu3`` misses
                                               by one symbol (lane 6, word 19,072 after the
                                               return), with 535 words of thresholds out of order
                                               during the loss, since a square wave keeps the
                                               targets pulled together for the whole loss
the same with the snapshot refreshed after a   0 of 56 unconverged; ``los_square_p16_mu3`` as
failed trial and 1,024 open words              above, and lane 3 returns 11,702 words after the
                                               return against 3,555, having taken a snapshot
                                               during the loss
revision L (targets keep the snapshot's)       0 of 56 unconverged; ``los_square_p16_mu3`` misses
                                               by two symbols (lane 0, word 22,018 after the
                                               return), with no word of thresholds out of order
=============================================  ==================================================

Revision L was kept because it puts the targets back at each trial during a
loss, as revision K did, and lets the taps that a lane is learning stay.
Neither form of the trial passes ``los_square_p16_mu3``'s 15,000-word window;
section 4 gives the miss.

2 Convergence after a change of channel
=======================================

2.1 Case ``rechannel``
----------------------

``make bench-converge`` writes the case with the model into ``build/`` and
runs the bench on it at two and at six floating taps. All eight lanes adapt
from reset with ``CTRL`` 0x2227 and no later write: 16,000 words of channel
A, 2,000 words of samples at 0 and 96,000 words of channel B, each sample
``12 L(d[n]) + h L(d[n-1]) + u`` with ``u`` of -1, 0 or 1, ``h`` on channel A
of +3, -3, +3, -3, +3, -3, +3, -3 and on channel B of -4, +4, -5, +5, -5, +6,
-6, +6 (seed 10). The check requires each lane to end with tap 1 within one
step of its channel B value and to decide at most 0.5 percentage points
more wrong over the last 8,000 words than the same lane with the limit out
of reach.

With revision K's model (the tree of ``1761f44`` with this revision's
generator) the check fails::

    AssertionError: rechannel: lanes 6 did not converge on channel B

and revision K's RTL (``1761f44`` with this revision's bench, which adds only
the case name) mismatches the vectors of revision L from cycle 19,206
(``rechannel FAIL``, ``MISMATCH cycle 19206 ffe_err_sign lane 3``). At two
floating taps, restarts (of which on channel B), errors of 64,000 in the last
8,000 words and tap 1 at the end:

====  ========  ==================================  ==================================  ========
lane  h A, B    revision K                          revision L                          without
====  ========  ==================================  ==================================  ========
0     +3, -4    4 (2), 0, -4                        3 (1), 2, -4                        5
1     -3, +4    3 (1), 0, +4                        3 (1), 0, +4                        0
2     +3, -5    3 (1), 0, -5                        3 (1), 0, -5                        0
3     -3, +5    7 (5), 0, +5                        5 (3), 0, +5                        0
4     +3, -5    8 (6), 0, -5                        4 (2), 5, -5                        0
5     -3, +6    3 (1), 2, +6                        5 (3), 5, +6                        2
6     +3, -6    18 (16), 30,569, -3                 4 (2), 0, -6                        0
7     -3, +6    3 (1), 0, +6                        3 (1), 0, +6                        0
====  ========  ==================================  ==================================  ========

No trial passes on channel B. At six floating taps every lane of both
revisions ends with tap 1 within one step of channel B's, and six floating
taps leave 292 to 569 errors in the last 8,000 words without the restart.
Revision K's lane 7 decides 955 wrong against 492 and fails the check;
revision L's lanes lie within 173 of the lane without the restart (lane 6,
619 against 446, tap 1 at -5) and pass. The bench passes both builds
(``converge``, ``rechannel``, ``converge/6``, ``rechannel/6``).

2.2 The sweep
-------------

``model/rechannel_sweep.py`` runs one lane from reset through 16,000 words
of channel A (post-cursor 0.25 of the main cursor, of either sign), 2,000
words at 0 and 96,000 words of channel B (0.33, 0.42 or 0.50, of the other
sign or of the same sign), main cursors of 12 and 16, the reset steps and
the workload's, ten draws each: 480 runs, once with the monitor and once
with its limit out of reach. A run passes when its error rate over the last
8,000 words is at most 0.5 percentage points above the run without the
restart. It ran on revision L's model at six processes::

    rechannel sweep: 480 runs in 5852 s, largest excess 39.01 percentage points, 45 runs converged later and 60 earlier than without the restart, 41 failed

"Converged" is the first word of channel B from which no block of 1,000
words is over 2% wrong. By group, with the error rates over the last 8,000
words:

=========================  ====  ===================================================================
group                      runs  revision L
=========================  ====  ===================================================================
main 12, every channel B   240   all pass, largest excess 0.02 points; 0 to 7 trials on channel B;
                                 convergence put off by 1,000 to 34,000 words in 45 runs, brought
                                 forward by 1,000 to 48,000 in 60, the same word in 135
main 16, channel B 0.33    80    all pass, largest excess 0.02 points; the samples clip, and both
                                 runs of each pair end at 2.6% to 2.9%, over the 2% of the
                                 convergence mark
main 16, channel B 0.42    160   41 exceed the bound: 37 by 0.51 to 1.22 points between error rates
or 0.50                          of 43.6% and 50.8%, where neither run converges, and 4 where the
                                 run without the restart reached 5.6% to 5.8% and revision L stayed
                                 at 43.6% to 44.8% (seeds 61156 twice, 61159, 61609); 6 runs end the
                                 other way, revision L at 5.5% to 5.9% and the run without the
                                 restart at 44.4% to 44.7%
=========================  ====  ===================================================================

With a main cursor of 16, a post-cursor of 0.42 puts the outer levels at
16 x 7 + 6.72 x 7 = 159 against a full scale of 127, so the samples clip and
the lane has a second, wrong state of about 44% in which it stays with or
without the monitor. The trials on channel B (up to 16) and those during
the loss change which state a lane ends in: 5 of the 10 runs that end in
different states had no trial on channel B at all. The 41 misses stay
listed (README, section 5).

Revision K's model (``1761f44``) ran the sweep's first three draws, 144 of
the 480 runs, at four processes (``rechannel_sweep.py --model DIR --draws
3``)::

    rechannel sweep: 144 runs in 2066 s, largest excess 56.93 percentage points, 26 runs converged later and 9 earlier than without the restart, 26 failed

On the same 144 runs:

=========================  ====  ==================================  ==================================
group                      runs  revision K                          revision L
=========================  ====  ==================================  ==================================
main 12                    72    2 fail: seed 60202, tap 1 +3 then   all pass
                                 -6, at both steps, 47.7% and 56.9%
                                 wrong against 0.00%, 16 and 17
                                 restarts on channel B
main 16, channel B 0.33    24    all pass                            all pass
main 16, channel B 0.42    48    24 fail                             13 fail
or 0.50
=========================  ====  ==================================  ==================================

3 Convergence from reset
========================

Revision L changes nothing before a lane's first trial, and a lane that
converges from reset is never put on trial, so its convergence from reset is
revision K's. Case ``converge`` (``make bench-converge``) passes at two and
six floating taps with the same figures as revision K: every lane arms after
7,232 to 27,252 valid words, none restarts, and each decides as many symbols
wrong over the last 12,000 words as the lane without the restart (0 to 5 of
96,000) and ends with tap 1 at ``h1``.

``model/convergence_sweep.py`` (280 runs) and its ``--part workload`` (160
runs) ran on revision L's model at four processes:

======================================  ==========================  ==========================
sweep                                   revision K                  revision L
======================================  ==========================  ==========================
post-cursors 0.20 to 0.50, main         no restart, largest         no restart, largest
cursors 12 and 16, both steps, ten      difference 0.00 points, 40  difference 0.00 points, 40
draws (280 runs, 48,000 words)          runs never armed (main 16,  runs never armed (main 16,
                                        0.45 and 0.50, clipped)     0.45 and 0.50, clipped);
                                                                    armed at 1,233 to 44,669
                                                                    words
``workload`` channels, draws 101 to     no restart, no difference,  no restart, no difference,
110, both steps (160 runs, 24,000       1 run never armed           1 run never armed
words)
======================================  ==========================  ==========================

::

    convergence sweep: 280 runs in 1592 s, largest difference 0.00 percentage points, 40 runs never armed, 0 runs restarted, 0 failed
    convergence sweep: 160 runs in 446 s, largest difference 0.00 percentage points, 1 runs never armed, 0 runs restarted, 0 failed

4 Recovery from a loss
======================

4.1 The square-wave cases
-------------------------

``make recovery-window`` (the model alone, ``gen_recovery.py --window
15000`` on the four sine-wave and two square-wave cases of
``bench-recovery``) on revision L, beside the figures of revision K's run
record. Errors in words 15,000 to 29,999 after the return (of 120,000
symbols per lane), and the word after the return of each lane's last error,
at most over the lanes that pass:

=======================  ===========================  ===========================  ===========================
case                     revision H (``51aea6f``)     revision K                   revision L
=======================  ===========================  ===========================  ===========================
``los_square_p16``       FAIL: lane 3 18,982 wrong,   PASS, last error 1,872       PASS, last error 3,080
                         last at 21,227; lane 5
                         46,647, last at 29,999
``los_square_p16_mu3``   FAIL: lane 1 20,561 wrong,   PASS, last error 4,774       FAIL: lane 0 2 wrong, at
                         last at 21,641                                            22,017 and 22,018, after
                                                                                   its return by 4,146; the
                                                                                   others by 4,121
=======================  ===========================  ===========================  ===========================

The four sine-wave cases pass under revision L, as under revision K. Lane 0
of ``los_square_p16_mu3`` drifts during the loss to floating taps of +4 and
+5 (its snapshot holds -1 and 0), fails eight trials there, and returns by
adaptation until its count reaches the limit 4,141 words after the return;
the trial then passes and the lane makes no error for 17,870 words before
the two. The same lane without the loss decides none in the window, and the
clean channel decides none in 63,000 words on any lane. Neither form of the
trial tried in section 1 passes this window. ``runs/lock_margin.txt``
(regenerated, ``model/lock_margin.py``) gives the trials: 1 to 8 during the
loss, and one more after the return in lane 7 of ``los_square_p16`` (2,066
words) and lanes 0, 3 and 6 of ``los_square_p16_mu3`` (4,139, 4,114 and
1,760 words).

::

    make recovery-window   recovery: 1 of 6 cases failed
    FAIL los_square_p16_mu3: lanes 0 made more decision errors in words 53000 to 67999, 15000 words after the clean channel returned, than the same channel without the disturbance

4.2 The recovery sweep
----------------------

The recovery sweep's square part was run on revision L for the losses of
13,649 and 30,000 words of its third draw (``mu_thr`` 3), 120 of its 720
runs, at four processes (``model/recovery_sweep.py --part square --words
13649 30000 --match _mu3``)::

    recovery sweep: 120 runs in 5861 s, 1 failed

The miss is seed 52450 (13,649 words, a square wave of +-48 about 32, each
value held 2 symbols): one symbol in lane 0 in words 15,000 to 29,999 after
the return. The same draw's losses of 512 and 2,048 words followed (``--words
512 2048 --match _mu3``, three processes)::

    recovery sweep: 120 runs in 3219 s, 5 failed

Each of the five misses is one symbol in one lane: seeds 52315, 52351 and
52495 after 2,048 lost words, and 52360 and 52420 after 512, which end
before any count reaches the limit and which revisions J and K missed as
well. Revision K's square part (its run record, section 3.2) missed six of
these 240 runs (seeds 52009 and 52465 after 30,000 words, 52354 and 52642
after 13,649, 52360 and 52420 after 512), by 1 to 5 symbols each. The other
480 runs of the square part, those of ``mu_thr`` 2, and the noise,
constant, sine-wave and sparse parts, were not run on revision L; the
cores were given to the layout and to the sweeps above.

4.3 A square-wave loss after a change of channel
------------------------------------------------

A lane that has converged on a channel other than its snapshot's fails its
trials there (design review, L4). ``model/relapse_probe.py`` runs one lane
through 16,000 words of channel A, 2,000 lost words, 40,000 words of channel
B and a square wave of +-64 about -32, each value held 2 symbols, for 13,649
words, then 30,000 words of channel B, beside a lane that began on channel B
and both with the limit out of reach (main cursor 12, reset steps, seeds 1
to 3; 24 runs). The six lanes that changed channel return with their last
error 867 to 9,226 words after the return and none in words 15,000 to
29,999; the same lanes without the monitor return 1,578 to 22,019 words
after it. Of the lanes that began on channel B, one (seed 2, tap 1 of -6)
errs in words 15,000 to 29,999, 6 symbols with the monitor and 3 without;
the lanes of seed 1 with tap 1 of -6 never converge on channel B from reset,
with or without the monitor.

4.4 Bench
---------

On ``684d957`` in a working tree beside the layout::

    make bench            bench: all runs passed (12 of 12)
    make bench-converge   bench-converge: all runs passed (converge, rechannel, converge/6, rechannel/6)
    model/test_model.py   26 tests passed

    make bench-recovery   recovery: no lane made more errors in its check window than without the disturbance; bench-recovery: all runs passed (26 of 26)

The latest error after the return in ``bench-recovery``'s cases is 7,397
words (``los_stuck``, lane 0); revision K's was 7,054 (``los100_mu3``).
``bench-recovery`` and ``bench-converge`` also passed in ``rel40``'s own
checks (section 5).

5 Layout and sign-off
=====================

5.1 Commands
------------

``rel39`` is a fresh clone of ``684d957`` and ``rel40`` a fresh clone of
``e7302ce``, each with the locked limits copied into it. ``e7302ce`` differs
from ``684d957`` in documents, run records, ``model/relapse_probe.py`` and
the regenerated ``tests/cases/README.rst``, none of which a stage of the
flow reads. ``rel39``'s ``build/`` began empty. It built the tile and the
top up to the clock tree and was stopped with the machine while the top was
in detailed routing. ``rel40``'s ``build/`` began as a copy of ``rel39``'s,
so every stage whose inputs were unchanged by content was kept and the top
was routed again from its clock tree. The commands in ``rel40``, at twelve
flow threads, as in the README::

    SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 make signoff FLOW_THREADS=12
    make report-tile-slew
    signoff run signoff/dfe_lane.toml --release -j 6 --out build/signoff/release_lane
    signoff run signoff/veranda_dfe.toml --release -j 8 --out build/signoff/release_top
    make handoff
    make check-handoff-sdc

The tile's ``--release`` run started once ``make signoff``'s own run of the
tile had ended, while the top was still being routed, and the others
followed ``make signoff``. ``make signoff`` ended with::

    dfe_lane     SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    veranda_dfe  SIGNOFF PASS veranda_dfe: 30 passed; not applicable: frozen, antenna, faults, record
    own checks failed: check-timing
    make: *** [Makefile:52: signoff] Error 1

and the ``--release`` runs with::

    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS veranda_dfe: 31 passed; not applicable: frozen, antenna, faults

The logs are ``runs/signoff/rel40_*.txt``. Two earlier clones, ``rel37`` at
``9c3d690`` and ``rel38`` at ``859e46e``, were stopped within their tiles'
first stages when those commits were found wanting (design review, L2 and
L3), and nothing of them is used.

5.2 Tile
--------

The tile was built in ``rel39`` and kept in ``rel40``. Stage times:
synthesis 107 s, global placement 531 s, placement 249 s, spares 41 s, the
tree 777 s, routing 3,661 s (detailed routing from 9,488 violations after
the first pass to 0 after the seventh; model sweeps shared the machine),
the eco stage 144 s, the final stage 22 s and the views 271 s. Setup read
-19.0 ps with the tree placed, -31.9 ps after global route and repair and
-18.4 ps once extracted. The eco stage's clock step put SL and R on the two
root delay buffers (flops at 252.0 to 270.6 ps, skew 18.6 ps, within its
window of 252 to 283 ps), and 70 threshold swaps in 2 passes gave setup
+13.2 ps, hold +15.0 ps (SS) and +10.0 ps (FF), with 680 hold buffers
(1.01%). ``rel40``'s sign-off of the tile read the same figures as
``rel39``'s.

=====================================  ======================================
figure                                 ``rel40``
=====================================  ======================================
tile setup, hold (sign-off)            +12.7 ps (SS, ``cfg_in[19]`` to the
                                       coefficient gate's enable); +10.2 ps
                                       (FF, ``scan_in[7]`` to a slicer
                                       register)
tile cells, cell area                  39,997 without fill and taps,
                                       4,919.1 um2; synthesis 38,300; SLVT
                                       0.18%
tile utilization                       67.7%
IR drop, power                         0.29% VDD, 0.29% VSS; 20.44 mW at TT
                                       on ``workload`` (estimates)
mutants, controls                      96.7% (29 of 30), 95% (19 of 20)
coverage                               100% of lines and branches
=====================================  ======================================

The tile's surviving mutants are ``slicer_bank.sv:20``, as in every release
since 2.4, and the control mutant ``lane_lms.sv:315``, the floating taps'
snapshot written on every clock but a swap's (section 7).

5.3 Top
-------

Stage times: synthesis 28 s, floorplan 9 s, pins 7 s, supply grid 160 s,
global placement 869 s, placement 113 s, spares 40 s and the tree 3,359 s
in ``rel39``, and in ``rel40`` routing 6,517 s, the eco stage 45 s and the
final stage 91 s. Setup read +11.4 ps at SS with the tree placed, hold
+42.8 ps (SS) and +15.0 ps (FF). Global routing ended with no overflow,
setup +21.5 ps and hold +43.6 ps (SS) and +7.8 ps (FF). Repair then put
1,029 hold buffers on the FFE inputs (setup -23.0 ps, left to the eco
stage). Detailed routing went from 4,422 violations after the first pass
to 0. Extracted, setup read -10.9 ps, and 47 threshold swaps in one pass
gave +10.1 ps, hold +38.4 ps (SS) and +9.8 ps (FF), with 1,247 hold
buffers (4.65% of the cell area).

The sign-off figures of the top are listed below, beside release 2.5.

=====================================  ===================  ===================
figure                                 ``rel33`` (2.5)      ``rel40``
=====================================  ===================  ===================
setup, worst of modes and corners      +10.2 ps (SS)        +10.1 ps (SS)
hold, worst of modes and corners       +12.1 ps (FF)        +10.2 ps (FF)
top cells placed                       16,901               16,788
top cell area                          2,405.7 um2          2,382.1 um2
clock pin slew at TT                   23.6 ps              23.9 ps
port register skew at SS               24.1 ps              24.6 ps
root to any sink at SS                 577.6 ps             580.7 ps
skew over ``rx_clk`` at SS             93.3 ps              104.5 ps
total power at TT                      245.8 mW             249.2 mW
static IR drop, VDD and VSS            1.83% (VSS)          1.41%, 1.86%
=====================================  ===================  ===================

The power and drop figures rest on the typical-only SRAM model and are
estimates.

5.4 Own checks
--------------

``make signoff`` printed::

    PASS  floorplan_lane
    PASS  floorplan_top_place
    PASS  floorplan_top
    PASS  check-cells
    PASS  check-spares
    PASS  scan-shift
    PASS  scan-func
    PASS  scan-capture
    PASS  xstate
    PASS  crossing-skew
    PASS  bench-recovery
    PASS  bench-converge
    PASS  scan-enable-timed
    FAIL  check-timing (see build/signoff/logs/check-timing.log)
    own checks failed: check-timing

Check-timing's view match, flat timing and model match passed. Its clock
report failed one of its 15 items::

    PASS  SS root to any sink  latest 580.7 ps at u_lane6/spare_col1_0_flop pin CLK (tile flop), limit 600 ps
    FAIL  SS rx_clk skew  104.5 ps from 476.2 ps at u_out1.u_delay.u_sram.u_mem pin rclk (SRAM clock pin) to 580.7 ps at u_lane6/spare_col1_0_flop pin CLK (tile flop), limit 100 ps
    PASS  FF rx_clk skew  65.7 ps from 336.4 ps at u_out1.u_delay.u_sram.u_mem pin rclk (SRAM clock pin) to 402.1 ps at u_lane6/sample_s0[59]_reg pin CLK (tile flop), limit 100 ps

The SRAM clock pins read 476.2 to 508.0 ps at SS, lane by lane 488.7,
476.2, 494.2, 494.5, 499.1, 498.1, 507.3 and 508.0 ps, against 519.5 to
524.6 ps in the tree stage's estimate. Extraction reads every SRAM 12 to 45
ps earlier than the tree stage's estimate did, and lane 1's SRAM is the
earliest by 12 ps. The tree stage had tapped its feed one delay
buffer earlier than lanes 2 to 7 and given it BUFx2 LVT, the weakest cell
of the choices, for a lead of 57.4 ps in the estimate ahead of its lane's
output registers. Extracted, the lead is 62.9 ps, and those registers sit
9.6 ps before the mean of the top's registers. In ``rel35`` the earliest
SRAM pin read 490.8 ps and the skew 88.3 ps.

Other figures of the own checks: flat timing setup +10.3 ps (SS) and hold
+38.2 ps (SS) and +9.2 ps (FF) in both modes; the top on models within 5.7
ps of flat timing at every endpoint; every tile view arc within 4.0 ps of
extraction; the tile alone 250.9 to 269.5 ps from its pin at SS (252.2 to
273.6 ps in place); root to tile pin 309.4 ps at SS; 72 of 72 top chains
and 8 of 8 tile chains shift; scan capture clears 5,595 registers through
the reset bypass; no request at 90 of 90 reset phases (70 for the control
copy).

5.5 Release runs and hand-off
-----------------------------

Both ``--release`` runs passed (section 5.1). ``make handoff`` gathered 20
views and the ``MANIFEST`` (22 files), and ``make check-handoff-sdc``
passed its 8 items: each hand-off SDC stands alone and gives every port
slack of the sign-off reading within 0.0000 ps at SS and FF in both modes.
The layout they describe failed ``make signoff``, so this hand-off is not
released.

``make report-tile-slew`` read every tile input at 30.9 ps or less at SS
(``u_lane0/smp_data[33]``), and ``cfg_in[16]`` and ``cfg_in[17]`` at 19.1
ps or less, against the views' limit of 50 ps.

6 SRAM feed flavours
====================

The eco stage of the top now runs ``flow/veranda_dfe/eco_sram.tcl`` ahead of
its threshold swaps. On the extracted top at SS it measures each SRAM's
lead ahead of the mean clock arrival of its lane's output registers,
grouped as the tree stage groups them, and gives the SRAM's feed buffer the
flavour of its own footprint whose lead comes nearest SRAM_CLOCK_LEAD
(55 ps). A flavour swap moves no pin, so the routing and the SPEF stand.

The step ran in ``rel40-sram``, a copy of ``rel40``'s top (its routed
database, the tile unchanged), as in ``fdfe377`` (``ab4577b`` changes only its comment), with
``make top-finish`` at twelve threads::

    SRAM feed lane 0      BUFx3_ASAP7_75t_R to BUFx3_ASAP7_75t_R, SRAM clock 488.7 to 488.7 ps at SS, lead 54.7 to 54.7 ps
    SRAM feed lane 1      BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, SRAM clock 476.2 to 487.7 ps at SS, lead 62.9 to 51.4 ps
    SRAM feed lane 2      BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, SRAM clock 494.2 to 494.2 ps at SS, lead 55.2 to 55.2 ps
    ...
    SRAM feed lane 7      BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_R, SRAM clock 508.0 to 508.0 ps at SS, lead 54.8 to 54.8 ps
    SRAM feeds              1 swapped, SRAM clocks 487.7 to 508.0 ps at SS
    extracted               setup SS WNS   -10.9 TNS     -12.1  hold SS   40.8 FF    9.8 ps  SLVT  0.4 %
    setup after swaps       WNS +10.1 ps at SS, target +10.0 ps
    hold after swaps        SS +38.4 FF +9.8 ps, 0 cells swapped, target +5.0 ps

Only lane 1's feed changed, from BUFx2 LVT to BUFx2 RVT. Its lead ahead of
its lane's output registers went from 62.9 to 51.4 ps, the flavour nearest
the target of 55 ps, and the SRAM clock pins now read 487.7 to 508.0 ps. The threshold swaps that follow gave the
same 47 cells and figures as in ``rel40``. The stage took 404 s, against 45
s without the step, most of it in timing the three flavours of every feed.

``signoff run --only parasitics,slack,clocks,electrical`` in ``rel40-sram``, with
its own output folder, passed all four checks: setup +10.1 ps (SS) and hold
+9.9 ps (FF, ``ffe_sample[418]``, against +10.2 ps in ``rel40``, since the
mean of the port registers moved by 0.1 ps). Check-timing's flat timing and
clock report then read::

    PASS  func SS setup  WNS +10.3 ps, TNS 0.0 ps, worst at smp_data[237]_reg/D
    PASS  func FF hold  WNS +9.2 ps, TNS 0.0 ps, worst at u_lane1/sample_s0[43]_reg/SI
    flat timing: PASS, 14 items
    PASS  SS rx_clk skew  93.1 ps from 487.7 ps at u_out1.u_delay.u_sram.u_mem pin rclk (SRAM clock pin) to 580.7 ps at u_lane6/spare_col1_0_flop pin CLK (tile flop), limit 100 ps
    PASS  FF rx_clk skew  62.2 ps from 339.9 ps at u_out1.u_delay.u_sram.u_mem pin rclk (SRAM clock pin) to 402.1 ps at u_lane6/sample_s0[59]_reg pin CLK (tile flop), limit 100 ps
    clock report: PASS, 15 items

The copy is not a release: the full sign-off of both levels, the own
checks, the ``--release`` runs and the hand-off have not run with the step,
and the next ``make signoff`` rebuilds the top's eco and final stages from
the routed database, which it keeps by content.

7 Case lock against the trial's mutants
=======================================

``rel40``'s sign-off of the top left five control mutants of the trial, and
the tile's sign-off one, since case ``lock`` gives each lane a single role
and a mutant lies in one lane::

    note: survivor 27 (all): rtl/lane/lane_lms.sv:270: 'counting && trial' stuck at 1, in the logic of u_lane1.u_lms.trial_pass
    note: survivor 90 (control): rtl/lane/lane_lms.sv:268: '&open_run' inverted, in the logic of u_lane3.u_lms.arm
    note: survivor 102 (control): rtl/lane/lane_lms.sv:253: '!trial' stuck at 1, in the logic of u_lane7.u_lms.restart
    note: survivor 103 (control): rtl/lane/lane_lms.sv:316: 'arm || (snap_taps && adapt_float)' inverted as the condition of 'snap_float[k] <= float_acc[k][ACC_BITS-1:10];', in the logic of u_lane7.u_lms.snap_float
    note: survivor 105 (control): rtl/lane/lane_lms.sv:311: u_lane5.u_config.adapt_tap1 stuck at 0 in 'snap_taps && adapt_tap1', in the logic of u_lane5.u_lms.snap_tap1
    note: survivor 108 (control): rtl/lane/lane_lms.sv:308: u_lane5.u_lms.snap_taps stuck at 0

Case ``lock`` now ends with a core reset and the same sequence in every
lane: arming on the 1,024th open word, a restart, a failed trial, a
restart, a passed trial and a last restart. Every word holds -48 (open) or
-64 (all eight symbols marginal), so no word adapts, and firmware writes
other coefficients in four gaps and reads every lane's taps and outer
targets back inside the first trial, after the failed one, after the passed
one and inside the last. The first trial's gap follows its 1,023rd open
word, and the groups change per lane after the failed trial
(``370474c`` to ``afee511``; design review, L7). The case grew from 27,928
to 59,645 cycles. ``signoff run --only lock,design,bench,mutants,coverage``
of both levels, each with its own output folder, on that tree::

    veranda_dfe  mutants 28 of 30 (all), 19 of 20 (control); survivors 8 (cfg_cdc.sv:138), 20 (sync_2ff.sv:15), 102 (lane_lms.sv:253)
                 coverage 627 of 627 lines, 224 of 225 branches; bench 21.3 of 40 s
    dfe_lane     mutants 29 of 30 (all), 20 of 20 (control); survivor 7 (slicer_bank.sv:20)
                 coverage 100% of lines and branches; bench 21.9 of 40 s

Mutants 27, 90, 103, 105 and 108 and the tile's 104 (``lane_lms.sv:315``)
are caught by ``lock``. Run on the mutated netlists with the old vectors,
those five top mutants pass and with the new vectors they fail. Mutant 102
passes with both and changes no output (design review, L7). ``make
model-test`` (26 tests), ``make vectors-check`` and ``make bench`` (12 of
12) pass. No full sign-off has run with the new case.
