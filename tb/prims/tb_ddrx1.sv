`timescale 1ps/1ps
module tb_ddrx1;

    `include "check.svh"

    localparam realtime HALF = 4000.0;     // 125 MHz

    logic sclk = 1'b0;
    logic rst = 1'b1;

    always #(HALF) sclk = ~sclk;

    // DDR LOOP-BACK
    // ODDRX1F drives the pin and IDDRX1F samples it on a copy of SCLK 2 ns late, a quarter period
    // into each bit.
    logic d0 = 1'b0;
    logic d1 = 1'b0;
    logic pin;
    logic q0, q1;

    ODDRX1F transmit (.SCLK(sclk), .RST(rst), .D0(d0), .D1(d1), .Q(pin));
    logic rclk = 1'b0;

    initial begin
        #2000;
        forever #(HALF) rclk = ~rclk;
    end

    IDDRX1F receive (.D(pin), .SCLK(rclk), .RST(rst), .Q0(q0), .Q1(q1));

    // DELAY LINE
    logic delay_in = 1'b0;
    logic delay_out;
    logic loadn = 1'b1;
    logic move = 1'b0;
    logic direction = 1'b0;
    logic cflag;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(20)) delay (
        .A(delay_in), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delay_out), .CFLAG(cflag)
    );

    // FIXED DELAY LINES
    logic fixed_in = 1'b0;
    logic user_out, centred_out;

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(30)) user_delay (.A(fixed_in), .Z(user_out));
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) centred_delay (.A(fixed_in), .Z(centred_out));

    // BIDIRECTIONAL PAD
    // A second driver stands for the far end, since Verilator reads a released pad as zero.
    logic pad_in = 1'b0;
    logic pad_tristate = 1'b1;
    logic far_drives = 1'b0;
    logic far_value = 1'b0;
    logic pad_out;
    wire  pad;

    BB pad_buffer (.I(pad_in), .T(pad_tristate), .O(pad_out), .B(pad));

    assign pad = far_drives ? far_value : 1'bz;

    logic [1:0] sent [0:1023];
    int         sent_count = 0;

    always @(posedge sclk)
        if (!rst) begin
            sent[sent_count] = {d1, d0};
            sent_count++;
            d0 <= $urandom;
            d1 <= $urandom;
        end

    // Measure the delay of one rising and one falling edge.
    task automatic measure(output real rise, output real fall);
        realtime start;
        #(10000) delay_in = 1'b1;
        start = $realtime;
        @(posedge delay_out);
        rise = $realtime - start;
        #(10000) delay_in = 1'b0;
        start = $realtime;
        @(negedge delay_out);
        fall = $realtime - start;
    endtask

    task automatic pulse_move(input logic down);
        direction = down;
        #1000 move = 1'b1;
        #1000 move = 1'b0;
        #1000;
    endtask

    int   latency;
    real  tap;
    int   errors;
    real  rise, fall;

    initial begin
        latency = 1;
        tap = 25.0;
        void'($value$plusargs("latency=%d", latency));
        void'($value$plusargs("tap_ps=%f", tap));

        // the forwarded clock case: D0 = 1, D1 = 0 gives SCLK itself
        #(5 * HALF);
        check(pin === 1'b0 && q0 === 1'b0 && q1 === 1'b0, "outputs low in reset");
        @(negedge sclk);
        rst = 1'b0;
        repeat (4) @(posedge sclk);

        // pairs come back LATENCY cycles after ODDRX1F took them, Q0 the rising-edge bit
        errors = 0;
        repeat (200) begin
            @(posedge rclk);
            #1;
            if ({q1, q0} !== sent[sent_count - 1 - latency])
                errors++;
        end
        check(errors == 0, $sformatf("DDR loop-back, %0d cycles from ODDRX1F capture to IDDRX1F output: %0d errors", latency, errors));

        // pin order: D0 in the high half period, D1 in the low half
        @(posedge sclk);
        #(HALF / 2);
        check(pin === sent[sent_count - 1][0], "D0 on the pin while SCLK is high");
        @(negedge sclk);
        #(HALF / 2);
        check(pin === sent[sent_count - 1][1], "D1 on the pin while SCLK is low");

        // DELAYF: DEL_VALUE taps of the assumed size
        measure(rise, fall);
        check(magnitude(rise - 20 * tap) <= 1.0 && magnitude(fall - 20 * tap) <= 1.0,
              $sformatf("20 taps delay %0.1f and %0.1f ps", rise, fall));

        // a pulse shorter than the delay still passes
        begin
            int pulses;
            pulses = 0;
            fork
                begin
                    repeat (2) @(posedge delay_out) pulses++;
                end
                begin
                    #1000 delay_in = 1'b1;
                    #200 delay_in = 1'b0;
                    #200 delay_in = 1'b1;
                    #200 delay_in = 1'b0;
                    #5000;
                end
            join_any
            check(pulses == 2, "pulses shorter than the delay pass");
        end

        // MOVE with DIRECTION 0 adds a tap, with 1 removes one
        repeat (5) pulse_move(1'b0);
        measure(rise, fall);
        check(magnitude(rise - 25 * tap) <= 1.0, $sformatf("after 5 moves up %0.1f ps", rise));
        repeat (10) pulse_move(1'b1);
        measure(rise, fall);
        check(magnitude(rise - 15 * tap) <= 1.0, $sformatf("after 10 moves down %0.1f ps", rise));

        // CFLAG at the ends of the range
        check(cflag === 1'b0, "CFLAG low inside the range");
        repeat (15) pulse_move(1'b1);
        check(cflag === 1'b1, "CFLAG at zero taps moving down");
        pulse_move(1'b1);
        measure(rise, fall);
        check(rise <= 1.0, $sformatf("delay stays at zero taps, %0.1f ps", rise));
        repeat (127) pulse_move(1'b0);
        check(cflag === 1'b1, "CFLAG at 127 taps moving up");
        measure(rise, fall);
        check(magnitude(rise - 127 * tap) <= 1.0, $sformatf("127 taps %0.1f ps", rise));

        // LOADN reloads DEL_VALUE
        loadn = 1'b0;
        #1000 loadn = 1'b1;
        measure(rise, fall);
        check(magnitude(rise - 20 * tap) <= 1.0, $sformatf("LOADN back to 20 taps, %0.1f ps", rise));

        // DELAYG: DEL_VALUE taps of the assumed size, and no delay in a mode that matches a
        // clock insertion the bench does not have
        begin
            realtime start;
            #(10000) fixed_in = 1'b1;
            start = $realtime;
            #1;
            check(centred_out === 1'b1, "SCLK_CENTERED passes the edge at once");
            @(posedge user_out);
            rise = $realtime - start;
            check(magnitude(rise - 30 * tap) <= 1.0, $sformatf("DELAYG 30 taps delay %0.1f ps", rise));
        end

        // BB: T low drives the pad, T high releases it, O reads the pad either way
        pad_in = 1'b1;
        pad_tristate = 1'b0;
        #1000;
        check(pad === 1'b1 && pad_out === 1'b1, "BB drives I with T low");
        pad_in = 1'b0;
        #1000;
        check(pad === 1'b0 && pad_out === 1'b0, "BB follows I");
        pad_tristate = 1'b1;
        pad_in = 1'b1;
        far_drives = 1'b1;
        far_value = 1'b1;
        #1000;
        check(pad_out === 1'b1, "BB reads the far end with T high");
        far_value = 1'b0;
        #1000;
        check(pad === 1'b0 && pad_out === 1'b0, "BB released with T high");
`ifndef VERILATOR
        far_drives = 1'b0;
        #1000;
        check(pad === 1'bz, "BB pad floats with T high and no far driver");
`endif

        finish("tb_ddrx1");
    end

    initial begin
        #(10_000_000);
        check(1'b0, "time-out");
        finish("tb_ddrx1");
    end

endmodule
