set net [odb::dbNet_create $block spare_case_stray]
$net setSigType SIGNAL
reconnect [[spare spare_sw40_nand3] findITerm Y] $net
