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

The kit's extra rules and its density rules ran once on this GDS with
``signoff run signoff/cwmb_drc.toml --only drc -j 4`` in an output folder of
its own (cwmb.toml with both decks switched on), in 78 minutes:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 4687 s
         pass deck: ran 862 KLayout rules, density
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density
              [%]: 35.00.' at (1388.64, 926.10) in cwmb [open: ...]
   SIGNOFF PARTIAL cwmb_drc (not signed off): 0 passed; open: drc

Only the global Activ density is left, 33.33% against 35%, 85,748 um2 short
over the whole block. Every row holds cells, the filler cells already carry
the kit's dummy Activ, and Activ fill may not lie over a cell, so it stays
open in signoff/pending for the chip's own fill.

Development runs of the same check on the layout of commit cd4ef50 found
the causes that the fill in the GDS merge now removes. Without fill, every
metal missed its global density and 84 windows of 800 um were under 25% (92
markers, Metal2 at 5% in the south-west window). A first fill cleared those
but put 221 pairs of tiles closer than the filler space (M2Fil.b to
M5Fil.b); tiles that come closer than the space to another tile are now
dropped. The global densities went from 27.1, 16.8, 19.7, 19.4, 15.7, 21.5
and 9.8% to 46.6, 39.0, 39.8, 47.0, 53.6, 51.6 and 47.8% on Metal1 to
TopMetal2. LVS on a filled GDS of that layout passed 13 of 13 (the fill is
floating metal), as it does in this run.

The deck's raw output on this GDS also holds 2,581 M2.b and 516 NW.b1
markers that sign-off does not count, because they lie inside the kit's
SRAMs. They run along y = 482.68 um, where the stacked FB pairs abut
(g_fb[5] on g_fb[0], g_fb[7] on g_fb[2]) and both macros draw Metal2 and
NWell up to that edge. Release 1.0 carries them. Commit 4b149ed keeps 2 um
between the pairs; its sign-off is the next run.

Release run
-----------

``signoff run signoff/cwmb.toml --release`` ran on the same build with its
own output folder, in 31 minutes. Its verdict and every line that is not a
PASS are below; notes repeated by several checks are given once.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults

   note: latches that are listed: 1
   note: compared only with test_scan_en = 0
   note: outputs not compared: test_scan_out[0] ... and 3 more
   note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes
         unrelated clocks, are not seen
   note: mode shift only shifts scan chains, and was not searched
   note: an input that the SDC times against a clock is taken as
         synchronous unless a [[crossing]] names it
   note: listed with a reason, and not verified: other/rst_mac_n,
         other/test_trst_n
   note: structure only: Gray coding, pulse widths and the data's
         stability are left to the bench
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
         capacitance times 1.12 and 0.88
   note: timed by set_max_delay alone, with no port budget: rst_core_n,
         rst_mac_n, test_trst_n
   note: control: set aside by rule, without proof, and redrawn: 105. Each
         changes only a RAM's idle pins, unused reads or order of words, or
         scan mode
   note: activity comes from a run without cell delays, so glitch power is
         left out
   note: activity is counted from 339500 to 340500 ns of the run's 498819
   note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   note: nets with a non-default rule were held to the LEF's spacing, not
         to that rule's
   note: static, with ideal supplies: VDD at the 5 points of power.sources;
         VSS at the 5 points of power.sources
   note: not a full proof: 86 of 35195 compare points rest on 20000 random
         cycles (u_cell_path.u_bit_loader.item_cells_q[2] ... and 83 more)
   note: black boxes, not checked inside: the kit's four SRAM macros
   note: the kit's extra rules were not run: this is a release of over
         10,000 cells
   note: density was not checked

The release run leaves out the kit's extra rules and the density rules for a
block of this size, so they ran apart, as given above. The own checks were
not repeated for the release run; they passed on the same build in the
``make signoff`` of this record.
