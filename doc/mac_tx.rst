RGMII MAC transmitter
=====================

``mac_tx`` sends the reassembled frames of one link on its RGMII transmit pins, sends 802.3x PAUSE frames when the queue manager or the RX FIFO asks for pause, and holds its own data frames while a PAUSE received on the same port is in force. One instance is used per link, and everything runs in clk_eth at 125 MHz, one byte per cycle.

Data frames
-----------

Frames come from the reassembler's class FIFOs in the frame word format of :doc:`units`, already carrying their FCS, which the reassembler has checked. At every frame boundary the transmitter takes the lowest class whose ``tx_valid`` is high, so express goes ahead of bulk, and a frame is never interrupted for another class.

A frame goes out as seven bytes 0x55, the SFD 0xD5, the frame bytes MSB first from each word, and at least 12 idle bytes of inter-frame gap. Frames shorter than 60 bytes plus FCS cannot come from the reassembler, so data frames are not padded. ``tx_release`` of the class is pulsed on the clk_eth edge after the one that loads the frame's last byte into the pin registers, which is when the reassembler retires it. A frame that a reset or a FIFO restart cuts before then has not been released, so the reassembler counts it with the frames that the restart drops, and no frame leaves the hub uncounted.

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
- A restart aborts a data frame at any point until its last byte is in the pin registers, also after its last word has been read, because the frame is not released before then and the reassembler counts it as lost to the restart. The tail of an underrun frame, which is already ended with TX_ER, is released on the edge after its last word is read, so the underrun is counted by ``cnt_aborted`` alone. Both releases come from flops, so no path runs from a class FIFO's read port through the transmitter into a FIFO.
- A restart during the preamble of a data frame also ends it with the TX_ER byte, because TX_EN is already high.
- The class of the next frame is chosen from the read ports as they were one edge earlier, leaving out a port that is being read, so the FIFOs' read ports are not in the start decision's timing path. A FIFO that starts a restart in that edge is found empty at the frame's first word, and the frame ends with the TX_ER byte in its preamble.
- A restart that the transmitter first sees in the cycle after it has loaded a frame's last byte does not stop that frame, and the release of the frame then falls in the first cycle of the restart, which the FIFO ignores. The reassembler counts that frame as lost to the restart although it was sent whole, so it is counted twice. A reset of clk_eth in the half cycle after the release cuts the last byte at the pins of a frame that was released, so that frame is counted by neither end. Both windows are one clk_eth cycle or less.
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


Verification
------------

The testbench ``tb/mac_tx/tb_mac_tx.sv`` runs under Verilator 5 (``make -f mk/mac_tx_tb.mk mac-tx-test``). It was written from this note, not from the RTL. Behavioural class FIFOs drive the read ports. A committed frame shows its first word about five clk_eth cycles after the commit and then one more word per pclk_cam period of 41.58 MHz. The FIFOs hold 2048 words each, return a frame's space only when it is released, can restart (``tx_in_reset``) at any point, and stall when pclk_cam stops. The pause requests change at random points of the clk_eth period, and ``pause_rx_valid`` is a one-cycle pulse in clk_eth. The RGMII pins are decoded through the ODDRX1F models of :doc:`sim_models`, with TXC built as in the top level (clk_eth90, ones then zeros), the low nibble and TX_EN taken at its rising edge and the rest at its falling edge.

The testbench keeps its own reference model and checks:

- every data frame on the wire against the frame read from the FIFO, whole and byte for byte, in read order, with a seven-byte 0x55 preamble and the SFD,
- at least 12 idle bytes before every burst, and exactly 12 between back-to-back frames in the line-rate cases,
- that no bulk frame is taken while an express frame has been waiting for 8 cycles or more,
- that ``tx_release`` is never high with a word read, and that the tail of an underrun frame is released on the edge after its last word is read,
- that every data frame sent whole is released exactly once, on its own class and within the window below, and that no frame ended with TX_ER and no PAUSE frame is released,
- that ``tx_release`` is low during ``rst_eth``, and low while ``tx_in_reset`` of its class is high except in the case below,
- that a frame whose FIFO restarts after its last word was read, and before its last byte is in the pin registers, ends with TX_ER,
- that a burst ends with TX_ER only after a restart or underrun of its frame, that TX_EN falls on the byte after TX_ER, and that TX_ER never comes with TX_EN low,
- every PAUSE frame byte for byte (addresses, type, opcode, quanta, padding and FCS from a bit-serial CRC that is checked against the check value 0xCBF43926), with the quanta floor of 64,
- the XOFF PAUSE as the first burst that starts 20 or more cycles after the request rises, and the XON PAUSE likewise after it falls, each within one maximum frame and gap (1,570 cycles),
- refreshes between ``pause_quanta`` x 32 - 32 and ``pause_quanta`` x 32 + 1,642 cycles after the previous PAUSE, and no extra PAUSE frames,
- that no data frame starts while the reference pause timer (quanta x 64 cycles from the pulse) is running, except in the first 8 cycles after the pulse, and that data waiting for 40 cycles is sent once the timer has been zero for 40 cycles,
- ``paused`` against the reference timer, away from 4 cycles of each edge,
- all five counters whenever the wire has been idle for 16 cycles, during every reset and at the end,
- after rst_eth, TX_EN low within two bytes, 12 idle bytes before the first burst, and the PAUSE first when a request is still high.

