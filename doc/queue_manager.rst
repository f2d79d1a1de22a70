Queue manager and SRAM controller
=================================

The queue manager moves frames from the three RX FIFOs into the external SRAM and later from the SRAM into the six prefetch FIFOs. It runs in clk_q (83.333 MHz) alone. Frames are kept in cells of 512 bytes, and every queue is a linked list of cells. The lists live in one next-pointer table in EBR, and heads, tails and counts are registers. The cells a frame holds are kept in a second table, so that no word read from the SRAM can change them.

Storage
-------

The SRAM holds 1M words of 32 data bits and 4 parity bits. It is split into 8192 cells of 128 words, and cell c starts at word address c * 128. A frame starts on a cell boundary. Word 0 of its first cell is the header and the data words follow, so a frame of n bytes takes ceil(n / 4) + 1 words and ceil((ceil(n / 4) + 1) / 128) cells. A 1522-byte frame takes 382 words in 3 cells, a 64-byte frame 17 words in one cell.

.. list-table:: SRAM word
   :header-rows: 1

   * - Bits
     - Data word
     - Header word
   * - 35:32
     - even parity of bytes 3 to 0 (bit 35 covers bits 31:24)
     - parity as for data
   * - 31:0
     - four frame bytes, byte 0 of the word in bits 31:24
     - bits 31:19 first cell of the frame, 18:17 link, 16 class, 15:11 zero, 10:0 frame length in bytes

The first cell, link and class name the frame's own place, which the read side checks (see "Header check" below). The descriptor word that leads every frame in the prefetch FIFOs (:doc:`units`) holds the length and the class in the same bits, with every other bit zero, and the read side builds it from its kept copy of the header. The RX FIFO flag bits of a data word (last, bytes minus one, class) are not stored. The class and the length reach the header, and the last word of a frame is known from the length.

Frames up to 2047 bytes are handled (5 cells). The MAC passes nothing above 1522 bytes.

Ports
-----

``queue_manager #(LINKS = 3, CLASSES = 2)``. Arrays are packed, indexed [link] or [link][class]. Queue q = link * 2 + class, and class 0 is express.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst
     - in
     - 1
     - clk_q and its reset (asserted asynchronously, released synchronously)
   * - rx_valid, rx_data, rx_ready
     - in, in, out
     - [LINKS] x (1, 36, 1)
     - RX FIFO read ports (cdc_frame_fifo, clk_q side)
   * - rx_release
     - out
     - [LINKS]
     - asserted in the cycle after the last word of every frame is taken, kept or dropped
   * - rx_in_reset
     - in
     - [LINKS]
     - the RX FIFO is restarting
   * - pf_valid, pf_data, pf_ready, pf_commit
     - out, out, in, out
     - [LINKS][CLASSES] x (1, 36, 1, 1)
     - prefetch FIFO write ports, 1024 words each
   * - pf_free
     - in
     - [LINKS][CLASSES] x 11
     - free words in the prefetch FIFO
   * - pf_in_reset
     - in
     - [LINKS][CLASSES]
     - the prefetch FIFO is restarting
   * - sram_a, sram_bw_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n
     - out
     - 20, 4, 1, 1, 1, 1
     - SRAM command, from registers
   * - sram_dq_out, sram_dq_oe
     - out
     - 36, 1
     - SRAM write data and its output enable, from registers
   * - sram_dq_in
     - in
     - 36
     - SRAM read data from the top level's input stage, registered again inside
   * - link_limit_cells, xoff_cells, xon_cells
     - in
     - [LINKS] x 13
     - per-link limit and pause thresholds in cells, already in clk_q
   * - pause_req
     - out
     - [LINKS]
     - pause request level per link
   * - cnt_enq_frames, cnt_enq_bytes, cnt_limit_drop
     - out
     - [LINKS] x 32
     - frames and bytes enqueued, frames dropped at the link limit
   * - cnt_header_drop
     - out
     - [LINKS] x 32
     - frames dropped because their header failed the header check or had a parity error in every fetch
   * - cnt_deq_frames
     - out
     - [LINKS][CLASSES] x 32
     - frames moved to the prefetch FIFOs
   * - cnt_cells_used, cnt_free_cells
     - out
     - [LINKS] x 13, 13
     - cells held per link, cells held by no link
   * - cnt_parity_err
     - out
     - 32
     - SRAM words read with a parity error

Counters wrap. The unit has no clear input, so a clear from the register bus has to be made in the register block (for example by keeping an offset). The counters take the write side's events one cycle late, from registers.

Unit boundary
-------------

The neighbours of the unit are placed with their links across the die, so a wire between the unit and a neighbour can take most of a clk_q cycle. Every port therefore leaves the unit from a flop and enters it into a flop with no logic in between, or passes the register slice of an RX input stage. The table lists each boundary. The other side of each port is the neighbour's own.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports out of the unit
     - Ports into the unit
   * - RX FIFO read port of each link (cdc_frame_fifo in the MAC receiver)
     - rx_ready and rx_release, each a flop of the link's ``qm_rx_stage``
     - rx_data straight into one of the stage's two entries, rx_valid and rx_in_reset into the stage's count and restart flops through the slice's own logic
   * - prefetch FIFO write ports (fragmenter of each link)
     - pf_valid and pf_commit, one flop per queue, and pf_data, one 36-bit register for all six queues
     - pf_ready, pf_free and pf_in_reset, each into a flop of the read side before any logic
   * - register block
     - every counter, cnt_cells_used and cnt_free_cells from their registers, pause_req from its flop
     - link_limit_cells, xoff_cells and xon_cells into plain copies without reset
   * - SRAM pins (I/O cell registers of the top level)
     - sram_a, sram_bw_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_dq_out and sram_dq_oe from the command and data registers
     - sram_dq_in into the unit's input register
   * - clk_q reset
     - none
     - rst reaches only asynchronous resets and the port guard (a copy that falls one cycle after rst)

The copies of the limits take a new value one cycle later, which no rule of the unit notices. The prefetch inputs move the stop, the room check and the dequeue one cycle later (see "Reading frames").

Receiving frames
----------------

Each link has a write context that takes words from its RX FIFO. The first word of a frame goes to word 1 of a fresh cell. When a cell is full, the next word takes a new cell, and the previous cell's next pointer is written. After the last word, the context writes the header word into word 0 of the first cell and enqueues the frame on queue link * 2 + class.

Every RX FIFO read port enters through a registered two-entry stage (``qm_rx_stage``). Its two entries are written and read in turn, so a word from the FIFO goes straight into an entry and the write side's ready only moves the read pointer and the count. The write context sees the stage's valid and in_reset from flops and its data from the entry that the read pointer selects. The FIFO sees rd_ready from a flop of the stage. Without the stage the link choice, rd_ready and the FIFO's fetch and pointer logic formed one combinational loop between two units that the placer spreads across the die, which limited clk_q in the full device to 62 to 66 MHz (run record 2). The stage takes one word a cycle and adds one cycle of latency.

