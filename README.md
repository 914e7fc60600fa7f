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

![Run 11 layout: standard cells coloured by unit, SRAM macros and the notched outline](runs/grodno_tc_layout.png)

The picture is drawn by `make layout_png` from the final database of run 11.
Flops are coloured by the unit in their names, and every other cell takes the
unit of the flops or macros nearest to it in the netlist. Clock tree cells are
black, and the M8 and M9 straps are shown faintly.

**Status: not signed off.** Run 11, built by the flow at commit 500e409
from the RTL of commit a384297 (review finding R18), went through GDS and
the whole sign-off command. It passed 26 checks, `clocks` among them
(clock slew at TT, and port registers within 30.5 ps of their mean against
47 ps), with setup +7.8 ps at SS, hold +9.7 ps at FF, static drop, DRC,
LVS, equivalence and gate simulation. The open `electrical` item holds 8
data pins at 85.7 ps against 75 ps, all on the net of one INVx1, because
the ECO round that would repair them stopped on a pin without an access
point and was dropped. Its verdict was SIGNOFF FAIL only because the
`clocks` row of the open items had become stale. That row has since been
removed, and a rerun of the two groups on the same database then gave
`clocks` PASS (16 of 16) and `electrical` OPEN. The project's clock
report still fails on trunk wire off M6 and M7 and on one trunk pin at
50.5 ps at SS. The open items are listed below and in `signoff/pending`.
The table below gives each target with the latest measured figure and the
run that made it. Runs are described in `runs/README.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, long-life derates | 0 ps or more | +7.8 ps, func at SS | run 11, sign-off |
| Hold, every mode and corner | 0 ps or more | +9.7 ps (FF) | run 11, sign-off |
| Throughput | 272 Gb/s | 272.05 Gb/s | run 11, sign-off bench |
| Input-to-output latency | at most 12 cycles, fixed | 11 cycles in every run | run 11, sign-off bench |
| Max transition, data | 75 ps | 8 pins over at SS, 85.7 ps (one INVx1 net) | run 11, sign-off (open) |
| Max transition, clock, every corner | 50 ps | 50.5 ps at SS on one trunk net, within the limit at FF; every leaf pin under 40 ps | run 11, clock report (fails) |
| Clock slew at registers (TT) | 50 ps | within limit | run 11, sign-off |
| Port registers near the mean arrival | 47 ps (5% of the period) | 30.5 ps | run 11, sign-off |
| Register clock arrival spread | reported | 68 ps at SS, 50 ps at FF | run 11, clock report |
| SLVT share | at most 35% of cells | 11.8% | run 11, ECO stage report |
| Starting utilization | 46% | 45.6% | run 2, target check |
| Scan chains | 16, within 5% | 16 of 339 to 340 flops; all shift on the routed netlist | run 2, target check; run 11, scan flush |
| Static IR drop per rail | 2% at 2.5 mW a macro | 1.25% (worst rail) | run 11, sign-off |
| Clock trunk on M6/M7 only, leaves on M2 to M5 | no wire off its layers | 168 pieces off their layers (886 of 6,938 um of trunk on M2 to M5, mostly hops of under 5 um on M5); leaf wire 1.5 um above M5 | run 11, clock report (fails) |
| Header carry (24 to 48 bytes) | set at the first synthesis | 24 bytes, eight macros (review finding R15) | run 1 |
| Placed worst setup slack at SS | within about 5% of the period | +39.2 ps (func, ideal clocks, at placement); +784.5 ps (scan_shift, after the tree) | run 2; run 11 |
| Cells (specification: about 48,000) | 96,000 planned in the locked limits | 32,632 synthesized, 46,731 at global route | run 11 |
| DRC, LVS, routing | clean | clean (0 router violations) | run 11, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100%; 30 of 30 and 18 of 20 | run 11, sign-off |
| Clock-gate activity (own check) | no gate open with its enable terms low | pass, 11 runs | `scripts/gate_activity.sh` at commit f82d92e |
| Four-state reset (own check) | no unknown control output | pass | run 11, `scripts/reset_x.sh` |
| Equivalence, RTL match, gate simulation | pass | pass | run 11, sign-off |
| Power on the workload | reported | 84.5 mW | run 11, sign-off |

Run 11 was judged with the sign-off configuration at commit 500e409, and
its figures are the ones recorded in `runs/signoff.csv`. The placement
figures (run 2) come from the flow at commit ad49b0f.

The RTL was frozen at commit c2a96fc (the 24-byte carry). One change
followed, with review finding R18 as its reason: commit a384297 samples
CORR_EN at a frame's SOP word. Runs 9 onward are built from it. Its freeze
is also stated in the Grodno-TC implementation plan, section 1.

## Open items

| Item | State |
|---|---|
| `electrical` | 8 data pins at 85.7 ps (one INVx1 net) in run 11; the ECO round that would repair them was dropped after DRT-1231 |
| `clock_layers` (own) | 168 trunk pieces off M6 and M7, worst clock transition 50.5 ps at SS (run 11) |
| `clock_transition` (tool) | the command holds clock nets to 75 ps in `electrical` and register clock pins to 50 ps at TT only; the own clock report checks 50 ps at every corner |
| `cells_planned` | the locked limits plan 96,000 cells against the specification's 48,000 |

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
| `make clock_report` | Clock wire by layer and worst transition against both limits |
| `make layout_png` | Layout picture of the final database in `build/back/grodno_tc_layout.png` |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, registers and behaviour (the specification) |
| `doc/plan.rst` | Pipeline, memories, FCS arithmetic, clocks, floorplan |
| `doc/design_review.rst` | Review findings and the runs that cover them |
| `doc/verification.rst` | Testbench runs, coverage and mutants |
| `doc/integration.rst` | Views, pins, clocks and power for the chip |
| `runs/README.rst` | Runs, their figures and records |
