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

The parameter ``CLASSES`` (2, or 3 for the later change) sets the number of class FIFOs. The per-class ports are vectors indexed by class, and ``tx_data`` is a packed array ``[CLASSES-1:0][35:0]``.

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

Decisions
---------

These points are not fixed by the sections above. Each is settled the way a user of the hub would expect, and the RTL follows them.

- A word is due when the word ahead of it has sent its last byte. The reader takes the next word as soon as the word ahead has moved into the shifter, so ``tx_valid`` must be high in one of the cycles in which the first three bytes of the word ahead go out. Otherwise the TX_ER byte takes the place of the first byte of the missing word.
- A restart aborts the frame only while its last word has not been read. Once the last word has been read and released, the whole frame is held in the transmitter and is sent to its end, because the reassembler has already retired it and would not count it as lost.
- A restart during the preamble of a data frame also ends it with the TX_ER byte, because TX_EN is already high.
- While the rest of an underrun frame is read and dropped, PAUSE frames can still be sent, but no data frame starts. A drain that waits on a stopped pclk_cam_n ends at the FIFO restart that follows.
- Every frame, aborted or not, is followed by at least 12 idle bytes. TXD is zero in the gap and during the TX_ER byte.
- The quanta of a PAUSE frame are chosen when it starts, from the request as it stands then. A request that rises and falls again before its XOFF has gone out cancels the XOFF, so no XON is sent to a partner that was never paused. An XON is sent only after an XOFF.
- The refresh is due ``pause_quanta`` x 32 cycles after the previous XOFF started (the value of ``pause_quanta`` then, raised to 64 if below). The refresh starts at the next frame boundary, two cycles after it is due at the earliest.
- A received PAUSE that is reported in the cycle in which a data frame starts does not stop that frame.
- ``cnt_frames`` and ``cnt_bytes`` step together on the clk_eth edge after the one that loads the frame's last byte into the pin registers. ``cnt_pause_sent`` steps in the same way at the end of a PAUSE frame and ``cnt_aborted`` after the TX_ER byte. ``cnt_pause_honoured`` steps on the second edge after the cycle in which ``pause_rx_valid`` is high.
- After a reset the pins show at least 13 idle bytes before the first preamble byte.

Resources and timing
--------------------

``make -f mk/mac_tx.mk mac-tx-synth`` runs Yosys ``synth_ecp5`` and nextpnr out of context (LFE5U-85F, CABGA756, grade 8, seed 1) with ``CLASSES`` at 2, and fails unless clk_eth reaches 167 MHz. nextpnr's out-of-context mode rejects an ODDRX1F whose Q is not on a pad, so the timing run replaces the five cells with a flip-flop stand-in that the make target writes into the build folder. The resource figures use the real primitive. ``make -f mk/mac_tx.mk mac-tx-lint`` checks ``CLASSES`` of 2 and 3 with Verilator ``-Wall``, Icarus ``-g2012`` and ``read_slang``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4 and CCU2C (Yosys)
     - 438 and 113
   * - PFUMX and L6MUX21 (Yosys)
     - 58 and 14
   * - flip-flops (Yosys)
     - 431
   * - ODDRX1F
     - 5
   * - TRELLIS_COMB (nextpnr, with the stand-in)
     - 697
   * - DP16KD
     - 0
   * - clk_eth Fmax, target 167 MHz
     - 257.2 MHz

Seeds 2 and 3 of the same netlist gave 237.4 and 252.8 MHz.

The budget of the whole RGMII MAC with its FIFOs, pause and counters is 2,000 LUTs and 4 EBR per link. With the receiver of :doc:`mac` the two units take 1,027 LUT4 and 313 CCU2C in Yosys, or 1,789 TRELLIS_COMB in nextpnr, and four DP16KD, all of them in the RX FIFO. The class FIFOs that feed the transmitter belong to the reassembler and are not counted here.

