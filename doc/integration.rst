=============================
Dapaong-FRM integration notes
=============================

Dapaong-FRM is delivered as one hard block, ``frm_top``, in IHP SG13G2
at 133 MHz. It frames 36 DS3 or E3 tributaries from the line interface,
sends them as mapped frames on the credit-based add bus to the SONET
multiplexer, passes the line cards' drop bus through on its own clock,
and is configured over AXI4-Lite. It holds four instances of the
hardened partition ``frm_part`` with nine channels each, two counter
macros and the top's own logic, all on one supply. The function is
given in the specification and the ports and registers in the interface
document.


1. Deliverables
===============

The hand-off views are collected in one folder, ``build/handoff/``, by
``make handoff``, which builds the partition and the top through every
stage of a clean checkout first. ``make handoff HANDOFF_READY=`` takes
the results that ``build/`` already holds. The target fails when an input
is missing. A generated ``README.txt`` in the folder lists each file. LEVEL
stands for ``frm_part`` or ``frm_top``, MODE for ``func``, ``mbist`` or
``shift`` and CORNER for ``slow``, ``typ`` or ``fast``. The following
table gives each view and where the flow writes it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - Written to
     - Hand-off name
   * - Filled and merged top GDS, four partition instances
     - ``build/frm_top/final/frm_top_filled.gds``
     - ``frm_top_filled.gds``
   * - Partition GDS, as merged into the top
     - ``build/frm_part/views/frm_part.gds``
     - ``frm_part.gds``
   * - LEF, one for each level
     - ``build/LEVEL/views/LEVEL.lef``
     - ``LEVEL.lef``
   * - Liberty at each corner, one session per corner, from an SDC
       without driving cells
     - ``build/LEVEL/views/LEVEL_CORNER.lib``
     - ``LEVEL_CORNER.lib``
   * - Final netlist, scan-stitched, with every instance
     - ``build/LEVEL/final/LEVEL.v``
     - ``LEVEL.v``
   * - Final netlist without fill, decap and antenna diodes
     - written from ``build/LEVEL/final/LEVEL.odb``
     - ``LEVEL_no_physical.v``
   * - SPEF at each corner, for every mode
     - ``build/LEVEL/final/LEVEL_func_CORNER.spef``
     - ``LEVEL_CORNER.spef``
   * - SDC of each mode
     - ``constraints/LEVEL.sdc``, with the mode set
     - ``LEVEL_MODE.sdc``
   * - Spare-cell map of both levels in the top's coordinates
     - ``build/LEVEL/final/spare_cells.txt``, each partition's through
       its instance's placement
     - ``frm_top_spare_cells.txt``

The spare-cell map lists every spare cell of the top and of the four
partition instances with its group, hierarchical instance name, cell,
lower-left corner and orientation in the top, and the net on each input,
for metal ECOs. Each partition instance's origin and orientation are
read from the top's final database. A metal-only change takes the
nearest group's cells from the map, disconnects their inputs from the
tie nets that the map names, connects them to the nets of the change,
and routes only the changed nets on the routed database, so that the
base layers stay as they are. The four partition instances share one
layout, so a change to a partition's spares is made once in
``frm_part`` and appears in all four instances; the map lists each
instance's copy so that the change can be placed where all four have
room. The SPEF is the kit's nominal
extraction with every capacitance scaled for its corner (1.12 at slow,
1.0 at typical and 0.88 at fast), as sign-off scales its own extraction.
The extraction does not depend on the mode, so one file for each corner
serves all three, and the target fails if the modes' files differ. The
SPEF names the antenna diodes' pins, so timing reads the full netlist.
Each mode's SDC is the level's file of section 5 with ``SIGNOFF_MODE``
and ``clock_tree_built`` set at its head. The state of each view's
checks is in section 6.


2. Instantiating frm_top
========================

2.1 Clocks
----------

``core_clk`` clocks the ingress lanes, the add bus and the test ports at
speed, and the line interface and the multiplexer must run on it. ``thru_clk`` is asynchronous to it and serves the through bus
alone. Every port budget counts from the mean arrival of its clock at
the block's own registers, so the chip's clock tree must bring the
registers on the other side of each port to that arrival.

