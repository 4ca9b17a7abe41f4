.. ------------------------------------------------------------------
.. design_review.rst  Review findings of the cwmb plan
.. ------------------------------------------------------------------

==============================
Roskilde-CWMB design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case that they
worked through the plan, with the fix now in the specification. A second
reading of the fixed plan found five more cases (S1 to S5). No bench run or
flow check had been run then. The cover column now says which bench runs
and flow checks pass (bench runs of commit e684931, placement of commit
9534aaa, sign-off of run r06, commit fd5306b).

The findings are listed in the following table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Back-to-back long codewords at 12 bits a cell. The loader sat idle
       for 57 cycles while the parity was moved out of the accumulators,
       1,350 cells in 1,407 cycles or 1,324 Mb/s.
     - serious
     - Parity words enter the coded stream as they are finished, and a
       coded store of 8,192 bits (the whole ACC) lies between encoder and
       loader. Rates are budgeted per cycle.
     - test=workload, 1380.1 Mb/s against 1380 (passes)
   * - R2
     - Shortening zeros clocked through the encoder. A one-minislot grant
       took 80 encoder cycles against 32 loader cycles, so a frame of them
       underran.
     - serious
     - Zeros are never clocked, and a chunk never crosses a column block.
     - test=short_grants (passes)
   * - R3
     - An address generator that resolves one position per cycle lost two
       cycles in every minislot with two pilots, 1,322 Mb/s.
     - serious
     - Loader and interleaver deliver the next data position in every
       cycle, whatever the run of skipped positions.
     - test=exclusion (passes); see D2 for its limit
   * - R4
     - A 1 ns core reset shorter than a clk_mac period could be missed by
       the MAC side, so 290 stale words were replayed, or mac_in_tready
       stayed high while the core was in reset.
     - serious
     - Either reset flushes both FIFOs on both sides. The flush is now a
       synchronized request with acknowledge (see S1), and every pulse is
       stretched to at least two cycles.
     - test=reset_core, test=reset_mac, one with a 3 ns pulse (pass)
   * - R5
     - A reset during a stalled answer dropped tvalid with no tlast. A MAC
       reset during a burst left the framer waiting for the rest.
     - serious
     - The word on mac_out is held until accepted and closed by an aborted
       trailer. A cut grant is completed with zero information bits and its
       frame is closed.
     - test=reset_core, test=reset_mac (pass)
   * - R6
     - MBIST read data timed from a separate BIST clock net, the ING read
       timed from clk_mac, and MBIST started under traffic switched BIST_EN
       under live memory enables.
     - serious
     - CLK and BIST_CLK of a port share one net. The ING is written on port
       A's BIST pins and read on port B. Both domains are held in reset
       during MBIST, and BIST_EN follows the memory enable protocol.
     - test=mbist (passes); sign-off timing in mbist mode (passes, r06);
       MBIST on the final netlist (passes, r06)
   * - R7
     - Alternating VDD and VSS taps cannot both feed edge buses on
       TopMetal2, because one rail's taps would cross the other's bus.
     - serious
     - No edge buses. Each tap lands through TopVia2 on its own rail's
       TopMetal1 straps, tied by TopMetal2 straps further in.
     - sign-off grid and ir (pass, r06); EM check at 1.25 x peak (passes,
       r06)
   * - R8
     - The throughput goal leaves one idle cycle in about 13,000, and the
       measurement was not defined.
     - minor
     - Strobe spacing, queued strobes and a measurement over whole frames
       after the first fill are specified.
     - test=workload (passes)
   * - R9
     - The read budget used the frame buffer read, but the ING read is
       slower, and an early SRAM clock would use up the skew target.
     - minor
     - The budget uses the ING read (1.13 ns left), SRAM clocks are
       balanced, and hold buffers sit in the pin channels.
     - sign-off timing, setup +0.979 ns at the slow corner, clock skew
       0.21 ns with the SRAM pins (pass, r06)
   * - R10
     - A 70 um FB pin channel with 40 um halos left no rows for the
       registers and hold buffers.
     - minor
     - The channel is about 100 um with pin-side halos of at most 10 um and
       80 um between the FB columns. The collars are narrow.
     - placement (passes the floorplan check); routing with no router
       marker (r05, r06)
   * - R11
     - A masked write per cell cost four times the energy of a whole-word
       write, all of it in the south-east.
     - minor
     - The loader gathers four cells per whole-word write.
     - sign-off power 79.9 mW in the peak window, drop 6.45 mV (r06)
   * - R12
     - W above 32 adds cells but no rate, because the framer is fed 32 bits
       a cycle.
     - minor
     - None needed. The specification states it and W is chosen by area.
     - trial synthesis: 53,178, 56,436 and 63,458 cells at W = 16, 32, 64
   * - R13
     - A synchronized TAP reset lost the first TCK edges after test_trst_n,
       so a TMS sequence from the first cycle ended in the wrong state.
     - minor
     - test_trst_n resets the TAP directly, and its recovery is timed.
     - test=tap (passes)
   * - S1
     - A reset of one domain changed signals asynchronously in the running
       domain. mac_in_tready could fall inside the MAC's setup window, and
       FIFO read-side registers were cleared under a running clk_core.
     - serious
     - Flush requests are synchronized and acknowledged. mac_in_tready and
       the read enable change only on their own clock edges.
     - test=reset_core, test=reset_mac (pass); sign-off crossings (pass,
       r06)
   * - S2
     - After a core-only reset the rest of a cut ingress packet was decoded
       as a new header.
     - serious
     - A packet-open flag on clk_mac, cleared only by rst_mac_n or tlast,
       discards the rest of the packet.
     - test=reset_core (passes)
   * - S3
     - Nothing recorded which minislots filled a frame, so stale cells of an
       earlier frame could be sent.
     - serious
     - The loader keeps a grant list per frame and the interleaver reads
       it. Ungranted minislots produce no cells.
     - test=random, test=short_grants (pass)
   * - S4
     - An asynchronous reset assertion could break the SRAM input hold and
       corrupt the tables.
     - serious
     - Every domain reset is applied on clock edges, and registers that
       drive SRAM inputs have no asynchronous reset.
     - test=reset_core, test=reset_mac, test=tables (pass); the
       asynchronous case itself is not visible in zero-delay simulation,
       so flow/check_sram_inputs.py traces every input of the 14 SRAMs
       back to a register whose reset pin is tied, or a tie cell (passes
       on the placed design, 3,476 inputs)
   * - S5
     - Scan capture across clk_core and clk_mac was never checked for hold.
     - minor
     - Only one of the two clocks is pulsed in each capture cycle, a rule
       stated in the integration notes. The constraints have no capture
       mode.
     - none, a tester rule

