Floorplan
=========

The hub fills about half of the LFE5U-85F, and without constraints the placer spreads each link's
units over the die and interleaves them with the other links. We therefore give every link two
placement regions, one near its RGMII pins for the MAC side and one near its serializer and
deserializer pins for the link side, and the queue manager one region near the SRAM banks. The
regions are written by ``scripts/floorplan.py`` before placement, and ``scripts/region_check.py``
fails the run after placement if any constrained cell lies outside its region.

The floorplan is not used in the release flow. With the registered unit boundaries in (run 13 of
``runs/pnr-05.md``) the regions still held on every seed, but every clock except rxc came out 8 to
17 MHz slower on its best seed than without them, and routing took twice the iterations. Each link
necessarily spans the die from its RGMII pins on the left to its link pins on the right, so the
bands do not shorten the long paths, and they crowd the placer. ``make full`` places without the
regions, and ``FLOORPLAN=on`` runs them with the region check.

Tile grid
---------

nextpnr numbers the tiles of the LFE5U-85F from x = 0 at the left pins to x = 126 at the right
pins, and from y = 0 at the top pins to y = 95 at the bottom. Logic tiles are x 2 to 124 and y 2
to 93, each with eight LUTs and eight flip-flops. Rows 22, 46, 70 and 82 hold the EBRs (52 a
row) and rows 10, 34 and 58 the DSP blocks, so a region that needs EBRs must take in one of the
EBR rows. The bounds below are tile coordinates in this grid, with both ends included.

The pins of :doc:`pins` sit on three edges. The rows and columns are those of the pads in the
Trellis ``iodb.json`` for CABGA756.

======  ===========================  ================================================
Edge    Tiles                        Pins
======  ===========================  ================================================
left    y 11 to 29                   display lanes and SoC pixel clock (bank 7)
left    y 29 to 32                   SPI, interrupt, board reset (bank 7)
left    y 38 to 44                   RGMII port 2 (bank 7)
left    y 47 to 56                   RGMII port 0 (bank 6)
left    y 47, 56 to 68               RGMII port 1 (bank 6)
left    y 59 to 92                   cameras 2, 1 and 0 from the top (bank 6)
top     x 4 to 36                    link 2 serializer (bank 0)
top     x 49 to 65                   link 2 deserializer (bank 0)
top     x 69 to 126                  SRAM data and low address (bank 1)
right   y 0 to 23                    SRAM high address and control, oscillator (bank 2)
right   y 23 to 44                   link 1 serializer (bank 2)
right   y 47 to 68                   link 1 and link 0 deserializers (bank 3)
right   y 71 to 92                   link 0 serializer (bank 3)
======  ===========================  ================================================

Regions
-------

The MAC side of a link holds the units that run on rxc and clk_eth, and the link side the units
that run on clk_pix and the link's deserializer clock. Each link's regions are named after the
link, for example ``link0_mac`` and ``link0_link``. The seven rectangles tile the whole logic
area, and only ``link2_link`` and ``link2_mac`` share a row, EBR row 22.

============  =================  ===========================================================
Region        Tiles              Units
============  =================  ===========================================================
queue         x 65-124, y 2-22   queue manager, its register block, SRAM data-pin logic
link2_link    x 2-64, y 2-22     link 2 link side
link2_mac     x 2-64, y 22-45    link 2 MAC side, the three display receivers, the aligner
link1_mac     x 2-64, y 46-69    link 1 MAC side, camera 2 transmitter, register bus core
link1_link    x 65-124, y 23-58  link 1 link side, clk_pix register block
link0_mac     x 2-64, y 70-93    link 0 MAC side, camera 0 and 1 transmitters
link0_link    x 65-124, y 59-93  link 0 link side
============  =================  ===========================================================

The units are instances of ``rtl/top/hub_top.sv``, and a cell belongs to the first instance path
of the table in ``scripts/floorplan.py`` that starts its name.

=========  =================================================================================
Side       Instances of link n
=========  =================================================================================
MAC        ``g_link[n].receiver``, ``g_link[n].transmitter`` (with its received-PAUSE flops
           in rxc_n), ``g_link[n].reassemble``, ``g_link[n].supervisor``,
           ``g_link[n].reset_rxc``, ``g_link[n].rxc_divider`` and every block of
           ``g_link_registers[n]`` but the pcam one
