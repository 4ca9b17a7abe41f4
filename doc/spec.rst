.. ------------------------------------------------------------------
.. spec.rst  Roskilde-CWMB specification and implementation plan
.. ------------------------------------------------------------------

===========================================
Roskilde-CWMB codeword and minislot builder
===========================================

1 Design
========

Roskilde-CWMB builds the DOCSIS 3.1 OFDMA upstream burst of one channel in the
IHP SG13G2 process. It takes grant descriptors, burst bytes and profile-table
writes from the MAC on a 32-bit AXI4-Stream, splits each grant into LDPC
codewords, encodes them, packs the coded bits into subcarrier cells and hands
the cells to the PHY's mapper in time- and frequency-interleaved order, one
cell per cycle of the 115 MHz core clock. The chip holds two copies, one for
each upstream channel.

The block is implemented flat as one level, ``cwmb``. The requirements
estimate about 32,000 standard cells; the synthesized design holds 55,345
(section 7.1). It has 14 SRAM macros. Everything seen at the ports and registers
is specified in the interface specification, which this document does not
repeat.

The codeword sizes follow the DOCSIS 3.1 Physical Layer Specification
(CableLabs), section 7.4.3 (Forward Error Correction). The interleaving follows
the intent of its section 7.4.5 (Time and Frequency Interleaving and
De-interleaving). The base matrices, the shortening thresholds and the exact
interleaving order of that document could not be read here, so the block
implements stand-in rules of its own, given in the interface specification.

2 Units and pipeline
====================

Data flows west to east. Every SRAM read is captured in a register placed at
the SRAM's pins, and all selection happens after that register. The units are
listed below in the order of the data flow.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 12 60

   * - Unit
     - Clock
     - Memory
     - Function
   * - MAC receive
     - clk_mac
     - ING port A
     - Registers the ingress stream at the west edge, checks each header
       and length, and writes only well-formed packets and receive notes
       into the dual-clock FIFO. mac_in_tready is a register output.
   * - Dispatcher
     - clk_core
     - ING port B
     - Reads the FIFO and validates grants. It passes descriptors and burst
       words to the framer and table writes and read requests to the table
       port, strictly in packet order.
   * - Table port and return path
     - both
     - MAP (shared)
     - Writes and reads the profile tables and registers. Answers return
       through a flop FIFO with Gray pointers to clk_mac.
   * - Codeword framer
     - clk_core
     - none
     - Computes each grant's capacity from its minislot entries, plans its
       codewords and feeds the encoder W information bits per cycle.
   * - LDPC encoder
     - clk_core
     - none
     - Accumulates the parity of the codeword in progress in flops and
       finishes the staircase parity at the end of its information part.
   * - Bit packer and coded store
     - clk_core
     - ACC
     - Packs information and parity bits into 32-bit words in stream order
       and holds them in the two-port SRAM until the loader takes them.
   * - Bit loader
     - clk_core
     - MAP, FB write
     - Cuts the coded stream into cells of 1 to 12 bits at each minislot's
       loading, skips pilots and excluded columns, gathers four cells per
       64-bit word and writes whole words into the filling frame. It keeps
       the grant list of each frame.
   * - Interleaver and cell output
     - clk_core
     - MAP, FB read
     - Generates the read address of the draining frame from its grant
       list, reads one cell per cycle and drives the PHY through a small
       output queue.
   * - MBIST and TAP
     - clk_core, test_tck
     - all 14
     - One March C- controller, a collar at each SRAM and an IEEE 1149.1
       TAP that starts the test and reads its status.

2.1 Encoder accumulators
------------------------

The parity-update width W (parameter ENC_WIDTH) is 16, 32 or 64 and is 32 at
the first synthesis. A chunk of W information bits never straddles a column
block. In the stand-in base matrix every information column block feeds three
of the five row blocks, and in each of them the chunk lands on a window of W
rows rotated by that block's shift. A window of 16 or 32 rows covers one or two
32-bit words of a row block's sum, and three when it wraps at Z. One chunk
therefore needs between 3 and 9 word read-modify-writes per cycle, at W = 16
as well as at 32.

The two-port ACC SRAM offers one read and one write per cycle, with the read
data three cycles after the request. It can serve neither the rate nor the
read-after-write distance of the running update. The sums of the codeword in
progress are therefore kept in flops, 5 x 360 = 1,800 bits sized for the long
code. At the end of the information part the staircase (p_0 = a_0, p_i = a_i
XOR p_(i-1)) is formed one 32-bit word per cycle, and each finished parity
word goes straight into the coded stream in the ACC SRAM. The ACC SRAM thus
holds the finished sets and the coded stream, never a running sum.

2.2 Coded-bit store
-------------------

The store sits between the encoder and the loader, so that the loader never
waits while the encoder finishes parity or the framer plans the next grant.
The largest gap that the encoder can leave is the finish of a long codeword
if its parity were not overlapped with the loader's consumption, which is
5 x ceil(360/32) = 60 cycles. At 12 bits per cycle that is 720 bits, or 23
words. With one word of slack for the read latency the floor is 24 words,
768 bits.

