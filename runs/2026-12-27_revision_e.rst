=========================================================
Revision E and release 2.3: runs release-9 and release-10
=========================================================

1 Runs
======

Revision E mends three faults at their causes and lays out both levels from
the mended sources: the threshold adaptation, which locked into wrong states
after a noise burst or a loss of signal, an asynchronously asserted fabric
reset that could make the core perform the last write again, and a
scan-enable network that no sign-off mode timed. The design review's cases
are E1 to E5 (``doc/design_review.rst``, section 10). Both release runs were
one ``make signoff`` in a fresh clone beside the locked limits, with
``build/`` empty, at twelve threads.

===============  ============  ================================================================
run              commit        what it ran
===============  ============  ================================================================
``reve-dev``     ``a222799``   the top from synthesis to the tree stage, on the earlier tile's
                 with          tree, to try the ``hclk`` placement and the shift mode's
                 ``b465181``   ``scan_en`` timing
``release-9``    ``6d8ff78``   ``make signoff``: both levels to GDS and both sign-offs. Stopped
                               after its sign-off and own checks (section 6)
``release-10``   ``e233a71``   ``make signoff``, then ``--release`` on both levels, ``make
                               handoff`` and ``make check-handoff-sdc``
===============  ============  ================================================================


2 Threshold adaptation
======================

A threshold moved only by the error signs of the symbols decided at the two
levels beside it, and each sign was taken against the centre of a region
that the thresholds bound themselves. A noise burst therefore left states
that a clean signal holds: crossed thresholds, or ordered ones with a
squeezed region. The tile now adapts eight level targets, each from the
symbols decided at its own level, takes the error sign against the target of
the decided level and sets each threshold midway between two targets
(``e9112b9``, specification 2.3 and 2.4). The targets are the ``LVLk``
registers at indices 23 to 30, and ``THRj`` reads the threshold.

``make bench-recovery`` generates four cases with the reference model, which
counts decision errors against the sent symbols in a 1,000-word window that
starts 15,000 words after the clean channel returns, and runs the bench on
each, which compares the RTL with the model in every output bit of every
cycle. The counts below are errors per lane in the window, out of 8,000
symbols, for the first draw of symbols.

=============  ==============================  ===========================  ==========
case           disturbance                     rule before ``e9112b9``      new rule
=============  ==============================  ===========================  ==========
``burst``      512 words uniform over -40..40  3,354 to 3,439 in 6 of 8     0 in 8
``burst_mu3``  256 words, ``mu_thr`` 3         2,015 to 5,497 in 8 of 8     0 in 8
``los_noise``  13,649 words of noise, with     5,394 to 5,607 in 8 of 8     0 in 8
               ``LANEERASE``, reflection
``los_stuck``  13,649 words at -128..-100      1,804 to 1,968 in 8 of 8     0 in 8
=============  ==============================  ===========================  ==========

The second draw (``RECOVERY_DRAW=1``) failed in 6, 7, 8 and 8 of 8 lanes
before and passes in every lane after. Every lane decided words 7,000 to
7,999 without error before the disturbance in both rules. The model's own
test ``test_burst_recovery`` failed on the old model (3,380 to 4,269 errors
in 8,000 symbols) and passes. The vectors of ``regs`` walk the ``LVLk``
registers and check that a write to ``THRj`` is ignored, and ``adapt`` reads
the adapted targets. The bench's eleven runs, ``xstate`` and the function
sign-off pass on the new RTL.

The targets add 312 um2 of synthesized area (3,920.6 to 4,232.4 um2) and
181 flops. The tile's outline stays at 317 rows of 1,582 sites, which the
top's row of tiles and the 7,700 um2 goal fix, so the tile is placed at
61.1% with a place density of 0.68 and ends at 64.3%.

3 Fabric reset crossing
=======================

``hresetn`` cleared the request toggle from the pin while the fabric reset
status was a second flop on the same pin. An asynchronous assertion that the
two flops take one ``hclk`` edge apart let the toggle's flip reach
``rx_clk`` about three cycles ahead of the status, and the core performed
the last write again. The toggle is now cleared from the status flop
(``49dbc23``), so it changes on the status's edge or later. The new
crossing test models the status flop taking the assertion one edge late and
the first synchronizer stage settling late, and sweeps the ``rx_clk`` phase
over 90 steps::

    before: failing phases: 70: 3 to 693 ps            fabric_reset_skew: FAIL
    after:  failing phases: 0: none                    fabric_reset_skew: PASS

