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

The eleven runs take 1.5 s of simulation on the RTL. The workload run
measures 272.05 Gb/s, and every run measures a latency of 11 cycles
(run 13).

3 Coverage and mutants
======================

The figures from the sign-off command's function groups in the closing run
(run 13, ``make signoff`` at commit 23fbac8) are given in the following
table. The same figures were read in run 11.

==============================  =========================  =====================
Check                           Result                     Limit
==============================  =========================  =====================
Lines covered                   510 of 510 (100%)          90%
Branches covered                140 of 140 (100%)          90%
Mutants caught, all modules     30 of 30                   85%
Mutants caught, control logic   18 of 20                   70%
Gate simulation, synthesized    11 runs from three random  every run
netlist                         starts and all ones
==============================  =========================  =====================

Two control mutants survive. Both change only when a clock gate opens, and
neither changes an output under legal inputs, so both are listed here.

* ``gtc_apb.sv``, the start term of the request-copy enable stuck at 1. The
  request gate then opens in every ``pclk`` cycle while the core is ready,
  and the request fields are also copied in idle cycles. The core captures
  them only after the request toggle, and APB requires the master to hold
  them stable until the transfer ends.
* ``gtc_rewrite.sv``, the reset term of the rewrite unit's clock-gate
  enable inverted. The gate then stays open in every cycle out of reset,
  and in reset it opens only while a stage holds a valid word. The stage
  valids still clear, and the extra loads of the data registers happen
  only while no stage is valid, which no output shows. The term is kept
  because review finding R6 needs it for four-state and power-up
  behaviour.

Gate activity can be seen only on the gated clocks inside the design
(``u_apb.request_pclk`` and ``u_rewrite.gclk``). The testbench is held to
the design's ports, because the sign-off rules forbid references into the
design instance and the mutant and gate-level runs simulate a flattened
netlist in which these names do not exist. A check of the project's own,
``scripts/gate_activity.sh``, therefore runs the testbench on the RTL with
monitors bound into the APB bridge and the rewrite unit. It fails when the
request gate opens while ``apb_psel`` is low, or the rewrite gate opens
while no stage holds a valid word out of reset, with ``scan_en`` low in
both cases. It passes all eleven runs on the RTL, and it fails every run
on a copy of the RTL with either mutation applied (163 to 208 request-gate
errors a run for the first, one error in every closed cycle for the
second). The sign-off command's mutant figures above do not count this
check, so both mutants stay listed there as survivors.
