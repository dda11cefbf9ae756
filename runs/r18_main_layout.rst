=====================================================================
r18 Main's RTL laid out and signed off at both levels
=====================================================================

1. Reason
=========

Run r17 laid out the datapath mends at commit 40eaa33, and commit
4a229bf then changed the hunter (its first lap after a clear reads
nothing from the macro), so main's RTL had no layout. This run lays out
main's RTL at both levels and signs both off with the kit's extra DRC
rules and every own check of ``make signoff``.

2. Run
======

A clone of main in /work/r18 with ``build`` a link to a folder of its
own was started at commit 4a229bf in an earlier session, which ended
during the partition's build. The clone was moved to commit c936570
(documents and the scan-shift check since 4a229bf) and its steps were
run again from there. Stages restart when their inputs' content changes,
so the partition restarted at its first repair round (eco) and the top
at global routing; the stages before had been made from the same
inputs. The steps of ``make signoff`` were run one by one, on cores 0
to 7 for the builds and 8 to 14 for the partition's sign-off and the
own checks, so that the partition's sign-off ran beside the top's build.
Before the partition's sign-off began, the clone was moved to commit
c562e0c, which changes the testbench, the model, the specification and
the pending list only (section 5). Commit 4832593, an own check of
metal rules that commit 1279249 then reverted (the drc check of section
4 covers those rules), changes make files and scripts of no build step,
and was in the clone from the top's build on.

The following table gives the steps of the first pass (r18a).

====================== ======= ======= =====================================
Step                   Result  Minutes Note
====================== ======= ======= =====================================
build-part             PASS            from the first repair round
signoff-part           PASS    34      SIGNOFF PASS frm_part, 30 passed
build-top              PASS    98      from global routing
signoff-top            FAIL    45      30 passed; failed: antenna
flat-timing            PASS    5
tm2-spacing, spares,   PASS            both levels
decap, abstract
antenna
xcheck                 PASS            RTL
xcheck-netlists        FAIL    13      section 7
bist-netlist           PASS    2
scan-shift-part, -top  PASS    6       12 and 62 chains
test-scan-shift        PASS
check-floorplan (both) PASS
====================== ======= ======= =====================================

A run of the top's figure checks with ``--record`` (bench, size,
placement, routing, power, slack, constrained, exceptions, on four
threads, into a folder of its own) was started beside the top's whole
run and wrote the top's rows of runs/signoff.csv before the whole run's
record check read them.

3. Partition
============

The partition's whole sign-off run gave ``SIGNOFF PASS frm_part: 30
passed; not applicable: frozen, rebuilt, levels, faults``, with the kit's
extra DRC rules in its drc check and its mutant draw at 26 of 30. The
record passed against r17's rows. The following table gives its figures
against r17.

==================================== ============ ============
Figure                               r17          r18
==================================== ============ ============
synthesized cells                    19,843       19,939
cell area                            455,387 um2  456,873 um2
setup at slow, hold at fast          +0.304,      +0.237,
                                     +0.079 ns    +0.061 ns
static IR drop at full load          0.574%       0.174%
power at full load                   49.58 mW     49.89 mW
mutants, all and control             83.3%, 95%   86.7%, 95%
==================================== ============ ============

The static drop went from r13's 0.287% to r17's 0.574% and now to
0.174%, with almost the same power and the same grid. The cause of the
spread was not traced.

4. Top, first pass (r18a)
=========================