The AXI4-Lite clock is ``core_clk`` divided by two inside the block, and
its phase cannot be known outside (finding R1 of the design review). It
is forwarded on the output ``s_axi_aclk``, and the AXI4-Lite master must
be clocked from that pin alone, never from ``core_clk``. The ``s_axi_``
budgets of interface section 1.3 are measured at that pin, and the
master's own insertion delay from the pin counts within them. The clock
is high for a quarter of its period (specification section 2.1), and the
master must use its rising edge only.

``s_axi_aclk`` keeps running through a reset of ``core_rst_n`` or of
``s_axi_aresetn`` alone, and it stops only while both pins are low. A
master whose reset is synchronous to its clock must therefore be reset
while at least one of the two pins is high. With ``test_mode`` high,
``s_axi_aclk`` carries ``core_clk``.

2.2 Resets
----------

``core_rst_n``, ``s_axi_aresetn`` and ``thru_rst_n`` are active low and
may change at any time, because each passes a two-stage synchronizer of
its own domain inside the block. Their minimum lengths and the effect of
each one alone are given in specification section 2.3. At power-up,
``core_clk`` and ``thru_clk`` must run before the pins are released,
because every release is taken through its domain's clock. Holding
``core_rst_n`` and ``s_axi_aresetn`` low together clears both domains
at once, and ``s_axi_aclk`` starts again soon after the first of them
rises (specification section 2.3). The pins may be released in any
order.

After a core reset, AWREADY, WREADY and ARREADY stay low until
STATUS.CORE_READY is 1, and the master's first request waits. The
outcome of a request that a reset meets is given in interface section 6.

2.3 Ingress
-----------

Each of the four ingress lanes feeds one partition. Two bytes of one
channel on one lane must be at least five cycles apart. A closer byte is
counted as a spacing violation and makes its channel frame again
(specification section 3.2).

2.4 Add bus
-----------

The multiplexer must keep the credit rules of interface section 3.2. In
short, it must do the following:

- drive ``add_accept`` low while it is in reset,
- whenever ``add_ready`` and ``add_accept`` become both high, whichever
  rose last, grant one credit for each free place in its buffer, one
  ``add_credit`` pulse per cycle, and after that one credit for each
  word that it drains,
- forget its grants when it samples ``add_ready`` low, and hold at most
  63 words,
- ignore ``add_valid`` in the first cycle with ``add_accept`` low and in
  the cycle after. Words sent in those cycles are lost and are not sent
  again.

A credit given in cycle n carries a word in cycle n + 3 at the earliest,
and a word leaves at the earliest six cycles after its last byte leaves
its partition (interface sections 3.1 and 3.2). Both figures include the
FIFO's read stage, which was added after run r10 and lengthened each by
one cycle.

``add_ready`` falls after every memory BIST run as well as in a core
reset, and the credits then restart by the same rule. The multiplexer must
drain the full load of specification section 4.1 on average, or the
interleaver's word FIFO overflows and sets STATUS.ILV_DROP. Every word
with ``add_sof`` starts a new frame (interface section 3.1).

``add_frame`` is a one-cycle pulse every 125 us on ``core_clk``, and it
starts the frames of all 36 channels. A pulse that comes before the
mapper has finished its frames cuts them short (specification section
3.11).

2.5 Through bus
---------------

``thru_out_data`` is ``thru_in_data`` two ``thru_clk`` edges later. It
is zero from the assertion of ``thru_rst_n`` until new data has passed
both stages. The bus has no crossing into the other domains.


3. Physical integration
=======================

3.1 Die and pins
----------------

As built in run r07, the die is 2,926.6 um by 2,472.1 um, and
specification section 5.4 derives its size. The block's signals use
Metal1 to Metal5 and its grid uses TopMetal1 and TopMetal2 over the
whole core, and chip signals are routed around it. The following table gives the pin sides.
The centre line is the vertical centre line of the die, in the middle
of the channel between the partitions.

======= ================================================ ========= ==============================
Edge    Ports                                            Layer     Place
======= ================================================ ========= ==============================
north   ``ing_``, ``core_clk``, ``core_rst_n``           Metal4    160 um west to 40 um east of
                                                                   the centre line
north   ``s_axi_``, with ``s_axi_aclk`` and              Metal4    40 um to 400 um east of the
        ``s_axi_aresetn``                                          centre line
south   ``add_``, ``scan_in``, ``scan_out``,             Metal4    within 200 um of the centre
        ``scan_en``, ``test_mode``                                 line
