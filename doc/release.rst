==========================
Dapaong-FRM release 1.0
==========================

Release 1.0 of Dapaong-FRM is the hard block ``frm_top`` in IHP SG13G2
at 133 MHz, with four instances of the hardened partition ``frm_part``
(nine channels each, 36 in all) and fourteen SRAM macros. It is built
from commit 2a5090c. Both levels are signed off: in run r13 one
``make signoff`` in a fresh clone of that commit, from an empty build
folder, gave SIGNOFF PASS for ``frm_part`` and ``frm_top``, and every
check of the project's own passed. ``make handoff`` then built the
hand-off folder from that build, and ``signoff run --release`` gave
SIGNOFF PASS at both levels. The run is recorded in runs/r13_release.rst.


1. Release run
==============

The following table gives the steps of run r13 in the order in which
they ran. The top's sign-off step ran beside the own checks, and the
two release runs side by side. ``make signoff`` took 3 hours 18 minutes
on eight threads.

=============================================== ======= =======
Step                                            Result  Minutes
=============================================== ======= =======
``make signoff``, partition build               PASS    58
``make signoff``, top build                     PASS    94
``make signoff``, partition sign-off            PASS    16
``make signoff``, top sign-off                  PASS    28
``make signoff``, own checks (15 steps)         PASS    22
``make handoff HANDOFF_READY=``                 PASS    0
``signoff run --release``, partition            PASS    27
``signoff run --release``, top                  PASS    35
=============================================== ======= =======

The four sign-off runs ended with the same verdict lines, the first
two in ``make signoff`` and the last two with ``--release``::

    SIGNOFF PASS frm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frm_top: 31 passed; not applicable: frozen, rebuilt, faults


2. Hand-off contents
====================

``make handoff`` writes the folder ``build/handoff/``. Its
``README.txt`` lists every file, and the integration notes (section 1)
give how each view is made and what was run on it. The folder holds the
following files, where LEVEL is ``frm_part`` or ``frm_top``, CORNER is
``slow``, ``typ`` or ``fast`` and MODE is ``func``, ``mbist`` or
``shift``.

=============================== ==================================================
File                            Content
=============================== ==================================================
``frm_top_filled.gds``          filled and merged top, four partition instances
``frm_part.gds``                the partition as merged into the top
``LEVEL.v``                     final netlist, scan-stitched, every instance
``LEVEL_no_physical.v``         final netlist without fill, decap and diodes
``LEVEL.lef``                   abstract
``LEVEL_CORNER.lib``            timing view, one session per corner
``LEVEL_CORNER.spef``           extracted parasitics of the final layout
``LEVEL_MODE.sdc``              constraints of each mode
``frm_top_spare_cells.txt``     spare cells of both levels in the top's
                                coordinates, with their tied inputs
=============================== ==================================================


3. Figures
==========

The following table gives the main figures of the release run. The
README gives every target against its limit.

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


4. Known open items
===================

The following items stand at the release. Sign-off passes every
target, and the first item is a weakness that it does not judge.

- Sixteen top-level cells, each a hold or repair buffer whose input net
  is driven by a partition output, have no antenna diode on that net.
  The top's flow puts a diode beside each partition input and beside
  the gate that drives it, but none beside the top gates that a
  partition drives, and the repair rounds add such gates after global
  route. Sign-off's antenna and DRC checks and the kit's own antenna
  deck pass (r13 record, section 5). A stricter
  reading of the kit's antenna deck, which credits no driver or diode
  that only a higher metal joins, gives these gates cumulative ratios
  of 212 to 1,131 against 200 (11 over 220). The repair is a diode
  beside each top gate that a partition output feeds, set in the last
  routed repair round before its incremental route, and then the same
  reading of the deck on the new GDS. The flow after the release makes
  that repair, and run r14 found no marker with it, but it is not in
  release 1.0.
- The top's flow keeps the hold crossings between ``core_clk`` and
  ``axi_clk`` out of OpenROAD's repair in the stages that load both
  corners, by a wrapper round ``repair_timing`` in its clock-tree,
  global-route and repair hooks. In those sessions OpenSTA gives
  ``axi_clk`` the slow corner's latency up to its gate at the fast
  corner too. Sign-off times the crossings one corner at a time and
  passes (r11 record, section 7).
- Static IR drop at the top is 0.963% on the worse rail against its 1%
  share of the limit, with little room left.
- No capture mode is constrained and no test patterns are delivered.
  Only the shift is timed and simulated.
- The top's placed-stage check reports one unconstrained endpoint, the
  forwarded clock port ``s_axi_aclk``, whose generated clock is created
  only once the tree is built. ``make place-top`` lets that check fail
  and goes on, and the later stages and sign-off constrain the port.
- Detailed route reads up to 0.42 ns of setup below global route on the
  clock-gate enable nets of the interleaver FIFO's bank 3. The first
  routed repair round closes them.
- The top's own logic has 20,163 cells against 13,000 planned, within
  the ceiling of 26,000 (specification section 1).
