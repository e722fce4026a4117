# RESPIN RESERVE
# The paths that the late changes lengthen keep 120 ps of setup slack in the base (specification,
# Late changes), so repair times them against the period less the reserve. Stage metrics written
# after repair count it too. The groups are those of the own respin margin check, which measures
# the result.
set reserve 120.0
set engine_registers {}
foreach cell [get_cells -quiet u_pi_engine.*] {
  if {[string match {*DF*} [get_property $cell ref_name]]} {
    lappend engine_registers $cell
  }
}

proc reserve_registers {patterns} {
  global engine_registers
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach cell $engine_registers {
      if {[string match u_pi_engine.$pattern [get_full_name $cell]]} {
        lappend found $cell
        incr matched
      }
    }
    if {!$matched} {
      error "reserve: no register matches u_pi_engine.$pattern"
    }
  }
  return $found
}

set compare_inputs {u_crc16.crc* u_crc64.crc* guard_expect* apptag_bad* reftag_bad*}
set select_inputs {u_crc16.crc* u_crc64.crc* guard_mask* meta_line* cmd_pi_word* cmd_pi16*}
set stop_inputs [concat $compare_inputs {meta_error* cmd_check*}]
set outside_crc {}
foreach cell $engine_registers {
  if {![string match u_pi_engine.u_crc* [get_full_name $cell]]} {
    lappend outside_crc $cell
  }
}
set limit [expr {[get_property [get_clocks core_clk] period] - $reserve}]
set_max_delay $limit -from [reserve_registers $compare_inputs] -to $outside_crc
set_max_delay $limit -from [reserve_registers $select_inputs] -to [reserve_registers {media_beat* skid_beat*}]

# The respin's two spares on the kept select term drive the first level of its tree.
set select_reserve 200.0
set_max_delay [expr {[get_property [get_clocks core_clk] period] - $select_reserve}] \
  -from [reserve_registers guard_take*] -to [reserve_registers {media_beat* skid_beat*}]
set_max_delay $limit -from [reserve_registers $stop_inputs] -to [reserve_registers {
  engine_state* result* line_index* line_last* block_index* block_last* ref_tag* meta_head*
  prefix_done* last_seen* cmd_*
}]
