Top-level verification
======================

The top-level testbench (``tb/top/tb_top.sv``) drives ``hub_top`` only through its pins and checks it only at its pins and registers. The SoC, the three link chip pairs, the three RGMII partners, the SRAM and the host are all stand-ins inside the testbench. The far end of each tunnel is the bit-exact C++ model of :doc:`cmodel` (``vireo::ModuleEnd``), reached through DPI-C, and the same C++ glue keeps the scoreboard. The testbench runs in Verilator 5 with ``--binary --timing``, and the whole bench is one binary whose scenario is chosen by plusargs.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - tb/top/tb_top.sv
     - DUT, SRAM model, board clocks, SPI master, event handlers, run sequence
   * - tb/top/display_source.sv
     - SoC clock lane and 12 display lanes as serial bit streams, due edges of each word
   * - tb/top/camera_port.sv
     - one deserializer port: PCLK, data, HS (line valid) and VS (frame valid)
   * - tb/top/camera_monitor.sv
     - one camera's LVDS lanes, sampled mid-bit and framed by the clock lane
   * - tb/top/rgmii_port.sv
     - one RGMII partner: receive pins with a drifting clock, transmit pins sampled on TXC
   * - tb/top/loopback.sv
     - behavioural hub used only by the checker self-test
   * - tb/top/far_end.cpp
     - DPI-C glue: rasters, far-end models, traffic, scoreboard, every check's verdict
   * - tb/top/tb_fourstate.sv
     - Icarus bench of the reset sequence
   * - tb/top/stand_in/ECLKBRIDGECS.v
     - a plain mux for the edge-clock bridge, used while sim/ecp5 has no model of it

The SystemVerilog side does everything that has a time: edges, bits, nibbles and SPI cycles. Every reference and every verdict is in ``far_end.cpp``, which also holds the three ``ModuleEnd`` instances and their rasters. Units not yet listed in ``rtl/files.f`` are found by module name in the ``rtl/`` folders (``-y``).

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Pins
     - Model
   * - soc_pclk, disp_lane[11:0]
     - 519.75 Mb/s serial lanes, 1100011 on the clock lane, VESA 24-bit mapping of :doc:`display_rx` with bit 6 first. Data lags the clock lane by half a bit. The lanes fall in four skew classes of 0, 1/12, 1/6 and 1/4 bit, with the four lanes of each display in different classes, and one process drives each class to keep the event count down. No jitter is added.
   * - cam_ref_clk
     - 41.58 MHz, exactly 14/25 of the SoC pixel clock
   * - desN_pclk, desN_data, desN_hs, desN_vs
     - PCLK on the camera reference grid at a phase of its own per link (0.23, 0.52 and 0.81 of a period after the reference edge at start). Words change on the falling edge, because the hub is taken to sample on the rising edge, which :doc:`interface` does not state. While the deserializer is unlocked the PCLK can run off frequency and the data is random. A stopped PCLK is held low.
   * - serN_lock, desN_lock
     - high, dropped by events
   * - osc_25m
     - 25 MHz
   * - rgmiiN_rxc, rgmiiN_rx_ctl, rgmiiN_rxd
     - 125 MHz with the frequency in a triangle between -100 and +100 ppm (200 us period, each port a third of a period apart). Data changes a quarter period before each RXC edge, as from a partner that delays its clock. RX_ER is never asserted.
   * - spi_*
     - mode 0 master at 20 MHz, read and write as in :doc:`interface`, a read repeated up to 8 times while the status is BUSY
   * - sram_*
     - ``sim/sram/sram_1mx36.sv`` with its own timing checks

Rasters
-------

.. list-table::
   :header-rows: 1

   * - Raster
     - Active
     - Total
     - HS (front, sync)
     - VS (front, sync)
   * - display, short
     - 96 x 10
     - 160 x 14
     - 8, 16
     - 1, 2
   * - display, short after a mode change
     - 96 x 10
     - 136 x 14
     - 8, 8
     - 1, 2
   * - display, long (720p60)
     - 1280 x 720
     - 1650 x 750
     - 110, 40
     - 5, 5
   * - display, long after a mode change to 1080p30
     - 1920 x 1080
     - 2200 x 1125
     - 88, 44
     - 4, 5
   * - camera, short
     - 96 x 10
     - 160 x 14
     -
     -
   * - camera, long (800p30)
     - 1280 x 800
     - 1650 x 840
     -
     -

The three displays start 37 words apart. Active pixels are random. Blank display words carry zero unless a scenario sets the SoC blanking data (``+blank_data``).

A display named in ``+idle_displays`` (a mask of links) sends zero words from power-up, and the ``display_stop`` event makes a display send zero words from then on. The SoC clock lane keeps running in both cases, and DE, HS and VS stay low, so the link sees one endless gap.

The display aligner dwells 2^17 words at each phase, which takes 30 to 55 ms at 720p and far too long for a short run. The short-raster build therefore compiles a copy of ``hub_top.sv`` in ``build/top/rtl`` in which the aligner instance gets ``DWELL_LOG2 = 10`` and ``RASTER_TIMEOUT_LOG2 = 12``, the values of the display unit's own testbench. Verilator takes no ``defparam`` below the first level. The build stops if the copy cannot be made. ``top-long`` uses the RTL as it is.

Far end and traffic
-------------------

Each link has one ``ModuleEnd``. Every sample of the serializer port goes to it while serN_lock is high, and each deserializer word comes from its camera sender, which writes fragments into the blanking of the module's own raster. A bit error is planted with the model's ``FragmentTap`` on the wire between the two. A second tap follows every downstream word from power-up, because a tap that starts inside a fragment skips the rest of its gap, and an endless gap never ends. After a ``link_flush`` event with argument 1 it flips one bit of the first body word of the next resync request, so that request fails its body CRC at the far end.

Frames are built by the glue. Express frames carry a VLAN tag with PCP 5 to 7, bulk frames are untagged, and every frame names its direction, link, class, sequence number and size right after the EtherType, with pseudo-random bytes after that. Downstream frames enter at the RGMII receive pins and are delivered by the far end. Upstream frames are handed to the far end's sender and are taken off the RGMII transmit pins.

.. list-table:: Traffic profiles
   :header-rows: 1

   * - Profile
     - Frames
   * - mixed (downstream default)
     - 64, 65, 128 to 1522 bytes of both classes, with bad FCS (300 and 128 bytes), runts (40 and 63 bytes) and over-length frames (1530 and 1600 bytes) in the cycle
   * - good (upstream default)
     - the same sizes, all good
   * - min64, min65, max, worst
     - 64-byte, 65-byte, 1522-byte or 1045-byte frames
   * - sizeN (for example size71)
     - N-byte frames of both classes
   * - none
     - no frames

A source sends bursts of four frames back to back (12-byte gap, 7-byte preamble) and idles between bursts to reach its average load. Downstream load is 0.3 of 1 Gb/s and upstream 0.06 unless the scenario says otherwise. During a reset event every source sends back to back, so that a transfer is offered in the first cycle after the reset ends.

