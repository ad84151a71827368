# funicular-tfb

funicular-tfb is the vector-sum betatron damper of a hadron collider's
transverse feedback processor, in sky130hd at 75 MHz. Each clk_core cycle it
takes one plane of one bunch slot from four beam-position pickups, delays each
pickup in its own 512 x 32 SRAM delay line, weights and sums the four samples
into a betatron-phase estimate, removes the closed orbit with a turn-to-turn
notch, corrects the phase with a turn-by-turn FIR, and drives four kick words
through per-kicker gains, rounding, saturation and a fine delay. Coefficients,
delays and gains are double-buffered behind a 32-bit AHB-Lite slave and swap
at the turn marker. The block holds nine SRAMs at the default of five FIR taps.

<img src="runs/22-release-1.0/final_eco.png" alt="ECO revision, final layout" width="640">

*The ECO revision's final layout (run 22). The nine SRAMs sit in two rows
with the centre corridor between them. The kick stage (magenta) fills the
north-west band, and the kicker and interlock port registers (u_io_out,
blue) sit in a row under the moved pins (red, north edge). The pickup
registers (black) are on the west edge, the vector sum (purple) and the FIR
(dark green) lie between the SRAM rows, and the AHB-Lite front end (cyan) is
under its pins on the south edge. Other cells and filler are grey, and the
legend under the die gives every unit's colour. Units of fewer than 500
cells are drawn as outlined marks, each cell grown by 6 um on every side, so
that they show at this size. The base revision is the same layout with that
bus and its registers on the east edge
(`runs/22-release-1.0/final_base.png`).*

## Targets and results

