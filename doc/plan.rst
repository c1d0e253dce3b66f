==========================================
Veranda-DFE specification
==========================================

1 Design
========

Veranda-DFE is the decision-feedback equalizer of an eight-lane 200G PAM8
receiver. It sits between the FFE and the RS-FEC decoder, and there is one
instance per chip. Each lane carries 26.5625 Gb/s as PAM8 at 8.854 GBd, so the
core clock ``rx_clk`` runs at the symbol rate over eight, 1.1068 GHz (903 ps),
and every lane takes one word of eight symbols in each cycle. The block
delivers 64 decisions per cycle without stalls, marks erasures over error
bursts, and packs the decisions of each lane into 10-bit FEC symbols.

The block is built in two levels on ASAP7. The lane tile ``dfe_lane`` is
hardened once and placed eight times as ``u_lane0`` to ``u_lane7``. The top
level ``veranda_dfe`` holds the feeders, the eight delay lines in SRAM, the
erasure markers, the gearboxes, the AHB-Lite slave and the configuration
chain master.

Ports, registers and everything else visible from outside are given in the
interface specification (``doc/interface.rst``). This document gives the
function, the pipeline, the clocks and resets, and the floorplan.

1.1 Notation
------------

A PAM8 decision is a level index ``d`` from 0 to 7. Its signed level is
``L(d) = 2d - 7``, so the levels are -7, -5, -3, -1, 1, 3, 5 and 7. The sign
of a level is +1 for ``d >= 4`` and -1 otherwise.

Symbols of one lane are numbered in time order, and symbol ``n`` of the lane
is symbol ``s = n mod 8`` of word ``w = n div 8``. Symbol 0 of a word is the
earliest. Every cycle carries one word into each tile, valid or not, so word
numbers count cycles.

Arithmetic is on two's-complement integers without rounding. ``sat(v, b)``
clips ``v`` to the range of a ``b``-bit signed number. ``a >> k`` is an
arithmetic shift.

2 Lane datapath
===============

2.1 Floating-tap correction
---------------------------

The tile holds ``FLOAT_TAPS`` floating taps. The value is a parameter of the
RTL package with a legal range of 2 to 6. Tap ``k`` has a 6-bit signed
coefficient ``c[k]`` and a 5-bit position field ``pos[k]``, and it reaches
``p[k] = 32 + pos[k]`` symbols back, so positions 32 to 63 are covered. The
corrected sample of symbol ``n`` is::

    y[n] = sat( x[n] - sum_k c[k] * L(d[n - p[k]]), 9 )

where ``x[n]`` is the 8-bit FFE sample. Two taps may share a position, and
their products then add. The sum is formed at full width (12 bits) before the
subtraction, and only the result is saturated.

Because the nearest position is 32 symbols back, every decision that a word
needs has been made at least four words earlier. The floating-tap loop
therefore closes in four cycles, as section 3 shows.

2.2 Speculative slicer and look-ahead selection
------------------------------------------------

Tap 1 is a 7-bit signed coefficient ``a``. The seven thresholds ``t[0]`` to
``t[6]`` are 9-bit signed numbers, each midway between the targets of two
neighbouring levels (section 2.4). For every hypothesis ``h`` of the previous
decision the tile keeps a speculative threshold::

    T[h][j] = t[j] + a * L(h)        (11-bit signed, h = 0..7, j = 0..6)

Each symbol is compared with all 56 speculative thresholds, which gives 448
comparators per tile. The level for hypothesis ``h`` is the number of
thresholds at or below the sample::

    D[s](h) = count of j with y[s] >= T[h][j]

The count is used rather than the position of a thermometer edge, so the
decision stays defined when adaptation leaves the thresholds out of order.

The decision of symbol ``s`` is ``d[s] = D[s](d[s-1])``, where ``d[-1]`` is
the last decision of the previous word. The tile composes the eight maps
``D[0]`` to ``D[7]`` into prefix maps that take ``d[-1]`` straight to each
``d[s]``. The composition does not depend on the previous word, so the only
one-cycle loop is the final 8:1 selection by ``d[-1]``.

A word whose valid bit is low is decided as level 3 in all eight symbols. Its
samples are still carried through the datapath, but its decisions never
depend on them. The history and the decision register reset to level 3 as
well. After eight invalid words the decision state of a tile therefore depends
only on its configuration, and the length of a gap in the traffic has no
effect on the words that follow it. The constant is applied to the composed
maps ahead of the final selection, which keeps it out of the one-cycle loop.

2.3 Error sign, reliability and burst flag
------------------------------------------

The error sign, the reliability and the burst flag of a symbol use the same
tap 1, thresholds and level targets that made its decision. The tile keeps a
copy of them beside the speculative thresholds and carries it down the
pipeline with the word, because the live registers may already have moved.

The equalized sample is ``e[s] = y[s] - a * L(d[s-1])``. The error sign is 1
(positive error) when the equalized sample is at or above the target of its
decided level, ``e >= v[d]``, and 0 otherwise. In the LMS sums below a sign
bit of 1 counts as +1 and 0 as -1.

The reliability is taken from the distances to the thresholds that bound the
decision region, ``dlo = e - t[d-1]`` and ``dhi = t[d] - e``. Both fit in 12
signed bits. The reliability distance ``m`` is ``dhi`` for level 0, ``dlo``
for level 7, and ``min(dlo, dhi)`` for the other levels. A negative ``m`` is
taken as 0. The 3-bit reliability is::

    r = min(7, m >> rel_shift)

The burst flag of a symbol is set when the word is valid, ``r <= burst_rel``
and ``|a| >= burst_tap``. It flags a weak decision that tap 1 is strong enough
to carry into the next symbol. A word with its valid bit low never raises a
burst flag, so a gap erases no word.

2.4 Adaptation
--------------

Tap 1, every floating tap and the eight level targets ``v[0]`` to ``v[7]``
each have a 16-bit signed accumulator. The target ``v[k]`` is the equalized
sample that level ``k`` is expected to give. The coefficient is the top of its
accumulator, as listed below.

============  =============  ============
coefficient   width (bits)   accumulator
============  =============  ============
``a``         7              ``acc[15:9]``
``c[k]``      6              ``acc[15:10]``
``v[k]``      9              ``acc[15:7]``
============  =============  ============

The thresholds have no accumulators. Each is the midpoint of the targets of
its two levels, rounded down::

    t[j] = (v[j] + v[j+1]) >> 1        (sum in 10 bits, j = 0..6)

Each valid word adds one sign-sign LMS step to every enabled accumulator. The
step is a sum of sign products over the eight symbols of the word, with
``e`` the error sign as +1 or -1 and ``sgn`` the sign of a level::

    S_a    = sum_s e[s] * sgn(d[s-1])
    S_c[k] = sum_s e[s] * sgn(d[n_s - p[k]])
    S_v[k] = (sum_s sgn(y[s] - a * L(d[s-1]) - v[k]) + L(k) + r) / 2

``S_c[k]`` uses the decision that tap ``k`` actually selected for that
symbol, which the tile carries with the word from the history select to the
adaptation stage. In ``S_v[k]`` every symbol is compared with every target,
and a sample at the target counts as +1, as in the error sign. The sum
before halving is odd and lies within -15 to +15. The rounding term ``r``
is -1 for the first word that updates the targets after a reset and
alternates between +1 and -1 from then on, so ``S_v[k]`` lies within -8 to
+8 and its rounding averages to zero. The accumulator update is::

    acc = sat( acc + (S << mu), 16 )

with ``mu = mu_tap`` for tap 1 and the floating taps and ``mu = mu_thr`` for
the targets. ``adapt_tap1``, ``adapt_float`` and ``adapt_thr`` enable the
three groups. A word with its valid bit low updates no accumulator.

