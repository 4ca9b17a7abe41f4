# Roskilde-CWMB

Roskilde-CWMB is the DOCSIS 3.1 OFDMA upstream codeword and minislot builder of
a cable modem chip, one per upstream channel. It takes grants, burst bytes and
profile tables from the MAC on a 32-bit AXI4-Stream, splits each grant into
LDPC codewords, encodes them, loads the coded bits into subcarrier cells of 1
to 12 bits and hands them to the PHY's mapper in time- and
frequency-interleaved order, one cell per cycle of the 115 MHz core clock. It
is one flat block, `cwmb`, in IHP SG13G2 with 14 SRAM macros, signed off for
supply electromigration.

![Routed cwmb block of run r08 (commit 916b47e): SRAMs, power grid and signal routing](doc/images/cwmb_routed.png)

*The routed block of run r08, commit 916b47e, with its filler cells, drawn by
`make images-final` (flow/images_routed.tcl) from the final DEF; r09 has the
same DEF. The eight FB SRAMs sit in the south-east, the four MAP SRAMs in the
north-east corner, ING and ACC on the north edge, and the TopMetal1 and
TopMetal2 straps run over the whole block. Metal fill is added only in the
GDS, so it is not drawn here.*

## Release

**Release 1.0** is commit 789aec6, signed off by run r09: a whole `make
signoff` on a clean checkout of that commit (`SIGNOFF PASS cwmb: 31 passed`,
every own check passed) and `signoff run signoff/cwmb.toml --release` on the
same build (`SIGNOFF PASS cwmb: 31 passed`; frozen, levels and faults not
applicable). Later commits change documents and records only; changes to the
design go in as ECOs or new releases. The kit's extra DRC and density rules
on the release GDS left the global Activ density open, and their raw output
showed Metal2 and NWell spacing markers where two pairs of FB SRAMs abut
([runs/r09_release.rst](runs/r09_release.rst)). After the release, commit
4b149ed keeps 2 um between the pairs, which clears the Metal2 markers but not
the NWell ones, and the ECO stage repairs slew and capacitance with 20% in
hand. Their sign-off run r10 (commit b477152) ended in SIGNOFF PASS, but
the EM own check found a Metal1 cell pin at 104.4% of its share, the
Liberty comparison found the MAC outputs' hold 20.5 ps optimistic, and the
views check found the integration notes' pin table 2.1 um off (now
corrected), so the current commit is **not signed off**; release 1.0 is
([runs/r10_fb_gap.rst](runs/r10_fb_gap.rst)).

## Status

The block is **signed off**: run r09, a whole `make signoff` on a clean
checkout of commit 789aec6, ended in `SIGNOFF PASS cwmb: 31 passed` (frozen,
levels and faults not applicable), and every own check of the routed design
passed. The RTL changed once after its freeze, at commit acd859f, for a
failing table-write case, and the whole block was rebuilt and signed off
again at the frozen outline of 2777.28 x 1852.20 um.

Open, and listed in [signoff/pending](signoff/pending) with their figures:
the cell count, 73% over the requirements' estimate of 32,000 (below the
64,000 ceiling); idle output cycles, at most 100 in a symbol, for frames
that break the band rule of the integration notes; the Liberty models'
port timing, which differs from the block's by up to 16.3 ps on the MAC
ports and is pessimistic by up to 52 ps on two hold checks; and the global
Activ density, which only the chip's own fill can raise; and, on the
current commit after the release, the EM hot spot and the NWell spacing
between the FB pairs of run r10. The DOCSIS 3.1
Physical Layer Specification's pilot patterns and exclusion-band rules
could not be read here, so the block's own rules stand in for them
(specification, section 2.3).

Not run: power and drop in scan shift, a glitch-aware power figure, and the
chip-level flat timing that the hold margin is kept for.

