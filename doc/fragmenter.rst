Fragmenter, video merger and hub link controller
================================================

``fragmenter_merger`` holds the downstream half of one link's tunnel at the hub. It reads Ethernet frames from two prefetch FIFOs (express and bulk), cuts them into fragments, reserves credits for them, and writes the fragments and the hub's control messages into the blank words of the delayed SoC video. It also runs the hub link controller of :doc:`tunnel`. Everything runs in clk_pix except the prefetch FIFO write ports, which the queue manager drives in clk_q. There is one instance per link.

The RTL is ``rtl/frag/fragmenter_merger.sv`` and ``rtl/frag/frag_prefetch.sv`` (one FIFO, its descriptor register and its byte buffer). We wrote it to produce the same words as the sender of ``HubEnd`` in the C++ model (:doc:`cmodel`) clock for clock, given the same video, lookahead, frames and received messages.

Ports
-----

The ports are those of :doc:`units`, section "Fragmenter and video merger", with three more: ``rx_in_reset`` in and ``link_new_epoch`` out for the separator (:doc:`separator`), and ``flush_request`` in from the register block. Arrays are packed and indexed by class. The parameter ``CLASSES`` is 2. Bodies name a third class with 255 (retired and last EOF), as the model does.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - pf_valid, pf_data, pf_ready, pf_commit, pf_free, pf_in_reset
     - in, in, out, in, out, out
     - [CLASSES] x (1, 36, 1, 1, 11, 1)
     - write ports of the two ``cdc_frame_fifo`` (36 bits, 1024 words) behind a register slice, clk_q. ``pf_ready`` is high while the FIFO had three free words a cycle earlier, and ``pf_free`` is the FIFO's free count less four (section "Prefetch and bytes"). ``wr_discard`` is tied low.
   * - video_rgb, video_hs, video_vs, video_de, video_gap_left
     - in
     - 24, 1, 1, 1, 6
     - delayed video and the words left before the next line start. Values above 40 are taken as 40.
   * - ser_rgb, ser_hs, ser_vs, ser_de
     - out
     - 24, 1, 1, 1
     - merged video, 2 clk_pix after the input, from flops
   * - rx_msg_valid, rx_msg
     - in
     - 1, 48
     - upstream messages, format below
   * - rx_in_reset
     - in
     - 1
     - the separator's message FIFO is restarting. Its rise is a flush cause, because it follows a pclk_cam reset.
   * - up_retired, up_held_count, up_grant, up_valid, up_epoch, up_seen
     - in
     - [CLASSES] x 8, 16, 7, 1, 2, [CLASSES] x 8
     - upstream credit state of the reassembler and the epoch it belongs to. A state is current on an edge with up_valid high and up_epoch equal to the controller's epoch, except the edge that starts the epoch (rules below). In the top up_epoch is the controller's own link_epoch and the others are tied to 255, 0, 72, 1 and 255 until the reassembler exists.
   * - link_usable, flush_cause
     - in
     - 1, 1
     - from the supervisor. A fall of link_usable is a flush cause by itself.
   * - flush_request
     - in
     - 1
     - host flush from the register block, a flush cause like ``flush_cause``. It has its own port so that the two sources meet after the input flops.
   * - link_state, link_epoch
     - out
     - 2, 2
     - 0 DOWN, 1 LEARN, 2 RESYNC, 3 RUN, and the epoch
   * - link_new_epoch
     - out
     - 1
     - one-cycle pulse on the cycle after every new epoch and after the release of rst_pix, for the separator's sequence state
   * - count_*
     - out
     - 32 each, or [CLASSES] x 32
     - counters, table below

Received message format
-----------------------

The separator sends a header-seen word, with bit 43 set, for the first valid header of each gap, and one word for every credit or resync message whose body CRC is good, with bit 43 clear. The unit reads the header-seen word in LEARN and ignores it otherwise. Data and probe bodies are not sent.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - type (0 data, 1 credit, 2 probe, 3 resync)
   * - 45:44
     - epoch of the module's header
   * - 43
     - valid header seen. Only the type and epoch are meaningful.
   * - 42:40
     - zero
   * - 39:0
     - body bytes 0 to 4, byte 0 in bits 39:32

The port has no ready and takes a word on every edge. The separator produces at most one word per four camera clocks.

Pipeline
--------

Word n of the delayed video and its ``video_gap_left`` are sampled on edge n into the input flops, as they come from the display receiver. The merger decides for word n during the following cycle, and edge n + 1 loads the merged word into ``ser_rgb``. Active words, HS, VS and DE pass through both registers unchanged, so the merged video is 2 clk_pix after the input, the budget given in :doc:`spec`.

In the decision cycle the unit forms from the input flops the line start (DE or HS rising against the previous word), whether a control message fits (4 words), whether a data fragment fits (3 words), and the payload bytes that fit, 3 x (w - 2) with w the capped gap. Each class keeps the gap words that its frame, or the rest of its started frame, needs in one fragment: two header words and one payload word for every three bytes. Whether the rest fits is then a six-bit compare with the gap, and a fragment that fills the gap takes exactly w - 2 payload words from that count.

A decision is taken on every blank word with no fragment on the wire. The first word of a fragment is the decision's own word. The header's second word, with the hcrc, is computed from the registered header on the next blank word, and the payload or body words follow one per blank word. A line start inside a fragment cannot happen, because the fragment was sized from ``video_gap_left``.

The decision is kept short as follows.

- The state part of each message condition (request due, credit message due, probe due, link in RUN) is registered a cycle ahead from the next state, as plan flags. The decision combines them with the word's line start and gap.
- The fragment registers load, on every word without a fragment, the fragment that would start on it: the control message that is due, else the first class that holds an admitted frame or can admit one. The start itself only sets ``busy``.
- The word of a fragment on the wire is formed from registers alone. The start is the last select in front of ``ser_rgb``, between the first word of the new fragment and the word from registers (video, fragment word or idle).

