=====================
Dapaong-FRM interface
=====================

This document gives what is seen at the ports and registers of
Dapaong-FRM. It covers the ports of the top level ``frm_top`` and of the
partition ``frm_part``, the add bus and the through bus, the AXI4-Lite
register map, and the outcome wherever two requests can meet on one
address or resource. Internal behaviour, reset lengths and the effect of
each reset on the domains are in the specification.


1. Top-level ports
==================

Every port is a scalar or a packed vector. Budgets are input and output
delays at the pin, with minimum delays of 0 ns, every port driven as
``sg13g2_buf_4`` and loaded with 10 fF. In ``shift`` every port has
16 ns, and the scan ports have 3.0 ns against ``core_clk`` in ``func``
and ``mbist``. Ingress lane k feeds partition k.

1.1 Clocks, resets and test
---------------------------

The following table gives the clock, reset and test ports.

=============== ===== ===== ========== ======= =================================================
Port            Dir   Width Clock      Budget  Meaning
=============== ===== ===== ========== ======= =================================================
core_clk        in    1                        core clock, 133 MHz
core_rst_n      in    1     async              core reset, active low
thru_clk        in    1                        through-bus clock, 77.76 MHz
thru_rst_n      in    1     async              through-bus reset, active low
s_axi_aclk      out   1                        forwarded AXI4-Lite clock, 66.5 MHz
s_axi_aresetn   in    1     async              AXI4-Lite reset, active low
scan_en         in    1     shift      16 ns   scan shift enable
test_mode       in    1     shift      16 ns   opens the clock gates, bypasses the synchronizers
scan_in         in    62    shift      16 ns   chain inputs: 12k to 12k+11 partition k, 48 to 60
                                               top core, 61 top through bus
scan_out        out   62    shift      16 ns   chain outputs, numbered as ``scan_in``
=============== ===== ===== ========== ======= =================================================

``scan_en`` and ``test_mode`` are 0 in ``func`` and ``mbist``.
``scan_out`` is driven low until the chains are stitched.

1.2 Ingress
-----------

The following table gives the ingress ports, which are on the north
edge.

=============== ===== ===== ========== ======= =================================================
Port            Dir   Width Clock      Budget  Meaning
=============== ===== ===== ========== ======= =================================================
ing_valid       in    4     core_clk   3.4 ns  lane k carries a byte this cycle
ing_chan        in    16    core_clk   3.4 ns  lane k in [4k+3:4k], local channel 0 to 8
ing_data        in    32    core_clk   3.4 ns  lane k in [8k+7:8k], bit 7 first on the line
=============== ===== ===== ========== ======= =================================================

A byte whose channel number is 9 to 15, or whose channel is disabled
or initializing, is ignored. Two bytes of one
channel on one lane must be at least five cycles apart.

1.3 AXI4-Lite slave
-------------------

The following table gives the AXI4-Lite ports, which are on the north
edge and are timed against the ``s_axi_aclk`` pin.

=============== ===== ===== ========== ======= =================================================
Port            Dir   Width Clock      Budget  Meaning
=============== ===== ===== ========== ======= =================================================
s_axi_awvalid   in    1     s_axi_aclk 7.5 ns  write address valid
s_axi_awready   out   1     s_axi_aclk 7.5 ns  write address accepted
s_axi_awaddr    in    16    s_axi_aclk 7.5 ns  write byte address
s_axi_wvalid    in    1     s_axi_aclk 7.5 ns  write data valid
s_axi_wready    out   1     s_axi_aclk 7.5 ns  write data accepted
s_axi_wdata     in    32    s_axi_aclk 7.5 ns  write data
s_axi_wstrb     in    4     s_axi_aclk 7.5 ns  byte strobes, bit b for ``wdata[8b+7:8b]``
s_axi_bvalid    out   1     s_axi_aclk 7.5 ns  write response valid
s_axi_bready    in    1     s_axi_aclk 7.5 ns  write response taken
s_axi_bresp     out   2     s_axi_aclk 7.5 ns  OKAY 0, SLVERR 2
s_axi_arvalid   in    1     s_axi_aclk 7.5 ns  read address valid
s_axi_arready   out   1     s_axi_aclk 7.5 ns  read address accepted
s_axi_araddr    in    16    s_axi_aclk 7.5 ns  read byte address
s_axi_rvalid    out   1     s_axi_aclk 7.5 ns  read data valid
s_axi_rready    in    1     s_axi_aclk 7.5 ns  read data taken
s_axi_rdata     out   32    s_axi_aclk 7.5 ns  read data
s_axi_rresp     out   2     s_axi_aclk 7.5 ns  OKAY 0, SLVERR 2
=============== ===== ===== ========== ======= =================================================

