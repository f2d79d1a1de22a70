# Full-device runs 12 to 16: registered unit boundaries, a floorplan, every global net routed

Every run used `make full` (static placer, router2, seeds 1 to 4 side by side, no allow-fail or allow-unconstrained option) and read the routed design with the post-route crossing check and, from run 12 on, the hold check.

| Run | Commit | What changed | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| 11 | ba80863 | (runs/pnr-04.md) | 45,007 | 27,445 | 69 |
| 12 | daaecb9 | class FIFO ports into flops in the MAC transmitter, queue-manager list select and boundary ports registered, register bus flop to flop with every block input through a flop | 42,486 | 32,109 | 69 |
| 13 | ebeb589 | fragmenter start conditions a cycle ahead, register router input stage, reassembler naming rule; seeds 1 to 4 with the floorplan and seeds 1 to 4 without it | 43,357 | 32,615 | 69 |
| 14 | 424b791 | global routing script, floorplan on | stopped in placement | | |
| 15 | 2be6dcf | display receiver's line-start search as a tree, supervisor bus into flops, router hits without priority, global routing script, no floorplan | 43,371 | 32,625 | 69 |
| 16 | 5c783a2 | supervisors' and clk_eth register blocks' bus flops kept apart per link | 43,406 | 32,693 | 69 |

LUT4 counts CCU2C as two. Run 14 was stopped during placement once run 13 had shown that the floorplan made the design slower, and its four seeds were restarted as run 15 without it.

## Results

Post-route Fmax in MHz, seeds 1/2/3/4, as `scripts/pnr_summary.py` reads them from nextpnr's final report. A figure below the target is a miss. nextpnr times every clock net as ideal, so these figures do not depend on how the global nets were routed.

| Clock | Target | Run 11 | Run 12 | Run 13, no floorplan | Run 13, floorplan | Run 15 | Run 16 |
|---|---|---|---|---|---|---|---|
| clk_eth | 125.00 | 100.9 / 101.7 / 99.5 / 108.3 | 122.1 / 110.5 / 97.9 / 114.7 | 119.2 / 118.3 / 116.0 / 114.9 | 104.8 / 85.6 / 108.3 / 97.5 | 101.1 / 114.3 / 116.6 / 123.3 | 119.4 / 125.3 / 123.6 / 110.9 |
| clk_pix | 74.25 | 72.6 / 74.0 / 69.1 / 72.6 | 73.9 / 74.2 / 68.6 / 72.9 | 73.7 / 71.7 / 76.4 / 77.2 | 70.1 / 60.6 / 63.4 / 66.5 | 74.3 / 75.2 / 74.3 / 79.6 | 82.8 / 79.6 / 77.6 / 79.3 |
| clk_q | 83.33 | 83.9 / 77.5 / 81.6 / 82.4 | 83.9 / 84.3 / 75.6 / 79.6 | 85.7 / 84.9 / 79.7 / 85.3 | 73.8 / 57.0 / 72.1 / 68.7 | 88.4 / 85.9 / 79.7 / 83.7 | 87.0 / 82.0 / 80.8 / 78.9 |
| rgmii0_rxc | 125.00 | | 126.6 / 125.4 / 136.1 / 130.8 | 140.6 / 120.8 / 124.6 / 139.8 | 147.7 / 153.2 / 151.2 / 140.5 | 121.0 / 113.8 / 136.9 / 124.3 | 137.5 / 133.9 / 138.6 / 144.1 |
| rgmii1_rxc | 125.00 | | 131.8 / 125.5 / 139.4 / 134.3 | 115.9 / 124.7 / 128.3 / 129.6 | 132.6 / 128.2 / 142.6 / 126.6 | 137.2 / 135.5 / 139.6 / 144.3 | 141.2 / 130.0 / 145.1 / 140.4 |
| rgmii2_rxc | 125.00 | | 128.8 / 117.6 / 119.9 / 128.3 | 114.0 / 120.9 / 137.0 / 131.3 | 118.2 / 92.3 / 133.9 / 129.6 | 106.2 / 125.2 / 128.0 / 125.3 | 118.1 / 116.9 / 116.5 / 128.9 |

The pclk_cam, clk_cam and clk_cam_phase clocks meet their targets on every seed of every run, with at least 5 MHz to spare (des1_pclk at 46.7 MHz against 41.58 MHz in run 15 is the closest).

