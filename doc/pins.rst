Pin and bank plan
=================

The hub is an LFE5U-85F in the CABGA756 package. The head-unit SoC sits to the
left of the board, so the display LVDS receivers, the camera LVDS transmitters
and the three RGMII ports take the two left banks at 2.5 V. The link chips sit to
the right and top with 1.8 V parallel ports, so the three links and the SRAM take
the top and right banks at 1.8 V. The bottom banks carry no hub I/O. Bank 8
holds the configuration pins and bank 4 is spare.

Placement
---------

We place the interfaces by side of the board, with the SoC on the left and the link chips on the right and top:

* Bank 7 holds the SoC pixel clock lane, the 12 display lanes, the SPI host port,
  the board reset and RGMII port 2.
* Bank 6 holds the 12 camera lanes (nine data lanes and three clock lanes), the
  camera reference clock and RGMII ports 0 and 1.
* Bank 0 holds link 2.
* Bank 1 holds the SRAM data bus and address bits 11 to 0.
* Bank 2 holds SRAM address bits 19 to 12, the SRAM control outputs and clock,
  the 25 MHz oscillator input and the link 1 serializer port with its lock input.
* Bank 3 holds link 0 and the link 1 deserializer port with its lock input.

The pin counts follow from the interfaces. An LVDS lane uses two pins. A link
uses 45 pins (28 serializer outputs, 15 deserializer inputs and two lock
inputs), and an RGMII port uses 12.

======  =================================================  ============
Bank    Contents                                           Pins
======  =================================================  ============
7       13 LVDS pairs, SPI 5, reset 1, RGMII 12            26 + 18 = 44
6       12 LVDS pairs, camera reference 1, RGMII 2 x 12    24 + 25 = 49
0       link 2                                             45
1       SRAM DQ 36, A 12                                   48
2       SRAM A 8, control 9, oscillator 1, serializer 29   47
3       link 0 45, deserializer 16                         61
======  =================================================  ============

The plan uses 294 of the 365 package pins. Bank 1 is full and bank 2 has one
pin left, so any SRAM or link 1 growth must move to bank 3 or bank 0.

Bank 2 has 30 pins left after the SRAM and the oscillator, too few for a whole
link, so link 1 is split at the chip boundary. Its serializer port and the
serializer lock go to bank 2, and its deserializer port and the deserializer
lock go to bank 3. Each bus then stays in one bank with its clock.

Inside a bank every port is placed near an anchor, which is its clock pin, the
PLL input of its interface or a ball at the end of the bank that faces the rest
of the interface. Display lanes 4n to 4n+3 belong to display n and are placed in
that order outward from the SoC pixel clock lane. Camera n takes data lanes 3n
to 3n+2 and clock lane n, placed outward from the camera reference clock.

Pin rules
---------

Every rule below is checked by ``scripts/pinplan.py`` on the final assignment,
and each one has a bad-input case in ``tests/cases/pinplan``.

* Every port bit has exactly one pin and an IO_TYPE.
* A differential port is constrained by its positive pin only, and the
  complement (B of an A/B pair, D of a C/D pair) is reserved and counted in the
  bank. No pin or reserved complement is used twice.
* An LVDS output has its positive pin on an A PIO of an A/B pair in a left or
  right bank (2, 3, 6 or 7). Only these pairs have true LVDS drivers.
* An LVDS input has its positive pin on an A or C PIO, because nextpnr
  places IDDR71B and ODDR71B only at those sites.
* A clock input (a port with a frequency) is on a PCLKT pin or on the true input
  of a GPLL pair (for example ``ULC_GPLL0T_IN``). We reject the complement pins
  and the ``GR_PCLK`` pins, because the complement is the negative leg of a
  differential clock and ``GR_PCLK`` pins reach the clock network through
  general routing.
* A bank is not over-full, and its ports all need the VCCIO that the plan gives
  the bank. LVCMOS25 and LVDS count as 2.5 V and LVCMOS18 as 1.8 V. An LVDS
  output needs a bank at 2.5 V.

