# Dapaong-FRM

Dapaong-FRM frames DS3 and E3 tributaries and maps them into STS-1 payload
envelopes (DS3) or TU-3 (E3) for the SONET multiplexer of an access
multiplexer, with the asynchronous mappings of Telcordia GR-253-CORE
(DS3) and ITU-T G.707 (E3). It is built in IHP SG13G2 at 133 MHz as one top level,
`frm_top`, holding four instances of one hardened partition, `frm_part`,
with fourteen SRAM macros. Each partition serves `CHANNELS` = 9
time-sliced tributaries (36 in all, set at the trial synthesis), hunts
DS3 M-frames and G.751 frames at all eight bit offsets, monitors parity,
FEAC and alarms, buffers each channel against SONET timing and maps it
with stuff control from the buffer fill. The top holds the AXI4-Lite
register file, the error counters, the credit-based add-bus interleaver,
the 72-bit through bus and the memory BIST controller.

![frm_top final layout, run r21](runs/images/r21_top_final.png)

## State

Release 1.0 is built from commit 2a5090c, and both levels are signed
off (run r13). doc/release.rst gives its hand-off, its open items and
how to rebuild it. Release 1.1, which closes release 1.0's open items in
the flow and the abstracts (doc/design_review.rst, rows B1 to B5), is
not made.

Main also mends seven datapath faults of the released RTL
(doc/design_review.rst, rows C1 to C5, C7 and C8), each with a testbench
check that failed before the mend, and the read-data registers that
failed the four-state check of the final netlists (row C9):

- The DS3 rows follow GR-253-CORE and the E3 subframes G.707
  (specification sections 3.12 and 3.13), with the C bits spread over
  the row and, for E3, S1 and S2 each announced by its own C bits.
- A stuff decision holds from its first C bit to its opportunity, so an
  S bit announced as data is 1 in the AIS after a loss of frame. An
  initialization sets the decisions to stuff (section 3.14).
- A frame pulse early in a slot rotation starts the new frame with idle
  slots, so a cut loses at most the bits of the unfinished word.
- After a core reset or BIST, a frame whose start the interleaver
  discarded is not sent, so every frame on the add bus starts with its
  `add_sof` word.
- A region initialization ends within a stated bound under full-rate
  ingress (specification section 4.6): the hunt context is cleared by
  the channel's first lap, and the slip macros clear their channels in
  turn.
- A word that the interleaver's full FIFO drops ends its frame, so a
  frame whose `add_sof` word is dropped is not sent (section 4.1).
- The mapper drops every pass of a channel that is in flight when the
  channel is disabled or starts its initialization, so no byte of it
  leaves the partition afterwards and the first B3 covers only the
  bytes sent since initialization (section 3.11).
- The registers that load a macro's read data load it only in the cycle
  after a read of that port, so they keep their reset value until the
  port's first read.

`make signoff` shifts the final netlists through every chain and runs
the kit's extra DRC rules on both levels' GDS. Main's RTL is laid out
and signed off at both levels in run r21 (runs/r21_slew_repair.rst), at
commit b920a36, whose build inputs are those of main: SIGNOFF PASS
frm_part (30 passed) and SIGNOFF PASS frm_top (31 passed), DRC with the
kit's extra rules included at both levels, and every own check of
`make signoff` passed, the four-state check, the memory BIST and the
scan shift of the final netlists among them. r21 restarted r20's build
folder (runs/r20_main_layout.rst), made from synthesis at commit 00fd3c6
with the same RTL, from the stages whose inputs changed: the
partition's first repair round, where the weak-driver step now finds
bus pins and buffers the BIST address nets of the hunt macro in front
of the macro (commit a9ae539), and the top's clock tree. The steps of
`make signoff` were run side by side by a script rather than as one
`make signoff`, and no single `make signoff` from an empty build folder
has yet run on main, which is the run that counts for the design to be
signed off. No ECO script or patch is tied to one layout: every
repair round is a stage of the flow that make runs.

