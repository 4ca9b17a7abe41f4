.. ------------------------------------------------------------------
.. r16_eco_setup_margin.rst  ECO layout with the new loads' buffers and the setup margins
.. ------------------------------------------------------------------

r16 ECO layout with the new loads' buffers and the setup margins
================================================================

Run r16 is the third ECO layout of release 1.2, made to close the setup
margin that r15 left open: +0.246 ns at the slow corner in func and mbist,
against the 0.9 ns that the specification keeps (section 6.4), with 190
endpoints under 0.9 ns. It was built by ``make eco-views`` with eight
threads from release 1.1's routed database as make rebuilds it (9_eco.def,
md5 16a09c71, as r11's), at commit 4421786, whose ECO sources differ from
r15's in the ECO repair stage and its settings only. The ECO's final DEF is
7_finish.def, md5 f6221e19.

Cause
-----

The paths under 0.9 ns in r15 were read from sign-off's slow func timing
and, path by path, with the router's timer on the same extraction:

- 166 of the 190 endpoints lay behind release nets to which the ECO had
  added far loads, on release cells that the ECO may neither size nor move.
  123 started at the bit loader's request_read_q: a new load 430 um away
  had led the repair to put two new buf_1 cells (1.03 ns) in front of the
  flop's release loads, the frame_grants entries' enable logic among them.
  36 started at the descriptors' count_q bits, 26 of them at count_q[4],
  whose net had gained two new gates 1,100 um away; 5 at the framer's remaining_q[4], whose net had
  gained the scan input of a new cell-map flop stitched after it, and 2 at
  the interleaver's symbols_q.
- 24 lay in the new walk logic, from walk_minislot_q back to the walker's
  registers: some 50 cell stages, placed close together (the worst path's
  cells within 130 um east to west). The repair on
  estimates had met its 1.0 ns there, and legalization (0.33 ns) and the
  incremental route (0.73 ns) took that away; the routed repair aimed at
  0.35 ns only.

Changes
-------

Two changes of the ECO repair stage (flow/eco_repair.tcl) and one setting
of the routed repair (flow/eco_reroute.tcl), with the settings in the
Makefile:

- every release net whose release driver gained new loads more than 30 um
  away gets a buffer beside that driver, which takes the new loads over;
  the release loads keep their wire, and the repair may size and buffer the
  new branch. 1,058 nets, 3,114 loads moved (1,016 of the buffers stay
  sg13g2_buf_2, the repair sized 42 others);
- setup is repaired to 1.6 ns on placement estimates (was 1.0 ns), since the
  new logic lost 0.15 to 0.33 ns to legalization and 0.3 to 0.7 ns to
  routing after that repair;
- the routed repair aims at 1.2 ns on the router's extraction (was
  0.35 ns), the specification's 0.9 ns plus the 0.16 to 0.23 ns that the
  router's extraction reads above sign-off's.

Trials
------

Seven trials ran the ECO's repair, route and routed-repair stages on copies
of r15's placed and clock-stitched database (stages 1 to 3 unchanged), in
scratch folders outside the repository, and were timed on an extraction by
flow/extract.tcl, which makes sign-off's parasitics, with the router's timer
in func mode at the slow corner (a scratch script, not committed). For the
build of r16 that script gives the figure that sign-off gave below, +0.373
ns with 23 endpoints under 0.9 ns.

.. table:: Trials of r16 (setup, slow corner, func)

   =====  ===========  ========  ========  ==============  =========  ===========
   Trial  Buffer for   Margin,   Margin,   Other           Router's   Extraction
          far new      esti-     routed                    figure     as sign-off
          loads        mates     repair                    (ns)       (ns; under
                       (ns)      (ns)                                 0.9 ns)
   =====  ===========  ========  ========  ==============  =========  ===========
   r15    none         1.0       0.35      --              +0.47      +0.246; 190
   t1     none         1.0       1.2       --              +0.54      +0.242; 191
   t2     30 um        1.0       1.2       --              +0.50      +0.161; 66
   t3     30 um        1.6       1.2       --              +0.53      +0.372; 23
   t4     30 um        2.0       1.2       --              +0.47      +0.337; 24
   t5     100 um       1.6       1.2       --              +0.47      +0.382; 23
   t6     30 um        1.6       1.2       router's        +0.53      +0.372; 23
                                           highest effort
   t7     30 um        1.6       1.2       repair's price  +0.47      +0.114; 27
                                           of area per
                                           period 60
                                           (was 20)
   =====  ===========  ========  ========  ==============  =========  ===========

