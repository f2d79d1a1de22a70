Design review
=============

Each finding below is a concrete case in which the plan failed, found by reading the plan against the requirements before design work, in a second reading later, or while writing the specification and the models. The table keeps the case, its severity, the fix, and the test or run that covers it. A test marked "planned" is not built yet and is listed among the open items in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 48-credit window holds two 1045-byte frames (17 credits each). The third waits for a retire that can only return in a camera gap, 0 to 30.8 us after the far end forwards the frame. The locked 25/14 rasters repeat the phase pattern, and the link reaches 274 to 278 Mb/s.
     - serious
     - The far-end buffer holds the two partial frames and the frame being forwarded, 3 x 1536 bytes, a window of 72 credits.
     - C++ model sweep of 64 to 1522 bytes and the mixes over all raster phases, with 72 and with 48 credits (runs/model-throughput.md). The model does not reproduce 274 to 278 Mb/s for 1045-byte frames (it gives 315.5 to 326.0 Mb/s at 48 credits), but the 1522/200 mix misses the bar at 276.9 Mb/s, so the fix stands. At 72 credits the worst case is 355.9 Mb/s. Full-length top-level runs at 720p60 with line-rate traffic on all three links (runs/long-01.md): 1045-byte frames reach 383.4, 383.1 and 383.6 Mb/s, and the 64-byte case (the model's worst size) is recorded there as well.
   * - R2
     - A queue limit written by SPI in clk_eth is sampled in clk_q across the die. A 4.5 ns route misses the 4 ns edge spacing of the two clocks, the limit is taken as a mix of old and new bits, and XOFF is wrong. nextpnr does not check the path.
     - serious
     - clk_eth and clk_q are treated as asynchronous. Bits cross through two flops, buses through Gray code or a handshake, and each crossing has a routed-delay bound.
     - Post-route crossing check on every seed of ``make full`` (354 paths in run 1, all inside their bounds). ``crossings-test`` in CI shows it failing on a bus sampled straight across two domains and on a missed bound.
   * - R3
     - A serializer lock drop on link 1 flushed the link by resetting the whole pclk_cam_1 domain. A healthy camera lost about 1.3 lines, and the restart left its delay at 16 or 17 clk_cam.
     - serious
     - A flush touches tunnel state only. The camera path restarts only on its own causes, with the read start chosen by measured phase.
     - Top-level scenarios R3 (serializer lock lost mid-fragment on link 1, camera 0 stopped) and R10 (deserializer lock lost on link 1) check every pixel and sync on all links and every camera start against the delay window of :doc:`camera_path`. Both pass.
   * - R4
     - The far end's port is paused for 33.6 ms with two reassembled frames in the buffer. A lock loss and resync restored the full window, the sender filled the buffer, and the held frames later retired old-epoch frame numbers into the new epoch.
     - serious
     - The resync grant is the free space only. Held frames return their credits as a plain count.
     - Murphi tunnel model (buffer overrun invariant). C++ model directed test of a resync with held frames. Top-level scenario R4 (received pause of 0xFFFF, lock loss, recovery, with upstream traffic) passes its downstream and upstream frame and accounting checks and returns the credits of 3 held frames on link 1 (smoke run at commit dc68c8e).
   * - R5
     - A clk_eth reset alone reset the read pointer of the reassembled-frame buffer to the start of a frame already sent, so the MAC sent it twice. The RX FIFO (clk_q reset) and the prefetch FIFO (clk_pix reset) had the same fault.
     - serious
     - Both pointers of a crossing FIFO restart together through a handshake, the other side holds its port, and no pointer jumps across a synchronizer.
     - cdc_frame_fifo testbench with each side reset alone in mid-traffic and a transfer in the first cycle after the reset, and the queue manager's and MAC receiver's reset cases. Top-level scenario R5 resets clk_q, clk_pix and clk_eth alone through SOFT_RESET with line-rate bursts, so that a transfer is offered in the first cycle after each reset. Its register access, flush, credit, downstream and upstream frame checks pass (smoke run at commit dc68c8e).
   * - R6
     - A clk_pix reset alone restarted the fragmenter at frame 0 with a full ledger while the module held frame 99. The hub overran the module's buffer, and the next retire of frame 100 released every new reservation.
     - serious
     - A reset of a domain that holds tunnel state flushes the links it serves, and every header carries a 2-bit epoch.
     - Murphi tunnel model with one-sided restarts. C++ model directed test of a restart at each end. Top-level scenario R6 resets clk_pix and clk_eth alone with traffic in both directions, and its flush, resync and downstream frame checks pass.
   * - R7
     - A header CRC error discards the EOF fragment of a bulk frame holding 24 credits. Bulk stops, express goes on, and the link runs at about 200 Mb/s because the probe fired only when the sender was blocked.
     - serious
     - A probe is sent whenever the oldest reservation is older than 80 us, naming per class the last frame whose EOF was sent. The receiver drops and retires every partial or missing frame up to it.
     - Murphi tunnel model. C++ model directed test of a lost EOF with the other class flowing, and the fragmenter bench's lost_bulk_eof case. Top-level scenario R7 sends one last bulk frame on link 0, corrupts its EOF header and then sends express alone at 0.4 of 1 Gb/s for 200 us. A probe must retire the frame and the far end's credit message must return it within 160 us of the loss (the 80 us probe time and one 80 us credit loop), express frames must be delivered in the 200 us after the loss, and bulk frames sent after it must be delivered. In the last run the return came 64.1 us after the loss, with 10 express frames in the 200 us and 26 later bulk frames delivered. The planted run planted_no_probe, whose probes fail their body CRC at the far end, fails that check.
   * - R8
     - 65-byte frames need 17 data words and a header word, so six streams at 300 Mb/s load the SRAM to 75%, not 72%. The capacity figure relied on reads taking 99% of the SRAM in aligned vertical blanking.
     - minor
     - The budget states 75%. Writes are guaranteed 3 of every 8 cycles, reads take the rest, and the capacity margin is quoted for active lines alone.
     - Specification budget. Queue manager testbench. Top-level scenario R8 (65-byte frames at 0.9 load on all links) delivers its frames intact with no RX FIFO drop (smoke run at commit dc68c8e).
   * - R9
     - The module's port is paused with 72 credits of frames held when the link flushes. The resync grants 0. The three frames leave within one camera line, and the single credit message returning 72 credits as a plain count fails its CRC. No probe fires because the ledger is empty, and the link stays at 0 credits until the next flush.
     - serious
     - The held-frame return count is cumulative over the epoch and repeated in every credit message, so any later message restores a lost one.
     - Murphi tunnel model with a per-message count as a planted bug. C++ model directed test of a lost credit message after a flush.
   * - R10
     - A deserializer that loses lock may keep its PCLK running off frequency. At 1% off, the camera FIFO gains or loses its whole 8-word margin in about 19 us, and when lock returns the pointers keep the new distance. The camera delay moves or pixels repeat. A test with a steady PCLK or a stopped one passes.
     - serious
     - The camera path also restarts, with a measured read start, when deserializer lock returns, when PCLK runs more than 0.5% off the reference, and after a reset of either camera domain.
     - Top-level scenario R10 drops deserializer lock on link 1 for 40 us with PCLK 1% (10,000 ppm) off frequency, returns it at a new phase, and checks every camera word and the start against the delay window of :doc:`camera_path`. It passes, with the camera bench's off-frequency case.
   * - R11
     - PLL UL closes its loop through CLKOP, and CLKOP also drove eclk_rx. Stepping CLKOP for bit alignment is undone by the loop, so the search always sees the same sampling point, and a board whose phase sits near a bit edge receives wrong pixels. A PLL model that just delays the selected output hides it.
     - serious
     - CLKOP stays the fixed feedback output. eclk_rx comes from CLKOS (also divided by 2), and only CLKOS is stepped.
     - PLL simulation model that absorbs a step of the feedback output. Display receiver testbench with the phase near a bit edge and a planted bug that steps CLKOP.
   * - R12
     - Blank words that carry no fragment passed the SoC's blanking data. A held pixel colour that matches the header marker makes the far end parse a false header, fail its CRC and discard the rest of the gap, so Ethernet loss depends on the picture.
     - serious
     - Both senders write the all-zero idle word into every blank word without a fragment, and receivers skip it. The marker makes a header's first word non-zero.
     - C++ model directed test, fragmenter bench case and top-level scenario R12 with SoC blanking data equal to a header pattern (the far end reports no header error).
   * - R13
     - Found while writing the resync rules. The hub advances its epoch on every flush. Four flushes while the module sees none of the requests bring the hub back to the module's epoch, so the module takes the next request for a repeat, answers with a stale grant and keeps its old partial frames.
     - serious
     - The hub advances its epoch only from RUN, on a flush request carrying its own epoch, or from LEARN, so it is never more than one epoch ahead of the module.
     - Murphi tunnel model with repeated flushes and lost requests.
   * - R14
     - Found while writing the resync rules. The module adopts an epoch, its acknowledge is lost, and it then flushes on its own. It ignores further requests of the epoch it holds, and a hub waiting for the acknowledge ignores its flush requests, so neither side moves.
     - serious
     - A flush request that carries the hub's current epoch advances the epoch in RESYNC as well as in RUN.
     - Murphi tunnel model (deadlock and recovery property).
   * - R15
     - Found while writing the resync rules. After a reset of its tunnel state the hub does not know the module's epoch, and a request with the module's own epoch would be taken as a repeat.
     - serious
     - After such a reset the hub learns the module's epoch from its next valid header and resyncs with the following one.
     - Murphi tunnel model with a one-sided hub restart.
   * - R16
     - Found while writing the C++ model. With 255 read as "no frame retired yet", a credit message that retires frames 254 and 255 together is ignored, and a 48-credit link stalled after 20 ms.
     - serious
     - 255 is the number before frame 0 and an ordinary frame number after that. Comparisons are modulo 256.
     - C++ model size sweep (the stall failed its loss check before the fix) and unit tests.
   * - R17
     - Found by the Murphi tunnel model. A module credit message reaches the hub in RESYNC and its held return count is applied, then the acknowledge sets the credit count and overwrites it. The cumulative count never steps again, so the hub stays below the window for the rest of the epoch.
     - serious
     - The hub ignores credit messages in RESYNC. The next one after RUN carries the same cumulative count.
     - Murphi tunnel model, planted bug 5. C++ model, the resync tests.
   * - R18
     - Found by the Murphi tunnel model. A restarted hub in LEARN sent a credit message of no frame whose epoch happened to equal the live module's. The module released reservations and stepped its held count back by 65536 minus c, which put its credits above the window.
     - serious
     - The hub sends idle words only in LEARN. A module without state sends flush requests with its reset epoch, so the hub can learn it.
     - Murphi tunnel model, planted bug 6. C++ model restart tests (hub and module restarted alone).
   * - R19
     - Found by the Murphi tunnel model. A restarted hub took its own request and data of the old epoch back after it had learned a new epoch, and the module's buffer was overrun.
     - serious
     - A tunnel end in reset discards everything it receives, and the reset lasts longer than a message takes to cross the link.
     - Murphi tunnel model (assumption stated in the model). Planted: a top-level run with a clk_pix reset alone in mid-traffic.
   * - R20
     - Found in the review of the upstream path. The link controller loaded its grant on the clk_pix edge that advanced the epoch, before the reassembler had seen the new epoch. With three 1522-byte frames held behind a received PAUSE and a lock loss, the request granted 72 credits into a full buffer, every new frame was dropped as overrun, and when the held frames left the module held 144 credits.
     - serious
     - The reassembler publishes its state with its epoch. The controller takes the grant only from a state of its own epoch and sends no request before it has one.
     - Fragmenter bench: an old-epoch state arriving after the flush is not taken (planted fault). Top-level R4 with frames held across the flush.
   * - R21
     - Found in the review of the upstream path. A pclk_cam_n reset in RESYNC or DOWN lost the frames held in the reassembler while the controller kept the grant that left their credits out. With 72 credits held the grant was 0 and the upstream direction stopped for the whole epoch.
     - serious
     - A rise of the separator's rx_in_reset is lost upstream state. In RUN it is a flush cause, outside RUN the controller goes through LEARN, so the next grant is taken after the reset.
     - Top-level reset_pclk_cam scenario with upstream frames held (planned with the top-level upstream integration).
   * - R22
     - Found in the review of the upstream path. A frame whose commit fell on the edge where the new epoch arrived was neither flushed nor held. It was pushed with its old frame number, retired frames of the new epoch that were still buffered, and a second pause overran the buffer.
     - serious
     - A commit in the epoch-change cycle, or still in the commit pipeline, is pushed held and never writes a retire number.
     - Reassembler bench with epoch changes at every offset around a commit (planned).
   * - R23
     - Found in the review of the upstream path. The resync request carried no last-seen numbers, so the module counted every frame of the old epoch as lost at the flush, delivered ones included. After a reassembler reset the numbers were 255, which overcounts the same way.
     - moderate
     - The request carries the reassembler's last frame seen per class. A receiver after its own reset names the last number counted since then, and a stale fragment after the named number is left to the sender's count (:doc:`tunnel`). The hub's reassembler does not yet follow the rule after its own reset.
     - C++ model tests of the lost-at-flush count. Fragmenter bench checks the request bytes.
   * - R24
     - Found in the review of the upstream path. The crossings of the upstream credit state (pclk_cam_n to clk_pix), of the link epoch to the separator (clk_pix to pclk_cam_n) and of the received PAUSE (rxc_n to clk_eth) were not in the crossing list, so the post-route check would fail them as unlisted.
     - moderate
     - The three crossings are listed with their bounds in :doc:`spec`.
     - Post-route crossing check of ``make full`` with every unit in.
   * - R25
     - Found by reading the landed design. The SRAM DQ output enable was one fabric flop routed to 36 pads, so after a write followed by a read both sides drove the bus for up to 5.9 ns, and the read-to-write turnaround held only for a clock-to-high-Z under 1.07 ns, which a pipelined no-turnaround part does not promise.
     - serious
     - Output, tristate and input registers of every DQ pin in its I/O cell, clk_sram at 8.0 ns after clk_q, and OE_N held high across the write-to-read turnaround. Both turnarounds keep positive margin with the assumed part figures of :doc:`io_timing`.
     - ``sram_timing`` of the top-level runs on a board model with the same figures (fails with 26,235 double-drive events on the old top), ``sram-figures`` and ``io-cells`` in CI.
   * - R26
     - Found by reading the landed design. RGMII receive hold rested on an unknown clock insertion from the PCLK pin, and the deserializer ports were captured in fabric flops.
     - moderate
     - The partner's timing mode is stated, each RGMII data input passes a 39-tap delay cell, and the deserializer ports are captured in their input registers (:doc:`io_timing`). The data-sheet figures used are marked assumed.
     - ``io-cells`` in CI checks that every clocked pin register is packed into its I/O cell.
   * - R27
     - Found by reading the landed design. The queue manager trusted any header word with good parity, and a word merged with another on the bus could pass, so one wrong length cross-linked the queues.
     - serious
     - Each frame's cell count is kept in the queue manager's own table and the header must name its first cell, link and class. A bad header drops and counts its frame alone.
     - Queue-manager bench case ``headers`` and planted fault; top-level scenario ``header_corruption`` (every cell free after the drain, no other queue loses a frame).
   * - R28
     - Found by reading the landed design. A frame whose every fragment, or whose first header, was lost just before a flush was counted by neither end.
     - moderate
     - Each receiver names the last frame it saw in the ending epoch in its resync message, and the sender counts the frames it started after that number (:doc:`tunnel`). Registers 0x38 and 0x39 hold the hub's count.
     - C++ model test ``frame_lost_before_flush``; fragmenter bench case ``lost_at_flush``; top-level scenario ``lost_at_flush`` and the exact accounting in R3, R10 and the reset scenarios.
   * - R29
     - Found by reading the landed design. The top-level R7 corrupted a bulk EOF after the traffic stopped, so the review's case (a lost EOF while express keeps flowing) was not shown at the top.
     - moderate
     - R7 corrupts the EOF of a bulk frame while express runs at load.
     - Top-level R7: the probe retires the frame within 160 us, express keeps flowing and later bulk frames are delivered; planted selftest ``planted_no_probe``.
   * - R30
     - Found in the review of the registered unit boundaries. The fragmenter's write slice gives ``pf_ready`` and ``pf_free`` from flops of the prefetch FIFO's free count, so ``pf_ready`` is still high in the first clk_q cycle of a restart and still low in the first cycle after it. The queue manager's documents required ``pf_ready`` to be low only while ``pf_in_reset`` is high and said that a restart loses no frame in transfer. A commit offered in that first cycle is taken into the slice, dropped by the closed FIFO and dequeued, so its frame is lost where it used to be refused and sent again. Neither unit bench modelled the other side's new timing. One more edge of lag would let a commit be accepted in the cycle after the read side stops the transfer. The frame would then be dequeued while its queue holds, and the queue would start again with the dequeued frame's kept header over the next frame's cells.
     - minor
     - RTL kept. Such a restart comes only from a clk_pix reset, which flushes every link and drops the frames already committed in the FIFO. :doc:`queue_manager` ("Reading frames"), :doc:`fragmenter` and :doc:`crossings_lib` state the lag, why the stop and dequeue rules still hold, and the space check's margin (four words held back, two needed).
     - Port testbench ``tb/frag/tb_prefetch_port.sv`` (``tb/frag/prefetch_port.sh``, three cases in ``tests/cases/frag/prefetch_port``): ``frag_prefetch`` against a model of the queue manager's read side, with 1,033 clk_pix and clk_q restarts. A ``pf_ready`` one edge later, a ``pf_free`` not held at zero in a restart and a ``pf_free`` without its margin each fail. In the last run 5 commits met the first cycle of a restart and none of those frames arrived.
   * - R31
     - Found in the review of the interface, clock and latency changes. Documents no longer matched the design: the budget counted 12 primary clocks where the routed design has 13 clocks and 2 resets on the primary lines, the rxc_n reset copies did not name the MAC transmitter's received-PAUSE flops, the floorplan's member list named ``pause_rx_cross``, which left with the PAUSE timer's move into rxc_n, the register bus still ORed the host flush into ``flush_cause`` where it now has a port of its own, and the register read window gave the camera ports' 16 ns margin from a measurement alone.
     - minor
     - :doc:`spec`, :doc:`floorplan` and :doc:`register_bus` corrected. The camera round trip is now derived as 8 clk_eth and 7 pclk_cam_n periods, 232.4 ns, and 234.0 ns with pclk_cam_n 1% slow. ``scripts/floorplan.py`` still lists ``pause_rx_cross``, which matches no cell, and is left to its owner.
     - Documents only. The derived round trip equals the longest one that ``regs-test`` measures (232 ns).
   * - R32
     - Found in the review of the pieces of a long downstream gap. A stopped display that holds DE high with HS and VS static leaves no blank word, so the merger sends no request, credit message or fragment, the pieces never apply, and the supervisor, which does not look at DE, never flushes the link. Frames wait in the prefetch FIFOs until DE falls. The review found no case in which fewer than 41 idle words come before a boundary or a far end resumes inside a fragment.
     - minor
     - Documents: the pieces apply to a display whose DE stays low, and one that holds DE high carries nothing until DE falls (:doc:`tunnel`, "Words and gaps", and :doc:`interface`). Listed in the README's known issues.
     - Fragmenter bench cases ``idle_power_up``, ``idle_mixed``, ``idle_header_error``, ``display_stop`` and ``display_resume``, and top-level ``idle_display_*`` scenarios. The case with DE held high was worked by reading and is not run.
   * - R33
     - Found in the review of the ``cdc_pulse`` reset change. A pulse accepted while the destination clock is stopped and its reset is held is dropped when the reset releases more than about one destination edge after the clock returns (a throwaway Icarus bench delivered 1 of 2 pulses with the release 4 edges late), where the crossing note said it was delivered.
     - minor
     - :doc:`crossings_lib` corrected. Every destination reset of a ``cdc_pulse`` in the hub includes a PLL lock, which returns after its clock, and restarts the state the pulse acts on, so nothing changes at the pins.
     - Library bench ``tb/lib/tb_cdc_pulse.sv`` with each side reset alone and both together after odd and even counts; top-level ``reset_eth_after_camera_restart`` and ``reset_q_after_parity_error``. The stopped-clock case is not in a committed bench.
   * - R34
     - Found by a test at the hub's pins. A class-c frame sent whole on rgmiiN_txd 0.1 to 1 us before a clk_eth reset was counted as lost to the FIFO restart and never as delivered. The retire entry waited for the FIFO's release pointer, which is published one word per clk_eth, so a read-side restart in the first few microseconds after a release cleared a release the write side had not yet seen.
     - serious
     - :doc:`reassembler`: a release count per class in clk_eth without reset, crossing in Gray code, decides when an entry leaves, and a restart splits its waiting frames into delivered and dropped (reset) when ``wr_in_reset`` falls. The MAC receiver and the queue manager take only space decisions from ``wr_free`` (:doc:`crossings_lib`).
     - Top-level ``reset_eth_after_delivery`` (fails before the change, delivered 5 to 5 and lost 0 to 1) with its control ``reset_eth_after_delivery_late``, and ``release_count link N`` in every RTL scenario; reassembler bench ``eth_reset_after_release`` with two planted faults. ``reset_eth_after_parity_error`` no longer over-counts upstream frames.
