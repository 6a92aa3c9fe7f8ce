Ovar-DLR interface
==================

Ovar-DLR has three 32-bit frame ports (ring port 0, ring port 1 and the host
port), a 64-bit application port, the chip's 8-bit register ring and the scan
ports. Everything but the register ring runs on ``core_clk``. This document
gives what is seen at these ports and registers. How the block produces it is
in the Ovar-DLR specification.

This document describes releases 1.3 and 1.4, which have the same RTL.
Releases 1.0, 1.1, 1.3 and 1.4 have the same ports. Release 1.0 lacks
register 0x07 and the byte of every beacon that it fills, and the text names
1.0 wherever it differs in this. Release 1.0 also has the two faults that
1.3 mends, which the integration notes give under Releases.

Top ports
---------

In the first table ``P`` stands for ``ring0``, ``ring1`` and ``host``, so each
row is three ports. Ring ports sit on the west edge, the host and application
ports on the east edge, the register ring on the north edge and scan on the
south edge.

==================  ===  =====  ========  =========================================
port                dir  width  clock     meaning
==================  ===  =====  ========  =========================================
``P_rx_data``       in   32     core_clk  received frame word
``P_rx_keep``       in   4      core_clk  valid bytes of the last word
``P_rx_last``       in   1      core_clk  last word of the frame
``P_rx_error``      in   1      core_clk  frame is bad (FCS or MAC error), with last
``P_rx_valid``      in   1      core_clk  word offered
``P_rx_ready``      out  1      core_clk  word accepted when valid is high
``P_tx_data``       out  32     core_clk  transmitted frame word
``P_tx_keep``       out  4      core_clk  valid bytes of the last word
``P_tx_last``       out  1      core_clk  last word of the frame
``P_tx_error``      out  1      core_clk  frame must be sent with a bad FCS
``P_tx_valid``      out  1      core_clk  word offered
``P_tx_ready``      in   1      core_clk  word accepted when valid is high
==================  ===  =====  ========  =========================================

==================  ===  =====  ========  =========================================
port                dir  width  clock     meaning
==================  ===  =====  ========  =========================================
``core_clk``        in   1      own       core clock, 133 MHz (7.5 ns)
``core_rst_n``      in   1      async     core reset, active low
``app_in_data``     in   64     core_clk  command word
``app_in_last``     in   1      core_clk  last word of a command
``app_in_valid``    in   1      core_clk  word offered
``app_in_ready``    out  1      core_clk  word accepted when valid is high
``app_out_data``    out  64     core_clk  response word
``app_out_last``    out  1      core_clk  last word of a response
``app_out_valid``   out  1      core_clk  word offered
``app_out_ready``   in   1      core_clk  word accepted when valid is high
``reg_clk``         in   1      own       register ring clock, 20 MHz (50 ns),
                                          asynchronous to ``core_clk``
``reg_rst_n``       in   1      async     register ring reset, active low
``reg_in_data``     in   8      reg_clk   ring byte from the previous node
``reg_in_valid``    in   1      reg_clk   byte present
``reg_out_data``    out  8      reg_clk   ring byte to the next node
``reg_out_valid``   out  1      reg_clk   byte present
``scan_en``         in   1      both      scan shift enable, also the clock
                                          gates' test enable
``scan_mode``       in   1      both      scan mode: reset synchronizers are
                                          bypassed
``scan_in``         in   8      both      scan chain inputs
``scan_out``        out  8      both      scan chain outputs
==================  ===  =====  ========  =========================================

In functional operation ``scan_en`` and ``scan_mode`` are low. Every other input
and output is registered in the block close to its pin, so no path runs
combinationally from an input to an output.

Stream rules
------------

These rules hold for the six frame streams and, without ``keep`` and
``error``, for the two application streams.

- A transfer happens in a cycle in which ``valid`` and ``ready`` are both high.
  Once ``valid`` is high it stays high, and the word does not change, until the
  word is accepted. ``ready`` may rise and fall at any time.
- A stream carries one Ethernet frame from the destination MAC address to the
  end of the payload. Preamble and FCS are not carried. The MACs check the FCS
  on receive (reported as ``rx_error`` on the last word) and append it on
  transmit.
