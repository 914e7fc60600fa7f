..
   ===========================================================================
   verification.rst  Testbench runs, coverage and mutant results
   ===========================================================================

=============================
Grodno-TC verification report
=============================

1 Testbench
===========

The top-level testbench (``tb/grodno_tc_tb.sv``) and its reference model
(``tb/gtc_model_pkg.sv``) were written from the Grodno-TC interface
specification by an author other than the RTL's. The model works on whole
frames: it computes the FCS of the outgoing bytes directly, so it shares no
arithmetic with the incremental FCS engine of the RTL. Every egress output
and every APB output is compared in every cycle, words byte for byte, and
egress outputs must be zero whenever ``out_valid`` is low.

2 Runs
======

The runs are given in the following table. Cycle counts are those of one
RTL run.

==================  ======================================================================  ======
Run                 Contents                                                                Cycles
==================  ======================================================================  ======
``workload``        One word per cycle on all 128 channels, registers written while         4,083
                    traffic flows, event frames on 16 channels, counter reads in flight
                    and idle. Prints the throughput.
``frames`` (two     Non-event and malformed frames, then L2 and IPv4/UDP with 0, 1 and 2    3,753
seeds)              tags at every length from 60 to 104 bytes with good, bad and inverted
                    FCS, then one frame for each end shift of the FCS regeneration.
``special`` (two    Events before CORR_EN, padded and bridge-tagged frames (66, 68, 70      3,828
seeds)              and 72 bytes), frames that end short, straddling predicted FCS,
                    two-tag carries into the top 16 bits (C = −100 among them),
                    upstream-stomped frames, frames abandoned by a new SOP. Then
                    bridge-tagged 66 and 68-byte Syncs whose early-write word, EOP
                    word and next SOP of the channel are back-to-back (R16), and
                    CORR_EN cleared and then set between the SOP word and the
                    rewrite word of L2 two-tag and IPv4 frames (R18). Both words are
                    kept 60 core cycles clear of the CONTROL write.
``back2back``       One channel in every cycle, then two to four channels in turn, then     1,543
                    a random mix without idle cycles.
``flood``           One-word frames on one and on six channels during mapper writes;        2,893
                    counter reads and a mapper write that end with the wait limit.
``waits``           Mapper reads and writes behind SOP words that stop 260 to 275 core      12,659
                    cycles after the setup phase, so the memory frees up on either
                    side of the wait limit. Each access ends normally with its effect,
                    or after the limit with an error and none, and is followed by an
                    ID read. Both outcomes must occur for reads and for writes.
``core_reset``      ``rst_n`` alone in mid-traffic and in mid-transfer, counter reads       6,431
                    after reset, an access in the first ``pclk`` cycle after release.
                    Then an 8-cycle ``rst_n`` between two ``pclk`` edges in each of
                    the first four ``pclk`` cycles of a LATENCY_NS or mapper write
                    (R17). Each write must end. The mapper constant then reads
                    the written value after a normal end and the old one after an
                    error, and LATENCY_NS reads its reset value in both cases. A
                    write and read-back follow.
``apb_reset``       ``presetn`` alone in mid-traffic and during waiting accesses, an        2,425
                    access in the first cycle after release.
``registers``       Every register, unmapped and read-only addresses, reserved words,       4,805
                    words before the first SOP counted in DROPPED, resets with a scan
                    pulse inside.
``counters``        Frames on all 128 channels, then FRAMES of every channel read           8,971
                    exactly.
==================  ======================================================================  ======

The workload run measures 272.05 Gb/s, and every run measures a latency of
11 cycles (run 29). The twelve runs take 6.9 s of simulation on the RTL in
the sign-off command's bench group (``signoff run signoff/grodno_tc.toml
--only design,bench``, figure ``rtl_simulation_s``).

3 Coverage and mutants
======================

The figures from the sign-off command's function groups in run 29
(release 1.4, the testbench of commit 09facea) are given in the following
table.

==============================  =========================  =====================
Check                           Result                     Limit
==============================  =========================  =====================
Lines covered                   528 of 528 (100%)          90%
Branches covered                150 of 150 (100%)          90%
Mutants caught, all modules     30 of 30                   85%
Mutants caught, control logic   19 of 20                   70%
Gate simulation, synthesized    12 runs from three random  every run
and final netlists              starts and all ones
==============================  =========================  =====================

One control mutant survives (105). It changes only when a clock gate
opens and no output under legal inputs. Earlier draws also left
``gtc_apb.sv``'s start term of the request-copy enable stuck at 1, which
the present draw does not take, and the own check below catches both.