Partner pause
-------------

The RGMII partner obeys the hub's PAUSE frames with the slowest reaction that the pause headroom allows. The headroom of :doc:`queue_manager` (section "Limits and pause") is 3.25 KB, or 3,328 byte times at 1 Gb/s. It holds one of our frames in progress and one partner frame (1,542 byte times each, a 1,522-byte frame with preamble, SFD and gap) and the PAUSE frame (84 byte times), 3,168 byte times in all. That leaves 160 byte times, or 1,280 bit times, for the partner's reaction.

- The partner finishes the frame it is sending and may start new frames until 1,024 bit times (128 byte times, 1.024 us) after the last byte of the PAUSE, which is the 802.3 reaction at 1 Gb/s and fits the 1,280 bit times above.
- The pause ends quanta x 512 bit times after the last byte of the PAUSE, as 802.3x gives. A PAUSE that arrives while the partner is paused restarts that time and does not add a second reaction. Quanta zero ends the pause at once.
- A PAUSE that the hub does not refresh in time therefore lets the partner resume, and the RX FIFO and queue checks see the frames that follow.

Every MAC control frame on the transmit pins must equal, byte for byte, the PAUSE of :doc:`mac_tx` for its link: destination 01-80-C2-00-00-01, source 02-76-54-00-00-0n, EtherType 0x8808, opcode 0x0001, quanta of 0xFFFF (the PAUSE_QUANTA reset value) or zero, 42 zero bytes and the FCS. Frames with non-zero quanta are counted as XOFF and the others as XON.

Reference points
----------------

- A display word is due at the serializer port 48 clk_pix edges after the last clk_pix rising edge before the centre of the word on an unskewed data lane, which is the display unit's convention plus the merger and output stages. The testbench samples the port on each rising edge of serN_pclk and counts the clk_pix rising edges up to that sample. clk_pix edges sit close to bit centres, so the count at a word centre is taken from recorded edge times one bit later, which leaves no race.
- A camera word's delay is counted from the clk_cam edge before the PCLK rising edge that captures it to the clk_cam edge before its D0 leaves the lanes. This is the convention of :doc:`camera_path`. The lanes are mapped as in that note (lane 0 data 0 to 6, lane 1 data 7 to 11, HS and VS, D0 first).
- clk_pix and clk_cam are read by hierarchical reference (``dut.clk_pix``, ``dut.clk_cam``).
- While the register bus does not answer, the MAC receive counters (0x10 to 0x17) are read from ``dut.g_link[n].receiver`` instead, and every check line that uses them says so. These references are to be removed once the bus reads them. No other counter exists in ``hub_top`` yet.

Checks
------

