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

![Run 29 layout: standard cells coloured by unit, SRAM macros and the notched outline](runs/grodno_tc_layout.png)

The picture is drawn by `make layout_png` from the final database of run
29. Flops are coloured by the unit in their names, and every other cell
takes the unit of the flops or macros nearest to it in the netlist. Clock
tree cells are black, and the M8 and M9 straps are shown faintly.

**Release 1.4 (commit 4b32be5, run 29) is the latest release, and the
block is signed off on it:** the sign-off command passes (`SIGNOFF PASS
grodno_tc: 28 passed` with the record of its figures compared, run 29b),
and so does every own check, the clock-layer report at SS and FF
included (no clock wire off its layers beyond pin access, worst clock pin
41.0 ps at SS and 36.8 ps at FF against 50 ps), with clean routing, DRC
and LVS, setup +5.2 ps and hold +10.2 ps. One requirement is not met for
one class of frame, as the table of targets states.

| Release | Commit | Run | Sign-off command | Clock report | Signed off |
|---|---|---|---|---|---|
| 1.0 | 23fbac8 | 13 | SIGNOFF PASS, 28 passed | fails at SS and FF | no |
| 1.1 | bc12c87 | 22, and 24 and 26 from an empty build folder | SIGNOFF PASS, 28 passed | passes at SS and FF | yes, withdrawn |
| 1.2 (revision, ECO on 1.1) | 6084dd8 | 26 | SIGNOFF OPEN, 28 passed, `equiv` open on its tool row | passes at SS and FF | no, withdrawn |
| 1.3 | 69a2fbd | 28 (to the route) and 28c | SIGNOFF PASS, 28 passed | passes at SS and FF | yes, replaced by 1.4 |
| 1.4 | 4b32be5 | 29, and 29b for the record; 30 by one make from synthesis at add93d4; 31 from the trunk route at 151bbe6 | SIGNOFF PASS, 27 passed with figures written (run 29), 28 passed with the record compared (runs 29b, 30 and 31) | passes at SS and FF | yes |

Release 1.4 changes one thing against release 1.3. Word 0 of a changed
two-tag L2 event frame takes the new top bytes of the correction when
word 1 comes one to four cycles after the SOP word, where release 1.3
needed it within two. While the rewrite word is in S6, word 0 is found in
S7 to S10 and its two bytes are written there (Grodno-TC implementation
plan, section 4.3). Frames whose word 1 comes five or more cycles later
are still lost, and the table of targets lists that requirement as not
met. Ports, registers and ID (0x4754_0101) are those of release 1.3.

Release 1.3 holds the function of revision 1.2 (the EVENT_EN register,
Grodno-TC interface specification, section 5.5), built from the RTL, and
corrects two faults that releases 1.1 and 1.2 share, which is why both are
withdrawn. A changed two-tag L2 event frame whose correction crossed a
multiple of 2^32 ns when the residence was added, a small negative
correction among them, was always stomped. And `presetn` alone could make
the APB bridge perform the last access a second time, or perform a write
whose setup phase was sampled in the reset. A reset now clears the
request flag only once the acknowledge is seen cleared, no transfer is
taken in the APB reset, and a transfer kept selected through the reset
ends with an error (plan, section 5).

Revision 1.2 was an ECO on release 1.1's final database. Its ECO stages
(`flow/eco1.mk`, `flow/scripts/eco1_*.tcl`, `eco/event_enable.patch`,
`designs/grodno_tc_eco1.json` and `signoff/grodno_tc_eco1.toml`) stay in
the tree but are not part of the build or CI. They run at commit ebcd366,
on release 1.1's sources.

How release 1.4 was built: run 29 was `SIGNOFF_RECORD=1 make signoff` in
a clean checkout of commit 12925fc with an empty build folder, at 12
back-end threads. Two flow changes were made on the way, each pulled into
the checkout, after which make started again in the same folder at the
changed stage, every earlier stage being up to date by its inputs'
content. Commit 3b0d76f ends the global-route stage with one more setup
repair, since the first global route ended at -41.2 ps. Commit 4b32be5
lets the ECO stage's flavour swaps mend a slew miss at an output port,
which had sent the stage into its repair round. The testbench of the
four-cycle window (commit 09facea) was in the checkout before the
sign-off. The run wrote its figures to `runs/signoff.csv`, and run 29b,
the sign-off command alone on run 29's build, compared them (Grodno-TC
runs, section 2, runs 29 and 29b; `runs/run29_signoff.txt`). Run 30 then
built commit add93d4 by one `make signoff` from an empty build folder, from
synthesis to the views, in 178 min. Against 4b32be5 that commit changes
documents, records, a test case and the ECO stage's flavour-swap lookup,
which run 29's ECO stage did not reach. Every stage database, the netlist,
the LEF, the Liberty views, their constraints and the GDS (its record dates
aside) came out equal to run 29's (`scripts/compare_builds.py`), and the
sign-off command passed with the record compared, as did every own check
and the abstract check (runs, section 2, run 30;
`runs/run30_signoff.txt`). Commit 151bbe6 changes the scripts of the
route stages from the trunk route on (one procedure for the clock wires'
layer rule and one for a marker report, where each stage had its own
copy) and the ECO stage's repair round, which the release does not take.
Run 31 was `make signoff` in a clean checkout of that commit on a copy of
run 30's build folder: the stages from the trunk route to the ECO stage
ran again, every later stage was up to date by its inputs' content, every
file that `scripts/compare_builds.py` compares came out equal to run 30's,
and the sign-off command passed with the record compared, as did every
own check and the abstract check (runs, section 2, run 31;
`runs/run31_signoff.txt`).

