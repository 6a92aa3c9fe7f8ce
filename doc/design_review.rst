Ovar-DLR design review
======================

The plan was read against the requirements by readers who had no part in it,
and every fault they could show with a concrete failing case was fixed in the
plan (R1 to R13). A second reading found five hazards that became the design
rules of the specification (D1 to D5). Writing the specification turned up
further faults (S1 to S6), the first placements and layouts two more (F1,
F2) and the testbench one (T1). Closure of the routed layouts found seven
classes of sign-off miss, each traced to a cause in the flow (C1 to C7). The
release 1.1 change (register 0x07, made as an ECO on the 1.0 layouts) had a
reading of its own, which found five faults in its plan (E1 to E5). The
release 1.2 spare cells had one too, whose five findings are numbered S1 to
S5 in a table of their own, and two faults found at the ports of the 1.1
RTL, mended in release 1.3, are M1 and M2 at the end. No requirement was
eased.

The testbench has ten runs (``test=workload``, ``forward``, ``filter``,
``dlr``, ``resets``, ``mailbox``, ``stall``, ``producer``, ``app`` and
``banks``), and all of them pass on the RTL and, in gate simulation, on the
synthesized and the routed netlist from random starts. The last column names the run or protocol
model that covers each row, and says plainly what is not yet covered.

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
     - test=producer: all 24 connections with their own slot (destination, data
       length, ID and start sequence), indices 16 to 23 included, and every
       produced frame compared word for word with the reference model.
       Elaboration checks at ``CONN_COUNT`` 24 in every build. Not yet covered:
       elaboration at 48.
   * - R2
     - A producer frame flooded to both ring ports needs two reads per cycle
       from single-port SRAMs, a copy built later can carry other data, and
       below transit priority it starves under full transit load.
     - high
     - One ring port at a time, every copy from the same pinned input bank.
       Egress priority beacon, producer, transit, local.
     - test=producer: a flooded connection at a 20 us RPI under full transit
       load on both ring ports, with input writes every 50 to 130 cycles. Both
       copies must match, and every frame must leave within 1,000 cycles of its
       due time. Not yet covered: ring port 1 held busy until exactly 5 cycles
       after ring port 0 starts the copy (the offset is left to chance).
   * - R3
     - Banks tear under legal back-pressure. The producer resumes on an input
       bank that the application has swapped twice, and a new frame writes
       the output bank that a stalled read still uses.
     - high
     - The producer pins the front input bank, the swap waits and further
       writes hold ``app_in_ready`` low. A frame that finds its swap waiting
       is dropped and counted.
     - test=app: random ``tx_ready`` (30% and 45%) and ``app_out_ready`` (35%)
       back-pressure, back-to-back writes to two produced connections and
       duplicate frames on both ring ports. Every producer copy and every read
       is checked as one whole write or frame. This part passes, and the run
       fails later on the read ordering rule. Protocol models ``filter_output``
       and ``input_bank``. Not yet covered: the models' two directed cases
       (``tx_ready`` low in a copy while two writes land, ``app_out_ready`` low
       in a read while a frame ends), and the count of a frame dropped at a
       waiting swap, which is printed but not checked.
   * - R4
     - The filter wrote the sequence number and deadline at the decision,
       before ``rx_error``. One bit error raises the stored sequence by up to
       2^31 and every later good frame is dropped, and bad frames keep the
       watchdog alive.
     - high
     - Pending record per ring port, committed after a good last word. One
       frame in flight per connection. Bypass and scanner see the records.
     - test=filter: a bad frame with a flipped sequence bit, then good frames,
       and the same connection on both ring ports with good and bad first
       copies. Protocol models ``filter_output`` and ``filter_pipeline``. Not
       yet covered: a watchdog fed only by bad frames, and the model's case of
       two waiting commits of one connection.
   * - R5
     - ID words on both ring ports in one cycle. With a fixed four-slot
       schedule the second decision lands 11 to 12 cycles after its ID word,
       over the 10-cycle limit.
     - high
     - Admission in any cycle, at most every 4 cycles, decision at most 5
       cycles after admission, watchdog SRAM next to the CAM.
     - test=filter: ID words on both ring ports in one cycle, in eight rounds
       at four spacings with two bad frames, with ``rx_ready`` required high
       and every decision checked against the reference model. The 10-cycle
       limit is checked in the ``filter_pipeline`` model. Not yet covered: a
       measurement of the limit in simulation, since the testbench sees only
       the ports.
   * - R6
     - A reopened connection inherits the old sequence number and deadline,
       so its frames are dropped and it times out early. The scanner can read
       a deadline that a pending commit is about to replace.
     - medium
     - Fresh bit set by a table write waives the sequence check. The scanner
       skips pending entries and drops stale verdicts.
     - test=filter: a reopened entry with a lower start number is accepted.
       Protocol model ``filter_pipeline`` (scanner against pending records).
       Not yet covered: a frame 1 to 5 cycles before its deadline, and a check
       that the reopened entry does not time out.
   * - R7
     - One output bank SRAM can be wanted by both ring ports and an
       application read in the same cycle.
     - medium
     - Payload packed to 64 bits, ring writes first with a skid buffer each,
       reads in the other cycles. Longest wait 2 x ``SLOT_WORDS`` + 4 cycles.
     - test=filter: both ring ports stream into one bank while the application
       reads it continuously, with ``rx_ready`` required high, every byte
       checked, the response word gap checked against 2 x ``SLOT_WORDS`` + 8
       cycles and the RTL's read-wait assertion on.
   * - R8
     - A reset of one domain creates, repeats or loses a mailbox or
       configuration transfer depending on toggle parity.
     - high
     - Each reset synchronized into the other domain, handshake idle and
       resynchronized, error status while the core is in reset, configuration
       sent again, minimum lengths derived.
     - test=mailbox: register reset after odd and even transfer counts, then
       connection and template entries read back, requests while the core is in
       reset, and the model's two counterexamples. test=resets: a core reset
       started in each of 112 core cycles of one table write. Protocol model
       ``mailbox``. Not yet covered: producer rows read back after a register
       reset, a register reset swept over one transfer, and a direct comparison
       of the configuration across a core reset.
   * - R9
     - A core reset in mid-frame merges the cut frame with the next one on
       egress, parses a frame tail as a header on ingress, and decodes
       application data as a command.
     - high
     - Ingress discards up to the first last word, every egress starts with
       the abort word, the application port answers with the abort response.
     - test=resets: minimum-length core resets at the first, middle and last
       word of a longest frame on ``ring0_rx`` with ``app_in`` and ``app_out``
       busy, resets at random points of full traffic on every stream, an access
       on every port in the first cycle after release, and the abort word
       checked on every egress and ``app_out``. Not yet covered: the aimed
       first, middle and last word cuts on ``ring1_rx`` and ``host_rx``.
   * - R10
     - Outline and ``CONN_COUNT`` fixed from synthesis miss 14 to 21% of
       placed cells, so both outlines land 2.5 to 3.5 points over their
       utilization.
     - high
     - Outline sized from the first run through clock tree and hold repair,
       fixed at RTL freeze, SRAM input hold planned.
     - Runs r01 to r07 measured 51.2% and 56.3% routed, 1.2 and 1.3 points
       over. The outline now comes from the routed cell area of r07 (F1), and
       the own utilization script measures the final databases of run r10.
   * - R11
     - A 16-tap H-tree puts its vertical legs on the macro columns, where
       Metal4 is blocked. A buildable tree was estimated at 2.45 to 3.1 ns and
       0.45 to 0.7 ns skew.
     - high
     - South trunk, spine up the centre, matched ribs along channels, taps in
       channel rows, gates at one depth, aim at 2.7 ns.
     - Runs r06 and r07: the stock tree fails (3.53 and 4.00 ns, skew 0.77
       and 1.17 ns). Run r10 builds the designed tree (``clock_tree_trunk.tcl``
       and ``clock_tree_balance.tcl``) and the project's tree script passes it
       at the slow corner with derates, ungated, gated and SRAM sinks apart:
       2.79 and 2.72 ns, skew 0.28 and 0.26 ns (base and narrow), and the
       same on the routed layouts (2.786 and 2.716 ns, 0.284 and 0.254 ns).
       Sign-off's clocks check, clock-pin slew included, passes at both.
   * - R12
     - A 90 um channel cannot hold a queue pair's registers, descriptor FIFOs,
       ties and hold cells at a halo that routes.
     - medium
     - Descriptor FIFOs in the strips, channels 120 to 135 um, halos 30 to
       40 um on pin faces.
     - Runs r02 to r05: six pairs with 130 um channels and no cell in a halo on
       both outlines. Run r07: global route of both outlines with no overflow.
       Not yet covered: cell area per channel, which no run records.
   * - R13
     - 784.0 um column zones are narrower than the 784.48 um SRAMs, and with
       40 um halos the centre cannot hold the template SRAM.
     - medium
     - Zone edges from LEF widths and per-edge halos, watchdog SRAM in the
       west column.
     - Runs r03 and r05: the floorplan check on both placed outlines, with
       the macro script's zone and stack assertions, and in r03 also the early
       sign-off checks (``signoff run --early``) on both.
   * - D1
     - Three broadcasts of 380 words enter on three ports. Each holds one
       egress queue while waiting for another, and all ports hang.
     - high
     - One flood token for frames with more than one destination, granted
       round robin, held to the last word. Unicast never waits.
     - test=forward: three broadcasts of 375 words in one cycle on the three
       ingresses, twice, with every egress held for 2,000 cycles, then every
       frame delivered.
   * - D2
     - One egress stops accepting. Its queue fills, and every ingress with a
       frame for it stops, the other ring port included.
     - high
     - After ``STALL_CYCLES`` the egress is stalled: its queue drops, the
       producer skips it, and a cut frame ends with the abort word.
     - test=stall: a host egress that accepts nothing, ring port 0 waiting
       ``STALL_CYCLES`` and no longer, transit and beacons going on with
       ``rx_ready`` high, and the cut frame ended with the abort word. Not yet
       covered: a stalled ring egress, where the producer must skip the port
       and abandon a copy.
   * - D3
     - A connection table entry is rewritten while a frame of the old
       connection is in flight. Its commit and swap land in the new
       connection.
     - high
     - The write waits for frames between admission and decision, cancels
       their records and tells the output buffer with ``cancel_valid``.
     - test=filter: an entry rewritten while its frame's payload is still
       arriving, then the new connection's first frame accepted with a low
       number. Protocol model ``filter_pipeline``. Not yet covered: a table
       write that reaches the core between a frame's admission and its decision
       (the model's counterexample).
   * - D4
     - An asynchronously asserted reset reaches output pins and SRAM enables
       at an untimed moment and can glitch a handshake or start an access.
     - high
     - ``reset_sync`` asserts on the clock edge, outputs and SRAM controls
       clear through D, minimum lengths count the cycles.
     - test=resets and test=mailbox: no core port handshakes from the fourth
       cycle of a core reset. The four-state reset simulation
       (``make reset-xcheck``, with its failing case) passes. Not yet covered:
       sign-off timing of the reset paths.
   * - D5
     - A connection whose first frame never comes is never checked by the
       watchdog, because the scanner skipped fresh entries.
     - medium
     - A table write stores the first deadline before the entry is valid,
       and the scanner checks fresh entries.
     - test=filter: a fresh connection that never receives a frame expires.
   * - S1
     - The CAM with its timeouts is about 141,000 um2 at 32 entries (211,000
       at 48). A 130 um watchdog channel holds about 47,000 um2, and a channel
       wide enough (about 335 um) makes the west stack 1,655 um, over the
       narrow core's 1,498 um.
     - high
     - The CAM sits in the south of the centre at the watchdog channel's
       mouth, and the channel keeps 130 um.
     - Runs r02 to r05: placement of both outlines with the macro script's
       stack check. Run r07: global route of both with no overflow.
   * - S2
     - The west strip, 140 x 1,498 um in the narrow outline, would need about
       225,000 um2 for both ring ports with delay lines, against 209,700 um2.
     - medium
     - The strip keeps the pin registers, egress stages and descriptor FIFOs
       (about 52% full). Delay lines and parse move to the centre, with a
       register stage on each 0.8 mm run.
     - Runs r02 to r05 (the strip's cells placed, r05 within the slack aim).
       Run r07: global route of both outlines. test=forward for the 24-cycle
       cut-through bound.
   * - S3
     - A delay line of about ten words is too short. A tagged transit frame's
       decision comes in cycle 13, so ``rx_ready`` would fall on every frame,
       and a runt would have left before it is known to be one.
     - medium
     - A 16-entry delay line that covers the decision (cycle 11 with a tag)
       and the flood token. A frame leaves after its decision, and a frame
       shorter than 15 words may be dropped or forwarded.
     - test=workload: 1.0 word per cycle on all three ingresses. test=forward:
       tagged and short frames, each checked against the 24-cycle bound.
   * - S4
     - The register node cannot set bit 6 of the command byte for an unknown
       register. The command byte leaves one ``reg_clk`` cycle after it
       arrives, before the address byte.
     - low
     - Bit 6 marks an unknown command. An unknown register reads zero and
       ignores writes.
     - test=mailbox: an unknown command answered with bit 6, unknown registers
       reading zero, and packets for another node or already answered passed on
       unchanged.
   * - S5
     - The output buffer's read stream had no length, but the response header
       that carries it goes first, so the application port could not build
       it.
     - medium
     - The output buffer starts its read stream with the response header.
     - test=filter and test=app: every response's header, length, data and
       trailer against the reference model.
   * - S6
     - The age walk rewrites a whole 64-bit row (the SRAM has no bit mask in
       use). A learn between the walk's read and its write-back is undone, and
       an old entry can replace a new one.
     - low
     - The write-back is dropped when a learn wrote the row in between.
     - Not yet covered: no run aims a learn between an age read and its
       write-back.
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
     - Runs r01 to r05 place both derived outlines. Run r07 routes them at
       51.2% and 56.3%, so ``CELL_AREA`` rose to 1.65 mm2 in run r09 (cores
       2,968.32 x 1,980.72 and 2,968.32 x 1,799.28 um). Run r10 meets the
       tree limits at both outlines (R11). Run r11 derives the outline from
       r10's routed cell area (1.531 mm2, cores 2,907.36 x 1,939.14 and
       2,907.36 x 1,761.48 um). Closure added 2.3% of cell area (1.566 mm2),
       so r11 ends at 50.61% and 55.75%, 0.11 and 0.25 points outside the
       half-point band. Not covered: the cell count, which stays at about 2.5
       times the plan.
   * - F2
     - The header-template SRAM beside the producer state SRAM, level with it,
       makes an east-west wall of about 1,200 um across the centre. Global
       routing sends the producer's vertical nets around its west end, up to
       620 um out of their way, where they extract at up to 501 fF.
     - high
     - The template SRAM moves into the east column and faces the state SRAM
       across one channel. The centre holds no SRAM.
     - Run r07 shows the fault (setup -3.03 ns, 250 slew and 105 capacitance
       misses at sign-off). Run r09 with the fix: setup -0.75 ns before the
       ECO, with no detoured net among the worst paths.
   * - T1
     - The interface let a further read header wait at ``app_in``, but the
       port registers ``app_in`` before it decodes a command. Holding a read at
       the pins would also hold the writes that the rule lets pass, or decode
       the pins into ``app_in_ready`` within the cycle (3.4 + 3.4 ns of port
       budget in 7.5 ns).
     - medium
     - The rule now states what the port does: one read at a time is passed
       to the output buffer after the earlier trailer, and a read that arrives
       while another waits is held in the input register, with at most one
       more word taken.
     - test=app checks the header of every waiting read against the earlier
       trailer to the cycle, and that no word after a held read is taken
       early. The check was seen to fail on altered copies of the port.
   * - C1
     - The flow's global route read setup at the slow corner as +0.07 ns
       (base) and -0.15 ns (narrow) in r10, while sign-off's extraction of
       the same layouts read -0.66 and -1.83 ns, so the flow's repair left
       misses that only sign-off saw.
     - high
     - The platform's layer values were fitted to other designs. Against a
       least-squares fit to sign-off's extraction of r10 they give Metal2 and
       Metal3 three to six times the resistance, vias a tenth of it and Metal5
       less than half the capacitance. ``flow/setrc.tcl`` carries the fitted
       values per corner (``scripts/rc_fit.py``) and the flow reads it at
       every stage.
     - Run record r11 (correlation): with the fitted values r10's global
       route reads -0.81 and -1.16 ns against sign-off's -0.66 and -1.83 ns.
       Run record r11 (flow gap): the rest of the gap at global route is
       coupling on one to four long nets per path (extracted load 1.3 to 1.6
       times the estimate), and no set of layer values removes it. The flow's
       last stage, the ECO round, times the layout with sign-off's SPEF and
       so reads close to sign-off. Run r12: global route -0.05 and 0.00 ns
       against sign-off's -0.379 and -0.600 ns (not met at that stage), and
       the last ECO round +0.046 and +0.110 ns against sign-off's +0.020 and
       +0.072 ns after it (26 and 38 ps, within the aim).
   * - C2
     - The worst paths of r10 ran through single nets of up to 900 um, one
       and two drive gates on 150 to 243 fF, across the core or between the
       channel and the west strip.
     - high
     - After the clock tree, ``repair_design -max_wire_length 600`` buffers
       every net longer than about the optimum repeater spacing on the fitted
       layer values, before timing repair sees the paths. No register stage
       was added to the RTL.
     - Run r11: 909 long nets (base) and 968 (narrow) buffered after the
       tree, which took the placed setup TNS from -13,226 to -5,788 ns at base
       before timing repair. The drivers that stayed weak on long nets after
       routing (``buf_1`` on 229 fF) are sized up by the ECO from the
       extracted load (C3), which closed setup at both outlines.
   * - C3
     - The r10 ECO made base setup worse (-0.659 to -1.018 ns). It let
       legalization move every cell and routed every signal net again, so the
       repair judged parasitics that did not survive.
     - high
     - The ECO locks every cell that kept its master and place, routes again
       only the nets whose pins changed, moved or were resized, and reads
       sign-off's SPEF at the slow and fast corners. ``flow/eco_rounds.sh``
       repeats rounds while sign-off's figures improve and undoes a round
       that makes them worse. Nets with a non-default rule are routed afresh,
       because read back they were left open on 20 clock rib nets.
     - Trials on the r10 base layout: setup -1.018 to +0.121 ns, hold +0.070
       ns, 609 nets routed again, parasitics complete. Run r11, two rounds at
       each outline: setup -0.295, -0.221, +0.156 ns (base) and -0.624,
       -0.028, +0.004 ns (narrow), with weak drivers sized up in round 2.
       Run r12, from one command: -0.379, -0.089, +0.020 ns (base) and
       -0.600, -0.039, +0.072 ns (narrow).
   * - C4
     - SRAM outputs over their 64 fF limit and SRAM inputs over their
       0.595 ns slew limit stayed at sign-off after every repair.
     - medium
     - The SRAM views give both limits on the bus groups, which OpenSTA
       drops, so the flow never saw them. The flow reads run-time copies with
       the limits repeated on every bus pin (``flow/sram_libs.py``). OpenSTA
       also leaves misses within its rounding out of its violator report, so
       the ECO buffers SRAM outputs above 95% of their limit at the output
       and SRAM inputs above 95% at the input.
     - Trial on the r10 base layout: 3 outputs and 2 inputs found and
       buffered. Run r11: 1 (base) and 3 (narrow) SRAM outputs buffered in
       round 1, after which sign-off's electrical group passes at both
       outlines. Run r12: 1 and 3 SRAM pins buffered in round 1, and the
       electrical group passes at both outlines after it.
   * - C5
     - Hold must stay non-negative at every corner and mode after each ECO
       round, SRAM inputs included. The first incremental ECO trial left
       output hold at -0.031 ns (fast), through clock ribs without
       parasitics.
     - medium
     - Hold is repaired in each round on sign-off's fast-corner extraction
       with the flow's 0.1 ns margin, and a round that leaves hold negative
       and worse than before is undone. Rerouting the ruled clock nets
       removed the cause.
     - Trial on the r10 base layout: hold +0.070 ns. Run r11: hold at every
       corner and mode stays non-negative after each round, worst +0.097 ns
       (base) and +0.093 ns (narrow) at the fast corner after round 2. Run
       r12: non-negative after every round and after the clock-leaf stage,
       worst +0.054 ns (base, shift) and +0.026 ns (narrow) at the fast
       corner.
   * - C6
     - At narrow in r12, 11 register clock pins read 175.6 ps of slew at the
       typical corner against 150 ps, all under three leaf buffers of the
       tree below ``clock_branch_44_1``.
     - medium
     - The tree builder placed the three leaves 436 to 471 um from the
       registers they drive, and the leaf wire set the slew. A stage after
       the ECO rounds (``flow/eco_clock.sh``) lists every clock driver whose
       clock pins reach 130 ps on sign-off's typical extraction
       (``flow/clock_leaves.tcl``), places it on the centre of its pins in
       one incremental ECO round, and undoes the round if sign-off's slack,
       electrical or clock group then fails.
     - Run r12: at narrow the three leaves moved and 5 nets were routed
       again, and the clock-pin slew fell to 109.1 ps with setup unchanged
       (+0.072 ns) and hold +0.026 ns. At base nothing was listed (74.1 ps).
   * - C7
     - In r16 the ECO rounds left base setup at -0.036 ns on the forwarding
       engine's lookup compare. On the path a one-drive gate of the key mux
       (a22oi_1) reached its only load, an inverter 320 um away, over 90 fF
       and took 0.94 ns; the ECO's timing repair could not buffer the
       inverter's net (RSZ-0075), and a second round made setup worse.
     - high
     - A last ECO stage (``flow/eco_fix.sh`` with ``flow/eco_fix.tcl``) runs
       only on a layout that still misses setup on sign-off's extraction. On
       the paths within 0.3 ns of failing, an inverter or buffer that a
       one-drive gate reaches as its only load over more than 50 fF goes next
       to that gate at drive 8, so that the strong cell drives the long
       wire. The round is undone unless sign-off's slack, electrical and
       clock groups then pass.
     - Run record r16: two such loads moved at base (an inv_4 and a buf_2),
       4 signal nets routed again, setup -0.036 to +0.0215 ns and hold
       +0.0584 ns, then SIGNOFF PASS at base. Narrow met setup (+0.045 ns)
       and was left as it was.
   * - E1
     - An ECO that routes again only the nets with a new pin leaves the clock
       trunk and ribs (which carry a width and spacing rule) and nets with a
       diagonal step at an SRAM pin open when the router reads them back. An
       earlier trial left 20 rib nets without parasitics and fast hold at
       -0.031 ns.
     - high
     - The 1.1 ECO runs through the incremental route of the 1.0 ECO rounds
       (``flow/eco.tcl`` with ``eco/precedence.tcl``), which routes those
       nets again. Insertion delay, skew and clock-pin slew are measured
       again on the 1.1 layouts. The hold repair of the new paths is part of
       the ECO, inside the cell bound.
     - 1.1 ECO run record: sign-off's parasitics on every net, hold at the
       fast corner and the own clock tree script before and after.
   * - E2
     - A fresh synthesis and an in-place ECO overwrite 1.0's synthesized
       netlist and final database, so 1.0's equivalence fails, and a
       ``[frozen]`` start on the overwritten database compares the ECO with
       itself.
     - high
     - 1.1 has its own flow folders (``build/flow/eco_base``,
       ``build/flow/eco_narrow``) for its synthesis, the copy of the 1.0
       final database and the ECO result. ``[frozen]`` starts from the
       untouched 1.0 database.
     - ``make signoff`` signs off 1.0 and then 1.1 in one build folder.
       ``frozen`` reports ``cells_added`` above zero (180 at base and 185
       at narrow in run e2), and after the e2 ECO had run in the build
       folder of r12 both 1.0 configurations passed ``signoff run
       --release`` again. Run r13 did the same in one ``make signoff``:
       1.0 and then 1.1 signed off in one build folder, both at both
       outlines.
   * - E3
     - A write of 0x07 alone never reaches the core, because ``cfg_toggle``
       flips only for 0x01 to 0x06, and the 1.0 testbench uses 0x07 as its
       unknown register.
     - medium
     - The configuration write covers 0x01 to 0x07 in 1.1, 0x08 becomes the
       testbench's unknown register, and the interface notes say so.
     - ``test=dlr`` (1.1 bench): a write of 0x07 alone between two beacons,
       both ports carry it from the next sequence ID. ``test=mailbox`` reads
       0x07 back. Both fail on the 1.0 RTL and on a copy whose configuration
       write ends at 0x06.
   * - E4
     - Word 6 is built from the configuration when it is sent, so after a
       write the two ports' beacons of one sequence ID can differ (one port
       busy with a 379-word frame), against a rule of "from the next beacon
       that starts".
     - medium
     - The rule is that the byte is the core's value when word 6 is built,
       as for the interval and timeout words, and from the next sequence ID
       both ports agree.
     - ``test=dlr`` (1.1 bench): a write while ring 1's egress sends a
       379-word frame. Port 0 carries the old value and port 1 the new one
       for that sequence ID, and both the new one after. The model accepts
       either value for that sequence ID only.
   * - E5
     - The scan flush reads the stitch's chain listing from placement,
       which lacks the new flops (13,034 listed against 13,050), or is
       missing in a new folder.
     - medium
     - The ECO writes its own listing, traced from each ``scan_in`` through
       the scan data pins (``eco/scan_chains.tcl``), and the new flops go in
       between whole segments.
     - Scan flush on both 1.1 layouts with that listing, and its planted
       fault still fails. The tracer reproduces the stitch's listing of the
       1.0 base layout and fails on a forked chain
       (``make eco-chains-fails``).

