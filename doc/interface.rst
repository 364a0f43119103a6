Kultarr-FCM interface
=====================

Kultarr-FCM sits in a Fibre Channel link between an external SerDes and the
next device. The decoded receive bus enters on the west pads and leaves
unchanged on the east pads. A copy of the stream is parsed, matched against
``TERMS`` offset-mask-value terms and counted per rule and per flow. A mode-0
SPI port carries configuration and readout. This note gives everything that
is seen at the ports and in the registers, in enough detail to verify the
chip from it.

``TERMS`` is 46 in this release. Every figure below holds for any value from
32 to 64.

This note covers three silicon revisions. Revisions 2 and 3 differ from
release 1.1 in the ID register and in how an errored frame updates the flow
table (see Flow table). Revision 3 also mends three faults of release 1.1 and
revision 2. Those two revisions

* take each content word into the CRC register from bit 31 down and expect
  the CRC word to be the ones' complement of that register, so a frame with
  a correct FC-FS CRC is counted as errored
* compare each content word with the offset in force at that time, and form
  the rule at the EOF with the enable and AND-with-next bits in force then
* carry out or lose, once ``core_clk`` runs, a command whose issuing ``sclk``
  edge came while the core was held in reset

Nothing else that is seen at the ports differs between the revisions. A
statement that names no revision holds for all three, except in these three
points, where this note describes revision 3.

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - ID
     - build
   * - 1
     - 1.1
     - 0x46434D01
     - full mask
   * - 2
     - 1.2
     - 0x46434D02
     - metal-only ECO on the 1.1 masks, with the errored-frame rule of the
       flow table wired from spare cells. Its two new registers are spare
       flops outside the scan chains.
   * - 3
     - 1.3
     - 0x46434D03
     - full mask, with the function of revision 2 in the RTL and the three
       faults above mended. The two registers are ordinary synthesized flops
       on the scan chains.

Ports
-----

Every signal passes through an IHP SG13G2 I/O cell. All inputs are
``sg13g2_IOPadIn``, all outputs ``sg13g2_IOPadOut16mA``, and ``miso`` is
``sg13g2_IOPadTriOut16mA``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``rxclk``
     - in
     - west
     - (clock)
     - forwarded receive clock from the SerDes, 53.125 MHz
   * - ``rxd[15:0]``
     - in
     - west
     - rxclk
     - decoded receive half-word, ``rxd[15:8]`` is the earlier byte
   * - ``rxk[1:0]``
     - in
     - west
     - rxclk
     - K flags, ``rxk[1]`` for ``rxd[15:8]``, ``rxk[0]`` for ``rxd[7:0]``
   * - ``txclk``
     - out
     - east
     - (clock)
     - forwarded transmit clock, ``rxclk`` inverted
   * - ``txd[15:0]``
     - out
     - east
     - txclk
     - retransmitted ``rxd``
   * - ``txk[1:0]``
     - out
     - east
     - txclk
     - retransmitted ``rxk``
   * - ``core_clk``
     - in
     - north
     - (clock)
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``sclk``
     - in
     - south
     - (clock)
     - SPI clock, 20 MHz at most, low while idle
   * - ``cs_n``
     - in
     - south
     - sclk
     - SPI chip select, active low
   * - ``mosi``
     - in
     - south
     - sclk
     - SPI data in, sampled on ``sclk`` rising
   * - ``miso``
     - out
     - south
     - sclk
     - SPI data out, changes on ``sclk`` falling, high impedance while ``cs_n`` is high
   * - ``test_mode``
     - in
     - south
     - static
     - 0 in functional use; 1 bypasses the reset synchronizers and enables ``scan_out``
   * - ``scan_en``
     - in
     - south
     - static
     - scan shift enable, 0 in functional use
   * - ``scan_in[3:0]``
     - in
     - north, south
     - per chain
     - scan chain inputs (chain 0 rxclk, 1 and 2 core, 3 sclk), held low in functional use
   * - ``scan_out[3:0]``
     - out
     - north, south
     - per chain
     - scan chain outputs, held low while ``test_mode`` is 0

