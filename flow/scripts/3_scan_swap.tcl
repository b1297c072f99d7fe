# ==============================================================================
# 3_scan_swap.tcl  Scan twins for flops and clock gates
# ==============================================================================

source flow/settings.tcl
source flow/scripts/lib.tcl

load_stage 2_power_grid

set db    [ord::get_db]
set block [ord::get_db_block]

# ---- Scan enable -------------------------------------------------------------

set enable_bterm [$block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL"} {
    error "port $scan_enable_port not found"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_bterm connect $enable_net
}

proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    return [regexp -- $::tie_cell_pattern [[[$driver getInst] getMaster] getName]]
}

proc drop_idle_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
    }
    set inst [$driver getInst]
    if {[regexp -- $::tie_cell_pattern [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# ---- Swap --------------------------------------------------------------------

# The twins have two more pins, so odb cannot swap the master in place. Each
# cell is made anew under its own name and wired pin by pin.
set swapped [dict create]
foreach inst [insts_of_master $scan_swap_pattern] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set twin_name [regsub -- $scan_swap_pattern $master $scan_swap_replacement]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "$master has no scan twin $twin_name in the kit"
    }

    set pins {}
    foreach iterm [$inst getITerms] {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SCE] connect $enable_net

    # SCD holds the cell's own output until the chains are stitched.
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL"} {
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "${name}_scan_q"]
        }
        $scan_data connect [$output getNet]
    }
    dict incr swapped "$master -> $twin_name"
}

# ---- Clock gates -------------------------------------------------------------

set gates_wired 0
set gates_kept 0
foreach inst [insts_of_master $clock_gate_pattern] {
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {[tie_driven $net]} {
        $enable disconnect
        drop_idle_tie $net
        $enable connect $enable_net
        incr gates_wired
    } elseif {[net_root $net] ne [list $scan_enable_port 0]} {
        puts "clock gate [$inst getName] keeps SCE on [$net getName]"
        incr gates_kept
    }
}

# ---- Report ------------------------------------------------------------------

set total 0
puts "\nScan swap"
dict for {pair count} $swapped {
    puts [format "  %-62s %6d" $pair $count]
    incr total $count
}
puts [format "  %-62s %6d" "cells swapped" $total]
puts [format "  %-62s %6d" "clock gates given SCE = $scan_enable_port" $gates_wired]
puts [format "  %-62s %6d" "clock gates with SCE on another net" $gates_kept]

save_stage 3_scan_swap
