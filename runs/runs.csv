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
