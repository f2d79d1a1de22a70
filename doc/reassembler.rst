Upstream reassembler
====================

Each link has one ``reassembler`` behind its ``separator``. It rebuilds the module's frames per traffic class, checks the fragment sequence and the frame FCS, and hands clean frames to the MAC transmitter through one ``cdc_frame_fifo`` per class (pclk_cam_n to clk_eth). It keeps the retire state of :doc:`tunnel` and publishes the upstream credit state that the link controller sends back in credit and resync messages. Its counting follows ``vireo::Receiver`` of the C++ model (:doc:`cmodel`), and every drop reason below names the model's reason where the two differ.

The unit is parameterized by ``CLASSES`` (2, and 3 for the later change) and by ``WINDOW`` in credits (72, and 96 with three classes). Each class holds one partial frame, so the partial frames and the class count are the same parameter.

Buffer
------

The reassembly buffer of :doc:`tunnel` is the set of class FIFOs. A fragment's payload goes into its class FIFO as it arrives, uncommitted. A frame whose FCS is good at its last fragment is committed, and a frame that is dropped for any reason is discarded with ``wr_discard``, which rewinds the write pointer to the frame's first word. The partial frame of a class is therefore the uncommitted tail of its FIFO, and a complete frame waits in the FIFO until the MAC transmitter has read its last word and released it.

Each FIFO has 2048 words of 36 bits in four DP16KD. The window bounds what a class can hold: 72 credits of 64 bytes are at most 1,152 words, and 96 credits are 1,536, so one class can hold the whole window in every configuration. Frames are stored in the frame word format of :doc:`units` without a descriptor word, so the last word carries the byte count and the class.

The sender reserves a frame's credits before its first fragment, so with a correct sender the buffer never holds more than ``WINDOW`` credits. The unit still counts its own use (below) and drops a partial frame that would exceed the window, so a wrong sender cannot stall a FIFO with more uncommitted words than it holds.

Fragment input
--------------

The separator passes every good data header and the payload words behind it on the ports below. The parser and its judgement are those of :doc:`separator`, and a data header is passed whatever its epoch, with ``frag_current`` telling whether the epoch is the link's.

The unit takes ``link_epoch``, ``new_epoch`` and ``link_up`` through the separator's first register and one more, so an epoch change or a fall of ``link_up`` reaches it in the same cycle as the ``frag_*`` pulses that the separator derived from it. A cut in a cycle with a new epoch or with ``link_up`` low is a flush, and any other cut is a line start. While ``link_up`` is low every partial frame is dropped (flush), as the controller's flush does when it goes to DOWN.

Payload bytes are packed MSB first into the 12-bit words, so two words carry three bytes. The unit extracts one or two bytes per word, runs the CRC-32 of its class over them, and packs them four to a FIFO word. The word holding the latest four bytes is kept in a register until the next byte or the end of the frame arrives, because only then is it known whether it is the last word.

Frame rules
-----------

The rules are those of ``Receiver::data_fragment`` and are applied at the header of each current-epoch data fragment of class c, with ``next_seq``, ``next_frame`` and the partial frame of that class:

#. A fragment whose ``seq`` is not ``next_seq`` is a sequence break. ``next_seq`` becomes ``seq + 1`` in every case.
#. A fragment of the partial frame's number continues it, unless it is a break or carries sof. Then the partial frame is dropped (sequence) and the fragment is ignored.
#. Any other fragment first drops the partial frame (sequence). A ``frame`` before ``next_frame`` belongs to a frame already retired and is ignored. Otherwise every number from ``next_frame`` up to ``frame - 1`` is missing (counted and retired), and ``next_frame`` becomes ``frame + 1``. A fragment without sof is then dropped as a frame whose start was lost (sequence), and one with sof starts a new partial frame.
#. A frame of more than 1,536 bytes is dropped (over length, the model's sequence).
#. A fragment that would take the buffer above ``WINDOW`` credits drops its partial frame (overrun).
#. At eof the frame is complete. A bad FCS, or a frame of fewer than 5 bytes, drops it (FCS), and a good one is committed.

The length and window rules use ``frag_length`` at the header, so they are decided before the payload arrives. The FCS is checked one clock after ``frag_end``, and the last word is written and committed in that clock.

A fragment cut by a line start, by ``link_up`` falling or by a new epoch (``frag_cut``) drops its partial frame at once. The model drops it at the class's next fragment, with the same count (sequence for a line start, flush otherwise). A data fragment of another epoch is counted once per frame number (stale), as ``Receiver::count_foreign`` does, except a fragment of the epoch just before the current one whose number is after ``up_seen`` of its class. Its sender counts that frame as lost at the flush (:doc:`tunnel`), so counting it here too would count it twice. The rule also holds before the first epoch change after a pclk_cam reset, when ``up_seen`` is 255 and every such frame is left to the sender.

Frame numbers are compared modulo 256 as in :doc:`tunnel`.

Retire and credits
------------------

Each class keeps ``last_retired`` and a retire queue of committed frames in commit order. An entry holds the frame's credits and the number up to which the class retires when the entry leaves (``through``). The queues of all classes share one DP16KD, 128 entries per class.

- A committed frame pushes an entry with ``through`` equal to its number.
- A dropped or missing frame retires at once when its class has no entry of the current epoch waiting. Otherwise the ``through`` of the newest entry becomes its number, so it retires together with that frame and never ahead of it.
- The oldest entry leaves when the release count of its class is ahead of the number of entries that have left. ``last_retired`` then becomes ``through``.
- The credits a frame takes are ceil(bytes / 64), counted at each fragment's header from its length, as ``Receiver::data_fragment`` does. ``used_credits`` is the sum over partial and waiting frames.

