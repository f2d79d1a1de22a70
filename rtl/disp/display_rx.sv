// Display LVDS receiver: 7:1 gearing, VESA 24-bit unpacking and the fixed delay line.
module display_rx #(
    parameter logic HS_ACTIVE = 1'b1,       // level of HS during the sync pulse
    parameter int   LOOKAHEAD = 40          // delay line length L
) (
    input  logic            clk_pix,
    input  logic            rst,
    input  logic            eclk,
    input  logic [3:0]      lane_pin,
    output logic [3:0][6:0] lane_words,     // bit 6 is the first bit received
    input  logic            aligned,
    output logic [23:0]     rgb,
    output logic            hs,
    output logic            vs,
    output logic            de,
    output logic [5:0]      gap_left,
    output logic            line_start_ahead
);

    localparam int DEPTH = 64;
    localparam int PTR_BITS = $clog2(DEPTH);

    // Words spend LOOKAHEAD - 2 cycles in the RAM; the unpack and output registers
    // make up the rest of L.
    localparam logic [PTR_BITS-1:0] READ_OFFSET = PTR_BITS'(LOOKAHEAD - 2);

    if (LOOKAHEAD > 40 || LOOKAHEAD < 4) begin : g_lookahead_check
        $error("display_rx: gap_left is six bits and capped at 40, LOOKAHEAD must be 4 to 40");
    end

    // GEARING
    logic [3:0][6:0] iddr_q;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        IDDR71B gearing (
            .D(lane_pin[lane]),
            .SCLK(clk_pix),
            .ECLK(eclk),
            .RST(rst),
            .ALIGNWD(1'b0),
            .Q0(iddr_q[lane][6]),
            .Q1(iddr_q[lane][5]),
            .Q2(iddr_q[lane][4]),
            .Q3(iddr_q[lane][3]),
            .Q4(iddr_q[lane][2]),
            .Q5(iddr_q[lane][1]),
            .Q6(iddr_q[lane][0])
        );
    end

    always_ff @(posedge clk_pix or posedge rst) begin
        if (rst) lane_words <= '0;
        else     lane_words <= iddr_q;
    end

    // VESA 24-BIT UNPACKING
    // lane 0: G0 R5 R4 R3 R2 R1 R0, lane 1: B1 B0 G5 G4 G3 G2 G1,
    // lane 2: DE VS HS B5 B4 B3 B2, lane 3: spare B7 B6 G7 G6 R7 R6
    logic [7:0] red, green, blue;
    logic       word_de, word_vs, word_hs;

    always_comb begin
        red   = {lane_words[3][1:0], lane_words[0][5:0]};
        green = {lane_words[3][3:2], lane_words[1][4:0], lane_words[0][6]};
        blue  = {lane_words[3][5:4], lane_words[2][3:0], lane_words[1][6:5]};
        word_de = lane_words[2][6];
        word_vs = lane_words[2][5];
        word_hs = lane_words[2][4] == HS_ACTIVE;
    end

    typedef struct packed {
        logic        valid;
        logic [23:0] rgb;
        logic        hs;        // active level, polarity restored at the output
        logic        vs;
        logic        de;
    } pixel_t;

    pixel_t unpacked;
    logic   line_start;

    assign line_start = (word_de && !unpacked.de) || (word_hs && !unpacked.hs);

    always_ff @(posedge clk_pix or posedge rst) begin
        if (rst) begin
            unpacked <= '0;
        end else begin
            unpacked.valid <= aligned;
            unpacked.rgb   <= aligned ? {red, green, blue} : 24'h0;
            unpacked.hs    <= word_hs;
            unpacked.vs    <= word_vs;
            unpacked.de    <= word_de;
        end
    end

    // DELAY LINE
    pixel_t                delay_ram [DEPTH];
    pixel_t                delayed;
    logic [PTR_BITS-1:0]   write_ptr;

    always_ff @(posedge clk_pix or posedge rst) begin
        if (rst) write_ptr <= '0;
        else     write_ptr <= write_ptr + 1'b1;
    end

    always_ff @(posedge clk_pix) begin
        delay_ram[write_ptr] <= unpacked;
        delayed <= delay_ram[write_ptr - READ_OFFSET];
    end

    // LINE START LOOKAHEAD
    // start_history[k] holds the line start flag of the word k + 1 older than
    // the one in lane_words, which is the newest word the lookahead covers.
    // The nearest start is found within groups of eight words first and then among the
    // groups, because one priority chain over the whole lookahead limited clk_pix.
    localparam int GROUPS = (LOOKAHEAD + 7) / 8;

    logic [LOOKAHEAD-2:0]   start_history;
    logic [LOOKAHEAD:1]     ahead;
    logic [8*GROUPS:1]      ahead_padded;
    logic [GROUPS-1:0]      group_found;
    logic [GROUPS-1:0][5:0] group_distance;
    logic [5:0]             distance;

    always_ff @(posedge clk_pix or posedge rst) begin
        if (rst) start_history <= '0;
        else     start_history <= {start_history[LOOKAHEAD-3:0], line_start && aligned};
    end

    always_comb begin
        ahead[LOOKAHEAD] = line_start && aligned;
        for (int k = 1; k < LOOKAHEAD; k++)
            ahead[k] = start_history[LOOKAHEAD - 1 - k];

        ahead_padded = (8 * GROUPS)'(ahead);
        for (int g = 0; g < GROUPS; g++) begin
            group_found[g]    = 1'b0;
            group_distance[g] = 6'(LOOKAHEAD);
            for (int k = 8; k >= 1; k--)
                if (ahead_padded[8 * g + k]) begin
                    group_found[g]    = 1'b1;
                    group_distance[g] = 6'(8 * g + k);
                end
        end

        distance = 6'(LOOKAHEAD);
        for (int g = GROUPS - 1; g >= 0; g--)
            if (group_found[g])
                distance = group_distance[g];
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk_pix or posedge rst) begin
        if (rst) begin
            rgb <= '0;
            hs <= !HS_ACTIVE;
            vs <= 1'b0;
            de <= 1'b0;
            gap_left <= 6'(LOOKAHEAD);
            line_start_ahead <= 1'b0;
        end else if (aligned && delayed.valid) begin
            rgb <= delayed.rgb;
            hs <= delayed.hs ? HS_ACTIVE : !HS_ACTIVE;
            vs <= delayed.vs;
            de <= delayed.de;
            gap_left <= distance;
            line_start_ahead <= |ahead;
        end else begin
            rgb <= '0;
            hs <= !HS_ACTIVE;
            vs <= 1'b0;
            de <= 1'b0;
            gap_left <= 6'(LOOKAHEAD);
            line_start_ahead <= 1'b0;
        end
    end

endmodule
