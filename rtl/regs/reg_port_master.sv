// clk_eth side of a register port into another clock domain.
module reg_port_master
    import reg_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      slave_in_reset,   // far domain, asynchronous here

    input  logic                      access_valid,
    input  logic                      access_write,
    input  logic [7:0]                access_offset,
    input  logic [31:0]               access_wdata,
    input  logic                      access_close,
    output logic                      done,
    output logic [1:0]                status,
    output logic [31:0]               rdata,            // valid with status OK only

    output logic                      request_valid,
    output logic [REQUEST_WIDTH-1:0]  request_data,
    input  logic                      request_ready,
    input  logic                      response_valid,
    input  logic [RESPONSE_WIDTH-1:0] response_data
);

    // BUS INPUT
    // The router's valid and close enter flops before any logic. Its write, offset and data
    // flops hold the access until the next one, so they are loaded straight into the hold slot.
    logic access_seen;
    logic close_seen;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            access_seen <= 1'b0;
            close_seen  <= 1'b0;
        end else begin
            access_seen <= access_valid;
            close_seen  <= access_close;
        end
    end

    // FAR RESET
    logic in_reset;

    cdc_sync_bit #(.RESET_VALUE(1'b1)) u_reset_sync (.clk(clk), .rst(rst), .d(slave_in_reset), .q(in_reset));

    // STATE
    logic                 pending;         // access held until the crossing is free
    logic                 pending_write;
    logic [7:0]           pending_offset;
    logic [31:0]          pending_wdata;
    logic [TAG_WIDTH-1:0] pending_tag;
    logic                 waiting;         // request sent, response not yet back
    logic [TAG_WIDTH-1:0] waiting_tag;
    logic                 open;            // read whose answer the SPI has not yet taken
    logic [TAG_WIDTH-1:0] open_tag;
    logic [TAG_WIDTH-1:0] next_tag;

    logic [1:0]           response_status;
    logic [31:0]          response_rdata;
    logic [TAG_WIDTH-1:0] response_tag;
    logic                 response_match;
    logic                 answer_armed;    // the open read is the one in flight, one cycle late
    logic                 launch;
    logic                 slot_free;

    assign {response_status, response_rdata, response_tag} = response_data;

    assign request_valid  = pending && !waiting && !in_reset;
    assign request_data   = {pending_write, pending_offset, pending_wdata, pending_tag};
    assign launch         = request_valid && request_ready;
    assign response_match = response_valid && waiting && response_tag == waiting_tag;
    assign slot_free      = !pending;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending        <= 1'b0;
            pending_write  <= 1'b0;
            pending_offset <= '0;
            pending_wdata  <= '0;
            pending_tag    <= '0;
            waiting        <= 1'b0;
            waiting_tag    <= '0;
            open           <= 1'b0;
            open_tag       <= '0;
            answer_armed   <= 1'b0;
            next_tag       <= '0;
            done           <= 1'b0;
            status         <= STATUS_BUSY;
            rdata          <= '0;
        end else begin
            // SEND AND RECEIVE
            if (launch) begin
                pending     <= 1'b0;
                waiting     <= 1'b1;
                waiting_tag <= pending_tag;
            end

            // A response lands many cycles after its launch, so the one-cycle-late arming is
            // always settled for it. It keeps the tag compare of the open read off this path.
            answer_armed <= open && waiting && open_tag == waiting_tag;

            if (response_match) begin
                waiting <= 1'b0;
                if (answer_armed) begin
                    open   <= 1'b0;
                    done   <= 1'b1;
                    status <= response_status;
                    rdata  <= response_rdata;
                end
            end

            // FAR DOMAIN IN RESET
            // Held writes are dropped and the open read answers at once. A response still in
            // flight keeps its old tag and is ignored when it lands.
            if (in_reset) begin
                pending <= 1'b0;
                waiting <= 1'b0;
                if (open) begin
                    open   <= 1'b0;
                    done   <= 1'b1;
                    status <= STATUS_IN_RESET;
                end
            end

            // NEW ACCESS
            if (access_seen) begin
                done <= 1'b0;
                open <= 1'b0;
                if (in_reset) begin
                    done   <= 1'b1;
                    status <= STATUS_IN_RESET;
                end else if (slot_free) begin
                    pending        <= 1'b1;
                    pending_write  <= access_write;
                    pending_offset <= access_offset;
                    pending_wdata  <= access_wdata;
                    pending_tag    <= next_tag;
                    next_tag       <= next_tag + 1'b1;
                    open           <= !access_write;
                    open_tag       <= next_tag;
                end
            end

            // An unsent read is withdrawn once the SPI has its answer
            if (close_seen) begin
                open <= 1'b0;
                if (pending && !pending_write && !launch)
                    pending <= 1'b0;
            end
        end
    end

endmodule
