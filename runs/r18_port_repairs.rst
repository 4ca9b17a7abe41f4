.. ------------------------------------------------------------------
.. r18_port_repairs.rst  ECO layout of the MAC and TAP port repairs
.. ------------------------------------------------------------------

r18 ECO layout of the MAC and TAP port repairs
==============================================

Run r18 is the ECO layout of release 1.3: release 1.2's sources with three
repairs at the MAC and TAP ports (eco/04_port_fault_fixes.patch) and the
testbench runs that show them (eco/03_port_fault_tests.patch). It was built
by ``make eco-views`` with eight threads from release 1.1's routed database
as make rebuilds it on this machine (9_eco.def, md5 16a09c71, as r11's;
release 1.2's ECO was rebuilt first and gave r17's DEF, md5 28a3c4dd). The
ECO's final DEF is 7_finish.def, md5 f1c1a8fc. Release 1.3 is not signed
off.

Faults
------

Three behaviours of release 1.2's RTL, which release 1.1 shares, break the
interface specification.

- A rst_mac_n pulse that ends before the MAC domain's reset is applied (no
  clk_mac edge inside it, or one edge) released mac_in_tready and the
  mac_out registers between clock edges, because their reset was the pin
  ANDed with the synchronized domain reset, which falls only on the second
  clk_mac edge. Their D inputs could be 1 then: tready loaded 1 and a word of
  the dropped answer came back on mac_out for one cycle, and the request that
  the MAC offered in that cycle was taken and then lost to the domain reset.
  The release was also an untimed asynchronous event with D = 1.
- The dispatcher left its read-request state as soon as the table port took
  the request. Grants, bursts and header notes behind it went on while the answer waited for a full return queue, so an
  answer could read counters that later packets had changed, and a grant
  behind a held answer could be loaded before it.
- The TAP loaded the instruction and set the MBIST start request on the
  rising test_tck edge that leaves Update-IR and Update-DR, so MBIST did not
  start while test_tck stayed low after Update-DR.

Repairs
-------

- The MAC port registers take their reset from a clk_mac register
  (u_front_end.mac_port_release_q) that rst_mac_n clears and that is set on
  the first clk_mac edge at which the domain reset is applied and the reset
  synchronizer's second capture stage shows the pin released. The ports still
  close with the pin, and open on a clock edge, a timed path, while the flush
  request holds their D inputs at 0. The pin releases the new register while
  its own D input is 0, since that capture stage rises two edges after the
  release. In test_mode the pin drives the port reset directly, as before.
- A state ST_RR_WAIT follows ST_RR and is left when the table port's answer
  has been issued to the return path in full (rr_busy).
- instruction_q and start_req_q are clocked on the falling edge of test_tck.

The change of two TAP registers to the falling edge is a clock change that
the ECO flow stopped at. flow/eco_cones.py now moves the clock pin of such a
register to the clock net of a register that already has that edge and did
not change, here test_tdo's register on the inverted test_tck net, and
flow/eco_frozen.py lists the moved flops for the frozen check. The
synthesized edit list for release 1.2's netlist is unchanged by this (the
r17 netlist gives r17's cones file exactly).

Testbench
---------

The three runs mac_reset_pulse, read_order and tap_update were written from
the interface specification, apart from the RTL of the repairs. They run in
turn as the bench run port_faults; the runs tap and mbist were joined as
test_access, since the sign-off takes at most twelve runs. On patches 01 to 03, without the repairs, ``make eco-bench`` failed
port_faults (bench 15 of 17), with these first lines:

.. code-block:: text

   ERROR 3158.4 ns: mac_in_tready is 1 at clk_mac edge 2 after the rst_mac_n fall, before the flush can be acknowledged
   ERROR 3158.4 ns: mac_out_tvalid is 1 at clk_mac edge 2 after the rst_mac_n fall, with 0b0a00000, a word of the dropped answer
   ERROR 23163.4 ns: pulse 0 of 1.0 ns, 2.0 ns after a clk_mac edge: 5 answer words never came

and, in the same run, read_order's four errors (words 254 and 255 of the
first answer read 00000001 where the model gives 00000000; 128 cells left
for a strobe given while the grant waits behind the held read, and no
underrun counted) and tap_update's one (MBIST did not start within 24
clk_mac edges of the falling test_tck edge in Update-DR with test_tck
stopped), 33 errors in all. With the repairs every run but the
walk run passes, on the RTL and on the synthesized and final netlists
(sign-off gatesim 22 of 24, the two misses being the walk run's listed
cases).

The ECO
-------

.. table:: ECO stages (reports of the ECO folder)

   ========  ==============================================================
   Stage     Result
   ========  ==============================================================
   cones     1,404 registers added, 0 removed, 83 endpoints changed, 5
             clocks moved, 29 restructured, 8,816 gates in the cones
   edit      8,816 gates, 160 ties and 1,404 flops added, 1,783 cells
             removed
   clock     tap 1 for 1,403 flops of clk_core, tap 2 for one flop of
             clk_mac, 217 subtree buffers, 7 delay buffers; the clk_mac
             flop's arrival 0.673 ns at the slow corner against the
             release's 0.584 to 0.657 ns
   repair    1,162 release nets gave 3,364 new loads to a buffer beside
             their driver; 1,328 cells added and 183 resized
   route     14,796 nets touched, 49 new trunk nets with the trunk rule, 51
             ruled nets entered at the middle of their driver's pin, no
             antenna violation; 279 entries in the global route's
             congestion report (r17: 261)
   reroute   one cell from the margin repair, two nets routed again
   ========  ==============================================================

