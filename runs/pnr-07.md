# Full-device run 19: the reassembler's release count

The run used `make full` (static placer, router2, seeds 1 to 4 side by side, no allow-fail or allow-unconstrained option) with the global routing script, the post-route crossing check and the hold check. It took 14 min 42 s while other simulation jobs shared the machine.

| Run | Commit | What changed | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| 18 | dc68c8e | (runs/pnr-06.md) | 43,648 | 32,756 | 69 |
| 19 | 9fe5aeb | per-class release count in clk_eth without reset, crossing to pclk_cam_n in Gray code; retire entries without the FIFO position; a restart splits its waiting frames when `wr_in_reset` falls | 43,714 | 32,804 | 69 |

The RTL of 9fe5aeb is that of ce583f2; the commit between them changes documents and the list of failing checks only.

## Results

Post-route Fmax in MHz, seeds 1/2/3/4, from `build/pnr/summary.md`.

| Clock | Target | Run 18 | Run 19 |
|---|---|---|---|
| clk_eth | 125.00 | 117.8 / 118.5 / 113.0 / 127.5 | 121.1 / 122.2 / 119.0 / 125.2 |
| clk_pix | 74.25 | 78.5 / 81.9 / 80.6 / 80.1 | 81.1 / 79.7 / 80.2 / 79.0 |
| clk_q | 83.33 | 80.1 / 85.6 / 79.2 / 76.8 | 80.7 / 78.4 / 83.4 / 86.8 |
| rgmii0_rxc | 125.00 | 134.2 / 120.5 / 114.1 / 117.1 | 132.5 / 140.7 / 143.9 / 136.8 |
| rgmii1_rxc | 125.00 | 144.8 / 135.7 / 133.2 / 144.0 | 118.0 / 139.0 / 133.6 / 139.7 |
| rgmii2_rxc | 125.00 | 102.0 / 110.8 / 121.5 / 127.9 | 127.2 / 136.3 / 122.0 / 123.0 |
| des0_pclk | 41.58 | met | 50.2 / 49.7 / 52.7 / 49.4 |
| des1_pclk | 41.58 | met | 44.8 / 49.1 / 48.8 / 46.3 |
| des2_pclk | 41.58 | met | 49.7 / 48.9 / 51.4 / 49.8 |

clk_cam (163.7 to 180.8 MHz) and clk_cam_phase (176.9 to 198.4 MHz) meet their targets on every seed. No seed meets every clock, so no configuration was written and no bitstream packed, and the release rule is not met. Seed 4 misses only rgmii2_rxc, by 2.0 MHz.

## Cause of the misses

The change adds 66 LUT4 and 48 flip-flops, none of them on a failing path. The worst paths are the ones named in runs/pnr-06.md:

```
clk_eth  seed 3  Source g_link[2].transmitter.inc_pause_..._TRELLIS_FF_CE.Q  ->  ..._TRELLIS_FF_Q_1.CE  8.41 ns
clk_q    seed 2  Source queue.g_rx[1].u_stage.in_reset_next_TRELLIS_FF_DI.Q  ->  queue.u_write.used_TRELLIS_FF_Q_32.DI  12.76 ns
rgmii2   seed 3  Source g_link[2].receiver.rx_byte_TRELLIS_FF_Q_2.Q  ->  g_link[2].receiver.inc_fcs_..._TRELLIS_FF_Q.DI  8.20 ns
```

They are the MAC transmitter's pause count, the queue manager's RX stages across links, and the MAC receiver's byte-to-event logic, in logic this change did not touch. On seeds 1 and 2 the clk_eth path ends at the release flop of the MAC transmitter, as in earlier runs. The des1_pclk domain, which holds link 1's reassembler write side, is at 44.8 MHz on seed 1, the least margin of the run, with its worst path in the frame rules as in the unit run.

## Checks

- Crossing check: 1,534 paths on every seed, no failure, no UNLISTED and no UNTRACED line. The 48 new paths are the release-count Gray bits (3 links, 2 classes, 8 bits), each a flop-to-synchronizer path without logic, at most 1.01 ns of routing (seed 3) against 8.0 ns.
- Hold: 82,256 endpoints on every seed, no violation and no error, worst slack 0.016 ns (clk_q) with the assumed 0.3 ns skew. nextpnr's own hold check reported no violation.
- Global nets: all fifteen routed to every load on every seed (`# CHECKED nets=15 errors=0`).

## Not run or not checked

- No bitstream, because no seed met every clock.
- The placement picture `pnr-07-placement.png` is seed 1, coloured by the region each cell would have under the floorplan, which the run did not use.
