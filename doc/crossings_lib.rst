Clock-crossing and reset library
================================

Every signal that passes between two clock domains goes through one of the modules in ``rtl/lib``. They are built from one two-flop synchronizer (``cdc_sync_bit``), and the FIFOs share one restart handshake (``cdc_restart``). nextpnr does not time paths between domains, so each module below states the routed-delay bound that its safety relies on. The post-route check measures these bounds. It also bounds the few crossings that end in an I/O cell register without a library module, such as the SRAM's OE_N gearbox (:doc:`io_timing`, "Hold and I/O cell crossings").

Synchronizer flops
------------------

``cdc_sync_bit`` is a chain of ``STAGES`` flops (two unless set higher) with an asynchronous reset to ``RESET_VALUE``. The first flop is named ``bit_sync_meta`` and the rest ``bit_sync_ff``, and both carry ``(* async_reg = "true" *)``. Every other module uses this chain for each bit it synchronizes, so the post-route check can find every crossing from the two name suffixes ``_sync_meta`` and ``_sync_ff``. A chain with fewer than two stages stops elaboration.

- The output follows the input after ``STAGES`` destination edges, or one more when the input changes close to an edge.
- The net from ``_sync_meta`` to the first ``_sync_ff`` must be under 2.0 ns, which leaves most of a period for metastability to resolve.
- Every flop also has ``RESET_VALUE`` as its initial value, so a chain whose ``rst`` is tied low (in ``cdc_pulse``, ``cdc_bus`` and the MAC transmitter) is defined from time zero in a four-state simulation.

Reset synchronizer
------------------

``reset_sync`` is a ``cdc_sync_bit`` that resets to one and shifts in zero. ``rst`` is asserted as soon as ``rst_in`` rises, with no clock, and released on the second ``clk`` edge after ``rst_in`` falls (the third if ``rst_in`` falls close to an edge). Every domain reset in the hub comes from one of these, so every ``rst`` input of the library is already released synchronously.

Single-bit and word crossings
-----------------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Method
     - Latency in destination edges
     - Bound on the crossing path
   * - ``cdc_sync_bit``
     - flop chain
     - ``STAGES``, plus one for phase
     - 2.0 ns between the first two flops
   * - ``cdc_pulse``
     - toggle and acknowledge
     - 3, plus one for phase
     - 2.0 ns between the first two flops
   * - ``cdc_bus``
     - four-phase request and acknowledge
     - 2 source edges, then 3, plus one for phase
     - ``src_hold`` to ``dst_data`` under one destination period
   * - ``cdc_gray_count``
     - Gray code
     - 3, plus one source edge
     - each Gray bit under the smaller of the two clock periods

``cdc_pulse`` flips ``src_toggle`` for each accepted source pulse. The destination synchronizes the toggle into ``dst_toggle``, copies it into ``dst_seen`` and issues one ``dst_pulse`` per difference between the two. It sends ``dst_seen`` back, and ``src_busy`` is high until that copy matches the toggle, which takes about three destination and three source cycles. A pulse offered while ``src_busy`` is high is dropped, because a second toggle could cancel the first. Callers that cannot drop a pulse must wait for ``src_busy`` to fall.

``src_toggle``, the toggle synchronizer and ``dst_seen`` have no reset. They carry the one bit of state that both sides must agree on, and a reset that cleared it on one side only would make the two halves differ and give a destination pulse with no source event behind it. ``dst_seen`` keeps following ``dst_toggle`` while ``dst_rst`` is high, and only ``dst_pulse`` is held low. The acknowledge synchronizer still takes ``src_rst``.

The four flops start at zero from initial values. We checked what ``synth_ecp5`` does with them. It maps an initial value on a flop without a reset to the ``TRELLIS_FF`` parameter ``REGSET`` (``RESET`` for zero, ``SET`` for one) with ``LSR`` tied low, and leaves ``GSR`` disabled. The configuration logic loads every flop with its ``REGSET`` value at start-up, so the device starts where the simulation does. A flop with an asynchronous reset must have an initial value equal to its reset value, because ``dfflegalize`` stops with "unsupported initial value and async reset value combination" otherwise. The synthesized ``cdc_pulse`` is unchanged in size (4 LUT4, 7 TRELLIS_FF).

