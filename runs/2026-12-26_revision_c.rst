==========================================
Revision C and release 2.1: run release-6
==========================================

1 Run
=====

``release-6`` is a fresh clone of the repository at ``5440156``, placed
beside the locked limits so that the lock is compared, with ``build/`` a
link to an empty folder, at twelve threads (``FLOW_THREADS=12``,
``SIGNOFF_JOBS=12``). It ran one ``make signoff``, the release runs of both
levels and the hand-off, in that order, by the commands of the README.

===========================================================  =======  ======================================
step                                                         minutes  result
===========================================================  =======  ======================================
``SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 make signoff``, its       43  tile to its views, equal to
tile stages                                                           ``release-5``'s database
its top stages                                                    73  top to its GDS and hand-off SPEF
``signoff run`` on both levels                                    29  SIGNOFF PASS, 27 and 30 checks
own checks                                                        51  10 of 10 pass
``signoff run signoff/dfe_lane.toml --release -j 6``,             27  SIGNOFF PASS, 28 checks
beside the next
``signoff run signoff/veranda_dfe.toml --release -j 8``           27  SIGNOFF PASS, 31 checks
``make handoff``, then ``make check-handoff-sdc``                  6  22 files; 8 items, worst difference
                                                                      0.0000 ps
===========================================================  =======  ======================================

``make signoff`` exited 0, at 3 hours 20 minutes. ``make handoff`` wrote 22
files into ``build/handoff/``, the two spare tables among them (377 and 455
rows), and ``make check-handoff-sdc`` read each of the eight SDC files alone
with the netlist and SPEF and matched sign-off's port slacks (4,337 in the
func mode and 4,340 in the shift mode at each corner) with a worst
difference of 0.0000 ps. Both exited 0.

2 What changed
==============

Revision C is release 2.0 with each lane's erasure configuration placed in
its lane (specification, section 10). The RTL, the constraints, the
register map, the ports, the pins, the outlines and the tile's flow are
those of release 2.0. In release 2.0 the 13 configuration registers of
every lane sat in the west block with ``cfg_master`` and drew each lane's
window decode and its 64 marks west: lane 7's marks lay between x = 81 and
282 um, over 400 um west of the lane's slice (685 to 777 um), and lane 0's
output strip held 856 registers at placement. The changes are listed below
with the cause that each answers.

============================================  ======================================================
change (top)                                  cause
============================================  ======================================================
the floorplan stage fixes each lane's 13      the registers drove only their lane's marker from the
configuration registers in its output strip   west block; a copy register would pull as hard (case
                                              C1)
global placement leaves the scan enable net   a scan enable buffer, kept from the placer's repair at
unbuffered, with ``scan_en`` held at 0        63% overflow, held lane 7's marks 90 um west of their
                                              slice (``revc-place-1``)
cells of a lane past its SRAM's centre are    lane 0's word valid pipeline spread through its SRAM
mirrored back after global placement          into lane 1's slice (``revc-place-3``)
paths from scan input ports are held to       the head of chain 70 read 13 ps less hold once
25 ps at FF by delay buffers beside the       extracted than the repaired estimate (+2.8 ps in
chain head                                    release 2.0)
``check_floorplan.py`` checks the lane        no check measured where a lane's registers lay
slices on the placed and the final database
``make scan-capture`` checks the test-mode    no bench run can reach the bypass (case C3)
reset bypass at gate level
logs under ``runs/signoff`` name the build    the first line of each named the build cache's
folder ``build/`` (``tools/record_log.py``)   absolute folder
============================================  ======================================================

The logs of earlier runs under ``runs/signoff`` were rewritten by
``tools/record_log.py`` in the same way. Only folder names changed, and no
tool line was left out.

3 Trials before the run
=======================

Each change was judged at the top's placement (``3_place.odb``, tile views
of release 2.0, eight threads) before the next was made. The placement
figures are estimates with ideal tile clocks.

