Run 29: the mended RTL laid out again in all four configurations
=================================================================

Two faults of the RTL frozen at fc932a2 were mended at 93d75f7, which is
the new RTL freeze:

- the clock gates and SRAM selects of the datapath from the vector sum to
  the fine delay line took the core's RUN in their enable while the stage
  tags ran on every edge, so that after a short RUN-low period before a
  clean marker the valid kicks carried the words of an earlier edge; they
  now take ctrl's datapath enable, RUN held for 31 clk_core edges after it
  falls (specification, Clocks and gating);
- the core reset cleared the status snapshot and its acknowledge while an
  acknowledge already in clk_fabric's synchronizer could still load it; the
  core's side of the snapshot handshake now has no reset (specification,
  Resets and Clock domain crossings).

Bench
-----

The directed cases are appended to two runs, since the bench takes twelve
runs at most (8b68259): the latency run from edge 3000 on holds 39 RUN-low
periods of 1 to 40 words before a clean marker, every valid kick word
compared (27 distinct cases at 12.5 ns, where every marker has the same
phase); the review_reset run from edge 4300 on holds three core resets
placed against a captured snapshot, its STATUS and TURN_COUNT reads
compared in full with the specification's handshake. The first 3000 and
4300 edges of the two runs are the vectors before, byte for byte.

.. list-table::
   :header-rows: 1

   * - RTL
     - latency
     - review_reset
     - other ten runs
   * - before the mend (e6ac8da), 13.333 and 12.5 ns
     - BENCH FAIL: kick_word0 at clk_core edge 4323 expected 0x43fc, seen
       0xa5c5 (the word of the edge before)
     - BENCH FAIL: STATUS at clk_fabric edge 3045 (2858 at 12.5 ns)
       expected 0x00004002, seen 0x00000000
     - pass
   * - mended (93d75f7)
     - pass
     - pass
     - pass

Both failures fell under the locked pending row, which the project's copy
dropped with the mend (SIGNOFF OPEN for the bench before it). Sign-off's
function groups on the mended RTL: lock, design, bench, coverage (100% of
lines, 99.4% of branches) and mutants (30 of 30; 19 of 20 in control
logic) pass. The control survivor inverts the drain counter's count-down
condition (``rtl/tfb_ctrl.sv``, ``drain_q != '0``), which leaves the
datapath's clock enabled while RUN is low: the outputs are those of a
datapath that is never gated, so no test at the ports can tell it apart,
and it stays a survivor. The four-state reset check passes in both release
orders.

Flow: stops on this machine's tools
-----------------------------------

The layouts were built from an empty build folder in a clean clone (build
at 93d75f7 and the later flow commits below, the lock compared through the
clone's own link), with this machine's tools (OpenROAD 26Q2, Yosys 0.69).
Synthesis gave 43,833 cells, the same netlist byte for byte in every
configuration and on every rerun. The RTL before the mend gives 43,464 with
these tools (43,491 in run 28): u_ctrl grows by 116 cells (the drain counter,
five flops, and its enable), u_kick by 348 and u_fir falls by 99, the
multipliers' mapping moving with the changed enables.
Stages stopped on the first builds, each mended in the flow library or a
block's settings, and every configuration was then built again from the
stage that changed:

- Detailed routing of the base stopped on GRT-0234 (a net named in the
  guides missing from the database): the timing repair at global route now
  removes buffers (UnbufferMove), and the guides were written before it.
  They are now written at the stage's end, from the routes that the
  repairs' incremental rounds leave (305559d).
- The base's repair stage stopped on DRT-1231, two register reset pins
  without an access point on nets that the round had not touched. The
  repair, closing, antenna and ECO rounds now route through
  ``detailed_route_round`` (``flow/lib/droute.tcl``), which destroys the
  wires of such pins' nets and routes again, at most three times (3e1a19f,
  ac5977b); the base's repair stage destroyed two nets' wires and routed
  clean on the second attempt.
- The compact's antenna repair at global route put jumpers on 218 nets and
  1,296 diodes on the rest, and its incremental route then stopped on
  GRT-0232 (congestion too high), with no tile over before the repair; it
  now runs with ``-allow_congestion``, the detailed route and the antenna
  stage judging the real wires (ac5977b).
- The grade's first global route was one track over in 10 tiles (met3 11
  of 10 in the north spine, met2 16 of 15 along u_dl1's top edge) and 24
  more at SRAM edges, where the compact's, on nearly the same placement,
  had none; the repair's incremental routes then made no progress in 35
  minutes (each repeater's reroute ran the maze router against the
  overflow). Two trials on a scratch copy: routability-driven global
  placement (still 3 tiles over, 17 at SRAM edges, and the same stall) and
  no congestion rounds in the incremental routes (the same stall). With
  met3's 10% held-back tracks freed for the grade the same placement routed
  with no tile over and setup -2.740 ns before the repair against -3.363
  (e517c40).
- Closing rounds after the first crashed OpenROAD inside repair_timing on
  databases that an earlier round had routed again: the compact's second
  round in buffer removal (signal 11 in grt::GlobalRouter::getPinGridPositions),
  the ECO's third in a pin swap (in grt::GlobalRouter::addDirtyNet); without
  those moves and gate cloning (``flow/lib/closing_moves.tcl``, read by the
  compact's, the grade's and the ECO's closing rounds through a block folder
  that make generates, 9589207 and 7a6ab17) the compact's second round
  crashed in rebuffering and then, by sizing alone, in swapMaster. The
  compact's later rounds now leave timing repair out while setup and hold
  meet the closing floors (``flow/funicular_tfb_compact/closing_rounds.tcl``,
  5a1f3bc and 6d1eb6f): one endpoint at +0.046 ns stood against the
  repair's 0.05 ns margin, above the 0.01 ns floor. The base's closing
  rounds ran clean and their files and stamps are unchanged.

Base revision
-------------

Built from an empty folder to GDS (``make gds``) and signed off with its
project checks (``make signoff-base SIGNOFF_ARGS=--record``), then the
release bars (``signoff run signoff/funicular_tfb.toml --release``).
Excerpts: ``signoff_base.txt``, ``release_base.txt``, ``clock_report_base.txt``,
``eco_leaves_base.txt``, ``sram_nets_base.txt``, ``pin_edges_base.txt``,
``scan_flush_base.txt``, ``final_base.png`` in ``runs/29-rtl-mend-layouts/``.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures, setup at ss and hold at ff)
     - Run 29
   * - placement (ideal clocks)
     - synthesis 43,833 cells; 45.98% at the floorplan (core 3,047.04 x
       2,031.84 um, die 6.299 mm2)
   * - clock trees, after repair
     - +0.024 / +0.080 ns
   * - global route, after repair and antennas
     - +0.216 / +0.082 ns; no tile over
   * - repair after detailed routing
     - +0.023 / +0.094 ns (two reset pins without access points, routed on
       the second attempt)
   * - closing rounds 1 to 3
     - round 1: +0.107 ns on estimates, +0.033 ns on its extracted routes,
       one SRAM address pin buffered for the antenna rule; rounds 2 and 3
       found nothing left and kept the database
   * - final
     - +0.033 / +0.097 ns

