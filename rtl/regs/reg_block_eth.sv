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
    output logic [31:0]      reg_rdata,         // three cycles after reg_valid
    output logic             reg_known,

    input  logic [31:0]      supervisor_rdata,
    input  logic             supervisor_known,

    input  logic [4:0][31:0] transmit_counters,  // offsets 0x60 to 0x64
    output logic [15:0]      pause_quanta        // offset 0x65
);

    // BUS INPUT
    // The router's flops are across the die, so the bus enters flops here before any decode.
    logic        bus_valid;
    logic        bus_write;
    logic [7:0]  bus_offset;
    logic [15:0] bus_wdata;
    logic [31:0] supervisor_held;
    logic        supervisor_hit;

    // Kept, because the blocks of the three links take the same bus and synthesis would
    // otherwise merge their copies into one set that drives all three across the die.
    (* keep *) always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_valid       <= 1'b0;
            bus_write       <= 1'b0;
            bus_offset      <= '0;
            bus_wdata       <= '0;
            supervisor_held <= '0;
            supervisor_hit  <= 1'b0;
        end else begin
            bus_valid       <= reg_valid;
            bus_write       <= reg_write;
            bus_offset      <= reg_offset;
            bus_wdata       <= reg_wdata[15:0];
            supervisor_held <= supervisor_rdata;
            supervisor_hit  <= supervisor_known;
        end
    end

    // DECODE
    logic       counter_hit, quanta_hit;
    logic [5:0] select;

    for (genvar i = 0; i < 5; i++) begin : g_select
        assign select[i] = bus_offset == 8'h60 + 8'(i);
    end

    assign counter_hit = |select[4:0];
    assign quanta_hit  = bus_offset == 8'h65;
    assign select[5]   = quanta_hit;

    // PAUSE_QUANTA
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            pause_quanta <= 16'hFFFF;
        else if (bus_valid && bus_write && quanta_hit)
            pause_quanta <= bus_wdata;
    end

    // READ SELECT
    // The supervisor drives zero for offsets that are not its own, so its answer is ORed in.
    logic [31:0] value;

    reg_count_view #(.SOURCES(6), .INDEX_WIDTH(3)) u_view (
        .clk     (clk),
        .rst     (rst),
        .source  ({{16'd0, pause_quanta}, transmit_counters}),
        .select  (select),
        .extra   (supervisor_held),
        .counter (counter_hit),
        .index   (bus_offset[2:0]),
        .clear   (bus_valid && bus_write && counter_hit),
        .value   (value)
    );

    // ANSWER
    logic own_hit;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            own_hit   <= 1'b0;
            reg_rdata <= '0;
            reg_known <= 1'b0;
        end else begin
            own_hit   <= counter_hit || quanta_hit;
            reg_rdata <= value;
            reg_known <= own_hit || supervisor_hit;
        end
    end

endmodule