================  ================================================  =============  ====================
trial             change against the one before                     setup at SS    registers outside
                                                                    (estimate)     their slice
================  ================================================  =============  ====================
``release-5``     release 2.0                                       +10.1 ps       586 (lanes 1 to 7)
``revc-place-1``  configuration registers fixed in their lanes      -19.6 ps       77 (lanes 0 and 7)
``revc-place-2``  scan enable net unbuffered in global placement    -66.6 ps       0
``revc-place-3``  ``scan_en`` held at 0 in global placement         +10.4 ps       38 (lane 0)
``revc-place-4``  placer buffers kept only below 30% overflow       -24.2 ps       48 (lane 0)
``revc-place-5``  gap rows under each SRAM blocked                  as trial 3     as trial 3
``revc-place-6``  trial 3 with cells past the SRAM mirrored back    +10.4 ps       0
================  ================================================  =============  ====================

In ``revc-place-1`` lanes 1 to 6 lay in their slices, and lane 7's marks
sat at x = 644 to 661 um. Each of them shared a scan enable buffer with
registers of lanes 4 and 5: the timing-driven placer had buffered the scan
enable net at 63% overflow, with the cells still in a heap, and kept the
buffers. With the net left unbuffered (``revc-place-2``) every register lay
in its slice, but the placer then read every scan enable pin as the
critical end. Holding ``scan_en`` at 0 in that stage restored the timing
(``revc-place-3``), and the first 38 to 48 registers of lane 0's word valid
pipeline (``u_out0.u_delay.valid_shift``) then lay past its SRAM, which the
pipeline's two-pin nets had crossed in the continuous placement. Keeping
the placer's buffers from a later repair (``revc-place-4``) did not change
that, and blocking the rows under each SRAM changed nothing, because the
SRAM's halo had already removed them (``revc-place-5``). Mirroring the
cells of a lane found past its SRAM's centre (77 cells in all) put every
register in its slice at the same timing (``revc-place-6``).

``revc-place-6`` at placement, as ``check_floorplan.py top-place`` reads
it, and release 2.0 (``release-5``) for comparison:

=====  ======================  ======================  ================  ================
lane   marks, release 2.0      marks, revision C       registers in the  registers in the
                                                       output strip,     output strip,
                                                       release 2.0       revision C
=====  ======================  ======================  ================  ================
0      45.5 to 81.5 um         74.8 to 93.6 um         856               278
1      53.5 to 161.4 um        166.5 to 182.9 um       187               266
2      46.3 to 115.1 um        259.7 to 287.1 um       186               264
3      67.0 to 137.7 um        356.5 to 372.7 um       183               281
4      64.5 to 245.4 um        455.1 to 478.8 um       180               268
5      81.3 to 340.7 um        547.7 to 564.0 um       180               264
6      80.9 to 277.2 um        644.0 to 663.1 um       180               264
7      80.7 to 281.6 um        720.9 to 741.0 um       182               266
=====  ======================  ======================  ================  ================

The paths that became long are ordinary single-cycle paths, and none
missed at placement: the read-back from ``request_address[1]_reg`` through
the response multiplexer to ``ack_data[0]_reg`` (+10.4 ps, the worst), the
core reset from ``u_cdc.rst_n_reg`` to ``u_out7.lane_erase_reg`` (+11.3 ps)
and the lane write enable from ``fabric_in_reset_reg`` to
``erase_back[40]_reg`` (+14.9 ps). No timing exception was added.

The route stage's scan input hold repair was first tried on release 2.0's
clocked top at a margin of 40 ps by the placement estimate: 15 buffers on
13 chains, every path from a scan input then at +40.2 ps or more.

4 Verdicts
==========

The last lines of the two sign-off runs in ``make signoff``::

    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS veranda_dfe: 30 passed; not applicable: frozen, antenna, faults, record

and of the release runs::

    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS veranda_dfe: 31 passed; not applicable: frozen, antenna, faults