The supply pads are VDD and VSS for the core and IOVDD and IOVSS for the I/O
ring. The pad order is given in the specification.

Receive stream
--------------

The SerDes delivers one half-word per ``rxclk`` rising edge. Two consecutive
half-words form a 32-bit transmission word, the first one in bits 31:16. The
four K flags of a word are ``k[3:0]``, with ``k[3]`` for bits 31:24.

Word alignment follows the comma character K28.5 (0xBC with its K flag set).
A half-word with K28.5 in ``rxd[15:8]`` and ``rxk[1]`` set is the first half
of a word. The aligner starts unaligned after reset and takes the phase of
the first such half-word. A K28.5 in ``rxd[15:8]`` at the other phase moves
the alignment to that phase. The word that the move breaks is dropped, and
the next word written to the core carries the realign flag. A K28.5 in
``rxd[7:0]`` is not a comma for this purpose and is passed as data.

Words are written to the core every second ``rxclk`` cycle while aligned.
The stream is never stalled, and no word is dropped except as stated here and
under Resets.

Ordered sets
~~~~~~~~~~~~

A word is an ordered set when byte 3 (bits 31:24) is K28.5 with ``k[3]`` set
and ``k[2:0]`` are clear. The parser decodes these, with bytes written as
hexadecimal values of bits 31:24, 23:16, 15:8 and 7:0:

.. list-table::
   :header-rows: 1

   * - ordered set
     - bytes 2, 1, 0
     - result
   * - SOFc1, SOFi1, SOFn1
     - B5 17 17, B5 57 57, B5 37 37
     - start of frame, class index 0
   * - SOFi2, SOFn2
     - B5 55 55, B5 35 35
     - start of frame, class index 1
   * - SOFi3, SOFn3
     - B5 56 56, B5 36 36
     - start of frame, class index 2
   * - SOFf, SOFc4, SOFi4, SOFn4
     - B5 58 58, B5 19 19, B5 59 59, B5 39 39
     - start of frame, class index 3
   * - EOFt, EOFdt, EOFn
     - 95 or B5, then 75 75, 95 95 or D5 D5
     - end of frame, normal
   * - EOFa
     - 95 or B5, then F5 F5
     - end of frame, aborted
   * - EOFni, EOFdti
     - 8A or AA, then D5 D5 or 95 95
     - end of frame, invalid

Any other ordered set (idles, primitive signals, primitive sequences) is
ignored, inside a frame as well as outside. It is neither content nor part of
the frame length.

Frames
~~~~~~

A frame is the words from a SOF to the next EOF, both included. Its length is
that number of words, saturating at 1023. The content is the words between
SOF and EOF: the 6 header words, the payload and the CRC word. Content word
index 0 is the first header word (R_CTL and D_ID), index 1 holds CS_CTL and
S_ID. A word with a K flag that is not an ordered set is a content word like
any other.

* A frame is **good** when its CRC checks and it ends with a normal EOF. It is
  **errored** when the CRC fails or it ends with EOFa, EOFni or EOFdti.
* The CRC follows FC-FS and is computed as in IEEE 802.3: CRC-32 with
  polynomial 0x04C11DB7, preset to all ones, over the header and payload in
  transmission order. That order takes bits 31:24 of each word first, then
  23:16, 15:8 and 7:0, and each byte from its bit 0. The CRC word holds the
  complemented CRC with its least significant byte in bits 31:24, which is
  the IEEE 802.3 CRC-32 of the header and payload bytes read little-endian. A
  good frame leaves the register (shifting towards bit 31) at 0xC704DD7B
  after the CRC word.
* A frame shorter than 9 words is a **runt**. It increments the runt counter
  of its class and nothing else.
* A frame is **truncated** when a SOF, a realign flag or a monitor reset comes
  before its EOF. A truncated frame increments the runt counter of its class
  and nothing else, whatever its length. The SOF that truncates a frame starts
  a new one. A word that carries the realign flag is decoded as a word outside
  any frame, so a SOF there opens a new frame and an EOF there is ignored.