A word updates the accumulators only when it is active. Two conditions
make it active, both on the samples ``x[s]`` at the tile's input: at least
one sample differs from the first, ``x[0]``, by 16 or more, either way, and
at least three of the seven neighbouring pairs ``x[s-1]``, ``x[s]`` differ
by 16 or more. In traffic of eight equally likely levels 32 apart, a word
fails the first condition only when all eight symbols fall on one level,
once in about two million words, and the second when it changes level
fewer than three times, once in about 2,000 words (0.047% with the
recovery cases' channel). Both are symmetric in the levels, so the points
of balance below stay where they are.

While the signal is lost, the FFE may deliver anything, and adaptation may
stay on. An input held at one value, held within 15 of one, or wandering
slowly makes few transitions of 16 or more: a wave of amplitude ``A`` and a
period of ``P`` symbols moves by at most 2 pi A / P from one symbol to the
next, under 16 for every wave with ``P`` of 50 or more. A single sample 16
or more away from a held value makes two transitions. Without the rule,
the decisions of such an input follow the earlier decisions through the
feedback and the error signs correlate with them, so tap 1 and the
floating taps drift by several steps within a few thousand words, and the
targets spread with tap 1. Once residual ISI exceeds half the level
spacing, the error signs of the decision-directed sums reverse, so a lane
that returns with its floating taps two or more steps off can stay locked,
deciding thousands of symbols wrong for 10,000 to 30,000 words. An inactive
word updates no tap and no target and leaves the rounding phase ``r`` as
it is, so the coefficients stay at their values from before the loss.
Noise of 16 or more keeps words active, and the targets' single point of
balance brings them back from it.

The activity rule screens the content of a word, so it leaves active every
input that makes three steps of 16, whether it carries information or not.
A square wave is one: its decisions follow the input, so the error signs
correlate with the earlier decisions as those of a held value do, and the
taps can drift into the locked state above. The lock monitor below keeps
every coefficient able to return, whatever the input that moved it.

A symbol of levels 1 to 6 is marginal when its equalized sample lies in the
quarter of its decision region next to a threshold::

    4 m < dlo + dhi

with ``m``, ``dlo`` and ``dhi`` as in section 2.3, taken before ``m`` is
clamped at 0. Levels 0 and 7 are never marginal. The lock count ``q`` is a
15-bit count that starts at 0 at a reset. The open run ``r`` is a count of
up to 1,024 words, the flags ``armed`` and ``trial`` are clear after a
reset, and the snapshot holds one value of each coefficient: ``a``, every
``c[k]`` and every ``v[k]``. A word is open when the count that it leaves is
under 256. Each valid word while at least one of ``adapt_tap1``,
``adapt_float`` and ``adapt_thr`` is set, with ``n`` of its symbols
marginal, does one of three things:

- If ``armed`` is set, ``trial`` is clear and ``q`` is 2^14, the word puts
  the snapshot on trial. Each enabled tap group swaps its values with the
  snapshot's: the snapshot takes the group's ``a`` or ``c[k]``, and the group
  takes the snapshot's, each coefficient in the middle of its step
  (``acc = a << 9 | 256`` and ``c[k] << 10 | 512``). When ``adapt_thr`` is
  set, the targets take the snapshot's values (``v[k] << 7 | 64``), their
  rounding phase takes its value after a reset, and the snapshot's targets
  stay as they are. ``q`` and ``r`` become 0, ``trial`` is set, and the word
  updates no accumulator. A group whose enable is clear keeps its values.
- If ``trial`` is set, ``q`` becomes ``min(2^14, max(0, q + 4 n - 8))`` and
  the word updates no accumulator. A word that is not open fails the trial:
  the enabled tap groups swap with the snapshot again, which puts back their
  values from before the trial and the snapshot as it was, each coefficient
  in the middle of its step, the targets keep the snapshot's values, and
  ``trial`` and ``r`` are cleared while ``q`` keeps its new value. An open
  word adds one to ``r``, and the word that makes the run 1,024 long passes
  the trial: ``trial`` and ``r`` are cleared, and adaptation goes on from the
  snapshot's values.
- Otherwise ``q`` becomes ``min(2^14, max(0, q + 4 n - 8))``, and the word
  updates the accumulators as above when it is active. While ``armed`` is
  clear, ``r`` counts the open words in a row and returns to 0 on any other
  word. The word that makes the run 1,024 long sets ``armed`` and copies the
  coefficients as they stand before its own update into the snapshot.

The count climbs only while more than a quarter of the symbols are marginal,
and a run of 1,024 open words means that the eye is open. A lane whose eye
is closed because its taps have not yet learned the post-cursor of its
channel, from reset or on a channel that returns after a loss with another
post-cursor, has the same share of marginal symbols as a lane whose
coefficients a loss has moved, so the share cannot tell the two apart, and
neither can the lane's history since the reset. What tells them apart is
whether the snapshot opens the eye on the signal that the lane has now.
Until its eye has opened once after a reset, a lane has no snapshot and is
left alone however long it takes, exactly as without the monitor. After
that, a closure of some 5,000 words puts the snapshot on trial, with every
coefficient held so that the trial judges the snapshot alone. If a loss,
noise, a square wave or a firmware write moved the coefficients on the
channel that the snapshot was taken on, the snapshot opens the eye and the
trial passes after 1,024 words. If the channel has changed, or the signal is
still lost, the eye stays closed and the trial fails within a few tens of
words; the taps go back to where they were, so a lane that is converging on
a new post-cursor goes on from where it stood and loses only the words of
the trial, and its count climbs on from under 256 to the next trial. The
targets keep the snapshot's values after a failed trial. They estimate the
levels of the main cursor, which the post-cursor does not move and which
they reach again within a few hundred words on any channel, while a loss
pulls them together; a square wave that keeps the eye closed has them put
back at each trial during the loss, and the taps that it moves return with
the trial that passes after the return.

The snapshot is taken once after each reset, and a trial leaves it as it
was, because an input that holds the eye open while it moves the
coefficients, as a square wave can once the targets have followed it, would
otherwise leave a snapshot of the moved coefficients (a snapshot refreshed
after every open run left a lane of ``los_square_p16_mu3`` locked, 91,769 of
120,000 symbols wrong after the return, in the model). A lane that has
converged on a channel other than its snapshot's therefore fails its trials
there: each costs the words of the trial, the targets return to the
snapshot's levels, and a loss that moves its taps is undone by adaptation
alone, as without the monitor. A word with its valid bit low, and every
word while all three enables are clear, leaves ``q``, ``r``, ``armed``,
``trial`` and the snapshot as they are. A trial also replaces values that
firmware wrote into an enabled group. The monitor reads only the decided
symbols and needs no firmware action, and ``LANEERASE`` still only marks
erasures.

The figures below are the model's. Lanes 3 and 5 of ``los_square_p16``,
run with the limit out of reach, return locked with 39% and 37% of their
symbols marginal over the first 4,000 words, so their counts climb by 4.5
and 3.7 a word and reach the limit within 3,700 to 4,500 words; a lane
converged on the ``workload`` channels holds 12.8% at most
(``model/lock_margin.py``). A lane that converges from reset can stay over
a quarter marginal far longer than 5,000 words: lane 7 of the ``workload``
channels (post-cursor 0.40) reaches the limit before it converges in 18 of
20 runs of 24,000 words from reset, draws 101 to 110 at both step settings,
and a restart at the limit alone leaves it 43% to 48% wrong at the end of 12
of them. With the rule above no lane restarts in 48,000 words from reset
over post-cursors of 0.20 to 0.50, main cursors of 12 and 16 per level unit
and both step settings, ten draws each, and each error rate over words
40,000 to 47,999 equals that without the monitor (280 runs); the lanes arm
1,233 to 44,669 words after the reset, and the 40 runs with a main cursor of
16 and a post-cursor of 0.45 or 0.50, whose samples clip, converge with
neither rule. On the eight ``workload`` channels no lane restarts in 160
runs of 24,000 words from reset, draws 101 to 110 at both step settings,
and each error rate over words 20,000 to 23,999 equals that of the lane
without the monitor (``model/convergence_sweep.py --part workload``).

After a change of channel a lane converges as without the monitor. Over
16,000 words of a channel with a post-cursor of 0.25 of either sign, 2,000
lost words at 0 and 96,000 words of a channel with a post-cursor of 0.33,
0.42 or 0.50 of the other sign or of the same sign, main cursors of 12 and
16 and both step settings, ten draws each (480 runs,
``model/rechannel_sweep.py``), the 240 runs with a main cursor of 12 end
within 0.02 percentage points of the lane without the monitor over the last
8,000 words, after 0 to 7 trials on the new channel, which put off
convergence by 1,000 to 34,000 words in 45 runs and bring it forward by
1,000 to 48,000 words in 60. With a main cursor of 16 the 80 runs with a
post-cursor of 0.33 pass. With 0.42 or 0.50 the samples clip (16 x 7 + 6.72
x 7 = 159 against 127) and most lanes converge with neither rule: 41 of
those 160 runs exceed the bound, 37 by 0.51 to 1.22 points between error
rates of 43.6% and 50.8%, and 4 where the lane without the monitor reached
5.6% to 5.8% and the lane with it stayed at 43.6% to 44.8%, against 6 runs
the other way. On the sweep's first three draws (144 runs) the rule of
restarts that load the snapshot for good left two runs with a main cursor
of 12 at 47.7% and 56.9% wrong, against none wrong without the monitor,
and 24 of the 48 clipped runs over the bound, against 13 under the rule
above.

In the two square-wave cases the lanes put their snapshots on trial 1 to 8
times during the loss, and four of the sixteen lanes once more, 1,760 to
4,139 words after the return (the three in ``los_square_p16_mu3`` pass); the
others return by adaptation from the snapshot's targets. The last decision error follows the
return by 3,080 words at most in ``los_square_p16``. In
``los_square_p16_mu3`` lane 0 returns by word 4,146 and then decides two
symbols wrong at words 22,017 and 22,018 after the return, where the same
lane without the loss decides none, so that case misses its 15,000-word
window; the other lanes return by word 4,121. In the recovery sweep's square
part, run on revision L for every loss at ``mu_thr`` 3 (240 of its 720
runs), 234 runs pass and six miss by one symbol in one lane each (seeds
52450 after 13,649 lost words, 52315, 52351 and 52495 after 2,048, and 52360
and 52420 after 512, too short for any trial), where the rule of restarts
that load the snapshot for good missed six of the same runs by 1 to 5
symbols; the sweep's other runs and parts were not run on revision L.

Every symbol steps every target, which is why the sum is halved. The bias
``L(k)`` makes ``S_v[k]`` zero on average only where a fraction (2k + 1)/16
of the equalized samples lies below ``v[k]``. With the eight levels equally
likely, as scrambled traffic gives them, that point is the middle of level
``k``. Each target therefore has one point of balance, set by the samples
alone and by neither the other targets nor the decisions, so no state left
by noise of any amplitude or length, or by a firmware write, can hold once
a clean signal returns. A rule that moves a target only with the symbols
decided at its own level has further balanced states, in which two targets
share one level and one target spans two, and noise can leave a lane in one
of them.

A sequence that uses the levels unequally for thousands of words, such as a
training pattern, moves the targets away from the levels, so ``adapt_thr``
must be cleared while one is sent. Once a clean signal returns after a noise
burst or a loss of signal, a lane must decide every symbol correctly within
15,000 words, with the steps at their reset values and with ``mu_thr`` at 3.

The update of word ``w`` is timed exactly, as listed below, where the word
number is the cycle in which the word is in the tile's input register.

=======================================  ======================================
event                                    words whose updates it includes
=======================================  ======================================
accumulators visible in cycle ``c``      every valid word up to ``c - 8``
floating taps used by word ``w``         every valid word up to ``w - 8``
tap 1 and thresholds used by word ``w``  every valid word up to ``w - 7``
targets used by word ``w``               every valid word up to ``w - 7``
=======================================  ======================================

A firmware write to an accumulator's register loads the accumulator and wins
over an LMS update in the same cycle. A firmware read returns the whole
accumulator. The thresholds are read in the scale of the target accumulators.

3 Lane pipeline
===============

3.1 Stages
----------

The tile is split into the stages listed below. Word ``w`` is in the register
of stage ``Si`` or ``Fi`` during cycle ``w + i``, and the logic of a stage
works on the register of the stage before it. ``F4`` ends in the decision
register.

=====  ========================================================================
stage  work
=====  ========================================================================
S0     input register beside the south pins
F1     history select (32:1 for each tap and symbol), tap products from the
       precomputed 1, 3, 5 and 7 multiples of each coefficient, first level
       of the carry-save tree, word activity (section 2.4)
F2     rest of the carry-save tree, carry-propagate adder, saturation to 9
       bits
F3     448 comparators against the 56 registered speculative thresholds
F4     count to level for each hypothesis, composition of the eight maps,
       final 8:1 selection into the decision register
F5     equalized sample, both threshold distances, comparison with each
       of the eight targets
F6     error sign, reliability, burst flag, marginal flag, target sums
F7     result register beside the north pins, error-sign register beside the
       south pins, LMS sums of tap 1 and the floating taps, word activity
       that enables the accumulators' update, count of marginal symbols
       that updates the lock count or restarts the lane
=====  ========================================================================

The LMS sums of word ``w`` are in the F7 register during cycle ``w + 7`` and
are added to the accumulators at the end of that cycle, so the accumulators
include them from cycle ``w + 8``. The speculative thresholds and the
decision copy of tap 1, the thresholds and the targets are registered from
the accumulators once a cycle, so the comparators of word ``w`` (in cycle
``w + 2``) see the accumulators of cycle ``w + 1``. The midpoint adders of
the thresholds work beside the tap 1 multiples, ahead of those registers.

3.2 Floating-tap loop
---------------------

The decision of word ``w`` is in the decision register during cycle ``w +
4``, which is the cycle in which F1 works on word ``w + 4``. The nearest
position, 32 symbols back, is exactly four words back, so a decision reaches
the correction that it makes in four cycles, the decision register included.
The history holds the decision register and the four words before it, 120
flops, which covers positions 32 to 63 for all eight symbols.

3.3 Result timing
-----------------

The results of word ``w`` leave the tile during cycle ``w + 7``. The error
signs of a word with its valid bit low are 0.

4 Top level
===========

4.1 Units
---------

The top-level units are listed below. All run on ``rx_clk`` except the AHB
slave and the fabric half of the configuration crossing.

===================  ====  =====================================================
unit                 per   function
===================  ====  =====================================================
``ffe_feeder``       lane  registers the 64 samples at the south edge and the
                           8 error signs on their way out
``valid_feeder``     one   registers ``ffe_valid`` beside its centred pin,
                           drives every tile's ``smp_valid`` over a full cycle,
                           and delays it to ``ffe_err_valid``
``delay_line``       lane  64-cycle delay of the 56 result bits in SRAM and of
                           the word valid in 64 flops cleared by reset
``sram_64x64_1r1w``  lane  wrapper of ``fakeregfile_64x64``, both clocks on
                           ``rx_clk``
``erasure_mark``     lane  burst history at the delay-line input, erasure
                           window at its output
``fec_gearbox``      lane  Gray mapping and packing into 10-bit FEC symbols
``ahb_slave``        one   AHB-Lite slave on ``hclk``
``cfg_cdc``          one   request and acknowledge toggles between the clocks
``cfg_master``       one   launches a chain word and waits for its return
``reset_sync``       one   core reset, asserted at once and released on
                           ``rx_clk``
===================  ====  =====================================================

4.2 Delay line
--------------

The delay line writes address ``a`` and reads address ``a + 1`` in the same
cycle, so a word is read 63 cycles after its write and registered on the
64th. Read and write never meet on one address. The SRAM holds the 24
decision bits, the 24 reliability bits and the 8 burst flags of a word in
bits 55 to 0, and bits 63 to 56 are written as 0.

The SRAM has no reset, and after power-up, a reset or scan shift its contents
are unknown. The word valid therefore runs beside it in a 64-stage shift
register that every core reset clears, and a word read with its valid bit low
is never used. The project's own 1R1W simulation model of
``fakeregfile_64x64`` has the LEF's pins. The kit's model has other ports and
ORs each write into the old word, so it is not used.

4.3 Erasure marking
-------------------

Erasures are marked per word. A word carries a burst mark when any of its
eight burst flags is set. Word ``w`` leaves the delay line erased when either
of the following holds:

* one of the words ``w`` to ``w + erase_back`` carries a burst mark, or
* one of the words ``w - erase_fwd`` to ``w - 1`` carries a burst mark.

Both counts are in words, invalid words included, and both are set per lane
(0 to 63). The backward window reads a 64-flop shift register of burst marks
at the delay-line input, which holds words ``w`` to ``w + 63`` when word ``w``
leaves. Words before ``w`` have left that register, so the forward window is
a down-counter at the output. It is loaded with ``erase_fwd`` when a marked
word leaves, counts down by one for each later word, and erases each word
that leaves while it is not zero. A count already running ends with the
``erase_fwd`` that it was loaded with.

4.4 FEC gearbox
---------------

Each decision is mapped to its 3-bit Gray code ``g = d ^ (d >> 1)``. A word
gives the bit string ``b[3s + i] = g[s][i]`` for ``s = 0..7`` and ``i =
0..2``, and ``b[0]`` is the first bit in time. The gearbox appends the bits of
each valid word to the bits left over from the previous one, and cuts the
stream into 10-bit FEC symbols, with the earliest bit in bit 0 of the symbol.
A symbol is sent in the cycle in which its last bit arrives, so a word gives
two or three symbols, in the pattern 2, 2, 3, 2, 3 from an empty start.
Symbols of one cycle take slots 0, 1 and 2 in time order. A slot without a
symbol has its valid, data and erasure bits at 0.

A symbol's erasure bit is the OR of the erasure marks of the words that gave
it bits.

A word with its valid bit low ends the stream. When bits are left over, they
are sent in the same cycle as one symbol in slot 0, padded with zeros above
them and marked erased, and the next valid word starts a new symbol.

4.5 Latency
-----------

Latency counts from the cycle in which a word is at ``ffe_sample`` to the
cycle in which a result of it is at a port. The budget is listed below.

==============================================  ======
step                                            cycles
==============================================  ======
feeder register                                 1
tile, S0 to F7                                  8
delay line                                      64
erasure marking                                 1
gearbox                                         1
FEC output register                             1
symbols completed by the word                   76
a symbol that waits for the next word's bits    77
==============================================  ======

The error signs of the word at ``ffe_sample`` in cycle ``c`` are at
``ffe_err_sign`` in cycle ``c + 10``, qualified by ``ffe_err_valid``. The FEC
symbols that a word completes, the flush symbol of an invalid word included,
are at the FEC ports in cycle ``c + 76``. The last bit of a word therefore
reaches the FEC port within 77 cycles, against the limit of 80.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

``rx_clk`` (903 ps) clocks the tiles and all of the top except the AHB slave
and the fabric half of ``cfg_cdc``, which run on ``hclk`` (2.5 ns). The two
clocks are asynchronous. The only crossings are the request and acknowledge
toggles of ``cfg_cdc``, the payload that they qualify, and the two reset
status synchronizers. In the ``shift`` mode both clocks run at 10 ns with
``test_mode`` at 1, and ``scan_en`` is timed as an input (section 7.3).

The SRAM's read and write clocks are both ``rx_clk``. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``clock_gate``, with their
test enable on ``scan_en``. Synchronizers are two flops behind the wrapper
``sync_2ff``.

5.2 Configuration crossing
--------------------------

The fabric half of ``cfg_cdc`` flips its request toggle to launch an access,
and holds the payload (write bit, address and data) stable until the access
completes. The core half flips its acknowledge toggle when the response is
ready, and holds the response (read data and error bit) stable until the next
request. Each toggle reaches the other clock through ``sync_2ff``, and each
side detects a change by comparing the synchronized toggle with its value one
cycle earlier. Each toggle is cleared only by its own side's reset status,
the registered reset that the far side synchronizes.

A reset of one side can flip that side's toggle, and the far side must not
take the flip as a transfer. Each side therefore also synchronizes the far
side's reset, and acts on a detected toggle change only three of its own
cycles after detecting it. A change is discarded when the far side's reset
has been seen at any time in those three cycles. A toggle changes on the
edge after its status or later, never earlier. ``hresetn`` is asserted
asynchronously, and the fabric status flop may take the assertion an edge
late, but the request toggle is cleared from that flop and so follows it.
Both the toggle and the status pass through two flops, either of whose first
stages may settle an edge late, so the status arrives at most one cycle after
the toggle, and three cycles leave a margin of one. A discarded acknowledge
completes the pending access with ERROR. A discarded request is dropped.

While a side is in reset, or sees the far side in reset, its detector follows
the synchronized far toggle, so that no toggle left from before the reset is
taken as a new transfer. The core half is returned to idle by either reset,
the fabric reset through its synchronizer. The fabric half is returned to
idle by ``hresetn``, and by the synchronized core reset it completes a
pending access with ERROR. The fabric side's view of the core reset resets to
"core in reset", so that no access reaches the core before the fabric side
has seen it leave reset.

5.3 Resets
----------

``rx_rst_n`` enters ``reset_sync``, which asserts its output at once and
releases it on the second rising edge of ``rx_clk``. That output reaches the
logic only through a row of core reset fan-out registers, one for each region
of the top: each lane's feeder slice, each lane's output slice, the valid
feeder and the west block. Each region's logic takes the core reset from its
own register, and so does the core-in-reset flag that crosses to ``hclk``, so
that the fabric side never sees the core leave reset before the logic behind
it has. The fan-out registers have no reset. Each tile gets its own
``lane_rst_n`` from a register behind its feeder slice's fan-out register, so
the tile reset leaves the top one cycle after its own top region.
``hresetn`` is released synchronously by the system, so the ``hclk`` flops
use it directly as a synchronous reset. Its assertion is asynchronous, so
two flops can take it one edge apart. The only order that a crossing relies
on is that of the fabric status and the request toggle, which section 5.2
keeps by clearing the toggle from the status. In ``test_mode`` the synchronizer is
bypassed: its output follows the pin, and the fan-out registers follow it one
cycle later and are controlled through their scan chains.

The core reset therefore reaches the top's logic one ``rx_clk`` edge after
``reset_sync``, and the tiles one edge after that. Counting rising edges of
``rx_clk`` from the first edge at which ``rx_rst_n`` is low as edge 1, the
top's ``rx_clk`` logic and every output on ``rx_clk`` are cleared at edge 2
and the tiles at edge 3. Counting from the first edge at which ``rx_rst_n``
is high again as edge 1, the top's logic runs again from edge 4 and the tiles
from edge 5. A word at the FFE ports up to three cycles after the release
(at edges 1 to 3) meets a cleared top and is dropped, and no word from
before the reset reaches a FEC port.

Every flop of a domain that has a reset has a synchronous one, so each region
clears in one edge once its reset arrives. A reset must then last long
enough for the far side to see it and to finish the discard window of
section 5.2. On the fabric side that is two synchronizer flops, up to one
cycle of arrival skew and three cycles of discard window, six ``hclk``
cycles or 15 ns, after the two ``rx_clk`` edges (1.8 ns) that the core
reset takes from the pin to the core-in-reset flag: 16.8 ns. The core side
needs the same six cycles of ``rx_clk``, plus two for ``reset_sync``, one
for the fan-out register and one for the tile reset register, ten cycles or
9.0 ns. For a fabric reset the core side needs the same six cycles of
``rx_clk`` (5.4 ns) after up to two ``hclk`` edges (5 ns) for the status flop
to take an assertion that falls just ahead of an edge, 10.4 ns. A minimum of
40 ns (16 ``hclk`` and 44 ``rx_clk`` cycles) covers all three with more than
twice the margin, and every test applies it.

5.4 Scan
--------

Every flop is on a scan chain except the two flops of ``reset_sync``, because
ASAP7 has no scan flop with an asynchronous reset. Each tile has eight chains
of ``rx_clk`` flops. The top has eight chains of its own. Chains 64 to 70
hold ``rx_clk`` flops, and chain 71 holds the ``hclk`` flops, so no chain
crosses a clock and no lockup latch is needed. ASAP7's scan flop has only an
inverted output, so the chains invert. The chains are stitched by location
after placement. The RTL declares the scan ports, with the outputs of the
top's own chains tied low until they are stitched.

6 Floorplan
===========

6.1 Tile
--------

The tile is a rectangle. Its symbols occupy columns from west (symbol 0) to
east (symbol 7), with the sample and error-sign pins of a symbol on the south
edge and its result pins on the north edge in the same column. The final
selection and the decision register sit in the middle of the tile, so that
the previous word's last decision reaches all eight columns over equal wire.
The accumulators and the configuration registers sit along the west and east
edges near the chain pins. ``cfg_in`` on the west edge and ``cfg_out`` on the
east edge use the same M4 track for each bit, so that tiles placed in a row
line up their chain pins. Signals use M1 to M5. The tile's power grid has M1
and M2 rails and M5 straps, and the straps are its power pins.

The outline was sized from the synthesized cell area at 56% utilization.
With two floating taps the synthesized area of 3,921 um2 and 173 um2 for
the scan flops that replace the plain ones needed 7,310 um2, so the core is
85.4 x 85.6 um (317 rows of 1,582 sites) and the die 87.6 x 87.8 um. The
outline is frozen, because the top's row of tiles is built around it. The
level targets and the word activity of section 2.4 raise the synthesized
area to 4,224 um2 with 2,640 flops and the scan flops' share to 192 um2,
which the same core takes at 60%. The lock monitor's snapshot and open run
of section 2.4 raise it to 4,459 um2 with 2,767 flops and the scan flops'
share to 202 um2, 61.4% and 64.2% of the core after synthesis.

The tile therefore misses the requirement of 56% utilization. Meeting it
with the present netlist would need a core of 8,320 um2 and a die of about
8,720 um2, above the tile's outline limit of 7,700 um2. The placed tile must
lie within 57% to 70% utilization, and global placement aims at a density
of 0.68. The upper bound guards routing in the frozen outline: it was 67%
until the lock monitor's snapshot took the finished tile to 68.1% (run
``rel35``), where detailed routing ended with no violation and setup and
hold were met at every corner, so the bound moved to 70%.

