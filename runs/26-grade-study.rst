Run 26: vectors per clk_core period, and the compact timed at 12.5 ns
=====================================================================

Two things come before the 80 MHz speed grade of the compact derivative
(specification, Verification; review G-1 to G-4): a bench that runs at
12.5 ns, and a measurement of the compact's routed layout at that period.
No RTL, constraint or layout of a released configuration changes, and the
grade itself is not started. The figures of part 2 are estimates for the
grade's plan, not a sign-off. Release 1.1's figures stay those of run 25.

Commits: 1f9bb55 (bench, model, generator, 12.5 ns vectors, scratch
configuration), ab24e9c (CI side by side), 09c47d2 (timing study), and the
commit of this record (power target, documents). Report excerpts are in
``runs/26-grade-study/``, with outside paths cut to ``build/``.

1. Vectors per clk_core period
------------------------------

The bench
~~~~~~~~~

The bench's whole change is the choice of folder and its messages; what is
compared and when, the masks, the FIGURE lines, the watchdog and the verdict
are as they were::

    +  // the clk_core period of the vectors in tests/cases; every other period
    +  // has its own folder, tests/vectors_<period in ps>ps
    +  localparam longint CASES_PERIOD_PS = 13333;
    ...
    -    folder = {"tests/cases/", test_name, "/"};
    +
    +    // the vectors of this clk_core period, never another period's
    +    if (core_period_ps == CASES_PERIOD_PS) begin
    +      folder = {"tests/cases/", test_name, "/"};
    +    end
    +    else begin
    +      folder = $sformatf("tests/vectors_%0dps/%s/", core_period_ps, test_name);
    +    end
    +    length_file = $fopen({folder, "length.hex"}, "r");
    +    if (length_file == 0) begin
    +      $display("no vectors for a clk_core period of %0d ps: %slength.hex cannot be opened", core_period_ps, folder);
    +      return;
    +    end
    +    $fclose(length_file);
    +    $display("vectors from %s", folder);

(plus the declaration ``int length_file``). A period without a set fails
(``+period_ns=12.0``)::

    test workload, clk_core period 12000 ps
    no vectors for a clk_core period of 12000 ps: tests/vectors_12000ps/workload/length.hex cannot be opened
    BENCH FAIL

and so did review_reset at 12.5 ns before its set was written.

The model and the generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tfb_model.set_core_period()`` sets the period in whole picoseconds; a
scenario records the period it was built for and the engine refuses to run
it at another. ``model/gen_cases.py`` writes and checks every period's set
(``--period-ps`` for one); ``make check-vectors`` checks both::

    13333 ps: closest rising clk_core to rising clk_fabric edge 967 ps within 14000 cycles
    PASS: tests/cases matches the model at 13333 ps
    12500 ps: closest rising clk_core to rising clk_fabric edge 200 ps within 14000 cycles
    PASS: tests/vectors_12500ps matches the model at 12500 ps

At 13.333 ns the set regenerates byte for byte (the locked tests/cases is
unchanged). The engine's smallest allowed edge spacing is now 0.2 ns (it
was 0.5 ns, which the 13.333 ns schedule never came near): at 12.5 ns with
the 7.7 ns offset every eighth clk_core edge rises 0.2 ns before a
clk_fabric edge, and the bench and its zero-delay cells take edges 0.2 ns
apart in their order.

Moves and masks
~~~~~~~~~~~~~~~

The twelve scenarios are the same functions. Where the 12.5 ns schedule
changed a scenario's outcome:

- review_reset: its fabric resets are asserted at a falling clk_fabric edge
  in the clk_core cycle before the served marker and before the edge after
  it. At 12.5 ns a 32-slot turn is exactly 40 clk_fabric cycles, every
  marker has the same phase, and three clk_core cycles in eight hold no
  falling clk_fabric edge, so the generator refused the scenario. The turns
  now start at the first edge from 41 on at which both cycles hold one: 41
  at 13.333 ns (unchanged), 44 at 12.5 ns. Moved.
- resets: two STATUS reads of the core-reset sweep (offsets 16 and 21)
  landed where PENDING may or may not have cleared, which the engine would
  have compared without that bit. ``engine.run_settled`` moves such a read
  one clk_core edge later until PENDING is certain (after_core 6634 to
  6635 and 7439 to 7440); the 13.333 ns set has no such read and comes out
  unchanged. Moved.
- errors: the first STATUS read, at once after both resets (fabric edge 26,
  527.7 ns), masks LOCKED at 12.5 ns: the first marker (edge 41, 512.5 ns)
  locks the core within the 32-cycle snapshot window before the read. The
  read is meant to come at once, so it stays; the second read, once the
  snapshot is certain, compares LOCKED in full. This is the only mask the
  12.5 ns set adds (``vector_report.txt``, from ``model/vector_report.py``).

