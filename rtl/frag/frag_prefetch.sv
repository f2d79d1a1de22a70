// Prefetch FIFO of one class with the descriptor register and the payload byte buffer.
module frag_prefetch (
    input  logic        clk_pix,
    input  logic        rst_pix,

    // WRITE PORT
    input  logic        clk_q,
    input  logic        rst_q,
    input  logic        pf_valid,
    input  logic [35:0] pf_data,
    output logic        pf_ready,
    input  logic        pf_commit,
    output logic [10:0] pf_free,
    output logic        pf_in_reset,

    // FRAME AND BYTES
    output logic        ready,          // descriptor held and first bytes buffered
    output logic [10:0] length,
    output logic [4:0]  need,           // credits of the frame
    output logic [9:0]  words,          // gap words that carry the whole frame in one fragment
    output logic [23:0] peek,           // next three payload bytes, MSB first
    output logic [4:0]  buffered,
    input  logic [1:0]  take,           // bytes consumed this cycle
    input  logic        finish,         // last byte of the frame consumed
    input  logic        drop,           // abandon the rest of the frame
    output logic        restart         // the FIFO began a restart
);

    logic        rd_valid;
    // Bits 35:32 are the SRAM byte parity, which the queue manager checks on its read, so the
    // reader leaves them unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] rd_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        rd_ready;
    logic        rd_in_reset;

    // WRITE SLICE
    // The queue manager's word, commit and the ready it saw enter flops before the FIFO, so the
    // wire from the queue manager has a whole clk_q cycle. The FIFO's free count is itself a
    // cycle old and the write lands a cycle late, so pf_ready asks for three free words, which
    // keeps every word it accepts. pf_free is four below the count, so the ready stays high
    // through every frame that the queue manager's space check lets start. A word in the
    // slice when a restart closes the FIFO is dropped with the rest of the FIFO.
    logic        slice_valid;
    logic [35:0] slice_data;
    logic        slice_commit;
    logic        slice_open;          // pf_ready when the word was offered
    logic [10:0] fifo_free;

    initial begin
        slice_valid = 1'b0;
        pf_ready    = 1'b0;
        pf_free     = '0;
    end

    always_ff @(posedge clk_q or posedge rst_q) begin
        if (rst_q) begin
            slice_valid  <= 1'b0;
            slice_data   <= '0;
            slice_commit <= 1'b0;
            slice_open   <= 1'b0;
            pf_ready     <= 1'b0;
            pf_free      <= '0;
        end else begin
            slice_valid  <= pf_valid;
            slice_data   <= pf_data;
            slice_commit <= pf_commit;
            slice_open   <= pf_ready;
            pf_ready     <= fifo_free >= 11'd3;
            pf_free      <= fifo_free > 11'd4 ? fifo_free - 11'd4 : 11'd0;
        end
    end

    cdc_frame_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) u_fifo (
        .wr_clk      (clk_q),
        .wr_rst      (rst_q),
        .wr_valid    (slice_valid && slice_open),
        .wr_data     (slice_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .wr_ready    (),
        /* verilator lint_on PINCONNECTEMPTY */
        .wr_commit   (slice_commit && slice_open),
        .wr_discard  (1'b0),
        .wr_in_reset (pf_in_reset),
        .wr_free     (fifo_free),
        .rd_clk      (clk_pix),
        .rd_rst      (rst_pix),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data),
        .rd_ready    (rd_ready),
        .rd_release  (1'b1),
        .rd_in_reset (rd_in_reset),
        /* verilator lint_off PINCONNECTEMPTY */
        .rd_used     ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // FRAGMENT WORDS
    // Two header words and ceil(length / 3) payload words. The division splits the length
    // into 64a + b, so that (length + 2) / 3 = 21a + (a + b + 2) / 3, and the small quotient
    // is split once more in fours. It takes two cycles after the descriptor, and a frame is
    // ready four edges after its descriptor at the earliest.
    logic [4:0] sixty_fours;
    logic [6:0] low;                    // a + b + 2, at most 96

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            sixty_fours <= '0;
            low         <= '0;
        end else begin
            sixty_fours <= length[10:6];
            low         <= 7'(length[10:6]) + 7'(length[5:0]) + 7'd2;
        end
    end

    logic [4:0] low_rest;               // at most 26
    logic [3:0] low_rest_thirds;

    assign low_rest = low[6:2] + 5'(low[1:0]);

    always_comb
        case (low_rest)
            5'd0, 5'd1, 5'd2:    low_rest_thirds = 4'd0;
            5'd3, 5'd4, 5'd5:    low_rest_thirds = 4'd1;
            5'd6, 5'd7, 5'd8:    low_rest_thirds = 4'd2;
            5'd9, 5'd10, 5'd11:  low_rest_thirds = 4'd3;
            5'd12, 5'd13, 5'd14: low_rest_thirds = 4'd4;
            5'd15, 5'd16, 5'd17: low_rest_thirds = 4'd5;
            5'd18, 5'd19, 5'd20: low_rest_thirds = 4'd6;
            5'd21, 5'd22, 5'd23: low_rest_thirds = 4'd7;
            default:             low_rest_thirds = 4'd8;
        endcase

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix)
            words <= '0;
        else
            words <= 10'd2 + {sixty_fours, 4'd0} + {2'd0, sixty_fours, 2'd0} + 10'(sixty_fours)
                     + 10'(low[6:2]) + 10'(low_rest_thirds);
    end

    // FRAME STATE
    logic        holding;               // descriptor taken, frame not finished
    logic        skipping;
    logic        primed;
    logic [10:0] load_left;             // bytes still in the FIFO
    logic [7:0]  bytes [16];
    logic [3:0]  write_ptr;
    logic [3:0]  read_ptr;
    logic [4:0]  count;
    logic        in_reset_seen;

    logic        take_descriptor;
    logic        pull;
    logic [2:0]  pull_bytes;
    logic [10:0] load_left_next;
    logic [4:0]  count_next;
    logic        load_any;              // load_left is not zero
    logic [4:0]  total;                 // bytes in the buffer and the stage
    logic        room;

    // A pulled word waits one cycle in the stage before it enters the byte buffer, which
    // keeps rd_valid and the FIFO's restart handshake out of the buffer's write enables.
    logic        stage_valid;
    logic [31:0] stage_data;
    logic [2:0]  stage_bytes;
    logic        stage_load;

    // rd_ready depends on registers only, which keeps the emitter and rd_valid out of the FIFO
    // read path. A threshold of 12 in 16 bytes, counting the stage, keeps three bytes ahead of
    // a reader taking three a cycle.
    logic want_word;

    assign room            = total <= 5'd12;
    assign want_word       = holding && load_any && (skipping || room);
    assign rd_ready        = !holding || want_word;
    assign take_descriptor = !holding && rd_valid;
    assign pull            = want_word && rd_valid;
    assign pull_bytes      = load_left >= 11'd4 ? 3'd4 : 3'(load_left);

    assign ready    = holding && primed && !skipping;
    assign buffered = count;
    assign peek     = {bytes[read_ptr], bytes[read_ptr + 4'd1], bytes[read_ptr + 4'd2]};

    logic clear;

    assign clear = restart || finish || (skipping && load_left == '0);

    // The buffer and stage total moves by the bytes pulled less the bytes taken, a small
    // difference formed ahead of the single add.
    logic [4:0] total_next;

    always_comb begin
        if (clear || drop)
            total_next = '0;
        else if (take_descriptor)
            total_next = total;
        else
            total_next = total + (5'(pull && !skipping ? pull_bytes : 3'd0) - 5'(take));
    end

    always_comb begin
        load_left_next = load_left;
        count_next     = count;
        stage_load     = 1'b0;
        if (clear) begin
            load_left_next = '0;
            count_next     = '0;
        end else if (drop) begin
            // a word pulled on this edge still counts, or the skip would run one word long
            count_next = '0;
            if (pull)
                load_left_next = load_left - 11'(pull_bytes);
        end else if (take_descriptor) begin
            load_left_next = rd_data[10:0];
        end else begin
            if (pull)
                load_left_next = load_left - 11'(pull_bytes);
            stage_load = pull && !skipping;
            count_next = count + (5'(stage_valid ? stage_bytes : 3'd0) - 5'(take));
        end
    end

    always_ff @(posedge clk_pix or posedge rst_pix) begin
        if (rst_pix) begin
            load_any      <= 1'b0;
            total         <= '0;
            holding       <= 1'b0;
            skipping      <= 1'b0;
            primed        <= 1'b0;
            load_left     <= '0;
            length        <= '0;
            need          <= '0;
            write_ptr     <= '0;
            read_ptr      <= '0;
            count         <= '0;
            stage_valid   <= 1'b0;
            stage_data    <= '0;
            stage_bytes   <= '0;
            in_reset_seen <= 1'b1;
            restart       <= 1'b0;
        end else begin
            // The restart is registered, and the frame state is cleared one edge later with
            // it, so the buffer still serves a fragment started in the cycle of the pulse.
            in_reset_seen <= rd_in_reset;
            restart       <= rd_in_reset && !in_reset_seen;
            load_left     <= load_left_next;
            count         <= count_next;
            load_any      <= load_left_next != '0;
            total         <= total_next;
            stage_valid   <= stage_load;
            stage_data    <= rd_data[31:0];
            stage_bytes   <= pull_bytes;

            if (clear) begin
                holding   <= 1'b0;
                skipping  <= 1'b0;
                primed    <= 1'b0;
                write_ptr <= '0;
                read_ptr  <= '0;
            end else if (drop) begin
                skipping  <= 1'b1;
                primed    <= 1'b0;
                write_ptr <= '0;
                read_ptr  <= '0;
            end else if (take_descriptor) begin
                holding   <= 1'b1;
                length    <= rd_data[10:0];
                need      <= 5'(({1'b0, rd_data[10:0]} + 12'd63) >> 6);
            end else begin
                if (stage_valid)
                    write_ptr <= write_ptr + 4'(stage_bytes);
                read_ptr <= read_ptr + 4'(take);
                primed   <= holding && !skipping
                            && (primed || count >= 5'd6 || (load_left == '0 && !stage_valid));
            end
        end
    end

    // BYTE BUFFER
    // All four bytes of a word are written, also past the end of the frame, so the write
    // enables do not wait for the byte count. A word is only pulled with four slots free, and
    // the pad bytes are overwritten or never read.
    always_ff @(posedge clk_pix) begin
        if (stage_valid && !skipping) begin
            for (int i = 0; i < 4; i++)
                bytes[write_ptr + 4'(i)] <= stage_data[31 - 8 * i -: 8];
        end
    end

endmodule
