# After the grid builder: the M8 ring (grid_m8.tcl, read by pdn.tcl), then a check that each
# supply net is in one piece.
m8_draw
foreach net {VDD VSS} {
    check_power_grid -net $net
}
