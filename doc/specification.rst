=========================
Dapaong-FRM specification
=========================

Dapaong-FRM frames 36 DS3 or E3 tributaries and maps them into STS-1
payload envelopes (DS3) or into VC-3 carried as TU-3 (E3) for the SONET
multiplexer of the access multiplexer. It is built in IHP SG13G2 at
133 MHz as one top level, ``frm_top``, holding four instances of one
hardened partition, ``frm_part``. This document is the plan of the
design, with its floorplan and clocking. The ports and registers are
specified in the interface document.


1. Design overview and levels
=============================

Each partition serves ``CHANNELS`` time-sliced tributaries. Bytes arrive
from the line interface unaligned, each with a local channel number. The
frame hunter tests all eight bit offsets of every byte, the monitor
checks the frame and counts errors, the slip buffer absorbs the offset
between tributary and SONET timing, and the mapper emits the payload
envelope one byte per cycle at most. The top holds the AXI4-Lite
register file, the error counters, the interleaver onto the 32-bit add
bus, the through bus, the memory BIST controller, and the clock divider
and reset synchronizers.

``CHANNELS`` is a constant of the package ``frm_pkg``. It was planned at
12, and any value from 8 to 12 is accepted, so the chip can carry 32 to
48 tributaries. The trial synthesis gave 15,691 cells at 8 channels and
20,855 at 12, about 1,300 cells a channel, and 9 channels came nearest
the estimate of 17,000 with 17,140. ``CHANNELS`` is therefore 9, the
chip carries 36 tributaries, and this document gives every figure for
9. It is never overridden at an instance.

The following table gives the levels. Planned cells exclude buffers,
ties and fill. The ceilings are the locked limits, twice the plan,
because synthesis settings alone move a count by half.

========== ====================== ======= ======= ===========================================
Level      Instances              Planned Ceiling Macros
========== ====================== ======= ======= ===========================================
frm_part   u_part0 to u_part3     17,000  34,000  three RM_IHPSG13_2P_256x32_c2_bm_bist
frm_top    one (own logic)        13,000  26,000  two RM_IHPSG13_1P_64x64_c2_bm_bist
========== ====================== ======= ======= ===========================================

The plan gives the chip about 81,000 cells (30,000 unique) and 14
macros. The following table gives the sizes as built against the plan,
so that the plan's figures are corrected rather than padded or cut.
Cell counts exclude buffers, ties and macros.

=============================== ============== ============================== ==========
Item                            Planned        As built                       Run
=============================== ============== ============================== ==========
frm_part cells                  17,000         17,870                         r06
frm_top own cells               13,000         20,163, of them 6,278          r11
                                               flip-flops
frm_top own cell area           \-             451,500 um2 after synthesis,   r11
                                               frm_ilv 265,000 of it
chip cells                      81,000         91,643 (4 x 17,870 + 20,163)   r06, r11
spine height                    330 um         520 um                         r07
die                             2,900 x 2,250  2,926.56 x 2,472.12 um         r07
=============================== ============== ============================== ==========

The top's own logic is 55% over the plan because the interleaver holds
its packing state and its 64-word FIFO in flip-flops (2,496 FIFO bits
and 972 packing bits at nine channels), which the plan counted as a
small unit. The spine and the die grew with it (section 5.4).
Measured counts of each run are kept in the run records. The following table
gives the units and where they sit.

=========== ======== ======================================================
Unit        Level    Function
=========== ======== ======================================================
frm_hunt    frm_part DS3 chain ring, E3 alignment search
frm_mon     frm_part verifier, in-frame checks, error events
frm_sts     frm_part channel status, round robin
frm_chan    frm_part configuration copy, channel initialization
frm_slip    frm_part slip-buffer writes, fill
frm_map     frm_part payload envelope, stuffing, pointer, POH
frm_evt     frm_part event accumulators and flushes
frm_bist    frm_part march test of the three partition macros
frm_regs    frm_top  AXI4-Lite slave, configuration, status table
frm_cnt     frm_top  error counters in the two counter macros
frm_ilv     frm_top  word packing, add-bus credits
frm_thru    frm_top  two through-bus stages
frm_mbist   frm_top  BIST sequencing, counter macro march
frm_clkrst  frm_top  AXI clock divider, reset synchronizers
=========== ======== ======================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``frm_sram_2p``, ``frm_sram_1p``, ``frm_clkgate``, ``frm_sync``
and ``frm_rst_sync``.


2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The design has two clock inputs, one divided clock and its forwarded
copy. The following table gives them with the SDC names that the limits
use.

============ ================================ ============ ======== ==========================
Clock        Source                           Period       High     Relation
============ ================================ ============ ======== ==========================
core_clk     port ``core_clk``                7.5188 ns    3.76 ns  master
axi_clk      clock gate on ``core_clk``       15.0376 ns   3.76 ns  generated, ``-edges {1 2 5}``
s_axi_aclk   output port, ``axi_clk``         15.0376 ns   3.76 ns  generated on the port
thru_clk     port ``thru_clk``                12.8601 ns            asynchronous
============ ================================ ============ ======== ==========================

The AXI4-Lite clock is made by a ``frm_clkgate`` on ``core_clk`` whose
enable comes from a divider flip-flop that toggles every core cycle. The
gate passes every second high phase of the core clock, so ``axi_clk``
shares the core clock tree and is high for 3.76 ns of 15.04 ns. A
``-divide_by 2`` definition would model a 50% duty cycle, so the clock
is created with ``-edges {1 2 5}``. Paths between ``axi_clk`` and
``core_clk`` are synchronous and are timed as ordinary single-cycle
paths.

The divider leaves reset on one of two core edges, so the phase of
``axi_clk`` cannot be known outside the chip. It is therefore forwarded
on the north output ``s_axi_aclk``, which clocks the AXI4-Lite master,
and every ``s_axi_`` port is timed against that pin. The divider is
reset only while both ``core_rst_n`` and ``s_axi_aresetn`` are low, so
``s_axi_aclk`` keeps running through a reset of either one alone.

2.2 Reset scheme
----------------

Each clock domain has its own reset pin and its own synchronizer, and
each is released only after that domain's clock runs, following the
reference document "Power-up initialization in VHDL", sections on signal
reset and on multiple clock domains. Every flip-flop has an explicit
asynchronous active-low reset, driven from its domain's synchronizer.

The core and AXI domains exchange data on timed synchronous paths with
no synchronizer. An asynchronous clear of one of them while the other
runs would cut such a path in flight, so for these two domains the
assertion of a reset alone is synchronized as well as its release. Both
pins low together is the power-on case, in which nothing runs, and it
clears every stage at once without a clock. This power-on condition is
the signal ``por_n``, which is low only while both ``core_rst_n`` and
``s_axi_aresetn`` are low. The through-bus domain exchanges nothing with
the others and uses plain asynchronous assertion.

The following table gives the synchronizers. Each has two stages.

=========== ========= ================= ============ =====================
Reset       Clock     Sampled input     Clear        Bypass (test_mode)
=========== ========= ================= ============ =====================
core        core_clk  ``core_rst_n``    ``por_n``    ``core_rst_n``
divider     core_clk  ``por_n``         ``por_n``    ``core_rst_n``
AXI         axi_clk   ``s_axi_aresetn`` ``por_n``    ``s_axi_aresetn``
thru        thru_clk  constant 1        thru_rst_n   ``thru_rst_n``
=========== ========= ================= ============ =====================

The core reset is synchronized once, in the top, and reaches the
partitions as the plain net ``core_rst_n``, so every level leaves reset
on the same edge. Its assertion and release are launched by a clocked
flip-flop and are timed as recovery and removal at both levels
(section 8).

2.3 Reset lengths and effects
-----------------------------

Each reset pin must be held low for at least the length in the
following table. The length covers two edges to take the reset through
the synchronizer and leaves every pipeline and handshake behind it in
reset for at least two more cycles of its clock.

===================================== ==================================== =========
Reset                                 Minimum length                       Time
===================================== ==================================== =========
``core_rst_n`` alone                  4 ``core_clk`` cycles                30.1 ns
``s_axi_aresetn`` alone               4 ``axi_clk`` cycles (8 core cycles) 60.2 ns
``thru_rst_n`` alone                  2 ``thru_clk`` cycles                25.7 ns
``core_rst_n`` and ``s_axi_aresetn``  4 ``core_clk`` cycles                30.1 ns
===================================== ==================================== =========