The master must be clocked from ``s_axi_aclk``, because the phase of the
divided clock is not known outside the chip.

1.4 Add bus
-----------

The following table gives the add-bus ports, which are on the south
edge.

=============== ===== ===== ========== ======= =================================================
Port            Dir   Width Clock      Budget  Meaning
=============== ===== ===== ========== ======= =================================================
add_valid       out   1     core_clk   3.0 ns  one word this cycle
add_chan        out   6     core_clk   3.0 ns  global channel 0 to 35, 9 x partition + local
add_data        out   32    core_clk   3.0 ns  word, first byte in [31:24]
add_sof         out   1     core_clk   3.0 ns  this word holds the first byte of a frame
add_ready       out   1     core_clk   3.0 ns  core out of reset and initialized
add_credit      in    1     core_clk   3.0 ns  one credit for each cycle high
add_accept      in    1     core_clk   3.0 ns  multiplexer out of reset and granting
add_frame       in    1     core_clk   3.0 ns  one-cycle pulse every 125 us, frame start
=============== ===== ===== ========== ======= =================================================

1.5 Through bus
---------------

The following table gives the through-bus ports, input on the west edge
and output on the east edge.

=============== ===== ===== ========== ======= =================================================
Port            Dir   Width Clock      Budget  Meaning
=============== ===== ===== ========== ======= =================================================
thru_in_data    in    72    thru_clk   6.4 ns  drop-bus word
thru_out_data   out   72    thru_clk   5.8 ns  ``thru_in_data`` two ``thru_clk`` edges later
=============== ===== ===== ========== ======= =================================================


2. Partition ports
==================

Every data port of ``frm_part`` is registered inside the partition, and
the top registers it on its side too. The cycle is split evenly, so each
data input has an input delay and each data output an output delay of
3.76 ns against ``core_clk`` in ``func`` and ``mbist``. ``core_rst_n``
also has 3.76 ns, with recovery and removal checked. The other clock and
test pins are plain nets. The following table gives the ports.

============ ===== ===== ============================================================
Port         Dir   Width Meaning
============ ===== ===== ============================================================
core_clk     in    1     core clock, plain net
core_rst_n   in    1     synchronized core reset from the top, active low
scan_en      in    1     scan shift enable, plain net
test_mode    in    1     test mode, plain net
scan_in      in    12    chain inputs
scan_out     out   12    chain outputs
ing_valid    in    1     one ingress byte
ing_chan     in    4     local channel
ing_data     in    8     byte, bit 7 first on the line
egr_frame    in    1     frame start pulse, a delayed copy of ``add_frame``
egr_valid    out   1     one mapped byte
egr_chan     out   4     local channel
egr_data     out   8     mapped byte, bit 7 sent first
egr_sof      out   1     first byte of the channel's frame (byte 0)
egr_eof      out   1     last byte of the channel's frame (byte 782 or 773)
cfg_valid    in    1     configuration of one channel
cfg_chan     in    4     channel of ``cfg_data``
cfg_data     in    12    [11] enable, [10] E3, [9:0] pointer
sts_chan     out   4     channel of ``sts_data``, round robin, one per cycle
sts_data     out   11    status of ``sts_chan`` (table below)
evt_valid    out   1     one flush of event increments
evt_chan     out   4     channel of the flush
evt_data     out   48    eight 6-bit increments, counter k in [6k+5:6k]
bist_req     in    1     run memory BIST while high
bist_done    out   1     BIST finished, held while ``bist_req`` is high
bist_pass    out   3     pass per macro (0 hunt, 1 slip even, 2 slip odd), held to the next BIST
init_busy    out   1     not every channel configured since reset, an enabled channel not
                         initialized, or BIST running
============ ===== ===== ============================================================

The top sends every channel's configuration continuously, one
``cfg_valid`` per cycle for channels 0 to 8 in turn. The partition
starts a channel's initialization when its enable rises, or when its E3
bit changes while it is enabled. Each partition flushes one channel at
most every 16 cycles, and the top accepts every flush. The following
table gives ``sts_data``.

======= ============= ======================================================
Bits    Field         Meaning
======= ============= ======================================================
[0]     in_frame      channel in frame
[1]     init_done     channel's initialization done
[2]     slip          a slip since the channel's previous report, one report
[3]     feac_valid    a FEAC code word received since in frame, 0 while
                      the channel is out of frame
