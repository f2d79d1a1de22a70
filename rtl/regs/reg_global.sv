// Global registers of the hub in clk_eth: identity, clock status, soft resets and interrupts.
module reg_global #(
    parameter int          LINKS     = 3,
    parameter logic [31:0] DESIGN_ID = 32'h7654_0001
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             access_valid,
    input  logic             access_write,
    input  logic [2:0]       access_offset,
    input  logic [31:0]      access_wdata,
    output logic [31:0]      access_rdata,

    input  logic [2:0]       pll_lock,          // UL, LL, UR, asynchronous
    input  logic             display_aligned,   // clk_pix
    input  logic [LINKS-1:0] camera_running,    // clk_cam
    input  logic [6:0]       irq_event,         // clk_eth pulses

    output logic [9:0]       soft_reset,
    output logic             irq_n
);

    localparam logic [2:0] OFFSET_ID           = 3'd0;
    localparam logic [2:0] OFFSET_CLOCK_STATUS = 3'd1;
    localparam logic [2:0] OFFSET_SOFT_RESET   = 3'd2;
    localparam logic [2:0] OFFSET_IRQ_STATUS   = 3'd3;
    localparam logic [2:0] OFFSET_IRQ_ENABLE   = 3'd4;

    localparam int SOFT_RESET_ETH = 9;

    // STATUS SYNCHRONIZERS
    logic [3 + LINKS:0] status_async;
    logic [3 + LINKS:0] status_sync;

    assign status_async = {camera_running, display_aligned, pll_lock};

    for (genvar i = 0; i <= 3 + LINKS; i++) begin : g_status_sync
        cdc_sync_bit u_sync (.clk(clk), .rst(rst), .d(status_async[i]), .q(status_sync[i]));
    end

    // BUS INPUT
    // The router's flops feed flops here before any decode.
    logic        bus_valid;
    logic        bus_write;
    logic [2:0]  bus_offset;
    logic [31:0] bus_wdata;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bus_valid  <= 1'b0;
            bus_write  <= 1'b0;
            bus_offset <= '0;
            bus_wdata  <= '0;
        end else begin
            bus_valid  <= access_valid;
            bus_write  <= access_write;
            bus_offset <= access_offset;
            bus_wdata  <= access_wdata;
        end
    end

    // REGISTERS
    logic        write_strobe;
    logic [8:0]  soft_reset_held;
    logic [6:0]  irq_status;
    logic [6:0]  irq_enable;
    logic [6:0]  irq_clear;
    logic [31:0] clock_status;

    assign write_strobe = bus_valid && bus_write;
    assign irq_clear    = write_strobe && bus_offset == OFFSET_IRQ_STATUS ? bus_wdata[6:0] : '0;
    assign clock_status = {21'd0, 3'(status_sync[3 + LINKS:4]), 4'd0, status_sync[3:0]};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            soft_reset_held <= '0;
            irq_status      <= '0;
            irq_enable      <= '0;
            irq_n           <= 1'b1;
            access_rdata    <= '0;
        end else begin
            if (write_strobe && bus_offset == OFFSET_SOFT_RESET)
                soft_reset_held <= bus_wdata[8:0];
            if (write_strobe && bus_offset == OFFSET_IRQ_ENABLE)
                irq_enable <= bus_wdata[6:0];

            // an event in the same cycle as its clear keeps the bit set
            irq_status <= (irq_status & ~irq_clear) | irq_event;
            irq_n      <= !(|(irq_status & irq_enable));

            if (bus_valid) begin
                case (bus_offset)
                    OFFSET_ID:           access_rdata <= DESIGN_ID;
                    OFFSET_CLOCK_STATUS: access_rdata <= clock_status;
                    OFFSET_SOFT_RESET:   access_rdata <= {23'd0, soft_reset_held};
                    OFFSET_IRQ_STATUS:   access_rdata <= {25'd0, irq_status};
                    OFFSET_IRQ_ENABLE:   access_rdata <= {25'd0, irq_enable};
                    default:             access_rdata <= '0;
                endcase
            end
        end
    end

    // CLK_ETH SELF RESET
    // The stretch counter has no reset. Were it cleared by rst_eth, which it drives, the
    // soft reset would end as soon as it began and reach reset_sync as a runt. The pulse
    // leaves from a flop, because the decode of the count can glitch low on its way down and
    // it drives an asynchronous reset.
    logic [2:0] eth_reset_count;
    logic       eth_reset_pulse;

    initial eth_reset_count = '0;
    initial eth_reset_pulse = 1'b0;

    always_ff @(posedge clk) begin
        if (write_strobe && bus_offset == OFFSET_SOFT_RESET && bus_wdata[SOFT_RESET_ETH])
            eth_reset_count <= 3'd7;
        else if (eth_reset_count != 3'd0)
            eth_reset_count <= eth_reset_count - 3'd1;
        eth_reset_pulse <= eth_reset_count != 3'd0;
    end

    assign soft_reset = {eth_reset_pulse, soft_reset_held};

endmodule
