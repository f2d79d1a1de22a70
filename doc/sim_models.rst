Simulation models
=================

The testbenches simulate the hub with our own models of the ECP5 primitives that the RTL instantiates (sim/ecp5/) and of the external SRAM (sim/sram/). Yosys synthesizes the same RTL against its own black boxes, so every model keeps the black box's port and parameter names. Each model has a self-checking bench in tb/prims/, run in Verilator and in Icarus, and each bench is also run with a wrong expectation that it must reject.

Assumed behaviour
-----------------

Seven points could not be checked against vendor documentation and are assumptions of the models. A board bring-up must confirm them.

.. list-table::
   :header-rows: 1

   * - Point
     - Model
     - Status
   * - PHASESEL mapping of EHXPLLL
     - 0 CLKOS, 1 CLKOS2, 2 CLKOS3, 3 CLKOP. PHASEDIR 0 moves later, and a PHASESTEP rising edge moves one VCO eighth.
     - assumed
   * - 7:1 bit order of IDDR71B and ODDR71B
     - D0 is the first bit on the pin and Q0 the earliest bit received
     - assumed
   * - DELAYF tap
     - 25 ps a step
     - nominal, assumed
   * - IDDRX1F output timing
     - Q1 is the sample taken at the falling SCLK edge half a cycle before the rising edge that presents it. The SRAM read data is taken from Q1.
     - assumed
   * - CLKDIVF /3.5 duty cycle
     - high for 4 and low for 3 half periods of CLKI. The serializer budget in :doc:`io_timing` uses it.
     - assumed
   * - DELAYG
     - USER_DEFINED delays by DEL_VALUE taps of 25 ps, like DELAYF. The modes that match a clock insertion (SCLK_CENTERED and the others) pass the data with no delay, because the testbenches have no clock insertion.
     - assumed
   * - BB
     - T low drives I onto the pad, T high releases it, and O always reads the pad
     - from the primitive's function, not checked against a vendor model

Modelled behaviour that the design relies on
--------------------------------------------

- Phase settings follow CPHASE = DIV - 1 with FPHASE 0 for zero phase, as rtl/top/clock_block.sv writes them.
- A step of the output named by FEEDBK_PATH is taken back by the loop. LOCK drops for 64 phase-detector cycles, the feedback output returns to its locked phase against CLKI, and every other output moves one eighth the other way. A step of any other output moves that output against CLKI and keeps LOCK.
- LOCK rises PLL_LOCK_DELAY reference cycles after a stable reference and drops on a frequency step of 2%, a stopped reference or a reset.
- CLKDIVF ALIGNWD stretches one low phase of the divided clock by one ECLK period, which slips the word by 2 bits. IDDR71B ALIGNWD slips by one bit. An aligner must therefore search for its pattern rather than count pulses.
- ODDR71B to IDDR71B loop-back takes 3 SCLK cycles.
- IDDRX1F gives the rising-edge sample on Q0 and the following falling-edge sample on Q1, both at the next rising edge. ODDRX1F drives D0 in the high half of SCLK and D1 in the low half, so with D0 = D1 it is an output register, and its RST drives the pin low.
- The SRAM data pins and the deserializer ports use I/O cell flip-flops, which the RTL writes as ordinary flops with the ``syn_useioff`` attribute for nextpnr to pack, so they need no model. OFS1P3DX and IFS1P3DX are not instantiated, because ``read_slang`` in the synthesis flow knows only the black boxes of ``cells_bb.v``. BB is missing there too, so ``rtl/top/hub_top.sv`` declares it as a black box for synthesis only, and simulation uses ``sim/ecp5/BB.v``.
- The SRAM takes address, command and BW_N at edge n. Read data is valid from tKQ after edge n+1 to tKQX after edge n+2, and write data is taken at edge n+2. The drivers turn on tKQLZ after the edge that starts a read data cycle and off tKQHZ after the edge that ends one. OE_N gates them with no clock. They come on tOELZ after OE_N falls, the word is valid from tOEV after the fall, and they are off at the latest tOEHZ after OE_N rises, with the word invalid from the rise. The values are the parameter defaults of ``sim/sram/sram_1mx36.sv`` and the figures table of :doc:`io_timing`, which ``make sram-figures`` compares.
- Outside the valid window the SRAM drives X in Icarus and the bitwise inverse of the word in Verilator, which has no X. The inverse has wrong parity in every byte, so a capture outside the window shows as parity and data errors.
- The SRAM model reports, and counts in ``violations``, a setup or hold violation on any input (on by default, ``+sram_check_inputs=0`` turns it off) and DQ driven by the controller when the SRAM turns its drivers on or while it drives (off by default, ``+sram_check_bus=1`` or the parameter ``CHECK_BUS`` turns it on). The top-level testbench and ``tb/prims/tb_sram.sv`` turn it on. The top-level testbench reaches the SRAM through a board model with the typical path delays of :doc:`io_timing`.

