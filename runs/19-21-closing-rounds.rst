Runs 19 to 21: closing rounds and pin buffers
=============================================

Run 18 missed two sign-off items by small amounts, each for a reason of its
own.

- ahb_hrdata[7] output setup, -0.011 ns at ss. The closing round repaired on
  the routed wires' extraction, but judged the 152 nets it changed on
  placement estimates. It read +0.055 ns, and after its reroute and three
  diode rounds the extraction gave -0.008 ns.
- One antenna net, NOTCH's SRAM ``addr0[4]`` (net894), 9,466 against 6,095
  on met4. The net carried 17 diodes by then (11 from the global-route
  repair, 6 from the later rounds). Its driver, a ``buf_8`` that the
  repair put in as a wire buffer, sits 360 um below the pin, and the last
  354 um run on met4. The run-time LEF gives each SRAM input 0.06 um2 of
  gate area, and each diode raises the allowed ratio only a little, so no
  count of diodes would have been enough.

Fixes (commits 85e263a and dadf3cf)
-----------------------------------

Closing rounds. The closing stage now runs up to three rounds, each on the
extraction of the round before (``make closure``: ``closed1``, ``closed2``,
``closed``). A later round first counts antenna violations, then reads the
extracted setup at ss, hold at ff, and slew and capacitance violations. If
setup is at least +0.01 ns, hold at least +0.02 ns and nothing else is
left, it puts the filler back and keeps the database. Otherwise it repairs
as the first round does. The fanout count is left out of that test, since
``sta::max_fanout_violation_count`` crashed OpenSTA there (signal 11 in
``sta::CheckFanouts::check``, run 19's first attempt), and no fanout limit
applies to the block.

Pin buffers. A gate pin that is still over the ratio although its net
already carries a diode gets a buffer beside it. The buffer takes the pin
off the long net and drives it over a few microns. SRAM inputs get this in
every round. Standard-cell pins get it from a stage's second diode round
on, in the closing rounds and in the ECO. Clock nets and SRAM read nets
(DR-9) never get one. The buffer is ``buf_4`` beside an SRAM input (input
gate 0.2475 um2, four times the pin's) and ``buf_8`` beside a standard-cell
pin (0.7425 um2). ``buf_4`` is no larger than a scan flop's ``RESET_B``
(0.252 um2), which run 20's ECO left at 436 against 400 on met1 with a
diode that the router had joined by met2.

Run 19 (commit 85e263a, on run 18's routed database)
----------------------------------------------------

Built in a worktree from copies of run 18's databases. Its repair stage
reproduced run 18's ``repaired.odb`` byte for byte. The antenna stage gave
NOTCH's ``addr0[4]`` and ``addr0[1]`` a buffer each. The closing rounds
went as follows::

    routed timing before repair: setup -0.123 ns at ss, hold 0.083 ns at ff
    repair: 11 cells added, 41 resized, 161 nets to route again (11 new), 0 SRAM read nets rerouted
    repair: 8 nets over the antenna ratio after routing again (round 1)
    repair: 2 nets over the antenna ratio after routing again (round 2)
    closed1: u_io_out.kick_word1\[4\]$_DFF_PN0_/D on net1096: buffer closed1_pin_buffer_0 beside the pin
    closed1: u_io_out.kick_word1\[11\]$_DFF_PN0_/SCD on net2800: buffer closed1_pin_buffer_1 beside the pin
    repair: 0 nets over the antenna ratio after routing again (round 3)
    closing round 2: setup 0.022 ns at ss, hold 0.081 ns at ff, 0 electrical violations, 0 nets over the antenna ratio
    closing round 2: nothing left to repair; filler back and the database kept

The whole sign-off run was made in the worktree, so the lock was not
compared and the run was not recorded. 27 groups passed. Antenna and slack
failed only on their pending rows, which no longer had anything under them::

    FAIL  antenna      1 of 2 items passed, 124 s
            fail pending/*: nothing fails under the pending row funicular_tfb:antenna: remove the row
    FAIL  slack        42 of 43 items passed, 126 s
            fail pending/*: nothing fails under the pending row funicular_tfb:slack: remove the row

Sign-off read +0.0175 ns of setup at ss, against the flow's +0.022 ns (4.5
ps apart), and +0.083 ns of hold. Every project script passed
(``make signoff-base``: project checks exit 0). The two rows were removed.

Run 20 (ECO development on run 18's base)
-----------------------------------------

``make eco`` at commit 85e263a's scripts, with 4 threads, on run 18's final
database (run 10 had been its only base so far): 27 minutes, exit 0. It
disturbed 944 instances before its antenna rounds and 1,079 after them
(limit 2,000). The ECO's kick outputs had +0.678 ns of setup at ss and
ilk_ret +1.700 ns at the 65% budgets. Its read-data output was at
-0.013 ns, from the base. After three diode rounds two of the ECO's own
nets stayed over the ratio on met1:

========================================  ===================  ======================
pin                                       ratio on met1        diode on the net
========================================  ===================  ======================
``u_ctrl.tag_q[104]`` ``RESET_B`` (net1772)  436.6 against 400  ``eco_diode_49``, 2 um away
``eco_pin_buffer_3/A`` (net1816)          491.2 against 400    ``ANTENNA_420``, 440 um away
========================================  ===================  ======================

net1772 is a reset net with 287 um of met1 across 280 um of u_fir and
u_ctrl. Its diode counted on no layer below met2, so the router must have
joined it by met2. At net1816 the ECO had buffered the NAND input in
round 2, and the long met1 wire then landed on the ``buf_4``'s input,
whose gate is no larger. This led to ``buf_8`` beside standard-cell pins
(commit dadf3cf). An attempt before it, with c085a08's ECO script, which gave
no pin a buffer, had left the same reset pin, another pin on tags[132] and
the base's net894 (27 minutes, 1,085 instances disturbed).

Run 21 (commits dadf3cf and efc24d0)
------------------------------------

Base: run 19's closing rounds again on its antenna-stage database, with
``buf_8`` at the two kick-register pins. The closing rounds and final
reports gave the same figures as run 19 (+0.022 ns setup at ss in the
flow). Its whole sign-off run in the worktree gave the same result as run
19's: only the two stale pending rows failed, every project script passed.

ECO on run 21's base (``make eco`` with 4 threads, 24.5 minutes). The
ECO's own antenna rounds left one pin, ``u_ctrl.tag_q[104]/RESET_B`` on
net1772, which got a diode in the third round and had no fourth. Its
reroutes put ahb_hrdata[0] at -0.018 ns at ss, where the base had +0.022
ns::

    ahb          out           -0.018  u_regs.data_index_q[0]$_DFFE_PN0P_/Q -> ahb_hrdata[0]

The same path in the two final reports differs only at one wire buffer of
the read select (``wire668``, 0.37 ns in the base, 0.39 ns in the ECO), whose
net the ECO's router had laid out again. The ECO therefore runs up to two
of the base's later closing rounds on its own extraction (commit efc24d0),
with no clock buffer beside far register clock pins, since the tree is
frozen. Run by hand on the ECO's database::

    closing round 2: setup -0.018 ns at ss, hold 0.081 ns at ff, 0 electrical violations, 1 nets over the antenna ratio
    repair: 2 cells added, 13 resized, 51 nets to route again (2 new), 0 SRAM read nets rerouted
    closed1: u_ctrl.tag_q\[104\]$_DFF_PN0_/RESET_B on net1772: buffer closed1_pin_buffer_0 beside the pin
    closing round 3: setup 0.086 ns at ss, hold 0.082 ns at ff, 0 electrical violations, 0 nets over the antenna ratio

Its whole sign-off run in the worktree: every group passed but record,
which had no ECO row yet (equiv, rtl, frozen, slack, antenna and goals
among them; setup +0.082 ns at ss, 1,013 instances disturbed by sign-off's
count). Every ECO project script passed, the revision comparison among
them.

Before and after
----------------

==============================  ======================  =====================
item                            run 18                  run 19
==============================  ======================  =====================
final setup at ss (flow)        -0.008 ns               +0.022 ns
sign-off setup at ss            -0.011 ns               +0.0175 ns
sign-off hold                   +0.082 ns               +0.083 ns
antenna nets at sign-off        1                       0
groups failing at sign-off      antenna, slack          none but stale rows
closing stage                   one round, 14 min       three rounds, 13 min
==============================  ======================  =====================

From an empty build/
--------------------

A clone of commit c085a08 was built with ``make gds`` from an empty build/.
It reproduced run 18's ``synth.v``, ``floorplan.odb``, ``placed.odb``,
``cts.odb``, ``global_route.odb``, ``detail_route.odb`` and
``repaired.odb`` byte for byte (``cmp``), so the flow repeats at 8 threads.
Times: synthesis 1.5 minutes, floorplan 0.3, placement 7.5, clock trees
0.8, global route 2.3, detailed route 11.5, repair 6.3. The run was stopped
in its antenna stage to free the cores, since its later stages were run
18's, which had been judged already.