- Byte order is big-endian: byte 4k of a frame is bits [31:24] of word k.
- ``keep`` is ``4'b1111`` on every word but the last. On the last word it is
  one of ``1000``, ``1100``, ``1110`` and ``1111``.
- The shortest frame is 15 words (60 bytes) and the longest 380 words
  (1,514 bytes plus a 4-byte VLAN tag, 1,518 bytes). A received frame shorter
  than 15 words may be dropped or forwarded, and a frame that follows one may
  lose its forwarding lookup and be dropped.
- ``error`` is meaningful on the last word only, and is zero on other words.
- The abort word is one word with ``last`` = 1, ``error`` = 1, ``keep`` = 0 and
  data 0. A receiver discards the frame that it ends, and a frame that consists
  only of the abort word is no frame.
- ``valid`` may be low between words of a frame on every stream.

Frame ports in normal operation
-------------------------------

- Each ingress accepts one word per cycle. ``rx_ready`` is low only while the
  port is in reset, while an egress queue lane that the current frame goes to
  is full, and while the port's delay line is full because the frame waits for
  its forwarding decision or for the flood token. Class 1 frames, own beacons
  and blocked traffic never lower ``rx_ready``, and neither does a stalled
  egress.
- A transit or local frame is cut through. When its egress is idle and, for a
  frame with more than one destination, the flood token is free, its first
  word is offered on the egress at most 24 cycles after its first word was
  accepted at the ingress. Words leave in order, and a bad frame leaves with
  ``tx_error`` on its last word.
- A destination that the forwarding table has learned gets the frame alone.
  Group and unknown destinations go to every port but the source. Learning
  takes the source of every frame received on an unblocked port, except
  group sources. After a core reset and after every flush the table is empty.
- Frames from one ingress to one egress leave in the order in which they
  arrived. There is no order between frames from different ingresses.
- A ring egress chooses its next frame at a frame boundary: an own beacon
  first, then a producer frame, then transit traffic from the other ring port,
  then local traffic from the host. The priority is fixed, so under
  continuous transit a ring egress sends no local traffic. The host egress
  alternates between traffic from ring port 0 and from ring port 1 at frame
  boundaries.
- A DLR frame that is not our own beacon goes to the other ring port only,
  whatever the blocking and the forwarding table, and never to the host. Own
  beacons are consumed.
- A blocked ring port learns nothing and drops every received frame but a DLR
  frame. Its egress sends beacons and transit traffic from the other ring port
  (DLR frames, and frames queued before the block), and discards local and
  producer frames. A frame already on the wire when the block comes is
  finished.
- An egress whose ``tx_valid`` is high with ``tx_ready`` low for
  ``STALL_CYCLES`` (8,192) consecutive cycles is stalled from the next cycle.
  It keeps offering its word, and frames for it are discarded, so no ingress
  waits for it. The stall ends in the cycle after the next accepted word. A
  transit, local or producer frame cut by the stall is ended by the abort
  word after the words already in the egress.

Register ring
-------------

Every byte on ``reg_in_data``/``reg_in_valid`` leaves on
``reg_out_data``/``reg_out_valid`` exactly one ``reg_clk`` cycle later, changed
or not. A packet is seven bytes on consecutive valid cycles after at least one
idle cycle:

====  ==================================================================
byte  content
====  ==================================================================
0     node address. This node answers to 0x2A (parameter ``NODE_ID``).
1     command: 0x01 write, 0x02 read. The node sets bit 7 when it takes
      a 0x01 or 0x02 command, and bits 7 and 6 on any other command.
2     register address
3..6  data, most significant byte first. A read replaces them with the
      register's value.
====  ==================================================================

- Packets for other nodes, and packets whose command byte already has bit 7
  set, pass unchanged.
- The command byte has left the node before the address arrives, so an
  unknown register can't be flagged in it. A write to an unknown or read-only
  register changes nothing, and a read of an unknown register returns zero.
  In 1.0 address 0x07 is unknown, so it reads as zero and ignores writes.
- A packet with an unknown command is not executed.
- A write takes effect after byte 6 has been received. A packet that ends
  before byte 6 is not executed.
- After a register ring reset the node passes bytes unchanged until it has
  seen one idle cycle, and only then looks for a packet. Counting from the
  first ``reg_clk`` edge that samples ``reg_rst_n`` high, that idle cycle
  must be sampled at edge 3 or later.

