Protocol models
===============

The connection filter, the output and input buffers and the register ring
mailbox share state between agents that run independently: two ring ports, the
application port, the producer and two clock domains. We check their rules with
explicit-state Murphi models before the filter and buffer RTL is written. The
models are small, at the size where requests first collide, and every rule that
the models needed is listed below as a rule the specification must carry.

``make -C model`` builds every model with ``rumur`` (its C output compiled with
``cc -O2 -mcx16``) and fails if any model reports an error.
``make -C model model-faults`` builds each model again with one seeded fault
switched on and fails unless every faulted model reports an error. The faults
are Murphi constants (``FAULT_*``), off in the sources. Both targets run
outside CI. The model runs use two threads, and the fault runs one, so that
the search stays breadth first and each trace is a shortest one.

Models
------

We wrote four models. The first three are message models: agents exchange
messages through channels, and a message that the receiving state does not
expect is an error. They share no state, so we keep them apart to avoid
multiplying their state spaces. The fourth model steps the filter pipeline one
``core_clk`` cycle per rule.

.. list-table::
   :header-rows: 1

   * - model
     - contents
     - size
   * - ``filter_output.m``
     - filter sequence check, pending records, commit on a good last word,
       payload into the output banks, swap, application reads with
       back-pressure
     - 2 ring ports, 2 connections, 1 application reader, 3-bit sequence
       numbers, 2 payload words per frame
   * - ``input_bank.m``
     - application writes into the input banks, swap, producer pin, reads and
       copies to both ring egresses, an egress that stalls for good
     - 1 writer, 1 producer, 2 connections, 2 egresses, 2 words per write,
       3-bit write tags
   * - ``mailbox.m``
     - register ring mailbox, toggle handshake across ``reg_clk`` and
       ``core_clk``, reset of either domain at any point
     - 1 outstanding transfer, 3 transfer identities, 2 values in flight per
       synchronizer
   * - ``filter_pipeline.m``
     - admission, CAM compare, watchdog SRAM read, sequence check with bypass,
       pending records, commit writes, watchdog scanner, CAM write through the
       mailbox, fresh bit
     - 2 ring ports, 2 connections, 2-bit sequence numbers, 5-stage pipeline

Values that only matter relative to each other are kept relative: sequence
numbers and write tags are counted back from the newest one sent, and in the
pipeline model each connection's numbers are rotated so that its newest good
commit is 0. Idle fields are undefined. Connections are scalarsets in the message
models, and so are the ring ports in ``filter_output``.

Results
-------

Measured on the project machine with two threads. The verifiers check every
invariant and assertion, deadlock (a state with no enabled rule) and, in the
message models, that every agent can always get back to idle (Rumur liveness).

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``filter_output``
     - 6,274,780
     - 21,597,554
     - 105 s
     - no error
   * - ``input_bank``
     - 380,467
     - 1,440,354
     - 3.5 s
     - no error
   * - ``mailbox``
     - 24,224
     - 74,537
     - 0.1 s
     - no error
   * - ``pipeline_ports``
     - 198,406
     - 1,201,966
     - 48 s
     - no error
   * - ``pipeline_tables``
     - 330,976
     - 3,279,248
     - 81 s
     - no error

``pipeline_ports`` and ``pipeline_tables`` are two configurations of
``filter_pipeline.m``. With both ring ports, the scanner and the CAM write
together, the pipeline model passed 1.9 million states in 200 s with 730,000
states still queued, so it was cut in two:

- ``pipeline_ports`` has both ring ports, the sequence check, bypass, pending
  records and commit writes, and neither the scanner nor the CAM write.
- ``pipeline_tables`` has the scanner, deadlines and the CAM write of a reused
  entry, with frames on ring port 0 only.

What the models check
---------------------

``filter_output``

- A frame is accepted exactly when no other frame of its connection is in
  flight and its number advances over the newest frame of that connection that
  ended good (any number on a fresh entry).
- The stored sequence number is always that of the newest frame that ended good.
- One frame in flight per connection, one writer per back bank, and the bank
  being filled is never the bank being read.
- A swap never exposes a frame older than the one it replaces. Every read
  returns all words of one frame.
- Deadlock freedom, and every ring port, read and waiting swap completes.

``input_bank``

