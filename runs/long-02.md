# Full-length runs 3: both directions with a partner that obeys PAUSE

`make top-long` at commit c4560d0 (Verilator, long 720p60 and 800p30 rasters, the four cases of `tests/cases/top/long/` side by side). This is the first full-length run with the reassembler and the MAC transmitter in the top, so upstream frames leave on the RGMII transmit pins and the partner obeys the hub's PAUSE within 1,024 bit times. Every case starts after a 60 ms settle, and every active pixel, sync and camera word is checked in all of them.

| Case | Traffic | Result |
|---|---|---|
| R1 | 1045-byte frames down at line rate (the review's case), mixed upstream at 0.12 of line rate, 40 ms, 20 ms drain | PASS, 56 checks |
| R1_min64 | 64-byte frames down at line rate (the model's worst size), 71-byte frames up (the model's worst upstream size) at 0.12, 40 ms, 20 ms drain | PASS, 56 checks |
| mode_1080 | display 1 switched to 1080p30 5 ms into 45 ms of traffic at 0.5 of line rate, 2 ms drain | FAIL, 6 of 50 checks (drain) |
| recover | serializer lock lost on link 0 mid-fragment for 20 us, camera 2 stopped for 30 us, recovery measured | FAIL, 2 of 51 checks (upstream accounting) |

## Rates

Measured over 35 ms of traffic, after the first 5 ms.

| Case | Link | Down Mb/s (bar 300) | Up Mb/s (bar 80) |
|---|---|---|---|
| R1 | 0 / 1 / 2 | 382.9 / 382.6 / 382.9 | 117.1 / 116.9 / 117.2 |
| R1_min64 | 0 / 1 / 2 | 358.4 / 358.3 / 357.6 | 93.9 / 96.1 / 95.3 |

The downstream figures match run 2 of `runs/long-01.md` (383.4 and 364.4 Mb/s without PAUSE). The 64-byte case is about 6 Mb/s lower, because the partner now stops at XOFF and the queue runs empty now and then. The upstream 71-byte figure is within 2 to 4 Mb/s of the C++ model's 97.5 Mb/s at the worst phase.

## R1 and R1_min64

Both pass every check. The partner was paused 425 or 426 times a link in R1 and its pause never ran out. No frame was dropped at the RX FIFO or the queue limit, every frame in both directions was delivered intact, in order and once (2,403 to 2,405 frames down and 912 to 920 up a link in R1), and the accounting and credit checks pass: all 72 credits were back on both sides 20.1 ms after the traffic stopped. In run 2 the 1045-byte case still held about 400 frames a link after its 2 ms drain, because there was no PAUSE. The MAC transmit counters match the pins exactly.

## mode_1080

The change itself works. Link 1 carried 1080p30 from 5 ms on with every pixel checked (4,769,791 active words, no error) and the same 48 clk_pix delay, the hub paused its partner 25 times, and no frame was lost to the RX FIFO or the queue limit on any link. Upstream passed in full.

The six failures are the downstream accounting and credit checks of the three links: 0.5 of line rate is more than even 720p60 carries, so every queue stood near XOFF when the traffic stopped, and 1,073 to 1,560 cells were still queued when the 2 ms drain ended. The frames are not lost, only still queued. The case now drains for 25 ms (commit after this run), which is not yet run.

## recover

Both links recover well inside one video frame (16.7 ms at 720p60), measured from the cause going away to the next frame delivered on the link:

```
recovery link 0: cause gone at 65038.898 us, frames again after 46.1 us; bound 16700 us
recovery link 2: cause gone at 66033.000 us, frames again after 1030.3 us; bound 16700 us
```

Only the affected link resynced in each event, only camera 2 restarted, and every pixel and camera word passed on all three links (5.9 million active display words and 5.7 million camera words a link, no error). Every frame delivered was intact, in order and once, all credits came back, and downstream the one frame of link 0 that the lock loss cut is counted by the hub as lost at the flush.

The two failures are the upstream accounting of links 0 and 2: the module counted 57 and 72 frames as lost at the flush while all but one were delivered. This is the double epoch event that the top-level smoke scenarios found after this binary was built (the epoch and its generation bit crossed in two words, so the reassembler named no frame seen). It was fixed in commit 1aff0e3, after which R3 and R10, which carry the same events on the short raster, pass their upstream accounting. The long case has not been run again on the fix.

## Not run or unchecked

- The 25 ms drain of mode_1080, and recover on the upstream accounting fix, are not in this record. The long binary is from commit c4560d0, before the queue manager's header check and flop-only FIFO write port, the upstream accounting fixes (one cdc_bus word for the epoch and its generation bit, the reassembler's last-seen table) and the MAC transmitter's release and class-choice changes. The smoke scenarios and CI cover those later commits, the long runs do not.
- The runs carry no clk_pix, clk_q or clk_eth reset and no lock loss, apart from the recovery case.
