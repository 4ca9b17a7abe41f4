.. ------------------------------------------------------------------
.. interface.rst  Ports, packets, tables and timing of cwmb
.. ------------------------------------------------------------------

=======================================
Roskilde-CWMB interface specification
=======================================

1 Ports
=======

The block ``cwmb`` has three clock domains. Every port, its direction and its
clock are listed in the following table. Inputs are sampled and outputs change
on the rising edge of their clock unless stated.

.. table:: Ports

   ==============  ===  =====  ========  =============================================
   Port            Dir  Width  Clock     Function
   ==============  ===  =====  ========  =============================================
   clk_mac         in   1                MAC clock, 100 MHz
   rst_mac_n       in   1      async     MAC domain reset, active low
   mac_in_tdata    in   32     clk_mac   ingress stream data
   mac_in_tvalid   in   1      clk_mac   ingress valid
   mac_in_tlast    in   1      clk_mac   last word of a packet
   mac_in_tready   out  1      clk_mac   ingress ready, a register output
   mac_out_tdata   out  32     clk_mac   answer stream data, registered
   mac_out_tvalid  out  1      clk_mac   answer valid, registered
   mac_out_tlast   out  1      clk_mac   last word of an answer, registered
   mac_out_tready  in   1      clk_mac   answer ready
   clk_core        in   1                core clock, 115 MHz
   rst_core_n      in   1      async     core domain reset, active low
   phy_cell_data   out  16     clk_core  cell word
   phy_cell_valid  out  1      clk_core  cell valid
   phy_cell_ready  in   1      clk_core  PHY ready
   phy_sym_strobe  in   1      clk_core  one-cycle pulse per symbol
   test_tck        in   1                TAP clock
   test_tms        in   1      test_tck  TAP mode select
   test_tdi        in   1      test_tck  TAP data in
   test_tdo        out  1      test_tck  TAP data out, changes on the falling edge
   test_trst_n     in   1      async     TAP reset, active low
   test_mode       in   1      static    1 in scan test
   test_scan_en    in   1      scan      scan shift enable
   test_scan_in    in   8      scan      scan chain inputs
   test_scan_out   out  8      scan      scan chain outputs
   ==============  ===  =====  ========  =============================================

In functional operation test_mode and test_scan_en are 0. A transfer on either
stream or on the PHY port happens on a clock edge at which valid and ready are
both 1. Every bit stream in the block is least significant bit first. Bit 0 of
a 32-bit word is the first bit, and a cell's first coded bit is its bit 0.

2 Ingress packets
=================

2.1 Header
----------

Every packet on mac_in starts with a header word, and tlast marks its last
word. The header fields are given below.

.. table:: Header word

   =======  ======================================================
   Bits     Field
   =======  ======================================================
   [31:28]  type
   [27:24]  reserved, ignored
   [23:16]  tag, returned in the answer to a read request
   [15:0]   length, the number of words after the header
   =======  ======================================================

The following table lists the packet types and the lengths they accept.

.. table:: Packet types

   ====  ============  =====================================================
   Type  Name          Length
   ====  ============  =====================================================
   1     GRANT         1 to 65,535 (descriptor and burst words)
   2     TABLE_WRITE   2 to 1,025 (address word and 1 to 1,024 data words)
   3     READ_REQUEST  exactly 1
   ====  ============  =====================================================

Every other type is invalid.

2.2 Grant
---------

The first word after the header is the grant descriptor, whose fields are
listed below. The remaining words are the burst, the grant's information bits,
least significant bit of the first burst word first.

.. table:: Grant descriptor

   =======  =============================================================
   Bits     Field
   =======  =============================================================
   [7:0]    start minislot S
   [15:8]   count - 1 (count 1 to 256)
   [18:16]  profile P (0 to 6)
   [23:19]  reserved
   [24]     frame end, the last grant of its frame
   [31:25]  reserved
   =======  =============================================================

