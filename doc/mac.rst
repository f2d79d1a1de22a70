RGMII MAC receiver
==================

``mac_rx`` takes one gigabit RGMII port, checks and classifies every frame, and stores good frames in a store-and-forward RX FIFO that the queue manager reads in clk_q. One instance is used per link. Everything except the FIFO read port runs in the link's own rxc domain.

The receive path is a short pipeline:

- five IDDRX1F primitives capture RX_CTL and RXD[3:0] on both edges of rxc,
- one fabric register forms the byte, RX_DV and RX_ER,
- a frame state machine strips preamble and SFD and judges each frame, while its datapath runs the CRC, parses the header and packs bytes into 36-bit words,
- the words go speculatively into a ``cdc_frame_fifo`` (2048 x 36, four DP16KD), and the frame is committed or discarded once its end has been seen.

The state machine is split from its datapath to meet 167 MHz on rxc. The CRC, byte count, word packing and header fields load on every cycle while the state is S_DATA and restart in every other state, so their enables never wait for a frame check or for RX_DV. RX_DV is high on every byte of a frame, and the one S_DATA cycle with RX_DV low ends the frame on values from before that edge, so the idle byte that the datapath takes in that cycle is never used. This keeps the RX_DV register, which sits between the pins and the rest of the receiver, off the enables of the whole datapath, and the oversize flag ``frame_at_max`` then depends on the state and the byte count alone. The two length checks are kept as flags (``runt`` and ``frame_at_max``) that are updated together with the byte count, and ``write_data`` is loaded on every cycle because the FIFO only takes it with ``write_valid``. The end-of-frame decision therefore starts from flops, and only the CRC residue compare is decoded in the same cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - rgmii_rx_ctl, rgmii_rxd
     - in
     - 1, 4
     - pins
     - RGMII receive pins, sampled by the IDDRX1F primitives
   * - rgmii_rxc
     - in
     - 1
     - pins
     - the RXC pin, unused inside the module (the top level buffers it and returns it as rxc)
   * - rxc, rx_rst
     - in
     - 1
     - rxc
     - buffered RXC and the rxc domain reset
   * - clk_q, q_rst
     - in
     - 1
     - clk_q
     - queue clock and reset
   * - q_valid, q_data, q_ready
     - out, out, in
     - 1, 36, 1
     - clk_q
     - FIFO read port, one word per cycle with q_valid and q_ready high
   * - q_release
     - in
     - 1
     - clk_q
     - returns all words read so far (including this cycle's) to the writer
   * - q_in_reset, q_used
     - out
     - 1, FIFO_DEPTH_LOG2+1
     - clk_q
     - read side in reset or handshake, and committed words not yet read
   * - express_pcp_min
     - in
     - 3
     - rxc
     - lowest VLAN PCP taken as express (register default 5)
   * - fifo_xoff_words, fifo_xon_words
     - in
     - FIFO_DEPTH_LOG2+1
     - rxc
     - pause request thresholds in free FIFO words
   * - fifo_pause_req
     - out
     - 1
     - rxc
     - level, see below
   * - pause_rx_valid, pause_rx_quanta
     - out
     - 1, 16
     - rxc
     - one-cycle pulse with the pause time of a received PAUSE frame, taken by ``mac_tx`` in rxc
   * - cnt_*
     - out
     - 32 each
     - rxc
     - frame counters, see below

The parameter ``FIFO_DEPTH_LOG2`` defaults to 11. Configuration inputs are expected to be already crossed into rxc by the register bus.

RGMII capture
-------------

The link partner adds the clock delay, so data is centre-aligned at our pins and we sample it with no input delay. Each pin has its own IDDRX1F clocked by rxc. Q0 holds the rising-edge sample and Q1 the falling-edge sample that follows it, both presented on the next rising edge. We take the byte as {Q1 of RXD, Q0 of RXD}, RX_DV as Q0 of RX_CTL and RX_ER as the XOR of the two RX_CTL samples. One fabric register follows, so a byte reaches the state machine two rxc cycles after its rising edge at the pin.

The pairing of Q0 with the following falling edge is the behaviour assumed by the project's simulation model (:doc:`sim_models`). It has not been checked on hardware. If the primitive paired the other way, every byte would be shifted by a nibble and no frame would pass the FCS check, so a board test with any good frame settles it.

Frame reception
---------------

A burst starts when RX_DV rises. Any number of 0x55 bytes may come before the SFD (0xD5), including none. A burst whose first bytes are neither is ignored until RX_DV falls, and so is a preamble that ends without an SFD. Neither is counted. RX_ER with RX_DV low (false carrier or carrier extension) is ignored.

The stored frame runs from the destination MAC through the FCS. The CRC register is run over every byte including the FCS, and the frame is good when the register ends at the CRC-32 residue 0xDEBB20E3. The state machine accepts a gap of one idle byte. The testbench runs gaps down to the specification's minimum of four bytes and preambles down to one byte.

When RX_DV falls, the frame is judged in this order, and each frame lands in exactly one counter:

#. RX_ER with RX_DV at any point of the burst, preamble included, counts in ``cnt_rx_err``.
#. A frame longer than 1522 bytes counts in ``cnt_oversize``. Writing stops at the 1523rd byte, the partial frame is discarded at once, and the rest of the burst is ignored.
#. A frame shorter than 64 bytes counts in ``cnt_runt``.
#. A wrong FCS counts in ``cnt_fcs_err``.
#. A PAUSE frame (destination 01-80-C2-00-00-01, EtherType 0x8808, opcode 0x0001) pulses ``pause_rx_valid`` with bytes 16 and 17 as ``pause_rx_quanta``, counts in ``cnt_pause_rx`` and is discarded from the FIFO. It is consumed even when the FIFO is full.
#. A frame for which the FIFO refused any word (wr_ready low) counts in ``cnt_fifo_drop`` and is discarded. The FIFO's committed contents are never touched.
#. Any other frame is committed and counts in ``cnt_frames_ok`` and ``cnt_bytes_ok``.

MAC control frames with other opcodes, and PAUSE frames carrying a VLAN tag, are queued as ordinary frames.

The last word is written one cycle after RX_DV falls and committed one cycle later, only if the FIFO took that word. This keeps wr_ready out of the commit decision's logic path and never asks the FIFO to commit and write in the same cycle.

Classification
--------------

A frame is class 0 (express) when bytes 12 and 13 are 0x8100 and the PCP (bits 7:5 of byte 14) is at least ``express_pcp_min``. Every other frame is class 1 (bulk). The class is sampled with byte 14, so a change of ``express_pcp_min`` takes effect from the next frame that reaches byte 14.

FIFO word format
----------------

Bytes are packed MSB first, byte 0 of the frame in bits 31:24. This is the frame word format of :doc:`units`, without the descriptor.

.. list-table::
   :header-rows: 1

   * - Word
     - Bit 35
     - Bits 34:33
     - Bit 32
     - Bits 31:0
   * - every word but the last
     - 0
     - 0
     - 0
     - four frame bytes
   * - last word
     - 1
     - bytes in the word minus one
     - class
     - one to four bytes, unused low bytes zero

A maximum frame of 1522 bytes takes 381 words and a minimum frame 16.

FIFO size and watermarks
------------------------

The FIFO holds 2048 words, or 8 KB of frame bytes. That is 5.4 maximum frames, or 128 minimum frames. At line rate it fills in about 66 us when the queue manager stops reading.

``fifo_pause_req`` is set when the free space falls below ``fifo_xoff_words`` and cleared when it rises above ``fifo_xon_words``. The set condition wins if both hold. The free count is taken from the FIFO's ``wr_free``, which includes words written for a frame not yet committed, and is registered once before the compares, so the request follows ``wr_free`` two rxc cycles late. XON must be larger than XOFF for the request to have any hysteresis.

``wr_free`` comes from a register in the FIFO and is a lower bound on the free space. Writes are taken off at once, but released space appears only after it has crossed from clk_q and then trails the release pointer seen on the write side by two rxc edges. Space returned by ``q_release`` reaches ``wr_free`` 2 clk_q edges and 5 rxc edges later, and then at one word per clk_q (see :doc:`crossings_lib`). The lag can only make the request rise earlier or fall later than the true free space would.

XOFF must cover the pause headroom of :doc:`queue_manager` (section "Limits and pause"), about 26 us or 3.25 KB at 1 Gb/s. Frames are stored without preamble and gap, so 3328 bytes of line time never fill more than 832 words, and XOFF should be at least 832 free words. Note that ``wr_free`` reads zero while the FIFO is in reset, so the request is asserted during every FIFO reset handshake and drops again two cycles after it ends.

Counters
--------

Every counter is 32 bits wide, counts in rxc, wraps, and is cleared only by rx_rst. Every counter, ``fifo_pause_req``, ``pause_rx_valid`` and ``pause_rx_quanta`` is a flop, so the units that take them (the rxc register block and ``mac_tx``) see no logic of the receiver on their paths.

.. list-table::
   :header-rows: 1

   * - Counter
     - Increments
   * - cnt_frames_ok
     - once per committed frame
   * - cnt_bytes_ok
     - by the length of each committed frame, destination MAC through FCS
   * - cnt_fcs_err
     - frame of legal length with a wrong FCS
   * - cnt_runt
     - frame shorter than 64 bytes without RX_ER
   * - cnt_oversize
     - frame longer than 1522 bytes without RX_ER
   * - cnt_fifo_drop
     - good frame refused by the FIFO
   * - cnt_pause_rx
     - good PAUSE frame
   * - cnt_rx_err
     - burst with RX_ER while RX_DV was high

A counter changes two rxc cycles after the state machine sees RX_DV fall (three for ``cnt_frames_ok``, ``cnt_bytes_ok`` and a drop found on the last word).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - rxc side
     - clk_q side
   * - rx_rst alone
     - The frame in progress is dropped without being counted, and the counters, ``fifo_pause_req`` and the state machine are cleared. After release the receiver waits until the FIFO's handshake has ended and RX_DV is low, then takes the next frame from its start.
     - The FIFO's handshake drops every stored word. ``q_in_reset`` is high and ``q_valid`` low until the handshake ends.
   * - q_rst alone
     - The FIFO shows ``wr_in_reset``. The receiver drops the frame in progress without counting it and counts nothing until ``wr_in_reset`` falls. It then waits for RX_DV to be low, so a frame tail is never taken. Counters keep their values.
     - The FIFO restarts empty through its handshake. Frames committed and not yet read are lost, and they stay counted in ``cnt_frames_ok``.

A frame whose preamble starts in the first rxc cycle after ``wr_in_reset`` falls is received. A frame already on the wire when the handshake ends is ignored to its end. Frames lost to a reset appear in no counter, because the receiver cannot tell them from frames that never arrived.

Verification
------------

The testbench ``tb/mac/tb_mac_rx.sv`` runs under Verilator 5 (``make mac-test``). It drives the RGMII pins with centre-aligned DDR data from an rxc that drifts within 125 MHz +-100 ppm, against clk_q at 83.333 MHz. Its own reference model, written from the rules above, judges every frame from its bytes (with a bit-serial CRC checked against the CRC-32 check value 0xCBF43926) and builds the expected FIFO words. The traffic contains random good frames, 64 and 1522-byte frames, 1523, 2000 and other over-length frames, runts, bad FCS, RX_ER at any byte, VLAN frames with every PCP, PAUSE frames and near misses, bursts without SFD, false carrier in the gap, preambles of one to seven bytes, and line-rate bursts with gaps of 12 and 4 bytes.

The testbench checks:

- every commit at the FIFO write port equals the next good frame sent, and a skipped good frame counts as a FIFO drop,
- every frame read from the queue side equals the next committed frame, whole, in order and not duplicated, and only frames committed before a reset may be missing,
- all eight counters exactly, before every reset and at the end,
- every PAUSE pulse and its quanta, in order,
- ``fifo_pause_req`` against a model that follows ``wr_free``,
- that ``q_valid`` is never high with ``q_in_reset``, and that no frame puts more than 381 words into the FIFO.

Each case also fails if it did not reach what it was set up for (every outcome, every PCP in its expected class, a one-byte preamble and a 4-byte gap, FIFO drops and pause requests in stall cases, every reset variant).

.. list-table:: Test cases (tests/cases/mac)
   :header-rows: 1

   * - Case
     - Content
   * - basic
     - 800 random frames, no long stalls
   * - fill
     - 2000 frames, q_ready stalls of 72 to 192 us that fill the FIFO
   * - resets
     - 1500 frames with stalls and 12 resets: rx_rst and q_rst alone mid-frame with the tail running past the handshake, ending before it with the next preamble in the first cycle after it, and (rx_rst) a frame started at rx_rst release, inside the handshake
   * - pcp_min_0, pcp_min_7
     - 600 frames each with ``express_pcp_min`` at its extremes

A read is offered in the first clk_q cycle after every reset, because q_ready is held high while ``q_in_reset`` is high.

``make mac-mutant`` plants six faults in copies of the RTL (a CRC polynomial bit, the PCP compare, the XON compare, the reset abandonment, the 1522-byte limit and the 64-byte limit of the ``runt`` flag) and passes only if the resets case fails on each. Counter wrap at 2^32 is not simulated.

Resources and timing
--------------------

``make mac-synth`` runs Yosys ``synth_ecp5`` and nextpnr out of context (LFE5U-85F, CABGA756, grade 8, static placer, router2, seed 1), with the library ``cdc_frame_fifo`` included. It fails unless rxc reaches 170 MHz, which leaves room above the 167 MHz target for placement in the full device. ``make mac-seeds`` places the same netlist with seeds 2 to 4 and fails unless at least two of them reach 167 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4 and CCU2C (Yosys)
     - 513 and 206
   * - TRELLIS_COMB (nextpnr)
     - 1005
   * - flip-flops (nextpnr)
     - 833
   * - DP16KD
     - 4
   * - rxc Fmax, target 167 MHz
     - 195.4 MHz
   * - clk_q Fmax, target 111 MHz
     - 188.5 MHz

nextpnr's out-of-context mode rejects IDDRX1F, so the timing run replaces it with a flip-flop stand-in (``tb/mac/iddrx1f_fabric.sv``). The resource figures use the real primitive.

Before the datapath was split from the state machine, rxc reached 157.6 MHz on seed 1. That path ran from a state flop through six LUT levels to the clock enable of ``write_data``. Taking RX_DV off the datapath's enables saved 76 LUT4 in Yosys and 87 TRELLIS_COMB. The same netlist gave these rxc figures on the other seeds:

.. list-table::
   :header-rows: 1

   * - Seed
     - rxc Fmax
   * - 1
     - 195.4 MHz
   * - 2
     - 182.6 MHz
   * - 3
     - 202.6 MHz
   * - 4
     - 169.7 MHz

The earlier netlist, with RX_DV in the datapath's enables and the default placer and router, gave 181.0, 180.3, 182.4 and 179.5 MHz on seeds 1 to 4, so the two sets differ in the flow as well as in the RTL. On seed 1 the worst rxc path now ends at the enable of ``pause_rx_quanta``, in the end-of-frame decision, with six LUT levels. If more margin is needed, the last word can be written without waiting for the FCS check and discarded one cycle later.

The receiver uses all four EBRs of the MAC budget and about half of its 2,000 LUTs. With the transmitter of :doc:`mac_tx` the two units take 1,776 TRELLIS_COMB.
