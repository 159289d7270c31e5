# After global placement

# Spread the spare cell groups, so that the stitching takes their flops into the chains
source [file join [file dirname [info script]] spare_cells.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Stand the port cells beside their pins for detailed placement to legalize
source [file join [file dirname [info script]] port_cells.tcl]
place_port_cells 20

# Check the placed design
source [file join [file dirname [info script]] check_placed.tcl]
