==========================================
Veranda-DFE interface specification
==========================================

1 Top level
===========

1.1 Ports
---------

The ports of ``veranda_dfe`` are listed below. Lane ``l`` symbol ``s`` of the
sample bus occupies ``ffe_sample[64l+8s+7 : 64l+8s]``, and symbol 0 is the
earliest in time. The error sign of lane ``l`` symbol ``s`` is
``ffe_err_sign[8l+s]``. FEC slot ``q`` of lane ``l`` is
``fec_symbol[30l+10q+9 : 30l+10q]``, ``fec_erase[3l+q]`` and
``fec_valid[3l+q]``.

=================  ===  =====  =======  =====  ==================================
port               dir  width  clock    edge   function
=================  ===  =====  =======  =====  ==================================
``rx_clk``         in   1               west   core clock, 903 ps
``rx_rst_n``       in   1      async    west   core reset, active low
``hclk``           in   1               west   fabric clock, 2.5 ns
``hresetn``        in   1      hclk     west   fabric reset, active low
``ffe_sample``     in   512    rx_clk   south  8 lanes x 8 symbols x 8 bits
``ffe_valid``      in   1      rx_clk   south  word qualifier for all lanes
``ffe_err_sign``   out  64     rx_clk   south  LMS error sign per symbol
``ffe_err_valid``  out  1      rx_clk   south  qualifies ``ffe_err_sign``
``fec_symbol``     out  240    rx_clk   north  8 lanes x 3 slots x 10 bits
``fec_erase``      out  24     rx_clk   north  erasure bit per slot
``fec_valid``      out  24     rx_clk   north  valid bit per slot
``hsel``           in   1      hclk     west   AHB-Lite slave select
``haddr``          in   12     hclk     west   byte address
``htrans``         in   2      hclk     west   transfer type
``hwrite``         in   1      hclk     west   write
``hsize``          in   3      hclk     west   transfer size
``hready``         in   1      hclk     west   bus ready
``hwdata``         in   32     hclk     west   write data
``hrdata``         out  32     hclk     west   read data
``hreadyout``      out  1      hclk     west   slave ready
``hresp``          out  1      hclk     west   ERROR response
``scan_en``        in   1               west   scan shift enable
``test_mode``      in   1               west   test mode, bypasses reset sync
``scan_in``        in   72              west   scan chain inputs
``scan_out``       out  72              west   scan chain outputs
=================  ===  =====  =======  =====  ==================================

``scan_en`` and ``test_mode`` are held at 0 in functional mode. Scan chain
``8l + k`` is chain ``k`` of tile ``l``, and chains 64 to 71 are the top's
own. HBURST, HPROT and HMASTLOCK are not ports, because the slave treats every
beat as a single transfer. ``scan_out`` has no defined value in functional
mode, since each bit follows the last flop of its chain, and it must not be
used there. ``scan_in`` may take any value in functional mode and changes no
other output.

1.2 Data ports
--------------

Every cycle carries one word into each lane. ``ffe_valid`` qualifies the
whole 512-bit word. A word with ``ffe_valid`` low passes through the
datapath, is decided as level 3, updates no accumulator, raises no burst flag
and gives no FEC symbol, and its error signs are 0.

The error signs of the word at ``ffe_sample`` in cycle ``c`` are at
``ffe_err_sign`` in cycle ``c + 10``, with ``ffe_err_valid`` equal to that
word's ``ffe_valid``. The FEC symbols completed by that word are at the FEC
ports in cycle ``c + 76``. Every FEC output bit is 0 in a slot whose
``fec_valid`` is 0, and ``ffe_err_sign`` is 0 whenever ``ffe_err_valid`` is
0. The function of the data is given in the specification (``doc/plan.rst``,
sections 2 and 4).

1.3 Resets
----------

``rx_rst_n`` is asynchronous. Counting rising edges of ``rx_clk`` from the
first one at which it is low as edge 1, it clears the top's core state at
edge 2 and the tiles at edge 3, and every output on ``rx_clk`` is 0 from edge
2 on until traffic resumes. It is released on ``rx_clk`` through
``reset_sync`` and a fan-out register in each region of the top (the
specification, section 5.3): counting from the first edge at which the pin
is high again as edge 1, the top runs again from edge 4 and the tiles from
edge 5, and words at the FFE ports at edges 1 to 3 are dropped. The fabric
side sees the core leave reset only after every region has. A core reset alone clears the tiles, their coefficients and
configuration included, the delay-line valid flops, the erasure markers and
their configuration, the gearboxes and the core half of the configuration
crossing. The SRAM contents stay, but no word written before the reset ever
reaches a FEC port. The fabric side answers every access to core registers
with ERROR while the core is in reset, and keeps a sticky status bit.

