# Nets whose pins change: the split net, the buffer's output net and its cluster's tie net, then
# the cloned gate's two input nets, its output net, the clone's output net and that cluster's
# tie net. The run stops if the change touches any other count.
set stated_touched_nets 8

# Each spare is taken at least this far from where it is needed, to rehearse a long connection.
set min_distance 10.0

# A target keeps at least this setup slack at SS (ps), so that the spare and its wire fit. The first
# rehearsal split the format_ready enable net, which had 26 ps, and missed setup by 35.6 ps.
set min_slack 100.0

# LOAD SPLIT
# A spare buffer takes the farther half of the loads of the block's highest-fanout signal net.
set split_net [highest_fanout_net $min_slack]
set moved [farther_half $split_net]
puts "ECO: split [$split_net getName], [llength [loads $split_net]] loads, [llength $moved] move"
set buffer [nearest_spare buf4 [centroid $moved] $min_distance]
take_spare $buffer
connect_pin $buffer A $split_net
set buffer_out [new_net "[$buffer getName]_y"]
connect_pin $buffer Y $buffer_out
move_loads $moved $buffer_out

# CLONED GATE
# The NAND2 with the most loads is cloned on a spare NAND2, which takes the farther half of them.
set gate [highest_fanout_gate nand2 $min_slack]
set gate_net [[$gate findITerm Y] getNet]
set moved [farther_half $gate_net]
puts "ECO: clone [$gate getName] ([[$gate getMaster] getName]), [llength [loads $gate_net]] loads, [llength $moved] move"
set clone [nearest_spare nand2 [centroid $moved] $min_distance]
take_spare $clone
connect_pin $clone A [[$gate findITerm A] getNet]
connect_pin $clone B [[$gate findITerm B] getNet]
set clone_out [new_net "[$clone getName]_y"]
connect_pin $clone Y $clone_out
move_loads $moved $clone_out
