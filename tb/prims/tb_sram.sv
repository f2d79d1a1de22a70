`timescale 1ps/1ps
module tb_sram;

    `include "check.svh"

    localparam realtime PERIOD = 12000.0;  // 83.33 MHz
    localparam realtime LAUNCH = 1200.0;   // controller output time after the clock
    localparam realtime RELEASE = 800.0;   // DQ let go after the edge that takes the write data

    logic        clk = 1'b0;
    logic [19:0] address = '0;
    logic [3:0]  bytes_n = 4'hf;
    logic        ce_n = 1'b1;
    logic        we_n = 1'b1;
    logic        adv_ld = 1'b0;
    logic        oe_n = 1'b0;
    logic [35:0] dq_drive = '0;
    logic        dq_enable = 1'b0;
    wire  [35:0] dq;

    always #(PERIOD / 2) clk = ~clk;

    assign dq = dq_enable ? dq_drive : 36'bz;

    sram_1mx36 #(
        .CHECK_BUS(1'b1)
    ) sram (
        .CLK(clk), .A(address), .DQ(dq), .BW_N(bytes_n), .CE_N(ce_n), .WE_N(we_n),
        .ADV_LD(adv_ld), .OE_N(oe_n)
    );

    // DQ is driven only after the latest release of a read before it
    realtime DRIVE;

    initial DRIVE = sram.TKQHZ + 200.0;

    // SHADOW MEMORY
    // Every test address shares A[19:8], so a 256-word shadow covers them.
    localparam logic [11:0] PAGE = 12'h5A3;

    logic [35:0] shadow [0:255];
    bit          known [0:255];

    initial
        for (int index = 0; index < 256; index++)
            known[index] = 1'b0;

    // COMMAND PIPELINE
    // Arrays are indexed by the number of the edge that takes the command. Read data is checked
    // at the edge two later and write data is driven in the cycle before that edge.
    typedef enum int {NOP, READ, WRITE, BURST} kind_t;

    kind_t       kind_at [0:4095];
    logic [19:0] address_at [0:4095];
    logic [3:0]  bytes_at [0:4095];
    logic [35:0] data_at [0:4095];
    bit          expect_known_at [0:4095];
    int          edge_count = 0;

    kind_t       last_kind = NOP;
    logic [19:0] last_address = '0;

    int read_latency;
    int reads_checked = 0;
    int read_errors = 0;
    int early_errors = 0;

    function automatic logic [35:0] merge(input logic [35:0] old, input logic [35:0] data,
                                          input logic [3:0] mask_n);
        for (int byte_index = 0; byte_index < 4; byte_index++)
            if (!mask_n[byte_index])
                old[byte_index * 9 +: 9] = data[byte_index * 9 +: 9];
        return old;
    endfunction

    // Issue one command, driven LAUNCH after the next rising edge and taken at the edge after.
    task automatic issue(input kind_t kind, input logic [19:0] where, input logic [3:0] mask_n,
                         input logic [35:0] data);
        kind_t       effective;
        logic [19:0] target;
        int          taking;
        @(posedge clk);
        #(LAUNCH);
        if (kind == BURST) begin
            effective = last_kind;
            target = {last_address[19:2], last_address[1:0] + 2'd1};
            adv_ld = 1'b1;
            address = $urandom;
            ce_n = $urandom;
            we_n = $urandom;
        end else begin
            effective = kind;
            target = where;
            adv_ld = 1'b0;
            address = where;
            ce_n = (kind == NOP);
            we_n = (kind != WRITE);
        end
        bytes_n = mask_n;

        taking = edge_count;
        kind_at[taking] = effective;
        address_at[taking] = target;
        bytes_at[taking] = mask_n;
        data_at[taking] = data;
        if (effective == WRITE) begin
            shadow[target[7:0]] = merge(known[target[7:0]] ? shadow[target[7:0]] : 36'h0, data, mask_n);
            known[target[7:0]] = known[target[7:0]] || (mask_n == 4'h0);
        end else if (effective == READ) begin
            data_at[taking] = shadow[target[7:0]];
            expect_known_at[taking] = known[target[7:0]];
        end
        last_kind = effective;
        last_address = target;
    endtask

    // Count edges, drive write data and check read data.
    initial
        for (int index = 0; index < 4096; index++)
            kind_at[index] = NOP;

    always @(posedge clk) begin
        int source;
        source = edge_count - read_latency;
        if (source >= 0 && kind_at[source] == READ) begin
            reads_checked++;
            if (expect_known_at[source] && dq !== data_at[source]) begin
                read_errors++;
                $display("read %05h gave %09h, expected %09h", address_at[source], dq, data_at[source]);
            end
        end
        edge_count++;
    end

    always @(posedge clk) begin
        int source;
        #(RELEASE);
        dq_enable = 1'b0;
        #(DRIVE - RELEASE);
        source = edge_count - 2;
        if (source >= 0 && kind_at[source] == WRITE) begin
            dq_drive = data_at[source];
            dq_enable = 1'b1;
        end
    end

`ifndef VERILATOR
    // read data must not be valid before the clock-to-output time
    always @(posedge clk) begin
        int source;
        #(sram.TKQ - 100.0);
        source = edge_count - 2;
        if (source >= 0 && kind_at[source] == READ && dq === data_at[source]
            && expect_known_at[source] && !(source > 0 && kind_at[source - 1] == READ && address_at[source - 1] == address_at[source]))
            early_errors++;
    end
`endif

    task automatic idle(input int cycles);
        repeat (cycles) issue(NOP, '0, 4'hf, '0);
    endtask

    function automatic logic [19:0] test_address(input int low);
        return {PAGE, low[7:0]};
    endfunction

    function automatic logic [35:0] random_word();
        return {$urandom, $urandom} & 36'hF_FFFF_FFFF;
    endfunction

    int baseline;
    logic [35:0] dumped [0:3];

    initial begin
        read_latency = 2;
        void'($value$plusargs("read_latency=%d", read_latency));
        idle(4);

        // preload from +sram_load, then the model's own dump
        issue(READ, 20'd0, 4'hf, '0);
        idle(3);
        check(sram.memory[0] === 36'h123456789 && sram.memory[3] === 36'h456789ABC, "preload by +sram_load");
        sram.dump("sram_dump.hex");
        begin
            int file;
            int fields;
            string line;
            file = $fopen("sram_dump.hex", "r");
            fields = 0;
            while (fields < 2 && $fgets(line, file)) begin
                if (line.len() > 8 && line.substr(0, 1) != "//") begin
                    fields++;
                    if (fields == 2)
                        void'($sscanf(line, "%h", dumped[1]));
                end
            end
            $fclose(file);
        end
        check(dumped[1] === 36'h23456789A, "dump task writes the image");

        // never-written words start unknown in Icarus and as the address pattern in Verilator
`ifdef VERILATOR
        check(sram.memory[20'h5A3FF] === {4'hA, ~12'h3FF, 20'h5A3FF}, "Verilator start pattern");
`else
        check($isunknown(sram.memory[20'h5A3FF]), "Icarus starts unknown");
`endif

        // writes then reads at full rate
        for (int index = 0; index < 32; index++)
            issue(WRITE, test_address(index), 4'h0, random_word());
        for (int index = 0; index < 32; index++)
            issue(READ, test_address(index), 4'hf, '0);

        // reads and writes alternating with no idle cycle, some to the same word
        for (int index = 0; index < 64; index++) begin
            issue(WRITE, test_address(32 + index % 8), 4'h0, random_word());
            issue(READ, test_address(32 + (index + 7) % 8), 4'hf, '0);
        end
        for (int index = 0; index < 16; index++) begin
            issue(WRITE, test_address(48 + index), 4'h0, random_word());
            issue(READ, test_address(48 + index), 4'hf, '0);
        end

        // byte writes merge into the word
        for (int mask = 0; mask < 16; mask++) begin
            issue(WRITE, test_address(64 + mask), 4'h0, random_word());
            issue(WRITE, test_address(64 + mask), mask[3:0], random_word());
            issue(READ, test_address(64 + mask), 4'hf, '0);
        end

        // four-word bursts in linear order, wrapping in A[1:0]
        issue(WRITE, test_address(8'h82), 4'h0, random_word());
        repeat (3) issue(BURST, '0, 4'h0, random_word());
        issue(READ, test_address(8'h82), 4'hf, '0);
        repeat (3) issue(BURST, '0, 4'hf, '0);
        for (int index = 0; index < 4; index++)
            issue(READ, test_address(8'h80 + index), 4'hf, '0);

        // random full-rate traffic
        for (int index = 0; index < 400; index++) begin
            case ($urandom % 5)
                0: issue(NOP, '0, 4'hf, '0);
                1, 2: issue(WRITE, test_address($urandom % 256), $urandom, random_word());
                3: issue(READ, test_address($urandom % 256), 4'hf, '0);
                default: issue(BURST, '0, $urandom, random_word());
            endcase
        end
        idle(4);
        check(reads_checked > 200, $sformatf("%0d reads checked", reads_checked));
        check(read_errors == 0, $sformatf("read latency %0d: %0d read errors", read_latency, read_errors));
        check(early_errors == 0, $sformatf("%0d reads valid before the clock-to-output time", early_errors));
        check(sram.violations == 0, $sformatf("%0d timing violations in legal traffic", sram.violations));

        // OE_N raised half a cycle before the edge of a write-to-read turn keeps the drivers off,
        // and the word is valid only TOEV after OE_N falls
        begin
            logic [35:0] expected;
            bit          off_while_high;
            realtime     fall;
            expected = random_word();
            issue(WRITE, test_address(8'hC0), 4'h0, expected);
            issue(READ, test_address(8'hC0), 4'hf, '0);
            issue(NOP, '0, 4'hf, '0);
            #(PERIOD / 2.0 - LAUNCH);
            oe_n = 1'b1;
            @(posedge clk);
            #(sram.TKQLZ + 1000.0);
            off_while_high = !sram.enabled;
            #(PERIOD / 2.0 - sram.TKQLZ - 1000.0);
            oe_n = 1'b0;
            fall = $realtime;
            #(sram.TOELZ + 1.0);
            check(off_while_high && sram.enabled, "drivers off while OE_N is high, on after it falls");
            #(sram.TOEV - sram.TOELZ - 101.0);
            check(dq !== expected, "word not valid before TOEV after OE_N falls");
            #(200.0);
            check(dq === expected, "word valid after TOEV");
            idle(3);
        end
        check(sram.violations == 0, $sformatf("%0d timing violations with OE_N", sram.violations));

        // DQ driven while the SRAM drives a read is reported
        $display("tb_sram: bus contention is forced next");
        baseline = sram.violations;
        issue(READ, test_address(8'hC0), 4'hf, '0);
        @(posedge clk);
        @(posedge clk);
        #(sram.TKQ + 500.0);
        dq_drive = 36'h0_5555_5555;
        dq_enable = 1'b1;
        #(1000.0);
        dq_enable = 1'b0;
        idle(2);
        check(sram.violations > baseline, $sformatf("bus contention reported: %0d", sram.violations - baseline));

        // a late address and an early change are both reported, so two ERROR lines follow
        $display("tb_sram: two timing errors are forced next");
        baseline = sram.violations;
        @(posedge clk);
        #(PERIOD - 1000.0) address = address ^ 20'h1;
        @(posedge clk);
        #(200.0) address = address ^ 20'h2;
        #(PERIOD);
        check(sram.violations == baseline + 2, $sformatf("setup and hold violations reported: %0d", sram.violations - baseline));

        finish("tb_sram");
    end

    initial begin
        #(50_000_000);
        check(1'b0, "time-out");
        finish("tb_sram");
    end

endmodule
