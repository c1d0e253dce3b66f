==========================================
Release 2.0: run release-5
==========================================

1 Run
=====

``release-5`` is a fresh clone of the repository at ``03dbb40``, placed
beside the locked limits so that the lock is compared, with ``build/`` a
link to an empty folder, at twelve threads (``FLOW_THREADS=12``,
``SIGNOFF_JOBS=12``). It ran the steps below in this order: one ``make
signoff``, the release runs and the hand-off.

===========================================================  =======  ======================================
step                                                         minutes  result
===========================================================  =======  ======================================
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 make signoff``, its       35  tile to its views, equal to
tile stages                                                           ``release-4``'s (section 5)
its top stages                                                    65  top to its GDS and hand-off SPEF
``signoff run`` on both levels, side by side                      25  SIGNOFF PASS, 27 and 30 checks
own checks                                                        39  8 of 8 pass
``signoff run signoff/dfe_lane.toml --release -j 6``,             24  SIGNOFF PASS, 28 checks
beside the next
``signoff run signoff/veranda_dfe.toml --release -j 8``           24  SIGNOFF PASS, 31 checks
``make handoff``, then ``make check-handoff-sdc``                  5  22 files; 8 items, worst difference
                                                                      0.0000 ps
===========================================================  =======  ======================================

``make signoff`` exited 0, at 2 hours 44 minutes.

``make handoff`` wrote 22 files into ``build/handoff/``, the two spare
tables among them (377 and 390 rows), and ``make check-handoff-sdc`` read
each of the eight SDC files alone with the netlist and SPEF and matched
sign-off's port slacks (4,337 in the func mode and 4,340 in the shift mode
at each corner) with a worst difference of 0.0000 ps. Both exited 0.

2 What changed
==============

Release 2.0 is revision B of the block (specification, section 9): against
release 1.2 it has the ``LANEERASE`` change in the sources, a core reset
fan-out register in each region of the top, spare cell sets in both
levels, and the margins of the timing stages, as the record of
``release-4`` (*Revision B and release 2.0: run release-4*) lists them.
That run met every target of the tile and missed the top's sign-off on
one setup path (-8.1 ps at SS) and one slew pin (330.4 ps against 320 ps),
and the own check ``check-timing`` on the ``rx_clk`` skew at SS (107.4 ps
against 100 ps). Release 2.0 changes the top's flow at the cause of each
miss; the sources, the constraints, the tile's flow and the locked limits
are those of ``release-4``.

=========================================  ==================================================
change (top)                               cause in ``release-4``
=========================================  ==================================================
global route assigns the timing-critical   the chain return ran 750 um on M2 (46 ohm/um,
nets by resistance (``ROUTE_GR_OPTIONS``   against 20 on M4 and 12 on M6): -77.0 ps
is ``-resistance_aware``)                  extracted, -8.1 ps after every swap
repair at global route splits nets over    a 156 um net from a ``BUFx3`` read 330.4 ps at
120 um and keeps slew 30% below the limit  its far end (the margin was 20%)
(``ROUTE_MAX_WIRE_LENGTH``,
``ROUTE_SLEW_MARGIN``)
the SRAM clock lead is 55 ps, reached      the chain of delay buffers offers a net every
within a few ps by the feed buffer's       33 ps, so five SRAMs took 72 to 76 ps against
size and flavour (``SRAM_FEED_CHOICES``)   60; skew 107.4 ps from lane 4's SRAM
the eco stage swaps cells on hold paths    extraction read FF hold 14 ps below the
below +5 ps to slower flavours where       global-route estimate (+0.9 ps after the stage)
setup through the cell keeps 40 ps
=========================================  ==================================================

The eco stage's hold swaps are in the tile's flow too, where they had
nothing to do (FF hold +11.1 ps), so the tile was rebuilt equal.

3 Trials before the run
=======================

Each change was judged on ``release-4``'s databases in scratch folders
before the run (working builds, not releases):

=====================================================  ===================================================
trial                                                  result
=====================================================  ===================================================
global route of ``release-4``'s tree, stock            -196.3 ps at SS by the estimate, FF hold -28.4 ps
the same with ``-resistance_aware``                    -40.5 ps, FF hold -0.6 ps
the same with ``-critical_nets_percentage 10`` too     the same figures
route stage with ``-resistance_aware`` and a slew      extracted -13.5 ps (TNS -870.7 ps), FF hold +5.0 ps;
margin of 30%, then the eco stage                      +10.0 ps after 1,298 swaps; two pins over the slew
                                                       limit: 339.2 ps at the end of 251 um of M6 from a
                                                       ``BUFx16f``, 325.5 ps at the end of 147 um of M4
                                                       from a ``BUFx3``
