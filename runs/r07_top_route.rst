==========================================
r07 Top from placement to the merged GDS
==========================================

1. Run
======

The top was taken from synthesis on the 62-port RTL of commit e25ef43
through floorplan, scan, grid, placement and clock tree, and into global
route, where it was stopped in its antenna repair. The
final database, the merged and filled GDS and a whole sign-off run were
made from the clock-tree database, so they carry no detailed routing.
The partition is the macro of its previous full run, whose views and GDS
were frozen in ``build/part_r05`` and named on make's command line
(``PART_VIEWS=build/part_r05``). Every run used cores 4 to 7 and four
threads.

The picture shows that final database: the four partitions, the spine
with the counter macros at its north edge and the through-bus fences at
its ends, the 15 um ring and the TopMetal2 straps.

.. image:: images/r07_top_final.png

2. Faults and fixes
===================

The first tree gave ``func`` a worst slack of -17.7 ns and a hold slack
of -16.4 ns at the slow corner::

    [WARNING CTS-0105] Net "net415" already has clock buffer output416. Skipping...
    tree         func  slow wns  -17.712 ns  tns  -6182.486 ns  hold  -16.438 ns

The port buffer that global placement put on ``s_axi_aclk`` sat on the
AXI gate's output net, so the tree builder left the whole AXI domain
(535 registers) hanging on the gate, with 10.85 ns through it. The
clock-tree hook removes that buffer before the tree is built, and the
forwarded clock is created only once the tree exists, because a second
clock on the gate's net stops the tree builder (CTS-0114).

The tree builder also balanced every clock gate as if it were a register
and put 35 delay buffers ahead of the AXI gate, so the AXI registers were
clocked 3.5 ns after the core registers. Right after the tree the hook
moves the gate back to the last tree buffer ahead of its delay chain and
removes the 20 delay buffers left without loads. The AXI registers then
sit within 0.5 ns of the core registers' mean.

With both corners loaded, OpenSTA gives ``axi_clk`` the slow corner's
latency up to its gate at the fast corner too. Hold repair padded the
crossings between ``core_clk`` and ``axi_clk`` by 16 delay cells on one
path (-1.378 ns in the two-corner session, -0.04 ns with the fast corner
alone), which broke setup by 5.6 ns. The stage hooks now leave those
crossings out of the flow's hold repair.

After the tree the forwarded clock still left from the gate's own net,
about 1.4 ns ahead of the AXI registers. Hold repair then put delay cells
for the ``s_axi_`` inputs beside the north pins, where no row lies within
the legalizer's reach, and global route stopped::

    [INFO DPL-0035]  hold6471
    [ERROR DPL-0036] Detailed placement failed.

The global-route hook drives the port from a buffer beside the AXI
tree's last branch towards the north, and the flow's hold repair leaves
the ``s_axi_`` inputs out.

At the planned spine of 420 um the rows were 66% full after the tree,
and global routing did not converge round the interleaver: it dropped
the clock nets' non-default rules one at a time and restarted each time,
at about one iteration a minute. The spine is now 520 um, the placement
density 0.60, the Metal2 and Metal3 derating 0.5 and 0.4, and the clock
nets lose their non-default rules before global routing. Global routing
then finished without overflow in 1 min 12 s.

The grid of the plan joined the ring's north and south sides to the core
only through the ring's corners and the straps of the two channels. Each
partition supply pin that ends at the partition's die-edge band is now
bridged to its ring side (136 bridges). The counter macros' Metal4 supply
pins are joined by TopMetal1 straps on the pins, in place of the Metal5
straps. The ring is 15 um wide on both layers, with its two rails exactly
5 um apart as TM2.bR requires.

3. Results
==========

The following table gives the flow's figures at the slow corner in
``func``, against the placement of r04. The flow's sessions load both
corners, so their fast-corner hold includes the ``axi_clk`` latency
fault of section 2.

