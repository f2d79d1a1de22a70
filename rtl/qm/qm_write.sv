// Write side of the queue manager: takes frames from the RX FIFOs into SRAM cells.
module qm_write #(
    parameter int LINKS      = 3,
    parameter int CLASSES    = 2,
    parameter int QUEUE_BITS = 3,
    parameter int CELL_BITS  = 13
) (
    input  logic                              clk,
    input  logic                              rst,
    input  logic                              closed,  // rst and one cycle after

    input  logic [LINKS-1:0]                  rx_valid,
    input  logic [LINKS-1:0][35:0]            rx_data,
    output logic [LINKS-1:0]                  rx_ready,
    input  logic [LINKS-1:0]                  rx_in_reset,
    input  logic [LINKS-1:0][12:0]            link_limit_cells,

    // SRAM write slot
    output logic                              request,
    input  logic                              grant,
    output logic                              sram_write,
    output logic [19:0]                       sram_addr,
    output logic [31:0]                       sram_data,

    // lists
    input  logic                              ready_valid,
    input  logic [CELL_BITS-1:0]              ready_cell,
    output logic                              alloc,
    output logic                              link_valid,
    output logic [CELL_BITS-1:0]              link_from,
    output logic [CELL_BITS-1:0]              link_to,
    output logic                              enq_valid,
    output logic [QUEUE_BITS-1:0]             enq_queue,
    output logic [CELL_BITS-1:0]              enq_first,
    output logic [CELL_BITS-1:0]              enq_last,
    output logic [2:0]                        enq_cells,
    output logic                              wfree_valid,
    output logic [CELL_BITS-1:0]              wfree_first,
    output logic [CELL_BITS-1:0]              wfree_last,
    output logic [2:0]                        wfree_cells,
    input  logic                              wfree_busy,

    // cells released by the read side
    input  logic                              deq_valid,
    input  logic [QUEUE_BITS-1:0]             deq_queue,
    input  logic [2:0]                        deq_cells,

    // events and levels
    output logic [LINKS-1:0]                  event_enq,
    output logic [10:0]                       event_bytes,
    output logic [LINKS-1:0]                  event_drop,
    output logic [LINKS-1:0][12:0]            cells_used
);

    localparam int LINK_BITS  = LINKS > 1 ? $clog2(LINKS) : 1;
    localparam int CLASS_BITS = CLASSES > 1 ? $clog2(CLASSES) : 1;

    typedef logic [CELL_BITS-1:0] cell_t;
    typedef enum logic [1:0] {W_IDLE, W_FRAME, W_HEADER, W_DROP} wstate_t;

    // CONTEXTS
    wstate_t       state [LINKS];
    cell_t         first [LINKS];
    cell_t         current [LINKS];
    logic [2:0]    cells [LINKS];
    logic [6:0]    offset [LINKS];                  // next word in the current cell
    logic [LINKS-1:0] boundary;                     // the next word starts a new cell
    logic [9:0]    words [LINKS];
    logic [1:0]    last_bytes [LINKS];              // bytes in the last word minus one
    logic [CLASS_BITS-1:0] frame_class [LINKS];
    logic [12:0]   used [LINKS];
    logic [LINKS-1:0] over;                         // the next cell would exceed the limit
    logic [LINKS-1:0] abandon_held;

    always_comb
        for (int l = 0; l < LINKS; l++)
            cells_used[l] = used[l];

    // LINK RESETS
    // A link reset in the middle of a frame is kept until the abort is carried out, because
    // the reset can be shorter than the wait for a slot.
    logic [LINKS-1:0] abandon;

    always_comb
        for (int l = 0; l < LINKS; l++)
            abandon[l] = abandon_held[l] || (rx_in_reset[l] && state[l] == W_FRAME);

    // LINK CHOICE
    // A link is chosen one cycle ahead and its operation is carried out when the slot is
    // granted. The link being served is not chosen again in the same cycle, because its
    // context is updated only at the end of that cycle.
    logic                 op_valid;
    logic [LINK_BITS-1:0] sel;
    logic [LINKS-1:0]     eligible;
    logic [LINK_BITS-1:0] turn;

    always_comb
        for (int l = 0; l < LINKS; l++)
            case (state[l])
                W_IDLE:   eligible[l] = rx_valid[l] && !rx_in_reset[l];
                W_FRAME:  eligible[l] = rx_valid[l] || abandon[l];
                W_HEADER: eligible[l] = 1'b1;
                default:  eligible[l] = 1'b0;
            endcase

    logic                 pick_any, pick_other;
    logic [LINK_BITS-1:0] pick, pick_excluding;

    always_comb begin
        pick_any       = 1'b0;
        pick_other     = 1'b0;
        pick           = turn;
        pick_excluding = turn;
        for (int k = LINKS - 1; k >= 0; k--) begin
            if (eligible[(int'(turn) + k) % LINKS]) begin
                pick_any = 1'b1;
                pick     = LINK_BITS'((int'(turn) + k) % LINKS);
            end
            if (eligible[(int'(turn) + k) % LINKS] && LINK_BITS'((int'(turn) + k) % LINKS) != sel) begin
                pick_other     = 1'b1;
                pick_excluding = LINK_BITS'((int'(turn) + k) % LINKS);
            end
        end
    end

    // FRAME LENGTH
    // Worked out for every link from its own registers, ahead of the link choice.
    logic [LINKS-1:0][10:0] frame_length;

    always_comb
        for (int l = 0; l < LINKS; l++)
            frame_length[l] = 11'({words[l] - 1'b1, 2'b00}) + 11'(last_bytes[l]) + 11'd1;

    // OPERATION OF THE CHOSEN LINK
    logic [35:0] word;
    logic        word_last;
    logic        take_word;
    logic        do_alloc;
    logic        do_drop;
    logic        do_abort;
    logic        do_header;
    logic        do_cancel;
    logic        do_link;
    logic [10:0] length;
    cell_t       cell_now;
    logic [6:0]  offset_now;

    assign word      = rx_data[sel];
    assign word_last = word[35];
    assign length    = frame_length[sel];

    // Whether each link could go ahead is worked out for all links, then picked by sel.
    // A link reset that arrives after the choice turns a first word into nothing.
    logic [LINKS-1:0] blocked;
    logic [LINKS-1:0] cancel;

    always_comb
        for (int l = 0; l < LINKS; l++) begin
            logic cell_needed, free_needed;
            cell_needed = 1'b0;
            free_needed = 1'b0;
            case (state[l])
                W_IDLE:  cell_needed = !over[l];
                W_FRAME: begin
                    free_needed = abandon[l] || (boundary[l] && over[l]);
                    cell_needed = !abandon[l] && boundary[l] && !over[l];
                end
                default: ;
            endcase
            cancel[l]  = state[l] == W_IDLE && rx_in_reset[l];
            blocked[l] = cancel[l] || (cell_needed && !ready_valid)
                         || (free_needed && (wfree_busy || wfree_valid));
        end

    assign do_cancel = op_valid && cancel[sel];
    assign request   = !closed && op_valid && !blocked[sel];

    always_comb begin
        take_word  = 1'b0;
        do_alloc   = 1'b0;
        do_drop    = 1'b0;
        do_abort   = 1'b0;
        do_header  = 1'b0;
        sram_write = 1'b0;
        do_link    = 1'b0;

        if (grant)
            case (state[sel])
                W_IDLE: begin
                    take_word = 1'b1;
                    if (over[sel]) begin
                        do_drop = 1'b1;
                    end else begin
                        do_alloc   = 1'b1;
                        sram_write = 1'b1;
                    end
                end
                W_FRAME: begin
                    if (abandon[sel]) begin
                        do_abort = 1'b1;
                    end else if (!boundary[sel]) begin
                        take_word  = 1'b1;
                        sram_write = 1'b1;
                    end else if (over[sel]) begin
                        take_word = 1'b1;
                        do_drop   = 1'b1;
                    end else begin
                        take_word  = 1'b1;
                        do_alloc   = 1'b1;
                        do_link    = 1'b1;
                        sram_write = 1'b1;
                    end
                end
                W_HEADER: begin
                    do_header  = 1'b1;
                    sram_write = 1'b1;
                end
                default: ;
            endcase
    end

    // SRAM ADDRESS AND DATA
    // Worked out for the chosen link as if it were granted, so that the grant only enables the
    // write. They matter only when the operation writes.
    always_comb begin
        cell_now   = current[sel];
        offset_now = offset[sel];
        case (state[sel])
            W_IDLE: begin
                cell_now   = ready_cell;
                offset_now = 7'd1;
            end
            W_FRAME:
                if (boundary[sel])
                    cell_now = ready_cell;
            W_HEADER: begin
                cell_now   = first[sel];
                offset_now = 7'd0;
            end
            default: ;
        endcase
    end

    // The header names its first cell and link, which the read side checks.
    assign sram_addr   = {cell_now, offset_now};
    assign sram_data   = state[sel] == W_HEADER ? {first[sel], 2'(sel), 1'(frame_class[sel]), 5'd0, length}
                                                : word[31:0];
    assign alloc       = do_alloc;
    // LIST REQUESTS
    // Links and enqueues reach the lists one cycle after the word or header, which keeps the
    // slot grant out of the list logic. Cells are taken from the ready cells at once.
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            link_valid <= 1'b0;
            enq_valid  <= 1'b0;
        end else begin
            link_valid <= do_link;
            enq_valid  <= do_header;
        end

    always_ff @(posedge clk) begin
        link_from <= current[sel];
        link_to   <= ready_cell;
        enq_queue <= QUEUE_BITS'(int'(sel) * CLASSES + int'(frame_class[sel]));
        enq_first <= first[sel];
        enq_last  <= current[sel];
        enq_cells <= cells[sel];
    end

    // A drop at the first word holds no cells yet, so only later drops and aborts return a chain.
    logic do_free;

    assign do_free = do_abort || (do_drop && state[sel] == W_FRAME);

    always_ff @(posedge clk or posedge rst)
        if (rst)
            wfree_valid <= 1'b0;
        else
            wfree_valid <= do_free;

    always_ff @(posedge clk) begin
        wfree_first <= first[sel];
        wfree_last  <= current[sel];
        wfree_cells <= cells[sel];
    end

    // RX HANDSHAKE
    logic [LINKS-1:0] rx_last;

    for (genvar l = 0; l < LINKS; l++) begin : g_last
        assign rx_last[l] = rx_data[l][35];
    end

    always_comb
        for (int l = 0; l < LINKS; l++) begin
            rx_ready[l]   = !closed && !rx_in_reset[l]
                            && ((state[l] == W_DROP) || (take_word && sel == LINK_BITS'(l)));
            event_enq[l]  = do_header && sel == LINK_BITS'(l);
            event_drop[l] = do_drop && sel == LINK_BITS'(l);
        end

    assign event_bytes = length;

    // CELLS RELEASED
    // Cells of a frame sent from the SRAM are taken off the link's count one cycle later,
    // which keeps the prefetch handshake out of the limit logic.
    logic [LINKS-1:0] released;
    logic [2:0]       released_cells;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            released       <= '0;
            released_cells <= '0;
        end else begin
            for (int l = 0; l < LINKS; l++)
                released[l] <= deq_valid && int'(deq_queue) / CLASSES == l;
            released_cells <= deq_cells;
        end

    // CONTEXT UPDATE
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            turn     <= '0;
            over     <= '0;
            op_valid <= 1'b0;
            sel      <= '0;
            abandon_held <= '0;
            boundary     <= '0;
            for (int l = 0; l < LINKS; l++) begin
                state[l]       <= W_IDLE;
                first[l]       <= '0;
                current[l]     <= '0;
                cells[l]       <= '0;
                offset[l]      <= '0;
                words[l]       <= '0;
                last_bytes[l]  <= '0;
                frame_class[l] <= '0;
                used[l]        <= '0;
            end
        end else begin
            // next choice, kept while it waits for its slot
            if (!op_valid || grant || do_cancel || !request) begin
                if (op_valid && grant) begin
                    op_valid <= pick_other;
                    sel      <= pick_excluding;
                    if (pick_other)
                        turn <= (pick_excluding == LINK_BITS'(LINKS - 1)) ? '0 : pick_excluding + 1'b1;
                end else begin
                    op_valid <= pick_any;
                    sel      <= pick;
                    if (pick_any)
                        turn <= (pick == LINK_BITS'(LINKS - 1)) ? '0 : pick + 1'b1;
                end
            end

            for (int l = 0; l < LINKS; l++)
                abandon_held[l] <= abandon[l] && !(grant && sel == LINK_BITS'(l) && do_abort);

            for (int l = 0; l < LINKS; l++) begin
                logic mine;
                logic [12:0] base, up, down;
                mine = grant && sel == LINK_BITS'(l);

                // The three results are formed first and picked by and-or, which keeps synthesis
                // from sharing one adder behind the late grant.
                base = used[l];
                if (released[l])
                    base = base - 13'(released_cells);
                up   = base + 1'b1;
                down = base - 13'(cells[l]);
                used[l] <= ({13{mine && do_alloc}} & up)
                           | ({13{mine && !do_alloc && do_free}} & down)
                           | ({13{!(mine && (do_alloc || do_free))}} & base);

                // One cycle behind the count. The link's next operation comes two cycles
                // after this one at the earliest, so it always sees its own cells.
                over[l] <= used[l] >= link_limit_cells[l];

                if (state[l] == W_DROP) begin
                    if (rx_in_reset[l] || (rx_valid[l] && rx_last[l]))
                        state[l] <= W_IDLE;
                end else if (mine) begin
                    if (do_abort) begin
                        state[l] <= W_IDLE;
                    end else if (do_header) begin
                        state[l] <= W_IDLE;
                    end else if (do_drop) begin
                        if (word_last)
                            state[l] <= W_IDLE;
                        else
                            state[l] <= W_DROP;
                    end else if (take_word) begin
                        if (do_alloc) begin
                            current[l] <= ready_cell;
                            cells[l]   <= (state[l] == W_IDLE) ? 3'd1 : cells[l] + 1'b1;
                        end
                        if (state[l] == W_IDLE) begin
                            first[l] <= ready_cell;
                            words[l] <= 10'd1;
                        end else begin
                            words[l] <= words[l] + 1'b1;
                        end
                        if (state[l] == W_IDLE) begin
                            offset[l]   <= 7'd2;
                            boundary[l] <= 1'b0;
                        end else begin
                            offset[l]   <= offset[l] + 1'b1;
                            boundary[l] <= offset[l] == 7'd127;
                        end
                        if (word_last) begin
                            state[l]       <= W_HEADER;
                            last_bytes[l]  <= word[34:33];
                            frame_class[l] <= word[32 +: CLASS_BITS];
                        end else begin
                            state[l] <= W_FRAME;
                        end
                    end
                end
            end
        end
    end

endmodule
