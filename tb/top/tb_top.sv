`timescale 1ps/1ps
module tb_top;
    import tb_top_pkg::*;

    // RUN SETTINGS
    real    settle_us = 250.0;          // from board reset to traffic
    real    run_us = 300.0;             // traffic
    real    drain_us = 150.0;
    real    spi_mhz = 20.0;
    real    recover_us = 0.0;
    bit     loopback_mode = 1'b0;
    bit     long_raster = 1'b0;
    bit     overlap_events = 1'b0;      // each event at its own time, not after the one before
    bit     check_recovery = 1'b0;
    bit     drain_upstream = 1'b0;
    real    frame_ps;
    logic   traffic_on = 1'b0;

    // BOARD CLOCKS
    logic osc_25m = 1'b0;
    logic cam_ref_clk = 1'b0;
    logic board_rst_n = 1'b0;

    initial forever begin
        #(OSC_PS / 2.0) osc_25m = ~osc_25m;
    end

    initial begin
        longint k;
        for (k = 0; ; k++) begin
            `WAIT_UNTIL(START_PS + real'(k) * CAM_PS / 2.0);
            cam_ref_clk = k[0] ? 1'b0 : 1'b1;
        end
    end

    // EDGE COUNTERS
    // clk_pix and clk_cam are internal, so they are taken by hierarchical reference.
    longint pix_edges = 0;
    longint cam_edges = 0;

    always @(posedge dut.clk_pix) pix_edges <= pix_edges + 1;
    always @(posedge dut.clk_cam) cam_edges <= cam_edges + 1;

    // SOC VIDEO
    logic        soc_pclk;
    logic [11:0] disp_lane;
    logic [8:0]  cam_data;
    logic [2:0]  cam_clk;

    display_source display (
        .clk_pix(dut.clk_pix),
        .soc_pclk(soc_pclk),
        .disp_lane(disp_lane)
    );

    // LINK PINS
    logic [2:0][23:0] ser_data;
    logic [2:0]       ser_hs, ser_vs, ser_de, ser_pclk;
    logic [2:0][11:0] des_data;
    logic [2:0]       des_hs, des_vs, des_pclk;
    logic [2:0]       ser_lock = 3'b111;
    logic [2:0]       des_lock = 3'b111;

    logic [2:0]       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    logic [2:0][3:0]  rgmii_rxd, rgmii_txd;
    logic [2:0]       seen_txc, seen_tx_ctl;
    logic [2:0][3:0]  seen_txd;

    for (genvar link = 0; link < 3; link++) begin : g_link
        camera_port #(.LINK(link)) camera (
            .cam_edges(cam_edges),
            .des_pclk(des_pclk[link]),
            .des_data(des_data[link]),
            .des_hs(des_hs[link]),
            .des_vs(des_vs[link])
        );

        rgmii_port #(.PORT(link)) rgmii (
            .rxc(rgmii_rxc[link]),
            .rx_ctl(rgmii_rx_ctl[link]),
            .rxd(rgmii_rxd[link]),
            .txc(seen_txc[link]),
            .tx_ctl(seen_tx_ctl[link]),
            .txd(seen_txd[link])
        );
    end

    // HOST SPI
    logic spi_sck = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    wire  spi_miso;
    wire  irq_n;

    // SRAM
    wire  [35:0] sram_dq;
    logic [19:0] sram_a;
    logic [3:0]  sram_bw_n;
    logic        sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_clk;

    // SRAM BOARD
    // Every hub output changes at a clock edge here, so each one reaches the SRAM after its
    // typical path through the I/O cell register, the LVCMOS18 buffer and 0.4 ns of trace. Read
    // data comes back through the trace and the input buffer. Both drivers are taken by
    // reference, because Verilator reads an undriven net as zero.
    localparam realtime COMMAND_PATH  = 2728.0;     // ODDRX1F 741, output buffer 1587, trace 400
    localparam realtime DATA_PATH     = 3005.0;     // output register 1018, 1587, 400
    localparam realtime TRISTATE_PATH = 3051.0;     // tristate register 763, buffer 1888, 400
    localparam realtime INPUT_PATH    = 1591.0;     // trace 400, input buffer 1191

    logic        far_clk, far_ce_n, far_we_n, far_adv_ld, far_oe_n;
    logic [19:0] far_a;
    logic [3:0]  far_bw_n;
    wire  [35:0] far_dq;
    logic        hub_drives, far_hub_drives, near_sram_drives;
    logic [35:0] hub_word, far_hub_word, near_sram_word;

    always @(sram_clk)    far_clk    <= #(COMMAND_PATH) sram_clk;
    always @(sram_a)      far_a      <= #(COMMAND_PATH) sram_a;
    always @(sram_bw_n)   far_bw_n   <= #(COMMAND_PATH) sram_bw_n;
    always @(sram_ce_n)   far_ce_n   <= #(COMMAND_PATH) sram_ce_n;
    always @(sram_we_n)   far_we_n   <= #(COMMAND_PATH) sram_we_n;
    always @(sram_adv_ld) far_adv_ld <= #(COMMAND_PATH) sram_adv_ld;
    always @(sram_oe_n)   far_oe_n   <= #(COMMAND_PATH) sram_oe_n;

`ifndef NETLIST
    assign hub_drives = dut.g_sram_dq[0].dq_tristate == 1'b0;

    for (genvar index = 0; index < 36; index++) begin : g_hub_word
        assign hub_word[index] = dut.g_sram_dq[index].dq_out;
    end
`else
    // the flat netlist keeps the same flops under escaped names
