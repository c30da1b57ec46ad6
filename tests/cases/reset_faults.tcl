lassign $argv netlist response_buffer out
file mkdir $out

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# NETLIST
# The flop of u_queue.ready takes its own output in every cycle, so reset never reaches it.
set text [read_file $netlist]
if {![regexp {\n sg13g2_sdfrbpq?_\d \\u_queue\.ready\$\S+\s+\([^;]*\);} $text flop]} {
  error "no flop for u_queue.ready in $netlist"
}
if {![regsub {\.D\([^()]*\)} $flop {.D(\\u_queue.ready )} held]} {
  error "the flop of u_queue.ready has no D pin"
}
write_file [file join $out unreset_ready.v] [string map [list $flop $held] $text]

# RTL
# The response buffers' valid bit loses its reset, as an edit of the RTL could.
set text [read_file $response_buffer]
if {![regsub {\n\s*valid <= 1'b0;} $text "" text]} {
  error "no reset of valid in $response_buffer"
}
write_file [file join $out [file tail $response_buffer]] $text
