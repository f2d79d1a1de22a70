`timescale 1ps / 1fs
module tb_cdc_frame_fifo;

    `include "tb_check.svh"

    parameter int DEPTH_LOG2 = 11;

    localparam int WIDTH  = 36;
    localparam int FRAMES = 65536;

    // frame states
    localparam byte UNUSED    = 0;
    localparam byte WRITING   = 1;
    localparam byte COMMITTED = 2;
    localparam byte DISCARDED = 3;
    localparam byte ABANDONED = 4;
    localparam byte DELIVERED = 5;
    localparam byte LOST      = 6;

    // frame endings
    localparam int COMMIT_WITH_LAST = 0;
    localparam int COMMIT_LATER     = 1;
    localparam int COMMIT_WITH_NEXT = 2;
    localparam int DISCARD_AT_END   = 3;
    localparam int DISCARD_INSIDE   = 4;

    int wr_period_fs   = 8_000_000;
    int rd_period_fs   = 12_000_000;
    int wr_ppm         = 100;
    int rd_ppm         = 0;
    int cycles         = 100_000;
    int max_length     = 40;
    int reset_interval = 4_000;

    logic             wr_clk, rd_clk;
    logic             wr_rst = 1'b1;
    logic             rd_rst = 1'b1;
    logic             wr_valid = 1'b0;
    logic [WIDTH-1:0] wr_data = '0;
    logic             wr_ready;
    logic             wr_commit;
    logic             wr_discard = 1'b0;
    logic             wr_in_reset;
    logic [DEPTH_LOG2:0] wr_free;
    logic             rd_valid;
    logic [WIDTH-1:0] rd_data;
    logic             rd_ready = 1'b0;
    logic             rd_release;
    logic             rd_in_reset;
    logic [DEPTH_LOG2:0] rd_used;

    tb_clock u_wr_clock (.period_fs(wr_period_fs), .drift_ppm(wr_ppm), .phase_fs(500_000), .clk(wr_clk));
    tb_clock u_rd_clock (.period_fs(rd_period_fs), .drift_ppm(rd_ppm), .phase_fs(1_234_567), .clk(rd_clk));

    cdc_frame_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .wr_clk      (wr_clk),
        .wr_rst      (wr_rst),
        .wr_valid    (wr_valid),
        .wr_data     (wr_data),
        .wr_ready    (wr_ready),
        .wr_commit   (wr_commit),
        .wr_discard  (wr_discard),
        .wr_in_reset (wr_in_reset),
        .wr_free     (wr_free),
        .rd_clk      (rd_clk),
        .rd_rst      (rd_rst),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data),
        .rd_ready    (rd_ready),
        .rd_release  (rd_release),
        .rd_in_reset (rd_in_reset),
        .rd_used     (rd_used)
    );

    function automatic logic [WIDTH-1:0] frame_word(input int id, input int index, input int length);
        return {16'(id), 10'(index), 10'(length)};
    endfunction

    byte state [FRAMES];
    int  commit_epoch [FRAMES];
    bit  first_cycle_frame [FRAMES];
    int  wr_epoch = 0;

    int frames_committed = 0;
    int frames_delivered = 0;
    int frames_discarded = 0;
    int lost_committed   = 0;
    int lost_in_flight   = 0;
    int frames_cut       = 0;
    int first_writes     = 0;
    int first_reads      = 0;
    int wr_resets        = 0;
    int rd_resets        = 0;
    int paired_resets    = 0;
    int full_cycles      = 0;

    // WRITER
    int next_id = 1;
    int current_id;
    int current_length;
    int current_index;
    int current_ending;
    int discard_index;
    int commit_wait = -1;
    int uncommitted [$];
    int uncommitted_words = 0;
    int valid_percent = 90;
    bit writer_running = 1'b1;
    bit writer_idle = 1'b0;
    bit writer_saw_reset = 1'b0;
    bit commit_alone = 1'b0;
    bit commit_with_last = 1'b0;

    assign wr_commit = commit_alone || (commit_with_last && wr_valid && wr_ready);

    task automatic start_frame(input bit force_commit);
        current_id     = next_id;
        next_id        = next_id + 1;
        current_length = 1 + random_below(max_length);
        current_index  = 0;
        current_ending = force_commit ? COMMIT_WITH_LAST : random_below(10) < 4 ? COMMIT_WITH_LAST
                       : random_below(10) < 5 ? COMMIT_LATER : random_below(4) < 2 ? COMMIT_WITH_NEXT
                       : random_below(2) == 0 ? DISCARD_AT_END : DISCARD_INSIDE;
        discard_index  = 1 + random_below(current_length);
        if (current_ending == DISCARD_INSIDE && discard_index >= current_length)
            current_ending = DISCARD_AT_END;
        // a writer must not hold more uncommitted words than the FIFO has room for
        if (current_ending == COMMIT_WITH_NEXT && uncommitted_words + current_length + max_length > (1 << DEPTH_LOG2))
            current_ending = COMMIT_LATER;
        state[current_id] = WRITING;
    endtask

    task automatic drop_uncommitted(input byte new_state);
        foreach (uncommitted[i]) begin
            state[uncommitted[i]] = new_state;
            if (new_state == ABANDONED) lost_in_flight++; else frames_discarded++;
        end
        uncommitted.delete();
        uncommitted_words = 0;
        if (current_index > 0) begin
            state[current_id] = new_state;
            if (new_state == ABANDONED) lost_in_flight++; else frames_discarded++;
        end else begin
            state[current_id] = UNUSED;
            next_id = current_id;
        end
    endtask

    always @(posedge wr_clk) begin
        bit accepted;
        bit frame_done;
        accepted   = wr_valid && wr_ready;
        frame_done = 1'b0;

        check(!(wr_ready === 1'b1 && wr_in_reset !== 1'b0), "write port ready during restart");
        if (!wr_in_reset)
            check(wr_ready == (wr_free != 0), "wr_ready disagrees with wr_free");
        if (!wr_in_reset && !wr_ready)
            full_cycles++;

        if (wr_in_reset) begin
            if (!writer_saw_reset) begin
                wr_epoch++;
                drop_uncommitted(ABANDONED);
                start_frame(1'b1);
                commit_wait = -1;
            end
            writer_saw_reset = 1'b1;
            wr_valid         <= writer_running;
            wr_data          <= frame_word(current_id, 0, current_length);
            wr_discard       <= 1'b0;
            commit_alone     <= 1'b0;
            commit_with_last <= writer_running && current_length == 1;
        end else begin
            if (writer_saw_reset && writer_running) begin
                check(accepted, "write in the first cycle after a restart refused");
                first_cycle_frame[current_id] = 1'b1;
                first_writes++;
            end
            writer_saw_reset = 1'b0;

            if (accepted) begin
                current_index++;
                if (current_index == current_length) begin
                    uncommitted.push_back(current_id);
                    uncommitted_words += current_length;
                    frame_done = 1'b1;
                end
            end

            if (wr_discard) begin
                drop_uncommitted(DISCARDED);
                frame_done = 1'b1;
            end else if (wr_commit) begin
                foreach (uncommitted[i]) begin
                    state[uncommitted[i]]        = COMMITTED;
                    commit_epoch[uncommitted[i]] = wr_epoch;
                    frames_committed++;
                end
                uncommitted.delete();
                uncommitted_words = 0;
            end

            wr_discard       <= 1'b0;
            commit_alone     <= 1'b0;
            commit_with_last <= 1'b0;
            wr_valid         <= 1'b0;

            if (frame_done && !wr_discard) begin
                case (current_ending)
                    COMMIT_LATER:     commit_wait = random_below(4);
                    DISCARD_AT_END:   commit_wait = -2;
                    COMMIT_WITH_NEXT: if (!writer_running) commit_wait = 0;
                    default: ;
                endcase
            end
            if (frame_done && (writer_running || wr_discard))
                start_frame(1'b0);

            if (commit_wait >= 0) begin
                if (commit_wait == 0)
                    commit_alone <= 1'b1;
                commit_wait--;
            end else if (commit_wait == -2) begin
                wr_discard  <= 1'b1;
                commit_wait = -1;
            end else if (writer_running || (current_index > 0 && current_index < current_length)) begin
                if (current_ending == DISCARD_INSIDE && current_index == discard_index) begin
                    wr_discard <= 1'b1;
                    wr_valid   <= chance(50);
                end else begin
                    wr_valid <= chance(valid_percent);
                end
                wr_data          <= frame_word(current_id, current_index, current_length);
                commit_with_last <= current_ending == COMMIT_WITH_LAST && current_index == current_length - 1;
            end else if (uncommitted.size() != 0) begin
                commit_alone <= 1'b1;
            end else begin
                writer_idle = 1'b1;
            end
        end
    end

    // READER
    bit  reader_saw_reset = 1'b0;
    bit  assembling = 1'b0;
    int  read_id, read_index, read_length;
    int  last_delivered = 0;
    int  release_wait = -1;
    int  ready_percent = 70;
    bit  release_alone = 1'b0;
    bit  release_with_last = 1'b0;

    assign rd_release = release_alone
                        || (release_with_last && rd_valid && rd_ready && rd_data[19:10] == rd_data[9:0] - 10'd1);

    task automatic check_skipped(input int id);
        for (int skipped = last_delivered + 1; skipped < id; skipped++) begin
            case (state[skipped])
                DISCARDED, ABANDONED, LOST, UNUSED: ;
                COMMITTED: begin
                    check(commit_epoch[skipped] < wr_epoch, "committed frame lost without a restart");
                    state[skipped] = LOST;
                    lost_committed++;
                end
                default: check(1'b0, "frame skipped while it was being written");
            endcase
        end
    endtask

    task automatic read_word(input logic [WIDTH-1:0] data);
        int id, index, length;
        id     = int'(data[35:20]);
        index  = int'(data[19:10]);
        length = int'(data[9:0]);
        if (!assembling) begin
            check(index == 0, "frame delivered from the middle");
            check(id > last_delivered, "frame duplicated or reordered");
            check(state[id] == COMMITTED, "uncommitted frame visible to the reader");
            check_skipped(id);
            assembling  = 1'b1;
            read_id     = id;
            read_index  = 0;
            read_length = length;
        end else begin
            check(id == read_id && index == read_index && length == read_length, "frame interleaved or partial");
        end
        read_index++;
        if (read_index == read_length) begin
            state[read_id] = DELIVERED;
            frames_delivered++;
            last_delivered = read_id;
            assembling     = 1'b0;
            if (!release_with_last)
                release_wait = random_below(4);
        end
    endtask

    // A reader that keeps five committed words waiting for five open cycles must see a word.
    localparam int STREAM_WORDS = 5;

    int rd_stream_cycles = 0;
    int stream_checks    = 0;

    always @(posedge rd_clk) begin
        check(!(rd_valid === 1'b1 && rd_in_reset !== 1'b0), "read port valid during restart");
        if (rd_valid)
            check(rd_used != 0, "rd_used is zero with a word shown");
        if (rd_in_reset)
            check(rd_used == 0, "rd_used not zero during restart");

        rd_stream_cycles = !rd_in_reset && int'(rd_used) >= STREAM_WORDS ? rd_stream_cycles + 1 : 0;
        if (rd_stream_cycles >= STREAM_WORDS) begin
            check(rd_valid, "read port empty with five committed words waiting");
            stream_checks++;
        end

        release_alone <= 1'b0;
        if (rd_in_reset) begin
            if (!reader_saw_reset && assembling) begin
                state[read_id] = LOST;
                frames_cut++;
                assembling = 1'b0;
            end
            reader_saw_reset = 1'b1;
            release_wait     = -1;
            rd_ready <= 1'b1;
        end else begin
            if (reader_saw_reset)
                first_reads++;
            reader_saw_reset = 1'b0;
            if (rd_valid && rd_ready)
                read_word(rd_data);
            if (release_wait == 0)
                release_alone <= 1'b1;
            if (release_wait >= 0)
                release_wait--;
            rd_ready          <= chance(ready_percent);
            release_with_last <= chance(50);
        end
    end

    // RESTART MONITORS
    // A pointer may jump only while the side that reads it holds its port closed.
    logic [DEPTH_LOG2:0] commit_gray_last, release_gray_last;
    int rd_hold_needed = 0;
    int wr_hold_needed = 0;
    int wr_close_countdown = 0;
    int rd_close_countdown = 0;

    always @(negedge wr_clk) begin
        if (!$isunknown(dut.u_commit_cross.src_gray) && !$isunknown(commit_gray_last)
                && ones(64'(dut.u_commit_cross.src_gray ^ commit_gray_last)) > 1) begin
            check(rd_in_reset, "commit pointer jumped while the reader used it");
            rd_hold_needed = 4;
        end
        commit_gray_last = dut.u_commit_cross.src_gray;
    end

    always @(posedge wr_clk) begin
        if (wr_hold_needed > 0) begin
            check(wr_in_reset, "writer used the release pointer right after a jump");
            wr_hold_needed--;
        end
        if (wr_close_countdown > 0) begin
            if (wr_in_reset) begin
                wr_close_countdown = 0;
                check(1'b1, "");
            end else begin
                wr_close_countdown--;
                check(wr_close_countdown != 0, "writer still open four cycles after a reader reset");
            end
        end
    end

    always @(negedge rd_clk) begin
        if (!$isunknown(dut.u_release_cross.src_gray) && !$isunknown(release_gray_last)
                && ones(64'(dut.u_release_cross.src_gray ^ release_gray_last)) > 1) begin
            check(wr_in_reset, "release pointer jumped while the writer used it");
            wr_hold_needed = 4;
        end
        release_gray_last = dut.u_release_cross.src_gray;
    end

    always @(posedge rd_clk) begin
        if (rd_hold_needed > 0) begin
            check(rd_in_reset, "reader used the commit pointer right after a jump");
            rd_hold_needed--;
        end
        if (rd_close_countdown > 0) begin
            if (rd_in_reset) begin
                rd_close_countdown = 0;
                check(1'b1, "");
            end else begin
                rd_close_countdown--;
                check(rd_close_countdown != 0, "reader still open four cycles after a writer reset");
            end
        end
    end

    always @(posedge rd_rst) if (!wr_rst) wr_close_countdown = 5;
    always @(posedge wr_rst) if (!rd_rst) rd_close_countdown = 5;

    // FREE SPACE MONITOR
    // wr_free must never exceed the space the reader has really returned. Without a discard or a
    // restart it must also include every release the crossing showed two cycles before.
    localparam logic [DEPTH_LOG2:0] DEPTH_WORDS = (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2);

    logic [DEPTH_LOG2:0] release_seen_history [2];
    bit                  steady_history [2] = '{1'b0, 1'b0};

    always @(posedge wr_clk) begin
        logic [DEPTH_LOG2:0] real_free;
        logic [DEPTH_LOG2:0] lagging_free;
        real_free    = DEPTH_WORDS - (dut.wr_ptr - dut.rd_release_ptr);
        lagging_free = DEPTH_WORDS - (dut.wr_ptr - release_seen_history[1]);
        if (!wr_in_reset && !rd_in_reset)
            check(wr_free <= real_free, "wr_free above the real free space");
        if (!wr_in_reset && steady_history[0] && steady_history[1])
            check(wr_free >= lagging_free, "wr_free more than two cycles behind the release crossing");
        release_seen_history[1] = release_seen_history[0];
        release_seen_history[0] = dut.wr_release_seen;
        steady_history[1]       = steady_history[0];
        steady_history[0]       = !wr_in_reset && !wr_discard;
    end

    // POWER-UP
    // Both resets are high from time zero, with no edge. The ports must be closed before the
    // first clock edge all the same, and neither clock has one before 500 ps.
    initial begin
        #100;
        check(wr_in_reset === 1'b1 && wr_ready === 1'b0 && wr_free === '0, "write port open at power-up");
        check(rd_in_reset === 1'b1 && rd_valid === 1'b0, "read port open at power-up");
    end

    // RESETS
    task automatic pulse_reset(input bit write_side, input int delay_cycles);
        if (write_side) repeat (delay_cycles) @(posedge wr_clk);
        else            repeat (delay_cycles) @(posedge rd_clk);
        #(1 + random_below(wr_period_fs / 1000));
        if (write_side) begin
            wr_rst = 1'b1;
            wr_resets++;
            repeat (1 + random_below(20)) @(posedge wr_clk);
            #1 wr_rst = 1'b0;
        end else begin
            rd_rst = 1'b1;
            rd_resets++;
            repeat (1 + random_below(20)) @(posedge rd_clk);
            #1 rd_rst = 1'b0;
        end
    endtask

    bit resets_running = 1'b1;

    initial begin
        bit side;
        #300_000;
        @(posedge wr_clk) #1 wr_rst = 1'b0;
        @(posedge rd_clk) #1 rd_rst = 1'b0;
        while (resets_running) begin
            repeat (reset_interval / 2 + random_below(reset_interval)) @(posedge wr_clk);
            if (!resets_running)
                break;
            side = chance(50);
            if (chance(15)) begin
                paired_resets++;
                fork
                    pulse_reset(side, 0);
                    pulse_reset(!side, random_below(12));
                join
            end else begin
                pulse_reset(side, 0);
            end
        end
    end

    // LOAD PATTERN
    initial begin
        forever begin
            repeat (1_000 + random_below(3_000)) @(posedge wr_clk);
            valid_percent = random_below(3) == 0 ? 100 : 40 + random_below(60);
            ready_percent = random_below(4) == 0 ? 5 : random_below(3) == 0 ? 100 : 30 + random_below(70);
        end
    end

    // WATCHDOG
    bit drained = 1'b0;

    initial begin
        #1;
        wait (cycles > 0);
        repeat (cycles + 200_000) @(posedge wr_clk);
        if (!drained) begin
            check(1'b0, "drain did not finish");
            $display("writer: frame %0d word %0d of %0d, ending %0d, uncommitted %0d, wr_ready %b, wr_in_reset %b, rd_in_reset %b",
                     current_id, current_index, current_length, current_ending, uncommitted.size(), wr_ready, wr_in_reset, rd_in_reset);
            finish_test();
        end
    end

    // RUN AND DRAIN
    initial begin
        int stalled;
        int delivered_before;
        seed_from_plusargs();
        void'($value$plusargs("wr_period_fs=%d", wr_period_fs));
        void'($value$plusargs("rd_period_fs=%d", rd_period_fs));
        void'($value$plusargs("wr_ppm=%d", wr_ppm));
        void'($value$plusargs("rd_ppm=%d", rd_ppm));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("max_length=%d", max_length));
        void'($value$plusargs("reset_interval=%d", reset_interval));
        check(max_length <= (1 << DEPTH_LOG2) && max_length < 1024, "frame length does not fit the FIFO");
        start_frame(1'b1);

        repeat (cycles) @(posedge wr_clk);
        resets_running = 1'b0;
        wait (!wr_rst && !rd_rst);
        writer_running = 1'b0;
        wait (writer_idle);
        ready_percent = 100;
        stalled = 0;
        while (stalled < 400) begin
            delivered_before = frames_delivered;
            repeat (10) @(posedge rd_clk);
            ready_percent = 100;
            stalled = frames_delivered == delivered_before ? stalled + 10 : 0;
        end

        drained = 1'b1;
        for (int id = 1; id < next_id; id++) begin
            if (state[id] == COMMITTED) begin
                check(commit_epoch[id] < wr_epoch, "committed frame never delivered");
                lost_committed++;
            end
            if (first_cycle_frame[id])
                check(state[id] == DELIVERED || state[id] == LOST || state[id] == ABANDONED,
                      "first frame after a restart neither delivered nor lost to a later restart");
        end
        check(next_id < FRAMES - 1, "frame numbers wrapped");
        check(frames_delivered > 100, "too few frames delivered");
        check(wr_resets > 2 && rd_resets > 2, "too few resets");
        check(first_writes > 2 && first_reads > 2, "too few first-cycle accesses");
        check(stream_checks > 100, "too few cycles with five committed words waiting");

        $display("frames committed %0d, delivered %0d, discarded %0d", frames_committed, frames_delivered, frames_discarded);
        $display("resets: write side %0d, read side %0d, of them paired %0d", wr_resets, rd_resets, paired_resets);
        $display("lost to restarts: committed %0d (cut while read %0d), uncommitted in flight %0d",
                 lost_committed + frames_cut, frames_cut, lost_in_flight);
        $display("first-cycle writes %0d, first-cycle reads %0d, write-port full cycles %0d", first_writes, first_reads, full_cycles);
        $display("read cycles with five committed words waiting %0d", stream_checks);
        finish_test();
    end

endmodule
