..
   ===========================================================================
   plan.rst  Grodno-TC implementation plan
   ===========================================================================

=============================
Grodno-TC implementation plan
=============================

1 Design
========

Grodno-TC is one flat hardened level, ``grodno_tc``, closed on ASAP7 at
1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C) under the long-life
set-up. Its ports and behaviour are specified in the Grodno-TC interface
specification. The RTL is frozen at commit c2a96fc, and a later change
needs a reason from a report, a review finding or a failing test. The block
is one flat level, so its sign-off timing is its flat timing. This plan covers the pipeline, the memories, the FCS
arithmetic, the clocks, the floorplan and the test structure.

2 Pipeline
==========

Every accepted word takes the same eleven register stages, so the latency
is fixed at 11 cycles. The work of each stage is given in the following
table.

=====  ======================================================================
Stage  Work
=====  ======================================================================
S1     Ingress registers and acceptance. Group A read. Mapper read on SOP.
S2     Group A read data, forwarding select, check-CRC data term.
S3     Loop A: word index, check-CRC state, carry merge. Group A write.
S4     Window of carry and word, header decode. Time-of-day difference.
       Group R read.
S5     Residence sum, group R write. Frame decision, predicted end.
S6     Correction add. Search of S7 to S10 for word 0 of a two-tag L2
       frame.
S7     Byte-lane insertion of correction and checksum. Delta data term,
       advanced to the predicted end. Group B read.
S8     Loop B: regenerate state and frame flags. Group B write.
S9     EOP advance of the regenerate and check states.
S10    FCS insertion or stomp. Counter event.
S11    Egress registers.
=====  ======================================================================

Each field group is read one cycle before the stage that uses it and
written at the end of that stage. A word therefore sees, through the memory,
every write of its channel made three or more cycles earlier. The word one
cycle ahead is forwarded from the loop register, and the word two cycles
ahead from the write-back register, which covers the memory's return of old
data when one address is read and written in the same cycle.

3 Memories
==========

All memories are 128 words of 64 bits, one word per channel. Their use is
given in the following table.

===========  ======================  =====  =============================================
Group        Macro                   Count  Contents per channel
===========  ======================  =====  =============================================
A, carry     ``fakeregfile_128x64``  3      bytes 8 to 31 of the previous word
A, state     ``fakeregfile_128x64``  1      word index and flags, check-CRC state
R            ``fakeregfile_128x64``  1      residence time of the current frame
B            ``fakeregfile_128x64``  1      regenerate state, predicted end, frame flags
Mapper       ``fakeram7_128x64``     1      mapper constant, written over APB
Counters     ``fakeregfile_128x64``  1      FRAMES, CORRECTED and STOMPED
===========  ======================  =====  =============================================

The header carry (``HEADER_CARRY_BYTES``) was planned at 32 bytes, the
whole previous word, with the size to be set after the first synthesis.
That synthesis removed the macro that held bytes 0 to 7, because every field
that an event message needs from an earlier word starts at byte 12 or later
(the first TPID or EtherType) and lies within word 0. Bytes 8 to 11 share a
macro with bytes 12 to 15. The carry is therefore 24 bytes in three macros,
the smallest size in the accepted range of 24 to 48 bytes, and the block has
eight macros. A larger carry would add memories that nothing reads. Every
header field is read from the window of carry and current word.
Per-channel in-frame bits and counter-valid bits are flip-flops.

4 FCS arithmetic
================

4.1 Notation
------------

The CRC register *s* is the 32-bit register of the byte-wise reflected
CRC-32 of IEEE 802.3. Adv\ :sub:`k`\ (*s*) advances it by *k* zero bytes.
It is linear and invertible, so Adv\ :sub:`-k` exists, and all advances
commute. D(*w*) is the register after the 32 bytes of word *w* from a zero
start, a linear function of the data alone. Processing word *w* from state
*s* gives Adv\ :sub:`32`\ (*s*) XOR D(*w*). Four message bytes *m*, read as
a little-endian 32-bit value, give Adv\ :sub:`4`\ (*s* XOR *m*).

4.2 Check
---------

