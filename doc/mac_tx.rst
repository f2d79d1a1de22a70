RGMII MAC transmitter
=====================

``mac_tx`` sends the reassembled frames of one link on its RGMII transmit pins, sends 802.3x PAUSE frames when the queue manager or the RX FIFO asks for pause, and holds its own data frames while a PAUSE received on the same port is in force. One instance is used per link. Everything but the timer of a received PAUSE runs in clk_eth at 125 MHz, one byte per cycle, and that timer runs in the link's rxc_n.

Data frames
-----------

Frames come from the reassembler's class FIFOs in the frame word format of :doc:`units`, already carrying their FCS, which the reassembler has checked. At every frame boundary the transmitter takes the lowest class whose ``tx_valid`` is high, so express goes ahead of bulk, and a frame is never interrupted for another class.

The class FIFOs sit in the reassembler, which can be placed far from the transmitter, so the boundary between them is registered on both sides. ``tx_valid``, ``tx_data`` and ``tx_in_reset`` of every class are loaded into port registers on every clk_eth edge, and the transmitter decides only from those registers. ``tx_ready`` and ``tx_release`` are flops. No logic lies between a FIFO's read port and the transmitter in either direction.

A frame goes out as seven bytes 0x55, the SFD 0xD5, the frame bytes MSB first from each word, and at least 12 idle bytes of inter-frame gap. Frames shorter than 60 bytes plus FCS cannot come from the reassembler, so data frames are not padded. ``tx_release`` of the class is pulsed on the clk_eth edge after the one that loads the frame's last byte into the pin registers, which is when the reassembler retires it. A frame that a reset or a FIFO restart cuts before then has not been released, so the reassembler counts it with the frames that the restart drops, and no frame leaves the hub uncounted.

A word is read by a one-cycle ``tx_ready`` pulse, and the transmitter sees it in its port registers one edge later. ``tx_ready`` is therefore never high in two cycles running, so the reader never takes the first word of the next frame before it has seen the last word of this one. It asks only for the class of the frame being sent. The words go into a queue of two words ahead of the shifter that feeds the pin registers, and a word is asked for only when the queue will have room for it. The transmitter sends one word every four bytes and keeps up to three words ahead of the wire, so a FIFO that shows the frame at the writer's pace (one word per pclk_cam) never runs dry in a frame. Two cases can still end a frame early:

- ``tx_valid`` is low when a word is due (underrun). This happens only if pclk_cam_n stops while a committed frame is still being published.
- ``tx_in_reset`` rises in the frame (a FIFO restart).

In both the frame is ended with TX_ER for one byte and then TX_EN low, so the partner drops it as a bad frame, and the aborted-frame counter steps. After an underrun the rest of the frame is read and released without being sent. After a restart the FIFO is empty and nothing is read. The transmitter sees ``tx_in_reset`` through its port register, one edge after the FIFO raises it.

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

``mac_rx`` reports each good PAUSE frame with a one-cycle ``pause_rx_valid`` and its ``pause_rx_quanta`` in rxc_n. The pause time is kept in rxc_n, inside ``mac_tx``, because a reset of clk_eth must not forget it. The report first lands in a port register (``report_valid``, ``report_quanta``), so the path from the receiver also starts and ends at a flop. The rxc_n side then holds a down counter (``hold_timer``) and a level (``hold_level``). Each report loads the counter with quanta x 64 and sets the level when the quanta are not zero, so a later PAUSE replaces an earlier one and quanta zero ends the pause at once. Let R be the rxc edge after the one at which ``pause_rx_valid`` is sampled high. The level changes at R and then stays high for exactly quanta x 64 rxc cycles. rxc_n is the partner's own clock, so the time is measured in its bit times.

The level reaches clk_eth through a two-flop ``cdc_sync_bit`` whose reset value is high (``partner_hold``). No data frame starts while ``partner_hold`` is high. PAUSE frames are not held. The bounds below count clk_eth edges from an rxc edge at which the level changes (R, or the edge at which it falls), and the synchronizer shows the new level from the second clk_eth edge after it, or the third when the first one falls in its capture window.