The store uses all 256 words of the ACC as a circular buffer, 8,192 bits. At
12 bits per cycle it bridges 682 loader cycles, ten times the floor. Each
grant's stream starts on a new word, and the framer fills the end of the
grant's last word with zeros, so no bits of a finished grant wait in the
packer when the MAC stops sending. The loader skips those filler bits with
at most three discard steps of its bit-pointer loop per grant. That also
covers the framer's capacity pass at a grant change, which reads at most 129
MAP words at the lowest datapath priority.

2.3 Rate per cycle
------------------

The throughput is budgeted per cycle, coded bits produced against the 12 bits
that the loader consumes in every cycle. A codeword of Z-bit column blocks
takes nci x ceil(Z/W) information cycles and 5 x ceil(Z/32) parity cycles.
The framer is fed 32 bits per cycle from the ingress FIFO and the store takes
one 32-bit word per cycle, so no phase can exceed 32 bits per cycle. The
following table gives the cycles of one full codeword and the resulting rate.

.. table:: Encoder cycles per codeword and coded bits per cycle

   ===  ======  ================  ==================  =============  =====  ==============
   W    Code    Chunks per block  Information cycles  Parity cycles  Total  Bits per cycle
   ===  ======  ================  ==================  =============  =====  ==============
   16   long    23                920                 60             980    16.5
   16   medium  12                336                 30             366    16.2
   16   short   4                 60                  10             70     16.0
   32   long    12                480                 60             540    30.0
   32   medium  6                 168                 30             198    30.0
   32   short   2                 30                  10             40     28.0
   64   long    6                 450 (32-bit feed)   60             510    31.8
   64   medium  3                 158 (32-bit feed)   30             188    31.6
   64   short   1                 27 (32-bit feed)    10             37     30.3
   ===  ======  ================  ==================  =============  =====  ==============

The loader consumes a full long codeword in 16,200 / 12 = 1,350 cycles, a
medium one in 495 and a short one in 94. The slowest information phase is the
short code at W = 16, 56 bits in 4 cycles or 14 bits per cycle, still above
12. Shortening zeros are never clocked, so a shortened codeword costs only the
column blocks that hold information. The smallest codeword, a short one
shortened to 8 information bits, takes 1 + 10 cycles for 288 bits. W = 64
adds cells but almost no rate, because the feed and the store limit every
phase to 32 bits per cycle.

The output rate is one 12-bit cell per cycle, 12 x 115 MHz = 1,380 Mb/s. The
clock period is 8.695 ns, just under 1/115 MHz, so that 12 bits per period
give 1,380.1 Mb/s against the goal of 1,380. One idle cycle in about 13,000
therefore fails the goal. Both address generators deliver the next data
position in every cycle, whatever the run of pilots or excluded columns,
because a single lost cycle per minislot already costs about 4%. The
interleaver reads the entries of two minislots per map read and keeps up to
16 words of them queued. In release 1.1 it read every word of a symbol's
grants. A read whose minislots hold no cell in the symbol took a cycle but
added no cell, so a run of n such reads left about n - N idle cycles, where N
is the run that the cells queued in front of it cover. N is at least 11r - 6
reads when each read in front holds r cells (testbench band run). The
geometry allows at most 128 reads per symbol (M = 256, K = 4). The queue is
full behind 21 reads of one cell each (r = 1, N = 6), which leaves a run of at
most 106 reads before the last read with a cell, so the longest idle run was
106 - 6 = 100 cycles per symbol, as the band run measured on release 1.1.
From release 1.2 the walk passes over minislots without cells (section 2.4),
and only reads of pilot-only minislots in a pilot symbol of their pattern keep
this cost.

At 25 kHz and 50 kHz subcarrier spacing the useful symbol period is 40 us and
20 us, 4,600 and 2,300 clk_core cycles, so 100 idle cycles are 2.2% and 4.3%
of it. A minislot without cells costs at most one walk cycle and gives up
eight cell cycles, so a symbol with idle cycles still ends within the 2,048
cycles of a fully loaded one (8 x 256), 89% of the shorter period, and no cell
misses its symbol. The idle cycles only break the one cell per cycle inside a
symbol of the interface specification (section 4.3), and the integration
notes give the rule under which they cannot occur.

The pilot patterns and exclusion-band rules of the DOCSIS 3.1 Physical Layer
Specification (CableLabs) could not be read here, so the design assumes none
of them. It accepts every pilot pattern and exclusion mask that a profile
entry can hold and sends every cell in order.

2.4 Minislot walk with a cell map
---------------------------------

From release 1.2 the interleaver walks only the minislots that hold data
cells. A granted minislot holds a cell in some symbol of its frame exactly
when its data cell count D is not 0 (interface specification, section 4.1). A
minislot with D = 0 holds no cell in any symbol, and the map walk passes over
any run of them in no cycle, wherever the run lies in the symbol and across
the symbol boundary.