A frame leaves the buffer, and retires, when the MAC transmitter releases it. A frame sent with an error (below) is released all the same.

The release count is kept per class in clk_eth. It is 8 bits wide, steps once for every ``tx_release`` and has no reset, so a reset of clk_eth leaves it as it was. ``tx_release`` is taken into a flop without reset first, at the same edge at which the FIFO takes the release, and the count steps one edge later. The asynchronous assertion of rst_eth therefore never reaches the count's adder. The count crosses to pclk_cam_n in Gray code (``cdc_gray_count``), and the write side keeps the number of releases it has accounted for. The MAC transmitter releases each frame exactly once and in the order of the FIFO, so the difference of the two (modulo 256) is the number of waiting frames that have left the buffer. It never exceeds the 128 entries of a queue. The FIFO's own release pointer still returns the space, one word per clk_eth cycle, and the entries do not wait for it. The free space then trails the release count by at most one frame, which the 2,048 words hold beside the ``WINDOW`` credits.

Epochs and held frames
----------------------

A new epoch is seen when ``link_epoch`` changes or ``new_epoch`` pulses. The unit then, in one cycle:

- drops every partial frame (flush),
- marks every waiting entry held, and adds their credits to ``held_credits``. A frame that commits in the same cycle, or whose commit is still in the unit's pipeline, belongs to the old epoch and is pushed held as well. It never writes a retire number of the new epoch.
- restarts ``next_seq`` and ``next_frame`` at zero, ``last_retired`` at 255 and the held return count at zero,
- keeps ``next_frame - 1`` of the old epoch for each class, the last frame number that reached it, in a table indexed by the old epoch's value, and puts the entry of the epoch before the new one (new epoch minus 1) in ``up_seen``. It sets ``up_seen_known`` if the unit saw that epoch begin (it did not when its own reset fell inside the epoch),
- sets ``up_epoch`` to ``link_epoch``.

The table is needed because an epoch does not always end into its successor. After a clk_pix reset the unit first sees the controller's reset epoch (0) and then the epoch it learns from the module (the module's epoch plus 1). The request of that epoch must name the frames seen in the module's epoch, not in the reset epoch, in which the module sent nothing. The epoch value and the generation bit of the link state reach the unit in one word, so one epoch change is seen once.

A reset of pclk_cam_n sets every entry to 255. At the first epoch change after it the unit names, as :doc:`tunnel` requires of a receiver whose reset fell inside the ending epoch, ``next_frame - 1`` when the ending epoch is the one it came out of reset in, and 255 for any other. The second case is the controller going through LEARN after the reset and learning the module's epoch, which the unit never ran. The last stale frame taken as counted (``foreign_last``) is set to the number named in both cases, so a later fragment of that frame is not counted again.

A held entry that leaves adds its credits to the held return count (16 bits, modulo 65,536) instead of retiring a number, and takes them off ``held_credits``. The grant is ``WINDOW - held_credits`` taken one cycle after the epoch change, when ``held_credits`` includes every frame that was waiting, and it stays fixed until the next epoch change. The new epoch is published on ``up_epoch`` in the same cycle as that grant. A grant that followed ``held_credits`` would rise as held frames leave, and the link controller, which may take it late, would then receive those credits twice, once in the grant and once in the held return count.

The link controller takes the grant for its resync request only from a state with ``up_epoch`` equal to its own epoch, which it first sees after the unit has dropped the partial frames of the old epoch and marked its held frames. A frame completed in the old epoch after the controller's flush is therefore either held and inside the grant, or dropped. Credit messages also carry only state of the controller's epoch.

FIFO restart
------------

A reset of clk_eth, or of pclk_cam_n, restarts the class FIFOs through their handshake, and every frame still in a FIFO is lost. A frame that the MAC transmitter released before the restart has left the buffer and is delivered, even when the FIFO's release pointer had not yet returned its space. When ``wr_in_reset`` of class c rises, the unit:

- keeps the number of waiting frames,
- retires the current-epoch entries up to the newest entry's ``through``,
- adds the credits of held entries to the held return count, because those frames have left the buffer,
- drops the partial frame (reset).

When ``wr_in_reset`` falls, the frames that the release count shows as released beyond the accounted ones are counted as delivered, up to the number kept, and the rest of that number as dropped (reset). The accounted number then takes the release count's value. The count is final by then. Every release that counts comes before the reset of clk_eth, and the Gray register already holds it, so it reaches the output register of the crossing within four pclk_cam_n edges of the reset (two synchronizer flops, the output register and one edge more for a first flop that resolves to the old value). The read side raises its restart request with the reset itself, and the handshake keeps ``wr_in_reset`` high until at least the eleventh pclk_cam_n edge after the request, however fast clk_eth runs (two edges to see the request, the acknowledge, two edges to see the request fall, the acknowledge falling and four settle cycles). After a reset of pclk_cam_n no waiting frame is kept, and the accounted number only takes the count's value.

Both resets are also flush causes (:doc:`spec`, reset plan), so the link resynchronizes behind them. A fragment that arrives while ``wr_in_reset`` is high, or that finds ``wr_ready`` low, drops its frame (reset).

Probes
------