``hresetn`` is asserted asynchronously and released synchronously to
``hclk``, as the AHB-Lite protocol requires of the system. The slave is
released directly with the pin, so it captures an address phase in the first
cycle after the release. ``rx_clk`` must run whenever ``hresetn`` is high. A
fabric reset alone leaves the core equalizing with its current configuration,
and returns the core half of the crossing and ``cfg_master`` to idle. A chain word that returns to an idle master is
dropped.

Each reset must be held low for at least 40 ns, which is 16 ``hclk`` and 44
``rx_clk`` cycles. Section 5 of the specification derives this length from
every pipeline and handshake that a reset must clear.

2 AHB-Lite slave
================

2.1 Transfers
-------------

The slave accepts word transfers only, and decodes ``haddr[11:2]`` because a
word address is aligned. ``haddr[1:0]`` are ignored. A NONSEQ or SEQ transfer
with ``hsel`` and ``hready`` high starts an access, and the slave treats every
beat as a single transfer, so only ``htrans[1]`` is read. IDLE and BUSY
transfers get a zero-wait OKAY response. The responses are listed below.

==========================================  ===================================
case                                        response
==========================================  ===================================
``hsize`` other than 3'b010                 two-cycle ERROR with no wait state
                                            before it, no access
status register                             zero-wait OKAY
lane or erasure register, core running      OKAY after the chain round trip
lane or erasure register, core in reset     two-cycle ERROR with no wait state
                                            before it, no access
core reset during a pending access          two-cycle ERROR
chain word returns unanswered               two-cycle ERROR
address above 0x7FC that names no register  0x824 to 0xBFC and 0xC04 to 0xFFC,
                                            two-cycle ERROR with no wait state
                                            before it, no access, from
                                            release 2.2. Up to release 2.1,
                                            zero-wait OKAY, reads 0
==========================================  ===================================

A transfer that is refused for more than one reason (a byte transfer to an
address that names no register, for example) gets one ERROR response. An
ERROR response starts no chain word, leaves ``STATUS`` as it was and leaves
``hrdata`` at its last read value, since ``hrdata`` changes only with an OKAY
read response and is 0 after a fabric reset.

A core access holds ``hreadyout`` low until the response is back. Only one
transfer is in flight at a time, and a new address phase is taken only with
``hreadyout`` high, as the protocol requires. Registers are 16 bits wide in
bits 15 to 0 of the data bus. Bits 31 to 16 read as 0 and are ignored on a
write, and so are the bits that a register's table does not list.

2.2 Address map
---------------

The address map is listed below.

=================  =====================  =====================================
address            registers              domain
=================  =====================  =====================================
0x000 to 0x7FC     lane registers         tile ``haddr[10:8]``, register
                                          ``haddr[7:2]``
0x800 to 0x81C     ``ERASE0`` to          ``rx_clk``, in ``cfg_master``
                   ``ERASE7``
0x820              ``LANEERASE``          ``rx_clk``, in ``cfg_master``, from
                                          release 1.2
0xC00              ``STATUS``             ``hclk``, in ``ahb_slave``
=================  =====================  =====================================

Every index of 0x000 to 0x7FC is sent to its tile, including the indices
that the tile does not use (section 3.3). The addresses above 0x7FC that name
no register, 0x824 to 0xBFC and 0xC04 to 0xFFC, are answered with ERROR from
release 2.2, and with a zero-wait OKAY that reads 0 up to release 2.1. Up to
release 1.1, 0x820 named no register either.

2.3 Top registers
-----------------

The top registers are listed below.

=============  =======  =====  ====  ======  =======================================
register       address  bits   rw    reset   function
=============  =======  =====  ====  ======  =======================================
``ERASEl``     0x800    5:0    rw    0       ``erase_back`` of lane ``l``, in words
               + 4l
               0x800    13:8   rw    0       ``erase_fwd`` of lane ``l``, in words
               + 4l
``LANEERASE``  0x820    7:0    rw    0       bit ``l`` forces erasure on lane ``l``
``STATUS``     0xC00    0      r     1       core in reset, as seen on ``hclk``
               0xC00    1      rw1c  1       core reset seen since last cleared.
                                             A clear has no effect while bit 0
                                             is 1.
=============  =======  =====  ====  ======  =======================================

Bits 15 to 8 of ``LANEERASE`` read as 0. A write to ``LANEERASE`` changes no
``ERASEl`` register, and the ``ERASEl`` registers keep their meaning, so
firmware of release 1.1 runs unchanged. A core reset clears ``LANEERASE`` as
it clears the ``ERASEl`` registers, and a fabric reset leaves both as they
are.