Release 1.2 (spare cells)
-------------------------

These rows belong to the spare-cell plan of release 1.2 and are numbered
apart from the specification's S rows above.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - About 80 spare scan flops in no chain stop the 1.1 chain listing and
       the scan flush, which count every flop with a scan data pin (13,050
       in chains against some 13,130 in the layout), and their planted
       fault looks for that very message.
     - high
     - Both scripts count ``spare_*`` flops apart, by name, and check that
       their D, scan data and scan enable are on tie-low nets and the clear
       on a tie-high net. A later fix stitches or lists each spare flop that
       it uses.
     - Runs s4 and s5: the chain listing (``make eco-chains-VARIANT
       CHAINS_PREFIX=spares_``) and the scan flush pass on both 1.2
       layouts, with the spare flops counted apart. The planted faults of
       1.1 still fail, and so does a spare flop with its scan enable on
       ``scan_en`` (``make scan-flush-spare-fails``,
       ``scan-chains-spare-fails``).
   * - S2
     - An island is larger than planned from the LEF, so the half point of
       utilization left at base holds far fewer islands than a 250 um reach
       needs, and the utilization script counted decap cells that the
       floorplan check left out.
     - high
     - The area budget sets the count and the reach is measured, not
       promised. Utilization and the floorplan check both leave out fill,
       decap and tap cells by their LEF class.
     - Runs s4 and s5: utilization inside both windows with the spare
       area stated (own script), and the largest register-to-island
       distance in the 1.2 run record. ``make utilization-fails`` still
       fails.
   * - S3
     - A spare flop used as a ``reg_clk`` register bit has three hold
       endpoints against 1 ns of hold uncertainty, about 11 delay cells of
       need, and the planned register-node island held 8 for two flops.
     - medium
     - Register-node islands carry 11 delay cells for each spare flop (22),
       charged to the area budget.
     - Readiness report (``make spare-readiness-VARIANT``) in the 1.2
       run record: each register-node island's delay cells and their hold
       delay at the fast corner against the need of its two flops.
   * - S4
     - A used spare flop clocked from "the nearest leaf" finds it full (leaves
       are clusters of up to 8 under a fanout limit of 8), a metal-only fix
       cannot add a tree buffer, and base skew has 43 ps left.
     - high
     - Each island has a spare leaf hung now on a tree net of its domain with
       room, chosen by timing inside the skew window, and clocks its spare
       flops now. The tree script measures the spare sinks and the largest
       clock fanout, with a planted fault for the fanout.
     - Own tree script on both 1.2 layouts with the spare sinks in (run
       s4: 2.448 and 0.571 ns at base, 2.435 and 0.547 ns at narrow), and
       ``make clock-tree-fails`` with the fanout fault. Sign-off's clock-pin
       slew failed at base in s4 (167 ps on two spare pins), which the
       ``sg13g2_buf_8`` leaf of s5 answers; its sign-off is that of the
       one-command run.
   * - S5
     - The ECO route adds antenna diodes, so a later metal-only route that
       adds one more fails a ``[frozen]`` check of the base layers, and
       islands had no diode.
     - medium
     - Each island holds a diode. A metal-only route routes only the changed
       nets with diode insertion off, and mends an antenna by a layer change
       or an island diode. Diodes that the 1.2 route adds are part of 1.2.
     - Sign-off's ``antenna`` passed on the s4 base and s1 narrow
       layouts, whose routes added one diode and three. The spare table
       gives each island's diode. A metal-only route itself is not tried
       in 1.2.

