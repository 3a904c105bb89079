# Ilorin-MXU partition constraints for timing views, 1 GHz speed grade

# Leave out the driving cell, because the top counts its own driver into every arc
set ::partition_views 1
source [file join [file dirname [file normalize [info script]]] mxu_partition_1ghz.sdc]
