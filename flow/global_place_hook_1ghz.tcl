# after global placement of the speed grade: the centre's density cap has
# served global placement and is taken off, since detailed placement treats
# a capped area as blocked, then A0's hook
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
source [file join [file dirname [info script]] global_place_hook.tcl]
