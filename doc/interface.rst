..
   ===========================================================================
   interface.rst  Grodno-TC ports, registers and behaviour
   ===========================================================================

=====================================
Grodno-TC interface specification
=====================================

1 Function
==========

Grodno-TC is the PTP transparent-clock processor of one 200G line group.
It receives a channelized stream of 256-bit words for 128 channels, one word
per core cycle, and presents every word on the egress ports exactly 11 core
cycles later. On PTP event messages carried over L2 or over IPv4/UDP it adds
the residence time to the correctionField, zeroes the UDP checksum and
regenerates the FCS. A frame that arrives with a bad FCS leaves with a
stomped FCS. The block never stalls and has no backpressure.

This document states what is seen at the ports and registers. It is the
reference for the testbench and its model, and it describes release 1.4.

2 Ports
=======

All ports are synchronous to ``clk`` except the APB group, which is
synchronous to ``pclk``. The ports are listed in the following table.

=================  =====  =====  ==============================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================
``clk``            in     1      Core clock, 1.0625 GHz
``rst_n``          in     1      Core reset, active low, asynchronous at the pin
``in_valid``       in     1      Ingress word valid
``in_channel``     in     7      Channel of the word
``in_sop``         in     1      First word of a frame
``in_eop``         in     1      Last word of a frame
``in_empty``       in     5      Empty byte lanes of an EOP word
``in_error``       in     1      MAC error flag, carried with the word
``in_data``        in     256    Word data, byte lane 0 in bits 255:248
``in_ts``          in     80     Ingress timestamp, read with ``in_sop``
``tod_sec``        in     48     Time of day, seconds
``tod_nsec``       in     32     Time of day, nanoseconds
``out_valid``      out    1      Egress word valid
``out_channel``    out    7      Channel of the word
``out_sop``        out    1      First word of a frame
``out_eop``        out    1      Last word of a frame
``out_empty``      out    5      Empty byte lanes of an EOP word
``out_error``      out    1      MAC error flag
``out_data``       out    256    Word data
``pclk``           in     1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in     1      APB reset, active low, asynchronous at the pin
``apb_paddr``      in     12     Byte address
``apb_psel``       in     1      Select
``apb_penable``    in     1      Enable (access phase)
``apb_pwrite``     in     1      Write
``apb_pwdata``     in     32     Write data
``apb_prdata``     out    32     Read data
``apb_pready``     out    1      Transfer done
``apb_pslverr``    out    1      Transfer error
``scan_en``        in     1      Scan shift enable, 0 in functional mode
``scan_mode``      in     1      Scan test mode, 0 in functional mode
``scan_in``        in     16     Scan chain inputs
``scan_out``       out    16     Scan chain outputs
=================  =====  =====  ==============================================

``in_ts`` holds seconds in bits 79:32 and nanoseconds in bits 31:0.

3 Word stream
=============

3.1 Framing
-----------

A frame is the sequence of words of one channel from a word with
``in_sop`` to the next word of that channel with ``in_eop``. Words of
different channels interleave in any order, and words of one channel may
arrive in consecutive cycles. A frame starts in byte lane 0 of its SOP word.
Its EOP word holds 32 minus ``in_empty`` valid bytes in lanes 0 upwards, and
``in_empty`` is read only on EOP words. A word with both ``in_sop`` and
``in_eop`` is a one-word frame. The last four valid bytes of a frame are its
FCS. Byte *i* of a frame is lane *i* mod 32 of its word *i* / 32, and word 0
is the SOP word. While ``in_valid`` is low the other ingress inputs are
ignored.

A word is accepted when the core is out of reset and either the word has
``in_sop`` set or its channel is in a frame. A channel is in a frame from an
accepted SOP word up to and including the next accepted EOP word of that
channel. An SOP word on a channel that is already in a frame starts a new
frame, and the unfinished frame is abandoned. Frames shorter than 16 bytes
are outside this specification.

3.2 Latency and egress
----------------------

An accepted word presented in cycle *n* is presented on the egress ports in
cycle *n* + 11, with the same channel, SOP, EOP, empty count and error
flag as presented (the empty count also on words that are not EOP words),
and with its data changed only as section 4 states. Empty lanes pass
unchanged. A word that is not
accepted is dropped, and ``out_valid`` is low in cycle *n* + 11. In every
cycle in which ``out_valid`` is low, all other egress outputs are zero.
``in_error`` travels with its word and does not change the processing.

A word that arrives while the core is in reset is dropped and not counted.
A word dropped after the reset ends, because its channel is not in a frame,
increments the DROPPED register.

4 Frame processing
==================

4.1 Event messages
------------------

A frame is a candidate for correction when every condition below holds.
Byte offsets count from the start of the frame, and *T* is the number of
VLAN tags.