The top's global route had no overflow (Metal2 40.2%, Metal3 42.7%).
Its whole sign-off run gave::

    FAIL  antenna      0 of 1 items passed, 41 s
            fail nets: 1 nets break an antenna rule: part_evt_data[172] on Metal3 at hold7006/A (ratio 289.95, at most 200.00)
    PASS  drc          3 of 3 items passed, 2434 s
            note: black boxes, not checked inside: frm_part (passed in build/signoff/frm_part/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL frm_top (not signed off): 30 passed; failed: antenna

Every other check passed, drc with the extra rules among them. The
decks' marker files hold markers inside the four partition instances
(in r17's files: 543 under the extra rules' minimum metal areas and 13
under Metal2 spacing), which the check does not count, since the
partition is a black box at the top and its own run passed the same
rules on the same GDS.

The antenna net runs from partition 3's output ``evt_data[28]`` over
130 um of Metal3 to the delay cell hold7006. The last repair round had
set a diode at the gate, and legalization moved it 27 um away among rows
full of hold delay cells, where it is joined only through Metal4 and
Metal5. The round's three antenna repairs each added a diode, each as
far away, and the flow's build did not stop on the net left in its
report. Commit c0fa149 moves such a gate, with its diode beside it, to
the nearest place with room for both (section 6).

The following table gives the top's figures against r17's timing
groups.

==================================== ============ ============
Figure                               r17          r18a
==================================== ============ ============
setup at slow, func and mbist        +0.223 ns    +0.311 ns
hold at fast                         +0.048 ns    +0.051 ns
flat timing, setup and hold          +0.014,      +0.087,
                                     +0.048 ns    +0.051 ns
top own cells without buffers        20,244       20,244
static IR drop, worst rail           0.984%       0.981%
power at full load, whole chip       243.13 mW    244.83 mW
==================================== ============ ============

5. Mutants
==========

Before this run the partition's draw caught 25 of 30. The survivor
that moved the E3 S2 decision from C-3 column 18 to 19 is now caught by
test=e3: one E3 channel with ``POINTER`` 746 has its decision byte as the
last byte of its frame and loses frame in the idle byte times before the
next, after its buffer was lifted above 84 bytes, and the next frame's
first subframe must carry S2 as data. With the mutant the decision is
taken after the loss and S2 is stuff::

    channel 19: 0 subframes with S2 in AIS after a loss of frame between frames
    ERROR ... channel 19: no subframe after a loss of frame between frames carried S2 as data, decided at C-3 column 18 with the buffer above 84 bytes
    BENCH FAIL: 1 errors in test e3

The check runs beside the S2 swing, so test=e3 keeps its 116,316
cycles. The draw is 26 of 30, at the bar, and the pending list is empty.
The four other survivors are those of r17 (the monitor state written on
a spacing violation, the completion guard of ``frm_chan``, the ingress
data register's reset and an E3 byte written back into its own hunt
word).

6. Antenna repair (r18b)
========================

The last round (``flow/frm_top/hold_eco.tcl``) now checks each diode
that it sets at a gate fed by a partition output, after legalization.
If the diode stands more than 10 um from its gate, the gate and the
diode move together to the nearest place with room for both, found by
legalizing a buf_8 at the gate's place with every other cell held.

The round was first run by hand on a copy of r18a's first repair round
(six threads, folder of its own), and then by make in the clone at
commit c0fa149 (r18b: the top's build restarted at that round, 35
minutes). In r18b the round set 390 diodes and moved 165 gates, all of
them delay cells, by 3.8 to 113.1 um (hold7006 by 60.1 um); ten gates
too wide for a buf_8 with a diode (three flops and seven output
buffers) kept their diodes where legalization put them. 715 nets were
routed again. The antenna check after the reroute found one net (at the
input buffer input205, on Metal1), which the next antenna round mended,
and the round ended with none. The flow's final stage read setup +0.272 ns at
slow and the sign-off run the figures below.

The top's whole sign-off run of r18b, on the partition of r18, gave::

    PASS  antenna      1 of 1 items passed, 42 s
    PASS  slack        60 of 60 items passed, 459 s
    PASS  lvs          11 of 11 items passed, 1239 s
    PASS  gatesim      24 of 24 items passed, 2248 s
    PASS  drc          3 of 3 items passed, 2536 s
    PASS  mutants      2 of 2 items passed, 2632 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frm_top: 31 passed; not applicable: frozen, rebuilt, faults

A figure run with ``--record`` beside it wrote the top's rows of
runs/signoff.csv, and a second one on the partition, after the
partition's whole run, wrote its rows from the same build. The own
checks of the top were run again on r18b's build: flat timing,
TopMetal2 spacing, spares, decap, the abstract's antenna figures,
memory BIST on the final netlists, the scan shift of the top's final
netlist and the top's floorplan check passed, and the four-state check
of the final netlists failed as in r18a (section 7). The following
table gives the top's figures.

==================================== ============ ============
Figure                               r18a         r18b
==================================== ============ ============
setup at slow, func and mbist        +0.311 ns    +0.304 ns
hold at fast                         +0.051 ns    +0.047 ns
flat timing, setup and hold          +0.087,      +0.030,
                                     +0.051 ns    +0.047 ns
cell area                            757,058 um2  757,020 um2
wire length                          3,345,918 um 3,347,972 um
static IR drop, worst rail           0.981%       0.981%
power at full load, whole chip       244.83 mW    244.83 mW
spare cells, top                     1.67%        1.67%
decap share, top                     69.2%        69.3%
mutants, all and control             86.7%, 85%   86.7%, 85%
==================================== ============ ============

The layout picture of r18b is runs/images/r18_top_final.png.

7. Four-state check on the final netlists
=========================================

The four-state check of the final netlists failed::

    XCHECK scan_out           unknown in 13092 of 13105 samples, first in power_on 3 cycles after release
    XCHECK FAIL: 1 of 16 checks saw unknown values, 0 other errors

Every other output was known. In this layout the last flop of the
partition's chain 0 is ``u_bist/slip1_a_word[11]``, which the BIST
loads from the slip macro's port A read data in every cycle. The macro's
model gives unknown data until its first read, and in functional mode
``scan_out`` shows that flop. In r17 another flop ended the chain and the
check passed. The RTL is unchanged; the check fails, and stays as it is.

8. Not run
==========

- ``make handoff`` and ``signoff run --release``.
- ``make signoff`` in one invocation from an empty build folder: the
  steps were run one by one, the builds restarted from stages made in
  an earlier session, and the top's last round and later stages again
  at commit c0fa149.
- The partition's own checks again after r18a: its build did not
  change.