2.4 Erasure registers
---------------------

A lane whose receiver has lost its signal still delivers decisions.
Firmware sets its bit in ``LANEERASE`` so that the FEC decoder sees them as
erasures. The force is a word mark. It joins the burst marks where a word's
erasure is formed, so a forced word is erased whatever its burst window, and
the first slot of the next word, which carries leftover bits of a forced
word, is erased too (specification, section 4.4). The same holds at a set,
since slot 0 of the first forced word is erased although it carries
leftover bits of an earlier word. ``fec_symbol`` and ``fec_valid`` do not
change, a slot with ``fec_valid`` at 0 stays all zero, and no other lane
changes.

Adaptation may stay on while the signal is lost, and the lane does not
read ``LANEERASE`` to stop it. A word adapts only when its samples spread
over 16 or more and make at least three steps of 16 or more between
neighbours, so an FFE output held at one value, held near one, or
wandering slowly leaves the coefficients as they were. Noise or a square
wave during the loss does adapt them. The first time after a reset that a
lane's eye has stayed open for 1,024 words, the lane keeps a snapshot of
its coefficients. From then on, a lane whose decisions keep more than a
quarter of its symbols next to a threshold for some 5,000 words puts that
snapshot on trial, whatever the input that closed its eye: its enabled taps
swap with the snapshot, its enabled targets take the snapshot's, and every
coefficient holds. When the eye then stays open for 1,024 words, the lane
adapts on from the snapshot; at the first word that leaves it closed, the
taps go back to where they were and the targets keep the snapshot's levels
(specification, section 2.4). A lane that has not yet opened its eye after
a reset is still converging and is never put on trial, however long it
takes. A lane that converges on a channel that returns after a loss with
another post-cursor keeps what its taps have learned, since each of its
trials fails within some tens of words, and it converges as it would
without the monitor. Firmware needs no action after a loss, whichever
channel returns. The snapshot stays the one taken after the reset, so a
lane that has converged on a channel other than its snapshot's returns
from a later loss that moves its taps by adaptation alone. A trial also
replaces coefficients that firmware wrote into a group whose enable is set,
so firmware that loads coefficients and wants them kept clears that group's
enable.

A write to ``ERASEl`` or ``LANEERASE`` is taken at one rising edge of
``rx_clk``, the register's own edge ``E``. ``E`` is the sixth rising edge of
``rx_clk`` after the rising edge of ``hclk`` that ends the first cycle of
the write's data phase, at which the request crosses to ``rx_clk``, or the
seventh when the first stage of the request synchronizer settles late. With
the nominal clocks ``E`` falls 4.5 to 6.3 ns after that ``hclk`` edge, which
is within three ``hclk`` cycles. The data phase itself ends later, once the
acknowledge has crossed back and ``hreadyout`` rises.

Counting cycle ``n`` of the FEC ports as the one that begins at ``rx_clk``
edge ``n``, the word whose symbols are at the FEC ports in cycle ``E + 3`` is
the first word judged with the new value, and every earlier word is judged
with the old one. That word was at ``ffe_sample`` in cycle ``E - 73``. The one
exception is a change of ``erase_fwd`` while a forward window is counting:
that window ends with the ``erase_fwd`` that it was loaded with
(specification, section 4.3). After a
set of bit ``l``, every valid slot of lane ``l`` from cycle ``E + 3`` on is
erased. After a clear at edge ``E'``, the slots of lane ``l`` from cycle
``E' + 3`` on follow the burst marks again, apart from a first slot that
carries bits of the last forced word.

3 Lane tile
===========

3.1 Ports
---------

The ports of ``dfe_lane`` are listed below. The tile is instantiated without
parameter overrides, and it needs no lane number because the configuration
chain addresses it by hop count.

===================  ===  =====  ======  ======================================
port                 dir  width  edge    function
===================  ===  =====  ======  ======================================
``rx_clk``           in   1      south   tile clock
``lane_rst_n``       in   1      south   synchronous reset, active low
``smp_data``         in   64     south   8 samples, symbol ``s`` in bits
                                         ``8s+7 : 8s``
``smp_valid``        in   1      south   word qualifier
``err_sign``         out  8      south   error sign per symbol
``res_decision``     out  24     north   level ``d`` of symbol ``s`` in bits
                                         ``3s+2 : 3s``
``res_reliability``  out  24     north   reliability of symbol ``s`` in bits
                                         ``3s+2 : 3s``
