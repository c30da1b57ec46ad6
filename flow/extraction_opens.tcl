# EXTRACTION OPENS
# The extractor can leave a routed net in pieces where a path on one layer starts at a T-junction of another path,
# though the wires touch: in release 1.2 one net of the base came out so, and sign-off's parasitics check failed on
# it, while the layout tool's own extraction of the same database joined it. So this session reads the routed DEF in
# OpenROAD, as sign-off does, extracts it and lists every net whose resistor graph does not join all its pins. The
# nets are routed again in a session of the layout tool.
foreach lef [concat $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
proc broken_nets {spef} {
  set file [open $spef]
  set broken {}
  set net ""
  set section ""
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      *D_NET {
        set net [lindex $words 1]
        set section ""
        array unset parent
        set pins {}
      }
      *CONN { set section conn }
      *CAP { set section cap }
      *RES { set section res }
      *END {
        if {$net ne "" && [llength $pins] > 1} {
          set roots {}
          foreach pin $pins {
            set node $pin
            while {[info exists parent($node)] && $parent($node) ne $node} {
              set node $parent($node)
            }
            lappend roots $node
          }
          if {[llength [lsort -unique $roots]] > 1} {
            lappend broken $net
          }
        }
        set net ""
      }
      default {
        if {$section eq "conn" && [lindex $words 0] in {*I *P}} {
          lappend pins [lindex $words 1]
        } elseif {$section eq "res" && [llength $words] >= 4} {
          set ends {}
          foreach node [lrange $words 1 2] {
            while {[info exists parent($node)] && $parent($node) ne $node} {
              set node $parent($node)
            }
            lappend ends $node
          }
          lassign $ends a b
          set parent($a) $b
          if {![info exists parent($b)]} {
            set parent($b) $b
          }
        }
      }
    }
  }
  close $file
  set names {}
  set file [open $spef]
  set map [dict create]
  while {[gets $file line] >= 0} {
    if {[string match {\*NAME_MAP} $line]} continue
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set map $key $name
    }
    if {[string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} break
  }
  close $file
  foreach net $broken {
    lappend names [expr {[dict exists $map $net] ? [string map {\\. . \\$ $ \\/ /} [dict get $map $net]] : $net}]
  }
  return $names
}


define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
set names [broken_nets $::env(SPEF)]
set list [open $::env(OPENS) w]
foreach name $names {
  puts $list $name
}
close $list
puts "extraction opens: [llength $names] nets [join [lrange $names 0 4] {, }]"
