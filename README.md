# Grodno-TC

Grodno-TC is the channelized PTP transparent-clock processor of one 200G
line group of a muxponder. It takes 256-bit words for 128 channels from the
client MAC layer, one word per core cycle (272 Gb/s at 1.0625 GHz), and
passes every word to the mapper exactly 11 cycles later. On L2 and
IPv4/UDP event messages it adds the residence time to the correctionField,
zeroes the UDP checksum and regenerates the FCS, and it stomps the FCS of
every frame that arrives bad. The block is one flat hardened partition,
`grodno_tc`, on ASAP7 at the SS corner (0.63 V, 100 C) under the long-life
set-up.

![Run 13 layout: standard cells coloured by unit, SRAM macros and the notched outline](runs/grodno_tc_layout.png)

The picture is drawn by `make layout_png` from the final database of run 13.
Flops are coloured by the unit in their names, and every other cell takes the
unit of the flops or macros nearest to it in the netlist. Clock tree cells are
black, and the M8 and M9 straps are shown faintly. The same drawing of run 19,
the current tree, is `runs/run19_layout.png`.

**Release 1.0 (commit 23fbac8, run 13) is the latest release. It passes
the sign-off command (SIGNOFF PASS) but is not signed off**, because the
project's clock-layer report fails: 159 pieces of clock wire off their
layers and a worst clock pin of 57.0 ps at SS against 50 ps.

Run 19 (`make signoff` from a clean checkout of commit 748637a, whose
ECO stage ran the script of commit a2a03af) builds the flow of the current
tree and passes the sign-off command (`SIGNOFF PASS grodno_tc: 28
passed`), with clean routing and DRC, setup +8.9 ps and hold +10.0 ps.
Its clock tree builds long nets and port feeds as chains of BUFx16f with
segments of at most 40 um kept clear of the notch and the macros, so every
clock pin is within 50 ps (37.8 ps at SS, 33.9 ps at FF), and the port
registers of `clk` lie within 18.9 ps of their mean at SS. The global
route repeats its slew repair until a pass changes no cell, so the routed
database reached the ECO stage with no slew miss; five flavour swaps
mended setup there, and no signal net was routed again. It is not signed
off either, and is not a release, because the clock report still fails at
SS and FF on layers: 50 trunk pieces off M6 and M7 and one leaf piece on
M6. Release 1.1 is kept for a signed-off block.

