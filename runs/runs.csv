run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,antenna,cells,area_um2,note
synth-1,2026-12-21,a7de272,synthesis,-3.68,-3470.2,,,,,115210,2037625,first full synthesis at 12 lanes; ideal clocks; 12 SRAMs (1032784 um2) aside; see synthesis.rst
synth-2,2026-12-21,e7f9b77,synthesis,-1.82,-1719.7,,,,,118712,2079984,after the first path fixes; ideal clocks; 12 SRAMs aside
cts-1,2026-12-21,ef0febc,cts,-2.133,-378.2,0.036,,,,138598,2612549,first clock trees on the placed database of 06:56; slow setup and fast hold; 12 SRAMs aside; see cts-1.rst
groute-1,2026-12-21,d69bf5d,groute,-1.899,-198.7,0.030,13,,,142336,2643248,global route on Metal1 to Metal5 with no adjustment after the planned ones overflowed by 20644 tracks; detailed route not started; see groute-1.rst
cts-2,2026-12-21,4f95f0e,cts,-2.065,-231.1,0.036,,,,138652,2617175,ten SRAM clock pins moved 0.12 to 0.29 ns ahead of their registers; 12 SRAMs aside; see cts-2.rst
groute-2,2026-12-21,4f95f0e,groute,-1.785,-154.2,0.066,9,,,145175,2664424,two repair rounds on the global routes each leave the west window channel over; rounds dropped in 94fb3a8; see groute-2.rst
droute-1,2026-12-21,94fb3a8,droute,-2.331,-139.3,-0.016,0,0,,138666,2617252,first detailed route in 130 s with no violation and no antenna; timed on the kit flow's extraction rules; see droute-1.rst
droute-2,2026-12-21,182e79d,droute,-1.978,-117.0,0.069,0,0,,141682,2639237,one round of setup and hold repair on the extracted wires and a second route; no violation and no antenna; see droute-2.rst
cts-3,2026-12-21,34494a0,cts,-2.151,-239.8,0.036,,,,138553,2613904,seven SRAMs fed 0.03 to 0.39 ns ahead from buffers of their own; register spread 0.100 ns; see cts-3.rst
groute-3,2026-12-21,34494a0,groute,-3.955,-227.0,-0.100,1,,,138565,2613969,global route of the cts-3 tree leaves one edge of the west window channel over so the detailed route is refused; see cts-3.rst
groute-4,2026-12-21,34494a0,groute,-1.285,-41.3,-0.116,141,,,151846,2939436,netlist of 07:47 at 72% of the core; west channels 141 tracks over at full capacity so the detailed route is refused; see groute-4.rst
place-5,2026-12-21,dc274ee,place,-0.634,-37.0,,,,,150380,3191348,10 lanes on the outline of a16a8bf with 150 um channels; bound unit's integral lanes the worst; see flow-5.rst
droute-5,2026-12-21,dc274ee,droute,-0.414,-28.0,0.053,0,0,,161695,3360054,same netlist routed with no violation; worst the bound unit's request loop; see flow-5.rst
place-6,2026-12-21,6743f0b,place,0.040,0.0,,,,,149314,3299234,request choice a cycle ahead and lane select registered; placement met at the slow corner; see flow-5.rst
cts-6,2026-12-21,6743f0b,cts,-0.165,-3.8,0.039,,,,,,SRAM read registers of window_bank_5 the worst; see flow-5.rst
groute-6,2026-12-21,6743f0b,groute,-0.594,-4.4,-0.077,0,,,,,no overflow and no antenna; hold repaired at the detailed route; see flow-5.rst
droute-6,2026-12-21,6743f0b,droute,-0.067,-0.36,0.058,0,0,,166273,3524277,routed with no violation and no antenna; window_bank_5 read registers 0.07 ns short; see flow-5.rst
signoff-1,2026-12-21,9868a53,signoff,-0.448,-23.65,,,,,,,whole sign-off on the layout of run 7 stopped after 65 min in the extra design rules; slack and electrical failed; see flow-7.rst
droute-7c,2026-12-21,a3ea042,droute,0.008,0.0,0.061,0,0,,,,all twelve SRAM clocks ahead from up to 500 um; nominal extraction; see flow-7.rst
droute-8,2026-12-21,c7bfb34,droute,-0.539,-12.34,0.049,0,0,,,,corners on the extraction scaled by 1.12 and 0.88; typical corner; slew and load margins; bound unit request paths short; see flow-7.rst
droute-11,2026-12-21,c7bfb34,droute,0.003,0.0,0.050,0,0,,166056,4549548,one repair round on the global routes; no slew or load violation; see flow-7.rst
signoff-2,2026-12-21,c7bfb34,signoff,-0.078,-0.10,,,,,,,sign-off of run 11 stopped in the design rules; current_bank_1 read registers short; 66 ports without buffer; see flow-8.rst
droute-12,2026-12-21,c7bfb34,droute,-0.080,-0.40,0.056,0,0,,167972,4582356,setup repair without pin swaps or rebuilt logic; routed netlist proved equal to the RTL; see flow-8.rst
droute-14,2026-12-21,6466f9e,droute,0.074,0.0,0.065,0,0,0,171477,4603768,SRAM read registers at their pins and a buffer on every port; see flow-8.rst
signoff-3,2026-12-21,6466f9e,signoff,0.179,0.0,0.050,,0,,171465,3570984,whole sign-off of run 14 in 2 h 11 min; 29 checks passed; record failed for want of runs/signoff.csv; see signoff-3.rst
place-15a,2026-12-21,1fa465f,placement,-1.652,-58.0,,,,,,,first synthesis draw of the pending-request interface; estimate missed by 2.55 ns; stopped after placement; see flow-9.rst
place-15b,2026-12-21,1fa465f,placement,-0.928,-32.6,,,,,,,"higher synthesis effort, one draw; estimate missed by 1.96 ns; not taken further; see flow-9.rst"
place-15,2026-12-21,642fb96,placement,0.117,0.0,,,,,150114,,best of eight synthesis draws; estimate missed by 1.64 ns; see flow-9.rst
groute-15,2026-12-21,642fb96,groute,0.297,0.0,0.047,0,,0,,,one repair round on the global routes
droute-15,2026-12-21,642fb96,droute,0.029,0.0,0.055,,0,0,167431,4554868,"no slew, load or fanout violation; same netlist at 1923282; see flow-9.rst"
signoff-4,2026-12-21,e961575,signoff,0.093,0.0,0.068,,0,0,167419,3522084,"whole sign-off of run 15 in 1 h 40 min; 29 checks passed; record failed on five figures missing from runs/signoff.csv; see signoff-4.rst"
signoff-5,2026-12-21,45a7184,signoff,0.093,0.0,0.068,,0,0,167419,3522084,"whole sign-off of run 15 in 1 h 37 min; SIGNOFF PASS, 30 checks passed; see signoff-5.rst"
place-base,2026-12-21,41d4542,placement,-1.669,-3.2,,,,,,,"RTL of 1923282 on the 62% outline, one draw each: draw 0 +0.329, draw 1 -1.669; see request-loop-1.rst"
place-r1,2026-12-21,e180656,placement,-2.954,-112.9,,,,,,,"local grant, eight draws: -2.954 to +0.477, five positive; see request-loop-1.rst"
place-r2,2026-12-21,8b7f4b0,placement,0.281,0.0,,,,,,,"a9a8d72 with the second placement repair, eight draws: +0.281 to +0.478, all positive; see request-loop-1.rst"
place-16,2026-12-21,8b7f4b0,placement,0.425,0.0,,,,,148716,,draw 0 of a9a8d72
groute-16,2026-12-21,8b7f4b0,groute,-0.623,-9.2,-0.073,0,,0,,,one repair round on the global routes
droute-16,2026-12-21,8b7f4b0,droute,0.027,0.0,0.065,,0,0,165469,4532061,"no slew, load or fanout violation; see flow-10.rst"
signoff-16,2026-12-21,8b7f4b0,signoff,-0.182,-0.874,,,,,,,"slack check of run 16 alone: 12 endpoints miss on long nets of the integral lanes; vias extracted at a tenth of their resistance; see flow-11.rst"
groute-17,2026-12-21,dc9affa,groute,-1.197,-25.7,0.052,42,,0,,,"LEF via resistance in every stage; overflow stopped the run; see flow-11.rst"
droute-18,2026-12-22,01c1bfc,droute,0.066,0.0,0.063,,0,0,169188,4559231,"run 16's routes with the LEF's vias in the extraction and two repair rounds; from a clean checkout; see flow-11.rst"
slack-18,2026-12-22,01c1bfc,signoff,0.247,0.0,0.080,,,,,,"sign-off's slack check alone on the layout of run 18"
signoff-6,2026-12-22,01c1bfc,signoff,0.247,0.0,0.080,,0,0,169176,3526448,"make signoff from a clean clone, whole sign-off with --record in 82 min; SIGNOFF PASS, 29 checks passed, every project check passed; see signoff-6.rst"
ci-9,2026-12-22,809a61c,ci,,,,,,,,,"clean-clone dry run of .ci/run with an empty HOME: 23 steps passed in 1175 s, in two lanes"
release-1.0,2026-12-22,01c1bfc,signoff,0.247,0.0,0.080,,0,0,169176,3526448,"release run (--release) on the build of signoff-6: SIGNOFF PASS, 30 checks passed, record compared on 18 items; see release-1.0.rst"
place-19a,2026-12-22,2793ef7,place,-0.809,-23.367,,,,,,,"LEF vias in every stage; each integral lane one placement cluster; lanes scattered; see flow-12.rst"
place-19b,2026-12-22,2793ef7,place,-0.504,-11.974,,,,,,,"each integral lane in a region along the top of the south band; current banks' read registers pushed out; see flow-12.rst"
droute-19,2026-12-22,2793ef7,droute,-0.145,-0.438,0.030,0,0,0,177416,,"lane regions 60 um below the band's top; core_rst_n to its synchronizer misses after three rounds; see flow-12.rst"
droute-20,2026-12-22,c828ec5,droute,0.072,0.0,0.042,0,0,0,171394,4580538,"reset synchronizers at their ports; placement with 0.25 ns for the tree's skew; 14.19 m of wire; see flow-12.rst"
groute-21,2026-12-22,c828ec5,groute,-0.353,-7.107,0.002,282,,0,,,"lane regions raised into the center column and east pocket; overflow stopped the run; see flow-12.rst"
droute-22,2026-12-22,c828ec5,droute,0.190,0.0,0.055,0,0,0,173162,4643187,"estimated capacitance scaled by corner; 0.40 ns for the tree's skew; see flow-12.rst"
groute-23,2026-12-22,c828ec5,groute,-0.191,-2.648,0.049,0,,0,,,"run 22 with 0.25 ns for the tree's skew; stopped; see flow-12.rst"
droute-24,2026-12-22,c828ec5,droute,0.252,0.0,0.055,0,0,0,170264,4586620,"layer resistance of the kit's extraction rules; 14.68 m of wire; see flow-12.rst"
groute-25,2026-12-22,c828ec5,groute,-1.520,-2.465,0.055,0,,0,,,"run 20 with the lane regions along the bottom of the band; stopped; see flow-12.rst"
droute-26,2026-12-22,509a631,droute,0.189,0.0,0.057,0,0,0,172738,4604305,"run 24 with the lane regions along the bottom of the band; first routed extraction 0.000 ns; 13.67 m of wire; see flow-12.rst"
droute-28,2026-12-22,7e20d8b,droute,0.189,0.0,0.057,0,0,0,172738,4604305,"clean clone of 7e20d8b, the flow of 2390cd3; every figure equal to run 27's; see release-1.1.rst"
signoff-7,2026-12-22,7e20d8b,signoff,0.223,0.0,0.079,,0,0,172726,3571521,"make signoff on run 28: whole sign-off in 94 min, SIGNOFF PASS, record passed against run 27's figures, ci: 10 passed; see release-1.1.rst"
ci-12,2026-12-22,7e20d8b,ci,,,,,,,,,"clean-clone dry run of .ci/run with an empty HOME: 18 passed, 0 failed in 1616 s"
release-1.1,2026-12-22,7e20d8b,signoff,0.223,0.0,0.079,,0,0,172726,3571521,"release run (--release) on the build of signoff-7: SIGNOFF PASS, 30 checks passed, record compared and passed; see release-1.1.rst"
eco-1,2026-12-22,b31fac8,eco,-1.243,-18.383,-0.001,,0,0,,,"ECO of the frame SAD patch, repair on routed wires only: first extraction -6.731 ns, adder not rebuilt; not kept; see eco-1.rst"
eco-2,2026-12-22,b31fac8,eco,0.314,0.0,0.220,,0,0,173871,4619466,"repair on estimated wires over every endpoint: 809 buffers in start nets, 1,402 cells added; not kept; see eco-1.rst"
eco-3,2026-12-22,b31fac8,eco,-1.803,-32.547,0.218,,0,0,,,"start nets kept at their extraction: no cone rebuilt; not kept; see eco-1.rst"
eco-4,2026-12-22,9ba55b6,eco,0.162,0.0,0.057,,0,0,173357,4614445,"start endpoints left out of the repair on estimates: 153 cones rebuilt, 888 cells added, no start cell moved; see eco-1.rst"
signoff-8,2026-12-22,daf8988,signoff,0.222,0.0,0.079,,0,0,173357,3581660,"record runs (--record --only) on the clean-clone build of release 1.2 (ECO eco-4 of 9ba55b6): power 263.14 mW, 13.71 m of wire; see release-1.2.rst"
release-1.2,2026-12-22,daf8988,signoff,0.222,0.0,0.079,,0,0,173357,3581660,"release run (--release) on the build of signoff-8: SIGNOFF PASS, 31 checks passed, record compared and passed, 55 min; see release-1.2.rst"
ci-13,2026-12-22,e3b0212,ci,,,,,,,,,"clean-clone dry run of .ci/run with an empty HOME: 27 steps passed (source lane 9 with the patched RTL's lint, cases, model tests and bench; layout lane 18) in 770 s"
ci-14,2026-12-22,7c20d51,ci,,,,,,,,,"clean-clone dry run of .ci/run with an empty HOME: 27 steps passed in 747 s"
signoff-9,2026-12-23,d091dae,signoff,0.222,0.0,0.079,,0,0,173357,3581660,"make signoff on the build of release-1.2: SIGNOFF PASS, 31 checks, record passed, ci: 11 passed, 53.5 min; see release-1.2.rst"
droute-29,2026-12-23,589205e,droute,0.170,0.0,0.054,0,0,0,172193,4587903,"the flow of release 1.2 on the merged RTL, made by CI; 11,843 hold buffers, 7,785 on scan paths; see flow-13.rst"
droute-30,2026-12-23,2b40377,droute,0.075,0.0,0.024,0,0,0,174140,4553282,"run 29 with the smaller tree drivers and area recovery on the routed wires; 14,050 hold buffers; see flow-13.rst"
droute-31,2026-12-23,2b40377,droute,0.061,0.0,0.034,0,0,0,161591,4463711,"run 30 with the hold margins given as uncertainty and no padding: 1,242 hold buffers, 574 on scan paths; sign-off slack, electrical and power passed, 249.2 mW; see flow-13.rst"
droute-32,2026-12-23,3bdd1a7,droute,0.118,0.0,0.036,0,0,0,164159,4504215,"run 31 with 0.61 ns of placement allowance for the tree: 3,328 hold buffers and 40,500 um2 more cells; not kept; see flow-14.rst"
droute-33,2026-12-23,3bdd1a7,droute,0.125,0.0,0.040,0,0,0,161259,4470045,"run 31 with the chains ordered by clock arrival after the tree: 1,071 hold buffers, 36 on scan paths; see flow-14.rst"
droute-34,2026-12-23,3bdd1a7,droute,0.163,0.0,0.042,0,0,0,168009,4548732,"run 33 with 229 groups of spare cells and six cfg_clk spare flops: 960 hold buffers, 169 on scan paths, cell area less spares 3,439,859 um2; see flow-14.rst"
droute-35,2026-12-23,0acdb23,droute,0.163,0.0,0.042,0,0,0,168009,4548732,"the flow of run 34 from a clean clone: the same layout; 255.52 mW on the workload, 2.89% below release 1.2; see flow-15.rst"
ci-15,2026-12-23,0acdb23,ci,,,,,,,,,"clean-clone dry run of .ci/run with an empty HOME: 19 passed, 1 failed (clock check: cfg_clk 0.315 ns after core_clk at the slow corner, limit 0.30) in 997 s; see flow-15.rst"
droute-36,2026-12-23,7fc108c,droute,0.105,0.0,0.052,0,0,0,170081,4574342,"run 35 with each layer's capacitance fitted to its first routed extraction: global route within 0.072 ns of routing, clock domains 0.124 ns apart, 258.01 mW; see flow-15.rst"
droute-37,2026-12-23,7fc108c,droute,0.105,0.0,0.052,0,0,0,170081,4574342,"run 36 with the clock wire estimates scaled to run 35's routed clock nets: the same layout, since clock wires are priced by layer; see flow-15.rst"
func-1,2026-12-23,5ae4b97,signoff,,,,,,,,,"sign-off design, bench, coverage and mutants (--only) on the gated RTL before its commit: every bench run passed, 585 cycles/MB, 26 of 30 and 19 of 20 mutants caught, the survivors of 589205e; see rtl-freeze.rst"
droute-38,2026-12-23,5ae4b97,droute,0.100,0.0,0.040,0,0,0,168266,4562517,"the flow of 7fc108c on the RTL with three new clock gates: 248.83 mW on the workload, 41.00 mW of clock, 1,256 hold buffers, 3,453,645 um2 of cells less spares; see flow-15.rst"
droute-39,2026-12-23,5ae4b97,droute,0.100,0.0,0.040,0,0,0,168266,4562517,"the flow of 5ae4b97 from a clean clone with an empty build folder: run 38's layout again, the build of release 1.3; see release-1.3.rst"
droute-40,2026-12-23,5ae4b97,droute,0.134,0.0,0.038,0,0,0,168283,4562487,"run 38 with two repair rounds at global route: global route -0.410 ns, first routed extraction +0.093 ns, not kept; see flow-15.rst"
signoff-10,2026-12-23,5ae4b97,signoff,0.158,0.0,0.067,,0,0,168266,3529734,"record run (--record --only) on the clean-clone build of release 1.3 (run 39): 8 checks passed, power 248.83 mW, 13.89 m of wire, 129,460 synthesized cells; see release-1.3.rst"
ci-16,2026-12-23,162b00a,ci,,,,,,,,,"clean-clone dry run of .ci/run with an empty HOME on the flow and RTL of release 1.3: 20 passed, 0 failed in 910 s"
signoff-11,2026-12-23,e79c3f6,signoff,0.158,0.0,0.067,,0,0,168266,3529734,"make signoff on the build of release 1.3 (run 39): SIGNOFF PASS, 30 checks, record passed, ci: 12 passed, 70.3 min; see release-1.3.rst"
ci-17,2026-12-23,effa0c4,ci,,,,,,,,,"clean-clone dry run of .ci/run with an empty HOME beside the release run: 20 passed, 0 failed in 1017 s"
release-1.3,2026-12-23,e79c3f6,signoff,0.158,0.0,0.067,,0,0,168266,3529734,"release run (--release) on the build of signoff-11: SIGNOFF PASS, 30 checks passed, record compared and passed, 55.0 min; see release-1.3.rst"
ci-18,2026-12-23,e53cdb7,ci,,,,,,,,,"clean-clone dry run of .ci/run with an empty HOME at the commit that records release 1.3: 20 passed, 0 failed in 704 s"
