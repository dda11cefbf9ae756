# Dapaong-FRM

Dapaong-FRM frames DS3 and E3 tributaries and maps them into STS-1 payload
envelopes (DS3) or TU-3 (E3) for the SONET multiplexer of an access
multiplexer. It is built in IHP SG13G2 at 133 MHz as one top level,
`frm_top`, holding four instances of one hardened partition, `frm_part`,
with fourteen SRAM macros. Each partition serves `CHANNELS` = 9
time-sliced tributaries (36 in all, set at the trial synthesis), hunts
DS3 M-frames and G.751 frames at all eight bit offsets, monitors parity,
FEAC and alarms, buffers each channel against SONET timing and maps it
with stuff control from the buffer fill. The top holds the AXI4-Lite
register file, the error counters, the credit-based add-bus interleaver,
the 72-bit through bus and the memory BIST controller.

![frm_top final layout, run r12](runs/images/r12_top_final.png)

Both levels pass their whole sign-off runs on run r12's build: the
partition gives SIGNOFF PASS (r06, and again in r09 to r12 on the same
RTL and scripts) and the top gives SIGNOFF PASS (31 passed, r12, with
its recorded figures). The design is **not yet signed off by the
project's own definition**, because `make signoff` has not given SIGNOFF
PASS at both levels in one invocation from an empty build folder. In run r12
`make signoff` ran once in a fresh clone of commit 8efdd59 whose build
folder held the r10 partition, which its first step found up to date.
It rebuilt the top from synthesis to its merged, filled GDS and views,
ran both sign-off runs and every own check, and every own check passed.
The top's run passed 30 checks and was left OPEN on `record`, which
needs the top's row in runs/signoff.csv. A second run of the top with
`--record` on the same build wrote that row, passing the same 30 checks
and failing `record` only on the pending row that asked for it. With the row
committed and signoff/pending empty, a third whole run of the top on the
same build gave SIGNOFF PASS. The RTL is that of commit e25ef43 except the
interleaver, whose FIFO read gained a register stage after r10
(specification sections 4.1 and 10.1, design review rows A1 to A3); the
partition's RTL is unchanged. Figures below name the run that made
them. Commits after 8efdd59 change documents, the bench, the picture
script and the records; the bench changes ran in the top's sign-off
groups in CI, not in r12.

Still open: `make signoff` from an empty build folder at both levels in
one invocation; the top's flow still renames OpenROAD's `repair_timing`
to keep the core_clk and axi_clk crossings out of repair in sessions of
two corners (runs/r11_top_timing_closure.rst, section 7); and release
1.0 (`signoff run --release` at both levels and the release notes).
Closed in this state: the top's setup, slew and capacitance, antenna,
DRC, decap and flat-timing misses of r10, memory BIST on the final
netlists and the hand-off folder.

## Targets

The following table gives the specification's targets against the
measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, partition | 7.5188 ns, no negative slack | setup +0.142 ns, hold +0.083 ns (fast), every mode | r06, r12 sign-off |
| Core clock at slow, top | 7.5188 ns, no negative slack | setup +0.325 ns in func and mbist; hold +0.041 ns at fast | r12 sign-off |
| Flat timing of the whole chip | no negative slack | setup +0.026 ns, hold +0.041 ns (fast), every mode at slow and fast | r12 |
| Partition cells (no buffers, ties) | 17,000 planned, 34,000 ceiling | 17,870 (synthesized 19,613 with buffers) | r04, r06 |
| Top own cells (no buffers, ties) | 13,000 planned, 26,000 ceiling | 20,163 (22,290 with buffers) | r12 |
| Partition utilization, aspect | 52%, 1.5:1 | 52.25% placed, 58.61% final; 1.500 | r04, r06 |
| Channels between partitions | at most 60 um | 60.00 um | r04, r12 |
| Scan chains | about 500 flip-flops at most | partition 318 to 319, top 459 or 460, thru chain 146 | r04, r07 |
| Egress load, all channels DS3 | at most 60%, 4.65 to 5.0% a channel | 42.388%, 4.71% a channel | bench, workload |
| Mean DS3 acquisition | under 24,280 bits | 16,431 bits | bench, acquire |
| Repeating payload 0xFFFF0000 | frames within 1,060,000 bits | 918,544 to 1,004,224 bits | bench, pattern |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 90%, 95% with the bench's slip first-read check; 86.7%, 95% in r12's run, whose bench predates it | bench at commit e656484, r12 sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 control | 93.3%, 80% | r12 sign-off |
| Coverage, lines and branches | 90% each | partition 99.15%, 98.74%; top 98.64%, 97.42% | r12 sign-off |
| Static IR drop at full load | 0.6% partition, 1.0% top | partition 0.287% (VDD), 0.082% (VSS); top 0.963% (worst rail) | r06, r12 sign-off |
| Spare cells | 1.5% of cell area, every flop within 150 um | partition 2.06%, 123.6 um; top 1.54%, 122.2 um | r08, r12 |
| Decap | 60% of the row space left after routing | partition 75.2%; top 72.3% | r08, r12 |
| DRC, LVS, antennas | clean | clean at both levels | r06, r12 sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | none under 5 um over 50 um in the top's final GDS (305 lines wider than 5 um) | r12 |
| Slew, capacitance, fanout | the kit's limits | met at both levels | r06, r12 sign-off |
| Memory BIST on the final netlists | all 14 macros pass | 14 of 14 from a random state and from reset; a stuck bit in one macro fails that macro alone | r12 |
| Power, full load | | partition 49.27 mW; whole chip 241.22 mW | r06, r12 sign-off |

## Status

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written (doc/); the add-bus read stage reviewed (rows A1 to A3) |
| RTL | partition frozen at commit e25ef43; the top's interleaver changed after r10 (read stage, specification section 10.1) |
| Testbench, 12 runs | all pass on the RTL and on the netlists, about 30 s of simulation |
| Mutants and coverage | in CI, both levels above their bars |
| Four-state reset check, scan shift, memory BIST on the final netlists | pass (r12) |
| Partition | routed, filled, streamed, views written; SIGNOFF PASS (r06, r09 to r12) |
| Top | routed, repaired in two rounds, filled, merged GDS streamed, views written; SIGNOFF PASS (31 passed) on r12's build after its figures were recorded |
| Flat timing, TM2.bR, spares, decap checks | each seen to fail on a bad input; all pass (r12) |
| `make signoff` | run once in a fresh clone (r12) whose build folder held the r10 partition; the table of steps is in runs/r12_top_signoff.rst. Not yet run from an empty build folder at both levels in one invocation |
| `make handoff` | builds the hand-off folder from r12's results in 12 s (doc/integration.rst section 1); release 1.0 is not made |

signoff/pending is empty. The SDCs set no
clock-path slew limit, so the project's own clock-slew check has nothing
to judge. Sign-off's own clock checks pass at both levels.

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
| `make bist-netlist test-bist-netlist` | memory BIST on the final netlists from a random state and from reset, and the same with one macro's bit stuck |
| `make test-checks` | each of those checks run on its bad input |
| `make bench mutants coverage` | the bench's runs, mutants and coverage through `signoff` |
| `make signoff` | both levels rebuilt to GDS, both sign-off runs whole, then every own check |

Documents: doc/specification.rst (the plan), doc/interface.rst,
doc/integration.rst, doc/design_review.rst. Runs: runs/README.rst.