2 Findings of the design work
=============================

Building the design found three more cases. They are listed in the
following table.

.. list-table:: Findings of the design work
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - D1
     - The coded stream ran on across grants with no alignment, so up to 31
       bits of the last grant waited in the packer until more traffic came,
       and the last frame was never completed when the MAC stopped.
     - serious
     - Each grant's stream starts on a new word of the coded-bit store, and
       the loader skips the filler after the grant's last cell.
     - test=random, test=stalls, test=short_grants (pass; they failed on
       the misaligned stream)
   * - D2
     - With seven pilot columns on alternate symbols and a 30-minislot
       exclusion band, a symbol held one cell per minislot walked. Reading
       one map entry per cycle fell 24 cycles behind on every pilot symbol,
       and in back-to-back symbols the late strobes were dropped.
     - serious
     - The interleaver reads both entries of a map word and drops words
       without cells before its queue. A run of cell-less minislots beyond
       the band rule of the integration notes still outruns the queue and
       leaves idle cycles, at most 100 in one symbol. That limit stays open
       for frames that break the rule.
     - test=band (frames at the rule's limits have no idle cycle, frames
       beyond it up to 100 in one symbol; open)
   * - D3
     - rst_mac_n reached mac_in_tready only after the domain reset, two to
       three clk_mac edges later, so the MAC could push a word during its
       own reset.
     - minor
     - The west port registers are cleared by the pin at once. A core reset
       still reaches clk_mac only through the flush handshake.
     - test=reset_mac (passes, checked from the first edge)

