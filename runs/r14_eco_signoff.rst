.. ------------------------------------------------------------------
.. r14_eco_signoff.rst  Sign-off of the release 1.2 ECO layout
.. ------------------------------------------------------------------

r14 Sign-off of the release 1.2 ECO layout
==========================================

``make eco`` and ``make eco-views`` ran on the sources of commit 8df8032 with
eight threads, from release 1.1's routed database as make rebuilds it
(content-equal to r11's), in 20 minutes for the layout and GDS. The sign-off
command then ran the ECO's configuration, ``signoff run
signoff/cwmb_eco.toml -j 8 --record``, beside the extra and density DRC
configuration with its own output folder (``signoff run
signoff/cwmb_eco_drc.toml --only drc -j 4``) and the project's own checks on
the ECO layout. The machine ran out of memory 27 minutes in, after the ir
check, and stopped the sign-off run, so it wrote no report and recorded no
figures. The checks it had not reached (routing, crossings, drc, lvs, rtl
and goals) were started again with their own output folder (``--only
routing,crossings,drc,lvs,rtl,goals -j 6``); record, levels and faults were
not run. The layout is not signed off.

The ECO
-------

.. table:: ECO figures

   ==========================================  ==========================
   Figure                                      Value
   ==========================================  ==========================
   patched RTL, synthesized                    63,420 cells (58,682
                                               without buffers and ties)
   registers with a new cone, or new           1,282 flops added
   gates of the copied cones, ties             7,788 and 156
   release cells removed (old cones)           1,105
   clock buffers added (own subtree)           199
   fill and decap cells taken out              17,205
   scan chains                                 8, of 1,468 or 1,469 flops
   ==========================================  ==========================

Sign-off
--------

The first run's lines, up to the ir check:

.. code-block:: text

   PASS  lock, rebuilt (4 of 4), design, size, structure, placement, antenna,
         grid, parasitics, electrical, corners, frozen (7 of 7), constrained,
         clocks (33 of 33), exceptions, sdc, power, macros, ir
   OPEN  bench        16 of 17: run/test=walk (listed)
   ERROR coverage     run test=walk of cwmb_tb does not pass
   ERROR mutants      with no mutant on, run test=walk does not pass
   FAIL  slack        setup/func/slow_1p08V_125C: -1.3589 ns,
                      walk_minislot_q[4] to fetch_symbol_q[1]; 23 of 25437
                      endpoints miss, by 23.74 ns in all (mbist the same)
   ERROR equiv        19 of 11830 registers' next states are undecided:
                      u_cell_path.u_bit_loader.item_cells_q[3] and on
   FAIL  gatesim      22 of 24: synth/test=walk and final/test=walk

The second run passed the rest of the layout checks:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 144 s
   PASS  routing      6 of 6 items passed, 1474 s
   PASS  lvs          13 of 13 items passed, 1583 s
   PASS  rtl          7 of 7 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 1734 s
   ERROR goals        0 of 4 items passed: this run measured no figure
                      bench_band_idle_cycles (nor the others)

Its goals check could not judge the goals, since that run measured no bench
or size figure; in the first run the walk run's failure left the ECO goals
without their figures, so the goals stay open. The extra and density DRC configuration passed on the ECO's GDS:

.. code-block:: text

   signoff run signoff/cwmb_eco_drc.toml --only drc -j 4
   PASS  drc          3 of 3 items passed, 3794 s
   Activ      Density % = 35.73%  [Min = 35.00%,  Max = 55.00%]

The global Activ density rose from 35.45% (r11) to 35.73%: the ECO took out
17,205 fill and decap cells and added 7,788 gates, 1,282 flops and 199 clock
buffers. The raw deck output between the macros was not sorted for this GDS.

The walk run fails as listed (runs r12 and r13): band_strict and band_random
pass, with no idle cycle inside any symbol and every first cell at the fixed
latency, and band_open and band_worst fail on symbols that open with pilot-only
reads. Coverage, mutants and the gate-level runs need every run to pass, so
the walk run's miss stops them too.

Setup misses on the walker's position loop and its paths to the request and
symbol registers. The flow's own timing read -0.18 ns after the incremental
route, -0.45 ns after the first repair round and its reroute, and the
sign-off's -1.36 ns after the second: each round mends the paths on its own
parasitics and the reroute that follows lengthens them again. Hold passes at
every corner.

equiv cannot decide the loader's item_cells_q bits. Their function is unchanged
by the patch, so the ECO kept release 1.1's gates for them, while the
resynthesized netlist builds the same sums as another adder tree, which the
proof does not match (release 1.1's rtl check rests the same bits on random
cycles).

Own checks on the ECO layout
----------------------------

.. table:: Own checks

   ============================  ==========================================
   Check                         Result
   ============================  ==========================================
   SRAM inputs                   pass, 3,476 inputs of 14 SRAMs
   scan chains                   pass, 11,748 flops on 8 chains
   scan shift simulation         pass, 8 of 8 chains
   four-state reset              pass, 13 control outputs known
   MBIST on the final netlist    pass, status 0x00002
   views against the pin table   pass, 116 of 116 pins, 10 taps
   compare-views                 pass; phy_cell_ready hold 16.3 ps
                                 pessimistic at the fast corner, as in r11
   EM and IR at the peak window  pass: drop 9.04 mV VDD and 7.31 mV VSS at
                                 1.25 x; worst EM item 68.1% of the share
                                 (VDD), 42.5% (VSS)
   clocks                        fail: trunk nets tapered over 5 um, one
                                 release net (clknet_8_139__f) that the
                                 reroute took again and three nets of the
                                 new subtree
   ============================  ==========================================

The patched testbench's sustained run has its peak window at 339,500 ns, as
release 1.1's, with 115,902 toggles against 115,819.

The pictures of this layout (``make eco-images``) are committed as
doc/images/cwmb_eco_routed.png and doc/images/cwmb_eco_congestion.png. The
ECO's incremental global route left 231 gcell entries over capacity, against
55 in release 1.1's route stage, all in the patch of new cells between the
ING, ACC and MAP SRAMs, where the walker's paths run.
