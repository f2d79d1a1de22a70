# Release run 1: `make release` from a clean clone at commit d866337

The run was `make release` in a fresh clone of commit d866337 (the RTL of ce583f2), with an empty build folder, an empty HOME and rumur from Debian's package. `make test` ran first, and then the other seven steps ran side by side (`-j6`). It started at 06:43 and ended at 08:30 UTC (107 minutes), and for its first 22 minutes a CI run of the commit before it shared the machine. The steps' figures are from `build/release/summary.md` and the logs it names.

| Step | Result | Minutes |
|---|---|---|
| test | PASS | 23.2 |
| full | FAIL (2): the release timing rule | 18.9 |
| top-long | PASS | 83.9 |
| top-coverage | PASS | 11.1 |
| top-fourstate | PASS | 1.2 |
| top-netlist | PASS | 25.3 |
| model | PASS | 15.7 |
| flow-checks | PASS | 2.6 |

The summary ends `release: FAIL`, because the `full` step failed. No other step failed, and the checkout had no uncommitted change.

## full (full-device run 20)

Static placer, router2, seeds 1 to 4 side by side, with the global routing script, the crossing check and the hold check. The synthesized netlist has 43,714 LUT4 (CCU2C counted as two), 32,804 flip-flops, 69 EBR and 179 DPR16X4. Every Fmax, hold slack and crossing figure is the same as in run 19 (`runs/pnr-07.md`), and the seed 1 placement picture `release-01-placement.png` is byte for byte the one of run 19 (compared with `cmp`), so this run reproduced run 19 from a clean build.

Post-route Fmax in MHz:

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_eth | 125.00 | 121.1 FAIL | 122.2 FAIL | 119.0 FAIL | 125.2 |
| clk_q | 83.33 | 80.7 FAIL | 78.4 FAIL | 83.4 | 86.8 |
| rgmii1_rxc | 125.00 | 118.0 FAIL | 139.0 | 133.6 | 139.7 |
| rgmii2_rxc | 125.00 | 127.2 | 136.3 | 122.0 FAIL | 123.0 FAIL |
| rgmii0_rxc | 125.00 | 132.5 | 140.7 | 143.9 | 136.8 |
| clk_pix | 74.25 | 81.1 | 79.7 | 80.2 | 79.0 |
| des0/1/2_pclk | 41.58 | 44.8 to 50.2 | 48.9 to 49.7 | 48.8 to 52.7 | 46.3 to 49.8 |

clk_cam (163.7 to 180.8 MHz) and clk_cam_phase (176.9 to 198.4 MHz) met their targets on every seed. No seed met every clock, so the release rule (seed 1 and one other seed meet every clock) is not met, no configuration was written and no bitstream packed. The failing paths are the ones named in `runs/pnr-07.md`.

Checks: crossings 1,534 paths passed on every seed; I/O-cell crossings 5 on every seed, the tightest 2.93 ns against 7.00 ns (seed 2); hold 82,256 endpoints on every seed, no violation, worst slack 0.016 ns (clk_q, seeds 1 and 4), and nextpnr's own hold check reported no violation.

## top-long

The four cases of `tests/cases/top/long/`, built from the RTL of ce583f2. This is the first full-length run with the release count, and each case has three checks more than in `runs/long-04.md` (the `release_count` monitor on each link).

| Case | Result |
|---|---|
| R1 | PASS, 59 checks |
| R1_min64 | PASS, 59 checks |
| mode_1080 | PASS, 53 checks |
| recover | PASS, 57 checks |

Throughput over 35 ms of traffic, after the first 5 ms:

| Case | Link | Down Mb/s (bar 300) | Up Mb/s (bar 80) |
|---|---|---|---|
| R1 | 0 / 1 / 2 | 381.7 / 381.5 / 381.9 | 117.1 / 117.3 / 117.2 |
| R1_min64 | 0 / 1 / 2 | 358.1 / 358.3 / 358.1 | 93.9 / 96.1 / 95.3 |

R1_min64 carries 1.1 to 1.8 Mb/s less downstream than in `runs/long-04.md` (359.2 to 359.9), 29,274 frames on link 0 against 29,765; R1 delivered 2,409 frames a link against 2,410. The cause was not traced. In both cases every frame in both directions was delivered intact, in order and once, no frame was dropped at the RX FIFO or the queue limit, every active pixel was checked (5,076,830 to 5,076,904 words a link, no error), the partner's pause never ran out, the `release_count` monitor found no cycle with more released frames not yet accounted than entries waiting, and all 72 credits were back 20.1 ms after the traffic stopped.

mode_1080: link 1 carried 1080p30 from 5 ms on with every pixel checked (6,141,647 active words, no error), the hub paused its partner 25 times, every frame of link 1 was delivered (3,197 down), and all 72 credits were back 25.1 ms after the traffic stopped.

recover:

```
recovery link 0: serializer lock lost at 65018.898 us for 20000.0 us; after its return, resync 0.2 us, first frame down 28.7 us, up 57.5 us; recovered after 57.5 us, bound 16666.7 us
recovery link 2: camera clock lost at 61003.000 us for 40000.0 us; after its return, resync 1037.2 us, first frame down 1117.0 us, up 1195.0 us; recovered after 1195.0 us, bound 33333.3 us
```

The recovery times are those of `runs/long-04.md`, and only the links with events resynced. Link 0 lost one frame downstream and one upstream at its flush, each counted; link 2's module counted 16 frames lost at the flush, inside the top-level allowance of `doc/verification.rst`. All 72 credits were back 13.2 ms after the traffic stopped.

## The other steps

- test: every stage of `make test` passed; the smoke scenarios' two failing checks are the listed misses of `reset_q_after_parity_error`.
- top-coverage: 94.9% (3,565 of 3,758 lines), above the 90% bar.
- top-fourstate: the reset sequence passes, and the planted X and Z are rejected.
- top-netlist: R12 and reset_clk_cam pass on the synthesized netlist. Their check lines were not compared with the RTL run's in this run.
- model: the tunnel model explores 2,090,028 states downstream (151 s) and 2,151,586 upstream (270 s), the accounting runs 2,185,590 and 4,132,346 states (37 s and 56 s), the descriptor-pipeline model 618,354 states (253 s) and with header faults 1,408,391 (69 s); all eight planted tunnel bugs and the three descriptor-pipeline bugs are reported. Each run is inside its five-minute limit; the upstream run took 270 s beside the other steps.
- flow-checks: the floorplan holds on its small design and each of its bad inputs fails; the global routing script routes all fifteen nets, and an unrouted net and each bad report fail.

## Not run or not checked

- No bitstream, because no seed met every clock.
- `make model-runs` (the C++ model's sweeps) and `make pins` are not steps of the release.
- The placement picture is seed 1, coloured by the region each cell would have under the floorplan, which the run did not use.
