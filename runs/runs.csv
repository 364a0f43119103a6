run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
c01,cdea3d1,8_place,-1.935,-27.382,0.142,,,624758,receive lanes with ideal clocks; core -0.395 before the tree
c02,cdea3d1,9_cts,-1.142,-20.206,0.071,,,,gate tap on the trunk; core insertion 4.433 and skew 2.194 at slow
c03,cdea3d1,9_cts,-0.517,-3.453,0.070,,,,gate branch from the root; core skew 0.723 at slow
c04,cdea3d1,10_grt,,,,,,,stopped in extra iteration 34 of 50; one tie cell on 1288 macro pins and scan_en unbuffered
c05,cdea3d1,9_cts,-0.419,-1.408,0.062,,,744461,tie cells split and scan_en buffered; core skew 0.654 at slow
c06,cdea3d1,10_grt,,,,2030,,,layer reductions 0.65/0.5/0.15; GRT-0116 after 50 extra iterations
c07,cdea3d1,10_grt,-0.882,-5.511,0.006,0,,750394,layer reductions 0.2/0.2/0.05/0.05; antennas 0 after 5 rounds; flow table tag compare
c08,cdea3d1,8_place,-1.707,-26.481,0.126,,,,lane nets held in scratch rebuild; receive spread 0.594 and transmit 0.648 at slow
c09,cdea3d1,11_route,,,,0,25301,750394,stopped in the third router iteration; Metal2 shorts dominate after layer reductions of 0.2
l01,ffc7202,8_place,0.045,0.000,0.100,,,,core clock after the pipelined RTL (31031 logic cells); rxclk -1.370 with ideal clocks
l02,ffc7202,9_cts,0.189,0.000,0.069,,,,slow setup and fast hold; core skew 0.749 at slow and 0.541 at fast
l03,ffc7202,10_grt,0.019,0.000,-0.017,0,,,receive spread 0.352 slow and 0.128 fast; transmit spread 0.818 slow and 0.708 fast
l04,ffc7202,11_route,-0.979,-16.790,0.072,0,0,,pipelined RTL; 0 router markers after 11 iterations on 12 threads; extracted parasitics
l05,ffc7202,12_eco,,,,,,,stopped: incremental detailed route failed with DRT-1010 on diagonal jogs at off-grid SRAM and pad pins
l06,f72298b,12_eco,-0.749,-2.610,0.067,0,0,,ECO repair then full reroute from kept global routes; 0 router markers
l07,17533c7,11_route,-0.957,-1.838,0.067,0,0,,placement of l06; SRAM clock buffers; layer reductions 0.45/0.35/0.15/0.15; 16 min on 12 threads
l08,70323da,12_eco,-0.512,-0.996,0.072,,0,,first incremental ECO round on the route of l06; repair on wire load models left SRAM address slew
l09,17533c7,12_eco1,0.281,0.000,0.065,,0,,ECO round 1 on the route of l07; 670 cells sized up; 1 antenna net; core skew 0.519 slow
l10,ac819dc,signoff,0.345,0.000,0.071,0,0,763640,clean clone; rows from l06 in pending failed as stale; one slew miss on a NAND3 without a larger size
l11,455a3f5,signoff,0.531,0.000,0.082,0,0,763610,ECO and later stages on l10's route; layout checks pass; a net name beginning with a digit stopped the netlist checks
l12,b1aee4d,signoff,0.531,0.000,0.082,0,0,763610,make signoff from a clean clone of 5e47e5e with the ECO script of b1aee4d; SIGNOFF OPEN (routing top_layer only); own checks pass
l13,f61f618,record,0.267,0.000,0.073,0,,763276,every stage rebuilt with the lanes placed by construction; sign-off bench to goals checks with --record; receive spread 0.120 slow
l14,a348f6b,signoff,0.267,0.000,0.073,0,0,763276,release 1.0: make signoff from a clean clone beside the locked limits; SIGNOFF PASS with 30 checks; every own check passes
l15,d21dd45,signoff,0.877,0.000,0.084,0,0,782043,release 1.1 development run: make signoff --record; stages to detailed route at 2f78d22; SIGNOFF FAIL on one clock pin slew at typ (154.36 ps); every own check passes
l16,f6d60c0,signoff,0.892,0.000,0.078,0,0,784784,release 1.1: make signoff --record from a clean clone beside the locked limits; SIGNOFF PASS with 29 checks (record written; not compared); worst typ clock pin slew 137.75 ps; every own check passes
l17,3a61604,signoff,0.892,0.000,0.087,0,0,784784,revision 2 development run: ECO on a copy of l16's final database; 22 nets rerouted and no cell changed; sign-off 30 passed with record failed for want of a --record row; every own check of revision 2 passes
l18,9b03cc0,eco-synth,,,,,,,first release 1.2 run: make signoff --record from a clean clone; 1.1 stages rebuilt with l16's DEF and netlist; stopped at make eco-synth (patched RTL file list read as one name)
l19,28d0184,signoff,0.892,0.000,0.087,0,0,784784,release 1.2: make signoff --record from a clean clone beside the locked limits; SIGNOFF PASS kultarr_fcm (29) and kultarr_fcm_eco1 (30; record written); every own check of both levels passes; ECO layout equals l17's
l20,1e2b1ba,signoff,0.568,0.000,0.094,0,0,787076,revision 3 development run: make signoff in the development checkout; SIGNOFF FAIL on clocks (spare_46_flop clock slew 171.36 ps at typ) and electrical (u_flow_frames B_ADDR[1] 0.3872 ns at fast) and record (no --record); own checks not run by make; clock report by hand: spare_0_flop the latest rxclk sink
l21,a26822e,synth,,,,,,,release 1.3 attempt from a clean clone; stopped by hand in synthesis when the spare margins were widened
l22,be30f8b,9_cts,,,,,,,release 1.3 attempt from a clean clone; clock tree stage stopped: no line brought spare_56_flop inside the core spread
l23,83cfdcd,9_cts,,,,,,,release 1.3 attempt from a clean clone; clock tree stage stopped: no line fitted spare_14_flop under the sclk median
l24,07faab7,9_cts,,,,,,,release 1.3 attempt from a clean clone; stopped by hand in the clock tree stage after l20's sign-off misses
l25,6422028,9_cts,,,,,,,clock tree stage from l20's placed database; stopped: the straight-box macro test left spare_2_flop no rxclk trunk
l26,6c8265d,9_cts,,,,,,,clock tree stage from l20's placed database; stopped: no line brought spare_18_flop into the first half of the core spread
l27,386c896,9_cts,,,,,,,clock tree stage from l20's placed database; stopped: no line brought spare_18_flop 80 ps inside the core spread
l28,f6c5948,9_cts,,,,,,,clock tree stage from l20's placed database; stopped: still no line for spare_18_flop
l29,e5202f9,9_cts,,,,,,,clock tree stage from l20's placed database; stopped: no trunk and no leaf for spare_18_flop; the 20 um halo of the clear-path test covered its channel
l30,fbaa8e8,9_cts,0.057,0.000,0.016,,,,clock tree stage from l20's placed database completed: 85 spares (39 on lines of their own) inside the spreads on estimates; worst spare leaf slew 0.080 ns typ; core spread 0.499 ns on estimates (0.462 in l20); stopped before global routing at the end of the session
l31,a52ac42,9_cts,,,,,,,pathfinder of the revision 3 flow on the unmended RTL; stopped by hand in the clock tree stage once the mended RTL was laid out in l32
l32,0a359d2,final,0.756,0.000,0.089,0,0,828246,mended RTL with the frame copies behind one clock gate; first ECO round stopped with ODB-0370 (repair_timing cloning onto a held scan input) and ran again at 7436f1e; sign-off at 7436f1e failed crossings (wr_pointer_q[2] unlisted) clocks (272.98 ps at term 18 typ) goals (die 1913 x 3098 um) and record; core skew 0.621 ns on the extraction
l33,b578f8a,9_cts,0.129,0.000,0.068,,,,one frame-copy clock gate per term (not committed); core 2.474 to 3.192 ns on placement estimates; stopped
l34,c052a54,final,0.728,0.000,0.086,0,0,825842,frame copies on the ungated clock with the frozen outline and placement density 0.65 (6cb95c0) and the spare trim of 7434c73; sign-off at 7434c73 29 passed and failed record only (no --record); clock report: core skew 0.371 ns and rxclk 0.339 ns without spares but spare_4_flop the latest rxclk sink (2.691 ns) and spare_66_flop level with the latest core sink
l35,caf2e81,final,0.620,0.000,0.088,0,0,825786,release run from a clean clone: stages to detailed routing from 7434c73 and ECO rounds from 0587b14 (stopped twice in the ECO rounds and restarted there); SIGNOFF PASS with 29 passed and every own check passed (power-report and power-report-bad after the scripts of 03a8556); core skew 0.375 ns and rxclk 0.340 ns; power 69.64 mW
l36,77a6fb6,11_route,-0.775,-1.850,0.051,,,,release run with the flows run's holding-register and MAX_LATENCY tests; stopped by hand in the first ECO round once the workload's exact MAX_LATENCY test (21d3609) was added; its detailed-route timing equals l37's
l37,21d3609,final,0.620,0.000,0.088,0,0,825786,release run 1.3.1: make signoff SIGNOFF_ARGS=--record in one pass from a clean clone with an empty build folder and HOME; SIGNOFF PASS with 29 passed and every own check passed; every recorded figure equals l35's but the bench's half-word count (93548 for 93353)
