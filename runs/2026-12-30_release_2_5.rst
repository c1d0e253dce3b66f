===============================
Release 2.5: run rel33
===============================

1 Run
=====

Release 2.5 is revision H of the block (``3765c0b``) with the flow of
``738ed58``, built at ``51aea6f``, whose tree differs from ``738ed58`` in
documents only. The revision's model runs, the tile's eco stop and
``rel32``, which signed off the tile and did not finish the top, are in
the run record *Revision H: model runs, the tile's eco stop and release
run*.

================  ============  ===============================================================
run               commit        what it ran
================  ============  ===============================================================
``rel33``         ``51aea6f``   ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 make signoff
                                FLOW_THREADS=12`` in a fresh clone beside the locked limits
                                with ``build/`` empty, then ``signoff run --release`` on both
                                levels, ``make handoff``, ``make check-handoff-sdc`` and
                                ``make report-tile-slew``
``t4b``           ``b8bb295``   ``make lane-views`` in a fresh clone with ``build/`` empty at
                                the default of four threads
================  ============  ===============================================================

Tools: OpenROAD 26Q2, Yosys 0.69, Verilator 5.046, signoff 1.6d,
Python 3.11.7, on a machine of 15 cores and 48 GiB.

2 Verdicts
==========

``make signoff`` started at 03:16 and exited 0 at 06:07 (2 h 51 min). Its
end::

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

The sign-off logs are ``runs/signoff/rel33_dfe_lane.txt`` and
``runs/signoff/rel33_veranda_dfe.txt``; the ``--record`` figures are in
``runs/signoff.csv``. The ``--release`` runs, the hand-off and its SDC
check followed in the same clone::

    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS veranda_dfe: 31 passed; not applicable: frozen, antenna, faults
    handoff_manifest: build/handoff.part/MANIFEST, 22 files
    handoff: build/handoff, 20 views and MANIFEST
    hand-off SDC: PASS, 8 items

The release logs are ``runs/signoff/rel33_dfe_lane_release.txt`` and
``runs/signoff/rel33_veranda_dfe_release.txt``. The hand-off SDC check
matched 4,337 port slacks in each ``func`` file and 4,340 in each
``shift`` file at SS and FF within 0.0000 ps. The chain of runs ended at
06:50.

3 Tile
======

Stage times at twelve threads: synthesis 38 s, global placement 174 s,
placement 84 s, the tree 323 s, routing 1,117 s, the eco stage 96 s and
the views 158 s. The tile is that of ``rel32``: 36,775 synthesized cells,
and the same eco stage reading.

The eco stage's clock step read the flops at 251.1 to 277.5 ps from the
pin with LVT on both root delay buffers, against its window of 252 to
283 ps, and timed all nine flavour combinations (SS, as the views read
it, at a 20 ps clock slew and without port drivers)::

    SS min 240.2 max 266.5 ps  SL, SL
    SS min 244.2 max 270.4 ps  SL, L
    SS min 247.1 max 273.5 ps  L, SL
    SS min 251.1 max 277.5 ps  L, L
    SS min 251.9 max 278.2 ps  SL, R
    SS min 258.9 max 285.3 ps  L, R
    SS min 259.3 max 285.7 ps  R, SL
    SS min 263.2 max 289.7 ps  R, L
    SS min 271.2 max 297.7 ps  R, R
    branches moved          from 251.9 to 278.2 ps: 1 swaps, ok
    branch buffer           clkbuf_leaf_49_coef_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R
    clock after the swaps   SS min 252.3 max 278.2 ps, skew 25.8 ps

None fitted, so it took the nearest, SL and R, and moved one leaf buffer
of the coefficient clock's branch to RVT. Setup at SS read -23.7 ps once
extracted and +12.2 ps after 61 threshold swaps in 7 passes; hold +24.1 ps
at SS and +11.7 ps at FF. SLVT is 0.16% of cells, hold buffers 678
(1.04% of cell area).

=====================================  ======================================
figure                                 ``rel33``
=====================================  ======================================
setup, worst                           +11.9 ps (SS), ``cfg_in[16]`` to the
                                       coefficient clock gate's enable
hold, worst                            +23.6 ps (SS), +16.3 ps (TT),
                                       +11.2 ps (FF), both modes
cells placed, cell area                38,762, 4,748.5 um2
utilization                            58.6% synthesized, 62.0% placed,
                                       65.4% at the end
flops from the pin, SS, tile alone     251.2 to 277.1 ps, skew 25.8 ps
(check-timing)
flops from the pin, FF, tile alone     145.1 to 167.9 ps
port register skew, SS                 15.2 ps (limit 45.15 ps)
clock pin slew, TT                     20.8 ps
static IR drop                         0.26% VDD, 0.27% VSS (estimates)
power at TT, ``workload``              20.02 mW (estimate)
mutants, controls                      96.7% (29 of 30), 100%
spare sets, worst register distance    32, 15.4 um
=====================================  ======================================