A grant is valid when P is not 7, S + count <= M (the frame's minislots) and
S is at or above the next free minislot of the frame being assembled, which is
0 for a new frame and S + count of the previous valid grant otherwise. Grants
of a frame are thus ascending and never overlap. An invalid grant is discarded
with all its burst words, bad_grant counts one, and its frame-end bit is
ignored.

A frame is closed by a valid grant with frame end set or by its 16th valid
grant. The geometry (K and M) that a frame uses is the one in force when its
first grant is accepted.

The framer takes the first I bits of the burst, where I is the information
bits of the grant's codeword plan (section 5). Missing burst words read as
zero, and surplus words are discarded.

2.3 Table write
---------------

The first word after the header gives the start address A in bits [11:0].
Bits [31:12] are ignored. The data words are written to A, A+1, A+2 and on.
The address is not wrapped: a word whose address passes 0xFFF is unmapped, so
it is dropped and counted as a table error. Each word is written or dropped
on its own, as section 3 gives.
Every write of a table-write packet is done before the dispatcher takes the
next packet, so a later grant or read request sees the written data.

2.4 Read request and answer
---------------------------

The single word after the header gives the start address A in bits [11:0] and
count - 1 in bits [23:16] (count 1 to 256). Bits [15:12] and [31:24] are
ignored. The answer on mac_out is a header, count data words read from A, A+1
and on, and a trailer. A word whose address passes 0xFFF reads as 0. Its
words are listed below.

.. table:: Answer words

   ========  ==========================================================
   Word      Content
   ========  ==========================================================
   header    [31:28] = 4, [27:24] = 0, [23:16] = tag, [15:0] = count + 1
   data      one table word each
   trailer   [31] = aborted, [30:16] = 0, [15:0] = data words sent
   ========  ==========================================================

mac_out_tlast is 1 on the trailer only. In a complete answer aborted is 0 and
the count field equals count. Answers leave in request order. The dispatcher
takes no packet behind a read request until every word of its answer is
queued, so an answer reads the tables and counters as the packets ahead of it
left them, and none behind it. While the MAC holds mac_out_tready low and the
return queue is full, the answer waits, and so do the packets behind it.

An answer is cut when a core reset or MBIST starts while any of its words is
still to be sent. The word on mac_out stays until it is accepted. A trailer
with aborted = 1 and the number of data words accepted so far then follows,
with tlast. An answer none of whose words has reached mac_out is flushed and
not sent. When rst_mac_n cuts an answer, mac_out goes idle (tvalid 0) with no
trailer.

2.5 Malformed input
-------------------

The MAC receive logic writes only well-formed packets into the ingress FIFO.
Its outcome for every malformed case is given in the following table. A
receive note is an internal word that the dispatcher counts and then drops.

.. list-table:: Malformed ingress packets
   :header-rows: 1
   :widths: 40 45 15

   * - Case
     - Outcome
     - Counter
   * - Invalid type, or length outside the type's range
     - The packet is discarded through tlast.
     - bad header
   * - tlast before length words (a header with tlast included)
     - The missing words are written as zero once the words in front are
       written, from the third clk_mac edge after tlast at the earliest, with
       mac_in_tready low for at least one cycle per missing word. Words of
       the next packet may transfer before that. The packet is then executed.
     - short + long
   * - length words received and tlast not yet seen
     - The packet is executed, and further words are discarded through tlast.
     - short + long

Note that a padded packet is executed as padded. A table write cut before its
address word writes zeros from address 0, word by word under the rules of
section 3, and a grant cut short sends zero information bits.

3 Table space
=============

3.1 Address map
---------------

Tables and registers are 32-bit words at 12-bit addresses, as listed below.

.. list-table:: Table address map
   :header-rows: 1
   :widths: 22 50 10 18

   * - Address
     - Content
     - Access
     - Reset value
   * - 0x000 + 128P + m/2
     - profile P (0 to 6) entries of minislots m, even m in [15:0], odd m in
       [31:16]
     - R/W
     - kept
   * - 0x380 to 0x3FF
     - general table (profile slot 7), not used by the datapath
     - R/W
     - kept
   * - 0x400
     - geometry: [5:0] K symbols per frame (1 to 32), [15:8] M - 1
       (M 1 to 256)
     - R/W
     - K = 8, M = 128
   * - 0x410 + 2p
     - pilot pattern p (0 to 7) column mask S_p in [7:0]
     - R/W
     - 0
   * - 0x411 + 2p
     - pilot pattern p symbol mask T_p in [31:0]
     - R/W
     - 0
   * - 0x420
     - [15:0] bad-header notes, [31:16] short and long notes
     - R
     - 0
   * - 0x421
     - [15:0] bad grants, [31:16] table write errors
     - R
     - 0
   * - 0x422
     - [15:0] frame underruns, [31:16] strobe overruns
     - R
     - 0
   * - every other address
     - unmapped
     - none
     -

Unused bits read as 0. Counters are 16 bits, wrap, and are cleared by the core
reset only. A read returns the counter before any increment in the same cycle.
The profile tables and the general table keep their contents across rst_core_n
and rst_mac_n, but not across MBIST.

3.2 Profile entry
-----------------

Each minislot of a profile has a 16-bit entry, whose fields are listed below.

.. table:: Profile entry

   ======  =====================================================================
   Bits    Field
   ======  =====================================================================
   [3:0]   loading L, bits per cell: 0 = no data in this minislot, 1 to 12 as
           given, 13 to 15 act as 0
   [6:4]   pilot pattern index p
   [7]     reserved
   [15:8]  exclusion mask E, bit c = 1 excludes column c
   ======  =====================================================================

3.3 Writes that are dropped
---------------------------

A write is dropped, and the table write error counter counts one, in each of
the following cases:

* The address is unmapped or read-only (0x420 to 0x422).
* The address holds an entry of profile P while P is in use. P is in use from
  the dispatcher's acceptance of a grant naming P until the interleaver
  releases the frame holding that grant, or until a flush discards the grant.
  The interleaver releases the frame when it issues the last read of symbol
  K-1, at most eight cells before that symbol's last cell leaves (section
  6.2). A write that reaches the table port before that read is dropped, so
  a write sent while symbol K-1 is being sent may be taken or dropped.
