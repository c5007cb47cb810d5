proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# OpenSTA gives the clock edge that launched a path only in its tag.
proc launch_edge {path} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
    error "unreadable path tag [$path tag]"
  }
  return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# PORT FIGURES
# Every figure is in ps and counts from the edge at the clk port, as a timing
# model's arcs do. An input's setup is the worst of data less capture clock
# latency plus the check, and its hold the worst of latency less data plus
# the check, over every endpoint that the port reaches. An output's late and
# early figures are its latest and earliest arrival. The figures of a port
# with no timed path are left out.

proc input_figures {port} {
  set name [get_full_name $port]
  set found {}
  foreach rf {rise fall} {
    foreach {kind min_max} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths -${rf}_from $port -path_delay $min_max \
          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          error "$name reaches [get_full_name [$end pin]] with no register between"
        }
        set path [$end path]
        set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$kind eq "setup"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        dict set found "$name $kind $rf" [ps $worst]
      }
    }
  }
  return $found
}

proc output_figures {port} {
  set name [get_full_name $port]
  set found {}
  foreach rf {rise fall} {
    foreach {kind min_max} {late max early min} {
      set worst {}
      # Paths are ranked by slack, and common clock credit differs from one
      # launch register to the next, so several are read for each edge.
      foreach end [find_timing_paths -${rf}_to $port -path_delay $min_max \
          -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint] {
        set path [$end path]
        set start [get_full_name [[$path start_path] pin]]
        if {[string first / $start] < 0} {
          error "$name is reached from port $start with no register between"
        }
        set value [expr {[$end data_arrival_time] - [launch_edge $path]}]
        if {$worst eq "" || ($kind eq "late" ? $value > $worst : $value < $worst)} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        dict set found "$name $kind $rf" [ps $worst]
      }
    }
  }
  return $found
}

proc port_figures {} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set found {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    set found [dict merge $found [input_figures $port]]
  }
  foreach port [all_outputs] {
    set found [dict merge $found [output_figures $port]]
  }
  return $found
}
