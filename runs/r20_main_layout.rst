=======================================================================
r20 Both levels laid out from synthesis with the mends of rows C7 to C9
=======================================================================

1. Reason
=========

Three RTL changes of this session touch both levels: the interleaver
ends a frame at a word that its full FIFO drops, the mapper drops every
pass of a channel that is in flight when the channel stops or starts its
initialization, and the registers that load a macro's read data load it
only in the cycle after a read of that port (design review rows C7 to
C9). An initialization also sets the mapper's stuff decisions to stuff.
Run r18's final netlists failed the four-state check because the
partition's chain 0 ended in ``u_bist/slip1_a_word[11]``, which loaded
the slip macro's unread port A output in every cycle.

2. Run
======

A clone of main in /work/r20, with ``build`` a link to an empty folder
of its own, was started at commit 00fd3c6 (the RTL and documents of
this run) and moved to commit 586d7c7 (testbench and model only) before
the partition's sign-off began. The steps of ``make signoff`` were run
by a script, on cores 7 to 14 for the partition's build and 0 to 7 for
the top's, with the partition's sign-off and the own checks beside the
top's build and sign-off, so every stage of both levels was made from
synthesis in this run. A trial build (r19, commit e312948, without the
stuff-decision change) placed, routed and repaired the top once before
it was stopped; its figures decided nothing beyond showing that the
interleaver's new logic closes (route stage setup +0.059 ns at slow).

The following table gives the steps.

====================== ======= ======= =====================================
Step                   Result  Minutes Note
====================== ======= ======= =====================================
build-part             PASS    65      from synthesis
signoff-part (first)   FAIL    52      29 passed; failed: electrical
signoff-part           OPEN    38      29 passed; open: electrical
build-top              PASS    116     from synthesis
signoff-top            OPEN    60      30 passed; open: levels
own checks             PASS    43      every step of make signoff
====================== ======= ======= =====================================

Runs with ``--record`` (bench, size, placement, routing, power, slack,
constrained, exceptions, on four threads, into folders of their own)
wrote both levels' rows of runs/signoff.csv before the whole runs' record
checks read them.

3. Partition
============

The partition's first whole run gave::

    FAIL  electrical   25 of 28 items passed, 2450 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_hunt_ram/u_macro/B_BIST_ADDR[3] 0.6196 ns (at most 0.5952), u_hunt_ram/u_macro/A_BIST_ADDR[3] 0.6193 ns (at most 0.5952)
    SIGNOFF FAIL frm_part (not signed off): 29 passed; failed: electrical

The four pins are the A and B BIST address inputs of bits 3 and 0 of
``u_hunt_ram`` (0.619 and 0.615 ns). Each net is driven by one buf_4
that repair_design placed about 330 um from the macro, at (334, 616) um
against the macro's origin at (7.8, 302.4) um. The last repair round
buffers again only the nets that the flow's own parasitics put over the
limit, and those read under it. Every other check passed, drc with the
kit's extra rules, the mutant draw at 26 of 30 and the bench with the
new checks of the testbench among them. Mending the slew changes the
partition's layout, and with it the top's, which was in its build, so
the miss stands in signoff/pending and the partition's whole run was
made again to read it.

The following table gives the partition's figures against r18.

==================================== ============ ============
Figure                               r18          r20
==================================== ============ ============
synthesized cells                    19,939       20,609
cell area                            456,873 um2  463,561 um2
setup at slow, hold at fast          +0.237,      +0.245,
                                     +0.061 ns    +0.082 ns
power at full load                   49.89 mW     49.94 mW
static IR drop at full load          0.174%       0.154%
mutants, all and control             86.7%, 95%   86.7%, 95%
==================================== ============ ============

The new logic is the load enables of 224 read-data register bits with
the wrappers' six read flags, the mapper's channel check at each of its
nine stages and the clear of the stuff decisions. The 670 more cells
were not broken down further.

4. Top
======

