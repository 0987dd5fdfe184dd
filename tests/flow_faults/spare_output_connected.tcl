# deliberate fault: a spare inverter's output wired to an input of a spare NAND of its group, in place of its tie
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_inv_1_0$} [$inst getName] -> group]} {
        set inverter $inst
        break
    }
}
set gate [$block findInst spare_${group}_nand2_1_0]
set input [$gate findITerm A]
set tie [$input getNet]
foreach object [list $inverter $gate $tie] {
    $object setDoNotTouch 0
}
set net [odb::dbNet_create $block spare_${group}_used]
[$inverter findITerm Y] connect $net
$input connect $net

# The marks return, so that the check has only the connection to find.
foreach object [list $inverter $gate $tie $net] {
    $object setDoNotTouch 1
}