Loop A starts each frame at 0xFFFFFFFF and applies every word with its
empty lanes zeroed, so it always uses Adv\ :sub:`32`. At the EOP word, with
*z* empty lanes, the input FCS is good when the state equals
Adv\ :sub:`z`\ (0xDEBB20E3). The check state after the EOP word is
*S* = Adv\ :sub:`4+z`\ (*R*\ :sub:`d` XOR *f*), where *R*\ :sub:`d` is the
register after the data and *f* the received FCS. So
*G* = Adv\ :sub:`-(4+z)`\ (*S*) = *R*\ :sub:`d` XOR *f*, and each byte of
the correct input FCS *c* = NOT *R*\ :sub:`d` is NOT(*G* XOR *f*), bytewise,
for the FCS bytes present in the EOP word.

4.3 Regeneration
----------------

The change pattern is delta = out XOR in over the data bytes. The new FCS
is *f* XOR *F*, where *F* is the register of the change pattern from a zero
start over the data, and the correct FCS of the outgoing frame is *c* XOR
*F*. The stomp is NOT(*c* XOR *F*).

The change pattern is nonzero only in the rewrite word, in bytes written
early and, for L2 with two tags, in bytes 30 and 31 of word 0, so loop B
holds no data term. When the rewrite word of such a frame is in S6, its
correction add gives the new bytes 30 and 31, and word 0 is the nearest word
of the channel in S7 to S10. The change of the two bytes is XORed into word
0 as it enters S8, S9, S10 or the egress registers, so a rewrite word up to
four cycles behind word 0 is served. The rewrite word then carries the
change into D(delta) through one more matrix, Adv\ :sub:`32` of their
register, and is not stomped for them. A rewrite word five or more cycles
behind is still ahead of its correction add when word 0 leaves S10, and a
change in the bytes stomps the frame. Because the interface lets word 1
arrive any number of cycles after word 0, no fixed latency serves every
such frame.

Loop B keeps *Y*, the delta register pre-advanced by *q* = *Np* mod 32
bytes:

* before the rewrite word *Y* is zero;
* the rewrite word sets *Y* = Adv\ :sub:`q`\ (D(delta)), computed from the
  data alone ahead of the loop;
* every later word advances *Y* by Adv\ :sub:`32`;
* in the early-write word *Y* entering the word is the register of the
  change pattern up to *Np*, so its bytes 0 to *j* − 1 (*j* = 32 − *q*) are
  the early bytes, and *Y* leaves as *Y* shifted right by *j* bytes, which
  is the register after those bytes. From then on *q* counts as zero.

At the EOP word, with *n* = 28 − *z* (the lane of the first FCS byte,
negative when the FCS straddles), *F* is Adv\ :sub:`n−q`\ (*Y*) without an
early write and Adv\ :sub:`n`\ (*Y*) after one. When the early-write word
was the previous word and *n* is negative, FCS byte *k* of *F* is byte
*k* + *n* of *Y*, because the register is the change pattern shifted by the
bytes already written. The shift *n* − *q* lies between −34 and 28 and is
applied outside the loops, in S9.

5 Clocks and resets
===================

``clk`` runs at 941 ps and ``pclk`` at 10 ns, asynchronous to it in
functional mode. In scan shift mode both run at 10 ns and are timed
together. Each domain has its own reset, synchronized into it by a
two-flop chain without asynchronous reset, because ASAP7 has no scan
flip-flop with one. In scan mode the synchronized resets follow the pins.

Every unit is behind its own clock gate, enabled by the unit's valid or
access signals, by its synchronized reset, and forced open by ``scan_en``.
The reset term is needed because a synchronous reset acts only on a clock
edge.

The two domains meet only in the APB bridge. The ``pclk`` side holds the
request and toggles a request flag, which is synchronized into ``clk``. The
``clk`` side performs the access and answers with a toggled acknowledge.
Each domain's reset state is synchronized into the other, and the ``pclk``
side holds ``apb_ready`` low while either is in reset. A reset never clears
one flag while the other side can still act on the difference. The core
reset stops issuing at once. The ``pclk`` side clears its request flag
only once ``apb_ready`` has been low for a ``pclk`` edge and the
acknowledge, synchronized without reset, reads zero; by then the ``clk``
side has closed the bridge and cleared its acknowledge, which takes it
four ``clk`` cycles. ``apb_ready`` rises again only with both flags at
zero, one ``pclk`` cycle or more after the clear, so the cleared request
reaches ``clk`` first. A transfer is taken only out of the APB reset, so
no request field is loaded in it. While the core is in reset the bridge
ends every new access at once with an error.

6 Floorplan
===========

6.1 Outline
-----------

The outline was sized once, from the first full synthesis, for a starting
utilization of 46% of the notched core. The figures are given in the
following table.

