# Scan flop swap

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(BUILD)/4_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable tree by its kept buffer
set enable_net ""
foreach inst [$block getInsts] {
    if {[string match {*u_scan_enable_buffer} [string map {\\ {}} [$inst getName]]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set enable_net [$iterm getNet]
            }
        }
    }
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
    puts "Error: no net behind the scan enable buffer"
    exit 1
}

# Replace each flop by its scan twin under the same name, on the same nets
# for D, CLK, RESET_B, Q and Q_N, and tie its scan enable to the tree. Scan
# data takes the flop's own output until the stitch, so that no data pin is
# left open and untimed.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(dfrbpq?_\d+)$} $master -> flop]} {
        set twin [$db findMaster sg13g2_s$flop]
        if {$twin eq "NULL"} {
            puts "Error: $master has no scan twin"
            exit 1
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    } elseif {[string match {sg13g2_sdf*} $master]} {
        incr kept
    } else {
        continue
    }
    [$inst findITerm SCE] connect $enable_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_q]
    }
    [$inst findITerm SCD] connect [$output getNet]
}
puts "scan: $swapped flops swapped, $kept already scan flops, enable on [$enable_net getName]"

connect_supplies
save_stage 5_scan_swap
