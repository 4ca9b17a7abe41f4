.. ------------------------------------------------------------------
.. r15_eco_signoff.rst  Sign-off of the release 1.2 ECO layout, second layout
.. ------------------------------------------------------------------

r15 Sign-off of the release 1.2 ECO layout
==========================================

Run r15 is the ECO layout of commit 8287544, built by ``make eco-views`` with
eight threads, in a build folder that began empty, from release 1.1's routed
database as make rebuilds it. Its ECO sources (patches, scripts and
configuration) are those of commit 24e2f5c; the commits after it change
documents only. The layout was built in the working build folder and in
clean checkouts of 8287544 and f4ffc83 (below), and once more in the
working build folder after a machine replacement; every build gave equal DEFs of release
1.1's routed database (9_eco.def, md5 16a09c71, as r11's) and of the ECO
layout (7_finish.def, md5 a5dc221f). The sign-off runs ran later, at commits
1192eb9 (the --record run; a change of make's synthesis rule that rebuilds nothing here) and
bef30de (the release run, after the recorded figures were committed).

It differs from r14 in three changes of the ECO flow, each answering one of
r14's failures (review table, findings L3 and L4):

- one repair stage on the routed layout by the router's routed repair, which
  routes and extracts every round again and undoes a round that loses, with
  every release cell locked and every untouched net held, the technology
  LEF's via resistance, and a setup margin of 0.35 ns, since the router's
  extraction read 0.32 ns more slack than sign-off's (r14 had two own
  repair-and-reroute rounds that did not converge);
- after it, slew and load repaired with 15% in hand and the changed nets
  routed again, since sign-off scales the slow corner's capacitance by 1.12
  over the router's extraction: this took a scan net of a release flop from
  320 fF to under the 300 fF limit with 9 buffers and 16 rerouted nets;
- an unchanged endpoint whose two synthesized cones differ in a connected
  region of over 32 gates with no counterpart net also gets the new cone: 21
  endpoints (the loader's and interleaver's cell-count sums), 818 gates and
  615 more release cells removed, so that equiv can match every register.

The ECO
-------

.. table:: ECO figures of r15 against r14

   ==========================================  ==============  ==============
   Figure                                      r14             r15
   ==========================================  ==============  ==============
   patched RTL, synthesized, with the SRAMs    63,420          63,420
   registers with a new cone, or new           1,282 flops     1,282 flops
                                               added           added
   endpoints with a copied cone                --              67 (46 changed,
                                                               21 restructured)
   gates of the copied cones, ties             7,788 and 156   8,606 and 156
   release cells removed (old cones)           1,105           1,720
   clock buffers added (own subtree)           199             200
   fill and decap cells taken out              17,205          17,201
   scan chains                                 8, of 1,468 or  8, of 1,468 or
                                               1,469 flops     1,469 flops
   record: cells_added, removed, resized,      --              12,075, 1,720,
   moved; nets_rerouted                                        0, 0; 17,314
   ==========================================  ==============  ==============

The flow's own setup slack at the slow corner through the stages: -5.51 ns
after placement on estimated wires, +0.67 ns after the repair on estimates,
-0.06 ns on the router's extraction after the incremental route, +0.47 ns
after the routed repair and after the margin repair, and +0.246 ns in
sign-off. The stages took 7.3 minutes on eight threads, and the GDS a few
more. Sign-off's slack check passes (setup above 0), but +0.246 ns is short
of the 0.9 ns of setup that the specification keeps in func and mbist
(section 6.4): 190 of the endpoints listed in sign-off's slow func report
are under 0.9 ns, 149 of them frame_grants entries behind the bit loader's
request_read_q. The routed repair aims at 0.35 ns over the router's
extraction, not at that margin; the item stays open in signoff/pending.

Sign-off
--------

``signoff run signoff/cwmb_eco.toml --record -j 8`` (own output folder) on
the working build ended in 28 minutes:

.. code-block:: text

   SIGNOFF OPEN cwmb_eco (not signed off): 26 passed; open: bench, coverage,
   mutants, gatesim, goals; not applicable: levels, faults, record

Every line that is not a PASS:

.. code-block:: text

   OPEN  bench        16 of 17 items passed
         fail run/test=walk: band_open and band_worst fail (listed)
   OPEN  coverage     1 of 2 items passed
         error run: run test=walk of cwmb_tb does not pass (listed)
   OPEN  mutants      0 of 1 items passed
         error run: with no mutant on, run test=walk does not pass (listed)
   OPEN  gatesim      22 of 24 items passed
         fail synth/test=walk and final/test=walk (listed)
   OPEN  goals        3 of 5 items passed
         error bench_band_idle_cycles: this run measured no figure
         error bench_first_cell_cycles_max: this run measured no figure
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

Every layout check passes: rebuilt (4 of 4), size, structure, placement,
antenna, grid, crossings (9 of 9), equiv (6 of 6, every one of the 11,830
registers), parasitics, electrical (28 of 28), corners, slack (60 of 60),
frozen (7 of 7, with 1,720 placement and 1,482 clock-tree changes allowed by
the except list), clocks (33 of 33), constrained, exceptions, sdc, power,
macros, routing (6 of 6), ir, rtl (7 of 7; 85 of 39,041 compare points rest
on 20,000 random cycles, from the loader's item_cells_q sums on; r11: 85 of
35,195, r14: 89 of 39,041), lvs (13 of 13) and drc (3 of 3).

