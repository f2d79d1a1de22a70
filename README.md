# vireo-tun

vireo-tun is the SystemVerilog image of a cabin-display hub on an LFE5U-85F, speed grade 8, in CABGA756. The hub joins a head-unit SoC to three rear-seat links. Each link's gigabit Ethernet is carried in the blanking of live video: downstream in the display raster (720p60, 74.25 MHz) and upstream in the camera raster (800p30, 41.58 MHz). Video passes with a constant delay, and frames are queued in a 1M x 36 synchronous SRAM.

The specification is in `doc/` (start with `doc/spec.rst`, the tunnel format in `doc/tunnel.rst`, ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`).

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make test
```

It checks the tools, lints the whole design, runs every unit testbench, checks the pin plan and its bad-input cases, tests the post-route crossing and hold checks on small designs, runs the C++ tunnel model's tests and the top-level smoke scenarios (their failing checks must all be listed in `tests/cases/top/known_misses.txt`, which lists one finding under known issues; the reassembler bench has its own list in `tests/cases/reasm/known_misses.txt`), synthesizes the whole design, packs it with the generated LPF, checks that every clocked pin register is packed into its I/O cell, and runs the planted-fault table. Tools: Yosys (with read_slang), nextpnr-ecp5, ecppack, Verilator 5, Icarus 13, g++, Python 3. `.ci/run` installs what Debian provides and uses the FPGA tools of the machine image.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi models (rumur, Debian's package `rumur`), the descriptor-pipeline model with header faults, and the planted protocol bugs |
| `make model-runs` | the C++ model's throughput and loss sweeps (runs/model-throughput.md) |
| `make full` | place and route on seeds 1 to 4 with the global routing script, the crossing, hold and region checks, summary, bitstream of seed 1 and placement picture; passes only when seed 1 and one other seed meet every clock. `FLOORPLAN=on` places with the regions of `doc/floorplan.rst` |
| `make top-long` | the full-length 720p60 runs (`tests/cases/top/long/`), about two hours each, run side by side |
| `make top-fourstate`, `make top-coverage` | the Icarus reset run with its planted X and Z, and line coverage of the RTL over the smoke scenarios (fails below 90%) |
| `make top-netlist` | the smoke scenarios R12 and reset_clk_cam on the netlist that Yosys writes (14 minutes from a clean build on a quiet machine, about 50 on a loaded one) |
| `make floorplan-test`, `make globals-test` | the region check and the global routing script on small designs, with their bad inputs (2.6 minutes together in `runs/release-01.md`) |
| `make release` | a new record in `build/release`: the commit, the steps of `make release-runs` below, and a summary in `build/release/summary.md`; fails when a step failed or the checkout had uncommitted changes |
| `make release-runs` | every step of the release into `build/release` without the summary (`make test` first, then `full`, `top-long`, `top-coverage`, `top-fourstate`, `top-netlist`, `model` and `flow-checks` side by side); fails when a step failed |
| `make release-STEP` | one of those steps alone, for example `make release-top-netlist`, its log and exit status in `build/release` |
| `make pins` | regenerate `constraints/hub.lpf` and the tables of `doc/pins.rst` from the Trellis database |

`build/` holds every product. It can be a link to a cache folder, and each stage is redone when the content of its inputs changes.

## Hand-off documents

| Subject | Document |
|---|---|
| Pins and banks | `doc/pins.rst`, `constraints/hub.lpf`, `constraints/ports.csv` |
| Clocks, PLLs, primary and edge networks, resets | `doc/spec.rst` ("Clock plan", "Reset plan") |
| Clock crossings and their bounds | `doc/spec.rst` ("Clock crossings"), `doc/crossings_lib.rst`, `constraints/crossings.csv` |
| Floorplan | `doc/floorplan.rst` |
| Ports and registers | `doc/interface.rst` |
| External I/O timing, hold and I/O-cell crossings | `doc/io_timing.rst` |
| Simulation models of primitives | `doc/sim_models.rst` |

