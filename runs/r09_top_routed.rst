==============================================
r09 Top routed, and make signoff from a clone
==============================================

1. Run
======

``make signoff`` ran in a fresh clone of the repository with an empty
build folder. The partition was rebuilt from its RTL at seven threads
and gave the same timing at every stage as r06 (final setup +0.142 ns,
hold +0.083 ns at fast); its whole sign-off run gave SIGNOFF PASS. The
top was then built from synthesis through the clock tree, global and
detailed routing, two repair rounds on the routed database, fill and
the merged, filled GDS, at eight threads, against the partition's own
views folder. Each fault that stopped a top stage was fixed in a
commit, and the clone took the commit and went on from the stage that
had changed. The flow's own timing sessions load two corners, which
misreport ``axi_clk`` (section 2), so the timing figures below come from
sessions of one corner with the stage's parasitics, as sign-off times.

The following table gives the top's figures stage by stage at the slow
corner in ``func``, from sessions of one corner with each stage's own
parasitics (extraction scaled as sign-off scales it from the detailed
route on). Hold is the worse of the corners measured.

====================== ============ ============ ============ ==========
Stage                  WNS (ns)     TNS (ns)     Hold (ns)    Overflow
====================== ============ ============ ============ ==========
clock tree             -0.47        -0.47        -0.09 fast   \-
global route           +0.38        0.00         -0.23 slow   0
detailed route         -1.40        -29.93       -0.11 slow   \-
repair round 1 (eco)   -1.38        -3.29        -0.12 slow   \-
repair round 2 (eco2)  -1.02        -2.48        +0.04 fast   \-
====================== ============ ============ ============ ==========

The final database holds 749,180 um2 of standard cells, 68 spare groups
(1.60% of cell area, farthest flip-flop 127.8 um) and decap in 67.9% of
the row space left after routing. Its whole sign-off run
(``signoff run -j 14 signoff/frm_top.toml``, from the clone) gave these
lines, shortened::

    PASS  lock, design, size, placement, structure, equiv, crossings, bench,
          macros, coverage, rtl, gatesim, mutants, parasitics, electrical,
          corners, exceptions, constrained, sdc, grid, power
    OPEN  slack        setup/func/slow_1p08V_125C: -1.0213 ns, u_ilv/read_ptr[0]
                       to u_ilv/add_chan[1]; 7 of 12943 endpoints miss, by 2.479 ns
    OPEN  clocks       slew/func/typ_1p20V_25C: 257.55 ps (at most 150),
                       spare_43_0/CLK; 4 of 6187 pins over
    OPEN  antenna      u_ilv/net4002 on Metal4 at u_ilv/fanout3994/A
                       (ratio 279.58, at most 200.00)
    OPEN  routing      shorts: VDD to VSS on TopMetal2 at 303.000 2426.580 um
    OPEN  lvs          shorts: VDD with VSS
    OPEN  ir           drop/VDD: 1.9974 % (at most 1), drop/VSS: 2.0805 %
    OPEN  drc          rule/M2.j: 1 of 'M2.j: Min. global Metal2 density [%]: 35.00'
                       rule/M2Fil.h: 23, M3.j: 1, M3Fil.h: 17, M4Fil.h: 2, M5Fil.h: 1
    OPEN  record       runs/signoff.csv has no row for frm_top
    figures: synth_cells=22931 cell_area_um2=7.4918e+05 power_mw=241.23
             setup_slack_ns=-1.0213 hold_slack_ns=0.041076
    SIGNOFF FAIL frm_top (not signed off): 14 passed

The nine checks that the verdict calls failed (grid, power, corners,
parasitics, electrical, sdc, constrained, exceptions, levels) failed only
because their rows in signoff/pending, left from r07, had nothing under
them; the rows are gone, so 23 of the 31 checks that apply now pass.

The own checks on the same final layout (``make spares-top decap-top
tm2-spacing-top flat-timing``, ``scripts/scan_shift.sh frm_top``) gave::

    PASS spare_distance: 6119 flops, 0 farther than 150 um from a group centre, farthest 127.8 um
    PASS decap_share: 67.9%, at least 60%
    PASS tm2_spacing: none under 5 um beside a wide line for over 50 um, 105 TopMetal2 shapes
    FAIL flat_timing func slow: setup wns -1.021 ns tns -2.479 ns (7 endpoints), hold wns 0.029 ns
    FAIL flat_timing func fast: hold wns -0.069 ns tns -0.098 ns (5 endpoints, worst at
         u_ilv/g_bank[0].g_row[0].value[11]$_DFF_PN0_/SCD)
    PASS flat_timing shift slow
    SCAN 62 chains, 0 failed, 1383 shift cycles

The layout picture shows the final top: the four partitions, the spine
with the counter macros along its north edge, the two channels and the
TopMetal2 ring and straps.

.. image:: images/r09_top_final.png

2. Faults and fixes
===================

2.1 AXI clock balance
---------------------