- Stop. For a report with quanta not zero, a data frame can still start at the third clk_eth edge after R at the latest, and its first preamble byte enters the pin registers one edge later. From the fourth clk_eth edge after R no data frame starts until the pause has ended.
- Resume. When the level falls at an rxc edge F (quanta x 64 rxc cycles after R, or at R for quanta zero), no data frame starts before the third clk_eth edge after F. A frame that is waiting, with the gap done and no PAUSE pending, starts at the third or fourth edge after F.
- A PAUSE that arrives while a data frame is on the wire lets that frame finish. The time runs from the report, not from the frame's end, which is within the 802.3 allowance of one frame.
- A PAUSE that arrives while the class FIFOs are in reset is taken as usual. The timer is not in a FIFO and is not cleared by a restart.

Resets of either domain are settled as follows:

- rst_eth alone leaves ``hold_timer`` and ``hold_level`` running. ``partner_hold`` is high while rst_eth is high and up to the second clk_eth edge after the release, and follows the level from that edge on. The rest of the partner's pause is therefore honoured with the bounds above, and no window opens at the release. The transmitter also waits 12 idle bytes after every reset, so no frame starts before the twelfth edge after the release in any case.
- rst_rxc alone clears the counter and the level, so it ends any pause in force. From the fourth clk_eth edge after the reset asserts the pause no longer holds data. We accept this because an rxc_n reset comes with a stopped rxc (see :doc:`supervisor`), a soft reset of the receive side or the board reset, and a partner whose condition still holds refreshes its PAUSE.
- While rxc_n is stopped the counter stops with it and the level keeps its value, until the supervisor resets rxc_n about 1 us later.

``paused`` is a status only. It reads ``partner_hold``, forced low while rst_eth is high and until the first clk_eth edge after the release.

A report with quanta not zero counts in ``cnt_pause_honoured``. Each such report flips a toggle in rxc_n (``honour_toggle``), and clk_eth counts the changes of its synchronized copy. Neither end has a reset, and the clk_eth end follows the toggle while rst_eth is high, so a reset of either domain alone never adds a count. The counter steps at the fourth or fifth clk_eth edge after R. An rst_eth that is high at any of the third to fifth edges after R can lose that report's count, and it clears the counter as well. An rst_rxc that comes between the sample of ``pause_rx_valid`` and R drops the report, which is then neither honoured nor counted. Two reports would cancel if they came within about three clk_eth cycles, which a partner's PAUSE frames, at least 84 byte times apart, never do.

The time from a PAUSE's last byte at the RX pins to ``partner_hold`` is the receiver's FCS check and report (about 10 rxc cycles), the port register and the level (2 rxc cycles) and the synchronizer (2 or 3 clk_eth cycles), under 0.15 us, well inside the 26 us headroom of :doc:`queue_manager`.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
     - Routed-delay bound
   * - rxc_n
     - clk_eth
     - ``hold_level``, received PAUSE in force
     - ``cdc_sync_bit``, reset value high
     - 8.0 ns into the first flop, 2.0 ns between the two flops
   * - rxc_n
     - clk_eth
     - ``honour_toggle``, one change per honoured PAUSE
     - ``cdc_sync_bit``, no reset
     - 8.0 ns into the first flop, 2.0 ns between the two flops
   * - clk_q, rxc_n
     - clk_eth
     - ``queue_pause_req``, ``fifo_pause_req``
     - ``cdc_sync_bit``
     - 8.0 ns into the first flop, 2.0 ns between the two flops

Each source is a flop with no logic after it. The two rxc rows are named in ``constraints/crossings.csv`` ahead of the generic synchronizer row. ``make -f mk/mac_tx.mk mac-tx-crossings`` runs the post-route crossing check of :doc:`spec` on the out-of-context placement (seed 1) with those two rows alone (``tests/cases/mac_tx/crossings.csv``). It fails unless both crossings are found with no logic level and within 8.0 ns, and unless the same placement fails on both with a bound of 0.1 ns (``crossings_tight.csv``).

RGMII pins
----------

