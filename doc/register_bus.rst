Host register bus
=================

The host reaches every register through one SPI slave in clk_eth. The slave oversamples the pins, a router decodes the address, and the access goes to one of three places: the global registers (``reg_global``), the clk_eth blocks of a link (supervisor and MAC transmitter) on a local bus, or the register port of a far domain. There are eight far ports: clk_pix, clk_q, rxc_0 to rxc_2 and pclk_cam_0 to pclk_cam_2. Each port is a ``reg_port_master`` in clk_eth and a ``reg_port_slave`` in the far domain, joined by two ``cdc_bus`` crossings. ``reg_bus`` holds all of it, so the far clocks and resets are its inputs. The protocol, status codes and register map are those of :doc:`interface`.

``hub_top`` places ``reg_bus`` and one register block behind each local bus, in the domain of the unit it serves. The blocks hold the writable fields, which drive the units directly, and read the units' own counters. No field crosses a clock boundary outside the register ports.

SPI timing
----------

SCK, CS_N and MOSI each pass a two-flop ``cdc_sync_bit``. A rising SCK edge is seen 2 to 3 clk_eth cycles after it reaches the pin, and MOSI is taken from the same sample. SCK must stay high and low for at least 2 clk_eth cycles (16 ns), which 20 MHz meets with 25 ns. CS_N must stay high for at least 2 clk_eth cycles (16 ns) between transactions. The slave clears its edge count, command and open read in any cycle in which it sees CS_N high, so it needs one clean sample, which any high time above one cycle plus the first flop's setup and hold gives.

MISO comes from a register that is loaded in the cycle after the slave sees a rising SCK edge. It therefore changes 16 to 24 ns after the rising edge on which the host took the previous bit, plus the output delay. At 20 MHz the host samples 50 ns after that edge. We drive MISO as follows, counting rising SCK edges from 1 at the first command bit:

.. list-table::
   :header-rows: 1

   * - Driven after edge
     - MISO
   * - before edge 24
     - 0 (command and address)
   * - 24 to 29
     - status bits 7 to 2, always 101000
   * - 30
     - status bit 1, the answer is decided here
   * - 31
     - status bit 0
   * - 32 to 63
     - read data bits 31 to 0, zero unless the status is OK
   * - every edge of a write or of an unknown command
     - 0

The read request leaves the slave when it sees edge 24, the last address bit. The four status codes differ only in their two last bits, so the answer is needed only when edge 30 is seen. A read therefore has 6 SCK periods to fetch its data, 300 ns at 20 MHz less one clk_eth cycle of sampling. If the data has not arrived by then the status is BUSY. A write is applied when edge 56 is seen. Edges after 56 (write) or 64 (read) are ignored, an unknown command is ignored, and a write whose CS_N rises before edge 56 is dropped.

MISO is enabled (``spi_miso_oe``) from the synchronized CS_N, so it is released 3 to 4 clk_eth cycles after CS_N rises and driven as long after it falls. The top level must drive the pin as high impedance while ``spi_miso_oe`` is low, and must not let the host start a transaction while rst_eth is asserted.

