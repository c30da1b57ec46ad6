stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
cts,uncommitted,,,,,,,,"cts-1: buffer distance 160 um, 3197 tree buffers in 32 levels, latency 4.20 to 4.69 ns; stopped"
cts,uncommitted,-0.060,-0.060,0.100,,,,,"cts-2: 7.8 ns, SRAM clocks on the nearest tree nets; read path of u_mvd48 through a buffer 280 um away, SRAM input slews to 1.47 ns"
cts,uncommitted,1.033,0.000,0.082,,,762547,35556,"cts-3: 7.8 ns, estimated wires, scan_en at 0"
cts,uncommitted,0.809,0.000,0.082,,,762547,35556,"cts-3: 7.5 ns, estimated wires, scan_en at 0"
route,uncommitted,,,,42,434,,,"route-1: 398 Metal5 spacing and 36 Metal4 shorts between VDD and VSS in the grid"
route,uncommitted,1.255,0.000,0.072,0,0,,,"route-2: 7.8 ns, extracted; grid offset 51.03 um, 2 um between u_mvd48 and u_mvd64"
route,uncommitted,1.061,0.000,0.072,0,0,,,"route-2: 7.5 ns, extracted"
route,uncommitted,1.248,0.000,0.083,8,0,766225,36051,"route-3: 7.8 ns, extracted; SRAM taps within 900 um"
route,uncommitted,0.948,0.000,0.083,8,0,766225,36051,"route-3: 7.5 ns, extracted"
signoff,uncommitted,1.009,0.000,0.073,,,,,"signoff-1: route-2, slack electrical clocks routing antenna only; all passed"
signoff,uncommitted,0.839,0.000,0.084,,0,766450,,"signoff-2: route-3, whole run; DRC and LVS passed, 8 checks could not read the netlist (scan-enable names)"
place,016e30e,0.070,0.000,-0.395,,,731213,33806,"freeze-place: 7.8 ns, ideal clocks, scan_en at one core period; 7.5 ns -0.230 / -0.603 on the u_mvd48 read path"
route,016e30e,1.593,0.000,0.064,58,0,,,"freeze-route: 7.8 ns, extracted; global route overflow 58 tracks, at most 2 on an edge; 7.5 ns +1.399"
signoff,016e30e,1.323,0.000,0.063,,0,770630,36319,"signoff-3: whole run; 28 passed, structure failed on 101 reserved inputs not listed"
signoff,uncommitted,,,,,,,,"signoff-2b: route-3 rebuilt with the scan-enable names fixed; stopped after structure found the 16 scan_out nets driven twice"
cts,uncommitted,0.499,0.000,0.039,,,,,"cts-4: 7.8 ns; the buffers left on the old scan_out nets are removed at stitching"
route,uncommitted,0.945,0.000,0.060,20,0,,,"route-4: 7.8 ns, extracted"
route,uncommitted,0.795,0.000,0.060,20,0,,,"route-4: 7.5 ns, extracted"
signoff,uncommitted,0.779,0.000,0.052,,0,766386,36086,"signoff-2c: route-4, whole run with extra DRC rules; only structure failed, on 101 unread reserved input bits"
cts,uncommitted,1.246,0.000,0.071,,,,,"cts-5: 7.8 ns, frozen RTL"
cts,uncommitted,1.019,0.000,0.071,,,,,"cts-5: 7.5 ns, frozen RTL"
route,uncommitted,1.593,0.000,0.064,48,0,770353,36268,"route-5: 7.8 ns, extracted; freeze-route rebuilt in the main build"
route,uncommitted,1.399,0.000,0.064,48,0,770353,36268,"route-5: 7.5 ns, extracted; freeze-route rebuilt in the main build"
signoff,7e49f4e,1.323,0.000,0.063,,0,770630,36319,"signoff-4: whole run, SIGNOFF PASS, 29 passed; extra DRC rules not run"
signoff,e6b68b8,1.323,0.000,0.063,,0,770630,36319,"signoff-5: make signoff on a clean checkout, SIGNOFF PASS, 30 passed with record; own checks pass"
signoff,26b53ca,1.323,0.000,0.063,,0,770630,36319,"signoff-6: route-5 in the main build, make signoff; SIGNOFF PASS, 30 passed with record; own floorplan, scan, reset and clock checks pass"
route,949dd06,1.003,0.000,0.078,5,0,,,"rebuild-1: direct bit RTL, 7.8 ns, extracted; outline grew to 2011.2 x 1512 um; clock check skew 0.409 ns"
signoff,949dd06,0.879,0.000,0.072,,0,774391,36948,"signoff-7: rebuild-1, whole run; record failed (figures moved), clock check failed"
route,uncommitted,0.925,0.000,0.017,11,0,,,"rebuild-2: tree skew bounded at 0.25 ns, grown outline, 7.8 ns, extracted"
signoff,uncommitted,0.582,0.000,0.036,,0,768803,36098,"signoff-8: rebuild-2, whole run with --record, SIGNOFF PASS, but on the grown outline"
route,uncommitted,1.362,0.000,0.063,,0,,,"rebuild-3: frozen outline restored, 7.8 ns, extracted; clock check skew 0.346 ns"
place,uncommitted,0.111,0.000,,,,,33974,"rebuild-4: frozen outline, 7.8 ns, ideal clocks"
place,uncommitted,-0.189,-0.509,,,,,33974,"rebuild-4: 7.5 ns, ideal clocks, u_mvd48 read path"
route,uncommitted,1.108,0.000,0.047,33,0,,,"rebuild-4: no buf_4 in the tree, 7.8 ns, extracted; clock check skew 0.227 ns"
route,uncommitted,0.808,0.000,0.047,33,0,,,"rebuild-4: 7.5 ns, extracted"
signoff,uncommitted,0.612,0.000,0.047,,0,778964,36605,"signoff-9: rebuild-4, whole run with --record, SIGNOFF PASS, 29 passed; own floorplan, scan, reset and clock checks pass"
eco,uncommitted,0.312,0.000,0.047,,0,778964,36605,"eco round 0: the base of rebuild-4 timed at 7.5 ns by sign-off's partial run; 4 endpoints under the aim of 0.69 ns"
eco,uncommitted,0.840,0.000,0.047,,0,778980,36605,"eco round 1: 4 cells resized, 0 added or moved; sign-off's partial run at 7.5 ns"
eco,uncommitted,0.840,0.000,0.047,,0,778980,36605,"eco round 2: nothing under the aim, no change"
signoff,uncommitted,0.840,0.000,0.047,,0,778980,36605,"signoff-premium-1: whole premium run; power and ir failed, the workload ran at 7.8 ns"
signoff,uncommitted,0.840,0.000,0.047,,0,778980,36605,"signoff-premium-2: whole premium run with --record, SIGNOFF PASS, 30 passed; own ECO, scan, reset and clock checks pass"
signoff,f5700f5,0.612,0.000,0.047,,0,778964,36605,"signoff-10: make signoff on a clean checkout, base SIGNOFF PASS 30 passed with record; own checks and views pass"
signoff,f5700f5,0.840,0.000,0.047,,0,778980,36605,"signoff-10: same run, premium SIGNOFF PASS 31 passed with record after two ECO rounds; own ECO, scan, reset, clock checks and views pass"
route,0804b80,1.108,0.000,0.047,33,0,778964,36605,"route-6: the base of f5700f5 built again, equal to rebuild-4; global route 33 tracks on 31 edges; flow extraction with the platform's script"
signoff,0804b80,0.612,0.000,0.047,,,,,"signoff-11: partial run (parasitics, slack) on route-6"
route,0804b80,0.611,0.000,0.047,,,,,"decomp: route-6 timed with the kit's cut resistance, the capacitance spread and the constraints read after extraction, one at a time; runs/correlation.rst"
groute,working tree,1.151,0.000,0.100,3,,,,"chan-1: band offset 20 um and a 20 um ring round the keep-out"
groute,working tree,1.227,0.000,0.100,6,,,,"chan-2: and a 20 um channel at the band's east end; seed 2 left 1 track"
groute,working tree,1.151,0.000,0.100,2,,,,"chan-3: east channel 45 um; seed 2 left 1 track"
groute,working tree,1.167,0.000,0.100,0,,,,"chan-4: and the derived routing adjustments; seeds 1 and 2 without overflow, detailed route clean"
place,d435a4f,0.955,0.000,,,,729726,33806,"rebuild-5: placed, ideal clocks, 7.8 ns (0.655 ns at 7.5 ns); 2557 tie cells and 915 scan-enable buffers included"
cts,d435a4f,1.289,0.000,0.097,,,,,"rebuild-5: after the tree and its repair, estimated wires, 7.8 ns (1.010 ns at 7.5 ns)"
route,d435a4f,1.364,0.000,0.077,0,0,776959,36043,"rebuild-5: routed, flow extraction with the kit's rules, 7.8 ns (1.214 ns at 7.5 ns); no global route overflow"
groute,d435a4f,1.110,0.000,0.100,0,,,33718,"seed-2: rebuild-5 with PLACE_SEED 2 on a clean clone; no global route overflow"
signoff,d435a4f,1.393,0.000,0.077,,0,776959,36043,"signoff-12: rebuild-5, whole run with --record, SIGNOFF PASS, 29 passed; own floorplan, scan, reset and clock checks pass"
eco,62d9096,1.242,0.000,0.077,,0,776959,36043,"eco round 0: the base of rebuild-5 timed at 7.5 ns by sign-off's partial run; 32 endpoints under the aim of 1.47 ns"
eco,62d9096,1.357,0.000,0.077,,0,777170,36047,"eco round 1: 17 resized, 4 added, 6 moved (10 of 36090 disturbed, 11.88 um at most); sign-off's partial run at 7.5 ns"
eco,62d9096,1.357,0.000,0.077,,0,777170,36047,"eco round 2: 5 endpoints under the aim, at the entropy buffer's clock-gate enables; no change"
signoff,146db9a,1.357,0.000,0.077,,0,777170,36047,"signoff-premium-3: whole premium run with --record, SIGNOFF PASS, 30 passed; own ECO, scan, reset and clock checks pass"
signoff,bf1097e,1.393,0.000,0.077,0,0,776959,36043,"signoff-13: make signoff on a clean checkout (57 min), base SIGNOFF PASS 30 passed with record; own checks and views pass"
signoff,bf1097e,1.357,0.000,0.077,0,0,777171,36047,"signoff-13: same run, premium SIGNOFF PASS 31 passed with record after two ECO rounds (10 of 36090 disturbed); own ECO, scan, reset, clock checks and views pass"
release,bf1097e,1.393,0.000,0.077,0,0,776959,36043,"release-1: signoff run --release of the base on the layout of signoff-13, SIGNOFF PASS 30 passed"
release,bf1097e,1.357,0.000,0.077,0,0,777171,36047,"release-2: signoff run --release of the premium revision on the layout of signoff-13, SIGNOFF PASS 31 passed"
signoff,bf1097e,1.393,0.000,0.077,,,,,"scan-en-1: partial sign-off (slack, sdc, constrained, exceptions, electrical) of the release 1.0 layout with scan_en free in the shift mode; worst scan_en path +3.986 ns setup slow, +0.249 ns hold fast; all passed"
groute,working tree,1.054,0.000,0.100,0,,,33858,"spares-1: first spare mix (194 clusters, 3880 cells) over 1117924, seed 1; placed +0.902 ns; taken to final, router clean"
groute,working tree,0.557,0.000,0.100,1,,,33859,"spares-2: spares-1 with seed 2; 1 track of overflow at the band's east end"
groute,working tree,1.654,0.000,0.100,7,,,33583,"spares-3: final spare mix and the revision pairs over 53e1a4e, seed 1, east channel 45 um; 7 tracks on 7 edges at the band's east end"
groute,working tree,1.063,0.000,0.100,1,,,,"spares-4: spares-3 with seed 2; 1 track"
groute,working tree,1.613,0.000,0.100,2,,,,"chan-5: spares-3 with the east channel at 55 um; seed 2 left 3 tracks at the keep-out's south-west corner"
groute,working tree,1.613,0.000,0.100,2,,,,"chan-6: and routability-driven placement at the default check; same placement as chan-5, seed 2 left 3 tracks"
groute,working tree,1.445,0.000,0.100,2,,,,"chan-7: routes looked at from a density overflow of 0.2; seed 2 without overflow (+1.619 ns)"
groute,working tree,1.549,0.000,0.100,2,,,,"chan-8: chan-7 with the east channel at 65 um; seed 2 left 1 track"
groute,working tree,0.933,0.000,0.100,7,,,,"chan-9: chan-7 at a placement density of 0.55"
groute,working tree,1.399,0.000,0.100,2,,,,"adj-1: chan-7 with the Metal2 adjustment at 0.30; seed 2 without overflow"
groute,working tree,1.660,0.000,0.100,4,,,,"adj-2: spares-3 with the Metal2 adjustment at 0.30; seed 2 without overflow"
groute,working tree,1.739,0.000,0.100,0,,,33775,"over-1: adj-1 and the soft blockage under the band's overhang; seed 2 without overflow (+0.977 ns)"
groute,working tree,1.194,0.000,0.100,3,,,33470,"over-2: over-1 with the east channel at 45 um; seed 2 left 1 track"
place,3215a5e,0.966,0.000,,,,729587,33775,"rebuild-6: release 1.1 base placed, ideal clocks, 7.8 ns (0.666 ns at 7.5 ns); 2588 tie cells and 822 scan-enable buffers included, 4032 spare cells apart"
cts,3215a5e,1.884,0.000,,,,,,"rebuild-6: after the tree and its repair, estimated wires, 7.8 ns (1.638 ns at 7.5 ns)"
route,3215a5e,1.857,0.000,0.083,0,0,833065,35921,"rebuild-6: routed, flow extraction, 7.8 ns (1.704 ns at 7.5 ns); no global route overflow; 4032 spares apart"
groute,3215a5e,0.977,0.000,0.100,0,,,33752,"seed-2: rebuild-6 with PLACE_SEED 2; no global route overflow"
groute,3215a5e,0.920,0.000,0.100,1,,,33935,"seed-3: rebuild-6 with PLACE_SEED 3; 1 track on 1 edge at the keep-out's south-west corner"
signoff,3215a5e,1.870,0.000,0.080,0,0,833065,35921,"signoff-14: rebuild-6, whole run without --record; 29 passed, record failed on the moved figures (power 19.33 mW, setup 1.870 ns)"
eco,b40cc03,1.706,0.000,0.080,,,,,"eco round 0 (release 1.1): the base at 7.5 ns by partial sign-off; 301 endpoints under the aim of 1.95 ns"
eco,b40cc03,1.706,0.000,0.080,,0,,,"eco round 1 (release 1.1): 38 resized, 1 added, 25 moved, 26 of 40012 disturbed, 15.24 um; worst is the u_mvd48 read, out of the rounds' reach"
eco,b40cc03,1.706,0.000,0.080,,0,,,"eco round 2 (release 1.1): no change"
signoff,b40cc03,1.870,0.000,0.080,0,0,833065,35921,"signoff-15: rebuild-6, whole run with --record, SIGNOFF PASS, 29 passed"
signoff,22a25d0,1.706,0.000,0.080,0,0,833330,35922,"signoff-premium-4: premium of release 1.1, whole run with --record, SIGNOFF PASS, 30 passed; power 20.11 mW"
bench,bd22d63,,,,,,,,"bench-r11: design and bench on the REVISION RTL, 12 runs pass; coverage 98.7% lines, 97.5% branches; mutants 28 of 30, 20 of 20 control; expected value 0x12 in a scratch copy fails 3 runs"
signoff,b8dbe85,1.870,0.000,0.080,0,0,833065,35921,"signoff-16: make signoff on a clean checkout (50 min), base SIGNOFF PASS 30 passed with record; floorplan, scan, reset, clock checks, views and scan_en report pass; layout equal to rebuild-6"
signoff,b8dbe85,1.706,0.000,0.080,0,0,833330,35922,"signoff-16: same run, premium SIGNOFF PASS 31 passed with record after two ECO rounds (26 of 40012 disturbed); ECO, scan, reset, clock checks, views and scan_en report pass"
release,b8dbe85,1.870,0.000,0.080,0,0,833065,35921,"release-3: signoff run --release of the base on the layout of signoff-16, SIGNOFF PASS 30 passed"
release,b8dbe85,1.706,0.000,0.080,0,0,833330,35922,"release-4: signoff run --release of the premium revision on the layout of signoff-16, SIGNOFF PASS 31 passed"
power,uncommitted,1.672,0.000,0.063,0,,,,"power-1: release 1.1 flow with the spare flops behind 64 spare clock gates of 4 clusters (trial build, 7 threads); workload power 16.97 mW, spare instances 0.13 mW"
power,uncommitted,1.008,0.000,0.056,0,,,,"power-2: power-1 and synthesis clock gating, 69 gates over 300 bits; 15.63 mW; worst setup is a gate enable from entropy_rsp_ready"
power,uncommitted,1.427,0.000,0.078,,,,,"power-3: power-2 and the capture-flop gate in the RTL; power, rtl, equiv and every gate-level run failed: the u_mvd64 clock tap lay behind the capture gate"
power,uncommitted,1.555,0.000,0.065,0,,,,"power-4: power-3 with SRAM clock taps only on ungated nets; 12.18 mW, spares 0.348 mW with the buffers that feed them alone; rtl, equiv, gatesim pass"
power,uncommitted,1.386,0.000,0.067,0,,840260,,"power-5: spare groups of 8 clusters, 40 gates; 12.22 mW, spares 0.382 mW"
power,uncommitted,1.245,0.000,0.048,0,,,,"power-6: spare groups of 16 clusters, 20 gates; 11.95 mW, spares 0.188 mW"
power,uncommitted,1.602,0.000,0.073,0,,,,"power-7: power-6 and gates on the ports' locate stages; 9.77 mW; bench, coverage and mutants as before"
power,uncommitted,1.498,0.000,0.063,0,,,,"power-8: power-7 and gates on the write-back words; 8.69 mW, spares 0.119 mW; own clock check fails at 0.343 ns skew"
cts,uncommitted,,,,,,,,"trim-1..4: skew trim after global route at 0.26/0.24/0.22/0.20 ns (7 threads): 15/35/108/263 delay buffers, own clock check 0.298/0.306/0.307/0.277 ns; 0.26 kept"
power,19686d5,1.491,0.000,0.071,0,0,,33400,"power-9: release 1.2 base with the skew trim (15 buffers); 8.73 mW, spares 0.119 mW; own clock check 0.298 ns slow, 0.129 ns fast; placed slack +0.880 / +0.580 ns"
groute,19686d5,,,,0,,,33599,"seed-2 (release 1.2): power-9 with PLACE_SEED 2; no global-route overflow; 150 trim buffers"
eco,8c95440,1.341,0.000,0.071,,,,,"eco round 0 (release 1.2): the base at 7.5 ns by partial sign-off; 12 endpoints under the aim of 1.57 ns"
eco,8c95440,1.524,0.000,0.071,,0,,,"eco round 1 (release 1.2): 12 resized, 2 added, 8 moved, 10 of 39965 disturbed, 11.40 um; worst is the u_mvd48 read; a first try stopped on DRT-0073 before the legalization padding"
signoff,b50d5bb,1.491,0.000,0.071,0,0,836413,35855,"signoff-17a: make signoff on a clean checkout of b50d5bb (power-9 base); base SIGNOFF PASS 29 passed, but the scan shift check failed on 6 chains (synthesis tied the added gates' test enables low); stopped"
power,cba3632,1.685,0.000,0.069,0,0,840328,33500,"power-10: the gates' test enables on scan_en; 8.74 mW, spares 0.180 mW; own clock check 0.195 ns slow, 0.103 ns fast, no trim buffer; scan shift passes; parasitics failed on u_scheduler.last_address[6] in pieces"
route,d3e51d5,1.685,0.000,0.069,0,0,840328,35852,"power-10 rerouted: the net in pieces routed again with double spacing; sign-off parasitics, slack, power, clocks, gatesim, equiv, rtl, routing pass with the same figures"
groute,e5adef1,,,,0,,,33214,"seed-2 (release 1.2 final flow): PLACE_SEED 2; no global-route overflow; no skew-trim buffer"
eco,e5adef1,1.478,0.000,0.069,,,,,"eco round 0 (release 1.2 final): power-10 base at 7.5 ns; 92 endpoints under the aim of 1.76 ns"
eco,e5adef1,1.536,0.000,0.068,,0,,,"eco round 1 (release 1.2 final): 34 resized, 11 added, 27 moved, 38 of 39955 disturbed, 14.28 um; round1_buffer21229 taken back after DRT-0073; earlier tries stopped on DRT-0073 (padding 1) and on a 20.52 um move (padding 2)"
eco,e5adef1,1.536,0.000,0.068,,0,,,"eco round 2 (release 1.2 final): 40 resized, 18 added, 33 moved, 51 of 39955 disturbed; round2_buffer21365 taken back; worst is the input entropy_wb_data[95] to request_open"
drc,80922a8,,,,,0,,,"xdrc-base: the kit's extra DRC rules on the release 1.2 base layout (862 rules), 0 markers, 52 min"
signoff,80922a8,1.685,0.000,0.069,0,0,840328,35852,"signoff-17: make signoff on a clean checkout (68 min), base SIGNOFF PASS 29 passed, record wrote 13 figures; floorplan, scan, reset, clock checks, views and scan_en report pass; layout equal to power-10 rerouted"
signoff,80922a8,1.536,0.000,0.068,0,0,840722,35870,"signoff-17: same run, premium SIGNOFF PASS 30 passed after two ECO rounds (51 of 39955 disturbed), power 9.09 mW; ECO, scan, reset, clock checks, views and scan_en report pass; premium netlist EQUIVALENT"
drc,80922a8,,,,,0,,,"xdrc-prem: the kit's extra DRC rules on the release 1.2 premium layout (862 rules), 0 markers, 59 min"
release,9b37af7,1.685,0.000,0.069,0,0,840328,35852,"release-5: signoff run --release of the base on the layout of signoff-17, SIGNOFF PASS 30 passed, record 15 of 15"
release,9b37af7,1.536,0.000,0.068,0,0,840722,35870,"release-6: signoff run --release of the premium revision on the layout of signoff-17, SIGNOFF PASS mbaff_context_premium: 31 passed"
metal,uncommitted,-0.485,-0.752,0.069,,0,,,"rev12-1: metal revision 1.2 on the release 1.2 base, descriptor bits from the input buffers' nets (slew 1.24 ns); pair_data[3] to the sticky register fails setup"
metal,uncommitted,,,,,0,,,"rev12-2: descriptor bits from the pins; setup met, sign-off port_buffers fails on 15 ports"
metal,uncommitted,,,,,,,,"rev12-3: a spare buffer at each field pin; the router's antenna repair placed a diode over two fill cells, the script stopped"
metal,uncommitted,0.381,0.000,0.069,,0,,,"rev12-4: antennas by bridges alone (11 on 9 nets); frozen, electrical, parasitics, slack, clocks pass"
metal,uncommitted,,,,,,,,"eq-1: equivalence of the rev12-1 netlist to the patched RTL NOT-EQUIVALENT at s_axi_rdata[0], the REVISION swap missing from the bindings"
metal,uncommitted,,,,,,,,"rev12-5: group opened from the open tie-high beside the gate; sign-off counts 1 cell added, 2 removed"
metal,637d11a,0.383,0.000,0.069,,0,840328,,"rev12-6 whole run: existing tie-high, revision ties trade nets; 0 added/removed/moved/resized, 106 nets rerouted, power 9.07 mW; all checks pass but record"
metal,637d11a,0.234,0.000,0.068,,0,840722,,"rev12-6 premium whole run at 7.5 ns: same mapping, power 9.43 mW; all checks pass but record"
signoff,f6b562b,1.685,0.000,0.069,0,0,840328,35852,"signoff-18: make signoff on a clean checkout (115 min), base SIGNOFF PASS 29 passed, record wrote 13 figures; layout byte-equal to signoff-17's; own checks, views, scan_en report pass"
signoff,f6b562b,1.536,0.000,0.068,0,0,840722,35870,"signoff-18: same run, premium SIGNOFF PASS 30 passed after two ECO rounds (51 of 39955 disturbed); ECO, scan, reset, clock checks, views pass; EQUIVALENT"
signoff,f6b562b,0.383,0.000,0.069,0,0,840328,35852,"signoff-18: same run, metal revision 1.2 of the base SIGNOFF PASS 30 passed, 43 spares, 0 cells added/removed/moved/resized, 106 nets rerouted, power 9.07 mW; floorplan with mapping, scan (chain 10 at 519), reset, clocks, views pass; EQUIVALENT to the patched RTL"
signoff,f6b562b,0.234,0.000,0.068,0,0,840722,35870,"signoff-18: same run, metal revision 1.2 of the premium SIGNOFF PASS 30 passed at 7.5 ns, power 9.43 mW; own checks and views pass; EQUIVALENT to the patched RTL"
release,6da621b,0.383,0.000,0.069,0,0,840328,35852,"release-7: signoff run --release of metal revision 1.2 of the base on the layout of signoff-18, SIGNOFF PASS 31 passed, record 15 of 15"
release,6da621b,0.234,0.000,0.068,0,0,840722,35870,"release-8: signoff run --release of metal revision 1.2 of the premium on the layout of signoff-18, SIGNOFF PASS 31 passed, record 15 of 15"
place,4e1d01c,-0.167,-0.436,,,,,33749,"grade-1: 150 MHz grade placed at 6.666 ns, ideal clocks; worst on the u_mvd48 read through a placement buffer"
route,4e1d01c,0.674,0.000,0.077,1,,,,"grade-1: routed, flow extraction; worst pair_data[17] to descriptor_sticky; 1 track over at u_mvd64's corner; sign-off frozen fails on 763 pins"
route,e1a63d1,0.562,0.000,0.071,0,,,,"grade-2: pins copied from the base's final DEF; worst vector stage 3; 125 skew-trim buffers; sign-off frozen passes, power fails on the workload's period"
groute,e1a63d1,,,,2,,,,"grade-seed2a: grade-2 with PLACE_SEED 2; 2 tracks over on one edge west of the keep-out; 293 skew-trim buffers"
route,e1a63d1,0.394,0.000,0.069,0,,,,"grade-3: KEEPOUT_CHANNEL=30 on the command line; 731 skew-trim buffers (0.75 mW in sign-off); routed clk skew 0.287 ns"
route,e1a63d1,,,,0,,,,"grade-notrim: grade-3 with CTS_SKEW_TRIM=5 on the command line, so without the skew trim; routed clk skew 0.277 ns at slow, 0.130 ns at fast"
groute,e1a63d1,,,,0,,,,"grade-seed2: the settings of 43edd09 on the command line with PLACE_SEED 2; no overflow; no skew-trim buffer"
route,43edd09,0.437,0.000,0.062,0,,,,"grade-4: keep-out ring 30 um, trim margin 0.36 ns; 3 skew-trim buffers; routed clk skew 0.274 ns at slow"
signoff,43edd09,0.437,0.000,0.058,0,0,838004,35913,"grade-4 whole run: signoff run of the 150 MHz grade with --record, SIGNOFF PASS 30 passed, 10.378 mW, IR 0.064%; own checks, views and equivalence pass"
signoff,ff1067b,0.437,0.000,0.058,0,0,838004,35913,"signoff-19: make signoff on a clean checkout (176 min), all five SIGNOFF PASS (29, 30, 30, 30, 30 passed); the four layouts of release 1.3 byte-equal to theirs, the grade's to grade-4's; own checks, views, scan_en reports pass; EQUIVALENT"
release,8971282,0.437,0.000,0.058,0,0,838004,35913,"release-9: signoff run --release of the 150 MHz grade on the layout of signoff-19, SIGNOFF PASS 31 passed, record 15 of 15"
drc,a6bfb90,,,,,0,,,"xdrc-base12: the kit's extra DRC rules on the base 1.2 layout of release 1.4 (862 rules), 0 markers, 54 min"
drc,a6bfb90,,,,,0,,,"xdrc-prem12: the kit's extra DRC rules on the premium 1.2 layout of release 1.4 (862 rules), 0 markers, 53 min"
drc,a6bfb90,,,,,0,,,"xdrc-grade: the kit's extra DRC rules on the 150 MHz grade of release 1.4 (862 rules), 0 markers, 52 min"
place,211f084,-1.073,-327.177,,,,,26504,"4k-trial: 4K derivative, base settings at 6.666 ns with 512-word macros, outline derived as 439 rows of 4645 sites; SRAM reads only, through placement read buffers; stage 3 +0.103 ns"
groute,211f084,-0.450,-44.673,0.100,3,,,,"4k-trial: macro clocks aimed 1.0 ns ahead came out 0.38 to 1.11 ns; u_mv2 read -0.450 ns; 3 tracks over at the band's north-east corner"
route,211f084,0.050,0.000,0.074,1,0,,,"4k-1: taps up to 1500 um, band channel 80 um; global route +0.068 ns and 1 track over; routed (flow extraction) +0.050 ns on the u_mv2 read, hold +0.248/+0.074 ns"
groute,211f084,0.262,0.000,0.100,0,,,,"4k-seed2: 4k-1 with placement seed 2, no overflow"
groute,211f084,0.145,0.000,0.100,1,,,,"4k-2: macro clock aim 1.2 ns, band channel 110 um; taps 0.68 to 1.03 ns ahead; 1 track over west of the keep-out on a TopMetal1 strap column"
groute,211f084,0.100,0.000,0.100,0,,,,"4k-seed2b: 4k-2 with placement seed 2, no overflow"
route,8a0ed0f,0.218,0.000,0.063,0,0,,35183,"4k-3: 24 tap trials, placer routability target 0.95; global route +0.278 ns, no overflow; routed (flow extraction) +0.218 ns on the u_mv0 read, hold +0.276/+0.063 ns; utilization 52.49%"
groute,8a0ed0f,0.306,0.000,0.100,0,,,,"4k-seed2c: 4k-3 with placement seed 2, no overflow"
route,2a4d433,,,,,,,,"rebuild-5: make rev12 rev12-premium grade in a clean clone of 2a4d433 (scripts with the derivative's settings, none for the released layouts); the five final DEFs equal those of release 1.4 byte for byte (SHA-256)"
drc,2a4d433,,,,,0,,,"xdrc-4k: the kit's extra DRC rules on the 4K derivative's layout of run 4k-3 (862 rules), 0 markers outside the SRAM black boxes, 60 min"
signoff,fe0bec7,0.230,0.000,0.060,0,0,885854,43814,"signoff-20: make signoff-4k on the layout of 4k-3; SIGNOFF FAIL on design (17 bench runs, at most 12) and record (no row); every other item passed"
signoff,2a4d433,0.230,0.000,0.060,0,0,885854,43814,"signoff-21: make signoff-4k SIGNOFF_ARGS=--record; SIGNOFF PASS mbaff_context_4k, 29 passed; check-4k passes; 10.89 mW, IR 0.073%, coverage 98.72/97.52%, mutants 28 of 30"
release,d1c169b,0.230,0.000,0.060,0,0,885854,43814,"release-10: signoff run --release of the 4K derivative on the layout of signoff-21, SIGNOFF PASS 30 passed, record 15 of 15"
bench,uncommitted,,,,,,,,"paced-1: 4K derivative, every unit's last write-back held 64 cycles from the end of the macroblock before; 194 cycles at most, which the derivation of about 261 does not allow: the count started too early"
bench,973ea03,,,,,,,,"paced-2: the count from the first cycle after loading in which a ready is high; 272 cycles at most, 258 on average, 512 pairs of a 256-wide picture; under the 287 of 4K30 at 150 MHz"
rebuild,f6e34ac,,,,,,,,"rebuild-7: the placer's routability check set to 0.4 and passed as it is; base, premium, base 1.2, premium 1.2, grade and derivative final DEFs byte for byte as before"
metal,uncommitted,,,,,,,,"mend-1: mends as spare gates, D from x 0 and y 0 of the issued request; base and premium 1.3 EQUIVALENT, the grade stops: every copy of u_intra.issued_word[3] drives 8 loads"
metal,c7199d5,0.380,0.000,0.069,,0,,,"mend-2: D by the one lane that can be wrong; all four layouts mapped and EQUIVALENT; partial timing setup +0.380, +0.232, +0.389, +0.230 ns"
bench,uncommitted,,,,,,,,"readys-1: probe of the ready delays on the mended copy, every run of the list; entropy readys 5 cycles after the accepting edge (row 0), reconstruction readys 3 to 9 cycles after the entropy phase ends"
bench,fdc84e2,,,,,,,,"mmut-1: make mend-mutants, 10 mutants of the mended lines; 9 caught, last_column_equal survives"
signoff,59c3f70,0.380,0.000,0.069,0,0,840328,39947,"signoff-22: make signoff-rev13 SIGNOFF_ARGS=--record; SIGNOFF PASS mbaff_context_rev13, 30 passed; own checks pass; 9.33 mW, IR 0.043%, coverage 98.74/97.56%, mutants 28 of 30"
release,59c3f70,0.380,0.000,0.069,0,0,840328,39947,"release-11: signoff run --release of base 1.3 on the layout of signoff-22, SIGNOFF PASS 31 passed"
crossing,59c3f70,,,0.151,,,,,"cross-1: make crossing-paths on base 1.3 (signoff-22); hold clk to axi_aclk +0.151 fast, axi_aclk to clk +0.376 fast; axi_aclk may lag 0.15 ns and lead 0.37 ns"
signoff,59c3f70,0.232,0.000,0.069,0,0,840722,39965,"signoff-23: make signoff-premium-rev13 SIGNOFF_ARGS=--record; SIGNOFF PASS mbaff_context_premium_rev13, 30 passed; own checks pass; 9.70 mW, IR 0.045%, coverage 98.74/97.56%, mutants 28 of 30"
release,59c3f70,0.232,0.000,0.069,0,0,840722,39965,"release-12: signoff run --release of premium 1.3 on the layout of signoff-23, SIGNOFF PASS 31 passed"
crossing,59c3f70,,,0.151,,,,,"cross-2: make crossing-paths on premium 1.3 (signoff-23); hold clk to axi_aclk +0.151 fast, axi_aclk to clk +0.376 fast; axi_aclk may lag 0.15 ns and lead 0.37 ns"
signoff,59c3f70,0.389,0.000,0.058,0,0,838004,40019,"signoff-24: make signoff-150mhz-rev13 SIGNOFF_ARGS=--record; SIGNOFF PASS mbaff_context_150mhz_rev13, 30 passed; own checks pass; 10.72 mW, IR 0.064%, coverage 98.74/97.56%, mutants 28 of 30"
release,59c3f70,0.389,0.000,0.058,0,0,838004,40019,"release-13: signoff run --release of 150 MHz 1.3 on the layout of signoff-24, SIGNOFF PASS 31 passed"
crossing,59c3f70,,,0.161,,,,,"cross-3: make crossing-paths on 150 MHz 1.3 (signoff-24); hold clk to axi_aclk +0.161 fast, axi_aclk to clk +0.306 fast; axi_aclk may lag 0.16 ns and lead 0.30 ns"
signoff,59c3f70,0.230,0.000,0.060,0,0,885854,43814,"signoff-25: make signoff-4k-rev21 SIGNOFF_ARGS=--record; SIGNOFF PASS mbaff_context_4k_rev21, 30 passed; own checks pass; 11.26 mW, IR 0.073%, coverage 98.74/97.56%, mutants 28 of 30"
release,59c3f70,0.230,0.000,0.060,0,0,885854,43814,"release-14: signoff run --release of 4K 2.1 on the layout of signoff-25, SIGNOFF PASS 31 passed"
crossing,59c3f70,,,0.071,,,,,"cross-4: make crossing-paths on 4K 2.1 (signoff-25); hold clk to axi_aclk +0.071 fast, axi_aclk to clk +0.355 fast; axi_aclk may lag 0.07 ns and lead 0.35 ns"
xdrc,59c3f70,,,,,0,,,"xdrc-base13: the kit's extra rules (862) on base 1.3, 0 markers outside the SRAMs, 386 NW.b1 well items as on base 1.2, 26 min at 3 cores"
xdrc,59c3f70,,,,,0,,,"xdrc-prem13: the same on premium 1.3, 0 markers outside the SRAMs, 386 NW.b1 well items, 27 min"
xdrc,59c3f70,,,,,0,,,"xdrc-grade13: the same on the 150 MHz grade 1.3, 0 markers outside the SRAMs, 386 NW.b1 well items, 27 min"
xdrc,59c3f70,,,,,0,,,"xdrc-4k21: signoff/extra_drc_4k.toml on the derivative 2.1, 0 markers outside the SRAMs, 410 NW.b1 well items, 32 min"
rebuild,09625ad,,,,,,,,"rebuild-8: clean clone, empty home folder; all ten layouts rebuilt with final DEFs byte for byte as signed off; its make signoff stopped after base, premium and base 1.2 passed"
signoff,aa2c5d4,0.230,0.000,0.060,0,0,885850,35183,"signoff-26: make signoff on a clean checkout of aa2c5d4, empty home folder (177 min), all ten SIGNOFF PASS with the record compared; final DEFs byte-equal to rebuild-8; own checks, views, scan_en reports and crossing paths pass; figures of 4K 2.1"
