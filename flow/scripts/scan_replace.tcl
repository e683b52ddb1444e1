# ==============================================================================
# scan_replace.tcl
# Every flip-flop swapped for its scan twin
# ==============================================================================

# Runs after the floorplan and before the power grid, since the stock scan
# replacement crashes on a kit's design once the grid is built. The router
# cannot swap a master for one with more pins, so each flip-flop is built
# anew with the same name and nets. SCD stays open until the chains are
# stitched after the first global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set enable_name $::env(SCAN_ENABLE)
if {[string first / $enable_name] >= 0} {
    lassign [split $enable_name /] enable_inst enable_pin
    set scan_enable [[[$block findInst $enable_inst] findITerm $enable_pin] getNet]
} else {
    set scan_enable [[$block findBTerm $enable_name] getNet]
}
if {$scan_enable eq "NULL"} {
    utl::error FLW 401 "scan enable $enable_name has no net"
}

# Swap
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set master_name [$master getName]

    # Clock gates already take the scan enable on SCE
    if {[$inst findITerm SCE] ne "NULL"} {
        if {[string match *lgcp* $master_name]} {
            continue
        }
        utl::error FLW 402 "[$inst getName] ($master_name) is a scan cell before scan insertion"
    }

    set twin [$db findMaster [regsub {^sg13g2_} $master_name sg13g2_s]]
    if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL"} {
        utl::error FLW 403 "[$inst getName]: $master_name has no scan twin in the kit"
    }

    set name [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            lappend nets [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr swapped "$master_name -> [$twin getName]"
}

dict for {swap count} $swapped {
    puts "Scan replace: $count x $swap"
}
puts "Scan replace: [$scan_enable getITermCount] pins on scan enable [$scan_enable getName]"
