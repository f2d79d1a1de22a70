// Block RAMs in the shapes that the hub's memories take, for the DP16KD model check.
module bram_cases (
    input  logic        clk_write,
    input  logic        clk_read,
    input  logic        write_enable,
    input  logic [12:0] write_address,
    input  logic [35:0] write_data,
    input  logic        read_enable,
    input  logic [12:0] read_address,
    output logic [35:0] wide_word,      // 512 x 36, two clocks
    output logic [17:0] half_word,      // 1024 x 18, one clock
    output logic [8:0]  byte_word,      // 2048 x 9, one clock
    output logic [1:0]  pair_word       // 8192 x 2, two clocks
);

    // 36 BITS
    logic [35:0] wide [512];

    always_ff @(posedge clk_write)
        if (write_enable) wide[write_address[8:0]] <= write_data;

    always_ff @(posedge clk_read)
        if (read_enable) wide_word <= wide[read_address[8:0]];

    // 18 BITS
    logic [17:0] half [1024];

    always_ff @(posedge clk_write) begin
        if (write_enable) half[write_address[9:0]] <= write_data[17:0];
        half_word <= half[read_address[9:0]];
    end

    // 9 BITS
    logic [8:0] bytes [2048];

    always_ff @(posedge clk_write) begin
        if (write_enable) bytes[write_address[10:0]] <= write_data[8:0];
        if (read_enable) byte_word <= bytes[read_address[10:0]];
    end

    // 2 BITS
    logic [1:0] pairs [8192];

    always_ff @(posedge clk_write)
        if (write_enable) pairs[write_address] <= write_data[1:0];

    always_ff @(posedge clk_read)
        pair_word <= pairs[read_address];

endmodule
