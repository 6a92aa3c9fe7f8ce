Ovar-DLR design review
======================

The plan was read against the requirements by readers who had no part in it,
and every fault they could show with a concrete failing case was fixed in the
plan (R1 to R13). A second reading found five hazards that became the design
rules of the specification (D1 to D5). Writing the specification turned up
further faults (S1 to S6). No requirement was eased.

Test names are runs of the testbench (``test=<name>``) or runs of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The 256-word template SRAM holds only 16 full headers of 16 words, so
       frames for connection 16 and above cannot be built. The state row had
       no room for the RPI.
     - high
     - One shared 16-word header and a 5-word slot per connection, 256 words
       at 48. State row of next due, RPI and CIP sequence count. Both fits
       checked at elaboration.
     - test=producer with a distinct header per connection, indices 16 and
       above included. Elaboration at ``CONN_COUNT`` 24 and 48.
   * - R2
     - A producer frame flooded to both ring ports needs two reads per cycle
       from single-port SRAMs, a copy built later can carry other data, and
       below transit priority it starves under full transit load.
     - high
     - One ring port at a time, every copy from the same pinned input bank.
       Egress priority beacon, producer, transit, local.
     - test=producer: flooded connection, ring port 1 busy until 5 cycles
       after ring port 0 starts, input write mid-frame. test=workload for
       full transit load.
   * - R3
     - Banks tear under legal back-pressure. The producer resumes on an input
       bank that the application has swapped twice, and a new frame writes
       the output bank that a stalled read still uses.
     - high
     - The producer pins the front input bank, the swap waits and further
       writes hold ``app_in_ready`` low. A frame that finds its swap waiting
       is dropped and counted.
     - test=buffers with random ``tx_ready`` and ``app_out_ready``
       back-pressure, every payload checked as one whole write. Protocol
       model.
   * - R4
     - The filter wrote the sequence number and deadline at the decision,
       before ``rx_error``. One bit error raises the stored sequence by up to
       2^31 and every later good frame is dropped, and bad frames keep the
       watchdog alive.
     - high
     - Pending record per ring port, committed after a good last word. One
       frame in flight per connection. Bypass and scanner see the records.
     - test=filter: flipped sequence bit with ``rx_error`` then good frames,
       bad frames only, overlapping copies on both ports. Protocol model.
   * - R5
     - ID words on both ring ports in one cycle. With a fixed four-slot
       schedule the second decision lands 11 to 12 cycles after its ID word,
       over the 10-cycle limit.
     - high
     - Admission in any cycle, at most every 4 cycles, decision at most 5
       cycles after admission, watchdog SRAM next to the CAM.
     - test=filter: both ports in the same cycle in every phase, with the
       10-cycle assertion and ``rx_ready`` high.
   * - R6
     - A reopened connection inherits the old sequence number and deadline,
       so its frames are dropped and it times out early. The scanner can read
       a deadline that a pending commit is about to replace.
     - medium
     - Fresh bit set by a table write waives the sequence check. The scanner
       skips pending entries and drops stale verdicts.
     - test=filter: reopen an index with a lower start sequence, and a frame
       1 to 5 cycles before its deadline.
   * - R7
     - One output bank SRAM can be wanted by both ring ports and an
       application read in the same cycle.
     - medium
     - Payload packed to 64 bits, ring writes first with a skid buffer each,
       reads in the other cycles. Longest wait 2 x ``SLOT_WORDS`` cycles.
     - test=buffers: both ring ports stream into one bank while the
       application reads it.
   * - R8
     - A reset of one domain creates, repeats or loses a mailbox or
       configuration transfer depending on toggle parity.
     - high
     - Each reset synchronized into the other domain, handshake idle and
       resynchronized, error status while the core is in reset, configuration
       sent again, minimum lengths derived.
     - test=mailbox and test=resets: register reset after odd and even
       transfer counts, core reset in each cycle of a transfer.
   * - R9
     - A core reset in mid-frame merges the cut frame with the next one on
       egress, parses a frame tail as a header on ingress, and decodes
       application data as a command.
     - high
     - Ingress discards up to the first last word, every egress starts with
       the abort word, the application port answers with the abort response.
     - test=resets: reset at minimum length at the first, middle and last
       word on every stream, and an access in the first cycle after release.
   * - R10
     - Outline and ``CONN_COUNT`` fixed from synthesis miss 14 to 21% of
       placed cells, so both outlines land 2.5 to 3.5 points over their
       utilization.
     - high
     - Outline sized from the first run through clock tree and hold repair,
       fixed at RTL freeze, SRAM input hold planned.
     - Flow run to post-tree hold repair at both outlines, with the
       utilization script against 50% and 55%.
   * - R11
     - A 16-tap H-tree puts its vertical legs on the macro columns, where
       Metal4 is blocked. A buildable tree was estimated at 2.45 to 3.1 ns and
       0.45 to 0.7 ns skew.
     - high
     - South trunk, spine up the centre, matched ribs along channels, taps in
       channel rows, gates at one depth, aim at 2.7 ns.
     - First clock tree at both outlines, with our latency and skew script
       at the slow corner.
   * - R12
     - A 90 um channel cannot hold a queue pair's registers, descriptor FIFOs,
       ties and hold cells at a halo that routes.
     - medium
     - Descriptor FIFOs in the strips, channels 120 to 135 um, halos 30 to
       40 um on pin faces.
     - Placement and global route of both outlines, cell area per channel
       and overflow at the channel mouths.
   * - R13
     - 784.0 um column zones are narrower than the 784.48 um SRAMs, and with
       40 um halos the centre cannot hold the template SRAM.
     - medium
     - Zone edges from LEF widths and per-edge halos, watchdog SRAM in the
       west column.
     - CI placement check for illegal or overlapping macros on both outlines,
       and the floorplan script's zone assertions.
   * - D1
     - Three broadcasts of 379 words enter on three ports. Each holds one
       egress queue while waiting for another, and all ports hang.
     - high
     - One flood token for frames with more than one destination, granted
       round robin, held to the last word. Unicast never waits.
     - test=forwarding: three longest broadcasts at once, every copy
       delivered.
   * - D2
     - One egress stops accepting. Its queue fills, and every ingress with a
       frame for it stops, the other ring port included.
     - high
     - After ``STALL_CYCLES`` the egress is stalled: its queue drops, the
       producer skips it, and a cut frame ends with the abort word.
     - test=stall: ``tx_ready`` low for ``STALL_CYCLES`` on each egress in
       mid-frame, traffic on the others, then release.
   * - D3
     - A connection table entry is rewritten while a frame of the old
       connection is in flight. Its commit and swap land in the new
       connection.
     - high
     - The write waits for frames between admission and decision, cancels
       their records and tells the output buffer with ``cancel_valid``.
     - test=mailbox: write an entry at every cycle of a frame of that entry.
   * - D4
     - An asynchronously asserted reset reaches output pins and SRAM enables
       at an untimed moment and can glitch a handshake or start an access.
     - high
     - ``reset_sync`` asserts on the clock edge, outputs and SRAM controls
       clear through D, minimum lengths count the cycles.
     - test=resets at minimum length, the four-state reset simulation, and
       sign-off timing of the reset paths.
   * - D5
     - A connection whose first frame never comes is never checked by the
       watchdog, because the scanner skipped fresh entries.
     - medium
     - A table write stores the first deadline before the entry is valid,
       and the scanner checks fresh entries.
     - test=filter: write an entry, send nothing, expired set within 4 us
       of the deadline.
   * - S1
     - The CAM with its timeouts is about 141,000 um2 at 32 entries (211,000
       at 48). A 130 um watchdog channel holds about 47,000 um2, and a channel
       wide enough (about 335 um) makes the west stack 1,655 um, over the
       narrow core's 1,498 um.
     - high
     - The CAM sits in the south of the centre at the watchdog channel's
       mouth, and the channel keeps 130 um.
     - Placement of both outlines, with the floorplan script's stack check.
   * - S2
     - The west strip, 140 x 1,498 um in the narrow outline, would need about
       225,000 um2 for both ring ports with delay lines, against 209,700 um2.
     - medium
     - The strip keeps the pin registers, egress stages and descriptor FIFOs
       (about 52% full). Delay lines and parse move to the centre, with a
       register stage on each 0.8 mm run.
     - Placement of both outlines. test=forwarding for the 24-cycle
       cut-through bound.
   * - S3
     - A delay line of about ten words is too short. A tagged transit frame's
       decision comes in cycle 13, so ``rx_ready`` would fall on every frame,
       and a runt would have left before it is known to be one.
     - medium
     - 15 words, and a frame's first word waits for word 14.
     - test=workload with tagged frames at one word per cycle.
   * - S4
     - The register node cannot set bit 6 of the command byte for an unknown
       register. The command byte leaves one ``reg_clk`` cycle after it
       arrives, before the address byte.
     - low
     - Bit 6 marks an unknown command. An unknown register reads zero and
       ignores writes.
     - test=mailbox with packets to an unknown register and with an unknown
       command.
   * - S5
     - The output buffer's read stream had no length, but the response header
       that carries it goes first, so the application port could not build
       it.
     - medium
     - The output buffer starts its read stream with the response header.
     - test=buffers, every response's length against the reference model.
   * - S6
     - The age walk rewrites a whole 64-bit row (the SRAM has no bit mask in
       use). A learn between the walk's read and its write-back is undone, and
       an old entry can replace a new one.
     - low
     - The write-back is dropped when a learn wrote the row in between.
     - test=forwarding: a learn in the slots between an age read and its
       write-back.
