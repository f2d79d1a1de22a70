module tb_mac_tx;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FIFO_WORDS = 2048;
  localparam real PCAM_HALF = 12.025;     // 41.58 MHz

  // Latency allowances in clk_eth cycles. WIRE_SLACK covers the transmitter's own registers, the
  // ODDRX1F stage and the decoder. DUE_SLACK adds the two-flop request synchronizer.
  localparam int WIRE_SLACK     = 8;
  localparam int DUE_SLACK      = 20;
  // a maximum frame with preamble and gap in progress ahead of the PAUSE
  localparam int FRAME_WAIT     = 1538 + 12;
  localparam int PAUSE_DEADLINE = DUE_SLACK + FRAME_WAIT;
  localparam int IDLE_LIMIT     = 40;
  localparam int EXPRESS_WINDOW = 8;

  class frame_c;
    int           id;
    int           frame_class;
    byte unsigned data[$];        // destination address through FCS
    bit [35:0]    words[$];
    int           words_read;
    bit           lost;            // its FIFO restarted before the frame was released
    bit           starved;         // pclk_cam stopped before the frame was published
    bit           wire_done;
    bit           read_whole;
    bit           released;
    longint       release_edge;
  endclass

  // CONFIGURATION
  int unsigned seed          = 1;
  int          frames_of [2] = '{100, 100};
  int          rate_of   [2] = '{40, 40};
  int          length_mode   = 0;
  int          line_rate     = 0;
  int          underruns     = 0;
  int          restarts_mid  = 0;
  int          restarts_idle = 0;
  int          restarts_late = 0;
  int          xoff_count    = 0;
  int          xoff_hold_us  = 60;
  int          quanta_reg    = 65535;
  int          rx_pauses     = 0;
  int          resets_frame  = 0;
  int          resets_pause  = 0;
  int          link          = 1;
  int          trace         = 0;
  int          rxc_own       = 0;     // 1: rxc runs from its own oscillator
  int          rxc_ppm       = 0;
  int          rxc_phase_ps  = 0;
  int          resets_in_pause = 0;
  int          rxc_resets    = 0;
  int          rx_ppm_pauses = 0;
  bit          configured    = 1'b0;

  // SIGNALS
  logic              clk_eth = 1'b0;
  logic              clk_eth90 = 1'b0;
  logic              pclk_cam = 1'b0;
  logic              rst_eth = 1'b1;
  logic              rst_rxc = 1'b1;
  logic              rxc_free = 1'b0;
  logic              rxc_line;
  logic [1:0]        tx_valid = '0;
  logic [1:0][35:0]  tx_data = '0;
  logic [1:0]        tx_ready;
  logic [1:0]        tx_release;
  logic [1:0]        tx_in_reset = '1;
  logic              queue_pause_req = 1'b0;
  logic              fifo_pause_req = 1'b0;
  logic              pause_rx_valid = 1'b0;
  logic [15:0]       pause_rx_quanta = '0;
  logic [15:0]       pause_quanta;
  logic [1:0]        link_index;
  logic              rgmii_tx_ctl;
  logic [3:0]        rgmii_txd;
  logic              rgmii_txc;
  logic              paused;
  logic [31:0]       cnt_frames, cnt_bytes, cnt_pause_sent, cnt_pause_honoured, cnt_aborted;

  mac_tx dut (
    .clk_eth            (clk_eth),
    .rst_eth            (rst_eth),
    .tx_valid           (tx_valid),
    .tx_data            (tx_data),
    .tx_ready           (tx_ready),
    .tx_release         (tx_release),
    .tx_in_reset        (tx_in_reset),
    .queue_pause_req    (queue_pause_req),
    .fifo_pause_req     (fifo_pause_req),
    .rxc                (rxc_line),
    .rst_rxc            (rst_rxc),
    .pause_rx_valid     (pause_rx_valid),
    .pause_rx_quanta    (pause_rx_quanta),
    .pause_quanta       (pause_quanta),
    .link_index         (link_index),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_txd          (rgmii_txd),
    .paused             (paused),
    .cnt_frames         (cnt_frames),
    .cnt_bytes          (cnt_bytes),
    .cnt_pause_sent     (cnt_pause_sent),
    .cnt_pause_honoured (cnt_pause_honoured),
    .cnt_aborted        (cnt_aborted)
  );

  // TXC as the top level builds it, ones then zeros on clk_eth90
  ODDRX1F txc_cell (.SCLK(clk_eth90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // CLOCKS
  bit pclk_run = 1'b1;

  always #4.0 clk_eth = ~clk_eth;

  initial begin
    #2.0;
    forever #4.0 clk_eth90 = ~clk_eth90;
  end

  always begin
    #(PCAM_HALF);
    if (pclk_run) pclk_cam = ~pclk_cam;
  end

  // Without its own oscillator rxc is clk_eth itself, as in the earlier cases.
  bit rxc_run = 1'b1;

  assign rxc_line = rxc_own != 0 ? rxc_free : clk_eth;

  // Each edge is placed from the exact time, so rounding to 1 ps never accumulates into drift.
  initial begin
    real half;
    real edge_at;
    wait (configured);
    half = 4.0 / (1.0 + real'(rxc_ppm) * 1.0e-6);
    edge_at = real'(rxc_phase_ps) / 1000.0 + half;
    forever begin
      #(edge_at - $realtime);
      if (rxc_run) rxc_free = ~rxc_free;
      edge_at += half;
    end
  end

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned xorshift();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(xorshift() % unsigned'(high - low + 1));
  endfunction

  // CHECK BOOKKEEPING
  int errors = 0;
  int checks = 0;

  int error_kinds [string];

  // The first three errors of each kind are shown, a kind being the message without its numbers.
  function automatic void fail(string message);
    string kind = "";
    for (int i = 0; i < message.len(); i++)
      if (message[i] < "0" || message[i] > "9") kind = {kind, string'(message[i])};
    errors++;
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3 && error_kinds.num() <= 25) $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // REFERENCE FRAMES
  function automatic bit [31:0] reference_fcs(const ref byte unsigned data[$], input int count);
    bit [31:0] remainder = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++)
      for (int b = 0; b < 8; b++) begin
        bit feedback = remainder[0] ^ data[i][b];
        remainder = remainder >> 1;
        if (feedback) remainder ^= 32'hEDB8_8320;
      end
    return ~remainder;
  endfunction

  function automatic void append_fcs(ref byte unsigned data[$]);
    bit [31:0] fcs = reference_fcs(data, data.size());
    for (int i = 0; i < 4; i++) data.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic void pause_frame(int quanta, ref byte unsigned data[$]);
    byte unsigned header [18] = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01,
                                  8'h02, 8'h76, 8'h54, 8'h00, 8'h00, 8'h00,
                                  8'h88, 8'h08, 8'h00, 8'h01, 8'h00, 8'h00};
    header[11] = 8'(link);
    header[16] = 8'(quanta >> 8);
    header[17] = 8'(quanta);
    data.delete();
    foreach (header[i]) data.push_back(header[i]);
    repeat (42) data.push_back(8'h00);
    append_fcs(data);
  endfunction

  int next_id = 1;

  function automatic frame_c new_frame(int frame_class, int length);
    frame_c frame = new();
    int word_count = (length + 3) / 4;
    frame.id = next_id++;
    frame.frame_class = frame_class;
    // destination 02-cc-id: unicast, never the PAUSE address, and unique per frame
    frame.data.push_back(8'h02);
    frame.data.push_back(8'(frame_class));
    for (int i = 3; i >= 0; i--) frame.data.push_back(8'(frame.id >> (8 * i)));
    for (int i = 6; i < 12; i++) frame.data.push_back(8'(pick(0, 255)));
    frame.data.push_back(8'h08);
    frame.data.push_back(8'h00);
    while (frame.data.size() < length - 4) frame.data.push_back(8'(pick(0, 255)));
    append_fcs(frame.data);
    for (int w = 0; w < word_count; w++) begin
      bit [31:0] value = 32'd0;
      for (int k = 0; k < 4; k++)
        if (4 * w + k < length) value[31 - 8*k -: 8] = frame.data[4*w + k];
      if (w == word_count - 1)
        frame.words.push_back({1'b1, 2'(length - 4*w - 1), 1'(frame_class), value});
      else
        frame.words.push_back({4'b0000, value});
    end
    return frame;
  endfunction

  function automatic int pick_length();
    int choice;
    if (length_mode != 0) return length_mode;
    choice = pick(0, 9);
    if (choice < 2) return 64;
    if (choice < 4) return 1522;
    if (choice < 7) return pick(64, 200);
    return pick(65, 1521);
  endfunction

  // SHARED STATE
  longint  cycle = 0;
  bit      rst_seen = 1'b1;          // rst_eth as the last clk_eth edge saw it
  longint  release_cycle = 0;
  longint  reset_cycle = 0;
  int      eth_epoch = 0;
  frame_c  fifo_frames [2][$];       // committed and not yet read to the last word
  frame_c  unreleased [2][$];        // read to the last word, space not yet returned
  frame_c  tail_frames [2][$];       // underrun tails read to their last word, released one edge later
  longint  tail_cycles [2][$];
  frame_c  restart_held [2][$];      // unreleased when the last restart began
  longint  restart_edge [2];
  frame_c  taken [$];                // first word read, not yet matched on the wire
  int      committed_words [2];
  int      published_words [2];
  int      read_words [2];
  int      released_words [2];
  int      publish_pipe [2][5];
  int      restart_left [2];
  bit      reopen_instant [2];
  frame_c  instant_frame [2];
  int      frames_left [2];
  bit      writer_hold = 1'b0;
  int      valid_run [2];

  // reference tallies of the five counters
  longint  tally_frames = 0, tally_bytes = 0, tally_pause_sent = 0, tally_honoured = 0, tally_aborted = 0;

  // received PAUSE reference, rxc side
  typedef enum int {EV_RISE, EV_REPLACE, EV_EXPIRE, EV_ZERO, EV_RXC_RESET} rx_event_kind_e;

  typedef struct {
    realtime        at;
    rx_event_kind_e kind;
    bit             level;        // the level after the event
    bit             honour;
  } rx_event_t;

  bit        rx_sampled = 1'b0;     // pause_rx_valid seen at the last rxc edge
  int        rx_sampled_quanta = 0;
  bit        rx_level = 1'b0;
  longint    ref_timer = 0;         // rxc cycles of pause left
  rx_event_t rx_events [$];
  int        reports_dropped = 0;

  // received PAUSE reference, clk_eth side
  longint  timer_zero_since = 0;
  realtime previous_edge_at = 0.0;
  bit      sync_old = 1'b0, sync_new = 1'b0;
  longint  sync_either_from = 0, sync_new_from = 0;
  bit      hold_open = 1'b0;
  longint  hold_from = 0, hold_until = 0;
  bit      hold_history [256];      // a data frame may not start at this edge
  bit      hold_seen = 1'b0;
  int      pin_lag = -1;            // edges from the load into the pin registers to the decoded byte
  bit      resume_armed = 1'b0;
  longint  resume_first = 0, resume_last = 0;
  rx_event_kind_e resume_kind;
  longint  honour_low [$], honour_high [$];
  bit      honour_hit [$];
  longint  honour_last = -100;
  int      honour_slack = 0;

  // PAUSE request reference
  bit      request = 1'b0;
  longint  request_cycle = -100000;
  bit      xoff_due = 1'b0;
  bit      xon_due = 1'b0;
  longint  due_cycle = 0;
  bit      due_reported = 1'b0;
  longint  last_xoff_start = -1;
  bit      refresh_reported = 1'b0;

  // wire state
  bit      in_burst = 1'b0;
  byte unsigned burst [$];
  bit      burst_error = 1'b0;
  bit      burst_cut = 1'b0;
  longint  burst_start = 0;
  longint  burst_end = -100000;
  int      idle_count = 1000;
  int      gap_before = 0;
  bit      live_reported = 1'b0;
  bit      first_after_reset = 1'b0;
  bit      previous_data_burst = 1'b0;
  longint  burst_last_cycle = 0;
  int      bytes_after_reset = -1;

  // coverage
  int      data_whole = 0, pause_frames = 0, refreshes = 0, xon_frames = 0, class_switches = 0;
  int      express_over_bulk = 0, gaps_of_12 = 0, underrun_aborts = 0, restart_aborts = 0;
  int      restarts_done_mid = 0, restarts_done_idle = 0, restarts_done_late = 0, frames_lost = 0;
  int      releases = 0, tail_releases = 0, late_restart_aborts = 0, releases_in_restart = 0;
  int      pauses_mid_frame = 0, pauses_in_restart = 0, pauses_replaced = 0, zero_releases = 0;
  int      pause_while_paused = 0, held_by_pause = 0, resets_done_frame = 0, resets_done_pause = 0;
  int      first_cycle_frames = 0, first_cycle_pulses = 0, pause_first_after_reset = 0, underruns_done = 0;
  int      xoff_done = 0, rx_pauses_done = 0, small_quanta_clamped = 0;
  int      resumes [5];
  int      falls [5];
  int      refreshes_in_force = 0, zero_in_force = 0, zero_idle = 0, honour_uncertain = 0;
  int      resets_done_in_pause = 0, resets_held_across = 0, reports_in_reset = 0;
  int      rxc_resets_done = 0, rxc_resets_in_pause = 0, rxc_stops_in_pause = 0, rxc_resets_idle = 0;
  int      ppm_pauses_done = 0, paused_after_release = 0;
  int      last_class = -1;
  longint  zero_release_cycle = -100000;
  bit      mid_frame_pulse_pending = 1'b0;

  function automatic int effective_quanta();
    return quanta_reg < 64 ? 64 : quanta_reg;
  endfunction

  // REQUEST REFERENCE
  // Called whenever the testbench changes either request input.
  function automatic void request_changed();
    bit level = queue_pause_req | fifo_pause_req;
    if (level == request) return;
    request = level;
    request_cycle = cycle;
    due_cycle = cycle;
    due_reported = 1'b0;
    if (level) begin
      xoff_due = 1'b1;
      xon_due = 1'b0;
      last_xoff_start = -1;
      refresh_reported = 1'b0;
    end else begin
      if (xoff_due) fail("request fell before its PAUSE was sent");
      xoff_due = 1'b0;
      xon_due = 1'b1;
    end
  endfunction

  // FIFO MODEL AND READ CHECKS
  function automatic void lose_class(int c);
    foreach (fifo_frames[c][i]) begin
      fifo_frames[c][i].lost = 1'b1;
      frames_lost++;
    end
    fifo_frames[c].delete();
    foreach (unreleased[c][i]) begin
      unreleased[c][i].lost = 1'b1;
      frames_lost++;
    end
    restart_held[c] = unreleased[c];
    restart_edge[c] = cycle;
    unreleased[c].delete();
    committed_words[c] = 0;
    published_words[c] = 0;
    read_words[c] = 0;
    released_words[c] = 0;
    for (int s = 0; s < 5; s++) publish_pipe[c][s] = 0;
  endfunction

  function automatic void take_word(int c);
    frame_c frame;
    bit [35:0] word;
    if (fifo_frames[c].size() == 0) begin
      fail($sformatf("class %0d read with no frame", c));
      return;
    end
    frame = fifo_frames[c][0];
    word = frame.words[frame.words_read];
    expect_true(tx_data[c] == word, $sformatf("class %0d word %0d of frame %0d", c, frame.words_read, frame.id));
    if (frame.words_read == 0) begin
      taken.push_back(frame);
      if (c == 1 && valid_run[0] >= EXPRESS_WINDOW)
        fail($sformatf("frame %0d of class 1 taken while class 0 had been waiting %0d cycles", frame.id, valid_run[0]));
      if (c == 0 && valid_run[1] > 0) express_over_bulk++;
      if (last_class >= 0 && last_class != c) class_switches++;
      last_class = c;
    end
    frame.words_read++;
    read_words[c]++;
    if (!word[35]) begin
      expect_true(!tx_release[c], $sformatf("class %0d tx_release with word %0d of %0d (frame %0d)", c,
                                            frame.words_read, frame.words.size(), frame.id));
      return;
    end
    void'(fifo_frames[c].pop_front());
    frame.read_whole = 1'b1;
    if (tx_release[c]) begin
      // no release comes with a word read, the tail of an underrun frame is released one edge later
      checks++;
      fail($sformatf("class %0d tx_release with the last word of frame %0d", c, frame.id));
      free_frame(c, frame);
    end else if (frame.wire_done) begin
      tail_frames[c].push_back(frame);
      tail_cycles[c].push_back(cycle);
    end else begin
      unreleased[c].push_back(frame);
    end
  endfunction

  function automatic void free_frame(int c, frame_c frame);
    frame.released = 1'b1;
    frame.release_edge = cycle;
    released_words[c] += frame.words.size();
  endfunction

  // a release with no word read
  function automatic void release_seen(int c);
    frame_c frame;
    checks++;
    if (tail_frames[c].size() > 0 && tail_cycles[c][0] == cycle - 2) begin
      frame = tail_frames[c].pop_front();
      void'(tail_cycles[c].pop_front());
      tail_releases++;
      free_frame(c, frame);
      return;
    end
    if (tx_in_reset[c]) begin
      // The restart reached the transmitter's port register after the last byte was loaded, so
      // the frame is whole and this is its release. The real FIFO ignores a release while it
      // restarts.
      if (restart_held[c].size() > 0 && cycle <= restart_edge[c] + 2) begin
        frame = restart_held[c].pop_front();
        frame.lost = 1'b0;
        frames_lost--;
        frame.released = 1'b1;
        frame.release_edge = cycle;
        releases_in_restart++;
      end else begin
        fail($sformatf("class %0d tx_release during a FIFO restart", c));
      end
      return;
    end
    if (unreleased[c].size() == 0) begin
      fail($sformatf("class %0d tx_release with no frame read to its end", c));
      return;
    end
    frame = unreleased[c].pop_front();
    free_frame(c, frame);
    releases++;
  endfunction

  // COUNTER CHECK
  function automatic void check_counters(string where);
    expect_true(cnt_frames == 32'(tally_frames), $sformatf("%s: cnt_frames %0d, expected %0d", where, cnt_frames, tally_frames));
    expect_true(cnt_bytes == 32'(tally_bytes), $sformatf("%s: cnt_bytes %0d, expected %0d", where, cnt_bytes, tally_bytes));
    expect_true(cnt_pause_sent == 32'(tally_pause_sent),
                $sformatf("%s: cnt_pause_sent %0d, expected %0d", where, cnt_pause_sent, tally_pause_sent));
    expect_true(cnt_pause_honoured >= 32'(tally_honoured) && cnt_pause_honoured <= 32'(tally_honoured + honour_slack),
                $sformatf("%s: cnt_pause_honoured %0d, expected %0d to %0d", where, cnt_pause_honoured, tally_honoured,
                          tally_honoured + honour_slack));
    expect_true(cnt_aborted == 32'(tally_aborted),
                $sformatf("%s: cnt_aborted %0d, expected %0d", where, cnt_aborted, tally_aborted));
  endfunction

  function automatic bit draining();
    // a frame whose burst was aborted by an underrun and whose tail is still being read
    for (int c = 0; c < 2; c++)
      if (fifo_frames[c].size() > 0 && fifo_frames[c][0].wire_done) return 1'b1;
    return 1'b0;
  endfunction

  // a burst that is, or may still turn out to be, a PAUSE frame
  function automatic bit pause_on_wire();
    return in_burst && (burst.size() < 9 || burst[8] == 8'h01);
  endfunction

  // RECEIVED PAUSE REFERENCE, RXC SIDE
  // R is the rxc edge after the one that samples pause_rx_valid high. The level changes at R and
  // stays high for exactly quanta x 64 rxc cycles. rst_rxc clears it and drops a report not yet at R.
  function automatic void rx_event(rx_event_kind_e kind, bit level, bit honour);
    rx_event_t event_now;
    event_now.at = $realtime;
    event_now.kind = kind;
    event_now.level = level;
    event_now.honour = honour;
    rx_events.push_back(event_now);
  endfunction

  always @(posedge rxc_line or posedge rst_rxc) begin
    if (rst_rxc) begin
      if (rx_sampled) reports_dropped++;
      if (rx_level) rx_event(EV_RXC_RESET, 1'b0, 1'b0);
      rx_sampled = 1'b0;
      rx_level = 1'b0;
      ref_timer = 0;
    end else begin
      if (rx_sampled) begin
        if (rx_sampled_quanta == 0)
          rx_event(EV_ZERO, 1'b0, 1'b0);
        else
          rx_event(rx_level ? EV_REPLACE : EV_RISE, 1'b1, 1'b1);
        rx_level = rx_sampled_quanta != 0;
        ref_timer = longint'(rx_sampled_quanta) * 64;
      end else if (rx_level) begin
        ref_timer--;
        if (ref_timer == 0) begin
          rx_level = 1'b0;
          rx_event(EV_EXPIRE, 1'b0, 1'b0);
        end
      end
      rx_sampled = pause_rx_valid;
      rx_sampled_quanta = int'(pause_rx_quanta);
    end
  end

  // RECEIVED PAUSE REFERENCE, CLK_ETH SIDE
  // An rxc event is placed between two clk_eth edges, E1 being the first edge after it. An event
  // on a clk_eth edge itself falls in the capture window, so E1 may be that edge or the next, and
  // the bounds take the earlier one for what may happen and the later one for what must.
  task automatic rx_events_to_edges(bit reset_now);
    while (rx_events.size() > 0 && rx_events[0].at < $realtime) begin
      rx_event_t event_now = rx_events.pop_front();
      longint first_late = cycle;
      longint first_early = event_now.at == previous_edge_at ? cycle - 1 : cycle;
      bit changed = event_now.kind != EV_REPLACE && (event_now.kind != EV_ZERO || sync_new);
      if (event_now.kind == EV_ZERO) begin
        if (sync_new) zero_in_force++;
        else zero_idle++;
      end
      if (event_now.kind == EV_REPLACE) refreshes_in_force++;
      if (changed) begin
        sync_old = sync_new;
        sync_new = event_now.level;
        sync_either_from = first_early + 1;
        sync_new_from = first_late + 2;
        if (event_now.level) begin
          // stop: a frame can start up to the third edge after R, none from the fourth
          hold_open = 1'b1;
          hold_from = first_late + 3;
          hold_seen = 1'b1;
        end else begin
          // resume: none before the third edge, a waiting frame at the third or fourth
          hold_open = 1'b0;
          hold_until = first_early + 2;
          falls[event_now.kind]++;
          if (frame_waiting() && !reset_now) begin
            if (pin_lag < 0) fail("pause ended with a frame waiting before the pin latency was known");
            resume_armed = 1'b1;
            resume_first = first_early + 2;
            resume_last = first_late + 3;
            resume_kind = event_now.kind;
          end
        end
      end
      if (event_now.honour) begin
        honour_low.push_back(first_early + 2);
        honour_high.push_back(first_late + 4);
        honour_hit.push_back(1'b0);
      end
    end
    previous_edge_at = $realtime;

    hold_history[cycle % 256] = hold_open ? cycle >= hold_from : (hold_from <= cycle && cycle < hold_until);
    if (rx_level || hold_history[cycle % 256] || sync_new || cycle < sync_new_from) timer_zero_since = cycle;
    if (resume_armed && reset_now) resume_armed = 1'b0;
    if (resume_armed && cycle > resume_last + pin_lag + 10) begin
      fail($sformatf("waiting data frame not started by the fourth edge after the pause ended (%s)",
                     resume_kind.name()));
      resume_armed = 1'b0;
    end

    // The count steps at the fourth or fifth edge after R. A reset high at the third to fifth
    // edge may lose it.
    for (int i = 0; i < honour_low.size(); i++)
      if (reset_now && cycle >= honour_low[i] && cycle <= honour_high[i]) honour_hit[i] = 1'b1;
    while (honour_high.size() > 0 && cycle >= honour_high[0]) begin
      if (honour_hit[0]) begin
        honour_slack++;
        honour_uncertain++;
      end else begin
        tally_honoured++;
      end
      honour_last = honour_high[0];
      void'(honour_low.pop_front());
      void'(honour_high.pop_front());
      void'(honour_hit.pop_front());
    end
  endtask

  // no report of the received PAUSE still on its way to the counter
  function automatic bit honour_settled();
    return !rx_sampled && rx_events.size() == 0 && honour_high.size() == 0 && cycle > honour_last;
  endfunction

  // a data frame visible on a port, the gap long done at the pins and no PAUSE frame pending
  function automatic bit frame_waiting();
    if (in_burst || idle_count < 20 || rst_eth || cycle - release_cycle < 30 || draining() || pending_taken() > 0)
      return 1'b0;
    if (request || xoff_due || xon_due || !quiet_request()) return 1'b0;
    for (int c = 0; c < 2; c++)
      if (!tx_in_reset[c] && restart_left[c] == 0 && valid_run[c] >= 4 && fifo_frames[c].size() > 0) return 1'b1;
    return 1'b0;
  endfunction

  // paused as it stood after edge m
  function automatic void check_paused(bit reset_now);
    longint m = cycle - 1;
    string where = $sformatf("edge %0d", m);
    checks++;
    if (reset_now || m == release_cycle) begin
      if (paused !== 1'b0) fail($sformatf("paused high in rst_eth or at its release (%s)", where));
    end else if (m == release_cycle + 1) begin
      // the hold resets high and the status is no longer forced low
      if (paused !== 1'b1) fail($sformatf("paused low at the first edge after the release of rst_eth (%s)", where));
      else paused_after_release++;
    end else if (m >= sync_new_from) begin
      if (paused !== sync_new)
        fail($sformatf("paused %b, the received PAUSE level %b reached clk_eth by %0d (%s)", paused, sync_new,
                       sync_new_from, where));
    end else if (m < sync_either_from) begin
      if (paused !== sync_old)
        fail($sformatf("paused %b before the received PAUSE level could reach clk_eth (%s)", paused, where));
    end
  endfunction

  // a data frame whose first preamble byte was decoded in this cycle, started pin_lag + 1 edges before
  function automatic void check_data_start();
    longint start_edge;
    if (pin_lag < 0) begin
      if (hold_seen) fail("data frame after a received PAUSE with the pin latency unknown");
      return;
    end
    start_edge = burst_start - pin_lag - 1;
    checks++;
    if (cycle - start_edge >= 256) fail("start edge out of the hold history");
    else if (hold_history[start_edge % 256])
      fail($sformatf("data frame started at edge %0d while a received PAUSE held data (%0d rxc cycles left)",
                     start_edge, ref_timer));
    if (resume_armed) begin
      if (start_edge > resume_last)
        fail($sformatf("waiting data frame started at edge %0d, after the fourth edge (%0d) after the pause ended (%s)",
                       start_edge, resume_last, resume_kind.name()));
      else if (start_edge >= resume_first)
        resumes[resume_kind]++;
      resume_armed = 1'b0;
    end
  endfunction

  // CLK_ETH SIDE
  always @(posedge clk_eth) begin
    automatic bit reset_now = rst_eth;
    cycle++;

    // read port, as the transmitter saw it at this edge
    if (!reset_now) begin
      for (int c = 0; c < 2; c++) begin
        automatic bit handshake = tx_valid[c] && tx_ready[c] && !tx_in_reset[c];
        if (handshake) take_word(c);
        else if (tx_release[c]) release_seen(c);
        if (cycle > restart_edge[c] + 2) restart_held[c].delete();
        if (tail_frames[c].size() > 0 && tail_cycles[c][0] < cycle - 2) begin
          fail($sformatf("tail of underrun frame %0d not released on the second edge after its last word",
                         tail_frames[c][0].id));
          free_frame(c, tail_frames[c].pop_front());
          void'(tail_cycles[c].pop_front());
        end
      end
    end else begin
      expect_true(tx_release == 2'b00, "tx_release during rst_eth");
    end
    for (int c = 0; c < 2; c++) valid_run[c] = tx_valid[c] ? valid_run[c] + 1 : 0;

    // received PAUSE reference, which neither rst_eth nor a FIFO restart touches
    check_paused(reset_now);
    rx_events_to_edges(reset_now);

    // FIFO model
    for (int c = 0; c < 2; c++) begin
      if (reset_now || restart_left[c] > 0) begin
        if (!tx_in_reset[c]) lose_class(c);
        if (restart_left[c] > 0 && !reset_now) restart_left[c]--;
      end else begin
        for (int s = 4; s > 0; s--) publish_pipe[c][s] = publish_pipe[c][s-1];
        publish_pipe[c][0] = published_words[c];
      end
    end
    rst_seen = reset_now;

    // counters, away from edges of the reference
    if (!reset_now && cycle - release_cycle >= 4 && !in_burst && cycle - burst_end >= 16 && honour_settled())
      check_counters("idle");
    if (reset_now && cycle - reset_cycle > 2 && eth_epoch > 0 && honour_settled())
      check_counters("in reset");

    // deadlines
    if (!reset_now && (xoff_due || xon_due) && !due_reported && !pause_on_wire() && cycle > due_cycle + PAUSE_DEADLINE) begin
      fail($sformatf("%s PAUSE not sent %0d cycles after the request changed", xoff_due ? "XOFF" : "XON",
                     cycle - due_cycle));
      due_reported = 1'b1;
    end
    if (!reset_now && request && last_xoff_start >= 0 && !refresh_reported && !pause_on_wire() &&
        cycle - last_xoff_start > longint'(effective_quanta()) * 32 + PAUSE_DEADLINE + 72) begin
      fail($sformatf("refresh not sent %0d cycles after the last PAUSE", cycle - last_xoff_start));
      refresh_reported = 1'b1;
    end

    // data waiting with the wire idle
    if (!reset_now && cycle - release_cycle > IDLE_LIMIT && ref_timer == 0 && cycle - timer_zero_since > IDLE_LIMIT &&
        !in_burst && idle_count > IDLE_LIMIT && !draining() && !live_reported &&
        (valid_run[0] > IDLE_LIMIT || valid_run[1] > IDLE_LIMIT)) begin
      fail("data waiting and the wire idle");
      live_reported = 1'b1;
    end

    // drive the read port
    for (int c = 0; c < 2; c++) begin
      automatic bit closed = reset_now || restart_left[c] > 0;
      automatic int visible = publish_pipe[c][4];
      if (closed && reopen_instant[c] && restart_left[c] == 0 && release_cycle == -1) closed = 1'b0;
      if (!closed && reopen_instant[c]) begin
        // the testbench shows a frame in the first cycle the port is open
        reopen_instant[c] = 1'b0;
        if (tx_in_reset[c]) lose_class(c);
        fifo_frames[c].push_back(instant_frame[c]);
        committed_words[c] = instant_frame[c].words.size();
        published_words[c] = committed_words[c];
        for (int s = 0; s < 5; s++) publish_pipe[c][s] = committed_words[c];
        visible = committed_words[c];
      end
      tx_in_reset[c] <= closed;
      tx_valid[c] <= !closed && read_words[c] < visible;
      tx_data[c] <= (!closed && fifo_frames[c].size() > 0) ? fifo_frames[c][0].words[fifo_frames[c][0].words_read] : 36'd0;
    end
  end

  // PCLK_CAM SIDE
  always @(posedge pclk_cam)
    for (int c = 0; c < 2; c++)
      if (!tx_in_reset[c] && published_words[c] < committed_words[c]) published_words[c]++;

  task automatic writer(int c);
    while (frames_left[c] > 0) begin
      frame_c frame = new_frame(c, pick_length());
      if (rate_of[c] < 100) #(real'((frame.data.size() + 20) * 8) * 100.0 / real'(rate_of[c]) * real'(pick(20, 180)) / 100.0);
      do @(posedge pclk_cam);
      while (writer_hold || tx_in_reset[c] ||
             committed_words[c] - released_words[c] + frame.words.size() > FIFO_WORDS);
      fifo_frames[c].push_back(frame);
      committed_words[c] += frame.words.size();
      frames_left[c]--;
    end
  endtask

  // WIRE DECODER
  bit       rise_ctl;
  bit [3:0] rise_nibble;

  always @(posedge rgmii_txc) begin
    rise_ctl = rgmii_tx_ctl;
    rise_nibble = rgmii_txd;
  end

  always @(negedge rgmii_txc) wire_byte(rise_ctl, rise_ctl ^ rgmii_tx_ctl, {rgmii_txd, rise_nibble});

  function automatic void wire_byte(bit enable, bit error, byte unsigned value);
    if (rst_eth || bytes_after_reset >= 0) begin
      // a reset ends the frame at once
      if (bytes_after_reset >= 0) bytes_after_reset++;
      if (enable && bytes_after_reset > 2) fail("TX_EN high more than two bytes into rst_eth");
      if (!enable && in_burst) begin
        in_burst = 1'b0;
        burst_end = cycle;
      end
      if (!rst_eth && !enable) begin
        bytes_after_reset = -1;
        idle_count = 0;
      end
      return;
    end
    if (!enable) begin
      if (error) fail("TX_ER with TX_EN low");
      if (in_burst) begin
        in_burst = 1'b0;
        burst_end = cycle;
        end_of_burst();
      end
      idle_count++;
      return;
    end
    if (!in_burst) begin
      in_burst = 1'b1;
      burst.delete();
      burst_error = 1'b0;
      burst_cut = 1'b0;
      burst_start = cycle;
      if (idle_count < 12) fail($sformatf("inter-frame gap of %0d bytes", idle_count));
      if (idle_count == 12) gaps_of_12++;
      gap_before = idle_count;
      idle_count = 0;
      live_reported = 1'b0;
    end else if (burst_error) begin
      fail("TX_EN still high after the TX_ER byte");
    end
    burst.push_back(value);
    burst_last_cycle = cycle;
    if (error) burst_error = 1'b1;
    if (burst.size() == 9) start_of_frame();
  endfunction

  // called with the first byte after the SFD, once the kind of frame is known
  function automatic void start_of_frame();
    bit is_pause = burst[8] == 8'h01;
    bit line_check = line_rate != 0 && frames_left[1] > 0 && previous_data_burst;
    if (!is_pause) begin
      check_data_start();
      if ((xoff_due || xon_due) && burst_start >= due_cycle + DUE_SLACK)
        fail($sformatf("data frame started %0d cycles after a PAUSE fell due", burst_start - due_cycle));
      if (first_after_reset && request) fail("data frame before the PAUSE after rst_eth");
      if (line_check && gap_before != 12) fail($sformatf("gap of %0d bytes at line rate", gap_before));
      if (burst_start - zero_release_cycle < 200) zero_releases++;
    end
    first_after_reset = 1'b0;
  endfunction

  function automatic void end_of_burst();
    byte unsigned data [$];
    int preamble_bytes = burst.size() < 8 ? burst.size() : 8;
    if (trace != 0)
      $display("[%0t] burst cycles %0d to %0d, %0d bytes%s, gap %0d, request %b", $realtime, burst_start, burst_end,
               burst.size(), burst_error ? " with TX_ER" : "", gap_before, request);
    for (int i = 0; i < preamble_bytes; i++)
      if (burst[i] != (i == 7 ? 8'hD5 : 8'h55))
        fail($sformatf("preamble byte %0d is %02h", i, burst[i]));
    for (int i = 8; i < burst.size() - (burst_error ? 1 : 0); i++) data.push_back(burst[i]);
    if (!burst_error && burst.size() < 9) begin
      fail($sformatf("burst of %0d bytes ends without a frame", burst.size()));
      return;
    end
    if (!burst_error && data[0] == 8'h01) pause_sent(data);
    else data_sent(data);
  endfunction

  function automatic void pause_sent(const ref byte unsigned data[$]);
    byte unsigned expected [$];
    int quanta = data.size() >= 18 ? {data[16], data[17]} : -1;
    pause_frame(quanta < 0 ? 0 : quanta, expected);
    previous_data_burst = 1'b0;
    if (data.size() != 64) fail($sformatf("PAUSE frame of %0d bytes", data.size()));
    foreach (expected[i])
      if (i < data.size() && data[i] != expected[i]) begin
        fail($sformatf("PAUSE byte %0d is %02h, expected %02h", i, data[i], expected[i]));
        break;
      end
    checks++;
    tally_pause_sent++;
    pause_frames++;
    if (ref_timer > 0) pause_while_paused++;
    if (quanta != 0) begin
      expect_true(quanta == effective_quanta(), $sformatf("PAUSE quanta %0d, expected %0d", quanta, effective_quanta()));
      if (quanta_reg < 64) small_quanta_clamped++;
      if (!request && burst_start > request_cycle + DUE_SLACK) fail("PAUSE with quanta sent with no request");
      if (xoff_due) begin
        xoff_due = 1'b0;
        if (burst_start > due_cycle + PAUSE_DEADLINE) fail("XOFF PAUSE late");
      end else if (last_xoff_start >= 0) begin
        longint interval = burst_start - last_xoff_start;
        longint half = longint'(effective_quanta()) * 32;
        refreshes++;
        expect_true(interval >= half - 32 && interval <= half + PAUSE_DEADLINE + 72,
                    $sformatf("refresh %0d cycles after the last PAUSE, half the pause time is %0d", interval, half));
      end else if (request) begin
        fail("PAUSE with quanta sent again with no request change");
      end
      last_xoff_start = burst_start;
    end else begin
      xon_frames++;
      if (!xon_due) fail("PAUSE with quanta zero sent with no request fall");
      else if (burst_start > due_cycle + PAUSE_DEADLINE) fail("XON PAUSE late");
      xon_due = 1'b0;
      last_xoff_start = -1;
    end
  endfunction

  // The release follows the edge that loads the last byte into the pin registers, and the byte
  // reaches the decoder 1 to WIRE_SLACK cycles after that edge.
  function automatic void check_release(frame_c frame);
    int c = frame.frame_class;
    checks++;
    if (!frame.released) begin
      fail($sformatf("frame %0d sent whole and not released", frame.id));
      foreach (unreleased[c][i])
        if (unreleased[c][i] == frame) begin
          unreleased[c].delete(i);
          free_frame(c, frame);
          break;
        end
      return;
    end
    if (trace != 0)
      $display("[%0t] frame %0d released %0d cycles after its last byte", $realtime, frame.id,
               frame.release_edge - burst_last_cycle);
    // The FIFO sees the release at the edge after the load of the last byte into the pin registers,
    // which gives the fixed latency from those registers to the decoder.
    if (pin_lag < 0 && frame.release_edge <= burst_last_cycle) pin_lag = int'(burst_last_cycle - frame.release_edge + 1);
    else if (pin_lag >= 0 && burst_last_cycle - frame.release_edge + 1 != pin_lag)
      fail($sformatf("frame %0d released %0d cycles before its last byte was decoded, earlier frames %0d", frame.id,
                     burst_last_cycle - frame.release_edge, pin_lag - 1));
    if (frame.release_edge < burst_last_cycle - WIRE_SLACK + 1 || frame.release_edge > burst_last_cycle)
      fail($sformatf("frame %0d released %0d cycles after its last byte was decoded, expected %0d to 0",
                     frame.id, frame.release_edge - burst_last_cycle, 1 - WIRE_SLACK));
  endfunction

  function automatic void data_sent(const ref byte unsigned data[$]);
    frame_c frame;
    int index = -1;
    previous_data_burst = 1'b1;
    if (data.size() >= 6) begin
      int id = {data[2], data[3], data[4], data[5]};
      foreach (taken[i]) if (taken[i].id == id) begin index = i; break; end
      if (index < 0) begin
        fail($sformatf("data burst of frame %0d, which was never read or was already sent", id));
        return;
      end
    end else begin
      index = 0;
      if (taken.size() == 0) begin
        fail("aborted data burst with no frame read");
        return;
      end
    end
    for (int i = 0; i < index; i++)
      if (!taken[i].lost) fail($sformatf("frame %0d skipped on the wire (frame %0d sent)", taken[i].id, taken[index].id));
    frame = taken[index];
    for (int i = 0; i <= index; i++) void'(taken.pop_front());
    if (!burst_error) begin
      expect_true(!frame.lost, $sformatf("frame %0d sent whole after its FIFO restarted", frame.id));
      expect_true(data.size() == frame.data.size(),
                  $sformatf("frame %0d sent with %0d bytes, expected %0d", frame.id, data.size(), frame.data.size()));
      foreach (data[i])
        if (i < frame.data.size() && data[i] != frame.data[i]) begin
          fail($sformatf("frame %0d byte %0d is %02h, expected %02h", frame.id, i, data[i], frame.data[i]));
          break;
        end
      check_release(frame);
      tally_frames++;
      tally_bytes += frame.data.size();
      data_whole++;
      if (mid_frame_pulse_pending) held_by_pause++;
    end else begin
      tally_aborted++;
      foreach (data[i])
        if (i >= frame.data.size() || data[i] != frame.data[i]) begin
          fail($sformatf("aborted frame %0d byte %0d is %02h", frame.id, i, data[i]));
          break;
        end
      expect_true(!frame.released, $sformatf("frame %0d released and ended with TX_ER", frame.id));
      if (frame.lost && frame.read_whole) late_restart_aborts++;
      if (frame.lost) restart_aborts++;
      else if (frame.starved) underrun_aborts++;
      else fail($sformatf("frame %0d ended with TX_ER with no restart or underrun", frame.id));
      if (mid_frame_pulse_pending) fail("frame on the wire when a PAUSE arrived did not finish");
      frame.wire_done = 1'b1;
    end
    mid_frame_pulse_pending = 1'b0;
  endfunction

  // STIMULUS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_eth);
  endtask

  function automatic bit quiet_request();
    return cycle - request_cycle > 400;
  endfunction

  function automatic int pending_taken();
    int count = 0;
    foreach (taken[i]) if (!taken[i].lost) count++;
    return count;
  endfunction

  function automatic bit tail_unread();
    foreach (taken[i])
      if (!taken[i].lost) return taken[i].words_read < taken[i].words.size() - 4;
    return 1'b0;
  endfunction

  // wait until a data frame of class c (or any class, c < 0) is on the wire with at least min_bytes sent
  task automatic wait_data_burst(int c, int min_bytes);
    forever begin
      @(posedge clk_eth);
      if (in_burst && !burst_error && burst.size() >= 8 + min_bytes && burst[8] == 8'h02 && !rst_eth &&
          (c < 0 || burst[9] == 8'(c)) && tail_unread())
        break;
    end
  endtask

  task automatic request_process();
    for (int n = 0; n < xoff_count; n++) begin
      int pattern = n % 3;
      int hold = xoff_hold_us * 125;
      wait_cycles(pick(600, 3000));
      // the XON of the last episode goes out before the next rise
      while (rst_eth || cycle - release_cycle < 400 || xon_due || xoff_due) wait_cycles(50);
      #(real'(pick(0, 7999)) / 1000.0);
      if (pattern == 1) fifo_pause_req = 1'b1;
      else queue_pause_req = 1'b1;
      request_changed();
      if (pattern == 2) begin
        wait_cycles(hold / 3);
        #(real'(pick(0, 7999)) / 1000.0);
        fifo_pause_req = 1'b1;
        request_changed();
        wait_cycles(hold / 3);
        queue_pause_req = 1'b0;
        request_changed();
        wait_cycles(hold / 3);
      end else begin
        wait_cycles(hold);
      end
      #(real'(pick(0, 7999)) / 1000.0);
      queue_pause_req = 1'b0;
      fifo_pause_req = 1'b0;
      request_changed();
      xoff_done++;
    end
  endtask

  // one rxc cycle of pause_rx_valid, from the next rxc edge or at once
  task automatic pulse_pause(int quanta, bit at_once = 1'b0);
    if (!at_once) begin
      @(posedge rxc_line);
      #0.5;
    end
    if (rx_level) pauses_replaced++;
    if (quanta == 0 && rx_level) zero_release_cycle = cycle;
    if (in_burst && !burst_cut && burst.size() > 8 && burst[8] == 8'h02) begin
      pauses_mid_frame++;
      mid_frame_pulse_pending = 1'b1;
    end
    if (tx_in_reset != 2'b00) pauses_in_restart++;
    rx_pauses_done++;
    pause_rx_valid = 1'b1;
    pause_rx_quanta = 16'(quanta);
    @(posedge rxc_line);
    #0.5;
    pause_rx_valid = 1'b0;
    pause_rx_quanta = 16'(pick(0, 65535));
  endtask

  task automatic wait_rxc(int count);
    repeat (count) @(posedge rxc_line);
  endtask

  // rst_rxc asserted at any point of the cycle and released just after a further three rxc edges
  task automatic rxc_reset_pulse(int edges);
    #(real'(pick(0, 7999)) / 1000.0);
    rst_rxc = 1'b1;
    rxc_resets_done++;
    wait_rxc(edges + 3);
    #0.3;
    rst_rxc = 1'b0;
  endtask

  // length of a pause in rxc cycles, within 100 ppm of clk_eth cycles
  function automatic int pause_cycles(int quanta);
    return quanta * 64;
  endfunction

  // The start bounds need the pin latency, which the first whole frame gives.
  task automatic wait_pin_lag();
    while (pin_lag < 0) wait_cycles(10);
  endtask

  // PAUSE frames of several quanta while rxc drifts against clk_eth
  task automatic rx_ppm_process();
    if (rx_ppm_pauses > 0) wait_pin_lag();
    for (int n = 0; n < rx_ppm_pauses; n++) begin
      int quanta = pick(20, 400);
      wait_cycles(pick(300, 1500));
      case (n % 6)
        0: begin
          pulse_pause(quanta);
          wait_cycles(pause_cycles(quanta) + 100);
        end
        1: begin
          // quanta zero while the pause is in force
          quanta = pick(500, 2000);
          pulse_pause(quanta);
          wait_cycles(pick(200, pause_cycles(quanta) - 200));
          pulse_pause(0);
        end
        2: begin
          // refreshed before expiry, with more or fewer quanta than the first
          pulse_pause(quanta);
          wait_cycles(pause_cycles(quanta) * pick(50, 95) / 100);
          quanta = pick(0, 1) == 1 ? pick(1, 30) : pick(400, 2000);
          pulse_pause(quanta);
          wait_cycles(pause_cycles(quanta) + 100);
        end
        3: begin
          // quanta zero with no pause in force, then the shortest pauses
          pulse_pause(0);
          wait_cycles(pick(50, 300));
          pulse_pause(1);
          wait_cycles(pick(200, 400));
          pulse_pause(2);
          wait_cycles(200);
        end
        4: begin
          // the longest pause, ended by quanta zero
          pulse_pause(65535);
          wait_cycles(pick(1000, 20000));
          pulse_pause(0);
        end
        default: begin
          // the long pause that drift shows most, let to expire
          quanta = pick(1500, 2500);
          pulse_pause(quanta);
          wait_cycles(pause_cycles(quanta) + 100);
        end
      endcase
      ppm_pauses_done++;
    end
  endtask

  task automatic rxc_reset_process();
    if (rxc_resets > 0) wait_pin_lag();
    for (int n = 0; n < rxc_resets; n++) begin
      int quanta = pick(200, 1500);
      wait_cycles(pick(500, 2000));
      while (rx_level || rst_eth) wait_cycles(10);
      case (n % 4)
        0: begin
          pulse_pause(quanta);
          wait_cycles(pick(100, pause_cycles(quanta) - 200));
          if (rx_level) rxc_resets_in_pause++;
          rxc_reset_pulse(pick(0, 4));
        end
        1: begin
          // between the sample of pause_rx_valid and R, so the report is dropped
          if (n % 8 == 5) begin
            pulse_pause(quanta);
            wait_cycles(pick(100, 1000));
          end
          @(posedge rxc_line);
          #0.5;
          pause_rx_valid = 1'b1;
          pause_rx_quanta = 16'(pick(1, 2000));
          rx_pauses_done++;
          @(posedge rxc_line);
          #(real'(pick(600, 7200)) / 1000.0);
          rst_rxc = 1'b1;
          pause_rx_valid = 1'b0;
          rxc_resets_done++;
          wait_rxc(pick(0, 4) + 3);
          #0.3;
          rst_rxc = 1'b0;
        end
        2: begin
          // rxc stops in a pause, and the supervisor resets rxc_n about 1 us later
          pulse_pause(quanta);
          wait_cycles(pick(100, pause_cycles(quanta) - 400));
          rxc_run = 1'b0;
          if (rx_level) rxc_stops_in_pause++;
          wait_cycles(pick(125, 140));
          #(real'(pick(0, 7999)) / 1000.0);
          rst_rxc = 1'b1;
          rxc_resets_done++;
          wait_cycles(pick(100, 400));
          rxc_run = 1'b1;
          wait_rxc(3);
          #0.3;
          rst_rxc = 1'b0;
        end
        default: begin
          // with no pause in force
          rxc_resets_idle++;
          rxc_reset_pulse(pick(0, 4));
        end
      endcase
    end
  endtask

  task automatic rx_pause_process();
    for (int n = 0; n < rx_pauses; n++) begin
      int variant = n % 4;
      wait_cycles(pick(500, 2500));
      case (variant)
        0: begin
          wait_data_burst(-1, pick(10, 40));
          pulse_pause(pick(20, 120));
        end
        1: begin
          // while the class FIFOs restart, with frames queued behind the restart
          int c = pick(0, 1);
          while (in_burst || pending_taken() > 0 || fifo_frames[c].size() == 0 || rst_eth) @(posedge clk_eth);
          restart_left[c] = pick(100, 300);
          wait_cycles(pick(5, 40));
          pulse_pause(pick(30, 100));
        end
        2: begin
          pulse_pause(pick(20, 200));
          wait_cycles(pick(100, 1200));
          pulse_pause(pick(20, 200));
        end
        default: begin
          pulse_pause(pick(500, 2000));
          wait_cycles(pick(300, 2000));
          pulse_pause(0);
        end
      endcase
      wait_cycles(200);
    end
  endtask

  task automatic underrun_process();
    for (int n = 0; n < underruns; n++) begin
      frame_c frame;
      int c = pick(0, 1);
      wait_cycles(pick(1000, 4000));
      writer_hold = 1'b1;
      while (fifo_frames[0].size() > 0 || fifo_frames[1].size() > 0 || in_burst || ref_timer > 0 || rst_eth)
        @(posedge clk_eth);
      frame = new_frame(c, 1522);
      @(posedge pclk_cam);
      fifo_frames[c].push_back(frame);
      committed_words[c] += frame.words.size();
      while (!(in_burst && published_words[c] >= 60 + pick(0, 40))) @(posedge clk_eth);
      #(real'(pick(0, 24049)) / 1000.0);
      if (published_words[c] < committed_words[c]) frame.starved = 1'b1;
      pclk_run = 1'b0;
      #(real'(pick(2000, 8000)));
      pclk_run = 1'b1;
      while (fifo_frames[c].size() > 0) @(posedge clk_eth);
      writer_hold = 1'b0;
      underruns_done++;
    end
  endtask

  // a data frame of class c on the wire with its last word read
  function automatic bit last_word_read(int c);
    if (!in_burst || burst_error || rst_eth || burst.size() < 10 || burst[8] != 8'h02 || burst[9] != 8'(c)) return 1'b0;
    foreach (taken[i])
      if (!taken[i].lost) return taken[i].read_whole;
    return 1'b0;
  endfunction

  task automatic restart_process();
    int total = restarts_mid + restarts_late + restarts_idle;
    for (int n = 0; n < total; n++) begin
      bit mid = n < restarts_mid;
      bit late = !mid && n < restarts_mid + restarts_late;
      int c = pick(0, 1);
      wait_cycles(pick(500, 3000));
      if (mid) begin
        wait_data_burst(c, pick(4, 200));
        restarts_done_mid++;
      end else if (late) begin
        // the delay steps across the load of the last byte, so some restarts come after the release
        do @(posedge clk_eth); while (!last_word_read(c));
        wait_cycles(restarts_done_late % 8);
        restarts_done_late++;
      end else begin
        while (in_burst || pending_taken() > 0 || fifo_frames[c].size() == 0 || rst_eth) @(posedge clk_eth);
        restarts_done_idle++;
      end
      restart_left[c] = pick(20, 200);
    end
  endtask

  task automatic eth_reset(int variant);
    int hold = pick(1, 6);
    bit instant = pick(0, 1) == 1;
    bit early_pulse = variant != 2 && pick(0, 1) == 1;
    bit report_in_reset = variant == 2 && pick(0, 2) == 0;
    bit level_at_reset;
    if (variant == 2) begin
      // inside a received PAUSE, early, late, or so that it ends just after the release
      int quanta = pick(40, 400);
      while (rx_level) wait_cycles(10);
      pulse_pause(quanta);
      case (pick(0, 2))
        0: wait_cycles(pick(50, pause_cycles(quanta) / 2));
        1: wait_cycles(pick(pause_cycles(quanta) / 2, pause_cycles(quanta) - 300));
        default: wait_cycles(pause_cycles(quanta) - hold - pick(8, 45));
      endcase
    end else if (variant == 1) begin
      // raise a request and cut its PAUSE frame on the wire
      while (!quiet_request() || request) wait_cycles(50);
      #(real'(pick(0, 7999)) / 1000.0);
      queue_pause_req = 1'b1;
      request_changed();
      forever begin
        @(posedge clk_eth);
        if (in_burst && burst.size() >= 8 + pick(2, 50) && burst.size() < 60 && burst[8] == 8'h01) break;
      end
    end else begin
      wait_data_burst(-1, pick(4, 400));
    end
    #(real'(pick(1, 7999)) / 1000.0);
    rst_eth = 1'b1;
    level_at_reset = rx_level;
    reset_cycle = cycle;
    bytes_after_reset = 0;
    eth_epoch++;
    tally_frames = 0;
    tally_bytes = 0;
    tally_pause_sent = 0;
    tally_honoured = 0;
    honour_slack = 0;
    tally_aborted = 0;
    xoff_due = 1'b0;
    xon_due = 1'b0;
    last_xoff_start = -1;
    mid_frame_pulse_pending = 1'b0;
    foreach (taken[i]) taken[i].lost = 1'b1;
    if (report_in_reset) begin
      pulse_pause(pick(20, 200));
      reports_in_reset++;
    end
    wait_cycles(hold + 2);
    for (int c = 0; c < 2; c++) begin
      if (instant) begin
        instant_frame[c] = new_frame(c, pick(64, 300));
        reopen_instant[c] = c == 0 || pick(0, 1) == 1;
        restart_left[c] = 0;
      end else begin
        restart_left[c] = pick(0, 13);
      end
    end
    release_cycle = -1;
    @(posedge clk_eth);
    #0.3;
    rst_eth = 1'b0;
    release_cycle = cycle;
    first_after_reset = 1'b1;
    if (request) begin
      xoff_due = 1'b1;
      due_cycle = cycle + 12;
      due_reported = 1'b0;
      pause_first_after_reset++;
    end
    if (instant) first_cycle_frames++;
    if (early_pulse) begin
      first_cycle_pulses++;
      pulse_pause(pick(10, 60), rxc_own == 0);
    end
    if (variant == 2) begin
      if (level_at_reset) resets_done_in_pause++;
      wait_cycles(12);
      if (level_at_reset && rx_level) resets_held_across++;
      while (rx_level) wait_cycles(10);
    end else if (variant == 1) begin
      wait_cycles(pick(3000, 6000));
      while (xoff_due) wait_cycles(10);
      #(real'(pick(0, 7999)) / 1000.0);
      queue_pause_req = 1'b0;
      request_changed();
      resets_done_pause++;
    end else begin
      resets_done_frame++;
    end
  endtask

  task automatic reset_process();
    int total = resets_frame + resets_pause + resets_in_pause;
    if (resets_in_pause > 0) wait_pin_lag();
    for (int n = 0; n < total; n++) begin
      wait_cycles(pick(2000, 6000));
      eth_reset(n < resets_pause ? 1 : n < resets_pause + resets_frame ? 0 : 2);
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames0=%d", frames_of[0]));
    void'($value$plusargs("frames1=%d", frames_of[1]));
    void'($value$plusargs("rate0=%d", rate_of[0]));
    void'($value$plusargs("rate1=%d", rate_of[1]));
    void'($value$plusargs("length=%d", length_mode));
    void'($value$plusargs("line_rate=%d", line_rate));
    void'($value$plusargs("underruns=%d", underruns));
    void'($value$plusargs("restarts_mid=%d", restarts_mid));
    void'($value$plusargs("restarts_idle=%d", restarts_idle));
    void'($value$plusargs("restarts_late=%d", restarts_late));
    void'($value$plusargs("xoff=%d", xoff_count));
    void'($value$plusargs("xoff_hold_us=%d", xoff_hold_us));
    void'($value$plusargs("quanta=%d", quanta_reg));
    void'($value$plusargs("rx_pauses=%d", rx_pauses));
    void'($value$plusargs("resets_frame=%d", resets_frame));
    void'($value$plusargs("resets_pause=%d", resets_pause));
    void'($value$plusargs("link=%d", link));
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("rxc_own=%d", rxc_own));
    void'($value$plusargs("rxc_ppm=%d", rxc_ppm));
    void'($value$plusargs("rxc_phase_ps=%d", rxc_phase_ps));
    void'($value$plusargs("resets_in_pause=%d", resets_in_pause));
    void'($value$plusargs("rxc_resets=%d", rxc_resets));
    void'($value$plusargs("rx_ppm_pauses=%d", rx_ppm_pauses));
    configured = 1'b1;
    if (rxc_own == 0 && (rxc_ppm != 0 || rxc_phase_ps != 0 || rxc_resets > 0))
      fail("rxc offset, phase and resets need +rxc_own=1");
    random_state = seed * 32'h9E37_79B9 + 1;
    pause_quanta = 16'(quanta_reg);
    link_index = 2'(link);
    frames_left = frames_of;

    begin
      byte unsigned check_string[$];
      for (int i = 0; i < 9; i++) check_string.push_back(8'h31 + 8'(i));
      expect_true(reference_fcs(check_string, 9) == 32'hCBF4_3926, "reference CRC check value");
    end

    wait_cycles(10);
    #0.3;
    rst_eth = 1'b0;
    release_cycle = cycle;
    idle_count = 0;
    if (rxc_own != 0) begin
      wait_rxc(3);
      #0.3;
    end
    rst_rxc = 1'b0;

    fork
      writer(0);
      writer(1);
      request_process();
      rx_pause_process();
      underrun_process();
      restart_process();
      reset_process();
      rx_ppm_process();
      rxc_reset_process();
    join

    // drain
    while (fifo_frames[0].size() > 0 || fifo_frames[1].size() > 0 || in_burst || ref_timer > 0 || !honour_settled() ||
           xoff_due || xon_due || rst_eth || rst_rxc || restart_left[0] > 0 || restart_left[1] > 0)
      wait_cycles(1);
    wait_cycles(300);
    report();
  end

  // COVERAGE AND SUMMARY
  task automatic report();
    int waiting = 0;
    check_counters("end of run");
    foreach (taken[i]) if (!taken[i].lost) waiting++;
    expect_true(waiting == 0, $sformatf("%0d frames read and never sent", waiting));
    $display("data frames whole %0d, lost to FIFO restarts and resets %0d, aborts by restart %0d and underrun %0d",
             data_whole, frames_lost, restart_aborts, underrun_aborts);
    $display("releases %0d, underrun tails released with their last word %0d, restarts after the last word read %0d (aborted %0d, released in the first two restart cycles %0d)",
             releases, tail_releases, restarts_done_late, late_restart_aborts, releases_in_restart);
    $display("gaps of 12 bytes %0d, class switches %0d, express over waiting bulk %0d",
             gaps_of_12, class_switches, express_over_bulk);
    $display("PAUSE sent %0d (refreshes %0d, XON %0d, while paused %0d), received %0d (mid-frame %0d, in restart %0d, replaced %0d, zero releases %0d)",
             pause_frames, refreshes, xon_frames, pause_while_paused, rx_pauses_done, pauses_mid_frame,
             pauses_in_restart, pauses_replaced, zero_releases);
    $display("resets mid-frame %0d, mid-PAUSE %0d, frame in first cycle %0d, pulse in first cycle %0d",
             resets_done_frame, resets_done_pause, first_cycle_frames, first_cycle_pulses);
    $display("counters frames %0d bytes %0d pause_sent %0d honoured %0d aborted %0d",
             cnt_frames, cnt_bytes, cnt_pause_sent, cnt_pause_honoured, cnt_aborted);
    $display("rxc %0s, %0d ppm, phase %0d ps, pin latency %0d edges, paused high at the first edge after a release %0d",
             rxc_own != 0 ? "own" : "clk_eth", rxc_ppm, rxc_phase_ps, pin_lag, paused_after_release);
    $display("received PAUSE ends by expiry %0d, quanta zero %0d, rxc reset %0d, waiting frames resumed %0d, %0d, %0d",
             falls[EV_EXPIRE], falls[EV_ZERO], falls[EV_RXC_RESET], resumes[EV_EXPIRE], resumes[EV_ZERO],
             resumes[EV_RXC_RESET]);
    $display("refreshes in force %0d, quanta zero in force %0d and idle %0d, reports dropped by rst_rxc %0d, counts a reset may lose %0d",
             refreshes_in_force, zero_in_force, zero_idle, reports_dropped, honour_uncertain);
    $display("rst_eth in a received PAUSE %0d (pause still in force 12 edges after the release %0d, report in reset %0d), rst_rxc %0d (in a PAUSE %0d, rxc stopped in a PAUSE %0d, idle %0d)",
             resets_done_in_pause, resets_held_across, reports_in_reset, rxc_resets_done, rxc_resets_in_pause,
             rxc_stops_in_pause, rxc_resets_idle);

    // A run that did not reach what it was set up for fails.
    expect_true(data_whole > 0, "no data frame sent");
    if (line_rate != 0) expect_true(gaps_of_12 >= 20, "line rate not reached");
    if (frames_of[0] > 0 && frames_of[1] > 0 && rate_of[0] < 100)
      expect_true(class_switches > 0 && express_over_bulk > 0, "classes never interleaved");
    expect_true(underrun_aborts == underruns, $sformatf("%0d of %0d underruns aborted a frame", underrun_aborts, underruns));
    expect_true(tail_releases == underrun_aborts, $sformatf("%0d of %0d underrun tails released", tail_releases,
                                                           underrun_aborts));
    expect_true(restarts_done_mid == restarts_mid && restarts_done_late == restarts_late &&
                restarts_done_idle == restarts_idle, "restarts not all run");
    if (restarts_late > 0) expect_true(late_restart_aborts > 0, "no frame aborted by a restart after its last word was read");
    if (restarts_late >= 8) expect_true(releases_in_restart > 0, "no restart came in the cycle of a release");
    if (restarts_mid > 0) expect_true(restart_aborts > 0, "no frame aborted by a restart");
    if (restarts_idle > 0) expect_true(frames_lost > 0, "no frame lost to a restart");
    if (xoff_count > 0) begin
      expect_true(xoff_done == xoff_count && xon_frames >= xoff_count, "XOFF and XON not all sent");
      if (longint'(xoff_hold_us) * 125 > longint'(effective_quanta()) * 40) expect_true(refreshes > 0, "no refresh sent");
      if (quanta_reg < 64) expect_true(small_quanta_clamped > 0, "small quanta register not exercised");
    end
    if (rx_pauses >= 4) begin
      expect_true(pauses_mid_frame > 0 && held_by_pause > 0, "no PAUSE received mid-frame");
      expect_true(pauses_in_restart > 0, "no PAUSE received during a FIFO restart");
      expect_true(pauses_replaced > 0, "no PAUSE replaced by a later one");
      expect_true(zero_releases > 0, "quanta zero released no waiting frame");
      if (xoff_count > 0) expect_true(pause_while_paused > 0, "no PAUSE sent while paused");
    end
    if (resets_frame + resets_pause > 0) begin
      expect_true(resets_done_frame == resets_frame && resets_done_pause == resets_pause, "resets not all run");
      expect_true(first_cycle_frames > 0 && first_cycle_pulses > 0, "no transfer in the first cycle after a reset");
    end
    if (resets_pause > 0) expect_true(pause_first_after_reset > 0, "no PAUSE resent after a reset");
    if (resets_in_pause > 0) begin
      expect_true(resets_done_in_pause * 2 >= resets_in_pause && resets_held_across >= 2,
                  "too few rst_eth inside a received PAUSE");
      expect_true(resumes[EV_EXPIRE] > 0, "no waiting frame resumed after a pause that outlived rst_eth");
      expect_true(reports_in_reset > 0, "no PAUSE received during rst_eth");
      expect_true(paused_after_release > 0, "paused never checked at the first edge after a release");
    end
    if (rxc_resets > 0) begin
      expect_true(rxc_resets_in_pause > 0 && resumes[EV_RXC_RESET] > 0, "no waiting frame resumed by rst_rxc");
      expect_true(rxc_stops_in_pause > 0 && reports_dropped > 0 && rxc_resets_idle > 0, "rxc reset variants not all run");
    end
    if (rx_ppm_pauses > 0) begin
      expect_true(ppm_pauses_done == rx_ppm_pauses, "received PAUSE episodes not all run");
      expect_true(resumes[EV_EXPIRE] >= rx_ppm_pauses / 4 && resumes[EV_ZERO] > 0,
                  "too few waiting frames resumed after a received PAUSE");
      expect_true(refreshes_in_force > 0 && zero_in_force > 0 && zero_idle > 0, "quanta variants not all received");
    end

    foreach (error_kinds[kind]) $display("errors %0d: %s", error_kinds[kind], kind);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors != 0) $fatal(1, "FAIL seed %0d", seed);
    $display("PASS seed %0d", seed);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(100ms);
    $fatal(1, "FAIL time-out");
  end

endmodule