A probe of the current epoch names, per class, the last frame whose eof was sent. For each class the partial frame is dropped (sequence) if its number is at or before the named one, and every number from ``next_frame`` up to the named one is missing (counted and retired). ``next_frame`` then follows the named number. Probes come from the separator's ``probe_valid`` and ``probe_frames`` (class c in bits 23 - 8c to 16 - 8c).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - pclk_cam, rst_pcam
     - in
     - 1, 1
     - pclk_cam_n
     - clock and reset
   * - link_epoch, new_epoch, link_up
     - in
     - 2, 1, 1
     - pclk_cam_n
     - the separator's epoch and link inputs
   * - frag_start, frag_current, frag_epoch, frag_class, frag_sof, frag_eof, frag_seq, frag_frame, frag_length
     - in
     - 1, 1, 2, 2, 1, 1, 8, 8, 7
     - pclk_cam_n
     - a good data header, one cycle, from the separator
   * - frag_word_valid, frag_word
     - in
     - 1, 12
     - pclk_cam_n
     - each payload word of the fragment, at most one a cycle. The last word is padded with zero bits.
   * - frag_end, frag_cut
     - in
     - 1, 1
     - pclk_cam_n
     - ``frag_end`` comes with the fragment's last payload word, and ``frag_cut`` without a word when the fragment was cut. Exactly one of them ends every fragment that ``frag_start`` began, except at a reset of pclk_cam_n.
   * - probe_valid, probe_frames
     - in
     - 1, 24
     - pclk_cam_n
     - a probe of the current epoch
   * - up_epoch, up_retired[c], up_held_count, up_grant, up_seen[c], up_seen_known
     - out
     - 2, 8 each, 16, 7, 8 each, 1
     - pclk_cam_n
     - upstream credit state, all from registers, crossed to clk_pix by a ``cdc_bus`` that sends it again whenever it changes
   * - counters (below)
     - out
     - 32 each
     - pclk_cam_n
     - statistics, each stepping by at most one per cycle. A missing range or a restart can drop many frames in one cycle, so those counts go into a pending count that the counter drains one per cycle.
   * - clk_eth, rst_eth
     - in
     - 1, 1
     - clk_eth
     - read side of the class FIFOs
   * - tx_valid[c], tx_data[c], tx_ready[c], tx_release[c], tx_in_reset[c]
     - out, out, in, in, out
     - 1, 36, 1, 1, 1
     - clk_eth
     - the class FIFOs' read ports, to the MAC transmitter

Per-class ports are packed arrays with class c in element c (``up_retired`` is ``[CLASSES-1:0][7:0]``), as in ``fragmenter_merger``. ``up_*`` are registered one clock after the state they show, so all of them describe the same clock.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
     - Model reason
   * - frames_delivered[c]
     - frames with a good FCS that left the buffer, held ones included
     - frames_delivered
   * - dropped_fcs
     - frames with a bad FCS
     - fcs
   * - dropped_sequence
     - partial frames ended by a break, a frame without its start, a line cut and a probe
     - sequence
   * - dropped_missing
     - frame numbers never seen, retired by a later number or a probe
     - missing
   * - dropped_flush
     - partial frames dropped by a new epoch or a cut by ``link_up`` falling, and frames of another epoch once per number
     - flush and stale
   * - dropped_length
     - frames over 1,536 bytes
     - sequence
   * - dropped_overrun
     - partial frames that would exceed the window
     - overrun
   * - dropped_reset
     - frames lost to a FIFO restart, waiting or partial
     - reset
   * - held_returned
     - held frames that left the buffer, including those lost to a restart
     - held_frames_returned

Reset
-----

A reset of pclk_cam_n alone clears the retire state, the counters and ``up_*`` (epoch 0, retired 255, held count 0, grant ``WINDOW``, seen 255 and not known), and restarts the FIFOs. ``up_epoch`` follows ``link_epoch`` from the third clock edge after the release. The first clock after the release only loads the epoch and is not taken as a new epoch, because the unit did not see that epoch begin. Every frame held or waiting is lost with the counters that would have counted it. Frames of the ending epoch delivered before the reset are counted once more, by the sender or as missing here (:doc:`tunnel`, "Counting dropped frames"). The link controller sees the reset as a rise of the separator's ``rx_in_reset`` and treats it as lost upstream state (:doc:`tunnel`), so the grant of the next request is taken from the state after the reset. The first header after the release is judged as usual. A reset of clk_eth alone restarts the FIFOs from the read side, which the write side treats as above.

Decisions
---------

Where this note and ``vireo::Receiver`` differed, or this note was silent, we followed the model or settled the point as follows.