TXD[3:0] and TX_CTL leave through ODDRX1F cells clocked by clk_eth, with the low nibble and TX_EN on the rising edge and the high nibble and TX_EN xor TX_ER on the falling edge. TXC is an ODDRX1F on clk_eth90 (ones then zeros), so the clock is centred in the data at the partner, which is the RGMII delayed-clock mode assumed in :doc:`io_timing`. The TXC cell is in the top level, the data cells in ``mac_tx``.

The data cells are reset by rst_eth, so TX_CTL and TXD are low while clk_eth is in reset and the partner sees an idle line. The TXC cell has no reset and runs whenever clk_eth90 runs, which is what an RGMII PHY expects. A reset from rst_eth would be a clk_eth to clk_eth90 crossing into the I/O cell with a quarter period to cover its route on the primary network, which leaves too little margin (see "Crossings into I/O cells" in :doc:`io_timing`).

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
   * - rxc, rst_rxc
     - in
     - 1, 1
     - rxc_n
     - the link's receive clock and its reset, for the received-PAUSE timer
   * - pause_rx_valid, pause_rx_quanta
     - in
     - 1, 16
     - rxc_n
     - received PAUSE, straight from ``mac_rx``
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
     - a received PAUSE holds data frames (status)
   * - cnt_frames, cnt_bytes, cnt_pause_sent, cnt_pause_honoured, cnt_aborted
     - out
     - 32 each
     - clk_eth
     - data frames sent whole, their bytes from destination address to FCS, PAUSE frames sent, received PAUSE frames with non-zero quanta, frames ended with TX_ER

Reset
-----

A reset of clk_eth alone ends a frame on the wire at once (TX_EN low, the partner sees a short frame with a bad FCS), clears the state of the PAUSE frames sent and the counters, and restarts the class FIFOs from the read side. After the release the transmitter waits for 12 idle bytes before it starts a frame, and a request that is still high sends a PAUSE first. The request inputs pass through synchronizers that the reset clears, so a request is seen again two cycles after the release.

The pause time of a received PAUSE lives in rxc_n and survives the reset, so data does not start before the partner's pause time is over (see "PAUSE frames received" for the bounds and for a reset of rxc_n).

Decisions
---------

These points are not fixed by the sections above. Each is settled the way a user of the hub would expect, and the RTL follows them.

