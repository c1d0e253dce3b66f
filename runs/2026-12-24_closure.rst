===============================================
Closure: clocks, SRAM lead and timing views
===============================================

1 Runs
======

The closure run ``closure-1`` is ``make signoff`` in a fresh clone of the
repository, placed beside the locked limits so that the lock is compared,
with ``build/`` a link to an empty folder and ``SIGNOFF_ARGS=--record``, so
that sign-off writes its figures to ``runs/signoff.csv`` and does not compare
them with the earlier layouts'. It began at ``fa783df`` at eight threads and
was stopped three times, each time on a cause found in its own reports, and
resumed in the same clone after pulling the fix. Each stage is rerun when its
inputs' content changes, so every stage of the final layouts ran from the
final commit's files.

===========  ============================================  ===================================
commit       cause found in the run                        resumed at
===========  ============================================  ===================================
``aaf4e7d``  the top's clock stage had started with the    top clock stage, eight threads
             SRAM branch of ``59a3f5a``, which the
             working build had shown to make the output
             strip late (section 3)
``dbf1a79``  tile sign-off failed electrical: 23 pins at   tile placement, twelve threads
             up to 330.8 ps against 320 ps at FF
             (section 6)
``afc4c5f``  the tile's earliest flop had come out at      tile placement, twelve threads
             250.1 ps, 0.1 ps inside the requirement
             (section 2)
===========  ============================================  ===================================

The working build (``lane-s5`` for the tile, ``lane-s5`` top) ran each fix
first where a stage could be judged alone. The layout build and sign-off took 162 minutes after the last resume. Both
sign-off runs gave SIGNOFF PASS (27 and 30 checks), and the own checks all
passed except ``check-timing``, on model match alone (section 5). The release
runs ``signoff run --release`` then gave SIGNOFF PASS at both levels (28 and
31 checks, the record compared with the figures just written), and
``make handoff`` wrote its 16 views and ``MANIFEST`` from the same build.

2 Tile clock
============

The tile's latest flop was clocked 292.6 ps after its pin at SS, 29.1 ps
after its earliest. Every flop was listed with its leaf buffer and the
chain of buffers above it on the routed tile of ``lane-final-r2``. The free
registers spread over 263.5 to 279.7 ps, the 810 registers behind the
coefficient gate over 280.6 to 292.1 ps and the 32 behind the configuration
gate over 290.7 to 292.6 ps. The tree builder had put each gate three
levels down its tree and balanced the gated branches only coarsely.

Each gate now moves up its branch to the net that brings its registers'
mean nearest the free registers' mean. The coefficient gate went to the
tree's root net and the configuration gate to a net one level up, and the
placement estimate of the skew fell from 26.2 to 18.4 ps. The root delay
stage then lands the earliest flop on its floor: its last two buffers are
chosen together from the eight delay cells, where one buffer had left the
earliest flop 14 ps above the floor. The floor's offset from the placement
estimate to the views was 18.6 ps in ``lane-s5`` and 22.2 ps in the first
tile of ``closure-1``, which left the earliest flop at 249.4 and 250.1 ps,
so the offset is now 22 ps.

The table below gives the tile's clock from its pin in its views (20 ps
clock slew), before (``lane-final-r2``) and after (``closure-1``).

======  =========================  =========================
corner  before: min to max, skew   after: min to max, skew
======  =========================  =========================
SS      263.5 to 292.6, 29.1 ps    250.7 to 266.6, 15.9 ps
TT      194.7 to 216.0, 21.3 ps    185.1 to 201.1, 15.9 ps
FF      155.7 to 173.2, 17.5 ps    147.9 to 163.6, 15.7 ps
======  =========================  =========================

In place, flat and extracted, the whole ``rx_clk`` domain reads as follows::

    PASS  SS root to tile pin  latest 294.8 ps at u_lane2, limit 320 ps
          tile flops        18968  min  538.8 mean  551.7 max  563.4 ps
          top flops          2765  min  523.7 mean  540.8 max  572.0 ps
          SRAM clock pins      16  min  473.2 mean  487.1 max  507.7 ps
    PASS  SS root to any sink  latest 572.0 ps at fec_symbol[224]_reg pin CLK (top flop), limit 600 ps
    PASS  SS rx_clk skew  98.8 ps from 473.2 ps at u_out1.u_delay.u_sram.u_mem pin rclk (SRAM clock pin) to 572.0 ps
    PASS  FF root to any sink  latest 391.0 ps at fec_symbol[224]_reg pin CLK (top flop), limit 600 ps
    PASS  FF rx_clk skew  59.5 ps from 331.5 ps at u_out5.u_delay.u_sram.u_mem pin wclk (SRAM clock pin) to 391.0 ps

