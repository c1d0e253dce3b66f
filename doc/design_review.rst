==========================================
Veranda-DFE design review
==========================================

1 Findings
==========

The plan was checked against the requirements with concrete cases worked
through the budgets, the floorplan, the clocks and the design's own hazards. Each finding below was fixed in the
specification before the RTL was written, and each names the testbench run
(``+test=NAME``) or flow run that covers it.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
R1    high      Clock gates that ignore reset and           Coefficient gate opened by adaptation, reset     four-state reset simulation,
                firmware writes leave the tap positions     and any coefficient write, and held open one     ``adapt``
                unknown after power-up, lose a write made   more cycle. Configuration gate opened by the
                with adaptation off, and leave the          write strobe and by reset.
                speculative thresholds one step behind
                when adaptation stops.
R2    high      The delay-line SRAM has no reset, so        Word valid kept in 64 flops cleared by reset.    ``resets``, ``workload``
                stale words reach ``fec_valid`` after       The project's own 1R1W model of the SRAM,
                power-up or a reset in mid-traffic.         which starts from random contents.
R3    high      At SS with RVT cells F2 and F3 each need    Work spread over the four loop stages.           placed tile timing at SS
                about 1 ns, and closing them with SLVT      Reliability split over F5 and F6.                (``runs/``)
                would exceed the 25% cap.
R4    high      Root to far tile pin of about 720 um        West block narrowed so the far pin is about      top clock-tree run
                gives 580 to 675 ps root to flop.           640 um away. Top budget of 320 ps with wire-
                                                            balanced drops, tile tree built to 250 to 265
                                                            ps, checked at SS and FF.
R5    high      A core reset clears one toggle of the       Either reset idles both halves through           ``cdc``
                crossing and the last request runs again    synchronized resets, and detectors follow the
                after release. A fabric reset alone leaves  far toggle while in reset.
                ``cfg_master`` waiting for ever.
R6    medium    Hop-count addressing makes every tile       A tile acts only on an unanswered word with      ``regs``
                past the target act on a word.              hop zero and sets its response bit.
R7    medium    A tap at position 63 needs at the LMS       The decisions selected in F1 travel with the     ``reflect``
                stage a decision that has left the          word to the LMS stage.
                history.
R8    medium    A partial FEC symbol followed by a valid    The first invalid word flushes the partial       ``gaps``
                gap waits 86 cycles or for ever.            symbol, zero-padded and erased.
R9    medium    One ``ffe_valid`` pin feeding eight         One valid flop beside a centred pin, driving     placed top timing at SS
                feeder flops across 600 um cannot meet      every tile over a full cycle.
                the 225 ps input window.
R10   medium    Port budgets counted from the clock pin     Budgets counted from the mean clock arrival      sign-off port budgets and
                miss by 200 to 390 ps once the port         at the port registers (``at_mean_arrival``),     port skew
                registers sit on a 560 ps tree.             port registers balanced to one arrival.
====  ========  ==========================================  ===============================================  ============================

2 Second review
===============

A second reading of the plan found the cases below. Each held for the plan as
it then stood, and each is fixed in the specification.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
S1    high      A reset of one side flips its toggle, and   Each side acts on a toggle change three cycles   ``cdc``, swept over every
                the far side may see the flip before it     after detecting it and discards it when the      ``hclk`` cycle of a
                sees the reset. The slave then answers      far reset has been seen in that window.          transfer, and
                OKAY for a lost write, or the core                                                           ``make bench-settle``, with
                replays an old payload.                                                                      synchronizers that settle
                                                                                                             one edge late at random
S2    high      The slave, released two edges after         ``hresetn`` is released synchronously by the     ``ahb``
                ``hresetn``, loses an access made in the    system, and the slave uses it directly as a
                first cycle and answers it OKAY.            synchronous reset.
S3    medium    Burst flags of invalid words erase up to    A word with its valid bit low never raises a     ``gaps``
                62 good words before them.                  burst flag.
S4    medium    The 64-word history at the delay-line       ``erase_fwd`` (0 to 63) is a down-counter at     ``gaps``
                input no longer holds the words before      the delay-line output.
                the one leaving, so ``erase_fwd`` has no
                data.
S5    medium    A threshold that moves between the          The tap 1 and thresholds that made a decision    ``workload``, ``gaps``
                decision and the reliability stage gives    are carried with the word, so the reliability
                a large reliability for the weakest         never reads the live registers.
                decision.
====  ========  ==========================================  ===============================================  ============================

3 Review after trial placement
==============================

The trial placement changed the tile's size, so the floorplan and the clock
budget were checked again. The case below holds for the design as placed and
stays open until the top's clock-tree run.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix or reason for none                           test or run
====  ========  ==========================================  ===============================================  ============================
T1    high      The tile is 87.6 um wide, not about 75,     The trunk's buffers are SLVT, which the          ``closure-1`` clock stage
                so the far tile's clock pin is about 733    placement estimate reads at 300.5 to 303.8 ps    and ``make check-clocks``
                um from the west pin against the plan's     to the eight pins. The tile tree's earliest      (``tools/clock_report.py``)
                640. At 35 ps per 100 um the trunk needs    flop is set 252 ps after extraction, and its     at SS and FF
                about 33 ps more than the 320 ps budget,    latest is then 292.6 ps, so the margin to 600
                so root to flop reaches 603 to 618 ps       ps is small. With clock nets on M6 and M7,
                against the limit of 600.                   flat and extracted, the pins are reached in
                                                            up to 297.6 ps and the latest flop in 601.2
                                                            ps at SS (``top-clean-2``), 1.2 ps over.
                                                            After case C1 the pins are reached in 294.8
                                                            ps and the latest flop in 572.0 ps
                                                            (``closure-1``).
====  ========  ==========================================  ===============================================  ============================


4 Review at closure
===================

The first signed-off layouts left four of the project's own checks open and
the top's hold buffers at the limit. Each case below changed the design or
its views, and each names the run that covers it. The figures come from run
``closure-1``, the rebuild by ``make signoff`` in a fresh clone described in
the run record *Closure: clocks, SRAM lead and timing views*.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
C1    high      The tile's gated registers were clocked 11  Each clock gate hangs on the tree at the net     ``closure-1`` tile clock
                to 19 ps after its free ones, so its skew   that brings its registers' mean nearest the      stage and ``make check-
                was 29.1 ps and its latest flop 292.6 ps    free registers' mean, and the last two root      clocks``
                after the pin, which took root to any flop  delay buffers land the earliest flop on its
                1.2 ps over 600 ps.                         floor. Tile skew 15.9 ps, latest flop 266.6 ps,
                                                            root to any flop 572.0 ps at SS.
C2    high      The SRAM clock pins sat on leaf nets, 1 to  Each SRAM takes its clock from a feed buffer     ``closure-1`` top clock
                21 ps after their registers, so the tile's  beside its lane's delay chain and a driver       stage, ``make check-flat-
                results missed the SRAM's 50 ps hold by     beside its pins, on the chain net nearest 60 ps  timing`` and ``make check-
                6.7 ps at FF in flat timing, and hold       ahead at SS: 54.4 to 62.8 ps. Flat hold +2.3 ps  cells``
                buffers took 7.98% of the top's cell area.  at FF, hold buffers 5.54%.
