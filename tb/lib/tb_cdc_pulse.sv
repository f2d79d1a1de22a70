`timescale 1ps / 1fs
module tb_cdc_pulse;

    `include "tb_check.svh"

    int src_period_fs = 8_000_000;
    int dst_period_fs = 24_050_000;
    int cycles        = 20_000;
    int only_case     = -1;

    logic src_clk, dst_clk;
    logic src_rst = 1'b1;
    logic dst_rst = 1'b1;
    logic random_pulse = 1'b0;
    logic directed_pulse = 1'b0;
    logic src_pulse;
    logic dst_pulse;
    logic src_busy;

    tb_clock u_src_clock (.period_fs(src_period_fs), .drift_ppm(100), .phase_fs(0), .clk(src_clk));
    tb_clock u_dst_clock (.period_fs(dst_period_fs), .drift_ppm(0), .phase_fs(2_100_000), .clk(dst_clk));

    assign src_pulse = random_pulse || directed_pulse;

    cdc_pulse dut (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_pulse (src_pulse),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_pulse (dst_pulse),
        .src_busy  (src_busy)
    );

    int      accepted = 0;
    int      dropped = 0;
    int      delivered = 0;
    realtime accept_time;
    realtime latency_limit;
    bit      last_dst_pulse = 1'b0;
    bit      running = 1'b1;

    // SOURCE
    // Some pulses are offered while busy. They must be dropped, never merged or doubled.
    always @(posedge src_clk) begin
        if (!src_rst) begin
            if (src_pulse && !src_busy) begin
                accepted++;
                accept_time = $realtime;
            end else if (src_pulse) begin
                dropped++;
            end
        end
        random_pulse <= running && !src_rst && (src_busy ? chance(5) : chance(20));
    end

    // DESTINATION
    always @(posedge dst_clk) begin
        if (!dst_rst) begin
            check(!(dst_pulse && last_dst_pulse), "destination pulse longer than one cycle");
            if (dst_pulse) begin
                delivered++;
                check(delivered <= accepted, "more destination pulses than source pulses");
                check($realtime - accept_time <= latency_limit, "pulse latency");
            end
            check(accepted - delivered <= 1, "more than one pulse in flight");
            last_dst_pulse = dst_pulse;
        end
    end

    // RESETS OF ONE SIDE OR BOTH
    task automatic wait_quiet();
        repeat (8) @(posedge dst_clk);
        repeat (8) @(posedge src_clk);
    endtask

    task automatic offer_pulse(output bit taken);
        taken = !src_busy;
        directed_pulse = 1'b1;
        @(posedge src_clk) #1 directed_pulse = 1'b0;
    endtask

    // Pulses are sent until the toggle count has the wanted parity. The resets assert at a
    // random point and release just after an edge, as reset_sync does. A pulse is offered at
    // the first source edge after the last release, and must be delivered once unless
    // src_busy refuses it. No destination pulse may come from the reset itself.
    task automatic reset_case(input bit reset_source, input bit reset_destination, input bit odd);
        string name, side, parity;
        int    accepted_before, delivered_before;
        bit    taken, taken_later;

        side   = !reset_destination ? "source" : !reset_source ? "destination" : "two-sided";
        parity = odd ? "odd" : "even";
        name   = $sformatf("%s reset after an %s count", side, parity);
        $display("case: %s", name);

        // an earlier failure is counted once, so that each case is judged alone
        wait_quiet();
        check(delivered == accepted, {name, ": counts differ at the start"});
        delivered = accepted;
        do begin
            @(posedge src_clk) #1;
            offer_pulse(taken);
            wait_quiet();
        end while (accepted % 2 != int'(odd));
        check(delivered == accepted && !src_busy, {name, ": crossing not quiet before the reset"});
        accepted_before  = accepted;
        delivered_before = delivered;

        #(real'(random_below(dst_period_fs)) / 1000.0);
        if (reset_source)
            src_rst = 1'b1;
        if (reset_destination)
            dst_rst = 1'b1;
        repeat (6) @(posedge dst_clk);
        repeat (6) @(posedge src_clk);
        if (reset_destination)
            @(posedge dst_clk) #1 dst_rst = 1'b0;
        if (reset_source)
            @(posedge src_clk) #1 src_rst = 1'b0;

        offer_pulse(taken);
        wait_quiet();
        check(delivered - delivered_before == accepted - accepted_before,
              {name, ": destination pulses differ from accepted pulses"});
        check(accepted - accepted_before == int'(taken), {name, ": first pulse after the release miscounted"});
        check(!src_busy, {name, ": src_busy stuck high"});

        @(posedge src_clk) #1;
        offer_pulse(taken_later);
        wait_quiet();
        check(taken_later && delivered - delivered_before == int'(taken) + 1
              && accepted - accepted_before == int'(taken) + 1,
              {name, ": later pulse not delivered once"});
    endtask

    initial begin
        seed_from_plusargs();
        void'($value$plusargs("src_period_fs=%d", src_period_fs));
        void'($value$plusargs("dst_period_fs=%d", dst_period_fs));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("reset_case=%d", only_case));
        latency_limit = (4.0 * dst_period_fs + 1.0 * src_period_fs) / 1000.0;
        #200_000;
        @(posedge src_clk) #1 src_rst = 1'b0;
        @(posedge dst_clk) #1 dst_rst = 1'b0;
        repeat (cycles) @(posedge src_clk);
        running = 1'b0;
        repeat (20) @(posedge dst_clk);
        check(accepted > 100 && dropped > 10, "too few pulses offered");
        check(delivered == accepted, "pulses lost");
        $display("pulses accepted %0d, delivered %0d, offered while busy %0d", accepted, delivered, dropped);

        // cases 0 to 2 after an odd count, 3 to 5 after an even one
        for (int index = 0; index < 6; index++) begin
            if (only_case < 0 || only_case == index)
                reset_case(index % 3 != 1, index % 3 != 0, index < 3);
        end
        finish_test();
    end

endmodule