The loader reads the entry of every granted minislot of a frame, grant by
grant and ascending, while it loads the frame, and it computes D for each.
Grants are ascending and never overlap, but they may leave gaps and the first
may start above minislot 0 (interface specification, section 2.2). The loader
writes one bit per granted minislot at the minislot's own position in a cell
map of 256 bits that belongs to the frame's grant list. The bit is 1 where a
read of the walk starts: at a minislot with D > 0, except at an odd minislot
whose even neighbour lies in the same grant and has D > 0, because the read of
the neighbour covers the whole MAP word. With three grant lists there are
three maps. Each map also keeps one bit per grant of the list, set when the
grant holds a set bit of the map, and the number and the bits of its first
group of 16 minislots with a set bit (below). The loader numbers the grants
from the grant ends among the items it passes, from 0 after each frame's close
marker, and it takes an odd minislot as covered by its neighbour when the
previous item read the even minislot in the same grant, that is, when the
previous item was a read and not a grant end. Both are cleared by the core
domain reset, MBIST's hold included. When the loader opens a list for a new
frame, it clears that list's map bits, grant bits and first group in the same
cycle, so that gaps and the minislots above the frame's last grant read 0. The
complete flag loads on the clock edge that writes the bit of the frame's last
granted minislot, once the loader's read of that minislot has passed its entry
stage, or on the edge of the close marker of a frame cut short. It is cleared
when the interleaver releases the list and by the core domain reset.

While the map of the frame being walked is complete, the walker reads it in 16
groups of 16 minislots. A 16-bit register holds the bits not yet read of one
group, the group of the next read, and a 4-bit register its number. Each read
takes the lowest of these bits as its minislot m. The read covers m and, when
m is even and m + 1 lies in the same grant, m + 1 as well, whose bit is then
0. When no bit of the group is left after the read, the next group with a set
bit is loaded in the same cycle, and after the last set bit of the map the
first such group, for the next symbol. The read that takes the map's last set
bit therefore carries the symbol end, and the walk of the next symbol starts
in the following cycle. In map mode a read is issued only where a minislot
holds cells in some symbol, apart from the end markers below, and the end of a
symbol costs no walk cycle. The running minislot base, which adds D over the
minislots walked, is exact, because every minislot passed over has D = 0.

The grant that holds m gives the read's profile and lanes. A register holds
the grant of the previous read: grant 0 at the start of each symbol, and where
the walk changes mode the grant of the position. m lies in that grant when it
is at or below the grant's last minislot, and otherwise in the first later
grant that holds a set bit. Both candidates, with their lasts and profiles,
come from registers, and the comparison with m is made on the group number and
the group's bits before m is encoded. The map, the grant bits, the complete
flag, the grant fields and the grant count of the walker's list, the last also
for the word-by-word walk, are read from registers that load one cycle after
the list select, which changes on the edge after a frame's last read. The walk
of the next frame starts in the cycle after that edge and reads the map first
in the cycle after that. Every term of 256 bits is thus formed from registers
that do not change during a frame's map walk, and the walk loop holds no
decoder or priority logic of 256 bits.

A frame whose map is complete when its walk starts takes its first group from
the map's first-group registers in the start cycle, through a copy of the list
select that drives only those registers, so the frame boundary costs the one
walk cycle of release 1.1. Before its map is complete the walker reads every
word of the frame's grants as release 1.1 did, from the walk position, the
next minislot not yet read. That happens only while the frame still loads,
ahead of its symbol 0, because a frame is sent only once it is loaded, and its
map is complete by then. The walk then goes on in map mode: in two cycles
without a read the walker loads the position's group, masked below the
position, and, where no bit of it is left, the next group with a set bit, so
that the walk's reads wait only on registers. Where no set bit is left in the
symbol, the walker issues an end marker, a read without lanes that ends the
symbol. A frame whose map has no set bit is walked as one end marker per
symbol.

One case keeps a cost. A minislot whose every non-excluded column is a pilot
column of its pattern p has no cell in a symbol k with T_p[k] = 1, yet has
D > 0 when some other symbol of the frame is not a pilot symbol of p. The
walker still reads it in symbol k, since its D must enter the running base.
A read costs a walk cycle without a cell only when neither of its minislots
has a cell in the symbol, and a run of n such reads costs about n - N idle
cycles inside the symbol as in release 1.1 (section 2.3). At the start of a
symbol whose strobe comes while the previous symbol's cells still leave, the
same run delays the symbol's first cell behind the previous symbol's last.
Passing over these reads as well would need the frame base of every MAP word,
13 bits for 128 words in each of three lists (4,992 flops), which with its
write and read logic does not fit under the specification's ceiling of
64,000 cells. The integration notes give the rule that remains for runs of
such reads.