## Targets

The following table gives the specification's targets against the
measured results. Rows of both levels come from run r21 (commit
b920a36, the RTL and flow of main), and other rows from the run that
each row names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, partition | 7.5188 ns, no negative slack | setup +0.252 ns, hold +0.082 ns (fast), every mode | r21 sign-off |
| Core clock at slow, top | 7.5188 ns, no negative slack | setup +0.296 ns; hold +0.049 ns at fast | r21 sign-off |
| Flat timing of the whole chip | no negative slack | setup +0.252 ns, hold +0.049 ns (fast), every mode at slow and fast | r21 |
| Partition cells (no buffers, ties) | 17,000 planned, 34,000 ceiling | 18,781 (synthesized 20,609 with buffers) | r21 sign-off |
| Top own cells (no buffers, ties) | 13,000 planned, 26,000 ceiling | 21,448 (23,809 with buffers) | r21 sign-off |
| Partition utilization, aspect | 52%, 1.5:1 | 52.25% placed, 59.46% final; 1.500 | r04, r21 |
| Channels between partitions | at most 60 um | 60.00 um | r04, r13 |
| Scan chains | about 500 flip-flops at most | partition 318 to 319, top 459 or 460, thru chain 146 | r04, r07 |
| Egress load, all channels DS3 | at most 60%, 4.65 to 5.0% a channel | 42.388%, 4.71% a channel | r21 sign-off (bench, workload) |
| Mean DS3 acquisition | under 24,280 bits | 16,431 bits | r21 sign-off (bench, acquire) |
| Repeating payload 0xFFFF0000 | frames within 1,060,000 bits | 918,544 to 1,004,224 bits | bench, pattern |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 86.7%, 95% | r21 sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 control | 86.7%, 70% | r21 sign-off |
| Coverage, lines and branches | 90% each | partition 99.04%, 98.69%; top 98.49%, 97.39% | r21 sign-off |
| Static IR drop at full load | 0.6% partition, 1.0% top | partition 0.154%; top 0.945% (worst rail) | r21 sign-off |
| Spare cells | 1.5% of cell area, every flop within 150 um | partition 1.94%, 122.2 um; top 1.57%, 124.2 um | r21 |
| Decap | 60% of the row space left after routing | partition 75.1%; top 68.9% | r21 |
| DRC, LVS, antennas | clean, with the kit's extra rules | partition: DRC with the extra rules, LVS and antennas clean; top: DRC with the extra rules, LVS and antennas clean | r21 sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | none under 5 um over 50 um in the top's final GDS (305 lines wider than 5 um) | r21 |
| Slew, capacitance, fanout | the kit's limits | met at both levels; worst slew at slow 0.568 ns (partition, `u_slip_ram1` BIST address pin) and 0.404 ns (top) against 0.5952 ns | r21 sign-off |
| Memory BIST on the final netlists | all 14 macros pass | 14 of 14 from a random state and from reset | r21 |
| Scan shift through every chain of the final netlists | every chain its stitched length | every chain of both final netlists (12 and 62 chains) | r21 |
| Clock gating throughout | each register group with a shared enable behind a clock gate | miss: only the top's interleaver and AXI divider are gated. The partitions' flip-flops (3,845 each), mostly per-channel state written only in its channel's slot, are clocked in every cycle. Gating them changes every partition unit and the partition's clock tree, and is not in this layout | r21 |
| Power, full load | | partition 49.93 mW; whole chip 243.62 mW | r21 sign-off |

## Status

