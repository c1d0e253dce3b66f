==============================================================
ECO 2, ERROR for addresses that name no register: release-7
==============================================================

1 Change
========

ECO 2 answers a transfer to an address above 0x7FC that names no register
(0x824 to 0xBFC and 0xC04 to 0xFFC) with the two-cycle ERROR response
(interface specification, sections 2.1 and 2.2), on release 2.1's routed top
in metal only. The RTL, model, generator and bench changes are the patches
``eco/patches/1_rtl.patch`` to ``3_bench.patch``, which ``make eco2-src``
applies to a copy. Of the released cases only ``regs`` changes, in its
``ops.hex``: its four addresses above 0x820 now expect ERROR with
``hrdata`` held. The patched bench passes its eleven runs, among them the
new ``unmapped`` run (0.84 s), and fails ``unmapped``, ``ahb`` and ``regs``
on release 2.1's RTL and on each of eight faulty slaves (ERROR on one range
only, ``hrdata`` cleared, the zero branch back, a chain word sent, and
others).

Run ``release-7`` is one ``make signoff`` in a fresh clone at commit
``16c3143``, beside the locked limits, with ``build/`` empty, at twelve
threads (``SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 make signoff
FLOW_THREADS=12``). It rebuilt release 2.1, whose files match
``eco/release-2.1.digests`` (``eco2-release-match``: all ten, GDS and SPEF
without dates), built ECO 2 on its top, signed off ``dfe_lane`` (SIGNOFF
PASS, 27 checks), then ``veranda_dfe`` (30) and ``veranda_dfe_eco2`` (31)
side by side, ran the own checks of both tops as two queues, all passing,
and exited 0 after 4 h 49 min (21:38 to 02:27, beside development runs and
two CI runs). Once both tops were signed off, the ECO's ``--release`` run
(SIGNOFF PASS, 32 checks), its ``make handoff`` (20 views, both spare
tables with the three used cells marked ``used``, ``MANIFEST``) and ``make
check-handoff-sdc`` (0.0000 ps) ran beside the own checks. The spare plan,
the final DEF and the path report are equal to those of the development
build byte for byte.

2 Patch
=======

The cone copier of ECO 1 (``eco_plan.py``) gave 64 cells added and 56
removed for the 20 changed endpoints, far more than the spare sets near the
west block hold. ``eco/scripts/eco_resub.py`` searched the 287 start nets
within ten levels of the changed endpoints against 852 divisors:

=============================================  ===============================
plan                                           figure
=============================================  ===============================
endpoints compared                             5,336
endpoints changed                              20 (``hrdata[15:0]``,
                                               ``hreadyout``, ``hresp``,
                                               ``u_ahb.state[0]``, ``[3]``)
first rewrite, by simulation                   ``_03971_`` AND ``_03961_``
                                               (not ``haddr[11]``)
Z3 on the first rewrite                        34 counterexamples
rewrite after the counterexamples              ``_03971_`` AND (``_06123_``
                                               OR ``_03968_``)
endpoints proved equal by Z3                   5,264 of 5,264
=============================================  ===============================

