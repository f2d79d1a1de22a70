External interface timing
=========================

nextpnr times paths inside the FPGA but not the paths through its pins, so the timing of every external interface rests on the budgets in this note. Each budget adds the FPGA's I/O cell delays, the board and the far device's figures, and gives the setup and hold slack that remain. A positive slack is met. A figure marked "assumed" is not taken from a source the project can cite and must be confirmed when the board and the parts are known.

The registers of every clocked interface sit in the I/O cells of their pins, so their pin timing does not depend on placement, and ``make io-cells`` checks this in the packed design (see "What was run"). The SPI pins, the lock inputs and the board reset are taken or driven from the fabric and have their own sections below. The SRAM command and forwarded clock, and the serializer data, syncs and forwarded clock, use ODDRX1F gearboxes. An ODDRX1F with both inputs equal is an output register, and it gives data and forwarded clock the same path from the clock net to the pin. The SRAM data pins have an output, a tristate and an input register each, the deserializer ports an input register, and the RGMII inputs an IDDRX1F behind an input delay cell.

Sources
-------

The I/O cell figures come from the vendor timing model of speed grade 8 as extracted into the Trellis database (its speed-grade-8 cell timing, the ``IOLOGIC`` and ``PIO`` entries). Each entry gives minimum, typical and maximum, and we use the minimum and the maximum. The ECP5 and ECP5-5G Family Data Sheet lists guaranteed I/O figures in its External Switching Characteristics tables, and the ECP5 and ECP5-5G High-Speed I/O Interface technical note explains how to apply them. We have not read those tables, so the one data-sheet row used here (RGMII) carries assumed values. The Trellis figures are model values, not guaranteed limits, and that holds for every row marked "Trellis".

.. list-table:: FPGA figures
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - ODDRX1F, clock to IOLDO
     - 0.739 to 0.743
     - Trellis, ``IOLOGIC:MODE=ODDRX1F``
   * - output register, clock to IOLDO
     - 1.018
     - Trellis, ``IOLOGIC:MODE=OREG``
   * - tristate register, clock to IOLTO
     - 0.763
     - Trellis, ``IOLOGIC:MODE=TSREG``
   * - input register, setup and hold of DI at the clock
     - 0.317 and 0.258
     - Trellis, ``IOLOGIC:MODE=IREG``
   * - IDDRX1F, setup and hold of the pad data at the clock
     - 0.305 and 0.197
     - Trellis, ``IOLOGIC:MODE=IDDRX1F``
   * - LVCMOS18 output buffer (PADDO to PAD)
     - 1.441 to 1.734
     - Trellis, ``PIO:IOTYPE=LVCMOS18``
   * - LVCMOS18 tristate control (PADDT to PAD)
     - 1.750 to 2.027
     - Trellis, ``PIO:IOTYPE=LVCMOS18``
   * - LVCMOS18 input buffer (PAD to PADDI)
     - 1.145 to 1.237
     - Trellis, ``PIO:IOTYPE=LVCMOS18``
   * - LVCMOS25 output and input buffers
     - 1.736 to 1.766 and 0.826 to 0.876
     - Trellis, ``PIO:IOTYPE=LVCMOS25``
   * - LVDS output and input buffers
     - 0.957 to 0.959 and 0.437
     - Trellis, ``PIO:IOTYPE=LVDS``
   * - IDDRX2F setup and hold at ECLK, taken for IDDR71B
     - 0.284 and 0.098
     - Trellis, ``IOLOGIC:MODE=IDDRX2F``, assumed to hold for IDDR71B
   * - ODDRX2F, ECLK to IOLDO, taken for ODDR71B
     - 0.973 to 0.977
     - Trellis, ``IOLOGIC:MODE=ODDRX2F``, assumed to hold for ODDR71B
   * - slice flop clock to Q, LUT
     - 0.328 to 0.395, 0.153 to 0.180
     - Trellis, ``SLOGICB``
   * - skew and jitter between two loads of the primary clock network, including two outputs of one PLL
     - 0.3
     - assumed. The data sheet gives the primary clock skew within a device in its External Switching Characteristics section, which we have not read. nextpnr gives global nets zero delay.
   * - insertion delay from a PCLKT pin to a clock load
     - 1.0 to 3.0
     - assumed
   * - input delay cell tap
     - 0.025
     - nominal, assumed (:doc:`sim_models`)

From these, an ODDRX1F output at 1.8 V reaches its pin 2.180 to 2.477 ns after the clock reaches the I/O cell, an output register 2.459 to 2.752 ns and a tristate register 2.513 to 2.790 ns.

SRAM
----

The SRAM is a 1M x 36 pipelined no-turnaround part with 1.8 V I/O (assumed). It takes a command at clock edge n, drives read data after edge n+1 and takes write data at edge n+2. Its clock sram_clk is clk_sram (PLL UR CLKOS3) forwarded by an ODDRX1F. The command and the data registers run on clk_q (PLL UR CLKOS2), and clk_sram lags clk_q by the phase φ chosen below.

