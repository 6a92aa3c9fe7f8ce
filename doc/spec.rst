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

This specification describes release 1.3. Its RTL is that of commit
a093cf5, with ``CONN_COUNT`` = 24, and both outlines are built from the
netlist of that RTL. From here an RTL change needs a reason from a report, a
review finding or a failing test, and that reason goes into its commit and
the run records.

Release 1.0, whose RTL is that of commit 4b74f42, has no
SUPERVISOR_PRECEDENCE (0x07), and its beacons carry 0x00 in the byte that
register fills. The text names 1.0 wherever it differs in this. Release 1.0
also has the two faults that 1.3 mends, which the integration notes give
under Releases.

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
``CONN_COUNT``    CAM depth, 24 to 48 legal, 24 as built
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

The block is about 80,000 placed cells, 2.5 times the planned 32,000. The
routed base layout of run r17 holds 83,177 cells (1.580 mm2
of cell area, fill excluded), among them 13,071 scan flops and the clock
tree, repair and antenna cells. ``CONN_COUNT`` is 24, the lowest legal value, and the
outline follows the measured cell area (Ovar-DLR floorplan and clocking).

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
class 1                destination MAC = ``cfg_mac``, EtherType 0x0800, byte 14
                       0x45, protocol 17, UDP destination port 2222 (0x08AE)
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

The CPF numbers (encapsulation sequence number, data item length and CIP
sequence count) are little-endian on the wire, as EtherNet/IP sends them. The
connection ID is handled as the ID word exactly as received, byte 48 in bits
[31:24], and the connection table holds it in that form. The encapsulation
sequence number is compared as a number: the filter reverses the bytes of
``flt_req_seq`` (word 13 as received) before the sequence check and stores
the number in the watchdog row. The producer sends its own numbers with the
bytes reversed.

Own beacons are consumed. Other DLR frames go to the other ring port. Class 1
frames go to the connection filter and are never forwarded. Local frames go to
the host port. Transit frames take the forwarding decision.

The output bank stores a class 1 frame from word 15 to its last word, packed
two words to a 64-bit bank word (word 15 in bits [63:32]). Whole words are
stored: the keep of the last word is not kept, and when the payload has an odd
number of words the last bank word's bits [31:0] are zero.

Memory map
----------

=====================  ===========  ===============================================
memory                 address      content
=====================  ===========  ===============================================
queue lane SRAM        write        [31:0] frame word. The address is the lane's
(2P 256x32, 6 lanes)   pointer      9-bit write pointer [7:0], the ninth bit
                       [7:0]        tells full from empty.
descriptor FIFO        16 entries   [12:5] end address, [4:1] keep of the last
(flops, one per lane)               word, [0] error. One entry per frame end.
forwarding way 0, 1    h0(MAC),     [63] valid, [62:61] port, [60:53] learn
(1P 256x64 each)       h1(MAC)      time in seconds, [47:0] MAC, other bits zero
watchdog (1P 64x64)    index        [31:0] last sequence number (a number),
                                    [55:32] deadline in us, [63:56] zero
output bank 0, 1       index x      two frame words per bank word, the first
(1P 256x64 each)       SLOT_WORDS   in [63:32]
                       + k
input bank 0, 1        index x      I/O data, byte 8k in [63:56]
(1P 256x64 each)       SLOT_WORDS
                       + k
producer state         index        the row as read on mailbox target 2
(1P 64x64)                          (interface document)
header templates       0 to 15,     shared header, then a 5-word slot per
(1P 256x32)            16 + 5 x     connection (layout in the interface document)
                       index + k
=====================  ===========  ===============================================

The two forwarding hashes fold the six bytes of the MAC, b5 = MAC[47:40] down
to b0 = MAC[7:0], into a row. Way 0 uses h0 = b0 ^ b1 ^ b2 ^ b3 ^ b4 ^ b5, and
way 1 uses h1 = rol(b0, 7) ^ rol(b1, 6) ^ rol(b2, 5) ^ rol(b3, 4) ^
rol(b4, 3) ^ rol(b5, 2), where rol rotates a byte left. Both are a few XOR
levels.

The template fit (16 + 5 x ``CONN_COUNT`` words, 256 at 48) and the legal
range of ``CONN_COUNT`` are checked at elaboration, and the slot fit
(``CONN_COUNT`` x ``SLOT_WORDS`` at most 256) holds by the definition of
``SLOT_WORDS``.
Rows and slots past ``CONN_COUNT`` are never read. Each connection has a front
bit in the output buffer and one in the input buffer, which says which of the
two bank SRAMs holds its front bank.

Ingress and forwarding
----------------------

Ingress pipeline
~~~~~~~~~~~~~~~~

The ring port registers each received word at the pin and keeps it in a delay
line of 16 entries until the frame's destination is known. Cycle k below is
the cycle in which word k is in the pin register, for a frame without gaps (a
VLAN tag moves the class fields from word 4 on by one word).

=========  ===================================================================
cycle      step
=========  ===================================================================
2          source MAC complete, destination own, group or other
3          ``fwd_req_valid`` with ``fwd_req_dst`` and ``fwd_req_src``
9 to 12    ``fwd_resp_valid``, 6 to 9 cycles after the request
10         class fields complete (UDP port in word 9, cycle 11 with a tag),
           decision in that cycle or in the cycle of the forwarding answer
