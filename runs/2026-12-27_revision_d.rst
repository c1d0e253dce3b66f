==============================================
Revision D: development runs revd-1 and revd-2
==============================================

1 Runs
======

Revision D rebuilds the top from sources that hold ECO 2's function, with a
clock lead on the FFE input registers, scan chains kept within clock taps, a
hold floor for each path in the eco stage and CI run side by side
(specification, section 12). Release 2.3 is not made yet. The development
runs below used release 2.1's tile database (equal to ``release-7``'s) and
twelve threads.

=================  ============  ==============================================================
run                commit        what it ran
=================  ============  ==============================================================
``revd-1``         ``491f266``   top from synthesis to GDS, lead 30 ps, one tap driver for
                                 every tap of a lane pair; eco stage again at ``f75cee8``
``revd-eco-21``    ``491f266``   eco stage alone on ``release-7``'s routed top, then at
                                 ``f75cee8``
``revd-2``         ``e157afd``   top from the tree stage on, with the feeder strip's taps on
                                 a driver of their own
``revd-3``         ``9009b73``   ``revd-2``'s tree, with the route stage holding the FFE inputs
                                 to +25 ps at FF by the estimate
``release-8``      ``491f266``,  one ``make signoff`` in a fresh clone, stopped in the tile
                   ``f75cee8``   flow twice (section 7)
=================  ============  ==============================================================

2 Function
==========

ECO 2's patches were applied to the RTL, model, generator, ``regs``
vectors, bench and four-state test (``5741a70``), and the bench's eleven
runs passed on the RTL, ``unmapped`` among them. ECO 2's make stages,
patches, digests and sign-off configuration left the tree. The bad-input
tests of ``check-spares --used`` and ``rerouted_nets.py --strict`` now take
the top's own final layout and passed on release 2.1's top, each failing on
its bad input.

3 Feeder clock lead
===================

The FFE input registers (``smp_*``) hang on a tap of their own in each
lane, 30 ps ahead of the lane's target at SS. The path classes of the feeder
slices in ``revd-1`` are listed below against release 2.1, whose figures
come from the eco stage's extraction of ``release-7``.

=====================  ==================  ================  ================  =================
class                  release 2.1         revd-1 tree       revd-1 global     revd-1 extracted,
(setup SS / hold FF)   extracted           (estimate)        route             after eco
=====================  ==================  ================  ================  =================
FFE inputs             +4.4 / +6.6 ps,     +3.2 / +7.0,      -17.8 / +17.1,    +10.0 / +6.7,
                       1,554 buffers       513 buffers       1,025 buffers     1,025 buffers
feeder to tile         +135.4 / +29.6      +134.7 / +19.3    +56.9 / +15.3     +198.8 / +9.5
tile to error sign     +559.3 / +33.0      +565.2 / +32.8    +558.8 / +30.3    +553.6 / +32.2
error sign outputs     +105.8 / +41.5      +76.5 / +43.6     +69.8 / +38.8     +79.1 / +30.1
=====================  ==================  ================  ================  =================

The first eco stage of ``revd-1`` stopped at -0.5 ps (``smp_data[31]_reg``,
no cell left to swap). Each FFE input carried one HB4xp67 delay cell from
the tree stage's hold repair, 104 ps at SS and 34 ps at FF, which the
stage could not swap, because DONT_USE holds every ``*xp*`` cell. A placed
delay cell may now take another flavour of itself (``f75cee8``), and the
stage reached +10.0 ps at SS in one pass with FF hold at +6.7 ps and no
swap undone::

    extracted               setup SS WNS   -16.9 TNS   -1197.2  hold SS   38.5 FF    6.7 ps
    swap pass 0             setup SS WNS    10.0 TNS       0.0  hold SS   36.8 FF    6.7 ps
      swaps                 1120 kept, 0 undone for hold

Sign-off's timing, clocks, electrical and sdc checks on ``revd-1`` (run
with ``--only``) read setup +10.2 ps at SS and hold +7.0 ps at FF, both
aims met. The clocks check failed on the port registers::

    fail port_skew/func/SS/rx_clk 0.047948 ns (at most 0.04515), smp_data[21]_reg/CLK at 0.5167,
         mean 0.5646; 64 of 871 port registers over

