funicular-tfb design review
===========================

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan, working concrete cases through it. The first round
gave DR-1 to DR-9, the second R2-1 to R2-6. A third review, of the register
file's place and the clk_fabric tree, gave R3-1 to R3-15, and a fourth, of the
compact derivative's floorplan and clocking, gave C-1 to C-7, a fifth, of
the 80 MHz speed grade's plan, gave G-1 to G-4, and a sixth, of the grade's
specification, gave G-5 to G-9 (last table). Each row gives the failing case,
its severity, the fix and where it stands, and the test or run that shows it.
States: *shown* (the named test or run passes), *open* (the test or run is not
yet in place or does not yet pass; the README lists it). Each R2 test was also
run on a copy of the RTL broken in the way the case describes, and failed
there (for example R2-3 with PENDING taken from the request alone: ERROR
expected, OKAY seen).

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - DR-1
     - At the ECO the 70 moved port registers find only gated clock leaves
       under the north-west pin zone; the nearest ungated leaf is 2 to 3 mm
       away.
     - high
     - The kick stage's last rank (stage 14) is on ungated clk_core, placed
       under the ECO pin zone on 3 or 4 light leaves (specification, Clocks
       and gating).
     - run 22, eco-leaf report of the base (six ungated leaves with room for
       111 sinks at tt, 70 needed) and of the ECO revision (70 of 70 port
       registers on those leaves); ECO sign-off report (SIGNOFF PASS)
     - shown
   * - DR-2
     - The ECO's 65% outputs need the port-register clock by about 3.0 ns at
       ss; a base signed off at a late mean leaves them 0.1 ns short, and a
       second gate level adds 0.5 ns.
     - high
     - One gate level, RUN folded into each group's enable; ECO leaves at
       most 2.6 ns and not later than the mean, checked on the base.
     - run 22, eco-leaf report (2.003 to 2.155 ns at ss against a 2.527 ns
       mean in the base, 2.053 to 2.224 ns against 2.524 ns in the ECO
       revision); slack group of the ECO sign-off report (output setup at ss
       +0.082 ns, the kick outputs at 65% included)
     - shown
   * - DR-3
     - Priming one turn short with the notch on, and delay lines read before
       they were written.
     - high
     - Delay lines write from reset release; priming waits for 512 slots of
       writes; tap k is live after k + 1 turns with the notch on; kick words
       are 0 while kick_valid is low (interface, Start-up and priming).
     - bench run startup (every kick word from RUN on)
     - shown
   * - DR-4
     - A coefficient swap while running lets the closed orbit through the
       notch for FIR_TAPS turns.
     - high
     - A swap that changes DL_DELAY, VS_COEF, TURN_LEN or NOTCH_EN restarts
       priming.
     - bench run swaps
     - shown
   * - DR-5
     - Early and missing turn markers go unnoticed.
     - high
     - TURN_LEN register; early, late and missing markers are errors.
     - bench run errors
     - shown
   * - DR-6
     - Two commits cancel; a commit with RUN clear or without beam never
       completes; a one-sided reset leaves the handshake out of step.
     - high
     - COMMIT while pending is an ERROR; four-phase level handshake; served
       at once while the core's RUN is low; ctrl never gated; the active bank
       is reset with the core and STATUS.CORE_RESET reports it.
     - bench runs swaps and resets
     - shown
   * - DR-7
     - Sticky errors could not be cleared, and a reset raised a false plane
       error.
     - medium
     - Errors cross as events in a snapshot and are sticky in clk_fabric,
       where W1C acts; the plane check starts at the first turn marker.
     - bench runs errors and resets
     - shown
   * - DR-8
     - The SRAM row did not fit a 46% core, and no SRAM edge is free of
       pins.
     - high
     - Mirrored pairs share one 60 um gap; outer edges keep a strip; the
       corridor takes what the measured core leaves; the floorplan changes,
       never the utilization.
     - floorplan of run 01: 46.02% with a 193 um corridor; utilization script
     - shown
   * - DR-9
     - A capture register 150 um from dout0 breaks its 27.6 fF limit.
     - low
     - Capture registers within 100 um of routed wire, no buffer on dout.
     - run 22, SRAM read-net report of both revisions (each of the 288 dout0
       nets drives one capture flop with no buffer, 21.2 um routed at most);
       electrical group of the sign-off report (dout0 at most 4.99 fF at tt,
       limit 27.56 fF)
     - shown
   * - R2-1
     - A one-cycle slip of the pickup stream writes delay-line words with H
       and V exchanged; priming restarted at the next clean marker lets them
       out with kick_valid high about 50 slots later.
     - high
     - The fill counter restarts at every plane error and at every marker
       that sets the phase; priming needs 512 slots of clean writes
       (interface, Start-up and priming). Other errors do not disturb the
       delay-line pairing and only restart priming.
     - bench run review_priming (slip with DL_DELAY 500)
     - shown
   * - R2-2
     - Loading every active register in one cycle gives slots in flight old
       FIR and new gain; loading per unit while the acknowledge has already
       released the shadow bank lets software overwrite it.
     - high
     - Each unit loads when slot 0 of the new bank reaches it; the
       acknowledge rises after the last load (specification, Banks).
     - bench run review_commit (FIR doubled, gains halved)
     - shown
   * - R2-3
     - A COMMIT accepted while the old acknowledge is still seen in clk_fabric
       is cleared by it and lost.
     - high
     - PENDING stays set, and shadow writes and COMMIT get ERROR, until the
       synchronized acknowledge has fallen.
     - bench run review_commit (COMMIT in the window, then retried)
     - shown
   * - R2-4
     - A fabric reset during a bank load tears the active bank.
     - high
     - The request clears at once; the shadow bank only after 16 clk_fabric
       cycles in reset, inside the 24-cycle minimum reset length.
     - bench run review_reset (fabric reset at the serving edge)
     - shown
   * - R2-5
     - With the notch enables in CTRL, a CTRL write to clear RUN is refused
       while a commit waits for a marker that never comes.
     - high
     - NOTCH_EN is a shadow register of its own; CTRL holds only RUN and every
       CTRL write is accepted; COMMIT is a register of its own, so that every
       AHB response is decided in the address phase.
     - bench run review_commit (CTRL write while pending)
     - shown
   * - R2-6
     - With a long fine delay, kick words computed before the last tap was
       live leave with kick_valid high.
     - high
     - kick_valid needs the slot F back (F the longest active fine delay) to
       have been live as well (interface, Start-up and priming).
     - bench runs review_priming (fine delays 7 and 0) and workload
     - shown

