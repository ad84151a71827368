Run 31: one core reset reported by one snapshot, and every configuration laid out again
=======================================================================================

The RTL frozen at 93d75f7 reported each core reset in STATUS.CORE_RESET by
more than one status snapshot: its mend had taken the core reset off the
snapshot request's synchronizer and the acknowledge, so the core went on
capturing during a core reset, and every capture there, and the first after
the release, took the core-reset event that the reset holds at 1. A W1C of
CORE_RESET after its first report was undone by the next snapshot. The mend
(3c877cf, the new RTL freeze) enables the capture by a flag that the core
reset clears and the first edge after its release sets; the request's
synchronizer, the acknowledge and the snapshot register keep no reset, so a
snapshot captured before a core reset is still the one that clk_fabric
loads (specification, Resets and Clock domain crossings).

Bench
-----

The directed cases are appended to the review_reset run from edge 5700 on,
after both resets (6ff42bb): the core locked, RUN high and kicks valid;
CORE_RESET cleared by W1C and read clear; a core reset of 4 cycles asserted
one edge before a snapshot capture, and later one of 391 cycles; STATUS
read at every second clk_fabric edge through the reset until the report
shows, a W1C of CORE_RESET three cycles later and reads for 40 clk_fabric
cycles after it, every read compared in full with the specification's
handshake. The model takes no capture while the core is in reset, and its
STATUS window gives CORE_RESET's arrival from the release on. The first
4300 edges of the run are the vectors before; the snapshot cases from edge
4300 find their captures again for each case, since a core reset now moves
the captures after it. A capture takes the status registers as they stand
before its edge (2c04c32): at 12.5 ns one capture fell on the edge at which
the core locks again, and the model had taken LOCKED and TURN_COUNT after
that edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - review_reset
     - other eleven runs
   * - frozen at 93d75f7, 13.333 ns
     - BENCH FAIL: clk_fabric edge 3289 expected 0x00004002, seen
       0x00000022 (a capture inside the reset of a snapshot case); 4671
       expected 0x00007008, seen 0x00000028 (CORE_RESET inside the
       minimum-length reset); 5591 on the same (the 391-cycle reset)
     - pass
   * - frozen at 93d75f7, 12.5 ns (``make bench-12500``)
     - BENCH FAIL: edges 3086, 4378 and 5242 on, the same values
     - pass
   * - mended (3c877cf), both periods
     - pass
     - pass

The failures fell under the locked pending row, which the project's copy
dropped with the mend (SIGNOFF OPEN for the bench before it). Sign-off's
function groups on the mended RTL pass: lock, design, bench, coverage and
mutants (the one control survivor, 109, as before). The four-state reset
check passes in both release orders. On the synthesised netlist, before
layout, sign-off's structure, crossings and rtl groups passed (a scratch
configuration on the global-route database).

Builds
------

The four configurations were built from an empty folder in a clean clone
of 3c877cf, the lock compared through the clone's own link, with this
machine's tools (OpenROAD 26Q2, Yosys 0.69) at 8 threads: the base
(``make gds``, then ``make signoff-base SIGNOFF_ARGS=--record``, then
``make eco`` and ``make eco-signoff SIGNOFF_ARGS=--record``), the grade
(``make grade80-gds``, ``make grade80-signoff SIGNOFF_ARGS=--record``) and
the compact (``make compact-gds``, ``make compact-signoff
SIGNOFF_ARGS=--record``) side by side, then each configuration's release
bars. No flow file changed since run 30, and no stage stopped. Synthesis
gave 43,705 cells (sign-off counts 43,734), the same netlist byte for byte
in the three builds, against 43,833 for the RTL frozen at 93d75f7: u_ctrl
falls from 1,376 to 1,248 cells with one flop more (the capture flag), and
every other unit has the same count; why the mapping of u_ctrl's logic
came out smaller was not examined. To GDS took 59 minutes for the base and the grade and 76
for the compact (its closing rounds reroute far-routed nets).

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures: setup at ss / hold at ff, ns)
     - base
     - compact
     - grade
   * - placement (ideal clocks)
     - +0.440 / +0.088
     - -0.270 / +0.088
     - -0.870 / +0.088
   * - clock trees, after repair
     - -0.006 / +0.083
     - +0.083 / +0.082
     - -0.032 / +0.085
   * - global route, after repair and antennas (no tile over in any)
     - +0.209 / +0.112
     - -0.257 / +0.081
     - +0.119 / +0.085
   * - repair after detailed routing
     - +0.064 / +0.106
     - +0.443 / +0.086
     - +0.327 / +0.085
   * - closing rounds
     - round 1 +0.071 on its extracted routes, rounds 2 and 3 nothing left
     - rounds 1 to 3: +0.400, +0.392, +0.394
     - rounds 1 and 2: +0.309 (-0.273 on round 1's extracted routes),
       +0.302; round 3 nothing left
   * - final
     - +0.055 / +0.099
     - +0.389 / +0.090
     - +0.302 / +0.086

The derivatives' closing rounds (``closing_rounds_compact.txt``,
``closing_rounds_grade80.txt``): the compact's split no clock leaf and
buffered 5, 6 and 1 nets over the slew bound in its three rounds (the first
a net of 33 loads at 2.328 ns behind a buf_12, given a buf_16 at its
loads), and rerouted 7, 4 and 6 far-routed nets; the grade's split one
clock leaf (24 registers at 0.229 ns at ss), buffered one net in round 2
and rerouted 2 and 4 nets.

