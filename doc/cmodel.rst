C++ tunnel model
================

The model holds both ends of one link's tunnel, clock by clock, as plain C++17 with no global state. ``HubEnd`` and ``ModuleEnd`` each own a sender (fragmenter and merger) for their outgoing direction and a receiver (separator and reassembler) for the incoming one, plus their link controller. The same classes are meant to serve as far end and scoreboard of the top-level Verilator testbench, so the headers in ``cmodel/include/vireo`` are the interface and everything is deterministic. The only random source is the bit-error generator of the harness, seeded from ``LinkConfig::seed``.

We wrote it against :doc:`tunnel` and the Murphi model in ``model/tunnel.m``. Where the text leaves a choice open, the choice is listed under `Decisions`_ below.

Building and running
--------------------

The make fragment ``mk/cmodel.mk`` builds into ``build/cmodel`` with ``g++ -O2 -std=c++17``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``cmodel``
     - ``libvireo_tunnel.a``, the driver ``tunnelsim`` and the test program ``tunnel_tests``
   * - ``cmodel-test``
     - unit tests and short directed scenarios, about 10 s on an idle machine, closing with ``N passed, M failed``
   * - ``model-runs``
     - the throughput sweeps and full scenarios, outside CI, raw CSV and ``summary.txt`` in ``build/cmodel/runs``
   * - ``cmodel-mutants``
     - plants each fault of ``cmodel/tools/mutants.sh`` in a copy of the model and requires the named tests to fail

``tunnelsim throughput --pattern 1045 --window 48 --offset 4319906`` repeats a single sweep point and prints both ends' counters. ``tunnelsim scenario NAME`` runs one scenario, and ``tunnelsim scenario all`` runs every one.

Time base
---------

Both rasters and the Ethernet side run on one integer tick of 1/259.875 GHz, the slowest rate in which clk_pix, the camera clock and the 8 ns Ethernet byte are all whole periods.

.. list-table::
   :header-rows: 1

   * - Event
     - Period in ticks
   * - clk_pix (74.25 MHz)
     - 3500
   * - camera pixel clock (41.58 MHz)
     - 6250
   * - Ethernet byte at 1 Gb/s
     - 2079

The display and camera periods keep the locked 14/25 ratio. Raster offsets are given in units of 250 ticks, so a unit is 1/14 of clk_pix and 1/25 of the camera clock. One camera frame is 34,650,000 units, exactly two 720p60 frames or one 1080p30 frame.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Call
     - Meaning
   * - ``HubEnd::display_clock(word, words_to_line_start)``
     - one clk_pix. The word is the delayed SoC video, the count is what the merger sees through the delay line (the RTL caps it at 40). Returns the merged word.
   * - ``HubEnd::camera_clock(word)``
     - one camera clock at the hub separator. Returns the video with every blank word zero.
   * - ``ModuleEnd::display_clock(word)``
     - one clk_pix at the module separator
   * - ``ModuleEnd::camera_clock(word, words_to_line_start)``
     - one camera clock at the module's sender. Returns the camera word with fragments.
   * - ``send_frame(bytes, class, tag)``
     - puts a complete frame into the end's ingress queue. Returns false when the queue limit drops it.
   * - ``set_delivery(callback)``, ``advance(tick)``, ``pause_port(until)``
     - the far-end Ethernet port. Frames leave one at a time, each taking its bytes plus 20 at 8 ns a byte, and leave the buffer when the last of those bytes is sent.
   * - ``pause_requested()``
     - XOFF state of the ingress queue
   * - ``flush(cause)``, ``lock_lost()``, ``lock_restored()``, ``camera_clock_stop()``, ``camera_clock_start()``, ``reset_tunnel_state()``
     - link events, applied in the call
   * - ``Receiver::restart_alone(epoch)``
     - a reset of the hub's receiver alone (the reassembler's pclk_cam_n), with the epoch then running. The reassembler's testbench uses it.
   * - ``counters()``, ``state()``, ``epoch()``, ``credits()``
     - observation
   * - ``EndConfig::up_state_clocks``
     - hub only: clk_pix from a new epoch until the controller sees the receiver's state of it (1 by default, the least the RTL allows). Until then the hub sends no request and its credit messages carry 255 and 0.
   * - ``EndConfig::piece_start_words``, ``HubEnd::piece_words()``
     - hub only: the words already counted in the first piece before the first display word (0 by default), and the count of the last display word, 0 at a line start or piece boundary
   * - ``DisplayRaster::idle``
     - the raster gives zero words with DE, HS and VS low and no line start in its lookahead, as a display without video does