``cdc_bus`` captures ``src_data`` in ``src_hold`` when ``src_valid`` and ``src_ready`` are both high, and sets ``src_full``. The word is launched on the next edge (``src_launch``), and the request ``src_req`` rises one edge after that. The destination copies ``src_hold`` to ``dst_data`` on the rising edge of its synchronized request and pulses ``dst_valid`` for one cycle. ``dst_data`` then holds until the next pulse. The request and acknowledge both return to zero before ``src_ready`` rises again, so one word takes about seven source cycles and five destination cycles. ``src_hold`` does not change between acceptance and the return of the acknowledge, which is why one destination period is enough for the data path.

The two source stages are there because the source reset is asserted without a clock. At the edge where it arrives it can catch ``src_ready`` falling, which can leave ``src_hold`` torn and the launch decision metastable. We therefore keep the accepted word one cycle in ``src_full``, which the reset clears, so a torn word is never launched. ``src_req`` copies ``src_launch`` one cycle later, so a launch decided at the reset edge has resolved before it crosses, and the destination never sees a runt request.

``cdc_gray_count`` registers the Gray code of ``src_count`` in the source domain, synchronizes each bit, and converts it back to binary in an output register. The source count must step by at most one per source clock, so exactly one Gray bit changes at a time and any sample is either the old or the new count. With the bound met, the destination sees a count that never goes backwards and lags the source by at most the latency above.

Resets of one side alone
~~~~~~~~~~~~~~~~~~~~~~~~

These three modules do not run the restart handshake of the FIFOs.

- ``cdc_bus``: a source reset closes the port (``src_ready`` low) and clears ``src_full``, which drops a word accepted but not yet launched. A launched word finishes its handshake and is delivered once, because ``src_launch``, ``src_req``, ``src_hold`` and the acknowledge synchronizer have no reset. At power-up the destination reset holds ``dst_ack`` high, which clears ``src_launch`` and ``src_req``. A destination reset treats any pending request as taken, so the word in flight, or a word accepted before the source sees the reset, can be lost. A word is never delivered twice or mixed with another.
- ``cdc_pulse``: a reset of either side alone, or of both, never produces a destination pulse. A source reset leaves the crossing as it was, so a pulse in flight is delivered. ``src_busy`` is then high for up to three source cycles after the release when the toggle is one, until the acknowledge synchronizer has refilled, and a pulse offered in those cycles is dropped. A destination reset drops every pulse whose toggle reaches ``dst_toggle`` while the reset is held. A pulse whose toggle arrives after the release is delivered once, even if it was accepted before the reset. If the destination clock is stopped during its reset, a pulse accepted in that time is delivered only when the reset releases within about one destination edge of the clock's return. The four destination resets in the hub include a PLL lock, which returns after its clock, so such a pulse is dropped like any pulse that arrives during the reset. The same reset restarts the state that the pulse would act on (the tunnel, the camera path, IRQ_STATUS), so nothing is lost at the pins.
- ``cdc_gray_count``: a source reset moves the count to zero in one jump, and the destination can show one wrong value for a cycle. Counter crossings are read as statistics, or both sides are reset together, or the source has no reset. A destination reset alone clears ``dst_count``, which shows the source count again in one jump two edges after the release.