Release 1.3 (RTL repairs)
-------------------------

Both faults were found at the block's ports with the 1.1 RTL. Each has a
directed case in the testbench that fails on the 1.1 RTL and passes on 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Two ports learn two addresses whose way 0 rows are the same (source
       A = dc:60:90:43:51:d0 on one port and B = A xor 03:03 on another,
       0 to 2 cycles later). The later learn decides on the rows that its
       source lookup read one slot round earlier, finds way 0 invalid and
       writes over A, so frames to A are flooded.
     - high
     - Each port records the writes issued into its two source rows between
       its source read and its learn (other ports' learns, the flush walk
       and aged rows), and the learn-way choice uses them in place of the
       rows read. A registered comparison of the ports' source addresses
       marks a row that another port has just learned for the same MAC.
     - ``test=forward``: every pair of ports at spacings 0, 1 and 2 and
       in each of the four slot phases, each address then sent a frame from
       the third port that must reach only its learned port, and the
       full-row case of the ordering rule.
   * - M2
     - A core reset of 165 ns that starts 200 to 285 ns after byte 6 of an
       MBX_CMD read clears ``rsp_rdata`` and ``rsp_error`` while the
       register side takes them, so the read ends with error and
       MBX_RDATA reads 0, neither the old value nor the entry.
     - high
     - The response has no reset. The other held buses of the register node,
       the configuration and the mailbox request, are cleared by a register
       reset only right after a ``reg_clk`` edge, at least 50 ns after their
       toggle, while the core takes them within 37.5 ns, and a reset at the
       toggle's own edge reaches the core as a reset state one stage ahead
       of the toggle. They need no change, and the crossing entries of the
       sign-off configuration give that reason.
     - ``test=mailbox``: a read of template 202 after one of 201 meets a
       core reset whose start is swept from 420 to 660 ns in 5 ns steps
       (49 cases), and every case must end with error and the word of 201
       or without error and the word of 202. It fails at 19 offsets on the
       1.1 RTL. ``test=dlr``: a write of 0x07 under a register reset at 61
       offsets around byte 6, during which beacons must go on with the old
       or the new precedence. It passes on the 1.1 RTL as well, as the
       reasoning expects, and fails on it with a 25 ns ``reg_clk``.