The PLL inputs of the clock plan (:doc:`spec`, Clock plan) were checked against the Trellis
``iodb.json`` for the package. ``ULC_GPLL0T_IN`` is ball C5 (PIO A, with
``ULC_GPLL0C_IN`` on D5), ``LLC_GPLL0T_IN`` is AD1 and ``URC_GPLL0T_IN`` is C28.
All three are the true inputs of their GPLL pairs. The interface sizes fit the banks as planned,
so no interface had to move between banks.

I/O settings
------------

The 1.8 V SRAM and serializer outputs, including the SRAM data bus, get
``SLEWRATE=FAST`` and ``DRIVE=8``. Note that the current Trellis flow honours
``DRIVE`` only on 3.3 V pins. nextpnr accepts the attribute and warns
(``DRIVE can only be set on 3V3 IO pins``) when it writes the configuration, so
``DRIVE=8`` has no effect yet and these pins keep the default drive. The RGMII, SPI and
interrupt outputs at 2.5 V use the default slew rate and drive.

The LVDS inputs carry no termination attribute, and the on-chip differential
resistor (``DIFFRESISTOR``) is left off. We assume 100 ohm differential
termination on the board at every receiver.

Every clock input has a ``FREQUENCY PORT`` constraint. The values are in the
clock table below.

Generation and checks
---------------------

``constraints/ports.csv`` lists the ports. Each row gives a port name, a bit
range, direction, IO_TYPE, bank, an optional site, an anchor and, for a clock,
its frequency. A site is a ball, a pin function (``ULC_GPLL0T_IN``) or
``PCLKT`` for any free PCLKT pin of the bank. A port may span several rows, so
``sram_a`` is split over banks 1 and 2 and the camera lanes are grouped per
camera.

The script reads ``ECP5/LFE5U-85F/iodb.json`` from the Trellis database named
by ``TRELLIS_DB``, or from ``/usr/local/share/trellis/database`` or
``/usr/share/trellis/database`` when it is not set, and stops if the file is
missing. It places fixed sites first, then PCLKT pins, then
differential pairs, then single pins, each in file order and nearest its anchor.
It then applies the pin rules and writes ``constraints/hub.lpf`` and the tables
at the end of this note.

=====================  ==========================================================
Target                 Action
=====================  ==========================================================
``make pins``          regenerates ``constraints/hub.lpf`` and the tables below
``make pins-check``    regenerates into ``build/pins`` and fails if the LPF or the
                       tables differ
``make pins-test``     runs the good input and every bad-input case, each of which
                       must fail with the message on its first line
``make pins-pnr``      packs a throwaway top with every port against the LPF, then
                       places, routes and packs it into a bitstream
=====================  ==========================================================

A bad-input case is either a CSV whose rows take the place of the rows of the
same port (a new port goes last), or a sed script named ``lpf_*`` or ``doc_*``
that edits a copy of the LPF or of this note. Besides the pin rules, the cases
cover malformed rows, unknown balls and functions, anchors and the generated
region markers.

What nextpnr checks
-------------------

``make pins-pnr`` builds a top in ``build/pins`` where every input is XORed into
registered outputs and ``sram_dq`` is a tristate bus. It then runs:

.. code-block:: sh

   yosys -p "read_verilog -sv top.v; synth_ecp5 -json top.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json top.json \
       --lpf constraints/hub.lpf --pack-only

The pack step binds all 269 port bits to their sites with no warning and without
``--lpf-allow-unconstrained``. It does not check bank voltages or differential
sites, which nextpnr does only when it writes the configuration, so the target
also places and routes the top with ``--textcfg`` and packs it with
``ecppack``. That run passes with the single ``DRIVE`` warning noted above.

nextpnr on its own does not enforce every pin rule. With one camera clock lane
moved in a copy of the LPF, the tools behave as follows:

==============================  =========================  =======================
LVDS output placed on           nextpnr                    ecppack
==============================  =========================  =======================
B pin of a left bank            rejects (differential      not reached
                                on PIOB)
C pin of a left bank            accepts                    rejects
                                                           (``OUTPUT_LVDS``)
A pin of a top bank at 1.8 V    rejects (incompatible      not reached
                                IO voltages)
==============================  =========================  =======================

nextpnr checks bank voltages only for outputs, so an input at the wrong voltage
passes place and route. The script catches all of these cases itself.

Open points
-----------

* The throwaway top uses plain I/O buffers. IDDR71B and ODDR71B placement, the
  edge clocks of banks 6 and 7 and the PLL input paths are not exercised until
  the real top is built.
* The port list is not compared with the RTL top, which does not exist yet.
* Board termination, the SRAM and link drive strengths and simultaneous
  switching limits are not checked here.

Pin tables
----------

The tables below are generated by ``scripts/pinplan.py`` and checked by
``make pins-check``.

.. pinplan begin

Clock inputs
~~~~~~~~~~~~

===============  =====  ====  =============  ========
Port             MHz    Site  Function       IO_TYPE
===============  =====  ====  =============  ========
``soc_pclk``     74.25  C5    ULC_GPLL0T_IN  LVDS
``cam_ref_clk``  41.58  AD1   LLC_GPLL0T_IN  LVCMOS25
``osc_25m``      25     C28   URC_GPLL0T_IN  LVCMOS18
``rgmii0_rxc``   125    R7    PCLKT6_0       LVCMOS25
``rgmii1_rxc``   125    P5    PCLKT6_1       LVCMOS25
``rgmii2_rxc``   125    P6    PCLKT7_0       LVCMOS25
``des2_pclk``    41.58  C17   PCLKT0_0       LVCMOS18
``des1_pclk``    41.58  R26   PCLKT3_0       LVCMOS18
``des0_pclk``    41.58  P28   PCLKT3_1       LVCMOS18
===============  =====  ====  =============  ========

Bank summary
~~~~~~~~~~~~

====  ======  ======  ====  =========
Bank  Side    VCCIO   Used  Available
====  ======  ======  ====  =========
0     top     1.8 V   45    56
1     top     1.8 V   48    48
2     right   1.8 V   47    48
3     right   1.8 V   61    64
4     bottom  unused  0     24
6     left    2.5 V   49    64
7     left    2.5 V   44    48
8     bottom  unused  0     13
====  ======  ======  ====  =========

Bank 0
~~~~~~

