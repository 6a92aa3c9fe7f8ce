Ovar-DLR specification
======================

Ovar-DLR is the DLR ring switch and CIP implicit I/O adapter of a three-port
industrial Ethernet controller. Two ring ports and a host port each carry a
32-bit frame stream per direction at one word per cycle, and ring traffic cuts
through. As the ring's active supervisor the block sends DLR beacons on both
ring ports, watches them come back, and blocks or unblocks its secondary ring
port. CIP class 1 frames for our MAC (UDP port 2222) are taken off the ring by
a connection filter into double-buffered output banks, which the application
reads over a 64-bit port. The application also fills input banks, from which a
producer sends a frame back at each connection's RPI.

What is seen at the ports and registers is given in the Ovar-DLR interface
document. This specification says how the block makes it happen, with the
cycle budgets, memory layouts, ordering rules and resets that the RTL and the
testbench both work to. The floorplan and clock structure are in Ovar-DLR
floorplan and clocking.

Clocks, level and parameters
----------------------------

================  ===========================================================
item              value
================  ===========================================================
top module        ``ovar_dlr``, hardened as one flat level
core clock        ``core_clk``, 7.5 ns (133 MHz)
register clock    ``reg_clk``, 50 ns (20 MHz), asynchronous to ``core_clk``
resets            ``core_rst_n``, ``reg_rst_n``, active low
modes             ``func``, and ``shift`` at 40 ns (25 MHz) on both clocks
``CONN_COUNT``    CAM depth, 32 planned, 24 to 48 legal
``SLOT_WORDS``    floor(256 / ``CONN_COUNT``): 10 at 24, 8 at 32, 5 at 48
``STALL_CYCLES``  8,192 core cycles (61.6 us)
================  ===========================================================

Units
-----

==============================  ========================================  =========================
unit (module, instances)        job                                       memories
==============================  ========================================  =========================
``ring_port``                   ingress parse and classify, delay line,   none
``u_ring0``, ``u_ring1``        port blocking, egress scheduler, stall
``host_port`` ``u_host``        host ingress and egress                   none
``egress_queue``                two lanes per egress port                 2 x 2P 256x32 each
``u_ring0_queue``,
``u_ring1_queue``,
``u_host_queue``
``fwd_engine`` ``u_fwd``        hash, lookup, learn, age, flush, flood    2 x 1P 256x64
                                token
``dlr_engine`` ``u_dlr``        beacons, timers, ring state, blocking,    none
                                microsecond tick
``conn_filter`` ``u_filter``    flop CAM, sequence check, commit,         1 x 1P 64x64
                                watchdog
``output_buffer`` ``u_obuf``    output banks, swap, application reads     2 x 1P 256x64
``input_buffer`` ``u_ibuf``     input banks, filled by the application    2 x 1P 256x64
``app_port`` ``u_app``          command decode, responses                 none
``producer`` ``u_producer``     RPI schedule, frame build                 1 x 1P 64x64,
                                                                          1 x 1P 256x32
``reg_node`` ``u_regs``         register ring node, registers, mailbox    none
==============================  ========================================  =========================

That is 15 SRAMs, each behind its wrapper (``sram_2p_256x32``,
``sram_1p_256x64``, ``sram_1p_64x64``, ``sram_1p_256x32``). Every SRAM read
output goes straight into a register clocked like the SRAM. Clock gates are
``clock_gate``, synchronizers ``sync_2ff`` and reset synchronizers
``reset_sync``.

Frame classes
-------------

Frames follow the stream rules of the interface document. Word indices below
are for an untagged frame. A frame with EtherType 0x8100 at bytes 12-13 carries
one VLAN tag, and every later field moves one word.

=====================  ==================================================
class                  test
=====================  ==================================================
DLR                    EtherType 0x80E1 (bytes 12-13)
own beacon             DLR, frame type 0x01 (beacon), source MAC = ``cfg_mac``
class 1                destination MAC = ``cfg_mac``, EtherType 0x0800, IHL 5,
                       protocol 17, UDP destination port 2222 (0x08AE)
local                  destination MAC = ``cfg_mac``, not class 1
transit                all other frames
=====================  ==================================================

Class 1 fields (untagged, byte offsets from the frame start):

=====  ===========  ===============================================
word   bytes        field
=====  ===========  ===============================================
9      36-37        UDP destination port
10     42-43        CPF item count (2)
11     44-47        address item type 0x8002, length 8
12     48-51        connection ID (the ID word)
13     52-55        encapsulation sequence number
14     56-59        data item type 0x00B1, data item length
15..   60..         CIP sequence count (2 bytes), then I/O data
=====  ===========  ===============================================

CPF numbers are little-endian on the wire. The connection ID is handled as the
ID word as received, byte 48 in bits [31:24], and the connection table holds
it in that form. The encapsulation sequence number is a number: the ring port
swaps the bytes of word 13 before ``flt_req_seq``, and the producer sends its
own number with the bytes swapped.

