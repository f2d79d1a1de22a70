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
  input  logic                     rxc,
  input  logic                     rst_rxc,
  input  logic                     pause_rx_valid,    // rxc_n
  input  logic [15:0]              pause_rx_quanta,   // rxc_n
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

  logic [1:0]   queue_count;
  logic         queue_filled;     // queue_count is not zero
  logic [1:0][34:0] queue_word;   // bit 35 and the byte count of the frame word, bit 32 dropped
  logic         queue_write;      // entry that the next word goes to
  logic         queue_read;       // entry that the shifter loads next
  logic         shift_valid;
  logic [31:0]  shift_word;
  logic         shift_last;
  logic [1:0]   shift_count;      // bytes in the word minus one
  logic [1:0]   lane;
  logic         lane_last;        // lane equals shift_count
  logic [15:0]  frame_bytes;

  logic [5:0]   pause_count;
  logic [5:0]   pause_ahead;      // pause_count plus one
  logic [7:0]   pause_byte;
  logic         pause_fcs;
  logic [31:0]  pause_crc;
  logic [15:0]  frame_quanta;
  logic         partner_hold;     // a received PAUSE holds data frames

  // PORT REGISTERS
  // Every signal from the class FIFOs lands in a flop here before any decision uses it, and
  // tx_ready is a flop, so the wire between a FIFO and the transmitter has a whole cycle.
  logic [CLASSES-1:0]       port_valid;
  logic [CLASSES-1:0]       port_reset;
  logic [CLASSES-1:0]       asked;         // tx_ready one edge late
  logic [CLASSES-1:0][35:0] port_data;
  logic [CLASSES-1:0]       ready_flop;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      port_valid <= '0;
      port_reset <= '1;
      asked      <= '0;
    end else begin
      port_valid <= tx_valid;
      port_reset <= tx_in_reset;
      asked      <= ready_flop;
    end
  end

  always_ff @(posedge clk_eth)
    port_data <= tx_data;

  // CLASS CHOICE
  // The choice is made from the port registers, so a class whose FIFO restarts in the edge
  // before the start is found empty at its first word and its frame ends with TX_ER. A port
  // that was asked for a word is not offered, because its next frame may not be there yet.
  class_t             first_valid;
  logic [CLASSES-1:0] offered;

  assign offered = port_valid & ~port_reset & ~asked;

  always_comb begin
    first_valid = '0;
    for (int index = CLASSES - 1; index >= 0; index--)
      if (offered[index])
        first_valid = class_t'(index);
  end

  // READ PORT
  // A word asked for in one cycle is seen in the port registers in the next, so tx_ready is
  // never high in two cycles running. That keeps the reader from taking the first word of the
  // next frame before it has seen the last word of this one, which the release would cover.
  logic data_on_wire;
  logic take;
  logic take_last;
  logic enqueue;
  logic restart;
  logic room;
  logic ask;
  class_t ask_class;
  // The class bit of the last word is not needed, because the port gives the class.
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  // Only the port of frame_class is ever asked, so the take needs no class select.
  logic [CLASSES-1:0] port_last;

  for (genvar index = 0; index < CLASSES; index++) begin : g_last
    assign port_last[index] = port_data[index][35];
  end

  assign read_word   = port_data[frame_class];
  assign take        = |(asked & port_valid);
  assign take_last   = |(asked & port_valid & port_last);
  assign enqueue     = reader == R_SEND && take;
  assign restart     = (reader != R_IDLE || data_on_wire) && port_reset[frame_class];

  // RELEASE
  // A data frame returns its space once its last byte is in the pin registers, so a frame that
  // a reset or a restart cuts on the wire is still in its FIFO and is counted by the reassembler.
  // The tail of an underrun frame, already ended with TX_ER, is released on the edge after its
  // last word is seen in the port registers. Both releases come from flops.
  logic [CLASSES-1:0] release_sent;

  for (genvar index = 0; index < CLASSES; index++) begin : g_port
    assign tx_ready[index]   = ready_flop[index];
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
  assign start_data  = wire_state == W_GAP && gap_done && !pause_pending && !partner_hold
                       && reader == R_IDLE && |offered;

  assign word_end  = wire_state == W_DATA && lane_last;
  assign frame_end = word_end && shift_last;
  assign underrun  = reader == R_SEND && !queue_filled
                     && ((word_end && !shift_last)
                         || (wire_state == W_PREAMBLE && !frame_is_pause
                             && preamble_count == 3'd7 && !shift_valid));
  assign shift_load = queue_filled && (!shift_valid || (word_end && !shift_last));
  assign abort      = (restart && reader != R_DRAIN) || underrun;

  assign data_on_wire = wire_state == W_DATA || (wire_state == W_PREAMBLE && !frame_is_pause);

  // WORD REQUEST
  // A word is asked for only if the queue has room for it when it arrives, two edges later.
  assign room      = queue_count == 2'd0 || (queue_count == 2'd1 && !enqueue);
  assign ask       = !(|ready_flop) && !take_last && !restart
                     && (start_data || reader == R_DRAIN || (reader == R_SEND && room));
  assign ask_class = start_data ? first_valid : frame_class;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth)
      ready_flop <= '0;
    else
      for (int index = 0; index < CLASSES; index++)
        ready_flop[index] <= ask && ask_class == class_t'(index);
  end

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth)
      release_sent <= '0;
    else
      for (int index = 0; index < CLASSES; index++)
        release_sent[index] <= frame_class == class_t'(index)
                               && ((frame_end && !abort) || (reader == R_DRAIN && take_last)
                                   || (underrun && take_last));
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
  // The shifter and a queue of two words keep up to three words ahead of the wire. The queue
  // entries load only on a take, so the shifter's decision stays out of their enables. The
  // queue's fill and the end of a word are kept as flags, so the load decision starts at flops.
  logic [34:0] in_word;
  logic [34:0] queue_head;
  logic [1:0]  queue_count_next;
  logic [1:0]  lane_next;
  logic [1:0]  shift_count_next;

  assign in_word    = {read_word[35], read_word[34:33], read_word[31:0]};
  assign queue_head = queue_word[queue_read];

  always_comb begin
    queue_count_next = queue_count;
    if (abort || restart)
      queue_count_next = 2'd0;
    else if (enqueue && !shift_load)
      queue_count_next = queue_count + 2'd1;
    else if (!enqueue && shift_load)
      queue_count_next = queue_count - 2'd1;
  end

  assign lane_next        = wire_state == W_DATA && !word_end ? lane + 2'd1 : 2'd0;
  assign shift_count_next = !shift_load ? shift_count : queue_head[34] ? queue_head[33:32] : 2'd3;

  always_ff @(posedge clk_eth) begin
    if (enqueue)
      queue_word[queue_write] <= in_word;
  end

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      queue_count  <= 2'd0;
      queue_filled <= 1'b0;
      queue_write  <= 1'b0;
      queue_read   <= 1'b0;
      shift_valid  <= 1'b0;
      shift_word   <= 32'd0;
      shift_last   <= 1'b0;
      shift_count  <= 2'd3;
      lane         <= 2'd0;
      lane_last    <= 1'b0;
      frame_bytes  <= 16'd0;
    end else begin
      queue_count  <= queue_count_next;
      queue_filled <= queue_count_next != 2'd0;
      if (enqueue)
        queue_write <= !queue_write;
      if (shift_load)
        queue_read <= !queue_read;

      shift_count <= shift_count_next;
      if (shift_load) begin
        shift_valid <= 1'b1;
        shift_word  <= queue_head[31:0];
        shift_last  <= queue_head[34];
      end else if (frame_end) begin
        shift_valid <= 1'b0;
      end else if (wire_state == W_DATA) begin
        shift_word <= {shift_word[23:0], 8'd0};
      end

      lane      <= lane_next;
      lane_last <= lane_next == shift_count_next;

      if (wire_state == W_DATA)
        frame_bytes <= frame_bytes + 16'd1;
      else
        frame_bytes <= 16'd1;

      // a restart or an underrun drops what is held
      if (abort || restart) begin
        queue_write <= 1'b0;
        queue_read  <= 1'b0;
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
  // The pause time runs in rxc, which a clk_eth reset leaves alone, so the transmitter keeps
  // the rest of a partner's pause after its own reset. The level comes across a synchronizer
  // that resets to paused, so the first edges after a clk_eth reset hold data back as well.
  logic        report_valid;    // pause_rx_valid one rxc edge late
  logic [15:0] report_quanta;
  logic [21:0] hold_timer;
  logic        hold_level;

  // The report comes from the receiver, so it lands in a flop before the timer uses it.
  always_ff @(posedge rxc or posedge rst_rxc) begin
    if (rst_rxc) begin
      report_valid  <= 1'b0;
      report_quanta <= 16'd0;
    end else begin
      report_valid  <= pause_rx_valid;
      report_quanta <= pause_rx_quanta;
    end
  end

  always_ff @(posedge rxc or posedge rst_rxc) begin
    if (rst_rxc) begin
      hold_timer <= 22'd0;
      hold_level <= 1'b0;
    end else begin
      if (report_valid) begin
        hold_timer <= {report_quanta, 6'd0};
        hold_level <= report_quanta != 16'd0;
      end else if (hold_level) begin
        hold_timer <= hold_timer - 22'd1;
        hold_level <= hold_timer != 22'd1;
      end
    end
  end

  cdc_sync_bit #(
    .RESET_VALUE (1'b1)
  ) hold_sync (
    .clk (clk_eth),
    .rst (rst_eth),
    .d   (hold_level),
    .q   (partner_hold)
  );

  // The status reads low in reset, although the hold itself resets high.
  logic out_of_reset;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth)
      out_of_reset <= 1'b0;
    else
      out_of_reset <= 1'b1;
  end

  assign paused = partner_hold && out_of_reset;

  // HONOURED COUNT
  // Each report with non-zero quanta flips a toggle in rxc, and clk_eth counts the changes.
  // Neither end has a reset, and the clk_eth end keeps following the toggle while rst_eth is
  // high, so a reset of either domain alone neither adds nor drops a count. They start at zero,
  // as the flops do after configuration. Two reports closer than about three clk_eth cycles
  // would cancel, which PAUSE frames, at least 84 byte times apart, never are.
  logic honour_toggle;
  logic honour_synced;
  logic honour_seen;
  logic honour;

  initial begin
    honour_toggle = 1'b0;
    honour_seen   = 1'b0;
  end

  always_ff @(posedge rxc) begin
    if (report_valid && report_quanta != 16'd0)
      honour_toggle <= !honour_toggle;
  end

  cdc_sync_bit honour_sync (
    .clk (clk_eth),
    .rst (1'b0),
    .d   (honour_toggle),
    .q   (honour_synced)
  );

  always_ff @(posedge clk_eth)
    honour_seen <= honour_synced;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth)
      honour <= 1'b0;
    else
      honour <= honour_synced != honour_seen;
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