- ``frames_delivered`` counts a frame when it leaves the buffer, as ``Receiver::deliver`` does, and held frames are included. A committed frame that is lost to a FIFO restart counts only as dropped (reset). A frame released before a restart counts as delivered when ``wr_in_reset`` falls.
- Credits are taken at each fragment's header from ``frag_length``, as the model does, and not byte by byte.
- The FCS check needs at least 5 bytes, as ``fcs_ok`` does, so a frame of four zero bytes cannot pass on the CRC residue alone.
- A fragment of another epoch is counted at its ``frag_end``. The model counts it at the end of its body, so a cut fragment of another epoch is not counted.
- ``link_up`` is an input of the unit, so that a cut by a line start (sequence) can be told from a cut by the link going down (flush), and so that the partial frames are dropped when the controller goes to DOWN, as ``HubEnd::flush`` does.
- A partial frame that several causes drop in one clock is counted once, by the first of: FIFO restart (reset), new epoch or ``link_up`` low (flush), cut (sequence), header rules, a write refused by the FIFO (reset).
- A reset of pclk_cam_n gives no ``frag_cut``. Both units share ``rst_pcam``, so the partial frames go with the reset.
- ``through`` is not stored. ``up_retired`` of a class is the number before its oldest waiting entry of the current epoch, or the last number dropped, missing or committed when no such entry waits. This gives the same value as the ``through`` rule, because every number between two committed frames of a class has been dropped or counted missing before the later frame commits. An entry therefore holds the frame number and its credits, 13 bits. While the memory read of the next entry is in flight (two clocks) ``up_retired`` keeps its value, which is behind and therefore safe.
- Held entries are always the oldest of their class, because a new epoch marks every waiting entry. The unit keeps a count of held entries at the head of each queue instead of a flag per entry.
- ``wr_discard`` is registered and reaches the FIFO one clock after the drop, to keep the frame rules out of the FIFO's pointer path. The next frame of the class writes its first word no sooner than three clocks after its header, so none of it is discarded.
- The retire queue cannot overflow. Every entry takes at least one credit, and the window rule keeps the credits of all waiting and partial frames at ``WINDOW`` (at most 96) or below, against 128 entries.
- The sum of credits in use is registered, so at a header it can still include credits released in the two clocks before. The window rule is therefore never looser than the model's.
- Held frames lost to a FIFO restart add their credits to the held return count and count in ``held_returned``, as listed under "FIFO restart". The model has no reset of the read side alone, so it gives no rule here.
- Each counter registers its events and drains them through a pending count of 16 bits (1 or 2 bits for counters with at most one event per clock), so a count appears two clocks or more after its event. The pending count saturates, which can lose counts only under a sender that keeps it full for 65,535 clocks.
- The last word of a frame carries bit 0 of the class in bit 32, because the frame word format of :doc:`units` has one class bit. With three classes, frames of class 2 show class 0 there. Each class has its own FIFO, so the reader knows the class without it.

Lint, resources and timing
--------------------------

``make -f mk/reasm.mk reasm-lint`` reads the separator and the reassembler together in Verilator (``-Wall``), Icarus (``-g2012``) and Yosys (``read_slang``), once with the defaults and once with ``CLASSES=3`` and ``WINDOW=96``. It runs no simulation.

``make -f mk/reasm.mk reasm-synth`` runs ``synth_ecp5`` on the reassembler in both configurations and places and routes each out of context (LFE5U-85F, CABGA756, grade 8) with pclk_cam at 56 MHz and clk_eth at 167 MHz, the targets of :doc:`spec`. Seeds 1 to 4 run side by side. Seed 1 is recorded, and the target fails unless its routed Fmax meets both clocks. It also synthesizes the separator with Yosys, and the separator's nextpnr figures come from ``make -f mk/sep.mk sep-synth`` (:doc:`separator`).

.. list-table::
   :header-rows: 1

   * - Resource (seed 1)
     - CLASSES=2, WINDOW=72
     - CLASSES=3, WINDOW=96
   * - LUT4 (Yosys)
     - 2,556
     - 3,581
   * - CCU2C (Yosys)
     - 588
     - 761
   * - TRELLIS_COMB (nextpnr)
     - 4,114
     - 5,617
   * - TRELLIS_FF
     - 1,789
     - 2,421
   * - DP16KD (EBR)
     - 9
     - 13
   * - Fmax pclk_cam, seed 1 (seeds 2 to 4)
     - 65.1 MHz (64.8 to 67.0)
     - 60.6 MHz (60.4 to 61.9)
   * - Fmax clk_eth, seed 1 (seeds 2 to 4)
     - 195.3 MHz (188.4 to 193.1)
     - 189.7 MHz (173.3 to 187.8)

The EBRs are four per class FIFO and one for the retire queues. Counting TRELLIS_COMB as LUTs, as :doc:`separator` does, the budget compares as follows.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Separator + reassembler LUTs
     - Budget
     - EBR
     - Budget
   * - two classes
     - 732 + 4,114 = 4,846
     - 4,800
     - 9
     - 12
   * - three classes
     - 732 + 5,617 = 6,349
     - 5,280
     - 13
     - 13

The figures are from the run of ``reasm-synth`` after the frame FIFO's read side was registered and the grant, stale-count and generation changes of the top-level integration. Two classes exceed the LUT budget by 46 and three classes by 1,069, about a fifth. A class costs about 1,500 TRELLIS_COMB, of which its frame FIFO is about 330 (:doc:`crossings_lib`) and the rest is its CRC, word packing, frame rules and retire queue state. By our estimate from their widths, the ten 32-bit counters of the two-class unit and their pending counts take several hundred more, so a 16-bit ``COUNT_WIDTH`` would save part of the difference.

pclk_cam meets 56 MHz at every seed in both configurations. Its worst paths run from the FIFO restart state or the epoch event through the frame rules into the retire queue and the FIFO write. clk_eth meets 167 MHz at every seed in both configurations since the frame FIFO's read side was registered (:doc:`crossings_lib`). Before that it reached only 105.5 to 139.9 MHz, limited by the combinational chain from the read side's restart synchronizer through ``rd_hold`` and the fetch decision into the fetch pointer.

The naming rule after a pclk_cam reset (the stale rule without the begin condition and the choice of ``foreign_last`` at the first epoch change) was checked with ``REASM_SEEDS="1 2"`` only. The table above is from before it.