west    ``thru_in_data``, ``thru_clk``, ``thru_rst_n``   Metal3    along the spine
east    ``thru_out_data``                                Metal3    along the spine
======= ================================================ ========= ==============================

3.2 Power
---------

The block has one supply, ``VDD`` and ``VSS``. The macros' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins are joined to them inside each level.
The top's supply pins are its TopMetal2 core ring and straps, and the
chip feeds each rail at five TopMetal2 tap points on the north and
south edges of the core ring, placed as specification section 6 gives.

The static IR limit holds for a supply fed at these taps, and it is
shared as 0.6% inside a partition and 1.0% in the top at full load
(specification section 6). The whole limit is spent between the taps
and the cells, so the chip's grid must hold the nominal supply at the
taps. A chip TopMetal2 wire wider than
5 um that runs beside the ring for over 50 um must keep 5 um from it
(TM2.bR).


3.3 Antennas
------------

Each level's abstract gives every signal pin its antenna figures on the
pin's own layer, in the form of the kit's SRAM abstracts. An input pin
carries ``ANTENNAGATEAREA`` (oxide model ``OXIDE1``), the gate area of
every cell input that its net reaches inside the block. Every pin that
has a driver or a diode inside carries ``ANTENNADIFFAREA``, the
diffusion area of the net's drivers and antenna diodes. Every input of
both levels has an antenna diode on its net, so inputs carry both
figures. A
chip-level antenna check therefore counts the block's gates on a chip
net that enters it, and gives the net the credit of the block's diode
or driver. The following table gives the pins of each abstract.

======== =========== ================= =====================
Level    Signal pins With gate area    With diffusion area
======== =========== ================= =====================
frm_part 148         47 of 48 inputs   148
frm_top  486         245 of 269 inputs 486
======== =========== ================= =====================

The inputs without a gate load are the partition's ``test_mode``,
because the partition has no clock gate, and at the top the 24
AXI4-Lite bits that no register reads (``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]`` and ``s_axi_wdata[31:12]``), each of which reaches
only its diode. The counts are those of run r15. The figures are written from the final
database when the views are made (``flow/scripts/abstract_antenna.tcl``),
and ``make abstract-antenna-part`` and ``abstract-antenna-top`` sum one
input and one output pin of each abstract again from the kit's cell LEFs.
The abstracts give no partial metal area. The metal inside each block
was checked at that block's own level, and the installed OpenROAD's
antenna check reads none from a block pin. A checker that adds a pin's
inside metal to the chip's wire would need it.

4. Test
=======

The block has 62 scan chains on the south edge, shifted at 25 MHz.
Chains 0 to 47 pass straight from the top's ports into the partitions,
chains 48 to 60 hold the top's ``core_clk`` registers, including the
AXI4-Lite ones, and chain 61 holds the ``thru_clk`` registers
(specification section 7). The following table gives the chain lengths
as stitched at global placement, where each level writes every chain's
length and last flip-flop to ``build/LEVEL/gpl/scan_chains.rpt``.

============ ================ ================== ==========================
Chains       Clock            Flip-flops         Source
============ ================ ================== ==========================
0 to 47      ``core_clk``     318 (319 in chain  3,817 in each partition
             (partition)      12k+5)
48 to 60     ``core_clk``     459 or 460         5,973 in the top
61           ``thru_clk``     146                the through-bus stages
============ ================ ================== ==========================

One load therefore takes 460 shift cycles. The spare flip-flops of the
spare-cell groups are in no chain.

``scan_en`` and ``test_mode`` are high throughout the shift, and low in
functional use. ``core_clk`` and ``thru_clk`` both pulse with the shift
period. ``test_mode`` opens every clock gate and
replaces the output of every reset synchronizer by its raw pin
(specification section 2.4). The reset pins then act at once, and the
tester must hold them high except while it tests them.

Memory BIST is started from AXI4-Lite by writing 1 to
CONTROL.BIST_START. It runs on ``core_clk`` over all 14 macros, stops
the traffic first, and at its end initializes every channel again and
clears the counters. Software polls STATUS.BIST_DONE and reads the pass
bits from BIST_RESULT (interface section 5.3). The length of a run is
given in specification section 4.5.


5. Timing constraints
=====================

Each level has one SDC for all three modes, chosen by the environment
variable ``SIGNOFF_MODE`` (``func`` when it is not set). The following
table gives what each mode holds by case analysis and which clocks it
defines.