The map adds 3 x 256 flops without reset, with their write, hold and clear
logic, three registers of 16 grant bits and three first groups with their
flags, and the walker's group registers and lookup. The patched RTL
synthesizes to about 63,300 cells, about 7,800 more than release 1.1 (run
r17). The walker issues no MAP read for a minislot with D = 0, so the MAP
SRAMs' read slots left to the loader and the table port only grow, and its
peak of one read per cycle is that of release 1.1.

3 Memories
==========

All 14 SRAMs are the kit's macros, each behind a wrapper that ties A_DLY and
B_DLY to 1, ties the bit masks to all ones and brings out the BIST port. The
following table lists them with their LEF sizes.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 14 6 36 18 26

   * - Role
     - Count
     - Macro
     - Size (um)
     - Ports and clocks
   * - ING ingress FIFO
     - 1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - A write on clk_mac, B read on clk_core
   * - ACC coded store
     - 1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - A write, B read, both on clk_core
   * - MAP profile tables
     - 4
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - clk_core
   * - FB frame buffers
     - 8
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - clk_core

Together they cover 0.1507 + 0.0963 + 4 x 0.0495 + 8 x 0.1501 = 1.646 mm2.

The MAP SRAMs hold 4 x 256 x 32 = 32,768 bits. Seven profiles of 256
minislots with 16-bit entries take 28,672 bits, and the remaining 4,096 bits
are the general table (profile slot 7). MAP SRAM i holds profiles 2i and
2i+1. Each frame buffer is four banks of 512 words, four 16-bit cells per
word, 8,192 cells a frame. The loader writes whole 64-bit words, at about a
quarter of the energy of a masked write per cell.

The Liberty times read data only from a port's functional clock pin. Each
port's CLK and BIST_CLK are therefore driven from one net, and MBIST runs at
speed on clk_core. ING port A is the exception. Its CLK is clk_mac and its
BIST_CLK is clk_core, MBIST writes the ING through port A's BIST pins and
reads it through port B, and A_DOUT is left open because port A never reads.
The same write-on-A, read-on-B scheme is used for the ACC.

4 Clocks and modes
==================

The block has three clocks, each entering on its own port. Their periods in
each timing mode are given in the following table.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 14 14 14 30

   * - Clock
     - Entry
     - func
     - shift
     - mbist
     - Setup / hold uncertainty
   * - clk_core
     - east edge
     - 8.695 ns
     - 40 ns
     - 8.695 ns
     - 0.26 / 0.05 ns
   * - clk_mac
     - west edge
     - 10.0 ns
     - 40 ns
     - 10.0 ns
     - 0.30 / 0.05 ns
   * - test_tck
     - south edge
     - 40 ns
     - 40 ns
     - 40 ns
     - 0.30 / 0.05 ns

clk_mac and test_tck are asynchronous to clk_core in every mode. In shift mode
clk_core and clk_mac come from one tester clock and are timed as related.
Corners are the kit's slow (1.08 V, 125 C), typical and fast ones, with 5% OCV.
Setup is closed at the slow corner, hold at the slow and the fast one.

The three timing modes are:

* ``func``: test_mode = 0, test_scan_en = 0 and every SRAM on its functional
  port (the MBIST select held at 0).
* ``shift``: test_mode = 1 and test_scan_en = 1, both functional clocks at
  25 MHz. Capture is not a separate mode. The capture rule is given in the
  integration notes.
* ``mbist``: test_mode = 0, with the MBIST select that switches every SRAM to
  its BIST port held at 1 by case analysis.

Clock gates are instantiated in the RTL (sg13g2_slgcp_1 behind a wrapper) with
their test enable on test_scan_en.

5 Resets
========

Each reset pin is asserted asynchronously outside the block. Inside, each
domain's reset is applied on its own clock edges. A synchronizer clears two
capture flops asynchronously, and two more flops follow, so that even a 1 ns
pulse gives a domain reset of at least two cycles and every flop sees assertion
and release on a clock edge. Registers that drive SRAM inputs have no
asynchronous reset and clear the memory enable on a clock edge, so that a reset
can never break an SRAM's input hold. In test_mode the synchronizers pass the
pin through, so that scan controls every reset.

The two functional domains meet at the ingress FIFO and the return FIFO. A
reset of one domain reaches the other only as a flush request, which the other
domain takes on its own clock edges and acknowledges. The FIFO pointers on both
sides are cleared within that handshake, and each side holds its ports closed
until the acknowledge. The MAC port registers (mac_in_tready and mac_out) are
cleared by rst_mac_n itself, because the MAC is in reset with them. Their
reset comes from a clk_mac register that the pin clears and that is set on
the first clk_mac edge with the domain reset applied and the pin seen released
by the synchronizer, so they are released on a clock edge while the flush
request holds their inputs at 0, and that register's own release by the pin
always finds its input at 0. mac_in_tready and the FIFO read enable thus change only
on their own clock edges. The outcome of each reset alone is as follows.

