.. ------------------------------------------------------------------
.. integration.rst  Chip integration notes for cwmb
.. ------------------------------------------------------------------

================================
Roskilde-CWMB integration notes
================================

1 Block
=======

``cwmb`` is a hard macro of 2777.28 x 1852.20 um, placed twice on the chip,
once for each upstream channel. The MAC streams enter on the west edge, the
PHY cell interface leaves on the east edge toward the mapper beside the
upstream DAC, the test ports are on the south edge, and the supply taps are on
the north edge. The signal pins are on Metal3 (west and east) and Metal2
(south). The block uses Metal1 to Metal5 for signals and TopMetal1 and
TopMetal2 for its supply grid, so the chip must not route over it on any of
these layers.

2 Clocks, resets and port budgets
=================================

The clocks at the boundary are listed in the following table. Each enters on
its own port and has its own tree inside the block.

.. table:: Clocks at the boundary

   ========  ==========  ==============  ======================================
   Clock     Edge        Period          Relation
   ========  ==========  ==============  ======================================
   clk_core  east        8.695 ns        drives the PHY port
   clk_mac   west        10.0 ns         asynchronous to clk_core
   test_tck  south       40 ns           asynchronous to both
   ========  ==========  ==============  ======================================

The port budgets count from the mean clock arrival at the block's own
registers, not from the clock at the port. They are given in the following
table with the load on each port. Every input is timed as driven by an
sg13g2_buf_4. A minimum delay of 0 means that the chip must hold an input
until the block's registers are clocked.

.. table:: Port budgets

   ============================  ========  ===============  ===============  =====
   Ports                         Clock     Input max, min   Output max, min  Load
   ============================  ========  ===============  ===============  =====
   mac_in_*, mac_out_*           clk_mac   4.5, 0 ns        4.5, 0 ns        10 fF
   phy_*                         clk_core  5.65, 0 ns       5.65, 0 ns       20 fF
   test_tms, test_tdi, test_tdo  test_tck  16, 0 ns         16, 0 ns         10 fF
   test_scan_*                   clk_core  40% period, 0    40% period, 0    10 fF
   ============================  ========  ===============  ===============  =====

The mean clock arrival after the clock port's edge at the registers of each
clock's ports is given below for each corner (run r11, sign-off's clocks
check). The Liberty models hold these insertion delays in their
arcs, so the chip times the block's ports with the models and its own clock
at the block's clock pins. The budgets assume that the PHY's mapper and the
MAC clock their registers at the block's mean arrival, so the chip's tree must
balance their clocks against the block's clock pins plus these delays.
clk_core enters beside the PHY pins to keep that tree short. Each clock pin
drives a single sg13g2_buf_16 entry buffer beside it, so a clock pin's load
is that buffer's input alone.

.. table:: Mean clock arrival at the block's registers

   ========  ========  ========  ========
   Clock     slow      typical   fast
   ========  ========  ========  ========
   clk_core  1.599 ns  1.048 ns  0.731 ns
   clk_mac   0.635 ns  0.408 ns  0.281 ns
   test_tck  0.600 ns  0.381 ns  0.261 ns
   ========  ========  ========  ========

rst_core_n and rst_mac_n may be asserted and released asynchronously, for any
length. Each is synchronized inside, so the chip needs no reset synchronizer
of its own, and need not time these pins against a clock. The setup arcs that
the Liberty models give them come from the block's internal bound of one
clk_core period between each pin and its synchronizer. test_trst_n resets the
TAP directly and may be asserted asynchronously. Its release must either meet
the recovery arcs that the Liberty models give it against test_tck or come
while test_tck is stopped.

A reset of one domain alone is allowed in operation, and its outcome is given
in the interface specification, section 'Resets'. The block does not need both
resets together at power-up, but each must be asserted at least once with its
clock running before traffic starts.

3 Scan
======