C3    high      The tile's views took the late path to      The views are written from the extraction read   ``make check-view-match``
                each output for early analysis too, kept    again with no port load, at a 20 ps slew on
                the port loads in the reduced nets and no   every input, with checks measured with the
                derate in their checks, so they missed the  tile's derates and an early twin to each clock-
                extraction by up to 41.4 ps.                to-output arc. Every arc is within 4.3 ps.
C4    high      The top on the tile's views differed from   Each view input carries a 50 ps slew limit,      ``make check-model-match``
                flat timing by up to 482 ps at scan inputs  which the top's repair meets, and OCV counts     and the bad-view test in
                driven over 700 um of top wire, and by      once on every path through a tile (C3). The      ``tests/timing/``
                over 15 ps at 2,517 endpoints.              last 32.2 ps, at 99 cfg_in pins, lay in the
                                                            check: flat timing took a tile pin's slack
                                                            from its inner leaf pins, whose required time
                                                            holds the reconvergence credit of a path
                                                            inside the tile. It now takes the worst path
                                                            through the pin. Setup within 6.8 ps, hold
                                                            within 6.0 ps on every endpoint
                                                            (``release-1``).
C5    medium    A 93-load select net in the tile left 23    Placement repair splits nets above 32 loads.     ``closure-1`` tile sign-off
                pins at up to 330.8 ps once routed, over                                                     (electrical)
                the 320 ps limit at FF.
====  ========  ==========================================  ===============================================  ============================

5 Review of ECO 1
=================

ECO 1 adds the ``LANEERASE`` register to the released top as a functional
ECO on its routed layout. Its change was worked through the erasure marking,
the register crossing, the frozen-layout check, the rebuild of release 1.1
and the scan ports before the patch was written. The findings are listed
below.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
E1    high      A force applied at the output registers     The force is a word mark in ``erasure_mark``,    ``+test=laneerase`` of the
                misses ``held_erase``, so after a clear a   beside the burst marks, so ``held_erase``        patched bench, with the RTL
                slot that holds bits of a forced word goes  carries it into the next word's first slot.      mutant that forces at the
                out unerased.                                                                                output registers
E2    high      An effect counted from the chain access     The effect is counted from the register's own    ``+test=laneerase`` and the
                has no reference, since erasure accesses    ``rx_clk`` edge, which the interface             landing-edge monitor run
                never use the chain, and counted from the   specification bounds from the data phase. The
                bus completion it drifts with the clock     bench's vectors take that edge and the monitor
                phase.                                      run checks it at the register.
E3    medium    A frozen table that keeps ``placement``     ``except`` lists the new flops, every removed    ``signoff run`` of
                fails on every removed start cell.          start cell and the renamed register under both   ``veranda_dfe_eco1``
                                                            names, as ``eco/scripts/frozen_table.py``        (frozen, rebuilt) in
                                                            writes them from the plan; filler counts as no   ``release-3``: 0 changes
                                                            change. Sign-off compares the committed table    beyond the exceptions
                                                            with the one built.
E4    medium    GDS and SPEF carry dates, so their          They are compared without their dates (GDS       ``tools/dateless_digest.py``
                checksums differ on every rebuild.          record by record without library and structure   in ``make
                                                            dates, SPEF without ``*DATE``).                  eco1-release-match``
E5    medium    Scan exists only in the netlists, so an     A gate-level run drives random ``scan_in``       ``make scan-func`` on the
                RTL assertion on the scan ports cannot      values in the functional mode and must leave     release 1.1 and ECO netlists
                fail.                                       every output bit-exact, and a control run that
                                                            raises ``scan_en`` for one cycle must fail.
====  ========  ==========================================  ===============================================  ============================

6 Review of revision B
======================

Revision B carries the ``LANEERASE`` register in its sources, so the top is
synthesized again and its register names come from that synthesis. Each
case below names the test or run that covers it.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
B1    high      Synthesis names the flops of request        The payload set and sign-off's qualified         ``tests/constraints/``
                address bits 9 and 3 after the              crossing name both flops as synthesis names      ``payload_count.sh`` on the
                ``cfg_master`` wires that they feed         them, and the constraints stop unless the set    revision B netlist: 27 in
                (``u_master.erase_access_reg``,             holds exactly 27 registers (write, ten address   the flow's reading and both
                ``u_master.lane_access_reg``). A payload    and sixteen data bits).                          modes, and a stop with one
                set without them times their hclk to                                                         payload register renamed.
                rx_clk paths as synchronous and leaves                                                       In ``release-4`` and
                                                                                                             ``release-5`` sign-off's
                them out of the crossing.                                                                    crossings pass (7 of 7), and
                                                                                                             no payload path misses.
B2    high      The core reset reaches each region through  The model clears the top at the second           ``make bench``: 10 of 10
                a fan-out register without reset, so the    ``rx_clk`` edge of the reset and the tiles at    runs pass, ``resets`` with
                top clears one edge later, words at the     the third, drops the words of the first three    4 first accesses, ``cdc``
                FFE ports in the first three cycles after   cycles after the release, and sees the core in   with 186 trials. ``make
                the release are lost, and the fabric side   reset on ``hclk`` one cycle later. ``resets``    bench-landing`` 37 of 37
                sees the core in reset one cycle later. A   adds resets from a random state, both resets     writes, ``make
                model, vectors or four-state check on the   held together and an access in the first         bench-settle`` 4 of 4.
                old edges would pass a wrong reset.         ``hclk`` cycle after each release. ``cdc``       ``make xstate`` passes, and
                                                            sweeps the core reset and both resets over       both planted faults fail.
                                                            every ``rx_clk`` cycle of a transfer, and the    Mutants 28 of 30 and 20 of
                                                            four-state check judges outputs from the         20 (control), coverage 100
                                                            second edge.                                     % lines, 99.5 % branches.
                                                                                                             ``scan-func`` passes in
                                                                                                             ``release-4`` and
                                                                                                             ``release-5``.
B3    low       The timing ECO stage swapped only while     The stage swaps on paths below +10 ps until the  ``release-4``: the tile met
                setup was negative and only on paths at     worst setup slack at SS reaches +10 ps, skips    the aims without a swap. The
                or below 0 ps, so it stopped just above     spares, stays within the SLVT share and takes    top stopped at -8.1 ps with
                zero, and the top's hold margin of 5 ps     back swaps that lower hold. The top's hold       no cell left to swap (chain
                read 2.5 ps once extracted.                 margin is 15 ps, as far as the 8% limit allows   return on M2), +1.3 ps of FF
                                                            (trials at 5, 10 and 15 ps). After               hold. ``release-5``: setup
                                                            ``release-4``, global routing assigns critical   +10.0 ps at SS after 1,147
                                                            nets by resistance, and the stage swaps hold     swaps, FF hold +2.8 ps (top)
                                                            paths below +5 ps to slower flavours where       and +2.7 ps (flat) after two
                                                            setup keeps 40 ps.                               hold swaps, skew 93.1 ps.
                                                                                                             The hold aim is missed, run
                                                                                                             record of ``release-5``,
                                                                                                             section 7.
