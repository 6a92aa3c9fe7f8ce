Ovar-DLR interface
==================

.. Working draft of the fixed decisions. Sections are expanded in place.

Register ring
-------------

Bytes move on ``reg_in_data``/``reg_in_valid`` and leave on
``reg_out_data``/``reg_out_valid`` one ``reg_clk`` cycle later. A packet is
seven bytes on consecutive valid cycles after at least one idle cycle:

====  ==============================================================
byte  content
====  ==============================================================
0     node address; this node answers to 0x2A (parameter NODE_ID)
1     command: 0x01 write, 0x02 read; the node sets bit 7 when it has
      executed the command, and bit 6 as well for an unknown register
2     register address
3..6  data, most significant byte first; a read replaces them with
      the register's value
====  ==============================================================

Packets for other nodes, and a packet whose command byte already has bit 7 set,
pass unchanged.

Registers (32 bits)
-------------------

=======  ===============  ====  ==============================================
address  name             type  content
=======  ===============  ====  ==============================================
0x00     ID               RO    0x0DA1_0001
0x01     CONTROL          RW    [0] supervisor enable, [1] filter enable,
                                [2] producer enable
0x02     MAC_HI           RW    [15:0] own MAC [47:32]
0x03     MAC_LO           RW    own MAC [31:0]
0x04     BEACON_INTERVAL  RW    [8:0] us, 100 to 400 (reset 400)
0x05     BEACON_TIMEOUT   RW    [15:0] us (reset 1960)
0x06     AGE_LIMIT        RW    [7:0] seconds (reset 20)
0x10     MBX_CMD          RW    [0] write (1) or read (0), [5:4] target;
                                a write starts the transfer
0x11     MBX_ADDR         RW    [7:0] table address
0x12     MBX_WDATA_HI     RW    write data [63:32]
0x13     MBX_WDATA_LO     RW    write data [31:0]
0x14     MBX_RDATA_HI     RO    read data [63:32]
0x15     MBX_RDATA_LO     RO    read data [31:0]
0x16     MBX_STATUS       RO    [0] busy, [1] error, [2] core in reset
=======  ===============  ====  ==============================================

Static configuration (0x01 to 0x06) reaches the core domain as held data.

Mailbox targets
---------------

======  ======================  =================================================
target  table                   entry
======  ======================  =================================================
0       connection table        address = index; [31:0] connection ID, [55:32]
                                watchdog timeout in us, [63] valid.
                                Read adds [62] fresh, [61] expired, [60] pending
1       header templates        address 0..255, [31:0] template word
2       producer state          address = index; [23:0] RPI in us, [63] enabled;
                                read adds [47:24] next due, [62:48] CIP sequence
                                count [14:0]
3       core status             0 ring state, 1 blocked ports, 2 forwarding
                                flush count, 3 filter drops, 4 output bank drops
======  ======================  =================================================

Application port
----------------

Commands arrive on ``app_in``, responses leave on ``app_out``. The first word
of a command or response is a header:

=======  ======================================================
bits     header field
=======  ======================================================
[63:60]  opcode: 1 write input data, 2 read output data,
         0xF abort (response only)
[59:56]  status (response): 0 good, 1 no data yet
[53:48]  connection index
[15:0]   length in 64-bit words of the data that follows
=======  ======================================================

- Write: header, then the data words, ``app_in_last`` on the last data word.
  The connection's back input bank is filled and then swapped to the front.
- Read: header alone, with ``app_in_last``. The response is a header, the
  front output bank's words and a trailer word 0x600D_0000_0000_0000 with
  ``app_out_last``.
- After a core reset the first ``app_out`` transfer is the abort word
  0xF000_0000_0000_0000 with ``app_out_last``, and ``app_in`` discards words up
  to and including the first with ``app_in_last``.