Full scan uses eight chains on test_scan_in[7:0] and test_scan_out[7:0], with
test_mode = 1 and test_scan_en = 1 in shift. Each chain holds 1,308 or 1,309
flops (run r06), and one lock-up latch stands where a chain changes clock. In
shift both functional clocks run at 25 MHz from one tester clock and are timed
as related. The scan outputs are 0 whenever test_mode = 0.

Capture is not a timing mode of its own, and hold between clk_core and
clk_mac is not checked for it. In each capture cycle only one of the two
clocks may therefore be pulsed. The pattern generator must be set up with
this rule.

4 MBIST
=======

MBIST is started and read through the TAP (instructions MBIST_CTRL and
MBIST_STATUS). It starts on the falling edge of test_tck in Update-DR, and
mac_in_tready falls 6.3 to 8.5 clk_core cycles later. The test runs at speed
on clk_core and holds the block for 5,149 clk_core cycles, and mac_in_tready
is 0 for 5,156 to 5,157 clk_core cycles (interface specification, section
8.2), so
clk_core must run at its functional frequency during the test, and clk_mac may
run or stop. The test may be started with traffic on the streams. The block
then holds both functional domains as in a core reset and refuses every
transfer until the test ends. A passing test reads done = 1 and fail = 0 in
MBIST_STATUS, whose layout is given in the interface specification, section
'TAP'. The profile tables lose their contents in the test, so the MAC must
write them again before the next grant.

5 MAC configuration
===================

5.1 Band rule
-------------


The band rule below holds for release 1.1, the signed-off release, which
reads every word of a symbol's grants.


The interleaver walks the granted minislots of each symbol two at a time, one
MAP read per cycle, and keeps the entries of up to 16 reads queued ahead of the
cell output. A read covers minislots 2w and 2w+1 of one grant, or only one of
them where the grant starts on an odd minislot or ends on an even one. A read
whose minislots hold no data cell in the symbol (loading 0 or 13 to 15, every
column excluded, or every remaining column a pilot in that symbol) adds no
cell. A long run of such reads therefore empties the queue, and phy_cell_valid
falls inside the symbol, although no cell is lost or moved (interface
specification, section 4.3).

The MAC driver accepts a frame only when every symbol of it meets the band
rule. The frame's reads of one symbol are taken in read order, the grants in
order and their minislots ascending. A run of n consecutive reads without a
data cell is allowed when each of the 24 reads in front of it (all reads in
front, if there are fewer) holds at least r data cells in that symbol and n is
at most the limit in the following table. The read order runs on from one
symbol to the next, so a run that opens a symbol counts the last reads of the
symbol before it in front of it. With strobes back to back the interleaver
walks such a run while the earlier symbol's cells still leave.

.. table:: Band rule, runs of reads without a data cell

   ====================  ===========  ============================
   Cells in each of the  Longest run  Longest run measured without
   24 reads in front     allowed      idle cycles
   ====================  ===========  ============================
   0 or 1                0            6 (one cell)
   2                     14           16
   3                     25           29
   4                     36           39
   5                     47           53
   6                     58           64
   7                     69           77
   8                     80           85
   9                     91           95, the longest tried
   10 or more            no limit     103, the geometry's longest
   ====================  ===========  ============================

The limit is 11r - 8 reads for r cells in each read in front, two reads below
the shortest run measured to leave an idle cycle. A read of one cell adds one
cell while the output sends one, so it never refills the queue, and no run may
follow it within 24 reads. The 24 reads in front also refill the queue after an
earlier run, for which 19 reads were enough at r = 2 and 15 at r = 3 and 4.

Inside one grant, with c data cells in every minislot, each read holds 2c
cells. A band of cell-less minislots behind 48 minislots of c cells each may
then be 28, 72, 116 or 160 minislots long for c = 1 to 4 (measured limits 33,
79, 129 and 171), and as long as the geometry allows for c = 5 or more.

