# ============================================================================
# forward_miter.tcl
# Next-state miter of two forward model copies
# ============================================================================

# Environment: GOLD and GATE (source files), GOLD_STAGES and GATE_STAGES
# (registers taken out of each), COMPARE (registers and ports compared, or
# "rest" for all but SKIP), TIE (register=value pairs held in both), OUT
# (ASCII AIGER file, with its input map in OUT.map)
set here    [file dirname [info script]]
set compare $::env(COMPARE)
set skip    $::env(SKIP)

# ----------------------------------------------------------------------------
# Both copies, with every register a plain flip-flop
# ----------------------------------------------------------------------------

yosys read_slang $::env(GOLD) --top lss_forward_release10
yosys read_slang $::env(GATE) --top lss_forward
yosys proc
yosys opt_clean
yosys opt_dff

# ----------------------------------------------------------------------------
# Stage registers taken out
# ----------------------------------------------------------------------------

set wires {}
foreach name $::env(GOLD_STAGES) {
    lappend wires lss_forward_release10/w:$name
}
foreach name $::env(GATE_STAGES) {
    lappend wires lss_forward/w:$name
}
yosys select -set stage {*}$wires
yosys select -set stage_flops @stage %ci1 t:\$*dff* %i
yosys techmap -map $here/forward_transparent.v @stage_flops
yosys select -clear
yosys dffunmap

# ----------------------------------------------------------------------------
# Registers turned into inputs and outputs
# ----------------------------------------------------------------------------

yosys expose -evert-dff t:\$dff
yosys opt_clean

# Reset held low in both copies, and the TIE registers held at their values
foreach module {lss_forward_release10 lss_forward} {
    yosys delete -port $module/w:rst
    foreach tie $::env(TIE) {
        lassign [split $tie =] name value
        yosys delete -port $module/w:$name.q
        yosys cd $module
        yosys connect -set \\$name.q $value
        yosys cd ..
    }
}
yosys setundef -zero -undriven

# Outputs outside the compared set, or not in both copies, removed
foreach module {lss_forward_release10 lss_forward} {
    yosys tee -q -o $::env(OUT).ports select -list $module/o:*
    set file [open $::env(OUT).ports]
    set outputs($module) {}
    foreach port [split [string trim [read $file]] "\n"] {
        lappend outputs($module) [lindex [split $port /] end]
    }
    close $file
}
foreach module {lss_forward_release10 lss_forward} {
    foreach name $outputs($module) {
        set base [regsub {\.d$} $name {}]
        if {$compare eq "rest"} {
            set keep [expr {[lsearch -exact $skip $base] < 0}]
        } else {
            set keep [expr {[lsearch -exact $compare $base] >= 0}]
        }
        foreach other {lss_forward_release10 lss_forward} {
            if {[lsearch -exact $outputs($other) $name] < 0} {
                set keep 0
            }
        }
        if {!$keep} {
            yosys delete -port $module/w:$name
        }
    }
}
yosys opt_clean

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

yosys rename lss_forward_release10 gold
yosys rename lss_forward gate
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter
yosys opt -fast
yosys tee -q -o $::env(OUT).stat stat

# ----------------------------------------------------------------------------
# AIGER miter
# ----------------------------------------------------------------------------

yosys techmap
yosys opt -fast
yosys aigmap
yosys write_aiger -zinit -ascii -map $::env(OUT).map $::env(OUT)