- While a frame is read, ``tx_ready`` of its class is high in a cycle exactly when, in the cycle before, the reader was reading (or started the frame), ``tx_ready`` was low, the port registers did not show the frame's last word being taken, no restart was seen, and the queue held at most one word counting a word that arrived in that cycle. A drained underrun frame is read in the same way without the queue term. A word is read at an edge where ``tx_valid`` and ``tx_ready`` are both high, and it enters the queue on the next edge.
- A word is due when the word ahead of it has sent its last byte, and the frame underruns when the queue is empty at that point. At the start of a frame the reader asks in the first, third and fifth preamble cycles until a word comes, so ``tx_valid`` must be high in one of them. In a frame with the queue full when the shifter takes a word, the reader asks in the second, fourth and sixth cycles after that until a word comes, and the word is needed eight cycles after the take. Otherwise the TX_ER byte takes the place of the first byte of the missing word.
- Let L be the clk_eth edge that loads a data frame's last byte into the pin registers. The frame is aborted when ``tx_in_reset`` of its class is high at any edge from the one that starts the frame to the edge before L, also after its last word has been read, because the frame is not released before then and is lost with the rest of the FIFO. The tail of an underrun frame, which is already ended with TX_ER, is released on the second edge after its last word is read, so the underrun is counted by ``cnt_aborted`` alone. Both releases come from flops, so no path runs from a class FIFO's read port through the transmitter into a FIFO.
- A restart during the preamble of a data frame also ends it with the TX_ER byte, because TX_EN is already high.
- The class of the next frame is chosen from the port registers, that is from the read ports as they were one edge earlier, leaving out a port that was asked for a word at that edge. A FIFO that starts a restart in that edge is found empty at the frame's first word, and the frame ends with the TX_ER byte in its preamble.
- A restart whose ``tx_in_reset`` is first high at edge L or L+1 does not stop the frame, and the release of the frame (high after edge L) then falls in the first or second cycle of the restart, which the FIFO ignores. Such a restart comes from a reset of pclk_cam_n, which also clears the reassembler's counts, and the module counts the frame as lost at the flush although it was sent whole, so it is counted twice. This window is two clk_eth cycles, one more than with an unregistered ``tx_in_reset``. A reset of clk_eth in the cycle after edge L clears the release before the FIFO and the reassembler's release count take it at edge L+1, so the frame counts as lost to the restart, and the reset can also cut its last byte at the pins. From edge L+1 on, the release is counted and the frame counts as delivered.
- While the rest of an underrun frame is read and dropped, PAUSE frames can still be sent, but no data frame starts. A drain that waits on a stopped pclk_cam_n ends at the FIFO restart that follows.
- Every frame, aborted or not, is followed by at least 12 idle bytes. TXD is zero in the gap and during the TX_ER byte.
- The quanta of a PAUSE frame are chosen when it starts, from the request as it stands then. A request that rises and falls again before its XOFF has gone out cancels the XOFF, so no XON is sent to a partner that was never paused. An XON is sent only after an XOFF.
- The refresh is due ``pause_quanta`` x 32 cycles after the previous XOFF started (the value of ``pause_quanta`` then, raised to 64 if below). The refresh starts at the next frame boundary, two cycles after it is due at the earliest.
- ``cnt_frames`` and ``cnt_bytes`` step together on the clk_eth edge after the one that loads the frame's last byte into the pin registers. ``cnt_pause_sent`` steps in the same way at the end of a PAUSE frame and ``cnt_aborted`` after the TX_ER byte. ``cnt_pause_honoured`` steps at the fourth or fifth clk_eth edge after R of "PAUSE frames received".
- After a reset the pins show at least 13 idle bytes before the first preamble byte.

Resources and timing
--------------------

``make -f mk/mac_tx.mk mac-tx-synth`` runs Yosys ``synth_ecp5`` and nextpnr out of context (LFE5U-85F, CABGA756, grade 8, static placer, router2, seed 1) with ``CLASSES`` at 2, and fails unless clk_eth and rxc each reach 167 MHz. ``make -f mk/mac_tx.mk mac-tx-seeds`` places the same netlist with seeds 2 and 3 side by side and fails unless both reach it as well. nextpnr's out-of-context mode rejects an ODDRX1F whose Q is not on a pad, so the timing run replaces the five cells with a flip-flop stand-in that the make target writes into the build folder. The resource figures use the real primitive. ``make -f mk/mac_tx.mk mac-tx-lint`` checks ``CLASSES`` of 2 and 3 with Verilator ``-Wall``, Icarus ``-g2012`` and ``read_slang``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4 and CCU2C (Yosys)
     - 514 and 113
   * - PFUMX and L6MUX21 (Yosys)
     - 98 and 23
   * - flip-flops (Yosys)
     - 575
   * - ODDRX1F
     - 5
   * - TRELLIS_COMB (nextpnr, with the stand-in)
     - 771
   * - DP16KD
     - 0

.. list-table:: Fmax out of context, target 167 MHz
   :header-rows: 1

   * - Seed
     - clk_eth
     - rxc
   * - 1
     - 209.5 MHz
     - 267.0 MHz
   * - 2
     - 168.4 MHz
     - 283.3 MHz
   * - 3
     - 188.6 MHz
     - 285.2 MHz

The port registers, the second queue word and the rxc pause timer with its port register add 144 flip-flops to the 431 of the transmitter with an unregistered port. Two earlier forms of the queue missed the target. With a shifting queue, whose enables took the shifter's load decision, clk_eth reached 152.6 MHz on seed 1. With the queue as it is now but the load decision formed from the queue count and the lane compare, seed 3 reached 143.3 MHz. The two-entry queue fixed the first, and keeping the queue's fill and the end of a word as flags fixed the second. On seed 2 the worst path now runs from a flop of the queue through the load decision into ``shift_count``, 1.12 ns of logic and 4.82 ns of routing, all inside the transmitter.