Sign-off: SIGNOFF PASS, 29 groups, recorded; release bars SIGNOFF PASS, 30
groups (the record compared). Setup +0.030 ns at ss (``ahb_hrdata[7]``, the
AHB-Lite read data; worst register path +0.658 ns), hold +0.095 ns at ff,
static drop 0.523% on vccd1 and 0.944% on vssd1, clock slew 144.8 ps at tt,
port registers within 0.069 ns of the mean at ss, power 161.41 mW at the
workload. Project checks: clk_core insertion 2.909 ns at ss (limit 3.0),
ECO leaves with room for 114 sinks at tt (70 needed), SRAM read nets
unbuffered, pin edges, eight scan chains flushing, final utilization 47.18%.

80 MHz grade: not signed off
----------------------------

Built to GDS with the flow changes above (met3's held-back tracks freed at
global route) and signed off with ``--record``: SIGNOFF FAIL on two groups,
every other group passing (``signoff_grade80.txt``).

- electrical: 32 pins over the 1.0 ns slew limit at ss in both modes, worst
  1.237 ns at three kickers' ``z_x[1]`` transport registers (the FIR's
  output bit to the kick lanes), the rest antenna diodes on the same nets,
  a scan input and three register-file and control nets;
- clocks: clk_fabric's port registers up to 0.813 ns from the mean at ss
  (limit 0.6 ns; 97 of 517 over, latest ``u_regs.g_kick_gain[2]`` at 3.407
  ns against a 2.594 ns mean). The flow's own reports give the same trend:
  clk_fabric at 2.237 ns mean and 2.418 ns latest after the clock trees,
  2.725 and 3.540 ns on the final database; clk_core's latest sink moves
  from 2.996 to 3.007 ns.

