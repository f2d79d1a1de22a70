Upstream separator
==================

Each link has one ``separator`` in its pclk_cam_n domain, between ``camera_capture`` and ``camera_tx``. It passes the camera video on with every blank word replaced by zero, and it parses every gap of the camera raster as :doc:`tunnel` describes under "Receiving a gap". Control messages for the link controller cross into clk_pix through a ``cdc_word_fifo`` inside the unit. Probes and data fragments are given to the reassembler (:doc:`reassembler`) in pclk_cam_n, and data fragments are also sequence-checked per class for the counters.

Datapath
--------

The unit has two register stages. The first takes ``cap_data``, ``cap_hs`` and ``cap_vs`` together with the epoch inputs, and the second is the clean video output. The parser works on the first stage, in parallel with the output register, so it adds nothing to the video delay.

A word is blank when ``cap_hs`` (LV) is low. A line start is LV rising, seen between the input and the first stage. Every active word goes out unchanged and is never parsed, so camera pixels that happen to look like a header cost nothing.

The parser has four states.

.. list-table::
   :header-rows: 1

   * - State
     - Action on a blank word
   * - IDLE
     - a zero word is skipped, a non-zero word is the first header word
   * - HEADER
     - collects header words 2 to 4. At the fourth word the marker, the reserved bits, the hcrc and the length range of the type are checked. A good header goes to BODY, a bad one to SKIP and is counted.
   * - BODY
     - counts down 8 x length payload bits, 12 per word. At the last word the message is judged (below) and the parser goes to IDLE.
   * - SKIP
     - discards everything up to the next line start
   * - (any)
     - a line start, or ``link_up`` low, returns the parser to IDLE. A fragment cut in HEADER or BODY is counted as truncated.

The header CRC-8 and the body CRC-8 share one 12-bit-per-word update. Over a header or a control body it covers the first three words and the top four bits of the fourth, and the low byte of the fourth word is the CRC that is compared. Control bodies are exactly four words, so bytes 0 to 4 are the 36 bits held from the first three words and the top nibble of the fourth.

At the end of a body the message is judged in this order, which is the order of the C++ model:

#. A control message whose body CRC fails is counted and dropped.
#. A resync message is taken at any epoch.
#. A data, credit or probe message whose epoch differs from ``link_epoch`` is counted as stale and dropped.
#. A credit message goes to the link controller, a probe to ``probe_valid``, and a data fragment is counted and sequence-checked.

A data fragment reaches the reassembler before this judgement, as described below, so the reassembler judges the epoch itself.

The first good header of every gap also sends a header-seen message with that header's type and epoch, for LEARN. A header and a body never end on the same word, so the FIFO takes at most one write per cycle.

Message word
------------

``rx_msg`` uses the layout that the link controller in ``rtl/frag/fragmenter_merger.sv`` reads.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - type (1 credit, 3 resync in a message, any type in a header-seen word)
   * - 45:44
     - epoch of the header
   * - 43
     - header seen only. Set, the word carries no body.
   * - 42:40
     - zero
   * - 39:0
     - body bytes 0 to 4, byte 0 in 39:32. Zero in a header-seen word.

Credit messages reach the controller only when their epoch is current, so the controller's own stale count sees none of them. Resync messages of every epoch and opcode are passed, and the controller checks both.

Fragment output
---------------

Every good data header, of any epoch and any class, is passed to the reassembler on the ``frag_*`` ports. ``frag_start`` is high for one cycle with the header fields, one clock after the fourth header word reaches the first stage. ``frag_current`` tells whether the header's epoch equals ``link_epoch`` at that moment, and ``frag_epoch`` is the header's epoch. Each payload word then follows on ``frag_word_valid`` and ``frag_word``, one clock after it reaches the first stage, and the last word is padded with zero bits as on the wire.

The fragment ends with exactly one of two pulses:

- ``frag_end`` is high together with the last payload word.
- ``frag_cut`` is high, with no word, when the fragment is cut in its body by a line start, by ``link_up`` low or by a new epoch (``new_epoch`` or a change of ``link_epoch``). A new epoch cuts the fragment even at its last word, because its header was judged against the old epoch.

