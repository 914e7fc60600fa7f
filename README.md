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

![Run 22 layout: standard cells coloured by unit, SRAM macros and the notched outline](runs/grodno_tc_layout.png)

The picture is drawn by `make layout_png` from the final database of run 22.
Flops are coloured by the unit in their names, and every other cell takes the
unit of the flops or macros nearest to it in the netlist. Clock tree cells are
black, and the M8 and M9 straps are shown faintly. The same drawing of run 13,
release 1.0, was this picture until run 22.

**Release 1.1 (commit bc12c87, run 22) is the latest release, and the
block is signed off on it:** the sign-off command passes (`SIGNOFF PASS grodno_tc: 28
passed`) and so does every own check, the clock-layer report at SS and FF
included (no clock wire off its layers beyond pin access, worst clock pin
38.4 ps at SS and 30.8 ps at FF against 50 ps), with clean routing and
DRC, setup +4.9 ps and hold +10.6 ps. The trunk nets are routed alone
first, with M2 to M5 obstructed outside a zone round each trunk pin, and
held as FIXED wires while every other net is routed; a trunk net that
still climbs off M6 and M7 beyond pin access is routed again alone
(Grodno-TC implementation plan, clock section; Grodno-TC runs, section 2,
runs 20 to 22).

How run 22 was built: `make signoff` ran in a checkout of commit b9e676e
whose build folder held the stages from synthesis to the guides from run
20 (a clean checkout with an empty build folder) and the trunk stage from
run 21, each up to date by its inputs' content, and ran every stage from
the trunk repair on. Commit bc12c87 changes no flow file: `make views` at
bc12c87 in run 22's build folder finds every stage up to date. Run 24 is
one `make signoff` from a clean checkout of commit cd014f4 (the same flow
files) with an empty build folder. It ran every stage in 3 h 33 min at
eight threads and built byte-identical databases, netlist, LEF, Liberty
models and SPEF (date line aside) and GDS (time stamps aside), and every
check passed with the same figures (`runs/run24_signoff.txt`). Each
figure of run 22 below is therefore also run 24's.

Release 1.0 (commit 23fbac8, run 13) passed the sign-off command but was
not signed off, because its clock-layer report failed (159 pieces of clock
wire off their layers, worst clock pin 57.0 ps at SS).

| Release | Commit | Run | Sign-off command | Clock report | Signed off |
|---|---|---|---|---|---|
| 1.0 | 23fbac8 | 13 | SIGNOFF PASS, 28 passed | fails at SS and FF | no |
| 1.1 | bc12c87 | 22, and 24 and 26 from an empty build folder | SIGNOFF PASS, 28 passed | passes at SS and FF | yes |
| 1.2 (revision) | 6084dd8 | 26 | SIGNOFF OPEN, 28 passed, `equiv` open on its tool row | passes at SS and FF | no |

**Revision 1.2 (event-type enable) is built and checked, but not signed
off:** the sign-off command leaves `equiv` open on its tool row (below),
so its verdict on `grodno_tc_eco1` is SIGNOFF OPEN, and only SIGNOFF PASS
is signed off. It adds the EVENT_EN register at 0x010 (bits 3:0, reset
0xF) and the ID 0x4754_0101 (Grodno-TC interface specification, section
5.5) as a functional ECO on release 1.1's final database. The RTL, model
and testbench changes are one patch, `eco/event_enable.patch`, which
`make` applies to a copy in `build/eco1/src`; `rtl/`, `tb/`, `models/` and
the release's flow scripts are unchanged, so `make` still rebuilds release
1.1 with the same stage keys. The ECO stages (`flow/eco1.mk`) add 87 cells
by name on filler sites of release 1.1's layout and join them to the
supplies, route the 136 changed nets in two sessions with every other wire
held, allow only flavour swaps as repair (in functional mode, and for hold
in scan shift mode), and write the views in `build/eco1/back`. Its
configuration is `signoff/grodno_tc_eco1.toml`, with its own design file,
a [frozen] table that starts at release 1.1's final database, and its own
goals.

Run 26 is `make -j2 -k signoff` in a clean checkout of commit 02b7e94 with
an empty build folder. The checkout was brought to commit 0fd8767 during
the release's route stage, to 2fb9fea during its ECO stage and to 6084dd8
during the ECO's route stage; those commits change the ECO scripts, the
ECO's goals, its row in `runs/signoff.csv` and documents, and no input of
a release stage, and each ECO stage ran with the files that it has at
6084dd8 (Grodno-TC runs, section 2, run 26). It rebuilt release 1.1 byte
for byte as run 24 (databases, netlist, LEF, Liberty models), and every
check of release 1.1 passed with run 24's figures. On revision 1.2 every
check but `equiv` passed, the own checks included (`runs/run26_signoff.txt`).
The make ended with exit 2, because `scripts/signoff_all.sh` counts the
OPEN verdict as failed. The whole run took 5 h 23 min.

