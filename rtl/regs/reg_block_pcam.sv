// Registers of one separator and reassembler, in their pclk_cam domain.
module reg_block_pcam (
    input  logic              clk,
    input  logic              rst,

    input  logic              reg_valid,
    input  logic              reg_write,
    input  logic [7:0]        reg_offset,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]       reg_wdata,         // a write of any value clears
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]       reg_rdata,
    output logic              reg_known,

    input  logic [13:0][31:0] counters           // offsets 0x40 to 0x4D
);

    // DECODE
    logic counter_hit;

    assign counter_hit = reg_offset >= 8'h40 && reg_offset <= 8'h4D;

    // COUNTERS
    logic [31:0] counter_value;

    reg_count_view #(.COUNTERS(14)) u_counters (
        .clk   (clk),
        .rst   (rst),
        .count (counters),
        .index (reg_offset[3:0]),
        .clear (reg_valid && reg_write && counter_hit),
        .value (counter_value)
    );

    // READ
    logic counter_read;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            counter_read <= 1'b0;
            reg_known    <= 1'b0;
        end else begin
            counter_read <= counter_hit;
            reg_known    <= counter_hit;
        end
    end

    assign reg_rdata = counter_read ? counter_value : '0;

endmodule
