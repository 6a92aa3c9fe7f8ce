Ovar-DLR specification
======================

.. Working draft of the fixed decisions. Sections are expanded in place.

Frame streams
-------------

- A stream carries one Ethernet frame from the destination MAC address up to the
  end of the payload. Preamble and FCS are not carried: the MACs check the FCS
  on receive (reported as ``rx_error`` on the last word) and append it on
  transmit.
- Byte order is big-endian. Byte 4k of a frame is bits [31:24] of word k.
- ``keep`` is ``4'b1111`` on every word but the last. On the last word it is
  one of ``1000``, ``1100``, ``1110``, ``1111``.
- The shortest frame is 15 words (60 bytes), the longest 379 words
  (1,514 bytes plus a 4-byte VLAN tag, 1,518 bytes).
- The abort word is one word with ``last`` = 1, ``error`` = 1, ``keep`` = 0 and
  data 0. A receiver discards the frame that it ends.
- A transfer happens in a cycle with ``valid`` and ``ready`` both high.
  ``valid`` is never withdrawn, and the word never changes, until accepted.

Frame classes (ingress of a ring port)
--------------------------------------

Word indices are for an untagged frame. A frame with EtherType 0x8100 at
bytes 12-13 carries one VLAN tag, and every later field moves one word.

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

Class 1 fields (untagged; byte offsets from the frame start):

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

The output bank stores a class 1 frame from word 15 to its last word, packed
two words to a 64-bit bank word (word 15 in bits [63:32]).

Own beacons are consumed. Other DLR frames are transit frames. Class 1 frames
go to the connection filter and are never forwarded. Local frames go to the
host port. Transit frames take the forwarding decision.

Unit boundaries
---------------

Every internal stream has the signals ``*_data[31:0] *_keep[3:0] *_last
*_error *_valid *_ready`` (64-bit streams: ``*_data[63:0] *_last *_valid
*_ready``). Ports are numbered 0 = ring port 0, 1 = ring port 1, 2 = host port;
a destination mask has bit N for port N.

``ring_port #(PORT_ID)`` (u_ring0, u_ring1)

==========================  ===  ===============================================
signal                      dir  meaning
==========================  ===  ===============================================
rx_*, tx_*                  pin  the port's pins (registered near the pins)
cfg_mac[47:0]               in   own MAC address (static)
blocked                     in   port blocked: only DLR frames pass in and out
ing_* stream, ing_dest[2:0] out  ingress words with their destination mask;
                                 ready is the AND of the selected queue lanes
fwd_req_valid               out  one-cycle pulse per frame, dst and src held
fwd_req_dst[47:0]           out
fwd_req_src[47:0]           out
fwd_resp_valid              in   one-cycle pulse
fwd_resp_mask[2:0]          in   destinations (own port, blocked ports removed)
flt_req_valid               out  pulse when the sequence word is registered
flt_req_id[31:0]            out
flt_req_seq[31:0]           out
flt_resp_valid              in   pulse, at most 10 cycles after the ID word
flt_resp_accept             in
flt_resp_index[5:0]         in
flt_end_valid               out  pulse at the last word of an admitted frame
flt_end_good                out  last word without error
pay_* stream (no ready)     out  words 15.. of an accepted class 1 frame
pay_index[5:0]              out  connection index, held with each word
beacon_rx                   out  pulse: own beacon ended good on this port
tq_* stream                 in   transit lane of this port's queue (other ring)
lq_* stream                 in   local lane of this port's queue (host)
bcn_* stream                in   beacon from the DLR engine
prd_* stream                in   producer frame
egress_stalled              out  egress accepted no word for ``STALL_CYCLES``
==========================  ===  ===============================================

Egress order at frame boundaries: beacon, producer, transit, local.

``host_port`` (u_host): pins ``host_rx_*``, ``host_tx_*``; ``fwd_req_*``,
``fwd_resp_*``, ``ing_*`` with ``ing_dest``; egress lanes ``r0q_*`` (from ring
port 0) and ``r1q_*`` (from ring port 1), served round robin at frame
boundaries; ``egress_stalled``.