* A geometry write gives K = 0, K > 32 or M x K > 1,024.
* A geometry or pilot-pattern write arrives while any grant is in use.

The general table is never in use. Reads are never refused, and a read of an
unmapped address returns 0.

4 Frames and cells
==================

4.1 Geometry and positions
--------------------------

A frame has K symbols and M minislots of eight subcarriers. Minislot m holds
subcarriers 8m to 8m+7, called columns c = 0 to 7. Position (c, k) of a
minislot whose entry is (L, p, E) is:

* a pilot when S_p[c] and T_p[k] are both 1,
* excluded when E[c] is 1,
* a data position otherwise, for k < K.

A minislot with L = 0 has no data positions. Otherwise column c holds d_c data
positions:

.. code-block:: text

   d_c = 0                            if E[c] = 1
   d_c = K - popcount(T_p[K-1:0])     if E[c] = 0 and S_p[c] = 1
   d_c = K                            otherwise

   D   = d_0 + d_1 + ... + d_7        data cells of the minislot
   C   = sum over the grant's minislots of D x L     capacity in bits

4.2 Loading order
-----------------

The frame's cells are numbered n = 0, 1, 2 and on over its grants in order,
each grant's minislots ascending, and inside a minislot over its columns in
the order 0, 4, 2, 6, 1, 5, 3, 7 (frequency interleaving), and in each column
over its data positions by ascending k (time interleaving). The column order
is the 3-bit bit reversal, rev(c). The interleaving follows the intent of the
DOCSIS 3.1 Physical Layer Specification (CableLabs), section 7.4.5 (Time and
Frequency Interleaving and De-interleaving), whose interleaving equations could
not be read here, so this order is the block's own. Cell n holds the next L coded bits of its
grant's stream in bits [L-1:0], first bit in bit 0.

The cell number of data position (c, k) in minislot m is:

