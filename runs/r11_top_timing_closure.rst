=====================================================
r11 Top timing: read stage, wire estimates and trials
=====================================================

1. Reasons
==========

Run r10 left the top's sign-off run failing on setup (-1.913 ns on 292
endpoints at slow in ``func`` and ``mbist``), slew and capacitance at 8
pins, one antenna net and 96 TopVia2 spacing markers at the ring, and the
own checks failing on flat timing (hold -0.065 ns at fast) and on the
top's decap share (53.3%). Each change below answers one of those
reports. The trials were built from the r10 partition (same RTL and
scripts, so its stages were found up to date) and judged at global route
in sessions of one corner, slow, mode ``func``, because two corners in
one session misreport ``axi_clk`` (section 7).

2. Add-bus read stage
=====================

The worst r10 path ran from ``u_ilv/read_ptr[0]`` to
``u_ilv/add_chan[1]`` behind 3.7 ns of buffers: one binary pointer chose
one of 64 FIFO entries spread over the spine in a single cycle. The
FIFO's read now takes two cycles (specification section 4.1). Each
bank's row at the pointer's row bits is registered with the bank bits and
the send decision, and the add-bus output registers select among four
registers. The add bus gains one cycle (interface sections 3.1 and 3.2).

The change was reviewed from the requirements and the changed plan
(design review, rows A1 to A3). Row A1 showed a one-cycle multiplexer
reset overrunning the multiplexer's buffer by one word, because a word
read as ``add_accept`` fell left one cycle later than before. A first
fix dropped that word, and the top's bench then failed
(``test=addbus``: "frame of 195 words cut by a new add_sof, expected
196"). The committed fix puts the word back into the FIFO, and the
FIFO's level counts a word until it has left. The top's bench passes 16
of 16 on it. Row A2 corrected the specification's claim that the row
selects stay within one bank.

3. Estimates against the routed top
===================================

Between global route and detailed route r10 lost 1.38 ns of setup. A
comparison of r10's global-route and routed databases on the 100 worst
routed endpoints found the cause in the wire figures of the estimate.
Wire length (routed over guide 1.023), layers (Metal5 share 0.508 to
0.491), vias and cells hardly changed. The following table gives the
figures that did.

==================================== ============ ============
Figure, 506 nets of the 100 paths    Estimate     Extracted
==================================== ============ ============
Capacitance, whole nets              18.8 pF      26.3 pF
Metal5 capacitance                   0.086 fF/um  0.185 fF/um
Metal2 and Metal3 resistance         2.5, 1.5     0.46 ohm/um
Coupling share of extracted C        \-           47.8%
==================================== ============ ============

The kit's figures give Metal5 less than half the capacitance that the
extraction finds in the spine, and a weak gate on a millimetre of Metal5
(``u_ilv/_00105_``, nor3_1, 918 um) read 1.93 ns faster estimated than
routed. The top's hooks now set figures fitted to r10's extraction
(``GRT_LAYER_RC`` and ``PLACE_WIRE_RC`` in flow/frm_top/config.mk). On
r10's own databases they bring 80 of the 100 worst routed endpoints
within 0.2 ns of the estimate, against none with the kit's figures; the
rest differ by the net-to-net spread of coupling. The partition keeps
the kit's figures, because it is signed off.

4. Packing state and the routed rounds
======================================

The trace of r10's packer misses found that ``u_ilv/_02901_`` (the
partition-2 byte-taken term, ``ready & egr_valid[2]``) kept its driver
through the first routed round, but the round's reroute took the net
from 906 um to 2,728 um, round counter macro 0 and down the west margin
(load 0.186 to 0.538 pF, slack +0.156 to -1.331 ns). That round rerouted
3,819 nets, 1,117 of them without a change of pins. Two changes cut the
round's edits: setup repair on the routed top no longer swaps pins, and
hold is repaired with room at the clock tree (margin 0.15 ns), so that
the routed rounds find few misses. The following table gives the rounds
of r10 and of this run.

======================= ====================== ======================
Round                   r10                    r11
======================= ====================== ======================
clock tree, hold cells  35 (margin 0.05 ns)    78 and 8 in shift
                                               (margin 0.15 ns)
first routed round      218 hold cells,        no hold cell,
                        3,819 nets rerouted    370 nets rerouted
last round (fast)       170 hold cells,        20 hold cells,
                        338 nets rerouted      110 nets rerouted
decap after routing     53.3%                  72.0%
======================= ====================== ======================

Fields that held each packer in front of its partition's egress pins,
the add-bus registers and the read stage at the south channel's mouth
and the through-bus stages at the spine's ends were tried as well. Global
placement ignored the floorplan's regions without a group (in r10 none
of the east stage's 72 registers lay in its region), and diverged with
one (GPL-0304), because it counted every blockage and partition into
each region. A hook that moved each field's cells in after global
placement and held them during an incremental placement did place them,
but the worst slack at global route went from +0.033 to -0.825 ns (the
drop flag and the read stage, whose bank rows stayed spread over the
spine). The fields were removed.

5. Trials
=========

