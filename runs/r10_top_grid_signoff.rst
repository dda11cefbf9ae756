==============================================================
r10 Top grid, one-hot read trial and make signoff in one clone
==============================================================

1. Reasons
==========

Run r09 left the top open on setup, static IR drop, one short, one
antenna net, clock slew at four pins and metal density. Each change
below answers one of its reports.

- The routing and LVS short (VDD to VSS on TopMetal2 at 303.0, 2426.58
  um) was the pin shape of a core strap that the grid script had removed
  from the north bridge band. The pin still crossed every VSS bridge.
- Static drop was 2.00% on VDD and 2.08% on VSS against 1.0%. The best
  top cell saw 15.5 mV and the worst 24.0 mV, so most of the drop lay
  between the taps and the spine, not inside the spine.
- Clock slew at typ reached 257.55 ps on spare flip-flops. The shared
  spare script hangs every spare flop on one clock net, here
  ``thru_clk``, whose registers lie at the spine's ends, and the tree
  builder fed distant spares from trunk nets.
- One antenna net (ratio 279.58) came from the last repair round's
  reroute, which reported antennas without repairing them.
- Whole-chip flat timing read hold 0.11 ns below the last round's own
  report on chain links between the interleaver's gated branches.
- Metal density was under the kit's minimum on Metal2 to Metal5.
- Setup missed by 1.021 ns at slow on seven add-bus endpoints, behind a
  fanout tree of the FIFO's read pointer (3.7 ns of buffers).

2. Grid
=======

The grid was designed on the r09 final database. Each trial drew its
shapes on that database and ran OpenROAD's ``analyze_power_grid`` with
r09's instance powers, the kit's sheet resistances and the five taps of
each rail as the only sources. The trials are estimates for the design
of the grid; the figures of record are sign-off's on the final layout.
The following table gives the worst drop of each trial (1.0% is
12.0 mV).

============================================================ =========== ===========
Trial on the r09 database                                    VDD (mV)    VSS (mV)
============================================================ =========== ===========
r09 grid                                                     24.0        \-
TopMetal1 lines across the spine, laid on the pins           18.7        19.9
bridges for the 12 short VDD pins of each partition          18.9        \-
both                                                         13.5        \-
both, straps 14.4 um, TopVia2 at a third of its resistance   12.2        \-
script, first form (jumpers, straps 18 um)                   14.8        11.7
script, with TopVia2 arrays on bridges, jumpers and lines    12.2        11.2
script, with VDD's ring sides doubled on TopMetal1           11.2        11.2
script as committed (VSS bridges run into the last strap)    11.2        10.7
============================================================ =========== ===========

The trial with 14.4 um straps took TopVia2 at a third of its resistance
to stand for larger arrays; the later rows draw the arrays. The drop was
spread evenly over the spine in every trial, so the spine's
own straps were not the limit. Over the partitions the only vertical
conductors are their 3 um TopMetal1 pins, and twelve VDD pins of each
partition stop 0.41 um short of the band where the ring bridges start,
so r09 joined only 11 of 23 VDD pins to the ring. The committed grid
bridges every pin, draws an 8 um TopMetal1 line across the spine in line
with each pair of facing pins and reaches the pins by TopVia2 arrays
under TopMetal2 jumpers, widens the TopMetal2 straps from 4.8 to 18 um,
and doubles VDD's north and south ring sides on TopMetal1. The core's
TopMetal1 straps moved by 2 um so that they keep 2 um from the lines
over both halves of the die (specification section 6).

3. One-hot read pointer (reverted)
==================================

