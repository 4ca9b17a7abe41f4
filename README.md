# Roskilde-CWMB

Roskilde-CWMB is the DOCSIS 3.1 OFDMA upstream codeword and minislot builder of
a cable modem chip, one per upstream channel. It takes grants, burst bytes and
profile tables from the MAC on a 32-bit AXI4-Stream, splits each grant into
LDPC codewords, encodes them, loads the coded bits into subcarrier cells of 1
to 12 bits and hands them to the PHY's mapper in time- and
frequency-interleaved order, one cell per cycle of the 115 MHz core clock. It
is one flat block, `cwmb`, in IHP SG13G2 with 14 SRAM macros, signed off for
supply electromigration.

![Routed ECO layout of release 1.4, run r19](doc/images/cwmb_eco_routed.png)

*The layout of release 1.4, run r19, a functional ECO on release 1.1's
routed database, drawn by `make eco-images` (flow/images_routed.tcl) from
the ECO's final DEF with its decap and filler cells. The eight FB SRAMs sit
in the south-east, the four MAP SRAMs in the north-east corner, ING and ACC
on the north edge, and the ECO's new cells, 8,816 gates and 1,404 flops, in
the patch between them north of the FB block. The TopMetal1 and TopMetal2
straps run over the whole block. Metal fill is added only in the GDS, so it
is not drawn here.*

## Release

**Release 1.4** is commit daef7b9, run r19: release 1.3's RTL laid out again by the same
functional ECO on release 1.1's routed database, after the ECO's route stage
gained trunk rounds. The router writes a clock trunk net at minimum width
where its double width and spacing would meet a wire that it loaded from the
start or another net's pin. After each detailed route the ECO therefore takes
the wire off every trunk net left narrow away from its pins, and off every net
within 4 um of it, and routes them again (flow/eco_common.tcl,
flow/eco_tapers.py), so that every trunk net keeps twice the minimum width
outside its pin-access tapers. **Release 1.4 is not signed off.** Its sign-off
ends SIGNOFF OPEN, 26 checks passed, on release 1.2's open item alone, the
walk run's pilot-only cases (first cells up to 126 cycles after their
strobes) and the checks that need that run. Every layout check of the
sign-off command and every own check passes, the clock check included
([runs/r19_trunk_rounds.rst](runs/r19_trunk_rounds.rst)). The open items are
listed in [signoff/pending](signoff/pending). It is rebuilt by checking out
commit daef7b9 and running `make signoff` in an empty build folder, which
builds and signs off release 1.1's database and then builds and signs off the
ECO: on a clean checkout of that commit this gave release 1.1 `SIGNOFF PASS
cwmb: 31 passed` and the ECO `SIGNOFF OPEN cwmb_eco: 27 passed` (lock and
record included), both DEFs equal to the working build's, and every own check
of both layouts passing.

**Release 1.3** is commit 258b913, run r18. It is release 1.2 with three
repairs at the MAC and TAP ports (integration notes, section 11), made of the
patches in eco/, which make applies to a copy of the sources, the ECO's own
stages (`make eco`, tools/eco.mk, flow/eco_*), its views under views/eco and
its sign-off configuration (signoff/cwmb_eco.toml). It is not signed off: its
sign-off ended SIGNOFF OPEN, 26 passed, on the walk run, and its own clock
check failed on two trunk nets tapered for 8.40 and 5.04 um
([runs/r18_port_repairs.rst](runs/r18_port_repairs.rst)). It is rebuilt by
checking out commit 258b913 and running `make signoff` in an empty build
folder; on a clean checkout of that commit this gave release 1.1 `SIGNOFF
PASS cwmb: 31 passed` and the ECO `SIGNOFF OPEN cwmb_eco: 27 passed`.

**Release 1.2** is commit 71ad843, run r17, the ECO that takes the band rule
away for minislots without data cells (specification, section 2.4). It is
not signed off, for the walk run's pilot-only cases, and it has the three
port faults that releases 1.3 and 1.4 repair
([runs/r17_eco_group_walk.rst](runs/r17_eco_group_walk.rst)). It is rebuilt
by checking out commit 71ad843 and running `make signoff` in an empty build
folder. On a clean checkout of that commit this gave release 1.1 `SIGNOFF
PASS cwmb: 31 passed` and the ECO `SIGNOFF OPEN cwmb_eco: 27 passed`.

