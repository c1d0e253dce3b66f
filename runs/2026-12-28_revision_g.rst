============================================
Revision G: runs of the model and release-12
============================================

1 Runs
======

Revision G stops the accumulators of a lane from adapting on words whose
samples carry no level information, so that a loss of signal held at one
value no longer moves the taps. Its first layout of both levels,
``release-12``, failed the top's electrical check and ``check-timing`` on
two faults of the tile's flow, which ``10b0cd3`` to ``37cbda5`` mend. The design review's
cases are G1 to G6 (``doc/design_review.rst``, section 12).

================  ============  ===============================================================
run               commit        what it ran
================  ============  ===============================================================
model runs        ``d8e08e4``   ``make bench-recovery`` and ``make recovery-sweep`` on both
                  and release   rules, release 2.4's in a worktree at ``5477bb5`` with the
                  2.4           new generator and sweep copied in; the RTL bench of the six
                                new recovery cases
``release-12``    ``215721d``   ``make signoff`` in a fresh clone beside the locked limits,
                                with ``build/`` empty, at twelve threads and six sign-off jobs
``revg-tile-a``   ``a4beec8``   the tile's flow to its views, from ``10b0cd3``'s placement
``revg-tile-b``   ``37cbda5``   ``make lane-views`` in a fresh clone at twelve threads
================  ============  ===============================================================

``215721d`` differs from ``d8e08e4`` only in ``tests/cases/README.rst``,
which ``model/gen_vectors.py`` writes with the vectors and which CI found
out of date.

2 Constant input during a loss of signal
========================================

Under revision F every symbol steps every level target. A loss of signal
that holds the FFE's output at one value draws all eight targets to that
value, at speeds that the bias makes unequal. While the targets cross the
stuck sample, its decided level and its error sign change together, and
the error signs stay correlated with the signs of the earlier decisions.
The tap-1 and floating-tap sums are exactly those products, so tap 1 and
the floating taps drift. A lane that returns with its floating taps two or
more steps off has a residual ISI that closes its eye, and its
decision-directed sums nearly balance while so many decisions are wrong, so
it stays wrong for 10,000 to 30,000 words. Release 2.3's rule moved only
the stuck level's own target and held the taps.

The mend is a word activity condition (``d8e08e4``, specification 2.4). A
word is active when one of its eight samples at the tile's input differs
from its first sample by 16 or more, half a level spacing. F1 computes the
condition from the S0 samples, seven flops carry it to F7, and an inactive
word updates no tap, floating tap or target and leaves the rounding phase
as it is. The model's ``_adapt`` returns early on the same condition, so
the model stays bit-exact. A constant or near-constant input now leaves
every coefficient where the clean signal put it, and noise of 16 or more
still adapts the targets, whose single point of balance brings them back
after the loss.

``make bench-recovery`` gains six cases with seed 913 and ``los_noise``'s
draw of reflections and signs: the lost samples at -40 and at 40 for 13,649
words at the reset steps and at ``mu_thr`` 3, and samples uniform within 2
of 40 (reset steps) and of -40 (``mu_thr`` 3). A lane now fails a case only
when it makes more errors in the window than the same case run without the
disturbance (column ``undist``). The release 2.4 column was run with its
model in the worktree at ``5477bb5`` (its first twelve cases from
``release-11``), and revision G's by ``release-12``, whose RTL bench matched
the model on all eighteen (section 3). The counts are decision errors per
lane in the 1,000-word window that starts 15,000 words after the clean
channel returns, out of 8,000 symbols; ``last`` is the last error after the
return over the eight lanes, 15,999 where a lane is still wrong at the end
of the window.

The cases that hold the lost samples at a constant are the test that fails
before the mend: on release 2.4's model ``los_m40``, ``los_p40``,
``los_m40_mu3`` and ``los_near40`` fail, in 1 to 4 lanes each, and
``los_p40_mu3`` passes its window with its last error 13,422 words after the
return. With the mend no lane of these six cases makes an error after the
return, since an inactive word moves nothing and the coefficients meet the
returning channel as they left it.

