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

![frm_top final layout, run r10](runs/images/r10_top_final.png)

The design is **not signed off**. The partition is signed off: its whole
`signoff run` gives SIGNOFF PASS (r06, and again in r09, r10 and r11 on
the same RTL and scripts). In run r11 `make signoff` ran once in a fresh
clone whose build folder held the r10 partition, which its first step
found up to date. It rebuilt the top from synthesis to its merged,
filled GDS and views and ran both sign-off runs and every own check.
The top's sign-off run passed every check but `record` (SIGNOFF OPEN:
30 passed, open: record), which needs the top's row in runs/signoff.csv
from a run with `--record`. Among the own checks only whole-chip flat
timing failed, on one scan-data path into a partition (-0.062 ns).
Run r11 ran the scripts of commit 14682e1. The RTL is that of commit
e25ef43 except the interleaver, whose FIFO read gained a register stage
after r10 (specification sections 4.1 and 10.1, design review rows A1
to A3); the partition's RTL is unchanged. Figures below name the run
that made them.

## Targets

The following table gives the specification's targets against the
measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, partition | 7.5188 ns, no negative slack | setup +0.142 ns, hold +0.083 ns (fast), every mode | r06, r11 sign-off |
| Core clock at slow, top | 7.5188 ns, no negative slack | setup +0.313 ns in func and mbist, +14.262 ns in shift; hold +0.034 ns at fast | r11 sign-off |
| Flat timing of the whole chip | no negative slack | setup -0.062 ns at slow in func and mbist on one endpoint (u_part3/u_map/ram1_word[12]/SCD from scan_in[37]); hold met | r11 |
| Partition cells (no buffers, ties) | 17,000 planned, 34,000 ceiling | 17,870 (synthesized 19,613 with buffers) | r04, r06 |
| Top own cells (no buffers, ties) | 13,000 planned, 26,000 ceiling | 20,163 (22,290 with buffers) | r11 |
| Partition utilization, aspect | 52%, 1.5:1 | 52.25% placed, 58.61% final; 1.500 | r04, r06 |
| Channels between partitions | at most 60 um | 60.00 um | r04, r11 |
| Scan chains | about 500 flip-flops at most | partition 318 to 319, top 459 or 460, thru chain 146 | r04, r07 |
| Egress load, all channels DS3 | at most 60%, 4.65 to 5.0% a channel | 42.388%, 4.71% a channel | bench, workload |
| Mean DS3 acquisition | under 24,280 bits | 16,431 bits | bench, acquire |
| Repeating payload 0xFFFF0000 | frames within 1,060,000 bits | 918,544 to 1,004,224 bits | bench, pattern |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 90%, 95% | bench at commit e656484 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 93.3%, 80% | r11 sign-off |
| Coverage, lines and branches | 90% each | partition 99.15%, 98.74%; top 98.64%, 97.42% | r11 sign-off |
| Static IR drop at full load | 0.6% partition, 1.0% top | partition 0.287% (VDD), 0.082% (VSS); top 0.963% (worst rail) | r06, r11 sign-off |
| Spare cells | 1.5% of cell area, every flop within 150 um | partition 2.06%, 123.6 um; top 1.55%, 122.2 um | r08, r11 |
| Decap | 60% of the row space left after routing | partition 75.2%; top 72.0% | r08, r11 |
| DRC, LVS, antennas | clean | clean at both levels | r06, r11 sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | none under 5 um over 50 um in the top's final GDS (305 lines wider than 5 um) | r11 |
| Slew, capacitance, fanout | the kit's limits | met at both levels | r06, r11 sign-off |
| Memory BIST on the final netlists | all 14 macros pass | 14 of 14 from a random state and from reset; a stuck bit in one macro fails that macro alone | r11 |
| Power, full load | | partition 49.27 mW; whole chip 241.17 mW | r06, r11 sign-off |

## Status

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written (doc/); the add-bus read stage reviewed (rows A1 to A3) |
| RTL | partition frozen at commit e25ef43; the top's interleaver changed after r10 (read stage, specification section 10.1) |
| Testbench, 12 runs | all pass on the RTL and on the netlists, about 30 s of simulation |
| Mutants and coverage | in CI, both levels above their bars |
| Four-state reset check, scan shift, memory BIST on the final netlists | pass (r11) |
| Partition | routed, filled, streamed, views written; SIGNOFF PASS (r06, r09, r10, r11) |
| Top | routed, repaired in two rounds, filled, merged GDS streamed, views written; sign-off open only on `record` (r11) |
| Flat timing, TM2.bR, spares, decap checks | each seen to fail on a bad input; all pass on r11 but flat timing (one endpoint, -0.062 ns) |
| `make signoff` | run once in a fresh clone (r11) whose build folder held the r10 partition; the table of steps is in runs/r11_top_timing_closure.rst |
| `make handoff` | builds the hand-off folder from the final results (doc/integration.rst section 1) |

Open items with their figures are in signoff/pending. The SDCs set no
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
