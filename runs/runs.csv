run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-port-1,qbm_port,synthesis,3f86a53,,,,,,5388,45033,first synthesis; 7838 flops and 5688 enable muxes
synth-top-1,quillwort_bm,synthesis,d00c468,,,,,,31794,257430,partitions as black boxes; 39089 flops and 35449 enable muxes
place-port-1,qbm_port,global and detailed placement,672e05f,-12.0,-178.7,,,,6117,47373,SS with scan flops and derates and ideal clocks; 54.0% of a 203.58 x 56.16 um core
bench-1,quillwort_bm,RTL bench,e42ae81,,,,,,,,7 of 12 runs pass
bench-2,quillwort_bm,RTL bench,4df88ee,,,,,,,,11 of 12 runs pass; line_rate fails
bench-3,quillwort_bm,RTL bench,7568313,,,,,,,,12 of 12 runs pass; cells_per_cycle 0.9995; port_gbps 132.45
mutants-1,quillwort_bm,mutants,083bb8c,,,,,,,,24 of 30 and 12 of 20 control caught; 737 s
sta-top-1,quillwort_bm,synthesized netlist STA,b9a23d9,-1409,,,,,31794,257430,func at SS with ideal clocks and no wires; worst the reset gating of spill_valid and the grant-to-bank write path
banks-1,quillwort_bm,RTL bench,25b2171,,,,,,,,11 banks: line_rate passes with the fullest buffer at 13 beats against 12 at 12 banks; bank count kept at 12
bench-4,quillwort_bm,RTL bench,2c16a2f,,,,,,,,12 of 12 runs pass in 27 s; cells_per_cycle 0.9995; port_gbps 132.45; switch through drop checked
mutants-2,quillwort_bm,mutants,2c16a2f,,,,,,,,28 of 30 and 16 of 20 control caught; 648 s