B4    medium    Spare gates placed with the netlist would   The sets go in after the place stage's tie       ``make check-spares`` on the
                each get a tie cell of their own from       repair, with the tie cells and tie nets          final database of each
                ``repair_tie_fanout``, and repair could     dont_touch and the sets FIRM. The spare          level (passes in
                resize or buffer them, so a metal-only      table is written from the final database.        ``release-4`` and
                                                                                                             ``release-5``).
                change would find them scattered or                                                          ``tests/spares/``
                changed.                                                                                     ``bad_input.sh`` fails on a
                                                                                                             moved and an untied spare.
                                                                                                             ``signoff run --only logic``
                                                                                                             on the placed databases with
                                                                                                             spares: equiv and crossings
                                                                                                             pass.
====  ========  ==========================================  ===============================================  ============================

7 Review of revision C
======================

Revision C fixes each lane's erasure configuration registers in its output
slice, checks the lane slices at placement and checks the test-mode reset
bypass at gate level. Its cases are numbered C1 to C5 within this section,
apart from those of section 4. Each names the test or run that covers it.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
C1    high      A copy register between ``cfg_master`` and  No copy and no change to the RTL or the          Trial placement
                lane 7's window decode turns each of the    interface edges. The floorplan stage fixes each  ``revc-place-6`` and
                13 nets into two in series. Their total     lane's 13 configuration registers in its output  ``release-6``: every lane's
                length is the same wherever the copy sits   strip, found by their synthesized names, and     marks within 15 to 27 um
                between x = 15 um and the decode, so the    their loads are drawn to them.                   (lane 7 at 720.9 to 741.0
                decode and the 64 marks are still pulled                                                     um, against 80.7 to 281.6
                west with the same force, and up to 13                                                       um in ``release-5``), 230
                copies per lane fall outside the slice                                                       registers in each slice and
                that the new check tests.                                                                    none outside; setup +10.4 ps
                                                                                                             at placement and +26.8 ps
                                                                                                             extracted on the read-back
                                                                                                             to ``ack_data``.
C2    high      Placement regions over the slices would     No region fences. A register that still strays   ``release-6``:
                cover every site of both strips east of     is traced to what pulls it: a scan enable        ``floorplan_top_place`` and
                the west block. The detailed placer keeps   buffer kept from 63% overflow (lane 7), and      ``floorplan_top`` pass;
                ungrouped cells off a region's sites, and   lane 0's word valid pipeline spread through its  ``tests/floorplan/``
                the resizer's buffers, the sample port      SRAM. The scan enable net stays unbuffered       ``bad_input.sh`` fails on a
                buffers, the FEC output buffers, the hold   through global placement, and cells past their   register moved into the next
                buffers and the spares are ungrouped, so    SRAM's centre are mirrored back.                 slice and on a configuration
                they either fail to legalize or move up                                                      register moved into the west
                to 750 um, onto the worst setup path.                                                        block; ``check-spares``
                                                                                                             passes (35 sets).
C3    medium    A bench run that drives ``test_mode`` to    No bench run. The specification states capture   ``release-6``: ``make
                reach the ``reset_sync`` bypass also        and its reset edges (``doc/plan.rst``, section   scan-capture`` passes, 0 of
                raises ``scan_en``, as the shift mode       10.4). The scan script checks the bypass at      5,233 cleared registers off
                gives both. In the netlist every flop then  gate level on the top's final netlist with the   their reset value; with the
                takes its scan input, so the run differs    tiles inside, and fails with the bypass cut.     bypass cut 5,228 are off, in
                between RTL and netlist and sign-off's      The RTL branch stays uncovered and is listed.    27 of 27 regions. The
                gate-level runs fail.                                                                        bench's gate-level runs pass
                                                                                                             unchanged.
C4    low       The model's self-test and the vector        Moot after C1: the edges do not change.          CI's model and vector steps
                generator assert the landing edge at                                                         unchanged.
                ``E + 3``, so a copy one edge later would
                stop ``model_test`` and the vector build.
C5    low       A reset on the copies changes no output,    Moot after C1: there is no copy.                 None.
                since the held erasure bit is used only
                after a valid word has replaced it.
====  ========  ==========================================  ===============================================  ============================

8 Review of ECO 2
=================

ECO 2 answers addresses above 0x7FC that name no register with ERROR, on
release 2.1's routed top with its spare cells (``doc/plan.rst``, section
11). Its cases are numbered F1 to F5 within this section. Each names the
test or run that covers it.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
F1    high      The changed nets lie in the AHB corner of   Only the changed nets are routed, in a scratch   ``release-7``: 8 nets changed,
                the west block, where ``clknet_0_hclk``     session from the connected DEF where every       0 neighbours rerouted
                runs. The incremental router reroutes       other routed net is special wiring, and their    (``rerouted_nets.py
                neighbours and clock trunks (ECO 1 moved    routing is spliced back. The finish stage stops  --strict``); ``frozen``
                141 nets, 116 of them clock nets, and an    when any other net's wiring differs from         reports ``nets_rerouted`` 8
                ``hclk`` leaf rose to 61.2 ps at TT), and   release 2.1's. ``tests/eco/                      and no change on V3 to M7;
                a metal-only change has no driver swap to   rerouted_bad_input.sh`` sees that stop fail      ``clocks`` and
                repair a clock slew or skew miss.           with one changed net left off the list.          ``electrical`` pass.
F2    medium    A replaced cone of two gates with both      Only the root gate's output leaves the live      ``release-7``: ``structure``
                outputs disconnected leaves the inner       net (``eco_connect.py`` and the spare plan's     passes on the ECO's netlist.
                gate's input on an undriven net, which      proof both take it off), and the gates inside    The patch replaces no cone:
                the four-state check cannot see.            keep their connections.                          the old word-size decode
                                                                                                             stays the inverter's input,
                                                                                                             so the rule is not reached
                                                                                                             by this change.
F3    medium    The AHB part of the west block has one      Each spare comes from the nearest set whose      ``release-7``: ``check-spares``
                spare set, so using it would leave AHB      loss keeps every register within 40 um of a      on release 2.1's top passes
                registers without a whole set within 40     whole set, by ``spare_cells.whole_set_reach``,   (35.2 um); on the ECO's top
                um and fail ``check-spares`` on the ECO's   the function that the check uses, with the       3 cells in use as listed,
                top.                                        candidate marked used. On the ECO's top the      34 whole sets, 40.0 um;
                                                            check holds every set in place, the cells in     ``tests/spares/
                                                            use to the plan's list and the rest tied, and    eco_bad_input.sh`` fails
                                                            reports the reach of the whole sets.             without a used cell and
                                                                                                             with an unused one.
F4    medium    The lane register section called indices    The response table's new row names addresses     Bench run ``unmapped``:
                of floating taps at or above                above 0x7FC that name no register, with both     ERROR at both ranges and
                ``FLOAT_TAPS`` unmapped, so a bench         ranges. The lane section says that unused        their edges, OKAY and 0 at
                written from the new ERROR row would        indices get OKAY, ignore a write and read 0.     every unused index of lanes
                expect ERROR at 0x030, which the RTL                                                         0 and 7, with writes that
                sends to tile 0.                                                                             change nothing.
F5    low       With the new refusal term, the IDLE         The patch removes the zero branch.               ``release-7``: lines 543 of
                state's read branch is reached only on a                                                     543, branches 185 of 186
                ``STATUS`` read, so its zero branch could                                                    (the ``reset_sync`` bypass
                                                                                                             of section 7, C3), mutants
                                                                                                             28 of 30 (the two survivors
                                                                                                             of release 2.1).
                never be taken, and its mutant could not
                be killed.
====  ========  ==========================================  ===============================================  ============================

9 Review of revision D
======================

Revision D opens the input window of the FFE feeder registers with a clock
lead, keeps scan hops within one clock tap, gives each hold path of the eco
stage its own floor and runs CI side by side (``doc/plan.rst``, section 12).
Its cases are numbered D1 to D4 within this section. The runs named in the
table are development runs of ``runs/2026-12-27_revision_d.rst``. Release
2.3 (run ``release-10``, section 10) carries revision D: its port registers
lie within 30.1 ps of the mean (D1), and the FFE inputs read hold +5.2 ps at
FF and setup +9.9 ps at SS in sign-off (D2).

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
D1    high      The port budgets count from the register    The lead is derived against the mean as          ``revd-1``: the tree stage
                nearest the mean arrival of the top's       sign-off recomputes it (specification, section   read the feeder slices -18.1
                ``rx_clk`` registers. A lead on the         12.2). The tree stage reports each feeder        to -26.3 ps from the mean at
                feeder taps moves that mean, so the         slice's arrival, every port register's offset    SS; extraction read -47.9
                inputs gain less than the lead and the      from the mean at SS, TT and FF and the           ps, and sign-off's port
                other port registers drift towards the      domain's skew. ``[[timing.offset]]`` is not      register check failed.
                45.2 ps window.                             used.                                            ``revd-2``, with the feeder
                                                                                                             strip's taps on a driver of
                                                                                                             their own: -31.9 ps, check
                                                                                                             passes. Open until the
                                                                                                             release run.