* A VLAN tag is a TPID of 0x8100 or 0x88A8 at offset 12 (first tag) or 16
  (second tag, only after a first). At most two tags are recognised.
* The EtherType at 12 + 4\ *T* is 0x88F7 (L2 PTP) or 0x0800 (IPv4).
* For IPv4, the byte at 14 + 4\ *T* is 0x45, the flags and fragment offset
  at 20 + 4\ *T* masked with 0x3FFF are zero, the protocol at 23 + 4\ *T* is
  17, and the UDP destination port at 36 + 4\ *T* is 319 or 320.
* The PTP header starts at *P* = 14 + 4\ *T* (L2) or 42 + 4\ *T* (IPv4). The
  low nibble of byte *P* (messageType) is 0, 1, 2 or 3, and the low nibble
  of byte *P* + 1 (versionPTP) is 2.

The correctionField occupies bytes *P* + 8 to *P* + 15. Its first six bytes
are the nanosecond part, a signed 48-bit number in network order, and its
last two bytes are the fraction, which is never read or changed. The
correction is rewritten in the rewrite word, the word that holds byte
*P* + 13. The positions are given in the following table.

=======  ===  =============  =====================  ==============
Kind     *T*  Rewrite word   Nanosecond bytes       UDP checksum
=======  ===  =============  =====================  ==============
L2       0    0              22 to 27               none
L2       1    0              26 to 31               none
L2       2    1              30 to 35               none
IPv4     0    1              50 to 55               40 and 41
IPv4     1    1              54 to 59               44 and 45
IPv4     2    1              58 to 63               48 and 49
=======  ===  =============  =====================  ==============

The predicted data length *Np* is 14 + 4\ *T* plus the IPv4 total length
(bytes 16 + 4\ *T* and 17 + 4\ *T*) for IPv4, and *P* plus the PTP
messageLength (bytes *P* + 2 and *P* + 3) for L2, raised to 60 when it is
smaller. The predicted FCS occupies bytes *Np* to *Np* + 3.

A candidate is changed when, in addition, the CONTROL register's CORR_EN bit
is set when the frame's SOP word is processed, the rewrite word is not an EOP
word, and *Np* is at least 32 times (rewrite word + 1), and the bit of
EVENT_EN that its messageType selects is set (section 5.5). Every other
frame is unchanged.

4.2 Residence time
------------------

For the SOP word of every frame, presented in cycle *n*, the block samples
the time of day presented on ``tod_sec`` and ``tod_nsec`` in cycle *n* + 3.
The residence time *R* of the frame is

  *R* = (tod_sec − ts_sec) × 10^9 + (tod_nsec − ts_nsec) + LATENCY_NS + MAPPER[*c*]

computed modulo 2^64, where ts is the frame's ``in_ts``, *c* its channel,
LATENCY_NS the register of that name and MAPPER[*c*] the channel's mapper
constant. LATENCY_NS and MAPPER[*c*] are read as unsigned 32-bit numbers.
LATENCY_NS, like CORR_EN, is read when the frame's SOP word is processed.
For an SOP word presented while a write to either is in progress the order
is free.

4.3 Changes to a changed frame
------------------------------

In the rewrite word of a changed frame:

* the nanosecond field *C* becomes (*C* + *R*) mod 2^48, where the low 48
  bits of *R* are added. For L2 with two tags, bytes 30 and 31 lie in word
  0 and are written there only when word 1, the rewrite word, is presented
  one to four cycles after the SOP word. Otherwise they leave with their
  input value and only bytes 32 to 35 are written.
* for IPv4, the UDP checksum becomes zero.

When the predicted FCS starts in one word and ends in the next (*Np* mod 32
is 29, 30 or 31) and the word that holds byte *Np* is not the EOP word, the
bytes of the predicted FCS in that word are written early: byte *Np* + *k*
becomes its input value XOR byte *k* of *E*, where

  *E* = FCS(out[0 .. *Np* − 1]) XOR FCS(in[0 .. *Np* − 1])

and out[] holds the frame as changed so far. When the prediction is right
and the input FCS is good, these bytes equal the new FCS. Byte *k* of a
32-bit FCS value is its bits 8\ *k* + 7 to 8\ *k*, in the order of IEEE
802.3 (CRC-32, reflected, initial value and final XOR all ones).

4.4 FCS check, regeneration and stomp
-------------------------------------

*N* is the actual data length of the frame (its length less four), and
out[0 .. *N* − 1] is the outgoing data, including every byte written early.
The input FCS is good when it equals FCS(in[0 .. *N* − 1]).

