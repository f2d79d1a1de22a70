// Reassembler with the port list of its specification and every output at its reset value.
module reassembler #(
    parameter int CLASSES = 2,
    parameter int WINDOW  = 72
) (
    input  logic                      pclk_cam,
    input  logic                      rst_pcam,
    input  logic [1:0]                link_epoch,
    input  logic                      new_epoch,
    input  logic                      frag_start,
    input  logic                      frag_current,
    input  logic [1:0]                frag_class,
    input  logic                      frag_sof,
    input  logic                      frag_eof,
    input  logic [7:0]                frag_seq,
    input  logic [7:0]                frag_frame,
    input  logic [6:0]                frag_length,
    input  logic                      frag_word_valid,
    input  logic [11:0]               frag_word,
    input  logic                      frag_end,
    input  logic                      frag_cut,
    input  logic                      probe_valid,
    input  logic [23:0]               probe_frames,
    output logic [1:0]                up_epoch,
    output logic [CLASSES-1:0][7:0]   up_retired,
    output logic [15:0]               up_held_count,
    output logic [6:0]                up_grant,
    output logic [CLASSES-1:0][7:0]   up_seen,
    output logic                      up_seen_known,
    output logic [CLASSES-1:0][31:0]  frames_delivered,
    output logic [31:0]               dropped_fcs,
    output logic [31:0]               dropped_sequence,
    output logic [31:0]               dropped_missing,
    output logic [31:0]               dropped_flush,
    output logic [31:0]               dropped_length,
    output logic [31:0]               dropped_overrun,
    output logic [31:0]               dropped_reset,
    output logic [31:0]               held_returned,
    input  logic                      clk_eth,
    input  logic                      rst_eth,
    output logic [CLASSES-1:0]        tx_valid,
    output logic [CLASSES-1:0][35:0]  tx_data,
    input  logic [CLASSES-1:0]        tx_ready,
    input  logic [CLASSES-1:0]        tx_release,
    output logic [CLASSES-1:0]        tx_in_reset
);

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{pclk_cam, rst_pcam, new_epoch, frag_start, frag_current, frag_class, frag_sof, frag_eof,
                      frag_seq, frag_frame, frag_length, frag_word_valid, frag_word, frag_end, frag_cut,
                      probe_valid, probe_frames, clk_eth, rst_eth, tx_ready, tx_release};
    /* verilator lint_on UNUSEDSIGNAL */

    assign up_epoch         = link_epoch;
    assign up_retired       = {CLASSES{8'hFF}};
    assign up_held_count    = '0;
    assign up_grant         = 7'(WINDOW);
    assign up_seen          = {CLASSES{8'hFF}};
    assign up_seen_known    = 1'b0;
    assign frames_delivered = '0;
    assign dropped_fcs      = '0;
    assign dropped_sequence = '0;
    assign dropped_missing  = '0;
    assign dropped_flush    = '0;
    assign dropped_length   = '0;
    assign dropped_overrun  = '0;
    assign dropped_reset    = '0;
    assign held_returned    = '0;
    assign tx_valid         = '0;
    assign tx_data          = '0;
    assign tx_in_reset      = '0;

endmodule