Extraction read the taps of the feeder strip in lanes 0 and 1 40 to 47 ps
earlier than the tree stage's estimate, and their north taps 1 to 7 ps
earlier. The south, feeder, north and west taps of a lane pair hung on one
BUFx16f, and the placement estimate gave every tap on that net the slew of
the whole net (70.9 ps at ``clock_lane_0_feed/A`` against 33.3 ps
extracted), so the near taps were balanced against a delay that the layout
does not have. The mean moved 18 ps earlier, lane 0's feeder slice 47 ps,
and the feeder slices spread from 517.9 to 551.4 ps. A global-route
estimate of the same tree was no closer (lane 0 north 633.3 ps against
580.7 ps extracted). In ``revd-2`` the feeder strip's taps of a lane pair
hang on a driver of their own beside the node.

``revd-2`` rebuilt the tree with the feeder strip's taps on a driver of
their own. The port registers then stayed within the window, but
extraction still read every tap earlier than the tree stage's estimate, by
an amount that differs between lane pairs and is larger on the north taps:

==========  ===================  ==================
lane pair   south and feeder     north and west
==========  ===================  ==================
0 and 1     -16 ps               -35 to -38 ps
2 and 3     -21 to -23 ps        -30 ps
4 and 5     -11 ps               -18 ps
6 and 7     -3 to -5 ps          -12 ps
==========  ===================  ==================

The mean arrival, which the north taps dominate, moved 22 ps earlier than
the feeder slices of lanes 6 and 7, so their inputs lost that much hold
after extraction. The path classes of ``revd-2`` are listed below.

=====================  ================  ================  ===================
class                  tree              global route      extracted, after
(setup SS / hold FF)   (estimate)                          eco
=====================  ================  ================  ===================
FFE inputs             +23.0 / -9.4,     +16.7 / +18.5,    +22.5 / -1.7,
                       512 buffers       515 buffers       515 buffers
feeder to tile         +146.0 / +15.0    +70.8 / +20.9     +216.1 / +12.7
tile to error sign     +568.7 / +33.7    +573.3 / +30.6    +567.3 / +34.3
error sign outputs     +75.1 / +39.1     +67.5 / +39.6     +70.3 / +40.7
=====================  ================  ================  ===================

The tree stage's hold repair left ``smp_valid_reg`` at -9.4 ps, which the
shift session's repair then mended (+15.0 ps at FF before routing). The
inputs of lane 6 (``smp_data[384]`` to ``smp_data[390]``) carry one HB4xp67
and one BUFx2, both RVT, with +41.9 ps of setup and -1.7 ps of hold, and
the eco stage has no slower flavour to give them. The feeder slices lie
between -31.9 and -8.4 ps of the mean at SS (-29.1 to -7.0 ps at FF).

Sign-off's timing, clocks, electrical and sdc checks on ``revd-2`` read::

    fail hold/func/FF -0.001561 ns (at least 0), ffe_sample[384] to smp_data[384]_reg/D;
         15 of 7121 endpoints miss, by 0.0128 ns in all
    pass port_skew/func/SS/rx_clk 0.031907 ns (at most 0.04515), smp_data[231]_reg/CLK at
         0.5307, mean 0.5626; 0 of 871 port registers over
    fail slew/func/TT 74.043 ps (at most 60), request_address[0]_reg/CLK; 1 of 2886 pins over

Setup was +22.9 ps at SS. The ``hclk`` clock pin slew at
``request_address[0]_reg`` rose from 50.0 ps in ``revd-1`` to 74.0 ps.
Both runs share the placement, in which the register sits at x = 168 um in
lane 1's output strip, while the four other registers of its ``hclk`` leaf
(``clknet_3_3__leaf_hclk``) lie at x = 15 um in the west block, so the
leaf net spans 153 by 45 um. The register drives the address decode of the
lanes' configuration registers, which revision C placed in their lanes. In
release 2.1 the same leaf spanned 81 um (45.6 ps).

``revd-3`` kept ``revd-2``'s tree and held the FFE inputs to +25 ps at FF
by the global-route estimate, the aim plus the 20 ps that ``revd-2`` lost
to extraction. The route stage added 469 BUFx2 cells beside the feeder
registers. Extraction read the FFE inputs at -10.9 ps of setup and -1.2 ps
of hold, so the gap had grown to 26 ps, and the eco stage's swaps ended at
+10.1 ps of setup and +0.8 ps of hold (lanes 6 and 7, ``smp_data[437]``).
Sign-off's timing, clocks, electrical and sdc checks on ``revd-3`` read
setup +10.0 ps at SS, hold +1.1 ps at FF, the port registers within 32.2 ps
of the mean, and one failure, the ``hclk`` clock pin slew of 74.2 ps at TT
at ``request_address[0]_reg``. The setup aim is met there, and the hold
aim is missed by 3.9 ps on the inputs of the two lanes whose feeder slices
lie nearest the mean.