A core reset alone takes effect on the second ``core_clk`` edge after
the pin falls, and an AXI reset alone on the second ``axi_clk`` edge.
When both pins are low, every core and AXI flip-flop is cleared at once.
After ``por_n`` rises, the divider restarts two core edges later and the
AXI domain leaves reset two ``axi_clk`` edges after that.

The following table gives what each reset alone does. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Domains
     - Ports
   * - Core alone
     - The whole datapath is reset: the four partitions, the interleaver
       and its word FIFO, the counters, the BIST controller and the
       status table. The configuration registers and the AXI4-Lite slave
       keep their state. The through bus is not touched. After release,
       every enabled channel runs the initialization sequence and the
       counters are cleared.
     - Ingress bytes are ignored, ``add_valid`` and ``add_ready`` are
       low, and ``s_axi_aclk`` keeps running. From the first
       ``axi_clk`` edge after the reset takes effect, the slave holds
       AWREADY, WREADY and ARREADY low until CORE_READY returns, and an
       accepted request that needs the core ends with SLVERR. CHAN_STS
       reads 0 until the status table is refreshed.
   * - AXI alone
     - The AXI4-Lite slave and the configuration registers are reset,
       so every channel is disabled and a BIST run in progress goes on to
       its end. The core domain takes the disabled configuration within
       16 core cycles and stops the traffic of every channel. Counters
       keep their values.
     - Every AXI4-Lite READY and VALID output is low, and a request in
       progress is dropped. ``s_axi_aclk`` keeps running. The add bus
       sends no new frame.
   * - Thru alone
     - The two through-bus stages are cleared. Nothing else changes.
     - ``thru_out_data`` is zero until data from ``thru_in_data`` has
       passed both stages again.

2.4 Test-mode bypass
--------------------

With ``test_mode`` high, every synchronizer output is replaced by its
raw pin, as the table in section 2.2 gives, so that the tester controls
each reset directly. ``test_mode`` also opens every clock gate,
including the divider's, so the AXI registers are clocked by
``core_clk`` during shift.

2.5 Modes
---------

The design is timed in three modes, named as the limits name them. The
following table gives their settings.

======= ========= =========== ============================================= ==================
Mode    scan_en   test_mode   Clocks                                        Purpose
======= ========= =========== ============================================= ==================
func    0         0           all at speed, memory BIST idle                normal traffic
mbist   0         0           all at speed, macro ``BIST_EN`` held at 1     memory BIST
shift   1         1           ``core_clk`` and ``thru_clk`` at 40 ns        scan shift, 25 MHz
======= ========= =========== ============================================= ==================

Case analysis holds ``scan_en`` and ``test_mode`` in every mode. The
resets are never held by case analysis, because that would remove the
recovery and removal checks of the core reset at 133 MHz.

2.6 Crossings
-------------

The design has the following crossings, each with one scheme.

================================= ===================================================
Crossing                          Scheme
================================= ===================================================
``axi_clk`` to ``core_clk``       synchronous, same tree, timed single-cycle
``core_clk`` to ``axi_clk``       synchronous, same tree, timed single-cycle
reset pins                        two-stage reset synchronizer of the domain
``thru_clk`` to others            none, the through bus is closed in its domain
================================= ===================================================


3. Partition pipeline
=====================

3.1 Data flow
-------------

A byte enters the partition on the ingress port and is registered at the
boundary. A second register drops the bytes of channels 9 to 15 and of
inactive channels. The byte then passes the frame hunter and the
monitor, which runs one pipeline behind it. Bytes of a channel that is
in frame go on to the slip buffer writer, which packs them into the slip
macros. The mapper reads the slip macros and emits the payload envelope
toward the interleaver in the top. Every data port of the partition is
registered inside it, and the top registers the same signals on its
side.

The partition has three ``frm_sram_2p`` instances. ``u_hunt_ram`` holds
the hunt context. ``u_slip_ram0`` holds the slip buffers of the even
channels and ``u_slip_ram1`` those of the odd channels.

3.2 Ingress and byte spacing
----------------------------

Line bits arrive MSB first, so bit 7 of each ingress byte is the earlier
bit on the line. A channel's bit stream b0, b1, ... is the sequence of
its bytes in this order.

A byte is ignored when its channel number is ``CHANNELS`` or more, when
the channel is disabled or initializing, or when the core is in reset.
Two bytes of one channel are at least five cycles apart. A byte that
reaches the hunter one to four cycles after the previous byte of its
channel is a spacing violation. The byte is discarded and counted in
counter 7, and the channel drops out of frame (counted in counter 6 if
it was in frame). Later bytes of the channel are discarded until its
hunt context has been cleared (section 4.6), and the channel then hunts
again. Other channels are not affected.

3.3 Hunt loop
-------------

The hunt loop closes in five cycles, because a channel's next byte
arrives at least five cycles after its last one. Each byte costs exactly
one read and one write of the hunt macro. The following table gives the
stages.

===== ===============================================================
Cycle Action
===== ===============================================================
0     byte at the hunter's input, after the boundary register and the
      channel filter
1     context address and read enable to port B, from flip-flops
2     ``B_DOUT`` registered straight into a flip-flop
3     eight chain updates and hand-off choice, registered
4     write-back on port A with the byte mask
===== ===============================================================

The next byte of the same channel reads its word no earlier than cycle
6, after the write of cycle 4. Reads and writes of one channel in one
cycle address different words, and the macro needs no collision
handling. A spacing violation breaks this rule, which is why the
channel's hunt context is cleared after one.

3.4 DS3 hunt ring
-----------------

The F bits of a DS3 M-frame lie 170 bits apart and follow the pattern 1,
0, 0, 1. Each of the 170 bit phases of a channel is a candidate chain,
which predicts its next bit as the complement of its bit two before. The
true F-bit chain meets every prediction.

The chains are held in a ring of 168 positions and two carry registers.
A channel's hunt context is 21 words of ``u_hunt_ram`` at address
``21 * c + s`` (s = 0 to 20), which is 189 of the 256 words at 9
channels and 252 at 12. Word s holds the chains of ring positions 8s to
8s+7, one 4-bit state per position. The following table gives the state.

=========== ====== ===================================================
Bits        Field  Meaning
=========== ====== ===================================================
[4p+3]      h1     chain bit before the most recent one
[4p+2]      h0     most recent chain bit
[4p+1:4p]   run    correct predictions in a row, saturating at 3
=========== ====== ===================================================

A new bit x updates a chain as follows. The prediction is the
complement of h1. If x equals the prediction, run increases by one and
saturates at 3, and otherwise run becomes 0. Then h1 takes h0 and h0
takes x.

Byte m of a channel (counted from its initialization) uses word
s = m mod 21, which a 5-bit slot counter per channel keeps. Bit i of
byte m is stream bit n = 8m + i, and its chain last saw bit n - 170 =
8(m - 21) + i - 2, because 170 = 168 + 2. Bits 2 to 7 therefore continue
the chains in slots 0 to 5 of word s, which is read now. Bits 0 and 1
continue the chains that were in slots 6 and 7 of word s - 1, which were
read with byte m - 1 and kept in the channel's two 4-bit carry
registers. The new word s holds in slot j the chain just updated by bit
j, and the old slots 6 and 7 of word s become the new carry. The ring
thus advances by two positions each lap, and the 168 ring positions and
two carries hold all 170 chains.

3.5 Hand-off and verifier
-------------------------

Each channel has one verifier, in ``frm_mon``. A chain qualifies when
its run count is already 3 and its current bit meets the prediction. A
qualifying chain is handed to the verifier whenever the verifier is
free, not only at the moment of saturation, because about 21 false
chains saturate in each lap of random payload and the true chain
saturates only once. When several chains of one byte qualify, the lowest
bit index wins. When the verifier drops a candidate in a byte, the first
qualifying chain after the dropped bit in that byte is handed over at
once, and otherwise the first one in a later byte.

At hand-off, the chain's previous bit h0 and the current bit x tell
which F bit x is, as the following table gives.

========= ========= =========
h0        x         F bit
========= ========= =========
1         1         F1
1         0         F2
0         0         F3
0         1         F4
========= ========= =========

A DS3 M-frame has 4,760 bits in seven subframes of 680 bits, and each
subframe has eight blocks of one overhead bit and 84 information bits.
The following table gives the overhead bits of a subframe, with their
bit phase modulo 170 when the F bits are at phase p.

======= ============ ==========
Block   Overhead bit Phase
======= ============ ==========
1       X, P or M    p + 85
2       F1           p
3       C1           p + 85
4       F2           p
5       C2           p + 85
6       F3           p
7       C3           p + 85
8       F4           p
======= ============ ==========

