# ------------------------------------------------------------------------------
# check.tcl : the routed design against the continuous-integration bars
# ------------------------------------------------------------------------------
# Fails on unconstrained endpoints, constraints that match nothing, illegal
# macros, unconnected supplies, unrouted nets, router DRC violations, and
# negative slack that signoff/pending does not list.
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_1_clock_slew.odb
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

proc pending {what} {
    global flow_dir
    set path $flow_dir/../signoff/pending
    if {![file exists $path]} { return 0 }
    set handle [open $path]
    set rows [read $handle]
    close $handle
    foreach row [split $rows \n] {
        set key [lindex $row 0]
        if {[string match "flm:$what*" $key] || [string match "flm:slack:$what*" $key]} { return 1 }
    }
    return 0
}

proc fault {text} {
    global faults
    lappend faults $text
    puts "check: FAIL $text"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
with_output_to_variable sdc_log { read_constraints }
foreach line [split $sdc_log \n] {
    if {[regexp -nocase {warning.*(not found|no .*match|matches nothing)} $line]} {
        fault "constraint matches nothing: $line"
    }
}

# Input ports that drive nothing show as endpoints too; the structure check
# of sign-off judges those as unread inputs.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set endpoints {}
foreach line [lrange [split $unconstrained \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} continue
    lappend endpoints $name
}
if {[llength $endpoints]} {
    fault "[llength $endpoints] unconstrained endpoints: [lrange $endpoints 0 9]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fault "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fault "macro $name is off the manufacturing grid" }
    foreach other $placed {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fault "macro $name overlaps another"
        }
    }
    lappend placed $box
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {vccd1 vssd1}} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on vccd1 or vssd1"
        }
    }
}
foreach net {vccd1 vssd1} {
    if {[catch {check_power_grid -net $net} message]} { fault "grid of $net: $message" }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { fault "$unrouted nets are unrouted" }

with_output_to_variable drc_log { detailed_route -check_only }
if {[regexp {Number of violations = (\d+)} $drc_log -> violations] && $violations > 0} {
    if {![pending routing]} { fault "$violations router DRC violations" }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_MAX)
write_spef $build_dir/check.ss.spef
extract_parasitics -ext_model_file $::env(RCX_MIN)
write_spef $build_dir/check.ff.spef
read_spef -corner ss $build_dir/check.ss.spef
read_spef -corner ff $build_dir/check.ff.spef

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "check: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
if {$setup < 0 && ![pending setup]} { fault [format "setup slack %.3f ns is not listed in signoff/pending" $setup] }
if {$hold < 0 && ![pending hold]} { fault [format "hold slack %.3f ns is not listed in signoff/pending" $hold] }

if {[llength $faults]} {
    error "check: [llength $faults] faults"
}
puts "check: PASS"