Stage by stage (setup at ss on the flow's figures): placement -1.262 ns,
clock trees -0.022 ns, global route -0.186 ns, detailed route -0.473 ns,
repair +0.195 ns on estimates, then -4.944 ns on the extraction after the
antenna stage, and +0.143, +0.142 and +0.145 ns after the three closing
rounds. Each repair round rerouted 7 to 14 nets that the router had taken
about four times their pins' distance (up to 2,852 um for 427 um), and the
closing rounds' electrical repair changed almost nothing (round 3: 25 slew
violations found, no cell resized or added), while the nets that it
rerouted after it kept long routes. The global route with every met3 track
counted plans more met3 than the detailed router can use, which is the
likeliest cause of the detours; it was the one change that removed the
first global route's overflow, and no build with another remedy was made in
this run. The grade's release 1.2 layout (run 28) was drawn from the RTL
before the mend and is not the frozen RTL's.

ECO revision
------------

Built on the base's final database (``make eco``: the ECO stage, then two
closing rounds, the second finding nothing left) and signed off with its
project checks (``make eco-signoff SIGNOFF_ARGS=--record``): SIGNOFF PASS, 30
groups, recorded (``signoff_eco.txt``). Setup +0.037 ns at ss
(``ahb_hrdata[7]``), hold +0.087 ns at ff, static drop 0.500% and 0.623%,
clock slew 145.0 ps at tt, power 160.07 mW; frozen group: no change to the
logic, ports, outline or clock tree; 733 instances disturbed by sign-off's
count, 763 by ``scripts/compare_revisions.py`` (278 clock buffers, 58 clock
inverters, 175 clock gates and 9 SRAMs identical; ``compare_revisions_eco.txt``).
The 70 moved port registers hang on the six ECO leaves at 2.289 to 2.337 ns
at ss against a 2.590 ns mean, clock slew 100.3 to 111.7 ps at tt
(``eco_leaves_eco.txt``); clk_core insertion 2.904 ns at ss; pins in the
zone and the pin-order file's order (``pin_edges_eco.txt``); SRAM read nets
21.9 um at most, unbuffered; the eight scan chains flush. Release bars
(``signoff run signoff/funicular_tfb_eco.toml -D base=build/flow -D
eco=build/eco --release``): SIGNOFF PASS, 31 groups (``release_eco.txt``).

Compact derivative: not signed off
----------------------------------

Built from an empty folder to GDS, its closing rounds again after each of
the crash mends above (6d1eb6f), and signed off with ``--record``: SIGNOFF
FAIL on two groups, every other group passing (``signoff_compact.txt``):

- electrical: 15 pins over the 1.0 ns slew limit at ss (worst ``wire710/A``
  1.834 ns, ``wire828/A`` 1.643 ns), three at tt;
- clocks: clock slew 155.7 ps at tt on 24 register clock pins of
  ``u_vs.u_lane1``'s coefficient registers, against 150 ps.

Stage by stage (setup at ss on the flow's figures): global route with no
tile over, -2.337 ns before its repair; repair after detailed routing
+0.105 ns; closing round 1 from -0.306 ns to +0.046 ns extracted; rounds 2
and 3 found 15 electrical violations, which their electrical repair left
(four cells resized), and left timing alone at +0.046 and +0.045 ns. The
flow's final report gives clk_fabric a 2.767 ns latest sink against 2.345
ns after the clock trees. The nets over the slew limit are those that the
rounds' repair does not mend on the routed database, as in the grade.

Read from the compact's final database for the next build: the clock pins
over 150 ps hang on one leaf, ``clk_core_leaf_54`` (``clkbuf_16``, 24 sinks,
the leaf's limit); the worst slew pins, ``wire710/A`` and ``wire828/A``, are
the inputs of buffers that the repairs put on long wires, driven by the
buffers before them (``wire711``, ``buf_12``; ``wire2316``, ``buf_16``), so
the wires between them are what the router took long.

Trial on a scratch copy (not a configuration of the project): the compact's
closing rounds with the grade's reroute of far-routed nets (over three times
their pins' half perimeter and over 300 um), from the same antenna-stage
database. Round 1 rerouted one net (775 um for 231 um), round 2 three
(up to 2,123 um for 549 um, the net before ``wire828``); setup read +0.335
ns at ss after round 1 and the electrical violations fell from 15 to 5.
Sign-off's electrical and clocks groups on that layout (``--only
parasitics,electrical,clocks``): 5 pins over the slew limit at ss, worst
``wire932/A`` at 1.013 ns, against 15 up to 1.834 ns; the clock slew at
``clk_core_leaf_54`` unchanged at 155.68 ps. So the reroute is the lever for
the data nets, and the leaf needs a change of its own.