[9:4]   feac_code     d5 to d0 of the last code word
[10]    remote_alarm  X bits 0 in the last M-frame, or E3 A bit 1
======= ============= ======================================================

The following table gives the timing at the partition ports. Edge 0 is
the rising edge of ``core_clk`` at which the partition's input register
samples the named input, and "from edge n" means that an output register
changes at edge n.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input at edge 0
     - Outputs
   * - ``egr_frame`` high
     - Byte k (0 to 782) of channel c (0 to 8) on ``egr_*`` from edge
       11 + d + 21k + c, for one cycle. An E3 channel sends bytes 0 to
       773. A frame cut short by an early ``egr_frame`` or by the
       channel becoming inactive has no ``egr_eof``. d is 0 unless the
       byte times of the previous frame still run and the byte of
       channel s (0 to 4, sent or not) of one of them is due from edge
       10, and then d = 5 - s. A pulse during those d idle cycles keeps
       the first byte where the previous pulse put it.
   * - ``cfg_valid`` enabling a channel
     - The write is in the partition's copy at edge 1, and the
       channel's initialization starts at edge 2. At every ingress
       load, ``sts_data`` shows the channel's ``init_done`` from edge
       1,278 at the latest, and from edge 224 at the latest when no
       other initialization of a channel of the same parity (an
       earlier one of this channel included) is under way at edge 2 or
       starts there. The channel's first byte is byte 0 of the first
       frame that finds it initialized.
   * - ``bist_req`` high
     - ``init_busy`` from edge 3, ``bist_done`` and ``bist_pass`` from
       about edge 2,574, held while ``bist_req`` is high. When
       ``bist_req`` is sampled low at edge R, ``bist_done`` falls from
       R + 3 and every enabled channel starts its initialization at
       R + 2. A request withdrawn before the march ends stops it and
       gives no ``bist_done``.
   * - any
     - ``sts_data`` driven from edge n shows the channel's state as it
       stood just before edge n - 1. ``evt_valid`` is high in at most
       one cycle of every 16, at a fixed phase, and never with all
       increments zero.


3. Add bus
==========

3.1 Words and frames
--------------------

Every add-bus signal changes after a rising edge of ``core_clk`` and is
sampled on the next one. In a cycle with ``add_valid`` high,
``add_chan``, ``add_data`` and ``add_sof`` describe one word, and they
are 0 in other cycles. There is no backpressure within a cycle, and flow
is controlled by credits alone. A word leaves at the earliest six
cycles after its last byte leaves the partition.

Each channel's frame is sent as consecutive words of that channel, which
may interleave with the words of other channels. The words of one
channel are sent in order. The following table gives the frame layout.

======= ======== ================= ====================================
Mode    Bytes    Words             Last word
======= ======== ================= ====================================
DS3     783      196, 195 full     three bytes in [31:8], [7:0] 0x00
E3      774      194, 193 full     two bytes in [31:16], [15:0] 0x00
======= ======== ================= ====================================

Every frame starts in the first byte of a new word, and that word has
``add_sof`` high. Byte n of a frame (n from 0) lies in word n / 4, in
bits ``[31 - 8(n mod 4) : 24 - 8(n mod 4)]``. Within a byte, bit 7 is
sent first, so ``add_data[31]`` carries the first bit of the word. The
receiver knows the last word by counting from ``add_sof``, using the
channel's mode. A frame that is cut short, because the channel was
disabled or initialized again or ``add_frame`` came early, ends without
its unfinished last word, and the channel's next frame starts with
``add_sof``. The information bits in the bytes of that word are lost,
at most 24 line bits, and after an early ``add_frame`` the information
bits of the next frame continue from the line bit after them. A word
that the interleaver drops because its FIFO is full (ILV_DROP) ends its
frame as well. The rest of that frame is not sent, so a frame whose
``add_sof`` word is dropped is not sent at all, and the channel's next
frame starts with ``add_sof``. The
receiver must therefore take every ``add_sof`` as the start of a new
frame, whatever its count. The frame content is given in
the specification, sections on DS3 and E3 mapping.

After ``add_ready`` rises, the first word of every channel has
``add_sof`` high. Every frame started by an ``add_frame`` pulse in or
after the cycle in which ``add_ready`` rises is sent. A frame started by
an earlier pulse, which the channel can begin as soon as its own
initialization ends, is sent whole if its byte 0 reached the interleaver
after CORE_READY rose, and otherwise not at all.

