# ============================================================================
# slow_leaf.tcl
# One leaf buffer of the clock tree 1 ns slow
# ============================================================================

# The first register clocked straight from a buffer gets that buffer's
# delay set to 1 ns, which moves its whole leaf net late.
foreach clock_pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $net] {
        if {[$pin is_driver] && [string match sg13g2_buf_* [get_property [$pin instance] ref_name]]} {
            set leaf [get_full_name [$pin instance]]
            set_assigned_delay -cell -from [get_pins $leaf/A] -to [get_pins $leaf/X] 1.0
            puts "BAD INPUT clock buffer $leaf at 1.0 ns"
            return
        }
    }
}
error "no register is clocked from a buffer"
