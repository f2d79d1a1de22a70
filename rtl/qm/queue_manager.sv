// Queue manager and SRAM controller in clk_q.
module queue_manager #(
    parameter int LINKS   = 3,
    parameter int CLASSES = 2
) (
    input  logic                                   clk,
    input  logic                                   rst,

    // RX FIFO read ports
    input  logic [LINKS-1:0]                       rx_valid,
    input  logic [LINKS-1:0][35:0]                 rx_data,
    output logic [LINKS-1:0]                       rx_ready,
    output logic [LINKS-1:0]                       rx_release,
    input  logic [LINKS-1:0]                       rx_in_reset,

    // prefetch FIFO write ports
    output logic [LINKS-1:0][CLASSES-1:0]          pf_valid,
    output logic [LINKS-1:0][CLASSES-1:0][35:0]    pf_data,
    input  logic [LINKS-1:0][CLASSES-1:0]          pf_ready,
    output logic [LINKS-1:0][CLASSES-1:0]          pf_commit,
    input  logic [LINKS-1:0][CLASSES-1:0][10:0]    pf_free,
    input  logic [LINKS-1:0][CLASSES-1:0]          pf_in_reset,

    // SRAM
    output logic [19:0]                            sram_a,
    output logic [35:0]                            sram_dq_out,
    output logic                                   sram_dq_oe,
    input  logic [35:0]                            sram_dq_in,
    output logic [3:0]                             sram_bw_n,
    output logic                                   sram_ce_n,
    output logic                                   sram_we_n,
    output logic                                   sram_adv_ld,
    output logic                                   sram_oe_n,

    // limits and pause
    input  logic [LINKS-1:0][12:0]                 link_limit_cells,
    input  logic [LINKS-1:0][12:0]                 xoff_cells,
    input  logic [LINKS-1:0][12:0]                 xon_cells,
    output logic [LINKS-1:0]                       pause_req,

    // counters
    output logic [LINKS-1:0][31:0]                 cnt_enq_frames,
    output logic [LINKS-1:0][31:0]                 cnt_enq_bytes,
    output logic [LINKS-1:0][31:0]                 cnt_limit_drop,
    output logic [LINKS-1:0][CLASSES-1:0][31:0]    cnt_deq_frames,
    output logic [LINKS-1:0][12:0]                 cnt_cells_used,
    output logic [12:0]                            cnt_free_cells,
    output logic [LINKS-1:0][31:0]                 cnt_header_drop,
    output logic [31:0]                            cnt_parity_err
);

    localparam int QUEUES     = LINKS * CLASSES;
    localparam int QUEUE_BITS = QUEUES > 1 ? $clog2(QUEUES) : 1;
    localparam int CELL_BITS  = 13;

    typedef logic [CELL_BITS-1:0] cell_t;

    // PORT GUARD
    // rst reaches the unit across the die from the one clk_q synchronizer, so the ports are
    // closed from a local copy instead of from rst itself, which keeps rst out of the logic
    // paths. The copy is set with rst and falls one cycle after it.
    logic closed;

    reset_copy u_closed (.clk(clk), .rst_in(rst), .rst(closed));

    // REGISTER BLOCK INPUTS
    // Plain copies without reset, so that the first cycle after reset already sees the limits.
    logic [LINKS-1:0][12:0] limit_in, xoff_in, xon_in;

    always_ff @(posedge clk) begin
        limit_in <= link_limit_cells;
        xoff_in  <= xoff_cells;
        xon_in   <= xon_cells;
    end

    // LISTS
    logic                          ready_valid;
    cell_t                         ready_cell;
    logic                          alloc;
    logic                          link_valid;
    cell_t                         link_from, link_to;
    logic                          enq_valid;
    logic [QUEUE_BITS-1:0]         enq_queue;
    cell_t                         enq_first, enq_last;
    logic [2:0]                    enq_cells;
    logic                          wfree_valid;
    cell_t                         wfree_first, wfree_last;
    logic [2:0]                    wfree_cells;
    logic                          wfree_busy;
    logic [QUEUES-1:0]             nonempty;
    logic [QUEUES-1:0][CELL_BITS-1:0] head;
    logic                          chain_valid, chain_last;
    logic [QUEUE_BITS-1:0]         chain_queue;
    cell_t                         chain_cell;
    logic                          next_valid;
    logic [QUEUE_BITS-1:0]         next_queue;
    cell_t                         next_cell;
    logic                          deq_valid;
    logic [QUEUE_BITS-1:0]         deq_queue;
    logic [QUEUES-1:0]             deq_hit;
    cell_t                         deq_first, deq_last;
    logic [2:0]                    deq_cells;
    logic                          deq_drop;
    logic [QUEUES-1:0]             stop;

    qm_lists #(
        .QUEUES     (QUEUES),
        .QUEUE_BITS (QUEUE_BITS),
        .CELL_BITS  (CELL_BITS)
    ) u_lists (
        .clk             (clk),
        .rst             (rst),
        .ready_valid     (ready_valid),
        .ready_cell      (ready_cell),
        .alloc           (alloc),
        .link_valid      (link_valid),
        .link_from       (link_from),
        .link_to         (link_to),
        .enq_valid       (enq_valid),
        .enq_queue       (enq_queue),
        .enq_first       (enq_first),
        .enq_last        (enq_last),
        .wfree_valid     (wfree_valid),
        .wfree_first     (wfree_first),
        .wfree_last      (wfree_last),
        .wfree_cells     (wfree_cells),
        .wfree_busy      (wfree_busy),
        .nonempty        (nonempty),
        .head            (head),
        .chain_valid     (chain_valid),
        .chain_last      (chain_last),
        .chain_queue     (chain_queue),
        .chain_cell      (chain_cell),
        .next_valid      (next_valid),
        .next_queue      (next_queue),
        .next_cell       (next_cell),
        .deq_valid       (deq_valid),
        .deq_hit         (deq_hit),
        .deq_first       (deq_first),
        .deq_last        (deq_last),
        .deq_cells       (deq_cells),
        .stop            (stop)
    );

    // RX INPUT STAGES
    logic [LINKS-1:0]       stage_valid, stage_ready, stage_in_reset;
    logic [LINKS-1:0][35:0] stage_data;

    for (genvar l = 0; l < LINKS; l++) begin : g_rx
        qm_rx_stage u_stage (
            .clk           (clk),
            .rst           (rst),
            .closed        (closed),
            .fifo_valid    (rx_valid[l]),
            .fifo_data     (rx_data[l]),
            .fifo_ready    (rx_ready[l]),
            .fifo_release  (rx_release[l]),
            .fifo_in_reset (rx_in_reset[l]),
            .valid         (stage_valid[l]),
            .data          (stage_data[l]),
            .ready         (stage_ready[l]),
            .in_reset      (stage_in_reset[l])
        );
    end

    // WRITE SIDE
    logic               write_request, write_grant, write_now;
    logic [19:0]        write_addr;
    logic [31:0]        write_data;
    logic [LINKS-1:0]   event_enq, event_drop;
    logic [10:0]        event_bytes;

    qm_write #(
        .LINKS      (LINKS),
        .CLASSES    (CLASSES),
        .QUEUE_BITS (QUEUE_BITS),
        .CELL_BITS  (CELL_BITS)
    ) u_write (
        .clk              (clk),
        .rst              (rst),
        .closed           (closed),
        .rx_valid         (stage_valid),
        .rx_data          (stage_data),
        .rx_ready         (stage_ready),
        .rx_in_reset      (stage_in_reset),
        .link_limit_cells (limit_in),
        .request          (write_request),
        .grant            (write_grant),
        .sram_write       (write_now),
        .sram_addr        (write_addr),
        .sram_data        (write_data),
        .ready_valid      (ready_valid),
        .ready_cell       (ready_cell),
        .alloc            (alloc),
        .link_valid       (link_valid),
        .link_from        (link_from),
        .link_to          (link_to),
        .enq_valid        (enq_valid),
        .enq_queue        (enq_queue),
        .enq_first        (enq_first),
        .enq_last         (enq_last),
        .enq_cells        (enq_cells),
        .wfree_valid      (wfree_valid),
        .wfree_first      (wfree_first),
        .wfree_last       (wfree_last),
        .wfree_cells      (wfree_cells),
        .wfree_busy       (wfree_busy),
        .deq_valid        (deq_valid),
        .deq_queue        (deq_queue),
        .deq_cells        (deq_cells),
        .event_enq        (event_enq),
        .event_bytes      (event_bytes),
        .event_drop       (event_drop),
        .cells_used       (cnt_cells_used)
    );

    // READ SIDE
    logic               read_request, read_grant, read_now;
    logic [19:0]        read_addr;
    logic [35:0]        dq_in_q;
    logic [QUEUES-1:0]  out_valid, out_commit;
    logic [35:0]        out_word;
    logic               event_parity;

    qm_read #(
        .LINKS      (LINKS),
        .CLASSES    (CLASSES),
        .QUEUES     (QUEUES),
        .QUEUE_BITS (QUEUE_BITS),
        .CELL_BITS  (CELL_BITS)
    ) u_read (
        .clk          (clk),
        .rst          (rst),
        .closed       (closed),
        .pf_valid     (out_valid),
        .pf_commit    (out_commit),
        .pf_word      (out_word),
        .pf_ready     (pf_ready),
        .pf_free      (pf_free),
        .pf_in_reset  (pf_in_reset),
        .request      (read_request),
        .grant        (read_grant),
        .sram_read    (read_now),
        .sram_addr    (read_addr),
        .sram_word    (dq_in_q),
        .enq_valid    (enq_valid),
        .enq_first    (enq_first),
        .enq_cells    (enq_cells),
        .nonempty     (nonempty),
        .head         (head),
        .chain_valid  (chain_valid),
        .chain_last   (chain_last),
        .chain_queue  (chain_queue),
        .chain_cell   (chain_cell),
        .next_valid   (next_valid),
        .next_queue   (next_queue),
        .next_cell    (next_cell),
        .deq_valid    (deq_valid),
        .deq_queue    (deq_queue),
        .deq_hit      (deq_hit),
        .deq_first    (deq_first),
        .deq_last     (deq_last),
        .deq_cells    (deq_cells),
        .deq_drop     (deq_drop),
        .stop         (stop),
        .event_parity (event_parity)
    );

    for (genvar l = 0; l < LINKS; l++) begin : g_link
        for (genvar c = 0; c < CLASSES; c++) begin : g_class
            assign pf_valid[l][c]  = out_valid[l * CLASSES + c];
            assign pf_data[l][c]   = out_word;
            assign pf_commit[l][c] = out_commit[l * CLASSES + c];
        end
    end

    // SLOT ARBITER
    // Writes have priority in slots 0, 3 and 5, so any eight cycles give them three.
    logic [2:0] slot;
    logic       write_slot;

    assign write_grant = write_request && (write_slot || !read_request);
    assign read_grant  = read_request && !write_grant;

    // SRAM PINS
    logic [31:0] write_data_q [2];
    logic        write_data_valid [2];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot             <= '0;
            write_slot       <= 1'b1;
            sram_a           <= '0;
            sram_ce_n        <= 1'b1;
            sram_we_n        <= 1'b1;
            sram_bw_n        <= 4'hF;
            sram_adv_ld      <= 1'b0;
            sram_oe_n        <= 1'b1;
            write_data_q[0]     <= '0;
            write_data_q[1]     <= '0;
            write_data_valid[0] <= 1'b0;
            write_data_valid[1] <= 1'b0;
            sram_dq_out      <= '0;
            sram_dq_oe       <= 1'b0;
            dq_in_q          <= '0;
        end else begin
            slot        <= slot + 1'b1;
            write_slot  <= slot == 3'd7 || slot == 3'd2 || slot == 3'd4;  // next slot is 0, 3 or 5
            sram_a      <= write_now ? write_addr : read_addr;
            sram_ce_n   <= !(write_now || read_now);
            sram_we_n   <= !write_now;
            sram_bw_n   <= write_now ? 4'h0 : 4'hF;
            sram_adv_ld <= 1'b0;
            sram_oe_n   <= 1'b0;

            // write data two cycles after the command
            write_data_q[0]     <= write_data;
            write_data_q[1]     <= write_data_q[0];
            write_data_valid[0] <= write_now;
            write_data_valid[1] <= write_data_valid[0];
            sram_dq_out         <= {^write_data_q[1][31:24], ^write_data_q[1][23:16],
                                    ^write_data_q[1][15:8], ^write_data_q[1][7:0], write_data_q[1]};
            sram_dq_oe          <= write_data_valid[1];

            dq_in_q <= sram_dq_in;
        end
    end

    // LIMITS AND PAUSE
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pause_req <= '0;
        end else begin
            for (int l = 0; l < LINKS; l++)
                if (cnt_cells_used[l] >= xoff_in[l])
                    pause_req[l] <= 1'b1;
                else if (cnt_cells_used[l] <= xon_in[l])
                    pause_req[l] <= 1'b0;
        end
    end

    // COUNTERS
    // The write side's events are registered first, so that its link choice does not reach the
    // 32-bit adders.
    logic [LINKS-1:0] event_enq_q, event_drop_q;
    logic [10:0]      event_bytes_q;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            event_enq_q   <= '0;
            event_drop_q  <= '0;
            event_bytes_q <= '0;
        end else begin
            event_enq_q   <= event_enq;
            event_drop_q  <= event_drop;
            event_bytes_q <= event_bytes;
        end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cnt_enq_frames  <= '0;
            cnt_enq_bytes   <= '0;
            cnt_limit_drop  <= '0;
            cnt_header_drop <= '0;
            cnt_parity_err  <= '0;
            cnt_free_cells  <= 13'h1FFF;
        end else begin
            logic [13:0] held;
            held = '0;
            for (int l = 0; l < LINKS; l++) begin
                if (event_enq_q[l]) begin
                    cnt_enq_frames[l] <= cnt_enq_frames[l] + 1'b1;
                    cnt_enq_bytes[l]  <= cnt_enq_bytes[l] + 32'(event_bytes_q);
                end
                if (event_drop_q[l])
                    cnt_limit_drop[l] <= cnt_limit_drop[l] + 1'b1;
                if (deq_valid && deq_drop && int'(deq_queue) / CLASSES == l)
                    cnt_header_drop[l] <= cnt_header_drop[l] + 1'b1;
                held = held + 14'(cnt_cells_used[l]);
            end
            if (event_parity)
                cnt_parity_err <= cnt_parity_err + 1'b1;
            cnt_free_cells <= 13'(14'h1FFF - held);
        end
    end

    for (genvar l = 0; l < LINKS; l++) begin : g_deq_link
        for (genvar c = 0; c < CLASSES; c++) begin : g_deq_class
            always_ff @(posedge clk or posedge rst)
                if (rst)
                    cnt_deq_frames[l][c] <= '0;
                else if (deq_valid && !deq_drop && deq_queue == QUEUE_BITS'(l * CLASSES + c))
                    cnt_deq_frames[l][c] <= cnt_deq_frames[l][c] + 1'b1;
        end
    end

endmodule
