# openroad database of a layout written by the router: environment LEFS (technology first), DEF, ODB
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
write_db $::env(ODB)