Toggle crossings in the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We checked every crossing in the hub that carries an event as a toggle or a level change for what a reset of one side alone does. Only the four ``cdc_pulse`` instances needed a change, and the change to ``cdc_pulse`` covers all of them.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Source, destination
     - Finding
   * - ``camera_restart_cross`` (``cdc_pulse``)
     - clk_eth, clk_cam
     - Restarted camera n after a clk_eth or clk_cam reset alone, once link n had one camera restart. Mended in ``cdc_pulse``.
   * - ``parity_irq_cross`` (``cdc_pulse``)
     - clk_q, clk_eth
     - Set IRQ_STATUS bit 6 again after a clk_q or clk_eth reset alone, once one parity error had been reported. Mended in ``cdc_pulse``.
   * - ``flush_cross`` (``cdc_pulse``)
     - clk_eth, clk_pix
     - Gave a second flush of link n after a clk_pix reset alone, or an extra one after a clk_eth reset alone, once link n had an odd number of flush causes. Mended in ``cdc_pulse``.
   * - ``flush_irq_cross`` (``cdc_pulse``)
     - clk_pix, clk_eth
     - Set IRQ_STATUS bit n after a clk_pix or clk_eth reset alone, once link n had an odd number of flush events. Mended in ``cdc_pulse``.
   * - ``flush_toggle`` in ``reg_block_pix``
     - clk_pix, clk_pix
     - No crossing. The flush count and the edge detector share clk_pix and rst_pix, so they are reset together and the count returning to zero gives no event.
   * - ``honour_toggle`` in ``mac_tx``
     - rxc_n, clk_eth
     - No false event. Neither end has a reset, and the clk_eth end follows the toggle through rst_eth.
   * - ``clock_toggle`` and ``clock_activity``
     - pclk_cam_n or rxc_n, clk_eth
     - The toggle has no reset. A clk_eth reset alone clears the synchronizer, which can count one extra edge. ``stopped`` is cleared by the same reset and the frequency window restarts, so the edge changes no decision. Not changed.
   * - ``pclk_toggle`` and ``cam_toggle`` in ``camera_tx``
     - pclk_cam_n and clk_cam, clk_cam_phase
     - Sampled as a waveform for the phase measurement, not as events. A reset of one side makes its toggle irregular, and no bin is offered until seven regular windows agree again. Not changed.
   * - ``cdc_bus`` in ``reg_bus`` (request and response)
     - clk_eth, each far domain
     - No word is delivered twice. A response that lands after a clk_eth reset finds ``waiting`` low and is ignored. Not changed.
   * - ``up_state_cross`` (``cdc_bus``)
     - pclk_cam_n, clk_pix
     - Carries state, which is sent again every 256 quiet cycles, so an extra or lost word changes nothing. Not changed.
   * - ``status_cross`` (``cdc_bus``) with the generation bit
     - clk_pix, pclk_cam_n
     - A reset of either side alone can give one extra ``new_epoch`` in the pclk_cam_n domain. It comes in the same word that shows the link down (clk_pix reset) or the first word after the pclk_cam_n reset, which the separator and the reassembler already treat as a restart. Not changed.
   * - ``u_phase_cross`` (``cdc_bus``) in ``camera_tx``
     - clk_cam_phase, clk_cam
     - Both resets come from rst_cam. Not changed.
   * - ``u_release_cross`` (``cdc_gray_count``) in ``reassembler``
     - clk_eth, pclk_cam_n
     - Carries the release count of a class. The count and the Gray register have no reset, so a clk_eth reset alone keeps every release made before it. A pclk_cam_n reset alone clears the destination, and the jump back to the count falls inside the FIFO restart that the same reset starts, whose end the reassembler takes as the new base (:doc:`reassembler`, "FIFO restart").
   * - ``pause_irq_sync`` and its edge detector
     - clk_q, clk_eth
     - A level, not a toggle. A clk_eth reset alone while a queue still requests pause reports that pause again in IRQ_STATUS bit 3 + n, which the same reset has just cleared. Not changed.

Frame FIFO
----------

``cdc_frame_fifo`` carries whole frames between two domains. It is used for the RX FIFO (rxc_n to clk_q), the prefetch FIFOs (clk_q to clk_pix) and the reassembled frames (pclk_cam_n to clk_eth). The defaults (36 bits, 2048 words) map onto four DP16KD blocks.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``wr_valid``, ``wr_data``, ``wr_ready``
     - in, in, out
     - a word is written when ``wr_valid`` and ``wr_ready`` are both high
   * - ``wr_commit``
     - in
     - publishes every word written so far, including one written in the same cycle
   * - ``wr_discard``
     - in
     - rewinds the write pointer to the last commit, dropping a word written in the same cycle too
   * - ``wr_free``
     - out
     - a lower bound on the words that can still be written, zero while ``wr_in_reset`` is high
   * - ``wr_in_reset``
     - out
     - the FIFO is restarting, so the write port is closed
   * - ``rd_valid``, ``rd_data``, ``rd_ready``
     - out, out, in
     - a word is read when ``rd_valid`` and ``rd_ready`` are both high
   * - ``rd_release``
     - in
     - returns the space of every word read so far, including one read in the same cycle
   * - ``rd_used``
     - out
     - committed words not yet read, zero while ``rd_in_reset`` is high
   * - ``rd_in_reset``
     - out
     - the FIFO is restarting, so the read port shows nothing

