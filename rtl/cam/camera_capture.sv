// Input registers for the deserializer's camera port, two pclk_cam_n stages.
module camera_capture (
    input  logic        pclk_cam,
    input  logic        rst_pcam,
    input  logic [11:0] des_data,
    input  logic        des_hs,
    input  logic        des_vs,
    output logic [11:0] cap_data,
    output logic        cap_hs,
    output logic        cap_vs
);

    (* syn_useioff *) logic [13:0] pin_word;   // first stage, in the input registers of the pins

    always_ff @(posedge pclk_cam or posedge rst_pcam) begin
        if (rst_pcam) begin
            pin_word <= '0;
            cap_data <= '0;
            cap_hs   <= 1'b0;
            cap_vs   <= 1'b0;
        end else begin
            pin_word <= {des_vs, des_hs, des_data};
            {cap_vs, cap_hs, cap_data} <= pin_word;
        end
    end

endmodule