Registers
---------

All registers are 32 bits. Unused bits read as zero and are ignored on write.
Register ring reset loads the reset values.

=======  =====================  ====  ===========  =====================================
address  name                   type  reset        content
=======  =====================  ====  ===========  =====================================
0x00     ID                     RO    0x0DA1_0001  block identification
0x01     CONTROL                RW    0            [0] supervisor enable, [1] filter
                                                   enable, [2] producer enable
0x02     MAC_HI                 RW    0            [15:0] own MAC [47:32]
0x03     MAC_LO                 RW    0            own MAC [31:0]
0x04     BEACON_INTERVAL        RW    400          [8:0] beacon interval in us,
                                                   100 to 400
0x05     BEACON_TIMEOUT         RW    1960         [15:0] beacon timeout in us
0x06     AGE_LIMIT              RW    20           [7:0] forwarding age limit in
                                                   seconds, 255 disables ageing
0x07     SUPERVISOR_PRECEDENCE  RW    0            Not in 1.0. [7:0] supervisor
                                                   precedence sent in every beacon
0x10     MBX_CMD                RW    0            [0] write (1) or read (0),
                                                   [5:4] target. A write starts the
                                                   transfer.
0x11     MBX_ADDR               RW    0            [7:0] table address
0x12     MBX_WDATA_HI           RW    0            write data [63:32]
0x13     MBX_WDATA_LO           RW    0            write data [31:0]
0x14     MBX_RDATA_HI           RO    0            read data [63:32]
0x15     MBX_RDATA_LO           RO    0            read data [31:0]
0x16     MBX_STATUS             RO    0            [0] busy, [1] error, [2] core not
                                                   ready
=======  =====================  ====  ===========  =====================================

Static configuration (0x01 to 0x07, in 1.0 0x01 to 0x06) reaches the core
domain as held data. Every write to one of these addresses flips the
configuration toggle (``cfg_toggle``), and the core then takes all of them
together, so a write of 0x07 alone reaches the core. In 1.0 a write of 0x07
flips nothing. A write is in use in the core at most one ``reg_clk`` period
plus five ``core_clk`` periods (87.5 ns) after the ``reg_clk`` edge that
samples byte 6 of its packet. Interval values outside 100 to 400 are not
supported and are used as written. The core takes the whole configuration
again after either reset, as the specification gives under Resets, and
otherwise its configuration equals the registers once that time has passed.

Supervisor precedence in beacons
--------------------------------

While the supervisor is enabled, the block sends a DLR beacon on both ring
ports every BEACON_INTERVAL microseconds, with the same sequence ID on both.
The frame's layout is given in the specification. Word 6 (bytes 24 to 27)
is:

=======  ==========================================================
bits     content
=======  ==========================================================
[31:16]  sequence ID [15:0]
[15:8]   ring state, 0x01 normal or 0x02 fault
[7:0]    supervisor precedence: SUPERVISOR_PRECEDENCE [7:0] as the
         core holds it. 1.0 sends 0x00.
=======  ==========================================================

Each ring port's beacon takes the precedence that is in use in the core when
its word 6 is built, as words 7 and 8 take the interval and the timeout. Word
6 is built while the beacon is sent, not when it starts, and a port that is
busy with a frame or held by ``tx_ready`` sends its beacon later than the
other port. After a write of 0x07, the two ports' beacons of the sequence ID
that started before the write came into use may therefore carry different
values, the old one on one port and the new one on the other. Every later
sequence ID carries the new value on both ports. Software that never writes
0x07 sees the same beacons as in 1.0.

Mailbox
-------

The mailbox reads and writes the core domain's tables, one 64-bit entry per
transfer.

- Software writes MBX_ADDR and, for a write, MBX_WDATA_HI and MBX_WDATA_LO, and
  then MBX_CMD. The write to MBX_CMD sets busy.
- When the transfer ends, busy clears and error shows the outcome. MBX_RDATA_HI
  and MBX_RDATA_LO are loaded at the end of every transfer that the core
  answers. They hold the entry after a read without error, and their value is
  not defined after a write or after a read that the core answers with
  error.