The logs are kept as ``runs/signoff/release-6_*.txt``, copied by
``tools/record_log.py``, which writes the build folder as ``build/``.

The own checks, in the order ``make signoff`` runs them:

=======================  ======  =================================================================
check                    result  figures
=======================  ======  =================================================================
floorplan, tile          pass
floorplan, placed top    pass    230 registers in each lane's slice, none outside; marks within
                                 15 to 27 um in every lane
floorplan, final top     pass    the same figures
``check-cells``          pass    SLVT 0.00% (tile), 1.93% (top); hold buffers 0.97% and 5.91%;
                                 tile utilization 59.5%
``check-spares``         pass    29 and 35 sets complete, unmoved and unresized; worst register
                                 17.2 and 35.2 um from a set
``scan-shift``           pass    8 of 8 tile chains, 72 of 72 top chains (22,086 flops)
``scan-func``            pass    4,228 cycles with random ``scan_in`` match; the control with one
                                 ``scan_en`` pulse differs from cycle 1043, as it must
``scan-capture``         pass    three capture edges with ``rx_rst_n`` low leave 0 of 5,233
                                 cleared registers off their reset value (3,299 in the tiles,
                                 1,934 at the top); with the bypass gate's ``rx_rst_n`` input tied
                                 high, 5,228 are off, in 27 of 27 regions, as it must
``xstate``               pass    outputs judged from the second reset edge; both planted faults fail
``check-timing``         pass    view match (every arc within 4.1 ps); flat timing setup +3.5 ps
                                 (SS), hold +41.1 ps (SS) and +0.9 ps (FF); model match within
                                 6.0 ps; root to any sink 589.9 ps at SS; ``rx_clk`` skew 82.0 ps
                                 at SS and 56.6 ps at FF
=======================  ======  =================================================================

The run took longer than ``release-5`` (2 hours 44 minutes), because the
own checks now include ``scan-capture`` (10 minutes) and a route trial of
the top ran beside it at four threads (section 7).

5 Timing against release 2.0
============================

Sign-off's worst slack (WNS) and total negative slack (TNS) of the top in
ps, written by ``eco/scripts/timing_table.py`` from the ``report.json`` of
``release-5`` (release 2.0) and ``release-6`` (release 2.1).

=====  ======  ============  ==========  ==========  =========  =========
mode   corner  check         2.0 WNS     2.0 TNS     2.1 WNS    2.1 TNS
=====  ======  ============  ==========  ==========  =========  =========
func   SS      setup         +10.0       0.0         +3.3       0.0
func   SS      hold          +32.2       0.0         +41.2      0.0
func   SS      output_setup  +104.8      0.0         +106.9     0.0
func   SS      output_hold   +92.7       0.0         +101.0     0.0
func   SS      recovery      +585.4      0.0         +575.3     0.0
func   TT      setup         +86.8       0.0         +90.3      0.0
func   TT      hold          +14.0       0.0         +16.7      0.0
func   TT      output_setup  +170.8      0.0         +170.2     0.0
func   TT      output_hold   +61.8       0.0         +63.8      0.0
func   TT      recovery      +660.0      0.0         +651.5     0.0
func   FF      setup         +131.0      0.0         +135.5     0.0
func   FF      hold          +2.8        0.0         +0.9       0.0
func   FF      output_setup  +207.7      0.0         +205.7     0.0
func   FF      output_hold   +36.4       0.0         +41.4      0.0
func   FF      recovery      +704.8      0.0         +697.2     0.0
shift  SS      setup         +4674.5     0.0         +4655.2    0.0
shift  SS      hold          +32.2       0.0         +41.2      0.0
shift  SS      output_setup  +4541.2     0.0         +4477.0    0.0
shift  SS      output_hold   +92.7       0.0         +101.0     0.0
shift  SS      recovery      +4581.8     0.0         +4561.0    0.0
shift  TT      setup         +4860.1     0.0         +4842.3    0.0
shift  TT      hold          +14.0       0.0         +16.7      0.0
shift  TT      output_setup  +4762.4     0.0         +4689.8    0.0
shift  TT      output_hold   +61.8       0.0         +63.8      0.0
shift  TT      recovery      +4780.2     0.0         +4763.4    0.0
shift  FF      setup         +4966.8     0.0         +4955.6    0.0
shift  FF      hold          +2.8        0.0         +0.9       0.0
shift  FF      output_setup  +4895.2     0.0         +4819.9    0.0
shift  FF      output_hold   +36.4       0.0         +41.4      0.0
shift  FF      recovery      +4893.5     0.0         +4879.0    0.0
=====  ======  ============  ==========  ==========  =========  =========