- rx_release is given by the stage from a flop in the cycle after a frame's last word enters it. cdc_frame_fifo releases up to and including the word read in the cycle of the release, so the release covers the whole frame and, if a word was taken in that cycle too, the first word of the next frame, which the stage then already holds. Every frame the stage takes is handed on whole or abandoned by a restart, and the FIFO ignores releases while it restarts.
- When rx_in_reset rises, words already in the stage are still handed over, so a frame whose last word left the FIFO is enqueued. The stage then shows in_reset for at least one cycle with nothing valid and takes no word until it has, so the words of two FIFO restarts never join.
- The stage shows in_reset during the queue manager's own reset. rd_ready is low while rst is asserted and rises one cycle after the port guard opens.

The write side chooses one link a cycle ahead, round robin among the links with a word, a header or an abort waiting. The chosen link's operation is carried out when the write slot is granted. The link served in a cycle is not chosen for the next one, because its context is updated only at the end of that cycle. A link therefore gets at most one word every other cycle, 1.33 Gb/s, which is above the line rate. A choice that cannot proceed (no ready cell, or a free request still pending) is dropped and made again.

Cells are taken from the ready cells in the cycle of the operation. The list requests that follow from it (the link of the previous cell, the enqueue, the return of a dropped chain) reach the lists one cycle later, from registers.

A frame is dropped when its link already holds ``link_limit_cells`` cells or more at the moment the frame needs a new cell, so a link never holds more than its limit. The check is made on the first word and at every cell boundary, against the cells the link holds (queued frames and the frame being received). The flag used for it is one cycle behind the count. This is exact for the link's own cells, because its next operation comes at least two cycles later, and it sees cells released by the read side up to five cycles late. The cells already taken are returned to the free list, the rest of the frame is read and discarded at one word a cycle, and ``cnt_limit_drop`` counts the frame.

If the stage's in_reset rises while a frame is partly received, the partial frame is abandoned and its cells are returned. The reset is remembered until the abort is carried out, because it can end before the link gets a slot, and no word is taken from the link meanwhile. A frame whose last word has arrived is always enqueued. Every frame the RX FIFO shows is whole and good, because the MAC checks them.

Descriptor pipeline
-------------------

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Where
   * - next-pointer table (NPT)
     - 8192 x 13
     - EBR, seven DP16KD in 8K x 2 mode, one write port and one read port
   * - frame cell table
     - 8192 x 3
     - EBR, two DP16KD, the cells of every queued frame at its first cell, written at the enqueue
   * - head, tail, count
     - 6 x (13, 13, 13)
     - registers, count in frames, with empty and single flags
   * - free list head, tail, count
     - 13, 13, 14
     - registers, count in cells
   * - fresh counter
     - 14
     - next cell never used since reset
   * - ready cells
     - 2 x 13
     - small FIFO of free cells for the write side
   * - next-head registers
     - 6 x (state, 13, 13, bypass)
     - next pointer of the last cell of each queue's frame in transfer
   * - free requests
     - 4 x 29 and 1 x 29
     - chains to return from the read side and from the write side

An NPT write is decided in cycle t, held in a register and written into the EBR at the end of cycle t + 1. We call it the landing write of cycle t + 1. A read address presented in cycle t returns data in cycle t + 2 from the EBR output register. The read sees every write that landed before cycle t. A read of the address that a write lands on in the same cycle returns undefined data.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - From
     - Registers
     - NPT
   * - allocate
     - write side, first word and cell boundary
     - pop one ready cell
     - one cycle later, previous cell -> new cell (not for the first cell)
   * - enqueue
     - write side, one cycle after the header word
     - head (if the queue is or becomes empty in this cycle), tail, count + 1
     - old tail -> first cell, unless the queue is or becomes empty
   * - chain read
     - read side, start of every cell
     - next-head register on the last cell of a frame
     - read the cell's next pointer
   * - dequeue
     - read side, last word committed
     - count - 1, head from the next-head register if frames remain
     - none
   * - free
     - free request queue
     - free tail, free count + cells
     - old free tail -> first freed cell
   * - pop
     - free list, once the fresh counter is used up
     - free head from the NPT, free count - 1
     - read the free head

The enqueue also writes the frame's cells into the frame cell table at its first cell, from the same request registers. The read side reads the table at every header fetch and uses nothing else of it.

The NPT write port serves the write side first (link or enqueue). A free request is served only in a cycle with no write-side request, read-side requests ahead of the write side's own. The read port serves the chain reads, and a pop is started only in a cycle without one. Chain reads reach the lists from registers one cycle after the read side decides them, so the lists know at the start of a cycle whether the port is taken. The dequeue also comes from registers, with its queue decoded, which keeps the read side's finish logic out of the enqueue and the NPT write address.

Free cells
~~~~~~~~~~

After reset cells are handed out from the fresh counter, starting at cell 1, and the free list holds cell 0 alone. The two ready cells start as cells 1 and 2. Freed chains are appended at the free list tail. Once the fresh counter reaches 8192, cells come from the free list head, one pop at a time, each taking three cycles. The NPT is never cleared, so reset needs no sweep of 8192 cycles. A pop is started only while the free list holds at least two cells, so one cell always stays in the list and its tail is never the cell being popped. This costs one cell and leaves 8191 usable. A released cell is allocated again only after every cell ahead of it in the free list. The write side needs at most one cell every 18 cycles, so a pop every 3 cycles is enough.

Reading frames
--------------

For every non-empty queue without a kept header, the read side fetches the header of the head frame and keeps its length and class. The frame's cells are read from the frame cell table at the same time and arrive three cycles later, ahead of the header. A header fetch has priority over data words for the read slot. A frame can be started when its queue has a header, the prefetch FIFO is out of reset and ``pf_free`` is greater than the frame's data words (one more word is the descriptor). The space check counts from the second cycle with the header, because the length arrives with it. The queue is chosen one cycle ahead, round robin by link and express ahead of bulk within the link, and one frame of a link is started before the turn moves on.

The transfer writes the descriptor (taken from the kept header, with no SRAM read) and then reads the data words in order. The next pointer of every cell is read from the NPT. The read is decided for the first cell when the transfer starts and for the others in the cycle after the cell's first word, so that it does not wait for the slot grant, and it is presented to the NPT one cycle after the decision. A stop in that cycle still clears the next-head register. For every cell but the last, that is the following cell of the frame. For the last cell, it is the first cell of the next frame of the queue, or nothing if this frame is the tail, and it goes to the queue's next-head register. The descriptor and every read word pass through a return pipeline of six cycles from the decision to the unit's input register, and one more to the prefetch FIFO port. The last word is written with ``pf_commit``.

