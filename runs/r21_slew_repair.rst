=====================================================================
r21 The repair rounds' slew step mended, both levels signed off again
=====================================================================

1. Reason
=========

Run r20 left the partition's sign-off OPEN on one electrical row: the
A and B BIST address inputs of bits 3 and 0 of ``u_hunt_ram`` read
0.615 to 0.620 ns at slow against the macro's 0.5952 ns, and the top's
levels check was open with it. A session on r20's eco database read the
same four pins over the limit in the flow's own extraction (0.6193 ns at
``A_BIST_ADDR[3]``, where sign-off read 0.6193 ns), before and after the
round's repair_design, so the round had seen them. Its weak-driver step
looked each violator up with escaped brackets, which matches no bus pin
(``get_pins`` found 0 pins for all four names, and 1 for the plain
name), so every violator at a bus bit was skipped without a word.

2. Change
=========

Commit a9ae539 changes ``flow/scripts/eco.tcl``: a violator is looked up
by its plain name, a port as well as a pin, and a violator that is
neither, or a ``VIOLATED`` line that does not parse, stops the stage.
Where the pins over the limit are a macro's inputs, the buf_8 takes only
those pins and stands ``ECO_WEAK_MACRO_STEP_UM`` (12 um, beyond the
10 um halo) in front of the macro edge nearest to them. Commit b920a36
removes the pending row, which sign-off fails once nothing fails under
it.

3. Run
======

A clone of main in /work/r20, with ``build`` a link to r20's build
folder, was made at commit a9ae539 and moved to b920a36 (pending list
only) before the partition's second sign-off run. The steps of ``make
signoff`` were run by a script as in r20. The stamps, which hold the
content of each stage's inputs, restarted the partition at its first
repair round (eco) and the top at its clock tree (cts): synthesis,
floorplan, scan, grid and placement of both levels are r20's, made from
synthesis at commit 00fd3c6 with the RTL of main.

The following table gives the steps.

====================== ======= ======= =====================================
Step                   Result  Minutes Note
====================== ======= ======= =====================================
build-part             PASS    28      from the first repair round
signoff-part (first)   FAIL    31      stopped; electrical failed the
                                       pending row, which nothing failed
                                       under
signoff-part           PASS    43      30 passed
build-top              PASS    116     from the clock tree
signoff-top            PASS    45      31 passed
own checks             PASS    32      every step of make signoff
====================== ======= ======= =====================================

Runs with ``--record`` (bench, size, placement, routing, power, slack,
constrained, exceptions, on four threads, into folders of their own)
wrote both levels' rows of runs/signoff.csv before the whole runs'
record checks read them.

4. Partition
============

The first repair round buffered ten nets, among them the two of the
four pins::

    ECO: u_hunt_ram/net2574 buffered at 334.285 290.4 in front of 2 macro pins
    ECO: u_hunt_ram/net2581 buffered at 337.345 290.4 in front of 2 macro pins
    ECO: 10 weak drivers buffered

The second round found no violator. The partition's whole sign-off run
on the list without the row gave::

    PASS  electrical   28 of 28 items passed, 1504 s
    PASS  drc          3 of 3 items passed, 2318 s
    PASS  mutants      2 of 2 items passed, 2587 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS frm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst slew at slow is now 0.568 ns at ``u_slip_ram1/u_macro``
``B_BIST_ADDR[7]`` against 0.5952 ns. The following table gives the
partition's figures against r20.

==================================== ============ ============
Figure                               r20          r21
==================================== ============ ============
cell area                            463,561 um2  463,585 um2
setup at slow, hold at fast          +0.245,      +0.252,
                                     +0.082 ns    +0.082 ns
power at full load                   49.94 mW     49.93 mW
static IR drop at full load          0.154%       0.154%
mutants, all and control             86.7%, 95%   86.7%, 95%
lines and branches covered           99.04%,      99.04%,
                                     98.69%       98.69%
==================================== ============ ============

5. Top
======