3.2 Credits
-----------

The interleaver registers ``add_credit`` and ``add_accept`` on their
way in and keeps a credit count of up to 63. A cycle with ``add_credit``
high adds one credit only if ``add_accept`` is high and ``add_ready`` is
driven high in that same cycle. While either is low, the count is held
at zero and no word is sent. A word is sent only against a credit, and
each word spends one. A credit given in cycle n can carry a word in
cycle n + 3 at the earliest.

``add_ready`` follows CORE_READY one cycle later, and falls at once
with the core reset. It is therefore low from the core reset until the
initialization that follows it is done, and again during the counter
clear and initialization after memory BIST. ``add_accept`` is driven by
the multiplexer and must be low while the multiplexer is in reset.
Because the inputs are registered, ``add_valid`` can still be high in
the first cycle with ``add_accept`` low and in the cycle after. The
multiplexer must ignore them, also after a reset of one cycle, when it
is already out of reset in the second of those cycles, and those words
are lost with the rest of its buffer. The words on ``add_valid`` in those
two cycles are lost. The word that would have followed them is the first
sent after the restart, and no word is sent twice. A word
read in the last cycle before CORE_READY falls is dropped with the
FIFO's other words, so ``add_valid`` is never high while ``add_ready``
is low.

The multiplexer must keep the following rules, which the testbench
models:

1. Whenever ``add_ready`` and ``add_accept`` become both high, whichever
   rose last, it grants one credit for each free place in its buffer,
   one ``add_credit`` pulse per cycle.
2. After that it grants one credit for each word that it drains.
3. It drives ``add_credit`` only in cycles in which it drives
   ``add_accept`` high and has sampled ``add_ready`` high.
4. When it samples ``add_ready`` low, it forgets the credits that it
   has granted, and words already in its buffer stay valid.
5. Its buffer holds at most 63 words.

Under these rules the credit count never exceeds the free places in the
multiplexer's buffer, after a reset of either side alone as well as in
normal traffic, and no credit is lost. The following table gives
a restart after a multiplexer reset, with a buffer of 16 free places and
words waiting in the interleaver.

===== ============ ============ ======== ===========
Cycle add_accept   add_credit   Count    add_valid
===== ============ ============ ======== ===========
0     0            0            0        0
1     1            1            0        0
2     1            1            0        0
3     1            1            0        0
4     1            1            0        1
16    1            1            0        1
17    1            0            0        1
19    1            0            0        1
20    1            0            0        0
===== ============ ============ ======== ===========

Cycles 5 to 15 repeat cycle 4, cycle 18 repeats cycle 17, and
``add_ready`` is high throughout. The 16 credits of cycles 1 to 16 carry
the 16 words of cycles 4 to 19. The count stays at zero, because each
credit is spent as it arrives. Words that find no credit wait in the
interleaver's FIFO.

3.3 Frame pulse
---------------

``add_frame`` is a one-cycle pulse every 125 us (16,625 core cycles).
It starts the frames of all 36 channels. A pulse that comes before a
frame is complete cuts that frame short.

The following rule places the frames after each pulse, with edge 0 the
rising edge of ``core_clk`` that samples the pulse. Byte k of local
channel c leaves its partition from edge 13 + d + 21k + c, and a word
can be sent six cycles after its last byte at the earliest, so the
``add_sof`` word of a channel with local number c is sent from edge
82 + d + c at the earliest. The delay d depends on the gap g from the
previous pulse and on that pulse's own delay p. If g - p is above
16,443, the previous frames have ended and d is 0. Otherwise, with
r = (g - p - 1) mod 21, d is 5 - r for r from 0 to 4 and 0 for larger
r. A pulse with g at most p comes while the frames are still waiting to
start, and d = p - g keeps their start. The delay is therefore never
more than five cycles, and it places the first byte time of the new
frames six cycles after the start of the last byte time that was cut
(specification, mapper pacing). Pulses 16,625 cycles apart always give
d = 0.


4. Through bus
==============

``thru_out_data`` equals ``thru_in_data`` as sampled two rising edges of
``thru_clk`` earlier. A thru reset clears both stages, so
``thru_out_data`` is zero from the assertion of ``thru_rst_n`` until
data sampled after the release has passed both stages.


5. AXI4-Lite registers
======================

5.1 Protocol
------------