6.2 Top
-------

The top is a wide rectangle of 777.5 x 129.9 um. From south to north it
holds the feeder strip (7.6 um), the row of eight tiles at a pitch of 95.5 um
with channels of 7.9 um between them (limit 12 um), and the output strip
(32.4 um, the SRAM's 28 um and a gap of 4.3 um). The output strip holds each lane's SRAM north of its tile,
flush with the tile's east edge and the core's north edge, with its pin edge
(west) facing that lane's delay-line control, erasure marker and gearbox. The west block, about 20 um wide, holds the AHB slave,
``cfg_cdc``, ``cfg_master`` and the clock entry. The core reset synchronizer
sits in the middle of the output strip, and each core reset fan-out register
(section 5.3) at the centre of its region's loads, so that no reset path
spans more than half the row in one cycle.

The FFE pins lie on the south edge in each tile's bit columns, with
``ffe_valid`` and ``ffe_err_valid`` at the centre of the edge. The FEC pins
lie on the north edge above their lane, and the AHB, scan, clock and reset
pins on the west edge. The chain return from tile 7 is registered beside
tile 7's east edge and runs west to ``cfg_master`` in the next cycle. Top signals use M1 to
M7. The tiles' abstract blocks M1 to M5 over the whole tile, so top wires
cross a tile on M6 and M7 only.

The power grid is listed below. Every layer above M5 carries both rails, and
each crossing of two layers gets a via array. The tiles' M5 straps are their
supply pins, and the M6 straps cross them. A stack from M5 straight to a
1.6 um M8 strap would leave M6 pads 1.6 um tall, over the deck's 640 nm
limit, so M6 and M7 carry straps of their own at the widest legal width.

=====  ==========  ==========================  ==============================
layer  direction   width, pitch of each rail   purpose
=====  ==========  ==========================  ==============================
M1-M2  horizontal  rails                       cell rows
M5     vertical    0.12 um, 5.376 um           core straps, as in the tile
M5     vertical    0.312 um, 1.344 um          over each SRAM's M4 pins
M6     horizontal  0.544 um, 5.4 um            tile pins, stack to M7
M7     vertical    0.544 um, 5.4 um            stack to M8
M8     horizontal  1.6 um, 5.4 um              mesh
M9     vertical    1.6 um, 5.4 um              mesh and supply pins
=====  ==========  ==========================  ==============================

The supply is fed from bumps on a 50 um grid for each rail, in three rows at
y = 15, 65 and 115 um, with VDD and VSS alternating every 25 um along each
row from x = 13 um, so that both edges of the die have a VDD column within
15 um. A bump is a 16 um pad, and it feeds every strap of its net under it.
The mesh is dense because sign-off reads M6 to M9 at about 0.4 ohm a
square, and each SRAM is taken at its Liberty power plus 3 mW, about 9 mW,
over 234 um2. The pitches were chosen by solving the grid on a routed
layout with sign-off's set-up (see the run record of the top's clean
rebuild). With every layer above M5 at twice the pitch, the drop was 2.55%.
Every drop figure is an estimate, since it rests on the SRAM's typical view.

