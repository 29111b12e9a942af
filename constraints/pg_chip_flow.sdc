# Implementation constraints

set sdc_mode flow
source [file join [file dirname [file normalize [info script]]] pg_chip_common.tcl]