At 20 MHz the slave sees edge 30 either 37 or 38 clk_eth cycles after edge 24. The access reaches the input flop of a port master four cycles after edge 24 is seen (slave, the router's input stage and dispatch flops, master), and an answer needs two cycles from the master's done flag to the slave (the router's capture flop and its answer flop). Counted from the port, a read therefore has 37 - 4 - 2 = 31 clk_eth cycles (248 ns) for its round trip in the worst phase. The answer is OK when the round trip below is no longer than this window.

Each ``cdc_bus`` holds an accepted word for one source cycle before it launches it, so every crossing takes about two source cycles more than a plain handshake. The round trips below were measured in the testbench at 20 MHz, from the master's input flop to its done flag. The first column is the longest over the fast, slow and odd_rate cases and, for the ports whose clock runs throughout, the busy case. The second is the longest in the resets case, where the first access after a far reset also waits for the request crossing to reopen (the destination reset leaves the acknowledge high).

.. list-table::
   :header-rows: 1

   * - Port
     - Longest round trip
     - Resets case
     - Window margin
   * - clk_pix
     - 152 ns
     - 168 ns
     - 96 ns
   * - clk_q
     - 144 ns
     - 160 ns
     - 104 ns
   * - rxc_n
     - 112 ns
     - 120 ns
     - 136 ns
   * - pclk_cam_n
     - 232 ns
     - 264 ns
     - 16 ns

The margin is that of normal operation, 248 ns less the first column. The pclk_cam_n ports leave two clk_eth cycles. The measured 232 ns is also the worst phase. Counted through ``reg_port_master``, ``cdc_bus`` and ``reg_port_slave``, the request leaves the master's input flop as ``src_req`` on the fourth clk_eth edge, the far side's first synchronizer edge follows within one pclk_cam_n period, the response's ``src_req`` leaves six pclk_cam_n edges later, and done is set on the third clk_eth edge after the near side's first synchronizer edge, which follows within one clk_eth period. That is at most 8 clk_eth and 7 pclk_cam_n periods, 232.4 ns at 41.58 MHz. A synchronizer that resolves late counts as the edge that missed, so hardware adds nothing to this figure. A pclk_cam_n 1% slow, as a deserializer out of lock can give, makes it 234.0 ns, which still leaves 14 ns. On the first access after a far reset the camera ports can take 16 ns more than the window, and the bench's resets case sees such reads answer BUSY at some of its steps. A host must treat BUSY on the first read of a camera port after its reset as a normal answer and read again, and the bench checks that the second read answers OK with the right data.

Address routing
---------------

The router takes each access into an input stage that splits the address into its page and offset group, and sends it to its target from flops loaded in the next cycle. The decode between the two is two levels of logic, because the one-cycle decode from the slave's flops limited clk_eth in the full device (run 12 of ``runs/pnr-05.md``). Addresses that no target holds answer BAD_ADDRESS at once. A far port or clk_eth block that does not know an offset of its range answers ``reg_known`` low, which also gives BAD_ADDRESS. While that domain is in reset such an offset reads IN_RESET.

.. list-table::
   :header-rows: 1

   * - Address
     - Target
     - Offset on the local bus
   * - 0x0000 to 0x0004
     - global registers
     - address bits 2:0
   * - 0x0010, 0x0011
     - clk_q port, writes dropped
     - 0xD0, 0xD1 (link field 3)
   * - link n: 0x00, 0x01, 0x30 to 0x3F
     - clk_pix port
     - {n, offset bits 5:0}
   * - link n: 0x02 to 0x04, 0x20 to 0x2F
     - clk_q port
     - {n, offset bits 5:0}
   * - link n: 0x05, 0x06, 0x10 to 0x1F
     - rxc_n port
     - offset
   * - link n: 0x40 to 0x4F
     - pclk_cam_n port
     - offset
   * - link n: 0x50 to 0x6F
     - clk_eth blocks of link n
     - offset

Link n occupies 0x0100 + 0x100 * n. clk_pix and clk_q serve all three links through one port each, so the link number goes into the two top offset bits there.

Router pipeline
---------------

The bus lies across the die in the full device: each link's clk_eth block sits by that link's units and the far side of each register port by its block. Every path from the router to a block or port and back therefore starts at a flop and ends at a flop with no logic between them, so that a wire across the die has a whole clk_eth cycle. The slave and the router form one group. The slave's pin inputs pass synchronizers and MISO leaves from a flop, so the two can be placed together, and the decode and the status decision stay inside the group.

We chose this over moving the bus to a slower clock. A slower clock would add crossings for the clk_eth blocks and the global registers, and a read would lose whole slow cycles of its window at each crossing. The pipeline costs two clk_eth cycles of a read, one on the way out and one on the way back, and the far side of each port gives back one far cycle, because its response register was removed (see the register ports below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Flops
     - Logic after them
   * - slave
     - ``access_valid``, address, data and close
     - page and group compares
   * - router input stage
     - valid, write, close, offset, data, page and group flags
     - the two-level decode
   * - router dispatch
     - valid per target, shared write, offset and data, one-hot read select, registered close
     - none before the target
   * - target input
     - master ``access_seen`` and ``close_seen``, the global registers' and each ``reg_block_eth``'s bus flops
     - the target's own logic
   * - target answer
     - master done, status and data, ``access_rdata`` of the global registers, ``reg_rdata`` and ``reg_known`` of each ``reg_block_eth``
     - none before the router
   * - router capture
     - one flop per answer bit and source, held at zero by its synchronous reset unless the source belongs to the open read
     - OR of every source
   * - router answer
     - ``answer_status``, ``answer_rdata``
     - the slave's decision at edge 30

The master loads its hold slot from the router's write, offset and data flops, which keep the access until the next one, with the enable taken from ``access_seen``. The slave drops the data of any status but OK, so the router decides status and data apart and needs no mux on the data.

The supervisor takes the clk_eth local bus into flops of its own before its decode, because in the full device the router's offset broadcast through the supervisors' shared decode limited clk_eth (run 13 of ``runs/pnr-05.md``).

Local buses
-----------

Every far port presents this bus in its own domain:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - reg_valid
     - out
     - 1
     - one-cycle pulse per access
   * - reg_write, reg_offset, reg_wdata
     - out
     - 1, 8, 32
     - held from reg_valid until the next reg_valid
   * - reg_rdata, reg_known
     - in
     - 32, 1
     - valid from one cycle after reg_valid until the next reg_valid, for reads and writes alike

A unit can answer from a register loaded on reg_valid or decode the held offset combinationally, as long as the answer holds until the next access. Several units in one domain OR their answers, each driving zero data and reg_known low for offsets that are not its own. Writes to read-only registers reach the unit, which ignores them (except the two global queue manager registers, which the router drops).

The clk_eth blocks get the same signals with one ``eth_reg_valid`` bit per link and shared write, offset and data. The router captures their answer 11 clk_eth cycles after eth_reg_valid. The supervisor takes the bus into flops, its counters take up to 6 cycles more to read, so its answer is in its own register at most 8 cycles after eth_reg_valid, and ``reg_block_eth`` adds two flops. One cycle of margin is left.

Register ports
--------------

The request word is {write, offset, data, tag} (43 bits) and the response word is {status, data, tag} (36 bits), with a 2-bit tag. The master sends one request at a time and holds one more access while it waits. It sends the held access when the previous response is back and the request crossing is ready, so writes to one domain are applied in order.

The slave passes the request to its local bus and offers the answer to the response crossing from the next cycle until the crossing takes it. The crossing's source register is the only copy of the answer, so a response costs no far cycle beyond the crossing. The answer is not offered in the cycle of a new request, when the tag is already the new one but the blocks still answer for the old offset. Writes are answered too, so that the master knows when the next request may go. SPI accesses are at least 1.2 us apart, so with the specified clocks the response crossing is idle again before the next request arrives and takes the answer in the cycle after reg_valid.

A flop in the far domain is set by that domain's reset and cleared on its first clock after it. Its synchronized copy is the port's in-reset flag in clk_eth, and it stays set while a far clock is stopped in reset. While the flag is set:

- a read answers IN_RESET at once, with zero data,
- a write is dropped, and so is any held access,
- the master stops waiting for a response.

Every access takes a new tag. A read that the SPI has given up (BUSY) stays in flight, and its response only ends the wait. The response sets the answer only if its tag is that of the read still open, so a late answer is never taken for a later read of another register. After a far reset a response still in the crossing carries an old tag and is ignored. To keep the tag compare off the path into the done flag, the master compares the open read's tag with that of the request in flight one cycle ahead, which has always settled because a response lands many cycles after its launch. A response in the one cycle after the SPI gives a read up can still set the done flag. The next access to the port clears it long before the slave decides that access.

An access that arrives while the hold slot is taken is dropped, and a read then answers BUSY. With the specified clocks a round trip takes under 0.3 us and accesses are at least 24 SCK periods (1.2 us) apart, so this happens only while a far clock is stopped without a reset.

Register blocks
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Registers
     - Units
   * - ``reg_block_pix``
     - clk_pix
     - LINK_STATE, LINK_CONTROL, 0x30 to 0x39 of each link
     - the three fragmenters
   * - ``reg_block_q``
     - clk_q
     - QUEUE_LIMIT, QUEUE_XOFF, QUEUE_XON, 0x20 to 0x25 and 0x27 of each link, QM_FREE_CELLS, QM_PARITY_ERRORS
     - queue manager
   * - ``reg_block_rxc``
     - rxc_n
     - RX_CONFIG, RX_FIFO_MARKS, 0x10 to 0x17
     - MAC receiver n
   * - ``reg_block_pcam``
     - pclk_cam_n
     - 0x40 to 0x4D
     - separator and reassembler n
   * - ``reg_block_eth``
     - clk_eth
     - 0x60 to 0x65, and the supervisor's answer for 0x50 to 0x56
     - MAC transmitter and link supervisor n

Writable fields load on reg_valid with reg_write and take effect on the next clock. The fields are narrower than the bus, and the other write bits are ignored.

Every value a block can read, the units' counters and fields as well as its own fields, enters a flop of the block (a held copy) before any logic, so a path from a unit to the block's logic is flop to flop. A held copy loads only while the held offset selects it and is held at zero otherwise, by the flop's synchronous reset. The read select is then an OR of the held copies, about one LUT4 for three bits, where a mux needs one for each bit. ``reg_count_view`` holds the copies, the OR and the baselines below, and is shared by all five blocks. A block answers in the cycle after reg_valid and keeps answering for the held offset until the next access, as the local bus requires.

The units count on their own and have no clear input, so a block clears a counter by keeping a baseline. A write to a counter stores the count that its held copy took in the cycle of the write, one cycle later, in a distributed RAM with one entry per counter. A read returns the count less the baseline, modulo 2^32. A count in the cycle of the write reaches the unit's register after the held copy took its value, so it is counted after the clear, as :doc:`interface` requires, and every count lands either in the baseline or after it, never in both. The RAM has no reset. A flag per entry, cleared by the domain reset, masks the baseline to zero until the entry is written, and the unit's counter is reset by the same domain reset.

``reg_block_eth`` also takes its local bus and the supervisor's answer into flops before its decode and registers its answer, so its own registers answer three cycles after eth_reg_valid and its counters see a write one cycle after it. The supervisor keeps its own counters with a clear and drives zero for offsets that are not its own, so its registered answer is ORed into the read select.

0x37 (cycles blocked on credits) reads zero with status OK, because the fragmenter has no such count. The fragmenter has an output ``link_credits`` for LINK_STATE. Frames abandoned by flush (0x33) is the sum of the fragmenter's two class counts, which ``hub_top`` passes to the block apart. The block holds the two counts of the selected link like any other source and adds them after the flops. LINK_CONTROL bit 0 gives one clk_pix pulse from a flop of the block, which goes to the fragmenter's own ``flush_request`` port and joins the flush causes behind the fragmenter's input flop (:doc:`fragmenter`).

The flush and parity interrupt events are found from the count's bit 0 after a flop of their own, and leave the block from a flop, two cycles after the count changes.

Global registers
----------------

The map is that of :doc:`interface`. The implementation adds these details:

- CLOCK_STATUS bits come from ``pll_lock``, ``display_aligned`` and ``camera_running``, each through its own ``cdc_sync_bit``. The top registers ``camera_running`` in clk_cam first, because camera_tx decodes it from its state.
- SOFT_RESET bits 8:0 are levels on ``soft_reset`` and read back as written. Bit 9 starts a 7-cycle pulse on ``soft_reset[9]`` and reads 0. Its stretch counter has no reset, because rst_eth, which the pulse asserts, would otherwise end the pulse at once and leave a runt on the reset input of reset_sync. The pulse leaves from a flop, because the decode of the count can glitch on its way down.
- The top ORs each ``soft_reset`` bit into the ``rst_in`` of the reset_sync of its domain, beside the board reset, the PLL lock and the supervisor's stop causes.
- ``irq_event`` bits are clk_eth pulses. An event in the cycle of a write of 1 to the same IRQ_STATUS bit keeps the bit set.
- ``irq_n`` is registered, one cycle after IRQ_STATUS and IRQ_ENABLE.
- The router's bus enters flops before the decode, so a write takes effect two clk_eth cycles after the router's valid, and the read data is ready one cycle later.

The interrupt events come from three places:

.. list-table::
   :header-rows: 1

   * - IRQ_STATUS bit
     - Event
     - Crossing
   * - n
     - the flush count of fragmenter n steps (bit 0 changes)
     - ``cdc_pulse`` from clk_pix
   * - 3 + n
     - ``pause_req[n]`` of the queue manager rises
     - ``cdc_sync_bit`` from clk_q and an edge detector in clk_eth
   * - 6
     - the queue manager's parity error count steps
     - ``cdc_pulse`` from clk_q

A ``cdc_pulse`` drops a pulse that comes while the previous one is still crossing, which loses nothing here because the status bit is already set. A reset of one side of a ``cdc_pulse`` alone gives no event (:doc:`crossings_lib`, "Resets of one side alone").

``reg_counter`` is the counter that units place in their own domain. ``clear`` is the decoded write strobe and ``step`` the count (STEP_WIDTH bits, for byte counters). A count in the cycle of a clear is added after it, so the counter then reads the step.

Ports of reg_bus
----------------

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
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - 1 each
     - pins
     - host SPI
   * - spi_miso, spi_miso_oe
     - out
     - 1, 1
     - clk_eth
     - MISO and its output enable
   * - irq_n
     - out
     - 1
     - clk_eth
     - interrupt, active low
   * - pll_lock, display_aligned, camera_running
     - in
     - 3, 1, 3
     - asynchronous
     - CLOCK_STATUS sources
   * - irq_event
     - in
     - 7
     - clk_eth
     - IRQ_STATUS events, one-cycle pulses
   * - soft_reset
     - out
     - 10
     - clk_eth
     - SOFT_RESET bits, to the reset_sync inputs of each domain
   * - eth_reg_valid, eth_reg_write, eth_reg_offset, eth_reg_wdata, eth_reg_rdata, eth_reg_known
     - out, in
     - 3, 1, 8, 32, 3 x 32, 3
     - clk_eth
     - local bus of the clk_eth blocks of each link
   * - clk_pix, rst_pix, pix_reg_*
     - in, out
     - local bus
     - clk_pix
     - clk_pix port
   * - clk_q, rst_q, q_reg_*
     - in, out
     - local bus
     - clk_q
     - clk_q port
   * - rxc, rst_rxc, rxc_reg_*
     - in, out
     - 3 x local bus
     - rxc_n
     - rxc_n ports
   * - pclk_cam, rst_pcam, pcam_reg_*
     - in, out
     - 3 x local bus
     - pclk_cam_n
     - pclk_cam_n ports

The far resets are the outputs of each domain's reset_sync, soft reset and supervisor causes included.

Resets
------

A reset of clk_eth alone does the following:

- The SPI slave returns to idle and releases MISO. A transaction in progress is lost and the host must start it again.
- The global registers return to their defaults. SOFT_RESET goes to 0, so every domain held by a soft reset is released, and irq_n goes high.
- Held accesses are dropped. A request already in a crossing reaches its far domain at most once, and its response is ignored.
- The far registers keep their values.

A reset of one far domain alone resets its own registers. Its port answers IN_RESET and drops writes until the in-reset flag falls, 3 far cycles and 2 to 3 clk_eth cycles after the reset input is released. The first access in the cycle after the flag falls is carried out.

A source reset of a ``cdc_bus`` drops a word that was accepted but not yet launched, and a launched word is still delivered once. A destination reset can lose the word in flight. The ports tolerate either outcome, because an access in flight at a reset has no defined result.

Verification
------------

``make -f mk/regs.mk regs-test`` runs ``tb/regs/tb_reg_bus.sv`` with each case file in ``tests/cases/regs``. The bench drives the pins with an SPI master model and samples MISO 7 ns after it changes. Every far domain runs at its own frequency (clk_pix 74.25 MHz, clk_q 83.33 MHz, rxc 125 MHz + 100 ppm, pclk_cam 41.58 MHz) and holds a stand-in register file with RW entries, a ``reg_counter`` and unknown offsets. Half the stand-ins answer from a register and half combinationally. A model of every address checks each read.

.. list-table::
   :header-rows: 1

   * - Case
     - SCK
     - Content
   * - fast
     - 20 MHz
     - every register read at its default, written and read back, bad addresses at the router and in the domains, 24 writes in a burst with the order checked at each local bus
   * - slow
     - 1 MHz
     - every register read, written and read back
   * - odd_rate
     - 7.3 MHz
     - registers, bad addresses, counters and interrupts
   * - resets
     - 20 MHz
     - each far domain in reset (IN_RESET, write dropped, other ports unaffected), the reset released at 32 swept points so that a read and a write reach each port in the first cycle after its flag falls, clk_eth reset with CS_N falling from the release to three cycles after it, every SOFT_RESET bit
   * - busy
     - 20 MHz
     - reads with pclk_cam_0 stopped (BUSY), a write behind them and a retry, the clock returned at 40 points around the decision, and a late answer landing while a read of another register is open. Also counters and interrupts.

In the busy case the clock stops while the write ahead of each read is still in the request crossing, so the read also waits for that handshake. The 40 return points are therefore placed 10 ns apart from 36 SCK half periods into the read, which is before its request leaves the slave. With the present RTL the first 22 points answer in time and the last 18 answer BUSY. The case fails unless the sweep produces at least one read in time and one BUSY.

The bench takes an access to have reached a port when the master's input flop (``access_seen``) is set. It classifies the access as in reset or as the first after the reset from the in-reset flag in that cycle, and measures the round trip from there to the master's done flag. In the resets case the release is swept around the time the access reaches that flop.

The counter case clears each stand-in counter in the same cycle as a count and expects 1. The interrupt case raises an event in the cycle of its own clear and checks irq_n against every IRQ_STATUS and IRQ_ENABLE value read.

``tb/regs/tb_reg_blocks.sv`` tests the five register blocks on their local buses, all on one clock, with the units' counters modelled as free-running counters that the bench can also load. It reads every block one cycle after valid, except ``reg_block_eth``, which it reads three cycles after valid and whose counters it steps one cycle later than the others, because that block takes its bus into flops first. The one case file (``tests/cases/regs/blocks/all.args``) runs these cases, and ``make -f mk/regs.mk regs-test`` runs it after the bus cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - defaults
     - every register at its reset value, the outputs to the units, offsets next to the map unknown, frames abandoned (0x33) as the sum of both class counts of each link, the supervisor's answer through the clk_eth block
   * - config
     - writes to every field, read back and seen at the outputs, upper write bits ignored, no write reaching another link, writes to read-only registers ignored, reset values after a second domain reset
   * - counters
     - every counter read without a clear, cleared with a count in the cycle of the clear (reads 1) and in the cycle before (reads 0), cleared near 2^32 and read across the wrap, a clear of one counter leaving its neighbour alone, and baselines forgotten at a domain reset
   * - link
     - one flush pulse on the written link only for LINK_CONTROL bit 0, none for a write of 0 or to LINK_STATE
   * - events
     - flush and parity interrupt events, one per step of the count

``make -f mk/regs.mk regs-mutant`` plants seven faults in copies of the bus RTL, and each must make its case fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - Result
   * - IRQ clear wins over an event
     - busy
     - caught
   * - response accepted without its tag
     - busy
     - caught
   * - writes to the queue manager's global registers passed on
     - fast
     - caught
   * - counter clear applied after the count
     - busy
     - caught
   * - far in-reset flag never set
     - resets
     - caught
   * - router capture not held at zero for ports outside the open read
     - fast
     - caught
   * - far answer offered in the cycle of reg_valid
     - fast
     - caught

It then plants six faults in copies of the block RTL, each of which must make the blocks bench fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - baseline written in the cycle of the write, from the copy of the previous offset
     - caught
   * - baseline not masked after a domain reset
     - caught
   * - held copies not held at zero when not selected
     - caught
   * - a queue limit write applied to every link
     - caught
   * - a LINK_CONTROL flush applied to every link
     - caught
   * - frames abandoned read from one class only
     - caught

Resources and timing
--------------------

``make -f mk/regs.mk regs-synth`` synthesizes ``reg_bus`` and each register block alone with ``synth_ecp5 -nowidelut``, as the full flow does, and places and routes each out of context (LFE5U-85F, CABGA756, grade 8, static placer, router2) on seeds 1 and 2. Every clock is constrained a third faster than its own: clk_eth and rxc_n at 167 MHz, clk_pix at 115 MHz (99 MHz would do), clk_q at 111 MHz and pclk_cam_n at 55.4 MHz. The target fails if a run gives no figure or misses any clock. It also runs the supervisor in its former flow (plain ``synth_ecp5``, one seed) against its own budget of 600 LUTs. ``make -f mk/regs.mk regs-budget`` then adds up TRELLIS_COMB of seed 1, the per-link blocks three times, against the unit's budget of 2,400 LUTs. TRELLIS_COMB counts every LUT4, two for a CCU2C, and the slices that the distributed RAM takes.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4 before
     - LUT4 after
     - CCU2C after
     - DPR16X4 after
     - FF after
     - TRELLIS_COMB before
     - TRELLIS_COMB after
   * - ``reg_bus``
     - 897
     - 650
     - 4
     - 0
     - 2,852
     - 945
     - 664
   * - ``reg_block_pix``
     - 960
     - 565
     - 32
     - 16
     - 1,165
     - 1,178
     - 735
   * - ``reg_block_q``
     - 932
     - 403
     - 16
     - 16
     - 950
     - 1,066
     - 537
   * - ``reg_block_rxc``, each of three
     - 342
     - 130
     - 16
     - 8
     - 352
     - 428
     - 216
   * - ``reg_block_pcam``, each of three
     - 423
     - 208
     - 16
     - 8
     - 496
     - 521
     - 294
   * - ``reg_block_eth``, each of three
     - 202
     - 88
     - 16
     - 8
     - 323
     - 298
     - 174
   * - total
     - 5,690
     - 2,896
     - 196
     - 104
     - 8,480
     - 6,930
     - 3,988

The "before" columns are the RTL ahead of this change, synthesized the same way, with TRELLIS_COMB from ``nextpnr-ecp5 --pack-only``. The abandoned sum of the fragmenter, three adders that ``hub_top`` held before, is now one adder in ``reg_block_pix``. None of the parts uses a DP16KD. Flip-flops grow from 4,024 to 8,480, because every readable bit now has a held copy.

The unit is still 1,588 TRELLIS_COMB over its budget. What remains follows from the register map:

- The blocks can read about 4,680 bits: 283 per rxc block, 448 per pclk_cam block, 208 per clk_eth block with the supervisor's answer, 1,089 in clk_pix and 777 in clk_q. An OR of held copies needs at least one LUT4 for three bits, so about 1,560 LUT4, and Yosys reaches about 1.2 times that.
- Every one of the 11 blocks has its own 32-bit subtraction (16 CCU2C, 32 TRELLIS_COMB) and its own baseline RAM (8 or 16 DPR16X4, about 54 or 108 TRELLIS_COMB), about 1,050 TRELLIS_COMB in all.
- The bus itself takes 664.

Meeting 2,400 would need the baselines and the subtraction moved out of the blocks into one place in clk_eth, with a write response carrying the count of the cycle of the clear, and even then the select and the bus come to about 2,600. We have not done this, because it moves the clear across the crossings and changes what a clk_eth reset does to the counters. The budget should be raised to about 4,000 TRELLIS_COMB, or the counters read through the bus reduced.

Post-route Fmax in MHz, seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Part
     - Clock
     - Target
     - Seed 1
     - Seed 2
   * - ``reg_bus``
     - clk_eth
     - 167
     - 170.5
     - 177.3
   * - ``reg_bus``
     - far clocks
     - 55.4 to 167
     - 262.0 to 305.3
     - 237.8 to 312.4
   * - ``reg_block_rxc``
     - rxc_n
     - 167
     - 269.8
     - 248.6
   * - ``reg_block_eth``
     - clk_eth
     - 167
     - 199.7
     - 176.4
   * - ``reg_block_pix``
     - clk_pix
     - 115
     - 167.9
     - 161.8
   * - ``reg_block_q``
     - clk_q
     - 111
     - 179.0
     - 184.0
   * - ``reg_block_pcam``
     - pclk_cam_n
     - 55.4
     - 184.0
     - 214.9
   * - ``link_supervisor``
     - clk_eth
     - 167
     - 194.8
     - not run

Before this change ``reg_bus`` reached 133.1 and 143.0 MHz in clk_eth on the same seeds and flow, with its worst path from the read index through the port selection into the answer register. A third seed of the final ``reg_bus`` gave 137.9 MHz. Its worst path runs from the slave's address flops through the router's decode into the dispatch flops, with 1.1 ns of logic and 6.1 ns of routing, 2.9 ns of it on one net of the address. That path lies within the slave and router, which are meant to be placed together, and is not part of the pipelined tree. Earlier builds of this change missed on two seeds, first in the port master's hold-slot enable and then in the slave's edge decode and MISO select. The hold slot now takes an access only when empty, and the slave decides each edge from flags registered a cycle ahead.

Not covered
-----------

- The bench does not model MISO contention on a shared bus or host setup and hold times beyond the fixed 7 ns delay.
- An access arriving while a port's hold slot is taken is only reachable with a stopped far clock, and was not simulated. Since the hold slot became free only when empty, an access in the very cycle its predecessor leaves the slot is dropped too.
- Counter wrap at 2^32 is simulated only in the blocks bench, by loading a count near it.
- Of the top-level scenarios only R8, R12, reset_rxc and reset_clk_eth were run after the tree was pipelined. All four passed.
- The blocks and the bus were placed and routed alone. The full design has not been placed and routed since the tree was pipelined, so neither the full-device Fmax nor the post-route crossing check has seen this change.
- Inside each far domain the block's answer reaches the source register of the response crossing through the OR, the subtraction and the status encoding. Both ends belong to the far domain and are timed there out of context, but the path is not flop to flop.
- The post-route crossing check looks at flop data, clock-enable and M inputs only, so it does not see the SOFT_RESET flops driving the asynchronous resets of the reset_sync flops. That path needs no bound, because the reset is asserted without a clock and released through reset_sync.
- The blocks bench runs every block on one clock. The crossings into each block's domain are those of the bus bench and of the top-level testbench, which reads the ID, LINK_STATE, 0x10 to 0x15, 0x20 to 0x25, 0x30 to 0x36 and 0x46 to 0x49 of each link at the end of every scenario and writes SOFT_RESET in the reset scenarios.
