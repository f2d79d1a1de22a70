// Upstream tunnel separator of one link, clean camera video and received control messages.
module separator #(
    parameter int COUNT_WIDTH = 32
) (
    input  logic                   pclk_cam,
    input  logic                   rst_pcam,
    input  logic [11:0]            cap_data,
    input  logic                   cap_hs,
    input  logic                   cap_vs,
    input  logic [1:0]             link_epoch,          // synchronized from clk_pix
    input  logic                   link_up,             // synchronized from clk_pix
    input  logic                   new_epoch,           // pulse, from the generation bit of the link state

    output logic [11:0]            clean_data,
    output logic                   clean_hs,
    output logic                   clean_vs,

    output logic                   probe_valid,
    output logic [23:0]            probe_frames,

    output logic                   frag_start,
    output logic                   frag_current,
    output logic [1:0]             frag_epoch,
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

    localparam logic [3:0] MARKER     = 4'b1010;
    localparam logic [1:0] TYPE_DATA   = 2'd0;
    localparam logic [1:0] TYPE_CREDIT = 2'd1;
    localparam logic [1:0] TYPE_PROBE  = 2'd2;
    localparam logic [1:0] TYPE_RESYNC = 2'd3;
    localparam int MAX_DATA_BYTES = 66;
    localparam int CONTROL_BYTES  = 6;

    // CRC-8, polynomial 0x07, MSB first
    function automatic logic [7:0] crc8_bit(input logic [7:0] crc, input logic bit_in);
        logic feedback;
        feedback = crc[7] ^ bit_in;
        return {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    endfunction

    function automatic logic [7:0] crc8_word(input logic [7:0] crc, input logic [11:0] word);
        logic [7:0] value;
        value = crc;
        for (int i = 11; i >= 0; i--)
            value = crc8_bit(value, word[i]);
        return value;
    endfunction

    function automatic logic [7:0] crc8_nibble(input logic [7:0] crc, input logic [3:0] nibble);
        logic [7:0] value;
        value = crc;
        for (int i = 3; i >= 0; i--)
            value = crc8_bit(value, nibble[i]);
        return value;
    endfunction

    // INPUT STAGE
    logic [11:0] word;
    logic        word_hs, word_vs, line_start;
    logic [1:0]  epoch;
    logic        parse_enable, epoch_start;

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            word         <= '0;
            word_hs      <= 1'b0;
            word_vs      <= 1'b0;
            line_start   <= 1'b0;
            epoch        <= '0;
            parse_enable <= 1'b0;
            epoch_start  <= 1'b0;
        end else begin
            word         <= cap_data;
            word_hs      <= cap_hs;
            word_vs      <= cap_vs;
            line_start   <= cap_hs && !word_hs;
            epoch        <= link_epoch;
            parse_enable <= link_up;
            epoch_start  <= new_epoch || link_epoch != epoch;
        end
    end

    // CLEAN VIDEO
    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            clean_data <= '0;
            clean_hs   <= 1'b0;
            clean_vs   <= 1'b0;
        end else begin
            clean_data <= word_hs ? word : 12'd0;
            clean_hs   <= word_hs;
            clean_vs   <= word_vs;
        end
    end

    // GAP PARSER
    typedef enum logic [1:0] {
        IDLE   = 2'd0,
        HEADER = 2'd1,
        BODY   = 2'd2,
        SKIP   = 2'd3
    } parse_state_t;

    parse_state_t state;
    logic [1:0]   header_count;
    logic [35:0]  shift;              // first three words of the header or body
    logic [7:0]   crc;
    logic [9:0]   bits_left;          // payload bits still to come, 8 per byte
    logic [1:0]   msg_type, msg_epoch, msg_class;
    logic [7:0]   msg_seq;
    logic         seen_in_gap;

    logic        blank;
    logic        cut;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] header;              // bits 7:0 are the hcrc, checked below
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0]  length;
    logic        length_ok;
    logic        header_ok;
    logic        header_done;
    logic        body_done;
    logic [39:0] body;
    logic        body_crc_ok;

    assign blank  = !word_hs;
    assign cut    = line_start || !parse_enable;
    assign header = {shift, word};
    assign length = header[19:13];

    assign length_ok = header[43:42] == TYPE_DATA ? length >= 7'd1 && length <= 7'(MAX_DATA_BYTES)
                                                  : length == 7'(CONTROL_BYTES);

    assign header_ok   = header[47:44] == MARKER && header[12:8] == 5'd0 &&
                         crc8_nibble(crc, word[11:8]) == word[7:0] && length_ok;
    assign header_done = !cut && blank && state == HEADER && header_count == 2'd3;
    assign body_done   = !cut && blank && state == BODY && bits_left <= 10'd12;
    assign body        = {shift, word[11:8]};
    assign body_crc_ok = crc8_nibble(crc, word[11:8]) == word[7:0];

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            state        <= IDLE;
            header_count <= '0;
            shift        <= '0;
            crc          <= '0;
            bits_left    <= '0;
            msg_type     <= '0;
            msg_epoch    <= '0;
            msg_class    <= '0;
            msg_seq      <= '0;
            seen_in_gap  <= 1'b0;
        end else begin
            if (line_start)
                seen_in_gap <= 1'b0;
            else if (header_done && header_ok)
                seen_in_gap <= 1'b1;

            if (cut) begin
                state <= IDLE;
            end else if (blank) begin
                case (state)
                    IDLE: if (word != 12'd0) begin
                        state        <= HEADER;
                        header_count <= 2'd1;
                        shift        <= {24'd0, word};
                        crc          <= crc8_word(8'hFF, word);
                    end
                    HEADER: begin
                        header_count <= header_count + 2'd1;
                        shift        <= {shift[23:0], word};
                        crc          <= crc8_word(crc, word);
                        if (header_count == 2'd3) begin
                            if (header_ok)
                                state <= BODY;
                            else
                                state <= SKIP;
                            crc       <= 8'hFF;
                            bits_left <= {length, 3'd0};
                            msg_type  <= header[43:42];
                            msg_epoch <= header[41:40];
                            msg_class <= header[39:38];
                            msg_seq   <= header[35:28];
                        end
                    end
                    BODY: begin
                        shift     <= {shift[23:0], word};
                        crc       <= crc8_word(crc, word);
                        bits_left <= bits_left - 10'd12;
                        if (bits_left <= 10'd12)
                            state <= IDLE;
                    end
                    default: ;
                endcase
            end
        end
    end

    // MESSAGE CHECKS
    logic control_done, crc_failed, current_epoch, stale;
    logic accept_data, push_header, push_message, accept_probe;

    assign control_done = body_done && msg_type != TYPE_DATA;
    assign crc_failed   = control_done && !body_crc_ok;
    assign current_epoch = msg_epoch == epoch;
    assign stale        = body_done && msg_type != TYPE_RESYNC && !current_epoch &&
                          (msg_type == TYPE_DATA || body_crc_ok);
    assign accept_data  = body_done && msg_type == TYPE_DATA && current_epoch;
    assign accept_probe = control_done && body_crc_ok && msg_type == TYPE_PROBE && current_epoch;
    assign push_message = control_done && body_crc_ok &&
                          (msg_type == TYPE_RESYNC || (msg_type == TYPE_CREDIT && current_epoch));
    assign push_header  = header_done && header_ok && !seen_in_gap;

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            probe_valid  <= 1'b0;
            probe_frames <= '0;
        end else begin
            probe_valid <= accept_probe;
            if (accept_probe)
                probe_frames <= body[39:16];
        end
    end

    // SEQUENCE CHECK
    // An epoch change restarts the numbers as the pulse does, which covers a pulse lost in a
    // one-sided reset. The restart applies to a fragment that completes in the same cycle.
    logic [7:0] next_seq [2];
    logic [7:0] expected_seq;
    logic       sequence_break;

    assign expected_seq   = epoch_start ? 8'd0 : next_seq[msg_class[0]];
    assign sequence_break = accept_data && !msg_class[1] && msg_seq != expected_seq;

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            next_seq[0] <= '0;
            next_seq[1] <= '0;
        end else begin
            if (epoch_start) begin
                next_seq[0] <= '0;
                next_seq[1] <= '0;
            end
            if (accept_data && !msg_class[1])
                next_seq[msg_class[0]] <= msg_seq + 8'd1;
        end
    end

    // FRAGMENT OUTPUT
    // A fragment stays open from its data header to its last payload word. A new epoch cuts it
    // even at the last word, because its header was judged against the old epoch.
    logic frag_open;
    logic data_header;

    assign data_header = header_done && header_ok && header[43:42] == TYPE_DATA;

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            frag_open       <= 1'b0;
            frag_start      <= 1'b0;
            frag_current    <= 1'b0;
            frag_epoch      <= '0;
            frag_class      <= '0;
            frag_sof        <= 1'b0;
            frag_eof        <= 1'b0;
            frag_seq        <= '0;
            frag_frame      <= '0;
            frag_length     <= '0;
            frag_word_valid <= 1'b0;
            frag_word       <= '0;
            frag_end        <= 1'b0;
            frag_cut        <= 1'b0;
        end else begin
            frag_start      <= data_header;
            frag_word_valid <= 1'b0;
            frag_end        <= 1'b0;
            frag_cut        <= 1'b0;

            if (data_header) begin
                frag_open    <= 1'b1;
                frag_current <= header[41:40] == epoch;
                frag_epoch   <= header[41:40];
                frag_class   <= header[39:38];
                frag_sof     <= header[37];
                frag_eof     <= header[36];
                frag_seq     <= header[35:28];
                frag_frame   <= header[27:20];
                frag_length  <= length;
            end else if (frag_open) begin
                if (cut || epoch_start) begin
                    frag_open <= 1'b0;
                    frag_cut  <= 1'b1;
                end else if (blank) begin
                    frag_word_valid <= 1'b1;
                    frag_word       <= word;
                    if (body_done) begin
                        frag_open <= 1'b0;
                        frag_end  <= 1'b1;
                    end
                end
            end
        end
    end

    // COUNTERS
    logic fifo_ready, fifo_write;
    logic [47:0] fifo_word;

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            header_errors       <= '0;
            body_crc_errors     <= '0;
            stale_messages      <= '0;
            data_fragments      <= '0;
            sequence_breaks     <= '0;
            truncated_fragments <= '0;
            lost_messages       <= '0;
        end else begin
            if (header_done && !header_ok)
                header_errors <= header_errors + 1'b1;
            if (crc_failed)
                body_crc_errors <= body_crc_errors + 1'b1;
            if (stale)
                stale_messages <= stale_messages + 1'b1;
            if (accept_data)
                data_fragments <= data_fragments + 1'b1;
            if (sequence_break)
                sequence_breaks <= sequence_breaks + 1'b1;
            if (cut && (state == HEADER || state == BODY))
                truncated_fragments <= truncated_fragments + 1'b1;
            if (fifo_write && !fifo_ready)
                lost_messages <= lost_messages + 1'b1;
        end
    end

    // LINK CONTROLLER CROSSING
    // A header and a body never end on the same word, so one write per cycle is enough.
    assign fifo_write = push_header || push_message;
    assign fifo_word  = push_header ? {header[43:40], 1'b1, 3'd0, 40'd0}
                                    : {msg_type, msg_epoch, 1'b0, 3'd0, body};

    // A write refused during a restart is counted, so wr_in_reset is not needed here.
    /* verilator lint_off PINCONNECTEMPTY */
    cdc_word_fifo #(.WIDTH(48), .DEPTH_LOG2(4)) message_fifo (
        .wr_clk      (pclk_cam),
        .wr_rst      (rst_pcam),
        .wr_valid    (fifo_write),
        .wr_data     (fifo_word),
        .wr_ready    (fifo_ready),
        .wr_in_reset (),
        .rd_clk      (clk_pix),
        .rd_rst      (rst_pix),
        .rd_valid    (rx_msg_valid),
        .rd_data     (rx_msg),
        .rd_ready    (1'b1),
        .rd_in_reset (rx_in_reset)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
