Run 28: release 1.2, four configurations signed off
===================================================

The release run is ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder, started at commit e0e545e in a clean clone of the project
(the lock compared through the clone's own link to the locked files), at 8
threads: the base to GDS with its sign-off run and project checks, then the
ECO revision on it, and beside them the 80 MHz grade and then the compact
derivative, each from its sources. The figures were recorded by that run
into the clone's ``runs/signoff.csv``, whose rows were brought into the
project. The commits after e0e545e move the derivatives' make rules into one
template with the same command lines (50e97f1) and change documents and
run records only. Excerpts are in ``runs/28-release-1.2/``, with outside
paths cut to ``build/``.

The grade
---------

``funicular_tfb_grade80``: SIGNOFF PASS, 29 groups (``signoff_grade80.txt``),
recorded; every project check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 27 (before the reroute of far-routed nets)
   * - setup at ss, functional
     - +0.123 ns (u_kick.g_kicker[0] product from its plane copy)
     - +0.355 ns (kick_valid)
   * - kick outputs at ss
     - +0.359 ns
     - +0.355 ns
   * - register paths at ss
     - +0.123 ns
     - +0.424 ns
   * - hold at ff
     - +0.089 ns
     - +0.088 ns
   * - shift setup at ss
     - +3.439 ns
     - +3.535 ns
   * - electrical
     - no pin over any limit
     - two pins over the slew limit
   * - port registers' clock at ss
     - within 0.332 ns of the 2.355 ns mean
     - within 0.329 ns of 2.357 ns
   * - clock slew at tt
     - 140.3 ps
     - 140.4 ps
   * - clk_core insertion at ss (``clock_report_grade80.txt``)
     - 2.828 ns
     - 2.829 ns
   * - static drop, vccd1 and vssd1
     - 0.692% (12.5 mV) and 0.609% (11.0 mV)
     - 0.707% and 0.612%
   * - power at the 12.5 ns workload
     - 161.67 mW
     - 161.71 mW
   * - wire
     - 1.953 m
     - 1.958 m
   * - final utilization
     - 66.29%
     - 66.29%

Project checks (``*_grade80.txt``): final utilization, clock report, SRAM
read nets (33.9 um at most, unbuffered), pin edges (the compact's zone and
order), scan flush (eight chains), register groups (1.73 mm at most).

Every stage up to the detailed route gave run 27's databases, and the
repair rounds (``repair_rounds_grade80.txt``) rerouted seven nets routed
over three times their pins' half perimeter: the two FINE_DELAY shadow nets
of run 27 (2,671 and 2,274 um), ``net685`` (2,023 um for 422 um), a u_fir
net, a NOTCH output and two more. After the antenna stage the first closing
round read -0.186 ns at ss and four slew misses up to 1.14 ns on other
nets, repaired them and rerouted two nets still long (``net1697`` and
``net1710``, which stay about three times their pins' distance); the
second and third rounds found nothing left (setup +0.126 ns, hold +0.086 ns
on the flow's extraction) and kept the database.

The grade took 57 minutes from nothing to GDS (synthesis under 1,
floorplan 0.3, placement 6, clock trees 0.8, global route 5, detailed route
18, repair 8, antennas 7, closing rounds 11, final database and GDS 0.7),
then 11 minutes of sign-off and 1.3 of project checks. ``make
grade80-handoff`` built its views in 82 seconds from that database
(``build/handoff/grade80``, with its SHA-256 manifest).

The released configurations
---------------------------

The grade's flow changes are set by its own block folder, and the flow
library's new hooks do nothing where a block sets nothing, so the released
three came out as in run 25:

- base: every database up to the repair stage byte for byte run 25's
  (synthesis, floorplan, placement, clock tree, global route, detailed
  route, repair), and the final DEF and netlist byte for byte; the antenna
  and closing stages' databases differ in their bytes only, as runs 22 and
  25 noted of two builds, and the final GDS differs in its bytes only
  (KLayout's layout comparison finds the layouts identical);
- ECO revision: final DEF and netlist byte for byte run 25's, the GDS's
  layout identical;
- compact: every database up to the repair stage, the final DEF and the
  netlist byte for byte run 25's, the GDS's layout identical;
- sign-off: SIGNOFF PASS for the base (29 groups, setup +0.017491 ns, hold
  +0.082846 ns, 160.01 mW), the ECO revision (30 groups, 162.23 mW) and the
  compact (29 groups, 156.08 mW), every project check of the three passing;
  ``--record`` rewrote their rows of runs/signoff.csv unchanged.

Release bars
------------

``make release`` ran the four release runs side by side (32 minutes):
SIGNOFF PASS for the base (30 groups, ``release_base.txt``), the compact
(30, ``release_compact.txt``) and the grade (30, the record compared,
``release_grade80.txt``). The ECO's run stopped after its mutants group:
the kernel's out-of-memory killer ended its python3 process (5.2 GB
resident, exit 137) with four sign-off runs on the 48 GB machine
(``release_eco_killed.txt``). It was run again alone with the same command
line (SIGNOFF PASS, 31 groups, in 23 minutes; ``release_eco.txt``). ``make release`` now runs the base, the ECO and
the grade side by side, as three ran in run 25, and the compact after them.

CI
--

``.ci/run`` from a clean clone with an empty HOME passed at 12de8a6 in
714 s (11 min 54 s), with the grade's placement, early checks and function
groups, while the ECO's release run ran beside it; at 752f523, with the
grade's closing rounds beside it, 655 s. The limit is 20 minutes.