* **rst_core_n alone.** The core datapath is reset. The grant in progress is
  aborted, both frames are discarded, the registers return to their reset
  values and the counters to 0. Both FIFOs are flushed on both sides.
  mac_in_tready falls on a clk_mac edge. A packet open on the MAC side stays
  open, and its rest is accepted and discarded through tlast once the flush is
  acknowledged. An answer that was being sent on mac_out is closed by the
  aborted trailer. The profile tables keep their contents.
* **rst_mac_n alone.** The MAC side is reset, and both FIFOs are flushed on
  both sides through the handshake into clk_core. In the core the burst in
  progress is cut. The framer keeps the burst words it has already taken and
  completes that grant with zero information bits in place of the rest. The
  frame being assembled is closed after it, and the dispatcher returns to its
  header state. An answer being generated is dropped and mac_out goes idle.
  The first word after rst_mac_n is a header.
* **test_trst_n.** The TAP is reset directly, as IEEE 1149.1 expects. Its
  recovery is timed against test_tck, so the first TCK edge after release
  already counts.

No port accepts a transfer while the logic behind it is in reset or a flush is
pending. While MBIST runs both functional domains are held exactly as in a
core reset.

6 Timing budgets
================

6.1 SRAM reads
--------------

The SRAM read sets the core's timing. The clock-to-DOUT figures below are read
from the cell_rise tables of the kit's slow-corner Liberty (1.08 V, 125 C), at
the index_1 point of 0.192 ns clock slew and the index_2 point of 0.0051 pF
load, one capture flop with a short wire. cell_rise is the larger of the two
tables in every macro.

.. list-table:: SRAM read times at the slow corner
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Macro and port
     - Table value
     - With 5% derate
     - At 0.35 ns slew, 0.010 pF
     - Margin left (derated)
   * - 2P_512x32 B_DOUT (ING)
     - 6.621 ns
     - 6.952 ns
     - 6.668 ns
     - 1.13 ns
   * - 1P_512x64 A_DOUT (FB)
     - 6.482 ns
     - 6.806 ns
     - 6.529 ns
     - 1.28 ns
   * - 2P_256x32 B_DOUT (ACC)
     - 5.331 ns
     - 5.597 ns
     - 5.389 ns
     - 2.49 ns
   * - 1P_256x32 A_DOUT (MAP)
     - 5.202 ns
     - 5.462 ns
     - 5.261 ns
     - 2.62 ns

The ING port B read is the slowest. Of the 8.695 ns period, 0.26 ns goes to
setup uncertainty and 0.35 ns to the capture flop's setup (sg13g2_sdfrbpq_1
gives 0.32 to 0.34 ns at sharp slews). With the 5% derate on the read,
8.695 - 0.26 - 0.35 - 6.952 = 1.13 ns remain for the wire to the capture flop
and the non-common part of the clock tree. At the slower slew and load in the
table the read becomes 7.00 ns derated and the margin 1.08 ns. The capture
register must therefore abut the SRAM's pins, with no gate before it. The SRAM
clock pins are balanced with the registers and get no deliberate early clock,
because the 0.6 ns skew target includes them. Hold into the SRAM inputs (0.85
to 1.4 ns at the slow corner) is repaired with buffers placed in the pin
channels.

6.2 Port budgets
----------------

The east ports carry 5.65 ns of input and output delay against the mean
arrival of clk_core at the block's registers, as the sign-off command times
port budgets, which leaves 8.695 - 5.65 = 3.045 ns, and 2.785 ns after the 0.26 ns
setup uncertainty. Each PHY output comes straight from a register within
100 um of its pin, and phy_sym_strobe is captured in a register at its pin.
phy_cell_ready drives only the output queue's read enable and the output
register's load, two gate levels, so that the cell output stops in the same
cycle as ready falls.

The west ports have 10 - 4.5 = 5.5 ns, 5.2 ns after the 0.30 ns uncertainty.
Every input and output of the MAC streams is registered at the west edge. The south test
ports have 40% of the test clock's period.

6.3 Strobe latency
------------------

The latency from phy_sym_strobe to the first cell of its symbol is fixed at
5 cycles. The interleaver computes the first read address of the next symbol
before its strobe arrives, so the path holds only the stages listed below,
counted from edge t at which the strobe is sampled high.

.. list-table:: Strobe to first cell
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Register loaded
     - Work in the cycle before
   * - t
     - strobe register at the pin
     - PHY drives phy_sym_strobe
   * - t+1
     - SRAM address, enable and bank registers
     - start decision, prepared address selected
   * - t+2
     - SRAM samples its inputs
     - register to SRAM pins
   * - t+3
     - read capture register at the SRAM
     - SRAM access, 6.5 ns
   * - t+4
     - frame, bank and lane select register
     - 4-of-8 bank and 1-of-4 lane select
   * - t+5
     - output register, phy_cell_valid = 1
     - output queue bypass

A strobe that arrives while the previous symbol's cells are still leaving is
queued, and its cells follow with no gap. The output queue must hold the cells
in flight behind the output register when ready falls, so it has at least
four entries.