* Words outside a frame, other than SOF, are ignored.

The minimum complete frame is 9 words (SOF, 6 header words, CRC, EOF). The
longest that Fibre Channel allows, 537 words, is counted like any other.

Rule matching
~~~~~~~~~~~~~

Term ``t`` has an offset (content word index 0 to 63), a 32-bit mask, a
32-bit value, an enable bit and an AND-with-next bit. While a frame is open,
the term is hit by the content word whose index equals its offset when
``(word & mask) == (value & mask)``. A hit is held until the frame ends.
Content words with index 64 or more are compared with nothing.

At the end of a complete, non-runt frame, rule ``t`` matches when term ``t``
is enabled and was hit, and, if its AND-with-next bit is set and ``t`` is
below ``TERMS - 1``, term ``t + 1`` was hit as well. The AND-with-next bit of
the last term is ignored. A term that another term ANDs with still forms its
own rule.

Counters
~~~~~~~~

For each complete, non-runt frame, every matching rule ``t`` adds 1 to its
frame counter and the frame length to its word counter, in the counter set
``{class[1:0], errored}``. There are 8 sets. Counters are 32 bits and wrap.
Frames that match no rule change no rule counter.

Every complete, non-runt frame also goes to the flow table (see below).

A frame result that arrives while the counter engine's two-entry result queue
is full is dropped and increments the overflow counter. The frame still
goes to the flow table. A frame that matches no rule never enters the queue.
With frames of 9 words or more the queue never overflows.

A frame's counter and flow updates are all written within 38 core cycles of
the cycle in which its EOF is read from the FIFO. This count latency counts
both end cycles: with the EOF read in cycle 0 and the frame's last counter or
flow write retiring at the end of cycle n, the latency is n + 1. With an
empty result queue the latency is 5 plus the number of rule pairs (rules 2p
and 2p + 1) that hold a matching rule, and 6 for a frame that matches no rule
(its flow update). This gives 28 with every rule matching at 46 terms, and 37
at 64 terms. The chip measures the latency for every complete, non-runt frame
and keeps the largest value in register MAX_LATENCY.

A word whose second half-word is captured at ``rxclk`` rising edge k is
written to the FIFO on edge k + 2, and the core reads it within 4 core cycles
of that write.

Flow table
~~~~~~~~~~