`include "sram_taps.svh"
`endif

    always @(hub_drives)     far_hub_drives   <= #(TRISTATE_PATH) hub_drives;
    always @(hub_word)       far_hub_word     <= #(DATA_PATH) hub_word;
    always @(sram.enabled)   near_sram_drives <= #(INPUT_PATH) sram.enabled;
    always @(sram.dq_out)    near_sram_word   <= #(INPUT_PATH) sram.dq_out;

    assign far_dq  = far_hub_drives ? far_hub_word : 36'bz;
    assign sram_dq = near_sram_drives ? near_sram_word : 36'bz;

    sram_1mx36 #(
        .CHECK_BUS(1'b1)
    ) sram (
        .CLK(far_clk),
        .A(far_a),
        .DQ(far_dq),
        .BW_N(far_bw_n),
        .CE_N(far_ce_n),
        .WE_N(far_we_n),
        .ADV_LD(far_adv_ld),
        .OE_N(far_oe_n)
    );

    // SRAM BUS
    // At the SRAM's pins the hub's drivers and the SRAM's must never be on together.
    int sram_conflicts = 0;

    always @(far_hub_drives or sram.enabled)
        if (far_hub_drives && sram.enabled)
            sram_conflicts++;

    // DEVICE UNDER TEST
    hub_top dut (
        .soc_pclk(soc_pclk),
        .cam_ref_clk(cam_ref_clk),
        .osc_25m(osc_25m),
        .board_rst_n(board_rst_n),
        .disp_lane(disp_lane),
        .cam_data(cam_data),
        .cam_clk(cam_clk),
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .irq_n(irq_n),
        .rgmii0_rxc(rgmii_rxc[0]), .rgmii0_rx_ctl(rgmii_rx_ctl[0]), .rgmii0_rxd(rgmii_rxd[0]),
        .rgmii0_txc(rgmii_txc[0]), .rgmii0_tx_ctl(rgmii_tx_ctl[0]), .rgmii0_txd(rgmii_txd[0]),
        .rgmii1_rxc(rgmii_rxc[1]), .rgmii1_rx_ctl(rgmii_rx_ctl[1]), .rgmii1_rxd(rgmii_rxd[1]),
        .rgmii1_txc(rgmii_txc[1]), .rgmii1_tx_ctl(rgmii_tx_ctl[1]), .rgmii1_txd(rgmii_txd[1]),
        .rgmii2_rxc(rgmii_rxc[2]), .rgmii2_rx_ctl(rgmii_rx_ctl[2]), .rgmii2_rxd(rgmii_rxd[2]),
        .rgmii2_txc(rgmii_txc[2]), .rgmii2_tx_ctl(rgmii_tx_ctl[2]), .rgmii2_txd(rgmii_txd[2]),
        .ser0_data(ser_data[0]), .ser0_hs(ser_hs[0]), .ser0_vs(ser_vs[0]), .ser0_de(ser_de[0]),
        .ser0_pclk(ser_pclk[0]),
        .des0_data(des_data[0]), .des0_hs(des_hs[0]), .des0_vs(des_vs[0]), .des0_pclk(des_pclk[0]),
        .ser0_lock(ser_lock[0]), .des0_lock(des_lock[0]),
        .ser1_data(ser_data[1]), .ser1_hs(ser_hs[1]), .ser1_vs(ser_vs[1]), .ser1_de(ser_de[1]),
        .ser1_pclk(ser_pclk[1]),
        .des1_data(des_data[1]), .des1_hs(des_hs[1]), .des1_vs(des_vs[1]), .des1_pclk(des_pclk[1]),
        .ser1_lock(ser_lock[1]), .des1_lock(des_lock[1]),
        .ser2_data(ser_data[2]), .ser2_hs(ser_hs[2]), .ser2_vs(ser_vs[2]), .ser2_de(ser_de[2]),
        .ser2_pclk(ser_pclk[2]),
        .des2_data(des_data[2]), .des2_hs(des_hs[2]), .des2_vs(des_vs[2]), .des2_pclk(des_pclk[2]),
        .ser2_lock(ser_lock[2]), .des2_lock(des_lock[2]),
        .sram_a(sram_a),
        .sram_dq(sram_dq),
        .sram_bw_n(sram_bw_n),
        .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n),
        .sram_adv_ld(sram_adv_ld),
        .sram_oe_n(sram_oe_n),
        .sram_clk(sram_clk)
    );

    // CHECKER SELF-TEST PATH
    logic [2:0][23:0] reference_data;
    logic [2:0]       reference_hs, reference_vs, reference_de, reference_pclk;
    logic [8:0]       reference_cam_data;
    logic [2:0]       reference_cam_clk;
    logic [2:0]       reference_txc, reference_tx_ctl;
    logic [2:0][3:0]  reference_txd;

    loopback reference (
        .enable(traffic_on && loopback_mode),
        .pix_edges(pix_edges),
        .cam_edges(cam_edges),
        .clk_pix(dut.clk_pix),
        .clk_cam(dut.clk_cam),
        .clk_eth(dut.clk_eth),
        .clk_eth90(dut.clk_eth90),
        .soc_pclk(soc_pclk),
        .disp_lane(disp_lane),
        .des_pclk(des_pclk),
        .des_data(des_data),
        .des_hs(des_hs),
        .des_vs(des_vs),
        .ser_data(reference_data),
        .ser_hs(reference_hs),
        .ser_vs(reference_vs),
        .ser_de(reference_de),
        .ser_pclk(reference_pclk),
        .cam_data(reference_cam_data),
        .cam_clk(reference_cam_clk),
        .rgmii_txc(reference_txc),
        .rgmii_tx_ctl(reference_tx_ctl),
        .rgmii_txd(reference_txd)
    );

    logic [2:0][23:0] seen_data;
    logic [2:0]       seen_hs, seen_vs, seen_de, seen_pclk;
    logic [8:0]       seen_cam_data;
    logic [2:0]       seen_cam_clk;

    assign seen_data     = loopback_mode ? reference_data : ser_data;
    assign seen_hs       = loopback_mode ? reference_hs : ser_hs;
    assign seen_vs       = loopback_mode ? reference_vs : ser_vs;
    assign seen_de       = loopback_mode ? reference_de : ser_de;
    assign seen_pclk     = loopback_mode ? reference_pclk : ser_pclk;
    assign seen_cam_data = loopback_mode ? reference_cam_data : cam_data;
    assign seen_cam_clk  = loopback_mode ? reference_cam_clk : cam_clk;
    assign seen_txc      = loopback_mode ? reference_txc : rgmii_txc;
    assign seen_tx_ctl   = loopback_mode ? reference_tx_ctl : rgmii_tx_ctl;
    assign seen_txd      = loopback_mode ? reference_txd : rgmii_txd;

    // SERIALIZER PORTS AND CAMERA LANES
    // The serializer samples on the rising edge of serN_pclk, and so does the testbench.
    for (genvar link = 0; link < 3; link++) begin : g_monitor
        always @(posedge seen_pclk[link])
            tb_ser_sample(link, pix_edges, int'(seen_data[link]), int'(seen_hs[link]), int'(seen_vs[link]),
                          int'(seen_de[link]), now_ps());

        camera_monitor #(.CAMERA(link)) camera (
            .cam_edges(cam_edges),
            .clock_lane(seen_cam_clk[link]),
            .data_lanes(seen_cam_data[3 * link +: 3]),
            .des_pclk(des_pclk[link]),
            .des_data(des_data[link]),
            .des_hs(des_hs[link]),
            .des_vs(des_vs[link]),
            .des_lock(des_lock[link])
        );
    end

    // SPI MASTER
    // Mode 0, MSB first. MOSI changes while SCK is low and MISO is taken at the rising edge.
    bit spi_busy = 1'b0;

    task automatic spi_transfer(input logic [63:0] out, input int bits, output logic [63:0] in);
        real half;
        half = 0.5e6 / spi_mhz;
        while (spi_busy) #(half);
        spi_busy = 1'b1;
        in = '0;
        spi_cs_n = 1'b0;
        #(half);
        for (int index = bits - 1; index >= 0; index--) begin
            spi_mosi = out[index];
            #(half);
            in[index] = spi_miso;
            spi_sck = 1'b1;
            #(half);
            spi_sck = 1'b0;
        end
        #(half);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(4.0 * half);
        spi_busy = 1'b0;
    endtask

    task automatic spi_read(input int address, output int status, output int data);
        logic [63:0] in;
        for (int attempt = 0; attempt < 8; attempt++) begin
            spi_transfer({8'h0B, 16'(address), 40'h0}, 64, in);
            status = int'(in[39:32]);
            data = int'(in[31:0]);
            if (status != 8'hA2) break;
        end
    endtask

    task automatic spi_write(input int address, input int data);
        logic [63:0] in;
        spi_transfer({8'h0, 8'h02, 16'(address), 32'(data)}, 56, in);
    endtask

    // SOFT_RESET WRITES
    // The slave applies a write at SCK edge 56, so that edge of every write of SOFT_RESET
    // with bit 9 set is timed.
    int          sck_edges = 0;
    logic [55:0] mosi_bits = '0;
    real         eth_reset_write_at = -1.0;

    always @(negedge spi_cs_n) sck_edges = 0;

    always @(posedge spi_sck) begin
        mosi_bits = {mosi_bits[54:0], spi_mosi};
        sck_edges++;
        if (sck_edges == 56 && mosi_bits[55:32] == 24'h02_0002 && mosi_bits[9]) eth_reset_write_at = $realtime;
    end

    task automatic read_register(input int address);
        int status, data;
        tb_register_start(address);
        spi_read(address, status, data);
        $display("register 0x%04x: status 0x%02x data %0d (0x%08x)", address, status, data, data);
        if ($test$plusargs("debug_upacct")) $display("DEBUG %0t read 0x%04x", $time, address);
        tb_register(address, status, data, 0);
    endtask

    // EVENTS
    real traffic_start;
    bit events_done = 1'b0;
    int events_running = 0;

    task automatic check(input string name, input bit ok, input string detail);
        tb_check(name, int'(ok), detail);
    endtask

    // FLUSH AND RESTART CHECKS
    // The links that must flush are those of the spec's tables. A flush shows at the far end
    // as a resync. One video frame of the short raster is too short a bound, because the
    // supervisor judges the camera clock over 1 ms windows, so each event has its own bound
    // in microseconds (+recover_us overrides them all). The other links must not flush.
    // With +overlap_events a link that has events of its own is left out of another link's
    // checks, and the run-level flushes check covers it instead.
    bit [2:0] event_links = '0;

    function automatic bit [2:0] watched(input int link);
        return overlap_events ? ~event_links | 3'(1 << link) : 3'b111;
    endfunction

    // On the long rasters the bound is one frame of the video whose link the cause took away:
    // the display frame for the serializer lock, the camera frame for the camera clock and
    // the deserializer lock.
    function automatic real recovery_bound_us(input int kind);
        if (recover_us > 0.0) return recover_us;
        if (long_raster)
            return kind == EV_SER_LOCK ? 1650.0 * 750.0 * WORD_PS * 1.0e-6 : 1650.0 * 840.0 * CAM_PS * 1.0e-6;
        return kind == EV_SER_LOCK ? 500.0 : kind == EV_CAM_STOP ? 1200.0 : 2200.0;
    endfunction

    task automatic snapshot(output int resyncs [3], output int restarts [3]);
        for (int link = 0; link < 3; link++) begin
            resyncs[link] = tb_module_resyncs(link);
            restarts[link] = tb_camera_restarts(link);
        end
    endtask

    task automatic await_flushes(input string name, input int link_of_event, input int resyncs_then [3],
                                 input bit [2:0] expected, input real bound_us);
        real   limit;
        bit    ok;
        string detail;
        limit = $realtime + bound_us * 1.0e6;
        forever begin
            bit done;
            done = 1'b1;
            for (int link = 0; link < 3; link++)
                if (expected[link] && (tb_module_resyncs(link) == resyncs_then[link] || !tb_module_synced(link)))
                    done = 1'b0;
            if (done || $realtime >= limit) break;
            #(CAM_PS);
        end
        ok = 1'b1;
        detail = "";
        for (int link = 0; link < 3; link++) begin
            bit flushed;
            flushed = tb_module_resyncs(link) > resyncs_then[link] && tb_module_synced(link);
            if (!watched(link_of_event)[link]) begin
                detail = {detail, $sformatf("link %0d has events of its own; ", link)};
                continue;
            end
            ok &= flushed == expected[link];
            detail = {detail, $sformatf("link %0d %s%s; ", link, flushed ? "resynced" : "no resync",
                                        flushed == expected[link] ? "" : " (wrong)")};
        end
        check(name, ok, {detail, $sformatf("awaited up to %.0f us", bound_us)});
    endtask

    // A camera path restart shows on the lanes as blank words where video was due.
    task automatic check_restarts(input string name, input int link_of_event, input int restarts_then [3],
                                  input bit [2:0] expected);
        bit    ok;
        string detail;
        ok = 1'b1;
        detail = "";
        for (int link = 0; link < 3; link++) begin
            bit restarted;
            if (!watched(link_of_event)[link]) begin
                detail = {detail, $sformatf("camera %0d has events of its own; ", link)};
                continue;
            end
            restarted = tb_camera_restarts(link) > restarts_then[link];
            ok &= restarted == expected[link];
            detail = {detail, $sformatf("camera %0d %s%s; ", link, restarted ? "restarted" : "no restart",
                                        restarted == expected[link] ? "" : " (wrong)")};
        end
        check(name, ok, detail);
    endtask

    task automatic set_pclk(input int link, input real ppm, input bit stop, input real phase);
        case (link)
            0: begin g_link[0].camera.offset_ppm = ppm; g_link[0].camera.stopped = stop;
                     g_link[0].camera.phase = phase; end
            1: begin g_link[1].camera.offset_ppm = ppm; g_link[1].camera.stopped = stop;
                     g_link[1].camera.phase = phase; end
            default: begin g_link[2].camera.offset_ppm = ppm; g_link[2].camera.stopped = stop;
                     g_link[2].camera.phase = phase; end
        endcase
    endtask

    function automatic real pclk_phase(input int link);
        case (link)
            0: return g_link[0].camera.phase;
            1: return g_link[1].camera.phase;
            default: return g_link[2].camera.phase;
        endcase
    endfunction

    // Restarts stay allowed for four display frames after the recovery, or on the long rasters
    // until the camera has restarted and runs again, which is far sooner.
    task automatic await_camera(input int link, input int restarts_then);
        real limit;
        limit = $realtime + 4.0 * frame_ps;
        while ($realtime < limit &&
               !(long_raster && tb_camera_restarts(link) > restarts_then && tb_camera_running(link) != 0))
            #(16.0 * CAM_PS);
    endtask

    // EVENT HANDLERS
    task automatic ser_lock_event(input int link, input longint length_ps);
        int  resyncs_then [3], restarts_then [3];
        real limit;
        real bound_us;
        bound_us = recovery_bound_us(EV_SER_LOCK);
        limit = $realtime + 4.0 * frame_ps;
        while (!tb_ser_mid_fragment(link) && $realtime < limit) @(posedge dut.clk_pix);
        check($sformatf("ser_lock mid-fragment link %0d", link), tb_ser_mid_fragment(link) != 0,
              tb_ser_mid_fragment(link) != 0 ? "lock dropped inside a data fragment"
                                             : "no fragment in progress within four frames");
        snapshot(resyncs_then, restarts_then);
        ser_lock[link] = 1'b0;
        tb_far_end(link, SER_LOCK_LOST, now_ps(), 0);
        #(real'(length_ps));
        ser_lock[link] = 1'b1;
        tb_far_end(link, SER_LOCK_BACK, now_ps(), longint'(bound_us * 1.0e6));
        await_flushes($sformatf("ser_lock flushes link %0d", link), link, resyncs_then, 3'(1 << link), bound_us);
        check_restarts($sformatf("ser_lock camera link %0d", link), link, restarts_then, 3'b000);
    endtask

    // The deserializer loses lock and its PCLK runs off frequency until lock returns at a
    // new phase.
    task automatic des_lock_event(input int link, input longint length_ps, input longint ppm);
        int  resyncs_then [3], restarts_then [3];
        real bound_us;
        bound_us = recovery_bound_us(EV_DES_LOCK);
        snapshot(resyncs_then, restarts_then);
        tb_far_end(link, CAMERA_RESTART, now_ps(), 1);
        tb_far_end(link, CAMERA_UNDEFINED, now_ps(), 1);
        des_lock[link] = 1'b0;
        tb_far_end(link, DES_LOCK_LOST, now_ps(), 0);
        set_pclk(link, real'(ppm), 1'b0, pclk_phase(link));
        #(real'(length_ps));
        set_pclk(link, 0.0, 1'b0, pclk_phase(link) + 0.38);
        #(4.0 * CAM_PS);
        des_lock[link] = 1'b1;
        tb_far_end(link, DES_LOCK_BACK, now_ps(), longint'(bound_us * 1.0e6));

        // the restart after the relock needs its phase measurement and the FIFO handshake
        #(20.0e6);
        tb_far_end(link, CAMERA_UNDEFINED, now_ps(), 0);
        await_flushes($sformatf("des_lock flushes link %0d", link), link, resyncs_then, 3'(1 << link), bound_us);
        #(4.0 * frame_ps);
        check_restarts($sformatf("des_lock camera link %0d", link), link, restarts_then, 3'(1 << link));
        tb_far_end(link, CAMERA_RESTART, now_ps(), 0);
    endtask

    task automatic cam_stop_event(input int link, input longint length_ps);
        int  resyncs_then [3], restarts_then [3];
        real bound_us;
        bound_us = recovery_bound_us(EV_CAM_STOP);
        snapshot(resyncs_then, restarts_then);
        tb_far_end(link, CAMERA_RESTART, now_ps(), 1);
        set_pclk(link, 0.0, 1'b1, pclk_phase(link));
        tb_far_end(link, CAMERA_STOP, now_ps(), 0);
        #(real'(length_ps));
        tb_far_end(link, CAMERA_START, now_ps(), longint'(bound_us * 1.0e6));
        set_pclk(link, 0.0, 1'b0, pclk_phase(link) + 0.59);
        await_flushes($sformatf("cam_stop flushes link %0d", link), link, resyncs_then, 3'(1 << link), bound_us);
        await_camera(link, restarts_then[link]);
        check_restarts($sformatf("cam_stop camera link %0d", link), link, restarts_then, 3'(1 << link));
        tb_far_end(link, CAMERA_RESTART, now_ps(), 0);
    endtask

    // A soft reset of one domain through SOFT_RESET, with the effects of the spec's reset
    // table allowed for and checked.
    task automatic reset_event(input int domain, input int link, input longint length_ps);
        int    resyncs_then [3], restarts_then [3];
        int    bit_index;
        int    probe_address;
        int    status, data;
        bit [2:0] flushes, restarts;
        bit    realign;
        real   bound_us;
        string name;
        bound_us = recover_us > 0.0 ? recover_us : domain == DOMAIN_ETH ? 1200.0 : domain == DOMAIN_PIX ? 800.0 : 500.0;
        bit_index = domain + ((domain == DOMAIN_RXC || domain == DOMAIN_PCAM) ? link : 0);
        case (domain)
            DOMAIN_PIX:  begin name = "clk_pix"; flushes = 3'b111; restarts = 3'b000; realign = 1;
                               probe_address = 16'h0100; end
            DOMAIN_Q:    begin name = "clk_q"; flushes = 3'b111; restarts = 3'b000; realign = 0;
                               probe_address = 16'h0102; end
            DOMAIN_CAM:  begin name = "clk_cam"; flushes = 3'b000; restarts = 3'b111; realign = 0;
                               probe_address = 16'h0001; end
            DOMAIN_RXC:  begin name = $sformatf("rxc_%0d", link); flushes = 3'b000; restarts = 3'b000;
                               realign = 0; probe_address = 16'h0105 + 16'h100 * link; end
            DOMAIN_PCAM: begin name = $sformatf("pclk_cam_%0d", link); flushes = 3'(1 << link);
                               restarts = 3'(1 << link); realign = 0; probe_address = 16'h0140 + 16'h100 * link; end
            default:     begin name = "clk_eth"; flushes = 3'b111; restarts = 3'b000; realign = 0;
                               probe_address = 16'h0000; end
        endcase

        // traffic at line rate across the reset, so that a transfer is offered in its first cycle
        for (int index = 0; index < 3; index++) begin
            tb_far_end(index, BURST, now_ps(), longint'(4.0 * real'(length_ps) + 20.0e6));
            if (restarts[index]) tb_far_end(index, CAMERA_RESTART, now_ps(), 1);
            if (realign) tb_far_end(index, VIDEO_REALIGN, now_ps(), 1);
        end
        expose(domain, link);
        snapshot(resyncs_then, restarts_then);

        if (domain == DOMAIN_RXC) tb_far_end(link, RX_COUNTERS_CLEARED, now_ps(), 0);
        mark_reset(domain, link, 1'b1);
        spi_write(16'h0002, 1 << bit_index);
        #(real'(length_ps));
        if (domain != DOMAIN_ETH) spi_write(16'h0002, 0);
        if (domain == DOMAIN_RXC) tb_far_end(link, RX_COUNTERS_CLEARED, now_ps(), 1);
        expose(domain, link);

        // the first access after the reset must complete, and the register read its reset value
        spi_read(probe_address, status, data);
        for (int attempt = 0; attempt < 20 && status == 8'hA1; attempt++) spi_read(probe_address, status, data);
        case (domain)
            DOMAIN_Q:    check($sformatf("reset %s access", name), status == 8'hA0 && data == 2048,
                               $sformatf("QUEUE_LIMIT status 0x%02x data %0d, reset value 2048", status, data));
            DOMAIN_RXC:  check($sformatf("reset %s access", name), status == 8'hA0 && data == 5,
                               $sformatf("RX_CONFIG status 0x%02x data 0x%0x, reset value 0x5", status, data));
            DOMAIN_PCAM: check($sformatf("reset %s access", name), status == 8'hA0 && data == 0,
                               $sformatf("header error counter status 0x%02x data %0d", status, data));
            DOMAIN_ETH:  check($sformatf("reset %s access", name), status == 8'hA0 && data == 32'h7654_0001,
                               $sformatf("ID status 0x%02x data 0x%08x", status, data));
            default:     check($sformatf("reset %s access", name), status == 8'hA0,
                               $sformatf("register 0x%04x status 0x%02x", probe_address, status));
        endcase

        mark_reset(domain, link, 1'b0);
        await_flushes($sformatf("reset %s flushes", name), link, resyncs_then, flushes, bound_us);
        expose(domain, link);
        #(4.0 * frame_ps);
        check_restarts($sformatf("reset %s camera", name), link, restarts_then, restarts);
        for (int index = 0; index < 3; index++) begin
            if (restarts[index]) tb_far_end(index, CAMERA_RESTART, now_ps(), 0);
            if (realign) tb_far_end(index, VIDEO_REALIGN, now_ps(), 0);
        end
    endtask

    // Frames held by a domain at its reset may be lost without a count. A clk_eth reset loses
    // none uncounted, because the reassembler counts every frame that its FIFO restart drops.
    task automatic expose(input int domain, input int link);
        for (int index = 0; index < 3; index++) begin
            case (domain)
                DOMAIN_PIX, DOMAIN_Q: tb_far_end(index, EXPOSE_DOWN, now_ps(), 0);
                DOMAIN_RXC:           if (index == link) tb_far_end(index, EXPOSE_DOWN, now_ps(), 0);
                DOMAIN_PCAM:          if (index == link) tb_far_end(index, EXPOSE_UP, now_ps(), 0);
                default: ;
            endcase
        end
    endtask

    // The links whose upstream path a reset touches are told when it starts and ends.
    task automatic mark_reset(input int domain, input int link, input bit start);
        for (int index = 0; index < 3; index++)
            if (domain == DOMAIN_PCAM ? index == link : domain inside {DOMAIN_PIX, DOMAIN_Q, DOMAIN_ETH})
                tb_far_end(index, RESET_WINDOW, now_ps(), longint'(2 * domain + int'(start)));
    endtask

    // The source sends one more bulk frame and nothing more until the far end has corrupted
    // that frame's EOF header, and then express only. Express must go on until the probe time
    // after the loss has passed, so the event holds the run until 200 us after it, and bulk
    // traffic resumes then. It waits for the EOF only while the traffic runs (at least
    // 200 us), so a run without one keeps its length, and the check then fails.
    task automatic lost_eof_event(input int link);
        int  pending;
        real limit;
        tb_far_end(link, FLIP_BULK_EOF, now_ps(), 0);
        limit = traffic_start + run_us * 1.0e6;
        if (limit < $realtime + 200.0e6) limit = $realtime + 200.0e6;
        forever begin
            pending = tb_lost_eof_pending(link, now_ps());
            if (pending == 0 || (pending == 1 && $realtime >= limit)) break;
            #(CAM_PS);
        end
    endtask

    // LINK STATE
    // LINK_STATE is read until it shows RUN. A read takes about 3.5 us of the SPI bus.
    real board_release = 0.0;

    task automatic await_run(input int link, input real limit, output real at, output int value);
        int status;
        at = -1.0;
        value = -1;
        while ($realtime < limit) begin
            spi_read(16'h0100 + 16'h0100 * link, status, value);
            if (status == 8'hA0 && value[1:0] == 2'd3) begin
                at = $realtime;
                break;
            end
        end
    endtask

    // The link, or every link, must reach RUN within the limit from the event's start. A link
    // polled after another is timed by the read that first finds it in RUN.
    task automatic await_run_event(input int link, input longint limit_ps);
        real limit;
        limit = $realtime + real'(limit_ps);
        for (int index = 0; index < 3; index++) begin
            real at;
            int  value;
            if (link >= 0 && index != link) continue;
            await_run(index, limit, at, value);
            check($sformatf("link_state link %0d", index), at >= 0.0,
                  at >= 0.0 ? $sformatf("LINK_STATE 0x%08x (RUN) %.1f us after the board reset, limit %.1f us",
                                        value, (at - board_release) * 1.0e-6, (limit - board_release) * 1.0e-6)
                            : $sformatf("LINK_STATE 0x%08x, not RUN %.1f us after the board reset", value,
                                        (limit - board_release) * 1.0e-6));
        end
    endtask

    // HOST FLUSH
    // The host flushes the link through LINK_CONTROL. With arg 1 the first resync request that
    // follows reaches the far end with a bad body. The bound on RUN is counted from that
    // request: one piece to the repeat (4,096 clk_pix, 55.2 us), one short camera line to the
    // acknowledge (160 clk_cam, 3.85 us), and 5 us for the crossing and the register read.
    localparam real FLUSH_RUN_US = 64.0;

    task automatic link_flush_event(input int link, input longint arg);
        real written, flipped, at, limit;
        int  status, value, down, up;
        bit  flipped_seen;
        if (arg != 0) tb_far_end(link, FLIP_REQUEST, now_ps(), 0);
        spi_write(16'h0101 + 16'h0100 * link, 1);
        written = $realtime;
        limit = written + 1000.0e6;
        while (arg != 0 && tb_request_flipped(link) == 0 && $realtime < limit) #(CAM_PS);
        flipped = $realtime;
        flipped_seen = arg == 0 || tb_request_flipped(link) != 0;
        at = -1.0;
        value = -1;
        if (flipped_seen) await_run(link, limit, at, value);
        else spi_read(16'h0100 + 16'h0100 * link, status, value);
        check($sformatf("flush link %0d run", link), at >= 0.0 && at - flipped <= FLUSH_RUN_US * 1.0e6,
              !flipped_seen ? $sformatf("no resync request at the far end within 1000 us of the flush written at %.3f us, LINK_STATE 0x%08x",
                                        written * 1.0e-6, value)
              : at < 0.0 ? $sformatf("flush written at %.3f us, bad request %.1f us later, LINK_STATE 0x%08x %.1f us after it, bound %.0f us",
                                     written * 1.0e-6, (flipped - written) * 1.0e-6, value, (limit - flipped) * 1.0e-6,
                                     FLUSH_RUN_US)
              : $sformatf("flush written at %.3f us, bad request %.1f us later, LINK_STATE 0x%08x (RUN) %.1f us after it, bound %.0f us",
                          written * 1.0e-6, (flipped - written) * 1.0e-6, value, (at - flipped) * 1.0e-6, FLUSH_RUN_US));

        // frames cross again in both directions
        if (at >= 0.0) #(200.0e6);
        down = at >= 0.0 ? tb_frames_since(link, 0, longint'(at)) : 0;
        up = at >= 0.0 ? tb_frames_since(link, 1, longint'(at)) : 0;
        check($sformatf("flush link %0d frames", link), down > 0 && up > 0,
              at < 0.0 ? "the link is not in RUN"
                       : $sformatf("%0d frames down and %0d up delivered in the 200 us after RUN", down, up));
    endtask

    // CAMERA RELOCK, THEN CLK_ETH RESET
    // The deserializer lock falls with the PCLK running and returns, so the camera path restarts
    // once. gap_us after the return, in the camera's active lines, clk_eth is reset alone. No
    // camera may restart then or at the supervisor's first window 1 ms later. Restarts are
    // refused from the reset on, so the camera check compares every word, and the restart
    // counters, cleared by the reset, must still read zero after that window.
    task automatic relock_reset_event(input int link, input longint length_ps, input longint gap_us);
        int    resyncs_then [3], restarts_then [3];
        int    status, data;
        real   back, reset_at;
        bit    ok;
        string detail;
        snapshot(resyncs_then, restarts_then);
        tb_far_end(link, CAMERA_RESTART, now_ps(), 1);
        tb_far_end(link, CAMERA_UNDEFINED, now_ps(), 1);
        des_lock[link] = 1'b0;
        tb_far_end(link, DES_LOCK_LOST, now_ps(), 0);
        #(real'(length_ps));
        des_lock[link] = 1'b1;
        back = $realtime;
        tb_far_end(link, DES_LOCK_BACK, now_ps(), longint'(recovery_bound_us(EV_DES_LOCK) * 1.0e6));
        #(20.0e6);
        tb_far_end(link, CAMERA_UNDEFINED, now_ps(), 0);
        `WAIT_UNTIL(back + real'(gap_us) * 1.0e6);

        spi_read(16'h0154 + 16'h0100 * link, status, data);
        ok = status == 8'hA0 && data == 1 && tb_camera_running(link) != 0 && tb_module_resyncs(link) > resyncs_then[link];
        check($sformatf("relock camera link %0d", link), ok,
              $sformatf("lock lost for %.1f us, %.1f us after its return: camera path restarts 0x%02x %0d, camera %s, far end %s",
                        real'(length_ps) * 1.0e-6, real'(gap_us), status, data,
                        tb_camera_running(link) != 0 ? "running" : "not running",
                        tb_module_resyncs(link) > resyncs_then[link] ? "resynced" : "not resynced"));
        tb_far_end(link, CAMERA_RESTART, now_ps(), 0);

        wait (des_vs[link] == 1'b0);
        wait (des_vs[link] == 1'b1);
        reset_at = $realtime;
        $display("%.3f us: clk_eth reset in the active lines of camera %0d", $realtime * 1.0e-6, link);
        reset_event(DOMAIN_ETH, 0, 64'd2000000);
        `WAIT_UNTIL(reset_at + 1.0e9 + 4.0 * frame_ps);

        ok = 1'b1;
        detail = "";
        for (int index = 0; index < 3; index++) begin
            spi_read(16'h0154 + 16'h0100 * index, status, data);
            ok &= status == 8'hA0 && data == 0;
            detail = {detail, $sformatf("camera %0d status 0x%02x %0d; ", index, status, data)};
        end
        check("relock_eth_reset restarts", ok,
              {detail, $sformatf("camera path restarts since the clk_eth reset at %.3f us, read %.1f us after it",
                                 reset_at * 1.0e-6, ($realtime - reset_at) * 1.0e-6)});
    endtask

    // UPSTREAM FRAME, THEN CLK_ETH RESET
    // Every source is silenced until the links are in RUN with nothing in flight. The module
    // then sends one frame of class cls, and the host's write of SOFT_RESET bit 9 starts so
    // that SCK edge 56 comes gap_ps after the frame's last byte has left the transmit pins.
    // A frame released before the FIFO restart has left the buffer, so frames delivered of
    // its class (0x44 + class) must step by one and frames lost to a FIFO restart (0x4C) not
    // at all. Both counters are in pclk_cam_n, which the reset does not touch.
    int  frame_reset_bytes = 1500;
    real frame_reset_window_us = 0.25;          // either side of gap_ps

    task automatic frame_reset_event(input int link, input longint gap_ps, input int cls);
        int     base, status, value, intact;
        int     statuses [4];
        int     delivered_then, delivered_now, lost_then, lost_now;
        bit     quiet, placed, reads_ok;
        real    limit, quiet_at, last_byte;
        longint last_byte_ps;
        string  links_text, frame_text, condition;
        base = 16'h0100 + 16'h0100 * link;

        // silent sources, every link in RUN and empty
        for (int index = 0; index < 3; index++) tb_far_end(index, QUIET, now_ps(), 1);
        limit = $realtime + 500.0e6;
        do begin
            #(10.0e6);
            quiet = 1'b1;
            for (int index = 0; index < 3; index++) begin
                spi_read(16'h0100 + 16'h0100 * index, status, value);
                quiet &= status == 8'hA0 && value[1:0] == 2'd3;
                spi_read(16'h0125 + 16'h0100 * index, status, value);
                quiet &= status == 8'hA0 && value == 0 && tb_link_quiet(index) != 0;
            end
        end while (!quiet && $realtime < limit);
        quiet_at = $realtime;

        spi_read(base + 16'h44 + cls, statuses[0], delivered_then);
        spi_read(base + 16'h4C, statuses[1], lost_then);
        void'(tb_send_upstream(link, cls, frame_reset_bytes, now_ps()));

        // a burst past 100 bytes is the frame, not a PAUSE
        limit = $realtime + 500.0e6;
        while (tb_tx_burst_bytes(link) < 100 && $realtime < limit) #(RGMII_PS);
        last_byte = $realtime + real'(8 + frame_reset_bytes - tb_tx_burst_bytes(link)) * RGMII_PS;

        // edge 56 comes 56 SCK periods after CS_N falls
        eth_reset_write_at = -1.0;
        `WAIT_UNTIL(last_byte + real'(gap_ps) - 56.0e6 / spi_mhz);
        reset_event(DOMAIN_ETH, 0, 64'd2000000);

        intact = tb_watched_frame(link, last_byte_ps);
        placed = intact == 1 && eth_reset_write_at > real'(last_byte_ps) &&
                 eth_reset_write_at - real'(last_byte_ps) >= real'(gap_ps) - frame_reset_window_us * 1.0e6 &&
                 eth_reset_write_at - real'(last_byte_ps) <= real'(gap_ps) + frame_reset_window_us * 1.0e6;
        if (quiet) links_text = $sformatf("links in RUN and quiet at %.3f us", quiet_at * 1.0e-6);
        else links_text = $sformatf("links not in RUN and quiet at %.3f us", quiet_at * 1.0e-6);
        if (intact < 0)
            frame_text = $sformatf("did not leave the pins whole, SCK edge 56 of SOFT_RESET bit 9 at %.3f us",
                                   eth_reset_write_at * 1.0e-6);
        else begin
            if (intact == 1) condition = "intact";
            else condition = "damaged";
            frame_text = $sformatf("left the pins %s, last byte at %.3f us, SCK edge 56 of SOFT_RESET bit 9 %.3f us after it",
                                   condition, real'(last_byte_ps) * 1.0e-6, (eth_reset_write_at - real'(last_byte_ps)) * 1.0e-6);
        end
        check($sformatf("frame_eth_reset frame link %0d class %0d", link, cls), quiet && placed,
              $sformatf("%s, %0d-byte frame %s (window %.2f to %.2f us)", links_text, frame_reset_bytes, frame_text,
                        real'(gap_ps) * 1.0e-6 - frame_reset_window_us, real'(gap_ps) * 1.0e-6 + frame_reset_window_us));

        // counters after the links have run again
        spi_read(base + 16'h44 + cls, statuses[2], delivered_now);
        spi_read(base + 16'h4C, statuses[3], lost_now);
        reads_ok = 1'b1;
        foreach (statuses[index]) reads_ok &= statuses[index] == 8'hA0;
        check($sformatf("frame_eth_reset counters link %0d class %0d", link, cls),
              reads_ok && delivered_now - delivered_then == 1 && lost_now == lost_then,
              $sformatf("frames delivered class %0d (0x%04x) %0d before the frame and %0d after the reset (1 more expected), frames lost to a FIFO restart (0x%04x) %0d and %0d (no change expected), status 0x%02x 0x%02x 0x%02x 0x%02x",
                        cls, base + 16'h44 + cls, delivered_then, delivered_now, base + 16'h4C, lost_then, lost_now,
                        statuses[0], statuses[1], statuses[2], statuses[3]));
        for (int index = 0; index < 3; index++) tb_far_end(index, QUIET, now_ps(), 0);
    endtask

    // HEADER CORRUPTION
    // +corrupt_header_us corrupts the header of the first header fetch after that time into the
    // traffic, as the word comes back from the SRAM. The default mask flips two length bits of
    // one byte, so the parity still holds and the frame needs a different number of cells.
    real         corrupt_header_us = -1.0;
    logic [35:0] corrupt_header_mask = 36'h0_0000_0600;
    int          corrupt_header_queue = -1;

    task automatic corrupt_header_event();
        `WAIT_UNTIL(traffic_start + corrupt_header_us * 1.0e6);
`ifndef NETLIST
        do @(posedge dut.clk_q); while (!dut.queue.u_read.do_fetch);
        corrupt_header_queue = int'(dut.queue.u_read.fetch_queue);
        sram.corrupt_read(dut.queue.u_read.sram_addr, corrupt_header_mask);
        $display("%.3f us: header of queue %0d at SRAM word 0x%05x to be corrupted", $realtime * 1.0e-6,
                 corrupt_header_queue, dut.queue.u_read.sram_addr);
`else
        check("header_corruption", 1'b0, "the header fetch is found inside the queue manager, which a netlist does not have");
`endif
    endtask

    // After the drain every cell must be free, and only the link of the corrupted header may
    // count a dropped frame. The far end's accounting adds these counts to each link's losses.
    task automatic check_header_corruption();
        int status, data, free_status, free_cells;
        int drops [3];
        bit ok;
        spi_read(16'h0010, free_status, free_cells);
        ok = sram.corrupted == 1 && corrupt_header_queue >= 0 && free_status == 8'hA0 && free_cells == 8191;
        for (int link = 0; link < 3; link++) begin
            spi_read(16'h0127 + 16'h0100 * link, status, data);
            drops[link] = status == 8'hA0 ? data : -1;
            ok &= drops[link] == (link == corrupt_header_queue / 2 ? 1 : 0);
        end
        check("header_corruption", ok,
              $sformatf("%0d reads corrupted, queue %0d, QM_FREE_CELLS status 0x%02x data %0d, header drops %0d %0d %0d",
                        sram.corrupted, corrupt_header_queue, free_status, free_cells, drops[0], drops[1], drops[2]));
    endtask

    // STUCK HEADER BIT
    // +stuck_header_us picks the cell of the first header fetch after that time into the
    // traffic and inverts one bit of its word 0 in every read from then on, as a stuck SRAM
    // bit would. The SRAM model corrupts one armed read at a time, so the hook is armed again
    // after each corrupted read.
    real         stuck_header_us = -1.0;
    logic [35:0] stuck_header_mask = 36'h0_0000_0008;
    int          stuck_queue = -1;
    logic [19:0] stuck_address;
    int          stuck_reads = 0;
    int          stuck_dequeued = -1;           // frames dequeued on the stuck queue once the drop showed
    int          stuck_drop_seen = -1;

`ifndef NETLIST
    task automatic stuck_header_event();
        int status, data;
        `WAIT_UNTIL(traffic_start + stuck_header_us * 1.0e6);
        do @(posedge dut.clk_q); while (!dut.queue.u_read.do_fetch);
        stuck_queue = int'(dut.queue.u_read.fetch_queue);
        stuck_address = dut.queue.u_read.sram_addr;
        $display("%.3f us: header of queue %0d at SRAM word 0x%05x stuck with mask 0x%09x", $realtime * 1.0e-6,
                 stuck_queue, stuck_address, stuck_header_mask);
        fork
            forever begin
                int corrupted_then;
                corrupted_then = sram.corrupted;
                sram.corrupt_read(stuck_address, stuck_header_mask);
                wait (sram.corrupted != corrupted_then);
                stuck_reads++;
                $display("%.3f us: stuck read %0d of SRAM word 0x%05x", $realtime * 1.0e-6, stuck_reads, stuck_address);
            end
        join_none

        // 40 us covers the standstill bound of a 3-cell bulk frame under load, 2,999 clk_q cycles.
        #(40.0e6);
        spi_read(16'h0127 + 16'h0100 * (stuck_queue / 2), status, data);
        stuck_drop_seen = status == 8'hA0 ? data : -1;
        spi_read(16'h0100 * (stuck_queue / 2 + 1) + 16'h23 + stuck_queue % 2, status, data);
        stuck_dequeued = status == 8'hA0 ? data : -1;
        $display("%.3f us: link %0d header drops %0d, class %0d frames dequeued %0d", $realtime * 1.0e-6,
                 stuck_queue / 2, stuck_drop_seen, stuck_queue % 2, stuck_dequeued);
    endtask

    // After the drain every cell must be free, the four fetches of the stuck header must be the
    // only parity errors, and the queue of the stuck frame must have dequeued frames after the drop.
    task automatic check_stuck_header();
        int status, data, link, parity, free_cells, irq;
        int enqueued [3], dequeued [3], drops [3], queue_dequeued;
        bit read_ok, counts_ok, moving;
        link = stuck_queue / 2;
        queue_dequeued = -1;
        read_ok = stuck_queue >= 0;
        spi_read(16'h0010, status, free_cells);
        read_ok &= status == 8'hA0;
        spi_read(16'h0011, status, parity);
        read_ok &= status == 8'hA0;
        spi_read(16'h0003, status, irq);
        read_ok &= status == 8'hA0;
        counts_ok = stuck_reads == 4 && parity == 4 && free_cells == 8191 && irq[6] && stuck_drop_seen == 1;
        for (int index = 0; index < 3; index++) begin
            int base;
            base = 16'h0100 + 16'h0100 * index;
            spi_read(base + 16'h20, status, enqueued[index]);
            read_ok &= status == 8'hA0;
            dequeued[index] = 0;
            for (int offset = 16'h23; offset <= 16'h24; offset++) begin
                spi_read(base + offset, status, data);
                read_ok &= status == 8'hA0;
                dequeued[index] += data;
                if (index * 2 + offset - 16'h23 == stuck_queue) queue_dequeued = data;
            end
            spi_read(base + 16'h27, status, drops[index]);
            read_ok &= status == 8'hA0;
            counts_ok &= drops[index] == (index == link ? 1 : 0) && enqueued[index] == dequeued[index] + drops[index];
        end
        moving = read_ok && stuck_dequeued >= 0 && queue_dequeued > stuck_dequeued;
        check("stuck_header_counters", read_ok && counts_ok,
              $sformatf("queue %0d, %0d stuck reads, QM_PARITY_ERRORS %0d, QM_FREE_CELLS %0d, IRQ_STATUS 0x%02x, drops %0d %0d %0d (%0d at the drop), enqueued %0d %0d %0d, dequeued %0d %0d %0d",
                        stuck_queue, stuck_reads, parity, free_cells, irq, drops[0], drops[1], drops[2], stuck_drop_seen,
                        enqueued[0], enqueued[1], enqueued[2], dequeued[0], dequeued[1], dequeued[2]));
        check("stuck_header_moving", moving,
              $sformatf("queue %0d dequeued %0d frames after the drop (%0d then, %0d at the end)", stuck_queue,
                        queue_dequeued - stuck_dequeued, stuck_dequeued, queue_dequeued));
    endtask
`else
    task automatic stuck_header_event();
    endtask

    task automatic check_stuck_header();
        check("stuck_header_counters", 1'b0, "the stuck header needs the queue manager's hierarchy, which a netlist has not");
    endtask
`endif

    // PARITY ERROR, THEN A DOMAIN RESET
    // Word 1 of the next frame whose header is fetched, its first data word, is read once with
    // parity bit 32 inverted (+parity_mask), so its data stays good and the frame is delivered. Once the count
    // and the interrupt show it, the host clears IRQ_STATUS bit 6 and resets one domain alone.
    // A reset is no parity error, so bit 6 must read 0 after it. The flushed bits may be set by
    // the flush that the reset causes.
    logic [35:0] parity_mask = 36'h1_0000_0000;

`ifndef NETLIST
    task automatic parity_reset_event(input int domain, input longint length_ps);
        int    corrupted_then, status, parity_status, parity, irq_status, irq, cleared, after, parity_after;
        string name;
        real   limit;
        name = domain == DOMAIN_Q ? "clk_q" : domain == DOMAIN_ETH ? "clk_eth" : $sformatf("domain %0d", domain);
        do @(posedge dut.clk_q); while (!dut.queue.u_read.do_fetch);
        corrupted_then = sram.corrupted;
        sram.corrupt_read(dut.queue.u_read.sram_addr + 20'd1, parity_mask);
        $display("%.3f us: SRAM word 0x%05x to be read with mask 0x%09x", $realtime * 1.0e-6,
                 dut.queue.u_read.sram_addr + 20'd1, parity_mask);
        limit = $realtime + 100.0e6;
        while (sram.corrupted == corrupted_then && $realtime < limit) @(posedge dut.clk_q);
        #(2.0e6);
        spi_read(16'h0011, parity_status, parity);
        spi_read(16'h0003, irq_status, irq);
        check("parity_error", sram.corrupted == corrupted_then + 1 && parity_status == 8'hA0 && parity == 1 &&
                              irq_status == 8'hA0 && irq[6],
              $sformatf("%0d reads corrupted, QM_PARITY_ERRORS status 0x%02x %0d, IRQ_STATUS status 0x%02x 0x%08x",
                        sram.corrupted - corrupted_then, parity_status, parity, irq_status, irq));

        spi_write(16'h0003, 32'h40);
        spi_read(16'h0003, status, cleared);
        reset_event(domain, 0, length_ps);
        spi_read(16'h0003, irq_status, after);
        spi_read(16'h0011, parity_status, parity_after);
        check($sformatf("parity_irq reset %s", name), status == 8'hA0 && !cleared[6] && irq_status == 8'hA0 && !after[6],
              $sformatf("IRQ_STATUS 0x%08x after the clear, 0x%08x after the reset (bit 6 must be 0), QM_PARITY_ERRORS 0x%02x %0d",
                        cleared, after, parity_status, parity_after));
    endtask
`else
    task automatic parity_reset_event(input int domain, input longint length_ps);
        check("parity_error", 1'b0, "the data word is found inside the queue manager, which a netlist does not have");
    endtask
`endif

    // DRAIN
    // A link has drained when its queue (0x25) is empty and the far end holds no partial frame
    // and none to forward. The state must hold again one credit loop later, because a frame in
    // a prefetch FIFO is in neither place and its credit message takes up to 80 us to return.
    // With +drain_upstream the far end's sender must also be empty and hold all its credits.
    import "DPI-C" function int tb_far_end_idle(input int link);
    import "DPI-C" function int tb_upstream_idle(input int link);
    import "DPI-C" function void tb_drain(input int link, input int drained, input longint waited_ps,
                                         input int cells);

    real drain_limit_us = 2000.0;

    task automatic drain_links(input real stop_time);
        int  status, data;
        int  cells [3];
        bit  drained [3];
        bit  all_drained, settled;
        real start;
        start = $realtime;
        settled = 1'b0;
        forever begin
            all_drained = 1'b1;
            for (int link = 0; link < 3; link++) begin
                cells[link] = 0;
                if (!loopback_mode) begin
                    spi_read(16'h0125 + 16'h0100 * link, status, data);
                    cells[link] = status == 8'hA0 ? data : -1;
                end
                drained[link] = cells[link] == 0 && tb_far_end_idle(link) != 0 &&
                                (!drain_upstream || tb_upstream_idle(link) != 0);
                all_drained &= drained[link];
            end
            if ((all_drained && settled) || $realtime - start >= drain_limit_us * 1.0e6) break;
            settled = all_drained;
            #(all_drained ? 100.0e6 : 10.0e6);
        end
        for (int link = 0; link < 3; link++)
            tb_drain(link, int'(drained[link] && settled), longint'($realtime - stop_time), cells[link]);
    endtask

    // reassembler counters and MAC transmit counters
    task automatic read_upstream_registers(input int base);
        for (int offset = 16'h4A; offset <= 16'h4D; offset++) read_register(base + offset);
        for (int offset = 16'h60; offset <= 16'h64; offset++) read_register(base + offset);
    endtask

    // FLUSH BASELINE
    // IRQ_STATUS is cleared and the supervisor counters are read just before the first event,
    // once every far end has synced, so that the start-up resync is not counted.
    task automatic flush_baseline();
        real first_us;
        int  kind, link;
        longint start_ps, length_ps, arg;
        first_us = run_us;
        for (int index = 0; index < tb_event_count(); index++) begin
            tb_event(index, kind, link, start_ps, length_ps, arg);
            if (real'(start_ps) * 1.0e-6 < first_us) first_us = real'(start_ps) * 1.0e-6;
        end
        `WAIT_UNTIL(traffic_start + (first_us - 150.0) * 1.0e6);
        while (!(tb_module_synced(0) && tb_module_synced(1) && tb_module_synced(2)) &&
               $realtime < traffic_start + first_us * 1.0e6)
            #(CAM_PS);
        spi_write(16'h0003, 32'h7F);
        for (int index = 0; index < 3; index++)
            for (int offset = 16'h50; offset <= 16'h53; offset++) read_register(16'h0100 + 16'h0100 * index + offset);
        tb_flush_baseline(now_ps());
    endtask

    task automatic run_event(input int index);
        int     kind, link;
        longint start_ps, length_ps, arg;
        tb_event(index, kind, link, start_ps, length_ps, arg);
        `WAIT_UNTIL(traffic_start + real'(start_ps));
        $display("%.3f us: event %0d kind %0d link %0d", $realtime * 1.0e-6, index, kind, link);
        case (kind)
            EV_STALL:          tb_far_end(link, PORT_STALL, now_ps(), length_ps);
            EV_HUB_PAUSE:      tb_far_end(link, HUB_PAUSE, now_ps(), arg);
            EV_HEADER_ERROR:   tb_far_end(link, FLIP_HEADER, now_ps(), arg);
            EV_PAYLOAD_ERROR:  tb_far_end(link, FLIP_PAYLOAD, now_ps(), arg);
            EV_BULK_EOF_ERROR: lost_eof_event(link);
            EV_SER_LOCK:       ser_lock_event(link, length_ps);
            EV_DES_LOCK:       des_lock_event(link, length_ps, arg);
            EV_CAM_STOP:       cam_stop_event(link, length_ps);
            EV_MODE:           tb_display_timing(link, arg);
            EV_RESET:          reset_event(int'(arg), link, length_ps);
            EV_DISPLAY_STOP:   tb_far_end(link, DISPLAY_STOP, now_ps(), 0);
            EV_LINK_FLUSH:     link_flush_event(link, arg);
            EV_AWAIT_RUN:      await_run_event(link, length_ps);
            EV_RELOCK_RESET:   relock_reset_event(link, length_ps, arg);
            EV_PARITY_RESET:   parity_reset_event(int'(arg), length_ps);
            EV_FRAME_RESET:    frame_reset_event(link, length_ps, int'(arg));
            default:           check("events", 1'b0, $sformatf("unknown event kind %0d", kind));
        endcase
    endtask

    // PROGRESS
    // A full-length run prints its time every +progress_us, so that its start can be watched.
    initial begin
        real step;
        if ($value$plusargs("progress_us=%f", step) && step > 0.0)
            forever begin
                #(step * 1.0e6);
                $display("%.0f us: running", $realtime * 1.0e-6);
            end
    end

    // SEQUENCE
    initial begin
        int failed;
        int status, data;
        real stop_time;
        $timeformat(-6, 3, " us", 0);
        void'($value$plusargs("settle_us=%f", settle_us));
        void'($value$plusargs("run_us=%f", run_us));
        void'($value$plusargs("drain_us=%f", drain_us));
        void'($value$plusargs("drain_limit_us=%f", drain_limit_us));
        void'($value$plusargs("spi_mhz=%f", spi_mhz));
        void'($value$plusargs("recover_us=%f", recover_us));
        void'($value$plusargs("corrupt_header_us=%f", corrupt_header_us));
        void'($value$plusargs("corrupt_header_mask=%h", corrupt_header_mask));
        void'($value$plusargs("stuck_header_us=%f", stuck_header_us));
        void'($value$plusargs("stuck_header_mask=%h", stuck_header_mask));
        void'($value$plusargs("parity_mask=%h", parity_mask));
        void'($value$plusargs("frame_reset_bytes=%d", frame_reset_bytes));
        loopback_mode = $test$plusargs("loopback");
        long_raster = $test$plusargs("raster=long");
        overlap_events = $test$plusargs("overlap_events");
        check_recovery = $test$plusargs("check_recovery");
        drain_upstream = $test$plusargs("drain_upstream");
        tb_setup();
        frame_ps = (long_raster ? 1650.0 * 750.0 : 160.0 * 14.0) * WORD_PS;
        for (int index = 0; index < tb_event_count(); index++) begin
            int     kind, link;
            longint start_ps, length_ps, arg;
            tb_event(index, kind, link, start_ps, length_ps, arg);
            if (link >= 0 && link < 3) event_links[link] = 1'b1;
        end

        #(START_PS + 2.0e6);
        board_rst_n = 1'b1;
        board_release = $realtime;

        #(settle_us * 1.0e6);
        traffic_start = $realtime;
        traffic_on = 1'b1;
        tb_traffic(1, now_ps());
        // Events run one after the other, in the order given, so that each one's checks of
        // the other links see no other event. One that is due while another is still
        // awaiting recovery starts late. With +overlap_events each starts at its own time.
        fork
            begin
                if (check_recovery) flush_baseline();
                if (overlap_events) begin
                    events_running = tb_event_count();
                    for (int index = 0; index < tb_event_count(); index++) begin
                        automatic int event_index = index;
                        fork
                            begin
                                run_event(event_index);
                                events_running--;
                            end
                        join_none
                    end
                    wait (events_running == 0);
                end else begin
                    for (int index = 0; index < tb_event_count(); index++) run_event(index);
                end
                events_done = 1'b1;
            end
        join_none
        if (corrupt_header_us >= 0.0)
            fork corrupt_header_event(); join_none
        if (stuck_header_us >= 0.0)
            fork stuck_header_event(); join_none

        // traffic runs on until the last event's checks are done
        #(run_us * 1.0e6);
        wait (events_done);
        tb_traffic(0, now_ps());
        stop_time = $realtime;
        #(drain_us * 1.0e6);
        drain_links(stop_time);

        // REGISTERS
        if (!loopback_mode) begin
            spi_read(16'h0000, status, data);
            check("register_id", status == 8'hA0 && data == 32'h7654_0001,
                  $sformatf("ID status 0x%02x data 0x%08x", status, data));
            for (int link = 0; link < 3; link++) begin
                int base;
                base = 16'h0100 + 16'h0100 * link;
                for (int offset = 16'h10; offset <= 16'h15; offset++) read_register(base + offset);
                for (int offset = 16'h20; offset <= 16'h25; offset++) read_register(base + offset);
                read_register(base + 16'h27);
                for (int offset = 16'h30; offset <= 16'h36; offset++) read_register(base + offset);
                for (int offset = 16'h38; offset <= 16'h39; offset++) read_register(base + offset);
                read_register(base);
                for (int offset = 16'h46; offset <= 16'h49; offset++) read_register(base + offset);
                read_upstream_registers(base);
                for (int offset = 16'h50; offset <= 16'h54; offset++) read_register(base + offset);
            end
            read_register(16'h0003);
            check("sram_timing", sram.violations == 0 && sram_conflicts == 0,
                  $sformatf("%0d setup, hold or bus errors, %0d turn-ons with both drivers on at the SRAM",
                            sram.violations, sram_conflicts));
            if (corrupt_header_us >= 0.0) check_header_corruption();
            if (stuck_header_us >= 0.0) check_stuck_header();
`ifndef NETLIST
            check_release_counts();
`endif
        end

        // CAMERA DELAY
        g_monitor[0].camera.report();
        g_monitor[1].camera.report();
        g_monitor[2].camera.report();

        failed = tb_finish(now_ps());
        $display("RESULT %s", failed == 0 ? "PASS" : "FAIL");
        // a coverage run ends normally, since the coverage file is written only at $finish
        if (failed != 0 && !$test$plusargs("keep_going")) $fatal(1, "%0d checks failed", failed);
        $finish;
    end

    // RELEASE COUNT MONITOR
    // Outside a restart the frames that the reassembler's release count shows as released
    // and not yet accounted must all be waiting in the retire queue. A release that crossed
    // after the end of a restart would break this, and the entry would leave too early.
`ifndef NETLIST
    int release_waiting_cycles [3][2];
    int release_over_entries [3][2];

    for (genvar link = 0; link < 3; link++) begin : g_release_monitor
        for (genvar cls = 0; cls < 2; cls++) begin : g_class
            always @(posedge dut.g_link[link].reassemble.pclk_cam)
                if (!dut.g_link[link].reassemble.g_class[cls].restart
                    && !dut.g_link[link].reassemble.g_class[cls].restart_end) begin
                    if (dut.g_link[link].reassemble.g_class[cls].released_waiting != 0)
                        release_waiting_cycles[link][cls]++;
                    if (dut.g_link[link].reassemble.g_class[cls].released_waiting
                        > 8'(dut.g_link[link].reassemble.g_class[cls].entries))
                        release_over_entries[link][cls]++;
                end
        end
    end

    task automatic check_release_counts();
        for (int link = 0; link < 3; link++)
            check($sformatf("release_count link %0d", link),
                  release_over_entries[link][0] == 0 && release_over_entries[link][1] == 0,
                  $sformatf("cycles with released frames not yet accounted: %0d and %0d, with more of them than entries waiting: %0d and %0d (classes 0 and 1)",
                            release_waiting_cycles[link][0], release_waiting_cycles[link][1],
                            release_over_entries[link][0], release_over_entries[link][1]));
    endtask
`endif

    // DEBUG MONITOR, +debug_upacct
`ifndef NETLIST
    for (genvar link = 0; link < 3; link++) begin : g_debug
        bit on;
        bit restart_was;
        initial on = $test$plusargs("debug_upacct");
        always @(posedge dut.clk_pix) if (on) begin
            if (dut.g_link[link].fragmenter.state != dut.g_link[link].fragmenter.state_next || dut.g_link[link].fragmenter.new_epoch)
                $display("DEBUG %0t pix link %0d state %0d->%0d epoch %0d new %0b adv %0b learn %0b ack %0b down %0b flush %0b uplost %0b seen_q %h started %h known %0b",
                    $time, link, dut.g_link[link].fragmenter.state, dut.g_link[link].fragmenter.state_next,
                    dut.g_link[link].fragmenter.epoch, dut.g_link[link].fragmenter.new_epoch,
                    dut.g_link[link].fragmenter.advance, dut.g_link[link].fragmenter.learn,
                    dut.g_link[link].fragmenter.acknowledge, dut.g_link[link].fragmenter.event_down,
                    dut.g_link[link].fragmenter.event_flush, dut.g_link[link].fragmenter.upstream_lost_q,
                    dut.g_link[link].fragmenter.seen_q, dut.g_link[link].fragmenter.last_started,
                    dut.g_link[link].fragmenter.started_known);
            if (dut.g_link[link].fragmenter.up_current && !dut.g_link[link].fragmenter.grant_taken && !dut.g_link[link].fragmenter.new_epoch)
                $display("DEBUG %0t pix link %0d grant taken %0d seen %h up_epoch %0d",
                    $time, link, dut.g_link[link].fragmenter.up_grant, dut.g_link[link].fragmenter.up_seen,
                    dut.g_link[link].fragmenter.up_epoch);
            if (|dut.g_link[link].fragmenter.lost_now)
                $display("DEBUG %0t pix link %0d hub lost at ack %h", $time, link, dut.g_link[link].fragmenter.lost_span);
        end
        always @(posedge dut.g_link[link].reassemble.pclk_cam) if (on) begin
            if (dut.g_link[link].reassemble.epoch_event)
                $display("DEBUG %0t pcam link %0d epoch event now %0d next_frame %h %h up_seen %h begin_seen %0b",
                    $time, link, dut.g_link[link].reassemble.epoch_now,
                    dut.g_link[link].reassemble.g_class[0].next_frame, dut.g_link[link].reassemble.g_class[1].next_frame,
                    dut.g_link[link].reassemble.up_seen, dut.g_link[link].reassemble.begin_seen);
            if (dut.g_link[link].reassemble.g_class[0].restart != restart_was)
                $display("DEBUG %0t pcam link %0d restart %0b", $time, link, dut.g_link[link].reassemble.g_class[0].restart);
            restart_was <= dut.g_link[link].reassemble.g_class[0].restart;
            if (dut.g_link[link].reassemble.frag_start)
                $display("DEBUG %0t pcam link %0d header epoch %0d now %0d current %0b class %0d frame %0d seq %0d sof %0b eof %0b",
                    $time, link, dut.g_link[link].reassemble.frag_epoch, dut.g_link[link].reassemble.epoch_now,
                    dut.g_link[link].reassemble.frag_current, dut.g_link[link].reassemble.frag_class,
                    dut.g_link[link].reassemble.frag_frame, dut.g_link[link].reassemble.frag_seq,
                    dut.g_link[link].reassemble.frag_sof, dut.g_link[link].reassemble.frag_eof);
        end
    end
`endif

endmodule
