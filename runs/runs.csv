run,commit,level,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth-1-lanes1,e59099f,rs_codec,synthesis,36161,582447,-0.58,-23.06,,,,LANES=1 for area only; 662052 um2 with scan flops; ideal clocks before repair
synth-1,e59099f,rs_codec,synthesis,45643,702840,-0.63,-49.56,,,,LANES=2; 786137 um2 with scan flops; ideal clocks before repair
synth-1,e59099f,edac_top,synthesis,62126,1227356,-1.51,-766.82,,,,own logic; 1462549 um2 with scan flops; rs_codec black box; ideal clocks before repair
place-1,080847a,rs_codec,place,46421,778604,-0.132,-1.457,0.049,,,scan flops swapped and stitched; 57.9% of rows placed
place-1,080847a,edac_top,place,93892,1730252,-1.653,-272.534,-0.296,,,partition as abstract; host streams and cross links in guides
groute-1,080847a,edac_top,global route,93892,1730252,-4.300,-1234.928,-0.296,311638,,no clock tree in this chain; overflow over 36% of the die