A control copy with the toggle cleared from the pin raises a request at the
same 70 phases in every run of the test, so the race is reproduced.
``make bench-settle`` now requires that the request toggle is never seen
ahead of the fabric reset (81 times with the old RTL, 0 with the new), while
the acknowledge race is still reproduced (40 times).

4 Scan enable
=============

Both sign-off modes held ``scan_en`` by case analysis, so no arc left it.
The shift mode now times it as an input at 10 ns, setup at SS and hold at
FF, and only the functional mode holds it at 0 (``57fb35a``, ``e233a71``).
``make scan-enable-timed`` reads both placed databases with the sign-off
SDCs and fails on the SDCs of ``a222799``::

    PASS  lane  shift  scan_en free, test_mode without load, gates 2/2 of 2 at 7267.9/168.2 ps, flops 2552/2552 of 2552 at 6998.1/23.0 ps
    PASS  top   shift  scan_en free, test_mode at 1, flops 2851/2851 of 2851 at 4072.4/5.7 ps, tiles 8/8 of 8 at 3736.3/192.0 ps
    FAIL  lane  shift  scan_en case 1 value 1, ... flops 0/0 of 2552 at none/none ps      (SDC of a222799)
    FAIL  top   shift  scan_en case 1 value 1, ... flops 0/0 of 2851 at none/none ps      (SDC of a222799)

In the shift mode the input delay against the other clock makes a crossing
from ``rx_clk`` into the ``hclk`` scan flops and back. ``release-9``'s top
failed sign-off's ``constrained`` check on it while the flow's false paths
stood in the shift mode too::

    fail crossings/shift: rx_clk to hclk: no bound on the paths to core_in_reset_reg/SE, hrdata[0]_reg/SE
         and 62 more; hclk to rx_clk: no bound on the paths to ack_data[0]_reg/SE, ack_data[10]_reg/SE and 2830 more

The shift mode now bounds those paths by one period of the receiving clock,
as every crossing of the top, and waives their hold (``e233a71``). The tile
failed ``sdc`` in ``release-9`` because no ``[[timing.port]]`` gave
``scan_en`` a shift-mode budget, which both configurations now give
(``7955bb5``). CI's early sign-off of the top reads the top's floorplan,
where the scan flops are in, since the crossing into ``hclk`` matches no
path in the synthesized netlist (``6c0a598``). With ``scan_en`` free, the
shift session of the tree stage saw the functional paths without their
setup and put 73 buffers on the FFE inputs in ``reve-dev``. That session
now holds ``scan_en`` at 1 (``6d8ff78``), and the functional session, which
leaves it free, repairs the enable's fan-out.

5 Layout
========

The tile keeps release 2.1's outline at 61.1% after placement. Its tree
stage reached setup +8.4 ps and FF hold +15.0 ps by the estimate, global
route read -45.8 ps and repair -19.7 ps, and extraction read -0.4 ps before
the eco stage's 49 flavour swaps::

    extracted               setup SS WNS    -0.4 TNS      -0.4  hold SS   27.7 FF   13.0 ps  SLVT  0.0 %
    swap pass 0             setup SS WNS    13.9 TNS       0.0  hold SS   27.7 FF   13.0 ps  SLVT  0.1 %

At the top, global placement returned five ``hclk`` registers to the west
block (``request_address[0]_reg`` among them), and the worst clock pin slew
at TT is 24.1 ps (74.2 ps in ``revd-3``). The FFE input registers sit 28.8
to 33.7 ps ahead of the mean at SS. The route stage held them to +31.3 ps
at FF by the estimate with 379 delay buffers, and the eco stage reached
setup +10.0 ps with 555 swaps and none undone::

    extracted               setup SS WNS     1.0 TNS       0.0  hold SS   35.4 FF    5.2 ps  SLVT  0.6 %
    swap pass 0             setup SS WNS    10.0 TNS       0.0  hold SS   32.8 FF    5.2 ps  SLVT  1.8 %

Both levels routed with no router violation. The tile databases of
``release-9`` and ``release-10`` are equal byte for byte (DEF and netlist
checksums), and so are the top databases.

6 What failed on the way
========================

``release-9`` was one ``make signoff`` in a fresh clone at ``6d8ff78``. Its
layouts are those of ``release-10``, and its verdicts were::

    dfe_lane     SIGNOFF FAIL dfe_lane (not signed off): 26 passed; failed: sdc; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    veranda_dfe  SIGNOFF FAIL veranda_dfe (not signed off): 28 passed; failed: constrained, levels; not applicable: frozen, antenna, faults, record
    own checks failed: floorplan_lane check-cells

