// Registers of one RGMII receiver, in its rxc domain.
module reg_block_rxc (
    input  logic             clk,
    input  logic             rst,

    input  logic             reg_valid,
    input  logic             reg_write,
    input  logic [7:0]       reg_offset,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]      reg_wdata,  // fields use the low bits only
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]      reg_rdata,
    output logic             reg_known,

    input  logic [7:0][31:0] counters,          // offsets 0x10 to 0x17
    output logic [2:0]       express_pcp_min,
    output logic [11:0]      fifo_xoff_words,
    output logic [11:0]      fifo_xon_words
);

    localparam logic [7:0] OFFSET_RX_CONFIG     = 8'h05;
    localparam logic [7:0] OFFSET_RX_FIFO_MARKS = 8'h06;

    // DECODE
    logic counter_hit;
    logic config_hit;
    logic marks_hit;
    logic write_strobe;

    assign counter_hit  = reg_offset[7:3] == 5'b00010;
    assign config_hit   = reg_offset == OFFSET_RX_CONFIG;
    assign marks_hit    = reg_offset == OFFSET_RX_FIFO_MARKS;
    assign write_strobe = reg_valid && reg_write;

    // CONFIGURATION
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            express_pcp_min <= 3'd5;
            fifo_xoff_words <= 12'd1024;
            fifo_xon_words  <= 12'd1536;
        end else if (write_strobe) begin
            if (config_hit)
                express_pcp_min <= reg_wdata[2:0];
            if (marks_hit) begin
                fifo_xon_words  <= reg_wdata[11:0];
                fifo_xoff_words <= reg_wdata[27:16];
            end
        end
    end

    // READ SELECT
    // Sources 0 to 7 are the MAC receiver's counters, 8 and 9 the two configuration words.
    logic [9:0][31:0] source;
    logic [9:0]       select;

    always_comb begin
        source    = '0;
        source[7:0] = counters;
        source[8] = {29'd0, express_pcp_min};
        source[9] = {4'd0, fifo_xoff_words, 4'd0, fifo_xon_words};

        select    = '0;
        for (int i = 0; i < 8; i++)
            select[i] = counter_hit && reg_offset[2:0] == 3'(i);
        select[8] = config_hit;
        select[9] = marks_hit;
    end

    reg_count_view #(.SOURCES(10), .INDEX_WIDTH(3)) u_view (
        .clk     (clk),
        .rst     (rst),
        .source  (source),
        .select  (select),
        .extra   ('0),
        .counter (counter_hit),
        .index   (reg_offset[2:0]),
        .clear   (write_strobe && counter_hit),
        .value   (reg_rdata)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reg_known <= 1'b0;
        else
            reg_known <= counter_hit || config_hit || marks_hit;
    end

endmodule