**Release 1.1** is commit 300c65e, signed off by run r11: a whole `make
signoff` on a clean checkout of that commit with an empty build folder
(`SIGNOFF PASS cwmb: 31 passed`, every own check passed), the kit's extra and
density DRC rules on its GDS (no marker, global Activ density 35.45%), and
`signoff run signoff/cwmb.toml --release` on the same build (`SIGNOFF PASS
cwmb: 31 passed`; frozen, levels and faults not applicable). It is built
from the RTL of release 1.0. Its pins and taps keep release 1.0's places
exactly, the stacked FB SRAMs keep 3.78 um between them so that the raw deck
output holds no marker between two SRAMs, the grid holds the supply EM east
of the ACC to the level of the rest of the core, an entry buffer drives each
clock tree, and decap cells bring the global Activ density over the kit's 35%.
What changed for integration is listed in the integration notes, section 9
([runs/r11_release_1_1.rst](runs/r11_release_1_1.rst)). It stays the
signed-off release. It has the three port faults that releases 1.3 and 1.4
repair (design review, findings L9 to L11). It is rebuilt by checking out commit 300c65e and running
`make signoff` in an empty build folder. Later commits leave its RTL, scripts
and checks as they are and rebuild the same routed database: `make signoff`
on clean checkouts of commits 8287544 and f4ffc83 (run r15), c116b1e (run
r16) and 71ad843 (run r17) built it with the DEF of r11 and signed it off
again, and so did 258b913 (run r18) and daef7b9 (run r19).

**Release 1.0** is commit 789aec6, signed off by run r09
([runs/r09_release.rst](runs/r09_release.rst)), and is rebuilt the same way
from its own commit. A clone holds no tags; `git tag v1.0 789aec6` and `git
tag v1.1 300c65e` name the two signed-off releases locally, and `git tag
v1.2 71ad843`, `git tag v1.3 258b913` and `git tag v1.4 daef7b9` releases 1.2
to 1.4.

## Status

The block is **signed off** at release 1.1 (run r11, commit 300c65e). The RTL
changed once after its freeze, at commit acd859f, for a failing table-write
case, and the whole block was rebuilt and signed off again at the frozen
outline of 2777.28 x 1852.20 um.

Open, and listed in [signoff/pending](signoff/pending) with their figures:
the cell count, 73% over the requirements' estimate of 32,000 (below the
64,000 ceiling); idle output cycles, at most 100 in a symbol, for frames
that break the band rule of the integration notes; and one hold check of the
Liberty models (phy_cell_ready) that reads up to 19.1 ps less slack than the
block, from the model writer's timing of one gate's two inputs, which only
costs the chip margin. The DOCSIS 3.1 Physical Layer Specification's pilot
patterns and exclusion-band rules could not be read here, so the block's own
rules stand in for them (specification, section 2.3).

Release 1.1 has three faults at its MAC and TAP ports that its testbench
does not test: a rst_mac_n pulse that ends before the domain reset is
applied reopens mac_in_tready and mac_out for one cycle, packets behind a
held read answer can change the counters it has still to read, and MBIST
does not start while test_tck stays low after Update-DR (design review,
findings L9 to L11). Releases 1.3 and 1.4 repair them.

Release 1.4 (run r19) is release 1.2's ECO with those three repairs, and is
**not signed off**. On its RTL the walk run shows no idle cycle inside any
symbol where release 1.1 had 100, and every first cell at the fixed latency,
except where a symbol opens with reads of pilot-only minislots (first cells
up to 126 cycles late), which the walker must still read for the running
base; passing over them needs a frame base for every MAP word, 4,992 flops,
which the 64,000-cell ceiling does not leave room for. The testbench's run
port_faults shows the three repairs: on release 1.2's RTL it fails with 33
errors, on release 1.4's it passes, on the RTL and on both netlists. Its
layout meets every layout check of the sign-off command and every own check,
every clock trunk net keeps twice the minimum width outside its pin-access
tapers, and setup keeps +1.003 ns at the slow corner, above the
specification's 0.9 ns margin (section 6.4). The open items are listed in
[signoff/pending](signoff/pending).

