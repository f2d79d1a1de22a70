# Full-device runs 9 to 11: every unit in

Both runs used `make full` (static placer, router2, seeds 1 to 4 side by side, no allow-fail or allow-unconstrained option) on the whole design with the reassembler, the MAC transmitter and the new I/O cells in. Run 9 was synthesized before the queue manager's header check and registered stop were merged, run 10 after them.

| Run | Commit | What changed | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| 9 | 403a00e | reassembler and MAC transmitter on every link, SRAM DQ and deserializer registers in I/O cells, RGMII receive delay cells, frame FIFO read side registered, fragmenter decision path shortened | 44,465 | 27,138 | 67 |
| 10 | ea2acc7 and b4738e0's mac_tx.sv | queue-manager frame cell table and header check, flop-only FIFO write port, registered queue-manager stop, MAC releases from flops, MAC class choice from the previous edge | 45,007 | 27,445 | 69 |
| 11 | ba80863 | the same RTL as run 10 apart from a comment | 45,007 | 27,445 | 69 |

LUT4 counts CCU2C as two (run 10: 32,927 LUT4 and 6,040 CCU2C in Yosys). Run 10 was started while `rtl/mac/mac_tx.sv` was being edited, and its synthesis read the class-choice change that was committed a few minutes later as b4738e0: its flip-flop count includes the two flops per MAC that the change adds (435 against 433 in the MAC alone). Run 11, on commit ba80863, gave the same netlist statistics and the same Fmax on every seed to the last digit, so the table below stands for both. Both runs also use 160 DPR16X4. Run 8 (runs/pnr-03.md), without the upstream units, had 29,171 LUT4, 18,452 FF and 40 EBR.

## Results

Post-route Fmax in MHz, seeds 1/2/3/4. FAIL marks a clock below its target.

| Clock | Target | Run 9 | Run 10 |
|---|---|---|---|
| clk_q | 83.33 | 59.3 / 60.9 / 62.8 / 60.5, all FAIL | 83.9 / 77.5 FAIL / 81.6 FAIL / 82.4 FAIL |
| clk_eth | 125.00 | 100.8 / 94.2 / 110.8 / 106.4, all FAIL | 100.9 / 101.7 / 99.5 / 108.3, all FAIL |
| clk_pix | 74.25 | 77.3 / 70.9 FAIL / 72.1 FAIL / 74.6 | 72.6 / 74.0 / 69.1 / 72.6, all FAIL |
| rgmii0..2_rxc | 125.00 | 113.0 FAIL (seed 1, link 2), others 125.5 to 149.8 | 118.8 and 115.4 FAIL (seed 1), 122.8 FAIL (seed 2), 105.5 FAIL (seed 4) |
| des0..2_pclk | 41.58 | 47.5 to 56.3 | 48.0 to 55.6 |
| clk_cam | 41.58 | 147.6 to 162.9 | 174.8 to 191.4 |
| clk_cam_phase | 145.54 | 178.8 to 186.0 | 173.8 to 187.2 |

No seed meets every clock in either run, so the release rule is not met. The bitstream of run 10 seed 1 packs (`ecppack --compress`, 832 kB, not committed). The post-route crossing check passed on every seed of both runs, 1,697 paths each, all listed in `constraints/crossings.csv` and inside their bounds. The placement picture of run 10 seed 1 is `pnr-04-placement.png` (one colour per link, the queue manager, the aligner and the register bus).

A first attempt at run 9 was lost: the crossing check kept every path through each combinational cone, and the CRC cones of the reassemblers took it past 26 GB, so the kernel stopped the nextpnr processes. The check now keeps each source once per net with its slowest path, and its bad-input cases still fail as they should (`crossings-test`).

## Causes and fixes

Every failing path is more than three quarters routing. The design fills most of the die (see the picture), and each link's units are spread over a wide area.

**clk_q.** In run 9 every seed failed on the path of run 8, from a link's clk_q reset copy through the prefetch FIFO's write port into the queue manager's read side (about 16 ns). The flop-only write port and the registered stop removed it, and run 10 gained about 20 MHz. What remains runs from the read side's drop and issue state into the list logic (`read_tag`, the next-pointer table address), 11.9 to 12.9 ns with 8.8 to 10.0 ns of routing:

```
clk-to-q  0.40  0.40 Source queue.u_read.out_drop_...
...
setup     0.00 11.92 Source queue.u_lists.read_tag_....CE
3.10 ns logic, 8.83 ns routing
```

**clk_eth.** In run 9 the worst paths ran from a class FIFO's restart handshake (`rd_hold`) through the FIFO's read port and the MAC transmitter's start decision back into a FIFO, and inside the transmitter from its PAUSE state through the class choice (`first_valid`) and the reassembler's read port into its counters:

```
routing 1.10  4.45 Net g_link[0].transmitter.first_valid... (36,86) -> (43,87)
routing 0.38  5.01 Net g_link[0].reassemble.g_fifo[0].u_fifo.rd_hold... (43,87) -> (43,87)
routing 1.34  8.16 Net g_link[0].transmitter.inc_frame... (40,86) -> (27,85)
2.19 ns logic, 7.72 ns routing   (run 10, seed 1)
```

Between runs 9 and 10 the transmitter's underrun release moved into a flop, which removed the path back into a FIFO, and the class of the next frame is now chosen from the read ports as they were one edge earlier (commit b4738e0). The path that remains runs from the transmitter's state through its read enable into the FIFO's output stage and back into the transmitter's word register (`take`), with the FIFO and the transmitter about 18 tiles apart. Registering the word taken from the port, or placing each link's FIFO next to its transmitter, is the next step.

**clk_pix.** The merger's output select is still the limit (13.4 to 14.5 ns), now starting at the link controller's state and the resync start rather than at the data start, with 10 to 11 ns of routing across a link. Out of context the fragmenter reaches 103.9 to 108.9 MHz (doc/fragmenter.rst), under the 115 MHz that the full device would need.

**rxc.** Two new paths: a received byte into the RX counters' clear logic in the link's rxc register block, and the RX byte into the oversize flag. Both are routing between the MAC receiver near its pins and the register block.

## Next fixes, not yet made

- Place each link's units in a region of its own (the link's pins are on one side), so the FIFO, transmitter and fragmenter of a link stay together.
- Register the merger's output select in the fragmenter and take the cycle out of the delay line, which keeps the 48 clk_pix delay.
- Register the list operation's queue select in the queue manager's read side.
- Register the rxc counter block's input.

## Not run or not checked

- Hold is not shown: nextpnr's ECP5 model gives clock nets no delay, so its hold check does not see clock skew.