The slave takes 16-bit byte addresses, of which bits 1 and 0 are
ignored, and 32-bit data. It has no AWPROT or ARPROT ports. It holds one
outstanding write and one outstanding read, and a write and a read may
be in progress together. The write address and write data may arrive
in either order or together. A write applies only the bytes whose
strobe is 1, so strobe 0 writes CHAN_CFG[7:0] and strobe 1 writes
CHAN_CFG[11:8]. In CONTROL any strobe counts as a write. Reads of
unmapped addresses return 0 with OKAY, and writes to them and to
read-only registers are ignored with OKAY.

The following table gives the response latency, counted in ``axi_clk``
edges from the handshake edge. ARREADY returns after the edge of the R
handshake, and AWREADY and WREADY after the edge of the B handshake.

============================================ ==============================================
Access                                       Response
============================================ ==============================================
register read, other than COUNT              RVALID on the 1st edge after the AR handshake
COUNT read                                   RVALID on the 4th edge, up to 5 edges later
                                             when flushes are queued
write, other than a BIST start               BVALID on the 1st edge after the later of the
                                             AW and W handshakes
CONTROL write with bit 0 set                 BVALID on the 2nd edge after the later
                                             handshake
COUNT read or CONTROL write that ends with   from the 1st edge, no later than the OKAY
SLVERR                                       answer
============================================ ==============================================

5.2 Address map
---------------

The following table gives the address map. g is the global channel (0
to 35) and k the counter (0 to 7). CHAN_CFG, CHAN_STS and COUNT
addresses of g = 36 to 63 are unmapped.

====================== ============== ====== =============================================
Address                Name           Access Contents
====================== ============== ====== =============================================
0x0000                 ID             RO     0x4652_4D01
0x0004                 CONTROL        RW     BIST command
0x0008                 STATUS         RO     BIST and core state, interleaver drops
0x000C                 BIST_RESULT    RO     pass bit per macro
0x0100 + 4g            CHAN_CFG[g]    RW     enable, mode, pointer
0x0200 + 4g            CHAN_STS[g]    RO     frame state, alarms
0x1000 + 32g + 4k      COUNT[g][k]    RC     error counter k of channel g
====================== ============== ====== =============================================

RC means read-only and cleared by the read.

5.3 Fields
----------

The following table gives every field. Bits not listed read 0 and
ignore writes.

============== ======== ============== ======= ==============================================
Register       Bits     Field          Reset   Meaning
============== ======== ============== ======= ==============================================
CONTROL        [0]      BIST_START     0       write 1 to start BIST, reads 0
STATUS         [0]      BIST_BUSY      0       BIST running
STATUS         [1]      BIST_DONE      0       the last BIST has finished, 0 from a start
STATUS         [2]      CORE_READY     0       counters cleared and partitions initialized
                                               after the last core reset or BIST
STATUS         [3]      ILV_DROP       0       a word was dropped, sticky, cleared by the read
BIST_RESULT    [13:0]   PASS           0       bit 3p+m partition p macro m (0 hunt, 1 slip
                                               even, 2 slip odd), bit 12 counter macro 0,
                                               bit 13 counter macro 1, valid with BIST_DONE
CHAN_CFG       [11]     ENABLE         0       channel enabled
CHAN_CFG       [10]     E3             0       0 DS3, 1 E3
CHAN_CFG       [9:0]    POINTER        0       J1 offset, DS3 0 to 782, E3 0 to 764
CHAN_STS       [0]      IN_FRAME       0       channel in frame
CHAN_STS       [1]      INIT_DONE      0       channel's initialization done
CHAN_STS       [2]      SLIP           0       slip since the last read, sticky, cleared by
                                               the read
CHAN_STS       [3]      FEAC_VALID     0       a FEAC code word received since in frame,
                                               0 while the channel is out of frame
CHAN_STS       [9:4]    FEAC_CODE      0       d5 to d0 of the last code word
CHAN_STS       [10]     REMOTE_ALARM   0       DS3 X bits 0, or E3 A bit 1, in the last frame
COUNT          [15:0]   COUNT          0       events of counter k, saturating at 0xFFFF
============== ======== ============== ======= ==============================================

A CHAN_CFG write reaches the partition within 16 core cycles. After a
write that enables a channel or changes its E3 bit, INIT_DONE reads 1
within 1,296 core cycles at every ingress load, and within 242 core
cycles when no other initialization of a channel of the same partition
and parity (an earlier one of this channel included) is under way.
Counter k counts the events that the specification gives in its section
on the monitor. A channel that is disabled or initializing reads
IN_FRAME, FEAC_VALID and REMOTE_ALARM as 0, and its INIT_DONE is 0.

