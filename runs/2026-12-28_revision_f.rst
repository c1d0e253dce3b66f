==========================================
Revision F and release 2.4: run release-11
==========================================

1 Runs
======

Revision F replaces the update rule of the level targets, which could lock
into a wrong state after a loss of signal of larger amplitude than revision
E's cases, and lays out both levels from the mended sources. The tile's
utilization requirement of 56% is stated as missed. The design review's
cases are F1 to F4 (``doc/design_review.rst``, section 11). The release run
was one ``make signoff`` in a fresh clone beside the locked limits, with
``build/`` empty, at twelve threads and six sign-off jobs.

================  ============  ===============================================================
run               commit        what it ran
================  ============  ===============================================================
model runs        ``c4d89ef``   ``make bench-recovery``, ``make recovery-sweep`` and
                  and release   ``model/channel_errors.py`` on both rules, the old rule in a
                  2.3           worktree at ``cd383f7`` with the new generator copied in
``release-11``    ``c4d89ef``   ``make signoff``, then ``--release`` on both levels, ``make
                                handoff`` and ``make check-handoff-sdc``
mutants           ``3f31863``   ``signoff run signoff/dfe_lane.toml --only
                                lock,design,bench,mutants`` on the extended ``extremes`` case
================  ============  ===============================================================

2 Threshold adaptation
======================

Each level target moved only with the error signs of the symbols decided at
its own level, so it settled at the median of the samples in its own
region. The correct state is one such balance, and so is any state in which
two targets split one level while another target's region holds two levels.
Uniform noise spreads the targets over its range, and when the signal
returns the inner targets can settle two to a level. A loss of signal
whose samples are uniform over -60 to 60 for 13,649 words (``los_noise``
with a wider range) left every lane in such a state on release 2.3::

    los60: seed 913, CTRL 0x2227, 39061 cycles, 18 operations, forced words 110784
      lane  refl  clean  return   last  window  thresholds
         0    62      0    2566  15999    2396   -97  -65  -33   -2  +14  +32  +79
         4    42      0    2604  15999    3305   -97  -65  -34  -17   +0  +32  +78
      los60 FAIL: window errors per lane 2396, 3167, 2250, 2281, 3305, 2333, 3207, 2376 (8 of 8 lanes with errors)

Each target now sums the signs of all eight symbols of a word against it,
plus the bias ``2k - 7``, and the odd sum is halved with a rounding that
alternates from one adapting word to the next (``c4d89ef``, specification
2.4). The sum is zero on average only where (2k + 1)/16 of the equalized
samples lie below the target, which is the middle of level ``k`` when the
levels are equally likely, so each target has one point of balance whatever
the others hold. F5 compares each symbol with the eight targets of the
decision snapshot, F6 registers the 40 bits of sums, and one flop per lane
holds the rounding phase. The synthesized tile is 4,175.9 um2 with 2,633
flops, against 4,232.4 um2 and 2,552 flops in release 2.3.

``make bench-recovery`` gains eight cases, ``los_noise`` at -60 to 60 and
-100 to 100, for 13,649 and 30,000 words, at the reset steps and at
``mu_thr`` 3, all with its seed 913. The counts are decision errors per lane in
the 1,000-word window that starts 15,000 words after the clean channel
returns, out of 8,000 symbols. The old rule was run with release 2.3's
model, RTL and bench in a worktree at ``cd383f7`` with the new generator
copied in, and its RTL matched its model in every case.

===================  =========================  ==============================  =========
case                 disturbance                release 2.3                     ``c4d89ef``
===================  =========================  ==============================  =========
``burst``            512 words, -40..40         0 in 8                          0 in 8
``burst_mu3``        256 words, -40..40, mu 3   0 in 8                          0 in 8
``los_noise``        13,649 words, -40..40      0 in 8                          0 in 8
``los_stuck``        13,649 words, -128..-100   0 in 8                          0 in 8
``los60``            13,649 words, -60..60      2,250 to 3,305 in 8 of 8        0 in 8
``los60_mu3``        as above, mu 3             2,337 to 3,180 in 8 of 8        0 in 8
``los100``           13,649 words, -100..100    1,611 to 3,330 in 7 of 8        0 in 8
``los100_mu3``       as above, mu 3             1,702 to 3,343 in 7 of 8        0 in 8
``los60_long``       30,000 words, -60..60      2,251 to 3,089 in 8 of 8        0 in 8
``los60_long_mu3``   as above, mu 3             2,280 to 2,464 in 8 of 8        0 in 8
``los100_long``      30,000 words, -100..100    1,683 to 3,349 in 7 of 8        0 in 8
``los100_long_mu3``  as above, mu 3             1,642 to 3,378 in 7 of 8        0 in 8
===================  =========================  ==============================  =========

