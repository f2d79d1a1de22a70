// Address decoder that sends each register access to the block or port of its domain.
module reg_router
    import reg_pkg::*;
#(
    parameter int LINKS = 3,
    parameter int PORTS = 2 + 2 * LINKS
) (
    input  logic                        clk,
    input  logic                        rst,

    // SPI side
    input  logic                        access_valid,
    input  logic                        access_write,
    input  logic [15:0]                 access_address,
    input  logic [31:0]                 access_wdata,
    input  logic                        access_close,
    output logic [1:0]                  answer_status,
    output logic [31:0]                 answer_rdata,

    // global registers
    output logic                        global_valid,
    output logic                        global_write,
    output logic [2:0]                  global_offset,
    output logic [31:0]                 global_wdata,
    input  logic [31:0]                 global_rdata,

    // per-link blocks in clk_eth
    output logic [LINKS-1:0]            eth_reg_valid,
    output logic                        eth_reg_write,
    output logic [7:0]                  eth_reg_offset,
    output logic [31:0]                 eth_reg_wdata,
    input  logic [LINKS-1:0][31:0]      eth_reg_rdata,
    input  logic [LINKS-1:0]            eth_reg_known,

    // register ports of the other domains
    output logic [PORTS-1:0]            port_valid,
    output logic                        port_write,
    output logic [7:0]                  port_offset,
    output logic [31:0]                 port_wdata,
    output logic [PORTS-1:0]            port_close,       // two cycles after access_close
    input  logic [PORTS-1:0]            port_done,
    input  logic [PORTS-1:0][1:0]       port_status,
    input  logic [PORTS-1:0][31:0]      port_rdata
);

    localparam int PORT_PIX  = 0;
    localparam int PORT_Q    = 1;
    localparam int PORT_RXC  = 2;
    localparam int PORT_PCAM = 2 + LINKS;


    // INPUT STAGE
    // The access is taken into flops with the address split into page and offset groups, so
    // the decode below is two levels of logic between flops. It costs one clk_eth cycle of the
    // read window.
    localparam int PAGES = LINKS + 1;

    logic             stage_valid;
    logic             stage_write;
    logic             stage_close;
    logic [7:0]       stage_address;
    logic [31:0]      stage_wdata;
    logic [PAGES-1:0] stage_page;       // address[15:8] == page
    logic             stage_global;     // global registers 0 to 4
    logic             stage_qm_global;  // QM_FREE_CELLS and QM_PARITY_ERRORS
    logic             group_pix, group_q, group_rxc, group_pcam, group_eth;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_valid <= 1'b0;
            stage_write <= 1'b0;
            stage_close <= 1'b0;
        end else begin
            stage_valid <= access_valid;
            stage_close <= access_close;
            if (access_valid)
                stage_write <= access_write;
        end
    end

    always_ff @(posedge clk) begin
        if (access_valid) begin
            stage_address <= access_address[7:0];
            stage_wdata   <= access_wdata;
            for (int page = 0; page < PAGES; page++)
                stage_page[page] <= access_address[15:8] == 8'(page);
            stage_global    <= access_address[7:3] == 5'd0 && access_address[2:0] <= 3'd4;
            stage_qm_global <= access_address[7:1] == 7'b0001_000;
            group_pix  <= access_address[7:0] == 8'h00 || access_address[7:0] == 8'h01 || access_address[7:4] == 4'h3;
            group_q    <= access_address[7:0] == 8'h02 || access_address[7:0] == 8'h03 || access_address[7:0] == 8'h04
                          || access_address[7:4] == 4'h2;
            group_rxc  <= access_address[7:0] == 8'h05 || access_address[7:0] == 8'h06 || access_address[7:4] == 4'h1;
            group_pcam <= access_address[7:4] == 4'h4;
            group_eth  <= access_address[7:4] == 4'h5 || access_address[7:4] == 4'h6;
        end
    end

    // DECODE
    // The pages and offset groups are disjoint, so each target's hit is a plain AND of two
    // stage flags and no priority is needed.
    logic                   hit_global;
    logic                   hit_qm_global;
    logic [PORTS-1:0]       hit_port;
    logic [LINKS-1:0]       hit_eth;
    logic                   hit_bad;
    logic                   link_page;
    logic [1:0]             page_link;
    logic [7:0]             target_offset;
    logic [7:0]             link_offset;

    assign link_offset = stage_address[7:0];

    always_comb begin
        hit_global    = stage_page[0] && stage_global;
        hit_qm_global = stage_page[0] && stage_qm_global;
        link_page     = |stage_page[LINKS:1];

        page_link = '0;
        for (int link = 0; link < LINKS; link++)
            if (stage_page[link + 1])
                page_link = 2'(link);

        hit_port = '0;
        hit_port[PORT_PIX] = link_page && group_pix;
        hit_port[PORT_Q]   = (link_page && group_q) || hit_qm_global;
        for (int link = 0; link < LINKS; link++) begin
            hit_port[PORT_RXC + link]  = stage_page[link + 1] && group_rxc;
            hit_port[PORT_PCAM + link] = stage_page[link + 1] && group_pcam;
            hit_eth[link]              = stage_page[link + 1] && group_eth;
        end
        hit_bad = !hit_global && hit_port == '0 && hit_eth == '0;

        // QM_FREE_CELLS and QM_PARITY_ERRORS sit in the clk_q block under link field 3
        if (hit_qm_global)
            target_offset = {2'b11, link_offset[5:0]};
        else if (group_pix || group_q)
            target_offset = {page_link, link_offset[5:0]};
        else
            target_offset = link_offset;
    end

    // DISPATCH
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            global_valid   <= 1'b0;
            global_write   <= 1'b0;
            global_offset  <= '0;
            global_wdata   <= '0;
            eth_reg_valid  <= '0;
            eth_reg_write  <= 1'b0;
            eth_reg_offset <= '0;
            eth_reg_wdata  <= '0;
            port_valid     <= '0;
            port_write     <= 1'b0;
            port_offset    <= '0;
            port_wdata     <= '0;
        end else begin
            global_valid  <= 1'b0;
            eth_reg_valid <= '0;
            port_valid    <= '0;
            if (stage_valid) begin
                global_valid  <= hit_global;
                global_write  <= stage_write;
                global_offset <= stage_address[2:0];
                global_wdata  <= stage_wdata;

                eth_reg_write  <= stage_write;
                eth_reg_offset <= link_offset;
                eth_reg_wdata  <= stage_wdata;
                eth_reg_valid  <= hit_eth;

                port_write  <= stage_write;
                port_offset <= target_offset;
                port_wdata  <= stage_wdata;
                // the two global queue manager registers are read only
                port_valid <= hit_port & ~(PORTS'(stage_write && hit_qm_global) << PORT_Q);
            end
        end
    end

    // READ STATE
    // clk_eth blocks are read LOCAL_WAIT cycles after their valid, ports when their response
    // arrives. The wait covers the supervisor's counter ring and the flops at either end of the
    // local bus.
    localparam logic [3:0] LOCAL_WAIT = 4'd11;

    logic [PORTS-1:0]       read_port;
    logic [LINKS-1:0]       read_eth;
    logic                   read_global;
    logic                   read_bad;
    logic [3:0]             local_wait;
    logic                   local_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_port   <= '0;
            read_eth    <= '0;
            read_global <= 1'b0;
            read_bad    <= 1'b0;
            local_wait  <= '0;
            local_ready <= 1'b0;
        end else begin
            if (local_wait != 4'd0)
                local_wait <= local_wait - 4'd1;
            if (local_wait == 4'd1)
                local_ready <= 1'b1;

            if (stage_valid && !stage_write) begin
                read_port   <= hit_port;
                read_eth    <= hit_eth;
                read_global <= hit_global;
                read_bad    <= hit_bad;
                local_wait  <= LOCAL_WAIT;
                local_ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            port_close <= '0;
        else
            port_close <= stage_close ? read_port : '0;
    end

    // ANSWER CAPTURE
    // Every answer enters a flop at the router before any logic, because the ports and blocks
    // are spread over the die. A flop that does not belong to the open read is held at zero by
    // its synchronous reset, so the selection below is an OR of these flops.
    logic [PORTS-1:0]       capture_done;
    logic [PORTS-1:0][1:0]  capture_status;
    logic [PORTS-1:0][31:0] capture_port;
    logic [LINKS-1:0]       capture_known;
    logic [LINKS-1:0][31:0] capture_eth;
    logic [31:0]            capture_global;
    logic                   capture_local;

    always_ff @(posedge clk) begin
        for (int port = 0; port < PORTS; port++) begin
            capture_done[port]   <= read_port[port] ? port_done[port] : 1'b0;
            capture_status[port] <= read_port[port] ? port_status[port] : 2'd0;
            capture_port[port]   <= read_port[port] ? port_rdata[port] : '0;
        end
        for (int link = 0; link < LINKS; link++) begin
            capture_known[link] <= read_eth[link] && local_ready ? eth_reg_known[link] : 1'b0;
            capture_eth[link]   <= read_eth[link] && local_ready ? eth_reg_rdata[link] : '0;
        end
        capture_global <= read_global && local_ready ? global_rdata : '0;
        capture_local  <= local_ready;
    end

    // ANSWER
    // The slave takes the answer at EDGE_DECIDE, six SCK periods after the dispatch. Status
    // and data are decided separately, and the slave drops the data of any status but OK.
    logic [31:0] answer_or;
    logic [1:0]  status_or;

    always_comb begin
        answer_or = capture_global;
        status_or = '0;
        for (int port = 0; port < PORTS; port++) begin
            answer_or = answer_or | capture_port[port];
            status_or = status_or | capture_status[port];
        end
        for (int link = 0; link < LINKS; link++)
            answer_or = answer_or | capture_eth[link];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            answer_status <= STATUS_BUSY;
            answer_rdata  <= '0;
        end else begin
            answer_rdata <= answer_or;
            if (read_bad)
                answer_status <= STATUS_BAD_ADDRESS;
            else if (read_global || read_eth != '0)
                answer_status <= !capture_local ? STATUS_BUSY
                               : read_global || capture_known != '0 ? STATUS_OK : STATUS_BAD_ADDRESS;
            else if (capture_done != '0)
                answer_status <= status_or;
            else
                answer_status <= STATUS_BUSY;
        end
    end

endmodule