11         first word of the frame leaves the delay line at the earliest
13         ``flt_req_id`` holds the ID word (filter cycle 0)
14         ``flt_req_valid``, held until ``flt_req_ready``
=========  ===================================================================

- The ring port requests a decision for every frame on an unblocked port,
  whatever its class, so the source is learned from every such frame. The
  answer is used for transit frames only. Local frames go to the host lane,
  class 1 frames to the filter and own beacons to the DLR engine.
- One lookup per port is open at a time. A frame whose word 2 arrives while
  the previous frame's lookup is still open gets none, and is dropped unless
  it is a DLR, class 1 or local frame. This happens only after a frame shorter
  than 15 words. A port's lookup is answered 6 to 9 cycles after the request
  when its previous request was at least 12 cycles earlier, and otherwise
  within 12 cycles.
- A frame leaves the delay line from the cycle after its decision, and a
  frame that ends before its decision is dropped, so a frame shorter than 15
  words may be dropped or forwarded. A class 1 frame goes to the filter only
  if word 13 (14 tagged) is not its last word.
- ``rx_ready`` is registered and is high while the delay line with the pin
  word holds at most 14 words and at most one decision waits.
- A DLR frame that is not our own beacon goes to the other ring port only. It
  ignores the lookup and the blocking, and never goes to the host.
- A blocked ring port makes no lookup, so nothing is learned from it, and it
  drops every frame but a DLR frame. Blocking is sampled at word 2 (no lookup)
  and again at the decision (drop).
- ``beacon_rx`` pulses in the cycle after the last word of an own beacon with
  ``rx_error`` low is in the pin register.
- The host port works the same way, but sends every frame to the forwarding
  decision and never to the filter or the DLR engine. Its decision waits only
  for word 2 and the answer.

A multi-destination frame raises ``flood_req`` when its decision reaches the
head of the decision queue and sends its first word in the cycle after
``flood_grant``.

Forwarding engine
~~~~~~~~~~~~~~~~~

Both way SRAMs run one fixed four-cycle schedule from reset. The slot is the
cycle count modulo 4: slot 0 serves ring port 0, slot 1 ring port 1, slot 2 the
host port and slot 3 maintenance. Way 0 and way 1 are read in the same cycle,
each at its own hash, so that no user waits on another.

In its own slots a port does, in order: the destination lookup, the source
lookup and the learn write. The answer (``respN_valid``, ``respN_mask``) comes
5 cycles after the destination lookup's slot: one cycle to register the SRAM
controls, one for the read, one to capture the data, one to compare both ways
and one to form the mask. A request made while the port's previous three
slots are still in use waits for them.

- A group destination, or a unicast destination in neither way, is flooded to
  every port but the source.
- A hit sends the frame to the entry's port. A hit on the source port itself
  gives an empty mask, and the frame is dropped.
- Blocked ring ports are removed from every mask.
- The producer's lookup (``prd_req_valid``) is answered 6 to 9 cycles later
  with ``prd_resp_mask[1:0]``, the ring port bits of the same rule without a
  source port. A unicast address behind the host answers 00.

Every learn step writes {valid, port, learn time, MAC} for a unicast source,
so the learn time is refreshed by every frame. The row goes into the way that
holds the MAC, or else into a way whose row is invalid (way 0 first), or else
into way 0. A row that a running flush walk has not yet cleared is never taken
as the way that holds the MAC or as the invalid way, so the learn goes into the
other way, and it is dropped when neither row has been cleared. Group sources
are not learned.

The learn decides on the rows as its source lookup read them, updated by every
write issued into those rows since that read: other ports' learns, the flush
walk and aged rows. A row that another port has just learned therefore counts
as valid, and as holding the MAC when that port learned the same MAC.

Maintenance slots serve, in order: a producer lookup, the flush walk and the
age walk.

- Flush. ``flush_start`` and every core reset set the walk pointer to 0 and
  raise ``flush_busy``. Each maintenance slot then writes one row invalid in
  both ways, and ``flush_busy`` falls after row 255, at least 1,024 cycles
  later. While it runs, rows at or above the pointer read as misses and
  learning into them is dropped, so the flush takes effect in the cycle of
  ``flush_start``. Only an address learned into a row that the walk has
  already passed can hit. A new flush restarts the walk.
- Age. The engine counts seconds (1,000,000 ticks of ``tick_us``) in 8 bits.
  The age walk runs whenever no flush runs: it reads a row in one maintenance
  slot and, in the next, writes invalid each way whose entry is older than
  ``cfg_age_limit`` seconds (the count minus the learn time, modulo 256). A
  full walk takes 2,048 cycles. A limit of 0 removes an entry once the second
  count has moved past its learn time, and a limit of 255 never removes one.
  If a learn writes the row between the walk's read and its write-back, the
  write-back of that way is dropped.

Flood token
~~~~~~~~~~~

A frame with more than one destination needs the flood token before its first
word enters a queue (design rule 1). The ports raise ``flood_req``, and the
forwarding engine grants ``flood_grant`` in the cycle after the request when
the token is free, round robin from the port after the last holder (0, 1,
2). The holder drops ``flood_req`` and pulses ``flood_done`` in the cycle
after its last word has entered the fan-out stage, and the token is free again
one cycle later. Unicast frames never ask for it.

