.. ------------------------------------------------------------------
.. r10_fb_gap.rst  Sign-off run with 2 um between the FB pairs
.. ------------------------------------------------------------------

r10 Sign-off with 2 um between the FB pairs
===========================================

``make signoff`` ran on a clean checkout of commit b477152 with eight
threads. Since release 1.0 (r09, commit 789aec6) the floorplan keeps 2 um
between the stacked FB pairs, which abutted in r09 with Metal2 and NWell of
both SRAMs up to the shared edge, and the ECO stage repairs slew and
capacitance with a fifth of each limit in hand.

Before the margin change, the layout with the gap failed sign-off's
electrical check on one pin in a development run on the same flow:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_cell_path.u_frame_buffer.g_pair[3].u_pair.cell_q[15]$_DFF_PP0_/Q
        305.4 fF (at most 300)

The ECO stage had repaired that net to 270 fF on the flow's own
extraction. With 20% in hand, the rebuilt layout passed electrical (28 of
28) with setup +0.939 ns and hold +0.095 ns in the same kind of run.

Result
------

The sign-off command passed every check on this commit, but three own checks
failed, so this commit is not signed off and release 1.0 (r09) stays the
signed-off state.

.. code-block:: text

   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults

   check_em: FAIL VSS: 2 items over 60% of the DC limit
     pin   Metal1  0.1472 mA  allowed 0.1410 mA  104.4%  0.235 um pin
           (1510.43, 1761.9, 1510.62, 1760.98)
   FAIL: east edge position 1: LEF has phy_cell_data[15] at y 1071.42,
         document has phy_cell_data[15] at y 1069.32 (and 20 more)
   FAIL: slow hold at mac_out_tdata[*]: 23 of 32 ports beyond +20.0 or
         -60.0 ps, +20.5 ps at mac_out_tdata[26]
   FAIL: slow hold at mac_out_tlast: ... +20.2 ps at mac_out_tlast
   FAIL: slow hold at mac_out_tvalid: ... +20.1 ps at mac_out_tvalid

The EM check failed on one Metal1 pin stub of a cell in the north, at
x = 1510 um, whose neighbour carried the worst item of r08 and r09 (91.0% of
its share). The grid solver passes rail current through the pin shape where
it overlaps the rail, which the rail itself carries; the layout change moved
enough current onto that stub to cross the share. The cause was not
settled in this session.

The east-edge pins moved 2.1 um north with the FB gap, and the integration
notes' pin table still held r09's centres. The table now holds the new
centres, and flow/check_views.py passes on this run's LEF with it; the whole
target was not run again.

The Liberty models of this layout read up to 20.5 ps more hold slack at the
MAC outputs than the block has at the slow corner, just over the 20 ps that
compare-views allows there (16.3 ps in r08 and r09).

The layout of this run was drawn by ``make images-final`` on the same build; the
picture was replaced by release 1.1's and can be drawn again from commit b477152.

The deck's raw output no longer holds the M2.b markers at the FB pairs, but
it holds 1,032 NW.b1 markers where r09 had 516, so 2 um is not enough
between the pairs: the SRAMs' NWell must reach closer to their edges than
their abstracts show. The kit's extra and density rules and the release run
were not run on this commit, for lack of time.