| Release 1.4 target (ECO) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Port behaviour at rst_mac_n, read requests and TAP updates | interface specification, sections 2.4, 7 and 8.1 | run port_faults passes (release 1.2's RTL: 33 errors, run r18) | r19, 863eece | met |
| Idle cycles inside a symbol | none | 0 in every case of the walk run (release 1.1's RTL: 100) | r12 (5781b7f with eco/01), r19, 863eece | met |
| Strobe to first cell | <= 8 cycles | 5 in band_strict and band_random; up to 126 where symbols open with pilot-only reads | r19, 863eece | open |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 passed; open: bench, coverage, mutants, gatesim, goals | r19, 863eece | open |
| `make signoff`, clean checkout | SIGNOFF PASS for both layouts | release 1.1: SIGNOFF PASS, 31 passed; ECO: SIGNOFF OPEN, 27 passed (lock and record included); every own check of both layouts passes | r19, daef7b9 | open |
| Release run | SIGNOFF PASS with --release | SIGNOFF FAIL, 27 passed; failed: bench, coverage, mutants, gatesim, goals (record and rebuilt pass) | r19, daef7b9 | open |
| Bench, gate-level runs | all pass | 16 of 17 bench items, 22 of 24 gate-level runs; the walk run fails, every other run passes | r19, 863eece | open |
| Frozen layout | pins, order, outline, ports, placement, clock tree kept | 7 of 7; 1,783 cells removed, 1,404 flops and 226 clock buffers added, 5 TAP flops moved to the inverted test_tck net, as listed | r19, 863eece | met |
| ECO record | cells added, removed, resized, moved; nets rerouted | 13,413, 1,783, 0, 0; 19,619 (release 1.3: 13,422, 1,783, 0, 0; 19,338) | r19, 863eece | recorded |
| Setup, slow corner | >= +0.9 ns in func and mbist (specification, section 6.4) | +1.003 ns in func and mbist (shift +1.621 ns) | r19, 863eece | met |
| Hold | >= 0 | +0.088 ns at the fast corner | r19, 863eece | met |
| Equivalence to the patched synthesis | proved | 6 of 6 | r19, 863eece | met |
| Netlist against the patched RTL | proved | 7 of 7; 85 of 39,407 points on random cycles, as in release 1.1 | r19, 863eece | met, not a full proof |
| Scan chains | 8, within 10% | 8 of 1,483 or 1,484 flops, shift simulation passes | r19, 863eece | met |
| Clocks (own check) | insertion <= 3.0 ns, skew <= 0.6 ns, trunks at twice minimum width | 1.877 ns, 0.324 ns (clk_core, slow); every trunk net wide outside its pin-access tapers (release 1.3: two nets tapered for 8.40 and 5.04 um) | r19, 863eece | met |
| Pins | release 1.0's places | 116 of 116 (own views check) | r19, 863eece | met |
| Peak power | measured | 88.9 mW in the peak window of release 1.2 (release 1.1: 79.2 mW) | r19, 863eece | measured |
| IR drop, EM | 24 mV, 60% share | 9.06 / 7.32 mV at 1.25 x; worst EM 76.5% of the share (VDD, a Metal1 cell pin), 43.1% (VSS) | r19, 863eece | met |
| Main DRC, LVS, routing | clean | pass, 13 of 13, 6 of 6 | r19, 863eece | met |
| DRC, extra rules and density | no marker | no marker; global Activ density 35.72% | r19, 863eece | met |
| Raw deck output between macros | no marker | 0 markers in every deck, none inside, between or at the edge of the 14 SRAMs | r19, 863eece | met |
| Liberty models against sign-off | within a few ps | phy_cell_ready hold 7.1, 22.4 and 16.3 ps pessimistic (slow, typical, fast); every other port within 4.2 ps | r19, 863eece | met but one hold check, listed |
| Size | 64,000 ceiling | 63,305 synthesized | r19, 863eece | met |

Release 1.3 (run r18, commit 258b913) met the same targets with the figures
of [runs/r18_port_repairs.rst](runs/r18_port_repairs.rst) but the clock
check's trunk width. Release 1.2 (run r17, commit 71ad843) met them with the
figures of [runs/r17_eco_group_walk.rst](runs/r17_eco_group_walk.rst), every
own check included, and has the three port faults.

Not run: power and drop in scan shift, a glitch-aware power figure, and the
chip-level flat timing that the hold margin is kept for.

Known weaknesses, not failing any check: the requirements' 60% derating of
the DC limits is taken as given, although Black's equation with a current
exponent of 2 and an activation energy of 0.7 to 0.9 eV would ask for 43 to
50% to go from 105 C and 11 years to 125 C and 15 years (the kit's own
parameters were not read); about a tenth of the grid's via connections get
an even share of their array's current, so their EM figures are approximate;
the grid solver passes rail current through the cell pin shapes that lie on
a rail, so the worst Metal1 items are pins of cells that draw little current
(a decap in the FB channel at 72.6% in r11); the macro spacing study ran the
kit's extra rules on each SRAM alone only in sample windows, since a whole
SRAM takes over ten minutes; the table port starts a read answer without its
own ready, which the table-write fix makes unreachable; and the testbench's
PHY model waits a fixed time for the first strobe, too short for a long
backlog of table writes, which no committed case has; the clk_mac and
test_tck entry buffers have their near edge within 4 um of the pin, but their
input pins lie 20.2 and 16.4 um from the pin centres inside the wide
sg13g2_buf_16; and the own checks rebuild the Liberty views once more
although nothing they read has changed (the rebuilt files are equal, which
the sign-off rebuilt check confirms). In the ECO layout of r16 the new
cells were placed up to 1,408 um from the centre of the release pins they
connect to (median 64 um); since then a buffer beside each release driver
takes over new loads more than 30 um away, so that the release paths keep
their wire, and the placement itself was not looked into further, nor
measured again in r17. The ECO's setup margin rests on eleven walk variants
whose worst slack in scratch layouts ranged from -0.17 to +1.01 ns with the
same repair settings (runs/r17_eco_group_walk.rst), so a later change of the
patch can move it by a few tenths of a nanosecond. The ECO route places its
via stack at the middle of a new trunk's driver pin without looking for a
release wire at that spot; in r17 the router left no marker and sign-off's
DRC and routing checks pass, but the script itself does not check it. The
run port_faults of releases 1.3 and 1.4 cannot see the Update-IR half of the TAP
repair at the ports, since no instruction acts between test_tck edges, so
that half rests on the RTL; after each rst_mac_n pulse it finds mac_in_tready
rising one to two cycles inside the specification's 16, and it sends no
pulse while a packet is open on mac_in or while cells leave. The testbench
README says that the port checks under rst_mac_n start at the fourth clk_mac
edge, where the code checks from the first, and the bench's ready check
after a reset allows 22 cycles, not the specification's 16. The ECO moves a
register to the other clock edge only onto a net that an unchanged register
already uses (test_tdo's register, here). The power, drop and EM figures of
releases 1.3 and 1.4 use release 1.2's peak window, which was not measured
again on their RTL. The ECO route's trunk rounds judge a trunk net by its
tapered groups in the DEF (flow/eco_tapers.py: more than 0.5 um from the
net's own Via1 access, or a piece over 5 um); they stop after three rounds
and leave the verdict to the own clock check, and they route again every net
within 4 um of a narrowed trunk, which moves release wires there (281 more
nets rerouted than in release 1.3). The frame loading bound of the interface
specification (section 6.3) rests on the loading path's stages read in the
RTL and on simulations that were not committed, not on a proof; it is loose
for frames of few grants, and it holds only while phy_sym_strobe pulses for
one cycle, since a strobe held high keeps every frame from becoming ready,
which no document warns of. The testbench's PHY model waits cells + 1,500
cycles for a frame, which the bound can exceed when the interleaver makes
many MAP reads. The interface specification's section 9 gives each frame
buffer bank to either the loader or the interleaver, but in symbol K-1 the
loader already writes the next frame's words below the interleaver's read
position (no cell is overwritten early), and the specification's section 2.2
says that the framer's capacity pass reads at most 129 MAP words, where it
makes one read per granted minislot, up to 256; neither was corrected.
Release 1.0 kept the
strobe register up to 830 um and the PHY output registers about 190 um from
their pins, against the specification's section 6.2; release 1.1 places them
beside their pins.

The table gives each target of the specification against the measured result,
with the run and commit that measured it. The runs are recorded in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained run | >= 1380 Mb/s | 1380.1 Mb/s | r11, 300c65e | met |
| Strobe to first cell | <= 8 cycles | 5 cycles on every symbol | r11, 300c65e | met |
| Idle cycles inside a symbol | none for frames under the band rule | none at the rule's limits; 100 in one symbol beyond it (test=band) | r11, 300c65e | met under the rule, open beyond it |
| Bench, gate-level runs | all pass | 12 of 12, on the RTL, the synthesized and the final netlist | r11, 300c65e | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | r11, 300c65e | met |
| Coverage | 90% lines and branches | 98.6% lines, 98.7% branches | r11, 300c65e | met |
| Size | about 32,000 cells (ceiling 64,000) | 55,476 synthesized | r11, 300c65e | over the estimate, listed |
| Outline | 2777.28 x 1852.20 um (locked goal) | 2777.28 x 1852.20 um | r11, 300c65e | met |
| Pins and taps | release 1.0's places | 116 of 116 pins and 10 of 10 taps equal (own views check) | r11, 300c65e | met |
| Setup, func and mbist | >= +0.9 ns, slow corner, OCV | +1.008 ns (shift +2.022 ns) | r11, 300c65e | met |
| Hold, every mode | >= +0.05 ns at the fast corner | +0.095 ns (typical +0.151, slow +0.245) | r11, 300c65e | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | r11, 300c65e | met |
| Clock insertion | <= 3.0 ns | 1.83 ns (clk_core, slow, own check) | r11, 300c65e | met |
| Clock skew, SRAM pins included | <= 0.6 ns | 0.29 ns (clk_core, slow, own check) | r11, 300c65e | met |
| Clock skew at the ports | <= 0.5 ns | 0.123 ns (slow) | r11, 300c65e | met |
| Clock trunks at twice minimum width | every net above the leaves | every net (own check) | r11, 300c65e | met |
| Scan chains | 8, within 10% of the mean | 8 of 1,308 or 1,309 flops, shift simulation passes | r11, 300c65e | met |
| Clock-domain crossings | listed schemes | 9 of 9 | r11, 300c65e | met |
| Equivalence to synthesis | proved | 6 of 6, scan held off | r11, 300c65e | met |
| Netlist against RTL | proved | 7 of 7; 85 of 35,195 points rest on 20,000 random cycles: sums of several words that synthesis rebuilds as one adder tree, which the proof cannot match; the project's own equivalence check proves the placed netlist equal to the RTL | r11, 300c65e | met, not a full proof |
| DRC (main deck), LVS | no marker, clean | pass, pass | r11, 300c65e | met |
| DRC, extra rules and density | no marker | no marker; global Activ density 35.45% (release 1.0: 33.33%) | r11, 300c65e | met |
| Raw deck output between macros | no marker | no marker in the raw output of any deck (release 1.0: 2,581 M2.b and 516 NW.b1 where the FB pairs abutted) | r11, 300c65e | met |
| Static IR drop | <= 24 mV at 1.25 x peak | 8.65 mV VDD, 6.83 mV VSS (6.92 and 5.47 mV at peak) | r11, 300c65e | met |
| Current density | <= 60% of DC limit at 1.25 x peak | worst 72.6% of that share on VDD (a decap's Metal1 pin in the FB channel), 42.0% on VSS; east of the ACC below the rest of the core (release 1.0: 91.0%) ([doc/power.rst](doc/power.rst)) | r11, 300c65e | met |
| Peak power | measured | 79.2 mW in the peak window | r11, 300c65e | measured |
| MBIST power, drop and EM (informational) | drop <= 24 mV | 140.0 mW; 13.1 mV VDD and 12.4 mV VSS at 1.25 x its window; worst EM item 68.3% of the share | r11, 300c65e | met |
| Liberty models against sign-off | within a few ps | MAC ports within 2.9 ps, PHY within 4.1 ps; phy_cell_ready hold 19.1 ps pessimistic | r11, 300c65e | met but one hold check, listed |
| Committed LEF and Liberty | equal to the rebuilt ones | 4 of 4 | r11, 300c65e | met |
| MBIST on the final netlist | passes | status 0x00002 | r11, 300c65e | met |
| Four-state reset | no control output unknown | 13 of 13 known | r11, 300c65e | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | r11, 300c65e | met |
| Release run | SIGNOFF PASS with --release | SIGNOFF PASS, 31 checks; frozen, levels and faults not applicable | r11, 300c65e | met |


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

![Static IR drop of VDD at the peak window, run r11](doc/images/cwmb_ir_vdd_peak.png)
![Static IR drop of VSS at the peak window, run r11](doc/images/cwmb_ir_vss_peak.png)

*Static drop of VDD and VSS at the peak window of the sustained run, run r11
(commit 300c65e, release 1.1), drawn by `make power-report`
(flow/power_report.py) from the sign-off command's IR output. The ten north
taps are marked on the top edge. Release 1.4's drop and current density
(run r19, 9.06 and 7.32 mV at 1.25 times its peak) are in the table above;
their pictures were not drawn.*

![Current density at 1.25 times peak, run r11](doc/images/cwmb_em_peak.png)

*Current density of the grid at 1.25 times the peak power, run r11 (commit
300c65e), with the worst items numbered (flow/power_report.py).*

![Global routing overflow, run r11](doc/images/cwmb_congestion_routed.png)

*Gcells that global routing left over capacity in run r11 (commit 300c65e),
marked on the placed cells (`make images-final`): 93 tracks on 82 edges at
the last global route of the route stage, at the mouths of the channels
between the SRAMs, all resolved by detailed routing.*

![Routed cwmb block of run r11 (commit 300c65e, release 1.1): SRAMs, power grid and signal routing](doc/images/cwmb_routed.png)

*The routed block of run r11, commit 300c65e (release 1.1, the signed-off
release), with its decap and filler cells, drawn by `make images-final`
(flow/images_routed.tcl) from the final DEF.*

![Global routing overflow of the ECO, run r19](doc/images/cwmb_eco_congestion.png)

*Gcells that the ECO's first incremental global route left over capacity in
run r19 (279 entries in its report, as in r18, against 261 in r17, 267 in
r16, 79 in r15 and 55 in release 1.1's route stage), in the patch of new
cells, where the walker's paths run; the global routes of the two trunk
rounds reported 191 and 58. The flow's own check after detailed routing
found no marker, and sign-off's routing check passes.*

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
| `make signoff` | the whole flow, the sign-off command and the project's own checks, for release 1.1's layout and then the ECO |
| `make eco` | release 1.4's ECO on release 1.1's routed database: patched sources, their synthesis, the ECO stages and GDS |
| `make eco-views`, `make eco-signoff` | the ECO layout's views, and its sign-off and own checks |
| `make eco-bench` | the patched testbench on the patched RTL |
| `make own-checks` | the own checks of the routed design (clocks, SRAM inputs, scan, reset, MBIST, EM, views) |
| `make macro-spacing` | the kit's DRC decks on scratch layouts of every facing pair of SRAMs |
| `make update-views` | copies the built LEF abstract and Liberty models into views/ |
| `make power-report` | regenerates doc/power.rst and its pictures from a sign-off run |
| `make ci` | what continuous integration runs |

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
`build/` is a build folder and is never committed.