Egress queues
~~~~~~~~~~~~~

Each ingress stream passes a register stage (``ingress_fanout``) before its
two queue lanes. The stage moves a word into every lane that the word goes to
in the same cycle, and its ready is the AND of those lanes' readies. Lane
readies are registers that keep three spare words, so a lane takes every word
that the stage delivers.

Each egress port has two lanes, so that its two sources can write in the same
cycle. Lane a of a ring port's queue takes transit traffic from the other ring
port and lane b local traffic from the host. Lane a of the host queue takes
ring port 0 and lane b ring port 1. Each lane is one 256-word SRAM written at
its write pointer, plus a flop descriptor FIFO of 16 entries that receives the
end address, keep and error of every frame's last word. A lane's ready falls
when more than 253 words or more than 13 frame ends are stored. The egress may
read a frame before its last word has arrived, and it knows the frame's end
when the read pointer meets the oldest descriptor.

While its ``drop`` input is high, a queue accepts and discards every word on
both lanes and empties itself. After ``drop`` falls, a lane also discards the
rest of a frame that the drop cut.

Egress scheduler
~~~~~~~~~~~~~~~~

At each frame boundary a ring port sends, in order of priority, an own beacon
(``bcn_*``), a producer frame (``prd_*``), a transit frame (``tq_*``) and a
local frame (``lq_*``). Beacons and producer frames are built at egress time
and need no queue space. Both are short and rare, so the transit lane absorbs
the delay that they add. The priority is fixed, so under continuous transit a
ring egress never serves its local lane.

- A blocked ring port sends beacons and its transit lane, which then carries
  only DLR frames and frames queued before the block. It reads and discards
  whole local and producer frames. A frame already on the wire when the block
  comes is finished.
- The host port takes its two lanes in turn at frame boundaries.
- An egress raises ``egress_stalled`` after ``STALL_CYCLES`` consecutive
  cycles with ``tx_valid`` high and ``tx_ready`` low (design rule 2). It keeps
  presenting its word, its queue drops everything, and it takes no beacon or
  producer word while the stall lasts. ``egress_stalled`` falls in the cycle
  after the next accepted word. A transit, local or producer frame in
  progress when the stall starts is cut, and the next word sent after its
  buffered words is the abort word.

DLR engine
----------

The DLR engine holds the ring state and the blocking of ring port 1, which is
the secondary port. It also makes ``tick_us``, a one-cycle pulse after 133,
133 and 134 cycles in turn, so that 400 cycles are exactly 3 us.

With ``cfg_supervisor_en`` set it starts a beacon on both ring ports every
``cfg_interval_us`` ticks. The sequence ID starts at 0 after a core reset,
rises by one per interval and is the same on both ports. A beacon that finds
the previous one on its port still waiting or being sent is dropped for that
port.

=====  =======================  ================================================
word   bytes                    beacon content
=====  =======================  ================================================
0..2   0-11                     destination 01:21:6C:00:00:01, source ``cfg_mac``
3      12-15                    0x80E1, ring subtype 0x02, version 0x01
4      16-19                    frame type 0x01, source port (1 for ring port 0,
                                2 for ring port 1), source IP [31:16] = 0
5      20-23                    source IP [15:0] = 0, sequence ID [31:16]
6      24-27                    sequence ID [15:0], ring state (0x01 normal,
                                0x02 fault), supervisor precedence
                                (``cfg_precedence``, 0x00 in 1.0)
7      28-31                    beacon interval in us
8      32-35                    beacon timeout in us
9..14  36-59                    zero
=====  =======================  ================================================

Each ring port has its own beacon builder (``u_beacon0``, ``u_beacon1``). Both
take the same start, and each holds the sequence ID and ring state from it.
The builder forms a word when the word before it leaves its output register,
so words 6, 7 and 8 take ``cfg_precedence``, ``cfg_interval_us`` and
``cfg_timeout_us`` as the core holds them at that moment. A port that is busy
with a frame or held by ``tx_ready`` builds its beacon later than the other
port. After a configuration write, the two ports' beacons of the sequence ID
that started before the core took the new value may therefore differ in these
fields, one port carrying the old value and the other the new one. Every
later sequence ID carries the new value on both ports.

Each ring port has a return timer that counts ticks since the last
``beacon_rx`` of that port. A port becomes live at its first own beacon. A
live port whose timer reaches ``cfg_timeout_us`` times out and is no longer
live.

- Fault to normal: both ports live and no timeout in this cycle. Ring port 1
  is blocked and the flush starts.
- Normal to fault: a timeout on either port, or the supervisor disabled. Both
  ports are unblocked and the flush starts, so ``flush_start`` also pulses
  when the supervisor is disabled while the ring is normal.
- After reset, and while the supervisor is disabled, the ring state is fault,
  no port is blocked and no beacon is sent. Disabling the supervisor also
  makes both ports not live, so once it is enabled again the ring goes to
  normal only when its own beacons have come back on both ports.

``ring_state`` is 1 for normal and 0 for fault. ``blocked``, ``ring_state``
and ``flush_start`` change 3 cycles after the ``tick_us`` pulse that brings a
timer to its limit, or after the ``beacon_rx`` pulse that makes the second
port live. They are separate registers fed by the same event flops, so that
neither the unblock nor the flush waits for the other. The engine counts
``flush_start`` pulses for the core status (target 3, address 2).