.. list-table:: SRAM pins
   :header-rows: 1

   * - Pins
     - Registers in the pin's I/O cell
     - Clock
   * - sram_a, sram_bw_n, sram_ce_n, sram_we_n, sram_adv_ld
     - ODDRX1F, both halves equal
     - clk_q, rising
   * - sram_dq
     - output, tristate and input register
     - clk_q, rising
   * - sram_oe_n
     - ODDRX1F, D0 high half, D1 low half
     - clk_sram
   * - sram_clk
     - ODDRX1F, D0 = 1 and D1 = 0
     - clk_sram

Turnarounds
~~~~~~~~~~~

The tristate register switches our DQ drivers at the clk_q edges that start and end a write data cycle, so they are on for at least one whole period of 12 ns. The SRAM leaves the bus free for less than that, from tKQHZ after the edge that ends a read data cycle to tKQLZ after the edge that takes the write data, which is 12 - 3.0 + 1.3 = 10.3 ns with the figures below, less the spread of the paths. No placement of φ fits a whole-period drive into that gap at both ends. We therefore meet the read-to-write turnaround with the clock phase, and let OE_N govern the write-to-read turnaround.

OE_N is asynchronous. Its ODDRX1F on clk_sram drives it high from the falling clk_sram edge before every edge that takes write data to the falling edge after it. While OE_N is high the SRAM does not turn its drivers on for the read that follows the write. They come on when OE_N falls, after ours are off, and the read data is valid tOEV later, still ahead of the capture. No idle cycle is added, so the queue manager's slots and bandwidth are unchanged (:doc:`queue_manager`). The ODDRX1F takes its two inputs from clk_q registers 8 ns before its own clock edge. The post-route crossing check bounds that crossing (see "Hold and I/O cell crossings").

The SRAM's figures below are typical of a 1.8 V 1M x 36 pipelined no-turnaround part at a 200 MHz speed grade. No part is chosen. The simulation model takes exactly these values as its parameter defaults, and ``make sram-figures`` fails when this table and the model differ.

.. list-table:: SRAM figures, all assumed
   :header-rows: 1

   * - Figure
     - Model parameter
     - Value (ns)
     - Use
   * - clock to output valid, maximum (tKQ)
     - ``TKQ``
     - 3.0
     - read capture setup
   * - output hold after the next clock, minimum (tKQX)
     - ``TKQX``
     - 1.3
     - read capture hold
   * - clock to low impedance, minimum (tKQLZ)
     - ``TKQLZ``
     - 1.3
     - write-to-read turnaround
   * - clock to high impedance, maximum (tKQHZ)
     - ``TKQHZ``
     - 3.0
     - read-to-write turnaround
   * - OE_N low to output valid, maximum (tOEV)
     - ``TOEV``
     - 3.0
     - capture of a read after a write
   * - OE_N low to low impedance, minimum (tOELZ)
     - ``TOELZ``
     - 0.0
     - write-to-read turnaround
   * - OE_N high to high impedance, maximum (tOEHZ)
     - ``TOEHZ``
     - 3.0
     - OE_N ahead of the clocked turn-on
   * - setup of every input (tS)
     - ``TS``
     - 1.4
     - command and write data
   * - hold of every input (tH)
     - ``TH``
     - 0.4
     - command and write data

The board puts 0.3 to 0.5 ns of flight on every SRAM net, including sram_clk (about 45 to 75 mm of FR4 trace, assumed). Adding the flight to the cell figures gives four paths, each from the clock edge at the I/O cell to the far pin.

.. list-table:: SRAM paths, ns
   :header-rows: 1

   * - Path
     - Cells
     - Minimum
     - Maximum
   * - C, command, OE_N and sram_clk to the SRAM
     - ODDRX1F, LVCMOS18 output, flight
     - 2.480
     - 2.977
   * - D, write data to the SRAM
     - output register, LVCMOS18 output, flight
     - 2.759
     - 3.252
   * - T, our drivers on or off at the SRAM
     - tristate register, LVCMOS18 tristate control, flight
     - 2.813
     - 3.290
   * - R, read data from the SRAM pin to the input register
     - flight, LVCMOS18 input
     - 1.445
     - 1.737

Budget
~~~~~~

Times are counted from the clk_q edge that starts a write data cycle, at the I/O cells. The SRAM edge that takes the write data leaves clk_sram at φ, and the read data that follows it is captured at the clk_q edge 24 ns later. Every condition also loses the 0.3 ns of skew between the two clock loads involved, and each pairs the worst minimum with the worst maximum.

.. list-table:: SRAM budget, slack in ns
   :header-rows: 1

   * - Condition
     - Slack
     - At φ = 8.0
   * - command setup at the SRAM, (φ + C min) - C max - 0.3 - tS
     - φ - 2.197
     - 5.80
   * - command hold, (12 + C min) - (φ + C max) - 0.3 - tH
     - 10.803 - φ
     - 2.80
   * - write data setup, from the later of D and T, (φ + C min) - T max - 0.3 - tS
     - φ - 2.510
     - 5.49
   * - write data hold against the next word, (12 + D min) - (φ + C max) - 0.3 - tH
     - 11.082 - φ
     - 3.08
   * - read to write, SRAM off before our drivers come on, T min - (φ - 12 + C max + tKQHZ) - 0.3
     - 8.536 - φ
     - 0.54
   * - write to read, OE_N high early enough to stop the clocked turn-on, (φ + C min + tKQLZ) - (φ - 6 + C max + tOEHZ) - 0.3
     - 3.503
     - 3.50
   * - write to read, our drivers off before OE_N lets the SRAM drive, (φ + 6 + C min + tOELZ) - (12 + T max) - 0.3
     - φ - 7.110
     - 0.89
   * - read capture setup, 24 - (φ + C max + tKQ + R max) - 0.317 - 0.3
     - 15.669 - φ
     - 7.67
   * - read capture setup for a read after a write, 24 - (φ + 6 + C max + tOEV + R max) - 0.317 - 0.3
     - 9.669 - φ
     - 1.67
   * - read capture hold, (φ + 12 + C min + tKQX + R min) - 24 - 0.258 - 0.3
     - φ - 7.333
     - 0.67
   * - read before a write kept until captured, OE_N rising at φ + 18, (φ + 18 + C min + R min) - 24 - 0.258 - 0.3
     - φ - 2.633
     - 5.37