The first overhead bit of subframes 1 to 7 is X1, X2, P1, P2, M1, M2 and
M3, and it lies 85 bits before F1.

From hand-off on, the verifier checks every 170th bit of the candidate
phase against the F pattern, and it drops the candidate at its first
F-bit miss. It also reads the first overhead bit of each subframe.
M-frame alignment is found when three consecutive such bits read 0, 1,
0, which fixes them as M1, M2 and M3. X1 equals X2 and P1 equals P2, so
no other three consecutive subframes can read 0, 1, 0.

A candidate that has met 35 F bits after its hand-off without finding
M-frame alignment is dropped at its next F bit. Without this timeout, a
repeating payload could hold a false candidate for ever. The payload
0xFFFF0000 is an example, because 168 payload bits lie between two F
bits and every payload phase then reads a repeating 1, 1, 0, 0 that
meets every prediction. The next candidate is always the first
qualifying chain after the dropped one in stream order, and the dropped
chain's own next bit comes 170 bits later, so every saturated phase is
tried in turn.

The limit is the worst case of the true candidate. Handed over at F1 of
subframe 5, it has just missed M1, and the next M3 comes 35 F bits
later, so a smaller limit would drop it. With every phase saturated, a
false candidate holds the verifier for 36 x 170 = 6,120 bits, and the
true phase is reached within one lap of 170 candidates. A channel with
such a payload therefore frames within 170 x 6,120 = 1,040,400 bits plus
its verification, under 1,060,000 bits.

3.6 Acceptance and loss of frame
--------------------------------

After M-frame alignment, the channel is declared in frame at the last F
bit (F4 of subframe 7) of the second following M-frame, if both M-frames
have M bits 0, 1, 0 and every F bit from the hand-off on is correct. Any F-bit or M-bit miss
before that drops the candidate.

A channel that is in frame goes out of frame when one M-frame, counted
from X1, holds 3 or more F-bit errors among its 28 F bits, or when the M
bits are wrong in two consecutive M-frames. The event is counted in
counter 6. The channel returns to hunt with its ring context kept, and
hunting resumes under the same rules.

3.7 Acquisition time
--------------------

The acquisition time of a channel is counted in line bits, from its
first bit after initialization to the declaration of in frame. With
random payload and a random start offset, its mean must stay under
10,000 bits of hunting plus three M-frames of verification, that is
under 24,280 bits. The testbench measures the mean over every channel of
its acquisition run and prints it as ``FIGURE acquisition_bits``.

3.8 E3 framing
--------------

E3 channels follow G.751 and do not use the ring. A frame has 1,536
bits. Bits 1 to 10 hold the frame alignment signal 1111010000, bit 11 is
the A bit (remote alarm) and bit 12 is the N bit. Per-channel registers
search all eight bit offsets of each byte for the alignment signal,
using a 17-bit shift history per channel. A found signal is checked
again 1,536 bits later. The found signal counts as the first, and the
channel is in frame at the A bit of the third consecutive correct
signal. A miss before that returns it to the search, which takes the
next alignment signal found after the missed position. It goes out of
frame after four consecutive errored alignment signals, which is counted
in counter 6.

3.9 Monitor
-----------

The monitor checks every frame of a channel that is in frame and reports
one event bit per counter. Counters 0 to 5 count only while the channel
is in frame, from the byte after the one that declares it. Counter 6
counts every change from in frame to hunt, including one caused by a
spacing violation. The parity P of an M-frame is the modulo-2
sum of its 4,704 information bits, that is every bit but the 56 overhead
bits. The following table gives the counter events.

===== ======================================================== ===========================
k     DS3 event                                                E3 event
===== ======================================================== ===========================
0     F bit in error                                           errored alignment signal
1     M-frame with M bits other than 0, 1, 0
2     M-frame whose P1 or P2 differs from the previous P
3     M-frame in which two or more CP bits (C1 to C3 of
      subframe 3) differ from the previous P
4     M-frame whose FEBE bits (C1 to C3 of subframe 4) are
      not all 1
5     FEAC code word received                                  frame with the A bit set
6     out of frame                                             out of frame
7     spacing violation                                        spacing violation
===== ======================================================== ===========================

The FEAC channel is C3 of subframe 1, one bit per M-frame. A code word
is the 16-bit pattern 0 d5 d4 d3 d2 d1 d0 0 1 1 1 1 1 1 1 1, first bit
first, and it is counted each time the last 16 received bits form such
a pattern. The pattern register is set to all ones when the channel
comes into frame. Two code words cannot overlap, because the pattern
holds no 0 among its last eight bits. The status reports that a code
word has been received since the channel came into frame (0 while the
channel is out of frame), and the last code d5 to d0, which is kept
after a loss of frame and cleared by an initialization.

The remote alarm status is set when both X bits of the last M-frame are
0 (DS3) or the A bit of the last frame is 1 (E3). It is 0 while the
channel is not in frame. E3 counter 5 counts frames with the A bit set
from the first frame after the declaration of in frame.

3.10 Slip buffer
----------------

Channel c owns words ``42 * (c / 2)`` to ``42 * (c / 2) + 41`` of
``u_slip_ram0`` (even c) or ``u_slip_ram1`` (odd c), which is 168 bytes.
Macro 0 holds channels 0, 2, 4, 6 and 8 (210 words) and macro 1
channels 1, 3, 5 and 7 (168 words).
The buffer stores the line bytes as received, four to a word with the
first byte in bits [31:24]. Each byte is written alone on port A with
its byte mask. The mapper reads whole words on port B into a cache of up
to 39 bits per channel, fetching the next word, at most one per byte
time of the channel, when fewer than 8 bits would remain and the word is
complete. The write pointer counts bytes (0 to 167) and the read pointer
fetched words (0 to 41). The fill is the write pointer less four times
the read pointer, modulo 168, which leaves out the cached bits. Until the
mapper makes its first fetch after the channel comes into frame, the
fill is counted instead from a head pointer (0 to 167), the oldest byte
kept, which need not be the first byte of a word.

Bytes are written only while the channel is in frame and active and
BIST is not running. Before the first fetch, a byte that arrives when
the fill is already 84 is written and the head pointer is advanced by
one, so the oldest byte is dropped, no slip is reported and the bytes
kept are not disturbed. After the first fetch, a byte that arrives when
the fill is already 164 is dropped and reported as a slip, and so is a
row that runs out of bits (section 3.14). All three pointers are held at
0 while the channel is out of frame, so leaving frame empties the
buffer.

Nine DS3 channels bring 9 x 699 = 6,291 bytes per 125 us into a
partition, or 0.378 bytes per cycle. The even macro takes five channels
and the odd one four, so port A is used in at most 21% of cycles and
port B, one read per four bytes, in at most 5.3%.

3.11 Mapper pacing
------------------

The mapper emits a frame for each channel every 125 us. One
``egr_frame`` pulse, a delayed copy of ``add_frame``, starts the frames
of every channel at once. The frame is divided into 783 byte times of 21
cycles (16,443 cycles), the largest whole number of cycles that fits 783
bytes into the 16,625 cycles of 125 us. In cycle c (c = 0 to 8) of each
byte time, channel c emits its next byte if it is enabled, initialized
and has bytes left in this frame (783 for DS3, 774 for E3). A pulse of
``egr_frame`` that comes before the frame is complete cuts the frame
short, and every running channel then starts again with byte 0. An E3
channel sends nothing in byte times 774 to 782. Bytes leave the
partition a fixed number of cycles after their slot, which the interface
document gives.

The load of one partition is therefore 9 x 783 / 16,625 = 42.4% of one
byte per cycle with nine DS3 channels, which is 4.71% per DS3 channel
and 4.66% per E3 channel. Twelve channels would give 56.5%, so a byte
time of 21 cycles serves any accepted channel count.

A disabled or initializing channel sends nothing. A channel starts
sending at the first ``egr_frame`` pulse after its initialization, and
then sends its frame every 125 us whether it is in frame or not. A
channel that is disabled stops at once, in mid-frame if need be. A byte
of the channel that is already in the mapper's pipeline in the cycle in
which the channel is disabled or starts its initialization is dropped
there, so it does not leave the partition and writes none of the
channel's state, its path parity included.

