# Worst setup and hold slack of each port's paths, in ps

# An output counts where it ends a path, an input where it starts the worst
# path to an endpoint. Each line holds side, port and slack.
proc write_port_slacks {file} {
  set worst {}
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set pin [$end pin]
      set start [get_property $end startpoint]
      if {[$pin is_top_level_port]} {
        set port [get_full_name $pin]
      } elseif {[$start is_top_level_port]} {
        set port [get_full_name $start]
      } else {
        continue
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $side $port] || $slack < [dict get $worst $side $port]} {
        dict set worst $side $port $slack
      }
    }
  }
  set channel [open $file w]
  dict for {side ports} $worst {
    dict for {port slack} $ports {
      puts $channel [format "%s %s %.3f" $side $port $slack]
    }
  }
  close $channel
}