.. list-table::
   :header-rows: 1

   * - After the naming rule, seeds 1 and 2
     - CLASSES=2, WINDOW=72
     - CLASSES=3, WINDOW=96
   * - LUT4 and CCU2C (Yosys)
     - 2,529 and 588
     - 3,597 and 763
   * - TRELLIS_COMB, TRELLIS_FF, DP16KD (seed 1)
     - 4,087, 1,789, 9
     - 5,641, 2,421, 13
   * - Fmax pclk_cam
     - 66.5 and 65.4 MHz
     - 60.2 and 60.8 MHz
   * - Fmax clk_eth
     - 176.3 and 180.4 MHz
     - 168.6 and 188.4 MHz

Both clocks meet their targets on both seeds. The clk_eth domain was not changed, and its spread between runs is placement alone. The three-class seed 1 is 1.6 MHz above 167 MHz.

The unit with the release count of "Retire and credits" was run with all four seeds of ``reasm-synth`` at ce583f2.

.. list-table::
   :header-rows: 1

   * - Release count, seeds 1 to 4
     - CLASSES=2, WINDOW=72
     - CLASSES=3, WINDOW=96
   * - LUT4 and CCU2C (Yosys)
     - 2,551 and 608
     - 3,569 and 793
   * - TRELLIS_COMB, TRELLIS_FF, DP16KD (seed 1)
     - 4,173, 1,805, 9
     - 5,709, 2,457, 13
   * - Fmax pclk_cam
     - 61.9, 64.8, 61.9 and 61.0 MHz
     - 57.3, 56.1, 56.4 and 57.5 MHz
   * - Fmax clk_eth
     - 181.7, 183.3, 187.6 and 178.3 MHz
     - 170.8, 179.9, 178.0 and 164.9 MHz

Every seed meets both targets except clk_eth of the three-class seed 4, 2.1 MHz below 167 MHz. The worst pclk_cam path of the two-class seed 4 still runs from ``wr_closed`` through the frame rules into ``bytes_total`` and a counter's events, and none of the new logic is on it. The hub's two-class pclk_cam runs at 41.58 MHz, so 61.0 MHz leaves 47 % in hand. Three classes are not built in the hub.

Verification
------------

``make -f mk/reasm_tb.mk reasm-test`` builds the separator and the reassembler together under Verilator, once with two classes and a window of 72 and once with three classes and 96, and runs every case in ``tests/cases/reasm`` in parallel. Cases whose name begins with ``classes3_`` run on the three-class build. The target prints one line per case and ``N passed, M failed``, and exits non-zero on any failure, on a build failure and on a case that prints no ``PASS``. Lint is part of the RTL's own target and is not repeated here.

The testbench (``tb/reasm/tb_reasm.cpp``) was written from this document, and its checks of delivery time and of clk_eth restarts follow the release count of "Retire and credits" and "FIFO restart". No tolerance was added to any check. The option ``--trace C`` prints the fragments of class C and the retire state of both sides, through the ``frag_seen`` port that ``tb_reasm.sv`` adds for it. ``tb_reasm.sv`` also brings out ``wr_in_reset`` of each class as ``restart_seen``.

Every case passes on the RTL with the release count. The checks were first run on the RTL of commit dc68c8e, which predates it. Its entries wait until the FIFO's release pointer has caught up, which takes one clk_eth per word of the frame. On it every case fails the delivery-time check, and ``eth_reset_after_release`` also fails its restart checks and counters, because a frame released shortly before a restart is counted as dropped (reset). No other check fails on it, apart from the listed miss of ``bit_errors``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make -f mk/reasm_tb.mk reasm-test`` at commit 07ef1be, before the release-count checks
     - 17 passed, 0 failed (``bit_errors`` with its listed miss), 19.7 s
   * - ``make -f mk/reasm_tb.mk reasm-test`` at commit b57e761, RTL of dc68c8e
     - 0 passed, 18 failed, 15.3 s with 8 jobs. Every case fails the delivery-time check (latest count at edge 136 or 137 for frames of 1,522 bytes or more, at edge 14 in ``clean_64``, against 7)
   * - ``eth_reset_after_release`` in that run
     - ``frames_delivered`` 178 and 175 against the model's 234 and 196, ``dropped_reset`` 183 against 106, 77 of the 80 frames released before a reset never counted as delivered, all 40 restarts wrong, none counted after ``wr_in_reset`` fell
   * - ``make -f mk/reasm_tb.mk reasm-test`` at commit 525fc44, RTL of ce583f2 (release count)
     - 18 passed, 0 failed (``bit_errors`` with its listed miss), 19.9 s. Every frame counted by edge 6 of "Delivery time"
   * - ``eth_reset_after_release`` in that run
     - ``frames_delivered`` 234 and 196 and ``dropped_reset`` 106, equal to the model, 14 frames released and not yet counted at a reset, 5 of them counted after ``wr_in_reset`` fell, 40 of 40 restarts right
   * - ``make -f mk/reasm_tb.mk reasm-mutants`` at commit 102b7a3, RTL of ce583f2
     - 12 caught, 0 not caught, 25.9 s

Set-up
~~~~~~

``tb/reasm/tb_reasm.sv`` connects the separator's ``frag_*`` and probe outputs to the reassembler as the port table says and splits the class ports out for C++. Each case runs a ``vireo::Link`` with the full 800p30 camera raster and upstream traffic, as the separator's testbench does. Every camera word reaches the hub end of the model and the RTL in the same clock, and the epoch inputs are driven from the model's ``HubEnd`` as it stands before that word. The wire taps sit six words ahead of both receivers, so the testbench knows a header before it arrives.

