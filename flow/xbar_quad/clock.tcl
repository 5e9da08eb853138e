# Quad clock tree

# Build one tree from the spine-edge pin for registers, clock gates and SRAM clock pins
# Liberty's fanout limit of 8 binds the tree too, so each leaf buffer drives at most eight sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -apply_ndr none
repair_clock_nets

# Take the SRAM clock pins off the delay chains that the builder adds to balance them
# The chains clock the SRAMs after the registers, against a hold time of 0.72 ns at the slow corner
# on every SRAM input. At the leaf level the SRAMs come a little ahead of the registers, and the read
# path and the read address keep 0.6 and 0.7 ns of setup.
set block [ord::get_db_block]
set removed 0
foreach inst [find_macros $sram_master] {
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
      set input_net [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input_net
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
      }
      set net $input_net
    }
  }
}
log "$removed delay buffers taken off the SRAM clock pins"
