# Nets that the project's clock scripts create carry the name of the buffer that drives them
# (clk_trunk_1, clk_tap_3, clk_lane_..., clk_delay_...). A Verilog module cannot hold a net and an
# instance of one name, so every such net is renamed with the suffix _net.
proc ::hse_unique_net_names {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new "${name}_net"
      if {[$block findNet $new] ne "NULL"} {
        error "cannot rename net $name: $new exists"
      }
      $net rename $new
      incr count
    }
  }
  puts "unique names: $count nets renamed"
  return $count
}