| Item | State |
|---|---|
| Release 1.0 | commit 2a5090c, run r13: `make signoff` from an empty build folder, SIGNOFF PASS at both levels, every own check passed; `make handoff`; `signoff run --release` SIGNOFF PASS at both levels |
| Release 1.1 | not made; its changes are on main (antenna figures in both abstracts, the top's flow in named steps, `s_axi_aclk` constrained at placement, the bench's multiplexer, the diodes behind partition outputs and the output-port buffers) |
| Datapath mends | on main, with their checks in the testbench (rows C1 to C5, C7 and C8 of the design review) and the read-data registers of row C9, laid out in r20 and signed off in r21 |
| Layout | run r21 at commit b920a36, on r20's stages from synthesis (commit 00fd3c6, the same RTL), restarted at the partition's first repair round and the top's clock tree: SIGNOFF PASS frm_part (30 passed), SIGNOFF PASS frm_top (31 passed); every own check of `make signoff` passed |
| Testbench, 12 runs | all pass on main's RTL at seed 1 (r21 sign-off runs, and with the slip records appended by assignment in CI); test=reconfig passes at seeds 2 to 16 but 15 (known weakness) |
| Mutants and coverage | in CI and in both sign-off runs; the partition's draw catches 26 of 30 |
| Four-state reset check | passes on main's RTL (CI, r21) and on r21's final netlists of both levels |
| Open | clock gating in the partitions; release 1.1; the rest is listed in doc/release.rst, sections 4 and 6.3 |
| Known weaknesses | the E3 subframe layout was typed from a reproduction of the G.707 figure, not from the Recommendation itself; the spacing-violation rewrite under full-rate ingress is stated (five cycles) but not tested; the top's last round moved 155 delay cells fed by partition outputs 3.8 to 141.7 um to sit beside their diodes (r20 and r21), and 21 gates too wide for the move keep a diode that may stand farther than 10 um; the partition's static drop moved between 0.154% and 0.574% over r13, r17, r18 and r20 with the same grid, untraced; test=reconfig fails at seed 15 (the test marks a channel disabled before its write completes) on the RTL before and after the mends of rows C7 to C9, not traced (runs/r20_main_layout.rst, section 6); the top's control mutant draw read 70% in r20 and r21, at its bar, against 85% in r18b |

The project has no signoff/pending list: nothing of either level's
sign-off is open. The SDCs set no clock-path slew limit, so the
project's own clock-slew check has nothing to judge.

## Use

The project needs the installed `signoff` command (the project's
sign-off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`.

The test command is `make ci`. It runs the sign-off groups lock, design,
bench, mutants and coverage at both levels, the four-state reset check,
the flow of `frm_part` through global placement, `signoff run --early` at
both levels and the floorplan and scan checks with their self-test, and
ends with a line `N passed, N failed`. `.ci/run` installs what is missing
and calls it.

| Command | Result |
|---|---|
| `make place-part place-top` | both levels synthesized and placed under build/ |
| `make cts-part route-part finish-part gds-part views-part` | the partition's tree, routes, repair, final database, GDS and views |
| `make cts-top route-top finish-top gds-top views-top` | the top's tree, routes, repair, final database, merged GDS and views |
| `make handoff` | the hand-off folder build/handoff of both levels, with a README.txt of its files; `HANDOFF_READY=` builds it from the results in build/ |
| `make check-floorplan check-floorplan-top` | floorplan and scan targets |
| `make scan-shift test-scan-shift` | shift simulation through every chain, and its self-test |
| `make flat-timing tm2-spacing-top spares-part decap-part` (and the -top forms) | the project's own final-layout checks |
| `make abstract-antenna-part abstract-antenna-top test-abstract-antenna` | the abstracts' antenna figures of one input and one output pin summed again from the kit's cell LEFs, and the same with one gate load dropped |
| `make bist-netlist test-bist-netlist` | memory BIST on the final netlists from a random state and from reset, and the same with one macro's bit stuck |
| `make test-checks` | each of those checks run on its bad input |
| `make bench mutants coverage` | the bench's runs, mutants and coverage through `signoff` |
| `make signoff` | both levels rebuilt to GDS, both sign-off runs whole, then every own check (both builds took 172 minutes on eight threads in r17) |

Documents: doc/specification.rst (the plan), doc/interface.rst,
doc/integration.rst, doc/design_review.rst, doc/release.rst. Runs:
runs/README.rst.
