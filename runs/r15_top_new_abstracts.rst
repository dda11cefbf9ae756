=====================================================
r15 Top on the new abstracts, in named flow steps
=====================================================

1. Reason
=========

Release 1.1 changes the top's flow in three ways before its release
run: the abstracts carry antenna figures, the top's own steps are named
points of the shared stages instead of renamed OpenROAD commands, and
``s_axi_aclk`` is constrained at placement. Run r15 judges these on the
top alone, with the partition of r13, before a release run is made.

2. The named steps against r14
==============================

Each top stage whose hooks changed was run once more, with the new
scripts, on the input that it had in r14 (copies of r14's build, eight
threads as in r14). The clock-tree and first repair stages wrote
databases identical to r14's byte for byte. The global-route stage
wrote the same placement (identical DEF) and the same timing report;
its database differs from r14's in a part that DEF does not hold. The
placed-stage check read the new SDC on r14's placed database and
passed in every mode::

    dpl    func  wns    0.507 ns  tns      0.000 ns
    dpl    mbist wns    0.507 ns  tns      0.000 ns
    dpl    shift wns   14.358 ns  tns      0.000 ns

In r13 the same check had stopped at
``FAIL 1 unconstrained endpoints in func, s_axi_aclk first``.

3. Run
======

The top was then built from floorplan to views in a copy of the
checkout whose flow, constraints and scripts were those of commit
504bd63, with ``PART_VIEWS`` naming r13's partition views and the new
partition abstract. Its testbench files were taken while the add-bus
change of the bench was being written, so the first sign-off run's
bench result belongs to no commit; the second run (section 5) read
those of commit 9350321. That abstract was written by
``flow/scripts/views.tcl`` from r13's final partition database, and it
differs from r13's only in its antenna lines (242 added). The
partition's stages were not run again in r15. The following table gives
the steps.

=============================================== ======= =======
Step                                            Result  Minutes
=============================================== ======= =======
``make place-top``, placed-stage check included PASS    4
``make cts-top``                                PASS    3
``make route-top`` (grt, route, eco, eco2)      PASS    60
``make finish-top gds-top views-top``           PASS    7
``signoff run``, top                            FAIL    32
=============================================== ======= =======

The placement and the clock tree came out as in r13: the placed and
tree timing reports are identical. From global route on, the antenna
repair reads the partition's figures. Its outputs now carry their
drivers' diffusion area, so far fewer of the nets that they drive
break the ratio, and the repair set 78 diodes where r13 set 250.
Global routing had no overflow.

====================================== ================ ================
Global route                           r13              r15
====================================== ================ ================
diodes of the antenna repair           239 + 11         75 + 3
nets over the ratio after repair       4                1
overflow                               0                0
setup at slow, two-corner session      -2.186 ns        -1.444 ns
hold at fast, two-corner session       -1.770 ns        -1.770 ns
====================================== ================ ================

The two-corner session's figures misreport ``axi_clk`` (runs README),
so only their difference between the runs is read here. After detailed
routing, 12 nets broke the ratio, one antenna round set 14 diodes and
none remained (r13: 11, then 1, then none). The last repair round set
383 diodes beside top gates fed by partition outputs (229 in r14), since
the repair at global route had left fewer of those nets with a diode.

4. Sign-off
===========

The top's sign-off run checked the partition inputs for the first time.
The note ``not checked, for want of ANTENNAGATEAREA in the LEF: the
inputs of frm_part`` is gone::

    PASS  antenna      1 of 1 items passed, 38 s

OpenROAD's antenna check of the final database lists a partition pin
among the gates of its net, for instance on ``ing_data_q[0]``::

    Net: ing_data_q\[0\]
      Pin:   ing_valid_q\[0\]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
      Pin:   u_part0/ing_data[0] (frm_part)