## Targets and results

Every figure below is release 1.4's, from run 29 (the sign-off command's
function groups with the testbench of commit 09facea). Run 30, one make
from synthesis at commit add93d4, and run 31, from the trunk route at
commit 151bbe6, gave the same databases and the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS/TT/FF, long-life derates | 0 ps or more | +5.2 ps, func at SS, loop B (`u_context.s8_regen_forward` to `u_crc_regen.s9_end_partial[21]`; five worst paths a section in `runs/run29_worst_paths.txt`) | run 29, sign-off |
| Hold, every mode and corner | 0 ps or more | +10.2 ps at FF (`in_ts[33]` to `u_ingress.s1_ts[33]`) | run 29, sign-off |
| Throughput | 272 Gb/s | 272.05 Gb/s | run 29, sign-off bench |
| Input-to-output latency | at most 12 cycles, fixed | 11 cycles in every run | run 29, sign-off bench |
| correctionField gains egress minus ingress; FCS stomped only when the check failed | every event frame | **not met** for one class of frame: a changed two-tag L2 event frame whose word 1 is presented five or more cycles after its SOP word, and whose correction differs from correction plus residence in its top 16 bits (it crosses a multiple of 2^32 ns, as every correction from −*R* to −1 ns does), is stomped (FCS table row 5). With word 1 one to four cycles after the SOP word, such a frame gets its correction and a good FCS. The interface lets word 1 come any number of cycles later, so no fixed latency of at most 12 cycles serves every such frame | run 29, sign-off bench (`top_bytes`); Grodno-TC interface specification, sections 4.3 and 4.4 |
| Max transition, data | 75 ps | 73.5 ps at SS (`u_crc_regen.s8_data[201]/D`), 58.5 ps at FF | run 29, sign-off and clock report |
| Max transition, clock, every corner | 50 ps | 41.0 ps at SS and 36.8 ps at FF (`clkbuf_leaf_107_u_crc_regen.gclk/A`) | run 29, clock report |
| Clock slew at registers (TT) | 50 ps | 24.5 ps | run 29, sign-off |
| Port registers near the mean arrival | 47 ps (5% of the period) | 19.7 ps at SS (`u_ingress.s1_ts[3]`; the ECO stage's own measure read 16.2 ps) | run 29, sign-off |
| Register clock arrival spread | reported | 106.5 ps at SS (270.4 to 377.0 ps), 70.5 ps at FF | run 29, clock report |
| Clock trunk on M6/M7 only, leaves on M2 to M5 | no wire off its layers | none off its layers at SS and FF: 330.1 of 6,181.7 um of trunk wire on M2 to M5, all within 1 um of a pin of its net, and no leaf wire above M5 | run 29, clock report |
| SLVT share | at most 35% of cells | 5.1% after the ECO stage (4.8% at placement) | run 29, ECO stage report and target check |
| Die area (outline at RTL freeze) | at most 19,853 um2 | 19,852 um2 (199.26 x 99.63 um, notched) | run 29, sign-off |
| Starting utilization | 46% | 46.0% (49.0% after placement) | run 29, target check |
| Scan chains | 16, within 5% | 16 of 340 to 341 flops, spread 0.3%; all shift on the routed netlist | run 29, target check and scan flush |
| Static IR drop per rail | 2% at 2.5 mW a macro | 1.78% on VDD (12.5 mV) and 1.28% on VSS | run 29, sign-off |
| Header carry (24 to 48 bytes) | set at the first synthesis | 24 bytes, eight macros (review finding R15) | run 1 |
| Instances (specification: about 48,000) | estimate; synthesized cells at most 1.5 times the locked 96,000 | 33,134 synthesized; 46,695 logic cells, 526 tie cells, eight macros and 242,896 tap and filler cells in the final netlist | run 29, sign-off and `scripts/instance_count.tcl` |
| DRC, LVS, routing | clean | clean | run 29, sign-off |
| Coverage, mutants | 90%; 85% and 70% | 528 of 528 lines and 150 of 150 branches; 30 of 30 over all modules and 19 of 20 control mutants (survivor 105, caught by the own gate-activity check) | run 29, sign-off |
| Clock-gate activity (own check) | no gate open with its enable terms low | pass, 12 runs | run 29, `scripts/gate_activity.sh` |
| Four-state reset (own check) | no unknown control output | pass | run 29, `scripts/reset_x.sh` |
| Equivalence, RTL match, gate simulation | pass | pass | run 29, sign-off |
| Liberty abstract against flat timing | within the tolerances of the integration notes | pass at SS and FF (nearest its limit: latest output change 9.18 ps against 9.41 ps at SS, `out_data[13]`; earliest output change 24.5 ps late against 30 ps, `out_channel[2]`) | run 29, `make abstract_check` |
| Power on the workload | reported | 84.3 mW | run 29, sign-off |

The RTL was frozen at commit c2a96fc (the 24-byte carry). Four changes
followed: commit a384297 samples CORR_EN at a frame's SOP word (review
finding R18), release 1.3 adds EVENT_EN and the two corrections above
(commits 77e9b90 and e6ed68b, review findings R4, R5 and A1), and release
1.4 widens the window of the two-tag top bytes (commit 12925fc, review
finding R4).

