Ports, registers and observable behaviour
=========================================

This note gives what can be seen at the hub's pins and registers, in enough detail to verify the hub from outside. Pin sites and I/O standards are in :doc:`pins`, the tunnel words in :doc:`tunnel`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Function
   * - soc_pclk
     - in
     - 1
     - LVDS
     - SoC pixel clock lane, 74.25 MHz, shared by the three displays
   * - disp_lane
     - in
     - 12
     - LVDS
     - display data lanes, 519.75 Mb/s each. Display n uses lanes 4n to 4n+3 in the VESA 24-bit mapping.
   * - cam_data
     - out
     - 9
     - LVDS
     - camera video to the SoC, 291.06 Mb/s a lane. Camera n uses lanes 3n to 3n+2.
   * - cam_clk
     - out
     - 3
     - LVDS
     - camera clock lanes, pattern 1100011 at 41.58 MHz
   * - cam_ref_clk
     - in
     - 1
     - LVCMOS25
     - camera reference, 41.58 MHz (assumed from the SoC side)
   * - osc_25m
     - in
     - 1
     - LVCMOS18
     - board oscillator
   * - board_rst_n
     - in
     - 1
     - LVCMOS25
     - board reset, active low, asynchronous
   * - spi_sck, spi_cs_n, spi_mosi, spi_miso
     - in, in, in, out
     - 1 each
     - LVCMOS25
     - host register bus, SPI mode 0, SCK up to 20 MHz. MISO is high impedance while CS_N is high.
   * - irq_n
     - out
     - 1
     - LVCMOS25
     - interrupt, active low
   * - rgmiiN_rxc, rgmiiN_rx_ctl, rgmiiN_rxd[3:0]
     - in
     - 6
     - LVCMOS25
     - RGMII receive of link N, 1000 Mb/s only, clock delayed by the partner
   * - rgmiiN_txc, rgmiiN_tx_ctl, rgmiiN_txd[3:0]
     - out
     - 6
     - LVCMOS25
     - RGMII transmit of link N, TXC forwarded from clk_eth90 so it is centred in the data
   * - serN_data[23:0], serN_hs, serN_vs, serN_de, serN_pclk
     - out
     - 28
     - LVCMOS18
     - serializer parallel port of link N, launched on the falling edge of serN_pclk so the serializer samples on the rising edge. R is in bits 23:16, G in 15:8 and B in 7:0, and bit n of a tunnel word leaves on serN_data[n].
   * - desN_data[11:0], desN_hs, desN_vs, desN_pclk
     - in
     - 15
     - LVCMOS18
     - deserializer parallel port of link N. desN_hs is the camera's line valid and desN_vs its frame valid. A camera whose PCLK runs while desN_hs never rises is not supported. Its upstream gap never ends. The link may reach RUN, but a lost flush request, or a lost credit message whose content has not changed, is not sent again, and after one bad header the hub discards everything the module sends until desN_hs rises, the link goes DOWN or pclk_cam_n is reset.
   * - serN_lock, desN_lock
     - in
     - 2
     - LVCMOS18
     - lock indications of link N, asynchronous, high when locked
   * - sram_a[19:0], sram_bw_n[3:0], sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_clk
     - out
     - 29
     - LVCMOS18
     - SRAM address and control (assumed 1M x 36 pipelined no-turnaround part)
   * - sram_dq[35:0]
     - inout
     - 36
     - LVCMOS18
     - SRAM data, 32 data bits and one even parity bit a byte

Video at the ports
------------------

- Every active pixel, HS, VS and DE value that enters on the display lanes leaves on the serializer port of the same link exactly 48 clk_pix later, on every line and through every tunnel event. Only the data lines of blank words (DE low) differ. They carry tunnel words as :doc:`tunnel` defines, or zero.
- Every camera pixel, HS and VS value that enters on a deserializer port leaves on the camera LVDS lanes 12 or 13 clk_cam later. The number is chosen by the measured phase of pclk_cam_n against clk_cam (see :doc:`camera_path`), so it is the same after every restart at the same phase and never changes without a restart. After the camera reference stops and returns, the delay may take any value in its window of width T (:doc:`camera_path`, "Delay"), because the phase of clk_cam against the reference is not kept across a relock. Blank words (HS low) leave as zero.
- While the display receiver is not aligned, the serializer port sends zero data with HS, VS and DE low.
- A display whose DE stays low and whose HS and VS never change still carries its link's tunnel. The hub cuts the endless gap into pieces of 4,096 clk_pix (55.2 us), repeats a lost resync request within one piece and a lost credit message within eight, and leaves at least 41 idle words before each piece boundary, after which a far end that dropped a bad header parses again (:doc:`tunnel`, "Words and gaps").