| Revision 1.2 target | Limit | Measured | Run |
|---|---|---|---|
| Bench, coverage, mutants on the patched RTL | as release 1.1 | 12 runs pass (272.05 Gb/s, 11 cycles); 519 of 519 lines and 144 of 144 branches; 30 of 30 data and 18 of 20 control mutants (survivors 93 and 105, the release's pair, caught by the own gate-activity check on mutated copies) | run 26, sign-off |
| Four-state reset, gate activity on the patched RTL | pass | pass, pass | run 26, `scripts/reset_x.sh`, `scripts/gate_activity.sh` with the ECO's design file |
| Cells added, removed, moved (goals) | at most 87, 0, 0 | 87, 0, 0 (none resized), and every other cell, connection and clock sink of release 1.1 unchanged (frozen netlist and clock_tree items with the ECO's cells listed); ports, outline, pins, pin order and placement kept | run 26, `frozen` and `goals` |
| Nets rerouted (goal) | at most 146 (the edit's 136 changed nets and ten releases) | 137: the 136 nets that the edit changed (49 of release 1.1 and 87 new) and one held net released by the second route pass | run 26, `frozen` and `goals` |
| Clock trunk nets changed | 0 | 0; one leaf net changed (`clknet_3_0__leaf_u_regs.gclk`, which takes the four new flops) | run 26, route stage's comparison with release 1.1 |
| Equivalence with the patched RTL's synthesis | every point proved | 32 of 5,439 next states (`u_crc_check.s3_data_term`) undecided at the command's largest effort, every other point proved (tool row) | run 26, `equiv` |
| Routing, DRC, LVS | clean | clean (one short after the first route pass, none after the second) | run 26, sign-off |
| Setup, every mode, SS/TT/FF | 0 ps or more | +4.7 ps, func at SS, at `u_counters.update_written` (+4.9 ps on release 1.1, same path) | run 26, sign-off and `runs/run26_eco1_worst_paths.txt` |
| Hold, every mode and corner | 0 ps or more | +10.6 ps at FF (the release's scan-chain input; shift mode the same) | run 26, sign-off |
| Max transition, clock and data | 50 ps clock, 75 ps data | clock 38.4 ps at SS and 30.8 ps at FF, data 71.4 ps at SS, as release 1.1; no clock wire off its layers; register clock arrival spread 139.2 ps at SS | run 26, clock report at SS and FF |
| Scan chains | 16, within 5% | 16 of 339 to 343 flops (the four new flops in a register-file chain), spread 1.2%; all shift on the routed netlist | run 26, target check and scan flush |
| Static IR drop per rail | 2% | 1.78% on VDD, as release 1.1 | run 26, sign-off |
| Liberty abstract against flat timing | as release 1.1 | see the integration notes, section 12 | run 26's views, `make abstract_check_eco1` |
| Power on the workload | reported | 84.6 mW (84.5 mW on release 1.1) | run 26, sign-off |

![Revision 1.2 layout: run 26's ECO database, the 87 ECO cells in red](runs/run26_eco1_layout.png)

The table below gives each target of release 1.1 with its figure and the
run that made it: runs 22 and 24 for release 1.1, with run 19 (the tree before the trunk
stages) and run 13 (release 1.0) beside it where they differ.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, long-life derates | 0 ps or more | +4.9 ps, func at SS, at `u_counters.update_written` (five worst paths in `runs/run22_worst_paths.txt`); +8.9 ps on run 19; +3.2 ps on run 13 | runs 22 and 24, sign-off |
| Hold, every mode and corner | 0 ps or more | +10.6 ps (FF, a scan-chain input); +10.0 ps on run 19; +9.0 ps on run 13 | runs 22 and 24, sign-off |
| Throughput | 272 Gb/s | 272.05 Gb/s (runs 13, 19 and 22) | runs 22 and 24, sign-off bench |
| Input-to-output latency | at most 12 cycles, fixed | 11 cycles in every run | runs 22 and 24, sign-off bench |
| Max transition, data | 75 ps | 71.4 ps at SS (`u_crc_regen.s10_data[223]` D pin), 55.5 ps at FF | runs 22 and 24, sign-off and clock report |
| Max transition, clock, every corner | 50 ps | 38.4 ps at SS (`clkbuf_leaf_118_u_context.gclk/A`) and 30.8 ps at FF (`clkbuf_leaf_120_u_crc_regen.gclk/A`), met; 37.8 and 33.9 ps on run 19; 57.0 and 54.5 ps on run 13 (failed) | runs 22 and 24, clock report |
| Clock slew at registers (TT) | 50 ps | 24.8 ps; 26.5 ps on run 19; 22.4 ps on run 13 | runs 22 and 24, sign-off |
| Port registers near the mean arrival | 47 ps (5% of the period) | 19.4 ps at SS (the ECO stage's own measure read 27.3 ps); 18.9 ps on run 19; 34.8 ps on run 13 | runs 22 and 24, sign-off |
| Register clock arrival spread | reported | 139.2 ps at SS (latest register at 427.1 ps), 91.6 ps at FF; 137.9 and 90.5 ps on run 19; 74.4 and 57.6 ps on run 13 | runs 22 and 24, clock report |
| SLVT share | at most 35% of cells | 11.8%; 11.8% on run 19; 11.9% on run 13 | runs 22 and 24, ECO stage report |
| Die area (outline at RTL freeze) | at most 19,853 um2 | 19,852 um2 (199.26 x 99.63 um, notched) | runs 22 and 24, sign-off |
| Starting utilization | 46% | 45.7% (48.5% after placement) | run 13, target check (the floorplan has not changed since) |
| Scan chains | 16, within 5% | 16 of 339 to 340 flops; all shift on the routed netlist (runs 13, 19 and 22) | runs 22 and 24, target check and scan flush |
| Static IR drop per rail | 2% at 2.5 mW a macro | 1.78% on VDD (12.5 mV) and 1.29% on VSS (runs 16, 19 and 22: eight-row stacks, no M6 and M7 straps); 1.25% on run 13 | runs 22 and 24, sign-off |
| Clock trunk on M6/M7 only, leaves on M2 to M5 | no wire off its layers | none off its layers at SS and FF: 352.7 of 7,299.5 um of trunk wire on M2 to M5, all within 1 um of a pin of its net, and no leaf wire above M5; 50 trunk pieces and one leaf piece on run 19; 158 trunk pieces and one leaf piece on run 13 | runs 22 and 24, clock report |
| Header carry (24 to 48 bytes) | set at the first synthesis | 24 bytes, eight macros (review finding R15) | run 1 |
| Instances (specification: about 48,000) | estimate; synthesized cells at most 1.5 times the locked 96,000 | 32,632 synthesized (runs 13 to 24); 46,365 placed without tap, tie and fill cells (eight macros included) and 290,818 with them on run 24 (2,690 taps, 526 ties, 241,237 fillers); 46,281 and 290,967 on run 13 | run 24, sign-off and `scripts/instance_count.tcl` |
| DRC, LVS, routing | clean | clean (runs 13, 16, 19 and 22; routing and DRC failed on run 14) | runs 22 and 24, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 30 of 30 data and 18 of 20 control mutants | runs 22 and 24, sign-off |
| Clock-gate activity (own check) | no gate open with its enable terms low | pass, 12 runs with the parser gate watched | runs 22 and 24, `scripts/gate_activity.sh` |
| Four-state reset (own check) | no unknown control output | pass | runs 22 and 24, `scripts/reset_x.sh` |
| Equivalence, RTL match, gate simulation | pass | pass | runs 22 and 24, sign-off |
| Liberty abstract against flat timing | within the tolerances of the integration notes | pass at SS and FF (worst: earliest output change 25.3 ps late at SS against 30 ps, `out_data[151]`); 25.1 ps on run 19; 28.4 ps on run 13 | runs 22 and 24, `scripts/abstract_check.sh` |
| Power on the workload | reported | 84.5 mW; 84.6 mW on run 19; 84.5 mW on run 13 | runs 22 and 24, sign-off |

Every run-22 figure comes from the databases of run 22, built as described
above and summarized in `runs/run22_signoff.txt`; `runs/signoff.csv`
holds that run's figures, written by the sign-off command's `--record` run
on them, and the abstract check ran on its views. The `--record` run on
run 24's databases wrote the same file, and the abstract check on run
24's views gave the same figures.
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
in `runs/run19_signoff.txt`, whose figures `runs/signoff.csv` held until
run 22.

The RTL was frozen at commit c2a96fc (the 24-byte carry). One change
followed, with review finding R18 as its reason: commit a384297 samples
CORR_EN at a frame's SOP word. Runs 9 onward are built from it. Its freeze
is also stated in the Grodno-TC implementation plan, section 1.

## Open items

| Item | State |
|---|---|
| `clock_transition` (tool) | Tried again on run 24 with the command's version 1.6d, as on run 22: `clocks` judged the 5,432 register clock pins at TT only (worst 24.8 ps), and `electrical` judged every pin against the 75 ps data limit. The own clock report checks 50 ps at every clock pin and corner in its place, and passes on runs 22 and 24 (38.4 ps at SS, 30.8 ps at FF) |
| ECO repair round and the clock wires | Runs 19, 22 and 24 needed none. Written as FIXED while the round's router runs, the clock wires were left as they were in trial 19g; no sign-off run has taken this round yet |
| Revision 1.2 | Not signed off: run 26's sign-off of `grodno_tc_eco1` is SIGNOFF OPEN on one item, the 32 undecided `equiv` points (row `grodno_tc_eco1:equiv:registers` in `signoff/pending`, tried again with version 1.6d on runs 26a, 26b and 26). The command's frozen netlist item, which finds every other cell and connection of release 1.1 unchanged on run 26, stands in, as those bits are release 1.1's gates, which release 1.1's `equiv` proved. The flavour-swap procedure of the release's ECO stage (`flow/scripts/vt_swap.tcl`) stops on a slew miss whose driver is a flop, since it looks the driver up by its timing name (run 25c); run 26's ECO reached its repair with no slew miss, so it did not run |
| Duplicated code | `flow/scripts/trunks.tcl` and `flow/scripts/trunk_repair.tcl` each read the nets named in a detailed-route marker report with the same few lines; the ECO's `eco1_route.tcl` repeats the wire walk of `clock_wire_shapes` for release 1.1's database, and `eco1_repair.tcl` the flavour-swap sequence of the release's `eco.tcl`. All are left so, since moving them into shared files would change the inputs of release 1.1's stages |

Known weaknesses: setup margins are small (+4.9 ps on run 22 at
`u_counters.update_written`, after four flavour swaps on that path, and
+5.4 ps at `u_crc_check.s3_data_term[25]`); the register clock arrival
spread at SS is 139.2 ps (latest register at 427.1 ps); hold at FF is
+10.6 ps; the earliest output change of the abstract (25.3 ps against 30
ps on run 22) has little margin; the SRAM models are typical only, so
paths through the macros, power and drop are estimates; the grid without
M6 and M7 straps and with eight-row stacks raises the static drop on VDD
from 1.24% (run 13) to 1.78% (runs 16 to 24), which leaves the chip 0.22%
of the 2% on VDD (Grodno-TC integration notes, section 8); `make grid_drop` reads 1.4
times the sign-off's drop and judges no grid; the global route's repeated
slew repair counted 17 violations in every pass that it did not change
(19b), which were not read one by one; the `waits` run reaches the 255th
wait cycle only through the present clock phases, and its own check fails
the run if the sweep stops straddling the limit; the trunk repair stage
reroutes a net that strays, but a net that its second route leaves with a
marker goes back to the route of every net as a ROUTED wire and may stray
again, which the clock report would then fail; the command's mutant draw
leaves control survivors 93 and 104 on run 22 as on run 19, two clock-gate
enable terms that no port shows, which the own gate-activity check
catches (Grodno-TC verification report, section 3).

### How far the sign-off checks went

The command's own notes limit its checks, on runs 13, 14, 16, 19 and 22 alike.
DRC ran on 40 of the die's 200 windows (another `--seed` draws others),
and the markers of the rules that stock blocks also break were not judged
(53,858 markers in 16 rules on run 13, 28,882 in 15 on run 14, 26,536 in
15 on run 16, 26,506 in 15 on run 19, 26,301 in 15 on run 22). LVS traces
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
| `make -j2 -k signoff` | Everything from a clean checkout (release 1.1, then revision 1.2 by its ECO stages), then the sign-off command and every own check on each, each run to its end by `scripts/signoff_all.sh`, with logs, result lines, a summary and the worst-path table in `build/signoff` and `build/signoff_eco1`. With `-j2` the release's checks run beside the ECO stages; plain `make signoff` runs the same steps one after another |
| `make reset_x` | Four-state reset simulation of the RTL (Icarus) |
| `make scan_flush` | Shift through every scan chain of the routed netlist |
| `make gate_activity` | Clock-gate activity of the RTL under the testbench (own check) |
| `make grid_drop` | Drop estimate of the grid on the placed design, at the sign-off's power corner and bump points, for comparing grids |
| `make clock_report` | Clock wire by layer and worst transition against both limits |
| `make layout_png` | Layout picture of the final database in `build/back/grodno_tc_layout.png` |
| `make abstract_check` | Liberty abstracts against flat timing at SS and FF |
| `python3 scripts/integration_tables.py build/checks/abstract_check build/back/views` | Tables of the integration notes' sections 4, 5 and 6.2 from the abstract check's files and the Liberty models; stops on a missing file, an unparsed line or a port in no group |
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
