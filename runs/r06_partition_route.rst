=====================================
r06 Partition route, repair and GDS
=====================================

1. Run
======

The partition was taken from synthesis through placement, clock tree,
global and detailed route, two rounds of repair on the routed database,
fill, GDS and the three timing views, on the nine-channel RTL of r05 (no
RTL change). The outline, the pins and the supply pins are those of the
views that the top was placed against. Every stage ran on seven threads.

::

    make place-part cts-part route-part finish-part gds-part views-part NUM_CORES=7
    signoff run -j 7 signoff/frm_part.toml

The following table gives the stage times.

====================================== ==========
Stage                                  Minutes
====================================== ==========
Synthesis to detailed placement        2.5
Clock tree and repair                  1
Global route, repair, antennas, decap  7
Detailed route                         23
Repair round 1 (``eco``)               12
Repair round 2 (``eco2``)              12
Fill, GDS and three views              3
Sign-off, every group                  20
====================================== ==========

2. Cause and fix
================

2.1 Slow-corner parasitics
--------------------------

The previous final database missed setup by 0.464 ns at sign-off while the
flow read it at -0.023 ns. Sign-off extracts with the kit's nominal rules,
takes each via's resistance from the technology LEF (20 ohms a Via1 cut)
and scales every capacitance by 1.12 at the slow corner and 0.88 at the
fast one. The flow read the same rules with the 2 ohms that the kit's
``setRC.tcl`` writes into the database, and with nominal capacitance at
both corners. ``flow/scripts/rc.tcl`` now does as sign-off does, for the
wire estimates of every stage after placement and for the extracted SPEF,
which is read once for each corner with that corner's scale. Read again by
the flow, the previous final database gave sign-off's figures exactly:

::

    final        func  slow wns   -0.464 ns  tns     -8.838 ns  hold   -0.061 ns
    final        func  fast wns    2.263 ns  tns      0.000 ns  hold   -0.104 ns

The typical corner is loaded beside the slow and fast ones in every repair,
because the SRAM inputs allow 0.476 ns of slew there against 0.595 ns at
slow, and a pin at the end of a long wire met the slow limit and broke the
typical one.

2.2 Repair on the routed database
---------------------------------

After ``read_spef`` the repair gave every net that it made or changed no
wire at all. A ``sg13g2_buf_1`` that split the reset tree for fanout drove
about 1.3 mm of wire and read as met, and routed it cost 1.47 ns:

::

    1.47    7.39 ^ fanout4315/X (sg13g2_buf_1)
    eco          func  slow wns   -1.679 ns  tns  -2445.179 ns  hold    0.195 ns

A related fault had hidden the hold misses at the hunt macro's
``A_BIST_DIN`` in the previous run. The strong buffer on the BIST data
broadcast was added through odb, and its driver was still judged with the
whole wire's extracted load. ``eco.tcl`` now sets the
parasitics source to placement after reading the SPEF, so that changed nets
are estimated and the rest keep their extraction. The strong buffers after
weak drivers are placed by ``insert_buffer``, which the estimate follows,
and ``repair_design`` runs once more after them, because a buffer that
takes every load of a net can break the fanout limit. With the fix, the
first round reached -0.150 ns, and a second round on the first round's own
extraction (``eco2``) closed setup. The last ``repair_design`` step was
added between the two rounds, and round 1 run again with it gave the same
database, byte for byte.

2.3 Floorplan and test controls
-------------------------------

The row in the 25.6 um gap between the hunt macro and slip macro 1 is now
removed by the floorplan (``FLOORPLAN_MACRO_GAP_UM``), and the core keeps
the size of the placed views (``FLOORPLAN_CORE_UM``), so a later netlist
moves no pin. ``scan_en`` and ``test_mode`` are held by case analysis in
every mode, so no repair saw them until the routed repair. The placement
stage now builds the ``scan_en`` tree with the case analysis lifted for the
moment (``flow/frm_part/hooks/dpl_pre.tcl``). ``test_mode`` reaches nothing
in the partition, which holds no clock gate or reset synchronizer.

3. Results
==========

