==========================================
r12 Top with strong south inputs, recorded
==========================================

1. Reason
=========

Run r11's only own-check miss was whole-chip flat timing: setup -0.062
ns at slow in ``func`` and ``mbist`` at
``u_part3/u_map/ram1_word[12]/SCD``. The path from ``scan_in[37]``
entered the partition through a buf_1 input buffer that drove the
partition's pin down the south channel with a 0.74 ns slew, and the
delay cell behind the pin then took 1.76 ns::

     5    0.12    0.74    0.78    8.11 ^ input284/X (sg13g2_buf_1)
     1    0.20    1.23    1.76    9.86 ^ u_part3/hold4280/X (sg13g2_dlygate4sd3_1)
                                 -0.06   slack (VIOLATED)

Commit 8efdd59 makes the port buffer of every south pin buf_8, inputs
as well as outputs (172 buffers on this run's placement).

2. Run
======

``make signoff`` ran once in a fresh clone of commit 8efdd59 whose build
folder held the r10 partition, as in r11, with the clone's
signoff/pending as committed. After its partition sign-off run, a second
sign-off run of the top with ``--record`` ran beside the make's own on
the same build and wrote the top's row of runs/signoff.csv. The
following table gives the one-corner figures of each stage (slow,
``func``; estimates with the top's fitted wire figures; hold at slow,
and at fast for the last round).

==================== ========= ========== =========
Stage                WNS (ns)  TNS (ns)   Hold (ns)
==================== ========= ========== =========
clock tree           -1.054    -2.119     +0.063
global route         +0.022    0.000      +0.075
detailed route       -0.400    -0.716     +0.058
repair (eco)         +0.328    0.000      +0.055
final (eco2)         +0.325    0.000      +0.041
==================== ========= ========== =========

Detailed route read 0.42 ns below global route here (0.011 ns in r11).
The worst routed endpoints were the clock-gate enables of the FIFO's
bank 3 rows (``g_bank[3].g_row[12].u_gate/u_icg/GATE``, a nor3_1
driving 0.128 pF with a 2.46 ns slew), a kind of net that the fitted
figures still estimate too fast (r11 record, section 3). The first
repair round buffered 102 weak drivers and ended at +0.328 ns. The
rounds added 8 hold cells at the tree's 78 (and 8 in shift) and
rerouted 361 and 88 nets.

3. make signoff
===============

The following table gives the steps of ``make signoff``.

==================== ======= =======
Step                 Result  Minutes
==================== ======= =======
build-part           PASS    0
build-top            PASS    91
signoff-part         PASS    15
flat-timing          PASS    5
tm2-spacing-part     PASS    0
tm2-spacing-top      PASS    0
spares-part          PASS    0
spares-top           PASS    0
decap-part           PASS    0
decap-top            PASS    0
xcheck               PASS    0
xcheck-netlists      PASS    13
bist-netlist         PASS    2
scan-shift-part      PASS    0
scan-shift-top       PASS    1
check-floorplan      PASS    0
check-floorplan-top  PASS    0
signoff-top          OPEN    29
==================== ======= =======

The verdicts of the make's two sign-off runs were::

    SIGNOFF PASS frm_part
    SIGNOFF OPEN frm_top (not signed off): 30 passed; open: record; not applicable: frozen, rebuilt, faults

Every own check passed. Flat timing read setup +0.026 ns and hold
+0.202 ns at slow, and +2.699 ns and +0.041 ns at fast, in ``func`` and
``mbist``, and met ``shift`` at both corners. The make ends with a
non-zero status, because its table holds the OPEN verdict, and its
closing listing repeats the ``FAIL`` line of the placed stage's own check
(one unconstrained ``s_axi_aclk`` endpoint before the tree is built, as
in r09 to r11), which does not fail the build step.

The sign-off run with ``--record`` passed the same 30 checks and wrote
the top's row of runs/signoff.csv. Its ``record`` check failed only on
the pending row that asked for that row::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row frm_top:record: remove the row
    SIGNOFF FAIL frm_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The following table gives the top's main figures against r10 and r11.

======================================== ================ ================ ================
Figure                                   r10              r11              r12
======================================== ================ ================ ================
setup at slow, func and mbist            -1.913 ns (292)  +0.313 ns        +0.325 ns
hold at fast                             +0.060 ns        +0.034 ns        +0.041 ns
flat timing, worst setup at slow         -1.913 ns        -0.062 ns        +0.026 ns
pins over slew or capacitance            8                0                0
antenna nets over the ratio              1                0                0
DRC violations                           96               0                0
decap in free rows                       53.3%            72.0%            72.3%
standard-cell area                       772,036 um2      751,506 um2      752,691 um2
wire length                              \-               3.188 m          3.191 m
power at full load                       241.80 mW        241.17 mW        241.22 mW
======================================== ================ ================ ================

4. Whole run with the recorded figures
======================================

With the top's row in runs/signoff.csv and signoff/pending empty (the
files as committed after this run), a third whole sign-off run of the
top on the same build gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frm_top: 31 passed; not applicable: frozen, rebuilt, faults

Its bench was that of commit 8efdd59. What is still missing for the
design to be signed off is one ``make signoff`` from an empty build
folder that gives SIGNOFF PASS at both levels in one invocation.