## Open items

| Item | State |
|---|---|
| `clock_transition` (tool) | Tried again with the command's version 1.6d on run 28c's database and on runs 29, 30 and 31 (on run 31 twice, the second time by `--only clocks,electrical`): `clocks` judged the 5,453 register clock pins at TT only (worst 24.5 ps on each), and `electrical` judged every pin against the 75 ps data limit. The own clock report checks 50 ps at every clock pin and corner in its place, and finds 41.0 ps at SS and 36.8 ps at FF on runs 29 to 31 |
| Two-tag L2 frames with a late word 1 | Requirement not met, listed in the table of targets: with word 1 five or more cycles after the SOP word, the top correction bytes leave in word 0 before the rewrite word's correction add, and no design within the fixed latency of at most 12 cycles can wait for a word that the interface lets arrive any number of cycles later |
| Flavour-swap test needs a routed build | The ECO stage's flavour swaps (`flow/scripts/vt_swap.tcl`) look a driver up by its timing object, so a slew miss driven by a flop, whose timing name lacks its database name's escapes, is mended too. `tests/cases/vt_swap_flop_slew.tcl` loads one scan flop's net on a routed ECO database and fails unless that flop is swapped; it needs a routed back end, so neither CI nor make runs it. It passed on run 29's database, and the procedure of release 1.4 stops on it with `invalid command name "NULL"` |
| ECO repair round | Runs 19, 22, 24, 28, 28c, 29, 30 and 31 needed none, so no release build has passed through it. It has mended one forced miss: on trial 30b, a copy of run 30's build with the `out_data[13]` buffer cut to BUFx2 (`tests/cases/eco_round_miss.tcl`), one round stepped the buffer to BUFx8, routed every signal net again to no violation in 46 min with the clock wires held FIXED and unchanged, and left the port at 59.5 ps; on trial 30c every check of `scripts/signoff_all.sh` passed on the result (`SIGNOFF PASS grodno_tc: 28 passed` with the record compared, setup +4.6 ps, hold +10.0 ps, and every own check), but the abstract check failed at SS: the model gives the latest change of `out_data[13]`, whose driver the round had stepped up, 10.50 ps early against 9.41 ps. `scripts/signoff_all.sh` now runs the abstract check as its ninth check, so `make signoff` judges the views of a run that takes the round; the check passes on run 31's build and fails on trial 30b's. Trial 30a, before the round timed its changed nets on placement estimates, left the same port at 78.2 ps after two rounds. Each round costs a whole signal route |
| Duplicated code | The revision 1.2 ECO's `eco1_route.tcl` repeats the wire walk of `clock_wire_shapes`, `eco1_place.tcl` the first lines of the wire walk of `wire_strays`, and `eco1_repair.tcl` the flavour-swap sequence of `eco.tcl`. They are left so, since those ECO scripts no longer run in the build. `scripts/clock_layers.tcl` keeps its own walk of the clock wires, so that the layer rule that it judges by is not the flow's code (it does read the flow's clock-net classes) |

Known weaknesses: setup margins are small (+5.2 ps on run 29 on loop B,
+7.0 ps on the S7 delta term, `u_rewrite.s7_changed_bits` to
`u_crc_regen.s8_low_term`, which the global-route stage needed a closing
repair to meet); hold at FF is +10.2 ps; the latest output change of the
abstract (9.18 ps against 9.41 ps at SS, `out_data[13]`) and its earliest
output change (24.5 ps against 30 ps) have little margin, and 5.66 ps of
the 9.18 ps come from the 83 um root net between the `clk` pin and the
root buffer, which the model gives the chip as a lumped pin capacitance
(Grodno-TC runs, section 2, trial 30c);
the SRAM models are typical only, so paths through the macros, power and
drop are estimates; the grid without M6 and M7 straps and with eight-row
stacks leaves the chip 0.22% of the 2% on VDD (Grodno-TC integration
notes, section 8); `make grid_drop` reads about 1.4 times the sign-off's
drop and judges no grid; the `waits` run reaches the 255th wait cycle only
through the present clock phases, and its own check fails the run if the
sweep stops straddling the limit; the trunk repair stage reroutes a trunk
net that strays, and the leaf repair stage a leaf net, but the leaf
repair's detailed route covers the whole die with every other net held
(38 min on run 28c) and has mended one database only (run 29 had nothing
to mend);
the command's mutant draw leaves control survivor 105, a clock-gate
enable term that no port shows, which the own gate-activity check
catches (Grodno-TC verification report, section 3); the APB bridge
relies on the fixed ratio of `clk` to `pclk` for the order in which the
handshake flags clear (Grodno-TC implementation plan, section 5).

### How far the sign-off checks went

The command's own notes limit its checks. DRC ran on 40 of the die's 200
windows (another `--seed` draws others), and the markers of the rules that
stock blocks also break were not judged (26,839 markers in 14 rules on run 29). LVS
traces metal and vias from the GDS to the pins and extracts no device.
The macros are black boxes taken as their LEF pins. Equivalence is not a
full proof: in the `rtl` check 32 of 17,787 compare points (`u_crc_check.s3_data_term` bits) rest on 20,000 random cycles, the design is compared with scan_en and
scan_mode at 0 only, and the scan outputs are not compared. Power and drop
use the macros' stated figures, and the workload's activity comes from a
run without cell delays, so glitch power is left out. Paths through the
macros use their typical timing views.

## Building

Tools needed: the installed `signoff` command (the project's sign-off),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang,
Verilator, Icarus Verilog and KLayout, with the ASAP7 kit as installed.
The test command of CI is `.ci/run`, which calls `make ci`.

| Command | What it does |
|---|---|
| `make ci` | Landing checks, as run by `.ci/run`: function groups of the sign-off, the flow through global placement, the early sign-off, the target check, the four-state reset simulation and the clock-gate activity check |
| `make sim` | Sign-off function groups on the RTL |
| `make place` | Synthesis through detailed placement |
| `make views` | Whole flow to GDS and the hand-off views |
| `make signoff` | Everything from a clean checkout to the views, then the sign-off command and every own check, the abstract check included, each run to its end by `scripts/signoff_all.sh`, with logs, result lines, a summary and the worst-path table in `build/signoff`. With `SIGNOFF_RECORD=1` the command also writes the run's figures to `runs/signoff.csv` |
| `make reset_x` | Four-state reset simulation of the RTL (Icarus) |
| `make scan_flush` | Shift through every scan chain of the routed netlist |
| `make gate_activity` | Clock-gate activity of the RTL under the testbench (own check) |
| `make grid_drop` | Drop estimate of the grid on the placed design, at the sign-off's power corner and bump points, for comparing grids |
| `make clock_report` | Clock wire by layer and worst transition against both limits |
| `make layout_png` | Layout picture of the final database in `build/back/grodno_tc_layout.png` |
| `make abstract_check` | Liberty abstracts against flat timing at SS and FF |
| `python3 scripts/integration_tables.py build/checks/abstract_check build/back/views` | Tables of the integration notes' sections 4, 5 and 6.2 from the abstract check's files and the Liberty models; stops on a missing file, an unparsed line or a port in no group |
| `make slew_estimate` | Global-route slew estimate against the first extraction |
| `ABSTRACT_VIEW=flat ABSTRACT_CORNER=slow ABSTRACT_OUT=/tmp/flat.tsv openroad -no_init -exit tests/cases/abstract_port_path.tcl` | Latest rising and falling paths to one output port (`ABSTRACT_PORT`, default `out_data[13]`) in a session of the abstract check, flat or (`ABSTRACT_VIEW=abstract`) by the model, with the clock path expanded; stops on an unknown port |
| `python3 scripts/compare_builds.py A B` | Stage databases, netlist, LEF, views and GDS (record dates aside) of two build folders by content; exits 1 on a difference and 2 on a missing or unreadable file |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, registers and behaviour (the specification) |
| `doc/plan.rst` | Pipeline, memories, FCS arithmetic, clocks, floorplan |
| `doc/design_review.rst` | Review findings and the runs that cover them |
| `doc/verification.rst` | Testbench runs, coverage and mutants |
| `doc/integration.rst` | Views, pins, clocks and power for the chip |
| `runs/README.rst` | Runs, their figures and records |
