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
    output logic [QUEUES-1:0]                 pf_commit,
    output logic [35:0]                       pf_word,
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
    output logic                              chain_valid,      // from registers, like the rest of the chain read
    output logic                              chain_last,
    output logic [QUEUE_BITS-1:0]             chain_queue,
    output logic [CELL_BITS-1:0]              chain_cell,
    input  logic                              next_valid,
    input  logic [QUEUE_BITS-1:0]             next_queue,
    input  logic [CELL_BITS-1:0]              next_cell,
    output logic                              deq_valid,
    output logic [QUEUE_BITS-1:0]             deq_queue,
    output logic [QUEUES-1:0]                 deq_hit,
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
    localparam int FETCHES    = 4;                 // header fetches with a parity error before the frame is dropped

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
    logic [1:0]  tries [QUEUES];                    // header fetches of the head frame that had a parity error

    // HEADER FETCH
    logic                  fetch_pending;          // some fetch_want bit is set
    logic [QUEUE_BITS-1:0] fetch_queue;
    logic [QUEUES-1:0]     fetch_want;             // idle with a frame, seen one cycle ago
    logic [QUEUES-1:0]     fetch_want_next;

    always_comb begin
        fetch_queue = '0;
        for (int q = QUEUES - 1; q >= 0; q--)
            if (fetch_want[q])
                fetch_queue = QUEUE_BITS'(q);
    end

    // PREFETCH FIFO INPUTS
    // Every input from the prefetch FIFOs enters a flop before any logic, because the FIFOs sit
    // with their fragmenters across the die. The stop, the room check and the dequeue work from
    // these copies, one cycle late.
    logic [QUEUES-1:0]       ready_in;
    logic [QUEUES-1:0]       in_reset_in;
    logic [QUEUES-1:0][10:0] free_in;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            ready_in    <= '0;
            in_reset_in <= '1;
            free_in     <= '0;
        end else begin
            ready_in    <= pf_ready;
            in_reset_in <= pf_in_reset;
            free_in     <= pf_free;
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
    // so the check still holds two cycles later. It counts only from the second cycle in READY,
    // because the length arrives with the state. A start made while a restart is on its way in
    // is stopped in its first cycles, as a restart during a transfer is.
    logic [QUEUES-1:0] room;
    logic [QUEUES-1:0] refused;                    // restart or refused word, as the input flops showed it

    always_ff @(posedge clk or posedge rst)
        if (rst)
            room <= '0;
        else
            for (int q = 0; q < QUEUES; q++)
                room[q] <= state[q] == Q_READY && !in_reset_in[q] && !refused[q]
                           && (bad[q] || free_in[q] > 11'(words[q]));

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
    logic data_ready;                              // active && (!crossing || following_ok)
    logic do_fetch;
    logic do_start;
    logic do_data;

    // fetch_pending and data_ready are flops loaded with the next cycle's values, so that the
    // slot arbiter, and the write side behind it, see no logic of the read side.
    assign crossing   = index[6:0] == 7'd0;
    assign request    = !closed && (fetch_pending || data_ready);
    assign do_fetch   = grant && fetch_pending;
    assign do_data    = grant && !fetch_pending && data_ready;
    assign sram_read  = do_fetch || do_data;

    // The chosen queue is still READY, because only a start leaves READY. A prefetch reset
    // that arrives meanwhile stops the transfer in its first cycle.
    assign do_start   = !closed && !active && choice_valid && !fetch_pending && !chain_next;

    // The address does not wait for the grant, which only enables the read.
    always_comb begin
        if (fetch_pending)
            sram_addr = {head[fetch_queue], 7'd0};
        else if (crossing)
            sram_addr = {following, 7'd0};
        else
            sram_addr = {current_cell, index[6:0]};
    end

    // CHAIN READS
    // The read of a new cell's next pointer is decided in the cycle after the cell's first word,
    // so that it does not wait for the slot grant, and the first cell's at the start. The request
    // reaches the lists from registers one cycle later, which keeps the transfer state and the
    // head mux out of the table address. A stop in that cycle still wins in the lists.
    logic                  chain_next_go;

    assign chain_next_go = chain_next && !stop_now[chain_next_queue];

    always_ff @(posedge clk or posedge rst)
        if (rst)
            chain_valid <= 1'b0;
        else
            chain_valid <= do_start || chain_next_go;

    always_ff @(posedge clk)
        if (do_start) begin
            chain_queue <= choice_queue;
            chain_cell  <= head[choice_queue];
            chain_last  <= cells[choice_queue] == 3'd1;
        end else begin
            chain_queue <= chain_next_queue;
            chain_cell  <= current_cell;
            chain_last  <= chain_next_last;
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
    logic                  pass;                   // returned word goes to its prefetch FIFO
    logic                  drop;                   // returned word belongs to a dropped frame

    assign back                      = pipe[RETURN];
    assign {table_kind, table_queue} = pipe[3][$bits(tag_t) - 1:1];

    assign pass = (back.kind == K_DESCRIPTOR || back.kind == K_DATA)
                  && state[back.q] == Q_BUSY && !stop_now[back.q] && !bad[back.q];
    assign drop = (back.kind == K_DESCRIPTOR || back.kind == K_DATA)
                  && state[back.q] == Q_BUSY && !stop_now[back.q] && bad[back.q];

    logic [QUEUE_BITS-1:0] out_queue;
    logic                  out_drop;               // last word of a dropped frame returned
    logic [QUEUES-1:0]     offered;                // pf_valid one cycle ago, beside ready_in
    logic [QUEUES-1:0]     offered_commit;
    logic [QUEUE_BITS-1:0] offered_queue;
    logic                  offered_drop;
    logic                  done;                   // frame finished, dequeued now
    logic [QUEUES-1:0]     done_hit;               // done decoded by queue
    logic [QUEUE_BITS-1:0] done_queue;
    logic                  done_drop;

    always_comb
        for (int q = 0; q < QUEUES; q++)
            stop_now[q] = state[q] == Q_BUSY && !done_hit[q] && refused[q];

    // FINISH
    // The acceptance of a frame's last word is seen one cycle late through ready_in and
    // registered once more before the dequeue, so the lists see neither the FIFO's port nor
    // the output register. The queue stays busy until then. No stop can fall in between,
    // because pf_ready is high at the acceptance and a restart holds it low for more than
    // two cycles.
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            offered        <= '0;
            offered_commit <= '0;
            offered_queue  <= '0;
            offered_drop   <= 1'b0;
            done           <= 1'b0;
            done_hit       <= '0;
            done_queue     <= '0;
            done_drop      <= 1'b0;
        end else begin
            offered        <= pf_valid;
            offered_commit <= pf_commit;
            offered_queue  <= out_queue;
            offered_drop   <= out_drop;
            done           <= (offered_commit & ready_in) != '0 || offered_drop;
            for (int q = 0; q < QUEUES; q++)
                done_hit[q] <= ((offered_commit & ready_in) != '0 || offered_drop) && offered_queue == QUEUE_BITS'(q);
            done_queue     <= offered_queue;
            done_drop      <= offered_drop;
        end

    // STOP
    // A restart of the prefetch FIFO, or a word it refuses, stops the transfer two cycles after
    // the FIFO shows it. The words offered in between are refused as well, because pf_ready is
    // low only while pf_in_reset is high (the room check sees to that) and a restart lasts
    // longer than three cycles.
    always_ff @(posedge clk or posedge rst)
        if (rst)
            refused <= '0;
        else
            refused <= in_reset_in | (offered & ~ready_in);

    assign stop         = stop_now;
    assign deq_valid    = done;
    assign deq_queue    = done_queue;
    assign deq_hit      = done_hit;
    assign deq_first    = head[done_queue];
    assign deq_last     = last_cell[done_queue];
    assign deq_cells    = cells[done_queue];
    assign deq_drop     = done_drop;
    assign event_parity = (back.kind == K_HEADER || back.kind == K_DATA) && !parity_ok;

    // Every port toward the prefetch FIFOs is a flop of its own. A dropped frame is read like
    // any other, so its cells are walked and its next head is known as usual, but nothing of
    // it reaches a FIFO.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int k = 1; k <= RETURN; k++)
                pipe[k] <= '{K_NONE, '0, 1'b0};
            pf_valid  <= '0;
            pf_commit <= '0;
            out_drop  <= 1'b0;
            out_queue <= '0;
            pf_word   <= '0;
        end else begin
            pipe[1] <= issued;
            for (int k = 2; k <= RETURN; k++)
                pipe[k] <= pipe[k - 1];

            for (int q = 0; q < QUEUES; q++) begin
                pf_valid[q]  <= pass && back.q == QUEUE_BITS'(q);
                pf_commit[q] <= pass && back.q == QUEUE_BITS'(q) && back.last;
            end
            out_drop  <= drop && back.last;
            out_queue <= back.q;

            if (pass) begin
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
    logic       active_next;
    logic [9:0] index_next;
    logic       following_ok_next;

    always_comb begin
        active_next       = active;
        index_next        = index;
        following_ok_next = following_ok;
        if (next_valid && active && next_queue == active_queue && !following_ok)
            following_ok_next = 1'b1;
        if (do_start) begin
            active_next       = 1'b1;
            index_next        = 10'd1;
            following_ok_next = 1'b0;
        end else if (do_data) begin
            if (crossing)
                following_ok_next = 1'b0;
            index_next = index + 1'b1;
            if (index == words[active_queue])
                active_next = 1'b0;
        end
        if (active && stop_now[active_queue])
            active_next = 1'b0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            data_ready    <= 1'b0;
            fetch_pending <= 1'b0;
        end else begin
            data_ready    <= active_next && (index_next[6:0] != 7'd0 || following_ok_next);
            fetch_pending <= fetch_want_next != '0;
        end
    end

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
            active       <= active_next;
            index        <= index_next;
            following_ok <= following_ok_next;
            if (next_valid && active && next_queue == active_queue && !following_ok)
                following <= next_cell;

            chain_next       <= do_data && crossing && !stop_now[active_queue];
            chain_next_last  <= index[9:7] == final_cell;
            chain_next_queue <= active_queue;

            // a started queue is busy from the next cycle, so no choice is made meanwhile
            choice_valid <= start_any && !do_start;
            choice_queue <= start_queue;

            if (do_start) begin
                active_queue <= choice_queue;
                current_cell <= head[choice_queue];
                final_cell   <= cells[choice_queue] - 1'b1;
                turn         <= (int'(choice_queue) / CLASSES == LINKS - 1)
                                ? '0 : LINK_BITS'(int'(choice_queue) / CLASSES + 1);
            end else if (do_data && crossing) begin
                current_cell <= following;
            end
        end
    end

    // QUEUE STATE
    always_comb
        for (int q = 0; q < QUEUES; q++)
            fetch_want_next[q] = state[q] == Q_IDLE && nonempty[q] && !(do_fetch && fetch_queue == QUEUE_BITS'(q));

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
                tries[q]       <= '0;
            end
            fetch_want <= '0;
        end else begin
            fetch_want <= fetch_want_next;

            for (int q = 0; q < QUEUES; q++) begin
                case (state[q])
                    Q_IDLE:
                        if (do_fetch && fetch_queue == QUEUE_BITS'(q))
                            state[q] <= Q_FETCH;
                    Q_FETCH: begin
                        if (table_kind == K_HEADER && table_queue == QUEUE_BITS'(q))
                            cells[q] <= frame_cells_out;

                        // A header with a parity error is fetched again, up to FETCHES times in
                        // all, so that a stuck SRAM bit in word 0 cannot hold the queue. A frame
                        // whose header fails its check or its last fetch is dropped, and the walk
                        // of its cells needs only the first word of its last cell, or word 1 of
                        // a one-cell frame.
                        if (back.kind == K_HEADER && back.q == QUEUE_BITS'(q)) begin
                            if (parity_ok || tries[q] == 2'(FETCHES - 1)) begin
                                state[q]       <= Q_READY;
                                tries[q]       <= '0;
                                bad[q]         <= !(parity_ok && header_ok[q]);
                                length[q]      <= header_length;
                                frame_class[q] <= sram_word[16];
                                if (parity_ok && header_ok[q])
                                    words[q] <= header_words;
                                else if (cells[q] == 3'd1)
                                    words[q] <= 10'd1;
                                else
                                    words[q] <= {cells[q] - 1'b1, 7'd0};
                            end else begin
                                state[q] <= Q_IDLE;
                                tries[q] <= tries[q] + 1'b1;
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
                        end else if (done_hit[q]) begin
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
