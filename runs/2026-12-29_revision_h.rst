=============================================================
Revision H: model runs, the tile's eco stop and release run
=============================================================

1 Runs
======

Revision H (``3765c0b``) widens the activity rule of revision G so that a
loss of signal read as a slow wave no longer moves the taps, and
``bfd002c`` to ``a21d6f3`` mend the two faults of the tile's flow that
``release-12`` met. ``make signoff`` at ``a77ee6e`` then stopped in the
tile's eco stage, which ``738ed58`` mends; the same commit adds the bench at
3 to 6 floating taps. The design review's cases are H1 to H5 and I1 and I2
(``doc/design_review.rst``, sections 13 and 14).

================  ============  ===============================================================
run               commit        what it ran
================  ============  ===============================================================
model runs        ``b561798``   ``make bench-recovery`` (24 cases, RTL bench on each),
                  and revision  ``make recovery-window``, and the sweep's ``wave`` part at
                  G's model     seven jobs; the wave cases on revision G's model
``revh-tile``     ``a21d6f3``   the tile's flow to its views at twelve threads
``rel30``         ``a77ee6e``   ``make signoff`` in a fresh clone with ``build/`` empty, at
                                twelve threads; stopped in the tile's eco stage
``t4``            ``a77ee6e``   ``make lane-views`` in a fresh clone at the default of four
                                threads; stopped in the tile's eco stage. ``eco_clock.tcl`` of
                                ``738ed58`` then ran alone on its extracted tile
``rel31``         ``a77ee6e``   ``make signoff`` at twelve threads, stopped after the tile's
                                tree; its ``4_cts.odb`` served the tests of section 4 on the
                                placement estimate
``rel32``         ``738ed58``   the release run: ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 make
                                signoff FLOW_THREADS=12`` in a fresh clone beside the locked
                                limits with ``build/`` empty, then the ``--release`` runs,
                                ``make handoff`` and ``make check-handoff-sdc``
================  ============  ===============================================================

Tools of every run: OpenROAD 26Q2, Yosys 0.69, Verilator 5.046, signoff 1.6d,
Python 3.11.7.

2 Revision H on the model and bench
===================================

A loss of signal whose samples follow ``c + 100 sin(2 pi (n + phi) / 256)``
moves by up to 17 within a word, so about a quarter of its words pass
revision G's rule (a spread of 16 from the first sample). Their decisions
follow the wave, the error signs correlate with the earlier decisions, and
tap 1 and the floating taps drift. Revision H adapts a word only when,
besides that spread, at least three of its seven neighbouring pairs of
samples differ by 16 or more. Clean traffic fails the count in about
0.047% of words (2 million words of the recovery channel, model alone).

Lane 7 of the wave cases (seed 1913), symbols decided wrong after the return:

====================  ======================  ======================  =============================
case                  revision G, 1,000-word  revision G, words       last error after the return,
                      window (of 8,000)       15,000 to 29,999        revision G / revision H
                                              (of 120,000)
====================  ======================  ======================  =============================
``los_wave_m32``      3,091                   11,097                  18,856 / 4
``los_wave_p32``      3,090                   10,815                  18,797 / none
``los_wave_p32_mu3``  2,606                   2,816                   16,190 / 6
``los_wave_m32_mu3``  0                       0                       1,111 / 6
====================  ======================  ======================  =============================

On ``b561798`` all 24 cases of ``make bench-recovery`` pass, with the RTL
bit-exact with the model, and ``make recovery-window`` passes its four wave
cases. The latest error of any lane after the return was 1,096 words
(``burst``), 574 (``burst_mu3``), 2,109 (``los_noise``), 3,503
(``los_stuck``; revision G up to 11,735), 1,832 (``los60``) and at most
1,746 in the other loss cases, 839 (``los_sparse_p40``) and 570
(``los_sparse_m40_mu3``); the constant and near-constant cases have none.

The sweep's ``wave`` part (360 runs, checked over words 15,000 to 29,999
after the return) failed 8 runs on revision H, each by a single symbol in
one lane window of 120,000 (9 lane windows in all; seeds 32096, 32141,
31159, 32186, 30291, 32321 in two lanes, 32330 and 32336; 6 of the 8 at
``mu_thr`` 3). The recovery channel makes such single errors without any
disturbance (section 5 of ``README.md``), but the same 360 runs without the
loss were not finished, so these 8 are listed as misses. The ``sparse``
part's result on revision H was lost with the machine that ran it, and the
``noise`` and ``constant`` parts were not run again on revision H.

