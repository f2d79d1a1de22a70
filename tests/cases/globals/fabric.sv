// Thirteen clocks and two resets on the primary network, eleven of them driving block RAM, LSR or LUTs.
module globals_fabric (
    input  logic [12:0] clk,
    input  logic        rst_n,
    output logic        q
);

    localparam int RAM_CLOCKS = 9;
    localparam int CLOCKS     = 13;

    // RESETS
    logic [1:0] rst_sync, rst;

    always_ff @(posedge clk[0] or negedge rst_n)
        if (!rst_n)
            rst_sync[0] <= 1'b1;
        else
            rst_sync[0] <= 1'b0;

    always_ff @(posedge clk[1] or negedge rst_n)
        if (!rst_n)
            rst_sync[1] <= 1'b1;
        else
            rst_sync[1] <= 1'b0;

    DCCA reset_a_global (.CLKI(rst_sync[0]), .CE(1'b1), .CLKO(rst[0]));
    DCCA reset_b_global (.CLKI(rst_sync[1]), .CE(1'b1), .CLKO(rst[1]));

    // BLOCK RAM DOMAINS
    logic [CLOCKS-1:0] result;

    for (genvar index = 0; index < RAM_CLOCKS; index++) begin : g_ram
        logic [8:0]  write_address, read_address;
        logic [17:0] memory [0:511];
        logic [17:0] word;

        always_ff @(posedge clk[index] or posedge rst[index % 2])
            if (rst[index % 2]) begin
                write_address <= '0;
                read_address  <= 9'd7;
            end else begin
                write_address <= write_address + 9'd1;
                read_address  <= read_address + 9'd3;
            end

        always_ff @(posedge clk[index]) begin
            memory[write_address] <= {write_address, read_address};
            word <= memory[read_address];
        end

        always_ff @(posedge clk[index])
            result[index] <= ^word;
    end

    // PURE CLOCK DOMAINS
    for (genvar index = RAM_CLOCKS; index < CLOCKS; index++) begin : g_count
        logic [7:0] count;

        // the reset is also a LUT input, which only lines 0 to 7 reach
        always_ff @(posedge clk[index])
            count <= count + {7'd0, ~rst[index % 2]};

        assign result[index] = count[7];
    end

    assign q = ^result;

endmodule