7 Budgets
=========

7.1 Clock tree
--------------

The top tree runs from the west ``rx_clk`` pin along a trunk of SLVT
BUFx16f repeaters, about 130 um apart, in the feeder strip to the middle of
the tile row. From there a binary tree of the same buffers halves the row at
each level (nodes 191 um, 95.5 um and 47.75 um from their parent), so every
tile pin is reached over about 334 um of wire and through the same number of
buffers, with no delay cell. Root to the far tile pin is about 724 um of
wire, against the 640 um that the plan first assumed. Every clock net is
routed on M6 and M7, and the trunk and the drops at double spacing. They keep
the default width, because the deck forbids even multiples of the minimum
width on M4 to M7 and the wider legal widths need bar vias. M6 at that width
has about 12 ohm/um against about 20 ohm/um on M4 and M5, and a global-route
trial on M6 read the tile pins at 290 to 296 ps at SS against 322 to 327 ps
on M4. Root to tile pin is budgeted at 320 ps. The last node of the tree
drives the two tile pins alone, so that each pin sees a sharp edge, and the
lane taps hang on a buffer of their own beside it.

The tile tree is built so that its earliest flop is clocked 252 to 258 ps
after its pin at SS, inside the required 250 to 330 ps. The coefficient and
configuration clock gates hang on the tree at the net that brings the mean
arrival of their registers to that of the free registers, since the tree
builder balances gated branches only coarsely. The tile's own skew is then
about 20 ps, so its latest flop comes about 275 ps after the pin, and root to
any flop stays within 585 ps, 15 ps inside the 600 ps limit, while root to
tile pin is below 320 ps.