- The testbench's slip-buffer check proves that one write delay fits the
  buffer, not its value, because the specification gives no ingress to
  egress delay. Three control mutants of the top survive (85% against
  the 70% bar). The partition keeps three survivors of 30 (90% against
  85%) and one of 20 control mutants.
- The final stage's own timing report reads a database rebuilt from DEF
  and misses about 2,000 names of the SPEF (STA-1650). Sign-off and the
  flat timing check read the final database and are not affected.

The testbench gained one- and two-cycle multiplexer resets in
``test=addbus`` (design review row A1) after the release commit. That
step ran in the testbench at the later commit and in CI, and not in the
release run. In release 1.0's testbench the two-cycle reset does not
catch a missing put-back of the word read as ``add_accept`` falls,
because its multiplexer takes the first word after the reset before it
counts its free places (section 6).


5. Rebuilding
=============

The release is rebuilt from a clone of commit 2a5090c with the installed
tools and the IHP SG13G2 kit in ``$PDK_ROOT``:

.. code-block:: sh

   make signoff NUM_CORES=8
   make handoff HANDOFF_READY=
   signoff run signoff/frm_part.toml --release --out build/signoff/frm_part_release
   signoff run signoff/frm_top.toml --release -D part_views=build/frm_part/views \
     --out build/signoff/frm_top_release

``make signoff`` takes about three and a half hours on eight threads
(r13), most of it in the detailed routing of both levels. The
partition's flow pins its thread count at seven and the top's at eight,
so that the results repeat.


6. Release 1.1
==============

Release 1.1 closes the open items of release 1.0 that a chip integrator
or the next owner of the block meets first. It is not yet made. The
design review (section 3, rows B1 to B5) gives each
item with its failing case, fix and coverage.

6.1 Changes
-----------

The following table gives the changes from release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Effect
   * - Antenna figures in both abstracts
     - Every signal pin carries ``ANTENNAGATEAREA`` and
       ``ANTENNADIFFAREA`` (integration notes, section 3.3). The top's
       sign-off checks the nets into ``frm_part``, and a chip can check
       the nets into ``frm_top``.
   * - The top's own steps named in the shared stages
     - The shared stages call ``level_step`` where a level needs a step
       of its own, and no OpenROAD command is renamed. The top's clock
       tree and first repair round came out byte for byte as before
       (run r15).
   * - ``s_axi_aclk`` constrained at placement
     - The top's placed-stage check passes and stops the build again.
   * - Diodes behind the partition outputs
     - Each top gate fed by a partition output has a diode on its net
       (run r14), which clears the stricter reading of the kit's
       antenna deck that marked 16 cells in release 1.0.
   * - A buf_8 behind each delay cell that drives an output port
     - Found by run r15, where such a cell drove 338 fF against its
       300 fF limit.
   * - The testbench's multiplexer counts its free places at the restart
     - The put-back case fails both short multiplexer resets.

The partition's layout is unchanged: its final DEF and netlist from
run r16 are identical to release 1.0's, and its abstract differs only
in the antenna lines. The top's layout changes from global
route on, because the antenna repair reads the partition's figures.

6.2 Hand-off contents
---------------------

The hand-off folder holds the files of section 2. Both LEF abstracts
now carry the antenna figures.

6.3 Open items
--------------

The following items of section 4 stand in release 1.1: the static IR
drop at the top (0.963% against the 1% share, r15), the missing capture
mode and test patterns, the setup loss of detailed route on the
interleaver FIFO's bank 3, the top's cell count against the plan, the
slip-buffer check and the surviving mutants, and the final stage's own
timing report (STA-1650). The following are new.

- The tree stage's hold repair, in a session of both corners, puts
  delay cells on five ``s_axi_rdata`` ports whose hold sign-off reads
  above +1.2 ns with them. The last round now drives those ports with a
  buf_8, and the delay cells stay.
- The stricter reading of the kit's antenna deck marks three top gates
  in the GDS of r15's second build: two at cumulative ratios of 200.29
  and 200.50 against 200, on nets that no partition drives, and the
  delay cell ``hold7012`` at 233, on a net from a partition output whose
  only diode stands beside another gate. The kit's own deck and
  sign-off pass. The last round passed over every such net that had any
  diode; the flow after the candidate sets a diode beside each gate that
  has none within 10 um (run r15, section 9).
- The partition's ``test_mode`` input drives no cell, because the
  partition has no clock gate, so its abstract gives it no gate area.

6.4 State
---------

Release 1.1 is not made. Run r16 started its release run at commit
9350321, and its build folder did not survive. Main has since gained
the datapath mends of the design review's rows C1 to C5 and C7 to C9,
which change the RTL of both levels. Main's RTL is laid out and gives
SIGNOFF PASS at both levels in run r21 (commit b920a36; the README gives
its figures), so the next release can be made at a commit that holds
those mends, by the commands of section 5 from an empty build folder.

6.5 Rebuilding 1.0 and 1.1
--------------------------

Release 1.0 is rebuilt from a fresh clone of commit 2a5090c, and
release 1.1 will be built from a fresh clone of its release commit,
with the commands of section 5. The two
commits read the same tools and kit, and their runs take about the
same time.

