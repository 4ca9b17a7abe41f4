.. ------------------------------------------------------------------
.. r17_eco_group_walk.rst  ECO layout with the group walk and wide trunk entries
.. ------------------------------------------------------------------

r17 ECO layout with the group walk and wide trunk entries
=========================================================

Run r17 is the fourth ECO layout of release 1.2, and release 1.2 is made
from it (commit 71ad843), not signed off. It answers the two items
that r16 left open on the layout: the setup margin of the walk loop
(+0.373 ns at the slow corner against the specification's 0.9 ns, section
6.4) and one new clock trunk net tapered for 5.28 um (own clock check).
It was built by ``make eco-views`` with eight threads from release 1.1's
routed database as make rebuilds it (9_eco.def, md5 16a09c71, as r11's),
from the sources of commit df37e9c. The ECO's final DEF is 7_finish.def,
md5 28a3c4dd.

Cause
-----

r16's 23 endpoints under 0.9 ns all lay on the walk loop: a 256-bit
thermometer decode of the walk position, the masked 256-bit priority
encoder, 16 comparisons of the found minislot with the grant lasts for the
split and the profile, and the next position, some 50 cell stages. The
ECO's synthesis, with release 1.1's settings, estimated that loop at 0.06 ns
to spare, and no margin of the layout's repairs gained more (r16's trials
t1 to t7). The loop itself had to become shorter.

The tapered trunk net, eco_clock_buffer_26_net, is driven by an
sg13g2_inv_16 whose output pin is a Metal1 bar 7.4 um long. The router
entered the pin once, at its west end, and drew the net at minimum width
along the bar for 5.28 um, as it does over a ruled net's pins. There was no
congestion within 30 um. Routing the trunk nets before the other changed
nets, the fix that r16's record named, gave 5.52 um on a scratch copy, and a
reroute of the 39 trunk nets alone gave 5.28 um again.

Changes
-------

- The walk (specification, section 2.4; eco/02_cell_map_walk.patch). The
  loader writes a read-start bit per minislot instead of D != 0, so that an
  odd minislot covered by its even neighbour's read holds 0, and each map
  keeps a bit per grant with a set bit and its first group of 16 minislots
  with a set bit. The walker keeps the bits not yet read of one group in a
  16-bit register and takes the lowest for each read; the next group with a
  set bit is chosen from registers of the whole map in the same cycle. The
  read's grant is the previous read's grant or the first later grant with a
  set bit, compared on the group's bits before the minislot is encoded. A
  frame's walk starts from its map's first-group registers, through a copy of
  the list select, and a change of walk mode loads the position's group in
  two cycles without a read. The word-by-word walk takes the list's grant
  count from a register.
- The route (flow/eco_common.tcl). Before detailed routing, each changed net
  with a non-default rule gets a via stack to Metal4 at the middle of its
  driver's longest Metal1 pin shape, on the tracks, so that no run along the
  pin can be longer than about half of it. In this run 47 nets took one.

The review of the walk's plan (review findings R14 to R19) found no fault
in the read-start bits, the grant lookup or the group walk, and four cases
that the plan's wording left open. Two (R14, R16) the RTL already met, one
(R15) cannot arise, and one (R18, a second walk cycle at each frame
boundary) was fixed by the first-group registers before this run. R17 is
met by resets of the loader's new state.

Trials
------