Third review: the register file's place and the clk_fabric tree
---------------------------------------------------------------

The change that puts the shadow bank beside the units and builds clk_fabric's
tree in the flow was reviewed before its first full build by a reader who had
only the requirements and the changed clocking and floorplan sections of the
specification, working the cases through them: nets across the south SRAM
row, the AHB-Lite budgets, the crossing bound, the ECO pin zone and leaves,
and the clk_fabric tree. Figures below marked run 13 or run 14 are from the
global-route stage of those runs (estimated parasitics of the global
routes); the reader's own figures were hand estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - R3-1
     - The plan put the farthest shadow group 1.7 mm from the AHB-Lite pins;
       the kick band's far corner is 3.6 mm away and the delay-line groups
       up to 2 mm, so every budget built on 1.7 mm was short.
     - high
     - The distances are measured after placement and given per group in the
       specification (Floorplan, AHB-Lite budgets): FINE_DELAY 1.8 to 2.3 mm,
       KICK_GAIN 1.6 to 1.9 mm, DL_DELAY 1.5 to 1.8 mm, the others under
       1.2 mm (run 13).
     - run 13 placement, per-group distance report
     - shown
   * - R3-2
     - The 11.6 ns read-data budget had no component figures; at 2.5 mm and
       3 ns of insertion it would leave 0.1 ns, and one detoured net would
       break it.
     - high
     - Budget table in the specification from the routed paths; the
       global-route stage repairs timing on the global routes with a 0.2 ns
       margin.
     - run 22, slack group of the sign-off report (output setup at ss
       +0.0175 ns at ahb_hrdata[0] in the base, +0.082 ns at ahb_hrdata[3] in
       the ECO revision)
     - shown
   * - R3-3
     - No count of the nets that still cross the south SRAM row, and no
       check that the corridor and the pair gaps carry them.
     - high
     - Counted on the global routes at the row's mid-height: 151 nets (147
       in the corridor), against 611 in run 10; the north row 308 (375).
       Global routing has no overflow.
     - run 13 and 14 global routes, router overflow 0
     - shown
   * - R3-4
     - The clock slew limit was stated at tt only; the reader read the
       requirements as asking for every clock-tree pin at every corner.
     - medium
     - The 150 ps at tt is sign-off's clocks group; every pin, clock pins
       included, is also held to the SDC's 1.0 ns transition at every corner
       and mode by sign-off's electrical group. The requirements' own-measure
       clause applies to a clock-path slew limit (set_max_transition
       -clock_path), which these constraints do not set. The specification
       says so.
     - run 22, sign-off report of both revisions, clocks group (clock-pin
       slew at tt 143.5 ps in the base and 143.4 ps in the ECO revision,
       limit 150 ps) and electrical group (no pin over the 1.0 ns transition
       at any corner in either mode)
     - shown
   * - R3-5
     - The clk_fabric tree was described both as balanced and as clocking
       the far groups later; no insertion target.
     - medium
     - Balanced by construction, like clk_core's; the specification gives its
       measured insertion (2.10 to 2.45 ns at ss at global route, run 13;
       the stock builder gave 3.22 to 3.67 ns).
     - run 22, clock report of the final layout with sign-off's parasitics
       (clk_fabric at ss from 1.937 to 2.297 ns with a 2.166 ns mean in the
       base, 1.928 to 2.295 ns with a 2.162 ns mean in the ECO revision)
     - shown
   * - R3-6
     - Hold of the write data to near shadow registers and of the data-phase
       index to far clock gates was unsupported.
     - medium
     - Minimum input delay 0 ns; hold repaired at the tree and again at
       global route with 0.08 ns margin; hold +0.081 ns at ff at global
       route (run 14).
     - run 22, slack group of the sign-off report (hold at ff +0.083 ns in
       func and in shift, in both revisions)
     - shown
   * - R3-7
     - ECO leaves: load after the ECO, space for the 70 port registers under
       the pin zone, and whether the kick band's new clk_fabric cells are
       in the way.
     - medium
     - The ECO flow places the moved registers and reports each leaf's load,
       slew and arrival; the ECO leaves' check runs on both revisions.
     - run 22, eco-leaf report of the ECO revision (22 or 23 sinks and 82.5
       to 95.1 fF per leaf, clock slew 99.5 to 112.2 ps at tt against 150 ps,
       arrival 2.053 to 2.224 ns at ss, 70 of 70 port registers on the
       leaves); placement group of the ECO sign-off report (legal)
     - shown
   * - R3-8
     - Tie cells 8 um outside an SRAM can fall inside a fence or outside the
       core (NOTCH flush north).
     - low
     - The tie goes across the nearest edge with room inside the core;
       cells that land in a fence join its group before legalisation.
     - placement check (check_placement) of runs 13 and 14
     - shown
   * - R3-9
     - The 12 ns crossing bound had no derivation.
     - low
     - The bound is the specification's limit (max_delay_ns); the longest
       crossings (front end to ctrl, about 0.7 mm) have over 3 ns to spare at
       global route (run 14: 3.22 ns on the path-delay group).
     - run 22, path-delay group of the sign-off timing report at ss (3.977 ns
       of slack against the 12 ns bound, u_regs.g_dl_delay[3] to
       u_ctrl.tag_q[4], in both modes and both revisions)
     - shown
   * - R3-10
     - No reach limit stated for the trunk-to-spine wire.
     - low
     - The specification gives the trunk's place and the spine limit; the
       clock slew at every tree input is judged by sign-off.
     - run 22, sign-off report of both revisions, clocks group (143.5 ps at
       most at tt at the register clock pins, limit 150 ps) and electrical
       group (every tree pin within 1.0 ns at every corner). The tree's inner
       nets are held to the 1.0 ns only. The timing reports give 0.160 to
       0.163 ns at tt at the trunk outputs that drive the spine.
     - shown
   * - R3-11
     - Clock gates named sdlclkp_1 in one section and sdlclkp_4 in another.
     - low
     - The wrapper maps to sdlclkp_1; the clock stage makes each gate an
       sdlclkp_4 and copies it for each leaf. The specification says so.
     - run 22, sign-off report of both revisions, equiv group (3,394 of
       3,394 registers' clocks and edges proved equal to the synthesised
       netlist) and rtl group (3,403 of 3,403 to the RTL). The revision
       comparison counts 176 ``sdlclkp_4`` gates.
     - shown
   * - R3-12 to R3-15
     - Figures without a source (inverter speed, 12 um keep-off, the
       corridor and band minimums), a strip called one tile though 7.6 um,
       the die's aspect against the core's, and the SRAM port-0 clock pins'
       place in the tree.
     - note
     - Sources and reasons added where the flow's own comments give them;
       the 3:2 rule is the core's; the SRAM clock pins are ungated sinks of
       the region level like any register; the read-capture timing is
       reported at every stage (SRAM capture report).
     - specification text; SRAM capture report
     - shown