The mapper writes a channel's bit cache and bit count back ten cycles
after the channel's slot and reads the count four cycles after its
next slot, so two slots of one channel must be at least six cycles
apart. The first byte time of a frame therefore starts in the cycle
after the pulse, but never less than six cycles after the start of the
byte time that the pulse cut. A pulse in cycle s = 0 to 4 of a byte time
starts the new frame 6 - s cycles after the pulse, with idle cycles
between, and a pulse in cycle 5 to 20, or after the frame's last byte
time, starts it in the next cycle. A further pulse in those idle cycles
starts the frame again but does not move its first byte time. A
channel's information bits continue across a cut without a gap, from
the next bit in its cache.

3.12 DS3 mapping
----------------

A DS3 channel's frame is the 783-byte capacity of an STS-1 payload
envelope in transmission order, nine rows of 87 columns. The SPE starts
with J1 at byte offset ``POINTER`` (0 to 782) of the capacity, and the
bytes before that offset are the end of the previous SPE. The pointer is
taken at each ``egr_frame`` pulse and holds for that frame. A pointer
out of range is taken as 0.

Every row of the SPE carries the asynchronous DS3 mapping of Telcordia
GR-253-CORE (DS3 mapping into the STS-1 SPE), which ITU-T G.707 also
gives for 44,736 kbit/s in clause 10.1.2.1. The following table gives a
row by SPE column, where column 1 is the path overhead. Bits are listed
from bit 7 (sent first) to bit 0.

=========== ==================== ==========================================
SPE column  Bits                 Content
=========== ==================== ==========================================
1                                path overhead
2, 3        R R R R R R R R      fixed stuff
4           R R C I I I I I      first C bit, 5 information bits
5 to 29     I x 8                200 information bits
30, 31      R R R R R R R R      fixed stuff
32          C C R R R R R R      second and third C bits
33 to 58    I x 8                208 information bits
59, 60      R R R R R R R R      fixed stuff
61          C C R R O O R S      fourth and fifth C bits, O bits, S bit
62 to 87    I x 8                208 information bits
=========== ==================== ==========================================

R and O bits are 0. A row carries 621 information bits, plus the S bit
when it carries data, and 59 R bits, which include the whole of columns
30 and 59. Its five C bits are 00000 when the S bit carries data and
11111 when it is stuff (0). Information bits are the channel's line bits
in order, MSB first, overhead bits included.

The following table gives the path overhead, which is the same for the
VC-3 of an E3 channel (the last three bytes are F3, K3 and N1 there).

===== ====== =====================================================
Row   Byte   Value
===== ====== =====================================================
1     J1     0x00
2     B3     BIP-8 over the bytes from the previous J1 up to this J1,
             also across a pointer change, and for the first one
             over the SPE or VC-3 bytes sent since initialization
             (not the TU-3 column)
3     C2     0x04
4     G1     0x00
5     F2     0x00
6     H4     0x00
7     Z3     0x00
8     Z4     0x00
9     Z5     0x00
===== ====== =====================================================

3.13 E3 mapping
---------------

An E3 channel's frame is a TUG-3 of 86 columns by 9 rows, 774 bytes in
transmission order. Column 1 holds the TU-3 pointer in rows 1 to 3 and
fixed stuff (0x00) in rows 4 to 9. The other 85 columns (765 bytes)
carry the VC-3, whose J1 lies at offset ``POINTER`` (0 to 764) counted
over those 765 bytes. The pointer is taken at each ``egr_frame`` pulse,
and a pointer out of range is taken as 0, also in H1 and H2. The
following table gives the pointer bytes.

===== ========================================
Byte  Value
===== ========================================
H1    0110 10, then ``POINTER[9:8]``
H2    ``POINTER[7:0]``
H3    0x00
===== ========================================

Column 1 of the VC-3 is path overhead, as in section 3.12, and columns 2
to 85 carry the C-3, 84 bytes per row. The C-3 carries the asynchronous
mapping of 34,368 kbit/s of ITU-T G.707 (clause 10.1.2.2, Figure 10-5).
Its nine rows form three subframes of three rows each (VC-3 rows 1 to 3,
4 to 6 and 7 to 9). Each subframe carries 1,431 information bits, five
C1 bits that control the opportunity bit S1, five C2 bits that control
S2, and 573 fixed-stuff bits. The following table gives the rows of a
subframe by C-3 column, where C-3 column n is VC-3 column n + 1. The
columns that it does not list carry information bytes (I x 8) in all
three rows.

============================= ============ =================== ================================
C-3 column                    Subframe row Bits                Content
============================= ============ =================== ================================
1, 5, 9, 13, 17, 18           1 to 3       R R R R R R R R     fixed stuff
22, 26, 30, 34, 38            1 to 3       R R R R R R R R     fixed stuff
39                            1 to 3       R R R R R R C1 C2   justification control
43, 47, 51, 55, 59, 60        1 to 3       R R R R R R R R     fixed stuff
64, 68, 72, 76, 80            1 to 3       R R R R R R R R     fixed stuff
81                            1, 2         R R R R R R C1 C2   justification control
81                            3            R R R R R R R R     fixed stuff
82                            3            R R R R R R R S1    opportunity S1
83                            3            S2 I I I I I I I    opportunity S2, 7 information bits
============================= ============ =================== ================================

R bits are 0. Rows 1 and 2 of a subframe carry 60 information bytes
each, and row 3 carries 58 and the 7 information bits after S2. The five
C1 bits of a subframe are 00000 when S1 carries data and 11111 when it
is stuff (0), and the C2 bits announce S2 in the same way. A subframe
therefore carries 1,431 to 1,433 information bits, and the VC-3 4,293 to
4,299 against the nominal 4,296 of 125 us.

3.14 Stuffing, buffer start and AIS
-----------------------------------

Each stuff opportunity is decided from the buffer fill at a fixed byte
of the envelope before its first C bit. The S bit of a DS3 row is
decided at the row's path overhead byte. S1 of an E3 subframe is decided
at the path overhead byte of the subframe's first row, and S2 at C-3
column 18 of that row. If the fill is above 84 bytes at that byte, the
opportunity carries data and its five C bits are 0. Otherwise it is
stuff (0) and its C bits are 1. A DS3 frame nominally needs 5,592 bits,
which is 5,589 plus three S bits carrying data, and an E3 frame 4,296,
which is 4,293 plus three of its six opportunities, so the fill settles
near 84 bytes.

The C bits and their opportunity always agree. A decision holds from
the first of its C bits to its opportunity whatever happens in between,
including a loss of frame, a spacing violation, a new start of the slip
buffer and a restart of centering. An opportunity announced as
data is an information bit in every case, so it is 1 when the
information bits are all ones.

An initialization sets the channel's decisions to stuff, as a core
reset does. Its first frame can begin inside a row or subframe whose
decision byte and C bits were never sent, and each opportunity there is
stuff.

When the channel comes into frame its buffer is empty. The mapper sends
all-ones information bits and stuffs every opportunity until the fill reaches
84 bytes, which it checks in every byte time of the channel, and then
reads the buffer from the oldest byte kept, starting in the channel's
next byte time. Until that first read the buffer is held at 84 bytes by
dropping its oldest byte (section 3.10). This covers a channel that
comes into frame before it has started sending, which can wait up to
16,625 cycles for its first ``egr_frame`` pulse, and the idle byte times
at the end of each frame. From the first read on, the information bits
are the buffered bytes without a gap. If a byte needs more information
bits than the cache holds, it and the rest of the row are all ones, a
slip is reported, and centering starts again. The cached
bits are kept and the fill is not held during this centering, so no
buffered bit is lost. While the channel is
out of frame, its information bits are all ones (AIS) and the buffer is
not read.


4. Top units
============

4.1 Interleaver and add bus
---------------------------

The interleaver packs each channel's mapped bytes into 32-bit words,
first byte in bits [31:24], and sends them on the add bus with the
global channel number ``9 * partition + local`` (0 to 35). Every frame
starts in the first byte of a new word, which is marked with
``add_sof``. The last word of a frame holds three (DS3) or two (E3)
valid bytes in its high bytes, and its unused low bytes are 0x00. A DS3
frame is therefore 196 words and an E3 frame 194 words.

Completed words wait in one word FIFO of 64 words for all 36 channels,
in order of completion, so the words of one channel stay in order. If
the FIFO is full, a completed word is dropped and the sticky status bit
ILV_DROP is set. The dropped word ends its frame: the channel's later
bytes are dropped up to its next frame start, so the frame is sent only
up to the word before the dropped one, and a frame whose first word is
dropped is not sent at all. A frame that is cut short (by a channel disable or an
early frame pulse) loses its unfinished last word, because the next
frame of the channel opens a new word. While ``add_ready`` is low the
packing state and the FIFO are emptied and every egress byte is
discarded. Four partitions at full load give 1.70 bytes, or 0.424 words,
per cycle.