The last row treats the read data as invalid from the moment OE_N rises, since a part gives no output hold after OE_N.

Clock phase
~~~~~~~~~~~

The read capture hold needs φ of at least 7.333 ns and the read-to-write turnaround at most 8.536 ns. Every other row is wider, so φ must lie in a window 1.20 ns wide centred at 7.93 ns. We take φ = 8.0 ns, 4 periods of the 500 MHz VCO after clk_q. clk_q is CLKOS2 with CLKOS2_CPHASE 5 and FPHASE 0 (zero phase, DIV - 1), so clk_sram is CLKOS3 with CLKOS3_CPHASE 9 and FPHASE 0. The smallest slacks are then 0.54 ns at the read-to-write turnaround and 0.67 ns at the read capture hold. The turnaround holds for a tKQHZ of up to 3.54 ns.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Fabric DQ enable, φ = 5.25 ns
     - I/O cell registers and OE_N, φ = 8.0 ns
   * - DQ enable
     - fabric flop on the falling clk_q edge, 3.6 to 7.53 ns to the pin
     - tristate register in each pin's I/O cell, 2.513 to 2.790 ns
   * - read to write with the figures above
     - -1.93 ns, since the old 0.07 ns assumed a tKQHZ of 1.0 ns
     - 0.54 ns
   * - write to read
     - both sides drive for up to 5.60 ns
     - 0.89 ns, by OE_N
   * - read capture
     - IDDRX1F on the falling edge, presented at the next rising edge
     - input register on the rising edge
   * - read latency, command on the unit's outputs to read data in its input register
     - 5 cycles
     - 5 cycles

Read latency
~~~~~~~~~~~~

Taking cycle c as the cycle in which the queue manager has a read command on its outputs, the command is on the pins in c + 1, the SRAM takes it at the clk_sram edge in that cycle and drives the data from the edge in c + 2. The input registers take the data at the clk_q edge that starts c + 4, so it is on ``sram_dq_in`` in c + 4 and in the queue manager's input register in c + 5. This is the latency of the IDDRX1F capture it replaces, and ``RETURN`` and ``HOLD`` in ``rtl/qm/qm_read.sv`` are unchanged. :doc:`queue_manager` gives the full table.

Simulation
~~~~~~~~~~

The top-level testbench puts a board model between the hub's SRAM pins and the SRAM model. It delays every path by its typical value (C 2.728 ns, D 3.005 ns, T 3.051 ns and R 1.591 ns, the typical Trellis figures with 0.4 ns of flight), so the phases at the SRAM's pins are those of the budget with typical paths. It takes the hub's DQ enable and write word from the DQ registers by reference, because Verilator reads an undriven net as zero.

.. list-table:: SRAM checks in simulation
   :header-rows: 1

   * - Check
     - Where
     - Default
   * - setup and hold of address, control and write data at CLK (tS, tH)
     - SRAM model
     - on, ``+sram_check_inputs=0`` turns it off
   * - read data valid only from tKQ after the edge, and from tOEV after OE_N falls, to tKQX after the next edge, X outside (the bitwise inverse of the word in Verilator, which breaks the parity of every byte)
     - SRAM model
     - always
   * - DQ not driven by the controller when the SRAM turns its drivers on, or while it drives. Verilator reads an undriven DQ as zero, so there a controller driving zeros is missed.
     - SRAM model
     - off, ``+sram_check_bus=1`` turns it on. The top-level and the SRAM's own testbench turn it on.
   * - our delayed DQ enable and the SRAM's drivers never on together at the SRAM's pins
     - top-level testbench, check ``sram_timing``
     - always

The queue manager's testbench has no board model. It keeps clk_sram 5.25 ns after its clock and takes read data on the falling edge, which gives the same latency as the hub (:doc:`queue_manager`).

Serializer ports
----------------

Each link's serializer port (24 data bits, HS, VS and DE at 1.8 V) leaves from ODDRX1F registers on clk_pix, and serN_pclk is an ODDRX1F with D0 = 0 and D1 = 1, so it rises at the falling edge of clk_pix. clk_pix comes from CLKDIVF /3.5, which the model makes high for 4 of 7 half periods of eclk_rx (assumed), so the serializer's rising PCLK edge is 7.70 ns after the data changes and 5.77 ns before the next change.

