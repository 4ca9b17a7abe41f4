.. ------------------------------------------------------------------
.. r09_release.rst  Release candidate that signs off release 1.0
.. ------------------------------------------------------------------

r09 Release candidate and release run
=====================================

``make signoff`` ran on a clean checkout of commit 789aec6 with eight
threads, 52 minutes from RTL to the last own check. Since r08 the commit
holds the recorded figures of r08, the scan check that follows inverter
pairs, and the metal fill that keeps the filler space between tiles. The
flow is deterministic, so the DEF and netlist equal r08's and only the GDS
differs, by its fill.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 86 of 35195 compare points rest on 20000
         random cycles (u_cell_path.u_bit_loader.item_cells_q[2], ...)
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults

Every own check of the same target passed: clock insertion, skew and trunk
width; all SRAM inputs from reset-free registers; the eight scan chains and
their shift simulation; the four-state reset simulation (13 of 13 control
outputs known); MBIST on the final netlist (status 0x00002); current
density and drop at 1.25 times peak (no item over 60% of its DC limit); the
stand-alone SDC views; the LEF pins against the integration notes; and the
Liberty models against sign-off's port timing within the bounds of
``compare-views``.

The figures equal r08's (runs/r08_release_candidate.rst): setup +1.017 ns
in func and mbist and +1.678 ns in shift, hold +0.098 ns at the fast corner
in every mode, 79.7 mW in the peak window, 6.22 mV and 6.49 mV of static
drop at the peak, 55,476 synthesized and 67,376 placed cells.

.. table:: Hold margin before and after the closure

   ==========================  =================  ==================
   Figure                      r07 (122482b)      r09 (789aec6)
   ==========================  =================  ==================
   Hold, fast, every mode      +0.029 ns          +0.098 ns
   Hold, typical               --                 +0.159 ns
   Hold, slow                  +0.178 ns          +0.262 ns
   Setup, slow, func/mbist     +0.979 ns          +1.017 ns
   Setup, slow, shift          +1.802 ns          +1.678 ns
   ==========================  =================  ==================

Extra DRC rules and density
---------------------------

The kit's extra rules and density rules run on this GDS with
signoff/cwmb_drc.toml (cwmb.toml with both decks switched on), in an output
folder of their own. That run had not ended when this record was first
written; its result is added below when it ends.

Release run
-----------

``signoff run signoff/cwmb.toml --release`` runs on the same build with
its own output folder. It had not ended when this record was first written;
its verdict is added below when it ends.