clk_eth runs at 125 MHz, and one period in 50 is one model tick long or short, so its phase drifts against pclk_cam. The testbench plays the MAC transmitter:

- at a frame boundary it takes the lowest class with ``tx_valid`` high,
- it reads one word every four clk_eth and pulses ``tx_release`` with the last word,
- it leaves 20 byte times between frames, as the model's port does,
- it starts no frame during a port pause or while a clk_eth reset of ``eth_reset`` is being prepared,
- it drops a frame cut by ``tx_in_reset``.

The module's sender keeps a backlog under the full load, because 1 Gb/s is offered against 80 Mb/s. At the end of the run the frames still queued in the model's module are withdrawn, and only the frames already admitted are sent during the drain.

Delivery time
~~~~~~~~~~~~~

The model's port is paused for good (``Receiver::pause_port``), so the model never forwards a frame by itself. A frame leaves the model only when the same frame has left the RTL's buffer, through ``Receiver::deliver_class``, which takes the oldest waiting frame of the class whatever the commit order across classes. The testbench takes each step of ``frames_delivered[c]`` as one frame of class c that left the buffer, and hands the oldest frame that the reader released in that class to the model in the same clock. The counter steps a fixed two clocks after the retire queue's entry leaves, for held and current frames alike. A frame released to the RTL after the new epoch is therefore retired as held by both sides.

Every frame is timed against a bound derived from "Retire and credits". The reader pulses ``tx_release`` at clk_eth edge E0. The release flop takes it at E0, the count steps at E1 and the Gray register of the crossing takes the new count at E2. Counting the first pclk_cam edge after E2 as edge 1, the count is in the crossing's output register by edge 4 (two synchronizer flops, the output register and one edge for phase). The entry leaves at edge 5 and ``frames_delivered[c]`` steps at edge 7. The bound assumes that the head entry has already been read from the queue memory. This holds because the reader's releases are at least 48 clk_eth (16 pclk_cam) apart and a read takes two clocks. A simulation has no flop that resolves late, so there the count comes at edge 6.

The RTL judges the length and window rules at the header, and the model at the end of the body. The window rule depends on the releases in between, so the testbench calls ``Receiver::fix_window`` one clock after the separator's ``frag_start`` of a current-epoch data header. The model then judges the window with the credits in use at that clock, which hold exactly the releases that the RTL's registered sum holds. The model takes a line start inside a data fragment of its epoch through ``Receiver::cut_at_line``. It applies the header rules to the cut fragment and drops its frame (sequence) at once, as the RTL does, where the model's parser alone would drop it at the class's next fragment.

Checks
~~~~~~

- Every frame read is whole, has a correct FCS and content, and is the next frame of its class that the sender sent, so no frame is corrupt, duplicated or reordered. It must equal the model's frame that leaves with it.
- Words that are not last carry zero flags, the last word's class bit is the class's, and its unused bytes are zero. ``tx_valid`` never falls inside a frame.
- Whenever the model's upstream state has been unchanged for 64 pclk_cam with no release waiting and no message in the model's parser, ``up_epoch``, ``up_retired[c]``, ``up_held_count``, ``up_grant``, ``up_seen[c]`` and ``up_seen_known`` must equal it. The run must make at least one such comparison.
- At the end the sources stop, the link is drained until the model holds no frame and the FIFOs are empty, and the state and counters are compared once more.
- Every case names what it must reach (below).
- Every frame that leaves by its entry is counted in ``frames_delivered[c]`` by edge 7 of "Delivery time", and never before its release has reached the Gray register.
- At a clk_eth restart the frames of class c that the reader released and the RTL has not yet counted are owed. Each must be counted either by its entry leaving before the restart, which shows by the second pclk_cam edge after ``wr_in_reset`` rises, or after ``wr_in_reset`` falls, and none while it is high. The unit counts them in the first cycle with ``wr_in_reset`` low, the counter takes them at the next edge and drains one per edge, so with f the edge at which ``wr_in_reset`` falls the j-th owed frame must show by edge f + 2 + j.
- Before the flush that follows a clk_eth restart, ``frames_delivered[c]`` must have stepped by exactly the frames owed in class c, and ``dropped_reset`` by exactly the model's reset drops since the reset.

The model's state is taken as follows.

.. list-table::
   :header-rows: 1

   * - RTL
     - Model
   * - up_epoch
     - ``HubEnd::epoch()``
   * - up_retired[c]
     - byte c of ``Receiver::credit_body()``, and 255 for a third class
   * - up_held_count
     - bytes 3 and 4 of ``Receiver::credit_body()``
   * - up_grant
     - ``WINDOW - Receiver::held_credits()``
   * - up_seen[c]
     - ``Receiver::seen(c)`` after each epoch change, 255 after a pclk_cam reset. A pclk_cam reset is ``Receiver::restart_alone`` with the epoch then running.
   * - up_seen_known
     - the testbench has seen an epoch change since the last pclk_cam reset

The counters are compared with the model's counters at the end of the run, summed over the classes and counted from the last pclk_cam reset.

