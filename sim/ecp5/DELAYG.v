// Behavioural ECP5 DELAYG, an input delay line with a fixed setting.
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
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    output reg Z
);

    // USER_DEFINED delays by DEL_VALUE taps of a nominal 25 ps, as the DELAYF model does. The
    // other modes set the delay that matches the clock insertion of one of the device's clocking
    // schemes (SCLK_CENTERED for a centred DDR input clocked from a PCLK pin). A testbench has no
    // clock insertion, so those modes pass the data with no delay, keeping the data and clock
    // relation of the pins.
    localparam real TAP_PS = 25.0;
    localparam integer MAX_TAP = 127;

    real delay_ps;

    initial begin
        if (DEL_MODE == "USER_DEFINED") begin
            if (DEL_VALUE < 0 || DEL_VALUE > MAX_TAP)
                $fatal(1, "DELAYG %m: DEL_VALUE %0d is out of range", DEL_VALUE);
            delay_ps = DEL_VALUE * TAP_PS;
        end else if (DEL_MODE == "SCLK_CENTERED" || DEL_MODE == "SCLK_ALIGNED" || DEL_MODE == "SCLK_ZEROHOLD"
                     || DEL_MODE == "ECLK_CENTERED" || DEL_MODE == "ECLK_ALIGNED") begin
            delay_ps = 0.0;
        end else begin
            $fatal(1, "DELAYG %m: DEL_MODE \"%s\" is not modelled", DEL_MODE);
        end
    end

    initial Z = 1'b0;

    always @(A)
        Z <= #(delay_ps) A;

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
