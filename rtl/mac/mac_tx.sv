// Gigabit RGMII transmitter with class selection, PAUSE generation and PAUSE honouring.
module mac_tx #(
  parameter int CLASSES = 2
) (
  input  logic                     clk_eth,
  input  logic                     rst_eth,

  // CLASS FIFO READ PORTS
  input  logic [CLASSES-1:0]       tx_valid,
  input  logic [CLASSES-1:0][35:0] tx_data,
  output logic [CLASSES-1:0]       tx_ready,
  output logic [CLASSES-1:0]       tx_release,
  input  logic [CLASSES-1:0]       tx_in_reset,

  // PAUSE
  input  logic                     queue_pause_req,   // clk_q
  input  logic                     fifo_pause_req,    // rxc_n
  input  logic                     pause_rx_valid,
  input  logic [15:0]              pause_rx_quanta,
  input  logic [15:0]              pause_quanta,
  input  logic [1:0]               link_index,

  // RGMII
  output logic                     rgmii_tx_ctl,
  output logic [3:0]               rgmii_txd,

  // STATUS
  output logic                     paused,
  output logic [31:0]              cnt_frames,
  output logic [31:0]              cnt_bytes,
  output logic [31:0]              cnt_pause_sent,
  output logic [31:0]              cnt_pause_honoured,
  output logic [31:0]              cnt_aborted
);

  import mac_crc_pkg::*;

  localparam int CLASS_BITS = CLASSES > 2 ? $clog2(CLASSES) : 1;

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;
  localparam logic [3:0] GAP_LAST      = 4'd11;   // 12 idle bytes
  localparam logic [5:0] PAUSE_LAST    = 6'd63;   // 64-byte PAUSE frame
  localparam logic [15:0] QUANTA_MIN   = 16'd64;

  typedef logic [CLASS_BITS-1:0] class_t;

  // PAUSE REQUEST SYNCHRONIZERS
  logic queue_request;
  logic fifo_request;

  cdc_sync_bit queue_pause_sync (
    .clk (clk_eth),
    .rst (rst_eth),
    .d   (queue_pause_req),
    .q   (queue_request)
  );

  cdc_sync_bit fifo_pause_sync (
    .clk (clk_eth),
    .rst (rst_eth),
    .d   (fifo_pause_req),
    .q   (fifo_request)
  );

  // STATE
  typedef enum logic [2:0] {
    W_GAP,
    W_PREAMBLE,
    W_DATA,
    W_PAUSE,
    W_ABORT       // one byte with TX_ER
  } wire_state_t;

  typedef enum logic [1:0] {
    R_IDLE,
    R_SEND,       // words go to the shifter
    R_DRAIN       // rest of an underrun frame, read and dropped
  } reader_state_t;

  wire_state_t   wire_state;
  reader_state_t reader;

  logic [3:0]   gap_count;
  logic [2:0]   preamble_count;
  logic         frame_is_pause;
  class_t       frame_class;

  logic         next_valid;
  logic [34:0]  next_word;        // bit 35 and the byte count of the frame word, bit 32 dropped
  logic         shift_valid;
  logic [31:0]  shift_word;
  logic         shift_last;
  logic [1:0]   shift_count;      // bytes in the word minus one
  logic [1:0]   lane;
  logic [15:0]  frame_bytes;

  logic [5:0]   pause_count;
  logic [5:0]   pause_ahead;      // pause_count plus one
  logic [7:0]   pause_byte;
  logic         pause_fcs;
  logic [31:0]  pause_crc;
  logic [15:0]  frame_quanta;

  // CLASS CHOICE
  // The choice is made from the ports as they were one edge earlier, so the start of a frame does
  // not wait on a FIFO's read port through the whole start decision. A class whose FIFO restarts
  // in that edge is then found empty at its first word and its frame ends with TX_ER. A port
  // that is being read is not offered, because its next frame may not be there yet.
  class_t             first_valid;
  logic [CLASSES-1:0] offered;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth)
      offered <= '0;
    else
      offered <= tx_valid & ~tx_in_reset & ~tx_ready;
  end

  always_comb begin
    first_valid = '0;
    for (int index = CLASSES - 1; index >= 0; index--)
      if (offered[index])
        first_valid = class_t'(index);
  end

  // READ PORT
  logic read_enable;
  logic data_on_wire;
  logic take;
  logic take_last;
  logic restart;
  // The class bit of the last word is not needed, because the port gives the class.
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  assign read_enable = reader == R_DRAIN || (reader == R_SEND && !next_valid);
  assign read_word   = tx_data[frame_class];
  assign take        = read_enable && tx_valid[frame_class];
  assign take_last   = take && read_word[35];
  assign restart     = (reader != R_IDLE || data_on_wire) && tx_in_reset[frame_class];

  // RELEASE
  // A data frame returns its space once its last byte is in the pin registers, so a frame that
  // a reset or a restart cuts on the wire is still in its FIFO and is counted by the reassembler.
  // The tail of an underrun frame, already ended with TX_ER, is released on the edge after its
  // last word is read. Both releases come from flops, so no path runs from a FIFO's read port
  // through the transmitter back into a FIFO.
  logic [CLASSES-1:0] release_sent;

  for (genvar index = 0; index < CLASSES; index++) begin : g_port
    assign tx_ready[index]   = read_enable && frame_class == class_t'(index);
    assign tx_release[index] = release_sent[index];
  end

  // FRAME DECODE
  logic gap_done;
  logic pause_pending;
  logic start_pause;
  logic start_data;
  logic word_end;
  logic frame_end;
  logic underrun;
  logic shift_load;
  logic abort;

  assign gap_done    = gap_count == GAP_LAST;
  assign start_pause = wire_state == W_GAP && gap_done && pause_pending;
  assign start_data  = wire_state == W_GAP && gap_done && !pause_pending && !paused
                       && reader == R_IDLE && |offered;

  assign word_end  = wire_state == W_DATA && lane == shift_count;
  assign frame_end = word_end && shift_last;
  assign underrun  = reader == R_SEND && !next_valid
                     && ((word_end && !shift_last)
                         || (wire_state == W_PREAMBLE && !frame_is_pause
                             && preamble_count == 3'd7 && !shift_valid));
  assign shift_load = next_valid && (!shift_valid || (word_end && !shift_last));
  assign abort      = (restart && reader != R_DRAIN) || underrun;

  assign data_on_wire = wire_state == W_DATA || (wire_state == W_PREAMBLE && !frame_is_pause);

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth)
      release_sent <= '0;
    else
      for (int index = 0; index < CLASSES; index++)
        release_sent[index] <= frame_class == class_t'(index)
                               && ((frame_end && !abort) || (reader == R_DRAIN && take_last));
  end

  // WIRE SEQUENCE
  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      wire_state     <= W_GAP;
      gap_count      <= 4'd0;
      preamble_count <= 3'd0;
      frame_is_pause <= 1'b0;
      frame_class    <= '0;
    end else begin
      case (wire_state)
        W_GAP: begin
          if (!gap_done)
            gap_count <= gap_count + 4'd1;
          if (start_pause || start_data)
            wire_state <= W_PREAMBLE;
          frame_is_pause <= pause_pending;
          if (start_data)
            frame_class <= first_valid;
        end

        W_PREAMBLE: begin
          preamble_count <= preamble_count + 3'd1;
          if (abort)
            wire_state <= W_ABORT;
          else if (preamble_count == 3'd7 && frame_is_pause)
            wire_state <= W_PAUSE;
          else if (preamble_count == 3'd7)
            wire_state <= W_DATA;
        end

        W_DATA: begin
          if (abort)
            wire_state <= W_ABORT;
          else if (frame_end)
            wire_state <= W_GAP;
        end

        W_PAUSE: begin
          if (pause_count == PAUSE_LAST)
            wire_state <= W_GAP;
        end

        W_ABORT:
          wire_state <= W_GAP;

        default:
          wire_state <= W_GAP;
      endcase

      if (wire_state != W_GAP)
        gap_count <= 4'd0;
      if (wire_state != W_PREAMBLE)
        preamble_count <= 3'd0;
    end
  end

  // READER
  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      reader <= R_IDLE;
    end else begin
      case (reader)
        R_IDLE:
          if (start_data)
            reader <= R_SEND;
        R_SEND:
          if (restart || take_last)
            reader <= R_IDLE;
          else if (underrun)
            reader <= R_DRAIN;
        R_DRAIN:
          if (restart || take_last)
            reader <= R_IDLE;
        default:
          reader <= R_IDLE;
      endcase
    end
  end

  // DATA PATH
  // The shifter and the next-word register together keep two words ahead of the wire.
  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      next_valid  <= 1'b0;
      next_word   <= '0;
      shift_valid <= 1'b0;
      shift_word  <= 32'd0;
      shift_last  <= 1'b0;
      shift_count <= 2'd3;
      lane        <= 2'd0;
      frame_bytes <= 16'd0;
    end else begin
      if (reader == R_SEND && take) begin
        next_valid <= 1'b1;
        next_word  <= {read_word[35], read_word[34:33], read_word[31:0]};
      end else if (shift_load) begin
        next_valid <= 1'b0;
      end

      if (shift_load) begin
        shift_valid <= 1'b1;
        shift_word  <= next_word[31:0];
        shift_last  <= next_word[34];
        shift_count <= next_word[34] ? next_word[33:32] : 2'd3;
      end else if (frame_end) begin
        shift_valid <= 1'b0;
      end else if (wire_state == W_DATA) begin
        shift_word <= {shift_word[23:0], 8'd0};
      end

      if (wire_state == W_DATA)
        lane <= word_end ? 2'd0 : lane + 2'd1;
      else
        lane <= 2'd0;

      if (wire_state == W_DATA)
        frame_bytes <= frame_bytes + 16'd1;
      else
        frame_bytes <= 16'd1;

      // a restart or an underrun drops what is held
      if (abort || restart) begin
        next_valid  <= 1'b0;
        shift_valid <= 1'b0;
      end
    end
  end

  // PAUSE FRAME BUILDER
  logic [15:0] quanta_floor;

  function automatic logic [7:0] pause_rom(input logic [5:0] index, input logic [15:0] quanta,
                                           input logic [1:0] link);
    case (index)
      6'd0:    return 8'h01;
      6'd1:    return 8'h80;
      6'd2:    return 8'hC2;
      6'd5:    return 8'h01;
      6'd6:    return 8'h02;
      6'd7:    return 8'h76;
      6'd8:    return 8'h54;
      6'd11:   return {6'd0, link};
      6'd12:   return 8'h88;
      6'd13:   return 8'h08;
      6'd15:   return 8'h01;
      6'd16:   return quanta[15:8];
      6'd17:   return quanta[7:0];
      default: return 8'h00;
    endcase
  endfunction

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      quanta_floor <= QUANTA_MIN;
      pause_count  <= 6'd0;
      pause_ahead  <= 6'd1;
      pause_byte   <= 8'd0;
      pause_fcs    <= 1'b0;
      pause_crc    <= CRC_INIT;
    end else begin
      quanta_floor <= pause_quanta[15:6] == 10'd0 ? QUANTA_MIN : pause_quanta;

      if (wire_state == W_PAUSE) begin
        pause_count <= pause_ahead;
        pause_ahead <= pause_ahead + 6'd1;
        pause_byte  <= pause_rom(pause_ahead, frame_quanta, link_index);
        pause_fcs   <= pause_ahead[5:2] == 4'b1111;
        if (pause_fcs)
          pause_crc <= {8'hFF, pause_crc[31:8]};
        else
          pause_crc <= crc32_byte(pause_crc, pause_byte);
      end else begin
        pause_count <= 6'd0;
        pause_ahead <= 6'd1;
        pause_byte  <= pause_rom(6'd0, frame_quanta, link_index);
        pause_fcs   <= 1'b0;
        pause_crc   <= CRC_INIT;
      end
    end
  end

  // PAUSE SEND CONTROL
  // A request that falls before its XOFF went out cancels the XOFF, so no XON is sent to a
  // partner that was never paused.
  logic        request;
  logic        request_prev;
  logic        partner_paused;
  logic [20:0] refresh_timer;
  logic        refresh_due;

  assign request = queue_request || fifo_request;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      request_prev   <= 1'b0;
      pause_pending  <= 1'b0;
      partner_paused <= 1'b0;
      frame_quanta   <= 16'd0;
      refresh_timer  <= 21'd0;
      refresh_due    <= 1'b0;
    end else begin
      request_prev <= request;
      refresh_due  <= refresh_timer == 21'd1;

      if (refresh_timer != 21'd0)
        refresh_timer <= refresh_timer - 21'd1;

      if (start_pause) begin
        pause_pending  <= 1'b0;
        partner_paused <= request;
        frame_quanta   <= request ? quanta_floor : 16'd0;
        refresh_timer  <= request ? {quanta_floor, 5'd0} : 21'd0;
      end else if (request && !request_prev) begin
        pause_pending <= 1'b1;
      end else if (!request && request_prev) begin
        pause_pending <= partner_paused;
      end else if (refresh_due && request && partner_paused) begin
        pause_pending <= 1'b1;
      end
    end
  end

  // RECEIVED PAUSE
  logic [21:0] hold_timer;
  logic        honour;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      hold_timer <= 22'd0;
      paused     <= 1'b0;
      honour     <= 1'b0;
    end else begin
      honour <= pause_rx_valid && pause_rx_quanta != 16'd0;
      if (pause_rx_valid) begin
        hold_timer <= {pause_rx_quanta, 6'd0};
        paused     <= pause_rx_quanta != 16'd0;
      end else if (paused) begin
        hold_timer <= hold_timer - 22'd1;
        paused     <= hold_timer != 22'd1;
      end
    end
  end

  // PIN REGISTERS
  logic [7:0] out_byte;
  logic       out_ctl_rise;
  logic       out_ctl_fall;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      out_byte     <= 8'd0;
      out_ctl_rise <= 1'b0;
      out_ctl_fall <= 1'b0;
    end else begin
      out_ctl_rise <= wire_state != W_GAP;
      out_ctl_fall <= wire_state != W_GAP && wire_state != W_ABORT;
      case (wire_state)
        W_PREAMBLE: out_byte <= preamble_count == 3'd7 ? SFD_BYTE : PREAMBLE_BYTE;
        W_DATA:     out_byte <= shift_word[31:24];
        W_PAUSE:    out_byte <= pause_fcs ? ~pause_crc[7:0] : pause_byte;
        default:    out_byte <= 8'd0;
      endcase
    end
  end

  for (genvar pin = 0; pin < 4; pin++) begin : g_txd
    ODDRX1F txd_out (
      .SCLK (clk_eth),
      .RST  (rst_eth),
      .D0   (out_byte[pin]),
      .D1   (out_byte[pin+4]),
      .Q    (rgmii_txd[pin])
    );
  end

  ODDRX1F tx_ctl_out (
    .SCLK (clk_eth),
    .RST  (rst_eth),
    .D0   (out_ctl_rise),
    .D1   (out_ctl_fall),
    .Q    (rgmii_tx_ctl)
  );

  // COUNTERS
  logic        inc_frame;
  logic [15:0] inc_frame_bytes;
  logic        inc_pause;
  logic        inc_abort;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      inc_frame          <= 1'b0;
      inc_frame_bytes    <= 16'd0;
      inc_pause          <= 1'b0;
      inc_abort          <= 1'b0;
      cnt_frames         <= 32'd0;
      cnt_bytes          <= 32'd0;
      cnt_pause_sent     <= 32'd0;
      cnt_pause_honoured <= 32'd0;
      cnt_aborted        <= 32'd0;
    end else begin
      inc_frame       <= frame_end && !abort;
      inc_frame_bytes <= frame_bytes;
      inc_pause       <= wire_state == W_PAUSE && pause_count == PAUSE_LAST;
      inc_abort       <= wire_state == W_ABORT;

      if (inc_frame) begin
        cnt_frames <= cnt_frames + 32'd1;
        cnt_bytes  <= cnt_bytes + {16'd0, inc_frame_bytes};
      end
      if (inc_pause) cnt_pause_sent     <= cnt_pause_sent + 32'd1;
      if (honour)    cnt_pause_honoured <= cnt_pause_honoured + 32'd1;
      if (inc_abort) cnt_aborted        <= cnt_aborted + 32'd1;
    end
  end

endmodule
