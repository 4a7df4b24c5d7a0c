set inst [spare spare_sw50_xor2]
if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
}
[$block findGroup PD_AON] addInst $inst
puts "spare_case: spare_sw50_xor2 joined PD_AON"