Register bus
------------

The SPI slave runs in clk_eth and samples SCK, CS_N and MOSI through two-flop synchronizers. A transaction starts with CS_N falling and carries, MSB first:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - command
     - 8
     - 0x02 write, 0x0B read
   * - address
     - 16
     - word address
   * - write data (write)
     - 32
     - data
   * - status (read)
     - 8
     - 0xA0 OK, 0xA1 IN_RESET, 0xA2 BUSY, 0xA3 BAD_ADDRESS, shifted out after the address
   * - read data (read)
     - 32
     - data, zero unless the status is OK

A read is taken from the register's own domain through a handshake. When the value has not arrived by the time the status byte starts, the status is BUSY and the host reads again. A register whose domain is in reset reads with status IN_RESET, and a write to it is dropped. Writes to one domain are applied in the order they were sent. The order between writes to different domains is free.

Registers
---------

Global registers (clk_eth):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - 0x7654_0001
     - design identifier and version
   * - 0x0001
     - CLOCK_STATUS
     - R
     - 0
     - bit 0 PLL UL lock, 1 PLL LL lock, 2 PLL UR lock, 3 display aligned, bits 10:8 camera path n running
   * - 0x0002
     - SOFT_RESET
     - RW
     - 0
     - bit 0 clk_pix, 1 clk_q, 2 clk_cam, 5:3 rxc_n, 8:6 pclk_cam_n, 9 clk_eth (clears itself with the register block)
   * - 0x0003
     - IRQ_STATUS
     - R/W1C
     - 0
     - bit n link n flushed (its fragmenter advanced the epoch or took a flush request), bit 3+n link n paused (the queue requested pause), bit 6 SRAM parity error
   * - 0x0004
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x0010
     - QM_FREE_CELLS
     - R
     - 8191
     - free cells (clk_q). One cell always stays in the free list, so 8191 cells can hold frames.
   * - 0x0011
     - QM_PARITY_ERRORS
     - R
     - 0
     - SRAM parity errors (clk_q)

