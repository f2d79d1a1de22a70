// Registers on one clock joined by direct wires, a counter and I/O cell registers.
module hold_pair (
    input  logic clk,
    input  logic d,
    output logic q,
    output logic q_gearbox
);

    (* syn_useioff *) logic sample;
    (* syn_useioff *) logic q_register;
    logic                   first, second;
    logic [7:0]             count;

    always_ff @(posedge clk) begin
        sample     <= d;
        first      <= sample;
        second     <= first;
        count      <= count + {7'd0, second};
        q_register <= count[7] ^ second;
    end

    assign q = q_register;

    ODDRX1F gearbox (.SCLK(clk), .RST(1'b0), .D0(first), .D1(count[3]), .Q(q_gearbox));

endmodule
