Link supervisor
===============

Each link has one ``link_supervisor`` in clk_eth. It watches the two lock pins, the camera clock and the display path of its link and decides when the link is usable, when the tunnel must flush and when the camera path must restart. It also holds the link's pclk_cam_n domain in reset while that clock is stopped, and the rxc_n domain while rxc_n is stopped, as the reset plan of :doc:`spec` requires. Every input is asynchronous and passes a ``cdc_sync_bit``.

The camera clock and rxc_n are seen through a ``clock_toggle`` placed in their own domain. The toggle has no reset and starts from its initial value, because the domain's reset is held while its clock is stopped and the toggle is what shows the clock returning. pclk_cam_n toggles every cycle, so each level lasts 24 ns and is sampled 3 times by clk_eth. rxc_n toggles every fourth cycle (HALF_PERIOD 4).

Normal operation
----------------

``link_usable`` is high while the serializer lock, the deserializer lock and ``pix_alive`` are high, the camera clock runs and its last judged window was on frequency. It follows a lock pin within 4 clk_eth cycles (two synchronizer flops and one register).

- ``flush_cause`` is a one-cycle pulse when link_usable falls. Further causes while the link is already unusable raise no pulse.
- ``camera_restart`` is a one-cycle pulse when the deserializer lock returns, when a stopped camera clock returns, and when a window is back on frequency after one that was off.
- ``pcam_reset`` is high while the camera clock counts as stopped, ``rxc_reset`` likewise for rxc_n.

Camera clock monitor
--------------------

The clock counts as stopped after 125 clk_eth cycles (1 us) with no toggle edge, and as returned after 125 cycles in which no gap between edges exceeded 8 cycles. The second rule keeps a clock that stutters while the deserializer locks from releasing the reset early.

The frequency is counted over windows of 125,000 clk_eth cycles (1 ms). The toggle edges in a window are the pclk_cam_n cycles, nominally 41,580. The count is judged in the cycle after the window ends and is on frequency from 41,372 to 41,788 (41,580 plus or minus 208, 0.5%). Only windows with no stop in them are judged. A stop sets the frequency to unknown, and the window restarts when the clock returns, so the link becomes usable exactly one window (1 ms) after the return. A return therefore gives one camera restart, and a second one only if the clock was then found off frequency and came back.

Display raster
--------------

The supervisor also measures the display raster. We measure two figures from the synchronized HS and VS of the link's display path:

- the line period, HS leading edge to HS leading edge, in clk_eth cycles, good to one cycle,
- the lines per frame, counted between VS leading edges.

A frame is closed three cycles after the VS leading edge, so the HS edge that comes with it always counts in the frame that ends there. Leading edges are rising edges. The active width and active lines (from DE), sync widths, porches, polarity, a pixel-exact count in clk_pix and an interrupt on a raster change are left out. With the two DE figures the unit took 647 LUTs, over its budget of 600.

Registers
---------

The supervisor answers on the clk_eth local bus of its link (see :doc:`register_bus`). Counters are 32 bits, wrap, and are cleared by a write of any value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Content
   * - 0x50
     - serializer lock losses
     - falling edges of the synchronized lock
   * - 0x51
     - deserializer lock losses
     - falling edges of the synchronized lock
   * - 0x52
     - camera clock stops
     - rising edges of pcam_reset
   * - 0x53
     - flushes
     - flush_cause pulses
   * - 0x54
     - camera path restarts
     - camera_restart pulses
   * - 0x55
     - RASTER
     - bits 27:16 lines per frame, bits 11:0 line period in clk_eth cycles
   * - 0x56
     - SUPERVISOR_STATUS
     - bits 15:0 last 1 ms count of pclk_cam_n, 16 serializer lock, 17 deserializer lock, 18 pix_alive, 19 camera clock stopped, 20 off frequency, 21 frequency not yet judged, 22 link_usable, 23 rxc_n stopped

RASTER and SUPERVISOR_STATUS are not yet in the register map of :doc:`interface`.

