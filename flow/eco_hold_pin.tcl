# PIN FOR THE ECO STAGE'S DELAY CELLS
# Sourced after flow/hold_delay.tcl by the ECO stage only, in place of its cqe_hold_pin. Where the
# fastest path to a failing endpoint comes from an input port, the cells go on the input pin along
# that path, from the first cell after the port's repeaters to the endpoint, that has the most setup
# slack. A register whose D pin is a mux (u_pointer.buf_data) still keeps its internal path's setup
# slack, and a port branch that also feeds a clock-gate enable now keeps that enable's.
# On the seventh pass the first cell after fl_req_ready[2]'s repeater had 32 ps of setup slack through
# a clock-gate enable, the cell before o_valid 220 ps, and the hold miss at o_valid (-30.9 ps) got no
# cell with the tree stage's choice. The tree and global-route stages keep that choice until their
# next run, since their stamps follow flow/hold_delay.tcl.
# A pin takes the cells only if every other path under the margin to the endpoint runs through it too.
# On the ninth pass the cells went on A1 of the OA21 before u_backend.g_port[2].o_valid, and the same
# port reached A2 through another gate, which then missed hold by 10.3 ps at FF. The paths counted
# are those with less hold slack than the window that the caller gives, every one of them: with
# -unique_paths_to_endpoint the query returned only the worst path. On the twelfth pass's routed
# database it gave one path to u_backend.g_port[1].o_valid (through _84776_/A1, -19.4 ps at the fast
# corner), where the query without it gives 18, among them the branch of fl_req_ready[1] through
# _84691_ into _84776_/A2 (+3.9 ps). The cells went on A1 in the twelfth and thirteenth passes;
# o_valid ended at +4.5 ps at FF in the twelfth, and that branch at +3.3 ps at FF (shift mode) in
# the thirteenth.
proc cqe_hold_pin {name {window 8}} {
  set endpoint [get_pins $name]
  set path [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
  if {$path eq "" || ![get_property [get_property $path startpoint] is_port]} {
    return $endpoint
  }
  # The path's pins are read before any slack: a slack query invalidates the path objects (a
  # crash in PathExpanded on the first trial).
  set pins {}
  set past_repeaters 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {!$past_repeaters && [regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    set past_repeaters 1
    lappend pins $pin
  }
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }

  # SHARED BY EVERY PATH UNDER THE MARGIN
  set others [find_timing_paths -path_delay min -to $endpoint -group_path_count 64 -endpoint_path_count 64 \
    -slack_max $window]
  foreach other $others {
    set through {}
    foreach point [get_property $other points] {
      lappend through [get_full_name [get_property $point pin]]
    }
    set shared {}
    foreach pin_name $names {
      if {$pin_name in $through} {
        lappend shared $pin_name
      }
    }
    set names $shared
  }
  set pins {}
  foreach pin_name $names {
    lappend pins [get_pins $pin_name]
  }
  set best $endpoint
  set best_slack [get_property $endpoint slack_max]
  if {![string is double -strict $best_slack]} {
    return $endpoint
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      return $pin
    }
    if {$slack > $best_slack} {
      set best $pin
      set best_slack $slack
    }
  }
  return $best
}
