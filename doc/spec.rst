Cabin-display hub specification
===============================

The hub sits between the head-unit SoC and three rear-seat links on an LFE5U-85F, speed grade 8, in the CABGA756 package. Each link has a serializer (display downstream) and a deserializer (camera upstream), and its own gigabit RGMII port. Ethernet frames from a link's port are queued in an external 1M x 36 synchronous SRAM and carried to the module in the blanking of that link's display video. Frames from the module come back in the blanking of its camera video, are reassembled and leave on the same port. Video passes through with a constant delay and is never changed by the tunnel.

The tunnel format and protocol are in :doc:`tunnel`, the queue manager in :doc:`queue_manager`, ports and registers in :doc:`interface`, the pin and bank plan in :doc:`pins`, and the review findings in :doc:`design_review`.

Data flow
---------

Downstream, per link:

- The SoC sends 720p60 video to each display on four 7:1 LVDS lanes (24-bit RGB, HS, VS, DE and one spare bit). One SoC pixel clock lane serves all three displays.
- The display receiver deserializes the lanes and feeds a delay line of L = 40 clocks, which gives the merger its lookahead.
- The RGMII receiver checks FCS and length, classifies by VLAN PCP and stores good frames in its RX FIFO. The queue manager moves them to the SRAM, and later into the link's prefetch FIFOs, one per class.
- The fragmenter and merger fill every blank word of the delayed video with fragments, control messages or the idle word, and the result leaves on the serializer's 24-bit port with HS, VS, DE and a forwarded clock.

Upstream, per link:

- The deserializer delivers the camera's 12-bit data with HS (line valid) and VS on its own PCLK. The module has put its fragments in the blank words.
- The separator replaces every blank word with zero and passes the clean video through a small mesochronous FIFO to the camera transmitter, which sends it to the SoC on three 7:1 LVDS lanes and a clock lane.
- The reassembler rebuilds frames per class, checks sequence and FCS, and hands complete frames to the MAC transmitter. Credit messages for the downstream direction are taken from the same gaps.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock domains
     - LUT budget each
     - EBR budget each
   * - RGMII MAC with FIFOs, pause, counters
     - 3
     - rxc_n, clk_q, clk_eth
     - 2,000
     - 4
   * - Queue manager and SRAM controller
     - 1
     - clk_q
     - 5,000
     - 14
   * - Display LVDS receiver and fixed delay
     - 3
     - clk_pix
     - 2,200
     - 4
   * - Fragmenter and video merger
     - 3
     - clk_q, clk_pix
     - 3,600
     - 6
   * - Separator and reassembler
     - 3
     - pclk_cam_n, clk_eth
     - 4,800
     - 12
   * - Camera capture and LVDS transmitter
     - 3
     - pclk_cam_n, clk_cam
     - 1,600
     - 4
   * - Link supervisor
     - 3
     - clk_eth
     - 600
     - 1
   * - Host SPI register bus
     - 1
     - clk_eth
     - 2,400
     - 2