=====================================  ===================
Quantity                               Value
=====================================  ===================
Standard cells after the scan swap     5,237 um2
Macros (eight)                         2,327 um2
Notched core at 46%                    16,423 um2
Die                                    199.26 x 99.63 um
Notch (northeast)                      69.71 x 39.96 um
Core margin                            1.08 um
=====================================  ===================

The die is 2:1 wide and its height is a whole number of rows. The notch is
35% of the width and 40.1% of the height, rounded to the site and row
grid, and is cut from the die itself, so it holds no row, cell, wire or pin.

6.2 Macros
----------

Data flows from west to east. The group A and group R macros (five) form a
row along the north edge west of the notch, in back-to-back pairs whose pin
edges face channels that lead down into the context logic. The mapper and
group B macros sit flush under the notch's horizontal edge, the mapper's
pins facing west to the residence unit and group B's facing east to the
rewrite engine. The counter macro sits on the south edge near the APB pins.
Each macro is flush with a core edge or leaves at least 14 um of rows,
because shorter rows get no tap cell, and is placed unturned or mirrored so
that its pin edge faces logic. A halo of 1.08 um and a soft blockage of
4.32 um along each pin edge leave room for the hold buffers of the macro
inputs.

6.3 Pins
--------

Ingress pins lie on the west edge and egress pins on the east edge below
the notch, both on M4 and M6. Time-of-day pins lie on the notch's inner
edges, and the APB, clock, reset and scan pins on the south edge on M5 and
M7. Each group is ordered along the data flow by the pin script.

6.4 Power grid
--------------

The grid has M1 and M2 rails, M5 straps, and an M8 and M9 mesh that passes
through every bump site of its net. The chip's bumps are taken on a 40 um
pitch, with VSS offset by half a pitch in both axes, and the sign-off's
drop analysis feeds the grid there. M6 and M7 carry no straps. Each M5
strap reaches every M8 strap of its net by a via stack through M6 and M7,
so those layers hold only the stacks' landing pads and stay free for the
clock trunks and the signal buses. The strap pitches, for one VDD and VSS
pair, are given in the following table.

=======  ===========  ==========
Layer    Width (um)   Pitch (um)
=======  ===========  ==========
M5       0.120        2.70
M8, M9   1.600        8.00
=======  ===========  ==========

A stack has one column of cuts under the M5 strap and at most eight rows
under the 1.6 um mesh strap. A landing pad is 0.054 um plus 0.078 um for
each row after the first, so the pads on M6 and M7 are 0.60 um long, under
the rule deck's limit of 0.64 um on the width of M6 across its direction.
Twelve rows (0.91 um) broke that limit at 347 places on run 14.

The number of rows sets the drop. ``make grid_drop`` estimates it on the
placed design at the sign-off's power corner (TT, 0.70 V), with 2.5 mW on
each macro, vectorless activity and the chip's bump points as supplies. Its
total power is below the workload's, yet its worst drop lies at a hot spot
that the workload does not have, and on run 14 it read 2.13% on VDD where
the sign-off read 1.53%. It is used to compare grids on one placement, and
the sign-off applies the limit. The following table gives the estimate in
percent of the supply and the sign-off's figure on the routed design.

=====================  ==========  ============  ============  ===========
Grid                   Placement   Estimate VDD  Estimate VSS  Sign-off
=====================  ==========  ============  ============  ===========
Stacks of twelve rows  run 14      2.13          1.84          1.53/1.07
Stacks of eight rows   run 14      2.33          2.06          not routed
Stacks of eight rows   runs 15-16  2.53          2.43          1.78/1.29
=====================  ==========  ============  ============  ===========

The macros get their own M5 straps at a 2.16 um pitch over their M4 supply
pins, joined to the mesh by the same stacks. The via arrays use a cut
pitch of 0.078 um from M5 to M8 and 0.114 um between M8 and M9, because
the stock arrays break the kit's via spacing.

6.5 Clock tree
--------------

The clock enters on the south edge. The tree is built from LVT buffers
(BUFx4 to BUFx16f) with sink clusters of at most 8 flops within 12 um, so
that leaf transitions stay within 50 ps at SS on the resistive M2 to M5
wire that the leaf nets get. Each unit's clock gate
heads a branch of its own. The macro clock pins are taken off before the
tree is built, because the tree builder would give them a tree of their
own that arrives well ahead of the flops, and each is then hung on a buffer
of its own beside the macro, fed from the trunk net whose arrival is
nearest to that of the flops around it.