The partitions start a channel's frames as soon as its initialization
ends (section 4.6), so after a core reset or BIST a channel can be in
mid-frame when the interleaver takes bytes again. The interleaver
therefore keeps one bit per channel that is set by a frame start taken
with CORE_READY high, and cleared while CORE_READY is low and by a word
of the channel that the FIFO drops. Bytes of a channel without it are
dropped up to its next frame start, so a frame whose first byte was
discarded is not sent at all, and each channel's first word after
``add_ready`` rises has ``add_sof`` high.

The FIFO is built as four banks of 16 rows. A word is sent in two
cycles. In the first, each bank's row at the read pointer's row bits is
registered, together with the pointer's bank bits and the send decision.
In the second, the registered bank entry is selected into the add-bus
output registers. The row bits still select in all four banks in the
first cycle, but the 4-to-1 merge and the output registers read only
registers, and the output registers lie at the south channel's mouth.
The stage adds one cycle to the add bus (a credit given in cycle n
carries a word in cycle n + 3 at the earliest). It was added after run
r10, in which the single 64-to-1 read multiplexer missed setup by 1.9 ns
at the slow corner. A word read in the cycle in which ``add_accept``
first goes low is put back into the FIFO, so that the add bus ends as
early after a multiplexer reset as it did without the stage and no word
beyond those of the two ignored cycles is lost. The FIFO's level for the
room check counts a word until it has left on the add bus.

The add bus is credit-based. The interleaver keeps a credit count of up
to 63 and sends a word only with a credit, spending one. Credits are
re-initialized by the handshake of ``add_ready`` and ``add_accept`` so
that a reset of either side alone loses or duplicates none. The rules,
for both sides, are given in the interface document, section on the add
bus.

4.2 Through bus
---------------

The through bus carries the line cards' working and protection STS-48
drop buses, 72 bits. ``frm_thru`` has two registered stages on
``thru_clk``, the first at the west end of the spine next to the
``thru_in_`` pins and the second at the east end next to the
``thru_out_`` pins, so the latency is fixed at two ``thru_clk`` edges.
Both stages are reset to zero by the thru reset.

4.3 Error counters
------------------

Each channel has eight 16-bit counters, saturating at 0xFFFF, in the two
single-port counter macros. Macro 0 holds partitions 0 and 2 and macro 1
partitions 1 and 3. Within a macro, channel index
``j = 9 * (partition / 2) + local`` (0 to 17) uses word ``2j`` for
counters 0 to 3 and word ``2j + 1`` for counters 4 to 7, counter k in
bits ``[16(k mod 4) + 15 : 16(k mod 4)]``.

The partitions accumulate events in saturating 6-bit increments per
channel and counter, and each partition flushes one channel at most
every 16 cycles. A channel with events is therefore flushed at least
every 144 cycles, in which it receives at most 29 bytes, so no
accumulator saturates in service. The top accepts every flush.

Every counter operation is a read-modify-write on the macro port. A
flush reads the channel's two words, adds the eight increments and
writes both back, which takes five cycles. An AXI4-Lite read of a
counter reads its word and clears its 16 bits through the byte mask,
which takes two cycles. Flushes go before reads, and the two partitions
of a macro take turns, so a flush is taken at most 10 cycles after it
reaches the top, before the partition's next one. The outcome when a
read meets a flush is given in the interface document. After a core
reset and after BIST the counter engine writes zero to all 64 words of
both macros. Flushes that arrive during that clear or during BIST are
dropped.

4.4 Register file
-----------------

``frm_regs`` holds the AXI4-Lite slave, the configuration of the 36
channels, the status table and the command and status registers. It is
in the AXI domain. The configuration is sent to each partition round
robin, one channel per cycle, continuously, so a partition recovers its
configuration after a core reset without a handshake. The partition
compares each write with its own copy. The status table is refreshed
from each partition's status port, one channel per cycle.

4.5 Memory BIST
---------------

Memory BIST is started by a write of CONTROL.BIST_START while BIST is
not busy. It runs on ``core_clk`` in the following order:

1. Ingress bytes, hunt write-backs, slip writes, mapper reads and
   counter operations are stopped, and the controllers wait until every
   macro is idle.
2. ``MEN`` and ``BIST_MEN`` are held low for at least one cycle before
   and after every change of ``BIST_EN``, as the macro datasheet
   requires.
3. A March C- test (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down,
   r0) runs on every word of the twelve partition macros, writing on
   port A and reading on both ports, and of the two counter macros.
4. BIST_DONE and the 14 pass bits are reported.
5. The end of BIST acts as a datapath reset. Every channel returns to
   hunt, its regions are written again, the event accumulators and the
   counters are cleared.

The partition march takes 2,560 cycles and the counter march 640
cycles, in parallel, so a run takes about 2,600 core cycles (20 us) from
the start write to BIST_DONE. CORE_READY stays 1 during BIST and is 0
from its end until the counter clear and the initialization after it
are done. AXI4-Lite access goes on during BIST, and a configuration
write is stored and takes effect at its end. A core reset aborts a
run.

4.6 Initialization sequence
---------------------------

A channel is initialized after a core reset, after BIST, when it is
enabled, and when its E3 bit changes while it is enabled. The sequence
clears the channel's hunt context, writes zero to its 42 slip-buffer
words, and resets its pointers and its hunt, verifier and monitor state.
INIT_DONE rises when the slip region has been written. Until then the
channel ignores ingress bytes and sends nothing, so no channel sends
payload before its regions have been written.

The hunt context is cleared without writing the macro. While the lane
carries a DS3 byte in every cycle, both ports of ``u_hunt_ram`` are in
use in every cycle (one read and one write-back per byte), so a clear
that needs a port would wait for as long as the load lasts. The clear
instead resets the channel's slot counter and carry registers and marks
the channel as in its first lap. In the first lap, bytes 0 to 20 of the
channel meet words 0 to 20 in order, each of them before any write to
it since the clear. They read nothing from the macro, the hunter takes
every such word as zero, and their write-backs write the whole region.
No read of the macro therefore returns a word that was not written. A first lap is 168
bits, and a channel needs more than two M-frames (9,520 bits) to leave
hunt (sections 3.5 and 3.6), so no channel leaves hunt before its hunt
region has been written. The clear holds the channel for five cycles,
until every byte taken before it has passed the monitor, and the
channel's bytes in those cycles are ignored. An E3 channel does not use
the region, and its alignment-word registers are cleared instead.

Each slip macro clears the regions of its channels one at a time, in
turn from the channel after the last one cleared, so that a channel
waits for at most one clear of each other channel. A clear needs one
cycle to start and then writes one word in every cycle in which no byte
is stored in its macro. The channel being cleared stores nothing, so
while a clear runs, at most four channels of the even macro (three of
the odd one) store bytes, each of them at most once in five cycles. A
word therefore waits at most four cycles, and a clear ends at most
1 + 5 x 42 = 211 cycles after it starts.

The following table gives the length of an initialization, in core
cycles from the edge at which it starts (edge 2 of the partition timing
in the interface document) to the edge at which the channel's
``init_done`` is set. The bounds hold at every ingress load that the
interface allows.

============================================= ============== ===========================
Case                                          Cycles         Derivation
============================================= ============== ===========================
no byte stored in the macro, no other clear   44             1 + 42 + 1
any load, no other clear in the macro         at most 212    1 + 5 x 42 + 1
any load, any other initializations           at most 1,266  210 + 5 x 211 + 1
every channel after a core reset or BIST      216            5 x (1 + 42) + 1
============================================= ============== ===========================

The third case is the clear in progress, then one clear of each of the
four other channels of the even macro, then the channel's own. It
arises when the channel is initialized again while its own clear is
running. The last case is the even macro, which clears five regions
while no channel stores. The counters are cleared in 64 cycles, in
parallel. After a core reset, a partition counts as initializing until
every one of its channels has received its configuration and every
enabled channel has been initialized. CORE_READY and ``add_ready`` stay
low until the partitions and the counter clear are done. A channel that
is initialized earlier starts sending at the next ``egr_frame`` pulse
all the same. If the first byte of that frame reaches the interleaver
while CORE_READY is still low, the interleaver drops the whole frame
(section 4.1), and the add bus carries the channel's frames from its
next pulse on.