.. list-table::
   :header-rows: 1

   * - RTL
     - Model
   * - frames_delivered[c]
     - frames_delivered of class c, plus the frames still waiting. A frame released before a restart is delivered on both sides, and the other waiting frames lost to it count as dropped (reset).
   * - dropped_fcs
     - fcs
   * - dropped_sequence + dropped_length
     - sequence
   * - dropped_length
     - at most the frames of more than 1,536 bytes sent, and exactly that many in ``long_frames``. Frames withdrawn at the drain were never sent.
   * - dropped_missing
     - missing
   * - dropped_flush
     - flush + stale
   * - dropped_overrun
     - overrun
   * - dropped_reset
     - reset
   * - held_returned
     - held_frames_returned

Resets
~~~~~~

For a pclk_cam reset the reset covers the two zero gap words in front of a data header with sof of the current epoch, so that the header's first word arrives in the first cycle after the release. The reader keeps reading, because a held reader stops the credit returns that the sender needs to start a frame. The model's receiver loses its state at the same word (``Receiver::lose_state``), and its counters are taken as the new base. Frames that the reader released before the read side saw the restart (``tx_in_reset``) left with the RTL's state, and the model dropped them in ``lose_state``, so the testbench hands them to neither. We expect the first fragment to find the FIFO still restarting, because the restart handshake takes longer than the four header words, so the model's parser is cut inside that fragment with reason reset. The link controller's flush follows 40 pclk_cam later, while the link is in RUN. A sof header follows two zero words only while the sender has nothing to send, so ``pcam_reset`` offers 40 Mb/s, half the upstream rate.

There are two kinds of clk_eth reset. In ``eth_reset`` the reader stops and the reset comes early in an active line, when no fragment is on the wire, every release has been counted and at least one committed frame waits, so that the restart finds one.

In ``eth_reset_after_release`` the reader keeps running, and the reset lands a set number of clk_eth edges after the reader releases a frame of 1,000 bytes or more, whose space the FIFO returns over at least 250 clk_eth. The delays are drawn in turn from 0 to 8, 9 to 100, 101 to 250 and 251 to 400 edges. A delay of 0 asserts ``rst_eth`` before the next edge, when the count has not yet stepped. The release must come between words 40 and 1,050 of an active line above line 790, so that the restart is over before the blanking carries the next fragment. Every other reset of this kind first holds the reader for 300 us and lets it go at a line start, so that frames queue behind the long one and a second frame is often being read when the reset comes.

In both kinds ``rst_eth`` is high for 24 clk_eth, and the reader raises ``tx_ready`` on every class in the first clk_eth after the release. In the pclk_cam cycle of the reset the frames that the reader released and the RTL has not yet counted are handed to the model (``Receiver::deliver_class``), and the model then restarts its buffers (``Receiver::restart_buffer``), which loses every other waiting frame and the partial frame. The flush follows 8,000 pclk_cam later, about five lines, and the reader stays stopped until then, so the frames that commit in those gaps are held at the flush.

Cases
~~~~~

All cases offer the full upstream load of 1 Gb/s unless a lower one is given.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Must be non-zero
   * - clean_mix
     - 20 ms of 1522, 64, 700, 1045, 200 and 71-byte frames, classes 0, 1, 1 in turn
     - frames of both classes, 64 and 1522-byte frames
   * - clean_64
     - 12 ms of 64-byte frames
     - frames of both classes
   * - clean_1522
     - 20 ms of 1522-byte frames
     - frames of both classes
   * - bit_errors
     - 30 ms, bit error rate 2e-5, 12 data hcrc flips, 12 payload flips, 12 control body flips, classes 0, 0, 1 in turn so that class 0 also carries 64-byte frames, whose loss leaves a missing number
     - header and body CRC errors, FCS, sequence and missing drops
   * - payload_crc
     - 16 payload flips
     - FCS drops
   * - line_cut
     - LV raised for one word 8 words into 12 data fragments without eof
     - line cuts, sequence drops
   * - lost_eof
     - class 1 of 64 and 130 bytes at full load, class 0 of 1522 bytes at 1%, with the eof header of 4 class 0 frames broken
     - lost eofs, probes, sequence drops
   * - held_flush
     - three port pauses of 600 us with a hub flush in each
     - held returns, a held count, a grant below the window, known last-seen numbers
   * - held_lock
     - three port pauses of 800 us with a lock loss of 150 us a quarter into each, while frames are still partial
     - held returns, flush drops, a grant below the window
   * - double_flush
     - two port pauses of 800 us, each with two flushes, the second as soon as the link is back in RUN
     - held returns, a grant below the window, known last-seen numbers
   * - pcam_reset
     - four pclk_cam resets with a header in the first cycle after each, load 40 Mb/s
     - those headers, reset and missing drops
   * - pcam_reset_named
     - as pcam_reset with another seed
     - a class named 255 at the first epoch change after a reset (``seen_none_after_reset``), reset drops
   * - eth_reset
     - four clk_eth resets with a read in the first cycle after each, 1522 and 64-byte frames in class 0
     - those reads, reset drops, held returns
   * - eth_reset_after_release
     - 30 ms at 70 Mb/s of 1500, 64, 64, 1200, 71, 64, 1000, 64 and 90-byte frames, classes 0, 0, 0, 1, 1, 1 in turn, 40 clk_eth resets 0 to 400 clk_eth after the release of a frame of 1,000 bytes or more
     - all 40 resets, resets after a long frame of each class, resets inside a second frame, resets with two or more releases in the 400 clk_eth before them, frames released and not yet counted at a reset, such frames counted after ``wr_in_reset`` fell, reset drops
   * - long_frames
     - 1522, 1537, 64, 1536 and 1600-byte frames
     - length drops, 1536-byte frames delivered
   * - overrun
     - two port pauses of 600 us, with the sender given half a window of credits too many early in each
     - overrun drops
   * - random_1
     - 100 ms, bit error rate 1e-5, 12 events in turn (lock loss, hub flush, module flush, module state reset), four pauses of 300 us with two flushes, line cuts and payload flips
     - FCS, sequence and flush drops, held returns, lock losses, resyncs
   * - classes3_mixed
     - three-class build, window 96, classes 0 and 1 in use, two pauses with a hub flush and an overrun
     - frames of both classes, held returns, overrun drops