Per-link registers at 0x0100 + 0x100 * n:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x00
     - LINK_STATE
     - clk_pix
     - R
     - 0
     - bits 1:0 link controller (0 DOWN, 1 LEARN, 2 RESYNC, 3 RUN), bits 3:2 epoch, bits 14:8 downstream credits available
   * - 0x01
     - LINK_CONTROL
     - clk_pix
     - RW
     - 0
     - bit 0 flush (write 1, reads 0)
   * - 0x02
     - QUEUE_LIMIT
     - clk_q
     - RW
     - 2048
     - bits 12:0 link limit in cells
   * - 0x03
     - QUEUE_XOFF
     - clk_q
     - RW
     - 1920
     - bits 12:0 pause threshold in cells
   * - 0x04
     - QUEUE_XON
     - clk_q
     - RW
     - 1536
     - bits 12:0 resume threshold in cells
   * - 0x05
     - RX_CONFIG
     - rxc_n
     - RW
     - 0x0005
     - bits 2:0 lowest PCP taken as express
   * - 0x06
     - RX_FIFO_MARKS
     - rxc_n
     - RW
     - 0x0400_0600
     - bits 11:0 XON free words, bits 27:16 XOFF free words. Pause is requested while the free space is below XOFF and released when it rises above XON, so XON must be above XOFF. XOFF of 1024 words covers the 832-word pause headroom.
   * - 0x10 to 0x17
     - RX counters
     - rxc_n
     - R, write clears
     - 0
     - frames ok, bytes ok, FCS errors, runts, oversize, FIFO drops, pause frames received, RX_ER frames
   * - 0x20 to 0x25
     - queue counters
     - clk_q
     - R, write clears
     - 0
     - frames enqueued, bytes enqueued, limit drops, frames dequeued class 0, class 1, cells in use. Cells in use (0x25) is a level of 13 bits, and a write leaves it unchanged.
   * - 0x27
     - QUEUE_HEADER_DROPS
     - clk_q
     - R, write clears
     - 0
     - frames dropped because their SRAM header failed the header check of :doc:`queue_manager`, or had a parity error in each of its four fetches. They are not counted as dequeued. 0x26 is not used.
   * - 0x30 to 0x37
     - downstream tunnel counters
     - clk_pix
     - R, write clears
     - 0
     - fragments sent, frames sent class 0, class 1, frames abandoned by flush, probes sent, resync requests sent, credit messages sent, cycles blocked on credits. The fragmenter has no count of cycles blocked on credits, so 0x37 reads 0.
   * - 0x38 to 0x39
     - downstream tunnel counters
     - clk_pix
     - R, write clears
     - 0
     - frames lost at a flush, class 0, class 1: frames the hub started in an epoch that a flush ended and of which nothing reached the module, counted when the module's acknowledge names the last frame it saw (:doc:`tunnel`, section "Counting dropped frames")
   * - 0x40 to 0x49
     - upstream tunnel counters
     - pclk_cam_n
     - R, write clears
     - 0
     - header errors, body CRC errors, stale-epoch messages, sequence breaks, frames delivered class 0, class 1, frames dropped for FCS, for sequence, missing frames, frames dropped by flush or of another epoch
   * - 0x4A to 0x4D
     - reassembler counters
     - pclk_cam_n
     - R, write clears
     - 0
     - frames dropped over length, frames dropped for overrun, frames lost to a FIFO restart, held frames returned (:doc:`reassembler`)
   * - 0x50 to 0x54
     - supervisor
     - clk_eth
     - R, write clears
     - 0
     - serializer lock losses, deserializer lock losses, camera clock stops, flushes, camera path restarts
   * - 0x55
     - RASTER
     - clk_eth
     - R
     - 0
     - bits 27:16 lines per frame, bits 11:0 line period in clk_eth cycles, as the supervisor measures them (see :doc:`supervisor`)
   * - 0x56
     - SUPERVISOR_STATUS
     - clk_eth
     - R
     - -
     - the supervisor's monitors (see :doc:`supervisor`)
   * - 0x60 to 0x63
     - MAC transmit counters
     - clk_eth
     - R, write clears
     - 0
     - frames sent, bytes sent, pause frames sent, pause frames honoured (:doc:`mac_tx`)
   * - 0x64
     - MAC transmit aborts
     - clk_eth
     - R, write clears
     - 0
     - frames ended with TX_ER after an underrun or a FIFO restart
   * - 0x65
     - PAUSE_QUANTA
     - clk_eth
     - RW
     - 0xFFFF
     - bits 15:0 quanta of the PAUSE frames sent. Values below 64 act as 64.

Counters are 32 bits and wrap. A write of any value clears a counter. When a clear and a count meet in the same cycle, the count is applied after the clear, so the counter reads 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - SRAM
     - writes from three RX FIFOs and reads for six prefetch FIFOs
     - writes get at least 3 of every 8 cycles when pending. Among writers and among readers the order is round robin by frame, express ahead of bulk within a link. The order between links is otherwise free.
   * - a queue's list
     - enqueue and dequeue in the same cycle
     - both take effect. A frame enqueued into an empty queue can be dequeued from the next list operation on.
   * - free list
     - cell allocation and cell release in the same cycle
     - both take effect. The released cell joins the back of the free list and is allocated after every cell ahead of it.
   * - merger slot
     - resync, credit, probe and data of both classes
     - the order of :doc:`tunnel` (resync, credit, probe, express, bulk, idle)
   * - sender credits
     - a reservation and a release in the same cycle
     - both are applied, and the reservation is checked against the count before the release
   * - link controller
     - a flush cause and a received acknowledge in the same cycle
     - the flush wins, and the acknowledge is stale
   * - counter
     - a clear by the register bus and an increment
     - the increment is applied after the clear
   * - IRQ_STATUS bit
     - a write of 1 to clear it and a new event
     - the bit stays set
   * - crossing FIFO
     - a reset on one side and a transfer on the other
     - the transfer is refused until the handshake ends, and the first transfer offered after it is accepted
