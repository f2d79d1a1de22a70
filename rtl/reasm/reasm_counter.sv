// Statistics counter that takes several events in one cycle and steps by at most one per cycle.
module reasm_counter #(
    parameter int COUNT_WIDTH = 32,
    parameter int STEP_WIDTH  = 8,     // widest event count of one cycle
    parameter int PENDING_WIDTH = 16
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [STEP_WIDTH-1:0]  events,
    output logic [COUNT_WIDTH-1:0] count
);

    localparam logic [PENDING_WIDTH:0] PENDING_MAX = {1'b0, {PENDING_WIDTH{1'b1}}};

    // Events are registered first, to keep the frame rules out of the adder path. They then
    // wait in a pending count, which drains one per cycle and saturates. It loses counts only
    // when a wrong sender keeps it full for 65,535 cycles.
    logic [STEP_WIDTH-1:0]    events_seen;
    logic [PENDING_WIDTH-1:0] pending;
    logic [PENDING_WIDTH:0]   pending_sum;
    logic                     drain;

    assign drain       = pending != '0;
    assign pending_sum = {1'b0, pending} + (PENDING_WIDTH + 1)'(events_seen) - (PENDING_WIDTH + 1)'(drain);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            events_seen <= '0;
            pending     <= '0;
            count       <= '0;
        end else begin
            events_seen <= events;
            pending <= pending_sum > PENDING_MAX ? PENDING_MAX[PENDING_WIDTH-1:0]
                                                 : pending_sum[PENDING_WIDTH-1:0];
            if (drain)
                count <= count + 1'b1;
        end
    end

endmodule
