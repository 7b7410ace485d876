# Tile constraints for timing views

# Leave out the port drivers, which the view writer would add to every arc
set timing_view 1
source [file join [file dirname [info script]] saf_tile_func.sdc]