Root to any sink was 601.2 ps at SS and 415.6 ps at FF before. The domain's
skew of 98.8 ps is set by the SRAM lead and leaves 1.2 ps to the limit. The
root delay's overshoot of its floor differed between builds (18.6, 22.2 and
26.4 ps to the views), so the earliest flop's margin above 250 ps is small
(250.7 ps alone, 251.0 ps in place).

3 SRAM clock lead
=================

The SRAM clock pins sat on leaf nets of the output strip's tree, 1.2 to
20.9 ps after the lane's registers at SS, because the lead was sought on the
tree before the delay buffers had been added above it. Flat timing missed
FF hold by 6.7 ps at ``u_out4.u_delay.u_sram.u_mem/wdata_in[49]``, and hold
buffers took 7.98% of the top's cell area.

Each SRAM now takes its clock from a branch of its own off its lane's chain
of delay buffers. A first form hung one buffer at the SRAM on a delay
buffer's output. Its long wire made the output strip's registers 15 to 57
ps late at SS. A second put the buffer beside the chain, and the 50 fF of
the SRAM's two clock pins at the end of the wire left a lead of 3 to 7 ps
at FF. The branch now has a feed buffer beside the chain, which drives the
wire, and a BUFx16f beside the pins. The chain net is the one that brings
the SRAM nearest 60 ps ahead of its registers at SS::

    lane 7_north SRAM clock  514.5 ps at SS, 60.9 ps ahead of its registers
    lane 6_north SRAM clock  514.4 ps at SS, 54.4 ps ahead of its registers
    lane 5_north SRAM clock  514.4 ps at SS, 58.7 ps ahead of its registers
    lane 4_north SRAM clock  519.3 ps at SS, 54.4 ps ahead of its registers
    lane 3_north SRAM clock  513.3 ps at SS, 57.2 ps ahead of its registers
    lane 2_north SRAM clock  519.5 ps at SS, 54.5 ps ahead of its registers
    lane 1_north SRAM clock  508.9 ps at SS, 62.3 ps ahead of its registers
    lane 0_north SRAM clock  507.4 ps at SS, 62.8 ps ahead of its registers
    SRAM lead               FF lane 7_north SRAM 30.7 ps ahead of its registers
    SRAM lead               FF lane 6_north SRAM 29.6 ps ahead of its registers
    SRAM lead               FF lane 5_north SRAM 30.2 ps ahead of its registers
    SRAM lead               FF lane 4_north SRAM 29.8 ps ahead of its registers
    SRAM lead               FF lane 3_north SRAM 30.6 ps ahead of its registers
    SRAM lead               FF lane 2_north SRAM 28.3 ps ahead of its registers
    SRAM lead               FF lane 1_north SRAM 32.5 ps ahead of its registers
    SRAM lead               FF lane 0_north SRAM 33.0 ps ahead of its registers

The lead at FF is about half the lead at SS, since the delay buffers that
make it speed up more than the wire. Flat timing and the hold buffers after
the change are in section 9.

4 Tile views
============

The views missed the tile's extraction on clock-to-output arcs by up to
21.7 ps (late) and 41.4 ps (early) at SS. Three causes were found:
``set_load 0`` came after timing had been queried, so the reduced nets kept
the SDC's port loads; ``write_timing_model`` writes the latest path to each
output and the top used it for early analysis too; and the model leaves out
the tile's derates, while the top derates only delay arcs. A test library
showed that OpenSTA keeps a second timing group of the same arc when its
``sdf_cond`` differs, and takes the smaller one for early paths and the
larger for late ones.

