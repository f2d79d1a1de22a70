# Tunnel model: throughput and loss runs

These runs measure the C++ tunnel model (`cmodel/`, described in `doc/cmodel.rst`) against the 300 Mb/s downstream and 80 Mb/s upstream bars, with the 72-credit window of the specification and with the 48-credit window it replaced. All figures are Ethernet frame bits (destination address through FCS) delivered at the far end per second, averaged over one whole camera frame (33.33 ms, two 720p60 frames) after 5 ms of warm-up. Both directions run saturated in every sweep point: each source offers back-to-back frames at 1 Gb/s and is held off only by XOFF with a 26 us reaction.

## Commands

```
make -f mk/cmodel.mk cmodel
make -f mk/cmodel.mk cmodel-test
make -f mk/cmodel.mk model-runs MODEL_JOBS=14
```

`model-runs` runs, in order:

```
tunnelsim sweep --sizes 64:1522:1 --phases 2x1 --window 72 --out build/cmodel/runs/w72_sizes.csv
tunnelsim sweep --pattern <6 worst sizes each way>,mix,imix,express --phases 8x8 --window 72 --out build/cmodel/runs/w72_worst.csv
tunnelsim sweep --pattern <64 to 1520 step 8, 1522, 961 to 1021 step 4, 1025 to 1088> --phases 2x1 --window 48 --out build/cmodel/runs/w48_sizes.csv
tunnelsim sweep --pattern <4 worst sizes each way>,1045,mix --phases 8x8 --window 48 --out build/cmodel/runs/w48_worst.csv
tunnelsim scenario all > build/cmodel/runs/scenarios.txt
python3 cmodel/tools/summarize_runs.py build/cmodel/runs > build/cmodel/runs/summary.txt
```

The figures below come from these commands, run one by one on a 15-core machine that was also running other jobs. The 72-credit size sweep (2918 runs) took about 4 minutes with 12 jobs, and each of the other sweeps about 2 minutes. `summarize_runs.py` exits non-zero if any 72-credit run misses a bar, any run fails the loss check, any scenario fails, or a file is missing or has an unparsed line.

## Raster phases

The offset of the camera raster against the display raster is swept in units of 1/14 clk_pix. Because a camera frame is exactly two display frames, offsets within one display frame (17,325,000 units) give every combined pattern. Each run measures a whole camera frame, in which the camera line start passes all 14 positions that it takes against the display lines (25 display lines to 14 camera lines), 60 times each. What is left free is the sub-line phase, whose period is 1650 units (117.9 clk_pix), and which camera lines meet the display's vertical blanking.

- `VxF` phases place the camera frame start at V display lines spread over the frame (0, 750/V, ...) and at F sub-line steps of 1650/F units.
- `2x1` (lines 0 and 375) is used for every frame size, and `8x8` (64 phases, lines 93 apart and steps of 206 units) for the worst sizes and the mixes.
- Not every integer offset is run. At 72 credits the two phases of the size sweep agree within 0.3 Mb/s, and the 64 phases of the worst sizes spread by less than 1 Mb/s, because the credit loop does not limit the rate.

## Results with the 72-credit window

| Case | Downstream (Mb/s) | Upstream (Mb/s) | Phases |
|---|---|---|---|
| Worst size downstream, 64 bytes | 355.9 to 356.7 | 105.5 to 106.6 | 64 |
| Worst size upstream, 71 bytes | 364.5 | 97.5 to 99.6 | 64 |
| 1045 bytes | 385.0 | 114.4 | 2 |
| 1522 bytes | 384.3 | 115.4 | 2 |
| 1522/200 alternating | 381.0 to 381.9 | 114.5 to 114.9 | 64 |
| IMIX 7:4:1 of 64, 594, 1518 | 380.4 to 381.1 | 113.7 to 114.3 | 64 |
| Express 64 with bulk 1522 | 379.2 to 380.8 | 114.0 to 114.8 | 64 |

Both bars are met for the worst size and phase: 355.9 Mb/s downstream (offset 2148506, 18.6% over 300) and 97.5 Mb/s upstream (offset 1443, 21.9% over 80). The downstream worst is the packing of 64-byte frames into fragments, not the credit loop. Upstream, frames of 67 to about 80 bytes are worst, because each needs a second fragment with its own 4-word header.

```
w72_sizes: 2918 runs, 0 failed the loss check
w72_worst: 704 runs, 0 failed the loss check
W=72 worst downstream 355.9 Mb/s (64 bytes, phase 9, offset 2148506)
W=72 worst upstream 97.5 Mb/s (71 bytes, phase 7, offset 1443)
bar downstream 300 Mb/s at W=72: met
bar upstream 80 Mb/s at W=72: met
```

## Results with the 48-credit window

| Case | Downstream (Mb/s) | Worse display frame (Mb/s) | Phases |
|---|---|---|---|
| 1522/200 alternating | 276.9 to 282.3 | 275.2 | 64 |
| 1078 to 1084 bytes (17 credits) | 304.3 to 321.3 | 300.6 | 64 each |
| 1045 bytes (17 credits) | 315.5 to 326.0 | 311.0 | 64 |
| 72 bytes | 346.3 to 350.2 | 345.8 | 64 |

