# Block timing at one corner, for the Liberty timing models of the hand-off views
#
# CORNERS holds one corner only, since with several loaded the fast model
# gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source scripts/view_paths.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source flow/ce_solver/setup.tcl
set corner $::env(CORNERS)
set model_dir $::env(VIEW_DIR)/models
file mkdir $model_dir

# Parasitics go in ahead of the SDC, whose port budgets count from the mean
# clock arrival at the registers
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 5 > $model_dir/boundary_$corner.rpt

# Constraints and delays at the constraints' own drivers and loads
# These are also the block's side of the comparison in make views, so they
# are taken before write_timing_model and the load sweep touch the session.
set outputs [get_ports -filter "direction == output" *]
set figures [boundary_arcs [get_ports *]]
foreach port $outputs {
  lappend loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}
write_rows $model_dir/figures_$corner.tsv {port kind clock edge transition ps} $figures
write_rows $model_dir/insertion_$corner.tsv {port kind clock_edge register_edge ps} [clock_insertion]

# Pins, arcs and output slews
# write_timing_model leaves out the derates and counts the clock port's
# driver into every arc, so only its pins, arcs, capacitances and slews are
# kept. scripts/view_models.py replaces every delay and constraint with the
# block's own figures.
write_timing_model -library_name ce_solver_$corner $model_dir/raw_$corner.lib

# Delay tables
# The raw model's load index, with each port's own load added, so that the
# tables meet the block exactly at the constraints' loads. A load set after
# the first timing update is timed wrongly until the nets' parasitics are
# read again, so the output nets' SPEF follows every load.
set file [open $model_dir/raw_$corner.lib]
set text [read $file]
close $file
if {![regexp {lu_table_template\(\w+\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
  utl::error FLW 996 "views: no load index in the raw $corner model"
}
set sweep [lsort -real -unique [concat [split [string map {" " ""} $index] ,] [dict values $loads]]]
set clock_names {}
foreach {clock port} [clock_ports] { dict set clock_names $port $clock }
set rows {}
foreach load $sweep {
  set_load $load $outputs
  read_spef $::env(VIEW_PORT_SPEF)
  foreach row $figures {
    lassign $row port kind clock_port edge transition value
    if {$kind ni {late early} || $value eq "unclocked"} continue
    set figure [output_arc $kind $port [dict get $clock_names $clock_port] $clock_port $edge $transition]
    lappend rows [list $port $kind $clock_port $edge $transition [format %.4f $load] $figure]
  }
}
write_rows $model_dir/tables_$corner.tsv {port kind clock edge transition load_ff ps} $rows
dict for {port load} $loads {
  lappend own [list $port [format %.4f $load]]
}
write_rows $model_dir/loads_$corner.tsv {port load_ff} $own