The write side keeps a write pointer and a commit pointer. The read side keeps a fetch pointer, a read pointer and a release pointer. Only the commit pointer crosses to the read side and only the release pointer crosses back, so the reader never sees an uncommitted word and the writer never overwrites a word before its frame is released. A reader that must restart a frame can do so because space returns only on ``rd_release``.

A commit moves the commit pointer by a whole frame at once, which Gray code cannot carry. The write side therefore keeps a published pointer that steps towards the commit pointer by one word per ``wr_clk``, and that pointer crosses through ``cdc_gray_count``. The release pointer is published the same way. Note the consequence:

- The first word of a committed frame reaches ``rd_valid`` 2 ``wr_clk`` edges and 7 ``rd_clk`` edges after the commit.
- The rest of the frame becomes visible at one word per ``wr_clk``. A reader that must not stall inside a frame has to read no faster than that. This holds in all three uses, because each reader takes words more slowly than its writer's clock (31.25 Mwords/s for the MAC transmitter against 41.58 MHz, and readers on 83.33 MHz and 74.25 MHz against 125 MHz and 83.33 MHz writers).
- Released space reaches ``wr_free`` and ``wr_ready`` 2 ``rd_clk`` edges and 5 ``wr_clk`` edges after the release, and then one word per ``rd_clk``.
- A read-side restart clears the part of a release that is still being published, so ``wr_free`` cannot tell which frames were released before it. The MAC receiver and the queue manager take only space decisions from ``wr_free``, which the restart resets to the full depth anyway. The reassembler counts delivered frames from a release count of its own (:doc:`reassembler`, "Retire and credits").

The write port has to run at 167 MHz on rxc, so ``wr_ready``, ``wr_free`` and ``wr_in_reset`` come from registers and the path into the write pointer starts at a flop. ``wr_rst`` sets and clears these registers asynchronously, and the port is taken from them alone, so no path runs from ``wr_rst`` through the port into the writer's logic. The registers also start in their reset state (initial values, which is how the ECP5 flops come out of configuration), because a reset that is already high at time zero gives no edge in simulation. The write side uses these registers:

- ``wr_closed`` is ``wr_hold`` of ``cdc_restart`` delayed by one edge. It drives ``wr_in_reset`` and zeroes the write and commit pointers.
- ``wr_free_lead`` is the free space computed from the pointers of the previous cycle, less the write of that cycle. The write enters the subtraction as the carry-in, so it takes one carry chain. It is held at the full depth while ``wr_closed`` is high.
- ``wr_free_count`` drives ``wr_free`` and ``wr_space`` drives ``wr_ready``. Both also take off the write of the following cycle.

``wr_free`` therefore never exceeds the space the reader has returned, and it trails the release pointer seen by the write side by two ``wr_clk`` edges. Writes are counted without delay, so the FIFO still fills to all of its words, and ``wr_ready`` is high exactly when ``wr_free`` is not zero. ``wr_free_lead`` reads the release pointer without the mask that the read side applies to its commit pointer. This is safe because the pointer is valid again from the cycle ``wr_hold`` falls, and ``wr_closed`` keeps ``wr_free_lead`` at the full depth until one edge later.

The read side has to reach 167 MHz (see "Frame FIFO timing"), so its pointers follow the handshake one edge late and the fetch decision is taken from registers and ``rd_ready`` alone. The RAM read is registered, and a fetched word passes from the RAM register to the tail and then to the head of a two-word output stage. The head drives ``rd_data``. Each of the three registers loads from one source only, so the RAM output, which arrives about 4.3 ns after the clock, goes into a flop with no logic in between. The read side uses these registers:

- ``rd_closed`` is ``rd_hold`` delayed by one edge, and ``rd_rst`` sets it at once. It clears the pointers, ``rd_more`` and the output stage, and keeps ``rd_in_reset`` high for one edge after ``rd_hold`` falls.
- ``rd_more`` is high when committed words lie beyond the fetch pointer. It is computed from the commit pointer and fetch pointer of the previous cycle, with that cycle's fetch taken off, so it never runs ahead of the commit pointer.
- ``memory_valid``, ``tail_valid`` and ``head_valid`` mark the words in the RAM register, the tail and the head.

