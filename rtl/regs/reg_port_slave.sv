// Far-domain side of a register port, presenting a local bus to the units of that domain.
module reg_port_slave
    import reg_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst,

    input  logic                      request_valid,
    input  logic [REQUEST_WIDTH-1:0]  request_data,
    output logic                      response_valid,
    output logic [RESPONSE_WIDTH-1:0] response_data,
    input  logic                      response_ready,

    output logic                      reg_valid,
    output logic                      reg_write,
    output logic [7:0]                reg_offset,
    output logic [31:0]               reg_wdata,
    input  logic [31:0]               reg_rdata,        // held from one cycle after reg_valid
    input  logic                      reg_known,
    output logic                      in_reset          // to the clk_eth side
);

    logic [TAG_WIDTH-1:0] request_tag;
    logic                 answer_due;

    // LOCAL BUS
    // request_data is the crossing's destination register, so the fields stay put until the
    // next request.
    assign {reg_write, reg_offset, reg_wdata, request_tag} = request_data;
    assign reg_valid = request_valid;

    // RESET FLAG
    // Set at once by the reset and cleared on the first clock after it, so it stays asserted
    // while the clock is stopped.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            in_reset <= 1'b1;
        else
            in_reset <= 1'b0;
    end

    // RESPONSE
    // The blocks answer from the held offset until the next request, so the answer is offered
    // to the crossing as it stands, from the cycle after reg_valid until the crossing takes it.
    // The crossing's source register is the only copy. It is not offered in the cycle of a new
    // request, when the answer still belongs to the old offset and the tag to the new one.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            answer_due <= 1'b0;
        else if (request_valid)
            answer_due <= 1'b1;
        else if (response_ready)
            answer_due <= 1'b0;
    end

    assign response_valid = answer_due && !request_valid;
    assign response_data  = {reg_known ? STATUS_OK : STATUS_BAD_ADDRESS, reg_rdata, request_tag};

endmodule