Base revision
-------------

SIGNOFF PASS, 29 groups, recorded, every project check passing
(``signoff_base.txt``); release bars SIGNOFF PASS, 30 groups, the record
compared (``release_base.txt``). Setup +0.053 ns at ss
(``ahb_hrdata[5]``, the AHB-Lite read data; worst register path +0.835
ns), hold +0.098 ns at ff, static drop 0.547% on vccd1 and 0.876% on vssd1,
clock slew 138.9 ps at tt, port registers within 0.122 ns (clk_core) and
0.301 ns (clk_fabric) of the mean at ss, no pin over the slew limit (worst
0.714 ns at ss, an SRAM address pin), power 161.04 mW at the workload
(``power_breakdown_base.txt``). Project checks: clk_core insertion 2.679 ns
at ss (``clock_report_base.txt``, limit 3.0), ECO leaves with room for 113
sinks at tt (70 needed; ``eco_leaves_base.txt``), SRAM read nets
unbuffered, at most 31.1 um (``sram_nets_base.txt``), pin edges
(``pin_edges_base.txt``), eight scan chains flushing
(``scan_flush_base.txt``), final utilization 47.17%.

ECO revision
------------

Built on the base's final database (``make eco``: the ECO stage, then two
of the base's later closing rounds) and signed off with its project checks
(``make eco-signoff SIGNOFF_ARGS=--record``).

First build (31a, 3c877cf): SIGNOFF FAIL on electrical alone, every other
group and every project check passing (``signoff_eco_first.txt``). Two pins
were over the 1.0 ns slew limit at ss, wire3653/A at 1.358 ns and
wire3582/A at 1.077 ns: the inputs of wire buffers on two scan hops from
the moved port registers on the north edge (``u_io_out.ilk_q[0]`` and
``u_io_out.kick_word0[1]``) to the chain's next registers in the east.
Each of the two nets has one load, 581 and 372 um from its buf_16 driver,
and was routed 2,088 and 1,998 um. Both closing rounds reported the two
electrical violations, and ``repair_design``, which buffers by the
placement's estimate, left them. The ECO stage had moved the 70 ports and
their registers, removed 404 buffers from the moved nets, put the moved
registers on the six ECO leaves and repaired, with 774 instances disturbed
by its own count (``eco_stage.txt``).

