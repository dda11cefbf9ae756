=================
Dapaong-FRM runs
=================

Each run below decided something, and its record gives the tool lines,
the diagnosis and what followed. Timing is at the slow corner
(slow_1p08V_125C) in ``func`` unless a record says otherwise. The top's
rows of r09 to r12 come from sessions of one corner (hold: the worse of
the corners measured; r11's and r12's estimates with the top's fitted wire
figures), because the flow's sessions of two corners misreport
``axi_clk``. Figures rest on the kit's SRAM Liberty, which is
characterized at three corners.

1. Runs
=======

The following table gives each run's stage reached and its main figures.
Area is standard-cell area without fill. A dash means that the stage did
not produce the figure.

======== ========= ================== ========= ========== ======= ========= ===== ============
Run      Level     Stage reached      WNS (ns)  TNS (ns)   Hold    Overflow  DRC   Area (um2)
======== ========= ================== ========= ========== ======= ========= ===== ============
r01      frm_part  synthesis          \-        \-         \-      \-        \-    388,185
r01      frm_top   synthesis          \-        \-         \-      \-        \-    \-
r02      frm_part  detailed placement +0.006    0.000      \-      \-        \-    see r02
r02      frm_top   detailed placement -0.174    -0.469     \-      \-        \-    see r02
r03      frm_part  detailed placement +0.084    0.000      \-      \-        \-    358,723
r03      frm_top   detailed placement -0.121    -0.276     \-      \-        \-    \-
r04      frm_part  detailed placement +0.054    0.000      \-      \-        \-    see r04
r04      frm_top   detailed placement -0.353    -0.437     \-      \-        \-    \-
r05      frm_part  clock tree         +0.042    0.000      +0.039  \-        \-    \-
r05      frm_part  global route       -0.002    -0.002     +0.054  0         \-    \-
r06      frm_part  detailed route     -0.697    -2.027     +0.013  0         0     451,615
r06      frm_part  repair (eco)       -0.150    -0.220     +0.082  0         0     452,745
r06      frm_part  final (eco2)       +0.142    0.000      +0.083  0         0     452,816
r07      frm_top   global route       -0.387    -5.434     -1.339  0         162   721,164
r09      frm_part  final (eco2)       +0.142    0.000      +0.083  0         0     452,816
r09      frm_top   clock tree         -0.470    -0.470     -0.090  \-        \-    \-
r09      frm_top   global route       +0.380    0.000      -0.230  0         \-    \-
r09      frm_top   detailed route     -1.400    -29.930    -0.110  0         0     \-
r09      frm_top   repair (eco)       -1.380    -3.290     -0.120  0         0     \-
r09      frm_top   final (eco2)       -1.020    -2.480     +0.040  0         0     749,180
r10      frm_top   clock tree         -0.300    -0.480     -0.080  \-        \-    \-
r10      frm_top   global route       +0.260    0.000      -0.290  0         \-    \-
r10      frm_top   detailed route     -1.360    -30.750    -0.200  0         0     \-
r10      frm_top   repair (eco)       -1.870    -297.280   -0.110  0         0     \-
r10      frm_top   final (eco2)       -1.910    -282.390   +0.060  0         0     772,036
r11      frm_top   clock tree         -1.058    -2.264     +0.063  \-        \-    \-
r11      frm_top   global route       +0.033    0.000      +0.055  0         \-    \-
r11      frm_top   detailed route     +0.022    0.000      +0.067  0         0     \-
r11      frm_top   repair (eco)       +0.296    0.000      +0.069  0         0     \-
r11      frm_top   final (eco2)       +0.313    0.000      +0.034  0         0     751,506
r12      frm_top   clock tree         -1.054    -2.119     +0.063  \-        \-    \-
r12      frm_top   global route       +0.022    0.000      +0.075  0         \-    \-
r12      frm_top   detailed route     -0.400    -0.716     +0.058  0         0     \-
r12      frm_top   repair (eco)       +0.328    0.000      +0.055  0         0     \-
r12      frm_top   final (eco2)       +0.325    0.000      +0.041  0         0     752,691
r13      frm_part  sign-off (release) +0.142    0.000      +0.083  0         0     452,816
r13      frm_top   sign-off (release) +0.325    0.000      +0.041  0         0     752,691
r14      frm_top   sign-off           +0.341    0.000      +0.044  0         0     753,949
r15      frm_top   sign-off (first)   +0.262    0.000      +0.047  0         0     753,802
r15      frm_top   sign-off           +0.256    0.000      +0.050  0         0     753,936
r15      frm_top   sign-off (third)   +0.249    0.000      +0.047  0         0     753,930
r16      frm_part  sign-off           +0.142    0.000      +0.083  0         0     452,816
r17      frm_part  sign-off           +0.304    0.000      +0.079  0         0     455,387
r17      frm_top   timing groups      +0.223    0.000      +0.048  0         \-    755,337
r18      frm_part  sign-off           +0.237    0.000      +0.061  0         0     456,873
r18      frm_top   sign-off (first)   +0.311    0.000      +0.051  0         0     757,058
r18b     frm_top   sign-off           +0.304    0.000      +0.047  0         0     757,020
r19      frm_top   detailed route     +0.059    0.000      \-      0         \-    \-
r20      frm_part  sign-off           +0.245    0.000      +0.082  0         0     463,561
r20      frm_top   sign-off           +0.263    0.000      +0.052  0         0     762,596
r21      frm_part  sign-off           +0.252    0.000      +0.082  0         0     463,585
r21      frm_top   sign-off           +0.296    0.000      +0.049  0         0     762,612
======== ========= ================== ========= ========== ======= ========= ===== ============