- The pinned bank is never written and holds one whole write while pinned.
- Every producer read returns the pinned data, every copy holds the words of
  one write, and a pin never exposes an older write than the previous pin.
- Every write completes and the producer returns to idle, also when one egress
  has stalled for good.

``mailbox``

- The core never performs a transfer that was not started (reset values
  included) and never performs one twice.
- A transfer that ends without error was performed exactly once and its result
  belongs to it.
- Every transfer ends, and both domains always get back to a ready mailbox.

``filter_pipeline``

- The decision is given exactly 5 cycles after admission, and a request waits
  at most 4 cycles for admission, so the decision comes at most 10 cycles after
  the ID word.
- Every decision follows the same reference rule as above, with the frame's
  connection identity checked against the CAM entry at the decision.
- The frame read always gets the watchdog SRAM port in its cycle. A commit
  waits at most 2 cycles for the port.
- The SRAM row of a connection always holds its newest good commit, once no
  commit of it is waiting.
- The scanner never expires a connection whose deadline was refreshed.

What the models leave out
-------------------------

- Frame contents outside the connection ID, the sequence number and the
  payload. Classification and the CPF fields are taken as given.
- Lost and stale frames arise only through the source moving on while a frame
  is in flight. Frames never carry a number more than 3 behind the newest one,
  which is the wrap-safety assumption of the 32-bit compare.
- ``filter_output`` writes payload words straight into the output bank in
  stream order, since the payload stream has no ready. Skid buffers and bank
  conflicts with other connections are not modelled, and neither is the CAM
  write's cancel of a back-bank fill.
- ``input_bank`` does not model recovery of a stalled egress or its abort word,
  the RPI schedule, header templates or checksums.
- ``mailbox`` treats each synchronizer as an ordered line. Metastability skew
  between two synchronized bits is covered by a rule below, not by the model.
  Static configuration capture after a core reset is not modelled.
- ``filter_pipeline`` models time as an overdue flag per connection set by the
  environment, not as a counter, so the scan round against the 1 us tick is not
  checked. Ring port 1 is quiet in ``pipeline_tables``, and the scanner and the
  CAM write are absent in ``pipeline_ports``. The output buffer side of a
  cancel is not in this model.
- Ring ports may start a frame as soon as the previous one has both its
  decision and its last word, which is closer together than real frames. The
  last word may come one cycle after the sequence word.

Rules the specification must carry
----------------------------------

Connection filter

1. A sequence number advances when (new - old) mod 2^32 lies in 1 to 2^31 - 1.
   A fresh entry accepts any number.
2. The one-frame-in-flight check is made at the sequence check, not at
   admission. A frame is refused while an accepted frame of its connection has
   not reached its last word, even if that frame later ends bad.
3. The last word of a frame may arrive before its decision. The ring port side
   of the filter keeps that end and its error bit, and at the decision an
   accepted frame that already ended good becomes a waiting commit at once. One
   that ended bad leaves nothing.
4. The sequence check compares against, in this order: a waiting commit of the
   connection, a commit written after the frame's SRAM read (written through
   into the captured row), and the captured row.
5. When a commit becomes ready while an older commit of the same connection
   still waits for the SRAM port, the older one is dropped and never written.
6. Watchdog SRAM port order in one cycle: frame read, commit writes, the CAM
   write's initial row, scanner read. A ready commit waits at most 2 cycles.
7. Admission takes the oldest waiting request, ring port 0 on a tie, and
   holds the next admission for 3 cycles. The decision (``flt_resp_valid``)
   comes exactly 5 cycles after admission.
8. The scanner reads a row in a free port cycle and compares it in the next.
   It expires a connection only when the entry is valid, no pending record of
   it exists (in flight or waiting to commit) and the row was not written in
   the compare cycle. Fresh entries are scanned too. A commit clears the
   expired bit.
9. A CAM write of entry i first clears the entry's valid bit, so that new
   frames miss, then waits until no frame that hit entry i is between
   admission and decision, cancels entry i's pending records (waiting commits
   included) with ``cancel_valid``/``cancel_index``, writes the initial
   watchdog row and last sets the new ID, valid and fresh and clears expired.
   Frames with the old ID miss from then on.

Output buffer

10. ``flt_end_valid`` and the payload's last word are given in the same cycle.
    The first payload word of the next accepted frame of the same connection
    can follow that last word by only 2 cycles, on the other ring port, so the
    output buffer must handle the payload words of one connection in arrival
    order across both streams, skid buffers included.
