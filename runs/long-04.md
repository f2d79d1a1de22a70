# Full-length runs 5: the four cases on the RTL of dc68c8e

`make top-long` with the binary built from the tree at commit dc68c8e, the last RTL change (Verilator, long 720p60 and 800p30 rasters, the four cases of `tests/cases/top/long/` side by side). The RTL changed since `runs/long-03.md` (binary of ebeb589) in the display receiver's line-start search, the supervisors' and register blocks' bus flops, the register router, the merger's pieces of a long gap, its request of a new epoch and its kept credit compares, `cdc_pulse` and the TXC gearbox reset. The machine was shared with the smoke, coverage, netlist and CI runs, and the four cases took 79 minutes together.

| Case | Traffic | Result |
|---|---|---|
| recover | link 2's camera clock stopped for 40 ms (1.2 camera frames) from 1 ms into traffic; link 0's serializer lock lost mid-fragment for 20 ms (1.2 display frames) from 5 ms, the two overlapping; 45 ms of traffic at the default loads | PASS, 54 checks |
| R1 | 1045-byte frames down at line rate, mixed upstream at 0.12 of line rate, 40 ms, 20 ms drain | PASS, 56 checks |
| R1_min64 | 64-byte frames down at line rate, 71-byte frames up at 0.12, 40 ms, 20 ms drain | PASS, 56 checks |
| mode_1080 | display 1 switched to 1080p30 5 ms into 45 ms of traffic at 0.5 of line rate, 25 ms drain | PASS, 50 checks |

## R1 and R1_min64

Measured over 35 ms of traffic, after the first 5 ms.

| Case | Link | Down Mb/s (bar 300) | Up Mb/s (bar 80) |
|---|---|---|---|
| R1 | 0 / 1 / 2 | 381.9 / 381.7 / 381.9 | 117.1 / 116.9 / 117.2 |
| R1_min64 | 0 / 1 / 2 | 359.9 / 359.9 / 359.2 | 93.9 / 96.0 / 95.3 |

R1 gives the same figures as `runs/long-03.md`. R1_min64 carries 1.6 to 1.7 Mb/s more downstream than there (357.7 to 358.3), 29,765 frames on link 0 against 29,356. The cause was not traced. Upstream is unchanged. No frame was dropped at the RX FIFO or the queue limit on any link, every frame in both directions was delivered intact, in order and once (2,410 down and 912 up on link 0 in R1, 29,765 down and 6,536 up in R1_min64), the partner's pause never ran out (429 and 311 XOFF frames on link 0), every active pixel was checked (5,076,830 words a link), and all 72 credits were back 20.1 ms after the traffic stopped.

## mode_1080

Link 1 carried 1080p30 from 5 ms on with every pixel checked (6,141,647 active words, no error), the hub paused its partner 25 times, no frame was dropped at the RX FIFO or the queue limit, every frame of link 1 was delivered (3,199 down), and all 72 credits were back 25.1 ms after the traffic stopped. A 1080p line is 2,200 words, below the 4,016 at which the merger's quiet run starts, so the pieces of a long gap do not occur there.

## recover

```
recovery link 0: serializer lock lost at 65018.898 us for 20000.0 us; after its return, resync 0.2 us, first frame down 28.7 us, up 57.5 us; recovered after 57.5 us, bound 16666.7 us
recovery link 2: camera clock lost at 61003.000 us for 40000.0 us; after its return, resync 1037.2 us, first frame down 1117.0 us, up 1195.0 us; recovered after 1195.0 us, bound 33333.3 us
PASS ser_lock flushes link 0: link 0  resynced        ; link 1 no resync        ; link 2 has events of its own; awaited up to 16667 us
PASS cam_stop flushes link 2: link 0 has events of its own; link 1 no resync        ; link 2  resynced        ; awaited up to 33333 us
```

The recovery times are the same as in `runs/long-03.md`, and only the links with events resynced. Every active pixel and camera word was checked on every link through both outages (4,963,488 to 4,963,562 active display words a link, 0 errors; camera 2 restarted once, at the same 13 clk_cam delay). Downstream one frame of link 0 was counted lost at the flush; upstream link 0 lost one frame to the flush and link 2 one frame, which the module counted among 16 lost at the flush, inside the top-level allowance of `doc/verification.rst`. All 72 credits were back 13.2 ms after the traffic stopped.

## Not run or not checked

- The long cases have no display without line starts; the pieces are run only in the smoke scenarios and the fragmenter bench.
