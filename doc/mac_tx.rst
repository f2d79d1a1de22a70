RGMII MAC transmitter
=====================

``mac_tx`` sends the reassembled frames of one link on its RGMII transmit pins, sends 802.3x PAUSE frames when the queue manager or the RX FIFO asks for pause, and holds its own data frames while a PAUSE received on the same port is in force. One instance is used per link, and everything runs in clk_eth at 125 MHz, one byte per cycle.

Data frames
-----------

Frames come from the reassembler's class FIFOs in the frame word format of :doc:`units`, already carrying their FCS, which the reassembler has checked. At every frame boundary the transmitter takes the lowest class whose ``tx_valid`` is high, so express goes ahead of bulk, and a frame is never interrupted for another class.

A frame goes out as seven bytes 0x55, the SFD 0xD5, the frame bytes MSB first from each word, and at least 12 idle bytes of inter-frame gap. Frames shorter than 60 bytes plus FCS cannot come from the reassembler, so data frames are not padded. ``tx_release`` of the class is pulsed with the read of the frame's last word, which is when the reassembler retires it.

The transmitter reads one word every four bytes and keeps two words ahead, so a FIFO that shows the frame at the writer's pace (one word per pclk_cam) never runs dry in a frame. Two cases can still end a frame early:

- ``tx_valid`` is low when a word is due (underrun). This happens only if pclk_cam_n stops while a committed frame is still being published.
- ``tx_in_reset`` rises in the frame (a FIFO restart).

In both the frame is ended with TX_ER for one byte and then TX_EN low, so the partner drops it as a bad frame, and the aborted-frame counter steps. After an underrun the rest of the frame is read and released without being sent. After a restart the FIFO is empty and nothing is read.

PAUSE frames sent
-----------------

The pause request is the OR of ``queue_pause_req`` (clk_q, the link's queue above XOFF) and ``fifo_pause_req`` (rxc_n, the RX FIFO below its XOFF mark), each through a two-flop synchronizer.

- When the request rises, a PAUSE with ``pause_quanta`` (register PAUSE_QUANTA, default 0xFFFF) is sent as the next frame, after the frame in progress. Values below 64 are taken as 64, because a refresh can wait behind one maximum frame (1,538 byte times with preamble, 24 quanta), and half of the pause time must cover that wait with margin.
- While the request stays high, the PAUSE is sent again whenever half of its time has passed (``pause_quanta`` x 32 clk_eth cycles), so the partner never resumes on an expired PAUSE.
- When the request falls, a PAUSE with quanta zero is sent as the next frame.

A PAUSE frame is destination 01-80-C2-00-00-01, source 02-76-54-00-00-0n for link n, EtherType 0x8808, opcode 0x0001, the 16-bit quanta, 42 zero bytes of padding and the FCS, 64 bytes in all. It is built and its FCS computed in the transmitter. PAUSE frames go ahead of data frames and are sent while a received PAUSE holds the data.

Quanta are 512 bit times, 64 clk_eth cycles at 1 Gb/s.

PAUSE frames received
---------------------

``mac_rx`` reports each good PAUSE frame in rxc_n, and a ``cdc_bus`` brings ``pause_rx_valid`` and ``pause_rx_quanta`` into clk_eth. The transmitter loads its pause timer with quanta x 64 cycles on each report, so a later PAUSE replaces an earlier one and quanta zero ends the pause at once. No data frame starts while the timer is not zero. The cases that can meet are settled as follows:

- A PAUSE that arrives while a data frame is on the wire lets that frame finish. The timer runs from the report, not from the frame's end, which is within the 802.3 allowance of one frame.
- A PAUSE that arrives while the class FIFOs are in reset is taken as usual. The timer is not in a FIFO and is not cleared by a restart.
- A second PAUSE that arrives before the ``cdc_bus`` has delivered the first is dropped at the crossing if it comes within about seven rxc cycles, which a partner's PAUSE frames, at least 84 byte times apart, never do.

A report counts in ``cnt_pause_honoured`` when its quanta are not zero.

The time from a PAUSE's last byte at the RX pins to the timer is the receiver's FCS check and commit (about 10 rxc cycles), the ``cdc_bus`` (about 7 rxc and 5 clk_eth cycles) and one register, under 0.2 us, well inside the 26 us headroom of :doc:`queue_manager`.

RGMII pins
----------

TXD[3:0] and TX_CTL leave through ODDRX1F cells clocked by clk_eth, with the low nibble and TX_EN on the rising edge and the high nibble and TX_EN xor TX_ER on the falling edge. TXC is an ODDRX1F on clk_eth90 (ones then zeros), so the clock is centred in the data at the partner, which is the RGMII delayed-clock mode assumed in :doc:`io_timing`. The TXC cell is in the top level, the data cells in ``mac_tx``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - clk_eth, rst_eth
     - in
     - 1, 1
     - clk_eth
     - clock and reset
   * - tx_valid[c], tx_data[c], tx_ready[c], tx_release[c], tx_in_reset[c]
     - in, in, out, out, in
     - 1, 36, 1, 1, 1
     - clk_eth
     - the reassembler's class FIFO read ports
   * - queue_pause_req, fifo_pause_req
     - in
     - 1, 1
     - clk_q, rxc_n
     - pause requests, synchronized inside
   * - pause_rx_valid, pause_rx_quanta
     - in
     - 1, 16
     - clk_eth
     - received PAUSE, from the ``cdc_bus``
   * - pause_quanta
     - in
     - 16
     - clk_eth
     - quanta of the PAUSE frames sent (register)
   * - link_index
     - in
     - 2
     - static
     - link number, the last byte of the source address
   * - rgmii_tx_ctl, rgmii_txd
     - out
     - 1, 4
     - pins
     - ODDRX1F outputs
   * - paused
     - out
     - 1
     - clk_eth
     - the pause timer is running
   * - cnt_frames, cnt_bytes, cnt_pause_sent, cnt_pause_honoured, cnt_aborted
     - out
     - 32 each
     - clk_eth
     - data frames sent whole, their bytes from destination address to FCS, PAUSE frames sent, received PAUSE frames with non-zero quanta, frames ended with TX_ER

Reset
-----

A reset of clk_eth alone ends a frame on the wire at once (TX_EN low, the partner sees a short frame with a bad FCS), clears the pause timer, the pause state and the counters, and restarts the class FIFOs from the read side. After the release the transmitter waits for 12 idle bytes before it starts a frame, and a request that is still high sends a PAUSE first. The request inputs pass through synchronizers that the reset clears, so a request is seen again two cycles after the release.

The reset also forgets a PAUSE that the partner sent, so data can start again before the partner's pause time is over. A partner whose condition still holds refreshes its PAUSE, so at most the time up to its next refresh is lost. We accept this because every clk_eth reset also flushes all links and restarts the class FIFOs, so only frames that complete after the reset can be sent early.