Fourth review: the compact derivative's floorplan and clocking
---------------------------------------------------------------

The compact derivative's floorplan, pins, power grid, clock trees and budgets
(specification, Compact derivative) were read by a reader who had only the
requirements and that section with the two sections it cites, and who worked
the cases below through them before the derivative was built at full length.
The cases that passed are listed after the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - C-1
     - The requirements' outline rule is 46% starting utilization; the
       derivative is drawn at 65%, and its 4.43 to 4.52 mm2 window is not in
       the requirements.
     - high
     - None in the design. The derivative is a further configuration whose
       outline is set by its own locked limits (the specification's limits
       for ``funicular_tfb_compact``); both released revisions keep the 46%
       outline. The difference is stated in the README and the closing note.
     - the compact's limits file; README
     - open
   * - C-2
     - By the plan's own rule (1.6 ns a millimetre from the base's 11.58 ns
       at 2.30 mm), NOTCH_EN's shadow group beside NOTCH, 2.2 to 2.9 mm from
       the south pins, leaves the read data -0.9 to +0.2 ns.
     - high
     - The rule is the base's estimate; the read path is measured at every
       stage and judged at sign-off. NOTCH_EN's shadow registers sit beside
       their active registers in ctrl, not beside NOTCH, 1.09 mm from the
       pins, and every group lies within 1.76 mm.
     - run 24: register-group report (every group within 1.76 mm against
       2.1 mm), read data +1.68 ns at ss on the flow's extraction, sign-off's
       slack group passes; the report fails on the base's 2.25 mm group
     - shown
   * - C-3
     - The 15 um strip under the south row has rails of one supply with no
       met5 strap over them and met4 straps that end at the SRAMs; cells
       there would be fed from the channels, 683 to 845 um away (14 to 19 mV
       against 16 mV).
     - medium
     - The strip keeps its rows only in the channels' mouths, so no cell or
       tap stands under the SRAMs (a hard blockage there left the taps over
       it, which the legaliser's check refused).
     - run 24: sign-off's IR group (0.95% on vccd1, 0.61% on vssd1; the worst
       node lies in the south spine, not in the strip)
     - shown
   * - C-4
     - 45 of the 99 tied port-1 inputs face a core edge that their SRAM is
       flush with, so no row lies beside them for a tie cell.
     - medium
     - As in the base (``u_dl0`` flush west, FIR2 flush east, NOTCH flush
       north): the tie placement leaves out edges on the core's edge and
       puts the tie in the nearest row beside another edge.
     - run 22 (routing, antenna, DRC and LVS pass with the same cases);
       run 24, sign-off's routing, antenna, DRC and LVS groups pass
     - shown
   * - C-5
     - The drop estimate was taken at 1.8 V; the analysis corner is 1.60 V,
       where 1% is 16 mV and each rail carries 100 mA.
     - low
     - Estimate redone at 1.60 V: about 0.7% against the block's 1%.
     - specification, Power grid of the compact
     - shown
   * - C-6
     - The 65% output table reused the leaf delay of a twelve-register leaf;
       with 22 registers (80 to 100 fF) the leaf is 0.05 ns slower and its
       slew adds 0.03 ns to clock-to-out.
     - low
     - Table redone: 0.55 ns left for wires, latest leaf about 2.85 ns.
     - specification, Clock trees of the compact; run 24, nine leaves at
       about 2.15 ns at ss and the kick outputs +0.459 ns at sign-off
     - shown
   * - C-7
     - Port registers "6 um under the pin" would stand in the core margin;
       66 registers and buffers need about 1,030 um of row under a 262 um
       zone.
     - low
     - The offset counts from the core's edge; the legaliser stacks the
       registers four to six rows deep, within about 30 um of the pins.
     - specification, Units of the compact; run 24, kick outputs +0.459 ns
       at ss at sign-off
     - shown

