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

    // Per link: 0 to 4 the counters at 0x20 to 0x24, 5 the header drops, 6 to 8 the three
    // limits, 9 the cells in use. Then QM_FREE_CELLS and QM_PARITY_ERRORS.
    localparam int PER_LINK      = 10;
    localparam int SOURCE_FREE   = PER_LINK * LINKS;
    localparam int SOURCE_PARITY = SOURCE_FREE + 1;
    localparam int SOURCES       = SOURCE_PARITY + 1;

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

    // READ SELECT
    logic [SOURCES-1:0][31:0] source;
    logic [SOURCES-1:0]       select;
    logic                     field_hit;

    for (genvar link = 0; link < LINKS; link++) begin : g_sources
        for (genvar i = 0; i < 5; i++) begin : g_counter
            assign source[PER_LINK * link + i] = counters[link][i];
            assign select[PER_LINK * link + i] = field == 2'(link) && offset == 6'h20 + 6'(i);
        end
        assign source[PER_LINK * link + 5] = header_drops[link];
        assign source[PER_LINK * link + 6] = 32'(link_limit_cells[link]);
        assign source[PER_LINK * link + 7] = 32'(xoff_cells[link]);
        assign source[PER_LINK * link + 8] = 32'(xon_cells[link]);
        assign source[PER_LINK * link + 9] = 32'(cells_used[link]);
        assign select[PER_LINK * link + 5] = field == 2'(link) && offset == OFFSET_HEADER_DROP;
        assign select[PER_LINK * link + 6] = field == 2'(link) && offset == OFFSET_QUEUE_LIMIT;
        assign select[PER_LINK * link + 7] = field == 2'(link) && offset == OFFSET_QUEUE_XOFF;
        assign select[PER_LINK * link + 8] = field == 2'(link) && offset == OFFSET_QUEUE_XON;
        assign select[PER_LINK * link + 9] = field == 2'(link) && offset == OFFSET_CELLS_USED;
    end

    assign source[SOURCE_FREE]   = 32'(free_cells);
    assign source[SOURCE_PARITY] = parity_errors;
    assign select[SOURCE_FREE]   = global_hit && offset == OFFSET_FREE_CELLS;
    assign select[SOURCE_PARITY] = global_hit && offset == OFFSET_PARITY;
    assign field_hit             = |select;

    // Baseline entry {field, offset bits 2:0}, so the parity error count is entry 25. It is
    // never cleared, because the router drops writes to it.
    reg_count_view #(.SOURCES(SOURCES), .INDEX_WIDTH(5)) u_view (
        .clk     (clk),
        .rst     (rst),
        .source  (source),
        .select  (select),
        .extra   ('0),
        .counter (counter_hit),
        .index   ({field, offset[2:0]}),
        .clear   (write_strobe && counter_hit),
        .value   (reg_rdata)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reg_known <= 1'b0;
        else
            reg_known <= field_hit;
    end

    // PARITY INTERRUPT
    // The count steps by at most one a cycle, so every step flips bit 0. The bit is taken into
    // a flop before the edge is found.
    logic parity_held;
    logic parity_seen;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            parity_held  <= 1'b0;
            parity_seen  <= 1'b0;
            parity_event <= 1'b0;
        end else begin
            parity_held  <= parity_errors[0];
            parity_seen  <= parity_held;
            parity_event <= parity_held != parity_seen;
        end
    end

endmodule