The following table gives the worst setup slack at slow in ``func`` in
sessions of one corner. "Kit" is the estimate with the kit's wire
figures, "top" with the fitted ones. Hold is at slow.

=============================================== ============ ============ ============
Trial                                           Global route Routed       First round
=============================================== ============ ============ ============
r10 (for comparison), kit                       +0.018       -1.360       -1.870
read stage, kit                                 +0.035       \-           \-
plus south output port buffers buf_8, CTS hold  +0.002       \-           \-
margin 0.15 ns, kit
plus fitted wire figures, top                   +0.033       +0.022       +0.296
same, read with the kit's figures               -0.066       \-           \-
plus placement fields, top                      -0.825       \-           \-
=============================================== ============ ============ ============

The routed slack is now within 0.011 ns of global route, against 1.38 ns
in r10.

6. Flat timing
==============

Flat timing's three hold misses of r10 (``value[11]/SCD`` from
``scan_in[57]``, ``ing_data_q[0]`` and ``[1]``) came from the input
delays' reference pin, not from the partition's views. Flat timing
chose the register nearest the mean clock arrival among all 21,009
registers, partitions included, and before the SPEF was read; sign-off
chooses among the top's own registers with the SPEF loaded. The flat
check now reads the SPEF first and takes the reference pins from a
session of the top alone. On r10's data the three pins then read
sign-off's figures (+0.060, +0.099 and +0.107 ns at fast).

7. axi_clk in sessions of two corners
=====================================

With slow and fast loaded together, OpenSTA gives the generated clock
``axi_clk`` the fast corner's early and the slow corner's late source
latency at both corners (1.4073 and 3.0203 ns at the gate, against
1.4073 and 1.5554 ns with fast alone), and core-to-AXI hold at fast
reads about 1.5 ns too low. A ``-combinational`` master on the gate's
output, a source at the ``core_clk`` port or at the gate's clock pin all
mix the corners the same way. Only ``axi_clk`` generated on the
``core_clk`` port with its propagation stopped off the gate's path
agreed with sessions of one corner, and sign-off's ``sdc`` check rejects
that form because the limits bind the port's clock to 7.5188 ns. The
stage hooks therefore still leave the crossings out of two-corner hold
repair, and the last round repairs them at fast alone. This item of the
closure plan stays open.

8. make signoff
===============

``make signoff`` ran once in a fresh clone of commit 14682e1, whose
build folder held the r10 partition. Its first step found the partition
up to date (the partition's RTL and scripts are unchanged since r10, and
the stages restart by content); it rebuilt the top from synthesis to its
merged, filled GDS and views, and ran both sign-off runs and every own
check. The clone's signoff/pending was that of commit defeb7c, which
drops the rows that a sign-off run of the same build had passed. The
following table gives the steps.

==================== ======= =======
Step                 Result  Minutes
==================== ======= =======
build-part           PASS    0
build-top            PASS    76
signoff-part         PASS    17
flat-timing          FAIL    5
tm2-spacing-part     PASS    0
tm2-spacing-top      PASS    0
spares-part          PASS    0
spares-top           PASS    0
decap-part           PASS    0
decap-top            PASS    0
xcheck               PASS    0
xcheck-netlists      PASS    12
bist-netlist         PASS    2
scan-shift-part      PASS    0
scan-shift-top       PASS    2
check-floorplan      PASS    0
check-floorplan-top  PASS    0
signoff-top          OPEN    28
==================== ======= =======

The verdicts were::

    SIGNOFF PASS frm_part
    SIGNOFF OPEN frm_top (not signed off): 30 passed; open: record; not applicable: frozen, rebuilt, faults

Every check of the top passed except ``record``, which needs a row of
the top in runs/signoff.csv from a run with ``--record``. The figures
were setup +0.313 ns and hold +0.034 ns (fast) in every mode, static
drop 0.963% against the top's 1.0% share, no DRC violation, and decap in
72.0% of the free rows. The following table compares them with r10.

======================================== ================ ================
Figure                                   r10              r11
======================================== ================ ================
setup at slow, func and mbist            -1.913 ns (292)  +0.313 ns
hold at fast                             +0.060 ns        +0.034 ns
pins over slew or capacitance            8                0
antenna nets over the ratio              1                0
DRC violations (TV2.b at the ring)       96               0
static drop, worst rail                  0.940%           0.963%
decap in free rows                       53.3%            72.0%
standard-cell area                       772,036 um2      751,506 um2
wire length                              \-               3.19 m
power at full load                       241.80 mW        241.17 mW
======================================== ================ ================

Flat timing failed on one endpoint at slow in ``func`` and ``mbist``:
setup -0.062 ns at ``u_part3/u_map/ram1_word[12]/SCD``. The buf_1 input
buffer of ``scan_in[37]`` drove ``u_part3/scan_in[1]`` down the south
channel with a 0.74 ns slew, and the delay cell behind the pin inside
the partition then took 1.76 ns. Sign-off at the top times that path
only to the partition's pin, against the partition's view, and reads it
as met. Commit 8efdd59 makes every south port buffer buf_8, inputs as
well as outputs (record r12).