Only the FCS bytes that lie in the EOP word are written. A byte of the FCS
that lies in the word before the EOP word has already left, and keeps the
value that it left with. The FCS bytes in the EOP word receive the values in
the following table, applied in order, the first matching row winning.

====  =================================================  ==================================
Row   Frame                                              FCS bytes in the EOP word
====  =================================================  ==================================
1     unchanged, input FCS good                          unchanged
2     unchanged, input FCS bad                           bytes of NOT FCS(in[0 .. N−1])
3     changed, *N* < *Np*                                not specified (stomped)
4     changed, input FCS bad                             bytes of NOT FCS(out[0 .. N−1])
5     changed, L2 with two tags, word 1 presented five   bytes of NOT FCS(out[0 .. N−1])
      or more cycles after the SOP word, and *C* + *R*
      differs from *C* in its top 16 bits
6     changed, *N* > *Np*, and an FCS byte lies in the   bytes of NOT FCS(out[0 .. N−1])
      word before the EOP word
7     changed, otherwise                                 bytes of FCS(out[0 .. N−1])
====  =================================================  ==================================

Rows 2 to 6 are stomps. A stomped frame always leaves with a bad FCS, and a
frame that arrives stomped upstream is never made good. In row 3 the value
is not specified, but the frame is counted as stomped. Rows 1 and 7 leave
with a good FCS when the input FCS was good. A frame abandoned by a new SOP
has no FCS written and is not counted.

5 Registers
===========

5.1 Register map
----------------

Registers are 32 bits wide at word-aligned byte addresses. The map is given
in the following table. Bits not listed read as zero and ignore writes.

===============  ==========  ======  =====================================================
Address          Name        Access  Contents
===============  ==========  ======  =====================================================
0x000            ID          RO      0x4754_0101
0x004            CONTROL     RW      bit 0 CORR_EN, reset 0
0x008            LATENCY_NS  RW      fixed latency in ns added to the residence, reset 0
0x00C            DROPPED     RO      words dropped after reset (section 3.2), 32 bits, wraps,
                                     reset 0; a read includes every word dropped in a slot
                                     that left the egress ports (``out_valid`` low in cycle
                                     *n* + 11) before its setup phase, and no word presented
                                     after it ended
0x010            EVENT_EN    RW      bits 3:0, event types corrected, reset 0xF (section 5.5)
0x400 + 4 *c*    MAPPER[c]   RW      mapper constant of channel *c* in ns, no reset
0x800 + 16 *c*   FRAMES[c]   RO      frames of channel *c*, 24 bits, wraps
0x804 + 16 *c*   CORRECTED   RO      changed frames of channel *c*, 20 bits, wraps
0x808 + 16 *c*   STOMPED     RO      stomped frames of channel *c*, 20 bits, wraps
0x80C + 16 *c*   (reserved)  RO      reads zero
===============  ==========  ======  =====================================================

A write to a read-only address, and any access to an address that is not in
the map, ends with ``apb_pslverr`` and has no effect. Reads that end with an
error return zero.

5.2 Per-channel counters
------------------------

A frame is counted when its EOP word is accepted. FRAMES counts every frame,
CORRECTED every changed frame, and STOMPED every frame of rows 2 to 6 of
section 4.4. After a core reset every counter of every channel reads zero.
A read returns a count that includes every frame whose EOP word was
presented on the egress ports before the read's setup phase, and no frame
whose EOP word was presented on the ingress ports after the read ended; for
frames in between the order is free. A channel idle for 16 cycles before
and during a read reads exactly.

5.3 Mapper constants
--------------------

MAPPER[*c*] is held in a single-port memory that is also read for every SOP
word that is not an EOP word. An APB access to it waits for a cycle without
such a read. The core reset leaves the constants unchanged, so software
writes them once before it sets CORR_EN. A write takes effect for SOP words
presented after the write ended. SOP words presented before its setup phase
use the old value, and for an SOP word presented while the write is in
progress the order is free.

5.4 Waits
---------

An access to MAPPER or to a counter address, the reserved word included,
that has not found a free cycle of its memory after 256 core cycles ends
with ``apb_pslverr`` and has no effect. Each accepted EOP word takes one
cycle of the counter memory.

5.5 Event-type enable
---------------------

The addresses 0x014 to 0x3FC are outside the map.

Bit *t* of EVENT_EN enables the correction of event messages whose
messageType (the low nibble of byte *P*, section 4.1) is *t*. The types are
listed in the following table.

===  =====================
Bit  messageType
===  =====================
0    0, Sync
1    1, Delay_Req
2    2, Pdelay_Req
3    3, Pdelay_Resp
===  =====================

Bits 31:4 read zero and ignore writes. The core reset sets the register to
0xF. Waits and errors of an access are those of CONTROL. Software that never
writes EVENT_EN, and only writes CONTROL with 0x1, therefore corrects every
event type.