A word moves on when the register ahead of it is empty or is emptied in the same cycle, and the head is emptied by a read. A fetch is issued when ``rd_more`` is high and the RAM register is empty or its word moves on. The three registers therefore hold up to three words, and once they are full a reader taking one word per cycle is not slowed. When ``rd_used`` has been at least five in each of five open cycles, ``rd_more`` is high in the last four of them, because three words in the registers and one fetch still leave one committed word. Three cycles with ``rd_more`` high fill the head from any state, so ``rd_valid`` is then high. ``rd_more`` adds one ``rd_clk`` edge and the tail another to the latency from the commit, which is why it is 7 edges rather than 5. The queue manager, the fragmenter and the MAC transmitter wait on ``rd_valid`` and do not count on this latency. The words inside a frame still arrive at the writer's rate, which each reader has to stay below in any case.

``rd_valid`` and ``rd_in_reset`` still follow ``rd_hold`` without delay, so the read port closes in the first edge of a restart, as before. These terms reach only the reader, and the fetch decision no longer depends on them. The internal read (``pop``) does not look at ``rd_hold``, so in the first cycle of a restart it can take the head word while ``rd_valid`` is already low. That word is dropped with the rest. Closing the port on ``rd_closed`` instead made the fragmenter testbench's ``clkq_reset`` case fail at seeds 1 to 9 (a cut fragment that the harness did not mask), and the cause was not traced. The port opens one edge after ``rd_hold`` falls, because the pointers are held at zero until then.

``rd_more`` reads the commit pointer unmasked in the cycle in which ``rd_hold`` rises and ``rd_closed`` is still low. This is safe because the writer keeps its published pointer frozen until it has seen the read side's ``ack``, which rises one edge later. ``rd_publish`` still follows ``rd_hold`` itself, so the handshake timing is unchanged.

The writer must observe these rules:

- ``wr_commit`` and ``wr_discard`` are never asserted together. If they are, the discard wins.
- Uncommitted words can never exceed the FIFO depth, or the write port stalls for good. A writer checks ``wr_free`` before it starts a frame that it may commit together with the next one.

Obligations at a restart
~~~~~~~~~~~~~~~~~~~~~~~~

A restart is any reset of either side, and power-up counts as one. The FIFO guarantees on its write side:

- From the moment ``wr_rst`` is asserted, and from power-up, ``wr_in_reset`` is high, ``wr_ready`` low and ``wr_free`` zero until the handshake has ended. They change between clock edges only when ``wr_rst`` is asserted.
- A reset of the read side alone closes the write port 3 or 4 ``wr_clk`` edges after ``rd_rst`` is asserted. Words written and commits made before it closes are lost with every stored word.
- ``wr_in_reset`` falls at the same edge at which ``wr_ready`` rises, and a word offered in that first cycle is stored.
- A restart keeps ``wr_in_reset`` high and ``wr_ready`` low for at least five ``wr_clk`` cycles, the shortest handshake of ``cdc_restart``. The queue manager's registered read side needs three, because it takes ``pf_in_reset`` and ``pf_ready`` through a flop before it stops a transfer. The fragmenter's write slice takes ``pf_ready`` from a flop of the FIFO's ``wr_free``, so ``pf_ready`` falls and rises one ``wr_clk`` edge after ``wr_in_reset`` does and is still low for at least five cycles.

On its read side:

- From the moment ``rd_rst`` is asserted, and from power-up, ``rd_in_reset`` is high, ``rd_valid`` low and ``rd_used`` zero until the handshake has ended. A reset of the write side alone closes the read port 2 or 3 ``rd_clk`` edges after ``wr_rst`` is asserted.
- After ``rd_in_reset`` falls, the first word shown is the first word of a frame committed after the restart.

The writer must:

- see a restart only through ``wr_in_reset`` and ``wr_ready``, sampled at ``wr_clk`` edges, and need nothing from ``wr_rst`` itself. A writer that is not reset together with ``wr_rst`` sees ``wr_in_reset`` rise between edges. In the hub the MAC receiver shares its FIFO's rxc reset, and the queue manager and the prefetch FIFOs' write sides take copies of one clk_q reset, asserted together.
- treat the frame being written as lost at the first edge at which ``wr_in_reset`` is high. Commits, discards and words offered while it is high are ignored.
- offer the first word of a new frame once ``wr_in_reset`` is low. A word of the lost frame must not follow.

The reader must:

- treat a frame as cut when ``rd_in_reset`` rises in the middle of it. Its releases while ``rd_in_reset`` is high are ignored.
- not expect a frame committed before the restart, even one it has partly read.