======= ============================================= ===============================================
Mode    Case analysis                                 Clocks
======= ============================================= ===============================================
func    ``scan_en`` and ``test_mode`` at 0            ``core_clk``, ``axi_clk`` on the divider's gate,
                                                      ``s_axi_aclk`` on its port, ``thru_clk``
mbist   as ``func``, and the output of every register as ``func``
        that drives a macro ``BIST_EN`` pin at 1
shift   ``scan_en`` and ``test_mode`` at 1            ``core_clk`` and ``thru_clk`` at 40 ns,
                                                      ``s_axi_aclk`` generated from ``core_clk``
======= ============================================= ===============================================

The resets are never held by case analysis. The reset pins reach only
the first synchronizer stages at speed, so they are bounded to one core
period (half the shift period in ``shift``) without a hold check. The
partition's ``core_rst_n`` is timed as an input, with recovery and
removal. The port budgets, uncertainty, derates, drivers and loads are
those of specification section 8 and interface sections 1 and 2.

The files find the divider's clock gate from ``s_axi_aclk`` and the BIST
select registers from the macros' ``BIST_EN`` pins, and they apply to
every netlist of the block without instance names. Both files take
the procedure ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``, which a
chip-level session must also load. After the clock tree is built,
``clock_tree_built`` is set to 1 and the file is read again, so that the
clocks are propagated and the port delays follow the built tree.

The hand-off files of each mode (section 1) set the mode and
``clock_tree_built`` themselves. They are read after the netlist and
SPEF, as sign-off reads its files, because each port delay takes as its
reference the register nearest the mean clock arrival of the loaded
layout. On the databases of run r10, sessions that read only hand-off
files (the LEFs, the slow Liberty, the full netlist, the slow SPEF and
one mode's SDC) found every name in each file and gave the slow-corner
setup slack that sign-off reports: -1.913 ns at the top in ``func`` and
``mbist`` (282.4 ns in all) and +0.142 ns in the partition.


6. Status and known limits
==========================

Both levels are signed off in release 1.0 (run r13): one ``make
signoff`` from an empty build folder gave SIGNOFF PASS for ``frm_part``
and ``frm_top``, every own check passed, whole-chip flat timing is met
in every mode at slow and fast, and ``signoff run --release`` passed at
both levels. The release notes give the open items. The following limits
stand:

- Static IR drop at the top is within its 1% share (0.963% on the worse
  rail, r13), with little room left.
- No capture mode is constrained and no test patterns are delivered.
  Only the shift is timed and simulated.
- Sixteen top-level buffers fed by partition outputs have no antenna
  diode on their input nets. Sign-off's antenna and DRC checks pass, but
  a stricter reading of the kit's antenna deck, which credits no driver
  or diode that only a higher metal joins, gives them cumulative ratios
  of 212 to 1,131 against 200 (r13). A chip-level antenna check of
  the merged GDS will show them if it reads the deck that way. The flow
  after release 1.0 sets a diode beside each of those gates, which
  cleared them in run r14.

The following table gives what was run on each hand-off view.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Checks run
   * - Filled, merged top GDS
     - sign-off DRC, LVS, antennas and density on the GDS; the project's
       TopMetal2 spacing check (r13); the kit's antenna deck and a
       stricter reading of it (r13)
   * - Netlists
     - sign-off equivalence against the RTL (scan_en at 0), gate-level
       bench runs and memory BIST of all 14 macros (r13, r17, r18, r20,
       r21);
       the four-state reset check (r13, r17, r20, r21; r18's netlists failed
       on ``scan_out``, design review row C9); the scan shift through
       every chain, which ``make signoff`` runs on these netlists (r17,
       r18, r20, r21; in r13 it shifted netlists written at detailed
       placement); the netlists
       without physical cells were linked and timed only
   * - LEF abstracts and Liberty views
     - the top's sign-off timing reads the partition's views; flat timing
       of both netlists with SPEF checks them (r13). The top's own views
       were not read by another tool.
   * - SPEF
     - read by sign-off's and the flat check's timing at slow and fast;
       typical was not timed
   * - SDC of each mode
     - read by sign-off in every mode at every corner
   * - Spare-cell map
     - matched against the top's database and the merged GDS when the
       folder was first built on r10's results; built again from r13's
       in 10 s; not used for an ECO