Own beacons are consumed. Other DLR frames are transit frames. Class 1 frames
go to the connection filter and are never forwarded. Local frames go to the
host port. Transit frames take the forwarding decision.

The output bank stores a class 1 frame from word 15 to its last word, packed
two words to a 64-bit bank word (word 15 in bits [63:32]).

Memory map
----------

=====================  ===========  ===============================================
memory                 address      content
=====================  ===========  ===============================================
queue lane SRAM        write        [31:0] frame word. The address is the lane's
(2P 256x32, 6 lanes)   pointer      9-bit write pointer [7:0], the ninth bit
                       [7:0]        tells full from empty.
descriptor FIFO        17 entries   [12:5] end address, [4:1] keep of the last
(flops, one per lane)               word, [0] error. One entry per frame end.
forwarding way 0, 1    h0(MAC),     [63] valid, [57:56] port, [55:48] age in
(1P 256x64 each)       h1(MAC)      seconds, [47:0] MAC, other bits zero
watchdog (1P 64x64)    index        [31:0] last sequence number, [55:32]
                                    deadline in us, [63:56] zero
output bank 0, 1       index x      two frame words per bank word, the first
(1P 256x64 each)       SLOT_WORDS   in [63:32]
                       + k
input bank 0, 1        index x      I/O data, byte 8k in [63:56]
(1P 256x64 each)       SLOT_WORDS
                       + k
producer state         index        [23:0] RPI in us, [47:24] next due time in
(1P 64x64)                          us, [63:48] CIP sequence count
header templates       0 to 15,     shared header, then a 5-word slot per
(1P 256x32)            16 + 5 x     connection (layout in the interface document)
                       index + k
=====================  ===========  ===============================================

The two forwarding hashes fold the six bytes of the MAC, b5 = MAC[47:40] down
to b0 = MAC[7:0], into a row. Way 0 uses h0 = b0 ^ b1 ^ b2 ^ b3 ^ b4 ^ b5, and
way 1 uses h1 = b0 ^ rol(b1, 1) ^ rol(b2, 2) ^ rol(b3, 3) ^ rol(b4, 4) ^
rol(b5, 5), where rol rotates a byte left. Both are a few XOR levels.

The template fit (16 + 5 x ``CONN_COUNT`` words, 256 at 48) and the slot fit
(``CONN_COUNT`` x ``SLOT_WORDS`` at most 256) are checked at elaboration.
Rows and slots past ``CONN_COUNT`` are never read. Each connection has a front
bit in the output buffer and one in the input buffer, which says which of the
two bank SRAMs holds its front bank.

Ingress and forwarding
----------------------

Ingress pipeline
~~~~~~~~~~~~~~~~

The ring port registers each received word at the pin and keeps it in a delay
line until the frame's destination is known. Cycle k below is the cycle in
which word k is registered, for a frame without gaps (a VLAN tag adds one from
word 4 on).

=========  ===================================================================
cycle      step
=========  ===================================================================
1          destination MAC known: ours, group or other
3          EtherType known
4          ``fwd_req_valid`` with ``fwd_req_dst`` and ``fwd_req_src``
5          frame type known, own beacon decided
10         class 1 or local decided (UDP port in word 9)
12         ID word registered (filter cycle 0)
at most    ``fwd_resp_valid``, 8 cycles after the request
12
14         earliest cycle in which a frame's first word leaves the delay line
at most    first word of a transit frame leaves the delay line
14
at most    ``flt_resp_valid`` (filter cycle 10)
22
=========  ===================================================================

- The ring port requests a decision for every frame that it does not drop. A
  frame's source is learned whatever its class, and the response is used for
  transit frames only. Local frames go to the host queue lane, class 1 frames
  to the filter and own beacons to the DLR engine.
- A frame's first word leaves no earlier than the cycle in which word 14 is
  registered, or the frame has ended, so that a frame shorter than 15 words is
  dropped whole. A frame cut upstream is forwarded as it came, with its error
  flag.
- The delay line holds 15 words. That covers the wait for word 14, a tagged
  transit frame whose decision comes in cycle 13, and the 8 payload words of a
  class 1 frame that wait for the filter.
- Blocking is sampled once per frame, in cycle 4. On a blocked port every frame
  but a DLR frame is dropped without a request.
- ``beacon_rx`` pulses in the cycle after the last word of an own beacon with
  ``rx_error`` low is registered.
- The host port works the same way, but sends every frame to the forwarding
  decision and never to the filter or the DLR engine.

Forwarding engine
~~~~~~~~~~~~~~~~~

Both way SRAMs run one fixed four-cycle schedule from reset. The slot is the
cycle count modulo 4: slot 0 serves ring port 0, slot 1 ring port 1, slot 2 the
host port and slot 3 maintenance. Way 0 and way 1 are read in the same cycle,
each at its own hash, so that no user waits on another.

In its own slots a port does, in order: the destination lookup, the source
lookup, and the learn write when one is needed. Any 15 consecutive cycles hold
three slots of each port, so a stream of shortest frames keeps up.