- For targets 0 and 3, busy clears at most 16 ``reg_clk`` cycles after byte 6
  of the MBX_CMD packet. For targets 1 and 2 the core also waits until the
  producer has finished the connection that it is sending, which lasts as long
  as that connection's copies take to leave, ring egress back-pressure
  included. Software polls MBX_STATUS.
- While busy is set, writes to MBX_CMD, MBX_ADDR, MBX_WDATA_HI and
  MBX_WDATA_LO are ignored, so a transfer uses the values that they held when
  MBX_CMD was written.
- Error is set for a request while the core is not ready, an address outside
  the table, and a write to target 3.
- A transfer that meets a core reset either ends with error and leaves
  MBX_RDATA_HI and MBX_RDATA_LO as they were, or ends as it would without the
  reset, when the register side saw the core's answer before the reset. A read
  of an address in the table then ends without error with the entry. A write
  that ends with error may or may not have been executed.
- Core not ready (bit 2) is set while the core is in reset as seen in the
  ``reg_clk`` domain, and while the handshake has not yet been resynchronized
  after a reset of either side. A write to MBX_CMD while it is set ends at
  once with error and busy clear.
- A register ring reset in the middle of a transfer ends it for the register
  side. The core completes a request that it has already taken, and no
  transfer is repeated or created.

======  =================  ==============  ==========================================
target  table              address         entry
======  =================  ==============  ==========================================
0       connection table   index, 0 to     write: [31:0] connection ID, [55:32]
                           CONN_COUNT - 1  watchdog timeout in us, [63] valid.
                                           Read adds [62] fresh, [61] expired,
                                           [60] pending, [59:56] zero.
1       header templates   0 to 255        [31:0] template word (layout below).
                                           A read gives [63:32] zero.
2       producer state     index, 0 to     [63:48] CIP sequence count of the
                           CONN_COUNT - 1  next frame, [47:24] next due time in
                                           us (read only, a write sets it to
                                           the time of the write), [23:0] RPI
                                           in us (0 disables the connection)
3       core status        0 to 4          read only, [31:0]: 0 ring state (1
                                           normal, 0 fault), 1 blocked ports
                                           [1:0], 2 forwarding flush count,
                                           3 filter drops, 4 output bank drops.
                                           [63:32] reads as zero.
======  =================  ==============  ==========================================

- The connection ID is the ID word as received, byte 48 of the frame in
  [31:24].
- Connection table write. The entry takes the new ID and timeout, and is
  fresh: its first frame is accepted with any encapsulation sequence number.
  The watchdog deadline is set to the time of the write plus the timeout, so
  a connection that never receives a frame expires. Reads of the index on the
  application port answer "no data yet" until the new connection's first frame
  has been stored. A write with [63] = 0 removes the entry, which then reads
  back with [63] = 0 and [62] = 1.
- Pending (bit 60) is set while an accepted frame of the entry is in flight
  or its commit waits to be written.
- The watchdog timeout is 1 to 8,388,607 us. Expired is set when the deadline
  passes without a good frame and cleared by the next good frame. An expired
  entry keeps matching.
- Producer state write. It loads the RPI and the CIP sequence count and sets
  the next due time to the time of the write, so the first frame goes out in
  the producer's next pass (within about 1 us). The RPI is 1 to 8,388,607 us,
  and 0 disables the connection. A state row is kept across a core reset with
  a next due time that no longer fits the restarted time, so software writes
  every state row again after a core reset.
- With ``cfg_producer_en`` set, a connection whose next due time has come
  sends one frame to each ring port that the forwarding table gives for its
  destination MAC (both ring ports when unknown or group, none when it is
  behind the host), leaving out blocked and stalled ports. The CIP sequence
  count and the encapsulation sequence number advance by one only when a
  frame was sent, and a copy that a stall abandons counts as sent. The next
  due time becomes the old one plus the RPI, or, when the time has already
  reached the old one plus the RPI, the time at which the row was found due
  plus the RPI.
- The counters of target 3 are 32 bits, count up from 0 after a core reset and
  wrap. The flush count counts flushes started by ring state changes. Filter
  drops count class 1 frames that the filter refused (no match, sequence not
  advancing, a frame of the connection in flight, or filter disabled). Output
  bank drops count accepted frames that found a complete frame of their
  connection still waiting to swap, and accepted frames whose payload exceeds
  ``SLOT_WORDS`` bank words.