D2    medium    Hold repair worked to +15 ps by the         The classes that the lead touches are judged     ``revd-2``: FFE inputs
                global-route estimate, and extraction       at global route against aim plus gap, and        +16.7 / +18.5 ps at global
                read a hop between taps 11 ps lower. With   reported by the tree, route and eco stages.      route, +22.5 / -1.7 ps
                the lead the FFE inputs are timed between   The route stage holds the FFE inputs to +25 ps   extracted (gap 20 ps, the
                clock paths that share only the trunk.      at FF by the estimate.                           north taps read up to 38
                                                                                                             ps early). ``revd-3``:
                                                                                                             +25.0 ps at global route,
                                                                                                             +1.1 ps in sign-off, setup
                                                                                                             +10.0 ps. Open.
D3    medium    CI was timed beside a release build.        Not taken as a change of aim. CI is timed        CI timed alone on an idle
                                                            alone, with each step's time and start.          machine (run record,
                                                                                                             section 8).
D4    low       A single hold floor fails one way or the    Each hold path has its own floor, the lower of   ``revd-eco-21``: release
                other.                                      its hold before the swaps and +5 ps at FF. The   2.1's routed top +7.3 ps
                                                            stage reports swaps kept and undone and the      (was +4.4 ps), 45 undone
                                                            paths that stopped it.                           (was 600); ``revd-1``:
                                                                                                             +10.0 ps, none undone.
                                                                                                             With delay cells swapped
                                                                                                             the release 2.1 layout
                                                                                                             ended at -12.1 ps (open).
====  ========  ==========================================  ===============================================  ============================

10 Review of revision E
=======================

Revision E mends three faults at their causes and lays out both levels
again. The threshold adaptation becomes an adaptation of level targets with
thresholds midway between them (specification, section 2.4), the request
toggle of the configuration crossing is cleared from the fabric reset status
(section 5.2), and the shift mode times ``scan_en`` (section 7.3). Its cases
are numbered E1 to E5 within this section.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
E1    high      A threshold moved only by the error signs   Eight level targets, each adapted by sign-sign   ``make bench-recovery``:
                of the two levels beside it, taken against  LMS from the symbols decided at its own level.   512-word noise burst,
                centres that the thresholds bound           The error sign is taken against the target of    256-word burst at
                themselves. After 512 words of noise the    the decided level, and each threshold is the     ``mu_thr`` 3, and a
                thresholds locked crossed or with a         midpoint of two targets, so noise moves a        13,649-word loss of signal
                squeezed region, and 6 to 8 of 8 lanes      target only inside its own region. ``LVLk``      as noise and stuck low.
                kept deciding 23% to 70% of symbols wrong   registers hold the targets, ``THRj`` reads the   Old rule: 6 to 8 of 8
                on a clean signal.                          threshold.                                       lanes wrong in both draws;
                                                                                                             new rule: no error in 64
                                                                                                             lanes. Model test
                                                                                                             ``test_burst_recovery``.
E2    high      ``hresetn`` cleared the request toggle      The toggle is cleared from the registered        ``tests/cdc/fabric_reset_skew.sh``:
                from the pin while the reset status was a   status, so it changes on the status's edge or    a request during the reset
                second flop on the pin. An asynchronous     later. The plan, the reset length and the        at 70 of 90 phases before,
                assertion taken an edge apart reached       crossing's reason state the order.               none after.
                ``rx_clk`` ahead of the status, and the                                                      ``make bench-settle``: the
                core replayed the last write.                                                                request toggle never seen
                                                                                                             ahead of the fabric reset
                                                                                                             (81 times before).
E3    medium    Both sign-off modes held ``scan_en`` by     The shift mode times ``scan_en`` as an input     ``make scan-enable-timed``:
                case analysis, so its fan-out to every      at 10 ns, setup at SS and hold at FF, and only   2,552 of 2,552 tile and
                scan enable and clock gate test enable was  the functional mode holds it at 0. Its delay     2,851 of 2,851 top scan
                timed by nothing after the flow.            against the other clock is a crossing, bounded   enable pins reached in
                                                            by one period.                                   shift, none with the SDCs
                                                                                                             of ``a222799``. Both
                                                                                                             sign-off runs of
                                                                                                             ``release-10``.
E4    medium    The targets add about 8% of cell area to    The tile keeps its outline of 317 rows by 1582   ``release-10``: tile placed
                the tile, whose outline the top's row of    sites, at about 61% utilization, with a place    at 61.1%, final 64.3%, 0
                tiles and the 7,700 um2 goal fix.           density of 0.68. The utilization checks move     router violations, setup
                                                            with the plan to 57% to 67%.                     +14.4 ps at SS, hold
                                                                                                             +13.0 ps at FF.
E5    low       With ``scan_en`` free, the shift session    The shift session holds ``scan_en`` at 1 and     ``reve-dev``, before
                of the tree stage also sees the             repairs shift paths only. The functional         ``6d8ff78``: 73 shift
                functional paths but not their setup, and   session repairs the enable's fan-out.            buffers at the top;
                buffered the FFE inputs blind to it.                                                         ``release-10``: 3 at the
                                                                                                             top, 1 in the tile.
====  ========  ==========================================  ===============================================  ============================

11 Review of revision F
=======================

