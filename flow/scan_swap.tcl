# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# SDFH and SDFL have only QN, like the DFFHQN and DFFLQN that synthesis leaves, so D, CLK and QN
# carry over and the chains invert. Flops with an asynchronous set or clear stay plain.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} continue
    set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_$vt"]
    set name [$inst getName]

    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }

    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
