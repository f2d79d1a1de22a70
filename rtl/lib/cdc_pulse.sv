// Toggle crossing for single-cycle pulses, with an acknowledge back to the source.
module cdc_pulse (
    input  logic src_clk,
    input  logic src_rst,
    input  logic src_pulse,
    input  logic dst_clk,
    input  logic dst_rst,
    output logic dst_pulse,
    output logic src_busy
);

    logic src_toggle;
    logic src_ack;
    logic dst_toggle;
    logic dst_seen;

    // The toggle and the destination's copy of it have no reset, so a reset of one side alone
    // leaves both halves agreeing. They start at zero, as synth_ecp5 maps the initial value to
    // the flop's REGSET.
    initial begin
        src_toggle = 1'b0;
        dst_seen   = 1'b0;
    end

    // SOURCE
    // A pulse while src_busy is high is dropped, because a second toggle could cancel the first.
    always_ff @(posedge src_clk) begin
        if (src_pulse && !src_busy)
            src_toggle <= ~src_toggle;
    end

    cdc_sync_bit u_ack_sync (.clk(src_clk), .rst(src_rst), .d(dst_seen), .q(src_ack));

    assign src_busy = src_toggle != src_ack;

    // DESTINATION
    // dst_seen follows the toggle through a destination reset, so a change that arrives during
    // the reset is taken without a pulse.
    cdc_sync_bit u_toggle_sync (.clk(dst_clk), .rst(1'b0), .d(src_toggle), .q(dst_toggle));

    always_ff @(posedge dst_clk)
        dst_seen <= dst_toggle;

    always_ff @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst)
            dst_pulse <= 1'b0;
        else
            dst_pulse <= dst_toggle != dst_seen;
    end

endmodule
