# ============================================================================
# global_place.tcl : release of the unit regions
# ============================================================================
# The unit regions have shaped the global placement and are released here.
# Cells that later steps add (repair, tie and clock buffers) join no group,
# and a region would keep them out of their own unit's area.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