the eco stage's hold swaps on ``release-4``'s routed   FF hold +0.9 to +3.2 ps, three cells swapped; setup
top                                                    unchanged
the cts stage with the lead of 55 ps on                leads 53.1 to 57.8 ps at SS (27.9 to 35.6 ps at FF);
``release-4``'s placement                              hold buffers 1,624 against 1,623
the route stage with every change, on that tree        394 buffers in 309 nets at global route (206 long
                                                       wires); extracted -15.0 ps, FF hold -2.0 ps; after
                                                       the eco stage +10.0 ps, FF hold +2.2 ps, no pin over
                                                       the slew limit
=====================================================  ===================================================

The last trial ran the route stage at three threads beside the release
run, and the release run's eco stage gave the same figures at twelve.

4 Verdicts
==========

The last lines of the two sign-off runs in ``make signoff``::

    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS veranda_dfe: 30 passed; not applicable: frozen, antenna, faults, record

Both logs are kept as ``runs/signoff/release-5_dfe_lane.txt`` and
``runs/signoff/release-5_veranda_dfe.txt``.

and of the release runs (logs ``runs/signoff/release-5_dfe_lane_release.txt``
and ``runs/signoff/release-5_veranda_dfe_release.txt``)::

    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS veranda_dfe: 31 passed; not applicable: frozen, antenna, faults

``signoff/pending`` is gone: its two rows from ``release-4`` were removed
in the commit that the run built, so that nothing could stand open.

The own checks, in the order ``make signoff`` runs them:

====================  ======  =================================================================
check                 result  figures
====================  ======  =================================================================
floorplan, tile       pass
floorplan, top        pass
``check-cells``       pass    SLVT 0.00% (tile), 2.78% (top); hold buffers 0.97% and 6.15%;
                              tile utilization 59.5%
``check-spares``      pass    29 and 30 sets complete, unmoved and unresized; worst register
                              17.2 and 36.5 um from a set
``scan-shift``        pass    8 of 8 tile chains, 72 of 72 top chains
``scan-func``         pass    4,228 cycles with random ``scan_in`` match; the control with one
                              ``scan_en`` pulse differs from cycle 1043, as it must
``xstate``            pass    outputs judged from the second reset edge; both planted faults fail
``check-timing``      pass    view match (every arc within 4.1 ps); flat timing setup +9.9 ps
                              (SS), hold +31.7 ps (SS) and +2.7 ps (FF); model match within 5.6
                              ps; root to any sink 582.5 ps at SS; rx_clk skew 93.1 ps at SS and
                              53.0 ps at FF
====================  ======  =================================================================

The skew at SS runs from ``u_out4``'s SRAM clock pin at 489.4 ps to a tile
flop of lane 0 at 582.5 ps.

5 Timing against release 1.2 and release-4
==========================================

Sign-off's worst slack (WNS) and total negative slack (TNS) of the top in
ps, with the number of failing endpoints in parentheses: release 1.2's top
(``veranda_dfe_eco1`` in ``release-3``, from the record of ``release-4``),
``release-4``, and release 2.0. The last four columns are written by
``eco/scripts/timing_table.py`` from the two runs' ``report.json``, and the
first two are copied from the record of ``release-4``, which wrote them from
``release-3``'s.