link       ``g_link[n].fragmenter``, ``g_link[n].separate``, ``g_link[n].capture``,
           ``g_link_registers[n].pcam_registers`` and the rest of ``g_link[n]`` (crossings,
           pcam reset and divider)
=========  =================================================================================

``g_link[n].display`` and ``g_link[n].camera`` are placed by their pins, not by their link, as in
the first table. The register bus (``registers``) has one port for each register block, with a
clk_eth half and a half on the block's clock. The far half of a port (``u_slave``, the
destination side of ``u_request`` and the source side of ``u_response``) goes to the region of
its block, and the rest of the bus to ``link1_mac``.

Demand and capacity
~~~~~~~~~~~~~~~~~~~

Demand is counted from the synthesized netlist by instance path (LUT4 with CCU2C counted as two),
and capacity from the bels inside each rectangle. The cluster rule below moves about 600 named
cells between regions, so the placed counts differ slightly (see the region report of a run).

============  ==========  =========  =======  ==========  =========
Region        LUT demand  LUT bels   Share    EBR demand  EBR sites
============  ==========  =========  =======  ==========  =========
queue         5,190       9,120      57%      9           24
link2_link    5,600       9,576      58%      6           28 shared
link2_mac     7,704       11,088     69%      16          28 shared
link1_mac     7,075       11,088     64%      13          28
link1_link    7,647       15,840     48%      6           24
link0_mac     6,417       11,088     58%      13          56
link0_link    5,340       15,840     34%      6           48
============  ==========  =========  =======  ==========  =========

We keep every region at or under about 70% of its LUTs, because the placer packs LUTs and
flip-flops into slices by control set and loses part of each tile. ``link2_mac`` also holds the
12 DSP blocks of display receiver 0 (28 sites in DSP row 34).

Reasons for the boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The queue manager is placed against the SRAM pins at the top right (banks 1 and 2), and
  reaches down to EBR row 22 for its next-pointer table.
- Link 2 has its RGMII port at the left (y 38 to 44) and its link pins on the top edge, so its
  link side takes the top left next to the queue manager and its MAC side the band under it,
  down to y 45 above EBR row 46. Both end at x 64 so that they share EBR row 22 exactly.
- RGMII ports 0 and 1 share bank 6 and interleave at y 47 to 68, while link 1's serializer is
  above link 0's on the right edge. We put link 1 above link 0 on both sides, so each link is one
  horizontal band. Link 0's MAC side then starts 14 tiles below its RGMII pins. Only the RGMII
  nibbles cross that gap, and they leave and enter I/O cell registers (:doc:`io_timing`).
- The split between the MAC side and the link side is at x 64/65. Each side of a link needs
  about 5,500 LUTs, and the MAC side also needs 13 EBRs against 6 on the link side.
- The reassembler sits on the MAC side, next to the MAC transmitter that reads its class FIFOs
  in clk_eth. Its write side runs on the deserializer clock (41.58 MHz), so the path from the
  separator on the link side has a whole 24 ns period.
- The rxc register block sits with the receiver that feeds its counters, and the pcam register
  block with the separator.
- The display receivers and the aligner take their lanes at the left (y 11 to 29), next to
  ``link2_mac``. The camera transmitters drive their lanes at the left, camera 2 at y 59 to 68
  beside ``link1_mac`` and cameras 1 and 0 at y 71 to 92 beside ``link0_mac``.
- The clk_eth core of the register bus goes to ``link1_mac``, in the middle of the left half
  between the SPI pins and the clk_eth register blocks of all three links. The far half of each
  port sits with its block, so the paths inside the rxc, pcam and clk_q domains stay short. In
  the second floorplan the whole bus sat in ``link1_link`` (see "Runs").
- The clk_pix register block goes to ``link1_link``, the emptiest region and the middle of the
  right half, where the three fragmenters' counters meet.

Every fabric cell has a region
------------------------------

