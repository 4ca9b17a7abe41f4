.. ------------------------------------------------------------------
.. r11_release_1_1.rst  Release 1.1 sign-off run
.. ------------------------------------------------------------------

r11 Release 1.1
===============

``make signoff`` ran on a clean checkout of commit 300c65e with eight
threads and an empty build folder, followed by the extra and density DRC
configuration on its GDS and ``signoff run signoff/cwmb.toml --release`` on
the same build, each with its own output folder. Release 1.1 is built from
the RTL of release 1.0. Only the floorplan, pin, grid, placement, clock
tree, routing, ECO and GDS merge scripts changed.

Changes and their causes
------------------------

Macro spacing. r09's GDS held 2,581 M2.b and 516 NW.b1 markers where the
stacked FB pairs abutted, inside the SRAMs, which sign-off does not count.
r10's 2 um gap cleared M2.b and showed 1,032 NW.b1. Those came from
sign-off's stand-in for the kit's SRAMs in its checked GDS, which keeps an
SRAM's NWell within 3 um of another outline without the ties that join it,
so each NWell strip counts as its own net. The kit's deck on the full
layouts is clean at 2 um. ``make macro-spacing`` (flow/macro_spacing.py)
places each facing pair on scratch layouts and runs the kit's main deck and
extra rules, with each SRAM alone beside it:

.. code-block:: text

   case (sample window)        rule                pair  alone  added  in gap
   FB, gap 0 (release 1.0)     M2.b                 242      0    242     242
                               metal1_pin_Offgrid   384    384      0       0
   FB, gap 2 um (r10)          metal1_pin_Offgrid   384    384      0       0
   FB, gap 3.78 um (r11)       metal1_pin_Offgrid   384    384      0       0
   MAP, pin edges 60 um apart  (none)                 0      0      0       0
   MAP, columns 40 um apart    metal1_pin_Offgrid    72     72      0       0
   ING beside ACC, 60 um       (none)                 0      0      0       0

The gaps that the drawn layers need are 3.78 um between the FB top edges and
between the MAP pin edges (NWell 0.225 um past a pin edge), and 1.92 um
between the side edges of the MAP columns and of ING and ACC. The extra rules
take over ten minutes on one whole SRAM, so they ran on each SRAM alone only
in the sample windows.

The lone FB and MAP SRAMs carry the kit's own metal1_pin_Offgrid markers
(1,024 and 512 on the whole macro). The FB pairs now keep 3.78 um (NW.b1's
1.8 um from the drawn NWell at their top edges, rounded up to one row), taken
from the pair channels, so that the FB block keeps release 1.0's height.

Pins. r10's pin placer moved the 21 east pins 2.1 um north and reordered 86
west and south pins. Every signal pin is now placed from
flow/pin_table.tsv, generated from release 1.0's LEF, and the views check
holds the built LEF and the integration notes to it. It failed on r10's LEF
(107 faults) and on release 1.0's LEF with mac_in_tdata[0] moved one Metal3
track (0.42 um), and passes on this run's LEF with all 116 pins equal.

EM east of the ACC. VSS takes the lower TopMetal2 strap of each pair, so its
top strap ended 125 um short of the taps, and the VSS tap at x = 1470 um is
the only tap over standard cells. Its strap carried the tap current alone
over that length, and the Metal1 rails to the VSS strap 45 um east carried
the difference between the two straps (1.61 mA in total across x = 1492 um
in r10, against 0.13 mA one strap pair further east). Two VSS TopMetal2
straps now tie the VSS straps together there, and a TopMetal2 bar inside the
block lands each tap also on the strap of its rail 45 um away. The EM check
had also counted about 55,000 VSS and 60,000 VDD segments of real metal as
links from cell pins by position alone (up to 10.4 mA on a TopMetal1 strap);
every segment is now judged, and the extended check failed on r10's VDD
currents with one TopMetal1 segment scaled by 30 (115.8%), which the old
check passed.

Clock entry and the PHY registers. An sg13g2_buf_16 at each clock pin drives
its tree, the clk_mac logic stays in a region 200 um deep at the west edge,
and the strobe and PHY output registers are placed beside their pins. A
development run with the entry buffers but the registers left where global
placement put them (strobe register 828 um, output registers about 190 um
from their pins) read single ports of the models up to 0.24 ns off sign-off
(phy_sym_strobe setup at the slow corner), behind a sg13g2_buf_1 port buffer
driving 93 fF at a 0.48 ns slew. The comparison's flat session now also takes
sign-off's own reference registers: two registers within a picosecond of
the mean arrival had swapped between sessions and moved the MAC ports by
1.4 ps at the slow corner.

Activ density. Decap cells fill two rows of every five before detailed
routing (68,189 cells).

Result
------

``make signoff`` ended in 55 minutes with exit status 0: the sign-off
command passed every check, and every own check passed (clocks, SRAM inputs,
scan chains and shift, four-state reset, MBIST on the final netlist, EM and
IR, views and the Liberty comparison).

.. code-block:: text

   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults
   check_em: VDD: 1002819 segments and vias at 1.25 x the analysed current, 0 over 60% of the LEF's DC limit
   check_em: VSS: 1139024 segments and vias at 1.25 x the analysed current, 0 over 60% of the LEF's DC limit
   PASS: build/views/cwmb.lef agrees with doc/integration.rst: 118 LEF pins, 116 as in the pin table,
         21 on the east edge, 10 supply taps on TopMetal2
   PASS: no Liberty slack over sign-off's by more than 5.0 ps at a PHY port or 20.0 ps at a MAC port,
         nor under it by more than 60.0 ps