=====  ======  ============  =======  =======  =========  =========  =======  =======
mode   corner  check         1.2 WNS  1.2 TNS  rel-4 WNS  rel-4 TNS  2.0 WNS  2.0 TNS
=====  ======  ============  =======  =======  =========  =========  =======  =======
func   SS      setup         +2.3     0.0      -8.1       -8.1 (1)   +10.0    0.0
func   SS      hold          +30.9    0.0      +12.2      0.0        +32.2    0.0
func   SS      output_setup  +96.5    0.0      +101.1     0.0        +104.8   0.0
func   SS      output_hold   +103.6   0.0      +97.9      0.0        +92.7    0.0
func   SS      recovery      +596.5   0.0      +511.8     0.0        +585.4   0.0
func   TT      setup         +91.2    0.0      +84.4      0.0        +86.8    0.0
func   TT      hold          +15.2    0.0      +5.7       0.0        +14.0    0.0
func   TT      output_setup  +166.0   0.0      +168.0     0.0        +170.8   0.0
func   TT      output_hold   +65.8    0.0      +58.6      0.0        +61.8    0.0
func   TT      recovery      +670.0   0.0      +588.4     0.0        +660.0   0.0
func   FF      setup         +139.1   0.0      +128.3     0.0        +131.0   0.0
func   FF      hold          +3.9     0.0      +1.3       0.0        +2.8     0.0
func   FF      output_setup  +205.1   0.0      +205.7     0.0        +207.7   0.0
func   FF      output_hold   +39.9    0.0      +34.3      0.0        +36.4    0.0
func   FF      recovery      +708.7   0.0      +633.8     0.0        +704.8   0.0
shift  SS      setup         +4609.1  0.0      +4636.9    0.0        +4674.5  0.0
shift  SS      hold          +30.9    0.0      +12.2      0.0        +32.2    0.0
shift  SS      output_setup  +4434.7  0.0      +4467.6    0.0        +4541.2  0.0
shift  SS      output_hold   +103.6   0.0      +97.9      0.0        +92.7    0.0
shift  SS      recovery      +4619.9  0.0      +4502.9    0.0        +4581.8  0.0
shift  TT      setup         +4761.1  0.0      +4795.4    0.0        +4860.1  0.0
shift  TT      hold          +15.2    0.0      +5.7       0.0        +14.0    0.0
shift  TT      output_setup  +4654.9  0.0      +4674.6    0.0        +4762.4  0.0
shift  TT      output_hold   +65.8    0.0      +58.6      0.0        +61.8    0.0
shift  TT      recovery      +4813.6  0.0      +4705.2    0.0        +4780.2  0.0
shift  FF      setup         +4850.6  0.0      +4895.8    0.0        +4966.8  0.0
shift  FF      hold          +3.9     0.0      +1.3       0.0        +2.8     0.0
shift  FF      output_setup  +4789.1  0.0      +4804.3    0.0        +4895.2  0.0
shift  FF      output_hold   +39.9    0.0      +34.3      0.0        +36.4    0.0
shift  FF      recovery      +4918.4  0.0      +4820.2    0.0        +4893.5  0.0
=====  ======  ============  =======  =======  =========  =========  =======  =======

The worst setup path at SS is now ``ffe_sample[476]`` to
``smp_data[476]_reg`` (+10.0 ps); the chain return reads more. The worst
hold path at every corner is ``scan_in[70]`` to the head of chain 70,
``u_out0.u_gearbox.pack_symbol[3]_reg/SI``, as in ``release-4``.

The tile of release 2.0 is that of ``release-4``: its sign-off figures and
``timing_table.py``'s table of the two runs agree in every item (setup
+14.7 ps at SS, hold +33.2 ps at SS and +11.1 ps at FF, both modes), and the
table against release 1.2 stands in the record of ``release-4``
(section 6).

6 Other figures
===============

Figures of sign-off (``report.json``) unless the row says otherwise. Power
is sign-off's at TT with the bench's activity. The top's total includes the
eight tiles and the eight SRAMs, whose view is typical only, so power and
IR drop are estimates. Internal, switching and leakage power are those of
the top's instance table, which holds its own cells and the SRAMs; the
macros' row is sign-off's figure for the tiles and SRAMs together.

=====================================  ================  ================  ================
figure                                 release 1.2       ``release-4``     release 2.0
=====================================  ================  ================  ================
top cells placed                       16,109            16,750            16,923
top cell area                          2,268.9 um2       2,330.8 um2       2,370.6 um2
tile cells placed                      34,342            34,763            34,763
tile cell area                         4,272.5 um2       4,316.9 um2       4,316.9 um2
top power                              230.80 mW         231.86 mW         231.82 mW
  internal                             56.04 mW          56.24 mW          56.23 mW
  switching                            3.98 mW           4.05 mW           4.02 mW
  leakage                              1.043 mW          1.047 mW          1.045 mW
  clock                                4.53 mW           4.48 mW           4.45 mW
  macros (tiles and SRAMs)             218.49 mW         219.27 mW         219.26 mW
tile power (each)                      18.22 mW          18.31 mW          18.31 mW
static IR drop, top (VSS)              1.68%             1.68%             1.68%
clock pin slew at TT, top              49.4 ps           37.8 ps           27.6 ps
port register skew, top, SS            10.9 ps           13.4 ps           18.7 ps
SLVT share, top (check-cells)          0.33% (rel. 1.1)  3.27%             2.78%
hold buffers, top (check-cells)        4.68% (rel. 1.1)  6.59%             6.15%
threshold swaps in the top's eco       21                1,349             1,147 setup,
                                                                           2 hold
=====================================  ================  ================  ================

7 Margins
=========

The project's aims of the specification, section 9.4:

==============================================  ===========  ===========================================
aim                                             figure       limiting path or net
==============================================  ===========  ===========================================
top setup at SS, +10 ps or more                 +10.0 ps     met; ``ffe_sample[476]`` to
                                                             ``smp_data[476]_reg``
tile hold at FF, +5 ps or more                  +11.1 ps     met
top hold at FF, +5 ps or more                   +2.8 ps      missed: ``scan_in[70]`` to
                                                             ``u_out0.u_gearbox.pack_symbol[3]_reg/SI``
flat hold at FF, +5 ps or more                  +2.7 ps      missed: the same head of chain 70
tile's earliest flop from its pin at SS,        264.9 ps     met (views; 265.9 ps flat)
253 ps or more
top skew within 100 ps                          93.1 ps      met
==============================================  ===========  ===========================================

The head of chain 70 is reached from the ``scan_in[70]`` pin on the west
edge over an input buffer and one ``BUFx12f`` repeater, with no hold
buffer. The eco stage's extraction read it at -2.0 ps at FF; its hold swaps
took it to +2.2 ps (two cells), and both cells of the path are now of the
slowest flavour, so only a delay cell, that is a new cell and new routing,
would add more.

8 Spare cells
=============

As in ``release-4``: 29 sets in the tile (41.4 um2, 1.00%, worst register
17.2 um from a set) and 30 at the top (worst 36.5 um, at ``ack_data[7]_reg``),
every set complete, unmoved and unresized (``check-spares``). Chains 0 to 63
hold 300 flops each, chains 64 to 70 402 or 403 and chain 71 63.

9 Not checked or open
=====================

- The top's hold at FF (+2.8 ps, +2.7 ps flat) misses the project's aim of
  +5 ps on the head of chain 70 (section 7). Sign-off's bar is 0 ps.
- The layouts were built at twelve threads only.
- Power and IR drop rest on the SRAM's typical-only view and are estimates.
- Top branch coverage is 99.5%: the ``test_mode`` bypass of ``reset_sync``
  (line 26) is not reached by the bench.
- The output slice of lane 0 holds 856 registers, since the placer draws
  the erasure markers of several lanes west.

10 Targets
==========

Every figure below comes from ``release-5``, at SS (0.63 V, 100 C) with 5%
OCV and extracted parasitics unless a row says otherwise. Sign-off figures
are those of ``runs/signoff.csv``. The tile of ``release-5`` is that of
``release-4`` in every sign-off figure.

=====================================  ==========================  ============================================  ====================
target                                 requirement                 measured                                      run
=====================================  ==========================  ============================================  ====================
tile sign-off                          SIGNOFF PASS                SIGNOFF PASS, 27 checks                       ``release-5``
top sign-off                           SIGNOFF PASS                SIGNOFF PASS, 30 checks, both modes           ``release-5``
core clock, tile                       903 ps                      setup +14.7 ps, hold +33.2 ps (SS) and        ``release-5``
                                                                   +11.1 ps (FF), both modes
core and fabric clock, top             903 ps, 2.5 ns              setup +10.0 ps at ``smp_data[476]_reg``       ``release-5``
                                                                   (SS); hold +32.2 ps (SS), +14.0 ps (TT),
                                                                   +2.8 ps (FF), both modes
slew and capacitance                   kit limits, 50 ps at tile   no pin over, both levels; worst tile input    ``release-5``
                                       inputs                      35.9 ps at ``u_lane0/scan_in[3]`` (SS)
throughput                             64 symbols per cycle        64                                            bench ``workload``
bit-exact outputs                      every output, every cycle   10 of 10 bench runs pass, also on both        ``release-5``
                                                                   synthesized and both final netlists           (gatesim)
sample in to FEC symbol out            80 cycles or fewer          77 at most (asserted in every vector run)     bench
nearest floating tap                   4 cycles or fewer           4, bit-exact at position 32                   bench ``reflect``
tile clock insertion                   250 to 330 ps, skew within  SS 264.9 to 280.6 ps (skew 15.7 ps), TT       ``release-5``
                                       100 ps                      194.0 to 210.3 ps, FF 153.7 to 170.3 ps,
                                                                   from the pin (views); 265.9 to 281.6 ps flat
root to tile pin                       320 ps (plan)               300.9 ps at SS, 228.8 ps at FF (flat)         check-timing,
                                                                                                                 ``release-5``
root to any flop, skew                 600 ps, 100 ps              SS 582.5 ps, skew 93.1 ps (SRAM clock pin of  check-timing,
                                                                   lane 4 to a tile flop); FF 398.9 ps, skew     ``release-5``
                                                                   53.0 ps (flat)