Every check prints one PASS or FAIL line with its figures. A scenario passes only when every check in it passes and the run exits cleanly.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - video link N
     - Once the port shows video, every sample equals the word due: data of active words, HS, VS and DE of every word. Before that, and in the window of a clk_pix reset, the port may only be idle (zero data, syncs low). The port must show video and be running at the end. A display that is idle from power-up has no active word, so its blank words must have been checked instead.
   * - tunnel_format link N
     - The far end parsed the blank words with exactly as many header errors and body CRC errors as were planted, no buffer overrun and no truncated fragment beyond one for each serializer lock loss, and it has resynced at least once
   * - camera link N
     - Every lane word equals the word captured at the deserializer pins a fixed number of clk_cam earlier. The delay is learnt over the first 50 active words, or named by ``+expect_cam_delay``, and must then be the same after every restart. Blank words must be zero. The lanes may be idle only before the first start and in the window of a restart event. From a deserializer lock loss until 20 us after the lock returns the lanes are not checked, because the words on the port are not video and the specification leaves their fate to the restart that follows. The path must be running at the end.
   * - frames_down link N intact, frames_up link N intact
     - Every delivered frame equals the frame sent, in its class, in order within its class and never twice. At least one frame is delivered.
   * - frames_down link N accounted
     - The frames missing at the end equal the drops counted for them: RX FIFO drops (0x15) and limit drops (0x22) at the hub, the far end's receiver drops, and the frames the hub counted lost at a flush (0x38, 0x39). A frame that a reset of a domain holding it could have dropped may be missing uncounted, as the spec's reset table allows.
   * - frames_up link N accounted
     - The frames handed to the far end equal the frames delivered intact on the transmit pins, plus the reassembler's drops (0x46 to 0x4C), plus the far end's ingress drops, its frames lost at a flush and its frames still queued at the end. Only a pclk_cam_n reset exposes frames, because it clears the reassembler's counters. A clk_eth reset exposes none, because the FIFO restart counts every frame it drops. A pclk_cam_n reset, or a camera clock stop that holds that domain in reset, also lets the far end count as lost at the flush frames that the hub had delivered (:doc:`tunnel`, "Counting dropped frames"). The excess is allowed only at the far end's first resync after such a reset, and at most the frames delivered before the reset and the lost count of that resync. A link without such a reset has none.
   * - rx_counters link N
     - FCS errors (0x12), runts (0x13) and oversize frames (0x14) equal what the partner sent
   * - rgmii_tx link N
     - every transmitted burst has a preamble, an SFD, no TX_ER and a good FCS. One burst per port may be cut while a reset of clk_eth or of that link's pclk_cam_n is under way.
   * - pause_tx link N
     - every MAC control frame is an exact PAUSE (above). With ``+expect_pause`` (a mask of links) at least one XOFF is seen on each named link. The detail gives the XOFF and XON counts and how often the partner's pause ran out before a refresh or XON.
   * - tx_counters link N
     - the MAC transmit counters equal what the pins showed: data frames with a good FCS (0x60), their bytes from destination address to FCS (0x61), PAUSE frames (0x62), the partner's PAUSE frames with non-zero quanta (0x63) and bursts ended with TX_ER (0x64). Each counter is compared with the pins as they were during its own read, because upstream frames can still leave after the drain, and it must lie between the counts at the start and at the end of that read. After a clk_eth reset the counts are taken since the reset's end and since its start.
   * - credits_up link N
     - after the drain the far end's sender holds all 72 upstream credits
   * - held link N
     - with ``+check_held`` (a mask of links), held frames returned (0x4D) is not zero
   * - limit_drops link N
     - with ``+no_limit_drops``, no frame dropped at the queue limit (0x22)
   * - in_flight reset K
     - With ``+check_in_flight`` (bit 0), at the start of every reset of clk_pix, clk_q, clk_eth or pclk_cam_n some link it touches has upstream frames in the hub, counted as frames the far end sent whole minus frames delivered. With bit 1 also set, a burst must be on some port's transmit pins at a clk_eth reset. Only reset_clk_eth sets it, because R5 and R6 reset clk_eth while every port is paused, when no burst can be on the pins.
   * - recovery link N
     - With ``+check_recovery``, for every serializer lock, deserializer lock or camera clock that returns on the link, the time from the return until the far end has resynced and a frame has then been delivered in each direction. The resync must come after the cause started and the frames after both the return and the resync. The time is printed and must be within the event's bound (see "Recovery bounds").
   * - flushes link N
     - With ``+check_recovery``, counted from a baseline taken just before the first event, once every far end has synced. A link with events must show at least one far-end resync, its supervisor counters (0x50 to 0x53) must count exactly its serializer lock losses, deserializer lock losses, camera clock stops and one flush per event, and its flushed bit in IRQ_STATUS must be set. A link without events must show no resync, no count and no flushed bit. A case with resets or with the header error of lost_at_flush fails this check, because it does not count them.
   * - register_id, sram_timing
     - ID reads 0x7654_0001 with status OK. The SRAM model saw no setup, hold or bus error with the assumed part figures of :doc:`io_timing`, and the board model saw no time at which the hub and the SRAM both drove DQ at the SRAM's pins.
   * - stuck_header_counters
     - With ``+stuck_header_us``, after the drain: the stuck word was read exactly four times, QM_PARITY_ERRORS (0x0011) reads 4, IRQ_STATUS bit 6 is set, QM_FREE_CELLS (0x0010) reads 8191, QUEUE_HEADER_DROPS (0x27) reads 1 on the stuck frame's link and 0 on the others and read 1 already 40 us after the first fetch, and on every link the frames enqueued (0x20) equal the frames dequeued (0x23, 0x24) plus the header drops
   * - stuck_header_moving
     - With ``+stuck_header_us``, the stuck frame's queue dequeued at least one frame between the read 40 us after the first fetch and the end
   * - ser_lock mid-fragment link N
     - the serializer lock was dropped while a data fragment was on the port
   * - EVENT flushes link N, reset DOMAIN flushes
     - the links of the spec's tables resynced within the event's bound and the others did not. With ``+overlap_events`` a link that has events of its own is left out of another link's check, and flushes link N covers it.
   * - EVENT camera link N, reset DOMAIN camera
     - the camera paths that must restart did, and no other did, with the same exception for ``+overlap_events``
   * - reset DOMAIN access
     - the first register access after the reset completes and reads the register's reset value
   * - lost_eof link N
     - The source sends one more bulk frame of 1522 bytes and nothing after it until the header of that frame's EOF fragment has been corrupted at the far end, which knows the frame from the tag in its earlier fragments. A bulk frame still queued in the hub would retire the lost one by its start, and express sent at load in the meantime would hold the last bulk frame back in the hub's queue. From the corruption the source sends express only for 200 us, and the run is held until then. The lost frame must be retired by a probe and not earlier, and the far end's first credit message after the retire must leave within 160 us of the corruption (bound below). Express frames must be delivered in the 200 us after the corruption, and bulk frames sent after the lost one must be delivered once bulk resumes.
   * - credits link N
     - after the traffic has drained, LINK_STATE shows RUN and all 72 credits. A link has drained when its cells in use (0x25) read zero and the far end holds no partial frame and none to forward, and both still hold 100 us later, because a frame in a prefetch FIFO shows in neither place. With ``+drain_upstream`` the far end's sender must also have no frame queued and hold all its credits. The wait is polled every 10 us after ``drain_us`` and bounded by ``+drain_limit_us`` (2000 us by default), and every register read of the run comes after it
   * - rx_fifo_drops link N
     - no frame dropped at the RX FIFO (R8)
   * - quiet_runs link N
     - On a link whose display is idle or stopped, counted from its last line start at the port, at most 4,097 words pass between two runs of 41 idle words, and the link was watched for longer than one piece (see "Displays without line starts")
   * - header_resume link N
     - A data header flipped while the link's display is idle or stopped: 40 idle words in a row follow within 4,096 words of the bad header, the far end parses the next non-zero word as a header, and its sequence breaks rise
   * - request_repeat link N
     - After ``link_flush`` with a bad request body, the next resync request reaches the far end within 4,096 clk_pix of the bad one
   * - link_state link N
     - With ``await_run``, LINK_STATE shows RUN before the event's limit. The time from the board reset is printed.
   * - flush link N run, flush link N frames
     - With ``link_flush``, LINK_STATE shows RUN within 64 us of the bad request (or of the flush without one), and a frame is delivered in each direction in the 200 us after that
   * - relock camera link N, relock_eth_reset restarts
     - With ``relock_eth_reset``, 40 us after the deserializer lock returns the camera path restart counter (0x54) reads 1, the camera runs and the far end has resynced. After the clk_eth reset and the supervisor's first window, the restart counters of all links, which the reset cleared, read 0. The camera check refuses restarts from the reset on, so it compares every word through both.
   * - frame_eth_reset frame link N class C, frame_eth_reset counters link N class C
     - With ``frame_eth_reset``, the links were in RUN and quiet, the frame reached the partner intact and edge 56 came within 0.25 us of the set time after its last byte. Frames delivered of class C then stepped by exactly 1 and frames lost to a FIFO restart not at all (:doc:`reassembler`, "FIFO restart").
   * - release_count link N
     - In every pclk_cam_n cycle outside a restart, each class's frames that the reassembler's release count shows as released and not yet accounted are no more than its retire entries waiting (:doc:`reassembler`, "Retire and credits"). The check reads the reassembler's hierarchy, so it runs in every RTL scenario and not on the netlist.
   * - parity_error, parity_irq reset DOMAIN
     - With ``parity_reset``, one data word read with a bad parity bit gives QM_PARITY_ERRORS 1 and IRQ_STATUS bit 6. After the host clears bit 6 and resets the domain alone, bit 6 reads 0. The flushed bits are not compared, because the reset flushes every link.
   * - throughput_down link N, throughput_up link N
     - in full-length runs, at least 300 Mb/s downstream and 80 Mb/s upstream over the measuring window

The bound of lost_eof comes from :doc:`tunnel`, section "Probe". The lost frame was admitted before its EOF fragment went by, so its ledger entry passes the 80 us probe time at the latest 80 us after the loss. A probe sent before the loss holds the next one back to at most 80 us after it, which is again within 80 us of the loss. The same section gives 80 us as the worst credit loop, and that covers the wait for a free slot, the far end's retire on receipt and its credit message. The check allows 80 us plus 80 us, 160 us from the corrupted header to the credit message that returns the frame.

Displays without line starts
----------------------------

The bounds come from :doc:`tunnel` ("Words and gaps", "Receiving a gap", the RESYNC row of the link controller) and :doc:`interface` ("Video at the ports").

- Piece boundaries lie 4,096 words apart, counted from the last line start, and at least 41 idle words come before each. Between the ends of two such runs no more than 4,096 words pass. The specification does not say whether the line start itself is word 0 or word 1 of the count, so quiet_runs allows 4,097.
- A bad header starts no later than n = 4,015 of its piece, so the quiet run before the next boundary, and with it 40 idle words in a row, comes within 4,096 words of it.
- A request goes in the first free slot once its grant has arrived, and again in the first free slot of every later gap, a piece included. The grant is not visible at the pins, so request_repeat counts from the bad request, which came after the grant. The next boundary is at most 4,096 clk_pix later, and no fragment is in progress there.
- After the repeat the module answers in the first slot of its camera blanking, within one short camera line (160 clk_cam, 3.85 us). With 5 us for the crossing and the register read, the link must show RUN within 55.2 + 3.85 + 5, or 64 us of the bad request.
- At power-up the supervisor judges its first 1 ms window after clk_eth leaves reset, and the link is usable from then on. One piece and one camera line later the link is in RUN. idle_display_powerup polls LINK_STATE until 1,250 us after the board reset, which leaves about 190 us for the PLLs and the alignment. Links 0 and 1 reached RUN 1,037 and 1,041 us after the board reset in that run (``make top-smoke`` at commit fd2d18c).

