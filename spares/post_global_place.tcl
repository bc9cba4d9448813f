# spare groups, then the base's release of the pin bands and scan stitching
source [file join [file dirname [info script]] spare_groups.tcl]
source [file join [file dirname [info script]] .. flow pin_bands_release.tcl]
