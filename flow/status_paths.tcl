# =============================================================================
# status_paths.tcl : slack through the ECO's pins, one corner
# =============================================================================

# Run through ORFS's run target. PATHS_DB is the database, PATHS_SPEF its
# parasitics (written here by extraction when PATHS_EXTRACT is 1),
# PATHS_CORNER slow or fast, PATHS_SDC the mode's SDC, PATHS_PINS a list of
# "pin NAME" and "net NAME" lines and PATHS_OUT the table. Only one corner's
# Liberty is read, as sign-off times them.
source $::env(SCRIPTS_DIR)/util.tcl

set corner_key [string toupper $::env(PATHS_CORNER)]_LIB_FILES
foreach library $::env($corner_key) {
  read_liberty $library
}
read_db $::env(PATHS_DB)

# Extraction as sign-off does it: OpenRCX with the platform's rules
if {[env_var_equals PATHS_EXTRACT 1]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PATHS_SPEF)
}
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Slack through each pin
# =============================================================================

proc worst {side pin} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return [list untimed - -]
  }
  set end [lindex $ends 0]
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  return [list [format %.1f [get_property $end slack]] $start_pin $end_pin]
}

set block [ord::get_db_block]
set out [open $::env(PATHS_OUT) w]
puts $out "# kind\tname\tpin\tsetup_ps\tsetup_from\tsetup_to\thold_ps\thold_from\thold_to"
set lines 0

foreach line [split [read [open $::env(PATHS_PINS)]] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line kind name
  incr lines

  # A net is timed at its driver, a pin where it stands
  set pin_name ""
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts $out "net\t$name\t-\tabsent\t-\t-\tabsent\t-\t-"
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  } elseif {$kind eq "pin"} {
    set pin_name $name
  } else {
    error "status_paths: cannot read '$line'"
  }

  set pin [get_pins -quiet $pin_name]
  if {$pin_name eq "" || [llength $pin] == 0} {
    puts $out "$kind\t$name\t-\tabsent\t-\t-\tabsent\t-\t-"
    continue
  }
  set setup [worst max $pin]
  set hold [worst min $pin]
  puts $out [join [concat [list $kind $name $pin_name] $setup $hold] \t]
}
close $out

puts "status_paths: $lines lines timed at $::env(PATHS_CORNER) with [file tail $::env(PATHS_SDC)]"
report_wns -max
report_wns -min
