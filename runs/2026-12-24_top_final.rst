=================================================
Top level: clock tree, routing and sign-off
=================================================

1 Runs
======

The top was built from its RTL to GDS on the views of the signed-off tile
(``lane-final-r2``), at four threads up to the clock tree and ten threads
for routing. Two trials on the views of the clocked tile
(``TILE_SOURCE = cts``) came first, and one run on the final views
(``top-final-v1``) was stopped in detailed routing. The deciding run is
``top-final-v2``.

2 Clock tree
============

The first trial let the tree builder take each lane's registers on one tap.
It split a tap whose sinks lay both north and south of the tile row and left
a clone with 70 registers and no tree, so one lane's registers reached
1,188.9 ps. Each lane now has a south and a north tap. The placer also moved
output registers of lane 7 as far west as x = 49 um, pulled by the core
reset. Fences for the lane columns made global placement stop (RSZ-2008
when timing-driven, GPL-0305 otherwise), so each register now goes to the
nearest tap on its side, and the reset synchronizer is held in the middle of
the output strip.

With LVT trunk buffers the tile pins were reached in 335.6 to 356.6 ps at
SS with placement parasitics. The trunk's buffers are most of that delay,
so they are SLVT now, and the pins are reached in 300.5 to 303.8 ps. The
figures of ``top-final-v2`` at SS with placement parasitics are given below.

=========================  ================  ==================
sinks                      SS                note
=========================  ================  ==================
tile clock pins            300.5-303.8 ps    eight pins, 3.3 ps apart
lane registers, south      576.7-587.0 ps    feeder flops
lane registers, north      513.5-615.7 ps    output strip and SRAM pins
tile flops (view figures)  564.0-596.4 ps    pin plus 263.5-292.6 ps
=========================  ================  ==================

The north registers reach 615.7 ps at most, over the 600 ps limit, in this
estimate. The SRAM clock pins were meant to be clocked 80 ps ahead of their
lane, but the lane trees have only two or three levels, and the highest net
of each branch lies 15 ps ahead at best.

3 Hold
======

In the trial, hold repair used 3,260 buffers, 10.6% of the top's cell area,
and stopped at the buffer limit (RSZ-0060) with -16.0 ps left at SRAM data
pins. Two thirds of the buffers sat in chains on the 512 FFE inputs, whose
minimum delay is 0 ps, with a margin of 15 ps. The margin is 5 ps at the top
now, and the kit's delay cells (HB1xp67 to HB4xp67) are released for hold
repair only. The run's hold buffers take 5.2% of the cell area (1,235 in the
functional session, 512 more in the shift session).

4 Routing
=========

Global routing uses 3.7% of the top's capacity and has no overflow. The
first detailed-routing pass over the tile abstracts reached 20% after 5.7
minutes at four threads, so the router is capped at four passes, and
markers that it leaves are for sign-off's DRC.

Global route read setup at -89.9 ps (TNS -2,404 ps) on the FFE error-sign
registers and hold at +29.9 ps (SS) and +0.5 ps (FF) after repair. Setup
repair at global route ran for over a quarter of an hour without finishing
its first pass, so the stage now leaves setup to the eco stage's threshold
swaps. The first detailed pass took about 20 minutes at 14 threads and left
3,356 markers, and the second left 722. The stage stops there.

5 Extraction, ECO and sign-off
==============================

Extraction read setup at -10.2 ps, which ten threshold swaps took to +14.7
ps, and hold at +9.1 ps (SS) and -17.0 ps (FF), which the eco stage does not
repair. The GDS streamed with the tile's GDS in place and the SRAM as an
empty abstract. ``signoff run signoff/veranda_dfe.toml`` then gave SIGNOFF
FAIL with 22 checks passed. Its failing items are listed below::

    hold/func/FF   -0.020323 ns, scan_in[67] to u_out0.u_erasure/word_decision[8]_reg/SI; 427 of 7036 endpoints miss
    drop/VDD       11.17 % (at most 2), 78.2 mV at u_out7.u_delay.u_sram.u_mem
    slew/func/SS   19 pins over; worst _11505_/A 4.295 ns (at most 0.32)
    routing        501 router markers, 23 shorts
    drc            841 violations, 675 of them M6.W.2
    lvs            7 shorts
    structure      16 constant outputs, 19 unread inputs not listed
    crossings      726 crossings with no [[crossing]] entry

The check passed for bench, gatesim, equiv, rtl, coverage, mutants, clocks,
sdc, constrained, exceptions, corners, parasitics, macros, grid, placement,
power (229.3 mW) and the rebuilt feed points. The shift simulation passes 72
of 72 chains on the final netlists, and flat timing reads func SS setup -11.0
ps and func FF hold -6.7 ps.