Not modelled
------------

- PLL: PHASELOADREG, PLLWAKESYNC, the TRIM and OUTDIVIDER settings, PLL_LOCK_MODE, jitter filtering. CLKFB is not followed, and the model takes the output named by FEEDBK_PATH as the feedback.
- GSR in every primitive. DELAYF modes other than USER_DEFINED start at zero taps. CLKDIVF divides by 2.0, 3.5, 4.0 and 5.0 only.
- SRAM: the model has no minimum and maximum of its own figures. tKQ and tOEV are taken as the latest valid times, tKQLZ and tOELZ as the earliest turn-on, tKQHZ and tOEHZ as the latest turn-off and tKQX as the earliest end of the word.

Netlist simulation
------------------

``make top-netlist`` runs the top-level testbench on the flat netlist that Yosys writes for the short-raster top (:doc:`verification`, section "Netlist run"). Every cell type in that netlist must have exactly one model, and ``sim/netlist/cell_models.py`` checks this before the build. Verilator gets no library folder (``-y``), and its include folders hold no file named after a cell, so a cell without a model also stops the build as an unknown module. We use Yosys's own models wherever Verilator accepts them, and read them from the Yosys installation.

.. list-table::
   :header-rows: 1

   * - Cell
     - Model
     - Reason
   * - LUT4, TRELLIS_FF, TRELLIS_DPR16X4
     - ``ecp5/common_sim.vh`` of Yosys
     - Yosys's model. The file is read directly rather than through ``cells_sim.v``, because ``cells_sim.v`` also declares DP16KD as an empty black box.
   * - CCU2C
     - ``ecp5/ccu2c_sim.vh`` of Yosys
     - Yosys's model, read directly for the same reason
   * - ``$_TBUF_``
     - ``simcells.v`` of Yosys
     - Synthesis leaves the tristate driver of spi_miso as a generic Yosys cell, which no ECP5 model covers
   * - TRELLIS_IO
     - ``sim/netlist/TRELLIS_IO.v``
     - Synthesis maps every BB of the SRAM data pins to TRELLIS_IO. Yosys's model drives the pad when T floats, and the test for that (``T === 1'bz``) is rejected by Verilator on a pin that reaches the top level. Our copy of the behaviour leaves that test out, because every T comes from a flop. Verilator keeps the first declaration of a module, so this file is read before ``common_sim.vh``.
   * - DP16KD
     - ``sim/netlist/DP16KD.v``
     - Yosys has only the black box
   * - MULT18X18D
     - ``sim/netlist/MULT18X18D.v``
     - Yosys has only the black box
   * - EHXPLLL, CLKDIVF, DCCA, DELAYF, DELAYG, ECLKBRIDGECS, ECLKSYNCB, IDDR71B, IDDRX1F, ODDR71B, ODDRX1F
     - ``sim/ecp5/``
     - Yosys has only black boxes. These are the models of the RTL simulation, so the two runs share their assumptions.

The netlist models cover the configurations that ``synth_ecp5`` writes for this design, and stop the simulation with an error on any other.

- DP16KD has unregistered outputs (NOREG) that start at zero. The widths are 36 bits (port A writes, port B reads, as a pseudo dual-port RAM), 18, 9 and 2 bits, with port B only reading. At 18 and 36 bits the low address bits are the byte enables. A write to one port and a read of the same word on the other port at the same edge return the old word, and a read during a write on the same port follows WRITEMODE. A synchronous reset clears the output and blocks the port's write, as the Yosys memory mapping assumes. Every RST pin is tied low in the current netlist, so the reset is not exercised. Ports of different organisation (1 to 4 bits against 9 to 36 bits) and initial contents at 1 to 4 bits are not modelled. ``make netlist-bram`` synthesizes four memories of these shapes (``tests/cases/netlist/bram_cases.sv``), runs the RTL and the netlist side by side on random writes and reads with frequent address collisions, and fails on any difference and when the hub uses a DP16KD width that the four memories do not.
- MULT18X18D is the unregistered signed or unsigned 18 by 18 multiplier. Its input, pipeline and output registers are not modelled.
- TRELLIS_FF starts at its set or reset value, as after GSR. The netlist keeps none of the RTL's initial blocks, and those in ``rtl/lib`` only put flops into their reset state, so both runs start such flops alike. Verilator starts every other variable of the RTL at zero (no ``+verilator+rand+reset`` is given), and every flop without a reset is mapped with a reset value of zero.

The collision of a write and a read on different ports of a DP16KD, and the 36-bit layout of the memory rows, are assumptions of the model that we could not check against vendor documentation.
