run,commit,stage,fir_taps,cells_synth,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,utilization_pct,note
01-trial-placement,7270ace,placement,5,43157,1.702,0.000,0.085,,,46.02,delay-mapped synthesis; ss setup and ff hold with ideal clocks
02-area-mapping,7270ace+area script,placement,5,26980,-2.912,,0.085,,,46.00,area-mapped synthesis (map -a); rejected
03-clock-and-global-route,7501044,global route,5,43157,0.205,0.000,0.054,6,,46.02,clk_core mean insertion 3.29 ns at ss; antenna repair did not converge and was stopped
04-clock-tree-trials,7501044,clock tree,5,43157,,,,,,,best probe 2.975 ns mean 3.526 ns max before repair; stock builder cannot meet 3.0 ns
05-capture-placement,d668e2e (in a copy),clock tree,5,43157,0.647,0.000,0.077,,,46.02,capture registers beside dout pins: 0 buffered dout nets and 24.8 um worst
06-antennas-and-detailed-route,7501044 placement,detailed route (stopped),5,43157,0.205,0.000,0.054,6,455 at iteration 12,46.02,1204 antenna pins at global route; repair reroute hangs; detailed route converging slowly
07a-global-route,317d940+placement changes,global route (repair stopped),5,43157,-1.457,,0.068,0,,46.02,density 0.45; long nets buffered; met1 0.5; LEF wire values underestimate capacitance; incremental repair refused edge overflow (GRT-0232)
07b-wire-values,a67b1fc+placement changes,global route (overflow),5,43157,-0.026,-0.153,0.057,15,,46.02,platform wire values; flow-built clk_core tree insertion 2.216/2.818/3.030 ns; 15 tiles over at the south mouths
07c-timing-driven-placement,41c3f96,placement (stopped),5,43157,-19.206,-685.446,0.088,,,46.02,timing-driven global placement kept early repair buffers; reverted in 4139ba5
07d-mouth-blockages,811859c (in build/flow),global route (overflow),5,43157,-0.031,-0.081,0.084,175,,46.02,soft blockages at the south mouths moved cells into the corridor; clk_core 2.174/2.776/3.053 ns; six eco leaves 43-49 fF
08-repair-at-global-route,b33824c,global route (repair stopped),5,43491,-6.546,,-0.009,15,,46.02,clock tree -0.039 ns; clk_core 2.323/2.770/2.991 ns; repair on global routes reroutes per buffer and was stopped
09a-first-detailed-route,8aed3ca,detailed route (antenna repair stopped),5,43500,-7.068,-110.466,-0.042,4,0 after 20 passes,46.02,frozen RTL; placed -1.280 ns; clock tree +0.187 ns; clk_core 2.254/2.746/3.071 ns; 783 antenna nets on the routed wires; diode refused on a dont_touch SRAM read net
09b-first-gds,30d1081 (route stage) + c610853 (antenna stage by hand),GDS,5,43500,-6.310,-161.090,-0.043,5,0,46.02,flow extraction one corner; clk_core 1.589/1.879/2.001 ns routed; 754 antenna nets left (jumper-only repair changed nothing); ECO leaves pass
10-first-sign-off-run,9b97512,GDS and whole sign-off run,5,43491,-7.143,-136.273,0.081,4,0,46.02,flow extraction; final utilization 47.25% without filler; sign-off: func setup -3.36 ns and output -8.57 ns at ss; shift hold -1.68 ns; 1855 slew pins; 778 antenna nets; clock slew 279 ps at one sink; IR 0.42%/0.65%; DRC and LVS pass
11a-repair-after-routing,f6b881b on run 10's routed database,repair (antenna stage stopped),5,43491,0.023,0.000,0.081,,55 after 30 passes,46.02,flow estimate after repair (placement estimates on new nets); -7.143 ns before; antenna legalisation stopped on 43 stacked diodes
11b-scan-hold-and-clock-sinks,90ec38a (repair) + 2c0e644 (antenna) on run 10's routed database,GDS (diodes unconnected),5,43491,-7.661,-106.850,0.081,,18 shorts,46.02,flow extraction after routing; sign-off (not recorded): shift hold passes; func setup -7.99 ns and ahb_hrdata -9.66 ns at ss; 1635 slew pins; 809 open diode nets
12-register-file-unfenced,552fdd5 with the u_regs region left out,placement (legaliser crashed),5,43491,,,,,,46.02,probe; signal 11 in dpl::PlacementDRC::checkPadding after global placement
11c-diode-nets-rerouted,90ec38a (repair) + 552fdd5 (antenna) on run 10's routed database,GDS and whole sign-off run (not recorded),5,43491,-8.324,-107.053,0.083,,24,46.02,flow extraction; sign-off: antenna 134 nets; hold passes; func setup -4.00 ns and ahb_hrdata -10.24 ns at ss; 1782 slew pins; 25 router markers and 7 shorts; DRC 2; LVS shorts; final utilization 47.40%
13a-register-file-by-function,a0d0114 (before the strip fixes),global route,5,43491,-14.174,,0.063,11,,46.02,kick cells in the strip over the north SRAM row detoured 450 um; stock clk_fabric tree 3.22-3.67 ns at ss
13b-strip-under-fence,a0d0114 (kick fence above the strip),global route (stopped),5,43491,,,,,,46.02,DPL-0036 on 10 cells trapped in the strip under the kick fence
13c-strips-kept-clear,a0d0114,global route,5,43491,-1.361,-25.551,0.081,0,,46.02,flow-built clk_fabric tree 2.10-2.45 ns; 151 nets cross the south row (run 10: 611)
14-repair-at-global-route,ab524bd + 8411e6c,GDS and whole sign-off run (not recorded),5,43491,-0.218,,0.076,0,0,47.18,global route +0.141 ns after repair; sign-off: only ahb_hrdata -0.218 ns; 101 slew pins at diodes; antenna 99 nets; DRC LVS routing clocks pass
15-kit-extraction,fd15d19,antenna stage (stopped),5,43491,,,,0,,46.02,repair stage reads -0.213 ns at ss with the kit's rules (sign-off -0.218 ns on run 14); 95 diodes unplaceable in fenced boxes
16-fences-down,e7d0802,GDS and whole sign-off run in the worktree (not recorded),5,43491,-0.102,,0.083,0,0,47.2,every diode placed; antenna 5 nets; 28 slew pins; ahb_hrdata -0.102 ns after the antenna stage's reroutes
17-closing-round,63aa5e5,GDS and whole sign-off run (recorded),5,43491,,,0.083,0,0,47.2,slack passes 42 of 42; 24 slew pins at diode pins (1.047 ns); antenna 2 nets; every project script passes
18-slew-margin,17126d3,GDS and whole sign-off run (recorded),5,43491,-0.011,-0.011,0.082,0,0,47.2,electrical passes; ahb_hrdata -0.011 ns on one endpoint; antenna 1 net (SRAM addr0 pin on met4); every project script passes
19-closing-rounds,85e263a,GDS and whole sign-off run in the worktree (not recorded),5,43491,0.017,0.000,0.083,0,0,47.2,closing rounds on each round's extraction; buffers beside NOTCH addr0[4] and addr0[1]; antenna and slack fail only on their stale pending rows
20-eco-development,85e263a,ECO on run 18's base (make eco),5,43491,-0.013,,0.081,,,,disturbed 1079 of 2000; ahb_hrdata[0] -0.013 ns from the base; two ECO nets over the antenna ratio on met1 with a diode
21-pin-buffer-size,dadf3cf,GDS and whole sign-off run in the worktree (not recorded),5,43491,0.017,0.000,0.083,0,0,47.2,buf_8 beside standard-cell pins; the same figures as run 19
21-eco-closing-rounds,efc24d0,ECO on run 21's base with its closing rounds; whole sign-off run in the worktree (not recorded),5,43491,0.082,0.000,0.083,0,0,,ECO alone: ahb_hrdata[0] -0.018 ns and one reset pin over the ratio; closing rounds: one repair round and a buf_8 beside the pin; every group but record passes; disturbed 1013
22-release-1.0,dadf3cf/efc24d0,make signoff from an empty build/; both revisions recorded and released,5,43491,0.017,0.000,0.083,0,0,47.2,base SIGNOFF PASS (29 groups) and release bars; ECO SIGNOFF PASS (30 groups: equiv rtl frozen goals) and release bars; ECO setup +0.082 ns; disturbed 1013 (sign-off) / 1048 (comparison script); every project script of both revisions passes
23a-compact-first-floorplan,991e410,global route (compact),5,43491,-0.547,-1.587,0.088,2142,,65.02,compact: delay lines on the north spine and FIR on the south; kick stage spread over both spines; placed WNS; overflow after 50 rounds
23t-compact-unblocked-trial,991e410+trial,placement (compact),5,43491,-0.722,-4.432,0.088,,,65.02,no channel blockages and the front end fenced: the fence holds but the kick stage fills the west channel; not pursued
23b-compact-second-floorplan,22ade0a,global route (compact),5,43491,-0.851,-4.382,0.088,118,,65.02,FIR and kick stage on the north spine; overflow at the north spine's west junction
23c-compact-third-floorplan,8ffae07,global route (compact),5,43491,0.124,0.000,0.080,0,,65.02,40 um control-pin strips; setup and hold at global route after its repair; AHB-Lite read +2.002 ns
23e-compact-fenced-front-end,3610b97+trial,global route (compact),5,43491,0.032,0.000,0.077,0,,65.02,strips out of the rows and the front end fenced in the south mouth: read data +0.032 ns (23c +2.002); not kept
24-compact-first-sign-off,8ffae07/8848529,GDS and whole sign-off run (compact; not recorded),5,43491,0.459,0.000,0.085,0,0,66.25,29 groups pass; record failed (no row yet); scan flush failed on its own depth bound (fixed in 55393b1); IR 0.95% vccd1; wire 1.97 m
25-release-1.1,55393b1,make signoff --record: base and ECO on databases reproduced from a clean clone; compact from an empty folder; all three recorded and released,5,43491,0.459,0.000,0.085,0,0,66.25,base SIGNOFF PASS (29 groups) and ECO (30) with run 22's figures unchanged; compact SIGNOFF PASS (29 groups) with every project script passing; compact layout byte for byte run 24's
26-grade-study,1f9bb55/09c47d2,compact routed layout (run 25) timed at a 12.5 ns clk_core period; vectors per period,5,43491,-0.270,-0.598,0.085,,,66.25,estimate for the 80 MHz grade (not a sign-off): 8 failing register endpoints in u_fir and u_vs; kick outputs +0.168 ns; power 161.61 mW; vccd1 drop 1.015%; every bench run passes at 12.5 and 13.333 ns
27a-grade80-first-build,d697683,GDS and whole sign-off run (grade80; not recorded),5,43491,0.355,0.000,0.088,0,0,66.29,SIGNOFF FAIL: electrical (two detoured FINE_DELAY shadow nets at 1.604 and 1.076 ns slew at ss) and record (no row yet); every other group and every project check passes; IR 0.707% vccd1 with the halo feeds; 161.71 mW; insertion 2.829 ns
27b-grade80-tap-plan,eff957d,global route (grade80; scratch build),5,43491,,,,54,,65.02,coefficient registers beside their multipliers: placed -0.903 ns (27a -0.806) but 12 tiles over and 31 at SRAM edges at global route; not kept
28-release-1.2,e0e545e,make signoff --record from an empty build/ for four configurations; make release,5,43491,0.123,0.000,0.089,0,0,66.29,grade80 SIGNOFF PASS (29 groups: setup +0.123 ns; kick outputs +0.359 ns; hold +0.089 ns; IR 0.692%; 161.67 mW; insertion 2.828 ns); base (29) and ECO (30) and compact (29) SIGNOFF PASS with run 25's figures and DEF and netlists unchanged
29-base,3e1a19f,make gds from an empty build/ and make signoff-base --record (mended RTL); release bars,5,43833,0.030,0.000,0.095,0,0,47.18,SIGNOFF PASS (29 groups; release 30): setup +0.030 ns at ahb_hrdata[7]; hold +0.095 ns; IR 0.94% vssd1; 161.41 mW; insertion 2.909 ns
29-eco,7a6ab17,make eco on run 29's base and make eco-signoff --record,5,43833,0.037,0.000,0.087,,0,47.18,SIGNOFF PASS (30 groups): setup +0.037 ns; hold +0.087 ns; 733 disturbed; 160.07 mW; clock cells identical
29-compact,6d1eb6f,make compact-gds from an empty folder and make compact-signoff --record,5,43833,,,,0,0,,SIGNOFF FAIL: electrical (15 pins over the slew limit at ss; worst 1.834 ns) and clocks (clock slew 155.7 ps at tt); not signed off
29-grade80,7a6ab17,make grade80-gds from an empty folder and make grade80-signoff --record,5,43833,0.144,0.000,0.053,0,0,,SIGNOFF FAIL: electrical (32 pins over the slew limit at ss; worst 1.237 ns) and clocks (clk_fabric port skew 0.813 ns); not signed off
30a-compact,2fb62fb,make compact-gds from run 29's antenna-stage database (closing rounds with the routed repairs) and make compact-signoff --record; release bars,5,43833,0.336,0.000,0.084,0,0,66.34,SIGNOFF PASS (29 groups; release 30): setup +0.336 ns; hold +0.084 ns; clock slew 139.7 ps at tt; no slew pin over 1.0 ns; IR 0.76% vccd1; 157.29 mW; insertion 2.783 ns; superseded by 30b
30a-grade80,21d602e,make grade80-gds from the clock trees on (branches of at most 600 um; routed repairs of 2fb62fb) and make grade80-signoff --record,5,43833,0.097,0.000,0.100,0,0,,SIGNOFF FAIL: electrical only (34 pins of one net at up to 1.430 ns: the loads of a buf_8 put beside a buf_12); clocks pass (clk_fabric port skew 0.120 ns); every project check passes
30b-compact,4730841,make compact-gds from run 29's antenna-stage database (routed repairs with a buf_16 at a strong driver's loads) and make compact-signoff --record; release bars,5,43833,0.333,0.000,0.084,0,0,66.34,SIGNOFF PASS (29 groups; release 30): setup +0.333 ns; hold +0.084 ns; clock slew 139.4 ps at tt; no slew pin over 1.0 ns; IR 0.82% vccd1; 157.30 mW; insertion 2.778 ns
30b-grade80,4730841,make grade80-gds from 30a's antenna-stage database (closing rounds again) and make grade80-signoff --record; release bars,5,43833,0.108,0.000,0.101,0,0,66.41,SIGNOFF PASS (29 groups; release 30): setup +0.108 ns; kick outputs +0.296 ns; hold +0.101 ns; clock slew 141.3 ps at tt; clk_fabric port skew 0.120 ns; IR 0.70% vccd1; 162.77 mW; insertion 2.750 ns
31-base,3c877cf,make gds from an empty build/ in a clean clone and make signoff-base --record (RTL of 3c877cf); release bars,5,43705,0.053,0.000,0.098,0,0,47.17,SIGNOFF PASS (29 groups; release 30): setup +0.053 ns at ahb_hrdata[5]; hold +0.098 ns; IR 0.88% vssd1; 161.04 mW; insertion 2.679 ns
31a-eco,3c877cf,make eco on run 31's base and make eco-signoff --record,5,43705,0.061,0.000,0.098,,0,,SIGNOFF FAIL: electrical only (two scan-hop buffer inputs over the slew limit at ss: wire3653/A 1.358 ns and wire3582/A 1.077 ns); frozen group and every project check pass; 159.68 mW
31-compact,3c877cf,make compact-gds from an empty folder and make compact-signoff --record; release bars,5,43705,0.391,0.000,0.090,0,0,66.29,SIGNOFF PASS (29 groups; release 30): setup +0.391 ns; kick outputs +0.431 ns; hold +0.090 ns; clock slew 139.5 ps at tt; no slew pin over 1.0 ns; IR 0.63% vccd1; 156.41 mW; insertion 2.701 ns
31-grade80,3c877cf,make grade80-gds from an empty folder and make grade80-signoff --record; release bars,5,43705,0.304,0.000,0.085,0,0,66.26,SIGNOFF PASS (29 groups; release 30): setup +0.304 ns; kick outputs +0.418 ns; hold +0.085 ns; clock slew 139.8 ps at tt; clk_fabric port skew 0.138 ns; IR 0.66% vccd1 (0.70% at ss); 161.63 mW; insertion 2.751 ns
31b-eco,b23e7be,make eco from run 31a's ECO stage (closing rounds with the routed repairs without the leaf split) and make eco-signoff --record; release bars,5,43705,0.061,0.000,0.098,,0,47.19,SIGNOFF PASS (30 groups; release 31): setup +0.061 ns at ahb_hrdata[4]; hold +0.098 ns; no slew pin over 1.0 ns; 811 disturbed; 159.69 mW; clock cells identical
32-base,d309f3f,make signoff from an empty build/ in a clean clone (the extra bench's register read-back run added); release bars,5,43705,0.053,0.000,0.098,0,0,47.17,SIGNOFF PASS (30 groups with the record compared; release 30): figures equal to run 31's record
32-eco,d309f3f,make eco on run 32's base and make eco-signoff within make signoff; release bars,5,43705,0.061,0.000,0.098,,0,47.19,SIGNOFF PASS (31 groups with the record compared; release 31): figures equal to run 31b's record; 811 disturbed
32-compact,d309f3f,make compact-gds from an empty folder and make compact-signoff within make signoff; release bars,5,43705,0.391,0.000,0.090,0,0,66.29,SIGNOFF PASS (30 groups with the record compared; release 30): figures equal to run 31's record
32-grade80,d309f3f,make grade80-gds from an empty folder and make grade80-signoff within make signoff; release bars,5,43705,0.304,0.000,0.085,0,0,66.26,SIGNOFF PASS (30 groups with the record compared; release 30): figures equal to run 31's record
