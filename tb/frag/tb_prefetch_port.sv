module tb_prefetch_port;

    // SETTINGS
    int unsigned seed        = 1;
    int          run_cycles  = 400000;     // clk_q cycles with traffic
    int          pix_resets  = 1;          // clk_pix resets while traffic runs
    int          q_resets    = 0;          // clk_q resets as well
    int          reset_gap   = 600;        // mean clk_q cycles between resets
    int          min_restarts = 200;
    int          min_first_cycle = 3;      // words offered in the first cycle of a restart
    int          min_first_commits = 1;    // commits among them
    int          min_stops   = 50;
    int          min_full    = 20;         // frames started with pf_free within 16 words of the frame
    int          stall_rate  = 4000;       // mean clk_pix cycles between long reader stalls
    int          restart_cycles = 5;       // shortest restart that cdc_frame_fifo gives
    int          drain_cycles = 40000;

    // CLOCKS
    logic clk_q = 1'b0;
    logic clk_pix = 1'b0;
    logic rst_q = 1'b1;
    logic rst_pix = 1'b1;

    always #6.0 clk_q = !clk_q;            // 83.33 MHz
    always #6.734 clk_pix = !clk_pix;      // 74.25 MHz

    // DUT
    logic        pf_valid = 1'b0;
    logic [35:0] pf_data = '0;
    logic        pf_commit = 1'b0;
    logic        pf_ready;
    logic [10:0] pf_free;
    logic        pf_in_reset;
    logic        ready;
    logic [10:0] length;
    logic [4:0]  need;
    logic [9:0]  words;
    logic [23:0] peek;
    logic [4:0]  buffered;
    logic [1:0]  take = '0;
    logic        finish = 1'b0;
    logic        restart;

    frag_prefetch dut (
        .clk_pix     (clk_pix),
        .rst_pix     (rst_pix),
        .clk_q       (clk_q),
        .rst_q       (rst_q),
        .pf_valid    (pf_valid),
        .pf_data     (pf_data),
        .pf_ready    (pf_ready),
        .pf_commit   (pf_commit),
        .pf_free     (pf_free),
        .pf_in_reset (pf_in_reset),
        .ready       (ready),
        .length      (length),
        .need        (need),
        .words       (words),
        .peek        (peek),
        .buffered    (buffered),
        .take        (take),
        .finish      (finish),
        .drop        (1'b0),
        .restart     (restart)
    );

    // RANDOM NUMBERS
    // A generator of its own, so that every simulator draws the same sequence.
    int unsigned state_rnd = 1;

    function automatic int unsigned rnd();
        state_rnd ^= state_rnd << 13;
        state_rnd ^= state_rnd >> 17;
        state_rnd ^= state_rnd << 5;
        return state_rnd;
    endfunction

    function automatic int below(input int limit);
        return int'(rnd() % $unsigned(limit));
    endfunction

    // FRAMES
    // Frame n carries n in its first three bytes, and every byte is a function of n and its
    // place, so the reader can check a frame without a copy of it.
    localparam int MAX_FRAMES = 200000;
    int frame_length [MAX_FRAMES];

    function automatic logic [7:0] frame_byte(input int id, input int index);
        if (index < 3)
            return 8'(id >> (16 - 8 * index));
        return 8'(id * 29 + index * 7 + (index >> 8));
    endfunction

    function automatic int data_words(input int id);
        return (frame_length[id] + 3) / 4;
    endfunction

    function automatic logic [35:0] frame_word(input int id, input int index);
        logic [31:0] bits;
        int last;
        if (index == 0)
            return {4'b0000, 21'd0, 11'(frame_length[id])};
        for (int b = 0; b < 4; b++)
            bits[31 - 8 * b -: 8] = 4 * (index - 1) + b < frame_length[id] ? frame_byte(id, 4 * (index - 1) + b) : 8'd0;
        last = data_words(id);
        if (index == last)
            return {1'b1, 2'((frame_length[id] - 1) % 4), 1'b0, bits};
        return {4'b0000, bits};
    endfunction

    // CHECKS
    int errors = 0;
    int error_kinds [string];

    task automatic fail(input string kind, input string text);
        errors++;
        if (!error_kinds.exists(kind))
            error_kinds[kind] = 0;
        error_kinds[kind]++;
        if (error_kinds[kind] <= 3)
            $display("ERROR %0t %s: %s", $time, kind, text);
    endtask

    // RESTART VIEW
    // restarts counts every restart that the write side shows or the read side takes, so a
    // frame committed before the latest one may be lost with the FIFO.
    int  restarts = 0;
    int  first_cycle_offers = 0;
    int  first_cycle_commits = 0;
    bit  commit_dropped [MAX_FRAMES];          // commit offered in the first cycle of a restart
    int  first_commits_delivered = 0;
    bit  in_reset_before = 1'b1;
    int  episode = 0;
    bit  q_reset_seen = 1'b1;

    // QUEUE MANAGER MODEL
    // The read side of the queue manager as queue_manager.rst describes it: the three port
    // inputs into flops, the space check from the copy of pf_free, the stop two cycles after
    // a restart or a refused word, the dequeue two cycles after the accepted commit, and the
    // whole frame sent again after a stop.
    typedef enum logic [2:0] {M_IDLE, M_READY, M_BUSY, M_HOLD} model_state_t;

    model_state_t m_state = M_IDLE;
    logic        ready_in = 1'b0, in_reset_in = 1'b1;
    logic [10:0] free_in = '0;
    logic        room_q = 1'b0, refused_q = 1'b0;
    logic        offered_q = 1'b0, offered_commit_q = 1'b0, done_q = 1'b0;
    int          wait_left = 0;
    int          next_word = 0;
    int          sending = 0;                  // frame at the head, sent until it is dequeued
    int          committed_last = -1;          // last frame dequeued by the model
    int          committed_restarts [MAX_FRAMES];
    int          commit_restarts = 0;          // restarts seen when the commit now in flight was offered
    int          stops = 0;
    int          near_full = 0;
    bit          traffic = 1'b1;

    task automatic new_frame(input int id);
        int pick;
        pick = below(100);
        if (pick < 10)
            frame_length[id] = 1400 + below(123);
        else if (pick < 30)
            frame_length[id] = 300 + below(700);
        else
            frame_length[id] = 64 + below(200);
    endtask

    always @(posedge clk_q) begin
        bit  stop_now;
        bit  offer;

        // interface rules, on the values of the cycle that ends here
        if (rst_q && pf_ready)
            fail("ready_in_reset", "pf_ready high while rst_q is asserted");
        if (pf_in_reset && in_reset_before && !q_reset_seen) begin
            if (pf_ready)
                fail("ready_after_first", $sformatf("pf_ready high in cycle %0d of a restart", episode + 1));
            if (pf_free != '0)
                fail("free_after_first", $sformatf("pf_free %0d in cycle %0d of a restart", pf_free, episode + 1));
        end
        if (pf_valid && !pf_ready && !pf_in_reset && !rst_q)
            fail("refused_outside_restart", $sformatf("word %0d of frame %0d refused with pf_in_reset low",
                                                      next_word - 1, sending));
        if (pf_valid && pf_in_reset && !in_reset_before)
            first_cycle_offers++;
        if (pf_commit && pf_in_reset && !in_reset_before && !rst_q) begin
            first_cycle_commits++;
            commit_dropped[sending] = 1'b1;
        end
        if (pf_commit)
            commit_restarts = restarts;

        // restart episodes
        if (pf_in_reset && !in_reset_before) begin
            restarts++;
            episode = 0;
        end else if (pf_in_reset) begin
            episode++;
        end
        if (!pf_in_reset && in_reset_before && !q_reset_seen && episode + 1 < restart_cycles)
            fail("short_restart", $sformatf("pf_in_reset high for %0d cycles", episode + 1));
        if (!pf_in_reset)
            q_reset_seen = 1'b0;
        if (rst_q)
            q_reset_seen = 1'b1;
        in_reset_before = pf_in_reset;

        // model registers, as the queue manager's
        stop_now = m_state == M_BUSY && !done_q && refused_q;
        if (done_q) begin
            committed_last = sending;
            committed_restarts[sending] = commit_restarts;
            sending++;
            new_frame(sending);
            m_state = M_IDLE;
            wait_left = 8 + below(4);
        end else if (stop_now) begin
            stops++;
            m_state = M_HOLD;
            wait_left = 7;
        end

        done_q           <= offered_commit_q && ready_in;
        refused_q        <= in_reset_in || (offered_q && !ready_in);
        offered_q        <= pf_valid;
        offered_commit_q <= pf_commit;
        room_q           <= m_state == M_READY && !in_reset_in && !refused_q
                            && free_in > 11'(data_words(sending));
        ready_in         <= pf_ready;
        in_reset_in      <= pf_in_reset;
        free_in          <= pf_free;

        offer = 1'b0;
        case (m_state)
            M_IDLE, M_HOLD:
                if (wait_left > 0)
                    wait_left--;
                else if (traffic)
                    m_state = M_READY;
            M_READY:
                if (room_q) begin
                    if (int'(free_in) <= data_words(sending) + 16)
                        near_full++;
                    m_state = M_BUSY;
                    next_word = 0;
                    wait_left = 2 + below(5);
                end
            M_BUSY:
                if (wait_left > 0)
                    wait_left--;
                else if (next_word <= data_words(sending) && below(8) != 0)
                    offer = 1'b1;
            default: ;
        endcase

        if (rst_q) begin
            m_state = M_IDLE;
            wait_left = 4;
            offer = 1'b0;
            done_q <= 1'b0;
            offered_q <= 1'b0;
            offered_commit_q <= 1'b0;
        end

        pf_valid  <= offer;
        pf_commit <= offer && next_word == data_words(sending);
        pf_data   <= offer ? frame_word(sending, next_word) : '0;
        if (offer)
            next_word++;
    end

    // READER
    // Takes up to three bytes a cycle like the merger, stalls at random, and now and then for
    // long enough that the FIFO fills. It decides on the falling edge, from the outputs after
    // the rising one, so take and finish apply at the next rising edge as the merger's do.
    int  delivered = 0;
    int  delivered_last = -1;
    int  reading = -1;
    int  seen_last = -1;                       // last frame whose first bytes were read
    int  read_index = 0;
    int  stall_left = 0;
    int  lost_frames = 0;
    bit  reader_reset_seen = 1'b0;

    always @(negedge clk_pix) begin
        int t;
        int id;
        take   = '0;
        finish = 1'b0;

        if (rst_pix || restart) begin
            reading = -1;
        end else if (stall_left > 0) begin
            stall_left--;
        end else if (below(stall_rate) == 0) begin
            stall_left = 2000 + below(4000);
        end else if (ready && below(4) != 0) begin
            t = int'(buffered);
            if (reading < 0 && t >= 3) begin
                id = {8'd0, peek};
                if (id <= seen_last || id > committed_last + 1) begin
                    fail("order", $sformatf("frame %0d after frame %0d, %0d dequeued last", id, delivered_last,
                                            committed_last));
                end else begin
                    if (commit_dropped[id])
                        first_commits_delivered++;
                    if (int'(length) != frame_length[id])
                        fail("length", $sformatf("frame %0d of %0d bytes, sent with %0d", id, length,
                                                 frame_length[id]));
                    for (int skipped = seen_last + 1; skipped < id; skipped++) begin
                        if (committed_restarts[skipped] == restarts)
                            fail("lost", $sformatf("frame %0d lost with no restart after its commit", skipped));
                        lost_frames++;
                    end
                    reading = id;
                    seen_last = id;
                    read_index = 0;
                end
            end
            if (reading >= 0) begin
                if (t > 3)
                    t = 3;
                if (t > frame_length[reading] - read_index)
                    t = frame_length[reading] - read_index;
                for (int b = 0; b < t; b++)
                    if (peek[23 - 8 * b -: 8] != frame_byte(reading, read_index + b))
                        fail("data", $sformatf("frame %0d byte %0d is %h, not %h", reading, read_index + b,
                                               peek[23 - 8 * b -: 8], frame_byte(reading, read_index + b)));
                take = 2'(t);
                read_index += t;
                if (read_index == frame_length[reading]) begin
                    finish = 1'b1;
                    delivered++;
                    delivered_last = reading;
                    reading = -1;
                end
            end
        end
    end

    // RESETS
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", run_cycles));
        void'($value$plusargs("pix_resets=%d", pix_resets));
        void'($value$plusargs("q_resets=%d", q_resets));
        void'($value$plusargs("reset_gap=%d", reset_gap));
        void'($value$plusargs("min_restarts=%d", min_restarts));
        void'($value$plusargs("min_first_cycle=%d", min_first_cycle));
        void'($value$plusargs("min_stops=%d", min_stops));
        void'($value$plusargs("min_full=%d", min_full));
        void'($value$plusargs("stall_rate=%d", stall_rate));
        void'($value$plusargs("min_first_commits=%d", min_first_commits));
        void'($value$plusargs("restart_cycles=%d", restart_cycles));
        void'($value$plusargs("drain_cycles=%d", drain_cycles));
        state_rnd = seed * 2654435761 + 1;
        new_frame(0);

        #100;
        @(posedge clk_pix) #0.5 rst_pix = 1'b0;
        @(posedge clk_q) #0.5 rst_q = 1'b0;

        for (int cycle = 0; cycle < run_cycles; ) begin
            int gap;
            gap = reset_gap / 2 + below(reset_gap);
            repeat (gap) @(posedge clk_q);
            cycle += gap;
            #(below(11) + 0.3);
            if (q_resets != 0 && below(4) == 0) begin
                rst_q = 1'b1;
                repeat (2 + below(6)) @(posedge clk_q);
                #0.5 rst_q = 1'b0;
            end else if (pix_resets != 0) begin
                rst_pix = 1'b1;
                repeat (2 + below(6)) @(posedge clk_pix);
                #0.5 rst_pix = 1'b0;
            end
        end

        // drain: no new frame, no reset, every frame committed since the last restart must arrive
        traffic = 1'b0;
        repeat (drain_cycles) @(posedge clk_q);

        for (int id = delivered_last + 1; id <= committed_last; id++)
            if (committed_restarts[id] == restarts)
                fail("drain", $sformatf("frame %0d dequeued after the last restart and not delivered (last %0d)",
                                        id, delivered_last));
        if (restarts < min_restarts)
            fail("reach", $sformatf("%0d restarts, fewer than %0d", restarts, min_restarts));
        if (first_cycle_offers < min_first_cycle)
            fail("reach", $sformatf("%0d words offered in the first cycle of a restart, fewer than %0d",
                                    first_cycle_offers, min_first_cycle));
        if (first_cycle_commits < min_first_commits)
            fail("reach", $sformatf("%0d commits offered in the first cycle of a restart, fewer than %0d",
                                    first_cycle_commits, min_first_commits));
        if (stops < min_stops)
            fail("reach", $sformatf("%0d transfers stopped, fewer than %0d", stops, min_stops));
        if (near_full < min_full)
            fail("reach", $sformatf("%0d frames started with pf_free close to the frame, fewer than %0d",
                                    near_full, min_full));

        $display("frames dequeued %0d, delivered %0d, lost with a restart %0d, restarts %0d, stops %0d",
                 committed_last + 1, delivered, lost_frames, restarts, stops);
        $display("words offered in the first cycle of a restart %0d (%0d commits, %0d of those frames delivered), frames started near full %0d",
                 first_cycle_offers, first_cycle_commits, first_commits_delivered, near_full);
        foreach (error_kinds[kind])
            $display("errors %s: %0d", kind, error_kinds[kind]);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