The frame is dequeued two cycles after its last word has been accepted with ``pf_commit``. Until then it stays at the head of its queue. If ``pf_in_reset`` is high, or a word is not accepted, during a transfer, the transfer stops two cycles later and the remaining words of that frame are discarded on return. The prefetch FIFO drops the uncommitted words when it restarts, and the frame is sent again from its first word once the FIFO is back. A stopped queue waits seven cycles, so that no word or chain read of the stopped transfer is still on its way, and starts again with its kept header.

The prefetch FIFO's ``pf_ready``, ``pf_free`` and ``pf_in_reset`` enter flops before any logic (see "Unit boundary"). Paths from them into the chain reads and the lists limited clk_q in the full device (run record of full-device runs 3 to 8, run 8). The stop, the room check and the dequeue work from the copies, and this relies on two rules.

- Because of the space check, ``pf_ready`` must be low only around a restart (see below), never in a transfer that the space check admitted. The stop comes two cycles after the first refused word, and the words offered in those cycles are refused too, so no later word of the frame can follow the refused one into the FIFO.
- A restart must keep ``pf_in_reset`` high, and ``pf_ready`` low, for at least three cycles. cdc_frame_fifo keeps its write port closed until the restart handshake has ended (:doc:`crossings_lib`, section "Obligations at a restart"), and ``cdc_restart`` holds it for four settle cycles after the last handshake activity, so a restart lasts at least five cycles. With three cycles no stop can fall between the acceptance of a last word and its dequeue, and every word offered before a stop takes effect is refused.

The fragmenter's write slice (:doc:`fragmenter`, "Prefetch and bytes") gives ``pf_ready`` and ``pf_free`` from flops loaded from the FIFO's own free count, so both follow a restart one clk_q edge after ``pf_in_reset`` does. After a clk_pix reset ``pf_in_reset`` is high with ``pf_ready`` still high in the first cycle of the restart, and ``pf_ready`` is low with ``pf_in_reset`` already low in the first cycle after it. The port testbench of :doc:`fragmenter` checks that ``pf_ready`` and ``pf_free`` are zero from the second cycle of every restart, which is all that the stop and the dequeue can take. The rules above still hold, for these reasons:

- A word offered in the first cycle of a restart is taken into the slice and dropped, because the FIFO is closed when the slice writes it. The read side takes it as accepted. If it is a middle word, the copy of ``pf_in_reset`` stops the transfer two cycles later as usual. If it carries ``pf_commit``, the frame is dequeued and lost with the frames that the restart drops from the FIFO, exactly as a frame committed one cycle earlier. Before the slice such a commit was refused and the frame was sent again.
- In the first cycle after the restart no word is offered. ``pf_free`` is still zero in that cycle, so the space check cannot start a frame before the FIFO shows free words, and the first word of a transfer follows its start by several cycles.
- A prefetch FIFO restart with the queue manager running comes only from a clk_pix reset, which flushes every link, so the frames it drops are lost with the flush in any case.

The space check keeps ``pf_ready`` high through every transfer it admits, with the slice's figures as follows. The check in cycle c reads the copy of ``pf_free`` of cycle c - 2, which is the FIFO's ``wr_free`` of cycle c - 3 less four. ``wr_free`` counts every write made before its own cycle, and a word is written one cycle after it is offered. No word of the queue is on its way at the check, because the previous frame of the queue was dequeued two cycles after its last word and its successor's header is fetched after that. A frame of N words, the descriptor included, therefore starts only with ``wr_free`` at least N + 4. When word j is offered in cycle o, ``pf_ready`` is high if ``wr_free`` of cycle o - 1 is at least three. At most j - 1 words of the frame are written by then, so that ``wr_free`` is at least N + 4 - (j - 1), five or more. The margin of four leaves two words in hand, and a margin of two would be the least. The port testbench of :doc:`fragmenter` passes with a margin of two and fails with none.

The room check is also held off in the cycle after the copy shows ``pf_in_reset`` or a refused word.

Every read word is checked for even parity per byte and counted in ``cnt_parity_err``. A data word with an error is passed on, and the far end's FCS check discards the frame. A header with an error is counted and fetched again, at most four fetches in all (see "Header retries").

Header check
~~~~~~~~~~~~

The lists take a frame's cells from the frame cell table and never from its header, so a header read wrong cannot release cells of another frame or cross-link two lists. A header with good parity is taken only if:

- bits 31:19 equal the queue's head cell, bits 18:17 its link and bit 16 its class
- bits 15:11 are zero
- the length is not zero and needs exactly the cells of the table entry, which is (length + 3) / 512 + 1 in integer division

A header that fails the check drops its frame. The frame is read like any other, so its cells are walked and its next head is read as usual, but none of its words reach the prefetch FIFO and it needs no room there. The walk ends at the first word of the frame's last cell (word 1 for a one-cell frame), and the frame is dequeued when that word returns. Its cells go back to the free list, ``cnt_header_drop`` of its link counts it, and ``cnt_deq_frames`` does not.

A word merged with another on the bus (both drivers on at once, see "SRAM interface" below) often has good parity. A merge with a data word almost always sets a bit outside the header's own and fails the check. A corrupted header that keeps its identity bits and its cell count passes with a wrong length. Only the frame's own cells are read then, and the far end's FCS check discards the frame.

Header retries
~~~~~~~~~~~~~~

A header read with a parity error may come from a fault on the bus, which a second read does not repeat, or from a stuck SRAM bit in word 0 of the frame's first cell, which every read repeats. Before this rule a stuck bit made the read side fetch the header for ever, so the queue stood still, its link filled up to its limit and from then on every new frame of the link was dropped. The number of fetches is therefore bounded.

- A frame's header is fetched at most four times. Each fetch whose word has a parity error in any byte is counted in ``cnt_parity_err`` (``QM_PARITY_ERRORS``, register 0x0011 of :doc:`interface`).
- A fetch with good parity ends the retries, and the header check decides as for any header.
- If the fourth fetch has a parity error as well, the frame is dropped exactly as a frame whose header fails the header check. It is counted once in ``cnt_header_drop`` of its link (``QUEUE_HEADER_DROPS``, per-link offset 0x27 of :doc:`interface`) and not in ``cnt_deq_frames``. ``QM_PARITY_ERRORS`` has counted its four fetches, and any data word of the walk below with an error too.
- The count belongs to the frame at the head. It starts at zero for every frame, after a unit reset and after the previous frame of the queue has left.

The dropped frame's cells come from the frame cell table entry at the head cell, never from the header. The read side walks them through the NPT like a transfer, reading word 1 of a one-cell frame, or every data word up to word 0 of the last cell of a longer frame, so w = 1 or w = 128 (c - 1) reads for a frame of c cells. None of these words reaches the prefetch FIFO, and the walk needs no room there. A restart of the queue's prefetch FIFO stops the walk and repeats it from the start once the FIFO is back, as for any transfer. The frame is dequeued three cycles after its last walk word has reached the unit's input register. Its cells are appended to the free list, ``cnt_cells_used`` of its link falls by c and ``QM_FREE_CELLS`` rises by c.