A spacing violation clears the hunt context only, which takes five
cycles at any load. The channel stays active, so its frames go on with
all-ones information bits until it frames again.


5. Floorplan
============

5.1 Partition size
------------------

The partition core is sized for 52% utilization, taken as standard
cells after scan insertion plus macros over the core area at global
placement, with a width to height ratio of 1.5. The floorplan script
takes the cell area of the current synthesis, so the outline follows the
measured area. The following table gives the derivation for the
estimated cell area, which the nine-channel partition matches in cell
count.

================================================= ================
Item                                              Value
================================================= ================
standard cells after scan insertion               370,000 um2
macros, 3 x 702.83 um x 136.97 um                 288,800 um2
core area at 52%                                  1,266,900 um2
core width, sqrt(1.5 x area)                      1,380 um
core height                                       920 um
die, with a margin of two rows (7.56 um)          1,395 x 935 um
================================================= ================

5.2 Partition macros
--------------------

The three macros stand in one column against the west edge, and with
their 10 um halo they span about 713 um of the width, which leaves
about 667 um of full-height logic to the east. Each macro has its pins
on one long edge (the south edge in R0), and every macro faces logic
with them. The following table gives the placement from north to south.
Heights are rounded up to the row grid of 3.78 um, and the y values are
those of the 920 um core, measured from its south edge.

============= ============ ============================== ====================
Instance      Orientation  Place                          y (um), 920 um core
============= ============ ============================== ====================
u_slip_ram0   R0           against the north edge         779 to 916
mapper band                48 rows above slip 1's rows    594 to 779
u_slip_ram1   MX           pins north, facing slip 0      457 to 594
u_hunt_ram    R0           two halos below slip 1         295 to 432
hunter band                the rest, along the south edge 0 to 295
============= ============ ============================== ====================

The mapper band holds the slip writer and the mapper's bit-level
shifter between the pin edges of the two slip macros. The hunter band
holds the hunt loop and the monitor next to the ingress pins, and the
hunt macro's pins face it. The pin-free edges of ``u_slip_ram1`` and
``u_hunt_ram`` face each other across their halos.

A band 20 um deep in front of each macro's pin edge, outside its halo,
is kept free by a soft placement blockage, so that the hold delay cells
of section 8 can be legalized next to the pins. There are about 670 such
cells (11,000 um2) per partition, one for each flip-flop-driven macro
input, so each band of 713 um x 20 um takes about 3,700 um2 of them at
26% density.

5.3 Partition pins
------------------

Every partition pin is on the south edge, within the 560 um nearest the
east end, on Metal4. There are 148 pins, one every 3.8 um. They are
grouped in data-flow order from west to east: ingress next to the hunter
band, then configuration, test and clock, BIST, status, events and
egress.

5.4 Top placement and die
-------------------------

The top places the partitions in two rows with a horizontal spine
between them, so that every partition's pins face the spine near the
chip's vertical centre line. The following table gives the placement.

========== ============ ============ ===============================
Instance   Orientation  Position     Pins
========== ============ ============ ===============================
u_part0    R0           north-west   south edge, east end
u_part1    MY           north-east   south edge, west end
u_part2    MX           south-west   north edge, east end
u_part3    R180         south-east   north edge, west end
========== ============ ============ ===============================

The following table derives the die from the estimated partition die.

============================================== ===========
Item                                           Value
============================================== ===========
partition die                                  1,395 x 935 um
margin for the core ring, each side            40 um
channel between the partitions of a row        60 um
spine height                                   520 um
die width, 40 + 1,395 + 60 + 1,395 + 40        2,930 um
die height, 40 + 935 + 520 + 935 + 40          2,470 um
============================================== ===========

The plan had a spine of 330 um for the estimated 13,000 cells of the
top's own logic. The first synthesis of the top, at twelve channels,
gave 22,530 cells, about half of them in the interleaver's word FIFO and
packing registers, so the spine was made 420 um high. At that height its
rows were 66% full after placement and global routing did not converge
(run r07), so the spine is 520 um high. The die is 2,926.6 um by
2,472.1 um as built (partition die 1,392.96 um by 933.66 um) instead of
the 2,900 um by 2,250 um of the plan.

5.5 Channels and spine
----------------------

The plain channels between the partitions of a row are at most 60 um
wide. Only Metal2 and Metal4 run vertically, at a 0.48 um pitch, so a
60 um channel has 250 vertical tracks. The north channel carries the
wires in the following table from the north pins down to the spine, and
the AXI4-Lite wiring may also use the outer margins.

==================================== =======
Wires in the north channel           Count
==================================== =======
ingress (``ing_``)                   52
AXI4-Lite (``s_axi_``)               116
``core_clk``, ``core_rst_n``         2
total, of 250 tracks                 170
==================================== =======

The scan and test pins are on the south edge, because the north channel
could not take them as well. The south channel carries the add bus (44
wires) and the test wiring (122 wires), 166 of 250 tracks.

No cell stands in a channel, so every south port is driven or received
by a port buffer in the spine at the channel's mouth, through about
950 um of channel wire. Routed, that wire loads its driver with up to
0.9 pF, so every south port buffer is a buf_8 (run r10 had buf_1 and
buf_2, and missed capacitance at two add-bus pins and, in flat timing,
setup on a scan input). The add-bus outputs' budget of 3.0 ns leaves
7.5188 - 3.0 - 0.23 = 4.29 ns from the mean clock arrival to the pin at
slow. In run r12 the worst add-bus output (``add_chan[1]``) had 3.489 ns
to spare, so the output register, its port buffer and the channel wire
took about 0.80 ns.

The following table gives the planned contents of the spine from west
to east. The counter macros are placed by the floorplan script, and the
logic by the global placer. Fields that held the through-bus stages at
the spine's ends, each packer in front of its partition's egress pins
and the add-bus registers at the south channel's mouth were tried in run
r11. They left the read stage far from the FIFO's rows and set the
worst slack at global route to -0.83 ns, against +0.03 ns without them,
so they were removed (runs/r11 record).

==================================== ==========================================
Place                                Contents
==================================== ==========================================
west end                             through-bus stage 1, ``thru_`` clock and reset
below ``u_part0``'s pin-free edge    counter macro 0
centre                               register file, interleaver, counter engine,
                                     BIST controller, divider and synchronizers
below ``u_part1``'s pin-free edge    counter macro 1
east end                             through-bus stage 2
==================================== ==========================================

The pin-free part of a partition's spine edge is 1,395 - 560 = 835 um,
which takes a counter macro (784.48 um) with its halos. The counter
macros face the spine centre with their pins.


5.6 Clock trees
---------------

Each level's tree is built with leaf clusters of at most eight sinks,
the kit's fanout limit, and trunk buffers every 100 um. The partition's
views give the insertion delay at its ``core_clk`` pin, and the top's
tree builder counts it, so the partitions' registers are balanced with
the top's own registers and the counter macros.

The tree builder treats the AXI divider's gate as a register and builds
the AXI subtree below it, so the AXI registers would be clocked late by
the subtree's own delay. After the tree is built, the gate is moved to
the core tree net whose arrival at the slow corner equals the core
registers' mean latency less that delay. In run r09 the AXI registers'
mean latency at slow is 3.794 ns and the core registers' 3.798 ns.

``s_axi_aclk`` is driven by an ``sg13g2_buf_8`` from the AXI subtree's
branch nearest the north pin, one level above its leaves, so the gate
drives its subtree alone and the forwarded clock leaves the chip about
as late as the AXI registers are clocked.

Hold is repaired at the slow and fast corners together after the tree
and on the routed database. Those rounds leave out the paths between
``core_clk`` and ``axi_clk``, because with both corners loaded OpenSTA
gives ``axi_clk`` the slow corner's latency up to its gate at the fast
corner too. A last round on the routed database loads the fast corner
alone, as sign-off times it, and repairs every hold miss that is left,
those paths included. The ``s_axi_`` ports are left out of the routed
rounds, because their delay cells would be placed beside the north pins,
where no row lies within the legalizer's reach.

6. Power
========

Signals use Metal1 to Metal5 at both levels. The following table gives
the grid of each level.

=========== ================= ==========================================================
Level       Layer             Use
=========== ================= ==========================================================
frm_part    Metal1            followpins on every row
frm_part    Metal5            horizontal straps over the macros, crossing their Metal4
                              supply pins
frm_part    TopMetal1         vertical straps, the partition's supply pins
frm_top     Metal1            followpins on the spine rows
frm_top     TopMetal1         core ring, vertical straps in spine, channels and margins,
                              spine lines in line with the partitions' pins, a second
                              layer under VDD's north and south ring sides, and straps
                              on the counter macros' Metal4 supply pins
