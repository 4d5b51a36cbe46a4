# spare cells of one database (DB), which fails where it holds none
source [file dirname [info script]]/../flow/common/spares.tcl
read_db $::env(DB)
report_spares