=================  ====  ===  =============  ========
Port               Site  PIO  Function       IO_TYPE
=================  ====  ===  =============  ========
``des2_pclk``      C17   A    PCLKT0_0       LVCMOS18
``des2_data[0]``   D17   B    PCLKC0_0       LVCMOS18
``des2_data[1]``   A17   A    PCLKT0_1       LVCMOS18
``des2_data[2]``   B17   B    PCLKC0_1       LVCMOS18
``des2_data[3]``   B16   A    GR_PCLK0_1     LVCMOS18
``des2_data[4]``   A16   B    GR_PCLK0_0     LVCMOS18
``des2_data[5]``   D16   A                   LVCMOS18
``des2_data[6]``   C16   B                   LVCMOS18
``des2_data[7]``   F16   A                   LVCMOS18
``des2_data[8]``   E16   B                   LVCMOS18
``des2_data[9]``   C15   A                   LVCMOS18
``des2_data[10]``  A15   B                   LVCMOS18
``des2_data[11]``  F15   A                   LVCMOS18
``des2_hs``        D15   B                   LVCMOS18
``des2_vs``        B14   A                   LVCMOS18
``des2_lock``      A14   B                   LVCMOS18
``ser2_pclk``      B3    A    ULC_GPLL1T_IN  LVCMOS18
``ser2_data[0]``   B4    B    ULC_GPLL1C_IN  LVCMOS18
``ser2_data[1]``   A2    A                   LVCMOS18
``ser2_data[2]``   A3    B                   LVCMOS18
``ser2_data[3]``   A4    A                   LVCMOS18
``ser2_data[4]``   A5    B                   LVCMOS18
``ser2_data[5]``   D7    A                   LVCMOS18
``ser2_data[6]``   C7    B                   LVCMOS18
``ser2_data[7]``   B7    A                   LVCMOS18
``ser2_data[8]``   A7    B                   LVCMOS18
``ser2_data[9]``   F8    A                   LVCMOS18
``ser2_data[10]``  E8    B                   LVCMOS18
``ser2_data[11]``  D8    A                   LVCMOS18
``ser2_data[12]``  C8    B                   LVCMOS18
``ser2_data[13]``  B8    A                   LVCMOS18
``ser2_data[14]``  A8    B                   LVCMOS18
``ser2_data[15]``  F9    A                   LVCMOS18
``ser2_data[16]``  D9    B                   LVCMOS18
``ser2_data[17]``  C9    A                   LVCMOS18
``ser2_data[18]``  A9    B                   LVCMOS18
``ser2_data[19]``  F10   A                   LVCMOS18
``ser2_data[20]``  E10   B                   LVCMOS18
``ser2_data[21]``  D10   A                   LVCMOS18
``ser2_data[22]``  C10   B                   LVCMOS18
``ser2_data[23]``  B10   A                   LVCMOS18
``ser2_hs``        A10   B                   LVCMOS18
``ser2_vs``        F11   A                   LVCMOS18
``ser2_de``        E11   B                   LVCMOS18
``ser2_lock``      D11   A                   LVCMOS18
=================  ====  ===  =============  ========

Bank 1
~~~~~~

===============  ====  ===  =============  ========
Port             Site  PIO  Function       IO_TYPE
===============  ====  ===  =============  ========
``sram_dq[0]``   E17   A    PCLKT1_1       LVCMOS18
``sram_dq[1]``   F17   B    PCLKC1_1       LVCMOS18
``sram_dq[2]``   A18   A    PCLKT1_0       LVCMOS18
``sram_dq[3]``   C18   B    PCLKC1_0       LVCMOS18
``sram_dq[4]``   D18   A    GR_PCLK1_0     LVCMOS18
``sram_dq[5]``   F18   B    GR_PCLK1_1     LVCMOS18
``sram_dq[6]``   A19   A                   LVCMOS18
``sram_dq[7]``   B19   B                   LVCMOS18
``sram_dq[8]``   C19   A                   LVCMOS18
``sram_dq[9]``   D19   B                   LVCMOS18
``sram_dq[10]``  E19   A                   LVCMOS18
``sram_dq[11]``  F19   B                   LVCMOS18
``sram_dq[12]``  A20   A                   LVCMOS18
``sram_dq[13]``  C20   B                   LVCMOS18
``sram_dq[14]``  D20   A                   LVCMOS18
``sram_dq[15]``  F20   B                   LVCMOS18
``sram_dq[16]``  A22   A                   LVCMOS18
``sram_dq[17]``  B22   B                   LVCMOS18
``sram_dq[18]``  C22   A                   LVCMOS18
``sram_dq[19]``  D22   B                   LVCMOS18
``sram_dq[20]``  E22   A                   LVCMOS18
``sram_dq[21]``  F22   B                   LVCMOS18
``sram_dq[22]``  A23   A                   LVCMOS18
``sram_dq[23]``  B23   B                   LVCMOS18
``sram_dq[24]``  C23   A                   LVCMOS18
``sram_dq[25]``  D23   B                   LVCMOS18
``sram_dq[26]``  E23   A                   LVCMOS18
``sram_dq[27]``  F23   B                   LVCMOS18
``sram_dq[28]``  A24   A                   LVCMOS18
``sram_dq[29]``  C24   B                   LVCMOS18
``sram_dq[30]``  D24   A                   LVCMOS18
``sram_dq[31]``  F24   B                   LVCMOS18
``sram_dq[32]``  A25   A                   LVCMOS18
``sram_dq[33]``  B25   B                   LVCMOS18
``sram_dq[34]``  C25   A                   LVCMOS18
``sram_dq[35]``  D25   B                   LVCMOS18
``sram_a[0]``    B29   A    URC_GPLL1T_IN  LVCMOS18
``sram_a[1]``    B30   B    URC_GPLL1C_IN  LVCMOS18
``sram_a[2]``    A30   A                   LVCMOS18
``sram_a[3]``    A31   B                   LVCMOS18
``sram_a[4]``    A28   A                   LVCMOS18
``sram_a[5]``    A29   B                   LVCMOS18
``sram_a[6]``    C26   A                   LVCMOS18
``sram_a[7]``    D26   B                   LVCMOS18
``sram_a[8]``    A26   A                   LVCMOS18
``sram_a[9]``    B26   B                   LVCMOS18
``sram_a[10]``   E25   A                   LVCMOS18
``sram_a[11]``   F25   B                   LVCMOS18
===============  ====  ===  =============  ========

