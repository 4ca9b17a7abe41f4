.. ------------------------------------------------------------------
.. integration.rst  Chip integration notes for cwmb
.. ------------------------------------------------------------------

================================
Roskilde-CWMB integration notes
================================

1 Block
=======

``cwmb`` is a hard macro of about 2.56 x 1.71 mm (the outline is fixed at RTL
freeze), placed twice on the chip, once for each upstream channel. The MAC
streams enter on the west edge, the PHY cell interface leaves on the east edge
toward the mapper beside the upstream DAC, the test ports are on the south
edge, and the supply taps are on the north edge. Signals use Metal1 to Metal5.
TopMetal1 and TopMetal2 belong to the supply grid.

2 Clocks and resets
===================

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

The east ports are timed with 5.65 ns of input and output delay against the
clock at the port, the west ports with 4.5 ns and the south ports with 40% of
their clock's period. The chip must deliver clk_core to the PHY's mapper and
to the block with the skew that these budgets assume. clk_core enters beside
the PHY pins for that reason.

rst_core_n, rst_mac_n and test_trst_n may be asserted asynchronously and for
any length. Each is synchronized inside, so the chip needs no reset
synchronizer of its own. A reset of one domain alone is allowed in operation,
and its outcome is given in the interface specification. The block does not
need both resets together at power-up, but each must be asserted at least once
with its clock running before traffic starts.

3 Scan
======

Full scan uses eight chains on test_scan_in[7:0] and test_scan_out[7:0], with
test_mode = 1 and test_scan_en = 1 in shift. In shift both functional clocks
run at 25 MHz from one tester clock and are timed as related.

The constraints cover shift only. In capture, only one of clk_core and clk_mac
may be pulsed in each capture cycle, because hold between the two domains is
not checked for capture. The pattern generator must be set up with this rule.
Chains that cross between the domains have lock-up latches.

4 MBIST
=======

MBIST is started and read through the TAP (instructions MBIST_CTRL and
MBIST_STATUS). It runs at speed on clk_core, so clk_core must run at its
functional frequency during the test, and clk_mac may run or stop. The
test may be started with traffic on the streams. The block then holds both
functional domains as in a core reset and refuses every transfer until the
test ends. The profile tables lose their contents in the test, so the MAC must
write them again before the next grant.

5 MAC configuration
===================

5.1 Band rule
-------------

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
at most the limit in the following table. A run that opens the symbol's read
order needs no reads in front, because the interleaver walks it before the
symbol's strobe.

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
symbol strobed 300 cycles after the previous symbol's cell count). A frame that
breaks the rule still sends every cell of a symbol in order and in time, with
at most 100 idle cycles in one symbol (specification, section 2.3).

6 East-edge pin order
=====================

The PHY pins sit on the east edge just north of the frame buffer block. The
flow places them in the order of the following table, from north to south.

.. table:: East-edge pins, north to south

   =====  =================  =====  ======================
   Order  Pin                Order  Pin
   =====  =================  =====  ======================
   1      phy_cell_data[15]  12     phy_cell_data[4]
   2      phy_cell_data[14]  13     phy_cell_data[3]
   3      phy_cell_data[13]  14     phy_cell_data[2]
   4      phy_cell_data[12]  15     phy_cell_data[1]
   5      phy_cell_data[11]  16     phy_cell_data[0]
   6      phy_cell_data[10]  17     phy_cell_valid
   7      phy_cell_data[9]   18     phy_cell_ready
   8      phy_cell_data[8]   19     phy_sym_strobe
   9      phy_cell_data[7]   20     clk_core
   10     phy_cell_data[6]   21     rst_core_n
   11     phy_cell_data[5]
   =====  =================  =====  ======================

7 Supply
========

The block has five VDD and five VSS taps on TopMetal2 at its north edge,
alternating VDD and VSS, where the chip's TopMetal2 straps cross that edge.
Each tap is planned at least 10 um wide. Nothing feeds the block from the
south, where the PHY's analog supplies own the top metals.

The block's static IR limit is 2% of 1.2 V (24 mV) per rail at 1.25 times its
peak power, measured from its taps inward. The chip's drop up to the taps adds
to it, so the chip's own budget must leave that share to the block. The
planned peak power is 60 to 100 mW, about 21 mA per tap at 1.25 times
100 mW (an estimate until the sign-off power run).

8 Views
=======

The block is delivered with the views listed below. Each is built from a clean
checkout by ``make`` and the installed tools.

.. table:: Delivered views

   ==============  ==============================  ==========================
   View            Content                         Target
   ==============  ==============================  ==========================
   GDS             final layout                    ``make views``
   LEF             abstract with pins and taps     ``make views``
   Liberty         one model per corner            ``make views``
                   (slow, typical, fast)
   Netlist         final Verilog netlist           ``make views``
   SPEF            parasitics per corner           ``make views``
   SDC             one file per mode               ``make views``
                   (func, shift, mbist)
   ==============  ==============================  ==========================

``make signoff`` rebuilds the block from RTL to GDS and runs the sign-off
checks. The views are written under build/views/, which is never committed.
They are taken from the database after the ECO stage, which repairs hold
and slew on parasitics extracted as sign-off extracts them. The SPEF views
come from the layout tool's own extraction with the kit's one rule set, so
the three corners hold the same wires, and they take the via resistance of
the flow's RC settings, a tenth of the technology LEF's. Timed with them, the
block reads hold about 0.04 ns better than sign-off does. The Liberty models
are written for the func mode.
