# vireo-tun

vireo-tun is the SystemVerilog image of a cabin-display hub on an LFE5U-85F, speed grade 8, in CABGA756. The hub joins a head-unit SoC to three rear-seat links. Each link's gigabit Ethernet is carried in the blanking of live video: downstream in the display raster (720p60, 74.25 MHz) and upstream in the camera raster (800p30, 41.58 MHz). Video passes with a constant delay, and frames are queued in a 1M x 36 synchronous SRAM.

The specification is in `doc/` (start with `doc/spec.rst`, the tunnel format in `doc/tunnel.rst`, ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`).

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It checks the tools, lints the whole design, runs every unit testbench, checks the pin plan and its bad-input cases, tests the post-route crossing check on small designs, runs the C++ tunnel model's tests and the top-level smoke scenarios (their failing checks must all be listed in `tests/cases/top/known_misses.txt`, which is empty now), synthesizes the whole design, packs it with the generated LPF, checks that every clocked pin register is packed into its I/O cell, and runs the planted-fault table. Tools: Yosys (with read_slang), nextpnr-ecp5, ecppack, Verilator 5, Icarus 13, g++, Python 3. `.ci/run` installs what Debian provides and uses the FPGA tools of the machine image.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi models (rumur) and the planted protocol bugs |
| `make model-runs` | the C++ model's throughput and loss sweeps (runs/model-throughput.md) |
| `make full` | place and route on seeds 1 to 4 with the crossing check, summary, bitstream of seed 1 and placement picture; passes only when seed 1 and one other seed meet every clock |
| `make top-long` | the full-length 720p60 runs (`tests/cases/top/long/`), about two hours each, run side by side |
| `make top-fourstate`, `make top-coverage` | the Icarus reset run with its planted X and Z, and line coverage of the RTL over the smoke scenarios |
| `make pins` | regenerate `constraints/hub.lpf` and the tables of `doc/pins.rst` from the Trellis database |

`build/` holds every product. It can be a link to a cache folder, and each stage is redone when the content of its inputs changes.

## Status

Each figure below names the run record in `runs/` or the make target and commit that produced it. The RTL was last changed at commit 5c604f5, a comment in the top level; its last change of logic is b4738e0 (the MAC transmitter's class choice from the previous edge). Figures from earlier commits say so.

### Met

- Specification of every unit with its ports, the clock and reset plans, every clock crossing with its bound, the tunnel format to the bit, the queue manager, the reassembler (`doc/reassembler.rst`), the MAC transmitter with PAUSE (`doc/mac_tx.rst`), the register map, the external interface budgets (`doc/io_timing.rst`) and the recomputed budgets (`doc/`). Every document cites only the project's own documents.
- The upstream specification was reviewed before its RTL was written. The review's five faults (grant taken before the reassembler saw the new epoch, held frames lost by a reassembler reset outside RUN, a commit in the epoch-change cycle, the resync request's last-seen numbers, three unlisted crossings) are rows R20 to R24 of `doc/design_review.rst`, each fixed in the specification. The faults found by reading the landed design are rows R25 to R29.
- Both Murphi models pass: the tunnel protocol (2,090,028 states downstream with two classes, 2,151,586 upstream, six planted bugs each reported) and the queue manager's descriptor pipeline (618,354 states, six planted bugs each reported). `make model`, not run again since the changes recorded here; the resync bodies' last-seen numbers and the queue manager's header check are not in the models.
- The bit-exact C++ model of both tunnel ends meets both bars with the 72-credit window: 355.9 Mb/s downstream (64-byte frames) and 97.5 Mb/s upstream (71-byte frames) at the worst size and raster phase (`runs/model-throughput.md`). It now also counts frames lost at a flush at the sender (16 tests and 19 planted model faults, `make cmodel-test`).
- The pin plan is generated from the Trellis database, uses 294 of 365 pins, and its check rejects 44 bad inputs (`doc/pins.rst`, `constraints/hub.lpf`). Every clocked pin register is in its I/O cell: the 36 SRAM DQ pins with their output, tristate and input registers, the 42 deserializer inputs, the 15 RGMII inputs (IDDRX1F behind a 39-tap delay cell) and 116 ODDRX1F outputs (`make io-cells`, in CI).
- Built and integrated in the top on all three links, each with its own bench and planted faults: display receivers and aligner, RGMII receivers, queue manager with its RX input stages and the SRAM pins in I/O cells, fragmenter and merger with the hub link controller, separator, reassembler, MAC transmitter with PAUSE sent and honoured, camera capture and transmitters, link supervisors, the SPI register bus with a register block in every domain, and the clock-crossing library. The reassembler's and the MAC transmitter's benches were written from their specifications by engineers who did not write the RTL (16 cases and 10 planted faults; 9 cases and 12 planted faults).
- Top-level smoke scenarios (`make top-smoke` at commit ea2acc7, 17 scenarios and 20 selftests): frames cross both directions on all three links, intact, in order and counted. Downstream and upstream accounting is exact in every scenario without a reset (every frame the hub accepted is delivered, or counted dropped at the receiver, or counted lost at the flush by its sender), video leaves every serializer port exactly 48 clk_pix after the display pins on every line and through every event, and every camera start lies in the delay window of `doc/camera_path.rst`. The RGMII partner obeys PAUSE within 1,024 bit times, R8 sees no RX FIFO drop, R4 returns frames held in the reassembler across the flush as the held count, R7 retires a bulk frame whose EOF was lost while express flows, and `header_corruption` leaves every cell free after a corrupted SRAM header. `tests/cases/top/known_misses.txt` has no entry.
- Full-length runs at 720p60 with a partner that obeys PAUSE (`runs/long-02.md`, commit c4560d0): with 1045-byte frames at line rate (the review's case) the links carry 382.6 to 382.9 Mb/s down and 116.9 to 117.2 Mb/s up, and with 64-byte frames down and 71-byte frames up (the model's worst sizes) 357.6 to 358.4 Mb/s down and 93.9 to 96.1 Mb/s up, on every link over 35 ms. No frame is dropped at the RX FIFO or the queue limit, every frame in both directions is delivered intact, in order and once, every active pixel, sync and camera word is checked, and the accounting and credit checks pass after a 20 ms drain. In the mode change to 1080p30 on link 1 the hub pauses its partner, no frame is lost to overrun and every pixel keeps its 48 clk_pix delay. After a serializer lock lost mid-fragment on link 0 and a stopped camera clock on link 2, the links carry frames again 46.1 us and 1.03 ms after the cause goes away, inside one video frame, with only the affected link resynced and every pixel checked.
- Line coverage of the RTL that the top instantiates, over the smoke scenarios (`make top-coverage`, commit 51f0fd8): 93.9% (3,219 of 3,427 lines), above the 90% bar.
- The four-state run in Icarus (`make top-fourstate`, commit 51f0fd8) passes: no control output of the top, the RGMII TX_CTL pins that the MAC transmitter now drives among them, is X or Z after reset, and a planted X and a planted Z are each rejected.
- Out of context, a third faster than their clocks: the MAC transmitter reaches 257.2 MHz on clk_eth (target 167; placed before its release and class-choice changes), the frame FIFO's read side 173.9 to 198.3 MHz (target 167), the reassembler's clk_eth 173.3 to 195.3 MHz (target 167) and its pclk_cam 60.4 to 67.0 MHz (target 56), with two and with three classes, seeds 1 to 4.
- CI (`bash .ci/run` in a clean clone with an empty HOME) passed at commit ba80863 in 20 minutes 54 seconds on this machine, with a full-device run in progress beside it (and at 7b5dfc7 in 19 minutes 29 seconds). Later commits change only the README and run records.

### Open

- Full-device timing (`runs/pnr-04.md`, runs 9 to 11 with every unit in, run 11 at commit ba80863): 45,007 LUT4 (CCU2C counted as two), 27,445 flip-flops and 69 EBR. No seed meets every clock: clk_eth 99.5 to 108.3 MHz against 125, clk_pix 69.1 to 74.0 against 74.25, clk_q 77.5 to 83.9 against 83.33 (seed 1 meets it), and rxc misses on three seeds. Every failing path is more than three quarters routing. The bitstream of seed 1 packs, and the post-route crossing check passes on every seed (1,697 paths). The release rule (seed 1 and one other seed) is not met. The next fixes are listed in the record.
- Full-length checks that fail (`runs/long-02.md`): `mode_1080` fails its downstream accounting and credit checks only because its 2 ms drain left 1,073 to 1,560 cells queued on each link (the queues stood at XOFF; the case now drains 25 ms, not yet run), and `recover` fails its upstream accounting on links 0 and 2 because the long binary predates the fix of the double epoch event (commit 1aff0e3); the short R3 and R10 pass it on the fix, and the long case has not been run again.
- Not run or not checked: hold timing (nextpnr's ECP5 model gives clock nets no delay), and the smoke test on the synthesized netlist.
- Later change (a third class): the reassembler elaborates and synthesizes with three classes and 96 credits (13 EBR, inside the 13 allowed), but separator and reassembler take 6,349 LUTs against the 5,280 allowed, and the frame word format carries one class bit. The rest of the hub (fragmenter, queue manager, MAC) is not changed for a third class.

### Unit resources against the estimates

Each unit synthesized and placed out of context, per instance (TRELLIS_COMB after nextpnr where the unit's note gives it, otherwise Yosys LUT4). They are estimates, and the figures are as they came.

| Unit | LUTs | Estimate | EBR | Estimate | Note |
|---|---|---|---|---|---|
| RGMII MAC receiver and transmitter | 1,789 | 2,000 | 4 | 4 | `doc/mac_tx.rst` |
| Queue manager and SRAM controller | 4,880 | 5,000 | 9 | 14 | `doc/queue_manager.rst` |
| Fragmenter and video merger | 3,752 (LUT4) | 3,600 | 6 | 6 | `doc/fragmenter.rst` |
| Separator and reassembler, two classes | 4,846 | 4,800 | 9 | 12 | `doc/reassembler.rst` |
| Separator and reassembler, three classes | 6,349 | 5,280 | 13 | 13 | later change |
| Camera transmitter (the capture stage is not counted) | 340 | 1,600 | 0 | 4 | `doc/camera_path.rst` |
| Link supervisor | 560 | 600 | 0 | 1 | `doc/supervisor.rst` |
| Register bus and blocks | about 4,000 | 2,400 | 0 | 2 | `doc/register_bus.rst` |

The whole design synthesizes to 32,927 LUT4 and 6,040 CCU2C (45,007 LUT4 with CCU2C counted as two) and 69 DP16KD (runs 10 and 11). The display receivers and the aligner are given in `doc/display_rx.rst`.

### Known issues

Each of these is a missed target, a failing check or a weakness found by a bench, a model, a review or by reasoning.

- Release timing rule not met, as above.
- The fragmenter takes 3,752 LUT4 against its 3,600, so `frag-synth` fails its budget check, and it reaches only 103.9 to 108.9 MHz out of context, short of the 115 MHz that the full device would need. Separator and reassembler take 4,846 LUTs against their 4,800 with two classes.
- The register bus and its blocks take about 4,000 LUTs against the 2,400 of the budget, most of it the selection of about 2,600 counter and field bits. The bus alone reaches 152.7 MHz out of context against its 167 MHz target.
- The first read of a camera-domain register after that domain's reset answers BUSY at some phases, because the register router's answer is registered; the host reads again (`doc/register_bus.rst`).
- Every SRAM, RGMII, serializer, deserializer and board figure in `doc/io_timing.rst` is assumed, and the data-sheet figures for a DDR input clocked from a PCLK pin were not typed in from the data sheet. The SRAM turnarounds keep 0.54 and 0.67 ns of margin with the assumed part, and the clk_q to clk_sram crossing into the OE_N gearbox is not timed by nextpnr or by the crossing check.
- After a reset of pclk_cam_n (also while a camera clock is stopped) the reassembler names `next_frame - 1` of the epoch it joined, so the module can count as lost at the flush a frame that the hub delivered before the reset. The top-level accounting allows this excess only on such a link, bounded by the frames delivered since the module's last resync. After two flushes in a row with a lost acknowledge, or a sender reset, frames lost at the first flush are counted by neither end (`doc/tunnel.rst`).
- A restart of a class FIFO that the MAC transmitter sees in the cycle after it loaded a frame's last byte counts that frame as lost to the restart although it was sent, and a clk_eth reset in the half cycle after a release cuts a released frame at the pins (`doc/mac_tx.rst`). Both windows are one clk_eth cycle or less.
- A clk_eth reset forgets a PAUSE that the partner sent, so data can resume before the partner's pause time is over.
- The queue manager drops a frame with a bad header by walking its cells, up to 512 SRAM reads, and a header whose parity error persists still stalls its queue. A corruption that keeps the identity bits and the cell count passes the check with a wrong length (the far end's FCS check then drops the frame). The Murphi model of the descriptor pipeline does not cover the header check or the registered stop.
- The camera delay wrap at the 3|4 phase bin is a single picosecond in simulation. The aperture of the real sampling flop is not exercised, and in the routed design the window shifts by the phase measurement's own offset.
- The next-pointer table takes 7 EBRs where the plan has 6, because the 6-block split missed timing. The supervisor uses 560 of its 600 LUTs.
- The C++ model gives 315.5 to 326.0 Mb/s for 1045-byte frames with a 48-credit window, not the 274 to 278 Mb/s of the review's case. The 1522/200 mix still misses the bar at 276.9 Mb/s, which is why the window is 72.
- The Murphi tunnel model checks data in one direction per run, with one class upstream, and both runs take more than half of their five-minute limit.
- Primitive behaviours that are assumptions of our simulation models (PHASESEL coding, the 7:1 bit order, the DELAYF and DELAYG taps, the BB buffer) are listed in `doc/sim_models.rst`.