The budget of the whole RGMII MAC with its FIFOs, pause and counters is 2,000 LUTs and 4 EBR per link. With the receiver of :doc:`mac` the two units take 1,027 LUT4 and 319 CCU2C in Yosys, or 1,776 TRELLIS_COMB in nextpnr, and four DP16KD, all of them in the RX FIFO. The class FIFOs that feed the transmitter belong to the reassembler and are not counted here.


Verification
------------

The testbench ``tb/mac_tx/tb_mac_tx.sv`` runs under Verilator 5 (``make -f mk/mac_tx_tb.mk mac-tx-test``). It was written from this note, not from the RTL. Behavioural class FIFOs drive the read ports. A committed frame shows its first word about five clk_eth cycles after the commit and then one more word per pclk_cam period of 41.58 MHz. The FIFOs hold 2048 words each, return a frame's space only when it is released, can restart (``tx_in_reset``) at any point, and stall when pclk_cam stops. The pause requests change at random points of the clk_eth period, and ``pause_rx_valid`` is a pulse of one rxc cycle. By default ``rxc`` is clk_eth itself. With ``+rxc_own=1`` it comes from a separate oscillator whose offset (``+rxc_ppm``) and start phase (``+rxc_phase_ps``) are set per case, and the bench can then stop it and reset rxc_n on its own. ``rst_rxc`` is asserted at any point of the rxc period, held for up to four rxc edges and released 0.3 ns after a further three, as a ``reset_sync`` would. The RGMII pins are decoded through the ODDRX1F models of :doc:`sim_models`, with TXC built as in the top level (clk_eth90, ones then zeros), the low nibble and TX_EN taken at its rising edge and the rest at its falling edge.

The testbench keeps its own reference model and checks:

- every data frame on the wire against the frame read from the FIFO, whole and byte for byte, in read order, with a seven-byte 0x55 preamble and the SFD,
- at least 12 idle bytes before every burst, and exactly 12 between back-to-back frames in the line-rate cases,
- that no bulk frame is taken while an express frame has been waiting for 8 cycles or more,
- that ``tx_release`` is never high with a word read, and that the tail of an underrun frame is released on the second edge after its last word is read,
- that every data frame sent whole is released exactly once, on its own class and within the window below, and that no frame ended with TX_ER and no PAUSE frame is released,
- that ``tx_release`` is low during ``rst_eth``, and low while ``tx_in_reset`` of its class is high except in the case below,
- that a frame whose FIFO restarts after its last word was read, and before its last byte is in the pin registers, ends with TX_ER,
- that a burst ends with TX_ER only after a restart or underrun of its frame, that TX_EN falls on the byte after TX_ER, and that TX_ER never comes with TX_EN low,
- every PAUSE frame byte for byte (addresses, type, opcode, quanta, padding and FCS from a bit-serial CRC that is checked against the check value 0xCBF43926), with the quanta floor of 64,
- the XOFF PAUSE as the first burst that starts 20 or more cycles after the request rises, and the XON PAUSE likewise after it falls, each within one maximum frame and gap (1,570 cycles),
- refreshes between ``pause_quanta`` x 32 - 32 and ``pause_quanta`` x 32 + 1,642 cycles after the previous PAUSE, and no extra PAUSE frames,
- the start of every data frame against the stop and resume bounds of "PAUSE frames received", and that a waiting frame starts at the third or fourth edge after the pause ends (see below),
- ``paused`` on every clk_eth edge against the level of the received PAUSE, low in rst_eth and at its release edge and high at the first edge after the release,
- that data waiting for 40 cycles is sent once the pause has been over for 40 cycles,
- all five counters whenever the wire has been idle for 16 cycles and no honoured report is still on its way to the counter, during every reset and at the end,
- after rst_eth, TX_EN low within two bytes, 12 idle bytes before the first burst, and the PAUSE first when a request is still high.

Latency through the transmitter is not specified, so the checks allow 8 cycles from a decision to the wire and 20 cycles from a request change.