.. list-table:: Serializer budget, 74.25 MHz
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - launch, rising clk_pix, capture, serN_pclk rising at the falling clk_pix edge
     - +7.696
     - +5.772
   * - FPGA clock to pin spread (same ODDRX1F path for data and clock)
     - -0.297
     - -0.297
   * - clock skew and jitter
     - -0.3
     - -0.3
   * - board skew between data and PCLK (assumed)
     - -0.2
     - -0.2
   * - serializer tSU, tH (assumed)
     - -2.0
     - -2.0
   * - slack
     - 4.90
     - 2.98

Deserializer ports
------------------

The deserializer port (12 data bits, HS and VS at 1.8 V, 41.58 MHz) is taken by the first register of ``camera_capture``, which sits in the input register of each pin's I/O cell on desN_pclk. desN_pclk enters on a PCLKT pin and reaches the I/O cells through the primary clock network. We assume the deserializer launches on the falling PCLK edge with an output skew of 2.0 ns, and take the clock insertion from the PCLKT pin as 1.0 to 3.0 ns (both assumed).

.. list-table:: Deserializer budget, 41.58 MHz
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - half period from the launching falling edge to the capturing rising edge
     - +12.025
     - +12.025
   * - deserializer output skew (assumed)
     - -2.0
     - -2.0
   * - LVCMOS18 input buffer, 1.145 to 1.237, against the clock insertion, 1.0 to 3.0, worst pairing
     - -0.237
     - -1.855
   * - input register setup, hold
     - -0.317
     - -0.258
   * - slack
     - 9.47
     - 7.91

The port needs no delay cell. The register in the I/O cell was already the first of the two capture stages, so the camera path keeps its delay (:doc:`camera_path`).

RGMII
-----

Receive. The partner is a MAC that adds the RGMII clock delay in its own transmitter (MAC to MAC, with the delay at the transmitter, assumed), so RXC reaches our pins centred in the data. The RGMII version 2.0 specification asks such a transmitter for at least 1.0 ns of setup and hold at the receiver pins (TsetupR, TholdR, taken from that specification without a copy read, assumed).

``mac_rx`` takes RXD and RX_CTL with IDDRX1F on rgmiiN_rxc, which enters on a PCLKT pin. The ECP5 and ECP5-5G Family Data Sheet, section "External Switching Characteristics", gives the setup and hold at the pins of a DDR input clocked from a PCLK pin with clock and data centred (GDDRX1_RX.SCLK.Centered, tSU_GDDRX1_centered and tHO_GDDRX1_centered). These figures already contain the clock insertion from the PCLK pin, with the input delay cell in its SCLK_CENTERED setting. We have not read that table, and take 0.52 ns for each (assumed).

Each data input therefore passes a DELAYG of 39 taps, the value nextpnr writes for DEL_MODE SCLK_CENTERED. The RTL gives the tap count rather than the mode, because ``read_slang`` passes DEL_VALUE 0 along with the mode and nextpnr then writes 0, which the synthesized netlist showed. ``make io-cells`` checks the 39 taps on all 15 inputs in the packed design.

.. list-table:: RGMII receive budget, 125 MHz
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
   * - partner's data around RXC at our pins, TsetupR and TholdR (assumed)
     - +1.0
     - +1.0
   * - centred DDRX1 input from a PCLK pin, tSU and tHO (assumed)
     - -0.52
     - -0.52
   * - slack
     - 0.48
     - 0.48

As a cross-check with the Trellis figures and the nominal tap of 25 ps (assumed), the 39 taps delay the data by 0.975 ns, so it reaches the IDDRX1F 1.801 to 1.851 ns after the pin. Setup and hold then both hold for a clock insertion from the PCLKT pin between 1.16 and 2.60 ns. Neither the insertion nor the tap size comes from a source we have read, so this does not replace the data-sheet row.

Transmit. TXD and TX_CTL leave from the transmitter's ODDRX1F registers on clk_eth, which rst_eth holds low, and TXC from an ODDRX1F on clk_eth90 with no reset, so TXC keeps running through a clk_eth reset (:doc:`mac_tx`). TXC is 2.0 ns (90 degrees) after the data at the pins, less the output spread of 0.034 ns at 2.5 V and the 0.3 ns clock skew, which leaves 1.67 ns of setup and of hold. Against the 1.2 ns that an RGMII transmitter with internal delay must give (TsetupT, TholdT of the same specification, assumed), the slack is 0.47 ns on either side.

Display LVDS input
------------------

The 12 display lanes run at 519.75 Mb/s, a bit period of 1.924 ns, into IDDR71B on eclk_rx. The display aligner centres the sampling point by stepping the phase of eclk_rx in eighths of the VCO period (0.241 ns) and by per-lane DELAYF taps (25 ps, assumed in :doc:`sim_models`), so static lane skew does not enter the budget. With an eye of 1.424 ns left by the SoC transmitter (0.25 ns of pulse position error on either side, assumed), the receiver's aperture of 0.382 ns (the IDDRX2F figures taken for IDDR71B), one phase step and 0.1 ns of eclk_rx jitter (assumed), 0.70 ns remain, 0.35 ns on either side of the sampling point.

Camera LVDS outputs
-------------------