The extra and density DRC configuration (signoff/cwmb_drc.toml, check drc
only, own output folder) ran on the GDS of this build in 62 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3706 s
   Activ      Density % = 35.45%  [Min = 35.00%,  Max = 55.00%]

Its raw output, which also holds what sign-off does not count inside the
kit's SRAMs, was sorted by ``flow/macro_spacing.py --markers`` against the 14
macro outlines: no marker in any deck, neither inside an SRAM, between two
SRAMs, between an SRAM and the block's shapes, nor anywhere else.

``signoff run signoff/cwmb.toml --release`` on the same build, with its own
output folder, ended in 25 minutes:

.. code-block:: text

   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults

Every line of it that is not a PASS:

.. code-block:: text

   N/A   frozen   the configuration freezes nothing
   N/A   levels   no macro is a hardened block with a gds and no netlist
   N/A   faults   no [[fault]] is listed for this run
   note: latches that are listed: 1
   note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
   note: mode shift only shifts scan chains, and was not searched
   note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   note: listed with a reason, and not verified: other/rst_mac_n, other/test_trst_n
   note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   note: compared only with test_scan_en = 0 (equiv and rtl)
   note: outputs not compared: test_scan_out[0] to test_scan_out[7] (equiv and rtl)
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_mac_n, test_trst_n
   note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   note: activity comes from a run without cell delays, so glitch power is left out
   note: activity is counted from 339500 to 340500 ns of the run's 498819
   note: not a full proof: 85 of 35195 compare points rest on 20000 random cycles
   note: black boxes, not checked inside: the four SRAM masters (the kit's), in drc and lvs
   note: control: set aside by rule, without proof, and redrawn: 105 (mutants)
   note: static, with ideal supplies: VDD and VSS at the 5 points of power.sources
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

The extra rules and density that the release run leaves out are the
configuration that ran above, on the same GDS.

The layout was the same as that of the development runs: the final DEF's
components, nets and supply nets have the same checksum. The recorded figures
in runs/signoff.csv came from those runs, and the record check passed (17 of
17). The MBIST power configuration ran on this build with its own output
folder (signoff/cwmb_mbist_power.toml, power and ir): 140.0 mW, and the EM
check on its currents passed with 68.3% worst (a VDD Metal1 pin) and 58.0%
on VSS, and drops of 13.12 mV on VDD and 12.35 mV on VSS at 1.25 times its
window.

doc/power.rst and its pictures were generated from this build by ``make
power-report`` (the window search of tests/power/peak_window.py was taken
from the same RTL's earlier run, and the second and third windows got their
own power runs here). The report's tap currents had summed the solver's
currents that leave each tap's pin. With the TopMetal2 bars that sum read
68.42 mA on VDD against the 65.98 mA that the power needs, since the solver
gives currents without their direction and current now turns at the bar, so
the report stopped. It now sums the currents that leave the tap's own
TopMetal2, its pin and its bar, and the rails' sums match the power within 1%.

Before and after
----------------

The following table compares release 1.0 (r09) with this run.

.. table:: Release 1.0 and release 1.1

   ======================================  ========================  ========================
   Figure                                  r09, release 1.0          r11, release 1.1
   ======================================  ========================  ========================
   Gap between the stacked FB pairs        0 um                      3.78 um
   Raw deck markers between two macros     2,581 M2.b, 516 NW.b1     none
   Global Activ density (35% minimum)      33.33%                    35.45%
   Signal pins at release 1.0's place      116 of 116                116 of 116 (checked)
   Setup, func and mbist, slow             +1.017 ns                 +1.008 ns
   Setup, shift, slow                      +1.678 ns                 +2.022 ns
   Hold, fast                              +0.098 ns                 +0.095 ns
   clk_core insertion, skew (own, slow)    1.96 ns, 0.35 ns          1.83 ns, 0.29 ns
   Port skew (sign-off)                    0.091 ns                  0.123 ns
   Power at the peak window                79.7 mW                   79.2 mW
   Drop at 1.25 x peak, VDD and VSS        7.77 mV, 8.11 mV          8.65 mV, 6.83 mV
   Worst EM item, VSS                      91.0% (Metal1 pin,        42.0% (Metal1 pin,
                                           1504.2, 1768.7 um)        762.6, 1534.7 um)
   Worst EM item, VDD                      43.1%                     72.6% (decap pin in the
                                                                     FB channel, 1189.6, 707.2)
   MBIST power, drop, worst EM item        141.5 mW, 15.1 mV,        140.0 mW, 13.1 mV, 68.3%
                                           128% (development run)
   Liberty models, MAC ports               up to 16.3 ps             up to 2.9 ps
   Liberty models, PHY ports               within 3.7 ps, holds      within 4.1 ps, one hold
                                           39.9 and 52.2 ps less     19.1 ps less
   Wire length                             4.43 m                    4.33 m
   ======================================  ========================  ========================

The worst VDD item is a Metal1 pin of a decap cell in the FB channel, where
the rail current passes through the pin shape, since the decap draws no
switching current. The worst EM items east of the ACC, 66.7 to 68.7% on the
rails and 91.0% on the pins in release 1.0, are now all below the rest of the
core's worst items.

The clock entry buffers sit with their near edge within 4 um of the clock
pins; their input pins are 5.1 um (clk_core), 20.2 um (clk_mac) and 16.4 um
(test_tck) from the pin centres, because the sg13g2_buf_16 input lies inside
its wide cell. The commit message of 300c65e gives the wire length as 4.33
mm; it is 4.33 m, as above.

Not run
-------

Power and drop in scan shift, a glitch-aware power figure and chip-level
flat timing were not run. During the own checks, make built the Liberty
views once more although nothing they read had changed; the rebuilt files
were equal to the committed ones.