frm_top     TopMetal2         core ring, horizontal straps over the whole core that join
                              the partitions' TopMetal1 pins, bridges and jumpers
=========== ================= ==========================================================

Each rail is fed at five TopMetal2 tap points on the core ring, three on
one of the north and south edges and two on the other. VDD has three on
the north edge and two on the south edge, and VSS the reverse. Three
taps lie at one sixth, one half and five sixths of the die width, and
two at one quarter and three quarters. These points are the sources of
the IR analysis.

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side
by side for over 50 um (TM2.bR), in straps and rings alike. The straps
are 18 um wide at a pitch of 60 um for each rail pair, so they stand
12 um apart. The two ring lines are 14 um wide and 5 um apart, so they
meet the rule exactly, and a project script measures it on the final top
GDS.

Over the partitions the only vertical conductors are the partitions'
own TopMetal1 pins, 3 um wide every 30 um. Every pin is joined to its
ring side by a bridge over the partition's edge band, 10 um wide outside
the partition. VDD's bridges pass under the VSS ring on TopMetal1, and
VDD's north and south ring sides are doubled on TopMetal1. Each pin of a
north partition lies in line with the same pin of the south partition
below it, and an 8 um TopMetal1 line crosses the spine between the two.
It joins every TopMetal2 strap of its net on the way and reaches each
pin by a TopMetal2 jumper over the partition's spine edge. No core strap
runs in a bridge's or a jumper's band. The core's own TopMetal1 straps
are placed so that they keep 2 um from the spine lines over both halves
of the die.

Static IR drop scales with power, so the limit of 2% at 1.25 times
full-load power is 1.6% at the workload's full load. Drops of the two
levels add, and the limit is shared out as the following table gives.

=========== =============== ================
Level       At full load    At 1.25 x load
=========== =============== ================
frm_part    0.6%            0.75%
frm_top     1.0%            1.25%
total       1.6%            2.0%
=========== =============== ================


7. Test and ECO provisions
==========================

Every flip-flop is a scan flip-flop. Each chain stays in one clock
domain and holds at most about 500 flip-flops. The following table
gives the chains and their ports.

=========== ======== ========================== ====================
Level       Chains   Domain                     Scan ports
=========== ======== ========================== ====================
frm_part    12       ``core_clk``               partition k: 12k to 12k+11
frm_top     13       ``core_clk``, ``axi_clk``  48 to 60
frm_top     1        ``thru_clk``               61
=========== ======== ========================== ====================

The top has 62 scan inputs and 62 scan outputs on the south edge,
shifted at 25 MHz. The AXI registers share the core chains, because
``test_mode`` opens the divider's gate and they are clocked by
``core_clk`` during shift.

At nine channels the trial synthesis gives a partition 3,708
flip-flops, 309 per chain.

Clock gates are instantiated in the RTL through ``frm_clkgate``, whose
test enable is ``test_mode``. Synthesis inserts no clock gate, because
its clock-gating pass ties the test enable low and leaves a register's
reset behind its enable. Clocks, resets, ``scan_en`` and ``test_mode``
cross the partition boundary as plain nets, because a scan flip-flop on
them would take chain data during shift.

Spare-cell groups with tied inputs total at least 1.5% of the
standard-cell area of each level, which is about 5,550 um2 in a
partition at the estimated area. Groups are placed on a 200 um grid
over the standard-cell area, so no flip-flop lies more than 141 um from
one. That is about 25 groups of 220 um2 in a partition. The spare-cell
map is part of the hand-off.

Decap cells fill at least 60% of the row space that is left after
routing. They are placed before detailed routing.


8. Timing budgets
=================

The core period is 7.52 ns at the slow corner (1.08 V, 125 C), with
0.23 ns of setup uncertainty and 50 ps of hold uncertainty. Hold is also
checked at the fast corner. The following table gives the budgets that
the RTL is built to.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - Scan mux, OCV (5%) and uncertainty
     - about 0.8 ns of every core-clock path, which leaves about 6.7 ns,
       or 20 gate levels, between flip-flops
   * - SRAM clock to ``DOUT``
     - 5.32 ns of 7.52 ns at slow, so ``DOUT`` feeds a flip-flop with
       no logic
   * - SRAM input setup
     - about 0.3 to 0.5 ns at slow, so SRAM inputs come from flip-flops
   * - SRAM input hold
     - ``DIN`` and ``BM`` about 1.0 ns, ``ADDR`` about 0.85 ns at slow
       and 0.4 ns at fast. A flip-flop driving a macro input directly
       has about -0.6 ns of hold slack, so one delay cell is counted
       for each flip-flop-driven macro input, about 670 per partition
       (11,000 um2) and 540 at the top
   * - Hunt loop
     - five cycles, one SRAM read and one write per byte (section 3.3)
   * - Partition data ports
     - registered on both sides of the boundary. The cycle is split
       evenly, so every partition input has an input delay and every
       output an output delay of 3.76 ns against ``core_clk`` at the
       partition's own ports
   * - Partition ``core_rst_n``
     - timed in ``func`` and ``mbist`` as an input with 3.76 ns of
       input delay against ``core_clk``, with recovery and removal
       checked at the slow and the fast corner, at each level and flat
   * - Plain nets in ``shift``
     - clocks at 40 ns, resets with 20 ns of input delay, and ``scan_en``
       and ``test_mode`` held at 1 by case analysis

The top's port budgets are the limits' own. The following table gives
them with what is left inside the chip.

================ ============ ============== ======================================
Ports            Budget       Clock          Left inside
================ ============ ============== ======================================
``ing_``         3.4 ns in    ``core_clk``   3.3 ns to the first register
``add_``         3.0 ns       ``core_clk``   3.7 ns, through the south channel
``s_axi_``       7.5 ns       ``s_axi_aclk`` 6.7 ns, against the pin
``thru_in_``     6.4 ns in    ``thru_clk``   5.7 ns to stage 1 at the west end
``thru_out_``    5.8 ns out   ``thru_clk``   6.3 ns from stage 2 at the east end
test ports       16 ns        shift, 40 ns   40% of the shift period
test ports       3.0 ns       ``core_clk``   40% of the core period, at speed
================ ============ ============== ======================================

Minimum input and output delays are 0 ns. Every port is driven as
``sg13g2_buf_4`` and loaded with 10 fF. The ``s_axi_`` output
registers are placed next to the north pins so that the forwarded clock
and the data leave the chip with little skew, which keeps output hold
at 0 ns.


9. Verification plan
====================

