// Separator with the fragment outputs of the reassembler's port table, every output tied off.
module separator #(
    parameter int COUNT_WIDTH = 32
) (
    input  logic                   pclk_cam,
    input  logic                   rst_pcam,
    input  logic [11:0]            cap_data,
    input  logic                   cap_hs,
    input  logic                   cap_vs,
    input  logic [1:0]             link_epoch,
    input  logic                   link_up,
    input  logic                   new_epoch,
    output logic [11:0]            clean_data,
    output logic                   clean_hs,
    output logic                   clean_vs,
    output logic                   probe_valid,
    output logic [23:0]            probe_frames,
    output logic                   frag_start,
    output logic                   frag_current,
    output logic [1:0]             frag_class,
    output logic                   frag_sof,
    output logic                   frag_eof,
    output logic [7:0]             frag_seq,
    output logic [7:0]             frag_frame,
    output logic [6:0]             frag_length,
    output logic                   frag_word_valid,
    output logic [11:0]            frag_word,
    output logic                   frag_end,
    output logic                   frag_cut,
    output logic [COUNT_WIDTH-1:0] header_errors,
    output logic [COUNT_WIDTH-1:0] body_crc_errors,
    output logic [COUNT_WIDTH-1:0] stale_messages,
    output logic [COUNT_WIDTH-1:0] data_fragments,
    output logic [COUNT_WIDTH-1:0] sequence_breaks,
    output logic [COUNT_WIDTH-1:0] truncated_fragments,
    output logic [COUNT_WIDTH-1:0] lost_messages,
    input  logic                   clk_pix,
    input  logic                   rst_pix,
    output logic                   rx_msg_valid,
    output logic [47:0]            rx_msg,
    output logic                   rx_in_reset
);

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{pclk_cam, rst_pcam, cap_data, cap_hs, cap_vs, link_epoch, link_up, new_epoch, clk_pix, rst_pix};
    /* verilator lint_on UNUSEDSIGNAL */

    assign {clean_data, clean_hs, clean_vs}  = '0;
    assign {probe_valid, probe_frames}       = '0;
    assign {frag_start, frag_current, frag_class, frag_sof, frag_eof, frag_seq, frag_frame, frag_length} = '0;
    assign {frag_word_valid, frag_word, frag_end, frag_cut} = '0;
    assign {header_errors, body_crc_errors, stale_messages, data_fragments} = '0;
    assign {sequence_breaks, truncated_fragments, lost_messages} = '0;
    assign {rx_msg_valid, rx_msg, rx_in_reset} = '0;

endmodule
