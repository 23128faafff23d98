# ------------------------------------------------------------------------------
# scan_swap.tcl : every flip-flop becomes its scan twin
# ------------------------------------------------------------------------------
# Each dfxtp, dfrtp, dfstp, edfxtp and the like becomes sdfxtp, sdfrtp,
# sdfstp, sedfxtp. SCE goes to scan_en at once; SCD is held low until the
# chains are stitched by location after the first global placement.
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan enable and the low tie
# ------------------------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie]
set tie_net  [odb::dbNet_create $block scan_tie_lo]
[$tie_inst findITerm LO] connect $tie_net

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix kind]} continue
    set scan_master [$db findMaster ${prefix}s$kind]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en_net
    [$scan_inst findITerm SCD] connect $tie_net
    incr swapped
}

puts "scan swap: $swapped flip-flops"
global_connect