``Link`` in ``vireo/link.hpp`` is the harness used by the tests and runs. It generates the 720p60, 1080p30 and 800p30 rasters, the traffic sources with a 26 us pause reaction, bit errors at a given rate on the tunnel words, and the scoreboard. ``FragmentTap`` follows the fragments on one wire so that a test can flip a bit in a chosen word of a chosen message.

Counters
--------

Every end counts fragments, probes, credit and resync messages sent, header errors, body CRC errors, stale messages, sequence breaks, frames and bytes delivered per class, buffer overruns and held frames returned. Frames dropped are counted per class by reason (FCS, sequence, missing, flush, stale, reset, overrun) at the receiving end. The sending end counts ingress drops, frames taken back unsent by the harness and frames lost at a flush (``frames_lost_at_flush``, below). The harness checks at the end of every run that each class's sent frames equal delivered frames plus these counts, exactly.

What bit-exact covers
---------------------

The following are exact, word for word and clock for clock, given the same video, lookahead and frame arrival:

- the tunnel word format of both directions, the header packing, the header CRC-8 and the control body CRC-8 (polynomial 0x07, initial value 0xFF, MSB first);
- the idle word in every blank word without a fragment;
- fragment boundaries, because the merger decides at each free blank word from the words left to the next line start;
- the merger order (resync, credit, probe, express, bulk, idle) and the credit refresh after eight line starts;
- the pieces of a downstream gap without line starts: 4,096 words from the last line start or boundary, no start in the last 80, and the boundary taken as a line start by the sender's repetition rules;
- the sequence and frame numbers, the ledger, retirement order, the held-frame return count, the probe contents and the resync exchange.

The following are not modelled, so the RTL may differ from the model by a few clocks there:

- SRAM arbitration. The prefetch is filled at a fixed 570 Mb/s read share per link, the share the arbiter leaves when all three displays blank together.
- Crossing latencies. A received credit is applied on the clock that completes its message, where the RTL adds a cdc_word_fifo.
- Lock, clock-stop and reset detection. Events take effect in the call.
- The MAC, its RX FIFO and the pause frames themselves. The source sees XOFF and XON 26 us late.
- Video delay. Words pass through the model in the same clock.

Decisions
---------

These points are not settled by :doc:`tunnel`, and the model takes them as follows.

- Frame number 255 is handled by plain modulo-256 arithmetic, as the frame before 0. Reading 255 as a special "none" deadlocks a full window: with a 48-credit window and 1045-byte frames, a credit message that retires frames 254 and 255 together is ignored and nothing else can be sent.
- A flush lets the fragment on the wire finish. A reset of an end's tunnel state cuts it, and the far end fills the tail with whatever words follow.
- The flag that limits a resync message to one per gap is cleared by a line start, a piece boundary and a new epoch, at both ends. A module that changes its epoch therefore sends its flush request of the new epoch in the same gap.
- The downstream receiver ends a discard after 40 idle words in a row, and the upstream one only at the next line start. ``FragmentTap`` follows the same rule, so a test can hit a second message in a gap without line starts.
- A frame is admitted (credits reserved) at the first free blank word where its class is considered. A frame admitted but not started at a flush stays queued and is sent in the new epoch.
- The hub sends credit messages in RESYNC and RUN, and applies received credit messages only in RUN, because the acknowledge sets the credit count and would overwrite any count taken before it.
- After a reset the module takes the epoch of the first hub header that is not a resync request, sends flush requests, and drops received data until it adopts a request.
- Dropped frames are counted once. A partial frame dropped by a flush is counted at the receiver. So is a first fragment cut by a lock loss or reset, because the rest of that frame arrives without a start. Frames of another epoch, or received while the end has no epoch, are counted there once per frame number. The sender's abandoned-frame count is kept for the register but is not part of the accounting.
- A frame of which nothing reached the receiver before a flush is counted by its sender, as :doc:`tunnel` describes. The receiver records per class the last frame number it saw (``next_frame - 1``) at each epoch change, and the hub's request and the module's acknowledge carry it in bytes 2 and 3, with 255 in byte 4. The sender keeps the number of the last frame it started in the epoch that ended, and counts at the resync message. The hub counts only when the epoch that ended reached RUN, and the module only when it had adopted that epoch, so a sender after a reset, after LEARN or after a flush in RESYNC counts nothing.
- Three receiver rules keep that count exact in the tests, and :doc:`tunnel` does not state them. A data fragment of the epoch just before the receiver's own, with a frame number after the one the receiver names, is not counted at the receiver, because its sender counts it at the flush. Without this an upstream frame still on the wire when the hub flushes is counted by both ends. A receiver that has lost its state in a reset names the last number it counted since then, which includes the frames of the learnt epoch it dropped while waiting for a request. And the hub counts a first fragment cut by its link going down before it advances the epoch, so the cut frame is among the numbers it names.
- A reset of an end (``reset_tunnel_state``) keeps its receiver's last frames seen, as a clk_pix reset keeps the reassembler's. For a module this is more than :doc:`tunnel` asks, which lets it name 255 after its reset. The model's module therefore counts exactly where a module built to the letter would count again the frames it had received before its reset, and the tests of module restarts ask for exact accounting.
- A reset of the hub's receiver alone (``Receiver::restart_alone``) loses those numbers, as a pclk_cam_n reset loses the reassembler's. Until its next epoch change the receiver names 255 for the epoch before the one it came out of reset in, so every frame of that epoch that arrives is left to the sender. At that change it names ``next_frame - 1`` for the epoch it came out of reset in and 255 for any other (:doc:`tunnel`, "Counting dropped frames"). The test ``receiver_restart_alone_names`` checks the three cases, including the one that follows LEARN, which the reassembler's testbench does not reach.
- A hub that learns its epoch after a reset restarts its held return count there. Held frames that leave between the reset and LEARN are already inside the grant. Counting them again puts the module's credits above the window, at 91 of 72 in ``restart_hub`` with seed 26, and ``hub_restart_alone_held_frames`` runs that seed for that reason.
- Each class has a 4096-byte prefetch, and a frame takes ceil((n + 4) / 512) cells of the queue.
- The probe interval of 80 us is 5940 clk_pix downstream and 3327 camera clocks upstream.