.. code-block:: text

   n(m, c, k) = G(m) + B(m, c) + r(m, c, k)

   G(m)       = sum of D over the frame's granted minislots before m
   B(m, c)    = sum of d_c' over the columns c' with rev(c') < rev(c)
   r(m, c, k) = k                                 if S_p[c] = 0
              = k - popcount(T_p[k-1:0])          if S_p[c] = 1

4.3 Read order
--------------

The PHY receives the frame symbol by symbol. For each k = 0 to K-1 the block
sends, over the frame's grants in order, their minislots ascending and the
columns c = 0 to 7 ascending, the cell n(m, c, k) of every data position
(c, k), one per cycle. Pilots, excluded positions, minislots with L = 0 and
minislots that are not granted in the frame produce no cells. The interleaver
reads the frame's grant list, which the loader writes, so minislots that no
grant of the frame names are never read.

While phy_cell_ready is high the cells of a symbol leave one per cycle. From
release 1.2 the one exception is a run of reads whose minislots hold cells in
other symbols of the frame but none in this one, because every non-excluded
column is a pilot column of the minislot's pattern and the symbol is a pilot
symbol of it. phy_cell_valid then falls between two cells of the symbol while
the interleaver walks the run, for about one cycle per read of the run less
the cells queued in front of it (integration notes, section 5.2). Release 1.1
did the same for every run of reads without a cell in the symbol, under the
band rule of the integration notes (section 5.1), with at most 100 such cycles
in one symbol. The cells and their order are unchanged.

4.4 Cell format
---------------

Each cell leaves on phy_cell_data as the 16-bit word listed below.

.. table:: PHY cell word

   =======  ======================================================
   Bits     Field
   =======  ======================================================
   [15:12]  loading L of the cell's minislot (1 to 12)
   [11:0]   coded bits in [L-1:0], bits L to 11 zero
   =======  ======================================================

Cell n of frame f is stored in frame buffer word w = n / 4, lane n mod 4
(lane 0 in bits [15:0]), bank w mod 4, at SRAM address w / 4. This is internal
and only fixes the capacity of 8,192 cells a frame.

5 Codeword plan and encoding
============================

5.1 Codes
---------

The block uses the three upstream LDPC codes of the DOCSIS 3.1 Physical Layer
Specification (CableLabs), section 7.4.3 (Forward Error Correction), with the
sizes listed below.

.. table:: Upstream codes

   ======  =====  =====  =====  ==================  ==========================
   Code    n      k      Z      Info column blocks  Parity
   ======  =====  =====  =====  ==================  ==========================
   long    16200  14400  360    40                  1800 bits, 5 blocks of Z
   medium  5940   5040   180    28                  900 bits, 5 blocks of Z
   short   1120   840    56     15                  280 bits, 5 blocks of Z
   ======  =====  =====  =====  ==================  ==========================

The base matrices of these codes and the shortening thresholds in that section
could not be read here. The block implements the stand-in rules of sections
5.2 and 5.3 instead. They keep the sizes, the lifting factors, the systematic
form and the staircase parity, so the datapath and its timing are those of the
real codes. Only the matrix contents and the thresholds differ.

5.2 Plan of a grant
-------------------

A grant of capacity C bits is split as follows, with R = C at the start:

1. While R >= 16,200, one full long codeword is planned and R -= 16,200.
2. Then, if R > 5,940, one long codeword shortened to k' = R - 1,800
   information bits.
3. Else, if R > 1,120, one medium codeword with k' = R - 900.
4. Else, if R >= 288, one short codeword with k' = R - 280.
5. Else R padding bits of zero.

These thresholds are the block's own, in place of the shortening rules of
section 7.4.3 of the DOCSIS 3.1 Physical Layer Specification.

The grant's information bits I are the sum of k'. Each codeword goes onto the
stream as its k' information bits (the grant's burst bits in order) followed by
parity blocks p_0 to p_4, Z bits each, bit 0 first. The padding, if any,
follows the last codeword. The grant's coded stream holds exactly C bits, and
the cells of a frame's grants follow each other with no gap. Inside the block
each grant's stream starts on a 32-bit word of the coded-bit store, and the
loader skips the filler bits after a grant's last cell, so the filler never
reaches a cell.

5.3 Stand-in parity
-------------------

The parity check matrix is H = [H_info | H_par] with five row blocks of Z
rows. Information block (i, j), for row block i = 0 to 4 and column block
j = 0 to nci-1, is present when (i + j) mod 5 < 3, with the shift:

.. code-block:: text

   s(i, j) = (37 i j + 11 j + 5 i) mod Z

Information bit b = j Z + c (offset c in column block j) adds into row
(c - s(i, j)) mod Z of every present row block i. Positions b >= k' are the
shortened ones and are zero. With a_i the Z-bit sum of row block i, the parity
blocks are:

.. code-block:: text

   p_0 = a_0
   p_i = a_i XOR p_(i-1)      for i = 1 to 4

