run,date,commit,stage,lags,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
001,2026-12-22,9c095bb,trial clock tree,64,47014,8738,-9.4,-9.4,not run,not routed,not routed,placed WNS +4.4 ps at SS PLAYBACK (ideal clocks); trial tree insertion 274.2 ps (clk_a) and 279.3 ps (clk_b); skew 65.7 ps
002,2026-12-22,0dba446,sign-off (all checks),64,46989,8435,41.7,0.0,11.4,0,0 router / 131 deck,SIGNOFF FAIL: bench gatesim coverage mutants crossings drc electrical record; IR 2.38%; power 91.5 mW
003,2026-12-23,e0f9a32,RTL bench,64,,,,,,,,bench 12 of 12 in Verilator (6 of 12 before the rework); switch and reset simulations pass on RTL
004,2026-12-23,e0f9a32,sign-off (all checks),64,47294,8471,96.7,0.0,16.1,0,0,every check passed but for stale pending rows; IR 2.95%; power 91.6 mW; coverage 100/99.1; mutants 90/90
005,2026-12-23,9438e11,sign-off (all checks),64,47294,8471,96.7,0.0,16.1,0,0,SIGNOFF PASS on the layout of run 004 with the pending list empty
006,2026-12-23,e3c58a2,sign-off (all checks),64,47294,8517,62.4,0.0,17.9,0,0,SIGNOFF FAIL on the SLVT fault's build only (dont_touch spares); pin plan; IR 0.91%; 110 spares; ECO added 131 hold buffers
007,2026-12-23,963a48c,make signoff from a clean clone,64,47294,8517,62.4,0.0,17.9,0,0,SIGNOFF PASS (30 checks); own scripts pass; final DEF equal to run 006; IR 0.91% / 0.87%; 8 of 8 faults caught
008,2026-12-23,963a48c,release run (signoff --release),64,47294,8517,62.4,0.0,17.9,0,0,SIGNOFF PASS (31 checks) with lock and rebuilt views; release 1.0
009,2026-12-23,96b54ed,revision 2 metal ECO and sign-off (working build),64,47291,8517,62.4,0.0,17.9,0,0,SIGNOFF PASS corr_slice-rev2 (31 checks); 5 spares; 15 nets on M1-M5; frozen 15/15; not a clean clone
010,2026-12-23,072297e,make signoff from a clean clone; whole sign-off again at dc4e170,64,47294,8517,62.4,0.0,17.9,0,0,SIGNOFF FAIL at 072297e on faults only (switch_overlap_delays could not run on the clean build; 30 passed); after the entry's mend SIGNOFF PASS (31 checks; 11 of 11 faults); own scripts pass; final DEF and views equal to run 009's working build (GDS header dates aside)
011,2026-12-23,dc4e170,make rev2_signoff in the clone of run 010,64,47291,8517,62.4,0.0,17.9,0,0,SIGNOFF PASS corr_slice-rev2 (32 checks); frozen 15/15; 5 spares; 15 nets on M1-M5; ECO DEF equal to run 009's; own checks on the ECO pass
012,2026-12-23,dc4e170,release run of revision 2 (signoff --release) in the clone of run 010,64,47291,8517,62.4,0.0,17.9,0,0,SIGNOFF PASS corr_slice-rev2 with the release bars (32 checks); release 1.1
013,2026-12-23,6d23c78,make signoff as one command from a clean clone,64,47294,8517,62.4,0.0,17.9,0,0,SIGNOFF PASS (31 checks; 11 of 11 faults); own scripts pass; 74 min; final DEF and views equal to run 010's (GDS header dates aside); mutants: same five survivors
014,2026-12-24,6913a22,make signoff then make rev2_signoff then the revision 2 release run in one clean clone,64,47294,8517,62.4,0.0,17.9,0,0,SIGNOFF PASS corr_slice (31 checks; own scripts pass; 91 min); SIGNOFF PASS corr_slice-rev2 (32; frozen 15/15; goals 11/11; 46 min); release run SIGNOFF PASS (32; 19 min); mutants 28/30 and 19/20; views equal to runs 010/011 (GDS header dates aside)
015,2026-12-24,83c1779,timing correlation on release 1.0's final layout of run 014,64,47294,8517,55.5,0.0,17.4,0,0,path script PLAYBACK SS 45.8 ps as released and 55.5 ps with gate inputs timed one by one (sign-off 62.4); 62.3 ps on sign-off's parasitics; the 7.0 ps left is the router's extraction
016,2026-12-24,8ff2ff3,1.2 GHz grade trial: placement and global route at 833 ps before any RTL change,64,49041,8917,-28.1,-56.9,not run,0,not routed,placement at SS with the timing hook: 4 failing endpoints all bank write data into the macro (-44.3 ps and 5 without the hook); global route after repair +4.1 ps; SLVT 8.4%
017,2026-12-24,80a4291,1.2 GHz grade routed with the bank high-half split and signed off,64,51254,8889,28.4,0.0,16.7,0,0,SIGNOFF OPEN corr_slice_fast (26 passed; bench commits run at 0.832 ns and coverage mutants gatesim in signoff/pending); PLAYBACK SS +35.3 ps; IR 1.02%; power 109.4 mW; LEF equal to release 1.0's; first attempt void (build rebuilt under it)
018,2026-12-24,05d2a36,make signoff over release 1.0 revision 2 and the grade in one clean clone,64,51254,8889,28.4,0.0,16.7,0,0,SIGNOFF PASS corr_slice (31) and corr_slice-rev2 (32) with run 014's DEFs; SIGNOFF OPEN corr_slice_fast (27 passed; record 18/18); grade's netlist reset sweep failed on the start-state table mended afterwards in f65d601; 177.6 min
019,2026-12-24,b088a74,make signoff over release 1.0 revision 2 and the grade in one clean clone then the grade release run,64,51254,8889,28.4,0.0,16.7,0,0,SIGNOFF PASS corr_slice (31) and corr_slice-rev2 (32) with run 014 DEFs; SIGNOFF OPEN corr_slice_fast (28 passed; open bench coverage mutants gatesim); every own script passes; 169 min exit 0; --release SIGNOFF FAIL (same four checks; 19 min)
020,2026-12-24,25f8077,the locked bench's commits run on the grade's RTL at 13 clk_a periods with a probe of the commit handshake,64,not run,not run,not run,not run,not run,not run,not run,fails from 0.854 ns down and passes from 0.864 ns up (0.856 to 0.862 by clk_cfg phase); at 0.832 ns the later commit reaches the core 24.1 ns after the one-dump integration ends; 7 register accesses of 90 ns between the commits; BUSY 0 at the first poll; revision 2's RTL gives the same table
021,2026-12-24,ed3de9b,the commits run with its lead derived from the clk_a period; probe at 16 and 41 periods; planted late-take fault; leads of the other runs,64,not run,not run,not run,not run,not run,not run,not run,passes at each of 41 periods from 0.800 to 1.000 ns with the later commit 28.3 ns or more inside the one-dump integration; planted late-take fault failed at 0.800 0.832 1.000 ns; core_reset regs resets keep 224 540 15 ns at 0.800 ns; function checks pass on all three levels (grade at 0.832 ns: coverage 100% / 99.1% and mutants 93.3% / 95%)
022,2026-12-24,ed3de9b,release 2.0: make signoff over release 1.0 revision 2 and the grade in one clean clone then the grade release run,64,51254,8889,28.4,0.0,16.7,0,0,SIGNOFF PASS corr_slice (31) corr_slice-rev2 (32) corr_slice_fast (32) with run 014 and 017 DEFs (same sha256); grade bench 12 of 12 at 0.832 ns; coverage 100% / 99.1%; mutants 93.3% / 95%; every own script passes; 177.5 min exit 0; --release SIGNOFF PASS (20.4 min exit 0)
023,2026-12-24,1d8e1de,power check alone on revision 2's routed layout and its breakdown by group before the low-power part,64,not run,not run,not run,not run,not run,not run,not run,91.57 mW at TT on test=workload seed 1 (leakage 0.941 mW); macro rclk and wclk 36.6 mW; specification adder 21.0 mW; clock network 5.37 mW; flop clock pins 10.93 mW; logic 11.87 mW; groups add up to 0.0000 mW
024,2026-12-24,69a6093,low-power part: change set and three clock tree variants; layout 3 (f211c4b) with own checks and sign-off,64,38921,7973,45.9,0.0,14.6,0,0,SIGNOFF PASS corr_slice_lp (32) after a first run whose lockstep fault was prebuilt; power 57.10 mW at TT (goal 68.0) and 51.54 mW at SS; leakage 0.949 mW at TT (goal 0.97) and 1.249 mW at SS; skew 48.2 ps and insertion 263.4 ps at SS (layout 1: 87.4 and 298.0 ps); lockstep 0 mismatches over 200449 cycles; coverage 100% / 99.1%; mutants 100% / 95%
025,2026-12-25,79ce6c5,low-power part: make lp_signoff from a clean clone then its release run,64,38921,7973,45.9,0.0,14.6,0,0,SIGNOFF PASS corr_slice_lp (32) with run 024's DEF netlist and GDS (same sha256); release 1.0 DEF 9ec3f0bc; every own check and the lockstep pair pass; 55.7 min; --release SIGNOFF PASS (18.4 min exit 0)
026,2026-12-25,508c4d8,power breakdown at SS of release 1.0 and the low-power part (script only on existing SS power reports),64,not run,not run,not run,not run,not run,not run,not run,at SS release 1.0 85.27 mW and the part 51.54 mW; macro rclk+wclk 36.6 to 5.7 mW; flop clock pins 8.69 to 6.60 mW; clock network 4.48 to 4.82 mW; logic 9.67 to 8.61 mW; leakage 1.193 to 1.249 mW (clock tree SLVT buffers and ICGx2 +0.097 mW)
027,2026-12-25,68810d8,lockstep fault probe: 21 more gate faults planted by hand in scratch copies of the part's RTL,64,not run,not run,not run,not run,not run,not run,not run,14 faults that change function all fail within 20000 cycles a mode; 7 pass at full length with 3 seeds (2 gates left open and power only; 4 unobservable by construction; 1 scan only); lag_data X-equal only before the first word; run end not drained
028,2026-12-25,508c4d8,make signoff over release 1.0 / revision 2 / the grade / the low-power part from a clean clone then the part's release run,64,38921,7973,45.9,0.0,14.6,0,0,SIGNOFF PASS on all four (31/32/32/32) with every released DEF netlist and GDS rebuilt byte for byte and the part's equal to runs 024 and 025; every own script passes; 234.9 min exit 0; --release SIGNOFF PASS (18.4 min exit 0)
029,2026-12-25,a8b91dd,revision 2 with the port mends laid out from its patched copy then views own checks and sign-off with --record,64,46993,8776,44.2,0.0,17.3,0,0,SIGNOFF PASS (31); starting utilization 54.4%; skew 44.1 ps; 91.48 mW at TT; sweep fails 689 of 3238 RTL cases before the mends and passes after (RTL and netlist); port runs fail before and pass after
029,2026-12-25,a8b91dd,the 1.2 GHz grade with the port mends laid out from its patched copy then views own checks and sign-off with --record,64,49627,9021,30.5,0.0,17.0,0,0,SIGNOFF PASS (31); starting utilization 55.9% (pending); skew 38.2 ps; 109.52 mW at TT; latency 57 cycles; BUSY falls 55.3 to 65.3 ns after the boundary over 16 periods
029,2026-12-25,a8b91dd,the low-power part with the port mends laid out from its patched copy then views own checks and sign-off with --record,64,38886,8042,14.0,0.0,15.6,0,0,SIGNOFF PASS (31); starting utilization 49.9% (pending); skew 63.6 ps; 57.25 mW and 0.955 mW leakage at TT (goals 68.0 and 0.97); lockstep 0 mismatches
030,2026-12-25,3e9146a,make signoff over revision 2 / the grade / the low-power part (on release 1.0's rebuilt layout) from a clean clone (cells and area of revision 2; slacks the worst of the three),64,46993,8776,14.0,0.0,15.6,0,0,SIGNOFF PASS on all three (32 each) with DEFs netlists and GDS byte for byte run 029's; every own script passes (starting utilization of the grade and the part open as pending); 24 of 24 sweep runs; 106.3 min exit 0