6.4 Hold margin
---------------

Hold is signed off with at least 0.05 ns at the fast corner in every mode, so
that the block keeps a margin when the chip times it again flat, with its own
clock tree and input slews at the block's pins. The ECO stage repairs hold on
parasitics extracted before its own reroute, and the rerouted nets then read
differently at sign-off. In run r06 a repair to 0.05 ns gave +0.029 ns at
sign-off, a loss of 0.021 ns. The ECO therefore repairs every endpoint below
0.10 ns, which keeps the 0.05 ns after twice that loss.

Setup is signed off with at least 0.9 ns in func and mbist, a tenth of the
period kept for the chip's own OCV and clock tree. The ECO stage repairs setup
to 1.0 ns on the same parasitics before the hold repair, because a few long
nets read slower there than the routing stage estimated them. With the frozen
outline and the table-write fix, the dispatcher's paths to the MAP SRAM inputs
kept only 0.2 ns before that repair.

The functional ECO of release 1.2 may neither size nor move release cells,
so it keeps the margin another way. New loads more than 30 um from a release
driver get a buffer of their own beside that driver, so that release paths
keep their wire. Setup is repaired to 1.6 ns on placement estimates and to
1.2 ns on the router's extraction, the 0.9 ns above plus what legalization,
routing and sign-off's extraction took from the new logic in runs r15 and
r16. The walk loop itself must also be short: with a 256-bit priority
encoder in the loop, r16 kept +0.373 ns, and the walk in groups of 16
minislots of section 2.4 keeps +0.981 ns in run r17, as does release 1.3's
ECO in run r18, and release 1.4's keeps +1.003 ns in run r19.

7 Floorplan
===========

7.1 Outline
-----------

The die is a 3:2 rectangle, wide in the east-west direction, sized at RTL
freeze from the scan-inserted netlist's cell area and the macros at 53%
utilization. The planned cell area is 0.67 mm2 (an estimate for about 32,000
cells with scan, to be replaced by the synthesized figure). The core area is
then (0.67 + 1.646) / 0.53 = 4.37 mm2, and a 3:2 core measures
sqrt(4.37 x 1.5) = 2.56 mm by 1.71 mm. The macros take 38% of it.

The synthesized design is larger than planned. At ENC_WIDTH = 16 it holds
55,345 cells, 1.080 mm2 once every flop is counted at its scan twin's size
(run r01 and r03). The core is then (1.080 + 1.646) / 0.53 = 5.14 mm2, and
the floorplan script makes it 2,777.28 um by 1,852.20 um, rounded to the
site and the row height. The outline is fixed at RTL freeze; until then
these figures follow the RTL.

7.2 Placement
-------------

The first floorplan follows the data flow, as sketched below.

.. code-block:: text

    north: VDD and VSS taps on TopMetal2
   +-------------------------------------------------------------------+
   | ING           | ACC           |           | MAP 2 x 2             |
   | (R0)          | (R0)          |           | shared pin channels   |
   |                                                                   |
   W  MAC rx/tx   dispatcher   framer   encoder   loader   interleaver E
   |  (clk_mac)            (clk_core logic band)          output stage |
   |               +---------------------------------------------------+
   | TAP, MBIST    | FB pair   FB pair                                 |
   | controller    | FB pair   FB pair   (about 1,650 x 1,000 um)      |
   +-------------------------------------------------------------------+
    south: test ports on the west part

The macro groups and their placement are listed in the following table.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 18 40 42

   * - Group
     - Location
     - Reason
   * - ING
     - north row, west corner
     - next to the MAC pins and the clk_mac logic
   * - ACC
     - north row, beside the ING
     - above the encoder and the loader
   * - MAP (4)
     - north-east, two pairs facing shared channels
     - above the interleaver and the loader, which read them most
   * - FB (8)
     - south-east, four pairs in two columns
     - next to the output stage and the PHY pins

The north row is 685 + 703 + (2 x 417 + 40) = 2,262 um of macros against
2,560 um, leaving about 300 um for channels. Each FB pair is an SRAM mirrored
below and one upright above a pin channel of about 100 um that both share,
with halos of at most 10 um on the pin side. Two pairs stack in each column
with 3.78 um between them, which comes out of their channels, so a pair is
2 x 191.3 + 98.1 = 480.8 um tall and the column keeps release 1.0's height of
965.4 um. The kit's SRAMs draw NWell right up to their top edges, where the
two pairs face each other, so the gap holds NW.b1's 1.8 um between the NWells,
rounded up to one 3.78 um row. Metal2 and Metal4 end within 0.025 um of that
edge and need at most the 0.6 um wide-metal spacing. The other macros face
each other across 40 um or more, where the NWell (flush with the side edges
and 0.225 um past a pin edge) needs at most 2.25 um.
Two columns with an 80 um gap for the west pairs' buses
are 2 x 784.5 + 80 = 1,649 um wide. The channel holds both SRAMs' capture,
write and collar registers, their hold buffers and the frame select, so that
four 16-bit buses leave the FB block instead of eight 64-bit ones. Between the MAP block (about 300 um tall) and the FB block
about 400 um remain on the east side for the interleaver and the output stage.

