// A listed crossing beside a comparison whose carry chain is deeper than the check walks.
module crossing_deep (
    input  logic clk_a,
    input  logic clk_b,
    input  logic flag,
    input  logic left,
    input  logic right,
    output logic above_a,
    output logic flag_b
);

    logic [319:0] left_a, right_a;
    logic         flag_a;

    always_ff @(posedge clk_a) begin
        left_a  <= {left_a[318:0], left};
        right_a <= {right_a[318:0], right};
        above_a <= left_a > right_a;
        flag_a  <= flag;
    end

    always_ff @(posedge clk_b)
        flag_b <= flag_a;

endmodule
