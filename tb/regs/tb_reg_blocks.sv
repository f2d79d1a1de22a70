`timescale 1ns / 1ps
module tb_reg_blocks;

    localparam int LINKS = 3;

    localparam int RXC  = 0;
    localparam int Q    = 1;
    localparam int PIX  = 2;
    localparam int PCAM = 3;
    localparam int ETH  = 4;

    // CHECKS
    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 30)
                $display("FAIL at %0t: %s", $realtime, what);
        end
    endfunction

    // CLOCK AND RESET
    // Every block is single-domain, so one clock serves them all.
    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4 clk = ~clk;

    // LOCAL BUS
    logic [4:0]       valid = '0;
    logic             write = 1'b0;
    logic [7:0]       offset = '0;
    logic [31:0]      wdata = '0;
    logic [4:0][31:0] rdata;
    logic [4:0]       known;

    // UNIT COUNTERS
    // Free-running like the units' own, reset with the domain. step is added on every edge, and
    // the cases also load a count directly between edges.
    logic [7:0][31:0]            rx_count;
    logic [7:0][31:0]            rx_step = '0;
    logic [LINKS-1:0][4:0][31:0] q_count;
    logic [LINKS-1:0][4:0][31:0] q_step = '0;
    logic [31:0]                 parity_count;
    logic                        parity_step = 1'b0;
    logic [LINKS-1:0][7:0][31:0] pix_count;
    logic [LINKS-1:0][7:0][31:0] pix_step = '0;
    logic [LINKS-1:0][1:0][31:0] lost_count = '0;
    logic [LINKS-1:0][31:0]      abandoned_other = '0;    // second class, added to entry 3
    logic [13:0][31:0]           pcam_count;
    logic [13:0][31:0]           pcam_step = '0;
    logic [4:0][31:0]            eth_count;
    logic [4:0][31:0]            eth_step = '0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_count     <= '0;
            q_count      <= '0;
            parity_count <= '0;
            pix_count    <= '0;
            pcam_count   <= '0;
            eth_count    <= '0;
        end else begin
            for (int i = 0; i < 8; i++)
                rx_count[i] <= rx_count[i] + rx_step[i];
            for (int link = 0; link < LINKS; link++) begin
                for (int i = 0; i < 5; i++)
                    q_count[link][i] <= q_count[link][i] + q_step[link][i];
                for (int i = 0; i < 8; i++)
                    pix_count[link][i] <= pix_count[link][i] + pix_step[link][i];
            end
            parity_count <= parity_count + 32'(parity_step);
            for (int i = 0; i < 14; i++)
                pcam_count[i] <= pcam_count[i] + pcam_step[i];
            for (int i = 0; i < 5; i++)
                eth_count[i] <= eth_count[i] + eth_step[i];
        end
    end

    // BLOCKS
    logic [LINKS-1:0][1:0][31:0] abandoned;

    for (genvar link = 0; link < LINKS; link++) begin : g_abandoned
        assign abandoned[link] = {abandoned_other[link], pix_count[link][3]};
    end

    logic [2:0]                  express_pcp_min;
    logic [11:0]                 fifo_xoff_words, fifo_xon_words;
    logic [LINKS-1:0][12:0]      cells_used = {13'd300, 13'd200, 13'd100};
    logic [12:0]                 free_cells = 13'd7777;
    logic [LINKS-1:0][12:0]      link_limit_cells, xoff_cells, xon_cells;
    logic                        parity_event;
    logic [LINKS-1:0][1:0]       link_state = {2'd1, 2'd2, 2'd3};
    logic [LINKS-1:0][1:0]       link_epoch = {2'd3, 2'd0, 2'd2};
    logic [LINKS-1:0][6:0]       link_credits = {7'd5, 7'd72, 7'd41};
    logic [LINKS-1:0]            flush_toggle = '0;
    logic [LINKS-1:0]            flush_request, flush_event;
    logic [31:0]                 supervisor_rdata = '0;
    logic                        supervisor_known = 1'b0;
    logic [15:0]                 pause_quanta;

    reg_block_rxc u_rxc (
        .clk (clk), .rst (rst),
        .reg_valid (valid[RXC]), .reg_write (write), .reg_offset (offset), .reg_wdata (wdata),
        .reg_rdata (rdata[RXC]), .reg_known (known[RXC]),
        .counters (rx_count),
        .express_pcp_min (express_pcp_min), .fifo_xoff_words (fifo_xoff_words), .fifo_xon_words (fifo_xon_words)
    );

    reg_block_q #(.LINKS(LINKS)) u_q (
        .clk (clk), .rst (rst),
        .reg_valid (valid[Q]), .reg_write (write), .reg_offset (offset), .reg_wdata (wdata),
        .reg_rdata (rdata[Q]), .reg_known (known[Q]),
        .counters (q_count), .cells_used (cells_used), .free_cells (free_cells), .parity_errors (parity_count),
        .link_limit_cells (link_limit_cells), .xoff_cells (xoff_cells), .xon_cells (xon_cells),
        .parity_event (parity_event)
    );

    reg_block_pix #(.LINKS(LINKS)) u_pix (
        .clk (clk), .rst (rst),
        .reg_valid (valid[PIX]), .reg_write (write), .reg_offset (offset), .reg_wdata (wdata),
        .reg_rdata (rdata[PIX]), .reg_known (known[PIX]),
        .link_state (link_state), .link_epoch (link_epoch), .link_credits (link_credits),
        .counters (pix_count), .abandoned (abandoned), .lost_counters (lost_count), .flush_toggle (flush_toggle),
        .flush_request (flush_request), .flush_event (flush_event)
    );

    reg_block_pcam u_pcam (
        .clk (clk), .rst (rst),
        .reg_valid (valid[PCAM]), .reg_write (write), .reg_offset (offset), .reg_wdata (wdata),
        .reg_rdata (rdata[PCAM]), .reg_known (known[PCAM]),
        .counters (pcam_count)
    );

    reg_block_eth u_eth (
        .clk (clk), .rst (rst),
        .reg_valid (valid[ETH]), .reg_write (write), .reg_offset (offset), .reg_wdata (wdata),
        .reg_rdata (rdata[ETH]), .reg_known (known[ETH]),
        .supervisor_rdata (supervisor_rdata), .supervisor_known (supervisor_known),
        .transmit_counters (eth_count), .pause_quanta (pause_quanta)
    );

    // ACCESS
    // As reg_port_slave does it: valid for one cycle with the fields held after it, and the
    // answer taken in the cycle after valid. The clk_eth block takes the bus into flops and
    // registers its answer, so the router reads it three cycles after valid, and its counters
    // see a write one cycle after valid.
    function automatic int answer_lag(input int block);
        return block == ETH ? 3 : 1;
    endfunction

    function automatic int clear_lag(input int block);
        return block == ETH ? 1 : 0;
    endfunction

    task automatic access(input int block, input bit is_write, input logic [7:0] where, input logic [31:0] data,
                          output logic [31:0] value, output logic hit);
        @(negedge clk);
        valid[block] = 1'b1;
        write        = is_write;
        offset       = where;
        wdata        = data;
        @(negedge clk);
        valid = '0;
        repeat (answer_lag(block) - 1) @(negedge clk);
        value = rdata[block];
        hit   = known[block];
        repeat (3) @(negedge clk);
    endtask

    task automatic expect_read(input int block, input logic [7:0] where, input logic [31:0] expected,
                               input string name);
        logic [31:0] value;
        logic        hit;
        access(block, 1'b0, where, 32'h0, value, hit);
        check(hit && value === expected,
              $sformatf("%s (block %0d offset 0x%02x) read 0x%08x known %0b, expected 0x%08x", name, block, where,
                        value, hit, expected));
    endtask

    task automatic expect_unknown(input int block, input logic [7:0] where);
        logic [31:0] value;
        logic        hit;
        access(block, 1'b0, where, 32'h0, value, hit);
        check(!hit && value === 32'h0,
              $sformatf("block %0d offset 0x%02x read 0x%08x known %0b, expected unknown and zero", block, where,
                        value, hit));
    endtask

    task automatic write_register(input int block, input logic [7:0] where, input logic [31:0] data);
        logic [31:0] value;
        logic        hit;
        access(block, 1'b1, where, data, value, hit);
    endtask

    task automatic domain_reset();
        @(negedge clk);
        rst = 1'b1;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    // CASES
    task automatic case_defaults();
        domain_reset();
        expect_read(RXC, 8'h05, 32'h0000_0005, "RX_CONFIG");
        expect_read(RXC, 8'h06, 32'h0400_0600, "RX_FIFO_MARKS");
        check(express_pcp_min == 3'd5 && fifo_xoff_words == 12'd1024 && fifo_xon_words == 12'd1536,
              "rxc outputs at reset");
        for (int i = 0; i < 8; i++)
            expect_read(RXC, 8'h10 + 8'(i), 32'h0, "RX counter at reset");
        for (int link = 0; link < LINKS; link++) begin
            logic [7:0] base;
            base = 8'(link << 6);
            expect_read(Q, base | 8'h02, 32'd2048, "QUEUE_LIMIT");
            expect_read(Q, base | 8'h03, 32'd1920, "QUEUE_XOFF");
            expect_read(Q, base | 8'h04, 32'd1536, "QUEUE_XON");
            expect_read(Q, base | 8'h25, 32'(cells_used[link]), "cells in use");
            check(link_limit_cells[link] == 13'd2048 && xoff_cells[link] == 13'd1920 && xon_cells[link] == 13'd1536,
                  $sformatf("queue limits of link %0d at reset", link));
            expect_read(PIX, base | 8'h00, {17'd0, link_credits[link], 4'd0, link_epoch[link], link_state[link]},
                        "LINK_STATE");
            expect_read(PIX, base | 8'h01, 32'h0, "LINK_CONTROL");
        end
        expect_read(Q, 8'hD0, 32'd7777, "QM_FREE_CELLS");
        expect_read(Q, 8'hD1, 32'd0, "QM_PARITY_ERRORS");
        for (int link = 0; link < LINKS; link++) begin
            lost_count[link][0] = 32'(100 + 2 * link);
            lost_count[link][1] = 32'(101 + 2 * link);
        end
        for (int link = 0; link < LINKS; link++) begin
            expect_read(PIX, 8'(link << 6) | 8'h38, 32'(100 + 2 * link), "frames lost at a flush, class 0");
            expect_read(PIX, 8'(link << 6) | 8'h39, 32'(101 + 2 * link), "frames lost at a flush, class 1");
        end
        lost_count = '0;
        for (int link = 0; link < LINKS; link++) begin
            pix_count[link][3]    = 32'(1000 * link + 7);
            abandoned_other[link] = 32'(50 + link);
        end
        for (int link = 0; link < LINKS; link++)
            expect_read(PIX, 8'(link << 6) | 8'h33, 32'(1000 * link + 57 + link), "frames abandoned, both classes");
        abandoned_other = '0;
        for (int i = 8'h40; i <= 8'h4D; i++)
            expect_read(PCAM, 8'(i), 32'h0, "upstream counter at reset");
        for (int i = 8'h60; i <= 8'h64; i++)
            expect_read(ETH, 8'(i), 32'h0, "MAC transmit counter");
        expect_read(ETH, 8'h65, 32'h0000_FFFF, "PAUSE_QUANTA");
        check(pause_quanta == 16'hFFFF, "pause_quanta at reset");

        // offsets next to the map
        expect_unknown(RXC, 8'h04);
        expect_unknown(RXC, 8'h07);
        expect_unknown(RXC, 8'h18);
        expect_unknown(Q, 8'h05);
        expect_unknown(Q, 8'h26);
        expect_unknown(Q, 8'hD2);
        expect_unknown(Q, 8'hE0);
        expect_unknown(Q, 8'hC2);
        expect_unknown(PIX, 8'h02);
        expect_unknown(PIX, 8'h3A);
        expect_unknown(PIX, 8'hC0);
        expect_unknown(PCAM, 8'h3F);
        expect_unknown(PCAM, 8'h4E);
        expect_unknown(ETH, 8'h5F);
        expect_unknown(ETH, 8'h66);

        // the supervisor's answer passes through the clk_eth block
        supervisor_rdata = 32'h1234_5678;
        supervisor_known = 1'b1;
        expect_read(ETH, 8'h55, 32'h1234_5678, "supervisor answer");
        supervisor_rdata = '0;
        supervisor_known = 1'b0;
    endtask

    task automatic case_config();
        domain_reset();
        write_register(RXC, 8'h05, 32'hFFFF_FFF3);
        expect_read(RXC, 8'h05, 32'h0000_0003, "RX_CONFIG after write");
        write_register(RXC, 8'h06, 32'hF123_F456);
        expect_read(RXC, 8'h06, 32'h0123_0456, "RX_FIFO_MARKS after write");
        check(express_pcp_min == 3'd3 && fifo_xoff_words == 12'h123 && fifo_xon_words == 12'h456,
              $sformatf("rxc outputs after write: pcp %0d xoff %0d xon %0d", express_pcp_min, fifo_xoff_words,
                        fifo_xon_words));

        for (int link = 0; link < LINKS; link++) begin
            logic [7:0] base;
            base = 8'(link << 6);
            write_register(Q, base | 8'h02, 32'hFFFF_0000 | 32'(1000 + link));
            write_register(Q, base | 8'h03, 32'(900 + link));
            write_register(Q, base | 8'h04, 32'(800 + link));
        end
        for (int link = 0; link < LINKS; link++) begin
            logic [7:0] base;
            base = 8'(link << 6);
            expect_read(Q, base | 8'h02, 32'(1000 + link), "QUEUE_LIMIT after write");
            expect_read(Q, base | 8'h03, 32'(900 + link), "QUEUE_XOFF after write");
            expect_read(Q, base | 8'h04, 32'(800 + link), "QUEUE_XON after write");
            check(link_limit_cells[link] == 13'(1000 + link) && xoff_cells[link] == 13'(900 + link)
                  && xon_cells[link] == 13'(800 + link), $sformatf("queue limits of link %0d after write", link));
        end

        // read-only registers ignore writes
        write_register(Q, 8'h25, 32'h0);
        expect_read(Q, 8'h25, 32'(cells_used[0]), "cells in use after a write");
        write_register(PIX, 8'h00, 32'hFFFF_FFFF);
        expect_read(PIX, 8'h00, {17'd0, link_credits[0], 4'd0, link_epoch[0], link_state[0]}, "LINK_STATE after write");

        write_register(ETH, 8'h65, 32'hABCD_0123);
        expect_read(ETH, 8'h65, 32'h0000_0123, "PAUSE_QUANTA after write");
        check(pause_quanta == 16'h0123, "pause_quanta after write");

        domain_reset();
        expect_read(ETH, 8'h65, 32'h0000_FFFF, "PAUSE_QUANTA after a second reset");
        expect_read(RXC, 8'h06, 32'h0400_0600, "RX_FIFO_MARKS after a second reset");
        expect_read(Q, 8'h82, 32'd2048, "QUEUE_LIMIT of link 2 after a second reset");
    endtask

    // Each counter is stepped by its own amount, cleared in the cycle of a count, and read.
    task automatic counter_round(input int block, input logic [7:0] where, input int link, input int index,
                                 input logic [31:0] start, input string name);
        // load the unit's counter, then read without a clear
        @(negedge clk);
        case (block)
            RXC:  rx_count[index] = start;
            Q:    if (link == 3) parity_count = start; else q_count[link][index] = start;
            PIX:  pix_count[link][index] = start;
            ETH:  eth_count[index] = start;
            default: pcam_count[index] = start;
        endcase
        expect_read(block, where, start, {name, " before its first clear"});

        // a count in the cycle of the clear is kept
        @(negedge clk);
        valid[block] = 1'b1;
        write        = 1'b1;
        offset       = where;
        wdata        = $urandom;
        if (clear_lag(block) > 0) begin
            @(negedge clk);
            valid = '0;
        end
        case (block)
            RXC:  rx_step[index] = 32'd1;
            Q:    if (link == 3) parity_step = 1'b1; else q_step[link][index] = 32'd1;
            PIX:  pix_step[link][index] = 32'd1;
            ETH:  eth_step[index] = 32'd1;
            default: pcam_step[index] = 32'd1;
        endcase
        @(negedge clk);
        valid   = '0;
        rx_step = '0;
        q_step  = '0;
        parity_step = 1'b0;
        pix_step = '0;
        pcam_step = '0;
        eth_step = '0;
        repeat (2) @(negedge clk);
        expect_read(block, where, 32'd1, {name, " after a clear with a count in its cycle"});

        // a count in the cycle before the clear is not
        @(negedge clk);
        if (clear_lag(block) > 0) begin
            valid[block] = 1'b1;
            write        = 1'b1;
            offset       = where;
        end
        case (block)
            RXC:  rx_step[index] = 32'd7;
            Q:    if (link == 3) parity_step = 1'b1; else q_step[link][index] = 32'd7;
            PIX:  pix_step[link][index] = 32'd7;
            ETH:  eth_step[index] = 32'd7;
            default: pcam_step[index] = 32'd7;
        endcase
        @(negedge clk);
        rx_step = '0;
        q_step  = '0;
        parity_step = 1'b0;
        pix_step = '0;
        pcam_step = '0;
        eth_step = '0;
        valid    = '0;
        if (clear_lag(block) == 0) begin
            valid[block] = 1'b1;
            write        = 1'b1;
            offset       = where;
            @(negedge clk);
            valid = '0;
        end
        repeat (2) @(negedge clk);
        expect_read(block, where, 32'd0, {name, " after a clear with a count in the cycle before"});

        // a clear near the wrap, then a large step
        @(negedge clk);
        case (block)
            RXC:  rx_count[index] = 32'hFFFF_FFF0;
            Q:    if (link == 3) parity_count = 32'hFFFF_FFF0; else q_count[link][index] = 32'hFFFF_FFF0;
            PIX:  pix_count[link][index] = 32'hFFFF_FFF0;
            ETH:  eth_count[index] = 32'hFFFF_FFF0;
            default: pcam_count[index] = 32'hFFFF_FFF0;
        endcase
        write_register(block, where, 32'h0);
        @(negedge clk);
        case (block)
            RXC:  rx_count[index] = 32'h0000_0123;
            Q:    if (link == 3) parity_count = 32'h0000_0123; else q_count[link][index] = 32'h0000_0123;
            PIX:  pix_count[link][index] = 32'h0000_0123;
            ETH:  eth_count[index] = 32'h0000_0123;
            default: pcam_count[index] = 32'h0000_0123;
        endcase
        expect_read(block, where, 32'h0000_0133, {name, " across the wrap"});
    endtask

    task automatic case_counters();
        domain_reset();
        for (int i = 0; i < 8; i++)
            counter_round(RXC, 8'h10 + 8'(i), 0, i, 32'h0100_0000 + 32'(i), $sformatf("RX counter 0x%02x", 8'h10 + i));
        for (int link = 0; link < LINKS; link++)
            for (int i = 0; i < 5; i++)
                counter_round(Q, 8'(link << 6) | (8'h20 + 8'(i)), link, i, 32'h0200_0000 + 32'(16 * link + i),
                              $sformatf("queue counter 0x%02x of link %0d", 8'h20 + i, link));
        counter_round(Q, 8'hD1, 3, 0, 32'h0300_0000, "QM_PARITY_ERRORS");
        for (int link = 0; link < LINKS; link++)
            for (int i = 0; i < 8; i++)
                counter_round(PIX, 8'(link << 6) | (8'h30 + 8'(i)), link, i, 32'h0400_0000 + 32'(16 * link + i),
                              $sformatf("downstream counter 0x%02x of link %0d", 8'h30 + i, link));
        for (int i = 0; i < 14; i++)
            counter_round(PCAM, 8'h40 + 8'(i), 0, i, 32'h0500_0000 + 32'(i), $sformatf("upstream counter 0x%02x", 8'h40 + i));
        for (int i = 0; i < 5; i++)
            counter_round(ETH, 8'h60 + 8'(i), 0, i, 32'h0600_0000 + 32'(i), $sformatf("MAC transmit counter 0x%02x", 8'h60 + i));

        // a clear of one counter leaves the others alone
        @(negedge clk);
        rx_count[4] = 32'd60;
        write_register(RXC, 8'h14, 32'h0);
        @(negedge clk);
        rx_count[3] = 32'd80;
        rx_count[4] = 32'd70;
        write_register(RXC, 8'h13, 32'h0);
        expect_read(RXC, 8'h14, 32'd10, "RX counter 0x14 after a clear of 0x13");

        // a domain reset forgets the baselines along with the unit's counts
        domain_reset();
        @(negedge clk);
        rx_step[2] = 32'd3;
        q_step[1][0] = 32'd4;
        pix_step[2][7] = 32'd5;
        pcam_step[3] = 32'd6;
        @(negedge clk);
        rx_step = '0;
        q_step = '0;
        pix_step = '0;
        pcam_step = '0;
        eth_step = '0;
        expect_read(RXC, 8'h12, 32'd3, "RX counter after a domain reset");
        expect_read(Q, 8'h60, 32'd4, "queue counter after a domain reset");
        expect_read(PIX, 8'hB7, 32'd5, "downstream counter after a domain reset");
        expect_read(PCAM, 8'h43, 32'd6, "upstream counter after a domain reset");
    endtask

    task automatic case_link();
        int pulses [LINKS];
        domain_reset();
        for (int link = 0; link < LINKS; link++) begin
            for (int i = 0; i < LINKS; i++) pulses[i] = 0;
            fork
                begin
                    write_register(PIX, 8'(link << 6) | 8'h01, 32'h0000_0001);
                    write_register(PIX, 8'(link << 6) | 8'h01, 32'hFFFF_FFFE);
                    write_register(PIX, 8'(link << 6) | 8'h00, 32'h0000_0001);
                end
                repeat (40) begin
                    @(negedge clk);
                    #2;
                    for (int i = 0; i < LINKS; i++) pulses[i] += int'(flush_request[i]);
                end
            join
            for (int i = 0; i < LINKS; i++)
                check(pulses[i] == (i == link ? 1 : 0),
                      $sformatf("LINK_CONTROL of link %0d: %0d flush cycles on link %0d", link, pulses[i], i));
            expect_read(PIX, 8'(link << 6) | 8'h01, 32'h0, "LINK_CONTROL reads zero after a flush");
        end
    endtask

    task automatic case_events();
        int flush_pulses [LINKS];
        int parity_pulses;
        domain_reset();
        for (int i = 0; i < LINKS; i++) flush_pulses[i] = 0;
        parity_pulses = 0;
        fork
            begin
                @(negedge clk); flush_toggle[1] = 1'b1;
                repeat (3) @(negedge clk); flush_toggle[1] = 1'b0;
                @(negedge clk); flush_toggle[2] = 1'b1;
                @(negedge clk); parity_step = 1'b1;
                @(negedge clk); parity_step = 1'b0;
                repeat (3) @(negedge clk); parity_step = 1'b1;
                repeat (2) @(negedge clk); parity_step = 1'b0;
            end
            repeat (30) begin
                @(negedge clk);
                #2;
                for (int i = 0; i < LINKS; i++) flush_pulses[i] += int'(flush_event[i]);
                parity_pulses += int'(parity_event);
            end
        join
        check(flush_pulses[0] == 0 && flush_pulses[1] == 2 && flush_pulses[2] == 1,
              $sformatf("flush events %0d %0d %0d, expected 0 2 1", flush_pulses[0], flush_pulses[1], flush_pulses[2]));
        check(parity_pulses == 3, $sformatf("%0d parity events for 3 steps", parity_pulses));
    endtask

    // SEQUENCE
    initial begin
        string cases;
        $timeformat(-9, 0, " ns", 0);
        if (!$value$plusargs("cases=%s", cases))
            cases = "defaults,config,counters,link,events";
        repeat (3) @(negedge clk);
        rst = 1'b0;
        for (int start = 0; start < cases.len(); ) begin
            int stop;
            string name;
            stop = start;
            while (stop < cases.len() && cases[stop] != ",") stop++;
            name = cases.substr(start, stop - 1);
            start = stop + 1;
            $display("case %s", name);
            case (name)
                "defaults": case_defaults();
                "config":   case_config();
                "counters": case_counters();
                "link":     case_link();
                "events":   case_events();
                default:    check(1'b0, {"unknown case ", name});
            endcase
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed > 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
