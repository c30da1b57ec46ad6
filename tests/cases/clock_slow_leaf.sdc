source constraints/func.sdc

# One buffer at the leaves of the core clock tree takes 1.5 ns, as a branch that the tree builder left long would.
foreach register [all_registers -clock clk -edge_triggered -cells] {
  if {[get_property $register is_memory]} {
    continue
  }
  set clock_pin [get_pins -of_objects $register -filter "is_register_clock"]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set leaf [get_cells -of_objects $driver]
  if {[get_property $leaf is_buffer]} {
    break
  }
}
set_assigned_delay -cell -from [get_pins -of_objects $leaf -filter "direction == input"] -to $driver 1.5