Macros are flush with the core's edges, channels are at least 40 um wide,
every macro keeps R0 or MX so that Metal2 reaches its pins upright, and soft
blockages keep logic out of the channel mouths. The scripts find macros by
master and instance name.

7.3 Pins
--------

The pin sides are fixed by interface, as listed below. Every signal pin is
placed from a pin table that holds release 1.0's layer, size and centre for
each pin, so that macro or grid changes never move a pin under chip
integration. The table is generated once from release 1.0's LEF abstract, and
the views check holds every built LEF to it. The integration notes print it
(section 6).

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - Budget
   * - West
     - clk_mac, rst_mac_n, mac_in_*, mac_out_* (72 pins)
     - 4.5 ns in and out
   * - East
     - phy_cell_data[15:0], phy_cell_valid, phy_cell_ready,
       phy_sym_strobe, clk_core, rst_core_n (21 pins), just north of the
       FB block
     - 5.65 ns in and out
   * - South
     - test_* (23 pins), on the west part below the TAP
     - 40% of the period
   * - North
     - five VDD and five VSS taps only
     -

8 Clock structure
=================

clk_core enters on the east edge beside the PHY pins. Its trunk runs west along
the logic band on Metal5, with vertical branches on Metal4 into the pin
channels and the north row. Every clock net above the leaf buffers has a
non-default rule of twice the minimum width. The SRAM clock pins hang from the
register tree, with no separate macro tree. Insertion delay is at most 3.0 ns
and skew at most 0.6 ns at every corner, SRAM clock pins included. clk_mac and
test_tck have small trees near their pins.

Each clock port drives a single sg13g2_buf_16 entry buffer within a few
microns of its pin, and the clock's tree is built from that buffer's output.
A port then carries only one buffer input, so the block's timing models, which
treat the clock port as ideal, describe the port as the block times it. Driven
from the port, the clk_mac tree's root sat 0.58 mm from its pin, and that wire
alone made the models read 10 to 20 ps more or less slack than the block at
every MAC port (run r10). The clk_mac registers, the logic in front of them
and the MAC port buffers are kept in a placement region 200 um deep along the
west edge, from 50 um below the lowest MAC pin up to the ING, so that every
MAC stream input and output is registered at the west edge.

9 Power grid, IR and EM
=======================

9.1 Grid
--------

The block's only supply pins are five VDD and five VSS taps on TopMetal2 at the
north edge, alternating VDD and VSS, where the chip's TopMetal2 straps cross
the edge. The PHY's analog supplies own the top metals to the south, so no
supply enters there. No supply bus runs along the edge, because a second
rail's bus on the same layer would have to cross the first rail's taps.
Instead each tap lands through a TopVia2 array on its own rail's TopMetal1
straps, which run north to south over the whole die. Horizontal TopMetal2
straps further in tie each rail's TopMetal1 straps into a mesh. VSS takes the
lower strap of each pair, so its top strap would end 125 um short of the taps.
Two more VSS straps, one midway between the top VSS and VDD straps and one
midway between the top VDD strap and the taps, tie the VSS straps together
there. Without them, a VSS tap over standard cells feeds
its strap alone over that length, and the Metal1 rails to the next VSS strap
45 um away share its current (a Metal1 cell pin read 104.4% of its EM share
in run r10). Metal1 rails
follow the rows and reach TopMetal1 through stacked vias. Over every SRAM,
Metal5 straps cross the macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!)
and rise to TopMetal1.

9.2 Power estimate
------------------

The peak power was first estimated at 60 to 100 mW. The activity-based
figure from the sustained bench run, with the peak window and the power of
each group, is given in cwmb Power, IR Drop and Electromigration, section 2.
The SRAM part below is derived from the typical Liberty's access energies, so
it is an estimate. The sign-off power run gives the SRAMs less, about 8 mW,
because the estimate counts every access at its full energy.