A destination lookup is answered within 8 cycles of the request: up to 4
cycles to the port's slot, one for the SRAM read, one to capture the data, one
to compare both ways and one to form the mask.

- A group destination, or a unicast destination in neither way, is flooded to
  every port but the source.
- A hit sends the frame to the entry's port. A hit on the source port itself
  gives an empty mask, and the frame is dropped.
- Blocked ring ports are removed from every mask.

Learning follows the source lookup. A hit with the same port and age zero
writes nothing. Otherwise the engine writes {valid, port, age 0, MAC} into the
way that holds the MAC, or else into an invalid way (way 0 first), or else
into the way with the higher age (way 0 on a tie). Group sources and frames
from a blocked port are not learned.

Maintenance slots serve, in order: a producer lookup, the flush walk and the
age walk.

- Flush. ``flush_start`` (and every core reset) sets the walk pointer to 0.
  Each maintenance slot then writes one row invalid in both ways, and the walk
  ends after row 255, at least 1,024 cycles later. While it runs, rows at or
  above the pointer read as misses and learning into them is dropped, so the
  flush takes effect in the cycle after ``flush_start``. A new flush restarts
  the walk. The flush count in the core status counts ``flush_start`` pulses.
- Age. Every second (1,000,000 ticks of ``tick_us``) the walk reads each row
  and writes it back one maintenance slot later with the age one higher, or
  invalid once the age reaches ``cfg_age_limit``. A limit of 0 stops ageing. If
  a learn writes a row between the walk's read and its write-back, the
  write-back is dropped, so a learn is never undone.

Egress queues and the flood token
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each egress port has two lanes, so that its two sources can write in the same
cycle. Lane a of a ring port's queue takes transit traffic from the other ring
port and lane b local traffic from the host. Lane a of the host queue takes
ring port 0 and lane b ring port 1. Each lane is one 256-word SRAM written at
its write pointer, plus a flop descriptor FIFO that receives the end address,
keep and error of every frame's last word. The FIFO's 17 entries cover a lane
full of shortest frames. The egress may read a frame before its last word has
arrived, and it knows the frame's end when the read pointer meets the oldest
descriptor.

While its ``drop`` input is high, a queue accepts and discards every word on
both lanes and empties itself.

A frame with more than one destination needs the flood token before its first
word enters a queue (design rule 1). The ports raise ``flood_req``, and the
forwarding engine grants one ``flood_grant`` at a time, round robin from the
port after the last holder. The holder keeps ``flood_req`` high until the cycle
after its last word has entered the queues. Unicast frames never ask for it.

Egress scheduler
~~~~~~~~~~~~~~~~

At each frame boundary a ring port sends, in order of priority, an own beacon
(``bcn_*``), a producer frame (``prd_*``), a transit frame (``tq_*``) and a
local frame (``lq_*``). Beacons and producer frames are built at egress time
and need no queue space. Both are short and rare, so the transit lane absorbs
the delay that they add.

- A blocked ring port sends beacons only. It reads and discards whole frames
  from its two lanes, and the producer offers it nothing. A frame already on
  the wire when the block comes is finished.
- The host port takes its two lanes round robin at frame boundaries.
- An egress that presents a word and sees ``tx_ready`` low for
  ``STALL_CYCLES`` consecutive cycles raises ``egress_stalled`` (design
  rule 2). It keeps presenting that word. Meanwhile it accepts and discards the
  beacon and producer words that it would have sent, and its queue drops
  everything. When the word is accepted, ``egress_stalled`` falls, and if the
  stall cut a frame the next word sent is the abort word.

DLR engine
----------

The DLR engine holds the ring state and the blocking of ring port 1, which is
the secondary port. It also makes ``tick_us``, a one-cycle pulse after 133,
133 and 134 cycles in turn, so that 400 cycles are exactly 3 us.

With ``cfg_supervisor_en`` set it starts a beacon on both ring ports every
``cfg_interval_us`` ticks, both with the same sequence ID, which then counts
up. A beacon that finds the previous one on its port still waiting is
dropped.

=====  =======================  ================================================
word   bytes                    beacon content
=====  =======================  ================================================
0..2   0-11                     destination 01:21:6C:00:00:01, source ``cfg_mac``
3      12-15                    0x80E1, ring subtype 0x02, version 0x01
4      16-19                    frame type 0x01, source port (1 for ring port 0,
                                2 for ring port 1), source IP [31:16] = 0
5      20-23                    source IP [15:0] = 0, sequence ID [31:16]
6      24-27                    sequence ID [15:0], ring state (1 normal,
                                2 fault), precedence 0
7      28-31                    beacon interval in us
8      32-35                    beacon timeout in us
9..14  36-59                    zero
=====  =======================  ================================================

Each ring port has a return timer that counts ticks since the last
``beacon_rx`` of that port. A port becomes live at its first own beacon. A
live port whose timer reaches ``cfg_timeout_us`` times out and is no longer
live.

