.. ------------------------------------------------------------------
.. README.rst  Table of implementation runs
.. ------------------------------------------------------------------

Runs
====

Every run below was made from a clean checkout of the commit named, with the
project's make targets and eight threads. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainties; before
the clock tree the clocks are ideal, so hold is not yet repaired. Overflow
and DRC are given once routing has been run. A record of each run that
decided something is listed after the table.

.. table:: Runs

   ====  =======  ==========  ==============  ========  ========  ========  ==========  =====  ==========================
   Run   Commit   Stage       WNS func/mbist  WNS       TNS       Hold      Overflow    DRC    Cells, area
                              (ns)            shift     (ns)      (ns)
   ====  =======  ==========  ==============  ========  ========  ========  ==========  =====  ==========================
   r01   a74cd8f  synthesis   --              --        --        --        --          --     55,345 at W = 16 (W = 32:
                                                                                               58,679, W = 64: 65,639)
   r02   593e8d8  placement   +0.99 / -0.91   +1.83     -139.53   -0.64     not run     --     56,436 synthesized, W = 32
   r03   a74cd8f  placement   +0.88 / +0.88   +2.64     0.00      -0.67     not run     --     55,331 synthesized,
                                                                                               66,613 placed; die
                                                                                               2777.28 x 1852.20 um
   r05   1d1eaf3  sign-off    +1.03 / +1.03   +1.618    0.00      -0.093    437 tracks  0      2,833,269 um2, 55%
                                                                            at global
                                                                            route
   r06   fd5306b  ECO,        +0.98 / +0.98   +1.802    0.00      +0.029    as r05      0      67,416 cells without
                  sign-off                                                                     fill
   r07   122482b  sign-off    +0.98 / +0.98   +1.802    0.00      +0.029    as r05      0      as r06; SIGNOFF PASS
   r08   916b47e  sign-off    +1.02 / +1.02   +1.678    0.00      +0.098    238 tracks  0      55,476 synthesized, 67,376
                                                                                               placed; record failed
   r09   789aec6  sign-off,   +1.02 / +1.02   +1.678    0.00      +0.098    as r08      0      as r08; SIGNOFF PASS
                  release
   r10   b477152  sign-off    +0.94 / +0.94   --        0.00      +0.095    --          0      SIGNOFF PASS; own EM and
                                                                                               views checks failed
   r11   300c65e  sign-off,   +1.01 / +1.01   +2.022    0.00      +0.095    93 tracks   0      55,476 synthesized, 68,189
                  release                                                   at global          decap cells; SIGNOFF PASS,
                  1.1                                                       route              release 1.1
   r12   5781b7f  bench       --              --        --        --        --          --     release 1.2's walk run on
                  (1.1 RTL)                                                                    release 1.1's RTL: fails,
                                                                                               100 idle cycles, first cell
                                                                                               126 cycles late
   r13   various  ECO         --              --        --        --        --          --     development layouts of the
                  layouts                                                                      release 1.2 ECO, setup
                                                                                               from -4.10 to +0.043 ns
   r14   8df8032  ECO,        -1.36 / -1.36   --        -23.74    > 0       --          0      1,282 flops and 7,788
                  sign-off                                                                     gates added, 1,105 cells
                                                                                               removed; not signed off
   r15   8287544  ECO,        +0.25 / +0.25   +1.394    0.00      +0.091    79 gcells   0      1,282 flops and 8,606
                  sign-off,                                                 at ECO             gates added, 1,720 cells
                  release                                                   route              removed; SIGNOFF OPEN (walk
                  run                                                                          run); release run FAIL
   r16   4421786  ECO,        +0.37 / +0.37   +1.766    0.00      +0.088    267 gcells  0      as r15, and 1,058 buffers
                  sign-off,                                                 at ECO             for far new loads; SIGNOFF
                  release                                                   route              OPEN (walk run); release
                  run                                                                          run FAIL; own clock check
                                                                                               fails on one trunk taper
   r17   df37e9c  ECO,        +0.98 / +0.98   +1.600    0.00      +0.090    261 gcells  0      walk in groups of 16
                  sign-off,                                                 at ECO             minislots: 1,403 flops and
                  release                                                   route              8,488 gates added, 1,766
                  1.2                                                                          cells removed; SIGNOFF
                                                                                               OPEN (walk run); every own
                                                                                               check passes
   r18   2c52bc8  ECO,        +0.98 / +0.98   +1.696    0.00      +0.089    279 gcells  0      port repairs: 1,404 flops
                  sign-off,                                                 at ECO             and 8,816 gates added,
                  release                                                   route              1,783 cells removed;
                  1.3                                                                          SIGNOFF OPEN (walk run);
                                                                                               own clock check fails on
                                                                                               two trunk tapers
   ====  =======  ==========  ==============  ========  ========  ========  ==========  =====  ==========================