The next frame of the queue becomes the head at the dequeue, from the next-head register as for any frame, and its header is fetched from the second cycle after the dequeue, with four fetches of its own. Every other frame of the queue stays in order, and no other queue is held.

The bad cell goes back into the free list and is used again once every cell ahead of it there has been handed out. When it is a first cell again, that frame is dropped in the same way. When it is a later cell of a frame, its word 0 is a data word with a parity error, which is passed on and counted, and the far end's FCS check discards the frame. A stuck bit in word 0 therefore costs at most one frame each time its cell is used.

The queue stands still from the first fetch until the dequeue. With the read side otherwise idle, no write pending and the frame's prefetch FIFO out of reset, the cycles counted from the first fetch are exact:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0, 8, 16, 24
     - header fetches (read slot granted), each with a parity error
   * - 31
     - the frame is ready and marked dropped
   * - 33
     - the walk starts (descriptor slot, nothing written)
   * - 33 + w + 9
     - dequeue, 43 for a one-cell frame and 298 for a frame of 1522 bytes (3 cells)
   * - 33 + w + 10
     - ``cnt_header_drop`` shows the frame
   * - 33 + w + 11
     - first header fetch of the next frame of the queue

At 83.333 MHz that is 0.52 us for a one-cell frame and 3.6 us for 3 cells. A frame with a good header is ready 7 cycles after its fetch, so the retries alone add 24 cycles. Under load the figures are bounds.

