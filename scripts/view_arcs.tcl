# Boundary arcs at one corner, from the routed block or from its timing model
#
# Each arc is counted from the clock port's arrival, so that the driver on
# the clock port, which the model leaves out, drops out of the comparison.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set side $::env(ARC_SIDE)

if {$side eq "block"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(ARC_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(ARC_LEF)
  read_liberty -corner $::env(CORNERS) $::env(ARC_MODEL)
  read_verilog $::env(ARC_WRAPPER)
  link_design view_top

  # The functional SDC's clocks, driver, loads and uncertainty, with the
  # ports' budgets at 0 since the model's arcs start at the clock port
  create_clock -name clk -period 1111 [get_ports clk]
  create_clock -name ring_clk -period 8000 [get_ports ring_clk]
  create_clock -name tck -period 10000 [get_ports jtag_tck]
  set_clock_uncertainty -setup 33 [all_clocks]
  set_clock_uncertainty -hold 10 [all_clocks]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4.0 [all_outputs]
  set_load 10.0 [get_ports {ring_out* jtag_tdo* scan_out*}]
  foreach {clock ports} {clk {cov_valid cov_data* cov_last tap_ready} ring_clk {ring_in_valid ring_in_data*}} {
    set_input_delay 0 -clock $clock [get_ports $ports]
  }
  foreach {clock ports} {clk {cov_ready tap_*} ring_clk {ring_out*}} {
    set_output_delay 0 -clock $clock [get_ports $ports -filter "direction == output"]
  }
}

proc path_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -fields {} -digits 3
  return [sta::redirect_string_end]
}

# Time column of the first line matching the pattern, in the launch or the capture part
proc column {text part pattern {column time}} {
  set split [string first "data arrival time" $text]
  if {$split < 0} { return "" }
  set split [expr {$split + [string length "data arrival time"]}]
  set text [expr {$part eq "launch" ? [string range $text 0 $split] : [string range $text $split end]}]
  foreach line [split $text \n] {
    if {![regexp -- $pattern $line]} continue
    # Totals such as the data arrival time have the time column alone
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s} $line -> delay time]} { return [set $column] }
    if {[regexp {^\s*(-?[\d.]+)\s} $line -> time]} { return $time }
  }
  return ""
}

proc input_arcs {port clock} {
  set quoted [string map {[ \\[ ] \\]} $port]
  set results {}
  foreach {kind delay} {setup max hold min} {
    set text [path_text -from [get_ports $port] -path_delay $delay]
    set at_port [column $text launch "\\s$quoted \\(in\\)"]
    set arrival [column $text launch "data arrival time"]
    set clock_port [column $text capture "\\s$clock \\(in\\)"]
    set uncertainty [column $text capture "clock uncertainty" delay]
    set required [column $text capture "data required time"]
    if {"" in [list $at_port $arrival $clock_port $uncertainty $required]} {
      lappend results $kind ""
      continue
    }
    set through [expr {$arrival - $at_port}]
    if {$kind eq "setup"} {
      lappend results setup [expr {$through - ($required - $clock_port) + $uncertainty}]
    } else {
      lappend results hold [expr {($required - $clock_port) - $uncertainty - $through}]
    }
  }
  return $results
}

proc output_arcs {port clock} {
  set quoted [string map {[ \\[ ] \\]} $port]
  set results {}
  foreach {kind delay} {clock_to_output_max max clock_to_output_min min} {
    set text [path_text -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay]
    set clock_port [column $text launch "\\s$clock \\(in\\)"]
    set at_port [column $text launch "\\s$quoted \\(out\\)"]
    lappend results $kind [expr {"" in [list $clock_port $at_port] ? "" : $at_port - $clock_port}]
  }
  return $results
}

set out [open $::env(ARC_OUT) w]
puts $out "port\tarc\tps"
foreach {port clock direction} {
  cov_data[0] clk in  cov_data[63] clk in  cov_valid clk in  tap_ready clk in
  tap_data[0] clk out  tap_data[127] clk out  tap_valid clk out  cov_ready clk out
  ring_in_data[0] ring_clk in  ring_in_valid ring_clk in  ring_out_data[0] ring_clk out  ring_out_valid ring_clk out
} {
  set arcs [expr {$direction eq "in" ? [input_arcs $port $clock] : [output_arcs $port $clock]}]
  foreach {arc value} $arcs {
    puts $out [join [list $port $arc [expr {$value eq "" ? "-" : [format %.2f $value]}]] \t]
  }
}
close $out