The checks that pass on the RTL as it is were each run once by hand on a bad input, outside ``make top-smoke``: relock camera link 2 fails with the lock lost for 0 us (0x54 reads 0), relock_eth_reset restarts fails with a second deserializer lock loss about 550 us after the reset (``+overlap_events``, camera 2 reads 1), and parity_error fails with ``+parity_mask=0`` (QM_PARITY_ERRORS reads 0). quiet_runs fails in the self-test planted_quiet_runs. With a copy of the far-end model that ends the discard after 40 idle words, built in the build folder, header_resume passed in idle_display_header_error.

Recovery bounds
---------------

A flushed link must recover within one video frame of the cause going away. We take the frame of the video that the cause belongs to, because that video's return is what the recovery is counted from.

- A serializer lock belongs to the display link. Its bound is one 720p60 display frame, 1650 x 750 words at 74.25 MHz, or 16.67 ms.
- A camera clock and a deserializer lock belong to the camera link. Their bound is one 800p30 camera frame, 1650 x 840 words at 41.58 MHz, or 33.33 ms.

The long run ``recover`` measures each recovery against these bounds. To show that a recovery does not lean on the cause being short, the serializer lock stays lost for longer than one display frame and the camera clock stays stopped for longer than one camera frame.

A short-raster frame is 30 us, and the link supervisor judges the camera clock over 1 ms windows, so the short runs bound each event in time instead. Each bound is the supervisor's own figure with a margin, and all are well inside one 720p frame. ``+recover_us`` replaces every bound.

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
     - Reason
   * - serializer lock returns
     - 500 us
     - usable again within 40 ns, then one resync exchange
   * - camera clock returns
     - 1200 us
     - one 1 ms window after the return
   * - deserializer lock returns
     - 2200 us
     - the window holding the off-frequency PCLK is judged off, the next one on
   * - clk_eth reset
     - 1200 us
     - usable after the first window is judged
   * - clk_pix reset
     - 800 us
     - a new alignment search on the short raster
   * - other resets
     - 500 us
     - one resync exchange

Scenarios
---------

Every short run starts traffic 250 us after the board reset. Events are placed about 950 us into the traffic, once the supervisor's first window has passed, and run one after another. With ``+overlap_events`` each event starts at its own time instead, whether or not another is still awaiting its recovery.

Each event of ``+events`` is written ``kind:link:start_us:length_us[:arg]``. The events below serve the cases for displays without line starts and the later resets.

- ``display_stop``: the display of the link sends zero words from then on.
- ``await_run`` (link ``all`` for every link): LINK_STATE is read until it shows RUN, for at most ``length_us``.
- ``link_flush``: the host writes LINK_CONTROL bit 0. With arg 1 the first resync request after it gets a bad body.
- ``relock_eth_reset``: the deserializer lock is lost for ``length_us`` with the PCLK running on, and arg microseconds after its return clk_eth is reset alone at the next rise of the camera's VS.
- ``parity_reset``: a parity error on one data word, then the domain of arg (1 clk_q, 9 clk_eth) reset alone for ``length_us``.
- ``frame_eth_reset``: every source is silenced, and once every link is in RUN and quiet the host reads frames delivered of class arg (0x44 + arg) and frames lost to a FIFO restart (0x4C) of the link. Module n then sends one class-arg frame of ``+frame_reset_bytes`` (1,500 by default) upstream. The SOFT_RESET bit 9 write is started from the frame's burst on the transmit pins so that its SCK edge 56 lands ``length_us`` after the frame's last byte, timed by a monitor on MOSI. The usual clk_eth reset checks follow, and the two counters are read again.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Events and settings
     - What it adds to the common checks
   * - stalls
     - far-end port paused for 60 us on link 0 and 40 us on link 2
     - frames held at the far end are neither lost nor duplicated
   * - bit_errors
     - header and payload bit errors downstream (links 0, 1) and upstream (links 2, 0)
     - errors are caught by header CRC and FCS and the frames are counted as dropped
   * - mode_change
     - displays 0 and 2 switch to 136-word lines, downstream load 0.5, RGMII drift period 60 us
     - the video delay holds across the change and the port is paused rather than overrun
   * - reset_rxc
     - rxc_1 reset alone
     - no flush, no camera restart, frames of port 1 in flight may be lost
   * - reset_pclk_cam
     - pclk_cam_2 reset alone while port 2 is paused, upstream load 0.15
     - link 2 flushes and camera 2 restarts with the same delay, upstream frames held at the reset
   * - reset_clk_cam
     - clk_cam reset alone
     - every camera restarts with the same delay, no flush
   * - R3
     - serializer lock of link 1 lost mid-fragment for 20 us, then camera clock of link 0 stopped for 30 us and restarted at a new phase
     - video and camera delay on every link before and after, only the affected link flushes, the lock loss restarts no camera
   * - reset_clk_eth
     - Upstream load 0.2. Every port is paused at 700 us, port 0 is released 3 us before clk_eth is reset alone, and ports 1 and 2 after it.
     - At the reset port 0 is sending the frames held during its pause and the other ports hold frames in the reassembler. No frame is duplicated, every lost one is counted, and the first register access and the upstream frames after the reset are handled.
   * - R4
     - PAUSE of 0xFFFF quanta to port 1, its serializer lock lost, then a PAUSE of 0, upstream load 0.15
     - frames held in the hub's upstream buffer across the flush are never overwritten, duplicated or dropped uncounted, held link 1, and the far end's credits return
   * - R5
     - clk_q, clk_pix and clk_eth each reset alone while every port is paused, 1522-byte frames at 0.8 load, upstream load 0.1
     - the first access after each reset, no duplicate or unaccounted frame, upstream frames held at each reset
   * - R6
     - clk_pix and clk_eth each reset alone while every port is paused, upstream load 0.1
     - every link flushes, traffic resumes in both directions, upstream frames held at each reset
   * - R7
     - one last bulk frame of 1522 bytes on link 0 and its EOF header corrupted, express alone at 0.4 of 1 Gb/s for 200 us from the loss, then both classes again until 2200 us into the traffic
     - lost_eof
   * - lost_at_flush
     - the header of a downstream first fragment on link 1 corrupted, after which the far end loses its downstream lock for 20 us and flushes on its own. The hub keeps sending until the flush request reaches it, and none of those frames reach the far end.
     - the hub counts them at 0x38 and 0x39, and frames_down link 1 accounted holds with them
   * - R8
     - 65-byte frames at 0.9 load on all links
     - rx_fifo_drops
   * - R10
     - deserializer lock of link 1 lost for 40 us with its PCLK 1% fast, relocked at a new phase
     - camera 1 restarts with the same delay, link 1 flushes
   * - R12
     - SoC blanking data 0xA5C3E1, whose top nibble is the header marker
     - no blanking data leaks, so the far end sees no false header
   * - overlap_recovery
     - camera clock of link 2 stopped for 300 us from 1000 us, and the serializer lock of link 0 lost mid-fragment for 100 us from 1050 us, overlapping (``+overlap_events``). Each outage is longer than a short frame.
     - recovery link N, flushes link N, and the drain of both directions (``+drain_upstream``)
   * - stuck_header
     - one bit of word 0 of the first cell of the frame whose header is fetched first after 600 us inverted in every read from then on, default traffic on all links
     - stuck_header_counters and stuck_header_moving. frames_down link N accounted allows the dropped frame as the header drop that 0x27 counts.
   * - idle_display_powerup
     - display 2 idle from power-up (``+idle_displays=4``), displays 0 and 1 with video
     - link_state link N for every link, quiet_runs link 2, and frames in both directions on link 2
   * - idle_display_lost_request
     - every link in RUN by 1,000 us, display 1 stopped at 950 us, and 20 us later the host flushes link 1 with the first request's body corrupted
     - request_repeat link 1, flush link 1 run and flush link 1 frames, quiet_runs link 1
   * - idle_display_header_error
     - display 0 stopped at 900 us, and the header of a downstream data fragment on link 0 flipped 100 us later
     - header_resume link 0 and quiet_runs link 0. The frames lost in the discard are counted by the far end as sequence breaks and missing frames, so frames_down link 0 accounted stays exact.
   * - reset_eth_after_camera_restart
     - deserializer lock of link 2 lost for 3 us at 950 us with its PCLK running at its own phase, then 40 us after its return a clk_eth reset in the camera's active lines
     - relock camera link 2, the clk_eth reset checks, relock_eth_reset restarts, and every word of camera 2 through the reset and the first window after it
   * - reset_q_after_parity_error, reset_eth_after_parity_error
     - a parity error on one SRAM data word at 950 us, IRQ_STATUS bit 6 cleared, then clk_q or clk_eth reset alone
     - parity_error and parity_irq reset clk_q or clk_eth, with the reset's own checks
   * - reset_eth_after_delivery, reset_eth_after_delivery_late
     - ``frame_eth_reset`` on link 0 class 0 and then link 1 class 1, with edge 56 of the clk_eth reset 0.5 us after the frame's last byte (4.75 us in the late control)
     - frame_eth_reset frame and counters. On the RTL of dc68c8e, before the release count, both counters checks and frames_up link 0 and 1 accounted fail in reset_eth_after_delivery (delivered 5 to 5, lost 0 to 1), and the late control passes.