The measured runs come from the testbench's band run and from uncommitted
variants of the band case in the same bench on the RTL (K = 4, M = 256, each
symbol strobed 300 cycles after the previous symbol's cell count). Runs that
open a symbol were not measured at the limit. In a trial with strobes back to
back, a symbol that opened with a run of 60 reads behind reads of 4 cells, over
the limit of 36, sent its first cell late and missed the next strobe. A frame
that breaks the rule still sends every cell of a symbol in order, with at most
100 idle cycles inside one symbol (specification, section 2.3), but a run that
opens a symbol can then also delay the symbol's first cell past the fixed
strobe latency when the strobes come back to back.

5.2 Runs of minislots without cells in releases 1.2 to 1.4
----------------------------------------------------------

Release 1.2, a functional ECO on release 1.1 that is not signed off (README,
run r17), and releases 1.3 and 1.4, which keep its walk, withdraw the rule for most
frames. With them the MAC driver need not refuse a frame for runs of
minislots without data cells. Their interleaver reads only the MAP words of minislots that hold a data cell in some symbol of
the frame (D > 0), so a run of granted minislots with loading 0 or 13 to 15,
or with every column excluded, costs no cycle, wherever it lies
(specification, section 2.4).

One case still costs cycles, and the block serves it with the cells and their
order unchanged. A minislot whose every non-excluded column is a pilot column
of its pattern p holds no cell in a symbol k with T_p[k] = 1, but is still
read there. A run of reads whose minislots are all of that kind, in a pilot
symbol of their patterns, takes one cycle per read. Inside a symbol it leaves
idle cycles as the table of section 5.1 gives, counting only reads of
minislots with D > 0. At the start of a symbol whose strobe comes while the
previous symbol's cells still leave, it delays the symbol's first cell behind
the previous symbol's last cell. With M = 256 and K = 4, a symbol of 127 such
reads and one read with cells, strobed back to back behind a symbol of
one-cell reads, sent its first cell 126 cycles after its strobe (testbench
walk run, case band_worst). Profiles that keep such minislots out of long runs
avoid the cost.

5.3 Grant timing
----------------

A strobe that finds no frame ready sends nothing and counts an underrun. A
frame's loading also waits for the frames ahead of it, so sending its grants
early is not enough on its own. The MAC driver must allow for the loading time
that the interface specification gives in section 6.3, which names what
loading waits for and the packets that lengthen it.

6 Pin positions
===============

Every signal pin is a single rectangle on the block's edge, placed from the
pin table of release 1.0, and release 1.1 keeps each pin's layer, size and
centre unchanged. The PHY pins sit on the east edge on Metal3 at a pitch of
4.2 um, each 1.0 um long and 0.4 um wide, ending at x = 2777.28 um. The
following table gives their order from north to south with the centre of each
pin.

.. table:: East-edge pins, north to south

   =====  =================  =======  =====  =================  =======
   Order  Pin                y (um)   Order  Pin                y (um)
   =====  =================  =======  =====  =================  =======
   1      phy_cell_data[15]  1069.32  12     phy_cell_data[4]   1023.12
   2      phy_cell_data[14]  1065.12  13     phy_cell_data[3]   1018.92
   3      phy_cell_data[13]  1060.92  14     phy_cell_data[2]   1014.72
   4      phy_cell_data[12]  1056.72  15     phy_cell_data[1]   1010.52
   5      phy_cell_data[11]  1052.52  16     phy_cell_data[0]   1006.32
   6      phy_cell_data[10]  1048.32  17     phy_cell_valid     1002.12
   7      phy_cell_data[9]   1044.12  18     phy_cell_ready     997.92
   8      phy_cell_data[8]   1039.92  19     phy_sym_strobe     993.72
   9      phy_cell_data[7]   1035.72  20     clk_core           989.52
   10     phy_cell_data[6]   1031.52  21     rst_core_n         985.32
   11     phy_cell_data[5]   1027.32
   =====  =================  =======  =====  =================  =======

The MAC streams, clk_mac and rst_mac_n sit on the west edge on Metal3, each
0.72 um long and 0.20 um wide, starting at x = 0. The following table gives
the centre of each from north to south.

.. table:: West-edge pins, north to south

   ==================  ========  ==================  ========  ==================  ========
   Pin                   y (um)  Pin                   y (um)  Pin                   y (um)
   ==================  ========  ==================  ========  ==================  ========
   mac_out_tdata[21]    1589.28  mac_out_tdata[15]    1488.48  mac_out_tdata[17]    1387.68
   mac_in_tdata[12]     1585.08  mac_in_tdata[3]      1484.28  mac_out_tdata[18]    1383.48
   mac_in_tdata[13]     1580.88  mac_in_tdata[22]     1480.08  mac_out_tdata[19]    1379.28
   mac_in_tdata[14]     1576.68  mac_in_tdata[7]      1475.88  mac_out_tdata[1]     1375.08
   mac_out_tdata[14]    1572.48  mac_in_tdata[1]      1471.68  mac_out_tdata[20]    1370.88
   mac_in_tdata[4]      1568.28  mac_in_tdata[0]      1467.48  mac_out_tdata[22]    1366.68
   mac_out_tdata[27]    1564.08  mac_in_tdata[6]      1463.28  mac_out_tdata[23]    1362.48
   mac_out_tdata[10]    1559.88  mac_in_tdata[5]      1459.08  mac_out_tdata[24]    1358.28
   mac_out_tdata[2]     1555.68  mac_in_tdata[21]     1454.88  mac_out_tdata[25]    1354.08
   mac_in_tlast         1551.48  mac_in_tdata[18]     1450.68  mac_out_tdata[26]    1349.88
   mac_in_tdata[8]      1547.28  mac_in_tdata[20]     1446.48  mac_out_tdata[28]    1345.68
   mac_out_tdata[5]     1543.08  mac_in_tdata[16]     1442.28  mac_out_tdata[29]    1341.48
   mac_in_tdata[10]     1538.88  mac_in_tdata[23]     1438.08  mac_out_tdata[30]    1337.28
   mac_in_tdata[28]     1534.68  mac_in_tdata[17]     1433.88  mac_out_tdata[31]    1333.08
   mac_in_tdata[30]     1530.48  mac_in_tdata[19]     1429.68  mac_out_tdata[3]     1328.88
   mac_in_tready        1526.28  mac_in_tdata[24]     1425.48  mac_out_tdata[4]     1324.68
   mac_in_tdata[11]     1522.08  clk_mac              1421.28  mac_out_tdata[6]     1320.48
   mac_in_tvalid        1517.88  mac_in_tdata[25]     1417.08  mac_out_tdata[7]     1316.28
   mac_in_tdata[31]     1513.68  mac_in_tdata[26]     1412.88  mac_out_tdata[8]     1312.08
   mac_in_tdata[29]     1509.48  mac_in_tdata[27]     1408.68  mac_out_tdata[9]     1307.88
   mac_out_tdata[11]    1505.28  mac_in_tdata[2]      1404.48  mac_out_tlast        1303.68
   mac_in_tdata[15]     1501.08  mac_out_tdata[0]     1400.28  mac_out_tready       1299.48
   mac_out_tdata[13]    1496.88  mac_out_tdata[12]    1396.08  mac_out_tvalid       1295.28
   mac_in_tdata[9]      1492.68  mac_out_tdata[16]    1391.88  rst_mac_n            1291.08
   ==================  ========  ==================  ========  ==================  ========

The test ports sit on the south edge on Metal2, each 0.20 um wide and 0.72 um
long, starting at y = 0. The following table gives the centre of each from
west to east.

.. table:: South-edge pins, west to east

   ==================  ========  ==================  ========  ==================  ========
   Pin                   x (um)  Pin                   x (um)  Pin                   x (um)
   ==================  ========  ==================  ========  ==================  ========
   test_scan_in[0]        40.80  test_mode             943.68  test_scan_out[4]      978.24
   test_scan_in[1]        45.12  test_scan_en          948.00  test_scan_out[3]      982.56
   test_scan_in[2]        49.44  test_tdo              952.32  test_scan_out[1]      986.88
   test_scan_in[3]        53.76  test_scan_out[6]      956.64  test_scan_out[0]      991.20
   test_scan_in[4]        58.08  test_scan_out[7]      960.96  test_scan_out[2]      995.52
   test_scan_in[5]        62.40  test_tms              965.28  test_trst_n           999.84
   test_scan_in[6]        66.72  test_tdi              969.60  test_tck             1004.16
   test_scan_in[7]        71.04  test_scan_out[5]      973.92
   ==================  ========  ==================  ========  ==================  ========

7 Supply
========

The block's only supply pins are five VDD and five VSS taps on TopMetal2 at its
north edge, alternating VDD and VSS. They are the pins VDD and VSS of the LEF
abstract, each with five shapes. Each tap is 12 um wide, reaches 20 um into
the block and lands on its own rail's TopMetal1 straps through a TopVia2
array. The following table gives the taps from west to east.

.. table:: Supply taps on TopMetal2, west to east

   ===  ===  ========  ========  ========  ========
   Tap  Net  x0 (um)   x1 (um)   y0 (um)   y1 (um)
   ===  ===  ========  ========  ========  ========
   1    VDD  294.00    306.00    1832.20   1852.20
   2    VSS  384.00    396.00    1832.20   1852.20
   3    VDD  834.00    846.00    1832.20   1852.20
   4    VSS  924.00    936.00    1832.20   1852.20
   5    VDD  1374.00   1386.00   1832.20   1852.20
   6    VSS  1464.00   1476.00   1832.20   1852.20
   7    VDD  1959.00   1971.00   1832.20   1852.20
   8    VSS  2004.00   2016.00   1832.20   1852.20
   9    VDD  2499.00   2511.00   1832.20   1852.20
   10   VSS  2544.00   2556.00   1832.20   1852.20
   ===  ===  ========  ========  ========  ========

The chip must feed every tap from a TopMetal2 strap of the same rail that
crosses the north edge over the tap's full width. Nothing may feed the block
from the south, where the PHY's analog supplies own the top metals, or from
the west and east edges.

The block's static IR limit is 2% of 1.2 V (24 mV) per rail at 1.25 times its
peak power, measured from its taps inward. The chip's drop up to the taps adds
to it, so the chip's own budget must leave that share to the block.

The figures at the peak window are derived in cwmb Power, IR Drop and
Electromigration (sections 2 to 4). At 1.25 times the peak power of 79.2 mW,
the worst static drop is 8.65 mV on VDD and 6.83 mV on VSS, and the worst
item, a Metal1 cell supply pin, carries 72.6% of its share of the technology
LEF's DC limit (run r11). MBIST at the full clk_core rate draws 140.0 mW and
drops 13.1 mV at 1.25 times its peak window, within the 24 mV, so it needs no
lower clock.

8 Views
=======

The block is delivered with the views listed in the following table. All are
built by ``make views`` from the final database. The LEF abstract and the
Liberty models are also kept in the repository under views/, and every
sign-off run checks that they equal the ones just built.

.. table:: Delivered views

   =======  ===================================  ==============================
   View     Files                                Content
   =======  ===================================  ==============================
   GDS      cwmb.gds                             final layout
   LEF      cwmb.lef (views/)                    abstract with pins and taps
   Liberty  cwmb_slow.lib, cwmb_typ.lib,         timing model of the func mode
            cwmb_fast.lib (views/)               per corner
   Netlist  cwmb.v                               final netlist without fill
   SPEF     cwmb_slow.spef, cwmb_typ.spef,       parasitics per corner
            cwmb_fast.spef
   SDC      cwmb_func.sdc, cwmb_shift.sdc,       constraints per mode
            cwmb_mbist.sdc
   =======  ===================================  ==============================

The corners are the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C) ones. Each Liberty model is written in a session that
holds its corner alone, with parasitics extracted as sign-off extracts them,
which are also the SPEF views. The models' clock-to-output arcs are nominal
and take the chip's own OCV derate (the block is signed off with 5%), while
their setup and hold arcs already hold the block's derated paths. Timed so,
with sign-off's budgets, drivers and loads, the models give the slack of
every port within 4.1 ps of the block's sign-off timing at all three corners,
the MAC ports within 2.9 ps (run r11, ``make compare-views``), with one
exception. The hold check of phy_cell_ready reads up to 19.1 ps less slack in
the models, because the model writer times the two inputs of the
sg13g2_a22oi_1 on its shortest path, both driven by ready, as switching
together, which makes that gate faster than the block's timer takes it. The
same effect made up about 35 of the 52 ps by which mac_out_tready's hold read
low in release 1.0, and the clk_mac port wire, which the entry buffer now
drives, the rest. A model that reads less slack only costs
the chip margin, so the chip needs no margin of its own for the models.