For the add-bus setup miss the FIFO's read pointer was made one-hot, so
that each entry had its own select register (commit 86d7cf5, a change
after the freeze with r09's timing report as its reason). The top's
bench, coverage and mutant runs passed on it. In a look-ahead build of
the top with the new grid, setup at the clock tree read -0.17 ns at slow
in a session of one corner (r09: -0.47 ns). At global route it read
-8.18 ns, with slews up to 16 ns. The wire had grown from 4.29 m to
4.88 m, because each of the 64 select lines runs to all 39 bit columns
of the FIFO across the spine, and after the stage's repairs some of
those nets were routed round the die::

    u_ilv/net3089 guides 248 length_um 11963.7 bbox x 31.5-2891.7 y 976.5-2463.3
    u_ilv/add_data[8]$_DFF_PN0_/D   10.79   18.97   -8.18 (VIOLATED)

The change was reverted (commit 2c5f546), and the RTL is again that of
commit e25ef43. A register stage in the read path, which changes the
add bus's latency and its interface tables, is left for a later change.

4. Faults met on the way
========================

Each fault stopped the top's flow, in a first clone or in a look-ahead
build of the top, and was fixed in its own commit.

- The tree builder put a repeater on the wire from the AXI clock gate
  to ``s_axi_aclk``, and the search for a branch to drive the forwarded
  clock, which started at the port's net, found none (FLW-0040). It now
  starts at the gate's output, and the repeater goes.
- Spare flops on the nearest flop's clock put eight spares on the AXI
  gate's net and others on the FIFO entries' gates. Spares now take the
  nearest flop whose clock is not gated (63 on ``core_clk``, 3 on
  ``thru_clk``).
- At global route the design repair added wire buffers (one at the
  south edge of ``u_part3``, at 1668.0, 41.6 um) where its own
  legalization found no free site within 500 sites and 100 rows
  (DPL-0036). The stage now moves such cells onto the nearest row,
  legalizes with its own reach and repairs again. Three attempts were
  needed in the look-ahead build, and none in the run of section 5.
- The last repair round's antenna nets are repaired in a session of its
  own, which writes the round's output. On r09's first-round database
  it took the reroute's one antenna net to none.

5. Run
======

A first clone's top stopped at the clock tree (FLW-0040), and that
clone was discarded. ``make signoff`` then ran in a second fresh clone
with an empty build folder. It rebuilt the partition from its RTL (49
minutes at seven threads) to the same figures as r06 and r09 (final
setup +0.142 ns, hold +0.083 ns at fast). Its top took the fixes of
section 4 from commits pulled before the stages that read them, and was
stopped at global route once the one-hot read pointer's routing had
shown (section 3). After the revert ``make signoff`` ran again in the
same clone, from commit 2c5f546: it
found the partition's stages up to date, rebuilt the top from synthesis
to its hand-off views in 85 minutes at eight threads, ran the
partition's whole sign-off run (SIGNOFF PASS), the top's whole sign-off
run and every own check, and wrote its step table.

The following table gives the top's figures stage by stage at the slow
corner in ``func``, from sessions of one corner with each stage's own
parasitics. Hold is the worse of the corners measured.

====================== ============ ============ ============
Stage                  WNS (ns)     TNS (ns)     Hold (ns)
====================== ============ ============ ============
clock tree             -0.30        -0.48        -0.08 fast
global route           +0.26        0.00         -0.29 slow
detailed route         -1.36        -30.75       -0.20 slow
repair round 1 (eco)   -1.87        -297.28      -0.11 slow
repair round 2 (eco2)  -1.91        -282.39      +0.06 fast
====================== ============ ============ ============

Up to the detailed route the figures match r09's. The repair rounds ran
hold repair at a margin of 0.12 ns (commit 6411cbf), which put 218 and
170 hold buffers in the two rounds against r09's 59 and 1. After the
first round 243 packing-state registers of partition 2 missed setup,
the worst of them behind ``u_ilv/_08549_``, a nand2_2 that drives an
840 um net to ``u_ilv/_08555_``. That net already ran so at the detailed
route; what changed its drive in the round was not traced. The margin is
back at 0.05 ns (commit 69c0aaf), since the hold pin that it was meant
to cover stayed at -0.065 ns in flat timing.

The top's sign-off run gave these lines, shortened::

    PASS  lock, design, size, placement, structure, grid, equiv, bench,
          crossings, parasitics, corners, exceptions, constrained, sdc,
          macros, coverage, power, rtl, gatesim, mutants, levels, goals
    FAIL  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst
                       u_ilv/_08555_/A 2.885 ns (at most 2.507);
                       capacitance/func/slow_1p08V_125C: 8 pins over; worst
                       output409/X 881.3 fF (at most 600)
    FAIL  clocks       pending/*: nothing fails under the pending row frm_top:clocks
    FAIL  routing      pending/*: nothing fails under the pending row frm_top:routing
    FAIL  lvs          pending/*: nothing fails under the pending row frm_top:lvs
    FAIL  ir           drop/VDD 0.93975 % (at most 1), drop/VSS 0.905 %;
                       pending/*: nothing fails under the pending row frm_top:ir
    OPEN  antenna      u_ilv/net3454 on Metal4 at u_ilv/_13227_/C1
                       (ratio 241.21, at most 200.00)
    OPEN  drc          rule/TV2.b: 96 of 'TV2.b: Min. TopVia2 space: 1.06 um'
                       at (1464.24, 6.17) and 95 more
    OPEN  slack        setup/func/slow_1p08V_125C: -1.9128 ns, u_ilv/read_ptr[0]
                       to u_ilv/add_chan[1]; 292 of 12943 endpoints miss, by 282.4 ns
    OPEN  record       runs/signoff.csv has no row for frm_top
    figures: synth_cells=22931 cell_area_um2=772036 power_mw=241.80
             setup_slack_ns=-1.9128 hold_slack_ns=0.059031 ir_drop_pct=0.93975
             clock_slew_ps=141.8
    SIGNOFF FAIL frm_top (not signed off): 22 passed

The four checks that failed only on a pending row (clocks, routing, lvs
and ir) pass on their own items. Their rows are now removed, and the
rows of signoff/pending give the open items of this run.

The step table of ``make signoff`` was::

    build-part           PASS         0 min
    build-top            PASS        85 min
    signoff-part         PASS        17 min   SIGNOFF PASS frm_part: 30 passed
    flat-timing          FAIL         5 min
    tm2-spacing-part     PASS         0 min
    tm2-spacing-top      PASS         0 min   305 lines wider than 5 um
    spares-part          PASS         0 min
    spares-top           PASS         0 min   1.55%, farthest flop 127.8 um
    decap-part           PASS         0 min
    decap-top            FAIL         0 min   53.3%, at least 60%
    xcheck               PASS         0 min
    xcheck-netlists      PASS        12 min
    scan-shift-part      PASS         0 min
    scan-shift-top       PASS         1 min   62 chains
    check-floorplan      PASS         0 min
    check-floorplan-top  PASS         0 min
    signoff-top          FAIL        28 min   SIGNOFF FAIL frm_top: 22 passed

Flat timing read setup -1.913 ns at slow in func and mbist (the top's
292 endpoints) and hold -0.065 ns at fast on 3 scan-data pins of the
interleaver, worst ``u_ilv/g_bank[0].g_row[0].value[11]/SCD``; shift at
slow passes. The build-part step took no time because the second
invocation found the partition built by the first. The placed top's own
stage check reported one unconstrained endpoint of ``s_axi_aclk`` before
the tree is built, which the flow ignores there, as in r09.

6. Results against r09
======================

The following table compares the top's open items of the two runs.

=================== ===================================== =====================================
Item                r09                                   r10
=================== ===================================== =====================================
static drop         VDD 1.997%, VSS 2.081%                VDD 0.940%, VSS 0.905%
routing, LVS        one VDD to VSS short                  clean
clock slew          257.55 ps at 4 spare flops            met
metal density       M2.j, M3.j, M2Fil.h to M5Fil.h        met; TV2.b 96 markers at the ring
antenna             1 net, ratio 279.58                   1 net, ratio 241.21
setup at slow       -1.021 ns, 7 endpoints, 2.48 ns       -1.913 ns, 292 endpoints, 282.4 ns
electrical          met                                   8 pins over slew or capacitance
decap share         67.9%                                 53.3% (against 60%)
flat timing hold    -0.069 ns, 5 pins                     -0.065 ns, 3 pins
=================== ===================================== =====================================

7. Not done
===========

- The top is not signed off, and runs/signoff.csv has no frm_top row.
- The add-bus read path needs a register stage, which changes the add
  bus's latency and the interface tables.
- The cause of the weak drive on ``u_ilv/_02901_`` after the first
  repair round, and of flat timing's hold pin that sign-off at the top
  reads as met, were not traced.
- The port buffers of ``add_data[6]`` and ``add_data[31]`` stand about
  1 mm from their pins from placement on; no stage moved them.
