// Registered read select of a block's unit values, with counters cleared by a kept baseline.
module reg_count_view #(
    parameter int SOURCES     = 8,
    parameter int INDEX_WIDTH = 3
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic [SOURCES-1:0][31:0] source,    // unit flops and block fields, taken unregistered
    input  logic [SOURCES-1:0]       select,    // one-hot from the held offset, or zero
    input  logic [31:0]              extra,     // already held and zero unless selected
    input  logic                     counter,   // the selection is a counter
    input  logic [INDEX_WIDTH-1:0]   index,     // baseline entry of that counter
    input  logic                     clear,     // write strobe to that counter
    output logic [31:0]              value      // selection less its baseline, one cycle after select
);

    localparam int DEPTH = 1 << INDEX_WIDTH;

    // HELD COPIES
    // Every source enters a flop before any logic. A copy that is not selected is held at
    // zero by the flop's synchronous reset, so the select is an OR tree of these flops.
    logic [SOURCES-1:0][31:0] held;
    logic [31:0]              selected;

    always_ff @(posedge clk) begin
        for (int s = 0; s < SOURCES; s++)
            held[s] <= select[s] ? source[s] : '0;
    end

    always_comb begin
        selected = extra;
        for (int s = 0; s < SOURCES; s++)
            selected = selected | held[s];
    end

    // BASELINES
    // The clear is applied a cycle late, from the held copy, so the stored value is the count
    // of the cycle of the write and a count in that cycle lands after it. Distributed RAM cannot
    // be reset, so a flag per entry says whether it has been written since the domain reset,
    // which also resets the unit's counter.
    logic [31:0]      baseline [DEPTH];
    logic [DEPTH-1:0] cleared;
    logic             clear_late;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            clear_late <= 1'b0;
        else
            clear_late <= clear;
    end

    always_ff @(posedge clk) begin
        if (clear_late)
            baseline[index] <= selected;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            cleared <= '0;
        else if (clear_late)
            cleared[index] <= 1'b1;
    end

    // READ
    logic [31:0] baseline_held;

    always_ff @(posedge clk) begin
        baseline_held <= counter && cleared[index] ? baseline[index] : '0;
    end

    assign value = selected - baseline_held;

endmodule