The worst setup path at SS runs from ``ffe_sample[439]`` to
``smp_data[439]_reg`` (+3.3 ps), as the ``ffe_sample`` inputs did in
release 2.0 (+10.0 ps). The worst hold path at FF, in both modes, is the
scan hop from ``fec_symbol[126]_reg`` to ``fec_valid[11]_reg/SI`` (+0.9 ps),
followed by ``ffe_sample[448]`` to ``smp_data[448]_reg`` (+6.7 ps). The paths
from the scan input ports read +18.1 ps at FF at worst (``scan_in[8]`` to
``u_lane1/scan_in[0]``), against +2.8 ps at the head of chain 70 in release
2.0. The long configuration paths read +26.8 ps and more at SS by the eco
stage's extraction (``request_address[0]_reg`` to ``ack_data[2]_reg``).

6 Other figures
===============

Figures of sign-off (``report.json``) unless the row says otherwise. Power
is sign-off's at TT with the bench's activity, and it and the IR drop rest
on the SRAM's typical-only view, so both are estimates. The buffer counts
are those of the final netlist, by the names that repair gives its cells.

=========================================  =================  =================
figure                                     release 2.0        release 2.1
=========================================  =================  =================
top cells placed                           16,923             17,345
top cell area                              2,370.6 um2        2,418.0 um2
top routed wire length                     183,387 um         207,791 um
  of it on M6 and M7                       53,573 um          73,555 um
placement repair buffers (``placeN``)      944                1,189
long-wire repeaters (``wireN``)            582                761
slew and rebuffer cells                    142                78
hold buffers (``holdN``)                   1,748              1,710, and 4 at
                                                              chain heads
hold-buffer share (check-cells)            6.15%              5.91%
SLVT share (check-cells)                   2.78%              1.93%
threshold swaps in the top's eco stage     1,147 setup,       744 setup (600
                                           2 hold             undone for hold),
                                                              0 hold
top power                                  231.82 mW          231.81 mW
  internal                                 56.23 mW           56.20 mW
  switching                                4.02 mW            4.05 mW
  leakage                                  1.045 mW           1.044 mW
  clock                                    4.45 mW            4.54 mW
  macros (tiles and SRAMs)                 219.26 mW          219.26 mW
static IR drop, top, VDD / VSS             1.27% / 1.68%      1.27% / 1.84%
clock pin slew at TT, top                  27.6 ps            45.6 ps (``hclk``)
port register skew, top, SS                18.7 ps            14.4 ps
``rx_clk`` skew at SS (check-timing)       93.1 ps            82.0 ps
scan chains 64 to 70                       402 or 403 flops   403 or 404 flops
=========================================  =================  =================

The wire grew by 13%: the configuration buses now run from the west block
to every lane (write data and enables out, 104 read-back bits in), where
each lane's 64 marks and window decode had run to the west block. The
worst ``hclk`` clock pin slew rose to 45.6 ps at ``request_address[0]_reg``
(60 ps limit), and the ``hclk`` tree's mean arrival at SS from 65.5 to
134.0 ps, within the ``hclk`` budgets (port register skew 7.8 ps against
125 ps).

