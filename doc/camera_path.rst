Camera capture and LVDS transmitter
===================================

Each link has one camera path. The deserializer's camera port is registered on pclk_cam_n by ``camera_capture``. The separator zeroes every blank word, and ``camera_tx`` moves the clean words into clk_cam through a small dual-clock FIFO and sends them to the SoC on three 7:1 LVDS lanes and a clock lane. pclk_cam_n and clk_cam are both locked to the camera reference, so the FIFO never gains or loses a word in normal operation. The only thing to get right is where the reader starts. We choose the start from a measured phase, so that every start gives the same delay for the same phase and the same whole number of clk_cam for every phase, counted as described under Delay.

Ports
-----

.. list-table:: camera_capture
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
     - capture clock and its reset
   * - des_data, des_hs, des_vs
     - in
     - 12, 1, 1
     - pins
     - deserializer data, line valid and frame valid
   * - cap_data, cap_hs, cap_vs
     - out
     - 12, 1, 1
     - pclk_cam_n
     - the same, two clocks later

.. list-table:: camera_tx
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
     - write clock and its reset
   * - clean_data, clean_hs, clean_vs
     - in
     - 12, 1, 1
     - pclk_cam_n
     - video from the separator
   * - clk_cam, rst_cam
     - in
     - 1, 1
     - clk_cam
     - 41.58 MHz from CLKDIVF /3.5 of eclk_tx, and its reset
   * - eclk_tx
     - in
     - 1
     - edge clock
     - 145.53 MHz gearbox clock
   * - clk_cam_phase
     - in
     - 1
     - clk_cam_phase
     - PLL LL CLKOS, 145.53 MHz in phase with eclk_tx, used only by the phase measurement
   * - restart
     - in
     - 1
     - clk_cam
     - one-cycle pulse from the link supervisor
   * - lane, clock_lane
     - out
     - 3, 1
     - pins
     - ODDR71B outputs
   * - running
     - out
     - 1
     - clk_cam
     - the reader is started and words are being sent
   * - measured_phase
     - out
     - 3
     - clk_cam
     - phase bin used for the current start (see below)

Capture
-------

des_data, des_hs and des_vs are taken on the rising edge of pclk_cam_n into a first register, which sits in the input register of each pin's I/O cell (``make io-cells`` checks it in the packed design), and then into a second register in the fabric. That is the 2 clocks of capture in the delay budget, the same as when the first register was placed in the fabric, so every delay and the window below are unchanged. :doc:`io_timing` gives the budget at the pins. The separator adds 2 more. Both are in pclk_cam_n, so nothing here depends on the phase.

Crossing FIFO
-------------

We use the library's ``cdc_word_fifo`` with 14-bit words (data, HS, VS) and 16 entries in distributed RAM (4 TRELLIS_DPR16X4, no EBR). The writer writes one word every pclk_cam_n cycle once it is enabled, and the reader pops one word every clk_cam cycle once it is running. The read start holds about 7 words, and the writer sees the read pointer 4 to 5 cycles late through its Gray crossing, so the writer counts up to about 12 used entries. Eight entries would stall the writer, which is why the FIFO has 16. The library FIFO's read latency (write to visible, about 4.5 clk_cam) fits, and the FIFO's own restart handshake is used on every reset and restart.

The read start does not come from the FIFO's pointers. The writer raises a flag ``started`` in the cycle of its first write, and a copy ``started_late`` follows it on the next falling edge of pclk_cam_n. Both cross into clk_cam through ``cdc_sync_bit``. The reader waits for one of them, chosen by the phase, and then a fixed number of cycles. The FIFO's synchronized write pointer only has to be ahead of the reader by then, with a margin of one cycle for the routed-delay bound of 24 ns on its bits.

Phase measurement
-----------------

pclk_toggle (pclk_cam_n) and cam_toggle (clk_cam) each toggle every clock, so each has a period of 2T (T = 24.05 ns), which is exactly seven clk_cam_phase periods. Both are sampled on clk_cam_phase through ``cdc_sync_bit`` and kept in seven-sample windows. Over a window each toggle is seen to change twice, 3.5 clk_cam_phase periods apart. If a toggle changes at x (in clk_cam_phase periods) and the change is first seen at samples a = ceil(x) and b = ceil(x + 3.5), then a + b = floor(2x) + 5 modulo 7. The difference of the two sums is therefore

  h = floor(2 (x_pclk - x_cam)) modulo 7,

the position of the pclk_cam_n edge after the clk_cam edge in bins of T/7 (3.44 ns). The window's own alignment cancels in the difference, so no counter has to be aligned to clk_cam. A window is accepted when both toggles change exactly twice with 3 or 4 high samples, and a bin is passed to clk_cam through ``cdc_bus`` once seven windows in a row agree. After a restart the reader takes the bin when five words in a row agree.