A reset of pclk_cam_n ends an open fragment without ``frag_cut``. The reassembler shares ``rst_pcam`` and drops its partial frames in the same reset. The outputs come from registers and add nothing to the video path.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - pclk_cam, rst_pcam
     - in
     - 1, 1
     - pclk_cam_n
     - clock and reset
   * - cap_data, cap_hs, cap_vs
     - in
     - 12, 1, 1
     - pclk_cam_n
     - video with fragments from ``camera_capture``
   * - link_epoch
     - in
     - 2
     - pclk_cam_n
     - current link epoch, from clk_pix through a ``cdc_bus``
   * - link_up
     - in
     - 1
     - pclk_cam_n
     - controller not in DOWN, through a ``cdc_sync_bit``. While it is low nothing is parsed.
   * - new_epoch
     - in
     - 1
     - pclk_cam_n
     - one pulse per new epoch of the controller (flush or lost state), from the generation bit that crosses with the link state
   * - clean_data, clean_hs, clean_vs
     - out
     - 12, 1, 1
     - pclk_cam_n
     - video with every blank word zero, to ``camera_tx``
   * - probe_valid, probe_frames
     - out
     - 1, 24
     - pclk_cam_n
     - a probe of the current epoch, body bytes 0 to 2, for the reassembler
   * - frag_start, frag_current, frag_epoch, frag_class, frag_sof, frag_eof, frag_seq, frag_frame, frag_length
     - out
     - 1, 1, 2, 2, 1, 1, 8, 8, 7
     - pclk_cam_n
     - a good data header of any epoch, one cycle, for the reassembler
   * - frag_word_valid, frag_word
     - out
     - 1, 12
     - pclk_cam_n
     - one payload word of the open fragment
   * - frag_end, frag_cut
     - out
     - 1, 1
     - pclk_cam_n
     - the fragment ended with its last word, or was cut (above)
   * - counters (below)
     - out
     - 32 each
     - pclk_cam_n
     - statistics, each steps by at most one per cycle so a ``cdc_gray_count`` can cross it
   * - clk_pix, rst_pix
     - in
     - 1, 1
     - clk_pix
     - read side of the message FIFO
   * - rx_msg_valid, rx_msg
     - out
     - 1, 48
     - clk_pix
     - one message per cycle of ``rx_msg_valid``. There is no ready, so the controller must take every word.
   * - rx_in_reset
     - out
     - 1
     - clk_pix
     - the message FIFO is restarting, for example after a pclk_cam_n reset

The sequence state restarts on ``new_epoch`` and also whenever ``link_epoch`` changes. The pulse is needed for a reset of the controller that leaves the epoch at its old value. A reset of clk_pix or pclk_cam_n alone can flip the generation bit once more, and the extra pulse only restarts the sequence state again.

Counters
--------

Counters are ``COUNT_WIDTH`` bits (32 by default), wrap, and are cleared only by ``rst_pcam``.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
     - C++ model counter
   * - header_errors
     - headers with a bad marker, reserved bits, hcrc or length
     - header_errors
   * - body_crc_errors
     - control bodies whose CRC fails
     - body_crc_errors
   * - stale_messages
     - data, credit and probe messages of another epoch (never resync)
     - stale_messages
   * - data_fragments
     - data fragments of the current epoch, every class
     - none
   * - sequence_breaks
     - class 0 and 1 fragments whose seq is not the one after the last of their class
     - sequence_breaks
   * - truncated_fragments
     - fragments cut by a line start or by ``link_up`` falling
     - truncated_fragments
   * - lost_messages
     - FIFO writes refused during a restart handshake
     - none

A line start inside a fragment ends it as a failed header would, so nothing of it is delivered. It is counted in ``truncated_fragments`` and not in ``header_errors``, as the C++ model does.

Latency
-------

A word on ``cap_*`` at pclk_cam edge k is in the first stage after edge k and on ``clean_*`` after edge k + 1, so ``camera_tx`` takes it at edge k + 2. That is the 2 pclk_cam of the camera delay budget in :doc:`camera_path`, and it is the same for every word.