All 48 inputs of each partition instance are connected, and each now
carries its gate area. The run failed on one pin::

    FAIL  electrical   22 of 28 items passed, 236 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold5971/X 338.3 fF (at most 300)
    SIGNOFF FAIL frm_top (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

``hold5971`` is a delay cell that the tree stage's hold repair set
between the output buffer of ``s_axi_rdata[5]`` and its north pin. In
r13 and r14 the first routed repair round had put a buf_8 behind it,
because the route stage's extraction already showed the long wire
(294 fF). In r15 the route stage's wire was 183 fF, under every limit,
and the first repair round's own reroute made it 283 fF, which only the
last round, with the fast corner alone, saw afterwards. Five output
ports in all were driven by delay cells. Setup read +0.262 ns and hold
+0.047 ns. The ``lock`` check was not applicable, because the copy of
the checkout had no lock folder beside it.

The stricter reading of the kit's antenna deck on r15's GDS found two
gates at cumulative ratios of 200.29 and 200.50 against 200, on nets
without a diode and not fed by a partition (r14: none).

5. Fix and second sign-off
===========================

The last repair round (``flow/frm_top/hold_eco.tcl``) now puts a buf_8
beside each delay cell that drives an output port, which then drives
the port. The run was repeated from that round in the same copy, now
at commit 9350321 in every file but the documents; the stamps restarted
the flow at that round::

    Output ports given a buf_8 behind a delay cell: 5
    Diodes behind partition outputs: 383
    Hold ECO: 493 nets to route again

The last round, the final stage, the GDS and the views took 39
minutes, and the top's sign-off run 35::

    PASS  antenna      1 of 1 items passed, 44 s
    PASS  electrical   28 of 28 items passed, 170 s
    PASS  slack        60 of 60 items passed, 177 s
    PASS  drc          3 of 3 items passed, 2136 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The final layout is in runs/images/r15_top_final.png. The following
table compares the top's sign-off figures with r13's and r14's.

======================================== ============ ============ ============
Figure                                   r13          r14          r15
======================================== ============ ============ ============
setup slack at slow, func and mbist      +0.325 ns    +0.341 ns    +0.256 ns
hold slack at fast, every mode           +0.041 ns    +0.044 ns    +0.050 ns
standard-cell area                       752,691 um2  753,949 um2  753,936 um2
placed cells                             34,061       34,292       34,274
wire length                              3.191 m      3.194 m      3.186 m
static IR drop, worse rail               0.963%       0.964%       0.963%
power at full load                       241.22 mW    241.23 mW    241.21 mW
======================================== ============ ============ ============

6. Crossing hold
================

The clock-tree and first repair stages load both corners, and leave
the hold of the crossings between ``core_clk`` and ``axi_clk`` out of
their repair. The last round loads the fast corner alone, repairs them
with every other hold miss, and writes each crossing endpoint's worst
path after the repair (``crossing_hold.rpt``, 502 paths).
``scripts/crossing_hold.py`` matches them, by endpoint and startpoint,
with the paths that sign-off lists in ``func`` at fast and at slow. It
lists the worst paths of each endpoint only, so 239 of the 502 are
compared::

    crossing paths 502, listed by sign-off at fast 239, at slow 221
    core_clk to axi_clk: 97 paths, worst hold: repair 0.0512 ns, sign-off fast 0.0539 ns, slow 0.2394 ns
    axi_clk to core_clk: 124 paths, worst hold: repair 0.0523 ns, sign-off fast 0.0502 ns, slow 0.1965 ns
    sign-off fast less repair: -0.0300 to +0.0856 ns, mean +0.0000 ns

The repair's figures come before the round's own routing and the
diodes, and sign-off's from the final extraction, which explains a
spread of a few tens of picoseconds. Sign-off reads every crossing with
positive hold at both corners.

7. Own checks
=============

The top's own checks ran on the second build, and each passed:

- flat timing of the top with its four partitions, every mode: setup
  +0.115 ns at slow and hold +0.050 ns at fast in ``func`` and
  ``mbist``, and ``shift`` met (+12.794 ns, +0.050 ns),
- decap, 70.6% of the free rows against 60%,
- spare cells, the farthest flip-flop 122.2 um from a group,
- TopMetal2 spacing, none under 5 um beside the 305 wide lines,
- the abstract's antenna figures of ``test_mode`` (three buf_8 inputs,
  2.1762 um2, and its diode) and ``add_chan[0]`` (2.8272 um2), summed
  again from the kit's cell LEF. The partition's abstract passed the
  same check on ``core_clk`` and ``bist_done``, and failed, as it must,
  with one of ``core_clk``'s two gate loads left out.

8. Not run
==========

This is not a release. The partition was not rebuilt in r15, the
``lock`` check had no lock folder beside the copy, and the scan shift,
memory BIST and four-state checks of the final netlists were not run
on this build. Run r16, the release run, covers them.

9. Stricter antenna reading and a third build
=============================================

The stricter reading of the kit's antenna deck (``signoff help
closing``) on the second build's GDS took 25 minutes and marked three
gates, none of which sign-off's antenna check or the kit's own deck
marks:

=============================== ============== =========================
Gate                            Ratio          Input nets
=============================== ============== =========================
``hold7012``                    233.27         ``part_evt_data[30]``
``u_ilv/_11405_``               200.29         top cells only
``u_ilv/write_entry[141]``      200.50         top cells only
=============================== ============== =========================

The last two stand under the 220 that the kit's reading allows, on nets
that no partition drives. ``part_evt_data[30]`` comes from a partition
output and had one diode, beside another of its gates, so the last
round, which passed over every such net with any diode, gave
``hold7012`` none. The round now sets a diode beside each gate that a
partition output feeds unless a diode of the net stands within 10 um of
it. A third build repeated the run from the last round with that rule
at commit 54f8c3e::

    Diodes behind partition outputs: 384

The stricter reading of the third build's GDS (23 minutes) marked only
the two gates under 220, and ``hold7012`` is clear. The top's sign-off
run on the third build gave::

    SIGNOFF PASS frm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

with setup +0.249 ns at slow, hold +0.047 ns at fast, 753,930 um2 of
standard cells, 34,273 placed cells, 3.186 m of wire, 0.963% of static
drop and 241.21 mW. Its own checks passed as in section 7: flat timing
+0.123 ns of setup at slow and +0.047 ns of hold at fast, decap 70.6%,
the farthest flip-flop 122.2 um from a spare group, TopMetal2 spacing
and the abstract's antenna figures.
