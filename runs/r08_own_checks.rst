=================================================
r08 Own checks on the r06 partition and r07 top
=================================================

1. Run
======

The project's own final-layout checks ran once on what the runs of this
pass built: the partition's final database and GDS of r06 and the top's
unrouted final of r07. Each check had first been seen to fail on its bad
input (``make test-checks``) on the earlier partition final.

::

    make flat-timing FLAT_TOP=frm_part
    make tm2-spacing-part tm2-spacing-top spares-part spares-top decap-part decap-top
    scripts/scan_shift.sh frm_top

2. Results
==========

The following table gives each check's result.

=============== ========== ======== ==================================================
Check           Level      Result   Figure
=============== ========== ======== ==================================================
flat_timing     frm_part   PASS     setup +0.142 ns slow, hold +0.083 ns fast, every
                                    mode, 0 unannotated nets
flat_timing     whole chip not run  the top has no routed netlist or SPEF
tm2_spacing     frm_part   PASS     no TopMetal2 in the partition
tm2_spacing     frm_top    PASS     128 TopMetal2 shapes, 4 wider than 5 um, none
                                    closer than 5 um over 50 um
spare_cells     frm_part   PASS     53 groups, 2.06%, farthest flop 123.6 um
spare_cells     frm_top    PASS     68 groups, 1.66%, farthest flop 127.7 um
decap_fill      frm_part   PASS     75.2% of 473,029 um2
decap_fill      frm_top    FAIL     0%, the global-route stage that inserts decap
                                    stopped before its end
scan_shift      frm_top    PASS     62 chains, 0 failed, 1,383 shift cycles, on the
                                    placed top of r07 with the r06 partition netlist
=============== ========== ======== ==================================================

Some lines of the output:

::

    PASS flat_timing func slow: setup wns 0.142 ns tns 0.000 ns (0 endpoints), hold wns 0.284 ns ...
    PASS flat_timing func fast: setup wns 2.255 ns tns 0.000 ns (0 endpoints), hold wns 0.083 ns ...
    PASS tm2_spacing: none under 5 um beside a wide line for over 50 um, 128 TopMetal2 shapes (134/0),
         4 wider than 5 um, in build/frm_top/final/frm_top_filled.gds
    FAIL decap_share: 0.0%, at least 60%: 0 decap cells of 0 um2 in 653948 um2 of row space left
         after routing

The top's figures rest on a layout without detailed routing, and its
grid script has changed since (wider ring, bridges), so the TopMetal2
check must run again on the next top GDS. The partition's flat timing
equals its sign-off slack, as expected for a single level read with the
same parasitics.