3 Findings of the release closure
=================================

Closing the block for release found the cases below. Runs r08 and r09 are
the release candidate's whole sign-off run and the release run on the same
build.

.. list-table:: Findings of the release closure
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - C1
     - Hold was signed off with +0.029 ns at the fast corner. The ECO stage
       repaired to 0.05 ns before its own reroute, and the chip times the
       block again flat, so the margin could vanish at the chip.
     - serious
     - The ECO stage repairs hold to 0.10 ns, derived in the
       specification (section 6.4), so that sign-off keeps at least
       0.05 ns at the fast corner in every mode.
     - sign-off slack check, r08 (see the run record for before and after)
   * - C2
     - The RTL comparison of the final netlist is not a full proof: 89 of
       about 35,000 compare points rest on random cycles.
     - minor
     - None possible by a flow setting. The points are registers fed by
       sums of several words (the 32-bit population counts of the pilot
       symbols, the 8-column cell sums of the loader, interleaver and
       framer) and one LDPC shift register bit. Synthesis rebuilds each
       sum as one adder tree, which the comparison's proof cannot match to
       the RTL's chain. The project's own equivalence check proves the
       placed netlist equal to the RTL, and sign-off proves the final
       netlist equal to the synthesized one.
     - sign-off rtl check (note kept), make equivalence, sign-off equiv
       check, r08
   * - C3
     - A run of minislots without cells longer than the interleaver's
       look-ahead, right behind minislots of one cell each, leaves idle
       output cycles. Whether a DOCSIS configuration reaches it could not
       be settled, because the DOCSIS 3.1 Physical Layer Specification's
       pilot patterns and exclusion-band rules could not be read here.
     - minor
     - The integration notes give the MAC driver a band rule under which
       no frame has an idle cycle, and the specification (section 2.3)
       shows that a frame breaking it still ends every symbol within the
       symbol period, with at most 100 idle cycles. A run that opens a
       symbol over the limit can delay its first cell when strobes come
       back to back. The row stays open for frames that break the rule.
     - test=band (frames at the rule's limits have no idle cycle; open
       beyond it)
   * - C4
     - A table write followed at once by a grant naming the same profile,
       while the loader kept that MAP SRAM busy, lost its last word: the
       grant marked the profile in use before the word was written, and
       the frame was built from the stale entry. No bench run wrote a
       table after its first grant.
     - serious
     - The dispatcher waits after the last word of a table write until
       the table port has written it (an RTL change after the freeze).
       A read answer in the table port still starts without its own
       ready, which the wait now makes unreachable.
     - test=tables (fails on the RTL before the fix, passes after), r08
   * - C5
     - The kit's extra DRC rules and the density rules had never run on
       the layout. On the layout of r07 the density rules found 92
       markers: every metal under its global minimum and 84 windows of
       800 um under 25%. The block had no metal fill.
     - serious
     - The GDS merge fills Metal1 to TopMetal2 on each metal's filler
       datatype, away from drawn metal and the die edge and off the SRAMs
       on Metal1 to Metal4, and drops tiles that come closer than the
       filler space to another tile (a first fill broke it 221 times). The
       global Activ density stays 1.67 points short, because every row is
       taken by cells, and is left to the chip's own fill (listed in
       signoff/pending).
     - sign-off drc check with the extra and density rules on the GDS of
       r09 (signoff/cwmb_drc.toml): only AFil.g left, open
   * - C7
     - The stacked FB pairs abutted at y = 482.68 um, and both SRAMs draw
       Metal2 and NWell up to that edge: the deck's raw output held 2,581
       M2.b and 516 NW.b1 markers there, which sign-off does not count
       inside the kit's macros. Release 1.0 carries them.
     - serious
     - The floorplan keeps 2 um between the pairs (commit 4b149ed). That
       clears M2.b but not NW.b1 (1,032 markers in r10), so the gap must
       grow; open.
     - the raw deck output of r09 and r10 (open)
   * - C6
     - The Liberty models give the MAC ports' slack up to 14 ps off the
       block's sign-off timing, most likely because clk_mac runs about
       640 um from its pin to its first tree buffer, a load that the model
       can only lump into the pin.
     - minor
     - None in the views. The PHY ports agree within 5 ps. The MAC row
       stays open, and the comparison holds the MAC ports to 15 ps.
     - make compare-views, r08