A message is written into the FIFO at the edge after its last word reaches the first stage, which is edge k + 1 for a last word taken at edge k. The library FIFO makes it visible 1 write edge and 3 clk_pix edges later, a figure taken from :doc:`crossings_lib` and not measured here. A header-seen word follows the fourth header word with the same delay, so it is ahead of the message that the header starts.

Reset
-----

A reset of pclk_cam_n alone does the following:

- ``clean_*`` are low while ``rst_pcam`` is asserted and for one clock after it is released. The word in the first cycle after the release is taken as usual and comes out 2 clocks later.
- The parser is in IDLE and the LV history is low. A blank non-zero word in the first cycle starts a header. If the reset fell inside a fragment, that header almost always fails, so the rest of the gap is skipped and one header error is counted.
- The counters, the sequence state and the header-seen flag of the gap are zero. The next seq expected in class 0 and in class 1 is 0, so a first fragment with seq 0 is no break and any other seq counts one.
- The message FIFO restarts through its handshake. Words still in it are dropped, ``rx_in_reset`` is high in clk_pix during the restart, and messages offered before the write port opens again (about 13 pclk_cam after the release) are counted in ``lost_messages``.

The controller must treat this reset as a flush cause, as the reset plan of :doc:`spec` requires for pclk_cam_n.

A reset of clk_pix alone restarts the FIFO from the other side in the same way and leaves the parser running. Nothing reaches the controller from the moment the FIFO's write port closes (2 or 3 pclk_cam after the reset asserts) until the handshake ends, which gives the hub end the behaviour that :doc:`tunnel_model` requires of a tunnel end in reset.

Decisions
---------

:doc:`tunnel` leaves these points open, and we settled them as follows.

- Only the first good header of each gap gives a header-seen word. LEARN needs one header, and the rate limit keeps the FIFO traffic to one extra word per gap.
- Probes stay in pclk_cam_n for the reassembler and are not sent to the link controller.
- A fragment cut by a line start or by the link going down is counted in its own counter, apart from header errors.
- While ``link_up`` is low (the controller in DOWN) nothing is parsed, as in the C++ model.

Resources and timing
--------------------

``make -f mk/sep.mk sep-synth`` runs ``synth_ecp5`` and ``nextpnr-ecp5`` out of context (LFE5U-85F, CABGA756, grade 8, seed 1) with pclk_cam at 56 MHz and clk_pix at 99 MHz, the out-of-context targets of :doc:`spec`.

.. list-table::
   :header-rows: 1

   * - Resource
     - Count
   * - LUT4 (Yosys)
     - 332
   * - CCU2C (Yosys)
     - 135
   * - TRELLIS_COMB (nextpnr)
     - 732
   * - TRELLIS_FF
     - 494
   * - TRELLIS_DPR16X4 (message FIFO, 48 x 16)
     - 12
   * - DP16KD (EBR)
     - 0
   * - Fmax pclk_cam
     - 147.7 MHz
   * - Fmax clk_pix
     - 234.1 MHz

The separator and reassembler together have 4,800 LUTs and 12 EBRs per link. The fragment outputs added 45 flip-flops and 5 LUTs. The separator takes 732 of the LUTs and no EBR, and :doc:`reassembler` gives the total. About 224 LUTs of it are the carry chains of the seven 32-bit counters, so a 16-bit ``COUNT_WIDTH`` would save roughly 110.

Verification
------------

``make -f mk/sep.mk sep-test`` lints the RTL (Verilator ``-Wall``, Icarus ``-g2012`` and Yosys ``read_slang``) and runs every case in ``tests/cases/sep`` on a Verilator build of the unit with the C++ model linked in (``tb/sep/tb_separator.cpp``). It prints one line per case and ``N passed, M failed``, and exits non-zero on any failure, on a build failure and on a case that prints no ``PASS``. The whole target takes about 30 s from a clean build folder.