The flow table holds 512 entries, indexed by a 9-bit hash of the frame's
D_ID and S_ID. With ``x = {D_ID, S_ID}`` (48 bits), the index is
``x[8:0] ^ x[17:9] ^ x[26:18] ^ x[35:27] ^ x[44:36] ^ {6'b0, x[47:45]}``.

An entry holds a valid bit, the class index of the latest frame, D_ID, S_ID,
a 32-bit frame count and a 32-bit word count. Each complete, non-runt frame
acts on the entry at its index in one of three ways:

* counted: the frame count grows by 1 and the word count by the frame
  length, and the class is set to the frame's. D_ID and S_ID stay.
* replaced: the entry becomes valid, with the frame's class, D_ID and S_ID,
  frame count 1 and word count equal to the frame length.
* unchanged: valid bit, class, D_ID, S_ID and both counts stay as they were.

A frame is errored as defined under Frames (CRC error, EOFa, EOFni or EOFdti),
which is the same bit that selects its counter set.

.. list-table::
   :header-rows: 1

   * - entry at the frame's index
     - frame
     - release 1.1
     - revisions 2 and 3
   * - valid, D_ID and S_ID equal
     - good or errored
     - counted
     - counted
   * - valid, D_ID or S_ID differs
     - good
     - replaced
     - replaced
   * - valid, D_ID or S_ID differs
     - errored
     - replaced
     - unchanged
   * - invalid
     - good
     - replaced
     - replaced
   * - invalid
     - errored
     - replaced
     - unchanged (stays invalid)

From revision 2 on an errored frame can therefore add to a live flow but never
evicts one, because a CRC error can lie in the header and its D_ID and S_ID
may belong to no real flow. A frame that leaves its entry unchanged still
retires its flow update in the cycle in which it would in release 1.1, so
the count latency and MAX_LATENCY are as in release 1.1. Its rule counters count it as
before.

Transmit stream
---------------

Each half-word captured at ``rxclk`` rising edge k leaves on ``txd`` and
``txk`` after rising edge k + 2. The downstream device samples it at the next
rising edge of ``txclk``, which is the falling edge of ``rxclk`` after edge
k + 2. The pass-through latency is therefore 2.5 ``rxclk`` cycles plus the pad
delays, the same for every half-word, and does not depend on alignment,
frames, configuration, the core clock, SPI or the monitor reset. Only
``rst_n`` affects it (see Resets).

SPI port
--------

The port is an SPI slave in mode 0: ``sclk`` idles low, ``mosi`` is sampled
on the rising edge and ``miso`` changes on the falling edge. Bits are sent
most significant first. Each transfer begins with ``cs_n`` falling and carries
one command. Bits after the command ends are ignored until ``cs_n`` rises.

.. list-table::
   :header-rows: 1

   * - command
     - opcode
     - host sends
     - chip returns on ``miso``
   * - write
     - 0x02
     - opcode, address (16), data (32)
     - zeros
   * - read
     - 0x03
     - opcode, address (16), dummy byte
     - then status byte, data (32)
   * - read and clear
     - 0x0B
     - opcode, address (16), dummy byte
     - then status byte, data (32)

A write takes effect when its last data bit has been sampled, even if ``cs_n``
rises 5 ns after that edge. A read is issued to the core when the last address
bit has been sampled. The dummy byte (8 ``sclk`` cycles) covers the core's
longest response time, so ``sclk`` must not run faster than 20 MHz. Any other
opcode is ignored and ``miso`` stays low to the end of the transfer. A
transfer cut short, with ``cs_n`` rising before the command ends, has no
effect. A flow read cut short after its last address bit has still taken
its copy into the holding register. Two transfers need ``cs_n`` high for at
least 50 ns between them.

Status byte
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - value
     - name
     - meaning
   * - 0x80
     - OK
     - data is valid
   * - 0x81
     - NOT_READY
     - counter or flow access while the monitor is in reset or its clear sweep, or any read refused before the SPI port sees the core running (see Resets); data is 0
   * - 0x82
     - BAD_ADDRESS
     - unmapped address, or read and clear outside the counter space; data is 0

Writes return no status. The status of the last write is kept in register
LAST_WRITE (OK, or BAD_ADDRESS for a write to a read-only or unmapped
address). A refused write changes nothing. The counter and flow spaces are read-only,
so a write there is BAD_ADDRESS whether or not the clear sweep is running.

Read and clear
~~~~~~~~~~~~~~

Read and clear is for the counter space only. The read is a plain read, issued
when the address has been sampled, and returns the counter value V. After the
last data bit has been sent (the 32nd falling edge of the data phase and the
following rising edge), the chip subtracts V from the same counter. Counts
that arrive between the read and the subtraction are kept, so no frame is lost
or counted twice. The subtraction happens only when the read was accepted with
status OK and the transfer reached its last data bit. A transfer cut short in
the dummy, status or data phase, a refused read (NOT_READY), or a monitor
reset or ``rst_n`` between the read and the subtraction leaves the counter
unchanged.

Register map
------------

Addresses are 16-bit word addresses, each holding 32 bits. Reads of unmapped
addresses return BAD_ADDRESS. Bits that the table does not name read 0 and
are ignored when written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ID
     - R
     - 0x46434D01 in release 1.1, 0x46434D02 in revision 2 and 0x46434D03 in revision 3. Bits 7:0 are the silicon revision.
   * - 0x0001
     - CONTROL
     - RW
     - bit 0 MONITOR_RESET: writing 1 resets the monitor and starts the clear sweep; reads 0
   * - 0x0002
     - STATUS
     - R
     - bit 0 READY (clear sweep done), bit 1 ALIGNED, bit 2 IN_FRAME
   * - 0x0003
     - LAST_WRITE
     - R
     - bits 7:0 status byte of the last write, 0x00 after ``rst_n``
   * - 0x0004
     - TERM_COUNT
     - R
     - ``TERMS``
   * - 0x0005
     - MAX_LATENCY
     - R
     - bits 7:0 the largest count latency seen, in core cycles, saturating at 255
   * - 0x0010 to 0x0013
     - RUNTS0 to RUNTS3
     - R
     - runt and truncated frames per class index, 32 bits, wrap
   * - 0x0014
     - OVERFLOW
     - R
     - frame results dropped at a full result queue
   * - 0x0100 + 4t
     - TERM_CONTROL(t)
     - RW
     - bits 5:0 offset, bit 8 enable, bit 9 AND-with-next
   * - 0x0101 + 4t
     - TERM_MASK(t)
     - RW
     - mask
   * - 0x0102 + 4t
     - TERM_VALUE(t)
     - RW
     - value
   * - 0x1000 + {kind, set[2:0], rule[5:0]}
     - COUNTER
     - R, read and clear
     - kind 0 frame counter, kind 1 word counter (kind is address bit 9)
   * - 0x4000 + 4e
     - FLOW_TAG(e)
     - R
     - bit 31 valid, bits 25:24 class index, bits 23:0 D_ID
   * - 0x4001 + 4e
     - FLOW_SOURCE(e)
     - R
     - bits 23:0 S_ID
   * - 0x4002 + 4e
     - FLOW_FRAMES(e)
     - R
     - frame count
   * - 0x4003 + 4e
     - FLOW_WORDS(e)
     - R
     - word count

Term addresses with ``t`` of ``TERMS`` or more, and address 0x0103 + 4t, are
unmapped. Counter addresses with a rule of ``TERMS`` or more read 0. Term
registers reset to 0 (disabled, offset 0, mask 0, value 0) on ``rst_n`` only.
The runt and overflow counters and MAX_LATENCY reset to 0 on ``rst_n`` and on
a monitor reset. A frame that a monitor reset truncates is therefore not seen
in the runt counters.

Flow entries are read as a unit. A read of FLOW_TAG(e) copies the whole entry
into a holding register between two flow updates, and returns its tag word.
Reads of FLOW_SOURCE(e), FLOW_FRAMES(e) and FLOW_WORDS(e) return the held copy
when it is of entry e. Otherwise they first take a new copy of entry e, as a
FLOW_TAG read would. A host that reads FLOW_TAG(e) first and then the other
three words of e therefore gets one consistent entry, whatever traffic passes
in between. The holding register is cleared by ``rst_n`` and by a monitor
reset, so that it holds no entry and the next flow read takes a new copy.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` low
     - 100 ns
     - clears every register in all three clock domains asynchronously. Each domain leaves reset two of its own clock edges after ``rst_n`` rises (the SPI domain within the first two ``sclk`` edges of the first transfer, which is still decoded normally). The core then runs the clear sweep.
   * - monitor reset (CONTROL bit 0)
     - set by the chip (4 core cycles)
     - resets the parser, term hits, counter engine, flow pipeline, runt and overflow counters, and then runs the clear sweep. Configuration, the SPI port and the pass-through keep running.
   * - ``cs_n`` high
     - 50 ns
     - clears the SPI bit counter and shift register (the transfer state, which ``rst_n`` does not clear). A write or read that has already been handed to the core is not affected. A transfer has no effect if ``rst_n`` is low at any time from its first ``sclk`` rising edge to its end. ``cs_n`` may fall while ``rst_n`` is low.

The clear sweep writes zero to every counter and flow entry in 512 core cycles
(4.27 us). Until it ends, READY is 0, words from the receive side are dropped
before the FIFO, and counter and flow accesses return NOT_READY. Register
accesses are served. The first frame whose SOF reaches the core after the
sweep ends is counted. During ``rst_n`` the transmit pins are driven low, and
the pass-through delivers valid data from the third ``rxclk`` edge after the
receive domain leaves reset.

The SPI port refuses every command whose issuing ``sclk`` edge (the last
address bit of a read, the last data bit of a write) comes before it sees the
core running. A refused read or read and clear, of any address, registers
included, answers NOT_READY with data 0 and has no effect. A refused write
has no effect and is never carried out later, and LAST_WRITE does not report
it (it reads 0x00 after ``rst_n``). The core raises its running flag on
``core_clk`` edge 3 after ``rst_n`` rises (see below), and the flag reaches
the SPI port through a two-flop synchronizer clocked by ``sclk`` and reset
with the SPI domain. A command is therefore accepted only if its issuing edge
is at least the third ``sclk`` rising edge after ``core_clk`` edge 3, counting
only edges at which the SPI domain is out of reset, and one edge later when
the first synchronizer flop takes the flag late. ``core_clk`` may be
stopped while ``rst_n`` rises, and every command is refused until it runs.

Leaving ``rst_n``
~~~~~~~~~~~~~~~~~

We number the rising edges of ``core_clk`` from ``rst_n`` rising at its pin,
edge 1 being the first one after it. The core reset synchronizer has two
flops, so the core leaves reset on edge 2. The clear sweep then writes one
counter and flow address per edge, address 0 on edge 3 and address 511 on
edge 514. The core is READY from then on.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` edges after ``rst_n`` rises
     - core
     - counter or flow access decoded on the edge
     - READY in a STATUS read decoded on the edge
   * - 1 and 2
     - held in reset by the synchronizer
     - cannot occur
     - cannot occur
   * - 3 to 513
     - clear sweep, addresses 0 to 510
     - NOT_READY, data 0
     - 0
   * - 514
     - clear sweep, address 511
     - NOT_READY, data 0
     - 1
   * - 515 and later
     - READY
     - served, a counter reads 0 until a frame counts
     - 1

The bridge decodes a command on the fourth ``core_clk`` edge after the
``sclk`` rising edge that samples its last address bit (read and read and
clear) or its last data bit (write). Two of those edges are the request
synchronizer. A counter or flow access is judged by the sweep state before
its decode edge, so the first one served is decoded on edge 515, 514 core
cycles (4.28 us) after edge 1. A STATUS read samples READY one edge after
its decode, which is why READY reads 1 one edge before counter accesses are
served. A host that has read READY as 1 can use the counter and flow spaces
with its next command.

No command can be decoded on edge 1 or 2, because it needs at least 24
``sclk`` edges. The edge counts hold when ``rst_n`` rises, and the ``sclk``
edge comes, outside the setup and hold window of a ``core_clk`` edge.
Otherwise the first synchronizer flop may take the change one edge late, and
the figures that follow move by that edge.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests on one resource
     - outcome
   * - frame update and SPI read of the same counter
     - the read returns the value before or after the update; the order is free
   * - frame update and SPI subtraction of the same counter, at any distance (1, 2, 3 or more cycles, either order)
     - both take effect; the final value is old + update - V
   * - two frame updates of the same counter in consecutive cycles
     - both take effect
   * - frame update and SPI read of the same flow entry
     - the held copy is the entry before or after the update, never a mix
   * - TERM_CONTROL write during an open frame
     - takes effect (readback, next frames) within 5 core cycles; each frame is matched with the offset, enable and AND-with-next bits in force at its SOF, so the write applies from the next frame
   * - TERM_MASK or TERM_VALUE write during an open frame
     - takes effect (readback, next frames) within 5 core cycles; the open frame may be matched with the old or the new value of the written word, other terms unchanged
   * - counter or flow access during the clear sweep
     - refused with NOT_READY, no effect
   * - access in the first cycle after the clear sweep ends
     - served normally
   * - write and read-and-clear subtraction in flight together
     - impossible, one command per transfer; each completes in order
