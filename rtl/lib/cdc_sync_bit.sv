// Multi-flop synchronizer for one level signal.
module cdc_sync_bit #(
    parameter int   STAGES      = 2,
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst,
    input  logic d,
    output logic q
);

    if (STAGES < 2) begin : g_stages_check
        $error("cdc_sync_bit needs STAGES of at least 2");
    end

    (* async_reg = "true" *) logic              bit_sync_meta;
    (* async_reg = "true" *) logic [STAGES-2:0] bit_sync_ff;

    // Configuration starts each flop at its REGSET, which is the reset value. Chains with no
    // reset rely on this.
    initial begin
        bit_sync_meta = RESET_VALUE;
        bit_sync_ff   = {(STAGES - 1){RESET_VALUE}};
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bit_sync_meta <= RESET_VALUE;
            bit_sync_ff   <= {(STAGES - 1){RESET_VALUE}};
        end else begin
            bit_sync_meta  <= d;
            bit_sync_ff[0] <= bit_sync_meta;
            for (int stage = 1; stage < STAGES - 1; stage++)
                bit_sync_ff[stage] <= bit_sync_ff[stage-1];
        end
    end

    assign q = bit_sync_ff[STAGES-2];

endmodule