The tree builder leaves some trunk nets crowded or long. A trunk net over
40 ps at a load hands its loads to two new buffers, and one over 32 ps
whose loads lie over 50 um away gets a chain of BUFx16f towards the middle
of its loads, one buffer for each 40 um. These passes add buffers to some
branches only, which made the CRC unit's output registers late, so a leaf
buffer over 15 ps late at a port register is then fed from a higher trunk
net. The leaf buffers given one net form a group, which that net feeds
through a chain of the same kind and, for more than five leaf buffers, a
share buffer for every five at most. The group's feed is built from that
net and from each net above it in turn, and kept where its port registers
lie nearest the mean arrival of all port registers.

A chain follows the straight line or one of the two L shapes from its
driver to its end, whichever crosses the shortest stretch where no cell may
stand (the notch, the macros and their halos), and a buffer that falls into
such a stretch moves along the way to its nearest free point. The CRC
unit's branch is the case that needs this: its branch nets start at the
notch's west edge and its output registers lie east of the mapper
and group B macros, so the way runs down the notch's west side and then
east across the two macros, with no buffer over them.

The thresholds are set from the spread between the tree step's placement
estimate and extraction after routing, measured pin by pin on run 13.
Where a trunk net stayed on M6 and M7, a clock pin's extracted transition
was at most 1.14 times the estimate, and the pins beyond that (up to 1.76
times) hung on nets that the router had taken down to M2 to M5. A last
pass therefore splits or repeats every trunk net still over 36 ps at a
load, which leaves 41 ps at 1.14 times against the 50 ps limit. Nets of
60 um and more went further: run 16's CRC nets of 61 to 74 um read 36 ps
on the estimate and 63.1 ps extracted, and a 68 um chain segment of trial
17b read 27 ps and 52.0 ps, which the 40 um segments now prevent. The last
pass can make port registers late again (run 15: the CRC unit's output
registers 39.1 ps after the mean on the estimate and 52.6 ps at sign-off),
so the port registers are balanced once more after it, and the ECO stage's
port swaps mend what remains, as described below.

A leaf net is a clock net that drives a register or a macro clock pin,
and every other clock net, clock-gate feeds among them, is a trunk net.
Trunk nets are routed on M6 and M7 only, by the global router's clock layer
range. Leaf nets are held to M2 to M5 by a second global route of the leaf
nets alone on those layers, whose guides the detailed router follows. It
may still step off them onto M6 for a short piece (0.22 um of one net on
run 28), so the leaf repair stage after the route of every net takes up
the wire of any leaf net with a piece above M5 and routes it again, with
every other net held as a FIXED wire and M6 and M7 obstructed over the
die.

A trunk net reaches a buffer's M1 pin through a via stack from M1 to M6
over the pin. Each of M2 to M5 in the stack carries a landing pad and may
carry a stub that runs at most 1 um beyond the pin's shape, which is enough
to step past a landing pad of the power grid's stacks to the nearest free
track. Trunk wire on M2 to M5 beyond that reach breaks the clock routing
rule, and the project's clock report counts every such piece on every
routed database.

Run 19 left 50 trunk pieces beyond that reach, most of them joins of 1 to
3 um on M2 or M3 between the input pins of two loads of one trunk net that
stand 1.1 to 2.2 um apart. The detailed router takes such a join in place of
two via stacks to M6, off its guides, and also with the trunk nets routed
alone (Grodno-TC runs, section 2, trials 19c to 19h). The trunk stage
therefore routes the trunk nets alone first, with routing obstructions on
M2 to M5 over the whole die except a zone round each trunk pin for its via
stack. A zone reaches 0.6 um beyond its pin's shape and is narrowed, down
to 0.2 um, where another trunk pin stands near, so that the zones of two
pins 0.6 um or more apart keep 0.2 um between them and no wire can join
them below M6, also not through a third pin's zone. A zone that then lies
wholly under an M5 strap pair, with no M5 track left for its stack's
landing, is widened across x to the nearer side that has one, within
0.95 um of the pin (47 of 1,209 zones on run 21): without that, every one
of the 12 markers left by run 20's trunk route was on a net with a pin
under such a pair, nine of them via stacks between or against its straps,
and with it the trunk route of run 21 ended with no marker. A trunk net that a marker names after the 12 passes of
the trunk route is left as a ROUTED wire for the route of every net to
mend; the others are written as FIXED wires.

