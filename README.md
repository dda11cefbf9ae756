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

![frm_top final layout, run r18b](runs/images/r18_top_final.png)

## State

Release 1.0 is built from commit 2a5090c, and both levels are signed
off (run r13). doc/release.rst gives its hand-off, its open items and
how to rebuild it. Release 1.1, which closes release 1.0's open items in
the flow and the abstracts (doc/design_review.rst, rows B1 to B5), is
not made.

Main also mends five datapath faults of the released RTL
(doc/design_review.rst, rows C1 to C5), each with a testbench check that
failed before the mend:

- The DS3 rows follow GR-253-CORE and the E3 subframes G.707
  (specification sections 3.12 and 3.13), with the C bits spread over
  the row and, for E3, S1 and S2 each announced by its own C bits.
- A stuff decision holds from its first C bit to its opportunity, so an
  S bit announced as data is 1 in the AIS after a loss of frame.
- A frame pulse early in a slot rotation starts the new frame with idle
  slots, so a cut loses at most the bits of the unfinished word.
- After a core reset or BIST, a frame whose start the interleaver
  discarded is not sent, so every frame on the add bus starts with its
  `add_sof` word.
- A region initialization ends within a stated bound under full-rate
  ingress (specification section 4.6): the hunt context is cleared by
  the channel's first lap, and the slip macros clear their channels in
  turn.

`make signoff` shifts the final netlists through every chain and runs
the kit's extra DRC rules on both levels' GDS. Run r18
(runs/r18_main_layout.rst) laid out main's RTL. The partition is signed
off: SIGNOFF PASS frm_part (30 passed, the extra rules included) at
commit c562e0c, whose build inputs are those of main. The top's first
pass failed only its antenna check, on one net whose diode the last
repair round had set 27 um from its gate. Commit c0fa149 moves such a
gate beside its diode, and the top's last round and later stages were
run again at that commit (r18b): SIGNOFF PASS frm_top (31 passed, the
extra rules included). Every own check of `make signoff` passes at both
levels but the four-state check of the final netlists (status below).
No ECO script or patch is tied to one layout: every repair round,
c0fa149's included, is a stage of the flow that make runs.

## Targets

The following table gives the specification's targets against the
measured results. Partition rows come from run r18 (commit c562e0c),
top rows from its second pass r18b (commit c0fa149), and other rows
from the run that each row names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, partition | 7.5188 ns, no negative slack | setup +0.237 ns, hold +0.061 ns (fast), every mode | r18 sign-off |
| Core clock at slow, top | 7.5188 ns, no negative slack | setup +0.304 ns in func and mbist; hold +0.047 ns at fast | r18b sign-off |
| Flat timing of the whole chip | no negative slack | setup +0.030 ns, hold +0.047 ns (fast), every mode at slow and fast | r18b |
| Partition cells (no buffers, ties) | 17,000 planned, 34,000 ceiling | 18,150 (synthesized 19,939 with buffers) | r18 sign-off |
| Top own cells (no buffers, ties) | 13,000 planned, 26,000 ceiling | 20,244 (22,353 with buffers) | r18b sign-off |
| Partition utilization, aspect | 52%, 1.5:1 | 52.25% placed, 58.93% final; 1.500 | r04, r18 |
| Channels between partitions | at most 60 um | 60.00 um | r04, r13 |
| Scan chains | about 500 flip-flops at most | partition 318 to 319, top 459 or 460, thru chain 146 | r04, r07 |
| Egress load, all channels DS3 | at most 60%, 4.65 to 5.0% a channel | 42.388%, 4.71% a channel | r18 sign-off (bench, workload) |
| Mean DS3 acquisition | under 24,280 bits | 16,431 bits | r18 sign-off (bench, acquire) |
| Repeating payload 0xFFFF0000 | frames within 1,060,000 bits | 918,544 to 1,004,224 bits | bench, pattern |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 86.7%, 95% | r18 sign-off, CI at main |
| Mutants caught, top | 85% of 30, 70% of 20 control | 86.7%, 85% | r18b sign-off |
| Coverage, lines and branches | 90% each | partition 99.03%, 98.64%; top 98.56%, 97.42% | r18 sign-off, r18b sign-off |
| Static IR drop at full load | 0.6% partition, 1.0% top | partition 0.174%; top 0.981% (worst rail) | r18 sign-off, r18b sign-off |
| Spare cells | 1.5% of cell area, every flop within 150 um | partition 2.08%, 121.7 um; top 1.67%, 118.7 um | r18, r18b |
| Decap | 60% of the row space left after routing | partition 75.2%; top 69.3% | r18, r18b |
| DRC, LVS, antennas | clean, with the kit's extra rules | DRC with the extra rules, LVS and antennas clean at both levels | r18 sign-off, r18b sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | none under 5 um over 50 um in the top's final GDS (305 lines wider than 5 um) | r18b |
| Slew, capacitance, fanout | the kit's limits | met at both levels | r18 sign-off, r18b sign-off |
| Memory BIST on the final netlists | all 14 macros pass | 14 of 14 from a random state and from reset | r18b |
| Scan shift through every chain of the final netlists | every chain its stitched length | every chain of both final netlists (12 and 62 chains) | r18, r18b |
| Clock gating throughout | each register group with a shared enable behind a clock gate | miss: only the top's interleaver and AXI divider are gated. The partitions' flip-flops (3,839 each), mostly per-channel state written only in its channel's slot, are clocked in every cycle. Gating them changes every partition unit and the partition's clock tree, and is not in this layout | r18 |
| Power, full load | | partition 49.89 mW; whole chip 244.83 mW | r18 sign-off, r18b sign-off |

