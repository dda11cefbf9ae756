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

The design is **not signed off**. The partition is signed off on its own:
its whole `signoff run` gives SIGNOFF PASS (run r06, commit d968c38), and
`make signoff` rebuilt it from its RTL in fresh clones to the same
figures and verdict (runs r09 and r10). In run r10 `make signoff` ran to
its end at both levels in one clone. Its first invocation built the
partition from an empty build folder; after the faults that stopped the
top's flow were fixed, a second invocation in the same clone found the
partition up to date, rebuilt the top from synthesis to its merged,
filled GDS and hand-off views, and ran both whole sign-off runs and every
own check, each with its report. The top's new power grid, the fixed
band pin, the spare flops' clocks and the new fill closed r09's static
drop (now 0.940% on VDD and 0.905% on VSS against 1.0%), short, clock
slew and metal density items. The top's sign-off run still fails on
setup (-1.913 ns on 292 endpoints), slew and capacitance at 8 pins, one
antenna net and 96 TopVia2 spacing markers at the ring, and the own
checks fail on flat timing and the top's decap share. The RTL is that of
commit e25ef43; a one-hot read pointer for the add-bus FIFO was tried
after the freeze and reverted (r10). Figures below name the run that
made them. Run r10 ran the scripts of commit 2c5f546; the commits after
it change the routed rounds' hold margin back to 0.05 ns and the ring
strip's via arrays, and have not run through sign-off.

## Targets

The following table gives the specification's targets against the
measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, partition | 7.5188 ns, no negative slack | setup +0.142 ns, hold +0.083 ns (fast), every mode | r06 sign-off |
| Core clock at slow, top | 7.5188 ns, no negative slack | setup -1.913 ns in func and mbist on 292 endpoints, 243 of them packing-state registers of partition 2 and the worst an add-bus register; shift met; hold met at slow and fast | r10 sign-off |
| Flat timing of the whole chip | no negative slack | setup -1.913 ns (the same endpoints), hold -0.065 ns at fast (3 scan-data pins) | r10 |
| Partition cells (no buffers, ties) | 17,000 planned, 34,000 ceiling | 17,870 (synthesized 19,613 with buffers) | r04, r06 |
| Top own cells (no buffers, ties) | 13,000 planned, 26,000 ceiling | 20,758 | r04 |
| Partition utilization, aspect | 52%, 1.5:1 | 52.25% placed, 58.61% final; 1.500 | r04, r06 |
| Channels between partitions | at most 60 um | 60.00 um | r04 |
| Scan chains | about 500 flip-flops at most | partition 318 to 319, top 459 or 460, thru chain 146 | r04, r07 |
| Egress load, all channels DS3 | at most 60%, 4.65 to 5.0% a channel | 42.388%, 4.71% a channel | bench, workload |
| Mean DS3 acquisition | under 24,280 bits | 16,431 bits | bench, acquire |
| Repeating payload 0xFFFF0000 | frames within 1,060,000 bits | 918,544 to 1,004,224 bits | bench, pattern |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 86.7%, 95% | r06 sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 control | 93.3%, 75% | bench, commit 0a54e8e |
| Coverage, lines and branches | 90% each | partition 99.15%, 98.74%; top 98.63%, 97.42% | bench, commit 0a54e8e |
| Static IR drop at full load | 0.6% partition, 1.0% top | partition 0.287% (VDD), 0.082% (VSS); top 0.940% (VDD), 0.905% (VSS) | r06, r10 sign-off |
| Spare cells | 1.5% of cell area, every flop within 150 um | partition 2.06%, 123.6 um; top 1.55%, 127.8 um | r08, r10 |
| Decap | 60% of the row space left after routing | partition 75.2%; top 53.3% | r08, r10 |
| DRC, LVS, antennas | clean | partition clean; top: LVS clean, metal density met, 96 TV2.b markers at the ring, one antenna net (ratio 241.21 against 200) | r06, r10 sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | none under 5 um over 50 um in the top's final GDS (305 lines wider than 5 um) | r10 |
| Slew, capacitance, fanout | the kit's limits | top: 8 pins over slew or capacitance (two add_data port buffers 1 mm from their pins, 881.3 fF against 600) | r10 sign-off |
| Power, full load | | partition 49.27 mW; whole chip 241.80 mW | r06, r10 sign-off |

## Status

| Item | State |
|---|---|
| Specification, interface, design review, integration notes | written (doc/) |
| RTL of both levels | frozen at commit e25ef43 |
| Testbench, 12 runs | all pass on the RTL and on the partition's netlists, about 30 s of simulation |
| Mutants and coverage | in CI, both levels above their bars |
| Four-state reset check, scan shift | pass on the RTL and the netlists; shift through all 62 chains of the final top (r10) |
| Partition | routed, filled, streamed, views written; SIGNOFF PASS (r06, and again from fresh clones in r09 and r10) |
| Top | routed, repaired in two rounds, filled, merged GDS streamed, hand-off views written (r10); sign-off open: setup, slew and capacitance at 8 pins, one antenna net, 96 TV2.b markers at the ring |
| Flat timing, TM2.bR, spares, decap checks | written, each seen to fail on a bad input; TM2.bR and spares pass at both levels, decap passes at the partition and fails at the top (53.3%), whole-chip flat timing fails on the top's setup and 3 hold pins (r10) |
| `make signoff` | run in one clone at both levels (r10): the partition from an empty build folder, then, after the top's flow faults were fixed, again in the same clone, which rebuilt the top from synthesis and ran both sign-off runs and every own check; the table of steps is in runs/r10_top_grid_signoff.rst |

Open items with their figures are in signoff/pending. The SDCs set no
clock-path slew limit, so the project's own clock-slew check has nothing
to judge. Sign-off's own clock checks pass on every item at the top in
r10, where the check failed only on its stale pending row.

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
| `make test-checks` | each of those checks run on its bad input |
| `make bench mutants coverage` | the bench's runs, mutants and coverage through `signoff` |
| `make signoff` | both levels rebuilt to GDS, both sign-off runs whole, then every own check |

Documents: doc/specification.rst (the plan), doc/interface.rst,
doc/integration.rst, doc/design_review.rst. Runs: runs/README.rst.
