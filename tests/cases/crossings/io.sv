// Registers of one domain feeding I/O cell registers of another, as OE_N does at the SRAM.
module crossing_io (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic [1:0] value,
    output logic       pin_gate,
    output logic       pin_same,
    inout  wire        pin_data
);

    logic [1:0] value_a;
    logic       value_b;

    always_ff @(posedge clk_a)
        value_a <= value;

    always_ff @(posedge clk_b)
        value_b <= value[0];

    // GEARBOX CROSSING
    ODDRX1F gate_out (.SCLK(clk_b), .RST(1'b0), .D0(value_a[0] | value_a[1]), .D1(value_a[1]), .Q(pin_gate));

    // SAME CLOCK
    ODDRX1F same_out (.SCLK(clk_b), .RST(1'b0), .D0(value_b), .D1(value_b), .Q(pin_same));

    // OUTPUT AND TRISTATE REGISTER CROSSING
    (* syn_useioff *) logic data_out;
    (* syn_useioff *) logic data_tristate;
    logic                   data_pad;

    always_ff @(posedge clk_b) begin
        data_out      <= value_a[0];
        data_tristate <= value_a[1];
    end

    BB data_buffer (.I(data_out), .T(data_tristate), .O(data_pad), .B(pin_data));

endmodule

(* blackbox *)
module BB (
    input  I,
    input  T,
    output O,
    inout  B
);
endmodule
