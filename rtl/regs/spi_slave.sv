// SPI mode 0 slave of the host register bus, oversampled in clk_eth.
module spi_slave
    import reg_pkg::*;
(
    input  logic        clk,
    input  logic        rst,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_oe,

    output logic        access_valid,
    output logic        access_write,
    output logic [15:0] access_address,
    output logic [31:0] access_wdata,
    output logic        access_close,     // read answer taken, or CS_N rose before it
    input  logic [1:0]  answer_status,
    input  logic [31:0] answer_rdata
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h0B;
    localparam logic [5:0] STATUS_PREFIX = 6'b101000;

    // Rising SCK edges of a transaction, counted from 1
    localparam logic [6:0] EDGE_COMMAND  = 7'd8;
    localparam logic [6:0] EDGE_ADDRESS  = 7'd24;
    localparam logic [6:0] EDGE_DECIDE   = 7'd30;
    localparam logic [6:0] EDGE_STATUS   = 7'd31;
    localparam logic [6:0] EDGE_WRITE    = 7'd56;
    localparam logic [6:0] EDGE_LAST     = 7'd63;

    // PIN SYNCHRONIZERS
    logic sck_sync, cs_n_sync, mosi_sync;

    cdc_sync_bit u_sck_sync (.clk(clk), .rst(rst), .d(spi_sck), .q(sck_sync));
    cdc_sync_bit #(.RESET_VALUE(1'b1)) u_cs_n_sync (.clk(clk), .rst(rst), .d(spi_cs_n), .q(cs_n_sync));
    cdc_sync_bit u_mosi_sync (.clk(clk), .rst(rst), .d(spi_mosi), .q(mosi_sync));

    // EDGE FLAGS
    // Each flag says which edge the next rising SCK edge is, from edge_count one cycle earlier.
    // Rising edges are at least 4 clk_eth cycles apart, so a flag has always settled, and the
    // compares stay out of the enables of the address, data and MISO registers.
    logic [6:0] edge_count;
    logic       at_command, at_address, at_write, at_prefix_start, at_prefix_end;
    logic       at_decide, at_status, at_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            at_command      <= 1'b0;
            at_address      <= 1'b0;
            at_write        <= 1'b0;
            at_prefix_start <= 1'b0;
            at_prefix_end   <= 1'b0;
            at_decide       <= 1'b0;
            at_status       <= 1'b0;
            at_last         <= 1'b0;
        end else begin
            at_command      <= edge_count == EDGE_COMMAND - 7'd1;
            at_address      <= edge_count == EDGE_ADDRESS - 7'd1;
            at_write        <= edge_count == EDGE_WRITE - 7'd1;
            at_prefix_start <= edge_count == EDGE_ADDRESS - 7'd2;
            at_prefix_end   <= edge_count == EDGE_DECIDE - 7'd2;
            at_decide       <= edge_count == EDGE_DECIDE - 7'd1;
            at_status       <= edge_count == EDGE_STATUS - 7'd1;
            at_last         <= edge_count == EDGE_LAST - 7'd1;
        end
    end

    // SHIFT AND DECODE
    logic        sck_last;
    logic        sck_rise;
    logic [30:0] shift_in;
    logic [31:0] shift_next;
    logic        read_command;
    logic        write_command;
    logic [5:0]  prefix;
    logic        prefix_phase;
    logic        data_phase;
    logic [31:0] shift_out;
    logic        status_low;
    logic        read_open;

    assign sck_rise   = sck_sync && !sck_last;
    assign shift_next = {shift_in[30:0], mosi_sync};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sck_last       <= 1'b0;
            edge_count     <= '0;
            shift_in       <= '0;
            read_command   <= 1'b0;
            write_command  <= 1'b0;
            prefix         <= '0;
            prefix_phase   <= 1'b0;
            data_phase     <= 1'b0;
            shift_out      <= '0;
            status_low     <= 1'b0;
            read_open      <= 1'b0;
            spi_miso       <= 1'b0;
            spi_miso_oe    <= 1'b0;
            access_valid   <= 1'b0;
            access_write   <= 1'b0;
            access_address <= '0;
            access_wdata   <= '0;
            access_close   <= 1'b0;
        end else begin
            sck_last     <= sck_sync;
            spi_miso_oe  <= !cs_n_sync;
            access_write <= write_command;     // settled long before either access
            access_valid <= 1'b0;
            access_close <= 1'b0;

            if (cs_n_sync) begin
                edge_count    <= '0;
                read_command  <= 1'b0;
                write_command <= 1'b0;
                prefix_phase  <= 1'b0;
                data_phase    <= 1'b0;
                spi_miso      <= 1'b0;
                if (read_open) begin
                    read_open    <= 1'b0;
                    access_close <= 1'b1;
                end
            end else if (sck_rise) begin
                shift_in <= shift_next[30:0];
                if (edge_count != 7'h7F)
                    edge_count <= edge_count + 7'd1;

                // MISO moves just after the edge on which the host took the previous bit
                spi_miso <= 1'b0;

                if (at_command) begin
                    read_command  <= shift_next[7:0] == COMMAND_READ;
                    write_command <= shift_next[7:0] == COMMAND_WRITE;
                end

                if (at_address) begin
                    access_address <= shift_next[15:0];
                    if (read_command) begin
                        access_valid <= 1'b1;
                        read_open    <= 1'b1;
                    end
                end

                if (at_write && write_command) begin
                    access_valid <= 1'b1;
                    access_wdata <= shift_next;
                end

                // READ ANSWER
                if (at_prefix_start) begin
                    prefix       <= STATUS_PREFIX;
                    prefix_phase <= read_command;
                end

                if (prefix_phase) begin
                    spi_miso <= prefix[5];
                    prefix   <= {prefix[4:0], 1'b0};
                end

                if (at_prefix_end)
                    prefix_phase <= 1'b0;

                if (read_command && at_decide) begin
                    status_low   <= answer_status[0];
                    shift_out    <= answer_status == STATUS_OK ? answer_rdata : '0;
                    spi_miso     <= answer_status[1];
                    read_open    <= 1'b0;
                    access_close <= 1'b1;
                end

                if (read_command && at_status) begin
                    spi_miso   <= status_low;
                    data_phase <= 1'b1;
                end

                if (data_phase) begin
                    spi_miso  <= shift_out[31];
                    shift_out <= {shift_out[30:0], 1'b0};
                end

                if (at_last)
                    data_phase <= 1'b0;
            end
        end
    end

endmodule