3 The tile's eco stop
=====================

``rel30`` and ``t4`` built the same tile at twelve and at four threads: the
eco stage read the flops at SS 251.1 to 277.5 ps from the pin with both
root delay buffers LVT, the same to 0.1 ps in both, and timed the nine
combinations of their flavours against the window of 252 to 283 ps:

============  ==============================  ============================
roots         SS min to max (ps)              against 252 to 283 ps
============  ==============================  ============================
SL, SL        240.2 to 266.5                  11.8 ps under the floor
SL, L         244.2 to 270.4                  7.8 ps under
L, SL         247.1 to 273.5                  4.9 ps under
L, L          251.1 to 277.5                  0.9 ps under
SL, R         251.9 to 278.2                  0.1 ps under
L, R          258.9 to 285.3                  2.3 ps over the ceiling
R, SL         259.3 to 285.7                  2.7 ps over
R, L          263.2 to 289.7                  6.7 ps over
R, R          271.2 to 297.7                  14.7 ps over
============  ==============================  ============================

The tree's skew of 26.4 ps leaves a window of 4.6 ps for the earliest flop,
which two neighbouring combinations can step over, and ``a77ee6e``'s
stage then stopped (``make signoff`` exit 2). ``738ed58`` tries the
combinations nearest to fitting in turn, each with flavour swaps on single
branches of the tree (``flow/README.rst``, eco stage). On ``t4``'s extracted
tile it took SL and R at the roots and ``clkbuf_leaf_49_coef_clk`` from
LVT to RVT, which put the flops at 252.3 to 278.2 ps (skew 25.8 ps), in
1 min 49 s.

4 Tests of the branch swaps on the placement estimate
=====================================================

``eco_clock.tcl`` of ``738ed58`` ran on ``rel31``'s tile after its tree,
with placement parasitics and windows that no combination fits:

==============  ====================================  ===================================
window (ps)     nearest combination                   result
==============  ====================================  ===================================
255 to 280      SL, L: 253.7 to 279.3                 12 leaf buffers LVT to RVT, 255.4
                                                      to 279.3 ps
261 to 285      SL, R: 261.4 to 287.0                 one leaf buffer LVT to SLVT, 261.4
                                                      to 278.9 ps
==============  ====================================  ===================================

The first lifts the earliest flops, which sit behind the coefficient
clock gate, and the second lowers the latest, both without moving the
other end of the tree out of its bound.

5 Floating-tap counts
=====================

``PARTIALS`` of ``float_taps.sv`` against its mutant with the remainder
subtracted, by floating-tap count:

=====  ========  =======  ========
taps   operands  right    mutant
=====  ========  =======  ========
2      3         2        2
3      4         3        1
4      5         4        0
5      6         4        4
6      7         5        3
=====  ========  =======  ========

At the package's count of 2 both forms are equal, so no output of the
built design can show the mutant, and the sign-off bench may not override
the package. ``make bench-taps`` (``738ed58``) passed at 3, 4, 5 and 6
taps, three runs each, and ``make bench-taps-bad-input`` failed all three
runs at 6 taps with ``ffe_err_sign`` mismatches from cycle 618 of
``adapt``, 986 of ``resets`` and 1,962 of ``regs``.

6 Release run
=============

``rel32``'s tile eco stage read the same nine combinations as ``t4``,
took SL and R at the roots and ``clkbuf_leaf_49_coef_clk`` RVT, and put
the flops at 252.3 to 278.2 ps from the pin. Setup at SS read -23.7 ps
once extracted and +12.2 ps after 61 threshold swaps in 7 passes; hold
+24.1 ps at SS and +11.7 ps at FF; SLVT 0.2%, hold buffers 1.04% of cell
area. ``dfe_lane`` gave SIGNOFF PASS with 27 checks passed (setup +11.9 ps,
hold +11.2 ps, cell area 4,748.5 um2, 36,775 synthesized cells, power
20.02 mW, an estimate on the typical-only SRAM model). The top's flow
started its route stage at 23:20 and had not finished when the
session ended about two hours later, so ``veranda_dfe`` has no verdict,
the own checks and ``check-timing`` did not run, ``make signoff`` gave no
exit status, and the ``--release`` runs, ``make handoff`` and
``make check-handoff-sdc`` did not start.