The self-checking testbench ``frm_tb`` is written from this
specification and the interface document, by someone other than the
RTL's author, and compares the design with a reference model
(``frm_model_pkg``). Its AXI4-Lite master is clocked only from
``s_axi_aclk``, and its add-bus multiplexer model follows the
multiplexer rule of the interface document. Every run drives random
through-bus data on a ``thru_clk`` of random phase and checks that it
leaves exactly two ``thru_clk`` edges later. The following table gives
the runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content and pass condition
   * - ``test=workload``
     - All 36 DS3 channels in frame at line rate with random payload. Every
       add-bus word is checked against the model. The run prints
       ``FIGURE egress_load_pct`` (mapped bytes per cycle per partition,
       in percent) and ``FIGURE channels_per_partition``, and gives the
       activity for power. At its end three ``add_frame`` pulses come
       21 x 90 + 2, + 3 and + 4 cycles after the previous one, and every
       channel must lose 0 to 24 line bits at each cut.
   * - ``test=e3``
     - E3 channels, alone and mixed with DS3. G.751 framing, the TU-3
       pointer bytes, the C-3 layout, stuffing and the A bit. IN_FRAME
       of every E3 channel must rise exactly when the model's framer
       declares frame, also with false alignment words planted in a
       repeating payload. A standard demapper of the testbench reads
       one E3 and one DS3 channel, checks every R, O, C and S bit in the
       place that the standards' figures give (sections 3.12 and 3.13),
       takes the C bits by majority and recovers the line bits end to
       end. Two E3 channels of one partition are fed in bursts and
       pauses, so that their S2 decisions change from one subframe to
       the next, and every set of C bits must match its own S bit.
       One E3 channel with ``POINTER`` 746, whose S2 decision byte (C-3
       column 18 of the first row) is the last byte of its frame, is
       lifted above 84 bytes and loses frame in the idle byte times
       before its next frame. That frame's first subframe must carry C2
       bits 00000 and S2 as a one of the AIS (section 3.14).
   * - ``test=acquire``
     - Every channel starts from a random bit offset with random
       payload. The mean acquisition time must meet section 3.7 and is
       printed as ``FIGURE acquisition_bits``. Every channel is then fed
       faster than it is mapped and must report SLIP, which a read
       clears, and one more SLIP when its buffer runs empty.
   * - ``test=pattern``
     - One DS3 channel per partition carries the repeating payload
       0xFFFF0000 from a random offset, beside a channel with random
       payload. Both must frame within the bound of section 3.5.
   * - ``test=errors``
     - Injected F, M, P, CP, FEBE and FEAC errors, X bits, E3
       alignment errors and A bits, and loss of frame, on every channel
       of lane 0 and on lanes 2 and 3. Counter reads must equal the
       injected counts, also when a read meets a flush.
   * - ``test=reset``
     - Each reset alone at its minimum length, in mid-traffic, with an
       access in the first cycle after it ends, and core resets
       released at both ``axi_clk`` phases. Accepted AXI4-Lite requests
       that need the core must end with SLVERR. The thru reset alone
       must leave every other port undisturbed.
   * - ``test=reset_all``
     - Core and AXI resets together at the minimum length, from a
       random traffic state, and each reset asserted in each cycle of an
       AXI4-Lite transfer and of a configuration write crossing to the
       core.
   * - ``test=bist``
     - BIST started in mid-traffic and again while busy. All 14 pass
       bits, reframing, correct payload and zero counters afterwards.
       BIST_DONE must come 2,500 to 3,300 core cycles after the start,
       also when a second start meets a busy run. With all 36 channels
       sending, an ``add_frame`` pulse 100 cycles after a 4-cycle core
       reset and after the end of a BIST run, while ``add_ready`` is
       low, must leave every channel's next frame starting with its
       ``add_sof`` word.
   * - ``test=addbus``
     - The multiplexer model resets alone in mid-traffic for 30 and 50
       cycles, and for one and two cycles with draining stopped after
       the reset, and the core resets alone in mid-traffic. No overrun, no lost or duplicated word apart from
       those the reset itself discards, and no deadlock. Frame starts,
       last-word bytes and bit order are checked.
   * - ``test=axi``
     - A read and a write of one register in the same cycle, status
       and sticky bits against their updates, counter reads against
       flushes, requests during core reset, unmapped addresses and
       write strobes. With five DS3 channels filling lane 2 in every
       cycle, a sixth channel that is enabled and a channel changed to
       E3 must read INIT_DONE within 242 cycles of the write (section
       4.6). ``thru_out_data`` must be zero for the first
       four ``thru_clk`` edges after the thru reset ends.
   * - ``test=reconfig``
     - Channel enable and disable and DS3/E3 changes in mid-traffic,
       pointer changes and out-of-range pointers. Other channels must
       be undisturbed, also while a neighbour's buffer is cleared.
   * - ``test=spacing``
     - Bytes of one channel fewer than five cycles apart. Counter 7
       counts them, the channel drops out of frame and frames again,
       and other channels are undisturbed. Violations timed between a
       row's first C bit and its S bit, with every row carrying data,
       must leave S at 1 in the AIS (section 3.14). A neighbour that
       sends a byte every five cycles while a violated channel's hunt
       context is cleared must lose none of its bytes.

In every run, an add-bus word of a channel more than 600 core cycles
after the write that disabled it is an error, and so is a channel's
first word after ``add_ready`` was low without ``add_sof``. In every
row whose C bits announce data, an S bit of 0 after 48 information bits
of ones is an error. Every add-bus word must
find a credit given three cycles before it or earlier and kept since,
and ``add_valid`` may be high in at most the first two cycles with
``add_accept`` low. Every run prints ``BENCH PASS`` as its last line on
success. All runs together take under 40 s (about 30 s on one core, the
pattern run 11 s of it).

At every first read of a slip buffer after a channel comes into frame,
the buffer must hold the 84 line bytes last written (sections 3.10 and
3.14). The bench places each first read in the line between the last
all-ones byte and the first byte with line data, and requires one write
delay, the same in every first read of a run, to fit all of them. This
check caught the two mutants of the slip buffer's centering that used
to survive (``head_byte`` and ``discard`` in ``frm_slip``). The
specification gives no delay from the ingress pins to the buffer write,
nor from ``add_frame`` to the egress slots, so the check proves that one
delay fits, not its value. A kept count of 80 fails it, and one of 83
does not. The six-cycle bound of interface section 3.1 is not checked
for the same reason. Both are listed weaknesses of the bench.


10. Sign-off plan
=================

Sign-off is the installed ``signoff`` command, configured in
``signoff/`` for each level, with the locked limits
``signoff/frm_part.limits.toml`` and ``signoff/frm_top.limits.toml``.
The partition is run whole first, and then the top, whose ``levels``
check needs the partition's pass on the same GDS and RTL. The following
table gives the commands.

================================================================ ===============================
Command                                                          When
================================================================ ===============================
``signoff run signoff/frm_part.toml``                            ``make signoff``, first
``signoff run signoff/frm_top.toml``                             ``make signoff``, second
``signoff run signoff/NAME.toml --only lock,design,bench``       CI, each level
``signoff run signoff/NAME.toml --early DB``                     CI, each level
================================================================ ===============================

NAME is ``frm_part`` or ``frm_top``. The early run takes the placed
database of ``frm_part`` and the synthesized netlist of the top.

CI also runs the flow of ``frm_part`` through global placement, which
fails on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply. Mutants run from the first
landing whose testbench passes, and coverage from RTL freeze on.

The project's own scripts cover what the command does not measure. The
following table gives them, with the key under which a miss stands in
``signoff/pending``.

======================= ==================================================================
Key                     Check
======================= ==================================================================
scan_shift              scan shift simulation through every chain of both levels
reset_x                 four-state simulation (Icarus), no control output unknown
                        after reset
flat_timing             flat timing of the whole chip, setup, hold, recovery and removal
                        at slow and fast in every mode
tm2_spacing             TM2.bR spacing of TopMetal2 on the final top GDS
clock_slew              clock-path slew at every tree pin, each corner and mode, where
                        the SDC limits it (no SDC of the design sets a clock-path
                        limit, so this check has nothing to judge)
floorplan               utilization, keep-outs, pin sides, macro orientation, channel
                        widths, routing layers, power taps, chains (also in CI)
spare_cells             spare area of at least 1.5%, every flip-flop within 150 um
decap_fill              decap in at least 60% of the row space left after routing
======================= ==================================================================

The following table gives the make targets of these checks. Each has a
test target that runs it on a bad input from ``tests/cases`` and passes
only when the check fails with the expected message.

======================= ============================================ ======================
Key                     Target                                       Test target
======================= ============================================ ======================
scan_shift              ``make scan-shift``                          ``make test-scan-shift``
reset_x                 ``scripts/xcheck.sh``                        ``scripts/xcheck_selftest.sh``
flat_timing             ``make flat-timing``                         ``make test-flat-timing``
tm2_spacing             ``make tm2-spacing-top``                     ``make test-tm2-spacing``
floorplan               ``make check-floorplan check-floorplan-top`` ``make test-check-floorplan``
spare_cells             ``make spares-part spares-top``              ``make test-spares``
decap_fill              ``make decap-part decap-top``                ``make test-decap``
======================= ============================================ ======================

``make signoff`` builds both levels from the checkout to GDS and views,
runs both sign-off configurations whole, the partition first, and then
every check above. It takes hours and runs outside CI.

10.1 RTL freeze
---------------

The RTL was frozen at commit e25ef43 (62 scan ports at the top). Since
then the partition has been routed and signed off on that RTL without a
change, and coverage runs in CI. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is recorded in
``runs/``. One such change, a one-hot read pointer for the interleaver's
FIFO against the add-bus setup miss, was tried and reverted in run r10,
because it added 14% to the top's wire length and global routing sent
some select lines round the die. A second change, after r10, registers
the FIFO's bank rows ahead of the add-bus output registers (section 4.1,
run r11). It changes ``frm_ilv`` alone, adds one cycle of add-bus
latency and was reviewed (design review, rows A1 to A3). The partition's
RTL is still that of e25ef43. The partition's outline (1392.96 um by
933.66 um) and the top's (2926.56 um by 2472.12 um) are held as goals
on ``die_area_um2`` in the locked limits. The cell counts are reported
against 17,000 and 13,000 from the trial synthesis on.