Until run 8 of the full device, ``wr_in_reset`` and ``wr_ready`` also took ``wr_rst`` combinationally, and that path from a link's clk_q reset copy through the prefetch FIFO's port into the queue manager's read side limited clk_q (run record of full-device runs 3 to 8, run 8). A port from the flops alone failed all five MAC receiver cases. The cause was power-up, not a restart. The MAC receiver testbench holds ``rx_rst`` high from time zero, so the reset never has a rising edge, and ``wr_closed`` kept its start value until the first rxc edge. That build of Verilator starts it at zero, so ``wr_in_reset`` rose at that edge, the testbench counted a restart that the read side never had, and from then on every frame it read was one restart behind. The writer and its testbench only relied on the rule above, that the port is closed while ``wr_rst`` is high. The FIFO was at fault, and the initial values of its port registers fix it. With them the MAC receiver cases pass with the port built from flops alone.

Word FIFO
---------

``cdc_word_fifo`` is a small FIFO for word streams (clean camera video, credit messages). The RAM is distributed (TRELLIS_DPR16X4) with an asynchronous read, so ``rd_data`` is the word at the read pointer and no output stage is needed. The write and read pointers cross directly as Gray code because they step by one. A word reaches ``rd_valid`` 1 ``wr_clk`` edge and 3 ``rd_clk`` edges after it is written. The ports and reset behaviour are those of the frame FIFO without commit, discard, release and the two counts.

Restart handshake
-----------------

The rule for both FIFOs is:

- A reset on either side restarts both pointers together through a handshake.
- While either side is in reset or the handshake is in progress, ``wr_ready`` and ``rd_valid`` are low and ``wr_in_reset`` and ``rd_in_reset`` are high.
- All stored words are dropped, and both sides restart with every pointer at zero. A reader therefore never restarts below the writer's committed pointer.
- No pointer jumps across a synchronizer. The receiving side ignores its synchronized copy of the other side's pointer from the moment it sees the request until that pointer has been zero for longer than the synchronizer depth.
- The first word offered in the first cycle with ``wr_ready`` high after the handshake is stored and delivered.

Each side has one ``cdc_restart``. The side that was reset is the requester and the other side is the responder. Both roles can be active on one side at once, and a side whose own reset arrives during a handshake simply becomes a requester as well. The request and the acknowledge each cross through a two-flop synchronizer.

#. Reset asserts the requester's ``req`` and closes its port at once. Its own pointers go to zero, but its published pointer is frozen, because the responder still uses it.
#. The responder sees ``req``, closes its port, zeroes its pointers including the published one, stops using the requester's pointer and raises ``ack``. The requester has ignored the responder's pointer since its reset, so that jump is safe.
#. Once its reset is released and it sees ``ack``, the requester clears its published pointer. It keeps ``req`` high for three more cycles, so the cleared Gray code reaches the responder's synchronizer before the release does.
#. The requester drops ``req``. The responder sees it and drops ``ack``.
#. The requester sees ``ack`` low. Each side then keeps its port closed for four more of its own cycles after its last handshake activity, which covers the pointer synchronizer and its output register, and then opens.

The responder closes its port two or three of its own edges after the reset asserts, because ``req`` has to cross first. A word written or read in those edges is dropped with the rest. Counting through the RTL, when the responder is already acknowledging, the requester's port opens about 13 of its own edges and 3 responder edges after its reset is released, and the responder's port about 6 requester edges and 7 of its own edges after that release. The frame FIFO's write port follows ``wr_closed``, so it opens one ``wr_clk`` edge later than these figures, and closes one edge later when the read side was reset. Its own reset closes it at once. The read port closes with ``rd_hold`` and opens one ``rd_clk`` edge later. The testbenches do not measure these figures.

``cdc_restart`` starts in its reset state too (``REQUEST`` with ``req`` high), so ``hold`` is high from power-up.

The sequence relies on one bound. The routed delay from a Gray-coded source register to its first synchronizer flop, and the skew between its bits, must be below the smaller of the two clock periods. This is the usual Gray-pointer bound, and it also makes the cleared pointer arrive ahead of the release of ``req``, which leaves the requester one clock later. ``req`` and ``ack`` need only the 2.0 ns synchronizer bound.

Frame FIFO timing
-----------------