The new rule is slower to return from a stuck input, because the stuck
samples draw every target to them rather than target 0 alone. In
``los_stuck`` the last error came 4,008 to 4,522 words after the return in
seven lanes (9 words or fewer with the old rule), and lane 2, whose
reflection lies at 40 (section 2.2), made a single error 11,698 words after
it.

2.1 Sweep
---------

``make recovery-sweep`` runs the model alone over the lost samples' range
from -20..20 to -125..125 in steps of 5 and full scale (-128..127), for
losses of 13,649 and 30,000 words with ``LANEERASE`` and bursts of 512 and
2,048 words without, with three draws each: two at the reset steps and one
at ``mu_thr`` 3. Each draw has its own symbols, noise, reflection positions
and signs of the tap-1 ISI and of the reflection, 276 runs of 8 lanes in
all. A run fails when a lane makes an error in words 7,000 to 7,999 before
the disturbance or in the window of the recovery cases.

=============================================  ====================================
rule                                           runs failed
=============================================  ====================================
release 2.3 (worktree at ``cd383f7``)          52 of 276, each with a lane that
                                               decided over 100 of its 8,000
                                               window symbols wrong: losses
                                               from -30..30 up and two bursts
                                               of 2,048 words
full sum, not halved (trial, not committed)    23 of 276: 15 lanes with errors
                                               before the disturbance and 13
                                               with 1 to 3 errors in the
                                               window, 12 of those 13 with the
                                               reflection at 40
halved sum (``c4d89ef``)                       1 of 276
=============================================  ====================================

The trial with the full sum drew its reflections from 32 to 63. A probe of
one lane with its reflection at 40 found its targets wandering about three
times as far as with the old rule (targets 3 and 4 over -17..-14 and 15..18,
against -16..-15 and 16..17), and a channel whose taps leave one LSB of
margin (section 2.2) then decided single symbols wrong. Fourteen of the
trial's failing runs were run again with the halved sum, and 5 still
failed, each in a lane with its reflection at 40. With the reflections
drawn away from position 40, the whole sweep failed in 1 run. The probe and
the rerun were scripts outside the tree. The failing run is a burst of 512
words over -110..110 at
``mu_thr`` 3 (seed 7740), in which lane 7 (reflection at 33) returned 21
words after the burst and then decided one symbol wrong 15,122 words after
it, inside the window::

    burst    512  -110..+110       3   7740          0      1  0 0 0 0 0 0 0 1
    recovery sweep: 276 runs in 857 s, 1 failed

That error is of the kind that section 2.2 measures on a clean channel
under either rule, so it is listed as a miss of the sweep and not taken as
a lane that failed to return.

2.2 Errors of the channel itself
--------------------------------

The recovery cases' channel has a tap-1 ISI and a reflection of exactly one
LSB of each coefficient, at levels up to 7 and so up to 14 of the eye's
half-spacing of 16 together. Sign-sign adaptation dithers each coefficient
by one step around that value, and when both dither the wrong way at once
only the noise and a threshold within one LSB of its place remain in hand.
Such a lane decides single symbols wrong from time to time on a clean
channel, under the old rule and the new one alike. ``model/channel_errors.py``
runs one adapting lane on it without any disturbance and counts errors from
word 4,000 on. The release 2.3 figures use its model folder in the worktree
at ``cd383f7`` (``--model``).

==============================  ========  =============  ===========  ===========
reflection, signs (ISI, refl)   CTRL      words, seed    release 2.3  ``c4d89ef``
==============================  ========  =============  ===========  ===========
33, -1 +1                       0x2327    100,000, 101   0            0
45, +1 -1                       0x2327    100,000, 102   0            0
56, -1 -1                       0x2327    100,000, 103   18           28
33, +1 +1                       0x2227    100,000, 104   1            0
50, -1 +1                       0x2227    100,000, 105   1            0
61, +1 -1                       0x2227    100,000, 106   0            0
40, +1 +1                       0x2227    24,000, 1..4   2, 0, 4, 0   6, 0, 4, 1
==============================  ========  =============  ===========  ===========

A reflection at position 40 with ``FPOS1`` at its reset value puts both
floating taps on one position. They take equal steps, so they cancel a
reflection of one LSB only as 0 or 2 and leave up to 7 of it, and the lane
makes errors at the highest rate of the table under either rule. The
thresholds cannot mend that, so the sweep draws its reflections from the
other 31 positions (``SHARED_POSITION`` in ``model/gen_recovery.py``). The
named cases keep the draw from 32 to 63, and seed 913 puts no
reflection at 40. ``model/gen_recovery.py --window 15000`` (``3f31863``)
checks 15,000 words instead of 1,000. With the new rule it found 2 errors in
lane 2 of ``los_stuck`` (reflection at 40) and one in lane 6 of
``los60_long_mu3``, and no error in the other ten cases; release 2.3's rule
found none in its four cases and locked in the other eight as before::

    los_stuck FAIL: window errors per lane 0, 0, 2, 0, 0, 0, 0, 0 (1 of 8 lanes with errors)
    los60_long_mu3 FAIL: window errors per lane 0, 0, 0, 0, 0, 0, 1, 0 (1 of 8 lanes with errors)

