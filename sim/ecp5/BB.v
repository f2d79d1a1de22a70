// Behavioural ECP5 BB, a bidirectional pad buffer.
`timescale 1ps/1ps
// Simulation model only. Blocking updates, initial values, unused device parameters and
// delays are deliberate here, so the RTL lint rules are waived for this file.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off LATCH */
/* verilator lint_off ZERODLY */
/* verilator lint_off STMTDLY */
/* verilator lint_off COMBDLY */
module BB (
    input  I,
    input  T,
    output O,
    inout  B
);

    // T high releases the pad. O always reads the pad, including the pin's own drive.
    assign B = (T === 1'b0) ? I : 1'bz;
    assign O = B;

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on LATCH */
/* verilator lint_on ZERODLY */
/* verilator lint_on STMTDLY */
/* verilator lint_on COMBDLY */
