.. ------------------------------------------------------------------
.. r19_trunk_rounds.rst  ECO layout with the route's trunk rounds
.. ------------------------------------------------------------------

r19 ECO layout with the route's trunk rounds
============================================

Run r19 is the ECO layout of release 1.4: release 1.3's sources and patches,
laid out again after the ECO's route stage gained trunk rounds. It was built
by ``make eco-views`` with eight threads from release 1.1's routed database
as make rebuilds it (9_eco.def, md5 16a09c71, as r11's). The ECO's final DEF
is 7_finish.def, md5 1de3f2db; a second build after a change of comments only
gave the same DEF.

Cause
-----

In run r18 the own clock check failed on two clk_core trunk nets drawn at
minimum width (TAPER) for 8.40 and 5.04 um on Metal2, over the 5 um that it
allows a pin-access taper. The route stage's log counted 50.7 um of wire of
six nets that could not keep their rule away from pins (release 1.1's route:
0.1 um of one net). Reading the wire of the five that flow/eco_tapers.py
finds, and of their neighbours, in the route stage's DEF showed one cause. The router writes a ruled net at minimum
width where its double width and spacing would meet a wire that it loaded
from the start database or another net's pin, and it does not route round
them.

.. table:: Ruled nets narrowed by r18's route stage

   ====================================  ========  ==================================
   Net                                   Tapered   Beside it
   ====================================  ========  ==================================
   clknet_8_139__f_clk_core_entry21863   8.40 um   Via1 and Via2 of new cells' pins
                                                   (eco_5424, rebuffer26460,
                                                   eco_isolate_956) 0.49 um away; the
                                                   release path of the net is kept
   clknet_5_30_0_clk_core_entry21863     11.52 um  new signal wires on the next
                                                   Metal5 tracks; the reroute stage
                                                   happened to widen it again
   eco_clock_buffer_3_net                5.04 um   a release net's Via1 0.48 um away
   eco_clock_buffer_11_net               3.78 um   release and new wires beside it
   eco_clock_buffer_12_net               2.52 um   release and new wires beside it
   ====================================  ========  ==================================

Trials
------

Each trial ran the route stage alone on r18's input (4_repair.odb) or took
wires off r18's routed stage and routed them again, about 40 s a trial. Each
was judged by the router's count of narrowed wire and by the new script
flow/eco_tapers.py, which finds the tapered groups of changed ruled nets that
lie more than 0.5 um from their own Via1 access or hold a piece over 5 um.

.. table:: Trials on r18's route stage

   ==================================================  ==========================================
   Trial                                               Result
   ==================================================  ==========================================
   none (r18's route stage)                            50.7 um of 6 nets
   all ruled nets as the router's first nets           no change, the DEF equal byte for byte
   release trunks held dont_touch                      no change, the DEF equal byte for byte
   new trunks kept to Metal3 to Metal5                 71.2 um of 5 nets, 13.44 um on Metal4
                                                       beside a TopMetal1 strap's via stacks
   routed without timing                               41.8 um of 4 nets
   every ruled net routed again among loaded wires     145.2 um of 11 nets
   narrowed nets and nets within 1 um of their tapers  72.1 um of 6 nets, 19.20 um in one piece;
                                                       the trunks moved on to other loaded wires
   narrowed nets and nets within 1 um of their wire    71.5 um of 5 nets
   narrowed nets and every net in their bounding box   0.1 um of 1 net, 8,492 nets; setup after
                                                       the reroute stage's repair +0.97 ns
                                                       (router's extraction) against +1.08 ns
   narrowed nets and nets within 4 um of their wire    0.1 um of 1 net, 1,304 nets; setup +1.04 ns
   whole design routed again                           0.3 um of 2 nets; setup +0.75 ns, on a
                                                       release SRAM read path that the ECO may
                                                       not size
   ==================================================  ==========================================

Mend
----

After each detailed route, route_changes (flow/eco_common.tcl) writes the
stage's DEF, and flow/eco_tapers.py lists every ruled net, new or with a wire
changed since the start, that is narrowed away from its pins or in a piece
over 5 um, with every net that has wire or a via pad within 4 um of its wire.
Those wires are taken off and routed again, up to three rounds. The same
rounds follow the reroute stage's routes.

.. table:: Route stage of r19

   ========  ==================================================================
   Round     Result
   ========  ==================================================================
   route     14,796 nets touched, 49 new trunk nets with the trunk rule, 51
             ruled nets entered at the middle of their driver's pin; the six
             narrowed nets of r18
   1         5 narrowed nets and 1,407 nets near them routed again
   2         clknet_5_30_0 (0.72 um at 1.26 um from its pin) and 346 nets near
             it routed again
   check     no ruled net narrowed; the router counts 0.6 um of 2 nets at pins
   reroute   one cell from the margin repair, two nets routed again, no ruled
             net narrowed; setup +1.08 ns and hold +0.10 ns on the router's
             extraction, as in r18
   ========  ==================================================================

The global route reports 279, 191 and 58 congestion entries for the three
routes; the detailed routes leave no marker.

Sign-off
--------

``signoff run signoff/cwmb_eco.toml --record -j 8`` on the working build at
commit 863eece, after the views in views/eco had been updated (the frozen
list of ``make eco-frozen`` was unchanged):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 302 s
   PASS  clocks       33 of 33 items passed, 353 s
   PASS  routing      6 of 6 items passed, 732 s
   OPEN  gatesim      22 of 24 items passed, 816 s
   PASS  drc          3 of 3 items passed, 1156 s
   SIGNOFF OPEN cwmb_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: levels, faults, record

Every open item is the walk run's pilot-only cases and the checks that need
that run, as in r17 and r18.

.. table:: Before and after

   ===============================  ==================  ==================
   Figure                           r18 (release 1.3)   r19 (release 1.4)
   ===============================  ==================  ==================
   setup, slow, func and mbist      +0.981 ns           +1.003 ns
   setup, slow, shift               +1.696 ns           +1.621 ns
   hold, fast                       +0.089 ns           +0.088 ns
   cells added, removed             13,422, 1,783       13,413, 1,783
   cells resized, moved             0, 0                0, 0
   nets rerouted                    19,338              19,619
   wire length                      5.303 m             5.306 m
   power in the peak window         88.9 mW             88.9 mW
   trunk nets over the 5 um taper   2                   0
   ===============================  ==================  ==================

The stages before the route give the same DEFs as r18. The nine fewer added
cells come from the reroute stage's repair on the new wires: 5 fewer buffers
and 6 fewer inverters, 2 more delay cells, and a few new gates and one new
flop of another drive strength (cell counts of the two final DEFs).

Own checks
----------

``make eco-own-checks`` on the same build passes every check. The clock
check:

.. code-block:: text

   clk_core   slow    11533     31   1.553   1.877   0.324  pass
   clock       nets    wide um  tapered um  tapers
   clk_core     362   115503.3      1370.4    2025
   clk_mac       13     3588.8        52.6      68
   test_tck       8     2005.1        20.3      22
   PASS: clock insertion, skew and trunk width

r18 had 115,489.9 um wide and 1,406.4 um tapered on clk_core, and two nets
over the 5 um. The other checks give SRAM inputs (3,476 of 14 SRAMs), scan
(8 chains of 1,483 or 1,484 flops, shift simulation 8 of 8), reset (13 of 13
control outputs known), MBIST on the final netlist (status 0x00002), EM and
drop (9.06 mV VDD and 7.32 mV VSS at 1.25 times the peak window; worst EM
item 76.5% of the share on VDD, a Metal1 cell pin, and 43.1% on VSS, as in
r18), the views, and the comparison of the Liberty models with sign-off
(phy_cell_ready hold 7.1, 22.4 and 16.3 ps pessimistic at slow, typical and
fast; every other port within 4.2 ps). The peak window is r17's, as in r18.

Extra and density DRC
---------------------

The extra and density DRC configuration (signoff/cwmb_eco_drc.toml, check
drc only, own output folder, eight threads) ran on the ECO's GDS of the
working build in 42 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2496 s
   Activ      Density % = 35.72%  [Min = 35.00%,  Max = 55.00%]

The raw deck output of that run, sorted by ``flow/macro_spacing.py
--markers`` against the 14 SRAM outlines of the ECO's final DEF, holds no
marker in any of its ten reports.

Clean checkout
--------------

A fresh clone of the release commit daef7b9 under /work, beside the
repository, so that its lock check finds the locked limits, with an empty
build folder, ran ``make signoff THREADS=8`` in 71 minutes. It built release
1.1's layout (9_eco.def md5 16a09c71, as r11's), signed it off and ran its
own checks, then built the ECO (7_finish.def md5 1de3f2db, as the working
build's), signed it off and ran its own checks:

.. code-block:: text

   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN cwmb_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: levels, faults

Every own check of both layouts passed, the ECO's clock check included. The
ECO's run passed the lock, rebuilt and record checks (record 16 of 16).

Release run
-----------

``signoff run signoff/cwmb_eco.toml --release -j 8`` with its own output
folder, on the clean checkout's build of daef7b9:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL cwmb_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, goals; not applicable: levels, faults

The release bars take no pending item, so the walk run's listed cases fail
it, as in r17 and r18.