release_count was run once by hand on a bad input, outside ``make top-smoke``: with a copy of the reassembler whose accounted count does not take the release count when ``wr_in_reset`` falls, built in the build folder, reset_pclk_cam fails it on link 2 (class 0 above its entries in 52,941 cycles), while every other check of that scenario passes. reset_eth_after_delivery passes on that copy, because its frame has left the queue before the reset.

The full-length runs in ``tests/cases/top/long`` use the 720p60 and 800p30 rasters.

- R1 sends 1045-byte frames, the worst size of R1, at line rate into every port and checks the throughput bars. R1_min64 does the same with 64-byte frames downstream and 71-byte frames upstream, the model's worst upstream size, at 0.12 load.
- mode_1080 switches display 1 from 720p60 to 1080p30 (74.25 MHz, 2200 x 1125) 5 ms into traffic, with 0.5 of line rate offered, which is more than a 1080p30 blanking carries. Port 1 must be paused (pause_tx), no frame may be lost to the RX FIFO (rx_fifo_drops) or the queue limit (limit_drops), and the video check holds on every line across the change.
- recover stops the camera clock of link 2 for 40 ms from 1 ms into the traffic, 1.2 camera frames, and drops the serializer lock of link 0 inside a fragment for 20 ms from 5 ms, 1.2 display frames. The two outages overlap, so the events are over about 42 ms into the traffic, where one after the other they would take until about 63 ms. Each recovery is printed and must be within its frame bound, only links 0 and 2 may flush, and every display word and camera word is checked on all three links. The traffic runs 45 ms at the default loads.

The drain of recover is sized for the backlog that the outages leave.

- Downstream, a link whose tunnel is down fills its queue until the partner is paused, and the queue never holds more than its limit of 2048 cells of 512 bytes (8.4 Mb). That takes 28 ms to leave at the 300 Mb/s bar.
- Upstream, the far end of link 2 goes on taking frames at 0.06 of 1 Gb/s through the camera stop. Even if none left before the traffic stopped, 44 ms of it is 2.64 Mb, which takes 33 ms to leave at the 80 Mb/s bar.

The case polls the drain for up to 40 ms (``+drain_limit_us``), 1.2 times the larger figure, and includes the far end's sender in it (``+drain_upstream``). The poll ends as soon as every link has drained, so the limit costs simulated time only on a link that does not drain.

Self-test
---------

The self-test shows that the checks can pass and that each one fails on a fault. The loopback module stands in for the hub. It samples the display lanes mid-bit from the clock lane edges, decodes them with its own copy of the mapping and launches each word at the edge on which it is due, with the forwarded clock inverted. It captures the deserializer pins and sends each word on its own serial lanes 16 clk_cam later. Its tunnel is a second model, ``vireo::HubEnd``, which fills the blank display words and separates the camera blanking. Its upstream frames leave on its own RGMII transmit pins (TXC from clk_eth90), so they reach the scoreboard through the testbench's transmit monitor. It takes good downstream frames straight from the traffic source rather than from the RGMII receive pins, and it answers the counter reads that the accounting needs. The self-test runs select the checks that this stand-in exercises with ``+only``.

The loopback run carries a far-end stall, a header and a payload error, a serializer lock loss, a lost bulk EOF, a camera clock stop and a mode change. Resets, deserializer lock losses and received pauses are not exercised by it. Each planted run must fail in the check named by its ``+planted_check`` plusarg.