The C++ model has two classes, so the three-class build runs with class 2 idle. Its ports are checked for staying empty, with ``up_retired[2]`` and ``up_seen[2]`` at 255.

``eth_reset_after_release`` offers 70 Mb/s, below the 80 Mb/s of the link, because at the full load the module's sender gave the link to class 0 and class 1 carried one frame in 30 ms.

Planted faults
~~~~~~~~~~~~~~

``make -f mk/reasm_tb.mk reasm-mutants`` plants one fault at a time in a copy of ``rtl/reasm/reassembler.sv`` with the sed script ``tests/cases/reasm/mutants/<fault>.sed``, builds the two-class testbench on it and runs the named case. A fault counts as caught only when the case fails on a check. A script command that changes no line, a build failure or a time-out fails the target.

The counts below are from the run at commit 102b7a3 on the RTL with the release count, where every case passes without a fault.

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - Checks failed
   * - no_fcs, the FCS is not checked
     - payload_crc
     - 5
   * - held_by_number, a held entry retires its number instead of adding to the held return count
     - held_flush
     - 5
   * - drop_ahead, ``up_retired`` follows every drop and commit although an entry of its class waits
     - line_cut
     - 1
   * - seen_lost, ``up_seen`` is not kept at an epoch change
     - double_flush
     - 1
   * - probe_kept, a probe leaves the partial frame that it names
     - lost_eof
     - 1
   * - no_overrun, the window check is off
     - overrun
     - 6
   * - restart_keeps, ``wr_in_reset`` leaves the retire queue as it was
     - eth_reset
     - 9
   * - grant_full, the grant ignores held credits
     - held_flush
     - 3
   * - no_length, the 1,536-byte limit is not checked
     - long_frames
     - 7
   * - stale_each, a frame of another epoch is counted at every fragment
     - random_1
     - 1
   * - restart_all_lost, a restart counts every waiting frame as dropped (reset)
     - eth_reset_after_release
     - 6
   * - split_at_rise, a restart splits its waiting frames when ``wr_in_reset`` rises
     - eth_reset_after_release
     - 2

Two faults of the first list changed. missing_kept (missing numbers are counted but not retired) survived ``lost_eof``, ``bit_errors`` and ``pcam_reset``. The next frame of the class retires the missing numbers too, when it commits or is dropped, so the fault shows only while a multi-fragment frame that follows a wholly lost frame is still partial, and no case holds a settled comparison there. It is not equivalent, and it stays in the script folder and in the target's comment, but it is not run. probe_kept was drawn in its place. stale_each is run on ``random_1`` instead of ``held_lock``, because in ``held_lock`` the module has no data to send while the lock is lost, so no fragment of another epoch reaches the hub. The script of seen_lost still named the line of ``up_seen`` from before the per-epoch table and changed nothing, so the target failed on it. It now replaces the table's entry with the old ``up_seen`` at the epoch change, and double_flush catches it.

Not covered
~~~~~~~~~~~

- The separator bench's timing assumptions (model and RTL in the same clock, epoch inputs without their crossing delay) carry over.
- A third class is never sent, so the three-class build checks only the window of 96 and the idle class.
- The frame word format has one class bit, so the class of a third-class frame cannot be checked in its last word.
- Line cuts are made only in fragments without eof, as the cases were written. ``Receiver::cut_at_line`` also handles a cut single-fragment frame, but no case makes one.
- After a pclk_cam reset the model's hub flushes only from RUN, so the epoch that ends is always the one the unit came out of reset in. The LEARN path, in which the unit names 255 for an epoch it never ran, is checked by the C++ model's test ``receiver_restart_alone_names`` alone.
- Lock losses and hub flushes are made only while the hub is in RUN. Outside RUN the model drops partial frames at a flush that does not change the epoch, and the reassembler has no input that tells it so.
- If the write port of the FIFO opens again within four pclk_cam of a pclk_cam reset, the first fragment is stored and the pcam_reset case fails.
- A fragment that begins with a lock loss after an earlier loss can make the RTL count missing frames that the model does not, because the model never parses the cut header. No case has a bit error rate and lock losses together except random_1.
- The missing_kept fault is not caught (above).
- Each case runs one seed.
- Two releases of the reader are at least 48 clk_eth apart, longer than the crossing's bound, so under the release count a restart finds at most one released frame that is not yet counted. The counting of several such frames at one fall of ``wr_in_reset`` is therefore not reached. On the RTL of dc68c8e, whose entries wait for the FIFO's space, 24 of the 40 resets of ``eth_reset_after_release`` found two or more.
- A clk_eth reset is never made while a fragment is on the wire or while ``wr_in_reset`` could be high during one, because the model drops the partial frame at the reset and not at the edge at which ``wr_in_reset`` rises.
- The delivery-time bound takes the leave decision from the crossing's output register with no register between them, as "Retire and credits" describes it. An RTL that adds one fails the check by one edge.
- Icarus does not run the testbench, which is C++.
