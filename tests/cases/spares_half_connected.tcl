# bad input for scripts/spare_report.tcl: spare_12_nand1 has A on a logic net, B still on its tie and its output open
set block [ord::get_db_block]
set nand [$block findInst spare_12_nand1]
$nand setDoNotTouch 0
[$block findNet spare_12_one] setDoNotTouch 0
set iterm [$nand findITerm A]
$iterm disconnect
$iterm connect [odb::dbNet_create $block spare_12_nand1_a]