The cam_toggle edge that falls on a clk_cam_phase edge is seen one sample later, because it is launched from clk_cam, which comes through the CLKDIVF. This is a requirement on the routed design (see the bounds below).

Ambiguous window and read-start rule
------------------------------------

A flag launched at a pclk_cam_n edge reaches its synchronizer's first flop at phase u (in bins, 0 to 7) after a clk_cam edge. The synchronizer can resolve either way when u is within its aperture, pclk_cam_n jitter and the routing spread of the clk_cam edge, which is close to u = 0. For ``started`` that window is at u = 0 and for ``started_late`` it is at u = 3.5. Outside its window a flag is first seen on the clk_cam edge after it changes.

For a first write at u in clk_cam cycle k, the reader sees ``started`` in cycle k + 3 for every u away from 0, and ``started_late`` in cycle k + 3 for u below 3.5 and k + 4 above. The rule uses ``started`` only in bins 2 to 5, at least one bin (3.4 ns) from its window, and ``started_late`` in bins 6, 0 and 1, at least 1.5 bins from its window. A bin measured one too high or too low near a bin edge still lands in a range that is clean for the flag it selects.

.. list-table:: Read-start rule
   :header-rows: 1

   * - Bin h
     - Flag
     - Seen in cycle
     - Extra wait
     - First read in cycle
   * - 0, 1
     - started_late
     - k + 3
     - 0
     - k + 6
   * - 2, 3
     - started
     - k + 3
     - 0
     - k + 6
   * - 4, 5
     - started
     - k + 3
     - 1
     - k + 7
   * - 6
     - started_late
     - k + 4
     - 0
     - k + 7

Neighbouring bins give the same first read at the edges 0|1, 1|2, 2|3, 4|5 and 5|6. At 6|0 the two readings name the same instant (a write at the end of cycle k is a write at the start of cycle k + 1), and ``started_late`` is clean there, so they also agree. The first read steps by one cycle at the 3|4 edge, half a cycle from the synchronizer window of ``started``. There the start is decided by the measurement flop alone, when the pclk_cam_n edge sits within its aperture plus jitter of the clk_cam_phase edge at 4T/7. What the rule removes is any dependence on the FIFO pointers, on the flag synchronizers and on how the restart handshake happened to line up. The delay that results, and why one such step cannot be avoided, are derived under Delay.

Delay
-----

Take a word whose capturing pclk_cam_n edge falls at phase p after a clk_cam edge (0 <= p < T). The table below counts from that clk_cam edge to the clk_cam edge after which the word's D0 leaves the lanes, one eclk_tx half period (T/7) later.

.. list-table:: Pins-to-pins delay, counted from the clk_cam edge before the capture
   :header-rows: 1

   * - Bins
     - Capture
     - Separator
     - FIFO, write cycle to first read
     - Output register and ODDR71B
     - Total
   * - 0 to 3
     - 2
     - 2
     - 6
     - 2
     - 12 clk_cam
   * - 4 to 6
     - 2
     - 2
     - 7
     - 2
     - 13 clk_cam

The output is launched on clk_cam edges and the input is taken on pclk_cam_n edges, so the delay d in time, from the capturing pclk_cam_n edge to the start of D0, is

- d = 12 T + T/7 - p in bins 0 to 3,
- d = 13 T + T/7 - p in bins 4 to 6.

With s = (p - 4T/7) modulo T, the phase of the capturing edge after the 3|4 bin edge, both lines become one rule for every phase:

  d = 12 4/7 T - s, so 11 4/7 T < d <= 12 4/7 T.

This is what "the same whole number of clk_cam" means. Counted from the last clk_cam edge at least 4T/7 before the capturing pclk_cam_n edge, the word leaves after exactly 13 clk_cam at every phase, and d lies in one window of width T that is the same for every start. At T = 24.05 ns the window is (278.3 ns, 302.4 ns], and the specification's budget of about 16 clk_cam is met.

The window wraps at s = 0, the 3|4 bin edge 13.74 ns after the clk_cam edge. Just below it d is close to the low end, 11 4/7 T, and from it upwards d starts again at the high end, 12 4/7 T. No rule can avoid such a point. Because d + p - T/7 is always a whole number of T, a fixed count makes d fall by exactly T while p goes once round the circle, and p = T is the same phase as p = 0. The count therefore has to step up by one somewhere on the circle. The rule only chooses where, and we keep the step away from both synchronizer windows. A phase within the measurement flop's aperture and jitter of the 3|4 edge can give either end of the window, and both are legal.

