`timescale 1ps/1ps

module tb_qm_rx_stage;

    localparam int PERIOD     = 12000;          // clk_q, 83.333 MHz
    localparam int SAMPLE     = 500;            // flop outputs, before the inputs move
    localparam int DRIVE      = 1000;           // inputs change
    localparam int STROBE     = 11000;          // checks, ahead of the next edge
    localparam int CALM       = 8;              // cycles of steady flow before a word a cycle is due
    localparam int SHOW_LIMIT = 3;              // empty cycles allowed before in_reset follows a restart

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst = 1'b0;
    logic closed;

    always #(PERIOD / 2) clk = !clk;

    // Same port guard as in queue_manager.
    always_ff @(posedge clk or posedge rst)
        if (rst)
            closed <= 1'b1;
        else
            closed <= 1'b0;

    // DUT
    logic        fifo_valid    = 1'b0;
    logic [35:0] fifo_data     = '0;
    logic        fifo_ready;
    logic        fifo_release;
    logic        fifo_in_reset = 1'b0;
    logic        valid;
    logic [35:0] data;
    logic        ready         = 1'b0;
    logic        in_reset;

    qm_rx_stage dut (
        .clk           (clk),
        .rst           (rst),
        .closed        (closed),
        .fifo_valid    (fifo_valid),
        .fifo_data     (fifo_data),
        .fifo_ready    (fifo_ready),
        .fifo_release  (fifo_release),
        .fifo_in_reset (fifo_in_reset),
        .valid         (valid),
        .data          (data),
        .ready         (ready),
        .in_reset      (in_reset)
    );

    // SETTINGS
    int seed         = 1;
    int cycles       = 20000;
    int gap          = 0;                       // percent of cycles without a new word
    int busy         = 0;                       // percent of cycles with ready low
    int restart_rate = 0;                       // one FIFO restart in this many cycles, 0 for none
    int restart_max  = 12;
    int reset_rate   = 0;                       // one unit reset in this many cycles, 0 for none
    int reset_max    = 4;
    int min_words    = 1;
    int max_words    = 40;

    int need_throughput     = 0;
    int need_full           = 0;
    int need_restarts_held  = 0;
    int need_restarts_short = 0;
    int need_resets_held    = 0;

    // RANDOM NUMBERS
    // xorshift32, so that Verilator and Icarus draw the same sequence
    int unsigned random_state;

    function automatic int random_below(input int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return int'(random_state % limit);
    endfunction

    function automatic bit chance(input int percent);
        return random_below(100) < percent;
    endfunction

    // CHECKS
    int errors = 0;
    int cycle  = 0;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR in cycle %0d: %s", cycle, what);
    endfunction

    // SCOREBOARD
    // Words taken by the stage and not yet handed on, oldest first, with the FIFO life each came from.
    logic [35:0] held_data [4];
    int          held_life [4];
    int          held_head  = 0;
    int          held_count = 0;

    function automatic void held_push(input logic [35:0] word, input int life);
        if (held_count == 4) begin
            fail("scoreboard overflow");
            return;
        end
        held_data[(held_head + held_count) % 4] = word;
        held_life[(held_head + held_count) % 4] = life;
        held_count++;
    endfunction

    function automatic void held_pop();
        held_head = (held_head + 1) % 4;
        held_count--;
    endfunction

    // COUNTS
    int taken          = 0;
    int handed         = 0;
    int frames         = 0;
    int restarts       = 0;
    int restarts_held  = 0;
    int restarts_short = 0;
    int resets         = 0;
    int resets_held    = 0;
    int full_cycles    = 0;
    int steady_cycles  = 0;

    // SOURCE
    int          life          = 0;             // FIFO life, one more at every restart
    int          restart_left  = 0;
    int          frame_left    = 0;
    int unsigned serial        = 0;
    bit          offering      = 1'b0;
    bit          draining      = 1'b0;

    task automatic start_restart();
        fifo_in_reset = 1'b1;
        fifo_valid    = 1'b0;
        offering      = 1'b0;
        frame_left    = 0;
        life++;
        restart_left  = random_below(2) == 0 ? 1 : 1 + random_below(restart_max);
        restarts++;
        if (held_count > 0)
            restarts_held++;
    endtask

    // The offered word and the rest of its frame are lost at a restart, as in cdc_frame_fifo.
    task automatic source_step(input bit took, input bit restart);
        if (took)
            offering = 1'b0;

        if (fifo_in_reset) begin
            restart_left--;
            if (restart_left == 0) begin
                fifo_in_reset = 1'b0;
                if (held_count > 0)
                    restarts_short++;
            end
        end else if (restart || (!draining && restart_rate != 0 && random_below(restart_rate) == 0)) begin
            start_restart();
        end

        if (!fifo_in_reset && !offering && !draining && !chance(gap)) begin
            if (frame_left == 0)
                frame_left = min_words + random_below(max_words - min_words + 1);
            fifo_data = {frame_left == 1, 3'(random_below(8)), serial};
            serial++;
            frame_left--;
            offering = 1'b1;
        end

        fifo_valid = offering;
        if (!offering)
            fifo_data = {4'(random_below(16)), 32'(random_below(32'h7fff_ffff))};
    endtask

    // CHECKER STATE
    int  shown_life    = 0;                     // FIFO life of the last in_reset the stage showed
    int  handed_life   = -1;                    // FIFO life of the last word handed on since rst
    int  calm          = 0;
    int  unshown       = 0;
    bit  last_taken    = 1'b0;                  // a last word was taken in the cycle before

    // SAMPLES
    logic        flop_valid;
    logic [35:0] flop_data;
    logic        flop_in_reset;
    logic        flop_fifo_ready;
    logic        flop_rst;

    // Checks on the values of one cycle, taken just ahead of the edge that ends it.
    task automatic check_cycle(output bit took);
        bit handoff;
        handoff = valid === 1'b1 && ready;
        took    = fifo_valid && fifo_ready === 1'b1;

        // reset
        if (rst) begin
            if (fifo_ready !== 1'b0)
                fail("fifo_ready not low in rst");
            if (valid !== 1'b0)
                fail("valid not low in rst");
            if (in_reset !== 1'b1)
                fail("in_reset not shown in rst");
            if (fifo_release !== 1'b0)
                fail("fifo_release in rst");
            if (held_count > 0)
                resets_held++;
            if (!flop_rst)
                resets++;
            held_count  = 0;
            shown_life  = life;
            handed_life = -1;
            calm        = 0;
            unshown     = 0;
            last_taken  = 1'b0;
            return;
        end

        // Icarus 13 finds an unknown bit in any concatenation given to $isunknown, so the check uses a reduction.
        if ((^{valid, in_reset, fifo_ready, fifo_release}) === 1'bx || (valid && (^data) === 1'bx)) begin
            fail("unknown output");
            return;
        end

        // outputs from flops
        if ({flop_valid, flop_in_reset, flop_fifo_ready, flop_data} != {valid, in_reset, fifo_ready, data})
            fail($sformatf("outputs moved inside the cycle (valid %b->%b, in_reset %b->%b, fifo_ready %b->%b, data %h->%h)",
                           flop_valid, valid, flop_in_reset, in_reset, flop_fifo_ready, fifo_ready, flop_data, data));

        if (in_reset && valid)
            fail("in_reset with valid");

        // One cycle of latency, no bubble, and a word stays until taken: valid is high exactly while
        // a word taken in an earlier cycle is still held, and shows the oldest one.
        if (valid != (held_count > 0))
            fail(valid ? $sformatf("valid with no word held (data %h)", data)
                       : $sformatf("%0d words held and valid low", held_count));
        else if (valid && data != held_data[held_head])
            fail($sformatf("data %h, expected %h", data, held_data[held_head]));

        if (held_count == 2)
            full_cycles++;

        // release in the cycle after the take of a last word
        if (fifo_release != last_taken)
            fail($sformatf("fifo_release %b after a cycle whose take of a last word was %b", fifo_release, last_taken));
        last_taken = took && fifo_data[35];

        // handoff
        if (handoff && held_count > 0) begin
            if (held_life[held_head] != shown_life)
                fail($sformatf("word %h of FIFO life %0d handed on, in_reset last shown in life %0d",
                               data, held_life[held_head], shown_life));
            handed_life = held_life[held_head];
            handed++;
            if (data[35])
                frames++;
            held_pop();
        end

        // in_reset only after a restart or reset, and soon once the stage is empty
        if (in_reset) begin
            if (!closed && handed_life == life)
                fail("in_reset shown with no restart since the last word handed on");
            shown_life = life;
            unshown    = 0;
        end else if (shown_life < life && held_count == 0) begin
            unshown++;
            if (unshown > SHOW_LIMIT)
                fail($sformatf("in_reset not shown within %0d cycles of an empty stage after a restart", SHOW_LIMIT));
        end

        // take
        if (took) begin
            if (life > shown_life)
                fail($sformatf("word %h of FIFO life %0d taken before in_reset was shown", fifo_data, life));
            held_push(fifo_data, life);
            taken++;
            if (held_count > 2)
                fail($sformatf("%0d words held in a two-entry stage", held_count));
        end

        // a word a cycle once the flow has been steady
        if (fifo_valid && ready && !fifo_in_reset && !closed)
            calm++;
        else
            calm = 0;
        if (calm > CALM) begin
            steady_cycles++;
            if (!took || !handoff)
                fail($sformatf("steady flow, take %b, handoff %b", took, handoff));
        end
    endtask

    // MAIN LOOP
    initial begin
        int  reset_left;
        int  reset_at;
        bit  took;
        bit  restart;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("gap=%d", gap));
        void'($value$plusargs("busy=%d", busy));
        void'($value$plusargs("restart_rate=%d", restart_rate));
        void'($value$plusargs("restart_max=%d", restart_max));
        void'($value$plusargs("reset_rate=%d", reset_rate));
        void'($value$plusargs("reset_max=%d", reset_max));
        void'($value$plusargs("min_words=%d", min_words));
        void'($value$plusargs("max_words=%d", max_words));
        void'($value$plusargs("need_throughput=%d", need_throughput));
        void'($value$plusargs("need_full=%d", need_full));
        void'($value$plusargs("need_restarts_held=%d", need_restarts_held));
        void'($value$plusargs("need_restarts_short=%d", need_restarts_short));
        void'($value$plusargs("need_resets_held=%d", need_resets_held));
        random_state = 32'(seed) * 32'd2654435761 + 32'd1;

        if (cycles < 0 || gap < 0 || gap > 100 || busy < 0 || busy > 100 || restart_rate < 0 || reset_rate < 0
            || restart_max < 1 || reset_max < 1 || min_words < 1 || max_words < min_words) begin
            $display("FAIL bad settings");
            $finish;
        end

        // The first reset rises between edges like every later one.
        #(PERIOD / 4) rst = 1'b1;
        reset_left = 3;
        took       = 1'b0;

        for (cycle = 0; cycle < cycles + 40; cycle++) begin
            @(posedge clk);
            #(SAMPLE);
            {flop_valid, flop_data, flop_in_reset, flop_fifo_ready, flop_rst} = {valid, data, in_reset, fifo_ready, rst};

            #(DRIVE - SAMPLE);
            draining = cycle >= cycles;
            reset_at = 0;
            restart  = 1'b0;
            if (rst) begin
                reset_left--;
                if (reset_left == 0)
                    rst = 1'b0;
            end else if (!draining && reset_rate != 0 && random_below(reset_rate) == 0) begin
                reset_at   = 500 + random_below(STROBE - DRIVE - 1000);
                reset_left = 1 + random_below(reset_max);
                restart    = !fifo_in_reset && chance(50);
            end
            source_step(took, restart);
            ready = draining || !chance(busy);

            if (reset_at != 0) begin
                #(reset_at);
                rst = 1'b1;
                #(STROBE - DRIVE - reset_at);
            end else begin
                #(STROBE - DRIVE);
            end
            check_cycle(took);
        end

        if (handed == 0)
            fail("no word handed on");
        if (steady_cycles < need_throughput)
            fail($sformatf("%0d steady cycles, %0d needed", steady_cycles, need_throughput));
        if (full_cycles < need_full)
            fail($sformatf("%0d cycles with two words held, %0d needed", full_cycles, need_full));
        if (restarts_held < need_restarts_held)
            fail($sformatf("%0d restarts with words held, %0d needed", restarts_held, need_restarts_held));
        if (restarts_short < need_restarts_short)
            fail($sformatf("%0d restarts over before the stage emptied, %0d needed", restarts_short, need_restarts_short));
        if (resets_held < need_resets_held)
            fail($sformatf("%0d unit resets with words held, %0d needed", resets_held, need_resets_held));

        $display("words taken %0d, handed on %0d, frames %0d, cycles with two words held %0d, steady cycles %0d",
                 taken, handed, frames, full_cycles, steady_cycles);
        $display("FIFO restarts %0d, with words held %0d, over before the stage emptied %0d, unit resets %0d, with words held %0d",
                 restarts, restarts_held, restarts_short, resets, resets_held);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL with %0d errors", errors);
        $finish;
    end

endmodule