6 PHY port
==========

6.1 Cells and stall
-------------------

A cell transfers on a clk_core edge at which phy_cell_valid and phy_cell_ready
are both 1. While ready is 0, valid and data hold, so the cell output stops in
the same cycle as ready falls. Valid never depends on ready.

6.2 Symbol strobe
-----------------

phy_sym_strobe is a one-cycle pulse per symbol. When it is sampled high at
edge t, the first cell of that symbol is presented with phy_cell_valid = 1
after edge t+5 (fixed latency 5), provided the previous symbol's cells have
all left and ready was high. If the previous symbol's cells are still leaving,
the new symbol's first cell follows its last cell with no idle cycle while
ready is high. From release 1.2 both hold unless the new symbol opens with a
run of reads of the kind that section 4.3 excepts. The interleaver walks such
a run only after the previous symbol's reads, so when the strobe comes soon
after the previous symbol, the run delays the first cell by up to about one
cycle per read.

The block holds the symbol being sent and at most one pending strobe. The
pending strobe's symbol starts when the interleaver issues the last read of
the symbol being sent, while at most eight cells are still ahead of that
symbol's last cell. A strobe sampled at edge t while one is already pending
becomes the new pending strobe when that read is issued at edge t+1 or
earlier. Otherwise it is dropped, and the strobe overrun counter counts one.
The read is issued at least 5 cycles before the last cell leaves, and exactly
5 while phy_cell_ready stays high, so a strobe sampled 6 or fewer cycles
before the last cell leaves is always kept.

6.3 Frame sequence
------------------

A frame becomes ready when its last grant has been loaded. Loading waits for
the previous frame to be ready and for the release of the frame buffer that
the frame fills, which the frame two before it holds until the interleaver
issues the last read of its symbol K-1 (section 6.2). The frame is ready at
most 1 x cells + 2 x granted minislots + 300 clk_core cycles after the latest
of these two events and the last word of its last grant on mac_in, plus one
cycle for each MAP read of the interleaver in that time. Here cells is the
number of data cells of the frame, the sum of D over its granted minislots
(section 4.1), and granted minislots is the sum of the counts of its grants.

The interleaver's MAP reads take priority over the loader's and the framer's
(section 9). They include its reads of the frame itself, whose grants the
interleaver starts to walk while the frame still loads, as soon as the loader
has taken the frame's last grant. The bound assumes that mac_in carries
nothing but the frame's own valid grants between the previous frame's last
grant and this frame's last grant, and that no grant of either frame carries
more burst words than its information bits fill (section 2.2). Other packets
and surplus words add the time that the block takes to pass them.

The figures follow from the loading path. The framer and then the loader read
the entry of every granted minislot once, and where the grants' profiles share
a MAP SRAM these reads follow one another. The loader takes one cycle for each
cell. Each grant after the first adds at most 16 cycles for its plan and for
the filler bits at its end, and the mac_in crossing, the first grant's plan
and the loader's pipeline add at most 48, so a frame of 16 grants needs at
most 288 of the 300 cycles. The loading path is the same in every release, so
the figures hold for each. From release 1.2 the interleaver passes over
minislots without cells in a frame that has been loaded (specification,
section 2.4), so it makes fewer of these reads.

When a strobe's symbol is due to start, the block acts as follows:

* If a frame is draining, its next symbol is sent.
* Otherwise, if a frame is ready, its symbol 0 is sent and it starts draining.
* Otherwise nothing is sent for that strobe, and the frame underrun counter
  counts one.

After symbol K-1 the frame is released, and its profiles stop being in use. A
symbol may hold no cells, for instance when every granted column is a pilot in
that symbol. It is still sent, as an empty symbol.

Internally the interleaver releases a frame buffer as soon as it has issued
the last read of symbol K-1, and the loader may then write the next frame into
it. The swap between frames is seen at the port only as the absence of any
gap.

7 Resets
========

Each reset pin may be asserted at any time, for any length down to 1 ns.
Inside, the domain reset lasts at least two cycles of its clock and is applied
and released on clock edges. The outcome of each reset alone is given in the
following table.

