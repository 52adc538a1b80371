# ============================================================================
# forward_miter.tcl
# Next-state miter of two forward model copies
# ============================================================================

# Environment: GOLD and GATE (source files), GOLD_STAGES and GATE_STAGES
# (registers taken out of each), COMPARE (registers and ports compared, or
# "rest" for all but SKIP), TIE (register=value pairs held in both), CASES
# (empty, or one line of input=value pairs for each case proved), OUT (AIGER
# file, or the list of case results with CASES)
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
# One AIGER miter, or one SAT proof for each case
# ----------------------------------------------------------------------------

# A multiplier operand held constant leaves shifted copies of the other
# operand. Each share case is proved in 0.1 to 9 s, where the free product
# was not decided in 15 minutes.
if {[string trim $::env(CASES)] eq ""} {
    yosys techmap
    yosys opt -fast
    yosys aigmap
    yosys write_aiger -zinit $::env(OUT)
    return
}

yosys flatten
set results [open $::env(OUT) w]
foreach case [split [string trim $::env(CASES)] "\n"] {
    set sets {}
    foreach pair $case {
        lassign [split $pair =] slice value
        lappend sets -set $slice $value
    }
    yosys tee -q -o $::env(OUT).case sat -prove trigger 0 {*}$sets -timeout 300 miter
    set file [open $::env(OUT).case]
    set text [read $file]
    close $file
    if {[string match "*no model found: SUCCESS!*" $text]} {
        puts $results "PASS $case"
    } elseif {[string match "*model found: FAIL!*" $text]} {
        puts $results "FAIL $case"
        break
    } else {
        puts $results "ERROR $case"
    }
    flush $results
}
close $results