* ``gtc_rewrite.sv``, the reset term of the rewrite unit's clock-gate
  enable inverted. The gate then stays open in every cycle out of reset,
  and in reset it opens only while a stage holds a valid word. The stage
  valids still clear, and the extra loads of the data registers happen
  only while no stage is valid, which no output shows. The term is kept
  because review finding R6 needs it for four-state and power-up
  behaviour.

Gate activity can be seen only on the gated clocks inside the design
(``u_apb.request_pclk``, ``u_parser.gclk`` and ``u_rewrite.gclk``). The
testbench is held to the design's ports, because the sign-off rules forbid
references into the design instance and the mutant and gate-level runs
simulate a flattened netlist in which these names do not exist. A check of
the project's own, ``scripts/gate_activity.sh``, therefore runs the
testbench on the RTL with monitors bound into the APB bridge, the parser
and the rewrite unit. It fails when the request gate opens while
``apb_psel`` is low, or the parser or rewrite gate opens while none of the
unit's three stages holds a valid word out of reset, with ``scan_en`` low
in every case. It also fails when a run has no cycle in which the parser
or rewrite gate should be closed. It passes all twelve runs on the RTL, and it fails
every run on a copy of the RTL with either mutation applied (47 to 208
request-gate errors a run for the first, one error in every closed cycle
for the second). The sign-off command's mutant figures above do not count
this check, so both mutants stay listed there as survivors.

3.1 Review draw with seed 7
---------------------------

A second draw of mutants
(``signoff run signoff/grodno_tc.toml --only mutants --seed 7``) caught 30
of 30 over all modules and 18 of 20 in control logic on the testbench
without the ``waits`` run. The two survivors are given in the following
table, with the check that now catches each.

======  =================  ===============================================  ============================
Mutant  File               Change                                           Caught by
======  =================  ===============================================  ============================
98      ``gtc_regs.sv``    ``waiting`` stuck at 1 as the condition of the   ``waits`` run
                           grant and wait-limit block, in the logic of
                           ``acc_err``
90      ``gtc_parser.sv``  ``~rst_n`` stuck at 1 in the enable of the       ``scripts/gate_activity.sh``
                           parser's clock gate
======  =================  ===============================================  ============================

Mutant 98 shows at the ports only after a mapper or counter access that
is granted in the 255th core cycle of its wait. The wait counter is then
left at the limit value, so the mutated logic raises ``acc_err`` at every
later edge of the register file's clock until the next access. A read
granted there ends with ``apb_pslverr`` and the data read, and after a
write granted there the next access to a local register ends with
``apb_pslverr``. An access that ends at the wait limit leaves the counter
at zero and shows nothing. No earlier run let a memory free up that close
to the limit. The ``waits`` run was built with Verilator as
``scripts/gate_activity.sh`` builds the testbench, without the monitors.
On a copy of the RTL with the mutation applied it prints three mismatches
and ``BENCH FAIL 3 errors``, at 267 busy cycles (a mapper read that ends
with an error and data ``8699b39f``, then an ID read that ends with an
error), and on the RTL it prints ``BENCH PASS``. The seed-7 draw repeated
with the ``waits`` run gives 30 of 30 and 19 of 20, with mutant 98 caught
by that run.

Mutant 90 leaves the parser's clock gate open in every cycle, which no
port shows, so mutant 90 is still a survivor of the sign-off command's
draw. The project's own checks did not catch it either.
``scripts/gate_activity.sh`` passed all twelve runs on the mutated copy,
and the elaboration and simulation steps of ``scripts/reset_x.sh``, which
reads ``rtl/`` only, also passed when repeated on the mutated sources. The
parser monitor was then added to the gate-activity check. It fails every
run on the mutated copy (608 to 8,232 errors a run, one in every closed
cycle) and passes every run on the RTL, whose parser gate closes in 608
to 8,232 cycles a run.

The sign-offs of runs 14 and 16 passed the gate-level simulation of all
twelve runs, ``waits`` included, on the synthesized and the final netlist.

The default draw, repeated with the ``waits`` run, still gives 30 of 30
and 18 of 20, with the two survivors of section 3 unchanged. Coverage
with the ``waits`` run (``signoff run signoff/grodno_tc.toml --only
coverage``) is 510 of 510 lines and 140 of 140 branches.

4 Event-type enable and the release 1.3 corrections
===================================================