The nine camera data lanes and three clock lanes leave from ODDR71B on eclk_tx at 291.06 Mb/s, a bit period of 3.436 ns. The clock lane is built by the same gearbox, so the skew between a data lane and its clock lane at our pins is the spread of the ODDR71B and LVDS output paths (0.006 ns) and the edge-clock skew in bank 6 (0.1 ns, assumed). With 0.1 ns of board skew and a receiver that needs 0.6 ns on either side of its sampling point (both assumed), 0.91 ns of the half bit period of 1.718 ns remains.

SPI
---

The SPI slave oversamples SCK, CS_N and MOSI in clk_eth (:doc:`register_bus`). MOSI is taken from the same synchronizer sample as the SCK edge, so the host's own setup and hold at the pins are the only requirement, and the 25 ns half period at 20 MHz is far above them. MISO changes 16 to 24 ns after the rising SCK edge on which the host took the previous bit, plus 2.56 to 6.16 ns from the fabric register to the pin (a route of 0.5 to 4.0 ns assumed), and the host samples 50 ns after that edge. With a host setup and hold of 5 ns and 0.5 ns of flight (assumed), the setup slack is 14.34 ns and the hold slack 13.56 ns. MISO carries the read answers while CS_N is low and is high impedance while CS_N is high.

Lock inputs and board reset
---------------------------

serN_lock, desN_lock and board_rst_n are asynchronous. Each lock passes a two-flop ``cdc_sync_bit`` in clk_eth and the board reset a ``reset_sync`` in each domain, so they have no setup or hold budget. A lock change shorter than two clk_eth periods (16 ns) may be missed.

Hold and I/O cell crossings
---------------------------

Hold inside the FPGA
~~~~~~~~~~~~~~~~~~~~

nextpnr (0.11.1 here) checks hold at every register input, but its model gives the primary clock network no delay and takes a route's maximum delay as its minimum. It prints a hold result only when it finds a violation ("Hold/min time violations"), and its JSON report has no hold entry (only Fmax, critical paths and utilization). It printed none for the test pair below or for the whole design (seed 1), so its check cannot show the margin that clock skew takes.

``scripts/hold.py`` therefore runs after routing in every pnr run (the pnr rule sets ``HOLD_REPORT``, and the crossing script starts it) and writes ``hold.txt`` next to the crossing report of each seed. For every register input whose clock also clocks a register in its fan-in, it takes the earliest arrival of new data and compares it with the hold requirement of that input plus the primary clock skew:

- arrival: the source's minimum clock to output, the routed path of every net walked back pip by pip with the smaller of each pip's two delays, and the minimum delay of every cell passed,
- required: the input's largest hold figure plus 0.3 ns of skew between two loads of the primary network,
- slack: arrival less required, which must not be negative.

The endpoints are the data, enable and reset inputs of the fabric flops, the write port of the distributed RAM, every input of the block RAM, and the data, tristate, enable and reset inputs of the I/O cell registers and gearboxes (output and tristate registers, ODDRX1F and ODDR71B). The input register, IDDRX1F and IDDR71B are sources with their own clock to output. The gearboxes of the 7:1 interfaces take their fabric data on the divided clock, so those paths are ordinary same-clock paths here. The transfer between the edge clock and the divided clock inside the I/O cell is not a routed path and is not checked. It rests on the CLKDIVF and ECLKSYNCB alignment.

The check is conservative in one place. A pair of registers on opposite edges of one clock is checked as if both took the same edge, which gives away half a period.

The check fails, besides on a negative slack, when the walked maximum of a route differs from nextpnr's own route delay (so the walk did not follow the routed path), when a net on a checked path has no route to its sink, when a clock with same-clock paths is not on the primary network or does not reach a register's clock pin through its routed tree, and when a cell on a path has no figure. The report lists every figure it used, the worst endpoint per clock and per fabric or I/O group, and every violation. The pnr rule fails on a violation or an error once nextpnr has finished, and ``make full`` fails on them and on a seed without a readable report.

.. list-table:: Hold figures, speed grade 8
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - slice flop clock to Q, minimum
     - 0.328
     - Trellis, ``SLOGICB``
   * - LUT, A to D to F, minimum
     - 0.153
     - Trellis, ``SLOGICB``
   * - LUT to OFX, FXA or FXB to OFX, M to OFX, minimum
     - 0.200, 0.142, 0.145
     - Trellis, ``SLOGICB``
   * - carry in to sum, carry in to carry out, LUT to carry out, minimum
     - 0.179, 0.050, 0.144
     - Trellis, ``SCCU2C``
   * - distributed RAM, write clock to F, minimum
     - 0.706
     - Trellis, ``SDPRAME``
   * - RAMW half of a slice, input to write data or address
     - 0
     - assumed, no entry
   * - DCCA, for a reset carried on the primary network
     - 0
     - assumed, no entry
   * - block RAM clock to output, minimum
     - 4.074
     - Trellis, ``DP16KD``
   * - multiplier without registers, A or B to P, minimum
     - 2.205
     - Trellis, ``MULT18X18D:REGS=NONE``
   * - input register clock to INFF, IDDRX1F clock to RXDATA
     - 0.364, 0.281
     - Trellis, ``IOLOGIC:MODE=IREG`` and ``IDDRX1F``
   * - IDDR71B clock to RXDATA
     - 0.353
     - Trellis, ``IOLOGIC:MODE=IDDRX2F``, assumed to hold for IDDR71B
   * - slice flop hold of DI and M, CE, LSR, maximum
     - 0.232, 0.116, 0
     - Trellis, ``SLOGICB``
   * - distributed RAM hold of WD, WAD, WRE, maximum
     - 0.224, 0.278, 0
     - Trellis, ``SDPRAME``
   * - block RAM hold of data, address and the largest of CE, WE and CS, port A and port B, OCE and RST
     - 0.030, 0.005, 0.154 and 0.197, 0.086, 0.323, 0
     - Trellis, ``DP16KD``
   * - output and tristate register hold of TXDATA0 and TSDATA0, CE hold, LSR hold
     - 0, 0.062, 0
     - Trellis, ``IOLOGIC:MODE=OREG``, ``TSREG`` and ``IREG``
   * - ODDRX1F and ODDR71B hold of TXDATA at the clock
     - 0
     - Trellis, ``IOLOGIC:MODE=ODDRX2F``, assumed to hold for ODDRX1F and ODDR71B
   * - skew between two loads of the primary clock network
     - 0.3
     - assumed, the row of the FPGA figures above

