Unit boundaries
===============

This note fixes the ports between units. Units with their own design notes (:doc:`mac`, :doc:`queue_manager`, :doc:`display_rx`, :doc:`crossings_lib`) list their ports there in full, and the tables below give the rest. Arrays are indexed by link n (0 to 2) or by class c (0 express, 1 bulk).

Frame word format
-----------------

Every FIFO that carries Ethernet frames between units uses one 36-bit word format. Bytes are packed MSB first, byte 0 of the frame in bits 31:24.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 35:32
     - Bits 31:0
   * - descriptor (prefetch FIFOs only, first word of every frame)
     - 4'b0000
     - bits 10:0 frame length in bytes, bit 16 class, other bits zero
   * - data, not last
     - 4'b0000
     - four frame bytes
   * - data, last
     - {1'b1, bytes in word minus one (2 bits), class}
     - one to four frame bytes, unused low bytes zero

The RX FIFOs carry data words only, because the receiver does not know a frame's length until its end. The queue manager writes the length and class into the frame's header word in the SRAM and puts them in front of the frame as a descriptor when it moves the frame into a prefetch FIFO, so the fragmenter can reserve credits before the first fragment.

Fragmenter and video merger
---------------------------

One per link. It holds the link controller of :doc:`tunnel`, the two prefetch FIFOs (cdc_frame_fifo, written by the queue manager in clk_q) and the merger. Everything but the prefetch write ports runs in clk_pix.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - clk_pix, rst_pix
     - in
     - 1
     - clk_pix
     - clock and reset
   * - clk_q, rst_q, pf_valid[c], pf_data[c], pf_ready[c], pf_commit[c], pf_free[c], pf_in_reset[c]
     - in/out
     - 36 data
     - clk_q
     - prefetch FIFO write ports, one per class
   * - video_rgb, video_hs, video_vs, video_de, video_gap_left
     - in
     - 24, 1, 1, 1, 6
     - clk_pix
     - delayed video from the display receiver with the words left to the next line start (capped at 40)
   * - ser_rgb, ser_hs, ser_vs, ser_de
     - out
     - 24, 1, 1, 1
     - clk_pix
     - merged video to the serializer port's output registers, 2 clk_pix after the input
   * - rx_msg_valid, rx_msg
     - in
     - 1, 48
     - clk_pix
     - control messages received upstream (credit, resync acknowledge, flush request) and the epoch of every valid module header, from the separator through a cdc_word_fifo
   * - up_retired[c], up_held_count, up_grant, up_valid, up_epoch, up_seen[c]
     - in
     - 8 each, 16, 7, 1, 2, 8 each
     - clk_pix
     - upstream credit state to send, from the reassembler through a cdc_bus. It is used only while up_epoch equals the controller's epoch.
   * - link_usable, flush_cause
     - in
     - 1, 1
     - clk_pix
     - from the link supervisor through synchronizers. flush_cause is a pulse.
   * - flush_request
     - in
     - 1
     - clk_pix
     - a flush written to LINK_CONTROL through the register block, a pulse
   * - link_state, link_epoch, tunnel counters
     - out
     - 2, 2, 32 each
     - clk_pix
     - status to the register bus

Separator and reassembler
-------------------------

One per link. The separator runs in pclk_cam_n. The reassembly buffer is written in pclk_cam_n and read in clk_eth through a cdc_frame_fifo.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - pclk_cam, rst_pcam
     - in
     - 1
     - pclk_cam_n
     - clock and reset
   * - des_data, des_hs, des_vs
     - in
     - 12, 1, 1
     - pclk_cam_n
     - captured camera video with fragments
   * - clean_data, clean_hs, clean_vs
     - out
     - 12, 1, 1
     - pclk_cam_n
     - the same video with every blank word zero, 2 pclk_cam later
   * - rx_msg_valid, rx_msg
     - out
     - 1, 48
     - pclk_cam_n
     - control messages to the link controller (crossed to clk_pix outside)
   * - probe and epoch inputs
     - in
     - 2 + 2
     - pclk_cam_n
     - current link epoch and flush pulse from the link controller, through synchronizers
   * - clk_eth, rst_eth, tx_valid, tx_data, tx_ready
     - in/out
     - 36 data
     - clk_eth
     - complete frames to the MAC transmitter
   * - up_epoch, up_retired[c], up_held_count, up_grant, up_seen[c]
     - out
     - 2, 8 each, 16, 7, 8 each
     - pclk_cam_n
     - upstream credit state for the link controller and the epoch it belongs to, crossed to clk_pix by a cdc_bus

Camera capture and LVDS transmitter
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - clean_data, clean_hs, clean_vs
     - in
     - 12, 1, 1
     - pclk_cam_n
     - video from the separator
   * - clk_cam, eclk_tx, rst_cam, clk_cam_phase
     - in
     - 1
     - clk_cam
     - transmit clocks and the phase-check clock
   * - restart
     - in
     - 1
     - clk_cam
     - restart the camera path with a measured read start
   * - lane
     - out
     - 3 + clock lane
     - pins
     - ODDR71B outputs: lane 0 D0..D6, lane 1 D7..D11 with HS and VS, lane 2 zero except bit 6 (spare)

Link supervisor
---------------

One per link, in clk_eth.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ser_lock, des_lock
     - in
     - 1, 1
     - lock pins through synchronizers
   * - pcam_activity, pclk_cam frequency count
     - in
     - 1, 16
     - toggle of a pclk_cam_n divider and its count per 1 ms window against clk_eth
   * - pix_alive
     - in
     - 1
     - display PLL locked and display aligned
   * - link_usable, flush_cause
     - out
     - 1, 1
     - to the link controller
   * - camera_restart, pcam_reset
     - out
     - 1, 1
     - to the camera path and the pclk_cam_n reset
   * - event counters
     - out
     - 32 each
     - lock losses, camera clock stops, flushes, camera restarts

The camera clock counts as stopped when no pclk_cam_n edge reaches the supervisor for 1 us, and as off frequency when a 1 ms count differs from the expected 41,580 by more than 0.5% (208 counts).

MAC transmitter
---------------

One per link, in clk_eth, with the timer of a received PAUSE in rxc_n. :doc:`mac_tx` gives its ports, its PAUSE handling and its counters. It takes frames from the reassembler's class FIFOs (express first at every frame boundary), sends PAUSE frames when the queue manager's or the RX FIFO's pause request asks for it, and holds its data frames while a PAUSE received on its own port is in force. TXC comes from an ODDRX1F on clk_eth90 in the top level.

Host SPI register bus
---------------------

One, in clk_eth, with the register map and protocol of :doc:`interface`.
