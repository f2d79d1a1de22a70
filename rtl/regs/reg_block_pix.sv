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
    input  logic [LINKS-1:0][7:0][31:0] counters,       // offsets 0x30 to 0x37
    input  logic [LINKS-1:0][1:0][31:0] lost_counters,  // offsets 0x38 and 0x39
    input  logic [LINKS-1:0]            flush_toggle,   // bit 0 of each fragmenter's flush count
    output logic [LINKS-1:0]            flush_request,
    output logic [LINKS-1:0]            flush_event
);

    localparam logic [5:0] OFFSET_LINK_STATE   = 6'h00;
    localparam logic [5:0] OFFSET_LINK_CONTROL = 6'h01;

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

    // COUNTERS
    logic [31:0] counter_value;

    reg_count_view #(.COUNTERS(8 * LINKS), .INDEX_WIDTH(5)) u_counters (
        .clk   (clk),
        .rst   (rst),
        .count (counters),
        .index ({field, offset[2:0]}),
        .clear (write_strobe && counter_hit),
        .value (counter_value)
    );

    logic [31:0] lost_value;

    reg_count_view #(.COUNTERS(2 * LINKS), .INDEX_WIDTH(3)) u_lost_counters (
        .clk   (clk),
        .rst   (rst),
        .count (lost_counters),
        .index ({field, offset[0]}),
        .clear (write_strobe && lost_hit),
        .value (lost_value)
    );

    // READ
    logic        counter_read;
    logic        lost_read;
    logic [31:0] state_rdata;
    logic [31:0] state_word;

    always_comb begin
        state_word = '0;
        for (int link = 0; link < LINKS; link++)
            if (field == 2'(link) && offset == OFFSET_LINK_STATE)
                state_word = {17'd0, link_credits[link], 4'd0, link_epoch[link], link_state[link]};
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            counter_read <= 1'b0;
            lost_read    <= 1'b0;
            state_rdata  <= '0;
            reg_known    <= 1'b0;
        end else begin
            counter_read <= counter_hit;
            lost_read    <= lost_hit;
            state_rdata  <= state_word;
            reg_known    <= counter_hit || lost_hit
                            || (link_hit && (offset == OFFSET_LINK_STATE || offset == OFFSET_LINK_CONTROL));
        end
    end

    assign reg_rdata = counter_read ? counter_value : lost_read ? lost_value : state_rdata;

    // FLUSH INTERRUPT
    // A flush count steps by at most one a cycle, so every step flips its bit 0.
    logic [LINKS-1:0] flush_seen;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            flush_seen <= '0;
        else
            flush_seen <= flush_toggle;
    end

    assign flush_event = flush_toggle ^ flush_seen;

endmodule