Each lane's top registers hang on taps of their own, one for the feeder
strip and one for the output strip, each placed at the centre of its
registers. Delay buffers behind each tap bring the registers' mean arrival to
the tile's mean insertion, so that skew over the whole ``rx_clk`` domain
stays within 100 ps. The top's registers west of the row form a third group
on lane 0's branch. Root to flop and skew are checked at SS and FF, because
cells and wire scale differently between the corners.

The SRAM needs 50 ps of hold at every corner. Its address and data come from
registers clocked with its lane, which reach its pins 25 ps or more after
their clock at FF, so it is clocked about 28 ps ahead of them at FF. The
buffers that make the lead are about twice as slow at SS, where the lead is
55 ps. The lead counts against the domain's 100 ps skew, together with the
tile's spread of insertion above its mean, so it is held within a few ps of
55 ps: a feed buffer of chosen size and flavour joins the lane's chain of
delay buffers, whose nets lie about 33 ps apart. Its write side has over 300
ps of setup to spare at SS, and its read data gains the lead. Each SRAM takes
its clock from a branch of its own off the lane's chain of delay buffers.

The tile's timing views count from its pin with a 20 ps clock slew and a 20
ps slew at every input, which the top's tree and repair deliver (the tree gave
16 to 25 ps at the tile clock pins over all corners). Each input pin of the
view carries a 50 ps slew limit, so that the top drives no tile input from
far away. The view's checks carry the tile's 5% derates, and its delay arcs
are derated at the top, so that OCV counts once on every path through a
tile. Each clock-to-output arc has an early twin from the same extraction.

7.2 Timing
----------