The surviving tile mutant is ``slicer_bank.sv:20``, as in release 2.4.

4 Top
=====

Stage times: global placement 285 s, placement 52 s, the tree 1,612 s,
routing 2,740 s (detailed routing from 4,114 violations after the first
pass to 0 after the fifth), the eco stage 26 s and the final stage 60 s.
Setup at SS read -48.8 ps with the tree placed, -5.4 ps after global route
and -5.7 ps once extracted, and +10.0 ps after 43 threshold swaps in one
pass; hold +40.4 ps at SS and +12.1 ps at FF.

=====================================  ======================================
figure                                 ``rel33``
=====================================  ======================================
setup, worst                           +10.2 ps (SS), ``ffe_sample[357]`` to
                                       its input register
hold, worst                            +40.6 ps (SS), +22.2 ps (TT),
                                       +12.1 ps (FF), both modes; at FF from
                                       ``smp_data[385]_reg`` to
                                       ``u_lane6/smp_data[1]``
scan enable, shift mode                setup +1.81 ns at SS (``scan_en`` to
                                       ``u_lane7/scan_en``)
cells placed, cell area                16,901, 2,405.7 um2
hold buffers, SLVT                     1,311 (4.83% of cell area), 0.27%
port register skew, SS                 ``rx_clk`` 24.1 ps, ``hclk`` 1.8 ps
clock pin slew, TT                     23.6 ps
slew at the tile inputs, SS            worst 35.6 ps at ``u_lane3/scan_in[2]``
                                       (limit 50 ps); ``cfg_in[16]`` and
                                       ``cfg_in[17]`` 25.7 and 20.5 ps at
                                       ``u_lane0``, 14.6 ps at most elsewhere
root to tile pin, SS                   298.3 ps at ``u_lane0`` (limit 320 ps)
root to any sink, SS                   577.6 ps at a flop of ``u_lane0``
                                       (limit 600 ps), skew 93.3 ps from an
                                       SRAM clock pin
root to any sink, FF                   395.1 ps, skew 60.2 ps
flops from the pin in place, SS        252.4 to 279.3 ps over the eight tiles
flat timing                            setup +9.9 ps (SS), hold +40.0 ps (SS)
                                       and +9.6 ps (FF), both modes
top on models against flat timing      within 6.7 ps, every endpoint
tile views against extraction          within 6.3 ps, every arc
static IR drop                         1.38% VDD, 1.83% VSS (estimates)
power at TT, ``workload``              245.83 mW: internal 56.41, switching
                                       4.22, leakage 1.04, clock 4.92 mW;
                                       tiles and SRAMs 232.91 mW (estimates)
mutants, controls                      93.3% (28 of 30), 100%
coverage                               100% of lines, 99.5% of branches
spare sets, worst register distance    36, 39.4 um
scan                                   72 of 72 chains shift; capture clears
                                       5,381 registers and fails with the
                                       bypass cut (5,377 off their value)
=====================================  ======================================

The figures of power and drop rest on the typical-only SRAM model and are
estimates. The two surviving top mutants are ``cfg_cdc.sv:138`` and
``sync_2ff.sv:15``, as in release 2.4, covered only by the proofs in
``tests/cdc/``.

5 Margins
=========

Against the project's aims (plan, section 9.4): top setup +10.2 ps meets
+10 ps; hold at FF +11.2 ps (tile), +12.1 ps (top) and +9.6 ps (flat)
meets +5 ps. The tile's earliest flop misses the aim of 253 ps: 251.2 ps
alone in check-timing, 252.3 ps in the eco stage's reading and 252.4 to
253.4 ps in place. The eco stage's floor is 252 ps (``flow/lane.mk``), and
the nearest combination that it could reach read 251.9 ps before the
branch swap. Sign-off's window of 250 to 330 ps is met, and the top's
root to any sink reads 577.6 ps against 600 ps.

6 Layout
========

``runs/veranda_dfe_route.png`` and ``runs/dfe_lane_route.png`` are the
route stage's pictures of this run, scaled down to 1,000 and 450 pixels
wide with ImageMagick (``convert -resize -colors 64``).

7 The tile at four threads
==========================

``t4b`` built the tile at the default of four threads from ``b8bb295``,
whose tree differs from ``51aea6f`` in documents only. Stage times:
synthesis 58 s, global placement 278 s, placement 115 s, the tree 455 s,
routing 2,723 s, the eco stage 108 s and the views 179 s. Every database
from synthesis to ``6_final.odb``, the final netlist, the LEF and the SS
Liberty carry ``rel33``'s sha256, ``strmcmp`` finds the two GDS files
equal (they differ in the library's date only), and the eco stage's clock
report is the same line for line, with setup +12.2 ps at SS and hold
+24.1 ps (SS) and +11.7 ps (FF) after the swaps. The top and the sign-off
runs did not run at four threads.