The wrap is placed by the phase measurement, so in the routed design it carries the measurement's own offset, which the bounds under Routed-delay bounds limit. The window moves with it by the same amount and keeps its width. The testbenches have no such offset.

After the camera reference stops and returns, the delay may take any value in the window. The CLKDIVF that divides eclk_tx by 3.5 is never reset or aligned, so the phase of clk_cam against the reference is not kept across a relock of PLL LL.

Restart
-------

The path restarts on the ``restart`` pulse, after a reset of clk_cam, and after a reset of pclk_cam_n, which reaches the reader as the FIFO's restart handshake. The causes themselves (clock stopped, off frequency, deserializer lock returned, domain reset) are decided by the link supervisor. The sequence is:

1. The reader goes to HOLD. The lanes carry zero data with HS and VS low, and the clock lane keeps running because no gearbox is ever reset. A ``restart`` pulse also holds the FIFO's read reset for three cycles, so the FIFO drops every stored word through its handshake.
2. write_enable is low, so the writer stops and clears ``started`` and ``started_late``.
3. Once the FIFO is out of its handshake, both flags are seen low and five phase words in a row agree, the bin is latched into measured_phase and write_enable is raised.
4. The writer starts on the first pclk_cam_n edge after it sees write_enable. The reader waits for the chosen flag and the extra wait from the rule, and then reads every cycle.

When the FIFO runs empty while running (pclk_cam_n stopped or slow), blank words are sent until the next restart. When it runs full (pclk_cam_n fast) the writer drops words. Both are left for the supervisor's restart to repair.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Lost state
     - What follows
   * - pclk_cam_n
     - capture and separator registers, write side of the FIFO, started flags, pclk_toggle
     - the FIFO handshake puts the reader in HOLD. After the reset the phase is measured again and the path starts with the same delay for the same phase
   * - clk_cam
     - reader, lane words, phase measurement and its crossing
     - the FIFO handshake stops the writer through write_enable. After the reset the path starts as above. The clock lane keeps running throughout

Lanes
-----

Each lane is an ODDR71B with SCLK clk_cam and ECLK eclk_tx. In the model (sim/ecp5/ODDR71B.v) a word taken at clk_cam edge n leaves D0 first from the first eclk_tx edge after clk_cam edge n + 1, one bit per eclk_tx half period.

.. list-table:: Lane mapping, D0 sent first
   :header-rows: 1

   * - Lane
     - D0
     - D1
     - D2
     - D3
     - D4
     - D5
     - D6
   * - 0
     - data 0
     - data 1
     - data 2
     - data 3
     - data 4
     - data 5
     - data 6
   * - 1
     - data 7
     - data 8
     - data 9
     - data 10
     - data 11
     - HS
     - VS
   * - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - spare, sent as 0
   * - clock
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1

Routed-delay bounds
-------------------

nextpnr does not time these paths, so the post-route check must hold them:

- cam_toggle must reach its sampler between 0.3 ns and 3.0 ns after the clk_cam_phase edge it coincides with, so that the clk_cam edge sits at the start of its bin.
- pclk_toggle, ``started`` and ``started_late`` are compared through one measurement, so their launch-to-sampler delays must match within 1.0 ns.
- The FIFO pointer bits keep the specification's bound of 24.0 ns, which the one-cycle margin on the first read covers.

Results
-------

camera_tx, synthesized with Yosys and placed out of context with nextpnr-ecp5 (--85k --package CABGA756 --speed 8 --freq 56, seed 1). The gearboxes are replaced by a fabric stand-in (tb/cam/ODDR71B.sv) for place and route, because out-of-context mode rejects an ODDR71B without a pad.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Budget
   * - LUT4 (synthesis, real ODDR71B)
     - 266
     - 1,600 per link
   * - TRELLIS_COMB after place and route (with the stand-in)
     - 340
     -
   * - Flip-flops (synthesis)
     - 168
     -
   * - Distributed RAM (TRELLIS_DPR16X4)
     - 4
     -
   * - EBR
     - 0
     - 4 per link
   * - Fmax clk_cam
     - 217.8 MHz
     - 56 MHz
   * - Fmax pclk_cam
     - 163.2 MHz
     - 56 MHz
   * - Fmax clk_cam_phase
     - 225.5 MHz
     - 194 MHz

Verification
------------

The testbench (tb/cam/tb_camera.sv, ``make cam-test``) drives a raster through ``camera_capture``, a two-clock separator model and ``camera_tx`` with the sim/ecp5 models of ODDR71B, CLKDIVF and ECLKSYNCB. It recovers words from the lanes with the clock lane, checks every word (data, HS, VS) against the input with one delay in ps per start, checks that lane 2 is zero, that the clock lane never breaks and that the lanes are blank while the path is not running. For every phase it starts the path five times: after the clock returns, on a restart pulse, after pclk_cam_n stops and starts, after a reset of pclk_cam_n alone and after a reset of clk_cam alone, the last two in mid-frame. Each start moves pclk_cam_n by a random amount within a jitter bound, and every start must give the first start's delay within twice that bound.