The walk run's log on the patched RTL, the same in the gate-level runs on
the synthesized and the final netlist (seed 1 read):

.. code-block:: text

   INFO walk band_strict: band_idle_cycles 0, first_cell_cycles_max 5, first_cell_gap_max 0, 0 errors (pass)
   INFO walk band_open: band_idle_cycles 0, first_cell_cycles_max 68, first_cell_gap_max 0, 3 errors (fail)
   INFO walk band_worst: band_idle_cycles 0, first_cell_cycles_max 126, first_cell_gap_max 121, 9 errors (fail)
   INFO walk band_random: band_idle_cycles 0, first_cell_cycles_max 5, first_cell_gap_max 0, 0 errors (pass)

band_open and band_worst open symbols with runs of reads of minislots that
hold cells in other symbols but none in this one (every non-excluded column a
pilot column of the minislot's pattern, in a pilot symbol of it). The walker
must still read them for the running base (specification, section 2.4), so
each costs a cycle. Coverage, mutants and the gate-level runs need every run
to pass, and the goals have no figure while the walk run fails; these items
stay open in signoff/pending.

Release run
-----------

``signoff run signoff/cwmb_eco.toml --release -j 8``, own output folder, on
the same build after the figures were committed, ended in 29 minutes:

.. code-block:: text

   SIGNOFF FAIL cwmb_eco (not signed off): 27 passed; failed: bench,
   coverage, mutants, gatesim, goals; not applicable: levels, faults

Under the release bars the open items fail. Every line of it that is not a
PASS:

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

The record check passed (16 of 16) against the committed figures.

Extra and density DRC
---------------------

The extra and density DRC configuration (signoff/cwmb_eco_drc.toml, check
drc only, own output folder, eight threads) ran on the ECO's GDS of the
working build, after a machine replacement had emptied the build folder and
``make eco-views`` had rebuilt it (9_eco.def and 7_finish.def again equal to
the DEFs above), in 61 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3658 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
         RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist,
         RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL cwmb_eco_drc (not signed off): 1 passed; not run: lock,
   design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
   crossings, frozen, placement, macros, grid, routing, antenna, power, ir,
   lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
   exceptions, rebuilt, levels, goals, faults, record

   Activ      Density % = 35.68%  [Min = 35.00%,  Max = 55.00%]

PARTIAL is the command's verdict for a run of one check; the other checks
of the ECO belong to signoff/cwmb_eco.toml and ran in the runs above. The
global Activ density is 35.68%, against 35.45% in release 1.1 (r11) and
35.73% in r14. The ECO took out 6,301 of release 1.1's 68,189 decap cells
(581 sg13g2_decap_4 and 5,720 sg13g2_decap_8, counted from the two final
DEFs) and 2,031 filler cells in net, where its new cells went; the 12,075
new cells bring more Activ than the decaps they replace, so the density
rose by 0.23 points. Every other density is within its limits (Metal1 to
Metal5 38.0% to 52.3%, TopMetal1 51.6%, TopMetal2 48.1%, GatPoly 24.7%).

The raw deck output of that run (the front, back, wells, density and six
extra-rule reports), sorted by ``flow/macro_spacing.py --markers`` against
the 14 SRAM outlines of the ECO's final DEF, holds no marker: none inside an
SRAM, between two SRAMs, at an SRAM's edge against the block's shapes, or
elsewhere, as in r11.


Own checks on the ECO layout
----------------------------

The own checks ran as ``make eco-own-checks`` inside the clean checkout's
``make signoff`` (below), on an ECO layout whose DEF equals the working
build's, with that run's sign-off output for the EM and IR check.

.. table:: Own checks

   ============================  ==========================================
   Check                         Result
   ============================  ==========================================
   clocks                        pass: clk_core at the slow corner 1.502 to
                                 1.869 ns, skew 0.367 ns (SRAM pins 1.601
                                 to 1.828 ns); clk_mac skew 0.075 ns,
                                 test_tck 0.024 ns; no trunk tapered over
                                 5 um (r14: four)
   SRAM inputs                   pass, 3,476 inputs of 14 SRAMs
   scan chains                   pass, 11,748 flops on 8 chains of 1,468 or
                                 1,469, 82 kept off, scan enable fanout 8
   scan shift simulation         pass, 8 of 8 chains, 1,485 bits each
   four-state reset              pass, 13 control outputs known
   MBIST on the final netlist    pass, status 0x00002
   EM and IR at the peak window  pass: drop 9.00 mV VDD and 7.28 mV VSS at
                                 1.25 x (limit 24 mV); worst EM item 68.1%
                                 of the share (VDD, a Metal1 cell pin),
                                 42.4% (VSS)
   views against the pin table   pass, 118 LEF pins, 116 of 116 as in the
                                 pin table, 10 taps; three SDC views stand
                                 alone
   compare-views                 pass; phy_cell_ready hold 10.3, 22.4 and
                                 16.3 ps pessimistic at the slow, typical
                                 and fast corners (listed); every other
                                 port within 4.2 ps
   ============================  ==========================================

``make eco-peak-window`` measured the peak window of the patched
testbench's sustained run again on this build: 339,500 to 340,500 ns, as in
r14 and release 1.1, with 115,902 toggles (release 1.1: 115,819; mean window
75,324), which is the window that the ECO configuration's power check
counts. The power
check counts 88.1 mW in that window, against 79.2 mW in release 1.1 (same
build's sign-off of release 1.1 in the clean checkout): sequential cells
54.4 mW (48.1), clock network 19.8 mW (17.3), combinational cells 5.5 mW
(5.5) and the SRAMs 8.3 mW (8.3), with 1,282 more registers (11,830 against
10,548). The share of 60% and the factor of 1.25 are release 1.1's.

Clean checkout
--------------

A fresh clone of commit 8287544, with an empty build folder, ran ``make
signoff THREADS=8`` in 106 minutes. It built release 1.1's layout (9_eco.def
equal to r11's), signed it off, ran the own checks, built the ECO layout
(7_finish.def equal to the working build's) and signed that off with its own
checks:

.. code-block:: text

   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults
   (every own check of release 1.1 passed, as in r11)
   SIGNOFF FAIL cwmb_eco (not signed off): 26 passed; failed: record; open:
   bench, coverage, mutants, gatesim, goals; not applicable: levels, faults
   (every own check of the ECO layout passed, as above)

The record check failed because that commit's runs/signoff.csv had no rows
for the ECO configuration yet; the working build's ``--record`` run wrote
them (commit bef30de). make ended with status 1, since the ECO's sign-off
is not a pass.

After the ECO's figures were recorded, a second fresh clone, of commit
f4ffc83 (documents and records changed since 8287544, and the synthesis
rule of 1192eb9), ran ``make signoff THREADS=8`` in an empty build folder
in 96 minutes. It rebuilt both layouts with the same DEFs (9_eco.def md5
16a09c71, 7_finish.def md5 a5dc221f) and ended:

.. code-block:: text

   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults
   (every own check of release 1.1 passed)
   SIGNOFF OPEN cwmb_eco (not signed off): 27 passed; open: bench, coverage,
   mutants, gatesim, goals; not applicable: levels, faults
   (every own check of the ECO layout passed: clocks, SRAM inputs, scan,
   shift 8 of 8, reset 13 of 13, MBIST 0x00002, EM and IR 9.00 / 7.28 mV
   at 1.25 x, views, compare-views)

The record check now passes (17 of 17 for release 1.1, 16 of 16 for the
ECO), and the own checks made no second synthesis or layout. The ECO's
sign-off is OPEN, not PASS, so make reports a failure; that run's exit
status was not kept.

The own checks' first make redid synthesis and every layout stage of release
1.1, with no source changed: in an empty build folder the first make did not
record the checksums of the RTL files, which it took from a file list that
it had still to write. The rebuilt layout was equal to the first, and the
synthesis rule now takes that list from design.json when make starts
(commit 1192eb9), so that a second make in a fresh build does nothing.

Before and after
----------------

.. table:: Release 1.1 (r11), the first ECO layout (r14) and r15

   ================================  ==============  ==============  ==============
   Figure                            r11             r14             r15
   ================================  ==============  ==============  ==============
   idle cycles inside a symbol       100 (band)      0               0
   (walk run)
   first cell after its strobe,      126             126             126
   worst of the walk run
   setup, slow corner                +1.008 ns       -1.359 ns       +0.246 ns
   hold, fast corner                 +0.095 ns       > 0             +0.091 ns
   equiv                             6 of 6          5 of 6          6 of 6
   synthesized cells (sign-off's     55,476          --              63,406
   count, without the SRAMs)
   cell area                         1.187 mm2       --              1.349 mm2
   wire length                       4.33 m          --              5.20 m
   timed endpoints                   80,075          --              87,886
   power in the peak window          79.2 mW         --              88.1 mW
   IR drop at 1.25 x, VDD / VSS      8.65 / 6.83 mV  9.04 / 7.31 mV  9.00 / 7.28 mV
   worst EM item, VDD / VSS          72.6% / 42.0%   68.1% / 42.5%   68.1% / 42.4%
   clock skew, clk_core, slow        0.29 ns         --              0.367 ns
   utilization                       55.1%           --              58.2%
   global-route overflow             93 tracks       231 gcells      79 gcells
                                     (route stage)   (ECO route)     (ECO route)
   own clock check                   pass            4 trunks        pass
                                                     tapered
   Activ density (extra rules)       35.45%          35.73%          35.68%
   ================================  ==============  ==============  ==============

The r11 column's walk-run figures are those of the walk run on release
1.1's RTL (run r12). r14's power, area and wire figures were not recorded,
since that run stopped at the memory limit before its report. The overflow
of r11 counts tracks at the route stage's last global route; those of r14
and r15 count the gcell entries of the ECO's incremental global route.