The 48-credit window misses the 300 Mb/s bar with the 1522/200 mix at every phase, which is the reason for 72. The specification's other case, 1045-byte frames at 274 to 278 Mb/s, is not reproduced. In the model the credit for such a frame waits for a camera gap for a time that varies from frame to frame, and the third frame is held up only when that wait exceeds about 14 us. The 274 Mb/s figure matches a loop that waits the full 30.8 us every time. We have not found a phase where the model locks into that case. Frames of 1078 to 1084 bytes come within 1 Mb/s of the bar in the worse of the two display frames.

## Scenarios

Each scenario ends by stopping the sources, draining every queue and buffer and checking per class that sent frames equal delivered frames plus counted drops, with nothing corrupt, repeated or reordered.

| Scenario | Outcome |
|---|---|
| Gigabit bursts of 100 frames, 300 Mb/s down and 80 Mb/s up on average, 300 ms | 293.5 and 78.2 Mb/s of frame bits delivered, peak queue 130 cells, no frame lost |
| 720p60 to 1080p30 at 60 ms and back at 260 ms, 310 Mb/s offered | 223.8 Mb/s at 1080p30, peak queue 1926 cells, pause engaged, no frame lost |
| Bit error rate 1e-7 on every tunnel word both ways, 500 ms | 33 and 11 errors, 10 and 2 header errors, 50 frames dropped and counted, 381.8 and 114.3 Mb/s |
| Bit error rate 1e-5, 500 ms | 2187 and 632 errors, every broken frame dropped and counted, 336.8 and 98.3 Mb/s |
| Link broken inside a first fragment both ways, 2 ms | back in RUN 20 us after the lock returned, at most one frame per class and direction counted as flushed |
| Camera clock stopped for 3 ms | back in RUN 35 us after the clock returned |
| Hub port paused 33.55 ms (pause_time 0xFFFF), lock lost 12 ms into it for 2 ms | 69 credits held, resync inside the pause, no overrun, held frames returned as a count |
| The same at the module port | 70 credits held, no overrun |
| Lost EOF of the last bulk frame, express flowing | credits back within the probe time |
| Three credit messages lost after a flush with 72 credits held | credits back to 72 through the cumulative count |
| Restart of the hub's tunnel state alone, and of the module's | back in RUN in 6 to 41 us, one frame per class counted |

## Fixes found by these runs

The first 48-credit run at offset 5000000 stopped delivering at about 20 ms and failed to drain. The module had retired frames 254 and 255 in one credit message, and the hub read 255 as "no frame" and released nothing, so two 17-credit frames held the window and no third could be admitted. The probe could not help, because the module had already retired both frames and only a credit message releases them at the hub. We now treat 255 as an ordinary frame number, the frame before 0, as the Murphi model does.

| 1045 bytes, 48 credits, offset 5000000 | Before | After |
|---|---|---|
| Downstream | 143.7 Mb/s, link stalled at 20 ms | 322.5 Mb/s |
| Loss check | failed, one frame undelivered and uncounted | passed |

The restart runs first found three accounting faults, all in the model rather than the protocol: the module sent flush requests with the epoch it had before the reset, the hub reset its receiver numbering a second time on leaving LEARN, and a first fragment cut by a reset or lock loss went uncounted. The mode-change run first reported 340 Mb/s at 1080p30, because the measurement window kept bits counted before it was set.

## Not run or not checked

- Every frame size was run at two phases only, and the worst sizes and the mixes at 64. The 48-credit sweep steps by 8 bytes outside 961 to 1088.
- SRAM arbitration, crossing latencies and detection delays are not modelled (see `doc/cmodel.rst`), so the figures hold for the protocol and the rasters, not for the RTL's exact timing.
- Bursts on all three links were not run together. The links share nothing in the model except the SRAM read share, which is fixed at the 570 Mb/s it has when all three displays blank together, so one link's figures stand for each.
- A frame whose every fragment is lost on the wire just before a flush is counted by neither end. No scenario here produces one, and the bit-error runs have no flush.
- The four sweeps ran on a build from before the last fixes to the flush and reset accounting. Those paths do not run in a sweep, which has no flush, and the scenarios were rerun on the final build.
- None of these figures come from the RTL. The full-length top-level run at the worst size is still to be done.

## Rerun after the Murphi model's protocol changes

The hub now sends idle words only in LEARN, and a module without state sends flush requests with its reset epoch and learns the hub's epoch from any valid header without adopting a request directly. After that change `make cmodel-test` gave 15 passed, 0 failed, and `build/cmodel/tunnelsim scenario all` gave "scenarios: 15 run, 0 failed", on the commit that made the change. The throughput sweeps were not rerun: they contain no restart, so the change does not reach them.

## Rerun after the pieces of a long gap

The model now cuts a downstream gap without line starts into pieces of 4,096 words, sends the request of a new epoch in the first free slot once its grant has arrived, and ends a downstream discard after 40 idle words in a row (commit f5ce177). `make -f mk/cmodel.mk model-runs MODEL_JOBS=14` at commit f99f08b, 1 minute 54 seconds, gave the same summary as above to the last digit (355.9 Mb/s downstream at 64 bytes, 97.5 Mb/s upstream at 71 bytes, the mix at 381.0 and 114.5, the 48-credit window at 276.9), and "scenarios: 16 run, 0 failed". The sweeps have rasters with line starts, so the pieces never occur in them.
