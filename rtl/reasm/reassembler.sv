// Upstream reassembler of one link, rebuilding frames per class into the MAC transmit FIFOs.
module reassembler #(
    parameter int CLASSES     = 2,
    parameter int WINDOW      = 72,
    parameter int COUNT_WIDTH = 32
) (
    input  logic                                  pclk_cam,
    input  logic                                  rst_pcam,
    input  logic [1:0]                            link_epoch,
    input  logic                                  new_epoch,
    input  logic                                  link_up,

    input  logic                                  frag_start,
    input  logic                                  frag_current,
    input  logic [1:0]                            frag_epoch,
    input  logic [1:0]                            frag_class,
    input  logic                                  frag_sof,
    input  logic                                  frag_eof,
    input  logic [7:0]                            frag_seq,
    input  logic [7:0]                            frag_frame,
    input  logic [6:0]                            frag_length,
    input  logic                                  frag_word_valid,
    input  logic [11:0]                           frag_word,
    input  logic                                  frag_end,
    input  logic                                  frag_cut,

    input  logic                                  probe_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]                           probe_frames,      // bits 7:0 only with three classes
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [1:0]                            up_epoch,
    output logic [CLASSES-1:0][7:0]               up_retired,
    output logic [15:0]                           up_held_count,
    output logic [6:0]                            up_grant,
    output logic [CLASSES-1:0][7:0]               up_seen,
    output logic                                  up_seen_known,

    output logic [CLASSES-1:0][COUNT_WIDTH-1:0]   frames_delivered,
    output logic [COUNT_WIDTH-1:0]                dropped_fcs,
    output logic [COUNT_WIDTH-1:0]                dropped_sequence,
    output logic [COUNT_WIDTH-1:0]                dropped_missing,
    output logic [COUNT_WIDTH-1:0]                dropped_flush,
    output logic [COUNT_WIDTH-1:0]                dropped_length,
    output logic [COUNT_WIDTH-1:0]                dropped_overrun,
    output logic [COUNT_WIDTH-1:0]                dropped_reset,
    output logic [COUNT_WIDTH-1:0]                held_returned,

    input  logic                                  clk_eth,
    input  logic                                  rst_eth,
    output logic [CLASSES-1:0]                    tx_valid,
    output logic [CLASSES-1:0][35:0]              tx_data,
    input  logic [CLASSES-1:0]                    tx_ready,
    input  logic [CLASSES-1:0]                    tx_release,
    output logic [CLASSES-1:0]                    tx_in_reset
);

    localparam int          MAX_FRAME_BYTES = 1536;
    localparam int          QUEUE_LOG2      = 7;       // 128 retire entries per class

    // Frame numbers compare modulo 256.
    function automatic logic at_or_after(input logic [7:0] a, input logic [7:0] b);
        return 8'(a - b) < 8'd128;
    endfunction

    // EPOCH AND LINK INPUTS
    // The inputs pass the same first register as in the separator and one more, so an epoch
    // change is applied in the same cycle as the fragment outputs that the separator derived
    // from it. The first cycle after reset only loads the epoch, because the unit did not see
    // that epoch begin.
    logic [1:0] epoch_seen, epoch_now;
    logic       epoch_change, epoch_event;
    logic       link_seen, link_ok;
    logic       primed;
    logic       begin_seen;                            // an epoch began since the reset
    logic [1:0] epoch_ended;                           // epoch_now of the cycle before

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            epoch_seen   <= '0;
            epoch_change <= 1'b0;
            link_seen    <= 1'b0;
            primed       <= 1'b0;
            epoch_now    <= '0;
            epoch_event  <= 1'b0;
            link_ok      <= 1'b0;
            epoch_ended  <= '0;
        end else begin
            epoch_seen   <= link_epoch;
            epoch_change <= primed && (new_epoch || link_epoch != epoch_seen);
            link_seen    <= link_up;
            primed       <= 1'b1;
            epoch_now    <= epoch_seen;
            epoch_event  <= epoch_change;
            link_ok      <= link_seen;
            epoch_ended  <= epoch_now;
        end
    end

    logic flush_now;

    assign flush_now = epoch_event || !link_ok;

    // CLASS FIFO PORTS
    logic [CLASSES-1:0]            wr_valid, wr_ready, wr_commit, wr_discard, wr_in_reset;
    logic [CLASSES-1:0][35:0]      wr_data;

    for (genvar c = 0; c < CLASSES; c++) begin : g_fifo
        /* verilator lint_off PINCONNECTEMPTY */
        cdc_frame_fifo #(.WIDTH(36), .DEPTH_LOG2(11)) u_fifo (
            .wr_clk      (pclk_cam),
            .wr_rst      (rst_pcam),
            .wr_valid    (wr_valid[c]),
            .wr_data     (wr_data[c]),
            .wr_ready    (wr_ready[c]),
            .wr_commit   (wr_commit[c]),
            .wr_discard  (wr_discard[c]),
            .wr_in_reset (wr_in_reset[c]),
            .wr_free     (),
            .rd_clk      (clk_eth),
            .rd_rst      (rst_eth),
            .rd_valid    (tx_valid[c]),
            .rd_data     (tx_data[c]),
            .rd_ready    (tx_ready[c]),
            .rd_release  (tx_release[c]),
            .rd_in_reset (tx_in_reset[c]),
            .rd_used     ()
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    // ACTIVE FRAGMENT
    // One fragment is open at a time, so one byte unpacker serves every class and the class registers
    // are selected by act_class.
    logic       act_alive;                             // payload goes into the partial frame
    logic [1:0] act_class;
    logic       act_eof;
    logic       act_phase;                             // odd payload word, two bytes
    logic [6:0] act_left;                              // payload bytes still to come
    logic [3:0] act_nibble;
    logic       act_stale;                             // data of another epoch, counted at its end
    logic [7:0] act_frame;

    // Class arrays have four slots, so that act_class selects without a range check.
    logic [CLASSES-1:0]  class_accept;
    logic [3:0]          class_kill;
    logic [3:0][31:0]    class_crc, class_pack;
    logic [3:0][2:0]     class_pack_count;
    logic [3:0][7:0]     class_foreign;

    for (genvar c = CLASSES; c < 4; c++) begin : g_no_class
        assign class_kill[c]       = 1'b0;
        assign class_crc[c]        = '0;
        assign class_pack[c]       = '0;
        assign class_pack_count[c] = '0;
        assign class_foreign[c]    = '0;
    end

    logic [31:0] sel_crc, sel_pack;
    logic [2:0]  sel_count;
    logic [7:0]  sel_foreign;
    logic        sel_kill;

    assign sel_crc     = class_crc[act_class];
    assign sel_pack    = class_pack[act_class];
    assign sel_count   = class_pack_count[act_class];
    assign sel_foreign = class_foreign[act_class];
    assign sel_kill    = class_kill[act_class];

    // BYTE UNPACKING
    logic        two_bytes;
    logic [7:0]  byte_first, byte_second;
    logic [31:0] crc_one, crc_two, crc_next;
    logic        word_write;
    logic [31:0] word_data;
    logic [31:0] pack_next;
    logic [2:0]  pack_count_next;
    logic [31:0] pack_insert;
    logic [31:0] pack_placed;

    assign two_bytes   = act_phase && act_left >= 7'd2;
    assign byte_first  = act_phase ? {act_nibble, frag_word[11:8]} : frag_word[11:4];
    assign byte_second = frag_word[7:0];
    assign crc_one     = mac_crc_pkg::crc32_byte(sel_crc, byte_first);
    assign crc_two     = mac_crc_pkg::crc32_byte(crc_one, byte_second);
    assign crc_next    = two_bytes ? crc_two : crc_one;

    // A full word is written only when the byte after it arrives, so the last word of a frame
    // is still held when its eof is seen.
    assign word_write  = sel_count == 3'd4 || (sel_count == 3'd3 && two_bytes);
    assign word_data   = sel_count == 3'd4 ? sel_pack : {sel_pack[31:8], byte_first};
    assign pack_insert = {byte_first, two_bytes ? byte_second : 8'd0, 16'd0};
    assign pack_placed = sel_pack | (pack_insert >> {sel_count[1:0], 3'd0});

    always_comb begin
        if (sel_count == 3'd4) begin
            pack_next       = pack_insert;
            pack_count_next = two_bytes ? 3'd2 : 3'd1;
        end else if (sel_count == 3'd3 && two_bytes) begin
            pack_next       = {byte_second, 24'd0};
            pack_count_next = 3'd1;
        end else begin
            pack_next       = pack_placed;
            pack_count_next = sel_count + (two_bytes ? 3'd2 : 3'd1);
        end
    end

    logic class_known, stale_end;
    logic       act_sender_counts;
    logic [7:0] class_seen_next;

    assign class_known = int'(frag_class) < CLASSES;
    assign stale_end   = frag_end && act_stale && act_frame != sel_foreign && !act_sender_counts;

    // A frame of the epoch just before this one whose number is after the last frame seen in
    // that epoch is counted by its sender as lost at the flush, so it is not counted here too.
    // After a reset up_seen is 255, so every such frame is left to the sender until the next
    // epoch change, as the controller names 255 for that epoch.

    always_comb begin
        class_seen_next = 8'd0;
        for (int c = 0; c < CLASSES; c++)
            if (frag_class == 2'(c))
                class_seen_next = up_seen[c] + 8'd1;
    end

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam)
            act_sender_counts <= 1'b0;
        else if (frag_start)
            act_sender_counts <= frag_epoch == epoch_now - 2'd1 && class_known
                                 && at_or_after(frag_frame, class_seen_next);
    end

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            act_alive  <= 1'b0;
            act_class  <= '0;
            act_eof    <= 1'b0;
            act_phase  <= 1'b0;
            act_left   <= '0;
            act_nibble <= '0;
            act_stale  <= 1'b0;
            act_frame  <= '0;
        end else if (frag_start) begin
            act_alive  <= |class_accept;
            act_class  <= frag_class;
            act_eof    <= frag_eof;
            act_phase  <= 1'b0;
            act_left   <= frag_length;
            act_stale  <= !frag_current && class_known;
            act_frame  <= frag_frame;
        end else begin
            if (frag_word_valid) begin
                act_phase  <= !act_phase;
                act_left   <= act_left - (two_bytes ? 7'd2 : 7'd1);
                act_nibble <= frag_word[3:0];
            end
            if (frag_end || frag_cut) begin
                act_alive <= 1'b0;
                act_stale <= 1'b0;
            end
            if (sel_kill)
                act_alive <= 1'b0;
        end
    end

    // CREDITS IN USE
    // The sum is registered, so it trails by a cycle. Between two headers of one class there
    // are at least four cycles, so only releases are missing from it, and the check is stricter.
    logic [CLASSES-1:0][7:0] class_used;
    logic [CLASSES-1:0][7:0] class_held_credits;
    logic [8:0]              used_credits;
    logic [8:0]              used_sum;
    logic [7:0]              held_sum;

    always_comb begin
        used_sum = '0;
        held_sum = '0;
        for (int c = 0; c < CLASSES; c++) begin
            used_sum = used_sum + 9'(class_used[c]);
            held_sum = held_sum + class_held_credits[c];
        end
    end

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam)
            used_credits <= '0;
        else
            used_credits <= used_sum;
    end

    // RETIRE QUEUE MEMORY
    // Entry: frame number and credits. The class is the top of the address.
    localparam int ENTRY_BITS = 8 + 5;

    (* ram_style = "block" *)
    logic [ENTRY_BITS-1:0] queue_memory [4 << QUEUE_LOG2];
    logic [ENTRY_BITS-1:0] queue_read;
    logic                  queue_write;
    logic [QUEUE_LOG2+1:0] queue_write_address;
    logic [ENTRY_BITS-1:0] queue_write_data;
    logic                  queue_fetch;
    logic [QUEUE_LOG2+1:0] queue_fetch_address;
    logic [1:0]            queue_fetch_class;

    logic [CLASSES-1:0]                 class_push;
    logic [CLASSES-1:0][ENTRY_BITS-1:0] class_entry;
    logic [CLASSES-1:0]                 class_wants_fetch;
    logic [CLASSES-1:0][QUEUE_LOG2-1:0] class_head;
    logic [CLASSES-1:0][QUEUE_LOG2-1:0] class_tail;

    always_comb begin
        queue_write         = 1'b0;
        queue_write_address = '0;
        queue_write_data    = '0;
        for (int c = 0; c < CLASSES; c++) begin
            if (class_push[c]) begin
                queue_write         = 1'b1;
                queue_write_address = {2'(c), class_tail[c]};
                queue_write_data    = class_entry[c];
            end
        end
    end

    // The lowest class that needs its head entry reads first. A read takes two cycles.
    always_comb begin
        queue_fetch         = 1'b0;
        queue_fetch_class   = '0;
        queue_fetch_address = '0;
        for (int c = CLASSES - 1; c >= 0; c--) begin
            if (class_wants_fetch[c]) begin
                queue_fetch         = 1'b1;
                queue_fetch_class   = 2'(c);
                queue_fetch_address = {2'(c), class_head[c]};
            end
        end
    end

    always_ff @(posedge pclk_cam) begin
        if (queue_write)
            queue_memory[queue_write_address] <= queue_write_data;
        if (queue_fetch)
            queue_read <= queue_memory[queue_fetch_address];
    end

    // COUNTER EVENTS
    logic [CLASSES-1:0]      class_fcs, class_length, class_overrun, class_flush;
    logic [CLASSES-1:0][2:0] class_sequence;
    logic [CLASSES-1:0][8:0] class_missing;
    logic [CLASSES-1:0][8:0] class_reset;
    logic [CLASSES-1:0][8:0] class_held_returned;
    logic [CLASSES-1:0][7:0] class_return;             // held credits that left the buffer

    logic [1:0]  events_fcs, events_length, events_overrun;
    logic [2:0]  events_flush;
    logic [3:0]  events_sequence;
    logic [10:0] events_missing, events_reset, events_held;
    logic [9:0]  return_sum;

    always_comb begin
        events_fcs      = '0;
        events_length   = '0;
        events_overrun  = '0;
        events_flush    = 3'(stale_end);
        events_sequence = '0;
        events_missing  = '0;
        events_reset    = '0;
        events_held     = '0;
        return_sum      = '0;
        for (int c = 0; c < CLASSES; c++) begin
            events_fcs      = events_fcs + 2'(class_fcs[c]);
            events_length   = events_length + 2'(class_length[c]);
            events_overrun  = events_overrun + 2'(class_overrun[c]);
            events_flush    = events_flush + 3'(class_flush[c]);
            events_sequence = events_sequence + 4'(class_sequence[c]);
            events_missing  = events_missing + 11'(class_missing[c]);
            events_reset    = events_reset + 11'(class_reset[c]);
            events_held     = events_held + 11'(class_held_returned[c]);
            return_sum      = return_sum + 10'(class_return[c]);
        end
    end

    // PER CLASS
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
        logic        restart;
        logic [7:0]  named;

        assign restart = wr_in_reset[c];
        assign named   = probe_frames[23 - 8 * c -: 8];

        // partial frame and sequence state
        logic        partial;
        logic [7:0]  partial_number;
        logic [10:0] frame_bytes;
        logic [4:0]  allocated;
        logic [7:0]  next_seq, next_frame, done_through, foreign_last;
        logic [7:0]  seen_next;

        assign seen_next = next_frame - 8'd1;

        // The request names the last frame seen in the epoch before the new one. An epoch can
        // end into another that is not its successor (the reset value after a clk_pix reset,
        // then the one learnt), so the number is kept per epoch value and not only for the last.
        // After a reset every entry is 255, because the unit counted nothing of those epochs
        // since. Frames of other epochs that it counts as stale are of an epoch it names no more.
        logic [3:0][7:0] seen_table;
        logic [7:0]      seen_named;

        assign seen_named = epoch_ended == epoch_now - 2'd1 ? seen_next : seen_table[epoch_now - 2'd1];

        logic [31:0] crc;
        logic [31:0] pack;
        logic [2:0]  pack_count;
        logic        finish;

        // retire queue state
        logic [QUEUE_LOG2:0]   entries, held_entries;
        logic [QUEUE_LOG2-1:0] head, tail;
        logic                  head_valid;
        logic [4:0]            head_credits;
        logic [7:0]            waiting_credits, held_credits;
        logic                  oldest_known;
        logic [7:0]            oldest_number;

        assign class_crc[c]          = crc;
        assign class_pack[c]         = pack;
        assign class_pack_count[c]   = pack_count;
        assign class_foreign[c]      = foreign_last;
        assign class_tail[c]         = tail;
        assign class_head[c]         = head;
        assign class_used[c]         = 8'(allocated) + waiting_credits + held_credits;
        assign class_held_credits[c] = held_credits;

        // DROPS OUTSIDE THE HEADER
        logic live, active, kill_reset, kill_flush, kill_cut, word, write, kill_write;

        assign live       = partial && !restart && !flush_now;
        assign active     = act_alive && act_class == 2'(c);
        assign kill_reset = partial && restart;
        assign kill_flush = partial && !restart && flush_now;
        assign kill_cut   = frag_cut && active && live;
        assign word       = frag_word_valid && active && live;
        assign write      = word && word_write;
        assign kill_write = write && !wr_ready[c];

        // FRAME RULES AT A HEADER
        logic       header;
        logic [7:0] seq_base, frame_base, ahead;
        logic       in_order, same_frame, later_frame;
        logic       drop_same, drop_other, drop_start, begin_frame, continue_frame, take;
        logic [10:0] bytes_total;
        logic [4:0]  allocated_new;
        logic [9:0]  used_after;
        logic        length_drop, overrun_drop, reset_drop, accept;

        assign header         = frag_start && frag_current && frag_class == 2'(c);
        assign seq_base       = epoch_event ? 8'd0 : next_seq;
        assign frame_base     = epoch_event ? 8'd0 : next_frame;
        assign ahead          = frag_frame - frame_base;
        assign in_order       = frag_seq == seq_base;
        assign same_frame     = live && frag_frame == partial_number;
        assign later_frame    = !same_frame && !ahead[7];
        assign drop_same      = header && same_frame && (!in_order || frag_sof);
        assign drop_other     = header && live && !same_frame;
        assign drop_start     = header && later_frame && !frag_sof;
        assign begin_frame    = header && later_frame && frag_sof;
        assign continue_frame = header && same_frame && in_order && !frag_sof;
        assign take           = begin_frame || continue_frame;
        assign bytes_total    = (begin_frame ? 11'd0 : frame_bytes) + 11'(frag_length);
        assign allocated_new  = 5'((bytes_total + 11'd63) >> 6);
        assign used_after     = 10'(used_credits) + 10'(allocated_new) - 10'(allocated);
        assign length_drop    = take && bytes_total > 11'(MAX_FRAME_BYTES);
        assign overrun_drop   = take && !length_drop && used_after > 10'(WINDOW);
        assign reset_drop     = take && !length_drop && !overrun_drop && restart;
        assign accept         = take && !length_drop && !overrun_drop && !restart;

        assign class_accept[c] = accept;

        // PROBE
        logic [7:0] probe_ahead;
        logic       probe_drop, probe_missing;

        assign probe_ahead   = named - frame_base;
        assign probe_drop    = probe_valid && live && at_or_after(named, partial_number);
        assign probe_missing = probe_valid && at_or_after(named, frame_base);

        // END OF FRAME
        logic fcs_good, finish_reset, finish_fcs, finish_full, commit;

        assign fcs_good     = crc == mac_crc_pkg::CRC_RESIDUE && frame_bytes >= 11'd5;
        assign finish_reset = finish && restart;
        assign finish_fcs   = finish && !restart && !fcs_good;
        assign finish_full  = finish && !restart && fcs_good && !wr_ready[c];
        assign commit       = finish && !restart && fcs_good && wr_ready[c];

        logic end_frame;

        assign end_frame = frag_end && active && live && !kill_write && act_eof;

        assign class_kill[c] = kill_reset || kill_flush || kill_cut || kill_write;

        // FIFO WRITE
        assign wr_valid[c]   = write || (finish && fcs_good && !restart);
        assign wr_data[c]    = finish ? {1'b1, 2'(pack_count - 3'd1), c[0], pack} : {4'b0000, word_data};
        assign wr_commit[c]  = commit;

        // The discard is registered to keep the frame rules out of the FIFO pointer path. It
        // lands a clock late, and the next frame of the class writes its first word no sooner
        // than three clocks after its header, so nothing of that frame is discarded with it.
        logic drop_any;

        assign drop_any = class_kill[c] || drop_same || drop_other || length_drop || overrun_drop
                          || probe_drop || finish_fcs || finish_full || finish_reset;

        always_ff @(posedge pclk_cam or posedge rst_pcam) begin
            if (rst_pcam)
                wr_discard[c] <= 1'b0;
            else
                wr_discard[c] <= drop_any;
        end

        // RELEASE COUNT
        // The count has no reset, so a clk_eth reset keeps every release made before it. The
        // release is sampled by a flop without reset first, so that the reset's asynchronous
        // assertion cannot tear the adder.
        logic       release_seen;
        logic [7:0] release_count, release_count_next, released_frames;

        initial begin
            release_seen  = 1'b0;
            release_count = '0;
        end

        assign release_count_next = release_count + 8'(release_seen);

        always_ff @(posedge clk_eth) begin
            release_seen  <= tx_release[c];
            release_count <= release_count_next;
        end

        cdc_gray_count #(.WIDTH(8)) u_release_cross (
            .src_clk   (clk_eth),
            .src_rst   (1'b0),
            .src_count (release_count_next),
            .dst_clk   (pclk_cam),
            .dst_rst   (rst_pcam),
            .dst_count (released_frames)
        );

        // RESTART ACCOUNTING
        // Waiting frames are split when wr_in_reset falls, because a release made just before a
        // clk_eth reset can still be crossing when it rises. The handshake outlasts the crossing.
        logic [7:0]            accounted, released_waiting, restart_sent;
        logic                  restart_seen, restart_end;
        logic [QUEUE_LOG2:0]   restart_waiting;

        assign released_waiting = released_frames - accounted;
        assign restart_end      = restart_seen && !restart;
        assign restart_sent     = released_waiting > 8'(restart_waiting) ? 8'(restart_waiting) : released_waiting;

        // QUEUE HEAD
        logic       reached, pop, pop_held, pop_current;
        logic [7:0] current_entries;
        logic       fetching;                          // head entry arrives from the memory

        assign reached         = released_waiting != '0;
        assign pop             = head_valid && reached && !restart;
        assign pop_held        = pop && held_entries != '0;
        assign pop_current     = pop && held_entries == '0;
        assign current_entries = 8'(entries - held_entries);

        assign class_wants_fetch[c] = !head_valid && !fetching && entries != '0 && !restart;
        assign class_push[c]        = commit;
        assign class_entry[c]       = {partial_number, allocated};

        always_ff @(posedge pclk_cam or posedge rst_pcam) begin
            if (rst_pcam) begin
                accounted       <= '0;
                restart_seen    <= 1'b1;
                restart_waiting <= '0;
            end else begin
                restart_seen <= restart;
                if (restart && !restart_seen)
                    restart_waiting <= entries;
                else if (restart_end)
                    restart_waiting <= '0;
                if (restart_end)
                    accounted <= released_frames;
                else
                    accounted <= accounted + 8'(pop);
            end
        end

        // COUNTS
        assign class_fcs[c]           = finish_fcs;
        assign class_length[c]        = length_drop;
        assign class_overrun[c]       = overrun_drop;
        assign class_flush[c]         = kill_flush;
        assign class_sequence[c]      = 3'(kill_cut) + 3'(drop_same) + 3'(drop_other) + 3'(drop_start)
                                        + 3'(probe_drop);
        assign class_missing[c]       = (header && later_frame ? 9'(ahead) : 9'd0)
                                        + (probe_missing ? 9'(probe_ahead) + 9'd1 : 9'd0);
        assign class_reset[c]         = 9'(kill_reset) + 9'(kill_write) + 9'(reset_drop) + 9'(finish_reset)
                                        + 9'(finish_full)
                                        + (restart_end ? 9'(restart_waiting) - 9'(restart_sent) : 9'd0);
        assign class_held_returned[c] = 9'(pop_held) + (restart ? 9'(held_entries) : 9'd0);
        assign class_return[c]        = epoch_event ? 8'd0
                                        : (restart ? held_credits : (pop_held ? 8'(head_credits) : 8'd0));

        // PARTIAL FRAME AND NUMBERS
        always_ff @(posedge pclk_cam or posedge rst_pcam) begin
            if (rst_pcam) begin
                partial        <= 1'b0;
                partial_number <= '0;
                frame_bytes    <= '0;
                allocated      <= '0;
                next_seq       <= '0;
                next_frame     <= '0;
                done_through   <= 8'd255;
                foreign_last   <= 8'd255;
                crc            <= mac_crc_pkg::CRC_INIT;
                pack           <= '0;
                pack_count     <= '0;
                finish         <= 1'b0;
            end else begin
                finish <= end_frame;

                // new epoch
                if (epoch_event) begin
                    next_seq     <= '0;
                    next_frame   <= '0;
                    done_through <= 8'd255;
                    foreign_last <= begin_seen ? seen_next : seen_named;
                end

                // drops outside the header
                if (class_kill[c]) begin
                    partial   <= 1'b0;
                    allocated <= '0;
                    if (!epoch_event)
                        done_through <= partial_number;
                end

                // header
                if (header) begin
                    next_seq <= frag_seq + 8'd1;
                    if (drop_same || drop_other) begin
                        partial      <= 1'b0;
                        allocated    <= '0;
                        done_through <= partial_number;
                    end
                    if (later_frame) begin
                        next_frame <= frag_frame + 8'd1;
                        if (ahead != '0)
                            done_through <= frag_frame - 8'd1;
                    end
                    if (drop_start || length_drop || overrun_drop || reset_drop) begin
                        partial      <= 1'b0;
                        allocated    <= '0;
                        done_through <= frag_frame;
                    end
                    if (accept) begin
                        partial        <= 1'b1;
                        partial_number <= frag_frame;
                        frame_bytes    <= bytes_total;
                        allocated      <= allocated_new;
                    end
                    if (begin_frame) begin
                        crc        <= mac_crc_pkg::CRC_INIT;
                        pack       <= '0;
                        pack_count <= '0;
                    end
                end

                // payload
                if (word && !kill_write) begin
                    crc        <= crc_next;
                    pack       <= pack_next;
                    pack_count <= pack_count_next;
                end
                if (end_frame)
                    partial <= 1'b0;

                // end of frame
                if (finish) begin
                    allocated <= '0;
                    if (!epoch_event)
                        done_through <= partial_number;
                end

                // probe
                if (probe_valid) begin
                    if (probe_drop) begin
                        partial      <= 1'b0;
                        allocated    <= '0;
                        done_through <= partial_number;
                    end
                    if (probe_missing) begin
                        next_frame   <= named + 8'd1;
                        done_through <= named;
                    end
                end

                // data of another epoch
                if (stale_end && act_class == 2'(c))
                    foreign_last <= act_frame;
            end
        end

        // RETIRE QUEUE
        // Held entries are always the oldest, because a new epoch marks every entry then waiting.
        // A count of them at the head of the queue is therefore enough.
        logic [QUEUE_LOG2:0] entries_next;

        assign entries_next = entries + (QUEUE_LOG2 + 1)'(commit) - (QUEUE_LOG2 + 1)'(pop);

        always_ff @(posedge pclk_cam or posedge rst_pcam) begin
            if (rst_pcam) begin
                entries         <= '0;
                held_entries    <= '0;
                head            <= '0;
                tail            <= '0;
                head_valid      <= 1'b0;
                head_credits    <= '0;
                fetching        <= 1'b0;
                waiting_credits <= '0;
                held_credits    <= '0;
                oldest_known    <= 1'b0;
                oldest_number   <= '0;
            end else if (restart) begin
                entries         <= '0;
                held_entries    <= '0;
                head            <= '0;
                tail            <= '0;
                head_valid      <= 1'b0;
                fetching        <= 1'b0;
                waiting_credits <= '0;
                held_credits    <= '0;
                oldest_known    <= 1'b0;
            end else begin
                entries  <= entries_next;
                head     <= head + QUEUE_LOG2'(pop);
                tail     <= tail + QUEUE_LOG2'(commit);
                fetching <= class_wants_fetch[c] && queue_fetch_class == 2'(c);

                if (pop)
                    head_valid <= 1'b0;
                else if (fetching) begin
                    head_valid    <= 1'b1;
                    head_credits  <= queue_read[4:0];
                end

                if (epoch_event) begin
                    held_entries    <= entries_next;
                    waiting_credits <= '0;
                    held_credits    <= held_credits + waiting_credits
                                       + (commit ? 8'(allocated) : 8'd0) - (pop ? 8'(head_credits) : 8'd0);
                    oldest_known    <= 1'b0;
                end else begin
                    held_entries    <= held_entries - (QUEUE_LOG2 + 1)'(pop_held);
                    waiting_credits <= waiting_credits + (commit ? 8'(allocated) : 8'd0)
                                       - (pop_current ? 8'(head_credits) : 8'd0);
                    held_credits    <= held_credits - (pop_held ? 8'(head_credits) : 8'd0);
                    if (commit && current_entries == 8'(pop_current)) begin
                        oldest_known  <= 1'b1;
                        oldest_number <= partial_number;
                    end else if (pop_current) begin
                        oldest_known <= 1'b0;
                    end else if (fetching && held_entries == '0) begin
                        oldest_known  <= 1'b1;
                        oldest_number <= queue_read[ENTRY_BITS-1 -: 8];
                    end
                end
            end
        end

        // PUBLISHED STATE
        // up_retired is the number before the oldest current-epoch entry, or the last number
        // handled when none waits. While the next entry is being read it keeps its value, which
        // is behind and therefore safe.
        always_ff @(posedge pclk_cam or posedge rst_pcam) begin
            if (rst_pcam) begin
                up_retired[c] <= 8'd255;
                up_seen[c]    <= 8'd255;
                seen_table    <= {4{8'd255}};
            end else begin
                if (current_entries == '0)
                    up_retired[c] <= done_through;
                else if (oldest_known)
                    up_retired[c] <= oldest_number - 8'd1;
                if (epoch_event) begin
                    up_seen[c]              <= seen_named;
                    seen_table[epoch_ended] <= seen_next;
                end
            end
        end

        reasm_counter #(.COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(8), .PENDING_WIDTH(16)) u_delivered (
            .clk    (pclk_cam),
            .rst    (rst_pcam),
            .events (restart_end ? restart_sent : 8'(pop)),
            .count  (frames_delivered[c])
        );
    end

    // HELD RETURN COUNT AND GRANT
    logic [15:0] held_return;
    logic        seen_known;

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            held_return <= '0;
            begin_seen  <= 1'b0;
            seen_known  <= 1'b0;
        end else begin
            if (epoch_event) begin
                held_return <= '0;
                begin_seen  <= 1'b1;
                seen_known  <= begin_seen;
            end else begin
                held_return <= held_return + 16'(return_sum);
            end
        end
    end

    // The grant is fixed one cycle after the epoch change, once the held credits include every
    // frame that was waiting, and the new epoch is published with it. A live grant would rise as
    // held frames leave, and the controller would then get their credits twice, once in the
    // grant and once in the held return count.
    logic [1:0] epoch_published;
    logic       grant_load;

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            epoch_published <= '0;
            grant_load      <= 1'b0;
            up_epoch        <= '0;
            up_held_count   <= '0;
            up_grant        <= 7'(WINDOW);
            up_seen_known   <= 1'b0;
        end else begin
            epoch_published <= epoch_now;
            grant_load      <= epoch_event;
            up_epoch        <= epoch_published;
            up_held_count   <= held_return;
            if (grant_load)
                up_grant <= 7'(8'(WINDOW) - held_sum);
            up_seen_known   <= seen_known;
        end
    end

    // COUNTERS
    reasm_counter #(.COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(2), .PENDING_WIDTH(2)) u_fcs (
        .clk(pclk_cam), .rst(rst_pcam), .events(events_fcs), .count(dropped_fcs));
    reasm_counter #(.COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(4), .PENDING_WIDTH(16)) u_sequence (
        .clk(pclk_cam), .rst(rst_pcam), .events(events_sequence), .count(dropped_sequence));
    reasm_counter #(.COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(11), .PENDING_WIDTH(16)) u_missing (
        .clk(pclk_cam), .rst(rst_pcam), .events(events_missing), .count(dropped_missing));
    reasm_counter #(.COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(3), .PENDING_WIDTH(16)) u_flush (
        .clk(pclk_cam), .rst(rst_pcam), .events(events_flush), .count(dropped_flush));
    reasm_counter #(.COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(2), .PENDING_WIDTH(2)) u_length (
        .clk(pclk_cam), .rst(rst_pcam), .events(events_length), .count(dropped_length));
    reasm_counter #(.COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(2), .PENDING_WIDTH(2)) u_overrun (
        .clk(pclk_cam), .rst(rst_pcam), .events(events_overrun), .count(dropped_overrun));
    reasm_counter #(.COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(11), .PENDING_WIDTH(16)) u_reset (
        .clk(pclk_cam), .rst(rst_pcam), .events(events_reset), .count(dropped_reset));
    reasm_counter #(.COUNT_WIDTH(COUNT_WIDTH), .STEP_WIDTH(11), .PENDING_WIDTH(16)) u_held (
        .clk(pclk_cam), .rst(rst_pcam), .events(events_held), .count(held_returned));

endmodule