Every LUT, flip-flop, distributed RAM, EBR and DSP cell is constrained, including the cells of
units that a floorplan would usually leave free. nextpnr's annealing refinement, which both the
static and the HeAP placer run last, swaps a cell with the occupant of the bel it picks and
tests the region of the moving cell but not of the occupant. With free cells in the design, a
free cell could pick a bel inside a region and push the constrained occupant out of it. The
first floorplan left the display receivers, the aligner, the cameras and the register bus free,
and the check found 6 cells outside their regions with the static placer (1 to 3 tiles past an
edge) and 41 with HeAP (1 to 26 tiles, 28 of them within 3). With every cell constrained and no
two regions sharing a bel of one type, except EBR row 22, which ``link2_link`` and ``link2_mac``
share over the same columns, every swap stays inside one region.

A cell gets its region in three steps, in ``floorplan.assign``:

1. by the first instance path of the table that starts its name,
2. by its cluster, as below,
3. by the cells it shares a net of at most 16 users with, repeated four times, and then
   ``link1_link`` for what is left.

On the current netlist 3,508 cells have no instance path. Most are carry-cell halves that nextpnr
names itself, which follow their cluster, and the reset synchronizers and a few top-level flops
follow their neighbours.

Clusters
~~~~~~~~

The packer ties a LUT to the flip-flop it feeds, the two halves of a carry cell and the cells of a
distributed RAM into clusters that are placed as one. Yosys names a LUT after the net it drives,
so a LUT named for one unit can share a cluster with a flip-flop of another, and a cluster with
members in two regions has no legal placement. The first runs without this rule were stopped
after about 20 minutes, HeAP before the end of its first iteration and the static placer inside
its legaliser. Every member of a cluster therefore takes the region that most of its named
members have. On the current netlist this moves 624 named cells with their clusters.

What the floorplan does not constrain
-------------------------------------

- Placement inside a region is left to the placer, so a path between two units of one region can
  still span the region (up to 63 tiles across a MAC region).
- I/O cells, IOLOGIC, PLLs and clock buffers are placed by the pin plan before placement and are
  never constrained. The regions only decide how far the fabric logic sits from them.
- The video of links 0 and 1 runs from the display receivers at the top left to the link side at
  the right in clk_pix, and each link's RX FIFO read port, which sits in the MAC region, reaches
  the queue manager in clk_q. These paths cross the die by construction. They meet timing only if
  both ends are registered, and the floorplan cannot help them further.
- The check counts cells, not timing. A placement that keeps every cell in its region can still
  miss a clock.

Placer
------

The pnr rule keeps the static placer (``--placer static``). Both placers honour the regions while
they legalise. The static placer's solver ignores them and only its legaliser and the annealing
refinement clamp a cell to its region, while HeAP also clamps its spreading. Neither keeps a
constrained cell in its region when a free cell swaps with it (see above), so the choice does not
rest on that.

We ran both on seed 1 with the first floorplan (free cells allowed, clusters joined). Times are
wall-clock on the shared build machine, up to the end of placement.

=======================  ============  ============
Figure                   static        HeAP
=======================  ============  ============
placement and packing    21.8 min      21.7 min
of which annealing       9.6 min       10.2 min
wirelength at the end    256,715       275,584
timing cost at the end   3,082         2,459
cells outside a region   6             41
=======================  ============  ============

Without a floorplan the static placer took 35.2 minutes for the whole run of seed 1, 9.7 minutes
of it annealing. We keep the static placer because it takes the same time as HeAP, ends with 7%
less wirelength and is the placer of every earlier full-device run, so the figures below differ
from those runs by the floorplan alone. HeAP ended with a lower timing cost. With the final
floorplan on seed 1, HeAP took 35.8 minutes for the whole run against 46.1 for the static placer,
kept every cell in its region and passed the crossing check. It met all three rxc clocks (138.2
to 148.8 MHz) and reached 81.8 MHz on clk_q, against 70.4 with the static placer, but only 90.2
on clk_eth and 53.0 on clk_pix (98.8 and 58.2 static). One seed does not decide between them,
so the placer stays as it was.

Region check
------------