Budgets it reproduces
---------------------

Each figure is the model's delivered Ethernet frame rate at the far end over a whole camera frame, with both directions saturated. The runs and their commands are recorded in ``runs/model-throughput.md``.

.. list-table::
   :header-rows: 1

   * - Budget
     - Specification
     - Model
   * - Downstream at 720p60, 1522-byte frames
     - about 383 Mb/s with the vertical blanking
     - 384.3 Mb/s
   * - Downstream at 720p60, worst frame size (64 bytes)
     - about 351 Mb/s
     - 355.9 Mb/s
   * - Downstream at 1080p30, 310 Mb/s offered in bursts
     - about 228 Mb/s, pause engaged
     - 223.8 Mb/s, pause engaged, no frame lost
   * - Upstream at 800p30, 1522-byte and 64-byte frames
     - about 116 and 107 Mb/s
     - 115.4 and 105.5 Mb/s
   * - Upstream at 800p30, worst frame size (71 bytes)
     - not budgeted
     - 97.5 Mb/s
   * - Credit window of 48, 1522/200 mix
     - 278 to 295 Mb/s
     - 276.9 to 282.3 Mb/s
   * - Credit window of 48, 1045-byte frames
     - 274 to 278 Mb/s in active lines
     - 315.5 to 326.0 Mb/s

The last row is not reproduced. In the model a 1045-byte frame takes about 23 us to send and 8.5 us to forward, so the third frame waits only when the credit message waits more than about 14 us for a camera gap, and the wait varies from frame to frame because the frame time and the 39.7 us camera line are not commensurate. The specification's range matches a loop that waits the full 30.8 us every time. The 48-credit window still misses the 300 Mb/s bar with the 1522/200 mix, so the 72-credit window stands on that case.

Known limits
------------

- Frames lost at a flush are counted as :doc:`tunnel` limits it. After a flush in RESYNC the frames lost at the first flush are not counted if the first acknowledge was lost, and a sender that lost its state in a reset counts nothing. A hub reset in RESYNC while the module still runs the epoch before makes the hub name 255 for that epoch, and the module then counts again frames that the hub had already delivered. No test covers this case.
- ``HubEnd`` has no event for a reset of its receiver alone. The reassembler's testbench calls ``Receiver::restart_alone`` on the hub's receiver and flushes the hub only from RUN, so the hub never goes through LEARN after such a reset in a full-link run.
- Upstream, frames of 67 to about 80 bytes are the worst case (97.5 Mb/s), not 64-byte frames, because they need a second fragment with its own 4-word header for a few bytes.
