// Queue manager with its RX FIFOs and prefetch FIFOs, for the out-of-context timing run.
module ooc_qm_rx #(
    parameter int LINKS = 3
) (
    input  logic                          clk_q,
    input  logic                          rst_q,                // from the synchronizer, copied as in the top level
    input  logic [LINKS-1:0]              rxc,
    input  logic [LINKS-1:0]              rst_rxc,
    input  logic [LINKS-1:0]              wr_valid,
    input  logic [LINKS-1:0][35:0]        wr_data,
    input  logic [LINKS-1:0]              wr_commit,
    input  logic [LINKS-1:0]              wr_discard,
    output logic [LINKS-1:0]              wr_ready,
    output logic [LINKS-1:0][11:0]        wr_free,

    input  logic                          clk_pix,
    input  logic                          rst_pix,
    output logic [LINKS-1:0][1:0]         pf_rd_valid,
    output logic [LINKS-1:0][1:0][35:0]   pf_rd_data,
    input  logic [LINKS-1:0][1:0]         pf_rd_ready,
    output logic [LINKS-1:0][1:0]         pf_rd_in_reset,

    output logic [19:0]                   sram_a,
    output logic [35:0]                   sram_dq_out,
    output logic                          sram_dq_oe,
    input  logic [35:0]                   sram_dq_in,
    output logic [3:0]                    sram_bw_n,
    output logic                          sram_ce_n,
    output logic                          sram_we_n,
    output logic                          sram_adv_ld,
    output logic                          sram_oe_n,

    input  logic [LINKS-1:0][12:0]        link_limit_cells,
    input  logic [LINKS-1:0][12:0]        xoff_cells,
    input  logic [LINKS-1:0][12:0]        xon_cells,
    output logic [LINKS-1:0]              pause_req,
    output logic [LINKS-1:0][31:0]        cnt_enq_frames
);

    logic [LINKS-1:0]       rx_valid, rx_ready, rx_release, rx_in_reset;
    logic [LINKS-1:0][35:0] rx_data;

    // RESET COPIES
    logic             rst_queue;
    logic [LINKS-1:0] rst_link;

    reset_copy copy_q (.clk(clk_q), .rst_in(rst_q), .rst(rst_queue));

    for (genvar l = 0; l < LINKS; l++) begin : g_reset_copy
        reset_copy copy_q (.clk(clk_q), .rst_in(rst_q), .rst(rst_link[l]));
    end

    // RX FIFOS
    for (genvar l = 0; l < LINKS; l++) begin : g_fifo
        cdc_frame_fifo #(.WIDTH(36), .DEPTH_LOG2(11)) rx_fifo (
            .wr_clk      (rxc[l]),
            .wr_rst      (rst_rxc[l]),
            .wr_valid    (wr_valid[l]),
            .wr_data     (wr_data[l]),
            .wr_ready    (wr_ready[l]),
            .wr_commit   (wr_commit[l]),
            .wr_discard  (wr_discard[l]),
            .wr_in_reset (),
            .wr_free     (wr_free[l]),
            .rd_clk      (clk_q),
            .rd_rst      (rst_link[l]),
            .rd_valid    (rx_valid[l]),
            .rd_data     (rx_data[l]),
            .rd_ready    (rx_ready[l]),
            .rd_release  (rx_release[l]),
            .rd_in_reset (rx_in_reset[l]),
            .rd_used     ()
        );
    end

    // PREFETCH FIFOS
    logic [LINKS-1:0][1:0]       pf_valid, pf_ready, pf_commit, pf_in_reset;
    logic [LINKS-1:0][1:0][35:0] pf_data;
    logic [LINKS-1:0][1:0][10:0] pf_free;

    for (genvar l = 0; l < LINKS; l++) begin : g_link
        for (genvar c = 0; c < 2; c++) begin : g_prefetch
            cdc_frame_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) pf_fifo (
                .wr_clk      (clk_q),
                .wr_rst      (rst_link[l]),
                .wr_valid    (pf_valid[l][c]),
                .wr_data     (pf_data[l][c]),
                .wr_ready    (pf_ready[l][c]),
                .wr_commit   (pf_commit[l][c]),
                .wr_discard  (1'b0),
                .wr_in_reset (pf_in_reset[l][c]),
                .wr_free     (pf_free[l][c]),
                .rd_clk      (clk_pix),
                .rd_rst      (rst_pix),
                .rd_valid    (pf_rd_valid[l][c]),
                .rd_data     (pf_rd_data[l][c]),
                .rd_ready    (pf_rd_ready[l][c]),
                .rd_release  (1'b1),
                .rd_in_reset (pf_rd_in_reset[l][c]),
                .rd_used     ()
            );
        end
    end

    // QUEUE MANAGER
    queue_manager #(.LINKS(LINKS), .CLASSES(2)) queue (
        .clk              (clk_q),
        .rst              (rst_queue),
        .rx_valid         (rx_valid),
        .rx_data          (rx_data),
        .rx_ready         (rx_ready),
        .rx_release       (rx_release),
        .rx_in_reset      (rx_in_reset),
        .pf_valid         (pf_valid),
        .pf_data          (pf_data),
        .pf_ready         (pf_ready),
        .pf_commit        (pf_commit),
        .pf_free          (pf_free),
        .pf_in_reset      (pf_in_reset),
        .sram_a           (sram_a),
        .sram_dq_out      (sram_dq_out),
        .sram_dq_oe       (sram_dq_oe),
        .sram_dq_in       (sram_dq_in),
        .sram_bw_n        (sram_bw_n),
        .sram_ce_n        (sram_ce_n),
        .sram_we_n        (sram_we_n),
        .sram_adv_ld      (sram_adv_ld),
        .sram_oe_n        (sram_oe_n),
        .link_limit_cells (link_limit_cells),
        .xoff_cells       (xoff_cells),
        .xon_cells        (xon_cells),
        .pause_req        (pause_req),
        .cnt_enq_frames   (cnt_enq_frames),
        .cnt_enq_bytes    (),
        .cnt_limit_drop   (),
        .cnt_deq_frames   (),
        .cnt_cells_used   (),
        .cnt_free_cells   (),
        .cnt_header_drop  (),
        .cnt_parity_err   ()
    );

endmodule