RTL freeze
----------

The RTL was frozen at commit 83a7c62, made after the four-state reset
simulation found mac_out_tlast unknown. It changed once since, at commit
acd859f, for a failing case: a table write followed at once by a grant naming
the same profile lost its last word while the loader kept the MAP SRAM busy
(test=tables fails before the change and passes after it). On the netlist of
83a7c62, 53% utilization gave a die of 2777.28 um by 1852.20 um, 5,144,078
um2 (runs r03, r05 and r06). That outline is kept fixed since, so the later
netlist only moves the utilization (55.1% placed in r08).

Records
-------


- ``r01_trial_synthesis.rst``: the encoder width from the trial synthesis.
- ``r02_first_placement.rst``: the first placement, the MBIST constraints
  and the placement at the chosen width (runs r02 and r03).
- ``r04_own_checks.rst``: the project's own checks seen to fail on bad
  inputs.
- ``r05_first_signoff.rst``: the first routed design and full sign-off run.
- ``r06_eco_signoff.rst``: the ECO stage and the second sign-off run.
- ``r07_final_signoff.rst``: the whole sign-off run on the frozen design,
  SIGNOFF PASS.
- ``r08_release_candidate.rst``: the first release candidate, with the
  hold margin, the table-write fix and the views; record and the scan check
  failed.
- ``r09_release.rst``: the release candidate that signs off release 1.0,
  with the kit's extra DRC rules, the density rules and the release run.
- ``r10_fb_gap.rst``: the sign-off run with 2 um between the FB pairs;
  SIGNOFF PASS, but the EM check and the views check failed.
- ``r11_release_1_1.rst``: release 1.1, with the macro spacing study, the
  pin table, the grid fix east of the ACC, the clock entry buffers and the
  decap cells; the whole sign-off, the extra and density rules and the
  release run.
- ``r12_walk_cases_on_1_1.rst``: the testbench cases of release 1.2's
  minislot walk on release 1.1's RTL, the failures that the change answers.
- ``r13_eco_development.rst``: the ECO's development layouts, the clock
  subtree and the changes of the walker's timing.
- ``r14_eco_signoff.rst``: sign-off of the ECO layout, with the own checks;
  not signed off.
- ``r15_eco_signoff.rst``: sign-off of the second ECO layout, with the
  routed repair and the restructured cones; every layout check and own check
  passes, the walk run's pilot-only cases stay open; the release run, the
  extra and density DRC, and ``make signoff`` from a clean checkout.
- ``r16_eco_setup_margin.rst``: the third ECO layout, with a buffer for far
  new loads on release nets and the setup margins of the repairs, after
  seven trials; setup from +0.246 to +0.373 ns and from 190 to 23 endpoints
  under 0.9 ns; the sign-off and release runs, the own checks, the extra
  and density DRC, and ``make signoff`` from a clean checkout.
- ``r17_eco_group_walk.rst``: release 1.2, the fourth ECO layout, with the
  walk rebuilt around a register of 16 minislots after eleven variants and
  the new trunks entered at the middle of their drivers' pins; setup from
  +0.373 to +0.981 ns, every own check passes, sign-off OPEN on the walk
  run; the release run, the extra and density DRC, and ``make signoff`` from
  a clean checkout.
- ``r18_port_repairs.rst``: release 1.3, the ECO layout of release 1.2 with
  three repairs at the MAC and TAP ports and the testbench runs that show
  them; the ECO flow's move of a register to the other clock edge; sign-off
  OPEN on the walk run, the own clock check failing on two tapered trunk
  nets, every other own check passing.
- ``r19_trunk_rounds.rst``: release 1.4, release 1.3's ECO laid out again
  after the route stage gained trunk rounds, with the cause read off r18's
  route and ten trials on its input; every trunk net wide, sign-off OPEN on
  the walk run, every own check passing.

``signoff.csv`` holds the main figures that the command's record check holds
later runs to. It is written by the sign-off command's ``--record`` option,
from the checks bench, size, placement, routing, power, slack, sdc,
constrained and exceptions; it now holds the figures of r11's build (commit
300c65e) for release 1.1's configuration and those of r19's build (commit
863eece) for the ECO's.