Header templates (target 1) hold one shared header in words 0 to 15 and a
5-word slot for connection i at word s = 16 + 5 x i. Fields marked "as sent"
are copied to the frame unchanged, so CPF fields in them are written
little-endian. Words not listed are not read.

======  ==================================================================
word    content
======  ==================================================================
0       [15:0] source MAC [47:32]
1       source MAC [31:0]
2       VLAN tag as sent (0x8100 and TCI). Every produced frame carries it.
3       [31:16] EtherType (0x0800), [15:0] IP version, IHL and DSCP
        (0x45..)
4       [15:0] IP identification
5       [31:16] IP flags and fragment offset, [15:8] time to live,
        [7:0] protocol (17)
6       source IP address
7       [31:16] UDP source port, [15:0] UDP destination port (2222)
8       [31:16] UDP checksum as sent (0), [15:0] CPF item count as sent
        (0x0200)
9       address item type and length as sent (0x0280_0800)
10      [31:16] data item type as sent (0xB100)
s+0     destination MAC [47:16]
s+1     [15:0] destination MAC [15:0], [26:16] I/O data length in bytes,
        without the CIP sequence count
s+2     destination IP address
s+3     connection ID as sent
s+4     encapsulation sequence number of the next frame, a number (sent
        little-endian)
======  ==================================================================

The producer writes s+4 back, one higher, after a connection's frame has been
sent. A produced frame always carries the VLAN tag and is 66 + L bytes long,
where L is the I/O data length of s+1. Word w of the frame (byte 4w in
[31:24]) is:

======  ==================================================================
word    content
======  ==================================================================
0       s+0
1       s+1 [15:0], word 0 [15:0]
2       word 1
3       word 2
4       word 3
5       IP total length 48 + L, word 4 [15:0]
6       word 5
7       IP header checksum, word 6 [31:16]
8       word 6 [15:0], s+2 [31:16]
9       s+2 [15:0], word 7 [31:16]
10      word 7 [15:0], UDP length 28 + L
11      word 8
12      word 9
13      s+3
14      s+4 with its bytes reversed
15      word 10 [31:16], data item length L + 2 (little-endian)
16..    CIP sequence count (little-endian, bytes 64-65), then I/O data
        from byte 66
======  ==================================================================

The IP header checksum covers words 3 [15:0], 4 [15:0], 5, 6, s+2 and the
total length. I/O data byte j (frame byte 66 + j) is byte j of the input bank
(word j / 8, first byte in [63:56]), and bytes past the bank words of the last
write are zero. The last word's keep marks the frame's end.

Application port
----------------

Commands arrive on ``app_in`` and responses leave on ``app_out``. The first
word of a command or a response is a header:

=======  ============================================================
bits     header field
=======  ============================================================
[63:60]  opcode: 1 write input data, 2 read output data,
         0xF abort (response only)
[59:56]  status (response): 0 good, 1 no data yet
[53:48]  connection index
[15:0]   length in 64-bit words of the data that follows
=======  ============================================================

Other header bits are zero in a response and ignored in a command. In the
cycle counts below, a word offered N cycles after a transfer at a clock edge
is first sampled valid at the Nth edge after it.

- Write. The header is followed by the data words, with ``app_in_last`` on the
  last word. The block takes the data from the words up to ``app_in_last`` and
  ignores the length field. The connection's back input bank is filled and
  then swapped to the front, where the producer sends it from. Input bank word
  k holds I/O data bytes 8k to 8k + 7, the first in [63:56].
- A write has no response. A write of more than ``SLOT_WORDS`` data words, a
  write for an index of ``CONN_COUNT`` or above, and a write with no data
  words (a header with ``app_in_last``) are discarded whole, and the front
  bank stays as it was. They are not counted.
- Read. A header, normally with ``app_in_last``. Words after it up to
  ``app_in_last`` are discarded. The response is a header with the length of
  the front output bank, that bank's words and the trailer word
  0x600D_0000_0000_0000 with ``app_out_last``. Bank word k holds the received
  frame's bytes from 60 + 8k (64 + 8k with a VLAN tag), starting with the CIP
  sequence count. Whole 32-bit frame words are stored, so bytes after the
  frame's end in its last word are as received, and when the payload has an
  odd number of words the last bank word's bits [31:0] are zero.