Every Trellis row is a model value and not a guaranteed limit, as in "Sources". ``tests/cases/hold`` holds a pair of registers joined by a direct wire, a counter, an input register, an output register and an ODDRX1F on one clock, placed with its pins. ``make hold-test`` (part of ``crossings-test``) runs the check on it with the table above, which passes, and with three edited tables that must fail: a skew of 2.0 ns, a flop hold of 3.0 ns and a figure that does not parse.

Crossings into I/O cells
~~~~~~~~~~~~~~~~~~~~~~~~

The post-route crossing check takes as sinks the fabric flops and the data, tristate, enable and reset inputs of every I/O cell register and gearbox, in the domain of the cell's clock. A crossing into an I/O cell must match a row of ``constraints/crossings.csv`` like any other. The packed I/O cell keeps no source line, so its row names the cell as nextpnr does: the pad with ``$tr_io$IOL`` for a gearbox on an output pin, and the ``BB`` instance with ``$IOL`` for a bidirectional pin. ``crossings-test`` runs the check on ``tests/cases/crossings/io.sv``, where clk_a registers feed an ODDRX1F, an output register and a tristate register on clk_b. It passes with the full table and fails with a table that lacks the ODDRX1F row and with one whose bound is 0.05 ns.

From each sink the check walks back through LUTs, carry chains, multipliers and global buffers to the registers that launch the path. A reset carried on a DCCA therefore reaches its sinks as a path from its ``reset_sync`` flop. The route into the DCCA and the route of the global net count as routing, and the DCCA counts as no logic level. Input pins, PLLs, clock dividers and edge-clock cells start no clocked path. A net driven by any other cell type, or one more than 256 logic levels from its sources, fails the check with an ``UNTRACED`` line that names the net, the driving cell and its type. ``crossings-test`` runs three cases for this:

- ``global.sv``, where a clk_a reset on a DCCA resets an ODDRX1F on clk_b and is sampled by a clk_b register. It passes with a row for each and fails with a table that lacks the gearbox row.
- ``sensor.sv``, where a clk_b register samples the DTR temperature reading, a cell type that the check does not know.
- ``deep.sv``, where a clk_a register takes a comparison of two 320-bit registers, whose carry chain is too deep to walk.

The last two fail although their one listed crossing is inside its bound.

In the routed hub, ``rst_eth`` and ``rst_pix`` reach only registers and I/O cells of their own domains, and no other global net feeds a data, enable or reset input, so the two resets need no row. This was found with the nextpnr command of the pnr rule on seeds 1 to 4 at commit d27d75e. The TXC gearboxes have no reset for this reason (:doc:`mac_tx`). A reset from ``rst_eth`` would have to reach them by the clk_eth90 edge 2.0 ns after its clk_eth edge. By the terms of the table in "OE_N and sram_clk gearboxes", with the OREG LSR setup of 0.092 ns, that leaves 2.000 - 0.395 - 0.092 - 0.300 = 1.21 ns of routing. The routed path took 1.02 ns on seeds 1 and 2 at commit e1a7ecd, and the DCCA has no delay figure of its own, so the margin of 0.19 ns would rest on an assumed zero.

OE_N and sram_clk gearboxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The OE_N gearbox takes D0 and D1 at the rising clk_sram edge φ = 8.0 ns after the clk_q edge that launched them, and each passes one LUT, the OR with ``qm_sram_oe_n``. The sram_clk gearbox leaves reset when ``rst_q``, a clk_q flop, releases its LSR, and that release must also be in place by the next clk_sram edge. The slowest path must fit into φ:

.. list-table:: Bound on the routing from clk_q into the clk_sram gearboxes
   :header-rows: 1

   * - Term
     - ns
     - Source
   * - clk_q edge to clk_sram edge (φ)
     - 8.000
     - "Clock phase"
   * - slice flop clock to Q, maximum
     - -0.395
     - Trellis, ``SLOGICB``
   * - one LUT, maximum
     - -0.180
     - Trellis, ``SLOGICB``
   * - TXDATA setup at the gearbox clock, the larger of OREG (0.113) and ODDRX2F (0.092)
     - -0.113
     - Trellis, assumed to hold for ODDRX1F
   * - skew and jitter between clk_q and clk_sram
     - -0.300
     - assumed, "Sources"
   * - routing left
     - 7.012
     -