- Fault to normal: both ports live and no timeout in this cycle. Ring port 1
  is blocked and the flush starts.
- Normal to fault: a timeout on either port, or the supervisor disabled. Both
  ports are unblocked and the flush starts.
- After reset, and while the supervisor is disabled, the ring state is fault,
  no port is blocked and no beacon is sent.

The timer event is the cycle in which a timer reaches its limit, or in which
the second port becomes live. ``blocked`` and ``flush_start`` follow at most 5
cycles after it, from separate registers fed by the same event flops, so that
neither the unblock nor the flush waits for the other.

Connection filter
-----------------

The filter holds ``CONN_COUNT`` connection IDs in a flop CAM. The ID word is
copied into one register per group of at most six entries, which keeps the
fan-out within the Liberty limit of 8 with the scan input, and synthesis keeps
the copies apart. The watchdog SRAM holds each connection's last sequence
number and deadline.

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which the ring port registers the ID word.

=========  ==================================================================
cycle      step
=========  ==================================================================
1          sequence word registered, ``flt_req_valid`` with ID and sequence
A, 1 to 5  admission: the ID goes into the group copies
A + 1      CAM compare, one cycle
A + 2      index encode, watchdog SRAM read, pending records checked
A + 3      SRAM data registered at the macro
A + 4      sequence check, one cycle
A + 5      ``flt_resp_valid`` with accept and index, at most cycle 10
=========  ==================================================================

The filter admits a frame in any cycle, but at most one every 4 cycles. When
both ring ports request in the same cycle, ring port 0 goes first and ring
port 1 is admitted 4 cycles later. A port can't request again within 15
cycles, so no request waits more than 4 cycles, and the decision is due at
most 9 cycles after the request. If the sequence word comes late because of a
gap in ``rx_valid``, the budget counts from the request.

Decision
~~~~~~~~

A frame is accepted when all of these hold:

- the filter is enabled and the ID matches a valid entry,
- no other frame of that connection is in flight, counting from admission to
  the last word, so the same frame on the other ring port during a ring
  transition is refused,
- the entry is fresh, or the sequence number advances: (seq - last) modulo
  2^32 lies in 1 to 2^31 - 1.

A refused frame is counted as a filter drop and its words are discarded.

Commit
~~~~~~