- Each further fetch is requested 8 cycles after the previous one was granted and granted within 9 more, as long as no other queue is fetching a header again. Five other queues can fetch first, by queue number, and writes take at most three of every eight slots. The frame is therefore ready at most 58 cycles after its first fetch.
- The walk then starts as any frame does (after the transfer in progress, in its link's round-robin turn, express ahead of bulk).
- The walk's w reads get at least five of every eight slots, behind at most five header fetches, so they take at most 8 (w + 5) / 5 cycles, rounded up, and the dequeue follows 9 cycles after the last of them.

Bypasses and stalls
~~~~~~~~~~~~~~~~~~~

The pipeline has exactly these bypasses and stalls.

- Enqueue and dequeue on one queue in one cycle. The enqueue uses the count after the dequeue. If that count is zero the new frame becomes the head directly and the NPT is not written, because the old tail is a cell that is being freed.
- Next-head snoop. From the cycle its read is presented until the frame is dequeued, each next-head register compares its cell with the landing write. A hit while the read is in flight replaces the returning data. A hit after the data has returned replaces the register. Only an enqueue onto a queue whose only frame is in transfer can hit.
- Dequeue with a landing write. If the landing write of the dequeue cycle hits the next-head cell, the new head is taken from the write.
- Pop stall. No pop while the free list holds fewer than two cells, and none while the landing write is on the free head.
- Chain stall. The transfer does not cross into the next cell before that cell's chain read has returned. Since a cell holds at least 127 words after its read, this never binds.
- Restart stall. A queue whose transfer stopped is not started again for seven cycles.
- Write port stall. A free request waits while the write side uses the NPT write port, and the write side does not start another drop or abort while its own free request is pending.

SRAM interface
--------------

Every SRAM output leaves the unit from a register, and ``sram_dq_in`` is registered again on entry. The top level adds one register stage in the I/O cells, an ODDRX1F for the command and an output and a tristate register for each data pin, and takes read data in the input register of each data pin on the rising edge of clk_q. The SRAM clock is clk_q 8.0 ns later, the phase that :doc:`io_timing` derives. Taking cycle c as the cycle in which a command is on the unit's outputs:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - command on the SRAM pins (after the top output register)
     - c + 1
   * - write data on ``sram_dq_out`` with ``sram_dq_oe`` high
     - c + 2
   * - write data on the SRAM pins, taken by the SRAM two clocks after the command
     - c + 3
   * - read data driven by the SRAM, from tKQ after its clock edge
     - c + 2
   * - read data taken by the top level's input registers, at the rising clk_q edge that starts c + 4
     - c + 4
   * - read data on ``sram_dq_in``
     - c + 4
   * - read data in the unit's input register, checked and routed
     - c + 5
   * - word on a prefetch FIFO port
     - c + 6

Inside the unit the slot is decided one cycle before c. Commands use ``sram_adv_ld`` low (no bursts) and all four byte writes. ``sram_oe_n`` is low out of reset, because the part drives DQ only in its own read data cycles. ``sram_ce_n`` is high in idle cycles. A header is read at least three cycles after its write command, so the design does not rely on the part returning data written in the cycle before.

The top level drives DQ for the whole of c + 3 and releases it at the rising clk_q edge that ends it, which is later than the SRAM would turn its drivers on for a read command in the next slot. It therefore holds ``sram_oe_n`` high from half an SRAM clock before the edge that takes the write data to half a clock after it, so the SRAM drives that read only after DQ is free. The turnarounds cost no cycle, and the unit's slots, latency and the cycle budget below are unchanged. The unit testbench, which has no OE_N gating, drives DQ from the rising edge to the falling edge of c + 3 instead. :doc:`io_timing` gives the budget of both turnarounds.

Note that a DQ driven for the whole of c + 3 overlaps the read data of a read command in the next slot. The header fetched by such a read then comes back as the OR of both words (in Verilator, which merges the two drivers), often with good parity. Before the header check and the frame cell table, its wrong length released the wrong number of cells and could set the next head to a stale cell, so a link's cell count went below zero and every later frame of the link was dropped at the limit, and an old frame could be sent again on the wrong class. Such a header now drops its frame alone. The top-level testbench fails ``sram_timing`` when its board model has the hub's drivers and the SRAM's on together at the SRAM's pins.

Arbitration
~~~~~~~~~~~

An eight-cycle slot counter gives the write side priority in slots 0, 3 and 5 and the read side priority in the other five. A side without a request leaves its slot to the other. Any eight consecutive cycles therefore give writes at least three slots when they are pending, 1.0 Gb/s of the 2.667 Gb/s.

Cycle budget
~~~~~~~~~~~~

The worst case is 65-byte frames (17 data words and a header word) at 300 Mb/s on all three links in both directions, six streams. Each link carries 300e6 / 520 = 576,923 frames a second, 1.731 million for the hub, one frame every 48.15 cycles in each direction.

.. list-table:: SRAM cycles per 48.15 cycles
   :header-rows: 1

   * - Use
     - Cycles
   * - data words written
     - 17
   * - header word written
     - 1
   * - header fetched
     - 1
   * - data words read
     - 17
   * - idle
     - 12.15 (25.2%)

Writes need 18 of 48.15 cycles, 2.99 of every 8, against the 3 they are guaranteed. Reads need the same and have up to five of every eight. The load is 74.8%. The NPT sees one pop read, one chain read, one enqueue write and one free write per frame, far below one per cycle.

Limits and pause
----------------

The cells a link holds (``cnt_cells_used``) count up at every allocation and down when a partial frame is returned or, three cycles after its commit, when a frame has been sent or dropped. ``pause_req`` of a link is set when that count is at or above ``xoff_cells`` and cleared when it is at or below ``xon_cells``.

The headroom above XOFF covers the time from the decision to the partner stopping. That is at most one of our frames in progress, the pause frame, one partner frame and the partner's reaction, about 26 us, or 3.25 KB at 1 Gb/s. Minimum frames take one cell each and 84 bytes of line time with preamble and gap, so 26 us brings at most 39 frames and 39 cells. The limit must be at least XOFF + 39 cells, and we keep 128.

.. list-table:: Defaults per link
   :header-rows: 1

   * - Register
     - Cells
   * - link limit
     - 2048
   * - XOFF
     - 1920 (limit - 128)
   * - XON
     - 1536

Three links at 2048 take 6144 of the 8191 usable cells, so a full link never takes cells from another.

Reset
-----

A clk_q reset empties every list and makes every cell free. Frames queued in the SRAM are lost. The loss shows only as the difference between enqueued and dequeued frames in counter readings taken before the reset, because the counters restart at zero. The top level raises a flush of all three links on a clk_q reset, since the frame being sent on each link loses its source.

While rst is asserted rx_ready and pf_valid are low. A word offered in the first cycle after reset is taken by the RX stage in the third, when rx_ready first rises, and by the write side after that. Ready cells are there from reset.

A flush of a link does not touch its queues. Frames queued in the SRAM are kept, and a frame that was partly written into a restarting prefetch FIFO is sent again.

Model of the descriptor pipeline
--------------------------------

``model/qm_pipeline.m`` is a Murphi model of the pipeline, cycle by cycle, and ``make qm-model`` checks it with rumur. One rule is one clock cycle. In each cycle the write side, the read returns and the transfer each choose one action, a pop may be held back, and the pipeline logic (NPT with its registered write and two-cycle read, free list, pops, free requests, next-head registers) then works as in the RTL. It has 4 cells, 2 queues, frames of 1 or 2 cells, a link limit of 3 cells, 2 ready cells and 3 read-side free requests. NPT entries never written and the data of a colliding read are undefined in the model, so any use of them is an error.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Form
   * - ownership
     - invariant. Every cell is exactly once in the free list (walked through the NPT), the fresh range, the ready cells, the frame being received, a free request or a queued frame.
   * - data
     - invariant. Walking each queue through the NPT (with the pending write applied) from its head gives exactly the cells each of its frames was written to, and its tail is the last of them. Chains being received or freed walk correctly too.
   * - order
     - invariant and assertion. The frame in transfer is the oldest of its queue, and the cells read are that frame's cells.
   * - deadlock
     - liveness (from every state a state with all queues empty is reachable) and rumur's own deadlock check
   * - link usage
     - invariant. The link's cell count equals the cells it holds.

The model reaches 618,354 states and passes every check in 125 s with 15 threads on a shared machine, most of it in the liveness pass. It has not been cut down.

What the model found
~~~~~~~~~~~~~~~~~~~~

The first version of the pipeline wrote the NPT in the cycle of the decision, and its model passed. For 111 MHz the write was then registered, and the model found two faults at once, which gave the landing-write stall of the pop and the landing-write bypass of the dequeue. We also checked the model with each bypass or stall removed in turn (``make qm-model-bugs``). Every one gives a counterexample, and each is reached by a directed case of the testbench, which counts the cycles in which the condition occurs and fails if it never does.

.. list-table::
   :header-rows: 1

   * - Removed
     - Counterexample
     - Directed case
   * - count after dequeue in the enqueue
     - A one-cell frame on queue 0 finishes in the cycle a second frame is enqueued on queue 0. The enqueue links the freed cell to the new frame and the head stays on the freed cell (8 cycles).
     - ``next_head``, same cycle
   * - snoop after the next-head read has returned
     - A frame on queue 0 is in transfer and its next-head read has returned. The next frame is enqueued before the first finishes, and the head is set from the stale register (10 cycles).
     - ``next_head``, snoop held
   * - snoop while the read is in flight
     - The next-head read of a two-cell frame on queue 0 is presented in the cycle the enqueue of the next frame is decided. The read does not see the write, which lands a cycle later (15 cycles).
     - ``next_head``, snoop in flight
   * - landing write in the dequeue
     - A frame finishes in the cycle after the enqueue of the next frame on its queue, while that enqueue's write lands. The head is taken from the register before the write reaches it (8 cycles).
     - ``next_head``, done with landing write
   * - pop stall at two cells
     - With the fresh counter used up and the free list at one cell, the pop reads the tail's next pointer, which has never been written (6 cycles).
     - ``fill``, pop stall
   * - landing-write pop stall
     - A one-cell frame is abandoned on a link reset and its cell is appended behind cell 0. The next pop reads cell 0's next pointer in the cycle that write lands (7 cycles).
     - ``fill``, pop with landing write

Decisions made to write the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The frame is dequeued at commit, not at the start of the transfer, so a prefetch FIFO restart does not lose the frame in transfer (apart from a commit offered in the first cycle of the restart, see "Reading frames"). This is why the next-head register must be kept valid for the whole transfer, and why the snoop exists.
- The NPT read has two cycles of latency with the output register, and the write is registered, both for timing at 111 MHz.
- One cell is kept in the free list, and the free list starts as cell 0 with a fresh counter for the rest, so reset needs no table sweep.
- Free requests go through a queue and wait for a free write port, so the write side never waits for the NPT.
- A next-head value read from the tail of a one-frame queue is undefined and must not be used. It is used only if frames remain after the dequeue.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- One write context stands for the three links. The list logic sees at most one write-side request a cycle in either case, and the contexts of different links hold different cells.
- The RTL sends the write side's link, enqueue and free requests to the lists one cycle after the word. The model makes them in the cycle of the word. The delay only moves these requests later, and every later use of a link (a chain read, a pop) comes at least two cycles after it.
- SRAM words and timing. A transfer moves to its next cell as soon as the chain read allows, a header arrives in the cycle its queue gets a frame, the return pipeline has a free delay, and any queue with a header may start (a superset of the round robin). The lists see a transfer only at the start of a cell, so the time spent inside a cell does not matter to them.
- A pop may be held back in any cycle, which covers the RTL rule that a chain read presented in the cycle keeps the read port.
- At most one prefetch FIFO restart a cycle, frames of three cells or more, limits other than 3 cells and more than 4 cells. The pause logic, counters and parity are not modelled.
- The header check, the frame cell table and the header retries. A frame dropped for a bad header is a transfer whose words are thrown away, and the lists see it as any other transfer. The next section says what the model must add to cover them.
- The registered chain requests, stop and dequeue. The RTL presents a chain read one cycle after its decision and stops or dequeues two cycles after the prefetch FIFO shows the cause. These delays only move requests to the lists later, which the free delay of the return pipeline covers, and the lists act on a request in the cycle it arrives, as in the model.

Header path in the model
~~~~~~~~~~~~~~~~~~~~~~~~

The list below is what the descriptor-pipeline model needs to cover the header check, the frame cell table and the retry bound. The model's header path was written apart from this list and has not been compared with it item by item, and :doc:`tunnel_model` gives what it holds and leaves out.

- A frame cell table, one entry per cell. The enqueue writes the frame's cell count at its first cell in the cycle of the enqueue. Entries never written are undefined, and any use of one is an error.
- Per queue, a header state (none, fetching, ready, ready to drop) and a fetch count from 0 to FETCHES - 1. The RTL has FETCHES = 4. The model may use a smaller value if the state space needs it, as long as the value is stated, because the lists see only that the count ends.
- A header fetch of the head frame. Its result is chosen freely among good, good but failing the check, and a parity error. A parity error below the bound returns the queue to "none" with the count raised by one. A parity error at the bound, or a failed check, makes the frame one to drop. The cell count is taken from the table at the head cell in either case, and the header word has no other effect on the lists.
- A frame to drop is walked as a transfer, with its chain reads and its next-head register, writes nothing to the prefetch FIFO and needs no room. A prefetch FIFO restart stops the walk as it stops a transfer.
- The fetch count returns to zero when a fetch ends the retries (good parity, or the last fetch) and at reset, so it always belongs to the head frame.

Beyond the present checks, which must hold with dropped frames as transfers, the model must check:

- table: at every queued frame's first cell the entry equals the frame's cell count, and every dequeue, sent or dropped, frees exactly that many cells
- bound: the fetch count stays below FETCHES, and it belongs to the head frame (the head cannot change while the count is above zero)
- stuck bit: with one cell whose every header fetch returns a parity error, a state with all queues empty is still reachable from every state
- order: the frame after a dropped one is the next transfer of its queue, and no other frame is lost or repeated

The model with the bound removed (every parity error returning the queue to "none") must fail the stuck-bit check, which becomes a further entry of ``make qm-model-bugs``.

Verification
------------

The unit testbench (``tb/qm/tb_queue_manager.sv``, ``make qm-test``) runs the unit in Verilator with the SRAM model behind the top level's register stages and its own models of the RX and prefetch FIFOs. Frame contents are a function of the frame number, so the scoreboard stores only lengths and classes. It follows every word from the RX FIFO model through the unit's RX stage, and a frame is expected once the write side has taken its last word without dropping it. It expects these frames on their queues and in order, with the descriptor and the word format of the prefetch FIFOs. A duplicate, a lost frame or a word out of place fails. It also checks:

- the drop rule against its own count of cells held, and that no link ever holds more than its limit
- ``pause_req`` against the thresholds, one cycle after the count
- rx_release in the cycle after every last word taken and in no other cycle, and no port active in reset
- no write into a full prefetch FIFO, and no frame finished before its next head is known
- the counters at the end against its own counts, with every cell free
- parity errors counted against those injected (one parity bit flipped on 3% of read words)
- header corruption, when ``+headers`` gives the share of header reads to corrupt on their way in. A corrupted header is either merged with another word (the word last driven by the unit, or a random SRAM word) or has two bits of one byte flipped. A merge with bad parity must be counted as a parity error and fetched again. One with good parity that the header check must catch must drop exactly that frame, with none of its words written, its link's ``cnt_header_drop`` counting it and its cells free again. A corruption that the check would let through is not made, only counted.
- the SRAM model's setup and hold checks. Its bus checks are off by default, and the basic case passes with ``+sram_check_bus=1`` (:doc:`io_timing`).

Each case also fails if it did not reach what it is for.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
   * - basic
     - 300 frames per link of 64 to 1522 bytes at line rate, both classes
   * - stalls
     - 1500 frames per link, prefetch FIFOs stopped or slowed at random, limit 40, XOFF 30, XON 20
   * - parity
     - 400 frames per link with parity errors injected and prefetch stalls
   * - resets
     - 1500 frames per link with unit resets, RX FIFO resets and prefetch FIFO resets in mid-traffic, four each, and a frame waiting in the first cycle after every unit reset
   * - mixed
     - parity errors, stalls, resets and a limit of 60 cells together
   * - headers
     - 800 frames per link, 20% of header reads corrupted, parity errors, stalls and resets. It must reach merged and flipped headers that are dropped and merged headers with bad parity.
   * - short_frames
     - 3000 frames per link of 64 and 65 bytes at 40% of the line time (about 300 Mb/s of frames per link), prefetch FIFOs drained
   * - next_head
     - directed sweep of two frames on one queue over 121 offsets and four lengths, with load on the other links. It must reach a same-cycle enqueue and dequeue, both snoops and a dequeue with a landing write.
   * - fill
     - every cell filled with the prefetch FIFOs held, then drained, so the free list is used. It must reach both pop stalls.
   * - stage_steady, stage_random, stage_restarts, stage_resets
     - ``qm_rx_stage`` alone in its own testbench, described below

``make qm-mutant`` builds the unit seven times and runs the matching case. Six mutants each remove one of the bypasses or stalls of the model, and ``header_check`` takes every header with good parity. Every mutant must be caught.

In the top-level testbench the scenario ``header_corruption`` has the SRAM model flip two length bits in one byte of the first header read 600 us into the traffic (``+corrupt_header_us``, ``+corrupt_header_mask``). After the drain ``QM_FREE_CELLS`` must read 8191, ``QUEUE_HEADER_DROPS`` must count one frame on that header's link and none on the others, and the far end's accounting of every link must hold with these counts. On the earlier RTL the run ends with 8183 free cells, eight cells still queued on link 0 and ten frames of link 0 missing.

The RX input stage has its own testbench (``tb/qm/tb_qm_rx_stage.sv``, ``make qm-stage-test``, also run by ``make qm-test``), and every case runs in Verilator and in Icarus with the same random numbers. The source behaves as the RX FIFO read port of :doc:`crossings_lib`. It offers frames of random length with random gaps and keeps a word offered until it is taken. At a restart rd_in_reset is high for 1 to 12 cycles with rd_valid low, and the offered word and the rest of its frame are lost. The sink drops ready at random. Unit resets rise between clock edges and fall just after one, with the port guard (``closed``) made as in the unit. In every cycle the testbench checks that:

- valid is high exactly while a word taken in an earlier cycle is held, and then shows the oldest of them, so words are handed on once, in order, one cycle after the take when nothing is ahead, and never dropped while the sink is not ready
- no more than two words are held
- in_reset is never high with valid, and it is never shown once a word of the current FIFO life has been handed on, except in reset
- after a restart, in_reset is shown before the first word of the new FIFO life is taken or handed on, and at most three cycles after the stage has emptied
- fifo_release is high exactly in the cycles after those that take a last word
- fifo_ready and valid are low and in_reset is high while rst is asserted
- valid, data, in_reset and fifo_ready keep their value from just after the edge to just before the next one while the other inputs change, so they come from flops
- a word is taken and one is handed on in every cycle once the source has shown a word and ready has been high for eight cycles

Words held at a unit reset are the only ones it lets go missing. The bounds of three and eight cycles are the testbench's own. Each case sets how often it must reach steady flow, a full stage, a restart with words held, a restart that ends before the stage has emptied and a unit reset with words held, and it fails below those counts.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
   * - stage_steady
     - 20,000 cycles, frames of 1 to 40 words, no gaps, stalls or resets, at least 19,900 steady cycles
   * - stage_random
     - 50,000 cycles, frames of 1 to 20 words, 30% gaps, 40% stalls
   * - stage_restarts
     - 100,000 cycles, frames of 1 to 30 words, 20% gaps, 50% stalls, a FIFO restart every 200 cycles on average
   * - stage_resets
     - 100,000 cycles, frames of 1 to 40 words, 20% gaps, 40% stalls, FIFO restarts and unit resets each every 300 cycles on average, about half of the unit resets with a FIFO restart

``make qm-stage-mutant`` plants 17 faults in copies of the stage with sed, among them in_reset shown with a word still held, a new word taken before the restart was shown, a restart forgotten when rd_in_reset ends early and a release on a word that is not the last. Each must fail its case with the check it is aimed at, so every per-cycle check has been seen to fire. The check for an unknown output is only seen in Icarus, because Verilator starts every flop at a random value. On the current RTL the four cases pass in both simulators (8 runs) and all 17 faults are caught. Line coverage has not been measured.

Results
-------

All runs below are of the final RTL, apart from the model, which was not run again.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make qm-model``
     - not run again. The lists are unchanged, and the model does not yet contain the header path.
   * - ``make qm-model-bugs``
     - not run again (6 of 6 removed bypasses or stalls gave a counterexample on the earlier RTL)
   * - ``make qm-test``
     - 9 passed, 0 failed, and the RX stage testbench 8 passed, 0 failed
   * - ``make qm-mutant``
     - 7 of 7 planted faults caught. ``same_cycle`` and ``pop_landing`` by a frame compare error, ``snoop_held``, ``snoop_in_flight`` and ``done_landing`` by a frame dropped without a bad header and a queue that does not drain, ``pop_stall`` by a hang to the time-out and ``header_check`` by a frame written whose header was read back bad.
   * - ``make qm-stage-mutant``
     - 17 of 17 planted faults caught, each by the check it is aimed at. The edits were made again for the stage's two entries used in turn.
   * - ``make qm-lint``
     - Verilator ``-Wall`` clean, Icarus elaborates with seven notes on always_comb sensitivity. ``make lint`` of the whole design is clean too.
   * - ``make qm-synth``, seeds 1 to 6
     - see below

In ``short_frames`` the SRAM was busy in 74.5% of the cycles (157,048 writes and 157,048 reads in 421,358 cycles) and the largest RX FIFO backlog was 17 words, which matches the budget. The ``fill`` case ran 1,408 cycles in the two-cell pop stall and 3 in the landing-write stall. The ``next_head`` sweep reached 2 same-cycle enqueues and dequeues, 7 in-flight snoops, 85 held snoops and 7 dequeues with a landing write. In ``headers`` 203 corrupted headers had to be caught (19 merged, 184 with two bits flipped), 174 frames were dropped (the rest were lost with the unit resets of the case), 232 merged headers had bad parity, and 64 corruptions were not made because the check would let them through. No frame was dropped for four failed fetches, which the testbench would have failed as a drop without a bad header.

The header retries were also run once outside the cases, with a copy of the testbench that flips a parity bit of every header read from one cell, so the cell behaves as one with a stuck bit in word 0. That copy is not part of ``make qm-test``. In each run the frame whose first cell it was had its header fetched four times, 8 cycles apart, was walked and dropped, and the run passed its end checks (counters, 8,191 free cells). Two of the runs matched the timeline of "Header retries":

.. list-table::
   :header-rows: 1

   * - Traffic
     - Frame
     - Fetches (cycle)
     - Walk start
     - Dequeue
   * - 64-byte frames at 2% of the line rate
     - 1 cell
     - 61, 69, 77, 85
     - 105 (a transfer in progress)
     - 115, walk start + w + 9
   * - ``basic`` traffic
     - 3 cells
     - 1864, 1872, 1880, 1888
     - 1897 (fourth fetch + 9)
     - 2316 (under load)
   * - 1400 to 1522 bytes at 1% of the line rate
     - 3 cells
     - 1143, 1151, 1159, 1167
     - 1803 (transfers of other queues)
     - 2068, walk start + w + 9

The last of these runs then stopped at the testbench's time-out with every queue empty, because at 1% of the line rate it had generated only 204 of its 300 frames per link.

.. list-table:: Out of context: yosys synth_ecp5 -nowidelut, nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router router2 --freq 111
   :header-rows: 1

   * - Figure
     - Result
     - Budget
   * - LUT4 (logic and carry)
     - 4,317 (3,045 and 636 CCU2C), 4,785 TRELLIS_COMB after packing
     - 5,000
   * - flip-flops
     - 2,637
     -
   * - DP16KD
     - 9
     - 14

.. list-table:: clk_q Fmax out of context, same flow
   :header-rows: 1

   * - Seed
     - Earlier RTL (MHz)
     - Final RTL (MHz)
     - Worst path of the final RTL
   * - 1
     - 92.6
     - 111.4
     - an RX stage entry through the write grant into the write side's free request, 8.98 ns, 1.65 ns logic
   * - 2
     - 87.8
     - 110.8
     - the write side's link choice through the grant into the link's cell count, 9.02 ns, 1.84 ns logic
   * - 3
     - 87.8
     - 116.6
     - the SRAM input register through the parity and header check into the read side's queue state, 8.57 ns, 1.48 ns logic
   * - 4
     - not run
     - 101.4
     - the link choice through the grant into the cell count, 9.86 ns
   * - 5
     - not run
     - 114.2
     - not recorded
   * - 6
     - not run
     - 104.6
     - the link choice through the grant into the cell count, 9.56 ns

Seeds 1, 3 and 5 reach 111 MHz. The earlier figures of this unit (120.1 to 121.2 MHz) were made with nextpnr's default placer and with wide LUTs, so they cannot be compared with these. On the earlier RTL with this flow the worst paths ran from the read side's drop and dequeue state into the pop decision and the read and write requests, like the path that limited clk_q in the full device (run record of full-device runs 9 to 11). On the final RTL every failing path runs through the write grant, which depends on the chosen link's request (no ready cell, a free request pending) and fans out to the RX stages, the cell counts and the SRAM command. We tried applying a link's own cell steps to its count one cycle late (the limit check adding the pending step), which gave 111.4, 101.3, 116.1, 114.1, 97.4 and 97.4 MHz on seeds 1 to 6, no better overall, and did not keep it. The next step would be a write request taken from registers.

Steps that brought the unit from 88 to 111 MHz, in the order made:

- chain requests from registers, prefetch inputs into flops, per-queue pf_valid and pf_commit flops, a registered and decoded dequeue
- the read side's slot request and the write-slot flag from flops
- the RX stage's entries written in turn instead of a main and a skid register, so the write side's ready no longer enables 72 data flops
- the write side's SRAM address and data worked out before the grant, its cell count picked by and-or after the adders, frame lengths per link ahead of the link choice, counter events registered

The NPT could fit six DP16KD as 2K x 9 and 4K x 4 blocks. We tried that on the earlier RTL, and the four-way output mux it puts behind the EBRs left two of four seeds at 108 and 109 MHz, so the table stays in seven blocks.

The unit alone does not see the paths that come in from its neighbours, because the out-of-context flow does not time its ports. ``make qm-rx-synth`` therefore times it with its three RX FIFOs and six prefetch FIFOs, all reset from copies of one clk_q reset as in the top level (``tb/qm/ooc_qm_rx.sv``), and fails below 111 MHz on clk_q. ``QM_RX_SEED`` picks the seed. It now uses the same flow as ``make qm-synth``. On the final RTL it gives 109.0, 103.2 and 103.4 MHz on seeds 1 to 3, so it fails. Every worst path lies inside the queue manager and runs through the write grant or the read side's next transfer state (seed 1: an RX stage register through the grant and a free request into the cell count and ``pause_req``, 9.17 ns with 1.84 ns of logic). None crosses a port between the unit and a FIFO. Seeds 4 to 8 were not run.

.. list-table:: clk_q Fmax with the RX and prefetch FIFOs, earlier RTL and flow (default placer, wide LUTs), seeds 1 to 8
   :header-rows: 1

   * - RTL
     - Fmax (MHz)
   * - before, with ``wr_rst`` in the prefetch FIFO's port and the stop and dequeue taken from it directly
     - 99.1, 105.3, 103.1, 102.7, 99.4, 102.7, 107.5, 98.0
   * - write port from flops alone, stop and dequeue as before
     - 105.3, 99.9, 104.9, 104.2 (seeds 1 to 4)
   * - stop and dequeue registered as well
     - 109.9, 112.3, 110.4, 106.8, 114.4, 113.3, 114.6, 114.7

In the first row the worst path of seeds 3 and 4 ran from a link's reset copy through the prefetch FIFO's port and the read side's stop into the next-head registers. In the second row that of seeds 1, 3 and 4 ran from the FIFO's ``wr_space`` flop through the stop into the chain read and the NPT address. In the third, no path from a prefetch FIFO port reached past a register.

Whole-design synthesis (``make synth``) of this RTL passes with 32,903 LUT4, 6,056 CCU2C, 27,521 flip-flops and 69 DP16KD (full-device run 10: 32,927, 6,040, 27,445 and 69). No full-device place and route has been run with it.

In the top-level testbench the scenarios ``header_corruption``, ``stalls`` and ``R8`` (65-byte frames at 90% load) pass with this RTL. In ``header_corruption`` one header read was corrupted, the frame was dropped and counted on link 0 alone (header drops 1, 0, 0), ``QM_FREE_CELLS`` read 8191 after the drain and 45 of 45 checks passed. ``R8`` delivered 1317, 1324 and 1319 frames intact, none missing. The other top-level scenarios were not run.

Faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~

Three faults of the RTL outside the lists were found by the testbenches, not by the model.

- The space check of a prefetch FIFO was registered with the length of the previous frame, so a frame could start with too little room. A word was refused in mid-frame, the transfer was cut and sent again behind its own first words (``stalls``, data errors on queue 5). The check now counts only from the second cycle with the header, and the testbench fails on any write into a full prefetch FIFO.
- A link reset of a few cycles could end before the link got a write slot, and the partial frame was then continued with the words of the next frame (``resets``, a frame with the wrong descriptor). The reset is now held until the abort is done.
- A header that came back merged with another word, or with two bits of one byte flipped, kept good parity and was taken. Its length released the wrong number of cells and cross-linked the lists (``headers`` on the earlier RTL, with the check that a frame with a bad header is not written turned off: 2.7 million compare errors, one queue sending frames with no frame expected). The frame cell table and the header check fix it.

One fault of the testbench was found too. It took a frame as enqueued when its last word left the RX FIFO model, but the write side decides up to two words later, behind the RX stage. A frame dropped at the limit on its last word (for example 511 bytes, whose last word needs a new cell) was still expected, and the next frame was taken as the dropped one. ``mixed`` with another seed failed with a wrong descriptor on queue 5 on the earlier RTL too. The testbench now follows every word through the stage.

Open points
~~~~~~~~~~~

- The header retries are checked by the ``stuck_*`` cases of ``make qm-test`` and the top-level ``stuck_header`` scenario (:doc:`verification`, "Stuck header bit"). The descriptor-pipeline model holds the header path with a retry bound of two (:doc:`tunnel_model`).
- ``QM_FREE_CELLS`` is 8191 less the cells that the links hold, not a count of the free list, so a cell lost from the free list does not show in it. The stuck-header cases read the free list's own count inside the unit for that reason.
- Under load, the worst wait before a dropped frame's walk starts and the worst wait of another queue are not given here. The bench derives its own bounds (:doc:`verification`).
- A corrupted header that keeps its first cell, link, class, free bits and cell count is taken with a wrong length. The frame's own words are then sent wrong and the far end's FCS check discards it. The testbench does not make such corruptions and counts them only.
- Frames longer than 2047 bytes are not handled, because the length field has 11 bits.
- The counters have no clear, ``cnt_cells_used`` lags a sent frame by three cycles, and the event counters lag by one cycle.
- The free list hands out a released cell only after every cell ahead of it, and 8191 cells are usable. ``QM_FREE_CELLS`` reads 8191 after reset (:doc:`interface`).
- Out of context three of six seeds stay below 111 MHz (101.4 to 110.8 MHz), and with the FIFOs seeds 1 to 3 reach 103.2 to 109.0 MHz. The limit is the write grant inside the unit, not a boundary. No full-device place and route has been run since the registered stop and dequeue.
- The boundary rule of "Unit boundary" was checked by reading the RTL and the unit's ports, not by a tool.
- The testbench has not been run under Icarus, and line coverage has not been measured.
