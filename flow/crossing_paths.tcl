source [file join [file dirname [info script]] open_corner.tcl]

# DESIGN
# One corner a session, on sign-off's extraction of the layout and the functional constraints as sign-off applied
# them.
read_db $::env(INPUT_DB)
read_spef $::env(CROSSING_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set corner $::env(CROSSING_CORNER)

# CROSSINGS
# The worst setup and hold path each way between the registers of the core clock and those of the host clock, into
# their data inputs. Ports and the scan inputs are left out.
proc data_pins {clock} {
  set pins {}
  foreach cell [all_registers -cells -clock $clock] {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/D]
  }
  return $pins
}

set core $::env(CORE_CLOCK)
set host $::env(AXI_CLOCK)
foreach {from to} [list $core $host $host $core] {
  set starts [all_registers -cells -clock $from]
  set ends [data_pins $to]
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $check path from $from to $to"
    }
    puts [format "crossing %s %s from %s to %s: slack %.3f ns, %s to %s" $corner $check $from $to \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