The RX FIFO is written on rxc at 167 MHz, so the frame FIFO alone must reach 175 MHz on its write clock, which leaves margin for placement inside the MAC. The class FIFOs are read on clk_eth at 125 MHz, and the out-of-context target for clk_eth is 167 MHz, a third above the clock (:doc:`spec`, "Budgets"). The read side must therefore reach 167 MHz, which also covers clk_q at 111 MHz and clk_pix at 99 MHz. ``make -f mk/lib.mk lib-fifo-timing`` synthesizes the FIFO at its defaults, places and routes it out of context (LFE5U-85F, CABGA756, grade 8, seed 1) with both clocks constrained to 167 MHz, and fails if either Fmax is below its limit.

.. list-table::
   :header-rows: 1

   * - Clock
     - Required
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``wr_clk``
     - 175 MHz
     - 233.9 MHz
     - 235.8 MHz
     - 215.1 MHz
     - 238.4 MHz
   * - ``rd_clk``
     - 167 MHz
     - 198.3 MHz
     - 173.9 MHz
     - 174.0 MHz
     - 197.1 MHz

The make target runs seed 1 only. Seeds 2 to 4 were placed and routed from the same netlist with ``--seed``. At every seed the worst ``rd_clk`` path is the RAM output into the tail register, 4.26 ns clock to output plus 0.78 to 1.49 ns of routing, so the read side is bounded by the DP16KD and by how close the placer puts the tail to it. Seeds 2 and 3 leave 4% in hand. nextpnr reports only the worst path of each clock, so the slack of the fetch path was not measured separately. Before the read side was registered, ``rd_clk`` gave 148.1 to 152.1 MHz at seeds 1 to 4 against 167 MHz. Seed 1 was limited by the restart state through ``rd_hold`` and ``fetch`` into the carry chain of ``rd_fetch_ptr``, and seeds 2 to 4 by the RAM output through the head multiplexer (about 6.6 ns). Registering ``rd_hold`` and the fetch decision alone gave 148.6 to 151.4 MHz, with every seed then limited by that multiplexer, which is why the RAM output now loads only the tail. The worst ``wr_clk`` paths run through the free-space subtraction at seeds 1 and 4, and into the clear of the published commit pointer at seeds 2 and 3. The ``wr_clk`` figures were taken with the write side as it stands here. A write port from flops alone, measured with the read side before its registers were added, gave 205.7 MHz on ``wr_clk`` at seed 1.

Resources
---------

Each module was synthesized alone with ``synth_ecp5`` (``make -f mk/lib.mk lib-synth``). ``WIDTH`` is 32 for ``cdc_bus`` and 12 for ``cdc_gray_count`` and ``cdc_word_fifo``. The frame FIFO is at its defaults.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DP16KD
     - TRELLIS_DPR16X4
   * - ``cdc_sync_bit``
     - 0
     - 0
     - 2
     - 0
     - 0
   * - ``reset_sync``
     - 0
     - 0
     - 2
     - 0
     - 0
   * - ``cdc_pulse``
     - 4
     - 0
     - 7
     - 0
     - 0
   * - ``cdc_bus``
     - 10
     - 0
     - 73
     - 0
     - 0
   * - ``cdc_gray_count``
     - 32
     - 0
     - 48
     - 0
     - 0
   * - ``cdc_restart``
     - 32
     - 0
     - 14
     - 0
     - 0
   * - ``cdc_frame_fifo``
     - 358
     - 49
     - 309
     - 4
     - 0
   * - ``cdc_word_fifo``
     - 81
     - 9
     - 78
     - 0
     - 3

Verification
------------

``make -f mk/lib.mk lib-test`` lints every module with Verilator ``-Wall`` and runs every testbench in ``tb/lib`` in Verilator and in Icarus. The runs and their clocks are listed in ``tests/cases/lib/runs.txt``. The Icarus runs are shorter. Each testbench prints ``N passed, M failed`` and exits non-zero on any failure, and the runner also fails a run that prints no summary line.

The FIFO testbenches write random frames (or numbered words) with random commits, discards, stalls and releases, and reset each side alone at random moments in mid-traffic, sometimes followed by a reset of the other side during the handshake. The clocks are 125 against 83.33 MHz, 83.33 against 74.25 MHz and 41.58 against 125 MHz, each with a 100 ppm drift on one side, and a mesochronous 41.58 MHz pair for the word FIFO. A second build of the frame FIFO with 32 words keeps the write port full for long stretches. The frame FIFO scoreboard checks that:

- every frame delivered was committed, whole and in order, and never delivered twice,
- every committed frame that is never delivered was committed before a restart began, and is counted as lost,
- the ports are closed on both sides during every restart, and the far side closes within four of its cycles,
- a write and a read are attempted in the first cycle after each restart, and the write is taken,
- a published Gray pointer changes more than one bit only while the side that reads it is closed, and stays closed for four more of its edges,
- ``rd_used`` is zero while ``rd_in_reset`` is high,
- ``rd_valid`` is high whenever ``rd_used`` has been at least five in each of five open ``rd_clk`` cycles, as derived above,
- both ports are closed before the first clock edge, with both resets high from time zero and no edge on them (the write clock starts 0.5 ns after time zero for this check),
- ``wr_ready`` is high exactly when ``wr_free`` is not zero, outside a restart,
- ``wr_free`` never exceeds the free space given by the write pointer and the reader's release pointer, and it includes every release that the crossing showed two edges earlier unless a discard or a restart came in between.

The word FIFO testbench makes the same checks on numbered words, except for the time the far side takes to close and the checks on ``wr_free``, which it does not have.

The ``cdc_pulse`` runs end with six directed cases after the random traffic. The count of accepted pulses is brought to an odd value, and then to an even value, and each time the source alone, the destination alone and both together are reset at a random point and released just after an edge. A pulse is offered at the first source edge after the last release and a second one later. The testbench checks that the destination gives exactly as many pulses as the source accepted, that the first pulse is delivered once unless ``src_busy`` refused it, and that ``src_busy`` has fallen 8 destination and 8 source cycles after the release. ``+reset_case=N`` runs case N alone. Run one case at a time against the earlier ``cdc_pulse`` (toggle and destination copy reset by their own sides), the two one-sided cases after an odd count fail in both runs. The other four pass on it, because after an even count or a reset of both sides its state equals its reset state. The two-sided case after an odd count catches the planted destination faults below. The three cases after an even count fail on neither the earlier module nor any planted fault, and are kept as the control for a toggle at zero.

The ``cdc_bus`` runs named ``bus_source_sweep`` reset the source alone, each time a little later after the edge that accepted a word, so that the reset steps through the handshake in fifths of a source period. The testbench counts the phase in which each reset lands (idle, accepted, launched, request crossing, acknowledge crossing, request falling, release crossing, acknowledge falling) and fails if any phase receives fewer than one reset in a hundred. It checks that every word arrives whole, in order and at most once, and that a word launched before the reset is delivered. The crossing request must never fall before ``dst_ack`` has risen. That check runs in every ``cdc_bus`` run, except for requests raised within four source and four destination periods after a destination reset is released, because that reset forces the acknowledge.

``make -f mk/lib.mk lib-mutants`` copies the RTL, plants one bug from ``tests/cases/lib/mutants.txt`` in the copy, and runs the named testbench, which must fail. The list contains a pointer reset without the handshake on each published pointer of both FIFOs, a responder that stays open, a commit that misses its last word, an output stage overrun and a read port open during the restart, and one bug in each of the other modules. For the registered write port it contains a free-space lead and a free count that each miss a write, a free space that ignores releases, a write port that is ready in the first cycle of a restart, and a write port that starts open at power-up. A restart handshake that starts idle at power-up opens the read port. For the registered read port it contains a read port that closes one edge late, a fetch that runs one word past the commit pointer, a tail overwritten while it is full, an ``rd_used`` that is not zeroed during a restart, and a fetch that waits for an empty RAM register, which halves the read rate. For ``cdc_bus`` it contains a request and a launch that a source reset clears. For ``cdc_pulse`` it contains a toggle that a source reset clears or sets, a ``dst_seen`` that a destination reset clears, and a toggle synchronizer that a destination reset clears or sets.

What the testbenches do not cover:

- Metastability is not modelled, so a synchronizer always resolves to the new value. The Gray and handshake properties are checked structurally (one bit per step, held data) rather than by sampling a changing bus.
- A torn capture or a metastable launch at a ``cdc_bus`` source reset edge cannot occur in simulation. No check exercises the two source stages. A source that raised the request at the accepting edge would pass every delivery and runt check.
- The routed-delay bounds are left to the post-route check.
- With 2048 words the FIFO never fills in these runs. Full conditions are exercised only in the 32-word build.
