Ovar-DLR design review
======================

The plan was read against the requirements by readers who had no part in it,
and every fault they could show with a concrete failing case was fixed in the
plan (R1 to R13). A second reading found five hazards that became the design
rules of the specification (D1 to D5). Writing the specification turned up
further faults (S1 to S6), and the first placements one more (F1). No
requirement was eased.

The testbench has three runs so far (``test=workload``, ``test=forward`` and
``test=filter``), and the flow has reached detailed placement of both outlines
(runs r01 to r03). The last column names the run that covers each row, and
says so where none does yet.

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
     - Elaboration checks at ``CONN_COUNT`` 24 in every build. test=workload
       checks produced frames against the reference model. Not yet covered: a
       distinct header at every index, 16 and above included, and elaboration
       at 48.
   * - R2
     - A producer frame flooded to both ring ports needs two reads per cycle
       from single-port SRAMs, a copy built later can carry other data, and
       below transit priority it starves under full transit load.
     - high
     - One ring port at a time, every copy from the same pinned input bank.
       Egress priority beacon, producer, transit, local.
     - test=workload: producer frames under full transit load. Not yet
       covered: the flooded connection with ring port 1 busy and an input
       write mid-frame.
   * - R3
     - Banks tear under legal back-pressure. The producer resumes on an input
       bank that the application has swapped twice, and a new frame writes
       the output bank that a stalled read still uses.
     - high
     - The producer pins the front input bank, the swap waits and further
       writes hold ``app_in_ready`` low. A frame that finds its swap waiting
       is dropped and counted.
     - Protocol models ``filter_output`` and ``input_bank``. Not yet
       covered by a testbench run with random ``tx_ready`` and
       ``app_out_ready`` back-pressure.
   * - R4
     - The filter wrote the sequence number and deadline at the decision,
       before ``rx_error``. One bit error raises the stored sequence by up to
       2^31 and every later good frame is dropped, and bad frames keep the
       watchdog alive.
     - high
     - Pending record per ring port, committed after a good last word. One
       frame in flight per connection. Bypass and scanner see the records.
     - test=filter: a bad frame with a flipped bit, then good frames, and
       the same connection on both ring ports with good and bad first copies.
       Protocol models ``filter_output`` and ``filter_pipeline``.
   * - R5
     - ID words on both ring ports in one cycle. With a fixed four-slot
       schedule the second decision lands 11 to 12 cycles after its ID word,
       over the 10-cycle limit.
     - high
     - Admission in any cycle, at most every 4 cycles, decision at most 5
       cycles after admission, watchdog SRAM next to the CAM.
     - test=filter: ID words on both ring ports in one cycle in every phase,
       with the RTL's 10-cycle assertion.
   * - R6
     - A reopened connection inherits the old sequence number and deadline,
       so its frames are dropped and it times out early. The scanner can read
       a deadline that a pending commit is about to replace.
     - medium
     - Fresh bit set by a table write waives the sequence check. The scanner
       skips pending entries and drops stale verdicts.
     - test=filter: reopened entry with a lower start number, watchdog kept
       alive, left to expire and revived.
   * - R7
     - One output bank SRAM can be wanted by both ring ports and an
       application read in the same cycle.
     - medium
     - Payload packed to 64 bits, ring writes first with a skid buffer each,
       reads in the other cycles. Longest wait 2 x ``SLOT_WORDS`` cycles.
     - test=filter: both ring ports into one bank while the application
       reads it, with the RTL's read-wait assertion.
   * - R8
     - A reset of one domain creates, repeats or loses a mailbox or
       configuration transfer depending on toggle parity.
     - high
     - Each reset synchronized into the other domain, handshake idle and
       resynchronized, error status while the core is in reset, configuration
       sent again, minimum lengths derived.
     - Protocol model ``mailbox``. Not yet covered by a testbench run.
   * - R9
     - A core reset in mid-frame merges the cut frame with the next one on
       egress, parses a frame tail as a header on ingress, and decodes
       application data as a command.
     - high
     - Ingress discards up to the first last word, every egress starts with
       the abort word, the application port answers with the abort response.
     - Not yet covered: no testbench reset run exists.
   * - R10
     - Outline and ``CONN_COUNT`` fixed from synthesis miss 14 to 21% of
       placed cells, so both outlines land 2.5 to 3.5 points over their
       utilization.
     - high
     - Outline sized from the first run through clock tree and hold repair,
       fixed at RTL freeze, SRAM input hold planned.
     - Runs r01 to r03 (see F1). Not yet covered: the run to post-tree hold
       repair.
   * - R11
     - A 16-tap H-tree puts its vertical legs on the macro columns, where
       Metal4 is blocked. A buildable tree was estimated at 2.45 to 3.1 ns and
       0.45 to 0.7 ns skew.
     - high
     - South trunk, spine up the centre, matched ribs along channels, taps in
       channel rows, gates at one depth, aim at 2.7 ns.
     - Not yet covered: no clock tree has been built.
   * - R12
     - A 90 um channel cannot hold a queue pair's registers, descriptor FIFOs,
       ties and hold cells at a halo that routes.
     - medium
     - Descriptor FIFOs in the strips, channels 120 to 135 um, halos 30 to
       40 um on pin faces.
     - Runs r02 and r03: six pairs with 130 um channels, no cell in a halo,
       on both outlines. Not yet covered: global route and overflow at the
       channel mouths.
   * - R13
     - 784.0 um column zones are narrower than the 784.48 um SRAMs, and with
       40 um halos the centre cannot hold the template SRAM.
     - medium
     - Zone edges from LEF widths and per-edge halos, watchdog SRAM in the
       west column.
     - Run r03: the floorplan check and ``signoff run --early`` on both
       placed outlines, and the macro script's zone and stack assertions.
   * - D1
     - Three broadcasts of 379 words enter on three ports. Each holds one
       egress queue while waiting for another, and all ports hang.
     - high
     - One flood token for frames with more than one destination, granted
       round robin, held to the last word. Unicast never waits.
     - test=forward: three longest broadcasts in one cycle with every egress
       held.
   * - D2
     - One egress stops accepting. Its queue fills, and every ingress with a
       frame for it stops, the other ring port included.
     - high
     - After ``STALL_CYCLES`` the egress is stalled: its queue drops, the
       producer skips it, and a cut frame ends with the abort word.
     - Not yet covered: no stall run exists.
   * - D3
     - A connection table entry is rewritten while a frame of the old
       connection is in flight. Its commit and swap land in the new
       connection.
     - high
     - The write waits for frames between admission and decision, cancels
       their records and tells the output buffer with ``cancel_valid``.
     - test=filter: entry rewritten while its frame is in flight.
   * - D4
     - An asynchronously asserted reset reaches output pins and SRAM enables
       at an untimed moment and can glitch a handshake or start an access.
     - high
     - ``reset_sync`` asserts on the clock edge, outputs and SRAM controls
       clear through D, minimum lengths count the cycles.
     - Not yet covered: the reset run, the four-state reset simulation and
       sign-off timing of the reset paths have not run.
   * - D5
     - A connection whose first frame never comes is never checked by the
       watchdog, because the scanner skipped fresh entries.
     - medium
     - A table write stores the first deadline before the entry is valid,
       and the scanner checks fresh entries.
     - test=filter: a fresh connection that never receives a frame.
   * - S1
     - The CAM with its timeouts is about 141,000 um2 at 32 entries (211,000
       at 48). A 130 um watchdog channel holds about 47,000 um2, and a channel
       wide enough (about 335 um) makes the west stack 1,655 um, over the
       narrow core's 1,498 um.
     - high
     - The CAM sits in the south of the centre at the watchdog channel's
       mouth, and the channel keeps 130 um.
     - Runs r02 and r03: placement of both outlines with the macro script's
       stack check.
   * - S2
     - The west strip, 140 x 1,498 um in the narrow outline, would need about
       225,000 um2 for both ring ports with delay lines, against 209,700 um2.
     - medium
     - The strip keeps the pin registers, egress stages and descriptor FIFOs
       (about 52% full). Delay lines and parse move to the centre, with a
       register stage on each 0.8 mm run.
     - Runs r02 and r03. test=forward for the 24-cycle cut-through bound.
   * - S3
     - A delay line of about ten words is too short. A tagged transit frame's
       decision comes in cycle 13, so ``rx_ready`` would fall on every frame,
       and a runt would have left before it is known to be one.
     - medium
     - A 16-entry delay line that covers the decision (cycle 11 with a tag)
       and the flood token. A frame leaves after its decision, and a frame
       shorter than 15 words may be dropped or forwarded.
     - test=workload at one word per cycle, test=forward with tagged and
       short frames.
   * - S4
     - The register node cannot set bit 6 of the command byte for an unknown
       register. The command byte leaves one ``reg_clk`` cycle after it
       arrives, before the address byte.
     - low
     - Bit 6 marks an unknown command. An unknown register reads zero and
       ignores writes.
     - Not yet covered: no register ring run exists.
   * - S5
     - The output buffer's read stream had no length, but the response header
       that carries it goes first, so the application port could not build
       it.
     - medium
     - The output buffer starts its read stream with the response header.
     - test=filter: application reads against the reference model.
   * - S6
     - The age walk rewrites a whole 64-bit row (the SRAM has no bit mask in
       use). A learn between the walk's read and its write-back is undone, and
       an old entry can replace a new one.
     - low
     - The write-back is dropped when a learn wrote the row in between.
     - Not yet covered: test=forward learns and moves stations but does not
       aim a learn between an age read and its write-back.
   * - F1
     - The netlist is about twice the plan: about 56,600 logic cells and
       12,509 flops after synthesis, about 69,000 placed cells and 1.26 mm2 of
       cell area at placement, against 32,000 cells and 0.65 mm2 (0.75 mm2
       placed). The planned 2,472 x 1,648 um core fails macro placement at
       63%, and ``CONN_COUNT`` moves the total by only about 1,900 cells. The
       wider outline lengthens the clock path to 4.79 mm, 3.14 ns at the
       plan's 0.55 ns per mm.
     - high
     - ``CONN_COUNT`` set to 24, the legal value nearest the plan. Outline
       derived from the placed cell area with tree and hold repair
       (``CELL_AREA`` = 1.47 mm2): base core 2,876.16 x 1,916.46 um (50%),
       narrow 2,876.16 x 1,742.58 um (55%), a 40 um south band for the clock
       trunk, spare height spread over the gaps between pairs. The tree must
       reach about 0.46 ns per mm. The cell count is left to the RTL.
     - Placement of both outlines, runs r01 to r03. Not yet covered: the
       clock tree.