.. list-table::
   :header-rows: 1

   * - Run
     - Planted fault
     - Check that rejects it
   * - loopback
     - none
     - all 45 checks pass
   * - planted_delay
     - the reference expects 47 clk_pix
     - video link N
   * - planted_cam_delay
     - the reference expects 15 clk_cam
     - camera link N
   * - planted_corrupt
     - one upstream frame of link 0 has a bit flipped after the hub's FCS check
     - frames_up link 0 intact
   * - planted_duplicate
     - one upstream frame of link 0 is delivered twice
     - frames_up link 0 intact
   * - planted_drop
     - one downstream frame of link 1 is lost without a count
     - frames_down link 1 accounted
   * - planted_blank_leak
     - blank words without a fragment carry the SoC blanking data (0xA5C3E1)
     - tunnel_format link N
   * - planted_transmit_error
     - one bit of an upstream frame of link 0 is flipped on the transmit pins
     - rgmii_tx link 0
   * - planted_rx_counters
     - against the hub itself, the reference counts one bad-FCS frame more than was sent
     - rx_counters link 0
   * - loopback_pause
     - none. 65-byte frames at line rate into a reference hub whose queue holds 40 cells (XOFF 20, XON 5) behind 512 bytes of prefetch per class, and which sends PAUSE frames of 16 quanta, refreshed every 8 quanta.
     - all checks pass, XOFF and XON are seen on every port, and no frame reaches the queue limit
   * - planted_no_refresh
     - as loopback_pause, but the PAUSE is not refreshed, so the partner resumes after 16 quanta
     - limit_drops link N
   * - planted_ignore_pause
     - as loopback_pause, but the partner ignores PAUSE
     - limit_drops link N
   * - planted_bad_pause
     - as loopback_pause, but the first PAUSE of port 0 has a non-zero padding byte and a good FCS
     - pause_tx link 0
   * - planted_up_uncounted
     - one upstream frame of link 2 is lost in the reference without a count
     - frames_up link 2 accounted
   * - planted_tx_miscount
     - the reference's frames-sent counter of port 0 is one too high
     - tx_counters link 0
   * - planted_ignore_pause_hub
     - against the hub itself, R8's traffic with a partner that ignores PAUSE
     - rx_fifo_drops link N
   * - planted_lost_at_flush
     - against the hub itself, the events of lost_at_flush, with 0x38 and 0x39 left out of the sum
     - frames_down link 1 accounted
   * - planted_no_probe
     - against the hub itself, the events of R7, with every probe on link 0 failing its body CRC at the far end
     - lost_eof link 0
   * - planted_slow_recovery
     - against the hub itself, the events of overlap_recovery, with the far end of link 0 deaf for 750 us (1.5 bounds) after its serializer lock returns
     - recovery link 0
   * - planted_flush_other
     - against the hub itself, the events of overlap_recovery, with the far end of link 1 losing its own lock for 20 us when link 0 loses its serializer lock
     - flushes link 1
   * - planted_wrong_pixel
     - against the hub itself, the events of overlap_recovery, with the reference of the first active word after link 0's serializer lock returns marked wrong
     - video link 0
   * - planted_quiet_runs
     - display 2 idle from power-up, and every idle word that the reference hub sends on link 2 carries a value
     - quiet_runs link 2

Stuck header bit
----------------

A stuck SRAM bit in word 0 of a frame's first cell gives a parity error in every fetch of that frame's header. The rule that bounds the fetches is in :doc:`queue_manager`, sections "Header retries" and "Header check", and the registers are those of :doc:`interface`. Two testbenches check it, the unit testbench of the queue manager (``tb/qm/tb_queue_manager.sv``, ``make qm-test``) and the top-level scenario ``stuck_header``.

Both use the corruption hook of the SRAM model, which inverts the masked bits of the next read of one address. The testbench arms it again after every corrupted read, so every read of the word comes back wrong while the memory keeps the word as written.

In the top-level run the stuck word is the header address of the first header fetch after ``+stuck_header_us`` into the traffic, and ``+stuck_header_mask`` (bit 3, a length bit, by default) is the bit. Registers are read 40 us after that fetch and again after the drain.

Unit cases
~~~~~~~~~~

The unit testbench learns each frame's first cell from the header write on the SRAM pins. ``+stuck=1`` chooses the first frame written after ``+stuck_after`` cycles on link ``+stuck_link``, class ``+stuck_class`` (express by default), with ``+stuck_cells`` cells, and inverts bit ``+stuck_bit`` of its header in every read. ``+stuck=2`` inverts the first read only. With ``+directed=stuck`` the frame is written behind a frame that waits on a held prefetch FIFO, with a third frame behind it, and the hold is released once all three are queued. The stuck frame's fetches then meet an otherwise idle unit, so the timeline of "Header retries" is exact.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - Stuck frame and bit
   * - stuck_exact
     - directed, no other traffic
     - 64 bytes (1 cell) on link 1, bit 3
   * - stuck_exact_cells
     - directed, no other traffic
     - 1124 bytes (3 cells) on link 2, bit 20 (first cell field)
   * - stuck_load
     - 400 frames of 64 to 1522 bytes per link at line rate on all three links
     - first one-cell frame of link 1 after 4,000 cycles, bit 3
   * - stuck_load_cells
     - as stuck_load, another seed
     - first 3-cell frame of link 1 after 4,000 cycles, bit 33 (parity of bits 15:8)
   * - stuck_load_bulk
     - as stuck_load, another seed
     - first 2-cell bulk frame of link 0 after 5,000 cycles, bit 30
   * - stuck_transient
     - 300 frames per link at line rate on all three links
     - first 2-cell frame of link 2 after 3,000 cycles, bit 3, first read only

Every case also runs the checks the testbench applies to all cases (frame content and order, counters at the end, 8191 free cells). The stuck cases add these checks.

- The stuck word is read exactly four times, and never after the drop. Each read comes 8 to 17 cycles after the one before, because a further fetch is requested 8 cycles after the previous grant and granted within 9 more. A transient error gives exactly two reads.
- ``cnt_parity_err`` rises by exactly 4 from the first fetch to the drop, 1 for a transient error.
- ``cnt_header_drop`` of the link rises by exactly 1, and ``cnt_deq_frames`` of the queue does not move from the first fetch until then. No word of the frame reaches the prefetch FIFO. A transient frame must be delivered and nothing dropped.
- The first frame that the queue commits after the stuck one is the frame behind it, and the scoreboard checks its content.
- No other queue that has a frame waiting and room for it in its prefetch FIFO goes without a written word for longer than B cycles during the standstill, and no link drops a frame at its limit.
- The standstill, from the first fetch to the drop showing in ``cnt_header_drop``, is at most S cycles.
- After the drain the free list, the ready cells and the cells never used make 8192 cells. The three counts are read from the unit's own registers, because ``cnt_free_cells`` counts the cells no link holds and so would not show cells missing from the free list.
- In the directed cases: fetches at 0, 8, 16 and 24, the w walk reads at 34 to 33 + w and no other read, the drop shown at 42 + w, the next frame's first fetch at 44 + w, and across the drop ``cnt_free_cells`` rises by c and the link's ``cnt_cells_used`` falls by c.

The testbench counts cycles from the first fetch's read command on the unit's SRAM outputs, one cycle after the read slot is granted. The timeline of "Header retries" then gives the figures above. The walk of a frame of c cells has w = 1 read for one cell and 128 (c - 1) for more.

The bounds follow from "Header retries" and "Reading frames".

