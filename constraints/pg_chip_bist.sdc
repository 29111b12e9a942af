# Memory test mode

set sdc_mode bist
source [file join [file dirname [file normalize [info script]]] pg_chip_common.tcl]