The start cannot be a flop of its own. The start for word n depends on the DE and gap of word n, which enter the unit on edge n, and the merged word n must be in ``ser_rgb`` on edge n + 1 to keep the 48 clk_pix of :doc:`spec`. A registered start needs the DE and gap of word n a cycle ahead of its video. The display receiver cannot give them without a change of its own. Its line start flags reach 40 words past the delayed word only from its newest word, so a delay line one clock shorter (L = 39) would also shorten the lookahead and cap fragments at 39 words, which changes the figures of :doc:`tunnel`. Dropping the serializer port's own register would also give the clock back, but that register belongs to the serializer port. We kept the delay line, the lookahead and the serializer port as they are and left the start as the single late select described above.

.. list-table:: When an input takes effect
   :header-rows: 1

   * - Input
     - Sampled on
     - Applied on
     - First decision that sees it
   * - up_retired, up_held_count (a current state)
     - edge e
     - edge e
     - the word sampled on edge e
   * - up_grant, up_seen (the first current state of an epoch)
     - edge e, at least one edge after the epoch started
     - edge e
     - the requests of that epoch, from the word sampled on edge e
   * - flush_cause, flush_request, link_usable
     - edge e
     - edge e + 1
     - the word sampled on edge e + 1
   * - rise of rx_in_reset (a flush cause in RUN; in RESYNC the controller goes to LEARN, and in DOWN it leaves DOWN through LEARN, because the reassembler lost the frames that the grant of the coming request left out)
     - edge e
     - edge e + 2
     - the word sampled on edge e + 2
   * - rx_msg
     - edge e
     - edge e + 2
     - the word sampled on edge e + 2
   * - prefetch FIFO restart
     - the edge ending the first cycle of ``rd_in_reset``
     - the next edge
     - the word sampled on that edge

A message takes one cycle more than a flush because its ledger entry is read from block RAM on the way (below). The rise of ``rx_in_reset`` takes one cycle more because it is found between two input flops. Within one edge the merger decision counts first and the event after it, which is the order in which the model takes a word and then a message.

Prefetch and bytes
------------------

Each class has a ``cdc_frame_fifo`` of 1024 words of 36 bits, which maps to two DP16KD. The queue manager's word, commit and valid enter a register slice in clk_q, and the slice writes the FIFO on the next edge if ``pf_ready`` was high when the word was offered. The FIFO's free count is itself a cycle old, so ``pf_ready`` asks for three free words, which keeps every word it accepts. ``pf_free`` is the count less four. The queue manager starts a frame only when ``pf_free`` covers it (:doc:`queue_manager`), and with the four words held back ``pf_ready`` stays high through every frame that it starts. The two flops follow a restart one clk_q edge after ``pf_in_reset``, so ``pf_ready`` is still high in the first cycle of a restart and still low in the first cycle after it. A word offered in that first cycle, and a word in the slice when a restart closes the FIFO, is dropped with the rest of the FIFO. :doc:`queue_manager` ("Reading frames") gives what this means for the queue manager's stop and dequeue.