====================  =============================  ========================  =========  ==========  =======
case                  disturbance                    release 2.4               last, 2.4  revision G  last, G
====================  =============================  ========================  =========  ==========  =======
``burst``             512 words, -40..40             0 in 8                    1,206      0 in 8      1,206
``burst_mu3``         256 words, -40..40, mu 3       0 in 8                    606        0 in 8      606
``los_noise``         13,649 words, -40..40          0 in 8                    2,119      0 in 8      2,133
``los_stuck``         13,649 words, -128..-100       0 in 8                    11,698     0 in 8      11,735
``los60``             13,649 words, -60..60          0 in 8                    2,016      0 in 8      1,832
``los60_mu3``         13,649 words, -60..60, mu 3    0 in 8                    889        0 in 8      969
``los100``            13,649 words, -100..100        0 in 8                    851        0 in 8      851
``los100_mu3``        13,649 words, -100..100, mu 3  0 in 8                    482        0 in 8      482
``los60_long``        30,000 words, -60..60          0 in 8                    2,006      0 in 8      1,770
``los60_long_mu3``    30,000 words, -60..60, mu 3    0 in 8                    993        0 in 8      844
``los100_long``       30,000 words, -100..100        0 in 8                    1,008      0 in 8      1,008
``los100_long_mu3``   30,000 words, -100..100, mu 3  0 in 8                    522        0 in 8      522
``los_m40``           13,649 words at -40            3,020 to 3,286 in 4 of 8  15,999     0 in 8      none
``los_p40``           13,649 words at 40             2,837 to 3,260 in 4 of 8  15,999     0 in 8      none
``los_m40_mu3``       13,649 words at -40, mu 3      2,930 in 1 of 8           15,999     0 in 8      none
``los_p40_mu3``       13,649 words at 40, mu 3       0 in 8                    13,422     0 in 8      none
``los_near40``        13,649 words, 38..42           3,022 to 3,034 in 2 of 8  15,999     0 in 8      none
``los_near_m40_mu3``  13,649 words, -42..-38, mu 3   0 in 8                    1,482      0 in 8      none
====================  =============================  ========================  =========  ==========  =======


``los_stuck`` is uniform noise over -128 to -100, whose words are active,
so it adapts as under release 2.4: the targets follow the noise down and
take about 4,000 words to come back, and lane 2, whose reflection lies at
position 40 (run record of revision F, section 2.2), made a single error
11,735 words after the return.

2.1 Sweep
---------

``make recovery-sweep`` gains 900 runs with the lost samples at a constant,
for losses of 512, 2,048, 13,649 and 30,000 words with ``LANEERASE``: 33
constants from -128 to 120 in steps of 8 and 127, each alone and with
samples uniform within 2 of it, and every fourth constant with samples
within 8 of it, so that some words are active and some are not. Each has
three draws of symbols, noise, reflection positions and signs, two at the
reset steps and one at ``mu_thr`` 3. The noise part of release 2.4 stays,
276 runs. A run fails when a lane is wrong in words 7,000 to 7,999 before
the disturbance, or makes more errors in its window than the same run
without the disturbance. The release 2.4 column was run with its model in
the worktree at ``5477bb5``.

==========================================  =====  =============================  ==============================
part                                        runs   release 2.4                    ``d8e08e4``
==========================================  =====  =============================  ==============================
noise: ranges -20..20 to full scale,        276    1 (run record of revision F,   1: the same run, one error
losses and bursts                                  section 2.1, former check)     15,122 words after the return
constant, and within 2 of it                792    24: 22 with a lane deciding    2: one error in lane 0 15,933
                                                   135 to 3,267 of 8,000 symbols  words after the return (seed
                                                   wrong, 1 with one error, 1     21240), and the lane of seed
                                                   lane not converged before the  20684 (below)
                                                   loss (seed 20684)
within 8 of every fourth constant           108    0                              0
==========================================  =====  =============================  ==============================

The constant part took 4,424 s at seven jobs on the new rule and 6,360 s at
five jobs on the old one, the noise part 3,687 s and the mixed part 1,451 s
at two jobs, and the old rule's mixed part 2,774 s at one job; these ran
beside the release build. Under release 2.4 the 22 runs with a wrong lane
lie at constants from -64 to 72 and losses of 2,048 to 30,000 words, all at
the reset steps, where the stuck sample sits among the targets.

Two runs fail on the new rule. In seed 20684 (13,649 words at 96), lane 5
decided one symbol wrong in words 7,000 to 7,999, before the disturbance,
under both rules; the draw's channel had not settled, and the lane made no
error in its window. In seed 21240 (512 words at -48), lane 0 decided no
symbol wrong from the return until one error 15,933 words after it, inside
the window, while the same run without the disturbance made none. A check
of words 15,000 to 29,999 after the return (``--window 15000``, script
outside the tree) found that error alone. It is an error of the kind that
the recovery channel makes without any disturbance (run record of revision
F, section 2.2), and it is listed as a miss of the sweep in the README, as
is the noise part's single error of seed 7740.

A probe outside the tree ran one lane at a time on the grid of constants
from -64 to 64 in steps of 4 and losses of 2,048, 13,649 and 30,000 words,
with eight draws each, 792 runs: with the word activity condition no lane
was wrong 15,000 words after the return, and the last error came 5,283
words after it at most. The same probe rejected two other mends, which
stopped an update only where a decision lay within 4 or 8 of a threshold:
in one draw the floating taps still drifted to -29.

2.2 Other cases
---------------

