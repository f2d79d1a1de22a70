// A listed crossing beside a die temperature reading, which comes from a cell type that the check does not know.
module crossing_sensor (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       start,
    input  logic       flag,
    output logic [7:0] reading_b,
    output logic       flag_b
);

    logic [7:0] reading;
    logic       flag_a;

    DTR sensor (
        .STARTPULSE(start),
        .DTROUT7(reading[7]), .DTROUT6(reading[6]), .DTROUT5(reading[5]), .DTROUT4(reading[4]),
        .DTROUT3(reading[3]), .DTROUT2(reading[2]), .DTROUT1(reading[1]), .DTROUT0(reading[0])
    );

    always_ff @(posedge clk_a)
        flag_a <= flag;

    always_ff @(posedge clk_b) begin
        reading_b <= reading;
        flag_b    <= flag_a;
    end

endmodule
