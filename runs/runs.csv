run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
stub01,2026-12-21,fb6dedc,placement checks,51.0,0.0,18.9,n/a,n/a,713,4279
p01,2026-12-21,e97f035,placement checks,46.3,0.0,17.8,n/a,n/a,5166,31705
p02,2026-12-21,e97f035,placement checks,46.0,0.0,18.2,n/a,n/a,4417,26044
p03,2026-12-21,aed61d4,placement checks,23.4,0.0,19.3,n/a,n/a,4368,25814
p03-cts,2026-12-21,aed61d4,clock tree trial,-5.1,-28.3,-18.6,n/a,n/a,n/a,n/a
top_gr1,2026-12-21,0a3f3aa,top global route (first abstract),-280.1,-2360.6,-13.8,162,n/a,3313,19501
top_gr2,2026-12-21,8ad0a1a,top global route (partition views),-412.2,-4340.5,-13.9,363,n/a,3403,19481
pr1,2026-12-21,fda21f5,clock tree (memory pins on one branch net),-131.0,-7917.0,10.0,n/a,n/a,n/a,n/a
pr2,2026-12-21,fda21f5,detailed route (pins on M5 straps),13.3,0.0,n/a,7,14,n/a,n/a
pr3,2026-12-21,fda21f5,final routed partition (extracted),29.7,0.0,8.5,0,0,4659,28902
p10,2026-12-21,159b6e9,final routed partition (memory tracks and pins fixed),35.7,0.0,7.3,3,0,4647,28771
p10-s2,2026-12-21,159b6e9,final routed partition (placement seed 2),17.0,0.0,6.1,6,0,4606,28568
p10-s3,2026-12-21,159b6e9,final routed partition (placement seed 3),16.9,0.0,8.5,2,0,4636,28622
p10-d45,2026-12-21,159b6e9,final routed partition (density 0.45),24.9,0.0,1.6,3,0,4645,28879
p10-g62,2026-12-21,159b6e9,final routed partition (element guides at density 0.62),25.1,0.0,9.2,5,0,4672,29020
p10-g45,2026-12-21,159b6e9,final routed partition (element guides at density 0.45),16.6,0.0,7.8,11,0,4657,29044
p10-g45-s2,2026-12-21,159b6e9,final routed partition (element guides at density 0.45; seed 2),21.5,0.0,8.2,2,0,4746,29847
top_be1,2026-12-21,0809bfc,top routed (partial sign-off),-402.0,-32280,6.3,4156,0,4020,27423
top_be2,2026-12-21,0809bfc,top routed port buffers slew 50 (partial sign-off),-483.9,-38310,9.8,3704,0,n/a,n/a
top_be3,2026-12-21,7b1e5af,top routed rebuilt partition slew 55 clock trim (partial sign-off),-207.2,-13300,9.4,3530,0,3981,27266
ir1,2026-12-21,abe7af4,final routed partition (committed grid; crossing feeds: VDD 3.32% VSS 1.15%),35.7,0.0,7.3,3,0,4647,28771
ir2,2026-12-21,0507d3d,final routed partition (dense grid; crossing feeds: VDD 0.27% VSS 0.34%),5.7,0.0,3.4,23,0,4640,28884
top_eco1,2026-12-21,6b5c008,top routed ECO hold cells off port paths (partial sign-off),-94.6,-3516,9.4,n/a,0,n/a,n/a
ir3,2026-12-21,745fced,final routed partition (one crossing pattern for all eight; VDD 0.24% VSS 0.27%),5.7,0.0,3.4,3,0,4640,28884
top_be4,2026-12-21,745fced,top routed with scan and M6-M7 clock trunk (unguarded shift hold pass),-100.6,-4520,9.6,n/a,0,n/a,n/a
top_be5,2026-12-21,8c0c496,top routed with spread stream ports and port hold on global routes,-25.4,-792.5,-14.5,2776,0,n/a,n/a
top_be6,2026-12-21,3ce0f28,top routed with scan segments after the partition chains,-2.0,-2.0,-14.5,1962,0,n/a,n/a
top_be7,2026-12-21,5dd17e7,top trial with the spine snapped down to 11.88 um (not kept),-74.7,-1062.8,-21.5,12495,0,n/a,n/a
pso5,2026-12-21,5a436ac,final routed partition with one-row memory vias of 72 nm M4 (sign-off 5 PASS),41.0,0.0,6.8,40,0,4647,28897
top_be8,2026-12-21,df24320,top_port3: input port registers on a branch of their own (trial; leaf nets unextracted),-3.0,-3.0,2.8,5035,0,n/a,n/a
top_be9,2026-12-21,993693c,top_port6: branch length solved on global routes (top sign-off 3 stopped),-0.7,-1.3,-6.2,4921,0,n/a,n/a
top_be10,2026-12-21,87833f0,top_port7: trim and ECO on OpenRCX parasitics (top sign-off 4: setup -23.6 at SS; hold met),-23.6,-108.2,4.6,4921,0,320667,33465
top_be11,2026-12-21,bada5da,top_rs: gated chain inputs; read pointer copies and one-level h_tready select (RTL not kept),5.5,0.0,-16.0,3479,0,n/a,n/a
top_be12,2026-12-22,bada5da,top_rs2: registered h output stage (RTL not kept; stopped in detailed route; global-route figures),-81.5,-3636.1,n/a,6976,n/a,n/a,n/a
top_be13,2026-12-22,bada5da,top_rs3: registered h output stage on the port clock branch (not kept; stopped in the ECO; routed figures),-60.5,-2580.5,-17.8,512,0,n/a,n/a
top_be14,2026-12-22,bada5da,top_rs4: eight read pointer copies (not kept; stopped after the tree),n/a,n/a,n/a,n/a,n/a,n/a,n/a
top_be15,2026-12-22,bada5da,top_rs6: registered h output stage with AND and XOR select (not kept; stopped in the ECO; routed figures),-33.6,-1579.1,-19.3,4051,0,n/a,n/a
top_be16,2026-12-22,71057c0,top_head: gated chain inputs; ECO hold trim and hold first at FF (top sign-off 5: setup -60.0 at SS on 3 ends; hold met),-60.0,-66.8,5.6,2384,0,320667,36281
pso6,2026-12-22,d3e30c5,layout of pso5 signed off again after the top RTL change (sign-off 6 PASS; top levels item passes alone),41.0,0.0,6.8,40,0,4647,28897
top_be17,2026-12-22,04dbf14,top_h: h ports in one span of the west edge (not kept; detailed route left 23590 violations; figures after the tree on global routes),-99.8,-3222.1,-56.9,4080,23590,n/a,n/a
top_be18,2026-12-22,04dbf14,top_hb: run 17 with the read pointer on the port clock branch (not kept; global route after the tree stopped on congestion; figures after the tree on placement estimates),2.1,0.0,10.0,n/a,n/a,n/a,n/a
top_be19,2026-12-22,f45985e,top_sp: spine of exactly 12.0 um (not kept; ECO closed after its unbounded hold step was fixed; flow's final figures),-113.7,-8275.0,-7.2,7256,0,n/a,n/a
top_be20,2026-12-22,fdb69b7,top_v16: run 16 rebuilt from the route with a padding stop in every step (not kept; flow's final figures),-66.1,-1385.5,-0.3,2388,0,n/a,n/a
top_be21,2026-12-22,433d04d,top_v16b: run 16 rebuilt from the route with the stop in the ECO's unbounded step only (layout identical to run 16; flow's final figures),-59.7,-1573.7,-6.3,2384,0,n/a,n/a
top_be22,2026-12-22,433d04d,top_r30: h ports together on a 40 um west strip with the read pointer stage (not kept; flow's final figures on OpenRCX),-76.6,n/a,n/a,2308,0,n/a,n/a
top_be23,2026-12-22,b210e5e,top_r40: registered h output stage on a 40 um west strip (flow's final figures on OpenRCX),4.0,0.0,6.2,1267,0,n/a,n/a
pso7,2026-12-22,6680e8b,final routed partition rebuilt on a new machine and fed at the 40 um strip's crossings (sign-off 7 PASS; VDD 0.24% VSS 0.29%),41.0,0.0,6.8,40,0,4647,28897
top_be24,2026-12-22,56d30e4,top_r40b: run 23 rebuilt from synthesis with the input port buffers restored in the ECO (top sign-off 7: setup +3.3 at SS; hold met; SIGNOFF OPEN on the lvs wells tool row),3.3,0.0,6.3,1267,0,323960,35254
top_be25,2026-12-22,723c6be,top_pd1: partition clock delay set at the tree stage only (not kept; flow's final figures),-2.3,-7.5,9.3,n/a,0,n/a,n/a
top_be26,2026-12-22,0182b8e,top_pd2: partition clock delay completed in the ECO (top sign-off 8 FAIL on levels before the partition's own run; top sign-off 9: setup +5.6 at SS; hold met; flat timing met; SIGNOFF OPEN on the lvs wells tool row),5.6,0.0,3.3,1283,0,323960,34593
pso8,2026-12-22,0182b8e,final routed partition rebuilt on a new machine (sign-off 8 PASS; VDD 0.24% VSS 0.29%),41.0,0.0,6.8,40,0,4647,28897
top_be27,2026-12-22,ae4913c,top_sp2: spine of 11.88 um with the threshold voltage stage (not kept; flat hold -1.41 at FF in shift mode; OpenRCX figures of the stage),3.0,0.0,4.8,1067,0,n/a,n/a
top_be28,2026-12-22,0895f9f,top_sp3: ports timed against both means with the spine of 11.88 um (top sign-off 10: setup +2.7 at SS; hold met; SIGNOFF OPEN on the lvs wells tool row; flat timing met; check-vt failed on 2 SLVT hold buffers),2.7,0.0,7.5,1025,0,323681,35602
top_be29,2026-12-22,2168db6,top_sp4: ports timed against both means with the spine of 12.15 um (not kept; OpenRCX figures of the threshold voltage stage; flat timing met),4.8,0.0,5.6,1556,0,n/a,n/a
pso9,2026-12-22,0895f9f,partition after the views' latency table (sign-off 9 PASS; VDD 0.24% VSS 0.29%),41.0,0.0,6.8,40,0,4647,28897
top_be30,2026-12-22,a37cd57,top_vt1: run 28 with hold buffers kept off SLVT in the threshold voltage stage (top sign-off 11: setup +2.0 at SS; hold met; SIGNOFF OPEN on the lvs wells tool row; flat timing met; check-vt and check-top-floorplan pass),2.0,0.0,7.5,1025,0,323681,35602
rebuild1,2026-12-23,848f335,make -k signoff THREADS=8 from an empty build folder on a fresh clone (every DEF and netlist and view of both levels identical to pso9 and top_be30; partition sign-off PASS; top SIGNOFF OPEN on the lvs wells tool row; own checks pass),2.0,0.0,7.5,1025,0,323681,35602
top_be31,2026-12-23,3361752,top_rst1: top rebuilt from synthesis with the h outputs and register responses gated by the port-open flops (commit f13d8ff) and hold buffers kept off SLVT (top sign-off 12: setup +1.9 at SS; hold met; SIGNOFF OPEN on the lvs wells tool row; flat timing met; check-vt and check-top-floorplan pass),1.9,0.0,9.7,1540,0,323681,32641
pso10,2026-12-23,3361752,partition rebuilt from an empty build folder on a new machine (sign-off 10 PASS; every figure as sign-off 9),41.0,0.0,6.8,40,0,4647,28897
