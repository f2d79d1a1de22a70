# Full-length runs 4: recovery from outages longer than a frame

`make top-long` with the binary built from the tree at commit ebeb589 (Verilator, long 720p60 and 800p30 rasters, the four cases of `tests/cases/top/long/` side by side on a machine shared with place-and-route runs, each case about two hours of one core). The RTL has changed since in the display receiver's line-start search, the supervisors' bus flops and the register router (commits up to 5c783a2), so these results are not of the last RTL. A merge of testbench files landed in the tree while the binary was being built; it changed no RTL.

| Case | Traffic | Result |
|---|---|---|
| recover | link 2's camera clock stopped for 40 ms (1.2 camera frames) from 1 ms into traffic; link 0's serializer lock lost mid-fragment for 20 ms (1.2 display frames) from 5 ms, the two overlapping; 45 ms of traffic at the default loads, drain with the far end's sender included | PASS, 54 checks |
| R1 | 1045-byte frames down at line rate, mixed upstream at 0.12 of line rate, 40 ms, 20 ms drain | PASS, 56 checks |
| R1_min64 | 64-byte frames down at line rate, 71-byte frames up at 0.12, 40 ms, 20 ms drain | PASS, 56 checks |
| mode_1080 | display 1 switched to 1080p30 5 ms into 45 ms of traffic at 0.5 of line rate, 25 ms drain | PASS, 50 checks |

## R1 and R1_min64

Measured over 35 ms of traffic, after the first 5 ms.

| Case | Link | Down Mb/s (bar 300) | Up Mb/s (bar 80) |
|---|---|---|---|
| R1 | 0 / 1 / 2 | 381.9 / 381.7 / 381.9 | 117.1 / 116.9 / 117.2 |
| R1_min64 | 0 / 1 / 2 | 358.3 / 358.2 / 357.7 | 93.9 / 96.0 / 95.3 |

The figures are within 1 Mb/s of `runs/long-02.md` (commit c4560d0). No frame was dropped at the RX FIFO or the queue limit on any link, every frame in both directions was delivered intact, in order and once (2,410 frames down and 912 up on link 0 in R1; 29,356 down and 6,536 up in R1_min64), the partner's pause never ran out (429 and 286 XOFF frames on link 0), every active pixel was checked (5,076,830 words a link), and all 72 credits were back 20.1 ms after the traffic stopped.

## mode_1080

The case that failed its drain in `runs/long-02.md` passes with the 25 ms drain. Link 1 carried 1080p30 from 5 ms on with every pixel checked (6,141,647 active words, no error), the hub paused its partner 25 times, no frame was dropped at the RX FIFO or the queue limit, every frame of link 1 was delivered (3,199 down), and all 72 credits were back 25.1 ms after the traffic stopped.

## recover

Each link recovered well inside its bound, counted from the moment its cause went away, and only the link with the event resynced:

```
recovery link 0: serializer lock lost at 65018.898 us for 20000.0 us; after its return, resync 0.2 us, first frame down 28.7 us, up 57.5 us; recovered after 57.5 us, bound 16666.7 us
recovery link 2: camera clock lost at 61003.000 us for 40000.0 us; after its return, resync 1037.2 us, first frame down 1117.0 us, up 1195.0 us; recovered after 1195.0 us, bound 33333.3 us
PASS ser_lock flushes link 0: link 0  resynced        ; link 1 no resync        ; link 2 has events of its own; awaited up to 16667 us
PASS cam_stop flushes link 2: link 0 has events of its own; link 1 no resync        ; link 2  resynced        ; awaited up to 33333 us
```

A link counts as recovered once its far end has resynced after the cause and a frame has then been delivered in each direction. The serializer lock is bounded by one display frame and the camera clock by one camera frame, because recovery is counted from the return of the video that the cause belongs to (`doc/verification.rst`, "Recovery bounds").

Every active pixel and camera word was checked on every link, through both outages (4,963,488 to 4,963,562 active display words a link, 0 errors; camera 2 restarted once after its clock came back, at the same 13 clk_cam delay). Downstream, every frame of every link was delivered intact, in order and once, except one frame on link 0, which the hub counted lost at the flush. Upstream, link 0 lost one frame to the flush (counted by the reassembler) and link 2 one frame, which the module counted among 16 lost at the flush after the camera clock stop. The top-level allowance of `doc/verification.rst` covers the 15 frames that the module counted although the hub had delivered them before the pclk_cam reset. All 72 credits were back on both sides of every link 13.2 ms after the traffic stopped.

## Not run or not checked

- No full-length case was run on the last RTL (5c783a2).