These are the channel's own errors of the table above, so the recovery
cases keep the 1,000-word window of revision E, and both misses are listed
in the README.

2.3 Other cases
---------------

Every case of ``tests/cases`` was generated again from the new model
(``make model``), and the bench's eleven runs, ``xstate``, the model's 24
tests and the function sign-off (bench, mutants, coverage) pass on the new
RTL. The top's surviving mutants are the three of release 2.3. On the eight
impaired channels of ``workload``, which adapt from reset and clip the
outer levels, the new rule moves the symbol error rate over the last 1,000
words by -0.0016 to +0.0031 per lane and flags more weak decisions. The
figures are listed below.

=====================================  ==============  ==============
figure of ``workload``                 release 2.3     ``c4d89ef``
=====================================  ==============  ==============
burst flags                            2,309           2,906
erased symbols                         12,148          17,858
SER, lanes 0 to 7 (last 1,000 words)   0.0014 0.0030   0.0011 0.0035
                                       0.0022 0.0149   0.0053 0.0154
                                       0.0359 0.0352   0.0343 0.0369
                                       0.0375 0.0536   0.0371 0.0545
=====================================  ==============  ==============

A target now sits at a quantile of all samples rather than at the median of
its own region, and the two differ where clipping makes a level's samples
lopsided, so the thresholds and the reliability they give move with the
rule. The change in erasures is a property of the rule and is listed in the
README.

3 Utilization
=============

The requirements ask for 56% utilization in the tile. The outline was sized
at 56% from release 2.1's netlist and is frozen at 317 rows of 1,582 sites
(7,685.8 um2 of die against the limit of 7,700 um2), because the top's row
of tiles is built around it. The new rule's comparators take fewer cells
than the former rule's per-level sums, so the synthesized tile shrinks from
4,232.4 to 4,175.9 um2, but with 192 um2 of scan flop growth the core still
holds it at 60%. Meeting 56% would need a core of about 7,800 um2 and a die
of about 8,190 um2, above the limit, so the specification (section 6.1) and
the README state the requirement as missed. The floorplan and cell checks
hold the placed tile to the plan's band of 57% to 67% for the frozen
outline, and ``check-cells`` prints the requirement beside the figure.

==================================  ===============  ===============
tile                                ``release-10``   ``release-11``
==================================  ===============  ===============
synthesized cell area               4,232.4 um2      4,175.9 um2
synthesized cells, flops            36,686, 2,552    36,049, 2,633
utilization after placement         61.1%            60.9%
placed cells at the end             38,355           37,918
utilization at the end              64.3%            64.1%
==================================  ===============  ===============

4 Layout
========

The tile was placed at 60.9% with setup +20.0 ps at SS. Its tree stage
reached setup +4.9 ps and FF hold +15.1 ps by the estimate, global route
read -94.9 ps and repair -4.4 ps, and extraction read +17.9 ps, so the eco
stage swapped no threshold flavour and took one cell for hold::

    extracted               setup SS WNS    17.9 TNS       0.0  hold SS    8.3 FF    4.3 ps  SLVT  0.0 %
    hold pass 0             setup SS WNS    17.9 TNS       0.0  hold SS   19.7 FF    7.8 ps  SLVT  0.0 %

At the top, placement ended at -0.4 ps and the tree stage at -44.6 ps, the
FFE inputs at -3.3 ps among them, with 513 hold buffers on those inputs. ``check-timing`` read flat setup +10.4 ps at SS and flat hold +8.4 ps
at FF (+3.9 ps in release 2.3), so every margin aim of the specification
(section 9.4) is met. Root to the latest flop reads 591.2 ps at SS, and
every tile arc of the Liberty views lies within 3.9 ps of extracted timing.
Global route read -7.3 ps, extraction +1.2 ps, and the eco stage reached
its target with 862 swaps and none undone::

    extracted               setup SS WNS     1.2 TNS       0.0  hold SS   49.9 FF   12.0 ps  SLVT  0.2 %
    swap pass 0             setup SS WNS    10.0 TNS       0.0  hold SS   33.4 FF    9.4 ps  SLVT  1.9 %

Both levels routed with no router violation.

5 Sign-off
==========

