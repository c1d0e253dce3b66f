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
T1    high      The tile is 87.6 um wide, not about 75,     The trunk's buffers are SLVT, which the          ``top-clean-2`` clock stage
                so the far tile's clock pin is about 733    placement estimate reads at 300.5 to 303.8 ps    and ``make check-clocks``
                um from the west pin against the plan's     to the eight pins. The tile tree's earliest      (``tools/clock_report.py``)
                640. At 35 ps per 100 um the trunk needs    flop is set 252 ps after extraction, and its     at SS and FF
                about 33 ps more than the 320 ps budget,    latest is then 292.6 ps, so the margin to 600
                so root to flop reaches 603 to 618 ps       ps is small. With clock nets on M6 and M7,
                against the limit of 600.                   flat and extracted, the pins are reached in
                                                            up to 297.6 ps and the latest flop in 601.2
                                                            ps at SS (``top-clean-2``), 1.2 ps over.
====  ========  ==========================================  ===============================================  ============================
