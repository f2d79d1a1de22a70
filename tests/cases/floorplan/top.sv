// Small top with the instance paths of hub_top that the floorplan constrains.
module floor_unit (
    input  logic clk,
    input  logic din,
    output logic dout
);
    logic [15:0] taps;

    always_ff @(posedge clk) taps <= {taps[14:0], din ^ taps[15] ^ taps[13] ^ taps[12] ^ taps[10]};

    assign dout = ^taps;
endmodule

module floor_top (
    input  logic clk,
    input  logic din,
    output logic dout
);
    localparam int UNITS = 11;

    logic [2:0][UNITS-1:0] link_out;
    logic [1:0]            queue_out;

    // QUEUE MANAGER
    floor_unit queue (.clk(clk), .din(din), .dout(queue_out[0]));
    floor_unit queue_registers (.clk(clk), .din(din), .dout(queue_out[1]));

    // LINKS
    for (genvar link = 0; link < 3; link++) begin : g_link
        floor_unit receiver (.clk(clk), .din(din), .dout(link_out[link][0]));
        floor_unit transmitter (.clk(clk), .din(din), .dout(link_out[link][1]));
        floor_unit reassemble (.clk(clk), .din(din), .dout(link_out[link][2]));
        floor_unit supervisor (.clk(clk), .din(din), .dout(link_out[link][3]));
        floor_unit pause_rx_cross (.clk(clk), .din(din), .dout(link_out[link][4]));
        floor_unit fragmenter (.clk(clk), .din(din), .dout(link_out[link][5]));
        floor_unit separate (.clk(clk), .din(din), .dout(link_out[link][6]));
        floor_unit capture (.clk(clk), .din(din), .dout(link_out[link][7]));
    end

    for (genvar link = 0; link < 3; link++) begin : g_link_registers
        floor_unit rxc_registers (.clk(clk), .din(din), .dout(link_out[link][8]));
        floor_unit eth_registers (.clk(clk), .din(din), .dout(link_out[link][9]));
        floor_unit pcam_registers (.clk(clk), .din(din), .dout(link_out[link][10]));
    end

    always_ff @(posedge clk) dout <= ^{link_out, queue_out};
endmodule