A session of the slow corner alone on the r07 tree showed the AXI
registers clocked at 3.83 ns mean against 3.21 ns for the core
registers, and every crossing from ``core_clk`` into ``axi_clk`` missed
hold by up to 0.48 ns::

    u_regs/cfg_table[286]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    3.64    3.16   -0.48 (VIOLATED)

``s_axi_aclk`` left from the clock gate's own net through the tree stage,
and its wire to the north edge slowed the gate to 1.08 ns. The port's
driver is now set right after the tree. With the port off, the fixed
move of the gate by its delay buffers left the AXI registers 1.0 ns
early instead. The tree hook now reads both means and moves the gate to
the core tree net that equals them::

    AXI gate: core registers 3.798 ns, AXI registers 3.794 ns, subtree 1.064 ns, tap clknet_leaf_19_core_clk (0.015 ns off)

2.2 Two corners in one session
------------------------------

With both corners loaded, OpenSTA gives ``axi_clk`` the slow corner's
latency up to its gate at the fast corner, and the fast corner's at the
slow one. At global route the flow read setup -1.47 ns on the
``s_axi_`` inputs, where the slow corner alone read +0.38 ns worst over
the whole top. The two-corner repair rounds now leave every path of
``axi_clk`` and ``s_axi_aclk`` out, and a last round
(``flow/frm_top/hold_eco.tcl``) loads the fast corner alone and repairs
every hold miss left except at the ``s_axi_`` ports.

2.3 Test controls and the grid
------------------------------

The antenna check of global route spent over ten minutes on one net:
``scan_en`` reached 6,123 pins unbuffered from its port. Its tree and
``test_mode``'s are now built at placement, as in the partition.

The grid check before decap insertion then stopped::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1443.360um, 2426.540um) - (1483.200um, 2426.980um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

Removing the core TopMetal2 straps from the bridge bands also removed
every via in their rows, among them the Metal1 stacks to the north
channel's straps. Only the removed straps' own vias go now.

2.4 Repair on the routed top
----------------------------

The first repair round stopped three times, each fixed before the next
try:

- ``[ERROR GRT-0703] No segment was found in the routing that connects
  to the pin position`` just after the setup repair removed a buffer.
  Buffers are kept (``-skip_buffer_removal``).
- ``[ERROR DPL-0036] Detailed placement failed`` for 59 new and resized
  cells round the interleaver, since decap takes three quarters of the
  row space that routing leaves. Decap within 15 um of each cell to
  place now goes first (3,252 decap cells beside 629 cells).
- ``[ERROR DRT-0297] inst ANTENNA_208 not found in db`` after the
  round's antenna repair had inserted 52 diodes. The round now leaves
  its 31 antenna nets to the last round, which repairs them first in a
  session of its own, with decap cleared beside each gate.

The last round then stopped on one delay cell without a free site
(``hold8109``, DPL-0036), so decap beside every endpoint that misses
hold, and beside its driver, goes before its repair.

2.5 Fill
--------

The finish then never returned from ``filler_placement``: one
instance-name lookup ran for over twenty minutes (``perf``: all of it in
``odb::dbHashTable<_dbInst>::hasMember``), while the routed database
before the repair rounds filled in a second. A copy of the repaired
database written as DEF and read back into a new database filled 21,031
cells in a second, so the top's finish now runs on such a copy. Without
the grid's global connection rules, which DEF does not carry, the fill
cells' supply pins stayed unconnected (ODB-0378), so the copy gets them.
The cause in the repair rounds was not found.

3. Not checked or not met
=========================

- ``make signoff`` did not run end to end in one pass. In the clone it
  built and signed off the partition (SIGNOFF PASS, 30 checks, the same
  figures as r06), then stopped in the top's build six times; each stage
  went on from the commit that fixed it, and the top's sign-off run and
  own checks were then run by hand, as listed above. The four-state
  reset check on the final netlists of both levels
  (``scripts/xcheck.sh``) passed as well. The floorplan checks were not
  run on this layout.
- ``views-top`` first streamed the top without its partitions (fixed in
  commit e56f3d3). It also streams the merged GDS again each time, so it
  was run only after the sign-off run, which reads that GDS, had ended;
  it then wrote the top's LEF and Liberty at three corners, one session
  each, and filled ``build/frm_top/handoff/``.
- The setup miss on the add-bus output path needs a register stage in
  the interleaver's FIFO read, or a repair round at the slow corner on
  the routed parasitics; neither was made.
- The IR drop at the top is twice its share. The spine's centre is
  1.2 mm from the nearest tap, and only TopMetal1 and TopMetal2 straps
  reach it.
- The TopMetal2 short lies in ``u_part0``'s north bridge band and was not
  diagnosed.
- The final timing report of the flow, with two corners loaded, read
  hold -0.89 ns in ``shift`` at the counter macro's BIST pins, which the
  repair round before it did not show; sign-off, one corner at a time,
  read hold as met. The difference was not traced.