The ECO's closing rounds now read ``flow/funicular_tfb/eco_closing.tcl``
(b23e7be): the flow library's routed repairs without the leaf split, since
the ECO keeps every clock buffer of the base, with the buffer of a net over
the bound placed half way from a strong driver to its far loads (a buffer
at a net's one load leaves the whole wire before its input), and the
compact's reroute of nets routed over three times their pins' half
perimeter. The rounds have a stamp of their own over the ECO stage's
routed database, so the ECO was built again from its closing rounds (11
minutes) and the ECO stage was not run again. Round 2 buffered five nets
over 0.9 ns at ss, the two above among them (``routed_slew_2_3`` and
``routed_slew_2_4``, half way), and rerouted two far-routed nets; round 3
found no electrical violation and kept the database
(``closing_rounds_eco.txt``).

Second build (31b, b23e7be): SIGNOFF PASS, 30 groups (frozen among them),
recorded, every project check passing (``signoff_eco.txt``); release bars
SIGNOFF PASS, 31 groups, the record compared (``release_eco.txt``). Setup +0.061 ns at ss (``ahb_hrdata[4]``; kick outputs and
interlock inputs at the 65% budgets pass), hold +0.098 ns at ff, no pin
over the slew limit (worst 0.714 ns at ss), static drop 0.492% on vccd1
and 0.564% on vssd1, clock slew 138.8 ps at tt, port registers within
0.277 ns (clk_core) and 0.298 ns (clk_fabric) of the mean at ss, power
159.69 mW (``power_breakdown_eco.txt``). Frozen group: no change to the
logic, ports, outline or clock tree; 811 instances disturbed by sign-off's
count, 866 by ``scripts/compare_revisions.py`` (259 clock buffers, 54 clock
inverters, 165 clock gates and 9 SRAMs identical;
``compare_revisions_eco.txt``). Project checks: clk_core insertion 2.686 ns
at ss (``clock_report_eco.txt``), the 70 moved registers on the six ECO
leaves at 2.202 to 2.240 ns at ss against a 2.488 ns mean, 98.2 to 112.6 ps
at tt (``eco_leaves_eco.txt``), SRAM read nets, pin edges in the zone x 900
to 1,530 um in the pin-order file's order (``pin_edges_eco.txt``), the same
eight scan chains flushing, final utilization 47.19%.

The routed repairs' new setting (``routed_slew_load_fraction``) is 1.0 for
the derivatives, which takes the code path of 3c877cf, but the file is an
input of their closure stamps. The compact's and the grade's closing
rounds were run again from their antenna-stage databases with the files of
b23e7be in a scratch clone: every line of their rounds' logs, the closed
netlists and the final DEF and netlists are the same byte for byte as run
31's (the compact's ``closed.odb`` differs in bytes outside the layout and
netlist).

Compact derivative
------------------

SIGNOFF PASS, 29 groups, recorded, every project check passing
(``signoff_compact.txt``); release bars SIGNOFF PASS, 30 groups, the record
compared (``release_compact.txt``). Setup +0.391 ns at ss, kick outputs
+0.431 ns, hold +0.090 ns at ff, no pin over the slew limit (worst 0.740
ns at ss, an SRAM address pin), clock slew 139.5 ps at tt, port registers
within 0.447 ns (clk_core) and 0.109 ns (clk_fabric) of the mean at ss,
static drop 0.633% on vccd1 and 0.600% on vssd1, 156.41 mW
(``power_breakdown_compact.txt``); clk_core insertion 2.701 ns at ss
(``clock_report_compact.txt``); final utilization 66.29%.

80 MHz grade
------------

SIGNOFF PASS, 29 groups, recorded, every project check passing
(``signoff_grade80.txt``); release bars SIGNOFF PASS, 30 groups, the record
compared (``release_grade80.txt``). Setup +0.304 ns at ss, kick outputs
+0.418 ns, hold +0.085 ns at ff, no pin over the slew limit (worst 0.746
ns), clock slew 139.8 ps at tt, port registers within 0.399 ns (clk_core)
and 0.138 ns (clk_fabric) of the mean at ss, static drop 0.663% on vccd1
and 0.598% on vssd1 (limit 1%), 161.63 mW at the 12.5 ns workload
(``power_breakdown_grade80.txt``); at ss (``make grade80-power-ss``,
``power_ss_grade80.txt``) 152.5 mW, 0.696% and 0.631%. clk_core insertion
2.751 ns at ss (``clock_report_grade80.txt``); final utilization 66.26%.

Hand-off views
--------------

Built from run 31's final databases, each Liberty view in a session with
its own corner alone loaded: the base (``make handoff-revision``, 81
seconds) and the ECO revision (``make handoff-revision REVISION=eco`` with
the ECO's constraints, 82 seconds, from its second build), the compact
(``make compact-handoff``, 62 seconds) and the grade (``make
grade80-handoff``, 66 seconds). The kick outputs' clock-to-output
(``kick_word0[0]``, at the tables' smallest load and input slew) is 3.09 ns
at ss and 1.17 ns at ff in the base views, 2.79 and 1.06 ns in the ECO
views, 2.95 and 1.10 ns in the compact's and 2.74 and 1.02 ns in the
grade's.

Scripts and patches of earlier layouts
--------------------------------------

No ECO or metal-change script or patch was made for the layouts of the RTL
frozen at 93d75f7, so none is left outside the build.
