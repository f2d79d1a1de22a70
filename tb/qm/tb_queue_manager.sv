`timescale 1ps/1ps

module tb_queue_manager;

    localparam int LINKS    = 3;
    localparam int CLASSES  = 2;
    localparam int QUEUES   = LINKS * CLASSES;
    localparam int PERIOD   = 12000;            // clk_q, 83.333 MHz
    localparam int SRAM_LAG = 5250;             // clk_sram phase
    localparam int PF_DEPTH = 1024;
    localparam int RX_CAP   = 2048;             // RX FIFO words

    // CLOCKS AND RESET
    logic clk = 1'b0;
    logic clk_sram;
    logic rst = 1'b0;

    always #(PERIOD / 2) clk = !clk;
    assign #(SRAM_LAG) clk_sram = clk;

    // DUT
    logic [LINKS-1:0]                     rx_valid;
    logic [LINKS-1:0][35:0]               rx_data;
    logic [LINKS-1:0]                     rx_ready;
    logic [LINKS-1:0]                     rx_release;
    logic [LINKS-1:0]                     rx_in_reset;
    logic [LINKS-1:0][CLASSES-1:0]        pf_valid;
    logic [LINKS-1:0][CLASSES-1:0][35:0]  pf_data;
    logic [LINKS-1:0][CLASSES-1:0]        pf_ready;
    logic [LINKS-1:0][CLASSES-1:0]        pf_commit;
    logic [LINKS-1:0][CLASSES-1:0][10:0]  pf_free;
    logic [LINKS-1:0][CLASSES-1:0]        pf_in_reset;
    logic [19:0]                          sram_a;
    logic [35:0]                          sram_dq_out;
    logic                                 sram_dq_oe;
    logic [35:0]                          sram_dq_in;
    logic [3:0]                           sram_bw_n;
    logic                                 sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n;
    logic [LINKS-1:0][12:0]               link_limit_cells;
    logic [LINKS-1:0][12:0]               xoff_cells;
    logic [LINKS-1:0][12:0]               xon_cells;
    logic [LINKS-1:0]                     pause_req;
    logic [LINKS-1:0][31:0]               cnt_enq_frames, cnt_enq_bytes, cnt_limit_drop;
    logic [LINKS-1:0][CLASSES-1:0][31:0]  cnt_deq_frames;
    logic [LINKS-1:0][12:0]               cnt_cells_used;
    logic [12:0]                          cnt_free_cells;
    logic [LINKS-1:0][31:0]               cnt_header_drop;
    logic [31:0]                          cnt_parity_err;

    queue_manager #(.LINKS(LINKS), .CLASSES(CLASSES)) dut (.*);

    // BOARD
    // One output register stage and the input stage of the top level's I/O cells, which samples
    // DQ on the falling edge and presents it at the next rising edge. DQ is driven for the first
    // half of the cycle only, so the bus is free before the SRAM drives the read data of a
    // command that follows a write.
    logic [19:0] pin_a;
    logic [35:0] pin_dq_out;
    logic [3:0]  pin_bw_n;
    logic        pin_ce_n, pin_we_n, pin_adv_ld, pin_oe_n;
    wire  [35:0] pin_dq;
    logic [35:0] inject_mask;
    logic [35:0] pin_dq_sample;

    always @(negedge clk)
        pin_dq_sample <= pin_dq;

    always_ff @(posedge clk) begin
        pin_a      <= sram_a;
        pin_dq_out <= sram_dq_out;
        pin_bw_n   <= sram_bw_n;
        pin_ce_n   <= sram_ce_n;
        pin_we_n   <= sram_we_n;
        pin_adv_ld <= sram_adv_ld;
        pin_oe_n   <= sram_oe_n;
    end

    logic pin_dq_drive;

    always @(posedge clk)
        pin_dq_drive <= sram_dq_oe;

    always @(negedge clk)
        pin_dq_drive <= 1'b0;

    assign pin_dq = pin_dq_drive ? pin_dq_out : 36'bz;

    sram_1mx36 u_sram (
        .CLK    (clk_sram),
        .A      (pin_a),
        .DQ     (pin_dq),
        .BW_N   (pin_bw_n),
        .CE_N   (pin_ce_n),
        .WE_N   (pin_we_n),
        .ADV_LD (pin_adv_ld),
        .OE_N   (pin_oe_n)
    );

    // CHECKS
    int errors = 0;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0t ps: %s", $time, what);
    endfunction

    // FRAME CONTENT
    // Bytes are a function of the frame number, so no frame needs to be stored.
    int frame_length [int];
    int frame_class [int];
    int next_frame = 1;

    function automatic logic [7:0] frame_byte(input int id, input int index);
        logic [31:0] h;
        h = 32'(id) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA77;
        h = h ^ (h >> 15);
        return h[7:0] ^ h[23:16];
    endfunction

    function automatic logic [31:0] frame_word(input int id, input int word_index);
        logic [31:0] w;
        for (int b = 0; b < 4; b++) begin
            int index;
            index = word_index * 4 + b;
            w[31 - 8 * b -: 8] = index < frame_length[id] ? frame_byte(id, index) : 8'h00;
        end
        return w;
    endfunction

    function automatic int words_of(input int id);
        return (frame_length[id] + 3) / 4;
    endfunction

    function automatic int cells_of(input int id);
        return (words_of(id) + 1 + 127) / 128;
    endfunction

    // SETTINGS
    int seed = 1;
    int frames_per_link = 300;
    int min_length = 64;
    int max_length = 1522;
    int line_rate_percent = 100;
    int stalls = 0;
    int parity = 0;
    int headers = 0;
    int resets = 0;
    string directed = "";
    int limit = 2048, xoff = 1920, xon = 1536;

    // RX FIFO MODELS
    // Arrays of queues are avoided, because Verilator 5.046 shares one queue between the elements.
    localparam int RING = 8192;

    int rx_ring [LINKS][RING];                  // whole frames in the FIFO
    int rx_head [LINKS], rx_tail [LINKS];
    int rx_words [LINKS];                       // words in the FIFO
    int rx_index [LINKS];                       // next word of the head frame
    int next_arrival [LINKS];
    int generated [LINKS];
    bit generate_on = 1'b0;
    int full_speed = 0;
    int link_mask = 7;
    int max_backlog = 0;

    // RX STAGES
    // Words taken from an RX FIFO wait in the unit's input stage before the write side takes
    // them, so a frame is enqueued or dropped when the write side takes its words, up to two
    // words after they left the FIFO.
    localparam int STAGE_SLOTS = 4;

    int stage_id [LINKS][STAGE_SLOTS];          // frame of each word held in the stage
    bit stage_last [LINKS][STAGE_SLOTS];
    int stage_count [LINKS];
    int stage_taken [LINKS];                    // words of the write side's frame taken so far
    bit stage_dropped [LINKS];                  // the write side's frame was dropped at the limit

    function automatic int rx_size(input int l);
        return rx_tail[l] - rx_head[l];
    endfunction

    function automatic int rx_front(input int l);
        return rx_ring[l][rx_head[l] % RING];
    endfunction

    task automatic rx_push(input int l, input int id);
        rx_ring[l][rx_tail[l] % RING] = id;
        rx_tail[l]++;
    endtask

    function automatic int expected_size(input int q);
        return expected_tail[q] - expected_head[q];
    endfunction

    function automatic int expected_front(input int q);
        return expected_ring[q][expected_head[q] % RING];
    endfunction

    task automatic expected_push(input int q, input int id);
        expected_ring[q][expected_tail[q] % RING] = id;
        expected_tail[q]++;
    endtask

    // The FIFO outputs are registers, so they are set after every clock edge from the model.
    task automatic drive_rx();
        logic [LINKS-1:0]       valid;
        logic [LINKS-1:0][35:0] data;
        valid = '0;
        data  = '0;
        for (int l = 0; l < LINKS; l++)
            if (!rx_in_reset[l] && rx_size(l) > 0) begin
                int id, k;
                id = rx_front(l);
                k  = rx_index[l];
                valid[l] = 1'b1;
                if (k == words_of(id) - 1)
                    data[l] = {1'b1, 2'((frame_length[id] - 1) % 4), 1'(frame_class[id]), frame_word(id, k)};
                else
                    data[l] = {4'b0000, frame_word(id, k)};
            end
        rx_valid <= valid;
        rx_data  <= data;
    endtask

    // PREFETCH FIFO MODELS
    int pf_used [QUEUES];                       // words held, committed or not
    int pf_committed [QUEUES];
    int pf_partial [QUEUES];                    // uncommitted words of the frame being written
    int drain_percent [QUEUES];
    bit pf_hold [QUEUES];
    int pf_reset_left [QUEUES];

    task automatic drive_pf();
        logic [LINKS-1:0][CLASSES-1:0]       in_reset, ready;
        logic [LINKS-1:0][CLASSES-1:0][10:0] free;
        for (int q = 0; q < QUEUES; q++) begin
            in_reset[q / CLASSES][q % CLASSES] = pf_reset_left[q] > 0;
            ready[q / CLASSES][q % CLASSES]    = pf_reset_left[q] == 0 && pf_used[q] < PF_DEPTH;
            free[q / CLASSES][q % CLASSES]     = (pf_reset_left[q] > 0 || pf_hold[q])
                                                 ? 11'd0 : 11'(PF_DEPTH - pf_used[q]);
        end
        pf_in_reset <= in_reset;
        pf_ready    <= ready;
        pf_free     <= free;
    endtask

    // SCOREBOARD
    int expected_ring [QUEUES][RING];
    int expected_head [QUEUES], expected_tail [QUEUES];
    int out_index [QUEUES];                     // words of the current frame seen, descriptor first
    int delivered = 0;
    int enq_frames [LINKS], enq_bytes [LINKS], drops [LINKS], deq_frames [QUEUES];
    int injected = 0;
    int held_cells [LINKS];
    int drop_pending [QUEUES];                  // frame whose header was read back bad, 0 for none
    int header_drops [LINKS];
    int released_now [LINKS], released_1 [LINKS], released_2 [LINKS], released_3 [LINKS], released_4 [LINKS];
    int released_5 [LINKS];
    bit release_due [LINKS];                    // a last word was taken from the RX FIFO in the cycle before
    int drop_checks = 0;
    int pause_changes = 0;
    int restarts = 0;
    int resets_done = 0;
    int rx_resets_done = 0;
    int pf_resets_done = 0;

    // probes of the conditions the pipeline model found
    int hit_same_cycle = 0, hit_snoop_early = 0, hit_snoop_late = 0, hit_pop_stall = 0;
    int hit_pop_landing = 0, hit_done_landing = 0;

    task automatic clear_expectations();
        for (int l = 0; l < LINKS; l++) begin
            rx_head[l] = rx_tail[l];
            rx_words[l]   = 0;
            rx_index[l]   = 0;
            stage_count[l]   = 0;
            stage_taken[l]   = 0;
            stage_dropped[l] = 1'b0;
            enq_frames[l] = 0;
            header_drops[l] = 0;
            enq_bytes[l]  = 0;
            drops[l]      = 0;
            held_cells[l] = 0;
        end
        for (int q = 0; q < QUEUES; q++) begin
            expected_head[q] = expected_tail[q];
            out_index[q]    = 0;
            pf_used[q]      = 0;
            pf_committed[q] = 0;
            pf_partial[q]   = 0;
            deq_frames[q]   = 0;
            drop_pending[q] = 0;
        end
        injected = 0;
    endtask

    // HEADER CORRUPTION
    // A header read from the SRAM is corrupted on its way in, either merged with another word
    // as when two drivers are on the bus, or with two bits of one byte flipped. The header is
    // recognized by the unit's own return tag for the word, which reaches sram_dq_in now and
    // the unit's check two cycles later. A corruption that the header check of the
    // specification would let through is not made, and is only counted.
    int header_merged_drops = 0, header_flip_drops = 0, header_merged_parity = 0, header_escapes = 0;

    function automatic bit parity_good(input logic [35:0] word);
        for (int b = 0; b < 4; b++)
            if (word[32 + b] != ^word[8 * b +: 8])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int header_cells(input logic [10:0] length);
        return (int'(length) + 3) / 4 / 128 + 1;
    endfunction

    function automatic bit header_passes(input logic [35:0] good, input logic [35:0] bad);
        return parity_good(bad) && bad[31:11] == good[31:11] && bad[10:0] != 11'd0
               && header_cells(bad[10:0]) == header_cells(good[10:0]);
    endfunction

    task automatic corrupt_header(input int q, inout logic [35:0] word);
        logic [35:0] good, bad;
        bit          merged;
        good   = word;
        merged = ($urandom % 2) == 0;
        if (merged) begin
            if (($urandom % 2) == 0)
                bad = good | pin_dq_out;
            else
                bad = good | u_sram.memory[$urandom % (1 << 20)];
        end else begin
            int b, i, j;
            b = int'($urandom % 4);
            i = int'($urandom % 8);
            j = (i + 1 + int'($urandom % 7)) % 8;
            bad = good ^ (36'd1 << (8 * b + i)) ^ (36'd1 << (8 * b + j));
        end
        if (bad == good || expected_size(q) == 0)
            return;
        if (!parity_good(bad)) begin
            injected++;
            if (merged)
                header_merged_parity++;
        end else if (header_passes(good, bad)) begin
            header_escapes++;
            return;
        end else begin
            if (drop_pending[q] != 0)
                fail($sformatf("queue %0d header fetched again for frame %0d, which is being dropped", q, drop_pending[q]));
            drop_pending[q] = expected_front(q);
            if (merged)
                header_merged_drops++;
            else
                header_flip_drops++;
        end
        word = bad;
    endtask

    always @(posedge clk) begin
        logic [35:0] word;
        word = pin_dq_sample ^ inject_mask;
        if (!rst && headers != 0 && inject_mask == '0 && dut.u_read.pipe[4].kind == 2'd1
            && int'($urandom % 100) < headers)
            corrupt_header(int'(dut.u_read.pipe[4].q), word);
        sram_dq_in <= word;
    end

    // STUCK HEADER BIT
    // +stuck=1 inverts one bit of word 0 of a chosen frame's first cell in every SRAM read,
    // +stuck=2 in the first read only. The frame is the first header written after
    // +stuck_after cycles for link +stuck_link, class +stuck_class, with +stuck_cells cells.
    // The SRAM model's hook corrupts one armed read, so it is armed again after each one.
    int stuck = 0;
    int stuck_link = 1;
    int stuck_class = 0;
    int stuck_cells = 1;
    int stuck_bit = 3;
    int stuck_after = 2000;
    int stuck_wanted = 0;                       // frame to choose, 0 for any

    int          stuck_now = 0;                 // cycles since the end of the first reset
    bit          stuck_armed = 1'b0;
    int          stuck_id = 0;
    int          stuck_next_id = 0;             // the frame behind it in its queue
    int          stuck_position = 0;            // place of the frame in its expected queue
    int          stuck_queue = -1;
    logic [19:0] stuck_address;
    int          stuck_corrupted_seen = 0;
    int          stuck_reads = 0;               // reads of the stuck word
    int          stuck_fetch_cycle [8];
    int          stuck_parity_then = 0;
    int          stuck_drop_cycle = -1;         // first cycle that cnt_header_drop shows the frame
    int          stuck_drops_then = 0;
    int          stuck_dequeued_then = 0;
    int          stuck_next_fetch = -1;         // first read of the next frame's header
    int          stuck_next_seen = 0;           // frame delivered first on the queue after the drop
    bit          stuck_delivered = 1'b0;
    int          stuck_words_out = 0;           // words written while the stuck frame heads its queue
    int          stuck_walk_reads = 0, stuck_walk_first = -1, stuck_walk_last = -1;
    int          stuck_free_then = -1, stuck_used_then = -1;
    int          stuck_free_after = -1, stuck_used_after = -1;
    int          stuck_other_wait [QUEUES];
    int          stuck_other_max [QUEUES];
    int          stuck_reads_late = 0;          // reads of the stuck word after the drop
    bit          stuck_exact = 1'b0;            // read side otherwise idle, so the timeline is exact
    int          first_cell_of [int];
    logic [19:0] write_address [2];
    bit          write_valid [2];

    // reads of a walk over c cells: word 1 of one cell, or up to word 0 of the last cell
    function automatic int walk_words(input int cells);
        return cells == 1 ? 1 : 128 * (cells - 1);
    endfunction

    // bound on one transfer of w reads, with five of every eight slots behind five header
    // fetches and the dequeue 9 cycles after the last read, plus the descriptor slot
    function automatic int transfer_bound(input int w);
        return 1 + (8 * (w + 5) + 4) / 5 + 9;
    endfunction

    // Another queue waits at most for the transfer in progress and one frame of each other link,
    // and a bulk queue also for the express frame of its own link. Its header is ready within
    // 58 cycles of the fetch. The longest frame has 381 data words.
    function automatic int other_bound(input int q);
        return 58 + (q % CLASSES == 0 ? 3 : 4) * transfer_bound(381);
    endfunction

    // worst standstill from the first fetch to the drop showing in cnt_header_drop
    function automatic int standstill_bound(input int cells);
        return 58 + (stuck_class == 0 ? 3 : 4) * transfer_bound(381) + transfer_bound(walk_words(cells)) + 1;
    endfunction

    // printed whatever the error count, so that each stuck check shows when it fires
    function automatic void stuck_fail(input string what);
        errors++;
        $display("ERROR at %0t ps: %s", $time, what);
    endfunction

    function automatic bit queue_waiting(input int q);
        if (expected_size(q) == 0 || pf_reset_left[q] != 0 || pf_hold[q])
            return 1'b0;
        return PF_DEPTH - pf_used[q] > words_of(expected_front(q));
    endfunction

    // Sampled on the falling edge, where the ports hold this cycle's values and the scoreboard
    // has taken every cycle before, whichever order the rising-edge processes run in.
    always @(negedge clk) begin
        if (!rst && stuck != 0) begin
            stuck_now++;

            // header writes name their first cell, and the newest frame of their queue is theirs
            if (write_valid[1] && sram_dq_oe && write_address[1][6:0] == 7'd0
                && sram_dq_out[31:19] == write_address[1][19:7] && sram_dq_out[15:11] == 5'd0) begin
                int q, id;
                q  = int'(sram_dq_out[18:17]) * CLASSES + int'(sram_dq_out[16]);
                id = expected_size(q) != 0 ? expected_ring[q][(expected_tail[q] - 1) % RING] : 0;
                if (id != 0 && frame_length[id] == int'(sram_dq_out[10:0]) && !first_cell_of.exists(id)) begin
                    first_cell_of[id] = int'(sram_dq_out[31:19]);
                    if (!stuck_armed && stuck_now >= stuck_after && q == stuck_link * CLASSES + stuck_class
                        && cells_of(id) == stuck_cells && (stuck_wanted == 0 || id == stuck_wanted)) begin
                        stuck_armed    = 1'b1;
                        stuck_id       = id;
                        stuck_queue    = q;
                        stuck_position = expected_tail[q] - 1;
                        stuck_address  = write_address[1];
                        u_sram.corrupt_read(stuck_address, 36'd1 << stuck_bit);
                        $display("stuck bit %0d in word 0x%05x, first cell of frame %0d (%0d bytes, %0d cells) on queue %0d at cycle %0d",
                                 stuck_bit, stuck_address, id, frame_length[id], cells_of(id), q, stuck_now);
                    end
                end
            end
            write_valid[1]   = write_valid[0];
            write_address[1] = write_address[0];
            write_valid[0]   = !sram_ce_n && !sram_we_n;
            write_address[0] = sram_a;

            // corrupted reads, each with a parity error for the end check
            if (u_sram.corrupted != stuck_corrupted_seen) begin
                stuck_corrupted_seen = u_sram.corrupted;
                injected++;
                if (stuck == 1)
                    u_sram.corrupt_read(stuck_address, 36'd1 << stuck_bit);
            end

            // reads of the stuck word are the frame's header fetches
            if (stuck_armed && !sram_ce_n && sram_we_n && sram_a == stuck_address) begin
                if (stuck_drop_cycle >= 0) begin
                    stuck_reads_late++;
                end else begin
                    if (stuck_reads < 8)
                        stuck_fetch_cycle[stuck_reads] = stuck_now;
                    if (stuck_reads == 0) begin
                        stuck_parity_then   = int'(cnt_parity_err);
                        stuck_drops_then    = int'(cnt_header_drop[stuck_link]);
                        stuck_dequeued_then = int'(cnt_deq_frames[stuck_link][stuck_class]);
                    end
                    stuck_reads++;
                    // the fourth failed fetch drops the frame
                    if (stuck == 1 && stuck_reads == 4)
                        drop_pending[stuck_queue] = stuck_id;
                end
            end

            // reads between the last fetch and the drop, all the walk's when the unit is otherwise idle
            if (stuck_reads >= 4 && stuck_drop_cycle < 0 && !sram_ce_n && sram_we_n && sram_a != stuck_address) begin
                stuck_walk_reads++;
                if (stuck_walk_first < 0)
                    stuck_walk_first = stuck_now;
                stuck_walk_last = stuck_now;
            end

            if (stuck_reads > 0 && stuck_now == stuck_fetch_cycle[0] + 30) begin
                stuck_free_then = int'(cnt_free_cells);
                stuck_used_then = int'(cnt_cells_used[stuck_link]);
            end

            // the drop shows in the header drop counter
            if (stuck_armed && stuck_drop_cycle < 0 && int'(cnt_header_drop[stuck_link]) != stuck_drops_then) begin
                stuck_drop_cycle = stuck_now;
                if (int'(cnt_header_drop[stuck_link]) != stuck_drops_then + 1)
                    stuck_fail($sformatf("header drops of link %0d went from %0d to %0d", stuck_link, stuck_drops_then,
                                   cnt_header_drop[stuck_link]));
                if (int'(cnt_deq_frames[stuck_link][stuck_class]) != stuck_dequeued_then)
                    stuck_fail($sformatf("queue %0d counted %0d dequeued frames during the standstill",
                                   stuck_queue, int'(cnt_deq_frames[stuck_link][stuck_class]) - stuck_dequeued_then));
                if (int'(cnt_parity_err) != stuck_parity_then + (stuck == 1 ? 4 : 1) && parity == 0)
                    stuck_fail($sformatf("%0d parity errors counted for the stuck header", int'(cnt_parity_err) - stuck_parity_then));
            end
            if (stuck_drop_cycle >= 0 && stuck_now == stuck_drop_cycle + 10) begin
                stuck_free_after = int'(cnt_free_cells);
                stuck_used_after = int'(cnt_cells_used[stuck_link]);
            end

            // the next frame's first header fetch
            if (stuck_drop_cycle >= 0 && stuck_next_fetch < 0 && stuck_next_id != 0
                && first_cell_of.exists(stuck_next_id) && !sram_ce_n && sram_we_n
                && sram_a == 20'(first_cell_of[stuck_next_id] * 128))
                stuck_next_fetch = stuck_now;
            if (stuck_armed && stuck_next_id == 0 && expected_tail[stuck_queue] > stuck_position + 1)
                stuck_next_id = expected_ring[stuck_queue][(stuck_position + 1) % RING];

            // the first frame the queue delivers after the stuck one must be the next in order
            if (stuck_armed && stuck_drop_cycle < 0 && pf_valid[stuck_link][stuck_class]
                && pf_ready[stuck_link][stuck_class] && expected_size(stuck_queue) != 0
                && expected_front(stuck_queue) == stuck_id)
                stuck_words_out++;
            if (stuck_armed && stuck_next_seen == 0 && pf_valid[stuck_link][stuck_class]
                && pf_ready[stuck_link][stuck_class] && pf_commit[stuck_link][stuck_class]
                && expected_size(stuck_queue) != 0) begin
                if (expected_front(stuck_queue) == stuck_id && stuck_drop_cycle < 0)
                    stuck_delivered = 1'b1;
                else if (expected_head[stuck_queue] > stuck_position)
                    stuck_next_seen = expected_front(stuck_queue);
            end

            // other queues keep moving while the stuck frame stands still
            for (int q = 0; q < QUEUES; q++) begin
                if (q != stuck_queue && queue_waiting(q) && !(pf_valid[q / CLASSES][q % CLASSES]
                                                             && pf_ready[q / CLASSES][q % CLASSES]))
                    stuck_other_wait[q]++;
                else
                    stuck_other_wait[q] = 0;
                if (stuck_reads > 0 && stuck_drop_cycle < 0 && !stuck_delivered && stuck_other_wait[q] > stuck_other_max[q])
                    stuck_other_max[q] = stuck_other_wait[q];
            end
        end
    end

    task automatic check_stuck();
        int q, w, f0, standstill;
        q = stuck_queue;
        if (!stuck_armed) begin
            stuck_fail("no frame was chosen for the stuck bit");
            return;
        end
        w  = walk_words(stuck_cells);
        f0 = stuck_fetch_cycle[0];
        standstill = stuck_drop_cycle - f0;
        begin
            string fetches;
            fetches = "";
            for (int k = 0; k < stuck_reads && k < 8; k++)
                fetches = {fetches, $sformatf(" %0d", stuck_fetch_cycle[k] - f0)};
            $display("stuck header: frame %0d, %0d fetches at cycles%s (from the first)", stuck_id, stuck_reads, fetches);
        end
        if (stuck_drop_cycle >= 0)
            $display("stuck header: drop shown at %0d, %0d other reads %0d to %0d after the fourth fetch, next header at %0d",
                     standstill, stuck_walk_reads, stuck_walk_first - f0, stuck_walk_last - f0, stuck_next_fetch - f0);
        $display("stuck header: free cells %0d then %0d, link %0d cells %0d then %0d, next frame %0d, delivered first after it %0d",
                 stuck_free_then, stuck_free_after, stuck_link, stuck_used_then, stuck_used_after, stuck_next_id, stuck_next_seen);
        for (int k = 0; k < QUEUES; k++)
            if (k != q)
                $display("stuck header: queue %0d waited at most %0d cycles with a frame and room (bound %0d)",
                         k, stuck_other_max[k], other_bound(k));

        for (int k = 0; k < QUEUES; k++)
            if (k != q && stuck_other_max[k] > other_bound(k))
                stuck_fail($sformatf("queue %0d held %0d cycles during the standstill, bound %0d", k, stuck_other_max[k],
                               other_bound(k)));
        for (int l = 0; l < LINKS; l++)
            if (int'(cnt_limit_drop[l]) != 0)
                stuck_fail($sformatf("link %0d dropped %0d frames at its limit", l, cnt_limit_drop[l]));

        // QM_FREE_CELLS follows the cells the links hold, so the free list itself is counted
        // too. After the drain every cell is in it, among the ready cells or never used.
        if (int'(dut.u_lists.free_count) + 8192 - int'(dut.u_lists.fresh) + int'(dut.u_lists.ready_count) != 8192)
            stuck_fail($sformatf("free list %0d, ready %0d and never used %0d do not make 8192 cells", dut.u_lists.free_count,
                           dut.u_lists.ready_count, 8192 - int'(dut.u_lists.fresh)));

        if (stuck == 2) begin
            // a parity error on the first fetch alone costs one fetch
            if (stuck_reads != 2)
                stuck_fail($sformatf("transient error: header of frame %0d read %0d times, expected 2", stuck_id, stuck_reads));
            if (!stuck_delivered)
                stuck_fail($sformatf("transient error: frame %0d not delivered", stuck_id));
            if (stuck_drop_cycle >= 0)
                stuck_fail("transient error: a frame was dropped");
            if (stuck_reads == 2 && (stuck_fetch_cycle[1] - f0 < 8 || stuck_fetch_cycle[1] - f0 > 17))
                stuck_fail($sformatf("transient error: second fetch %0d cycles after the first", stuck_fetch_cycle[1] - f0));
            return;
        end

        if (stuck_reads != 4)
            stuck_fail($sformatf("header of frame %0d fetched %0d times, expected 4", stuck_id, stuck_reads));
        if (stuck_delivered || stuck_words_out != 0)
            stuck_fail($sformatf("frame %0d with a stuck header bit sent %0d words to the prefetch FIFO",
                                 stuck_id, stuck_words_out));
        if (stuck_drop_cycle < 0) begin
            // the standstill lasts to the end of the run
            stuck_fail($sformatf("frame %0d never shown in the header drop counter of link %0d", stuck_id, stuck_link));
            standstill = stuck_now - f0;
        end else begin
            if (stuck_reads_late != 0)
                stuck_fail($sformatf("stuck word read %0d times after the drop, which the case does not handle", stuck_reads_late));
            if (stuck_next_id == 0 || stuck_next_seen != stuck_next_id)
                stuck_fail($sformatf("queue %0d delivered frame %0d after the drop, expected %0d", q, stuck_next_seen, stuck_next_id));
        end
        for (int k = 1; k < 4 && k < stuck_reads; k++)
            if (stuck_fetch_cycle[k] - stuck_fetch_cycle[k - 1] < 8 || stuck_fetch_cycle[k] - stuck_fetch_cycle[k - 1] > 17)
                stuck_fail($sformatf("fetch %0d came %0d cycles after the one before", k + 1,
                               stuck_fetch_cycle[k] - stuck_fetch_cycle[k - 1]));
        if (standstill > standstill_bound(stuck_cells))
            stuck_fail($sformatf("queue %0d stood still %0d cycles, bound %0d", q, standstill, standstill_bound(stuck_cells)));

        if (stuck_exact && stuck_drop_cycle >= 0) begin
            for (int k = 1; k < 4; k++)
                if (stuck_fetch_cycle[k] - f0 != 8 * k)
                    stuck_fail($sformatf("fetch %0d at cycle %0d, expected %0d", k + 1, stuck_fetch_cycle[k] - f0, 8 * k));
            if (stuck_walk_reads != w || stuck_walk_first - f0 != 34 || stuck_walk_last - f0 != 33 + w)
                stuck_fail($sformatf("walk of %0d reads at cycles %0d to %0d, expected %0d at 34 to %0d",
                               stuck_walk_reads, stuck_walk_first - f0, stuck_walk_last - f0, w, 33 + w));
            if (standstill != 42 + w)
                stuck_fail($sformatf("drop shown at cycle %0d, expected %0d", standstill, 42 + w));
            if (stuck_next_fetch - f0 != 44 + w)
                stuck_fail($sformatf("next header fetched at cycle %0d, expected %0d", stuck_next_fetch - f0, 44 + w));
            if (stuck_free_after - stuck_free_then != stuck_cells || stuck_used_then - stuck_used_after != stuck_cells)
                stuck_fail($sformatf("free cells %0d to %0d and link cells %0d to %0d, expected a move of %0d",
                               stuck_free_then, stuck_free_after, stuck_used_then, stuck_used_after, stuck_cells));
        end
    endtask

    // The frame before the stuck one waits on a held prefetch FIFO while the stuck frame and the
    // one behind it are written, so the stuck frame's fetches meet an otherwise idle unit.
    task automatic directed_stuck();
        int q, first, length;
        q = stuck_link * CLASSES + stuck_class;
        length = stuck_cells == 1 ? 64 : 512 * (stuck_cells - 1) + 100;
        stuck_exact = 1'b1;
        stuck_after = 0;
        pf_hold[q] = 1'b1;
        first = next_frame;
        stuck_wanted = first + 1;
        push_frame(stuck_link, next_frame, 64, stuck_class);
        push_frame(stuck_link, next_frame + 1, length, stuck_class);
        push_frame(stuck_link, next_frame + 2, 64, stuck_class);
        next_frame += 3;
        while (expected_size(q) < 3 || !first_cell_of.exists(first + 2))
            @(posedge clk);
        repeat (50) @(posedge clk);
        #1;
        pf_hold[q] = 1'b0;
        wait_drained(100_000);
    endtask

    // cells of link l held by the frame the write side is receiving
    function automatic int partial_cells(input int l);
        if (stage_taken[l] == 0 || stage_dropped[l])
            return 0;
        return (stage_taken[l] + 1 + 127) / 128;
    endfunction

    logic [2:0] read_history;
    logic       pause_seen [LINKS];
    logic       pause_ref [LINKS];

    always @(posedge clk) begin
        if (rst) begin
            if (rx_ready != '0)
                fail("rx_ready high in reset");
            if (pf_valid != '0)
                fail("pf_valid high in reset");
            read_history <= '0;
            inject_mask  <= '0;
            for (int l = 0; l < LINKS; l++) begin
                pause_ref[l]   <= 1'b0;
                release_due[l] = 1'b0;
            end
        end else begin
            // parity errors go on read data only, in the parity bits, so the data still compares
            inject_mask <= '0;
            if (read_history[1] && parity != 0 && ($urandom % 100) < 3) begin
                inject_mask[32 + ($urandom % 4)] <= 1'b1;
                injected++;
            end
            read_history <= {read_history[1:0], !sram_ce_n && sram_we_n};

            for (int l = 0; l < LINKS; l++) begin
                released_5[l] = released_4[l];
                released_4[l] = released_3[l];
                released_3[l] = released_2[l];
                released_2[l] = released_1[l];
                released_1[l] = released_now[l];
                released_now[l] = 0;
            end

            // RX side
            for (int l = 0; l < LINKS; l++) begin
                if (dut.u_write.event_drop[l]) begin
                    int used_now;
                    // the unit sees released cells in its limit check up to five cycles later
                    used_now = partial_cells(l) + held_cells[l] + released_1[l] + released_2[l] + released_3[l]
                               + released_4[l] + released_5[l];
                    drop_checks++;
                    if (used_now < int'(link_limit_cells[l]))
                        fail($sformatf("link %0d dropped a frame with %0d of %0d cells held",
                                       l, used_now, link_limit_cells[l]));
                    stage_dropped[l] = 1'b1;
                    drops[l]++;
                end

                // the write side takes a word from the stage
                if (dut.stage_valid[l] && dut.stage_ready[l]) begin
                    if (stage_count[l] == 0) begin
                        fail($sformatf("link %0d: write side took a word the stage was not given", l));
                    end else begin
                        int id;
                        bit last;
                        id   = stage_id[l][0];
                        last = stage_last[l][0];
                        for (int k = 0; k < STAGE_SLOTS - 1; k++) begin
                            stage_id[l][k]   = stage_id[l][k + 1];
                            stage_last[l][k] = stage_last[l][k + 1];
                        end
                        stage_count[l]--;
                        stage_taken[l]++;
                        if (last) begin
                            if (!stage_dropped[l]) begin
                                expected_push(l * CLASSES + frame_class[id], id);
                                held_cells[l] += cells_of(id);
                                enq_frames[l]++;
                                enq_bytes[l] += frame_length[id];
                            end
                            stage_taken[l]   = 0;
                            stage_dropped[l] = 1'b0;
                        end
                    end
                end

                // a restart shown by the stage ends the frame the write side was receiving
                if (dut.stage_in_reset[l]) begin
                    stage_taken[l]   = 0;
                    stage_dropped[l] = 1'b0;
                end

                // the stage takes a word from the FIFO, and releases a frame in the cycle after its last word
                if (rx_release[l] != release_due[l])
                    fail(rx_release[l] ? "rx_release without a last word taken" : "rx_release not after the last word");
                release_due[l] = rx_valid[l] && rx_ready[l] && rx_data[l][35];
                if (rx_valid[l] && rx_ready[l]) begin
                    int id;
                    id = rx_front(l);
                    rx_words[l]--;
                    if (stage_count[l] == STAGE_SLOTS) begin
                        fail($sformatf("link %0d: more than %0d words in the stage", l, STAGE_SLOTS));
                    end else begin
                        stage_id[l][stage_count[l]]   = id;
                        stage_last[l][stage_count[l]] = rx_index[l] == words_of(id) - 1;
                        stage_count[l]++;
                    end
                    if (rx_index[l] == words_of(id) - 1) begin
                        rx_head[l]++;
                        rx_index[l] = 0;
                    end else begin
                        rx_index[l]++;
                    end
                end
                if (int'(cnt_cells_used[l]) > int'(link_limit_cells[l]))
                    fail($sformatf("link %0d holds %0d cells above its limit", l, cnt_cells_used[l]));
                if (pause_req[l] != pause_seen[l])
                    pause_changes++;
                pause_seen[l] = pause_req[l];
                if (pause_req[l] != pause_ref[l])
                    fail($sformatf("link %0d pause request %0d with %0d cells", l, pause_req[l], cnt_cells_used[l]));
                if (cnt_cells_used[l] >= xoff_cells[l])
                    pause_ref[l] <= 1'b1;
                else if (cnt_cells_used[l] <= xon_cells[l])
                    pause_ref[l] <= 1'b0;
            end

            // prefetch side
            for (int q = 0; q < QUEUES; q++) begin
                logic [35:0] w;
                w = pf_data[q / CLASSES][q % CLASSES];
                if (pf_valid[q / CLASSES][q % CLASSES] && !pf_ready[q / CLASSES][q % CLASSES]
                    && pf_reset_left[q] == 0)
                    fail($sformatf("queue %0d written while full", q));
                if (pf_valid[q / CLASSES][q % CLASSES] && pf_ready[q / CLASSES][q % CLASSES]) begin
                    pf_used[q]++;
                    pf_partial[q]++;
                    if (expected_size(q) == 0) begin
                        fail($sformatf("queue %0d wrote a word with no frame expected", q));
                    end else begin
                        int id, k;
                        id = expected_front(q);
                        k  = out_index[q];
                        if (drop_pending[q] == id)
                            fail($sformatf("queue %0d wrote frame %0d, whose header was read back bad", q, id));
                        if (k == 0) begin
                            if (w != {4'b0000, 15'd0, 1'(frame_class[id]), 5'd0, 11'(frame_length[id])})
                                fail($sformatf("queue %0d frame %0d descriptor %h", q, id, w));
                        end else if (k == words_of(id)) begin
                            if (w != {1'b1, 2'((frame_length[id] - 1) % 4), 1'(frame_class[id]), frame_word(id, k - 1)})
                                fail($sformatf("queue %0d frame %0d last word %h", q, id, w));
                        end else if (w != {4'b0000, frame_word(id, k - 1)}) begin
                            fail($sformatf("queue %0d frame %0d word %0d is %h, not %h",
                                           q, id, k - 1, w, frame_word(id, k - 1)));
                        end
                        if (pf_commit[q / CLASSES][q % CLASSES] != (k == words_of(id)))
                            fail($sformatf("queue %0d frame %0d commit at word %0d", q, id, k));
                        if (k == words_of(id)) begin
                            expected_head[q]++;
                            held_cells[q / CLASSES] -= cells_of(id);
                            released_now[q / CLASSES] += cells_of(id);
                            out_index[q] = 0;
                            pf_committed[q] += pf_partial[q];
                            pf_partial[q] = 0;
                            deq_frames[q]++;
                            delivered++;
                        end else begin
                            out_index[q]++;
                        end
                    end
                end
                if (pf_reset_left[q] > 0) begin
                    // the FIFO drops what it holds, and a partial frame is sent again
                    pf_used[q]      = 0;
                    pf_committed[q] = 0;
                    pf_partial[q]   = 0;
                    out_index[q]    = 0;
                    pf_reset_left[q]--;
                end else if (pf_committed[q] > 0 && ($urandom % 100) < drain_percent[q]) begin
                    pf_used[q]--;
                    pf_committed[q]--;
                end
            end

            // frames dropped for a bad header
            if (dut.u_lists.deq_valid && dut.u_read.deq_drop) begin
                int q, id;
                q = int'(dut.deq_queue);
                id = expected_size(q) != 0 ? expected_front(q) : 0;
                if (drop_pending[q] == 0 || drop_pending[q] != id) begin
                    fail($sformatf("queue %0d dropped frame %0d without a bad header", q, id));
                end else begin
                    if (out_index[q] != 0)
                        fail($sformatf("queue %0d dropped frame %0d after %0d of its words", q, id, out_index[q]));
                    expected_head[q]++;
                    held_cells[q / CLASSES] -= cells_of(id);
                    released_now[q / CLASSES] += cells_of(id);
                    drop_pending[q] = 0;
                    header_drops[q / CLASSES]++;
                end
            end

            // model conditions
            if (dut.u_lists.enq_valid && dut.u_lists.deq_valid && dut.u_lists.enq_queue == dut.deq_queue
                && dut.u_lists.count_q[dut.u_lists.enq_queue] == 13'd1)
                hit_same_cycle++;
            for (int q = 0; q < QUEUES; q++) begin
                if (dut.u_lists.land_we && dut.u_lists.land_wa == dut.u_lists.nh_addr[q]
                    && dut.u_lists.nh_state[q] == 2'd1)
                    hit_snoop_early++;
                if (dut.u_lists.land_we && dut.u_lists.land_wa == dut.u_lists.nh_addr[q]
                    && dut.u_lists.nh_state[q] == 2'd2)
                    hit_snoop_late++;
            end
            if (dut.u_lists.chain_valid && dut.u_lists.chain_last && dut.u_lists.land_we
                && dut.u_lists.land_wa == dut.u_lists.chain_cell)
                hit_snoop_early++;
            if (dut.u_lists.fresh_done && dut.u_lists.free_count == 14'd1 && !dut.u_lists.pop_busy
                && dut.u_lists.ready_count != 2'd2)
                hit_pop_stall++;
            if (dut.u_lists.fresh_done && dut.u_lists.free_count >= 14'd2 && !dut.u_lists.pop_busy
                && dut.u_lists.ready_count != 2'd2 && !dut.u_lists.chain_valid
                && dut.u_lists.land_we && dut.u_lists.land_wa == dut.u_lists.free_head)
                hit_pop_landing++;
            if (dut.u_lists.deq_valid && dut.u_lists.count_q[dut.deq_queue] > 13'd1
                && dut.u_lists.land_we && dut.u_lists.land_wa == dut.u_lists.nh_addr[dut.deq_queue])
                hit_done_landing++;
            if (dut.u_read.done && !dut.u_lists.nh_state[dut.u_read.deq_queue][1]
                && dut.u_lists.count_q[dut.u_read.deq_queue] > 13'd1)
                fail("frame done before its next head was read");
            if (dut.u_lists.rfree_count > 3'd4)
                fail("free request queue overflow");
            if (dut.u_read.stop != '0)
                restarts++;
        end
        generate_frames();
        drive_rx();
        drive_pf();
    end

    // express ahead of bulk within a link
    always @(posedge clk)
        if (!rst && dut.u_read.start_any && dut.u_read.start_queue % CLASSES != 0
            && dut.u_read.candidate[dut.u_read.start_queue - dut.u_read.start_queue % CLASSES])
            fail("bulk chosen while express of the same link was ready");

    // FRAME SOURCES
    function automatic int pick_length();
        int r;
        r = $urandom % 100;
        if (r < 25)
            return min_length;
        if (r < 40)
            return max_length;
        return min_length + int'($urandom % (max_length - min_length + 1));
    endfunction

    int cycle = 0;
    int sram_writes = 0, sram_reads = 0;

    task automatic generate_frames();
        cycle++;
        if (!sram_ce_n && !sram_we_n)
            sram_writes++;
        if (!sram_ce_n && sram_we_n)
            sram_reads++;
        if (generate_on)
            for (int l = 0; l < LINKS; l++)
                if (link_mask[l] && generated[l] < frames_per_link && cycle >= next_arrival[l]
                    && rx_words[l] < RX_CAP - 400 && !rx_in_reset[l]) begin
                    int id, len, duration;
                    id = next_frame;
                    next_frame++;
                    len = pick_length();
                    frame_length[id] = len;
                    frame_class[id]  = int'($urandom % 2);
                    rx_push(l, id);
                    rx_words[l] += (len + 3) / 4;
                    generated[l]++;
                    // line time of the frame with preamble and gap, at the chosen share of 1 Gb/s
                    duration = full_speed != 0 ? 0 : ((len + 20) * 8000 * 100 / line_rate_percent) / PERIOD;
                    next_arrival[l] = cycle + duration;
                end
        for (int l = 0; l < LINKS; l++)
            if (rx_words[l] > max_backlog)
                max_backlog = rx_words[l];
    endtask

    // RESET EVENTS
    task automatic unit_reset();
        @(posedge clk);
        #(PERIOD / 4);
        rst = 1'b1;
        clear_expectations();
        repeat (2) @(posedge clk);
        #1;
        // a whole frame waits in link 0's FIFO for the first cycle after reset
        begin
            int id;
            id = next_frame;
            next_frame++;
            frame_length[id] = 64 + int'($urandom % 200);
            frame_class[id]  = 0;
            rx_push(0, id);
            rx_words[0] += words_of(id);
        end
        @(posedge clk);
        #1;
        rst = 1'b0;
        // the word offered in the first cycle is taken once the write side has chosen its link
        begin
            bit taken;
            taken = 1'b0;
            for (int k = 0; k < 3 && !taken; k++) begin
                #1;
                taken = rx_ready[0];
                if (!taken)
                    @(posedge clk);
            end
            if (!taken)
                fail("first word after reset not taken within three cycles");
        end
        resets_done++;
    endtask

    task automatic rx_reset(input int l);
        @(posedge clk);
        #1;
        rx_in_reset[l] = 1'b1;
        // cdc_frame_fifo holds rd_valid low in the same cycle as rd_in_reset
        rx_valid[l]    = 1'b0;
        // frames not taken whole are lost with the FIFO
        rx_head[l] = rx_tail[l];
        rx_words[l]   = 0;
        rx_index[l]   = 0;
        repeat (5 + $urandom % 20) @(posedge clk);
        #1;
        rx_in_reset[l] = 1'b0;
        rx_resets_done++;
    endtask

    // WAITING
    function automatic bit drained();
        for (int l = 0; l < LINKS; l++)
            if (rx_size(l) != 0 || stage_count[l] != 0)
                return 1'b0;
        for (int q = 0; q < QUEUES; q++)
            if (expected_size(q) != 0)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic wait_drained(input int limit_cycles);
        int waited;
        waited = 0;
        while (!drained() && waited < limit_cycles) begin
            @(posedge clk);
            waited++;
        end
        if (!drained())
            fail($sformatf("not drained after %0d cycles", limit_cycles));
        repeat (20) @(posedge clk);
    endtask

    task automatic set_drain(input int percent);
        for (int q = 0; q < QUEUES; q++)
            drain_percent[q] = percent;
    endtask

    // DIRECTED SWEEP
    // Frame A waits on a held prefetch FIFO while frame B of the same queue arrives. The hold is
    // released at every offset around B's arrival, so B's enqueue meets every step of A's transfer.
    task automatic push_frame(input int l, input int id, input int length, input int class_index);
        frame_length[id] = length;
        frame_class[id]  = class_index;
        rx_push(l, id);
        rx_words[l] += words_of(id);
    endtask

    task automatic wait_queue_0();
        int waited;
        waited = 0;
        while ((rx_size(0) != 0 || stage_count[0] != 0 || expected_size(0) != 0) && waited < 5000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 5000)
            fail("queue 0 not drained");
    endtask

    task automatic sweep_next_head();
        // other links load the SRAM slots, so the two frames meet at every phase of the arbiter
        link_mask       = 6;
        frames_per_link = 1_000_000;
        line_rate_percent = 30;
        generate_on     = 1'b1;
        for (int pass = 0; pass < 4; pass++)
        for (int offset = -40; offset <= 80; offset++) begin
            int a, b;
            pf_hold[0] = 1'b1;
            a = next_frame;
            b = next_frame + 1;
            next_frame += 2;
            push_frame(0, a, 64 + pass * 20, 0);
            while (dut.u_read.state[0] != 3'd2)
                @(posedge clk);
            #1;
            if (offset < 0) begin
                pf_hold[0] = 1'b0;
                repeat (-offset) @(posedge clk);
                #1;
                push_frame(0, b, 64 + int'($urandom % 120), 0);
            end else begin
                push_frame(0, b, 64 + int'($urandom % 120), 0);
                repeat (offset) @(posedge clk);
                #1;
                pf_hold[0] = 1'b0;
            end
            wait_queue_0();
        end
        generate_on     = 1'b0;
        frames_per_link = 0;
        wait_drained(100_000);
    endtask

    task automatic fill_all_cells();
        for (int l = 0; l < LINKS; l++)
            link_limit_cells[l] = 13'd8191;
        for (int q = 0; q < QUEUES; q++)
            pf_hold[q] = 1'b1;
        min_length      = 1400;
        max_length      = 1522;
        full_speed      = 1;
        generate_on     = 1'b1;
        while (hit_pop_stall < 200)
            @(posedge clk);
        for (int q = 0; q < QUEUES; q++)
            pf_hold[q] = 1'b0;
        set_drain(100);
    endtask

    // MAIN
    initial begin
        string name;

        // an edge on rst, so the asynchronous resets act in simulation too
        #1 rst = 1'b1;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("frames=%d", frames_per_link));
        void'($value$plusargs("min=%d", min_length));
        void'($value$plusargs("max=%d", max_length));
        void'($value$plusargs("rate=%d", line_rate_percent));
        void'($value$plusargs("stalls=%d", stalls));
        void'($value$plusargs("parity=%d", parity));
        void'($value$plusargs("headers=%d", headers));
        void'($value$plusargs("resets=%d", resets));
        void'($value$plusargs("limit=%d", limit));
        void'($value$plusargs("xoff=%d", xoff));
        void'($value$plusargs("xon=%d", xon));
        void'($value$plusargs("directed=%s", directed));
        void'($value$plusargs("stuck=%d", stuck));
        void'($value$plusargs("stuck_link=%d", stuck_link));
        void'($value$plusargs("stuck_class=%d", stuck_class));
        void'($value$plusargs("stuck_cells=%d", stuck_cells));
        void'($value$plusargs("stuck_bit=%d", stuck_bit));
        void'($value$plusargs("stuck_after=%d", stuck_after));
        void'($urandom(seed));

        for (int l = 0; l < LINKS; l++) begin
            link_limit_cells[l] = 13'(limit);
            xoff_cells[l]       = 13'(xoff);
            xon_cells[l]        = 13'(xon);
            rx_in_reset[l]      = 1'b0;
            next_arrival[l]     = 0;
            generated[l]        = 0;
            pause_seen[l]       = 1'b0;
        end
        for (int q = 0; q < QUEUES; q++) begin
            pf_hold[q]       = 1'b0;
            pf_reset_left[q] = 0;
        end
        clear_expectations();
        set_drain(60);

        repeat (4) @(posedge clk);
        #1;
        rst = 1'b0;

        if (directed == "next_head") begin
            sweep_next_head();
        end else if (directed == "stuck") begin
            directed_stuck();
        end else if (directed == "fill") begin
            fill_all_cells();
            while (generated[0] < frames_per_link || generated[1] < frames_per_link
                   || generated[2] < frames_per_link)
                @(posedge clk);
            wait_drained(2_000_000);
        end else begin
            generate_on = 1'b1;
            fork
                // prefetch stalls
                if (stalls != 0)
                    for (int step = 0; step < 400; step++) begin
                        for (int q = 0; q < QUEUES; q++)
                            drain_percent[q] = ($urandom % 5 < 2) ? 0 : int'($urandom % 100);
                        repeat (500 + $urandom % 8000) @(posedge clk);
                    end
                // resets of the unit and of each side's FIFOs
                for (int r = 0; r < resets; r++) begin
                    repeat (3000 + $urandom % 20000) @(posedge clk);
                    case (r % 3)
                        0: rx_reset(int'($urandom % LINKS));
                        1: begin
                            // the queue being read, so that a transfer is cut
                            int q;
                            @(posedge clk);
                            #1;
                            q = dut.u_read.active ? int'(dut.u_read.active_queue) : int'($urandom % QUEUES);
                            pf_reset_left[q] = 4 + int'($urandom % 20);
                            pf_resets_done++;
                        end
                        default: unit_reset();
                    endcase
                end
            join
            while (generated[0] < frames_per_link || generated[1] < frames_per_link
                   || generated[2] < frames_per_link)
                @(posedge clk);
            set_drain(100);
            wait_drained(1_000_000);
        end

        // final counters
        repeat (10) @(posedge clk);
        for (int l = 0; l < LINKS; l++) begin
            if (int'(cnt_enq_frames[l]) != enq_frames[l])
                fail($sformatf("link %0d enqueued %0d frames, expected %0d", l, cnt_enq_frames[l], enq_frames[l]));
            if (int'(cnt_enq_bytes[l]) != enq_bytes[l])
                fail($sformatf("link %0d enqueued %0d bytes, expected %0d", l, cnt_enq_bytes[l], enq_bytes[l]));
            if (int'(cnt_limit_drop[l]) != drops[l])
                fail($sformatf("link %0d limit drops %0d, expected %0d", l, cnt_limit_drop[l], drops[l]));
            if (cnt_cells_used[l] != 13'd0)
                fail($sformatf("link %0d still holds %0d cells", l, cnt_cells_used[l]));
            for (int c = 0; c < CLASSES; c++)
                if (int'(cnt_deq_frames[l][c]) != deq_frames[l * CLASSES + c])
                    fail($sformatf("queue %0d dequeued %0d frames, expected %0d",
                                   l * CLASSES + c, cnt_deq_frames[l][c], deq_frames[l * CLASSES + c]));
        end
        if (cnt_free_cells != 13'd8191)
            fail($sformatf("%0d free cells at the end", cnt_free_cells));
        if (int'(cnt_parity_err) != injected)
            fail($sformatf("%0d parity errors counted, %0d injected", cnt_parity_err, injected));
        for (int l = 0; l < LINKS; l++)
            if (int'(cnt_header_drop[l]) != header_drops[l])
                fail($sformatf("link %0d counted %0d frames dropped for a bad header, expected %0d",
                               l, cnt_header_drop[l], header_drops[l]));
        if (u_sram.violations != 0)
            fail($sformatf("%0d SRAM timing or bus errors", u_sram.violations));

        // each case must reach what it is for
        if (xoff < 1000 && pause_changes == 0)
            fail("pause never changed");
        if (limit < 1000 && drop_checks == 0)
            fail("no limit drop");
        if (parity != 0 && injected == 0)
            fail("no parity error injected");
        if (headers != 0 && (header_merged_drops == 0 || header_flip_drops == 0 || header_merged_parity == 0))
            fail("a kind of header corruption was not reached");
        if (resets >= 3 && (resets_done == 0 || rx_resets_done == 0 || pf_resets_done == 0 || restarts == 0))
            fail("a kind of reset was not reached");
        if (directed == "next_head" && (hit_same_cycle == 0 || hit_snoop_early == 0 || hit_snoop_late == 0
                                        || hit_done_landing == 0))
            fail("sweep missed a model case");
        if (directed == "fill" && (hit_pop_stall == 0 || hit_pop_landing == 0))
            fail("pop stalls never reached");
        if (delivered == 0)
            fail("no frame delivered");
        if (stuck != 0)
            check_stuck();

        $display("frames delivered %0d, limit drops %0d, pause changes %0d, parity errors %0d",
                 delivered, drop_checks, pause_changes, injected);
        begin
            int dropped;
            dropped = 0;
            for (int l = 0; l < LINKS; l++)
                dropped += header_drops[l];
            $display("bad headers: %0d the check must catch (%0d merged, %0d with two bits flipped), %0d frames dropped, %0d merged with a parity error",
                     header_merged_drops + header_flip_drops, header_merged_drops, header_flip_drops, dropped,
                     header_merged_parity);
        end
        $display("bad headers not made because the header check lets them through: %0d", header_escapes);
        $display("resets: unit %0d, RX FIFO %0d, prefetch FIFO %0d, transfers cut %0d",
                 resets_done, rx_resets_done, pf_resets_done, restarts);
        $display("model cases: same cycle %0d, snoop in flight %0d, snoop held %0d, done with landing write %0d, pop stall %0d, pop with landing write %0d",
                 hit_same_cycle, hit_snoop_early, hit_snoop_late, hit_done_landing, hit_pop_stall, hit_pop_landing);
        $display("largest RX backlog %0d words, %0d cycles, SRAM writes %0d, reads %0d",
                 max_backlog, cycle, sram_writes, sram_reads);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        int timeout_cycles;
        timeout_cycles = 20_000_000;
        void'($value$plusargs("timeout=%d", timeout_cycles));
        repeat (timeout_cycles) @(posedge clk);
        for (int l = 0; l < LINKS; l++) begin
            $display("link %0d: generated %0d, in FIFO %0d, word %0d, write state %0d, cells %0d",
                     l, generated[l], rx_size(l), rx_index[l], dut.u_write.state[l], cnt_cells_used[l]);
        end
        for (int q = 0; q < QUEUES; q++)
            $display("queue %0d: expected %0d, read state %0d, prefetch used %0d", q, expected_size(q),
                     dut.u_read.state[q], pf_used[q]);
        $display("FAIL timeout");
        $finish;
    end

endmodule