4 Findings for release 1.1
==========================

Release 1.1 is built from the RTL of release 1.0 with changes to the
floorplan, pin, grid, placement, clock tree, routing and ECO scripts only. The
cases below were found by reading release 1.0 and run r10, and by the
development runs toward release 1.1. Run r11 is the release run.

.. list-table:: Findings for release 1.1
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - D1
     - The stacked FB pairs abutted in release 1.0 (2,581 M2.b and 516
       NW.b1 markers in the deck's raw output, inside the SRAMs, which
       sign-off does not count), and r10's 2 um gap still showed 1,032
       NW.b1 markers. Those came from sign-off's stand-in for the kit's
       SRAMs, which keeps their NWell within 3 um of another outline
       without its ties; the kit's full layouts at 2 um are clean.
     - serious
     - The pairs keep 3.78 um, derived from the drawn NWell at the SRAMs'
       top edges and NW.b1's 1.8 um, rounded up to one row, and taken
       from the pair channels so that the FB block keeps its height
       (specification, section 7.2). make macro-spacing runs the kit's
       decks on every facing pair and on each SRAM alone.
     - make macro-spacing; raw deck output of r11's GDS: no marker
   * - D2
     - The pins were placed from macro positions by the pin placer, so
       r10 moved the 21 east pins 2.1 um north and reordered 86 west and
       south pins, all under chip integration's routing.
     - serious
     - Every signal pin is placed from a pin table generated from release
       1.0's LEF, and the views check holds the built LEF and the
       integration notes to that table (it fails on a pin moved by one
       track).
     - make check-views, r11
   * - D3
     - VSS takes the lower TopMetal2 strap of each pair, so its top strap
       ended 125 um short of the taps. Where the VSS tap at x = 1470 um
       sits over standard cells, the Metal1 rails to the VSS strap 45 um
       east carried the difference between the two straps: a cell pin
       read 104.4% of its EM share in r10 (91.0% in release 1.0). The EM
       check also left about 115,000 segments of real metal unjudged,
       taking them for links from cell pins by position alone.
     - serious
     - Two VSS TopMetal2 straps between the top VSS strap and the taps,
       and a TopMetal2 bar inside the block from each tap to the strap of
       its rail 45 um away. The EM check counts a segment as a pin link
       only on the pin's layer and off every supply shape, and judges the
       rest.
     - flow/check_em.py on r11 (functional and MBIST windows)
   * - D4
     - clk_mac reached its tree root over about 0.58 mm from the port, a
       wire the timing models can only give as pin capacitance, so the
       models read 10 to 20 ps off the block at every MAC port (20.5 ps
       in r10). The strobe register sat up to 830 um and the PHY output
       registers about 190 um from their pins, against the specification
       (section 6.2), and the port buffers' slow edges over those wires
       put single ports up to 0.24 ns off in a development run.
     - minor
     - An entry buffer at each clock pin drives its tree, the clk_mac
       logic is kept in a region at the west edge, and the strobe and
       PHY output registers are placed beside their pins before
       legalization.
     - make compare-views, r11
   * - D5
     - The global Activ density was 33.33% against the kit's 35% (AFil.g)
       with fill cells alone. A note that the kit's decap cells break
       M1.b had never been shown.
     - minor
     - Decap cells in two rows of five before detailed routing. No kit
       cell brings its Metal1 closer than 0.235 um to a decap's, and the
       main deck finds no marker.
     - extra and density DRC on r11's GDS