``res_burst``        out  8      north   burst flag per symbol
``res_valid``        out  1      north   word qualifier
``cfg_in``           in   32     west    chain word from the west
``cfg_out``          out  32     east    chain word to the east
``scan_en``          in   1      south   scan shift enable
``test_mode``        in   1      south   test mode
``scan_in``          in   8      south   scan chain inputs
``scan_out``         out  8      south   scan chain outputs
===================  ===  =====  ======  ======================================

A word at ``smp_data`` in cycle ``c`` is in the tile's input register in cycle
``c + 1`` and its results are at ``res_*`` and ``err_sign`` in cycle ``c +
8``. ``res_burst`` and ``err_sign`` are 0 for a word with ``smp_valid`` low.

3.2 Configuration chain
-----------------------

The chain word is registered once in every tile, from ``cfg_in`` to
``cfg_out``. Its fields are listed below.

======  ========  ===========================================================
bits    field     function
======  ========  ===========================================================
31      valid     the word carries a request
30      write     1 for a write, 0 for a read
29      response  set by the tile that answered
28:26   hop       tiles still to pass before the target
25:16   address   register index in bits 21:16, bits 25:22 are 0
15:0    data      write data, or read data once answered
======  ========  ===========================================================

A tile acts only on a word with valid set, response clear and a hop count of
zero. It performs the write or places the read data in the data field, and
sets the response bit. It decrements the hop count of every other unanswered
valid word, and passes answered words and words with valid clear on
unchanged. A write to a register index that the tile lacks is answered and
has no effect, and a read of one returns 0.

3.3 Lane registers
------------------

The lane registers are listed below. The index is the chain address field and
``haddr[7:2]`` at the top. ``TAP1``, ``FTAPk`` and ``LVLk`` read and write the
whole 16-bit accumulator.

=====  ==========  =====  ===  =======  =========================================
index  register    bits   rw   reset    function
=====  ==========  =====  ===  =======  =========================================
0      ``CTRL``    0      rw   0        ``adapt_tap1``
                   1      rw   0        ``adapt_float``
                   2      rw   0        ``adapt_thr``, adapts the level targets
                   6:4    rw   2        ``mu_tap``, step shift of the taps
                   10:8   rw   2        ``mu_thr``, step shift of the targets
                   14:12  rw   2        ``rel_shift``
1      ``BURST``   2:0    rw   0        ``burst_rel``, reliability limit
                   14:8   rw   127      ``burst_tap``, tap 1 magnitude limit
2      ``TAP1``    15:0   rw   0        tap 1 accumulator
3+j    ``THRj``    15:7   r    note     threshold ``j``, j = 0..6
                   6:0    r    0
10+k   ``FTAPk``   15:0   rw   0        floating tap ``k`` accumulator
16+k   ``FPOSk``   4:0    rw   8k       floating tap ``k`` position minus 32
                               mod 32
22     ``INFO``    3:0    r    FT       ``FLOAT_TAPS``
23+k   ``LVLk``    15:0   rw   note     level target ``k`` accumulator, k = 0..7
=====  ==========  =====  ===  =======  =========================================

The level targets reset to ``32k - 112``, that is accumulators of
``4096k - 14336``, which are the levels of an eye with a level spacing of 32.
Threshold ``j`` is the midpoint of targets ``j`` and ``j + 1``, rounded down
(specification, section 2.4). ``THRj`` places it in the bits that a target
occupies in its accumulator, so it reads ``4096 (j - 3)`` after reset. A write
to ``THRj`` is answered and has no effect. Floating taps ``k`` at or above
``FLOAT_TAPS`` do not exist. An index that the tile does not use (a floating
tap at or above ``FLOAT_TAPS``, or an index above 30) is still sent to the
tile, which answers it with OKAY after the chain round trip, ignores a write
and reads 0. Bits 15 to 5 of an ``FPOSk`` register read as 0.

3.4 Requests that meet
----------------------

The outcome is fixed wherever two requests meet on one register or resource,
as listed below.

=============================================  ================================
case                                           outcome
=============================================  ================================
firmware write and LMS update to one           the write wins, the update of
accumulator in the same cycle                  that cycle is lost
two floating taps on one position              both products are subtracted
firmware write to ``TAP1`` or ``LVLk`` with    the accumulator loads and the
adaptation off                                 speculative thresholds follow
                                               within two cycles
adaptation turned off right after a step       the speculative thresholds
                                               follow the last step
AHB access while another is pending            held off by ``hreadyout`` low
core reset while an access is pending          ERROR, and no register of the
                                               core is written after the
                                               reset ends
fabric reset while a chain word is out         the word is dropped on return,
                                               and the next access runs
                                               normally
=============================================  ================================