The views of the ECO layout (release 1.4) are built the same way by ``make
eco-views`` into build/eco/views, and its LEF abstract and Liberty models are
kept under views/eco, which the ECO's sign-off configuration compares with
the built ones, as the release's configuration does for views/. They belong
to a layout that is not signed off (README, and section 12 below).

The SDC views hold each mode's constraints as the timer resolved them at the
slow corner, with every budget referred to the register clock pin nearest the
mean arrival. They name no file and stand alone.

9 Changes in release 1.1
========================

Release 1.1 is built from the RTL of release 1.0. For chip integration the
following changes apply, and nothing else at the boundary changed.

.. table:: Changes from release 1.0 to release 1.1

   ==================  ======================================================
   Item                Change
   ==================  ======================================================
   Pins and taps       none: every pin and tap keeps its layer, size and
                       centre (section 6), checked on the LEF
   LEF abstract        antenna figures of the pins only
   Outline, layers     none
   Clocks              each clock pin drives one sg13g2_buf_16 entry buffer;
                       the mean arrivals in section 2 changed
   Timing models       rebuilt; they now agree with the block's sign-off
                       timing within 4.1 ps at every port check but one
                       (section 8)
   Supply              two more VSS TopMetal2 straps and six TopMetal2 bars
                       inside the block near the taps; the figures in
                       section 7 changed
   Macro spacing       the stacked FB SRAM pairs keep 3.78 um, so no DRC
                       marker lies between two SRAMs in the chip's deck run
   Activ density       decap cells take the block to 35.45% global Activ,
                       so the block needs no Activ fill from the chip
   ==================  ======================================================

