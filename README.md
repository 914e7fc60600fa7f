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
black, and the M8 and M9 straps are shown faintly.

**Release 1.0 is commit 23fbac8. The block passes the sign-off command
(SIGNOFF PASS) but is not signed off**, because the project's own
clock-layer report fails. Run 13 built every stage with `make signoff` from
a clean checkout of commit fb13d8e (build/ linked to an empty folder). At
commit 23fbac8, which changed only the open items, the runner's recording
switch and documents, `make signoff` found every stage up to date and gave
`SIGNOFF PASS grodno_tc: 28 passed`, with setup +3.2 ps at SS and hold
+9.0 ps at FF under the long-life set-up, no data pin over 75 ps, and
DRC, LVS, equivalence, gate simulation, static drop, coverage and
mutants passing. Of the own checks, scan flush, four-state reset,
clock-gate activity, the target check and the worst-path report pass, and
the clock-layer report fails at SS and FF: 159 pieces of clock wire lie off
their layers (158 trunk pieces off M6 and M7, one leaf piece on M6), and
the worst clock pin is at 57.0 ps at SS and 54.5 ps at FF against 50 ps. Three attempts have not closed it (see Open items). The
table below gives each target with its figure and the run that made it.
Runs are described in `runs/README.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, long-life derates | 0 ps or more | +3.2 ps, func at SS (loop B, five worst paths in `runs/run13_worst_paths.txt`) | run 13, sign-off |
| Hold, every mode and corner | 0 ps or more | +9.0 ps (FF) | run 13, sign-off |
| Throughput | 272 Gb/s | 272.05 Gb/s | run 13, sign-off bench |
| Input-to-output latency | at most 12 cycles, fixed | 11 cycles in every run | run 13, sign-off bench |
| Max transition, data | 75 ps | within the limit at every corner | run 13, sign-off |
| Max transition, clock, every corner | 50 ps | 57.0 ps at SS and 54.5 ps at FF on trunk pins; leaf pins within | run 13, clock report (fails) |
| Clock slew at registers (TT) | 50 ps | 22.4 ps | run 13, sign-off |
| Port registers near the mean arrival | 47 ps (5% of the period) | 34.8 ps | run 13, sign-off |
| Register clock arrival spread | reported | 74.4 ps at SS, 57.6 ps at FF | run 13, clock report |
| SLVT share | at most 35% of cells | 11.9% | run 13, final stage report |
| Die area (outline at RTL freeze) | at most 19,853 um2 | 19,852 um2 (199.26 x 99.63 um, notched) | run 13, sign-off |
| Starting utilization | 46% | 45.7% (48.5% after placement) | run 13, target check |
| Scan chains | 16, within 5% | 16 of 339 to 340 flops; all shift on the routed netlist | run 13, target check and scan flush |
| Static IR drop per rail | 2% at 2.5 mW a macro | 1.25% (8.7 mV, worst rail) | run 13, sign-off |
| Clock trunk on M6/M7 only, leaves on M2 to M5 | no wire off its layers | 158 trunk pieces off M6 and M7 and one 0.56 um leaf piece on M6 (661 of 6,935 um of trunk on M2 to M5); 98 on the route before the ECO | run 13, clock report (fails) |
| Header carry (24 to 48 bytes) | set at the first synthesis | 24 bytes, eight macros (review finding R15) | run 1 |
| Instances (specification: about 48,000) | estimate; synthesized cells at most 1.5 times the locked 96,000 | 32,632 synthesized; 46,281 placed without tap, tie and fill cells; 290,967 with them (2,690 taps, 526 ties, 241,470 fillers) | run 13, sign-off and `scripts/instance_count.tcl` |
| DRC, LVS, routing | clean | clean | run 13, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100% of lines and branches; 30 of 30 data and 18 of 20 control mutants | run 13, sign-off |
| Clock-gate activity (own check) | no gate open with its enable terms low | pass, 11 runs | run 13, `scripts/gate_activity.sh` |
| Four-state reset (own check) | no unknown control output | pass | run 13, `scripts/reset_x.sh` |
| Equivalence, RTL match, gate simulation | pass | pass | run 13, sign-off |
| Liberty abstract against flat timing | within the tolerances of the integration notes | pass at SS and FF (worst: earliest output change 28.4 ps late at SS against 30 ps) | run 13, `scripts/abstract_check.sh` |
| Power on the workload | reported | 84.5 mW | run 13, sign-off |

Every run-13 figure comes from the databases that `make signoff` built from
a clean checkout of commit fb13d8e and judged at commit 23fbac8, and the
sign-off command's figures are recorded in `runs/signoff.csv`. The placement
figures come from the same run. The summary of the runner is in
`runs/run13_signoff.txt`.

The RTL was frozen at commit c2a96fc (the 24-byte carry). One change
followed, with review finding R18 as its reason: commit a384297 samples
CORR_EN at a frame's SOP word. Runs 9 onward are built from it. Its freeze
is also stated in the Grodno-TC implementation plan, section 1.

## Open items

| Item | State |
|---|---|
| `clock_layers` (own) | 158 trunk pieces off M6 and M7 and one leaf piece on M6, worst clock transition 57.0 ps at SS and 54.5 ps at FF (run 13). Three attempts: trunk guides raised and paired (run 11, 168 pieces), guides widened beside the strap pairs (run 12, 107 on the route), tree cells moved clear of the strap pairs (run 13, 98 on the route). The routed database had 98 pieces before the ECO and 159 after it, for a cause not yet found |
| `clock_transition` (tool) | the command holds clock nets to 75 ps in `electrical` and register clock pins to 50 ps at TT only; the own clock report checks 50 ps at every corner in its place, and fails as above |

Known weaknesses: the worst setup path (loop B, +3.2 ps at SS) and the
earliest output change of the abstract (28.4 ps against 30 ps) have little
margin; the SRAM models are typical only, so paths through the macros,
power and drop are estimates; the sign-off bench cannot reach the two
surviving control mutants, which `scripts/gate_activity.sh` catches.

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