2. Records
==========

- ``r01_trial_synthesis.rst``: cell counts and the choice of ``CHANNELS``.
- ``r02_first_placement.rst``: both levels placed on their floorplans,
  at twelve channels.
- ``r03_nine_channels.rst``: both levels at nine channels, stitched, and
  the interleaver's FIFO write registered.
- ``r04_clean_checkout.rst``: both levels from a clean checkout at the
  session's last RTL, with the CI results.
- ``r05_partition_tree_and_route.rst``: the partition's clock tree and
  global route, and the faults of the stage scripts found there.
- ``r06_partition_route.rst``: the partition routed, repaired in two
  rounds on the routed database, filled and streamed, with its whole
  sign-off run.
- ``r07_top_route.rst``: the top through its clock tree and global route,
  the merged and filled GDS built without detailed routing, and its whole
  sign-off run.
- ``r08_own_checks.rst``: the project's own final-layout checks on r06
  and r07.
- ``r09_top_routed.rst``: ``make signoff`` in a fresh clone, the
  partition rebuilt to the same figures, the top routed, repaired,
  filled and streamed, with its whole sign-off run and the own checks.
- ``r10_top_grid_signoff.rst``: the top's grid redesigned for static
  drop, the one-hot read pointer tried and reverted, the faults of the
  top's flow scripts fixed, and ``make signoff`` run in one clone with
  every sign-off run and own check.
- ``r11_top_timing_closure.rst``: the add-bus read stage and its review,
  the top's wire estimates fitted to its extraction, hold repaired at the
  tree, the placement fields tried and removed, and ``make signoff`` in
  a fresh clone with the top's sign-off run open only on its record.
- ``r12_top_signoff.rst``: every south port buffer buf_8, which closed
  flat timing, ``make signoff`` in a fresh clone with every own check
  passing, the top's figures recorded, and its whole sign-off run.
- ``r13_release.rst``: release 1.0, ``make signoff`` at commit 2a5090c
  from an empty build folder with SIGNOFF PASS at both levels, the
  hand-off folder, ``signoff run --release`` at both levels, and the
  kit's antenna deck and a stricter reading of it on the top's GDS.
- ``r14_output_diodes.rst``: a diode beside each top gate that a
  partition output feeds, set in the last repair round, which cleared
  the stricter antenna reading of r13's GDS, with the top's sign-off run
  on the redone build.
- ``r15_top_new_abstracts.rst``: the top built on abstracts with antenna
  figures, with its own steps named in the shared stages and
  ``s_axi_aclk`` constrained at placement; a delay cell found driving an
  output port over its capacitance limit, a buf_8 set behind each such
  cell, and the top's sign-off run passing.
- ``r16_release_candidate.rst``: the release run at commit 9350321 from
  an empty build folder, recorded up to the partition's sign-off, which
  passed; the top's sign-off and the release steps had not ended.
- ``r17_datapath_mends.rst``: both levels laid out again from synthesis
  with the datapath mends, the first run with the kit's extra DRC rules
  at both levels and the scan shift of the final netlists; the
  partition's mutant draw put in the pending list, and the four-state
  check's failure that changed the hunter after the layout.
- ``r18_main_layout.rst``: main's RTL laid out at both levels, the
  partition signed off with the extra rules and its mutant draw at 26 of
  30; the top's first pass failing one antenna net whose diode the last
  round had set 27 um from its gate, the round's move of such gates
  beside their diodes, and the top's second pass (r18b).
- ``r20_main_layout.rst``: both levels laid out from synthesis with the
  mends of the design review's rows C7 to C9 and the stuff decisions
  cleared at initialization; the partition's slew miss at four BIST
  address pins of the hunt macro put in the pending list; the four-state
  check on the final netlists; the new testbench checks and two seeds
  that fail before and after this RTL.
- ``r21_slew_repair.rst``: the repair rounds' weak-driver step, which
  skipped every violator at a bus pin, mended; the partition restarted
  from its first repair round and the top from its clock tree on r20's
  stages, and both levels signed off with every own check passing.