.. list-table:: Outcome of each reset alone
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - rst_core_n
     - rst_mac_n
   * - mac_in_tready
     - falls on a clk_mac edge, at most 8 clk_mac edges after the pin falls,
       and stays 0 until the flush is acknowledged
     - falls with the pin, and stays 0 until the flush is acknowledged
   * - packet open on mac_in
     - stays open, its rest is accepted and discarded through tlast
     - closed, the first word after the reset is a header
   * - ingress and return FIFOs
     - flushed on both sides
     - flushed on both sides
   * - grant in progress
     - aborted
     - burst cut, the burst words already taken from the ingress FIFO are
       kept and the rest of the grant's information bits are zero
   * - frame being assembled
     - discarded
     - closed after the cut grant, if it has any grant
   * - frames loaded or draining
     - discarded, phy_cell_valid falls on a clk_core edge, at most 3 edges
       after the pin falls
     - kept and sent
   * - answer on mac_out
     - word held until accepted, then aborted trailer
     - dropped, mac_out_tvalid falls with the pin, no trailer
   * - geometry, pilot patterns, counters
     - reset values
     - kept
   * - profile and general tables
     - kept
     - kept

Words still in the ingress FIFO when either reset comes are flushed with it.
A grant whose descriptor had not yet left the FIFO is therefore lost as a
whole, and after a MAC reset the open frame closes after the last grant that
the dispatcher had handed on.

A domain is in reset from the clock edge on which its synchronized reset is
applied, the second or third edge after the pin falls. No port accepts a
transfer while the logic behind it is in reset or a flush is pending. The MAC
ports see rst_mac_n at once, because the MAC is in reset with them, and they
are released on the clk_mac edge after the MAC domain's reset is applied, so
even a 1 ns pulse keeps them closed until the flush is acknowledged. A core
reset reaches clk_mac only through the flush handshake, so mac_in_tready never
changes between clk_mac edges, and words accepted before it falls belong to
the packet that the reset cuts and are discarded with it. After rst_mac_n or rst_core_n is released, mac_in_tready rises within
16 clk_mac cycles when the FIFO has room, and a transfer offered in the first
cycle after release simply waits for it. phy_sym_strobe is ignored at the
first four clk_core edges after rst_core_n is released and sampled from the
fifth. The first strobe after that finds no ready frame and counts an
underrun. A grant sent after a reset is accepted
normally and starts a new frame.

8 Test access
=============

8.1 TAP
-------

The TAP follows the IEEE 1149.1 state machine on test_tck, with a 4-bit
instruction register whose capture value is 0001. test_tdo changes on the
falling edge of test_tck and is 0 outside Shift-IR and Shift-DR. test_trst_n
resets the TAP asynchronously and sets test_tdo to 0 at once, also while
test_tck is stopped. Both test_trst_n and Test-Logic-Reset select IDCODE.
A new instruction takes effect on the falling edge of test_tck in Update-IR,
and MBIST_CTRL is updated on the falling edge in Update-DR, so test_tck may
stop low after either. The text of IEEE 1149.1 could not be read here, and
this update edge is the rule that the design implements. The instructions are
listed below. Every other code acts as BYPASS.

.. table:: TAP instructions

   ====  ============  =====  =========================================================
   Code  Name          DR     Function
   ====  ============  =====  =========================================================
   0x1   IDCODE        32     reads 0x0C3B_0001
   0x2   MBIST_CTRL    1      Update-DR with 1 starts MBIST
   0x3   MBIST_STATUS  17     reads the MBIST status
   0xF   BYPASS        1      one-bit bypass, captures 0
   ====  ============  =====  =========================================================

The MBIST status register is laid out as follows.

.. table:: MBIST_STATUS

   =======  =============================================================
   Bits     Field
   =======  =============================================================
   [0]      running
   [1]      done, kept until the next start or core reset
   [2]      fail, any SRAM failed
   [16:3]   per-SRAM fail: 0 ING, 1 ACC, 2 to 5 MAP0 to MAP3, 6 + 4f + b
            frame f bank b
   =======  =============================================================

The status crosses from clk_core to test_tck through synchronizers, so it may
lag the controller by a few test_tck cycles.

8.2 MBIST
---------