We take 7.0 ns of routing with at most one LUT as the bound of both rows in ``constraints/crossings.csv``. The reset row has no LUT and a setup of 0.092 ns (OREG LSR), so 7.0 ns is safe for it as well. A late release of ``rst_q`` would only start sram_clk one cycle later, while the SRAM is idle. Hold needs no bound here. The next value leaves at the clk_q edge 4.0 ns after the clk_sram edge, so it cannot reach the gearbox inside that edge's hold time.

.. list-table:: Routed crossings into the clk_sram gearboxes
   :header-rows: 1

   * - Source (clk_q)
     - Sink
     - LUTs
     - Routing, seed 1 (ns)
     - Routing, seed 2 (ns)
     - Bound (ns)
   * - ``sram_write_cycle``
     - OE_N, D0
     - 1
     - 0.78
     - 0.78
     - 7.0
   * - ``qm_sram_oe_n``, the term common to D0 and D1, which the netlist names ``queue.u_closed.rst``
     - OE_N, D0 and D1
     - 1
     - 1.51 and 1.47
     - 1.88 and 2.07
     - 7.0
   * - ``qm_sram_dq_oe``
     - OE_N, D1
     - 1
     - 1.59
     - 1.78
     - 7.0
   * - ``rst_q`` (``copy_q.rst``)
     - sram_clk, LSR
     - 0
     - 2.71
     - 4.21
     - 7.0

The slowest OE_N path, on seed 2, takes 0.395 + 0.180 + 2.07 = 2.65 ns from the clk_q edge, and 4.9 ns of its routing bound remain. The reset path of seed 2 uses 4.21 ns of its 7.0 ns. These are the only crossings into I/O cells in the hub. Every other I/O cell register takes its data from its own clock domain, and the hold check covers those paths.

Results on the whole design
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make synth`` and the pnr rule for seeds 1 and 2, on commit f889784 with the checks of this note added (static placer, router2). The hold check found no negative slack but failed on routing, as below. Seed 2 gave 0.057 ns on every clock, because its block RAM address path is longer, and the same routing failure.

.. list-table:: Worst hold slack per clock, seed 1
   :header-rows: 1

   * - Clock
     - Endpoints
     - Worst slack (ns)
     - Worst path
   * - clk_pix
     - 20,091
     - 0.016
     - ``rd_fetch_ptr`` into a block RAM address (ADB hold 0.086 ns), 0.074 ns of routing
   * - clk_q, clk_eth, clk_cam, clk_cam_phase, desN_pclk, rgmiiN_rxc
     - 51,764 together
     - 0.057
     - a flop into the M input of a neighbouring flop, 0.261 ns of routing
   * - I/O cell endpoints, all clocks
     - 562
     - 0.152
     - ``camera.lane_word`` into an ODDR71B (clk_cam)

clk_sram and clk_eth90 have no same-clock paths. Every smallest slack is a short route between neighbouring cells, so it moves with the skew figure alone: a data-sheet skew above 0.316 ns makes the clk_pix path fail and one above 0.357 ns the direct wires.

The check also found that seven nets on the primary network have no routing at all: the clocks clk_q, clk_eth, clk_pix, des0_pclk and des1_pclk, and the resets ``rst_eth`` and ``rst_pix``, which the design puts on DCCAs. In the written configuration the tiles of their registers carry no arc from a global line to the clock input, while a clk_cam register's tile has one (``CLK0 G_HPBX0300``). nextpnr's global router routed eight of the fifteen global nets ("Routing globals" in the log, lines 0 to 7), the general router routed none of the other seven, and nextpnr reported neither. In the nextpnr source we read, the global router gives a net with a load other than a clock pin only lines 0 to 7 and passes over such a net once they are taken. The seven nets all have such loads (resets, block RAM clocks). The order in which 0.11.1 takes the DCCAs was then measured on a small design and on the hub, and it matches that reading. Its timing gives these nets no delay, so its Fmax figures do not show it either. The bitstream of such a run cannot work, and the hold check reports one error per net (``route of rst_eth``, ``clock $glbnet$clk_q not routed``). Nine clocks drive block RAM, so fewer such nets cannot fit in eight lines. The pnr rule therefore runs ``scripts/globals.py`` before routing, which orders the DCCAs and routes the nets that nextpnr would skip on free lines, and after routing, where it walks every load of every DCCA net back to its DCCA (:doc:`spec`, "Clock plan"). With it every global net is routed on every seed of run 15 (``runs/pnr-05.md``).

What was run
------------