Bank 2
~~~~~~

=================  ====  ===  =============  ========
Port               Site  PIO  Function       IO_TYPE
=================  ====  ===  =============  ========
``osc_25m``        C28   A    URC_GPLL0T_IN  LVCMOS18
``ser1_pclk``      N27   A    PCLKT2_1       LVCMOS18
``ser1_data[0]``   N26   B    PCLKC2_1       LVCMOS18
``ser1_data[1]``   P27   C    PCLKT2_0       LVCMOS18
``ser1_data[2]``   P26   D    PCLKC2_0       LVCMOS18
``ser1_data[3]``   N30   A    GR_PCLK2_1     LVCMOS18
``ser1_data[4]``   N29   B                   LVCMOS18
``ser1_data[5]``   L26   C    GR_PCLK2_0     LVCMOS18
``ser1_data[6]``   L27   D                   LVCMOS18
``ser1_data[7]``   K27   A                   LVCMOS18
``ser1_data[8]``   K26   B                   LVCMOS18
``ser1_data[9]``   K28   C                   LVCMOS18
``ser1_data[10]``  L29   D                   LVCMOS18
``ser1_data[11]``  H27   A                   LVCMOS18
``ser1_data[12]``  H28   B                   LVCMOS18
``ser1_data[13]``  J26   C    VREF1_2        LVCMOS18
``ser1_data[14]``  J27   D                   LVCMOS18
``ser1_data[15]``  L31   A                   LVCMOS18
``ser1_data[16]``  L30   B                   LVCMOS18
``ser1_data[17]``  J29   C                   LVCMOS18
``ser1_data[18]``  K29   D                   LVCMOS18
``ser1_data[19]``  K31   A                   LVCMOS18
``ser1_data[20]``  J32   B                   LVCMOS18
``ser1_data[21]``  K32   C                   LVCMOS18
``ser1_data[22]``  L32   D                   LVCMOS18
``ser1_data[23]``  H31   A                   LVCMOS18
``ser1_hs``        H30   B                   LVCMOS18
``ser1_vs``        J30   C                   LVCMOS18
``ser1_de``        K30   D                   LVCMOS18
``ser1_lock``      F31   A                   LVCMOS18
``sram_a[12]``     D28   B    URC_GPLL0C_IN  LVCMOS18
``sram_a[13]``     C29   C                   LVCMOS18
``sram_a[14]``     C30   D                   LVCMOS18
``sram_a[15]``     D29   A                   LVCMOS18
``sram_a[16]``     E29   B                   LVCMOS18
``sram_a[17]``     F29   C                   LVCMOS18
``sram_a[18]``     F28   D                   LVCMOS18
``sram_a[19]``     B32   A                   LVCMOS18
``sram_bw_n[0]``   C31   B                   LVCMOS18
``sram_bw_n[1]``   D30   C                   LVCMOS18
``sram_bw_n[2]``   D31   D                   LVCMOS18
``sram_bw_n[3]``   F30   A                   LVCMOS18
``sram_ce_n``      E30   B                   LVCMOS18
``sram_we_n``      C32   C                   LVCMOS18
``sram_adv_ld``    D32   D                   LVCMOS18
``sram_oe_n``      E32   B                   LVCMOS18
``sram_clk``       F32   C                   LVCMOS18
=================  ====  ===  =============  ========

