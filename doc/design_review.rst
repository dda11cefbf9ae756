=========================
Dapaong-FRM design review
=========================

The plan was reviewed against the requirements by reviewers who had no
part in it, and each finding below came with a concrete failing case.
Rows R1 to R13 come from the review before design work, and the plan
was fixed before the RTL was started. Rows S1 to S6 come from a second
review of the same plan, and their fixes were settled in the
specification while the RTL was written. Rows A1 to A3 come from a
review of the add-bus read stage, the register stage in front of the
add-bus output registers that was added after run r10 (specification
section 4.1). Rows B1 to B5 are the open items of release 1.0 that
release 1.1 closes (section 3). Rows C1 to C9 are datapath faults found
after release 1.0 and the changes of the specification that mend them
(section 4).

1. Findings
===========

The following table gives each finding, its severity, the fix or the
reason for none, and the testbench run or sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 30 23

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The divider can start on either of two core edges, so a master
       on the other phase loses about 0.2 to 0.5 ns on inputs.
     - blocks the function
     - ``axi_clk`` is forwarded on ``s_axi_aclk``, and the ``s_axi_``
       ports are timed against that pin.
     - sign-off ``slack`` of the ``s_axi_`` ports in ``func`` and
       ``mbist``, ``test=reset`` (both phases)
   * - R2
     - With both resets released together, AXI flip-flops with
       synchronous reset see no clock and BVALID and RVALID start at 1.
     - blocks the function
     - Both resets low clear every stage at once without a clock, and
       each domain is released by its own synchronizer.
     - ``test=reset_all``, ``gatesim`` from all ones, the four-state
       reset simulation
   * - R3
     - Chains were handed on only when they saturated. About 21 false
       chains saturate per lap, and the true one is never offered again.
     - blocks framing
     - A saturated chain whose prediction holds is handed on whenever
       the verifier is free, and the verifier drops a candidate at its
       first F-bit miss.
     - ``test=acquire`` (mean acquisition time)
   * - R4
     - BIST in mid-traffic leaves march patterns in the buffers, the
       hunt states and the counters, and a functional access can hit
       the cycle next to a ``BIST_EN`` change.
     - blocks the function
     - Traffic stops before BIST, ``MEN`` and ``BIST_MEN`` are low
       around every ``BIST_EN`` change, and the end of BIST is a
       datapath reset.
     - ``test=bist``, ``gatesim`` on the final netlist
   * - R5
     - SRAM input hold is about 1.0 ns at slow, three times the plan,
       so a flip-flop driving ``A_DIN`` has -0.6 ns of hold slack.
     - costs margin and area
     - About 670 delay cells per partition and 540 at the top are
       counted, with a band in front of each macro's pins.
     - sign-off ``slack`` (hold, slow and fast), ``placement``
   * - R6
     - Synthesis clock gating leaves a register's reset behind its
       enable and ties the gate's test enable low.
     - blocks the function and scan
     - Clock gates are instantiated through ``frm_clkgate`` with
       ``test_mode`` as test enable, and resets are asynchronous.
     - scan shift simulation, four-state reset simulation
   * - R7
     - Registered boundary flip-flops on ``scan_en`` and ``test_mode``
       would load chain data during shift.
     - blocks scan
     - Clocks, resets, ``scan_en`` and ``test_mode`` cross the
       boundary as plain nets.
     - scan shift simulation of the whole top
   * - R8
     - A reset of one add-bus side alone leaves credits that the other
       side no longer has, so it overruns or deadlocks.
     - blocks the function
     - ``add_ready`` and ``add_accept`` re-initialize the credit loop.
     - ``test=addbus``
   * - R9
     - Ingress, AXI4-Lite, clocks, resets and 62 scan ports need about
       231 of 250 tracks in the north channel.
     - blocks routing
     - Scan and test pins are on the south edge, and AXI4-Lite wiring
       may use the outer margins, which leaves 170 wires.
     - top global-route congestion, floorplan check
   * - R10
     - A locked minimum load of 56% fails at 8 to 11 channels.
     - blocks sign-off
     - The load is held at most 60%, and the load per channel between
       4.65% and 5.0%. Nine DS3 channels give 42.4%, or 4.71% each.
     - ``test=workload`` figures, sign-off ``goals``
   * - R11
     - The locked cell ceilings are twice the estimates.
     - none
     - No change. The estimates can move by half with synthesis
       settings, and the measured counts are reported against them.
       The trial synthesis set ``CHANNELS`` to 9, at 17,140 cells.
     - trial-synthesis run record, sign-off ``size``
   * - R12
     - The two-port macro (702.83 um) and the counter macro
       (784.48 um) were wider than their spaces.
     - minor
     - Partition macros span about 713 um from the west edge with
       their halos, and partition pins lie within 560 um of the east
       end, which leaves 835 um of pin-free edge for a counter macro
       and its halos.
     - floorplan check, sign-off ``macros``
   * - R13
     - ``-divide_by 2`` models a 50% duty cycle, but ``axi_clk`` is
       high for 3.76 ns of 15.04 ns.
     - minor
     - ``axi_clk`` is created with ``-edges {1 2 5}``.
     - sign-off ``slack`` (pulse width, setup)
   * - S1
     - A repeating payload such as 0xFFFF0000 meets the F prediction in
       every phase, so a false candidate never misses an F bit and holds
       the verifier for ever.
     - blocks framing
     - A candidate without M-frame alignment after 35 F bits is
       dropped, and the next candidate is the first qualifying chain
       after it, so every phase is tried. 35 F bits is the longest that
       the true chain can need.
     - ``test=pattern``
   * - S2
     - After a reset of one side, the multiplexer granted its full depth
       with old words still queued, or granted nothing at all.
     - blocks the function
     - When ``add_ready`` and ``add_accept`` become both high, the
       multiplexer grants its free places, then one per drained word.
     - ``test=addbus``
   * - S3
     - Case analysis on the partition reset removed its recovery and
       removal checks, so a late reset release could split the core
       across two cycles unseen.
     - silent failure in silicon
     - Case analysis holds only ``scan_en`` and ``test_mode``, and the
       partition reset is timed against ``core_clk``.
     - sign-off ``slack`` (recovery, removal) at both levels, flat
       timing script
   * - S4
     - A core reset alone cleared the AXI slave and stopped
       ``s_axi_aclk``, so an accepted request never completed.
     - blocks the function
     - The slave is reset by ``s_axi_aresetn`` only, the divider only
       when both resets are low, and accepted requests that need the
       core end with SLVERR.
     - ``test=reset``, ``test=axi``
   * - S5
     - An asynchronous AXI reset could clear an address bit before the
       core captured a write strobe, and reconfigure another channel.
     - blocks the function
     - The assertion of a core or AXI reset alone is synchronized as
       well as its release, so the crossing stays timed.
     - ``test=reset_all``, sign-off ``crossings`` and ``slack``
   * - S6
     - Frames are not whole words, so ``add_sof`` alone cannot mark
       where a frame starts.
     - blocks the function
     - Every frame starts in a new word, its last word holds three
       (DS3) or two (E3) bytes, and the first byte is in bits [31:24].
     - ``test=workload``, ``test=e3``, ``test=addbus``
   * - A1
     - The multiplexer resets for one cycle, with ``add_accept`` low
       in cycle m only. The interleaver sees the low level in m + 1, so
       it still reads a word in m against a credit granted before the
       reset, and that word leaves in m + 2. The multiplexer is out of
       reset from m + 1, grants all its free places there (16 in the
       testbench), and then takes the word of m + 2 as well, so 17
       words arrive for 16 places. ``test=addbus`` with this reset and
       draining stopped for 60 cycles failed with one overrun of the testbench's
       multiplexer, and passed on the RTL before the read stage. A
       multiplexer that ignores ``add_valid`` in the first cycle with
       ``add_accept`` low and in the cycle after, as the integration
       notes (section 2.4) ask, overruns in the same way. After a reset
       of two cycles the word of m + 2 comes in the first cycle with
       ``add_accept`` high, and overruns a multiplexer that counts its
       free places before it takes that cycle's word.
     - blocks the function
     - A word read in the cycle in which ``add_accept`` falls is put
       back into the FIFO when the registered ``add_accept`` is low,
       and the room check counts a word until it has left. The window
       is back to the first cycle with ``add_accept`` low and the cycle
       after, and no word beyond those of the two ignored cycles is
       lost. The interface document
       and the integration notes keep their rule.
     - ``test=addbus`` resets the multiplexer for one and for two
       cycles while a word leaves in every cycle, then stops draining
       for 60 cycles. The testbench's multiplexer must fill its 16
       places without an overrun, and the payload comparison must pass
       afterwards. With the put-back disabled, the one-cycle and the
       two-cycle resets each fail with one overrun and 17 words sent
       after the restart, and the 30- and 50-cycle resets with a word in
       the third cycle of ``add_accept`` low. The testbench's
       multiplexer counts its free places at the edge from which it
       drives ``add_accept`` high, before it takes any word (row B4).
   * - A2
     - The read stage is meant to keep every select net within one
       bank, but one register set, ``read_ptr[5:2]``, selects the row
       in all four banks. Each row bit therefore still reaches all 64
       entries in the first cycle, and only the bank merge
       (``read_ptr[1:0]``) leaves it. The banks are not placed apart
       either, because in r10 the 624 flip-flops of every bank span
       x = 504 to 2,505 um, as the whole FIFO does. On the r10 final
       netlist at slow in ``func``, the buffer tree of
       ``read_ptr[4]`` reached its first select gate 5.69 ns after the
       clock edge, of the 6.68 ns that its path has, and that tree
       stays in the first cycle.
     - costs margin
     - Specification section 4.1 and the comment above the read stage
       now say what the stage removes (the bank merge and the wire to
       the output registers) and what it keeps. If the routed top still
       misses on these paths, each bank gets its own copy of the row
       pointer and its rows are kept together at placement.
     - sign-off ``slack`` of the top at slow on the ``u_ilv`` read
       paths, in the first routed run with the read stage
   * - A3
     - Specification section 10.1 still names e25ef43 as the last
       change to ``rtl/``, and the README says that the RTL is that of
       e25ef43, but the read stage changes ``rtl/frm_ilv.sv``.
       Section 10.1 also asks for a record in ``runs/`` of every later
       RTL change, and this one has none.
     - minor
     - Section 10.1 and the README name the read stage and its
       reason, and ``runs/`` records it with run r11, the first top
       run that builds it.
     - the record of the first top run with the read stage

