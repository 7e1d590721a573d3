set block [ord::get_db_block]
set db [ord::get_db]

# Every DFFHQN becomes an SDFHx1 of the same Vt under the same name, with SE on scan_en and SI on its own QN
# until the chains are stitched. The swap rebuilds the instance because SDFHx1 has two more pins. The two
# flops of each reset synchronizer stay plain, because they must follow rst_n with no scan path in front.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(.+)$} [$master getName] -> flavour]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_reset_(core|sys)[./]} $name]} {
        lappend kept $name
        continue
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output
    incr swapped
}
puts "Scan swap: $swapped flops to SDFHx1, [llength $kept] left plain: $kept"
