# every flip-flop becomes its scan twin under the same name, with SE on scan_en and SI left for the stitch
set db [ord::get_db]
set block [ord::get_db_block]

set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
    error "scan swap: no net on port scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flip_flop $master_name] || [string match SDF* $master_name]} {
        continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
        error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    set name [$inst getName]
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped flip-flops"
