# ==============================================================================
# synth.tcl : gatesyn synthesis of one level
# ==============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "synth.tcl: $name is not set"
}

set top        [setting SYNTH_TOP]
set netlist    [setting SYNTH_NETLIST]
set reports    [setting SYNTH_REPORTS]
set stages     [setting SYNTH_STAGES]
set threads    [setting SYNTH_THREADS 4]
set blackboxes [setting SYNTH_BLACKBOXES none]

file mkdir $reports $stages [file dirname $netlist]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set_thread_count $threads

foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}

set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep their names, their stored polarity and their number, also the
# constant and equal ones, so that the sign-off's RTL check pairs each of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

if {$blackboxes ne "none"} {
    foreach module $blackboxes {
        read_rtl -blackbox $module
    }
}
# Parameters only for trial builds; the layout takes the RTL's defaults.
foreach parameter [setting SYNTH_PARAMETERS none] {
    if {$parameter ne "none"} {
        read_rtl -parameter $parameter
    }
}
read_rtl -top $top -ignore_assertions [setting SYNTH_FILES]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Instantiated clock gates stay, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ------------------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------------------

synthesize -stages $stages

report_results                 > $reports/synth_results.txt
report_cell_usage              > $reports/synth_stat.txt
report_estimate -path_count 4  > $reports/synth_estimate.txt
report_checks -path_count 20   > $reports/synth_paths.txt

write_netlist $netlist
