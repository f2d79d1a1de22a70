// Hub link controller, fragmenter and downstream video merger of one link.
module fragmenter_merger #(
    parameter int CLASSES = 2
) (
    input  logic                     clk_pix,
    input  logic                     rst_pix,

    // PREFETCH WRITE PORTS
    input  logic                     clk_q,
    input  logic                     rst_q,
    input  logic [CLASSES-1:0]       pf_valid,
    input  logic [CLASSES-1:0][35:0] pf_data,
    output logic [CLASSES-1:0]       pf_ready,
    input  logic [CLASSES-1:0]       pf_commit,
    output logic [CLASSES-1:0][10:0] pf_free,
    output logic [CLASSES-1:0]       pf_in_reset,

    // VIDEO
    input  logic [23:0]              video_rgb,
    input  logic                     video_hs,
    input  logic                     video_vs,
    input  logic                     video_de,
    input  logic [5:0]               video_gap_left,
    output logic [23:0]              ser_rgb,
    output logic                     ser_hs,
    output logic                     ser_vs,
    output logic                     ser_de,

    // UPSTREAM
    input  logic                     rx_msg_valid,
    input  logic [47:0]              rx_msg,
    input  logic                     rx_in_reset,       // separator's message FIFO restarting
    input  logic [CLASSES-1:0][7:0]  up_retired,
    input  logic [15:0]              up_held_count,
    input  logic [6:0]               up_grant,
    input  logic                     up_valid,
    input  logic [1:0]               up_epoch,          // epoch of the up_* state
    input  logic [CLASSES-1:0][7:0]  up_seen,           // last frames seen in the epoch before

    // SUPERVISOR AND STATUS
    input  logic                     link_usable,
    input  logic                     flush_cause,
    input  logic                     flush_request,     // host flush from the register block
    output logic [1:0]               link_state,
    output logic [1:0]               link_epoch,
    output logic [6:0]               link_credits,      // downstream credits available
    output logic                     link_new_epoch,    // pulse after every new epoch and after reset
    output logic [31:0]              count_fragments,
    output logic [CLASSES-1:0][31:0] count_frames,
    output logic [CLASSES-1:0][31:0] count_abandoned,
    output logic [CLASSES-1:0][31:0] count_lost_at_flush,
    output logic [31:0]              count_credit,
    output logic [31:0]              count_probe,
    output logic [31:0]              count_resync,
    output logic [31:0]              count_flushes,
    output logic [31:0]              count_resyncs,
    output logic [31:0]              count_stale,
    output logic [31:0]              count_underrun
);

    localparam logic [1:0] DOWN   = 2'd0;
    localparam logic [1:0] LEARN  = 2'd1;
    localparam logic [1:0] RESYNC = 2'd2;
    localparam logic [1:0] RUN    = 2'd3;

    localparam logic [1:0] TYPE_DATA   = 2'd0;
    localparam logic [1:0] TYPE_CREDIT = 2'd1;
    localparam logic [1:0] TYPE_PROBE  = 2'd2;
    localparam logic [1:0] TYPE_RESYNC = 2'd3;

    localparam logic [7:0] OP_REQUEST = 8'd1;
    localparam logic [7:0] OP_ACK     = 8'd2;
    localparam logic [7:0] OP_FLUSH   = 8'd3;

    localparam int          WINDOW        = 72;
    localparam logic [12:0] PROBE_CLOCKS  = 13'd5940;   // 80 us of clk_pix
    localparam logic [3:0]  REFRESH_LINES = 4'd8;
    localparam logic [7:0]  NO_FRAME      = 8'hFF;
    localparam int          CLASS_BITS    = CLASSES > 1 ? $clog2(CLASSES) : 1;
    localparam int          BODY_CLASSES  = CLASSES < 3 ? CLASSES : 3;

    function automatic logic [7:0] crc8_40(input logic [39:0] data);
        logic [7:0] crc;
        crc = 8'hFF;
        for (int i = 39; i >= 0; i--)
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
        return crc;
    endfunction

    function automatic logic at_or_after(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] difference;
        difference = a - b;
        return difference < 8'd128;
    endfunction

    // PREFETCH
    logic [CLASSES-1:0]       frame_ready;
    logic [CLASSES-1:0][10:0] frame_length;
    logic [CLASSES-1:0][4:0]  frame_need;
    logic [CLASSES-1:0][9:0]  frame_words;      // gap words for the whole frame in one fragment
    logic [CLASSES-1:0][23:0] peek;
    logic [CLASSES-1:0][4:0]  buffered;
    logic [CLASSES-1:0][1:0]  take;
    logic [CLASSES-1:0]       finish;
    logic [CLASSES-1:0]       drop;
    logic [CLASSES-1:0]       fifo_restart;

    for (genvar c = 0; c < CLASSES; c++) begin : g_prefetch
        frag_prefetch u_prefetch (
            .clk_pix     (clk_pix),
            .rst_pix     (rst_pix),
            .clk_q       (clk_q),
            .rst_q       (rst_q),
            .pf_valid    (pf_valid[c]),
            .pf_data     (pf_data[c]),
            .pf_ready    (pf_ready[c]),
            .pf_commit   (pf_commit[c]),
            .pf_free     (pf_free[c]),
            .pf_in_reset (pf_in_reset[c]),
            .ready       (frame_ready[c]),
            .length      (frame_length[c]),
            .need        (frame_need[c]),
            .words       (frame_words[c]),
            .peek        (peek[c]),
            .buffered    (buffered[c]),
            .take        (take[c]),
            .finish      (finish[c]),
            .drop        (drop[c]),
            .restart     (fifo_restart[c])
        );
    end

    // INPUT REGISTERS
    // Every input from another unit lands in a flop here first. A flush or a change of
    // link_usable takes effect on the edge after the one that samples it, and a message on
    // the second edge after, because its ledger entry is read from block RAM on the way. The
    // rise of rx_in_reset also takes two edges, because it is found between two flops. The
    // link counts as usable out of reset, so the controller starts in LEARN as the model does
    // and drops to DOWN a cycle later if it is not.
    //
    // A restart of the separator's FIFO means a pclk_cam reset, which loses the frames held in
    // the reassembler. In RUN it is a flush cause, and outside RUN the grant already fixed
    // would leave their credits out, so the controller goes through LEARN.
    logic        usable_q;
    logic        flush_q;
    logic        request_q;
    logic        msg_reset_p;
    logic        msg_reset_q;
    logic        upstream_lost_q;                      // the separator's FIFO began a restart
    logic        msg_valid_p;
    logic [47:0] msg_p;
    logic        msg_valid_q;
    logic [47:0] msg_q;

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            usable_q    <= 1'b1;
            flush_q     <= 1'b0;
            request_q   <= 1'b0;
            msg_reset_p <= 1'b1;
            msg_reset_q <= 1'b1;
            upstream_lost_q <= 1'b0;
            msg_valid_p <= 1'b0;
            msg_p       <= '0;
            msg_valid_q <= 1'b0;
            msg_q       <= '0;
        end else begin
            usable_q    <= link_usable;
            flush_q     <= flush_cause;
            request_q   <= flush_request;
            msg_reset_p <= rx_in_reset;
            msg_reset_q <= msg_reset_p;
            upstream_lost_q <= msg_reset_p && !msg_reset_q;
            msg_valid_p <= rx_msg_valid;
            msg_p       <= rx_msg;
            msg_valid_q <= msg_valid_p;
            msg_q       <= msg_p;
        end
    end

    // VIDEO STAGE
    // The word and its gap are registered as they come from the display receiver, and
    // everything derived from them is computed from these flops in the decision cycle.
    logic [23:0] s1_rgb;
    logic        s1_hs, s1_vs, s1_de;
    logic [5:0]  s1_gap;
    logic [5:0]  s1_gap_ahead;          // video_gap_left as it came, also in the quiet run
    logic        prior_hs, prior_de;
    logic        s1_line_start;
    logic        quiet_next;            // the word now entering s1 starts nothing
    logic        s1_control_fits;
    logic        s1_data_room;
    logic [6:0]  s1_fit_bytes;
    logic [5:0]  gap_capped;
    logic [5:0]  gap_words;             // payload words that fit

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            s1_rgb   <= '0;
            s1_hs    <= 1'b0;
            s1_vs    <= 1'b0;
            s1_de    <= 1'b0;
            s1_gap   <= '0;
            s1_gap_ahead <= '0;
            prior_hs <= 1'b0;
            prior_de <= 1'b0;
        end else begin
            s1_rgb   <= video_rgb;
            s1_hs    <= video_hs;
            s1_vs    <= video_vs;
            s1_de    <= video_de;
            s1_gap   <= quiet_next ? 6'd0 : video_gap_left;
            s1_gap_ahead <= video_gap_left;
            prior_hs <= s1_hs;
            prior_de <= s1_de;
        end
    end

    assign gap_capped      = s1_gap > 6'd40 ? 6'd40 : s1_gap;
    assign gap_words       = s1_gap > 6'd40 ? 6'd38 : s1_gap > 6'd2 ? s1_gap - 6'd2 : 6'd0;
    assign s1_fit_bytes    = gap_capped > 6'd2 ? 7'({gap_capped - 6'd2, 1'b0}) + 7'(gap_capped - 6'd2) : 7'd0;
    assign s1_line_start   = (s1_de && !prior_de) || (s1_hs && !prior_hs);
    assign s1_control_fits = |s1_gap[5:2];
    assign s1_data_room    = |s1_gap[5:2] || &s1_gap[1:0];

    // PIECES
    // A display without line starts gives one endless gap, which is cut into pieces of 4,096
    // words. The 80 words before each boundary start nothing, so the far end sees at least 41
    // idle words there. The quiet run is applied as a zero gap at the s1 input, which keeps it
    // out of the start decision. It needs the line start of the entering word, which the
    // lookahead of the word in s1 gives (a distance of 1).
    logic [11:0] piece_words;           // words since the last line start or boundary, up to the word before s1
    logic [11:0] piece_words_next;
    logic        piece_end_q;           // the word in s1 is a piece boundary
    logic        piece_end_next;
    logic        piece_last_q;          // piece_words is 4,094
    logic        near_end_q;            // piece_words is 4,014 to 4,093
    logic        s1_piece_start;        // line start or piece boundary

    assign piece_words_next = s1_line_start ? 12'd0 : piece_words + 12'd1;
    assign piece_end_next   = piece_last_q && !s1_line_start;
    assign s1_piece_start   = s1_line_start || piece_end_q;
    assign quiet_next       = near_end_q && !s1_line_start && s1_gap_ahead != 6'd1;

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            piece_words  <= '0;
            piece_end_q  <= 1'b0;
            piece_last_q <= 1'b0;
            near_end_q   <= 1'b0;
        end else begin
            piece_words  <= piece_words_next;
            piece_end_q  <= piece_end_next;
            piece_last_q <= piece_words_next == 12'd4094;
            near_end_q   <= piece_words_next >= 12'd4014 && piece_words_next <= 12'd4093;
        end
    end

    // STATE
    logic [1:0]  state;
    logic [1:0]  epoch;
    logic        state_lost;
    logic [6:0]  grant;
    logic        grant_taken;           // the grant of this epoch came from the reassembler
    logic [CLASSES-1:0][7:0] seen_q;    // taken with the grant
    logic [7:0]  credits;
    logic [7:0]  held_seen;             // low byte of the last held count

    logic        resync_sent;
    logic [3:0]  lines;
    logic [39:0] last_credit;
    logic [12:0] since_probe;
    logic [23:0] now;

    logic [CLASSES-1:0]       admitted;
    logic [CLASSES-1:0]       started;
    logic [CLASSES-1:0]       drop_pending;
    logic [CLASSES-1:0][10:0] remaining;
    logic [CLASSES-1:0][9:0]  rest_words;       // gap words for the rest in one fragment
    logic [CLASSES-1:0][7:0]  frame_number;
    logic [CLASSES-1:0][7:0]  next_frame;
    logic [CLASSES-1:0][7:0]  next_seq;
    logic [CLASSES-1:0][7:0]  last_eof;

    // ledger per class: entries oldest..next_frame-1
    logic [CLASSES-1:0][7:0]  oldest;
    logic [CLASSES-1:0][7:0]  cum_reserved;
    logic [CLASSES-1:0][7:0]  cum_released;
    logic [CLASSES-1:0][23:0] head_time;
    logic [CLASSES-1:0]       head_old;         // the head entry is 80 us old

    // link controller events
    logic       event_flush;
    logic       event_down;
    logic       advance;
    logic       learn;
    logic       acknowledge;
    logic       new_epoch;
    logic [1:0] state_next;
    logic [CLASSES-1:0] abandon;

    // fragment on the wire
    logic        busy;
    logic [1:0]  emit_pos;              // 1 header word 1, 2 and 3 body words
    logic        frag_control;
    logic        frag_eof;
    logic [CLASS_BITS-1:0] frag_class;
    logic [39:0] frag_header;           // header bits 47:8
    logic [39:0] frag_body;
    logic [6:0]  payload_left;
    logic        frag_cut;

    // FIT
    // A frame fits when the gap holds its words, two header words and a payload word for every
    // three bytes. The words are kept beside the bytes, so the compare with the gap is six bits
    // wide. A fragment that fills the gap takes exactly gap - 2 payload words.
    logic [CLASSES-1:0]       fits_rest;        // the rest of the started frame fits
    logic [CLASSES-1:0]       fits_frame;       // the whole waiting frame fits
    logic [CLASSES-1:0][10:0] rest_after;       // bytes left after a fragment that fills the gap
    logic [CLASSES-1:0][10:0] frame_after;
    logic [CLASSES-1:0][9:0]  words_after;

    always_comb
        for (int c = 0; c < CLASSES; c++) begin
            fits_rest[c]   = rest_words[c] <= 10'd40 && s1_gap >= 6'(rest_words[c]);
            fits_frame[c]  = frame_words[c] <= 10'd40 && s1_gap >= 6'(frame_words[c]);
            rest_after[c]  = remaining[c] - 11'(s1_fit_bytes);
            frame_after[c] = frame_length[c] - 11'(s1_fit_bytes);
            words_after[c] = (started[c] ? rest_words[c] : frame_words[c]) - 10'(gap_words);
        end

    // MESSAGE STAGE
    logic        message;
    logic        message_header_only;
    logic [1:0]  message_type;
    logic [1:0]  message_epoch;
    logic [7:0]  message_byte [5];
    logic        credit_message;

    assign message             = msg_valid_q && state != DOWN;
    assign message_type        = msg_q[47:46];
    assign message_epoch       = msg_q[45:44];
    assign message_header_only = msg_q[43];
    assign credit_message      = message && !message_header_only && message_type == TYPE_CREDIT
                                 && message_epoch == epoch && state == RUN;
    always_comb
        for (int i = 0; i < 5; i++)
            message_byte[i] = msg_q[39 - 8 * i -: 8];

    // LEDGER MEMORY
    // One block RAM per class, an entry per frame number: credits reserved before the frame
    // and its admission time. Frame f is kept at address f - 1, so the retired number in
    // rx_msg addresses the entry after the retired frame with no adder in front of the RAM's
    // address register. The RAM registers the entry at its output. An entry written on either
    // of the two edges since that read comes from a copy of the write.
    logic [CLASSES-1:0]       ledger_write;
    logic [CLASSES-1:0][7:0]  ledger_cum;
    logic [CLASSES-1:0][23:0] ledger_time;

    for (genvar c = 0; c < CLASSES; c++) begin : g_ledger
        (* ram_style = "block" *)
        logic [31:0] entries [128];
        logic [31:0] read_data;
        logic [31:0] read_data_q;
        logic [6:0]  read_frame;
        logic [6:0]  read_frame_p;
        logic [6:0]  write_frame;
        logic        last_write;
        logic [6:0]  last_frame;
        logic [31:0] last_data;
        logic [31:0] prior_data;
        logic        hit_last;          // entry written on the edge that moved the message to msg_q
        logic        hit_prior;         // entry written on the edge of the RAM read

        assign read_frame  = 7'(rx_msg[39 - 8 * c -: 8]);
        assign write_frame = next_frame[c][6:0] - 7'd1;

        always_ff @(posedge clk_pix) begin
            if (ledger_write[c])
                entries[write_frame] <= {cum_reserved[c], now};
            read_data   <= entries[read_frame];
            read_data_q <= read_data;
        end

        always_ff @(posedge clk_pix or posedge rst_pix) begin
            if (rst_pix) begin
                read_frame_p <= '0;
                last_write   <= 1'b0;
                last_frame   <= '0;
                last_data    <= '0;
                prior_data   <= '0;
                hit_last     <= 1'b0;
                hit_prior    <= 1'b0;
            end else begin
                read_frame_p <= read_frame;
                last_write   <= ledger_write[c];
                last_frame   <= write_frame;
                last_data    <= {cum_reserved[c], now};
                prior_data   <= last_data;
                hit_last     <= ledger_write[c] && write_frame == read_frame_p;
                hit_prior    <= last_write && last_frame == read_frame_p;
            end
        end

        assign {ledger_cum[c], ledger_time[c]} = hit_last ? last_data : hit_prior ? prior_data : read_data_q;
    end

    // LEDGER RELEASE
    // The window compares and the held count step are made while the message waits in msg_p,
    // against the state that the message in msg_q leaves behind. A retired number past the
    // newest entry releases the whole class, as in the model. Entries are released against
    // the ledger before this cycle's admission, which is exact because a retired number never
    // names a frame admitted in the same cycle.
    logic [CLASSES-1:0]       entries_held;
    logic [CLASSES-1:0]       release_some;
    logic [CLASSES-1:0]       release_all;
    logic [CLASSES-1:0][7:0]  released_to;
    logic [CLASSES-1:0][7:0]  oldest_next;
    logic [7:0]               held_seen_next;
    logic [7:0]               returned;

    logic [CLASSES-1:0]       in_window_q;      // retired at or after the oldest entry
    logic [CLASSES-1:0]       beyond_q;         // retired at or after the next frame
    logic [CLASSES-1:0][7:0]  after_retired_q;
    logic [7:0]               held_delta_q;     // credits are counted modulo 256

    // Both differences of each class are formed from registers, and the late release flags
    // only select them. The terms are added in carry-save form, so one carry chain follows.
    // The differences are kept apart, because a shared subtractor would put the select in
    // front of its carry chain.
    logic [CLASSES-1:0][7:0]  release_part;
    (* keep *) logic [CLASSES-1:0][7:0] release_all_delta;
    (* keep *) logic [CLASSES-1:0][7:0] release_some_delta;
    logic [7:0]               returned_sum;
    logic [7:0]               returned_carry;

    always_comb begin
        returned_sum   = credit_message ? held_delta_q : 8'd0;
        returned_carry = '0;
        for (int c = 0; c < CLASSES; c++) begin
            entries_held[c] = oldest[c] != next_frame[c];
            release_some[c] = credit_message && entries_held[c] && in_window_q[c];
            release_all[c]  = release_some[c] && (beyond_q[c] || after_retired_q[c] == next_frame[c]);
            released_to[c]  = release_all[c] ? cum_reserved[c] : ledger_cum[c];
            oldest_next[c]  = new_epoch ? 8'd0 : !release_some[c] ? oldest[c]
                            : release_all[c] ? next_frame[c] : after_retired_q[c];
            release_all_delta[c]  = cum_reserved[c] - cum_released[c];
            release_some_delta[c] = ledger_cum[c] - cum_released[c];
            release_part[c] = !release_some[c] ? 8'd0 : release_all[c] ? release_all_delta[c] : release_some_delta[c];
            {returned_sum, returned_carry} = {returned_sum ^ returned_carry ^ release_part[c],
                                              (returned_sum & returned_carry | returned_sum & release_part[c]
                                               | returned_carry & release_part[c]) << 1};
        end
        returned       = returned_sum + returned_carry;
        held_seen_next = new_epoch ? 8'd0 : credit_message ? msg_q[7:0] : held_seen;
    end

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            in_window_q     <= '0;
            beyond_q        <= '0;
            after_retired_q <= '0;
            held_delta_q    <= '0;
        end else begin
            // Every candidate for the next oldest entry and held count is compared, and the
            // late new_epoch and release only select, to keep them off the compare chains.
            for (int c = 0; c < CLASSES; c++) begin
                if (new_epoch)
                    in_window_q[c] <= at_or_after(msg_p[39 - 8 * c -: 8], 8'd0);
                else if (!release_some[c])
                    in_window_q[c] <= at_or_after(msg_p[39 - 8 * c -: 8], oldest[c]);
                else if (release_all[c])
                    in_window_q[c] <= at_or_after(msg_p[39 - 8 * c -: 8], next_frame[c]);
                else
                    in_window_q[c] <= at_or_after(msg_p[39 - 8 * c -: 8], after_retired_q[c]);
                beyond_q[c]        <= at_or_after(msg_p[39 - 8 * c -: 8], next_frame[c]);
                after_retired_q[c] <= msg_p[39 - 8 * c -: 8] + 8'd1;
            end
            if (new_epoch)
                held_delta_q <= msg_p[7:0];
            else if (credit_message)
                held_delta_q <= msg_p[7:0] - msg_q[7:0];
            else
                held_delta_q <= msg_p[7:0] - held_seen;
        end
    end

    // Credits returned by a message are kept apart for one cycle and folded in on the next
    // edge, which keeps the release arithmetic off the admission path.
    logic [7:0] returned_q;
    logic [7:0] credits_returned;

    assign credits_returned = credits + returned_q;

    // UPSTREAM CREDIT STATE
    // The reassembler's state is taken only while its epoch tag is the controller's epoch.
    // On the edge that starts an epoch the compare still sees the old epoch, so that edge
    // takes nothing. Until a state of the epoch arrives the credit messages carry the start
    // values, and no request is sent.
    logic                    up_current;
    logic                    grant_taken_next;
    logic [CLASSES-1:0][7:0] retired_q;
    logic [15:0]             held_count_q;
    logic [39:0]             credit_body_live;
    logic [39:0]             credit_body_next;

    // The body is formed without the epoch change first, because new_epoch comes late.
    localparam logic [39:0] CREDIT_START = {24'hFFFFFF, 16'h0000};

    assign up_current       = up_valid && up_epoch == epoch;
    assign grant_taken_next = !new_epoch && (grant_taken || up_current);

    always_comb begin
        credit_body_live = {24'hFFFFFF, up_current ? up_held_count : held_count_q};
        for (int c = 0; c < BODY_CLASSES; c++)
            credit_body_live[39 - 8 * c -: 8] = up_current ? up_retired[c] : retired_q[c];
        credit_body_next = new_epoch ? CREDIT_START : credit_body_live;
    end

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            retired_q    <= {CLASSES{NO_FRAME}};
            held_count_q <= '0;
            grant_taken  <= 1'b0;
            grant        <= 7'(WINDOW);
            seen_q       <= {CLASSES{NO_FRAME}};
        end else begin
            for (int c = 0; c < CLASSES; c++)
                retired_q[c] <= credit_body_next[39 - 8 * c -: 8];
            held_count_q <= credit_body_next[15:0];
            grant_taken <= grant_taken_next;
            if (!new_epoch && up_current && !grant_taken) begin
                grant       <= up_grant;
                seen_q      <= up_seen;
            end
        end
    end

    // MESSAGE BODIES
    logic [39:0] credit_body;
    logic [39:0] probe_body;
    logic [39:0] resync_body;

    always_comb begin
        credit_body = {24'hFFFFFF, held_count_q};
        probe_body  = {24'hFFFFFF, 16'h0000};
        resync_body = {OP_REQUEST, 1'b0, grant, 24'hFFFFFF};
        for (int c = 0; c < BODY_CLASSES; c++) begin
            credit_body[39 - 8 * c -: 8] = retired_q[c];
            probe_body[39 - 8 * c -: 8]  = last_eof[c];
            resync_body[23 - 8 * c -: 8] = seen_q[c];
        end
    end

    // MERGER DECISION
    logic        blank;
    logic        free_word;
    logic        considered;
    logic        resync_due;
    logic        credit_due;
    logic        probe_due;
    logic [3:0]  lines_seen;
    logic        start_resync, start_credit, start_probe, start_control, start_data;
    logic [CLASSES-1:0] admit;
    logic [CLASSES-1:0] start_class;
    logic [CLASS_BITS-1:0] data_class;
    logic [6:0]  data_bytes;
    logic        data_eof;
    logic [1:0]  start_type;
    logic [39:0] start_body;
    logic [39:0] start_header;

    // The state part of every due condition is registered a cycle ahead from the next state
    // (PLAN below), so the decision only combines these flops with the word's own flags.
    logic        plan_resync_q;         // a request is due on any word
    logic        plan_resync_line_q;    // a request is due on a line start
    logic        plan_credit_q;
    logic        plan_credit_line_q;
    logic        plan_probe_q;          // a probe is due if a head entry is old
    logic        plan_run_q;
    logic        plan_message_q;        // a request or a credit message is due on any word
    logic        plan_message_line_q;
    logic        any_due;
    logic        control_word;

    assign blank      = !s1_de;
    assign free_word  = blank && !busy;
    assign lines_seen = (s1_piece_start && lines < REFRESH_LINES) ? lines + 4'd1 : lines;

    assign resync_due = plan_resync_q || (plan_resync_line_q && s1_line_start);
    assign credit_due = plan_credit_q || (plan_credit_line_q && s1_line_start);
    assign probe_due  = plan_probe_q && |head_old;
    assign any_due    = plan_message_q || (plan_message_line_q && s1_line_start) || probe_due;

    assign control_word  = free_word && s1_control_fits;
    assign start_resync  = control_word && resync_due;
    assign start_credit  = control_word && !resync_due && credit_due;
    assign start_probe   = control_word && !resync_due && !credit_due && probe_due;
    assign start_control = control_word && any_due;
    assign considered    = free_word && plan_run_q && !start_control;

    // Express goes first. A class short of credits lets the next class try, and a frame is
    // admitted even where its first fragment does not fit. Every credit compare is made for
    // each set of earlier classes that may be admitted in the same word, so the compares run
    // in parallel and the admissions only select among them.
    localparam int SETS = 1 << CLASSES;

    logic [SETS-1:0][7:0]            need_of_set;
    logic [CLASSES*SETS-1:0][8:0]    need_with;         // need of a set plus one class
    logic [CLASSES*SETS-1:0]         covers;
    (* keep *) logic [SETS-1:0][7:0] credits_left;      // after admitting a set
    logic [9:0]                      cover_short;       // the need, inverted
    logic [9:0]                      cover_sum;
    logic [9:0]                      cover_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0]                     cover_total;       // only the carry out, bit 10, is used
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        for (int m = 0; m < SETS; m++) begin
            need_of_set[m] = '0;
            for (int k = 0; k < CLASSES; k++)
                if (m[k])
                    need_of_set[m] = need_of_set[m] + 8'(frame_need[k]);
            credits_left[m] = credits_returned - need_of_set[m];
        end
        // credits + returned_q >= need in carry-save form, so one carry chain is left. The sum
        // is not taken modulo 256 here, which only differs above 255 credits.
        for (int c = 0; c < CLASSES; c++)
            for (int m = 0; m < SETS; m++) begin
                cover_short = ~{1'b0, need_with[c * SETS + m]};
                cover_sum   = {2'b00, credits} ^ {2'b00, returned_q} ^ cover_short;
                cover_carry = {2'b00, credits & returned_q} | {2'b00, credits} & cover_short
                              | {2'b00, returned_q} & cover_short;
                cover_total = {1'b0, cover_sum} + {cover_carry, 1'b0} + 11'd1;
                covers[c * SETS + m] = cover_total[10];
            end
    end

    // The needs are registered a cycle before they are compared. A frame is ready at the
    // earliest one edge after its descriptor is loaded, so a sum read with a ready frame is
    // never stale.
    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix)
            need_with <= '0;
        else
            for (int c = 0; c < CLASSES; c++)
                for (int m = 0; m < SETS; m++)
                    need_with[c * SETS + m] <= 9'(need_of_set[m]) + 9'(frame_need[c]);
    end

    // A class is willing when it holds an admitted frame or can admit one. In a word with a
    // data start every earlier class was unwilling, so no earlier admission takes credits,
    // and the start itself is the OR of the willing flags.
    logic [CLASSES-1:0] willing;

    // The admissions are worked out for a considered word and gated by it at the end.
    logic [CLASSES-1:0] admit_word;
    logic [CLASSES-1:0] start_word;

    always_comb begin
        admit_word = '0;
        start_word = '0;
        for (int c = 0; c < CLASSES; c++) begin
            willing[c] = admitted[c] || (frame_ready[c] && covers[c * SETS]);
            if (start_word == '0) begin
                if (!admitted[c] && frame_ready[c] && covers[c * SETS + int'(admit_word)])
                    admit_word[c] = 1'b1;
                if ((admitted[c] || admit_word[c]) && s1_data_room)
                    start_word[c] = 1'b1;
            end
        end
        admit       = considered ? admit_word : '0;
        start_class = considered ? start_word : '0;
        start_data  = considered && s1_data_room && |willing;
    end

    // Each class builds its header from registers alone, and the start only selects one.
    logic [CLASSES-1:0]       class_eof;    // a fragment of the class now would end its frame
    logic [CLASSES-1:0][6:0]  class_bytes;
    logic [CLASSES-1:0][7:0]  class_frame;
    logic [CLASSES-1:0][39:0] class_header;
    logic [39:0]              control_header;

    always_comb
        for (int c = 0; c < CLASSES; c++) begin
            class_eof[c]    = started[c] ? fits_rest[c] : fits_frame[c];
            class_bytes[c]  = !class_eof[c] ? s1_fit_bytes : started[c] ? 7'(remaining[c]) : 7'(frame_length[c]);
            class_frame[c]  = admitted[c] ? frame_number[c] : next_frame[c];
            class_header[c] = {4'hA, TYPE_DATA, epoch, 2'(c), !started[c], class_eof[c],
                               next_seq[c], class_frame[c], class_bytes[c], 5'd0};
        end

    // The fragment registers load the fragment that would start on this word, picked from
    // the due flags and the credit compares alone. The start itself only sets busy and the
    // first word, so its late decision fans out to few loads. A data start takes the first
    // class that is admitted or can be, and a control start the first due message.
    logic control_pick;

    always_comb begin
        control_pick = s1_control_fits && any_due;
        data_class   = CLASS_BITS'(CLASSES - 1);
        for (int c = CLASSES - 1; c >= 0; c--)
            if (willing[c])
                data_class = CLASS_BITS'(c);
        data_eof   = class_eof[data_class];
        data_bytes = class_bytes[data_class];
    end

    always_comb begin
        start_type     = resync_due ? TYPE_RESYNC : credit_due ? TYPE_CREDIT : TYPE_PROBE;
        start_body     = resync_due ? resync_body : credit_due ? credit_body : probe_body;
        control_header = {4'hA, start_type, epoch, 2'b00, 1'b0, 1'b0, 8'd0, 8'd0, 7'd6, 5'd0};
        start_header   = control_pick ? control_header : class_header[data_class];
    end

    // WORD OUT
    logic [23:0] word;
    logic        emitting;
    logic        payload_word;
    logic [1:0]  payload_take;
    logic        frag_done;

    assign emitting     = blank && busy;
    assign payload_word = !frag_control && emit_pos != 2'd1;
    assign payload_take = |payload_left[6:2] || &payload_left[1:0] ? 2'd3 : 2'(payload_left);
    assign frag_done    = emitting && (frag_control ? emit_pos == 2'd3 : payload_word && payload_left <= 7'd3);

    // one CRC for the header's second word and the body's second word
    logic [7:0] frag_crc;

    assign frag_crc = crc8_40(emit_pos == 2'd1 ? frag_header : frag_body);

    // The word of a fragment on the wire comes from registers alone. The start decision and
    // DE only choose between it, the first word of a new fragment and the idle word.
    logic [23:0] emit_word;

    always_comb begin
        emit_word = '0;
        if (emit_pos == 2'd1) begin
            emit_word = {frag_header[15:0], frag_crc};
        end else if (frag_control) begin
            emit_word = emit_pos == 2'd2 ? frag_body[39:16] : {frag_body[15:0], frag_crc};
        end else begin
            if (!frag_cut)
                emit_word = peek[frag_class];
            if (payload_take < 2'd3) emit_word[7:0]  = 8'h00;
            if (payload_take < 2'd2) emit_word[15:8] = 8'h00;
        end
    end

    // A start needs a free blank word, so the start alone selects between the new header and
    // what the registers give, and it is the last select in front of ser_rgb.
    logic        start_any;
    logic [23:0] held_word;

    assign start_any = free_word && (control_pick || (plan_run_q && s1_data_room && |willing));

    always_comb begin
        word = 24'h000000;
        if (busy)
            word = emit_word;
        held_word = s1_de ? s1_rgb : word;
    end

    always_comb
        for (int c = 0; c < CLASSES; c++)
            take[c] = emitting && payload_word && !frag_cut && frag_class == CLASS_BITS'(c) ? payload_take : 2'd0;

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            ser_rgb <= '0;
            ser_hs  <= 1'b0;
            ser_vs  <= 1'b0;
            ser_de  <= 1'b0;
        end else begin
            ser_rgb <= start_any ? start_header[39:16] : held_word;
            ser_hs  <= s1_hs;
            ser_vs  <= s1_vs;
            ser_de  <= s1_de;
        end
    end

    // PREFETCH CONTROL
    logic [CLASSES-1:0] on_wire;
    logic [CLASSES-1:0] underrun;

    always_comb begin
        for (int c = 0; c < CLASSES; c++) begin
            on_wire[c]  = busy && !frag_control && frag_class == CLASS_BITS'(c);
            drop[c]     = drop_pending[c] && !on_wire[c] && !fifo_restart[c];
            finish[c]   = on_wire[c] && frag_done && frag_eof && !frag_cut;
            underrun[c] = on_wire[c] && emitting && payload_word && !frag_cut
                          && buffered[c] < 5'(payload_take);
        end
    end

    // LINK CONTROLLER
    // The merger decision of this cycle comes first and the sampled event after it, which is
    // the order in which the C++ model takes a word and then a message.

    assign event_flush = flush_q || request_q || |fifo_restart || (upstream_lost_q && state == RUN);
    assign event_down  = !usable_q && state != DOWN;

    always_comb begin
        state_next  = state;
        advance     = 1'b0;
        learn       = 1'b0;
        acknowledge = 1'b0;
        if (event_down || (event_flush && state == RUN)) begin
            advance    = state == RUN;
            state_next = event_down ? DOWN : RESYNC;
        end else if (upstream_lost_q && state == RESYNC) begin
            state_next = LEARN;
        end else if (state == DOWN) begin
            if (usable_q)
                state_next = state_lost || upstream_lost_q ? LEARN : RESYNC;
        end else if (message && state == LEARN) begin
            learn      = 1'b1;
            state_next = RESYNC;
        end else if (message && !message_header_only && message_type == TYPE_RESYNC
                     && message_epoch == epoch) begin
            if (message_byte[0] == OP_ACK && state == RESYNC) begin
                acknowledge = 1'b1;
                state_next  = RUN;
            end else if (message_byte[0] == OP_FLUSH) begin
                advance    = 1'b1;
                state_next = RESYNC;
            end
        end
        new_epoch = advance || learn;
        for (int c = 0; c < CLASSES; c++)
            abandon[c] = advance && (start_class[c] ? !class_eof[c] : started[c]);
    end

    // REGISTERS
    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            state      <= LEARN;
            epoch      <= '0;
            state_lost <= 1'b1;
            credits    <= '0;
            returned_q <= '0;
            held_seen  <= '0;
        end else begin
            state <= state_next;
            if (learn) begin
                epoch      <= message_epoch + 2'd1;
                state_lost <= 1'b0;
            end else if (upstream_lost_q && state != RUN) begin
                state_lost <= 1'b1;
            end else if (advance) begin
                epoch <= epoch + 2'd1;
            end

            if (new_epoch)
                credits <= '0;
            else if (acknowledge)
                credits <= message_byte[1];
            else
                credits <= credits_left[admit];
            returned_q <= new_epoch || acknowledge ? 8'd0 : returned;
            held_seen  <= held_seen_next;
        end
    end

    // merger timers
    logic       credit_changed_next;
    logic       probe_timer_done_next;
    logic       resync_sent_next;
    logic [3:0] lines_next;

    // The four compares are kept as wires, so that synthesis cannot fold the late start_credit
    // and new_epoch into the compare chains, and only selects among their results.
    (* keep *) logic body_vs_live, last_vs_live, body_vs_start, last_vs_start;

    assign body_vs_live  = credit_body_live != credit_body;
    assign last_vs_live  = credit_body_live != last_credit;
    assign body_vs_start = credit_body != CREDIT_START;
    assign last_vs_start = last_credit != CREDIT_START;

    always_comb begin
        if (new_epoch)
            credit_changed_next = start_credit ? body_vs_start : last_vs_start;
        else
            credit_changed_next = start_credit ? body_vs_live : last_vs_live;
        probe_timer_done_next = new_epoch || (!start_probe && since_probe >= PROBE_CLOCKS - 13'd1);
        resync_sent_next      = !new_epoch && (start_resync || (resync_sent && !s1_piece_start));
        lines_next            = start_credit ? 4'd0 : lines_seen;
    end

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            resync_sent      <= 1'b0;
            lines            <= '0;
            last_credit      <= {24'hFFFFFF, 16'h0000};
            since_probe      <= PROBE_CLOCKS;
            now              <= '0;
        end else begin
            now         <= now + 24'd1;
            resync_sent <= resync_sent_next;
            lines       <= lines_next;
            if (start_credit)
                last_credit <= credit_body;
            if (new_epoch)
                since_probe <= PROBE_CLOCKS;
            else if (start_probe)
                since_probe <= 13'd1;
            else if (since_probe < PROBE_CLOCKS)
                since_probe <= since_probe + 13'd1;
        end
    end

    // PLAN
    // The due conditions of the next word, from the next state. They must follow every
    // register they are made from, so they use the same next values. A piece boundary on the
    // next word is known now, so its line-start terms join those of any word.
    logic resync_any_next, resync_line_next, credit_any_next, credit_line_next;

    always_comb begin
        resync_line_next = state_next == RESYNC && grant_taken_next;
        resync_any_next  = resync_line_next && (!resync_sent_next || piece_end_next);
        credit_line_next = (state_next == RESYNC || state_next == RUN) && lines_next == REFRESH_LINES - 4'd1;
        credit_any_next  = (state_next == RESYNC || state_next == RUN)
                           && (credit_changed_next || lines_next >= REFRESH_LINES)
                           || (credit_line_next && piece_end_next);
    end

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            plan_resync_q       <= 1'b0;
            plan_resync_line_q  <= 1'b0;
            plan_credit_q       <= 1'b0;
            plan_credit_line_q  <= 1'b0;
            plan_message_q      <= 1'b0;
            plan_message_line_q <= 1'b0;
            plan_probe_q        <= 1'b0;
            plan_run_q          <= 1'b0;
        end else begin
            plan_resync_q       <= resync_any_next;
            plan_resync_line_q  <= resync_line_next;
            plan_credit_q       <= credit_any_next;
            plan_credit_line_q  <= credit_line_next;
            plan_message_q      <= resync_any_next || credit_any_next;
            plan_message_line_q <= resync_line_next || credit_line_next;
            plan_probe_q        <= state_next == RUN && probe_timer_done_next;
            plan_run_q          <= state_next == RUN;
        end
    end

    // classes and ledger
    // The probe age is registered and is only set while the class holds entries, so the
    // probe needs no ledger compare. A new head starts young.
    always_comb
        for (int c = 0; c < CLASSES; c++)
            ledger_write[c] = admit[c];

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            admitted     <= '0;
            started      <= '0;
            drop_pending <= '0;
            remaining    <= '0;
            rest_words   <= '0;
            frame_number <= '0;
            next_frame   <= '0;
            next_seq     <= '0;
            last_eof     <= {CLASSES{NO_FRAME}};
            oldest       <= '0;
            cum_reserved <= '0;
            cum_released <= '0;
            head_time    <= '0;
            head_old     <= '0;
        end else begin
            for (int c = 0; c < CLASSES; c++) begin
                if (new_epoch || fifo_restart[c]) begin
                    admitted[c] <= 1'b0;
                    started[c]  <= 1'b0;
                end else if (admit[c] || start_class[c]) begin
                    admitted[c] <= !(start_class[c] && class_eof[c]);
                    started[c]  <= start_class[c] && !class_eof[c];
                end

                if (start_class[c]) begin
                    remaining[c]  <= class_eof[c] ? 11'd0 : started[c] ? rest_after[c] : frame_after[c];
                    rest_words[c] <= words_after[c];
                end

                if (admit[c])
                    frame_number[c] <= next_frame[c];

                if (fifo_restart[c])
                    drop_pending[c] <= 1'b0;
                else if (abandon[c])
                    drop_pending[c] <= 1'b1;
                else if (drop[c])
                    drop_pending[c] <= 1'b0;

                if (new_epoch) begin
                    next_frame[c]   <= '0;
                    next_seq[c]     <= '0;
                    last_eof[c]     <= NO_FRAME;
                    oldest[c]       <= '0;
                    cum_reserved[c] <= '0;
                    cum_released[c] <= '0;
                    head_old[c]     <= 1'b0;
                end else begin
                    if (admit[c]) begin
                        next_frame[c]   <= next_frame[c] + 8'd1;
                        cum_reserved[c] <= cum_reserved[c] + 8'(frame_need[c]);
                    end
                    if (start_class[c]) begin
                        next_seq[c] <= next_seq[c] + 8'd1;
                        if (class_eof[c])
                            last_eof[c] <= admitted[c] ? frame_number[c] : next_frame[c];
                    end

                    if (release_some[c])
                        cum_released[c] <= released_to[c];
                    oldest[c] <= oldest_next[c];

                    // The probe age is registered and is only set while the class holds
                    // entries, so the probe needs no ledger compare. A new head starts young.
                    if (release_some[c] && !release_all[c]) begin
                        head_time[c] <= ledger_time[c];
                        head_old[c]  <= now + 24'd1 - ledger_time[c] >= 24'(PROBE_CLOCKS);
                    end else if (release_all[c] || (admit[c] && !entries_held[c])) begin
                        head_time[c] <= now;
                        head_old[c]  <= 1'b0;
                    end else begin
                        head_old[c]  <= entries_held[c] && now + 24'd1 - head_time[c] >= 24'(PROBE_CLOCKS);
                    end
                end
            end
        end
    end

    // fragment
    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            busy         <= 1'b0;
            emit_pos     <= '0;
            frag_control <= 1'b0;
            frag_eof     <= 1'b0;
            frag_class   <= '0;
            frag_header  <= '0;
            frag_body    <= '0;
            payload_left <= '0;
            frag_cut     <= 1'b0;
        end else begin
            // The fragment registers load on every word without a fragment, so their enable
            // is a register and not the merger decision.
            if (!busy) begin
                busy         <= start_control || start_data;
                emit_pos     <= 2'd1;
                frag_control <= control_pick;
                frag_eof     <= data_eof;
                frag_class   <= data_class;
                frag_header  <= start_header;
                frag_body    <= start_body;
                payload_left <= data_bytes;
            end else if (emitting) begin
                busy     <= !frag_done;
                emit_pos <= emit_pos == 2'd3 ? 2'd3 : emit_pos + 2'd1;
                if (payload_word)
                    payload_left <= payload_left - 7'(payload_take);
            end

            // The prefetch restart took the rest of the frame, so the fragment on the wire is
            // finished with zero bytes to keep its length.
            if (|(fifo_restart & (start_class | on_wire)))
                frag_cut <= 1'b1;
            else if (frag_done || !busy)
                frag_cut <= 1'b0;
        end
    end

    // FRAMES LOST AT A FLUSH
    // The last frame started in an epoch is kept through RESYNC, and the acknowledge names the
    // last frame the module saw of that epoch. The frames in between never reached the module.
    // An epoch left from RESYNC sent no data, and after LEARN the frames started before the
    // reset are unknown, so nothing is counted at the acknowledge then. A started number of
    // 255 alone does not ensure that. After LEARN the module names a frame of its old epoch,
    // and 255 counts as later than any name from 128 to 254.
    logic [CLASSES-1:0][7:0] last_started;
    logic                    started_known;     // last_started belongs to an epoch that ran
    logic [CLASSES-1:0][7:0] lost_span;
    logic [CLASSES-1:0]      lost_now;

    always_comb
        for (int c = 0; c < CLASSES; c++) begin
            lost_span[c] = last_started[c] - message_byte[2 + c];
            lost_now[c]  = acknowledge && started_known && lost_span[c] != 8'd0 && lost_span[c] < 8'd128;
        end

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            last_started  <= {CLASSES{NO_FRAME}};
            started_known <= 1'b0;
        end else begin
            for (int c = 0; c < CLASSES; c++) begin
                if (start_class[c] && !started[c])
                    last_started[c] <= class_frame[c];
                else if (acknowledge || learn || (advance && state != RUN))
                    last_started[c] <= NO_FRAME;
            end
            if (advance)
                started_known <= state == RUN;
            else if (acknowledge || learn)
                started_known <= 1'b0;
        end
    end

    // COUNTERS
    // The events are registered first and counted a cycle later, to keep the counter enables
    // off the merger decision.
    logic               fragment_event;
    logic [CLASSES-1:0] frame_event;
    logic [CLASSES-1:0] abandon_event;
    logic [CLASSES-1:0] lost_event;
    logic [CLASSES-1:0][7:0] lost_frames;   // frames to add at lost_event
    logic               credit_event;
    logic               probe_event;
    logic               resync_event;
    logic               flush_event;
    logic               resynced_event;
    logic               stale_event;
    logic               underrun_event;

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            fragment_event <= 1'b0;
            frame_event    <= '0;
            abandon_event  <= '0;
            lost_event     <= '0;
            lost_frames    <= '0;
            credit_event   <= 1'b0;
            probe_event    <= 1'b0;
            resync_event   <= 1'b0;
            flush_event    <= 1'b0;
            resynced_event <= 1'b0;
            stale_event    <= 1'b0;
            underrun_event <= 1'b0;
        end else begin
            fragment_event <= start_data;
            frame_event    <= start_class & class_eof;
            abandon_event  <= abandon;
            lost_event     <= lost_now;
            lost_frames    <= lost_span;
            credit_event   <= start_credit;
            probe_event    <= start_probe;
            resync_event   <= start_resync;
            flush_event    <= advance;
            resynced_event <= acknowledge;
            stale_event    <= message && !message_header_only && message_type != TYPE_RESYNC
                              && message_epoch != epoch && state != LEARN;
            underrun_event <= |underrun;
        end
    end

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            count_fragments <= '0;
            count_frames    <= '0;
            count_abandoned <= '0;
            count_lost_at_flush <= '0;
            count_credit    <= '0;
            count_probe     <= '0;
            count_resync    <= '0;
            count_flushes   <= '0;
            count_resyncs   <= '0;
            count_stale     <= '0;
            count_underrun  <= '0;
        end else begin
            count_fragments <= count_fragments + 32'(fragment_event);
            for (int c = 0; c < CLASSES; c++) begin
                count_frames[c]    <= count_frames[c] + 32'(frame_event[c]);
                count_abandoned[c] <= count_abandoned[c] + 32'(abandon_event[c]);
                if (lost_event[c])
                    count_lost_at_flush[c] <= count_lost_at_flush[c] + 32'(lost_frames[c]);
            end
            count_credit   <= count_credit + 32'(credit_event);
            count_probe    <= count_probe + 32'(probe_event);
            count_resync   <= count_resync + 32'(resync_event);
            count_flushes  <= count_flushes + 32'(flush_event);
            count_resyncs  <= count_resyncs + 32'(resynced_event);
            count_stale    <= count_stale + 32'(stale_event);
            count_underrun <= count_underrun + 32'(underrun_event);
        end
    end

    assign link_state = state;
    assign link_epoch = epoch;
    assign link_credits = credits[6:0];

    // The separator restarts its sequence state on this pulse, also when a reset leaves the
    // epoch value unchanged.
    logic fresh;

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            fresh          <= 1'b1;
            link_new_epoch <= 1'b0;
        end else begin
            fresh          <= 1'b0;
            link_new_epoch <= new_epoch || fresh;
        end
    end

endmodule
