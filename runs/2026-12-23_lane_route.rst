=================================================
Lane tile: routing trial
=================================================

1 Run
=====

``make lane-route`` ran on the four-tap tile after its clock tree
(``4_cts.odb``, 39,616 cells, 4,866 um2), at four threads, with signals on
M2 to M5 and the clock on M4 and M5. The first attempt stopped ahead of
detailed routing, because this OpenROAD release refuses the router's own
layer options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The router now takes its layers from ``set_routing_layers``, which the stage
sets from ``SIGNAL_LAYERS`` and ``CLOCK_LAYERS``.

2 Global route
==============

The layer adjustments of 0.35 on M2, 0.25 on M3 and 0.2 on M4 and M5 left no
overflow. The router's table is given below.

=====  ========  =======  =====  ========
layer  capacity  demand   usage  overflow
=====  ========  =======  =====  ========
M2     189,999   119,002  62.6%  0
M3     305,703   151,266  49.5%  0
M4     236,691   80,233   33.9%  0
M5     226,779   19,333   8.5%   0
=====  ========  =======  =====  ========

Timing with global-route parasitics and the repair that followed are listed
below. ``check_antennas`` found no violation, as the technology LEF has no
antenna rules.

==================  =========  ==========  =======  =======
step                WNS SS     TNS SS      hold SS  hold FF
==================  =========  ==========  =======  =======
after the tree      +9.9 ps    0.0 ps      +18.0    +15.0
after global route  -36.4 ps   -2,082 ps   +18.7    +12.0
after repair        -0.9 ps    -0.9 ps     +30.8    +15.0
==================  =========  ==========  =======  =======

3 Detailed route
================

The first pass took 17 minutes and left 10,624 markers, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    678      0    143      0     46      0      0
    Metal Spacing      235    283      0    545      0     79      0      4
    Recheck              2   1670      0   1031      0    259      0     12
    Short                0    944     28    163      4    106      2      2
    eolKeepOut           0   3651      0    452      0    201      0      0

The router was converging. The second pass ended at 1,708 markers after 19
minutes, and the third stood at 1,605 after 40% of the die. The run was
stopped there, 57 minutes in, because the four-tap netlist had been replaced
by the two-tap one and the timebox had ended. M4 and M5 carry a
third and a twelfth of their capacity while M2 carries two thirds, so the
next run moves wire up with adjustments of 0.5 on M2 and 0.35 on M3, and is
judged by the first pass's marker count against the 10,624 here.

4 Unchecked
===========

The eco, finish and views stages have not run on a routed database. The
finish stage ran once on the placed tile in a scratch folder, where every row
was filled (580,382 sites) and the GDS kept its vias on V1 to V4.