7 Margins
=========

The project's aims of the specification, section 9.4:

==============================================  ===========  ===========================================
aim                                             figure       limiting path or net
==============================================  ===========  ===========================================
top setup at SS, +10 ps or more                 +3.3 ps      missed: ``ffe_sample[439]`` to
                                                             ``smp_data[439]_reg``
tile hold at FF, +5 ps or more                  +11.1 ps     met
top hold at FF, +5 ps or more                   +0.9 ps      missed: ``fec_symbol[126]_reg`` to
                                                             ``fec_valid[11]_reg/SI``
flat hold at FF, +5 ps or more                  +0.9 ps      missed: the same scan hop
hold at the chain heads, FF                     +18.1 ps     met (``scan_in[8]`` to tile 1)
tile's earliest flop from its pin at SS,        264.9 ps     met (views; 265.1 ps flat)
253 ps or more
top skew within 100 ps                          82.0 ps      met
==============================================  ===========  ===========================================

The chain heads now hold 18 ps or more at FF. The route stage gave four
chain heads a delay buffer each, after which the worst path from a scan
input port read +26.1 ps by the global-route estimate and +18.1 ps in
sign-off.

The top's worst hold path is now a scan hop between lanes. A chain along
the output strip hops from ``fec_symbol[126]_reg``, clocked from lane 4's
north tap, to ``fec_valid[11]_reg``, clocked from lane 3's: QN drives SI
over 2 um, and the capture clock at FF arrives about 58 ps after the launch
clock (eco stage's extraction), with the tree's common path only to its
first node. Hold repair at global route worked to 15 ps by the estimate
(+12.3 ps at worst after it), and extraction read this hop at +0.9 ps, as
the two branches of the tree extract apart from their estimate. No cell on
the path can take a slower flavour, so the eco stage's hold swaps could not
help.

The setup aim missed at the FFE inputs. Their feeder flops take hold
buffers at FF, and the eco stage's setup swaps on those paths were undone
whenever they took a hold path below the worst hold before the swaps
(0.9 ps): 744 swaps were kept and 600 undone, and the stage stopped at
+4.4 ps by its extraction with no cell left to swap. The feeder paths hold
about 11 ps of setup and hold together (``ffe_sample[439]``: +3.3 ps setup;
``ffe_sample[448]``: +6.7 ps hold).

A trial beside the run tried the obvious mend for the hold aim: the route
stage buffered, beside the capture pin, every scan hop between two clock
taps below 25 ps at FF (48 hops), with the chain heads as before. By the
eco stage's extraction, FF hold rose to +6.0 ps, but the eco stage's hold
floor rose with it, 733 setup swaps were undone, and setup ended at
-1.5 ps. The two aims therefore meet at the feeder paths, and neither
change went into release 2.1. Both need the feeder flops' clock arrival or
the eco stage's floor to change, which is left to the next revision.

8 Spare cells
=============

The top carries 35 sets (30 in release 2.0), 50.0 um2 or 2.46% of its
standard cells, and every register lies within 35.2 um of a whole set
(``fec_symbol[68]_reg``). The radius sets the count: each output slice now
holds its lane's marker and configuration (about 270 registers), so each
takes two sets (three in lane 5), where five output slices took one in
release 2.0. ``check-spares`` passes on both final databases. The tile's 29
sets are those of release 2.0. The counts by region are in the
integration notes, section 11.1.

9 Not checked or open
=====================

- The project's aims of top setup (+10 ps) and top and flat hold at FF
  (+5 ps) are missed (section 7). Sign-off's bars are 0 ps.
- Top branch coverage is 99.5%: the ``test_mode`` bypass of ``reset_sync``
  has no bench run. ``scan-capture`` covers it at gate level.
- ``tests/floorplan/bad_input.sh`` ran on the placed top of the working
  build that preceded this run (``revc-place-6``), whose ``3_place.odb``
  equals ``release-6``'s byte for byte. Its log is
  ``tests/floorplan/bad_input.log``.
- The layouts were built at twelve threads only (the trial placements at
  eight; the placed top of eight and twelve threads was the same).
- Power and IR drop rest on the SRAM's typical-only view and are estimates.

10 Targets
==========

Every figure below comes from ``release-6``, at SS (0.63 V, 100 C) with 5%
OCV and extracted parasitics unless a row says otherwise. Sign-off figures
are those of ``runs/signoff.csv``. The tile of ``release-6`` is that of
``release-5`` (equal database, and equal GDS without its dates).

=====================================  ==========================  ============================================  ====================
target                                 requirement                 measured                                      run
=====================================  ==========================  ============================================  ====================
tile sign-off                          SIGNOFF PASS                SIGNOFF PASS, 27 checks                       ``release-6``
top sign-off                           SIGNOFF PASS                SIGNOFF PASS, 30 checks, both modes           ``release-6``
core clock, tile                       903 ps                      setup +14.7 ps, hold +33.2 ps (SS) and        ``release-6``
                                                                   +11.1 ps (FF), both modes
core and fabric clock, top             903 ps, 2.5 ns              setup +3.3 ps at ``smp_data[439]_reg`` (SS);  ``release-6``
                                                                   hold +41.2 ps (SS), +16.7 ps (TT), +0.9 ps
                                                                   (FF), both modes
slew and capacitance                   kit limits, 50 ps at tile   no pin over, both levels                      ``release-6``
                                       inputs
throughput                             64 symbols per cycle        64                                            bench ``workload``
bit-exact outputs                      every output, every cycle   10 of 10 bench runs pass, also on both        ``release-6``
                                                                   synthesized and both final netlists           (gatesim)
sample in to FEC symbol out            80 cycles or fewer          77 at most (asserted in every vector run)     bench
nearest floating tap                   4 cycles or fewer           4, bit-exact at position 32                   bench ``reflect``
tile clock insertion                   250 to 330 ps, skew within  SS 264.9 to 280.6 ps from the pin (views);    ``release-6``
                                       100 ps                      265.1 to 281.3 ps in place (flat)
root to tile pin                       320 ps (plan)               308.6 ps at SS, 237.9 ps at FF (flat)         check-timing,
                                                                                                                 ``release-6``
root to any flop, skew                 600 ps, 100 ps              SS 589.9 ps, skew 82.0 ps (SRAM clock pin of  check-timing,
                                                                   lane 4 to a tile flop); FF 407.5 ps, skew     ``release-6``
                                                                   56.6 ps (flat)
SRAM clock lead                        55 ps at SS (plan)          52.5 to 56.8 ps at SS, 31.0 to 33.1 ps at FF  ``release-6``
                                                                   (tree stage)
port register skew                     5% of the period (45.2 ps)  14.4 ps at SS, 8.8 ps at TT, 8.0 ps at FF     ``release-6``
clock pin slew                         60 ps at TT                 45.6 ps (``hclk``,                            ``release-6``
                                                                   ``request_address[0]_reg``)
lane slices                            every register of           230 in each slice and none outside, placed    floorplan checks,
                                       ``u_outl``, ``u_feedl``     and final; each lane's marks within 15 to     ``release-6``
                                       and lane ``l``'s            27 um (lane 7: 720.9 to 741.0 um)
                                       configuration in lane
                                       ``l``'s slice
tile utilization                       56%                         59.5%                                         check-cells,
                                                                                                                 ``release-6``
channels between tiles                 12 um or less               7.9 um                                        check_floorplan
SLVT share                             25% or less                 0.00% (tile), 1.93% (top)                     check-cells,
                                                                                                                 ``release-6``
hold buffers                           under 8% of cell area       0.97% (tile), 5.91% (top)                     check-cells,
                                                                                                                 ``release-6``
static IR drop                         3% per rail (1.0% tile,     tile 0.34%; top 1.27% VDD, 1.84% VSS          ``release-6``
                                       2.0% top)                   (estimates: typical-only SRAM model)
routing, DRC, LVS                      clean                       0 router violations, ``drc``, ``lvs`` and     ``release-6``
                                                                   ``routing`` pass, both levels
outline                                tile 7,700 um2, top         7,685.8 um2, 100,972.9 um2                    ``release-6``
                                       101,000 um2 at most                                                       (goals)
scan chains                            8 per tile, 8 at the top    shift simulation 8 of 8 (tile) and 72 of 72   ``release-6``
                                                                   (top); scan replay with random scan data
                                                                   passes; capture through the reset bypass
                                                                   clears 5,233 registers, and fails with the
                                                                   bypass cut
tile Liberty against extracted timing  10 ps per arc, SS, TT and   every arc within 4.1 ps                       check-timing,
                                       FF                                                                        ``release-6``
flat timing                            both modes, SS and FF       setup +3.5 ps (SS), hold +41.1 ps (SS) and    check-timing,
                                                                   +0.9 ps (FF), both modes                      ``release-6``
top on models against flat timing      15 ps per endpoint          within 6.0 ps, every endpoint, both modes     check-timing,
                                                                                                                 ``release-6``
four-state reset check                 no control output unknown   pass from the second reset edge; fails on     xstate,
                                                                   both planted faults                           ``release-6``
mutants                                85% and 70%                 96.7% (tile), 93.3% (top), controls 100%      ``release-6``
coverage                               90% of lines and branches   100% of lines; 100% (tile) and 99.5% (top)    ``release-6``
                                                                   of branches: the ``test_mode`` bypass of
                                                                   ``reset_sync`` (line 26) has no bench run,
                                                                   because raising ``test_mode`` with
                                                                   ``scan_en`` makes RTL and netlist differ;
                                                                   ``scan-capture`` covers it at gate level
power                                  none                        top 231.81 mW (internal 56.20, switching      ``release-6``
                                                                   4.05, leakage 1.04, clock 4.54 mW; tiles and
                                                                   SRAMs 219.26 mW), tile 18.31 mW (estimates:
                                                                   typical-only SRAM model)
spare cells                            about 1% of cell area;      29 sets, 1.00%, 17.2 um (tile); 35 sets,      ``release-6``
                                       every register within       2.46%, 35.2 um (top); check-spares passes
                                       20 um (tile) or 40 um
                                       (top) of a set
project aims (plan, section 9.4)       top setup +10 ps, hold      missed: setup +3.3 ps (``ffe_sample``         ``release-6``
                                       +5 ps at FF, tile's         inputs) and hold +0.9 ps at FF (scan hop
                                       earliest flop 253 ps, skew  from lane 4's to lane 3's output registers);
                                       100 ps                      chain heads +18.1 ps at FF; met: earliest
                                                                   flop 264.9 ps, skew 82.0 ps
planned size                           about 224,000 cells         8 x 34,763 + 17,345 = 295,449 placed          ``release-6``
=====================================  ==========================  ============================================  ====================

11 Closed
=========

``release-6`` closed the items below.

- Release 2.1 is made (section 4).
- Each lane's erasure marker is drawn to its own configuration registers,
  now fixed in its output strip: every lane's marks lie within 15 to 27 um,
  and lane 0's output strip holds 278 registers, not 856.
- The lane slices are checked on the placed and the final top, and the
  check fails on a register moved into the next slice or the west block
  (``tests/floorplan/bad_input.sh``).
- Hold at the chain heads: the worst path from a scan input port reads
  +18.1 ps at FF (``scan_in[8]`` to tile 1), where the head of chain 70 read
  +2.8 ps in release 2.0.
- The ``test_mode`` bypass of ``reset_sync`` is checked at gate level by
  ``make scan-capture``, which fails with the bypass cut.
- The logs under ``runs/signoff`` name the build folder ``build/``.
