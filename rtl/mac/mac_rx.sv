// Gigabit RGMII receiver with frame checks, classification and its RX FIFO.
module mac_rx #(
  parameter int FIFO_DEPTH_LOG2 = 11
) (
  // RGMII
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       rgmii_rxc,        // the top level buffers this pin and returns it as rxc
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       rgmii_rx_ctl,
  input  logic [3:0]                 rgmii_rxd,
  input  logic                       rxc,
  input  logic                       rx_rst,

  // QUEUE SIDE
  input  logic                       clk_q,
  input  logic                       q_rst,
  output logic                       q_valid,
  output logic [35:0]                q_data,
  input  logic                       q_ready,
  input  logic                       q_release,
  output logic                       q_in_reset,
  output logic [FIFO_DEPTH_LOG2:0]   q_used,

  // CONFIGURATION
  input  logic [2:0]                 express_pcp_min,
  input  logic [FIFO_DEPTH_LOG2:0]   fifo_xoff_words,
  input  logic [FIFO_DEPTH_LOG2:0]   fifo_xon_words,

  // STATUS
  output logic                       fifo_pause_req,
  output logic                       pause_rx_valid,
  output logic [15:0]                pause_rx_quanta,
  output logic [31:0]                cnt_frames_ok,
  output logic [31:0]                cnt_bytes_ok,
  output logic [31:0]                cnt_fcs_err,
  output logic [31:0]                cnt_runt,
  output logic [31:0]                cnt_oversize,
  output logic [31:0]                cnt_fifo_drop,
  output logic [31:0]                cnt_pause_rx,
  output logic [31:0]                cnt_rx_err
);

  import mac_crc_pkg::*;

  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam logic [10:0] MIN_FRAME     = 11'd64;
  localparam logic [10:0] MAX_FRAME     = 11'd1522;

  // PIN CAPTURE
  logic [4:0] pins;
  logic [4:0] rise_sample;
  logic [4:0] fall_sample;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar pin = 0; pin < 5; pin++) begin : g_iddr
    IDDRX1F iddr (
      .D    (pins[pin]),
      .SCLK (rxc),
      .RST  (rx_rst),
      .Q0   (rise_sample[pin]),
      .Q1   (fall_sample[pin])
    );
  end

  logic       rx_dv;
  logic       rx_er;
  logic [7:0] rx_byte;

  always_ff @(posedge rxc or posedge rx_rst) begin
    if (rx_rst) begin
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
      rx_byte <= 8'd0;
    end else begin
      rx_dv   <= rise_sample[4];
      rx_er   <= rise_sample[4] ^ fall_sample[4];
      rx_byte <= {fall_sample[3:0], rise_sample[3:0]};
    end
  end

  // RX FIFO
  logic                     write_valid;
  logic [35:0]              write_data;
  logic                     write_commit;
  logic                     write_discard;
  logic                     fifo_ready;
  logic                     fifo_in_reset;
  logic [FIFO_DEPTH_LOG2:0] fifo_free;

  cdc_frame_fifo #(
    .WIDTH      (36),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) rx_fifo (
    .wr_clk      (rxc),
    .wr_rst      (rx_rst),
    .wr_valid    (write_valid),
    .wr_data     (write_data),
    .wr_ready    (fifo_ready),
    .wr_commit   (write_commit),
    .wr_discard  (write_discard),
    .wr_in_reset (fifo_in_reset),
    .wr_free     (fifo_free),
    .rd_clk      (clk_q),
    .rd_rst      (q_rst),
    .rd_valid    (q_valid),
    .rd_data     (q_data),
    .rd_ready    (q_ready),
    .rd_release  (q_release),
    .rd_in_reset (q_in_reset),
    .rd_used     (q_used)
  );

  // FRAME STATE
  typedef enum logic [2:0] {
    S_WAIT,      // after a reset, until the FIFO is out of reset and the line is idle
    S_IDLE,
    S_PREAMBLE,
    S_DATA,
    S_DROP       // rest of a burst that is not stored
  } state_t;

  typedef enum logic [1:0] {
    DROP_QUIET,
    DROP_OVERSIZE,
    DROP_ERROR
  } drop_reason_t;

  state_t       state;
  drop_reason_t drop_reason;
  logic         dv_prev;

  logic [10:0]  byte_count;
  logic         runt;          // byte_count below MIN_FRAME
  logic         frame_at_max;  // byte_count at MAX_FRAME
  logic [31:0]  crc;
  logic [1:0]   lane;
  logic [31:0]  assembly;
  logic [31:0]  held_word;
  logic         held_valid;
  logic         fifo_lost;
  logic         vlan_first;
  logic         vlan_tagged;
  logic         frame_class;
  logic         pause_match;
  logic [15:0]  quanta;

  logic         finish_pending;
  logic [10:0]  finish_length;

  logic         inc_ok;
  logic [10:0]  inc_ok_bytes;
  logic         inc_fcs;
  logic         inc_runt;
  logic         inc_oversize;
  logic         inc_fifo_drop;
  logic         inc_pause;
  logic         inc_rx_err;

  // Destination 01-80-C2-00-00-01, EtherType 0x8808, opcode 0x0001
  function automatic logic pause_byte_ok(input logic [10:0] index, input logic [7:0] data);
    case (index)
      11'd0:   return data == 8'h01;
      11'd1:   return data == 8'h80;
      11'd2:   return data == 8'hC2;
      11'd3:   return data == 8'h00;
      11'd4:   return data == 8'h00;
      11'd5:   return data == 8'h01;
      11'd12:  return data == 8'h88;
      11'd13:  return data == 8'h08;
      11'd14:  return data == 8'h00;
      11'd15:  return data == 8'h01;
      default: return 1'b1;
    endcase
  endfunction

  // BYTE DECODE
  logic burst_start;
  logic in_preamble;
  logic fcs_bad;

  assign burst_start = rx_dv && ((state == S_IDLE) || (state == S_WAIT && !dv_prev));
  assign in_preamble = burst_start || (state == S_PREAMBLE && rx_dv);
  assign fcs_bad     = crc != CRC_RESIDUE;

  // FRAME DATAPATH
  // These registers restart in every state but S_DATA and take every cycle in it, so none of
  // their enables waits for the frame checks or for RX_DV. RX_DV is high on every byte of a
  // frame, and the one cycle in S_DATA with RX_DV low ends the frame on values from before
  // that edge, so the idle byte it takes is never used. This keeps RX_DV, which fans out from
  // the pins, off the enables of the datapath and of the oversize flag.
  always_ff @(posedge rxc or posedge rx_rst) begin
    if (rx_rst) begin
      byte_count    <= 11'd0;
      runt          <= 1'b1;
      frame_at_max  <= 1'b0;
      crc           <= CRC_INIT;
      lane          <= 2'd0;
      assembly      <= 32'd0;
      held_word     <= 32'd0;
      held_valid    <= 1'b0;
      vlan_first    <= 1'b0;
      vlan_tagged   <= 1'b0;
      frame_class   <= 1'b1;
      pause_match   <= 1'b0;
      quanta        <= 16'd0;
      write_data    <= 36'd0;
      finish_length <= 11'd0;
      inc_ok_bytes  <= 11'd0;
    end else begin
      if (state != S_DATA) begin
        byte_count   <= 11'd0;
        runt         <= 1'b1;
        frame_at_max <= 1'b0;
        crc          <= CRC_INIT;
        lane         <= 2'd0;
        held_valid   <= 1'b0;
        vlan_first   <= 1'b0;
        vlan_tagged  <= 1'b0;
        frame_class  <= 1'b1;
        pause_match  <= 1'b1;
      end else begin
        byte_count   <= byte_count + 11'd1;
        runt         <= byte_count < MIN_FRAME - 11'd1;
        frame_at_max <= byte_count == MAX_FRAME - 11'd1;
        crc          <= crc32_byte(crc, rx_byte);
        lane         <= lane + 2'd1;

        // word packing, MSB first, one finished word held back
        case (lane)
          2'd0: assembly <= {rx_byte, 24'd0};
          2'd1: assembly[23:16] <= rx_byte;
          2'd2: assembly[15:8] <= rx_byte;
          2'd3: assembly[7:0] <= rx_byte;
        endcase
        if (lane == 2'd3) begin
          held_word  <= {assembly[31:8], rx_byte};
          held_valid <= 1'b1;
        end else if (lane == 2'd0) begin
          held_valid <= 1'b0;
        end

        // header fields
        if (!pause_byte_ok(byte_count, rx_byte))
          pause_match <= 1'b0;
        if (byte_count == 11'd12)
          vlan_first <= rx_byte == 8'h81;
        if (byte_count == 11'd13)
          vlan_tagged <= vlan_first && rx_byte == 8'h00;
        if (byte_count == 11'd14 && vlan_tagged && rx_byte[7:5] >= express_pcp_min)
          frame_class <= 1'b0;
        if (byte_count == 11'd16)
          quanta[15:8] <= rx_byte;
        if (byte_count == 11'd17)
          quanta[7:0] <= rx_byte;
      end

      // The FIFO reads write_data only with write_valid, so it loads on every cycle.
      if (rx_dv)
        write_data <= {4'b0000, held_word};
      else if (lane == 2'd0)
        write_data <= {1'b1, 2'd3, frame_class, held_word};
      else
        write_data <= {1'b1, lane - 2'd1, frame_class, assembly};

      finish_length <= byte_count;
      inc_ok_bytes  <= finish_length;
    end
  end

  // FRAME CONTROL
  always_ff @(posedge rxc or posedge rx_rst) begin
    if (rx_rst) begin
      state           <= S_WAIT;
      drop_reason     <= DROP_QUIET;
      dv_prev         <= 1'b1;
      fifo_lost       <= 1'b0;
      finish_pending  <= 1'b0;
      write_valid     <= 1'b0;
      write_commit    <= 1'b0;
      write_discard   <= 1'b0;
      inc_ok          <= 1'b0;
      inc_fcs         <= 1'b0;
      inc_runt        <= 1'b0;
      inc_oversize    <= 1'b0;
      inc_fifo_drop   <= 1'b0;
      inc_pause       <= 1'b0;
      inc_rx_err      <= 1'b0;
      pause_rx_valid  <= 1'b0;
      pause_rx_quanta <= 16'd0;
    end else begin
      dv_prev        <= rx_dv;
      write_valid    <= 1'b0;
      write_commit   <= 1'b0;
      write_discard  <= 1'b0;
      inc_ok         <= 1'b0;
      inc_fcs        <= 1'b0;
      inc_runt       <= 1'b0;
      inc_oversize   <= 1'b0;
      inc_fifo_drop  <= 1'b0;
      inc_pause      <= 1'b0;
      inc_rx_err     <= 1'b0;
      pause_rx_valid <= 1'b0;

      // A refused last word is caught by the commit below, so S_DATA alone is watched.
      if (state != S_DATA)
        fifo_lost <= 1'b0;
      else if (write_valid && !fifo_ready)
        fifo_lost <= 1'b1;

      if (fifo_in_reset) begin
        // The FIFO drops every stored word itself, so the frame in progress
        // is abandoned without a discard and without being counted.
        state          <= S_WAIT;
        finish_pending <= 1'b0;
      end else begin

        // last word written one cycle ago, commit only if it was taken
        if (finish_pending) begin
          finish_pending <= 1'b0;
          if (fifo_ready && !fifo_lost) begin
            write_commit <= 1'b1;
            inc_ok       <= 1'b1;
          end else begin
            write_discard <= 1'b1;
            inc_fifo_drop <= 1'b1;
          end
        end

        case (state)
          S_WAIT, S_IDLE, S_PREAMBLE: begin
            if (in_preamble) begin
              if (rx_er) begin
                state       <= S_DROP;
                drop_reason <= DROP_ERROR;
              end else if (rx_byte == SFD_BYTE) begin
                state <= S_DATA;
              end else if (rx_byte == PREAMBLE_BYTE) begin
                state <= S_PREAMBLE;
              end else begin
                state       <= S_DROP;
                drop_reason <= DROP_QUIET;
              end
            end else if (state == S_PREAMBLE || (state == S_WAIT && !rx_dv)) begin
              state <= S_IDLE;
            end
          end

          S_DATA: begin
            if (!rx_dv) begin
              state <= S_IDLE;
              if (runt) begin
                write_discard <= 1'b1;
                inc_runt      <= 1'b1;
              end else if (fcs_bad) begin
                write_discard <= 1'b1;
                inc_fcs       <= 1'b1;
              end else if (pause_match) begin
                write_discard   <= 1'b1;
                inc_pause       <= 1'b1;
                pause_rx_valid  <= 1'b1;
                pause_rx_quanta <= quanta;
              end else if (fifo_lost) begin
                write_discard <= 1'b1;
                inc_fifo_drop <= 1'b1;
              end else begin
                write_valid    <= 1'b1;
                finish_pending <= 1'b1;
              end
            end else if (rx_er) begin
              state         <= S_DROP;
              drop_reason   <= DROP_ERROR;
              write_discard <= 1'b1;
            end else if (frame_at_max) begin
              state         <= S_DROP;
              drop_reason   <= DROP_OVERSIZE;
              write_discard <= 1'b1;
            end else if (lane == 2'd0 && held_valid && !fifo_lost) begin
              write_valid <= 1'b1;
            end
          end

          S_DROP: begin
            if (rx_dv && rx_er)
              drop_reason <= DROP_ERROR;
            if (!rx_dv) begin
              state        <= S_IDLE;
              inc_rx_err   <= drop_reason == DROP_ERROR;
              inc_oversize <= drop_reason == DROP_OVERSIZE;
            end
          end

          default: state <= S_WAIT;
        endcase
      end
    end
  end

  // COUNTERS
  always_ff @(posedge rxc or posedge rx_rst) begin
    if (rx_rst) begin
      cnt_frames_ok <= 32'd0;
      cnt_bytes_ok  <= 32'd0;
      cnt_fcs_err   <= 32'd0;
      cnt_runt      <= 32'd0;
      cnt_oversize  <= 32'd0;
      cnt_fifo_drop <= 32'd0;
      cnt_pause_rx  <= 32'd0;
      cnt_rx_err    <= 32'd0;
    end else begin
      if (inc_ok) begin
        cnt_frames_ok <= cnt_frames_ok + 32'd1;
        cnt_bytes_ok  <= cnt_bytes_ok + {21'd0, inc_ok_bytes};
      end
      if (inc_fcs)       cnt_fcs_err   <= cnt_fcs_err + 32'd1;
      if (inc_runt)      cnt_runt      <= cnt_runt + 32'd1;
      if (inc_oversize)  cnt_oversize  <= cnt_oversize + 32'd1;
      if (inc_fifo_drop) cnt_fifo_drop <= cnt_fifo_drop + 32'd1;
      if (inc_pause)     cnt_pause_rx  <= cnt_pause_rx + 32'd1;
      if (inc_rx_err)    cnt_rx_err    <= cnt_rx_err + 32'd1;
    end
  end

  // FIFO WATERMARKS
  // wr_free comes from a register in the FIFO and is a lower bound that trails released
  // space by two rxc edges. It is registered once more here, so the request follows wr_free
  // one cycle late and the compares start at a local flop.
  logic [FIFO_DEPTH_LOG2:0] free_words;

  always_ff @(posedge rxc or posedge rx_rst) begin
    if (rx_rst) begin
      free_words     <= '0;
      fifo_pause_req <= 1'b0;
    end else begin
      free_words <= fifo_free;
      if (free_words < fifo_xoff_words)
        fifo_pause_req <= 1'b1;
      else if (free_words > fifo_xon_words)
        fifo_pause_req <= 1'b0;
    end
  end

endmodule