The reference of a received PAUSE is kept in rxc, as the rule is written. It samples ``pause_rx_valid`` at each rxc edge, changes the level at the next edge (R), keeps it for quanta x 64 rxc edges, and is cleared by ``rst_rxc``, which also drops a report sampled but not yet at R. Neither rst_eth nor a FIFO restart touches it. Each change of the level is then placed among the clk_eth edges. The first clk_eth edge after it is the first edge of the bounds. An rxc edge that falls exactly on a clk_eth edge is in the capture window, so the bench allows what may happen from that edge and requires what must happen only from the next one. From these edges the bench takes:

- ``paused`` keeps the old level up to the first edge, may show either level at the second, and shows the new level from the third,
- no data frame starts from the fourth edge after a rise until the third edge after the fall, and a rst_rxc that clears a level in force counts as a fall at its assertion,
- after a fall, a frame that is waiting starts at the third or fourth edge. A frame counts as waiting when a port has shown ``tx_valid`` for 4 cycles, the pins have been idle for 20 bytes, no frame has been read and not sent, and no PAUSE request, XOFF or XON is outstanding,
- ``cnt_pause_honoured`` has stepped for a report with quanta not zero from the fifth edge after R. A report whose third to fifth edges meet rst_eth high may or may not be counted after the reset.

The bounds count edges at which the transmitter decides to start a frame, and the pins show the frame later. The bench takes that delay from the release rule, because both rules name the pin registers. The FIFO sees ``tx_release`` at the edge after the one that loads the last byte into the pin registers, so the cycle in which the bench samples the release is that load plus one. The delay from the load to the decoded byte is learned from the first frame and checked for every later frame. On ``rtl/mac/mac_tx.sv`` it is one edge, so a frame whose first preamble byte is decoded in cycle D was started at edge D - 2. A check of the bounds before the delay is known fails, so the pause cases start their PAUSE frames after the first frame has been released.

The release window follows from the same 8 cycles. The release comes on the edge after the one that loads the last byte into the pin registers, and the bench allows 1 to 8 cycles from that load to the byte decoded at the pins. A release must therefore come no earlier than 7 cycles before the clk_eth cycle in which the bench decodes the frame's last byte, and no later than that cycle. Run with ``+trace=1``, all nine cases show every release of the RTL in that cycle. A release with a word read fails the first of the release checks even when it falls inside the window.

A restart whose ``tx_in_reset`` is first high at the edge that loads the last byte, or one edge later, does not cut the frame. The frame's release then comes in the first or second cycle of ``tx_in_reset``, and the bench accepts a release there for that frame only. Note that the FIFO ignores a release while it restarts (:doc:`crossings_lib`), and the restart comes from a pclk_cam_n reset, so such a frame is sent whole and is also counted as lost by the module.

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
   * - pause_eth_reset
     - 12 rst_eth inside a received PAUSE (early, late, or so that the pause ends about 5 to 40 cycles after the release), some with a PAUSE received during the reset, rxc at +60 ppm
   * - pause_rxc_reset
     - 12 rst_rxc: inside a received PAUSE, between the sample of ``pause_rx_valid`` and R (once with a pause in force), after rxc has stopped for 1.0 to 1.12 us in a PAUSE, and with no PAUSE in force, rxc at -100 ppm
   * - pause_rx_ppm_fast, pause_rx_ppm_slow
     - 18 episodes each with rxc at +100 and -100 ppm and its own phase: pauses of 20 to 2,500 quanta left to expire, quanta zero in force and with no pause, refreshes before expiry with fewer or more quanta, quanta 1 and 2, and quanta 0xFFFF ended by quanta zero

Each case also fails when it did not reach what it was set up for, for example no gap of exactly 12 bytes at line rate, an underrun that did not abort its frame or whose tail was not released, no frame aborted by a restart after its last word was read, no restart in the cycle of a release, no refresh, or no PAUSE sent while paused. The reset case shows a frame and a received PAUSE in the first clk_eth cycle after the release. For the frame the behavioural FIFO opens with a frame already visible, which is earlier than the real FIFO can show one. The pause cases fail unless waiting frames were resumed after each kind of end they drive, unless most of their rst_eth fell inside a PAUSE and at least two left it in force 12 edges after the release, and unless every variant of rst_rxc and of the quanta was reached.