``scripts/region_check.py`` runs as the ``--pre-route`` script, so a placement that breaks the
floorplan fails before routing starts. It recomputes the region of every cell with
``floorplan.assign`` and counts every constrained cell that is unplaced or whose bel lies outside
its region. It writes ``regions.txt`` and ``regions.csv`` next to the timing report and raises
an error, which makes nextpnr fail, if any cell is outside or any region constrains no cell.

``regions.txt`` has one line per region with the constrained cells, the cells outside, the LUT
bels of the region, the LUTs placed in it and the free cells placed in it, then every cell
outside its region and a summary line.

``make floorplan-test`` places a small design with the same instance paths
(``tests/cases/floorplan/top.sv``) with the placer of the pnr rule. It takes about 90 seconds of
CPU time (two to three minutes on the shared machine), so it is not part of ``make test``. The
good floorplan must pass with no cell outside, and every case below must fail with the text
of its first line.

========================  ==========================================================  =====================================
Case                      Change                                                      Fails with
========================  ==========================================================  =====================================
late_region_moved         ``link0_link`` moved to the top left for the check only,    ``cells outside their region``
                          as if its cells had been constrained after placement
region_too_small          ``link1_mac`` shrunk to one tile for the placer             ``Unable to find legal placement``
unknown_region            a region that the table does not have                       ``names unknown region``
unparsed_row              a row with four fields                                      ``unparsed line``
========================  ==========================================================  =====================================

A case file holds rows of region, x0, y0, x1, y1, which replace every rectangle of the regions
they name. ``FLOORPLAN_CASE`` applies a case to the placer and the check, and
``FLOORPLAN_LATE_CASE`` to the check alone.

Placement picture
-----------------

``scripts/placement_png.py`` draws ``regions.csv`` at four pixels a tile. A tile takes the colour
of the group with most cells in it, each region's rectangle is outlined in its colour, and the
legend is drawn at the right and printed. Cells that take no region (PLLs, clock buffers) are
grey and I/O cells cyan. The ``full`` target draws seed 1. The picture below is seed 1 of the
final floorplan.

.. image:: floorplan.png

Runs
----

Every run used the current RTL, whose netlist equals that of full-device run 10 (45,007 LUT4
with CCU2C counted as two, 27,445 flip-flops, 69 EBRs), and the nextpnr command of the pnr rule
with the static placer and router2. Seed 1 without a floorplan was run again and gave run 10's
figures to the digit. Seed 2 without a floorplan is taken from run 10 and was not run again.

- The first floorplan left the display receivers, the aligner, the cameras and the register bus
  free. The check failed on both placers (see "Every fabric cell has a region"), so those runs
  stopped before routing.
- The second floorplan constrained every cell and put the whole register bus in ``link1_link``.
  Seed 1 kept every cell in its region. Its rxc paths got longer, because the rxc-side halves of
  the register bus ports sat in ``link1_link``, up to 32 tiles from the rxc register blocks.
- The final floorplan moves the far half of each register bus port to its block and the clk_eth
  core of the bus to ``link1_mac``. Both seeds kept every cell in its region, and the
  post-route crossing check passed on both (1,697 paths).

Post-route Fmax in MHz. FAIL marks a clock below its target.

===============  ======  ===========  ===========  ===========  ===========  ===========
Clock            Target  None, s1     None, s2     Second, s1   Final, s1    Final, s2
===============  ======  ===========  ===========  ===========  ===========  ===========
clk_eth          125.00  100.9 FAIL   101.7 FAIL   79.7 FAIL    98.8 FAIL    92.6 FAIL
clk_pix          74.25   72.6 FAIL    74.0 FAIL    56.8 FAIL    58.2 FAIL    58.9 FAIL
clk_q            83.33   83.9         77.5 FAIL    75.3 FAIL    70.4 FAIL    74.2 FAIL
rgmii0_rxc       125.00  118.8 FAIL   see note     110.3 FAIL   135.5        136.2
rgmii1_rxc       125.00  145.4        see note     124.0 FAIL   123.7 FAIL   148.6
rgmii2_rxc       125.00  115.4 FAIL   see note     116.9 FAIL   120.6 FAIL   130.5
des0..2_pclk     41.58   51.5-55.6    48.0-55.6    45.1-55.6    43.9-52.8    48.3-54.7
clk_cam          41.58   182.9        174.8-191.4  122.7        130.3        131.4
===============  ======  ===========  ===========  ===========  ===========  ===========

