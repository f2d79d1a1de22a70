// Behavioural 1M x 36 pipelined no-turnaround synchronous SRAM with 1.8 V I/O.
`timescale 1ps/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
module sram_1mx36 #(
    // Timing of an assumed part, in ps. doc/io_timing.rst lists the same figures, and make
    // sram-figures fails when the two differ.
    parameter int TKQ = 3000,           // clock to output valid, maximum
    parameter int TKQX = 1300,          // output hold after the next clock, minimum
    parameter int TKQLZ = 1300,         // clock to low impedance, minimum
    parameter int TKQHZ = 3000,         // clock to high impedance, maximum
    parameter int TOEV = 3000,          // OE_N low to output valid, maximum
    parameter int TOELZ = 0,            // OE_N low to low impedance, minimum
    parameter int TOEHZ = 3000,         // OE_N high to high impedance, maximum
    parameter int TS = 1400,            // input setup
    parameter int TH = 400,             // input hold
    parameter bit CHECK_INPUTS = 1'b1,  // setup and hold of every input, +sram_check_inputs=0 turns it off
    parameter bit CHECK_BUS = 1'b0,     // DQ driven by one side at a time, +sram_check_bus=1 turns it on
    parameter string INIT_FILE = ""     // $readmemh image loaded at time 0
) (
    input  logic        CLK,
    input  logic [19:0] A,
    inout  wire  [35:0] DQ,
    input  logic [3:0]  BW_N,
    input  logic        CE_N,
    input  logic        WE_N,
    input  logic        ADV_LD,
    input  logic        OE_N
);

    typedef enum logic [1:0] {IDLE, READ, WRITE} operation_t;

    logic [35:0] memory [0:(1 << 20) - 1];

    int violations = 0;                 // setup, hold and bus errors seen so far
    bit check_inputs = CHECK_INPUTS;
    bit check_bus = CHECK_BUS;

    initial begin
        int value;
        if ($value$plusargs("sram_check_inputs=%d", value))
            check_inputs = (value != 0);
        if ($value$plusargs("sram_check_bus=%d", value))
            check_bus = (value != 0);
    end

    // MEMORY IMAGE
    // Icarus starts with X everywhere. Verilator has no X, so it starts with a pattern made from
    // the address, which a controller can never mistake for data it wrote.
    string load_file;
    string dump_file;

    initial begin
`ifdef VERILATOR
        for (int address = 0; address < (1 << 20); address++)
            memory[address] = {4'hA, ~address[11:0], address[19:0]};
`endif
        if (INIT_FILE != "")
            $readmemh(INIT_FILE, memory);
        if ($value$plusargs("sram_load=%s", load_file))
            $readmemh(load_file, memory);
    end

    task automatic dump(input string file_name);
        $writememh(file_name, memory);
    endtask

    final
        if ($value$plusargs("sram_dump=%s", dump_file))
            $writememh(dump_file, memory);

    // INPUT TIMING CHECKS
    // Every input change is timed against the clock. DQ is checked only at edges that take write data.
    realtime last_clock = -1.0e9;
    realtime last_input_change = -1.0e9;
    realtime last_dq_change = -1.0e9;

    task automatic report(input string message);
        violations++;
        $display("ERROR: sram_1mx36 %m at %0t ps: %s", $realtime, message);
    endtask

    always @(A or BW_N or CE_N or WE_N or ADV_LD) begin
        last_input_change = $realtime;
        if (check_inputs && $realtime - last_clock < TH && $realtime > 0)
            report("hold violation on address or control");
    end

    always @(DQ)
        last_dq_change = $realtime;

    // PIPELINE
    // A command is taken at edge n. Read data is driven from TKQ after edge n+1 until TKQX after
    // edge n+2, and write data is taken at edge n+2, so reads and writes follow each other with no
    // idle cycle. ADV_LD high repeats the last command on the next address of a 4-word linear burst.
    operation_t  stage_operation [1:2];
    logic [19:0] stage_address [1:2];
    logic [3:0]  stage_bytes_n [1:2];
    operation_t  burst_operation = IDLE;
    logic [19:0] burst_address = '0;

    logic [35:0] hold_value;
    event        hold_event;
    logic [35:0] read_data;
    logic        read_now = 1'b0;
    event        drive_event;

    initial begin
        stage_operation[1] = IDLE;
        stage_operation[2] = IDLE;
    end

    // CORRUPTION HOOK
    // A testbench can have the next read of one address return its word XORed with a mask, as a
    // word merged with another driver on the bus comes back. The memory itself is not changed.
    bit          corrupt_armed = 1'b0;
    logic [19:0] corrupt_address = '0;
    logic [35:0] corrupt_mask = '0;
    int          corrupted = 0;                 // reads corrupted so far

    task automatic corrupt_read(input logic [19:0] address, input logic [35:0] mask);
        corrupt_address = address;
        corrupt_mask = mask;
        corrupt_armed = 1'b1;
    endtask

    always @(posedge CLK) begin
        operation_t operation;
        logic [19:0] address;

        if (check_inputs && $realtime - last_input_change < TS)
            report("setup violation on address or control");
        last_clock = $realtime;

        // write data of the command from edge n-2
        if (stage_operation[2] == WRITE) begin
            if (check_inputs && $realtime - last_dq_change < TS)
                report("setup violation on write data");
            for (int byte_index = 0; byte_index < 4; byte_index++)
                if (!stage_bytes_n[2][byte_index])
                    memory[stage_address[2]][byte_index * 9 +: 9] = DQ[byte_index * 9 +: 9];
            hold_value = DQ;
            -> hold_event;
        end

        // read data of the command from edge n-1, after any write taken at this edge
        read_now = (stage_operation[1] == READ);
        if (read_now)
            read_data = memory[stage_address[1]];
        if (read_now && corrupt_armed && stage_address[1] == corrupt_address) begin
            read_data = read_data ^ corrupt_mask;
            corrupt_armed = 1'b0;
            corrupted++;
        end
        -> drive_event;

        // new command
        if (ADV_LD === 1'b0) begin
            if (CE_N === 1'b1)
                operation = IDLE;
            else if (CE_N === 1'b0 && WE_N === 1'b1)
                operation = READ;
            else if (CE_N === 1'b0 && WE_N === 1'b0)
                operation = WRITE;
            else begin
                operation = IDLE;
                report("unknown CE_N or WE_N with ADV_LD low");
            end
            address = A;
        end else if (ADV_LD === 1'b1) begin
            operation = burst_operation;
            address = {burst_address[19:2], burst_address[1:0] + 2'd1};
        end else begin
            operation = IDLE;
            address = A;
            report("unknown ADV_LD");
        end
        if (operation != IDLE && $isunknown(address))
            report("unknown address");

        burst_operation = operation;
        burst_address = address;
        stage_operation[2] = stage_operation[1];
        stage_address[2] = stage_address[1];
        stage_bytes_n[2] = stage_bytes_n[1];
        stage_operation[1] = operation;
        stage_address[1] = address;
        stage_bytes_n[1] = BW_N;
    end

    always @(hold_event) begin
        #(TH);
        if (check_inputs && DQ !== hold_value)
            report("hold violation on write data");
    end

    // OUTPUT DRIVER
    // The driver has its own enable because Verilator keeps no Z in a variable. Outside the valid
    // window the word is X, or its bitwise inverse in Verilator, which has no X. The inverse
    // breaks the parity of every byte, so a controller that samples too early or too late sees it.
    // Both outputs are written by the processes below rather than assigned, because Verilator
    // missed a continuous assignment from variables written after a delay.
    logic [35:0] word = '0;
    logic        word_valid = 1'b0;
    logic        driving = 1'b0;        // drivers on for a read data cycle
    logic        oe_on = 1'b0;          // drivers allowed on by OE_N
    logic        oe_valid = 1'b0;       // word allowed valid by OE_N
    int          oe_sequence = 0;
    logic        enabled = 1'b0;        // drivers on at the SRAM's pins
    logic [35:0] dq_out = '0;           // what the drivers put on DQ while enabled

    function automatic logic [35:0] invalid(input logic [35:0] data);
`ifdef VERILATOR
        return ~data;
`else
        return 'x;
`endif
    endfunction

    task automatic refresh();
        enabled = driving && oe_on;
        dq_out = (word_valid && oe_valid) ? word : invalid(word);
    endtask

    // CLOCKED DRIVE
    // driving follows the read data cycles, from TKQLZ after the edge that starts one to TKQHZ
    // after the edge that ends one. word_valid covers TKQ after an edge to TKQX after the next.
    // The controller must have let DQ go when the drivers turn on. That comparison with Z stays in
    // the process, where Verilator reads it from the net's enable.
    always @(drive_event) begin
        logic [35:0] data;
        data = read_data;
        if (read_now) begin
            if (driving) begin
                #(TKQX);
                word_valid = 1'b0;
                word = data;
                refresh();
                #(TKQ - TKQX);
            end else begin
                word = data;
                refresh();
                #(TKQLZ);
                if (check_bus && oe_on && DQ !== 36'bz)
                    report("bus contention, DQ still driven when the SRAM turns on");
                driving = 1'b1;
                refresh();
                #(TKQ - TKQLZ);
            end
            word_valid = 1'b1;
            refresh();
        end else if (driving) begin
            #(TKQX);
            word_valid = 1'b0;
            refresh();
            #(TKQHZ - TKQX);
            driving = 1'b0;
            refresh();
        end
    end

    // OUTPUT ENABLE
    // OE_N gates the drivers with no clock. They turn on TOELZ after OE_N falls and are off at the
    // latest TOEHZ after it rises, so OE_N must rise TOEHZ ahead of a clocked turn-on to stop it.
    // The word is valid only from TOEV after the fall, and at once invalid when OE_N rises, since
    // a part gives no hold after it. A stale sequence number drops the timed step of an OE_N edge
    // that was followed by another.
    always @(OE_N) begin
        int sequence_now;
        oe_sequence++;
        sequence_now = oe_sequence;
        if (OE_N === 1'b0) begin
            #(TOELZ);
            if (sequence_now == oe_sequence) begin
                if (check_bus && driving && !oe_on && DQ !== 36'bz)
                    report("bus contention, DQ still driven when the SRAM turns on");
                oe_on = 1'b1;
                refresh();
            end
            #(TOEV - TOELZ);
            if (sequence_now == oe_sequence) begin
                oe_valid = 1'b1;
                refresh();
            end
        end else begin
            oe_valid = 1'b0;
            refresh();
            #(TOEHZ);
            if (sequence_now == oe_sequence) begin
                oe_on = 1'b0;
                refresh();
            end
        end
    end

    initial begin
        #1;
        if (OE_N === 1'b0 && oe_sequence == 0) begin
            oe_on = 1'b1;
            oe_valid = 1'b1;
            refresh();
        end
    end

    // BUS CHECK
    // DQ must carry exactly the SRAM's own word while the drivers are on. Verilator reads an
    // undriven DQ as zero, so a controller that drives zeros is not seen there.
    always @(DQ)
        if (check_bus && enabled && DQ !== dq_out)
            report("bus contention, DQ driven while the SRAM drives");

    assign DQ = enabled ? dq_out : 36'bz;

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on MULTIDRIVEN */
