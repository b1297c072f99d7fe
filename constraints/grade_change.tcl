# ===========================================================================
# grade_change.tcl : automotive derates and transition limits by corner
# ===========================================================================

# ---------------------------------------------------------------------------
# Corner role
# ---------------------------------------------------------------------------

if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    error "grade_change.tcl: SIGNOFF_ROLE is not set (slow, typical or fast)"
}
if {$corner_role ni {slow typical fast}} {
    error "grade_change.tcl: unknown corner role '$corner_role'"
}

# ---------------------------------------------------------------------------
# Factors
# ---------------------------------------------------------------------------

# The end-of-life factors multiply the on-chip variation, so that the grade
# change only ever tightens what the kit gives.
set ocv_early    0.95
set ocv_late     1.05
set sram_early   0.90
set sram_late    [expr {$corner_role eq "slow" ? 1.25 : 1.10}]
set ageing_late  [expr {$corner_role eq "slow" ? 1.06 : 1.00}]
set ageing_clock [expr {$corner_role eq "fast" ? 0.94 : 1.00}]

# ---------------------------------------------------------------------------
# Cells and nets
# ---------------------------------------------------------------------------

set_timing_derate -early -data  -cell_delay $ocv_early
set_timing_derate -early -data  -net_delay  $ocv_early
set_timing_derate -early -clock -cell_delay [expr {$ocv_early * $ageing_clock}]
set_timing_derate -early -clock -net_delay  [expr {$ocv_early * $ageing_clock}]
set_timing_derate -late         -cell_delay [expr {$ocv_late * $ageing_late}]
set_timing_derate -late         -net_delay  $ocv_late

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------

# The macros have a typical view only, so their arcs and setup checks take
# the wider SRAM factors in place of the cell variation at every corner.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -data  -cell_delay $sram_early                          $sram_cells
set_timing_derate -early -clock -cell_delay [expr {$sram_early * $ageing_clock}] $sram_cells
set_timing_derate -late         -cell_delay [expr {$sram_late * $ageing_late}]   $sram_cells
set_timing_derate -late         -cell_check [expr {$sram_late * $ageing_late}]   $sram_cells

# ---------------------------------------------------------------------------
# Transition limits
# ---------------------------------------------------------------------------

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# Sign-off lists them as macro pins and holds them to the design limit.
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