A net can still pass from its pin's zone into the zone of another net's pin
nearby and climb there: on run 21 one net of 234 ran 1.24 um along M2 from
a buffer's input under a strap pair into the zone of the same buffer's
output. The trunk repair stage finds every trunk net with a piece beyond
pin access by the clock report's rule, takes up its wire and routes it
again alone, with the other trunk nets held as FIXED wires and M2 to M5
obstructed except round its own pins (no marker and no such net left on
run 21's trunk route, trial 22).

The route of every net then starts from that database in a session of its
own, since the detailed router keeps its copy of the design from one call
to the next in a session and does not take back the nets that the trunk
route set aside (run 20 stopped there on DRT-0218). The router neither rips
up nor rewrites a FIXED wire, and the route stage counts the held trunk
nets that it changed and fails on any.

With the earlier grid, M7 strap pairs covered 1.18 um of every 5.44 um and
M6 pairs 0.67 um of every 5.4 um, more than a global-route cell (0.57 um),
and on run 13 the routed trunk nets still had 98 pieces off M6 and M7 where
legs or pins lay under a pair. The grid of section 6.4 leaves M6 and M7 to
the stacks' landing pads, so no column or row of global-route cells lacks
trunk tracks. Every M6 and M7 guide piece of a trunk net is still widened
by two cells across x and one across y, which gives the detailed router
room to step past the landing pads without leaving the trunk layers.

After extraction, the ECO stage mends what is left by swapping cells
between RVT, LVT and SLVT. The three views of a cell share one layout apart
from the implant layers, so a swap moves no pin and needs no route, and the
clock wires stay as routed. A data pin over 75 ps gets its driver made
faster, and an endpoint with less than 2 ps of setup gets the cells of its
worst path made faster one at a time. While a port register of ``clk``
lies within 6 ps of the port skew limit (5% of the period from the port
registers' mean arrival at SS), the next tree buffer up the latest
register's clock path is made faster. A swap is kept only if it mends its
miss and leaves setup, hold and the slew and capacitance counts no worse.

Misses that swaps cannot mend go to a repair round that resizes and adds
cells and routes every signal net again, after the pin access of every
cell is computed again. The clock wires stay regular wires, so that the
router checks every rule against them, but while it runs they are written
as FIXED wires, which the router neither rips up nor rewrites; left as
ROUTED wires, its repair passes changed 78 clock nets and raised the trunk
pieces off M6 and M7 from 55 to 116 (trial 19f), and held as FIXED they
changed none and the route ended clean (trial 19g). The stage counts the
clock nets and shapes that the route changed, and the clock report judges
the result. The nets that the round's repair changes are timed on
placement estimates while every other net keeps its extracted parasitics.
The repair sizes a driver toward the kit's target slew, not toward a
port's limit, so an output port that it leaves over the limit gets a
stronger buffer or inverter of the same flavour, one size at a time, until
its estimate lies 10% inside the limit. With neither, the repair timed the
nets it changed on wire-load models with no wire, and on trial 30a a port
slew miss outlasted two rounds, each a whole signal route; with both, on
trial 30b, one round mended the same miss (59.5 ps extracted against 75).
Two other forms of the round failed. One held the clock nets as special
wiring, against which the router checks no corner-spacing or end-of-line
rule, and on run 14 it left 154 places where signal wires came too close
to a clock wire. The other routed only the touched nets and stopped on
pins of untouched nets without an access point (DRT-1231; run 11, and
trial 19a with every cell's access computed again). Run 25b found the
cause at trial 19a's pin: the D pin of ``u_regs.dropped[7]`` has one access
point, 3 nm east of a gcell line that its shape and its old wire cross, and
a router worker whose box ends on that line finds the pin through the old
wire when it rips the net up, but keeps no access point outside its box. The global-route
stage repeats its slew repair until a pass changes no cell (at most three
more passes), so that the routed database reaches the ECO stage with no
miss on its own estimate; on run 18 one pin left that stage at 76.1 ps.
Those passes and their incremental routes can slow a path that the setup
repair had just met (run 29: from +5 ps to -41 ps on the delta term of
S7), so the stage ends with one more setup repair, a hold repair and an
incremental route.

6.6 Register clock arrivals
---------------------------

On run 24 (the release 1.1 database) the 5,344 register and macro clock
pins of ``clk`` receive the rising edge between 287.8 and 427.1 ps at SS
(mean 313.2 ps, spread 139.2 ps), where run 13 spread over 74.4 ps. The
pins were grouped by clock gate and by the number of tree buffers ahead of
them with ``scripts/clock_arrivals.tcl``, which gives the cause in the
following table.

==========================  =====  ==========  ==============  ==============================
Branch                      Pins   Buffers     Arrival (ps)    Cause
==========================  =====  ==========  ==============  ==============================
every unit, main body       5,010  8 to 10     287.8 to 336.6  none (11 ungated registers
                                                               behind 15)
context unit, late group    198    10 and 11   353.7 to 366.7  one to three more levels than
                                                               the unit's other registers
CRC regeneration, east      136    11 to 13    373.6 to 427.1  three repeat buffers and one
                                                               split buffer
==========================  =====  ==========  ==============  ==============================

The CRC regeneration registers at x = 190 to 198 um, the S10 output
registers and ``ev_channel`` among them, hang on a branch that leaves the
unit's clock gate at (128, 30) um, climbs to the branch's upper buffers at
y = 88 to 92 um and returns to (127, 62) um, and then crosses east over the
group B and mapper macros through three BUFx16f repeat buffers 40 um apart
and one split buffer. The repeat and split buffers are those of the tree
stage's transition passes (section 6.5), which run 13's tree did not have.
The late branch costs the worst paths as follows.

* Setup at SS: the worst path (+4.9 ps) launches at
  ``u_crc_regen.ev_channel[0]`` at 425.7 ps (late derate) and captures at
  ``u_counters.update_written`` at 247.0 ps (early derate), a difference of
  178.7 ps, where paths between registers of the main body differ by 64.5
  to 69.3 ps, the derate spread alone. The late branch therefore costs that
  path about 110 ps. The loop B path at +19.3 ps differs by 112.6 ps.
* Hold at FF: ``u_crc_regen.s9_data[235]`` to ``s10_data[235]`` launches at
  145.6 ps and captures on the late branch at 267.6 ps, 122.0 ps later. The
  path keeps +11.2 ps through four hold buffers, and every S9 to S10 hop of
  the east registers carries such buffers.

A shallower feed of the east CRC registers (their own branch from the root,
or the repeat chain started at the gate) would recover most of that
setup margin and the hold buffers. It needs a new tree and is not part of
release 1.3.

7 Timing set-up
===============

Every mode is timed at the SS and FF corners. The long-life set-up
(``constraints/long_life.tcl``) is sourced by both mode SDCs and only
tightens the kit. OpenSTA applies one derate set to setup and hold alike,
so the tighter value is taken at each point, as in the following table.

=============================  ======  ======  ======================================
Object                         Early   Late    Source
=============================  ======  ======  ======================================
Standard cells                 0.95    1.10    5% OCV, plus 5% late for aging
Clock-network cells            0.92    1.10    a further 3% spread for hold
Nets                           0.95    1.05    5% OCV
Macros (typical view only)     0.85    1.20    10% on top of the cell derates
=============================  ======  ======  ======================================

The transition limit is 75 ps on data nets and 50 ps on clock nets at every
corner. LVT is the primary flavour, RVT is allowed, and SLVT is held to at
most 35% of the cells.

8 Test
======

Scan shift runs at 100 MHz on 16 chains whose lengths differ by at most 5%.
Every flip-flop is swapped to its scan twin after synthesis, and the chains
are stitched by location after global placement. The few ``pclk`` flops
head one chain and meet the ``clk`` flops through a lockup latch. The
macros are not on the chains, and their writes are blocked while
``scan_en`` is high. A chain never ends on the first stage of a
synchronizer.

9 Releases
==========

Release 1.1 is the first release signed off. Revision 1.2 added EVENT_EN
(Grodno-TC interface specification, section 5.5) as a functional ECO on
release 1.1's final database: 87 cells placed on filler sites and routed
with every other wire held. Release 1.3 builds the same function from the
RTL with two corrections: the top correction bytes of two-tag L2 frames
(section 4.3) and the order in which a reset clears the APB handshake
flags (section 5). It is laid out anew by the release flow, so the ECO
stages of revision 1.2 (``flow/eco1.mk``, ``flow/scripts/eco1_*.tcl``,
``eco/event_enable.patch`` and its sign-off configuration) are no longer
part of the build. They run at commit ebcd366 on release 1.1's sources.
Release 1.4 widens the window of the two-tag top bytes from two cycles to
four (section 4.3) and is again laid out anew.