- A read of a connection that has no stored frame (also after a connection
  table write of its index, until the next good frame), or of an index of
  ``CONN_COUNT`` or above, answers a header with status 1 and length 0,
  followed by the trailer word.
- Commands are decoded one at a time, in order. The block passes one read at a
  time to the output buffer, which takes it in the cycle after the earlier
  response's trailer has left the buffer. Until then the read waits inside the
  block and the commands after it are still taken, so a write may be taken
  while an earlier read's response is still being sent. ``app_out`` holds two
  response words after the buffer, so a two-word response (status 1) leaves
  the buffer while ``app_out_ready`` is low, and the next waiting read is then
  passed on. A read that arrives while another read is waiting is held in the
  input register, and at most one more word is accepted until the waiting read
  has been passed on. With ``app_out_ready`` held high, the header of a read
  that waited is offered 5 cycles after the earlier response's trailer was
  accepted, and words after a read held in the input register are accepted
  again from 3 cycles after that trailer.
- If the connection's previous write is still waiting to swap, because the
  producer is sending from its front bank, a write to it is held inside the
  block. Once up to four of its data words have been taken, ``app_in_ready``
  stays low, for every connection, until that swap has happened.
- A command with an unknown opcode is discarded up to its last word.
- With ``app_out_ready`` held high and no earlier response pending, the
  response header is offered 6 cycles after the read header was accepted,
  and consecutive words of a response are at most 2 x ``SLOT_WORDS`` + 8
  cycles apart (28 at ``CONN_COUNT`` 24).

Reset at the ports
------------------

Each reset input is synchronized in its own domain by two flops. Counting
rising edges of the clock from the first edge that samples the reset pin low,
the domain's ports are cleared at edge 3. Counting from the first edge that
samples the pin high, they may leave reset at edge 3. In between:

- ``core_rst_n`` low: every ``rx_ready``, ``tx_valid``, ``app_in_ready`` and
  ``app_out_valid`` is low.
- ``reg_rst_n`` low: ``reg_out_valid`` is low and ring bytes are lost.

The minimum length of each reset is given in the specification.

After a core reset:

- Every frame egress first sends the abort word, so that a frame cut by the
  reset never merges with the next one.
- Every frame ingress discards words up to and including the first word with
  ``rx_last``.
- The first ``app_out`` transfer is the abort response
  0xF000_0000_0000_0000 with ``app_out_last``.
- ``app_in`` discards words up to and including the first word with
  ``app_in_last``. After the abort response the application ends a command it
  had started, or sends one word with ``app_in_last`` whose content is
  ignored.
- The connection table is cleared, reads answer status 1, the producer sends
  zero I/O data until the input banks are written again, the forwarding table
  is empty, the counters are zero, and the ring state is fault with no port
  blocked. Header templates and producer state rows keep their contents.

Errors and what the other side sees
-----------------------------------

=============================================  ===========================================
case                                           seen at the ports
=============================================  ===========================================
received frame with ``rx_error``, forwarded    the copies leave with ``tx_error`` on their
                                               last word
class 1 frame with ``rx_error``                dropped, the connection's data and watchdog
                                               are unchanged, the next good frame is
                                               accepted
own beacon with ``rx_error``                   ignored, the port's beacon timer runs on
received frame shorter than 15 words           dropped or forwarded
class 1 frame with no matching connection      dropped, filter drops counts it
class 1 frame whose sequence does not advance  dropped, filter drops counts it
same connection on both ring ports at once     a copy decided while the other is in
                                               flight is dropped and counted, and a later
                                               copy with the same number does not advance
class 1 frame while a complete frame of its    dropped, output bank drops counts it
connection waits to swap
class 1 frame longer than its slot             dropped, output bank drops counts it
stalled egress                                 as under Frame ports in normal operation.
                                               The producer starts no copy on it and
                                               abandons a copy under way, which the
                                               egress ends with the abort word.
core reset                                     abort words as above
connection table write while a frame of that   the frame's data are not stored and its
index is in flight                             sequence number is not committed
mailbox request while the core is not ready    MBX_STATUS error
unknown command on the register ring           bits 7 and 6 of the command byte set
unknown application opcode                     the command is discarded
=============================================  ===========================================