Bank 3
~~~~~~

=================  ====  ===  =============  ========
Port               Site  PIO  Function       IO_TYPE
=================  ====  ===  =============  ========
``des1_pclk``      R26   C    PCLKT3_0       LVCMOS18
``des1_data[0]``   P29   B    PCLKC3_1       LVCMOS18
``des1_data[1]``   T26   D    PCLKC3_0       LVCMOS18
``des1_data[2]``   R27   A    GR_PCLK3_0     LVCMOS18
``des1_data[3]``   T27   B                   LVCMOS18
``des1_data[4]``   U27   C    GR_PCLK3_1     LVCMOS18
``des1_data[5]``   U26   D                   LVCMOS18
``des1_data[6]``   R29   A                   LVCMOS18
``des1_data[7]``   T28   B                   LVCMOS18
``des1_data[8]``   T29   C                   LVCMOS18
``des1_data[9]``   U28   D                   LVCMOS18
``des1_data[10]``  U29   A                   LVCMOS18
``des1_data[11]``  V29   B    VREF1_3        LVCMOS18
``des1_hs``        V27   C                   LVCMOS18
``des1_vs``        V26   D                   LVCMOS18
``des1_lock``      P31   A                   LVCMOS18
``des0_pclk``      P28   A    PCLKT3_1       LVCMOS18
``des0_data[0]``   P30   B                   LVCMOS18
``des0_data[1]``   R30   C                   LVCMOS18
``des0_data[2]``   T30   D                   LVCMOS18
``des0_data[3]``   N32   A                   LVCMOS18
``des0_data[4]``   P32   B                   LVCMOS18
``des0_data[5]``   U31   C                   LVCMOS18
``des0_data[6]``   U30   D                   LVCMOS18
``des0_data[7]``   R32   A                   LVCMOS18
``des0_data[8]``   T31   B                   LVCMOS18
``des0_data[9]``   W30   C                   LVCMOS18
``des0_data[10]``  Y30   D                   LVCMOS18
``des0_data[11]``  T32   A                   LVCMOS18
``des0_hs``        U32   B                   LVCMOS18
``des0_vs``        V32   C                   LVCMOS18
``des0_lock``      W32   D                   LVCMOS18
``ser0_pclk``      AB32  A                   LVCMOS18
``ser0_data[0]``   AC32  B                   LVCMOS18
``ser0_data[1]``   AD32  C    LRC_GPLL0T_IN  LVCMOS18
``ser0_data[2]``   AE32  D    LRC_GPLL0C_IN  LVCMOS18
``ser0_data[3]``   AC30  A                   LVCMOS18
``ser0_data[4]``   AB31  B                   LVCMOS18
``ser0_data[5]``   AC31  C                   LVCMOS18
``ser0_data[6]``   AE31  D                   LVCMOS18
``ser0_data[7]``   W31   A                   LVCMOS18
``ser0_data[8]``   Y32   B                   LVCMOS18
``ser0_data[9]``   AD30  C                   LVCMOS18
``ser0_data[10]``  AE30  D                   LVCMOS18
``ser0_data[11]``  AB30  A                   LVCMOS18
``ser0_data[12]``  AB29  B                   LVCMOS18
``ser0_data[13]``  AC28  C                   LVCMOS18
``ser0_data[14]``  AD29  D                   LVCMOS18
``ser0_data[15]``  AD27  A                   LVCMOS18
``ser0_data[16]``  AE27  B                   LVCMOS18
``ser0_data[17]``  AE28  C                   LVCMOS18
``ser0_data[18]``  AE29  D                   LVCMOS18
``ser0_data[19]``  AB28  A                   LVCMOS18
``ser0_data[20]``  AB27  B                   LVCMOS18
``ser0_data[21]``  AC26  C                   LVCMOS18
``ser0_data[22]``  AD26  D                   LVCMOS18
``ser0_data[23]``  Y29   A                   LVCMOS18
``ser0_hs``        W29   B                   LVCMOS18
``ser0_vs``        AB26  C                   LVCMOS18
``ser0_de``        AC27  D                   LVCMOS18
``ser0_lock``      Y26   A                   LVCMOS18
=================  ====  ===  =============  ========

