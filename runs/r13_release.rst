==================================================
r13 Release 1.0: make signoff from an empty build
==================================================

1. Reason
=========

The design is signed off when one ``make signoff`` from a clean checkout
gives SIGNOFF PASS at every level and the project's own checks pass. Run
r12 came close but started from a build folder that held the r10
partition, and its top reached SIGNOFF PASS only in a later run with its
recorded figures. Run r13 is that one invocation, and release 1.0 is
built from it.

2. Run
======

``make signoff NUM_CORES=8`` ran once in a fresh clone of commit
2a5090c, with ``build`` a link to an empty folder. The following table
gives its steps. The top's sign-off step ran beside the own checks that
follow it.

==================== ======= =======
Step                 Result  Minutes
==================== ======= =======
build-part           PASS    58
build-top            PASS    94
signoff-part         PASS    16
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
scan-shift-top       PASS    2
check-floorplan      PASS    0
check-floorplan-top  PASS    0
signoff-top          PASS    28
==================== ======= =======

The verdicts of its two sign-off runs were::

    SIGNOFF PASS frm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frm_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed. Flat timing read setup +0.026 ns and hold
+0.202 ns at slow, and +2.699 ns and +0.041 ns at fast, in ``func`` and
``mbist``, and met ``shift`` at both corners (+12.474 ns and +0.203 ns
at slow, +17.173 ns and +0.041 ns at fast). Decap fills 75.2% of the
partition's free rows and 72.3% of the top's, and the farthest flip-flop
lies 123.6 um (partition) and 122.2 um (top) from a spare group. The
top's filled GDS has 305 TopMetal2 lines wider than 5 um and none
closer than 5 um to one over 50 um.

The build repeated run r12 exactly. The final netlists of both levels
and the top's final DEF are byte for byte those of r12 (and the
partition's those of r10), and the stage reports of the top's clock
tree, routes, repair rounds and final stage are identical. The GDS files
differ only in their time stamps, as the equal DEF shows. The layout
picture of r12 is therefore that of r13 too.

The make's closing listing repeats one ``FAIL`` line of the top's placed
stage check::

    FAIL 1 unconstrained endpoints in func, s_axi_aclk first

The generated clock of the forwarded port ``s_axi_aclk`` is created
only once the tree is built, so the port is unconstrained at placement.
``make place-top`` lets that check fail and goes on, as in r09 to r12.
Every later stage and sign-off constrain the port.

3. Hand-off and release runs
============================

``make handoff HANDOFF_READY=`` then built build/handoff from the run's
results in 10 s (28 files, 387 MB). ``signoff run --release`` ran at both levels on
the same build, each with a folder of its own, so that the top's
``levels`` check read the partition's run of the make. Its verdicts
were::

    SIGNOFF PASS frm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frm_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run took 27 minutes and the top's 35, side by
side on 4 and 8 threads. Both printed that the kit's extra DRC rules
were not run, because each level holds over 10,000 cells, as on every
whole run::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Before r13 ended, ``signoff run --release`` ran on r12's build with the
files of commit 2a5090c and gave SIGNOFF PASS at both levels (30 and 31
passed).

4. Figures
==========

The following table gives the main figures of both levels' sign-off
runs, which equal those recorded in runs/signoff.csv.

======================================== ================ ================
Figure                                   frm_part         frm_top
======================================== ================ ================
setup slack at slow, func and mbist      +0.142 ns        +0.325 ns
setup slack at slow, shift               +16.534 ns       +14.255 ns
hold slack at fast, every mode           +0.083 ns        +0.041 ns
logic cells (synthesized)                17,867 (19,613)  20,163 (22,290)
standard-cell area                       452,816 um2      752,691 um2
utilization of the core                  58.6%            \-
wire length                              1.502 m          3.191 m
static IR drop, worse rail               0.287%           0.963%
power at full load (top: whole chip)     49.27 mW         241.22 mW
DRC and router violations                0                0
mutants caught, all and control          90%, 95%         93.3%, 85%
coverage, lines and branches             99.15%, 98.74%   98.64%, 97.42%
======================================== ================ ================

5. Antenna probe
================

Sign-off's antenna check reads the routed database, and at the top it
notes that the partition's inputs are not checked, since the abstract
has no gate areas::

    PASS  antenna      1 of 1 items passed, 47 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of frm_part

The top's filled GDS of this run was therefore also read by the kit's
antenna deck and by a stricter reading of it, in which a driver's
drain or a diode counts only where the metal evaluated so far joins it
(the kit's deck credits one that only a higher metal joins). The kit's
deck found no marker in 22 minutes. The stricter reading marked 16
gates under rule Ant.b in 21 minutes::

    Ant.b_Metal4      44 markers (two to six gate shapes a cell)
    Ant.b_Metal5      44
    Ant.b_TopMetal1   44
    Ant.b_TopMetal2   44

Every marked gate is the input of a top cell (13 hold delay cells and 3
repair buffers) whose net is driven by a partition output, with no
diode on the net. The following table gives the worst cumulative ratio
of each, against the rule's 200.

=============== ===================== =========
Cell            Net                   Ratio
=============== ===================== =========
hold7698        part_egr_data[24]     1,130.9
hold7391        part_egr_data[30]     1,092.3
hold7497        part_egr_chan[7]      1,078.8
hold8741        part_egr_data[8]      1,039.0
hold6975        part_egr_chan[15]     1,035.6
hold7513        part_egr_chan[3]      1,034.0
hold7938        part_egr_data[29]     407.7
hold6612        part_egr_eof[2]       333.3
hold6551        part_egr_eof[1]       279.6
wire3774        u_part0 scan_out[5]   275.4
hold6477        part_egr_eof[3]       223.1
hold7012        part_evt_data[30]     218.2
wire10064       u_part3 scan_out[1]   216.3
hold6560        part_egr_eof[0]       215.9
hold7405        part_evt_data[171]    215.5
wire10075       u_part0 scan_out[1]   212.5
=============== ===================== =========

The top's flow sets a diode beside each partition input and beside the
gate that drives it, but none on the nets that a partition drives, and
the repair rounds add their first top gates after global route. Inside
the partition an output's driver can reach its pin through Metal5, so
while the top's lower metals are made such a gate sees the whole top
wire with no drain joined. Of the 528 nets from a partition output to
a top cell in this run, 171 had a diode from the antenna repair. The
fix is a diode beside each top gate that a partition output feeds, set
in the last repair round. It is not in release 1.0.

6. Not run
==========

The kit's extra DRC rules and a timing session on the hand-off files
alone were not run on this build. The testbench change after the
release commit (one- and two-cycle multiplexer resets in
``test=addbus``) is not part of this run.