The arrangement that the reader worked through put the delay lines on the
north spine and the FIR on the south spine; global routing then overflowed,
and the delay lines and the FIR histories traded spines (runs 23a to 23c,
specification, SRAM places). The findings above hold for both arrangements:
the columns, channels, rows and pin places are the same, and the middle
row turned to face the south spine.

Cases worked through that passed: the outline arithmetic (65.02%, 3:2,
4.469 mm2); four SRAMs abreast against the core's width; channel and spine
sizes against their 200 um minima and the row tops on the routing grid;
every port-0 data and control pin of all nine SRAMs facing its spine or
channel, inside the channel blockages; track counts (913 and 762 across the
channels, 609 and 629 along the spines) against the crossing counts; the FIR
history links; pin spans and the north zone in the die's west half; the
65% output table's arithmetic and the Liberty figures in it; the interlock
inputs' setup and hold at 65%; the met5 and rail arithmetic, via and ring
connections and the met4 straps left in each channel; the clk_fabric scan
chain's length at 25 MHz; the AHB-Lite write path.

Fifth review: the 80 MHz speed grade's plan
-------------------------------------------

The plan for an 80 MHz speed grade of the compact derivative (clk_core at
12.5 ns, the same logic, die and pins) was read by a reader with the
requirements, the plan, its draft limits and the compact's run records, who
recomputed its budgets at 12.5 ns before any of it was built. G-1 and G-4
are shown by run 26 (vectors per clk_core period; the compact's routed
layout timed at 12.5 ns); G-2 and G-3 by the grade's sign-off in release
1.2 (run 28).

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - G-1
     - Sign-off runs every bench run at the configuration's clk_core period
       and takes power from the workload at the constraints' period, but the
       vectors fix the clock ratio (13.333 ns against a 20 ns clk_fabric).
       With the design file's clk_core at 12.5 ns, 10 of the 12 runs fail on
       the released RTL (workload: TURN_COUNT read at clk_fabric edge 5334,
       0x0a expected, 0x0b seen).
     - high
     - The bench takes its vectors per clk_core period (tests/cases at
       13.333 ns, tests/vectors_12500ps at 12.5 ns) and fails on a period
       without a set; the model and generator take the period, regenerate
       the 13.333 ns set byte for byte and give a 12.5 ns set from the same
       scenarios (specification, Verification).
     - run 26: all twelve runs pass at 12.5 and at 13.333 ns on the RTL;
       at 12.5 ns sign-off's design, bench, coverage and mutants groups pass
       on the compact's scratch configuration (30 of 30, 20 of 20 mutants;
       100% lines, 99.4% branches) and gatesim on its netlists; ``make
       check`` runs the 12.5 ns bench
     - shown
   * - G-2
     - The locked 3% would pass a grade over the block's 1% share of the
       top's drop budget: the compact's vccd1 drop of 0.95% at 46.6 mW of
       standard cells becomes about 1.02% at 80 MHz.
     - medium
     - The grade's limits take 1% per rail; the rows in an SRAM's halo that
       meet no met4 strap get their own feed by design.
     - run 26 confirms the case on the compact's layout at 12.5 ns: 1.0146%
       (18.3 mV) on vccd1, all 51 nodes over 1% in one row under u_dl0's
       south edge at the west core edge; run 28, sign-off's ir group on the
       grade with the halo feeds: vccd1 0.692% (12.5 mV), vssd1 0.609%,
       the worst node now in the north spine under u_fir.g_hist[3]
     - shown
   * - G-3
     - Port registers must sit within max(3% of 12.5 ns, 0.5 ns) of the
       mean arrival, so the kick leaves have a window of about 0.27 ns, not
       a free lever.
     - medium
     - The plan states the window and the other levers (output stage, a
       lower mean, registers listed as clocked apart with their reason).
     - run 26 measured the window on the compact at 12.5 ns: 2.054 to 2.322
       ns, with the leaves already at 2.144 to 2.206 ns, so earlier leaves
       give at most +0.10 ns and the output stage is the lever; run 28,
       the grade's clocks group (port registers within 0.332 ns of a
       2.355 ns mean at ss, at most 0.5 ns) and slack group (kick outputs
       +0.359 ns at ss)
     - shown
   * - G-4
     - The pickup and turn budgets were quoted without the 0.4 ns setup
       uncertainty (5.625 and 6.875 ns instead of 5.225 and 6.475 ns).
     - low
     - Budgets restated with the uncertainty: the pickups lose 0.375 ns and
       the turn marker 0.458 ns against the compact.
     - run 26, the compact's routed layout at 12.5 ns by port class: pickup
       and turn inputs +1.139 ns at 13.333 ns and +0.764 ns at 12.5 ns
       (0.375 ns less); kick outputs +0.459 to +0.168 ns, interlock inputs
       +1.792 to +1.500 ns
     - shown

