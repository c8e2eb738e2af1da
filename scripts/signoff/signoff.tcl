set folder $::env(SIGNOFF_DIR)

# DESIGN AND DELAYS
read_liberty $folder/fabric.lib
read_verilog $folder/netlist.v
source $folder/design.tcl
link_design $top
read_sdf $folder/routed.sdf
read_sdf $folder/supplement.sdf
puts "signoff: delays read"

# CLOCKS
source $folder/clocks.sdc
source $folder/groups.sdc
report_clock_properties > $folder/clocks.txt

# ANNOTATION
report_annotated_delay -cell -net -report_unannotated -max_lines 200 > $folder/annotation.txt
report_annotated_check -setup -hold -recovery -removal -report_unannotated -max_lines 200 >> $folder/annotation.txt

# UNTIMED
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $folder/check_setup.txt

# HOLD AND SETUP
set endpoints 100000000
report_checks -path_delay min -format end -group_path_count $endpoints -digits 3 > $folder/hold_endpoints.txt
report_checks -path_delay max -format end -group_path_count $endpoints -digits 3 > $folder/setup_endpoints.txt
report_checks -path_delay min -group_path_count 1 -format json > $folder/hold_worst.json
report_checks -path_delay max -group_path_count 1 -format json > $folder/setup_worst.json
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 > $folder/hold_worst.txt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 > $folder/setup_worst.txt
puts "signoff: hold and setup reported"

# CROSSINGS
# The domains are asynchronous, so each pair of clocks gets a path delay far outside any period. That
# times every crossing whatever the two periods, and the delays are read from the paths.
unset_clock_groups -asynchronous -name domains
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {[get_name $launch] != [get_name $capture]} {
      set_max_delay 1000 -from $launch -to $capture
      set_min_delay -1000 -from $launch -to $capture
    }
  }
}
set crossings $folder/crossings.json
file delete $crossings
source $folder/pairs.tcl

# Every endpoint that OpenSTA finds between two clocks must be in the list of pairs.
set ends $folder/crossing_endpoints.txt
file delete $ends
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {[get_name $launch] != [get_name $capture]} {
      set handle [open $ends a]
      puts $handle "pair [get_name $launch] [get_name $capture]"
      close $handle
      report_checks -from $launch -to $capture -path_delay max -format end -group_path_count $endpoints >> $ends
    }
  }
}
puts "signoff: crossings reported"