The top's route stage read setup +0.139 ns at slow and its final stage
+0.510 ns (the flow's own report, whose hold figures of ``axi_clk`` are
not sign-off's). The last repair round set 397 diodes behind partition
outputs and moved 155 delay cells, each with its diode, by 3.8 to 141.7
um; 21 gates too wide for the move kept their diodes where legalization
put them.

The top's whole sign-off run, started on the partition's OPEN report,
gave::

    PASS  antenna      1 of 1 items passed, 48 s
    PASS  electrical   28 of 28 items passed, 152 s
    PASS  slack        60 of 60 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 648 s
    PASS  bench        16 of 16 items passed, 1419 s
    PASS  lvs          11 of 11 items passed, 1615 s
    PASS  gatesim      24 of 24 items passed, 2798 s
    PASS  ir           2 of 2 items passed, 2832 s
    PASS  mutants      2 of 2 items passed, 3403 s
    PASS  drc          3 of 3 items passed, 3542 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail frm_part: build/signoff/frm_part/report.json says OPEN [open: listed at the block's level]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN frm_top (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults

The levels check is open only because it reads the partition's OPEN
run. The control mutants read 70% (14 of 20), at the bar, against 85%
in r18b. The following table gives the top's figures.

==================================== ============ ============
Figure                               r18b         r20
==================================== ============ ============
setup at slow                        +0.304 ns    +0.263 ns
hold at fast                         +0.047 ns    +0.052 ns
synthesized cells with buffers       22,353       23,809
cell area                            757,020 um2  762,596 um2
static IR drop, worst rail           0.981%       0.945%
power at full load, whole chip       244.83 mW    243.65 mW
==================================== ============ ============

5. Own checks
=============

Every own check of ``make signoff`` passed on r20's build. The
following table gives their figures.

==================================== ==================================
Check                                r20
==================================== ==================================
flat timing, every mode              setup +0.098 ns at slow, hold
                                     +0.052 ns at fast
TopMetal2 spacing                    none under 5 um over 50 um
spares, partition and top            1.94%, 122.2 um; 1.57%, 124.2 um
decap, partition and top             75.1%, 69.1%
abstract antenna figures             pass at both levels
four-state check, RTL                pass
four-state check, final netlists     pass (``scan_out`` known in
                                     13,105 samples)
memory BIST, final netlists          14 of 14, from reset and a random
                                     state
scan shift, final netlists           12 and 62 chains, every chain its
                                     stitched length
floorplan checks                     pass at both levels
==================================== ==================================

The four-state check of the final netlists, which failed on r18's,
passes: no register that ends a chain loads a macro's read data before
that port's first read.

6. Testbench
============

The new checks (commit 586d7c7) failed on the RTL before commit e312948
and pass on this run's RTL at seed 1::

    channel 0 sends word 197 since its last add_sof, over the 196 words of its frame (1 such frames)
    6517 words sent after the frames whose add_sof words were dropped, before the next frame pulse
    BENCH FAIL: 111 errors in test addbus

    channel 4 demapper: first B3 since initialization is 8d, expected 4d over the envelope bytes before the first J1
    BENCH FAIL: 14 errors in test reconfig

On e312948, test=reconfig failed at seeds 16, 22 and 23 of 2 to 25: a
channel changed from DS3 to E3 came into frame before its first frame,
whose first bytes lay inside a subframe whose C bits were never sent, and
that subframe carried S1 or S2 as data from a decision of the channel's
earlier E3 period (the bench saw the information one bit late after the
AIS). Commit 00fd3c6 sets the decisions to stuff at the clear, and those
seeds pass. Two seeds fail on the RTL before and after this session's
changes, with the testbench of bab4ca7 as well, and are not traced:

- seed 6: ``channel 2 payload skips line byte 4262 (sent in cycle
  54469), and CHAN_STS reported no slip``, after the test's own change
  of channel 2 to E3;
- seed 15: ``word for channel 1, disabled since cycle 88``: the test
  marks channel 1 disabled before its disabling write has completed.

Sign-off and CI run seed 1.
