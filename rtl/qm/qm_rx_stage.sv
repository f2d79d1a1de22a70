// Registered two-entry stage between one RX FIFO read port and the queue manager.
module qm_rx_stage (
    input  logic        clk,
    input  logic        rst,
    input  logic        closed,  // rst and one cycle after

    // RX FIFO side
    input  logic        fifo_valid,
    input  logic [35:0] fifo_data,
    output logic        fifo_ready,
    output logic        fifo_release,
    input  logic        fifo_in_reset,

    // queue manager side
    output logic        valid,
    output logic [35:0] data,
    input  logic        ready,
    output logic        in_reset
);

    // Two entries written and read in turn. A word from the FIFO goes straight into an entry, and
    // the write side's late ready only moves the read pointer and the count, not the data.
    logic [35:0] entry [2];
    logic        head, tail;             // entry shown, entry written next
    logic [1:0]  held, held_next;        // words held, 0 to 2
    logic        pending;                // FIFO restart seen while words were still held
    logic        push, pop;
    logic        in_reset_next, pending_next, restart;

    // fifo_ready is a flop of its own, so the queue manager's link choice never reaches the
    // FIFO's fetch and pointer logic in the same cycle. It rises one cycle after closed falls.
    // The FIFO holds rd_valid low while it restarts, so fifo_in_reset need not gate the push.
    assign push      = fifo_valid && fifo_ready;
    assign pop       = valid && ready;
    assign held_next = held + 2'(push) - 2'(pop);
    assign data      = entry[head];

    // The FIFO releases up to and including the word read in the cycle. The release is given
    // from a flop in the cycle after the last word of a frame enters the stage, so it can also
    // cover the first word of the next frame, which the stage already holds.
    always_ff @(posedge clk or posedge rst)
        if (rst)
            fifo_release <= 1'b0;
        else
            fifo_release <= push && fifo_data[35];

    // RESTART VIEW
    // Words taken before a FIFO restart are still handed over, so a frame whose last word left
    // the FIFO is enqueued as before. in_reset is raised once the stage is empty and no word is
    // taken until it has been shown, so words of two FIFO lives never run together.
    assign restart       = fifo_in_reset || pending;
    assign in_reset_next = restart && held_next == 2'd0;
    assign pending_next  = restart && held_next != 2'd0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            in_reset   <= 1'b1;
            pending    <= 1'b0;
            valid      <= 1'b0;
            held       <= '0;
            head       <= 1'b0;
            tail       <= 1'b0;
            fifo_ready <= 1'b0;
        end else begin
            valid      <= held_next != 2'd0;
            held       <= held_next;
            head       <= head ^ pop;
            tail       <= tail ^ push;
            in_reset   <= in_reset_next;
            pending    <= pending_next;
            fifo_ready <= !closed && held_next != 2'd2 && !in_reset_next && !pending_next;
        end
    end

    always_ff @(posedge clk)
        if (push)
            entry[tail] <= fifo_data;

endmodule