- A transfer of w reads takes at most 1 + ceil(8 (w + 5) / 5) + 9 cycles: the descriptor slot, w reads at five of every eight slots behind up to five header fetches, and the dequeue 9 cycles after the last read. For the longest frame, 381 data words, that is T = 628 cycles.
- The stuck frame is ready at most 58 cycles after its first fetch. Its walk then waits for the transfer in progress and one frame of each other link, 3T, and a bulk frame also for one express frame of its own link, 4T. The counter shows the drop one cycle after the dequeue. So S = 58 + kT + 1 + ceil(8 (w + 5) / 5) + 9 + 1, with k = 3 for express and 4 for bulk, which is 1,963 cycles for an express frame of one cell, 2,371 for one of 3 cells and 2,999 for a bulk frame of 3 cells.
- Another queue waits at most for the same transfers once its header is ready, so B = 58 + 3T = 1,942 cycles for express and 58 + 4T = 2,570 for bulk.

:doc:`queue_manager` gives no figure for the wait before the walk starts, so that part of S and B, one frame per link and at most one express frame ahead of a bulk frame, is the testbench's own reading of "Reading frames". The top-level run reads the registers 40 us after the first fetch, which covers the largest S, 2,999 cycles or 36 us.

.. list-table:: Unit case results, cycles from the first fetch
   :header-rows: 1

   * - Case
     - Fetches
     - Drop shown
     - Bound S
     - Next frame's first fetch
     - Longest wait of another queue (B)
   * - stuck_exact
     - 0, 8, 16, 24
     - 43
     - 43 exactly
     - 45 (exactly)
     - 0
   * - stuck_exact_cells
     - 0, 8, 16, 24
     - 298
     - 298 exactly
     - 300 (exactly)
     - 0
   * - stuck_load
     - 0, 8, 16, 24
     - 761
     - 1,963
     - 2,162
     - 1,006 (queue 4, 1,942)
   * - stuck_load_cells
     - 0, 8, 16, 24
     - 452
     - 2,371
     - 5,896
     - 2 (queue 5, 2,570)
   * - stuck_load_bulk
     - 0, 8, 16, 24
     - 249
     - 2,794
     - 251
     - 216 (queue 4, 1,942)
   * - stuck_transient
     - 0, 8
     - no drop
     -
     -
     - 871 (queue 0, 1,942)

Each check was seen to fail on a copy of the queue manager RTL with one planted fault, built in the build folder and run by hand. The copies are not part of ``make qm-test``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - Checks that failed
   * - fetch bound removed, so a header is fetched until its parity is good
     - stuck_exact, stuck_load
     - fetch count, drop never shown, standstill over S, free list. In stuck_load also two other queues over B (1,997 and 2,090 cycles against 1,942).
   * - frame dropped at its first failed fetch
     - stuck_exact, stuck_transient
     - fetch count, parity count, next frame, every directed timeline check. The transient frame not delivered and dropped.
   * - frame dropped at its third failed fetch
     - stuck_exact_cells, stuck_load_cells
     - fetch count, parity count, next frame, the directed timeline
   * - a dropped frame also counted in ``cnt_deq_frames``
     - stuck_load
     - dequeue count during the standstill
   * - ``cnt_header_drop`` not stepped
     - stuck_exact
     - drop never shown
   * - ``cnt_header_drop`` stepped by 2
     - stuck_exact
     - drop counted once
   * - walk of a one-cell frame 100 words long
     - stuck_exact, stuck_load
     - parity count (the words read past the frame have bad parity), walk reads, drop and next fetch times
   * - cells of a dropped frame not appended to the free list
     - stuck_exact_cells, stuck_load_cells
     - free list alone. ``cnt_free_cells`` read 8191 at the end and every other check passed.
   * - cells of a dropped frame not taken off its link's count
     - stuck_exact, stuck_load
     - cell counts across the drop, and the common end checks (8190 free cells)
   * - drop flag never cleared, so the next frame is dropped too
     - stuck_exact, stuck_load
     - next frame
   * - fetch bound removed and no transfer started while any queue has a failed fetch
     - stuck_load
     - other queues over B (1.25 million cycles), with the checks of the first row
   * - data words served ahead of header fetches
     - stuck_load, stuck_transient
     - fetch spacing (29, 355 and 78 cycles, and 358 for the transient error)
   * - every fetch requested one cycle late
     - stuck_exact
     - fetch times, walk, drop and next fetch times
   * - frame kept when its last fetch fails but its header passes the header check
     - stuck_exact
     - words sent to the prefetch FIFO, drop never shown
   * - frame dropped after any failed fetch, even when a later one is good
     - stuck_transient
     - transient frame not delivered and dropped

Three checks guard the setting of a case rather than the design, so each was run once with a setting that breaks it, on the RTL as it is: stuck_load choosing a 6-cell frame (no frame is chosen), stuck_load with a link limit of 6 cells (limit drops), and the ``fill`` case with a stuck 3-cell frame, where every cell is used again (the stuck word is read after the drop).