2. Later changes
================

Any later change to the architecture is reviewed in the same way before
it is built, and its findings are added to this table.

The review of the read stage also worked through the following cases
and found each as the interface document states it: the latency of a
word after its last byte (six cycles) and of a credit (n + 3), the
restart table of interface section 3.2, a credit that arrives in the
cycle of a send, a send from a full FIFO while a word is written, a
word read in the last cycle before CORE_READY falls (dropped, with
``add_valid`` never high while ``add_ready`` is low), a core reset alone
in mid-traffic, and multiplexer resets of three cycles or more. The new
registers are cleared by the core reset, as the output registers are,
and their 159 flip-flops take the 13 ``core_clk`` chains of the top
from 459 or 460 flip-flops (r10) to about 472. The output registers
still drive the add-bus pins directly, so the change leaves the paths
under the 3.0 ns output budget as they were, with +1.454 ns at worst
in r10 (``add_data[31]``).


3. Items of release 1.0
=======================

The following table gives the items of release 1.0 that the flow and
the testbench changed for release 1.1, each with its failing case, the
fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - B1
     - The abstracts carry no antenna figures, so the top's sign-off
       run notes that the inputs of ``frm_part`` are not checked, and a
       chip that places ``frm_top`` can check no net that enters it.
     - The views stage writes ``ANTENNAGATEAREA`` and
       ``ANTENNADIFFAREA`` on every signal pin of both abstracts, from
       the final database (integration notes, section 3.3).
     - ``make abstract-antenna-part`` and ``abstract-antenna-top``, and
       ``test-abstract-antenna``, which drops one gate load from the
       hand sum and fails; the top's sign-off antenna check in run r15
   * - B2
     - The top's hooks rename ``repair_timing``, ``repair_design``,
       ``report_clock_skew``, ``repair_clock_inverters``,
       ``detailed_placement`` and ``check_antennas`` to run the top's
       own steps inside the shared stages, which a reader of the stage
       scripts cannot see.
     - The shared stages call ``level_step`` where a level may need a
       step of its own, and the top's hooks define those steps. Hold
       repair at global route, the design-repair attempts, the setup
       repair options and the first repair round's antenna rounds are
       stage settings. No OpenROAD command is renamed.
     - r15: byte-identical databases from the top's clock-tree and
       repair stages on r14's inputs, and the same placement and timing
       from global route; the crossings' hold at fast as the last
       repair round and sign-off read it
   * - B3
     - ``s_axi_aclk`` has no constraint before the clock tree, so the
       top's placed-stage check fails and ``make place-top`` ignores it.
     - The SDC creates the forwarded clock at placement too, and only
       the clock-tree stage leaves it out until the tree is built. The
       placed-stage check stops the build again.
     - ``make place-top`` in runs r15 and r16; the top's build step of
       ``make signoff`` in r16, whose log holds no ``FAIL`` line
   * - B4
     - The testbench's multiplexer takes the first word after a reset
       before it counts its free places, so the two-cycle reset of
       ``test=addbus`` passes with the put-back disabled.
     - The multiplexer counts its free places at the edge from which it
       drives ``add_accept`` high, and ``test=addbus`` counts the words
       sent after each short reset against the 16 credits of the
       restart.
     - ``tests/cases/ilv_no_put_back.patch`` fails the one- and the
       two-cycle reset, each with an overrun and 17 words
   * - B5
     - Release 1.0's GDS has 16 top gates fed by partition outputs
       without an antenna diode. A stricter reading of the kit's
       antenna deck gives them ratios of 212 to 1,131 against 200.
     - The top's last repair round sets a diode beside every top gate
       that a partition output feeds (run r14).
     - the stricter reading of the deck on the top's GDS in r14 and in
       r15's third build, after the last round gained the 10 um rule
       (a net's one diode had left ``hold7012`` at 233 in r15)


4. Datapath faults after release 1.0
=====================================

The following table gives the faults found in the released RTL, with
the change of the specification or the RTL that mends each, and the
testbench run that failed before the mend and passes after it. C5
changes the plan's initialization, which writes each region, C6 is
a target that is not met, and C9 is covered by the four-state check of
the final netlists rather than by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - C1
     - The DS3 and E3 rows are the project's own layout (five C bits in
       one byte, one S byte per row), so a demapper that follows
       Telcordia GR-253-CORE or ITU-T G.707 recovers no tributary.
     - The rows follow the standards' figures (specification sections
       3.12 and 3.13). An E3 subframe decides S1 and S2, each with its
       own five C bits.
     - ``test=e3``: the bench's own demapper checks every C, O, S and R
       bit and recovers the line end to end; the model's demapper in
       every run
   * - C2
     - A channel that drops out of frame between a row's C bits
       (00000) and its S bit sends S as 0 inside the AIS.
     - A stuff decision holds from its first C bit to its opportunity
       whatever comes between (section 3.14).
     - ``test=spacing`` (timed violations), the model's S check in
       every run
   * - C3
     - An ``add_frame`` pulse a few cycles into a slot rotation gives
       local channels 0 to 2 a second pass four cycles after the first,
       and stage F reads state that stage K has not yet written; 31 to
       56 line bits are lost at the cut.
     - A pulse in the first five cycles of a rotation starts the new
       frame with idle slots, so two passes of a channel are at least
       six cycles apart (section 3.11).
     - ``test=workload``: three pulses 21 x 90 + 2, + 3 and + 4 cycles
       apart, at most 24 line bits lost at each cut
   * - C4
     - After a core reset or BIST, a channel that starts its frame
       while the interleaver discards bytes sends the rest of it without
       its ``add_sof`` word from the rise of ``add_ready``.
     - The interleaver packs a channel's bytes only from a frame start
       taken while it accepts bytes, and drops the rest of a frame whose
       start it discarded (section 4.1).
     - ``test=bist``: pulses 100 cycles after a core reset and after
       BIST, and the add-bus monitor in every run
   * - C5
     - With a DS3 byte on the lane in every cycle, both ports of the
       hunt macro are in use in every cycle, so a region clear that
       waits for a free port never ends and INIT_DONE never rises.
     - The clear writes nothing to the macro. The channel's first lap
       after it takes every word that it reads as zero, and its
       write-backs write the whole region before the channel can leave
       hunt. The slip macros clear their channels in turn (section 4.6
       gives the bounds).
     - ``test=axi``: a sixth channel enabled and a change to E3 beside
       five channels that fill the lane, INIT_DONE within 242 cycles
   * - C6
     - No partition register group is clock-gated, against the target
       of clock gating throughout.
     - none in this layout: each partition's per-channel registers are
       clocked in every cycle (README, targets)
     - the power figure of the sign-off run
   * - C7
     - With the multiplexer giving no credit around an ``add_frame``
       pulse, the full FIFO drops the first words of the frames that
       start there, their ``add_sof`` words among them, and the rest of
       each such frame goes out without ``add_sof``, appended to the
       channel's previous frame.
     - A word that the FIFO drops ends its frame. The channel's packing
       state is cleared, so its bytes are dropped up to its next frame
       start, and a frame whose ``add_sof`` word is dropped is not sent
       (section 4.1).
     - ``test=addbus``: credits withheld from 500 cycles before a pulse
       to 250 to 550 cycles after it, and the add-bus monitor's frame
       length check in every run
   * - C8
     - A change of a channel's E3 bit one to seven cycles after one of
       its byte slots leaves that byte in the mapper's pipeline. It
       leaves the partition after the initialization has cleared the
       path parity and is added to it, so the first B3 of the next SPE
       or VC-3 is wrong.
     - A pass of a channel goes on only while the channel is active, so
       every pass in flight when it is disabled or starts its
       initialization is dropped from the output and writes no state
       (section 3.11).
     - ``test=reconfig``: repeated E3 changes in mid-frame, and the
       model's check of the first B3 after each
   * - C9
     - The registers that load a macro's read data in every cycle are
       unknown until the macro's first read, and one of them ended a
       scan chain of the partition in run r18, so ``scan_out`` was
       unknown after reset in the four-state check of the final
       netlists.
     - Each macro wrapper flags the cycle after a read of each port, and
       those registers load read data only then, so they keep their
       reset value until the first read.
     - the four-state check of the final netlists (``make signoff``)
