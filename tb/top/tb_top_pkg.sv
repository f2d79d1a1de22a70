`timescale 1ps/1ps
// A delay inside a package task was seen to wake with the target of an earlier call once
// several processes used the task (Verilator 5.046), so every module waits inline instead.
`define WAIT_UNTIL(at) if ((at) > $realtime) #((at) - $realtime)

package tb_top_pkg;

    // CLOCKS
    // The camera reference is locked to the SoC pixel clock at exactly 14/25.
    localparam real WORD_PS = 1.0e6 / 74.25;
    localparam real BIT_PS = WORD_PS / 7.0;
    localparam real CAM_PS = WORD_PS * 25.0 / 14.0;
    localparam real CAM_BIT_PS = CAM_PS / 7.0;
    localparam real OSC_PS = 40000.0;
    localparam real RGMII_PS = 8000.0;
    localparam real START_PS = 1.0e6;

    // FAR-END ACTIONS, as numbered in far_end.cpp
    localparam int SER_LOCK_LOST = 0;
    localparam int SER_LOCK_BACK = 1;
    localparam int DES_LOCK_LOST = 2;
    localparam int DES_LOCK_BACK = 3;
    localparam int CAMERA_STOP = 4;
    localparam int CAMERA_START = 5;
    localparam int PORT_STALL = 6;
    localparam int HUB_PAUSE = 7;
    localparam int FLIP_HEADER = 8;
    localparam int FLIP_PAYLOAD = 9;
    localparam int FLIP_BULK_EOF = 10;
    localparam int VIDEO_REALIGN = 11;
    localparam int CAMERA_RESTART = 12;
    localparam int EXPOSE_DOWN = 13;
    localparam int EXPOSE_UP = 14;
    localparam int BURST = 15;
    localparam int CAMERA_UNDEFINED = 16;
    localparam int RX_COUNTERS_CLEARED = 17;
    localparam int RESET_WINDOW = 18;       // arg: domain * 2 + 1 at the start, domain * 2 at the end
    localparam int DISPLAY_STOP = 19;
    localparam int FLIP_REQUEST = 20;
    localparam int QUIET = 21;              // arg 1 silences both sources of the link, 0 restarts them

    // EVENT KINDS, as listed in far_end.cpp
    localparam int EV_STALL = 0;
    localparam int EV_HUB_PAUSE = 1;
    localparam int EV_HEADER_ERROR = 2;
    localparam int EV_PAYLOAD_ERROR = 3;
    localparam int EV_SER_LOCK = 4;
    localparam int EV_DES_LOCK = 5;
    localparam int EV_CAM_STOP = 6;
    localparam int EV_MODE = 7;
    localparam int EV_RESET = 8;
    localparam int EV_BULK_EOF_ERROR = 9;
    localparam int EV_DISPLAY_STOP = 10;
    localparam int EV_LINK_FLUSH = 11;
    localparam int EV_AWAIT_RUN = 12;
    localparam int EV_RELOCK_RESET = 13;
    localparam int EV_PARITY_RESET = 14;
    localparam int EV_FRAME_RESET = 15;

    // RESET DOMAINS, by their SOFT_RESET bit
    localparam int DOMAIN_PIX = 0;
    localparam int DOMAIN_Q = 1;
    localparam int DOMAIN_CAM = 2;
    localparam int DOMAIN_RXC = 3;      // + link
    localparam int DOMAIN_PCAM = 6;     // + link
    localparam int DOMAIN_ETH = 9;

    // DPI
    import "DPI-C" function void tb_setup();
    import "DPI-C" function int tb_event_count();
    import "DPI-C" function void tb_event(input int index, output int kind, output int link,
                                          output longint start_ps, output longint length_ps, output longint arg);
    import "DPI-C" function int tb_display_word(input int display, input longint n);
    import "DPI-C" function void tb_word_due(input longint n, input longint pix_edge);
    import "DPI-C" function void tb_display_mode(input int display);
    import "DPI-C" function void tb_display_timing(input int display, input longint arg);
    import "DPI-C" function void tb_ser_sample(input int link, input longint pix_edge, input int data, input int hs,
                                               input int vs, input int de, input longint now_ps);
    import "DPI-C" function int tb_ser_mid_fragment(input int link);
    import "DPI-C" function int tb_camera_edge(input int link, input longint cam_edge, input longint now_ps);
    import "DPI-C" function void tb_camera_out(input int camera, input longint cam_edge, input int data,
                                               input int hs, input int vs, input longint now_ps);
    import "DPI-C" function int tb_rgmii_rx(input int port, input longint now_ps);
    import "DPI-C" function void tb_rgmii_tx(input int port, input longint now_ps, input int en, input int er,
                                             input int data);
    import "DPI-C" function void tb_traffic(input int on, input longint now_ps);
    import "DPI-C" function void tb_far_end(input int link, input int action, input longint now_ps,
                                            input longint arg);
    import "DPI-C" function int tb_module_resyncs(input int link);
    import "DPI-C" function int tb_module_synced(input int link);
    import "DPI-C" function int tb_request_flipped(input int link);
    import "DPI-C" function int tb_frames_since(input int link, input int dir, input longint from_ps);
    import "DPI-C" function int tb_lost_eof_pending(input int link, input longint now_ps);
    import "DPI-C" function int tb_send_upstream(input int link, input int cls, input int size, input longint now_ps);
    import "DPI-C" function int tb_tx_burst_bytes(input int port);
    import "DPI-C" function int tb_watched_frame(input int link, output longint last_byte_ps);
    import "DPI-C" function int tb_link_quiet(input int link);
    import "DPI-C" function int tb_camera_restarts(input int link);
    import "DPI-C" function int tb_camera_running(input int link);
    import "DPI-C" function void tb_flush_baseline(input longint now_ps);
    import "DPI-C" function void tb_register_start(input int address);
    import "DPI-C" function void tb_register(input int address, input int status, input int data,
                                             input int hierarchical);
    import "DPI-C" function void tb_check(input string name, input int ok, input string detail);
    import "DPI-C" function int tb_finish(input longint now_ps);
    import "DPI-C" function int tb_reference_word(input int link, input int word, input int words_left,
                                                  input longint now_ps);
    import "DPI-C" function int tb_reference_camera(input int link, input int word, input longint now_ps);
    import "DPI-C" function int tb_reference_tx(input int link);

    function automatic longint now_ps();
        return longint'($realtime);
    endfunction

endpackage