11. The first payload word decides whether the back bank takes the frame. It is
    dropped and counted when the back bank waits to swap or is being read.
12. A read latches the front bank at its header and reads only that bank. The
    swap waits for the read's trailer.
13. A read of a connection that has no frame yet returns the header with
    status 1 and then the trailer, with no data words.

Input buffer and producer

14. A pin latches the connection's front bank, and the producer reads only the
    latched bank. A write's last word swaps at once unless that bank is
    pinned, and then the swap waits for the unpin.
15. The first word of a write to a connection whose swap waits is held with
    ``wr_ready`` low, which stalls ``app_in`` for every connection until the
    unpin.
16. A pin and a swap in the same cycle are safe in either order. We take the
    pin first (the swap waits).
17. A producer copy on an egress that is declared stalled is abandoned, the
    next copy goes on, and the pin is released after the last copy, so a hung
    egress never holds ``app_in_ready`` low for longer than one frame.

Register ring mailbox

18. The reg side sends its reset state, request toggle and held command to the
    core. The core sends its reset state, acknowledge toggle, an echo of the
    reg side's reset state and the result.
19. The core performs a request when it is out of reset, its echo is 1 and the
    synchronized request differs from its acknowledge.
20. When the core sees the reg side enter reset it clears its echo. When it
    sees the reg side leave reset it sets the echo and copies the
    synchronized request into its acknowledge.
21. When the core leaves its own reset it copies the synchronized request into
    its acknowledge and the synchronized reg state into its echo, but only
    after its synchronizers have passed the current reg values. The core side
    of the mailbox therefore stays idle for the synchronizer depth plus one
    cycle after its reset ends.
22. After its own reset the reg side accepts no transfer until it has seen the
    echo low and then high. A write of ``MBX_CMD`` while the mailbox is not
    ready, or while the core is seen in reset, ends at once with the error
    and core-in-reset status bits.
23. A transfer in progress when the core is seen in reset ends with the error
    bit. Its table access may or may not have happened, and the core reset has
    cleared the tables in either case.
24. Each reset lasts until the other domain has sampled it: the core reset at
    least three ``reg_clk`` periods, the reg reset at least three
    ``core_clk`` periods.
25. A reset changes the reset state and the toggle of one crossing in the same
    edge, and two synchronized bits can arrive a cycle apart. The receiving
    side must take a crossing's value only after it has been equal in two
    consecutive samples, so that values arrive in the order sent, as the model
    assumes.

Counterexamples and testbench cases
-----------------------------------

Cycle numbers in the pipeline cases count from the cycle in which the first
request (``flt_req_valid`` at the sequence word) is raised. Every case below
must pass on the RTL.

Found while writing the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Two waiting commits of one connection** (``filter_pipeline``, 11 cycles,
before rule 5). Ring port 1 raises a request for connection C with sequence N
in cycle 0 and ring port 0 one for C with N+1 in cycle 4. Both frames end good
in cycle 8, ring port 0's before its decision. In cycle 9 the decision on ring
port 0 accepts N+1 through the bypass, both commits wait, and writing ring port
0's first leaves N in the row.

- Testbench case: on ``ring1_rx`` a 22-word class 1 frame for C with sequence
  N, and on ``ring0_rx`` an 18-word frame for C with N+1 whose word 13 comes 4
  cycles after ring port 1's, both ending good in the same cycle. Then a frame
  with N+1 and one with N+2. Expected: the output bank swaps to N+1's data,
  the frame with N+1 is refused (filter drop count +1) and N+2 is accepted.

**Core leaves reset with a stale synchronizer** (``mailbox``, 13 steps, before
rule 21). A transfer starts, the core is reset before it sees the request, and
the reg side ends the transfer with the error bit. The core, leaving reset,
copied its synchronizer's reset value into the acknowledge, so the request
toggle then looked new and the core performed the aborted transfer. The next
transfer completed with the first one's result.

- Testbench case: write ``MBX_CMD`` (connection table write, index 3) and assert
  ``core_rst_n`` within two ``core_clk`` cycles of that ``reg_clk`` edge, for
  the minimum length. Expected: ``MBX_STATUS`` shows error and core in reset,
  no table write happens after the core reset ends, and the next transfer (a
  read of entry 3) ends without error and shows the entry invalid.