Release 1.0 (run 22, `runs/22-release-1.0.rst`). Both revisions were built
from an empty build/ by `make signoff`, at 8 threads: the base from commit
dadf3cf, the ECO on the base's final database with the ECO stage of commit
efc24d0, which changes only ECO files. Each revision's whole sign-off run
was recorded with `--record` from this checkout (the lock compared), and the
release bars were then run with `make release`. Figures at ss, tt and ff are
sign-off's unless another source is named.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 groups | SIGNOFF PASS, 30 groups (frozen among them) |
| throughput | at least 37.5 M slots/s | 37.5 M slots/s (2 cycles per slot at 13.333 ns) | the same logic |
| latency, pickup port to kick port | at most 16 cycles | 15 cycles | the same logic |
| cells (estimate 34,000 at FIR_TAPS = 5) | ceiling 68,000 | 43,491 synthesised (see Status) | the same netlist, plus the ECO's buffers |
| SRAMs | nine at FIR_TAPS = 5 | 9 | 9, unmoved |
| die area at RTL freeze | 6.24e6 to 6.36e6 um2 | 6.298e6 um2 (3,066.82 x 2,053.60 um) | the same |
| utilization | 46% at the start | 46.02% at the floorplan, 47.16% final (without taps and filler) | 47.36% final |
| setup at ss, both modes | at least 0 | +0.0175 ns (ahb_hrdata[0]) | +0.082 ns (ahb_hrdata[3]); kick outputs and interlock inputs at 65% pass |
| hold at ff, both modes | at least 0 | +0.083 ns | +0.083 ns |
| port budgets | base: pickups 45%, kick and interlock 55%; ECO: 55% and 65%; turn marker 45%, AHB-Lite 40% | met (sign-off's sdc and slack groups) | met at the final budgets |
| slew, capacitance, fanout | Liberty and 1.0 ns | no violation at any corner | no violation |
| antenna rule | no violation | none | none |
| clk_core insertion at ss | at most 3.0 ns | 2.698 ns (`scripts/clock_report.py`, sign-off's parasitics) | 2.685 ns |
| clock slew at tt | at most 150 ps | met (sign-off's clocks group) | met |
| ECO leaves | at most 2.6 ns at ss, not later than the mean, room for 70 port registers | 2.003 to 2.155 ns against a 2.527 ns mean; 111 sinks of room at tt (`scripts/eco_leaves.py`) | the 70 moved registers on the six leaves, 2.053 to 2.224 ns at ss against a 2.524 ns mean, clock slew 99.5 to 112.2 ps at tt |
| SRAM read nets (DR-9) | no buffer, capture within 100 um | met (`scripts/sram_nets.py`), 21.2 um at most | met, 21.2 um at most (run after the recorded run; now one of the ECO's checks) |
| static IR drop | at most 3% per rail | 0.54% vccd1, 0.52% vssd1 | 0.59% vccd1, 0.86% vssd1 |
| power at the workload | (reported) | 160.0 mW | 162.2 mW |
| DRC, LVS, routing | clean | clean (SRAMs as the kit's black boxes) | clean |
| pin edges | base: kick and interlock east; ECO: north, west half, in the pin-order file | met (`scripts/pin_edges.py`) | met, x 904.6 to 1,525.6 um in the file's order |
| scan chains | every chain shifts | 8 chains (407 to 539 flops) flush on the final netlist (`scripts/scan_flush.py`) | the same chains flush on the ECO netlist |
| equivalence with the frozen RTL | proved | proved (equiv, rtl) | proved (equiv, rtl) |
| ECO: frozen clock cells and SRAMs | identical | | identical (`scripts/compare_revisions.py`; sign-off's frozen group) |
| ECO: instances disturbed | at most 2,000 | | 1,013 by sign-off's count; 1,048 by the comparison script (715 added, 76 resized, 257 moved) |
| mutants and coverage | 85% of 30, 70% of 20; 90% of lines and branches | 30 of 30 and 20 of 20; 100% of lines, 99.4% of branches | the same bench |

## Compact derivative

`funicular_tfb_compact` is the same logic, the frozen netlist with nine
SRAMs, in a smaller outline for a chip that carries two instances: a 3:2 die
at 65% starting utilization, 4.469 mm² against the released 6.298 mm², with
the ECO revision's pin plan and final port budgets from its first layout.
Its floorplan, clock trees and power grid are its own (specification,
Compact derivative); the flow library is shared.

<img src="runs/24-compact-first-sign-off/final_compact.png" alt="compact derivative, final layout" width="640">

*The compact derivative's final layout (runs 24 and 25, the same DEF byte
for byte). The nine SRAMs stand in three columns of three. The delay
lines face the south spine, where the vector sum (purple) lies beside the
pickup pins (black, west edge), with NOTCH at its east end; the FIR histories face the north spine, where the FIR
(dark green) lies, and the history chain ends in the north-west beside the
kick stage (magenta). The kick stage fills the west channel's north half
under the kicker and interlock pins (red, north edge), with its port
registers (u_io_out, blue) in rows just under them. The AHB-Lite pins and
clocks are at the west channel's south mouth; the register file's front end
(cyan) lies in the channel at the south spine's junction. Other cells and
filler are grey.*

| Target | Limit | Compact derivative | Source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 groups, recorded; release bars pass (30 groups) | run 25, 55393b1 |
| equivalence with the frozen RTL | proved | proved (equiv, rtl) | run 25 |
| die area | 4.43e6 to 4.52e6 um² | 4.469e6 um² (2,583.36 x 1,729.92 um) | runs 24 and 25, floorplan of 8ffae07 |
| utilization | 65% at the start | 65.02% at the floorplan, 66.25% final | runs 24 and 25, floorplan of 8ffae07 |
| setup at ss, both modes | at least 0 | +0.459 ns (kick_word0[3]); worst register path +0.563 ns (u_fir.product) | runs 24 (8848529) and 25 (55393b1), sign-off |
| hold at ff, both modes | at least 0 | +0.085 ns | runs 24 (8848529) and 25 (55393b1), sign-off |
| port budgets | pickups 55%, kick and interlock 65%, turn marker 45%, AHB-Lite 40% | met; AHB-Lite read data +1.68 ns (the flow's extraction) | runs 24 and 25 |
| slew, capacitance, fanout, antenna | Liberty, 1.0 ns, no violation | none | runs 24 and 25, sign-off |
| clk_core insertion at ss | at most 3.0 ns | 2.862 ns (`scripts/clock_report.py`) | runs 24 (8848529) and 25 (55393b1) |
| clock slew at tt | at most 150 ps | 138.8 ps (sign-off's clocks group) | runs 24 and 25, sign-off |
| SRAM read nets (DR-9) | no buffer, capture within 100 um, 2.5 ns at ss | unbuffered, 32.4 um at most; capture slack 5.28 ns at least | runs 24 and 25 |
| static IR drop | at most 3% per rail (block's share 1%) | 0.95% vccd1, 0.61% vssd1 | runs 24 and 25, sign-off |
| pin edges | ECO plan: kick and interlock on the north edge's west half in the pin-order file's order | met, x 702 to 964 um (`scripts/pin_edges.py`) | runs 24 and 25 |
| shadow groups from the AHB-Lite pins | at most 2.1 mm | 1.76 mm at most (`scripts/register_groups.py`) | runs 24 and 25 |
| scan chains | every chain shifts | 8 chains flush on the final netlist (`scripts/scan_flush.py`) | run 25 (55393b1) |
| power at the workload | (reported) | 156.1 mW | runs 24 and 25, sign-off |
| DRC, LVS, routing | clean | clean (SRAMs as the kit's black boxes) | runs 24 and 25, sign-off |

## 80 MHz speed grade

`funicular_tfb_grade80` is the compact derivative's frozen logic, die and
pins at a 12.5 ns clk_core period: 40 M slots/s at two cycles a slot, for a
ring with 25 ns bunch spacing, so that the chip's top can place either the
compact or the grade in the same slot. Its own are the 12.5 ns constraints
(the compact's budgets as percentages of the period, generated by
`scripts/grade_files.py`), halo feeds in the grid beside the SRAMs flush
with a core edge, port registers placed before the scan chains are ordered,
a routing adjustment beside `u_fir.g_hist[1]`, and rerouting of nets that
the router took far round (specification, 80 MHz speed grade; runs 27 and
28). The flow builds it from `flow/funicular_tfb_grade80`, whose files read
the compact's.

<img src="runs/28-release-1.2/final_grade80.png" alt="80 MHz grade, final layout" width="640">

*The grade's final layout (run 28). The arrangement is the compact's: the
delay lines face the south spine with the vector sum (purple), the FIR
histories the north spine with the FIR (dark green), and the kick stage
(magenta) fills the west channel's north half under the kicker and
interlock pins (red, north edge), with its port registers (u_io_out, blue)
in rows just under them.*

Figures from run 28 (release 1.2, `make signoff SIGNOFF_ARGS=--record` from
an empty build/ at commit e0e545e; sign-off's unless another source is
named; SRAM figures are estimates on the SRAM's typical-only view).

| Target | Limit | 80 MHz grade | Source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 groups, recorded | run 28, e0e545e |
| throughput | at least 40.0 M slots/s | 40.0 M slots/s (2 cycles per slot at 12.5 ns) | run 28, goals |
| latency, pickup port to kick port | at most 16 cycles | 15 cycles | run 28, bench |
| cells (estimate 34,000 at FIR_TAPS = 5) | ceiling 68,000 | 43,491 synthesised, the compact's netlist byte for byte (released 43,491) | runs 27 and 28 |
| equivalence with the frozen RTL | proved | proved (equiv, rtl) | run 28 |
| die area | 4.46e6 to 4.48e6 um² | 4.469e6 um² (2,583.36 x 1,729.92 um, the compact's) | run 28 |
| utilization | (reported) | 65.02% at the floorplan, 66.29% final | run 28 |
| setup at ss, both modes | at least 0 | +0.123 ns (u_kick register path); kick outputs +0.359 ns; shift +3.439 ns | run 28 |
| hold at ff, both modes | at least 0 | +0.089 ns | run 28 |
| port budgets | pickups 55%, kick and interlock 65%, turn marker 45%, AHB-Lite 40%, of 12.5 ns and 20 ns | met (sdc and slack groups) | run 28 |
| port registers' clock | within 0.5 ns of the mean at ss | 0.332 ns (earliest kick register 2.024 ns, mean 2.355 ns) | run 28, clocks |
| slew, capacitance, fanout, antenna | Liberty, 1.0 ns, no violation | none | run 28 |
| clk_core insertion at ss | at most 3.0 ns | 2.828 ns (`scripts/clock_report.py`) | run 28 |
| clock slew at tt | at most 150 ps | 140.3 ps | run 28, clocks |
| SRAM read nets (DR-9) | no buffer, capture within 100 um | unbuffered, 33.9 um at most | run 28, `scripts/sram_nets.py` |
| static IR drop | at most 1% per rail (block's share) | 0.692% vccd1 (12.5 mV), 0.609% vssd1 (11.0 mV); at ss, 0.748% (12.0 mV) | run 28; run 27 (`make grade80-power-ss`) |
| power at the 12.5 ns workload | (reported) | 161.7 mW (estimate) | run 28, power |
| pin edges | the compact's | met, x 702 to 964 um on the north edge | run 28, `scripts/pin_edges.py` |
| shadow groups from the AHB-Lite pins | at most 2.1 mm | 1.73 mm at most | run 28, `scripts/register_groups.py` |
| scan chains | every chain shifts | 8 chains flush on the final netlist | run 28, `scripts/scan_flush.py` |
| DRC, LVS, routing | clean | clean (SRAMs as the kit's black boxes) | run 28 |

## Building and testing

The project needs the installed `signoff` command (its sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog 13, KLayout's Python module
($PYTHON_EXE), Python 3.11 with pytest, and the sky130A kit in $PDK_ROOT with
its SRAM macros.

    make check            # the test command: everything CI runs
    make test-model       # pytest of the reference model and the project's scripts
    make check-vectors    # regenerate every clk_core period's bench vectors and compare them
    make bench-12500      # every bench run on the RTL at 12.5 ns (scratch configuration)
    make function-12500   # signoff at 12.5 ns: design, bench, coverage, mutants
    make grade-study      # the compact's layout at 12.5 ns: timing, power and drop (run 26)
    make fourstate        # Icarus four-state reset check
    make signoff-function # signoff: lock, design, bench, coverage, mutants
    make place            # synthesis, floorplan, power grid, scan, placement (build/flow)
    make early            # signoff --early on the placed database
    make gds              # clock trees, global route (with repair and antennas), detailed route,
                          # repair, antennas, closing rounds, final database and GDS (build/flow)
    make eco              # the ECO revision on the base's final database (build/eco)
    make compact-gds      # the compact derivative to GDS (build/compact); compact-place,
                          # compact-early and the other stages likewise
    make grade80-gds      # the 80 MHz grade to GDS (build/grade80); grade80-place,
                          # grade80-early and the other stages likewise
    make grade80-function # signoff on the grade: lock, design, bench (12.5 ns), coverage, mutants
    make grade80-files    # the grade's design file and 12.5 ns constraints against their generator
    make signoff          # every configuration: the base to GDS, its whole sign-off run and
                          # project scripts, then the ECO, its run and scripts, and beside them
                          # the grade and then the compact from their sources with their runs
                          # and scripts; fails unless all four give SIGNOFF PASS and every
                          # script passes (SIGNOFF_ARGS=--record to record)
    make release          # the release bars on all four (three side by side, then the compact),
                          # after a recorded make signoff
    make handoff          # the views of both revisions, the compact and the grade under build/handoff/

`make signoff` runs the base to GDS, its sign-off run and scripts, then the
ECO and its run and scripts, and beside them the grade and then the compact
from their sources with their own. From an empty build/ it took 2 h 14 min
at 8 threads (run 28): the base 52 minutes to GDS (run 22) with 24 for its
run and scripts, the ECO stage and its closing rounds 26 and its run and
scripts 24; the grade 57 minutes to GDS (placement 6, global route 5,
detailed route 18, repair 8, antennas 7, closing rounds 11) and 12 for its
run and scripts; the compact 46 to GDS and 21 for its run and scripts (run
25). The flow repeats: builds from an empty build/ gave the same databases
byte for byte up to the repair stage and the same final DEF and netlist,
for the base (runs 22, 25 and 28), the compact (runs 24, 25 and 28) and the
grade's stages up to the detailed route (runs 27 and 28).

`.ci/run` installs what the checks use and runs `make check`, side by
side: `make -j 6 check THREADS=4 SIGNOFF_JOBS=2`, the three placements
(base, compact, grade) at 4 threads each and sign-off's two function runs
at 2 cores each. The bench vectors are generated by `model/gen_cases.py` from
the scenarios in `model/scenarios.py` and committed with them, one set per
clk_core period: `tests/cases/` at 13.333 ns and `tests/vectors_12500ps/`
at 12.5 ns. The bench opens the set of the period that it is given and
fails on a period without one (specification, Verification).

## Documents

- `doc/specification.rst`: the plan and specification (units, pipeline,
  memories, banks, crossings, clocks, resets, scan, verification).
- `doc/interface.rst`: everything seen at the ports and registers, to the cycle.
- `doc/design_review.rst`: the review findings and what shows each fix.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided
  something.

## Status

RTL freeze: commit 93d75f7, the mend of two faults that the bench's directed
cases show on the RTL frozen before it (commit fc932a2): in the `latency`
run, valid kicks after a short RUN-low period before a clean marker carried
the words of an earlier edge; in the `review_reset` run, a core reset between
the status snapshot's capture and its load cleared the snapshot. From there on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit message. None since.

### Release 1.2

The 80 MHz speed grade is signed off beside the three released
configurations. The release run is `make signoff SIGNOFF_ARGS=--record`
from an empty build/, started at commit e0e545e in a clean clone (run 28):
`make signoff: base exit 0, ECO exit 0, compact exit 0, grade80 exit 0`,
in 2 h 14 min with two chains of 8 threads side by side (the base and the
ECO; the grade, 69 minutes, then the compact). SIGNOFF PASS for the base
(29 groups), the ECO (30), the compact (29) and the grade (29), the lock
compared, every project check of all four passing; `--record` rewrote the
released three's rows unchanged and added the grade's. The released three
reproduce run 25: databases up to the repair stage (base and compact), final
DEF and netlists byte for byte, GDS layouts identical. `make release` ran the four release runs side by side in 32 minutes:
SIGNOFF PASS for the base (30 groups), the compact (30) and the grade (30,
the record compared), but the ECO's run was killed by the kernel's
out-of-memory killer (exit 137) with four sign-off runs on the 48 GB
machine; it was run again alone (SIGNOFF PASS, 31 groups, in 23 minutes, `release_eco.txt` of run 28). `make release` now runs
the base, the ECO and the grade side by side and the compact after them.
`make grade80-handoff` built the grade's views from that database in 82
seconds.

Release notes:

- The 80 MHz speed grade `funicular_tfb_grade80` (specification, 80 MHz
  speed grade): the compact's frozen netlist, die and pins at a 12.5 ns
  clk_core period, 40 M slots/s, with its own configuration, locked limits
  (1% static drop per rail), design file and functional constraints
  generated from the compact's (`scripts/grade_files.py`, checked in CI),
  block folder, build folder, project checks and hand-off views. Its
  floorplan adds one met4 stub per rail at the outer end of each halo band
  of an SRAM flush with a core edge (vccd1 drop 1.015% on the compact's
  layout at 12.5 ns, 0.692% on the grade's); its port registers are placed
  before the scan chains are ordered (kick outputs +0.168 ns to +0.359 ns);
  its global routing keeps half the tracks beside `u_fir.g_hist[1]`'s west
  edge; its repair rounds route far-routed nets again.
- Flow library: the SRAM placement loop shared by the floorplans
  (`flow/lib/macros.tcl`); hooks for a block's grid additions, routing
  region adjustments and port registers before the chains; the repair
  stage's rerouting of far-routed nets where a block sets a bound. None
  changes the released databases (run 28).
- Make: `make/derivative.mk` gives the compact's and the grade's rules from
  one template; `make signoff`, `make release` and `make handoff` take four
  configurations; `make grade80-power-ss` takes the grade's power and drop
  at the slow corner.
- CI runs the grade's placement with sign-off's early checks and its
  function groups on its own configuration (every bench run at 12.5 ns on
  the locked vectors), in place of the scratch 12.5 ns run.
- Documents: the grade's specification section, reviewed before the grade
  was built at full length (design review G-5 to G-9, all shown); the
  power-grid text states the block's 1% at sign-off's 1.80 V; integration
  notes for the grade.

### After release 1.1: the bench at 12.5 ns and the compact timed at it (run 26)

Before the 80 MHz speed grade of the compact derivative, two things landed;
no RTL, constraint or layout of a released configuration changed, and the
grade itself is not started. Release 1.1's figures remain those of run 25.

- Vectors per clk_core period (1f9bb55): the bench takes `tests/cases/` at
  13.333 ns and `tests/vectors_12500ps/` at 12.5 ns, and fails with a
  message on a period without a set; the model and generator take the
  period, the 13.333 ns set regenerates byte for byte, and all twelve runs
  pass on the RTL at both periods. At 12.5 ns, in a scratch configuration
  of the compact (`scripts/period_config.py`), sign-off's design, bench,
  coverage and mutants groups pass (30 of 30 and 20 of 20 mutants, 100% of
  lines, 99.4% of branches, as at 13.333 ns), and gatesim on the compact's
  netlists. The released configurations pass lock, design, bench, coverage
  and mutants with the changed bench, and gatesim on run 25's final
  netlists. One mask is added at 12.5 ns (errors' first STATUS read, LOCKED)
  and two scenarios moved (review_reset's turn start, two reads in resets);
  the record lists them.
- The compact's routed layout at 12.5 ns (09c47d2, `make grade-study`),
  estimates for the grade's plan: setup -0.270 ns at ss, 8 failing
  endpoints, all register paths in the u_fir and u_vs multiplier stages
  (21 to 24 logic stages, about 1% wire delay); every port class passes
  (kick outputs +0.168 ns, pickups +0.764 ns); hold +0.085 ns at ff; the
  kick leaves' window 2.054 to 2.322 ns with the leaves at 2.144 to 2.206
  ns; power 161.6 mW and vccd1 drop 1.015% at 12.5 ns, over the block's 1%
  share in one row under u_dl0 (`runs/26-grade-study.rst`; design review
  G-1 to G-4).
- CI (`.ci/run`) runs the checks side by side and passed from a clean clone
  with an empty HOME at ee2ebb4 in 8 min 57 s with nothing beside it (at
  ab24e9c in 9 min 2 s; 20 min 25 s before), with the 12.5 ns bench
  included.

### Release 1.1

The released revisions are unchanged and the compact derivative is signed
off. The release run is `make signoff SIGNOFF_ARGS=--record`, started at
commit 55393b1 (run 25, 67 minutes, `make signoff: base exit 0, ECO exit 0,
compact exit 0`): SIGNOFF PASS for the base (29 groups), the ECO (30) and
the compact (29), the lock compared, every project script of all three
passing. The compact was built from an empty folder in that run. The base
and ECO databases were built in a clean clone, from an empty build/ at
22ade0a up to the clock tree and from the global route on at 8ffae07, and
make found them up to date; their final DEF and netlist equal run 22's byte
for byte, and sign-off rewrote their recorded figures unchanged. `make
release`, started right after the record (commit 37ef42e), passed the
release bars of all three side by side in 32 minutes (`make release: base
exit 0, ECO exit 0, compact exit 0`; base 30 groups, ECO 31, compact 30).
`make handoff` builds the compact's views with the revisions' (tried on run
24's database). Later commits change documents and run records only.

Release notes:

- The compact derivative `funicular_tfb_compact` (specification, Compact
  derivative): the frozen netlist in a 2,583.36 x 1,729.92 um die at 65%,
  nine SRAMs in three columns of three arranged for the data flow, the ECO
  revision's pins and final port budgets, its own clock trees with the kick
  port registers on the eco leaves, a met4 grid of one strap in four, and
  its own sign-off configuration, project checks and hand-off views. Its
  floorplan was reviewed before it was built (design review C-1 to C-7) and
  judged at global route through three arrangements (run 23).
- Flow library: port registers under north-edge pins, output port
  registers on the eco leaves where a block names them, and the SRAM read
  nets freed for the antenna repair at global route (repair_antennas stops
  on a dont_touch net). None changes the released databases (run 25).
- New project check `scripts/register_groups.py`: each shadow group's
  distance from the AHB-Lite pins against the compact's 2.1 mm read bound.
  `scripts/scan_flush.py` follows any number of buffers from a chain's last
  flop to scan_out.
- Documents: design review states brought up to run 22's reports; power
  figures explained with the standard cells' share by class
  (`scripts/power_breakdown.py`) for all three configurations; layout
  pictures with a distinct colour for each unit; run records quote no
  folder outside the repository.

### Release 1.0

Both revisions are signed off. The release run is `make signoff
SIGNOFF_ARGS=--record` at commit ff4a793, which gave SIGNOFF PASS for the
base (29 groups) and the ECO (30 groups) with every project script of both
passing (`make signoff: base exit 0, ECO exit 0`, 46 minutes, recorded
figures unchanged). Its databases are those that `make signoff` built from
an empty build/ at dadf3cf (the base) and with efc24d0's ECO stage; the
commits up to ff4a793 change no file that a stage reads, so its make found
every stage up to date. `make release` at 704cbda passed the release bars on
both revisions, and `make handoff` built both revisions' views. A clean
clone of ff4a793, with no build/, then gave SIGNOFF PASS for the base with
every project script passing from `make signoff-base` in 71 minutes (its
lock not applicable there, since the locked files lie outside the clone).
Later commits change documents and run records only.

Exit criteria of the specification:

1. The base revision is signed off at the base budgets and pin edges: SIGNOFF
   PASS, run 22.
2. The ECO revision is signed off at the final budgets with the moved bus,
   and proved equivalent to the frozen RTL: SIGNOFF PASS at the 55% and 65%
   budgets with the 70 ports on the north edge's west half; sign-off's equiv
   and rtl groups prove the ECO netlist equal to the synthesised netlist and
   to the frozen RTL.
3. A script shows every clock buffer and gate identical in both revisions
   and counts the instances disturbed: `scripts/compare_revisions.py`
   passes on run 22 (269 clock buffers, 57 clock inverters, 176 clock gates
   and 9 SRAMs identical; 1,048 disturbed, limit 2,000).
4. Both GDS, netlists, constraints and pin orders are handed over:
   `make handoff` builds both revisions' views with their manifests
   (run 22: the 15 views and the manifest of each revision in 201 s).

### Closed

- Compact derivative (runs 23 to 25): floorplan from the data flow with
  its channels and spines derived from the nets that cross them, reviewed
  before building; global route without overflow; SIGNOFF PASS with every
  project check passing; CI places it and runs its floorplan check and
  sign-off's early run.
- Specification, reference model, RTL at full size, testbench: every bench
  run passes on the RTL with every kick word, kick_plane, kick_valid and AHB
  response compared each cycle; the second review's cases R2-1 to R2-6 each
  have a directed run that fails on an RTL copy broken as the case describes
  (`doc/design_review.rst`). Coverage 100% of lines and 99.4% of branches;
  mutants 30 of 30 and 20 of 20 in control logic. Four-state reset check in
  Icarus: no unknown output in either reset order.
- Floorplan (specification, Floorplan): the register file is placed by
  function. Its AHB-Lite front end is fenced under the AHB-Lite pins, the
  shadow bank sits beside the active registers in the units, and the read
  multiplexer is free. Nets across the south SRAM row fell from 611 to 151
  (runs 10 and 13c), and global routing has no overflow. The change was read
  by a reviewer who had only the requirements and the changed sections; the
  findings R3-1 to R3-15 and what answers each are in the design review.
- Clock trees built by the flow for both clocks; clock slew and
  port-register skew pass at sign-off.
- Closure (runs 14 to 22): repair at global route on the global routes;
  repair after detailed routing on the routed wires extracted with the kit's
  rules for each corner, as sign-off extracts; diodes placed by the flow at
  the pins over the antenna ratio; a buffer beside a pin that stays over it
  with a diode (an SRAM input whose met4 wire no diode count could cover,
  run 18); and up to three closing rounds, each on the extraction of the one
  before, the later ones repairing only what is left. The flow's last setup
  figure agrees with sign-off's within 5 ps.
- The ECO (runs 20 to 22): the 70 ports and their registers moved to the
  north edge, the registers on the six ECO leaves, the same scan chains, then
  two of the base's later closing rounds with no clock buffer added.
- CI (`.ci/run`) passed from a clean clone with an empty HOME at 12de8a6
  in 11 min 54 s (714 s), with the grade's placement, early checks and
  function groups (every bench run at 12.5 ns on the locked vectors)
  included, while the ECO's release run ran beside it (at 752f523 in 655 s;
  at ee2ebb4, without the grade and with nothing beside it, 8 min 57 s).
  Later commits change documents and run records only.
- The bench at 12.5 ns (run 26): vectors per clk_core period, every run
  passing on the RTL at 12.5 and 13.333 ns; review G-1 and G-4 shown.
- The 80 MHz speed grade (runs 27 and 28): SIGNOFF PASS, recorded, with
  every project check of the compact passing on it; its specification
  section was read by a reviewer before it was built at full length, and
  G-2, G-3 and G-5 to G-9 are shown (`doc/design_review.rst`).

### Open

- FIR_TAPS stays at 5, with 43,491 cells against the 34,000 estimate. The
  tap count whose cell count comes nearest 34,000 would be 4 (40,203
  cells); that removes a tap and an SRAM to approach an estimate whose basis
  (area-mapped multipliers, 26,980 cells) misses placed timing by 2.91 ns
  (`runs/02-area-mapping.rst`). Nine SRAMs are the specification's size.
- The AHB-Lite read-data output is the block's critical path: +0.0175 ns at
  ss in the base and +0.082 ns in the ECO revision, held by the closing
  rounds' upsizing. The read multiplexer spreads over the register groups
  that the floorplan places beside the units (specification, AHB-Lite
  budgets).
- OpenROAD faults met and worked round, each recorded in its run: its
  antenna repair crashes on the routed database (signal 11 in
  `grt::RepairAntennas::setDiodeLoc`), so the flow places diodes itself; its
  legaliser keeps every ungrouped cell out of a region's box even when the
  region is inclusive, so the fences are taken down after global route;
  `sta::max_fanout_violation_count` crashed OpenSTA in the closing round's
  test (signal 11 in `sta::CheckFanouts::check`), so that test counts slew
  and capacitance only (no fanout limit applies to the block).
- Sign-off's mutants group twice stopped on its own bench launch ("Text file
  busy", runs 14 and 22, each time with other runs beside it) and passed
  when run again. No pending row stands for it, since nothing is left failing.
- The compact derivative is drawn at 65% starting utilization, where the
  requirements give the block 46%; its outline is set by its own limits
  file (the specification's limits for `funicular_tfb_compact`), and both
  released revisions keep the 46% outline (design review C-1).
- The compact's AHB-Lite front end is not fenced under the south pins as the
  base's is. It settles in the west channel at the south spine's junction,
  0.69 to 0.87 mm from the pins' centre. Fenced in the channel's south mouth
  (run 23e), the front end was clocked 2.65 ns after the pin, since
  clk_fabric's tree balances it with the far shadow groups, and the read
  data kept only +0.032 ns at global route against +2.0 ns unfenced; the
  unfenced place was kept. The placer also counts every blockage of the
  core into a fence's fixed area (GPL-0304 on a fence smaller than the
  blockages, run 23), which run 23e met by taking the strips out of the rows.
- The compact's static drop on `vccd1` is 0.95% (17.2 mV) against the
  block's 1% share of the 3% (run 24): the rows within 10 um of an SRAM's
  edge meet no met4 strap under the macro. Read at the slow corner's
  1.60 V, where the specification states its targets, the share is 16 mV,
  which the compact exceeds (review G-7); the grade's halo feeds
  (0.692%, 12.5 mV) are not in the released compact.
- The bench's 12.5 ns set masks LOCKED in one read that the 13.333 ns set
  compares in full (errors' first STATUS read, at once after reset: the
  first marker comes 15 ns before it at 12.5 ns); the record gives the
  reason. The bench's fabric offset stays 7.7 ns, so at 12.5 ns rising
  edges come 0.2 ns apart, which the zero-delay bench orders correctly.
- Weaknesses: the register file repeats one shadow-register block per group
  (`duplicates` lists it; a change needs a report's reason); the clock,
  global-route and repair stages open their sessions with the same lines;
  in the ECO revision the east clock branch that clocked only the moved
  registers stays in place with no sinks, since the clock tree is frozen,
  and the scan hops from the moved registers run up to 1.8 mm; the
  shift-mode figures at global route are read over the functional
  constraints and are a guide only; the speed-grade timing study
  (`scripts/grade_timing.py`) opens its sessions with the same lines as
  `scripts/timing_corner.py`, with the SRAM's typical Liberty in place of
  the flow's copies (`duplicates`).
- The global-route stage counts overflow from the router's congestion
  report, which lists its two-dimensional tiles: on the grade's first route
  it listed one tile while the router's own summary gave 42 tracks over on
  met4 after layer assignment (run 27), and the stage went on until the
  incremental route after the repair stopped (GRT-0116). The congestion
  picture's count (40 tiles over 100%) saw it. The stage should fail on
  the summary's figure; it is unchanged in this release, so that the
  released databases repeat.
- In the grade, two nets (`net1697`, `net1710`) still route about three
  times the distance between their pins after two reroutes (584 and 630
  um, pins 175 and 192 um apart); no limit is broken. The global routes
  read 0.8 ns worse than the extraction after detailed routing in the
  grade, so its detailed route was started at -0.558 ns on the global
  route's figure (run 27).