Bank 6
~~~~~~

=============================  ====  ===  =============  ========
Port                           Site  PIO  Function       IO_TYPE
=============================  ====  ===  =============  ========
``cam_ref_clk``                AD1   C    LLC_GPLL0T_IN  LVCMOS25
``cam_data[0]``                AB1   A                   LVDS
complement of ``cam_data[0]``  AC1   B                   LVDS
``cam_data[1]``                AC3   A                   LVDS
complement of ``cam_data[1]``  AB2   B                   LVDS
``cam_data[2]``                W2    A                   LVDS
complement of ``cam_data[2]``  Y1    B                   LVDS
``cam_clk[0]``                 AB3   A                   LVDS
complement of ``cam_clk[0]``   AB4   B                   LVDS
``cam_data[3]``                AD6   A                   LVDS
complement of ``cam_data[3]``  AE6   B                   LVDS
``cam_data[4]``                AB5   A                   LVDS
complement of ``cam_data[4]``  AB6   B                   LVDS
``cam_data[5]``                Y4    A                   LVDS
complement of ``cam_data[5]``  W4    B                   LVDS
``cam_clk[1]``                 Y7    A                   LVDS
complement of ``cam_clk[1]``   Y6    B                   LVDS
``cam_data[6]``                T1    A                   LVDS
complement of ``cam_data[6]``  U1    B                   LVDS
``cam_data[7]``                R1    A                   LVDS
complement of ``cam_data[7]``  T2    B                   LVDS
``cam_data[8]``                N1    A                   LVDS
complement of ``cam_data[8]``  P1    B                   LVDS
``cam_clk[2]``                 P2    A                   LVDS
complement of ``cam_clk[2]``   P3    B                   LVDS
``rgmii0_rxc``                 R7    C    PCLKT6_0       LVCMOS25
``rgmii0_rx_ctl``              P4    B    PCLKC6_1       LVCMOS25
``rgmii0_rxd[0]``              T7    D    PCLKC6_0       LVCMOS25
``rgmii0_rxd[1]``              R6    A    GR_PCLK6_0     LVCMOS25
``rgmii0_rxd[2]``              T6    B                   LVCMOS25
``rgmii0_rxd[3]``              U6    C    GR_PCLK6_1     LVCMOS25
``rgmii0_txc``                 U7    D                   LVCMOS25
``rgmii0_tx_ctl``              R4    A                   LVCMOS25
``rgmii0_txd[0]``              T5    B                   LVCMOS25
``rgmii0_txd[1]``              T4    C                   LVCMOS25
``rgmii0_txd[2]``              U5    D                   LVCMOS25
``rgmii0_txd[3]``              U4    A                   LVCMOS25
``rgmii1_rxc``                 P5    A    PCLKT6_1       LVCMOS25
``rgmii1_rx_ctl``              V4    B    VREF1_6        LVCMOS25
``rgmii1_rxd[0]``              V6    C                   LVCMOS25
``rgmii1_rxd[1]``              V7    D                   LVCMOS25
``rgmii1_rxd[2]``              R3    C                   LVCMOS25
``rgmii1_rxd[3]``              T3    D                   LVCMOS25
``rgmii1_txc``                 U2    C                   LVCMOS25
``rgmii1_tx_ctl``              U3    D                   LVCMOS25
``rgmii1_txd[0]``              W3    C                   LVCMOS25
``rgmii1_txd[1]``              Y3    D                   LVCMOS25
``rgmii1_txd[2]``              V1    C                   LVCMOS25
``rgmii1_txd[3]``              W1    D                   LVCMOS25
=============================  ====  ===  =============  ========

