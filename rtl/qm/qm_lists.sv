// Descriptor lists of the queue manager: next-pointer table, queue registers and free list.
module qm_lists #(
    parameter int QUEUES     = 6,
    parameter int QUEUE_BITS = 3,
    parameter int CELL_BITS  = 13
) (
    input  logic                                 clk,
    input  logic                                 rst,

    // write side
    output logic                                 ready_valid,
    output logic [CELL_BITS-1:0]                 ready_cell,
    input  logic                                 alloc,
    input  logic                                 link_valid,      // a cycle after the alloc of every cell but the first
    input  logic [CELL_BITS-1:0]                 link_from,
    input  logic [CELL_BITS-1:0]                 link_to,
    input  logic                                 enq_valid,
    input  logic [QUEUE_BITS-1:0]                enq_queue,
    input  logic [CELL_BITS-1:0]                 enq_first,
    input  logic [CELL_BITS-1:0]                 enq_last,
    input  logic                                 wfree_valid,
    input  logic [CELL_BITS-1:0]                 wfree_first,
    input  logic [CELL_BITS-1:0]                 wfree_last,
    input  logic [2:0]                           wfree_cells,
    output logic                                 wfree_busy,

    // read side
    output logic [QUEUES-1:0]                    nonempty,
    output logic [QUEUES-1:0][CELL_BITS-1:0]     head,
    input  logic                                 chain_valid,     // from registers
    input  logic                                 chain_last,      // last cell of its frame
    input  logic [QUEUE_BITS-1:0]                chain_queue,
    input  logic [CELL_BITS-1:0]                 chain_cell,
    output logic                                 next_valid,
    output logic [QUEUE_BITS-1:0]                next_queue,
    output logic [CELL_BITS-1:0]                 next_cell,
    input  logic                                 deq_valid,
    input  logic [QUEUES-1:0]                    deq_hit,         // deq_valid decoded by queue, from registers
    input  logic [CELL_BITS-1:0]                 deq_first,
    input  logic [CELL_BITS-1:0]                 deq_last,
    input  logic [2:0]                           deq_cells,
    input  logic [QUEUES-1:0]                    stop
);

    localparam int CELLS     = 1 << CELL_BITS;
    localparam int FREE_BITS = CELL_BITS + 1;

    typedef logic [CELL_BITS-1:0] cell_t;

    typedef enum logic [1:0] {TAG_NONE, TAG_POP, TAG_CHAIN, TAG_NEXT_HEAD} tag_t;
    typedef enum logic [1:0] {NH_IDLE, NH_WAIT, NH_VALID} next_head_state_t;

    typedef struct packed {
        cell_t      first;
        cell_t      last;
        logic [2:0] cells;
    } chain_t;

    // NEXT-POINTER TABLE
    // Writes are registered first and reach the EBR one cycle after the decision. Read data
    // comes from the output register, two cycles after the address.
    cell_t npt [CELLS];
    cell_t npt_read_q;
    cell_t npt_out;
    logic  npt_we;
    cell_t npt_wa;
    cell_t npt_wd;
    logic  land_we;                             // write reaching the EBR in this cycle
    cell_t land_wa;
    cell_t land_wd;
    cell_t npt_ra;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            land_we <= 1'b0;
        else
            land_we <= npt_we;

    always_ff @(posedge clk) begin
        land_wa <= npt_wa;
        land_wd <= npt_wd;
        if (land_we)
            npt[land_wa] <= land_wd;
        npt_read_q <= npt[npt_ra];
        npt_out    <= npt_read_q;
    end

    tag_t                  tag_1, tag_2;
    logic [QUEUE_BITS-1:0] tag_queue_1, tag_queue_2;
    tag_t                  read_tag;

    // STATE
    cell_t                 head_q [QUEUES];
    cell_t                 tail_q [QUEUES];
    cell_t                 count_q [QUEUES];

    cell_t                 free_head, free_tail;
    logic [FREE_BITS-1:0]  free_count;
    logic [FREE_BITS-1:0]  fresh;                 // next cell never used since reset
    logic                  pop_busy;

    cell_t                 ready_q [2];
    logic [1:0]            ready_count;

    chain_t                rfree [4];
    logic [2:0]            rfree_count;
    logic                  wfree_held;
    chain_t                wfree_q;

    next_head_state_t      nh_state [QUEUES];
    cell_t                 nh_addr [QUEUES];
    cell_t                 nh_data [QUEUES];
    logic                  nh_bypass [QUEUES];
    cell_t                 nh_bypass_data [QUEUES];

    // OUTPUTS
    logic [QUEUES-1:0] empty_q;                 // count is 0
    logic [QUEUES-1:0] single_q;                // count is 1

    always_comb begin
        for (int q = 0; q < QUEUES; q++) begin
            nonempty[q] = !empty_q[q];
            head[q]     = head_q[q];
        end
    end

    assign ready_valid = ready_count != 2'd0;
    assign ready_cell  = ready_q[0];
    assign wfree_busy  = wfree_held;
    assign next_valid  = tag_2 == TAG_CHAIN;
    assign next_queue  = tag_queue_2;
    assign next_cell   = npt_out;

    // FREE CELL SUPPLY
    logic fresh_done;
    logic pop_return;
    logic pop_issue;
    logic fresh_push;

    assign fresh_done = fresh[CELL_BITS];
    assign pop_return = tag_2 == TAG_POP;
    assign fresh_push = !fresh_done && ready_count != 2'd2;
    // A chain read takes the read port first. No pop while the write that links the free head
    // is landing.
    assign pop_issue  = fresh_done && !pop_busy && free_count >= FREE_BITS'(2)
                        && ready_count != 2'd2 && !chain_valid
                        && !(land_we && land_wa == free_head);

    // FREE REQUEST CHOICE
    logic   serve;
    logic   serve_read;
    logic   serve_write;
    chain_t served;

    assign serve       = !link_valid && !enq_valid;
    assign serve_read  = serve && rfree_count != 3'd0;
    assign serve_write = serve && !serve_read && wfree_held;
    assign served      = serve_read ? rfree[0] : wfree_q;

    // ENQUEUE
    // The count seen by the enqueue is the one after a dequeue of the same cycle, so a
    // frame arriving as the last one leaves becomes the head directly.
    logic enq_empty;

    assign enq_empty = empty_q[enq_queue] || (single_q[enq_queue] && deq_hit[enq_queue]);

    // NPT PORTS
    always_comb begin
        npt_we = 1'b0;
        npt_wa = link_from;
        npt_wd = link_to;
        if (link_valid) begin
            npt_we = 1'b1;
        end else if (enq_valid && !enq_empty) begin
            npt_we = 1'b1;
            npt_wa = tail_q[enq_queue];
            npt_wd = enq_first;
        end else if (serve_read || serve_write) begin
            npt_we = 1'b1;
            npt_wa = free_tail;
            npt_wd = served.first;
        end

        if (chain_valid) begin
            npt_ra = chain_cell;
            if (chain_last)
                read_tag = TAG_NEXT_HEAD;
            else
                read_tag = TAG_CHAIN;
        end else if (pop_issue) begin
            npt_ra   = free_head;
            read_tag = TAG_POP;
        end else begin
            npt_ra   = free_head;
            read_tag = TAG_NONE;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tag_1       <= TAG_NONE;
            tag_2       <= TAG_NONE;
            tag_queue_1 <= '0;
            tag_queue_2 <= '0;
        end else begin
            tag_1       <= read_tag;
            tag_2       <= tag_1;
            tag_queue_1 <= chain_queue;
            tag_queue_2 <= tag_queue_1;
        end
    end

    // QUEUE REGISTERS
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int q = 0; q < QUEUES; q++) begin
                head_q[q]  <= '0;
                tail_q[q]  <= '0;
                count_q[q] <= '0;
            end
            empty_q  <= '1;
            single_q <= '0;
        end else begin
            for (int q = 0; q < QUEUES; q++) begin
                logic enq_here, deq_here;
                enq_here = enq_valid && enq_queue == QUEUE_BITS'(q);
                deq_here = deq_hit[q];

                // the register does not hold a write landing in this cycle yet
                if (enq_here && enq_empty)
                    head_q[q] <= enq_first;
                else if (deq_here && !single_q[q])
                    head_q[q] <= (land_we && land_wa == nh_addr[q]) ? land_wd : nh_data[q];

                if (enq_here)
                    tail_q[q] <= enq_last;

                if (enq_here && !deq_here) begin
                    count_q[q]  <= count_q[q] + 1'b1;
                    empty_q[q]  <= 1'b0;
                    single_q[q] <= empty_q[q];
                end else if (deq_here && !enq_here) begin
                    count_q[q]  <= count_q[q] - 1'b1;
                    empty_q[q]  <= single_q[q];
                    single_q[q] <= count_q[q] == cell_t'(2);
                end
            end
        end
    end

    // NEXT-HEAD REGISTERS
    // Each register follows the writes landing on its cell from the cycle its read is
    // presented until the frame leaves, because an enqueue can link a new frame behind it.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int q = 0; q < QUEUES; q++) begin
                nh_state[q]       <= NH_IDLE;
                nh_addr[q]        <= '0;
                nh_data[q]        <= '0;
                nh_bypass[q]      <= 1'b0;
                nh_bypass_data[q] <= '0;
            end
        end else begin
            for (int q = 0; q < QUEUES; q++) begin
                logic hit;
                hit = land_we && land_wa == nh_addr[q];

                if (deq_hit[q] || stop[q]) begin
                    nh_state[q]  <= NH_IDLE;
                    nh_bypass[q] <= 1'b0;
                end else if (chain_valid && chain_last && chain_queue == QUEUE_BITS'(q)) begin
                    nh_state[q]       <= NH_WAIT;
                    nh_addr[q]        <= chain_cell;
                    nh_bypass[q]      <= land_we && land_wa == chain_cell;
                    nh_bypass_data[q] <= land_wd;
                end else if (nh_state[q] == NH_WAIT) begin
                    if (tag_2 == TAG_NEXT_HEAD && tag_queue_2 == QUEUE_BITS'(q)) begin
                        nh_state[q]  <= NH_VALID;
                        nh_bypass[q] <= 1'b0;
                        if (hit)
                            nh_data[q] <= land_wd;
                        else if (nh_bypass[q])
                            nh_data[q] <= nh_bypass_data[q];
                        else
                            nh_data[q] <= npt_out;
                    end else if (hit) begin
                        nh_bypass[q]      <= 1'b1;
                        nh_bypass_data[q] <= land_wd;
                    end
                end else if (nh_state[q] == NH_VALID && hit) begin
                    nh_data[q] <= land_wd;
                end
            end
        end
    end

    // FREE LIST AND READY CELLS
    cell_t push_cell;

    assign push_cell = pop_return ? free_head : fresh[CELL_BITS-1:0];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            free_head   <= '0;
            free_tail   <= '0;
            free_count  <= FREE_BITS'(1);
            fresh       <= FREE_BITS'(3);
            pop_busy    <= 1'b0;
            ready_q[0]  <= cell_t'(1);
            ready_q[1]  <= cell_t'(2);
            ready_count <= 2'd2;
        end else begin
            logic push;
            push = pop_return || fresh_push;

            // free list
            if (pop_return)
                free_head <= npt_out;
            if (serve_read || serve_write)
                free_tail <= served.last;
            free_count <= free_count
                          + ((serve_read || serve_write) ? FREE_BITS'(served.cells) : '0)
                          - FREE_BITS'(pop_return);

            if (pop_issue)
                pop_busy <= 1'b1;
            else if (pop_return)
                pop_busy <= 1'b0;

            if (fresh_push)
                fresh <= fresh + 1'b1;

            // ready cells
            case ({push, alloc})
                2'b10: begin
                    ready_q[ready_count[0]] <= push_cell;
                    ready_count             <= ready_count + 1'b1;
                end
                2'b01: begin
                    ready_q[0]  <= ready_q[1];
                    ready_count <= ready_count - 1'b1;
                end
                2'b11: begin
                    if (ready_count == 2'd1) begin
                        ready_q[0] <= push_cell;
                    end else begin
                        ready_q[0] <= ready_q[1];
                        ready_q[1] <= push_cell;
                    end
                end
                default: ;
            endcase
        end
    end

    // FREE REQUESTS
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rfree_count <= '0;
            wfree_held  <= 1'b0;
            wfree_q     <= '0;
            for (int k = 0; k < 4; k++)
                rfree[k] <= '0;
        end else begin
            if (serve_read) begin
                for (int k = 0; k < 3; k++)
                    rfree[k] <= rfree[k + 1];
            end
            if (deq_valid)
                rfree[2'(serve_read ? rfree_count - 1'b1 : rfree_count)] <= '{deq_first, deq_last, deq_cells};
            rfree_count <= rfree_count + 3'(deq_valid) - 3'(serve_read);

            if (wfree_valid) begin
                wfree_held <= 1'b1;
                wfree_q    <= '{wfree_first, wfree_last, wfree_cells};
            end else if (serve_write) begin
                wfree_held <= 1'b0;
            end
        end
    end

endmodule
