// Separator and reassembler of one link, with the class ports split out for the C++ testbench.
module tb_reasm #(
    parameter int CLASSES = 2,
    parameter int WINDOW  = 72
) (
    input  logic        pclk_cam,
    input  logic        rst_pcam,
    input  logic [11:0] cap_data,
    input  logic        cap_hs,
    input  logic        cap_vs,
    input  logic [1:0]  link_epoch,
    input  logic        link_up,
    input  logic        new_epoch,

    input  logic        clk_pix,
    input  logic        rst_pix,

    input  logic        clk_eth,
    input  logic        rst_eth,
    output logic [2:0]  tx_valid,
    output logic [35:0] tx_data_0,
    output logic [35:0] tx_data_1,
    output logic [35:0] tx_data_2,
    input  logic [2:0]  tx_ready,
    input  logic [2:0]  tx_release,
    output logic [2:0]  tx_in_reset,

    output logic [1:0]  up_epoch,
    output logic [7:0]  up_retired_0,
    output logic [7:0]  up_retired_1,
    output logic [7:0]  up_retired_2,
    output logic [15:0] up_held_count,
    output logic [6:0]  up_grant,
    output logic [7:0]  up_seen_0,
    output logic [7:0]  up_seen_1,
    output logic [7:0]  up_seen_2,
    output logic        up_seen_known,

    output logic [31:0] frames_delivered_0,
    output logic [31:0] frames_delivered_1,
    output logic [31:0] frames_delivered_2,
    output logic [31:0] dropped_fcs,
    output logic [31:0] dropped_sequence,
    output logic [31:0] dropped_missing,
    output logic [31:0] dropped_flush,
    output logic [31:0] dropped_length,
    output logic [31:0] dropped_overrun,
    output logic [31:0] dropped_reset,
    output logic [31:0] held_returned,

    output logic        probe_seen,           // separator probe, for the log
    output logic [31:0] frag_seen,            // fragment events, for --trace
    output logic [2:0]  restart_seen,         // wr_in_reset of each class
    output logic [7:0]  config_classes,
    output logic [7:0]  config_window
);

    assign config_classes = 8'(CLASSES);
    assign config_window  = 8'(WINDOW);

    // SEPARATOR
    logic        frag_start, frag_current, frag_sof, frag_eof;
    logic [1:0]  frag_epoch;
    logic [1:0]  frag_class;
    logic [7:0]  frag_seq, frag_frame;
    logic [6:0]  frag_length;
    logic        frag_word_valid, frag_end, frag_cut;
    logic [11:0] frag_word;
    logic        probe_valid;
    logic [23:0] probe_frames;

    /* verilator lint_off PINCONNECTEMPTY */
    separator separator (
        .pclk_cam            (pclk_cam),
        .rst_pcam            (rst_pcam),
        .cap_data            (cap_data),
        .cap_hs              (cap_hs),
        .cap_vs              (cap_vs),
        .link_epoch          (link_epoch),
        .link_up             (link_up),
        .new_epoch           (new_epoch),
        .clean_data          (),
        .clean_hs            (),
        .clean_vs            (),
        .probe_valid         (probe_valid),
        .probe_frames        (probe_frames),
        .frag_start          (frag_start),
        .frag_current        (frag_current),
        .frag_epoch          (frag_epoch),
        .frag_class          (frag_class),
        .frag_sof            (frag_sof),
        .frag_eof            (frag_eof),
        .frag_seq            (frag_seq),
        .frag_frame          (frag_frame),
        .frag_length         (frag_length),
        .frag_word_valid     (frag_word_valid),
        .frag_word           (frag_word),
        .frag_end            (frag_end),
        .frag_cut            (frag_cut),
        .header_errors       (),
        .body_crc_errors     (),
        .stale_messages      (),
        .data_fragments      (),
        .sequence_breaks     (),
        .truncated_fragments (),
        .lost_messages       (),
        .clk_pix             (clk_pix),
        .rst_pix             (rst_pix),
        .rx_msg_valid        (),
        .rx_msg              (),
        .rx_in_reset         ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign probe_seen = probe_valid;
    assign frag_seen  = {frag_start, frag_current, frag_sof, frag_eof, frag_end, frag_cut, frag_class,
                         frag_seq, frag_frame, 1'b0, frag_length};

    // REASSEMBLER
    logic [CLASSES-1:0]        class_valid, class_ready, class_release, class_in_reset;
    logic [CLASSES-1:0][35:0]  class_data;
    logic [CLASSES-1:0][7:0]   class_retired, class_seen;
    logic [CLASSES-1:0][31:0]  class_delivered;

    reassembler #(
        .CLASSES (CLASSES),
        .WINDOW  (WINDOW)
    ) reassembler (
        .pclk_cam         (pclk_cam),
        .rst_pcam         (rst_pcam),
        .link_epoch       (link_epoch),
        .new_epoch        (new_epoch),
        .link_up          (link_up),
        .frag_start       (frag_start),
        .frag_current     (frag_current),
        .frag_epoch       (frag_epoch),
        .frag_class       (frag_class),
        .frag_sof         (frag_sof),
        .frag_eof         (frag_eof),
        .frag_seq         (frag_seq),
        .frag_frame       (frag_frame),
        .frag_length      (frag_length),
        .frag_word_valid  (frag_word_valid),
        .frag_word        (frag_word),
        .frag_end         (frag_end),
        .frag_cut         (frag_cut),
        .probe_valid      (probe_valid),
        .probe_frames     (probe_frames),
        .up_epoch         (up_epoch),
        .up_retired       (class_retired),
        .up_held_count    (up_held_count),
        .up_grant         (up_grant),
        .up_seen          (class_seen),
        .up_seen_known    (up_seen_known),
        .frames_delivered (class_delivered),
        .dropped_fcs      (dropped_fcs),
        .dropped_sequence (dropped_sequence),
        .dropped_missing  (dropped_missing),
        .dropped_flush    (dropped_flush),
        .dropped_length   (dropped_length),
        .dropped_overrun  (dropped_overrun),
        .dropped_reset    (dropped_reset),
        .held_returned    (held_returned),
        .clk_eth          (clk_eth),
        .rst_eth          (rst_eth),
        .tx_valid         (class_valid),
        .tx_data          (class_data),
        .tx_ready         (class_ready),
        .tx_release       (class_release),
        .tx_in_reset      (class_in_reset)
    );

    // CLASS PORTS
    // Classes beyond CLASSES read as absent, so the testbench sees three in every build.
    logic [2:0][35:0] data_out;
    logic [2:0][7:0]  retired_out, seen_out;
    logic [2:0][31:0] delivered_out;
    logic [2:0]       restart_out;

    assign class_ready   = tx_ready[CLASSES-1:0];
    assign class_release = tx_release[CLASSES-1:0];

    always_comb begin
        tx_valid      = '0;
        tx_in_reset   = '0;
        data_out      = '0;
        retired_out   = '0;
        seen_out      = '0;
        delivered_out = '0;
        restart_out   = '0;
        for (int c = 0; c < CLASSES; c++) begin
            tx_valid[c]      = class_valid[c];
            tx_in_reset[c]   = class_in_reset[c];
            data_out[c]      = class_data[c];
            retired_out[c]   = class_retired[c];
            seen_out[c]      = class_seen[c];
            delivered_out[c] = class_delivered[c];
            restart_out[c]   = reassembler.wr_in_reset[c];
        end
    end

    assign tx_data_0          = data_out[0];
    assign tx_data_1          = data_out[1];
    assign tx_data_2          = data_out[2];
    assign up_retired_0       = retired_out[0];
    assign up_retired_1       = retired_out[1];
    assign up_retired_2       = retired_out[2];
    assign up_seen_0          = seen_out[0];
    assign up_seen_1          = seen_out[1];
    assign up_seen_2          = seen_out[2];
    assign frames_delivered_0 = delivered_out[0];
    assign frames_delivered_1 = delivered_out[1];
    assign frames_delivered_2 = delivered_out[2];
    assign restart_seen       = restart_out;

endmodule
