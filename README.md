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

![Routed layout, M4 to M7 and the outline](runs/grodno_tc_layout.png)

**Status: not signed off.** Run 9, built by the flow at commit 7714d29
from the RTL of commit a384297 (review finding R18), went through the ECO
stage, GDS and the whole sign-off command. It passed 26 checks, setup
(+5.3 ps at SS), hold (+9.7 ps at FF), clock slew at TT, static drop, DRC,
LVS, equivalence and gate simulation among them. Two groups stay open:
`clocks`, because the CRC unit's output registers arrive 72 ps after the
port registers' mean (limit 47 ps), and `electrical`, with 8 data pins at
85.5 ps and 2 clock pins at 77 ps against 75 ps. `record` failed because
the recorded figures were those of run 5, and they have since been renewed
from run 9. The verdict was SIGNOFF FAIL. The clock tree changes made after
run 9 are described in `runs/README.rst`. The open items are listed below
and in `signoff/pending`. The table below gives each target with the
latest measured figure and the run that made it.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, long-life derates | 0 ps or more | +5.3 ps, func at SS | run 9, sign-off |
| Hold, every mode and corner | 0 ps or more | +9.7 ps (FF) | run 9, sign-off |
| Throughput | 272 Gb/s | 272.05 Gb/s | run 9, sign-off bench |
| Input-to-output latency | at most 12 cycles, fixed | 11 cycles in every run | run 9, sign-off bench |
| Max transition, data | 75 ps | 8 pins over at SS, 85.5 ps (one INVx1 net) | run 9, sign-off (open) |
| Max transition, clock, every corner | 50 ps | 80.6 ps at SS on two split-buffer inputs; every leaf pin under 40 ps | run 9, clock report (fails) |
| Clock slew at registers (TT) | 50 ps | within limit | run 9, sign-off |
| Port registers near the mean arrival | 47 ps (5% of the period) | 72.4 ps at SS, 60 of 711 over | run 9, sign-off (open) |
| SLVT share | at most 35% of cells | 11.8% | run 9, global route report |
| Starting utilization | 46% | 45.6% | run 2, target check |
| Scan chains | 16, within 5% | 16 of 339 to 340 flops; all shift on the routed netlist | run 2, target check; run 9, scan flush |
| Static IR drop per rail | 2% at 2.5 mW a macro | 1.25% (worst rail) | run 9, sign-off |
| Clock trunk on M6/M7 only, leaves on M2 to M5 | no wire off its layers | 224 pieces off their layers (940 of 6,881 um of trunk on M2 to M5, mostly hops of under 5 um on M5); leaf wire 2.8 um above M5 | run 9, clock report (fails) |
| Header carry (24 to 48 bytes) | set at the first synthesis | 24 bytes, eight macros (review finding R15) | run 1 |
| Placed worst setup slack at SS | within about 5% of the period | +39.2 ps (func, ideal clocks, at placement); +784.5 ps (scan_shift, after the tree) | run 2; run 9 |
| Cells (specification: about 48,000) | 96,000 planned in the locked limits | 32,632 synthesized, 46,674 at global route | run 9 |
| DRC, LVS, routing | clean | clean (0 router violations) | run 9, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100%; 30 of 30 and 18 of 20 | run 9, sign-off |
| Clock-gate activity (own check) | no gate open with its enable terms low | pass, 11 runs | `scripts/gate_activity.sh` at commit f82d92e |
| Equivalence, RTL match, gate simulation | pass | pass | run 9, sign-off |
| Power on the workload | reported | 84.4 mW | run 9, sign-off |

Run 9 was judged with the sign-off configuration at commit 7714d29. The
placement figures (run 2) come from the flow at commit ad49b0f.

The RTL was frozen at commit c2a96fc (the 24-byte carry). One change
followed, with review finding R18 as its reason: commit a384297 samples
CORR_EN at a frame's SOP word. Runs 9 onward are built from it. Its freeze
is also stated in the Grodno-TC implementation plan, section 1.

## Open items

| Item | State |
|---|---|
| `clocks` | port registers of the CRC unit 72.4 ps from the mean at SS in run 9 (limit 47 ps) |
| `electrical` | 8 data pins at 85.5 ps (one INVx1 net) and 2 clock pins at 77 ps in run 9 |
| `clock_layers` (own) | 224 trunk pieces off M6 and M7, worst clock transition 80.6 ps at SS (run 9) |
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
| `make signoff` | Everything from a clean checkout, then the sign-off command and the project's own scripts |
| `make reset_x` | Four-state reset simulation of the RTL (Icarus) |
| `make scan_flush` | Shift through every scan chain of the routed netlist |
| `make gate_activity` | Clock-gate activity of the RTL under the testbench (own check) |
| `make clock_report` | Clock wire by layer and worst transition against both limits |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, registers and behaviour (the specification) |
| `doc/plan.rst` | Pipeline, memories, FCS arithmetic, clocks, floorplan |
| `doc/design_review.rst` | Review findings and the runs that cover them |
| `doc/verification.rst` | Testbench runs, coverage and mutants |
| `doc/integration.rst` | Views, pins, clocks and power for the chip |
| `runs/README.rst` | Runs, their figures and records |
