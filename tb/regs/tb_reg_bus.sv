`timescale 1ps / 1fs
module tb_regs_clock #(
    parameter real PERIOD_PS = 8000.0,
    parameter real PHASE_PS  = 0.0
) (
    input  logic enable,
    output logic clk
);

    initial begin
        clk = 1'b0;
        #(PHASE_PS);
        forever begin
            if (enable) begin
                clk = 1'b1;
                #(PERIOD_PS / 2.0);
                clk = 1'b0;
                #(PERIOD_PS / 2.0);
            end else begin
                #(PERIOD_PS / 2.0);
            end
        end
    end

endmodule

module tb_reg_bus;

    localparam int LINKS = 3;
    localparam int PORTS = 8;
    localparam int SINKS = PORTS + LINKS;       // far ports, then the clk_eth blocks of each link

    localparam logic [7:0] STATUS_OK          = 8'hA0;
    localparam logic [7:0] STATUS_IN_RESET    = 8'hA1;
    localparam logic [7:0] STATUS_BUSY        = 8'hA2;
    localparam logic [7:0] STATUS_BAD_ADDRESS = 8'hA3;

    // CHECKS
    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 30)
                $display("FAIL at %0t ps: %s", $time, what);
        end
    endfunction

    int unsigned random_state = 32'h1f2e_3d4c;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // CLOCKS
    logic [PORTS-1:0] far_enable = '1;
    logic             clk_eth, clk_pix, clk_q;
    logic [LINKS-1:0] rxc, pclk_cam;

    tb_regs_clock #(.PERIOD_PS(8000.0),  .PHASE_PS(0.0))    u_clk_eth  (.enable(1'b1),          .clk(clk_eth));
    tb_regs_clock #(.PERIOD_PS(13468.0), .PHASE_PS(1700.0)) u_clk_pix  (.enable(far_enable[0]), .clk(clk_pix));
    tb_regs_clock #(.PERIOD_PS(12000.0), .PHASE_PS(5100.0)) u_clk_q    (.enable(far_enable[1]), .clk(clk_q));
    tb_regs_clock #(.PERIOD_PS(7999.2),  .PHASE_PS(300.0))  u_rxc_0    (.enable(far_enable[2]), .clk(rxc[0]));
    tb_regs_clock #(.PERIOD_PS(7999.2),  .PHASE_PS(3900.0)) u_rxc_1    (.enable(far_enable[3]), .clk(rxc[1]));
    tb_regs_clock #(.PERIOD_PS(7999.2),  .PHASE_PS(6100.0)) u_rxc_2    (.enable(far_enable[4]), .clk(rxc[2]));
    tb_regs_clock #(.PERIOD_PS(24050.0), .PHASE_PS(2200.0)) u_pcam_0   (.enable(far_enable[5]), .clk(pclk_cam[0]));
    tb_regs_clock #(.PERIOD_PS(24050.0), .PHASE_PS(9700.0)) u_pcam_1   (.enable(far_enable[6]), .clk(pclk_cam[1]));
    tb_regs_clock #(.PERIOD_PS(24050.0), .PHASE_PS(17300.0)) u_pcam_2  (.enable(far_enable[7]), .clk(pclk_cam[2]));

    logic [PORTS-1:0] far_clk;

    assign far_clk = {pclk_cam, rxc, clk_q, clk_pix};

    // RESETS
    // Each domain is held by the testbench or by its SOFT_RESET bit, as the top level does.
    logic [PORTS-1:0] far_hold = '1;
    logic             eth_hold = 1'b1;
    logic [9:0]       soft_reset;
    logic [PORTS-1:0] far_rst;
    logic             rst_eth;

    localparam int SOFT_BIT [PORTS] = '{0, 1, 3, 4, 5, 6, 7, 8};

    reset_sync u_reset_eth (.clk(clk_eth), .rst_in(eth_hold || soft_reset[9]), .rst(rst_eth));

    for (genvar p = 0; p < PORTS; p++) begin : g_reset
        reset_sync u_reset (.clk(far_clk[p]), .rst_in(far_hold[p] || soft_reset[SOFT_BIT[p]]), .rst(far_rst[p]));
    end

    // DEVICE
    logic                   spi_sck  = 1'b0;
    logic                   spi_cs_n = 1'b1;
    logic                   spi_mosi = 1'b0;
    logic                   spi_miso;
    logic                   spi_miso_oe;
    logic                   irq_n;
    logic [6:0]             irq_event = '0;
    logic [2:0]             pll_lock = 3'b101;
    logic                   display_aligned = 1'b1;
    logic [LINKS-1:0]       camera_running = 3'b010;

    logic [SINKS-1:0]       sink_clk;
    logic [SINKS-1:0]       sink_rst;
    logic [SINKS-1:0]       sink_valid;
    logic [SINKS-1:0]       sink_write;
    logic [SINKS-1:0][7:0]  sink_offset;
    logic [SINKS-1:0][31:0] sink_wdata;
    logic [SINKS-1:0][31:0] sink_rdata;
    logic [SINKS-1:0]       sink_known;
    logic [SINKS-1:0]       count_event = '0;
    logic [SINKS-1:0]       collide = '0;

    logic [LINKS-1:0]       eth_valid;
    logic                   eth_write;
    logic [7:0]             eth_offset;
    logic [31:0]            eth_wdata;
    logic [LINKS-1:0]       rxc_valid, rxc_write, pcam_valid, pcam_write;
    logic [LINKS-1:0][7:0]  rxc_offset, pcam_offset;
    logic [LINKS-1:0][31:0] rxc_wdata, pcam_wdata;

    reg_bus #(.LINKS(LINKS)) dut (
        .clk_eth         (clk_eth),
        .rst_eth         (rst_eth),
        .spi_sck         (spi_sck),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_miso_oe     (spi_miso_oe),
        .irq_n           (irq_n),
        .pll_lock        (pll_lock),
        .display_aligned (display_aligned),
        .camera_running  (camera_running),
        .irq_event       (irq_event),
        .soft_reset      (soft_reset),
        .eth_reg_valid   (eth_valid),
        .eth_reg_write   (eth_write),
        .eth_reg_offset  (eth_offset),
        .eth_reg_wdata   (eth_wdata),
        .eth_reg_rdata   (sink_rdata[SINKS-1:PORTS]),
        .eth_reg_known   (sink_known[SINKS-1:PORTS]),
        .clk_pix         (clk_pix),
        .rst_pix         (far_rst[0]),
        .pix_reg_valid   (sink_valid[0]),
        .pix_reg_write   (sink_write[0]),
        .pix_reg_offset  (sink_offset[0]),
        .pix_reg_wdata   (sink_wdata[0]),
        .pix_reg_rdata   (sink_rdata[0]),
        .pix_reg_known   (sink_known[0]),
        .clk_q           (clk_q),
        .rst_q           (far_rst[1]),
        .q_reg_valid     (sink_valid[1]),
        .q_reg_write     (sink_write[1]),
        .q_reg_offset    (sink_offset[1]),
        .q_reg_wdata     (sink_wdata[1]),
        .q_reg_rdata     (sink_rdata[1]),
        .q_reg_known     (sink_known[1]),
        .rxc             (rxc),
        .rst_rxc         (far_rst[4:2]),
        .rxc_reg_valid   (rxc_valid),
        .rxc_reg_write   (rxc_write),
        .rxc_reg_offset  (rxc_offset),
        .rxc_reg_wdata   (rxc_wdata),
        .rxc_reg_rdata   (sink_rdata[4:2]),
        .rxc_reg_known   (sink_known[4:2]),
        .pclk_cam        (pclk_cam),
        .rst_pcam        (far_rst[7:5]),
        .pcam_reg_valid  (pcam_valid),
        .pcam_reg_write  (pcam_write),
        .pcam_reg_offset (pcam_offset),
        .pcam_reg_wdata  (pcam_wdata),
        .pcam_reg_rdata  (sink_rdata[7:5]),
        .pcam_reg_known  (sink_known[7:5])
    );

    assign sink_valid[4:2]  = rxc_valid;
    assign sink_write[4:2]  = rxc_write;
    assign sink_offset[4:2] = rxc_offset;
    assign sink_wdata[4:2]  = rxc_wdata;
    assign sink_valid[7:5]  = pcam_valid;
    assign sink_write[7:5]  = pcam_write;
    assign sink_offset[7:5] = pcam_offset;
    assign sink_wdata[7:5]  = pcam_wdata;
    assign sink_clk         = {{LINKS{clk_eth}}, far_clk};
    assign sink_rst         = {{LINKS{rst_eth}}, far_rst};

    for (genvar link = 0; link < LINKS; link++) begin : g_eth_bus
        assign sink_valid[PORTS + link]  = eth_valid[link];
        assign sink_write[PORTS + link]  = eth_write;
        assign sink_offset[PORTS + link] = eth_offset;
        assign sink_wdata[PORTS + link]  = eth_wdata;
    end

    // STAND-IN REGISTER FILES
    // clk_pix and clk_q hold all three links under the link field of the offset, and clk_q
    // also holds the two global queue manager registers under link field 3.
    tb_reg_standin #(.ENTRIES(3), .OFFSETS({8'h81, 8'h41, 8'h01}), .SEED(16'h1100),
                     .COUNTER_OFFSET(8'h30), .REGISTERED(1'b1)) u_pix (
        .clk(sink_clk[0]), .rst(sink_rst[0]), .reg_valid(sink_valid[0]), .reg_write(sink_write[0]),
        .reg_offset(sink_offset[0]), .reg_wdata(sink_wdata[0]), .reg_rdata(sink_rdata[0]),
        .reg_known(sink_known[0]), .count_event(count_event[0]), .collide(collide[0]));

    tb_reg_standin #(.ENTRIES(11),
                     .OFFSETS({8'hD1, 8'hD0, 8'h84, 8'h83, 8'h82, 8'h44, 8'h43, 8'h42, 8'h04, 8'h03, 8'h02}),
                     .SEED(16'h2200), .COUNTER_OFFSET(8'h20), .REGISTERED(1'b0)) u_q (
        .clk(sink_clk[1]), .rst(sink_rst[1]), .reg_valid(sink_valid[1]), .reg_write(sink_write[1]),
        .reg_offset(sink_offset[1]), .reg_wdata(sink_wdata[1]), .reg_rdata(sink_rdata[1]),
        .reg_known(sink_known[1]), .count_event(count_event[1]), .collide(collide[1]));

    for (genvar link = 0; link < LINKS; link++) begin : g_standin
        tb_reg_standin #(.ENTRIES(2), .OFFSETS({8'h06, 8'h05}), .SEED(16'h3300 + 16'(link)),
                         .COUNTER_OFFSET(8'h10), .REGISTERED(1'b0)) u_rxc (
            .clk(sink_clk[2 + link]), .rst(sink_rst[2 + link]), .reg_valid(sink_valid[2 + link]),
            .reg_write(sink_write[2 + link]), .reg_offset(sink_offset[2 + link]),
            .reg_wdata(sink_wdata[2 + link]), .reg_rdata(sink_rdata[2 + link]),
            .reg_known(sink_known[2 + link]), .count_event(count_event[2 + link]),
            .collide(collide[2 + link]));

        tb_reg_standin #(.ENTRIES(2), .OFFSETS({8'h49, 8'h48}), .SEED(16'h4400 + 16'(link)),
                         .COUNTER_OFFSET(8'h40), .REGISTERED(1'b1)) u_pcam (
            .clk(sink_clk[5 + link]), .rst(sink_rst[5 + link]), .reg_valid(sink_valid[5 + link]),
            .reg_write(sink_write[5 + link]), .reg_offset(sink_offset[5 + link]),
            .reg_wdata(sink_wdata[5 + link]), .reg_rdata(sink_rdata[5 + link]),
            .reg_known(sink_known[5 + link]), .count_event(count_event[5 + link]),
            .collide(collide[5 + link]));

        tb_reg_standin #(.ENTRIES(2), .OFFSETS({8'h61, 8'h60}), .SEED(16'h5500 + 16'(link)),
                         .COUNTER_OFFSET(8'h50), .REGISTERED(1'b1)) u_eth (
            .clk(sink_clk[PORTS + link]), .rst(sink_rst[PORTS + link]),
            .reg_valid(sink_valid[PORTS + link]), .reg_write(sink_write[PORTS + link]),
            .reg_offset(sink_offset[PORTS + link]), .reg_wdata(sink_wdata[PORTS + link]),
            .reg_rdata(sink_rdata[PORTS + link]), .reg_known(sink_known[PORTS + link]),
            .count_event(count_event[PORTS + link]), .collide(collide[PORTS + link]));
    end

    // WRITE LOG AND PORT PROBES
    logic [39:0]      write_log [SINKS][$];
    logic [PORTS-1:0] probe_access;
    logic [PORTS-1:0] probe_in_reset;
    logic [PORTS-1:0] probe_done;
    bit               probe_in_reset_last [PORTS];
    bit               access_in_reset [PORTS];
    bit               access_first [PORTS];
    int               access_count [PORTS];
    real              access_time [PORTS];
    real              round_trip_max [PORTS];

    for (genvar s = 0; s < SINKS; s++) begin : g_log
        always @(posedge sink_clk[s])
            if (!sink_rst[s] && sink_valid[s] && sink_write[s])
                write_log[s].push_back({sink_offset[s], sink_wdata[s]});
    end

    // The port's access in the first cycle after its in-reset flag falls is the one that
    // the reset rule is about, so each access is classified here.
    for (genvar p = 0; p < PORTS; p++) begin : g_probe
        assign probe_access[p]   = dut.g_port[p].u_master.access_seen;
        assign probe_in_reset[p] = dut.g_port[p].u_master.in_reset;
        assign probe_done[p]     = dut.g_port[p].u_master.done;

        always @(posedge clk_eth) begin
            if (probe_access[p]) begin
                access_count[p]++;
                access_in_reset[p] = probe_in_reset[p];
                access_first[p]    = !probe_in_reset[p] && probe_in_reset_last[p];
                access_time[p]     = $realtime;
            end
            if (probe_done[p] && dut.g_port[p].u_master.status == 2'd0 && access_time[p] > 0.0) begin
                if ($realtime - access_time[p] > round_trip_max[p])
                    round_trip_max[p] = $realtime - access_time[p];
                access_time[p] = 0.0;
            end
            probe_in_reset_last[p] = probe_in_reset[p];
        end
    end

    // IRQ COLLISION
    // With irq_collide set, an event is raised on every IRQ_STATUS bit in the very cycle that
    // a write clears it.
    logic       irq_collide = 1'b0;
    logic [6:0] irq_pulse = '0;

    assign irq_event = irq_pulse | (irq_collide ? dut.u_global.irq_clear : 7'd0);

    // SPI MASTER
    // MISO reaches the host 7 ns after the clk_eth edge that drives it (output and board).
    real  half_ps = 25000.0;
    logic miso_at_host;
    logic oe_at_host;

    always @(spi_miso)    miso_at_host <= #7000 spi_miso;
    always @(spi_miso_oe) oe_at_host   <= #7000 spi_miso_oe;

    task automatic spi_transfer(input logic [63:0] out_bits, input int bits, output logic [63:0] in_bits);
        in_bits  = '0;
        spi_cs_n = 1'b0;
        for (int i = 0; i < bits; i++) begin
            spi_mosi = out_bits[bits - 1 - i];
            #(half_ps);
            spi_sck = 1'b1;
            if (i >= 24)
                check(oe_at_host === 1'b1, "MISO driven during the transfer");
            in_bits = {in_bits[62:0], miso_at_host};
            #(half_ps);
            spi_sck = 1'b0;
        end
        #(half_ps);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(half_ps > 50000.0 ? half_ps : 50000.0);
    endtask

    task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
        logic [63:0] ignored;
        spi_transfer({8'h00, 8'h02, address, data}, 56, ignored);
    endtask

    task automatic spi_read(input logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
        logic [63:0] bits;
        spi_transfer({8'h0B, address, 40'd0}, 64, bits);
        status = bits[39:32];
        data   = bits[31:0];
    endtask

    // REGISTER MODEL
    // Every stand-in entry and global register by address, with its sink and default.
    typedef struct {
        logic [15:0] address;
        int          sink;
        logic [7:0]  offset;
        logic [31:0] reset_value;
        bit          writable;
        bit          counter;
    } entry_t;

    entry_t      entries [$];
    logic [31:0] expected [int];

    function automatic logic [31:0] standin_default(input logic [15:0] seed, input logic [7:0] offset);
        return {seed, offset, ~offset};
    endfunction

    function automatic void add_entry(input logic [15:0] address, input int sink, input logic [7:0] offset,
                                      input logic [31:0] reset_value, input bit writable, input bit counter);
        entry_t entry;
        entry.address     = address;
        entry.sink        = sink;
        entry.offset      = offset;
        entry.reset_value = reset_value;
        entry.writable    = writable;
        entry.counter     = counter;
        entries.push_back(entry);
        expected[int'(address)] = reset_value;
    endfunction

    function automatic void build_model();
        for (int link = 0; link < LINKS; link++) begin
            logic [15:0] base = 16'h0100 + 16'(link) * 16'h0100;
            logic [1:0]  field = 2'(link);
            add_entry(base + 16'h01, 0, {field, 6'h01}, standin_default(16'h1100, {field, 6'h01}), 1, 0);
            for (int offset = 2; offset <= 4; offset++)
                add_entry(base + 16'(offset), 1, {field, 6'(offset)}, standin_default(16'h2200, {field, 6'(offset)}), 1, 0);
            add_entry(base + 16'h05, 2 + link, 8'h05, standin_default(16'h3300 + 16'(link), 8'h05), 1, 0);
            add_entry(base + 16'h06, 2 + link, 8'h06, standin_default(16'h3300 + 16'(link), 8'h06), 1, 0);
            add_entry(base + 16'h10, 2 + link, 8'h10, 32'd0, 0, 1);
            add_entry(base + 16'h40, 5 + link, 8'h40, 32'd0, 0, 1);
            add_entry(base + 16'h48, 5 + link, 8'h48, standin_default(16'h4400 + 16'(link), 8'h48), 1, 0);
            add_entry(base + 16'h49, 5 + link, 8'h49, standin_default(16'h4400 + 16'(link), 8'h49), 1, 0);
            add_entry(base + 16'h50, PORTS + link, 8'h50, 32'd0, 0, 1);
            add_entry(base + 16'h60, PORTS + link, 8'h60, standin_default(16'h5500 + 16'(link), 8'h60), 1, 0);
            add_entry(base + 16'h61, PORTS + link, 8'h61, standin_default(16'h5500 + 16'(link), 8'h61), 1, 0);
        end
        add_entry(16'h0130, 0, 8'h30, 32'd0, 0, 1);
        add_entry(16'h0120, 1, 8'h20, 32'd0, 0, 1);
        add_entry(16'h0010, 1, 8'hD0, standin_default(16'h2200, 8'hD0), 0, 0);
        add_entry(16'h0011, 1, 8'hD1, standin_default(16'h2200, 8'hD1), 0, 0);
    endfunction

    function automatic void reset_model(input int sink);
        foreach (entries[i])
            if (entries[i].sink == sink)
                expected[int'(entries[i].address)] = entries[i].reset_value;
    endfunction

    function automatic int sink_of(input logic [15:0] address);
        foreach (entries[i])
            if (entries[i].address == address)
                return entries[i].sink;
        return -1;
    endfunction

    function automatic logic [15:0] first_address(input int sink, input bit writable);
        foreach (entries[i])
            if (entries[i].sink == sink && entries[i].writable == writable && !entries[i].counter)
                return entries[i].address;
        return 16'hFFFF;
    endfunction

    function automatic logic [15:0] counter_address(input int sink);
        foreach (entries[i])
            if (entries[i].sink == sink && entries[i].counter)
                return entries[i].address;
        return 16'hFFFF;
    endfunction

    task automatic expect_read(input logic [15:0] address, input logic [7:0] want_status,
                               input logic [31:0] want_data, input string what);
        logic [7:0]  status;
        logic [31:0] data;
        spi_read(address, status, data);
        check(status == want_status && data == want_data,
              $sformatf("%s: read 0x%04h gave 0x%02h 0x%08h, expected 0x%02h 0x%08h",
                        what, address, status, data, want_status, want_data));
    endtask

    task automatic settle_ns(input int ns);
        #(real'(ns) * 1000.0);
    endtask

    // CASE: EVERY REGISTER AT ONE RATE
    task automatic case_registers();
        logic [31:0] value;
        expect_read(16'h0000, STATUS_OK, 32'h7654_0001, "ID");
        expect_read(16'h0001, STATUS_OK, 32'h0000_020D, "CLOCK_STATUS");
        expect_read(16'h0002, STATUS_OK, 32'h0, "SOFT_RESET default");
        expect_read(16'h0003, STATUS_OK, 32'h0, "IRQ_STATUS default");
        expect_read(16'h0004, STATUS_OK, 32'h0, "IRQ_ENABLE default");

        foreach (entries[i])
            expect_read(entries[i].address, STATUS_OK, expected[int'(entries[i].address)], "default");

        foreach (entries[i]) begin
            value = random32();
            spi_write(entries[i].address, value);
            if (entries[i].writable)
                expected[int'(entries[i].address)] = value;
            else if (entries[i].counter)
                expected[int'(entries[i].address)] = 0;
        end
        foreach (entries[i])
            expect_read(entries[i].address, STATUS_OK, expected[int'(entries[i].address)], "after write");

        spi_write(16'h0004, 32'hFFFF_FF2A);
        expect_read(16'h0004, STATUS_OK, 32'h0000_002A, "IRQ_ENABLE written");
        spi_write(16'h0000, 32'h1234_5678);
        expect_read(16'h0000, STATUS_OK, 32'h7654_0001, "ID after a write");
    endtask

    // CASE: BAD ADDRESSES
    task automatic case_bad_address();
        logic [15:0] router_bad [11] = '{16'h0005, 16'h000F, 16'h0012, 16'h00FF, 16'h0107, 16'h010F,
                                         16'h0170, 16'h01FF, 16'h0400, 16'h8000, 16'hFFFF};
        logic [15:0] domain_bad [5]  = '{16'h0118, 16'h0238, 16'h024A, 16'h0355, 16'h0125};
        foreach (router_bad[i]) begin
            spi_write(router_bad[i], 32'hDEAD_BEEF);
            expect_read(router_bad[i], STATUS_BAD_ADDRESS, 32'h0, "router bad address");
        end
        foreach (domain_bad[i])
            expect_read(domain_bad[i], STATUS_BAD_ADDRESS, 32'h0, "unknown offset in a domain");
        foreach (entries[i])
            expect_read(entries[i].address, STATUS_OK, expected[int'(entries[i].address)], "untouched by bad writes");
    endtask

    // CASE: DOMAIN IN RESET
    task automatic case_domain_reset();
        for (int port = 0; port < PORTS; port++) begin
            logic [15:0] address = first_address(port, 1);
            spi_write(address, 32'h0BAD_0000 + port);
            expected[int'(address)] = 32'h0BAD_0000 + port;
            far_hold[port] = 1'b1;
            settle_ns(300);
            expect_read(address, STATUS_IN_RESET, 32'h0, $sformatf("port %0d in reset", port));
            spi_write(address, 32'h5555_0000 + port);
            for (int other = 0; other < PORTS; other++)
                if (other != port)
                    expect_read(first_address(other, 1), STATUS_OK, expected[int'(first_address(other, 1))],
                                $sformatf("port %0d while port %0d is in reset", other, port));
            far_hold[port] = 1'b0;
            reset_model(port);
            settle_ns(500);
            expect_read(address, STATUS_OK, expected[int'(address)], $sformatf("port %0d after reset, write dropped", port));
        end
    endtask

    // CASE: FIRST ACCESS AFTER A RESET ENDS
    // The reset is released at a swept time so that the access reaches the port on every
    // cycle around the fall of its in-reset flag, the first cycle after it included.
    task automatic case_first_access();
        real far_period [PORTS] = '{13468.0, 12000.0, 7999.2, 7999.2, 7999.2, 24050.0, 24050.0, 24050.0};
        for (int port = 0; port < PORTS; port++) begin
            for (int kind = 0; kind < 2; kind++) begin
                bit          write = kind[0];
                int          first_hits = 0;
                logic [15:0] address = first_address(port, 1);
                for (int step = 0; step < 32; step++) begin
                    logic [7:0]  status;
                    logic [31:0] data;
                    logic [31:0] value = {16'hF000 + 16'(port), 16'(step)};
                    real         access_ps = (write ? 111.0 : 47.0) * half_ps + 38000.0;
                    real         release_ps = access_ps - 3.0 * far_period[port] - 20000.0 + (real'(step) - 16.0) * 2000.0;
                    int          count_before;
                    far_hold[port] = 1'b1;
                    settle_ns(200);
                    reset_model(port);
                    count_before = access_count[port];
                    fork
                        begin
                            if (write)
                                spi_write(address, value);
                            else
                                spi_read(address, status, data);
                        end
                        begin
                            #(release_ps);
                            far_hold[port] = 1'b0;
                        end
                    join
                    check(access_count[port] == count_before + 1, $sformatf("port %0d step %0d: access reached the port", port, step));
                    if (access_first[port])
                        first_hits++;
                    if (write) begin
                        if (!access_in_reset[port])
                            expected[int'(address)] = value;
                        settle_ns(300);
                        expect_read(address, STATUS_OK, expected[int'(address)],
                                    $sformatf("port %0d step %0d write, in reset %0d, first %0d",
                                              port, step, access_in_reset[port], access_first[port]));
                    end else if (access_in_reset[port]) begin
                        check(status == STATUS_IN_RESET && data == 0,
                              $sformatf("port %0d step %0d read in reset gave 0x%02h", port, step, status));
                    end else if (port >= 5 && status == STATUS_BUSY) begin
                        // BUSY is a normal answer to the first read of a camera port after its
                        // reset (register_bus.rst), and every read of this case is the first
                        // after a reset. The read is then made again.
                        settle_ns(300);
                        expect_read(address, STATUS_OK, expected[int'(address)],
                                    $sformatf("port %0d step %0d read again after BUSY", port, step));
                    end else begin
                        check(status == STATUS_OK && data == expected[int'(address)],
                              $sformatf("port %0d step %0d read after reset (first %0d) gave 0x%02h 0x%08h",
                                        port, step, access_first[port], status, data));
                    end
                end
                check(first_hits > 0, $sformatf("port %0d %s: no access landed in the first cycle after reset",
                                                port, write ? "write" : "read"));
            end
        end
    endtask

    // CASE: CLK_ETH RESET
    // Registers of clk_eth return to their defaults, the far domains keep theirs, and a
    // transaction whose CS_N falls around the release works.
    task automatic case_eth_reset();
        logic [15:0] far_address = first_address(5, 1);
        logic [15:0] eth_address = first_address(PORTS, 1);
        spi_write(16'h0004, 32'h0000_0055);
        spi_write(far_address, 32'hCAFE_0001);
        spi_write(eth_address, 32'hCAFE_0002);
        expected[int'(far_address)] = 32'hCAFE_0001;
        for (int step = 0; step < 12; step++) begin
            eth_hold = 1'b1;
            settle_ns(200);
            check(spi_miso_oe === 1'b0, "MISO released in clk_eth reset");
            for (int link = 0; link < LINKS; link++)
                reset_model(PORTS + link);
            @(posedge clk_eth);
            fork
                begin
                    #(7000.0);
                    eth_hold = 1'b0;
                end
                begin
                    // rst_eth falls 9 ns after the release, and CS_N falls from the release
                    // to three cycles after rst_eth
                    #(7000.0 + real'(step) * 3000.0);
                    expect_read(16'h0004, STATUS_OK, 32'h0, $sformatf("IRQ_ENABLE after clk_eth reset, step %0d", step));
                end
            join
            expect_read(eth_address, STATUS_OK, expected[int'(eth_address)], "clk_eth block after its reset");
            expect_read(far_address, STATUS_OK, 32'hCAFE_0001, "far register kept through a clk_eth reset");
        end
    endtask

    // CASE: BUSY AND RETRY
    // pclk_cam_0 is stopped without a reset, so a read cannot finish in time. The late response
    // must be dropped, and the retry must see the write issued after the busy read.
    task automatic case_busy();
        logic [15:0] address = first_address(5, 1);
        logic [7:0]  status;
        logic [31:0] data;
        int          late_ok = 0;
        int          late_busy = 0;

        spi_write(address, 32'h1111_1111);
        far_enable[5] = 1'b0;
        expect_read(address, STATUS_BUSY, 32'h0, "read with the clock stopped");
        spi_write(address, 32'h2222_2222);
        expect_read(address, STATUS_BUSY, 32'h0, "second read with the clock stopped");
        far_enable[5] = 1'b1;
        settle_ns(500);
        expect_read(address, STATUS_OK, 32'h2222_2222, "retry after the clock returns");

        // clock back at swept points around the status decision
        // The write ahead of each read is still in the request crossing when the clock stops, so
        // the read waits for that handshake as well as its own round trip. The sweep therefore
        // starts 36 half periods into the read, before its request leaves the SPI slave.
        for (int step = 0; step < 40; step++) begin
            logic [31:0] old_value = 32'h3300_0000 + step;
            logic [31:0] new_value  = 32'h4400_0000 + step;
            spi_write(address, old_value);
            far_enable[5] = 1'b0;
            settle_ns(100);
            fork
                spi_read(address, status, data);
                begin
                    #(36.0 * half_ps + real'(step) * 10000.0);
                    far_enable[5] = 1'b1;
                end
            join
            check((status == STATUS_OK && data == old_value) || (status == STATUS_BUSY && data == 0),
                  $sformatf("step %0d: read as the clock returns gave 0x%02h 0x%08h", step, status, data));
            if (status == STATUS_OK)
                late_ok++;
            else
                late_busy++;
            spi_write(address, new_value);
            expect_read(address, STATUS_OK, new_value, $sformatf("step %0d: read after a late response", step));
        end
        expected[int'(address)] = 32'h4400_0027;
        $display("clock return sweep: %0d reads in time, %0d busy", late_ok, late_busy);
        check(late_ok > 0 && late_busy > 0, "the sweep reached both sides of the decision");

        // The late answer of a busy read of one register lands while a read of another
        // register of the same port is open. It must never be taken for that read.
        late_ok = 0;
        for (int step = 0; step < 24; step++) begin
            logic [15:0] other = first_address(5, 1) + 16'd1;
            spi_write(address, 32'hAAAA_0000 + step);
            spi_write(other, 32'hBBBB_0000 + step);
            far_enable[5] = 1'b0;
            settle_ns(100);
            expect_read(address, STATUS_BUSY, 32'h0, "first read with the clock stopped");
            fork
                spi_read(other, status, data);
                begin
                    #(36.0 * half_ps + real'(step) * 8000.0);
                    far_enable[5] = 1'b1;
                end
            join
            check((status == STATUS_OK && data == 32'hBBBB_0000 + step) || (status == STATUS_BUSY && data == 0),
                  $sformatf("step %0d: read of 0x%04h after a late answer gave 0x%02h 0x%08h", step, other, status, data));
            if (status == STATUS_OK)
                late_ok++;
            expected[int'(address)] = 32'hAAAA_0000 + step;
            expected[int'(other)]   = 32'hBBBB_0000 + step;
        end
        check(late_ok > 0, "a read completed behind a late answer");
    endtask

    // CASE: COUNTER CLEAR MEETS A COUNT
    task automatic pulse_counts(input int sink, input int count);
        for (int i = 0; i < count; i++) begin
            @(posedge sink_clk[sink]);
            count_event[sink] <= 1'b1;
            @(posedge sink_clk[sink]);
            count_event[sink] <= 1'b0;
        end
    endtask

    task automatic case_counters();
        for (int sink = 0; sink < SINKS; sink++) begin
            logic [15:0] address = counter_address(sink);
            if (address == 16'hFFFF)
                continue;
            spi_write(address, 0);
            settle_ns(300);
            pulse_counts(sink, 5 + sink);
            expect_read(address, STATUS_OK, 32'(5 + sink), $sformatf("sink %0d counter after counts", sink));
            collide[sink] = 1'b1;
            spi_write(address, 32'hFFFF_FFFF);
            settle_ns(300);
            collide[sink] = 1'b0;
            expect_read(address, STATUS_OK, 32'd1, $sformatf("sink %0d counter clear met a count", sink));
            spi_write(address, 0);
            expect_read(address, STATUS_OK, 32'd0, $sformatf("sink %0d counter clear alone", sink));
        end
    endtask

    // CASE: INTERRUPTS
    task automatic irq_events(input logic [6:0] bits);
        @(posedge clk_eth);
        irq_pulse <= bits;
        @(posedge clk_eth);
        irq_pulse <= '0;
    endtask

    task automatic expect_irq(input logic [6:0] status, input logic [6:0] enable, input string what);
        expect_read(16'h0003, STATUS_OK, 32'(status), {what, ": IRQ_STATUS"});
        settle_ns(20);
        check(irq_n === !(|(status & enable)), $sformatf("%s: irq_n %b", what, irq_n));
    endtask

    task automatic case_irq();
        spi_write(16'h0004, 32'h0);
        irq_events(7'b100_1001);
        expect_irq(7'b100_1001, 7'h00, "events, all masked");
        spi_write(16'h0004, 32'h0000_0008);
        expect_irq(7'b100_1001, 7'h08, "bit 3 enabled");
        spi_write(16'h0003, 32'h0000_0008);
        expect_irq(7'b100_0001, 7'h08, "bit 3 cleared");
        spi_write(16'h0004, 32'h0000_007F);
        expect_irq(7'b100_0001, 7'h7F, "all enabled");
        spi_write(16'h0003, 32'hFFFF_FFFE);
        expect_irq(7'b000_0001, 7'h7F, "write 1 clears, 0 keeps");

        irq_collide = 1'b1;
        spi_write(16'h0003, 32'h0000_0001);
        irq_collide = 1'b0;
        expect_irq(7'b000_0001, 7'h7F, "event in the cycle of its clear");
        irq_collide = 1'b1;
        spi_write(16'h0003, 32'h0000_0000);
        irq_collide = 1'b0;
        expect_irq(7'b000_0001, 7'h7F, "no event without a clear");
        spi_write(16'h0003, 32'h0000_0001);
        expect_irq(7'b000_0000, 7'h7F, "clear alone");
        irq_events(7'b010_0000);
        expect_irq(7'b010_0000, 7'h7F, "bit 5 event");
        spi_write(16'h0004, 32'h0);
        expect_irq(7'b010_0000, 7'h00, "masked again");
        spi_write(16'h0003, 32'h7F);
    endtask

    // CASE: SOFT RESETS
    task automatic case_soft_reset();
        for (int port = 0; port < PORTS; port++) begin
            logic [15:0] address = first_address(port, 1);
            spi_write(address, 32'h5AFE_0000 + port);
            spi_write(16'h0002, 32'(1) << SOFT_BIT[port]);
            expect_read(16'h0002, STATUS_OK, 32'(1) << SOFT_BIT[port], "SOFT_RESET read back");
            expect_read(address, STATUS_IN_RESET, 32'h0, $sformatf("port %0d held by SOFT_RESET", port));
            expect_read(first_address((port + 1) % PORTS, 1), STATUS_OK,
                        expected[int'(first_address((port + 1) % PORTS, 1))], "neighbour of a soft reset");
            spi_write(16'h0002, 32'h0);
            reset_model(port);
            settle_ns(300);
            expect_read(address, STATUS_OK, expected[int'(address)], $sformatf("port %0d after its soft reset", port));
        end
        spi_write(16'h0002, 32'h0000_0004);
        check(soft_reset == 10'h004, "clk_cam soft reset bit");
        spi_write(16'h0002, 32'h0);

        spi_write(16'h0004, 32'h0000_0033);
        fork
            spi_write(16'h0002, 32'h0000_0200);
            begin
                @(posedge rst_eth);
                check(soft_reset[9] === 1'b1, "clk_eth soft reset holds rst_eth");
            end
        join
        for (int link = 0; link < LINKS; link++)
            reset_model(PORTS + link);
        expect_read(16'h0002, STATUS_OK, 32'h0, "SOFT_RESET clears itself");
        expect_read(16'h0004, STATUS_OK, 32'h0, "IRQ_ENABLE back to its default");
        check(soft_reset == 10'h0, "no soft reset left");
    endtask

    // CASE: WRITE ORDER
    task automatic case_order();
        int base [SINKS];
        for (int sink = 0; sink < SINKS; sink++)
            base[sink] = write_log[sink].size();
        for (int i = 0; i < 24; i++) begin
            int sink = (i % 3 == 2) ? int'(random32() % SINKS) : 5;
            logic [15:0] address = first_address(sink, 1);
            spi_write(address, 32'h0D00_0000 + i);
            expected[int'(address)] = 32'h0D00_0000 + i;
        end
        settle_ns(500);
        for (int sink = 0; sink < SINKS; sink++) begin
            int previous = -1;
            for (int i = base[sink]; i < write_log[sink].size(); i++) begin
                int number = int'(write_log[sink][i][23:0]);
                check(write_log[sink][i][31:24] == 8'h0D && number > previous,
                      $sformatf("sink %0d write %0d out of order", sink, number));
                previous = number;
            end
        end
        check(write_log[5].size() - base[5] >= 16, "burst to pclk_cam_0 applied in full");
        foreach (entries[i])
            expect_read(entries[i].address, STATUS_OK, expected[int'(entries[i].address)], "after ordered writes");
    endtask

    // SEQUENCE
    initial begin
        string cases;
        int    rate_khz;

        if (!$value$plusargs("cases=%s", cases))
            cases = "registers";
        if ($value$plusargs("rate_khz=%d", rate_khz))
            half_ps = 1.0e9 / (2.0 * real'(rate_khz));
        void'($value$plusargs("seed=%d", random_state));
        for (int p = 0; p < PORTS; p++) begin
            access_count[p]        = 0;
            access_time[p]         = 0.0;
            round_trip_max[p]      = 0.0;
            probe_in_reset_last[p] = 1'b1;
        end
        build_model();

        #(300000.0);
        eth_hold = 1'b0;
        far_hold = '0;
        #(1000000.0);
        check(spi_miso_oe === 1'b0, "MISO released while CS_N is high");

        $display("SCK %0.3f MHz, cases %s", 1.0e6 / (2.0 * half_ps), cases);
        for (int i = 0; i < cases.len(); i++) begin
            automatic string name = "";
            while (i < cases.len() && cases[i] != ",") begin
                name = {name, cases[i]};
                i++;
            end
            $display("case %s at %0t ps", name, $time);
            case (name)
                "registers":    case_registers();
                "bad_address":  case_bad_address();
                "domain_reset": case_domain_reset();
                "first_access": case_first_access();
                "eth_reset":    case_eth_reset();
                "busy":         case_busy();
                "counters":     case_counters();
                "irq":          case_irq();
                "soft_reset":   case_soft_reset();
                "order":        case_order();
                default:        check(1'b0, {"unknown case ", name});
            endcase
        end

        for (int p = 0; p < PORTS; p++)
            $display("port %0d longest read round trip %0.1f ns", p, round_trip_max[p] / 1000.0);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed > 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #(400.0e9);
        $display("FAIL: time-out");
        $finish;
    end

endmodule
