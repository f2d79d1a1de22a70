// A clk_a reset carried on a global buffer into a clk_b gearbox and a clk_b register.
module crossing_global (
    input  logic clk_a,
    input  logic clk_b,
    input  logic rst_in,
    input  logic flag,
    output logic pin_clock,
    output logic pin_seen,
    output logic flag_b
);

    logic release_meta, release_a, rst_global, seen_b, flag_a;

    always_ff @(posedge clk_a) begin
        release_meta <= rst_in;
        release_a    <= release_meta;
        flag_a       <= flag;
    end

    DCCA reset_global (.CLKI(release_a), .CE(1'b1), .CLKO(rst_global));

    // GEARBOX RESET CROSSING
    ODDRX1F clock_out (.SCLK(clk_b), .RST(rst_global), .D0(1'b1), .D1(1'b0), .Q(pin_clock));

    // REGISTER CROSSING
    always_ff @(posedge clk_b) begin
        seen_b <= rst_global;
        flag_b <= flag_a;
    end

    assign pin_seen = seen_b;

endmodule