The table below gives each target with its figure and the run that made
it: run 13 for release 1.0, run 16 for the tree before the chains, and run
19 for the current tree.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, long-life derates | 0 ps or more | +3.2 ps, func at SS (loop B, five worst paths in `runs/run13_worst_paths.txt`); +3.1 ps on run 16 (`runs/run16_worst_paths.txt`); +8.9 ps on run 19 at `u_counters.update_written` (`runs/run19_worst_paths.txt`) | run 13, run 16 and run 19, sign-off |
| Hold, every mode and corner | 0 ps or more | +9.0 ps (FF); +3.5 ps on run 16 (FF); +10.0 ps on run 19 (FF, a scan-chain input) | run 13, run 16 and run 19, sign-off |
| Throughput | 272 Gb/s | 272.05 Gb/s (runs 13, 16 and 19) | run 19, sign-off bench |
| Input-to-output latency | at most 12 cycles, fixed | 11 cycles in every run | run 13, sign-off bench |
| Max transition, data | 75 ps | within the limit at every corner; 71.4 ps at SS on run 19 (`u_crc_regen.s10_data[223]` D pin) | run 13 and run 19, sign-off and clock report |
| Max transition, clock, every corner | 50 ps | 57.0 ps at SS and 54.5 ps at FF on trunk pins (run 13, fails); 63.1 ps at SS and 61.2 ps at FF at `clkbuf_repeat14823/A` (run 16, fails); 37.8 ps at SS (`clkbuf_leaf_118_u_context.gclk/A`) and 33.9 ps at FF (run 19, met) | run 13, run 16 and run 19, clock report |
| Clock slew at registers (TT) | 50 ps | 22.4 ps; 25.9 ps on run 16; 26.5 ps on run 19 | run 13, run 16 and run 19, sign-off |
| Port registers near the mean arrival | 47 ps (5% of the period) | 34.8 ps; 43.2 ps on run 16 after six tree-buffer swaps in the ECO; 18.9 ps on run 19 at SS with no swap (the ECO stage's own measure read 26.9 ps) | run 13, run 16 and run 19, sign-off |
| Register clock arrival spread | reported | 74.4 ps at SS, 57.6 ps at FF; 89.2 and 70.3 ps on run 16; 137.9 and 90.5 ps on run 19 (latest register at 424.7 ps at SS) | run 13, run 16 and run 19, clock report |
| SLVT share | at most 35% of cells | 11.9%; 12.0% on run 16; 11.8% on run 19 | run 13, run 16 and run 19, ECO stage report |
| Die area (outline at RTL freeze) | at most 19,853 um2 | 19,852 um2 (199.26 x 99.63 um, notched) | run 13, sign-off |
| Starting utilization | 46% | 45.7% (48.5% after placement) | run 13, target check |
| Scan chains | 16, within 5% | 16 of 339 to 340 flops; all shift on the routed netlist (runs 13, 16 and 19) | run 19, target check and scan flush |
| Static IR drop per rail | 2% at 2.5 mW a macro | 1.25% (8.7 mV, worst rail); 1.78% on VDD and 1.29% on VSS on runs 16 and 19 (eight-row stacks, no M6 and M7 straps) | run 13, run 16 and run 19, sign-off |
| Clock trunk on M6/M7 only, leaves on M2 to M5 | no wire off its layers | 158 trunk pieces and one leaf piece (run 13); 62 trunk pieces, 540 of 7,354 um of trunk on M2 to M5, no leaf piece (run 16); 50 trunk pieces, 553 of 7,275 um of trunk on M2 to M5, the longest 3.10 um, and one leaf piece of 1.71 um on M6 (run 19) | run 13, run 16 and run 19, clock report (fails) |
| Header carry (24 to 48 bytes) | set at the first synthesis | 24 bytes, eight macros (review finding R15) | run 1 |
| Instances (specification: about 48,000) | estimate; synthesized cells at most 1.5 times the locked 96,000 | 32,632 synthesized; 46,281 placed without tap, tie and fill cells; 290,967 with them (2,690 taps, 526 ties, 241,470 fillers) | run 13, sign-off and `scripts/instance_count.tcl` |
| DRC, LVS, routing | clean | clean (runs 13, 16 and 19; routing and DRC failed on run 14) | run 13, run 16 and run 19, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 30 of 30 data and 18 of 20 control mutants (runs 13, 16 and 19) | run 19, sign-off |
| Clock-gate activity (own check) | no gate open with its enable terms low | pass, 11 runs (run 13); pass, 12 runs with the parser gate watched (runs 16 and 19) | run 13, run 16 and run 19, `scripts/gate_activity.sh` |
| Four-state reset (own check) | no unknown control output | pass | runs 13, 16 and 19, `scripts/reset_x.sh` |
| Equivalence, RTL match, gate simulation | pass | pass | runs 13, 16 and 19, sign-off |
| Liberty abstract against flat timing | within the tolerances of the integration notes | pass at SS and FF (worst: earliest output change 28.4 ps late at SS against 30 ps); pass on run 16 (26.9 ps) and on run 19 (25.1 ps at `out_data[151]`, SS) | run 13, run 16 and run 19, `scripts/abstract_check.sh` |
| Power on the workload | reported | 84.5 mW; 84.4 mW on run 16; 84.6 mW on run 19 | run 13, run 16 and run 19, sign-off |

Every run-13 figure comes from the databases that `make signoff` built from
a clean checkout of commit fb13d8e and judged at commit 23fbac8, where
`runs/signoff.csv` held the sign-off command's figures of release 1.0. The
placement figures come from the same run. The summary of the runner is in
`runs/run13_signoff.txt`. Every run-16 figure comes from the databases that
`make signoff` built from a clean checkout of commit e49a75f, summarized in
`runs/run16_signoff.txt`, whose figures `runs/signoff.csv` held until run
19. Every
run-19 figure comes from the databases that `make signoff` built from a
clean checkout of commit 748637a, with the ECO script of commit a2a03af
(pulled before that stage, which then needed no repair round), summarized
in `runs/run19_signoff.txt`; `runs/signoff.csv` now holds that run's
figures, written by the sign-off command's `--record` run on them.

The RTL was frozen at commit c2a96fc (the 24-byte carry). One change
followed, with review finding R18 as its reason: commit a384297 samples
CORR_EN at a frame's SOP word. Runs 9 onward are built from it. Its freeze
is also stated in the Grodno-TC implementation plan, section 1.

## Open items

| Item | State |
|---|---|
| `clock_layers` (own) | Fails at SS and FF on run 19 on layers only: 50 trunk pieces off M6 and M7 (553 of 7,275 um of trunk wire on M2 to M5; 62 on run 16, 159 pieces on run 13) and one leaf piece of 1.71 um on M6. Every clock pin is within 50 ps (37.8 ps at SS, 33.9 ps at FF). Measured cause (Grodno-TC runs, section 2: trials 19c to 19e and the probe of 17h): most pieces are 1 to 3 um joins on M3 between input pins of leaf buffers of one trunk net that stand 1.5 to 3 um apart, which the detailed router makes through the pins' stacked guide cells even when the trunk nets are routed alone. Eight attempts, listed in `signoff/pending`; the fix that follows from the cause (such leaf buffers abutting, spread apart or merged) was not tried |
| `clock_transition` (tool) | Tried again on run 19 with the command's version 1.6d: `clocks` judged the 5,432 register clock pins at TT only (worst 26.5 ps), and `electrical` judged every pin against the 75 ps data limit. The own clock report checks 50 ps at every clock pin and corner in its place, and passes on run 19 |
| ECO repair round and the clock wires | Run 19 needed none. The round routes every signal net again around the clock wires. Left as ROUTED, the router's repair passes changed 78 clock nets and raised the trunk pieces from 55 to 116 (trial 19f on run 18's database); written as FIXED while the router runs (commit after run 19), they changed none, and the round ended clean with setup +9.7 ps and no slew miss (trial 19g). No sign-off run has taken this round yet |
| ECO stage crash on stale paths | Run 18's first ECO round stopped on an assertion in OpenSTA when the swap loop read a path found before its swaps; fixed in commit 417b4c9, and run 19's swaps ran through it |