10 Changes in release 1.2
=========================

Release 1.2 is a functional ECO on release 1.1's routed database, built by
run r17. It is not signed off: its sign-off ends OPEN on the testbench's walk
run, whose symbols that open with reads of pilot-only minislots send their
first cell late (section 5.2), and on the checks that need that run (README).
Every layout check passes. For chip integration it changes the following
items, and nothing else at the boundary.

.. table:: Changes from release 1.1 to release 1.2

   ==================  ======================================================
   Item                Change
   ==================  ======================================================
   Pins and taps       none (section 6), checked on the ECO layout's LEF
   Outline, layers     none
   Band rule           withdrawn for minislots without data cells; a
                       narrower rule remains for runs of pilot-only reads
                       (section 5.2)
   Table format,       none
   packets
   Views               views/eco, rebuilt from the ECO layout
   Timing models       rebuilt; phy_cell_ready's hold check reads up to
                       22.4 ps less slack than the block (section 8), every
                       other port within 4.0 ps (run r17)
   Setup margin        +0.981 ns at the slow corner in func and mbist
                       (release 1.1: +1.008 ns), above the specification's
                       0.9 ns kept for the chip's OCV and clock tree
   Clocks              the clk_core tree has a subtree for the new flops
                       from a tap on the entry buffer's net; its arrivals at
                       the slow corner span 1.529 to 1.866 ns, skew 0.337 ns
                       (run r17)
   Supply              no change to the grid; 88.8 mW in the peak window
                       against 79.2 mW, and a static drop of 9.05 mV (VDD)
                       and 7.31 mV (VSS) at 1.25 times that (run r17)
   Activ density       35.72% global, over the kit's 35% (release 1.1:
                       35.45%); the ECO took out 7,040 of the 68,189 decap
                       cells, and its new cells bring more Activ (run r17)
   ==================  ======================================================

