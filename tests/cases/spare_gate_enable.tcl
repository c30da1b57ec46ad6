# The timer must take a tied gate enable as a constant that stops the clock, and must still clock the flops behind a
# gate whose enable comes from a flop held in reset. Run with the slow Liberty in LIBERTY.
read_liberty $::env(LIBERTY)
read_verilog [file join [file dirname [info script]] spare_gate_enable.v]
link_design spare_gate_enable
create_clock -name clk -period 7.8 [get_ports clk]
set_input_delay 1 -clock clk [get_ports d]
set_output_delay 1 -clock clk [get_ports {q_tied q_held}]

set failures 0
foreach {flop clocked} {u_tied_flop 0 u_held_flop 1} {
  set paths [llength [find_timing_paths -to [get_pins $flop/D]]]
  puts "$flop: $paths timed paths to D, clock at the gate output [sta::pin_sim_logic_value [get_pins [string map {flop gate} $flop]/GCLK]]"
  if {($paths > 0) != $clocked} {
    puts "FAIL $flop is [expr {$clocked ? {not } : {}}]clocked"
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "PASS the tied enable stops the clock, the held enable does not"