Bank 7
~~~~~~

===============================  ====  ===  =============  ========
Port                             Site  PIO  Function       IO_TYPE
===============================  ====  ===  =============  ========
``soc_pclk``                     C5    A    ULC_GPLL0T_IN  LVDS
complement of ``soc_pclk``       D5    B    ULC_GPLL0C_IN  LVDS
``disp_lane[0]``                 C4    C                   LVDS
complement of ``disp_lane[0]``   C3    D                   LVDS
``disp_lane[1]``                 D4    A                   LVDS
complement of ``disp_lane[1]``   E4    B                   LVDS
``disp_lane[2]``                 F4    C                   LVDS
complement of ``disp_lane[2]``   F5    D                   LVDS
``disp_lane[3]``                 B1    A                   LVDS
complement of ``disp_lane[3]``   C2    B                   LVDS
``disp_lane[4]``                 D3    C                   LVDS
complement of ``disp_lane[4]``   D2    D                   LVDS
``disp_lane[5]``                 F3    A                   LVDS
complement of ``disp_lane[5]``   E3    B                   LVDS
``disp_lane[6]``                 C1    C                   LVDS
complement of ``disp_lane[6]``   D1    D                   LVDS
``disp_lane[7]``                 F2    A                   LVDS
complement of ``disp_lane[7]``   E1    B                   LVDS
``disp_lane[8]``                 F1    C                   LVDS
complement of ``disp_lane[8]``   H1    D                   LVDS
``disp_lane[9]``                 H2    A                   LVDS
complement of ``disp_lane[9]``   H3    B                   LVDS
``disp_lane[10]``                J3    C                   LVDS
complement of ``disp_lane[10]``  K3    D                   LVDS
``disp_lane[11]``                K2    A                   LVDS
complement of ``disp_lane[11]``  J1    B                   LVDS
``board_rst_n``                  K1    C                   LVCMOS25
``spi_sck``                      L1    D                   LVCMOS25
``spi_cs_n``                     L2    A                   LVCMOS25
``spi_mosi``                     L3    B                   LVCMOS25
``spi_miso``                     J4    C                   LVCMOS25
``irq_n``                        K4    D                   LVCMOS25
``rgmii2_rxc``                   P6    C    PCLKT7_0       LVCMOS25
``rgmii2_rx_ctl``                N6    A    PCLKT7_1       LVCMOS25
``rgmii2_rxd[0]``                N7    B    PCLKC7_1       LVCMOS25
``rgmii2_rxd[1]``                P7    D    PCLKC7_0       LVCMOS25
``rgmii2_rxd[2]``                N3    A    GR_PCLK7_1     LVCMOS25
``rgmii2_rxd[3]``                N4    B                   LVCMOS25
``rgmii2_txc``                   L7    C    GR_PCLK7_0     LVCMOS25
``rgmii2_tx_ctl``                L6    D                   LVCMOS25
``rgmii2_txd[0]``                K6    A                   LVCMOS25
``rgmii2_txd[1]``                K7    B                   LVCMOS25
``rgmii2_txd[2]``                K5    C                   LVCMOS25
``rgmii2_txd[3]``                L4    D                   LVCMOS25
===============================  ====  ===  =============  ========

.. pinplan end