The decision is provisional. An accepted frame leaves a pending record in its
ring port's slot, holding the index, the sequence number and the new deadline
(the time of the decision plus the entry's timeout). At ``flt_end_valid`` the
record is written to the watchdog SRAM when ``flt_end_good`` is set, which also
clears fresh and expired, and dropped when it is not. A frame read that finds
a commit still waiting for the SRAM takes the record's values instead.

The watchdog SRAM serves, in each cycle, a frame read first, then a table
write, then a commit, then the scanner.

Watchdog
~~~~~~~~

The filter keeps a 24-bit microsecond time from ``tick_us``. The scanner walks
the valid entries in the SRAM's free cycles, fresh entries included, and skips
an entry with a pending record. An entry whose deadline has passed (the time
minus the deadline, as a signed 24-bit number, is positive) is marked expired.
The scanner drops its verdict if the entry was admitted, committed or written
between its read and its verdict. A full pass takes well under 1 us, and
expired is set at most 4 us after the deadline.

Table writes
~~~~~~~~~~~~

A connection table write for index i (design rules 3 and 5) goes in this
order:

1. Entry i is made invalid in a cycle without a CAM compare. Frames compared
   from then on miss it.
2. The filter waits until no frame that matched entry i is between admission
   and decision, at most 5 cycles.
3. Entry i's pending records are cancelled, so their commit is never written,
   and ``cancel_valid`` with ``cancel_index`` = i goes to the output buffer.
4. The watchdog row is written with sequence 0 and the deadline of the time
   plus the new timeout.
5. The entry takes the new ID, timeout and valid bit, with fresh set and
   expired clear.

The timeouts are kept in flops with the CAM entries, because the watchdog row
has no room for them. A removal (valid 0) stops after step 3.

Output buffer
-------------

Connection i owns bank words i x ``SLOT_WORDS`` to i x ``SLOT_WORDS`` +
``SLOT_WORDS`` - 1 in both output bank SRAMs, and its front bit says which SRAM
holds its front bank. Per connection the buffer also keeps the word count of
each bank, a has-data bit and a swap-pending bit.

- Payload words of an accepted frame arrive on ``pay0_*`` or ``pay1_*`` with
  their index and are packed in pairs, so that each ring port writes at most
  one bank word every 2 cycles. Bytes past the frame's end are written as zero
  and words past the slot are discarded.
- A good last word swaps the banks and sets has-data, unless a read of that
  connection is in progress. The swap then waits for the read's last word. A
  bad last word leaves the front bank as it was.
- A frame whose connection has a swap waiting is discarded whole and counted
  as an output bank drop.
- ``cancel_valid`` abandons the back-bank fill of that index (its remaining
  words are discarded), clears a waiting swap and clears has-data, so that
  reads answer "no data yet" until the new connection's first frame is
  stored. A read already in progress finishes.

Ring writes take the bank SRAM first, each ring port with a one-word skid
buffer, and application reads take the other cycles. Each ring port writes at
most ``SLOT_WORDS`` bank words per frame, one every 2 cycles, and the next
frame's payload starts at least 15 cycles later. A bank is therefore busy for
at most 2 x ``SLOT_WORDS`` cycles in a row, and that is the longest wait of a
read word.

The read stream to the application port starts with the response header
(opcode 2, status, index, length), followed by the front bank's words.
``rd_last`` marks the last bank word, or the header when there are none, and
``rd_status`` repeats the header's status. The application port adds the
trailer word.

Input buffer and producer
-------------------------

Input buffer
~~~~~~~~~~~~

The input banks use the same slot layout as the output banks. The application
port writes a connection's back bank from word 0, keeping at most
``SLOT_WORDS`` words, and the write's last word swaps the banks and records
the front word count, which the producer sees as ``rd_len``.

- The producer pins a connection's front bank (``pin_valid``, ``pin_index``)
  for every copy of a frame and releases it with ``unpin``. A write that ends
  while its connection is pinned leaves the swap waiting until ``unpin``, and
  the application port holds ``app_in_ready`` low for a further write to that
  connection until the swap has happened.
- A producer read (``rd_valid``, ``rd_addr``) takes the bank SRAM before an
  application write, and its data come two cycles later. The producer reads
  at most one bank word every 2 cycles, so writes keep at least half the
  cycles.
- Bank words at or past ``rd_len`` are sent as zero.

Producer
~~~~~~~~

The producer walks the state SRAM once per microsecond. A row is due when its
enable bit is set, its RPI is not zero and its next due time has come (the
time minus the due time, as a signed 24-bit number, is not negative). For a
due connection it:

1. prefetches the slot and the shared header words and sums the IP header
   checksum,
2. asks the forwarding engine for the destination in a maintenance slot,
3. writes back the slot's encapsulation sequence number plus one, and the
   state row with the CIP sequence count plus one and the next due time plus
   the RPI (or the time plus the RPI if that is already past, so that a late
   producer never sends a burst),
4. pins the front input bank and sends one copy to each usable ring port, ring
   port 0 first, and unpins.

A hit on a ring port sends one copy there, a miss or group destination sends
one to each ring port, and a hit on the host sends none. A ring port that is
blocked or stalled is not usable. Both copies are built from the same pinned
bank, the same prefetched fields and the same sequence numbers, so they are
identical.

A produced frame always carries the template's VLAN tag. It is 66 bytes plus
the I/O data length long. The producer fills in the IP total length (48 plus
the data length), the IP header checksum, the UDP length (28 plus the data
length), a zero UDP checksum, the data item length (2 plus the data length)
and the CIP sequence count, which comes first in the data item.

When only one connection is due, each copy's first word leaves at most 1,000
cycles after the due time, even under full transit load. That allows for one
longest transit frame and one beacon ahead of each copy. With n connections
due at once the bound is n x 1,000 cycles.

Table requests for targets 1 and 2 are taken only between connections, so a
connection's read, increment and write-back never meet a mailbox write. A
mailbox write therefore lands before the prefetch, and is used by the next
frame, or after the write-back.

Register node and mailbox
-------------------------

The register node runs on ``reg_clk``. Static configuration crosses to the
core as held data qualified by a synchronized toggle, and the core registers
it once the toggle has arrived. The mailbox uses a toggle handshake: the
register side holds the request and flips its toggle, and the core side raises
``tbl_req_valid`` to the addressed unit, which answers with one
``tbl_resp_valid`` pulse. One request is outstanding at a time. The core holds
the response data and flips its own toggle back.

Each domain's reset state is synchronized into the other domain. While one
side is in reset the other treats the handshake as idle, and when that side
leaves reset it copies the other's toggle afresh, so that a reset never
creates or repeats a transfer. A request while the core is in reset ends with
an error, and the register side sends the whole configuration again whenever
either domain leaves reset.

Unit boundaries
---------------

Every internal stream has the signals ``*_data[31:0] *_keep[3:0] *_last
*_error *_valid *_ready`` (64-bit streams: ``*_data[63:0] *_last *_valid
*_ready``). Ports are numbered 0 = ring port 0, 1 = ring port 1, 2 = host
port, and a destination mask has bit N for port N.

``ring_port #(PORT_ID)`` (``u_ring0``, ``u_ring1``)

===========================  ===  ===============================================
signal                       dir  meaning
===========================  ===  ===============================================
``rx_*``, ``tx_*``           pin  the port's pins, registered near the pins
``cfg_mac[47:0]``            in   own MAC address (static)
``blocked``                  in   port blocked: only DLR frames pass in and out
``ing_*`` stream,            out  ingress words with their destination mask.
``ing_dest[2:0]``                 Ready is the AND of the selected lanes.
``fwd_req_valid``            out  one-cycle pulse per frame, dst and src held
``fwd_req_dst[47:0]``        out
``fwd_req_src[47:0]``        out
``fwd_resp_valid``           in   one-cycle pulse
``fwd_resp_mask[2:0]``       in   destinations (own port and blocked ports
                                  removed)
``flood_req``                out  held from a multi-destination decision to
                                  the cycle after the last word is queued
``flood_grant``              in   the flood token is held
``flt_req_valid``            out  pulse when the sequence word is registered
``flt_req_id[31:0]``         out
``flt_req_seq[31:0]``        out  byte-swapped from the wire
``flt_resp_valid``           in   pulse, at most 10 cycles after the ID word
``flt_resp_accept``          in
``flt_resp_index[5:0]``      in
``flt_end_valid``            out  pulse at the last word of an admitted frame
``flt_end_good``             out  last word without error
``pay_*`` stream (no ready)  out  words 15.. of an accepted class 1 frame
``pay_index[5:0]``           out  connection index, held with each word
``beacon_rx``                out  pulse: own beacon ended good on this port
``tq_*`` stream              in   transit lane of this port's queue (other ring)
``lq_*`` stream              in   local lane of this port's queue (host)
``bcn_*`` stream             in   beacon from the DLR engine
``prd_*`` stream             in   producer frame
``egress_stalled``           out  egress accepted no word for ``STALL_CYCLES``
===========================  ===  ===============================================

``host_port`` (``u_host``): pins ``host_rx_*``, ``host_tx_*``; ``fwd_req_*``,
``fwd_resp_*``, ``flood_req``, ``flood_grant``, ``ing_*`` with ``ing_dest``;
egress lanes ``r0q_*`` (from ring port 0) and ``r1q_*`` (from ring port 1),
served round robin at frame boundaries; ``egress_stalled``.

``egress_queue`` (``u_ring0_queue``, ``u_ring1_queue``, ``u_host_queue``):
lanes ``a`` and ``b``, each an ``a_in_*`` stream to an ``a_out_*`` stream, one
``sram_2p_256x32`` and a flop descriptor FIFO per lane, and a ``drop`` input.
At the top, ``drop`` is the ``egress_stalled`` of the queue's port.

``fwd_engine`` (``u_fwd``): request ports ``req0_*``, ``req1_*``, ``req2_*``
(valid, dst, src) and ``resp0_*`` to ``resp2_*`` (valid, mask); producer
lookup ``prd_req_valid``, ``prd_req_dst``, ``prd_resp_valid``,
``prd_resp_mask``; ``flood_req[2:0]``, ``flood_grant[2:0]`` indexed by port;
``flush_start`` pulse; ``blocked[1:0]``; ``tick_us``; ``cfg_age_limit[7:0]``
(seconds); status ``flush_busy``.

``dlr_engine`` (``u_dlr``): ``cfg_mac``, ``cfg_supervisor_en``,
``cfg_interval_us[8:0]``, ``cfg_timeout_us[15:0]``; ``beacon_rx[1:0]``;
beacon streams ``bcn0_*``, ``bcn1_*``; outputs ``blocked[1:0]``,
``flush_start``, ``tick_us``, ``ring_state`` (0 fault, 1 normal).

``conn_filter #(CONN_COUNT)`` (``u_filter``): ``req0_*``, ``resp0_*``,
``end0_*`` and ``req1_*``, ``resp1_*``, ``end1_*`` as at the ring port;
``tick_us``; ``cfg_filter_en``; table port (target 0); ``cancel_valid``,
``cancel_index[5:0]`` to the output buffer.

``output_buffer #(CONN_COUNT)`` (``u_obuf``): ``pay0_*``, ``pay1_*`` with
their index; ``cancel_valid``, ``cancel_index``; read request
``rd_req_valid``, ``rd_req_index[5:0]``, ``rd_req_ready``; read stream
``rd_data[63:0]``, ``rd_last``, ``rd_valid``, ``rd_ready`` and
``rd_status[3:0]``.

``input_buffer #(CONN_COUNT)`` (``u_ibuf``): write stream ``wr_index[5:0]``,
``wr_data[63:0]``, ``wr_last``, ``wr_valid``, ``wr_ready``; producer side
``pin_valid``, ``pin_index[5:0]``, ``unpin``, ``rd_valid``, ``rd_addr[7:0]``
(word within the pinned connection's front bank), ``rd_data[63:0]`` two
cycles after ``rd_valid``, ``rd_len[7:0]`` (bank words written for the pinned
bank).

``app_port`` (``u_app``): pins ``app_in_*``, ``app_out_*``; the input buffer's
write stream; the output buffer's read request and read stream.

``producer #(CONN_COUNT)`` (``u_producer``): ``tick_us``,
``cfg_producer_en``, ``blocked[1:0]``, ``egress_stalled[1:0]``; table port
(targets 1 and 2); input buffer side; forwarding lookup; streams ``prd0_*``,
``prd1_*``.

``reg_node`` (``u_regs``): ``reg_clk`` domain pins; core side configuration
outputs (``cfg_*``, registered in ``core_clk``); table port master
(``tbl_req_valid``, ``tbl_req_write``, ``tbl_req_target[1:0]``,
``tbl_req_addr[7:0]``, ``tbl_req_wdata[63:0]``, ``tbl_req_ready``,
``tbl_resp_valid``, ``tbl_resp_rdata[63:0]``, ``tbl_resp_error``); core status
inputs for target 3.

A table request transfers with ``tbl_req_valid`` and ``tbl_req_ready``. The
addressed unit answers with one ``tbl_resp_valid`` pulse some cycles later.

Design rules
------------

These rules close hazards found in a second reading of the design. Each is
held by the RTL and by a directed test.

1. Flood token. A frame with more than one destination needs the flood token
   before its first word enters a queue, and gives it back after its last word.
   There is one token in the block, granted round robin. Unicast frames never
   wait for it. Reason: a frame can be longer than a queue (379 words against
   256), so three flooded frames entering on three ports could each hold one
   egress while waiting for another, and every port would hang.
2. Stalled egress. An egress that has a word to send and accepts none for
   ``STALL_CYCLES`` is stalled. Its queue drops queued and arriving words, the
   producer skips the port, and ingress never waits for it. When the port
   accepts again the drop ends, and a frame cut by it is ended with the abort
   word. Reason: one dead MAC would otherwise fill its queue and stop every
   ingress that sends to it. ``STALL_CYCLES`` is shorter than any beacon
   timeout, so the ring sees a beacon loss before a stall can spread.
3. Reused CAM entry. A write or removal of connection table entry i waits
   until no frame of entry i is between admission and decision, cancels entry
   i's pending records and tells the output buffer with ``cancel_valid``, which
   abandons that entry's back-bank fill and any waiting swap. The new
   connection's first frame is accepted with any sequence number. Reason: a
   frame of the old connection in flight would otherwise commit its sequence
   number and deadline, and swap its data, into the new connection.
4. Reset assertion. ``reset_sync`` asserts and releases on the clock edge, and
   top outputs and SRAM controls clear through D, so every path from a reset
   to a port is timed. The minimum reset lengths count these cycles. Reason: an
   asynchronous assertion reaches output pins and SRAM enables at an untimed
   moment, which can glitch a handshake or start an SRAM access.
5. Fresh connection watchdog. A connection table write stores the initial
   deadline (the time plus the entry's timeout) in the watchdog SRAM before the
   entry becomes valid, and the scanner checks fresh entries too. The fresh bit
   waives only the sequence check. Reason: a connection whose first frame never
   comes would otherwise never expire.

Ordering
--------

Wherever two requests can meet on one address or resource, the outcome is as
follows.

============================================  ================================================
requests that meet                            outcome
============================================  ================================================
two ingresses into one queue lane             cannot happen: each lane has one source, and
                                              the egress orders the lanes
two ring ports into the filter in one cycle   ring port 0 first, ring port 1 admitted 4
                                              cycles later, both within budget
two ports learning the same MAC               each in its own slot, the later slot wins
two multi-destination frames                  round robin on the flood token, the other
                                              frame waits in its delay line
ring payload writes and application reads     writes first, a read word waits at most
on one output bank SRAM                       2 x ``SLOT_WORDS`` cycles
swap and an application read of the same      the swap waits for the read's last word, also
connection                                    under ``app_out_ready`` back-pressure. The read
                                              returns the old frame whole, and a further
                                              frame of that connection is dropped and counted
producer read and application write on one    producer first, the write waits that cycle
input bank SRAM
input bank swap while the producer sends      the swap waits for ``unpin``, also under
from the front bank                           ``tx_ready`` back-pressure. A further write to
                                              that connection holds ``app_in_ready`` low.
                                              Every copy comes from the old bank.
mailbox and the filter on one entry           table write steps 1 to 5. A frame compared
                                              before step 1 is decided on the old entry and
                                              its record is cancelled. Frames compared
                                              during the write miss.
mailbox and the producer (targets 1, 2)       taken only between connections
frame read, table write, commit and scanner   in that order
on the watchdog SRAM
commit and a frame read of the same entry     the read takes the record's values
commit and a cancel in the same cycle         no commit is granted in a cancel cycle, so a
                                              cancelled record is never written
scanner and a commit, admission or write      the scanner drops its verdict
flush and learn                               learning at or above the walk pointer is
                                              dropped, below it is kept. A new flush clears
                                              everything learned before it.
age write-back and learn on one row           the write-back is dropped
same connection on both ring ports during     the first admitted frame is decided, the other
a ring transition                             is refused while the first is in flight. A
                                              later copy with the same sequence number is
                                              refused as not advancing. If the first ends
                                              bad, a copy admitted after its end is accepted.
bad last word after the sequence check        the pending record is dropped, the banks do not
                                              swap, and the stored sequence and deadline stay
new connection's first frame                  accepted with any sequence number, and its
                                              commit clears fresh
timeout and restore in one cycle              the timeout wins, the ring goes to fault
beacon, producer and queued frames at one     beacon, producer, transit, local
egress boundary
mailbox request under a core reset            ends with error, a write may or may not be done,
                                              nothing is repeated
mailbox request under a register reset        the core finishes a request it has taken, the
                                              register side forgets it, nothing is repeated
                                              or created
============================================  ================================================

Errors
------

The interface document lists what the other side sees in each error case. In
the block, an error flag travels with its frame's last word. A cut-through
frame cannot be recalled, so a bad frame is forwarded with ``tx_error``. A
class 1 frame is decided before its last word, so the filter and the output
buffer act only at the last word: the pending record commits and the banks
swap only when it is good. A frame whose words are cut by a stall or a reset
is ended with the abort word, never merged with the next frame.

Resets
------

``reset_sync`` turns each reset input into a reset that is asserted and
released right after a clock edge (two stages, with ``scan_mode`` selecting
the pin directly). Registers that drive a top output or an SRAM control pin
(``*_valid`` and ``*_ready`` outputs, ``MEN``, ``WEN``, ``REN``) are cleared
through their D input by the synchronized reset. Every other control register
is cleared through its asynchronous clear by the synchronized reset. Wide data
registers may have no reset, but no control output is unknown after reset.

A core reset alone:

- empties every delay line, queue, descriptor FIFO and pipeline, frees the
  flood token and drops every pending record,
- clears the connection table (valid, fresh, expired), the producer enables,
  the banks' has-data and swap bits and the status counters,
- puts the ring in fault with no port blocked, restarts the tick divider and
  the microsecond time at 0, and starts a flush walk,
- keeps SRAM contents. Only the header templates are used again as they are.
  The forwarding table reads as empty through the flush, and watchdog and
  state rows are written before their entries are enabled.

The register side keeps its registers. It shows core in reset in MBX_STATUS,
ends a transfer in progress with an error, and sends the configuration again
when the core leaves reset.

A register ring reset alone loads the registers' reset values, clears
MBX_STATUS, and stops the node's output while it lasts. The core keeps its
tables, finishes a table request that it has taken, and then takes the reset
configuration, so the supervisor, filter and producer are disabled until
software writes them again.

Both resets may come in any order and overlap. The minimum lengths follow from
what each reset must clear:

==============  ===========  ======================================================
reset           minimum      derivation
==============  ===========  ======================================================
``core_rst_n``  160 ns       The register side must register the core reset
                             before the core's toggles return to their reset
                             values: one ``reg_clk`` period to reach a sampling
                             edge and two for the synchronizer, 150 ns. The core's
                             own assertion takes 2 ``core_clk`` edges and the
                             outputs clear at the third, and the assertion delay
                             exceeds the release delay by up to one period, so
                             the pin is held 7.5 ns longer. Rounded up.
``reg_rst_n``   150 ns       The reset synchronizer may miss the first edge and
                             takes two more, and the outputs cleared through D
                             need the third: 3 ``reg_clk`` periods. The core
                             registers the reset within 3 ``core_clk`` cycles
                             (22.5 ns).
==============  ===========  ======================================================

Every pipeline and handshake clears in one edge once its synchronized reset is
asserted, and no SRAM needs clearing, so the synchronizers set both lengths.

Modes, scan and clock gating
----------------------------

=======  ===============  =================  =====================================
mode     ``scan_mode``    ``scan_en``        clocks
=======  ===============  =================  =====================================
func     0                0                  ``core_clk`` 7.5 ns, ``reg_clk`` 50 ns
shift    1                1                  both 40 ns (25 MHz)
=======  ===============  =================  =====================================

- Every flop is a scan flop. There are eight chains, stitched by location
  after placement. Chains never mix clock domains, so the ``reg_clk`` flops
  have a chain of their own, and no chain ends on a synchronizer's first
  stage. Chains are about 1,200 flops long.
- ``scan_mode`` bypasses the reset synchronizers, so the reset pins reach the
  flops directly in test.
- Clock gates (``clock_gate``) sit on the CAM and its timeouts, the
  connection tables, the register banks and units while idle. Each takes
  ``scan_en`` as test enable, so every gated flop shifts.
- SRAM controls come from scan flops, so SRAMs may be accessed during shift,
  and their contents are not kept across scan.
- The scan outputs are tied low in the RTL until the flow stitches the chains.

Protocol models
---------------

The filter commit, the output bank swap and the application read are
model-checked with ``make model`` at the smallest size at which requests
collide: two ring ports, two connections, eight sequence numbers and two
payload words per frame. The model carries two fault switches, a commit at the
decision and a swap during a read, which break the commit and swap rules above
and must each give a counterexample. Each counterexample is also a testbench
case.
