module tb_frag (
    input  logic        clk_pix,
    input  logic        rst_pix,
    input  logic        clk_q,
    input  logic        rst_q,

    input  logic        pf_valid_0,
    input  logic [35:0] pf_data_0,
    output logic        pf_ready_0,
    input  logic        pf_commit_0,
    output logic [10:0] pf_free_0,
    output logic        pf_in_reset_0,
    input  logic        pf_valid_1,
    input  logic [35:0] pf_data_1,
    output logic        pf_ready_1,
    input  logic        pf_commit_1,
    output logic [10:0] pf_free_1,
    output logic        pf_in_reset_1,

    input  logic [23:0] video_rgb,
    input  logic        video_hs,
    input  logic        video_vs,
    input  logic        video_de,
    input  logic [5:0]  video_gap_left,
    output logic [23:0] ser_rgb,
    output logic        ser_hs,
    output logic        ser_vs,
    output logic        ser_de,

    input  logic        rx_msg_valid,
    input  logic [47:0] rx_msg,
    input  logic        rx_in_reset,
    input  logic [7:0]  up_retired_0,
    input  logic [7:0]  up_retired_1,
    input  logic [15:0] up_held_count,
    input  logic [6:0]  up_grant,
    input  logic        up_valid,
    input  logic [1:0]  up_epoch,
    input  logic [7:0]  up_seen_0,
    input  logic [7:0]  up_seen_1,

    input  logic        link_usable,
    input  logic        flush_cause,
    output logic [1:0]  link_state,
    output logic [1:0]  link_epoch,
    output logic        link_new_epoch,
    output logic [31:0] count_fragments,
    output logic [31:0] count_frames_0,
    output logic [31:0] count_frames_1,
    output logic [31:0] count_abandoned_0,
    output logic [31:0] count_abandoned_1,
    output logic [31:0] count_lost_0,
    output logic [31:0] count_lost_1,
    output logic [31:0] count_credit,
    output logic [31:0] count_probe,
    output logic [31:0] count_resync,
    output logic [31:0] count_flushes,
    output logic [31:0] count_resyncs,
    output logic [31:0] count_stale,
    output logic [31:0] count_underrun,

    // PROBES
    output logic [1:0]  probe_ready,
    output logic [1:0]  probe_restart,
    output logic [7:0]  probe_credits,
    output logic [7:0]  probe_outstanding_0,
    output logic [7:0]  probe_outstanding_1,
    output logic        probe_on_wire,
    output logic [1:0]  probe_started
);

    logic [1:0][10:0] pf_free;
    logic [1:0][31:0] count_frames;
    logic [1:0][31:0] count_abandoned;
    logic [1:0][31:0] count_lost;

    fragmenter_merger #(.CLASSES(2)) dut (
        .clk_pix, .rst_pix, .clk_q, .rst_q,
        .pf_valid    ({pf_valid_1, pf_valid_0}),
        .pf_data     ({pf_data_1, pf_data_0}),
        .pf_ready    ({pf_ready_1, pf_ready_0}),
        .pf_commit   ({pf_commit_1, pf_commit_0}),
        .pf_free     (pf_free),
        .pf_in_reset ({pf_in_reset_1, pf_in_reset_0}),
        .video_rgb, .video_hs, .video_vs, .video_de, .video_gap_left,
        .ser_rgb, .ser_hs, .ser_vs, .ser_de,
        .rx_msg_valid, .rx_msg, .rx_in_reset,
        .up_retired  ({up_retired_1, up_retired_0}),
        .up_held_count, .up_grant, .up_valid, .up_epoch,
        .up_seen     ({up_seen_1, up_seen_0}),
        .link_usable, .flush_cause, .flush_request (1'b0), .link_state, .link_epoch, .link_new_epoch,
        .count_fragments,
        .count_frames,
        .count_abandoned,
        .count_lost_at_flush (count_lost),
        .count_credit, .count_probe, .count_resync, .count_flushes, .count_resyncs,
        .count_stale, .count_underrun
    );

    assign pf_free_0         = pf_free[0];
    assign pf_free_1         = pf_free[1];
    assign count_frames_0    = count_frames[0];
    assign count_frames_1    = count_frames[1];
    assign count_abandoned_0 = count_abandoned[0];
    assign count_abandoned_1 = count_abandoned[1];
    assign count_lost_0      = count_lost[0];
    assign count_lost_1      = count_lost[1];

    assign probe_ready         = dut.frame_ready;
    assign probe_restart       = dut.fifo_restart;
    assign probe_credits       = dut.credits;
    assign probe_outstanding_0 = dut.cum_reserved[0] - dut.cum_released[0];
    assign probe_outstanding_1 = dut.cum_reserved[1] - dut.cum_released[1];

    assign probe_on_wire = dut.busy && !dut.frag_control && dut.payload_left > 7'd6;
    assign probe_started = dut.started;

endmodule