The reset values of CONTROL and CHAN_CFG are set by the AXI reset. The
reset values of STATUS, BIST_RESULT, CHAN_STS and COUNT are set by the
core reset, and the counters are also cleared after BIST.


6. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on
one address or resource. Where the table says that the order is free,
either outcome is correct and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - COUNT read and an event flush of the same channel
     - The read returns the counter after every flush whose
       read-modify-write was taken before the read's own, and clears
       it in the same write. A flush that leaves its partition no later
       than the core cycle that starts on the AR handshake edge is
       always included. A later one is included or left for the next
       read, and the order is free. No increment is lost or counted
       twice.
   * - Two flushes to one counter macro
     - Served one after the other. No increment is lost.
   * - Event flush and the counter clear after a reset or BIST
     - The flush is dropped. No channel is in frame then, so no event
       is lost.
   * - COUNT read and the counter clear
     - They cannot meet, because CORE_READY is low during the clear and
       the slave then accepts no request.
   * - CHAN_CFG write setting ENABLE
     - The channel initializes and frames from hunt. It ignores
       ingress bytes and sends nothing until INIT_DONE.
   * - CHAN_CFG write clearing ENABLE
     - The channel is inactive at once when the partition takes the
       write. It ignores ingress bytes and sends no more bytes. A frame
       in progress ends early and its unfinished last word is not
       sent, so the multiplexer sees fewer words before the next
       ``add_sof`` of the channel.
   * - CHAN_CFG write changing E3 while enabled
     - The channel initializes again and hunts in its new mode.
   * - CHAN_CFG write changing POINTER
     - Takes effect with the next ``add_frame`` pulse that reaches the
       partition after the write.
   * - CHAN_CFG write during BIST
     - Stored. The channel is initialized at the end of BIST if it is
       enabled.
   * - CHAN_CFG write of an unchanged value
     - No effect on the traffic.
   * - Read and write of one register in the same cycle
     - The read returns the value before the write.
   * - CHAN_STS read and an update of the same channel
     - The order is free. A SLIP report in the cycle of the clearing
       read is kept for the next read.
   * - STATUS read and a word drop
     - The order is free. A drop in the cycle of the clearing read is
       kept for the next read.
   * - CONTROL write of BIST_START while BIST_BUSY is 1
     - Ignored, with OKAY.
   * - Requests while CORE_READY is 0
     - AWREADY, WREADY and ARREADY are low from the first ``axi_clk``
       edge after CORE_READY falls, and requests wait. A request taken
       on that edge is answered as below.
   * - Accepted request when the core enters reset
     - A COUNT read or a CONTROL write ends with SLVERR (read data 0),
       unless the core had already completed it, in which case it ends
       with OKAY. Other accepted requests end normally.
   * - COUNT read during BIST
     - Ends with SLVERR and read data 0. The counters are cleared at
       the end of BIST.
   * - Requests during the AXI reset
     - Every READY and VALID output of the slave is low. Nothing is
       accepted, and a request in progress is dropped without a
       response. A COUNT read in progress may still clear its counter.
   * - Request in the first cycle after a reset
     - AWREADY, WREADY and ARREADY rise at the first ``axi_clk`` edge
       after the AXI domain leaves reset, if CORE_READY is 1. After a
       core reset they wait for CORE_READY.
   * - ``add_credit`` while ``add_ready`` or ``add_accept`` is low
     - Ignored. The count is held at zero.
   * - Core reset with credits outstanding
     - ``add_ready`` falls, the count is cleared, and the multiplexer
       forgets its grants. It grants its free places again when both
       signals are high.
   * - Multiplexer reset with credits outstanding
     - ``add_accept`` falls and the count is cleared. Words wait in the
       interleaver's FIFO until the multiplexer grants again.
   * - Ingress byte fewer than five cycles after the channel's last
     - Spacing violation, counted in counter 7. The channel drops out
       of frame and its hunt context is cleared before it hunts again.
   * - Ingress byte during core reset or initialization
     - Ignored.
   * - ``add_frame`` before a frame is complete
     - The frame is cut short and the next one starts.
   * - ``add_frame`` while ``add_ready`` is low
     - Channels that are already initialized start their frames. A
       frame whose byte 0 comes before CORE_READY rises is not sent, as
       section 3.1 gives.