## Status

Each figure below names the run record in `runs/` or the make target and commit that produced it. The RTL was last changed at commit ce583f2 (the reassembler's release count). Figures from earlier commits say so.

### Met

- Specification of every unit with its ports, the clock and reset plans (with the routed clock networks and each reset's sources and release), every clock crossing with its bound, the tunnel format to the bit, the queue manager with its header retries, the reassembler (`doc/reassembler.rst`), the MAC transmitter with PAUSE (`doc/mac_tx.rst`), the register map, the floorplan (`doc/floorplan.rst`) and the external interface budgets (`doc/io_timing.rst`). Every document cites only the project's own documents.
- Review rows R20 to R24 (the upstream specification, read before its RTL), R25 to R29 (the landed design), R30 to R31 (the registered unit boundaries, read by an engineer who did not make them) and R32 to R33 (the pieces of a long downstream gap and the one-sided resets of `cdc_pulse`, read the same way) in `doc/design_review.rst`, each with its fix or decision and its test.
- The protocol models as built pass whole (`make model` in release run 1 at commit d866337, `runs/release-01.md`, 15.7 minutes beside the other release steps; rumur from Debian's package). The tunnel model, with the resync bodies' last-seen numbers and the sender's count of frames lost at a flush, explores 2,090,028 states downstream with two classes (151 s) and 2,151,586 upstream (270 s), and the accounting runs 2,185,590 and 4,132,346 states (37 s and 56 s); all eight planted bugs are reported. The descriptor-pipeline model with the frame cell table and the bounded header retry explores 618,354 states (253 s) and, with header faults, 1,408,391 states (69 s); its three planted bugs are reported. Each run is inside its five-minute limit. `doc/tunnel_model.rst` says what each leaves out.
- The bit-exact C++ model of both tunnel ends meets both bars with the 72-credit window: 355.9 Mb/s downstream (64-byte frames) and 97.5 Mb/s upstream (71-byte frames) at the worst size and raster phase (`runs/model-throughput.md`, rerun with the pieces of a long gap at commit f99f08b). It names the last frame seen after a receiver's own reset by the specification's rule, as the reassembler now does (20 tests and 30 planted model faults, `make cmodel-test`).
- The pin plan is generated from the Trellis database, uses 294 of 365 pins, and its check rejects 44 bad inputs (`doc/pins.rst`, `constraints/hub.lpf`). Every clocked pin register is in its I/O cell: the 36 SRAM DQ pins with their output, tristate and input registers, the 42 deserializer inputs, the 15 RGMII inputs (IDDRX1F behind a 39-tap delay cell) and 131 ODDRX1F outputs, TXD and TX_CTL among them (`make io-cells`, in CI, 248 of 269 pins with I/O-cell registers at commit 9fe5aeb, the RTL of ce583f2).
- Built and integrated in the top on all three links, each with its own bench and planted faults: display receivers and aligner, RGMII receivers, queue manager with its RX input stages and the SRAM pins in I/O cells, fragmenter and merger with the hub link controller, separator, reassembler, MAC transmitter with PAUSE sent and honoured (a received PAUSE is timed in rxc and survives a clk_eth reset), camera capture and transmitters, link supervisors, the SPI register bus with a register block in every domain, and the clock-crossing library. The boundaries that limited the full device now leave a flop and enter a flop: the class FIFO ports of the MAC transmitter, the queue manager's list select and ports, the inputs of every register block, the register bus tree and the supervisors' local bus. The boundaries that still have logic on one side are listed under known issues.
- The downstream tunnel runs on a display without line starts (idle, or stopped with the SoC clock running): the merger cuts the endless gap into pieces of 4,096 words with at least 41 idle words before each boundary, the request of a new epoch goes in the first free slot once its grant has arrived, and a far end that dropped a bad header parses again after 40 idle words (`doc/tunnel.rst`, "Words and gaps"). The C++ model follows the same rules. The fragmenter bench (five new cases, eight planted faults), the model tests (two new tests, eight planted faults) and the top-level scenarios `idle_display_powerup`, `idle_display_lost_request` and `idle_display_header_error` check it; the first two fail on the RTL before the change (link 2 stuck in RESYNC epoch 2 at power-up, no second request after a lost one for 1 ms).
- A reset of either side of a `cdc_pulse` alone no longer gives a false pulse, so a clk_eth reset after a camera restart restarts no camera and a clk_q or clk_eth reset after an SRAM parity error sets no parity interrupt. Every toggle crossing of the hub was checked for the same case (`doc/crossings_lib.rst`). The library bench resets each side alone and both together after odd and even counts (five planted faults), and the top-level scenarios `reset_eth_after_camera_restart`, `reset_q_after_parity_error` and `reset_eth_after_parity_error` fail on the RTL before the change.
- A frame that the MAC transmitter released before a FIFO restart counts as delivered and not as lost to the restart (`doc/reassembler.rst`, "Retire and credits" and "FIFO restart"). Each class keeps a release count in clk_eth without reset, which crosses to pclk_cam_n in Gray code and decides when a retire entry leaves; a restart splits its waiting frames when `wr_in_reset` falls, after the count is final. The top-level scenario `reset_eth_after_delivery` (clk_eth reset 0.5 us after a 1,500-byte frame left the pins, classes 0 and 1) fails on the RTL before the change (frames delivered 5 to 5, lost to a FIFO restart 0 to 1) and passes now, as does its control 4.75 us after the frame; the listed miss of `reset_eth_after_parity_error` (frames counted twice after a clk_eth reset) came from the same defect and is gone. The reassembler bench adds `eth_reset_after_release` (40 resets 0 to 400 clk_eth after a release) and a delivery-time bound for every frame, 18 cases pass and 12 planted faults are caught (commits 525fc44 and 102b7a3). A `release_count` monitor in every RTL scenario checks that released frames not yet accounted never exceed the waiting entries. The other users of the frame FIFO take only space decisions from its release pointer.
- A header whose parity error persists (a stuck SRAM bit) is fetched four times, then its frame is dropped, counted and its cells freed, so the queue goes on. Six queue-manager bench cases and the top-level `stuck_header` scenario, written from the specification by an engineer who did not write the RTL, check it, and 15 planted faults are caught.
- Top-level smoke scenarios (`make top-smoke`, commit 72ac712, 27 scenarios and 24 selftests, 10 min 42 s beside the coverage and netlist runs): frames cross both directions on all three links, intact, in order and counted. Downstream and upstream accounting is exact (every frame the hub accepted is delivered, or counted dropped at the receiver, or counted lost at the flush by its sender) except in the listed misses, video leaves every serializer port exactly 48 clk_pix after the display pins on every line and through every event, and every camera start lies in the delay window of `doc/camera_path.rst`. `overlap_recovery` recovers a serializer lock loss on link 0 and a camera clock stop on link 2 that overlap, with only those links flushed. Two failing checks in one scenario are listed misses (known issues).
- Full-length runs at 720p60 with a partner that obeys PAUSE (release run 1 at commit d866337, the RTL of ce583f2, `runs/release-01.md`): all four cases pass. R1 (1045-byte frames down at line rate) carries 381.5 to 381.9 Mb/s down and 117.1 to 117.3 Mb/s up a link, and R1_min64 (64-byte frames down, 71-byte frames up, the model's worst sizes) 358.1 to 358.3 and 93.9 to 96.1 Mb/s, over 35 ms, each with every frame intact, in order and once, no RX FIFO or queue-limit drop, every pixel checked and all credits back after the drain. `mode_1080` switches display 1 to 1080p30 with the partner paused, no frame lost and every pixel at its 48 clk_pix delay. `recover` stops link 2's camera clock for 1.2 camera frames and loses link 0's serializer lock for 1.2 display frames, overlapping: link 0 recovered 57.5 us and link 2 1,195 us after the cause went away (bounds 16.7 ms and 33.3 ms), only those links resynced, and every pixel was checked.
- The smoke test on the synthesized netlist (`make top-netlist`, commit 72ac712, 12 minutes): R12 and reset_clk_cam pass, and their 44 and 47 check lines are the same as in the RTL run of the same commit once the times and the three `release_count` lines, which need the RTL's hierarchy, are removed. Both pass again in release run 1 (commit d866337, 25 minutes beside the other steps), where the lines were not compared.
- Line coverage of the RTL that the top instantiates, over the smoke scenarios (`make top-coverage`, commit 72ac712, and again in release run 1 at d866337): 94.9% (3,565 of 3,758 lines), above the 90% bar.
- The four-state run in Icarus (`make top-fourstate`, commit ca4e1cf, RTL of ce583f2, and again in release run 1 at d866337) passes: no control output of the top is X or Z after reset, and a planted X and a planted Z are each rejected.
- Every global clock and reset net is routed to every load in the full device (`scripts/globals.py`, `runs/pnr-05.md`, every seed of runs 17 and 18 in `runs/pnr-06.md` and of run 19 in `runs/pnr-07.md`). Every earlier run left seven of them unrouted without a message from nextpnr, so every earlier bitstream was broken.
- Hold: no violation on any seed of run 19 (`runs/pnr-07.md`, 82,256 endpoints on each seed, worst slack 0.016 ns) with an assumed 0.3 ns clock skew, I/O-cell registers included.
- Crossings: the post-route check passes on every seed of run 19 (1,534 paths, 48 of them the release-count Gray bits at up to 1.01 ns against 8.0 ns). It traces a net back through a DCCA to the flop behind it and fails on any driver cell it cannot classify, with bad inputs for both in `tests/cases/crossings`. The TXC gearboxes have no reset, so no crossing lies behind the global resets, and the five crossings that end in I/O cells (clk_q into the SRAM clock and OE_N gearboxes) are bounded in the routed design on every seed, the tightest at 2.93 ns against 7.0 ns (run 19).
- CI (`bash .ci/run` in a clean clone with an empty HOME) passed at commit c1e1ec2 in 18 minutes 31 seconds, after the last makefile change; the commit after it changes only this line.

### Open

- Full-device timing (`runs/pnr-07.md`, run 19 at commit 9fe5aeb, the RTL of ce583f2): 43,714 LUT4 (CCU2C counted as two), 32,804 flip-flops and 69 EBR. No seed meets every clock; seed 4 misses only rgmii2_rxc (123.0 MHz). clk_pix (79.0 to 81.1 MHz), rgmii0_rxc and the camera clocks meet their targets on every seed, clk_eth on seed 4 only (125.2; 119.0 to 122.2 on the others), clk_q on seeds 3 and 4 (83.4 and 86.8; 78.4 and 80.7 on the others), rgmii1_rxc on seeds 2 to 4 (118.0 on seed 1) and rgmii2_rxc on seeds 1 and 2 (122.0 and 123.0 on the others). The remaining paths are inside each link's MAC receiver, between the queue manager's RX input stages of different links, and in the MAC transmitter's pause count, each mostly routing; the next fixes are named in `runs/pnr-05.md`. The release rule (seed 1 and one other seed meet every clock) is not met. The crossing check passes on every seed, every global net is routed, and hold shows no violation.
- The floorplan holds (no cell outside its region on any seed) but makes every clock but rxc slower, so the release flow places without it (`runs/pnr-05.md`, run 13).
- Release run 1 (`make release` in a clean clone at commit d866337, `runs/release-01.md`, 107 minutes) fails: `full` misses the release timing rule, with the figures of run 19 reproduced exactly from a clean build (the same Fmax, hold and crossing figures on every seed and the same seed 1 placement picture). The other seven steps pass: `make test`, the full-length runs, coverage, the four-state run, the netlist smoke, the protocol models and the floorplan and global-routing checks. `make release-runs` and each `make release-STEP` run the steps without the summary; each makes its own record folder and fails when its step fails.
- Later change (a third class): the reassembler elaborates and synthesizes with three classes and 96 credits (13 EBR, inside the 13 allowed), but separator and reassembler take 6,349 LUTs against the 5,280 allowed, and the frame word format carries one class bit. The rest of the hub (fragmenter, queue manager, MAC) is not changed for a third class.

### Unit resources against the estimates

Each unit synthesized and placed out of context, per instance (TRELLIS_COMB after nextpnr where the unit's note gives it, otherwise Yosys LUT4). They are estimates, and the figures are as they came.

| Unit | LUTs | Estimate | EBR | Estimate | Note |
|---|---|---|---|---|---|
| RGMII MAC receiver and transmitter | 1,776 | 2,000 | 4 | 4 | `doc/mac_tx.rst` |
| Queue manager and SRAM controller | 4,880 (before the registered boundaries) | 5,000 | 9 | 14 | `doc/queue_manager.rst` |
| Fragmenter and video merger | 3,556 (LUT4), 5,498 TRELLIS_COMB (commit dc68c8e) | 3,600 | 6 | 6 | `doc/fragmenter.rst` |
| Separator and reassembler, two classes | 4,905 (reassembler at ce583f2, separator from its earlier run) | 4,800 | 9 | 12 | `doc/reassembler.rst` |
| Separator and reassembler, three classes | 6,441 (reassembler at ce583f2, separator from its earlier run) | 5,280 | 13 | 13 | later change |
| Camera transmitter (the capture stage is not counted) | 340 | 1,600 | 0 | 4 | `doc/camera_path.rst` |
| Link supervisor | 560 | 600 | 0 | 1 | `doc/supervisor.rst` |
| Register bus and blocks | 3,988 | 2,400 | 0 | 2 | `doc/register_bus.rst` |

Out of context, on at least two seeds each: MAC transmitter 168.4 to 209.5 MHz on clk_eth and 267.0 to 285.2 MHz on rxc (target 167), MAC receiver 169.7 to 202.6 MHz (target 167), register bus 170.5 and 177.3 MHz (target 167), queue manager 101.4 to 116.6 MHz on clk_q over six seeds (target 111, three seeds meet it), fragmenter 95.1 to 102.3 MHz on clk_pix at commit dc68c8e (target 99, three of four seeds meet it), reassembler 178.3 to 187.6 MHz on clk_eth and 61.0 to 64.8 MHz on pclk_cam over four seeds at commit ce583f2 (targets 167 and 56). The whole design synthesizes to 30,857 LUT4 and 6,257 CCU2C (43,371 LUT4 with CCU2C counted as two), 32,625 flip-flops and 69 DP16KD (run 15). The display receivers and the aligner are given in `doc/display_rx.rst`.

### Known issues

Each of these is a missed target, a failing check or a weakness found by a bench, a model, a review or by reasoning.

- Release timing rule not met, as above. The floorplan made timing worse and is not used in the release flow.
- Boundaries that still have logic on one side: the fragmenter's start decision is one late select in front of its output register, and no cycle came out of its video delay line (`doc/fragmenter.rst`); the separator's message FIFO read port (data from LUT RAM, valid from a pointer compare); the queue manager's decoded `pf_valid` and `pf_commit`; the top level's link-state compare. The boundary rule was checked by reading, not by a tool.
- Out of context the queue manager is below its 111 MHz target on three of six seeds, and the fragmenter below 99 MHz on one of four (95.1 MHz at dc68c8e). Both limits are inside the unit (the write grant, the start decision). The display receiver's and the supervisor's last changes were checked by their benches and the full-device runs but not placed out of context alone, and their planted-fault runs were not repeated.
- The register bus and its blocks take 3,988 LUTs against the 2,400 of the budget, and their flip-flops doubled with the registered boundaries. About 4,680 readable bits set the size. Separator and reassembler take 4,905 LUTs against their 4,800 with two classes (ce583f2), and with three classes clk_eth is 164.9 MHz on one of four seeds against 167. The fragmenter takes 5,498 TRELLIS_COMB when carries count as two.
- The first read of a camera-domain register after that domain's reset can answer BUSY, now up to 16 ns past the read window; the host reads again (`doc/register_bus.rst`). The camera ports keep two clk_eth cycles of margin in normal operation.
- Every SRAM, RGMII, serializer, deserializer and board figure in `doc/io_timing.rst` is assumed, the hold check's 0.3 ns skew and its I/O-cell figures are assumed, and the data-sheet tables were not typed in. The hold check treats registers on opposite edges as one edge, and does not check the transfer between an edge clock and its divided clock inside the 7:1 gearboxes.
- The global routing script relies on nextpnr treating DCCA cells alike apart from their connections and site, and on the order in which 0.11.1 takes them; it checks its own result after routing. Its line-to-LSR findings come from one tile.
- After two flushes in a row with a lost acknowledge, or a sender reset, frames lost at the first flush are counted by neither end, and a receiver reset counts again the frames of that epoch delivered before the reset (`doc/tunnel.rst`). The top-level allowance for this is limited to the first resync after the reset.
- A pclk_cam_n reset whose FIFO restart the MAC transmitter sees within two cycles after it loaded a frame's last byte lets that frame go out whole while the module counts it as lost at the flush, and a clk_eth reset in the cycle after that load counts the frame as lost to the restart and can cut its last byte at the pins (`doc/mac_tx.rst`). The transmitter's `paused` flag reads high for one cycle after every clk_eth reset.
- A prefetch FIFO commit offered in the first cycle of a restart is taken and its frame lost (R30); such a restart only comes with a clk_pix reset, which flushes every link.
- A corrupted SRAM header that keeps its identity bits and its cell count passes the check with a wrong length (the far end's FCS check then drops the frame). `QM_FREE_CELLS` counts the cells the links hold, not the free list. Under load the specification gives no bound for the wait before a dropped frame's walk.
- The Murphi accounting runs have one class, no restarts and no liveness check; the descriptor-pipeline model uses a retry bound of two and faults on queue 0 only. Each model takes four to seven minutes under a load of 30 or more, so the five-minute limit holds only on a quiet machine.
- The netlist run has two states, so it cannot show an X, and only R12 and reset_clk_cam are in its target. `header_corruption` and `stuck_header` read internal signals and cannot run on a netlist.
- The camera delay wrap at the 3|4 phase bin is a single picosecond in simulation. The aperture of the real sampling flop is not exercised, and in the routed design the window shifts by the phase measurement's own offset.
- The next-pointer table takes 7 EBRs where the plan has 6, because the 6-block split missed timing. The supervisor uses 560 of its 600 LUTs.
- The C++ model gives 315.5 to 326.0 Mb/s for 1045-byte frames with a 48-credit window, not the 274 to 278 Mb/s of the review's case. The 1522/200 mix still misses the bar at 276.9 Mb/s, which is why the window is 72.
- Primitive behaviours that are assumptions of our simulation models (PHASESEL coding, the 7:1 bit order, the DELAYF and DELAYG taps, the BB buffer, and the DP16KD, MULT18X18D and TRELLIS_IO models of the netlist run) are listed in `doc/sim_models.rst`.
- A finding of the reset scenarios is a listed miss and not mended: a runt or an oversize frame that arrives while its RX FIFO restarts after a clk_q reset is abandoned by the MAC receiver without a count. The specification does not say which counter it belongs to.
- The release count: a restart's split waits for `wr_in_reset` to fall, which rests on the restart handshake outlasting the count's crossing (at least eleven pclk_cam_n edges against four, derived in `doc/reassembler.rst`); simulation shows it through the `release_count` monitor but has no metastability. The count assumes the MAC transmitter releases each frame exactly once and in FIFO order. The reassembler bench's reader releases at least 48 clk_eth apart, so no restart finds two released frames not yet accounted, and the top-level case tests one gap per class with one frame size. The C++ model was not rerun on this RTL and has no reset of the read side alone. In the full-length runs on this RTL (`runs/release-01.md`) R1_min64 carries 1.1 to 1.8 Mb/s less downstream than on the RTL before the count (`runs/long-04.md`), still above the bar; the cause was not traced.
- The reassembler bench's `bit_errors` case no longer loses every fragment of a frame to its bit errors since the request of a new epoch moved earlier, so its `dropped_missing` coverage goal is a listed miss; `pcam_reset` still reaches that count.
- Displays without line starts: the quiet run before a piece boundary trusts the display receiver's lookahead to agree with the DE and HS edges, and a mismatch (for example around a realignment) is not tested. A stopped display that holds DE high leaves no blank word, so its tunnel carries nothing and nothing flushes the link until DE falls (`doc/tunnel.rst`); no bench holds DE or HS high on a stopped display. The merger takes a line start from the HS rising edge, which matches the display receiver's lookahead only with the top level's HS_ACTIVE of 1; a build with active-low HS would disagree (found by reading, not run). On such a display a lost credit message comes again only after eight pieces (442 us), because a boundary counts as one of the refresh's eight line starts. The C++ model keeps its piece count through a clk_pix reset where the RTL restarts it. `idle_display_header_error` cannot show a hub that leaves no quiet run, because at any load the far end takes the hub leaves 40 idle words in a row by chance (at most 1,049 words apart). The planted model fault that keeps the held count through LEARN is now caught only by the seed of `hub_restart_alone_held_frames`.
- A camera that never raises line valid is not supported: the upstream tunnel has no pieces, so a lost flush request or unchanged credit message is not sent again and one bad header stops the upstream until line valid rises (`doc/interface.rst`). A module's own flush request can wait for the next camera line when it sent an acknowledge earlier in the same gap.
- `cdc_pulse` drops a pulse that reaches the destination while the destination is in reset, including one accepted while the destination clock is stopped and its reset is held by a PLL lock that returns after the clock (each such reset restarts the state the pulse acts on). A clk_eth reset alone while a queue still requests PAUSE reports that PAUSE again in IRQ_STATUS (a level crossing, not changed), and `status_cross` can give one extra new-epoch pulse after a one-sided reset, which only restarts the separator's sequence state. The library bench does not model metastability.
- The crossing check takes fabric flip-flop resets as no crossing sink, so a global reset that reached another domain's flip-flops would go unreported; listing every load of every DCCA net found none on the four seeds of a development run at commit d27d75e (not recorded as a run). The DCCA has no delay figure in either post-route check and counts as zero. The check's depth limit (256 levels) counts from the first visit to a net, so whether it fires depends on the order of the walk. A routed design cannot be loaded into nextpnr again to rerun the checks (the global routes of the script do not reload), so the checks run inside the place-and-route step only.
- TXC now runs through a clk_eth reset and follows clk_eth90 while PLL UR is out of lock, where the reset used to hold it low.
- The register-bus bench always holds CS_N high for at least 50 ns and does not check MISO during a write, and no document gives a minimum time from CS_N falling to the first SCK rise (an edge seen while the synchronized CS_N is still high is lost).
- In the top-level checks a link that never drains also fails the `credits` check of the other two links, because the drain settles the three together.
- `make release-runs` runs seven steps side by side in one build folder after `make test`. Their `make -n` command lists share nothing that `make test` does not build first, so none of them writes a product that another reads; a step that has to rebuild such a product because `make test` failed, or a later makefile change that gives two steps a common product, could still race. The content stamps are safe to run side by side.