The five counters share one adder. They circulate through it in a ring, one counter a cycle, and counts wait in a 3-bit pending count until their counter comes round. A clear marks its counter and restarts its pending count, so a count in the same cycle as the clear is added after it and the counter reads 1. The local bus enters flops of the supervisor first, and a counter read completes up to 7 cycles after reg_valid. This saved about 250 LUTs over five separate counters.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst
     - in
     - 1, 1
     - clk_eth and its reset
   * - ser_lock, des_lock
     - in
     - 1, 1
     - lock pins, asynchronous
   * - pix_alive
     - in
     - 1
     - display PLL locked and display aligned, asynchronous
   * - pcam_toggle, rxc_toggle
     - in
     - 1, 1
     - ``clock_toggle`` outputs of pclk_cam_n and rxc_n
   * - video_hs, video_vs
     - in
     - 1, 1
     - syncs of the link's display path, clk_pix
   * - link_usable, flush_cause
     - out
     - 1, 1
     - to the link controller through synchronizers, flush_cause a pulse
   * - camera_restart
     - out
     - 1
     - pulse, to the camera transmitter through a ``cdc_pulse``
   * - pcam_reset, rxc_reset
     - out
     - 1, 1
     - to the reset_sync inputs of pclk_cam_n and rxc_n
   * - reg_valid, reg_write, reg_offset, reg_wdata, reg_rdata, reg_known
     - in, out
     - 1, 1, 8, 32, 32, 1
     - clk_eth local bus of the link

The frequency count of :doc:`units` is formed inside the supervisor from the toggle, so it is not a port. rxc_toggle and rxc_reset are not in that table.

Resets
------

A reset of clk_eth alone clears the counters and the raster figures and sets the frequency to unknown. link_usable stays low until the first window has been judged, 1 ms after the reset, so the link controller sees the link down. Edges are ignored for the first three cycles after the reset, so no lock loss is counted, no flush_cause pulse is raised and no camera restarts. pcam_reset and rxc_reset fall during the reset. A domain whose clock is stopped stays in reset regardless, because its reset_sync needs clock edges to release, and the supervisor raises the reset again within 1 us.

Verification
------------

``make -f mk/regs.mk sup-test`` runs ``tb/sup/tb_link_supervisor.sv`` at two phases of pclk_cam_n against clk_eth (cases in ``tests/cases/sup``). The bench runs the real 1 ms windows, a 300 by 40 raster on a 74.25 MHz clk_pix, and reads every register through the local bus.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - start
     - not usable before 0.9 ms, usable at 1.05 ms, no flush, restart or reset
   * - serializer lock low, then high
     - usable falls within 40 ns, one flush, no restart; usable returns within 40 ns, no restart
   * - deserializer lock low, then high
     - as above, and one camera restart on the return
   * - pix_alive low, then high
     - as the serializer lock
   * - pclk_cam stopped for 5 us
     - pcam_reset 1.0 to 1.1 us after the last edge, one flush, no restart
   * - pclk_cam back
     - pcam_reset released 1.0 to 1.1 us later with one restart, usable 1.00 to 1.01 ms after the release, no second restart
   * - pclk_cam 1% fast, then nominal
     - unusable and one flush, status shows off frequency and a count near 41,996, no reset; back: usable and one restart
   * - pclk_cam 0.4% slow, then 0.6% slow, then nominal
     - 0.4% tolerated; 0.6% unusable with one flush; back: one restart
   * - rxc stopped, then back
     - rxc_reset about 1 us after the stop and released about 1 us after the return, link still usable
   * - counter registers
     - every counter equal to the events seen, a clear alone reads 0, a clear swept across the cycle of a lock loss reads 1 in and before that cycle and 0 after it
   * - raster
     - 40 lines per frame, line period 505 or 506 clk_eth cycles

``make -f mk/regs.mk sup-mutant`` plants five faults, and the bench catches each: a doubled low tolerance, no restart on the deserializer lock return, no window restart at a clock return, edges counted during the settling after reset, and a clear that drops a count of the same cycle.

Resources and timing
--------------------

From ``make -f mk/regs.mk regs-synth`` (nextpnr out of context, seed 1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - TRELLIS_COMB, budget 600
     - 560
   * - DP16KD, budget 1
     - 0
   * - clk_eth Fmax, target 167 MHz
     - 195 MHz

The raster at full size (750 lines of 1650 clk_pix) and frame-length runs were not simulated.