Revision F replaces the update rule of the level targets and lays out both
levels again. Every symbol now steps every target, up when its equalized
sample is at or above the target and down otherwise, and a bias per target
makes each one settle where (2k + 1)/16 of the samples lie below it
(specification, section 2.4). The tile's utilization of 56% is stated as a
missed requirement (section 6.1). Its cases are numbered F1 to F4 within
this section.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
F1    high      A target moved only with the symbols        Each target sums the signs of all eight          ``make bench-recovery``,
                decided at its own level, so a state in     symbols against it and the bias ``2k - 7``. The  eight new cases at -60 to 60
                which two targets split one level and one   sum balances where (2k + 1)/16 of the samples    and -100 to 100, 13,649 and
                target spans two was balanced. Uniform      lie below the target, a point set by the         30,000 words, ``mu_thr`` 2
                noise of -60 to 60 for 13,649 words left    samples alone, so each target has one point of   and 3: old rule 8 of 8 cases
                8 of 8 lanes deciding 2,250 to 3,305 of     balance. F5 compares each symbol with all        failed, 7 or 8 of 8 lanes
                8,000 symbols wrong 15,000 words after the  eight targets and F6 registers the sums. The     each; new rule 12 of 12
                signal returned.                            synthesized tile is 4,176 um2 (4,232 before).    cases pass. Model test
                                                                                                             ``test_target_adaptation``.
F2    medium    With the full sum every symbol steps every  The sum is halved, with a rounding that          ``make recovery-sweep``:
                target, so the targets wander about three   alternates from word to word and so keeps the    see section 11.1.
                times as far as with the former rule, and   balance point. One flop per lane holds the
                a channel whose taps leave one LSB of       rounding phase.
                margin decided single symbols wrong in 23
                of 276 sweep runs.
F3    medium    A reflection at position 40 with ``FPOS1``  Not mended, because the thresholds do not        Model runs of section 11.1.
                at its reset value puts both floating taps  cause it. The sweep draws its reflections
                on one position. They take equal steps and  elsewhere, and the README lists the case.
                cancel a reflection of 1 only as 0 or 2,
                which leaves 7 of the eye's 16 and single
                errors under either rule.
F4    low       The level targets leave the tile at 60%     Stated as missed in section 6.1 and the          ``release-11`` placed and
                utilization in the frozen outline, above    README. The outline limit of 7,700 um2 leaves    final utilization.
                the requirement's 56%.                      no room to meet it.
====  ========  ==========================================  ===============================================  ============================

11.1 Recovery sweep
-------------------

``make recovery-sweep`` runs the model over the lost samples' range from
-20..20 to full scale in steps of 5, losses of 13,649 and 30,000 words and
bursts of 512 and 2,048 words, with three draws of symbols, reflection
positions and ISI signs each, 276 runs of eight lanes. Its results are
listed below.

=================================  ==========================================
rule                               result
=================================  ==========================================
release 2.3                        52 of 276 runs locked, each with a lane
                                   deciding over 100 of 8,000 symbols wrong
full sum, reflections at 32 to 63  23 of 276 runs with 1 to 3 errors in a lane
halved sum (``c4d89ef``)           1 of 276 runs: one error in lane 7 of a
                                   512-word burst at -110..110, ``mu_thr`` 3,
                                   15,122 words after the lane returned
=================================  ==========================================

The remaining error is of the kind that the recovery channel gives without
any disturbance. ``model/channel_errors.py`` counts 20 errors in 4.6
million symbols of six clean lanes under the old rule and 28 under the new
one, and a window of 15,000 words instead of 1,000 finds single errors in 2
of the 12 recovery cases. The sweep's one error and those windows stay
listed as misses in the README.

12 Review of revision G
=======================

Revision G stops adaptation on words that carry no level information, so
that a loss of signal held at one value leaves the taps and targets where
the clean signal put them (specification, section 2.4), and lays out both
levels again. The layout of ``release-12`` met two faults of the tile's
flow, which are G5 and G6. Its cases are numbered G1 to G6 within this
section.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
G1    high      A loss of signal that holds the FFE's       A word updates the accumulators only when one    ``make bench-recovery``, six
                output at one value draws every target to   of its eight samples differs from its first by   new cases at -40 and 40 and
                it under revision F's rule. While the       16 or more. F1 computes the condition from the   within 2 of them, at the
                targets cross the stuck sample, the error   S0 samples and seven flops carry it to F7,       reset steps and ``mu_thr``
                signs correlate with the earlier            where it gates the tap, floating-tap and target  3: release 2.4's model fails
                decisions, so tap 1 and the floating taps   updates and the rounding phase. The model does   4 of them, in 1 to 4 lanes
                drift by several steps. With every lost     the same. The synthesized tile is 4,224 um2      each; here 18 of 18 cases
                sample at -40 or 40 for 13,649 words (seed  with 2,640 flops (4,176 um2 and 2,633 before).   pass, the RTL bit-exact.
                913), 4 of 8 lanes decided 2,837 to 3,286                                                    Model test
                of 8,000 symbols wrong 15,000 words after                                                    ``test_active_spread``.
                the signal returned.                                                                         ``make recovery-sweep``: see
                                                                                                             section 12.1.
G2    medium    The recovery check failed a lane on any     A case whose window holds errors is run a        ``make bench-recovery`` and
                error in its window, but the recovery       second time with the same symbols, noise and     ``make recovery-sweep``
                channel itself makes single errors now and  register writes and no disturbance, and a lane   (column ``undist`` of the
                then with no disturbance at all, so such a  fails when its window holds more errors than     case tables).
                check judged the channel rather than the    that run's. A lane not converged before the
                return.                                     disturbance still fails the case.
G3    medium    No vector case held words near the          ``extremes``: in lane 4's second segment each    ``make bench``: an RTL copy
                activity limit, so a condition off by one,  word alternates 127 and 111 (spread 16,          with the limit at 15 fails
                or one that never gates, would pass the     active), and in lane 5's each word holds seven   ``extremes``, and a model
                bench.                                      samples at 40 and one at 55 or 25 (spread 15,    copy with the limit at 17
                                                            inactive); lane 5's tap 1, floating taps and     stops the generator.
                                                            eight targets are read before and after that
                                                            segment, and the generator requires them equal.
G4    low       The activity condition adds seven flops     The frozen outline holds them. The tile stays    ``release-12``: 4,224.4 um2
                and seven 9-bit differences with their      listed as missing 56% (section 6.1).             synthesized, placed at
                comparisons per lane to a tile whose                                                         61.5%, final 64.6%, 0 router
                utilization already misses 56%.                                                              violations.
G5    high      ``buffer_ports`` passes over an input       The placement stage gives each such input a      ``release-12``: the top's
                whose only load is a buffer. Synthesis      BUFx2 at its pin, and setup repair runs with     electrical check failed on
                gave ``cfg_in[16]`` and ``cfg_in[17]``      ``-skip_buffer_removal`` so that port buffers    13 pins, and
                such buffers, repair sized them up to       stay. They keep their size (H5).                 ``check-view-match`` on
                BUFx12f and placement put them away from                                                     ``cfg_in[17]`` (12.2 ps).
                the pins, so each pin drove about 2.4 fF                                                     ``revg-tile-b`` at
                of wire, and the previous tile's output                                                      ``37cbda5``: both inputs
                buffer gave it up to 99.8 ps of slew at SS                                                   drive a port buffer at the
                at the top, against the views' 50 ps.                                                        pin, over 0.1 fF, but repair
                                                                                                             sized them up to BUFx6f and
                                                                                                             BUFx12f, and the view gives
                                                                                                             ``cfg_in[17]`` 2.43 fF.