Lines compared (the bench's own lines, from sign-off's bench logs; every
line of both domains is compared from the first reset on):

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core lines, 13.333 / 12.5 ns
     - clk_fabric lines, 13.333 / 12.5 ns
     - masked reads, 13.333 / 12.5 ns
   * - workload
     - 14,000 / 14,000
     - 9,333 / 8,750
     - 0 / 0
   * - latency
     - 3,000 / 3,000
     - 2,000 / 1,875
     - 0 / 0
   * - limits
     - 11,200 / 11,200
     - 7,467 / 7,000
     - 0 / 0
   * - swaps
     - 13,000 / 13,000
     - 8,667 / 8,125
     - 1 / 1
   * - errors
     - 11,000 / 11,000
     - 7,333 / 6,875
     - 1 / 1 (LOCKED added)
   * - startup
     - 13,300 / 13,300
     - 8,867 / 8,313
     - 0 / 0
   * - interlock
     - 4,000 / 4,000
     - 2,667 / 2,500
     - 0 / 0
   * - ahb
     - 6,000 / 6,000
     - 4,000 / 3,750
     - 5 / 6 (TURN_COUNT reads)
   * - resets
     - 14,000 / 14,000
     - 9,333 / 8,750
     - 37 / 37
   * - review_priming
     - 5,200 / 5,200
     - 3,467 / 3,250
     - 0 / 0
   * - review_commit
     - 4,400 / 4,400
     - 2,933 / 2,750
     - 0 / 0
   * - review_reset
     - 4,300 / 4,300
     - 2,867 / 2,688
     - 2 / 2

Every run: ``clk_core: N lines checked, 0 mismatches``, ``clk_fabric: M
lines checked, 0 mismatches``, ``BENCH PASS``, at both periods; the
figures stay ``FIGURE cycles_per_slot 2.000`` and ``FIGURE latency_cycles
15`` at both.

Sign-off's function groups
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 12.5 ns, as the grade will be judged: a scratch configuration written by
``scripts/period_config.py`` (the compact's configuration with a design
file and functional constraints whose clk_core period is 12.5 ns), then
``signoff run build/period-12500/funicular_tfb_compact.toml --only
design,bench,coverage,mutants`` (``make function-12500``;
``signoff_function-12500.txt``)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 73 s
    figures: bench_cycles_per_slot=2 bench_latency_cycles=15

.. list-table::
   :header-rows: 1

   * - Configuration, period
     - Groups
     - Mutants (all, control)
     - Coverage (lines, branches)
   * - compact, 12.5 ns (scratch)
     - design, bench, coverage, mutants pass
     - 30 of 30, 20 of 20 (5 proved equivalent)
     - 100% (413 of 413), 99.40% (166 of 167)
   * - funicular_tfb, 13.333 ns
     - lock, design, bench, coverage, mutants pass
     - 30 of 30, 20 of 20
     - 100%, 99.40%
   * - funicular_tfb_eco, 13.333 ns
     - lock, design, bench, coverage, mutants pass
     - 30 of 30, 20 of 20
     - 100%, 99.40%
   * - funicular_tfb_compact, 13.333 ns
     - lock, design, bench, coverage, mutants pass
     - 30 of 30, 20 of 20
     - 100%, 99.40%

The one branch not reached is the same at both periods
(rtl/tfb_reset_sync.sv line 20, the test bypass). Gate-level: ``signoff run
... --only gatesim`` on each released configuration's synthesised and final
netlists, from run 25's builds (base build/flow, ECO build/eco, compact
build/compact): 24 of 24 items pass for each; and on the compact's netlists
at 12.5 ns in the scratch configuration, 24 of 24 as well. No figure that
sign-off records moved: these runs record none (``--only``), and the bench
figures are unchanged.

``make check`` now runs every bench run at 12.5 ns on the RTL (``make
bench-12500``: design and bench of the scratch configuration).

2. The compact derivative timed at 12.5 ns
------------------------------------------

Run 25's compact database (``build/compact/final.odb``, the file sign-off
read) with sign-off's own parasitics, timed by ``make grade-study-timing``
(``scripts/grade_timing.py``): one OpenROAD session per corner and
constraint set at 4 threads, the compact's functional constraints with
``set core_period 12.5`` in a scratch copy, shift unchanged (40 ns),
propagated clocks, the constraints' derates. On the same layout at 13.333 ns
the script gives sign-off's figures (+0.459 ns setup, +4.125 ns shift,
+0.085 / +0.090 ns hold). Excerpts: ``timing_summary.txt``,
``timing_worst_paths.txt``, ``timing_kick_leaves.txt``,
``timing_tool_lines.txt``.

