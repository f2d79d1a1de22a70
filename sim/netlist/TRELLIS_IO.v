// ECP5 I/O buffer for the netlist run, Yosys's model without its test for a floating T.
`timescale 1ps/1ps
// An input buffer leaves I and T unused.
/* verilator lint_off UNUSEDSIGNAL */
module TRELLIS_IO (
    inout  B,
    input  I,
    input  T,
    output O
);
    parameter DIR = "INPUT";

    // Yosys's model drives the pad when T floats, which it tests with T === 1'bz. Verilator
    // rejects that test on a pin that reaches the top level, and every T here comes from a flop.
    generate
        if (DIR == "INPUT") begin : g_input
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : g_output
            assign B = T ? 1'bz : I;
            assign O = 1'bx;
        end else if (DIR == "BIDIR") begin : g_bidir
            assign B = T ? 1'bz : I;
            assign O = B;
        end else begin : g_unknown
            initial $fatal(1, "TRELLIS_IO %m: DIR %s not modelled", DIR);
        end
    endgenerate

endmodule
/* verilator lint_on UNUSEDSIGNAL */