Every case of ``tests/cases`` was generated again from the new model. Only
``extremes`` and ``resets`` change. ``resets`` gains one burst flag (347 to
348). In ``extremes``, lane 4's second segment alternates samples of 127 and
111 in each word, so that its words stay active while every target is
pushed to the positive limit, and lane 5 gains a segment of words with
seven samples at 40 and one at 55 or 25 (a spread of 15), with its tap 1,
floating taps and eight targets read before and after; the generator
requires them equal. An RTL copy with the limit at 15 fails ``extremes``
(lane 5's ``ffe_err_sign`` differs from the vectors), and a model copy with
the limit at 17 stops the generator (lane 5's reads differ). ``workload``
and the other cases keep their expected outputs, so the workload's 17,858
erased symbols are those of release 2.4. The model's 25 tests include
``test_active_spread``.

3 Layout of release-12
======================

``release-12`` ran ``make signoff`` in a fresh clone at ``215721d`` beside
the locked limits, with ``build/`` empty, at twelve threads and six sign-off
jobs. It ended after 2 h 49 min with exit status 2::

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
    PASS  scan-enable-timed
    FAIL  check-timing (see build/signoff/logs/check-timing.log)
    dfe_lane     SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    veranda_dfe  SIGNOFF FAIL veranda_dfe (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, faults, record

The ``--release`` runs and the hand-off that were to follow in the same
clone were stopped, since the top was not signed off. The tile was placed
at 61.5% with setup +20.3 ps at SS, read -5.1 ps after its tree, -81.8 ps
at global route and -19.8 ps after repair there, and -3.1 ps once
extracted; 41 threshold swaps brought it to +11.2 ps, with hold +27.2 ps at
SS and +10.9 ps at FF, and it ended at 64.6% with 38,099 cells. The top's
extraction read -16.5 ps, and 1,550 swaps brought it to +11.3 ps, with hold
+25.9 ps at SS and +6.1 ps at FF. Both failures come from the tile's
layout.

3.1 Slew at the tile's chain inputs
-----------------------------------

The top's electrical check found 13 tile pins over the views' slew limit
of 50 ps, all of them ``cfg_in[16]`` or ``cfg_in[17]``::

    FAIL  electrical   7 of 13 items passed, 254 s
            fail slew/func/SS: 13 pins over; worst u_lane2/cfg_in[16] 0.09984 ns (at most 0.05), u_lane3/cfg_in[16] 0.09824 ns (at most 0.05)

In release 2.4's tile each of these inputs drove a buffer at the pin, on a
net of 0.09 fF. ``buffer_ports`` passes over an input whose only load is
already a buffer, and synthesis gives these two inputs a BUFx3 and a BUFx2.
Repair sized both up to BUFx12f, and in this tile placement put them away
from the pins, on nets of 2.19 and 2.55 fF of wire. The previous tile's BUFx2 output buffer then gave them up to
99.8 ps of slew at SS. The same slew put the view's setup check of
``cfg_in[17]`` 12.2 ps away from extracted timing (``check-view-match``,
limit 10 ps). The tile's own sign-off passed, as it cannot see the driver
that the top gives its inputs.

3.2 Root to the latest flop
---------------------------

``check-clocks`` read the root to the latest flop at 609.1 ps at SS,
against the requirement of 600 ps::

    PASS  tile alone SS insertion  min 267.4 mean 275.5 max 291.6 ps, skew 24.2 ps, 2671 flops, required 250 to 330 ps
    PASS  SS root to tile pin  latest 316.6 ps at u_lane6, limit 320 ps
    FAIL  SS root to any sink  latest 609.1 ps at u_lane6/u_lms/gate_hold_reg pin CLK (tile flop), limit 600 ps
    PASS  SS rx_clk skew  95.0 ps from 514.1 ps at u_out1.u_delay.u_sram.u_mem pin rclk (SRAM clock pin) to 609.1 ps at u_lane6/u_lms/gate_hold_reg pin CLK (tile flop), limit 100 ps

The tile's tree stage puts buffers at the root until the placement estimate
of the earliest flop reaches 252 ps plus ``CTS_EXTRACTION_OFFSET`` (28 ps).
Its estimate read 281.2 ps, and the views read 267.9 ps: 13.3 ps earlier,
where release 2.4's tile read 20.8 ps earlier and release 1.1's 26.4 ps.
Later repair swapped RVT root delay buffers to LVT, one of
them here (BUFx2) and two in release 2.4, so the offset varied with the
repair. The tile's flops then sat 268 to 292 ps behind the pin in place,
and 316.6 ps from the root to the pin left no room for that.

4 Mends in the flow
===================

``10b0cd3``, ``a4beec8`` and ``37cbda5`` change the tile's flow, not the
design:

- The placement stage gives every input whose only load is a buffer a
  BUFx2 at its pin (``37cbda5``). On the globally placed tile of
  ``a4beec8`` it added two, for ``cfg_in[16]`` and ``cfg_in[17]``, each
  1.2 um from its pin, and placement repair ended at +20.4 ps.
- Setup repair in the place, cts and route stages runs with
  ``-skip_buffer_removal``, so the port buffers stay at the pins
  (``10b0cd3``). The top's route stage leaves setup to its eco stage, so
  the flag changes nothing there. It alone did not mend the slew: the two
  inputs never had a port buffer, and ``a4beec8``'s tile drove the same
  BUFx12f cells over 2.36 and 2.66 fF.
- The root delay buffers are set ``dont_touch`` once chosen and connected,
  so no later repair moves the tree.
  ``CTS_EXTRACTION_OFFSET`` then covers the wires alone, 14 ps: a trial on
  release 1.1's placed tile with LVT root buffers read 16.5 ps, and this
  layout, whose one swap made the tree earlier, 13.3 ps. The earliest flop
  is expected at about 250 to 263 ps.

At ``10b0cd3`` the buffers were kept before ``global_connect``, which
passes over kept cells, so their supply pins stayed open and the tree stage
stopped; ``a4beec8`` keeps them once connected, and gives the search back
the RVT sizes. Its tree stage chose two LVT BUFx6f, with the earliest flop
at 271.0 ps by the estimate, 5 ps above the floor of 266 ps.

The offset is an estimate from three layouts, and the window it must hit
is 9 ps wide (250 ps for the earliest flop, 600 ps less the top's 316.6 ps
for the latest), so the next layout has to show it.

4.1 Tile runs after the mends
-----------------------------

Two runs laid out the tile alone after the mends, at twelve threads, from
clones whose tile stages began with an empty ``build/``: ``revg-tile-a`` at
``a4beec8`` (placement reused from ``10b0cd3``'s run, whose tree stage had
stopped) and ``revg-tile-b`` at ``37cbda5`` (``make lane-views``). Neither
was followed by a sign-off run. Their figures are below, beside
``release-12``'s tile.

=====================================  ===================  =================  =================
tile figure                            ``release-12``       ``revg-tile-a``    ``revg-tile-b``
=====================================  ===================  =================  =================
last root delay buffers                BUFx2 R, BUFx6f L    BUFx6f L,          BUFx6f R,
                                       (the BUFx2 R         BUFx6f L           BUFx6f L
                                       swapped to L later)
earliest flop, estimate at the tree    281.2 ps             271.0 ps           267.0 ps
flops from the pin, views, SS          267.9 to 292.1 ps    254.1 to 279.7 ps  259.8 to 284.3 ps
estimate less views, earliest flop     13.3 ps              16.9 ps            7.2 ps
``cfg_in[16]``, ``[17]``: wire         2.19, 2.55 fF        2.36, 2.66 fF      0.11, 0.09 fF
``cfg_in[16]``, ``[17]``: pin in view  4.45, 4.80 fF        4.62, 4.92 fF      1.31, 2.43 fF
extracted setup after the eco stage    +11.2 ps             +25.3 ps           +19.7 ps
=====================================  ===================  =================  =================

The port buffers of ``37cbda5`` sit at the pins, but repair sized them up
to BUFx6f and BUFx12f SLVT, so ``cfg_in[17]`` still presents 2.43 fF
against 1.07 fF in release 2.4; whether the top then meets the 50 ps slew
limit at every tile pin is not known until the top is laid out. With the
root delay buffers kept, the estimate still differed from the views by
7.2 to 16.9 ps between two layouts, so a fixed offset cannot place the
tree in its window: ``revg-tile-b``'s latest flop at 284.3 ps, with the
top's 316.4 ps to the pin in ``revg-tile-a``'s top tree stage, would read
about 601 ps from the root. The tree has to be set after extraction, for
example by choosing the root delay buffers' flavours, which share their
footprint, on the routed tile.

5 Not checked
=============

The recovery cases and the sweep run on the RTL and the model, not on the
netlists. The sweep's two single errors and its unconverged draw are listed
as misses in the README, and the recovery cases keep their 1,000-word
window. A window of 15,000 words (``--window 15000``, run on the model
alone) found one error in the eighteen cases: lane 2 of ``los_stuck``,
whose reflection lies at 40, 22,466 words after the return, where the same
case without the disturbance made none; release 2.4 found such errors in 2
of its 12 cases. ``model/channel_errors.py`` on the new model counts the
same errors as on release 2.4's for the six channels and position 40 of
the revision F record (28 in 4.6 million symbols; 6, 0, 4 and 1 at
position 40). The probe of section 2.1 and the 15,000-word checks of single
sweep runs were scripts outside the tree. No layout of revision G has yet
passed sign-off, so the figures of release 2.4's layout stand in the
README, and the flow's mends of section 4 are not yet shown by a layout.
