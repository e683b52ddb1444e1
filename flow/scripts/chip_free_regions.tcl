# ==============================================================================
# chip_free_regions.tcl
# Unit and DOUT regions released after legalization
# ==============================================================================

# The regions hold their registers through placement. Buffers that later
# repairs add join their driver's group, and a legalizer that leaves one
# outside its region fails the placement check (440 fanout and hold
# buffers in the small DOUT bands at the first routed chip). The registers
# stand where the regions put them, so the groups and regions go here.
set block [ord::get_db_block]

set group_count 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
    incr group_count
}

set region_count 0
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr region_count
}
puts "Released $group_count groups and $region_count regions"