Latency through the transmitter is not specified, so the checks allow 8 cycles from a decision to the wire and 20 cycles from a request change.

The release window follows from the same 8 cycles. The release comes on the edge after the one that loads the last byte into the pin registers, and the bench allows 1 to 8 cycles from that load to the byte decoded at the pins. A release must therefore come no earlier than 7 cycles before the clk_eth cycle in which the bench decodes the frame's last byte, and no later than that cycle. In all nine cases every release of the RTL came in that cycle. A release with a word read fails the first of the release checks even when it falls inside the window.

A restart that the transmitter first sees in the cycle after the load of the last byte does not cut the frame, because the byte is already in the pin registers. The frame's release then comes in the first cycle of ``tx_in_reset``, and the bench accepts a release there for that frame only. Note that the FIFO ignores a release while it restarts (:doc:`crossings_lib`), so such a frame is sent whole and is also counted with the frames that the restart drops.

.. list-table:: Test cases (tests/cases/mac_tx)
   :header-rows: 1

   * - Case
     - Content
   * - line_rate_64, line_rate_1522
     - back-to-back frames of one length, bulk FIFO kept full, express at 30% of line rate
   * - interleave
     - 800 frames of random length, each class at 45% of line rate
   * - underrun
     - six 1522-byte frames whose publication stops for 2 to 8 us while they are on the wire
   * - restart
     - eight restarts in a frame on the wire before its last word is read, 16 that follow the read of a frame's last word by 0 to 7 cycles in turn, and six between frames
   * - xoff_refresh
     - four request episodes with PAUSE_QUANTA 10 (sent as 64), with refreshes, both request inputs and XON
   * - xoff_default
     - three episodes with PAUSE_QUANTA 0xFFFF
   * - pause_rx
     - received PAUSE in a frame, during a FIFO restart, replaced by a later one and ended by quanta zero, with request episodes at the same time
   * - eth_reset
     - rst_eth in a data frame and in a PAUSE frame, six each

Each case also fails when it did not reach what it was set up for, for example no gap of exactly 12 bytes at line rate, an underrun that did not abort its frame or whose tail was not released, no frame aborted by a restart after its last word was read, no restart in the cycle of a release, no refresh, or no PAUSE sent while paused. The reset case shows a frame and a received PAUSE in the first clk_eth cycle after the release. For the frame the behavioural FIFO opens with a frame already visible, which is earlier than the real FIFO can show one.

``make -f mk/mac_tx_tb.mk mac-tx-mutants`` plants each fault of ``tests/cases/mac_tx/mutants.txt`` in a copy of the RTL and passes only if the named case fails on every one. The list names a gap of 11 bytes, bulk ahead of express, a refresh after the pause time, PAUSE frames held by a received PAUSE, a timer loaded in bytes, a release with the read of the last word (the earlier rule), a restart after the last word was read that lets the frame go out whole, an abort without TX_ER, quanta zero ignored, a wrong PAUSE CRC, no quanta floor and no gap after reset. On ``rtl/mac/mac_tx.sv`` all nine cases pass and each of the 12 faults is caught by its case.

Not covered:

- The bench assumes the packed ports ``[1:0]`` and ``[1:0][35:0]`` for the class arrays and no clk_eth90 port.
- The FIFO restart handshake is modelled only by its effect on the read port, and the real FIFO's output stage is not modelled.
- A restart or underrun before a frame reaches the wire may either drop the frame silently or send it with TX_ER. The bench accepts both.
- The request synchronizers are not given metastable inputs, and counter wrap at 2^32 is not simulated.
- A request that falls before its XOFF PAUSE is sent, or rises again before its XON is sent, is never driven.
- The release window is 8 cycles wide, so a release without a word read that comes up to 7 cycles before the load of the last byte would pass.
- rst_eth is always asserted well before the end of a frame, so a reset that cuts the last byte at the pins after the release edge is not simulated.