Setup is judged at SS (0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty,
and hold at SS and FF with 10 ps. The SRAM has only a typical view, so it is
derated by 10% and its figures are estimates. Port budgets count from the
mean clock arrival at the port registers, because the FFE and the FEC decoder
are clocked from the same distributed clock. The port registers are therefore
balanced to one arrival.

The FFE input budget of 587 ps leaves 316 ps of the 903 ps cycle. Less the
27 ps of uncertainty, about 25 ps of derate on the launch and capture clock
paths and about 40 ps of setup at the feeder flop, about 225 ps remain for
the input buffer and the wire, so each feeder flop sits within a few microns
of its pin. The FEC output budget of 400 ps leaves about 400 ps for the
output register's clock-to-Q, the wire to the north pin and the output
buffer.

7.3 Area, power and IR drop
---------------------------

The planned size is eight tiles of about 26,000 cells and 16,000 cells of the
top's own, about 224,000 cells. The first synthesis with the flow's delay
mapping gave the tile counts listed below.

===========  ======  ==========  =====
FLOAT_TAPS   cells   area (um2)  flops
===========  ======  ==========  =====
2            33,491  3,921       2,371
4            39,332  4,542       2,663
===========  ======  ==========  =====

Each floating tap costs about 2,900 cells, because it brings its own 32:1
history selects, product selects, carry-save inputs and accumulator. No
setting reaches the planned 26,000 cells, and the smallest, ``FLOAT_TAPS =
2``, comes nearest, so the tile is built with two floating taps. Throughput is
the same at every setting. The top's own logic synthesizes to about 7,700
cells, so the block holds about 276,000 cells before placement, 23% above the
plan. The static IR-drop limit of 3% per rail is
shared as 1.0% inside the tile and 2.0% at the top, because the drops add.
Each SRAM is taken at 3 mW. At most 25% of cells are SLVT, and hold buffers
take under 8% of cell area.

In the ``func`` mode the SDC gives the scan ports eleven ``rx_clk`` cycles
for setup. This multicycle path is safe for the following reason. With
``scan_en`` at 0 every scan flop samples its D input, so a value at
``scan_in`` never reaches a register, and ``scan_out`` carries a register
that only the tester samples, and only in shift. Scan data therefore moves
only with ``scan_en`` at 1, when both clocks run at 10 ns, and the ``shift``
mode times those paths at that period.

The tester changes ``scan_en`` between shift and capture cycles while the
clocks run at 10 ns, and ``test_mode`` only with the clocks stopped. The
``shift`` mode of both levels therefore times ``scan_en`` as an input at
10 ns, with the tester's 45% share of the cycle at the top and 22% at the
tile, setup at SS and hold at FF, from the pin to the scan enable of every
scan flop and the test enable of every clock gate. The ``func`` mode holds
``scan_en`` at 0, and both modes of the top hold ``test_mode`` by case
analysis. The tile's ``test_mode`` has no load.

The flow constraints of both levels leave ``scan_en`` and ``test_mode`` free
at the functional period, so that placement and repair see the shift paths
and repair their hold. There the two inputs get extra cycles for setup and
keep hold at the launch edge, for the reason above. Without the exception,
repair would buffer the enable's fan-out to about 2,400 scan flops in each
tile for a path that never runs at 903 ps.

8 ECO 1: forced lane erasure
============================

This section describes release 1.2 as it was built at its own commit
(tag ``release-1.2``). Revision B (section 9) carries the change in its
sources, so the patches, make targets and sign-off configuration named
below are no longer in the tree. The ECO scripts stay in ``eco/scripts``.

8.1 Change
----------

Release 1.2 adds the ``LANEERASE`` register (``doc/interface.rst``, sections
2.3 and 2.4) as a functional ECO on release 1.1's routed top. The RTL
change is small. ``cfg_master`` gets eight flops and their write decode,
``ERASEl`` writes exclude 0x820, the read mux gets the new register,
``ahb_slave`` accepts 0x820 as a core address, and each ``erasure_mark``
ORs its lane's bit into the word's erasure. The tile does not change.

The released RTL, model, bench, vectors, constraints and flow scripts stay
as they are, so ``make`` still builds release 1.1. The RTL, model, bench and
generator changes are patches in ``eco/patches``. ``make eco1-src`` applies
them to a copy in ``build/veranda_dfe_eco1/src``, where the patched
generator writes the vectors, and the released cases other than ``regs``
must come out unchanged. ``regs`` read 0x820 as an unmapped address, and the
patch moves that read to 0x824.

8.2 Patch
---------

No tool computes a functional patch, so ``eco/scripts/eco_plan.py`` finds
it. It simulates release 1.1's final netlist and the patched synthesis with
the same random values on every port, register and macro output (16,384
patterns, most of them with a shared low or high bias, because a wide OR of
burst marks is almost always 1 under uniform inputs). Registers are matched
by name. A register that synthesis named anew is matched by its next state
(``request_address[3]_reg`` becomes ``u_master.lane_access_reg``), and the
layout takes the new name, which the patched constraints list among the
request payload. Random patterns miss rare events such as the one address of
a wide decode, so Z3 then checks every endpoint that simulation finds
unchanged, and each counterexample becomes a pattern of its own until none is
left. Each register, macro input and output whose next state differs is
changed in the layout as follows, in this order of preference:

* a start gate is kept where the patched synthesis has a gate of the same
  cell at the same place in the cone, and its differing inputs are
  followed further;
* the new function is one gate on the old net and up to three nets of the
  patched synthesis (AND, OR, AO21, OA21, or a select through AO22);
* the cone of the patched synthesis is copied, cut at every start net of the
  same function, the nearest such net to the change being taken.

Nets on setup paths with less than 20 ps at SS take no new load, so the
reset gating of the new flops stays off the core reset's repeater chain
along the feeder strip (+0.3 ps in ``release-2``). Start gates left without
loads are removed. The patched start netlist is simulated, and Z3 must then
prove every endpoint equal to the patched synthesis, or the plan is made
again with the new counterexamples. ``equiv`` in the ECO's sign-off run is
the proof of the final layout.

The trial of the plan on the two synthesized netlists, run before the first
ECO run, changed 118 endpoints: 96 ``ERASEl`` flops whose write enable now
excludes 0x820, 14 ``ack_data`` flops behind the read mux and 8
``word_erase`` flops, with the eight new flops. The proof added later found 33 more, the
``ahb_slave`` registers behind the decode of 0x820, which no random pattern
had reached. Synthesis restructured the
enable and read muxes, so those flops take copied cones, about 3 cells for
each ``ERASEl`` flop and 12 for each ``ack_data`` bit. Each ``word_erase``
flop takes one OR gate on its old input.

8.3 Layout
----------

``eco/scripts/eco_patch.py`` reads ``build/veranda_dfe/6_final.odb`` and
works in this order:

#. New cells. A new gate goes to the free or filled sites nearest the
   centre of the start cells that it joins, and a new flop beside the
   logic of its data input. The ``LANEERASE`` flops come to lie in the
   output strip near (133, 102) um. Only the filler under a new cell is
   taken out, and no start cell moves.
#. Scan. Each new flop is a scan flop, stitched into chain 64 to 70 where
   it adds the least scan wire, between two flops that keep their order,
   while the chain stays within one flop of the longest; it is clocked from
   the leaf net of the nearest flop of its clock.
#. Long nets. A new net that reaches loads more than 120 um from its driver
   gives them to ``BUFx4`` repeaters every 150 um towards them, and where
   a new flop drives, to a buffer beside the flop first. The tiles and
   SRAMs leave no sites under most of such a line, so a repeater whose
   nearest free site lies more than 20 um from its point is left out.
#. Repair. ``repair_design`` runs on the new and changed nets, all other
   nets held, with their slew held to 180 ps (the library allows 320 ps):
   the copied cells come at the drive that synthesis chose for its own
   placement. Its buffers take free sites, which may lie far from where it
   put them, so repair runs again until no pin of a new or changed net is
   over its limit by the placement estimate, three rounds at most. A start
   cell that repair sized goes back to its own cell.
#. Hold. An endpoint that misses hold at FF by the estimate, by less than
   15 ps, on a path through a new or changed net, gets a ``BUFx2`` at its
   pin.
#. Spacing. New nets whose loads spread over more than 30 um route at twice
   the minimum spacing, the rule of the top's clock trunk, so that they
   add little coupling to a clock wire that they pass.
#. Routing. The nets whose pins changed lose their wires and get new
   guides by incremental global routing (``1_patch.odb``). Detailed
   routing is a stage of its own (``eco/scripts/eco_route.py``,
   ``2_route.odb``) on the guides that the database keeps. The router may
   stop with DRT-1231 on a pin that lost its access point, on a net that
   the patch did not touch; the stage then runs again, and each such net
   loses its wire as well, three attempts at most.

The top's own ``eco`` stage then swaps threshold flavours on any setup
miss, a clock stage reads every register clock pin's slew at TT and swaps
the driver of a clock net that comes within 3 ps of 60 ps to its fastest
flavour, and the top's ``finish`` stage fills the rows and writes the GDS.

8.4 Targets
-----------

The ECO's own targets stand in ``signoff/veranda_dfe_eco1.toml``. They were
set from the trial above before the first ECO run. The estimate is about 530
logic cells added (517 in the trial and about 13 repeaters) and 450 removed.
Filler is counted too, in case sign-off counts it: each new cell takes out
one or two filler cells and leaves a gap that new filler closes, about 800
removed and 550 added. The estimate is therefore 1,100 cells added and 1,250
removed, and the targets are twice that.

==================  =====  ===========================================
figure              bound  reason
==================  =====  ===========================================
``cells_moved``     0      every start cell stays where it is
``cells_added``     2,200  twice the estimate of 1,100
``cells_removed``   2,500  twice the estimate of 1,250
``nets_rerouted``   none   recorded, with the router's disturbed
                           neighbours explained in the run record
==================  =====  ===========================================

9 Revision B
============

Revision B is the next base-layer revision of the block. It carries the
``LANEERASE`` register in its sources, moves the core reset fan-out into
registers (section 5.3), and adds spare cells to both levels so that a later
fix can be made in metal alone. Targets, limits, levels, clocks, modes,
ports and outlines are those of sections 1 to 7.

9.1 Function
------------

The RTL, model, bench, vectors and constraints take release 1.2's change as
it was patched. Synthesis names the flop of ``request_address[3]`` after the
wire that it feeds (``u_master.lane_access_reg``), as it names bit 9
(``u_master.erase_access_reg``). The constraints' payload set and sign-off's
qualified crossing list both, and the constraints stop unless the payload set
holds exactly its 27 registers.

9.2 Core reset fan-out
----------------------

In release 1.1 one flop in the middle of the output strip reset every top
``rx_clk`` register in one cycle over the whole 777 um row, and it was the
top's narrowest setup path. In revision B it drives a fan-out register in
each region, listed below, and each region takes its reset from its own
register. Synthesis names each register after the region wire that it
drives, and keeps them apart.

========================  ==============================  ==========================================
region                    register                        loads
========================  ==============================  ==========================================
feeder slice of lane l    ``u_feedl.rst_n_reg``           error-sign flops and the ``lane_rst_n[l]``
                                                          register
output slice of lane l    ``u_outl.rst_n_reg``            delay-line control, erasure marker and
                                                          gearbox
valid feeder              ``u_rst_valid.rst_n_out_reg``   valid and error-valid delay
west block                ``u_cdc.rst_n_reg``             core half of ``cfg_cdc``, ``cfg_master``
                                                          and the core-in-reset flag
========================  ==============================  ==========================================

The registers are held at their region's centre through global placement
and then placed at the centre of their loads. The synchronizer stays in the
middle of the output strip, so its longest path reaches half the row.

9.3 Spare cells
---------------

Each level carries sets of twelve spare cells: two NAND2, two NOR2, two
inverters, one AOI22, one OAI22, one XOR2, one buffer, one scan flop, and a
TIELO and a TIEHI cell that tie the set's inputs. Their outputs are open. A
flow stage of each level places the sets after the place stage's tie repair,
in the regions of the data flow, so that every register lies within 20 um of
a complete set in the tile and within 40 um at the top, for about 1% of the
level's standard-cell area. Gates, tie cells and tie nets are ``dont_touch``.
Each spare flop is a sink of its region's ungated clock and sits on its
region's scan chain, so it stays on scan once a metal change takes it into
the function. The integration notes give the counts and the use.

9.4 Margins
-----------

The aims below are the project's own and are not sign-off bars. The timing
ECO stage swaps thresholds until the worst setup slack at SS reaches +10 ps,
and the top's hold margin is raised as far as the hold-buffer limit allows.

=============================================  ===========  ================
figure                                         release 1.1  aim
=============================================  ===========  ================
top setup at SS                                +0.3 ps      +10 ps or more
hold at FF, tile, top and flat                 +12.6, +2.5  +5 ps or more
                                               and +2.3 ps
tile's earliest flop from its pin at SS        250.7 ps     253 ps or more,
                                                            top skew within
                                                            100 ps
=============================================  ===========  ================

The first build of revision B (run ``release-4``) met the tile's aims and
missed the top's: setup -8.1 ps at SS on the chain return, one net at 330.4
ps of slew against 320 ps, ``rx_clk`` skew 107.4 ps at SS and hold +1.3 ps at
FF. Each miss has its cause, and the second build mends each at it:

- The chain return ran 750 um on M2, whose resistance (46 ohm/um) is more
  than twice M4's and nearly four times M6's, because the global router
  assigned layers by congestion alone. It now assigns the timing-critical
  nets by resistance (``-resistance_aware``). On release-4's tree, the
  global-route estimate of the worst path went from -196.3 ps to -40.5 ps,
  and a routed trial extracted -13.5 ps, which the eco stage's threshold
  swaps took to +10.0 ps.
- The far end of a long net is slower than the placement and global-route
  estimates read. Repair at global route now splits every net longer than
  120 um and keeps slew 30% below the limit (20% before).
- The skew was the SRAM's clock lead: the chain of delay buffers offers a
  net every 33 ps, so five SRAMs took 72 to 76 ps against a target of 60 ps.
  A feed buffer of chosen size and flavour now brings each SRAM within a few
  ps of 55 ps (53.1 to 57.8 ps at SS in a trial of the tree stage). With
  release-4's extracted arrivals, that estimate puts the skew near 88 ps.
- Extraction reads hold at FF a few ps below the global-route estimate that
  hold repair worked to. The eco stage now swaps cells on the hold paths
  below +5 ps to slower flavours wherever setup through the cell keeps
  40 ps.

10 Revision C
=============

Revision C is the base-layer revision after release 2.0. Its function,
register map, ports, pins, outlines and interface edges are those of
revision B, and its RTL is unchanged. It places each lane's erasure
configuration in the lane's output slice, checks the lane slices at
placement, builds the hold margin of the chain heads where their paths are
built, and checks the test-mode reset bypass at gate level.

10.1 Erasure configuration registers
------------------------------------

Each lane's erasure marker takes 13 configuration bits from ``cfg_master``
(``erase_back``, ``erase_fwd`` and the lane's ``LANEERASE`` bit), and they
drive only that lane's window decode and its 64 marks. In release 2.0 the
registers sat in the west block with the rest of ``cfg_master``, and each
marker was drawn towards them: in run ``release-5`` lane 7's marks lay
between x = 81 and 282 um, over 400 um west of the lane's slice, and lane
0's output strip held 856 registers at placement against about 180 in each
other slice. The floorplan stage now fixes each lane's 13 registers in its
output strip, halfway between the centre of the lane's FEC pins and the
SRAM's read data pins, in four rows of slots wide enough for the widest scan
flop. They are found by their synthesized names, listed below, and the stage
stops unless it finds 13 for every lane.

======================  ==========================  ==========
register                name after synthesis        lane
======================  ==========================  ==========
``erase_back`` bit b    ``erase_back[k]_reg``       k = 6l + b
``erase_fwd`` bit b     ``erase_fwd[k]_reg``        k = 6l + b
``LANEERASE`` bit l     ``u_outl.lane_erase_reg``   l
======================  ==========================  ==========

The registers stay fixed through global placement, which draws their loads
to them, and are then free to move a few sites for sizing and legalization.
A copy register between ``cfg_master`` and the lane would not serve: two
two-pin nets in series pull the marker west as hard as one net does, and the
copy has no preferred place on that line. No timing exception is added. The
paths that become long are ordinary ones: the payload crossing into the
registers (under its maximum delay of one ``rx_clk`` period), the lane write
enables from ``cfg_master``'s decode, and the read-back through the response
multiplexer to ``ack_data``.

10.2 Lane slices
----------------

Lane ``l``'s slice runs from the middle of the channel west of tile ``l`` to
the middle of the channel east of it, and from tile 0's west edge or to the
core's east edge at the ends. Every register of ``u_outl`` and ``u_feedl``
and the lane's 13 configuration registers must lie in it, on the placed and
on the final database. The top's floorplan check measures that, with each
lane's marks' x-extent, and fails on any register outside its slice. The
slices are not fenced with placement regions, because the detailed placer
keeps every ungrouped cell off a region's sites, and the buffers of repair,
the port and hold buffers and the spares are ungrouped.

Two causes drew registers out of their slices in trial placements, and each
is mended where it arises:

- The timing-driven placer buffers high-fanout nets at 63% overflow, while
  the cells still lie in a heap, and keeps the buffers. On the scan enable
  net one such buffer tied lane 7's marks to registers of lanes 4 and 5, and
  held them 90 um west of their slice. The scan enable net stays unbuffered
  through global placement, which times the functional mode only, and the
  place stage's repair buffers it by the final positions.
- Global placement spread part of lane 0's word valid pipeline through the
  lane's SRAM into the empty west part of lane 1's slice (38 to 48
  registers), because every bus from the west block to the other lanes
  crosses lane 0's output strip. Cells of a lane found past its SRAM, with
  the unnamed gates on their nets, are mirrored back about the SRAM's centre
  after global placement, and the place stage legalizes them there.

10.3 Hold at the chain heads
----------------------------

In release 2.0 hold at FF missed the project's aim of +5 ps at the head of
chain 70: ``scan_in[70]`` enters on the west edge about 10 um above the
core's foot, and its head flop lies in lane 0's output strip, about 130 um
away, behind an input buffer and one repeater (+2.8 ps). Hold repair at
global route had left the path above its 15 ps margin by the estimate, and
extraction read it 13 ps lower. Every path from a scan input port is now held
to 25 ps at FF by the route stage, with delay buffers placed beside the
chain head, past the long wire whose estimate is in doubt. The buffers are
named ``hold_scan_in_CHAIN_N`` and count as hold buffers.

In release 2.1 (run ``release-6``) every path from a scan input port holds
+18.1 ps or more at FF. The top's worst hold at FF moved to a scan hop
between two lanes' clock taps (+0.9 ps), and its worst setup at SS stayed
on the FFE inputs (+3.3 ps), so both aims of section 9.4 are missed there.
A trial that buffered the hops between clock taps met the hold aim and
left setup at -1.5 ps, since the feeder paths hold about 11 ps of setup
and hold together.

10.4 Test-mode reset bypass
---------------------------

Capture is ``test_mode`` at 1 and ``scan_en`` at 0: every flop takes its
functional input, and the core reset follows ``rx_rst_n`` directly through
the bypass of ``reset_sync``. With ``rx_rst_n`` held low from the first
capture edge, the edges are those of section 5.3: the fan-out registers take
the reset at edge 1, the top's ``rx_clk`` logic is cleared at edge 2 and the
tiles at edge 3. No bench run drives ``test_mode``, because with
``test_mode`` and ``scan_en`` both at 1, as in scan shift, every
flop of the netlist takes its scan input and the RTL and netlist differ. The
RTL branch of the bypass therefore stays uncovered. The project's scan
check covers it at gate level instead, on the top's final netlist with the
tiles' netlists inside: with the chains loaded, three capture edges with
``rx_rst_n`` low must unload every register that the core reset clears at
its reset value.

11 ECO 2: ERROR for addresses that name no register
====================================================

Release 2.2 answers an AHB transfer to an address above 0x7FC that names no
register (0x824 to 0xBFC and 0xC04 to 0xFFC) with the two-cycle ERROR
response, so that a firmware address fault is seen at once
(``doc/interface.rst``, sections 2.1 and 2.2). The change is made on release
2.1's routed top in metal only, with its spare cells. The tile, the base
layers, the clock tree, the pins and the outline are release 2.1's.

11.1 Change
-----------

In ``ahb_slave`` the refusal term gains ``unmapped``, an address that is
neither a core address nor ``STATUS``, and the read line of the IDLE state
loses its zero branch, which the new term makes unreachable. Nothing in the
``rx_clk`` domain changes. Release 2.1's RTL, model, bench, vectors,
constraints and flow stay as they are, so ``make`` still builds release 2.1.
The RTL, model, generator and bench changes are patches in ``eco/patches``.
The interface specification gives the behaviour of every release row by
row, so its new rows are written in place rather than patched.
``make eco2-src`` applies them to a copy in ``build/veranda_dfe_eco2/src``,
where the patched generator writes the vectors. Of the released cases only
``regs`` changes, because it reads and writes four addresses that now
answer with ERROR, and the other cases must come out unchanged. No register
is renamed, so the released constraints serve the ECO.

11.2 Patch
----------

Spare gates are few, so the patch must be a handful of gates. The cone
copier of ECO 1 (``eco_plan.py``) changes 20 endpoints of the patched
synthesis (``hresp``, ``hreadyout``, two state flops and ``hrdata[15:0]``)
with 64 new cells, because synthesis restructured the slave's decode.
``eco/scripts/eco_resub.py`` looks instead for start nets whose loads can
take a new function of the old net and one divisor, a start net or a net of
the patched synthesis built from a few gates. For each start net within 10
levels of the changed endpoints, two simulations with the net forced to 0
and to 1 give the patterns where every endpoint behind it wants the net
high or low, and a divisor with an AND or OR then fits when it gives those
values. Simulation uses 16,384 patterns, Z3 checks every endpoint of the
patched netlist, and each counterexample becomes a pattern of its own until
the proof holds.

The patch that results is a single rewrite: the word-size decode
(``_03971_``, hsize equal to 3'b010) is ANDed with the OR of the core-hit
and ``STATUS`` decodes that the start netlist already has (``_03968_`` and
``_06123_``). A transfer to an address that names no register then looks
like one of the wrong size and takes the existing ERROR path, which gives
the new function at all 20 endpoints and leaves ``status_write`` as it was.
The proof holds at 5,264 of 5,264 endpoints after one round of
counterexamples.

``eco/scripts/eco_spares.py`` maps the patch onto the spare gates' functions
with ABC (NAND2, NOR2, inverter, XOR2, AOI22 and OAI22), which gives one
inverter and two NOR2. Each gate takes the nearest free spare of its cell
whose loss still leaves every register within 40 um of a whole set, by
``tools/spare_cells.py``, the function that ``check-spares`` uses, with the
candidate marked used. The mapped plan is proved again against the patched
synthesis at every endpoint. An old cone that a change replaces would stay
in place with only its root gate's output taken off the live net, so that
every input stays driven. This patch leaves no cone without loads, because
the old decode stays the inverter's input.

11.3 Layout
-----------

The connection stage (``eco/scripts/eco_connect.py``) takes the used spares
off their tie nets, clears their dont_touch, connects them by the plan and
moves the loads of the rewritten net. The nets whose pins changed lose their
wires, and the stage stops unless they are exactly the plan's estimate.

The router reroutes the neighbours and clock trunks of a changed net, and
neither wire type FIXED nor dont_touch stops it. The route stage
(``eco/scripts/eco_hold_route.py``) therefore works in a scratch session
read from the connected DEF. Every other routed net is made special, with
its wires and vias as special wiring, so the global and detailed routers see
them as fixed metal and route only the changed nets. Their DEF routing is
spliced into the connected database (``eco/scripts/eco_splice.py``), path
by path as the DEF reader encodes it. The top's finish stage then writes the
database, DEF, netlist and GDS. Every row is filled already, so it adds no
filler, and no metal fill is drawn. The stage stops when
``rerouted_nets.py`` finds a net outside the changed set whose wiring
differs from release 2.1's.

No hold repair was needed on the new nets (section 11.4), so no spare buffer
is used.

11.4 Targets
------------

The ECO's own targets stand in ``signoff/veranda_dfe_eco2.toml``, with the
top's locked limits. They were set from the spare plan's estimate before
the first layout run: three spare cells in one set and eight changed nets
(three new nets, the rewritten net, the two decodes that gain a load and
the set's two tie nets).

==================  =====  ===============================================
figure              bound  reason
==================  =====  ===============================================
``cells_added``     0      a metal-only change adds no cell
``cells_removed``   0      an old cone stays in place
``cells_moved``     0      the base layers are release 2.1's
``cells_resized``   0      no driver swap on the base layers
``nets_rerouted``   8      the plan's estimate of changed nets
==================  =====  ===============================================

The frozen table keeps ``base_layers``, ``clock_tree``, ``pins``,
``pin_order``, ``outline`` and ``ports`` of release 2.1's final top. Its
``layers`` item holds whole masks: a layer fails on any changed wire or via,
whatever its net. The changed nets are routed on M1 to M3 with their vias,
so the item names V3 to M7, the masks that the change leaves as they are. On
M1 to M3 the ``nets_rerouted`` bound holds every net outside the plan's
eight, and the route stage's own comparison with release 2.1's DEF stops on
any such net. A trial run with M1 to M7 all in ``layers``
(``eco2-1``) failed M1, V1, M2, V2 and M3, each on the plan's
changed nets and on no other net, as any routed change must.

12 Revision D
=============

Revision D rebuilds the top from sources that hold ECO 2's function. It
opens the input window of the FFE feeder registers with a clock lead, keeps
scan hops within one clock tap, gives every hold path of the eco stage a
floor of its own, and brings CI within its 20 minutes. The targets, locked
limits, clocks, modes, ports, pins, outlines, register map and interface are
those of sections 1 to 11, with release 2.2's function. The tile does not
change, so its database and views are release 2.1's.

12.1 Function from the sources
------------------------------

ECO 2's patches are applied to the RTL, model, generator, vectors and bench,
as revision B took ECO 1's. The bench's eleven runs, ``unmapped`` among
them, pass on the RTL. The ECO's make stages, patches, digests and sign-off
configuration applied to release 2.1's database and have left the tree.
They still build from release 2.2's commit (``16c3143``, tag
``release-2.2``). The scripts for later metal changes stay in
``eco/scripts``, and the bad-input tests of ``check-spares --used`` and of
``rerouted_nets.py --strict`` run on the top's own final layout, which uses
no spare and is its own start layout. The top is placed anew, so every spare
set is whole again.

12.2 Feeder clock lead
----------------------

An FFE input (``ffe_sample``, ``ffe_valid``) has 587 ps of maximum and 0 ps
of minimum input delay, counted from the register nearest the mean arrival
of the top's ``rx_clk`` registers. Its feeder flop's clock was balanced to
that arrival, so hold at FF needs the input path to outlast the flop's hold
time, 10 ps of uncertainty and the OCV of the two clock paths, which share
the trunk only. Hold repair met that with about three delay cells on every
input path, and a delay cell is two to three times slower at SS, so the
same paths held only about 11 ps of setup and hold together in release 2.1
(setup +4.4 ps at SS, hold +6.6 ps at FF by the eco stage's extraction).

The feeder registers (``smp_*``) therefore hang on a tap of their own in
each lane, whose chain of delay buffers stops ``FEEDER_CLOCK_LEAD`` short of
the lane's target at SS. The error-sign and reset registers of the feeder
strip stay on the lane's south tap, because their paths need the opposite
sign: ``err_sign`` from the tile is captured there, and ``ffe_err_sign``
leaves with a minimum output delay of 0 ps. The lead is sized from the
following figures.

- The feeder registers are 513 of the top's 2,825 ``rx_clk`` registers
  (f = 0.18). A lead L moves the mean, and the reference register with it,
  by f x L, so the feeder flops move by (1 - f) x L against the reference
  and every other port register by f x L the other way.
- With 5% OCV on the clock paths, the capture clock of an input moves
  0.95 x (1 - f) x L for setup and 1.05 x (1 - f) x L for hold. Setup at SS
  loses 0.78 x L(SS), and hold at FF gains 0.86 x L(FF).
- The lead is made by leaving delay buffers out of the tap's chain, and
  these are about 1.8 times slower at SS than at FF. The hold that is gained
  at FF lets repair leave out delay cells that are two to three times slower
  at SS, so the input window at SS gains about 0.4 to 0.65 x L(SS).
- The feeder flops drive the tile's ``smp_data`` pins, whose hold at FF was
  +29.6 ps. The lead takes 1.05 x L(FF) from it, so L(FF) must stay below
  about 23 ps to keep +5 ps there without hold buffers.
- Every port register must stay within 5% of the period (45.2 ps) of the
  mean at every corner. The feeder flops lay between -4.1 and +14.4 ps of
  it at SS and between -8.0 and +4.7 ps at FF, so L(SS) may reach about
  50 ps before the earliest of them leaves that window.
- The SRAMs lead their registers by 55 ps at SS, and the domain's skew of
  100 ps counts from them. A feeder lead below theirs leaves the skew as it
  is.

A lead of 30 ps at SS (about 17 ps at FF) meets every bound: the input
window gains 12 to 20 ps for the 15 ps that the aims need after extraction,
the feeder flops sit about 25 ps ahead of the mean at SS and 14 ps at FF,
the tile's ``smp_data`` pins keep about 12 ps of hold at FF, and no other
port register moves more than 6 ps.

The feeder strip's taps of a lane pair (south and feeder) hang on a driver
of their own, and the north and west taps on another. On one net with all
seven taps, the placement estimate gave the near taps the slew of the whole
net, and extraction read them up to 47 ps earlier than the tree stage had
balanced them, which took lane 0's feeder slice out of the port register
window (run ``revd-1``). Extraction still reads every tap earlier than the
estimate, by 3 to 23 ps on the feeder strip and 12 to 38 ps on the north
taps depending on the lane pair (run ``revd-2``), so the lead seen at
sign-off differs from lane to lane. The tree stage's balancing does not yet
allow for that.

The route stage therefore holds the FFE inputs to +25 ps at FF by the
global-route estimate, the aim plus the 20 ps that extraction read below
the estimate on them, with delay buffers beside the feeder registers. In
run ``revd-3`` this left +1.1 ps at sign-off, as the gap had grown to 26 ps.

The eco stage may give a placed delay cell (HB*xp67) a faster or slower
flavour of itself, although DONT_USE keeps those cells from every other
step. Each FFE input carries one such cell from the tree stage's hold
repair, and without that swap its setup cannot reach the aim.

12.3 Scan hops between clock taps
---------------------------------

A scan hop between two clock taps is timed between clock paths that share
only the trunk, so OCV counts on most of both, and extraction read such a
hop 11 ps below the estimate that hold repair had worked to in release 2.1
(``fec_symbol[126]_reg`` of lane 4 to ``fec_valid[11]_reg`` of lane 3,
+0.9 ps at FF). Release 2.1's stitching cut the ``rx_clk`` registers into
seven bands along the west edge, and each chain crossed every lane, with
127 hops between taps in the final layout.

The stitching now assigns every register to its tap by the clock stage's
rule (the nearest tile pin's lane, its side of the tile row, the west block
and the feeder registers apart) and cuts the lanes into seven balanced
chains from west to east. Inside a chain the north and west registers come
first, then the south ones and last the feeder registers, so that no hop
leaves the feeder tap, whose clock leads the others. A spare flop joins its
chain where it adds no hop between taps, unless that costs more than 200 um
of wire. Each chain then holds three to five hops between taps, 26 in all,
and each is listed in the tree and route stages' reports. The route stage
gives every hop between taps that lies below the hold margin plus 11 ps at
FF delay buffers beside its capture pin, until it reaches that.

12.4 Hold floor of the eco stage
--------------------------------

The eco stage's setup swaps shorten the hold paths through the swapped
cells. Each hold path at SS and FF now has a floor of its own, the lower of
its slack before the swaps and the hold target of +5 ps, so that setup may
use a path's hold above the target and never below it, and a path already
below the target never falls further. A swap on a path below its floor goes
back and is not tried again. The stage reports the swaps kept and undone in
each pass and the paths that stopped it.

12.5 CI time
------------

CI starts three groups at once: the model self-test, the vector check and
then the function sign-off with mutants and coverage; the four-state check;
and the tile flow through global placement and on to the top's synthesis
and both early sign-offs. Thread counts are pinned (10 for the flow, 4 for
the function sign-off, 1 and 6 for the early sign-offs), so that the groups
fit 15 cores and a run repeats exactly. The tile's clock tree that the top's
early sign-off needs keeps its root delay buffers as first placed, because
the search for the last two (64 pairs) took most of the stage and the tree
serves only that early check.