The buffers for far new loads took the release paths out of the list (t2);
the higher margin on estimates gained 0.21 ns on the walk logic (t3), and
more margin (t4), more effort (t6) or a higher price of area (t7) gained
nothing. t5 (100 um, 622 buffers) came 0.01 ns above t3 after r16's build
had begun with t3's settings; the difference is within the spread of these
trials. r16's build gave t3's DEF bit for bit.

The ECO
-------

.. table:: ECO figures of r16 against r15

   ==========================================  ==============  ==============
   Figure                                      r15             r16
   ==========================================  ==============  ==============
   release nets whose far new loads got a      --              1,058 nets,
   buffer of their own                                         3,114 loads
   cells added by the repair on estimates      1,485           1,640
   record: cells_added, removed, resized,      12,075, 1,720,  12,953, 1,720,
   moved; nets_rerouted                        0, 0; 17,314    0, 0; 18,329
   decap cells taken out (of 68,189)           6,301           6,684 (677
                                                               decap_4, 6,007
                                                               decap_8)
   filler cells taken out, net                 2,031           2,727
   global-route overflow at the ECO route      79 gcells       267 gcells
   scan chains                                 8, of 1,468 or  8, of 1,468 or
                                               1,469 flops     1,469 flops
   ==========================================  ==============  ==============

The flow's own setup slack at the slow corner through the stages: +0.85 ns
after the repair on estimates and legalization, +0.53 ns on the router's
extraction after the incremental route, +0.53 ns after the routed repair
and the margin repair, and +0.373 ns in sign-off. The overflow of the
incremental global route rose from 79 to 267 gcells, in the same patch of
new cells, with the buffers' nets among those it names; detailed routing
left no marker and sign-off's routing check passes.

Sign-off
--------

``signoff run signoff/cwmb_eco.toml --record -j 8`` on the working build
ended in 28 minutes:

.. code-block:: text

   SIGNOFF FAIL cwmb_eco (not signed off): 25 passed; failed: rebuilt;
   open: bench, coverage, mutants, gatesim, goals; not applicable: levels,
   faults, record

   FAIL  rebuilt      1 of 4 items passed
         fail views/eco/cwmb_fast.lib, cwmb_slow.lib, cwmb_typ.lib: 46
         entries differ from build/eco/views

The rebuilt check runs first, and it compared the Liberty models of r15
that were still committed: the updated models were copied into views/eco
40 seconds after the run began (commit 2a78983). The release run below
and the clean checkout ran it on the updated models, where it passes. The
open items are those of r15 (the walk run's pilot-only cases, and the
checks that need the walk run), with the same lines. Every other check
passes: equiv 6 of 6 (11,830 registers), rtl 7 of 7 (85 of 39,041 points on
random cycles, as in r15), slack 60 of 60, frozen 7 of 7 (1,720 placement
and 1,482 clock-tree changes allowed, as in r15), clocks 33 of 33, routing
6 of 6, lvs 13 of 13, drc, ir, power, electrical 28 of 28.

.. table:: Timing of r16 in sign-off (worst slack, ns)

   ======  ===================  ===================  ===================
   Mode    slow, setup / hold   typical              fast
   ======  ===================  ===================  ===================
   func    +0.373 / +0.245      +1.726 / +0.149      +2.097 / +0.088
   mbist   +0.373 / +0.245      +1.726 / +0.149      +2.097 / +0.088
   shift   +1.766 / +0.245      +3.372 / +0.149      +3.480 / +0.088
   ======  ===================  ===================  ===================

23 endpoints of sign-off's slow func timing are under 0.9 ns (r15: 190),
all in the interleaver's walk logic: 22 paths from walk_minislot_q and one
from fetch_list_q, to walk_minislot_q (8), fetch_symbol_q (5),
request_addr_q (3), fetch_list_q (2) and one each of walk_profile_q,
walk_last_q, request_end_q, fetch_frame_q and fetch_active_q; mbist gives
the same 23. The release paths are back above 0.9 ns. The walk loop is
deep in the synthesized netlist itself: the ECO's synthesis, with release
1.1's settings, which aim at the clock and not at the clock less the
margin, estimated that loop to meet 8.69 ns with 0.06 ns to spare (its
FLOW-040 and FLOW-046 notes name walk_minislot_q to walk_minislot_q), and
the layout's repairs reach +0.37 ns on it. The setup margin stays open in
signoff/pending, narrowed to these endpoints.