G6    high      The tile's root delay stage is sized until  The root delay buffers are kept once chosen,     ``release-12``:
                the placement estimate of the earliest      which removes the swaps, and their flavours are  ``check-clocks`` failed at
                flop reaches 252 ps plus a fixed offset,    set on the extracted tile (H4).                  609.1 ps. ``revg-tile-b``:
                but the views read the tree 7.2 to 26.4 ps                                                   flops 259.8 to 284.3 ps from
                earlier than the estimate, partly because                                                    the pin, about 601 ps from
                later repair swapped root buffers to LVT.                                                    the root with a top tree of
                With 13.3 ps the latest tile flop sat                                                        316.4 ps.
                609.1 ps behind the top's root, over the
                requirement of 600 ps.
====  ========  ==========================================  ===============================================  ============================


12.1 Recovery sweep
-------------------

``make recovery-sweep`` adds 900 runs of losses of 512 to 30,000 words held
at a constant from -128 to 127, within 2 of it, or within 8 of every fourth
constant, with three draws each. A run fails when a lane is wrong before
the disturbance or makes more errors in its window than the same run
without the disturbance. Release 2.4's noise figure is from its own run
record, with the former check.

=================================  ====  ===========================  =========================
part                               runs  release 2.4                  revision G
=================================  ====  ===========================  =========================
noise, ranges and bursts           276   1, one error 15,122 words    1, the same run
                                         after the return
constant, and within 2 of it       792   24: 22 with a lane deciding  2: one error 15,933 words
                                         135 to 3,267 of 8,000        after the return, and the
                                         symbols wrong, 1 with one    same unconverged lane
                                         error, 1 lane not converged
                                         before the loss
within 8 of every fourth constant  108   0                            0
=================================  ====  ===========================  =========================

Both single errors are of the kind that the recovery channel makes without
any disturbance (section 11.1), and they stay listed as misses in the
README, as does the lane of seed 20684, which was wrong before the loss
under either rule.

13 Review of revision H
=======================

Revision H widens the activity rule of section 12 so that a loss of signal
of any slowly varying content leaves the coefficients where the clean
signal put them (specification, section 2.4), and mends the two faults of
the tile's flow that ``release-12`` met. Its cases are numbered H1 to H5
within this section.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
H1    high      A loss of signal read as a slow wave        A word adapts only when, besides the spread of   ``make bench-recovery``,
                (``c + 100 sin(2 pi (n + phi) / 256)``)     16, at least three of its seven neighbouring     cases ``los_wave_m32``,
                moves by up to 17 within a word, so about   pairs of samples differ by 16 or more. F1        ``los_wave_p32`` and their
                a quarter of its words pass revision G's    counts the steps beside the spread, and the      ``_mu3`` forms (seed 1913):
                rule. Its decisions follow the wave, the    flops of section 12 carry the result. Clean      revision G's model fails
                error signs correlate with the earlier      traffic fails the count in about 0.047% of       three of them; here all
                decisions, and tap 1 and the floating taps  words, and symmetrically in the levels. The      pass. ``make
                drift. At seed 1913 with the wave centred   rule reads only the samples, so it needs no      recovery-window`` checks
                at -32, lane 7 returned with its floating   firmware action, and ``LANEERASE`` still         words 15,000 to 29,999.
                taps at -2 and -3 and decided 11,097 of     only marks erasures.                             Model test
                120,000 symbols wrong in words 15,000 to                                                     ``test_active_words``.
                29,999 after the return.                                                                     ``make recovery-sweep``,
                                                                                                             part ``wave``.
H2    medium    A held value with sparse samples 16 or      A single sample off a held value makes two       ``los_sparse_p40``,
                more away makes every word with such a      steps, so such words stay inactive under H1's    ``los_sparse_m40_mu3``;
                sample active under revision G's rule.      count.                                           ``make recovery-sweep``,
                                                                                                             part ``sparse``.
H3    medium    No vector case held words at the limits of  ``extremes``: lane 5 takes 128 words with        ``make bench``: RTL copies
                the step count, so a count or step limit    exactly two steps of 16 (inactive) and then 128  with 2 or 4 steps, or with
                off by one would pass the bench.            with exactly three (active), each word also      a step of 15 or 17, fail
                                                            holding a step of 15; its eleven coefficients    ``extremes``, and model
                                                            are read after each segment, and the generator   copies with the same limits
                                                            requires them held and then moved.               stop the generator.
H4    high      G6: the tile's root delay buffers were      The tree stage chooses them among LVT sizes      Tile run at ``a21d6f3``'s
                chosen on the placement estimate, which     with a 9 ps offset, and the eco stage then       flow (``revh-tile``):
                differed from extraction by 7.2 to 16.9     times the extracted tile as the views do and     flops 253.0 to 275.6 ps
                ps, more than the window of about 9 ps      gives each buffer the R, L or SL flavour of its  from the pin in the SS
                between the 250 ps floor and 600 ps from    footprint that keeps the earliest flop at 252    view. ``check-timing`` of
                the top's root.                             ps or later with the latest earliest. It stops   the release run.
                                                            with an error when no choice reaches the floor
                                                            or the latest flop passes 283 ps.
H5    high      G5: repair sized the port buffers of        The port buffers are kept at BUFx2 once          ``revh-tile``: 0.63 and
                ``cfg_in[16]`` and ``cfg_in[17]`` up to     inserted, so repair can only buffer behind       0.61 fF at SS in the view.
                BUFx6f and BUFx12f, 2.43 fF at the pin      them.                                            The top's electrical check
                against 1.07 fF in release 2.4.                                                              of the release run.
====  ========  ==========================================  ===============================================  ============================

14 Review of the flow stop and the floating-tap count
=====================================================

``make signoff`` at ``a77ee6e`` stopped in the tile's eco stage, at four and
at twelve threads alike, and one mutant of the first carry-save level passed
every test. Their cases are numbered I1 and I2 within this section.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
I1    high      H4's flavour search times nine              Where no combination fits, the nearest ones are  ``t4`` (``a77ee6e``, four
                combinations of the two root delay          tried in turn with flavour swaps on single       threads): the stage stops.
                buffers, whose steps of 4 to 8 ps can pass  branches: a buffer on the branch of a flop       ``eco_clock.tcl`` of
                over the window that the tree's skew        under the floor takes a slower flavour, one on   ``738ed58`` on its extracted
                leaves. At ``a77ee6e`` the flops read       the branch of a flop over the ceiling a faster   tile: SLVT and RVT roots and
                251.1 to 277.5 ps with LVT on both, and     one, each swap timed and taken back if the       one leaf buffer RVT, 252.3
                the nearest other choice 258.9 to 285.3     other end leaves its bound. The stage still      to 278.2 ps. The release run
                ps, against 252 to 283 ps, so the stage     stops if nothing fits.                           ``rel32`` (``738ed58``) signed
                stopped.                                                                                     off the tile. ``rel33``
                                                                                                             (``51aea6f``): the same
                                                                                                             choice, SIGNOFF PASS on both
                                                                                                             levels, ``make signoff``
                                                                                                             exit 0. ``t4b`` (four
                                                                                                             threads): the same tile.