The top's route stage read setup -0.059 ns at slow, its repair round
-0.006 ns and its final stage +0.553 ns (the flow's own reports, in a
session of both corners, whose hold figures of ``axi_clk`` are not
sign-off's). The first repair round buffered 82 weak drivers at their
drivers, none of them in front of a macro. The last round set 395 diodes behind
partition outputs and moved 155 delay cells, each with its diode, by
3.78 to 141.72 um; 21 gates too wide for the move kept their diodes
where legalization put them.

The top's whole sign-off run, on the partition's PASS report, gave::

    PASS  antenna      1 of 1 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 435 s
    PASS  electrical   28 of 28 items passed, 472 s
    PASS  slack        60 of 60 items passed, 477 s
    PASS  lvs          11 of 11 items passed, 981 s
    PASS  bench        16 of 16 items passed, 1658 s
    PASS  ir           2 of 2 items passed, 2006 s
    PASS  gatesim      24 of 24 items passed, 2327 s
    PASS  drc          3 of 3 items passed, 2405 s
    PASS  mutants      2 of 2 items passed, 2708 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frm_top: 31 passed; not applicable: frozen, rebuilt, faults

Its drc ran the kit's deck with the extra rules (862 KLayout rules and
density). The control mutants read 70% (14 of 20), at the bar, as in
r20. The following table gives the top's figures.

==================================== ============ ============
Figure                               r20          r21
==================================== ============ ============
setup at slow                        +0.263 ns    +0.296 ns
hold at fast                         +0.052 ns    +0.049 ns
synthesized cells with buffers       23,809       23,809
cell area                            762,596 um2  762,612 um2
static IR drop, worst rail           0.945%       0.945%
power at full load, whole chip       243.65 mW    243.62 mW
mutants, all and control             86.7%, 70%   86.7%, 70%
lines and branches covered           98.49%,      98.49%,
                                     97.39%       97.39%
==================================== ============ ============

The picture of the top's final layout is runs/images/r21_top_final.png,
and that of the partition's runs/images/r21_part_final.png.

6. Own checks
=============

Every own check of ``make signoff`` passed on r21's build. The
following table gives their figures.

==================================== ==================================
Check                                r21
==================================== ==================================
flat timing, every mode              setup +0.252 ns at slow, hold
                                     +0.049 ns at fast
TopMetal2 spacing                    none under 5 um over 50 um (305
                                     lines wider than 5 um)
spares, partition and top            1.94%, 122.2 um; 1.57%, 124.2 um
decap, partition and top             75.1%, 68.9%
abstract antenna figures             pass at both levels
four-state check, RTL                pass
four-state check, final netlists     pass (``scan_out`` known in
                                     13,105 samples)
memory BIST, final netlists          14 of 14, from reset and a random
                                     state
scan shift, final netlists           12 and 62 chains, every chain its
                                     stitched length; the self-test
                                     finds chain 5 at 320 of 321 flops
floorplan checks                     pass at both levels
==================================== ==================================

7. Left as it was
=================

The sign-off runs of r21 ran the testbench of r20. After them, the
failure of test=reconfig at seed 6 (runs/r20_main_layout.rst, section
6) was traced to the testbench. The new E3 line of channel 2 is fed
faster than the mapper drains it until the bench reads IN_FRAME, so the
slip buffer drops line byte 4262 at cycle 54480 and raises its overflow,
and CHAN_STS read at cycle 56818 shows the slip. The bench kept that
read in ``slip_from`` and ``slip_to`` with ``push_back()`` on an element
of an array of queues, which Verilator 5.046 builds in a cleared
temporary, so the read at cycle 70082 replaced it and the check at
cycle 83088 found no slip. The records are now appended by assignment.
With that change, the 12 runs pass at seed 1 and test=reconfig passes
at seeds 2 to 16 except 15, whose failure (the test marks channel 1
disabled before its write completes) is not traced. No RTL change
followed.

The step scripts of this run stand outside the repository, as r20's
did.
