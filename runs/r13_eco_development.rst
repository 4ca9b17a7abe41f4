.. ------------------------------------------------------------------
.. r13_eco_development.rst  Development runs of the release 1.2 ECO
.. ------------------------------------------------------------------

r13 Development runs of the release 1.2 ECO
===========================================

The ECO flow (``make eco``, tools/eco.mk and flow/eco_*) ran on release 1.1's
routed database as make rebuilds it (build/flow/9_eco, content-equal to run
r11's), eight threads, with the patches of eco/ as they stood at each step.
Each run synthesizes the patched copy with release 1.1's settings, copies the
changed registers' cones into the database, places the new cells alone with
every release cell locked, builds their clock, repairs on estimated wires,
routes incrementally, and repairs twice more on its own extracted parasitics,
each round followed by an incremental reroute. The whole flow takes about 10
minutes and the GDS about 10 more.

.. table:: ECO layouts and their worst setup slack at the slow corner

   ====  ======================================  ==================  ========================================
   Step  Change                                  Setup (slow)        Worst path or failure
   ====  ======================================  ==================  ========================================
   1     first layout of the walk, new flops     -0.111 ns           fetch_list_q to walk_minislot_q; clock
         hung on nearby clk_core leaves                              slew 152.9 ps on 8 pins (limit 150),
                                                                     own skew check 0.802 ns (limit 0.6)
   2     new flops on their own subtree from a   +0.043 ns           skew 0.428 ns, slew 94.2 ps, frozen,
         tap on the clk_core entry net                               clocks and slack pass in a sign-off subset
   3     map of the walker's list registered,    -4.10 ns            11.7 ns of logic from the list select
         grant lookup beside the encoder                             through the new lookup
   4     lookup from flat comparisons            -1.09 ns            walk_minislot_q to request_addr_q[7]
   5     grant fields registered, lookup after   see r14             walk_minislot_q loop, -0.18 ns after the
         the encoder                                                 first repair round, -0.45 ns after the
                                                                     second reroute
   ====  ======================================  ==================  ========================================

Steps 1 and 2 ran on the first form of the patch, steps 3 to 5 on the forms
that followed them in eco/02_cell_map_walk.patch. Step 2's clock structure is
the flow's: a sg13g2_buf_8 tap on the entry buffer's net, a subtree built for
the new sinks alone (131 buffers with 836 new flops), and delay buffers at its
root that bring the new sinks to the release's leaf arrivals. A tap three
levels down was tried first; the router took that net 670 um longer, a quarter
of the old sinks arrived up to 0.47 ns later, and the own skew check read
0.624 ns.

The walker's position loop and its grant lookup are the only paths that miss.
On the synthesized netlist without wires the loop keeps 2.9 ns and the lookup
2.7 ns of slack. On the layout the new cells cover a patch of about 780 by
520 um east of the interleaver, and the repair rounds do not converge: a round
that mends the loop on its own parasitics leaves it worse after the reroute
that follows. The last layout is signed off in run r14.
