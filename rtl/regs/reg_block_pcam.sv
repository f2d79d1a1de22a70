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
    logic        counter_hit;
    logic [13:0] select;

    always_comb begin
        for (int i = 0; i < 14; i++)
            select[i] = reg_offset[7:4] == 4'h4 && reg_offset[3:0] == 4'(i);
    end

    assign counter_hit = |select;

    // READ SELECT
    reg_count_view #(.SOURCES(14), .INDEX_WIDTH(4)) u_view (
        .clk     (clk),
        .rst     (rst),
        .source  (counters),
        .select  (select),
        .extra   ('0),
        .counter (counter_hit),
        .index   (reg_offset[3:0]),
        .clear   (reg_valid && reg_write && counter_hit),
        .value   (reg_rdata)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reg_known <= 1'b0;
        else
            reg_known <= counter_hit;
    end

endmodule