Run 10 reports one rxc clock below target on seed 2 (122.8 MHz) without naming the link, and its
deserializer and clk_cam figures only as ranges over four seeds, which the seed 2 column repeats.
The clk_cam_phase clock passes in every run.

The links no longer interleave. Counting the tiles that hold fabric cells of two links (by
instance, ``g_link[n]`` and ``g_link_registers[n]``), seed 1 has 219 against 500 without a
floorplan, and seed 2 has 189. Of seed 1's 219, 137 are the display receivers of links 0 and 1
in ``link2_mac`` and 78 the camera transmitters of links 1 and 2 in ``link0_mac`` and
``link1_mac``, which are placed by their pins. The other 4 hold cells of link 2's fragmenter in
``link1_link``. The middle 90% of link 1's cells spans y 28 to 68 against y 8 to 83 before, and
link 0's spans y 59 to 91 against y 29 to 90.

Worst paths
~~~~~~~~~~~

Every failing path is still more than three quarters routing. The figures give the path delay,
the routing share, the routing on hops of 10 tiles or more and the longest hop.

============  ===================================  ===================================  ============================================
Clock         No floorplan, seed 1                 Final floorplan, seed 1              Path in the final floorplan
============  ===================================  ===================================  ============================================
clk_eth       9.91 ns, 78%, 2.63 ns, 14 tiles      10.12 ns, 78%, 3.85 ns, 36 tiles     link 0 supervisor, through one LUT in
                                                                                        ``link0_link`` and back
clk_pix       13.77 ns, 79%, 4.03 ns, 21 tiles     17.20 ns, 85%, 11.22 ns, 39 tiles    link 2 fragmenter, split between
                                                                                        ``link2_link`` and ``link1_link``
clk_q         11.93 ns, 74%, 0 ns, 8 tiles         14.19 ns, 79%, 3.31 ns, 39 tiles     queue manager through link 2's prefetch
                                                                                        FIFO write port and back
rgmii0_rxc    8.41 ns, 85%, 1.53 ns, 12 tiles      meets                                rxc register block of link 0
rgmii1_rxc    meets                                8.08 ns, 80%, 2.06 ns, 43 tiles      link 1 receiver
rgmii2_rxc    8.66 ns, 85%, 4.47 ns, 51 tiles      8.29 ns, 79%, 2.66 ns, 15 tiles      link 2 receiver
============  ===================================  ===================================  ============================================

The floorplan removes the long hops of the rxc paths (the 51-tile hop of link 2's receiver is
gone, and all three rxc clocks meet on seed 2), but clk_eth, clk_pix and clk_q are worse than
without it. Reading the paths points to two causes.

- Single cells of a unit sit across a region edge. The clk_eth path of both seeds runs from a
  supervisor through its ``restart_now`` LUT, which sits at x 67 in the link side of its link, and
  back (3.9 and 4.3 ns of routing on seeds 1 and 2). The clk_pix path of link 2's fragmenter runs
  twice to its own cells at x 65 and 66 in ``link1_link``, where the clk_pix register block sits.
  Such a cell was put in the other region by the cluster vote. The vote breaks a tie by region
  name, so a LUT of one unit paired with a flip-flop of a unit in the other region goes to
  whichever name sorts first, and we take this for the cause. The next step is to break a tie by
  the region of the LUT that drives the cluster and to give the register blocks the lowest
  weight.
- The queue manager's read side and link 2's prefetch FIFO write port still form one
  combinational path in clk_q. Without a floorplan that path stayed inside 14 by 7 tiles (it met
  83.33 MHz on seed 1 and is shown for comparison). Now the write port sits
  at the edge of ``link2_link`` (x 64) and the list logic 40 to 50 tiles away at the far side of
  ``queue``. That path needs the registered write port of the boundary work, or the FIFO's clk_q
  half in the queue region.

What was not run or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Seeds 3 and 4 were not run with the floorplan, and seed 2 without it was not run again.
- The tie rule above was found after the last runs and is not in the script.
- HeAP was run with the final floorplan on seed 1 only.
- Hold is not shown, as in earlier runs.