## Status

| Item | State |
|---|---|
| Release 1.0 | commit 2a5090c, run r13: `make signoff` from an empty build folder, SIGNOFF PASS at both levels, every own check passed; `make handoff`; `signoff run --release` SIGNOFF PASS at both levels |
| Release 1.1 | not made; its changes are on main (antenna figures in both abstracts, the top's flow in named steps, `s_axi_aclk` constrained at placement, the bench's multiplexer, the diodes behind partition outputs and the output-port buffers) |
| Datapath mends | on main, with their checks in the testbench (rows C1 to C5 of the design review), laid out in r18 |
| Layout | run r18: both levels of main's RTL built; partition SIGNOFF PASS (30 passed) at commit c562e0c; top first pass SIGNOFF FAIL on one antenna net (30 passed), mended by commit c0fa149; second pass r18b at commit c0fa149: SIGNOFF PASS (31 passed); every own check passes at both levels but the four-state check of the final netlists |
| Testbench, 12 runs | all pass on main's RTL, 26 to 33 s of simulation together (r18 sign-off runs, CI) |
| Mutants and coverage | in CI and in both sign-off runs; the partition's draw catches 26 of 30 since test=e3 checks the E3 S2 decision byte |
| Four-state reset check | passes on main's RTL (CI, r18); fails on r18's final netlists, where `scan_out` shows a BIST flop that loads the slip macro's unread output (runs/r18_main_layout.rst, section 7) |
| Open | the four-state check on the final netlists; clock gating in the partitions; release 1.1; the rest is listed in doc/release.rst, sections 4 and 6.3 |
| Known weaknesses | the E3 subframe layout was typed from a reproduction of the G.707 figure, not from the Recommendation itself; a word dropped at a full interleaver FIFO can still be a frame's `add_sof` word, and the rest of that frame then goes out without it; the spacing-violation rewrite under full-rate ingress is stated (five cycles) but not tested; the top's last round moved 165 delay cells fed by partition outputs up to 113 um to sit beside their diodes (r18b), and ten gates too wide for the move keep a diode that may stand farther than 10 um; the partition's static drop moved between 0.174% and 0.574% over r13, r17 and r18 with the same grid, untraced |

signoff/pending holds one row, under the project's own key reset_x:
the four-state check of the final netlists. The SDCs set
no clock-path slew limit, so the project's own clock-slew check has
nothing to judge.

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
