=================================================
Top level: grid, clock layers and a clean rebuild
=================================================

1 Runs
======

``make signoff`` was run in a fresh clone of the repository, with an empty
``build/`` folder (run ``top-clean-1``). The tile was rebuilt at six
threads and came out identical to ``lane-final-r2``: the same eco report,
views and sign-off figures. The top ran at twelve threads from the layout
stages of commit ``e62a397``. The first attempt stopped in the top's place
stage (EST-0104, parasitics not estimated again after the tie cells were
split). The fix went in as ``78a3188`` and the same command went on from
that stage. The own checks ran from ``5b6b417``, whose only change is the
flat-timing reference (section 6).

The misses of ``top-clean-1`` that a layout change can mend went into
commit ``2fd1206``, and ``make signoff`` was run again in the same clone
(run ``top-clean-2``). The tile stages were up to date and were not run
again, and the top ran from its power-grid stage at twelve threads. A run of
the same commit in the working build (``top-final-v3``) was stopped in
detailed routing, since it only repeated ``top-clean-2``. The sign-off run
inside ``make signoff`` read the pending list of ``2fd1206``, whose rows of
checks that ``top-clean-1`` had already passed were still in it, so the top
was judged again with the list of ``e2ce84f`` (run
``top-clean-2-signoff``). Commits between ``2fd1206`` and ``e2ce84f``
change only documents and the pending list.

2 Tile abstract
===============

The previous top routed for about 20 minutes a pass over the tiles and left
501 markers after two passes. The tile's abstract had been written without
``-bloat_occupied_layers``, so it held 26,000 obstruction shapes with gaps
between them on M1 to M5, and the router tried to pass through the tiles on
those layers. With the whole outline blocked on M1 to M5, the first pass
took 7.9 minutes at twelve threads, and the router reached zero markers in
its fifth pass::

    [INFO DRT-0199]   Number of violations = 3787.
    [INFO DRT-0199]   Number of violations = 155.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

3 Power grid
============