Connection filter
-----------------

The filter holds ``CONN_COUNT`` connection IDs in a flop CAM. The ID word is
copied into one register per group of at most six entries, which keeps the
fan-out within the Liberty limit of 8 with the scan input, and synthesis keeps
the copies apart. The watchdog SRAM holds each connection's last sequence
number and deadline. The timeouts are kept in flops with the CAM entries,
because the watchdog row has no room for them.

Pipeline
~~~~~~~~

Cycle 0 is the first cycle in which ``flt_req_id`` holds the ID word.

=========  ==================================================================
cycle      step
=========  ==================================================================
1          ``flt_req_valid`` with ID and sequence, held until ``flt_req_ready``
A, 1 to 5  admission (valid and ready): the ID goes into the group copies
A + 1      CAM compare, one cycle
A + 2      lowest matching index, watchdog SRAM read of its row
A + 3      SRAM data out, pending records and the fresh bit checked
A + 4      captured row, sequence check, one cycle
A + 5      ``flt_resp_valid`` with accept and index, at most cycle 10
=========  ==================================================================

``flt_req_ready`` is high when stages A + 1 to A + 3 are empty, and for ring
port 1 only while ring port 0 does not request. The filter therefore admits at
most one frame every 4 cycles, and the decision comes exactly 5 cycles after
admission. Admission takes the oldest request and ring port 0 on a tie, since
a ring port's requests are at least 15 cycles apart. A request waits at most 4
cycles. If the sequence word comes late because of a gap in ``rx_valid``, the
budget counts from the request. When two valid entries hold the same ID, the
lowest index wins.

Decision
~~~~~~~~

A frame is accepted when all of these hold:

- the filter is enabled and the ID matches a valid entry,
- no accepted frame of that connection is in flight, checked at the sequence
  check, so the same frame on the other ring port during a ring transition is
  refused,
- the entry is fresh, or the sequence number advances: (seq - last) modulo
  2^32 lies in 1 to 2^31 - 1, both taken as numbers after the byte reversal.

An accepted frame is in flight from its decision until its last word leaves
the ring port's delay line, even if it ends bad, and the filter sees that end
(``flt_end_valid``) one cycle later. The last word leaves the delay line at
most 14 cycles after the pin accepted it, unless a word of an earlier frame
ahead of it in the delay line waits for a queue lane or the flood token.

The previous number is taken from a commit of the connection that still waits
for the SRAM (the newer one when both ring ports have one), and otherwise from
the captured row. A commit written between the frame's SRAM read and its
check still waits at cycle A + 3, so it is seen too. A refused frame is
counted as a filter drop, and the ring port discards its words. The ring port
gives ``flt_end_valid`` only after the frame's decision.

Commit
~~~~~~