The following table compares the previous final database with this one.
Both columns are sign-off's figures, at the slow corner in ``func`` unless
stated.

==================================== ======================= =======================
Figure                               Before (previous final) After (r06, eco2)
==================================== ======================= =======================
Setup WNS / TNS (ns)                 -0.464 / -8.838         +0.142 / 0.000
Setup endpoints missed               57                      0
Hold WNS slow / fast (ns)            -0.061 / -0.104         +0.284 / +0.083
Slew, capacitance, fanout            15 of 28 items failed   28 of 28 passed
DRC markers                          1 (M2.b)                0
LVS                                  pass                    pass
Global-route overflow                0                       0
Standard-cell area (um2)             451,082                 452,816
Utilization                          58.47%                  58.61%
Decap, share of free row             75.9%                   75.2%
Spare groups, farthest flop          52, 125.9 um            53, 123.6 um
==================================== ======================= =======================

The following table gives the flow's own figures after each stage, read as
sign-off reads them from the global route on.

======== ================== ================== ============ ============
Stage    WNS slow (ns)      TNS slow (ns)      Hold slow    Hold fast
======== ================== ================== ============ ============
cts      -0.268             -2.146             +0.034       +0.032
grt      -0.257             -0.257             +0.224       +0.056
route    -0.697             -2.027             +0.078       +0.013
eco      -0.150             -0.220             +0.279       +0.082
eco2     +0.142             0.000              +0.284       +0.083
======== ================== ================== ============ ============

The views have the outline (1392.96 by 933.66 um), pins and supply pins of
the views that the top was placed against. Only the obstruction's west edge
moved, from 1.535 to 0.275 um, because a routed wire runs in the partition's
own west margin. The fast view has the fast corner's arcs (``egr_valid``
clock to output 0.87 ns against 1.92 ns in the slow view).

4. Sign-off
===========

The whole run passed 27 checks, among them slack (63 of 63 items),
electrical (28 of 28), drc, lvs, routing, antenna, ir, power, gatesim and
bench. Its verdict lines:

::

    PASS  slack        63 of 63 items passed, 480 s
    PASS  electrical   28 of 28 items passed, 479 s
    PASS  drc          3 of 3 items passed, 1054 s
    FAIL  mutants      2 of 3 items passed, 1184 s
            fail pending/all: nothing fails under the pending row frm_part:mutants:all: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for frm_part: run once with --record, and commit it
    figures: power_mw=49.267 setup_slack_ns=0.14202 hold_slack_ns=0.083232
    SIGNOFF FAIL frm_part (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, goals, faults

Both failures lie outside the layout. The mutants now meet their bars
(26 of 30 caught, 86.7% against 85%, and 19 of 20 in control logic), so
the pending row for them no longer failed and had to go. With that row
removed, a second whole run on the same database gave:

::

    SIGNOFF FAIL frm_part (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

The partition has no row in ``runs/signoff.csv`` yet, so the record check
cannot compare until a run made with ``--record`` is committed. Static
drop is 0.287% on VDD and 0.082% on VSS against the partition's 0.6%.

A third whole run, on the same database with the bench's final checks and
``--record``, passed every check and wrote the partition's figures to
``runs/signoff.csv``:

::

    PASS  slack        63 of 63 items passed, 243 s
    PASS  electrical   28 of 28 items passed, 242 s
    PASS  drc          3 of 3 items passed, 966 s
    PASS  mutants      2 of 2 items passed, 1118 s
    figures: ... die_area_um2=1.3006e+06 core_area_um2=1.2654e+06 cell_area_um2=4.5282e+05
             wire_length_um=1.5021e+06 power_mw=49.267 period_ns=7.5188
             setup_slack_ns=0.14202 hold_slack_ns=0.083232
    SIGNOFF PASS frm_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition's GDS is not filled for density, which only the top's run
judges. The outline then joined the limits as a goal on ``die_area_um2``
(at most 1,300,600 um2), checked by ``--only placement,goals``.

5. Not checked
==============

The flat timing of the top with these views was not run. The top's own
routing near the partition's west edge was not checked against the moved
obstruction edge.