Each case runs a ``vireo::Link`` with the full 800p30 camera raster, traffic in both directions and the hub and module ends of the model. The up_tap of the link hands every camera word, after the bit errors and the case's own edits, to the RTL, so the ModuleEnd generates the fragments, credit messages, resync acknowledges and flush requests. The RTL's epoch inputs are driven from the HubEnd as it stands before each word. The testbench checks:

- ``clean_*`` against ``HubEnd::camera_clock`` applied to the same word, on every clock,
- the ``rx_msg`` words, in order, against a second separator of the model fed the same words and inputs, with the filter of ``HubEnd::on_message`` and one header-seen word per gap,
- the probes against the same separator,
- every counter against that separator and against the HubEnd's own counters.

After a pclk_cam reset the hub's counters no longer match and are not compared. Messages may be missing only when they fall between 6 pclk_cam before a reset and 30 pclk_cam after the release (for clk_pix, 40 pclk_cam after the release), and ``lost_messages`` must be zero in a case without resets.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Content
     - Must be non-zero
   * - random_1
     - 200 ms, bit error rate 1e-5, 16 events taking turns: lock loss and return, hub flush, module flush, hub state reset (placed in an active line), module state reset
     - header, body CRC and stale counts, sequence breaks, resyncs
   * - random_2
     - 150 ms, bit error rate 4e-5, 12 events, two clk_pix resets, and 20 each of the header, body, line-cut and active-word edits below
     - the same and truncated fragments
   * - header_crc
     - hcrc bit 0 flipped in 12 data headers, each then losing the rest of its gap
     - header errors, sequence breaks
   * - body_crc
     - a bit flipped in the second body word of 12 control messages
     - body CRC errors
   * - stale_epoch
     - three hub flushes while upstream data flows
     - stale messages
   * - line_cut
     - LV raised for one word 8 words after the header of 10 data fragments
     - truncated fragments
   * - bad_header
     - 24 headers with a good hcrc and a bad length (data 0 and 67, control 5 and 7), a reserved bit or a bad marker, written over idle gap words
     - header errors
   * - active_header
     - a complete resync acknowledge of the current epoch, good CRCs, written into active words 1271 to 1278 of 20 lines
     - the edit itself, and no message may result
   * - pix_reset
     - four resets of clk_pix alone, 100 clocks long, each with a reset of the HubEnd's tunnel state, placed in active lines
     - the resets, and resyncs after them
   * - pcam_reset
     - six resets of pclk_cam_n alone, two clocks long, in a gap with a non-zero word and a hub flush at each, and a non-zero blank word in the first cycle after at least one of them
     - that word

``make -f mk/sep.mk sep-mutants`` plants one fault at a time in a copy of the RTL and requires the named case to fail. All ten are caught.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Case
     - First failing check
   * - a bad header returns to IDLE instead of SKIP
     - header_crc
     - message order
   * - active words are parsed too
     - active_header
     - message order
   * - a line start does not end a fragment
     - line_cut
     - message order
   * - credit messages pass at any epoch
     - stale_epoch
     - message order
   * - the body CRC is not checked
     - body_crc
     - message order
   * - rst_pcam leaves the parser state
     - pcam_reset
     - truncated fragments
   * - blank words are passed to the camera path
     - random_1
     - clean video
   * - the length is not checked
     - bad_header
     - message order
   * - a new epoch does not restart the sequence check
     - stale_epoch
     - sequence breaks
   * - a header-seen word for every header
     - random_1
     - message order

Not covered
-----------

- The RTL's epoch inputs are driven without the crossing delay, so the testbench does not show what happens to messages in the few clocks before a new epoch reaches the separator. In hardware a message in that window is judged against the old epoch.
- The clk_pix resets fall in active lines, where no message is in flight, so no case loses a message to them. A reset of pclk_cam_n while LV is high is not run.
- The ``new_epoch`` pulse is needed only when a controller reset keeps the epoch, and no case depends on it.
- The camera clock is never stopped in the testbench, because the model then stops calling the separator.
- Icarus compiles the RTL but does not run the testbench, which is C++.
- The testbench does not check the ``frag_*`` outputs.
