// Behavioural ECP5 DP16KD in the configurations that synth_ecp5 writes, for the netlist run.
`timescale 1ps/1ps
// Simulation model only. Initial values, unused device parameters and the mixed widths of
// its address arithmetic are deliberate here, so the RTL lint rules are waived for this file.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter WID = 0;
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    // CONFIGURATION CHECK
    // The two ports must share one organisation: 9, 18 and 36 bits use the parity bits and
    // 1, 2 and 4 bits do not. A 36-bit port exists only as the write side (A) and read side (B)
    // of the pseudo dual-port mode.
    localparam WIDE_A = DATA_WIDTH_A >= 9;
    localparam WIDE_B = DATA_WIDTH_B >= 9;

    initial begin
        if (!(DATA_WIDTH_A inside {1, 2, 4, 9, 18, 36}) || !(DATA_WIDTH_B inside {1, 2, 4, 9, 18, 36}))
            $fatal(1, "DP16KD %m: data width %0d/%0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (WIDE_A != WIDE_B)
            $fatal(1, "DP16KD %m: widths %0d and %0d mix the two organisations", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD %m: a 36-bit port needs the other port at 36 bits");
        if (!(RESETMODE inside {"SYNC", "ASYNC"}) || !(REGMODE_A inside {"NOREG", "OUTREG"}) ||
            !(REGMODE_B inside {"NOREG", "OUTREG"}))
            $fatal(1, "DP16KD %m: RESETMODE %s, REGMODE %s/%s not modelled", RESETMODE, REGMODE_A, REGMODE_B);
        if (!(WRITEMODE_A inside {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"}) ||
            !(WRITEMODE_B inside {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"}))
            $fatal(1, "DP16KD %m: WRITEMODE %s/%s not modelled", WRITEMODE_A, WRITEMODE_B);
    end

    // STORAGE
    // 1024 rows of 18 bits. A 36-bit word w is rows 2w+1 and 2w, a 9-bit word is one half of
    // a row, and the narrow widths use bits 15:0 of each row.
    reg [17:0] rows [0:1023];
    integer slot;

    initial begin
        for (slot = 0; slot < 16; slot = slot + 1) rows[0 * 16 + slot] = INITVAL_00[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[1 * 16 + slot] = INITVAL_01[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[2 * 16 + slot] = INITVAL_02[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[3 * 16 + slot] = INITVAL_03[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[4 * 16 + slot] = INITVAL_04[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[5 * 16 + slot] = INITVAL_05[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[6 * 16 + slot] = INITVAL_06[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[7 * 16 + slot] = INITVAL_07[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[8 * 16 + slot] = INITVAL_08[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[9 * 16 + slot] = INITVAL_09[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[10 * 16 + slot] = INITVAL_0A[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[11 * 16 + slot] = INITVAL_0B[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[12 * 16 + slot] = INITVAL_0C[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[13 * 16 + slot] = INITVAL_0D[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[14 * 16 + slot] = INITVAL_0E[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[15 * 16 + slot] = INITVAL_0F[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[16 * 16 + slot] = INITVAL_10[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[17 * 16 + slot] = INITVAL_11[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[18 * 16 + slot] = INITVAL_12[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[19 * 16 + slot] = INITVAL_13[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[20 * 16 + slot] = INITVAL_14[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[21 * 16 + slot] = INITVAL_15[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[22 * 16 + slot] = INITVAL_16[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[23 * 16 + slot] = INITVAL_17[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[24 * 16 + slot] = INITVAL_18[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[25 * 16 + slot] = INITVAL_19[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[26 * 16 + slot] = INITVAL_1A[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[27 * 16 + slot] = INITVAL_1B[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[28 * 16 + slot] = INITVAL_1C[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[29 * 16 + slot] = INITVAL_1D[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[30 * 16 + slot] = INITVAL_1E[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[31 * 16 + slot] = INITVAL_1F[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[32 * 16 + slot] = INITVAL_20[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[33 * 16 + slot] = INITVAL_21[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[34 * 16 + slot] = INITVAL_22[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[35 * 16 + slot] = INITVAL_23[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[36 * 16 + slot] = INITVAL_24[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[37 * 16 + slot] = INITVAL_25[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[38 * 16 + slot] = INITVAL_26[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[39 * 16 + slot] = INITVAL_27[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[40 * 16 + slot] = INITVAL_28[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[41 * 16 + slot] = INITVAL_29[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[42 * 16 + slot] = INITVAL_2A[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[43 * 16 + slot] = INITVAL_2B[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[44 * 16 + slot] = INITVAL_2C[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[45 * 16 + slot] = INITVAL_2D[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[46 * 16 + slot] = INITVAL_2E[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[47 * 16 + slot] = INITVAL_2F[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[48 * 16 + slot] = INITVAL_30[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[49 * 16 + slot] = INITVAL_31[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[50 * 16 + slot] = INITVAL_32[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[51 * 16 + slot] = INITVAL_33[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[52 * 16 + slot] = INITVAL_34[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[53 * 16 + slot] = INITVAL_35[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[54 * 16 + slot] = INITVAL_36[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[55 * 16 + slot] = INITVAL_37[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[56 * 16 + slot] = INITVAL_38[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[57 * 16 + slot] = INITVAL_39[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[58 * 16 + slot] = INITVAL_3A[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[59 * 16 + slot] = INITVAL_3B[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[60 * 16 + slot] = INITVAL_3C[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[61 * 16 + slot] = INITVAL_3D[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[62 * 16 + slot] = INITVAL_3E[slot * 20 +: 18];
        for (slot = 0; slot < 16; slot = slot + 1) rows[63 * 16 + slot] = INITVAL_3F[slot * 20 +: 18];
        if (!WIDE_A)
            for (slot = 0; slot < 1024; slot = slot + 1)
                if (rows[slot] != 18'h0)
                    $fatal(1, "DP16KD %m: initial contents of a %0d-bit memory not modelled", DATA_WIDTH_A);
    end

    // A word lies in one row, or in two for 36 bits (upper selects the second).
    function automatic [9:0] row_of(input integer width, input [13:0] address, input bit upper);
        case (width)
            36:      row_of = {address[13:5], upper};
            18, 9:   row_of = address[13:4];
            4:       row_of = 10'(address[13:2] >> 2);
            2:       row_of = 10'(address[13:1] >> 3);
            default: row_of = 10'(address >> 4);
        endcase
    endfunction

    function automatic integer narrow_bit(input integer width, input [13:0] address);
        case (width)
            4:       narrow_bit = 32'(address[3:2]) * 4;
            2:       narrow_bit = 32'(address[3:1]) * 2;
            default: narrow_bit = 32'(address[3:0]);
        endcase
    endfunction

    function automatic [35:0] word_of(input integer width, input [13:0] address, input [17:0] lower,
                                      input [17:0] upper);
        integer first;
        word_of = '0;
        case (width)
            36: word_of = {upper, lower};
            18: word_of[17:0] = lower;
            9:  word_of[8:0] = address[3] ? lower[17:9] : lower[8:0];
            default: begin
                first = narrow_bit(width, address);
                for (integer k = 0; k < width; k++) word_of[k] = lower[first + k];
            end
        endcase
    endfunction

    // Byte enables are the low address bits at 18 and 36 bits (AD1:AD0 and AD3:AD0).
    function automatic [17:0] written_row(input integer width, input [13:0] address, input [35:0] data,
                                          input bit upper, input [17:0] old);
        integer first;
        written_row = old;
        case (width)
            36: if (upper) begin
                    if (address[2]) written_row[8:0] = data[26:18];
                    if (address[3]) written_row[17:9] = data[35:27];
                end else begin
                    if (address[0]) written_row[8:0] = data[8:0];
                    if (address[1]) written_row[17:9] = data[17:9];
                end
            18: begin
                if (address[0]) written_row[8:0] = data[8:0];
                if (address[1]) written_row[17:9] = data[17:9];
            end
            9: if (address[3]) written_row[17:9] = data[8:0];
               else written_row[8:0] = data[8:0];
            default: begin
                first = narrow_bit(width, address);
                for (integer k = 0; k < width; k++) written_row[first + k] = data[k];
            end
        endcase
    endfunction

    // PORTS
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [35:0] data_a = DATA_WIDTH_A == 36 ? {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0} : {18'h0, DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [35:0] data_b = {18'h0, DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire        select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire        select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
    wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire        async_reset_a = RESETMODE == "ASYNC" && RSTA;
    wire        async_reset_b = RESETMODE == "ASYNC" && RSTB;
    wire        sync_reset_a = RESETMODE == "SYNC" && RSTA;
    wire        sync_reset_b = RESETMODE == "SYNC" && RSTB;

    wire [9:0]  lower_a = row_of(DATA_WIDTH_A, address_a, 1'b0);
    wire [9:0]  upper_a = row_of(DATA_WIDTH_A, address_a, 1'b1);
    wire [9:0]  lower_b = row_of(DATA_WIDTH_B, address_b, 1'b0);
    wire [9:0]  upper_b = row_of(DATA_WIDTH_B, address_b, 1'b1);
    wire [17:0] new_lower_a = written_row(DATA_WIDTH_A, address_a, data_a, 1'b0, rows[lower_a]);
    wire [17:0] new_upper_a = written_row(DATA_WIDTH_A, address_a, data_a, 1'b1, rows[upper_a]);
    wire [17:0] new_lower_b = written_row(DATA_WIDTH_B, address_b, data_b, 1'b0, rows[lower_b]);

    // Each port has its output latch (NOREG) and, with OUTREG, an output register behind it.
    // Both start at zero. A synchronous reset clears them whatever CE is and blocks the
    // port's write in that cycle, as synth_ecp5 assumes. The rows are written with
    // nonblocking assignments, so a read on the other port at the same edge sees the old word.
    reg [35:0] latch_a = '0, latch_b = '0;
    reg [35:0] register_a = '0, register_b = '0;

    always @(posedge clock_a or posedge async_reset_a) begin
        if (async_reset_a || sync_reset_a) begin
            latch_a <= '0;
            register_a <= '0;
        end else begin
            if (REGMODE_A == "OUTREG" && OCEA && CEA) register_a <= latch_a;
            if (CEA && select_a) begin
                if (WEA) begin
                    rows[lower_a] <= new_lower_a;
                    if (DATA_WIDTH_A == 36) rows[upper_a] <= new_upper_a;
                end
                if (DATA_WIDTH_A != 36 && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
                    latch_a <= word_of(DATA_WIDTH_A, address_a, rows[lower_a], rows[upper_a]);
                else if (DATA_WIDTH_A != 36 && WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= word_of(DATA_WIDTH_A, address_a, new_lower_a, new_upper_a);
            end
        end
    end

    always @(posedge clock_b or posedge async_reset_b) begin
        if (async_reset_b || sync_reset_b) begin
            latch_b <= '0;
            register_b <= '0;
        end else begin
            if (REGMODE_B == "OUTREG" && OCEB && CEB) register_b <= latch_b;
            if (CEB && select_b) begin
                if (WEB && DATA_WIDTH_B != 36) rows[lower_b] <= new_lower_b;
                if (!WEB || DATA_WIDTH_B == 36 || WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= word_of(DATA_WIDTH_B, address_b, rows[lower_b], rows[upper_b]);
                else if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= word_of(DATA_WIDTH_B, address_b, new_lower_b, rows[upper_b]);
            end
        end
    end

    // OUTPUTS
    // In the 36-bit mode port B's word leaves on DOA (bits 17:0) and DOB (bits 35:18).
    wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
    wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on MULTIDRIVEN */