A candidate whose messageType bit is clear is an unchanged frame in every
respect. Its correctionField and UDP checksum keep their input values, its
FCS bytes follow rows 1 and 2 of section 4.4, FRAMES counts it, CORRECTED
does not, and STOMPED counts it only in row 2 (input FCS bad).

The bit is read when the frame's rewrite word is processed, not with the SOP
word as CORR_EN is. The rewrite word is word 0 for L2 with up to one tag and
word 1 otherwise (section 4.1). For a write to EVENT_EN, the following rules
hold for frames of every channel.

=================================================  ===========================
Rewrite word of the frame presented                Value of EVENT_EN applied
=================================================  ===========================
before the setup phase of the write                old value
after the access cycle that ends the write         new value
from the setup phase to that access cycle          either value, the order is
                                                   free
=================================================  ===========================

A write between the SOP word and word 1 of an IPv4 frame, or of an L2 frame
with two tags, therefore applies to that frame. When ``rst_n`` is asserted,
frames in flight are dropped as section 6.2 states, and EVENT_EN reads 0xF
from the first access that completes normally after the reset.

6 APB and resets
================

6.1 Transfers
-------------

The slave follows APB3. A transfer has a setup phase (``apb_psel`` high,
``apb_penable`` low) and one or more access cycles (both high). The transfer
starts at the ``pclk`` edge that samples its setup phase and ends in the
access cycle in which ``apb_pready`` is high, which also gives
``apb_prdata`` and ``apb_pslverr``. Outside that cycle ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are zero. The number of wait cycles is not
fixed, because the request and the answer cross between ``pclk`` and
``clk``. ``pclk`` may stop between transfers while both resets are high.

6.2 Resets
----------

Each clock domain has its own reset. ``rst_n`` resets the core and
``presetn`` the APB slave. Either can be asserted alone at any time, also in
mid-traffic and in mid-transfer, and each must be held for at least four
cycles of its own clock. Each reset takes effect and ends within three
cycles of its own clock after the pin changes.

======================  ==============================================================
State                   Behaviour
======================  ==============================================================
``presetn`` asserted    Until the reset takes effect the slave may still end a
                        transfer that the master has dropped. From then on
                        ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are zero.
                        An access in progress in the core may or may not take effect,
                        and has taken effect or not before the first transfer after
                        the release ends. No other access is performed in the reset. A
                        transfer that was waiting when the reset took effect and that
                        the master keeps selected ends after the release with
                        ``apb_pslverr`` high and no further effect, as does one that
                        the master sets up in its place in the reset without dropping
                        ``apb_psel``. A transfer set up after it ends completes
                        normally. A transfer that the master drops in the reset has no
                        effect, and one set up later in the reset, after ``apb_psel``
                        was low, and kept is taken after the release. The APB reset
                        leaves every register and counter unchanged.
``rst_n`` asserted      ``out_valid`` and all egress outputs are zero, ingress words are
                        dropped, and registers and counters return to reset values. An
                        APB transfer that starts four or more ``pclk`` cycles after
                        ``rst_n`` is asserted, while the core is in reset, ends in its
                        first access cycle with ``apb_pslverr`` high. One whose setup
                        phase lies within three ``pclk`` cycles after ``presetn`` is
                        released may take up to two more access cycles. A transfer in
                        progress ends normally if its access was performed in the core
                        before the reset took effect, and otherwise with
                        ``apb_pslverr`` high and no effect.
``presetn`` released    The first transfer, also one whose setup phase is in the first
                        cycle after the release, completes normally.
``rst_n`` released      A transfer that starts within the window given below ends with
                        ``apb_pslverr`` high and no effect, and later transfers
                        complete normally.
Either reset            A transfer is never lost without an error, and never performed
                        twice.
======================  ==============================================================

The core counts as in reset for APB purposes from the assertion of
``rst_n`` until at most eight ``pclk`` cycles after its release, because the
state crosses through synchronizers in both directions. A transfer that
starts in that window ends with an error.

7 Scan
======

In functional mode ``scan_en`` and ``scan_mode`` are low, and ``scan_in``
is ignored. With ``scan_mode``
high the synchronized resets follow the pins. With ``scan_en`` high every
clock gate is open, the memories are not written, and the 16 chains shift
from ``scan_in`` to ``scan_out`` at 100 MHz. ``scan_out`` is zero in the RTL.
The chains are stitched in the layout, and there ``scan_out`` carries the
last flip-flop of each chain in every mode.

8 Throughput
============

The block accepts one word in every cycle on any mix of channels, back-to-
back words of one channel included, which at 1.0625 GHz is 272 Gb/s.
