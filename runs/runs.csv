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
detector-turn,"placement (turn of P ends the plateau): starting utilization 52.98%",16,45327,223.776 x 139.860,52.98,-35.5 (placement),-184 (placement),,,,7098 + 7687 (scan flops counted),detector-turn.rst
detector-turn-review,"placement (dip bit before a turn counts, one definition of the turn, R > 0 for above): starting utilization 52.87%",16,45082,223.776 x 139.860,52.87,+4.0 (placement),0 (placement),,,,7069 + 7687 (scan flops counted),detector-turn.rst