11 Changes in release 1.3
=========================

Release 1.3 is release 1.2 with three repairs at the MAC and TAP ports, laid
out as a functional ECO on release 1.1's routed database by run r18. It is
not signed off, for the reasons of release 1.2 (section 10) and because two
clock trunk nets of the ECO route run at minimum width for more than the
5 um that the block's own clock check allows (README). The repairs change
what is seen at the ports as follows, and nothing else at the boundary.

.. table:: Changes from release 1.2 to release 1.3

   ==================  ======================================================
   Item                Change
   ==================  ======================================================
   rst_mac_n           mac_in_tready and mac_out_tvalid stay 0 from the
                       pin's fall until the flush is acknowledged, for a
                       pulse of any width (interface specification, section
                       7); in releases 1.1 and 1.2 a pulse that ended before
                       the domain reset was applied reopened both ports for
                       one clk_mac cycle
   Read requests       no packet behind a read request is taken before its
                       answer is queued (interface specification, section
                       2.4); in releases 1.1 and 1.2 grants, bursts and
                       header notes behind a held answer could change the
                       words it had still to read
   TAP updates         the instruction and MBIST_CTRL take effect on the
                       falling edge of test_tck in Update-IR and Update-DR,
                       so MBIST starts with test_tck stopped after Update-DR
                       (interface specification, section 8.1)
   Pins and taps       none (section 6), checked on the ECO layout's LEF
   Views               views/eco, rebuilt from the ECO layout of run r18
   Timing models       rebuilt; phy_cell_ready's hold check reads up to
                       22.4 ps less slack than the block (section 8), every
                       other port within 4.2 ps (run r18)
   Setup margin        +0.981 ns at the slow corner in func and mbist, as
                       in release 1.2
   Clocks              the clk_mac tree has a one-flop subtree for the MAC
                       port release register; five TAP registers use the
                       inverted test_tck net of test_tdo's register
   Supply              88.9 mW in the peak window, and a static drop of
                       9.06 mV (VDD) and 7.32 mV (VSS) at 1.25 times that
                       (run r18)
   ==================  ======================================================

