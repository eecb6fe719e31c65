set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_port [$block findBTerm scan_enable]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    $enable_port connect $scan_enable
}

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold under the same name, so that the
# equivalence check still pairs it with its register. SDFH has the same D, CLK and QN pins.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive threshold]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name ([$inst getName])"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# A flop with a Q pin, or a latch, would be left out of the chains.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        error "register [$inst getName] ($master_name) has no scan flop"
    }
}
puts "Scan swap: $swapped flops now SDFH"
