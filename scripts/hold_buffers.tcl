# The session's preamble sets hold_database (a stage database), hold_prefix
# (the name that the hold repair gives its buffers), hold_stop (a pattern of
# the register and clock gate masters), hold_depth and hold_out. Writes each
# hold buffer (B lines: name, master, input net, output net) and each net
# that touches one or lies up to hold_depth cells of logic behind one (N
# lines: name, drivers, loads), a terminal being instance/pin|master or the
# port's name|port.

read_db $hold_database
set block [ord::get_db_block]

proc terminals {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]|[[$inst getMaster] getName]"
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "[$bterm getName]|port"
    } else {
      lappend loads "[$bterm getName]|port"
    }
  }
  return [list $drivers $loads]
}

set handle [open $hold_out.new w]
set nets {}
set buffers 0
foreach inst [$block getInsts] {
  if {![string match $hold_prefix* [$inst getName]]} {
    continue
  }
  set ends {}
  foreach direction {INPUT OUTPUT} {
    set found "-"
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set found [[$iterm getNet] getName]
        dict set nets $found [$iterm getNet]
      }
    }
    lappend ends $found
  }
  puts $handle [join [list B [$inst getName] [[$inst getMaster] getName] {*}$ends] "\t"]
  incr buffers
}
# logic behind the buffers, up to the first register, clock gate, macro or port
set frontier [dict values $nets]
for {set depth 0} {$depth < $hold_depth} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm getIoType] ne "INPUT" || [string match $hold_prefix* [$inst getName]]
          || [$master getType] ne "CORE" || [regexp $hold_stop [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set onward [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $onward ne "NULL" && ![dict exists $nets [$onward getName]]} {
          dict set nets [$onward getName] $onward
          lappend next $onward
        }
      }
    }
  }
  set frontier $next
}

dict for {name net} $nets {
  lassign [terminals $net] drivers loads
  puts $handle [join [list N $name [join $drivers " "] [join $loads " "]] "\t"]
}
close $handle
file rename -force $hold_out.new $hold_out
puts "hold buffers: $buffers buffers, [dict size $nets] nets written"