- ``make synth pack`` of the whole hub, and ``make io-cells``, which packs the synthesized hub again with ``--write`` and reads the registers of every pin's I/O cell from the packed design. Of the 269 pins, 248 have registers in their I/O cells at commit d27d75e, as in the table below. The DQ cells are in IREG_OREG mode. The check rejects the design as it stood before these changes (94 pins without their registers, among them every DQ pin, every deserializer input and every RGMII input without its 39 taps) and three edited copies of the packed design in ``tests/cases/io``.
- ``make sram-figures``, which ``make prims-test`` runs first. It compares the figures table above with the SRAM model and rejects four edited copies in ``tests/cases/io``.
- ``make prims-test``. ``tb/prims/tb_sram.sv`` drives DQ clear of both turnarounds with the bus checks on, checks that OE_N raised half a cycle ahead keeps the drivers off and that the word is valid only tOEV after OE_N falls, and sees a forced contention reported. ``tb/prims/tb_ddrx1.sv`` covers the BB and DELAYG models.
- ``make top-smoke``. All 14 scenarios pass, with their listed misses, and ``sram_timing`` passes in every one with no setup, hold or bus error and no turn-on with both drivers on. The 11 self-test runs pass.
- The design as it stood before these changes, with the SRAM model and board model of this note, in scenario R8 (``+run_us=1300 +down=min65 +down_load=0.9``). Its fabric enable was given the tristate register's typical path in the board model, which is shorter than its own.
- ``make qm-test`` with the new SRAM model. Its basic case also passes with ``+sram_check_bus=1``.
- Place and route of the whole hub was not run for this change, and nothing was measured on a board.
- For the hold and I/O cell crossing checks: ``make crossings-test``, which includes ``make hold-test`` and whose cases are listed in "Hold and I/O cell crossings", and ``make synth`` with the pnr rule for seeds 1 and 2 of the whole hub. The rule's last step, which judges ``hold.txt``, was added after these runs, and the same judge was run on both reports by hand, as was ``scripts/pnr_summary.py`` on the two seeds. The crossing check passed on both seeds with every crossing listed and inside its bound. The hold check found no negative slack and failed on both seeds on the unrouted global nets. The skew figure, the data-sheet figures and the unrouted-net finding were not checked on hardware or with the vendor's tools.
- For the walk through global buffers: ``make crossings-test``, and the nextpnr command of the pnr rule on seeds 1 to 4 at commit d27d75e, with the design of commit e1a7ecd on seeds 1 and 2 for the TXC reset. On every seed of d27d75e the crossing check passed 1,486 paths with none unlisted or untraced, and the hold check found no violation over 82,320 endpoints. The design of e1a7ecd failed it on both seeds with the three TXC resets unlisted. The check without the walk, run on that design packed but not placed, reported none of them. No seed met every clock, and no bitstream was written.

.. list-table:: Pins by the registers in their I/O cells
   :header-rows: 1

   * - Registers
     - Pins
   * - output, tristate and input register
     - 36, sram_dq
   * - input register
     - 42, desN_data, desN_hs, desN_vs
   * - IDDRX1F and 39 taps of input delay
     - 15, rgmiiN_rxd, rgmiiN_rx_ctl
   * - ODDRX1F
     - 131, serializer ports with serN_pclk, SRAM command, sram_oe_n, sram_clk, rgmiiN_txc, rgmiiN_txd, rgmiiN_tx_ctl
   * - IDDR71B and input delay
     - 12, disp_lane
   * - ODDR71B
     - 12, cam_data, cam_clk
   * - none
     - 21, the clock inputs (soc_pclk, cam_ref_clk, osc_25m, rgmiiN_rxc, desN_pclk), the lock inputs, board_rst_n, the SPI pins and irq_n

.. list-table:: SRAM bus check in the top-level testbench, scenario R8
   :header-rows: 1

   * - Design
     - ``sram_timing``
     - SRAM model reports
     - turn-ons with both drivers on
   * - fabric DQ enable, φ = 5.25 ns
     - fails
     - 44685, all "DQ driven while the SRAM drives"
     - 26235
   * - I/O cell registers and OE_N, φ = 8.0 ns
     - passes
     - 0
     - 0

Both runs delivered every downstream frame intact, so the contention does not show in the data checks of this testbench.

Open points
-----------

- Every SRAM, deserializer, RGMII partner, data-sheet and board figure is assumed until the parts and the board are chosen. The SRAM budget's smallest slacks are 0.54 ns (read to write) and 0.67 ns (read capture hold), and the read-to-write turnaround needs a tKQHZ of 3.54 ns or less.
- The write-to-read turnaround rests on OE_N, so on tOELZ, tOEV and tOEHZ, which are assumed like the clock figures.
- Seven global nets (clk_q, clk_eth, clk_pix, des0_pclk, des1_pclk, ``rst_eth``, ``rst_pix``) are not routed in the full-device runs, and the hold check fails on them. The clock plan must change before any bitstream can work (see "Results on the whole design").
- The hold check's skew of 0.3 ns is assumed. The smallest hold slacks are 0.016 ns (seed 1, clk_pix into a block RAM address) and 0.057 ns (direct wires between flops), so a data-sheet skew above 0.316 ns fails the check.
- The hold figures of the ODDRX1F, ODDR71B, IDDR71B, the RAMW half of a slice and the DCCA are assumed, and the transfer between the edge clock and the divided clock inside the 7:1 gearboxes is not checked.
- The RGMII receive budget rests on the data sheet's centred DDRX1 figures, which we have not read, and on the tap count that nextpnr writes for SCLK_CENTERED.
- The top-level testbench's board model uses the typical path delays, so the simulation does not cover the corners of the budget.
- The clock insertion from a PCLKT pin is assumed for the deserializer ports.
