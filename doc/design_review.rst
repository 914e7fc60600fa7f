..
   ===========================================================================
   design_review.rst  Findings of the plan review and their fixes
   ===========================================================================

========================
Grodno-TC design review
========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was worked as a concrete case against the plan, and the plan was fixed
before the RTL was written. Later changes to the architecture are listed in
section 3 and were worked the same way.

2 Findings on the plan
======================

The findings, their fixes and the runs that cover them are listed in the
following table.

====  ==========================================  ========  ==================================================  ==============================
No.   Failing case                                Severity  Fix                                                 Covered by
====  ==========================================  ========  ==================================================  ==============================
R1    L2 with one tag holds the correction's ns   serious   The correction is read and rewritten in the word    bench run ``frames``
      bytes in word 0, and IPv4 with two tags               that holds its last ns byte. Its fraction is
      in word 1. Reading the field where it                 never read or changed.
      ends missed the words to change.
R2    A right-aligned EOP data term with a fixed  serious   Empty lanes are zeroed in arrival order, loop A     bench run ``frames``, placed
      32-byte advance fails the check on every              keeps the fixed advance, and the EOP state is       timing of S2
      EOP word with a nonzero empty count.                  compared with the residue advanced by the empty
                                                            count.
R3    A 60-byte Sync tagged by a bridge (64       serious   The regenerate state is advanced by the actual      bench run ``special``
      data bytes, pad at 62 and 63) was stomped             end. Early bytes that turn out to be pad are part
      at its EOP.                                           of the change pattern.
R4    A negative correction with two L2 tags      serious   Word 0 takes bytes 30 and 31 of the new correction  bench run ``special``
      carries into bytes that have already                  when the rewrite word follows within four cycles,
      left.                                                 from the rewrite word in S6 while word 0 is in S7
                                                            to S10. A later rewrite word cannot be waited for
                                                            within the fixed latency, so such a frame is
                                                            stomped and counted, and the README lists it as a
                                                            requirement not met.
R5    A core reset while an APB write waits       serious   Each domain's reset state is synchronized into      bench runs ``core_reset``,
      completes the write without an error, or              the other, and the bridge answers with an error.    ``apb_reset``
      replays it after the reset.                           A reset clears the request flag only once the
                                                            acknowledge is seen cleared, the bridge reopens
                                                            only with both flags at zero, and no transfer is
                                                            taken in the APB reset.
R6    Synchronous resets behind a gate held off   serious   Every gate enable includes the unit's               four-state reset simulation,
      by idle inputs never act, so a phantom                synchronized reset.                                 gate simulation from random
      word can leave.                                                                                           and all-ones starts
R7    One-word frames starve the mapper and       serious   No mapper read on SOP-and-EOP words, a bounded      bench run ``flood``
      counter ports and lose counts.                        wait that ends with an error, and counter updates
                                                            forwarded to the next read of the channel.
R8    Counter and mapper memories are used        serious   Per-channel valid bits read counters as zero, and   bench runs ``special``, ``core_reset``
      before they are written.                              the correction enable resets to zero.
R9    A stomp derived from the regenerated FCS    serious   The stomp is the inverse of the correct FCS of the  bench run ``frames``
      turns an upstream-stomped frame good.                 outgoing frame, derived from the check state.
R10   The north macro row is too wide at 40 and   serious   The mapper and group B macros sit under the notch;  floorplan run, target check
      48 carry bytes.                                       the row holds groups A and R only.
R11   The region below the notch is over-full.    minor     The check tree and loop A move west, beside the     placement density map
                                                            context logic.
R12   Buses cross the neck on layers that run     minor     The horizontal tracks of M4 and M6 in the neck are  global-route congestion map
      north to south.                                       kept for the buses.
====  ==========================================  ========  ==================================================  ==============================

3 Findings on later changes
===========================

The FCS arithmetic was refined when the RTL was planned, and the carry
was sized after the first synthesis (Grodno-TC implementation plan,
sections 3 and 4). The findings on these changes are listed in the
following table.

====  ==========================================  ========  ==================================================  ==============================
No.   Failing case                                Severity  Fix                                                 Covered by
====  ==========================================  ========  ==================================================  ==============================
R13   Advancing the regenerate state to a         serious   The state is kept pre-advanced to the predicted     bench runs ``frames`` and
      variable predicted end inside loop B                  end, so loop B applies only a fixed advance, a      ``special``, placed timing of S8
      needs up to 30 XOR levels in one cycle.               shift or a precomputed term.
R14   A changed frame whose early-written         minor     None. The bytes that define the correct FCS have    bench run ``special``
      predicted FCS lies past its actual end                left or were overwritten, so the FCS of such a
      cannot be given the inverse of its                    frame is not specified, and the frame is counted
      correct FCS.                                          as stomped. It leaves good only if the written
                                                            value happens to match, with odds near 2^-32.
R15   The first synthesis at 32 carry bytes       minor     The carry holds bytes 8 to 31 of the previous word  synthesis macro count, floorplan
      removed the macro for bytes 0 to 7,                   in three macros, and the block has eight macros.    target check
      because no field is read from them. Nine              The north row holds five macros.
      macros would leave one that nothing
      reads.
====  ==========================================  ========  ==================================================  ==============================

4 Findings of the second review
===============================

A second review of the plan gave three cases, worked against the design
as built. They are listed in the following table.

