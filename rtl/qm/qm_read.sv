// Read side of the queue manager: moves queued frames from SRAM cells into the prefetch FIFOs.
module qm_read #(
    parameter int LINKS      = 3,
    parameter int CLASSES    = 2,
    parameter int QUEUES     = 6,
    parameter int QUEUE_BITS = 3,
    parameter int CELL_BITS  = 13
) (
    input  logic                              clk,
    input  logic                              rst,
    input  logic                              closed,  // rst and one cycle after

    output logic [QUEUES-1:0]                 pf_valid,
    output logic [35:0]                       pf_word,
    output logic                              pf_last,
    input  logic [QUEUES-1:0]                 pf_ready,
    input  logic [QUEUES-1:0][10:0]           pf_free,
    input  logic [QUEUES-1:0]                 pf_in_reset,

    // SRAM read slot
    output logic                              request,
    input  logic                              grant,
    output logic                              sram_read,
    output logic [19:0]                       sram_addr,
    input  logic [35:0]                       sram_word,        // input register, 5 cycles after the decision

    // frames enqueued, with the cells each was written to
    input  logic                              enq_valid,
    input  logic [CELL_BITS-1:0]              enq_first,
    input  logic [2:0]                        enq_cells,

    // lists
    input  logic [QUEUES-1:0]                 nonempty,
    input  logic [QUEUES-1:0][CELL_BITS-1:0]  head,
    output logic                              chain_valid,
    output logic                              chain_possible,   // a chain read may be issued, before the grant
    output logic                              chain_last,
    output logic [QUEUE_BITS-1:0]             chain_queue,
    output logic [CELL_BITS-1:0]              chain_cell,
    input  logic                              next_valid,
    input  logic [QUEUE_BITS-1:0]             next_queue,
    input  logic [CELL_BITS-1:0]              next_cell,
    output logic                              deq_valid,
    output logic [QUEUE_BITS-1:0]             deq_queue,
    output logic [CELL_BITS-1:0]              deq_first,
    output logic [CELL_BITS-1:0]              deq_last,
    output logic [2:0]                        deq_cells,
    output logic                              deq_drop,         // the frame was dropped for a bad header
    output logic [QUEUES-1:0]                 stop,

    output logic                              event_parity
);

    localparam int LINK_BITS  = LINKS > 1 ? $clog2(LINKS) : 1;
    localparam int RETURN     = 6;                 // decision to input register, read data taken on the falling edge
    localparam int HOLD       = RETURN + 1;

    typedef logic [CELL_BITS-1:0] cell_t;
    typedef enum logic [2:0] {Q_IDLE, Q_FETCH, Q_READY, Q_BUSY, Q_HOLD} qstate_t;
    typedef enum logic [1:0] {K_NONE, K_HEADER, K_DESCRIPTOR, K_DATA} kind_t;

    typedef struct packed {
        kind_t                 kind;
        logic [QUEUE_BITS-1:0] q;
        logic                  last;
    } tag_t;

    // PER QUEUE
    qstate_t     state [QUEUES];
    logic [10:0] length [QUEUES];
    logic        frame_class [QUEUES];
    logic [9:0]  words [QUEUES];
    logic [2:0]  cells [QUEUES];                    // from the frame cell table
    logic        bad [QUEUES];                      // header failed its check, frame is dropped
    cell_t       last_cell [QUEUES];
    logic [2:0]  hold [QUEUES];

    // HEADER FETCH
    logic                  fetch_pending;
    logic [QUEUE_BITS-1:0] fetch_queue;

    logic [QUEUES-1:0]     fetch_want;             // idle with a frame, seen one cycle ago

    always_comb begin
        fetch_pending = 1'b0;
        fetch_queue   = '0;
        for (int q = QUEUES - 1; q >= 0; q--)
            if (fetch_want[q]) begin
                fetch_pending = 1'b1;
                fetch_queue   = QUEUE_BITS'(q);
            end
    end

    // FRAME CHOICE
    // Round robin by link, lowest class first within the link, chosen one cycle ahead.
    logic [QUEUES-1:0]     candidate;
    logic [LINK_BITS-1:0]  turn;
    logic                  start_any;
    logic [QUEUE_BITS-1:0] start_queue;
    logic                  choice_valid;
    logic [QUEUE_BITS-1:0] choice_queue;

    // The space check is registered. A queue's free space only shrinks by its own transfer,
    // so the check still holds a cycle later. It counts only from the second cycle in READY,
    // because the length arrives with the state. The prefetch FIFO's restart is taken into the
    // same register, which keeps the far FIFO out of the start logic. A start in the cycle a
    // restart begins is stopped in its first cycle, as a restart during a transfer is.
    logic [QUEUES-1:0] room;
    logic [QUEUES-1:0] refused;                    // restart or refused word, one cycle ago

    always_ff @(posedge clk or posedge rst)
        if (rst)
            room <= '0;
        else
            for (int q = 0; q < QUEUES; q++)
                room[q] <= state[q] == Q_READY && !pf_in_reset[q] && !refused[q]
                           && (bad[q] || pf_free[q] > 11'(words[q]));

    always_comb begin
        for (int q = 0; q < QUEUES; q++)
            candidate[q] = state[q] == Q_READY && room[q];

        start_any   = 1'b0;
        start_queue = '0;
        for (int k = LINKS - 1; k >= 0; k--) begin
            int l;
            l = (int'(turn) + k) % LINKS;
            for (int c = CLASSES - 1; c >= 0; c--)
                if (candidate[l * CLASSES + c]) begin
                    start_any   = 1'b1;
                    start_queue = QUEUE_BITS'(l * CLASSES + c);
                end
        end
    end

    // TRANSFER
    logic                  active;
    logic [QUEUE_BITS-1:0] active_queue;
    cell_t                 current_cell;
    cell_t                 following;
    logic                  following_ok;
    logic [9:0]            index;                  // next data word, 1 to words
    logic [2:0]            final_cell;             // index of the frame's last cell

    logic                  chain_next;             // a cell was entered in the last cycle
    logic                  chain_next_last;
    logic [QUEUE_BITS-1:0] chain_next_queue;
    logic [QUEUES-1:0]     stop_now;

    logic crossing;
    logic data_ready;
    logic do_fetch;
    logic do_start;
    logic do_data;

    assign crossing   = index[6:0] == 7'd0;
    assign data_ready = active && (!crossing || following_ok);
    assign request    = !closed && (fetch_pending || data_ready);
    assign do_fetch   = grant && fetch_pending;
    assign do_data    = grant && !fetch_pending && data_ready;
    assign sram_read  = do_fetch || do_data;

    // The chosen queue is still READY, because only a start leaves READY. A prefetch reset
    // that arrives meanwhile stops the transfer in its first cycle.
    assign do_start   = !closed && !active && choice_valid && !fetch_pending && !chain_next;

    always_comb begin
        if (do_fetch)
            sram_addr = {head[fetch_queue], 7'd0};
        else if (crossing)
            sram_addr = {following, 7'd0};
        else
            sram_addr = {current_cell, index[6:0]};
    end

    // CHAIN READS
    // The read of a new cell's next pointer goes out in the cycle after the cell's first word,
    // so that it does not wait for the slot grant. The first cell's is read at the start.
    logic                  chain_next_go;

    assign chain_next_go  = chain_next && !stop_now[chain_next_queue];
    assign chain_possible = (!active && choice_valid) || chain_next;

    always_comb begin
        chain_valid = chain_next_go;
        chain_queue = chain_next_queue;
        chain_cell  = current_cell;
        chain_last  = chain_next_last;
        if (do_start) begin
            chain_valid = 1'b1;
            chain_queue = choice_queue;
            chain_cell  = head[choice_queue];
            chain_last  = cells[choice_queue] == 3'd1;
        end
    end

    // FRAME CELL TABLE
    // The cells of every queued frame, kept at its first cell. The lists take a frame's cells
    // from here and never from its SRAM header, so a header read wrong cannot release the
    // cells of another frame. The address is registered, so that the table does not load the
    // head mux of the SRAM address, and data comes from the output register three cycles after
    // the header fetch. An entry is written at the enqueue, at least two cycles before its fetch.
    logic [2:0] frame_cells [1 << CELL_BITS];
    cell_t      frame_cells_address;
    logic [2:0] frame_cells_q;
    logic [2:0] frame_cells_out;

    always_ff @(posedge clk) begin
        if (enq_valid)
            frame_cells[enq_first] <= enq_cells;
        frame_cells_address <= head[fetch_queue];
        frame_cells_q       <= frame_cells[frame_cells_address];
        frame_cells_out     <= frame_cells_q;
    end

    // RETURN PIPELINE
    tag_t issued;
    tag_t pipe [1:RETURN];

    always_comb begin
        issued = '{K_NONE, '0, 1'b0};
        if (do_fetch)
            issued = '{K_HEADER, fetch_queue, 1'b0};
        else if (do_start)
            issued = '{K_DESCRIPTOR, choice_queue, 1'b0};
        else if (do_data)
            issued = '{K_DATA, active_queue, index == words[active_queue]};
    end

    // PARITY
    logic parity_ok;

    always_comb begin
        parity_ok = 1'b1;
        for (int b = 0; b < 4; b++)
            if (sram_word[32 + b] != ^sram_word[8 * b +: 8])
                parity_ok = 1'b0;
    end

    // HEADER CHECK
    // A header is taken only if it names its own first cell, link and class, its free bits are
    // zero, and its length needs exactly the cells the frame was written to.
    logic [10:0]       header_length;
    logic [9:0]        header_words;
    logic [QUEUES-1:0] header_ok;

    assign header_length = sram_word[10:0];
    assign header_words  = 10'((12'(header_length) + 12'd3) >> 2);

    always_comb
        for (int q = 0; q < QUEUES; q++)
            header_ok[q] = sram_word[31:19] == head[q] && sram_word[18:17] == 2'(q / CLASSES)
                           && sram_word[16] == 1'(q % CLASSES) && sram_word[15:11] == 5'd0
                           && header_length != 11'd0 && header_words[9:7] == cells[q] - 1'b1;

    // OUTPUT
    tag_t                  back;
    kind_t                 table_kind;             // tag of the frame cell table's read data
    logic [QUEUE_BITS-1:0] table_queue;
    logic [QUEUE_BITS-1:0] out_queue;
    logic                  out_valid;

    assign back                      = pipe[RETURN];
    assign {table_kind, table_queue} = pipe[3][$bits(tag_t) - 1:1];

    logic                  out_drop;               // last word of a dropped frame returned
    logic                  done;                   // frame finished a cycle ago, dequeued now
    logic [QUEUE_BITS-1:0] done_queue;
    logic                  done_drop;

    always_comb
        for (int q = 0; q < QUEUES; q++) begin
            pf_valid[q] = out_valid && out_queue == QUEUE_BITS'(q);
            stop_now[q] = state[q] == Q_BUSY && !(done && done_queue == QUEUE_BITS'(q)) && refused[q];
        end

    // FINISH
    // The acceptance of a frame's last word, or the end of a dropped frame, is registered before
    // the dequeue, which keeps pf_ready out of the lists. The queue stays busy for that cycle.
    // No stop can fall on the cycle of the acceptance, because pf_ready is high then.
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            done       <= 1'b0;
            done_queue <= '0;
            done_drop  <= 1'b0;
        end else begin
            done       <= (out_valid && pf_last && pf_ready[out_queue]) || out_drop;
            done_queue <= out_queue;
            done_drop  <= out_drop;
        end

    // STOP
    // A restart of the prefetch FIFO, or a word it refuses, stops the transfer one cycle later,
    // which keeps the FIFO's port out of the chain reads and the lists. The word offered in that
    // cycle is refused as well, because pf_ready is low only while pf_in_reset is high (the
    // room check sees to that) and a restart lasts far longer than a cycle.
    always_ff @(posedge clk or posedge rst)
        if (rst)
            refused <= '0;
        else
            for (int q = 0; q < QUEUES; q++)
                refused[q] <= pf_in_reset[q] || (pf_valid[q] && !pf_ready[q]);

    assign stop         = stop_now;
    assign deq_valid    = done;
    assign deq_queue    = done_queue;
    assign deq_first    = head[done_queue];
    assign deq_last     = last_cell[done_queue];
    assign deq_cells    = cells[done_queue];
    assign deq_drop     = done_drop;
    assign event_parity = (back.kind == K_HEADER || back.kind == K_DATA) && !parity_ok;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 1; k <= RETURN; k++)
                pipe[k] <= '{K_NONE, '0, 1'b0};
            out_valid <= 1'b0;
            out_drop  <= 1'b0;
            out_queue <= '0;
            pf_word   <= '0;
            pf_last   <= 1'b0;
        end else begin
            pipe[1] <= issued;
            for (int k = 2; k <= RETURN; k++)
                pipe[k] <= pipe[k - 1];

            out_valid <= 1'b0;
            out_drop  <= 1'b0;
            out_queue <= back.q;
            pf_last   <= back.last;
            // A dropped frame is read like any other, so its cells are walked and its next head
            // is known as usual, but nothing of it reaches the prefetch FIFO.
            if ((back.kind == K_DESCRIPTOR || back.kind == K_DATA)
                && state[back.q] == Q_BUSY && !stop_now[back.q] && bad[back.q]) begin
                out_drop <= back.last;
            end else if ((back.kind == K_DESCRIPTOR || back.kind == K_DATA)
                && state[back.q] == Q_BUSY && !stop_now[back.q]) begin
                out_valid <= 1'b1;
                if (back.kind == K_DESCRIPTOR)
                    pf_word <= {4'b0000, 15'd0, frame_class[back.q], 5'd0, length[back.q]};
                else if (back.last)
                    pf_word <= {1'b1, 2'(length[back.q] - 1'b1), frame_class[back.q], sram_word[31:0]};
                else
                    pf_word <= {4'b0000, sram_word[31:0]};
            end
        end
    end

    // TRANSFER STATE
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            active       <= 1'b0;
            active_queue <= '0;
            current_cell         <= '0;
            following    <= '0;
            following_ok <= 1'b0;
            index        <= '0;
            final_cell   <= '0;
            turn         <= '0;
            chain_next       <= 1'b0;
            chain_next_last  <= 1'b0;
            chain_next_queue <= '0;
            choice_valid <= 1'b0;
            choice_queue <= '0;
        end else begin
            if (next_valid && active && next_queue == active_queue && !following_ok) begin
                following    <= next_cell;
                following_ok <= 1'b1;
            end

            chain_next       <= do_data && crossing && !stop_now[active_queue];
            chain_next_last  <= index[9:7] == final_cell;
            chain_next_queue <= active_queue;

            // a started queue is busy from the next cycle, so no choice is made meanwhile
            choice_valid <= start_any && !do_start;
            choice_queue <= start_queue;

            if (do_start) begin
                active       <= 1'b1;
                active_queue <= choice_queue;
                current_cell <= head[choice_queue];
                following_ok <= 1'b0;
                index        <= 10'd1;
                final_cell   <= cells[choice_queue] - 1'b1;
                turn         <= (int'(choice_queue) / CLASSES == LINKS - 1)
                                ? '0 : LINK_BITS'(int'(choice_queue) / CLASSES + 1);
            end else if (do_data) begin
                if (crossing) begin
                    current_cell         <= following;
                    following_ok <= 1'b0;
                end
                index <= index + 1'b1;
                if (index == words[active_queue])
                    active <= 1'b0;
            end

            if (active && stop_now[active_queue])
                active <= 1'b0;
        end
    end

    // QUEUE STATE
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int q = 0; q < QUEUES; q++) begin
                state[q]       <= Q_IDLE;
                length[q]      <= '0;
                frame_class[q] <= 1'b0;
                words[q]       <= '0;
                cells[q]       <= '0;
                bad[q]         <= 1'b0;
                last_cell[q]   <= '0;
                hold[q]        <= '0;
            end
            fetch_want <= '0;
        end else begin
            for (int q = 0; q < QUEUES; q++)
                fetch_want[q] <= state[q] == Q_IDLE && nonempty[q] && !(do_fetch && fetch_queue == QUEUE_BITS'(q));

            for (int q = 0; q < QUEUES; q++) begin
                case (state[q])
                    Q_IDLE:
                        if (do_fetch && fetch_queue == QUEUE_BITS'(q))
                            state[q] <= Q_FETCH;
                    Q_FETCH: begin
                        if (table_kind == K_HEADER && table_queue == QUEUE_BITS'(q))
                            cells[q] <= frame_cells_out;

                        // A header with a parity error is fetched again. One that fails its
                        // check is dropped, and the walk of its cells needs only the first word
                        // of its last cell, or word 1 of a one-cell frame.
                        if (back.kind == K_HEADER && back.q == QUEUE_BITS'(q)) begin
                            if (parity_ok) begin
                                state[q]       <= Q_READY;
                                bad[q]         <= !header_ok[q];
                                length[q]      <= header_length;
                                frame_class[q] <= sram_word[16];
                                if (header_ok[q])
                                    words[q] <= header_words;
                                else if (cells[q] == 3'd1)
                                    words[q] <= 10'd1;
                                else
                                    words[q] <= {cells[q] - 1'b1, 7'd0};
                            end else begin
                                state[q] <= Q_IDLE;
                            end
                        end
                    end
                    Q_READY:
                        if (do_start && choice_queue == QUEUE_BITS'(q)) begin
                            state[q] <= Q_BUSY;
                            if (cells[q] == 3'd1)
                                last_cell[q] <= head[q];
                        end
                    Q_BUSY:
                        if (stop_now[q]) begin
                            state[q] <= Q_HOLD;
                            hold[q]  <= 3'(HOLD);
                        end else if (done && done_queue == QUEUE_BITS'(q)) begin
                            state[q] <= Q_IDLE;
                        end else if (chain_next_go && chain_next_queue == QUEUE_BITS'(q) && chain_next_last) begin
                            last_cell[q] <= current_cell;
                        end
                    Q_HOLD:
                        if (hold[q] == 3'd0)
                            state[q] <= Q_READY;
                        else
                            hold[q] <= hold[q] - 1'b1;
                    default:
                        state[q] <= Q_IDLE;
                endcase
            end
        end
    end

endmodule