12 Changes in release 1.4
=========================

Release 1.4 is release 1.3's RTL laid out again by the same functional ECO on
release 1.1's routed database (run r19). Its route stage now routes again
every clock trunk net that the router left at minimum width away from its
pins, with the nets beside it, so that every trunk net above the leaf buffers
keeps twice the minimum width outside its pin-access tapers. It is not signed
off, for the reasons of release 1.2 (section 10). Nothing changes at the
ports.

.. table:: Changes from release 1.3 to release 1.4

   ==================  ======================================================
   Item                Change
   ==================  ======================================================
   Ports               none; the behaviour at the ports is release 1.3's
   Pins and taps       none (section 6), checked on the ECO layout's LEF
   Views               views/eco, rebuilt from the ECO layout of run r19;
                       the LEF abstract is unchanged
   Timing models       rebuilt; phy_cell_ready's hold check reads up to
                       22.4 ps less slack than the block (section 8), every
                       other port within 4.2 ps (run r19)
   Setup margin        +1.003 ns at the slow corner in func and mbist
   Clocks              every trunk net above the leaf buffers at twice the
                       minimum width outside its pin-access tapers
   Supply              88.9 mW in the peak window, and a static drop of
                       9.06 mV (VDD) and 7.32 mV (VSS) at 1.25 times that
                       (run r19)
   ==================  ======================================================
