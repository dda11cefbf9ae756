=========================================
r14 Diodes behind the partition outputs
=========================================

1. Reason
=========

In release 1.0 (run r13) a stricter reading of the kit's antenna deck,
which credits a driver's drain or a diode only where the metal evaluated
so far joins it, marked 16 top cells fed by partition outputs, with
cumulative ratios of 212 to 1,131 against 200 (r13 record, section 5).
None of those nets had a diode, because the top's flow set diodes only
on the nets that enter a partition.

2. Fix
======

The last routed repair round of the top (``flow/frm_top/hold_eco.tcl``)
now sets a diode beside every top gate that a partition output feeds,
unless the net already has one, after its hold repair and before its
legalization and incremental route. Decap beside those gates is cleared
first, as for the round's other new cells. On r13's database the round
placed 229 diodes and routed 317 nets again (88 in r13)::

    Diodes behind partition outputs: 229
    Hold ECO: 317 nets to route again

3. Run
======

A fresh clone of commit 1b04356 with the change took a copy of r13's
build folder, and ``make gds-top`` restarted at the last repair round
(the stamps found every earlier stage up to date), then ran the final
stage and streamed the merged, filled GDS. The script as committed
differs from the one run only in its comment. A whole sign-off run of
the top on that build, the flat timing check and the stricter antenna
reading followed. The partition was not changed, and its r13 sign-off
run served the top's ``levels`` check.

The stricter reading found no marker in the new GDS (21 minutes), where
r13's had 176 markers on 16 cells. The top's sign-off run gave::

    PASS  antenna      1 of 1 items passed, 36 s
    PASS  slack        60 of 60 items passed, 160 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS frm_top: 31 passed; not applicable: frozen, rebuilt, faults

The final layout is in runs/images/r14_top_final.png. The following
table compares the top's figures with r13's.

======================================== ================ ================
Figure                                   r13              r14
======================================== ================ ================
markers of the stricter antenna reading  176 on 16 cells  0
setup slack at slow, func and mbist      +0.325 ns        +0.341 ns
hold slack at fast                       +0.041 ns        +0.044 ns
flat timing, setup at slow               +0.026 ns        +0.040 ns
flat timing, hold at fast                +0.041 ns        +0.044 ns
standard-cell area                       752,691 um2      753,949 um2
placed cells                             34,061           34,292
wire length                              3.191 m          3.194 m
decap in free rows                       72.3%            71.6%
static IR drop, worse rail               0.963%           0.964%
power at full load                       241.22 mW        241.23 mW
======================================== ================ ================

4. Not run
==========

This is not a release. ``make signoff`` was not run from an empty build
folder with the change, nor were ``make handoff`` and ``signoff run
--release``, so release 1.0 keeps its weakness until the next release
run.

5. Own checks
=============

The top's own checks ran on the redone build, and each passed:

- flat timing, every mode at slow and fast (figures in section 3),
- decap, 71.6% of the free rows against 60%,
- spare cells, 1.54% of the cell area, the farthest flip-flop 122.2 um
  from a group,
- TopMetal2 spacing, none under 5 um beside the 305 wide lines,
- scan shift through all 62 chains,
- memory BIST on the final netlists, 14 of 14 from a random state and
  from reset,
- the four-state reset check on both final netlists.

The stuck-bit self-test of the BIST simulation and the floorplan checks
were not run again, because neither reads the changed round.
