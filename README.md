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

![final layout](runs/09-first-detailed-route/final_09b.png)

*Final layout of run 09b (frozen RTL): the SRAM rows with the centre
corridor, the kick stage in the north-west band, the register file in the
south band, filler in grey; pins in red.*

## Targets and results

Figures at ss name their run; runs are listed in `runs/runs.csv`. Run 08 is
the flow at commit b33824c (RTL before the freeze); runs 09a (commit 8aed3ca)
and 09b (commit 30d1081 through the route stage; the antenna stage, final
stage and GDS of commit c610853 run by hand with the Makefile's commands) are
the frozen RTL. Each was built in a clean worktree with 8 threads.

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput | at least 37.5 M slots/s | 37.5 M slots/s (2 cycles per slot at 13.333 ns) | bench run workload, signoff bench at fc932a2 |
| latency, pickup port to kick port | at most 16 cycles | 15 cycles | bench run latency, signoff bench at fc932a2 |
| cells (estimate 34,000 at FIR_TAPS = 5) | ceiling 68,000 | 43,500 at FIR_TAPS = 5 | synthesis in CI at 1a782e1 |
| SRAMs | nine at FIR_TAPS = 5 | 9 | every run |
| starting utilization | 46% | 46.02% | floorplan, run 09a |
| placed setup WNS at ss, func | at least -0.67 ns | -1.280 ns with the frozen RTL (missed; worst path from a FIR tap's plane copy); -2.690 ns before the freeze | CI at 1a782e1; run 08 |
| SRAM read capture slack at ss | at least 2.5 ns | 4.872 ns worst, after the clock tree (typical-only SRAM view derated 10%: an estimate) | run 08 |
| setup and hold after the clock tree, func | at least 0 | setup +0.137 ns at ss, hold +0.075 ns at ff (estimated wires) | run 09b |
| setup at global route | at least 0 | -7.068 ns at ss (AHB-Lite read data), hold -0.042 ns at ff | run 09a |
| router violations | none | 0 after 18 passes, and 0 after the antenna stage | run 09b |
| setup and hold after routing, func, flow's extraction | at least 0 | setup -6.310 ns at ss (AHB-Lite read data; FIR products -1.94 ns), hold -0.043 ns at ff (estimate: one corner of rules) | run 09b |
| setup and hold, sign-off's extraction and corners | at least 0 | func setup -2.98 ns, output setup -7.25 ns (ahb_hrdata) at ss; hold -0.05 ns at tt and ff; shift hold -1.64 ns | signoff slack on run 09b (partial run) |
| antenna rule | no violation | 754 nets, 885 pins (missed; no diode repair yet) | run 09b |
| clk_core insertion at ss, routed, flow's extraction | at most 3.0 ns | 1.589 / 1.879 / 2.001 ns (estimate) | run 09b |
| clk_core insertion delay at ss | at most 3.0 ns | 2.289 / 2.662 / 2.880 ns min / mean / max after the tree (2.765 ns at every register and clk0 pin), estimated wires | run 09b |
| ECO leaves at ss | at most 2.6 ns, not later than the mean, at most 60 fF | 2.29 to 2.33 ns against a mean of 2.662 ns; 44 to 50 fF | run 09b, clock stage |
| port registers from the clk_core mean | within 500 ps | -0.062 to +0.052 ns | run 09b, clock stage |
| SRAM dout nets | no buffer, capture within 100 um | no buffer, 24.8 um worst (at the clock tree) | scripts/sram_nets.py, run 05 |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 | signoff mutants at fc932a2 |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | signoff coverage at fc932a2 |
| static IR drop | at most 3% per rail | not run yet | |
| pin edges, base | every port on its edge | pass | scripts/pin_edges.py, run 09b |
| SRAM dout nets after routing | capture within 100 um | five nets at 293 to 935 um (missed) | scripts/sram_nets.py, run 09b |
| base revision signed off | SIGNOFF PASS | open | |
| ECO revision signed off and equivalent | SIGNOFF PASS | not started | |

## Building and testing

The project needs the installed `signoff` command (its sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog 13, KLayout's Python module
($PYTHON_EXE), Python 3.11 with pytest, and the sky130A kit in $PDK_ROOT with
its SRAM macros.

    make check            # the test command: everything CI runs
    make test-model       # pytest of the reference model
    make check-vectors    # regenerate the bench vectors and compare with the committed ones
    make fourstate        # Icarus four-state reset check
    make signoff-function # signoff: lock, design, bench, coverage, mutants
    make place            # synthesis, floorplan, power grid, scan, placement (build/flow)
    make early            # signoff --early on the placed database
    make gds              # clock tree, routing, final database and GDS (build/flow)
    make signoff          # the whole sign-off run on the final layout
    make project-checks   # the project's clock, ECO-leaf, SRAM-net, pin-edge and scan-flush scripts
    make handoff          # GDS, LEF, netlists, SPEF, Liberty per corner, SDCs, pin order

`.ci/run` installs what the checks use and runs `make check`. The bench
vectors in `tests/cases/` are generated by `model/gen_cases.py` from the
scenarios in `model/scenarios.py` and committed with them.

## Documents

- `doc/specification.rst`: the plan and specification (units, pipeline,
  memories, banks, crossings, clocks, resets, scan, verification).
- `doc/interface.rst`: everything seen at the ports and registers, to the cycle.
- `doc/design_review.rst`: the review findings and what shows each fix.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs (`runs.csv`) and a record of each run that decided
  something.

## Status

RTL freeze: commit fc932a2. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

Closed:
- Specification, reference model, RTL at full size, testbench: every bench
  run passes on the RTL with every kick word, kick_plane, kick_valid and AHB
  response compared each cycle. Three runs are directed tests of the second
  review's cases R2-1 to R2-6; each fails on an RTL copy broken as its case
  describes (`doc/design_review.rst`).
- Coverage 100% of lines and 99.4% of branches; mutants 30 of 30 and 20 of
  20 in control logic (signoff at fc932a2). The startup run catches the
  former survivor, `u_io_in.word_valid` never reset, with a one-word RUN gap
  after a core reset.
- Four-state reset check in Icarus: no unknown output in either reset order.
- Flow through placement at full size with `signoff --early` passing
  constrained, exceptions, sdc and taps; CI (`.ci/run`) passed from a clean
  clone with an empty HOME at commit 80fe0cd in 13 min 37 s (and at 30d1081
  and 1a782e1; later commits change documents only).
- clk_core tree built by the flow: pin buffer, trunk up the centre corridor,
  spine, branches, regions, then group buffers or clock-gate copies and leaf
  buffers, the same stage count for every register; ECO leaves one stage
  higher. Within the 3.0 ns limit after the tree (run 09b: 2.880 ns with
  estimated wires, 2.001 ns with the flow's extraction after routing).
- Detailed routing converges: 0 router violations after 20 passes in 32
  minutes (run 09a).
- `make handoff` builds the hand-off views (tried on a clock-tree database;
  the full target waits for the first final database).

Open:
- The whole sign-off run on the base GDS: run 09b reached the GDS too late
  in the session. Its layout and timing groups ran alone (routing, placement,
  grid, macros, corners, sdc, constrained and exceptions pass; antenna,
  parasitics, slack, electrical and clocks fail), and every failing item,
  with the project's scripts that failed on it (SRAM read nets, scan flush,
  clock and ECO-leaf reports), stands in `signoff/pending`. Function, logic,
  power, IR, DRC and LVS were not run on it.
- Antennas: 754 nets and 885 pins over the ratio after routing. The diode
  repair cannot place the diodes of the idle SRAM port-1 tie nets, whose
  pins lie on the outer edges of SRAMs flush with the core's edge; the
  antenna stage inserts jumpers only, which changed nothing.
- Timing after routing (flow's extraction, one corner): -6.31 ns at ss on
  the AHB-Lite read data (a read multiplexer in the south band far from the
  pins) and -1.94 ns on the FIR products, with long-net slews up to 8.7 ns at
  global route. No repair runs after the tree; a repair stage on the routed
  database is not written yet.
- FIR_TAPS stays at 5. Taking the tap count whose cell count comes nearest
  34,000 would pick 4; that removes a tap and an SRAM to approach an
  estimate, whose basis (area-mapped multipliers, 26,980 cells) misses placed
  timing by 2.91 ns (`runs/02-area-mapping.rst`).
- Weaknesses: the register file repeats one shadow-register block per group
  (`duplicates` lists it; a change now needs a report's reason), and the
  congestion picture overstates tile load against the global router's own
  count.
- The ECO revision.

The design is not signed off.
