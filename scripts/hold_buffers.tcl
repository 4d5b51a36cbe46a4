# hold buffers of a routed database (DB), and those on a chain from an input port through
# buffers alone
read_db $::env(DB)
set block [ord::get_db_block]

proc from_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set total 0
set ported 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  incr ported [from_port $inst]
}
if {!$total} {
  error "hold buffers: none in [$block getName]"
}
puts "hold buffers of [$block getName]: $total, $ported of them on chains from input ports"