``make -f mk/mac_tx_tb.mk mac-tx-mutants`` plants each fault of ``tests/cases/mac_tx/mutants.txt`` in a copy of the RTL and passes only if the named case fails on every one. The list names a gap of 11 bytes, bulk ahead of express, a refresh after the pause time, PAUSE frames held by a received PAUSE, a timer loaded in bytes, a release with the read of the last word (the earlier rule), a restart after the last word was read that lets the frame go out whole, an abort without TX_ER, quanta zero ignored, a wrong PAUSE CRC, no quanta floor and no gap after reset. The faults of a timer loaded in bytes and of quanta zero ignored are planted in the rxc timer. Eight faults concern the pause across resets and clocks:

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - Checks that fail
   * - rst_eth also resets the rxc report and timer
     - pause_eth_reset
     - data frame started in a pause, ``paused`` against the level, no resume after a pause that outlived rst_eth
   * - level synchronizer resets low
     - pause_eth_reset
     - ``paused`` at the first edge after the release
   * - clk_eth end of the honoured toggle cleared in rst_eth
     - pause_eth_reset
     - ``cnt_pause_honoured``
   * - rst_rxc leaves the level set
     - pause_rxc_reset
     - ``paused`` against the level, waiting frame not started by the fourth edge
   * - rst_rxc keeps the report port
     - pause_rxc_reset
     - ``cnt_pause_honoured``, ``paused`` against the level
   * - honoured toggle cleared in rst_rxc
     - pause_rxc_reset
     - ``cnt_pause_honoured``
   * - report and timer clocked by clk_eth
     - pause_rx_ppm_fast
     - ``paused`` against the level, waiting frame not started by the fourth edge
   * - level ends one rxc cycle early
     - pause_rx_ppm_slow
     - data frame started in a pause, ``paused`` before the level could arrive

The bench prints the first three errors of each kind and a count per kind at the end, so a run shows every check that a fault trips. On ``rtl/mac/mac_tx.sv`` all 13 cases pass and each of the 20 faults is caught by its case.

The bench follows the registered port only where the interface's timing moved. It accepts the release of a frame cut late by a restart in the first two cycles of ``tx_in_reset`` and expects the release of an underrun tail on the second edge after its last word. The nine earlier cases keep ``rxc`` on clk_eth.

Not covered:

- The synchronizers are never metastable in simulation, so ``paused`` shows a new level at the second edge and a waiting frame starts at the third, except where an rxc edge falls exactly on a clk_eth edge. The later side of each bound is allowed but hardly reached, and a transmitter one edge late on those bounds would pass.
- The start bounds rest on the pin delay that the release gives. A transmitter whose release and start were both one edge off would pass them.
- rxc differs from clk_eth by 60 and 100 ppm only, with one start phase per case. At 100 ppm the phase sweeps a whole clk_eth cycle in 10,000 cycles, so a pause shorter than that sees only part of the sweep.
- The pause of 0xFFFF quanta is ended by quanta zero and never runs out, and no pause longer than 2,500 quanta expires.
- rst_eth is not asserted while rst_rxc is high, and no PAUSE is received while rxc is stopped.
- The bench assumes the packed ports ``[1:0]`` and ``[1:0][35:0]`` for the class arrays and no clk_eth90 port.
- The FIFO restart handshake is modelled only by its effect on the read port, and the real FIFO's output stage is not modelled.
- A restart or underrun before a frame reaches the wire may either drop the frame silently or send it with TX_ER. The bench accepts both.
- The request synchronizers are not given metastable inputs, and counter wrap at 2^32 is not simulated.
- A request that falls before its XOFF PAUSE is sent, or rises again before its XON is sent, is never driven.
- The release window is 8 cycles wide, so a release without a word read that comes up to 7 cycles before the load of the last byte would pass.
- rst_eth is always asserted well before the end of a frame, so a reset that cuts the last byte at the pins after the release edge is not simulated.