The tool's lines at 12.5 ns, ss, functional mode::

    wns max -0.270
    tns max -0.598
    worst slack max -0.270
    u_fir.product[0][125]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)   14.174   14.444   -0.270 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - 12.5 ns
     - 13.333 ns (same layout)
   * - func, ss, setup
     - WNS -0.270 ns, TNS -0.598 ns, 8 failing endpoints
     - +0.459 ns
   * - shift, ss, setup (40 ns)
     - +4.125 ns
     - +4.125 ns
   * - func, ff, hold
     - +0.085 ns
     - +0.085 ns
   * - shift, ff, hold
     - +0.090 ns
     - +0.090 ns

Setup endpoints by class at ss. "Band": endpoints within 0.833 ns of zero
at 13.333 ns (the plan's candidates).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing at 12.5 ns
     - Worst at 12.5 ns
     - In the band at 13.333 ns
     - Worst at 13.333 ns
   * - register to register
     - 4,873
     - 8 (TNS -0.598 ns)
     - -0.270
     - 8
     - +0.563
   * - SRAM read capture
     - 288
     - 0
     - +4.862
     - 0
     - +5.278
   * - SRAM inputs
     - 387
     - 0
     - +3.532
     - 0
     - +4.365
   * - kick outputs (65%)
     - 66
     - 0
     - +0.168
     - 24
     - +0.459
   * - interlock inputs (65%)
     - 4
     - 0
     - +1.500
     - 0
     - +1.792
   * - pickup and turn inputs (55%, 45%)
     - 66
     - 0
     - +0.764
     - 0
     - +1.139
   * - clock-gate enables
     - 124
     - 0
     - +5.692
     - 0
     - +6.525
   * - AHB-Lite (clk_fabric, unchanged)
     - 1,172
     - 0
     - +1.681
     - 0
     - +1.681
   * - crossings (12 ns bound)
     - 495
     - 0
     - +4.125
     - 0
     - +4.125
   * - others (recovery, resets)
     - 797
     - 0
     - +3.854
     - 0
     - +4.687

By unit, the failing endpoints are 7 in u_fir (worst -0.270 ns, TNS -0.550)
and 1 in u_vs (-0.048 ns); the band at 13.333 ns holds exactly those 8
register endpoints and 24 kick outputs, which lose only 0.29 ns since their
budget is a share of the period. Pickups and the turn marker lose 0.375 ns
(G-4): +1.139 to +0.764 ns.

The worst 20 paths (``timing_worst_paths.txt``; depth in cell stages after
the launching register; wire share = net delay / path delay, a lower bound
since the wire's load on each driver counts as cell delay; wire_cap = the
wires' share of the capacitance the path's drivers see):

.. list-table::
   :header-rows: 1

   * - #
     - Slack
     - Start to end
     - Logic / buf / inv stages
     - Wire share, wire_cap
     - Span
   * - 1
     - -0.270
     - u_fir.plane_s7[3] to u_fir.product[0][125]
     - 22 / 5 / 2
     - 1.0%, 61%
     - 87 um
   * - 2
     - -0.076
     - u_ctrl.tag_q[100] to u_fir.product[0][150]
     - 24 / 9 / 3
     - 0.8%, 62%
     - 1,107 um
   * - 3
     - -0.059
     - u_fir.plane_s7[1] to u_fir.product[0][57]
     - 23 / 9 / 5
     - 0.9%, 69%
     - 203 um
   * - 4
     - -0.058
     - u_fir.plane_s7[3] to u_fir.product[0][126]
     - 23 / 5 / 3
     - 1.0%, 62%
     - 70 um
   * - 5
     - -0.048
     - u_dl1.plane_s3 to u_vs.u_lane1.product[27]
     - 22 / 3 / 3
     - 0.3%, 43%
     - 286 um
   * - 6
     - -0.045
     - u_fir.plane_s7[1] to u_fir.product[0][59]
     - 23 / 8 / 4
     - 1.0%, 65%
     - 212 um
   * - 7
     - -0.034
     - u_fir.plane_s7[3] to u_fir.product[0][119]
     - 21 / 5 / 1
     - 1.0%, 63%
     - 82 um
   * - 8
     - -0.008
     - u_fir.plane_s7[3] to u_fir.product[0][127]
     - 22 / 5 / 2
     - 1.0%, 61%
     - 46 um
   * - 9 to 20
     - +0.051 to +0.159
     - u_fir.plane_s7[1..3] to u_fir.product[0][*] (9), u_dl0 and u_dl1
       plane_s3 to u_vs lane products (3)
     - 20 to 29 logic stages
     - 0.3 to 1.2%, 41 to 69%
     - 32 to 582 um

The kick leaves at ss, 12.5 ns (``timing_kick_leaves.txt``): the 66 kick
port registers (all in u_io_out) arrive at 2.144 to 2.206 ns against a mean
clk_core register arrival of 2.554 ns (2,855 registers). Sign-off's window
of max(3% of 12.5 ns, 0.5 ns) = 0.5 ns puts the earliest allowed arrival at
2.054 ns; the worst output, kick_word0[3] (+0.168 ns, register at 2.154
ns), reaches zero slack at 2.322 ns. The window is 2.054 to 2.322 ns (0.268
ns wide, as G-3 gives), but the leaves already sit 0.09 to 0.10 ns above
its floor: earlier leaves are worth at most +0.10 ns on the worst output
(+0.091 ns for all leaves together), not the plan's +0.26 ns. The worst
kick register is an sdfrtp_1 driving 49 fF of wire to a scan-chain load 267
um away (1.135 ns clock to output); 22 of the 66 kick registers have a load
over 100 um away.

Power and drop at 12.5 ns: ``make grade-study-power`` (sign-off's power and
ir groups in the scratch configuration, on the compact's final netlist, the
workload on the 12.5 ns vectors, power taken at 12.5 ns;
``signoff_power-12500.txt``, ``power_breakdown.txt``)::

    PASS  power        4 of 4 items passed, 108 s
    PASS  ir           2 of 2 items passed, 153 s
    figures: power_mw=161.61

.. list-table::
   :header-rows: 1

   * - Figure
     - 12.5 ns
     - 13.333 ns (run 25)
   * - total power at the workload, tt
     - 161.61 mW
     - 156.08 mW
   * - standard cells
     - 49.61 mW (combinational 28.59, flops 12.05, clock buffers 8.05,
       clock gates 0.93)
     - 46.57 mW
   * - SRAMs' Liberty, analysis power
     - 40.00 mW, 9 x 8 mW
     - 37.51 mW, 9 x 8 mW
   * - static drop, vccd1
     - 1.0146%, 18.3 mV at hold2123 (11.96, 655.52)
     - 0.9535%, 17.2 mV at the same node
   * - static drop, vssd1
     - 0.643%, 11.6 mV at (10.58, 652.8)
     - 0.606%, 10.9 mV

The locked 3% passes, but vccd1 is over the block's 1% share (G-2). All 51
nodes over 18 mV lie in one row (y 655.2 to 655.8 um) at x 12 to 72 um,
directly under u_dl0's south edge (the SRAM stands from y 660.66 um, flush
with the core's west edge): rows within the SRAM's halo, fed only along the
rails from the nearest met4 strap.

What the grade's floorplan and closure should change first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The u_fir and u_vs multiplier stages by logic, not placement: each
   failing path has 21 to 24 logic stages and 6 to 14 buffers and
   inverters, net delay about 1% and spans mostly under 300 um. The worst
   path spends about 2.6 ns before its first logic gate (0.73 ns clock to
   output, then four fanout buffers of plane_s7, 1.78 ns). The grade's own
   synthesis at 12.5 ns and sizing or restructuring of the plane-select
   fanout trees come first.
2. Path 2 is the one placement item: u_ctrl.tag_q[100] feeds u_fir from
   1.1 mm away (1.185 ns clock to output and a 0.39 ns wire buffer); that
   tag copy belongs beside u_fir.
3. The kick outputs' margin comes from the output stage, not the leaves: a
   local scan hop (or a buffer) for the port registers and larger registers;
   from the ss Liberty table the worst register's clock to output would be
   about 0.68 ns at 6 fF instead of 1.135 ns, an estimate of up to 0.45 ns,
   not timed. Earlier leaves are worth 0.10 ns at most.
4. The vccd1 drop: the rows in u_dl0's south halo at the west edge need
   their own feed (a strap or rail connection there, derived from the 1%
   share), as the grade's plan expects, not a denser grid everywhere.
5. Pickup inputs (+0.764 ns) are mostly hold padding (four dlygate4sd3
   cells, 5.75 ns of the 6.15 ns path): a change of the input-side clock
   insertion moves them directly.

Caveats: the SRAM figures rest on its only (typical) Liberty with the 10%
derate; the layout was synthesised and repaired for 13.333 ns, so the
grade's own netlist will differ.

3. CI time
----------

``.ci/run`` now runs ``make -j 5 check THREADS=4 SIGNOFF_JOBS=4``: the two
placements (base and compact) side by side at 4 threads each, first,
sign-off's function runs at 4 cores, and the model's tests, vector checks,
four-state check and the 12.5 ns bench beside them. From a clean clone at
ab24e9c with an empty HOME: passed in 542 s (9 min 2 s), against 20 min 25 s
before, with the timing study's sessions (4 threads) running beside it for
part of the time; at ee2ebb4 (this record and its tests included), with
nothing beside it: passed in 537 s (8 min 57 s).