Sign-off read 11.17% of drop on VDD at the SRAMs, and 675 DRC markers of
M6.W.2. The markers were the M6 pads of the stacks from the M5 straps to the
1.6 um M8 straps, as tall as the strap. M6 and M7 now carry 0.544 um straps,
M8 and M9 carry 1.6 um straps every 5.4 um for each net, the SRAMs get
0.312 um M5 straps every 1.344 um, and the bumps lie on a 50 um grid for each
rail in three rows. Sign-off gives M6 to M9 about 0.4 ohm a square, which is
why the mesh is so dense. A scratch solve on the old routed layout (own
script, the sign-off solver's set-up) compared pitches:

==========================  =======  =======
grid                        VDD      VSS
==========================  =======  =======
previous grid               11.17%   3.96%
M6 to M9 every 10.8 um      2.55%
M6 every 10.8 um, rest 5.4  1.96%
all every 5.4 um            1.28%    1.64%
==========================  =======  =======

``top-clean-1`` then read 2.34% on VDD, because its bump columns stopped
where a whole pad still fits, 47 um short of the east edge and u_out7's
SRAM. The same scratch solve on the ``top-clean-1`` layout read 2.33% there,
and 1.25% (VDD) and 1.67% (VSS) with the columns started at x = 13 um, which
``top-clean-2`` uses.

4 Clock tree
============

The flat clock report of the previous top read the tile pins at up to
363.1 ps at SS. The trunk was routed on M4, whose default-width wire has
about 20 ohm/um, and its double-width rule broke the deck's width rules
(M4.W.3, M5.W.3, M6.W.3). Clock nets now take M6 and M7 at the default width
with double spacing. A global-route trial on the old clock tree database
read the tile pins at 290.4 to 296.0 ps at SS on M6 against 322.5 to 327.3
ps on M4. The last tree node now drives only the two tile pins.

5 Sign-off
==========

In ``top-clean-1`` the tile gave SIGNOFF PASS (25 checks) and the top
SIGNOFF FAIL, with 22 checks passed. Six of the failed checks (routing, drc,
lvs, slack, electrical and record) failed only on pending rows under which
nothing failed any more. The checks that failed on the design are given
below::

    fail port_skew/func/SS/rx_clk: 0.062025 ns (at most 0.04515),
         u_out0.u_delay.u_sram.write_address[3]_reg/CLK at 0.6252, mean 0.5631
    fail slew/func/TT: 81.78 ps (at most 60), u_cdc.request_synced_last_reg/CLK
    fail drop/VDD: 2.3439 % (at most 2), 16.4 mV at u_out7.u_delay.u_sram.u_mem

Lane 0's north tree held the west block's registers as well as the output
strip's, from the die's west edge to lane 0's SRAM, and its leaves lay 87
ps apart at SS. In ``top-clean-2`` the west block's 29 registers form a
group of their own on lane 0's branch, lane 0's north registers lie within
40 ps of each other (placement estimate), and the bump columns start at
x = 13 um. ``top-clean-2-signoff`` then gave the following::

    PASS  clocks       16 of 16 items passed, 327 s
    PASS  ir           2 of 2 items passed, 576 s
    PASS  routing      6 of 6 items passed, 616 s
    SIGNOFF PASS veranda_dfe: 29 passed; not applicable: lock, frozen, antenna, faults, record

=====================  =============  ===============  ===============
figure                 previous top   ``top-clean-1``  ``top-clean-2``
=====================  =============  ===============  ===============
setup, SS              +16.3 ps       +3.8 ps          +5.9 ps
hold, FF               -20.3 ps       +0.5 ps          +1.1 ps
router markers         501            0                0
DRC (judged rules)     841            0                0
LVS shorts             7              0                0
slew misses            19 pins        0                0
port register skew     within 45 ps   62.0 ps          35.8 ps
clock pin slew, TT     within 60 ps   81.8 ps          48.0 ps
IR drop, VDD           11.17%         2.34%            1.25%
IR drop, VSS           3.96%          1.64%            1.68%
hold buffers (area)    5.77%          8.10%            7.98%
power                  229 mW         229.7 mW         229.8 mW
=====================  =============  ===============  ===============

The drop figures rest on the SRAM's typical view and are estimates. The DRC
deck ran on 203 of the die's 1,014 windows, as sign-off draws them. Hold
buffers are 7.98% of the cell area, 0.02 points under the limit: hold repair
at global route now works to 15 ps, because extraction had read FF hold 17
ps worse than the estimate, and the SRAM clock lead that would spare buffers
at the SRAM inputs is not reached (the SRAM pins sit on leaf nets).

6 Own checks
============

The flat-timing sessions now read the SDC with the tiles' registers left out
of the port budgets' mean arrival, as sign-off does on the tile models. With
the tiles' flops in it, the flat reference was 24 ps later and every port
path moved by that much (func SS setup read -11.0 ps on the old top, +11.0
ps with the fix).

The own checks of ``top-clean-2`` are listed below.

==================================  ===============================  ======
check                               figure                           result
==================================  ===============================  ======
floorplan, both levels              channels 7.9 um, pins matched    pass
cells, tile                         SLVT 0.01%, hold buffers 0.81%   pass
cells, top                          SLVT 0.37%, hold buffers 7.98%   pass
scan shift                          8 of 8 (tile), 72 of 72 (top)    pass
four-state reset                    no unknown control output        pass
flat timing                         FF hold -6.7 ps at SRAM data     fail
tile views against extraction       clock to output 41.4 ps early    fail
top on models against flat          482.3 ps at u_lane7/scan_in[2]   fail
clock report, SS                    root to any sink 601.2 ps        fail
==================================  ===============================  ======

At SS the clock report reads the tile pins at up to 297.6 ps (363.1 ps on
the previous top), the tiles' flops 269.3 to 300.0 ps after their pins
(281 to 311 ps before, when the last node also drove the lane taps), and
skew over the whole domain at 67.1 ps (129.1 ps before). One top register
reaches 601.2 ps.

7 Left open
===========

- ``make signoff`` printed SIGNOFF FAIL for the top because the clone's
  pending list was that of ``2fd1206``. ``top-clean-2-signoff`` judged the
  same files with the list of ``e2ce84f`` and gave SIGNOFF PASS.
- The view fix (the SPEF read again before ``write_timing_model``) was tried
  in a scratch folder only. It changes the tile's views, so the top must be
  rebuilt on them.
- The record check was N/A in both runs, since ``--record`` wrote the
  figures. A later run without it compares against them.