Release run
-----------

``signoff run signoff/cwmb_eco.toml --release -j 8``, own output folder, on
the same build after the figures and the Liberty models were committed
(commit 2a78983), ended in 31 minutes:

.. code-block:: text

   SIGNOFF FAIL cwmb_eco (not signed off): 27 passed; failed: bench,
   coverage, mutants, gatesim, goals; not applicable: levels, faults

Every line of it that is not a PASS, as in r15:

.. code-block:: text

   ERROR coverage     1 of 2 items passed
         error run: run test=walk of cwmb_tb does not pass (listed)
   FAIL  bench        16 of 17 items passed
         fail run/test=walk (listed in signoff/pending)
   ERROR mutants      0 of 1 items passed
         error run: with no mutant on, run test=walk does not pass (listed)
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=walk, fail final/test=walk (listed)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        3 of 5 items passed
         error bench_band_idle_cycles: this run measured no figure
         error bench_first_cell_cycles_max: this run measured no figure
   N/A   faults       no [[fault]] is listed for this run

The rebuilt check passed (4 of 4) on the committed models, and the record
check (16 of 16) against the figures of the --record run. The walk run's
four cases give the figures of r15 (band_open 68 and band_worst 126 cycles
to the first cell, 0 idle cycles in every case).

Own checks on the ECO layout
----------------------------

``make eco-own-checks THREADS=4`` on the working build, with the --record
run's output for the EM and IR check, ended with status 2 on one failure,
the own clock check's trunk width:

.. code-block:: text

   FAIL: eco_clock_buffer_26_net: 5.28 um on Metal3 at 0.200 um, minimum 0.200 um

A net of the ECO's own clk_core subtree, above its leaves and with the
trunk rule, runs 5.28 um at minimum width on Metal3 from a pin's access
point, over the 5 um that the check allows a taper at a pin. The
incremental route stage laid it so (the net's wire is the same in the route,
reroute and finish stages); in r15 no trunk tapered over 5 um. No later stage
routes that net again, and this run does not mend it; it is listed in
signoff/pending. Two trials in a scratch folder routed that net alone
again with the ECO's incremental routing procedure, one on the reroute
stage's database (before fill) and one on the finished database: each left
the net open at one clock buffer's input pin, so a fix needs more than a
reroute of that net, for example the trunk nets routed before the other
changed nets in the route stage. Every other own check passes:

.. table:: Own checks of r16

   ============================  ==========================================
   Check                         Result
   ============================  ==========================================
   clocks, insertion and skew    pass: clk_core at the slow corner 1.533 to
                                 1.880 ns, skew 0.347 ns (r15: 0.367);
                                 clk_mac 0.075 ns, test_tck 0.024 ns
   clocks, trunk width           fail: one ECO trunk net tapered 5.28 um
   SRAM inputs                   pass, 3,476 inputs of 14 SRAMs
   scan chains                   pass, 8 chains of 1,468 or 1,469 flops
   scan shift simulation         pass, 8 of 8 chains, 1,485 bits each
   four-state reset              pass, 13 control outputs known
   MBIST on the final netlist    pass, status 0x00002
   EM and IR at the peak window  pass: drop 9.00 mV VDD and 7.28 mV VSS at
                                 1.25 x (limit 24 mV); worst EM item 68.1%
                                 of the share (VDD, a Metal1 cell pin),
                                 42.4% (VSS), as in r15
   views against the pin table   pass, 118 LEF pins, 116 of 116 as in the
                                 pin table; three SDC views stand alone
   compare-views                 pass; phy_cell_ready hold 3.4, 22.4 and
                                 16.3 ps pessimistic at the slow, typical
                                 and fast corners (listed); every other
                                 port within 4.2 ps
   ============================  ==========================================

The power check counts 88.16 mW in the peak window (r15: 88.12 mW;
release 1.1: 79.2 mW), with the window of r15, which the patched RTL's
sustained run sets and the layout does not change.

Extra and density DRC
---------------------

The extra and density DRC configuration (signoff/cwmb_eco_drc.toml, check
drc only, own output folder, eight threads) ran on the ECO's GDS of the
working build in 60 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3599 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
         RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist,
         RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL cwmb_eco_drc (not signed off): 1 passed; not run: lock,
   design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
   crossings, frozen, placement, macros, grid, routing, antenna, power, ir,
   lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
   exceptions, rebuilt, levels, goals, faults, record

   Activ      Density % = 35.72%  [Min = 35.00%,  Max = 55.00%]