Each corner is now written in a session of its own: the SPEF is read again
after the port loads are removed, every data input is set to 20 ps and
``rx_clk`` to 20 ps, and ``tools/view_liberty.py`` replaces the checks by
values measured with the tile's derates, adds an early twin (``sdf_cond
"early"``) below each clock-to-output arc by the measured spread between the
latest and the earliest path, and gives each input pin a slew limit of 50 ps
(40 ps on ``rx_clk``). The step fails if its measured checks without derates
differ from the model's by over 5 ps, and they agreed to 0.0 ps at every
corner. The table below gives the largest difference per arc against the
extraction (``make check-view-match``, limit 10 ps).

==========================  ==================  ===================
arc                         before (SS)         after (SS, TT, FF)
==========================  ==================  ===================
setup                       5.3 ps              4.3, 2.6, 2.8 ps
hold                        3.5 ps              2.8, 2.6, 2.8 ps
clock to output, late       21.7 ps             2.5, 0.4, 0.7 ps
clock to output, early      41.4 ps             1.7, 0.8, 1.0 ps
clock tree                  5.6 ps              1.2, 1.6, 2.2 ps
==========================  ==================  ===================

5 Top on the tile's views
=========================

The top on the views differed from flat timing at 1,107 setup and 1,410
hold endpoints by over 15 ps, worst 482.3 ps at ``u_lane7/scan_in[2]``. On
the routed top of ``top-clean-2``, 88 tile inputs saw over 50 ps and the
scan inputs of lanes 5 to 7 up to 3.5 ns, since their nets ran unbuffered
from the west pins. The views' checks are scalars taken at one input slew,
so they held for none of those pins. The tile clock pins saw 20 to 25 ps at
SS and 16 to 21 ps at FF from the extraction, while the placement estimate
had read 84 to 100 ps. The views are now taken at 20 ps on the clock, and a
per-pin driver for the clock, tried in the top's clock stage, was dropped,
because it left the inner lanes' pins 12 ps earlier than the outer ones.

The slew limits in the views make the top's repair drive every tile input
within 50 ps. The views' checks carry the tile's derates, and their delay
arcs are derated at the top, so OCV counts once on every path through a
tile. The table below gives ``make check-model-match`` (limit 15 ps per
endpoint) before and after.

=========  =====================================  =====================================
check      before (``top-clean-2``, SS)           after (``closure-1``)
=========  =====================================  =====================================
setup      1,107 of 7,483 over, worst 482.3 ps    99 of 7,483 over at SS and 23 at FF,
                                                  worst 32.2 ps, all at ``cfg_in`` pins
hold       1,410 of 7,479 over, worst 400.8 ps    none over, worst 11.4 ps
=========  =====================================  =====================================

Every endpoint outside the tile inputs is within 3 ps. At the ``cfg_in``
pins the models read up to 32.2 ps less slack than flat timing (347.6
against 379.7 ps at ``u_lane4/cfg_in[5]``), while the views match the tile's
own extraction within 4.3 ps there, so the difference arises in context. Its
cause was not found in this run, and the item stays in ``signoff/pending``.
The models are the more pessimistic, and the slack there is over 340 ps.

The cause was found after this run, in the check's flat side: see the run
record *Release 1.0: run release-1*, section 2.

6 Tile slew at FF
=================

The first tile of ``closure-1`` failed sign-off's electrical check at FF:
23 pins at up to 330.8 ps against 320 ps, on a 93-load select net in
``u_float_taps`` (a BUFx24) and a 42-load net in ``u_slicer_bank``. The
same pins read 314 ps at SS, under that corner's limit. The driver's own
edge is 16.8 ps, and the far pins lie behind the routed wire of a net
spread over 26 um. The ECO stage's slew swaps found no faster driver of the
same footprint, and other threshold flavours left more pins over. Placement
repair now splits nets above 32 loads. The second tile of ``closure-1`` has no pin over the limit
at any corner (sign-off electrical, 13 of 13 items).

7 Mutants
=========

Two mutants of the configuration crossing survive sign-off's mutation run.
The bench cannot reach inside the design, since sign-off's design check
fails a bench that names ``dut.`` or uses ``bind``, so settling
synchronizers are modelled in a separate build (``make bench-settle``) that
replaces the two synchronizer modules by models whose first stage holds the
old value for one more edge, half the time at random. It reproduces the
race of review case S1 80 times on the request side and 14 on the
acknowledge side over four seeds, and fails with settling off.