Every start is also checked against the rule under Delay, with the phase that the start actually had. The delay must be 12 4/7 T - s within 2 ps. Within 2 ps of the wrap the other end of the window is allowed as well. Phases whose jittered starts can fall on both sides of the wrap are checked against the window only, not against their first start.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Content
   * - sweep
     - 100 x 12 raster (64 x 8 active), 32 phases across T, six phases within 100 ps of the synchronizer window, phases 25 ps either side of every bin edge, and 10 ps either side of the 3|4 edge, jitter 30 ps
   * - near_window
     - the six phases within 100 ps of the window, jitter 60 ps, so that the pclk_cam_n edge falls on both sides of the clk_cam edge
   * - off_frequency
     - four phases, then pclk_cam_n 1% fast for 40 us, back at the same phase and a restart
   * - full_raster
     - 1650 x 840 raster (1280 x 800 active), one phase, five starts of more than a frame each

``make cam-mutant`` plants four faults. The first three run the near_window case. With the rule removed (``started`` for every bin, no extra wait) and with the start taken from the FIFO's synchronized write pointer, the case fails with delays a whole cycle apart at the phase 20 ps before the clk_cam edge, and with delays outside the window. With HS and VS swapped on lane 1 it fails on the word check. The fourth (step_moved) takes the extra wait away from bin 4, so that the start steps at the 4|5 edge, and runs the sweep case. Every bin 4 start is then one clk_cam early but the same on every start, so only the window check catches it. The bench without the window check passes this mutant.

In the sweep the four phases within 10 and 25 ps of the 3|4 edge gave 0, 1, 4 and 5 of their 5 starts at the high end of the window, and every other start was within 2 ps of the rule.

At the top level, ``camera_monitor`` (tb/top) takes the captures from the deserializer pins and the words from the lanes, and checks each start against the same rule: the delay of the start's first four words, at the phase of its capturing edge after the last clk_cam edge, must be 12 4/7 T - s within 100 ps (either end within 100 ps of the wrap), and every later word of the start must be the next capture at that delay within 100 ps. A blank word where video was due ends a start. While the deserializer is unlocked, and for 20 us after it locks again, nothing is judged. The result is the check ``camera_delay link N``, which lists every start with its phase, delay, rule delay and count. It fails when no start was seen. ``camera_port`` numbers each capture by the clk_cam edge that the rule counts from, so the far end's word check expects the same whole number of clk_cam (13 for the hub) at every phase. The self-test loopback is not the hub and names its own figures (wrap at the clk_cam edge, window high end 116.5 T/7). Two planted self-test runs move the words that the monitor sees: every start after the first one clk_cam late (planted_late_start), and one word of a start one clk_cam late (planted_moved_word). A run of R10 with the step_moved fault in ``camera_tx`` (not a make target) was rejected by both camera checks of link 1, whose start after the relock falls in bin 4 and came out one clk_cam early.

The hub scenarios that restart a camera at a new phase gave the starts below (T = 24.050 ns in the top-level testbench, window (278.29 ns, 302.34 ns]). The bins are those of the phase, not read from the hub. Every delay equals the rule within 1 ps. Counted from the clk_cam edge before the capture instead, the two restarts go from 13 to 12 and from 12 to 13 clk_cam, which is the wrap and not a fault.

.. list-table:: Top-level starts
   :header-rows: 1

   * - Run and link
     - Start
     - Phase after clk_cam
     - Delay
     - Rule count
   * - R3, link 0
     - first
     - 22.710 ns (bin 6)
     - 293.376 ns
     - 13
   * - R3, link 0
     - after the camera clock stopped
     - 12.850 ns (bin 3)
     - 279.186 ns
     - 13
   * - R10, link 1
     - first
     - 5.635 ns (bin 1)
     - 286.401 ns
     - 13
   * - R10, link 1
     - after the deserializer locked again
     - 14.774 ns (bin 4)
     - 301.312 ns
     - 13
   * - R3 and R10, link 2
     - first
     - 12.609 ns (bin 3)
     - 279.427 ns
     - 13

The testbench does not model metastability, only the order of events in simulation, so a flop that samples a change in the same time step always takes the old value. The wrap in simulation is therefore a single ps, and the aperture of a real flop there is not exercised. The testbench uses a period of 24.052 ns (7 x 3436 ps) so that eclk_tx half periods are whole ps.