PARTIAL is the command's verdict for a run of one check. The global Activ
density is 35.72%, against 35.68% in r15 and 35.45% in release 1.1 (r11).
The ECO took out 6,684 of release 1.1's 68,189 decap cells (677
sg13g2_decap_4 and 6,007 sg13g2_decap_8, counted from the two final DEFs;
r15: 6,301) and 2,727 filler cells in net (r15: 2,031); its new cells,
1,058 buffers more than r15's among them, bring more Activ than the
decaps they replace. Every other density is within its limits (Metal1 to
Metal5 38.0% to 52.3%, TopMetal1 51.6%, TopMetal2 48.1%, GatPoly 24.7%).

The raw deck output of that run (front, back, wells, density and six
extra-rule reports), sorted by ``flow/macro_spacing.py --markers`` against
the 14 SRAM outlines of the ECO's final DEF, holds no marker: none inside an
SRAM, between two SRAMs, at an SRAM's edge against the block's shapes, or
elsewhere, as in r15.

Clean checkout
--------------

A fresh clone of commit c116b1e (the ECO sources of 4421786, the committed
Liberty models and figures of r16, and the pending rows) in a folder outside
the working tree, with an empty build folder, ran ``make signoff THREADS=8``
in 85 minutes, while the extra DRC above ran beside it. It built release
1.1's layout (9_eco.def md5 16a09c71, as r11's), signed it off and ran its
own checks, built the ECO layout (7_finish.def md5 f6221e19, equal to the
working build's), and signed that off with its own checks:

.. code-block:: text

   SIGNOFF PASS cwmb: 30 passed; not applicable: lock, frozen, levels, faults
   (every own check of release 1.1 passed: clocks, SRAM inputs, scan,
   shift 8 of 8, reset 13 of 13, MBIST 0x00002, EM and IR 8.65 / 6.83 mV
   at 1.25 x, views, compare-views)
   SIGNOFF OPEN cwmb_eco (not signed off): 26 passed; open: bench,
   coverage, mutants, gatesim, goals; not applicable: lock, levels, faults
   (every own check of the ECO layout passed but the clock check's trunk
   width, which failed on eco_clock_buffer_26_net as above)

The lock check had nothing to compare there: the clone's parent folder holds
no copy of the locked limits, so the command reports it not applicable. In
the working tree at the same commit, ``signoff run signoff/cwmb_eco.toml
--only lock`` (own output folder) passed 1 of 1, and the --record and
release runs above passed it too. The record check passed (17 of 17 for
release 1.1, 16 of 16 for the ECO), the rebuilt check 4 of 4 for each, and
make ran each synthesis and each layout stage once. make ended with status
2, since the ECO's sign-off is OPEN and one of its own checks failed.

Before and after
----------------

.. table:: Release 1.1 (r11), r15 and r16

   ================================  ==============  ==============  ==============
   Figure                            r11             r15             r16
   ================================  ==============  ==============  ==============
   setup, slow corner, func/mbist    +1.008 ns       +0.246 ns       +0.373 ns
   endpoints under 0.9 ns            0               190             23
   hold, fast corner                 +0.095 ns       +0.091 ns       +0.088 ns
   equiv                             6 of 6          6 of 6          6 of 6
   cell area                         1.187 mm2       1.349 mm2       1.360 mm2
   wire length                       4.33 m          5.20 m          5.25 m
   power in the peak window          79.2 mW         88.1 mW         88.2 mW
   IR drop at 1.25 x, VDD / VSS      8.65 / 6.83 mV  9.00 / 7.28 mV  9.00 / 7.28 mV
   worst EM item, VDD / VSS          72.6% / 42.0%   68.1% / 42.4%   68.1% / 42.4%
   clock skew, clk_core, slow        0.29 ns         0.367 ns        0.347 ns
   utilization                       55.1%           58.2%           58.4%
   global-route overflow             93 tracks       79 gcells       267 gcells
                                     (route stage)   (ECO route)     (ECO route)
   own clock check                   pass            pass            one trunk
                                                                     tapered
                                                                     5.28 um
   Activ density (extra rules)       35.45%          35.68%          35.72%
   ================================  ==============  ==============  ==============
