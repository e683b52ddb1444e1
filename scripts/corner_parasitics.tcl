# ==============================================================================
# corner_parasitics.tcl
# Netlist and corner parasitics of a routed database
# ==============================================================================

# Inputs come from the environment: LEF_FILES, DEF_FILE, RCX_RULES,
# CORNER_SCALES (pairs of corner and capacitance scale), NETLIST_FILE and
# SPEF_STEM. Each corner is written to SPEF_STEM_CORNER.spef. OpenROAD runs
# it, as in the sign-off: the router's own extraction of the same layout
# moves the chip's worst slack by over 0.1 ns.
proc fail {message} {
    puts stderr "corner_parasitics: $message"
    exit 1
}

foreach variable {LEF_FILES DEF_FILE RCX_RULES CORNER_SCALES NETLIST_FILE SPEF_STEM} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach file [concat $::env(LEF_FILES) [list $::env(DEF_FILE) $::env(RCX_RULES)]] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
if {[llength $::env(CORNER_SCALES)] % 2 != 0} {
    fail "CORNER_SCALES must pair each corner with a scale"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Extracted once with the nominal rules, with capacitance scaled for the
# outer corners, as the sign-off extracts
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(SPEF_STEM)_nominal.spef
write_spef $nominal

foreach {corner scale} $::env(CORNER_SCALES) {
    set scaled $::env(SPEF_STEM)_$corner.spef
    exec sed -e "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $nominal > $scaled
    if {[exec grep -c "^\\*C_UNIT $scale PF" $scaled] != 1} {
        fail "no capacitance unit to scale in $nominal"
    }
}
file delete $nominal

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The netlist keeps every cell that the extraction sees on a net, antenna
# diodes included, and leaves out fill and decap cells, which have none
set pinless {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap term [$master getMTerms] {
            expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
        }]
        if {[llength $signals] == 0} {
            lappend pinless [$master getName]
        }
    }
}
write_verilog -remove_cells $pinless $::env(NETLIST_FILE)
exit 0
