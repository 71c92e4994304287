# A net into several slices is given a buffer beside each slice pin. Left whole, its tree runs
# along the slices' pin edge, which the abstracts block, and global routing overflowed there by
# up to 177 tracks (top tree 3).
set split_master [[ord::get_db] findMaster $split_block_inputs]
# Each net's buffers stand at one of 24 distances from the pin edge, up to 52 um, so that the
# nets' trunks spread over the column instead of sharing one track line beside the slices (top
# global route 2).
set split_step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set split_count 0
set split_nets 0
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_full_name $source]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $blocks} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] < 2} {
    continue
  }
  incr split_nets
  set split_gap [expr {$split_step * (1 + $split_nets % 24)}]
  foreach iterm $pins {
    set pin_box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] < ([$inst_box xMin] + [$inst_box xMax]) / 2} {
      set x [expr {[$inst_box xMin] - $split_gap - [$split_master getWidth]}]
    } else {
      set x [expr {[$inst_box xMax] + $split_gap}]
    }
    set buffer [odb::dbInst_create $block $split_master split_buffer_$split_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block split_net_$split_count]
    $iterm disconnect
    $iterm connect $local
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $local
      }
    }
    incr split_count
  }
}
puts "split: $split_nets nets into several blocks, $split_count buffers"