Sign-off
--------

``signoff run signoff/cwmb_eco.toml --record -j 8`` on the working build
after the views in views/eco and the frozen list had been updated:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 319 s
   PASS  clocks       33 of 33 items passed, 470 s
   OPEN  gatesim      22 of 24 items passed, 823 s
   PASS  drc          3 of 3 items passed, 1221 s
   SIGNOFF OPEN cwmb_eco (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: levels, faults, record

Every open item is the walk run's pilot-only cases and the checks that need
that run, as in r17. A first --record run, before the testbench patch and
the frozen list were in, failed the frozen check on the five TAP flops
(clock_tree: was on clkbuf_leaf_1_test_tck_entry21865.X, is on _046703_.Y)
and passed every other layout check; the frozen check alone then passed 7 of
7 with the new list.

.. table:: Before and after

   ===============================  ==================  ==================
   Figure                           r17 (release 1.2)   r18 (release 1.3)
   ===============================  ==================  ==================
   setup, slow, func and mbist      +0.981 ns           +0.981 ns
   setup, slow, shift               +1.600 ns           +1.696 ns
   hold, fast                       +0.090 ns           +0.089 ns
   synthesized cells                63,259              63,305
   cells added, removed             13,201, 1,766       13,422, 1,783
   cells resized, moved             0, 0                0, 0
   nets rerouted                    18,888              19,338
   excepted endpoints               9,500               9,376
   power in the peak window         88.8 mW             88.9 mW
   wire length                      5.263 m             5.303 m
   bench runs passing               16 of 17            16 of 17
   ===============================  ==================  ==================

The cause of the 124 fewer excepted endpoints was not looked into.

Own checks
----------

``make eco-own-checks`` on the same build: SRAM inputs, scan (8 chains of
1,483 or 1,484 flops, shift simulation 8 of 8), reset (13 of 13 control
outputs known), MBIST on the final netlist (status 0x00002), EM and drop
(9.06 mV VDD and 7.32 mV VSS at 1.25 times the peak window; worst EM item
76.5% of the share on VDD, a Metal1 cell pin, and 43.1% on VSS; r17: 68.1%
and 42.5%), the views and the comparison of the Liberty models with
sign-off (phy_cell_ready hold 7.5, 22.4 and 16.3 ps pessimistic at slow,
typical and fast; every other port within 4.2 ps) pass. The clock check
fails:

.. code-block:: text

   clk_core   slow    11533     31   1.559   1.878   0.319  pass
   FAIL: clknet_8_139__f_clk_core_entry21863: 8.40 um on Metal2 at 0.200 um, minimum 0.200 um
   FAIL: eco_clock_buffer_3_net: 5.04 um on Metal2 at 0.200 um, minimum 0.200 um

The first net belongs to release 1.1's tree and was moved by the router
while it routed the changes, the second to the new flops' subtree. Neither
taper starts at the net's driver, where the route stage's via stack acts.
Destroying the two nets' wires on a scratch copy of the routed database and
routing them again alone gave 9.66 and 6.30 um, so no mend was made. The
item is listed (eco_clock_trunk); sign-off's clocks check passes.

The peak window of the power, drop and EM checks is r17's; it was not
measured again on r18's RTL.

Extra and density DRC
---------------------

The extra and density DRC configuration (signoff/cwmb_eco_drc.toml, check
drc only, own output folder, eight threads) ran on the ECO's GDS of the
working build in 49 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2930 s
   Activ      Density % = 35.72%  [Min = 35.00%,  Max = 55.00%]

The raw deck output of that run, sorted by ``flow/macro_spacing.py
--markers`` against the 14 SRAM outlines of the ECO's final DEF, holds no
marker in any of its ten reports.

Release run
-----------

``signoff run signoff/cwmb_eco.toml --release -j 8`` with its own output
folder, on the working build at the release commit 258b913:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL cwmb_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, goals; not applicable: levels, faults

The release bars take no pending item, so the walk run's listed cases fail
it, as in r17.

Clean checkout
--------------

A fresh clone of the release commit 258b913 under /work, beside the
repository, so that its lock check finds the locked limits, with an empty
build folder, ran ``make signoff THREADS=8`` in 75 minutes. It built release
1.1's layout (9_eco.def md5 16a09c71, as r11's), signed it off and ran its
own checks, then built the ECO (7_finish.def md5 f1c1a8fc, as the working
build's), signed it off and ran its own checks:

.. code-block:: text

   SIGNOFF PASS cwmb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN cwmb_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: levels, faults
   FAIL: clknet_8_139__f_clk_core_entry21863: 8.40 um on Metal2 at 0.200 um, minimum 0.200 um
   FAIL: eco_clock_buffer_3_net: 5.04 um on Metal2 at 0.200 um, minimum 0.200 um

The lock (2 of 2 and 1 of 1), rebuilt (4 of 4) and record (17 of 17 and 16
of 16) checks passed in both. Every own check of release 1.1's layout passed,
and every own check of the ECO but the clock check, as on the working build.

Not run
-------

Pictures of the drop and EM were not drawn for r18.