``make signoff`` exited 2. The ``sdc`` and ``constrained`` failures are
those of section 4, and ``levels`` failed because the tile's run had. The
tile's floorplan and cell checks held its placed utilization to 52% to 62%
around the old 56% and read 64.3%. They now require the frozen outline and
57% to 67% around the planned 61% (``12aabbd``), and the outline check fails
on a copy of the settings with 318 rows. The remaining own checks of
``release-9`` passed, ``check-timing`` among them. The run was stopped
after them, and ``release-10`` was built in a new fresh clone at
``e233a71``. Its SDC change made the top's flow stages run again, and they
gave ``release-9``'s databases byte for byte, since the flow reads the
functional constraints, which did not change.

7 Sign-off
==========

``release-10`` ran ``make signoff`` in a fresh clone at ``e233a71``
beside the locked limits, with ``build/`` empty, at twelve threads and six
sign-off jobs. Its tile and top databases equal ``release-9``'s. The
verdicts and own checks were::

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

``make signoff`` exited 0. The top's figures line was::

    figures: bench_symbols_per_cycle=64 synth_cells=11005 die_area_um2=1.0097e+05 core_area_um2=99073
      cell_area_um2=2382.9 wire_length_um=2.1397e+05 power_mw=239.51 period_ns=0.903
      setup_slack_ns=0.009947 hold_slack_ns=0.005186 timed_endpoints=18040 exceptions=24

In the shift mode the top's worst setup is the scan enable (``scan_en`` to
``u_lane7/scan_en``, +2.41 ns at SS), and its hold equals the functional
mode's (+5.2 ps at FF). The tile's shift-mode setup is +2.88 ns at SS.
Sign-off's mutants leave the two crossing survivors known before
(``cfg_cdc.sv:138``, ``sync_2ff.sv:15``) and one new control survivor,
``|target_write`` stuck at 1 in the coefficient gate request, which only
keeps the gate open.

The release runs on the same build gave::

    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS veranda_dfe: 31 passed; not applicable: frozen, antenna, faults

``make handoff`` wrote 20 views and the ``MANIFEST`` (22 files), with each level's spare table, and ``make
check-handoff-sdc`` matched the sign-off port slacks within 0.0000 ps in
both modes at SS and FF (8 items, PASS).

8 Before and after
==================

The table compares release 2.3 with release 2.2 (whose layout figures are
release 2.1's, ``release-6``) and with revision D's best development run.

==================================  =====================  =====================  =====================
figure                              ``release-6`` (2.1)    ``revd-3``             ``release-10`` (2.3)
==================================  =====================  =====================  =====================
tile sign-off                       PASS, 27 checks        (release 2.1's tile)   PASS, 27 checks
top sign-off                        PASS, 30 checks        one FAIL (clock slew)  PASS, 30 checks
tile setup SS / hold FF             +14.7 / +11.1 ps       as release 2.1         +14.4 / +13.0 ps
top setup SS / hold FF              +3.3 / +0.9 ps         +10.0 / +1.1 ps        +9.9 / +5.2 ps
flat hold FF                        +0.9 ps                not run                +3.9 ps
port register window at SS          14.4 ps                32.2 ps                30.1 ps
worst clock pin slew at TT          45.6 ps                74.2 ps                24.1 ps
shift mode ``scan_en`` setup SS     not timed              not timed              +2.41 ns
tile cells placed, utilization      34,763, 59.5%          as release 2.1         38,355, 64.3%
top cells placed                    17,345                 16,249                 16,751
top hold buffers                    5.91%                  5.53%                  4.54%
total power at TT                   231.8 mW               not run                239.5 mW
static IR drop VDD / VSS            1.27 / 1.84%           not run                1.33 / 1.76%
recovery cases, lanes wrong         6 to 8 of 8 per case   6 to 8 of 8 per case   0 of 8 in every case
fabric reset skew, failing phases   70 of 90 (old RTL)     70 of 90 (old RTL)     0 of 90
==================================  =====================  =====================  =====================

The power and drop figures rest on the typical-only SRAM model and are
estimates.

9 Not checked
=============

CI passed 15 of 15 steps at ``022d0f8`` with an empty ``HOME`` in 13 min
8 s, beside ``release-10``'s top routing, so it was not timed alone. ``make bench-settle``
(``49dbc23``) and ``make bench-landing`` (``6c0a598``, 37 of 37 listed
writes seen) ran on the RTL outside ``make signoff``. The recovery cases run on the RTL only, not on the netlists. The
top's setup aim of +10 ps missed by 0.1 ps at the FFE inputs, and flat FF
hold reads +3.9 ps against the +5 ps aim. Sign-off's DRC drew 203 of the
top's 1,014 windows.