``_03971_`` is the word-size decode (``hsize`` equal to 3'b010),
``_03968_`` the core-hit decode and ``_06123_`` the ``STATUS`` decode. The
random patterns first accepted a rewrite that refuses every address with
``haddr[11]`` high, which Z3 rejected at 34 endpoints. Those patterns made
the second search find the rewrite above. The run of ``make eco2-plan``
gives the same plan file byte for byte.

``eco_spares.py`` mapped the OR and AND onto the spare gates' functions and
chose the spares:

=============================  ======================  =================  =================
cell                           master                  inputs             drives
=============================  ======================  =================  =================
``spare_west_0_nor2_0``        ``NOR2x1_ASAP7_75t_R``  ``_06123_``,       ``eco2_net_2``
                                                       ``_03968_``
``spare_west_0_inv_0``         ``INVx1_ASAP7_75t_R``   ``_03971_``        ``eco2_net_1``
``spare_west_0_nor2_1``        ``NOR2x1_ASAP7_75t_R``  ``eco2_net_1``,    ``eco2_net_0``, to
                                                       ``eco2_net_2``     the 3 old loads
=============================  ======================  =================  =================

The three gates lie 11 to 15 um from the centres of their connections. No
nearer set was refused by the radius rule. The whole-set reach goes from
35.2 to 40.0 um (``chain[6]_reg``), within the 40 um radius. The spare plan
was proved again at 5,264 of 5,264 endpoints. Its estimate, recorded before
the first layout run, was 3 cells in 1 set and 8 changed nets: the three new
nets, ``_03971_``, ``_03968_``, ``_06123_`` and the set's two tie nets.
No old cone is left without loads, since ``_03971_`` stays the inverter's
input.

3 Layout
========

``eco_connect.py`` took the three spares off their tie nets, cleared their
dont_touch and moved the three loads of ``_03971_`` (``_07140_/A``,
``_10962_/B``, ``_11106_/D``) to ``eco2_net_0``. The changed nets were
exactly the plan's eight, and no cell was added, removed, moved or resized.

``eco_hold_route.py`` read the connected DEF in a scratch session and made
18,631 routed nets special, with their 261,748 wire and via shapes as
special wiring. Global and detailed routing then saw only the eight changed
nets, 86 um of wire on M1 to M3, and left no DRC marker in 23 s of detailed
routing. ``eco_splice.py`` encoded their routing into the connected
database, and the top's finish stage wrote the final database, DEF, netlist
and GDS, with no filler added. The comparison with release 2.1's DEF::

    nets in the final layout      18993
    nets added                    3
    nets removed                  0
    start nets rerouted           5
      with pins changed           5
      neighbours                  0
    rerouted_nets: every net outside the changed set keeps its wiring

The longest new net is ``eco2_net_0`` (15.5 um, ``spare_west_0_nor2_1`` to
the three old loads). The rewritten decode ``_03971_`` grew from 12.5 to
17.4 um, ``_03968_`` from 1.1 to 14.5 um and ``_06123_`` from 2.8 to 17.2
um, since each now also reaches the spare set at (15.8, 58.9) um.

No hold repair was needed on the new nets. The paths through every changed
net after extraction (``make eco2-paths``, from the ECO's sign-off
parasitics) are listed below, the worst of each net over both modes.

====================  ==============================  ==================================
net                   setup at SS, func               hold at FF, func
====================  ==============================  ==================================
``_03971_``           +697.1 ps, ``hsize[0]`` to      +54.7 ps, ``hsize[1]`` to
                      ``hrdata[15]_reg/D``            ``hresp_reg/D``
``_03968_``           +517.4 ps, ``haddr[8]`` to      +30.0 ps, ``haddr[11]`` to
                      ``hrdata[15]_reg/D``            ``u_ahb.state[2]_reg/D``
``_06123_``           +491.7 ps, ``haddr[8]`` to      +56.1 ps, ``haddr[5]`` to
                      ``hrdata[15]_reg/D``            ``hrdata[0]_reg/D``
``eco2_net_2``        +491.7 ps, as ``_06123_``       +47.1 ps, ``haddr[11]`` to
                                                      ``hresp_reg/D``
``eco2_net_1``        +697.1 ps, as ``_03971_``       +54.7 ps, as ``_03971_``
``eco2_net_0``        +491.7 ps, as ``_06123_``       +47.1 ps, as ``eco2_net_2``
====================  ==============================  ==================================

The shift mode gives more setup margin (10 ns clocks) and the same hold.
The tie nets carry no timed path.

4 Timing against release 2.1
============================

The table below compares the ECO's sign-off run with release 2.1's
(``release-6``), at the same limits, by ``eco/scripts/timing_table.py``.
Every worst path of either run lies outside the changed logic, and the
figures are equal to 0.1 ps.

=====  ======  =====  ==========  ==========  =========  =========
mode   corner  check  WNS before  TNS before  WNS after  TNS after
=====  ======  =====  ==========  ==========  =========  =========
func   SS      setup  +3.3        0.0         +3.3       0.0
func   SS      hold   +41.2       0.0         +41.2      0.0
func   TT      setup  +90.3       0.0         +90.3      0.0
func   TT      hold   +16.7       0.0         +16.7      0.0
func   FF      setup  +135.5      0.0         +135.4     0.0
func   FF      hold   +0.9        0.0         +0.9       0.0
shift  SS      setup  +4655.2     0.0         +4655.2    0.0
shift  SS      hold   +41.2       0.0         +41.2      0.0
shift  TT      setup  +4842.3     0.0         +4842.3    0.0
shift  TT      hold   +16.7       0.0         +16.7      0.0
shift  FF      setup  +4955.6     0.0         +4955.6    0.0
shift  FF      hold   +0.9        0.0         +0.9       0.0
=====  ======  =====  ==========  ==========  =========  =========

The clock figures did not move, since no clock wire changed.

===========================================  ===================  ===================
figure                                       release 2.1          ECO 2
===========================================  ===================  ===================
worst clock pin slew at TT                   45.6 ps,             45.6 ps,
                                             ``request_address    ``request_address
                                             [0]_reg/CLK``        [0]_reg/CLK``
``hclk`` port register skew, SS / TT / FF    7.8 / 6.2 / 5.4 ps   7.8 / 6.2 / 5.4 ps
``rx_clk`` skew, SS / FF (``check-clocks``)  82.0 / 56.6 ps       82.0 / 56.6 ps
flat setup at SS, hold at FF                 +3.5, +0.9 ps        +3.5, +0.9 ps
wire length                                  207,790.6 um         207,839.4 um
===========================================  ===================  ===================

5 Sign-off
==========

The lines below are those of the ECO's sign-off in ``release-7``.

``frozen`` against release 2.1's final top::

    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass ports: 0 changes
    pass layer/V3 to layer/M7: 0 changes each
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

``equiv`` against the patched synthesis, with ``scan_en`` and
``test_mode`` at 0::

    pass ports: the same port bits as the synthesised netlist
    pass outputs: 387 of 387 outputs proved equal to the synthesised netlist
    pass registers: 2886 of 2886 registers' next states proved equal to the synthesised netlist
    pass clocks: 2853 of 2853 registers' clocks and edges proved equal to the synthesised netlist
    pass resets: 2853 of 2853 registers' resets and sets proved equal to the synthesised netlist
    pass macros: 2040 of 2040 macro inputs proved equal to the synthesised netlist

``structure`` on the ECO's netlist::

    pass latch: 0 unlisted latches
    pass loop: 0 unlisted combinational loops
    pass constant_output: 0 unlisted constant outputs
    pass unread_input: 0 unlisted unread inputs
    pass undriven: 0 unlisted undriven nets and pins
    pass drivers: 0 unlisted nets with drivers that can fight

The patched bench, its gate-level runs on the synthesized and final
netlists, the mutants and the coverage of the patched design pass, as do
``drc``, ``lvs``, ``routing``, ``clocks`` and ``electrical``.

6 Own checks on the ECO's top
=============================

Every own check of the ECO's top ran in ``make signoff``, beside those of
release 2.1's rebuilt top.

============================  =================================================
check                         result
============================  =================================================
``eco2-floorplan``            pass; 230 registers in every lane slice, none
                              outside
``eco2-check-cells``          pass; SLVT 1.93%, hold buffers 5.91%
``eco2-check-spares``         pass; 3 cells in use as listed, released from
                              dont_touch with live inputs, the rest tied; 34
                              of 35 sets whole, worst register 40.0 um from
                              one (``chain[6]_reg``)
``eco2-spares-bad-input``     pass; fails without ``spare_west_0_inv_0`` in
                              the list and with an unused gate of its set added
``eco2-rerouted-bad-input``   pass; the rerouted-net stop fails with
                              ``_03968_`` left out of the changed nets
``eco2-scan-shift``           pass; 72 of 72 chains
``eco2-scan-func``            pass; the patched ``regs`` case, bit-exact on the
                              ECO's netlist with random scan data, and the
                              control run with one ``scan_en`` pulse fails
``eco2-scan-capture``         pass; 0 of 5,233 cleared registers off their
                              reset value, 5,228 with the bypass cut
``eco2-xstate``               pass, on the patched RTL; both planted faults
                              caught
``eco2-check-timing``         pass; flat setup +3.5 ps (SS), hold +41.1 ps
                              (SS) and +0.9 ps (FF); views within 4.1 ps
``eco2-paths``                section 3
============================  =================================================

7 What failed on the way
========================

* The cone copier's plan (64 cells) did not fit the spares near the west
  block, which led to ``eco_resub.py``.
* The first rewrite that simulation accepted refused every address with
  ``haddr[11]`` high. Z3 found 34 endpoints where it differs, and the next
  search, with those patterns, gave the rewrite that was kept.
* ABC failed (status B) on a library of the spare gates' functions written
  as a minimal Liberty file. The mapper now uses ABC's own gate types
  (``abc -g NAND,NOR,XOR,AOI4,OAI4``) and names the spare cell of each.
* The first sign-off run, ``eco2-1``, had ``layers`` naming M1 to M7 with
  their vias. ``frozen`` failed on M1, V1, M2, V2 and M3, with the eight
  changed nets and no other net on each (for example ``layer/M1: 8 changes:
  _03968_ (VIA12 new at 14.913 58.941), _03971_ (VIA12 new at 1.377
  61.911), ...``). The layers item holds whole masks, so no routed change
  can pass it on the layers it uses. ``layers`` now names V3 to M7, and the
  ``nets_rerouted`` bound holds the rest. ``eco2-1`` also ran release 2.1's
  bench, before the bench patch existed, and failed ``bench`` and
  ``gatesim`` on the old expectations.
* In the development build, ``levels`` and ``record`` failed in ``eco2-2``,
  because the tile's sign-off run there was a copy from another folder and
  ``runs/signoff.csv`` had no row for the ECO yet. Without the tile's own
  run, ``power`` also counted the tiles by their Liberty only (85.3 mW).
  ``release-7`` signs off the tile in the same build and records the row.
* CI at ``16c3143`` failed ``signoff_status``: ``make -n`` of the ECO's
  stages in an empty tree stopped on the spare record, the scan chain
  report and the tile's views, which only the top's and the tile's stages
  write. Commit ``b5a6758`` gives those edges, with no change to any build
  output.

8 Not checked
=============

* CI at ``b5a6758`` and ``019d549`` passed 13 of 13 steps with an empty
  ``HOME``, in 37 and 38 min at low priority beside the release build. It
  was not timed alone, so its 20-minute aim is not judged here.

* The rule that an old cone keeps its connections behind its root gate is
  implemented and proved in the spare plan's netlist, but this patch leaves
  no cone without loads, so no layout has exercised it.
* Power and IR drop rest on the SRAM's typical-only view and are estimates,
  as in release 2.1.

9 Targets
=========

The figures below come from the sign-off of ``veranda_dfe_eco2`` in
``release-7`` and from the ECO's own checks. The bounds stood in the ECO's
sign-off configuration at ``16c3143`` and were set from the spare plan's
estimate before the first layout run (specification, section 11.4). Every
figure of release 2.1's targets (*Revision C and release 2.1: run
release-6*, section 10) holds for release 2.2 as well, except where this
table gives another.