5 Findings for releases 1.2 to 1.4
==================================

Release 1.2 changes the interleaver's minislot walk (specification, section
2.4) as a functional ECO on release 1.1's routed database. The failing cases
E1 to E4 are the testbench cases written for it, run on release 1.1's RTL
(run r12). The change's specification and plan were then reviewed before any
RTL was written, by working concrete cases through them, and findings R1 to
R13 came from that review. L1 to L6 came from the ECO's layouts and their
sign-off runs. The walker's map walk was then rebuilt around a register
that holds one group of 16 minislots (run r17), and that plan was reviewed
again in the same way before its layout; R14 to R19 came from that review.
L7 and L8 came from that layout. Release 1.3 repairs the three port faults
L9 to L11, which were found by testing release 1.2's RTL at its ports, and
L12 and L13 came from its ECO layout (run r18). Release 1.4 lays out release
1.3 again with the mend of L13 (run r19).

.. list-table:: Findings for releases 1.2 to 1.4
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - The band run's frames (21 one-cell reads in front of a
       213-minislot band, M = 256, K = 4) leave 100 idle cycles inside a
       symbol.
     - serious
     - The walk passes over minislots with D = 0 by a cell map and a
       priority encoder.
     - walk run, case band_strict (r12 on release 1.1)
   * - E2
     - With strobes back to back, a symbol that opens with a run of 60 to
       106 reads without cells sends its first cell up to 89 cycles late
       (the fixed latency is 5 cycles, the requirements allow 8).
     - serious
     - As E1. Runs of pilot-only minislots in a pilot symbol keep the
       cost (specification, section 2.4).
     - walk run, case band_open (r12)
   * - E3
     - M = 256, K = 4: a symbol whose every read but the last is empty,
       behind a symbol of one-cell reads, sends its first cell 126 cycles
       after its strobe and 121 cycles behind the previous symbol.
     - serious
     - As E1.
     - walk run, case band_worst (r12)
   * - E4
     - Random loadings, exclusion masks, pilot patterns and grant splits
       give first cells up to 28 cycles after their strobes.
     - serious
     - As E1.
     - walk run, case band_random (r12)
   * - R1
     - Grants may leave gaps and the first may start above minislot 0
       (interface specification, section 2.2). A map numbered by the
       loader's item count, or one that keeps bits of an earlier frame in
       the gaps, reads ungranted minislots and loses the last granted
       ones.
     - serious
     - The map is written at each minislot's own position and cleared,
       with its last minislot and flags, when the loader opens the list
       for a new frame.
     - model self-test with gaps and odd starts; walk run, band_random
   * - R2
     - The priority encoder had no upper bound, so stale or unknown bits
       above the frame's last granted minislot could be walked (a frame
       without a set bit, a switch to the map after the last set bit, and
       power-up).
     - serious
     - Clear at list open; the walk ends on the map's last set minislot,
       and a frame without a set bit is walked as end markers.
     - model self-test; four-state reset simulation
   * - R3
     - The symbol-end test fired on an odd minislot when the last set
       minislot was the next one, in the next MAP word, whose cells were
       then lost.
     - serious
     - The end test takes the next minislot only when the read's minislot
       is even and its high lane is read.
     - model self-test; walk run
   * - R4
     - A switch from the word-by-word walk to the map walk in mid-symbol
       had no defined position, so a minislot of a shared word could be
       read twice or not at all.
     - serious
     - The walk position is the next minislot not yet read in both modes.
     - walk run; model self-test
   * - R5
     - The plan's loop held the grant lookup, about 45 gate levels and
       0.5 ns of setup slack at the slow corner.
     - moderate
     - The loop holds only the mask, the encoder and the equality tests
       against the valid grants' lasts; the grant lookup is outside it and
       ends at the request register. Without wires the loop had 2.91 ns
       and the lookup 2.86 ns of slack at the slow corner.
     - static timing of the synthesized walker; ECO sign-off slack
   * - R6
     - The plan's cell budget (3,100) was low by about 80%.
     - moderate
     - Restated as about 6,500 cells. Three maps are kept, one per grant
       list, because a map per frame buffer could be written by the
       loader's read-ahead for the next frame while the walker still
       walks the frame.
     - synthesized cell count of the ECO configuration
   * - R7
     - D can be 0 for a minislot with data columns when every symbol of
       the frame is a pilot symbol of its pattern.
     - moderate
     - The map bit is D != 0 exactly, and the specification says so.
     - model self-test
   * - R8
     - A run of pilot-only reads at a symbol's start still delays its
       first cell with strobes back to back.
     - moderate
     - None in release 1.2: passing over such reads needs the frame base of
       every MAP word (4,992 flops). Stated in the specification, section
       2.4, and in the integration notes.
     - walk run, case band_open
   * - R9
     - The specification and the plan disagreed on when the complete flag
       is set.
     - minor
     - The last map bit, the last minislot and the complete flag load on
       one edge.
     - walk run
   * - R10
     - The complete flag was cleared only by rst_core_n, not by MBIST's
       hold.
     - moderate
     - The flags are cleared by the interleaver's domain reset, which
       MBIST's hold includes, and at list open.
     - walk and mbist runs
   * - R11
     - Grant slots beyond the list's count could take part in the lookup.
     - minor
     - Every grant comparison is gated by the slot being below the count.
     - walk run, band_random
   * - R12
     - Wording: shared words take two reads, the lookup compares lasts,
       and the interface specification and section 2.3 still described
       the old idle cycles.
     - minor
     - Corrected with the change.
     - reading
   * - R13
     - The cost quoted for passing over pilot-only reads was about double:
       one base per MAP word is enough.
     - minor
     - Corrected to 4,992 flops.
     - reading
   * - L1
     - The first ECO layout missed setup by 0.11 ns at the slow corner on
       the walker's position loop. About 1.1 ns of the path was the list
       select of the map, which fans out to 768 multiplexers.
     - moderate
     - The map of the walker's list is registered. The walker changes list
       only at the end of a frame's walk and reads the map no earlier than
       two cycles later, and the complete flag is delayed with the bits.
     - walk run; ECO sign-off slack
   * - L2
     - The same layout missed setup by 0.22 ns from the walk position to
       the request register, through the grant lookup after the priority
       encoder. A lookup beside the encoder, from the position's grant and
       a flag per grant, took 11.7 ns of logic after the list select on
       the next layout and 8.8 ns after the walk position on the one
       after, and was dropped.
     - moderate
     - The lookup after the encoder is kept, and the grant fields of the
       walker's list are registered like its map, so that the list select
       and its fanout leave the lookup's paths.
     - walk run; ECO sign-off slack
   * - L3
     - Run r14 missed setup by 1.36 ns at the slow corner on the walker's
       position loop. The two own repair rounds on the routed layout each
       mended the paths on their own parasitics, and the reroute that
       followed lengthened them again (-0.18, -0.45 and -1.36 ns). The
       loop's wires take about 2.3 ns over some 2 mm.
     - serious
     - One repair stage by the router's routed repair, which routes and
       extracts each round again and undoes a round that loses, with
       release cells locked and untouched nets held, and the technology
       LEF's via resistance. Its extraction still read 0.32 ns more slack
       than sign-off's, so it aims at a 0.35 ns margin.
     - ECO sign-off slack (r15)
   * - L4
     - equiv left 19 next states of the loader's and interleaver's
       cell-count sums undecided. Their function is unchanged, so the ECO
       kept release 1.1's gates, while the resynthesis builds the same
       sums as another adder tree.
     - moderate
     - An unchanged endpoint whose two cones differ in a connected region
       of over 32 gates with no counterpart net gets the new cone too: 21
       endpoints, 818 gates, 615 more release cells removed.
     - ECO sign-off equiv (r15)
   * - L5
     - Run r15 kept +0.246 ns of setup at the slow corner, short of the
       specification's 0.9 ns margin, on 190 endpoints. 166 lay behind
       release nets to which the ECO had added far loads (request_read_q
       behind two new buf_1 cells for a load 430 um away, count_q[4] and
       remaining_q[4] with up to 1,100 um of new wire), on release cells
       that the ECO may not size; 24 lay in the new walk logic, which the
       routed repair aimed at 0.35 ns only.
     - moderate
     - A buffer beside each release driver takes over new loads more than
       30 um away (1,058 nets), setup is repaired to 1.6 ns on estimates
       and to 1.2 ns on the router's extraction. Run r16: +0.373 ns, 23
       endpoints under 0.9 ns, all in the walk loop, which the ECO's
       synthesis met with 0.06 ns to spare; that rest stays open.
     - ECO sign-off slack (r16), trials t1 to t7
   * - L6
     - In run r16 the incremental route laid one net of the ECO's own
       clk_core subtree (eco_clock_buffer_26_net) at minimum width for
       5.28 um on Metal3 from a pin, over the 5 um taper that the own clock
       check allows; r15 had none.
     - minor
     - None in r16. Trials that routed the net alone again, before fill
       and after it, each left it open at a clock buffer's input pin; the
       fix named is to route the trunk nets before the other changed nets
       in the ECO's route stage, listed in signoff/pending.
     - own clock check (r16)
   * - L7
     - The walk loop of r16 (a 256-bit thermometer decode of the position,
       the masked priority encoder, the grant comparisons and the next
       position, some 50 cell stages) kept +0.373 ns at the slow corner.
       Four RTL variants before it did not reach 0.9 ns: read-start bits
       with the grant chosen from two candidates (synthesis estimate below
       r16's), a 256-bit mask register with a prefix tree (65,008 cells,
       over the ceiling), and a two-level search from the position, in two
       forms laid out in scratch trials at -0.17 and +0.40 ns.
     - moderate
     - The walker keeps the bits not yet read of one group of 16 minislots
       in a register and loads the next group from registers of the whole
       map; the map holds read-start bits and the grant comparison runs on
       the group's bits. A frame's walk starts from the map's first-group
       registers, a mode change takes two cycles without a read, and the
       word-by-word walk reads the grant count from a register. Eleven
       variants in scratch layouts (runs/r17_eco_group_walk.rst).
     - ECO sign-off slack (r17)
   * - L8
     - The incremental route entered a new trunk net's sg13g2_inv_16
       driver at one end of its 7.4 um output pin and drew the net at
       minimum width along the pin, as the router does over a ruled net's
       pins (L6). Routing the trunk nets first gave 5.52 um.
     - minor
     - Before detailed routing each ruled net gets a via stack to Metal4 at
       the middle of its driver's pin, so no run along the pin is longer
       than half of it (longest 1.44 um in a trial on r16's placement).
     - own clock check (r17)
   * - R14
     - If the walker took the complete flag from the list select while its
       map came from the register one cycle behind, a map walk could start
       on a map without its last bit and lose that minislot's cells.
     - serious if built so
     - The complete flag is registered with the map, as the plan now
       states. The first group read at a walk's start comes from registers
       that load on the same edge as the complete flag.
     - walk run; reading of the RTL
   * - R15
     - A full-mode position past minislot 255 would wrap to 0 and repeat
       the symbol's reads after a mode switch.
     - none
     - A frame is walked only once its grant list is complete, and the
       full-mode walk goes back to grant 0 at the end of each symbol, so
       the position never passes the frame's last granted minislot.
     - reading of the RTL
   * - R16
     - At a frame boundary a read of the old frame's map could be issued
       as the new frame's first read if the start cycle did not block it.
     - serious if built so
     - Reads need an active walk, which starts a cycle after the list
       select changes; the group registers load from the new list's
       first-group registers in that start cycle.
     - walk run
   * - R17
     - Loader state that survives a core reset in mid-grant could clear the
       bit of the next frame's first odd minislot or misnumber its grants.
     - moderate
     - The previous-item flags and the grant number are cleared by the core
       domain reset, MBIST's hold included, and the grant number after
       each close marker.
     - reset runs of the testbench; walk run
   * - R18
     - Loading the first group in a cycle of its own made each frame
       boundary cost the walk two cycles, against one in release 1.1;
       with one cell per read and strobes back to back the lead of the
       queue could run out.
     - minor
     - Each map keeps the number and bits of its first group with a set
       bit, read directly at the walk's start, so a frame boundary costs
       one cycle as before.
     - walk run; sustained run (1,380.1 Mb/s)
   * - R19
     - Wording: section 2.4 claimed no cycle for every run of minislots
       without cells, left end markers and the mode switch's cycles out,
       named the wrong flags as cleared at open and dated the complete
       flag by the last cell instead of the frame's readiness.
     - minor
     - Corrected in section 2.4.
     - reading
   * - L9
     - A rst_mac_n pulse that ended before the MAC domain's reset was
       applied released mac_in_tready and the mac_out registers between
       clock edges with D = 1: a word of the dropped answer came back for
       one cycle and the request taken in that cycle was lost to the
       domain reset (releases 1.1 and 1.2).
     - serious
     - The port registers' reset is a clk_mac register that the pin clears
       and that is set once the domain reset is applied and the pin is
       seen released, so they open on a clock edge while the flush request
       holds D at 0.
     - port_faults run (mac_reset_pulse), r18
   * - L10
     - The dispatcher went on with grants, bursts and header notes while a
       read answer waited for a full return queue, so the answer could
       read counters that later packets had changed (releases 1.1 and
       1.2).
     - minor
     - A wait state after each read request, left when the answer has been
       issued in full.
     - port_faults run (read_order), r18
   * - L11
     - The TAP took Update-IR and Update-DR on the rising test_tck edge
       that leaves them, so MBIST did not start with test_tck stopped
       after Update-DR (releases 1.1 and 1.2).
     - minor
     - The instruction and the MBIST start request are clocked on the
       falling edge of test_tck. The Update-IR part cannot be seen at the
       ports and is checked by reading the RTL only.
     - port_faults run (tap_update), r18
   * - L12
     - The ECO flow stopped at a register whose clock changes, which the
       TAP repair makes of five registers.
     - minor
     - A register that moves to the other edge of its clock joins the
       clock net of an unchanged register with that edge, and the frozen
       list names it.
     - ECO sign-off frozen (r18)
   * - L13
     - In run r18 the route laid two clk_core trunk nets at minimum width
       for 8.40 and 5.04 um on Metal2, away from their drivers: a net of
       release 1.1's tree beside new cells' pins, and a new trunk beside a
       release net's pin access. The router narrows a ruled net where its
       wire would meet a loaded wire or another net's pin, rather than
       route round them.
     - minor
     - After each detailed route the ECO takes the wire off every ruled net
       left narrow away from its pins, and off every net within 4 um of it,
       and routes them again, up to three rounds (release 1.4).
     - own clock check (r19)