``sync_2ff.sv:15`` (acknowledge synchronizer inverted) was proved equal to
the original after the first ``hclk`` edge by induction
(``tests/cdc/ack_sync_equiv.sh``). Only the first edge can differ, and it
clears the acknowledge window under the power-up reset. ``cfg_cdc.sv:137``
(fabric reset term of the request window) showed no difference in 16 ms of
simulation with settling synchronizers and resets of 40 ns or more
(``tests/cdc/request_window_diff.sh``), against 16,898 differences with
fabric resets of one to three ``hclk`` cycles. The term matters only for a
reset shorter than the interface allows. This is a simulation, not a proof.

8 DRC draws
===========

Sign-off's DRC runs the deck on a draw of the die's windows. Each level was
drawn twice more on the final layouts (``signoff run --only drc --seed N``,
each with its own ``--out``). No draw found a judged violation.

===========  ====  ===============  ==========================================
level        seed  windows          markers in rules that are not judged
===========  ====  ===============  ==========================================
dfe_lane     run   36 of 81         10,410 in 13 rules
dfe_lane     2     36 of 81         10,241 in 13 rules
dfe_lane     3     36 of 81         10,456 in 14 rules
veranda_dfe  run   203 of 1,014     332,085 in 19 rules
veranda_dfe  2     203 of 1,014     330,179 in 19 rules
veranda_dfe  3     203 of 1,014     334,049 in 19 rules
===========  ====  ===============  ==========================================

Draws may repeat windows, so the three draws together read at most 108
tile windows and 609 top windows, and part of the top was never drawn.

9 Results
=========

The table below compares the figures of ``top-clean-2`` with those of
``closure-1``.

=================================  ==================  ==================
figure                             ``top-clean-2``     ``closure-1``
=================================  ==================  ==================
tile sign-off                      PASS, 25 checks     PASS, 27 checks
top sign-off                       PASS, 29 checks     PASS, 30 checks
top setup at SS                    +5.9 ps             +2.6 ps
top hold at FF                     +1.1 ps             +2.0 ps
flat hold at FF                    -6.7 ps             +2.3 ps
root to any sink at SS             601.2 ps            572.0 ps
rx_clk skew at SS                  67.1 ps             98.8 ps
port register skew at SS           35.8 ps             31.2 ps
top hold buffers                   7.98%               5.54%
top cells (placed)                 15,770              15,428
top power                          229.8 mW            230.7 mW
IR drop, VDD and VSS (estimates)   1.25%, 1.68%        1.29%, 1.68%
tile setup at SS                   +11.0 ps            +24.2 ps
view arcs, worst                   41.4 ps             4.3 ps
model match over 15 ps             2,517 endpoints     122 (setup only)
=================================  ==================  ==================

10 Not checked
==============

- The cause of the model-match difference at the ``cfg_in`` pins.
- The DRC windows that no draw covered.
- The SRAM's timing and power beyond its typical-only view, so the IR drop
  and the SRAM paths are estimates.
- Mutant ``cfg_cdc.sv:137`` by proof; it rests on simulation.
- The six-thread working build of the same code left one tile input at 67
  ps against the views' 50 ps limit, so the limit is met with little room
  in the top's repair; this was not pursued.

11 Closed
=========

``closure-1`` closed the items below.

- Root to the latest flop was 601.2 ps at SS. The tile's clock gates now sit
  where their registers' mean meets the free registers', the tile's root
  delay meets its floor with its last two buffers, and each lane's top
  registers hang on taps at their own centre: 572.0 ps (tile skew 29.1 to
  15.9 ps).
- Flat FF hold missed by 6.7 ps at SRAM data pins, and hold buffers took
  7.98% of the top's cell area. Each SRAM is now clocked about 60 ps ahead
  of its lane's registers at SS from a branch of its own: hold +2.3 ps flat,
  hold buffers 5.54%.
- The tile's views missed their extraction by up to 41.4 ps. They now carry
  derated checks, early clock-to-output arcs and input slew limits, and
  every arc is within 4.3 ps at SS, TT and FF.
- The top on the models differed from flat timing by up to 482 ps. Input
  slew limits in the views, views at the top's clock slew and OCV counted
  once bring hold within 15 ps everywhere and setup within 3 ps outside the
  ``cfg_in`` pins.
- The scan check names its converted netlists by path, the clock report
  names its earliest and latest sink, and the stage reports count hold
  buffers at every depth.