================================== ================== ==================
Figure                             r04 (placed)       r07
================================== ================== ==================
Die (um)                           2,926.6 x 2,373.8  2,926.6 x 2,472.1
Spine (um)                         420                520
Scan ports, top chains             60, 48 to 58       62, 48 to 61
Cell area after the tree (um2)     \-                 721,164
WNS / TNS after placement (ns)     -0.353 / -0.437    +0.100 / 0.000
WNS / TNS after the tree (ns)      \-                 -1.197 / -2.292
Hold after the tree, slow (ns)     \-                 -0.800
Global route overflow              \-                 0 (31% used)
WNS / TNS at global route (ns)     \-                 -0.387 / -5.434
Antenna nets at global route       \-                 190
Spare cells                        \-                 68 groups, 1.66%,
                                                      farthest flop 127.7 um
Decap                              \-                 none (stage not
                                                      reached)
================================== ================== ==================

The following table gives the stage times of the kept pass.

====================================== ==========
Stage                                  Time
====================================== ==========
synthesis                              2 min
floorplan, scan, grid                  10 s
global and detailed placement          3 min
clock tree and its timing reports      8 min
global route to its antenna check      25 min
final from the tree database           10 s
merge and fill of the GDS              7 min
sign-off, whole run (-j 4)             52 min
====================================== ==========

The whole sign-off run (``signoff run signoff/frm_top.toml -j 4 --out
build/top_work/signoff_r07``, the kit's extra rules left out, as at a
release) gave these lines, shortened::

    PASS  lock, design, size, placement, equiv, crossings, macros, bench,
          coverage, rtl, gatesim, mutants, goals
    ERROR parasitics, slack, clocks, electrical, sdc, exceptions,
          constrained, corners, antenna, power, ir: no routed net
    FAIL  structure    24 unread inputs not listed (s_axi_araddr[0], ...)
    FAIL  grid         connected/VSS 92 and connected/VDD 22 shapes cut off
    FAIL  routing      30839 of 30863 signal nets open; 9 shorts
    FAIL  drc          M2.b 4, M3.b 10, TM1.b 46, TM2.a 90, M2.j, M3.j,
                       M2Fil.h 6, M3Fil.h 4
    FAIL  lvs          opens 30839, shorts 1 (VDD with thru_in_data[14]),
                       frm_part not shown clean
    FAIL  levels       no run of its own has judged this GDS (frm_part)
    ERROR record       runs/signoff.csv has no row for frm_top
    SIGNOFF FAIL frm_top (not signed off): 13 passed

4. Not checked or not met
=========================

Detailed routing, the repair on the routed database (``eco``) and the
hand-off views were not reached. Global route stopped in its antenna
repair (190 nets at the first check, after 20 minutes), so sign-off's
timing, power, IR, antenna and router checks had no routed net to judge,
and the decks judged a layout without signal wires. The figures above
are the flow's own, from placement parasitics and global-route
estimates.

The grid of this final database has two faults that sign-off found and
that ``flow/frm_top/pdn.tcl`` and ``config.mk`` now fix for the next run,
which starts at the grid:

- The north bridges met a core TopMetal2 strap inside the partitions'
  die-edge band, so their vias landed above the pins' ends (92 VSS and
  22 VDD shapes cut off, and VSS vias in the obstruction of ``u_part0``
  and ``u_part1``). Core straps in those bands are now removed before the
  bridges are drawn, and the vias lie on the pins.
- The 15 um ring reached to 0.3 um of the die edge, where the via stacks
  of the Metal1 rails shorted the ``thru_`` pins on Metal3 (the rest of
  sign-off's nine shorts). The ring is now 14 um wide, 2.3 um inside the edge, and the
  ``[power]`` sources follow it.

The flow's hold repair leaves out the crossings between ``core_clk`` and
``axi_clk`` and the ``s_axi_`` ports, and global route repairs no hold,
so these wait for the routed database. The scan shift simulation of the
new netlist (``scripts/scan_shift.sh frm_top``), the measurement of
TM2.bR on the final GDS and a flat timing run were not made. The
partition's views are those of ``build/part_r05``, whose own sign-off run
is not the one in ``build/signoff/frm_part``.
