# Full-device runs 17 and 18: tunnel on displays without line starts, crossings reset on one side, the crossing check behind a DCCA

Both runs used `make full` (static placer, router2, seeds 1 to 4 side by side, no allow-fail or allow-unconstrained option) with the global routing script, the post-route crossing check and the hold check. Each took about 17 minutes on a machine with little else running.

| Run | Commit | What changed | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| 16 | 5c783a2 | (runs/pnr-05.md) | 43,406 | 32,693 | 69 |
| 17 | 0037eed | pieces of 4,096 words on a display without line starts and the request of a new epoch in the first free slot (merger), `cdc_pulse` toggle and its copy without reset, no reset on the TXC gearboxes, crossing check through DCCAs | 43,589 | 32,756 | 69 |
| 18 | dc68c8e | the merger's four credit-body compares kept as wires | 43,648 | 32,756 | 69 |

Run 18 was made from the working tree that was then committed as dc68c8e, with the same content.

## Results

Post-route Fmax in MHz, seeds 1/2/3/4, from `build/pnr/summary.md`.

| Clock | Target | Run 16 | Run 17 | Run 18 |
|---|---|---|---|---|
| clk_eth | 125.00 | 119.4 / 125.3 / 123.6 / 110.9 | 118.4 / 126.6 / 113.1 / 114.8 | 117.8 / 118.5 / 113.0 / 127.5 |
| clk_pix | 74.25 | 82.8 / 79.6 / 77.6 / 79.3 | 71.7 / 72.9 / 75.6 / 75.6 | 78.5 / 81.9 / 80.6 / 80.1 |
| clk_q | 83.33 | 87.0 / 82.0 / 80.8 / 78.9 | 78.2 / 78.1 / 88.2 / 87.0 | 80.1 / 85.6 / 79.2 / 76.8 |
| rgmii0_rxc | 125.00 | 137.5 / 133.9 / 138.6 / 144.1 | 135.0 / 111.7 / 128.5 / 107.4 | 134.2 / 120.5 / 114.1 / 117.1 |
| rgmii1_rxc | 125.00 | 141.2 / 130.0 / 145.1 / 140.4 | 128.5 / 134.7 / 147.6 / 128.7 | 144.8 / 135.7 / 133.2 / 144.0 |
| rgmii2_rxc | 125.00 | 118.1 / 116.9 / 116.5 / 128.9 | 107.1 / 134.7 / 119.8 / 138.0 | 102.0 / 110.8 / 121.5 / 127.9 |

The camera-side clocks (clk_cam, clk_cam_phase, des0 to des2_pclk) meet their targets on every seed of both runs; des1_pclk at 46.0 MHz against 41.58 MHz (run 18, seed 2) is the closest. No seed of either run meets every clock, so no configuration was written and no bitstream packed, and the release rule is not met.

## Causes and fixes

**clk_pix (run 17).** On seeds 1, 3 and 4 the worst path ran inside link 2's merger from a video flop through the line start into the credit plan, 12 LUTs and 10.7 to 11.4 ns of routing:

```
clk-to-q  0.40  0.40 Source g_link[2].fragmenter.s1_de_TRELLIS_FF_Q.Q
routing  1.54  1.94 Net g_link[2].fragmenter.s1_de (32,26) -> (32,5)
routing  1.74  6.61 Net g_link[2].fragmenter.grant_taken_next_..._TRELLIS_FF_CE_Q[3] (33,30) -> (38,49)
         Sink g_link[2].fragmenter.start_credit_LUT4_Z.D
routing  2.10  8.89 Net g_link[2].fragmenter.credit_any_next_..._C[3] (38,49) -> (30,21)
         Sink g_link[2].fragmenter.credit_body_next_..._LUT4_Z_2.D
2.56 ns logic, 11.38 ns routing (seed 1)
```

Synthesis had folded `start_credit` and `new_epoch` into the compares of the 40-bit credit body, so the late start decision went through the whole compare chain. The piece boundary added one term to the same plan. The four compares are now kept as wires and the late signals only select among their results (run 18). clk_pix then met its target on every seed again (78.5 to 81.9 MHz), and its worst paths are the merger's own credit plan from `flush_request` and its start decision into the serializer word, 9.2 to 10.4 ns of routing.

**Other clocks.** The remaining misses are the ones named in runs/pnr-05.md, on different seeds: inside each link's MAC receiver from the received byte into its event flags and the PAUSE quanta enable (5.5 to 8.1 ns of routing), inside the MAC transmitter's pause count on clk_eth (5.7 to 6.7 ns), and in clk_q from one link's RX input stage in the queue manager into another link's stage, the write side and the SRAM address flops (8.8 to 10.5 ns). None of them is in logic that these runs changed.

## Checks

- Crossing check: 1,486 paths on every seed of both runs, no failure, no UNLISTED and no UNTRACED line. The check now walks back through a DCCA to the flop behind it and fails on any driver cell that it cannot classify. Run on the design of e1a7ecd (development runs of seeds 1 and 2, not recorded as runs), it reported the clk_eth to clk_eth90 resets of the three TXC gearboxes that the earlier check could not see:

```
UNLISTED clk_eth->clk_eth90 route=1.02ns ... reset_eth.u_release.bit_sync_ff_TRELLIS_FF_Q -> rgmiiN_txc$tr_io$IOL.LSR
# SUMMARY paths=1489 failures=3
```

  The TXC gearboxes now have no reset (`doc/mac_tx.rst`), so no crossing lies behind `rst_eth` or `rst_pix`, and every crossing that ends in an I/O cell is one of the five clk_q to clk_sram rows. The tightest in run 18 is the SRAM clock gearbox's reset at 2.97 to 3.66 ns and the OE_N gearbox at 2.63 ns, against 7.0 ns.
- Hold: 82,406 endpoints on every seed of both runs, no violation and no error, worst slack 0.016 ns with the assumed 0.3 ns skew. nextpnr's own hold check reported no violation.
- Global nets: all fifteen routed to every load on every seed (`# CHECKED nets=15 errors=0`).

## Not run or not checked

- No bitstream, because no seed met every clock.
- The placement picture `pnr-06-placement.png` is run 18 seed 1, coloured by the region each cell would have under the floorplan, which these runs did not use.
- The fragmenter was placed out of context at f5ce177 (before the compares were kept); run 18 is the only placement of dc68c8e's merger.