The reader takes the descriptor into a register (length, and the frame's credits ceil(length / 64)). Two cycles later it holds the frame's gap words, 2 + ceil(length / 3). The division splits the length into 64a + b, so that (length + 2) / 3 = 21a + (a + b + 2) / 3, and splits the small quotient once more into fours. A pulled data word waits one cycle in a stage register and then enters a 16-byte circular buffer, which keeps the FIFO's read handshake out of the buffer's write enables. The reader pulls whenever the buffer and the stage hold 12 bytes or fewer. All four bytes of a word are written, also past the end of the frame, because four slots are free at every write. A payload word takes three bytes from the buffer, and the last word of a fragment takes one to three and is padded with zero. ``rd_release`` is held high, so space returns as soon as a word is read, because a frame is never read twice. The SRAM parity bits 35:32 of each word are not used here, because the queue manager checks them on its read.

A frame becomes ready for admission in the cycle after its buffer holds six bytes or the whole frame, at the earliest four edges after its descriptor. It stays ready until its EOF fragment has taken its last byte or until it is dropped. The pull decision only looks at registers, which keeps the emitter out of the FIFO read path, and the threshold of 12 leaves at least three bytes for every payload word. Once the descriptor is visible the whole frame has been committed, and the rest of it becomes visible at one word per clk_q. The reader takes at most 0.75 words per clk_pix (55.7 Mwords/s), below the 83.3 MHz of clk_q, so a fragment never waits for its payload. A cycle count of the pull rule alone, outside the RTL, gives at least seven bytes in the buffer with a word every clk_pix and three bytes taken on every clk_pix, and five when a word arrives on three clk_pix of four. ``count_underrun`` counts payload words that found the buffer short. It must stay zero.

Merger order
------------

At each decision the first of these that applies starts:

#. A resync request, in RESYNC once the grant is taken, if none has been sent since the last line start, piece boundary or new epoch, and 4 words fit.
#. A credit message, in RESYNC or RUN, when the body differs from the last one sent or eight line starts or piece boundaries have passed since then, and 4 words fit.
#. A probe, in RUN, when the oldest ledger entry is at least 5940 clk_pix old (80 us) and 5940 clk_pix have passed since the last probe, and 4 words fit.
#. A data fragment of class 0, then class 1, in RUN.
#. Otherwise the idle word, all zero.

For data, a class with a ready frame that is not yet admitted is admitted if the credits cover it, even when its first fragment does not fit. If class 0 does not start, class 1 is tried next with the credits left. To keep this off the critical path the unit compares the credit count with every sum of needs that the earlier classes can take in the same word and selects the compare. The sums are registered a cycle ahead, which is exact because a frame becomes ready at the earliest four edges after its descriptor (and its need) is loaded. Each compare adds the credit count and the credits returned a cycle earlier in carry-save form, so one carry chain is left. It is taken over nine bits and not modulo 256, which differs only above 255 credits. In a word with a data start every earlier class could neither start nor admit, so the start is the first class that holds an admitted frame or can admit one with no earlier admission. Each class forms its own data header from registers, and the decision only selects a header. An admitted class starts a fragment if at least three words fit. The fragment carries min(bytes left, 3 x (w - 2)) bytes, so at most 114, and sets eof when that is the rest of the frame.

The line-start counter, the "resync sent in this gap" flag and the probe timer follow the model exactly. A line start counts on the word where DE or HS rises, before that word's decision, and a piece boundary (below) counts in the same way. A new epoch clears the flag, so the first request of an epoch goes in the first free slot after its grant, also in a gap that never ends.

Long gaps
---------

A display whose DE, HS and VS never change gives one endless gap. The unit cuts it into pieces of 4,096 words, as :doc:`tunnel` requires in "Words and gaps". A 12-bit counter holds the words since the last line start or piece boundary, and the word that would take it to 4,096 is the next boundary, where it starts again from zero.

- The words at counts 4,016 to 4,095 are the quiet run. Their gap is forced to zero as it enters ``s1_gap``, so no message or fragment starts there. A fragment started at count 4,015 ends at 4,054, so at least 41 idle words come before every boundary, and a far end that dropped a bad header parses again at the boundary.
- The forcing must know whether the entering word starts a line, and that word is not yet in the input flops. The lookahead of the word in front of it tells, because a ``video_gap_left`` of 1 means that the next word starts a line. An unforced copy of the gap (``s1_gap_ahead``) keeps this value through the quiet run. A line start inside the quiet run, which only happens when the video resumes, is then free like any other.
- A boundary is known a cycle ahead, so the plan flags fold its line-start terms into their terms for any word. The start decision therefore sees no new signal, and the only new logic on the video path is the zero select in front of ``s1_gap``.

Every line of a supported raster is far shorter than 4,016 words, so a running display never reaches the quiet run.

Ledger and credits
------------------

Each class has its own ledger. Entries are the frames from ``oldest`` to ``next_frame - 1``, at most 72 per class because every frame needs at least one credit, so a block RAM indexed by the low seven bits of the frame number holds them. An entry stores the class's cumulative reserved credits before the frame (modulo 256) and the frame's admission time (24 bits of a clk_pix counter).

- An admission writes the entry of ``next_frame``, adds the frame's credits to the cumulative count and subtracts them from the credit count.
- A credit message releases every entry of a class at or before its retired number with one read: the entry after the retired frame holds the cumulative count of everything before it, and the difference from the released count so far is the credits to return. A retired number at or past the newest entry releases the whole class, as the model does.
- Frame f is kept at address f - 1, so the retired number in ``rx_msg`` addresses the entry after the retired frame with no adder in front of the RAM's address register. The RAM output is registered, which is why a message takes two edges. An entry written on either of those two edges is taken from a copy of the write.
- Both differences of a release (the entry's count or the whole class, less the released count) are formed from registers, and the release flags only select them. The held-count step and the class terms are added in carry-save form.
- The credit count is 8 bits and modulo 256. The held-frame return adds the low byte of (count - last count) to it, which equals the model's 16-bit difference as long as credits stay in 0 to 72.
- Credits returned by a message wait one cycle in a separate register and are added in front of the admission compare, so the next decision sees them as the model does.
- The probe age is kept per class as a registered flag, computed from the head entry's admission time. It is cleared when the class empties or gets a new head, and set 5940 clk_pix after the head's admission. The time wraps after 2^24 clk_pix (226 ms), so a head older than that can look young again for up to 80 us.

Link controller
---------------

The controller follows :doc:`tunnel` and the changes in :doc:`tunnel_model`. In LEARN the hub sends idle words only.

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - Leaves on
   * - DOWN
     - idle words
     - link_usable high: to LEARN if the state was lost, else RESYNC
   * - LEARN
     - idle words
     - any rx_msg word (header-only or full) with epoch Em: epoch Em + 1, new epoch, to RESYNC
   * - RESYNC
     - a request (epoch, grant, last frames seen) in the first free slot once the grant is taken, then in the first slot of every later gap or piece, and credit messages
     - acknowledge of its epoch: frames lost at the flush counted, credits = grant of the acknowledge, to RUN. Flush request of its epoch: the epoch advances, stays in RESYNC.
   * - RUN
     - data, credit messages, probes
     - a flush cause (flush_cause, a prefetch restart, a restart of the message FIFO, a flush request of its epoch): the epoch advances, to RESYNC. link_usable low: the epoch advances, to DOWN.

Any state but DOWN goes to DOWN when link_usable is low. A flush cause outside RUN changes nothing here, because the partial frames it drops are on the receiving side. Messages are ignored in DOWN. Credit messages are applied only in RUN and only with the current epoch. Non-resync messages of another epoch are counted as stale.

An epoch advance in RUN abandons the frame in progress of each class (counted in ``count_abandoned``), lets the fragment on the wire finish, and then drops the rest of that frame from the FIFO. A frame admitted but not started stays in its FIFO and is admitted again in the new epoch. The new epoch clears the ledger, the credits, the held count seen, the frame and sequence numbers, and sets the last EOF numbers to 255 and the probe timer to expired.

The grant and the last frames seen come from the reassembler's state of the new epoch:

- A new epoch clears the grant-taken flag and sets the registered retired numbers to 255 and the held count to 0. The edge that starts the epoch ignores the up_* inputs, so only a state seen after the controller entered the epoch can count.
- The first current state after that sets the grant from ``up_grant`` and the request's bytes 2 to 1 + CLASSES from ``up_seen``. Both stay fixed until the next new epoch. No request is sent before it.
- Every current state sets the retired numbers and the held count of the credit messages. Until the first one the credit messages carry 255 and 0, the values at the start of an epoch.

This is what the reassembler's ``up_epoch`` is for (:doc:`reassembler`, section "Epochs and held frames"). A state of the old epoch can still arrive through the crossing after the flush, and its grant does not leave out the frames that the new epoch finds held.

Frames lost at a flush are counted as :doc:`tunnel` describes in "Counting dropped frames". Each class keeps ``last_started``, the number of the last frame whose first fragment it started, and it is kept through RESYNC. At the acknowledge that moves RESYNC to RUN the controller counts (last_started - named) modulo 256 frames into ``count_lost_at_flush``, where ``named`` is byte 2 + c of the acknowledge, when that difference is 1 to 127. ``last_started`` returns to 255 at that acknowledge, in LEARN and at a flush in RESYNC.

A flag says whether ``last_started`` belongs to an epoch that ran. An advance from RUN sets it, and an advance from RESYNC, LEARN, the acknowledge and ``rst_pix`` clear it. Nothing is counted without it. The number 255 alone would not do this, because after a reset the module names the last frame it saw of its old epoch, and a number of 128 to 254 there would count frames that the module did receive.

.. list-table:: Counters
   :header-rows: 1

   * - Counter
     - Counts
   * - count_fragments
     - data fragments started
   * - count_frames[c]
     - EOF fragments started
   * - count_abandoned[c]
     - frames in progress dropped by an epoch advance
   * - count_lost_at_flush[c]
     - frames started in an epoch that a flush ended and never seen by the module, counted at the acknowledge
   * - count_credit, count_probe, count_resync
     - control messages started
   * - count_flushes
     - epoch advances from RUN or by a flush request
   * - count_resyncs
     - acknowledges taken
   * - count_stale
     - credit, probe or data messages of another epoch
   * - count_underrun
     - payload words short of bytes (zero in every run)

Counters step one cycle after their event.

Unit boundaries
---------------

Every input from another unit enters a flop of this unit before any logic, and every output leaves a flop, so a wire between units has a whole cycle. The table names the flop on each side. Where the far side is not a flop, the table says so. That side belongs to the other unit.

.. list-table::
   :header-rows: 1

   * - Signals
     - Far side
     - This unit
   * - video_rgb, video_hs, video_vs, video_de, video_gap_left
     - ``display_rx`` output registers
     - ``s1_rgb``, ``s1_hs``, ``s1_vs``, ``s1_de``, ``s1_gap``
   * - rx_msg, rx_msg_valid
     - separator's message FIFO read port (``cdc_word_fifo``). ``rd_data`` comes from its LUT RAM and ``rd_valid`` from a pointer compare, not from flops.
     - ``msg_p``, ``msg_valid_p``, and the ledger RAMs' address registers, which take the retired numbers of ``rx_msg`` unchanged
   * - rx_in_reset
     - the same FIFO's restart ``hold``, an OR of its restart flops
     - ``msg_reset_p``
   * - up_retired, up_held_count, up_grant, up_valid, up_epoch, up_seen
     - the clk_pix side of ``up_state_cross`` (``cdc_bus`` ``dst_data`` and ``dst_valid`` flops) in this unit's block of ``hub_top``. The pclk_cam side crosses into these flops with no logic.
     - used from those flops
   * - link_usable
     - ``usable_sync`` (``cdc_sync_bit``) output flop
     - ``usable_q``
   * - flush_cause
     - ``flush_cross`` (``cdc_pulse``) ``dst_pulse`` flop
     - ``flush_q``
   * - flush_request
     - register block ``flush_request`` flop
     - ``request_q``
   * - pf_valid, pf_data, pf_commit
     - queue manager read side. ``pf_valid`` and ``pf_commit`` are decoded from its output valid, queue and last flags, not flops.
     - ``slice_valid``, ``slice_data``, ``slice_commit`` of each ``frag_prefetch``
   * - pf_ready, pf_free
     - queue manager room, stop and dequeue registers
     - ``pf_ready`` and ``pf_free`` flops of each ``frag_prefetch``
   * - pf_in_reset
     - the same registers
     - ``wr_closed`` flop of each ``cdc_frame_fifo``
   * - ser_rgb, ser_hs, ser_vs, ser_de
     - ``ser_stage`` of the serializer port
     - ``ser_rgb``, ``ser_hs``, ``ser_vs``, ``ser_de``
   * - link_state, link_epoch, link_credits, count_*
     - register block read select
     - ``state``, ``epoch``, ``credits`` and counter flops
   * - link_new_epoch, link_state, link_epoch
     - link-state crossing of ``hub_top`` (generation bit and ``status_sent``), through a compare and an XOR in that block
     - ``link_new_epoch``, ``state``, ``epoch``

Resets
------

``rst_pix`` clears all tunnel state: the controller comes out in LEARN with epoch 0 (DOWN a cycle later if the link is not usable), the ledger and credits are empty and the counters are zero. The output registers go to zero, so a fragment on the wire is cut and the module fills its tail with the following words, as the protocol allows for a reset. Both prefetch FIFOs restart through their handshake, which drops every frame in them. Messages offered during the reset are not taken, and one offered on the first edge after the release is taken. :doc:`tunnel` requires the reset to last longer than a message takes to cross the link (a few gaps), so that nothing sent before it comes back after it. The unit does not stretch its reset, so the clk_pix reset source must provide that length.

``rst_q`` restarts both prefetch FIFOs. The reader registers the rise of ``rd_in_reset`` as a one-cycle restart pulse, which is a flush cause, and clears its frame state on the same edge as the flush, so the byte buffer still serves a fragment started in the cycle of the pulse. Every frame in the FIFO is lost, and the frame being sent is cut: a fragment already on the wire keeps its length and carries zero bytes in place of the lost ones, so the module's separator stays aligned and the frame fails its FCS or is dropped as partial. The write ports are closed while ``pf_in_reset`` is high.

Resources and timing
--------------------

``make -f mk/frag.mk frag-synth`` synthesizes the unit alone with ``synth_ecp5 -nowidelut`` and places and routes it out of context on the LFE5U-85F (CABGA756, grade 8) with the static placer and router2, as the full-device flow does, with clk_pix constrained to 99 MHz and clk_q to 111 MHz. It fails above 3,600 LUT4 or 6 DP16KD or below either clock target on seed 1. ``make -f mk/frag.mk frag-seeds`` synthesizes the same netlist, places it with seeds 1 to 4, three at a time, and prints the Fmax of each seed. It fails when a seed gives no report or when fewer than two seeds meet both targets.

The figures below compare the RTL before the boundary changes, the RTL of commit e1a7ecd with them, the RTL of commit f5ce177 with the pieces of a long gap, and that of dc68c8e with the credit compares kept, all from ``make -f mk/frag.mk frag-seeds`` with these settings. Earlier figures in this unit's history were made without ``-nowidelut`` and with the default placer, which gave 3,752 LUT4 and 717 PFUMX for the same RTL as the first column, so they do not compare with these.

.. list-table::
   :header-rows: 1

   * - Resource
     - Before
     - e1a7ecd
     - f5ce177
     - dc68c8e
   * - LUT4
     - 3,415
     - 3,523
     - 3,547
     - 3,556
   * - CCU2C
     - 639
     - 724
     - 735
     - 735
   * - TRELLIS_FF
     - 2,351
     - 2,539
     - 2,560
     - 2,560
   * - DP16KD
     - 6
     - 6
     - 6
     - 6 (4 for the FIFOs, 2 for the ledgers)
   * - TRELLIS_COMB in nextpnr
     - 5,065
     - 5,435
     - 5,489
     - 5,498

The LUT4 line is inside the 3,600 budget. Counted as nextpnr's TRELLIS_COMB, which takes a CCU2C as two cells, the unit is well over it in every column. Together the boundary flops, the write slices, the byte stage, the plan flags and the word counts add 188 flops, 108 LUT4 and 85 CCU2C. The piece counter, its flags and the unforced gap copy add 21 flops, 24 LUT4 and 11 CCU2C.

.. list-table::
   :header-rows: 1

   * - Seed
     - clk_pix before
     - clk_pix e1a7ecd
     - clk_pix f5ce177
     - clk_pix dc68c8e
     - clk_q dc68c8e
   * - 1
     - 98.5 MHz
     - 102.1 MHz
     - 101.4 MHz
     - 101.8 MHz
     - 191.8 MHz
   * - 2
     - 89.2 MHz
     - 100.6 MHz
     - 103.4 MHz
     - 95.1 MHz
     - 188.1 MHz
   * - 3
     - 85.1 MHz
     - 93.4 MHz
     - 103.7 MHz
     - 101.5 MHz
     - 195.4 MHz
   * - 4
     - 84.5 MHz
     - 99.5 MHz
     - 100.7 MHz
     - 102.3 MHz
     - 185.6 MHz

At e1a7ecd seeds 1, 2 and 4 meet 99 MHz and seed 3 does not. At f5ce177 every seed meets it, from 100.7 to 103.7 MHz. The pieces put no logic on the critical paths, so we read the better seed 3 as placement spread and not as a gain. At dc68c8e the four credit-body compares are kept as wires, so that the late start_credit and new_epoch only select among their results. Out of context seeds 1, 3 and 4 then meet 99 MHz and seed 2 gives 95.1 MHz, but in the full device the change raised clk_pix from 71.7 to 75.6 MHz to 78.5 to 81.9 MHz on the four seeds (runs 17 and 18 in the run records), so it is kept. No seed reaches the 115 MHz that the full device needs for margin. Every critical path is about three quarters routing (7.5 to 7.9 ns of 9.7 to 9.9 ns at f5ce177). They run from the credit compare, or from the word's flags through the message conditions, through the admission and the class start into the class registers (the fragment header and the last started frame), the credit count or ``ser_rgb``. The changes that gave the gain:

- the gap words per class, so that the fit compare is six bits wide and needs no multiply by three in the decision,
- the plan flags, the fragment registers loaded from the picked fragment, and the start as the last select before ``ser_rgb``,
- the credit compare and the release sum in carry-save form, with the release differences kept apart so that the late flags only select,
- the byte stage, the registered pull counts and the four-byte writes in the prefetch reader.

Verification
------------

``make -f mk/frag.mk frag-test`` lints the RTL with Verilator ``-Wall`` and elaborates it in Icarus, builds the Verilator testbench and runs every case in ``tests/cases/frag``. It ends with ``N passed, M failed``.

The testbench (``tb/frag``) is a C++ harness around a small wrapper. It links the C++ model's sources from ``cmodel/src`` and runs a ``HubEnd`` beside the RTL and a ``ModuleEnd`` as the far end. The clocks are 74.25 MHz for clk_pix, 111 MHz for clk_q and 41.58 MHz for the camera, on the model's tick grid.

- The raster is ``DisplayRaster`` with 160 x 14 total and 96 x 10 active, or 720p. ``video_gap_left`` and the model's lookahead are both the raster's words to the next line start, capped at 40.
- With ``+raster=idle`` the display is idle from the start, and with ``+display_stop=N`` the small raster stops at cycle N: all words are then zero with DE, HS and VS low, and the lookahead sees no line start past the stop. With ``+display_resume=N`` the display resumes after cycle N at an HS leading edge inside a quiet run, 41 words after the harness picks that word from the model's piece count, runs for 8,000 words and stops again, over and over.
- The model hub is built with ``piece_start_words = 2``, because the RTL counts the reset contents of its input flops and the word before the model's first, so both cut the same pieces.
- A writer stands in for the queue manager. It writes random frames with valid FCS and a descriptor into both FIFOs and commits each on its last word.
- The RTL's merged words go to the ``ModuleEnd``. Its camera words go to the model ``HubEnd`` and to a separator in the harness that builds ``rx_msg``. The camera side runs two clk_pix ahead, so a message is presented two edges before the model applies it.
- ``rx_in_reset`` is told to the model two words after it rises, as the RTL takes it (section "Pipeline"). ``flush_request`` is tied low, and host flushes come on ``flush_cause``.
- A frame is handed to the model ``HubEnd`` in the cycle that the RTL shows it ready (a probe of the reader). The model's prefetch rate is set high enough that the frame is whole in that cycle. This is the stated latency difference between the two: the model has no crossing or SRAM latency, so the harness follows the RTL.
- The upstream credit state is driven from the model hub's receiver, ``up_grant`` from the model's own grant and ``up_epoch`` from the model's epoch. Scheduled events (flush, lock loss, prefetch restart) are applied to the model before the RTL edge that takes them, so that these values are the model's values after the event. With ``+up_load`` the module also sends upstream frames, so the retired numbers change, the grant falls below 72 when frames are held at the hub, and the last frames seen in the requests are not 255.
- For ``+up_lag=N`` words after each new epoch the harness drives a state of the epoch before, with retired numbers, held count, grant and last frames seen that all differ from the model's. The model hub is built with ``up_state_clocks = N``, so it sends no request and keeps the start values in its credit messages for the same words. The default is 1, the least the RTL allows.
- Without lockstep (after the clk_pix reset) ``up_epoch`` follows the RTL's own ``link_epoch``, as in the top level.
- The model hub's receiver takes no camera words while it is DOWN. The stand-in separator does the same, so that both parse the first gap after DOWN alike.

Checks, on every cycle unless stated:

- Every merged blank word equals the ``HubEnd`` word for the same input.
- Active data, HS, VS and DE equal the input 2 clk_pix earlier.
- ``link_state`` and ``link_epoch`` equal the model's.
- Credits plus reserved credits are at most 72.
- Every frame the module delivers is one that was written, whole and in order per class.
- At least 41 idle words precede every piece boundary of the model's count.
- In RESYNC a request follows the last one, or the entry to RESYNC, within 4,096 + up_lag + 132 words.
- On a display stopped for at least 64 words, the first request of an epoch appears within up_lag + 130 words of the first cycle in RESYNC with that epoch. This is the grant, a fragment already on the wire and the quiet run. A tap that changes nothing reads the requests off the merged words.
- At the end, the counters equal the model's (``count_lost_at_flush`` included), ``link_new_epoch`` has pulsed once per new epoch and once after the reset, the module saw no buffer overrun (and no header, body or sequence error where nothing was broken on purpose), the link is in RUN with 72 credits and an empty ledger, frames were delivered after the directed event, and ``count_underrun`` is zero.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - What it does
     - Result
   * - basic_small
     - both classes, random sizes, upstream traffic, 400,000 clocks
     - pass, lockstep
   * - basic_720p
     - one 720p frame (1,300,000 clocks) with upstream traffic
     - pass, lockstep
   * - short_frames
     - frames of 64 to 200 bytes
     - pass, lockstep
   * - window_full
     - 64-byte frames while the module's port is paused for 1.5 ms, so the window fills
     - pass, lockstep
   * - header_pattern
     - the SoC's blank data is a valid credit header, which the idle word must replace
     - pass, lockstep
   * - lost_credit
     - frames held at a paused module during a flush, so the grant is below 72. The first credit message carrying a held return is lost by a header error, and the next one restores the count.
     - pass, lockstep, credits 0 on entering RUN
   * - resync_grant
     - the same without the loss
     - pass, lockstep, credits 5 on entering RUN
   * - lost_ack
     - the same, with every acknowledge lost by its body CRC until after the held frames have left, so their credit messages reach the hub in RESYNC
     - pass, lockstep
   * - lost_eof
     - class 0 stops, and the EOF fragment of its last frame is lost while class 1 flows. A probe must follow within 11,880 clocks (160 us) and return the credits.
     - pass, lockstep
   * - lost_bulk_eof
     - the same with the classes swapped, as in the top-level run: bulk stops and express flows
     - pass, lockstep
   * - lock_loss
     - link_usable low for 3000 clocks with a flush_cause pulse
     - pass, lockstep
   * - clkq_reset
     - rst_q while a data fragment of a started frame is on the wire
     - pass, lockstep except the payload words after the restart, which must be zero
   * - learn_reset
     - rst_pix while a data fragment of a started frame is on the wire, and a header-only message on the first edge after the release
     - pass, far-end checks only after the reset
   * - module_flush
     - the module takes a flush cause of its own and sends flush requests in RUN
     - pass, lockstep
   * - msg_fifo_reset
     - rx_in_reset high for 20 clocks in RUN
     - pass, lockstep
   * - messages_twice
     - as lost_credit, with every credit message offered again on the next edge, which must change nothing
     - pass, lockstep
   * - mixed_events, mixed_short_frames, mixed_720p
     - a random event every 40,000 clocks (flush_cause, module flush, lock loss, pause, rst_q) with upstream traffic
     - pass, lockstep
   * - grant_gate
     - as mixed_events with ``+up_lag=37``: after each new epoch a state of the epoch before, with other values, is offered for 37 words
     - pass, lockstep, 10 flushes
   * - lost_at_flush
     - the header of the next first fragment is lost at the module and flush_cause follows two words later, so none of that frame reaches the module
     - pass, lockstep, one class 0 frame counted lost at the flush by both
   * - resync_flush
     - at cycle 50,000 a flush, every acknowledge lost, and once the module has adopted the new epoch a flush of its own, so the hub advances again in RESYNC and must count nothing at the acknowledge that follows
     - pass, lockstep, nothing counted
   * - idle_power_up
     - power-up on an idle display, 300,000 clocks with upstream traffic. The module's flush request of the epoch that LEARN gave moves the hub to epoch 2 inside the endless gap.
     - pass, lockstep, first requests of epochs 1 and 2 checked, 73 boundaries
   * - idle_mixed
     - as mixed_events on an idle display
     - pass, lockstep, 11 flushes, 146 boundaries
   * - display_stop
     - the display stops at cycle 60,000, and at cycle 120,000 a flush with every acknowledge lost for three pieces (12,288 words)
     - pass, lockstep, 4 requests while the acknowledges were lost, 83 boundaries
   * - idle_header_error
     - the display stops at cycle 60,000, and from cycle 100,000 the far end loses the header of the next data fragment
     - pass, lockstep, far end parsing again 462 words after the error
   * - display_resume
     - the display stops at cycle 60,000 and resumes from cycle 100,000 at HS leading edges inside quiet runs
     - pass, lockstep, 16 resumes, 9 with a fragment started on the resume word

Lockstep was reached in every case except after the clk_pix reset. ``HubEnd::reset_tunnel_state`` keeps its frame queue and its line counter, while the RTL loses both, so after that reset the case checks only the far end, the state right after the reset (LEARN, then RESYNC with the module's epoch plus one), the final state, and that the RTL counted no frame lost at a flush, because it lost its started numbers in the reset.

``make -j3 -f mk/frag.mk frag-mutants`` plants each fault of ``tests/cases/frag/mutants.txt`` in a copy of the RTL and requires the named case to fail. The edits of eleven faults were rewritten for lines that the boundary changes rewrote, with the same fault: admission without a credit check (now in the admission and in the data start), no probe, probe ahead of the credit message, one word too many fits (now in the byte count, the payload words and both fit compares), ledger read one entry off, prefetch restart and message FIFO restart not flush causes, a word pulled on the edge of a drop, bulk probe age ignored, grant taken from another epoch, and request before the grant. Four faults were added for the new logic: a write slice that accepts with one free word, a credit refresh one line early, a data start that ignores the credits, and a byte stage that pulls past the buffer. Eight faults cover the pieces: the request flag kept through a new epoch, no quiet run, a quiet run one word short, a boundary that is no line start for the request, for the credit refresh or for the line counter, a boundary one word late, and a quiet run that ignores a line start on the entering word. All 34 were caught in the run of commit 0ae729e.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - First failure
   * - hcrc and body CRC initial value 0x00
     - basic_small
     - merged word differs at cycle 151 (RESYNC)
   * - held count taken as a plain count
     - lost_credit
     - merged word differs at cycle 185742 (RUN)
   * - no probe
     - lost_eof
     - merged word differs at cycle 17263 (RUN)
   * - credit messages applied in RESYNC
     - lost_ack
     - merged word differs at cycle 189799 (RUN)
   * - probe ahead of the credit message
     - mixed_events
     - merged word differs at cycle 401857 (RUN)
   * - one word too many fits before a line start
     - basic_small
     - merged word differs at cycle 418 (RUN)
   * - admission without a credit check
     - window_full
     - merged word differs at cycle 15555 (RUN)
   * - ledger read one entry off
     - basic_small
     - window exceeded at cycle 2941 (credits 45 plus 64 reserved)
   * - prefetch restart not a flush cause
     - clkq_reset
     - state differs from the model at cycle 133382
   * - SoC blank data passed through
     - header_pattern
     - merged word differs at cycle 97 (LEARN)
   * - held count of a message in msg_q not forwarded to the next
     - messages_twice
     - window exceeded at cycle 187014 (credits 65 plus 24 reserved)
   * - a word pulled on the edge of a drop not counted
     - module_flush
     - merged word differs at cycle 133539 (RUN)
   * - grant fixed at 72
     - mixed_short_frames
     - merged word differs at cycle 183008 (RESYNC)
   * - restart of the message FIFO not a flush cause
     - msg_fifo_reset
     - state differs from the model at cycle 133336
   * - no new-epoch pulse after the reset
     - basic_small
     - pulse count (2 new-epoch pulses for 1 flushes and 1 exits from LEARN)
   * - probe age of the bulk ledger ignored
     - lost_bulk_eof
     - merged word differs at cycle 17263 (RUN)
   * - grant and state taken from a state of another epoch
     - grant_gate
     - merged word differs at cycle 150 (RESYNC)
   * - request sent before the grant is taken
     - grant_gate
     - merged word differs at cycle 149 (RESYNC)
   * - 255 in the request's last-frame-seen bytes
     - mixed_events
     - merged word differs at cycle 20024 (RESYNC)
   * - frames lost counted without the acknowledge's named number
     - lost_at_flush
     - lost-at-a-flush counters differ from the model
   * - frames lost counted at every acknowledge
     - learn_reset
     - 68 + 0 frames counted lost at the flush after the reset
   * - started numbers kept through a flush in RESYNC
     - resync_flush
     - lost-at-a-flush counters differ from the model
   * - write slice accepts with one free word
     - window_full
     - merged word differs at cycle 5384 (RUN)
   * - credit refresh one line early
     - basic_small
     - merged word differs at cycle 585 (RUN)
   * - data start ignores the credits
     - window_full
     - merged word differs at cycle 15555 (RUN)
   * - byte stage pulls past the buffer
     - basic_small
     - merged word differs at cycle 427 (RUN)
   * - request flag kept through a new epoch
     - idle_power_up
     - merged word differs at cycle 171 (RESYNC)
   * - no quiet run
     - display_stop
     - merged word differs at cycle 63984 (RUN)
   * - quiet run one word short
     - display_stop
     - merged word differs at cycle 305625 (RUN)
   * - piece boundary not a line start for the request
     - display_stop
     - merged word differs at cycle 121385 (RESYNC)
   * - piece boundary not a line start for the credit refresh
     - idle_power_up
     - merged word differs at cycle 278535 (RUN)
   * - piece boundary not counted in the line counter
     - idle_power_up
     - merged word differs at cycle 278535 (RUN)
   * - piece boundary one word late
     - idle_power_up
     - merged word differs at cycle 278535 (RUN)
   * - quiet run ignores a line start on the entering word
     - display_resume
     - merged word differs at cycle 129385 (RUN)

The prefetch port has a testbench of its own, ``tb/frag/tb_prefetch_port.sv``, run with ``tb/frag/prefetch_port.sh`` from the top of the repository (Verilator). It drives one ``frag_prefetch`` from a model of the queue manager's read side as :doc:`queue_manager` describes it: the three port inputs into flops, the space check from the copy of ``pf_free``, the stop two cycles after a restart or a refused word, the dequeue two cycles after an accepted commit, and a stopped frame sent again after seven cycles. A reader takes up to three bytes a cycle like the merger and stalls at random, now and then for long enough to fill the FIFO. It checks that:

- ``pf_ready`` and ``pf_free`` are zero from the second cycle of every restart that is not a clk_q reset, and ``pf_ready`` is low while rst_q is asserted,
- every restart keeps ``pf_in_reset`` high for at least five cycles,
- no word is refused while ``pf_in_reset`` is low, which is the queue manager's first rule,
- every frame read is whole, has the length it was sent with and comes after the previous one, a frame goes missing only if a restart began after its commit was offered, and after the last restart every dequeued frame arrives.

Each case fails when it does not reach its counts of restarts, words and commits offered in the first cycle of a restart, stopped transfers and frames started with ``pf_free`` within 16 words of the frame.

.. list-table:: Port testbench cases (tests/cases/frag/prefetch_port)
   :header-rows: 1

   * - Case
     - Content
   * - restarts
     - 400,000 clk_q cycles, a clk_pix reset every 300 to 900 cycles with the writer busy, so that words and commits meet the first cycle of a restart
   * - fill
     - 400,000 cycles, a clk_pix reset every 10,000 to 30,000 cycles, long reader stalls, so that frames start with the FIFO nearly full
   * - q_resets
     - 200,000 cycles, clk_pix resets and, one in four, clk_q resets

The script also plants the faults of ``tests/cases/frag/prefetch_port/mutants.txt`` in copies of ``frag_prefetch.sv`` and fails unless the named case fails on each. A ``pf_ready`` one more edge late fails ``restarts`` (``pf_ready`` high in the second cycle, and frames lost with no restart after their commit, because a commit accepted there is dequeued), a ``pf_free`` that is not held at zero fails ``restarts``, a ``pf_free`` four above the free count and one without the margin of four both fail ``fill`` (words refused outside a restart and frames read torn), and a ``pf_ready`` set by rst_q, a wrong length and a reader that never pulls fail their cases. The restart length and the drain checks were seen to fail on inputs of the testbench (``+restart_cycles=100`` and ``+drain_cycles=0`` on ``restarts``). A margin of two, tried by hand, passes the cases, as the derivation in :doc:`queue_manager` ("Reading frames") gives. A ``pf_ready`` threshold of one free word is not caught here, because that derivation leaves at least five free words through every admitted frame. It is caught by ``window_full`` above.

Not covered:

- Back-to-back ``rx_msg`` words are only tested as a repeated credit message (messages_twice, mixed_short_frames). Retired numbers outside the ledger window are handled in the RTL but never occur in the runs.
- The 226 ms wrap of the probe age is not exercised.
- In this testbench the prefetch FIFOs are never filled, and the writer never stalls on ``pf_free``. The port testbench above fills them.
- The real separator's behaviour while the link is DOWN is its own. The testbench's stands in for the model's.
- Only Verilator runs the testbench. Icarus only elaborates the RTL.
- ``flush_request`` is tied low in the testbench. It joins the flush causes behind its own flop, as ``flush_cause`` does.
- The writer of the testbench follows ``pf_ready`` alone. The rule that ``pf_ready`` stays high through a frame that ``pf_free`` admitted is checked by the port testbench above against a model of the queue manager, and the top-level runs use the queue manager itself.
- ``up_valid`` is always high in the harness, so the gate is tested on the epoch tag and not on gaps between states.
- The frames lost at a flush are compared with the model and tested in three directed cases. A count after a module reset, or after a hub reset in RESYNC, is not exercised.
- The quiet run takes the line start of the entering word from the lookahead, which the testbench's rasters always give in agreement with the edges of DE and HS. A display receiver whose lookahead and edges disagree, for example around a realignment, is not exercised here.
- On a display without line starts a lost credit message returns only after eight pieces (442 us), because the boundary counts as one line start of the eight of the refresh. No case loses a credit message on such a display.
- The stopped displays of the testbench hold DE, HS and VS low. A display that stops with DE or HS held high is not run, although the counter does not depend on their level.