Run 13 without the floorplan met every clock but clk_eth on seed 4 (114.9 MHz). In run 16 clk_pix meets its target on every seed, rgmii0_rxc and rgmii1_rxc on every seed, and clk_eth on seed 2 (125.3 MHz). Seed 1 misses clk_eth (119.4 MHz) and rgmii2_rxc (118.1 MHz); seed 2 misses clk_q (82.0 MHz) and rgmii2_rxc (116.9 MHz). No seed of any run meets every clock, so the release rule is not met.

## Global nets

The hold check that came in before run 12 walks every clock and reset net from its DCCA to each load. In runs 12 and 13 it found seven of the fifteen global nets with no routing at all (clk_q, clk_eth, clk_pix, two of the des_pclk clocks, rst_eth and rst_pix), and nextpnr reported nothing:

```
ERROR route of rst_eth to 4474 sinks, first rgmii1_txd[0]$tr_io$IOL.LSR: not found
ERROR clock $glbnet$clk_q not routed to 13409 clock pins, first queue_registers.u_view.held_TRELLIS_FF_Q_325.CLK
# SUMMARY endpoints=81118 violations=0 errors=7
```

nextpnr-ecp5 0.11.1 gives a global net that drives anything but a flip-flop, distributed-RAM or I/O register clock only lines 0 to 7, and passes over such a net silently once those are taken. Nine clocks drive block RAM, so no order of the DCCAs fits them in eight lines. `scripts/globals.py` now runs before routing: it orders the DCCAs, routes the nets that nextpnr would skip on free lines with locked pips, and after routing walks every load back to its DCCA (`doc/spec.rst`, "Clock plan"). The same netlist as run 12, placed and routed again on seed 1 with the script, had all fifteen nets routed, packed with ecppack, and gave clk_eth 116.7, clk_pix 72.7, clk_q 87.4 and rgmii0_rxc 118.3 MHz. Every bitstream made before this script was broken, including the ones of runs/pnr-01.md to pnr-04.md. In run 15 the script's report and the hold check found every load of all fifteen nets routed on every seed:

```
globals: line 12 $glbnet$clk_q 5383 sinks routed, line chosen by script
globals: line 13 $glbnet$clk_eth 6865 sinks routed, line chosen by script
globals: line 14 $glbnet$clk_pix 9581 sinks routed, line chosen by script
# CHECKED nets=15 errors=0
- seed1 hold: 82204 endpoints, 0 violations, 0 errors. nextpnr's own hold check: 0 violations
```

## Causes and fixes

**Registered boundaries (run 12).** clk_eth rose from about 100 to 110 to 122 MHz and clk_q met its target on two seeds, once the MAC transmitter took its FIFO ports into flops and the register bus ran flop to flop. The worst clk_eth path of run 12 was then the router's decode from the SPI slave's flops, seven LUTs deep:

```
routing 1.46  1.85 Net registers.access_address[5] (48,44) -> (48,45)
...
2.38 ns logic, 5.82 ns routing
```

The router gained an input stage (run 13), and its hits became plain ANDs of page and group flags (run 15).

**Floorplan (run 13).** The regions of `doc/floorplan.rst` held on every seed (0 of 80,847 constrained cells outside), but every clock except rxc came out slower than without them, by 8 to 17 MHz on the best seed. Each region is a band that spans the die from the RGMII pins on the left to the link pins on the right, so the regions do not shorten the long paths, and they crowd the placer: seed 1 needed 113 router iterations and 794,000 wires against 51 and 764,000 without the regions. The release flow now places without the floorplan (`FLOORPLAN=off`, the default). The regions and their check stay in the flow as `FLOORPLAN=on`.

**clk_pix (run 13).** The worst path was in the display receiver, the search for the nearest line start over the 40-word lookahead, 21 LUTs deep:

```
clk-to-q  0.40  0.40 Source g_link[0].display.start_history_TRELLIS_FF_Q_25.Q
3.82 ns logic, 9.75 ns routing
```

The search now works on groups of eight words and then on the groups (run 15).

**clk_eth (run 13).** On seeds 3 and 4 the router's offset broadcast ran through a decode that Yosys shared among the three supervisors, across the die:

```
routing 2.16  2.55 Net eth_reg_offset[5] (37,47) -> (43,62)
routing 1.66  6.04 Net g_link[2].supervisor.event_clear_LUT4_Z_2_C_LUT4_C_Z[2] (49,53) -> (49,71)
1.65 ns logic, 7.05 ns routing
```

Each supervisor now takes the local bus into flops of its own (run 15). The other clk_eth path of seed 4 runs inside a reassembler's read side, from `link_seen` 39 tiles across into the byte total, and is not changed.

**Run 15.** clk_pix met its target on every seed for the first time (74.3 to 79.6 MHz) and clk_q on three. clk_eth still failed on every seed. On seeds 1, 3 and 4 its worst path started at the supervisors' new bus flops, which Yosys had merged into one set because the three copies have the same inputs, so the decode of all three supervisors still ran from one place across the die:

```
clk-to-q  0.40  0.40 Source g_link[2].supervisor.bus_offset_TRELLIS_FF_Q_7.Q
          Sink g_link[0].supervisor.restart_now_LUT4_Z_B_LUT4_C_Z_TRELLIS_FF_Q_2.CE
1.84 ns logic, 8.06 ns routing
```

The supervisors' and the clk_eth register blocks' bus flops are now kept apart per link (run 16). The rxc misses run inside a MAC receiver, from the received byte into its event flags, 6.1 to 7.6 ns of routing, and from an rxc reset copy into the RX FIFO's release synchronizer; they are not changed. The clk_q miss of seed 3 is inside the queue manager's RX input stage (`in_reset_next`, 9.8 ns of routing).

**Run 16.** Keeping the bus flops apart removed the supervisor decode from the top of the clk_eth report, and seed 2 met clk_eth. What is left:

- rgmii2_rxc on three seeds: paths inside link 2's MAC receiver, from its FCS and byte flags into the PAUSE quanta register's enable and the runt flag, 1.1 to 1.5 ns of logic and 7.1 to 7.5 ns of routing. The receiver's logic is spread away from its pins; the unit itself reaches 170 to 203 MHz out of context.
- clk_q on three seeds: from one link's RX input stage in the queue manager into another link's (`g_rx[0].u_stage.in_reset_next` to `g_rx[1].u_stage.in_reset_next`), 2.6 to 2.7 ns of logic and 8.9 to 9.5 ns of routing, and on seed 3 the queue manager's reset copy into the SRAM data output flops, 11.7 ns of routing. The stages of the three links sit by their RX FIFOs, so any logic they share spans the die.
- clk_eth on seeds 1, 3 and 4 (110.9 to 123.6 MHz).

Three well-founded attempts have now been made on these clocks (registered boundaries, the floorplan, restructured decode and search logic). The next fixes would be to keep the RX stages' logic apart per link, to drop the reset from the SRAM data output flops, and to pipeline the MAC receiver's frame-end decisions; none is made.

## Checks

- Crossing check: every seed of runs 12, 13, 15 and 16 passed (1,654, 1,486, 1,486 and 1,486 paths). The five crossings that end in I/O cells are all clk_q to clk_sram; the tightest is the SRAM clock gearbox's reset at 2.60 to 6.60 ns against its 7.0 ns bound.
- Hold: no violation on any seed of runs 12 and 13, but each seed reported the seven unrouted nets above as errors, so hold is not shown for those runs. Run 15 has every net routed, and no seed has a violation or an error: 82,204 endpoints, worst slack 0.016 ns (clk_eth on seed 1, clk_pix on seed 4) and 0.051 to 0.057 ns elsewhere, with the assumed 0.3 ns skew. nextpnr's own hold check reported no violation. Run 16 gives the same: 82,320 endpoints on each seed, no violation, no error, worst slack 0.016 ns, and all fifteen global nets routed on every seed.
- Region check (run 13 with the floorplan): 0 cells outside on every seed.

## Not run or not checked

- The placement picture `pnr-05-placement.png` is coloured by the region each cell would have under the floorplan, although runs 15 and 16 placed without it.
- The placement picture is now of run 16 seed 1 (it replaced run 15's in this record).
- No bitstream was packed by `make full`, because no seed met every clock (nextpnr writes no configuration then). The configuration that the global routing script produced on run 12's netlist, seed 1, was packed by hand with ecppack.