.. list-table:: SRAM power at the peak workload (typical corner, estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Access
     - Energy
     - Rate
     - Power
   * - FB read, one per cell
     - 68.9 pJ
     - 115 M/s
     - 7.9 mW
   * - FB write, one per four cells
     - 80.0 pJ
     - 28.8 M/s
     - 2.3 mW
   * - ING write and read, 10.7 information bits per cycle
     - 42.3 + 36.0 pJ
     - 38.3 M/s each
     - 3.0 mW
   * - ACC write and read, 12 coded bits per cycle
     - 33.4 + 26.0 pJ
     - 43.1 M/s each
     - 2.6 mW
   * - MAP reads, about one per four cycles (upper estimate)
     - 26.0 pJ
     - 28.8 M/s
     - 0.8 mW

The sum, about 17 mW, stays inside the 25 mW that the plan allows the SRAMs.

9.3 IR drop
-----------

The static IR limit is 2% of 1.2 V, 24 mV per rail, at 1.25 times the peak
power. Because the drop scales with the current, this is 24 / 1.25 = 19.2 mV,
1.6% at the measured peak, which is the bar that sign-off applies.

At 1.25 x 100 mW each rail carries 125 mW / 1.2 V = 104 mA. The current is
drawn along the whole height and fed from the north only, so the drop along the
TopMetal1 straps is I x R / 2 with R = 0.021 ohm/sq x length / total strap
width. The following table gives that drop for the kit's default straps and for
the planned coverage.

.. list-table:: TopMetal1 drop, 104 mA over 1,710 um fed from one end
   :header-rows: 1
   :widths: 34 22 22 22

   * - Straps per rail
     - Total width
     - Resistance
     - Drop
   * - 2.2 um at 75.6 um pitch (2.9%)
     - 74.5 um
     - 0.482 ohm
     - 25.1 mV
   * - 6% of the area
     - 153.6 um
     - 0.234 ohm
     - 12.2 mV

The kit's default straps alone would use up the whole budget. At 6% per rail
TopMetal1 takes about half of it, and the rest is left to the TopMetal2 mesh,
the via stacks and the Metal1 rails. The worst drop is expected in the
south-east, at the far end of the longest strap run, so the coverage is raised
there. These figures rest on the power estimate, so they are estimates until
the sign-off IR run at the measured peak.

9.4 Electromigration
--------------------

The EM limit is 60% of the technology LEF's DC current density at 1.25 times
the peak. Sign-off writes the current of every grid segment, and the project's
own script compares it with the limit. Current converges at the taps, their
TopVia2 arrays, the north ends of the TopMetal1 straps and the Via4 arrays on
the SRAM supply pins. The per-tap current is 104 mA / 5 = 20.8 mA. The
following table gives the smallest tap and via array that carry it.

.. list-table:: EM at one tap, 20.8 mA (estimate)
   :header-rows: 1
   :widths: 24 26 26 24

   * - Layer
     - LEF DC limit
     - 60% of it
     - Smallest size
   * - TopMetal2 tap
     - 16 mA/um
     - 9.6 mA/um
     - 2.2 um wide
   * - TopMetal1 strap ends
     - 15 mA/um
     - 9.0 mA/um
     - 2.3 um of strap width
   * - TopVia2 array
     - 10 mA a cut
     - 6.0 mA a cut
     - 4 cuts

The LEF format defines a cut layer's DC current density per square micron of
cut, but the kit's figures are per-via values: 0.4 for a 0.19 um cut of Via1
to Via4, the current that a minimum-width Metal2 to Metal5 wire carries, and
10 for a 0.9 um TopVia2 cut. The SG13G2 Process Specification, section 2.15
(Maximum Current Densities), states the unit. It rates Via1 to Via4 at
0.4 mA, TopVia1 at 1.4 mA and TopVia2 at 10 mA per via, Metal1 at 0.36 mA
for widths of 0.16 to 0.36 um and Metal2 to Metal5 at 0.6 mA for widths of
0.2 to 0.3 um, all for 11 years at 105 C. The via ratings are the LEF's
figures read per via, and the design reads them so. The EM script holds
these via ratings and stops when the LEF's differ. For narrow Metal1 to
Metal5 wires the LEF's 1 and 2 mA/um give at most the rated current, so the
LEF is the stricter limit there. The requirements' 60% derating covers the
step from these ratings to 125 C junction over a 15-year life. The taps are
planned at least 10 um wide with TopVia2 arrays of at least 16 cuts.

10 Test
=======

Full scan has eight chains, each within 10% of the mean length, stitched by
location after global placement, with lock-up latches where a chain changes
clock. No chain ends on a synchronizer's first stage. The TAP's own registers
stay off the chains, because the TAP controls the test. The scan ports stand in
the RTL with test_scan_out tied low until the chains are stitched.

MBIST runs March C- on all 14 SRAMs at speed on clk_core, whole words of all
zeros and all ones, started and read through the TAP. The ING and the ACC are
written through port A's BIST pins and read through port B's. It must pass in
simulation on the final netlist.

11 Verification
===============

The reference model and this specification come before the RTL. The
self-checking testbench is written from the specification. The sustained run
(test=workload) sends back-to-back long-codeword grants at 12 bits per cell
with both frame buffers busy and the MAC stream full. Its PHY model strobes
each symbol one symbol's cell count after the previous one, and it reports the
coded bits accepted at the PHY port over whole frames after the first fill,
divided by their time at the bench's clock period, as the throughput figure.
The same run gives the switching activity from which the peak window for
power, IR and EM is taken. Other runs cover random grants and profiles, short
grants, exclusion bands with the densest pilots, long runs of minislots
without cells behind sparse ones, table writes and read-back, PHY stalls, each
reset alone in mid-traffic with an access in the first cycle after it, MBIST,
the TAP and malformed input.
