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

<img src="runs/31-core-reset-report/final_eco.png" alt="ECO revision, final layout" width="640">

*The ECO revision's final layout (run 31). Eight of the nine SRAMs sit in two rows
with the centre corridor between them, NOTCH's above the east half. The
kick stage (magenta) fills the north-west band, and the kicker and interlock port registers (u_io_out,
blue) sit in a row under the moved pins (red, north edge). The pickup
registers (black) are on the west edge, the vector sum (purple) and the FIR
(dark green) lie between the SRAM rows, and the AHB-Lite front end (cyan) is
under its pins on the south edge. Other cells and filler are grey, and the
legend under the die gives every unit's colour. Units of fewer than 500
cells are drawn as outlined marks, each cell grown by 6 um on every side, so
that they show at this size. The base revision is the same layout with that
bus and its registers on the east edge
(`runs/31-core-reset-report/final_base.png`).*

## Targets and results

Release 1.4 (run 31, `runs/31-core-reset-report.rst`): the RTL frozen at
3c877cf, laid out again in every configuration. The base was built from an
empty build/ in a clean clone of 3c877cf with the lock compared, to GDS
with `make gds` at 8 threads, and the ECO on its final database with `make
eco` (its closing rounds of b23e7be). Each revision's whole sign-off run
was recorded with `--record` (`make signoff-base`, `make eco-signoff`, with
every project check), and the release bars were run on each. Figures at
ss, tt and ff are sign-off's unless another source is named.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 groups, recorded; release bars pass (30 groups) | SIGNOFF PASS, 30 groups (frozen among them), recorded; release bars pass (31 groups) |
| throughput | at least 37.5 M slots/s | 37.5 M slots/s (2 cycles per slot at 13.333 ns) | the same logic |
| latency, pickup port to kick port | at most 16 cycles | 15 cycles | the same logic |
| cells (estimate 34,000 at FIR_TAPS = 5) | ceiling 68,000 | 43,705 synthesised (sign-off counts 43,734; see Status) | the same netlist, plus the ECO's buffers |
| SRAMs | nine at FIR_TAPS = 5 | 9 | 9, unmoved |
| die area at RTL freeze | 6.24e6 to 6.36e6 um2 | 6.298e6 um2 (3,066.82 x 2,053.60 um) | the same |
| utilization | 46% at the start | 45.98% at the floorplan, 47.17% final (without taps and filler) | 47.19% final |
| setup at ss, both modes | at least 0 | +0.053 ns (ahb_hrdata[5]); worst register path +0.835 ns | +0.061 ns (ahb_hrdata[4]); kick outputs and interlock inputs at 65% pass |
| hold at ff, both modes | at least 0 | +0.098 ns | +0.098 ns |
| port budgets | base: pickups 45%, kick and interlock 55%; ECO: 55% and 65%; turn marker 45%, AHB-Lite 40% | met (sign-off's sdc and slack groups) | met at the final budgets |
| slew, capacitance, fanout | Liberty and 1.0 ns | no violation at any corner | no violation |
| antenna rule | no violation | none | none |
| clk_core insertion at ss | at most 3.0 ns | 2.679 ns (`scripts/clock_report.py`, sign-off's parasitics) | 2.686 ns |
| clock slew at tt | at most 150 ps | 138.9 ps | 138.8 ps |
| port registers' clock | within 0.5 ns of the mean at ss | 0.122 ns (clk_core), 0.301 ns (clk_fabric) | 0.277 ns (clk_core: the moved registers on the ECO leaves, ahead of the mean), 0.298 ns (clk_fabric) |
| ECO leaves | at most 2.6 ns at ss, not later than the mean, room for 70 port registers | 2.153 to 2.177 ns against a 2.496 ns mean; 113 sinks of room at tt (`scripts/eco_leaves.py`) | the 70 moved registers on the six leaves, 2.202 to 2.240 ns at ss against a 2.488 ns mean, clock slew 98.2 to 112.6 ps at tt |
| SRAM read nets (DR-9) | no buffer, capture within 100 um | met (`scripts/sram_nets.py`), 31.1 um at most | met, 31.1 um at most |
| static IR drop | at most 3% per rail | 0.55% vccd1, 0.88% vssd1 | 0.49% vccd1, 0.56% vssd1 |
| power at the workload | (reported) | 161.0 mW | 159.7 mW |
| DRC, LVS, routing | clean | clean (SRAMs as the kit's black boxes) | clean |
| pin edges | base: kick and interlock east; ECO: north, west half, in the pin-order file | met (`scripts/pin_edges.py`) | met, in the zone x 900 to 1,530 um in the file's order |
| scan chains | every chain shifts | 8 chains (408 to 539 flops) flush on the final netlist (`scripts/scan_flush.py`) | the same chains flush on the ECO netlist |
| equivalence with the frozen RTL | proved | proved (equiv, rtl) | proved (equiv, rtl) |
| ECO: frozen clock cells and SRAMs | identical | | identical: 259 clock buffers, 54 inverters, 165 gates, 9 SRAMs (`scripts/compare_revisions.py`; sign-off's frozen group) |
| ECO: instances disturbed | at most 2,000 | | 811 by sign-off's count; 866 by the comparison script |
| mutants and coverage | 85% of 30, 70% of 20; 90% of lines and branches | 30 of 30 and 19 of 20 (the survivor is listed under Open); 100% of lines, 99.4% of branches | the same bench |

## Compact derivative

`funicular_tfb_compact` is the same logic, the frozen netlist with nine
SRAMs, in a smaller outline for a chip that carries two instances: a 3:2 die
at 65% starting utilization, 4.469 mm² against the revisions' 6.299 mm², with
the ECO revision's pin plan and final port budgets from its first layout.
Its floorplan, clock trees and power grid are its own (specification,
Compact derivative); the flow library is shared.

**Signed off on the frozen RTL (run 31, `runs/31-core-reset-report.rst`).**
Its layout of the RTL frozen at 3c877cf, built from an empty folder in a
clean clone of that commit, gives SIGNOFF PASS, 29 groups, recorded (`make
compact-signoff SIGNOFF_ARGS=--record`), every project check passing, and
passes the release bars (30 groups). Sign-off's figures: setup +0.391 ns at
ss (kick outputs +0.431 ns), hold +0.090 ns at ff, no pin over the slew
limit (worst 0.740 ns at ss, an SRAM address pin), clock slew 139.5 ps at
tt, port registers within 0.447 ns (clk_core) and 0.109 ns (clk_fabric) of
the mean at ss, static drop 0.63% on vccd1 and 0.60% on vssd1, 156.41 mW;
clk_core insertion 2.701 ns at ss (`scripts/clock_report.py`); final
utilization 66.29%. Its closing rounds reroute nets that the router took
far round and repair, on the extracted routes, what `repair_design` leaves
(`flow/lib/routed_eco.tcl`): a register leaf over the clock slew bound
gets a second leaf buffer, a net over the slew bound a buffer beside its
weak driver or at the loads of a strong one (run 31: 12 nets buffered in
three rounds, no leaf split).

<img src="runs/31-core-reset-report/final_compact.png" alt="compact derivative, run 31 layout" width="640">

*The compact derivative's final layout (run 31).
The nine SRAMs stand in three columns of three. The delay lines face the
south spine, where the vector sum (purple) lies beside the pickup pins
(black, west edge), with NOTCH at its east end; the FIR histories face the
north spine, where the FIR (dark green) lies in two parts either side of
the kick stage (magenta), which fills the west channel's north half and the
spine's west part under the kicker and interlock pins (red, north edge),
with its port registers (u_io_out, blue) in rows just under them. The
register file's front end (cyan) lies in the west channel. Other cells and
filler are grey.*

## 80 MHz speed grade

`funicular_tfb_grade80` is the compact derivative's frozen logic, die and
pins at a 12.5 ns clk_core period: 40 M slots/s at two cycles a slot, for a
ring with 25 ns bunch spacing, so that the chip's top can place either the
compact or the grade in the same slot. Its own are the 12.5 ns constraints
(the compact's budgets as percentages of the period, generated by
`scripts/grade_files.py`), halo feeds in the grid beside the SRAMs flush
with a core edge, port registers placed before the scan chains are ordered,
a routing adjustment beside `u_fir.g_hist[1]`, every met3 track counted at
global route, clock branches of at most 600 um, rerouting of nets that the
router took far round, and closing rounds without the repair moves that
crashed the router and with the routed repairs (specification, 80 MHz
speed grade; runs 27 to 30). The flow builds it from
`flow/funicular_tfb_grade80`, whose files read the compact's.

**Signed off on the frozen RTL (run 31, `runs/31-core-reset-report.rst`).**
Its layout of the RTL frozen at 3c877cf, built from an empty folder in a
clean clone of that commit, gives SIGNOFF PASS, 29 groups, recorded (`make
grade80-signoff SIGNOFF_ARGS=--record`), every project check passing, and
passes the release bars (30 groups). Sign-off's figures: setup +0.304 ns at
ss (kick outputs +0.418 ns), hold +0.085 ns at ff, no pin over the slew
limit (worst 0.746 ns at ss), clock slew 139.8 ps at tt, port registers
within 0.399 ns (clk_core) and 0.138 ns (clk_fabric) of the mean at ss,
static drop 0.66% on vccd1 and 0.60% on vssd1 (the grade's limit 1%),
161.63 mW at the 12.5 ns workload, and at ss (`make grade80-power-ss`)
152.5 mW with 0.70% and 0.63%; clk_core insertion 2.751 ns at ss; final
utilization 66.26%. Its clock branches span at most 600 um, so that
clk_fabric's east region has a branch of its own (a branch that also drove
it was once routed round the south channel, its registers 0.813 ns after
the mean; run 29). Its closing rounds carry the compact's routed repairs
(run 31: one clock leaf split, one net buffered).

<img src="runs/31-core-reset-report/final_grade80.png" alt="80 MHz grade, run 31 layout" width="640">

*The grade's final layout (run 31). The arrangement is the compact's: the
delay lines face the south spine with the vector sum (purple), the FIR
histories the north spine with the FIR (dark green), and the kick stage
(magenta) fills the west channel's north half under the kicker and
interlock pins (red, north edge), with its port registers (u_io_out, blue)
in rows just under them.*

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
from their sources with their own. Run 31 built the four from an empty
build/ in a clean clone, the base, the grade and the compact side by side
at 8 threads each (each to GDS in 59, 59 and 76 minutes; each sign-off run
with its scripts in 11 to 20 minutes), then the ECO on the base (28
minutes, and 11 again from its closing rounds after its closing files
changed; its sign-off run 20), with no stage stopped. That builds from an empty build/ repeat
byte for byte was shown for earlier layouts (runs 22, 25 and 28), not
again for run 31's.

`.ci/run` installs what the checks use and runs `make check`, side by
side: `make -j 6 check THREADS=4 SIGNOFF_JOBS=2`, the three placements
(base, compact, grade) at 4 threads each and sign-off's two function runs
at 2 cores each. The bench vectors are generated by `model/gen_cases.py` from
the scenarios in `model/scenarios.py` and committed with them, one set per
clk_core period: `tests/cases/` at 13.333 ns and `tests/vectors_12500ps/`
at 12.5 ns. The bench opens the set of the period that it is given and
fails on a period without one (specification, Verification). Beside the
bench's twelve runs (design.json) the register read-back run is a run of
the extra bench (`signoff/funicular_tfb_logic.toml`), with vectors of its
own in both sets.

## Documents

- `doc/specification.rst`: the plan and specification (units, pipeline,
  memories, banks, crossings, clocks, resets, scan, verification).
- `doc/interface.rst`: everything seen at the ports and registers, to the cycle.
- `doc/design_review.rst`: the review findings and what shows each fix.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided
  something.

## Status

RTL freeze: commit 3c877cf, the mend of a fault that the bench's directed
cases show on the RTL frozen before it (commit 93d75f7): in the
`review_reset` run, one core reset was reported in STATUS.CORE_RESET by
every snapshot taken during the reset and again by the first after it, so
that a W1C of CORE_RESET after its first report did not hold. From there on
an RTL change needs a reason from a report, a review or a failing test,
named in its commit message. None since.

### Release 1.4

The fault of the RTL frozen at 93d75f7 is mended (3c877cf, the RTL freeze),
and all four configurations are laid out again from it and signed off in
run 31 (`runs/31-core-reset-report.rst`):

- The core went on taking status snapshots during a core reset, and each of
  them, and the first after the release, carried the core-reset event that
  the reset holds. The core now takes no capture while it is in reset, so
  one snapshot, the first taken after the release, carries each core reset;
  a snapshot captured before a core reset is still the one that clk_fabric
  loads (specification, Resets; Clock domain crossings).

The review_reset run carries directed cases of it from edge 5700 on (a
core reset of 4 and one of 391 cycles with the block kicking, CORE_RESET
read through the reset until it shows, cleared by W1C and read clear for
40 clk_fabric cycles after): on the RTL before the mend they fail (STATUS
0x00000028 inside the reset where 0x00007008 is due), at 13.333 and 12.5
ns; on the mended RTL every run passes at both periods.

The four were built from an empty build/ in a clean clone of 3c877cf, with
no flow file changed since run 30, and no stage stopped. The ECO's first
build failed sign-off on electrical alone: two scan-hop nets from the moved
port registers, each with one load, were routed about 2,000 um and read
1.358 and 1.077 ns at their loads at ss, which the closing rounds'
`repair_design` left. The ECO's closing rounds now carry the routed repairs
without the leaf split, with the buffer half way to a strong driver's far
loads, and the reroute of far-routed nets (b23e7be), and the ECO was built
again from its closing rounds. Each configuration is signed off with its
project checks: SIGNOFF PASS, recorded, every project check passing (base
29 groups, ECO 30, compact 29, grade 29), and each passes the release bars
(base 30 groups, ECO 31, compact 30, grade 30). No script or
patch of an ECO or metal change was made for the layouts of the RTL frozen
at 93d75f7, so none is left outside the build. Hand-off views of all four
were built again from run 31's final databases.

### After release 1.4: the register read-back run

No run of the bench read a register while another word of the map held a
different value that a wrong read could return: the ahb run writes all ones
into every field. So a read multiplexer whose FIR range began one word late
(`rtl/tfb_regs.sv`, `data_index_q <= INDEX_FIR_COEF` for `<`), which returns
VS_COEF pickup 0 H's value for FIR_COEF tap 0 H (0x060), passed every test
of CI. The register read-back run (`register_readback` in
`model/scenarios.py`) writes every shadow word a value that no other word
reads back, then reads every word address below 0x100, each compared in
full (specification, Verification). The bench's twelve runs are the most
that sign-off allows, so it is a run of the extra bench on the same bench
file and top. On a scratch copy of the RTL with that one change it fails at
13.333 and at 12.5 ns ("MISMATCH clk_fabric edge 98 (line 98) ahb_hrdata
(mask 0xffffffff): expected 0x000067b8 seen 0x00000dd0"), and with it
sign-off's coverage and mutants groups, in both configurations' function
runs. On the RTL frozen at 3c877cf it passes, and the function groups give
the figures that they gave before (30 of 30 and 19 of 20 mutants, 100% of
lines, 99.4% of branches). No RTL, constraint, flow file or layout changed.
Run 32 (`runs/32-register-readback.rst`) built all four configurations
again from an empty build/ in a clean clone of d309f3f with `make signoff`
(2 h 39 min): SIGNOFF PASS for the base (30 groups, the record compared),
the ECO (31), the compact (30) and the grade (30), every project check
passing, each figure equal to run 31's record; `make release` passed on
all four (30, 31, 30 and 30 groups). The figures in this README are run
31's, which run 32 repeats.

### Earlier releases

The releases below signed off layouts of earlier RTL: release 1.3 of the
RTL frozen at 93d75f7, the releases before it of the RTL frozen at
fc932a2. Their figures are those runs', not the present layouts'.

#### Release 1.3

Two faults of the RTL frozen at fc932a2 were mended at 93d75f7 (valid kicks
with the words of an earlier edge after a short RUN-low period; a core reset
that cleared a captured status snapshot), with directed cases in the
latency and review_reset runs, and all four configurations were laid out
again and signed off: the base and the ECO revision in run 29
(`runs/29-rtl-mend-layouts.rst`; setup +0.030 and +0.037 ns), the compact
derivative and the grade in run 30 (`runs/30-derivative-closure.rst`;
setup +0.333 and +0.108 ns), after the derivatives' closing rounds gained
the routed repairs and the grade's clock branches a 600 um span. The
interface specification also closed eight gaps that a reader verifying from
the ports had to guess.

#### Release 1.2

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

#### After release 1.1: the bench at 12.5 ns and the compact timed at it (run 26)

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

#### Release 1.1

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

#### Release 1.0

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

- RTL mend and freeze (3c877cf, release 1.4): one status snapshot, the
  first after the release, carries each core reset; the review_reset run's
  directed cases from edge 5700 fail on the RTL before the mend and pass
  after it, at both periods. The earlier mends (93d75f7: the datapath's
  clock gates follow their stage tags through a RUN-low period, and a
  captured status snapshot survives a core reset) keep their cases passing.
- All four configurations of the RTL frozen at 3c877cf (run 31): SIGNOFF
  PASS, recorded, every project check passing; each passes the release
  bars. Hand-off views of all four built from their final databases.
- Interface specification: the eight gaps (PENDING's bound, TURN_COUNT's
  bound, fields of one read, STATUS after a reset, events near a reset,
  pending commits at either reset, ahb_hreadyout) closed in the sentences
  where a reader looks.
- Specification, reference model, RTL at full size, testbench: every bench
  run passes on the RTL with every kick word, kick_plane, kick_valid and AHB
  response compared each cycle; the second review's cases R2-1 to R2-6 each
  have a directed run that fails on an RTL copy broken as the case describes
  (`doc/design_review.rst`). Coverage 100% of lines and 99.4% of branches;
  mutants 30 of 30 and 19 of 20 in control logic (survivor under Open).
  Four-state reset check in Icarus: no unknown output in either reset order.
- Floorplan (specification, Floorplan): the register file is placed by
  function. Its AHB-Lite front end is fenced under the AHB-Lite pins, the
  shadow bank sits beside the active registers in the units, and the read
  multiplexer is free; global routing of every configuration has no
  overflow (run 31).
  The findings R3-1 to R3-15 and what answers each are in the design review.
- Clock trees built by the flow for both clocks; clock slew and
  port-register skew pass at sign-off in all four configurations (run 31).
- Closure of the base and the ECO (run 31): repair at global route on the
  global routes; repair after detailed routing on the routed wires
  extracted with the kit's rules for each corner; diodes placed by the flow;
  up to three closing rounds, the later ones repairing only what is left.
  The flow's last setup figure (+0.055 ns) agrees with sign-off's (+0.053
  ns) within 2 ps.
- The ECO (run 31): the 70 ports and their registers moved to the north
  edge, the registers on the six ECO leaves, the same scan chains, then two
  of the base's later closing rounds with no clock buffer added and, on the
  extracted routes, the routed repairs without the leaf split (a buffer half
  way to a strong driver's far loads) and the reroute of far-routed nets;
  frozen group and revision comparison pass.
- The bench at 12.5 ns (run 26): vectors per clk_core period, every run
  passing on the RTL at 12.5 and 13.333 ns; review G-1 and G-4 shown.
- CI (`.ci/run`) passed from a clean clone with an empty HOME at d309f3f
  in 721 s (12 min 1 s) with nothing beside it: the three placements, their
  early checks, the model's tests (182), the vectors of both periods, the
  four-state check and both configurations' function groups (with the
  extra bench's read-back run); later commits change documents and run
  records only.
- Hand-off views of all four from run 31's final databases (`make
  handoff-revision` for the base and the ECO, `make compact-handoff`, `make
  grade80-handoff`): GDS, LEF, netlists, SPEF and Liberty per corner (each
  view written with its own corner alone loaded), constraints, pin order and
  manifest, in 81, 82, 62 and 66 seconds.

### Open

- The closing rounds' last reroute is not extracted again before the final
  stage, so a net that the third round routes long is first seen by
  sign-off; the grade's third round routed 7 nets again and sign-off found
  none over the limit. Nets that the router takes far round in every round
  (six in each of the grade's rounds) are routed again each time and stay
  long; the routed repairs buffer them where their slew is over the bound.
  The routed repairs' bounds (0.9 ns at ss for data, 0.225 ns at ss for a
  register leaf, which stands for 141 ps at tt by the compact's ratio of the
  two corners) and the ECO's half-way placement are the flow's margins and
  choices, not limits. `flow/lib/routed_eco.tcl` changed after the
  derivatives' run 31 builds (b23e7be, a setting that the derivatives leave
  at the old code path): the compact's and the grade's closing rounds, run
  again with it in a scratch clone, gave the same final DEF and netlist
  byte for byte.
- OpenROAD 26Q2 crashed in repair_timing in the closing rounds after the
  first (signal 11 in grt::GlobalRouter::getPinGridPositions and
  addDirtyNet) on databases that an earlier round had routed again; the
  compact's, the grade's and the ECO's closing rounds leave out buffer
  removal, pin swaps and gate cloning, and the compact's later rounds leave
  timing repair out while setup and hold meet the closing floors. The
  detailed router stopped on pins without access points (DRT-1231) in the
  base's repair stage, which the flow now meets by routing those nets
  again.
- Mutant survivor (control): inverting the drain counter's count-down
  condition (`rtl/tfb_ctrl.sv`, `drain_q != '0`) keeps the datapath's clock
  enabled while RUN is low; the ports then show what an ungated datapath
  shows, so no test at the ports can kill it. The bars pass (19 of 20).
- The snapshot crossing: the capture's enable flag and the captured status
  registers are cleared asynchronously by the core reset, so a core reset that asserts within the setup window of a capture edge can take a
  mix of values from before the reset and reset values into the snapshot and
  its acknowledge, which clk_fabric may then load as captured (a
  reset-domain crossing inside clk_core that the crossing check does not
  judge). No capture is taken while the core is in reset, so one snapshot,
  the first after the release, carries each core reset. The review_reset
  run's snapshot cases compare STATUS and TURN_COUNT in full with the
  specification's handshake, not with the interface's 32-cycle window.
- The register read-back run is a run of the extra bench, so sign-off's
  bench group does not run it (its coverage and mutants groups do, and fail
  when it fails, as in a whole sign-off run), and the release bars do not
  run it (run 32's release runs hold no log of it): a fault that only it
  shows fails CI's function runs and a whole sign-off run but passes the
  release bars.
- FIR_TAPS stays at 5, with 43,705 cells synthesised against the 34,000
  estimate; nine SRAMs are the specification's size
  (`runs/02-area-mapping.rst`).
- The AHB-Lite read-data output is the revisions' critical path: +0.053 ns
  at ss in the base and +0.061 ns in the ECO revision (run 31).
- OpenROAD faults met and worked round earlier, each recorded in its run:
  its antenna repair crashed on the routed database, so the flow places
  diodes itself; its legaliser keeps ungrouped cells out of a region's box,
  so the fences are taken down after global route; a fanout count crashed
  OpenSTA in the closing round's test, so that test counts slew and
  capacitance only.
- Sign-off's mutants group twice stopped on its own bench launch ("Text file
  busy", runs 14 and 22) and passed when run again.
- The compact derivative is drawn at 65% starting utilization, where the
  requirements give the block 46%; its outline is set by its own limits
  file, and both released revisions keep the 46% outline (design review C-1).
- The bench's 12.5 ns set masks LOCKED in one read that the 13.333 ns set
  compares in full (errors' first STATUS read), and its RUN-low cases hold
  27 distinct cases against the 13.333 ns set's 39, since at 12.5 ns every
  marker has the same phase (specification, Vectors per clk_core period).
- Weaknesses: the register file repeats one shadow-register block per group
  (`duplicates`); `flow/lib/routed_eco.tcl`'s driver and load helpers repeat
  those of `flow/lib/eco.tcl`, which the ECO revision's stamps count, so the
  shared lines move only when the ECO is built again; the clock, global-route and repair stages open their
  sessions with the same lines; in the ECO revision the east clock branch
  that clocked only the moved registers stays in place with no sinks; the
  shift-mode figures at global route are a guide only; the global-route
  stage counts overflow from the router's two-dimensional congestion report
  (run 27); the detailed router's messages of a closing or repair round are
  printed only when the round ends, since the flow reads them for pins
  without access points.
