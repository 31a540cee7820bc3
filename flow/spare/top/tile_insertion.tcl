# Tile insertion for the top's tree, in ps
# The release's figure, the mean of the view's two clock tree paths at
# no input slew, counts neither the derate nor the pin's slew and fell
# about 21 ps short of the tile's registers, which left the tiles late
# against the top's own registers. This replaces it with the registers'
# mean arrival that the tile's insertion script writes beside each view.
proc tile_insertion_delay {liberty pin} {
  set path "[file rootname $liberty]_insertion.txt"
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $pin} {
      return [lindex $line 2]
    }
  }
  error "clock tree: no insertion of $pin in $path"
}
