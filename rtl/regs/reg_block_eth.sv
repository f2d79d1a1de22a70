// clk_eth registers of one link: the supervisor's answer, the MAC transmit counters and PAUSE_QUANTA.
module reg_block_eth (
    input  logic             clk,
    input  logic             rst,

    input  logic             reg_valid,
    input  logic             reg_write,
    input  logic [7:0]       reg_offset,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]      reg_wdata,         // bits 15:0 for PAUSE_QUANTA
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]      reg_rdata,
    output logic             reg_known,

    input  logic [31:0]      supervisor_rdata,
    input  logic             supervisor_known,

    input  logic [4:0][31:0] transmit_counters,  // offsets 0x60 to 0x64
    output logic [15:0]      pause_quanta        // offset 0x65
);

    // DECODE
    logic counter_hit, quanta_hit;

    assign counter_hit = reg_offset >= 8'h60 && reg_offset <= 8'h64;
    assign quanta_hit  = reg_offset == 8'h65;

    // MAC TRANSMIT COUNTERS
    logic [31:0] counter_value;

    reg_count_view #(.COUNTERS(5)) u_counters (
        .clk   (clk),
        .rst   (rst),
        .count (transmit_counters),
        .index (reg_offset[2:0]),
        .clear (reg_valid && reg_write && counter_hit),
        .value (counter_value)
    );

    // PAUSE_QUANTA
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            pause_quanta <= 16'hFFFF;
        else if (reg_valid && reg_write && quanta_hit)
            pause_quanta <= reg_wdata[15:0];
    end

    // READ
    logic counter_read, quanta_read;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            counter_read <= 1'b0;
            quanta_read  <= 1'b0;
        end else if (reg_valid) begin
            counter_read <= counter_hit;
            quanta_read  <= quanta_hit;
        end
    end

    assign reg_rdata = counter_read ? counter_value
                     : quanta_read  ? {16'h0, pause_quanta}
                     : supervisor_rdata;
    assign reg_known = supervisor_known || counter_read || quanta_read;

endmodule
