# settings of a flow configuration, with the files it includes read first
proc flow_settings {path} {
  if {![file readable $path]} {
    error "flow configuration $path cannot be read"
  }
  set settings [dict create]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*include\s+.*?(\w+\.mk)\s*$} $line -> name]} {
      set settings [dict merge $settings [flow_settings [file join [file dirname $path] $name]]]
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*(\??)=\s*(.*?)\s*$} $line -> name weak value]} {
      if {$weak eq "" || ![dict exists $settings $name]} {
        dict set settings $name $value
      }
    }
  }
  return $settings
}

# the level's utilization target in percent, over the core outside the keep-out
proc utilization_target {path} {
  set settings [flow_settings $path]
  if {![dict exists $settings NLS_UTILIZATION] || ![string is double -strict [dict get $settings NLS_UTILIZATION]]} {
    error "$path sets no NLS_UTILIZATION"
  }
  expr {100.0 * [dict get $settings NLS_UTILIZATION]}
}
