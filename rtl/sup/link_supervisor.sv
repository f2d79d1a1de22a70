// Link supervisor: lock and camera clock monitors, flush and restart causes, event counters.
module link_supervisor #(
    parameter int WINDOW_CYCLES  = 125_000,   // 1 ms of clk_eth
    parameter int STOP_CYCLES    = 125,       // 1 us of clk_eth
    parameter int PCAM_EXPECTED  = 41_580,    // pclk_cam_n cycles in a window
    parameter int PCAM_TOLERANCE = 208        // 0.5 %
) (
    input  logic        clk,
    input  logic        rst,

    // MONITORED SIGNALS, ASYNCHRONOUS
    input  logic        ser_lock,
    input  logic        des_lock,
    input  logic        pix_alive,
    input  logic        pcam_toggle,
    input  logic        rxc_toggle,
    input  logic        video_hs,
    input  logic        video_vs,

    // CAUSES
    output logic        link_usable,
    output logic        flush_cause,
    output logic        camera_restart,
    output logic        pcam_reset,
    output logic        rxc_reset,

    // REGISTER BUS, CLK_ETH
    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [7:0]  reg_offset,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_known
);

    localparam int WINDOW_WIDTH = $clog2(WINDOW_CYCLES);

    // SYNCHRONIZERS
    logic ser_sync, des_sync, pix_sync, hs_sync, vs_sync;

    cdc_sync_bit u_ser_sync (.clk(clk), .rst(rst), .d(ser_lock),  .q(ser_sync));
    cdc_sync_bit u_des_sync (.clk(clk), .rst(rst), .d(des_lock),  .q(des_sync));
    cdc_sync_bit u_pix_sync (.clk(clk), .rst(rst), .d(pix_alive), .q(pix_sync));
    cdc_sync_bit u_hs_sync  (.clk(clk), .rst(rst), .d(video_hs),  .q(hs_sync));
    cdc_sync_bit u_vs_sync  (.clk(clk), .rst(rst), .d(video_vs),  .q(vs_sync));

    // CLOCK ACTIVITY
    logic pcam_edge, pcam_stopped, rxc_stopped;

    clock_activity #(.STOP_CYCLES(STOP_CYCLES)) u_pcam_activity (
        .clk         (clk),
        .rst         (rst),
        .toggle      (pcam_toggle),
        .toggle_edge (pcam_edge),
        .stopped     (pcam_stopped)
    );

    // rxc_n is watched for stops only, so its toggle edge is not used
    /* verilator lint_off PINCONNECTEMPTY */
    clock_activity #(.STOP_CYCLES(STOP_CYCLES)) u_rxc_activity (
        .clk         (clk),
        .rst         (rst),
        .toggle      (rxc_toggle),
        .toggle_edge (),
        .stopped     (rxc_stopped)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // EDGES
    // Edges are ignored until the synchronizers have settled after a reset, so that a reset
    // of clk_eth alone counts no lock loss and restarts no camera.
    logic [1:0] settle;
    logic       armed;
    logic       ser_last, des_last, pcam_stopped_last;
    logic       ser_loss, des_loss, des_return, pcam_stop, pcam_return;

    assign armed       = settle == 2'd3;
    assign ser_loss    = armed && ser_last && !ser_sync;
    assign des_loss    = armed && des_last && !des_sync;
    assign des_return  = armed && !des_last && des_sync;
    assign pcam_stop   = !pcam_stopped_last && pcam_stopped;
    assign pcam_return = pcam_stopped_last && !pcam_stopped;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            settle            <= '0;
            ser_last          <= 1'b0;
            des_last          <= 1'b0;
            pcam_stopped_last <= 1'b0;
        end else begin
            if (!armed)
                settle <= settle + 1'b1;
            ser_last          <= ser_sync;
            des_last          <= des_sync;
            pcam_stopped_last <= pcam_stopped;
        end
    end

    // CAMERA CLOCK FREQUENCY
    // Only windows with no stop in them are judged, and the window restarts when the clock
    // returns, so the first verdict comes 1 ms after the return. The count is judged in the
    // cycle after its window ends.
    typedef enum logic [1:0] {
        FREQUENCY_UNKNOWN,
        FREQUENCY_OK,
        FREQUENCY_OFF
    } frequency_t;

    localparam logic [15:0] PCAM_LOW  = 16'(PCAM_EXPECTED - PCAM_TOLERANCE);
    localparam logic [15:0] PCAM_HIGH = 16'(PCAM_EXPECTED + PCAM_TOLERANCE);

    logic [WINDOW_WIDTH-1:0] window_count;
    logic                    window_end;
    logic                    window_clean;
    logic                    judge;
    logic [15:0]             edge_count;
    logic [15:0]             measured;
    logic                    in_range;
    frequency_t              frequency;
    logic                    frequency_return;

    assign window_end       = window_count == WINDOW_WIDTH'(WINDOW_CYCLES - 1);
    assign in_range         = measured >= PCAM_LOW && measured <= PCAM_HIGH;
    assign frequency_return = judge && !pcam_stopped && in_range && frequency == FREQUENCY_OFF;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            window_count <= '0;
            window_clean <= 1'b1;
            judge        <= 1'b0;
            edge_count   <= '0;
            measured     <= '0;
            frequency    <= FREQUENCY_UNKNOWN;
        end else begin
            judge <= window_end && window_clean && !pcam_stopped;

            if (window_end || pcam_return) begin
                window_count <= '0;
                window_clean <= 1'b1;
                edge_count   <= 16'(pcam_edge);
            end else begin
                window_count <= window_count + 1'b1;
                if (pcam_edge && edge_count != 16'hFFFF)
                    edge_count <= edge_count + 1'b1;
            end

            if (pcam_stopped)
                window_clean <= 1'b0;

            if (window_end)
                measured <= edge_count;

            if (pcam_stopped)
                frequency <= FREQUENCY_UNKNOWN;
            else if (judge && in_range)
                frequency <= FREQUENCY_OK;
            else if (judge)
                frequency <= FREQUENCY_OFF;
        end
    end

    // CAUSES
    logic usable_now;
    logic flush_now;
    logic restart_now;

    assign usable_now  = ser_sync && des_sync && pix_sync && !pcam_stopped && frequency == FREQUENCY_OK;
    assign flush_now   = link_usable && !usable_now;
    assign restart_now = des_return || pcam_return || frequency_return;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            link_usable    <= 1'b0;
            flush_cause    <= 1'b0;
            camera_restart <= 1'b0;
            pcam_reset     <= 1'b0;
            rxc_reset      <= 1'b0;
        end else begin
            link_usable    <= usable_now;
            flush_cause    <= flush_now;
            camera_restart <= restart_now;
            pcam_reset     <= pcam_stopped;
            rxc_reset      <= rxc_stopped;
        end
    end

    // DISPLAY RASTER
    // Counted in clk_eth from the synchronized syncs, so the line period is good to one
    // clk_eth cycle. A frame is closed three cycles after the VS leading edge so that the HS
    // edge of the same pixel clock always falls in the frame that ends there.
    logic        hs_last, vs_last;
    logic        hs_rise;
    logic [2:0]  frame_delay;
    logic [11:0] line_timer, line_period;
    logic [11:0] line_count, lines_per_frame;

    assign hs_rise = hs_sync && !hs_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            hs_last         <= 1'b0;
            vs_last         <= 1'b0;
            frame_delay     <= '0;
            line_timer      <= '0;
            line_period     <= '0;
            line_count      <= '0;
            lines_per_frame <= '0;
        end else begin
            hs_last     <= hs_sync;
            vs_last     <= vs_sync;
            frame_delay <= {frame_delay[1:0], vs_sync && !vs_last};

            if (hs_rise) begin
                line_period <= line_timer;
                line_timer  <= 12'd1;
            end else if (line_timer != 12'hFFF) begin
                line_timer <= line_timer + 1'b1;
            end

            if (frame_delay[2]) begin
                lines_per_frame <= line_count;
                line_count      <= 12'(hs_rise);
            end else if (hs_rise && line_count != 12'hFFF) begin
                line_count <= line_count + 1'b1;
            end
        end
    end

    // LOCAL BUS INPUT
    // The bus comes from the register router's flops across the die, so it enters flops here
    // before any decode. The router waits for the answer long enough to cover this cycle.
    logic       bus_valid;
    logic       bus_write;
    logic [7:0] bus_offset;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            bus_valid <= 1'b0;
        else
            bus_valid <= reg_valid;
    end

    // Kept, because the three supervisors' copies have the same inputs and synthesis would
    // otherwise merge them into one set that drives all three decodes across the die.
    (* keep *) always_ff @(posedge clk) begin
        bus_write  <= reg_write;
        bus_offset <= reg_offset;
    end

    // EVENT COUNTERS
    localparam int EVENTS = 5;

    logic              counter_access;
    logic [EVENTS-1:0] event_clear;
    logic              count_done;
    logic [31:0]       event_count;

    assign counter_access = bus_valid && bus_offset >= 8'h50 && bus_offset <= 8'h54;

    always_comb begin
        event_clear = '0;
        if (counter_access && bus_write)
            event_clear[bus_offset[2:0]] = 1'b1;
    end

    event_counter_bank #(.COUNTERS(EVENTS)) u_counters (
        .clk        (clk),
        .rst        (rst),
        .step       ({restart_now, flush_now, pcam_stop, des_loss, ser_loss}),
        .clear      (event_clear),
        .read       (counter_access && !bus_write),
        .read_index (bus_offset[2:0]),
        .read_done  (count_done),
        .read_count (event_count)
    );

    // REGISTER READ
    // A counter read completes up to seven cycles after reg_valid, when the counter comes round
    // the ring. A write of any value clears a counter, so the write data is not looked at.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] write_data_unused;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] status_word;

    assign write_data_unused = reg_wdata;
    assign status_word = {8'd0, rxc_stopped, link_usable, frequency == FREQUENCY_UNKNOWN,
                          frequency == FREQUENCY_OFF, pcam_stopped, pix_sync, des_sync, ser_sync,
                          measured};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_rdata <= '0;
            reg_known <= 1'b0;
        end else if (count_done) begin
            reg_rdata <= event_count;
        end else if (bus_valid) begin
            reg_known <= 1'b1;
            case (bus_offset)
                8'h50, 8'h51, 8'h52, 8'h53, 8'h54:
                    reg_rdata <= '0;
                8'h55: reg_rdata <= {4'd0, lines_per_frame, 4'd0, line_period};
                8'h56: reg_rdata <= status_word;
                default: begin
                    reg_rdata <= '0;
                    reg_known <= 1'b0;
                end
            endcase
        end
    end

endmodule