EVENT_EN (Grodno-TC interface specification, section 5.5) and the two
corrections of release 1.3 (sections 4.3, 4.4 and 6.2) are verified by
tests written from the specification by an author other than the RTL's.
The sign-off command allows twelve runs, so a run may name several tests
(``+test=frames,event_types``). The first test of a run keeps its earlier
stimulus, and each later one starts after a short core reset with an
access in the first cycle after it. These tests, and the earlier tests
that gained cases, are given in the following table.

==================  ======================================================================
Test                Contents
==================  ======================================================================
``event_types``     The old software sequence first (CONTROL written 0x1, EVENT_EN never
                    written), then thirteen EVENT_EN values, 0x0 and 0xFFFF_FFF5 among
                    them. Each value sends every messageType on L2 and IPv4/UDP with 0, 1
                    and 2 tags, with bad and inverted FCS, a straddling predicted FCS and
                    a two-tag carry, and reads FRAMES, CORRECTED and STOMPED exactly.
``event_writes``    Writes between the SOP and word 1 of IPv4 and two-tag L2 frames (the
                    new value applies) and before word 0 of L2 frames with up to one tag,
                    on 40 channels; writes between frames of one channel while the others
                    carry traffic. Frames whose rewrite word would fall in a write's free
                    window carry only types whose bit does not change, and the model
                    flags any other as a testbench fault.
``registers``       Reset value and read-back of EVENT_EN, bits 31:4 reading zero, errors
                    at 0x014, 0x018, 0x030, 0x110, 0x210 and 0x011 without effect, and an
                    access to 0x010 in the first cycle after a double reset.
``core_reset``      A write to 0x010 during the reset ends with an error; a core reset in
                    mid-traffic after EVENT_EN was changed returns it to 0xF, read in the
                    first cycle after the reset.
``apb_reset``       EVENT_EN keeps its value through each ``presetn`` pulse; accesses to
                    0x010 in the first cycle after the release.
``top_bytes``       Two-tag L2 Syncs and Delay_Reqs of 70 and 72 bytes with *R* = 253 ns
(both ``special``   and corrections of −58 ns, every value from −1 to −100 ns, −252 to
runs)               −255 ns, values near 2^32 that do and do not carry, a carry through
                    each of the 16 top bits, and random values. Word 1 comes one to five
                    cycles after the SOP word (with idle slots, other channels' words or
                    a dropped word between), and 6 or 12 cycles after, and one frame is
                    abandoned by a new SOP. A second pass with EVENT_EN = 0x3 sends
                    Pdelay frames that must pass unchanged. Every egress byte and FCS,
                    and CORRECTED, STOMPED and DROPPED are checked exactly. The test
                    fails unless the top bytes change with word 1 at one, two, three,
                    four, and five or more cycles, and unless a frame is stomped for them.
``apb_pulses``      ``presetn`` pulses of seven ``pclk`` cycles after one to seven
(``apb_reset``      transfers, with dropped write setup phases sampled in the reset and a
run)                distinct value for every write, each register read back in the first
                    cycle after the release. One round ends with a mapper write that the
                    wait limit ends, so that a repeat of it would change the constant.
                    Short core resets follow odd transfer counts, with a write started
                    in each ``pclk`` cycle after the reset. Writes kept selected through
                    a pulse must end with ``apb_pslverr`` after the release and leave
                    the old or the new value, and one round pulses ``rst_n`` inside the
                    pulse so that a second performance would show. Setup phases
                    presented later in the reset, after ``apb_psel`` was low, and kept
                    are taken once after the release.
==================  ======================================================================

On the RTL of run 29 all twelve runs pass, the workload measures 272.05
Gb/s, and every run 11 cycles of latency (figures of section 3). A model
that ignores EVENT_EN fails ``event_types``, ``event_writes``,
``core_reset`` and ``apb_reset``, and one that reads it at the SOP word
fails ``event_writes``. On the sources before the release 1.3
corrections, ``top_bytes`` fails at its first frame (lanes 30 and 31 of
word 0 keep 0xFFFF), and ``apb_pulses`` fails on a dropped write's value
read back after the release. On the RTL of release 1.3, which wrote the top
bytes only when word 1 came one or two cycles after the SOP word,
``top_bytes`` fails with 202 errors: the 97 frames whose top bytes change
with word 1 three cycles (56) or four cycles (41) after the SOP word leave
lanes 30 and 31 of word 0 unwritten and a stomped FCS, and eight STOMPED
reads are too high. On the bridge before its held-transfer flag
(commit 77e9b90), ``apb_pulses`` fails with five errors: kept writes end
without ``apb_pslverr``, and the held write is performed again after a
core reset inside the pulse.
