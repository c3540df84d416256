# ============================================================================
# check_flat_timing_slow_net.tcl  Slow net inside partition 1
# ============================================================================

# The wire into the worst clk_port register of u_partition1 is slowed until
# its path is 10 ns worse than the worst clk_port path of the design, so the
# failure is inside the partition whatever the layout's own slack. The top's
# sign-off times the partition by its Liberty model and cannot see it.
set worst [find_timing_paths -from [get_clocks clk_port] -to [get_clocks clk_port] \
             -path_delay max -group_path_count 1]
set worst_slack [tcl::mathfunc::min {*}[lmap end $worst { get_property $end slack }]]

set target [lindex [find_timing_paths -from [get_clocks clk_port] -to [get_pins u_partition1/*/D] \
                      -path_delay max -group_path_count 1] 0]
set pins     [[$target path] pins]
set endpoint [lindex $pins 0]
set driver   [lindex $pins 1]
set delay    [expr {[get_property $target slack] - $worst_slack + 10.0}]

puts [format "slow net: %s -> %s, %.3f ns" [get_full_name $driver] [get_full_name $endpoint] $delay]
set_assigned_delay -net -from $driver -to $endpoint $delay