Known weaknesses: the chains of the current tree widen the register clock
arrival spread at SS from 89.2 ps (run 16) to 137.9 ps (run 19, latest
register at 424.7 ps), and global route starts at -31.7 ps of setup against
-25.4 ps; setup margins are small (+8.9 ps on run 19 at
`u_counters.update_written`, after five flavour swaps on that path); hold
at FF is +10.0 ps on run 19; the earliest output change of the abstract
(28.4 ps against 30 ps, release 1.0; 25.1 ps on run 19) has little margin; the SRAM models
are typical only, so paths through the macros, power and drop are
estimates; the grid without M6 and M7 straps and with eight-row stacks
raises the static drop on VDD from 1.24% (run 13) to 1.78% (runs 16 and
19); `make grid_drop` reads 1.4 times the sign-off's drop and judges no
grid; the global route's repeated slew repair counted 17 violations in
every pass that it did not change (19b), which were not read one by one;
the `waits` run reaches the 255th wait cycle only through the present
clock phases, and its own check fails the run if the sweep stops
straddling the limit.

### How far the sign-off checks went

The command's own notes limit its checks, on runs 13, 14, 16 and 19 alike.
DRC ran on 40 of the die's 200 windows (another `--seed` draws others),
and the markers of the rules that stock blocks also break were not judged
(53,858 markers in 16 rules on run 13, 28,882 in 15 on run 14, 26,536 in
15 on run 16, 26,506 in 15 on run 19). LVS traces
metal and vias from the GDS to the pins and extracts no device. The
macros are black boxes taken as their LEF pins. Equivalence is not a full
proof: 33 of 17,724 compare points (`u_crc_check.s3_data_term` bits among
them) rest on 20,000 random cycles, the design is compared with scan_en
and scan_mode at 0 only, and the scan outputs are not compared. Power and
drop use the macros' stated figures, and the workload's activity comes
from a run without cell delays, so glitch power is left out. Paths through
the macros use their typical timing views.

## Building

Tools needed: the installed `signoff` command (the project's sign-off),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog and KLayout, with the ASAP7 kit as installed.

| Command | What it does |
|---|---|
| `make ci` | Landing checks, as run by `.ci/run`: function groups of the sign-off, the flow through global placement, the early sign-off, the target check, the four-state reset simulation and the clock-gate activity check |
| `make sim` | Sign-off function groups on the RTL |
| `make place` | Synthesis through detailed placement |
| `make views` | Whole flow to GDS and the hand-off views |
| `make signoff` | Everything from a clean checkout, then the sign-off command and every own check, each run to its end by `scripts/signoff_all.sh`, with logs, result lines, a summary and the worst-path table in `build/signoff` |
| `make reset_x` | Four-state reset simulation of the RTL (Icarus) |
| `make scan_flush` | Shift through every scan chain of the routed netlist |
| `make gate_activity` | Clock-gate activity of the RTL under the testbench (own check) |
| `make grid_drop` | Drop estimate of the grid on the placed design, at the sign-off's power corner and bump points, for comparing grids |
| `make clock_report` | Clock wire by layer and worst transition against both limits |
| `make layout_png` | Layout picture of the final database in `build/back/grodno_tc_layout.png` |
| `make abstract_check` | Liberty abstracts against flat timing at SS and FF |
| `make slew_estimate` | Global-route slew estimate against the first extraction |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, registers and behaviour (the specification) |
| `doc/plan.rst` | Pipeline, memories, FCS arithmetic, clocks, floorplan |
| `doc/design_review.rst` | Review findings and the runs that cover them |
| `doc/verification.rst` | Testbench runs, coverage and mutants |
| `doc/integration.rst` | Views, pins, clocks and power for the chip |
| `runs/README.rst` | Runs, their figures and records |