4 Scan hops between clock taps
==============================

With release 2.1's placement, the new stitching gives 24 hops between
taps where the old one gave 242 (both counted by the tree stage's rule).
``revd-2`` has 26 after the spare flops joined, three to five in each
chain, each chain at 403 flops. The route stage buffered 10 of them to the
hold margin plus 11 ps. The worst hop read +16.8 ps at FF once extracted
(``u_out3.u_delay.u_sram.write_address[5]_reg`` to ``fec_symbol[127]_reg``,
lane 3 to lane 4), against +0.9 ps on a hop between taps in release 2.1.
The scan hop is no longer the top's worst hold path.

5 Hold floor of the eco stage
=============================

Each hold path now has its own floor. On ``release-7``'s routed top, the
stage reached +7.3 ps of setup at SS with 1,299 swaps kept and 45 undone,
against +4.4 ps with 744 kept and 600 undone under the old single floor,
with FF hold +0.9 ps in both. With delay cells allowed to take a faster
flavour (``f75cee8``), the same layout ended at -12.1 ps: 1,104 swaps were
undone, because a path that fell below its floor took back every swapped
cell on it, buffers and delay cell alike, and held them back for the rest
of the stage. On ``revd-1`` the stage needed no undo and reached +10.0 ps.
This weakness of the stage is open.

6 CI
====

CI now runs the model group, the four-state check and the tile flow side
by side at pinned thread counts, and the tile's clock tree for the top's
early sign-off keeps its root delay buffers as first placed. Its time
alone on an idle machine is given in section 8.

7 What failed on the way
========================

- ``revd-1`` with the committed eco stage (``491f266``) ended at -0.5 ps of
  setup at SS (section 3). ``release-8`` had been started at that commit
  and was stopped in the tile flow once the eco stage had shown it.
- ``release-8`` was started again at ``f75cee8`` and stopped in the tile
  flow when sign-off's clocks check on ``revd-1`` failed the port register
  window (47.9 ps against 45.2 ps).
- ``revd-2`` fails sign-off on FF hold at lane 6's FFE inputs (-1.6 ps) and
  on one ``hclk`` clock pin slew at TT (74.0 ps against 60 ps).

8 CI alone
==========

CI ran alone on the idle machine at ``e157afd``, from a fresh clone with an
empty ``HOME`` (``.ci/run``), and passed 13 of 13 steps in 921 s (15 min 21
s), against 26 minutes alone at release 2.1. Each step's time and start are
listed below.

==================  =======  =======  =============================================
step                start    time     group
==================  =======  =======  =============================================
model_test          0 s      4 s      model, then function sign-off
signoff_status      4 s      1 s
vectors             5 s      73 s
signoff_function    78 s     619 s    bench 155 s, coverage 169 s, mutants 616 s
xstate              0 s      303 s    four-state check
lane_gplace         0 s      409 s    tile flow, 10 threads
lane_early          409 s    144 s    beside the tile's placement
lane_place          409 s    119 s
lane_floorplan      528 s    1 s      beside the top's synthesis
lane_cells          529 s    1 s
lane_spares         530 s    2 s
top_synth           528 s    366 s    tile clock tree, views and top synthesis
top_early           894 s    27 s
==================  =======  =======  =============================================

The critical path is the tile flow, the top's synthesis and its early
sign-off (921 s). The function sign-off ends at 697 s.

9 Open
======

- Release 2.3 is not made. ``revd-3`` fails sign-off only on one ``hclk``
  clock pin slew at TT (74.2 ps), whose register the placer drew 153 um
  east of its clock leaf; the ``hclk`` request registers must stay in the
  west block. Its FF hold of +1.1 ps misses the +5 ps aim at the FFE inputs
  of lanes 6 and 7, because extraction reads the north taps, which set the
  mean, 12 to 38 ps earlier than the tree stage's estimate; the tree stage
  must balance against arrivals closer to extraction.
- The eco stage's undo of a whole path (section 5).
- ``make handoff`` cannot be planned in an empty tree, because no rule
  makes the tile's and the top's ``reports/spare_cells.rpt``. ``make
  signoff`` writes both before it is called.