Seeded faults
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - fault
     - model
     - failed property
     - trace after the start state
   * - ``FAULT_COMMIT_AT_DECISION``
     - ``filter_output``
     - stored sequence is the newest good end
     - 6 rules
   * - ``FAULT_SWAP_DURING_READ``
     - ``filter_output``
     - read returns words of two frames
     - 19 rules
   * - ``FAULT_SWAP_WHILE_PINNED``
     - ``input_bank``
     - pinned bank holds one whole write
     - 12 rules
   * - ``FAULT_NO_RESYNC``
     - ``mailbox``
     - result belongs to another transfer
     - 12 rules
   * - ``FAULT_NO_BYPASS``
     - ``pipeline_ports``
     - decision differs from the commit rule
     - 10 cycles
   * - ``FAULT_ORDER_COMMITS``
     - ``pipeline_ports``
     - row holds the newest good commit
     - 11 cycles
   * - ``FAULT_CAM_WRITE_NO_WAIT``
     - ``pipeline_tables``
     - frame taken that the rule refuses
     - 6 cycles

**Commit at the decision.** A frame on ring port 1 with a bad last word is
accepted, the fault writes its sequence number at the decision, and the bad end
leaves it stored. Every later good frame with that number would be refused.

- Testbench case: a class 1 frame for C with sequence N+1 on ``ring1_rx`` with
  ``rx_error`` on its last word, then the same frame without error on
  ``ring0_rx``, then N+2. Expected: the bad frame never swaps, the good copy is
  accepted and swaps, and N+2 is accepted.

**Swap during a read.** Frame A is in the front bank. The application starts a
read of C and takes the header and the first word. Frame B ends good, the
fault swaps at once and the read engine follows the front bit, so the second
word comes from B.

- Testbench case: ``app_out_ready`` low after the first data word of a read of
  C, while a good frame for C ends on a ring port, then ready again. Expected:
  every data word of the response belongs to A, and the next read returns B.

**Swap while pinned.** Two writes to C complete, the producer pins the front
bank (the first write), and the fault lets the third write's last word swap
while the bank is pinned, so the pinned bank is released for writing and its
data is lost.

- Testbench case: ring port 0 ``tx_ready`` low in the middle of a producer
  frame for C while the application writes C twice back to back, then ready
  again. Expected: both copies of the frame carry the first write's data whole,
  ``app_in_ready`` stays low on the second write's first data word until the
  frame ends, and the next frame carries the second write.

**No resynchronization on a reg reset.** A transfer is swallowed by a core
reset (ending with error), the acknowledge toggle is left at 1, the reg side is
reset, and the next transfer sees its own toggle already acknowledged and ends
without the core having performed it.

- Testbench case: after an odd number of transfers, assert ``reg_rst_n`` for
  the minimum length, then write connection table entries 0 and 5 and read
  them back. Expected: no table access happens during the reset, each write
  takes effect once, and each read returns its own entry with no error.

**No bypass.** Ring port 1 sends C with sequence N in cycle 0 (fresh entry) and
ring port 0 the same number in cycle 4. Ring port 1's frame ends good in cycle
8. The decision for ring port 0 in cycle 9 reads the row captured in cycle 6
and the fresh bit, both from before the commit, and accepts the duplicate.

- Testbench case: a new connection C, then the same class 1 frame on
  ``ring1_rx`` and, with its word 13 four cycles later, on ``ring0_rx``, the
  first one 22 words long. Expected: the ring port 0 copy is refused (filter
  drop count +1) and the output bank swaps once.

**Both waiting commits written.** As in the first case above. The testbench
case is the same.

**CAM write without waiting.** A frame for C is admitted in cycle 0. A CAM
write of C's entry starts in cycle 2 and, with the fault, cancels and rewrites
the entry at once. The frame's decision in cycle 5 then accepts the old
connection's frame as the first frame of the new, fresh connection.

- Testbench case: a class 1 frame for connection ID X on entry i, and a
  mailbox write of entry i with a new ID Y timed so that the core sees it 2
  cycles after the frame's ``flt_req_valid``. Expected: ``cancel_valid`` with
  index i, the frame's payload never appears in a read of entry i, the first
  frame with ID Y is accepted with any sequence number, and later frames with
  ID X are refused.