A start while MBIST runs is ignored. A start while rst_core_n is asserted is
lost. A start under traffic is accepted, and the test runs March C- (w0, up r0
w1, up r1 w0, down r0 w1, down r1 w0, r0) on all 14 SRAMs with whole words of
all zeros and all ones, at speed on clk_core.

The start takes effect on the falling edge of test_tck in Update-DR. The hold
begins at the third clk_core edge after it, and the core domain enters reset
at the fifth, where phy_cell_valid falls. mac_in_tready falls at the
third clk_mac edge after that, 6.3 to 8.5 clk_core cycles after the falling
test_tck edge. The hold lasts 5,149 clk_core cycles. The March elements take
5,125 of them (two elements of 512 and four of 1,024 operations, one a cycle,
and one cycle between elements), and the rest settle the memory enables and
switch the SRAMs to their BIST ports and back. mac_in_tready rises 12.6 to
13.6 clk_core cycles after the hold ends, so it is 0 for 5,156 to 5,157
clk_core cycles (44.8 us). In silicon each synchronizer on the way may take
one edge of its clock more.

The outcome of the test at the ports is as follows:

1. Both functional domains are held exactly as in a core reset (section 7),
   with mac_in_tready 0, phy_cell_valid 0, and an answer in progress closed
   with the aborted trailer.
2. The SRAMs switch to their BIST ports only after eight consecutive cycles
   with every functional memory enable low, and switch back eight cycles
   after the last BIST access.
3. When the test ends, done is set, the hold is released, and the block is in
   its core reset state.

The profile and general tables hold the test's last pattern afterwards (all
zero after a passing run), so they must be written again before any grant. A
core reset during MBIST aborts it and clears the status.

8.3 Scan
--------

Scan uses eight chains from test_scan_in to test_scan_out, enabled by
test_scan_en with test_mode = 1. The chains are stitched after placement, and
the RTL ties test_scan_out to 0. In the stitched netlist each scan output is
the AND of its chain's last flop and test_mode, so the scan outputs are 0
whenever test_mode = 0.

9 Shared resources and ordering
===============================

Every place where two requests can meet on one address or resource is listed
below with its outcome, or the statement that the order is free.

.. list-table:: Meeting points
   :header-rows: 1
   :widths: 26 30 44

   * - Place
     - Requests
     - Outcome
   * - MAP SRAM port (each of the four)
     - interleaver, loader and framer reads, table writes and read-back
     - Fixed priority per SRAM, interleaver > loader > framer > table port.
       A refused request is repeated in the next cycle. The table port writes
       whole 32-bit words, so a datapath read never sees a half-written entry.
   * - Table write and datapath on one profile
     - write to profile P while P is in use
     - The write is dropped and counted (section 3.3), so the datapath never
       reads an entry that changes under it.
   * - Read-back and datapath on one profile
     - read of a profile in use
     - Allowed, returns the current entry. The order against datapath reads
       is free.
   * - Table write, then grant or read request
     - packets in stream order
     - Every write of the table-write packet is done before the next packet
       is taken.
   * - ACC SRAM
     - encoder writes on port A, loader reads on port B
     - Never the same word in one cycle, because the loader reads only words
       whose write is complete.
   * - Frame buffers
     - loader writes, interleaver reads
     - Each frame's four banks serve either the loader or the interleaver.
       A buffer passes to the loader when its last read has been issued, so
       no cell is overwritten before it is read.
   * - Ingress FIFO
     - MAC writes on clk_mac, dispatcher reads on clk_core
     - Gray pointers, never the same word. A full FIFO holds mac_in_tready
       low.
   * - Return path
     - answers and mac_out_tready
     - A full return queue stops the dispatcher, so later packets wait.
   * - Strobe queue
     - strobe while one is pending
     - Dropped, strobe overrun counted.
   * - Frame underrun
     - strobe with no frame draining or ready
     - Nothing sent, underrun counted.
   * - Frame close
     - 16th valid grant with frame end clear
     - The frame closes at the 16th grant, and the next grant starts a new
       frame.
   * - Counters
     - read in the cycle of an increment
     - The read returns the value before the increment.
   * - Malformed input
     - bad header, short or long packet
     - Section 2.5.
   * - Resets in mid-traffic
     - rst_core_n, rst_mac_n
     - Section 7.
   * - MBIST under traffic
     - TAP start while streams run
     - Section 8.2.