The top-level checks were run once against a build whose queue manager had the fetch bound removed, as in the first row. Both failed: the word was read 31,753 times, QM_PARITY_ERRORS read 31,277, QM_FREE_CELLS 8172 and QUEUE_HEADER_DROPS 0, and the queue dequeued no frame between the read 40 us after the first fetch and the end. frames_down link 0 accounted and credits link N failed as well.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - top-smoke
     - builds ``build/top/sim``, runs every ``tests/cases/top/*.args`` and the self-test in parallel (``TOP_JOBS`` at a time, 15 by default, ``TOP_TIMEOUT`` each at most, 900 s by default) and ends with ``N passed, M failed``
   * - top-long
     - builds ``build/top/sim_long`` from the RTL as it is and runs ``tests/cases/top/long``, outside CI. Every case simulates 120 to 132 ms, 60 ms of it for the aligner and the supervisor before traffic (R1 and R1_min64 about 121 ms, mode_1080 and recover about 131 ms, recover up to 147 ms if its drain runs to the limit). Runs of ``build/top/sim_long`` advanced 15 to 22 us of simulated time per CPU second before traffic, the lower figure with the machine's load at four times its cores, and ``build/top/sim`` with ``+raster=long`` advanced about 15 us per CPU second in its first 0.75 ms of traffic under that load (whether its display was aligned by then was not read). A case therefore needs 1.5 to 2.7 hours of a whole core, and the four side by side (``TOP_JOBS=4``) take about as long on an idle machine. On a shared machine the wall time is that divided by the share of a core each run gets. ``+progress_us`` prints the simulated time at that interval, and the output is line buffered, so the progress of a run can be watched in its log. ``TOP_LONG_TIMEOUT`` (24 hours) only guards against a hung run.
   * - top-fourstate
     - Icarus run of the reset sequence. After reset and PLL lock, every serializer sync and clock, camera clock lane, RGMII TXC and TX_CTL, IRQ_N, SRAM control and address pin is sampled 200 times and must be 0 or 1, and MISO must float while CS_N is high. The same run with an X forced on IRQ_N or a Z on SRAM CE_N must fail.
   * - top-coverage
     - line coverage build, runs the smoke scenarios, merges and annotates into ``build/top/coverage`` and prints the figure for the files under ``rtl/``

Netlist run
-----------

``make top-netlist`` runs the testbench on the synthesized hub instead of the RTL. Yosys reads the short-raster copy of ``hub_top.sv`` with ``read_slang`` and ``synth_ecp5 -nowidelut``, as the synth target does, and writes the flat netlist with ``write_verilog`` to ``build/netlist/hub_top.v``. The testbench is then built with ``+define+NETLIST`` against that netlist and the cell models of :doc:`sim_models` (section "Netlist simulation"). Before the build every cell type of the netlist is matched to exactly one model, and the DP16KD model is compared with the RTL of the hub's memory shapes (``tests/cases/netlist``) on random traffic with frequent address collisions.

Two scenarios run on the netlist, and the target fails unless both pass with every check:

- R12, the plainest full run, with frames in both directions on all three links and every display and camera word checked
- reset_clk_cam, a reset of clk_cam alone

A flat netlist keeps no hierarchy, so the testbench reads no signal inside a unit with ``NETLIST`` defined. The clocks that it takes from ``hub_top`` (clk_pix, clk_cam, clk_eth, clk_eth90, clk_q) are wires of the top module and keep their names. The SRAM board model needs the hub's data drivers and their enable, which are flops of the top module and are read under their escaped netlist names (``sim/netlist/include/sram_taps.svh``). Two parts of the testbench are left out:

- header_corruption cannot run on the netlist, because it finds the header fetch through signals of the queue manager's read side. With ``NETLIST`` defined it fails its header_corruption check at once.
- The ``+debug_upacct`` monitor reads the fragmenter and the reassembler and is not built.

Every other scenario uses only pins, registers and the top-level clocks, so it could run on the netlist too. Only the two above are in the target, because of the time that the run takes. stalls, R3 and reset_clk_eth were each run once on the netlist outside the target and passed. header_corruption was run once to show that it fails there.

On this machine, with a load average of 30 to 60 on its 15 cores, the synthesis took 7.5 minutes and the Verilator build of the netlist testbench 27 to 34 minutes, most of it spent compiling the generated C++. In two runs R12 took 447 and 535 s and reset_clk_cam 423 and 529 s, against 180 s and 155 s for the RTL build. Each netlist run printed exactly the check and register lines of its RTL run, every figure included. The target takes about 50 minutes from a clean build directory, so it is not part of ``make test``. The release run (``make release``) calls it.

Verilator has two states only, so the netlist run cannot show an X. The netlist's flops start at their set or reset value, and the RTL simulation starts at the same values through the initial blocks of ``rtl/lib`` and Verilator's zero start. A flop whose start differs between the two would show only as a mismatch of values, not as an X. The four-state reset check is ``top-fourstate``, on the RTL.

Not checked yet
---------------

- Every counter other than the MAC receive counters is read only through the register bus, so the checks that need one fail while the bus is missing.
- The supervisor counters 0x50 to 0x53 and the flushed bits of IRQ_STATUS are checked only in runs with ``+check_recovery``. The camera path restarts (0x54) are read but not checked, the epoch is not read, and irq_n is checked only for X.
- With ``+overlap_events``, a flush of a link that is already down for its own event merges with that event's flush, so a wrong flush of one event link by another event's cause is found only while the link is up. In recover, link 0 is up when the camera clock of link 2 stops and when it returns, but link 2 is down through the whole lock loss of link 0, so a flush of link 2 caused by link 0's lock would go unseen. A link without events is covered all the time.
- flushes link N expects one supervisor flush per event, which holds only while the events of one link do not overlap.
- The counters of frames lost at a flush (0x38, 0x39) restart with a clk_pix reset, like every clk_pix counter. A frame counted there before such a reset would be missing uncounted at the end. No run has both, and the check does not allow for it.
- The waiting count of in_flight is frames sent whole by the far end minus frames delivered, so a frame dropped in the hub before the reset is counted as waiting.
- On a link with a pclk_cam_n reset or a camera clock stop, frames_up accounted allows the far end's lost-at-flush count to exceed the missing frames by the frames delivered since its last resync. A wrong last-seen number in the hub's request on such a link is found only when it exceeds that allowance.
- Without ``+drain_upstream`` the upstream path is not part of the drain, so upstream frames may still be leaving when the counters are read. Even with it, the drain ends once the far end holds all its credits, and a frame that the hub has retired may still be on the transmit pins. frames_up accounted counts a frame in flight at the end as missing.
- The reference hub's 16 quanta are below the hub's own minimum of 64, and its refresh can wait behind an upstream frame, so in loopback_pause the partner's pause runs out now and then (reported in pause_tx). The run still passes because the queue's headroom covers it.
- The reference hub of the self-test does not obey a PAUSE from the partner, so the honoured count and the partner's pause are exercised only against the hub.
- The reference hub of the self-test takes its downstream frames from the source, so the RGMII receive driver is exercised only against the hub's own MAC.
- The upstream header errors planted in bit_errors are not compared with the hub's header error counter (0x40).
- The far end's lock loss stops it from receiving on both directions of its own model, which is what a module sees when its deserializer loses the link. A deserializer lock loss is given to the far end as a flush cause of its own.
- Throughput is measured only in top-long, which needs about 30 to 55 ms of alignment before its 720p frames and is not part of CI.
- The recovery bounds of the short runs are the testbench's own, derived above. The one-frame bounds are checked only by the full-length recover run.
- Camera lanes are sampled at the nominal bit period from the clock lane edge. Skew between the hub's lanes is not modelled.
- The stuck cell is never used again in the stuck cases, which fail if the stuck word is read after the drop. A second drop when the cell is a first cell again, and the parity error passed on when it is a later cell, are not exercised. Neither is a prefetch FIFO restart during the walk.
- The stuck cases run in Verilator only.
- stuck_header picks its stuck frame from the first header fetch after 600 us, whatever its link, class and size, and checks the counters, not the timeline.
- The piece boundaries are not visible at the port. quiet_runs finds a missing quiet run only on a link busy enough to leave no 41 idle words by chance. In the smoke scenarios at most 1,049 words passed between two such runs (idle_display_header_error, commit fd2d18c), so no scenario exercises the quiet run itself, and header_resume passes whenever such a chance run comes first.
- header_resume reads the far end's parse state from the model (``Receiver::mid_fragment``), and passes only with a far end that follows the 40-idle-word rule.
- The drain settles the three links together, so a link that never drains fails credits link N on the other two as well.
- The clk_eth reset of reset_eth_after_camera_restart falls at one place in the camera frame and at one phase of the relock.
- reset_eth_after_delivery tests one gap per class, with one frame size and one place in the camera frame. The cycles around the release itself (:doc:`mac_tx`, the edges L and L+1) are exercised only by the unit testbenches. The last byte is predicted at 8 ns per byte on the pins, so a different TXC rate shows only as a failure of the frame check. The reset checks of the two events in one scenario print under the same names.
- The camera delay is learnt per port and only its constancy is checked. The specification's budget of 16 clk_cam is not compared, because :doc:`camera_path` gives 12 or 13 depending on the phase of pclk_cam_n.
