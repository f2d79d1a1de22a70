// Registers of the fragmenters and link controllers, in clk_pix.
module reg_block_pix #(
    parameter int LINKS = 3
) (
    input  logic                        clk,
    input  logic                        rst,

    input  logic                        reg_valid,
    input  logic                        reg_write,
    input  logic [7:0]                  reg_offset,     // link in bits 7:6
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]                 reg_wdata,      // fields use the low bits only
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]                 reg_rdata,
    output logic                        reg_known,

    input  logic [LINKS-1:0][1:0]       link_state,
    input  logic [LINKS-1:0][1:0]       link_epoch,
    input  logic [LINKS-1:0][6:0]       link_credits,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [LINKS-1:0][7:0][31:0] counters,       // offsets 0x30 to 0x37, entry 3 unused
    // verilator lint_on UNUSEDSIGNAL
    input  logic [LINKS-1:0][1:0][31:0] abandoned,      // offset 0x33 reads the sum of the two classes
    input  logic [LINKS-1:0][1:0][31:0] lost_counters,  // offsets 0x38 and 0x39
    input  logic [LINKS-1:0]            flush_toggle,   // bit 0 of each fragmenter's flush count
    output logic [LINKS-1:0]            flush_request,
    output logic [LINKS-1:0]            flush_event
);

    localparam logic [5:0] OFFSET_LINK_STATE   = 6'h00;
    localparam logic [5:0] OFFSET_LINK_CONTROL = 6'h01;
    localparam logic [5:0] OFFSET_ABANDONED    = 6'h33;

    // Per link: 0 to 7 the counters at 0x30 to 0x37 (3 is the abandoned sum), 8 and 9 the
    // lost counters, 10 LINK_STATE
    localparam int PER_LINK = 11;
    localparam int SOURCES  = PER_LINK * LINKS;

    // DECODE
    logic [1:0] field;
    logic [5:0] offset;
    logic       link_hit;
    logic       counter_hit;
    logic       lost_hit;
    logic       write_strobe;

    assign field        = reg_offset[7:6];
    assign offset       = reg_offset[5:0];
    assign link_hit     = field < 2'(LINKS);
    assign counter_hit  = link_hit && offset[5:3] == 3'b110;
    assign lost_hit     = link_hit && offset[5:1] == 5'b11100;
    assign write_strobe = reg_valid && reg_write;

    // LINK CONTROL
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            flush_request <= '0;
        end else begin
            for (int link = 0; link < LINKS; link++)
                flush_request[link] <= write_strobe && field == 2'(link) && offset == OFFSET_LINK_CONTROL
                                       && reg_wdata[0];
        end
    end

    // READ SELECT
    logic [SOURCES-1:0][31:0] source;
    logic [SOURCES-1:0]       select;

    for (genvar link = 0; link < LINKS; link++) begin : g_sources
        for (genvar i = 0; i < 8; i++) begin : g_counter
            if (i == 3) begin : g_sum
                assign source[PER_LINK * link + i] = '0;
                assign select[PER_LINK * link + i] = 1'b0;
            end else begin : g_count
                assign source[PER_LINK * link + i] = counters[link][i];
                assign select[PER_LINK * link + i] = field == 2'(link) && offset == 6'h30 + 6'(i);
            end
        end
        for (genvar i = 0; i < 2; i++) begin : g_lost
            assign source[PER_LINK * link + 8 + i] = lost_counters[link][i];
            assign select[PER_LINK * link + 8 + i] = field == 2'(link) && offset == 6'h38 + 6'(i);
        end
        assign source[PER_LINK * link + 10] = {17'd0, link_credits[link], 4'd0, link_epoch[link], link_state[link]};
        assign select[PER_LINK * link + 10] = field == 2'(link) && offset == OFFSET_LINK_STATE;
    end

    // FRAMES ABANDONED
    // The two class counts are held like every other source and added after the flops.
    logic [LINKS-1:0][1:0][31:0] abandoned_held;
    logic [1:0][31:0]            abandoned_pair;
    logic [31:0]                 abandoned_sum;

    always_ff @(posedge clk) begin
        for (int link = 0; link < LINKS; link++)
            abandoned_held[link] <= field == 2'(link) && offset == OFFSET_ABANDONED ? abandoned[link] : '0;
    end

    always_comb begin
        abandoned_pair = '0;
        for (int link = 0; link < LINKS; link++)
            abandoned_pair = abandoned_pair | abandoned_held[link];
    end

    assign abandoned_sum = abandoned_pair[0] + abandoned_pair[1];

    // Counters take baseline entries {field, offset bits 2:0}, lost counters {3, field, offset bit 0}
    logic [4:0] index;

    assign index = lost_hit ? {2'b11, field, offset[0]} : {field, offset[2:0]};

    reg_count_view #(.SOURCES(SOURCES), .INDEX_WIDTH(5)) u_view (
        .clk     (clk),
        .rst     (rst),
        .source  (source),
        .select  (select),
        .extra   (abandoned_sum),
        .counter (counter_hit || lost_hit),
        .index   (index),
        .clear   (write_strobe && (counter_hit || lost_hit)),
        .value   (reg_rdata)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reg_known <= 1'b0;
        else
            reg_known <= counter_hit || lost_hit
                         || (link_hit && (offset == OFFSET_LINK_STATE || offset == OFFSET_LINK_CONTROL));
    end

    // FLUSH INTERRUPT
    // A flush count steps by at most one a cycle, so every step flips its bit 0. The toggle is
    // taken into a flop before the edge is found.
    logic [LINKS-1:0] flush_held;
    logic [LINKS-1:0] flush_seen;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            flush_held  <= '0;
            flush_seen  <= '0;
            flush_event <= '0;
        end else begin
            flush_held  <= flush_toggle;
            flush_seen  <= flush_held;
            flush_event <= flush_held ^ flush_seen;
        end
    end

endmodule
