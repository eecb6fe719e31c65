run,stage reached,lanes,cells,die um,utilization %,setup WNS ps,TNS ps,hold WNS ps,GR overflow (gcell edges),DRC,cell and SRAM area um2,record
synth-lanes16,synthesis,16,43412,,,+3 (estimate),,,,,6184 + 7507 (Liberty),synth-first.rst
synth-lanes8,synthesis,8,41829,,,+2 (estimate),,,,,5959 + 7507 (Liberty),synth-first.rst
size-plan,starting utilization check,16,43412,219.024 x 136.890,54.32 (fail),,,,,,6829 + 7687,synth-first.rst
size-1,starting utilization check,16,43412,223.776 x 139.860,52.01,,,,,,6829 + 7687,synth-first.rst
pdn-m8-core,floorplan (grid stopped),16,43412,223.776 x 139.860,,,,,,,,pdn-m8.rst
place-1,placement (SRAM outside core),16,50555 instances,223.776 x 139.860,48.9 placed,-13.9,-53.3,-5.3,,,14867,place-first.rst
place-2,placement,16,50609 instances,223.776 x 139.860,48.9 placed,-6.1,-9.7,-5.4,,,14870,place-first.rst
route-1,detailed route,16,55396 instances,223.776 x 139.860,50.2 after tree,+13.3 (global route),0,+14.8,487,1,15334,place-first.rst
equiv-1,placed netlist against RTL,16,,,,,,,,,,equiv-first.rst
ir-1,final report and drop analysis,16,,223.776 x 139.860,,,,,,,"5.7% worst drop at TT, 156 mW",ir-first.rst
signoff-1,sign-off of the routed layout (logic timing layout decks),16,55396 instances,223.776 x 139.860,,met (func SS/TT/FF),0,-62 (shift SS; func met),,1 (router),,signoff-first.rst
fix1,sign-off crossings and slack,16,,223.776 x 139.860,,met (func),0,-28.6 (shift SS; func met),,,,signoff-first.rst
fix1-shift,sign-off slack with the reset pins bounded in shift,16,,223.776 x 139.860,,met,0,met (36 of 36 items),,,,signoff-first.rst
ir-regrid-base,drop on the placed base layout with its own grid rebuilt: 3.45% VDD / 2.72% VSS,16,,223.776 x 139.860,,,,,,,,grid-m9.rst
pdn-m8-narrow,floorplan with M8 straps between rails (0.144 um stops the grid builder; 0.08 um builds),16,,223.776 x 139.860,,,,,,,,grid-m9.rst
ir-m9-10.8,drop on the placed base layout with M9 at 10.8 um and stacks on every SRAM pin: 1.26% / 1.12%,16,,223.776 x 139.860,,,,,,,,grid-m9.rst
ir-m9-5.4,drop on the placed base layout with M9 at 5.4 um: 0.64% / 0.68%,16,,223.776 x 139.860,,,,,,,,grid-m9.rst
grid,sign-off of the routed layout (ir grid drc routing placement macros): IR 1.30% / 1.12%,16,56495 instances,223.776 x 139.860,50.5,+19.6 (final report),0,+13.0,22,0,15418,grid-m9.rst
sram-clock-1,detailed route (SRAM pin on the net that fed its buffer),16,,223.776 x 139.860,,+10.9 (flow),0,+12.9 (flow),,,7631 (cells),sram-clock.rst
sram-clock-2,detailed route (SRAM buffer fed one level up),16,,223.776 x 139.860,,+9.0 (flow),0,+11.6 (flow),,,7563 (cells),sram-clock.rst
signoff-full-1,whole sign-off from a clean checkout: FAIL (electrical: sync_ready unbuffered; scan shift of the exported netlist),16,49074 placed,223.776 x 139.860,49.6,+20.7,0,+10.9,,0,7336 + 7687,signoff-full.rst
signoff-full-2,whole sign-off from a clean checkout: SIGNOFF PASS and every project check passed,16,49275 placed,223.776 x 139.860,49.7,+25.2,0,+10.9,,0,7351 + 7687,signoff-full.rst
rtl-retimed,rtl check without the CORDIC entry,16,,223.776 x 139.860,,,,,,,,rtl-retimed.rst
count-24bit,"synthesis (24-bit counter per stream at the port): starting utilization 54.65%, check fails",16,9902 registers,223.776 x 139.860,54.65,,,,,,7565 + 7687 (scan flops counted),count-area.rst
count-8bit,"synthesis (8-bit drop count and count-only frames): starting utilization 53.23%, check fails",16,9281 registers,223.776 x 139.860,53.23,,,,,,7169 + 7687 (scan flops counted),count-area.rst
count-4bit,synthesis (4-bit drop count and count-only frames): starting utilization 52.92%,16,45092,223.776 x 139.860,52.92,,,,,,7081 + 7687 (scan flops counted),count-area.rst
second-review-1,"whole sign-off in the working checkout: FAIL (record only, figures moved by the new logic)",16,50348 placed,223.776 x 139.860,50.3,+24.3,0,+8.5,,0,7535 + 7687,second-review.rst
second-review-2,whole sign-off from a clean checkout with --record: SIGNOFF PASS and every project check passed,16,50348 placed,223.776 x 139.860,50.3,+24.3,0,+8.5,,0,7535 + 7687,second-review.rst
pdn-m8-own-net,"placed database, grid rebuilt with M8 over own-net rails: builds, 14 VDD and 15 VSS pieces cut off",16,,223.776 x 139.860,,,,,,,,pdn-m8.rst
area-units-0,synthesis with each module kept as a group of its cells (area by unit),16,45092,223.776 x 139.860,52.92,,,,,,7081 + 7687 (scan flops counted),area-recovery.rst
area-1,synthesis (window with odd positions inverted),16,43403,223.776 x 139.860,52.61,,,,,,6995 + 7687 (scan flops counted),area-recovery.rst
area-2,synthesis (refinement result from its working registers),16,43144,223.776 x 139.860,52.41,,,,,,6940 + 7687 (scan flops counted),area-recovery.rst
area-3,synthesis (CORDIC fold registers narrowed),16,42864,223.776 x 139.860,52.32,,,,,,6915 + 7687 (scan flops counted),area-recovery.rst
area-4,synthesis (capture writes the autocorrelator's live registers),16,42851,223.776 x 139.860,52.23,,,,,,6889 + 7687 (scan flops counted),area-recovery.rst
area-5,synthesis (clock gate for each sample-buffer entry),16,42509,223.776 x 139.860,52.13,,,,,,6863 + 7687 (scan flops counted),area-recovery.rst
area-6,synthesis (clock gate for the detection settings),16,42364,223.776 x 139.860,52.10,,,,,,6854 + 7687 (scan flops counted),area-recovery.rst
area-policy-keep-equal,synthesis of area-6 with constant and equal registers free to go,16,42271,223.776 x 139.860,52.04,,,,,,6838 + 7687 (scan flops counted),area-recovery.rst
area-policy-free,synthesis of area-6 with a free register policy; RTL proof equivalent,16,41461,223.776 x 139.860,51.76,,,,,,6760 + 7687 (scan flops counted),area-recovery.rst
area-bench,"bench, coverage and mutants of area-6: pass, mutants 27 of 30 and 20 of 20",16,,,,,,,,,,area-recovery.rst
area-place-0,placement of the RTL before the area changes (ideal clocks),16,,223.776 x 139.860,,-62.6 (placement),-4085,,,,15101 (placed design),area-recovery.rst
area-place,placement of area-6 (ideal clocks); both equivalence proofs pass,16,,223.776 x 139.860,,-52.1 (placement),-134,,,,14851 (placed design),area-recovery.rst
views-readback,"hand-off views rebuilt and read back with the open tools: every check passed, shift-mode slacks shown and not compared",16,,223.776 x 139.860,,+24.3 (sign-off slack),0,+8.5,,,,views-readback.rst
detector-turn,"placement (turn of P ends the plateau): starting utilization 52.98%",16,45327,223.776 x 139.860,52.98,-35.5 (placement),-184 (placement),,,,7098 + 7687 (scan flops counted),detector-turn.rst
detector-turn-review,"placement (dip bit before a turn counts, one definition of the turn, R > 0 for above): starting utilization 52.87%",16,45082,223.776 x 139.860,52.87,+4.0 (placement),0 (placement),,,,7069 + 7687 (scan flops counted),detector-turn.rst
blind-place,"placement of the blind decoder before the area merge (ideal clocks): leaf loop +97.2, decoder paths from +43.5",16,44525,223.776 x 139.860,52.56,+8.4 (placement),,,,,6982 + 7687 (scan flops counted),blind-decode.rst
blind-route,"blind decoder with the area recovery, laid out to GDS: slack and electrical pass, leaf loop +40.4 setup at SS and +18.0 hold at FF",16,42052,223.776 x 139.860,51.86,+18.7,0,+11.7,,0,6787 + 7687 (scan flops counted),blind-decode.rst
release-ea8894b,"whole sign-off from a clean checkout with --record: SIGNOFF PASS, check-scan-shift FAIL (trace took no clock inverter on the scan-enable tree)",16,47340 placed,223.776 x 139.860,51.90,+23.7,0,+12.4,,0,7296 + 7687,release-1.0.rst
release-1.0,whole sign-off from a clean checkout with --record at f676d58: SIGNOFF PASS and every project check passed,16,47340 placed,223.776 x 139.860,51.90,+23.7,0,+12.4,,0,7296 + 7687,release-1.0.rst
search-k2,"synthesis and starting utilization check, integer offset search of -2 to +2 as released",16,42125,223.776 x 139.860,51.90,+1 (estimate),,,,,6798 + 7687 (scan flops counted),refine-search-width.rst
search-k3,"synthesis and starting utilization check of a throw-away integer offset search of -3 to +3: +46 flops, +39.2 um2",16,42334,223.776 x 139.860,52.04,+3 (estimate),,,,,6837 + 7687 (scan flops counted),refine-search-width.rst
m8-ring,"routed, sign-off layout, decks and timing: M8 ring in bands without rows, subcarrier_ram under the north band; IR 1.43% VDD, 1.33% VSS; overflow from a rebuild",16,47972 placed,223.776 x 139.860,51.90,+21.3,0,+12.2,6,0,7347 + 7687,pdn-m8-ring.rst
m8-sram,"routed, sign-off IR, DRC and slack: the ring and M8 straps across each SRAM; IR FAIL at 2.09% VSS (1.95% VDD)",16,,223.776 x 139.860,51.90,+21.3,0,+12.8,11,0,,pdn-m8-ring.rst
m8-ring-2,"routed, sign-off layout, decks and timing: M8 ring, subcarrier_ram below the north band; IR 1.19% VDD, 1.13% VSS",16,47506 placed,223.776 x 139.860,51.90,+20.3,0,+11.0,5,0,7294 + 7687,pdn-m8-ring.rst
release-1.1,whole sign-off from a clean checkout with --record at 1a21b9b: SIGNOFF PASS and every check of make signoff passed; views-check failed views-netlist (5.1 ps over 5); signoff --release PASS,16,47506 placed,223.776 x 139.860,51.90,+20.3,0,+11.0,5,0,7294 + 7687,release-1.1.rst
views-spef,"hand-off views of release 1.1 with the SPEF extracted as sign-off extracts it: views-check passed, SPEF equal to sign-off's (45.48 pF), netlist setup at SS 20.3 against 20.3 ps",16,,223.776 x 139.860,,+20.3 (sign-off slack),0,+11.0,,,,views-spef.rst
eco-trial-1,"ECO of the wrap rule without score margin on release 1.1's routed layout, sign-off frozen and goals only: placement and clock_tree changes not yet excepted, nets_rerouted 1,143 over its first target of 600",16,117418 instances,223.776 x 139.860,,,,,,,,eco-refine-wrap.rst
eco-trial-2,"same ECO, whole sign-off stopped after 384 s: 106 nets with partial parasitics (new registers named with bare brackets), 4 frozen cells moved one site by repair",16,,223.776 x 139.860,,,,,,,,eco-refine-wrap.rst
eco-trial-3,"ECO with the score margin, whole sign-off: 26 checks passed; coverage and mutants ran the extra bench on the frozen cases, cells_added 693 over 650, no record row",16,48052 placed,223.776 x 139.860,51.99,+18.2,0,+11.1,,0,7359 + 7687,eco-refine-wrap.rst
hold-trace-1.0,"routed rebuild of release 1.0 (f676d58) beside release 1.1 for the hold trace at the SRAM inputs; check-clocks only: 1,977 hold buffers, 76 at SRAM inputs, as released",16,,223.776 x 139.860,,,,,,,,hold-sram-inputs.rst
release-1.2,"whole sign-off of release 1.1 and of the ECO from a clean checkout with --record at fe3ec88: SIGNOFF PASS for both and every check of make signoff passed; views from the ECO layout, views-check passed; signoff --release PASS for both",16,48052 placed,223.776 x 139.860,52.03,+18.2,0,+11.1,,0,7359 + 7687,release-1.2.rst
layout-1.3-1,"routed layout of release 1.3 with the pin table and the SRAM gates moved up the tree, chains in stitch order; hold buffers only: 2,582, 43 at SRAM inputs, 2,070 on scan links",16,,223.776 x 139.860,,,,,,,,layout-1.3.rst
layout-1.3-2,"the same with the chains taken leaf by leaf after the tree, the hook's setup test on the gate's test enable too; sign-off slack, clocks, electrical PASS; 782 hold buffers, 38 at SRAM inputs",16,,223.776 x 139.860,,+34.8,0,+12.7,,0 (router),7379 (flow's report) + 7687,layout-1.3.rst
layout-1.3,"the same with the hook's setup test on the gate's enable alone; sign-off slack, clocks, electrical PASS; 1,192 hold buffers, 5 at SRAM inputs; cell area over 7,250",16,47063 placed,223.776 x 139.860,,+15.9,0,+12.3,,0 (router),7303 + 7687,layout-1.3.rst
recover,"main line with the post-route recovery stage, make final THREADS=4: 258 hold buffers out, 10,282 cells resized or swapped, 2,960 nets routed again in 548 s; signoff slack, placement and routing passed, electrical failed on 129 scan_enable pins over 320 ps",16,"47,378 placed",223.776 x 139.860,,+18.2,0,+5.4,,0,7274 + 7687,post-route-recovery.rst
pre-recover,"layout-1.3 merged on the main line, whole sign-off before the recovery stage: 28 checks passed, goals failed on cell area 7303.4 over 7250 and record on power (33.94 mW against 52.46 recorded); power, IR, DRC and LVS passed",16,"47,063 placed",223.776 x 139.860,52.07,+15.9,0,+12.3,,0,7303 + 7687,release-1.3.rst
recover-1.3,"layout-1.3 with the recovery stage fixed for unreached hold buffers and the scan_enable tree, make final THREADS=6: 1,192 to 596 hold buffers; signoff placement, slack, electrical, routing PASS",16,,223.776 x 139.860,52.07,+16.8 (stage),0,+12.8 (stage),,0,7239 + 7687,post-route-recovery.rst
release-1.3,"whole sign-off from a clean checkout with --record at 6a966e1: SIGNOFF PASS (29 passed) and every check of make signoff passed; 33.82 mW, 596 hold buffers, 5 at SRAM inputs",16,"46,467 placed",223.776 x 139.860,52.07,+19.5,0,+12.8,,0,7239 + 7687,release-1.3.rst
spares-1,"release 1.3's synthesis and floorplan with 125 spare clusters (1,375 spares and 125 tie cells), make final THREADS=4: every spare fixed in its place through recovery and filler, spare check PASS at 14.58 um, 659 hold buffers; recovery's extraction for the slacks",16,"47,933 placed",223.776 x 139.860,,+19.7 (stage),0,+11.4 (stage),15,0 (router),7422 + 7687,spares-1.rst
clock-1.4,"spare placement with the SRAM clock branches and the tree bounded at 20 ps, make final THREADS=4 and signoff --only timing,power: 9 of 9 passed, 34.345 mW, register skew 21.3 ps at SS, 561 hold buffers",16,,223.776 x 139.860,,+19.0,0,+11.2,,0 (router),,clock-1.4.rst
metal-eco-1,"metal-only ECO on the routed layout of release 1.4 with spares (a build without the rebalanced tree): 8 nets rerouted, DEF comparison and spare check PASS; sign-off stopped after slack, which failed setup at SS by 35.6 ps on format_ready behind the spare buffer",16,,223.776 x 139.860,,-35.6,-956.3,,,0,,metal-eco-rehearsal.rst
metal-eco-2,"metal-only ECO rehearsal on the same layout with targets of 100 ps setup slack: buf4 splits net2243 (62 loads), nand2 clones _48652_; exactly 8 nets rerouted, clock arrivals within 0.15 ps; 27 sign-off checks passed with drc, frozen, equiv and slack, mutants, goals and verdict not reached",16,,223.776 x 139.860,,+21.8 (eco-timing),0,+11.3 (eco-timing),,0,,metal-eco-rehearsal.rst
holdpower-2,"scan order by clock arrival and a tree slew aim of 50 ps, make final THREADS=4: the recovery stage stopped on hold at FF (+7.1 ps at an input port, its register 27 ps after the mean arrival); 438 hold buffers; no sign-off run",16,,223.776 x 139.860,,+17.9 (stage),,+7.1 (stage),,,,clock-1.4.rst
holdpower-3,"scan order by clock arrival with the tree of clock-1.4, make final THREADS=4 and signoff --only timing,power: 9 of 9 passed, 34.383 mW, 469 hold buffers, register skew 20.6 ps at SS",16,,223.776 x 139.860,,+21.9,0,+11.9,,0 (router),,clock-1.4.rst
ndr,"holdpower-3 with double spacing on the 475 clock nets at registers and behind the SRAM gates, make final THREADS=8 and signoff --only timing,power: 34.390 mW (clock 3.155), 483 hold buffers; electrical failed on 4 pins at 0.325 ns slew; not kept",16,,223.776 x 139.860,,+23.7,0,+13.5,,0 (router),,clock-1.4.rst
release-1.4,"whole sign-off from a clean checkout with --record at 6d7b47e: SIGNOFF OPEN (28 passed, power goal open at 34.383 mW), every project check passed but check-sram-power; --release FAIL on the open goal with record 18 of 18; 469 hold buffers, register skew 20.6 ps, leaf loop +45.7/+22.1 ps, 125 spare clusters",16,"47,944 placed",223.776 x 139.860,52.07,+21.9,0,+11.9,,0,7423 + 7687,release-1.4-first.rst
metal-eco-1.4,"metal-only ECO rehearsal of the release run on its routed layout: buf4 splits net2243, nand2 clones _48652_, 8 nets rerouted, no cell added, removed, moved or resized; SIGNOFF PASS (29 passed), check-eco-nets and check-eco-spares PASS",16,"47,944 placed",223.776 x 139.860,52.07,+21.9,0,+12.8,,0,7423 + 7687,metal-eco-rehearsal.rst
spares-2,"spare plan of 66 clusters of 18, make final THREADS=8 and signoff --only timing,power: electrical failed (port_buffers on sync_ready); 34.551 mW, the tree builder took SLVT buffers and a 33.1 ps aim (514 buffers); 388 hold buffers",16,,223.776 x 139.860,,+20.9,0,+9.9,,,,power-1.4.rst
spares-2-window,"spares-2 with scan leaves within 2 ps of arrival taken nearest first: electrical failed as spares-2; 34.575 mW; 399 hold buffers",16,,223.776 x 139.860,,+22.2,0,+13.0,,,,power-1.4.rst
tree-rvt,"RVT buffer list and a 37.5 ps leaf aim for the tree builder (492 buffers), a buffer for a port without one; signoff --only timing,power 9 of 9 passed, 34.314 mW, 468 hold buffers; check-clocks failed on subcarrier_ram 5.5 ps short of its lead",16,,223.776 x 139.860,,+18.3,0,+11.5,,,,power-1.4.rst
tree-rvt-window,"tree-rvt with the scan window: 9 of 9 passed, 34.308 mW, 541 hold buffers (limit 540); not kept",16,,223.776 x 139.860,,+21.4,0,+13.7,,,,power-1.4.rst
leaf-sizes,"tree-rvt with leaf sizes after the tree at the 37.5 ps aim (4 leaves) and SRAM branches sized by a 70 ps slew bar: 9 of 9 passed, 34.355 mW, 472 hold buffers; check-clocks failed on subcarrier_ram 4.9 ps short",16,,223.776 x 139.860,,+22.2,0,+12.9,,,,power-1.4.rst
leaf-sizes-45,"leaf-sizes with leaf slew up to 45 ps (10 leaves): 9 of 9 passed, 34.298 mW, 476 hold buffers; check-clocks failed on subcarrier_ram 5.9 ps short",16,,223.776 x 139.860,,+22.7,0,+13.6,,,,power-1.4.rst
own-buffer,"leaf-sizes-45 with an own SRAM buffer taken out where it leaves the lead under 48 ps for a miss of 25 ps or less: 9 of 9 passed, 34.323 mW, 484 hold buffers; check-clocks passed (skew 18.6 ps, leads 56.5 to 70.1 ps)",16,,223.776 x 139.860,,+22.4,0,+14.2,,,,power-1.4.rst
leaf-sizes-late,"own-buffer with leaf sizes after the SRAM gates move (148 leaves): 9 of 9 passed, 34.226 mW, 470 hold buffers; the configuration of the release",16,,223.776 x 139.860,,+22.7,0,+13.2,,,,power-1.4.rst
release-1.4b,"whole sign-off of the second layout from a clean checkout with --record at ba97dbf: SIGNOFF FAIL on goals (28 passed; cell area 7,422.9 against 7,413 um2, and the first layout's pending power row still in that commit); power 34.226 mW meets its goal; every project check passed but check-sram-power (9.777 mW outside the SRAMs); views-check failed on sync_ready setup at FF (7.6 ps over); 470 hold buffers, 41 between registers; register skew 24.2 ps; leaf loop +47.7/+23.6 ps; 66 spare clusters, 18.17 um",16,"48,042 placed",223.776 x 139.860,52.07,+22.7,0,+13.2,,0,7423 + 7687,release-1.4-second.rst
metal-eco-1.4b,"metal-only ECO rehearsal of release-1.4b on its routed layout: buf4 splits net2336 (slew 125.8 to 84.9 ps), nand2 clones _48652_, 8 nets rerouted, no cell added, removed, moved or resized, clock arrivals within 0.04 ps; SIGNOFF PASS (29 passed), check-eco-nets and check-eco-spares PASS",16,"48,042 placed",223.776 x 139.860,52.07,+22.7,0,+13.2,,0,7423 + 7687,metal-eco-rehearsal.rst
e1,"release-1.4b's routed layout with recovery taking out repair buffers and up to three drive steps, make final THREADS=8: the first round's extraction found setup at -127.7 ps (a removed buffer merged a reset-enable tree into 130 loads), 779 changes undone; 7,411.3 um2; sign-off electrical failed on 355 pins over slew (worst 377 ps)",16,,223.776 x 139.860,52.07,,,,,,7411 + 7687,recovery-area-1.4.rst
e1b,"e1 with merged nets of at most 12 loads (ee4aca5), make final THREADS=8: 80 repair buffers out (6.4 um2), 1,443 drive steps (23.7 um2), first round -53.7 ps and 273 changes undone; 7,411.5 um2, 471 hold buffers; sign-off slack, corners, power and parasitics passed, electrical failed on 17 pins over 320 ps of slew (worst 321.6 ps)",16,,223.776 x 139.860,52.07,+22.4,0,,,,7412 + 7687,recovery-area-1.4.rst
slew-margin,"e1b with changes held 20 ps under the slew limit and later rounds undoing changes over it (88f11e7), make final THREADS=8: first round -53.8 ps at SS through four register outputs that removed repair buffers had merged with scan-input wires of up to 82 um; stopped in the second round's edit on a removed cell still listed as changed",16,,223.776 x 139.860,52.07,-53.8,,,,,,recovery-area-1.4.rst
wire-lump,"slew-margin with merged nets timed as one lump of both extracted wires (25f3413), make final THREADS=8: 70 repair buffers out (5.7 um2), 1,426 drive steps (23.5 um2), nothing undone; 7,411.9 um2; signoff --only timing,power,placement,goals (run val): every check passed, goals on cell area and power passed (the bench figures not run)",16,"47,970 placed",223.776 x 139.860,52.07,+20.4,0,+12.9,,,7412 + 7687,recovery-area-1.4.rst
gate,"release-1.4b's configuration with a clock buffer inserted before each clock gate whose registers lead the tree's mean arrival by more than 4 ps at SS, in the clock tree hook, make cts THREADS=8: on placement parasitics none of the 29 clock gates qualified, so the tree was unchanged; stopped after the clock tree and not kept",16,,223.776 x 139.860,52.07,,,,,,,release-1.4.rst
release-1.4c,"whole sign-off of the third layout from a clean checkout with --record at 25f3413, make signoff THREADS=8 in 104 minutes: SIGNOFF PASS (29 passed); cell area 7,411.9 against 7,413 um2, power 34.220 mW; every project check passed but check-sram-power (9.772 mW outside the SRAMs); then signoff run --release SIGNOFF PASS (30 passed, record 18 of 18); views-check passed; 468 hold buffers, 40 between registers; register skew 23.5 ps; leaf loop +47.0/+23.6 ps; 66 spare clusters, 18.17 um",16,"47,970 placed",223.776 x 139.860,52.07,+20.4,0,+12.9,,0,7412 + 7687,release-1.4.rst
metal-eco-1.4c,"metal-only ECO rehearsal of release-1.4c on its routed layout: buf4 splits net2336 (slew 230.1 to 147.7 ps), nand2 clones _48652_, 8 nets rerouted, no cell added, removed, moved or resized, clock arrivals within 0.04 ps; SIGNOFF PASS (29 passed), check-eco-nets and check-eco-spares PASS; signoff run --release SIGNOFF PASS (30 passed)",16,"47,970 placed",223.776 x 139.860,52.07,+20.4,0,+12.9,,0,7412 + 7687,metal-eco-rehearsal.rst
release-1.5a,"trial layout of the port-flop mend in one clone, make final THREADS=8 then signoff --only timing,power,placement,goals: at 69d65b7 recovery stopped on the leaf loop's cells, since a scan chain now ended on a partial-sum register and its fanout reached scan_out; at 3ab535e routing left 8.6 ps of hold at FF on the sample port's registers and recovery stopped at 8.0 ps; with pins under 12 ps buffered, recovery ended at 12.6 ps but took no drive step, because a repair buffer put back in the round read a scan input 4.2 ps under its extraction, below the floor; at b50f55a, with the floors taken again, 1,411 drive steps (22.1 um2), 9 hold buffers added, 2 rounds; cell area 7,389.4 um2, power 34.142 mW, every check run passed and the goals but the bench figures (not run)",16,,223.776 x 139.860,52.07,+18.1,0,+12.0,,,7389 + 7687,release-1.5.rst
release-1.5,"whole sign-off of the port-flop mend's first layout, not released, from a clean checkout with --record at d5d9d7e, make signoff THREADS=8 in 41 minutes: SIGNOFF PASS (29 passed); cell area 7,389.4 um2, power 34.142 mW; every project check passed but check-clocks (register skew 32.0 ps at SS, lag_ram0 and subcarrier_ram leads 35.7 and 47.8 ps at FF); check-sram-power passed at 9.671 mW; then signoff run --release at 69b851a SIGNOFF PASS (30 passed, record 18 of 18); views-check passed; 494 hold buffers, 7 between registers, 3 at SRAM inputs; leaf loop +49.7/+16.3 ps; 66 spare clusters, 18.82 um",16,"47,717 placed",223.776 x 139.860,52.02,+18.1,0,+12.0,,0,7389 + 7687,release-1.5.rst
metal-eco-1.5,"metal-only ECO rehearsal of release-1.5 (first layout) on its routed layout: buf4 splits net2410, nand2 clones _48270_, 8 nets rerouted, no cell added, removed, moved or resized; SIGNOFF PASS (29 passed), check-eco-nets and check-eco-spares PASS; signoff run --release SIGNOFF PASS (30 passed)",16,"47,717 placed",223.776 x 139.860,52.02,+18.1,0,+12.0,,0,7389 + 7687,metal-eco-rehearsal.rst
clock-1.5x1,"release-1.5's build from the tree on with the SRAM gates' own buffers taken out again for a setup miss of up to 35 ps, make final THREADS=8 and make check-clocks: lag_ram0 leads by 52.3 ps, subcarrier_ram by 46.5 ps, register skew 31.8 ps at SS, setup +20.6 ps (check-clocks' extraction); not kept",16,,223.776 x 139.860,52.02,+20.6,,,,,,release-1.5.rst
clock-1.5x2,"clock-1.5x1 with leaf sizes that count the registers behind clock gates in each family: 20.0 ps of skew before routing, 31.3 ps routed at SS, lag_ram0 and subcarrier_ram lead by 50.6 and 45.6 ps, 451 hold buffers, setup +21.4 ps (check-clocks' extraction); not kept",16,,223.776 x 139.860,52.02,+21.4,,,,,,release-1.5.rst
clock-1.5x3,"release-1.5's build from the tree on with the tree built without the SRAM clock gates (pre_cts.tcl, a BUFx16f from each gate to its SRAM), make final THREADS=8 and make check-clocks: 11.4 ps of skew before routing, 23.5 ps routed at SS, every SRAM 49.1 to 75.4 ps ahead at FF, 490 hold buffers, none at SRAM inputs, check-clocks PASS; then signoff --only timing,power,placement,goals: cell area 7,394.1 um2, power 34.206 mW; kept (88a8315)",16,,223.776 x 139.860,52.02,+20.8,0,+13.4,,,7394 + 7687,release-1.5.rst
release-1.5b,"whole sign-off of release 1.5's second layout from a clean checkout with --record at 88a8315, make signoff THREADS=8 in 46 minutes: SIGNOFF PASS (29 passed), every project check passed; cell area 7,394.1 um2, power 34.206 mW (9.734 outside the SRAMs); then signoff run --release SIGNOFF PASS (30 passed, record 18 of 18); register skew 23.5 ps at SS, SRAM leads 49.1 to 75.4 ps; 490 hold buffers, 3 between registers, 0 at SRAM inputs; leaf loop +48.0/+23.0 ps; 66 spare clusters, 18.60 um",16,"47,703 placed",223.776 x 139.860,52.02,+20.8,0,+13.4,,0,7394 + 7687,release-1.5.rst
metal-eco-1.5b,"metal-only ECO rehearsal of release-1.5b on its routed layout: buf4 splits net2411, nand2 clones _48270_, 8 nets rerouted, no cell added, removed, moved or resized; SIGNOFF PASS (29 passed), check-eco-nets and check-eco-spares PASS; signoff run --release SIGNOFF PASS (30 passed)",16,"47,703 placed",223.776 x 139.860,52.02,+20.8,0,+13.4,,0,7394 + 7687,metal-eco-rehearsal.rst
