// PLLs, edge clocks and clock dividers of the hub.
module clock_block (
    input  logic soc_pclk,          // SoC pixel clock lane, 74.25 MHz
    input  logic cam_ref_clk,       // camera reference, 41.58 MHz
    input  logic osc_25m,

    // display receive clocks
    output logic eclk_rx,
    output logic clk_pix,
    output logic pll_ul_lock,
    input  logic [1:0] rx_phase_sel,
    input  logic rx_phase_dir,
    input  logic rx_phase_step,
    input  logic rx_phase_loadreg,
    input  logic rx_word_slip,

    // camera transmit clocks
    output logic eclk_tx,
    output logic clk_cam,
    output logic clk_cam_phase,     // eclk_tx copy for the camera phase check
    output logic pll_ll_lock,

    // Ethernet and queue clocks
    output logic clk_eth,
    output logic clk_eth90,
    output logic clk_q,
    output logic clk_sram,
    output logic pll_ur_lock
);

    // PLL UL: CLKOP closes the loop and is never stepped, eclk_rx comes from CLKOS
    logic ul_clkop;
    logic ul_clkos;

    (* FREQUENCY_PIN_CLKI = "74.25", FREQUENCY_PIN_CLKOP = "259.875", FREQUENCY_PIN_CLKOS = "259.875" *)
    EHXPLLL #(
        .CLKI_DIV(2),
        .CLKFB_DIV(7),
        .CLKOP_DIV(2),
        .CLKOS_DIV(2),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .CLKOS_CPHASE(1),
        .CLKOS_FPHASE(0),
        .FEEDBK_PATH("CLKOP"),
        .DPHASE_SOURCE("ENABLED")
    ) pll_ul (
        .CLKI(soc_pclk),
        .CLKFB(ul_clkop),
        .PHASESEL1(rx_phase_sel[1]),
        .PHASESEL0(rx_phase_sel[0]),
        .PHASEDIR(rx_phase_dir),
        .PHASESTEP(rx_phase_step),
        .PHASELOADREG(rx_phase_loadreg),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b1),
        .ENCLKOS(1'b1),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(ul_clkop),
        .CLKOS(ul_clkos),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_ul_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    ECLKSYNCB eclksync_rx (
        .ECLKI(ul_clkos),
        .STOP(1'b0),
        .ECLKO(eclk_rx)
    );

    CLKDIVF #(
        .DIV("3.5")
    ) clkdiv_rx (
        .CLKI(eclk_rx),
        .RST(1'b0),
        .ALIGNWD(rx_word_slip),
        .CDIVX(clk_pix)
    );

    // PLL LL: camera transmit edge clock
    logic ll_clkop;
    logic ll_clkos;

    (* FREQUENCY_PIN_CLKI = "41.58", FREQUENCY_PIN_CLKOP = "145.53", FREQUENCY_PIN_CLKOS = "145.53" *)
    EHXPLLL #(
        .CLKI_DIV(2),
        .CLKFB_DIV(7),
        .CLKOP_DIV(4),
        .CLKOS_DIV(4),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) pll_ll (
        .CLKI(cam_ref_clk),
        .CLKFB(ll_clkop),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b1),
        .ENCLKOS(1'b1),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(ll_clkop),
        .CLKOS(ll_clkos),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_ll_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // The left side has one CLKDIVF per edge-clock index and both banks would
    // take ECLK0. Going through the left edge-clock bridge puts the camera edge
    // clock on ECLK1, which frees the second CLKDIVF.
    logic ll_bridged;

    ECLKBRIDGECS eclkbridge_tx (
        .CLK0(ll_clkop),
        .CLK1(ll_clkop),
        .SEL(1'b0),
        .ECSOUT(ll_bridged)
    );

    ECLKSYNCB eclksync_tx (
        .ECLKI(ll_bridged),
        .STOP(1'b0),
        .ECLKO(eclk_tx)
    );

    CLKDIVF #(
        .DIV("3.5")
    ) clkdiv_tx (
        .CLKI(eclk_tx),
        .RST(1'b0),
        .ALIGNWD(1'b0),
        .CDIVX(clk_cam)
    );

    assign clk_cam_phase = ll_clkos;

    // PLL UR: Ethernet, queue and SRAM clocks
    logic ur_clkop;

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "83.333", FREQUENCY_PIN_CLKOS3 = "83.333" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(4),
        .CLKOS_DIV(4),
        .CLKOS2_DIV(6),
        .CLKOS3_DIV(6),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_CPHASE(4),           // one VCO period later, 90 degrees of 125 MHz
        .CLKOS_FPHASE(0),
        .CLKOS2_CPHASE(5),
        .CLKOS2_FPHASE(0),
        .CLKOS3_CPHASE(9),          // 4 VCO periods, 8.0 ns after clk_q, from the SRAM budget
        .CLKOS3_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) pll_ur (
        .CLKI(osc_25m),
        .CLKFB(ur_clkop),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b1),
        .ENCLKOS(1'b1),
        .ENCLKOS2(1'b1),
        .ENCLKOS3(1'b1),
        .CLKOP(ur_clkop),
        .CLKOS(clk_eth90),
        .CLKOS2(clk_q),
        .CLKOS3(clk_sram),
        .LOCK(pll_ur_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    assign clk_eth = ur_clkop;

endmodule
