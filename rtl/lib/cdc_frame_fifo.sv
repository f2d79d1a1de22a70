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

    assign rd_in_reset = rd_hold;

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
    pointer_t rd_commit_view;
    pointer_t rd_fetch_ptr;
    pointer_t rd_read_ptr;
    pointer_t rd_read_next;
    pointer_t rd_release_ptr;
    logic     fetch;
    logic     pop;
    logic     pending;
    logic [1:0] occupancy;

    logic             head_valid, head_valid_next;
    logic             tail_valid, tail_valid_next;
    logic [WIDTH-1:0] head_data, head_data_next;
    logic [WIDTH-1:0] tail_data, tail_data_next;
    logic [WIDTH-1:0] memory_q;

    assign rd_commit_view = rd_hold ? '0 : rd_commit_seen;
    assign rd_valid       = head_valid && !rd_hold;
    assign rd_data        = head_data;
    assign rd_used        = rd_hold ? '0 : rd_commit_view - rd_read_ptr;
    assign pop            = rd_valid && rd_ready;
    assign rd_read_next   = rd_read_ptr + pointer_t'(pop);

    // Fetch only while the output stage and the word in the RAM register fit in two places.
    assign occupancy = 2'(head_valid) + 2'(tail_valid) + 2'(pending);
    assign fetch     = !rd_hold && rd_fetch_ptr != rd_commit_view
                       && (occupancy < 2'd2 || (occupancy == 2'd2 && pop));

    always_ff @(posedge rd_clk) begin
        if (fetch)
            memory_q <= memory[rd_fetch_ptr[DEPTH_LOG2-1:0]];
    end

    // OUTPUT STAGE
    always_comb begin
        head_valid_next = head_valid;
        tail_valid_next = tail_valid;
        head_data_next  = head_data;
        tail_data_next  = tail_data;

        if (pop) begin
            head_valid_next = tail_valid;
            head_data_next  = tail_data;
            tail_valid_next = 1'b0;
        end

        if (pending) begin
            if (!head_valid_next) begin
                head_valid_next = 1'b1;
                head_data_next  = memory_q;
            end else begin
                tail_valid_next = 1'b1;
                tail_data_next  = memory_q;
            end
        end
    end

    always_ff @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_fetch_ptr   <= '0;
            rd_read_ptr    <= '0;
            rd_release_ptr <= '0;
            pending        <= 1'b0;
            head_valid     <= 1'b0;
            tail_valid     <= 1'b0;
        end else if (rd_hold) begin
            rd_fetch_ptr   <= '0;
            rd_read_ptr    <= '0;
            rd_release_ptr <= '0;
            pending        <= 1'b0;
            head_valid     <= 1'b0;
            tail_valid     <= 1'b0;
        end else begin
            rd_fetch_ptr <= rd_fetch_ptr + pointer_t'(fetch);
            rd_read_ptr  <= rd_read_next;
            if (rd_release)
                rd_release_ptr <= rd_read_next;
            pending    <= fetch;
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
        end
    end

    always_ff @(posedge rd_clk) begin
        head_data <= head_data_next;
        tail_data <= tail_data_next;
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
