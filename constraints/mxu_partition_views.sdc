# Ilorin-MXU partition constraints for timing views

# Leave out the driving cell, because the top counts its own driver into every arc
set ::partition_views 1
source [file join [file dirname [file normalize [info script]]] mxu_partition.sdc]