====  ==========================================  ========  ==================================================  ==============================
No.   Failing case                                Severity  Fix                                                 Covered by
====  ==========================================  ========  ==================================================  ==============================
R16   Early FCS bytes of a bridge-tagged 68-byte  serious   Already handled. Loop B shifts the early bytes out  bench run ``special``: 66 and
      Sync are pad, and a back-to-back EOP word             of the pre-advanced state in the early-write word   68-byte Syncs with early-write,
      could miss them in the regenerate state.              itself (plan, section 4.3), so the next word of     EOP and next SOP words
                                                            the channel sees them through the loop forward.     back-to-back
R17   A core reset of about eight cycles falls    serious   Already handled in the bridge. The core side        bench run ``core_reset``: an
      between two ``pclk`` edges, and the bridge            raises its ready only after the ``pclk`` side has   8-cycle ``rst_n`` in each of
      repeats or loses a write.                             dropped its own, so every core reset is seen on     the first four ``pclk`` cycles
                                                            the ``pclk`` side before a flag is compared.        of a write
R18   CORR_EN set between the SOP and the         serious   The enable is sampled with the mapper read at the   bench run ``special``: CORR_EN
      rewrite word of a frame applies a                     SOP word and kept for the frame (RTL commit         cleared, then set, between SOP
      residence made from an unloaded mapper                a384297; Grodno-TC interface specification,         and rewrite word of L2 two-tag
      constant, and the frame leaves good.                  section 4.1). The case's two outcomes were left     and IPv4 frames; fails on the
                                                            free by the specification before that change.       RTL before a384297
====  ==========================================  ========  ==================================================  ==============================

5 Findings on the revision 1.2 plan
===================================

The plan of revision 1.2, which adds EVENT_EN as a functional ECO on the
database of release 1.1, was reviewed in the same way. The reviewer read the
requirements, the plan's section on revision 1.2 and the released design's
specification, RTL and ECO stage. The findings are listed in the following
table.

====  ==========================================  ========  ==================================================  ==============================
No.   Failing case                                Severity  Fix                                                 Covered by
====  ==========================================  ========  ==================================================  ==============================
E1    An incremental ECO route of run 18's        serious   Cause: the pin's one access point lies 3 nm east    ECO runs 25b (the error again
      database stopped in its third iteration               of the gcell line x = 84.930 um, across which its   at the same pin), 25c and 26
      on DRT-1231 (``u_regs.dropped[7]`` D                  shape and its old wire run. A router worker whose   (none), and the [frozen]
      without an access point), where the new               box ends on that line and rips the net up finds     figures of ``grodno_tc_eco1``
      cells go. Routing every net again makes               the pin through the old wire, but no access point
      the layout new, and with clock wires left             in its box. Every net that the ECO does not change
      ROUTED changed 78 clock nets.                         is held as a FIXED wire, so no old wire is ripped
                                                            up. A held signal net with a short against a new
                                                            net after the first pass loses its whole wire and
                                                            is routed again from its guides. Nets rerouted is
                                                            a target.
E2    EVENT_EN taken at the SOP word cannot be    serious   EVENT_EN is read when the rewrite word passes the   bench run ``special,
      built from the planned cells. An IPv4                 event decode, and gates the six kinds at the D      event_writes``: writes between
      Sync whose rewrite word is word 1 sees a              inputs of ``s5_kind``. The interface                the SOP and word 1 of IPv4 and
      write between its SOP and word 1, which a             specification, section 5.5, states from which word  two-tag L2 frames, with other
      gate in the parser and a model that                   the new value holds and where the order is free.    channels in flight
      samples at the SOP judge differently.
E3    The release round's repair (repair_timing   serious   The ECO's repair may only swap flavours of cells,   [frozen] placement item and the
      with its default moves, then                          and the enable lines are buffered as they are       cells-moved goal of
      detailed_placement) can remove or move a              inserted.                                           ``grodno_tc_eco1``
      start cell, which breaks the frozen
      placement.
E4    Stitching the new flops into the nearest    minor     The new flops go between two register-file flops    scan flush of the ECO netlist,
      chain can put a ``clk`` flop among the                of ``clk``, past any lockup latch.                  scan_shift hold at the ECO's
      ``pclk`` flops that head chain 7, ahead                                                                   sign-off
      of its lockup latch, which fails hold in
      scan shift.
E5    With the release's design file, the         minor     The ECO has its own design file, which lists the    bench, rtl and equiv checks of
      ECO's rtl and bench checks judge the                  patched copy's RTL, model and testbench.            ``grodno_tc_eco1``
      revision 1.2 netlist against release
      1.1's RTL and model (ID 0x4754_0100, an
      error at 0x010).
====  ==========================================  ========  ==================================================  ==============================

6 Findings on the release 1.3 changes
=====================================

The two corrections of release 1.3, the top correction bytes of two-tag L2
frames and the order in which a reset clears the APB handshake flags, were
reviewed in the same way, with the requirements, the plan's sections 2, 4.3
and 5, the specification and the changed RTL. Cases were worked by hand and
in simulations of the whole block. The finding is listed in the following
table.

====  ==========================================  ========  ==================================================  ==============================
No.   Failing case                                Severity  Fix                                                 Covered by
====  ==========================================  ========  ==================================================  ==============================
A1    A master keeps a write in its access phase  minor     A transfer that is waiting when the APB reset       bench run ``apb_reset``, test
      through a ``presetn`` pulse. The core has             takes effect and stays selected ends after the      ``apb_pulses``
      performed the write before the reset took             release with ``apb_pslverr`` high and is not taken
      effect, and after the release the bridge              again.
      takes the held access phase as a new
      transfer and performs it again.
====  ==========================================  ========  ==================================================  ==============================
