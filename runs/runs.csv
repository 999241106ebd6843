run,id,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2,utilization_pct
place0,p0,6_bitslice,,,,,,,55.9
place1,p1,9_detail,0.38,0.00,,,,720319,57.5
route1,r1,gds,0.476,0.00,0.019,0,0,746816,58.6
route2,r2,gds,0.496,0.00,0.006,0,0,750880,58.8
route3,r3,gds,0.521,0.00,0.044,0,0,751446,58.8
route4,r4,gds,0.749,0.00,0.039,0,0,749240,58.7
route5,r5,11_global,0.63,0.00,-0.04,0,,748010,58.7
route6,r6,gds,0.693,0.00,0.026,0,0,748142,58.7
route7,r7,gds,0.532,0.00,0.025,0,0,748875,58.7
route8,r8,gds,0.829,0.00,0.002,0,0,747520,58.6
route9,r9,gds,0.573,0.00,0.110,0,0,775950,59.8
signoff1,s1,signoff,0.573,0.00,0.110,0,0,775950,59.8
em1,e1,power and ir on signoff1's layout,,,,,,775950,59.8
bench1,b1,bench coverage mutants,,,,,,,
quick1,q1,slack electrical clocks,0.498,0.00,0.132,,,774791,59.7
full1,f1,signoff,0.498,0.00,0.132,0,0,774791,59.7
release0,rel0,refused before the checks,,,,,,,
signoff2,s2,signoff,0.498,0.00,0.132,0,0,774791,59.7
release1,rel1,signoff,0.498,0.00,0.132,0,0,774791,59.7
holdgap1,hg1,slack on release1's layout,0.498,0.00,0.132,,,774791,59.7
chain1,ch1,slack electrical clocks,0.833,0.00,0.069,,0,749407,58.7
ties1,t1,signoff slack and electrical,0.728,0.00,0.154,,0,768879,59.5
ctsp1,ct1,gds,0.426,0.00,0.147,0,0,771775,59.6
merge1,m1,slack power,0.496,0.00,0.102,,,,
merge1c,m1c,slack power,0.398,0.00,0.101,,,,
merge2,m2,slack power,0.611,0.00,0.081,,,,
merge2c,m2c,slack power placement,0.689,0.00,0.107,,,740720,
area1,a1,slack power placement,0.282,0.00,0.119,,,742810,
area2,a2,slack power placement,0.416,0.00,0.118,,,742790,
tap1,tp1,slack power placement,0.196,0.00,0.111,,,747730,
tap2,tp2,slack power placement,0.581,0.00,0.111,,,742860,
place2,p2,slack power placement,0.452,0.00,0.113,,,745980,
merge3,m3,slack power placement,0.181,0.00,0.107,,,747160,
merge4,m4,slack power placement,0.788,0.00,0.118,,,741520,
signoff3,s3,signoff (open: cell area goal),0.788,0.00,0.118,0,0,741516,58.4
release2,rel2,signoff (release bars: cell area goal fails) and views,0.788,0.00,0.118,0,0,741516,58.4
place3,p3,9_detail (full flow of the release 1.2 RTL),0.10,0.00,,,,,57.5
eco1a,e1a,15_eco_timing (patch built for area),-1.887,,0.088,,0,,
eco1b,e1b,frozen placement slack clocks electrical power goals,0.751,0.00,0.090,,,758180,
eco1c,e1c,15_eco_timing (tap buffer),0.546,0.00,0.088,,0,,
eco1d,e1d,15_eco_timing (other nets dont_touch),0.546,0.00,0.088,,0,,
eco1e,e1e,15_eco_timing (spares after the patch and padded),0.561,0.00,0.087,,0,,
eco2,e2,signoff on the working tree (open: nets goal),0.624,0.00,0.088,0,0,758185,59.1
signoff4,s4,signoff (open: nets goal),0.624,0.00,0.088,0,0,758185,59.1
release3,rel3,signoff (release bars: nets goal fails) and views,0.624,0.00,0.088,0,0,758185,59.1
full3,f3,final (full flow of the release 1.2 RTL; flow extraction),0.745,,0.091,,,,
eco3s1,e3s1,study: incremental routing (six registers a clock leaf; slew 248 ps fails),0.458,0.00,0.111,,0,,
eco3s2,e3s2,study: incremental routing (XOR clock leaves late),0.480,0.00,0.111,,0,,
eco3s3,e3s3,study: incremental routing (three registers a clock leaf),0.458,0.00,0.111,,0,,
eco3a,e3a,17_route (no access point at spare outputs),,,,,,,
eco3b,e3b,18_timing (held nets; clock trunk slowed),0.528,0.00,0.111,0,0,,
eco3c,e3c,18_timing and sign-off slack and clocks (skew 0.540),0.536,0.00,0.111,0,0,,
eco3d,e3d,18_timing (stubs trimmed; late leaf 2.08 ns),0.538,0.00,0.111,0,0,,
eco3e,e3e,18_timing and sign-off slack and clocks (skew 0.451),0.536,0.00,0.111,0,0,,
eco3f,e3f,18_timing and sign-off proofs (read-back fixed),0.536,0.00,0.111,0,0,,
place4,p4,9_detail (full flow of the release 1.3 RTL),0.47,0.00,,,,,57.5
signoff5,s5,signoff (open: equiv multiplier points),0.590,0.00,0.118,0,0,758185,59.1
equiv6,q6,sign-off equiv only (1.6d; 125 multiplier registers undecided),,,,,,,
release4,rel4,signoff (release bars: equiv fails on the pending tool item) and views,0.590,0.00,0.118,0,0,758185,59.1
full4,f4,final (full flow of the release 1.3 RTL; flow extraction),0.453,0.00,0.082,44,0,743558,58.9
equiv7,q7,sign-off equiv and clocks on full4 (skew 0.209),,,,,,,
frozen1,fr1,sign-off frozen on full4 (503 pins moved by the pin placer),,,,,,,
full5,f5,final (full4 with the pin table),0.471,0.00,0.097,,,,
frozen2,fr2,sign-off frozen on full5 (pins kept),,,,,,,
lanes1,l1,10_cts (fit lanes kept through synthesis; the lanes stay flat),0.63,0.00,0.04,,,744105,58.5
spares0,sp0,final (full flow of the release 1.3 RTL without spare islands; flow extraction),0.453,0.00,0.082,47,0,743552,58.5
spares1,sp1,final (147 spare islands placed with the bit-slice stage; flow extraction),0.604,0.00,0.074,39,0,765381,59.4
place5a,p5a,final (place_density 0.62; sign-off slack and power 39.97 mW),0.568,0.00,0.103,0,0,743558,58.5
place5b,p5b,final (place_density 0.50; sign-off slack and power 40.37 mW),0.458,0.00,0.089,0,0,743293,58.5
clock1,c1,final (full flow of the release 1.3 RTL; sign-off slack and clocks; flow figures),0.453,0.00,0.082,0,0,743558,58.5
clock2,c2,final (SRAM branch from the tree root; sign-off slack and clocks; flow figures),0.657,0.00,0.081,0,0,742734,58.4
clock3,c3,final (branch with buf_16 repeaters; S1 lead 0.515 ns; flow figures),0.691,0.00,0.079,0,0,742795,58.4
clock4,c4,final (branch from the clk_core pin; S2 and S3 BIST +0.459 ns; flow figures),0.459,0.00,0.094,0,0,742888,58.4
clock5,c5,final (branch from the pin; S2 and S3 at 0.11 ns; flow figures),0.594,0.00,0.078,0,0,742518,58.4
clock6,c6,final (release 2.0 SRAM branch; sign-off slack and clocks; flow figures),0.695,0.00,0.099,0,0,744989,58.5
trial1,t1,signoff (spares and pins, SRAMs on taps; electrical goals record fail),0.835,0.00,0.100,,0,766105,59.4
layout1,ly1,final and sign-off slack electrical clocks power (cell area 27 um2 over its goal),0.822,0.00,0.109,,0,762592,59.3
layout2,ly2,final and sign-off slack electrical clocks power (SRAM class at the register margin on global routes),0.880,0.00,0.064,,0,761081,59.2
signoff6,s6,signoff (SIGNOFF PASS; record written),0.880,0.00,0.064,,0,761081,59.2
release5,rel5,signoff (release bars: SIGNOFF PASS) and views,0.880,0.00,0.064,,0,761081,59.2
holdgap2,hg2,hold gap per class on signoff6's layout (routed stage covers the classes over their margins),,,0.064,,,,
place6a,p6a,11_global (release 3.0 plan: channel C 80 um; overflow 1923),0.42,0.00,0.09,1923,,,59.0
place6b,p6b,11_global (channel C 120 um; overflow 1141),0.55,0.00,0.11,1141,,,59.0
place6c,p6c,10_cts (east strip 90 um; tree stage stopped on S3's lead),-0.60,,,,,,58.0
place6d,p6d,11_global (capture flops towards the channel mouths; overflow 1530),0.85,0.00,0.09,1530,,,59.0
place6e,p6e,11_global (soft blockages over the channels' closed ends; overflow 5),0.74,0.00,0.08,5,,,59.0
place6f,p6f,9_detail (routability-driven placement; same as place6d; stopped),-0.09,,,,,,59.0
holdgap3,hg3,hold gap per class on square1's layout (SRAM class 0.156 ns on the global routes against a 0.05 ns margin),,,0.086,,,,
square1,sq1,final and sign-off slack (release 2.0 hold margins and leads),0.665,0.00,0.086,5,0,764585,59.1
square2,sq2,final and sign-off slack clocks power (margins from holdgap3; power 41.10 mW over its goal; area on the global routes),0.813,0.00,0.081,5,0,767676,59.2
square3,sq3,final and sign-off slack clocks power (shared SRAM branch; power 40.88 mW; cell area 1169 um2 over its goal),0.722,0.00,0.094,5,0,766771,59.2
square4,sq4,final and sign-off slack clocks power (power recovery on the global routes at 0.75 ns; setup under its goal),0.394,0.00,0.091,5,0,764946,59.1
square5,sq5,13_hold (recovery at 0.90 ns on the global routes; nothing recovered; stopped),,,,5,,,59.2
square6,sq6,final and sign-off slack clocks power (power recovery on the routed layout at 0.55 ns),0.641,0.00,0.094,5,0,763514,59.3
signoff7,s7,signoff (SIGNOFF PASS; record written),0.641,0.00,0.094,5,0,763514,59.3
release6,rel6,signoff (release bars: SIGNOFF PASS) and views,0.641,0.00,0.094,5,0,763514,59.3
spread1,sd1,place-density on signoff7's bit-slice global and routed databases (even spread with padding 0.429 0.490 0.528 against 0.62),,,,,,,
threads1,th1,finish at THREADS=2 and 3 beside signoff8 at 4 (routed DEF and GDS equal to signoff7's at every count),,,,,,,
signoff8,s8,signoff again on 3e286c1 (SIGNOFF PASS; record rewritten unchanged; DEF and GDS equal to signoff7's),0.641,0.00,0.094,5,0,763514,59.3
ci1a,ci1a,CI on d51d6cb idle (function checks then flow; 1947 s),,,,,,,
ci1b,ci1b,CI on e68c5df idle (function checks beside the flow; 614 s),,,,,,,
ci1c,ci1c,CI on faf3330 idle (589 s),,,,,,,
mend1,m1,10_cts (stopped: the SRAM branch alone reached S2 0.06 ns after its aim),,,,,,,
mend2,m2,final (superseded before any check by the road table write enable change),,,,,,,
mend3,m3,final and sign-off slack electrical clocks size placement power on the routed DEF,0.628,0.00,0.101,,,771996,59.6
full1,f1,whole sign-off of mend3's DEF in the working checkout with release 3.0's bench (bench gatesim and record failed; every layout check passed),0.628,0.00,0.101,,0,771996,59.6
signoff9,s9,signoff (SIGNOFF PASS; record written; DEF and GDS equal to mend3's),0.628,0.00,0.101,,0,771996,59.6
signoff10,s10,signoff (SIGNOFF PASS; record compared 17 of 17; bench with scrub visit timing; DEF and GDS equal to signoff9's),0.628,0.00,0.101,,0,771996,59.6
bench2,b2,bench (scrub visit timing: nine runs pass on the RTL and all nine fail on the scrubber pace fault in cycle 532),,,,,,,