Cases worked through that passed: the kick output arithmetic, the
interlock inputs, the register-path estimate (-0.27 ns; run 26 gives
-0.270 ns), SRAM capture (4.86 ns; run 26 gives +4.862 ns) and input setup,
insertion, the 12 ns crossing bound against 12.5 ns, the power estimate
(run 26: 49.6 mW of standard cells), throughput and latency, and the draft
limits' port patterns and modes.

Sixth review: the 80 MHz grade's specification
----------------------------------------------

The grade's section of the specification (80 MHz speed grade, with the
sections that it cites) was read by one reader with the requirements, who
worked its budgets through before the grade was built at full length. The
figures are hand estimates from the specification and the kit's Liberty, at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with 5% derates on cells
and nets and 10% on the SRAM's typical-only view, and not from a layout of
the grade. Each finding was shown by the grade's runs (run 27, and the
release run 28, in which the grade is signed off).

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Shown by
     - State
   * - G-5
     - The kick output table leaves 0.358 ns, but it counts the leaf's load
       twice and leaves out the port register's real load. Run 26's
       arrivals of 2.144 to 2.206 ns were measured with the registers on
       the leaves (12 to 15 each, not 22), so the 0.111 ns is already in
       them. The worst register, an sdfrtp_1 that also drives a scan
       successor 267 um away (49 fF), takes 1.130 ns from clock to output
       (1.076 ns x 1.05, rising, at 0.17 ns clock slew), and its 0.65 ns
       output slew slows the buf_4 to 0.506 ns (0.482 ns x 1.05) against
       the table's 0.311 ns. That leaves 3.975 - 2.206 - 1.130 - 0.506 =
       0.13 ns before wires (run 26: +0.168 ns), and 0.04 ns with a leaf at
       the compact's planned 2.3 ns. Earlier leaves give at most 0.15 ns
       (2.206 ns down to the window's floor of 2.054 ns), not 0.09 ns, and
       resizing by the repair about 0.2 ns (sdfrtp_2 leaves 0.34 ns).
     - medium
     - Keep the scan wire off every kick port register's output. The chain
       is stitched so that the scan enters and leaves the kick group
       through last-rank registers and each port register's successor is
       its neighbour in the row, or a buf_1 beside the register drives any
       scan branch longer than about 50 um. With about 10 fF on the output,
       sdfrtp_1 and buf_4 take 0.811 + 0.332 = 1.14 ns at ss, which leaves
       about 0.63 ns at a 2.206 ns leaf. The table is redone with the
       measured arrival and the real output load. Scan order and buffers
       do not change the functional logic, so the equivalence check is
       unaffected, and the scan shift simulation runs on the new chains.
     - run 28: the grade places its port registers before the chains are
       ordered (the buffer was not needed); kick outputs +0.359 ns at ss
       (+0.168 ns on the compact's layout at 12.5 ns), every port register
       within 0.332 ns of the mean; the scan flush passes on the new chains
     - shown
   * - G-6
     - Run 26 leaves eight register paths at -0.270 ns (TNS -0.598 ns), and
       the plan gives the whole gap to the physical repair, on a netlist
       mapped for least delay without the period, with no named lever and
       no margin for the difference between the flow's parasitics and
       sign-off's. The repair left these paths alone at 13.333 ns, where
       they had about +0.56 ns. The logic after the select takes about
       9.5 ns in 21 to 24 stages already mapped for least delay, where
       sizing recovers a few tenths of a nanosecond, about the size of the
       gap. The large term is the plane select, about 2.6 ns from the clock
       to the first gate, against about 1.4 ns for a copy register at the
       centre of its loads driving a buf_8 and four buf_4 into 32 select
       pins (Liberty at ss, x 1.05).
     - medium
     - The plan names the lever. Each plane copy (``plane_s7`` of each FIR
       tap, the plane copy of each vector-sum lane) is placed by plan at
       the centre of its selects, its net is rebuilt as a timing-driven
       buffer tree before the setup repair, and the repair keeps about
       0.1 ns of setup margin on the flow's extraction. Placement, buffers
       and sizing keep every register and the logic function, so the
       equivalence check against the frozen RTL stays combinational.
       Retiming or duplicated registers would need a sequential proof and
       are not needed for 0.27 ns.
     - run 28: the repair against the 12.5 ns constraints on the compact's
       netlist closed the band (after the clock tree -1.098 ns to zero by
       resizing 47 cells; register paths +0.123 ns at ss at sign-off, hold
       +0.089 ns at ff); the planned placement of the tap registers was
       tried and not kept (run 27b), and no buffer tree or duplicate
       register was needed
     - shown
   * - G-7
     - The block's 1% is taken at 1.80 V (18 mV) because sign-off's ir
       group reports against its typical corner. The requirements give the
       3% among the targets at ss, 1.60 V, where the block's 1% is 16 mV,
       and C-5 (shown) took 16 mV. The compact's Power grid now mixes the
       two, with rail currents at 1.60 V (160 mW, 100 mA) and percentages
       of 1.80 V. A grade at 17 mV passes the locked limit but takes 1.06%
       of 1.60 V, and the compact's own 0.95% at 75 MHz (17.1 mV) is
       already over 16 mV.
     - medium
     - The block's share is stated as 16 mV, 0.89% on the ir group's
       1.80 V scale, and the grade is held to it, by a tighter locked limit
       or by a pending entry until the figure is met. The halo
       feeds leave about 9 mV beside the flush SRAMs and about 13 mV in the
       centre column's halo bands by this review's estimate, inside 16 mV.
     - run 28, sign-off's ir group: 12.5 mV (0.692% of 1.80 V); run 27,
       the same groups with the power corner at ss_100C_1v60 (make
       grade80-power-ss): 12.0 mV, 0.748% of 1.60 V; both under 16 mV. The
       compact's released 17.2 mV (0.95%, run 25) is over 16 mV and is
       listed in the README as a weakness of the compact.
     - shown
   * - G-8
     - The grade gives exactly 40.000 M slots/s and meets its throughput
       goal with no margin, but a ring's bunch clock follows its RF. A
       nominal 25 ns spacing taken from a 400.8 MHz RF is a 40.08 MHz
       bunch clock (clk_core 80.16 MHz, 12.475 ns), outside the grade. The
       plan names the spacing, not the highest bunch frequency that the
       grade serves.
     - low
     - The specification and the integration notes state the grade's range
       (bunch clock at most 40.000 MHz, clk_core at most 80.000 MHz, over
       the ring's whole RF range). A ring above it needs the grade signed
       off at its own period, with the register band of G-6 0.025 ns
       tighter.
     - specification, 80 MHz speed grade, Clocks and budgets; integration
       notes, 80 MHz speed grade; the grade's throughput goal (40.0 M
       slots/s at 12.5 ns, run 28)
     - shown
   * - G-9
     - The table of the compact's layout at 12.5 ns gives the SRAM read
       capture and SRAM inputs (+4.862 and +3.532 ns, "not at risk") and
       the SRAMs' 40.00 mW as measured figures, though they rest on the
       SRAM's typical-only view, and the requirements want such figures
       marked as estimates. The capture tolerates a read of about 5.3 ns
       after the falling edge, about ten times the view's 0.53 ns, and
       that is what "not at risk" rests on.
     - low
     - The SRAM figures of the grade are marked as estimates on the
       typical-only view, with the read time that the capture tolerates.
     - the specification's table of run 26's figures and the README's
       table of the grade's targets mark the SRAM figures as estimates
     - shown

Cases worked through that passed: the budget table (55%, 45% and 65% of 12.5
ns with the 0.4 ns uncertainty give 5.225, 6.475 and 3.975 ns, with 12.100 ns
register to register and 19.600 ns in scan shift), the latency (15 cycles,
187.5 ns) and the throughput (the workload's 2.000 cycles per slot give 1000
/ (12.5 x 2.000) = 40.0 exactly, as tight as the compact's 37.501 against
37.5). The port-register window is 0.5 ns, since 3% of 12.5 ns is 0.375 ns,
so with the compact's mean of 2.554 ns it runs from 2.054 to 3.054 ns and
holds the ordinary leaves up to 2.862 ns. The Liberty figures in the kick
table are right for their stated loads (sdfrtp_4 0.948 ns falling into 7.5 fF
at 0.17 ns clock slew, buf_4 0.296 ns), and the ``kick_plane`` and
``kick_valid`` registers (sdfrtp_4 into about 7.5 fF) keep about 0.45 ns at a
2.206 ns leaf. For the SRAM read capture, the falling edge comes 6.25 ns
after the rising one, the read data 0.44 ns later (0.401 ns into 5 fF x 1.10,
0.58 ns at the 27.6 fF limit), and the capture register's setup is 0.27 to
0.69 ns at ss, which leaves about 4.9 ns after the 0.4 ns uncertainty and
before clock skew (run 26: +4.862 ns). The SRAM inputs have 12.1 - 0.103 x
1.10 = 11.99 ns, and the macro's minimum pulse width (0.978 ns) and period
(1.956 ns) are far inside. Every same-edge hold check is independent of the
period, the SRAM's half-cycle read keeps about 6.6 ns of hold margin, and the
minimum input delays stay 0 ns. The pickups need about 1.2 ns at ff (1.091 ns
x 1.05 capture, -0.058 ns hold, 0.05 ns uncertainty, early derate), which
three or four delay cells and the input buffer give at about 4.0 to 5.2 ns at
ss, against a setup bound of 5.225 + 1.85 - 0.71 = 6.37 ns (turn marker 7.62
ns, interlock inputs about 5.1 ns against 4.0 ns of padding). The crossing
bound of 12 ns lies below the 12.5 ns period, and every qualified word waits
at least two clk_core periods of synchronizer before it is used. The drop
arithmetic is right (146 nA/um x 0.26 ohm/um x 680^2 / 2 = 8.8 mV and / 8 =
2.2 mV, 0.12 mV at 81 um, and the met5 strap's 23.0 ohm). No band is missed,
since the eight bands listed are the eight spine-facing edges of the SRAMs
flush with a core edge, the north row's top is the core's top, and the strip
under the south row keeps rows only in the channels' mouths. The 146 nA/um
comes from 88 mW that included the SRAMs' Liberty power and is about twice
the cells' average at 80 MHz (49.6 mW, about 83 nA/um a rail), but run 26's
18.3 mV fits about 8 mV on the met5 strap at the west channel and 10 mV on
the one-ended rail, so it is close to the current in the read-data band. With
the feeds, a flush band's rail is fed beside the supply pins at one end and
at the channel at the other (about 8 to 9 mV), and a centre-column band, fed
at both channels about 940 um apart, takes about 8.5 mV on met5 and 4.2 mV on
the rail, about 13 mV, and is then the worst node. The locked limits match
the section: clk_core at 12.5 ns, 1.0% per rail, throughput at least 40.0,
latency at most 16, the compact's die (4.469 mm2, inside 4.46 to 4.48 mm2),
and the port patterns and modes of the budget table.