The decision is provisional. An accepted frame leaves a pending record in its
ring port's slot, holding the index, the sequence number and the new deadline
(the filter time at the sequence check plus the entry's timeout). At
``flt_end_valid`` the record waits to be written to the watchdog SRAM when
``flt_end_good`` is set, and is dropped when it is not. The write clears fresh
and expired. Two waiting commits of one connection are written oldest first,
so the row ends with the newer number.

The watchdog SRAM port serves, in each cycle, a frame read first, then a table
write's initial row, then a commit, then the scanner. No commit is granted in
the two cycles of a table write, so a cancelled record is never written.

Watchdog
~~~~~~~~

The filter keeps a 24-bit microsecond time from ``tick_us``. Every
``tick_us`` starts a sweep over entries 0 to ``CONN_COUNT`` - 1 (if the last
one has ended). The scanner reads one row in each free port cycle and gives
its verdict two cycles later. It sets expired when the entry is valid, no
pending record of it exists (in flight or waiting to commit), the row was not
written in the cycle before the verdict, and the time minus the deadline, as a
signed 24-bit number, is positive. Fresh entries are checked too. A sweep
takes well under 1 us, so expired is set within 1 us after the time reaches
the deadline plus 1, unless a record or a write made the sweep skip the entry.

Table writes
~~~~~~~~~~~~

A connection table write for index i (design rules 3 and 5) goes in this
order:

1. The filter waits until stages A + 1 to A + 3 are empty and no frame is
   admitted in that cycle (W - 1).
2. In cycle W entry i takes the new ID, timeout and valid bit, with fresh set
   and expired clear, and its watchdog row is written with sequence 0 and the
   deadline of the time plus the new timeout. Entry i's pending records are
   cancelled, also that of a frame decided in cycle W - 1, so their commit is
   never written.
3. In cycle W + 1 ``cancel_valid`` pulses with ``cancel_index`` = i and
   ``cancel_port``, whose bit p is set when ring port p had an accepted frame
   of entry i that had not ended. The mailbox response comes in the same
   cycle.

Frames admitted in cycle W or later compare against the new entry, and the
new connection's first frame is accepted with any sequence number. A removal
(valid 0) takes the same steps, and the entry then reads back with valid 0 and
fresh 1.

Output buffer
-------------

Connection i owns bank words i x ``SLOT_WORDS`` to i x ``SLOT_WORDS`` +
``SLOT_WORDS`` - 1 in both output bank SRAMs, and its front bit says which SRAM
holds its front bank. Per connection the buffer also keeps the front length,
the number of bank words of the front frame.

- Payload and cancel are registered on entry. Payload words of an accepted
  frame arrive on ``pay0_*`` or ``pay1_*`` with their index and are packed in
  pairs into a two-entry write queue per ring port, so that each ring port
  writes at most one bank word every 2 cycles. The frame goes into the bank
  that is not the front at its first payload word.
- A good last word swaps the banks when its write is granted and sets the
  front length. If the application is reading that connection and has not yet
  issued its last bank read, the swap waits until it has. A bad last word
  leaves the front bank as it was.
- A good class 1 frame of 15 words (16 tagged) has no payload word. It commits
  its sequence number in the filter and leaves the front bank as it was.
- A frame is dropped whole and counted as an output bank drop when its
  payload exceeds the slot (more than 2 x ``SLOT_WORDS`` words), or when, at
  its first payload word, a complete frame of its connection still waits to
  swap (in a write queue or behind a read). The front bank stays as it was.
- ``cancel_valid`` sets the connection's front length to 0, so that reads
  answer "no data yet" until the next good frame is stored. It also drops a
  waiting or queued swap of that index and cuts a fill of that index in
  progress. A ring port named in ``cancel_port`` whose frame has not started
  its payload has that payload discarded when it comes. Cut and discarded
  frames are not counted. A read already in progress finishes.

Ring writes take the bank SRAM first, alternating when both ring ports want
the same bank, and application reads take the other cycles. A read waits at
most 2 x ``SLOT_WORDS`` + 4 cycles for its bank (24 at ``CONN_COUNT`` 24),
which the RTL checks with an assertion.

The output buffer builds the whole read response. The header (opcode 2,
status, index, length) is on ``rd_*`` 3 cycles after the ``rd_req``
handshake, then come the front bank's words and the trailer word with
``rd_last``. A read of an index of ``CONN_COUNT`` or above, or of a connection
with front length 0, gives the header with status 1 and length 0 and then the
trailer. ``rd_status`` repeats the header's status, and ``rd_req_ready`` stays
low until the trailer has left the buffer.

Input buffer and producer
-------------------------

Input buffer
~~~~~~~~~~~~

The input banks use the same slot layout as the output banks. The application
port writes a connection's back bank from word 0, and the write's last word
swaps the banks and records the front word count, which the producer sees as
``rd_len``.

- Writes enter a two-word queue, and ``wr_ready`` is low only when it is full.
  The queue head waits while it is the first word of a write to a connection
  whose previous write still waits for its swap, or a last word whose swap
  must wait while another swap already waits. Either stalls ``app_in`` for
  every connection until the pin is released. The head also waits in a cycle
  in which the producer reads the same bank SRAM.
- A write longer than ``SLOT_WORDS`` words, or to an index of ``CONN_COUNT``
  or above, is consumed and discarded without a swap and is not counted.
- The producer pins a connection's front bank (``pin_valid``, ``pin_index``)
  for every copy of a frame and releases it with ``unpin``. A write that ends
  while its connection is pinned leaves the swap waiting until ``unpin``. If a
  pin and a swap of one connection fall in one cycle, the pin wins and the
  swap waits.
- A producer read (``rd_valid``, ``rd_addr``) takes the bank SRAM before an
  application write, and its data come two cycles later. The producer reads
  at most one bank word every 2 cycles.

Producer
~~~~~~~~

The producer walks the state SRAM from row 0 to row ``CONN_COUNT`` - 1,
starting a pass at each ``tick_us``, or when the previous pass ends if it is
still running. A row is due when its RPI is not zero and the time minus its
next due time, as a signed 24-bit number, is not negative. For a due row it:

1. pins the front input bank, prefetches the slot and shared header words and
   sums the IP header checksum,
2. asks the forwarding engine for the destination in a maintenance slot,
3. sends one copy to each ring port in ``prd_resp_mask`` that is neither
   blocked nor stalled, ring port 0 first, and unpins,
4. writes back the state row and the slot's encapsulation sequence number.

The CIP sequence count and the encapsulation sequence number advance by one
only when a copy was sent. The next due time becomes the due time plus the
RPI, or, when the time has reached the due time plus the RPI, the time at
which the row was found due plus the RPI, so that a late producer never sends
a burst. With ``cfg_producer_en`` low a due row is written back with its next
due time advanced and nothing is sent. Both copies are built from the same
pinned bank, the same prefetched fields and the same sequence numbers, so they
are identical. The produced frame's layout is given in the interface document.

A copy whose ring port stalls while it is sent is abandoned (design rule 2),
the next copy goes on, and the pin is released after the last copy, so that a
hung egress never holds the producer or ``app_in`` for longer than one frame.
The egress ends the cut copy with the abort word. An abandoned copy counts as
sent, so both sequence numbers advance.

When only one connection is due, each copy's first word leaves at most 1,000
cycles after the due time, even under full transit load. That allows for the
pass up to the row, one longest transit frame and one beacon ahead of each
copy. With n connections due at once the bound is n x 1,000 cycles.

Table requests for targets 1 and 2 are taken only while the producer is
between rows, so a connection's read, increment and write-back never meet a
mailbox write, and the response comes 4 cycles after the request is taken. A mailbox
write therefore lands before a row's prefetch and is used by its next frame,
or after its write-back.

Register node and mailbox
-------------------------

The register node runs on ``reg_clk``. Static configuration crosses to the
core as held data qualified by a synchronized toggle, and the core registers
it once the toggle has arrived.

=============================  ====================  ========================
register (address)             ``reg_clk`` side      ``core_clk`` side
=============================  ====================  ========================
CONTROL (0x01)                 ``held_control``      ``cfg_supervisor_en``,
                                                     ``cfg_filter_en``,
                                                     ``cfg_producer_en``
MAC_HI, MAC_LO (0x02, 0x03)    ``held_mac``          ``cfg_mac``
BEACON_INTERVAL (0x04)         ``held_interval``     ``cfg_interval_us``
BEACON_TIMEOUT (0x05)          ``held_timeout``      ``cfg_timeout_us``
AGE_LIMIT (0x06)               ``held_age``          ``cfg_age_limit``
SUPERVISOR_PRECEDENCE (0x07),  ``held_precedence``   ``cfg_precedence``
not in 1.0
=============================  ====================  ========================

The register side (``u_regs.u_ring``) flips ``cfg_toggle`` on every write to
an address of 0x01 to 0x07 (0x01 to 0x06 in 1.0), whatever the value written.
The core side (``u_regs.u_core``) loads every ``cfg_*`` register from the held
registers when the synchronized toggle changes, so a write of any one address,
0x07 alone included, sends the whole configuration. Two writes are at least
one packet apart, so the held registers do not change while their toggle is in
flight, and the crossing is a qualified one. In 1.0 address 0x07 has no
register, reads as zero and does not flip ``cfg_toggle``.

The mailbox uses a toggle handshake: the register side holds the request and
flips its toggle, and the core side raises ``tbl_req_valid`` to the addressed
unit, which answers with one ``tbl_resp_valid`` pulse. One request is
outstanding at a time. The core holds the response data, which has no reset,
and flips its own toggle back.

Each domain's reset state is synchronized into the other domain, and each
toggle passes one synchronizer stage more than the reset state that goes with
it, so a reset is always seen before its cleared toggle. While one side is in
reset the other treats the handshake as idle, and when that side leaves reset
it copies the other's toggle afresh, so that a reset never creates or repeats
a transfer. After its own reset the core stays out of the handshake for 3
cycles, until its synchronizers have passed settled register-side values, and
copies the request toggle in the next cycle. A request while the core is in
reset ends with an error, and the register side sends the whole configuration
again whenever it sees the core leave reset and after its own reset.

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
``blocked``                  in   port blocked (Egress scheduler, Ingress
                                  pipeline)
``ing_*`` stream,            out  ingress words with their destination mask,
``ing_dest[2:0]``                 into the port's ``ingress_fanout`` stage
``fwd_req_valid``            out  one-cycle pulse per frame, dst and src held
``fwd_req_dst[47:0]``        out
``fwd_req_src[47:0]``        out
``fwd_resp_valid``           in   one-cycle pulse
``fwd_resp_mask[2:0]``       in   destinations (own port and blocked ports
                                  removed)
``flood_req``                out  held from a multi-destination decision to
                                  the cycle after the last word is sent
``flood_grant``              in   the flood token is held
``flood_done``               out  pulse in the cycle after the token's frame
                                  sent its last word
``flt_req_valid``            out  held from the cycle after the ID word is
                                  registered until ``flt_req_ready``
``flt_req_ready``            in   request admitted
``flt_req_id[31:0]``         out  word 12 as received
``flt_req_seq[31:0]``        out  word 13 as received
``flt_resp_valid``           in   pulse, at most 10 cycles after the ID word
``flt_resp_accept``          in
``flt_resp_index[5:0]``      in
``flt_end_valid``            out  pulse at the last word of an admitted frame
``flt_end_good``             out  last word without error
``pay_*`` stream (no ready)  out  words 15.. (16.. tagged) of an accepted class
                                  1 frame
``pay_index[5:0]``           out  connection index, held with each word
``beacon_rx``                out  pulse: own beacon ended good on this port
``tq_*`` stream              in   transit lane of this port's queue (other ring)
``lq_*`` stream              in   local lane of this port's queue (host)
``bcn_*`` stream             in   beacon from the DLR engine
``prd_*`` stream             in   producer frame
``egress_stalled``           out  egress accepted no word for ``STALL_CYCLES``
                                  cycles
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
``prd_resp_mask[1:0]``; ``flood_req[2:0]``, ``flood_grant[2:0]``,
``flood_done[2:0]`` indexed by port;
``flush_start`` pulse; ``blocked[1:0]``; ``tick_us``; ``cfg_age_limit[7:0]``
(seconds); status ``flush_busy``.

``dlr_engine`` (``u_dlr``): ``cfg_mac``, ``cfg_supervisor_en``,
``cfg_interval_us[8:0]``, ``cfg_timeout_us[15:0]``,
``cfg_precedence[7:0]`` (not in 1.0); ``beacon_rx[1:0]``;
beacon streams ``bcn0_*``, ``bcn1_*``; outputs ``blocked[1:0]``,
``flush_start``, ``flush_count[31:0]``, ``tick_us``, ``ring_state``.

``conn_filter #(CONN_COUNT)`` (``u_filter``): ``req0_*``, ``resp0_*``,
``end0_*`` and ``req1_*``, ``resp1_*``, ``end1_*`` as at the ring port;
``tick_us``; ``cfg_filter_en``; table port (target 0); ``cancel_valid``,
``cancel_index[5:0]``, ``cancel_port[1:0]`` to the output buffer;
``drop_count[31:0]`` (filter drops).

``output_buffer #(CONN_COUNT)`` (``u_obuf``): ``pay0_*``, ``pay1_*`` with
their index; ``cancel_valid``, ``cancel_index``, ``cancel_port``; read
request ``rd_req_valid``, ``rd_req_index[5:0]``, ``rd_req_ready``; read stream
``rd_data[63:0]``, ``rd_last``, ``rd_valid``, ``rd_ready`` and
``rd_status[3:0]``; ``drop_count[31:0]`` (output bank drops).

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
inputs for target 3, which the node answers itself.

A table request transfers with ``tbl_req_valid`` and ``tbl_req_ready``. The
addressed unit answers with one ``tbl_resp_valid`` pulse some cycles later.
Response data and error are zero outside that pulse, so the top gathers them
by OR.

Design rules
------------

These rules close hazards found in a second reading of the design. Each must
be held by the RTL and by a directed test, and the design review lists the
test that covers it.

1. Flood token. A frame with more than one destination needs the flood token
   before its first word enters a queue, and gives it back after its last word.
   There is one token in the block, granted round robin. Unicast frames never
   wait for it. Reason: a frame can be longer than a queue (380 words against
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
   deadline (the time plus the entry's timeout) in the watchdog SRAM no later
   than the edge at which the entry becomes valid, so no frame read or scan
   sees the old row, and the scanner checks fresh entries too. The fresh bit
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
two valid entries with the same ID            the lowest index wins
two ports learning the same MAC               each in its own slot, the later slot wins
two ports learning two addresses of one row   each learns in its own slot and is placed by
                                              the learn rule as if the learns came one
                                              after the other in slot order, so the later
                                              slot wins a full row
two multi-destination frames                  round robin on the flood token, the other
                                              frame waits in its delay line
ring payload writes and application reads     writes first, a read waits at most
on one output bank SRAM                       2 x ``SLOT_WORDS`` + 4 cycles
both ring ports' payload into one bank SRAM   the two write queues take turns
swap and an application read of the same      the swap waits until the read has issued its
connection                                    last bank read, also under ``app_out_ready``
                                              back-pressure. The read returns the old frame
                                              whole, and a further frame of that connection
                                              is dropped and counted
producer read and application write on one    producer first, the write waits that cycle
input bank SRAM
pin and swap of one input connection in one   the pin wins, the swap waits for ``unpin``
cycle
input bank swap while the producer sends      the swap waits for ``unpin``, also under
from the front bank                           ``tx_ready`` back-pressure. A further write to
                                              that connection holds ``app_in_ready`` low.
                                              Every copy comes from the old bank.
mailbox and the filter on one entry           table write steps 1 to 3. A frame admitted
                                              before the write is decided on the old entry
                                              and its record is cancelled. Frames admitted
                                              in cycle W or later see the new entry.
mailbox and the producer (targets 1, 2)       taken only between connections
frame read, table write, commit and scanner   in that order
on the watchdog SRAM
commit and a frame read of the same entry     the check takes the waiting commit's number
two waiting commits of one connection         written oldest first
commit and a cancel in the same cycle         no commit is granted in a cancel cycle, so a
                                              cancelled record is never written
scanner and a pending record or a row write   the scanner drops its verdict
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
configuration write and a beacon under way    words 6, 7 and 8 take the value that
                                              the core holds when each is built (DLR
                                              engine)
beacon, producer and queued frames at one     beacon, producer, transit, local
egress boundary
mailbox request under a core reset            ends with error and leaves the MBX_RDATA
                                              registers as they were, a write may or may
                                              not be done. If the register side sees the
                                              answer before the reset, it ends as without
                                              the reset. Nothing is repeated.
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

A frame that arrives at an ingress ended by the abort word is dropped if it
ends before its decision. Otherwise it leaves as its words so far and the
abort word, which is a bad last word like any other. In a class 1 frame the
abort word counts as a payload word for the slot limit.

Resets
------

``reset_sync`` turns each reset input into a reset that is asserted and
released right after a clock edge (two stages, with ``scan_mode`` selecting
the pin directly). Registers that drive a top output or an SRAM control pin
(``*_valid`` and ``*_ready`` outputs, ``MEN``, ``WEN``, ``REN``) are cleared
through their D input by the synchronized reset. Every other control register
is cleared through its asynchronous clear by the synchronized reset, except
the mailbox response in the core domain (``rsp_rdata`` and ``rsp_error``).
It has no reset, so that a core reset cannot change it while the register
side takes it. Wide data registers may have no reset, but no control output
is unknown after reset.

A core reset alone:

- empties every delay line, queue, descriptor FIFO and pipeline, frees the
  flood token and drops every pending record,
- clears the connection table (valid, fresh, expired, ID and timeout), the
  front lengths of the output and input banks and the status counters,
- puts the ring in fault with no port blocked, restarts the tick divider, the
  microsecond times and the beacon sequence ID at 0, and starts a flush walk
  (not counted),
- loads the reset configuration into the core (supervisor, filter and
  producer disabled, and ``cfg_precedence`` 0) until the core takes
  the held configuration again, which is at the latest when the register side
  sends it again, at most 12 ``core_clk`` plus 4 ``reg_clk`` periods
  (290 ns) after ``core_rst_n`` rises,
- keeps SRAM contents. Header templates and producer state rows are used as
  they are. Because the time restarts at 0, a kept state row's next due time
  is stale, so software writes every state row again after a core reset. The
  forwarding table reads as empty through the flush, and watchdog rows are
  written by the next table write of their entry.

The register side keeps its registers. It shows MBX_STATUS bit 2 while it sees
the core in reset, ends a transfer in progress with an error, and sends the
configuration again when it sees the core leave reset. After its reset the
core stays out of the mailbox handshake until its synchronizers have passed
settled register-side values (4 ``core_clk`` cycles).

A register ring reset alone loads the registers' reset values, clears busy and
error in MBX_STATUS and holds ``reg_out_valid`` low while it lasts. The core
keeps its tables and its configuration while the register side is in reset,
finishes a table request that it has taken without answering it, and then
takes the reset configuration, so the supervisor, filter and producer are
disabled until software writes them again.

A register ring reset never changes the held configuration or a mailbox
request while the core takes it. The register side's reset clears them right
after a ``reg_clk`` edge, and the core takes them at most five ``core_clk``
periods (37.5 ns) after the edge that flips their toggle, within one
``reg_clk`` period. A reset at the toggle's own edge reaches the core as the
register side's reset state one synchronizer stage ahead of the toggle, so
the core takes nothing.

Register 0x07 follows these rules like the rest of the configuration:

============================  ==========================  ==========================
reset alone                   register side               core side
                              (``held_precedence``)       (``cfg_precedence``)
============================  ==========================  ==========================
``core_rst_n``                keeps the written value     0 from the reset, then the
                                                          register side's value when
                                                          the configuration is sent
                                                          again
``reg_rst_n``                 0 from the reset            keeps its value while the
                                                          register side is in reset,
                                                          then 0 with the reset
                                                          configuration
============================  ==========================  ==========================

After a core reset no beacon carries the interim 0, because the supervisor
stays disabled until the capture that also brings the precedence. After a
register reset the core sends its beacons with the old value until it takes
the reset configuration, which disables the supervisor in the same capture.
Only a beacon already under way at that capture can then carry 0 in word 6.

Both resets may come in any order and overlap. Each has one minimum length,
set by the synchronizers:

==============  ===========  ======================================================
reset           minimum      derivation
==============  ===========  ======================================================
``core_rst_n``  165 ns       The register side must sample the core's reset
                             state through its synchronizer whatever the phase
                             of the two clocks: three ``reg_clk`` periods
                             (150 ns). The core's reset state falls only after
                             the two ``core_clk`` edges of ``reset_sync``
                             (15 ns).
``reg_rst_n``   150 ns       The reset synchronizer may miss the first edge and
                             takes two more, and the outputs cleared through D
                             need the third: three ``reg_clk`` periods. The core
                             samples the register side's reset state within 3
                             ``core_clk`` cycles (22.5 ns).
==============  ===========  ======================================================

Every pipeline and handshake clears in one edge once its synchronized reset is
asserted, and no SRAM needs clearing, so the synchronizers set both lengths.
The flush walk after a core reset runs after the reset has ended.

Modes, scan and clock gating
----------------------------

=======  ===============  =================  =====================================
mode     ``scan_mode``    ``scan_en``        clocks
=======  ===============  =================  =====================================
func     0                0                  ``core_clk`` 7.5 ns, ``reg_clk`` 50 ns
shift    1                1                  both 40 ns (25 MHz)
=======  ===============  =================  =====================================

- Every flop is a scan flop. There are eight chains, stitched by location
  after global placement: seven ``core_clk`` chains of 1,824 and 1,825 flops
  and one ``reg_clk`` chain of 300 flops (13,071 flops in all, placement of
  runs r16 and r17, at both outlines). No chain ends on a synchronizer's
  first stage.
  Release 1.0 has 13,034 flops in chains of 1,818 to 1,823 and 292 (run
  r12).
- ``scan_mode`` bypasses the reset synchronizers, so the reset pins reach the
  flops directly in test.
- Clock gates (``clock_gate``) sit on each CAM entry (ID, timeout and valid)
  and on the register node's register bank. Each takes ``scan_en`` as test
  enable, so every gated flop shifts.
- SRAM controls come from scan flops, so SRAMs may be accessed during shift,
  and their contents are not kept across scan.
- The scan outputs are tied low in the RTL until the flow stitches the chains.

Protocol models
---------------

The filter pipeline and commit, the output bank swap and read, the input bank
pin and the mailbox under resets are model-checked with ``make model``
(Protocol models). The rules listed there under "Rules the specification must
carry" are held in this specification: rules 1 to 9 under Connection filter,
10 to 13 under Output buffer, 14 to 17 under Input buffer and producer, and 18
to 25 under Register node and mailbox and Resets. The RTL takes two of them in
a different form with the same outcome: two waiting commits of one connection
are both written, oldest first, where rule 5 drops the older one, and a table
write's initial row goes ahead of a waiting commit on the SRAM port, where
rule 6 puts commits first. Rule 25 is met by the extra synchronizer stage on
each toggle. Each counterexample is a testbench case.
