set corner $::env(VIEWS_CORNER)
read_liberty $::env(VIEWS_DIR)/grasse_prs_$corner.lib

# PORTS
set names {}
foreach pin [get_lib_pins grasse_prs_$corner/grasse_prs/*] {
  dict set names [get_name $pin] 1
}
set ports [split [string trim [read [open $::env(VIEWS_PORTS)]]] "\n"]
set missing {}
foreach port $ports {
  if {![dict exists $names $port]} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  puts "views: $corner model lacks [llength $missing] ports: [lrange $missing 0 9]"
  exit 1
}
puts "views: $corner model has all [llength $ports] ports"

# ARCS IN A ONE-CELL DESIGN
# The model holds the tree's delay as clock tree path arcs, so the clock must
# be propagated. Port delays of zero leave each figure as the slack itself.
set wrapper [open $::env(VIEWS_WRAPPER) w]
puts $wrapper "module views_wrapper (clk, re_valid, res_valid);"
puts $wrapper "  input clk, re_valid;"
puts $wrapper "  output res_valid;"
puts $wrapper "  grasse_prs u_block (.clk(clk), .re_valid(re_valid), .res_valid(res_valid));"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(VIEWS_WRAPPER)
link_design views_wrapper

set period 941
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_load 5 [get_ports res_valid]
set_output_delay 0 -clock clk [get_ports res_valid]
set_input_delay 0 -clock clk [get_ports re_valid]

set output [get_pins u_block/res_valid]
set input [get_pins u_block/re_valid]
set arcs [open $::env(VIEWS_ARCS) a]
puts $arcs [format "%s clk_to_res_valid_min %.1f clk_to_res_valid_max %.1f re_valid_setup %.1f re_valid_hold %.1f" $corner \
  [get_property $output slack_min] [expr {$period - [get_property $output slack_max]}] \
  [expr {$period - [get_property $input slack_max]}] [expr {-[get_property $input slack_min]}]]
close $arcs