Known weaknesses, not failing any check: the requirements' 60% derating of
the DC limits is taken as given, although Black's equation with a current
exponent of 2 and an activation energy of 0.7 to 0.9 eV would ask for 43 to
50% to go from 105 C and 11 years to 125 C and 15 years (the kit's own
parameters were not read); under MBIST one Metal1 pin stub reads 128% of its
share at 1.25 times the MBIST window (MBIST lasts 45 us, so the lifetime
figure is the functional one); about a tenth of the grid's via connections
get an even share of their array's current, so their EM figures are
approximate; the table port starts a read answer without its own ready,
which the table-write fix makes unreachable; and the testbench's PHY model
waits a fixed time for the first strobe, too short for a long backlog of
table writes, which no committed case has.

The table gives each target of the specification against the measured result,
with the run and commit that measured it. The rows marked after the release
are of the current commit's layout (run r10), which is not signed off. The runs are recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained run | >= 1380 Mb/s | 1380.1 Mb/s | r09, 789aec6 | met |
| Strobe to first cell | <= 8 cycles | 5 cycles on every symbol | r09, 789aec6 | met |
| Idle cycles inside a symbol | none for frames under the band rule | none at the rule's limits; 100 in one symbol beyond it (test=band) | r09, 789aec6 | met under the rule, open beyond it |
| Bench, gate-level runs | all pass | 12 of 12, on the RTL, the synthesized and the final netlist | r09, 789aec6 | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | r09, 789aec6 | met |
| Coverage | 90% lines and branches | 98.6% lines, 98.7% branches | r09, 789aec6 | met |
| Size | about 32,000 cells (ceiling 64,000) | 55,476 synthesized | r09, 789aec6 | over the estimate, listed |
| Outline | 2777.28 x 1852.20 um (locked goal) | 2777.28 x 1852.20 um, 55.1% placed | r09, 789aec6 | met |
| Setup, func and mbist | >= +0.9 ns, slow corner, OCV | +1.017 ns (shift +1.678 ns) | r09, 789aec6 | met |
| Hold, every mode | >= +0.05 ns at the fast corner | +0.098 ns (typical +0.159, slow +0.262) | r09, 789aec6 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | r09, 789aec6 | met |
| Clock insertion | <= 3.0 ns | 1.96 ns (clk_core, slow, own check) | r09, 789aec6 | met |
| Clock skew, SRAM pins included | <= 0.6 ns | 0.35 ns (clk_core, slow, own check) | r09, 789aec6 | met |
| Clock skew at the ports | <= 0.5 ns | 0.091 ns (clk_core, slow) | r09, 789aec6 | met |
| Clock trunks at twice minimum width | every net above the leaves | every net (own check) | r09, 789aec6 | met |
| Scan chains | 8, within 10% of the mean | 8 of 1,308 or 1,309 flops, shift simulation passes | r09, 789aec6 | met |
| Clock-domain crossings | listed schemes | 9 of 9 | r09, 789aec6 | met |
| Equivalence to synthesis | proved | 6 of 6, scan held off | r09, 789aec6 | met |
| Netlist against RTL | proved | 7 of 7; 86 of 35,195 points rest on 20,000 random cycles: sums of several words (pilot-symbol population counts, 8-column cell sums of loader, interleaver and framer) that synthesis rebuilds as one adder tree, which the proof cannot match; the project's own equivalence check proves the placed netlist equal to the RTL | r09, 789aec6 | met, not a full proof |
| DRC (main deck), LVS | no marker, clean | pass, pass | r09, 789aec6 | met |
| DRC, extra rules and density | no marker | global Activ density 33.33% against 35% (chip fill); every other rule clean as counted; 2,581 M2.b and 516 NW.b1 inside the abutting FB SRAMs, not counted by sign-off | r09, 789aec6 | open, listed |
| FB pairs, raw deck, after the release | no marker | 2 um gap: M2.b cleared, 1,032 NW.b1 | r10, b477152 | open, listed |
| Current density, after the release | <= 60% of DC limit at 1.25 x peak | 104.4% of that share on a Metal1 cell pin | r10, b477152 | open, listed |
| Liberty models, after the release | within a few ps | MAC outputs' hold up to 20.5 ps optimistic | r10, b477152 | open, listed |
| Static IR drop | <= 24 mV at 1.25 x peak | 7.77 mV VDD, 8.11 mV VSS (6.22 and 6.49 mV at peak) | r08, 916b47e | met |
| Current density | <= 60% of DC limit at 1.25 x peak | worst 91.0% of that share on a Metal1 cell supply pin (54.6% of the limit); grid 68.7% (Metal1 rail), taps and via arrays far below ([doc/power.rst](doc/power.rst)) | r08, 916b47e | met |
| Peak power | measured | 79.7 mW in the peak window | r08, 916b47e | measured |
| MBIST power and drop (informational) | drop <= 24 mV | 141.5 mW; 14.8 mV VDD and 15.1 mV VSS at 1.25 x its window | r08, 916b47e | met |
| Liberty models against sign-off | within a few ps | PHY data, valid, strobe within 3.7 ps; MAC up to 16.3 ps, two hold checks 40 and 52 ps pessimistic | r08, 916b47e | open, listed |
| Committed LEF and Liberty | equal to the rebuilt ones | 4 of 4 | r09, 789aec6 | met |
| MBIST on the final netlist | passes | status 0x00002 | r09, 789aec6 | met |
| Four-state reset | no control output unknown | 13 of 13 known | r09, 789aec6 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | r09, 789aec6 | met |


## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification and implementation plan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, tables and cell order |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: taps, pin order, clocks, budgets, the band rule, views |
| [doc/power.rst](doc/power.rst) | peak window, power by group, current density per layer, IR drop, MBIST power |
| [doc/design_review.rst](doc/design_review.rst) | findings of the review and of the design work, with their fixes |
| [runs/](runs/README.rst) | every implementation run that decided something |
| [signoff/pending](signoff/pending) | what is still open, with its figure |

## Pictures

![Static IR drop of VDD at the peak window, run r08](doc/images/cwmb_ir_vdd_peak.png)
![Static IR drop of VSS at the peak window, run r08](doc/images/cwmb_ir_vss_peak.png)

*Static drop of VDD and VSS at the peak window of the sustained run, run r08
(commit 916b47e), drawn by `make power-report` (flow/power_report.py) from
the sign-off command's IR output. The ten north taps are marked on the top
edge.*

![Current density at 1.25 times peak, run r08](doc/images/cwmb_em_peak.png)

*Current density of the grid at 1.25 times the peak power, run r08 (commit
916b47e), with the worst items numbered (flow/power_report.py).*

![Global routing overflow, run r08](doc/images/cwmb_congestion_routed.png)

*Gcells that global routing left over capacity in run r08 (commit 916b47e),
marked on the placed cells (`make images-final`): 238 tracks on 225 edges,
at the mouths of the channels between the SRAMs, all resolved by detailed
routing.*

![Routed block of run r10, after the release](doc/images/cwmb_routed_r10.png)

*The routed block of run r10, commit b477152, with 2 um between the FB pairs
(`make images-final`); not signed off.*

![Estimated congestion of the placed design, run r03](doc/images/cwmb_congestion_placed.png)

*Estimated routing congestion of the placed design of run r03 (commit
a74cd8f), kept for comparison.*

## Building

The project needs the installed `signoff` command (the sign-off checks), the
IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform files in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3.11 with matplotlib (for
the power pictures only) and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make` | synthesis, layout to GDS, pictures, hand-off views, floorplan and scan checks |
| `make bench` | sign-off command: lock, design, testbench runs, mutants and coverage |
| `make signoff` | the whole flow, the sign-off command and the project's own checks |
| `make own-checks` | the own checks of the routed design (clocks, SRAM inputs, scan, reset, MBIST, EM, views) |
| `make update-views` | copies the built LEF abstract and Liberty models into views/ |
| `make power-report` | regenerates doc/power.rst and its pictures from a sign-off run |
| `make ci` | what continuous integration runs |

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
`build/` is a build folder and is never committed.
