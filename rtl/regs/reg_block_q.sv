// Registers of the queue manager, in clk_q.
module reg_block_q #(
    parameter int LINKS = 3
) (
    input  logic                        clk,
    input  logic                        rst,

    input  logic                        reg_valid,
    input  logic                        reg_write,
    input  logic [7:0]                  reg_offset,     // link in bits 7:6, 3 for the global ones
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]                 reg_wdata,      // fields use the low bits only
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]                 reg_rdata,
    output logic                        reg_known,

    input  logic [LINKS-1:0][4:0][31:0] counters,       // offsets 0x20 to 0x24
    input  logic [LINKS-1:0][31:0]      header_drops,   // offset 0x27
    input  logic [LINKS-1:0][12:0]      cells_used,
    input  logic [12:0]                 free_cells,
    input  logic [31:0]                 parity_errors,
    output logic [LINKS-1:0][12:0]      link_limit_cells,
    output logic [LINKS-1:0][12:0]      xoff_cells,
    output logic [LINKS-1:0][12:0]      xon_cells,
    output logic                        parity_event
);

    localparam logic [5:0] OFFSET_QUEUE_LIMIT = 6'h02;
    localparam logic [5:0] OFFSET_QUEUE_XOFF  = 6'h03;
    localparam logic [5:0] OFFSET_QUEUE_XON   = 6'h04;
    localparam logic [5:0] OFFSET_CELLS_USED  = 6'h25;
    localparam logic [5:0] OFFSET_HEADER_DROP = 6'h27;
    localparam logic [5:0] OFFSET_FREE_CELLS  = 6'h10;
    localparam logic [5:0] OFFSET_PARITY      = 6'h11;

    // DECODE
    logic [1:0] field;
    logic [5:0] offset;
    logic       link_hit;
    logic       global_hit;
    logic       counter_hit;
    logic       write_strobe;

    assign field        = reg_offset[7:6];
    assign offset       = reg_offset[5:0];
    assign link_hit     = field < 2'(LINKS);
    assign global_hit   = field == 2'd3;
    assign counter_hit  = (link_hit && offset[5:3] == 3'b100 && offset[2:0] <= 3'd4)
                          || (link_hit && offset == OFFSET_HEADER_DROP)
                          || (global_hit && offset == OFFSET_PARITY);
    assign write_strobe = reg_valid && reg_write;

    // LIMITS
    for (genvar link = 0; link < LINKS; link++) begin : g_limits
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                link_limit_cells[link] <= 13'd2048;
                xoff_cells[link]       <= 13'd1920;
                xon_cells[link]        <= 13'd1536;
            end else if (write_strobe && field == 2'(link)) begin
                if (offset == OFFSET_QUEUE_LIMIT)
                    link_limit_cells[link] <= reg_wdata[12:0];
                if (offset == OFFSET_QUEUE_XOFF)
                    xoff_cells[link] <= reg_wdata[12:0];
                if (offset == OFFSET_QUEUE_XON)
                    xon_cells[link] <= reg_wdata[12:0];
            end
        end
    end

    // COUNTERS
    // Entry {field, offset bits 2:0}, so the parity error count is entry 25. It is never
    // cleared, because the router drops writes to it.
    logic [3:0][7:0][31:0] count_table;
    logic [31:0]           counter_value;

    for (genvar field_index = 0; field_index < 4; field_index++) begin : g_table
        if (field_index < LINKS) begin : g_link
            assign count_table[field_index] = {header_drops[field_index], 64'd0, counters[field_index]};
        end else if (field_index == 3) begin : g_global
            assign count_table[field_index] = {192'd0, parity_errors, 32'd0};
        end else begin : g_none
            assign count_table[field_index] = '0;
        end
    end

    reg_count_view #(.COUNTERS(32)) u_counters (
        .clk   (clk),
        .rst   (rst),
        .count (count_table),
        .index ({field, offset[2:0]}),
        .clear (write_strobe && counter_hit),
        .value (counter_value)
    );

    // READ
    logic        counter_read;
    logic [31:0] other_rdata;
    logic [12:0] cells;
    logic        cells_hit;

    always_comb begin
        cells     = '0;
        cells_hit = 1'b0;
        for (int link = 0; link < LINKS; link++) begin
            if (field == 2'(link)) begin
                cells_hit = 1'b1;
                case (offset)
                    OFFSET_QUEUE_LIMIT: cells = link_limit_cells[link];
                    OFFSET_QUEUE_XOFF:  cells = xoff_cells[link];
                    OFFSET_QUEUE_XON:   cells = xon_cells[link];
                    OFFSET_CELLS_USED:  cells = cells_used[link];
                    default:            cells_hit = 1'b0;
                endcase
            end
        end
        if (global_hit && offset == OFFSET_FREE_CELLS) begin
            cells     = free_cells;
            cells_hit = 1'b1;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            counter_read <= 1'b0;
            other_rdata  <= '0;
            reg_known    <= 1'b0;
        end else begin
            counter_read <= counter_hit;
            other_rdata  <= {19'd0, cells};
            reg_known    <= counter_hit || cells_hit;
        end
    end

    assign reg_rdata = counter_read ? counter_value : other_rdata;

    // PARITY INTERRUPT
    // The count steps by at most one a cycle, so every step flips bit 0.
    logic parity_seen;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            parity_seen <= 1'b0;
        else
            parity_seen <= parity_errors[0];
    end

    assign parity_event = parity_errors[0] != parity_seen;

endmodule
