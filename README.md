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

**Status: not signed off.** Run 8, the first route of the committed back
end (flow at commit 2ee01cb, RTL of commit c2a96fc), went through the ECO
stage, GDS and the whole sign-off command. It passed 26 checks, setup
(+2.9 ps at SS), hold (+3.5 ps at FF), static drop, DRC, LVS, equivalence
and gate simulation among them, and failed `clocks` (clock slew at TT
70.5 ps against 50 ps on 8 pins) and the open `electrical` item (20 pins
over 75 ps, mostly the scan_en net). Its verdict was SIGNOFF FAIL, because
the `slack` row of the open items had become stale; that row has since been
removed. The shift-mode repair of the scan_en net was added after run 8 and
has not been routed. The open items are listed below and in
`signoff/pending`. The table below gives each target with the latest
measured figure and the run that made it. Runs are described in
`runs/README.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, long-life derates | 0 ps or more | +2.9 ps, func at SS | run 8, sign-off |
| Hold, every mode and corner | 0 ps or more | +3.5 ps (FF) | run 8, sign-off |
| Throughput | 272 Gb/s | 272.05 Gb/s | run 8, sign-off bench |
| Input-to-output latency | at most 12 cycles, fixed | 11 cycles in every run | run 8, sign-off bench |
| Max transition, data and clock | 75 ps and 50 ps | 20 pins over 75 ps at SS (worst 92.1 ps, scan_en net); worst clock 75.3 ps at SS | run 8, sign-off and clock report (fails) |
| Clock slew at registers (TT) | 50 ps | 70.5 ps, 8 of 5,426 pins over | run 8, sign-off (fails) |
| SLVT share | at most 35% of cells | 5.4% | run 8, ECO stage report |
| Starting utilization | 46% | 45.6% | run 2, target check |
| Scan chains | 16, within 5% | 16 of 339 to 340 flops | run 2, target check |
| Static IR drop per rail | 2% at 2.5 mW a macro | VDD 1.24%, VSS 1.00% | run 8, sign-off (ir alone) |
| Clock trunk on M6/M7 only, leaves on M2 to M5 | no wire off its layers | 115 pieces off their layers (3,532 of 4,082 um of trunk on M6/M7, no leaf wire above M5) | run 8, clock report (fails) |
| Header carry (24 to 48 bytes) | set at the first synthesis | 24 bytes, eight macros (review finding R15) | run 1 |
| Placed worst setup slack at SS | within about 5% of the period | +39.2 ps (func, ideal clocks, at placement); +784.7 ps (scan_shift, routed) | run 2; run 5 |
| Cells (specification: about 48,000) | 96,000 planned in the locked limits | 30,775 synthesized, 43,227 placed with taps | run 5 |
| DRC, LVS, routing | clean | clean (0 router violations) | run 8, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 100%; 30 of 30 and 18 of 20 | run 8, sign-off |
| Equivalence, RTL match, gate simulation | pass | pass | run 8, sign-off |

Run 8 was built by the flow at commit 2ee01cb from the RTL of commit
c2a96fc and judged with the sign-off configuration at that commit. The
placement figures (run 2) come from the flow at commit ad49b0f. The drop
figures come from the `ir` group run alone on run 8.

The RTL was frozen at commit c2a96fc (the 24-byte carry). One change
followed, with review finding R18 as its reason: commit a384297 samples
CORR_EN at a frame's SOP word. Run 8 predates it. Its freeze is also
stated in the Grodno-TC implementation plan, section 1.

## Open items

| Item | State |
|---|---|
| `electrical` | 20 pins over 75 ps at SS in run 8, mostly the scan_en net; every port buffered |
| `clocks` | clock slew at TT 70.5 ps against 50 ps on 8 pins in run 8 |
| `clock_layers` (own) | 115 clock wire pieces off their layers, worst clock transition 75.3 ps at SS (run 8) |
| `clock_transition` (tool) | the command holds propagated clocks to 75 ps only; the own clock report checks 50 ps |
| `corr_en_at_sop` | review finding R18: the RTL of commit a384297 samples CORR_EN at SOP and passes its directed bench case; not yet synthesized or routed |
| `cells_planned` | the locked limits plan 96,000 cells against the specification's 48,000 |

## Building

Tools needed: the installed `signoff` command (the project's sign-off),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog and KLayout, with the ASAP7 kit as installed.

| Command | What it does |
|---|---|
| `make ci` | Landing checks, as run by `.ci/run`: function groups of the sign-off, the flow through global placement, the early sign-off, the target check and the four-state reset simulation |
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
