`timescale 1ps/1ps
module tb_bram;
    logic        clk_write = 1'b0, clk_read = 1'b0;
    logic        write_enable = 1'b0, read_enable = 1'b0;
    logic [12:0] write_address = '0, read_address = '0;
    logic [35:0] write_data = '0;
    logic [35:0] rtl_wide, gate_wide;
    logic [17:0] rtl_half, gate_half;
    logic [8:0]  rtl_byte, gate_byte;
    logic [1:0]  rtl_pair, gate_pair;
    int          errors = 0, reads = 0;

    bram_cases rtl (.clk_write, .clk_read, .write_enable, .write_address, .write_data, .read_enable,
                    .read_address, .wide_word(rtl_wide), .half_word(rtl_half), .byte_word(rtl_byte),
                    .pair_word(rtl_pair));

    bram_cases_netlist gate (.clk_write, .clk_read, .write_enable, .write_address, .write_data, .read_enable,
                             .read_address, .wide_word(gate_wide), .half_word(gate_half),
                             .byte_word(gate_byte), .pair_word(gate_pair));

    // Both clocks run at 10 ns, and the read clock moves against the write clock, so some
    // edges coincide. Addresses stay in a small window to make collisions frequent.
    initial forever #5000 clk_write = ~clk_write;
    initial begin
        #2500;
        forever #4999 clk_read = ~clk_read;
    end

    always @(negedge clk_write) begin
        write_enable  <= $urandom_range(0, 1);
        write_address <= 13'($urandom_range(0, 15)) | (13'($urandom_range(0, 1)) << 12);
        write_data    <= {4'($urandom), $urandom};
    end

    always @(negedge clk_read) begin
        read_enable  <= $urandom_range(0, 3) != 0;
        read_address <= 13'($urandom_range(0, 15)) | (13'($urandom_range(0, 1)) << 12);
    end

    // A planted fault flips one bit of the netlist's 18-bit word before the comparison.
    bit plant;
    initial plant = $test$plusargs("plant");

    always @(posedge clk_read) begin
        #1000;
        reads++;
        if (rtl_wide != gate_wide || rtl_pair != gate_pair || rtl_byte != gate_byte ||
            rtl_half != (gate_half ^ (plant && reads == 700 ? 18'h1 : 18'h0))) begin
            errors++;
            if (errors <= 5)
                $display("FAIL read %0d: rtl %h %h %h %h netlist %h %h %h %h", reads, rtl_wide, rtl_half,
                         rtl_byte, rtl_pair, gate_wide, gate_half, gate_byte, gate_pair);
        end
    end

    initial begin
        #200_000_000;
        $display("%0d reads compared, %0d mismatches", reads, errors);
        $display("RESULT %s", errors == 0 && reads > 1000 ? "PASS" : "FAIL");
        $finish;
    end
endmodule