The total is 51,800 LUTs (62% of the device's 83,640) and 109 EBRs (52% of 208).

Clock plan
----------

Four PLLs sit in the corners. We use three and keep PLL LR spare. Both edge-clock paths are on the left side, where the 7:1 interfaces are.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - Feedback
     - VCO
     - Outputs
   * - UL (EHXPLLL)
     - SoC pixel clock lane, 74.25 MHz, on the ULC_GPLL0 input pin
     - 2
     - 7
     - CLKOP, CLKOP_DIV 2
     - 519.75 MHz
     - CLKOP 259.875 MHz (feedback only), CLKOS /2 259.875 MHz = eclk_rx, phase moved by the display aligner
   * - LL (EHXPLLL)
     - camera reference, 41.58 MHz, on the LLC_GPLL0 input pin
     - 2
     - 7
     - CLKOP, CLKOP_DIV 4
     - 582.12 MHz
     - CLKOP 145.53 MHz = eclk_tx, CLKOS /4 145.53 MHz for the camera phase check
   * - UR (EHXPLLL)
     - 25 MHz oscillator on the URC_GPLL0 input pin
     - 1
     - 5
     - CLKOP, CLKOP_DIV 4
     - 500 MHz
     - CLKOP /4 125 MHz = clk_eth, CLKOS /4 at 90 degrees = clk_eth90, CLKOS2 /6 83.33 MHz = clk_q, CLKOS3 /6 = clk_sram

The ECP5 limits are a phase-detector input of 3.125 to 400 MHz and a VCO of 400 to 800 MHz. The phase-detector inputs are 37.125, 20.79 and 25 MHz, and all three VCOs are inside their range.

The feedback output of PLL UL is CLKOP, and it is never stepped. The display aligner moves CLKOS, which drives eclk_rx. Had the feedback output driven eclk_rx, each step would be taken back by the loop within its settling time, and the sampling point would never move against the data.

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Network
     - Used by
   * - eclk_rx
     - 259.875 MHz
     - PLL UL CLKOS, ECLKSYNCB in bank 7
     - edge clock
     - IDDR71B of the display lanes
   * - clk_pix
     - 74.25 MHz
     - CLKDIVF /3.5 from eclk_rx
     - primary
     - display receivers, delay lines, fragmenters, mergers, serializer ports
   * - eclk_tx
     - 145.53 MHz
     - PLL LL CLKOP, ECLKSYNCB in bank 6
     - edge clock
     - ODDR71B of the camera lanes
   * - clk_cam
     - 41.58 MHz
     - CLKDIVF /3.5 from eclk_tx
     - primary
     - camera transmitters
   * - pclk_cam_0..2
     - 41.58 MHz, locked to the camera reference, unknown phase
     - deserializer PCLK pins
     - primary
     - capture, separator, reassembler write side
   * - rxc_0..2
     - 125 MHz +-100 ppm
     - RGMII RXC pins
     - primary
     - MAC receive
   * - clk_eth
     - 125 MHz
     - PLL UR CLKOP
     - primary
     - MAC transmit, reassembler read side, supervisors, register bus
   * - clk_eth90
     - 125 MHz, 90 degrees
     - PLL UR CLKOS
     - primary
     - RGMII TXC forwarding
   * - clk_q
     - 83.33 MHz
     - PLL UR CLKOS2
     - primary
     - queue manager, SRAM controller
   * - clk_sram
     - 83.33 MHz, 8.0 ns after clk_q (CLKOS3_CPHASE 9, FPHASE 0), the phase that the SRAM budget in :doc:`io_timing` derives
     - PLL UR CLKOS3
     - primary
     - SRAM clock forwarding

The left side has two CLKDIVF blocks, and nextpnr gives a CLKDIVF the index of the edge clock it divides. Both banks would otherwise take ECLK0, so the camera edge clock passes through the left ECLKBRIDGECS (both inputs on PLL LL CLKOP), which places it on bank 6 ECLK1 and frees CLKDIVF 1. The display receiver's clock lane feeds PLL UL alone, because nextpnr lets a pin that drives an IDDR71B drive nothing else. Word alignment therefore comes from the data lanes, where DE, HS and VS on lane 2 must form a legal raster (see :doc:`display_rx`), and not from the clock-lane pattern 1100011.

The edge clocks stay on their banks' ECLK lines. Every other clock and the two resets rst_pix and rst_eth use the primary network.

.. list-table:: Edge-clock networks
   :header-rows: 1

   * - Net
     - Network
     - Driver
   * - eclk_rx
     - bank 7 ECLK0
     - ECLKSYNCB from PLL UL CLKOS
   * - eclk_tx
     - bank 6 ECLK1
     - ECLKBRIDGECS and ECLKSYNCB from PLL LL CLKOP

Primary network
~~~~~~~~~~~~~~~

Thirteen clocks and two resets use the primary network, which has 16 lines, each driven through a DCCA (15 of the 56 that the device has). The DCCA output reaches the four quadrant lines, each quadrant line feeds its spines, and each spine feeds the taps of its tile rows. In every tile the line ends on an HPBX wire, from which local pips lead to the pins.

Not every line reaches every pin. We searched the routing graph of nextpnr-ecp5 0.11.1 uphill from the pins of a small design (``tests/cases/globals/fabric.sv``) and found:

- A flip-flop CLK and a block-RAM CLKA or CLKB are reached from all 16 lines.
- A flip-flop LSR is reached directly from lines 4 to 8, 14 and 15 in the tile we searched, and from lines 0 to 3 through general routing in a neighbouring tile. Lines 9 to 13 do not reach it within eight pips, and routing a reset of that design on each of lines 9 to 13 failed.
- Only lines 0 to 7 enter general routing, so a LUT input can be reached from them alone. rst_eth has such loads in the register bus, and in the full design no line of 8 to 15 reached all of its loads.

nextpnr assigns the lines in its own global router, before router2 runs. It takes the DCCAs in the order of its cell table, which is neither the netlist order nor alphabetical and changes with the netlist. A net whose loads are all flip-flop CLK, distributed-RAM WCK or I/O register CLK pins gets the lowest free line. Any other net, including one that only clocks block RAM, is limited to lines 0 to 7, and once those are taken nextpnr passes over it without a message. router2 then leaves the net unrouted, the timing report treats the clock as ideal, and the configuration is written and packs. Nine clocks drive block RAM (clk_q, clk_eth, clk_pix, des0..2_pclk and rgmii0..2_rxc), so even with both resets off the primary network nextpnr alone cannot route them all, whatever the order. In the runs of ``runs/pnr-04.md`` four pure clocks came first and took lines 0 to 3, and seven nets were left without routing.

We therefore plan and route every primary net in a pre-route script, ``scripts/globals.py``, which the pnr rule passes to nextpnr with ``--pre-route``:

- The script first sets the order. It swaps the connections and sites of the DCCA cells so that nextpnr meets the nets with loads other than clock pins and block-RAM clocks first (the two resets, whose loads include LSRs and LUT inputs), then the block-RAM clocks, then the pure clocks. The netlist is unchanged, only the DCCA cell that drives each net.
- It then repeats nextpnr's assignment on that order. The resets and the first six block-RAM clocks get lines 0 to 7 and the pure clocks get the next free lines. nextpnr finds each of these nets routed by the script on its own line and binds nothing more.
- The block-RAM clocks that nextpnr would pass over take the lines left over. A line that fails to reach one of a net's loads is ripped up and the next free line is tried.
- For each net the script binds the pips from the DCCA to the four quadrant lines, the spine and tap pips of every tile row with a load, and the local pips down to each pin, all at the locked strength, so that router2 leaves them alone.
- Run again with ``--post-route``, the script walks every load of every DCCA net back to its HPBX wire and checks the tap and spine pips and the quadrant line up to the DCCA. The pnr rule fails on a load that is not reached, on a net that spans two lines, and on a report that lacks the plan or the check (``build/pnr/seedN/globals.txt``).

The order of the DCCAs is read at run time, so the plan follows a changed netlist. The table gives the lines of a seed 1 run of the pnr rule. The placement does not depend on the plan, because the script runs after placement. "nextpnr" in the table means the line that nextpnr's rule gives on the script's order, and the script routes those nets too. Line 15 is free, so the plan has room for one more primary net. A further net with LUT loads would take one of lines 0 to 7 ahead of the block-RAM clocks, and the block-RAM clock it displaces would take line 15.

.. list-table:: Clock networks in the routed design
   :header-rows: 1

   * - Line
     - Net
     - Driver
     - Line chosen by
     - Loads
     - Loads other than clock pins
   * - 0
     - rst_eth
     - ``reset_eth_global`` after the clk_eth ``reset_sync``
     - nextpnr
     - 4477
     - slice and I/O register LSR, LUT inputs
   * - 1
     - rst_pix
     - ``reset_pix_global`` after the clk_pix ``reset_sync``
     - nextpnr
     - 6342
     - slice and I/O register LSR, LUT inputs
   * - 2
     - rgmii1_rxc
     - its PCLK input pin
     - nextpnr
     - 1148
     - block-RAM CLKA
   * - 3
     - rgmii2_rxc
     - its PCLK input pin
     - nextpnr
     - 1148
     - block-RAM CLKA
   * - 4
     - rgmii0_rxc
     - its PCLK input pin
     - nextpnr
     - 1148
     - block-RAM CLKA
   * - 5
     - des1_pclk
     - its PCLK input pin
     - nextpnr
     - 2636
     - block-RAM CLKA and CLKB
   * - 6
     - des0_pclk
     - its PCLK input pin
     - nextpnr
     - 2636
     - block-RAM CLKA and CLKB
   * - 7
     - des2_pclk
     - its PCLK input pin
     - nextpnr
     - 2636
     - block-RAM CLKA and CLKB
   * - 8
     - clk_sram
     - PLL UR CLKOS3
     - nextpnr
     - 2
     - none
   * - 9
     - clk_eth90
     - PLL UR CLKOS
     - nextpnr
     - 3
     - none
   * - 10
     - clk_cam_phase
     - PLL LL CLKOS
     - nextpnr
     - 122
     - none
   * - 11
     - clk_cam
     - CLKDIVF of bank 6
     - nextpnr
     - 269
     - none
   * - 12
     - clk_q
     - PLL UR CLKOS2
     - script
     - 5185
     - block-RAM CLKA and CLKB
   * - 13
     - clk_eth
     - PLL UR CLKOP
     - script
     - 6807
     - block-RAM CLKB
   * - 14
     - clk_pix
     - CLKDIVF of bank 7
     - script
     - 9321
     - block-RAM CLKA and CLKB
   * - 15
     - free
     -
     -
     -
     -

The display path runs in clk_pix from the receiver's gearing to the serializer pins, so its delay is a whole and constant number of clocks. The camera reference clocks the camera transmitters, so each camera crossing is mesochronous. The camera FIFO's read start is chosen from the measured phase of pclk_cam_n against clk_cam, away from the ambiguous window, so the delay is the same whole number of clk_cam cycles after every start.

clk_eth and clk_q come from one PLL but are treated as asynchronous, like every other pair of domains. nextpnr does not time paths between domains, so every crossing has a synchronizer and its routed delay is bounded by the project's own post-route check (below).

Reset plan
----------

Each domain has its own reset, asserted asynchronously and released synchronously by a ``reset_sync`` in that domain. A domain is held in reset while the board reset is asserted, while its PLL is unlocked, while its soft-reset bit is set, and, for pclk_cam_n and rxc_n, while the link supervisor sees the clock stopped.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Domain
     - Lost state
     - Effect elsewhere
   * - clk_pix
     - display alignment, delay lines, fragmenter and merger state of all links
     - the serializer outputs are zero with syncs low until alignment is found again. Video then resumes with the same 48-clock delay. All three links flush. Prefetch FIFOs restart through their handshake.
   * - clk_q
     - queue lists, SRAM controller state, queued frames
     - RX FIFOs and prefetch FIFOs restart through their handshakes. All three links flush, because the frame being sent on each link loses its source.
   * - clk_eth
     - MAC transmitters, reassembler read sides except their release counts, supervisors, registers (back to defaults), counters of this domain
     - reassembled-frame FIFOs restart through their handshakes. Frames released before the reset count as delivered, the rest of the waiting frames as lost to the restart. All three links flush. A PAUSE that a partner sent stays in force, because its timer runs in rxc_n.
   * - rxc_n
     - MAC receiver n and its counters, and the PAUSE that link n's partner sent, which then ends
     - RX FIFO n restarts through its handshake. No flush, because rxc_n holds no tunnel state.
   * - pclk_cam_n
     - capture, separator and reassembler write side of link n
     - link n flushes and its camera path restarts with a measured read start
   * - clk_cam
     - camera transmitters
     - every camera path restarts with a measured read start. No flush.

.. list-table:: Reset sources and release
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
     - Distribution
   * - rst_pix
     - board reset, PLL UL unlocked, SOFT_RESET bit 0
     - second clk_pix edge after the sources fall (``reset_sync``)
     - primary line (DCCA ``reset_pix_global``) of 0 to 7, see "Clock networks in the routed design"
   * - rst_cam
     - board reset, PLL LL unlocked, SOFT_RESET bit 2
     - second clk_cam edge
     - fabric
   * - rst_eth
     - board reset, PLL UR unlocked, SOFT_RESET bit 9
     - second clk_eth edge
     - primary line (DCCA ``reset_eth_global``) of 0 to 7, see "Clock networks in the routed design"
   * - rst_q
     - board reset, PLL UR unlocked, SOFT_RESET bit 1
     - third clk_q edge, through kept copies (``reset_copy``)
     - one copy for the queue manager and one for each link's FIFO ends, released on the same edge
   * - rst_rxc_n
     - board reset, rxc_n stopped (supervisor), SOFT_RESET bit 3+n
     - third rxc_n edge, through kept copies
     - one copy for the MAC receiver and the received-PAUSE flops of the MAC transmitter, one for its register block
   * - rst_pcam_n
     - board reset, pclk_cam_n stopped (supervisor), SOFT_RESET bit 6+n
     - second pclk_cam_n edge
     - fabric, inside link n

A domain whose clock is stopped stays in reset, because its ``reset_sync`` needs clock edges to release. SOFT_RESET bits 8:0 are levels held in clk_eth flops, and a reset of clk_eth clears them. Bit 9 is a 7-cycle clk_eth pulse from a stretch counter without reset (:doc:`register_bus`).

Rules that every unit follows:

- No port accepts a transfer while the logic behind it is in reset. A FIFO whose other side is in reset holds its port (not ready, not valid) until the handshake ends. The far side learns of a reset through a two-flop synchronizer, so its port closes within three of its own clock edges after the reset asserts. A word it accepts in those edges is dropped with the rest of the FIFO and counted as lost to the reset, never delivered.
- A reset on either side of a crossing FIFO restarts both pointers together through a request, acknowledge and release handshake. The stored words are dropped, a reader never restarts below the writer's committed pointer, and no pointer jumps across a synchronizer.
- The first transfer offered in the cycle after a handshake ends is accepted and delivered.
- A register access to a block whose domain is in reset completes on the SPI bus with status IN_RESET and read data zero. Writes to it are dropped (see :doc:`interface`).

Clock crossings
---------------

Every signal that crosses between domains goes through one of the library's synchronizers. The synchronizer flops carry the name suffixes ``_sync_meta`` and ``_sync_ff`` so that the post-route check can find every crossing by name, and a crossing that it cannot match to this list fails the check. The check follows a path back through logic and through the global buffers that carry ``rst_pix`` and ``rst_eth``, and a net whose driver it cannot trace also fails it.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Synchronizer
     - Routed-delay bound
   * - rxc_n
     - clk_q
     - RX frames
     - cdc_frame_fifo (Gray pointers, reset handshake)
     - 8.0 ns, one rxc period, on each pointer bit
   * - clk_q
     - clk_pix
     - prefetch frames, six per hub
     - cdc_frame_fifo
     - 12.0 ns on each pointer bit
   * - clk_q
     - clk_eth
     - pause request per link, counters
     - cdc_sync_bit, cdc_bus
     - 8.0 ns on handshake data
   * - clk_eth
     - clk_q
     - queue limits and thresholds
     - cdc_bus
     - 12.0 ns on handshake data
   * - pclk_cam_n
     - clk_eth
     - reassembled frames
     - cdc_frame_fifo
     - 8.0 ns on each pointer bit
   * - pclk_cam_n
     - clk_cam
     - clean camera video
     - cdc_word_fifo, mesochronous
     - 24.0 ns on each pointer bit
   * - pclk_cam_n
     - clk_pix
     - received credit, acknowledge and flush messages
     - cdc_word_fifo
     - 13.4 ns on each pointer bit
   * - pclk_cam_n
     - clk_pix
     - upstream credit state to send (epoch, retired frame numbers, held return count, grant, last frames seen)
     - cdc_bus
     - 13.4 ns on handshake data
   * - clk_pix
     - pclk_cam_n
     - link epoch, link up and new-epoch pulse
     - cdc_bus, cdc_sync_bit, cdc_pulse
     - 24.0 ns on handshake data
   * - rxc_n
     - clk_eth
     - received PAUSE in force, a toggle per honoured PAUSE, and the RX FIFO's pause request
     - cdc_sync_bit
     - 8.0 ns on each synchronized bit
   * - clk_eth
     - every domain
     - registers, soft resets
     - cdc_bus, cdc_sync_bit
     - one destination period on handshake data
   * - every domain
     - clk_eth
     - counters and status
     - cdc_bus, cdc_gray_count
     - 8.0 ns
   * - pins
     - their domain
     - locks, SPI, board reset
     - cdc_sync_bit, reset_sync
     - none on the input path, 2.0 ns between the two flops

The bound for a Gray pointer is the smaller of the two clock periods, so a reader never samples two changing bits. The bound for handshake data is one destination period, well inside the two destination cycles that the request takes to cross. For every two-flop synchronizer the net between the two flops must be under 2.0 ns, which leaves most of a period for metastability to resolve.

Budgets
-------

Each figure below is recomputed here from the rasters and rates. Throughput figures that depend on the credit loop come from the C++ model and are recorded in the model's run record under runs/.

Downstream gap capacity at 720p60. An active line has 370 blank words, split by the HS leading edge into 110 and 260. With fragments of at most 40 words and 2 header words each, they carry 104 and 246 payload words, 350 in all, or 362.9 Mb/s over 720 lines at 60 Hz. One credit message a line (4 words) leaves 346 words and 358.7 Mb/s. The 30 blank lines add 1566 payload words each, but the SRAM read share caps each link's vertical-blanking prefetch at 0.57 Gb/s when all three displays blank together, which is 22.8 Mb/s more. The active lines alone keep a 20% margin over 300 Mb/s.

Downstream at 1080p30 on the same 74.25 MHz clock. An active line has 280 blank words split 88 and 192, which carry 264 payload words, 205.3 Mb/s, and the blank lines add up to 22.8 Mb/s at the capped read share, about 228 Mb/s in all. This is below 300 Mb/s, so the port is paused on its queue thresholds and no frame is lost.

Upstream at 800p30. An active line has 370 blank words in one gap. With fragments of at most 48 words and 4 header words it carries 338 payload words of 12 bits, 97.3 Mb/s over 800 lines at 30 Hz. The 40 blank lines form one gap of 66,000 words, 60,500 payload words, which adds 21.8 Mb/s, for 119.1 Mb/s before frame boundaries and credit messages. The bar is 80 Mb/s.

Credit loop. The window is W = 72 credits of 64 bytes. A frame takes up to 32.5 us in the gaps, the far end forwards a 1522-byte frame in 12.3 us at 1 Gb/s, and the credit waits 0 to 30.8 us for the next camera gap, with the two rasters locked at 25/14. With W = 48, 1045-byte frames (17 credits, two in flight) reach only 274 to 278 Mb/s in active lines, so the buffer holds two partial frames and the frame being forwarded, 3 x 1536 bytes.

SRAM. 83.33 MHz x 32 data bits is 2.667 Gb/s. The worst case is 65-byte frames, 17 data words and a header word per 520 frame bits, so 900 Mb/s of frames costs 0.997 Gb/s of SRAM writes and as much of reads, 75% of the SRAM in all. Writes are guaranteed 3 of every 8 cycles (1.0 Gb/s) when pending.

Pause headroom. From the decision to the partner stopping there can be one of our frames in progress, the pause frame, one partner frame and the partner's reaction, about 26 us or 3.25 KB at 1 Gb/s. With minimum frames one to a cell that is 39 cells, and we keep 128 cells between XOFF and the link limit.

Video delay. The display path is 4 clk_pix of gearing, 40 of delay line, 2 in the merger and 2 in the output registers, 48 clk_pix in all, 16 under the specification's limit of 64. The camera path was budgeted at 2 clk_cam of capture, 2 in the separator, 8 in the FIFO and 4 of gearing, 16 clk_cam. The built path measures 12 or 13 clk_cam by phase bin (see :doc:`camera_path`), inside the specification's limit of 64.

Resources. 51,800 LUTs and 109 EBRs are budgeted, 62% and 52% of the device. Pins are counted in :doc:`pins`. Clocks: 13 primary clocks and 2 resets on 15 of the 16 primary lines (see "Clock networks in the routed design" above), 3 PLLs of 4, 2 ECLKSYNCBs and both CLKDIVFs of the left side.

Out-of-context timing targets are a third faster than each clock: clk_q 111 MHz, clk_eth and rxc 167 MHz, clk_pix 99 MHz, camera domains 56 MHz.

Figures that disagree
---------------------

Where two figures disagree we keep the external one and record the arithmetic.

- The requirements state that the far end's buffer holds two partial frames per link and sets the credit window. Two maximum frames (48 credits) give 274 to 278 Mb/s for 1045-byte frames, under the external 300 Mb/s bar. We keep the two partial frames and add the frame being forwarded, so the buffer still holds two partial frames and the window is 72 credits.
- A first estimate of the upstream capacity for 1522-byte frames was about 116 Mb/s. Our recount before frame boundaries and credit messages is 119.1 Mb/s, and the model's figure after them is the one we quote.
