// One side of the request, acknowledge and release handshake that restarts a crossing FIFO.
module cdc_restart (
    input  logic clk,
    input  logic rst,
    input  logic peer_req,  // from the other side, asynchronous
    input  logic peer_ack,  // from the other side, asynchronous
    output logic req,
    output logic ack,
    output logic freeze,    // exported pointer must not move
    output logic hold       // port closed, own pointers zero, peer pointer ignored
);

    typedef enum logic [1:0] {REQUEST, CLEAR, RELEASE, IDLE} state_t;

    localparam int CLEAR_CYCLES  = 3;
    localparam int SETTLE_CYCLES = 4;

    state_t     state;
    logic [1:0] clear_count;
    logic [2:0] settle_count;
    logic       peer_req_seen;
    logic       peer_ack_seen;
    logic       active;

    // Power-up state as after reset, so hold is high before the first clock edge of a reset
    // that is high from time zero.
    initial begin
        state = REQUEST;
        req   = 1'b1;
    end

    cdc_sync_bit u_req_sync (.clk(clk), .rst(rst), .d(peer_req), .q(peer_req_seen));
    cdc_sync_bit u_ack_sync (.clk(clk), .rst(rst), .d(peer_ack), .q(peer_ack_seen));

    // REQUESTER
    // The exported pointer is held until the peer acknowledges, because until then the peer
    // still uses it. It is then cleared, and req stays high for CLEAR_CYCLES so that the zero
    // reaches the peer's synchronizer ahead of the release.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state       <= REQUEST;
            req         <= 1'b1;
            clear_count <= '0;
        end else begin
            case (state)
                REQUEST:
                    if (peer_ack_seen) begin
                        state       <= CLEAR;
                        clear_count <= 2'(CLEAR_CYCLES - 1);
                    end
                CLEAR:
                    if (clear_count == 0) begin
                        state <= RELEASE;
                        req   <= 1'b0;
                    end else begin
                        clear_count <= clear_count - 1'b1;
                    end
                RELEASE:
                    if (!peer_ack_seen)
                        state <= IDLE;
                default: ;
            endcase
        end
    end

    assign freeze = state == REQUEST;

    // RESPONDER
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            ack <= 1'b0;
        else
            ack <= peer_req_seen;
    end

    // SETTLE
    // The peer pointer is ignored for SETTLE_CYCLES after the last handshake activity, which
    // covers the pointer synchronizer and its output register.
    assign active = state != IDLE || ack || peer_req_seen;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            settle_count <= 3'(SETTLE_CYCLES);
        else if (active)
            settle_count <= 3'(SETTLE_CYCLES);
        else if (settle_count != 0)
            settle_count <= settle_count - 1'b1;
    end

    assign hold = active || settle_count != 0;

endmodule
