// Top level of the cabin-display hub.
module hub_top (
    // CLOCKS AND RESET
    input  logic        soc_pclk,
    input  logic        cam_ref_clk,
    input  logic        osc_25m,
    input  logic        board_rst_n,

    // SOC VIDEO
    input  logic [11:0] disp_lane,      // display n on lanes 4n to 4n+3
    output logic [8:0]  cam_data,       // camera n on lanes 3n to 3n+2
    output logic [2:0]  cam_clk,

    // HOST SPI
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq_n,

    // RGMII
    input  logic        rgmii0_rxc,
    input  logic        rgmii0_rx_ctl,
    input  logic [3:0]  rgmii0_rxd,
    output logic        rgmii0_txc,
    output logic        rgmii0_tx_ctl,
    output logic [3:0]  rgmii0_txd,
    input  logic        rgmii1_rxc,
    input  logic        rgmii1_rx_ctl,
    input  logic [3:0]  rgmii1_rxd,
    output logic        rgmii1_txc,
    output logic        rgmii1_tx_ctl,
    output logic [3:0]  rgmii1_txd,
    input  logic        rgmii2_rxc,
    input  logic        rgmii2_rx_ctl,
    input  logic [3:0]  rgmii2_rxd,
    output logic        rgmii2_txc,
    output logic        rgmii2_tx_ctl,
    output logic [3:0]  rgmii2_txd,

    // LINK 0
    output logic [23:0] ser0_data,
    output logic        ser0_hs,
    output logic        ser0_vs,
    output logic        ser0_de,
    output logic        ser0_pclk,
    input  logic [11:0] des0_data,
    input  logic        des0_hs,
    input  logic        des0_vs,
    input  logic        des0_pclk,
    input  logic        ser0_lock,
    input  logic        des0_lock,

    // LINK 1
    output logic [23:0] ser1_data,
    output logic        ser1_hs,
    output logic        ser1_vs,
    output logic        ser1_de,
    output logic        ser1_pclk,
    input  logic [11:0] des1_data,
    input  logic        des1_hs,
    input  logic        des1_vs,
    input  logic        des1_pclk,
    input  logic        ser1_lock,
    input  logic        des1_lock,

    // LINK 2
    output logic [23:0] ser2_data,
    output logic        ser2_hs,
    output logic        ser2_vs,
    output logic        ser2_de,
    output logic        ser2_pclk,
    input  logic [11:0] des2_data,
    input  logic        des2_hs,
    input  logic        des2_vs,
    input  logic        des2_pclk,
    input  logic        ser2_lock,
    input  logic        des2_lock,

    // SRAM
    output logic [19:0] sram_a,
    inout  wire  [35:0] sram_dq,
    output logic [3:0]  sram_bw_n,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_adv_ld,
    output logic        sram_oe_n,
    output logic        sram_clk
);

    localparam int LINKS = 3;

    // CLOCKS
    logic eclk_rx, clk_pix, pll_ul_lock;
    logic eclk_tx, clk_cam, clk_cam_phase, pll_ll_lock;
    logic clk_eth, clk_eth90, clk_q, clk_sram, pll_ur_lock;
    logic [1:0] rx_phase_sel;
    logic rx_phase_dir, rx_phase_step, rx_phase_loadreg, rx_word_slip;

    clock_block clocks (
        .soc_pclk(soc_pclk),
        .cam_ref_clk(cam_ref_clk),
        .osc_25m(osc_25m),
        .eclk_rx(eclk_rx),
        .clk_pix(clk_pix),
        .pll_ul_lock(pll_ul_lock),
        .rx_phase_sel(rx_phase_sel),
        .rx_phase_dir(rx_phase_dir),
        .rx_phase_step(rx_phase_step),
        .rx_phase_loadreg(rx_phase_loadreg),
        .rx_word_slip(rx_word_slip),
        .eclk_tx(eclk_tx),
        .clk_cam(clk_cam),
        .clk_cam_phase(clk_cam_phase),
        .pll_ll_lock(pll_ll_lock),
        .clk_eth(clk_eth),
        .clk_eth90(clk_eth90),
        .clk_q(clk_q),
        .clk_sram(clk_sram),
        .pll_ur_lock(pll_ur_lock)
    );

    // PER-LINK PIN BUNDLES
    logic [LINKS-1:0]       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    logic [LINKS-1:0][3:0]  rgmii_rxd, rgmii_txd;
    logic [LINKS-1:0][23:0] ser_data;
    logic [LINKS-1:0]       ser_hs, ser_vs, ser_de, ser_pclk;
    logic [LINKS-1:0][11:0] des_data;
    logic [LINKS-1:0]       des_hs, des_vs, des_pclk, ser_lock, des_lock;

    assign rgmii_rxc    = {rgmii2_rxc, rgmii1_rxc, rgmii0_rxc};
    assign rgmii_rx_ctl = {rgmii2_rx_ctl, rgmii1_rx_ctl, rgmii0_rx_ctl};
    assign rgmii_rxd    = {rgmii2_rxd, rgmii1_rxd, rgmii0_rxd};
    assign {rgmii2_txc, rgmii1_txc, rgmii0_txc}          = rgmii_txc;
    assign {rgmii2_tx_ctl, rgmii1_tx_ctl, rgmii0_tx_ctl} = rgmii_tx_ctl;
    assign {rgmii2_txd, rgmii1_txd, rgmii0_txd}          = rgmii_txd;

    assign {ser2_data, ser1_data, ser0_data} = ser_data;
    assign {ser2_hs, ser1_hs, ser0_hs}       = ser_hs;
    assign {ser2_vs, ser1_vs, ser0_vs}       = ser_vs;
    assign {ser2_de, ser1_de, ser0_de}       = ser_de;
    assign {ser2_pclk, ser1_pclk, ser0_pclk} = ser_pclk;
    assign des_data = {des2_data, des1_data, des0_data};
    assign des_hs   = {des2_hs, des1_hs, des0_hs};
    assign des_vs   = {des2_vs, des1_vs, des0_vs};
    assign des_pclk = {des2_pclk, des1_pclk, des0_pclk};
    assign ser_lock = {ser2_lock, ser1_lock, ser0_lock};
    assign des_lock = {des2_lock, des1_lock, des0_lock};

    // RESETS
    logic rst_pix, rst_cam, rst_eth, rst_q;
    logic rst_pix_sync, rst_eth_sync, rst_q_sync;
    logic [LINKS-1:0] rst_q_link, rst_rxc, rst_rxc_sync, rst_rxc_registers, rst_pcam;
    logic [LINKS-1:0] rxc_stopped, pcam_stopped, camera_restart, link_usable, link_flush_cause;
    logic board_rst;
    logic [9:0] soft_reset;     // SOFT_RESET bits, clk_eth flops

    assign board_rst = ~board_rst_n;

    reset_sync reset_pix (.clk(clk_pix), .rst_in(board_rst | ~pll_ul_lock | soft_reset[0]), .rst(rst_pix_sync));
    reset_sync reset_cam (.clk(clk_cam), .rst_in(board_rst | ~pll_ll_lock | soft_reset[2]), .rst(rst_cam));
    reset_sync reset_eth (.clk(clk_eth), .rst_in(board_rst | ~pll_ur_lock | soft_reset[9]), .rst(rst_eth_sync));
    reset_sync reset_q   (.clk(clk_q),   .rst_in(board_rst | ~pll_ur_lock | soft_reset[1]), .rst(rst_q_sync));

    // RESET DISTRIBUTION
    // rst_pix and rst_eth reach every link and go out on spare primary clock lines, so that no
    // fabric net spans the die. rst_q also feeds logic in the FIFO ports, which a primary line
    // cannot reach, so it has kept copies instead: one for the queue manager and one for each
    // link's FIFO ends, all released on the same edge. The rxc resets stay in their own link
    // and are copied once for the MAC receiver and once for its register block.
    DCCA reset_pix_global (.CLKI(rst_pix_sync), .CE(1'b1), .CLKO(rst_pix));
    DCCA reset_eth_global (.CLKI(rst_eth_sync), .CE(1'b1), .CLKO(rst_eth));
    reset_copy copy_q (.clk(clk_q), .rst_in(rst_q_sync), .rst(rst_q));

    for (genvar link = 0; link < LINKS; link++) begin : g_reset_copy
        reset_copy copy_q   (.clk(clk_q), .rst_in(rst_q_sync), .rst(rst_q_link[link]));
        reset_copy copy_rxc (.clk(rgmii_rxc[link]), .rst_in(rst_rxc_sync[link]), .rst(rst_rxc[link]));
        reset_copy copy_rxc_registers (.clk(rgmii_rxc[link]), .rst_in(rst_rxc_sync[link]),
                                       .rst(rst_rxc_registers[link]));
    end

    // REGISTER FIELDS AND COUNTERS
    // Each group stays in the domain of the unit it belongs to.
    logic [LINKS-1:0][12:0]      queue_limit_cells, queue_xoff_cells, queue_xon_cells;
    logic [LINKS-1:0][31:0]      queue_enq_frames, queue_enq_bytes, queue_limit_drop, queue_header_drop;
    logic [LINKS-1:0][1:0][31:0] queue_deq_frames;
    logic [LINKS-1:0][12:0]      queue_cells_used;
    logic [12:0]                 queue_free_cells;
    logic [31:0]                 queue_parity_errors;

    logic [LINKS-1:0][2:0]       rx_express_pcp_min;
    logic [LINKS-1:0][11:0]      rx_fifo_xoff_words, rx_fifo_xon_words;
    logic [LINKS-1:0][7:0][31:0] rx_counters;

    logic [LINKS-1:0][1:0]       pix_link_state, pix_link_epoch;
    logic [LINKS-1:0][6:0]       pix_link_credits;
    logic [LINKS-1:0][7:0][31:0] pix_counters;
    logic [LINKS-1:0][1:0][31:0] pix_abandoned;
    logic [LINKS-1:0][1:0][31:0] pix_lost;
    logic [LINKS-1:0]            pix_flush_toggle, pix_flush_request;

    logic [LINKS-1:0][13:0][31:0] pcam_counters;
    logic [LINKS-1:0][4:0][31:0]  transmit_counters;
    logic [LINKS-1:0][15:0]       pause_quanta;

    logic [LINKS-1:0]            eth_reg_valid;
    logic                        eth_reg_write;
    logic [7:0]                  eth_reg_offset;
    logic [31:0]                 eth_reg_wdata;
    logic [LINKS-1:0][31:0]      supervisor_rdata;
    logic [LINKS-1:0]            supervisor_known;

    // DISPLAY LANES AND ALIGNMENT
    logic [11:0]      lane_delayed, delay_move, delay_direction, delay_loadn;
    logic [11:0][6:0] lane_words;
    logic             display_aligned;
    logic [LINKS-1:0] camera_running;

    for (genvar lane = 0; lane < 12; lane++) begin : g_lane
        DELAYF #(
            .DEL_MODE("USER_DEFINED"),
            .DEL_VALUE(0)
        ) lane_delay (
            .A(disp_lane[lane]),
            .LOADN(delay_loadn[lane]),
            .MOVE(delay_move[lane]),
            .DIRECTION(delay_direction[lane]),
            .Z(lane_delayed[lane]),
            .CFLAG()
        );
    end

    display_align aligner (
        .clk(clk_pix),
        .rst(rst_pix),
        .lane_words(lane_words),
        .clock_lane_word(7'h0),
        .pll_lock(pll_ul_lock),
        .phase_sel(rx_phase_sel),
        .phase_dir(rx_phase_dir),
        .phase_step(rx_phase_step),
        .phase_loadreg(rx_phase_loadreg),
        .word_slip(rx_word_slip),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .delay_loadn(delay_loadn),
        .aligned(display_aligned),
        .state(),
        .realign_count()
    );

    // QUEUE MANAGER
    localparam int CLASSES = 2;

    logic [LINKS-1:0]                     rx_valid, rx_ready, rx_release, rx_in_reset;
    logic [LINKS-1:0][35:0]               rx_data;
    logic [LINKS-1:0][CLASSES-1:0]        pf_valid, pf_ready, pf_commit, pf_in_reset;
    logic [LINKS-1:0][CLASSES-1:0][35:0]  pf_data;
    logic [LINKS-1:0][CLASSES-1:0][10:0]  pf_free;
    logic [19:0]                          qm_sram_a;
    logic [35:0]                          qm_sram_dq_out, sram_dq_in;
    logic                                 qm_sram_dq_oe;
    logic [3:0]                           qm_sram_bw_n;
    logic                                 qm_sram_ce_n, qm_sram_we_n, qm_sram_adv_ld, qm_sram_oe_n;
    logic [LINKS-1:0]                     queue_pause_req;

    queue_manager #(
        .LINKS(LINKS),
        .CLASSES(CLASSES)
    ) queue (
        .clk(clk_q),
        .rst(rst_q),
        .rx_valid(rx_valid),
        .rx_data(rx_data),
        .rx_ready(rx_ready),
        .rx_release(rx_release),
        .rx_in_reset(rx_in_reset),
        .pf_valid(pf_valid),
        .pf_data(pf_data),
        .pf_ready(pf_ready),
        .pf_commit(pf_commit),
        .pf_free(pf_free),
        .pf_in_reset(pf_in_reset),
        .sram_a(qm_sram_a),
        .sram_dq_out(qm_sram_dq_out),
        .sram_dq_oe(qm_sram_dq_oe),
        .sram_dq_in(sram_dq_in),
        .sram_bw_n(qm_sram_bw_n),
        .sram_ce_n(qm_sram_ce_n),
        .sram_we_n(qm_sram_we_n),
        .sram_adv_ld(qm_sram_adv_ld),
        .sram_oe_n(qm_sram_oe_n),
        .link_limit_cells(queue_limit_cells),
        .xoff_cells(queue_xoff_cells),
        .xon_cells(queue_xon_cells),
        .pause_req(queue_pause_req),
        .cnt_enq_frames(queue_enq_frames),
        .cnt_enq_bytes(queue_enq_bytes),
        .cnt_limit_drop(queue_limit_drop),
        .cnt_header_drop(queue_header_drop),
        .cnt_deq_frames(queue_deq_frames),
        .cnt_cells_used(queue_cells_used),
        .cnt_free_cells(queue_free_cells),
        .cnt_parity_err(queue_parity_errors)
    );

    // SRAM PINS
    // The command leaves through ODDRX1F gearboxes with both halves equal, the same clock-to-pin
    // path as sram_clk. Their RST stays low, because a reset gearbox drives 0, which enables and
    // writes the SRAM. The controller's own registers are reset instead, and sram_clk does not
    // run until rst_q is released.
    logic [26:0] sram_command, sram_command_pins;
    logic [35:0] sram_dq_pad;

    assign sram_command = {qm_sram_a, qm_sram_bw_n, qm_sram_ce_n, qm_sram_we_n, qm_sram_adv_ld};

    for (genvar index = 0; index < 27; index++) begin : g_sram_command
        ODDRX1F command_out (
            .SCLK(clk_q),
            .RST(1'b0),
            .D0(sram_command[index]),
            .D1(sram_command[index]),
            .Q(sram_command_pins[index])
        );
    end

    assign {sram_a, sram_bw_n, sram_ce_n, sram_we_n, sram_adv_ld} = sram_command_pins;

    // DQ
    // Each pin has an output, a tristate and an input register in its I/O cell, all on the rising
    // edge of clk_q. The three share the cell's reset input, so all of them take rst_q, and the
    // tristate registers are kept apart so that each one stays with its pad. With clk_sram 8 ns
    // after clk_q, the rising edge falls in the middle of the read data, so sram_dq_in has the
    // latency that the queue manager expects.
    for (genvar index = 0; index < 36; index++) begin : g_sram_dq
        (* syn_useioff *) logic dq_out;
        (* syn_useioff *) logic dq_tristate;    // high for a released pin
        (* syn_useioff *) logic dq_sample;

        (* keep *)
        always_ff @(posedge clk_q or posedge rst_q) begin
            if (rst_q) begin
                dq_out      <= 1'b0;
                dq_tristate <= 1'b1;
                dq_sample   <= 1'b0;
            end else begin
                dq_out      <= qm_sram_dq_out[index];
                dq_tristate <= !qm_sram_dq_oe;
                dq_sample   <= sram_dq_pad[index];
            end
        end

        BB data_pad (
            .I(dq_out),
            .T(dq_tristate),
            .O(sram_dq_pad[index]),
            .B(sram_dq[index])
        );

        assign sram_dq_in[index] = dq_sample;
    end

    // OUTPUT ENABLE
    // The drivers are released one clk_q edge after the write data, later than the SRAM would
    // turn its own on for a read that follows. OE_N is therefore high from half a sram_clk cycle
    // before the edge that takes the write data to half a cycle after it, so the SRAM drives that
    // read only from the falling edge of sram_clk. The gearbox runs on clk_sram to time both
    // halves from the SRAM's own clock. Its inputs come from clk_q registers 8 ns earlier.
    logic sram_write_cycle;     // DQ driven in this clk_q cycle

    always_ff @(posedge clk_q or posedge rst_q) begin
        if (rst_q)
            sram_write_cycle <= 1'b0;
        else
            sram_write_cycle <= qm_sram_dq_oe;
    end

    ODDRX1F oe_out (
        .SCLK(clk_sram),
        .RST(1'b0),
        .D0(qm_sram_oe_n | sram_write_cycle),
        .D1(qm_sram_oe_n | qm_sram_dq_oe),
        .Q(sram_oe_n)
    );

    // LINKS
    for (genvar link = 0; link < LINKS; link++) begin : g_link
        reset_sync reset_rxc  (.clk(rgmii_rxc[link]), .rst_in(board_rst | rxc_stopped[link] | soft_reset[3 + link]),
                               .rst(rst_rxc_sync[link]));
        reset_sync reset_pcam (.clk(des_pclk[link]),  .rst_in(board_rst | pcam_stopped[link] | soft_reset[6 + link]),
                               .rst(rst_pcam[link]));

        // DISPLAY RECEIVER
        logic [23:0] video_rgb;
        logic        video_hs, video_vs, video_de;
        logic [5:0]  video_gap_left;

        display_rx display (
            .clk_pix(clk_pix),
            .rst(rst_pix),
            .eclk(eclk_rx),
            .lane_pin(lane_delayed[4*link +: 4]),
            .lane_words(lane_words[4*link +: 4]),
            .aligned(display_aligned),
            .rgb(video_rgb),
            .hs(video_hs),
            .vs(video_vs),
            .de(video_de),
            .gap_left(video_gap_left),
            .line_start_ahead()
        );

        // LINK SUPERVISOR
        logic pcam_toggle, rxc_toggle, camera_restart_eth;

        clock_toggle pcam_divider (.clk(des_pclk[link]), .toggle(pcam_toggle));
        clock_toggle rxc_divider  (.clk(rgmii_rxc[link]), .toggle(rxc_toggle));

        link_supervisor supervisor (
            .clk(clk_eth),
            .rst(rst_eth),
            .ser_lock(ser_lock[link]),
            .des_lock(des_lock[link]),
            .pix_alive(display_aligned),
            .pcam_toggle(pcam_toggle),
            .rxc_toggle(rxc_toggle),
            .video_hs(video_hs),
            .video_vs(video_vs),
            .link_usable(link_usable[link]),
            .flush_cause(link_flush_cause[link]),
            .camera_restart(camera_restart_eth),
            .pcam_reset(pcam_stopped[link]),
            .rxc_reset(rxc_stopped[link]),
            .reg_valid(eth_reg_valid[link]),
            .reg_write(eth_reg_write),
            .reg_offset(eth_reg_offset),
            .reg_wdata(eth_reg_wdata),
            .reg_rdata(supervisor_rdata[link]),
            .reg_known(supervisor_known[link])
        );

        // the restart is a clk_eth pulse, the camera transmitter takes it in clk_cam
        cdc_pulse camera_restart_cross (
            .src_clk(clk_eth),
            .src_rst(rst_eth),
            .src_pulse(camera_restart_eth),
            .dst_clk(clk_cam),
            .dst_rst(rst_cam),
            .dst_pulse(camera_restart[link]),
            .src_busy()
        );

        // FRAGMENTER AND MERGER
        logic [23:0] merge_rgb;
        logic        merge_hs, merge_vs, merge_de;
        logic [1:0]  link_state, link_epoch;
        logic        link_new_epoch, usable_pix, flush_pix;
        logic        sep_msg_valid, sep_in_reset;
        logic [47:0] sep_msg;
        // only bit 0 of the flush count is used, for the flush interrupt
        /* verilator lint_off UNUSEDSIGNAL */
        logic [31:0] flush_count;
        /* verilator lint_on UNUSEDSIGNAL */

        assign pix_flush_toggle[link] = flush_count[0];
        assign pix_link_state[link]   = link_state;
        assign pix_link_epoch[link]   = link_epoch;

        cdc_sync_bit usable_sync (
            .clk(clk_pix),
            .rst(rst_pix),
            .d(link_usable[link]),
            .q(usable_pix)
        );

        cdc_pulse flush_cross (
            .src_clk(clk_eth),
            .src_rst(rst_eth),
            .src_pulse(link_flush_cause[link]),
            .dst_clk(clk_pix),
            .dst_rst(rst_pix),
            .dst_pulse(flush_pix),
            .src_busy()
        );

        // UPSTREAM CREDIT STATE TO clk_pix
        localparam int UP_WIDTH = 2 + 8 * CLASSES + 16 + 7 + 8 * CLASSES + 1;

        logic [1:0]               up_epoch;
        logic [CLASSES-1:0][7:0]  up_retired, up_seen, up_retired_pix;
        logic [15:0]              up_held_count, up_held_count_pix;
        logic [6:0]               up_grant, up_grant_pix;
        logic                     up_seen_known, up_valid_pix;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [1:0]               up_epoch_pix;
        logic [CLASSES-1:0][7:0]  up_seen_pix;
        logic                     up_seen_known_pix;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [UP_WIDTH-1:0]      up_state, up_sent;
        logic                     up_ready, up_send;
        logic [7:0]               up_quiet;

        assign up_state = {up_epoch, up_retired, up_held_count, up_grant, up_seen, up_seen_known};

        // The state is sent when it changes and again after 256 quiet cycles, because a reset of
        // clk_pix can drop the word in flight and the state may not change again for long.
        assign up_send = up_state != up_sent || up_quiet == 8'hFF;

        always_ff @(posedge des_pclk[link] or posedge rst_pcam[link]) begin
            if (rst_pcam[link]) begin
                up_sent  <= '0;
                up_quiet <= '0;
            end else if (up_ready && up_send) begin
                up_sent  <= up_state;
                up_quiet <= '0;
            end else if (up_quiet != 8'hFF) begin
                up_quiet <= up_quiet + 8'd1;
            end
        end

        cdc_bus #(
            .WIDTH(UP_WIDTH)
        ) up_state_cross (
            .src_clk(des_pclk[link]),
            .src_rst(rst_pcam[link]),
            .src_data(up_state),
            .src_valid(up_send),
            .src_ready(up_ready),
            .dst_clk(clk_pix),
            .dst_rst(rst_pix),
            .dst_data({up_epoch_pix, up_retired_pix, up_held_count_pix, up_grant_pix, up_seen_pix,
                       up_seen_known_pix}),
            .dst_valid(up_valid_pix)
        );

        fragmenter_merger #(
            .CLASSES(CLASSES)
        ) fragmenter (
            .clk_pix(clk_pix),
            .rst_pix(rst_pix),
            .clk_q(clk_q),
            .rst_q(rst_q_link[link]),
            .pf_valid(pf_valid[link]),
            .pf_data(pf_data[link]),
            .pf_ready(pf_ready[link]),
            .pf_commit(pf_commit[link]),
            .pf_free(pf_free[link]),
            .pf_in_reset(pf_in_reset[link]),
            .video_rgb(video_rgb),
            .video_hs(video_hs),
            .video_vs(video_vs),
            .video_de(video_de),
            .video_gap_left(video_gap_left),
            .ser_rgb(merge_rgb),
            .ser_hs(merge_hs),
            .ser_vs(merge_vs),
            .ser_de(merge_de),
            .rx_msg_valid(sep_msg_valid),
            .rx_msg(sep_msg),
            .rx_in_reset(sep_in_reset),
            .up_retired(up_retired_pix),
            .up_held_count(up_held_count_pix),
            .up_grant(up_grant_pix),
            .up_valid(up_valid_pix),
            .up_epoch(up_epoch_pix),
            .up_seen(up_seen_pix),
            .link_usable(usable_pix),
            .flush_cause(flush_pix),
            .flush_request(pix_flush_request[link]),
            .link_state(link_state),
            .link_epoch(link_epoch),
            .link_credits(pix_link_credits[link]),
            .link_new_epoch(link_new_epoch),
            .count_fragments(pix_counters[link][0]),
            .count_frames(pix_counters[link][2:1]),
            .count_abandoned(pix_abandoned[link]),
            .count_lost_at_flush(pix_lost[link]),
            .count_credit(pix_counters[link][6]),
            .count_probe(pix_counters[link][4]),
            .count_resync(pix_counters[link][5]),
            .count_flushes(flush_count),
            .count_resyncs(),
            .count_stale(),
            .count_underrun()
        );

        // LINK STATE TO pclk_cam
        // The epoch, the link-up flag and a generation bit that flips with every new epoch cross
        // in one cdc_bus word, so the separator and the reassembler see each new epoch once.
        // link_new_epoch comes a clock after the epoch register, so it is folded into the bit,
        // which otherwise crosses in a second word and counts as a second epoch.
        logic [3:0] status_pix, status_sent, status_pcam;
        logic       status_ready, new_epoch_pcam, generation_pix, generation_pcam;

        always_ff @(posedge clk_pix or posedge rst_pix) begin
            if (rst_pix)
                generation_pix <= 1'b0;
            else if (link_new_epoch)
                generation_pix <= !generation_pix;
        end

        assign status_pix = {generation_pix ^ link_new_epoch, link_state != 2'd0, link_epoch};

        // sent again after 256 quiet cycles too, because a pclk_cam reset clears the copy there
        logic       status_send;
        logic [7:0] status_quiet;

        assign status_send = status_pix != status_sent || status_quiet == 8'hFF;

        always_ff @(posedge clk_pix or posedge rst_pix) begin
            if (rst_pix) begin
                status_sent  <= 4'b0000;
                status_quiet <= '0;
            end else if (status_ready && status_send) begin
                status_sent  <= status_pix;
                status_quiet <= '0;
            end else if (status_quiet != 8'hFF) begin
                status_quiet <= status_quiet + 8'd1;
            end
        end

        cdc_bus #(
            .WIDTH(4)
        ) status_cross (
            .src_clk(clk_pix),
            .src_rst(rst_pix),
            .src_data(status_pix),
            .src_valid(status_send),
            .src_ready(status_ready),
            .dst_clk(des_pclk[link]),
            .dst_rst(rst_pcam[link]),
            .dst_data(status_pcam),
            .dst_valid()
        );

        always_ff @(posedge des_pclk[link] or posedge rst_pcam[link]) begin
            if (rst_pcam[link])
                generation_pcam <= 1'b0;
            else
                generation_pcam <= status_pcam[3];
        end

        assign new_epoch_pcam = status_pcam[3] != generation_pcam;

        // SERIALIZER PORT
        // The second output stage is an ODDRX1F in each pin's I/O cell with both halves equal, the
        // same path as the forwarded clock. That clock rises at the falling edge of clk_pix, inside
        // the data window, so the serializer samples on its rising edge.
        logic [26:0] ser_stage, ser_out;

        always_ff @(posedge clk_pix or posedge rst_pix) begin
            if (rst_pix)
                ser_stage <= '0;
            else
                ser_stage <= {merge_de, merge_vs, merge_hs, merge_rgb};
        end

        for (genvar index = 0; index < 27; index++) begin : g_ser_out
            ODDRX1F ser_data_out (
                .SCLK(clk_pix),
                .RST(rst_pix),
                .D0(ser_stage[index]),
                .D1(ser_stage[index]),
                .Q(ser_out[index])
            );
        end

        assign {ser_de[link], ser_vs[link], ser_hs[link], ser_data[link]} = ser_out;

        ODDRX1F ser_clock_out (
            .SCLK(clk_pix),
            .RST(rst_pix),
            .D0(1'b0),
            .D1(1'b1),
            .Q(ser_pclk[link])
        );

        // CAMERA PATH
        logic [11:0] cap_data, clean_data;
        logic        cap_hs, cap_vs, clean_hs, clean_vs;

        camera_capture capture (
            .pclk_cam(des_pclk[link]),
            .rst_pcam(rst_pcam[link]),
            .des_data(des_data[link]),
            .des_hs(des_hs[link]),
            .des_vs(des_vs[link]),
            .cap_data(cap_data),
            .cap_hs(cap_hs),
            .cap_vs(cap_vs)
        );

        // SEPARATOR
        logic        probe_valid;
        logic [23:0] probe_frames;
        logic        frag_start, frag_current, frag_sof, frag_eof, frag_word_valid, frag_end, frag_cut;
        logic [1:0]  frag_class, frag_epoch;
        logic [7:0]  frag_seq, frag_frame;
        logic [6:0]  frag_length;
        logic [11:0] frag_word;

        separator separate (
            .pclk_cam(des_pclk[link]),
            .rst_pcam(rst_pcam[link]),
            .cap_data(cap_data),
            .cap_hs(cap_hs),
            .cap_vs(cap_vs),
            .link_epoch(status_pcam[1:0]),
            .link_up(status_pcam[2]),
            .new_epoch(new_epoch_pcam),
            .clean_data(clean_data),
            .clean_hs(clean_hs),
            .clean_vs(clean_vs),
            .probe_valid(probe_valid),
            .probe_frames(probe_frames),
            .frag_start(frag_start),
            .frag_current(frag_current),
            .frag_epoch(frag_epoch),
            .frag_class(frag_class),
            .frag_sof(frag_sof),
            .frag_eof(frag_eof),
            .frag_seq(frag_seq),
            .frag_frame(frag_frame),
            .frag_length(frag_length),
            .frag_word_valid(frag_word_valid),
            .frag_word(frag_word),
            .frag_end(frag_end),
            .frag_cut(frag_cut),
            .header_errors(pcam_counters[link][0]),
            .body_crc_errors(pcam_counters[link][1]),
            .stale_messages(pcam_counters[link][2]),
            .data_fragments(),
            .sequence_breaks(pcam_counters[link][3]),
            .truncated_fragments(),
            .lost_messages(),
            .clk_pix(clk_pix),
            .rst_pix(rst_pix),
            .rx_msg_valid(sep_msg_valid),
            .rx_msg(sep_msg),
            .rx_in_reset(sep_in_reset)
        );

        camera_tx camera (
            .pclk_cam(des_pclk[link]),
            .rst_pcam(rst_pcam[link]),
            .clean_data(clean_data),
            .clean_hs(clean_hs),
            .clean_vs(clean_vs),
            .clk_cam(clk_cam),
            .rst_cam(rst_cam),
            .eclk_tx(eclk_tx),
            .clk_cam_phase(clk_cam_phase),
            .restart(camera_restart[link]),
            .lane(cam_data[3*link +: 3]),
            .clock_lane(cam_clk[link]),
            .running(camera_running[link]),
            .measured_phase()
        );

        // REASSEMBLER
        logic [CLASSES-1:0]       tx_valid, tx_in_reset, tx_ready, tx_release;
        logic [CLASSES-1:0][35:0] tx_data;

        reassembler #(
            .CLASSES(CLASSES),
            .WINDOW(72)
        ) reassemble (
            .pclk_cam(des_pclk[link]),
            .rst_pcam(rst_pcam[link]),
            .link_epoch(status_pcam[1:0]),
            .new_epoch(new_epoch_pcam),
            .link_up(status_pcam[2]),
            .frag_start(frag_start),
            .frag_current(frag_current),
            .frag_epoch(frag_epoch),
            .frag_class(frag_class),
            .frag_sof(frag_sof),
            .frag_eof(frag_eof),
            .frag_seq(frag_seq),
            .frag_frame(frag_frame),
            .frag_length(frag_length),
            .frag_word_valid(frag_word_valid),
            .frag_word(frag_word),
            .frag_end(frag_end),
            .frag_cut(frag_cut),
            .probe_valid(probe_valid),
            .probe_frames(probe_frames),
            .up_epoch(up_epoch),
            .up_retired(up_retired),
            .up_held_count(up_held_count),
            .up_grant(up_grant),
            .up_seen(up_seen),
            .up_seen_known(up_seen_known),
            .frames_delivered(pcam_counters[link][5:4]),
            .dropped_fcs(pcam_counters[link][6]),
            .dropped_sequence(pcam_counters[link][7]),
            .dropped_missing(pcam_counters[link][8]),
            .dropped_flush(pcam_counters[link][9]),
            .dropped_length(pcam_counters[link][10]),
            .dropped_overrun(pcam_counters[link][11]),
            .dropped_reset(pcam_counters[link][12]),
            .held_returned(pcam_counters[link][13]),
            .clk_eth(clk_eth),
            .rst_eth(rst_eth),
            .tx_valid(tx_valid),
            .tx_data(tx_data),
            .tx_ready(tx_ready),
            .tx_release(tx_release),
            .tx_in_reset(tx_in_reset)
        );

        // RGMII RECEIVER
        logic        fifo_pause_rxc, pause_rx_valid_rxc;
        logic [15:0] pause_rx_quanta_rxc;

        // The partner delays RXC into the middle of the data. Each data input passes a DELAYG of
        // 39 taps, the value that nextpnr writes for DEL_MODE SCLK_CENTERED, the setting for which
        // the data sheet gives the setup and hold of a DDR input clocked from a PCLK pin. The
        // mode is not named here, because read_slang passes DEL_VALUE 0 with it and nextpnr then
        // takes that value instead.
        logic [4:0] rx_pins, rx_pins_delayed;

        assign rx_pins = {rgmii_rx_ctl[link], rgmii_rxd[link]};

        for (genvar pin = 0; pin < 5; pin++) begin : g_rx_delay
            DELAYG #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(39)
            ) rx_delay (
                .A(rx_pins[pin]),
                .Z(rx_pins_delayed[pin])
            );
        end

        mac_rx receiver (
            .rgmii_rxc(rgmii_rxc[link]),
            .rgmii_rx_ctl(rx_pins_delayed[4]),
            .rgmii_rxd(rx_pins_delayed[3:0]),
            .rxc(rgmii_rxc[link]),
            .rx_rst(rst_rxc[link]),
            .clk_q(clk_q),
            .q_rst(rst_q_link[link]),
            .q_valid(rx_valid[link]),
            .q_data(rx_data[link]),
            .q_ready(rx_ready[link]),
            .q_release(rx_release[link]),
            .q_in_reset(rx_in_reset[link]),
            .q_used(),
            .express_pcp_min(rx_express_pcp_min[link]),
            .fifo_xoff_words(rx_fifo_xoff_words[link]),
            .fifo_xon_words(rx_fifo_xon_words[link]),
            .fifo_pause_req(fifo_pause_rxc),
            .pause_rx_valid(pause_rx_valid_rxc),
            .pause_rx_quanta(pause_rx_quanta_rxc),
            .cnt_frames_ok(rx_counters[link][0]),
            .cnt_bytes_ok(rx_counters[link][1]),
            .cnt_fcs_err(rx_counters[link][2]),
            .cnt_runt(rx_counters[link][3]),
            .cnt_oversize(rx_counters[link][4]),
            .cnt_fifo_drop(rx_counters[link][5]),
            .cnt_pause_rx(rx_counters[link][6]),
            .cnt_rx_err(rx_counters[link][7])
        );

        // RGMII TRANSMITTER

        mac_tx #(
            .CLASSES(CLASSES)
        ) transmitter (
            .clk_eth(clk_eth),
            .rst_eth(rst_eth),
            .tx_valid(tx_valid),
            .tx_data(tx_data),
            .tx_ready(tx_ready),
            .tx_release(tx_release),
            .tx_in_reset(tx_in_reset),
            .queue_pause_req(queue_pause_req[link]),
            .fifo_pause_req(fifo_pause_rxc),
            .rxc(rgmii_rxc[link]),
            .rst_rxc(rst_rxc[link]),
            .pause_rx_valid(pause_rx_valid_rxc),
            .pause_rx_quanta(pause_rx_quanta_rxc),
            .pause_quanta(pause_quanta[link]),
            .link_index(2'(link)),
            .rgmii_tx_ctl(rgmii_tx_ctl[link]),
            .rgmii_txd(rgmii_txd[link]),
            .paused(),
            .cnt_frames(transmit_counters[link][0]),
            .cnt_bytes(transmit_counters[link][1]),
            .cnt_pause_sent(transmit_counters[link][2]),
            .cnt_pause_honoured(transmit_counters[link][3]),
            .cnt_aborted(transmit_counters[link][4])
        );

        // TXC keeps running through an rst_eth, because its RST would be a clk_eth to clk_eth90
        // crossing with a quarter period to reach the I/O cell, and the PHY only needs TX_CTL low.
        ODDRX1F txc_out (
            .SCLK(clk_eth90),
            .RST(1'b0),
            .D0(1'b1),
            .D1(1'b0),
            .Q(rgmii_txc[link])
        );

    end

    // REGISTER BUS
    logic                   spi_miso_bit, spi_miso_oe;
    logic [LINKS-1:0]       camera_running_cam;
    logic [6:0]             irq_event;
    logic                   pix_reg_valid, pix_reg_write, pix_reg_known;
    logic [7:0]             pix_reg_offset;
    logic [31:0]            pix_reg_wdata, pix_reg_rdata;
    logic                   q_reg_valid, q_reg_write, q_reg_known;
    logic [7:0]             q_reg_offset;
    logic [31:0]            q_reg_wdata, q_reg_rdata;
    logic [LINKS-1:0]       rxc_reg_valid, rxc_reg_write, rxc_reg_known;
    logic [LINKS-1:0][7:0]  rxc_reg_offset;
    logic [LINKS-1:0][31:0] rxc_reg_wdata, rxc_reg_rdata;
    logic [LINKS-1:0]       pcam_reg_valid, pcam_reg_write, pcam_reg_known;
    logic [LINKS-1:0][7:0]  pcam_reg_offset;
    logic [LINKS-1:0][31:0] pcam_reg_wdata, pcam_reg_rdata;
    logic [LINKS-1:0][31:0] eth_reg_rdata;
    logic [LINKS-1:0]       eth_reg_known;

    // camera_tx decodes running from its state, so it is registered before it crosses
    always_ff @(posedge clk_cam or posedge rst_cam) begin
        if (rst_cam)
            camera_running_cam <= '0;
        else
            camera_running_cam <= camera_running;
    end

    reg_bus #(
        .LINKS(LINKS)
    ) registers (
        .clk_eth(clk_eth),
        .rst_eth(rst_eth),
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso_bit),
        .spi_miso_oe(spi_miso_oe),
        .irq_n(irq_n),
        .pll_lock({pll_ur_lock, pll_ll_lock, pll_ul_lock}),
        .display_aligned(display_aligned),
        .camera_running(camera_running_cam),
        .irq_event(irq_event),
        .soft_reset(soft_reset),
        .eth_reg_valid(eth_reg_valid),
        .eth_reg_write(eth_reg_write),
        .eth_reg_offset(eth_reg_offset),
        .eth_reg_wdata(eth_reg_wdata),
        .eth_reg_rdata(eth_reg_rdata),
        .eth_reg_known(eth_reg_known),
        .clk_pix(clk_pix),
        .rst_pix(rst_pix),
        .pix_reg_valid(pix_reg_valid),
        .pix_reg_write(pix_reg_write),
        .pix_reg_offset(pix_reg_offset),
        .pix_reg_wdata(pix_reg_wdata),
        .pix_reg_rdata(pix_reg_rdata),
        .pix_reg_known(pix_reg_known),
        .clk_q(clk_q),
        .rst_q(rst_q),
        .q_reg_valid(q_reg_valid),
        .q_reg_write(q_reg_write),
        .q_reg_offset(q_reg_offset),
        .q_reg_wdata(q_reg_wdata),
        .q_reg_rdata(q_reg_rdata),
        .q_reg_known(q_reg_known),
        .rxc(rgmii_rxc),
        .rst_rxc(rst_rxc_registers),
        .rxc_reg_valid(rxc_reg_valid),
        .rxc_reg_write(rxc_reg_write),
        .rxc_reg_offset(rxc_reg_offset),
        .rxc_reg_wdata(rxc_reg_wdata),
        .rxc_reg_rdata(rxc_reg_rdata),
        .rxc_reg_known(rxc_reg_known),
        .pclk_cam(des_pclk),
        .rst_pcam(rst_pcam),
        .pcam_reg_valid(pcam_reg_valid),
        .pcam_reg_write(pcam_reg_write),
        .pcam_reg_offset(pcam_reg_offset),
        .pcam_reg_wdata(pcam_reg_wdata),
        .pcam_reg_rdata(pcam_reg_rdata),
        .pcam_reg_known(pcam_reg_known)
    );

    assign spi_miso = spi_miso_oe ? spi_miso_bit : 1'bz;

    // CLK_Q BLOCK
    logic [LINKS-1:0][4:0][31:0] queue_counters;
    logic                        parity_event_q;

    for (genvar link = 0; link < LINKS; link++) begin : g_queue_counters
        assign queue_counters[link] = {queue_deq_frames[link], queue_limit_drop[link], queue_enq_bytes[link],
                                       queue_enq_frames[link]};
    end

    reg_block_q #(
        .LINKS(LINKS)
    ) queue_registers (
        .clk(clk_q),
        .rst(rst_q),
        .reg_valid(q_reg_valid),
        .reg_write(q_reg_write),
        .reg_offset(q_reg_offset),
        .reg_wdata(q_reg_wdata),
        .reg_rdata(q_reg_rdata),
        .reg_known(q_reg_known),
        .counters(queue_counters),
        .cells_used(queue_cells_used),
        .free_cells(queue_free_cells),
        .parity_errors(queue_parity_errors),
        .header_drops(queue_header_drop),
        .link_limit_cells(queue_limit_cells),
        .xoff_cells(queue_xoff_cells),
        .xon_cells(queue_xon_cells),
        .parity_event(parity_event_q)
    );

    // CLK_PIX BLOCK
    logic [LINKS-1:0] flush_event_pix;

    for (genvar link = 0; link < LINKS; link++) begin : g_pix_counters
        assign pix_counters[link][3] = '0;     // frames abandoned, summed in the block from pix_abandoned
        assign pix_counters[link][7] = '0;     // cycles blocked on credits, no such count in the fragmenter
    end

    reg_block_pix #(
        .LINKS(LINKS)
    ) pix_registers (
        .clk(clk_pix),
        .rst(rst_pix),
        .reg_valid(pix_reg_valid),
        .reg_write(pix_reg_write),
        .reg_offset(pix_reg_offset),
        .reg_wdata(pix_reg_wdata),
        .reg_rdata(pix_reg_rdata),
        .reg_known(pix_reg_known),
        .link_state(pix_link_state),
        .link_epoch(pix_link_epoch),
        .link_credits(pix_link_credits),
        .counters(pix_counters),
        .abandoned(pix_abandoned),
        .lost_counters(pix_lost),
        .flush_toggle(pix_flush_toggle),
        .flush_request(pix_flush_request),
        .flush_event(flush_event_pix)
    );

    // PER-LINK BLOCKS AND INTERRUPT EVENTS
    logic [LINKS-1:0] pause_eth, pause_seen;

    for (genvar link = 0; link < LINKS; link++) begin : g_link_registers
        reg_block_rxc rxc_registers (
            .clk(rgmii_rxc[link]),
            .rst(rst_rxc_registers[link]),
            .reg_valid(rxc_reg_valid[link]),
            .reg_write(rxc_reg_write[link]),
            .reg_offset(rxc_reg_offset[link]),
            .reg_wdata(rxc_reg_wdata[link]),
            .reg_rdata(rxc_reg_rdata[link]),
            .reg_known(rxc_reg_known[link]),
            .counters(rx_counters[link]),
            .express_pcp_min(rx_express_pcp_min[link]),
            .fifo_xoff_words(rx_fifo_xoff_words[link]),
            .fifo_xon_words(rx_fifo_xon_words[link])
        );

        reg_block_pcam pcam_registers (
            .clk(des_pclk[link]),
            .rst(rst_pcam[link]),
            .reg_valid(pcam_reg_valid[link]),
            .reg_write(pcam_reg_write[link]),
            .reg_offset(pcam_reg_offset[link]),
            .reg_wdata(pcam_reg_wdata[link]),
            .reg_rdata(pcam_reg_rdata[link]),
            .reg_known(pcam_reg_known[link]),
            .counters(pcam_counters[link])
        );

        reg_block_eth eth_registers (
            .clk(clk_eth),
            .rst(rst_eth),
            .reg_valid(eth_reg_valid[link]),
            .reg_write(eth_reg_write),
            .reg_offset(eth_reg_offset),
            .reg_wdata(eth_reg_wdata),
            .reg_rdata(eth_reg_rdata[link]),
            .reg_known(eth_reg_known[link]),
            .supervisor_rdata(supervisor_rdata[link]),
            .supervisor_known(supervisor_known[link]),
            .transmit_counters(transmit_counters[link]),
            .pause_quanta(pause_quanta[link])
        );

        cdc_pulse flush_irq_cross (
            .src_clk(clk_pix),
            .src_rst(rst_pix),
            .src_pulse(flush_event_pix[link]),
            .dst_clk(clk_eth),
            .dst_rst(rst_eth),
            .dst_pulse(irq_event[link]),
            .src_busy()
        );

        cdc_sync_bit pause_irq_sync (
            .clk(clk_eth),
            .rst(rst_eth),
            .d(queue_pause_req[link]),
            .q(pause_eth[link])
        );
    end

    always_ff @(posedge clk_eth or posedge rst_eth) begin
        if (rst_eth)
            pause_seen <= '0;
        else
            pause_seen <= pause_eth;
    end

    assign irq_event[2*LINKS-1:LINKS] = pause_eth & ~pause_seen;

    cdc_pulse parity_irq_cross (
        .src_clk(clk_q),
        .src_rst(rst_q),
        .src_pulse(parity_event_q),
        .dst_clk(clk_eth),
        .dst_rst(rst_eth),
        .dst_pulse(irq_event[6]),
        .src_busy()
    );

    ODDRX1F sram_clock_out (
        .SCLK(clk_sram),
        .RST(rst_q),
        .D0(1'b1),
        .D1(1'b0),
        .Q(sram_clk)
    );

endmodule

`ifdef SYNTHESIS
// The synthesis flow reads only the ECP5 black boxes of cells_bb.v, which lack the bidirectional
// pad. Yosys maps BB to TRELLIS_IO, so its T input reaches the pad's tristate register directly.
(* blackbox *)
module BB (
    input  I,
    input  T,
    output O,
    inout  B
);
endmodule
`endif
