set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set partitions {u_port0 u_port1 u_port2 u_port3}
set end_master [$db findMaster SDFHx2_ASAP7_75t_R]
set end_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set end_tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Net on a pin of an instance, by instance and pin name.
proc pin_net {block inst pin} {
  set iterm [[$block findInst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 21 "$inst has no pin $pin"
  }
  return [$iterm getNet]
}

# TOP CHAINS
# The shared stitcher runs the top's own flops from scan_in[i] to scan_out[i].
# The partitions' chain ends are taken off those ports first and joined
# again below, so that external chain i passes the top's chain i and then
# chain i of each partition, west to east.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  [[$block findInst u_port0] findITerm "scan_in\[$chain\]"] disconnect
  set last_out [odb::dbNet_create $block "scan_part_out_$chain"]
  [[$block findInst u_port3] findITerm "scan_out\[$chain\]"] disconnect
  [[$block findInst u_port3] findITerm "scan_out\[$chain\]"] connect $last_out
}

source flow/common/scan_insert.tcl

# PARTITION HOPS
# Each hop between clock trees goes through a lockup latch. The latches and
# the chain-end flop take the top's ungated core clock, which the trunk puts
# on the top's register tree, and not the clock of the top chain's last
# flop: that flop may sit in a pool slice, whose gated tree would then have
# to reach across the band to the west edge. In shift every gate passes its
# clock, so a latch still holds the launched bit for half a period.
set top_clock [pin_net $block u_port0 core_clk]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set top_end [$scan_out getNet]
  set launcher ""
  foreach iterm [$top_end getITerms] {
    if {[$iterm isOutputSignal]} {
      set launcher [$iterm getInst]
    }
  }
  if {$launcher eq ""} {
    utl::error FLW 22 "top chain $chain has no flop at its end"
  }
  set hop_in $top_end

  foreach partition $partitions index {0 1 2 3} {
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_hop${index}_$chain"]
    [$latch findITerm D] connect $hop_in
    [$latch findITerm CLK] connect $top_clock
    set latch_out [odb::dbNet_create $block "scan_hop${index}_$chain"]
    [$latch findITerm Q] connect $latch_out
    [[$block findInst $partition] findITerm "scan_in\[$chain\]"] connect $latch_out
    set hop_in [pin_net $block $partition "scan_out\[$chain\]"]
  }

  # CHAIN END
  # The east partition's chain end returns about 900 um round the partitions
  # to the west pins, longer than the functional budget of half a core_clk
  # period at scan_out leaves. A scan flop on the top's register clock takes
  # the chain end first, so the return gets a whole period and the pin only
  # the flop's launch. Its D and SI take the same net, so it retimes the
  # chain end in both modes, and a buffer drives the pin. Since D and SI
  # are one net, the flop's scan enable selects nothing: it is tied low, so
  # that scan_en (which the tester may switch at the mean clock arrival) is
  # not held against this flop, clocked at the end of the top's tree.
  set end_flop [odb::dbInst_create $block $end_master "scan_end_$chain"]
  [$end_flop findITerm SI] connect $hop_in
  [$end_flop findITerm D] connect $hop_in
  set end_tie [odb::dbInst_create $block $end_tie_master "scan_end_tie_$chain"]
  set end_se [odb::dbNet_create $block "scan_end_se_$chain"]
  [$end_tie findITerm L] connect $end_se
  [$end_flop findITerm SE] connect $end_se
  [$end_flop findITerm CLK] connect $top_clock
  set end_q [odb::dbNet_create $block "scan_end_q_$chain"]
  [$end_flop findITerm QN] connect $end_q
  set end_buffer [odb::dbInst_create $block $end_buffer_master "scan_end_buf_$chain"]
  [$end_buffer findITerm A] connect $end_q
  set end_net [odb::dbNet_create $block "scan_end_out_$chain"]
  [$end_buffer findITerm Y] connect $end_net
  $scan_out connect $end_net
  utl::info FLW 23 "scan chain $chain runs on through [llength $partitions] partitions to flop scan_end_$chain"
}