======================================  ==============================  ============================================  ======================
target                                  bound                           measured                                      run
======================================  ==============================  ============================================  ======================
ECO sign-off                            SIGNOFF PASS                    SIGNOFF PASS, 31 checks; release run SIGNOFF  ``release-7``
                                                                        PASS, 32 checks
equivalence with the patched synthesis  proved                          ``equiv`` PASS; the plan proved at 5,264 of   ``release-7``
                                                                        5,264 endpoints by Z3
frozen start layout                     base layers, clock tree, pins,  ``frozen`` PASS, 0 changes                    ``release-7``
                                        pin order, outline, ports;
                                        masks V3 to M7
cells added, removed, moved, resized    0 each                          0, 0, 0, 0                                    ``release-7``
nets rerouted                           8 (the plan's estimate)         8; 0 nets outside the changed set differ      ``release-7``
                                                                        from release 2.1
spare cells                             plan's cells in use, the rest   3 in use in ``spare_west_0`` as listed; 34    ``eco2-check-spares``,
                                        tied; radius reported           whole sets, every register within 40.0 um     ``release-7``
timing against release 2.1              sign-off bars, both modes       equal within 0.1 ps: setup +3.3 ps (SS),      ``release-7``
                                                                        hold +0.9 ps (FF); paths through the changed
                                                                        nets +491.7 ps setup (SS) and +30.0 ps hold
                                                                        (FF)
clock pin slew, ``hclk`` skew           60 ps at TT; no change          45.6 ps (unchanged); ``hclk`` port register   ``release-7``
                                                                        skew 7.8 ps at SS (unchanged)
function                                the patched bench               11 of 11 runs pass (new run ``unmapped``),    ``release-7``
                                                                        also on both netlists; mutants 93.3%, lines   (gatesim)
                                                                        100%, branches 185 of 186
release 2.1 rebuilt by ``make``         checksums, GDS and SPEF         all 10 files equal (``eco2-release-match``)   ``release-7``
                                        without dates
======================================  ==============================  ============================================  ======================

10 Closed
=========

``release-7`` closed the items below.

* Release 2.2 is made (section 1): ECO 2 answers addresses above
  0x7FC that name no register with ERROR, on three spare gates of release
  2.1's routed top, with no cell added, removed, moved or resized.
* Only the changed nets are routed: eight nets on M1 to M3, and no other
  net's wiring differs from release 2.1's, which the route stage checks and
  stops on (``tests/eco/rerouted_bad_input.sh`` fails with one net left out).
* ``check-spares`` takes an ECO's list of used cells and reports the reach of
  the whole sets (40.0 um after ECO 2), and fails on a used cell that the
  list does not name (``tests/spares/eco_bad_input.sh``).
* The interface specification names the new response row with both ranges,
  and says how unused lane indices are answered.