I2    medium    The partial count of ``float_taps`` with    None in the RTL: at the package's two floating   ``make bench-taps``: the
                its remainder subtracted equals the right   taps both forms give 2 partials, so no output    bench at 3, 4, 5 and 6 taps
                one at 2 and 5 taps (2 and 4 partials) and  of that count can show it. The bench now also    with ``resets``, ``adapt``
                drops partial sums at 3, 4 and 6 taps. The  runs at every other count that ``FLOAT_TAPS``    and ``regs`` written by the
                sign-off bench runs the package's count of  allows.                                          model at that count passes;
                2 only and overrides no parameter.                                                           ``make
                                                                                                             bench-taps-bad-input`` fails
                                                                                                             all three runs at 6 taps
                                                                                                             with the mutant.
====  ========  ==========================================  ===============================================  ============================

15 Review of revision J
=======================

Revision J adds the lock monitor of the specification, section 2.4, so
that a loss of signal of any content leaves every coefficient able to
return. Its cases are numbered J1 to J3 within this section.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
J1    high      A loss of signal read as a square wave      The lock monitor: a symbol of levels 1 to 6 is   ``make bench-recovery``,
                (+-48 about 16, each value held 2 symbols)  marginal when its sample lies in the quarter of  cases ``los_square_p16``
                makes three or more steps of 16 in every    its decision region next to a threshold. Each    (seed 1913) and
                word, so every word adapts under H1's       valid word adds 4 per marginal symbol and takes  ``los_square_p16_mu3`` (seed
                rule. Its decisions follow the input, the   8, floored at 0, and once the count reaches      2913): revision H's model
                error signs correlate with the earlier      2^14 the next valid word loads every enabled     fails both, with its RTL
                decisions, and the taps drift. At seed      group with its snapshot (revision K, K1). The    bit-exact; here both pass.
                1913 lane 5 returned with its floating      rule reads neither the input nor a register, so  ``make recovery-window``.
                taps at +2 and +3 and decided 46,647 of     it covers any content of a loss and needs no     ``make recovery-sweep``,
                120,000 symbols wrong in words 15,000 to    firmware action.                                 part ``square``.
                29,999 after the return; at seed 2913 with
                ``mu_thr`` 3 and 30,000 lost words, lane 1
                decided 20,561 wrong.
J2    medium    A limit that a lane reaches while it        Revision K (K1): only a lane whose eye has       ``model/convergence_sweep.py``
                converges from reset restarts it again, so  opened since its reset restarts, so the limit    (280 runs, post-cursors 0.20
                a lane whose eye opens slowly never         need not clear the count of a converging lane    to 0.50) and ``--part
                converges; a limit far above the locked     and stays at 2^14, which lanes 3 and 5 of        workload`` (160 runs): no
                state's count delays the restart past       ``los_square_p16``, with the limit out of        restart and no difference
                15,000 words.                               reach, reach within 3,700 to 4,500 words after   from the lane without it.
                                                            the return (39% and 37% marginal). Under         ``make bench-converge``.
                                                            revision J's rule the ``workload`` channels'     ``model/lock_margin.py``
                                                            lane 7 (post-cursor 0.40) reaches the limit in   (``runs/lock_margin.txt``).
                                                            18 of 20 runs of draws 101 to 110, not only in
                                                            the one draw of 12,148 measured for revision J;
                                                            under revision K no lane restarts.
J3    medium    No case restarted a lane, so a mutant of    Case ``lock``, rewritten for revision K (K4).    ``make bench`` (12 runs);
                the count or of the restart would pass                                                       sign-off mutants of the
                every bench run.                                                                             release run.
====  ========  ==========================================  ===============================================  ============================

16 Review of revision K
=======================

Revision K mends the lock monitor of revision J, which restarted lanes that
were still converging from reset (specification, section 2.4). Its cases
are numbered K1 to K4 within this section.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
K1    high      Revision J restarts a lane that converges   The first run of 1,024 valid words with the      ``make bench-converge``
                from reset with its eye closed by a         count under 256 after a reset sets armed and     (case ``converge`` at two
                post-cursor that tap 1 has not yet          copies the coefficients into a snapshot. Only    and six floating taps): on
                learned, since its share of marginal        an armed lane restarts, and a restart loads the  ``c21b6bf`` the RTL
                symbols is that of a locked lane. At the    snapshot into the enabled groups, each           mismatches from cycle 4,633
                ports of the two-tap build, eight lanes     coefficient in the middle of its step; the       and the model's check fails;
                with CTRL 0x2227 and h1 of +4 to -6         count is held at 2^14. Until its eye has opened  here every lane arms, never
                against a main cursor of 12 restart 3 to    a lane adapts exactly as without the monitor,    restarts and matches the
                11 times each, and six of them decide       and a restart never sends a lane back to         lane without the restart.
                45,879 to 52,285 of 96,000 symbols wrong    converge from reset.                             ``model/convergence_sweep.py``:
                in the last 12,000 of 48,000 words. On the                                                   280 runs and 160 runs of
                workload channels lane 7 restarts in 18 of                                                   ``--part workload``, no
                20 runs of draws 101 to 110 and stays 43%                                                    restart and no difference.
                to 48% wrong in 12 of them.
K2    high      A restart that loads the reset values and   The snapshot is taken once after each reset,     ``make bench-recovery`` (26
                clears armed leaves a lane that a square    and a restart keeps armed and the snapshot, so   cases), ``make
                wave keeps closed free to drift for the     a square wave that keeps the eye closed          recovery-window`` (6 cases),
                rest of the loss: 19 of the 180 runs of     restarts the lane to the snapshot again and      ``make recovery-sweep`` part
                30,000 lost words in the recovery sweep's   again during the loss, and the lane returns      ``square``; results in the
                square part failed in the model, with up    from near it.                                    run record of revision K.
                to 47,622 of 120,000 symbols wrong. A
                snapshot refreshed after every open run
                takes coefficients that a square wave has
                moved while the targets follow it and the
                eye stays open: lane 3 of
                ``los_square_p16_mu3`` returned locked
                with 91,769 symbols wrong.
K3    medium    A lane moved to another channel without a   Revision L (L1): a restart puts the snapshot on  ``make bench-converge``
                reset returns to the old channel's          trial, and a trial that fails puts back the      (case ``rechannel``), the
                snapshot at each restart, and a lane whose  taps of before it.                               sweep
                eye stays closed on the new channel from                                                     ``rechannel_sweep.py``;
                there restarts about every 5,000 words.                                                      section 17.
K4    medium    Case ``lock`` of revision J restarts lanes  Case ``lock`` rewritten: lanes arm after 1,024   ``make bench`` (12 runs);
                that never armed, which revision K          open words and restart to the snapshot after     ``model/test_model.py``;
                forbids, and no case showed the arming,     firmware writes, in their enabled groups only;   sign-off mutants of the
                the hold at the limit or the snapshot.      lane 5 reaches the limit unarmed and is not      release run.
                                                            restarted until it has armed; lane 7's open run
                                                            is cut at a count of 264 and it never arms.
                                                            ``test_lock_monitor`` checks the same in the
                                                            model and fails on a count that is not held.
====  ========  ==========================================  ===============================================  ============================


17 Review of revision L
=======================

Revision L mends the lock monitor of revision K, which put a lane that
converges on a channel that returns after a loss with another post-cursor
back to the old channel's snapshot again and again (specification, section
2.4). Its cases are numbered L1 to L8 within this section.

