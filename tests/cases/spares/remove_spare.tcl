set inst [spare spare_sw10_nand2]
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $inst
puts "spare_case: spare_sw10_nand2 removed"
