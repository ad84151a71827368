Run 32: the register read-back run, and every configuration signed off again with it
=====================================================================================

No run of the bench read a register while another word of the map held a
different value that a wrong read could return: the ahb run reads the
shadow words back after writing all ones into every field. A read
multiplexer whose FIR range began one word late (``rtl/tfb_regs.sv``,
``data_index_q <= INDEX_FIR_COEF`` in place of ``<``) returns VS_COEF
pickup 0 H's value for a read of FIR_COEF tap 0 H (0x060), and passed every
test of CI.

The test (d309f3f)
------------------

The register read-back run (``register_readback`` in
``model/scenarios.py``) writes each of the 38 shadow words, the FIR taps
past FIR_TAPS among them, a value that no other word reads back and that is
not zero, with RUN clear and no commit, then reads every word address below
0x100 in order, each read compared in full and the unmapped ones for their
ERROR response (specification, Verification). The generator refuses values
that two words would read alike, taken through the model's register bank
(a model test shows it refusing a shared value and a zero). The bench's
twelve runs are the most that sign-off allows a bench, so the run is a run
of the extra bench (``[[extra_bench]]`` in
``signoff/funicular_tfb_logic.toml``, shared by the four configurations),
on the same bench file and top, with vectors of its own at 13.333 ns and
12.5 ns. The twelve locked runs and their vectors are unchanged.

.. list-table::
   :header-rows: 1

   * - RTL
     - register_readback
     - sign-off, design, bench, coverage and mutants
   * - 3c877cf with line 466's ``<`` as ``<=`` (a scratch copy, not
       committed)
     - BENCH FAIL at 13.333 and 12.5 ns: "MISMATCH clk_fabric edge 98
       (line 98) ahb_hrdata (mask 0xffffffff): expected 0x000067b8 seen
       0x00000dd0" (the read of 0x060 returns 0x040's value)
     - SIGNOFF FAIL for funicular_tfb and funicular_tfb_grade80: coverage
       and mutants fail on the run ("with no mutant on, run
       test=register_readback ... does not pass"); the bench group, which
       runs the design file's twelve runs, passes
   * - 3c877cf, the RTL freeze
     - BENCH PASS at both periods
     - pass: 30 of 30 and 19 of 20 mutants (survivor 109 as before), 100%
       of lines, 99.4% of branches, the figures of the twelve runs alone

CI passed from a clean clone of d309f3f with an empty HOME in 721 s, with
nothing beside it; 182 model tests.

Sign-off of the four configurations
-----------------------------------

``make signoff`` (without ``--record``) from an empty build/ in a clean
clone of d309f3f, the lock compared, at 8 threads: the base and the grade
side by side to GDS in 54 minutes each, then the ECO on the base's final
database and the compact after the grade; 2 h 39 min in all, no stage
stopped. ``make signoff: base exit 0, ECO exit 0, compact exit 0, grade80
exit 0``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures against run 31's record
   * - base
     - SIGNOFF PASS, 30 groups (record compared, 18 of 18), every project
       check passing
     - equal: setup +0.052975 ns, hold +0.098264 ns, 161.04 mW, 43,734
       cells, wire 2.4282e6 um
   * - ECO revision
     - SIGNOFF PASS, 31 groups (frozen and record among them), every
       project check passing
     - equal: setup +0.061144 ns, hold +0.098079 ns, 159.69 mW, 811
       disturbed
   * - compact
     - SIGNOFF PASS, 30 groups, every project check passing
     - equal: setup +0.39103 ns, hold +0.09004 ns, 156.41 mW
   * - grade80
     - SIGNOFF PASS, 30 groups, every project check passing
     - equal: setup +0.30396 ns, hold +0.084766 ns, 161.63 mW

Each run's coverage and mutants groups ran the extra bench's
``test=register_readback`` (its logs under ``coverage/line1`` and
``mutants/bench1``); gatesim ran the twelve runs on both netlists (24
items), not the extra bench. Utilization (47.17%, 47.19%, 66.29%, 66.26%)
and the clk_core insertion of the project checks are run 31's. Run 31's
databases were not at hand on this machine, so the layouts were compared by
their figures only, not byte for byte.

Release bars
------------

``make release`` on those databases, in the same clone (the base, the ECO
and the grade side by side, then the compact), in 56 minutes: ``make
release: base exit 0, ECO exit 0, compact exit 0, grade80 exit 0``.
SIGNOFF PASS for the base (30 groups), the ECO (31), the compact (30) and
the grade (30). No release run ran the extra bench: each holds the
coverage logs of the twelve runs and none of ``test=register_readback``.
So a fault that only the read-back run shows fails CI's function runs and
a whole sign-off run (its coverage and mutants groups), and passes the
release bars; that was read from the release runs' logs, not tried with a
fault.

Files: ``signoff_<configuration>.txt`` are the four sign-off reports
(their first line, the log folder, left out); ``release_<configuration>.txt``
the release runs' last lines.