====  ========  ==========================================  ===============================================  ============================
id    severity  failing case                                fix                                              test or run
====  ========  ==========================================  ===============================================  ============================
L1    high      Revision K restarts an armed lane to its    A restart puts the snapshot on trial: the        ``make bench-converge``
                snapshot each time its count reaches 2^14,  enabled tap groups swap with the snapshot, the   (case ``rechannel`` at two
                and only a core reset clears the snapshot.  enabled targets take the snapshot's, and every   and six floating taps): with
                A lane that armed on one channel and        coefficient holds. 1,024 open words in a row     revision K's model the
                converges on a channel that returns after   pass the trial. The first word that is not open  case's check fails, and
                a loss with a post-cursor of the other      fails it, and the same swap puts back the taps   revision K's RTL
                sign keeps its eye closed for longer than   of before the trial, so a lane that converges    (``1761f44``) mismatches the
                5,000 words and is put back to the old      on a new post-cursor keeps what its taps have    vectors from cycle 19,206;
                channel's taps again and again. In case     learned. The targets keep the snapshot's         here every lane passes. The
                ``rechannel`` (seed 10, two floating taps)  levels, which a loss pulls together and which    sweep
                lane 6, with tap 1 of +3 and then -6,       any channel of the same main cursor shares.      ``rechannel_sweep.py``: 480
                restarts 18 times and decides 30,569 of                                                      runs: the 240 with a main
                64,000 symbols wrong in the last 8,000 of                                                    cursor of 12 and the 80 with
                96,000 words on the new channel, against                                                     16 and a new post-cursor of
                none without the restart.                                                                    0.33 pass; 41 of the 160
                                                                                                             with 16 and 0.42 or 0.50,
                                                                                                             whose samples clip, exceed
                                                                                                             the bound (listed). Revision
                                                                                                             K's model fails 26 of the
                                                                                                             first 144 runs, two of them
                                                                                                             with a main cursor of 12.
L2    medium    The first form of revision L (``9c3d690``)  The word that passes a trial copies the enabled  Case ``lock``, lane 1: tap 1
                left the taps of before the trial in the    tap groups, held at the snapshot's values        written four steps off, a
                snapshot when a trial passed, so a later    during the trial, back into the snapshot.        trial that passes on the
                trial would load coefficients that a loss                                                    snapshot's -1 and a later
                had moved.                                                                                   one that loads -1. A model
                                                                                                             without the copy fails the
                                                                                                             case's check and
                                                                                                             ``test_lock_monitor``.
                                                                                                             ``make bench`` (12 runs).
L3    medium    At six floating taps lane 6 of case         The case keeps tap 1 within one step of the new  ``make bench-converge`` at
                ``rechannel`` converges, 619 of 64,000      channel's value, 7 to 9 steps from the old       six floating taps.
                symbols wrong in the last 8,000 words       one's, beside the bound of 0.5 percentage
                against 446 without the restart, and ends   points on the error rate.
                with tap 1 at -5 for -6, a step of the
                wander that six floating taps add; a check
                of tap 1 at its exact value fails on it.
L4    medium    The snapshot is taken once after each       None; listed as an open item. A refreshed        The probe
                reset, so a lane that has converged on a    snapshot can take coefficients that a square     ``relapse_probe.py``: 24
                channel other than its snapshot's fails     wave has moved while the eye stays open (K2).    runs: the six lanes that
                its trials there, and a later loss that                                                      changed channel before a
                moves its taps is undone by adaptation                                                       square-wave loss of 13,649
                alone.                                                                                       words return within 9,226
                                                                                                             words, none wrong in words
                                                                                                             15,000 to 29,999 after it;
                                                                                                             without the monitor within
                                                                                                             22,019.
L5    medium    Under revision L lane 0 of                  None; listed as an open item. The lane had       ``make recovery-window`` (5
                ``los_square_p16_mu3`` returns by word      returned 17,870 words before, with its trial     of 6 pass); ``make
                4,146 after the return and then decides     passed; the clean channel decides no symbol      recovery-sweep`` part
                two symbols wrong at words 22,017 and       wrong in 63,000 words on any lane.               ``square`` at ``mu_thr`` 3:
                22,018, where the lane without the loss                                                      234 of 240.
                decides none, so the case misses its
                15,000-word window; a failed trial that
                put back the targets too missed it by one
                symbol in lane 6.
L6    medium    Case ``lock`` of revision K shows restarts  Case ``lock`` extended: lanes 0, 2, 5 and 6      ``make bench`` (12 runs);
                that load the snapshot for good; no case    fail their trials; lane 3's targets, written 16  ``model/test_model.py``;
                showed a trial that holds the               above the snapshot's, pass a trial on the        sign-off mutants of the
                coefficients, fails and swaps back, or      snapshot; lane 1 passes one on tap 1 and fails   release run.
                passes.                                     a later one. ``test_lock_monitor`` checks the
                                                            hold, the failure at a count of 264 and the
                                                            pass after 1,024 open words.
L7    medium    Sign-off's mutants left control mutants of  Case ``lock`` ends with a core reset and the     ``signoff run --only lock,
                the trial alive at the top                  same trials in every lane: arming, a restart,    design,bench,mutants,
                (``lane_lms.sv`` lines 268, 270, 308, 311   a failed trial, a passed trial and a restart.    coverage`` of both levels:
                and 316: the arming run, the pass, and the  Firmware writes other coefficients between them  the six mutants are caught
                snapshot write of a swap and of a pass      and reads every lane's taps and outer targets    by ``lock``; the top's
                with its group enables) and in the tile     back inside the first trial, after the failed    control mutants 19 of 20,
                (line 315), since case ``lock`` gives each  one, after the passed one and inside the last,   the tile's 20 of 20. Line
                lane one role and a mutant lies in one      and the groups change per lane after the failed  253 survives and is
                lane.                                       trial. The first trial's gap follows its         equivalent (below).
                                                            1,023rd open word.
L8    high      In ``rel40`` flat timing reads 104.5 ps of  The top's eco stage gives each SRAM feed buffer  Run ``rel40-sram``, a copy
                skew over ``rx_clk`` at SS, against 100     the flavour of its footprint whose lead ahead    of ``rel40``'s routed top:
                ps, from lane 1's SRAM clock pin (476.2     of its lane's output registers on the extracted  lane 1's feed on RVT, its
                ps) to a flop of ``u_lane6`` (580.7 ps).    top comes nearest ``SRAM_CLOCK_LEAD`` (55 ps).   SRAM clock at 487.7 ps, skew
                The tree stage had fed that SRAM through a  A flavour swap keeps the wires and the SPEF.     93.1 ps at SS in
                BUFx2 LVT chosen on placement estimates to                                                   check-timing's clock report.
                lead its lane's output registers by 55 ps                                                    ``make signoff`` has not run
                (57.4 ps estimated). Extracted, the lead                                                     with it.
                is 62.9 ps, and those registers sit 9.6 ps
                before the mean of the top's registers.
====  ========  ==========================================  ===============================================  ============================

The control mutant of line 253, ``restart`` with its ``!trial`` term held
at 1, changes no output, so no test can catch it. ``trial`` rises only with
a restart, which clears the count in the same cycle. While ``trial`` is
set, a counting word whose next count reaches 256 is not open, and it fails
the trial in that cycle, so the count stays below 256 and its top bit at 0.
A word that does not count changes neither register, and both share the
reset. The term therefore never decides a restart, in the design or in the
mutant, and the same induction holds for both. Sign-off lists it as a
survivor because its proof did not end within the minute that it allows.