SRAM clock lead                        55 ps at SS (plan)          53.1 to 57.8 ps at SS, 27.9 to 35.6 ps at FF  ``release-5``
                                                                   (tree stage)
port register skew                     5% of the period (45.2 ps)  18.7 ps at SS, 12.4 ps at TT, 13.1 ps at FF   ``release-5``
clock pin slew                         60 ps at TT                 27.6 ps                                       ``release-5``
tile utilization                       56%                         59.5%                                         check-cells,
                                                                                                                 ``release-5``
channels between tiles                 12 um or less               7.9 um                                        check_floorplan
SLVT share                             25% or less                 0.00% (tile), 2.78% (top)                     check-cells,
                                                                                                                 ``release-5``
hold buffers                           under 8% of cell area       0.97% (tile), 6.15% (top)                     check-cells,
                                                                                                                 ``release-5``
static IR drop                         3% per rail (1.0% tile,     tile 0.34%; top 1.27% VDD, 1.68% VSS          ``release-5``
                                       2.0% top)                   (estimates: typical-only SRAM model)
routing, DRC, LVS                      clean                       0 router violations, ``drc``, ``lvs`` and     ``release-5``
                                                                   ``routing`` pass, both levels
outline                                tile 7,700 um2, top         7,685.8 um2, 100,972.9 um2                    ``release-5``
                                       101,000 um2 at most                                                       (goals)
scan chains                            8 per tile, 8 at the top    shift simulation 8 of 8 (tile) and 72 of 72   ``release-5``
                                                                   (top); scan replay with random scan data
                                                                   passes
tile Liberty against extracted timing  10 ps per arc, SS, TT and   every arc within 4.1 ps                       check-timing,
                                       FF                                                                        ``release-5``
flat timing                            both modes, SS and FF       setup +9.9 ps (SS), hold +31.7 ps (SS) and    check-timing,
                                                                   +2.7 ps (FF), both modes                      ``release-5``
top on models against flat timing      15 ps per endpoint          within 5.6 ps, every endpoint, both modes     check-timing,
                                                                                                                 ``release-5``
four-state reset check                 no control output unknown   pass from the second reset edge; fails on     xstate,
                                                                   both planted faults                           ``release-5``
mutants                                85% and 70%                 96.7% (tile), 93.3% (top), controls 100%      ``release-5``
coverage                               90% of lines and branches   100% of lines; 100% (tile) and 99.5% (top)    ``release-5``
                                                                   of branches
power                                  none                        top 231.82 mW (internal 56.23, switching      ``release-5``
                                                                   4.02, leakage 1.05, clock 4.45 mW; tiles and
                                                                   SRAMs 219.26 mW), tile 18.31 mW (estimates:
                                                                   typical-only SRAM model)
spare cells                            about 1% of cell area;      29 sets, 1.00%, 17.2 um (tile); 30 sets,      ``release-5``
                                       every register within       36.5 um (top); check-spares passes
                                       20 um (tile) or 40 um
                                       (top) of a set
project aims (plan, section 9.4)       top setup +10 ps, hold      met but for hold at FF: +2.8 ps at the top    ``release-5``
                                       +5 ps at FF, tile's         and +2.7 ps flat, on ``scan_in[70]`` to the
                                       earliest flop 253 ps, skew  head of chain 70
                                       100 ps
planned size                           about 224,000 cells         8 x 34,763 + 16,923 = 295,027 placed          ``release-5``
=====================================  ==========================  ============================================  ====================

11 Closed
=========

``release-5`` closed the items below.

- Release 2.0 is made (section 4).
- The chain return missed setup by 8.1 ps at SS in ``release-4``: global
  routing ran it 750 um on M2. Resistance-aware layer assignment put it on
  upper layers, and the top's worst setup path is now ``ffe_sample[476]`` at
  +10.0 ps.
- A pin read 330.4 ps of slew against 320 ps at the end of a 156 um net.
  Repair at global route now splits nets over 120 um, and no pin is over.
- The ``rx_clk`` skew at SS was 107.4 ps against 100 ps, from an SRAM clocked
  74 ps ahead of its registers. Each SRAM's lead is now held within a few ps
  of 55 ps: 93.1 ps.
- Hold at FF rose from +1.3 to +2.8 ps at the top and from +1.0 to +2.7 ps
  flat, with the eco stage's hold swaps; the aim of +5 ps stays open.
- The rows of ``signoff/pending`` are removed: nothing fails under them.