Eleven variants of the walk were synthesized on copies of the sources (four
threads, release 1.1's synthesis settings) and, from the fourth on, laid out
by the ECO's stages in scratch folders with release 1.1's routed database
as start and without the route change. Their setup at the slow corner in
func was timed on an extraction by flow/extract.tcl, which makes sign-off's
parasitics, with the router's timer (a scratch script, not committed; it gave
r16's sign-off figure within 1 ps). Each variant passed the patched
testbench's runs as r16's RTL did (16 of 17 runs; the walk run fails only in
its pilot-only cases, with r16's figures).

.. table:: Variants of the walk (setup at the slow corner, func)

   =======  ==============================================  ======  ==============
   Variant  Walk                                            Cells   Setup (ns);
                                                                    endpoints
                                                                    under 0.9 ns
   =======  ==============================================  ======  ==============
   r16      masked 256-bit priority encoder from the        63,420  +0.372; 23
            position, 16 grant comparisons after it
   A        read-start bits, grant from two candidates      63,349  not laid out;
                                                                    synthesis
                                                                    estimate of
                                                                    the loop 0.27
                                                                    ns below r16's
   M        A with a 256-bit mask register and a prefix     65,008  not laid out,
            tree                                                    over the
                                                                    ceiling
   H        A with a two-level search from the position     63,304  -0.172; 36
   H2       H with the grant comparisons on each            63,398  +0.397; 79
            candidate's bits
   P        group register, next group in the same cycle    62,887  +0.933; 0
   P2       P, first group loaded in a cycle of its own     63,115  +1.007; 0
   P3       P2 with first-group registers and the current   63,243  +0.775; 2
            grant's last and profile in registers
   P4       P3 without the registers of the current grant   63,303  +0.911; 0
   P5       P4 with a copy of the list select for the       63,311  +0.840; 3
            first-group registers
   P6       P5 with the mode change in two cycles, no       63,284  +1.000; 0
            skip term in the read enable
   P7       P6 with the grant count registered              63,273  +1.002; 0
   =======  ==============================================  ======  ==============

From P on, the walk's own paths were above 0.9 ns; what varied were the
paths that the variants added to the read enable or to the list select's
tree (P3: 0.775 ns from fetch_list_q to walk_profile_q through the
word-by-word walk's grant lookup, with a sg13g2_nand4_1 of 1.1 ns on a long
wire; P5: 0.840 ns on the same path). P6 took the skip term out of the read
enable, and P7 the list select out of the word-by-word walk's symbol end.
P7 was built as r17, with the route change.

The ECO
-------

.. table:: ECO figures of r17 against r16

   ==========================================  ==============  ==============
   Figure                                      r16             r17
   ==========================================  ==============  ==============
   synthesized cells (sign-off's count)        63,406          63,259
   registers                                   11,830          11,951
   changed cones: registers added, gates       1,282, 8,606    1,395, 8,488
   record: cells_added, removed, resized,      12,953, 1,720,  13,201, 1,766,
   moved; nets_rerouted                        0, 0; 18,329    0, 0; 18,888
   flops and clock buffers added (frozen)      1,282, 200      1,403, 222
   decap cells taken out (of 68,189)           6,684           7,040 (741
                                                               decap_4, 6,299
                                                               decap_8)
   filler cells taken out, net                 2,727           2,558
   ruled nets entered at their driver's        --              47
   middle
   global-route overflow at the ECO route      267 gcells      261 gcells
   scan chains                                 8, of 1,468 or  8, of 1,483 or
                                               1,469 flops     1,484 flops
   make eco-views, eight threads               about 14 min    12 min 24 s
   ==========================================  ==============  ==============

Sign-off
--------

The first ``signoff run signoff/cwmb_eco.toml --record -j 8`` was started
beside the extra and density DRC below and was stopped by the kernel's
out-of-memory killer 13 minutes in (its Python process held 17 GB while the
two runs' KLayout decks held the rest of the 47 GB); it wrote no verdict.
It was run again once the DRC had ended, alone, in about 22 minutes:

.. code-block:: text

   SIGNOFF OPEN cwmb_eco (not signed off): 26 passed; open: bench,
   coverage, mutants, gatesim, goals; not applicable: levels, faults,
   record

The open items are those of r16 (the walk run's pilot-only cases, and the
checks that need the walk run), with the same walk figures: band_strict and
band_random pass with 0 idle cycles and first cells at 5 cycles, band_open
and band_worst fail with first cells 68 and 126 cycles after their strobes.
Every other check passes: rebuilt 4 of 4, equiv 6 of 6 (11,951 registers),
rtl 7 of 7 (86 of 39,404 points on random cycles), slack 60 of 60, frozen 7
of 7 (1,766 placement and 1,625 clock-tree changes allowed), clocks 33 of 33,
routing 6 of 6, lvs 13 of 13, drc, ir, power, electrical 28 of 28.

.. table:: Timing of r17 in sign-off (worst slack, ns)

   ======  ===================  ===================  ===================
   Mode    slow, setup / hold   typical              fast
   ======  ===================  ===================  ===================
   func    +0.981 / +0.245      +1.726 / +0.151      +2.098 / +0.090
   mbist   +0.981 / +0.245      +1.726 / +0.151      +2.098 / +0.090
   shift   +1.600 / +0.245      +4.521 / +0.151      +6.136 / +0.090
   ======  ===================  ===================  ===================

The worst setup path at the slow corner runs from walk_grant_q to the
request register, and no endpoint of sign-off's slow func timing is under
the specification's 0.9 ns (r16: 23, all on the walk loop). The worst
release path keeps +1.009 ns, as in release 1.1.

Release run
-----------

``signoff run signoff/cwmb_eco.toml --release -j 8``, own output folder, on
the working build at the release commit 71ad843 (the figures of the --record
run committed), ended in 20 minutes:

.. code-block:: text

   SIGNOFF FAIL cwmb_eco (not signed off): 27 passed; failed: bench,
   coverage, mutants, gatesim, goals; not applicable: levels, faults

Every line of it that is not a PASS, as in r16:

.. code-block:: text

   FAIL  bench        16 of 17 items passed
         fail run/test=walk (listed in signoff/pending)
   ERROR coverage     1 of 2 items passed
         error run: run test=walk of cwmb_tb does not pass (listed)
   ERROR mutants      0 of 1 items passed
         error run: with no mutant on, run test=walk does not pass (listed)
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=walk, fail final/test=walk (listed)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        3 of 5 items passed
         error bench_band_idle_cycles: this run measured no figure
         error bench_first_cell_cycles_max: this run measured no figure
   N/A   faults       no [[fault]] is listed for this run

The rebuilt check passed (4 of 4) and the record check (16 of 16) against
the figures of the --record run. The clean checkout below was held while
this run used up to 34 GB, so that the two sign-off runs never met.

Own checks on the ECO layout
----------------------------

``make eco-own-checks THREADS=8`` on the working build, with the --record
run's output for the EM and IR check, ended with status 0:

.. table:: Own checks of r17

   ============================  ==========================================
   Check                         Result
   ============================  ==========================================
   clocks, insertion and skew    pass: clk_core at the slow corner 1.529 to
                                 1.866 ns, skew 0.337 ns (r16: 0.347);
                                 clk_mac 0.075 ns, test_tck 0.024 ns
   clocks, trunk width           pass: every trunk net above the leaves at
                                 twice minimum width, tapers at pins within
                                 5 um (r16: one net tapered 5.28 um)
   SRAM inputs                   pass, 3,476 inputs of 14 SRAMs
   scan chains                   pass, 8 chains of 1,483 or 1,484 flops
   scan shift simulation         pass, 8 of 8 chains, 1,500 bits each
   four-state reset              pass, 13 control outputs known
   MBIST on the final netlist    pass, status 0x00002
   EM and IR at the peak window  pass: drop 9.05 mV VDD and 7.31 mV VSS at
                                 1.25 x (limit 24 mV); worst EM item 68.1%
                                 of the share (VDD, a Metal1 cell pin),
                                 42.5% (VSS)
   views against the pin table   pass, 118 LEF pins, 116 of 116 as in the
                                 pin table; three SDC views stand alone
   compare-views                 pass; phy_cell_ready hold 12.7, 22.4 and
                                 16.3 ps pessimistic at the slow, typical
                                 and fast corners (listed); every other
                                 port within 4.0 ps
   ============================  ==========================================

The power check counts 88.79 mW in the peak window (r16: 88.16 mW;
release 1.1: 79.2 mW), with the window of r15 and r16, which the patched
RTL's sustained run sets.

Extra and density DRC
---------------------

The extra and density DRC configuration (signoff/cwmb_eco_drc.toml, check
drc only, own output folder, eight threads) ran on the ECO's GDS of the
working build in 43 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2573 s
   SIGNOFF PARTIAL cwmb_eco_drc (not signed off): 1 passed; not run: ...

   Activ      Density % = 35.72%  [Min = 35.00%,  Max = 55.00%]

PARTIAL is the command's verdict for a run of one check. The global Activ
density is 35.72%, as in r16 (release 1.1: 35.45%); every other density is
within its limits (Metal1 to Metal5 37.9% to 52.3%, TopMetal1 51.6%,
TopMetal2 48.1%, GatPoly 24.6%). The raw deck output of that run (front,
back, wells, density and six extra-rule reports), sorted by
``flow/macro_spacing.py --markers`` against the 14 SRAM outlines of the
ECO's final DEF, holds no marker: none inside an SRAM, between two SRAMs, at
an SRAM's edge against the block's shapes, or elsewhere.

Clean checkout
--------------

A fresh clone of the release commit 71ad843 under /work, beside the
repository, so that its lock check finds the locked limits, with an empty
build folder, ran ``make signoff THREADS=8`` in 79 minutes of wall time, 14
of them held while the release run above ran. It built release 1.1's layout
(9_eco.def md5 16a09c71, as r11's), signed it off and ran its own checks,
built the ECO layout (7_finish.def md5 28a3c4dd, equal to the working
build's), and signed that off with its own checks; make ended with status 0:

.. code-block:: text

   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults
   (lock 2 of 2, rebuilt 4 of 4, record 17 of 17; every own check of
   release 1.1 passed: clocks, SRAM inputs, scan, shift 8 of 8, reset 13 of
   13, MBIST 0x00002, EM, views, compare-views)
   SIGNOFF OPEN cwmb_eco (not signed off): 27 passed; open: bench,
   coverage, mutants, gatesim, goals; not applicable: levels, faults
   (lock 1 of 1, rebuilt 4 of 4, record 16 of 16; every own check of the
   ECO layout passed)

Before and after
----------------

.. table:: Release 1.1 (r11), r16 and r17

   ================================  ==============  ==============  ==============
   Figure                            r11             r16             r17
   ================================  ==============  ==============  ==============
   setup, slow corner, func/mbist    +1.008 ns       +0.373 ns       +0.981 ns
   endpoints under 0.9 ns            0               23              0
   hold, fast corner                 +0.095 ns       +0.088 ns       +0.090 ns
   equiv                             6 of 6          6 of 6          6 of 6
   cell area                         1.187 mm2       1.360 mm2       1.366 mm2
   wire length                       4.33 m          5.25 m          5.26 m
   power in the peak window          79.2 mW         88.2 mW         88.8 mW
   IR drop at 1.25 x, VDD / VSS      8.65 / 6.83 mV  9.00 / 7.28 mV  9.05 / 7.31 mV
   worst EM item, VDD / VSS          72.6% / 42.0%   68.1% / 42.4%   68.1% / 42.5%
   clock skew, clk_core, slow        0.29 ns         0.347 ns        0.337 ns
   utilization                       55.1%           58.4%           58.6%
   global-route overflow             93 tracks       267 gcells      261 gcells
                                     (route stage)   (ECO route)     (ECO route)
   own clock check                   pass            one trunk       pass
                                                     tapered
                                                     5.28 um
   Activ density (extra rules)       35.45%          35.72%          35.72%
   sign-off                          PASS            OPEN            OPEN
   ================================  ==============  ==============  ==============

Not run and open
----------------

The walk run's pilot-only cases stay open (signoff/pending), and with them
coverage, mutants, the gate-level walk runs and the ECO's goals; the spec's
sizing of a frame base per MAP word (4,992 flops) is unchanged. The
scratch script that timed the trials is not committed, and the trials ran
without the route change. Drop and current-density pictures of r17 were not
drawn.