``egress_queue`` (u_ring0_queue, u_ring1_queue, u_host_queue): lanes ``a`` and
``b``, each ``a_in_*`` stream to ``a_out_*`` stream, one
``sram_2p_256x32`` and a flop descriptor FIFO (end address, keep, error) per
lane; ``drop`` input: while high both lanes accept and discard every word and
empty themselves. Lane a of a ring port's queue is transit, lane b local. Lane
a of the host queue is from ring port 0, lane b from ring port 1.

``fwd_engine`` (u_fwd): request ports ``req0_*``, ``req1_*``, ``req2_*``
(valid, dst, src) and ``resp0_*`` .. ``resp2_*`` (valid, mask); producer
lookup ``prd_req_valid``, ``prd_req_dst``, ``prd_resp_valid``,
``prd_resp_mask``; ``flush_start`` pulse; ``blocked[1:0]``; ``tick_us``;
``cfg_age_limit[7:0]`` (seconds); status ``flush_busy``.

``dlr_engine`` (u_dlr): ``cfg_mac``, ``cfg_supervisor_en``,
``cfg_interval_us[8:0]``, ``cfg_timeout_us[15:0]``; ``beacon_rx[1:0]``;
beacon streams ``bcn0_*``, ``bcn1_*``; outputs ``blocked[1:0]``,
``flush_start``, ``tick_us`` (one-cycle pulse every 1 us), ``ring_state``
(0 fault, 1 normal).

``conn_filter #(CONN_COUNT)`` (u_filter): ``req0_*``/``resp0_*``/``end0_*`` and
``req1_*``/``resp1_*``/``end1_*`` as at the ring port; ``tick_us``;
``cfg_filter_en``; table port (target 0); ``cancel_valid``,
``cancel_index[5:0]`` to the output buffer.

``output_buffer #(CONN_COUNT)`` (u_obuf): ``pay0_*``, ``pay1_*`` with their
index; ``cancel_valid``, ``cancel_index``; read request ``rd_req_valid``,
``rd_req_index[5:0]``, ``rd_req_ready``; read stream ``rd_data[63:0]``,
``rd_last``, ``rd_valid``, ``rd_ready`` and ``rd_status[3:0]``.

``input_buffer #(CONN_COUNT)`` (u_ibuf): write stream ``wr_index[5:0]``,
``wr_data[63:0]``, ``wr_last``, ``wr_valid``, ``wr_ready``; producer side
``pin_valid``, ``pin_index[5:0]``, ``unpin``, ``rd_valid``, ``rd_addr[7:0]``
(word within the pinned connection's front bank), ``rd_data[63:0]`` two cycles
after ``rd_valid``, ``rd_len[7:0]`` (bank words written for the pinned bank).

``app_port`` (u_app): pins ``app_in_*``, ``app_out_*``; the input buffer's
write stream; the output buffer's read request and read stream.

``producer #(CONN_COUNT)`` (u_producer): ``tick_us``, ``cfg_producer_en``,
``blocked[1:0]``; table port (targets 1 and 2); input buffer side; forwarding
lookup; streams ``prd0_*``, ``prd1_*``.

``reg_node`` (u_regs): ``reg_clk`` domain pins; core side configuration
outputs (``cfg_*``, registered in ``core_clk``); table port master
(``tbl_req_valid``, ``tbl_req_write``, ``tbl_req_target[1:0]``,
``tbl_req_addr[7:0]``, ``tbl_req_wdata[63:0]``, ``tbl_req_ready``,
``tbl_resp_valid``, ``tbl_resp_rdata[63:0]``, ``tbl_resp_error``); core status
inputs for target 3.

Table port: a request transfers with ``tbl_req_valid`` and ``tbl_req_ready``.
The addressed unit answers with one ``tbl_resp_valid`` pulse some cycles later.
One request is outstanding at a time.

Resets
------

- ``reset_sync`` turns each reset input into a reset that is asserted and
  released on the clock edge (two stages, with ``scan_mode`` selecting the pin
  directly).
- Registers that drive a top output or an SRAM control pin (``*_valid`` and
  ``*_ready`` outputs, ``MEN``, ``WEN``, ``REN``) are cleared through their D
  input by the synchronized reset. Every other register is cleared through its
  asynchronous clear by the synchronized reset.
