run,date,commit,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_tracks,drc_count,design_area_um2,note
001,2026-12-22,82991b3,sched_lane,synthesis,,,,,,115196,4664 cells
001,2026-12-22,82991b3,mac_chip,synthesis,,,,,,,22988 cells with lanes as black boxes
002,2026-12-22,9595dbf,mac_chip,global placement,-1.19,-10.95,-0.42,3500,,1769324,first floorplan; clk -0.29; tx_clk ideal
002,2026-12-22,56bef3c,mac_chip,global placement,-1.19,-11.18,-0.13,1260,,1769324,lane channel; clk -0.16; tx_clk ideal
002,2026-12-22,56bef3c,sched_lane,global placement,1.18,0.00,-0.44,,,404940,
004,2026-12-22,c32977b,sched_lane,sign-off,0.534,0.00,0.085,,0,167124,SIGNOFF PASS; 4.44 mW; IR 0.055 %
005,2026-12-22,2eb6f43,mac_chip,timing ECO,0.227,0.00,0.053,,0,,ECO timing of the routed chip; 24 cells added
005,2026-12-22,2eb6f43,mac_chip,sign-off,0.369,0.00,0.031,,4,,all checks passed up to the decks; 4 M4.d markers in the sign-off's merged layout
006,2026-12-22,874f96a,mac_chip,sign-off,0.369,0.00,0.031,,0,466631,SIGNOFF PASS; 30.66 mW; IR 0.134 %; 4 M4.d markers inside the lanes not counted
007,2026-12-23,f2f19fa,sched_lane,sign-off,0.534,0.00,0.085,,0,167124,SIGNOFF PASS from a clean checkout by make signoff; lane filled; 4.44 mW; IR 0.055 %
007,2026-12-23,f2f19fa,mac_chip,sign-off,0.369,0.00,0.031,,0,466631,SIGNOFF PASS from a clean checkout by make signoff; Metal2 37.66 %; 30.66 mW; IR 0.134 %
008,2026-12-23,490be48,sched_lane,sign-off,0.534,0.00,0.085,,0,167124,release 1.0: SIGNOFF PASS in make signoff and in signoff run --release; 4.44 mW; IR 0.055 %
008,2026-12-23,490be48,mac_chip,sign-off,0.369,0.00,0.031,,0,466631,release 1.0: SIGNOFF PASS in make signoff and in signoff run --release; Metal2 37.66 %; 30.66 mW; IR 0.134 %
009,2026-12-23,e775aec,mac_chip,capture timing of release 1.0,4.469,0.00,-0.498,,,,make capture-timing: removal misses at 13 reset pins in capture at the slow corner; release 1.0 is not changed
009,2026-12-23,d499092,mac_chip_rev2,ECO and sign-off to LVS,0.488,0.00,0.032,,,473381,revision 2 ECO: 741 cells added and 232 removed; 28 sign-off items passed with LVS clean and stopped in DRC; 30.51 mW; IR 0.135 %
010,2026-12-23,540abe1,sched_lane,sign-off,0.534,0.00,0.085,,0,167124,release 1.0's lane signed off again in make rev2-signoff: SIGNOFF PASS
010,2026-12-23,540abe1,mac_chip_rev2,sign-off and release,0.488,0.00,0.032,,0,473381,release 1.1: SIGNOFF PASS in make rev2-signoff and in signoff run --release (func/shift/capture); 741 added 232 removed; 30.51 mW; IR 0.134 %
011,2026-12-23,631107e,sched_lane,power baseline,0.534,0.00,0.085,,0,167124,whole sign-off: 29 passed; record failed (locked bench window); clock 1.253 mW of 4.394 mW
011,2026-12-23,631107e,mac_chip_rev2,power baseline,0.495,0.00,0.067,,,469601,power/ir/slack/clocks/electrical/placement/routing passed; 30.326 mW; pads 15.103 mW; clock 3.455 mW; IR 0.129 %
012,2026-12-24,42179e5,sched_lane,sign-off,0.463,0.00,0.090,,0,163581,lane clock tree from its sinks and memory enables: 28 passed; goals failed on a stale pending row; record open; clock 0.828 mW of 3.729 mW
013,2026-12-24,1a64c24,sched_lane,sign-off,0.463,0.00,0.090,,0,163581,whole sign-off: SIGNOFF OPEN; 29 passed; record open
013,2026-12-24,1a64c24,mac_chip_rev2,sign-off without drc,0.418,0.00,0.093,,,475390,both clock trees from their sinks: 27 passed; goals met; levels and record open; drc not run; 27.674 mW; clock 2.311 mW; flat skew 0.241 ns
013,2026-12-24,d95f6c1,sched_lane,record,0.463,0.00,0.090,,0,163581,--record whole run: SIGNOFF PASS; 29 passed; runs/signoff.csv renewed
013,2026-12-24,d95f6c1,mac_chip_rev2,record without drc,0.418,0.00,0.093,,,475389,--record run of every item but drc: 29 passed; levels and goals pass; runs/signoff.csv renewed
014,2026-12-24,5582bd9,sched_lane,release 1.2,0.463,0.00,0.090,,0,163581,clean checkout: SIGNOFF PASS in make signoff (30 checks) and in signoff run --release; clock 0.828 mW of 3.729 mW; IR 0.048 %
014,2026-12-24,5582bd9,mac_chip_rev2,release 1.2,0.418,0.00,0.093,,0,475389,clean checkout: SIGNOFF PASS in make signoff (31 checks; DRC 4926 s) and in signoff run --release; 27.674 mW; outside pads 12.549 mW; clock 2.311 mW; flat skew 0.241 ns; IR 0.116 %
015,2026-12-24,34b4750,sched_lane,whole run,0.463,0.00,0.090,,0,163581,working build before the chip's record run: SIGNOFF PASS; 30 passed; lane unchanged by the profile hold
015,2026-12-24,34b4750,mac_chip_rev2,record without drc,0.531,0.00,0.087,,,483915,--record run of every item but drc: 29 passed; levels and goals pass; clock 2.406 mW; outside pads 12.662 mW; runs/signoff.csv renewed
015,2026-12-24,34b4750,mac_chip_rev2,release attempt,0.531,0.00,0.087,,0,483915,clean checkout: SIGNOFF FAIL on record only (excepted_endpoints 346 against 350); 30 passed; own checks passed by hand
015,2026-12-24,3ac58e0,sched_lane,release 1.2,0.463,0.00,0.090,,0,163581,clean checkout: SIGNOFF PASS in make signoff (30 checks) and in signoff run --release; clock 0.828 mW of 3.729 mW; IR 0.048 %
015,2026-12-24,3ac58e0,mac_chip_rev2,release 1.2,0.531,0.00,0.087,,0,483915,clean checkout: SIGNOFF PASS in make signoff (31 checks; DRC 4874 s) and in signoff run --release; 27.783 mW; outside pads 12.662 mW; clock 2.406 mW; flat skew 0.284 ns; IR 0.125 %
016,2026-12-25,9826f1f,sched_lane,release 1.3 sign-off,0.463,0.00,0.090,,0,163581,clean checkout: SIGNOFF PASS in make signoff (30 checks; DRC 1498 s); lane RTL unchanged and figures equal to run 015
016,2026-12-25,9826f1f,mac_chip_rev2,record without drc,0.411,0.00,0.083,,,500569,working build: --record run of every item but drc: 29 passed; goals pass; 27.627 mW; outside pads 12.510 mW; clock 2.243 mW; IR 0.111 %
016,2026-12-25,9826f1f,mac_chip_rev2,release 1.3 sign-off,0.411,0.00,0.083,,0,500569,clean checkout: SIGNOFF PASS in make signoff (31 checks; DRC 10577 s); 27.627 mW; outside pads 12.510 mW; clock 2.243 mW; flat skew 0.253 ns; IR 0.111 %; release runs not made
