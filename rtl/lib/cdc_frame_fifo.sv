// Dual-clock frame FIFO with commit, discard and release, and a restart handshake on reset.
module cdc_frame_fifo #(
    parameter int WIDTH      = 36,
    parameter int DEPTH_LOG2 = 11
) (
    input  logic                  wr_clk,
    input  logic                  wr_rst,
    input  logic                  wr_valid,
    input  logic [WIDTH-1:0]      wr_data,
    output logic                  wr_ready,
    input  logic                  wr_commit,
    input  logic                  wr_discard,
    output logic                  wr_in_reset,
    output logic [DEPTH_LOG2:0]   wr_free,

    input  logic                  rd_clk,
    input  logic                  rd_rst,
    output logic                  rd_valid,
    output logic [WIDTH-1:0]      rd_data,
    input  logic                  rd_ready,
    input  logic                  rd_release,
    output logic                  rd_in_reset,
    output logic [DEPTH_LOG2:0]   rd_used
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    typedef logic [DEPTH_LOG2:0] pointer_t;

    logic [WIDTH-1:0] memory [DEPTH];

    // RESTART HANDSHAKE
    logic wr_req, wr_ack, wr_freeze, wr_hold;
    logic rd_req, rd_ack, rd_freeze, rd_hold;

    cdc_restart u_wr_restart (
        .clk      (wr_clk),
        .rst      (wr_rst),
        .peer_req (rd_req),
        .peer_ack (rd_ack),
        .req      (wr_req),
        .ack      (wr_ack),
        .freeze   (wr_freeze),
        .hold     (wr_hold)
    );

    cdc_restart u_rd_restart (
        .clk      (rd_clk),
        .rst      (rd_rst),
        .peer_req (wr_req),
        .peer_ack (wr_ack),
        .req      (rd_req),
        .ack      (rd_ack),
        .freeze   (rd_freeze),
        .hold     (rd_hold)
    );

    // WRITE PORT
    // The write side follows the handshake one cycle late through wr_closed, and wr_ready and
    // wr_free come from registers. This keeps the restart state and the free-space arithmetic
    // out of the path into the write pointer, which limited rxc.
    logic     wr_closed;
    pointer_t wr_ptr;
    pointer_t wr_commit_ptr;
    pointer_t wr_ptr_next;
    pointer_t wr_release_seen;
    pointer_t wr_free_lead;  // free words a cycle ago, less that cycle's write
    pointer_t wr_free_count;
    logic     wr_space;
    logic     write;

    // The port comes from flops alone, which keeps wr_rst out of the writer's logic. They start
    // in their reset state, as the device's flops do after configuration, because a reset held
    // from time zero has no edge and the port would otherwise show open until the first wr_clk.
    initial begin
        wr_closed     = 1'b1;
        wr_space      = 1'b0;
        wr_free_count = '0;
    end

    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst)
            wr_closed <= 1'b1;
        else
            wr_closed <= wr_hold;
    end

    assign wr_in_reset = wr_closed;
    assign wr_ready    = wr_space;
    assign wr_free     = wr_free_count;
    assign write       = wr_valid && wr_space;
    assign wr_ptr_next = wr_ptr + pointer_t'(write);

    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_ptr        <= '0;
            wr_commit_ptr <= '0;
        end else if (wr_closed) begin
            wr_ptr        <= '0;
            wr_commit_ptr <= '0;
        end else if (wr_discard) begin
            wr_ptr <= wr_commit_ptr;
        end else begin
            wr_ptr <= wr_ptr_next;
            if (wr_commit)
                wr_commit_ptr <= wr_ptr_next;
        end
    end

    always_ff @(posedge wr_clk) begin
        if (write)
            memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end

    // FREE SPACE
    // wr_free_count and wr_space also take off the write of the current cycle, so they never
    // exceed the real free space. They trail the release crossing by two cycles. The release
    // pointer needs no mask here, because it is valid again from the cycle wr_hold falls and
    // wr_closed holds wr_free_lead at the full depth until one cycle later.
    logic                  free_below_two;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DEPTH_LOG2+1:0] free_sum;  // bit 0 only produces the carry
    /* verilator lint_on UNUSEDSIGNAL */

    // DEPTH + release - pointer - write, with the write as carry-in to keep one carry chain
    assign free_sum       = {wr_release_seen ^ pointer_t'(DEPTH), 1'b1} + {~wr_ptr, !write};
    assign free_below_two = wr_free_lead[DEPTH_LOG2:1] == '0;

    always_ff @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_free_lead  <= pointer_t'(DEPTH);
            wr_free_count <= '0;
            wr_space      <= 1'b0;
        end else begin
            if (wr_closed)
                wr_free_lead <= pointer_t'(DEPTH);
            else
                wr_free_lead <= free_sum[DEPTH_LOG2+1:1];
            wr_free_count <= wr_hold ? '0 : wr_free_lead - pointer_t'(write);
            wr_space      <= !wr_hold && !(free_below_two && wr_free_lead[0] == write);
        end
    end

    // COMMIT PUBLISH
    // The published pointer walks up to the commit pointer one step per clock, so its Gray
    // code never changes more than one bit. It has no asynchronous reset, because a reset
    // jump would reach the reader before the reader knows to ignore it.
    pointer_t wr_publish;
    pointer_t rd_commit_seen;

    always_ff @(posedge wr_clk) begin
        if (!wr_freeze) begin
            if (wr_hold)
                wr_publish <= '0;
            else if (wr_publish != wr_commit_ptr)
                wr_publish <= wr_publish + 1'b1;
        end
    end

    cdc_gray_count #(.WIDTH(DEPTH_LOG2 + 1)) u_commit_cross (
        .src_clk   (wr_clk),
        .src_rst   (1'b0),
        .src_count (wr_publish),
        .dst_clk   (rd_clk),
        .dst_rst   (rd_rst),
        .dst_count (rd_commit_seen)
    );

    // READ POINTERS
    // The read side follows the handshake one cycle late through rd_closed, and the fetch
    // decision uses registered state and rd_ready only. This keeps the restart state and the
    // commit compare out of the carry-in of the fetch pointer, which limited clk_eth.
    logic     rd_closed;
    pointer_t rd_fetch_ptr;
    pointer_t rd_read_ptr;
    pointer_t rd_read_next;
    pointer_t rd_release_ptr;
    logic     rd_more;  // committed words beyond the fetch pointer
    logic     more_after_idle;
    logic     more_after_fetch;
    logic     fetch;
    logic     pop;

    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst)
            rd_closed <= 1'b1;
        else
            rd_closed <= rd_hold;
    end

    // OUTPUT STAGE
    // A fetched word moves from the RAM register to the tail and then to the head, which drives
    // rd_data. Each register loads from one source only, so the RAM output (about 4.3 ns after
    // the clock) reaches a flop without logic. A word waits in the RAM register while the tail
    // is full, and the fetch is issued only when that register will be free.
    logic             memory_valid;
    logic             tail_valid;
    logic             head_valid;
    logic             tail_take;
    logic             head_take;
    logic [WIDTH-1:0] memory_q;
    logic [WIDTH-1:0] tail_data;
    logic [WIDTH-1:0] head_data;

    // The port still closes on rd_hold itself, in the edge the restart begins. These terms
    // only reach the reader, and nothing inside the read side depends on them.
    assign rd_in_reset  = rd_hold || rd_closed;
    assign rd_valid     = head_valid && !rd_hold;
    assign rd_data      = head_data;
    assign rd_used      = rd_in_reset ? '0 : rd_commit_seen - rd_read_ptr;
    // pop can fire in the first cycle of a restart, while rd_valid is already low. The word is
    // dropped with the rest, because rd_closed clears the pointers and valid flags on the next
    // edge and rd_hold keeps rd_publish at zero.
    assign pop          = head_valid && rd_ready;
    assign rd_read_next = rd_read_ptr + pointer_t'(pop);

    assign head_take = tail_valid && (!head_valid || pop);
    assign tail_take = memory_valid && (!tail_valid || head_take);
    assign fetch     = rd_more && (!memory_valid || tail_take);

    // Both outcomes of the fetch are compared ahead, so fetch only selects between them. The
    // commit pointer is used unmasked in the cycle rd_hold rises. The writer holds it until it
    // sees this side's ack, which rises one edge later, so it cannot jump in that cycle.
    assign more_after_idle  = rd_commit_seen != rd_fetch_ptr;
    assign more_after_fetch = rd_commit_seen != rd_fetch_ptr + 1'b1;

    always_ff @(posedge rd_clk) begin
        if (fetch)
            memory_q <= memory[rd_fetch_ptr[DEPTH_LOG2-1:0]];
        if (tail_take)
            tail_data <= memory_q;
        if (head_take)
            head_data <= tail_data;
    end

    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_fetch_ptr   <= '0;
            rd_read_ptr    <= '0;
            rd_release_ptr <= '0;
            rd_more        <= 1'b0;
            memory_valid   <= 1'b0;
            tail_valid     <= 1'b0;
            head_valid     <= 1'b0;
        end else if (rd_closed) begin
            rd_fetch_ptr   <= '0;
            rd_read_ptr    <= '0;
            rd_release_ptr <= '0;
            rd_more        <= 1'b0;
            memory_valid   <= 1'b0;
            tail_valid     <= 1'b0;
            head_valid     <= 1'b0;
        end else begin
            rd_fetch_ptr <= rd_fetch_ptr + pointer_t'(fetch);
            rd_read_ptr  <= rd_read_next;
            if (rd_release)
                rd_release_ptr <= rd_read_next;
            rd_more      <= fetch ? more_after_fetch : more_after_idle;
            memory_valid <= fetch || (memory_valid && !tail_take);
            tail_valid   <= tail_take || (tail_valid && !head_take);
            head_valid   <= head_take || (head_valid && !pop);
        end
    end

    // RELEASE PUBLISH
    pointer_t rd_publish;

    always_ff @(posedge rd_clk) begin
        if (!rd_freeze) begin
            if (rd_hold)
                rd_publish <= '0;
            else if (rd_publish != rd_release_ptr)
                rd_publish <= rd_publish + 1'b1;
        end
    end

    cdc_gray_count #(.WIDTH(DEPTH_LOG2 + 1)) u_release_cross (
        .src_clk   (rd_clk),
        .src_rst   (1'b0),
        .src_count (rd_publish),
        .dst_clk   (wr_clk),
        .dst_rst   (wr_rst),
        .dst_count (wr_release_seen)
    );

endmodule