``release-11`` ran ``make signoff`` in a fresh clone at ``c4d89ef`` beside
the locked limits, with ``build/`` empty, at twelve threads and six
sign-off jobs. The verdicts and own checks were::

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
    PASS  check-timing
    dfe_lane     SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    veranda_dfe  SIGNOFF PASS veranda_dfe: 30 passed; not applicable: frozen, antenna, faults, record

``make signoff`` exited 0 after 4 h 11 min. The ``--release`` runs of both
levels, the hand-off and its SDC check followed in the same clone::

    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS veranda_dfe: 31 passed; not applicable: frozen, antenna, faults
    handoff: build/handoff, 20 views and MANIFEST
    hand-off SDC: PASS, 8 items

The tile's worst setup path runs from ``cfg_in[25]`` to the coefficient
clock gate (+17.7 ps), and the top's from ``ffe_sample[176]`` to its input
register (+10.3 ps), so the top meets the project's setup aim of +10 ps for
the first time since release 2.1. Top hold at FF reads +9.5 ps at the FFE
inputs.

6 Tests after the release
=========================

The tile's sign-off found 27 of 30 mutants (90.0%, 93.3% in release 2.3).
Two of the three survivors sat in the saturation of the target
accumulators: the negative overflow returning the wrapped sum, and bit 15
of ``ACC_MAX`` inverted. The targets follow quantiles of the samples now,
so adaptation reaches a limit only where the equalized samples lie beyond
the target range. ``extremes`` (``3f31863``) reads all eight targets of
lane 4 at the negative limit after its first segment, and a second segment
of 1,202 words with tap 1 at 0, both floating taps at -32 and samples at
127 pushes every target to the positive limit, where all eight are read.
The tile's mutants then read::

    PASS  mutants      2 of 2 items passed, 233 s
            note: survivor 7 (all): rtl/lane/slicer_bank.sv:20: 'first & third' stuck at 0 in '(first & second) | (first & third)', in the logic of u_slicer_bank.level_next
    96.667 % (at least 85), 29 of 30 caught; control 100 % (at least 70), 20 of 20 caught

The slicer survivor was already present in release 2.3. Catching it needs
a sample at or above the first and third inputs of one of the count's full
adders and below the second, for that adder's symbol position and previous
level. Neither the ordered nor the reversed thresholds of ``extremes`` give
that, and no case adds a threshold order that does, so it stays listed in
the README.

7 Before and after
==================

The table compares release 2.4 with release 2.3.

==================================  =====================  =====================
figure                              ``release-10`` (2.3)   ``release-11`` (2.4)
==================================  =====================  =====================
tile sign-off                       PASS, 27 checks        PASS, 27 checks
top sign-off                        PASS, 30 checks        PASS, 30 checks
tile setup SS / hold FF             +14.4 / +13.0 ps       +17.7 / +7.7 ps
top setup SS / hold FF              +9.9 / +5.2 ps         +10.3 / +9.5 ps
flat setup SS / hold FF              +10.2 / +3.9 ps        +10.4 / +8.4 ps
port register window at SS          30.1 ps                28.8 ps
worst clock pin slew at TT          24.1 ps                22.0 ps
shift mode ``scan_en`` setup SS     +2.41 ns               +1.85 ns
tile synthesized area               4,232.4 um2            4,175.9 um2
tile cells placed, utilization      38,355, 64.3%          37,918, 64.1%
top cells placed                    16,751                 17,008
top hold buffers                    4.54%                  5.54%
total power at TT                   239.5 mW               242.6 mW
static IR drop VDD / VSS            1.33 / 1.76%           1.35 / 1.79%
tile mutants caught                 28 of 30               27 of 30 (29 at
                                                           ``3f31863``)
recovery cases, lanes wrong         0 of 8 in 4 cases,     0 of 8 in all 12
                                    7 or 8 of 8 in the 8
                                    new ones
recovery sweep, runs failed         52 of 276              1 of 276
==================================  =====================  =====================

The power and drop figures rest on the typical-only SRAM model and are
estimates.

8 Not checked
=============

The recovery cases and the sweep run on the RTL and the model, not on the
netlists. The sweep's one failing run and the two cases that a 15,000-word
window fails (section 2.2) are listed as misses in the README, and the
recovery cases keep their 1,000-word window. ``model/channel_errors.py``
measured six channels and position 40, not every draw of the sweep. The
rule's assumption of equally likely levels was not tested with unequal
patterns beyond the cases of ``tests/cases``. CI passed 15 of 15 steps at
``3f31863`` with an empty ``HOME`` in 20 min 53 s, beside ``release-11``'s
top flow, so it was not timed alone. Sign-off's DRC drew 203 of the top's
1,014 windows.
